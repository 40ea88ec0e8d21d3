`timescale 1ns / 1ps
// Four-state reset check: from an unknown start, every control output of dte_top (or dte_top_4k)
// and of each partition is known once the resets have been held for their minimum lengths.
module reset_x_tb;

  logic        core_clk = 1'b0;
  logic [3:0]  lane_clk = 4'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n;
  logic [3:0]  lane_rst_n;
  logic        presetn;

  logic [15:0] lane_data [4];
  logic [3:0]  lane_marker;

  logic [31:0] tx_data [4];
  logic [3:0]  tx_strobe;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [9:0]  scan_out;

  int          unknown_count = 0;

  // Clocks, with the lane clocks at their own phases
  always #4.069 core_clk = ~core_clk;
  always #10.0 pclk = ~pclk;
  initial begin
    #1.3 forever #8.138 lane_clk[0] = ~lane_clk[0];
  end
  initial begin
    #3.7 forever #8.138 lane_clk[1] = ~lane_clk[1];
  end
  initial begin
    #5.1 forever #8.138 lane_clk[2] = ~lane_clk[2];
  end
  initial begin
    #7.9 forever #8.138 lane_clk[3] = ~lane_clk[3];
  end

`ifdef DTE_HISTORY_4K
  dte_top_4k dut (
`else
  dte_top dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .pclk        (pclk),
    .presetn     (presetn),
    .lane0_data  (lane_data[0]),
    .lane0_marker(lane_marker[0]),
    .lane1_data  (lane_data[1]),
    .lane1_marker(lane_marker[1]),
    .lane2_data  (lane_data[2]),
    .lane2_marker(lane_marker[2]),
    .lane3_data  (lane_data[3]),
    .lane3_marker(lane_marker[3]),
    .tx0_data    (tx_data[0]),
    .tx0_strobe  (tx_strobe[0]),
    .tx1_data    (tx_data[1]),
    .tx1_strobe  (tx_strobe[1]),
    .tx2_data    (tx_data[2]),
    .tx2_strobe  (tx_strobe[2]),
    .tx3_data    (tx_data[3]),
    .tx3_strobe  (tx_strobe[3]),
    .apb_paddr   (12'h000),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'h0),
    .scan_out    (scan_out)
  );

  // Lane words without markers, so the lanes stay unframed
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = 16'h0;
    end
    lane_marker = 4'b0;
  end

  // Known-ness of one control signal
  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      $display("UNKNOWN %s", name);
      unknown_count++;
    end
  endtask

  task automatic check_lane(string name, logic head_marker, logic [4:0] fill, logic framed, logic live,
                            logic running, logic pop_marker, logic sum_valid, logic [2:0] errors,
                            logic [3:0] limit, logic [3:0] active);
    expect_known({name, ".dsk_head_marker"}, head_marker);
    expect_known({name, ".dsk_fill"}, ^fill);
    expect_known({name, ".dsk_framed"}, framed);
    expect_known({name, ".dsk_live"}, live);
    expect_known({name, ".dsk_running"}, running);
    expect_known({name, ".dsk_pop_marker"}, pop_marker);
    expect_known({name, ".sum_valid"}, sum_valid);
    expect_known({name, ".sts_errors"}, ^errors);
    expect_known({name, ".sts_limit"}, ^limit);
    expect_known({name, ".sts_active"}, ^active);
  endtask

  // Minimum reset lengths of the specification, all together, then a check every cycle
  initial begin
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0;
    presetn = 1'b0;
    #200.0;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    presetn = 1'b1;

    // Synchronizers release within a few cycles of the slowest clock
    #200.0;
    repeat (64) begin
      @(posedge core_clk);
      #1.0;
      for (int stream = 0; stream < 4; stream++) begin
        expect_known($sformatf("tx%0d_strobe", stream), tx_strobe[stream]);
      end
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("scan_out", ^scan_out);
      expect_known("u_combiner.tx_saturated", ^dut.u_combiner.tx_saturated);
      expect_known("u_combiner.clip_status", ^dut.u_combiner.clip_status);
      expect_known("u_regfile.errors", ^dut.u_regfile.errors);
      check_lane("u_lane0", dut.u_lane0.dsk_head_marker, dut.u_lane0.dsk_fill, dut.u_lane0.dsk_framed,
                 dut.u_lane0.dsk_live, dut.u_lane0.dsk_running, dut.u_lane0.dsk_pop_marker,
                 dut.u_lane0.sum_valid,
                 {dut.u_lane0.sts_empty_err, dut.u_lane0.sts_full_err, dut.u_lane0.sts_frame_err},
                 dut.u_lane0.sts_limit, dut.u_lane0.sts_active);
      check_lane("u_lane1", dut.u_lane1.dsk_head_marker, dut.u_lane1.dsk_fill, dut.u_lane1.dsk_framed,
                 dut.u_lane1.dsk_live, dut.u_lane1.dsk_running, dut.u_lane1.dsk_pop_marker,
                 dut.u_lane1.sum_valid,
                 {dut.u_lane1.sts_empty_err, dut.u_lane1.sts_full_err, dut.u_lane1.sts_frame_err},
                 dut.u_lane1.sts_limit, dut.u_lane1.sts_active);
      check_lane("u_lane2", dut.u_lane2.dsk_head_marker, dut.u_lane2.dsk_fill, dut.u_lane2.dsk_framed,
                 dut.u_lane2.dsk_live, dut.u_lane2.dsk_running, dut.u_lane2.dsk_pop_marker,
                 dut.u_lane2.sum_valid,
                 {dut.u_lane2.sts_empty_err, dut.u_lane2.sts_full_err, dut.u_lane2.sts_frame_err},
                 dut.u_lane2.sts_limit, dut.u_lane2.sts_active);
      check_lane("u_lane3", dut.u_lane3.dsk_head_marker, dut.u_lane3.dsk_fill, dut.u_lane3.dsk_framed,
                 dut.u_lane3.dsk_live, dut.u_lane3.dsk_running, dut.u_lane3.dsk_pop_marker,
                 dut.u_lane3.sum_valid,
                 {dut.u_lane3.sts_empty_err, dut.u_lane3.sts_full_err, dut.u_lane3.sts_frame_err},
                 dut.u_lane3.sts_limit, dut.u_lane3.sts_active);
    end

    if (unknown_count != 0) begin
      $error("%0d unknown control values after reset", unknown_count);
    end
    $display("reset check: %0d passed, %0d failed", unknown_count == 0 ? 1 : 0, unknown_count == 0 ? 0 : 1);
    $finish;
  end

endmodule
