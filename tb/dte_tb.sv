`timescale 1ns / 1ps
// Self-checking testbench of dte_top against the reference model in dte_tb_model
module dte_tb;

  import dte_tb_model::*;

  localparam int INTERP_ORDER = 2;
  // The derivative dte_top_4k holds 4,096 samples a lane, in two macros for each bank, and plays its
  // own record format from the cases named *_4k.
`ifdef DTE_HISTORY_4K
  localparam int HISTORY_SIZE = 4096;
  localparam logic [31:0] ID_VALUE = 32'h4454_4534;
  localparam string CASE_SUFFIX = "_4k";
`else
  localparam int HISTORY_SIZE = 2048;
  localparam logic [31:0] ID_VALUE = 32'h4454_4531;
  localparam string CASE_SUFFIX = "";
`endif
  localparam int HALVES = HISTORY_SIZE / 2048;
  localparam int MACROS = 4 * HALVES;
  localparam int HISTORY_MACROS = 4 * MACROS;
  localparam int FIRST_STROBE_CYCLES = 12 + INTERP_ORDER;
  localparam int LATENCY_CYCLES = FIRST_STROBE_CYCLES + 4;
  // Core reset ends at the second core_clk edge that sees core_rst_n high, where the reset
  // synchronizer releases, and tick t is the edge 4 t cycles after that.
  localparam int RESET_RELEASE_EDGES = 2;
  localparam int FIRST_TICK_EDGES = 4;
  localparam int TICK_CYCLES = 4;
  // Port A writes at the tick edge, which the bench's count of core_clk edges numbers this far from
  // its grid
  localparam int HISTORY_WRITE_EDGE = 0;
  localparam real PCLK_PERIOD = 20.0;
  // The bridge raises PREADY at the fourth pclk edge after its request, and the register file takes
  // the access in the cycle that begins at the third core_clk edge after the request.
  localparam int READY_PCLK_EDGES = 4;
  localparam int ACCESS_CORE_EDGES = 3;
  localparam int ACKNOWLEDGE_PCLK_EDGES = 3;
  localparam int SAMPLES = 8192;
  localparam int DELIVERED_DEPTH = 4096;
  localparam int SUM_DEPTH = 128;
  localparam int MAX_REPORTS = 25;
  // A marker delivered this close to the release edge may miss the controller's judgement, which
  // sees the partitions' heads through their pointer synchronizers and two port registers.
  localparam int DOUBT_CYCLES = 24;
  // A lane reset is released through synchronizers in the lane domain, so a marker this many lane
  // cycles after lane_rst_n rises may come while the receiver is still in reset.
  localparam int RESET_DOUBT_EDGES = 6;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h004;
  localparam logic [11:0] REG_CARRIER_RATIO = 12'h008;
  localparam logic [11:0] REG_ROUTE = 12'h00C;
  localparam logic [11:0] REG_START_TICK = 12'h010;
  localparam logic [11:0] REG_LOADER_CONTROL = 12'h014;
  localparam logic [11:0] REG_TABLE_ADDRESS = 12'h018;
  localparam logic [11:0] REG_TABLE_DATA_LOW = 12'h01C;
  localparam logic [11:0] REG_TABLE_DATA_HIGH = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h030;
  localparam logic [11:0] REG_ERRORS = 12'h034;
  localparam logic [11:0] REG_LIMITS = 12'h038;
  localparam logic [11:0] REG_SKEW = 12'h03C;
  localparam logic [11:0] REG_TICK_COUNT = 12'h040;
  localparam logic [11:0] REG_RELEASE_TICK = 12'h044;

  localparam logic [31:0] LOADER_START = 32'h1;
  localparam logic [31:0] LOADER_STOP = 32'h4;
  localparam logic [31:0] LOADER_SWAP = 32'h8;
  localparam int SATURATION_BIT = 14;
  localparam logic [31:0] SATURATION_FLAGS = 32'h0003_C000;
  localparam int CLIP_BIT = 18;
  localparam logic [31:0] CLIP_BITS = 32'h003C_0000;

  localparam int KIND_STROBE = 0;
  localparam int KIND_END = 1;
  localparam int KIND_RESET = 2;
  localparam int KIND_RESET_END = 3;
  localparam int KIND_FLAG_READ = 4;
  localparam int KIND_FLAG_CLEAR = 5;
  localparam int KIND_STATUS_READ = 6;

  // Ports

  logic        core_clk;
  logic        core_rst_n = 0;
  logic        lane_clock [4];
  logic        lane_reset_n [4] = '{default: 0};
  logic        pclk;
  logic        presetn = 0;
  logic [15:0] lane_data [4] = '{default: 0};
  logic        lane_marker [4] = '{default: 0};
  wire  [31:0] tx0_data;
  wire  [31:0] tx1_data;
  wire  [31:0] tx2_data;
  wire  [31:0] tx3_data;
  wire         tx0_strobe;
  wire         tx1_strobe;
  wire         tx2_strobe;
  wire         tx3_strobe;
  logic [11:0] paddr = '0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [9:0]  scan_out;
  logic        test_mode = 0;

`ifdef DTE_HISTORY_4K
  dte_top_4k dut (
`else
  dte_top dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clock[0]),
    .lane_clk1   (lane_clock[1]),
    .lane_clk2   (lane_clock[2]),
    .lane_clk3   (lane_clock[3]),
    .lane_rst_n0 (lane_reset_n[0]),
    .lane_rst_n1 (lane_reset_n[1]),
    .lane_rst_n2 (lane_reset_n[2]),
    .lane_rst_n3 (lane_reset_n[3]),
    .pclk        (pclk),
    .presetn     (presetn),
    .lane0_data  (lane_data[0]),
    .lane0_marker(lane_marker[0]),
    .lane1_data  (lane_data[1]),
    .lane1_marker(lane_marker[1]),
    .lane2_data  (lane_data[2]),
    .lane2_marker(lane_marker[2]),
    .lane3_data  (lane_data[3]),
    .lane3_marker(lane_marker[3]),
    .tx0_data    (tx0_data),
    .tx0_strobe  (tx0_strobe),
    .tx1_data    (tx1_data),
    .tx1_strobe  (tx1_strobe),
    .tx2_data    (tx2_data),
    .tx2_strobe  (tx2_strobe),
    .tx3_data    (tx3_data),
    .tx3_strobe  (tx3_strobe),
    .apb_paddr   (paddr),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  // Run control and reporting

  string       test_name;
  int unsigned random_state;
  real         core_period;
  real         lane_period;
  real         lane_half [4];
  bit          lane_clock_on [4] = '{default: 0};
  real         stream_origin;
  longint      core_cycle = 0;
  int          error_count = 0;
  longint      compared = 0;
  bit          finishing = 0;

  // Words of the reports, which a string literal in a conditional would pad to the longer one
  function automatic string unit_name(int form);
    if (form == 2)
      return "eight macros";
    if (form == 3)
      return "four";
    if (HALVES > 1)
      return (form == 1) ? "macros" : "macro";
    return (form == 1) ? "banks" : "bank";
  endfunction

  function automatic void finish_run();
    finishing = 1;
    if (error_count == 0 && compared == 0) begin
      $display("ERROR: the run compared no output sample");
      error_count++;
    end
    $display("APB timing checked at %0d of %0d accesses, %0d with the request held for the previous acknowledge, %0d of them for two pclk edges",
             timing_checked, timing_accesses, timing_held, timing_held_two);
    if (latency_count == 0) begin
      $display("ERROR: no release reached the strobe of its marker sample, so no latency was measured");
      error_count++;
    end else begin
      $display("latency measured at %0d of %0d releases", latency_count, release_count);
      $display("FIGURE latency_cycles %0d", latency_largest);
      $display("FIGURE latency_releases %0d", latency_count);
    end
    $display("saturation flags checked at %0d ERRORS reads, %0d of them with a flag due", flag_reads,
             flag_reads_set);
    $display("clip status checked at %0d of %0d STATUS reads, %0d of them with a clip bit due", clip_reads,
             status_reads, clip_reads_set);
    if (dte_tb_history::probes_bound == HISTORY_MACROS)
      $display("history reads checked in %0d slots (%0d hits, %0d misses, %0d commits, %0d %s reads), %0d not judged",
               reads_judged, reads_hit, reads_miss, reads_commit, reads_banks, unit_name(0),
               reads_unjudged);
    else
      $display("history reads not checked: %0d of the %0d history %s found by name, %0d unnamed",
               dte_tb_history::probes_bound, HISTORY_MACROS, unit_name(1),
               dte_tb_history::probes_unnamed);
    if (dte_tb_history::probes_bound == HISTORY_MACROS && reads_judged == 0 && error_count == 0) begin
      $display("ERROR: no history read was checked");
      error_count++;
    end
`ifdef DTE_SYNC_JITTER
    if (sync_jitter) begin
      $display("synchronizer jitter: %0d synchronizers, %0d of %0d changes drawn passed one edge late",
               dte_sync_jitter::states.size(), dte_sync_jitter::held, dte_sync_jitter::draws);
      if (dte_sync_jitter::states.size() == 0 || dte_sync_jitter::held == 0) begin
        $display("ERROR: +sync_jitter passed no change late");
        error_count++;
      end
    end
`else
    if (sync_jitter) begin
      $display("ERROR: +sync_jitter needs the synchronizer model, which only a build with DTE_SYNC_JITTER has");
      error_count++;
    end
