// Core-clock datapath of a lane: history, path state, interpolator, rotator and
// path sum. One engine serves the four paths in turn, path p in the (p + 1)th
// cycle after a tick edge, and each path's sample then runs down a fixed
// pipeline. The lane sum of a tick is registered 10 + INTERP_ORDER cycles after
// its tick edge.
module dte_path_engine #(
  parameter int  INTERP_ORDER = 2,
  parameter int  HISTORY_SAMPLES = 2048,
  localparam int DELAY_BITS = $clog2(HISTORY_SAMPLES)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick,
  input  logic        pop_valid,
  input  logic [15:0] pop_i,
  input  logic [15:0] pop_q,
  input  logic        seg_valid,
  input  logic [1:0]  seg_op,
  input  logic [1:0]  seg_path,
  input  logic [DELAY_BITS-1:0] seg_delay,
  input  logic [23:0] seg_rate,
  input  logic [31:0] seg_phase_rate,
  input  logic [11:0] seg_gain,
  input  logic [10:0] seg_ramp,
  input  logic        seg_commit,
  input  logic        seg_clear,
  output logic [19:0] sum_i,
  output logic [19:0] sum_q,
  output logic        sum_valid,
  output logic [3:0]  limit,
  output logic [3:0]  active
);

  // The linear form cannot overshoot, and the quadratic and cubic forms stay
  // within +-49151, so 16 or 17 bits hold the interpolated sample.
  localparam int Y_WIDTH = INTERP_ORDER == 1 ? 16 : 17;

  localparam int FIRST_SUM_CYCLE = 6 + INTERP_ORDER;
  localparam int FINISH_CYCLE = 10 + INTERP_ORDER;

  // Schedule. tick_delay[k] is high in the kth cycle after a tick edge, and
  // path p is served while tick_delay[p + 1] is high.
  logic [FINISH_CYCLE:1] tick_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay <= '0;
    end else begin
      tick_delay <= {tick_delay[FINISH_CYCLE-1:1], tick};
    end
  end

  // Path state
  logic [DELAY_BITS-1:0] read_delay;
  logic [3:0][DELAY_BITS-1:0] path_read_delay;
  logic [3:0]  delay_moved;
  logic        commit_edge;
  logic [15:0] mu;
  logic [9:0]  phase;
  logic [15:0] gain;

  dte_path_state #(
    .HISTORY_SAMPLES(HISTORY_SAMPLES)
  ) u_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .serve         (tick_delay[4:1]),
    .seg_valid     (seg_valid),
    .seg_op        (seg_op),
    .seg_path      (seg_path),
    .seg_delay     (seg_delay),
    .seg_rate      (seg_rate),
    .seg_phase_rate(seg_phase_rate),
    .seg_gain      (seg_gain),
    .seg_ramp      (seg_ramp),
    .seg_commit    (seg_commit),
    .seg_clear     (seg_clear),
    .read_delay    (read_delay),
    .path_read_delay(path_read_delay),
    .delay_moved   (delay_moved),
    .commit_edge   (commit_edge),
    .mu            (mu),
    .phase         (phase),
    .gain          (gain),
    .limit         (limit),
    .active        (active)
  );

  // History. Path p's words are in its tap-order stage while tick_delay[p + 3]
  // is high.
  logic [3:0][15:0] taps_i;
  logic [3:0][15:0] taps_q;

  dte_history #(
    .HISTORY_SAMPLES(HISTORY_SAMPLES)
  ) u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .serve         (tick_delay[4:1]),
    .stage         (tick_delay[6:3]),
    .pop_valid     (pop_valid),
    .pop_i         (pop_i),
    .pop_q         (pop_q),
    .read_delay    (read_delay),
    .path_delay    (path_read_delay),
    .delay_moved   (delay_moved),
    .commit_now    (commit_edge),
    .taps_i        (taps_i),
    .taps_q        (taps_q)
  );

  // Interpolator
  logic signed [Y_WIDTH-1:0] y_i;
  logic signed [Y_WIDTH-1:0] y_q;

  dte_farrow #(
    .INTERP_ORDER(INTERP_ORDER),
    .Y_WIDTH     (Y_WIDTH)
  ) u_farrow (
    .clk   (clk),
    .mu    (mu),
    .taps_i(taps_i),
    .taps_q(taps_q),
    .y_i   (y_i),
    .y_q   (y_q)
  );

  // Carrier and gain, beside the interpolator
  logic signed [15:0] gain_cos;
  logic signed [15:0] gain_sin;

  dte_sincos #(
    .WAIT_STAGES(INTERP_ORDER)
  ) u_sincos (
    .clk     (clk),
    .phase   (phase),
    .gain    (gain),
    .gain_cos(gain_cos),
    .gain_sin(gain_sin)
  );

  // Rotator
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  dte_rotator #(
    .Y_WIDTH(Y_WIDTH)
  ) u_rotator (
    .clk      (clk),
    .y_i      (y_i),
    .y_q      (y_q),
    .gain_cos (gain_cos),
    .gain_sin (gain_sin),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q)
  );

  // Lane sum. An inactive path always holds gain 0, so it adds zero without
  // a gate of its own.
  dte_path_sum u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .first_path(tick_delay[FIRST_SUM_CYCLE]),
    .finish    (tick_delay[FINISH_CYCLE]),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q),
    .sum_i     (sum_i),
    .sum_q     (sum_q),
    .sum_valid (sum_valid)
  );

endmodule
