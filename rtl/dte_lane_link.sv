// Top-side registers of one partition's ports
module dte_lane_link #(
  parameter logic [1:0] LANE = 2'd0,
  parameter int         HISTORY_SAMPLES = 2048,
  localparam int        DELAY_BITS = $clog2(HISTORY_SAMPLES)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the deskew controller and the loader
  input  logic        tick,
  input  logic        release_lanes,
  input  logic        drop,
  input  logic        commit,
  input  logic        clear,
  input  logic        record_valid,
  input  logic [1:0]  record_lane,
  input  logic [1:0]  record_op,
  input  logic [1:0]  record_path,
  input  logic [DELAY_BITS-1:0] record_delay,
  input  logic [23:0] record_rate,
  input  logic [31:0] record_phase_rate,
  input  logic [11:0] record_gain,
  input  logic [10:0] record_ramp,

  // to the partition
  output logic        dsk_tick,
  output logic        dsk_release,
  output logic        dsk_drop,
  output logic        seg_valid,
  output logic [1:0]  seg_op,
  output logic [1:0]  seg_path,
  output logic [DELAY_BITS-1:0] seg_delay,
  output logic [23:0] seg_rate,
  output logic [31:0] seg_phase_rate,
  output logic [11:0] seg_gain,
  output logic [10:0] seg_ramp,
  output logic        seg_commit,
  output logic        seg_clear,

  // from the partition
  input  logic        dsk_head_marker,
  input  logic [4:0]  dsk_fill,
  input  logic        dsk_framed,
  input  logic        dsk_live,
  input  logic        dsk_running,
  input  logic        dsk_pop_marker,
  input  logic [19:0] sum_i,
  input  logic [19:0] sum_q,
  input  logic        sum_valid,
  input  logic        sts_empty_err,
  input  logic        sts_full_err,
  input  logic        sts_frame_err,
  input  logic [3:0]  sts_limit,
  input  logic [3:0]  sts_active,

  // to the top units
  output logic        head_marker,
  output logic [4:0]  fill,
  output logic        framed,
  output logic        live,
  output logic        running,
  output logic        pop_marker,
  output logic [19:0] lane_sum_i,
  output logic [19:0] lane_sum_q,
  output logic        lane_sum_valid,
  output logic        empty_error,
  output logic        full_error,
  output logic        frame_error,
  output logic [3:0]  limit,
  output logic [3:0]  active
);

  logic record_here;
  logic record_clk;

  // Control towards the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_tick <= 1'b0;
      dsk_release <= 1'b0;
      dsk_drop <= 1'b1;
      seg_valid <= 1'b0;
      seg_commit <= 1'b0;
      seg_clear <= 1'b0;
    end else begin
      dsk_tick <= tick;
      dsk_release <= release_lanes;
      dsk_drop <= drop;
      seg_valid <= record_here;
      seg_commit <= commit;
      seg_clear <= clear;
    end
  end

  // Record fields load only for this lane's records
  assign record_here = record_valid && record_lane == LANE;

  dte_clock_gate u_record_clock_gate (
    .clk        (clk),
    .enable     (record_here),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_op <= '0;
      seg_path <= '0;
      seg_delay <= '0;
      seg_rate <= '0;
      seg_phase_rate <= '0;
      seg_gain <= '0;
      seg_ramp <= '0;
    end else begin
      seg_op <= record_op;
      seg_path <= record_path;
      seg_delay <= record_delay;
      seg_rate <= record_rate;
      seg_phase_rate <= record_phase_rate;
      seg_gain <= record_gain;
      seg_ramp <= record_ramp;
    end
  end

  // Partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_marker <= 1'b0;
      fill <= '0;
      framed <= 1'b0;
      live <= 1'b0;
      running <= 1'b0;
      pop_marker <= 1'b0;
      lane_sum_i <= '0;
      lane_sum_q <= '0;
      lane_sum_valid <= 1'b0;
      empty_error <= 1'b0;
      full_error <= 1'b0;
      frame_error <= 1'b0;
      limit <= '0;
      active <= '0;
    end else begin
      head_marker <= dsk_head_marker;
      fill <= dsk_fill;
      framed <= dsk_framed;
      live <= dsk_live;
      running <= dsk_running;
      pop_marker <= dsk_pop_marker;
      lane_sum_i <= sum_i;
      lane_sum_q <= sum_q;
      lane_sum_valid <= sum_valid;
      empty_error <= sts_empty_err;
      full_error <= sts_full_err;
      frame_error <= sts_frame_err;
      limit <= sts_limit;
      active <= sts_active;
    end
  end

endmodule
