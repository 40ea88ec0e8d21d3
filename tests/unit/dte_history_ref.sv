// Release 1.2.1's history, the reference without tap reuse, at either history size
// Four interleaved banks hold the last 2,048 samples of the lane, sample w in
// bank w mod 4 at row w div 4, so the four taps of a path lie in four banks and
// are read in one cycle. Port A writes the popped sample at every tick edge,
// and port B reads the taps of the path that the engine serves. The words are
// registered at the macro pins and put in tap order in the next cycle, where
// taps older than the fill counter read as zero. With 4,096 samples each bank is
// a pair of macros, both read at every slot, and the half bit of the bank's row
// picks the word.
module dte_history_ref #(
  parameter int  HISTORY_SAMPLES = 2048,
  localparam int SAMPLE_BITS = $clog2(HISTORY_SAMPLES)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tick,
  input  logic             pop_valid,
  input  logic [15:0]      pop_i,
  input  logic [15:0]      pop_q,
  input  logic             read_enable,
  input  logic [SAMPLE_BITS-1:0] read_delay,
  output logic [3:0][15:0] taps_i,
  output logic [3:0][15:0] taps_q
);

  localparam int ROW_BITS = SAMPLE_BITS - 2;
  localparam int HALVES = HISTORY_SAMPLES / 2048;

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

  // Banks
  logic [31:0] write_data;
  logic [HALVES-1:0][3:0][31:0] read_data;
  logic [3:0][ROW_BITS-1:0] read_row;
  logic [3:0]  row_half;

  assign write_data = pop_valid ? {pop_q, pop_i} : 32'd0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign read_row[bank] = wrapped[bank] ? next_row : oldest_row;
    assign row_half[bank] = HALVES > 1 && read_row[bank][ROW_BITS-1];

    for (genvar half = 0; half < HALVES; half++) begin : g_half
      dte_hist_ram u_ram (
        .clk          (clk),
        .write_enable (tick && write_count[1:0] == 2'(bank) && (HALVES == 1 || write_count[SAMPLE_BITS-1] == 1'(half))),
        .write_address(write_count[10:2]),
        .write_data   (write_data),
        .read_enable  (read_enable),
        .read_address (read_row[bank][8:0]),
        .read_data    (read_data[half][bank])
      );
    end
  end

  // Read cycle
  logic [1:0] oldest_bank;
  logic [3:0] read_valid;
  logic [3:0] read_half;

  always_ff @(posedge clk) begin
    oldest_bank <= oldest_tap[1:0];
    read_valid <= tap_valid;
    read_half <= row_half;
  end

  // Registers at the macro pins. Nothing may sit between B_DOUT and these,
  // because the read takes 6.6 ns of the cycle at the slow corner.
  logic [HALVES-1:0][3:0][31:0] macro_word;
  logic [3:0][31:0] bank_word;
  logic [1:0]       word_oldest_bank;
  logic [3:0]       word_valid;
  logic [3:0]       word_half;

  always_ff @(posedge clk) begin
    macro_word <= read_data;
    word_oldest_bank <= oldest_bank;
    word_valid <= read_valid;
    word_half <= read_half;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] = macro_word[HALVES > 1 ? int'(word_half[bank]) : 0][bank];
    end
  end

  // Tap order and mask
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      taps_i[tap] = word_valid[tap] ? bank_word[word_oldest_bank + 2'(3 - tap)][15:0] : 16'd0;
      taps_q[tap] = word_valid[tap] ? bank_word[word_oldest_bank + 2'(3 - tap)][31:16] : 16'd0;
    end
  end

endmodule
