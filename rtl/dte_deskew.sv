// Deskew controller. A four-cycle slot counter times dsk_tick and TICK_COUNT, and
// in slot 0 of every tick the controller judges the partitions' deskew outputs as
// the lane links registered them. While aligning it measures every held marker
// from its arrival, by the entries behind it, and releases every lane once each
// expected lane holds a marker and two entries. While running it starts a realignment on a stray
// marker, a marker mismatch or an empty running set. A stray lane drops its
// marker at once, at the start and while the running lanes are waited for, and
// the running lanes are dropped once each has passed the marker in question. Decisions leave in slot 1, the lane links send them in
// slot 2 with dsk_tick, and the partitions act at the tick edge that ends slot 3.
module dte_deskew (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_enable,

  // partition outputs, one cycle after the partition pins
  input  logic [3:0]      head_marker,
  input  logic [3:0][4:0] fill,
  input  logic [3:0]      live,
  input  logic [3:0]      running,
  input  logic [3:0]      pop_marker,

  // to the lane links
  output logic            tick,
  output logic            release_lanes,
  output logic [3:0]      drop,

  // timing for the loader and the combiner
  output logic            judge,
  output logic [31:0]     tick_count,
  output logic            output_aligned,

  // register file
  output logic [31:0]     release_tick,
  output logic [3:0]      skew,
  output logic [15:0]     release_count,
  output logic            aligned,
  output logic            skew_error,
  output logic            mismatch_error
);

  localparam logic [3:0] SKEW_LIMIT = 4'd10;
  localparam logic [5:0] PASSED_LIMIT = 6'd10;
  localparam logic [3:0] WAIT_LIMIT = 4'd12;

  // The judgement right after a release or a drop still sees the partitions as
  // they were before it acted, so the settle states skip it.
  typedef enum logic [2:0] {
    SETTLE_ALIGN,
    ALIGN,
    SETTLE_RUN,
    RUN,
    WAIT_POP
  } deskew_state_t;

  deskew_state_t state;
  logic [1:0]    slot;
  logic          tick_edge;
  logic [3:0]    aligned_history;

  logic          first_seen;
  logic [3:0]    count;
  logic [3:0]    held_before;
  logic [3:0]    skew_measured;
  logic          attempt_doubtful;
  logic [3:0]    enable_before;
  logic [3:0]    drop_age;

  logic [4:0]    marker_age;
  logic [3:0]    popped_since;
  logic [3:0]    wait_count;

  logic [3:0]    expected;
  logic [3:0]    holding;
  logic [3:0]    filled;
  logic [3:0]    running_enabled;
  logic          all_holding;
  logic          all_filled;
  logic          counting;
  logic [3:0]    count_now;
  logic [3:0]    new_lanes;
  logic [3:0]    age [4];
  logic [3:0]    oldest_new_age;
  logic [3:0]    newest_new_age;
  logic          new_holder;
  logic [3:0]    skew_now;
  logic          newly_enabled;
  logic [3:0]    drop_age_now;
  logic          doubtful_now;
  logic          skew_fail;
  logic          release_now;

  logic          stray_marker;
  logic [3:0]    stray_lanes;
  logic          marker_popped;
  logic          marker_mismatch;
  logic          none_running;
  logic [4:0]    running_fill;
  logic [4:0]    marker_age_now;
  logic          stray_passed;
  logic [3:0]    popped_now;
  logic          realign_start;
  logic          drop_now;

  // Slot counter, tick edge at the end of slot 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign judge = slot == 2'd0;
  assign tick_edge = slot == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      aligned_history <= '0;
    end else if (tick_edge) begin
      tick_count <= tick_count + 32'd1;
      aligned_history <= {aligned_history[2:0], aligned};
    end
  end

  // The lane sums of tick t reach the combiner three ticks later
  assign output_aligned = aligned_history[3];

  // Lane views
  assign expected = lane_enable & live;
  assign holding = expected & head_marker;
  assign running_enabled = lane_enable & running;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      filled[lane] = fill[lane] >= 5'd2;
    end
  end

  assign all_holding = (expected != '0) && (holding == expected);
  assign all_filled = (expected & ~filled) == '0;

  // Skew count. A held marker's age is the number of entries behind it, the ticks since it
  // arrived, so a marker that already waited when the attempt began, such as one that stayed in a
  // buffer through a drop or one held across a restart on an enable, counts from its arrival. The
  // count is the age of the oldest marker held and rises by one at each judgement. A lane that
  // starts to hold a marker is measured at the count less its own marker's age.
  always_comb begin
    oldest_new_age = '0;
    newest_new_age = 4'd15;
    for (int lane = 0; lane < 4; lane++) begin
      age[lane] = (fill[lane] == 5'd0) ? 4'd0 : 4'(fill[lane] - 5'd1);
      if (new_lanes[lane] && age[lane] > oldest_new_age) begin
        oldest_new_age = age[lane];
      end
      if (new_lanes[lane] && age[lane] < newest_new_age) begin
        newest_new_age = age[lane];
      end
    end
  end

  assign counting = first_seen || (holding != '0);
  assign new_lanes = holding & ~held_before;
  assign new_holder = new_lanes != '0;
  assign count_now = (first_seen && count > oldest_new_age) ? count : oldest_new_age;
  assign skew_now = new_holder ? count_now - newest_new_age : skew_measured;

  // A marker that arrives within the skew window of the end of a drop may have
  // been discarded on one lane and kept on another, which is no skew. A failure
  // of such an attempt drops and retries without the skew error.
  assign newly_enabled = (lane_enable & ~enable_before) != '0;
  assign drop_age_now = (drop_age == 4'd15) ? drop_age : drop_age + 4'd1;
  assign doubtful_now = first_seen ? attempt_doubtful : drop_age_now <= SKEW_LIMIT;

  // Every expected lane must hold a marker that arrived within 9 ticks of the oldest
  assign skew_fail = judge && state == ALIGN && !newly_enabled && (expected != '0) && counting
                     && ((count_now >= SKEW_LIMIT && !all_holding) || (new_holder && skew_now >= SKEW_LIMIT));

  // An enabled lane that is not live yet, such as one still unframed after its
  // reset, can join within the skew window. The release then waits for the end
  // of the window, so that such a lane is lined up with the others.
  assign release_now = judge && state == ALIGN && !newly_enabled && (expected != '0) && counting && all_holding
                       && all_filled && !skew_fail && (expected == lane_enable || count_now >= SKEW_LIMIT);

  // Running checks
  assign stray_marker = (lane_enable & ~running & head_marker) != '0;
  assign marker_popped = (running_enabled & pop_marker) != '0;
  assign marker_mismatch = marker_popped && ((running_enabled & ~pop_marker) != '0);
  assign none_running = running_enabled == '0;
  assign marker_age_now = marker_popped ? 5'd0 : ((marker_age == 5'd31) ? marker_age : marker_age + 5'd1);

  always_comb begin
    running_fill = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (running_enabled[lane] && fill[lane] > running_fill) begin
        running_fill = fill[lane];
      end
    end
  end

  // The lanes are dropped only once every running lane has popped the marker in
  // question, or else a lane that still holds it would stop at it while the
  // others go on to the next one. A stray lane's marker lies within 9 ticks of
  // the running lanes' arrivals, so they have popped it if the ticks since their
  // last marker pop plus their largest fill come to 10 or less, and else they pop
  // it within 11 ticks. Markers at least 20 samples apart keep the two apart.
  assign stray_passed = 6'(marker_age_now) + 6'(running_fill) <= PASSED_LIMIT;
  assign popped_now = popped_since | (running_enabled & pop_marker);
  assign realign_start = judge && state == RUN && (stray_marker || marker_mismatch || none_running);

  // A returning lane drops its marker at once, so that its buffer cannot fill while the running
  // lanes are waited for, and it meets them at the next marker. A lane that comes to hold a marker
  // during the wait drops it alike.
  assign stray_lanes = (judge && (state == RUN || state == WAIT_POP)) ? (lane_enable & ~running & head_marker)
                                                                      : 4'd0;
  assign drop_now = judge && ((state == RUN && (none_running || (stray_marker && !marker_mismatch && stray_passed)))
                              || (state == WAIT_POP && (none_running || (running_enabled & ~popped_now) == '0
                                                        || wait_count >= WAIT_LIMIT)));

  // Judgement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE_ALIGN;
      first_seen <= 1'b0;
      count <= '0;
      held_before <= '0;
      skew_measured <= '0;
      attempt_doubtful <= 1'b0;
      enable_before <= '0;
      drop_age <= '0;
      marker_age <= '0;
      popped_since <= '0;
      wait_count <= '0;
      aligned <= 1'b0;
    end else if (judge) begin
      enable_before <= lane_enable;
      if (skew_fail || drop_now || newly_enabled) begin
        drop_age <= '0;
      end else begin
        drop_age <= drop_age_now;
      end

      case (state)
        SETTLE_ALIGN: begin
          first_seen <= 1'b0;
          held_before <= '0;
          state <= ALIGN;
        end

        // Lanes that are enabled now still show their state under dsk_drop, so
        // the attempt starts again one judgement later.
        ALIGN: begin
          if (newly_enabled) begin
            first_seen <= 1'b0;
            held_before <= '0;
            state <= SETTLE_ALIGN;
          end else if (expected == '0) begin
            first_seen <= 1'b0;
            held_before <= '0;
          end else if (counting) begin
            first_seen <= 1'b1;
            attempt_doubtful <= doubtful_now;
            count <= (count_now == 4'd15) ? count_now : count_now + 4'd1;
            held_before <= holding;
            skew_measured <= skew_now;
          end

          if (release_now) begin
            aligned <= 1'b1;
            state <= SETTLE_RUN;
          end else if (skew_fail) begin
            state <= SETTLE_ALIGN;
          end
        end

        SETTLE_RUN: begin
          marker_age <= 5'd31;
          state <= RUN;
        end

        RUN: begin
          marker_age <= marker_age_now;
          popped_since <= marker_mismatch ? (running_enabled & pop_marker) : 4'd0;
          wait_count <= '0;
          if (realign_start) begin
            aligned <= 1'b0;
            state <= drop_now ? SETTLE_ALIGN : WAIT_POP;
          end
        end

        default: begin
          popped_since <= popped_now;
          wait_count <= wait_count + 4'd1;
          if (drop_now) begin
            state <= SETTLE_ALIGN;
          end
        end
      endcase
    end
  end

  // Release record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_tick <= '0;
      skew <= '0;
      release_count <= '0;
    end else if (release_now) begin
      release_tick <= tick_count + 32'd1;
      skew <= skew_now;
      release_count <= release_count + 16'd1;
    end
  end

  // Decisions for the lane links, with dsk_drop held high on a disabled lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
      release_lanes <= 1'b0;
      drop <= '1;
      skew_error <= 1'b0;
      mismatch_error <= 1'b0;
    end else begin
      tick <= judge;
      release_lanes <= release_now;
      drop <= ~lane_enable | {4{skew_fail || drop_now}} | stray_lanes;
      skew_error <= skew_fail && !doubtful_now;
      mismatch_error <= realign_start && marker_mismatch;
    end
  end

endmodule
