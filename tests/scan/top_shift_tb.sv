`timescale 1ns / 1ps
// Scan shift through the ten chains of the assembled dte_top netlist, lengths as +chain0=N to +chain9=N
module top_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 10;
  localparam int MARGIN = 256;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [$];
  int                length [CHAINS];
  int                mismatches [CHAINS];
  int                compared [CHAINS];
  int                first_mismatch [CHAINS];

  always #(PERIOD_NS / 2) clock = ~clock;

  // Every clock pin from one source, resets released
  dte_top dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .lane_clk0   (clock),
    .lane_clk1   (clock),
    .lane_clk2   (clock),
    .lane_clk3   (clock),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .pclk        (clock),
    .presetn     (1'b1),
    .lane0_data  (16'h0),
    .lane0_marker(1'b0),
    .lane1_data  (16'h0),
    .lane1_marker(1'b0),
    .lane2_data  (16'h0),
    .lane2_marker(1'b0),
    .lane3_data  (16'h0),
    .lane3_marker(1'b0),
    .tx0_data    (),
    .tx0_strobe  (),
    .tx1_data    (),
    .tx1_strobe  (),
    .tx2_data    (),
    .tx2_strobe  (),
    .tx3_data    (),
    .tx3_strobe  (),
    .apb_paddr   (12'h0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    int longest;
    int cycles;
    int failed;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("chain %0d: length missing, give +chain%0d=N", chain, chain);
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
    $finish;
  end

endmodule
