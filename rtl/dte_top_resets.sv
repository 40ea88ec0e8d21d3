// Top reset synchronizers and the reset copies between core_clk and pclk
module dte_top_resets (
  input  logic core_clk,
  input  logic pclk,
  input  logic core_rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic apb_reset_n,
  output logic core_ready_on_pclk,
  output logic apb_ready_on_core
);

  logic core_copy;
  logic apb_copy;

  // Own domains
  dte_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_reset_n)
  );

  dte_reset_sync u_apb_reset_sync (
    .clk      (pclk),
    .arst_n   (presetn),
    .test_mode(test_mode),
    .rst_n    (apb_reset_n)
  );

  // The copies are plain synchronizers, so they assert and release on the
  // receiving clock and no flip-flop there changes between its edges. The copy
  // on pclk has no reset, because presetn alone must not make the core look in
  // reset. It settles while the core reset is held for its minimum length.
  dte_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_copy (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_copy)
  );

  dte_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_apb_reset_copy (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (presetn),
    .q    (apb_copy)
  );

  // Test modes take the pins
  assign core_ready_on_pclk = test_mode ? core_rst_n : core_copy;
  assign apb_ready_on_core = test_mode ? presetn : apb_copy;

endmodule
