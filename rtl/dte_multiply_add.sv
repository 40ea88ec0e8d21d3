// Registered signed multiply-add, result = (a * b + c) >>> SHIFT
module dte_multiply_add #(
  parameter int A_WIDTH      = 16,
  parameter int B_WIDTH      = 16,
  parameter int C_WIDTH      = 32,
  parameter int SHIFT        = 0,
  parameter int RESULT_WIDTH = 32
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic signed [B_WIDTH-1:0]      b,
  input  logic signed [C_WIDTH-1:0]      c,
  output logic signed [RESULT_WIDTH-1:0] result
);

  // The callers guarantee that the exact result fits RESULT_WIDTH, so the
  // sum is only built as wide as the bits that are kept.
  localparam int SUM_WIDTH = SHIFT + RESULT_WIDTH;

  logic signed [SUM_WIDTH-1:0] sum;

  assign sum = SUM_WIDTH'(a) * SUM_WIDTH'(b) + SUM_WIDTH'(c);

  always_ff @(posedge clk) begin
    result <= RESULT_WIDTH'(sum >>> SHIFT);
  end

endmodule
