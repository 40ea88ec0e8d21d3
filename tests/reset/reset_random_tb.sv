`timescale 1ns / 1ps
// Resets from a random start state: the simulator draws every flip-flop of dte_top again before
// each case, and the bench holds the resets for their minimum lengths and checks what follows.
`include "redraw.svh"

module reset_random_tb;

  localparam real CORE_HALF = 4.069;
  localparam real LANE_HALF = 8.138;
  localparam real PCLK_HALF = 10.0;

  localparam real CORE_MINIMUM = 200.0;
  localparam real LANE_MINIMUM = 100.0;
  localparam real APB_MINIMUM = 200.0;

  localparam int MARKER_PERIOD = 64;

  // ID tells the derivative's record format from the base's
`ifdef DTE_HISTORY_4K
  localparam logic [31:0] ID_VALUE = 32'h4454_4534;
`else
  localparam logic [31:0] ID_VALUE = 32'h4454_4531;
`endif

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_CARRIER_RATIO = 12'h008;
  localparam logic [11:0] ADDRESS_ROUTE = 12'h00C;
  localparam logic [11:0] ADDRESS_START_TICK = 12'h010;
  localparam logic [11:0] ADDRESS_TABLE_ADDRESS = 12'h018;
  localparam logic [11:0] ADDRESS_TABLE_DATA_HIGH = 12'h020;
  localparam logic [11:0] ADDRESS_STATUS = 12'h030;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h034;
  localparam logic [11:0] ADDRESS_LIMITS = 12'h038;
  localparam logic [11:0] ADDRESS_SKEW = 12'h03C;
  localparam logic [11:0] ADDRESS_RELEASE_TICK = 12'h044;

  logic        core_clk = 1'b0;
  logic [3:0]  lane_clk = 4'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  lane_rst_n = 4'hf;
  logic        presetn = 1'b1;

  logic [15:0] lane_data [4];
  logic [3:0]  lane_marker = 4'b0;
  logic [3:0]  markers_on = 4'b0;

  logic [31:0] tx_data [4];
  logic [3:0]  tx_strobe;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [9:0]  scan_out;

  int unsigned seed = 1;
  int          rounds = 2;
  int          offsets = 18;
  int          errors_seen = 0;
  int          cases_passed = 0;
  int          cases_failed = 0;
  string       case_name = "start";
  int          case_errors = 0;

  // Bench states that the monitors follow
  logic        strobes_off = 1'b0;
  logic        apb_quiet = 1'b0;
  logic        write_taken = 1'b0;
  int          writes_landed = 0;
  int          writes_lost = 0;
  int          writes_answered = 0;
  int          writes_refused = 0;
  logic        stale_request = 1'b0;
  int          stale_draws = 0;
  int          core_alone_draws = 0;

  real lane_phase [4];

  // Clocks, with lane phases drawn per seed
  always #CORE_HALF core_clk = ~core_clk;
  always #PCLK_HALF pclk = ~pclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.0 + lane_phase[lane]);
      forever #LANE_HALF lane_clk[lane] = ~lane_clk[lane];
    end
  end

`ifdef DTE_HISTORY_4K
  dte_top_4k dut (
`else
  dte_top dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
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
    .tx0_data    (tx_data[0]),
    .tx0_strobe  (tx_strobe[0]),
    .tx1_data    (tx_data[1]),
    .tx1_strobe  (tx_strobe[1]),
    .tx2_data    (tx_data[2]),
    .tx2_strobe  (tx_strobe[2]),
    .tx3_data    (tx_data[3]),
    .tx3_strobe  (tx_strobe[3]),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'h0),
    .scan_out    (scan_out)
  );

  // Errors
  task automatic fail(string message);
    $display("ERROR: %s: %s", case_name, message);
    errors_seen++;
    case_errors++;
  endtask

  task automatic expect_value(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s is 0x%0h, 0x%0h expected", name, actual, expected));
    end
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    stale_request = 1'b0;
  endtask

  task automatic end_case();
    if (case_errors != 0) begin
      cases_failed++;
    end else begin
      cases_passed++;
    end
    if ($test$plusargs("verbose")) begin
      $display("%0.1f ns: %s: %0d errors", $realtime, case_name, case_errors);
    end
  endtask

  // Lane words: I then Q of sample s, a marker with the I word of every 64th sample
  int unsigned lane_word [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_words
    always @(posedge lane_clk[lane]) begin
      int unsigned sample;
      sample = lane_word[lane] / 2;
      lane_word[lane] <= lane_word[lane] + 1;
      lane_data[lane] <= lane_word[lane][0] ? ~16'(sample * 5 + lane) : 16'(sample * 5 + lane);
      lane_marker[lane] <= markers_on[lane] && !lane_word[lane][0] && sample % MARKER_PERIOD == 0;
    end
  end

  // Strobes and data stay low in core reset and until lanes are enabled after it
  always @(negedge core_clk) begin
    if (!core_rst_n || strobes_off) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (tx_strobe[stream] !== 1'b0) begin
          fail($sformatf("tx%0d_strobe is %b in or after core reset", stream, tx_strobe[stream]));
        end
        if (tx_data[stream] !== '0) begin
          fail($sformatf("tx%0d_data is 0x%0h in or after core reset", stream, tx_data[stream]));
        end
      end
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out is 0x%0h", scan_out));
    end
  end

  // The APB slave rests in presetn and between the bench's accesses
  always @(negedge pclk) begin
    if (!presetn || apb_quiet) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail($sformatf("pready %b and pslverr %b with no access", apb_pready, apb_pslverr));
      end
      if (!presetn && apb_prdata !== '0) begin
        fail($sformatf("prdata is 0x%0h in presetn", apb_prdata));
      end
    end
  end

  // APB master. Each access starts its setup phase one nanosecond after a pclk edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic done);
    apb_quiet = 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    #1.0;
    apb_penable <= 1'b1;
    done = 1'b0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        if (apb_pslverr === 1'b0) begin
          okay_answers++;
        end
        break;
      end
    end
    #1.0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (!done) begin
      fail($sformatf("%s of 0x%03h got no PREADY in 40 cycles", write ? "write" : "read", address));
      read_data = 'x;
      error = 1'bx;
      return;
    end
    @(posedge pclk);
    #1.0;
    apb_quiet = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    logic done;
    @(posedge pclk);
    #1.0;
    apb_access(1'b1, address, data, read_data, error, done);
    if (done && error !== 1'b0) begin
      fail($sformatf("write of 0x%03h failed with PSLVERR", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    logic done;
    @(posedge pclk);
    #1.0;
    apb_access(1'b0, address, '0, read_data, error, done);
    if (done && error !== 1'b0) begin
      fail($sformatf("read of 0x%03h failed with PSLVERR", address));
    end
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] expected,
                                 logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, 0x%08h expected (mask 0x%08h)", name, value, expected, mask));
    end
  endtask

  // Register reset values of the map. TICK_COUNT counts from the end of core reset and the table
  // words are not reset, so neither is compared. TABLE_ADDRESS is read before TABLE_DATA_HIGH,
  // whose read steps the word.
  task automatic expect_reset_map(logic [31:0] status_mask = '1);
    expect_register("ID", ADDRESS_ID, ID_VALUE);
    expect_register("LANE_ENABLE", ADDRESS_LANE_ENABLE, 32'h0);
    expect_register("CARRIER_RATIO", ADDRESS_CARRIER_RATIO, 32'h0);
    expect_register("ROUTE", ADDRESS_ROUTE, 32'h8421);
    expect_register("START_TICK", ADDRESS_START_TICK, 32'h0);
    expect_register("TABLE_ADDRESS", ADDRESS_TABLE_ADDRESS, 32'h0);
    expect_register("TABLE_DATA_HIGH", ADDRESS_TABLE_DATA_HIGH, 32'h0);
    expect_register("STATUS", ADDRESS_STATUS, 32'h0, status_mask);
    expect_register("ERRORS", ADDRESS_ERRORS, 32'h0);
    expect_register("LIMITS", ADDRESS_LIMITS, 32'h0);
    expect_register("SKEW", ADDRESS_SKEW, 32'h0);
    expect_register("RELEASE_TICK", ADDRESS_RELEASE_TICK, 32'h0);
  endtask

  // Known register values for the cases that must keep them
  logic [31:0] known_ratio;
  logic [31:0] known_route;
  logic [31:0] known_start;
  logic [31:0] known_table_address;

  task automatic write_known(logic [3:0] enable);
    known_ratio = {8'd0, 24'($urandom)};
    known_route = {16'd0, 16'($urandom)};
    known_start = $urandom;
    known_table_address = {23'd0, 9'($urandom_range(1, 511))};
    apb_write(ADDRESS_CARRIER_RATIO, known_ratio);
    apb_write(ADDRESS_ROUTE, known_route);
    apb_write(ADDRESS_START_TICK, known_start);
    apb_write(ADDRESS_TABLE_ADDRESS, known_table_address);
    apb_write(ADDRESS_LANE_ENABLE, {28'd0, enable});
  endtask

  task automatic expect_known(logic [3:0] enable);
    expect_register("CARRIER_RATIO", ADDRESS_CARRIER_RATIO, known_ratio);
    expect_register("ROUTE", ADDRESS_ROUTE, known_route);
    expect_register("START_TICK", ADDRESS_START_TICK, known_start);
    expect_register("TABLE_ADDRESS", ADDRESS_TABLE_ADDRESS, known_table_address);
    expect_register("LANE_ENABLE", ADDRESS_LANE_ENABLE, {28'd0, enable});
  endtask

  // Internal registers at their reset values, one lane at a time. The names are the RTL's.
  `define LANE_SIDE(lane) \
    expect_value(`"u_lane``lane.u_receiver.framed`", dut.u_lane``lane.u_receiver.framed, 0); \
    expect_value(`"u_lane``lane.u_receiver.expect_q_word`", dut.u_lane``lane.u_receiver.expect_q_word, 0); \
    expect_value(`"u_lane``lane.u_receiver.frame_error_toggle`", dut.u_lane``lane.u_receiver.frame_error_toggle, 0); \
    expect_value(`"u_lane``lane.u_receiver.data_q`", dut.u_lane``lane.u_receiver.data_q, 0); \
    expect_value(`"u_lane``lane.u_write.write_pointer`", dut.u_lane``lane.u_write.write_pointer, 0); \
    expect_value(`"u_lane``lane.u_write.write_pointer_gray`", dut.u_lane``lane.u_write.write_pointer_gray, 0); \
    expect_value(`"u_lane``lane.u_write.overflow_toggle`", dut.u_lane``lane.u_write.overflow_toggle, 0);

  `define READ_SIDE(lane) \
    expect_value(`"u_lane``lane.u_read.overflow_seen`", dut.u_lane``lane.u_read.overflow_seen, 0); \
    expect_value(`"u_lane``lane.u_read.frame_error_seen`", dut.u_lane``lane.u_read.frame_error_seen, 0); \
    expect_value(`"u_lane``lane.u_read.running`", dut.u_lane``lane.u_read.running, 0); \
    expect_value(`"u_lane``lane.u_read.head_valid`", dut.u_lane``lane.u_read.head_valid, 0); \
    expect_value(`"u_lane``lane.u_read.read_pointer`", dut.u_lane``lane.u_read.read_pointer, 0); \
    expect_value(`"u_lane``lane.u_read.release_pending`", dut.u_lane``lane.u_read.release_pending, 0); \
    expect_value(`"u_lane``lane.u_read.quiet_count`", dut.u_lane``lane.u_read.quiet_count, 0); \
    expect_value(`"u_lane``lane.dsk_framed`", dut.u_lane``lane.dsk_framed, 0); \
    expect_value(`"u_lane``lane.dsk_running`", dut.u_lane``lane.dsk_running, 0); \
    expect_value(`"u_lane``lane.dsk_fill`", dut.u_lane``lane.dsk_fill, 0); \
    expect_value(`"u_lane``lane.dsk_head_marker`", dut.u_lane``lane.dsk_head_marker, 0); \
    expect_value(`"u_lane``lane error outputs`", {dut.u_lane``lane.sts_empty_err, dut.u_lane``lane.sts_full_err, \
                 dut.u_lane``lane.sts_frame_err}, 0);

  `define PATH(lane, path) \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_phase`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_phase, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_ramp`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_ramp, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_delay`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_delay, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_rate`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_rate, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_phase_rate`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_phase_rate, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_gain`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_gain, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_target`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_target, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.g_path[path].path_active`", dut.u_lane``lane.u_engine.u_state.g_path[path].path_active, 0);

  `define CORE_SIDE(lane) \
    expect_value(`"u_lane``lane.u_engine.tick_delay`", dut.u_lane``lane.u_engine.tick_delay, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.staged`", dut.u_lane``lane.u_engine.u_state.staged, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.commit_pending`", dut.u_lane``lane.u_engine.u_state.commit_pending, 0); \
    expect_value(`"u_lane``lane.u_engine.u_state.clear_pending`", dut.u_lane``lane.u_engine.u_state.clear_pending, 0); \
    expect_value(`"u_lane``lane.sts_active`", dut.u_lane``lane.sts_active, 0); \
    expect_value(`"u_lane``lane.sts_limit`", dut.u_lane``lane.sts_limit, 0); \
    expect_value(`"u_lane``lane.sum_valid`", dut.u_lane``lane.sum_valid, 0); \
    `PATH(lane, 0) \
    `PATH(lane, 1) \
    `PATH(lane, 2) \
    `PATH(lane, 3)

  task automatic expect_lane_side(int lane);
    case (lane)
      0: begin `LANE_SIDE(0) end
      1: begin `LANE_SIDE(1) end
      2: begin `LANE_SIDE(2) end
      default: begin `LANE_SIDE(3) end
    endcase
  endtask

  task automatic expect_read_side(int lane);
    case (lane)
      0: begin `READ_SIDE(0) end
      1: begin `READ_SIDE(1) end
      2: begin `READ_SIDE(2) end
      default: begin `READ_SIDE(3) end
    endcase
  endtask

  task automatic expect_core_side();
    `CORE_SIDE(0)
    `CORE_SIDE(1)
    `CORE_SIDE(2)
    `CORE_SIDE(3)
    expect_value("u_deskew.tick_count", dut.u_deskew.tick_count, 0);
    expect_value("u_deskew.slot", dut.u_deskew.slot, 0);
    expect_value("u_deskew.state", dut.u_deskew.state, 0);
    expect_value("u_deskew.aligned", dut.u_deskew.aligned, 0);
    expect_value("u_deskew.aligned_history", dut.u_deskew.aligned_history, 0);
    expect_value("u_loader playing, owned, pending", {dut.u_loader.playing, dut.u_loader.owned,
                 dut.u_loader.start_pending, dut.u_loader.swap_pending, dut.u_loader.clear_pending}, 0);
    expect_value("u_combiner.tx_saturated", dut.u_combiner.tx_saturated, 0);
    expect_value("u_combiner.clip_status", dut.u_combiner.clip_status, 0);
    expect_value("u_regfile.errors", dut.u_regfile.errors, 0);
    expect_value("u_regfile.limits", dut.u_regfile.limits, 0);
    expect_value("u_regfile.route", dut.u_regfile.route, 16'h8421);
    expect_value("u_regfile.start_tick", dut.u_regfile.start_tick, 0);
    expect_value("u_regfile.lane_enable", dut.u_regfile.lane_enable, 0);
    expect_value("u_apb_bridge core side", {dut.u_apb_bridge.access_valid, dut.u_apb_bridge.core_busy,
                 dut.u_apb_bridge.acknowledge}, 0);
  endtask

  // Reset pulses. Each ends after its minimum, and the checks of the first cycle after it run
  // beside it. By the end of core reset the pclk side's copy of it has been low for several pclk
  // cycles and must have dropped the bridge's request, whatever state the request was in, so that
  // the core side runs no access left over from before the reset.
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(CORE_MINIMUM);
    if (dut.u_apb_bridge.request !== 1'b0) begin
      fail($sformatf("u_apb_bridge.request is %b at the end of core reset%s", dut.u_apb_bridge.request,
                     stale_request ? ", drawn high outside APB_WAIT" : ""));
    end
    core_rst_n = 1'b1;
  endtask

  task automatic lane_reset_pulse(int lane);
    lane_rst_n[lane] = 1'b0;
    #(LANE_MINIMUM);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(APB_MINIMUM);
    presetn = 1'b1;
  endtask

  // Core reset ends at the second core_clk edge that sees the pin high
  task automatic after_core_reset();
    @(posedge core_rst_n);
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    expect_core_side();
  endtask

  // The lane domain leaves reset at the fourth lane_clk edge after the pin, and the read side two
  // core_clk edges after that
  task automatic after_lane_reset(int lane);
    @(posedge lane_rst_n[lane]);
    repeat (4) @(posedge lane_clk[lane]);
    @(negedge lane_clk[lane]);
    expect_lane_side(lane);
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    expect_read_side(lane);
  endtask

  // The first access after presetn has its setup phase in the first pclk cycle, and so does
  // the first access after core reset. While core reset lasts it may be refused.
  task automatic first_access(string name, logic [11:0] address, logic [31:0] expected,
                              logic refusal_allowed);
    logic [31:0] value;
    logic error;
    logic done;
    @(posedge pclk);
    #1.0;
    apb_access(1'b0, address, '0, value, error, done);
    if (!done) begin
      return;
    end
    if (error === 1'b1 && refusal_allowed) begin
      expect_value({name, " refused, prdata"}, value, 0);
    end else if (error !== 1'b0) begin
      fail($sformatf("first read of %s after reset failed with PSLVERR", name));
    end else begin
      expect_value({"first read of ", name}, value, expected);
    end
  endtask

  task automatic access_in_core_reset();
    logic [31:0] value;
    logic error;
    logic done;
    repeat (5) @(posedge pclk);
    #1.0;
    apb_access(1'b1, ADDRESS_ROUTE, 32'h1234, value, error, done);
    if (done) begin
      expect_value("PSLVERR of a write in core reset", error, 1);
      expect_value("prdata of a write in core reset", value, 0);
    end
    @(posedge pclk);
    #1.0;
    apb_access(1'b0, ADDRESS_ID, '0, value, error, done);
    if (done) begin
      expect_value("PSLVERR of a read in core reset", error, 1);
      expect_value("prdata of a read in core reset", value, 0);
    end
  endtask

  // Draws every flip-flop of dte_top again
  int redraws = 0;

  // A drawn state can hold a synchronizer's output low while the flip-flops that it resets keep
  // drawn values, which silicon cannot do because the clear is a level. Each such reset net is
  // forced high and released, so that its fall resets them as it would at once on the chip.
  `define SETTLE(net) \
    if (net === 1'b0) begin \
      force net = 1'b1; \
      #0.001; \
      release net; \
      settled++; \
    end

  `define SETTLE_LANE(lane) \
    `SETTLE(dut.u_lane``lane.u_resets.u_core_reset_sync.rst_n) \
    `SETTLE(dut.u_lane``lane.u_resets.u_lane_reset_sync.rst_n) \
    `SETTLE(dut.u_lane``lane.u_resets.lane_reset_n) \
    `SETTLE(dut.u_lane``lane.u_resets.read_reset_n)

  int settled = 0;

  task automatic redraw();
    redraws++;
    apb_quiet = 1'b0;
    `REDRAW_STATE(seed * 1000 + redraws);
    #0.001;
    `SETTLE(dut.u_resets.u_core_reset_sync.rst_n)
    `SETTLE(dut.u_resets.u_apb_reset_sync.rst_n)
    `SETTLE_LANE(0)
    `SETTLE_LANE(1)
    `SETTLE_LANE(2)
    `SETTLE_LANE(3)
    #0.001;
  endtask

  // Cases

  // Every reset at once, from a random state
  task automatic resets_together();
    int core_before;
    int okay_before;
    begin_case("together");
    redraw();
    markers_on = 4'b0;
    strobes_off = 1'b1;
    fork
      core_reset_pulse();
      apb_reset_pulse();
      lane_reset_pulse(0);
      lane_reset_pulse(1);
      lane_reset_pulse(2);
      lane_reset_pulse(3);
      after_core_reset();
      after_lane_reset(0);
      after_lane_reset(1);
      after_lane_reset(2);
      after_lane_reset(3);
      begin
        #1.0;
        expect_value("pready and pslverr just after presetn", {apb_pready, apb_pslverr}, 0);
        @(posedge presetn);
        core_before = core_accesses;
        okay_before = okay_answers;
        first_access("ROUTE", ADDRESS_ROUTE, 32'h8421, 1'b1);
      end
    join
    expect_reset_map();
    expect_accesses_answered(core_before, okay_before);
    end_case();
  endtask

  // Core reset alone, from a random state, with a pclk side that presetn never reset.
  // A draw can leave the bridge's request high outside APB_WAIT, a state that no presetn leaves.
  // Core reset must drop it (checked at the end of the pulse), and the core side must run no
  // access after core reset but the bench's: one for each access answered with OKAY. The bench
  // counts such draws for information only.

  task automatic core_alone_random();
    int core_before;
    int okay_before;
    begin_case("core alone, random");
    redraw();
    markers_on = 4'b0;
    strobes_off = 1'b1;
    stale_request = dut.u_apb_bridge.request && dut.u_apb_bridge.apb_state != 2'd2;
    core_alone_draws++;
    if (stale_request) begin
      stale_draws++;
      $display("%s: drawn request outside APB_WAIT", case_name);
    end
    fork
      core_reset_pulse();
      after_core_reset();
      begin
        access_in_core_reset();
        if (!core_rst_n) begin
          @(posedge core_rst_n);
        end
        core_before = core_accesses;
        okay_before = okay_answers;
        first_access("ROUTE", ADDRESS_ROUTE, 32'h8421, 1'b1);
        expect_reset_map(32'hffff_f000);
        expect_accesses_answered(core_before, okay_before);
      end
    join
    end_case();
  endtask

  // Lane reset alone, from a random state
  task automatic lane_alone_random(int lane);
    begin_case($sformatf("lane %0d alone, random", lane));
    redraw();
    markers_on = 4'b0;
    strobes_off = 1'b0;
    fork
      lane_reset_pulse(lane);
      after_lane_reset(lane);
    join
    end_case();
  endtask

  // All four lane resets at once, without core reset, from a random state
  task automatic lanes_together_random();
    begin_case("lanes together, random");
    redraw();
    markers_on = 4'b0;
    strobes_off = 1'b0;
    fork
      lane_reset_pulse(0);
      lane_reset_pulse(1);
      lane_reset_pulse(2);
      lane_reset_pulse(3);
      after_lane_reset(0);
      after_lane_reset(1);
      after_lane_reset(2);
      after_lane_reset(3);
    join
    end_case();
  endtask

  // presetn alone, from a random state. ID is constant, so the first access has a known answer
  // whatever the core side holds, and the configuration registers must not move. They are taken
  // three core_clk edges after the draw, because a drawn reset synchronizer may still reset the
  // core domain at its next edge.
  task automatic apb_alone_random();
    logic [3:0] enable;
    logic [23:0] ratio;
    logic [15:0] route;
    logic [31:0] start;
    begin_case("presetn alone, random");
    redraw();
    markers_on = 4'b0;
    strobes_off = 1'b0;
    repeat (3) @(posedge core_clk);
    #1.0;
    write_taken = 1'b0;
    enable = dut.u_regfile.lane_enable;
    ratio = dut.u_regfile.carrier_ratio;
    route = dut.u_regfile.route;
    start = dut.u_regfile.start_tick;
    fork
      apb_reset_pulse();
      begin
        #1.0;
        expect_value("pready and pslverr just after presetn", {apb_pready, apb_pslverr}, 0);
        @(posedge presetn);
        first_access("ID", ADDRESS_ID, ID_VALUE, 1'b0);
      end
    join
    // A write that the random core side had already taken may still land, as for any access
    // passed before presetn. The bench then leaves the registers unjudged.
    if (dut.u_regfile.lane_enable == enable && dut.u_regfile.carrier_ratio == ratio
        && dut.u_regfile.route == route && dut.u_regfile.start_tick == start) begin
      ;
    end else if (write_taken) begin
      $display("%s: a write taken before presetn landed", case_name);
    end else begin
      fail("presetn alone changed the configuration registers");
    end
    end_case();
  endtask

  // Every access that the core side takes must answer exactly one of the bench's, with OKAY,
  // since the bench reads only addresses of the map
  int core_accesses = 0;
  int okay_answers = 0;

  always @(posedge core_clk) begin
    if (dut.access_valid === 1'b1) begin
      core_accesses++;
    end
  end

  task automatic expect_accesses_answered(int core_before, int okay_before);
    if (core_accesses - core_before != okay_answers - okay_before) begin
      fail($sformatf("the core side took %0d accesses after core reset for %0d answered with OKAY",
                     core_accesses - core_before, okay_answers - okay_before));
    end
  endtask

  always @(posedge core_clk) begin
    if (dut.u_regfile.write_strobe === 1'b1) begin
      write_taken <= 1'b1;
    end
  end

  // Lanes enabled with markers on every lane, until all four run with the strobes on
  task automatic start_lanes();
    markers_on = 4'hf;
    write_known(4'hf);
    strobes_off = 1'b0;
    wait_running(4'hf);
  endtask

  task automatic wait_running(logic [3:0] lanes);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge core_clk);
      if ((dut.running & lanes) == lanes && dut.output_aligned) begin
        return;
      end
    end
    fail($sformatf("lanes 0x%0h did not run within 20,000 cycles (running 0x%0h)", lanes, dut.running));
  endtask

  // The I word of lane N's next marker on its pins
  task automatic wait_marker(int lane);
    for (int cycle = 0; cycle < 4 * MARKER_PERIOD; cycle++) begin
      @(posedge lane_clk[lane]);
      if (lane_marker[lane] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("no marker on lane %0d", lane));
  endtask

  // Lane reset alone while every lane runs, k lane cycles after a marker reached the pins, so
  // that the reset meets the marker at each step of its way into the buffer and across to the
  // read side. The lane must leave the running set without an error while the others run on and
  // the registers keep their values. Its markers stay off until the others have been watched for
  // 64 ticks, because its next marker starts a realignment.
  task automatic lane_alone_running(int lane, int offset);
    logic [3:0] others;
    logic [31:0] status;
    begin_case($sformatf("lane %0d alone, running, %0d lane cycles after a marker", lane, offset));
    others = 4'hf & ~(4'b1 << lane);
    wait_marker(lane);
    repeat (offset) @(posedge lane_clk[lane]);
    #1.0;
    fork
      lane_reset_pulse(lane);
      after_lane_reset(lane);
      begin
        @(negedge dut.u_lane0.u_resets.read_reset_n or negedge dut.u_lane1.u_resets.read_reset_n
          or negedge dut.u_lane2.u_resets.read_reset_n or negedge dut.u_lane3.u_resets.read_reset_n);
        markers_on[lane] = 1'b0;
      end
    join
    repeat (256) begin
      @(negedge core_clk);
      if ((dut.running & others) != others) begin
        fail($sformatf("running lanes 0x%0h after a reset of lane %0d alone", dut.running, lane));
        break;
      end
      if ({dut.empty_error[lane], dut.full_error[lane], dut.frame_error[lane]} != 0) begin
        fail($sformatf("lane %0d raised an error after its reset", lane));
        break;
      end
    end
    apb_read(ADDRESS_STATUS, status);
    expect_value("STATUS running lanes", status[3:0], others);
    expect_value("STATUS framed bit of the reset lane", status[8 + lane], 0);
    expect_register("ERRORS", ADDRESS_ERRORS, 32'h0);
    expect_known(4'hf);
    markers_on[lane] = 1'b1;
    wait_running(4'hf);
    expect_register("ERRORS after the realignment", ADDRESS_ERRORS, 32'h0);
    end_case();
  endtask

  // presetn k core_clk cycles into a ROUTE write, so that it meets the request, the access cycle and
  // the acknowledge at each step of their crossings. The write lands whole or not at all, the first
  // access after presetn is answered, and the other registers keep their values.
  task automatic apb_in_write(int offset);
    logic [31:0] old_route;
    logic [31:0] new_route;
    logic [31:0] value;
    begin_case($sformatf("presetn %0d core_clk cycles into a write", offset));
    old_route = known_route;
    new_route = {16'd0, ~old_route[15:0]};
    @(posedge pclk);
    #1.0;
    apb_quiet = 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= ADDRESS_ROUTE;
    apb_pwdata <= new_route;
    fork
      begin
        @(posedge pclk);
        #1.0;
        apb_penable <= 1'b1;
        do begin
          @(posedge pclk);
        end while (apb_pready !== 1'b1 && presetn);
        #1.0;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
      begin
        repeat (offset) @(posedge core_clk);
        #1.0;
        presetn = 1'b0;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    join_any
    wait (!presetn);
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    #(APB_MINIMUM);
    presetn = 1'b1;
    first_access("ROUTE", ADDRESS_ROUTE, dut.u_regfile.route, 1'b0);
    value = {16'd0, dut.u_regfile.route};
    if ($test$plusargs("verbose")) begin
      $display("%s: %s", case_name, value == new_route ? "landed" : "lost");
    end
    if (value == new_route) begin
      writes_landed++;
    end else if (value == old_route) begin
      writes_lost++;
    end else begin
      fail($sformatf("ROUTE is 0x%0h after a write of 0x%0h over 0x%0h", value, new_route, old_route));
    end
    known_route = value;
    expect_known(4'hf);
    end_case();
  endtask

  // Core reset k core_clk cycles into a ROUTE write: the access is answered, with PSLVERR if core
  // reset took it, and the map reads its reset values after the first access
  task automatic core_in_write(int offset);
    logic [31:0] value;
    logic error;
    logic done;
    begin_case($sformatf("core reset %0d core_clk cycles into a write", offset));
    @(posedge pclk);
    #1.0;
    fork
      apb_access(1'b1, ADDRESS_ROUTE, 32'h5a5a, value, error, done);
      begin
        repeat (offset) @(posedge core_clk);
        #1.0;
        strobes_off = 1'b1;
        markers_on = 4'b0;
        fork
          core_reset_pulse();
          after_core_reset();
          begin
            @(posedge core_rst_n);
            first_access("ROUTE", ADDRESS_ROUTE, 32'h8421, 1'b1);
          end
        join
      end
    join
    if ($test$plusargs("verbose")) begin
      $display("%s: %s", case_name, (done && error === 1'b0) ? "OKAY" : "PSLVERR");
    end
    if (done && error === 1'b0) begin
      writes_answered++;
    end else if (done) begin
      writes_refused++;
    end
    expect_reset_map(32'hffff_f000);
    end_case();
  endtask

  // A clean run ends near 180 us
  initial begin
    #1ms;
    fail("the run did not end within 1 ms");
    $display("reset random: %0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time limit");
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("offsets=%d", offsets));
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = $urandom_range(0, 16275) / 1000.0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = '0;
    end

    #100.0;
    for (int round = 0; round < rounds; round++) begin
      resets_together();
      core_alone_random();
      for (int lane = 0; lane < 4; lane++) begin
        lane_alone_random(lane);
      end
      lanes_together_random();
      apb_alone_random();
    end

    resets_together();
    start_lanes();
    for (int offset = 0; offset < 8; offset++) begin
      lane_alone_running(offset % 4, offset);
    end
    for (int offset = 0; offset < offsets; offset++) begin
      apb_in_write(offset);
    end
    for (int offset = 0; offset < offsets; offset++) begin
      core_in_write(offset);
      start_lanes();
    end

    // The offsets must span the crossings, or the cases above prove little
    begin_case("reset offsets");
    $display("presetn in a write: %0d landed, %0d lost; core reset in a write: %0d OKAY, %0d PSLVERR",
             writes_landed, writes_lost, writes_answered, writes_refused);
    if (writes_landed == 0 || writes_lost == 0 || writes_answered == 0 || writes_refused == 0) begin
      fail("the reset offsets did not reach both outcomes of a write");
    end
    end_case();

    if (errors_seen != 0) begin
      $error("%0d errors", errors_seen);
    end
    $display("%0d draws, %0d reset nets settled low", redraws, settled);
    $display("stale requests: %0d of %0d draws of core reset alone left a request outside APB_WAIT",
             stale_draws, core_alone_draws);
    $display("reset random: %0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

endmodule
