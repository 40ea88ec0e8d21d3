// Each of the four paths has an active record and a shadow record that the seg_
// bus writes. One integrator serves the paths in turn. While serve[p] is high it
// hands path p's delay to the history read, captures the path's fraction, phase
// and gain for the datapath, and writes back the path's state for the next
// tick. Commit and clear act on the records at the tick edge, after that write.
// For the history's tap reuse it gives each path's integer delay, a
// pulse when a write-back or a birth moves a path's integer delay, and the
// commit at the tick edge.
module dte_path_state #(
  parameter int  HISTORY_SAMPLES = 2048,
  localparam int DELAY_BITS = $clog2(HISTORY_SAMPLES)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick,
  input  logic [3:0]  serve,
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
  output logic [DELAY_BITS-1:0] read_delay,
  output logic [3:0][DELAY_BITS-1:0] path_read_delay,
  output logic [3:0]  delay_moved,
  output logic        commit_edge,
  output logic [15:0] mu,
  output logic [9:0]  phase,
  output logic [15:0] gain,
  output logic [3:0]  limit,
  output logic [3:0]  active
);

  localparam logic [1:0] OP_CHANGE  = 2'd0;
  localparam logic [1:0] OP_BIRTH   = 2'd1;
  localparam logic [1:0] OP_DEATH   = 2'd2;
  localparam logic [1:0] OP_IGNORED = 2'd3;

  // Largest integer delay, 8 samples short of the history (2,040 of 2,048)
  localparam logic [11:0] BASE_LAST_DELAY = 12'd2040;
  localparam logic [DELAY_BITS:0] LAST_DELAY = (DELAY_BITS+1)'(int'(BASE_LAST_DELAY) + HISTORY_SAMPLES - 2048);

  typedef struct packed {
    logic        active;
    logic        dying;
    logic [DELAY_BITS+31:0] delay;
    logic [23:0] rate;
    logic [31:0] phase;
    logic [31:0] phase_rate;
    logic [15:0] gain;
    logic [11:0] target;
    logic [10:0] ramp;
  } record_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [DELAY_BITS-1:0] delay;
    logic [23:0] rate;
    logic [31:0] phase_rate;
    logic [11:0] target;
    logic [10:0] ramp;
  } shadow_t;

  record_t [3:0] record;
  shadow_t [3:0] shadow;
  logic [3:0] staged;

  // Commit and clear wait for the tick
  logic commit_pending;
  logic clear_pending;
  logic commit_now;
  logic clear_now;

  assign commit_now = tick && (seg_commit || commit_pending);
  assign clear_now = tick && (seg_clear || clear_pending);
  assign commit_edge = commit_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      commit_pending <= (seg_commit || commit_pending) && !tick;
      clear_pending <= (seg_clear || clear_pending) && !tick;
    end
  end

  // A record of the ignored operation is dropped at the bus, so it cannot
  // replace an earlier record of its path.
  logic record_valid;

  assign record_valid = seg_valid && seg_op != OP_IGNORED;

  // A clear drops the staged records at once, also for a commit in the same
  // cycle. Records that follow it survive and act at a later commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      for (int path = 0; path < 4; path++) begin
        if (record_valid && !seg_clear && seg_path == 2'(path)) begin
          staged[path] <= 1'b1;
        end else if (seg_clear || commit_now) begin
          staged[path] <= 1'b0;
        end
      end
    end
  end

  // Selected path
  record_t served;

  always_comb begin
    served = '0;
    for (int path = 0; path < 4; path++) begin
      served = served | (serve[path] ? record[path] : '0);
    end
  end

  assign read_delay = served.delay[DELAY_BITS+31:32];

  always_ff @(posedge clk) begin
    mu <= served.delay[31:16];
    phase <= served.phase[31:22];
    gain <= served.gain;
  end

  // Delay and phase integrators
  logic signed [DELAY_BITS+32:0] next_delay;
  logic                          in_range;

  // A negative result has the sign bit set above its integer part, so one
  // unsigned compare checks both limits.
  assign next_delay = signed'({1'b0, served.delay}) + (DELAY_BITS+33)'(signed'(served.rate));
  assign in_range = next_delay[DELAY_BITS+32:32] <= LAST_DELAY;

  // Gain ramp
  logic [15:0] full_target;
  logic        rising;
  logic [16:0] ramp_up;
  logic [16:0] ramp_down;
  logic        reach;
  logic [15:0] next_gain;

  assign full_target = {served.target, 4'd0};
  assign rising = served.gain < full_target;
  assign ramp_up = {1'b0, served.gain} + {6'd0, served.ramp};
  assign ramp_down = {1'b0, served.gain} - {6'd0, served.ramp};

  always_comb begin
    if (served.ramp == 11'd0) begin
      reach = 1'b1;
    end else if (rising) begin
      reach = ramp_up >= {1'b0, full_target};
    end else begin
      reach = ramp_down[16] || ramp_down <= {1'b0, full_target};
    end
  end

  always_comb begin
    if (reach) begin
      next_gain = full_target;
    end else if (rising) begin
      next_gain = ramp_up[15:0];
    end else begin
      next_gain = ramp_down[15:0];
    end
  end

  // Next tick's state of the served path
  logic [DELAY_BITS+31:0] stepped_delay;
  logic [31:0] stepped_phase;
  logic        stepped_active;

  assign stepped_delay = in_range ? next_delay[DELAY_BITS+31:0] : served.delay;
  assign stepped_phase = in_range ? served.phase + served.phase_rate : served.phase;
  assign stepped_active = !(served.dying && next_gain == 16'd0);

  // The served path's integer delay moves at this write-back. A step moves the
  // delay by less than a sample, so the low 11 integer bits show every move at
  // either history size.
  logic step_moves;

  assign step_moves = in_range && next_delay[42:32] != served.delay[42:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      limit <= serve & {4{served.active && !in_range}};
    end
  end

  // Records. Each path's record is clocked in three groups, so that a field
  // is loaded only by the events that can change it: the integrators by a
  // step or a birth, the segment fields by a commit, and gain and flags by any
  // of these or a clear.
  // The record gates stay open in reset. A simulation whose reset is low from
  // the start, with no falling edge, then still clears the records.
  logic in_reset;

  assign in_reset = !rst_n;

  for (genvar path = 0; path < 4; path++) begin : g_path
    logic step;
    logic commit;
    logic birth;
    logic adopt;
    logic death;

    assign step = serve[path] && record[path].active;
    assign commit = commit_now && staged[path] && !seg_clear;
    assign birth = commit && shadow[path].op == OP_BIRTH;
    assign adopt = birth || (commit && shadow[path].op == OP_CHANGE);
    assign death = commit && shadow[path].op == OP_DEATH;
    assign delay_moved[path] = birth || (step && step_moves);

    // Delay and phase
    logic        motion_clk;
    logic [DELAY_BITS+31:0] path_delay;
    logic [31:0] path_phase;

    dte_clock_gate u_motion_gate (
      .clk        (clk),
      .enable     (step || birth || in_reset),
      .test_enable(scan_en),
      .gated_clk  (motion_clk)
    );

    always_ff @(posedge motion_clk or negedge rst_n) begin
      if (!rst_n) begin
        path_delay <= '0;
        path_phase <= '0;
      end else if (birth) begin
        path_delay <= {shadow[path].delay, 32'd0};
        path_phase <= '0;
      end else begin
        path_delay <= stepped_delay;
        path_phase <= stepped_phase;
      end
    end

    // Rate, phase rate and ramp
    logic        segment_clk;
    logic [23:0] path_rate;
    logic [31:0] path_phase_rate;
    logic [10:0] path_ramp;

    dte_clock_gate u_segment_gate (
      .clk        (clk),
      .enable     (adopt || in_reset),
      .test_enable(scan_en),
      .gated_clk  (segment_clk)
    );

    always_ff @(posedge segment_clk or negedge rst_n) begin
      if (!rst_n) begin
        path_rate <= '0;
        path_phase_rate <= '0;
        path_ramp <= '0;
      end else begin
        path_rate <= shadow[path].rate;
        path_phase_rate <= shadow[path].phase_rate;
        path_ramp <= shadow[path].ramp;
      end
    end

    // Gain, target and flags. A clear acts ahead of a commit at the same tick.
    logic        level_clk;
    logic        path_active;
    logic        path_dying;
    logic [15:0] path_gain;
    logic [11:0] path_target;
    logic        kept_active;

    assign kept_active = (step ? stepped_active : path_active) && !clear_now;

    dte_clock_gate u_level_gate (
      .clk        (clk),
      .enable     (step || clear_now || commit || in_reset),
      .test_enable(scan_en),
      .gated_clk  (level_clk)
    );

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        path_active <= 1'b0;
        path_dying <= 1'b0;
        path_gain <= '0;
        path_target <= '0;
      end else if (birth) begin
        path_active <= 1'b1;
        path_dying <= 1'b0;
        path_gain <= '0;
        path_target <= shadow[path].target;
      end else begin
        path_active <= kept_active;
        if (death && kept_active) begin
          path_dying <= 1'b1;
        end
        if (clear_now) begin
          path_gain <= '0;
        end else if (step) begin
          path_gain <= next_gain;
        end
        if (adopt) begin
          path_target <= shadow[path].target;
        end else if (death && kept_active) begin
          path_target <= '0;
        end
      end
    end

    assign path_read_delay[path] = path_delay[DELAY_BITS+31:32];

    assign record[path] = '{
      active:     path_active,
      dying:      path_dying,
      delay:      path_delay,
      rate:       path_rate,
      phase:      path_phase,
      phase_rate: path_phase_rate,
      gain:       path_gain,
      target:     path_target,
      ramp:       path_ramp
    };

    // Shadow record. Gain targets above unity count as unity.
    logic shadow_clk;

    dte_clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (record_valid && seg_path == 2'(path)),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow[path].op <= seg_op;
      shadow[path].delay <= seg_delay;
      shadow[path].rate <= seg_rate;
      shadow[path].phase_rate <= seg_phase_rate;
      shadow[path].target <= seg_gain[11] ? 12'h800 : seg_gain;
      shadow[path].ramp <= seg_ramp;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      for (int path = 0; path < 4; path++) begin
        active[path] <= record[path].active || staged[path];
      end
    end
  end

endmodule