`endif
    $display("compared %0d output samples, %0d errors", compared, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("dte_tb: %0d errors", error_count);
    end
    $finish;
  endfunction

  // Too many errors end the run from a process of its own, so that fail stays small where it is inlined.
  bit stop_requested = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (error_count >= MAX_REPORTS)
      stop_requested = 1;
  endfunction

  initial begin : error_limit
    wait (stop_requested);
    finish_run();
  end

  bit verbose = 0;

  function automatic void note(string message);
    if (verbose)
      $display("  %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'((random_word() >> 8) % limit);
  endfunction

  // Clocks

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.138;
    lane_period = 2.0 * core_period;
    if (3.0 * core_period <= PCLK_PERIOD || 4.0 * core_period >= 2.0 * PCLK_PERIOD)
      fail($sformatf("a core period of %0.3f ns puts the access cycle out of the bench's reach", core_period));
    for (int lane = 0; lane < 4; lane++)
      lane_half[lane] = core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    pclk = 0;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge core_clk)
    core_cycle = core_cycle + 1;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_port
    initial begin
      lane_clock[lane] = 0;
      forever begin
        wait (lane_clock_on[lane]);
        lane_clock[lane] = 1;
        #(lane_half[lane]);
        lane_clock[lane] = 0;
        #(lane_half[lane]);
      end
    end

    always @(negedge lane_clock[lane])
      drive_word(lane);

    always @(posedge lane_clock[lane])
      receive_word(lane);
  end

  // Lane streams, I of sample m in word 2m and Q in word 2m + 1

  logic [31:0] lane_samples [4 * SAMPLES];
  longint      lane_word [4] = '{default: 0};
  bit          lane_slip [4] = '{default: 0};
  bit          lane_q_marker [4] = '{default: 0};
  longint      tag_sample [4];

  function automatic logic [31:0] sample_value(int lane, longint sample);
    return lane_samples[lane * SAMPLES + int'(sample % SAMPLES)];
  endfunction

  function automatic void drive_word(int lane);
    longint      word;
    longint      sample;
    logic [31:0] value;
    word = lane_word[lane];
    sample = word >>> 1;
    value = sample_value(lane, sample);
    if (lane_slip[lane]) begin
      // One extra word puts the next marker on a Q slot.
      lane_slip[lane] = 0;
      lane_data[lane] = value[15:0] ^ 16'h5A5A;
      lane_marker[lane] = 0;
      tag_sample[lane] = -1;
      return;
    end
    lane_data[lane] = word[0] ? value[31:16] : value[15:0];
    lane_marker[lane] = !word[0] && (sample % 64 == 0);
    if (word[0] && lane_q_marker[lane]) begin
      // A marker bit on a Q word, a framing error
      lane_q_marker[lane] = 0;
      lane_marker[lane] = 1;
    end
    tag_sample[lane] = sample;
    lane_word[lane] = word + 1;
  endfunction

  // Receiver model, keeping every pair that reaches the elastic buffer

  bit          rx_framed [4] = '{default: 0};
  bit          rx_pending [4] = '{default: 0};
  bit          rx_marker [4];
  logic [15:0] rx_word_i [4];
  longint      rx_sample [4];
  longint      delivered_count [4] = '{default: 0};
  longint      delivered_sample [4][DELIVERED_DEPTH];
  logic [15:0] delivered_i [4][DELIVERED_DEPTH];
  logic [15:0] delivered_q [4][DELIVERED_DEPTH];
  bit          delivered_marker [4][DELIVERED_DEPTH];
  longint      delivered_stamp [4][DELIVERED_DEPTH];
  bit          delivered_doubt [4][DELIVERED_DEPTH];
  bit          rx_doubt [4];
  int          edges_since_reset [4] = '{default: 0};
  longint      frame_error_cycle [4] = '{default: -1};

  function automatic void receive_word(int lane);
    int slot;
    if (lane_reset_n[lane] !== 1'b1 || core_rst_n !== 1'b1) begin
      rx_framed[lane] = 0;
      rx_pending[lane] = 0;
      edges_since_reset[lane] = 0;
      return;
    end
    if (edges_since_reset[lane] <= RESET_DOUBT_EDGES)
      edges_since_reset[lane]++;
    if (lane_marker[lane]) begin
      if (rx_pending[lane] && rx_framed[lane])
        frame_error_cycle[lane] = core_cycle;
      rx_doubt[lane] = !rx_framed[lane] && edges_since_reset[lane] <= RESET_DOUBT_EDGES;
      rx_framed[lane] = 1;
      rx_pending[lane] = 1;
      rx_marker[lane] = 1;
      rx_word_i[lane] = lane_data[lane];
      rx_sample[lane] = tag_sample[lane];
    end else if (rx_framed[lane]) begin
      if (rx_pending[lane]) begin
        slot = int'(delivered_count[lane] % DELIVERED_DEPTH);
        delivered_sample[lane][slot] = rx_sample[lane];
        delivered_i[lane][slot] = rx_word_i[lane];
        delivered_q[lane][slot] = lane_data[lane];
        delivered_marker[lane][slot] = rx_marker[lane];
        delivered_doubt[lane][slot] = rx_marker[lane] && rx_doubt[lane];
        delivered_stamp[lane][slot] = core_cycle;
        delivered_count[lane]++;
        rx_pending[lane] = 0;
      end else begin
        rx_pending[lane] = 1;
        rx_marker[lane] = 0;
        rx_word_i[lane] = lane_data[lane];
        rx_sample[lane] = tag_sample[lane];
      end
    end
  endfunction

  // Lane L's clock rises at stream_origin + phase + k lane periods and then sends word k - 2 x skew,
  // so two lanes differ by their skews in samples plus their phases.

  real lane_phase [4];

  task automatic lane_clock_stop(int lane);
    @(posedge lane_clock[lane]);
    lane_clock_on[lane] = 0;
    @(negedge lane_clock[lane]);
  endtask

  task automatic lane_clock_start(int lane, real phase, int skew);
    real    now;
    longint period_number;
    real    start_time;
    now = $realtime;
    lane_phase[lane] = phase;
    lane_half[lane] = lane_period / 2.0;
    period_number = longint'((now - stream_origin - phase) / lane_period) + 1;
    start_time = stream_origin + phase + period_number * lane_period;
    while (start_time < now + 0.01) begin
      period_number++;
      start_time = start_time + lane_period;
    end
    #(start_time - now);
    lane_word[lane] = longint'(1048576) + period_number + 1 - 2 * longint'(skew);
    note($sformatf("lane %0d clock starts, period %0d, skew %0d, word %0d", lane, period_number, skew, lane_word[lane]));
    lane_clock_on[lane] = 1;
  endtask

  // A pause keeps the lane's phase and loses the samples that it covers.
  task automatic lane_clock_pause(int lane, int samples);
    lane_clock_stop(lane);
    #(lane_period * (2 * samples + 1) - lane_half[lane]);
    lane_word[lane] = lane_word[lane] + 2 * samples;
    lane_clock_on[lane] = 1;
  endtask

  // One process performs every APB access, for the scenario in slot 0 and the output checker in slot 1.

  bit          apb_request [2] = '{default: 0};
  bit          apb_request_write [2];
  logic [11:0] apb_request_address [2];
  logic [31:0] apb_request_data [2];
  bit          apb_request_now [2];
  logic [31:0] apb_result_data [2];
  bit          apb_result_error [2];
  bit          apb_result_completed [2];
  longint      apb_result_cycle [2];
  logic [15:0] apb_result_choices [2];
  longint      apb_setup_cycle;
  longint      apb_done_cycle;
  longint      apb_access_cycle;
  logic [15:0] apb_access_choices;

  // TICK_COUNT in a core cycle, counted from the first tick edge after the end of core reset
  function automatic longint ticks_at(longint cycle);
    if (cycle < reset_end_cycle + FIRST_TICK_EDGES)
      return 0;
    return (cycle - reset_end_cycle - FIRST_TICK_EDGES) / TICK_CYCLES + 1;
  endfunction

  // Cycle in which the register file took an access, from the time of the pclk edge that raised
  // PREADY. Both synchronizers of the handshake take a change at the first edge after it, and with
  // the core period between a third and a half of the pclk period the request and PREADY edges lie
  // exactly READY_PCLK_EDGES pclk periods apart.
  function automatic longint access_cycle_from_ready(real ready_time);
    return core_edges_before(ready_time - READY_PCLK_EDGES * PCLK_PERIOD) + ACCESS_CORE_EDGES;
  endfunction

  // Earliest of the access cycles in choices (bit k for access_cycle + k) at which the read fits
  function automatic longint tick_count_cycle(longint access_cycle, logic [15:0] choices, logic [31:0] value);
    for (int index = 0; index < 16; index++)
      if (choices[index] && longint'(value) == ticks_at(access_cycle + index))
        return access_cycle + index;
    return access_cycle;
  endfunction

  function automatic void check_tick_count(logic [31:0] value, longint access_cycle, logic [15:0] choices);
    access_cycle = tick_count_cycle(access_cycle, choices, value);
    if (longint'(value) != ticks_at(access_cycle))
      fail($sformatf("TICK_COUNT reads %0d in access cycle %0d, %0d cycles after the end of core reset, expected %0d",
                     value, access_cycle, access_cycle - reset_end_cycle, ticks_at(access_cycle)));
  endfunction

  // Handshake timing

  // Time of the count-th rising edge after a time, in ps
  function automatic longint core_edge_after(longint time_ps, int count);
    longint half_ps;
    longint edges;
    half_ps = longint'(core_period * 500.0);
    edges = (time_ps / half_ps + 1) / 2;
    return (2 * (edges + count) - 1) * half_ps;
  endfunction

  function automatic longint pclk_edge_after(longint time_ps, int count);
    longint period_ps;
    longint edges;
    period_ps = longint'(PCLK_PERIOD * 1000.0);
    edges = (time_ps + period_ps / 2) / period_ps;
    return period_ps / 2 + (edges + count - 1) * period_ps;
  endfunction

  // A reset or a test_mode change leaves the handshake in a state that the ports do not show, so an
  // access is judged only when its setup edge comes HANDSHAKE_SETTLE_NS or more after the last such
  // change and no change comes before its PREADY. By then every acknowledge has fallen and passed
  // back, so no access before the change holds up the request.
  localparam real HANDSHAKE_SETTLE_NS = 10 * PCLK_PERIOD;

  longint handshake_epoch = 0;
  real    handshake_settled = 1.0e15;
  longint previous_epoch = -1;
  bit     previous_known = 0;
  longint previous_ready_ps;
  longint timing_accesses = 0;
  longint timing_checked = 0;
  longint timing_held = 0;
  longint timing_held_two = 0;
  bit     sync_jitter = 0;
  longint request_first_ps;
  longint request_last_ps;

  always @(presetn or core_rst_n or test_mode) begin
    handshake_epoch++;
    handshake_settled = $realtime + HANDSHAKE_SETTLE_NS;
  end

  // The request falls at the PREADY edge, and the core side clears the acknowledge at the third
  // core_clk edge after it, as it starts the access cycle at the third edge after a rise. The pclk
  // side acts on a change of the acknowledge at the third pclk edge after it, so the next request
  // rises at the setup edge or at that edge, whichever comes later. The acknowledge rises at the end
  // of the access cycle, or a cycle later for a table read.
  function automatic void check_access_timing(logic [11:0] address, bit write, bit error, real setup_time,
                                              longint setup_epoch, bit settled, real ready_time);
    longint setup_ps;
    longint ready_ps;
    longint free_ps;
    longint free_last_ps;
    longint request_ps;
    longint expected_ps;
    bit     table_read;
    timing_accesses++;
    setup_ps = longint'(setup_time * 1000.0);
    ready_ps = longint'(ready_time * 1000.0);
    request_first_ps = setup_ps;
    request_last_ps = ready_ps - READY_PCLK_EDGES * longint'(PCLK_PERIOD * 1000.0);
    free_ps = 0;
    if (previous_epoch == setup_epoch)
      free_ps = pclk_edge_after(core_edge_after(previous_ready_ps, ACCESS_CORE_EDGES), ACKNOWLEDGE_PCLK_EDGES);
    free_last_ps = free_ps;
    if (sync_jitter && previous_epoch == setup_epoch)
      free_last_ps = pclk_edge_after(core_edge_after(previous_ready_ps, ACCESS_CORE_EDGES + 1),
                                     ACKNOWLEDGE_PCLK_EDGES + 1);
    settled = settled && handshake_epoch == setup_epoch;
    if (settled && (previous_known || previous_epoch != setup_epoch || free_last_ps <= setup_ps)) begin
      request_ps = (free_ps > setup_ps) ? free_ps : setup_ps;
      table_read = !write && !error && address == REG_TABLE_DATA_LOW;
      expected_ps = pclk_edge_after(core_edge_after(request_ps, ACCESS_CORE_EDGES + (table_read ? 2 : 1)),
                                    ACKNOWLEDGE_PCLK_EDGES);
      request_first_ps = request_ps;
      request_last_ps = (free_last_ps > setup_ps) ? free_last_ps : setup_ps;
      timing_checked++;
      if (request_ps > setup_ps)
        timing_held++;
      if (request_ps > setup_ps + longint'(PCLK_PERIOD * 1000.0))
        timing_held_two++;
      if (sync_jitter) begin
        if (!ready_in_reach(request_first_ps, request_last_ps, ready_ps, table_read))
          fail($sformatf("APB access to 0x%03x (write %0d): setup edge at %0.3f ns, PREADY at %0.3f ns, out of reach of a request at %0.3f to %0.3f ns with one late edge at each synchronizer",
                         address, write, setup_time, ready_time, request_first_ps / 1000.0, request_last_ps / 1000.0));
      end else if (ready_ps != expected_ps)
        fail($sformatf("APB access to 0x%03x (write %0d): setup edge at %0.3f ns, PREADY at %0.3f ns, expected at %0.3f ns from a request at %0.3f ns",
                       address, write, setup_time, ready_time, expected_ps / 1000.0, request_ps / 1000.0));
    end
    previous_epoch = handshake_epoch;
    previous_known = settled;
    previous_ready_ps = ready_ps;
  endfunction

  // Synchronizer jitter
  // With +sync_jitter the design's synchronizers may pass a change one edge late (synchronizer model
  // built with DTE_SYNC_JITTER). The previous acknowledge is then seen gone up to one core_clk and
  // one pclk edge later, the access cycle can begin one core_clk edge later and PREADY can rise one
  // pclk edge later again. A request range of [first, last] comes from the previous PREADY, or from
  // the setup edge and PREADY alone where the handshake state is not known.
  function automatic longint late_ready_ps(longint request_ps, bit table_read, int core_late, int pclk_late);
    return pclk_edge_after(core_edge_after(request_ps, ACCESS_CORE_EDGES + (table_read ? 2 : 1) + core_late),
                           ACKNOWLEDGE_PCLK_EDGES + pclk_late);
  endfunction

  function automatic bit ready_in_reach(longint first_ps, longint last_ps, longint ready_ps, bit table_read);
    for (longint request_ps = first_ps; request_ps <= last_ps; request_ps += longint'(PCLK_PERIOD * 1000.0))
      for (int core_late = 0; core_late < 2; core_late++)
        for (int pclk_late = 0; pclk_late < 2; pclk_late++)
          if (late_ready_ps(request_ps, table_read, core_late, pclk_late) == ready_ps)
            return 1;
    return 0;
  endfunction

  // Access cycles that agree with PREADY, as the earliest and a mask with bit k for earliest + k.
  // Where none agrees the timing check has failed, and the cycle from PREADY alone is kept.
  function automatic void access_choices(longint first_ps, longint last_ps, longint ready_ps, bit table_read,
                                         inout longint earliest, inout logic [15:0] choices);
    longint cycles [$];
    longint first;
    for (longint request_ps = first_ps; request_ps <= last_ps; request_ps += longint'(PCLK_PERIOD * 1000.0))
      for (int core_late = 0; core_late < 2; core_late++)
        for (int pclk_late = 0; pclk_late < 2; pclk_late++)
          if (late_ready_ps(request_ps, table_read, core_late, pclk_late) == ready_ps)
            cycles.push_back(core_edges_before(request_ps / 1000.0) + ACCESS_CORE_EDGES + core_late);
    if (cycles.size() == 0)
      return;
    first = cycles[0];
    foreach (cycles[index])
      if (cycles[index] < first)
        first = cycles[index];
    choices = '0;
    foreach (cycles[index])
      if (cycles[index] - first < 16)
        choices[int'(cycles[index] - first)] = 1;
      else
        fail($sformatf("bench: access cycles %0d to %0d agree with one PREADY", first, cycles[index]));
    earliest = first;
  endfunction

  // Whether the last access of slot 0 may have been taken in a cycle
  function automatic bit access_may_be(longint cycle);
    return cycle >= apb_access_cycle && cycle < apb_access_cycle + 16 && apb_access_choices[int'(cycle - apb_access_cycle)];
  endfunction

  initial begin : apb_master
    int     slot;
    int     waited;
    longint access_reset_end;
    real    setup_time;
    longint setup_epoch;
    bit     setup_settled;
    real    ready_time;
    forever begin
      wait (apb_request[0] || apb_request[1]);
      slot = apb_request[0] ? 0 : 1;
      apb_result_completed[slot] = 0;
      apb_result_error[slot] = 0;
      apb_result_data[slot] = '0;
      if (!apb_request_now[slot]) begin
        @(posedge pclk);
        #1;
      end
      paddr = apb_request_address[slot];
      pwrite = apb_request_write[slot];
      pwdata = apb_request_data[slot];
      psel = 1;
      penable = 0;
      access_reset_end = reset_end_valid ? reset_end_cycle : -1;
      if (slot == 0)
        apb_setup_cycle = core_cycle;
      @(posedge pclk);
      setup_time = $realtime;
      setup_epoch = handshake_epoch;
      setup_settled = presetn === 1'b1 && core_rst_n === 1'b1 && $realtime >= handshake_settled;
      #1;
      penable = 1;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1)
          break;
        if (pready === 1'b1) begin
          apb_result_completed[slot] = 1;
          apb_result_data[slot] = prdata;
          apb_result_error[slot] = (pslverr === 1'b1);
          ready_time = $realtime - PCLK_PERIOD / 2.0;
          apb_result_cycle[slot] = access_cycle_from_ready(ready_time);
          apb_result_choices[slot] = 16'h1;
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("APB access to 0x%03x gets no PREADY", apb_request_address[slot]));
          break;
        end
      end
      if (apb_result_completed[slot])
        check_access_timing(apb_request_address[slot], apb_request_write[slot], apb_result_error[slot], setup_time,
                            setup_epoch, setup_settled, ready_time);
      else
        previous_known = 0;
      if (sync_jitter && apb_result_completed[slot])
        access_choices(request_first_ps, request_last_ps, longint'(ready_time * 1000.0),
                       !apb_request_write[slot] && !apb_result_error[slot]
                       && apb_request_address[slot] == REG_TABLE_DATA_LOW,
                       apb_result_cycle[slot], apb_result_choices[slot]);
      if (presetn === 1'b1)
        @(posedge pclk);
      if (slot == 0) begin
        apb_done_cycle = core_cycle;
        apb_access_cycle = apb_result_cycle[slot];
        apb_access_choices = apb_result_choices[slot];
      end
      if (apb_result_completed[slot] && !apb_result_error[slot] && !apb_request_write[slot]
          && apb_request_address[slot] == REG_TICK_COUNT && reset_end_valid && access_reset_end == reset_end_cycle)
        check_tick_count(apb_result_data[slot], apb_result_cycle[slot], apb_result_choices[slot]);
      if (apb_result_completed[slot] && !apb_result_error[slot] && apb_request_address[slot] == REG_ERRORS
          && reset_end_valid && access_reset_end == reset_end_cycle)
        flag_access(apb_request_write[slot], apb_request_write[slot] ? apb_request_data[slot] : apb_result_data[slot],
                    apb_result_cycle[slot], apb_result_choices[slot]);
      if (apb_result_completed[slot] && !apb_request_write[slot] && apb_request_address[slot] == REG_STATUS)
        status_access(apb_result_error[slot], reset_end_valid && access_reset_end == reset_end_cycle,
                      apb_result_data[slot], apb_result_cycle[slot], apb_result_choices[slot]);
      #1;
      psel = 0;
      penable = 0;
      apb_request[slot] = 0;
    end
  end

  task automatic apb_transfer(input int slot, input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit start_now, output logic [31:0] read_data, output bit error,
                              output bit completed);
    apb_request_write[slot] = write;
    apb_request_address[slot] = address;
    apb_request_data[slot] = data;
    apb_request_now[slot] = start_now;
    apb_request[slot] = 1;
    wait (!apb_request[slot]);
    read_data = apb_result_data[slot];
    error = apb_result_error[slot];
    completed = apb_result_completed[slot];
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit          completed;
    apb_transfer(0, 1, address, data, 0, ignored, error, completed);
    if (!completed)
      fail($sformatf("APB write to 0x%03x did not complete", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_transfer(0, 0, address, 0, 0, data, error, completed);
    if (!completed)
      fail($sformatf("APB read of 0x%03x did not complete", address));
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of 0x%08x to 0x%03x ended with PSLVERR", data, address));
  endtask

  task automatic write_refused(logic [11:0] address, logic [31:0] data, string why);
    bit error;
    apb_write(address, data, error);
    if (!error)
      fail($sformatf("write of 0x%08x to 0x%03x should end with PSLVERR (%s)", data, address, why));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of 0x%03x ended with PSLVERR", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, data,
                     expected, mask));
  endtask

  // Output monitor

  typedef struct packed {
    logic [2:0]   kind;
    logic [63:0]  cycle;
    logic [127:0] data;
  } observed_t;

  observed_t observed [$];
  bit          monitor_in_burst = 0;
  longint    monitor_last;
  longint    burst_first_cycle;
  longint    burst_strobes;
  longint    longest_first_cycle;
  longint    longest_last_cycle;
  longint      longest_strobes = 0;

  // From a random or all-ones start the outputs keep their start values until the reset has acted at
  // the first core_clk edge of core reset, so no strobe is judged before that edge. From there on a
  // strobe bit that is 1 or unknown in core reset fails, and so does an unknown one out of it.
  bit          reset_acted = 0;

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      reset_acted <= 1;

  always @(negedge core_clk) begin
    logic [3:0] strobes;
    observed_t  entry;
    strobes = {tx3_strobe, tx2_strobe, tx1_strobe, tx0_strobe};
    if (reset_acted && core_rst_n === 1'b1) begin
      if ($isunknown(strobes))
        fail($sformatf("unknown strobe out of core reset: %b", strobes));
      else if (strobes !== 4'b0000 && strobes !== 4'b1111)
        fail($sformatf("the four strobes differ: %b", strobes));
      if (strobes === 4'b1111) begin
        if (monitor_in_burst && core_cycle < monitor_last + 4)
          fail($sformatf("strobes %0d cycles apart", core_cycle - monitor_last));
        if (!monitor_in_burst) begin
          burst_first_cycle = core_cycle;
          burst_strobes = 0;
        end
        monitor_in_burst = 1;
        monitor_last = core_cycle;
        burst_strobes++;
        if (burst_strobes > longest_strobes) begin
          longest_strobes = burst_strobes;
          longest_first_cycle = burst_first_cycle;
          longest_last_cycle = core_cycle;
        end
        entry.kind = 3'(KIND_STROBE);
        entry.cycle = 64'(core_cycle);
        entry.data = {tx3_data, tx2_data, tx1_data, tx0_data};
        observed.push_back(entry);
      end else if (monitor_in_burst && core_cycle >= monitor_last + 4) begin
        monitor_in_burst = 0;
        entry.kind = 3'(KIND_END);
        entry.cycle = 64'(monitor_last);
        entry.data = '0;
        observed.push_back(entry);
      end
    end else if (reset_acted && strobes !== 4'b0000) begin
      fail($sformatf("strobe during core reset: %b", strobes));
    end
  end

  longint reset_end_cycle = 0;
  bit     reset_end_valid = 0;

  always @(negedge core_rst_n) begin
    observed_t entry;
    monitor_in_burst = 0;
    reset_end_valid = 0;
    entry.kind = 3'(KIND_RESET);
    entry.cycle = 64'(core_cycle);
    entry.data = '0;
    observed.push_back(entry);
  end

  // End of core reset
  always @(posedge core_rst_n) begin
    observed_t entry;
    longint    edges;
    edges = core_edges_before($realtime);
    if (core_edges_before($realtime + 0.001) != edges)
      fail("core_rst_n rises on a core_clk edge, so the end of core reset is not known");
    reset_end_cycle = edges + RESET_RELEASE_EDGES;
    reset_end_valid = 1;
    entry.kind = 3'(KIND_RESET_END);
    entry.cycle = 64'(reset_end_cycle);
    entry.data = '0;
    observed.push_back(entry);
  end

  // Saturation flags

  // The checker keeps, for each stream, the register edges at which a strobed sample that clipped sets
  // the flag, one cycle after the strobe, and compares every ERRORS read in the order of the accesses.
  // A sample clips certainly when every reading of the windows that matches the ports clips, and
  // possibly when one of them does.
  typedef struct {
    longint set_edge;
    int     stream;
    bit     certain;
  } flag_event_t;

  flag_event_t flag_events [$];
  bit          flag_must_before [4];
  bit          flag_may_before [4];
  logic [3:0]  strobe_clip_certain;
  logic [3:0]  strobe_clip_possible;
  longint      flag_reads = 0;
  longint      flag_reads_set = 0;

  function automatic void flag_access(bit write, logic [31:0] data, longint cycle, logic [15:0] choices);
    observed_t entry;
    entry.kind = write ? 3'(KIND_FLAG_CLEAR) : 3'(KIND_FLAG_READ);
    entry.cycle = 64'(cycle);
    entry.data = {80'(choices), data};
    observed.push_back(entry);
  endfunction

  function automatic void reset_flags();
    flag_events.delete();
    for (int stream = 0; stream < 4; stream++) begin
      flag_must_before[stream] = 0;
      flag_may_before[stream] = 0;
    end
  endfunction

  function automatic void add_flag_events(longint set_edge, logic [3:0] certain, logic [3:0] possible);
    flag_event_t item;
    for (int stream = 0; stream < 4; stream++) begin
      if (possible[stream]) begin
        item.set_edge = set_edge;
        item.stream = stream;
        item.certain = certain[stream];
        flag_events.push_back(item);
      end
    end
  endfunction

  // A W1C write clears at the edge that ends its access cycle, so a flag set at that edge stays.
  function automatic void clear_flag_events(longint cycle, logic [31:0] mask);
    for (int index = flag_events.size() - 1; index >= 0; index--)
      if (mask[SATURATION_BIT + flag_events[index].stream] && flag_events[index].set_edge <= cycle)
        flag_events.delete(index);
    for (int stream = 0; stream < 4; stream++) begin
      if (mask[SATURATION_BIT + stream]) begin
        flag_must_before[stream] = 0;
        flag_may_before[stream] = 0;
      end
    end
  endfunction

  // With +sync_jitter a W1C write may act at any of its access cycles, so the flags set after the
  // earliest and up to the latest may stay.
  function automatic void unsure_flag_events(longint cycle, logic [15:0] choices, logic [31:0] mask);
    longint latest;
    latest = cycle;
    for (int index = 0; index < 16; index++)
      if (choices[index])
        latest = cycle + index;
    foreach (flag_events[index])
      if (mask[SATURATION_BIT + flag_events[index].stream] && flag_events[index].set_edge > cycle
          && flag_events[index].set_edge <= latest)
        flag_events[index].certain = 0;
  endfunction

  function automatic bit flag_read_fits(longint cycle, logic [31:0] value);
    bit must [4];
    bit may [4];
    for (int stream = 0; stream < 4; stream++) begin
      must[stream] = flag_must_before[stream];
      may[stream] = flag_may_before[stream];
    end
    foreach (flag_events[index]) begin
      if (flag_events[index].set_edge <= cycle) begin
        may[flag_events[index].stream] = 1;
        if (flag_events[index].certain)
          must[flag_events[index].stream] = 1;
      end
    end
    for (int stream = 0; stream < 4; stream++)
      if ((must[stream] && !value[SATURATION_BIT + stream]) || (value[SATURATION_BIT + stream] && !may[stream]))
        return 0;
    return 1;
  endfunction

  // A read returns the flags as they stand in its access cycle.
  function automatic void check_flag_read(longint cycle, logic [31:0] value);
    bit must [4];
    bit may [4];
    bit due;
    for (int stream = 0; stream < 4; stream++) begin
      must[stream] = flag_must_before[stream];
      may[stream] = flag_may_before[stream];
    end
    for (int index = flag_events.size() - 1; index >= 0; index--) begin
      if (flag_events[index].set_edge <= cycle) begin
        may[flag_events[index].stream] = 1;
        if (flag_events[index].certain)
          must[flag_events[index].stream] = 1;
        flag_events.delete(index);
      end
    end
    due = 0;
    for (int stream = 0; stream < 4; stream++) begin
      if (must[stream] && !value[SATURATION_BIT + stream])
        fail($sformatf("ERRORS read in cycle %0d: stream %0d had a saturated strobed sample, flag bit %0d is 0",
                       cycle, stream, SATURATION_BIT + stream));
      if (value[SATURATION_BIT + stream] && !may[stream])
        fail($sformatf("ERRORS read in cycle %0d: flag bit %0d is set, no strobed sample of stream %0d saturated",
                       cycle, SATURATION_BIT + stream, stream));
      flag_must_before[stream] = must[stream];
      flag_may_before[stream] = may[stream];
      due |= must[stream];
    end
    flag_reads++;
    if (due)
      flag_reads_set++;
  endfunction

  // Clip status

  // Each judged strobe loads the clip state of its sample one cycle after the strobe, and every STATUS
  // read that completes with OKAY goes to the checker with its access cycle. The read must show the
  // state of the last load at or before that cycle. A stream whose readings of a window disagree on the
  // clip may read either value until its next strobe. A read refused in core reset must return 0.
  typedef struct {
    longint     load_edge;
    logic [3:0] may_low;
    logic [3:0] may_high;
  } clip_load_t;

  clip_load_t clip_loads [$];
  logic [3:0] clip_may_low = 4'hF;
  logic [3:0] clip_may_high = 4'h0;
  longint     status_reads = 0;
  longint     clip_reads = 0;
  longint     clip_reads_set = 0;

  function automatic void status_access(bit error, bit judged, logic [31:0] data, longint cycle,
                                       logic [15:0] choices);
    observed_t entry;
    status_reads++;
    if (error) begin
      clip_reads++;
      if (data !== 0)
        fail($sformatf("a STATUS read refused with PSLVERR returns 0x%08x", data));
    end else if (judged) begin
      entry.kind = 3'(KIND_STATUS_READ);
      entry.cycle = 64'(cycle);
      entry.data = {80'(choices), data};
      observed.push_back(entry);
    end
  endfunction

  function automatic void reset_clip_status();
    clip_loads.delete();
    clip_may_low = 4'hF;
    clip_may_high = 4'h0;
  endfunction

  function automatic void add_clip_load(longint load_edge, logic [3:0] certain, logic [3:0] possible);
    clip_load_t item;
    item.load_edge = load_edge;
    item.may_low = ~certain;
    item.may_high = possible;
    clip_loads.push_back(item);
  endfunction

  function automatic bit clip_read_fits(longint cycle, logic [31:0] value);
    logic [3:0] may_low;
    logic [3:0] may_high;
    may_low = clip_may_low;
    may_high = clip_may_high;
    foreach (clip_loads[index]) begin
      if (clip_loads[index].load_edge > cycle)
        break;
      may_low = clip_loads[index].may_low;
      may_high = clip_loads[index].may_high;
    end
    for (int stream = 0; stream < 4; stream++)
      if ((value[CLIP_BIT + stream] !== 1'b0 || !may_low[stream]) && (value[CLIP_BIT + stream] !== 1'b1 || !may_high[stream]))
        return 0;
    return 1;
  endfunction

  // Earliest of the access cycles of an ERRORS or STATUS read at which it fits, else the first
  function automatic longint read_cycle(int kind, longint cycle, logic [15:0] choices, logic [31:0] value);
    for (int index = 0; index < 16; index++)
      if (choices[index] && (kind == KIND_FLAG_READ ? flag_read_fits(cycle + index, value)
                                                    : clip_read_fits(cycle + index, value)))
        return cycle + index;
    return cycle;
  endfunction

  function automatic void check_clip_read(longint cycle, logic [31:0] value);
    logic bit_value;
    bit   due;
    while (clip_loads.size() > 0 && clip_loads[0].load_edge <= cycle) begin
      clip_may_low = clip_loads[0].may_low;
      clip_may_high = clip_loads[0].may_high;
      void'(clip_loads.pop_front());
    end
    due = 0;
    for (int stream = 0; stream < 4; stream++) begin
      bit_value = value[CLIP_BIT + stream];
      if (bit_value !== 1'b0 && bit_value !== 1'b1)
        fail($sformatf("STATUS read in cycle %0d: clip bit %0d is unknown", cycle, CLIP_BIT + stream));
      else if (bit_value && !clip_may_high[stream])
        fail($sformatf("STATUS read in cycle %0d: clip bit %0d is 1, the last strobed sample of stream %0d did not clip",
                       cycle, CLIP_BIT + stream, stream));
      else if (!bit_value && !clip_may_low[stream])
        fail($sformatf("STATUS read in cycle %0d: clip bit %0d is 0, the last strobed sample of stream %0d clipped",
                       cycle, CLIP_BIT + stream, stream));
      due |= !clip_may_low[stream];
    end
    clip_reads++;
    if (due)
      clip_reads_set++;
  endfunction

  // Releases, windows and route around the engine

  bit          grid_valid;
  longint      tick_origin;
  bit          burst_active;
  longint      burst_tick;
  longint      release_tick;
  longint      release_edge_cycle;
  longint      release_marker_sample;
  longint      release_count = 0;
  longint      complete_count = 0;
  longint      releases_in_epoch;
  logic [31:0] release_skew;
  logic [31:0] release_status;
  logic [3:0]  released;
  longint      lane_first [4];
  bit          checker_busy = 0;
  bit          skip_to_reset = 0;
  longint      latency_first;
  longint      latency_largest;
  longint      latency_count = 0;

  logic [3:0]  enabled_view;
  logic [3:0]  combine_on;
  logic [15:0] route_old;
  logic [15:0] route_new;
  longint      route_from;
  longint      route_until;
  longint      route_resolved;
  longint      leave_from [4];
  longint      leave_until [4];
  longint      leave_resolved [4];
  bit          leave_disables [4];
  bit          lane_gone [4];
  longint      stop_from;
  longint      stop_until;
  longint      stop_resolved;
  bit          stop_done;
  longint      realign_from;
  longint      realign_until;
  longint      start_apply_tick;
  int          start_bank;
  longint      start_tick_value;
  bit          start_waiting;
  bit          start_swap;
  longint      sum_ring_i [SUM_DEPTH][4];
  longint      sum_ring_q [SUM_DEPTH][4];
  longint      hold_clear_from [16];
  longint      hold_clear_until [16];

  function automatic void reset_tracking();
    reset_engine();
    dte_tb_model::interp_order = INTERP_ORDER;
    dte_tb_model::history_depth = HISTORY_SIZE;
    grid_valid = 0;
    burst_active = 0;
    releases_in_epoch = 0;
    released = '0;
    enabled_view = '0;
    combine_on = '0;
    route_old = 16'h8421;
    route_new = 16'h8421;
    route_from = -1;
    route_until = -1;
    route_resolved = -1;
    stop_from = -1;
    stop_until = -1;
    stop_resolved = -1;
    realign_from = -1;
    realign_until = -1;
    start_waiting = 0;
    for (int lane = 0; lane < 4; lane++) begin
      leave_from[lane] = -1;
      leave_until[lane] = -1;
      leave_resolved[lane] = -1;
      leave_disables[lane] = 0;
      lane_gone[lane] = 0;
    end
    for (int index = 0; index < 16; index++) begin
      hold_clear_from[index] = -1000;
      hold_clear_until[index] = -1000;
    end
  endfunction

  function automatic longint tick_now();
    return (core_cycle - tick_origin) / 4;
  endfunction

  function automatic longint tick_edge_cycle(longint tick_number);
    return tick_origin + 4 * tick_number;
  endfunction

  // Release latency, from the release tick edge to the strobe of tick R + 1, the first whose taps
  // of a path at zero delay hold the marker sample
  function automatic void record_latency(longint cycles);
    if (latency_count == 0) begin
      latency_first = cycles;
      latency_largest = cycles;
      if (cycles != LATENCY_CYCLES)
        fail($sformatf("release at tick %0d: latency %0d cycles, the specification's schedule gives %0d",
                       release_tick, cycles, LATENCY_CYCLES));
    end else if (cycles != latency_first) begin
      fail($sformatf("release at tick %0d: latency %0d cycles, the first release of the run had %0d",
                     release_tick, cycles, latency_first));
    end
    if (cycles > latency_largest)
      latency_largest = cycles;
    latency_count++;
  endfunction

  // History reads
  //
  // Every bank's pins are kept for the last READ_RING core cycles. Once the strobe of tick t has matched
  // the model, the port A write at tick edge t and the reads of the four slots after it are compared
  // with the reads that the specification gives for the model's paths, pops and fill counter at that
  // tick. A path that is not active has no delay in the model, so its reads are judged from the pins
  // alone: its taps must be neighbouring samples that the fill mask allows, and a read of more than one
  // bank must follow a move of its newest tap.
  //
  // In the derivative each bank is a pair of macros, and macro 4 h + b of a lane is half h of bank b.
  // Every macro's enable is judged, so a read of the macro of a pair that holds no tap is wrong.
  localparam int READ_RING = 16384;
  localparam int HISTORY_WORDS = HISTORY_SIZE;

  longint      ring_cycle [READ_RING];
  logic [MACROS-1:0] ring_write [4][READ_RING];
  logic [8:0]  ring_write_row [4][READ_RING];
  logic [31:0] ring_write_data [4][READ_RING];
  logic [MACROS-1:0] ring_read [4][READ_RING];
  logic [8:0]  ring_read_row [4][READ_RING][MACROS];
  longint      ring_latest = -1;
  longint      fact_tick [SUM_DEPTH];
  bit          fact_popped [SUM_DEPTH][4];
  logic [31:0] fact_pair [SUM_DEPTH][4];
  int          fact_fill [SUM_DEPTH][4];
  bit          fact_commit [SUM_DEPTH];
  bit          fact_active [SUM_DEPTH][16];
  bit          fact_born [SUM_DEPTH][16];
  longint      fact_delay [SUM_DEPTH][16];
  longint      reads_judged = 0;
  longint      reads_unjudged = 0;
  longint      reads_hit = 0;
  longint      reads_miss = 0;
  longint      reads_commit = 0;
  longint      reads_banks = 0;
  longint      pins_tick [16] = '{default: -1};
  longint      pins_newest [16];

  always @(negedge core_clk) begin
    int slot;
    if (dte_tb_history::probes_bound == HISTORY_MACROS) begin
      slot = int'(core_cycle % READ_RING);
      ring_cycle[slot] = core_cycle;
      for (int lane = 0; lane < 4; lane++) begin
        ring_write[lane][slot] = '0;
        ring_read[lane][slot] = '0;
        for (int bank = 0; bank < MACROS; bank++) begin
          if (dte_tb_history::write_enable[lane][bank] !== 1'b0) begin
            ring_write[lane][slot][bank] = 1'b1;
            ring_write_row[lane][slot] = dte_tb_history::write_address[lane][bank];
            ring_write_data[lane][slot] = dte_tb_history::write_data[lane][bank];
          end
          if (dte_tb_history::read_enable[lane][bank] !== 1'b0)
            ring_read[lane][slot][bank] = 1'b1;
          ring_read_row[lane][slot][bank] = dte_tb_history::read_address[lane][bank];
        end
      end
      ring_latest = core_cycle;
    end
  end

  function automatic bit ring_holds(longint cycle);
    return cycle >= 0 && cycle <= ring_latest && ring_cycle[int'(cycle % READ_RING)] == cycle;
  endfunction

  function automatic int bank_count(logic [MACROS-1:0] banks);
    return $countones(banks);
  endfunction

  // Sample of macro m at a row: bank m mod 4, word 512 (m div 4) + row
  function automatic longint macro_sample(int macro, logic [8:0] row);
    return 4 * (512 * longint'(macro / 4) + longint'(row)) + macro % 4;
  endfunction

  function automatic int sample_macro(longint sample);
    return int'(sample % 4) + 4 * int'((sample / 4) / 512);
  endfunction

  function automatic longint sample_age(longint newest, int bank, logic [8:0] row);
    return (newest - macro_sample(bank, row) + 2 * HISTORY_WORDS) % HISTORY_WORDS;
  endfunction

  // The sample that port A of lane L writes at a tick edge, or -1 unless exactly one bank writes
  function automatic longint written_at(int lane, longint edge_cycle);
    int slot;
    slot = int'(edge_cycle % READ_RING);
    if (!ring_holds(edge_cycle) || bank_count(ring_write[lane][slot]) != 1)
      return -1;
    for (int bank = 0; bank < MACROS; bank++)
      if (ring_write[lane][slot][bank])
        return macro_sample(bank, ring_write_row[lane][slot]);
    return -1;
  endfunction

  // Port A of lane L at tick edge t: one bank, the next sample, and the popped pair or zero
  function automatic bit check_history_write(int lane, longint now, longint edge_cycle, int fact,
                                             output longint newest);
    int     slot;
    longint previous;
    slot = int'(edge_cycle % READ_RING);
    for (longint cycle = edge_cycle + 1; cycle < edge_cycle + TICK_CYCLES; cycle++)
      if (ring_write[lane][int'(cycle % READ_RING)] != '0)
        fail($sformatf("history of lane %0d: port A writes %0d cycles after tick edge %0d", lane,
                       cycle - edge_cycle, now));
    newest = written_at(lane, edge_cycle);
    if (newest < 0) begin
      fail($sformatf("history of lane %0d: port A writes banks %b at tick edge %0d, one bank expected", lane,
                     ring_write[lane][slot], now));
      return 0;
    end
    previous = (now == 1) ? HISTORY_WORDS - 1 : written_at(lane, edge_cycle - TICK_CYCLES);
    if (previous >= 0 && newest != (previous + 1) % HISTORY_WORDS)
      fail($sformatf("history of lane %0d: tick %0d writes sample %0d after sample %0d", lane, now, newest,
                     previous));
    if (ring_write_data[lane][slot] !== fact_pair[fact][lane])
      fail($sformatf("history of lane %0d: tick %0d writes %h, the popped pair is %h", lane, now,
                     ring_write_data[lane][slot], fact_pair[fact][lane]));
    return 1;
  endfunction

  // Path p of lane L reads in slot p + 1 of tick t
  function automatic void check_history_read(int lane, int path, longint now, longint newest, longint slot_cycle,
                                             int fact, int prior);
    int          index;
    int          slot;
    int          fill;
    bit          commit_read;
    logic [MACROS-1:0] banks;
    logic [MACROS-1:0] expected;
    logic [8:0]  tap_row [4];
    int          tap_bank [4];
    bit          tap_valid [4];
    longint      delay;
    bit          miss;
    index = 4 * lane + path;
    slot = int'(slot_cycle % READ_RING);
    banks = ring_read[lane][slot];
    fill = fact_fill[fact][lane];
    commit_read = path == 0 && fact_commit[fact];
    reads_judged++;
    reads_banks += bank_count(banks);
    if (fact_active[fact][index]) begin
      delay = fact_delay[fact][index];
      miss = prior < 0 || !fact_active[prior][index] || fact_born[fact][index]
             || delay != fact_delay[prior][index] || !fact_popped[fact][lane];
      for (int tap = 0; tap < 4; tap++) begin
        longint sample;
        sample = (newest - delay - tap + 2 * HISTORY_WORDS) % HISTORY_WORDS;
        tap_bank[tap] = sample_macro(sample);
        tap_row[tap] = 9'(sample / 4);
        tap_valid[tap] = delay + tap < fill;
      end
      expected = commit_read ? '1 : '0;
      for (int tap = 0; tap < 4; tap++)
        if (tap_valid[tap] && (miss || tap == 0))
          expected[tap_bank[tap]] = 1'b1;
      if (banks != expected)
        fail($sformatf("history of lane %0d: path %0d at tick %0d reads banks %b, the specification gives %b (delay %0d, fill %0d, %s)",
                       lane, path, now, banks, expected, delay, fill,
                       commit_read ? "commit" : miss ? "miss" : "hit"));
      for (int tap = 0; tap < 4; tap++)
        if (banks[tap_bank[tap]] && ring_read_row[lane][slot][tap_bank[tap]] != tap_row[tap])
          fail($sformatf("history of lane %0d: path %0d at tick %0d reads row %0d of bank %0d for tap %0d at row %0d",
                         lane, path, now, ring_read_row[lane][slot][tap_bank[tap]], tap_bank[tap], tap, tap_row[tap]));
      if (commit_read)
        reads_commit++;
      else if (miss)
        reads_miss++;
      else
        reads_hit++;
    end else begin
      longint youngest;
      longint oldest;
      youngest = HISTORY_WORDS;
      oldest = -1;
      // At a commit the derivative's path 0 opens both macros of a pair, and only the enables are judged.
      for (int bank = 0; bank < MACROS; bank++) begin
        if (banks[bank] && !(commit_read && HALVES > 1)) begin
          longint age;
          age = sample_age(newest, bank, ring_read_row[lane][slot][bank]);
          if (age < youngest)
            youngest = age;
          if (age > oldest)
            oldest = age;
          if (!commit_read && age >= fill)
            fail($sformatf("history of lane %0d: path %0d at tick %0d reads bank %0d at age %0d, which the fill counter %0d masks",
                           lane, path, now, bank, age, fill));
        end
      end
      if (banks != '0 && oldest - youngest > 3)
        fail($sformatf("history of lane %0d: path %0d at tick %0d reads ages %0d to %0d, not four neighbouring taps",
                       lane, path, now, youngest, oldest));
      if (commit_read && banks != '1)
        fail($sformatf("history of lane %0d: path 0 reads banks %b at the commit of tick %0d, all %s expected",
                       lane, banks, now, (HALVES > 1) ? unit_name(2) : unit_name(3)));
      if (!commit_read && bank_count(banks) > 1 && fact_popped[fact][lane] && pins_tick[index] == now - 1
          && pins_newest[index] == youngest)
        fail($sformatf("history of lane %0d: idle path %0d at tick %0d reads banks %b with its taps where they were",
                       lane, path, now, banks));
      if (commit_read)
        reads_commit++;
      else if (bank_count(banks) > 1)
        reads_miss++;
      else
        reads_hit++;
      if (banks != '0) begin
        pins_tick[index] = now;
        pins_newest[index] = youngest;
      end else if (pins_tick[index] == now - 1) begin
        pins_tick[index] = now;
      end
    end
  endfunction

  // Tick edge 0 is the end of core reset, where no tick has run yet: the first write is sample 0 at
  // tick edge 1, and nothing is read before it.
  function automatic void check_history_start();
    longint edge_cycle;
    edge_cycle = tick_edge_cycle(0) + HISTORY_WRITE_EDGE;
    if (dte_tb_history::probes_bound != HISTORY_MACROS || !ring_holds(edge_cycle) || !ring_holds(edge_cycle + TICK_CYCLES))
      return;
    for (int lane = 0; lane < 4; lane++) begin
      for (longint cycle = edge_cycle; cycle <= edge_cycle + TICK_CYCLES; cycle++) begin
        if ((cycle < edge_cycle + TICK_CYCLES && ring_write[lane][int'(cycle % READ_RING)] != '0)
            || (cycle > edge_cycle && ring_read[lane][int'(cycle % READ_RING)] != '0))
          fail($sformatf("history of lane %0d: a bank is written or read %0d cycles after core reset ends", lane,
                         cycle - edge_cycle));
      end
    end
    reads_judged += 16;
  endfunction

  // The model's facts of each tick, kept until the tick's strobe is compared
  function automatic void keep_history_facts(longint now);
    int fact;
    fact = int'(now % SUM_DEPTH);
    fact_tick[fact] = now;
    fact_commit[fact] = read_commit;
    for (int lane = 0; lane < 4; lane++) begin
      fact_popped[fact][lane] = popped_valid[lane];
      fact_pair[fact][lane] = popped_valid[lane] ? {16'(popped_q[lane]), 16'(popped_i[lane])} : 32'd0;
      fact_fill[fact][lane] = history_fill[lane];
    end
    for (int index = 0; index < 16; index++) begin
      fact_active[fact][index] = read_active[index];
      fact_born[fact][index] = read_born[index];
      fact_delay[fact][index] = read_delay[index];
    end
    if (now == 0)
      check_history_start();
  endfunction

  // Lanes whose sums reach a stream for certain at a tick that matched the model. The model's pops,
  // fill counter and paths are then those of the design, since a difference would show in the sums
  // within a tick or two. A lane that is off or in a window, a STOP or a route change under way, and
  // a lane that no stream adds leave the outputs blind to its history.
  function automatic logic [3:0] history_lanes(int states [4], int stop_now, int route_now);
    logic [3:0] lanes;
    lanes = '0;
    if (stop_now != 1 || route_now != 1)
      return lanes;
    for (int lane = 0; lane < 4; lane++)
      lanes[lane] = states[lane] == 1 && (route_old[lane] || route_old[4 + lane] || route_old[8 + lane]
                                          || route_old[12 + lane]);
    return lanes;
  endfunction

  // Reads of a tick whose strobe matched the model, for the lanes that the outputs follow
  function automatic void check_history(longint now, logic [3:0] lanes);
    longint edge_cycle;
    longint newest;
    int     fact;
    int     prior;
    if (dte_tb_history::probes_bound != HISTORY_MACROS)
      return;
    fact = int'(now % SUM_DEPTH);
    prior = int'((now - 1) % SUM_DEPTH);
    if (now < 1 || fact_tick[fact] != now)
      return;
    if (fact_tick[prior] != now - 1)
      prior = -1;
    edge_cycle = tick_edge_cycle(now) + HISTORY_WRITE_EDGE;
    if (!ring_holds(edge_cycle) || !ring_holds(edge_cycle + TICK_CYCLES)) begin
      reads_unjudged += 16;
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) begin
        reads_unjudged += 4;
        continue;
      end
      if (!check_history_write(lane, now, edge_cycle, fact, newest)) begin
        reads_unjudged += 4;
        continue;
      end
      for (int path = 0; path < 4; path++)
        check_history_read(lane, path, now, newest, edge_cycle + path + 1, fact, prior);
    end
  endfunction

  // One model tick
  function automatic void model_step_one();
    longint now;
    now = dte_tb_model::tick;
    if (stop_from >= 0 && !stop_done && (now >= stop_until || (stop_resolved >= 0 && now > stop_resolved))) begin
      clear_paths();
      stop_done = 1;
    end
    if (start_waiting && now >= start_apply_tick) begin
      start_loader(start_bank, start_tick_value);
      if (start_swap)
        add_swap(start_tick_value);
      start_waiting = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      longint index;
      int     slot;
      popped_valid[lane] = 0;
      if (released[lane] && !lane_gone[lane] && now >= release_tick) begin
        index = lane_first[lane] + (now - release_tick);
        if (index < delivered_count[lane] && delivered_count[lane] - index < DELIVERED_DEPTH) begin
          slot = int'(index % DELIVERED_DEPTH);
          popped_valid[lane] = 1;
          popped_i[lane] = sign_extend(longint'(delivered_i[lane][slot]), 16);
          popped_q[lane] = sign_extend(longint'(delivered_q[lane][slot]), 16);
        end
      end
    end
    step();
    keep_history_facts(now);
    for (int lane = 0; lane < 4; lane++) begin
      sum_ring_i[now % SUM_DEPTH][lane] = lane_sum_i[lane];
      sum_ring_q[now % SUM_DEPTH][lane] = lane_sum_q[lane];
    end
    if (width_error) begin
      width_error = 0;
      fail($sformatf("reference model: a value at tick %0d exceeds its width", now));
    end
  endfunction

  function automatic void model_advance_to(longint target);
    while (dte_tb_model::tick <= target)
      model_step_one();
  endfunction

  // Swaps that still wait in the model have already happened in the design.
  function automatic int owned_now();
    int bank_number;
    bank_number = dte_tb_model::owned_bank;
    for (int number = 0; number < dte_tb_model::swap_count; number++)
      if (dte_tb_model::swap_after[number] < tick_now())
        bank_number = 1 - bank_number;
    return bank_number;
  endfunction

  // A start acts in the model after any stop that is under way.
  function automatic void model_start(int bank_number, longint start_tick, bit swap = 0);
    start_bank = bank_number;
    start_tick_value = start_tick;
    start_swap = swap;
    start_waiting = 1;
    start_apply_tick = grid_valid ? tick_now() + 12 : dte_tb_model::tick;
  endfunction

  // Releases

  task automatic read_release_registers(output bit ok, output logic [31:0] release_value);
    logic [31:0] data;
    bit          error;
    bit          completed;
    ok = 0;
    release_value = 0;
    for (int attempt = 0; attempt < 20 && !ok; attempt++) begin
      if (core_rst_n !== 1'b1)
        return;
      apb_transfer(1, 0, REG_RELEASE_TICK, 0, 0, release_value, error, completed);
      if (completed && !error) begin
        apb_transfer(1, 0, REG_SKEW, 0, 0, release_skew, error, completed);
        if (completed && !error)
          apb_transfer(1, 0, REG_STATUS, 0, 0, release_status, error, completed);
        ok = completed && !error;
      end
      if (!ok)
        repeat (10) @(posedge pclk);
    end
  endtask

  task automatic handle_release(longint cycle);
    bit          ok;
    logic [31:0] release_value;
    longint      first_tick;
    longint      marker_sample;
    bit          sample_known;
    logic [3:0]  expected_running;
    logic [3:0]  doubtful;
    logic [3:0]  available;
    doubtful = '0;
    read_release_registers(ok, release_value);
    if (!ok) begin
      // Only a core reset may cut a release short, and its strobes are then not judged.
      if (core_rst_n === 1'b1)
        fail("RELEASE_TICK cannot be read after a release");
      skip_to_reset = 1;
      return;
    end
    first_tick = longint'(release_value);
    release_edge_cycle = tick_edge_cycle(first_tick);
    if (cycle - release_edge_cycle != FIRST_STROBE_CYCLES)
      fail($sformatf("release at tick %0d: first strobe %0d cycles after its tick edge, not %0d", first_tick,
                     cycle - release_edge_cycle, FIRST_STROBE_CYCLES));
    grid_valid = 1;
    model_advance_to(first_tick - 1);
    release_tick = first_tick;
    release_count++;
    releases_in_epoch++;
    burst_active = 1;
    burst_tick = first_tick - 1;
    realign_from = -1;
    realign_until = -1;
    sample_known = 0;
    marker_sample = 0;
    released = '0;
    for (int lane = 0; lane < 4; lane++) begin
      longint index;
      int     slot;
      lane_gone[lane] = 0;
      leave_from[lane] = -1;
      leave_until[lane] = -1;
      leave_resolved[lane] = -1;
      if (!enabled_view[lane] || !lane_clock_on[lane] || lane_reset_n[lane] !== 1'b1)
        continue;
      index = delivered_count[lane] - 1;
      while (index >= 0 && delivered_count[lane] - index < 64) begin
        slot = int'(index % DELIVERED_DEPTH);
        if (delivered_stamp[lane][slot] < release_edge_cycle - 120)
          break;
        if (delivered_stamp[lane][slot] < release_edge_cycle && delivered_marker[lane][slot]) begin
          released[lane] = 1;
          doubtful[lane] = delivered_stamp[lane][slot] >= release_edge_cycle - DOUBT_CYCLES
                           || delivered_doubt[lane][slot];
          lane_first[lane] = index;
          if (sample_known && delivered_sample[lane][slot] != marker_sample)
            fail($sformatf("release at tick %0d: lane %0d pops marker sample %0d, another lane sample %0d",
                           first_tick, lane, delivered_sample[lane][slot], marker_sample));
          sample_known = 1;
          marker_sample = delivered_sample[lane][slot];
          note($sformatf("lane %0d marker %0d delivered %0d cycles before the release edge", lane,
                         marker_sample, release_edge_cycle - delivered_stamp[lane][slot]));
          break;
        end
        index--;
      end
    end
    // A marker that reached the lane just before the release, or just after the lane's reset, may or may
    // not have been held, so STATUS decides.
    expected_running = released & ~doubtful;
    if ((release_status[3:0] & ~released) !== 4'b0000 || (release_status[3:0] & expected_running) !== expected_running)
      fail($sformatf("release at tick %0d: STATUS running lanes %b, the lanes holding markers are %b (%b doubtful)",
                     first_tick, release_status[3:0], released, doubtful));
    released = released & (release_status[3:0] | ~doubtful);
    release_marker_sample = marker_sample;
    available = '0;
    for (int lane = 0; lane < 4; lane++)
      available[lane] = enabled_view[lane] && lane_clock_on[lane] && lane_reset_n[lane] === 1'b1;
    if (released == available) begin
      complete_count++;
    end else begin
      // The lanes left out hold a marker within one marker period and start a realignment.
      expect_realign(first_tick, first_tick + 100);
    end
    if (release_status[12] !== 1'b1)
      fail($sformatf("release at tick %0d: STATUS aligned bit is low", first_tick));
    if (longint'(release_skew[31:16]) != releases_in_epoch)
      fail($sformatf("SKEW counts %0d releases, the outputs show %0d", release_skew[31:16], releases_in_epoch));
    $display("release %0d at tick %0d (cycle %0d): lanes %b, marker sample %0d, skew %0d", release_count,
             first_tick, cycle, released, marker_sample, release_skew[3:0]);
  endtask

  // Windows of doubt

  function automatic int lane_state(int lane, longint tick_number);
    // 0 off, 1 on, 2 either of them
    if (!released[lane] || lane_gone[lane] || !combine_on[lane])
      return 0;
    if (leave_from[lane] < 0)
      return 1;
    if (leave_resolved[lane] >= 0 && tick_number >= leave_resolved[lane])
      return 0;
    if (tick_number >= leave_until[lane])
      return 0;
    if (tick_number >= leave_from[lane])
      return 2;
    return 1;
  endfunction

  function automatic int stop_state(longint tick_number);
    if (stop_from < 0 || tick_number >= stop_until + 8)
      return 1;
    if (stop_resolved >= 0 && tick_number >= stop_resolved)
      return 0;
    if (tick_number >= stop_until)
      return 0;
    if (tick_number >= stop_from)
      return 2;
    return 1;
  endfunction

  function automatic int route_state(longint tick_number);
    // 1 old route, 0 new route, 2 either of them
    if (route_from < 0)
      return 1;
    if (route_resolved >= 0 && tick_number >= route_resolved)
      return 0;
    if (tick_number >= route_until)
      return 0;
    if (tick_number >= route_from)
      return 2;
    return 1;
  endfunction

  function automatic void close_windows(longint tick_number);
    for (int lane = 0; lane < 4; lane++) begin
      if (leave_from[lane] >= 0 && lane_state(lane, tick_number) == 0) begin
        lane_gone[lane] = 1;
        if (leave_disables[lane])
          combine_on[lane] = 0;
        leave_from[lane] = -1;
      end
    end
    if (route_from >= 0 && route_state(tick_number) == 0) begin
      route_old = route_new;
      route_from = -1;
    end
  endfunction

  function automatic void compare_tick(longint tick_number, logic [127:0] data);
    int          maybe_lane [6];
    int          maybe_count;
    int          states [4];
    int          stop_now;
    int          route_now;
    bit          matched;
    bit          seen_on [6];
    bit          seen_off [6];
    logic [31:0] nominal [4];
    longint      sum_i [4];
    longint      sum_q [4];
    maybe_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      states[lane] = lane_state(lane, tick_number);
      if (states[lane] == 2)
        maybe_lane[maybe_count++] = lane;
    end
    stop_now = stop_state(tick_number);
    if (stop_now == 2)
      maybe_lane[maybe_count++] = 4;
    route_now = route_state(tick_number);
    if (route_now == 2)
      maybe_lane[maybe_count++] = 5;
    matched = 0;
    for (int item = 0; item < 6; item++) begin
      seen_on[item] = 0;
      seen_off[item] = 0;
    end
    strobe_clip_certain = 4'hF;
    strobe_clip_possible = 4'h0;
    for (int choice = 0; choice < (1 << maybe_count); choice++) begin
      logic [3:0]  lane_on;
      logic [3:0]  clips;
      bit          stopped;
      logic [15:0] route;
      bit          equal;
      logic [31:0] expected;
      stopped = (stop_now == 0);
      route = (route_now == 0) ? route_new : route_old;
      for (int lane = 0; lane < 4; lane++)
        lane_on[lane] = (states[lane] != 0);
      for (int item = 0; item < maybe_count; item++) begin
        bit on;
        on = !choice[item];
        if (maybe_lane[item] < 4)
          lane_on[maybe_lane[item]] = on;
        else if (maybe_lane[item] == 4)
          stopped = !on;
        else
          route = on ? route_old : route_new;
      end
      for (int lane = 0; lane < 4; lane++) begin
        sum_i[lane] = stopped ? 0 : sum_ring_i[tick_number % SUM_DEPTH][lane];
        sum_q[lane] = stopped ? 0 : sum_ring_q[tick_number % SUM_DEPTH][lane];
      end
      equal = 1;
      for (int stream = 0; stream < 4; stream++) begin
        expected = combine(stream, route, lane_on, sum_i, sum_q);
        if (choice == 0)
          nominal[stream] = expected;
        if (expected !== data[32 * stream +: 32])
          equal = 0;
      end
      if (equal) begin
        matched = 1;
        for (int stream = 0; stream < 4; stream++)
          clips[stream] = combine_clips(stream, route, lane_on, sum_i, sum_q);
        strobe_clip_certain &= clips;
        strobe_clip_possible |= clips;
        for (int item = 0; item < maybe_count; item++) begin
          if (choice[item])
            seen_off[item] = 1;
          else
            seen_on[item] = 1;
        end
      end
    end
    compared++;
    if (!matched) begin
      strobe_clip_certain = 4'h0;
      strobe_clip_possible = 4'hF;
      fail($sformatf("tick %0d (sample %0d after the marker): tx3..tx0 %08x %08x %08x %08x, model %08x %08x %08x %08x",
                     tick_number, tick_number - release_tick, data[127:96], data[95:64], data[63:32], data[31:0],
                     nominal[3], nominal[2], nominal[1], nominal[0]));
      for (int lane = 0; lane < 4; lane++)
        $display("    lane %0d sum I %0d Q %0d, state %0d", lane, sum_ring_i[tick_number % SUM_DEPTH][lane],
                 sum_ring_q[tick_number % SUM_DEPTH][lane], states[lane]);
      return;
    end
    check_history(tick_number, history_lanes(states, stop_now, route_now));
    for (int item = 0; item < maybe_count; item++) begin
      if (seen_off[item] && !seen_on[item]) begin
        note($sformatf("item %0d resolved off at tick %0d", maybe_lane[item], tick_number));
        if (maybe_lane[item] < 4)
          leave_resolved[maybe_lane[item]] = tick_number;
        else if (maybe_lane[item] == 4)
          stop_resolved = tick_number;
        else
          route_resolved = tick_number;
      end else if (seen_on[item] && !seen_off[item]) begin
        if (maybe_lane[item] < 4)
          leave_from[maybe_lane[item]] = tick_number + 1;
        else if (maybe_lane[item] == 4)
          stop_from = tick_number + 1;
        else
          route_from = tick_number + 1;
      end
    end
    close_windows(tick_number + 1);
  endfunction

  task automatic check_strobe(observed_t entry);
    longint tick_number;
    tick_number = burst_tick + 1;
    burst_tick = tick_number;
    if (dte_tb_model::tick - tick_number >= SUM_DEPTH) begin
      fail("bench: the model ran too far ahead of the outputs");
      add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
      add_clip_load(longint'(entry.cycle) + 1, 4'h0, 4'hF);
      return;
    end
    model_advance_to(tick_number);
    if (realign_from >= 0 && tick_number > realign_until + 1) begin
      fail($sformatf("strobes go on at tick %0d, a realignment was due by tick %0d", tick_number, realign_until));
      realign_from = -1;
    end
    if (tick_number == release_tick + 1)
      record_latency(longint'(entry.cycle) - release_edge_cycle);
    compare_tick(tick_number, entry.data);
    add_flag_events(longint'(entry.cycle) + 1, strobe_clip_certain, strobe_clip_possible);
    add_clip_load(longint'(entry.cycle) + 1, strobe_clip_certain, strobe_clip_possible);
  endtask

  task automatic handle_burst_end(longint cycle);
    longint last_tick;
    last_tick = burst_tick;
    burst_active = 0;
    note($sformatf("strobes end after tick %0d", last_tick));
    if (realign_from >= 0 && last_tick + 1 >= realign_from && last_tick <= realign_until + 1) begin
      realign_from = -1;
      realign_until = -1;
    end else begin
      fail($sformatf("strobes stopped after tick %0d with no realignment due", last_tick));
    end
    for (int lane = 0; lane < 4; lane++)
      lane_gone[lane] = 1;
  endtask

  bit sync_request = 0;
  bit setup_request = 0;

  initial begin : output_checker
    observed_t entry;
    forever begin
      @(posedge core_clk);
      if (setup_request) begin
        self_check_model();
        reset_tracking();
        setup_request = 0;
      end
      if (sync_request && observed.size() == 0) begin
        if (grid_valid)
          model_advance_to(tick_now() - 5);
        sync_request = 0;
      end
      while (observed.size() > 0) begin
        checker_busy = 1;
        entry = observed.pop_front();
        if (int'(entry.kind) == KIND_RESET) begin
          skip_to_reset = 0;
          reset_tracking();
          reset_flags();
          reset_clip_status();
        end else if (int'(entry.kind) == KIND_RESET_END) begin
          tick_origin = longint'(entry.cycle);
        end else if (int'(entry.kind) == KIND_FLAG_READ) begin
          check_flag_read(read_cycle(KIND_FLAG_READ, longint'(entry.cycle), entry.data[47:32], entry.data[31:0]),
                          entry.data[31:0]);
        end else if (int'(entry.kind) == KIND_FLAG_CLEAR) begin
          unsure_flag_events(longint'(entry.cycle), entry.data[47:32], entry.data[31:0]);
          clear_flag_events(longint'(entry.cycle), entry.data[31:0]);
        end else if (int'(entry.kind) == KIND_STATUS_READ) begin
          check_clip_read(read_cycle(KIND_STATUS_READ, longint'(entry.cycle), entry.data[47:32], entry.data[31:0]),
                          entry.data[31:0]);
        end else if (skip_to_reset) begin
          // Strobes that are not judged may have set any flag and loaded any clip state.
          if (int'(entry.kind) == KIND_STROBE) begin
            add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
            add_clip_load(longint'(entry.cycle) + 1, 4'h0, 4'hF);
          end
          continue;
        end else if (int'(entry.kind) == KIND_END) begin
          handle_burst_end(longint'(entry.cycle));
        end else begin
          if (!burst_active)
            handle_release(longint'(entry.cycle));
          if (!skip_to_reset) begin
            check_strobe(entry);
          end else begin
            add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
            add_clip_load(longint'(entry.cycle) + 1, 4'h0, 4'hF);
          end
        end
      end
      checker_busy = 0;
    end
  end

  // Synchronization with the checker

  task automatic checker_drain();
    do
      @(posedge core_clk);
    while (observed.size() != 0 || checker_busy);
  endtask

  // The output checker advances the model, so that the engine is inlined in one process only.
  task automatic model_sync();
    sync_request = 1;
    wait (!sync_request);
  endtask

  task automatic wait_ticks(int count);
    repeat (4 * count)
      @(posedge core_clk);
  endtask

  task automatic wait_until_tick(longint target);
    while (tick_now() < target)
      @(posedge core_clk);
  endtask

  // Waits for a release of every enabled lane that has a running clock and no reset
  task automatic wait_release(int max_ticks, string what);
    longint count_before;
    int     waited;
    count_before = complete_count;
    waited = 0;
    while (complete_count == count_before && waited < 4 * max_ticks) begin
      @(posedge core_clk);
      waited++;
    end
    if (complete_count == count_before)
      fail($sformatf("no release of every lane within %0d ticks (%s)", max_ticks, what));
    checker_drain();
  endtask

  task automatic expect_no_release(int ticks, string what);
    longint count_before;
    count_before = release_count;
    wait_ticks(ticks);
    if (release_count != count_before)
      fail($sformatf("unexpected release (%s)", what));
  endtask

  task automatic expect_no_complete_release(int ticks, string what);
    longint count_before;
    count_before = complete_count;
    wait_ticks(ticks);
    if (complete_count != count_before)
      fail($sformatf("unexpected release of every lane (%s), skew %0d", what, release_skew[3:0]));
  endtask

  function automatic void expect_realign(longint from_tick, longint until_tick);
    note($sformatf("realignment due in ticks %0d to %0d", from_tick, until_tick));
    realign_from = from_tick;
    realign_until = until_tick;
  endfunction

  function automatic void expect_leave(int lane, longint from_tick, longint until_tick, bit disables);
    note($sformatf("lane %0d may leave in ticks %0d to %0d", lane, from_tick, until_tick));
    leave_from[lane] = from_tick;
    leave_until[lane] = until_tick;
    leave_resolved[lane] = -1;
    leave_disables[lane] = disables;
  endfunction

  // Register writes that keep the model in step

  task automatic write_table(int bank_number, logic [63:0] words [256], int count);
    write_ok(REG_TABLE_ADDRESS, 32'(bank_number << 8));
    for (int index = 0; index < count; index++) begin
      write_ok(REG_TABLE_DATA_HIGH, words[index][63:32]);
      write_ok(REG_TABLE_DATA_LOW, words[index][31:0]);
      dte_tb_model::bank[bank_number][index] = words[index];
    end
  endtask

  task automatic set_ratio(logic [31:0] ratio);
    write_ok(REG_CARRIER_RATIO, ratio);
    dte_tb_model::carrier_ratio = longint'(ratio[23:0]);
  endtask

  // Windows are set before the write, because the design acts on it before PREADY returns.
  task automatic set_enable(logic [3:0] mask);
    longint now;
    now = grid_valid ? tick_now() : 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (enabled_view[lane] && !mask[lane]) begin
        if (grid_valid)
          expect_leave(lane, now - 4, now + 10, 1);
        else
          combine_on[lane] = 0;
      end
      if (mask[lane])
        combine_on[lane] = 1;
    end
    enabled_view = mask;
    write_ok(REG_LANE_ENABLE, 32'(mask));
  endtask

  task automatic set_route(logic [15:0] route);
    longint from_tick;
    from_tick = grid_valid ? tick_now() - 4 : 0;
    note($sformatf("route 0x%04x from tick %0d", route, from_tick));
    if (grid_valid && burst_active) begin
      route_new = route;
      route_from = from_tick;
      route_until = from_tick + 14;
      route_resolved = -1;
      write_ok(REG_ROUTE, 32'(route));
    end else begin
      write_ok(REG_ROUTE, 32'(route));
      checker_drain();
      route_old = route;
      route_new = route;
    end
  endtask

  task automatic start_play(int bank_number, int lead);
    logic [31:0] count;
    longint      start_tick;
    read_value(REG_TICK_COUNT, count);
    start_tick = longint'(count) + lead;
    write_ok(REG_START_TICK, 32'(start_tick));
    write_ok(REG_LOADER_CONTROL, LOADER_START | 32'(bank_number << 1));
    model_start(bank_number, start_tick);
  endtask

  task automatic stop_play();
    stop_from = tick_now() - 3;
    stop_until = tick_now() + 10;
    stop_resolved = -1;
    stop_done = 0;
    write_ok(REG_LOADER_CONTROL, LOADER_STOP);
  endtask

  task automatic check_errors(logic [31:0] must, logic [31:0] may, string what);
    logic [31:0] value;
    read_value(REG_ERRORS, value);
    if ((value & must) !== must || (value & ~(must | may | SATURATION_FLAGS)) !== 0)
      fail($sformatf("%s: ERRORS reads 0x%08x, expected 0x%08x with 0x%08x allowed", what, value, must, may));
    if (value != 0)
      write_ok(REG_ERRORS, value);
  endtask

  task automatic check_limits(string what);
    logic [31:0] value;
    longint      read_from;
    longint      read_until;
    read_from = tick_now();
    read_value(REG_LIMITS, value);
    read_until = tick_now();
    wait_ticks(14);
    model_sync();
    for (int index = 0; index < 16; index++) begin
      bit must;
      bit may;
      must = held_between(index, hold_clear_until[index] + 3, read_from - 3);
      may = held_between(index, hold_clear_from[index] - 3, read_until + 3);
      if ((must && !value[index]) || (value[index] && !may))
        fail($sformatf("%s: LIMITS bit %0d reads %0d, model holds %0d to %0d", what, index, value[index], must,
                       may));
    end
    if (value[31:16] != 0)
      fail($sformatf("%s: LIMITS upper bits 0x%04x", what, value[31:16]));
  endtask

  task automatic clear_limits(logic [15:0] mask);
    longint from_tick;
    from_tick = tick_now();
    write_ok(REG_LIMITS, 32'(mask));
    for (int index = 0; index < 16; index++) begin
      if (mask[index]) begin
        hold_clear_from[index] = from_tick;
        hold_clear_until[index] = tick_now();
      end
    end
  endtask

  // Test inputs

  logic [63:0] table_image [512];
  logic [63:0] bank_words [256];
  logic [31:0] trace_parameters [11];
  logic [287:0] trace_lines [2600];
  logic [3:0]   trace_flags [2600];
  logic [351:0] arithmetic_lines [4000];
  logic [15:0] quarter_wave_image [257];

  // The base's parameters have ten words and the derivative's add the history size.
  task automatic load_case(string table_name, string data_name);
    trace_parameters[10] = 0;
    $readmemh($sformatf("tests/cases/lanes_%s.hex", data_name), lane_samples);
    $readmemh($sformatf("tests/cases/table_%s%s.hex", table_name, CASE_SUFFIX), table_image);
    $readmemh($sformatf("tests/cases/trace_%s%s_parameters.hex", table_name, CASE_SUFFIX), trace_parameters);
    $readmemh($sformatf("tests/cases/trace_%s%s.hex", table_name, CASE_SUFFIX), trace_lines);
    $readmemh($sformatf("tests/cases/trace_%s%s_flags.hex", table_name, CASE_SUFFIX), trace_flags);
    $readmemh("tests/cases/quarter_wave.hex", quarter_wave_image);
    $readmemh("tests/cases/arithmetic.hex", arithmetic_lines);
    for (int index = 0; index <= 256; index++)
      quarter_wave[index] = int'(quarter_wave_image[index]);
    if (trace_parameters[0] == 0 || table_image[0] == 0 || quarter_wave[256] != 32767)
      fail("test inputs missing from tests/cases; run python3 model/make_cases.py");
    if ((HISTORY_SIZE == 2048) ? trace_parameters[10] != 0 : trace_parameters[10] != HISTORY_SIZE)
      fail($sformatf("the case %s is for a history of %0d samples, the bench's is %0d", table_name,
                     trace_parameters[10] == 0 ? 2048 : trace_parameters[10], HISTORY_SIZE));
  endtask

  function automatic int used_words(logic [63:0] words [256]);
    int used;
    used = 0;
    for (int index = 0; index < 256; index++)
      if (words[index] != 0)
        used = index + 1;
    return used;
  endfunction

  // Engine against the Python model
  task automatic self_check_model();
    int     errors;
    longint ticks;
    longint release_at;
    longint first_sample;
    errors = 0;
    for (int vector = 0; vector < 4000; vector++) begin
      logic [351:0] line;
      longint       taps [8];
      longint       mu;
      longint       phase;
      longint       gain;
      longint       got [8];
      line = arithmetic_lines[vector];
      for (int tap = 0; tap < 8; tap++)
        taps[tap] = sign_extend(longint'(line[336 - 16 * tap +: 16]), 16);
      mu = longint'(line[208 +: 16]);
      phase = longint'(line[176 +: 32]);
      gain = longint'(line[160 +: 16]);
      for (int order = 1; order <= 3; order++) begin
        got[2 * order - 2] = interpolate(order, taps[0], taps[1], taps[2], taps[3], mu);
        got[2 * order - 1] = interpolate(order, taps[4], taps[5], taps[6], taps[7], mu);
      end
      rotate(got[2], got[3], phase, gain, got[6], got[7]);
      for (int result = 0; result < 8; result++) begin
        if (got[result] != sign_extend(longint'(line[140 - 20 * result +: 20]), 20)) begin
          errors++;
          if (errors < 5)
            $display("model self-check: vector %0d result %0d is %0d", vector, result, got[result]);
        end
      end
    end
    reset_engine();
    history_depth = HISTORY_SIZE;
    interp_order = int'(trace_parameters[8]);
    for (int index = 0; index < 512; index++)
      dte_tb_model::bank[index / 256][index % 256] = table_image[index];
    dte_tb_model::carrier_ratio = longint'(trace_parameters[5]);
    start_loader(0, longint'(trace_parameters[2]));
    ticks = longint'(trace_parameters[0]);
    release_at = longint'(trace_parameters[3]);
    first_sample = longint'(trace_parameters[4]);
    while (dte_tb_model::tick < release_at + ticks) begin
      longint age;
      age = dte_tb_model::tick - release_at;
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] value;
        value = sample_value(lane, first_sample + age);
        popped_valid[lane] = (age >= 0);
        popped_i[lane] = sign_extend(longint'(value[15:0]), 16);
        popped_q[lane] = sign_extend(longint'(value[31:16]), 16);
      end
      step();
      if (age >= 0) begin
        logic [287:0] line;
        line = trace_lines[age];
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_sum_i[lane] != sign_extend(longint'(line[128 + 40 * lane +: 20]), 20) ||
              lane_sum_q[lane] != sign_extend(longint'(line[148 + 40 * lane +: 20]), 20)) begin
            errors++;
            if (errors < 5)
              $display("model self-check: tick %0d lane %0d sum %0d %0d", age, lane, lane_sum_i[lane],
                       lane_sum_q[lane]);
          end
        end
        for (int stream = 0; stream < 4; stream++) begin
          logic [31:0] expected;
          expected = combine(stream, trace_parameters[6][15:0], trace_parameters[7][3:0], lane_sum_i, lane_sum_q);
          if (expected !== line[32 * stream +: 32]) begin
            errors++;
            if (errors < 5)
              $display("model self-check: tick %0d stream %0d %08x", age, stream, expected);
          end
          if (combine_clips(stream, trace_parameters[6][15:0], trace_parameters[7][3:0], lane_sum_i, lane_sum_q)
              !== trace_flags[age][stream]) begin
            errors++;
            if (errors < 5)
              $display("model self-check: tick %0d stream %0d saturation flag", age, stream);
          end
        end
      end
    end
    if (width_error)
      errors++;
    if (limits != trace_parameters[9][15:0])
      errors++;
    if (errors != 0)
      fail($sformatf("the bench model differs from model/dte_model.py in %0d values", errors));
    reset_engine();
  endtask

  // Power-on

  task automatic power_on(real phases [4], int skews [4]);
    core_rst_n = 0;
    presetn = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_n[lane] = 0;
      lane_clock_on[lane] = 0;
    end
    stream_origin = $realtime + 40.0;
    fork
      lane_clock_start(0, phases[0], skews[0]);
      lane_clock_start(1, phases[1], skews[1]);
      lane_clock_start(2, phases[2], skews[2]);
      lane_clock_start(3, phases[3], skews[3]);
    join
    #300.0;
    @(posedge pclk);
    #1;
    presetn = 1;
    core_rst_n = 1;
    for (int lane = 0; lane < 4; lane++)
      lane_reset_n[lane] = 1;
    repeat (4)
      @(posedge pclk);
  endtask

  task automatic configure(string table_name, logic [31:0] ratio, logic [15:0] route, logic [3:0] enable,
                           int lead);
    int used;
    for (int bank_number = 0; bank_number < 2; bank_number++) begin
      used = 0;
      for (int index = 0; index < 256; index++) begin
        bank_words[index] = table_image[256 * bank_number + index];
        if (bank_words[index] != 0)
          used = index + 1;
      end
      if (used > 0)
        write_table(bank_number, bank_words, used);
    end
    set_ratio(ratio);
    set_route(route);
    start_play(0, lead);
    set_enable(enable);
  endtask

  function automatic void random_phases(output real phases [4]);
    for (int lane = 0; lane < 4; lane++)
      phases[lane] = 0.37 + 0.5 * real'(random_below(31));
  endfunction

  // Runs

  // Common steps of the runs

  // Returns just after a negedge, when the lane's next word lies words_ahead words before a marker
  task automatic wait_before_marker(int lane, int words_ahead);
    forever begin
      @(negedge lane_clock[lane]);
      #0.1;
      if ((lane_word[lane] + words_ahead) % 128 == 0)
        break;
    end
  endtask

  task automatic restart_lane(int lane, real phase, int skew);
    if (lane_clock_on[lane])
      lane_clock_stop(lane);
    lane_clock_start(lane, phase, skew);
  endtask

  // Lane resets with the clocks restarted at new phases and skews
  task automatic relock_lanes(logic [3:0] mask, real phases [4], int skews [4]);
    longint now;
    bit     all_running;
    now = tick_now();
    all_running = 1;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane] && released[lane] && burst_active)
        expect_leave(lane, now, now + 4, 0);
      if (released[lane] && !lane_gone[lane] && !mask[lane])
        all_running = 0;
    end
    if (burst_active)
      expect_realign(now, all_running ? now + 10 : now + 96);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        lane_reset_n[lane] = 0;
    fork
      if (mask[0]) restart_lane(0, phases[0], skews[0]);
      if (mask[1]) restart_lane(1, phases[1], skews[1]);
      if (mask[2]) restart_lane(2, phases[2], skews[2]);
      if (mask[3]) restart_lane(3, phases[3], skews[3]);
    join
    #100.0;
    if (mask == 4'hF) begin
      // The resets end after the last lane's marker has passed, so that every lane frames on the next one.
      int earliest;
      int spread;
      earliest = 0;
      for (int lane = 1; lane < 4; lane++)
        if (skews[lane] < skews[earliest])
          earliest = lane;
      spread = 0;
      for (int lane = 0; lane < 4; lane++)
        if (skews[lane] - skews[earliest] > spread)
          spread = skews[lane] - skews[earliest];
      wait_before_marker(earliest, 0);
      #(lane_period * real'(2 * spread + 4));
    end
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        lane_reset_n[lane] = 1;
    note($sformatf("lanes %b relocked, words %0d %0d %0d %0d", mask, lane_word[0], lane_word[1], lane_word[2],
                   lane_word[3]));
  endtask

  // Full buffer of a running lane

  // Core clock edges before a time, numbered as core_cycle numbers them
  function automatic longint core_edges_before(real time_ns);
    longint half_ps;
    longint time_ps;
    half_ps = longint'(core_period * 500.0);
    time_ps = longint'(time_ns * 1000.0);
    if (time_ps <= 0)
      return 0;
    return ((time_ps - 1) / half_ps + 1) / 2;
  endfunction

  // Pops of the last release made before a time, one at every tick edge from tick R
  function automatic longint pops_before(real time_ns);
    longint edges;
    edges = core_edges_before(time_ns);
    if (edges < release_edge_cycle)
      return 0;
    return (edges - release_edge_cycle) / 4 + 1;
  endfunction

  // Tick at which a lane stops popping after a pair is dropped at a lane edge, with the full error
  // crossing back in three core cycles, or in four where it passes a synchronizer one edge late
  function automatic longint full_leave_tick(real edge_time, int late_edges);
    longint stop_edge;
    stop_edge = core_edges_before(edge_time + 0.001) + 4 + late_edges;
    return release_tick + (stop_edge - release_edge_cycle + 3) / 4;
  endfunction

  // Follows the write side of a running lane until a pair finds 16 entries, returns the first tick
  // without a pop and opens the checker's windows for the lane's leave and the realignment. The write
  // side takes a pair one lane edge after its Q word is registered and sees the pops made before the
  // lane edge two edges earlier, and the full error takes three core cycles back.
  // With +sync_jitter a pop may reach the write side one lane edge later, so the first pair dropped lies
  // between the first that finds 16 entries by that later view and the first by the first-edge view, and
  // the lane leaves from leave_low to leave_high. The windows are opened at the earlier drop, whose
  // outputs come before the first-edge count is known, and closed at leave_high once it is.
  task automatic predict_full(int lane, output longint leave_tick, output longint leave_low,
                              output longint leave_high);
    real    edge_time [4];
    longint seen;
    longint pair;
    bit     pending;
    edge_time = '{-1.0, -1.0, -1.0, -1.0};
    seen = delivered_count[lane];
    pending = 0;
    pair = 0;
    leave_low = -1;
    forever begin
      @(posedge lane_clock[lane]);
      edge_time[3] = edge_time[2];
      edge_time[2] = edge_time[1];
      edge_time[1] = edge_time[0];
      edge_time[0] = $realtime;
      #0.01;
      if (sync_jitter && leave_low < 0 && pending && edge_time[3] >= 0.0
          && pair - lane_first[lane] - pops_before(edge_time[3]) >= 16) begin
        leave_low = full_leave_tick(edge_time[0], 0);
        note($sformatf("lane %0d may drop pair %0d at %0.3f ns, no pop from tick %0d", lane, pair, edge_time[0],
                       leave_low));
        expect_leave(lane, leave_low - 2, leave_low + 200, 0);
        expect_realign(leave_low, leave_low + 200);
      end
      if (pending && edge_time[2] >= 0.0 && pair - lane_first[lane] - pops_before(edge_time[2]) >= 16)
        break;
      pending = delivered_count[lane] > seen;
      pair = delivered_count[lane] - 1;
      seen = delivered_count[lane];
    end
    leave_tick = full_leave_tick(edge_time[0], 0);
    note($sformatf("lane %0d drops pair %0d at %0.3f ns, no pop from tick %0d", lane, pair, edge_time[0],
                   leave_tick));
    if (!sync_jitter) begin
      leave_low = leave_tick;
      leave_high = leave_tick;
      expect_leave(lane, leave_tick - 2, leave_tick + 3, 0);
      expect_realign(leave_tick, leave_tick + 200);
    end else begin
      leave_high = full_leave_tick(edge_time[0], 1);
      if (leave_from[lane] >= 0)
        leave_until[lane] = leave_high + 3;
      if (realign_from == leave_low)
        realign_until = leave_high + 200;
      note($sformatf("lane %0d leaves in ticks %0d to %0d", lane, leave_low, leave_high));
    end
  endtask

  task automatic check_skew(int low, int high, string what);
    if (int'(release_skew[3:0]) < low || int'(release_skew[3:0]) > high)
      fail($sformatf("%s: SKEW reads %0d ticks, expected %0d to %0d", what, release_skew[3:0], low, high));
  endtask

  // Elastic buffer writes and the judgements that see them

  // Core edges from the lane edge that writes a pair to the judgement that sees its marker held, to
  // the judgement that sees the next pair in the fill, and to the tick edge that can pop it
  localparam int HELD_EDGES = 5;
  localparam int FILLED_EDGES = 4;
  localparam int POP_EDGES = 4;

  // Core cycle of the lane edge that writes each delivered pair, the edge after its Q word
  longint pair_write_cycle [4][DELIVERED_DEPTH];
  longint pairs_written [4] = '{default: 0};
  // Lane cycles in which the watched lane's write side sees 16 entries, by the rule of predict_full
  int     full_watch = -1;
  int     full_cycles = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : pair_write
    initial begin
      longint seen;
      longint index;
      bit     pending;
      real    last_edge;
      seen = 0;
      index = 0;
      pending = 0;
      last_edge = -1.0;
      forever begin
        @(posedge lane_clock[lane]);
        #0.01;
        if (pending) begin
          pair_write_cycle[lane][int'(index % DELIVERED_DEPTH)] = core_cycle;
          pairs_written[lane] = index + 1;
        end
        if (full_watch == lane && last_edge >= 0.0
            && pairs_written[lane] - lane_first[lane] - pops_before(last_edge) >= 16)
          full_cycles++;
        last_edge = $realtime - 0.01;
        pending = delivered_count[lane] > seen;
        index = delivered_count[lane] - 1;
        seen = delivered_count[lane];
      end
    end
  end

  // First tick whose judgement sees a value registered at the edge of a core cycle
  function automatic longint judged_tick(longint cycle);
    return (cycle - tick_origin + 3) / 4;
  endfunction

  // Waits until every lane has delivered a marker at or after its start index and two pairs after it
  task automatic wait_markers(longint start [4], output longint marker_index [4]);
    bit found;
    for (int lane = 0; lane < 4; lane++)
      marker_index[lane] = -1;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      found = 1;
      for (int lane = 0; lane < 4; lane++) begin
        for (longint index = start[lane]; index < delivered_count[lane] && marker_index[lane] < 0; index++)
          if (delivered_marker[lane][int'(index % DELIVERED_DEPTH)])
            marker_index[lane] = index;
        if (marker_index[lane] < 0 || delivered_count[lane] < marker_index[lane] + 3)
          found = 0;
      end
      if (found)
        return;
      @(posedge core_clk);
    end
    fail("bench: the lanes deliver no marker after the relock");
  endtask

  // Entries behind a lane's marker that the judgement of tick t sees, the marker's age: the pairs
  // after the marker whose writes that judgement sees in the fill
  function automatic int marker_age(int lane, longint marker, longint tick, int late_edges);
    int age;
    age = 0;
    for (longint index = marker + 1; index < pairs_written[lane] && age < 15; index++) begin
      if (judged_tick(pair_write_cycle[lane][int'(index % DELIVERED_DEPTH)] + FILLED_EDGES + late_edges) > tick)
        break;
      age++;
    end
    return age;
  endfunction

  // Release that the deskew controller gives the markers found, with each lane's write pointer passing
  // its marker pair marker_late[lane] edges late and the pairs after it pairs_late[lane] edges late. After its reset a lane writes nothing until its marker, so it is live
  // one edge before it is seen holding that marker. At each judgement the count opens at the age of
  // the oldest marker held and rises by one, and a lane that starts to hold a marker is measured at the
  // count less its own marker's age. The window fails when the count reaches 10 while a live lane holds
  // no marker, or when a lane is measured at 10 or more. The lanes are released after the first
  // judgement at which every live lane holds its marker and two entries, once every lane is live or the
  // count has reached 10, and a lane not yet live there can still join at the release tick.
  localparam int LIVE_EDGES = 4;

  function automatic void deskew_outcome(longint marker_index [4], logic [3:0] marker_late, logic [3:0] pairs_late,
                                         output longint release_predicted, output int skew_predicted,
                                         output bit skew_failed, input bit show = 0);
    longint     held [4];
    longint     live [4];
    longint     filled [4];
    longint     first_held;
    longint     ready;
    int         count;
    int         oldest;
    int         newest;
    int         age;
    logic [3:0] expected;
    logic [3:0] holding;
    logic [3:0] holding_before;
    logic [3:0] new_lanes;
    bit         all_filled;
    first_held = 64'h7FFF_FFFF_FFFF_FFFF;
    ready = 0;
    for (int lane = 0; lane < 4; lane++) begin
      longint write;
      write = pair_write_cycle[lane][int'(marker_index[lane] % DELIVERED_DEPTH)] + int'(marker_late[lane]);
      held[lane] = judged_tick(write + HELD_EDGES);
      live[lane] = judged_tick(write + LIVE_EDGES);
      filled[lane] = judged_tick(pair_write_cycle[lane][int'((marker_index[lane] + 1) % DELIVERED_DEPTH)]
                                 + FILLED_EDGES + int'(pairs_late[lane]));
      if (show)
        note($sformatf("lane %0d marker pair written in cycle %0d, held at tick %0d (%0d entries behind), two entries at tick %0d",
                       lane, write - int'(marker_late[lane]), held[lane],
                       marker_age(lane, marker_index[lane], held[lane], int'(pairs_late[lane])), filled[lane]));
      if (held[lane] < first_held)
        first_held = held[lane];
      if (held[lane] > ready)
        ready = held[lane];
      if (filled[lane] > ready)
        ready = filled[lane];
    end
    count = 0;
    skew_predicted = 0;
    skew_failed = 0;
    release_predicted = ready + 1;
    holding_before = '0;
    for (longint tick = first_held; tick <= ready; tick++) begin
      expected = '0;
      holding = '0;
      all_filled = 1;
      for (int lane = 0; lane < 4; lane++) begin
        expected[lane] = live[lane] <= tick;
        holding[lane] = held[lane] <= tick;
        if (expected[lane] && filled[lane] > tick)
          all_filled = 0;
      end
      new_lanes = holding & ~holding_before;
      oldest = 0;
      newest = 15;
      for (int lane = 0; lane < 4; lane++) begin
        if (new_lanes[lane]) begin
          age = marker_age(lane, marker_index[lane], tick, int'(pairs_late[lane]));
          if (age > oldest) oldest = age;
          if (age < newest) newest = age;
        end
      end
      if (tick > first_held)
        count = (count == 15) ? 15 : count + 1;
      if (oldest > count)
        count = oldest;
      if (new_lanes != '0)
        skew_predicted = count - newest;
      if ((count >= 10 && holding != expected) || (new_lanes != '0 && count - newest >= 10)) begin
        skew_failed = 1;
        return;
      end
      if (holding == expected && all_filled && (expected == 4'hF || count >= 10)) begin
        release_predicted = tick + 1;
        return;
      end
      holding_before = holding;
    end
  endfunction

  function automatic void predict_release(longint marker_index [4], output longint release_predicted,
                                          output int skew_predicted, input int late_edges = 0);
    bit skew_failed;
    deskew_outcome(marker_index, {4{late_edges != 0}}, {4{late_edges != 0}}, release_predicted, skew_predicted,
                   skew_failed, 1);
    if (skew_failed && skew_predicted < 10)
      skew_predicted = 10;
  endfunction

  // With +sync_jitter each lane's write pointer may pass one edge late, so each lane may be live and
  // seen holding one edge later, and seen filled one edge later and its marker's age lack its newest
  // entry. The release
  // and the skew lie between the smallest and largest that the lanes' choices give, a failed window
  // counting as a skew of 10.
  function automatic void predict_release_window(longint marker_index [4], output longint release_low,
                                                 output longint release_high, output int skew_low,
                                                 output int skew_high);
    int     unused;
    longint release_any;
    int     skew_any;
    bit     failed_any;
    predict_release(marker_index, release_low, unused, 0);
    predict_release(marker_index, release_high, unused, 1);
    skew_low = 15;
    skew_high = 0;
    for (int choice = 0; choice < 256; choice++) begin
      deskew_outcome(marker_index, {choice[6], choice[4], choice[2], choice[0]},
                     {choice[7], choice[5], choice[3], choice[1]}, release_any, skew_any, failed_any);
      if (failed_any && skew_any < 10)
        skew_any = 10;
      if (!failed_any && release_any < release_low) release_low = release_any;
      if (!failed_any && release_any > release_high) release_high = release_any;
      if (skew_any < skew_low) skew_low = skew_any;
      if (skew_any > skew_high) skew_high = skew_any;
    end
  endfunction

  task automatic bring_up(string table_name, string data_name, logic [31:0] ratio, logic [15:0] route,
                          logic [3:0] enable, int skews [4], bit enable_after_start = 0);
    real phases [4];
    random_phases(phases);
    power_on(phases, skews);
    checker_drain();
    configure(table_name, ratio, route, enable_after_start ? 4'h0 : enable, 40);
    if (enable_after_start) begin
      wait_until_tick(start_tick_value);
      set_enable(enable);
    end
    wait_release(500, "start-up");
  endtask

  task automatic core_reset_and_restart(string table_name, logic [31:0] ratio, logic [15:0] route,
                                        logic [3:0] enable);
    core_rst_n = 0;
    #200.0;
    core_rst_n = 1;
    checker_drain();
    repeat (4)
      @(posedge pclk);
    configure(table_name, ratio, route, enable, 40);
  endtask

  task automatic check_reset_values(string what);
    read_expect(REG_ID, ID_VALUE, '1, what);
    read_expect(REG_LANE_ENABLE, 0, '1, what);
    read_expect(REG_CARRIER_RATIO, 0, '1, what);
    read_expect(REG_ROUTE, 32'h8421, '1, what);
    read_expect(REG_START_TICK, 0, '1, what);
    read_expect(REG_TABLE_ADDRESS, 0, '1, what);
    read_expect(REG_TABLE_DATA_HIGH, 0, '1, what);
    read_expect(REG_STATUS, 0, 32'hFFFF_F00F, what);
    read_expect(REG_ERRORS, 0, '1, what);
    read_expect(REG_LIMITS, 0, '1, what);
    read_expect(REG_SKEW, 0, '1, what);
    read_expect(REG_RELEASE_TICK, 0, '1, what);
    read_expect(REG_TICK_COUNT, 0, 32'hFFFF_F000, what);
  endtask

  // Workload

  task automatic run_workload();
    int     skews [4];
    skews = '{1, 0, 2, 1};
    // With +sync_jitter the accesses of the set-up take up to two pclk cycles more each, which moves the
    // start by some ten ticks against the markers and can put the release ahead of the births. The lanes
    // are then enabled only after the start, so that the first strobes still carry the marker sample.
    bring_up("workload", "random", 29184, 16'h9C63, 4'hF, skews, sync_jitter);
    wait_ticks(8);
    checker_drain();
    if (sum_ring_i[(release_tick + 1) % SUM_DEPTH][0] == 0 && sum_ring_q[(release_tick + 1) % SUM_DEPTH][0] == 0)
      fail("the marker sample does not reach the output one strobe after the first");
    wait_ticks(1800);
    check_limits("workload");
    wait_ticks(1700);
    check_limits("workload end");
    check_errors(0, 0, "workload");
    checker_drain();
    $display("FIGURE cycles_per_sample %0.3f",
             real'(longest_last_cycle - longest_first_cycle) / real'(longest_strobes - 1));
  endtask

  // Each reset alone

  task automatic run_reset_each();
    int          skews [4];
    real         marker_time;
    longint      now;
    logic [31:0] data;
    bit          error;
    bit          completed;
    skews = '{0, 1, 0, 2};
    bring_up("general", "random", 7000, 16'h8421, 4'hF, skews);
    wait_ticks(100);

    // Lanes 0 and 2 get a marker in the first lane cycle after their reset. Lanes 1 and 3 get an ordinary
    // word and their marker 30 samples later, so the other lanes must run on until then.
    for (int lane = 0; lane < 4; lane++) begin
      int ahead;
      ahead = lane[0] ? 60 : 0;
      wait_before_marker(lane, 8 + ahead);
      marker_time = $realtime - 0.1 + 9 * lane_period;
      #(marker_time + 0.2 - 100.0 - $realtime);
      now = tick_now();
      expect_leave(lane, now, now + 4, 0);
      expect_realign(now + ahead / 2 - 2, now + 96);
      lane_reset_n[lane] = 0;
      #100.0;
      lane_reset_n[lane] = 1;
      wait_release(400, $sformatf("lane %0d back after its reset", lane));
      check_skew(0, 3, "after a lane reset");
      wait_ticks(60);
      check_errors(0, 0, $sformatf("lane %0d reset", lane));
    end

    // APB reset
    write_ok(REG_START_TICK, 32'h1357_9BDF);
    @(posedge pclk);
    #1;
    presetn = 0;
    #200.0;
    presetn = 1;
    apb_transfer(0, 1, REG_START_TICK, 32'h2468_ACE0, 1, data, error, completed);
    if (!completed || error)
      fail("the write in the first cycle after presetn did not complete with OKAY");
    read_expect(REG_START_TICK, 32'h2468_ACE0, '1, "after presetn");
    read_expect(REG_LANE_ENABLE, 32'hF, '1, "after presetn");
    read_expect(REG_CARRIER_RATIO, 7000, '1, "after presetn");
    read_expect(REG_ROUTE, 32'h8421, '1, "after presetn");
    read_expect(REG_STATUS, 32'h0000_3F0F, 32'h0000_3F0F, "after presetn");
    wait_ticks(40);
    check_errors(0, 0, "presetn");

    // Core reset, with lane 0's marker in the first lane cycle after it
    wait_before_marker(0, 14);
    marker_time = $realtime - 0.1 + 15 * lane_period;
    #(marker_time + 0.2 - 200.0 - $realtime);
    core_rst_n = 0;
    #20.0;
    begin
      real access_start;
      access_start = $realtime;
      apb_transfer(0, 1, REG_START_TICK, 32'h0BAD_0BAD, 0, data, error, completed);
      if (!completed || !error)
        fail("a write during core reset ends without PSLVERR");
      apb_transfer(0, 0, REG_ID, 0, 0, data, error, completed);
      if (!completed || !error || data !== 0)
        fail($sformatf("a read during core reset: PSLVERR %0d, data 0x%08x", error, data));
      if ($realtime - access_start > 140.0)
        fail($sformatf("two accesses during core reset took %0.1f ns", $realtime - access_start));
    end
    if (marker_time + 0.2 > $realtime)
      #(marker_time + 0.2 - $realtime);
    core_rst_n = 1;
    apb_transfer(0, 0, REG_ID, 0, 1, data, error, completed);
    if (!completed)
      fail("the read in the first cycle after core reset did not complete");
    else if (error && data !== 0)
      fail($sformatf("a read refused during core reset returns 0x%08x", data));
    else if (!error && data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08x right after core reset", data));
    checker_drain();
    check_reset_values("after core reset");
    configure("general", 7000, 16'h8421, 4'hF, 40);
    wait_release(500, "after core reset");
    wait_ticks(150);
    check_errors(0, 0, "core reset");
  endtask

  // All resets together

  task automatic run_resets();
    int          skews [4];
    real         phases [4];
    logic [31:0] data;
    bit          error;
    bit          completed;
    logic [31:0] before_start;
    logic [31:0] before_high;
    real         asserted;
    skews = '{0, 0, 0, 0};
    bring_up("general", "random", 7000, 16'h8421, 4'hF, skews);
    wait_ticks(40);

    // presetn in each cycle of a write
    for (int step = 0; step < 12; step++) begin
      logic [31:0] value;
      logic [11:0] address;
      read_value(REG_START_TICK, before_start);
      read_value(REG_TABLE_DATA_HIGH, before_high);
      value = random_word();
      address = step[0] ? REG_TABLE_DATA_HIGH : REG_START_TICK;
      fork
        apb_transfer(0, 1, address, value, 0, data, error, completed);
        begin
          @(posedge pclk);
          #(1.0 + 9.7 * step);
          presetn = 0;
          #200.0;
          presetn = 1;
        end
      join
      repeat (2)
        @(posedge pclk);
      read_value(REG_START_TICK, data);
      if (data !== before_start && !(address == REG_START_TICK && data === value))
        fail($sformatf("presetn %0d ns into a write: START_TICK 0x%08x, count_before 0x%08x, written 0x%08x",
                       step * 97 / 10, data, before_start, value));
      read_value(REG_TABLE_DATA_HIGH, data);
      if (data !== before_high && !(address == REG_TABLE_DATA_HIGH && data === value))
        fail($sformatf("presetn %0d ns into a write: TABLE_DATA_HIGH 0x%08x, count_before 0x%08x, written 0x%08x",
                       step * 97 / 10, data, before_high, value));
      read_expect(REG_ROUTE, 32'h8421, '1, "after presetn in a write");
      read_expect(REG_LANE_ENABLE, 32'hF, '1, "after presetn in a write");
    end
    check_errors(0, 0, "presetn in writes");

    // Every reset at once after random traffic
    for (int step = 0; step < 12; step++) begin
      logic [15:0] route;
      for (int lane = 0; lane < 4; lane++) begin
        phases[lane] = 0.37 + 0.5 * real'(random_below(31));
        skews[lane] = random_below(5);
      end
      write_ok(REG_START_TICK, random_word());
      write_ok(REG_TABLE_ADDRESS, 32'h100 | 32'(random_below(256)));
      write_ok(REG_TABLE_DATA_HIGH, random_word());
      write_ok(REG_TABLE_DATA_LOW, random_word());
      route = 16'(random_word());
      set_route(route);
      wait_ticks(random_below(20));
      route = 16'(random_word());
      route_new = route;
      route_from = tick_now() - 4;
      route_until = tick_now() + 14;
      route_resolved = -1;
      fork
        apb_transfer(0, 1, REG_ROUTE, 32'(route), 0, data, error, completed);
        begin
          @(posedge pclk);
          #(1.0 + 10.3 * step);
          asserted = $realtime;
          core_rst_n = 0;
          presetn = 0;
          for (int lane = 0; lane < 4; lane++)
            lane_reset_n[lane] = 0;
          fork
            restart_lane(0, phases[0], skews[0]);
            restart_lane(1, phases[1], skews[1]);
            restart_lane(2, phases[2], skews[2]);
            restart_lane(3, phases[3], skews[3]);
          join
          #(asserted + 100.0 - $realtime);
          for (int lane = 0; lane < 4; lane++)
            lane_reset_n[lane] = 1;
          #100.0;
          core_rst_n = 1;
          presetn = 1;
        end
      join
      checker_drain();
      repeat (4)
        @(posedge pclk);
      check_reset_values($sformatf("all resets %0d ns into a write", step * 103 / 10));
      configure("general", 7000, 16'h8421, 4'hF, 40);
      wait_release(500, "after all resets");
      check_skew(0, 5, "after all resets");
      wait_ticks(20);
      check_errors(0, 0, "after all resets");
    end
  endtask

  // Relock

  // The whole skew window after relocks of every lane. Each step moves the markers by up to 20
  // samples against the ticks and takes new phases, with one lane late by 0 to 10 samples. At 4, 6
  // and 9 samples the late lane's clock starts only after the first marker has opened the window.
  // Release tick, SKEW and the running lanes must be those that the marker writes give, and a skew
  // that reaches 10 ticks must end in the skew error.
  task automatic relock_skew_range();
    int     skews [4];
    real    phases [4];
    longint start [4];
    longint marker_index [4];
    longint release_predicted;
    int     skew_predicted;
    longint release_low;
    longint release_high;
    int     skew_low;
    int     skew_high;
    longint complete_before;
    int     failures;
    int     straddled;
    failures = 0;
    straddled = 0;
    for (int step = 0; step < 11; step++) begin
      int    spread;
      int    base;
      int    earliest;
      int    latest;
      bit    late_start;
      string what;
      spread = step;
      late_start = spread == 4 || spread == 6 || spread == 9;
      base = random_below(41) - 20;
      earliest = step % 4;
      latest = (earliest + 1 + random_below(3)) % 4;
      random_phases(phases);
      phases[latest] = phases[earliest];
      for (int lane = 0; lane < 4; lane++)
        skews[lane] = base + random_below(spread + 1);
      skews[earliest] = base;
      skews[latest] = base + spread;
      what = $sformatf("lane %0d %0d samples after lane %0d", latest, spread, earliest);
      if (late_start)
        what = {what, ", its clock started in the window"};
      complete_before = complete_count;
      relock_lanes(4'hF, phases, skews);
      for (int lane = 0; lane < 4; lane++)
        start[lane] = delivered_count[lane];

      // late clock
      if (late_start) begin
        lane_clock_stop(latest);
        while (delivered_count[earliest] == start[earliest])
          @(posedge core_clk);
        lane_clock_start(latest, phases[latest], skews[latest]);
      end

      wait_markers(start, marker_index);
      predict_release(marker_index, release_predicted, skew_predicted);
      if (skew_predicted < spread || skew_predicted > spread + 1)
        fail($sformatf("bench: %s gives a skew of %0d ticks", what, skew_predicted));

      skew_low = skew_predicted;
      skew_high = skew_predicted;
      release_low = release_predicted;
      release_high = release_predicted;
      if (sync_jitter)
        predict_release_window(marker_index, release_low, release_high, skew_low, skew_high);

      // skew error
      if (skew_low >= 10) begin
        expect_no_complete_release(60, what);
        check_errors(32'h1000, 0, what);
        failures++;
        continue;
      end

      // release, or with +sync_jitter either outcome where the late edges may carry the skew to 10
      if (skew_high >= 10) begin
        straddled++;
        wait_ticks(60);
        checker_drain();
        if (complete_count == complete_before) begin
          check_errors(32'h1000, 0, what);
          failures++;
          // A later attempt may meet the late edges the other way and release, which must end before
          // the next step relocks the lanes.
          for (int cycle = 0; cycle < 1600 && complete_count == complete_before; cycle++)
            @(posedge core_clk);
          checker_drain();
          continue;
        end
      end
      for (int cycle = 0; cycle < 1600 && complete_count == complete_before; cycle++)
        @(posedge core_clk);
      checker_drain();
      if (complete_count == complete_before) begin
        fail($sformatf("no release of every lane (%s)", what));
        continue;
      end
      if (release_tick < release_low || release_tick > release_high)
        fail($sformatf("%s: RELEASE_TICK %0d, the markers give %0d to %0d", what, release_tick, release_low,
                       release_high));
      if (int'(release_skew[3:0]) < skew_low || int'(release_skew[3:0]) > skew_high)
        fail($sformatf("%s: SKEW reads %0d, the markers give %0d to %0d", what, release_skew[3:0], skew_low,
                       skew_high));
      if (released !== 4'hF || release_status[3:0] !== 4'hF)
        fail($sformatf("%s: lanes %b released, STATUS running lanes %b", what, released, release_status[3:0]));
      wait_ticks(8);
      check_errors(0, 0, what);
    end
    if (failures == 0 && straddled == 0)
      fail("bench: no step of the skew range reached the skew error");
  endtask

  task automatic run_relock();
    int  skews [4];
    real phases [4];
    skews = '{0, 0, 0, 0};
    bring_up("general", "random", 7000, 16'h8421, 4'hF, skews);
    wait_ticks(40);

    // Eight samples at every phase, then random skews
    for (int step = 0; step < 12; step++) begin
      int largest;
      int smallest;
      for (int lane = 0; lane < 4; lane++) begin
        phases[lane] = 0.37 + 2.03 * real'((step + 3 * lane) % 8);
        skews[lane] = 0;
      end
      if (step < 8) begin
        skews[step % 4] = 8;
      end else begin
        for (int lane = 0; lane < 4; lane++)
          skews[lane] = random_below(9);
      end
      largest = 0;
      smallest = 8;
      for (int lane = 0; lane < 4; lane++) begin
        if (skews[lane] > largest)
          largest = skews[lane];
        if (skews[lane] < smallest)
          smallest = skews[lane];
      end
      relock_lanes(4'hF, phases, skews);
      wait_release(400, $sformatf("skew %0d", largest - smallest));
      check_skew(largest - smallest - 1, largest - smallest + 1, "relock");
      check_skew(0, 9, "relock");
      wait_ticks(30);
      check_errors(0, 0, "relock");
    end

    // One lane back early or late
    for (int lane = 0; lane < 4; lane++)
      skews[lane] = 0;
    relock_lanes(4'hF, phases, skews);
    wait_release(400, "all lanes in line");
    for (int step = 0; step < 16; step++) begin
      int lane;
      int shift;
      lane = step % 4;
      shift = (step < 8) ? step + 1 : 7 - step;
      for (int other = 0; other < 4; other++)
        skews[other] = 0;
      skews[lane] = shift;
      phases[lane] = 0.37 + 3.1 * real'(step);
      relock_lanes((4'h1 << lane) | (step > 0 ? 4'h1 << ((step - 1) % 4) : 4'h0), phases, skews);
      wait_release(400, $sformatf("lane %0d back %0d samples off", lane, shift));
      check_skew((shift < 0 ? -shift : shift) - 1, (shift < 0 ? -shift : shift) + 1, "one lane relocked");
      wait_ticks(30);
      // The drop at the start of a realignment can leave the returning lane one marker behind a running
      // lane that still holds that marker, which the specification reports as a skew error.
      check_errors(0, 32'h1000, $sformatf("lane %0d relocked %0d samples off", lane, shift));
    end

    // Ten samples of skew, first with the other lanes running and then with every lane relocked
    for (int lane = 0; lane < 4; lane++) begin
      phases[lane] = 2.1;
      skews[lane] = 0;
    end
    relock_lanes(4'hF, phases, skews);
    wait_release(400, "all lanes in line");
    phases[3] = 12.5;
    skews[3] = 10;
    relock_lanes(4'h8, phases, skews);
    expect_no_release(300, "lane 3 back ten samples late");
    check_errors(32'h1000, 0, "lane 3 back ten samples late");
    skews[3] = 4;
    relock_lanes(4'h8, phases, skews);
    wait_release(400, "after the skew error");
    check_skew(3, 5, "after the skew error");
    wait_ticks(30);
    check_errors(0, 32'h1000, "after the skew error");
    skews[3] = 10;
    relock_lanes(4'hF, phases, skews);
    if (sync_jitter) begin
      // Lane 3's first write crosses next to the judgement at count 10. Its write pointer passing one
      // edge late leaves the lane out of that judgement, and it then joins the release ten samples late
      // (specification, section Deskew controller), so either outcome passes here and the outputs are
      // compared as usual.
      wait_ticks(300);
      check_errors(0, 32'h1000, "every lane relocked, lane 3 ten samples late");
    end else begin
      expect_no_complete_release(300, "every lane relocked, lane 3 ten samples late");
      check_errors(32'h1000, 0, "every lane relocked, lane 3 ten samples late");
    end
    skews[3] = 4;
    relock_lanes(4'h8, phases, skews);
    wait_release(400, "after the second skew error");
    wait_ticks(30);
    check_errors(0, 32'h1000, "after the second skew error");

    relock_skew_range();
    deskew_after_realignment();
  endtask

  // Deskew window after a realignment

  // One lane eight samples ahead of the other three, every lane clock in one phase. The lanes stay so
  // across the steps until a step changes the early lane or leaves it further ahead. The first line-up
  // may still see the skew error of the attempts that the skew range's last step left failing.
  int          deskew_early = -1;
  logic [31:0] deskew_errors_before = 0;

  task automatic deskew_line_up(int early, logic [3:0] enable, real phase, string what);
    int  skews [4];
    real phases [4];
    if (deskew_early == early && (released & enable) == enable)
      return;
    deskew_early = early;
    for (int lane = 0; lane < 4; lane++) begin
      skews[lane] = 0;
      phases[lane] = phase;
    end
    skews[early] = -8;
    relock_lanes(4'hF, phases, skews);
    wait_release(400, what);
    if (released !== enable)
      fail($sformatf("%s: lanes %b released", what, released));
    check_skew(sync_jitter ? 7 : 8, 9, what);
    wait_ticks(30);
    check_errors(0, deskew_errors_before, what);
    deskew_errors_before = 0;
  endtask

  // The early lane gains 2.25 samples on the ticks, inside its margin of three, by running 2.5% fast
  // for 90 samples.
  task automatic deskew_gain(int early);
    deskew_early = -1;
    lane_half[early] = lane_period * 0.4875;
    #(lane_period * 0.975 * 180.0);
    lane_half[early] = lane_period / 2.0;
    wait_ticks(10);
  endtask

  // After the realignment, a skew of 8 samples must be released with SKEW 8 or 9 and one of 10.25
  // must not be released and must set the skew error. One late edge at a pointer synchronizer can
  // take a tick off either measure, so with +sync_jitter the first may read 7 and the second may be
  // released at 9 or more.
  task automatic deskew_result(bit over, logic [31:0] errors, string what);
    longint releases_before;
    if (!over) begin
      wait_release(400, what);
      check_skew(sync_jitter ? 7 : 8, 9, what);
      wait_ticks(30);
      check_errors(errors, 0, what);
      return;
    end
    releases_before = release_count;
    if (!sync_jitter) begin
      expect_no_release(300, what);
      check_errors(32'h1000 | errors, 0, what);
      return;
    end
    wait_ticks(300);
    checker_drain();
    if (release_count == releases_before) begin
      check_errors(32'h1000 | errors, 0, what);
    end else begin
      check_skew(9, 11, what);
      check_errors(errors, 32'h1000, what);
    end
  endtask

  // Tick at which the running lanes pop the first marker that lies at least ahead ticks from now
  function automatic longint deskew_marker_pop(int ahead);
    longint pop;
    pop = release_tick;
    while (pop < tick_now() + ahead)
      pop += 64;
    return pop;
  endfunction

  // A late lane gets a marker on a Q word some ticks after a marker pop. It holds its marked word, and
  // the running lanes are dropped at the end of the 12-tick wait, by which time the early lane's next
  // marker may already be in its buffer. The release on that marker must measure it from its arrival.
  task automatic deskew_framing(int early, int late, int offset, bit gain, real phase);
    longint pop;
    longint now;
    string  what;
    what = $sformatf("lane %0d 8 samples ahead, framing error on lane %0d %0d ticks after a marker pop", early, late,
                     offset);
    if (gain)
      what = {what, ", early lane 2.25 samples further ahead"};
    deskew_line_up(early, 4'hF, phase, what);
    if (gain)
      deskew_gain(early);
    pop = deskew_marker_pop(8);
    wait_until_tick(pop + offset);
    now = tick_now();
    expect_leave(late, now, now + 80, 0);
    expect_realign(now, now + 90);
    lane_q_marker[late] = 1;
    deskew_result(gain, 32'h100 << late, what);
  endtask

  // With one late lane disabled, another late lane is disabled and enabled again 40 ticks into a marker
  // period, and the first is enabled while the lanes align, after the early lane may have started to
  // hold its next marker. The attempt starts again without a drop, with the early lane's marker waiting.
  task automatic deskew_enable(int early, int returning, int disabled, int enable_tick, bit gain, real phase);
    longint pop;
    longint now;
    string  what;
    logic [3:0] others;
    what = $sformatf("lane %0d 8 samples ahead, lane %0d enabled again, lane %0d enabled %0d ticks into the period",
                     early, returning, disabled, enable_tick);
    if (gain)
      what = {what, ", early lane 2.25 samples further ahead"};
    others = 4'hF & ~(4'h1 << disabled);
    set_enable(others);
    deskew_line_up(early, others, phase, what);
    if (gain)
      deskew_gain(early);
    set_enable(others & ~(4'h1 << returning));
    pop = deskew_marker_pop(48);
    wait_until_tick(pop + 40);
    now = tick_now();
    expect_realign(now, now + 90);
    set_enable(others);
    wait_until_tick(pop + enable_tick);
    set_enable(4'hF);
    deskew_result(gain, 0, what);
  endtask

  // The early lane and a late lane get a marker on a Q word in the same tick. The late lane starts the
  // realignment, and the early lane holds its marked word while the running lanes are waited for. It
  // must drop it rather than fill its buffer.
  task automatic deskew_two_framing(int early, int late, real phase);
    longint pop;
    longint now;
    string  what;
    what = $sformatf("lane %0d 8 samples ahead, framing errors on lanes %0d and %0d in one tick", early, early, late);
    deskew_line_up(early, 4'hF, phase, what);
    pop = deskew_marker_pop(8);
    wait_until_tick(pop + 30);
    now = tick_now();
    expect_leave(early, now, now + 80, 0);
    expect_leave(late, now, now + 80, 0);
    expect_realign(now, now + 90);
    lane_q_marker[early] = 1;
    lane_q_marker[late] = 1;
    deskew_result(0, (32'h100 << early) | (32'h100 << late), what);
  endtask

  task automatic deskew_after_realignment();
    deskew_early = -1;
    deskew_errors_before = 32'h1000;
    for (int offset = 27; offset <= 44; offset++) begin
      int early;
      early = (offset - 27) / 5;
      deskew_framing(early, (early + 1 + offset % 3) % 4, offset, 0, 0.37 + 2.03 * real'(early));
    end
    deskew_framing(1, 2, 40, 1, 3.37);
    deskew_framing(3, 0, 30, 1, 9.87);
    for (int gain = 0; gain < 2; gain++) begin
      for (int enable_tick = 115; enable_tick <= 122; enable_tick++) begin
        int early;
        early = (enable_tick - 115) / 2;
        deskew_enable(early, (early + 1) % 4, (early + 2) % 4, enable_tick, gain[0], 1.37 + 2.03 * real'(early));
      end
    end
    deskew_two_framing(1, 2, 5.37);
    deskew_two_framing(2, 0, 12.37);
    set_enable(4'hF);
  endtask

  // Lane clock stops

  // Pairs that a running lane can pop at a tick edge, those not popped before and written at least
  // the given number of core edges ahead of it
  function automatic int poppable(int lane, longint tick_number, int edges);
    int count;
    count = 0;
    for (longint index = lane_first[lane] + (tick_number - release_tick); index < pairs_written[lane]; index++) begin
      if (pair_write_cycle[lane][int'(index % DELIVERED_DEPTH)] + edges > tick_edge_cycle(tick_number))
        break;
      count++;
    end
    return count;
  endfunction

  // Elastic buffer at its empty limit. The leading lane runs eight samples ahead and its clock stops
  // for about as many samples as its buffer holds, on lanes 0, 2 and 3 at three phases. The pair writes
  // give the fewest entries left before a pop, or the tick at which the buffer is empty, and the next
  // stop is set from them so that the lane pops down to exactly its last entry and then runs empty. The
  // outputs must show the lane leave at exactly the empty tick, and never while an entry is left.
  // With +sync_jitter a write may reach the read side one edge late, so the buffer may also be found
  // empty at a tick that has an entry only by the first-edge count. The lane may then leave at any tick
  // that is empty by the count of one edge more, up to the first-edge empty tick, and it must leave by
  // that tick. A lane that keeps one entry written exactly four edges before each tick can leave at any
  // of them until the realignment.
  task automatic elastic_pause(int lane, int samples, output int lowest);
    longint now;
    longint stop_tick;
    longint predicted;
    int     available;
    bit     left;
    string  what;
    now = tick_now();
    expect_realign(now, now + 100);
    expect_leave(lane, now, now + 80, 0);
    stop_tick = tick_now() + 1;
    lane_clock_pause(lane, samples);
    #(lane_period * 12.0);

    // entries before each pop
    predicted = -1;
    lowest = 16;
    for (longint tick_number = stop_tick; tick_number <= stop_tick + samples + 2 && predicted < 0; tick_number++) begin
      available = poppable(lane, tick_number, POP_EDGES);
      if (available < lowest)
        lowest = available;
      if (available == 0)
        predicted = tick_number;
    end
    what = $sformatf("lane %0d stopped for %0d samples, fewest entries %0d", lane, samples, lowest);
    note($sformatf("%s, empty at tick %0d", what, predicted));

    // outputs
    for (int cycle = 0; cycle < 800 && burst_active; cycle++)
      @(posedge core_clk);
    checker_drain();
    left = leave_resolved[lane] >= 0;
    if (sync_jitter) begin
      if (left && (poppable(lane, leave_resolved[lane], POP_EDGES + 1) > 0
                   || (predicted >= 0 && leave_resolved[lane] > predicted)))
        fail($sformatf("%s: the outputs show the lane leave at tick %0d, which has %0d entries written five %s",
                       what, leave_resolved[lane], poppable(lane, leave_resolved[lane], POP_EDGES + 1),
                       "edges before it"));
      if (!left && predicted >= 0)
        fail($sformatf("%s: the lane does not leave, its buffer is empty at tick %0d", what, predicted));
    end else begin
      if (predicted >= 0 && leave_resolved[lane] != predicted)
        fail($sformatf("%s: the outputs show the lane leave at tick %0d, its buffer is empty at tick %0d", what,
                       leave_resolved[lane], predicted));
      if (predicted < 0 && left)
        fail($sformatf("%s: the outputs show the lane leave at tick %0d", what, leave_resolved[lane]));
      left = predicted >= 0;
    end
    wait_release(400, what);
    wait_ticks(20);
    if (left)
      check_errors(32'h1 << lane, 0, what);
    else
      check_errors(32'h2000, 0, what);
  endtask

  // With +sync_jitter a realignment can release the lanes a tick earlier or later than the one before,
  // which changes by one the entries that the leading lane holds. The next stop then follows the
  // entries held at a tick edge, so that it still ends at the last entry or one beyond.
  function automatic void follow_fill(int lane, inout int fill, inout int samples);
    int fill_now;
    if (!sync_jitter)
      return;
    fill_now = poppable(lane, tick_now(), POP_EDGES);
    samples = samples + fill_now - fill;
    fill = fill_now;
  endfunction

  task automatic elastic_empty();
    int  skews [4];
    real phases [4];
    int  samples;
    int  fill;
    int  lowest;
    int  last_entries;
    int  empties;
    last_entries = 0;
    empties = 0;
    for (int step = 0; step < 3; step++) begin
      int lane;
      lane = (step == 0) ? 0 : step + 1;
      for (int other = 0; other < 4; other++) begin
        skews[other] = 0;
        phases[other] = lane_phase[other];
      end
      skews[lane] = -8;
      phases[lane] = 0.37 + 5.1 * real'(lane);
      relock_lanes(4'hF, phases, skews);
      wait_release(400, $sformatf("lane %0d ahead", lane));
      wait_ticks(4 * lane);

      // A pause keeps the lane's place in the stream, so it is eight samples ahead again after each
      // realignment.
      samples = int'(pairs_written[lane] - lane_first[lane] - (tick_now() - release_tick)) - 2;
      fill = poppable(lane, tick_now(), POP_EDGES);
      elastic_pause(lane, samples, lowest);
      if (lowest == 0) begin
        empties++;
        samples--;
      end else begin
        if (lowest > 1) begin
          samples = samples + lowest - 1;
          follow_fill(lane, fill, samples);
          elastic_pause(lane, samples, lowest);
        end
        if (lowest == 1)
          last_entries++;
        samples++;
      end
      follow_fill(lane, fill, samples);
      elastic_pause(lane, samples, lowest);
      if (lowest == 0)
        empties++;
      else if (lowest == 1)
        last_entries++;
    end
    if (last_entries != 3 || empties != 3)
      fail($sformatf("bench: the stops reach the last entry %0d times and an empty buffer %0d times, not 3 and 3",
                     last_entries, empties));
    $display("empty limit: %0d stops down to the last entry, %0d stops that ran the buffer empty", last_entries,
             empties);
  endtask

  // Elastic buffer at its full limit on lanes 0 and 2, at other phases than the cases before. The write
  // side sees 16 entries for some lane cycles while the pops keep up, and the first pair that finds
  // 16 entries must end the lane's pops at exactly the tick that predict_full gives.
  task automatic elastic_full();
    int     skews [4];
    real    phases [4];
    longint leave_tick;
    longint leave_low;
    longint leave_high;
    for (int step = 0; step < 2; step++) begin
      int    lane;
      string what;
      lane = 2 * step;
      for (int other = 0; other < 4; other++) begin
        skews[other] = 0;
        phases[other] = lane_phase[other];
      end
      skews[lane] = -8;
      phases[lane] = 1.1 + 2.7 * real'(lane + 1);
      relock_lanes(4'hF, phases, skews);
      wait_release(400, $sformatf("lane %0d ahead", lane));
      if (!released[lane])
        fail($sformatf("lane %0d is not in the release that it leads", lane));
      lane_half[lane] = lane_period * 0.4875;

      // full by the write side's view
      full_cycles = 0;
      full_watch = lane;
      predict_full(lane, leave_tick, leave_low, leave_high);
      full_watch = -1;
      what = $sformatf("lane %0d full, %0d lane cycles at 16 entries", lane, full_cycles);
      note(what);
      wait_until_tick(leave_high + 4);
      checker_drain();
      if (leave_resolved[lane] < leave_low || leave_resolved[lane] > leave_high)
        fail($sformatf("%s: the outputs show the lane leave at tick %0d, the first full write gives %0d to %0d",
                       what, leave_resolved[lane], leave_low, leave_high));
      if (full_cycles < 4)
        fail($sformatf("bench: %s", what));
      restart_lane(lane, phases[lane], 0);
      wait_release(500, what);
      wait_ticks(30);
      check_errors(32'h10 << lane, 32'h3000 | (32'h101 << lane), what);
    end
  endtask

  task automatic run_clock_stop();
    int          skews [4];
    real         phases [4];
    longint      now;
    longint      leave_tick;
    longint      leave_low;
    longint      leave_high;
    longint      gap_index;
    longint      early_tick;
    bit          marker_found;
    logic [31:0] status;
    skews = '{0, 0, 0, 0};
    bring_up("general", "random", 7000, 16'h8421, 4'hF, skews);
    wait_ticks(40);

    // Lane 2 stopped while lane 0 relocks
    now = tick_now();
    expect_leave(2, now, now + 24, 0);
    lane_clock_stop(2);
    wait_ticks(200);
    read_value(REG_STATUS, status);
    if (status[3:0] !== 4'b1011 || status[6] !== 1'b0)
      fail($sformatf("lane 2 clock stopped: STATUS 0x%08x", status));
    check_errors(32'h4, 0, "long stop");
    for (int lane = 0; lane < 4; lane++)
      phases[lane] = lane_phase[lane];
    phases[0] = 5.5;
    relock_lanes(4'h1, phases, skews);
    wait_release(400, "lane 0 back while lane 2 is stopped");
    if (released !== 4'b1011)
      fail($sformatf("release with lane 2 stopped takes lanes %b", released));
    check_skew(0, 1, "release at the end of the window");
    wait_ticks(100);
    now = tick_now();
    expect_realign(now, now + 96);
    lane_clock_start(2, 9.3, 0);
    wait_release(400, "lane 2 back after its clock returned");
    if (released !== 4'b1111)
      fail($sformatf("release after lane 2 returned takes lanes %b", released));
    wait_ticks(40);
    check_errors(0, 32'h0400, "lane 2 back");

    // Short stops of the earliest lane
    for (int samples = 1; samples <= 10; samples++) begin
      int lane;
      lane = samples % 4;
      for (int other = 0; other < 4; other++) begin
        skews[other] = 0;
        phases[other] = lane_phase[other];
      end
      skews[lane] = -8;
      relock_lanes(4'hF, phases, skews);
      wait_release(400, "earliest lane set up");
      check_skew(7, 9, "earliest lane eight samples ahead");
      wait_ticks(20 + 3 * samples);
      now = tick_now();
      expect_realign(now, now + 80);
      if (samples >= 9)
        expect_leave(lane, now, now + 80, 0);
      lane_clock_pause(lane, samples);
      wait_release(400, $sformatf("after a stop of %0d samples", samples));
      check_skew(7, 9, "a pause keeps the lane eight samples ahead");
      wait_ticks(20);
      if (samples >= 9)
        check_errors(0, 32'h2000 | (32'h1 << lane), "stop of 9 or 10 samples");
      else
        check_errors(32'h2000, 0, $sformatf("stop of %0d samples", samples));
    end

    // Marker mismatch between lanes 1 and 3 alone. Lane 1 runs 8 samples ahead and loses 6 samples, so
    // it pops its next marker 6 ticks before lane 3, and both must stay in the running set until lane 3
    // has popped that marker as well.
    set_enable(4'b1010);
    wait_ticks(20);
    for (int lane = 0; lane < 4; lane++) begin
      skews[lane] = 0;
      phases[lane] = lane_phase[lane];
    end
    skews[1] = -8;
    relock_lanes(4'hF, phases, skews);
    wait_release(400, "lanes 1 and 3");
    if (released !== 4'b1010)
      fail($sformatf("release with lanes 1 and 3 enabled takes lanes %b", released));
    wait_ticks(20);
    now = tick_now();
    expect_realign(now, now + 100);
    lane_clock_pause(1, 6);
    gap_index = delivered_count[1];
    marker_found = 0;
    while (!marker_found) begin
      @(posedge core_clk);
      for (longint index = gap_index; index < delivered_count[1] && !marker_found; index++) begin
        if (delivered_marker[1][index % DELIVERED_DEPTH]) begin
          marker_found = 1;
          early_tick = release_tick + index - lane_first[1];
        end
      end
    end
    note($sformatf("lane 1 pops its marker at tick %0d, 6 ticks before lane 3", early_tick));
    wait_until_tick(early_tick + 3);
    read_value(REG_STATUS, status);
    if (status[3:0] !== 4'b1010)
      fail($sformatf("lane 3 has not popped the mismatched marker yet: STATUS running lanes %b", status[3:0]));
    wait_release(400, "after the mismatch of lanes 1 and 3");
    wait_ticks(20);
    check_errors(32'h2000, 0, "mismatch of lanes 1 and 3");
    now = tick_now();
    expect_realign(now, now + 90);
    set_enable(4'hF);
    wait_release(400, "every lane enabled again");
    wait_ticks(20);
    check_errors(0, 0, "every lane enabled again");

    // Lane 0 slightly fast. It runs 8 samples ahead of the others, so its buffer gains one entry about
    // every 40 ticks, and the first pair that finds 16 entries must be the first one dropped.
    for (int lane = 0; lane < 4; lane++) begin
      skews[lane] = 0;
      phases[lane] = lane_phase[lane];
    end
    skews[0] = -8;
    relock_lanes(4'hF, phases, skews);
    wait_release(400, "lane 0 ahead");
    check_skew(7, 9, "lane 0 eight samples ahead");
    if (!released[0])
      fail("lane 0 is not in the release that it leads");
    lane_half[0] = lane_period * 0.4875;
    predict_full(0, leave_tick, leave_low, leave_high);
    wait_until_tick(leave_high + 4);
    restart_lane(0, phases[0], 0);
    wait_release(500, "after lane 0 overflowed");
    wait_ticks(30);
    check_errors(32'h10, 32'h3101, "lane 0 full");

    // Fast lane clock
    now = tick_now();
    expect_leave(1, now, now + 60, 0);
    expect_realign(now, now + 200);
    lane_half[1] = lane_period * 0.3;
    wait_ticks(50);
    for (int lane = 0; lane < 4; lane++) begin
      skews[lane] = 0;
      phases[lane] = lane_phase[lane];
    end
    restart_lane(1, phases[1], 0);
    wait_release(500, "after the fast clock");
    wait_ticks(30);
    check_errors(32'h20, 32'h3202, "fast lane clock");

    elastic_empty();
    elastic_full();
  endtask

  // Segments

  task automatic owned_bank_access(int bank_number);
    logic [31:0] data;
    bit          error;
    write_ok(REG_TABLE_DATA_HIGH, 32'hA5A5_0001);
    write_ok(REG_TABLE_ADDRESS, 32'(bank_number << 8) | 32'h5);
    write_refused(REG_TABLE_DATA_LOW, 32'h1234_5678, "table write to the bank the loader owns");
    read_expect(REG_TABLE_ADDRESS, 32'(bank_number << 8) | 32'h5, '1, "refused table write");
    apb_read(REG_TABLE_DATA_LOW, data, error);
    if (!error || data !== 0)
      fail($sformatf("table read of the owned bank: PSLVERR %0d, data 0x%08x", error, data));
    write_ok(REG_TABLE_ADDRESS, 32'((1 - bank_number) << 8));
    read_expect(REG_TABLE_DATA_HIGH, 32'hA5A5_0001, '1, "refused table read loads nothing");
  endtask

  task automatic check_table_word(int bank_number, int index);
    logic [31:0] low;
    logic [31:0] high;
    write_ok(REG_TABLE_ADDRESS, 32'(bank_number << 8 | index));
    read_value(REG_TABLE_DATA_LOW, low);
    read_value(REG_TABLE_DATA_HIGH, high);
    if ({high, low} !== dte_tb_model::bank[bank_number][index])
      fail($sformatf("table word %0d of bank %0d reads %016x, written %016x", index, bank_number, {high, low},
                     dte_tb_model::bank[bank_number][index]));
    read_expect(REG_TABLE_ADDRESS, 32'(bank_number << 8 | ((index + 1) & 255)), '1, "table read steps the word");
  endtask

  task automatic run_segments();
    int          skews [4];
    logic [31:0] status;
    logic [31:0] count;
    longint      boundary;
    longint      commit_edge;
    int          owned;
    int          early;
    int          late;
    skews = '{0, 1, 2, 0};
    bring_up("segments", "random", 1234, 16'h1248, 4'hF, skews);
    wait_ticks(150);
    write_refused(REG_LOADER_CONTROL, LOADER_START | 32'h2, "START while the loader plays");
    read_expect(REG_STATUS, 32'h0000_A000, 32'h0003_E000, "playing bank 0");
    owned_bank_access(0);
    for (int index = 0; index < 8; index++)
      check_table_word(1, index);

    // SWAP around the staging
    early = 0;
    late = 0;
    for (int step = 0; step < 14; step++) begin
      int     offset;
      longint setup_cycle;
      longint done_cycle;
      logic [31:0] written;
      bit     error;
      bit     completed;
      offset = -30 + 4 * step + step % 3;
      boundary = -1;
      while (boundary < 0) begin
        model_sync();
        if (dte_tb_model::commit_tick - tick_now() >= 13)
          boundary = dte_tb_model::commit_tick;
        else if (dte_tb_model::commit_tick + dte_tb_model::staged_duration - tick_now() >= 13)
          boundary = dte_tb_model::commit_tick + dte_tb_model::staged_duration;
        else
          wait_ticks(4);
      end
      owned = owned_now();
      commit_edge = tick_edge_cycle(boundary);
      while (core_cycle < commit_edge + offset - 12)
        @(posedge core_clk);
      apb_transfer(0, 1, REG_LOADER_CONTROL, LOADER_SWAP, 0, written, error, completed);
      setup_cycle = apb_setup_cycle;
      done_cycle = apb_done_cycle;
      if (error || !completed)
        fail("SWAP refused");
      wait_until_tick(boundary + 7);
      read_value(REG_STATUS, status);
      model_sync();
      if (dte_tb_model::tick <= boundary)
        fail("bench: the model is not past the swept boundary");
      note($sformatf("SWAP around commit %0d: setup %0d done %0d cycles from its edge, STATUS 0x%08x",
                     boundary, setup_cycle - commit_edge, done_cycle - commit_edge, status));
      if (int'(status[14]) != owned && status[16] == 1'b0) begin
        add_swap(boundary);
        early++;
        if (setup_cycle > commit_edge + 3)
          fail($sformatf("SWAP written %0d cycles after the commit commit_edge reaches the next boundary",
                         setup_cycle - commit_edge));
      end else if (int'(status[14]) == owned && status[16] == 1'b1) begin
        add_swap(dte_tb_model::commit_tick);
        late++;
        if (done_cycle < commit_edge - 6)
          fail($sformatf("SWAP done %0d cycles count_before the commit commit_edge waits a segment", commit_edge - done_cycle));
      end else begin
        fail($sformatf("STATUS 0x%08x after a SWAP: owned bank and pending bit disagree", status));
      end
      wait_until_tick(boundary + 70);
      model_sync();
      owned = owned_now();
      read_expect(REG_STATUS, 32'(owned << 14) | 32'h0000_A000, 32'h0003_E000, "after a swap");
      if (step % 4 == 0)
        owned_bank_access(owned);
      if (step % 4 == 1) begin
        write_ok(REG_TABLE_ADDRESS, 32'((1 - owned) << 8 | 3));
        write_ok(REG_TABLE_DATA_HIGH, dte_tb_model::bank[1 - owned][3][63:32]);
        write_ok(REG_TABLE_DATA_LOW, dte_tb_model::bank[1 - owned][3][31:0] ^ 32'h0000_0800);
        dte_tb_model::bank[1 - owned][3] = dte_tb_model::bank[1 - owned][3] ^ 64'h0000_0800;
        check_table_word(1 - owned, 3);
      end
    end
    if (early == 0 || late == 0)
      fail($sformatf("the SWAP sweep reached %0d next and %0d later boundaries", early, late));

    // SWAP while one is pending
    boundary = -1;
    while (boundary < 0) begin
      model_sync();
      if (dte_tb_model::commit_tick - tick_now() >= 25)
        boundary = dte_tb_model::commit_tick;
      else
        wait_until_tick(dte_tb_model::commit_tick + 7);
    end
    owned = owned_now();
    note($sformatf("two SWAPs before commit %0d, bank %0d owned, model at tick %0d commit %0d staged %0d swaps %0d",
                   boundary, owned, dte_tb_model::tick, dte_tb_model::commit_tick, dte_tb_model::staged_duration,
                   dte_tb_model::swap_count));
    write_ok(REG_LOADER_CONTROL, LOADER_SWAP);
    write_ok(REG_LOADER_CONTROL, LOADER_SWAP);
    read_expect(REG_STATUS, 32'(owned << 14) | 32'h0001_A000, 32'h0003_E000, "two SWAPs pending");
    add_swap(boundary);
    wait_until_tick(boundary + 100);
    model_sync();
    read_expect(REG_STATUS, 32'((1 - owned) << 14) | 32'h0000_A000, 32'h0003_E000, "after two SWAPs");

    // STOP and START_TICK cases
    note("STOP");
    stop_play();
    wait_ticks(20);
    read_expect(REG_STATUS, 0, 32'h0003_E000, "after STOP");
    for (int index = 0; index < 8; index++) begin
      check_table_word(0, index);
      check_table_word(1, index);
    end
    write_ok(REG_LOADER_CONTROL, LOADER_SWAP);
    read_expect(REG_STATUS, 0, 32'h0003_E000, "SWAP with no bank owned");
    read_value(REG_TICK_COUNT, count);
    write_ok(REG_START_TICK, count + 32'h7FFF_0000);
    write_ok(REG_LOADER_CONTROL, LOADER_START);
    wait_ticks(40);
    read_expect(REG_STATUS, 32'h0002_8000, 32'h0003_C000, "START_TICK half a wrap ahead");
    stop_play();
    wait_ticks(20);
    read_expect(REG_STATUS, 0, 32'h0003_E000, "STOP of a pending start");
    set_route(16'h0000);
    wait_ticks(10);
    read_value(REG_TICK_COUNT, count);
    write_ok(REG_START_TICK, count - 32'd5);
    write_ok(REG_LOADER_CONTROL, LOADER_START | 32'h2);
    wait_ticks(12);
    read_expect(REG_STATUS, 32'h0000_E000, 32'h0003_E000, "START_TICK in the past");
    stop_play();
    wait_ticks(20);
    set_route(16'h1248);

    // Three commands in one write
    note("START bank 1");
    start_play(1, 60);
    wait_ticks(100);
    read_value(REG_TICK_COUNT, count);
    write_ok(REG_START_TICK, count + 50);
    note("STOP, START and SWAP");
    stop_from = tick_now() - 3;
    stop_until = tick_now() + 10;
    stop_resolved = -1;
    stop_done = 0;
    write_ok(REG_LOADER_CONTROL, LOADER_STOP | LOADER_START | LOADER_SWAP);
    model_start(0, longint'(count) + 50, 1);
    wait_ticks(200);
    model_sync();
    read_expect(REG_STATUS, 32'h0000_E000, 32'h0003_E000, "STOP, START and SWAP in one write");
    wait_ticks(100);
    check_errors(0, 0, "segments");
  endtask

  // Delay limits

  task automatic run_limits();
    int     skews [4];
    longint start;
    skews = '{0, 0, 1, 0};
    bring_up("limits", "random", 300000, 16'h8421, 4'hF, skews);
    start = start_tick_value;
    wait_until_tick(start + 300);
    check_limits("early");
    wait_until_tick(start + 700);
    check_limits("both ends held");
    wait_until_tick(start + 2460);
    clear_limits(16'hFFFF);
    wait_until_tick(start + 2500);
    check_limits("after the rates turn");
    wait_until_tick(start + 2850);
    clear_limits(16'hFFFF);
    check_limits("paths in place");

    // Path 1 of every lane is still held at delay 0, and a stopped path reports no limit
    stop_play();
    wait_ticks(20);
    clear_limits(16'hFFFF);
    wait_ticks(10);
    check_limits("paths stopped at a limit");
    check_errors(0, 0, "limits");
  endtask

  // APB accesses

  task automatic run_apb();
    int          skews [4];
    real         phases [4];
    logic [31:0] data;
    logic [31:0] count;
    bit          error;
    skews = '{0, 2, 1, 0};
    random_phases(phases);
    power_on(phases, skews);
    checker_drain();
    check_reset_values("after power-on");

    // Register widths
    write_ok(REG_LANE_ENABLE, '1);
    read_expect(REG_LANE_ENABLE, 32'hF, '1, "LANE_ENABLE width");
    write_ok(REG_LANE_ENABLE, 0);
    write_ok(REG_CARRIER_RATIO, '1);
    read_expect(REG_CARRIER_RATIO, 32'h00FF_FFFF, '1, "CARRIER_RATIO width");
    write_ok(REG_ROUTE, '1);
    read_expect(REG_ROUTE, 32'h0000_FFFF, '1, "ROUTE width");
    write_ok(REG_ROUTE, 32'h8421);
    write_ok(REG_START_TICK, 32'hDEAD_BEEF);
    read_expect(REG_START_TICK, 32'hDEAD_BEEF, '1, "START_TICK");
    write_ok(REG_TABLE_ADDRESS, '1);
    read_expect(REG_TABLE_ADDRESS, 32'h1FF, '1, "TABLE_ADDRESS width");
    write_ok(REG_TABLE_DATA_HIGH, 32'hCAFE_F00D);
    read_expect(REG_TABLE_DATA_HIGH, 32'hCAFE_F00D, '1, "TABLE_DATA_HIGH");
    read_expect(REG_TABLE_ADDRESS, 32'h100, '1, "reading TABLE_DATA_HIGH steps the word within its bank");
    read_expect(REG_LOADER_CONTROL, 0, '1, "LOADER_CONTROL reads 0");

    // Writes to read-only registers
    apb_write(REG_ID, 0, error);
    apb_write(REG_SKEW, '1, error);
    apb_write(REG_RELEASE_TICK, '1, error);
    apb_write(REG_STATUS, '1, error);
    read_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    read_expect(REG_SKEW, 0, '1, "SKEW after a write");
    read_expect(REG_RELEASE_TICK, 0, '1, "RELEASE_TICK after a write");

    // Addresses off the map
    for (int index = 0; index < 7; index++) begin
      logic [11:0] address;
      address = (index == 0) ? 12'h024 : (index == 1) ? 12'h028 : (index == 2) ? 12'h02C :
                (index == 3) ? 12'h048 : (index == 4) ? 12'h100 : (index == 5) ? 12'hFFC : 12'h006;
      apb_write(address, '1, error);
      if (!error)
        fail($sformatf("write to 0x%03x, not in the map, ends without PSLVERR", address));
      apb_read(address, data, error);
      if (!error || data !== 0)
        fail($sformatf("read of 0x%03x, not in the map: PSLVERR %0d, data 0x%08x", address, error, data));
    end
    read_expect(REG_LANE_ENABLE, 0, '1, "after accesses off the map");
    read_expect(REG_CARRIER_RATIO, 32'h00FF_FFFF, '1, "after accesses off the map");
    read_expect(REG_ROUTE, 32'h8421, '1, "after accesses off the map");
    read_expect(REG_START_TICK, 32'hDEAD_BEEF, '1, "after accesses off the map");

    // Back-to-back accesses
    // Each setup phase follows the previous access phase at once, so the previous acknowledge is still
    // seen at the setup edge. The core_clk phase there changes from one access to the next, and in
    // several of them the request must wait two pclk edges, which a request that rises while the
    // acknowledge is still seen cuts to one.
    begin
      longint      held_before;
      logic [31:0] value;
      bit          completed;
      held_before = timing_held_two;
      for (int index = 0; index < 8; index++) begin
        value = 32'hA5C3_0F00 ^ (32'h0101_0101 * index);
        apb_transfer(0, 1, REG_START_TICK, value, 1, data, error, completed);
        if (!completed || error)
          fail("a back-to-back write did not complete with OKAY");
        apb_transfer(0, 0, REG_START_TICK, 0, 1, data, error, completed);
        if (!completed || error || data !== value)
          fail($sformatf("a back-to-back read of START_TICK returns 0x%08x, expected 0x%08x", data, value));
      end
      for (int index = 0; index < 2; index++) begin
        apb_transfer(0, 0, REG_TABLE_DATA_LOW, 0, 1, data, error, completed);
        if (!completed || error)
          fail("a back-to-back table read did not complete with OKAY");
      end
      if (timing_held_two == held_before)
        fail("no back-to-back access held its request two pclk edges past the setup edge");
    end

    // Carrier ratio rule
    set_ratio(5000);
    for (int index = 0; index < 256; index++)
      bank_words[index] = table_image[index];
    write_table(0, bank_words, used_words(bank_words));
    bank_words[0] = 64'h0000_0000_0000_00C8;
    for (int index = 0; index < 17; index++)
      bank_words[index + 1] = table_image[index];
    bank_words[1][63] = 1'b1;
    write_table(1, bank_words, 18);
    read_value(REG_TICK_COUNT, count);
    write_ok(REG_START_TICK, count + 300);
    write_ok(REG_LOADER_CONTROL, LOADER_START);
    model_start(0, longint'(count) + 300);
    write_refused(REG_CARRIER_RATIO, 6000, "a start is pending");
    set_enable(4'hF);
    wait_release(500, "start-up");
    read_expect(REG_CARRIER_RATIO, 5000, '1, "refused ratio write");
    wait_until_tick(longint'(count) + 320);
    write_refused(REG_CARRIER_RATIO, 6000, "paths are active");
    stop_play();
    wait_ticks(30);
    model_sync();
    set_ratio(7000);
    read_expect(REG_CARRIER_RATIO, 7000, '1, "ratio with every path off");
    start_play(1, 40);
    wait_ticks(60);
    write_refused(REG_CARRIER_RATIO, 6000, "records staged, every path off");
    wait_ticks(200);
    write_refused(REG_CARRIER_RATIO, 6000, "paths active after the staged births");
    stop_play();
    wait_ticks(30);
    model_sync();
    set_ratio(9000);
    start_play(0, 40);
    wait_ticks(150);

    // W1C against new framing errors
    for (int step = 0; step < 8; step++) begin
      longint now;
      longint raised;
      longint setup_cycle;
      longint done_cycle;
      logic [31:0] value;
      now = tick_now();
      expect_leave(1, now, now + 80, 0);
      expect_realign(now, now + 90);
      frame_error_cycle[1] = -1;
      lane_slip[1] = 1;
      while (frame_error_cycle[1] < 0)
        @(posedge core_clk);
      raised = frame_error_cycle[1];
      repeat (step)
        @(posedge core_clk);
      write_ok(REG_ERRORS, 32'h0200);
      setup_cycle = apb_setup_cycle;
      done_cycle = apb_done_cycle;
      read_value(REG_ERRORS, value);
      if (value[9] !== 1'b1 && raised + 2 > done_cycle)
        fail("a framing error raised after the W1C write was lost");
      if (value[9] === 1'b1 && raised + 20 < setup_cycle)
        fail("W1C did not clear a framing error raised count_before it");
      wait_release(400, "after a framing error");
      wait_ticks(10);
      write_ok(REG_ERRORS, 32'h0000);
      check_errors(0, 32'h0200, "framing error");
    end
  endtask

  // Full scale

  task automatic run_fullscale();
    int     skews [4];
    longint largest;
    longint clipped;
    skews = '{0, 0, 0, 1};
    bring_up("fullscale", "fullscale", 448, 16'h842F, 4'hF, skews);
    largest = 0;
    clipped = 0;
    for (int round = 0; round < 1200; round++) begin
      wait_ticks(1);
      for (int lane = 0; lane < 4; lane++) begin
        longint value;
        value = sum_ring_q[(dte_tb_model::tick - 1) % SUM_DEPTH][lane];
        if (value < 0)
          value = -value;
        if (value > largest)
          largest = value;
        if (value > 32767)
          clipped++;
      end
    end
    checker_drain();
    if (largest < 200000 || clipped == 0)
      fail($sformatf("full-scale run reached lane sums of %0d only", largest));
    check_limits("full scale");
    check_errors(0, 0, "full scale");
    checker_drain();
    if (flag_reads_set == 0)
      fail("full scale: no ERRORS read had a saturation flag due");
  endtask

  // Lane enables, routes and framing

  task automatic run_lanes();
    int          skews [4];
    logic [31:0] status;
    longint      now;
    skews = '{0, 1, 3, 0};
    bring_up("general", "random", 7000, 16'h8425, 4'b1011, skews);
    if (released !== 4'b1011)
      fail($sformatf("start with lane 2 disabled releases lanes %b", released));
    read_expect(REG_STATUS, 32'h0000_3FFB, 32'h0000_3FFF, "lane 2 disabled with traffic");

    // TICK_COUNT read in every cycle of a tick, each read checked against the tick grid. With
    // +sync_jitter the access cycles move at random, and the reads go on until each cycle of a tick has
    // had one, up to 64.
    begin
      logic [31:0] count;
      bit          phase_seen [TICK_CYCLES];
      phase_seen = '{default: 0};
      for (int index = 0; index < (sync_jitter ? 64 : 16); index++) begin
        read_value(REG_TICK_COUNT, count);
        phase_seen[int'((apb_access_cycle - reset_end_cycle) % TICK_CYCLES)] = 1;
        if (sync_jitter && phase_seen.and())
          break;
      end
      for (int phase = 0; phase < TICK_CYCLES; phase++)
        if (!phase_seen[phase])
          fail($sformatf("no TICK_COUNT read fell in cycle %0d of a tick", phase));
    end
    wait_ticks(100);

    now = tick_now();
    expect_realign(now, now + 90);
    set_enable(4'hF);
    wait_release(400, "lane 2 enabled late");
    wait_ticks(60);

    set_enable(4'b0111);
    wait_ticks(60);
    read_value(REG_STATUS, status);
    if (status[3:0] !== 4'b0111)
      fail($sformatf("lane 3 disabled: STATUS running lanes %b", status[3:0]));
    check_errors(0, 0, "lane 3 disabled");

    set_route(16'h1248);
    wait_ticks(40);
    set_route(16'h0000);
    wait_ticks(30);
    set_route(16'hFFFF);
    wait_ticks(30);
    set_route(16'h3C5A);
    wait_ticks(30);

    now = tick_now();
    expect_leave(1, now, now + 80, 0);
    expect_realign(now, now + 90);
    lane_slip[1] = 1;
    wait_release(400, "after a framing error");
    wait_ticks(40);
    check_errors(32'h0200, 0, "framing error");

    now = tick_now();
    expect_realign(now, now + 90);
    set_enable(4'hF);
    set_route(16'h8421);
    wait_release(400, "lane 3 enabled again");
    wait_ticks(60);
    check_errors(0, 0, "lanes");
  endtask

  // Special cases

  // Register access with test_mode high, where every reset comes straight from its pin
  task automatic special_test_mode();
    int  skews [4];
    real phases [4];
    skews = '{0, 0, 0, 0};
    random_phases(phases);
    test_mode = 1;
    power_on(phases, skews);
    read_expect(REG_ID, ID_VALUE, '1, "test mode");
    write_ok(REG_ROUTE, 32'h1248);
    read_expect(REG_ROUTE, 32'h1248, '1, "ROUTE in test mode");
    write_ok(REG_START_TICK, 32'h0F0F_1234);
    read_expect(REG_START_TICK, 32'h0F0F_1234, '1, "START_TICK in test mode");
    test_mode = 0;
  endtask

  // A framing error on every lane that the lanes run leaves out
  task automatic special_framing();
    longint now;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 1)
        continue;
      now = tick_now();
      expect_leave(lane, now, now + 80, 0);
      expect_realign(now, now + 90);
      lane_slip[lane] = 1;
      wait_release(400, $sformatf("after a framing error on lane %0d", lane));
      wait_ticks(40);
      check_errors(32'h100 << lane, 0, $sformatf("framing error on lane %0d", lane));
    end
  endtask

  // One pair dropped on lane 1, then a reset of lane 1 alone. The dropped pair leaves the overflow
  // toggle high, and its reset must not count as another full buffer.
  task automatic special_full_then_reset();
    int     skews [4];
    real    phases [4];
    longint leave_tick;
    longint leave_low;
    longint leave_high;
    for (int lane = 0; lane < 4; lane++) begin
      skews[lane] = 0;
      phases[lane] = lane_phase[lane];
    end
    skews[1] = -8;
    relock_lanes(4'hF, phases, skews);
    wait_release(400, "lane 1 ahead");
    if (!released[1])
      fail("lane 1 is not in the release that it leads");
    lane_half[1] = lane_period * 0.4875;
    predict_full(1, leave_tick, leave_low, leave_high);
    wait_until_tick(leave_high + 4);
    restart_lane(1, phases[1], 0);
    wait_release(500, "after lane 1 overflowed");
    wait_ticks(30);
    check_errors(32'h20, 32'h3202, "lane 1 full");

    skews[1] = 0;
    relock_lanes(4'h2, phases, skews);
    wait_release(400, "lane 1 back after its reset");
    wait_ticks(60);
    check_errors(0, 32'h3202, "lane 1 reset after a full buffer");
  endtask

  // Releases at the end of the skew window, with lane 2 stopped and lane 0 relocked 1 to 3 samples
  // late. The controller then reports the skew it measured at the last arrival, and the three delays
  // put that arrival at both parities of the judgement count.
  task automatic special_window_skew();
    int     skews [4];
    real    phases [4];
    longint now;
    now = tick_now();
    expect_leave(2, now, now + 24, 0);
    lane_clock_stop(2);
    wait_ticks(200);
    check_errors(32'h4, 0, "lane 2 stopped");
    for (int late = 1; late <= 3; late++) begin
      for (int lane = 0; lane < 4; lane++) begin
        skews[lane] = 0;
        phases[lane] = lane_phase[lane];
      end
      skews[0] = late;
      relock_lanes(4'h1, phases, skews);
      wait_release(400, $sformatf("lane 0 back %0d samples late while lane 2 is stopped", late));
      if (released !== 4'b1011)
        fail($sformatf("release with lane 2 stopped takes lanes %b", released));
      check_skew(late - 1, late + 1, $sformatf("lane 0 %0d samples late, release at the end of the window", late));
      wait_ticks(60);
    end
    now = tick_now();
    expect_realign(now, now + 96);
    lane_clock_start(2, 9.3, 0);
    wait_release(400, "lane 2 back after its clock returned");
    if (released !== 4'b1111)
      fail($sformatf("release after lane 2 returned takes lanes %b", released));
    wait_ticks(40);
    check_errors(0, 32'h3407, "lane 2 back");
  endtask

  // More than 4,096 ticks after one release, which takes the history fill counter past its saturation.
  // The derivative plays its own table from the release (table_long_4k), whose second commit lands
  // after 3,000 ticks and moves path 0 by 2,048 samples.
  logic [63:0] long_image [512];

  task automatic special_long_run();
    int  skews [4];
    real phases [4];
    for (int lane = 0; lane < 4; lane++) begin
      skews[lane] = 0;
      phases[lane] = lane_phase[lane];
    end
    if (HISTORY_SIZE == 4096) begin
      $readmemh("tests/cases/table_long_4k.hex", long_image);
      for (int index = 0; index < 256; index++)
        bank_words[index] = long_image[index];
      if (used_words(bank_words) == 0)
        fail("tests/cases/table_long_4k.hex is missing; run python3 model/make_cases.py");
      write_table(1, bank_words, used_words(bank_words));
      stop_play();
      wait_ticks(20);
    end
    relock_lanes(4'hF, phases, skews);
    wait_release(400, "before the long run");
    if (HISTORY_SIZE == 4096)
      start_play(1, 40);
    wait_ticks(4200);
    checker_drain();
    check_errors(0, 0, "long run");
  endtask

  // Lane 0 stopped just after the pair of a marker, so that it pops that marker last and then runs
  // empty. The held marker is gone with the pop, and the other lanes must run on.
  task automatic special_marker_last();
    longint now;
    real    phase;
    phase = lane_phase[0];
    wait_before_marker(0, 0);
    repeat (3)
      @(posedge lane_clock[0]);
    now = tick_now();
    expect_leave(0, now, now + 40, 0);
    lane_clock_stop(0);
    wait_ticks(200);
    check_errors(32'h1, 0, "lane 0 stopped after a marker");
    now = tick_now();
    expect_realign(now, now + 96);
    lane_clock_start(0, phase, 0);
    wait_release(400, "lane 0 back after its clock returned");
    if (released !== 4'b1111)
      fail($sformatf("release after lane 0 returned takes lanes %b", released));
    wait_ticks(40);
    check_errors(0, 32'h3107, "lane 0 back");
  endtask

  task automatic run_special();
    int skews [4];
    special_test_mode();
    skews = '{0, 1, 2, 0};
    bring_up("general", "random", 7000, 16'h8421, 4'hF, skews);
    wait_ticks(40);
    special_marker_last();
    special_framing();
    special_full_then_reset();
    special_window_skew();
    special_long_run();
  endtask

  // Saturation

  localparam int EVENT_NONE = 0;
  localparam int EVENT_CLIP = 1;
  localparam int EVENT_EDGES = 2;

  // Events of lanes_saturation.hex, one every 16 samples: the block of 128 samples that holds a sample
  // names the stream, and the sample's place in the block the event (model/make_cases.py).
  function automatic int event_kind(longint sample);
    case (int'(sample % 128))
      8, 40, 72, 88, 104: return EVENT_CLIP;
      24, 56: return EVENT_EDGES;
      default: return EVENT_NONE;
    endcase
  endfunction

  function automatic int event_stream(longint sample);
    return int'((sample / 128) % 4);
  endfunction

  // At zero delay the strobe of tick t carries the sample popped at tick t - 1.
  function automatic longint sample_strobe_cycle(longint sample);
    return tick_edge_cycle(release_tick + sample + 1 - release_marker_sample) + FIRST_STROBE_CYCLES;
  endfunction

  // First sample at least 24 samples ahead of the one popped now with the given place in its block
  function automatic longint sample_ahead(int place, int period);
    longint sample;
    sample = release_marker_sample + tick_now() - release_tick + 24;
    return sample + (place - sample % period + period) % period;
  endfunction

  // Starts an access at the first pclk edge that puts its access cycle in [low, high] and returns
  // that cycle, or -1 when the window passes first. The request rises at the setup edge only when
  // the previous acknowledge has gone, so the bus is left idle for three pclk periods first.
  task automatic timed_transfer(bit write, logic [11:0] address, logic [31:0] data, longint low, longint high,
                                output longint access_cycle, output logic [31:0] read_data);
    longint predicted;
    bit     error;
    bit     completed;
    access_cycle = -1;
    repeat (3)
      @(posedge pclk);
    forever begin
      @(posedge pclk);
      #1;
      predicted = core_edges_before($realtime - 1.0 + PCLK_PERIOD) + ACCESS_CORE_EDGES;
      if (predicted > high)
        return;
      if (predicted >= low)
        break;
    end
    apb_transfer(0, write, address, data, 1, read_data, error, completed);
    if (!completed || error)
      fail($sformatf("timed access to 0x%03x did not complete with OKAY", address));
    else if (!access_may_be(predicted) && !(sync_jitter && access_may_be(predicted + 1)))
      fail($sformatf("timed access to 0x%03x taken in cycle %0d, not %0d", address, apb_access_cycle, predicted));
    access_cycle = apb_access_cycle;
  endtask

  // A timed access that must land in its window aims one cycle short of its end with +sync_jitter,
  // where it may be taken one cycle after the cycle aimed at. A window of one cycle is then hit less
  // often, so the writes between strobes get three times the attempts.
  function automatic int late_edges();
    return sync_jitter ? 1 : 0;
  endfunction

  // With +sync_jitter, whether the last access may have been taken in a cycle or later
  function automatic bit taken_from(longint cycle);
    for (longint late = cycle; late < apb_access_cycle + 16; late++)
      if (sync_jitter && access_may_be(late))
        return 1;
    return 0;
  endfunction

  // With +sync_jitter, whether a later access cycle of the last access reads these clip bits, where
  // the clip of the strobe in strobe_cycle shows from 1 to 4 cycles after it
  function automatic bit clip_read_late(logic [31:0] bits, longint strobe_cycle, logic [31:0] clip);
    for (int index = 1; index < 16; index++)
      if (sync_jitter && apb_access_choices[index]
          && bits === ((apb_access_cycle + index > strobe_cycle && apb_access_cycle + index <= strobe_cycle + 4) ? clip : 0))
        return 1;
    return 0;
  endfunction

  task automatic clear_flags();
    write_ok(REG_ERRORS, SATURATION_FLAGS);
  endtask

  task automatic clear_flags_after(longint sample);
    while (core_cycle < sample_strobe_cycle(sample) + 8)
      @(posedge core_clk);
    clear_flags();
  endtask

  // Reads ERRORS after each of count events and clears the flags again. A clip raises its stream's
  // flag when both of the stream's lanes are enabled, and nothing else raises a flag.
  task automatic saturation_events(int count, logic [3:0] enabled, string what);
    longint      sample;
    logic [31:0] value;
    logic [31:0] expected;
    int          stream;
    sample = sample_ahead(8, 16);
    clear_flags_after(sample - 16);
    for (int index = 0; index < count; index++) begin
      stream = event_stream(sample);
      expected = 0;
      if (event_kind(sample) == EVENT_CLIP && enabled[stream] && enabled[(stream + 1) % 4])
        expected = 32'h1 << (SATURATION_BIT + stream);
      while (core_cycle < sample_strobe_cycle(sample) + 8)
        @(posedge core_clk);
      read_value(REG_ERRORS, value);
      if ((value & SATURATION_FLAGS) !== expected)
        fail($sformatf("%s: sample %0d of block %0d: ERRORS reads 0x%08x, flags 0x%08x expected", what,
                       sample % 128, (sample / 128) % 4, value, expected));
      if ((value & SATURATION_FLAGS) != 0)
        write_ok(REG_ERRORS, value & SATURATION_FLAGS);
      sample += 16;
    end
  endtask

  // W1C writes in the cycle before the strobed cycle of a clip, in it and in the cycle after it. The
  // flag is set at the edge that ends the strobed cycle, so only the last write clears it.
  task automatic saturation_clear_against_set();
    longint      sample;
    longint      strobe;
    longint      cycle;
    logic [31:0] value;
    bit          done [3];
    int          offset;
    done = '{default: 0};
    sample = sample_ahead(8, 32);
    for (int attempt = 0; attempt < 30 && !(done[0] && done[1] && done[2]); attempt++) begin
      strobe = sample_strobe_cycle(sample);
      while (core_cycle < strobe - 24)
        @(posedge core_clk);
      for (offset = 0; offset < 3 && done[offset]; offset++)
        ;
      timed_transfer(1, REG_ERRORS, SATURATION_FLAGS, strobe - 1 + offset, strobe + 1, cycle, value);
      if (cycle >= 0) begin
        offset = int'(cycle - strobe + 1);
        done[offset] = 1;
        read_value(REG_ERRORS, value);
        note($sformatf("W1C %0d cycles from the strobe of a clip on stream %0d: ERRORS 0x%08x", offset - 1,
                       event_stream(sample), value));
        if (value[SATURATION_BIT + event_stream(sample)] !== (offset < 2)
            && !(value[SATURATION_BIT + event_stream(sample)] === 1'b0 && taken_from(strobe + 1)))
          fail($sformatf("W1C in cycle %0d of a clip's strobed cycle %0d: ERRORS reads 0x%08x", cycle, strobe, value));
        clear_flags();
      end
      sample += 32;
    end
    if (!(done[0] && done[1] && done[2]))
      fail($sformatf("W1C writes reached %0d%0d%0d of the three cycles around a set", done[0], done[1], done[2]));
  endtask

  // A route change between two strobes. The marked sample adds 16384 on lanes 0 and 2, which route
  // 0x9C63 keeps apart and route 0xA5A5 adds into streams 0 and 2. The write lands after the marked
  // sample's strobe and before the next one, so the output registers load its clipped sums without a
  // strobe.
  task automatic saturation_route_change();
    longint      sample;
    longint      strobe;
    longint      cycle;
    logic [31:0] value;
    logic [31:0] saved [4];
    bit          unstrobed_clip;
    int          slot;
    sample = sample_ahead(120, 128);
    slot = int'(sample % SAMPLES);
    for (int lane = 0; lane < 4; lane += 2) begin
      saved[lane] = lane_samples[lane * SAMPLES + slot];
      lane_samples[lane * SAMPLES + slot] = {saved[lane][31:16], 16'h4000};
    end
    strobe = sample_strobe_cycle(sample);
    clear_flags_after(sample - 16);
    while (core_cycle < strobe - 32)
      @(posedge core_clk);
    route_new = 16'hA5A5;
    route_from = tick_now() - 4;
    route_until = tick_now() + 14;
    route_resolved = -1;
    unstrobed_clip = 0;
    fork
      begin
        timed_transfer(1, REG_ROUTE, 32'hA5A5, strobe - 1, strobe + 1 - late_edges(), cycle, value);
        if (cycle < 0)
          fail("the ROUTE write missed the cycles around the strobe of the marked sample");
      end
      while (core_cycle < strobe + 4) begin
        @(negedge core_clk);
        if (core_cycle > strobe && tx0_strobe === 1'b0 && tx0_data[15:0] === 16'h7FFF && tx2_data[15:0] === 16'h7FFF)
          unstrobed_clip = 1;
      end
    join
    if (!unstrobed_clip)
      fail("no clipped word between strobes after the route change");
    while (core_cycle < strobe + 20)
      @(posedge core_clk);
    read_value(REG_ERRORS, value);
    if ((value & SATURATION_FLAGS) !== 0)
      fail($sformatf("route change between strobes: ERRORS reads 0x%08x", value));
    for (int lane = 0; lane < 4; lane += 2)
      lane_samples[lane * SAMPLES + slot] = saved[lane];
    set_route(16'h9C63);
    saturation_events(8, 4'hF, "route 0x9C63 again");
  endtask

  // Lane 1 disabled a few cycles before the strobe of a clip on stream 0, while its sum still reaches
  // the combiner, and then blocks of every stream with lane 1 disabled
  task automatic saturation_disabled_lane();
    longint      sample;
    longint      strobe;
    longint      cycle;
    longint      now;
    logic [31:0] value;
    sample = sample_ahead(8, 512);
    strobe = sample_strobe_cycle(sample);
    clear_flags_after(sample - 16);
    while (core_cycle < strobe - 32)
      @(posedge core_clk);
    now = tick_now();
    expect_leave(1, now - 4, now + 10, 1);
    enabled_view = 4'b1101;
    timed_transfer(1, REG_LANE_ENABLE, 32'hD, strobe - 9, strobe - 3, cycle, value);
    if (cycle < 0)
      fail("the LANE_ENABLE write missed the cycles before the strobe of a clip");
    while (core_cycle < strobe + 8)
      @(posedge core_clk);
    read_value(REG_ERRORS, value);
    if ((value & SATURATION_FLAGS) !== 0)
      fail($sformatf("lane 1 disabled before a clip of lanes 0 and 1: ERRORS reads 0x%08x", value));
    saturation_events(32, 4'b1101, "lane 1 disabled");
    now = tick_now();
    expect_realign(now, now + 90);
    set_enable(4'hF);
    wait_release(400, "lane 1 enabled again");
  endtask

  // Core reset alone with flags set and the lanes running, and a read in the first cycle after it
  task automatic saturation_core_reset();
    longint      sample;
    logic [31:0] value;
    bit          error;
    bit          completed;
    sample = sample_ahead(88, 128);
    clear_flags_after(sample - 16);
    while (core_cycle < sample_strobe_cycle(sample) + 8)
      @(posedge core_clk);
    read_value(REG_ERRORS, value);
    if ((value & SATURATION_FLAGS) !== 32'h1 << (SATURATION_BIT + event_stream(sample)))
      fail($sformatf("before core reset: ERRORS reads 0x%08x", value));
    @(negedge core_clk);
    #1.0;
    core_rst_n = 0;
    #200.0;
    core_rst_n = 1;
    apb_transfer(0, 0, REG_ERRORS, 0, 1, value, error, completed);
    if (!completed)
      fail("the ERRORS read in the first cycle after core reset did not complete");
    else if (value !== 0)
      fail($sformatf("ERRORS reads 0x%08x in the first cycle after core reset (PSLVERR %0d)", value, error));
    checker_drain();
    check_reset_values("after core reset with flags set");
    configure("saturation", 7000, 16'h9C63, 4'hF, 40);
    wait_release(500, "after core reset");
    saturation_events(8, 4'hF, "after core reset");
  endtask

  task automatic run_saturation();
    int skews [4];
    skews = '{0, 1, 0, 2};
    bring_up("saturation", "saturation", 7000, 16'h9C63, 4'hF, skews);
    saturation_events(64, 4'hF, "every lane");
    saturation_clear_against_set();
    saturation_route_change();
    saturation_disabled_lane();
    saturation_core_reset();
    check_errors(0, 0, "saturation");
  endtask

  // Clip status

  logic [31:0] case_samples [4 * SAMPLES];

  // The lanes in the mask carry I = 16384 and Q = 0 in every sample and the others zero, so that a
  // stream clips exactly when ROUTE and LANE_ENABLE give it two of those lanes. An empty mask puts the
  // case data back. Words already on their way keep their old values.
  function automatic void clip_lanes(logic [3:0] mask);
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < SAMPLES; slot++) begin
        if (mask == 0)
          lane_samples[lane * SAMPLES + slot] = case_samples[lane * SAMPLES + slot];
        else
          lane_samples[lane * SAMPLES + slot] = mask[lane] ? 32'h0000_4000 : 32'h0;
      end
    end
  endfunction

  function automatic longint strobe_cycle_from(longint cycle);
    longint phase;
    phase = ((cycle - tick_origin - FIRST_STROBE_CYCLES) % TICK_CYCLES + TICK_CYCLES) % TICK_CYCLES;
    return phase == 0 ? cycle : cycle + TICK_CYCLES - phase;
  endfunction

  task automatic expect_clip_status(logic [31:0] expected, string what);
    logic [31:0] value;
    read_value(REG_STATUS, value);
    if ((value & CLIP_BITS) !== expected)
      fail($sformatf("%s: STATUS reads 0x%08x, clip bits 0x%08x expected", what, value, expected));
  endtask

  // A ROUTE write, or a LANE_ENABLE write that disables lanes, whose access cycle is the cycle of a
  // strobe or the next one. The output registers then load the new sums at least once without a
  // strobe, and the next strobed sample is judged under the new value. A missed attempt writes nothing,
  // so the checker's window is opened again before each one.
  task automatic write_between_strobes(logic [11:0] address, logic [31:0] data, string what);
    longint      strobe;
    longint      cycle;
    logic [31:0] value;
    cycle = -1;
    for (int attempt = 0; attempt < 8 * (1 + 2 * late_edges()) && cycle < 0; attempt++) begin
      strobe = strobe_cycle_from(core_cycle + 32);
      if (address == REG_ROUTE) begin
        route_new = data[15:0];
        route_from = tick_now() - 4;
        route_until = tick_now() + 14;
        route_resolved = -1;
      end else begin
        for (int lane = 0; lane < 4; lane++)
          if (enabled_view[lane] && !data[lane])
            expect_leave(lane, tick_now() - 4, tick_now() + 10, 1);
      end
      timed_transfer(1, address, data, strobe, strobe + 1 - late_edges(), cycle, value);
    end
    if (cycle < 0)
      fail($sformatf("%s: the write missed the two cycles after a strobe %0d times", what, 8 * (1 + 2 * late_edges())));
    else if (address == REG_LANE_ENABLE)
      enabled_view = data[3:0];
    note($sformatf("%s: write to 0x%03x in cycle %0d", what, address, cycle));
  endtask

  // STATUS reads from 3 cycles before to 5 cycles after the strobe of a sample that clips one stream.
  // The state changes at the edge that ends the strobed cycle, while the response of a read taken
  // earlier stays in its register as the acknowledge crosses back to pclk. Offsets up to 0 therefore
  // read the sample before, 1 to 4 the clip, and 5 the sample after it. The samples next to the clip
  // hold no event of the case data.
  task automatic clip_around_strobe();
    longint      sample;
    longint      strobe;
    longint      cycle;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] saved [2];
    bit          done [9];
    int          remaining;
    int          offset;
    int          stream;
    int          lane;
    int          slot;
    done = '{default: 0};
    remaining = 9;
    for (int attempt = 0; attempt < 60 && remaining > 0; attempt++) begin
      sample = sample_ahead(0, 1);
      while (sample % 16 >= 7 && sample % 16 <= 9)
        sample++;
      stream = attempt % 4;
      slot = int'(sample % SAMPLES);
      for (int part = 0; part < 2; part++) begin
        lane = (stream + part) % 4;
        saved[part] = lane_samples[lane * SAMPLES + slot];
        lane_samples[lane * SAMPLES + slot] = {saved[part][31:16], 16'h4000};
      end
      strobe = sample_strobe_cycle(sample);
      while (core_cycle < strobe - 24)
        @(posedge core_clk);
      for (offset = 0; offset < 9 && done[offset]; offset++)
        ;
      timed_transfer(0, REG_STATUS, 0, strobe - 3 + offset, strobe - 3 + (offset < 7 ? offset + 2 : 8), cycle,
                     value);
      if (cycle >= 0) begin
        offset = int'(cycle - strobe + 3);
        remaining -= done[offset] ? 0 : 1;
        done[offset] = 1;
        expected = (offset >= 4 && offset <= 7) ? 32'h1 << (CLIP_BIT + stream) : 32'h0;
        note($sformatf("STATUS read %0d cycles from the strobe of a clip on stream %0d: 0x%08x", offset - 3, stream,
                       value));
        if ((value & CLIP_BITS) !== expected && !clip_read_late(value & CLIP_BITS, strobe, 32'h1 << (CLIP_BIT + stream)))
          fail($sformatf("STATUS read %0d cycles from the strobe of a clip on stream %0d: 0x%08x, clip bits 0x%08x expected",
                         offset - 3, stream, value, expected));
      end
      while (core_cycle < strobe + 4)
        @(posedge core_clk);
      for (int part = 0; part < 2; part++)
        lane_samples[((stream + part) % 4) * SAMPLES + slot] = saved[part];
    end
    if (remaining > 0)
      fail($sformatf("timed STATUS reads reached %0d of the 9 cycles around a clip", 9 - remaining));
  endtask

  // Lanes 0 and 2 clip together, which route 0x9C63 keeps apart and route 0xA5A5 adds into streams 0
  // and 2. The first clipped word on tx0 after the change must come without a strobe.
  task automatic clip_route_change();
    bit written;
    bit seen;
    bit unstrobed;
    clip_lanes(4'b0101);
    wait_ticks(40);
    expect_clip_status(0, "lanes 0 and 2 under route 0x9C63");
    written = 0;
    seen = 0;
    unstrobed = 0;
    fork
      begin
        write_between_strobes(REG_ROUTE, 32'hA5A5, "route 0xA5A5");
        written = 1;
      end
      while (!(written && seen)) begin
        @(negedge core_clk);
        if (!seen && tx0_data[15:0] === 16'h7FFF) begin
          seen = 1;
          unstrobed = tx0_strobe === 1'b0;
        end
      end
    join
    if (!unstrobed)
      fail("route 0xA5A5: the first clipped word on tx0 came with a strobe");
    wait_ticks(2);
    expect_clip_status(32'h0014_0000, "lanes 0 and 2 under route 0xA5A5");
    write_between_strobes(REG_ROUTE, 32'h9C63, "route 0x9C63 again");
    wait_ticks(2);
    expect_clip_status(0, "lanes 0 and 2 under route 0x9C63 again");
    clip_lanes(0);
    wait_ticks(40);
  endtask

  // Every lane clips, so route 0x9C63 clips every stream until lane 1 is disabled between two strobes.
  // Enabling it again starts a realignment, and through the gap in the strobes, a ROUTE write included,
  // the state holds what the last strobed sample loaded.
  task automatic clip_lane_enable();
    longint now;
    int     waited;
    clip_lanes(4'hF);
    wait_ticks(40);
    expect_clip_status(32'h003C_0000, "every lane clipping");
    write_between_strobes(REG_LANE_ENABLE, 32'hD, "lane 1 disabled");
    wait_ticks(2);
    expect_clip_status(32'h0030_0000, "lane 1 disabled");
    now = tick_now();
    expect_realign(now, now + 90);
    set_enable(4'hF);
    waited = 0;
    while (monitor_in_burst && waited < 4 * 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (monitor_in_burst)
      fail("the strobes went on for 100 ticks after lane 1 was enabled again");
    expect_clip_status(32'h0030_0000, "strobes stopped for the realignment");
    set_route(16'hFFFF);
    expect_clip_status(32'h0030_0000, "route 0xFFFF written while the strobes stop");
    if (monitor_in_burst)
      fail("the strobes came back before the reads in their gap");
    wait_release(400, "lane 1 enabled again");
    wait_ticks(2);
    expect_clip_status(32'h003C_0000, "every lane under route 0xFFFF");
    set_route(16'h9C63);
    clip_lanes(0);
    wait_ticks(40);
  endtask

  // Core reset alone with every stream clipping, a read in the first cycle after it, and the state
  // before and after the next release
  task automatic clip_core_reset();
    logic [31:0] value;
    bit          error;
    bit          completed;
    clip_lanes(4'hF);
    wait_ticks(40);
    expect_clip_status(32'h003C_0000, "before core reset");
    @(negedge core_clk);
    #1.0;
    core_rst_n = 0;
    #200.0;
    core_rst_n = 1;
    apb_transfer(0, 0, REG_STATUS, 0, 1, value, error, completed);
    if (!completed)
      fail("the STATUS read in the first cycle after core reset did not complete");
    else if ((value & CLIP_BITS) !== 0)
      fail($sformatf("STATUS reads 0x%08x in the first cycle after core reset (PSLVERR %0d)", value, error));
    checker_drain();
    check_reset_values("after core reset with every stream clipping");
    configure("saturation", 7000, 16'h9C63, 4'hF, 40);
    expect_clip_status(0, "lanes enabled after core reset");
    wait_release(500, "after core reset");
    wait_ticks(2);
    expect_clip_status(32'h003C_0000, "after the release");
    clip_lanes(0);
    wait_ticks(40);
  endtask

  // Sign-off takes at most twelve runs, so this run takes the saturation run's steps first.
  task automatic run_clip();
    for (int index = 0; index < 4 * SAMPLES; index++)
      case_samples[index] = lane_samples[index];
    run_saturation();
    clip_around_strobe();
    clip_route_change();
    clip_lane_enable();
    clip_core_reset();
    check_errors(0, 0, "clip");
    checker_drain();
    if (clip_reads_set == 0)
      fail("clip: no STATUS read had a clip bit due");
  endtask

  task automatic run_test();
    if (test_name == "workload" || test_name == "segments" || test_name == "limits")
      load_case(test_name, "random");
    else if (test_name == "fullscale")
      load_case(test_name, "fullscale");
    else if (test_name == "saturation" || test_name == "clip")
      load_case("saturation", "saturation");
    else
      load_case("general", "random");
    setup_request = 1;
    wait (!setup_request);
    case (test_name)
      "workload": run_workload();
      "reset_each": run_reset_each();
      "resets": run_resets();
      "relock": run_relock();
      "clock_stop": run_clock_stop();
      "segments": run_segments();
      "limits": run_limits();
      "apb": run_apb();
      "fullscale": run_fullscale();
      "lanes": run_lanes();
      "special": run_special();
      "saturation": run_saturation();
      "clip": run_clip();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask

  longint watchdog_ns = 400000;

  // Variables that other processes change are set at their declarations and never here, because a
  // simulator may otherwise take the value set in this process as constant.
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("verbose"))
      verbose = 1;
    if ($test$plusargs("sync_jitter"))
      sync_jitter = 1;
    random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
    run_test();
    // The checker compares the last ERRORS read only once it has taken the strobes before it.
    checker_drain();
    finish_run();
  end

  initial begin : watchdog
    #1.0;
    if (test_name == "relock")
      watchdog_ns = 1000000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    finish_run();
  end

endmodule
