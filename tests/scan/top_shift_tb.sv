`timescale 1ns / 1ps
// Scan shift through the ten chains of the assembled dte_top or dte_top_4k netlist, lengths as
// +chain0=N to +chain9=N
module top_shift_tb;

  localparam int CHAINS = 10;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  string             names [CHAINS];

  scan_shift #(.CHAINS(CHAINS)) shifter (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Every clock pin from one source, resets released
`ifdef DTE_HISTORY_4K
  dte_top_4k dut (
`else
  dte_top dut (
`endif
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
    for (int chain = 0; chain < CHAINS; chain++) begin
      names[chain] = $sformatf("chain%0d", chain);
    end
    shifter.run(names);
    $finish;
  end

endmodule
