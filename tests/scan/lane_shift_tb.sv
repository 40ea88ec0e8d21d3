`timescale 1ns / 1ps
// Scan shift through both chains of the stitched dte_lane netlist. A random stream goes into each
// scan_in at 25 MHz on both clocks, and each scan_out must give it back exactly its chain's length
// of cycles later. The lengths come from the stitching report as +core_chain=N +lane_chain=N.
module lane_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 256;

  logic        clock = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic [1:0]  sent [$];
  int          length [2];
  int          mismatches [2];
  int          compared [2];

  always #(PERIOD_NS / 2) clock = ~clock;

  // Both clocks from one source, as in the shift mode
  dte_lane dut (
    .lane_clk       (clock),
    .lane_rst_n     (1'b1),
    .lane_data      (16'h0),
    .lane_marker    (1'b0),
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .dsk_tick       (1'b0),
    .dsk_release    (1'b0),
    .dsk_drop       (1'b0),
    .dsk_head_marker(),
    .dsk_fill       (),
    .dsk_framed     (),
    .dsk_live       (),
    .dsk_running    (),
    .dsk_pop_marker (),
    .seg_valid      (1'b0),
    .seg_op         (2'b0),
    .seg_path       (2'b0),
    .seg_delay      (11'h0),
    .seg_rate       (24'h0),
    .seg_phase_rate (32'h0),
    .seg_gain       (12'h0),
    .seg_ramp       (11'h0),
    .seg_commit     (1'b0),
    .seg_clear      (1'b0),
    .sum_i          (),
    .sum_q          (),
    .sum_valid      (),
    .sts_empty_err  (),
    .sts_full_err   (),
    .sts_frame_err  (),
    .sts_limit      (),
    .sts_active     (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    int cycles;
    if (!$value$plusargs("core_chain=%d", length[0]) || !$value$plusargs("lane_chain=%d", length[1])) begin
      $error("chain lengths missing: +core_chain=N +lane_chain=N");
      $finish;
    end
    cycles = (length[0] > length[1] ? length[0] : length[1]) + MARGIN;
    for (int chain = 0; chain < 2; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // Data change half a period after the edge
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [1:0] bits;
      bits = 2'($urandom);
      scan_in = bits;
      sent.push_back(bits);
      @(posedge clock);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < 2; chain++) begin
        // After cycle c's edge the output holds the bit sent length cycles before it
        if (cycle + 1 >= length[chain]) begin
          logic expected;
          expected = sent[cycle + 1 - length[chain]][chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
      @(negedge clock);
    end

    for (int chain = 0; chain < 2; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
    end
    if (mismatches[0] + mismatches[1] != 0 || compared[0] == 0 || compared[1] == 0) begin
      $error("scan shift failed");
      $display("scan shift: 0 passed, 1 failed");
    end else begin
      $display("scan shift: 1 passed, 0 failed");
    end
    $finish;
  end

endmodule
