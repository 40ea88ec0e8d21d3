--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -49,11 +49,15 @@
   localparam logic [31:0] LOADER_START = 32'h1;
   localparam logic [31:0] LOADER_STOP = 32'h4;
   localparam logic [31:0] LOADER_SWAP = 32'h8;
+  localparam int SATURATION_BIT = 14;
+  localparam logic [31:0] SATURATION_FLAGS = 32'h0003_C000;
 
   localparam int KIND_STROBE = 0;
   localparam int KIND_END = 1;
   localparam int KIND_RESET = 2;
   localparam int KIND_RESET_END = 3;
+  localparam int KIND_FLAG_READ = 4;
+  localparam int KIND_FLAG_CLEAR = 5;
 
   // Ports
 
@@ -157,6 +161,8 @@
       $display("FIGURE latency_cycles %0d", latency_largest);
       $display("FIGURE latency_releases %0d", latency_count);
     end
+    $display("saturation flags checked at %0d ERRORS reads, %0d of them with a flag due", flag_reads,
+             flag_reads_set);
     $display("compared %0d output samples, %0d errors", compared, error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -553,6 +559,10 @@
       if (apb_result_completed[slot] && !apb_result_error[slot] && !apb_request_write[slot]
           && apb_request_address[slot] == REG_TICK_COUNT && reset_end_valid && access_reset_end == reset_end_cycle)
         check_tick_count(apb_result_data[slot], apb_result_cycle[slot]);
+      if (apb_result_completed[slot] && !apb_result_error[slot] && apb_request_address[slot] == REG_ERRORS
+          && reset_end_valid && access_reset_end == reset_end_cycle)
+        flag_access(apb_request_write[slot], apb_request_write[slot] ? apb_request_data[slot] : apb_result_data[slot],
+                    apb_result_cycle[slot]);
       #1;
       psel = 0;
       penable = 0;
@@ -621,7 +631,7 @@
   // Output monitor
 
   typedef struct packed {
-    logic [1:0]   kind;
+    logic [2:0]   kind;
     logic [63:0]  cycle;
     logic [127:0] data;
   } observed_t;
@@ -665,13 +675,13 @@
           longest_first_cycle = burst_first_cycle;
           longest_last_cycle = core_cycle;
         end
-        entry.kind = 2'(KIND_STROBE);
+        entry.kind = 3'(KIND_STROBE);
         entry.cycle = 64'(core_cycle);
         entry.data = {tx3_data, tx2_data, tx1_data, tx0_data};
         observed.push_back(entry);
       end else if (monitor_in_burst && core_cycle >= monitor_last + 4) begin
         monitor_in_burst = 0;
-        entry.kind = 2'(KIND_END);
+        entry.kind = 3'(KIND_END);
         entry.cycle = 64'(monitor_last);
         entry.data = '0;
         observed.push_back(entry);
@@ -688,7 +698,7 @@
     observed_t entry;
     monitor_in_burst = 0;
     reset_end_valid = 0;
-    entry.kind = 2'(KIND_RESET);
+    entry.kind = 3'(KIND_RESET);
     entry.cycle = 64'(core_cycle);
     entry.data = '0;
     observed.push_back(entry);
@@ -703,12 +713,107 @@
       fail("core_rst_n rises on a core_clk edge, so the end of core reset is not known");
     reset_end_cycle = edges + RESET_RELEASE_EDGES;
     reset_end_valid = 1;
-    entry.kind = 2'(KIND_RESET_END);
+    entry.kind = 3'(KIND_RESET_END);
     entry.cycle = 64'(reset_end_cycle);
     entry.data = '0;
     observed.push_back(entry);
   end
 
+  // Saturation flags
+
+  // The checker keeps, for each stream, the register edges at which a strobed sample that clipped sets
+  // the flag, one cycle after the strobe, and compares every ERRORS read in the order of the accesses.
+  // A sample clips certainly when every reading of the windows that matches the ports clips, and
+  // possibly when one of them does.
+  typedef struct {
+    longint set_edge;
+    int     stream;
+    bit     certain;
+  } flag_event_t;
+
+  flag_event_t flag_events [$];
+  bit          flag_must_before [4];
+  bit          flag_may_before [4];
+  logic [3:0]  strobe_clip_certain;
+  logic [3:0]  strobe_clip_possible;
+  longint      flag_reads = 0;
+  longint      flag_reads_set = 0;
+
+  function automatic void flag_access(bit write, logic [31:0] data, longint cycle);
+    observed_t entry;
+    entry.kind = write ? 3'(KIND_FLAG_CLEAR) : 3'(KIND_FLAG_READ);
+    entry.cycle = 64'(cycle);
+    entry.data = 128'(data);
+    observed.push_back(entry);
+  endfunction
+
+  function automatic void reset_flags();
+    flag_events.delete();
+    for (int stream = 0; stream < 4; stream++) begin
+      flag_must_before[stream] = 0;
+      flag_may_before[stream] = 0;
+    end
+  endfunction
+
+  function automatic void add_flag_events(longint set_edge, logic [3:0] certain, logic [3:0] possible);
+    flag_event_t item;
+    for (int stream = 0; stream < 4; stream++) begin
+      if (possible[stream]) begin
+        item.set_edge = set_edge;
+        item.stream = stream;
+        item.certain = certain[stream];
+        flag_events.push_back(item);
+      end
+    end
+  endfunction
+
+  // A W1C write clears at the edge that ends its access cycle, so a flag set at that edge stays.
+  function automatic void clear_flag_events(longint cycle, logic [31:0] mask);
+    for (int index = flag_events.size() - 1; index >= 0; index--)
+      if (mask[SATURATION_BIT + flag_events[index].stream] && flag_events[index].set_edge <= cycle)
+        flag_events.delete(index);
+    for (int stream = 0; stream < 4; stream++) begin
+      if (mask[SATURATION_BIT + stream]) begin
+        flag_must_before[stream] = 0;
+        flag_may_before[stream] = 0;
+      end
+    end
+  endfunction
+
+  // A read returns the flags as they stand in its access cycle.
+  function automatic void check_flag_read(longint cycle, logic [31:0] value);
+    bit must [4];
+    bit may [4];
+    bit due;
+    for (int stream = 0; stream < 4; stream++) begin
+      must[stream] = flag_must_before[stream];
+      may[stream] = flag_may_before[stream];
+    end
+    for (int index = flag_events.size() - 1; index >= 0; index--) begin
+      if (flag_events[index].set_edge <= cycle) begin
+        may[flag_events[index].stream] = 1;
+        if (flag_events[index].certain)
+          must[flag_events[index].stream] = 1;
+        flag_events.delete(index);
+      end
+    end
+    due = 0;
+    for (int stream = 0; stream < 4; stream++) begin
+      if (must[stream] && !value[SATURATION_BIT + stream])
+        fail($sformatf("ERRORS read in cycle %0d: stream %0d had a saturated strobed sample, flag bit %0d is 0",
+                       cycle, stream, SATURATION_BIT + stream));
+      if (value[SATURATION_BIT + stream] && !may[stream])
+        fail($sformatf("ERRORS read in cycle %0d: flag bit %0d is set, no strobed sample of stream %0d saturated",
+                       cycle, SATURATION_BIT + stream, stream));
+      flag_must_before[stream] = must[stream];
+      flag_may_before[stream] = may[stream];
+      due |= must[stream];
+    end
+    flag_reads++;
+    if (due)
+      flag_reads_set++;
+  endfunction
+
   // Releases, windows and route around the engine
 
   bit          grid_valid;
@@ -717,6 +822,7 @@
   longint      burst_tick;
   longint      release_tick;
   longint      release_edge_cycle;
+  longint      release_marker_sample;
   longint      release_count = 0;
   longint      complete_count = 0;
   longint      releases_in_epoch;
@@ -976,6 +1082,7 @@
       fail($sformatf("release at tick %0d: STATUS running lanes %b, the lanes holding markers are %b (%b doubtful)",
                      first_tick, release_status[3:0], released, doubtful));
     released = released & (release_status[3:0] | ~doubtful);
+    release_marker_sample = marker_sample;
     available = '0;
     for (int lane = 0; lane < 4; lane++)
       available[lane] = enabled_view[lane] && lane_clock_on[lane] && lane_reset_n[lane] === 1'b1;
@@ -1079,8 +1186,11 @@
       seen_on[item] = 0;
       seen_off[item] = 0;
     end
+    strobe_clip_certain = 4'hF;
+    strobe_clip_possible = 4'h0;
     for (int choice = 0; choice < (1 << maybe_count); choice++) begin
       logic [3:0]  lane_on;
+      logic [3:0]  clips;
       bit          stopped;
       logic [15:0] route;
       bit          equal;
@@ -1113,6 +1223,10 @@
       end
       if (equal) begin
         matched = 1;
+        for (int stream = 0; stream < 4; stream++)
+          clips[stream] = combine_clips(stream, route, lane_on, sum_i, sum_q);
+        strobe_clip_certain &= clips;
+        strobe_clip_possible |= clips;
         for (int item = 0; item < maybe_count; item++) begin
           if (choice[item])
             seen_off[item] = 1;
@@ -1123,6 +1237,8 @@
     end
     compared++;
     if (!matched) begin
+      strobe_clip_certain = 4'h0;
+      strobe_clip_possible = 4'hF;
       fail($sformatf("tick %0d (sample %0d after the marker): tx3..tx0 %08x %08x %08x %08x, model %08x %08x %08x %08x",
                      tick_number, tick_number - release_tick, data[127:96], data[95:64], data[63:32], data[31:0],
                      nominal[3], nominal[2], nominal[1], nominal[0]));
@@ -1158,6 +1274,7 @@
     burst_tick = tick_number;
     if (dte_tb_model::tick - tick_number >= SUM_DEPTH) begin
       fail("bench: the model ran too far ahead of the outputs");
+      add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
       return;
     end
     model_advance_to(tick_number);
@@ -1168,6 +1285,7 @@
     if (tick_number == release_tick + 1)
       record_latency(longint'(entry.cycle) - release_edge_cycle);
     compare_tick(tick_number, entry.data);
+    add_flag_events(longint'(entry.cycle) + 1, strobe_clip_certain, strobe_clip_possible);
   endtask
 
   task automatic handle_burst_end(longint cycle);
@@ -1208,9 +1326,17 @@
         if (int'(entry.kind) == KIND_RESET) begin
           skip_to_reset = 0;
           reset_tracking();
+          reset_flags();
         end else if (int'(entry.kind) == KIND_RESET_END) begin
           tick_origin = longint'(entry.cycle);
+        end else if (int'(entry.kind) == KIND_FLAG_READ) begin
+          check_flag_read(longint'(entry.cycle), entry.data[31:0]);
+        end else if (int'(entry.kind) == KIND_FLAG_CLEAR) begin
+          clear_flag_events(longint'(entry.cycle), entry.data[31:0]);
         end else if (skip_to_reset) begin
+          // Strobes that are not judged may have set any flag.
+          if (int'(entry.kind) == KIND_STROBE)
+            add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
           continue;
         end else if (int'(entry.kind) == KIND_END) begin
           handle_burst_end(longint'(entry.cycle));
@@ -1219,6 +1345,8 @@
             handle_release(longint'(entry.cycle));
           if (!skip_to_reset)
             check_strobe(entry);
+          else
+            add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
         end
       end
       checker_busy = 0;
@@ -1367,7 +1495,7 @@
   task automatic check_errors(logic [31:0] must, logic [31:0] may, string what);
     logic [31:0] value;
     read_value(REG_ERRORS, value);
-    if ((value & must) !== must || (value & ~(must | may)) !== 0)
+    if ((value & must) !== must || (value & ~(must | may | SATURATION_FLAGS)) !== 0)
       fail($sformatf("%s: ERRORS reads 0x%08x, expected 0x%08x with 0x%08x allowed", what, value, must, may));
     if (value != 0)
       write_ok(REG_ERRORS, value);
@@ -1413,6 +1541,7 @@
   logic [63:0] bank_words [256];
   logic [31:0] trace_parameters [10];
   logic [287:0] trace_lines [2600];
+  logic [3:0]   trace_flags [2600];
   logic [351:0] arithmetic_lines [4000];
   logic [15:0] quarter_wave_image [257];
 
@@ -1421,6 +1550,7 @@
     $readmemh($sformatf("tests/cases/table_%s.hex", table_name), table_image);
     $readmemh($sformatf("tests/cases/trace_%s_parameters.hex", table_name), trace_parameters);
     $readmemh($sformatf("tests/cases/trace_%s.hex", table_name), trace_lines);
+    $readmemh($sformatf("tests/cases/trace_%s_flags.hex", table_name), trace_flags);
     $readmemh("tests/cases/quarter_wave.hex", quarter_wave_image);
     $readmemh("tests/cases/arithmetic.hex", arithmetic_lines);
     for (int index = 0; index <= 256; index++)
@@ -1511,6 +1641,12 @@
             if (errors < 5)
               $display("model self-check: tick %0d stream %0d %08x", age, stream, expected);
           end
+          if (combine_clips(stream, trace_parameters[6][15:0], trace_parameters[7][3:0], lane_sum_i, lane_sum_q)
+              !== trace_flags[age][stream]) begin
+            errors++;
+            if (errors < 5)
+              $display("model self-check: tick %0d stream %0d saturation flag", age, stream);
+          end
         end
       end
     end
@@ -2584,6 +2720,9 @@
       fail($sformatf("full-scale run reached lane sums of %0d only", largest));
     check_limits("full scale");
     check_errors(0, 0, "full scale");
+    checker_drain();
+    if (flag_reads_set == 0)
+      fail("full scale: no ERRORS read had a saturation flag due");
   endtask
 
   // Lane enables, routes and framing
@@ -2805,11 +2944,268 @@
     special_long_run();
   endtask
 
+  // Saturation
+
+  localparam int EVENT_NONE = 0;
+  localparam int EVENT_CLIP = 1;
+  localparam int EVENT_EDGES = 2;
+
+  // Events of lanes_saturation.hex, one every 16 samples: the block of 128 samples that holds a sample
+  // names the stream, and the sample's place in the block the event (model/make_cases.py).
+  function automatic int event_kind(longint sample);
+    case (int'(sample % 128))
+      8, 40, 72, 88, 104: return EVENT_CLIP;
+      24, 56: return EVENT_EDGES;
+      default: return EVENT_NONE;
+    endcase
+  endfunction
+
+  function automatic int event_stream(longint sample);
+    return int'((sample / 128) % 4);
+  endfunction
+
+  // At zero delay the strobe of tick t carries the sample popped at tick t - 1.
+  function automatic longint sample_strobe_cycle(longint sample);
+    return tick_edge_cycle(release_tick + sample + 1 - release_marker_sample) + FIRST_STROBE_CYCLES;
+  endfunction
+
+  // First sample at least 24 samples ahead of the one popped now with the given place in its block
+  function automatic longint sample_ahead(int place, int period);
+    longint sample;
+    sample = release_marker_sample + tick_now() - release_tick + 24;
+    return sample + (place - sample % period + period) % period;
+  endfunction
+
+  // Starts an access at the first pclk edge that puts its access cycle in [low, high] and returns
+  // that cycle, or -1 when the window passes first. The request rises at the setup edge only when
+  // the previous acknowledge has gone, so the bus is left idle for three pclk periods first.
+  task automatic timed_transfer(bit write, logic [11:0] address, logic [31:0] data, longint low, longint high,
+                                output longint access_cycle, output logic [31:0] read_data);
+    longint predicted;
+    bit     error;
+    bit     completed;
+    access_cycle = -1;
+    repeat (3)
+      @(posedge pclk);
+    forever begin
+      @(posedge pclk);
+      #1;
+      predicted = core_edges_before($realtime - 1.0 + PCLK_PERIOD) + ACCESS_CORE_EDGES;
+      if (predicted > high)
+        return;
+      if (predicted >= low)
+        break;
+    end
+    apb_transfer(0, write, address, data, 1, read_data, error, completed);
+    if (!completed || error)
+      fail($sformatf("timed access to 0x%03x did not complete with OKAY", address));
+    else if (apb_access_cycle != predicted)
+      fail($sformatf("timed access to 0x%03x taken in cycle %0d, not %0d", address, apb_access_cycle, predicted));
+    access_cycle = apb_access_cycle;
+  endtask
+
+  task automatic clear_flags();
+    write_ok(REG_ERRORS, SATURATION_FLAGS);
+  endtask
+
+  task automatic clear_flags_after(longint sample);
+    while (core_cycle < sample_strobe_cycle(sample) + 8)
+      @(posedge core_clk);
+    clear_flags();
+  endtask
+
+  // Reads ERRORS after each of count events and clears the flags again. A clip raises its stream's
+  // flag when both of the stream's lanes are enabled, and nothing else raises a flag.
+  task automatic saturation_events(int count, logic [3:0] enabled, string what);
+    longint      sample;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          stream;
+    sample = sample_ahead(8, 16);
+    clear_flags_after(sample - 16);
+    for (int index = 0; index < count; index++) begin
+      stream = event_stream(sample);
+      expected = 0;
+      if (event_kind(sample) == EVENT_CLIP && enabled[stream] && enabled[(stream + 1) % 4])
+        expected = 32'h1 << (SATURATION_BIT + stream);
+      while (core_cycle < sample_strobe_cycle(sample) + 8)
+        @(posedge core_clk);
+      read_value(REG_ERRORS, value);
+      if ((value & SATURATION_FLAGS) !== expected)
+        fail($sformatf("%s: sample %0d of block %0d: ERRORS reads 0x%08x, flags 0x%08x expected", what,
+                       sample % 128, (sample / 128) % 4, value, expected));
+      if ((value & SATURATION_FLAGS) != 0)
+        write_ok(REG_ERRORS, value & SATURATION_FLAGS);
+      sample += 16;
+    end
+  endtask
+
+  // W1C writes in the cycle before the strobed cycle of a clip, in it and in the cycle after it. The
+  // flag is set at the edge that ends the strobed cycle, so only the last write clears it.
+  task automatic saturation_clear_against_set();
+    longint      sample;
+    longint      strobe;
+    longint      cycle;
+    logic [31:0] value;
+    bit          done [3];
+    int          offset;
+    done = '{default: 0};
+    sample = sample_ahead(8, 32);
+    for (int attempt = 0; attempt < 30 && !(done[0] && done[1] && done[2]); attempt++) begin
+      strobe = sample_strobe_cycle(sample);
+      while (core_cycle < strobe - 24)
+        @(posedge core_clk);
+      for (offset = 0; offset < 3 && done[offset]; offset++)
+        ;
+      timed_transfer(1, REG_ERRORS, SATURATION_FLAGS, strobe - 1 + offset, strobe + 1, cycle, value);
+      if (cycle >= 0) begin
+        offset = int'(cycle - strobe + 1);
+        done[offset] = 1;
+        read_value(REG_ERRORS, value);
+        note($sformatf("W1C %0d cycles from the strobe of a clip on stream %0d: ERRORS 0x%08x", offset - 1,
+                       event_stream(sample), value));
+        if (value[SATURATION_BIT + event_stream(sample)] !== (offset < 2))
+          fail($sformatf("W1C in cycle %0d of a clip's strobed cycle %0d: ERRORS reads 0x%08x", cycle, strobe, value));
+        clear_flags();
+      end
+      sample += 32;
+    end
+    if (!(done[0] && done[1] && done[2]))
+      fail($sformatf("W1C writes reached %0d%0d%0d of the three cycles around a set", done[0], done[1], done[2]));
+  endtask
+
+  // A route change between two strobes. The marked sample adds 16384 on lanes 0 and 2, which route
+  // 0x9C63 keeps apart and route 0xA5A5 adds into streams 0 and 2. The write lands after the marked
+  // sample's strobe and before the next one, so the output registers load its clipped sums without a
+  // strobe.
+  task automatic saturation_route_change();
+    longint      sample;
+    longint      strobe;
+    longint      cycle;
+    logic [31:0] value;
+    logic [31:0] saved [4];
+    bit          unstrobed_clip;
+    int          slot;
+    sample = sample_ahead(120, 128);
+    slot = int'(sample % SAMPLES);
+    for (int lane = 0; lane < 4; lane += 2) begin
+      saved[lane] = lane_samples[lane * SAMPLES + slot];
+      lane_samples[lane * SAMPLES + slot] = {saved[lane][31:16], 16'h4000};
+    end
+    strobe = sample_strobe_cycle(sample);
+    clear_flags_after(sample - 16);
+    while (core_cycle < strobe - 32)
+      @(posedge core_clk);
+    route_new = 16'hA5A5;
+    route_from = tick_now() - 4;
+    route_until = tick_now() + 14;
+    route_resolved = -1;
+    unstrobed_clip = 0;
+    fork
+      begin
+        timed_transfer(1, REG_ROUTE, 32'hA5A5, strobe - 1, strobe + 1, cycle, value);
+        if (cycle < 0)
+          fail("the ROUTE write missed the cycles around the strobe of the marked sample");
+      end
+      while (core_cycle < strobe + 4) begin
+        @(negedge core_clk);
+        if (core_cycle > strobe && tx0_strobe === 1'b0 && tx0_data[15:0] === 16'h7FFF && tx2_data[15:0] === 16'h7FFF)
+          unstrobed_clip = 1;
+      end
+    join
+    if (!unstrobed_clip)
+      fail("no clipped word between strobes after the route change");
+    while (core_cycle < strobe + 20)
+      @(posedge core_clk);
+    read_value(REG_ERRORS, value);
+    if ((value & SATURATION_FLAGS) !== 0)
+      fail($sformatf("route change between strobes: ERRORS reads 0x%08x", value));
+    for (int lane = 0; lane < 4; lane += 2)
+      lane_samples[lane * SAMPLES + slot] = saved[lane];
+    set_route(16'h9C63);
+    saturation_events(8, 4'hF, "route 0x9C63 again");
+  endtask
+
+  // Lane 1 disabled a few cycles before the strobe of a clip on stream 0, while its sum still reaches
+  // the combiner, and then blocks of every stream with lane 1 disabled
+  task automatic saturation_disabled_lane();
+    longint      sample;
+    longint      strobe;
+    longint      cycle;
+    longint      now;
+    logic [31:0] value;
+    sample = sample_ahead(8, 512);
+    strobe = sample_strobe_cycle(sample);
+    clear_flags_after(sample - 16);
+    while (core_cycle < strobe - 32)
+      @(posedge core_clk);
+    now = tick_now();
+    expect_leave(1, now - 4, now + 10, 1);
+    enabled_view = 4'b1101;
+    timed_transfer(1, REG_LANE_ENABLE, 32'hD, strobe - 9, strobe - 3, cycle, value);
+    if (cycle < 0)
+      fail("the LANE_ENABLE write missed the cycles before the strobe of a clip");
+    while (core_cycle < strobe + 8)
+      @(posedge core_clk);
+    read_value(REG_ERRORS, value);
+    if ((value & SATURATION_FLAGS) !== 0)
+      fail($sformatf("lane 1 disabled before a clip of lanes 0 and 1: ERRORS reads 0x%08x", value));
+    saturation_events(32, 4'b1101, "lane 1 disabled");
+    now = tick_now();
+    expect_realign(now, now + 90);
+    set_enable(4'hF);
+    wait_release(400, "lane 1 enabled again");
+  endtask
+
+  // Core reset alone with flags set and the lanes running, and a read in the first cycle after it
+  task automatic saturation_core_reset();
+    longint      sample;
+    logic [31:0] value;
+    bit          error;
+    bit          completed;
+    sample = sample_ahead(88, 128);
+    clear_flags_after(sample - 16);
+    while (core_cycle < sample_strobe_cycle(sample) + 8)
+      @(posedge core_clk);
+    read_value(REG_ERRORS, value);
+    if ((value & SATURATION_FLAGS) !== 32'h1 << (SATURATION_BIT + event_stream(sample)))
+      fail($sformatf("before core reset: ERRORS reads 0x%08x", value));
+    @(negedge core_clk);
+    #1.0;
+    core_rst_n = 0;
+    #200.0;
+    core_rst_n = 1;
+    apb_transfer(0, 0, REG_ERRORS, 0, 1, value, error, completed);
+    if (!completed)
+      fail("the ERRORS read in the first cycle after core reset did not complete");
+    else if (value !== 0)
+      fail($sformatf("ERRORS reads 0x%08x in the first cycle after core reset (PSLVERR %0d)", value, error));
+    checker_drain();
+    check_reset_values("after core reset with flags set");
+    configure("saturation", 7000, 16'h9C63, 4'hF, 40);
+    wait_release(500, "after core reset");
+    saturation_events(8, 4'hF, "after core reset");
+  endtask
+
+  task automatic run_saturation();
+    int skews [4];
+    skews = '{0, 1, 0, 2};
+    bring_up("saturation", "saturation", 7000, 16'h9C63, 4'hF, skews);
+    saturation_events(64, 4'hF, "every lane");
+    saturation_clear_against_set();
+    saturation_route_change();
+    saturation_disabled_lane();
+    saturation_core_reset();
+    check_errors(0, 0, "saturation");
+  endtask
+
   task automatic run_test();
     if (test_name == "workload" || test_name == "segments" || test_name == "limits")
       load_case(test_name, "random");
     else if (test_name == "fullscale")
       load_case(test_name, "fullscale");
+    else if (test_name == "saturation")
+      load_case(test_name, "saturation");
     else
       load_case("general", "random");
     setup_request = 1;
@@ -2826,6 +3222,7 @@
       "fullscale": run_fullscale();
       "lanes": run_lanes();
       "special": run_special();
+      "saturation": run_saturation();
       default: fail($sformatf("no run named %s", test_name));
     endcase
   endtask
@@ -2844,6 +3241,8 @@
       verbose = 1;
     random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
     run_test();
+    // The checker compares the last ERRORS read only once it has taken the strobes before it.
+    checker_drain();
     finish_run();
   end
 
--- a/tb/dte_tb_model.sv
+++ b/tb/dte_tb_model.sv
@@ -418,6 +418,22 @@
     return {out_q, out_i};
   endfunction
 
+  // A stream clips when its I or Q sum lies outside the 16-bit range before saturation
+  function automatic bit combine_clips(int stream, logic [15:0] route, logic [3:0] lane_on,
+                                       longint sum_i [4], longint sum_q [4]);
+    longint total_i;
+    longint total_q;
+    total_i = 0;
+    total_q = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (route[4 * stream + lane] && lane_on[lane]) begin
+        total_i += sum_i[lane];
+        total_q += sum_q[lane];
+      end
+    end
+    return total_i != saturate16(total_i) || total_q != saturate16(total_q);
+  endfunction
+
   // Path state summaries for the carrier-ratio rule
   function automatic bit any_path_active();
     for (int index = 0; index < 16; index++)
