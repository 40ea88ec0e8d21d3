// Route matrix, saturation and the tx output registers
module dte_combiner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     route,
  input  logic [3:0]      lane_enable,
  input  logic [3:0][19:0] sum_i,
  input  logic [3:0][19:0] sum_q,
  input  logic [3:0]      sum_valid,
  input  logic            output_aligned,
  output logic [3:0][31:0] tx_data,
  output logic [3:0]      tx_strobe,
  output logic [3:0]      tx_saturated,
  output logic [3:0]      clip_status
);

  logic [3:0][21:0] total_i;
  logic [3:0][21:0] total_q;
  logic [3:0][15:0] stream_i;
  logic [3:0][15:0] stream_q;
  logic [3:0]       stream_clips;

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // A sum outside the 16-bit range is clipped; 32,767 and -32,768 themselves are not
  function automatic logic clips(input logic signed [21:0] value);
    return (value > 22'sd32767) || (value < -22'sd32768);
  endfunction

  // Selected lane sums, a disabled lane adds zero
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      total_i[stream] = '0;
      total_q[stream] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (route[4 * stream + lane] && lane_enable[lane]) begin
          total_i[stream] = total_i[stream] + 22'(signed'(sum_i[lane]));
          total_q[stream] = total_q[stream] + 22'(signed'(sum_q[lane]));
        end
      end
      stream_i[stream] = saturate(total_i[stream]);
      stream_q[stream] = saturate(total_q[stream]);
      stream_clips[stream] = clips(total_i[stream]) || clips(total_q[stream]);
    end
  end

  // Output registers at the east pins. The partitions run in lockstep, so lane
  // K's valid times stream K, and each strobe keeps a register of its own. The
  // capture register beside them marks a strobed sample whose I or Q word was
  // clipped, so that the compare drives one more register input alone. The clip
  // status takes the capture at each strobe and holds it until the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_strobe <= '0;
      tx_saturated <= '0;
      clip_status <= '0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        tx_data[stream] <= {stream_q[stream], stream_i[stream]};
        tx_strobe[stream] <= sum_valid[stream] && output_aligned;
        tx_saturated[stream] <= stream_clips[stream] && sum_valid[stream] && output_aligned;
        if (tx_strobe[stream]) begin
          clip_status[stream] <= tx_saturated[stream];
        end
      end
    end
  end

endmodule
