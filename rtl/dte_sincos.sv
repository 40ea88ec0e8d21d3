// Gain-scaled cosine and sine of a path's carrier phase. The phase and gain wait
// while the interpolator works on the same path, so that the quarter-wave
// lookup and the gain multiply finish in the cycle in which the interpolated
// sample does.
module dte_sincos #(
  parameter int WAIT_STAGES = 2
) (
  input  logic               clk,
  input  logic [9:0]         phase,
  input  logic [15:0]        gain,
  output logic signed [15:0] gain_cos,
  output logic signed [15:0] gain_sin
);

  // Wait for the interpolator
  logic [WAIT_STAGES-1:0][9:0] phase_stage;
  logic [WAIT_STAGES:0][15:0]  gain_stage;

  always_ff @(posedge clk) begin
    phase_stage[0] <= phase;
    gain_stage[0] <= gain;
    for (int stage = 1; stage < WAIT_STAGES; stage++) begin
      phase_stage[stage] <= phase_stage[stage-1];
    end
    for (int stage = 1; stage <= WAIT_STAGES; stage++) begin
      gain_stage[stage] <= gain_stage[stage-1];
    end
  end

  // Quarter-wave lookup
  logic [1:0]  quadrant;
  logic [14:0] quarter_sine;
  logic [14:0] quarter_mirror;

  assign quadrant = phase_stage[WAIT_STAGES-1][9:8];

  dte_sine_table u_table (
    .index      (phase_stage[WAIT_STAGES-1][7:0]),
    .sine       (quarter_sine),
    .mirror_sine(quarter_mirror)
  );

  // cos(k) is sin(k + 256), one quadrant on
  logic [14:0]        sin_magnitude;
  logic [14:0]        cos_magnitude;
  logic               sin_negative;
  logic               cos_negative;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  assign sin_magnitude = quadrant[0] ? quarter_mirror : quarter_sine;
  assign cos_magnitude = quadrant[0] ? quarter_sine : quarter_mirror;
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge clk) begin
    sine <= sin_negative ? -signed'({1'b0, sin_magnitude}) : signed'({1'b0, sin_magnitude});
    cosine <= cos_negative ? -signed'({1'b0, cos_magnitude}) : signed'({1'b0, cos_magnitude});
  end

  // Gain scaling
  dte_multiply_add #(
    .A_WIDTH     (17),
    .B_WIDTH     (16),
    .C_WIDTH     (16),
    .SHIFT       (15),
    .RESULT_WIDTH(16)
  ) u_gain_cos (
    .clk   (clk),
    .a     (signed'({1'b0, gain_stage[WAIT_STAGES]})),
    .b     (cosine),
    .c     (16'sd16384),
    .result(gain_cos)
  );

  dte_multiply_add #(
    .A_WIDTH     (17),
    .B_WIDTH     (16),
    .C_WIDTH     (16),
    .SHIFT       (15),
    .RESULT_WIDTH(16)
  ) u_gain_sin (
    .clk   (clk),
    .a     (signed'({1'b0, gain_stage[WAIT_STAGES]})),
    .b     (sine),
    .c     (16'sd16384),
    .result(gain_sin)
  );

endmodule
