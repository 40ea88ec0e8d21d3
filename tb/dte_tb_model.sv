// Reference model of the engine core in tick time, the same arithmetic as model/dte_model.py
package dte_tb_model;

  // The derivative holds 4,096 samples, whose record gives the start delay 12 bits and the rate 23
  localparam int HISTORY_DEPTH_MAX = 4096;

  int interp_order = 2;
  int history_depth = 2048;
  int quarter_wave [0:256];

  // Arithmetic

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field[bits-1])
      field = field - (64'sd1 <<< bits);
    return field;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sine(longint angle);
    longint quadrant;
    longint index;
    angle = angle & 1023;
    quadrant = angle >> 8;
    index = angle & 255;
    case (quadrant)
      0: return quarter_wave[index];
      1: return quarter_wave[256 - index];
      2: return -quarter_wave[index];
      default: return -quarter_wave[256 - index];
    endcase
  endfunction

  function automatic longint interpolate(int order, longint t0, longint t1, longint t2, longint t3, longint mu);
    longint coefficient [4];
    longint accumulator;
    coefficient[0] = 2 * t1;
    coefficient[1] = 0;
    coefficient[2] = 0;
    coefficient[3] = 0;
    case (order)
      1: begin
        coefficient[1] = 2 * (t2 - t1);
      end
      2: begin
        coefficient[1] = -t3 + 3 * t2 - t1 - t0;
        coefficient[2] = t3 - t2 - t1 + t0;
      end
      default: begin
        coefficient[1] = t2 - t0;
        coefficient[2] = -t3 + 4 * t2 - 5 * t1 + 2 * t0;
        coefficient[3] = t3 - 3 * t2 + 3 * t1 - t0;
      end
    endcase
    accumulator = coefficient[order];
    for (int power = order - 1; power >= 0; power--)
      accumulator = round_shift(accumulator * mu, 16) + coefficient[power];
    return (accumulator + 1) >>> 1;
  endfunction

  function automatic void rotate(longint y_i, longint y_q, longint phase, longint gain,
                                 output longint r_i, output longint r_q);
    longint angle;
    longint gain_cos;
    longint gain_sin;
    angle = (phase >> 22) & 1023;
    gain_cos = round_shift(gain * sine(angle + 256), 15);
    gain_sin = round_shift(gain * sine(angle), 15);
    r_i = round_shift(y_i * gain_cos - y_q * gain_sin, 15);
    r_q = round_shift(y_i * gain_sin + y_q * gain_cos, 15);
  endfunction

  // Record fields of the history size

  function automatic int rate_bits();
    return (history_depth == 4096) ? 23 : 24;
  endfunction

  function automatic longint largest_delay();
    return longint'(history_depth - 8);
  endfunction

  function automatic longint record_rate(longint word);
    return sign_extend(word >> 23, rate_bits());
  endfunction

  function automatic longint record_delay(longint word);
    longint delay;
    delay = (word >> (23 + rate_bits())) & ((64'sd1 <<< (35 - rate_bits())) - 1);
    return (delay > largest_delay()) ? largest_delay() : delay;
  endfunction

  function automatic longint phase_rate_of(longint rate, longint carrier_ratio);
    return (-round_shift(rate * carrier_ratio, 8)) & 64'hFFFF_FFFF;
  endfunction

  // Engine state, path index = 4 x lane + path

  bit     path_active [16];
  bit     path_dying [16];
  longint path_delay [16];
  longint path_rate [16];
  longint path_phase [16];
  longint path_phase_rate [16];
  longint path_gain [16];
  longint path_target [16];
  longint path_ramp [16];

  longint history_i [4][HISTORY_DEPTH_MAX];
  longint history_q [4][HISTORY_DEPTH_MAX];
  int     history_next [4];
  int     history_fill [4];

  logic [63:0] bank [2][256];
  int     owned_bank;
  bit     playing;
  longint commit_tick;
  int     segment_address;
  longint staged_duration;
  bit     staged_last;
  int     staged_count;
  longint staged_word [16];
  longint staged_phase_rate [16];
  longint swap_after [4];
  int     swap_count;
  longint last_commit_tick;

  longint carrier_ratio;
  longint tick;
  logic [15:0] limits;
  longint limit_first [16];
  longint hold_begin [16][8];
  longint hold_end [16][8];
  int     hold_count [16];
  longint lane_sum_i [4];
  longint lane_sum_q [4];
  bit     width_error;

  // Popped samples of the tick being stepped
  bit     popped_valid [4];
  longint popped_i [4];
  longint popped_q [4];

  // Path state that the history reads of the tick being stepped follow
  bit     read_commit;
  bit     read_active [16];
  bit     read_born [16];
  longint read_delay [16];

  function automatic void reset_engine();
    for (int index = 0; index < 16; index++) begin
      path_active[index] = 0;
      path_dying[index] = 0;
      path_delay[index] = 0;
      path_rate[index] = 0;
      path_phase[index] = 0;
      path_phase_rate[index] = 0;
      path_gain[index] = 0;
      path_target[index] = 0;
      path_ramp[index] = 0;
      limit_first[index] = -1;
      hold_count[index] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      history_next[lane] = 0;
      history_fill[lane] = 0;
      popped_valid[lane] = 0;
    end
    owned_bank = -1;
    playing = 0;
    commit_tick = -1;
    staged_count = 0;
    swap_count = 0;
    last_commit_tick = -1;
    carrier_ratio = 0;
    tick = 0;
    limits = '0;
    width_error = 0;
  endfunction

  // Segment loader

  function automatic void stage_segment();
    logic [63:0] header;
    header = bank[owned_bank][segment_address];
    staged_last = header[63];
    staged_count = int'(header[36:32]);
    if (staged_count > 16)
      staged_count = 16;
    staged_duration = longint'(header[31:0]);
    if (staged_duration < 16)
      staged_duration = 16;
    for (int number = 0; number < staged_count && number < 16; number++) begin
      staged_word[number] = bank[owned_bank][(segment_address + 1 + number) & 255];
      staged_phase_rate[number] = phase_rate_of(record_rate(staged_word[number]), carrier_ratio);
    end
  endfunction

  function automatic void start_loader(int bank_number, longint start_tick);
    owned_bank = bank_number;
    playing = 1;
    segment_address = 0;
    commit_tick = start_tick;
    swap_count = 0;
    last_commit_tick = -1;
    stage_segment();
  endfunction

  function automatic void stop_loader();
    owned_bank = -1;
    playing = 0;
    commit_tick = -1;
    staged_count = 0;
    swap_count = 0;
  endfunction

  function automatic void clear_paths();
    stop_loader();
    for (int index = 0; index < 16; index++) begin
      path_active[index] = 0;
      path_gain[index] = 0;
    end
  endfunction

  function automatic void apply_record(longint word, longint phase_rate);
    int     index;
    longint operation;
    longint birth_delay;
    longint record_gain;
    operation = (word >> 62) & 3;
    index = int'(((word >> 60) & 3) * 4 + ((word >> 58) & 3));
    birth_delay = record_delay(word);
    record_gain = (word >> 11) & 16'hFFF;
    if (record_gain > 16'h800)
      record_gain = 16'h800;
    if (operation == 1) begin
      read_born[index] = 1;
      path_active[index] = 1;
      path_dying[index] = 0;
      path_delay[index] = birth_delay << 32;
      path_phase[index] = 0;
      path_gain[index] = 0;
    end
    if (operation == 0 || operation == 1) begin
      path_rate[index] = record_rate(word);
      path_phase_rate[index] = phase_rate;
      path_target[index] = record_gain * 16;
      path_ramp[index] = word & 16'h7FF;
    end
    if (operation == 2 && path_active[index]) begin
      path_target[index] = 0;
      path_dying[index] = 1;
    end
  endfunction

  // A swap that the loader takes at the staging after commit C is noted as C. The model stages the
  // other bank when it reaches the next commit, so the bench may tell it late.
  function automatic void add_swap(longint after_commit);
    if (swap_count < 4) begin
      swap_after[swap_count] = after_commit;
      swap_count++;
    end
  endfunction

  function automatic void commit_segment();
    int last_record [16];
    if (swap_count > 0 && swap_after[0] == last_commit_tick) begin
      owned_bank = 1 - owned_bank;
      segment_address = 0;
      for (int number = 1; number < 4; number++)
        swap_after[number - 1] = swap_after[number];
      swap_count--;
      stage_segment();
    end
    for (int index = 0; index < 16; index++)
      last_record[index] = -1;
    // A later record for the same path replaces an earlier one.
    for (int number = 0; number < staged_count; number++) begin
      if (((staged_word[number] >> 62) & 3) != 3)
        last_record[int'(((staged_word[number] >> 58) & 15))] = number;
    end
    for (int index = 0; index < 16; index++) begin
      if (last_record[index] >= 0)
        apply_record(staged_word[last_record[index]], staged_phase_rate[last_record[index]]);
    end
    commit_tick = tick + staged_duration;
    last_commit_tick = tick;
    if (staged_last) begin
      segment_address = 0;
    end else begin
      segment_address = (segment_address + 1 + staged_count) & 255;
    end
    stage_segment();
  endfunction

  // One tick

  function automatic void path_output(int lane, int number, output longint r_i, output longint r_q);
    int     index;
    longint whole;
    longint mu;
    longint tap_i [4];
    longint tap_q [4];
    longint y_i;
    longint y_q;
    index = 4 * lane + number;
    r_i = 0;
    r_q = 0;
    if (!path_active[index])
      return;
    whole = path_delay[index] >> 32;
    mu = (path_delay[index] >> 16) & 16'hFFFF;
    for (int k = 0; k < 4; k++) begin
      longint age;
      int     slot;
      age = whole + k;
      if (age < history_fill[lane]) begin
        slot = int'((history_next[lane] - 1 - age + 2 * history_depth) % history_depth);
        tap_i[k] = history_i[lane][slot];
        tap_q[k] = history_q[lane][slot];
      end else begin
        tap_i[k] = 0;
        tap_q[k] = 0;
      end
    end
    y_i = interpolate(interp_order, tap_i[0], tap_i[1], tap_i[2], tap_i[3], mu);
    y_q = interpolate(interp_order, tap_q[0], tap_q[1], tap_q[2], tap_q[3], mu);
    if (y_i >= 131072 || y_i < -131072 || y_q >= 131072 || y_q < -131072)
      width_error = 1;
    rotate(y_i, y_q, path_phase[index], path_gain[index], r_i, r_q);
    if (r_i >= 131072 || r_i < -131072 || r_q >= 131072 || r_q < -131072)
      width_error = 1;
  endfunction

  function automatic void note_hold(int index);
    int last;
    limits[index] = 1;
    if (limit_first[index] < 0)
      limit_first[index] = tick;
    last = (hold_count[index] + 7) % 8;
    if (hold_count[index] > 0 && hold_end[index][last] == tick - 1) begin
      hold_end[index][last] = tick;
    end else begin
      hold_begin[index][hold_count[index] % 8] = tick;
      hold_end[index][hold_count[index] % 8] = tick;
      hold_count[index]++;
    end
  endfunction

  // Whether the path was held at a limit at some tick in [low, high]
  function automatic bit held_between(int index, longint low, longint high);
    for (int number = 0; number < 8 && number < hold_count[index]; number++) begin
      if (hold_begin[index][number] <= high && hold_end[index][number] >= low)
        return 1;
    end
    return 0;
  endfunction

  function automatic void advance_path(int index);
    longint following;
    if (!path_active[index])
      return;
    following = path_delay[index] + path_rate[index];
    if (following >= 0 && following < (largest_delay() + 1) <<< 32) begin
      path_delay[index] = following;
      path_phase[index] = (path_phase[index] + path_phase_rate[index]) & 64'hFFFF_FFFF;
    end else begin
      note_hold(index);
    end
    if (path_ramp[index] == 0)
      path_gain[index] = path_target[index];
    else if (path_gain[index] < path_target[index])
      path_gain[index] = (path_gain[index] + path_ramp[index] > path_target[index]) ?
                         path_target[index] : path_gain[index] + path_ramp[index];
    else if (path_gain[index] > path_target[index])
      path_gain[index] = (path_gain[index] - path_ramp[index] < path_target[index]) ?
                         path_target[index] : path_gain[index] - path_ramp[index];
    if (path_dying[index] && path_gain[index] == 0)
      path_active[index] = 0;
  endfunction

  // Runs one tick with popped_valid, popped_i and popped_q set; leaves the lane sums.
  function automatic void step();
    read_commit = 0;
    for (int index = 0; index < 16; index++)
      read_born[index] = 0;
    if (playing && commit_tick == tick) begin
      commit_segment();
      read_commit = 1;
    end
    for (int index = 0; index < 16; index++) begin
      read_active[index] = path_active[index];
      read_delay[index] = path_delay[index] >> 32;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (popped_valid[lane]) begin
        history_i[lane][history_next[lane]] = popped_i[lane];
        history_q[lane][history_next[lane]] = popped_q[lane];
        history_next[lane] = (history_next[lane] + 1) % history_depth;
        if (history_fill[lane] < history_depth)
          history_fill[lane]++;
      end else begin
        history_fill[lane] = 0;
      end
      lane_sum_i[lane] = 0;
      lane_sum_q[lane] = 0;
      for (int number = 0; number < 4; number++) begin
        longint r_i;
        longint r_q;
        path_output(lane, number, r_i, r_q);
        lane_sum_i[lane] += r_i;
        lane_sum_q[lane] += r_q;
      end
      if (lane_sum_i[lane] >= 524288 || lane_sum_i[lane] < -524288 ||
          lane_sum_q[lane] >= 524288 || lane_sum_q[lane] < -524288)
        width_error = 1;
    end
    for (int index = 0; index < 16; index++)
      advance_path(index);
    tick++;
  endfunction

  // Stream K from the lane sums that route and enable select, {Q, I}
  function automatic logic [31:0] combine(int stream, logic [15:0] route, logic [3:0] lane_on,
                                          longint sum_i [4], longint sum_q [4]);
    longint total_i;
    longint total_q;
    logic [15:0] out_i;
    logic [15:0] out_q;
    total_i = 0;
    total_q = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (route[4 * stream + lane] && lane_on[lane]) begin
        total_i += sum_i[lane];
        total_q += sum_q[lane];
      end
    end
    out_i = 16'(saturate16(total_i));
    out_q = 16'(saturate16(total_q));
    return {out_q, out_i};
  endfunction

  // A stream clips when its I or Q sum lies outside the 16-bit range before saturation
  function automatic bit combine_clips(int stream, logic [15:0] route, logic [3:0] lane_on,
                                       longint sum_i [4], longint sum_q [4]);
    longint total_i;
    longint total_q;
    total_i = 0;
    total_q = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (route[4 * stream + lane] && lane_on[lane]) begin
        total_i += sum_i[lane];
        total_q += sum_q[lane];
      end
    end
    return total_i != saturate16(total_i) || total_q != saturate16(total_q);
  endfunction

  // Path state summaries for the carrier-ratio rule
  function automatic bit any_path_active();
    for (int index = 0; index < 16; index++)
      if (path_active[index])
        return 1;
    return 0;
  endfunction

endpackage
