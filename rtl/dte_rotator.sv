// Rotates an interpolated sample by its path's gain-scaled carrier phase
module dte_rotator #(
  parameter int Y_WIDTH = 17
) (
  input  logic                      clk,
  input  logic signed [Y_WIDTH-1:0] y_i,
  input  logic signed [Y_WIDTH-1:0] y_q,
  input  logic signed [15:0]        gain_cos,
  input  logic signed [15:0]        gain_sin,
  output logic signed [17:0]        rotated_i,
  output logic signed [17:0]        rotated_q
);

  // |y| stays below 1.5 full scale and |gc|, |gs| below full scale, so each
  // product with its rounding term fits 32 bits.
  localparam int PRODUCT_WIDTH = 32;

  localparam logic signed [PRODUCT_WIDTH-1:0] HALF = 32'sd16384;

  logic signed [PRODUCT_WIDTH-1:0] i_cos;
  logic signed [PRODUCT_WIDTH-1:0] q_sin;
  logic signed [PRODUCT_WIDTH-1:0] i_sin;
  logic signed [PRODUCT_WIDTH-1:0] q_cos;

  // Products, with the rounding term in one of each pair
  dte_multiply_add #(
    .A_WIDTH     (Y_WIDTH),
    .B_WIDTH     (16),
    .C_WIDTH     (PRODUCT_WIDTH),
    .SHIFT       (0),
    .RESULT_WIDTH(PRODUCT_WIDTH)
  ) u_i_cos (
    .clk   (clk),
    .a     (y_i),
    .b     (gain_cos),
    .c     (HALF),
    .result(i_cos)
  );

  dte_multiply_add #(
    .A_WIDTH     (Y_WIDTH),
    .B_WIDTH     (16),
    .C_WIDTH     (PRODUCT_WIDTH),
    .SHIFT       (0),
    .RESULT_WIDTH(PRODUCT_WIDTH)
  ) u_q_sin (
    .clk   (clk),
    .a     (y_q),
    .b     (gain_sin),
    .c     ('0),
    .result(q_sin)
  );

  dte_multiply_add #(
    .A_WIDTH     (Y_WIDTH),
    .B_WIDTH     (16),
    .C_WIDTH     (PRODUCT_WIDTH),
    .SHIFT       (0),
    .RESULT_WIDTH(PRODUCT_WIDTH)
  ) u_i_sin (
    .clk   (clk),
    .a     (y_i),
    .b     (gain_sin),
    .c     (HALF),
    .result(i_sin)
  );

  dte_multiply_add #(
    .A_WIDTH     (Y_WIDTH),
    .B_WIDTH     (16),
    .C_WIDTH     (PRODUCT_WIDTH),
    .SHIFT       (0),
    .RESULT_WIDTH(PRODUCT_WIDTH)
  ) u_q_cos (
    .clk   (clk),
    .a     (y_q),
    .b     (gain_cos),
    .c     ('0),
    .result(q_cos)
  );

  // Sum and rounding
  logic signed [PRODUCT_WIDTH:0] sum_i;
  logic signed [PRODUCT_WIDTH:0] sum_q;

  assign sum_i = 33'(i_cos) - 33'(q_sin);
  assign sum_q = 33'(i_sin) + 33'(q_cos);

  always_ff @(posedge clk) begin
    rotated_i <= 18'(sum_i >>> 15);
    rotated_q <= 18'(sum_q >>> 15);
  end

endmodule
