--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -51,6 +51,8 @@
   localparam logic [31:0] LOADER_SWAP = 32'h8;
   localparam int SATURATION_BIT = 14;
   localparam logic [31:0] SATURATION_FLAGS = 32'h0003_C000;
+  localparam int CLIP_BIT = 18;
+  localparam logic [31:0] CLIP_BITS = 32'h003C_0000;
 
   localparam int KIND_STROBE = 0;
   localparam int KIND_END = 1;
@@ -58,6 +60,7 @@
   localparam int KIND_RESET_END = 3;
   localparam int KIND_FLAG_READ = 4;
   localparam int KIND_FLAG_CLEAR = 5;
+  localparam int KIND_STATUS_READ = 6;
 
   // Ports
 
@@ -163,6 +166,8 @@
     end
     $display("saturation flags checked at %0d ERRORS reads, %0d of them with a flag due", flag_reads,
              flag_reads_set);
+    $display("clip status checked at %0d of %0d STATUS reads, %0d of them with a clip bit due", clip_reads,
+             status_reads, clip_reads_set);
     $display("compared %0d output samples, %0d errors", compared, error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -563,6 +568,9 @@
           && reset_end_valid && access_reset_end == reset_end_cycle)
         flag_access(apb_request_write[slot], apb_request_write[slot] ? apb_request_data[slot] : apb_result_data[slot],
                     apb_result_cycle[slot]);
+      if (apb_result_completed[slot] && !apb_request_write[slot] && apb_request_address[slot] == REG_STATUS)
+        status_access(apb_result_error[slot], reset_end_valid && access_reset_end == reset_end_cycle,
+                      apb_result_data[slot], apb_result_cycle[slot]);
       #1;
       psel = 0;
       penable = 0;
@@ -817,6 +825,80 @@
       flag_reads_set++;
   endfunction
 
+  // Clip status
+
+  // Each judged strobe loads the clip state of its sample one cycle after the strobe, and every STATUS
+  // read that completes with OKAY goes to the checker with its access cycle. The read must show the
+  // state of the last load at or before that cycle. A stream whose readings of a window disagree on the
+  // clip may read either value until its next strobe. A read refused in core reset must return 0.
+  typedef struct {
+    longint     load_edge;
+    logic [3:0] may_low;
+    logic [3:0] may_high;
+  } clip_load_t;
+
+  clip_load_t clip_loads [$];
+  logic [3:0] clip_may_low = 4'hF;
+  logic [3:0] clip_may_high = 4'h0;
+  longint     status_reads = 0;
+  longint     clip_reads = 0;
+  longint     clip_reads_set = 0;
+
+  function automatic void status_access(bit error, bit judged, logic [31:0] data, longint cycle);
+    observed_t entry;
+    status_reads++;
+    if (error) begin
+      clip_reads++;
+      if (data !== 0)
+        fail($sformatf("a STATUS read refused with PSLVERR returns 0x%08x", data));
+    end else if (judged) begin
+      entry.kind = 3'(KIND_STATUS_READ);
+      entry.cycle = 64'(cycle);
+      entry.data = 128'(data);
+      observed.push_back(entry);
+    end
+  endfunction
+
+  function automatic void reset_clip_status();
+    clip_loads.delete();
+    clip_may_low = 4'hF;
+    clip_may_high = 4'h0;
+  endfunction
+
+  function automatic void add_clip_load(longint load_edge, logic [3:0] certain, logic [3:0] possible);
+    clip_load_t item;
+    item.load_edge = load_edge;
+    item.may_low = ~certain;
+    item.may_high = possible;
+    clip_loads.push_back(item);
+  endfunction
+
+  function automatic void check_clip_read(longint cycle, logic [31:0] value);
+    logic bit_value;
+    bit   due;
+    while (clip_loads.size() > 0 && clip_loads[0].load_edge <= cycle) begin
+      clip_may_low = clip_loads[0].may_low;
+      clip_may_high = clip_loads[0].may_high;
+      void'(clip_loads.pop_front());
+    end
+    due = 0;
+    for (int stream = 0; stream < 4; stream++) begin
+      bit_value = value[CLIP_BIT + stream];
+      if (bit_value !== 1'b0 && bit_value !== 1'b1)
+        fail($sformatf("STATUS read in cycle %0d: clip bit %0d is unknown", cycle, CLIP_BIT + stream));
+      else if (bit_value && !clip_may_high[stream])
+        fail($sformatf("STATUS read in cycle %0d: clip bit %0d is 1, the last strobed sample of stream %0d did not clip",
+                       cycle, CLIP_BIT + stream, stream));
+      else if (!bit_value && !clip_may_low[stream])
+        fail($sformatf("STATUS read in cycle %0d: clip bit %0d is 0, the last strobed sample of stream %0d clipped",
+                       cycle, CLIP_BIT + stream, stream));
+      due |= !clip_may_low[stream];
+    end
+    clip_reads++;
+    if (due)
+      clip_reads_set++;
+  endfunction
+
   // Releases, windows and route around the engine
 
   bit          grid_valid;
