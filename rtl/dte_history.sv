// Four interleaved banks hold the last HISTORY_SAMPLES samples of the lane,
// sample w in bank w mod 4 at row w div 4, so the four taps of a path lie in
// four banks and are read in one cycle. Port A writes the popped sample at
// every tick edge, and port B reads the taps of the path that the engine serves.
// The words are registered at the macro pins and put in tap order in the next
// cycle, where taps older than the fill counter read as zero.
//
// Tap reuse. With its integer delay unchanged from one tick to the next, a
// path's taps 1 to 3 are its taps 0 to 2 of the tick before, and its new tap 0
// lies in the bank of the tap that left, one row on. Each path keeps the three
// newest raw words of its last read in a store, and at its slot only the bank
// of the new word is read. All four banks are read on a miss: after the path's
// integer delay moved at its write-back, at a birth or any commit at the tick
// edge, after a tick without a pop, and after reset. The raw words are kept
// ahead of the fill mask, which still decides every tap, so the taps equal
// those of a full read in every cycle.
//
// Halves. With 4,096 samples a bank is a pair of 512-word macros, row v in the
// macro v div 512 at address v mod 512. Each macro has its own enable and pin
// registers, and a read opens only the macro that holds the bank's tap. The
// half bits of the read address, the rotation, the hit and the fill mask are
// decoded in the read cycle into a one-hot select of each tap's macro, which is
// registered with the words, so the tap-order stage is an AND-OR. The stores
// then keep masked words, which gives the same taps, because a tap that is
// masked stays masked as it ages.
module dte_history #(
  parameter int  HISTORY_SAMPLES = 2048,
  localparam int SAMPLE_BITS = $clog2(HISTORY_SAMPLES)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tick,
  input  logic [3:0]       serve,
  input  logic [3:0]       stage,
  input  logic             pop_valid,
  input  logic [15:0]      pop_i,
  input  logic [15:0]      pop_q,
  input  logic [SAMPLE_BITS-1:0]      read_delay,
  input  logic [3:0][SAMPLE_BITS-1:0] path_delay,
  input  logic [3:0]       delay_moved,
  input  logic             commit_now,
  output logic [3:0][15:0] taps_i,
  output logic [3:0][15:0] taps_q
);

  localparam int ROW_BITS = SAMPLE_BITS - 2;
  localparam int HALVES = HISTORY_SAMPLES / 2048;
  localparam int MACROS = 4 * HALVES;
  localparam int MACRO_BITS = $clog2(MACROS);

  logic [SAMPLE_BITS-1:0] write_count;
  logic [SAMPLE_BITS:0]   fill;

  // Write pointer and fill counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      fill <= '0;
    end else if (tick) begin
      write_count <= write_count + SAMPLE_BITS'(1);
      if (!pop_valid) begin
        fill <= '0;
      end else if (!fill[SAMPLE_BITS]) begin
        fill <= fill + (SAMPLE_BITS+1)'(1);
      end
    end
  end

  // Read rows of the four taps
  logic [SAMPLE_BITS-1:0] oldest_tap;
  logic [ROW_BITS-1:0]    oldest_row;
  logic [ROW_BITS-1:0]    next_row;
  logic [3:0]             wrapped;

  // The newest sample is write_count - 1, so the oldest tap of the path is
  // write_count - 1 - delay - 3.
  assign oldest_tap = write_count - read_delay - SAMPLE_BITS'(4);
  assign oldest_row = oldest_tap[SAMPLE_BITS-1:2];
  assign next_row = oldest_row + ROW_BITS'(1);

  // Banks below the oldest tap's bank hold their tap in the next row
  assign wrapped = (4'd1 << oldest_tap[1:0]) - 4'd1;

  // Taps older than the fill counter read as zero
  logic [SAMPLE_BITS+1:0] headroom;
  logic [3:0]             tap_valid;

  assign headroom = {1'b0, fill} - {2'b0, read_delay};

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_valid[tap] = !headroom[SAMPLE_BITS+1] && headroom[SAMPLE_BITS:0] > (SAMPLE_BITS+1)'(tap);
    end
  end

  // Miss flags, kept as cached[p]: path p's store holds the three newest raw
  // words of its last read, taken at its present integer delay. A flag is
  // set in the cycle ahead of the path's slot, since the read that follows
  // loads the store, and cleared by a write-back that moves the integer
  // delay, by a birth, by a tick without a pop and by reset. The cycle ahead
  // of path 0's slot is the tick cycle, whose edge a birth or a tick without
  // a pop acts on, so that read is a full read of its own accord.
  logic [3:0] ahead;
  logic [3:0] cached;
  logic       empty_tick;

  assign ahead = {serve[2:0], tick};
  assign empty_tick = tick && !pop_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cached <= '0;
    end else begin
      for (int path = 0; path < 4; path++) begin
        if (ahead[path]) begin
          cached[path] <= 1'b1;
        end else if (delay_moved[path] || empty_tick) begin
          cached[path] <= 1'b0;
        end
      end
    end
  end

  // Bank enables, formed a cycle ahead of the slot and registered, so that
  // B_MEN comes from a flop. A hit reads only the bank of the new tap 0, which
  // is sample write_count - 1 - delay at the slot; in the tick cycle
  // write_count and fill are one tick short of their values at path 0's slot.
  // A bank whose tap the fill mask will zero is not read at all, so a lane that
  // does not run reads nothing. Such a word never serves a later hit, because a
  // tap that is masked stays masked as it ages while the fill counter counts
  // the same ticks. A commit at the tick edge may move path 0's delay, so it
  // reads all four banks.
  //
  // With two halves there is one enable for each macro, bit 4 h + b for half h
  // of bank b, and a read opens only the macro that holds the bank's tap.
  logic                   full_read;
  logic [SAMPLE_BITS-1:0] ahead_delay;
  logic [SAMPLE_BITS:0]   ahead_fill;
  logic [SAMPLE_BITS+1:0] ahead_headroom;
  logic [3:0]             ahead_valid;
  logic [1:0]             new_bank;
  logic [3:0]             tap_upper;
  logic [MACRO_BITS-1:0]  new_macro;
  logic [MACROS-1:0]      needed;
  logic [MACROS-1:0]      bank_enable;
  logic                   slot_hit;

  always_comb begin
    full_read = 1'b0;
    ahead_delay = '0;
    for (int path = 0; path < 4; path++) begin
      full_read = full_read || (ahead[path] && !cached[path]);
      ahead_delay = ahead_delay | (ahead[path] ? path_delay[path] : 11'd0);
    end
    full_read = full_read || commit_now || empty_tick;
  end

  always_comb begin
    if (!tick) begin
      ahead_fill = fill;
    end else if (!pop_valid) begin
      ahead_fill = '0;
    end else begin
      ahead_fill = fill + {SAMPLE_BITS'(0), !fill[SAMPLE_BITS]};
    end
  end

  assign ahead_headroom = {1'b0, ahead_fill} - {2'b0, ahead_delay};
  assign new_bank = write_count[1:0] - ahead_delay[1:0] - {1'b0, !tick};

  // Half of each tap at the slot. Tap 0 is sample write_count - delay - !tick in
  // the cycle ahead.
  if (HALVES > 1) begin : g_tap_halves
    logic [SAMPLE_BITS-1:0] ahead_tap;
    logic [SAMPLE_BITS-1:0] tap_sample;

    assign ahead_tap = write_count - ahead_delay - SAMPLE_BITS'(!tick);

    always_comb begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_sample = ahead_tap - SAMPLE_BITS'(tap);
        tap_upper[tap] = tap_sample[SAMPLE_BITS-1];
      end
    end
  end else begin : g_tap_whole
    assign tap_upper = '0;
  end

  assign new_macro = MACRO_BITS'({tap_upper[0], new_bank});

  always_comb begin
    needed = '0;
    for (int tap = 0; tap < 4; tap++) begin
      ahead_valid[tap] = !ahead_headroom[SAMPLE_BITS+1] && ahead_headroom[SAMPLE_BITS:0] > (SAMPLE_BITS+1)'(tap);
      needed[MACRO_BITS'({tap_upper[tap], new_bank - 2'(tap)})] = ahead_valid[tap];
    end
  end

  // Path 0's enables are formed before a commit at the tick edge can move its
  // delay, so at such a commit it opens both macros of every bank. A birth that
  // moves the path by 2,048 samples puts each of its taps in the other half from
  // the one its old delay gave. The half bits come from the slot's own read
  // address, which follows the commit, so they still pick the words of the new
  // taps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      slot_hit <= 1'b0;
    end else begin
      if (!(|ahead)) begin
        bank_enable <= '0;
      end else if (commit_now) begin
        bank_enable <= '1;
      end else if (full_read) begin
        bank_enable <= needed;
      end else begin
        bank_enable <= needed & (MACROS'(1) << new_macro);
      end
      slot_hit <= |ahead && !full_read;
    end
  end

  // Banks. With two halves the upper macro of each pair takes rows 512 to 1,023.
  logic [31:0]              write_data;
  logic                     write_upper;
  logic [3:0][ROW_BITS-1:0] read_row;
  logic [MACROS-1:0][31:0]  read_data;

  assign write_data = pop_valid ? {pop_q, pop_i} : 32'd0;
  assign write_upper = HALVES > 1 && write_count[SAMPLE_BITS-1];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign read_row[bank] = wrapped[bank] ? next_row : oldest_row;

    dte_hist_ram u_ram (
      .clk          (clk),
      .write_enable (tick && write_count[1:0] == 2'(bank) && !write_upper),
      .write_address(write_count[10:2]),
      .write_data   (write_data),
      .read_enable  (bank_enable[bank]),
      .read_address (read_row[bank][8:0]),
      .read_data    (read_data[bank])
    );

    if (HALVES > 1) begin : g_upper
      dte_hist_ram u_ram (
        .clk          (clk),
        .write_enable (tick && write_count[1:0] == 2'(bank) && write_upper),
        .write_address(write_count[10:2]),
        .write_data   (write_data),
        .read_enable  (bank_enable[bank + 4]),
        .read_address (read_row[bank][8:0]),
        .read_data    (read_data[bank + 4])
      );
    end
  end

  // Read cycle. The hit flag travels with the read.
  logic [1:0] oldest_bank;
  logic [3:0] read_valid;
  logic       read_hit;

  always_ff @(posedge clk) begin
    oldest_bank <= oldest_tap[1:0];
    read_valid <= tap_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hit <= 1'b0;
    end else begin
      read_hit <= slot_hit;
    end
  end

  // Registers at the macro pins. Nothing may sit between B_DOUT and these,
  // because the read takes 6.6 ns of the cycle at the slow corner. With one
  // macro a bank the rotation below registers word_oldest_bank. We declare it
  // here so that the register keeps the name it has in that netlist.
  logic [MACROS-1:0][31:0] bank_word;
  logic [1:0]              word_oldest_bank;
  logic [3:0]              word_valid;
  logic                    word_hit;

  always_ff @(posedge clk) begin
    bank_word <= read_data;
    word_valid <= read_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_hit <= 1'b0;
    end else begin
      word_hit <= read_hit;
    end
  end

  // Tap order. stage[p] is high while path p's words are here. On a hit,
  // taps 1 to 3 come from the path's store and tap 0 from the bank read.
  logic [3:0][2:0][31:0] store;
  logic [2:0][31:0]      stored;
  logic [3:0][31:0]      raw_tap;

  always_comb begin
    stored = '0;
    for (int path = 0; path < 4; path++) begin
      stored = stored | (stage[path] ? store[path] : '0);
    end
  end

  // With two halves the half of each bank, the rotation, the hit and the fill
  // mask are all known in the read cycle. We decode them there into a one-hot
  // select of each tap's macro and register it with the words, so this stage
  // is a plain AND-OR. The half bit is the top bit of the bank's read row,
  // never taken from the enables, which a commit at the tick edge opens on
  // both halves.
  if (HALVES > 1) begin : g_tap_select
    logic [3:0]             read_half;
    logic [1:0]             tap_bank;
    logic [3:0][MACROS-1:0] read_select;
    logic [3:0][MACROS-1:0] word_select;

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_half[bank] <= read_row[bank][ROW_BITS-1];
      end
    end

    always_comb begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_bank = oldest_bank + 2'(3 - tap);
        read_select[tap] = '0;
        read_select[tap][{read_half[tap_bank], tap_bank}] = read_valid[tap] && !(tap > 0 && read_hit);
      end
    end

    always_ff @(posedge clk) begin
      word_select <= read_select;
    end

    always_comb begin
      for (int tap = 0; tap < 4; tap++) begin
        raw_tap[tap] = '0;
        for (int macro = 0; macro < MACROS; macro++) begin
          raw_tap[tap] = raw_tap[tap] | ({32{word_select[tap][macro]}} & bank_word[macro]);
        end
      end
      for (int tap = 1; tap < 4; tap++) begin
        raw_tap[tap] = raw_tap[tap] | ({32{word_hit && word_valid[tap]}} & stored[tap-1]);
      end
    end
  end else begin : g_tap_rotate
    always_ff @(posedge clk) begin
      word_oldest_bank <= oldest_bank;
    end

    always_comb begin
      raw_tap[0] = bank_word[word_oldest_bank + 2'd3];
      for (int tap = 1; tap < 4; tap++) begin
        raw_tap[tap] = word_hit ? stored[tap-1] : bank_word[word_oldest_bank + 2'(3 - tap)];
      end
    end
  end

  // Stores, loaded while their path's words are in this stage
  for (genvar path = 0; path < 4; path++) begin : g_store
    logic             store_clk;
    logic [2:0][31:0] words;

    dte_clock_gate u_store_gate (
      .clk        (clk),
      .enable     (stage[path]),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      words <= raw_tap[2:0];
    end

    assign store[path] = words;
  end

  // Mask. With two halves the selects already hold it, so the stores keep
  // masked words. That is safe, because a tap that is masked stays masked as
  // it ages and the hit that reads the store masks it again.
  if (HALVES > 1) begin : g_tap_out
    always_comb begin
      for (int tap = 0; tap < 4; tap++) begin
        taps_i[tap] = raw_tap[tap][15:0];
        taps_q[tap] = raw_tap[tap][31:16];
      end
    end
  end else begin : g_tap_mask
    always_comb begin
      for (int tap = 0; tap < 4; tap++) begin
        taps_i[tap] = word_valid[tap] ? raw_tap[tap][15:0] : 16'd0;
        taps_q[tap] = word_valid[tap] ? raw_tap[tap][31:16] : 16'd0;
      end
    end
  end

endmodule
