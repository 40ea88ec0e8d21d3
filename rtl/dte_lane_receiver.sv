// Lane receiver: registers the lane words at the west pins and pairs them into samples.
// After reset it discards words until a marker arrives. From then on every word is an I word or a
// Q word in turn, and a Q word writes {marker of the I word, Q, I} into the elastic buffer. A marker
// where a Q word is due is a framing error: the pending I word is dropped, the marked word becomes
// the next I word, and the error toggles frame_error_toggle for the core side.
module dte_lane_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_marker,
  output logic        write_valid,
  output logic [32:0] write_entry,
  output logic        framed,
  output logic        frame_error_toggle
);

  logic [15:0] data_q;
  logic        marker_q;
  logic        expect_q_word;
  logic [15:0] pending_i;
  logic        pending_marker;
  logic        take_i;
  logic        frame_error;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q   <= '0;
      marker_q <= 1'b0;
    end else begin
      data_q   <= lane_data;
      marker_q <= lane_marker;
    end
  end

  // framing and pairing
  assign take_i      = marker_q | (framed & ~expect_q_word);
  assign frame_error = framed & expect_q_word & marker_q;
  assign write_valid = framed & expect_q_word & ~marker_q;
  assign write_entry = {pending_marker, data_q, pending_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed             <= 1'b0;
      expect_q_word      <= 1'b0;
      pending_i          <= '0;
      pending_marker     <= 1'b0;
      frame_error_toggle <= 1'b0;
    end else begin
      framed             <= framed | marker_q;
      frame_error_toggle <= frame_error_toggle ^ frame_error;

      if (take_i) begin
        pending_i      <= data_q;
        pending_marker <= marker_q;
        expect_q_word  <= 1'b1;
      end else if (write_valid) begin
        expect_q_word <= 1'b0;
      end
    end
  end

endmodule
