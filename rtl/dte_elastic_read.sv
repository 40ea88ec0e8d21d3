// Read side of the elastic buffer on core_clk. The head register holds a copy of the entry at the
// read pointer, and the next entry is fetched through a mux on a pointer register of its own, so the
// late pop decision drives only the load enable. While the lane does not run, non-marker heads are
// discarded one a cycle and a marker is held until a release pops it at a tick, after which the
// lane pops one entry at every tick until an empty buffer, a drop or a lane-side event stops it.
module dte_elastic_read (
  input  logic              clk,
  input  logic              rst_n,

  // lane side
  input  logic [4:0]        write_pointer_gray,
  input  logic [15:0][32:0] entries,
  input  logic              overflow_toggle,
  input  logic              frame_error_toggle,
  input  logic              framed,
  output logic [4:0]        read_pointer_gray,

  // deskew, registered at the pins
  input  logic              tick,
  input  logic              release_request,
  input  logic              drop,

  // path engine
  output logic              pop_valid,
  output logic [15:0]       pop_i,
  output logic [15:0]       pop_q,

  // status
  output logic              head_marker_held,
  output logic [4:0]        fill,
  output logic              live,
  output logic              running,
  output logic              pop_marker,
  output logic              empty_error,
  output logic              full_error,
  output logic              frame_error,
  output logic              framed_sync
);

  logic [4:0]  write_pointer_sync;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_last;
  logic        overflow_sync;
  logic        overflow_seen;
  logic        frame_error_sync;
  logic        frame_error_seen;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  fetch_pointer;
  logic        fetch_available;
  logic        head_valid;
  logic [32:0] head;
  logic        head_marker;
  logic        head_load;
  logic        advance;
  logic        leave;
  logic        release_pending;
  logic        release_armed;
  logic        popped_marker;
  logic        moved;
  logic [3:0]  quiet_count;

  // crossings from the lane side
  dte_sync #(
    .WIDTH(5)
  ) u_wptr_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_pointer_gray),
    .q    (write_pointer_sync)
  );

  dte_sync u_overflow_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overflow_toggle),
    .q    (overflow_sync)
  );

  dte_sync u_frame_error_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (frame_error_toggle),
    .q    (frame_error_sync)
  );

  dte_sync u_framed_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (framed),
    .q    (framed_sync)
  );

  dte_gray_to_binary #(
    .WIDTH(5)
  ) u_write_pointer_decode (
    .gray  (write_pointer_sync),
    .binary(write_pointer)
  );

  // Events are registered once more before they act. A lane reset clears the toggles, and this
  // stage keeps that edge from counting as an error if the reset copy resolves a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen    <= 1'b0;
      frame_error_seen <= 1'b0;
      full_error       <= 1'b0;
      frame_error      <= 1'b0;
    end else begin
      overflow_seen    <= overflow_sync;
      frame_error_seen <= frame_error_sync;
      full_error       <= overflow_sync ^ overflow_seen;
      frame_error      <= frame_error_sync ^ frame_error_seen;
    end
  end

  // pop, discard and leave
  assign head_marker = head[32];
  assign leave         = drop | full_error | frame_error;
  assign release_armed = release_request | release_pending;
  assign pop_valid     = tick & head_valid & ~leave & (running | (release_armed & head_marker));
  assign empty_error   = tick & running & ~head_valid & ~leave;
  assign advance       = pop_valid | (head_valid & drop) | (head_valid & ~running & ~head_marker);

  // head entry: fetch_pointer is read_pointer + head_valid
  assign read_pointer_next = read_pointer + {4'd0, advance};
  assign fetch_available   = fetch_pointer != write_pointer;
  assign head_load         = fetch_available & (advance | ~head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      fetch_pointer     <= '0;
      head_valid        <= 1'b0;
      head              <= '0;
    end else begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      fetch_pointer     <= fetch_pointer + {4'd0, head_load};
      if (head_load) begin
        head_valid <= 1'b1;
        head       <= entries[fetch_pointer[3:0]];
      end else if (advance) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign pop_i = head[15:0];
  assign pop_q = head[31:16];

  // running state and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      release_pending <= 1'b0;
      popped_marker   <= 1'b0;
    end else begin
      if (leave | empty_error) begin
        running <= 1'b0;
      end else if (pop_valid) begin
        running <= 1'b1;
      end

      if (tick | drop) begin
        release_pending <= 1'b0;
      end else if (release_request) begin
        release_pending <= 1'b1;
      end

      if (tick) begin
        popped_marker <= pop_valid & head_marker;
      end
    end
  end

  // live: the write pointer moved within the last 16 cycles
  assign moved = write_pointer_sync != write_pointer_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_last <= '0;
      quiet_count        <= '0;
    end else begin
      write_pointer_last <= write_pointer_sync;
      if (moved) begin
        quiet_count <= 4'd15;
      end else if (quiet_count != 4'd0) begin
        quiet_count <= quiet_count - 4'd1;
      end
    end
  end

  // status
  assign head_marker_held = ~running & head_valid & head_marker;
  assign fill             = write_pointer - read_pointer;
  assign live             = moved | (quiet_count != 4'd0);
  assign pop_marker       = running & popped_marker;

endmodule
