`timescale 1ns / 1ps
// Scan shift through both chains of the stitched dte_lane or dte_lane_4k netlist, lengths as
// +core_chain=N +lane_chain=N
module lane_shift_tb;

  logic       clock;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift #(.CHAINS(2)) shifter (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // The derivative's start delay is one bit wider
`ifdef DTE_HISTORY_4K
  localparam int DELAY_BITS = 12;
`else
  localparam int DELAY_BITS = 11;
`endif

  // Both clocks from one source, as in the shift mode
`ifdef DTE_HISTORY_4K
  dte_lane_4k dut (
`else
  dte_lane dut (
`endif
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
    .seg_delay      ({DELAY_BITS{1'b0}}),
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
    shifter.run('{"core_chain", "lane_chain"});
    $finish;
  end

endmodule
