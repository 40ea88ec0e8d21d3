// Lane partition of the derivative with 4,096 samples of history
module dte_lane_4k #(
  parameter int INTERP_ORDER = 2
) (
  // west edge: lane receiver
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_marker,

  // east edge: core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // deskew
  input  logic        dsk_tick,
  input  logic        dsk_release,
  input  logic        dsk_drop,
  output logic        dsk_head_marker,
  output logic [4:0]  dsk_fill,
  output logic        dsk_framed,
  output logic        dsk_live,
  output logic        dsk_running,
  output logic        dsk_pop_marker,

  // segment records
  input  logic        seg_valid,
  input  logic [1:0]  seg_op,
  input  logic [1:0]  seg_path,
  input  logic [11:0] seg_delay,
  input  logic [23:0] seg_rate,
  input  logic [31:0] seg_phase_rate,
  input  logic [11:0] seg_gain,
  input  logic [10:0] seg_ramp,
  input  logic        seg_commit,
  input  logic        seg_clear,

  // lane sum
  output logic [19:0] sum_i,
  output logic [19:0] sum_q,
  output logic        sum_valid,

  // status
  output logic        sts_empty_err,
  output logic        sts_full_err,
  output logic        sts_frame_err,
  output logic [3:0]  sts_limit,
  output logic [3:0]  sts_active,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int HISTORY_SAMPLES = 4096;

  logic        core_reset_n;
  logic        lane_reset_n;
  logic        read_reset_n;

  logic        write_valid;
  logic [32:0] write_entry;
  logic        framed;
  logic        frame_error_toggle;
  logic        overflow_toggle;
  logic [4:0]  write_pointer_gray;
  logic [4:0]  read_pointer_gray;
  logic [15:0][32:0] entries;

  logic        tick;
  logic        release_request;
  logic        drop;
  logic        pop_valid;
  logic [15:0] pop_i;
  logic [15:0] pop_q;
  logic        head_marker_held;
  logic [4:0]  fill;
  logic        live;
  logic        running;
  logic        pop_marker;
  logic        empty_error;
  logic        full_error;
  logic        frame_error;
  logic        framed_sync;

  logic        seg_valid_q;
  logic [1:0]  seg_op_q;
  logic [1:0]  seg_path_q;
  logic [11:0] seg_delay_q;
  logic [23:0] seg_rate_q;
  logic [31:0] seg_phase_rate_q;
  logic [11:0] seg_gain_q;
  logic [10:0] seg_ramp_q;
  logic        seg_commit_q;
  logic        seg_clear_q;

  // resets
  dte_lane_resets u_resets (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .test_mode   (test_mode),
    .core_reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n),
    .read_reset_n(read_reset_n)
  );

  // lane_clk side
  dte_lane_receiver u_receiver (
    .clk               (lane_clk),
    .rst_n             (lane_reset_n),
    .lane_data         (lane_data),
    .lane_marker       (lane_marker),
    .write_valid       (write_valid),
    .write_entry       (write_entry),
    .framed            (framed),
    .frame_error_toggle(frame_error_toggle)
  );

  dte_elastic_write u_write (
    .clk               (lane_clk),
    .rst_n             (lane_reset_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_entry       (write_entry),
    .read_pointer_gray (read_pointer_gray),
    .write_pointer_gray(write_pointer_gray),
    .entries           (entries),
    .overflow_toggle   (overflow_toggle)
  );

  // core_clk side
  dte_elastic_read u_read (
    .clk               (core_clk),
    .rst_n             (read_reset_n),
    .write_pointer_gray(write_pointer_gray),
    .entries           (entries),
    .overflow_toggle   (overflow_toggle),
    .frame_error_toggle(frame_error_toggle),
    .framed            (framed),
    .read_pointer_gray (read_pointer_gray),
    .tick              (tick),
    .release_request   (release_request),
    .drop              (drop),
    .pop_valid         (pop_valid),
    .pop_i             (pop_i),
    .pop_q             (pop_q),
    .head_marker_held  (head_marker_held),
    .fill              (fill),
    .live              (live),
    .running           (running),
    .pop_marker        (pop_marker),
    .empty_error       (empty_error),
    .full_error        (full_error),
    .frame_error       (frame_error),
    .framed_sync       (framed_sync)
  );

  // east input registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tick             <= 1'b0;
      release_request  <= 1'b0;
      drop             <= 1'b0;
      seg_valid_q      <= 1'b0;
      seg_op_q         <= '0;
      seg_path_q       <= '0;
      seg_delay_q      <= '0;
      seg_rate_q       <= '0;
      seg_phase_rate_q <= '0;
      seg_gain_q       <= '0;
      seg_ramp_q       <= '0;
      seg_commit_q     <= 1'b0;
      seg_clear_q      <= 1'b0;
    end else begin
      tick             <= dsk_tick;
      release_request  <= dsk_release;
      drop             <= dsk_drop;
      seg_valid_q      <= seg_valid;
      seg_op_q         <= seg_op;
      seg_path_q       <= seg_path;
      seg_delay_q      <= seg_delay;
      seg_rate_q       <= seg_rate;
      seg_phase_rate_q <= seg_phase_rate;
      seg_gain_q       <= seg_gain;
      seg_ramp_q       <= seg_ramp;
      seg_commit_q     <= seg_commit;
      seg_clear_q      <= seg_clear;
    end
  end

  // The east output registers reset with the read side, so a value taken in the last cycle before
  // the lane reset copy asserts is cleared before the top samples it.
  always_ff @(posedge core_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      dsk_head_marker <= 1'b0;
      dsk_fill        <= '0;
      dsk_framed      <= 1'b0;
      dsk_live        <= 1'b0;
      dsk_running     <= 1'b0;
      dsk_pop_marker  <= 1'b0;
      sts_empty_err   <= 1'b0;
      sts_full_err    <= 1'b0;
      sts_frame_err   <= 1'b0;
    end else begin
      dsk_head_marker <= head_marker_held;
      dsk_fill        <= fill;
      dsk_framed      <= framed_sync;
      dsk_live        <= live;
      dsk_running     <= running;
      dsk_pop_marker  <= pop_marker;
      sts_empty_err   <= empty_error;
      sts_full_err    <= full_error;
      sts_frame_err   <= frame_error;
    end
  end

  // path engine
  dte_path_engine #(
    .INTERP_ORDER   (INTERP_ORDER),
    .HISTORY_SAMPLES(HISTORY_SAMPLES)
  ) u_engine (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .pop_valid     (pop_valid),
    .pop_i         (pop_i),
    .pop_q         (pop_q),
    .seg_valid     (seg_valid_q),
    .seg_op        (seg_op_q),
    .seg_path      (seg_path_q),
    .seg_delay     (seg_delay_q),
    .seg_rate      (seg_rate_q),
    .seg_phase_rate(seg_phase_rate_q),
    .seg_gain      (seg_gain_q),
    .seg_ramp      (seg_ramp_q),
    .seg_commit    (seg_commit_q),
    .seg_clear     (seg_clear_q),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .sum_valid     (sum_valid),
    .limit         (sts_limit),
    .active        (sts_active)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

endmodule
