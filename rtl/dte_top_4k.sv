// Top of the derivative with 4,096 samples of history
module dte_top_4k (
  // clocks and resets, south edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic        pclk,
  input  logic        presetn,

  // lanes, west edge
  input  logic [15:0] lane0_data,
  input  logic        lane0_marker,
  input  logic [15:0] lane1_data,
  input  logic        lane1_marker,
  input  logic [15:0] lane2_data,
  input  logic        lane2_marker,
  input  logic [15:0] lane3_data,
  input  logic        lane3_marker,

  // output streams, east edge
  output logic [31:0] tx0_data,
  output logic        tx0_strobe,
  output logic [31:0] tx1_data,
  output logic        tx1_strobe,
  output logic [31:0] tx2_data,
  output logic        tx2_strobe,
  output logic [31:0] tx3_data,
  output logic        tx3_strobe,

  // APB3, south edge
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test, south edge
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int HISTORY_SAMPLES = 4096;

  // Resets
  logic core_reset_n;
  logic apb_reset_n;
  logic core_ready_on_pclk;
  logic apb_ready_on_core;

  dte_top_resets u_resets (
    .core_clk           (core_clk),
    .pclk               (pclk),
    .core_rst_n         (core_rst_n),
    .presetn            (presetn),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .apb_reset_n        (apb_reset_n),
    .core_ready_on_pclk (core_ready_on_pclk),
    .apb_ready_on_core  (apb_ready_on_core)
  );

  // APB bridge and register file
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  dte_apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .apb_reset_n        (apb_reset_n),
    .core_ready         (core_ready_on_pclk),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .apb_ready          (apb_ready_on_core),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  logic [3:0]  lane_enable;
  logic [23:0] carrier_ratio;
  logic [15:0] route;
  logic [31:0] start_tick;
  logic        command_start;
  logic        command_bank;
  logic        command_stop;
  logic        command_swap;
  logic        host_access;
  logic        host_write;
  logic        host_bank;
  logic [7:0]  host_word;
  logic [63:0] host_write_data;
  logic        host_blocked;
  logic [63:0] host_read_data;

  logic        loader_owned;
  logic        loader_owner;
  logic        loader_playing;
  logic        swap_pending;
  logic        start_pending;
  logic        records_in_flight;

  logic        tick;
  logic        release_lanes;
  logic [3:0]  drop;
  logic        judge;
  logic [31:0] tick_count;
  logic        output_aligned;
  logic [31:0] release_tick;
  logic [3:0]  skew;
  logic [15:0] release_count;
  logic        aligned;
  logic        skew_error;
  logic        mismatch_error;

  // Lane link signals, index N for partition N
  logic [3:0]       head_marker;
  logic [3:0][4:0]  fill;
  logic [3:0]       framed;
  logic [3:0]       live;
  logic [3:0]       running;
  logic [3:0]       pop_marker;
  logic [3:0][19:0] lane_sum_i;
  logic [3:0][19:0] lane_sum_q;
  logic [3:0]       lane_sum_valid;
  logic [3:0]       empty_error;
  logic [3:0]       full_error;
  logic [3:0]       frame_error;
  logic [3:0]       tx_saturated;
  logic [3:0]       clip_status;
  logic [3:0][3:0]  limit;
  logic [3:0][3:0]  active;

  dte_regfile #(
    .HISTORY_SAMPLES(HISTORY_SAMPLES)
  ) u_regfile (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .lane_enable      (lane_enable),
    .carrier_ratio    (carrier_ratio),
    .route            (route),
    .start_tick       (start_tick),
    .command_start    (command_start),
    .command_bank     (command_bank),
    .command_stop     (command_stop),
    .command_swap     (command_swap),
    .loader_owned     (loader_owned),
    .loader_owner     (loader_owner),
    .loader_playing   (loader_playing),
    .swap_pending     (swap_pending),
    .start_pending    (start_pending),
    .records_in_flight(records_in_flight),
    .host_access      (host_access),
    .host_write       (host_write),
    .host_bank        (host_bank),
    .host_word        (host_word),
    .host_write_data  (host_write_data),
    .host_blocked     (host_blocked),
    .host_read_data   (host_read_data),
    .tick_count       (tick_count),
    .release_tick     (release_tick),
    .skew             (skew),
    .release_count    (release_count),
    .aligned          (aligned),
    .skew_error       (skew_error),
    .mismatch_error   (mismatch_error),
    .running          (running),
    .live             (live),
    .framed           (framed),
    .empty_error      (empty_error),
    .full_error       (full_error),
    .frame_error      (frame_error),
    .saturated        (tx_saturated),
    .clip_status      (clip_status),
    .limit            (limit),
    .active           (active)
  );

  // Deskew controller
  dte_deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lane_enable   (lane_enable),
    .head_marker   (head_marker),
    .fill          (fill),
    .live          (live),
    .running       (running),
    .pop_marker    (pop_marker),
    .tick          (tick),
    .release_lanes (release_lanes),
    .drop          (drop),
    .judge         (judge),
    .tick_count    (tick_count),
    .output_aligned(output_aligned),
    .release_tick  (release_tick),
    .skew          (skew),
    .release_count (release_count),
    .aligned       (aligned),
    .skew_error    (skew_error),
    .mismatch_error(mismatch_error)
  );

  // Segment loader and trajectory table
  logic        commit;
  logic        clear;
  logic        record_valid;
  logic [1:0]  record_lane;
  logic [1:0]  record_op;
  logic [1:0]  record_path;
  logic [11:0] record_delay;
  logic [23:0] record_rate;
  logic [31:0] record_phase_rate;
  logic [11:0] record_gain;
  logic [10:0] record_ramp;

  dte_loader #(
    .HISTORY_SAMPLES(HISTORY_SAMPLES)
  ) u_loader (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .judge            (judge),
    .tick_count       (tick_count),
    .carrier_ratio    (carrier_ratio),
    .start_tick       (start_tick),
    .command_start    (command_start),
    .command_bank     (command_bank),
    .command_stop     (command_stop),
    .command_swap     (command_swap),
    .host_access      (host_access),
    .host_write       (host_write),
    .host_bank        (host_bank),
    .host_word        (host_word),
    .host_write_data  (host_write_data),
    .host_blocked     (host_blocked),
    .host_read_data   (host_read_data),
    .owned            (loader_owned),
    .owner            (loader_owner),
    .playing          (loader_playing),
    .swap_pending     (swap_pending),
    .start_pending    (start_pending),
    .records_in_flight(records_in_flight),
    .commit           (commit),
    .clear            (clear),
    .record_valid     (record_valid),
    .record_lane      (record_lane),
    .record_op        (record_op),
    .record_path      (record_path),
    .record_delay     (record_delay),
    .record_rate      (record_rate),
    .record_phase_rate(record_phase_rate),
    .record_gain      (record_gain),
    .record_ramp      (record_ramp)
  );

  // Combiner
  logic [3:0][31:0] tx_data;
  logic [3:0]       tx_strobe;

  dte_combiner u_combiner (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .route         (route),
    .lane_enable   (lane_enable),
    .sum_i         (lane_sum_i),
    .sum_q         (lane_sum_q),
    .sum_valid     (lane_sum_valid),
    .output_aligned(output_aligned),
    .tx_data       (tx_data),
    .tx_strobe     (tx_strobe),
    .tx_saturated  (tx_saturated),
    .clip_status   (clip_status)
  );

  assign tx0_data = tx_data[0];
  assign tx1_data = tx_data[1];
  assign tx2_data = tx_data[2];
  assign tx3_data = tx_data[3];
  assign tx0_strobe = tx_strobe[0];
  assign tx1_strobe = tx_strobe[1];
  assign tx2_strobe = tx_strobe[2];
  assign tx3_strobe = tx_strobe[3];

  // Partition ports, as the top registers them
  logic [3:0]        dsk_tick;
  logic [3:0]        dsk_release;
  logic [3:0]        dsk_drop;
  logic [3:0]        dsk_head_marker;
  logic [3:0][4:0]   dsk_fill;
  logic [3:0]        dsk_framed;
  logic [3:0]        dsk_live;
  logic [3:0]        dsk_running;
  logic [3:0]        dsk_pop_marker;
  logic [3:0]        seg_valid;
  logic [3:0][1:0]   seg_op;
  logic [3:0][1:0]   seg_path;
  logic [3:0][11:0]  seg_delay;
  logic [3:0][23:0]  seg_rate;
  logic [3:0][31:0]  seg_phase_rate;
  logic [3:0][11:0]  seg_gain;
  logic [3:0][10:0]  seg_ramp;
  logic [3:0]        seg_commit;
  logic [3:0]        seg_clear;
  logic [3:0][19:0]  sum_i;
  logic [3:0][19:0]  sum_q;
  logic [3:0]        sum_valid;
  logic [3:0]        sts_empty_err;
  logic [3:0]        sts_full_err;
  logic [3:0]        sts_frame_err;
  logic [3:0][3:0]   sts_limit;
  logic [3:0][3:0]   sts_active;

  for (genvar lane = 0; lane < 4; lane++) begin : g_link
    dte_lane_link #(
      .LANE           (2'(lane)),
      .HISTORY_SAMPLES(HISTORY_SAMPLES)
    ) u_link (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .tick             (tick),
      .release_lanes    (release_lanes),
      .drop             (drop[lane]),
      .commit           (commit),
      .clear            (clear),
      .record_valid     (record_valid),
      .record_lane      (record_lane),
      .record_op        (record_op),
      .record_path      (record_path),
      .record_delay     (record_delay),
      .record_rate      (record_rate),
      .record_phase_rate(record_phase_rate),
      .record_gain      (record_gain),
      .record_ramp      (record_ramp),
      .dsk_tick         (dsk_tick[lane]),
      .dsk_release      (dsk_release[lane]),
      .dsk_drop         (dsk_drop[lane]),
      .seg_valid        (seg_valid[lane]),
      .seg_op           (seg_op[lane]),
      .seg_path         (seg_path[lane]),
      .seg_delay        (seg_delay[lane]),
      .seg_rate         (seg_rate[lane]),
      .seg_phase_rate   (seg_phase_rate[lane]),
      .seg_gain         (seg_gain[lane]),
      .seg_ramp         (seg_ramp[lane]),
      .seg_commit       (seg_commit[lane]),
      .seg_clear        (seg_clear[lane]),
      .dsk_head_marker  (dsk_head_marker[lane]),
      .dsk_fill         (dsk_fill[lane]),
      .dsk_framed       (dsk_framed[lane]),
      .dsk_live         (dsk_live[lane]),
      .dsk_running      (dsk_running[lane]),
      .dsk_pop_marker   (dsk_pop_marker[lane]),
      .sum_i            (sum_i[lane]),
      .sum_q            (sum_q[lane]),
      .sum_valid        (sum_valid[lane]),
      .sts_empty_err    (sts_empty_err[lane]),
      .sts_full_err     (sts_full_err[lane]),
      .sts_frame_err    (sts_frame_err[lane]),
      .sts_limit        (sts_limit[lane]),
      .sts_active       (sts_active[lane]),
      .head_marker      (head_marker[lane]),
      .fill             (fill[lane]),
      .framed           (framed[lane]),
      .live             (live[lane]),
      .running          (running[lane]),
      .pop_marker       (pop_marker[lane]),
      .lane_sum_i       (lane_sum_i[lane]),
      .lane_sum_q       (lane_sum_q[lane]),
      .lane_sum_valid   (lane_sum_valid[lane]),
      .empty_error      (empty_error[lane]),
      .full_error       (full_error[lane]),
      .frame_error      (frame_error[lane]),
      .limit            (limit[lane]),
      .active           (active[lane])
    );
  end

  // Lane partitions
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_n;
  logic [3:0][15:0] lane_data;
  logic [3:0]       lane_marker;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  dte_lane_4k u_lane0 (
    .lane_clk       (lane_clk[0]),
    .lane_rst_n     (lane_rst_n[0]),
    .lane_data      (lane_data[0]),
    .lane_marker    (lane_marker[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dsk_tick       (dsk_tick[0]),
    .dsk_release    (dsk_release[0]),
    .dsk_drop       (dsk_drop[0]),
    .dsk_head_marker(dsk_head_marker[0]),
    .dsk_fill       (dsk_fill[0]),
    .dsk_framed     (dsk_framed[0]),
    .dsk_live       (dsk_live[0]),
    .dsk_running    (dsk_running[0]),
    .dsk_pop_marker (dsk_pop_marker[0]),
    .seg_valid      (seg_valid[0]),
    .seg_op         (seg_op[0]),
    .seg_path       (seg_path[0]),
    .seg_delay      (seg_delay[0]),
    .seg_rate       (seg_rate[0]),
    .seg_phase_rate (seg_phase_rate[0]),
    .seg_gain       (seg_gain[0]),
    .seg_ramp       (seg_ramp[0]),
    .seg_commit     (seg_commit[0]),
    .seg_clear      (seg_clear[0]),
    .sum_i          (sum_i[0]),
    .sum_q          (sum_q[0]),
    .sum_valid      (sum_valid[0]),
    .sts_empty_err  (sts_empty_err[0]),
    .sts_full_err   (sts_full_err[0]),
    .sts_frame_err  (sts_frame_err[0]),
    .sts_limit      (sts_limit[0]),
    .sts_active     (sts_active[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  dte_lane_4k u_lane1 (
    .lane_clk       (lane_clk[1]),
    .lane_rst_n     (lane_rst_n[1]),
    .lane_data      (lane_data[1]),
    .lane_marker    (lane_marker[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dsk_tick       (dsk_tick[1]),
    .dsk_release    (dsk_release[1]),
    .dsk_drop       (dsk_drop[1]),
    .dsk_head_marker(dsk_head_marker[1]),
    .dsk_fill       (dsk_fill[1]),
    .dsk_framed     (dsk_framed[1]),
    .dsk_live       (dsk_live[1]),
    .dsk_running    (dsk_running[1]),
    .dsk_pop_marker (dsk_pop_marker[1]),
    .seg_valid      (seg_valid[1]),
    .seg_op         (seg_op[1]),
    .seg_path       (seg_path[1]),
    .seg_delay      (seg_delay[1]),
    .seg_rate       (seg_rate[1]),
    .seg_phase_rate (seg_phase_rate[1]),
    .seg_gain       (seg_gain[1]),
    .seg_ramp       (seg_ramp[1]),
    .seg_commit     (seg_commit[1]),
    .seg_clear      (seg_clear[1]),
    .sum_i          (sum_i[1]),
    .sum_q          (sum_q[1]),
    .sum_valid      (sum_valid[1]),
    .sts_empty_err  (sts_empty_err[1]),
    .sts_full_err   (sts_full_err[1]),
    .sts_frame_err  (sts_frame_err[1]),
    .sts_limit      (sts_limit[1]),
    .sts_active     (sts_active[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  dte_lane_4k u_lane2 (
    .lane_clk       (lane_clk[2]),
    .lane_rst_n     (lane_rst_n[2]),
    .lane_data      (lane_data[2]),
    .lane_marker    (lane_marker[2]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dsk_tick       (dsk_tick[2]),
    .dsk_release    (dsk_release[2]),
    .dsk_drop       (dsk_drop[2]),
    .dsk_head_marker(dsk_head_marker[2]),
    .dsk_fill       (dsk_fill[2]),
    .dsk_framed     (dsk_framed[2]),
    .dsk_live       (dsk_live[2]),
    .dsk_running    (dsk_running[2]),
    .dsk_pop_marker (dsk_pop_marker[2]),
    .seg_valid      (seg_valid[2]),
    .seg_op         (seg_op[2]),
    .seg_path       (seg_path[2]),
    .seg_delay      (seg_delay[2]),
    .seg_rate       (seg_rate[2]),
    .seg_phase_rate (seg_phase_rate[2]),
    .seg_gain       (seg_gain[2]),
    .seg_ramp       (seg_ramp[2]),
    .seg_commit     (seg_commit[2]),
    .seg_clear      (seg_clear[2]),
    .sum_i          (sum_i[2]),
    .sum_q          (sum_q[2]),
    .sum_valid      (sum_valid[2]),
    .sts_empty_err  (sts_empty_err[2]),
    .sts_full_err   (sts_full_err[2]),
    .sts_frame_err  (sts_frame_err[2]),
    .sts_limit      (sts_limit[2]),
    .sts_active     (sts_active[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  dte_lane_4k u_lane3 (
    .lane_clk       (lane_clk[3]),
    .lane_rst_n     (lane_rst_n[3]),
    .lane_data      (lane_data[3]),
    .lane_marker    (lane_marker[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dsk_tick       (dsk_tick[3]),
    .dsk_release    (dsk_release[3]),
    .dsk_drop       (dsk_drop[3]),
    .dsk_head_marker(dsk_head_marker[3]),
    .dsk_fill       (dsk_fill[3]),
    .dsk_framed     (dsk_framed[3]),
    .dsk_live       (dsk_live[3]),
    .dsk_running    (dsk_running[3]),
    .dsk_pop_marker (dsk_pop_marker[3]),
    .seg_valid      (seg_valid[3]),
    .seg_op         (seg_op[3]),
    .seg_path       (seg_path[3]),
    .seg_delay      (seg_delay[3]),
    .seg_rate       (seg_rate[3]),
    .seg_phase_rate (seg_phase_rate[3]),
    .seg_gain       (seg_gain[3]),
    .seg_ramp       (seg_ramp[3]),
    .seg_commit     (seg_commit[3]),
    .seg_clear      (seg_clear[3]),
    .sum_i          (sum_i[3]),
    .sum_q          (sum_q[3]),
    .sum_valid      (sum_valid[3]),
    .sts_empty_err  (sts_empty_err[3]),
    .sts_full_err   (sts_full_err[3]),
    .sts_frame_err  (sts_frame_err[3]),
    .sts_limit      (sts_limit[3]),
    .sts_active     (sts_active[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // Chains 8 and 9 are stitched after placement
  assign scan_out[9:8] = 2'b00;

endmodule
