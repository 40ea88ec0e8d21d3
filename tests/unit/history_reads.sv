// History read counts of the four lanes of dte_tb, compiled as a second top
`timescale 1ns / 1ps

// Reads of one lane's history. The miss causes need the tap reuse of release
// 1.3 and are left out with RELEASE_1_2_1.
module history_read_count #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       tick,
  input logic       pop_valid,
  input logic [3:0] serve,
  input logic [3:0] bank_read,
  input logic       slot_hit,
  input logic       commit_now,
  input logic [3:0] birth,
  input logic [3:0] delay_moved
);

  localparam int RESET = 0;
  localparam int EMPTY = 1;
  localparam int BIRTH = 2;
  localparam int COMMIT = 3;
  localparam int MOVED = 4;
  localparam int NONE = 5;

  int    bank_reads [4] = '{0, 0, 0, 0};
  int    path_reads [4] = '{0, 0, 0, 0};
  int    ticks = 0;
  int    misses = 0;
  int    hits = 0;
  int    idle_slots = 0;
  int    causes [6] = '{0, 0, 0, 0, 0, 0};
  bit    pending [4][5];

  // Counts at the first pop, so that the figures from there on can be given
  bit    running = 1'b0;
  int    start_reads = 0;
  int    start_ticks = 0;
  int    start_misses = 0;
  int    start_hits = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank] === 1'b1) bank_reads[bank]++;
    end

    // A read at a tick edge belongs to the tick before, so the causes of
    // this edge are taken after it
    for (int path = 0; path < 4; path++) begin
      if (rst_n === 1'b1 && serve[path] === 1'b1) begin
        int cause;
        for (int bank = 0; bank < 4; bank++) begin
          if (bank_read[bank] === 1'b1) path_reads[path]++;
        end
        if (bank_read === 4'd0) begin
          idle_slots++;
        end
        if (slot_hit !== 1'b1) begin
          misses++;
          cause = NONE;
          for (int kind = MOVED; kind >= RESET; kind--) begin
            if (pending[path][kind]) cause = kind;
          end
          causes[cause]++;
        end else begin
          hits++;
        end
        for (int kind = RESET; kind <= MOVED; kind++) pending[path][kind] = 1'b0;
      end
    end

    for (int path = 0; path < 4; path++) begin
      if (rst_n !== 1'b1) pending[path][RESET] = 1'b1;
      if (rst_n === 1'b1 && tick === 1'b1 && pop_valid !== 1'b1) pending[path][EMPTY] = 1'b1;
      if (rst_n === 1'b1 && birth[path] === 1'b1) pending[path][BIRTH] = 1'b1;
      if (rst_n === 1'b1 && delay_moved[path] === 1'b1 && birth[path] !== 1'b1) pending[path][MOVED] = 1'b1;
    end
    if (rst_n === 1'b1 && tick === 1'b1 && commit_now === 1'b1) pending[0][COMMIT] = 1'b1;
    if (rst_n === 1'b1 && tick === 1'b1) ticks++;
    if (!running && rst_n === 1'b1 && tick === 1'b1 && pop_valid === 1'b1) begin
      running = 1'b1;
      start_reads = bank_reads[0] + bank_reads[1] + bank_reads[2] + bank_reads[3];
      start_ticks = ticks - 1;
      start_misses = misses;
      start_hits = hits;
    end
  end

  final begin
    int reads;
    reads = bank_reads[0] + bank_reads[1] + bank_reads[2] + bank_reads[3];
    $display("lane %0d: reads by bank %0d %0d %0d %0d, %0d ticks, reads per path and tick %0.3f",
             LANE, bank_reads[0], bank_reads[1], bank_reads[2], bank_reads[3], ticks,
             real'(reads) / real'(4 * ticks));
    $display("lane %0d: reads by path %0d %0d %0d %0d", LANE, path_reads[0], path_reads[1],
             path_reads[2], path_reads[3]);
    $display("lane %0d: from the first pop on, %0d reads in %0d ticks, reads per path and tick %0.3f",
             LANE, reads - start_reads, ticks - start_ticks,
             real'(reads - start_reads) / real'(4 * (ticks - start_ticks)));
`ifndef RELEASE_1_2_1
    $display("lane %0d: %0d misses, %0d hits, miss rate %0.2f %%, %0d slots without a bank read", LANE,
             misses, hits, 100.0 * real'(misses) / real'(misses + hits), idle_slots);
    $display("lane %0d: misses after reset %0d, tick without a pop %0d, birth %0d, commit %0d, delay moved %0d, no cause %0d",
             LANE, causes[RESET], causes[EMPTY], causes[BIRTH], causes[COMMIT], causes[MOVED],
             causes[NONE]);
    $display("lane %0d: from the first pop on, %0d misses, %0d hits, miss rate %0.2f %%", LANE,
             misses - start_misses, hits - start_hits,
             100.0 * real'(misses - start_misses) / real'(misses - start_misses + hits - start_hits));
