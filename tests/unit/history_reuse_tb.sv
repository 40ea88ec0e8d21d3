// Unit bench of the history's tap reuse against release 1.2.1's history
`timescale 1ns / 1ps

module history_reuse_tb #(
  // Reads skip the banks whose taps the fill mask zeroes, but for path 0
  // after a commit
  parameter bit SKIP_MASKED_BANKS = 1'b1,
  // 4,096 for the derivative, whose banks are pairs of macros
  parameter int HISTORY_SAMPLES = 2048
);

  localparam int DELAY_BITS = $clog2(HISTORY_SAMPLES);
  localparam int HALVES = HISTORY_SAMPLES / 2048;
  localparam int MACROS = 4 * HALVES;
  localparam int LARGEST_DELAY = HISTORY_SAMPLES - 8;

  localparam logic [1:0] OP_CHANGE = 2'd0;
  localparam logic [1:0] OP_BIRTH  = 2'd1;
  localparam logic [1:0] OP_DEATH  = 2'd2;

  // The fastest rates, 2^23 - 1 and -2^23 in units of 2^-32 samples, move
  // the integer delay once in 512 ticks.
  localparam logic [23:0] RATE_UP   = 24'h7F_FFFF;
  localparam logic [23:0] RATE_DOWN = 24'h80_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tick = 1'b0;
  logic        pop_valid = 1'b0;
  logic [15:0] pop_i = '0;
  logic [15:0] pop_q = '0;
  logic        seg_valid = 1'b0;
  logic [1:0]  seg_op = '0;
  logic [1:0]  seg_path = '0;
  logic [DELAY_BITS-1:0] seg_delay = '0;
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
    .HISTORY_SAMPLES(HISTORY_SAMPLES)
  ) u_engine (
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

  // Reference history on the engine's schedule
  logic [3:0][15:0] reference_taps_i;
  logic [3:0][15:0] reference_taps_q;

  dte_history_ref #(
    .HISTORY_SAMPLES(HISTORY_SAMPLES)
  ) u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .tick       (tick),
    .pop_valid  (pop_valid),
    .pop_i      (pop_i),
    .pop_q      (pop_q),
    .read_enable(|u_engine.tick_delay[4:1]),
    .read_delay (u_engine.read_delay),
    .taps_i     (reference_taps_i),
    .taps_q     (reference_taps_q)
  );

  always #4.069 clk = !clk;

  // Probes
  logic [3:0]  serve;
  logic [3:0]  stage;
  logic [3:0]  birth;
  logic [MACROS-1:0] bank_read;
  logic [MACROS-1:0] reference_bank_read;
  logic [3:0]  tap_live;
  logic [DELAY_BITS-1:0] read_delay;
  logic [DELAY_BITS-1:0] write_count;
  logic        commit_edge;

  assign serve = u_engine.tick_delay[4:1];
  assign stage = u_engine.tick_delay[6:3];
  assign tap_live = u_reference.word_valid;
  assign read_delay = u_engine.read_delay;
  assign write_count = u_reference.write_count;
  assign commit_edge = u_engine.u_state.commit_now;

  // Macro 4 h + b is half h of bank b; the upper half of a pair stands under g_upper.
  for (genvar index = 0; index < 4; index++) begin : g_probe
    assign birth[index] = u_engine.u_state.g_path[index].birth;
    assign bank_read[index] = u_engine.u_history.g_bank[index].u_ram.u_macro.B_MEN;
    assign reference_bank_read[index] = u_reference.g_bank[index].g_half[0].u_ram.u_macro.B_MEN;
    if (HALVES > 1) begin : g_upper_probe
      assign bank_read[index + 4] = u_engine.u_history.g_bank[index].g_upper.u_ram.u_macro.B_MEN;
      assign reference_bank_read[index + 4] = u_reference.g_bank[index].g_half[1].u_ram.u_macro.B_MEN;
    end
  end

  // Phase results
  string phase_name = "start";
  int    phase_errors = 0;
  int    phase_ticks = 0;
  int    phase_compares = 0;
  int    phase_live = 0;
  int    phase_misses = 0;
  int    phase_hits = 0;
  int    phase_bank_reads [4] = '{0, 0, 0, 0};
  int    phase_crossings [2] = '{0, 0};
  int    passed = 0;
  int    failed = 0;
  int    cycle_count = 0;

  // Run totals
  int total_ticks = 0;
  int total_misses = 0;
  int total_hits = 0;
  int total_bank_reads [4] = '{0, 0, 0, 0};
  int total_reference_reads [4] = '{0, 0, 0, 0};

  function automatic void fail(string text);
    phase_errors++;
    $error("%s, cycle %0d: %s", phase_name, cycle_count, text);
  endfunction

  // Expected reads. A path's read is a hit when its last read was at the
  // tick before with the same integer delay, with no birth of the path, no
  // tick without a pop and no reset since. Path 0 also reads in full after
  // any commit at its tick edge. A full read takes all four banks and a hit
  // the bank of the new tap 0.
  bit          cached [4] = '{0, 0, 0, 0};
  logic [DELAY_BITS-1:0] cached_delay [4];
  bit          path0_full = 1'b0;
  bit          path0_commit = 1'b0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;

    // Taps in the tap-order stage
    if (rst_n && stage != 4'd0) begin
      int path;
      path = 0;
      for (int index = 0; index < 4; index++) begin
        if (stage[index]) path = index;
      end
      phase_compares++;
      if ($isunknown({reference_taps_i, reference_taps_q})) begin
        fail($sformatf("path %0d: unknown reference taps", path));
      end
      for (int tap = 0; tap < 4; tap++) begin
        if (u_engine.taps_i[tap] !== reference_taps_i[tap] ||
            u_engine.taps_q[tap] !== reference_taps_q[tap]) begin
          fail($sformatf("path %0d tap %0d: (%h, %h), reference (%h, %h), %s", path, tap,
                         u_engine.taps_i[tap], u_engine.taps_q[tap], reference_taps_i[tap],
                         reference_taps_q[tap], u_engine.u_history.word_hit ? "hit" : "full read"));
        end
        if (tap_live[tap]) phase_live++;
      end
    end

    // Bank enables at the macro pins
    for (int macro = 0; macro < MACROS; macro++) begin
      if (bank_read[macro] === 1'b1) begin
        phase_bank_reads[macro % 4]++;
        total_bank_reads[macro % 4]++;
      end
      if (reference_bank_read[macro] === 1'b1) begin
        total_reference_reads[macro % 4]++;
      end
    end
    if (rst_n && $isunknown(bank_read)) begin
      fail($sformatf("unknown bank enables %b", bank_read));
    end
    if (rst_n && bank_read != 4'd0 && serve == 4'd0) begin
      fail($sformatf("banks %b read outside a slot", bank_read));
    end

    // Reads against the expected hits
    if (!rst_n) begin
      cached = '{0, 0, 0, 0};
    end else begin
      for (int path = 0; path < 4; path++) begin
        if (serve[path]) begin
          bit          due;
          logic [DELAY_BITS-1:0] new_sample;
          logic [1:0]  new_bank;
          int          new_macro;
          logic [MACROS-1:0] live_banks;
          logic [MACROS-1:0] full_banks;
          logic [MACROS-1:0] hit_banks;
          logic [MACROS-1:0] expected;
          due = cached[path] && cached_delay[path] == read_delay && !(path == 0 && path0_full);
          new_sample = write_count - DELAY_BITS'(1) - read_delay;
          new_bank = new_sample[1:0];
          new_macro = sample_macro(new_sample);
          live_banks = '0;
          for (int tap = 0; tap < 4; tap++) begin
            if (u_reference.tap_valid[tap]) live_banks[sample_macro(new_sample - DELAY_BITS'(tap))] = 1'b1;
          end
          if (SKIP_MASKED_BANKS && !(path == 0 && path0_commit)) begin
            full_banks = live_banks;
            hit_banks = live_banks & (MACROS'(1) << new_macro);
          end else begin
            full_banks = '1;
            hit_banks = MACROS'(1) << new_macro;
          end
          // A hit whose new word is the first of a macro has crossed from word 511 to 512 or from
          // 1,023 to 0.
          if (due && bank_read === hit_banks && hit_banks != '0 && new_sample[10:2] == 9'd0) begin
            phase_crossings[new_macro / 4]++;
          end
          expected = due ? hit_banks : full_banks;
          if (bank_read !== expected) begin
            if (bank_read === full_banks) begin
              fail($sformatf("path %0d at delay %0d: full read where a hit was due", path, read_delay));
            end else if (bank_read === hit_banks) begin
              fail($sformatf("path %0d at delay %0d: hit where a full read was due", path, read_delay));
            end else begin
              fail($sformatf("path %0d at delay %0d: banks %b read, expected %b, new tap 0 in bank %0d",
                             path, read_delay, bank_read, expected, new_bank));
            end
          end
          if (due) begin
            phase_hits++;
            total_hits++;
          end else begin
            phase_misses++;
            total_misses++;
          end
          cached[path] = 1'b1;
          cached_delay[path] = read_delay;
          if (path == 0) begin
            path0_full = 1'b0;
            path0_commit = 1'b0;
          end
        end
      end

      // A read at a tick edge belongs to the tick before, so the tick acts last
      if (tick) begin
        phase_ticks++;
        total_ticks++;
        if (!pop_valid) begin
          cached = '{0, 0, 0, 0};
          path0_full = 1'b1;
        end
        if (commit_edge) begin
          path0_full = 1'b1;
          path0_commit = 1'b1;
        end
        for (int path = 0; path < 4; path++) begin
          if (birth[path]) cached[path] = 1'b0;
        end
      end
    end
  end

  function automatic logic [DELAY_BITS-1:0] path0_delay();
    return u_engine.u_state.g_path[0].path_delay[DELAY_BITS+31:32];
  endfunction

  function automatic int sample_macro(logic [DELAY_BITS-1:0] sample);
    return int'(sample[1:0]) + (HALVES > 1 ? 4 * int'(sample[DELAY_BITS-1]) : 0);
  endfunction

  // Stimulus
  typedef struct {
    logic [1:0]  op;
    logic [1:0]  path;
    logic [11:0] delay;
    logic [23:0] rate;
    logic [11:0] gain;
    logic [10:0] ramp;
  } record_t;

  record_t     records [$];
  bit          commit_next = 1'b0;
  bit          clear_next = 1'b0;
  int          control_cycle = 3;
  bit          pop_next = 1'b1;
  logic [31:0] sample_state = 32'h1234_5678;
  int unsigned random_state = 32'd2463534242;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  task automatic send(logic [1:0] op, logic [1:0] path, logic [11:0] delay, logic [23:0] rate,
                      logic [11:0] gain = 12'h800, logic [10:0] ramp = '0);
    records.push_back('{op, path, delay, rate, gain, ramp});
  endtask

  task automatic birth_at(logic [1:0] path, logic [11:0] delay, logic [23:0] rate = '0);
    send(OP_BIRTH, path, delay, rate);
  endtask

  // One tick period: records in every cycle but the last, commit or clear
  // once the records are on the bus, and the tick in the last cycle
  task automatic period(int length = 4);
    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge clk);
      seg_valid = 1'b0;
      seg_commit = 1'b0;
      seg_clear = 1'b0;
      tick = 1'b0;
      if (cycle < length - 1 && records.size() > 0) begin
        record_t record;
        record = records.pop_front();
        seg_valid = 1'b1;
        seg_op = record.op;
        seg_path = record.path;
        seg_delay = DELAY_BITS'(record.delay);
        seg_rate = record.rate;
        seg_phase_rate = 32'h0100_0000;
        seg_gain = record.gain;
        seg_ramp = record.ramp;
      end else if (cycle == length - 4 + control_cycle && records.size() == 0) begin
        seg_commit = commit_next;
        seg_clear = clear_next;
        commit_next = 1'b0;
        clear_next = 1'b0;
        control_cycle = 3;
      end
      if (cycle == length - 1) begin
        sample_state ^= sample_state << 13;
        sample_state ^= sample_state >> 17;
        sample_state ^= sample_state << 5;
        tick = 1'b1;
        pop_valid = pop_next;
        pop_i = sample_state[15:0];
        pop_q = sample_state[31:16];
      end
    end
  endtask

  task automatic run(int ticks);
    repeat (ticks) period();
  endtask

  task automatic commit();
    commit_next = 1'b1;
  endtask

  // Phases
  task automatic begin_phase(string name);
    phase_name = name;
    phase_errors = 0;
    phase_ticks = 0;
    phase_compares = 0;
    phase_live = 0;
    phase_misses = 0;
    phase_hits = 0;
    phase_bank_reads = '{0, 0, 0, 0};
    phase_crossings = '{0, 0};
  endtask

  task automatic end_phase(int min_hits, int min_live);
    if (phase_hits < min_hits) begin
      fail($sformatf("%0d hits, expected at least %0d", phase_hits, min_hits));
    end
    if (phase_live < min_live) begin
      fail($sformatf("%0d live taps compared, expected at least %0d", phase_live, min_live));
    end
    if (phase_errors == 0) begin
      passed++;
      $display("phase %s: pass, %0d ticks, %0d slots compared, %0d live taps, reads by bank %0d %0d %0d %0d, %0d misses, %0d hits",
               phase_name, phase_ticks, phase_compares, phase_live, phase_bank_reads[0],
               phase_bank_reads[1], phase_bank_reads[2], phase_bank_reads[3], phase_misses, phase_hits);
    end else begin
      failed++;
      $display("phase %s: FAIL, %0d errors", phase_name, phase_errors);
    end
  endtask

  task automatic reset_pulse(int after_cycles, int hold_cycles);
    repeat (after_cycles) @(negedge clk);
    #1.3;
    rst_n = 1'b0;
    repeat (hold_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic random_birth(logic [1:0] path, int unsigned largest);
    logic [23:0] rate;
    case (draw(4))
      0: rate = '0;
      1: rate = RATE_UP;
      2: rate = RATE_DOWN;
      default: rate = 24'(draw(32'h0100_0000));
    endcase
    birth_at(path, 12'(draw(largest + 1)), rate);
  endtask

  // Release 1.3's cases at the base's size
  task automatic base_phases();
    begin_phase("four_delays");
    birth_at(2'd0, 11'd0);
    birth_at(2'd1, 11'd3);
    birth_at(2'd2, 11'd514);
    birth_at(2'd3, 11'd1029);
    commit();
    run(1100);
    end_phase(4 * 1100 - 16, 10000);

    begin_phase("step_down");
    for (int path = 0; path < 4; path++) birth_at(2'(path), 11'(700 + path), RATE_DOWN);
    commit();
    run(1030);
    end_phase(4 * 1030 - 24, 16000);

    begin_phase("step_up");
    for (int path = 0; path < 4; path++) birth_at(2'(path), 11'(1200 + path), RATE_UP);
    commit();
    run(1030);
    end_phase(4 * 1030 - 24, 16000);

    // A birth with the falling rate moves the integer delay at its first
    // write-back, so its next read misses on the step alone.
    begin_phase("step_each_birth");
    for (int round = 0; round < 100; round++) begin
      birth_at(2'(round % 4), 11'(40 + (round * 157) % 2000), RATE_DOWN);
      commit();
      run(3);
    end
    end_phase(4 * 300 - 3 * 100 - 8, 4000);

    begin_phase("jumps");
    for (int round = 0; round < 200; round++) begin
      random_birth(2'(draw(4)), 2040);
      if (draw(2) == 0) random_birth(2'(draw(4)), 2040);
      commit();
      run(1 + int'(draw(4)));
    end
    end_phase(200, 4000);

    begin_phase("birth");
    birth_at(2'd0, 11'd10);
    birth_at(2'd1, 11'd301);
    birth_at(2'd2, 11'd1502);
    birth_at(2'd3, 11'd2003);
    commit();
    run(20);
    birth_at(2'd2, 11'd777);
    commit();
    run(40);
    birth_at(2'd0, 11'd5);
    commit();
    run(20);
    end_phase(4 * 80 - 16, 1000);

    begin_phase("death");
    send(OP_CHANGE, 2'd3, '0, '0, 12'h800, 11'd100);
    commit();
    run(4);
    send(OP_DEATH, 2'd1, '0, '0);
    send(OP_DEATH, 2'd3, '0, '0);
    commit();
    run(40);
    send(OP_DEATH, 2'd0, '0, '0);
    commit();
    run(20);
    end_phase(4 * 64 - 12, 800);

    begin_phase("seg_clear");
    clear_next = 1'b1;
    control_cycle = 1;
    run(40);
    if (active != 4'd0) fail($sformatf("active %b after the clear", active));
    end_phase(4 * 40 - 8, 500);

    begin_phase("change");
    for (int path = 0; path < 4; path++) birth_at(2'(path), 11'(60 * path + 33));
    commit();
    run(10);
    for (int round = 0; round < 8; round++) begin
      send(OP_CHANGE, 2'(round % 4), '0, round % 2 == 0 ? RATE_DOWN : RATE_UP);
      commit();
      run(5);
    end
    end_phase(4 * 50 - 30, 600);

    begin_phase("largest_delay");
    birth_at(2'd0, 11'd2040);
    birth_at(2'd1, 11'd2040, RATE_UP);
    birth_at(2'd2, 11'd2040, RATE_DOWN);
    birth_at(2'd3, 11'd2039, RATE_UP);
    commit();
    run(600);
    if (u_engine.u_state.g_path[1].path_delay[42:32] != 11'd2040 ||
        u_engine.u_state.g_path[3].path_delay[42:32] != 11'd2040) begin
      fail("paths 1 and 3 not held at delay 2040");
    end
    end_phase(4 * 600 - 16, 9000);

    begin_phase("tick_without_pop");
    birth_at(2'd0, 11'd0);
    birth_at(2'd1, 11'd2);
    birth_at(2'd2, 11'd5, RATE_DOWN);
    birth_at(2'd3, 11'd9);
    commit();
    run(20);
    for (int gap = 1; gap <= 3; gap++) begin
      pop_next = 1'b0;
      run(gap);
      pop_next = 1'b1;
      run(20);
    end
    end_phase(4 * 86 - 32, 600);

    begin_phase("relock");
    pop_next = 1'b0;
    run(30);
    pop_next = 1'b1;
    run(60);
    end_phase(4 * 60 - 8, 600);

    // The reset falls in each cycle of the tick period in turn
    begin_phase("reset");
    for (int offset = 0; offset < 8; offset++) begin
      fork
        reset_pulse(offset + 20, 3);
      join_none
      run(10);
      birth_at(2'd0, 11'(offset));
      birth_at(2'd1, 11'd3, RATE_DOWN);
      birth_at(2'd2, 11'd6);
      birth_at(2'd3, 11'(offset + 1));
      commit();
      run(30);
    end
    end_phase(8 * 4 * 30, 2000);

    begin_phase("tick_spacing");
    for (int round = 0; round < 60; round++) begin
      random_birth(2'(draw(4)), 400);
      commit();
      repeat (5) period(4 + int'(draw(4)));
    end
    end_phase(4 * 300 / 2, 1000);

    begin_phase("mixed");
    for (int round = 0; round < 1500; round++) begin
      int unsigned event_kind;
      event_kind = draw(100);
      if (event_kind < 8) begin
        random_birth(2'(draw(4)), draw(4) == 0 ? 2040 : 200);
        commit();
        control_cycle = 1 + int'(draw(3));
      end else if (event_kind < 10) begin
        send(OP_CHANGE, 2'(draw(4)), '0, draw(2) == 0 ? RATE_DOWN : RATE_UP);
        commit();
      end else if (event_kind < 11) begin
        send(OP_DEATH, 2'(draw(4)), '0, '0);
        commit();
      end else if (event_kind == 11 && draw(3) == 0) begin
        clear_next = 1'b1;
        control_cycle = 1 + int'(draw(3));
      end
      pop_next = draw(200) != 0;
      period(draw(4) == 0 ? 4 + int'(draw(3)) : 4);
    end
    pop_next = 1'b1;
    end_phase(4 * 1500 / 2, 6000);
  endtask

  // The derivative's pairs of macros. A path at a fixed delay for more than 4,096 ticks reuses its
  // taps across words 511 to 512 and 1,023 to 0 of every bank, and a commit at the tick edge that
  // moves path 0 by 2,048 samples puts every tap in the other half of its pair.
  task automatic derivative_phases();
    begin_phase("halves");
    birth_at(2'd0, 12'd0);
    birth_at(2'd1, 12'd5);
    birth_at(2'd2, 12'd2050);
    birth_at(2'd3, 12'(LARGEST_DELAY));
    commit();
    run(4200);
    if (phase_crossings[0] == 0 || phase_crossings[1] == 0) begin
      fail($sformatf("hits crossed into word 512 %0d times and into word 0 %0d times", phase_crossings[1],
                     phase_crossings[0]));
    end
    end_phase(4 * 4200 - 16, 30000);

    begin_phase("path0_moves");
    birth_at(2'd1, 12'd2047, RATE_UP);
    birth_at(2'd2, 12'd2049, RATE_DOWN);
    commit();
    for (int move = 0; move < 8; move++) begin
      int from_delay [8] = '{100, 3000, 952, 1000, 3048, 2047, 40, 4000};
      int to_delay [8] = '{3000, 952, 3000, 3048, 1000, 4095, 2088, 1952};
      birth_at(2'd0, 12'(from_delay[move]));
      commit();
      run(12);
      birth_at(2'd0, 12'(to_delay[move]));
      if (move % 2 == 1) birth_at(2'd3, 12'((to_delay[move] + 2048) % 4096));
      commit();
      run(12);
    end
    end_phase(4 * 16 * 12 - 64, 2000);

    begin_phase("mixed_deep");
    for (int round = 0; round < 1500; round++) begin
      int unsigned event_kind;
      event_kind = draw(100);
      if (event_kind < 8) begin
        random_birth(2'(draw(4)), draw(4) == 0 ? LARGEST_DELAY : 200);
        commit();
        control_cycle = 1 + int'(draw(3));
      end else if (event_kind < 12) begin
        birth_at(2'd0, 12'((int'(path0_delay()) + 2048) % 4096));
        commit();
      end else if (event_kind < 14) begin
        send(OP_CHANGE, 2'(draw(4)), '0, draw(2) == 0 ? RATE_DOWN : RATE_UP);
        commit();
      end
      pop_next = draw(400) != 0;
      period(4);
    end
    pop_next = 1'b1;
    end_phase(4 * 1500 / 2, 6000);
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) random_state = seed;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    if (HISTORY_SAMPLES == 2048) begin
      base_phases();
    end else begin
      derivative_phases();
    end

    @(negedge clk);
    tick = 1'b0;
    repeat (12) @(negedge clk);
    $display("reads by bank %0d %0d %0d %0d, reference %0d %0d %0d %0d, %0d ticks", total_bank_reads[0],
             total_bank_reads[1], total_bank_reads[2], total_bank_reads[3], total_reference_reads[0],
             total_reference_reads[1], total_reference_reads[2], total_reference_reads[3], total_ticks);
    $display("reads per path and tick %0.3f, reference %0.3f, %0d misses, %0d hits",
             real'(total_bank_reads.sum()) / real'(4 * total_ticks),
             real'(total_reference_reads.sum()) / real'(4 * total_ticks), total_misses, total_hits);
    $display("history reuse: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("history reuse: %0d phases failed", failed);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
