`timescale 1ns / 1ps
// Shift loop of the scan benches. A random stream goes into every scan_in at 25 MHz, and each
// scan_out must give it back exactly its chain's length of cycles later. The bench names a
// plusarg for each chain's length and calls run once.
module scan_shift #(
  parameter int CHAINS = 2
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 256;

  logic [CHAINS-1:0] sent [$];
  int                length [CHAINS];
  int                mismatches [CHAINS];
  int                compared [CHAINS];
  int                first_mismatch [CHAINS];

  initial begin
    clock = 1'b0;
    scan_in = '0;
  end

  always #(PERIOD_NS / 2) clock = ~clock;

  task automatic run(input string names [CHAINS]);
    int longest;
    int cycles;
    int failed;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs({names[chain], "=%d"}, length[chain]) || length[chain] < 1) begin
        $error("chain %0d: length missing, give +%s=N", chain, names[chain]);
        $display("scan shift: 0 passed, 1 failed");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + MARGIN;

    // Data change half a period after the edge
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'($urandom);
      scan_in = bits;
      sent.push_back(bits);
      @(posedge clock);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // After cycle c's edge the output holds the bit sent length cycles before it
        if (cycle + 1 >= length[chain]) begin
          logic expected;
          expected = sent[cycle + 1 - length[chain]][chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      @(negedge clock);
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, first at cycle %0d", chain, length[chain],
               compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
      $display("scan shift: 0 passed, 1 failed");
    end else begin
      $display("scan shift: 1 passed, 0 failed");
    end
  endtask

endmodule