`endif
  end

endmodule

module history_reads;

`ifdef RELEASE_1_2_1
`define HISTORY_LANE(NAME, INDEX) \
  history_read_count #(.LANE(INDEX)) u_``NAME ( \
    .clk        ($root.dte_tb.dut.NAME.u_engine.u_history.clk), \
    .rst_n      ($root.dte_tb.dut.NAME.u_engine.u_history.rst_n), \
    .tick       ($root.dte_tb.dut.NAME.u_engine.u_history.tick), \
    .pop_valid  ($root.dte_tb.dut.NAME.u_engine.u_history.pop_valid), \
    .serve      ($root.dte_tb.dut.NAME.u_engine.tick_delay[4:1]), \
    .bank_read  ({$root.dte_tb.dut.NAME.u_engine.u_history.g_bank[3].u_ram.u_macro.B_MEN, \
                  $root.dte_tb.dut.NAME.u_engine.u_history.g_bank[2].u_ram.u_macro.B_MEN, \
                  $root.dte_tb.dut.NAME.u_engine.u_history.g_bank[1].u_ram.u_macro.B_MEN, \
                  $root.dte_tb.dut.NAME.u_engine.u_history.g_bank[0].u_ram.u_macro.B_MEN}), \
    .slot_hit   (1'b0), \
    .commit_now (1'b0), \
    .birth      (4'd0), \
    .delay_moved(4'd0) \
  );
`else
`define HISTORY_LANE(NAME, INDEX) \
  history_read_count #(.LANE(INDEX)) u_``NAME ( \
    .clk        ($root.dte_tb.dut.NAME.u_engine.u_history.clk), \
    .rst_n      ($root.dte_tb.dut.NAME.u_engine.u_history.rst_n), \
    .tick       ($root.dte_tb.dut.NAME.u_engine.u_history.tick), \
    .pop_valid  ($root.dte_tb.dut.NAME.u_engine.u_history.pop_valid), \
    .serve      ($root.dte_tb.dut.NAME.u_engine.u_history.serve), \
    .bank_read  ({$root.dte_tb.dut.NAME.u_engine.u_history.g_bank[3].u_ram.u_macro.B_MEN, \
                  $root.dte_tb.dut.NAME.u_engine.u_history.g_bank[2].u_ram.u_macro.B_MEN, \
                  $root.dte_tb.dut.NAME.u_engine.u_history.g_bank[1].u_ram.u_macro.B_MEN, \
                  $root.dte_tb.dut.NAME.u_engine.u_history.g_bank[0].u_ram.u_macro.B_MEN}), \
    .slot_hit   ($root.dte_tb.dut.NAME.u_engine.u_history.slot_hit), \
    .commit_now ($root.dte_tb.dut.NAME.u_engine.u_history.commit_now), \
    .birth      ({$root.dte_tb.dut.NAME.u_engine.u_state.g_path[3].birth, \
                  $root.dte_tb.dut.NAME.u_engine.u_state.g_path[2].birth, \
                  $root.dte_tb.dut.NAME.u_engine.u_state.g_path[1].birth, \
                  $root.dte_tb.dut.NAME.u_engine.u_state.g_path[0].birth}), \
    .delay_moved($root.dte_tb.dut.NAME.u_engine.u_history.delay_moved) \
  );
`endif

  `HISTORY_LANE(u_lane0, 0)
  `HISTORY_LANE(u_lane1, 1)
  `HISTORY_LANE(u_lane2, 2)
  `HISTORY_LANE(u_lane3, 3)

endmodule
