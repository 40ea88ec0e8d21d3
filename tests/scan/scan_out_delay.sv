`timescale 1ns / 1ps
// Time from each rising clock edge to the next change of every scan_out, over the whole run
module scan_out_delay #(
  parameter int CHAINS = 2
) (
  input logic              clock,
  input logic [CHAINS-1:0] scan_out
);

  realtime edge_time;
  realtime shortest [CHAINS];
  realtime longest [CHAINS];
  int      changes [CHAINS];

  initial begin
    edge_time = -1.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shortest[chain] = 1.0e9;
      longest[chain] = 0.0;
      changes[chain] = 0;
    end
  end

  always @(posedge clock) edge_time = $realtime;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    // Only clean 0/1 changes count, so the start from X is left out
    always @(scan_out[chain]) begin
      if (edge_time >= 0.0 && !$isunknown(scan_out[chain]) && $realtime > edge_time) begin
        if ($realtime - edge_time < shortest[chain]) shortest[chain] = $realtime - edge_time;
        if ($realtime - edge_time > longest[chain]) longest[chain] = $realtime - edge_time;
        changes[chain]++;
      end
    end
  end

  final begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (changes[chain] == 0) begin
        $display("scan_out[%0d] delay: no change after a clock edge", chain);
      end else begin
        $display("scan_out[%0d] delay: %0.3f to %0.3f ns after the clock edge, %0d changes", chain, shortest[chain],
                 longest[chain], changes[chain]);
      end
    end
  end

endmodule
