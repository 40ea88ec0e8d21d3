// Lane sum of the four rotated paths of a tick, and the partition's sum registers
module dte_path_sum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               first_path,
  input  logic               finish,
  input  logic signed [17:0] rotated_i,
  input  logic signed [17:0] rotated_q,
  output logic [19:0]        sum_i,
  output logic [19:0]        sum_q,
  output logic               sum_valid
);

  // Accumulator
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;

  always_ff @(posedge clk) begin
    if (first_path) begin
      total_i <= 20'(rotated_i);
      total_q <= 20'(rotated_q);
    end else begin
      total_i <= total_i + 20'(rotated_i);
      total_q <= total_q + 20'(rotated_q);
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= finish;
      if (finish) begin
        sum_i <= total_i;
        sum_q <= total_q;
      end
    end
  end

endmodule
