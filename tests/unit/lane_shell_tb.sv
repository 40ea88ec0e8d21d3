// Unit bench of the lane partition shell, with the engine stand-in
`timescale 1ps / 1ps

module lane_shell_tb;

  localparam int CORE_HALF_PS  = 4069;
  localparam int LANE_HALF_PS  = 8138;
  localparam int MARKER_PERIOD = 64;

  // ports
  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [15:0] lane_data = '0;
  logic        lane_marker = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        dsk_tick = 1'b0;
  logic        dsk_release = 1'b0;
  logic        dsk_drop = 1'b0;
  logic        dsk_head_marker;
  logic [4:0]  dsk_fill;
  logic        dsk_framed;
  logic        dsk_live;
  logic        dsk_running;
  logic        dsk_pop_marker;
  logic [19:0] sum_i;
  logic [19:0] sum_q;
  logic        sum_valid;
  logic        sts_empty_err;
  logic        sts_full_err;
  logic        sts_frame_err;
  logic [3:0]  sts_limit;
  logic [3:0]  sts_active;
  logic [1:0]  scan_out;

  dte_lane dut (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .lane_data      (lane_data),
    .lane_marker    (lane_marker),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dsk_tick       (dsk_tick),
    .dsk_release    (dsk_release),
    .dsk_drop       (dsk_drop),
    .dsk_head_marker(dsk_head_marker),
    .dsk_fill       (dsk_fill),
    .dsk_framed     (dsk_framed),
    .dsk_live       (dsk_live),
    .dsk_running    (dsk_running),
    .dsk_pop_marker (dsk_pop_marker),
    .seg_valid      (1'b0),
    .seg_op         (2'd0),
    .seg_path       (2'd0),
    .seg_delay      (11'd0),
    .seg_rate       (24'd0),
    .seg_phase_rate (32'd0),
    .seg_gain       (12'd0),
    .seg_ramp       (11'd0),
    .seg_commit     (1'b0),
    .seg_clear      (1'b0),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .sum_valid      (sum_valid),
    .sts_empty_err  (sts_empty_err),
    .sts_full_err   (sts_full_err),
    .sts_frame_err  (sts_frame_err),
    .sts_limit      (sts_limit),
    .sts_active     (sts_active),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t ps: %s", $time, text);
  endtask

  // clocks
  int  lane_phase_ps = 3571;
  bit  lane_clock_on = 1'b1;

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("lane_phase_ps=%d", lane_phase_ps));
    #(lane_phase_ps);
    forever begin
      if (lane_clock_on) begin
        lane_clk = 1'b1;
        #(LANE_HALF_PS);
        lane_clk = 1'b0;
        #(LANE_HALF_PS);
      end else begin
        wait (lane_clock_on);
      end
    end
  end

  // lane source: sample n is I = n, Q = n ^ 0x5a5a, a marker every 64 samples
  int  sample_index = 40;
  bit  word_is_q = 1'b0;
  bit  slip_request = 1'b0;
  int  slip_sample = -1;
  bit  is_marker [int];

  function automatic bit marker_of(input int index);
    return is_marker.exists(index) || (index % MARKER_PERIOD == 0);
  endfunction

  always @(posedge lane_clk) begin
    #2000;
    if (word_is_q && slip_request) begin
      // The Q word is lost, so the next sample arrives marked in its slot.
      slip_request = 1'b0;
      sample_index++;
      is_marker[sample_index] = 1'b1;
      slip_sample = sample_index;
      word_is_q = 1'b0;
    end
    if (!word_is_q) begin
      lane_data   = 16'(sample_index);
      lane_marker = marker_of(sample_index);
      word_is_q   = 1'b1;
    end else begin
      lane_data   = 16'(sample_index) ^ 16'h5a5a;
      lane_marker = 1'b0;
      word_is_q   = 1'b0;
      sample_index++;
    end
  end

  // deskew driver: dsk_tick one cycle in four
  logic [1:0] slot = '0;
  bit   ticks_on = 1'b1;
  int   release_mode = 0;
  int   drop_cycles = 0;
  bit   drop_after_marker = 1'b0;
  int   ticks_sent = 0;
  int   release_tick = -1;

  always @(posedge core_clk) begin
    slot        <= slot + 2'd1;
    dsk_tick    <= ticks_on && (slot == 2'd3);
    dsk_release <= 1'b0;
    dsk_drop    <= drop_cycles != 0;
    if (drop_after_marker && slot == 2'd0 && dut.u_read.running && dut.u_read.head_valid
        && dut.u_read.head_marker) begin
      // The marker pops at the tick that this cycle ends, and the drop acts one cycle later,
      // while dsk_pop_marker would still show that pop.
      dsk_drop          <= 1'b1;
      drop_after_marker <= 1'b0;
    end
    if (drop_cycles != 0) begin
      drop_cycles <= drop_cycles - 1;
    end
    if (ticks_on && slot == 2'd3) begin
      ticks_sent <= ticks_sent + 1;
    end
    if (release_mode == 1 && ticks_on && slot == 2'd3) begin
      // released in the same cycle as its tick
      dsk_release  <= 1'b1;
      release_tick <= ticks_sent + 1;
      release_mode <= 0;
    end else if (release_mode == 2 && ticks_on && slot == 2'd0) begin
      // released in the cycle after a tick, so it waits for the next one
      dsk_release  <= 1'b1;
      release_tick <= ticks_sent + 1;
      release_mode <= 0;
    end
  end

  // pop monitor: the stand-in shows each tick's pop one cycle after the tick edge, which is two
  // cycles after dsk_tick at the pin
  logic [1:0] tick_delay = '0;
  int  core_up_cycles = 0;
  int  ticks_seen = 0;
  int  pops = 0;
  int  last_pop_tick = -10;
  int  last_pop_index = 0;
  bit  last_pop_marker = 1'b0;
  bit  expect_release_pop = 1'b0;
  int  expect_release_index = -1;
  int  empty_count = 0;
  int  full_count = 0;
  int  frame_count = 0;
  bit  checking = 1'b0;

  always @(posedge core_clk) begin
    tick_delay <= {tick_delay[0], dsk_tick};
    core_up_cycles = core_rst_n ? core_up_cycles + 1 : 0;
    if (core_up_cycles > 8 && sum_valid !== tick_delay[1]) begin
      fail("engine tick is not dsk_tick registered once");
    end
    if (tick_delay[1]) begin
      ticks_seen = ticks_seen + 1;
    end
    if (checking && sum_valid) begin
      if (sts_limit[0]) begin
        int index;
        index = int'(sum_i[15:0]);
        if (sum_q[15:0] != (sum_i[15:0] ^ 16'h5a5a)) begin
          fail($sformatf("popped Q %h does not belong to I %h", sum_q[15:0], sum_i[15:0]));
        end
        if (last_pop_tick == ticks_seen - 1) begin
          if (16'(index) != 16'(last_pop_index + 1)) begin
            fail($sformatf("popped sample %0d after %0d", index, last_pop_index));
          end
        end else if (!marker_of(index)) begin
          fail($sformatf("run starts at sample %0d, which is no marker", index));
        end
        last_pop_tick   = ticks_seen;
        last_pop_index  = index;
        last_pop_marker = marker_of(index);
        pops++;
      end
      if (ticks_seen == release_tick) begin
        if (expect_release_pop && !(sts_limit[0] && marker_of(int'(sum_i[15:0])))) begin
          fail("the release did not pop the held marker at its tick");
        end
        if (expect_release_index >= 0 && sts_limit[0] && int'(sum_i[15:0]) != expect_release_index) begin
          fail($sformatf("the release popped sample %0d, expected %0d", sum_i[15:0], expect_release_index));
        end
        if (!expect_release_pop && sts_limit[0] && last_pop_tick != ticks_seen - 1) begin
          fail("a release without a held marker started the lane");
        end
      end
    end
    if (checking) begin
      if (sts_empty_err) empty_count++;
      if (sts_full_err) full_count++;
      if (sts_frame_err) frame_count++;
      if ($isunknown({dsk_head_marker, dsk_fill, dsk_framed, dsk_live, dsk_running, dsk_pop_marker,
                      sts_empty_err, sts_full_err, sts_frame_err, sum_valid, scan_out})) begin
        fail("unknown value on a status output");
      end
      if (dsk_fill > 5'd16) begin
        fail($sformatf("fill level %0d", dsk_fill));
      end
      if (dsk_running && dsk_head_marker) begin
        fail("head marker shown while running");
      end
    end
  end

  // dsk_pop_marker follows the pop of the last tick, one cycle after the stand-in shows it
  logic pop_marker_expect = 1'b0;

  always @(posedge core_clk) begin
    if (sum_valid) begin
      pop_marker_expect <= sts_limit[0] && marker_of(int'(sum_i[15:0]));
    end
    if (checking && dsk_running && dsk_pop_marker != pop_marker_expect) begin
      fail("dsk_pop_marker does not match the last pop");
    end
    if (checking && !dsk_running && dsk_pop_marker) begin
      fail("dsk_pop_marker high while not running");
    end
  end

  // steps
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic watched(input int which);
    case (which)
      0: return dsk_head_marker;
      1: return dsk_framed;
      default: return !dsk_running;
    endcase
  endfunction

  task automatic wait_for(input string what, input int which, input int limit);
    int waited;
    waited = 0;
    while (watched(which) !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (watched(which) !== 1'b1) begin
      fail($sformatf("timed out waiting for %s", what));
    end
  endtask

  task automatic expect_errors(input string step, input int empty, input int full, input int frame);
    if (empty_count != empty || (full >= 0 && full_count != full) || (full < 0 && full_count == 0) || frame_count != frame) begin
      fail($sformatf("%s: errors empty %0d full %0d frame %0d, expected %0d %0d %0d",
                     step, empty_count, full_count, frame_count, empty, full, frame));
    end
    empty_count = 0;
    full_count  = 0;
    frame_count = 0;
  endtask

  task automatic clear_errors();
    empty_count = 0;
    full_count  = 0;
    frame_count = 0;
  endtask

  task automatic release_lane(input int mode, input bit expect_pop);
    expect_release_pop = expect_pop;
    release_mode       = mode;
    cycles(16);
    if (dsk_running !== expect_pop) begin
      fail($sformatf("running is %b after a release, expected %b", dsk_running, expect_pop));
    end
  endtask

  task automatic align_and_release(input string step, input int mode);
    wait_for({step, ": head marker"}, 0, 2 * MARKER_PERIOD * 4 + 400);
    cycles(12);
    release_lane(mode, 1'b1);
    cycles(400);
    if (!dsk_running) begin
      fail({step, ": lane stopped running"});
    end
  endtask

  int  ticks_before;

  initial begin
    $display("lane phase %0d ps", lane_phase_ps);

    // reset, framing and the first release
    #200000;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    cycles(10);
    checking = 1'b1;
    if (dsk_framed || dsk_fill != 0) begin
      fail("framed or filled before the first marker");
    end
    wait_for("framed", 1, 200 * 4);
    if (dsk_head_marker !== 1'b0 && dsk_fill == 0) begin
      fail("head marker with an empty buffer");
    end
    align_and_release("start", 1);
    if (!dsk_live) begin
      fail("lane not live while running");
    end
    expect_errors("start", 0, 0, 0);

    // drop while running, then a release in a cycle without a tick
    drop_cycles = 1;
    cycles(8);
    if (dsk_running) begin
      fail("drop left the lane running");
    end
    align_and_release("drop", 2);
    expect_errors("drop", 0, 0, 0);

    // drop right after a marker pop
    drop_after_marker = 1'b1;
    for (int waited = 0; waited < MARKER_PERIOD * 4 + 40 && drop_after_marker; waited++) begin
      cycles(1);
    end
    if (drop_after_marker) begin
      fail("timed out waiting for a marker pop to drop after");
      drop_after_marker = 1'b0;
    end
    cycles(8);
    if (dsk_running) begin
      fail("drop after a marker pop left the lane running");
    end
    align_and_release("drop after a marker pop", 1);
    expect_errors("drop after a marker pop", 0, 0, 0);

    // release with no marker held is dropped
    drop_cycles = 1;
    cycles(6);
    if (dsk_head_marker) begin
      fail("marker held right after a drop");
    end
    release_lane(1, 1'b0);
    align_and_release("dropped release", 1);
    expect_errors("dropped release", 0, 0, 0);

    // framing error while running: the marked word starts a sample that is held at once
    slip_request = 1'b1;
    cycles(40);
    if (dsk_running) begin
      fail("framing error left the lane running");
    end
    if (!dsk_head_marker) begin
      fail("the sample after the framing error is not held as a marker");
    end
    expect_errors("framing error", 0, 0, 1);
    expect_release_index = slip_sample;
    align_and_release("after framing error", 1);
    expect_release_index = -1;
    expect_errors("after framing error", 0, 0, 0);

    // stopped lane clock while running
    lane_clock_on = 1'b0;
    cycles(12);
    if (!dsk_live) begin
      fail("live fell too early");
    end
    cycles(20);
    if (dsk_live) begin
      fail("live still high 32 cycles after the lane clock stopped");
    end
    wait_for("empty buffer with the lane clock stopped", 2, 100);
    expect_errors("stopped clock", 1, 0, 0);
    #(5371);
    lane_clock_on = 1'b1;
    cycles(20);
    if (!dsk_live) begin
      fail("live did not return with the lane clock");
    end
    align_and_release("after clock stop", 1);
    expect_errors("after clock stop", 0, 0, 0);

    // no ticks while running: the buffer overflows and the lane leaves
    ticks_on = 1'b0;
    cycles(4 * 24);
    if (dsk_running) begin
      fail("overflow left the lane running");
    end
    ticks_on = 1'b1;
    expect_errors("overflow while running", 0, -1, 0);

    // overflow while aligning: the held marker stays, errors go on
    wait_for("head marker before overflow", 0, 2 * MARKER_PERIOD * 4 + 400);
    cycles(4 * 24);
    expect_errors("overflow while aligning", 0, -1, 0);
    if (!dsk_head_marker) begin
      fail("overflow lost the held marker");
    end
    if (dsk_fill != 5'd16) begin
      fail($sformatf("fill %0d with a full buffer", dsk_fill));
    end

    // held drop empties the buffer
    drop_cycles = 200;
    cycles(20);
    clear_errors();
    cycles(80);
    if (dsk_fill > 5'd1) begin
      fail("held drop did not empty the buffer");
    end
    cycles(110);
    expect_errors("held drop", 0, 0, 0);
    align_and_release("after held drop", 1);
    expect_errors("after held drop", 0, 0, 0);

    // lane reset alone in mid-traffic
    lane_rst_n = 1'b0;
    ticks_before = ticks_seen;
    #100000;
    if (dsk_running || dsk_framed || dsk_fill != 0) begin
      fail("lane reset did not clear the read side");
    end
    if (dut.u_read.running || dut.u_read.read_pointer != 0 || dut.u_read.head_valid) begin
      fail("lane reset did not reach the read side state");
    end
    if (ticks_seen - ticks_before < 2) begin
      fail("engine stopped during a lane reset");
    end
    lane_rst_n = 1'b1;
    wait (dut.read_reset_n === 1'b1);
    @(posedge core_clk);
    release_lane(1, 1'b0);
    expect_errors("lane reset", 0, 0, 0);
    wait_for("framed after lane reset", 1, 2 * MARKER_PERIOD * 4 + 400);
    align_and_release("after lane reset", 1);
    expect_errors("after lane reset", 0, 0, 0);

    // core reset alone in mid-traffic
    core_rst_n = 1'b0;
    #200000;
    if (dsk_running || dsk_framed || dsk_fill != 0 || sum_valid) begin
      fail("core reset did not clear the partition");
    end
    if (dut.u_receiver.framed) begin
      fail("core reset did not reach the receiver");
    end
    core_rst_n = 1'b1;
    wait (dut.read_reset_n === 1'b1);
    @(posedge core_clk);
    release_lane(1, 1'b0);
    expect_errors("core reset", 0, 0, 0);
    wait_for("framed after core reset", 1, 2 * MARKER_PERIOD * 4 + 400);
    align_and_release("after core reset", 2);
    cycles(MARKER_PERIOD * 4 * 2);
    expect_errors("after core reset", 0, 0, 0);

    if (pops < 200) begin
      fail($sformatf("only %0d pops", pops));
    end
    $display("pops %0d, ticks %0d", pops, ticks_seen);
    if (errors == 0) begin
      $display("BENCH PASS (%0d pops checked)", pops);
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
