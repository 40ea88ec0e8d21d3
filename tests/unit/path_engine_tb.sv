// Directed unit bench of dte_path_engine
`timescale 1ns / 1ps

module path_engine_tb;

  parameter int INTERP_ORDER = 2;

  localparam int LATENCY = 11 + INTERP_ORDER;
  localparam int FULL_SCALE = 32767;
  localparam int TICKS = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tick = 1'b0;
  logic        pop_valid = 1'b0;
  logic [15:0] pop_i = '0;
  logic [15:0] pop_q = '0;
  logic        seg_valid = 1'b0;
  logic [1:0]  seg_op = '0;
  logic [1:0]  seg_path = '0;
  logic [10:0] seg_delay = '0;
  logic [23:0] seg_rate = '0;
  logic [31:0] seg_phase_rate = '0;
  logic [11:0] seg_gain = '0;
  logic [10:0] seg_ramp = '0;
  logic        seg_commit = 1'b0;
  logic        seg_clear = 1'b0;
  logic [19:0] sum_i;
  logic [19:0] sum_q;
  logic        sum_valid;
  logic [3:0]  limit;
  logic [3:0]  active;

  dte_path_engine #(
    .INTERP_ORDER(INTERP_ORDER)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tick          (tick),
    .pop_valid     (pop_valid),
    .pop_i         (pop_i),
    .pop_q         (pop_q),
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
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .sum_valid     (sum_valid),
    .limit         (limit),
    .active        (active)
  );

  always #4.069 clk = !clk;

  // Stimulus and expected sums, by tick
  int sample_i [TICKS];
  int sample_q [TICKS];
  bit checked [TICKS];
  int expected_i [TICKS];
  int expected_q [TICKS];
  int ticks_sent = 0;
  int errors = 0;
  int checks = 0;

  typedef struct {
    logic [1:0]  op;
    logic [1:0]  path;
    logic [10:0] delay;
    logic [23:0] rate;
    logic [31:0] phase_rate;
    logic [11:0] gain;
    logic [10:0] ramp;
  } record_t;

  record_t records [$];
  bit      commit_next = 1'b0;
  int      control_cycle = 3;
  bit      clear_next = 1'b0;
  bit      pop_next = 1'b1;

  function automatic int input_i(int tick_number);
    return (tick_number * 37) % 2001 - 1000;
  endfunction

  function automatic int input_q(int tick_number);
    return 1500 - (tick_number * 53) % 3001;
  endfunction

  // A path at phase 0: gc = gain * 32767 rounded, then y * gc rounded
  function automatic int scaled(int value, int gain);
    longint gain_cos;
    gain_cos = (longint'(gain) * 32767 + 16384) >>> 15;
    return int'((longint'(value) * gain_cos + 16384) >>> 15);
  endfunction

  // Farrow interpolator in Horner form
  function automatic int interpolate(int t0, int t1, int t2, int t3, int mu);
    longint coefficient [4];
    longint a;
    coefficient[0] = 2 * t1;
    case (INTERP_ORDER)
      1: coefficient[1] = 2 * (t2 - t1);
      2: begin
        coefficient[2] = t3 - t2 - t1 + t0;
        coefficient[1] = -t3 + 3 * t2 - t1 - t0;
      end
      default: begin
        coefficient[3] = t3 - 3 * t2 + 3 * t1 - t0;
        coefficient[2] = -t3 + 4 * t2 - 5 * t1 + 2 * t0;
        coefficient[1] = t2 - t0;
      end
    endcase
    a = coefficient[INTERP_ORDER];
    for (int power = INTERP_ORDER - 1; power >= 0; power--) begin
      a = ((a * mu + 32768) >>> 16) + coefficient[power];
    end
    return int'((a + 1) >>> 1);
  endfunction

  task automatic expect_sum(int tick_number, int value_i, int value_q);
    checked[tick_number] = 1'b1;
    expected_i[tick_number] = value_i;
    expected_q[tick_number] = value_q;
  endtask

  task automatic send(logic [1:0] op, logic [1:0] path, logic [10:0] delay, logic [23:0] rate,
                      logic [31:0] phase_rate, logic [11:0] gain, logic [10:0] ramp = '0);
    records.push_back('{op, path, delay, rate, phase_rate, gain, ramp});
  endtask

  // One tick period: records in its second and third cycles, tick in the last
  task automatic period(int value_i, int value_q);
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      seg_valid = 1'b0;
      seg_commit = 1'b0;
      seg_clear = 1'b0;
      tick = 1'b0;
      if (cycle > 0 && cycle < 3 && records.size() > 0) begin
        record_t record;
        record = records.pop_front();
        seg_valid = 1'b1;
        seg_op = record.op;
        seg_path = record.path;
        seg_delay = record.delay;
        seg_rate = record.rate;
        seg_phase_rate = record.phase_rate;
        seg_gain = record.gain;
        seg_ramp = record.ramp;
      end
      if (cycle == control_cycle) begin
        seg_commit = commit_next;
        seg_clear = clear_next;
        commit_next = 1'b0;
        clear_next = 1'b0;
        control_cycle = 3;
      end
      if (cycle == 3) begin
        tick = 1'b1;
        pop_valid = pop_next;
        pop_i = 16'(value_i);
        pop_q = 16'(value_q);
        sample_i[ticks_sent] = pop_next ? value_i : 0;
        sample_q[ticks_sent] = pop_next ? value_q : 0;
        ticks_sent++;
      end
    end
  endtask

  // Each sum belongs to the oldest tick not yet answered
  int tick_cycles [$];
  int tick_numbers [$];
  int cycle_count = 0;
  int ticks_seen = 0;
  int first_limit_tick [4] = '{-1, -1, -1, -1};

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (rst_n && tick) begin
      tick_cycles.push_back(cycle_count);
      tick_numbers.push_back(ticks_seen);
      ticks_seen <= ticks_seen + 1;
    end
    for (int path = 0; path < 4; path++) begin
      if (rst_n && limit[path] && first_limit_tick[path] < 0) begin
        first_limit_tick[path] <= ticks_seen - 1;
      end
    end
    if (rst_n && sum_valid) begin
      int tick_cycle;
      int tick_number;
      tick_cycle = tick_cycles.pop_front();
      tick_number = tick_numbers.pop_front();
      if (cycle_count - tick_cycle != LATENCY) begin
        $error("tick %0d: sum after %0d cycles, expected %0d", tick_number, cycle_count - tick_cycle,
               LATENCY);
        errors++;
      end
      if ($isunknown({sum_i, sum_q})) begin
        $error("tick %0d: unknown sum", tick_number);
        errors++;
      end else if (checked[tick_number]) begin
        checks++;
        if (int'(signed'(sum_i)) != expected_i[tick_number] ||
            int'(signed'(sum_q)) != expected_q[tick_number]) begin
          $error("tick %0d: sum (%0d, %0d), expected (%0d, %0d)", tick_number, signed'(sum_i),
                 signed'(sum_q), expected_i[tick_number], expected_q[tick_number]);
          errors++;
        end
      end
    end
  end

  // Quadratic 1.5 FS, cubic 1.25 FS, linear FS
  int overshoot_y = INTERP_ORDER == 1 ? FULL_SCALE : INTERP_ORDER == 2 ? 49151 : 40959;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Nothing active: zero
    for (int t = 0; t < 20; t++) begin
      expect_sum(t, 0, 0);
      period(input_i(t), input_q(t));
    end

    // Births at delays 0 and 3, unity gain from the tick after
    send(2'd1, 2'd0, 11'd0, '0, '0, 12'h800);
    send(2'd1, 2'd2, 11'd3, '0, '0, 12'hFFF);
    commit_next = 1'b1;
    expect_sum(20, 0, 0);
    period(input_i(20), input_q(20));
    for (int t = 21; t < 41; t++) begin
      expect_sum(t, sample_i[t-1] + sample_i[t-4], sample_q[t-1] + sample_q[t-4]);
      period(input_i(t), input_q(t));
      if (active != 4'b0101) begin
        $error("active %b after the births", active);
        errors++;
      end
    end

    // Path 0 turns a quarter per tick, path 2 dies
    send(2'd0, 2'd0, '0, '0, 32'h4000_0000, 12'h800);
    send(2'd2, 2'd2, '0, '0, '0, '0);
    commit_next = 1'b1;
    expect_sum(41, sample_i[40] + sample_i[37], sample_q[40] + sample_q[37]);
    period(input_i(41), input_q(41));
    for (int t = 42; t < 61; t++) begin
      case ((t - 41) % 4)
        0: expect_sum(t, sample_i[t-1], sample_q[t-1]);
        1: expect_sum(t, -sample_q[t-1], sample_i[t-1]);
        2: expect_sum(t, -sample_i[t-1], -sample_q[t-1]);
        default: expect_sum(t, sample_q[t-1], -sample_i[t-1]);
      endcase
      period(input_i(t), input_q(t));
      if (t > 42 && active != 4'b0001) begin
        $error("active %b after the death", active);
        errors++;
      end
    end

    // Clear and commit ahead of their tick, then a path at delay 2 across a
    // one-tick gap of the lane
    clear_next = 1'b1;
    control_cycle = 1;
    for (int t = 61; t < 66; t++) begin
      expect_sum(t, 0, 0);
      period(input_i(t), input_q(t));
    end
    send(2'd1, 2'd3, 11'd2, '0, '0, 12'h800);
    commit_next = 1'b1;
    control_cycle = 2;
    expect_sum(66, 0, 0);
    period(input_i(66), input_q(66));
    for (int t = 67; t < 80; t++) begin
      pop_next = t != 70;
      if (t < 70 || t > 73) begin
        expect_sum(t, sample_i[t-3], sample_q[t-3]);
      end else begin
        expect_sum(t, 0, 0);
      end
      period(input_i(t), input_q(t));
    end
    pop_next = 1'b1;

    // Gain ramp up after a birth and down after a death
    clear_next = 1'b1;
    expect_sum(80, 0, 0);
    period(input_i(80), input_q(80));
    send(2'd1, 2'd0, 11'd0, '0, '0, 12'h800, 11'd2047);
    commit_next = 1'b1;
    for (int t = 81; t < 110; t++) begin
      int gain;
      gain = (t - 81) * 2047 < 32768 ? (t - 81) * 2047 : 32768;
      expect_sum(t, scaled(sample_i[t-1], gain), scaled(sample_q[t-1], gain));
      period(input_i(t), input_q(t));
    end
    send(2'd2, 2'd0, '0, '0, '0, '0, '0);
    commit_next = 1'b1;
    for (int t = 110; t < 130; t++) begin
      int gain;
      gain = 32768 - (t - 110) * 2047 > 0 ? 32768 - (t - 110) * 2047 : 0;
      expect_sum(t, scaled(sample_i[t-1], gain), scaled(sample_q[t-1], gain));
      period(input_i(t), input_q(t));
      if (active[0] != (t < 127)) begin
        $error("tick %0d: active %b while the path dies", t, active);
        errors++;
      end
    end

    // Delay sweeps: path 1 falls from 1 to the lower limit, through mu = 0.5
    // on the taps (-FS, FS, FS, -FS), and path 2 climbs to the upper limit
    // with every tap masked.
    clear_next = 1'b1;
    for (int t = 130; t < 700; t++) begin
      if (t == 131) begin
        send(2'd1, 2'd1, 11'd1, 24'h80_0000, '0, 12'h800);
        send(2'd1, 2'd2, 11'd2040, 24'h7F_FFFF, '0, 12'h800);
        commit_next = 1'b1;
      end
      period(t % 4 == 1 || t % 4 == 2 ? FULL_SCALE : -FULL_SCALE, 10 * input_q(t));
      if (t > 131) begin
        longint delay;
        int     whole;
        int     mu;
        int     y_i;
        int     y_q;
        delay = t - 131 <= 512 ? 64'h1_0000_0000 - longint'(t - 131) * 64'h80_0000 : 0;
        whole = int'(delay >>> 32);
        mu = int'(delay >>> 16) & 16'hFFFF;
        y_i = interpolate(sample_i[t-whole], sample_i[t-whole-1], sample_i[t-whole-2],
                          sample_i[t-whole-3], mu);
        y_q = interpolate(sample_q[t-whole], sample_q[t-whole-1], sample_q[t-whole-2],
                          sample_q[t-whole-3], mu);
        if (t == 131 + 256 && y_i != overshoot_y) begin
          $error("mu = 0.5 gives %0d on the overshoot taps, expected %0d", y_i, overshoot_y);
          errors++;
        end
        expect_sum(t, scaled(y_i, 32768), scaled(y_q, 32768));
      end
    end
    for (int path = 1; path < 3; path++) begin
      if (first_limit_tick[path] != 131 + 512) begin
        $error("path %0d: first limit at tick %0d, expected %0d", path, first_limit_tick[path],
               131 + 512);
        errors++;
      end
    end

    // Record rules. A record of operation 3 replaces nothing, a clear drops the
    // records staged up to its own cycle, and a commit in the cycle of a clear
    // finds nothing staged.
    clear_next = 1'b1;
    expect_sum(700, 0, 0);
    period(input_i(700), input_q(700));
    send(2'd1, 2'd0, 11'd0, '0, '0, 12'h800);
    send(2'd3, 2'd0, 11'd5, '0, 32'h4000_0000, 12'h000);
    commit_next = 1'b1;
    expect_sum(701, 0, 0);
    period(input_i(701), input_q(701));
    for (int t = 702; t < 706; t++) begin
      if (t == 704) begin
        send(2'd1, 2'd1, 11'd0, '0, '0, 12'h800);
      end
      expect_sum(t, sample_i[t-1], sample_q[t-1]);
      period(input_i(t), input_q(t));
    end
    send(2'd1, 2'd3, 11'd0, '0, '0, 12'h800);
    send(2'd1, 2'd2, 11'd0, '0, '0, 12'h800);
    clear_next = 1'b1;
    control_cycle = 1;
    for (int t = 706; t < 708; t++) begin
      expect_sum(t, 0, 0);
      period(input_i(t), input_q(t));
    end
    if (active != 4'b0100) begin
      $error("active %b with one record left after the clear", active);
      errors++;
    end
    commit_next = 1'b1;
    expect_sum(708, 0, 0);
    period(input_i(708), input_q(708));
    for (int t = 709; t < 712; t++) begin
      expect_sum(t, sample_i[t-1], sample_q[t-1]);
      period(input_i(t), input_q(t));
    end
    send(2'd1, 2'd3, 11'd0, '0, '0, 12'h800);
    commit_next = 1'b1;
    clear_next = 1'b1;
    for (int t = 712; t < 718; t++) begin
      expect_sum(t, 0, 0);
      period(input_i(t), input_q(t));
    end
    if (active != 4'b0000) begin
      $error("active %b after a commit in the cycle of a clear", active);
      errors++;
    end

    // A clear one and three cycles ahead of its tick, each on one active path
    for (int lead = 1; lead <= 3; lead += 2) begin
      int first = 718 + 3 * (lead - 1);
      send(2'd1, 2'd0, 11'd0, '0, '0, 12'h800);
      commit_next = 1'b1;
      expect_sum(first, 0, 0);
      period(input_i(first), input_q(first));
      for (int t = first + 1; t < first + 3; t++) begin
        expect_sum(t, sample_i[t-1], sample_q[t-1]);
        period(input_i(t), input_q(t));
      end
      clear_next = 1'b1;
      control_cycle = 3 - lead;
      for (int t = first + 3; t < first + 6; t++) begin
        expect_sum(t, 0, 0);
        period(input_i(t), input_q(t));
      end
      if (active != 4'b0000) begin
        $error("active %b after a clear %0d cycles ahead of its tick", active, lead);
        errors++;
      end
    end

    @(negedge clk);
    tick = 1'b0;
    seg_valid = 1'b0;
    seg_commit = 1'b0;
    seg_clear = 1'b0;
    repeat (LATENCY + 8) @(negedge clk);
    if (tick_cycles.size() != 0) begin
      $error("%0d ticks without a sum", tick_cycles.size());
      errors++;
    end
    if (checks == 0) begin
      $error("no sum was compared");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS (order %0d, %0d sums checked)", INTERP_ORDER, checks);
    end else begin
      $display("BENCH FAIL (order %0d, %0d errors)", INTERP_ORDER, errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
