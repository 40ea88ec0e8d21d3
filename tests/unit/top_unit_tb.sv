// Unit bench of the top units with stand-in partitions (lane_stub.sv)
`timescale 1ns/1ps

module top_unit_tb;

  localparam real CORE_HALF = 4.069;
  localparam real CORE_PERIOD = 8.138;

  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] LANE_ENABLE     = 12'h004;
  localparam logic [11:0] CARRIER_RATIO   = 12'h008;
  localparam logic [11:0] ROUTE           = 12'h00C;
  localparam logic [11:0] START_TICK      = 12'h010;
  localparam logic [11:0] LOADER_CONTROL  = 12'h014;
  localparam logic [11:0] TABLE_ADDRESS   = 12'h018;
  localparam logic [11:0] TABLE_DATA_LOW  = 12'h01C;
  localparam logic [11:0] TABLE_DATA_HIGH = 12'h020;
  localparam logic [11:0] STATUS          = 12'h030;
  localparam logic [11:0] ERRORS          = 12'h034;
  localparam logic [11:0] SKEW            = 12'h03C;
  localparam logic [11:0] TICK_COUNT      = 12'h040;
  localparam logic [11:0] RELEASE_TICK    = 12'h044;

  logic        core_clk = 0;
  logic        pclk = 0;
  logic        core_rst_n = 0;
  logic        presetn = 0;
  logic [11:0] apb_paddr = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] tx_data [4];
  logic [3:0]  tx_strobe;
  logic [9:0]  scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #10 pclk = ~pclk;

  dte_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (1'b0),
    .lane_clk1   (1'b0),
    .lane_clk2   (1'b0),
    .lane_clk3   (1'b0),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .lane0_data  (16'd0),
    .lane0_marker(1'b0),
    .lane1_data  (16'd0),
    .lane1_marker(1'b0),
    .lane2_data  (16'd0),
    .lane2_marker(1'b0),
    .lane3_data  (16'd0),
    .lane3_marker(1'b0),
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
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // APB access, driven at falling edges. The rising edge samples what the bench
  // sees at the falling edge before it, and wait_states counts access cycles
  // with pready low.
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output int wait_states);
    @(negedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1;
    wait_states = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      wait_states++;
      if (wait_states > 50) begin
        check(0, $sformatf("APB access to %h hangs", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] read_data;
    bit error;
    int wait_states;
    apb(1, address, data, read_data, error, wait_states);
    check(error == error_expected, $sformatf("write %h: PSLVERR %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    int wait_states;
    apb(0, address, 0, data, error, wait_states);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input bit error_expected);
    logic [31:0] data;
    bit error;
    read_register(address, data, error);
    check(error == error_expected && data == value,
          $sformatf("read %h: %h PSLVERR %0d, expected %h PSLVERR %0d", address, data, error, value, error_expected));
  endtask

  task automatic table_write(input bit bank, input int word, input logic [63:0] value);
    write_expect(TABLE_ADDRESS, {23'd0, bank, 8'(word)}, 0);
    write_expect(TABLE_DATA_HIGH, value[63:32], 0);
    write_expect(TABLE_DATA_LOW, value[31:0], 0);
  endtask

  function automatic logic [63:0] header(input int duration, input int count, input bit last);
    return {last, 26'd0, 5'(count), 32'(duration)};
  endfunction

  function automatic logic [63:0] record(input int op, input int lane, input int path, input int delay,
                                         input int rate, input int gain, input int ramp);
    return {2'(op), 2'(lane), 2'(path), 11'(delay), 24'(rate), 12'(gain), 11'(ramp)};
  endfunction

  function automatic logic [31:0] phase_rate(input int rate, input int ratio);
    longint product;
    product = longint'(rate) * longint'(ratio);
    return 32'(-((product + 128) >>> 8));
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_reset();
    core_rst_n = 0;
    #300;
    core_rst_n = 1;
    core_cycles(4);
  endtask

  // First strobe of stream 0 after a release, timed from its edge
  realtime strobe_time = -1;
  logic [31:0] strobe_data [4];
  logic [31:0] next_data [4];
  int strobe_count = 0;

  always @(posedge core_clk) begin
    if (tx_strobe[0]) begin
      strobe_count++;
      if (strobe_count == 1) begin
        for (int stream = 0; stream < 4; stream++) strobe_data[stream] = tx_data[stream];
      end
      if (strobe_count == 2) begin
        for (int stream = 0; stream < 4; stream++) next_data[stream] = tx_data[stream];
      end
    end
  end

  always @(posedge tx_strobe[0]) begin
    if (strobe_count == 0) strobe_time = $realtime;
  end

  task automatic set_lanes(input int delay0, input int delay1, input int delay2, input int delay3);
    dut.u_lane0.lane_number = 0;
    dut.u_lane1.lane_number = 1;
    dut.u_lane2.lane_number = 2;
    dut.u_lane3.lane_number = 3;
    dut.u_lane0.arrival_delay = int'(dut.u_lane0.cycle) + delay0;
    dut.u_lane1.arrival_delay = int'(dut.u_lane1.cycle) + delay1;
    dut.u_lane2.arrival_delay = int'(dut.u_lane2.cycle) + delay2;
    dut.u_lane3.arrival_delay = int'(dut.u_lane3.cycle) + delay3;
    dut.u_lane0.arrivals_on = 1;
    dut.u_lane1.arrivals_on = 1;
    dut.u_lane2.arrivals_on = 1;
    dut.u_lane3.arrivals_on = 1;
  endtask

  task automatic set_offset(input logic [15:0] offset);
    dut.u_lane0.sample_offset = offset;
    dut.u_lane1.sample_offset = offset;
    dut.u_lane2.sample_offset = offset;
    dut.u_lane3.sample_offset = offset;
  endtask

  task automatic clip_expect(input logic [3:0] state, input logic [3:0] flags, input string when);
    logic [31:0] status;
    logic [31:0] errors;
    bit error;
    read_register(STATUS, status, error);
    check(status[12] && status[21:18] == state, $sformatf("clip state %b %s", status[21:18], when));
    read_register(ERRORS, errors, error);
    check(errors[17:14] == flags, $sformatf("saturation flags %b %s", errors[17:14], when));
  endtask

  task automatic wait_aligned(input int limit_cycles, output bit done);
    logic [31:0] status;
    bit error;
    done = 0;
    for (int round = 0; round < limit_cycles / 40; round++) begin
      read_register(STATUS, status, error);
      if (status[12]) begin
        done = 1;
        break;
      end
    end
  endtask

  // Deskew: release, skew, RELEASE_TICK and the first strobes
  task automatic deskew_case(input int skew_samples, input int phase);
    logic [31:0] data;
    bit error;
    bit done;
    int stub_tick;
    dut.u_lane0.arrivals_on = 0;
    dut.u_lane1.arrivals_on = 0;
    dut.u_lane2.arrivals_on = 0;
    dut.u_lane3.arrivals_on = 0;
    core_reset();
    strobe_count = 0;
    strobe_time = -1;
    set_lanes(8 + phase, 8 + 4 * skew_samples + phase, 8 + 2 * skew_samples, 9);
    write_expect(LANE_ENABLE, 32'hF, 0);
    wait_aligned(2000, done);
    check(done, $sformatf("skew %0d phase %0d: no release", skew_samples, phase));
    read_register(SKEW, data, error);
    check(data[3:0] >= 4'(skew_samples) && data[3:0] <= 4'(skew_samples + 1) && data[31:16] == 16'd1,
          $sformatf("skew %0d: SKEW reads %h", skew_samples, data));
    stub_tick = dut.u_lane0.release_tick;
    check(dut.u_lane1.release_tick == stub_tick && dut.u_lane2.release_tick == stub_tick
          && dut.u_lane3.release_tick == stub_tick, "lanes popped their markers at different ticks");
    read_expect(RELEASE_TICK, 32'(stub_tick), 0);
    core_cycles(40);
    check(strobe_time >= 0, "no strobe after the release");
    check(strobe_time - dut.u_lane0.release_time > 14 * CORE_PERIOD - 0.01
          && strobe_time - dut.u_lane0.release_time < 14 * CORE_PERIOD + 0.01,
          $sformatf("first strobe %0.3f ns after the release edge, expected 14 cycles",
                    strobe_time - dut.u_lane0.release_time));
    for (int stream = 0; stream < 4; stream++) begin
      check(strobe_data[stream][15:0] % 64 == 0 && strobe_data[stream][15:0] == strobe_data[0][15:0],
            $sformatf("stream %0d first sample I %h is not the common marker", stream, strobe_data[stream][15:0]));
      check(next_data[stream][15:0] == strobe_data[stream][15:0] + 1, "second strobe is not the next sample");
      check(strobe_data[stream][31:16] == 16'(stream * 4096 + strobe_data[0][15:0] % 4096),
            $sformatf("stream %0d carries Q %h", stream, strobe_data[stream][31:16]));
    end
  endtask

  logic [31:0] data;
  bit          error;
  int          wait_states;
  int          ticks;
  int          commits_before;

  initial begin
    // Access while the core domain is in reset
    #100;
    presetn = 1;
    #200;
    apb(0, ID, 0, data, error, wait_states);
    check(error && data == 0 && wait_states == 0, "access during core reset must end at once with PSLVERR");
    core_rst_n = 1;
    core_cycles(6);
    check(!$isunknown({tx_strobe, tx_data[0], tx_data[1], tx_data[2], tx_data[3], apb_pready, apb_pslverr,
                       apb_prdata, scan_out}), "an output is unknown after reset");

    // Registers
    read_expect(ID, 32'h4454_4531, 0);
    read_expect(ROUTE, 32'h8421, 0);
    write_expect(LANE_ENABLE, 32'hFFFF_FFF5, 0);
    read_expect(LANE_ENABLE, 32'h5, 0);
    read_expect(12'h028, 0, 1);
    read_expect(12'h005, 0, 1);
    write_expect(12'h048, 32'h1, 1);
    write_expect(ID, 32'h0, 0);
    read_expect(ID, 32'h4454_4531, 0);
    read_expect(LOADER_CONTROL, 0, 0);
    write_expect(CARRIER_RATIO, 32'hFF12_3456, 0);
    read_expect(CARRIER_RATIO, 32'h0012_3456, 0);
    write_expect(LANE_ENABLE, 32'h0, 0);

    // Table words and the stepping address
    table_write(0, 5, 64'hAAAA_0001_1234_5678);
    read_expect(TABLE_ADDRESS, 32'h006, 0);
    write_expect(TABLE_DATA_HIGH, 32'hBBBB_0002, 0);
    write_expect(TABLE_DATA_LOW, 32'h9999_0003, 0);
    table_write(1, 5, 64'hCCCC_0004_5555_6666);
    write_expect(TABLE_ADDRESS, 32'h005, 0);
    read_expect(TABLE_DATA_LOW, 32'h1234_5678, 0);
    read_expect(TABLE_DATA_HIGH, 32'hAAAA_0001, 0);
    read_expect(TABLE_DATA_LOW, 32'h9999_0003, 0);
    read_expect(TABLE_DATA_HIGH, 32'hBBBB_0002, 0);
    read_expect(TABLE_ADDRESS, 32'h007, 0);
    write_expect(TABLE_ADDRESS, 32'h105, 0);
    read_expect(TABLE_DATA_LOW, 32'h5555_6666, 0);
    read_expect(TABLE_DATA_HIGH, 32'hCCCC_0004, 0);

    // An access in flight is abandoned by a core reset
    fork
      apb(0, ID, 0, data, error, wait_states);
      begin
        @(posedge apb_psel);
        #15;
        core_rst_n = 0;
      end
    join
    check(error && data == 0, "access in flight during core reset must end with PSLVERR");
    #300;
    core_rst_n = 1;
    #80;
    read_expect(LANE_ENABLE, 32'h0, 0);

    // presetn alone, in the middle of an access, keeps the registers
    write_expect(LANE_ENABLE, 32'h3, 0);
    @(negedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_paddr <= LANE_ENABLE;
    apb_pwrite <= 1;
    apb_pwdata <= 32'h9;
    @(negedge pclk);
    apb_penable <= 1;
    @(negedge pclk);
    presetn = 0;
    apb_psel <= 0;
    apb_penable <= 0;
    #250;
    presetn = 1;
    #100;
    read_register(LANE_ENABLE, data, error);
    check(!error && (data == 32'h3 || data == 32'h9), $sformatf("LANE_ENABLE %h after presetn", data));
    write_expect(LANE_ENABLE, 32'h0, 0);
    read_expect(LANE_ENABLE, 32'h0, 0);

    // Deskew at several skews and lane phases
    deskew_case(0, 0);
    deskew_case(3, 1);
    deskew_case(8, 2);
    deskew_case(8, 3);

    // Saturation flags and clip state. Each lane's I sits near 0x3000 or 0xD000, so stream 0 clips
    // when it adds all four lanes and no stream clips on a lane of its own.
    set_offset(16'h3000);
    core_cycles(80);
    write_expect(ERRORS, 32'hFFFF_FFFF, 0);
    clip_expect(4'b0000, 4'b0000, "with every stream in range");
    write_expect(ROUTE, 32'h842F, 0);
    core_cycles(40);
    clip_expect(4'b0001, 4'b0001, "with four lanes in stream 0");
    write_expect(ROUTE, 32'h8421, 0);
    core_cycles(40);
    clip_expect(4'b0000, 4'b0001, "after the route is restored");
    write_expect(ERRORS, 32'h0000_4000, 0);
    clip_expect(4'b0000, 4'b0000, "after the flag's W1C write");
    set_offset(16'hD000);
    core_cycles(80);
    write_expect(ROUTE, 32'h842F, 0);
    core_cycles(40);
    clip_expect(4'b0001, 4'b0001, "with four negative lanes in stream 0");
    write_expect(ROUTE, 32'h8421, 0);
    set_offset(16'h0000);
    core_cycles(80);
    write_expect(ERRORS, 32'hFFFF_FFFF, 0);

    // Marker mismatch realigns, and strobes return after the next release
    dut.u_lane2.slip_once = 1;
    core_cycles(1200);
    read_register(ERRORS, data, error);
    check(data[13], "a slipped lane must raise the marker mismatch error");
    read_register(SKEW, data, error);
    check(data[31:16] >= 2, "no release after the mismatch");

    // A skew of 10 samples is an error
    dut.u_lane0.arrivals_on = 0;
    dut.u_lane1.arrivals_on = 0;
    dut.u_lane2.arrivals_on = 0;
    dut.u_lane3.arrivals_on = 0;
    core_reset();
    set_lanes(8, 8 + 40, 8, 8);
    write_expect(LANE_ENABLE, 32'hF, 0);
    core_cycles(800);
    read_register(ERRORS, data, error);
    check(data[12], "a 10-sample skew must raise the skew error");
    read_register(STATUS, data, error);
    check(!data[12], "a 10-sample skew must not release");
    write_expect(LANE_ENABLE, 32'h0, 0);
    core_cycles(100);
    write_expect(ERRORS, 32'hFFFF_FFFF, 0);
    read_expect(ERRORS, 32'h0, 0);

    // Loader: two segments in bank 0, one in bank 1
    core_reset();
    write_expect(CARRIER_RATIO, 32'h0001_2345, 0);
    table_write(0, 0, header(20, 2, 0));
    table_write(0, 1, record(1, 0, 1, 2047, 384, 12'h800, 16));
    table_write(0, 2, record(0, 2, 3, 0, -128, 12'h400, 0));
    table_write(0, 3, header(3, 1, 1));
    table_write(0, 4, record(2, 1, 0, 0, 0, 0, 7));
    table_write(1, 0, header(24, 1, 1));
    table_write(1, 1, record(0, 3, 2, 0, -8_388_608, 12'h100, 1));
    read_register(TICK_COUNT, data, error);
    ticks = data + 80;
    write_expect(START_TICK, 32'(ticks), 0);
    write_expect(LOADER_CONTROL, 32'h1, 0);
    write_expect(LOADER_CONTROL, 32'h3, 1);
    write_expect(CARRIER_RATIO, 32'h10, 1);
    write_expect(TABLE_ADDRESS, 32'h000, 0);
    write_expect(TABLE_DATA_LOW, 32'h0, 1);
    read_expect(TABLE_ADDRESS, 32'h000, 0);
    read_expect(TABLE_DATA_LOW, 32'h0, 1);
    read_register(STATUS, data, error);
    check(data[17:13] == 5'b10100, $sformatf("STATUS %h while a start is pending", data));
    core_cycles(4 * 120);
    check(dut.u_lane0.commit_ticks.size() >= 3, "too few commits");
    check(dut.u_lane0.commit_ticks[0] == ticks, $sformatf("first commit at %0d, START_TICK %0d",
          dut.u_lane0.commit_ticks[0], ticks));
    check(dut.u_lane0.commit_ticks[1] == ticks + 20, "second commit is not 20 ticks later");
    check(dut.u_lane0.commit_ticks[2] == ticks + 36, "shortest segment must count as 16 ticks");
    check(dut.u_lane0.records.size() >= 1 && dut.u_lane0.records[0][89:79] == 11'd2040,
          "birth delay must be held to 2040");
    check(dut.u_lane0.records[0][54:23] == phase_rate(384, 32'h12345), "phase rate of lane 0");
    check(dut.u_lane2.records.size() >= 1 && dut.u_lane2.records[0][54:23] == phase_rate(-128, 32'h12345),
          "phase rate of lane 2");
    check(dut.u_lane1.records.size() >= 1 && dut.u_lane1.records[0][93:92] == 2'd2, "death record of lane 1");
    read_register(STATUS, data, error);
    check(data[17:13] == 5'b00101, $sformatf("STATUS %h while playing bank 0", data));

    // Swap to bank 1, which takes effect at a later boundary
    write_expect(LOADER_CONTROL, 32'h8, 0);
    commits_before = dut.u_lane0.commit_ticks.size();
    core_cycles(4 * 90);
    read_register(STATUS, data, error);
    check(data[17:13] == 5'b00111, $sformatf("STATUS %h after the swap", data));
    check(dut.u_lane3.records.size() >= 1 && dut.u_lane3.records[0][54:23] == phase_rate(-8_388_608, 32'h12345),
          "phase rate at the most negative rate");
    begin
      int count;
      count = dut.u_lane0.commit_ticks.size();
      check(dut.u_lane0.commit_ticks[count - 1] - dut.u_lane0.commit_ticks[count - 2] == 24,
            "bank 1 segments must last 24 ticks");
    end
    write_expect(TABLE_ADDRESS, 32'h001, 0);
    read_expect(TABLE_DATA_LOW, 32'(record(1, 0, 1, 2047, 384, 12'h800, 16)), 0);
    write_expect(TABLE_ADDRESS, 32'h101, 0);
    read_expect(TABLE_DATA_LOW, 0, 1);

    // Stop clears the lanes and frees the ratio
    write_expect(LOADER_CONTROL, 32'h4, 0);
    core_cycles(20);
    check(dut.u_lane0.clear_ticks.size() == 1, "STOP must send one seg_clear");
    read_register(STATUS, data, error);
    check(data[17:13] == 5'b00000, $sformatf("STATUS %h after STOP", data));
    write_expect(CARRIER_RATIO, 32'h20, 0);

    // START with SWAP plays the started bank's first segment, then the other bank
    commits_before = dut.u_lane0.commit_ticks.size();
    write_expect(START_TICK, 32'h0, 0);
    write_expect(LOADER_CONTROL, 32'hB, 0);
    core_cycles(4 * 60);
    check(dut.u_lane0.commit_ticks.size() >= commits_before + 3, "too few commits after START with SWAP");
    check(dut.u_lane0.commit_ticks[commits_before + 1] - dut.u_lane0.commit_ticks[commits_before] == 24
          && dut.u_lane0.commit_ticks[commits_before + 2] - dut.u_lane0.commit_ticks[commits_before + 1] == 20,
          "START with SWAP must play bank 1 once, then bank 0");
    write_expect(LOADER_CONTROL, 32'h4, 0);
    check(dut.u_lane0.record_errors + dut.u_lane1.record_errors + dut.u_lane2.record_errors
          + dut.u_lane3.record_errors == 0, "a record met a commit");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("unit bench failed");
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
