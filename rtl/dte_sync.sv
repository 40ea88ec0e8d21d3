// Two-stage synchronizer for single bits and Gray buses
module dte_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
`ifndef DTE_SYNC_JITTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end
`else
  // Simulation model of a first stage that resolves late, for the testbench only. With the jitter on,
  // a bit that changed since the last edge may keep its old value for one edge. A bit held at one
  // edge is never held at the next, so every change passes at most one edge late.
  bit               jitter_on;
  int               jitter_number;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late;

  initial begin
    jitter_number = dte_sync_jitter::join_in();
    jitter_on = dte_sync_jitter::enabled;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      held <= '0;
    end else begin
      late = '0;
      if (jitter_on)
        for (int index = 0; index < WIDTH; index++)
          late[index] = d[index] !== stage1[index] && !held[index] && dte_sync_jitter::hold(jitter_number);
      stage1 <= (d & ~late) | (stage1 & late);
      stage2 <= stage1;
      held <= late;
    end
  end
`endif

  assign q = stage2;

endmodule
