// Partition resets: core domain, lane domain and the read side of the elastic buffer
module dte_lane_resets (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic lane_reset_n,
  output logic read_reset_n
);

  logic lane_pin_reset_n;
  logic core_reset_copy_n;
  logic lane_reset_copy_n;

  // core domain
  dte_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_reset_n)
  );

  // lane domain
  dte_reset_sync u_lane_reset_sync (
    .clk      (lane_clk),
    .arst_n   (lane_rst_n),
    .test_mode(test_mode),
    .rst_n    (lane_pin_reset_n)
  );

  // The copy of the core reset is cleared by the lane pin reset rather than ANDed with it, so the
  // whole lane domain reset comes from one flip-flop that asserts at once on lane_rst_n and on a
  // lane_clk edge for core_rst_n.
  dte_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_copy (
    .clk  (lane_clk),
    .rst_n(lane_pin_reset_n),
    .d    (core_reset_n),
    .q    (core_reset_copy_n)
  );

  // In test modes each domain takes its own pin, so scan controls every reset.
  assign lane_reset_n = test_mode ? lane_pin_reset_n : core_reset_copy_n;

  // read side, chained the same way behind the core reset
  dte_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_lane_reset_copy (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (lane_reset_n),
    .q    (lane_reset_copy_n)
  );

  assign read_reset_n = test_mode ? core_reset_n : lane_reset_copy_n;

endmodule
