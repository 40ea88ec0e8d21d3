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
  // a bit of the last change of d before an edge may keep its old value for one edge. A bit held at
  // one edge is never held at the next, so every change passes at most one edge late.
  // Bits of earlier changes always pass, because d changes only at its own clock's edges, a period
  // apart, and only the latest change can still be in flight at an edge. A Gray pointer that moved
  // several steps between two edges, past a stopped clock or a discarding read side, must therefore
  // show one of its own values and never a mix of them.
  bit               jitter_on;
  int               jitter_number;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] recent;

  initial begin
    jitter_number = dte_sync_jitter::join_in();
    jitter_on = dte_sync_jitter::enabled;
  end

  always @(d) begin
    recent = d ^ d_before;
    d_before = d;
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
          late[index] = d[index] !== stage1[index] && !held[index] && recent[index] === 1'b1
                        && dte_sync_jitter::hold(jitter_number);
      stage1 <= (d & ~late) | (stage1 & late);
      stage2 <= stage1;
      held <= late;
    end
  end
`endif

  assign q = stage2;

endmodule
