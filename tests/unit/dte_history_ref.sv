// Release 1.2.1's history, the reference without tap reuse
// Four interleaved banks hold the last 2,048 samples of the lane, sample w in
// bank w mod 4 at row w div 4, so the four taps of a path lie in four banks and
// are read in one cycle. Port A writes the popped sample at every tick edge,
// and port B reads the taps of the path that the engine serves. The words are
// registered at the macro pins and put in tap order in the next cycle, where
// taps older than the fill counter read as zero.
module dte_history_ref (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tick,
  input  logic             pop_valid,
  input  logic [15:0]      pop_i,
  input  logic [15:0]      pop_q,
  input  logic             read_enable,
  input  logic [10:0]      read_delay,
  output logic [3:0][15:0] taps_i,
  output logic [3:0][15:0] taps_q
);

  logic [10:0] write_count;
  logic [11:0] fill;

  // Write pointer and fill counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      fill <= '0;
    end else if (tick) begin
      write_count <= write_count + 11'd1;
      if (!pop_valid) begin
        fill <= '0;
      end else if (!fill[11]) begin
        fill <= fill + 12'd1;
      end
    end
  end

  // Read rows of the four taps
  logic [10:0] oldest_tap;
  logic [8:0]  oldest_row;
  logic [8:0]  next_row;
  logic [3:0]  wrapped;

  // The newest sample is write_count - 1, so the oldest tap of the path is
  // write_count - 1 - delay - 3.
  assign oldest_tap = write_count - read_delay - 11'd4;
  assign oldest_row = oldest_tap[10:2];
  assign next_row = oldest_row + 9'd1;

  // Banks below the oldest tap's bank hold their tap in the next row
  assign wrapped = (4'd1 << oldest_tap[1:0]) - 4'd1;

  // Taps older than the fill counter read as zero
  logic [12:0] headroom;
  logic [3:0]  tap_valid;

  assign headroom = {1'b0, fill} - {2'b0, read_delay};

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_valid[tap] = !headroom[12] && headroom[11:0] > 12'(tap);
    end
  end

  // Banks
  logic [31:0] write_data;
  logic [3:0][31:0] read_data;

  assign write_data = pop_valid ? {pop_q, pop_i} : 32'd0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dte_hist_ram u_ram (
      .clk          (clk),
      .write_enable (tick && write_count[1:0] == 2'(bank)),
      .write_address(write_count[10:2]),
      .write_data   (write_data),
      .read_enable  (read_enable),
      .read_address (wrapped[bank] ? next_row : oldest_row),
      .read_data    (read_data[bank])
    );
  end

  // Read cycle
  logic [1:0] oldest_bank;
  logic [3:0] read_valid;

  always_ff @(posedge clk) begin
    oldest_bank <= oldest_tap[1:0];
    read_valid <= tap_valid;
  end

  // Registers at the macro pins. Nothing may sit between B_DOUT and these,
  // because the read takes 6.6 ns of the cycle at the slow corner.
  logic [3:0][31:0] bank_word;
  logic [1:0]       word_oldest_bank;
  logic [3:0]       word_valid;

  always_ff @(posedge clk) begin
    bank_word <= read_data;
    word_oldest_bank <= oldest_bank;
    word_valid <= read_valid;
  end

  // Tap order and mask
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      taps_i[tap] = word_valid[tap] ? bank_word[word_oldest_bank + 2'(3 - tap)][15:0] : 16'd0;
      taps_q[tap] = word_valid[tap] ? bank_word[word_oldest_bank + 2'(3 - tap)][31:16] : 16'd0;
    end
  end

endmodule
