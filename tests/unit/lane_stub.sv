// Behavioral stand-in for dte_lane in the top unit bench. It keeps the port
// timing of the partition (every port registered at its pin) and models the
// read side of the elastic buffer in core_clk cycles: sample n arrives at cycle
// 4n + arrival_delay, every 64th sample is a marker, and the lane sum of tick t
// is the popped sample, registered at the output 12 cycles after the tick edge.
module dte_lane #(
  parameter int INTERP_ORDER = 2
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_marker,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dsk_tick,
  input  logic        dsk_release,
  input  logic        dsk_drop,
  output logic        dsk_head_marker,
  output logic [4:0]  dsk_fill,
  output logic        dsk_framed,
  output logic        dsk_live,
  output logic        dsk_running,
  output logic        dsk_pop_marker,
  input  logic        seg_valid,
  input  logic [1:0]  seg_op,
  input  logic [1:0]  seg_path,
  input  logic [10:0] seg_delay,
  input  logic [23:0] seg_rate,
  input  logic [31:0] seg_phase_rate,
  input  logic [11:0] seg_gain,
  input  logic [10:0] seg_ramp,
  input  logic        seg_commit,
  input  logic        seg_clear,
  output logic [19:0] sum_i,
  output logic [19:0] sum_q,
  output logic        sum_valid,
  output logic        sts_empty_err,
  output logic        sts_full_err,
  output logic        sts_frame_err,
  output logic [3:0]  sts_limit,
  output logic [3:0]  sts_active,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Set by the bench
  int    arrival_delay = -1;
  bit    arrivals_on = 0;
  int    lane_number = 0;
  bit    slip_once = 0;
  logic [15:0] sample_offset = '0;

  // Seen by the bench
  longint     cycle = 0;
  int         tick_number = 0;
  realtime    release_time = -1;
  int         release_tick = -1;
  int         commit_ticks[$];
  int         clear_ticks[$];
  logic [94:0] records[$];
  int         record_errors = 0;

  typedef struct packed {
    logic        marker;
    logic [15:0] i;
    logic [15:0] q;
  } entry_t;

  entry_t queue[$];
  bit     running = 0;
  bit     release_pending = 0;
  bit     framed = 0;
  entry_t popped;
  bit     popped_valid;
  bit     last_pop_marker = 0;
  longint due_cycle[$];
  logic [39:0] due_value[$];
  logic [3:0] staged = 0;
  logic [3:0] alive = 0;

  logic tick_r, release_r, drop_r, valid_r, commit_r, clear_r, commit_before;
  logic [1:0] op_r, path_r;
  logic [10:0] delay_r;
  logic [23:0] rate_r;
  logic [31:0] phase_rate_r;
  logic [11:0] gain_r;
  logic [10:0] ramp_r;

  assign scan_out = '0;
  assign sts_limit = '0;
  assign sts_frame_err = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tick_r <= 0;
      release_r <= 0;
      drop_r <= 1;
      valid_r <= 0;
      commit_r <= 0;
      clear_r <= 0;
      commit_before <= 0;
      dsk_head_marker <= 0;
      dsk_fill <= 0;
      dsk_framed <= 0;
      dsk_live <= 0;
      dsk_running <= 0;
      dsk_pop_marker <= 0;
      sum_i <= 0;
      sum_q <= 0;
      sum_valid <= 0;
      sts_empty_err <= 0;
      sts_full_err <= 0;
      sts_active <= 0;
      queue.delete();
      running = 0;
      release_pending = 0;
      staged = 0;
      alive = 0;
      due_cycle.delete();
      due_value.delete();
      tick_number = 0;
    end else begin
      cycle = cycle + 1;

      // Input registers at the pins
      tick_r <= dsk_tick;
      release_r <= dsk_release;
      drop_r <= dsk_drop;
      valid_r <= seg_valid;
      commit_r <= seg_commit;
      clear_r <= seg_clear;
      commit_before <= commit_r;
      op_r <= seg_op;
      path_r <= seg_path;
      delay_r <= seg_delay;
      rate_r <= seg_rate;
      phase_rate_r <= seg_phase_rate;
      gain_r <= seg_gain;
      ramp_r <= seg_ramp;

      sts_full_err <= 0;
      sts_empty_err <= 0;

      // Arrivals on the write side
      if (arrivals_on && arrival_delay >= 0 && cycle >= arrival_delay && (cycle - arrival_delay) % 4 == 0) begin
        longint n;
        entry_t word;
        n = (cycle - arrival_delay) / 4;
        word.marker = (n % 64) == 0;
        word.i = 16'(n) + sample_offset;
        word.q = 16'(lane_number * 4096 + n % 4096);
        if (word.marker) framed = 1;
        if (queue.size() >= 16) sts_full_err <= 1;
        else queue.push_back(word);
      end

      // Records
      if (valid_r) begin
        if (commit_r || commit_before) record_errors++;
        records.push_back({valid_r, op_r, path_r, delay_r, rate_r, phase_rate_r, gain_r, ramp_r});
        staged[path_r] = 1;
      end
      if (release_r) release_pending = 1;

      // Drop and aligning discards
      if (drop_r) begin
        if (queue.size() > 0) void'(queue.pop_front());
        running = 0;
      end else if (!running && queue.size() > 0 && !queue[0].marker) begin
        void'(queue.pop_front());
      end

      // Tick edge: this edge ends a cycle with the registered tick high
      popped_valid = 0;
      if (tick_r) begin
        tick_number++;
        if (running) begin
          if (queue.size() == 0) begin
            running = 0;
            sts_empty_err <= 1;
          end else begin
            popped = queue.pop_front();
            popped_valid = 1;
            if (slip_once && queue.size() > 0) begin
              void'(queue.pop_front());
              slip_once = 0;
            end
          end
        end else if (release_pending && queue.size() > 0 && queue[0].marker) begin
          popped = queue.pop_front();
          popped_valid = 1;
          running = 1;
          release_time = $realtime;
          release_tick = tick_number;
        end
        release_pending = 0;
        if (commit_r) begin
          commit_ticks.push_back(tick_number);
          alive = alive | staged;
          staged = 0;
        end
        if (clear_r) begin
          clear_ticks.push_back(tick_number);
          alive = 0;
          staged = 0;
        end
        due_cycle.push_back(cycle + 12);
        due_value.push_back(popped_valid ? {{4{popped.q[15]}}, popped.q, {4{popped.i[15]}}, popped.i} : 40'd0);
        last_pop_marker = popped_valid && popped.marker;
      end

      // Lane sum output register
      sum_valid <= 0;
      if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
        logic [39:0] value;
        void'(due_cycle.pop_front());
        value = due_value.pop_front();
        sum_q <= value[39:20];
        sum_i <= value[19:0];
        sum_valid <= 1;
      end

      // Deskew outputs at the pins
      dsk_head_marker <= !running && queue.size() > 0 && queue[0].marker;
      dsk_fill <= 5'(queue.size());
      dsk_framed <= framed;
      dsk_live <= arrivals_on;
      dsk_running <= running;
      dsk_pop_marker <= running && last_pop_marker;
      sts_active <= staged | alive;
    end
  end

endmodule
