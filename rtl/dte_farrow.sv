// The Farrow interpolator takes one path per cycle and treats I and Q alike.
// The coefficients are formed from the four taps in half LSBs, and then one
// registered multiply-add per power of mu evaluates the polynomial in Horner
// form.
module dte_farrow #(
  parameter int INTERP_ORDER = 2,
  parameter int Y_WIDTH      = 17
) (
  input  logic                      clk,
  input  logic [15:0]               mu,
  input  logic [3:0][15:0]          taps_i,
  input  logic [3:0][15:0]          taps_q,
  output logic signed [Y_WIDTH-1:0] y_i,
  output logic signed [Y_WIDTH-1:0] y_q
);

  // mu follows its taps
  logic [INTERP_ORDER:0][15:0] mu_stage;

  always_ff @(posedge clk) begin
    mu_stage[0] <= mu;
    for (int stage = 1; stage <= INTERP_ORDER; stage++) begin
      mu_stage[stage] <= mu_stage[stage-1];
    end
  end

  // We fold each rounding into the added term, because
  // ((a * mu + 2^15) >>> 16) + v equals (a * mu + {v, 1'b1, 15'b0}) >>> 16.
  // With v0 = 2 t1, the last step and the final (a + 1) >>> 1 together give
  // (a * mu + {t1, 2'b11, 15'b0}) >>> 17.
  logic [1:0][Y_WIDTH-1:0] y;

  for (genvar part = 0; part < 2; part++) begin : g_part
    // The linear form reads only t1 and t2.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][15:0]   taps;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [15:0] t1;
    logic signed [15:0] t2;

    assign taps = part == 0 ? taps_i : taps_q;
    assign t1 = signed'(taps[1]);
    assign t2 = signed'(taps[2]);

    if (INTERP_ORDER == 1) begin : g_linear
      logic signed [17:0] v1;
      logic signed [15:0] last_t1;

      always_ff @(posedge clk) begin
        v1 <= 18'sd2 * (18'(t2) - 18'(t1));
        last_t1 <= t1;
      end

      dte_multiply_add #(
        .A_WIDTH     (18),
        .B_WIDTH     (17),
        .C_WIDTH     (33),
        .SHIFT       (17),
        .RESULT_WIDTH(Y_WIDTH)
      ) u_power_0 (
        .clk   (clk),
        .a     (v1),
        .b     (signed'({1'b0, mu_stage[1]})),
        .c     (signed'({last_t1, 2'b11, 15'd0})),
        .result(y[part])
      );

    end else if (INTERP_ORDER == 2) begin : g_quadratic
      logic signed [15:0] t0;
      logic signed [15:0] t3;
      logic signed [17:0] v2;
      logic signed [18:0] v1;
      logic signed [18:0] a1;
      logic signed [15:0] coefficient_t1;
      logic signed [15:0] last_t1;

      assign t0 = signed'(taps[0]);
      assign t3 = signed'(taps[3]);

      always_ff @(posedge clk) begin
        v2 <= 18'(t3) - 18'(t2) - 18'(t1) + 18'(t0);
        v1 <= 19'sd3 * 19'(t2) - 19'(t3) - 19'(t1) - 19'(t0);
        coefficient_t1 <= t1;
        last_t1 <= coefficient_t1;
      end

      dte_multiply_add #(
        .A_WIDTH     (18),
        .B_WIDTH     (17),
        .C_WIDTH     (35),
        .SHIFT       (16),
        .RESULT_WIDTH(19)
      ) u_power_1 (
        .clk   (clk),
        .a     (v2),
        .b     (signed'({1'b0, mu_stage[1]})),
        .c     (signed'({v1, 1'b1, 15'd0})),
        .result(a1)
      );

      dte_multiply_add #(
        .A_WIDTH     (19),
        .B_WIDTH     (17),
        .C_WIDTH     (33),
        .SHIFT       (17),
        .RESULT_WIDTH(Y_WIDTH)
      ) u_power_0 (
        .clk   (clk),
        .a     (a1),
        .b     (signed'({1'b0, mu_stage[2]})),
        .c     (signed'({last_t1, 2'b11, 15'd0})),
        .result(y[part])
      );

    end else if (INTERP_ORDER == 3) begin : g_cubic
      logic signed [15:0] t0;
      logic signed [15:0] t3;
      logic signed [18:0] v3;
      logic signed [19:0] v2;
      logic signed [16:0] v1;
      logic signed [16:0] next_v1;
      logic signed [19:0] a2;
      logic signed [18:0] a1;
      logic signed [15:0] coefficient_t1;
      logic signed [15:0] middle_t1;
      logic signed [15:0] last_t1;

      assign t0 = signed'(taps[0]);
      assign t3 = signed'(taps[3]);

      always_ff @(posedge clk) begin
        v3 <= 19'(t3) - 19'sd3 * 19'(t2) + 19'sd3 * 19'(t1) - 19'(t0);
        v2 <= 20'sd4 * 20'(t2) - 20'(t3) - 20'sd5 * 20'(t1) + 20'sd2 * 20'(t0);
        v1 <= 17'(t2) - 17'(t0);
        next_v1 <= v1;
        coefficient_t1 <= t1;
        middle_t1 <= coefficient_t1;
        last_t1 <= middle_t1;
      end

      dte_multiply_add #(
        .A_WIDTH     (19),
        .B_WIDTH     (17),
        .C_WIDTH     (36),
        .SHIFT       (16),
        .RESULT_WIDTH(20)
      ) u_power_2 (
        .clk   (clk),
        .a     (v3),
        .b     (signed'({1'b0, mu_stage[1]})),
        .c     (signed'({v2, 1'b1, 15'd0})),
        .result(a2)
      );

      dte_multiply_add #(
        .A_WIDTH     (20),
        .B_WIDTH     (17),
        .C_WIDTH     (33),
        .SHIFT       (16),
        .RESULT_WIDTH(19)
      ) u_power_1 (
        .clk   (clk),
        .a     (a2),
        .b     (signed'({1'b0, mu_stage[2]})),
        .c     (signed'({next_v1, 1'b1, 15'd0})),
        .result(a1)
      );

      dte_multiply_add #(
        .A_WIDTH     (19),
        .B_WIDTH     (17),
        .C_WIDTH     (33),
        .SHIFT       (17),
        .RESULT_WIDTH(Y_WIDTH)
      ) u_power_0 (
        .clk   (clk),
        .a     (a1),
        .b     (signed'({1'b0, mu_stage[3]})),
        .c     (signed'({last_t1, 2'b11, 15'd0})),
        .result(y[part])
      );
    end
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
