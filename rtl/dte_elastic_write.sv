// Write side of the elastic buffer: 16 entries of flip-flops on lane_clk, one clock gate each.
// A pair from the receiver goes into the entry at the write pointer unless the buffer is full by
// this side's view of the read pointer. A pair that finds it full is dropped and toggles
// overflow_toggle for the core side. The Gray copy of the write pointer is a register of its own
// that drives only the synchronizer on the read side.
module dte_elastic_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [32:0]       write_entry,
  input  logic [4:0]        read_pointer_gray,
  output logic [4:0]        write_pointer_gray,
  output logic [15:0][32:0] entries,
  output logic              overflow_toggle
);

  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  read_pointer_sync;
  logic [4:0]  read_pointer;
  logic        full;
  logic        accept;
  logic        overflow;
  logic [15:0] entry_enable;
  logic [15:0] entry_clk;

  // read pointer from the core side
  dte_sync #(
    .WIDTH(5)
  ) u_rptr_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_pointer_gray),
    .q    (read_pointer_sync)
  );

  dte_gray_to_binary #(
    .WIDTH(5)
  ) u_read_pointer_decode (
    .gray  (read_pointer_sync),
    .binary(read_pointer)
  );

  // full detection
  assign full               = (write_pointer ^ read_pointer) == 5'b10000;
  assign accept             = write_valid & ~full;
  assign overflow           = write_valid & full;
  assign write_pointer_next = write_pointer + 5'd1;

  // pointers and overflow event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      overflow_toggle    <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      overflow_toggle <= overflow_toggle ^ overflow;
    end
  end

  // entry storage
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    assign entry_enable[entry] = accept & (write_pointer[3:0] == 4'(entry));

    dte_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_enable[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    // Entries have no reset because the read side loads only entries behind the write pointer.
    logic [32:0] entry_data;

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= write_entry;
    end

    assign entries[entry] = entry_data;
  end

endmodule