@@ -1278,6 +1360,7 @@
     if (dte_tb_model::tick - tick_number >= SUM_DEPTH) begin
       fail("bench: the model ran too far ahead of the outputs");
       add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
+      add_clip_load(longint'(entry.cycle) + 1, 4'h0, 4'hF);
       return;
     end
     model_advance_to(tick_number);
@@ -1289,6 +1372,7 @@
       record_latency(longint'(entry.cycle) - release_edge_cycle);
     compare_tick(tick_number, entry.data);
     add_flag_events(longint'(entry.cycle) + 1, strobe_clip_certain, strobe_clip_possible);
+    add_clip_load(longint'(entry.cycle) + 1, strobe_clip_certain, strobe_clip_possible);
   endtask
 
   task automatic handle_burst_end(longint cycle);
@@ -1330,26 +1414,33 @@
           skip_to_reset = 0;
           reset_tracking();
           reset_flags();
+          reset_clip_status();
         end else if (int'(entry.kind) == KIND_RESET_END) begin
           tick_origin = longint'(entry.cycle);
         end else if (int'(entry.kind) == KIND_FLAG_READ) begin
           check_flag_read(longint'(entry.cycle), entry.data[31:0]);
         end else if (int'(entry.kind) == KIND_FLAG_CLEAR) begin
           clear_flag_events(longint'(entry.cycle), entry.data[31:0]);
+        end else if (int'(entry.kind) == KIND_STATUS_READ) begin
+          check_clip_read(longint'(entry.cycle), entry.data[31:0]);
         end else if (skip_to_reset) begin
-          // Strobes that are not judged may have set any flag.
-          if (int'(entry.kind) == KIND_STROBE)
+          // Strobes that are not judged may have set any flag and loaded any clip state.
+          if (int'(entry.kind) == KIND_STROBE) begin
             add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
+            add_clip_load(longint'(entry.cycle) + 1, 4'h0, 4'hF);
+          end
           continue;
         end else if (int'(entry.kind) == KIND_END) begin
           handle_burst_end(longint'(entry.cycle));
         end else begin
           if (!burst_active)
             handle_release(longint'(entry.cycle));
-          if (!skip_to_reset)
+          if (!skip_to_reset) begin
             check_strobe(entry);
-          else
+          end else begin
             add_flag_events(longint'(entry.cycle) + 1, 4'h0, 4'hF);
+            add_clip_load(longint'(entry.cycle) + 1, 4'h0, 4'hF);
+          end
         end
       end
       checker_busy = 0;
@@ -3202,13 +3293,248 @@
     check_errors(0, 0, "saturation");
   endtask
 
+  // Clip status
+
+  logic [31:0] case_samples [4 * SAMPLES];
+
+  // The lanes in the mask carry I = 16384 and Q = 0 in every sample and the others zero, so that a
+  // stream clips exactly when ROUTE and LANE_ENABLE give it two of those lanes. An empty mask puts the
+  // case data back. Words already on their way keep their old values.
+  function automatic void clip_lanes(logic [3:0] mask);
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int slot = 0; slot < SAMPLES; slot++) begin
+        if (mask == 0)
+          lane_samples[lane * SAMPLES + slot] = case_samples[lane * SAMPLES + slot];
+        else
+          lane_samples[lane * SAMPLES + slot] = mask[lane] ? 32'h0000_4000 : 32'h0;
+      end
+    end
+  endfunction
+
+  function automatic longint strobe_cycle_from(longint cycle);
+    longint phase;
+    phase = ((cycle - tick_origin - FIRST_STROBE_CYCLES) % TICK_CYCLES + TICK_CYCLES) % TICK_CYCLES;
+    return phase == 0 ? cycle : cycle + TICK_CYCLES - phase;
+  endfunction
+
+  task automatic expect_clip_status(logic [31:0] expected, string what);
+    logic [31:0] value;
+    read_value(REG_STATUS, value);
+    if ((value & CLIP_BITS) !== expected)
+      fail($sformatf("%s: STATUS reads 0x%08x, clip bits 0x%08x expected", what, value, expected));
+  endtask
+
+  // A ROUTE write, or a LANE_ENABLE write that disables lanes, whose access cycle is the cycle of a
+  // strobe or the next one. The output registers then load the new sums at least once without a
+  // strobe, and the next strobed sample is judged under the new value. A missed attempt writes nothing,
+  // so the checker's window is opened again before each one.
+  task automatic write_between_strobes(logic [11:0] address, logic [31:0] data, string what);
+    longint      strobe;
+    longint      cycle;
+    logic [31:0] value;
+    cycle = -1;
+    for (int attempt = 0; attempt < 8 && cycle < 0; attempt++) begin
+      strobe = strobe_cycle_from(core_cycle + 32);
+      if (address == REG_ROUTE) begin
+        route_new = data[15:0];
+        route_from = tick_now() - 4;
+        route_until = tick_now() + 14;
+        route_resolved = -1;
+      end else begin
+        for (int lane = 0; lane < 4; lane++)
+          if (enabled_view[lane] && !data[lane])
+            expect_leave(lane, tick_now() - 4, tick_now() + 10, 1);
+      end
+      timed_transfer(1, address, data, strobe, strobe + 1, cycle, value);
+    end
+    if (cycle < 0)
+      fail($sformatf("%s: the write missed the two cycles after a strobe eight times", what));
+    else if (address == REG_LANE_ENABLE)
+      enabled_view = data[3:0];
+    note($sformatf("%s: write to 0x%03x in cycle %0d", what, address, cycle));
+  endtask
+
+  // STATUS reads from 3 cycles before to 5 cycles after the strobe of a sample that clips one stream.
+  // The state changes at the edge that ends the strobed cycle, while the response of a read taken
+  // earlier stays in its register as the acknowledge crosses back to pclk. Offsets up to 0 therefore
+  // read the sample before, 1 to 4 the clip, and 5 the sample after it. The samples next to the clip
+  // hold no event of the case data.
+  task automatic clip_around_strobe();
+    longint      sample;
+    longint      strobe;
+    longint      cycle;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] saved [2];
+    bit          done [9];
+    int          remaining;
+    int          offset;
+    int          stream;
+    int          lane;
+    int          slot;
+    done = '{default: 0};
+    remaining = 9;
+    for (int attempt = 0; attempt < 60 && remaining > 0; attempt++) begin
+      sample = sample_ahead(0, 1);
+      while (sample % 16 >= 7 && sample % 16 <= 9)
+        sample++;
+      stream = attempt % 4;
+      slot = int'(sample % SAMPLES);
+      for (int part = 0; part < 2; part++) begin
+        lane = (stream + part) % 4;
+        saved[part] = lane_samples[lane * SAMPLES + slot];
+        lane_samples[lane * SAMPLES + slot] = {saved[part][31:16], 16'h4000};
+      end
+      strobe = sample_strobe_cycle(sample);
+      while (core_cycle < strobe - 24)
+        @(posedge core_clk);
+      for (offset = 0; offset < 9 && done[offset]; offset++)
+        ;
+      timed_transfer(0, REG_STATUS, 0, strobe - 3 + offset, strobe - 3 + (offset < 7 ? offset + 2 : 8), cycle,
+                     value);
+      if (cycle >= 0) begin
+        offset = int'(cycle - strobe + 3);
+        remaining -= done[offset] ? 0 : 1;
+        done[offset] = 1;
+        expected = (offset >= 4 && offset <= 7) ? 32'h1 << (CLIP_BIT + stream) : 32'h0;
+        note($sformatf("STATUS read %0d cycles from the strobe of a clip on stream %0d: 0x%08x", offset - 3, stream,
+                       value));
+        if ((value & CLIP_BITS) !== expected)
+          fail($sformatf("STATUS read %0d cycles from the strobe of a clip on stream %0d: 0x%08x, clip bits 0x%08x expected",
+                         offset - 3, stream, value, expected));
+      end
+      while (core_cycle < strobe + 4)
+        @(posedge core_clk);
+      for (int part = 0; part < 2; part++)
+        lane_samples[((stream + part) % 4) * SAMPLES + slot] = saved[part];
+    end
+    if (remaining > 0)
+      fail($sformatf("timed STATUS reads reached %0d of the 9 cycles around a clip", 9 - remaining));
+  endtask
+
+  // Lanes 0 and 2 clip together, which route 0x9C63 keeps apart and route 0xA5A5 adds into streams 0
+  // and 2. The first clipped word on tx0 after the change must come without a strobe.
+  task automatic clip_route_change();
+    bit written;
+    bit seen;
+    bit unstrobed;
+    clip_lanes(4'b0101);
+    wait_ticks(40);
+    expect_clip_status(0, "lanes 0 and 2 under route 0x9C63");
+    written = 0;
+    seen = 0;
+    unstrobed = 0;
+    fork
+      begin
+        write_between_strobes(REG_ROUTE, 32'hA5A5, "route 0xA5A5");
+        written = 1;
+      end
+      while (!(written && seen)) begin
+        @(negedge core_clk);
+        if (!seen && tx0_data[15:0] === 16'h7FFF) begin
+          seen = 1;
+          unstrobed = tx0_strobe === 1'b0;
+        end
+      end
+    join
+    if (!unstrobed)
+      fail("route 0xA5A5: the first clipped word on tx0 came with a strobe");
+    wait_ticks(2);
+    expect_clip_status(32'h0014_0000, "lanes 0 and 2 under route 0xA5A5");
+    write_between_strobes(REG_ROUTE, 32'h9C63, "route 0x9C63 again");
+    wait_ticks(2);
+    expect_clip_status(0, "lanes 0 and 2 under route 0x9C63 again");
+    clip_lanes(0);
+    wait_ticks(40);
+  endtask
+
+  // Every lane clips, so route 0x9C63 clips every stream until lane 1 is disabled between two strobes.
+  // Enabling it again starts a realignment, and through the gap in the strobes, a ROUTE write included,
+  // the state holds what the last strobed sample loaded.
+  task automatic clip_lane_enable();
+    longint now;
+    int     waited;
+    clip_lanes(4'hF);
+    wait_ticks(40);
+    expect_clip_status(32'h003C_0000, "every lane clipping");
+    write_between_strobes(REG_LANE_ENABLE, 32'hD, "lane 1 disabled");
+    wait_ticks(2);
+    expect_clip_status(32'h0030_0000, "lane 1 disabled");
+    now = tick_now();
+    expect_realign(now, now + 90);
+    set_enable(4'hF);
+    waited = 0;
+    while (monitor_in_burst && waited < 4 * 100) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (monitor_in_burst)
+      fail("the strobes went on for 100 ticks after lane 1 was enabled again");
+    expect_clip_status(32'h0030_0000, "strobes stopped for the realignment");
+    set_route(16'hFFFF);
+    expect_clip_status(32'h0030_0000, "route 0xFFFF written while the strobes stop");
+    if (monitor_in_burst)
+      fail("the strobes came back before the reads in their gap");
+    wait_release(400, "lane 1 enabled again");
+    wait_ticks(2);
+    expect_clip_status(32'h003C_0000, "every lane under route 0xFFFF");
+    set_route(16'h9C63);
+    clip_lanes(0);
+    wait_ticks(40);
+  endtask
+
+  // Core reset alone with every stream clipping, a read in the first cycle after it, and the state
+  // before and after the next release
+  task automatic clip_core_reset();
+    logic [31:0] value;
+    bit          error;
+    bit          completed;
+    clip_lanes(4'hF);
+    wait_ticks(40);
+    expect_clip_status(32'h003C_0000, "before core reset");
+    @(negedge core_clk);
+    #1.0;
+    core_rst_n = 0;
+    #200.0;
+    core_rst_n = 1;
+    apb_transfer(0, 0, REG_STATUS, 0, 1, value, error, completed);
+    if (!completed)
+      fail("the STATUS read in the first cycle after core reset did not complete");
+    else if ((value & CLIP_BITS) !== 0)
+      fail($sformatf("STATUS reads 0x%08x in the first cycle after core reset (PSLVERR %0d)", value, error));
+    checker_drain();
+    check_reset_values("after core reset with every stream clipping");
+    configure("saturation", 7000, 16'h9C63, 4'hF, 40);
+    expect_clip_status(0, "lanes enabled after core reset");
+    wait_release(500, "after core reset");
+    wait_ticks(2);
+    expect_clip_status(32'h003C_0000, "after the release");
+    clip_lanes(0);
+    wait_ticks(40);
+  endtask
+
+  // Sign-off takes at most twelve runs, so this run takes the saturation run's steps first.
+  task automatic run_clip();
+    for (int index = 0; index < 4 * SAMPLES; index++)
+      case_samples[index] = lane_samples[index];
+    run_saturation();
+    clip_around_strobe();
+    clip_route_change();
+    clip_lane_enable();
+    clip_core_reset();
+    check_errors(0, 0, "clip");
+    checker_drain();
+    if (clip_reads_set == 0)
+      fail("clip: no STATUS read had a clip bit due");
+  endtask
+
   task automatic run_test();
     if (test_name == "workload" || test_name == "segments" || test_name == "limits")
       load_case(test_name, "random");
     else if (test_name == "fullscale")
       load_case(test_name, "fullscale");
-    else if (test_name == "saturation")
-      load_case(test_name, "saturation");
+    else if (test_name == "saturation" || test_name == "clip")
+      load_case("saturation", "saturation");
     else
       load_case("general", "random");
     setup_request = 1;
@@ -3226,6 +3552,7 @@
       "lanes": run_lanes();
       "special": run_special();
       "saturation": run_saturation();
+      "clip": run_clip();
       default: fail($sformatf("no run named %s", test_name));
     endcase
   endtask
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -177,6 +177,17 @@
        clip of lanes 0 and 1 and then for 32 events, and core reset alone in traffic with a flag set and
        ``ERRORS`` read in the first cycle after it.
      - Specification: Combiner, APB port; Interface: register map and requests that meet
+   * - ``clip``
+     - Release 1.2.1. The steps of the ``saturation`` run, then ``STATUS`` read at each cycle from 3
+       before to 5 after the strobe of a sample that clips one stream, so that the strobe also falls
+       while the acknowledge of a read crosses back to ``pclk``. Lanes 0 and 2 clipping together, with
+       ``ROUTE`` written between two strobes to 0xA5A5, which adds them into streams 0 and 2, and back.
+       Every lane clipping, lane 1 disabled between two strobes and enabled again, with ``STATUS`` read
+       and ``ROUTE`` written while the realignment keeps the strobes off. Core reset alone with every
+       stream clipping, and ``STATUS`` read in the first cycle after it and before and after the next
+       release. Sign-off takes at most twelve runs, so the ECO level's list has this run in place of
+       ``saturation``.
+     - Specification: Combiner, APB port; Interface: register map and requests that meet
 
 ``+verbose`` prints the bench's windows, releases and decisions. ``+seed=N`` changes the random choices.
 
@@ -204,6 +215,24 @@
 cycle where it wants it, and checks the cycle against PREADY afterwards. The ``fullscale`` run must reach
 its last ``ERRORS`` read with a flag due.
 
+Clip status
+-----------
+
+Release 1.2.1 shows the clip state of each stream's last strobed sample in ``STATUS`` [21:18], and the
+bench checks these bits at every ``STATUS`` read of every run. For each strobe that it judges, the checker
+keeps the state that the strobe loads at the edge after the strobed cycle, from the same certain and
+possible clips as the flags. Every ``STATUS`` read that completes with OKAY goes to the checker with its
+access cycle, and bits [21:18] must equal the state of the last load at or before that cycle. A stream
+whose readings of a window of doubt differ in clipping may read either value until its next strobe, and so
+may every stream after the strobes of a release that a core reset cut short. A ``STATUS`` read refused with
+PSLVERR must return 0. Each run prints how many ``STATUS`` reads it checked and how many of them had a clip
+bit due, and the ``clip`` run fails if none had one.
+
+The ``clip`` run writes its own lane data into the bench's copy of the samples while it runs. It sets
+either single samples of two lanes to 16,384, which clips the one stream that adds them, or every sample
+of some lanes to 16,384 and of the others to 0, so that a stream clips in every sample exactly when
+``ROUTE`` and ``LANE_ENABLE`` give it two such lanes. The case data is put back after each step.
+
 Weaknesses of the timing and flag checks
 ----------------------------------------
 
@@ -227,6 +256,13 @@
   flag free, and so do the strobes of a release that a core reset cut short.
 * ``TICK_COUNT`` reads in every cycle of a tick are required in the ``lanes`` run alone, and with
   ``test_mode`` high, where core reset ends with its pin, no ``TICK_COUNT`` is read.
+* Only the ``clip`` run has ``STATUS`` reads with a clip bit due. The other runs read ``STATUS`` at each
+  release, where the first strobe carries a sample with zero taps, and at points where no sample clips.
+* While strobes run, the next access comes too late after a write to fall between the same two strobes,
+  so a clip state loaded by a word without a strobe would be replaced at the next strobe before any read
+  could show it. Only a gap in the strobes shows the hold, and in the ``clip`` run's gap the running lanes'
+  sums reach the output registers only until the realignment drops the lanes. A clip state that follows
+  every load of the output registers does fail, at the reads next to a strobe.
 
 Mutants that no run can catch
 -----------------------------
