// Stand-in for the path engine in the shell bench: shows each tick's pop at the sum ports
module dte_path_engine #(
  parameter int INTERP_ORDER = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick,
  input  logic        pop_valid,
  input  logic [15:0] pop_i,
  input  logic [15:0] pop_q,
  input  logic        seg_valid,
  input  logic [1:0]  seg_op,
  input  logic [1:0]  seg_path,
  input  logic [10:0] seg_delay,
  input  logic [23:0] seg_rate,
  input  logic [31:0] seg_phase_rate,
  input  logic [11:0] seg_gain,
  input  logic [10:0] seg_ramp,
  input  logic        seg_commit,
  input  logic        seg_clear,
  output logic [19:0] sum_i,
  output logic [19:0] sum_q,
  output logic        sum_valid,
  output logic [3:0]  limit,
  output logic [3:0]  active
);

  // sum_valid marks every tick, limit[0] says whether it popped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i     <= '0;
      sum_q     <= '0;
      sum_valid <= 1'b0;
      limit     <= '0;
      active    <= '0;
    end else begin
      sum_valid <= tick;
      if (tick) begin
        sum_i <= pop_valid ? {{4{pop_i[15]}}, pop_i} : 20'd0;
        sum_q <= pop_valid ? {{4{pop_q[15]}}, pop_q} : 20'd0;
        limit <= {3'b000, pop_valid};
      end
      if (seg_valid) begin
        active[seg_path] <= seg_op[0] ^ seg_op[1] ^ seg_commit ^ seg_clear ^ scan_en ^ (^seg_delay) ^ (^seg_rate) ^ (^seg_phase_rate) ^ (^seg_gain) ^ (^seg_ramp) ^ (INTERP_ORDER > 2);
      end
    end
  end

endmodule
