// Segment loader with the two trajectory table banks. The loader owns at most one
// bank and stages its segments, reading the header and then one record every two
// cycles, working out each record's phase rate on one 24x12 multiplier in two
// halves, and sending the record on the record bus. A staged segment is committed
// at its tick, which is START_TICK for the first one and the last commit plus the
// segment's duration after that, and staging of the next segment starts in the
// cycle after the commit. The host reaches the other bank.
//
// A record's start delay has as many bits as the history size needs, and the
// delay rate below it the rest down to bit 23. With 4,096 samples the rate has 23
// bits and is sign-extended to the 24 of the record bus.
module dte_loader #(
  parameter int  HISTORY_SAMPLES = 2048,
  localparam int DELAY_BITS = $clog2(HISTORY_SAMPLES)
) (
  input  logic        clk,
  input  logic        rst_n,

  // tick timing
  input  logic        judge,
  input  logic [31:0] tick_count,

  // registers
  input  logic [23:0] carrier_ratio,
  input  logic [31:0] start_tick,
  input  logic        command_start,
  input  logic        command_bank,
  input  logic        command_stop,
  input  logic        command_swap,

  // host table access
  input  logic        host_access,
  input  logic        host_write,
  input  logic        host_bank,
  input  logic [7:0]  host_word,
  input  logic [63:0] host_write_data,
  output logic        host_blocked,
  output logic [63:0] host_read_data,

  // state
  output logic        owned,
  output logic        owner,
  output logic        playing,
  output logic        swap_pending,
  output logic        start_pending,
  output logic        records_in_flight,

  // to the lane links
  output logic        commit,
  output logic        clear,
  output logic        record_valid,
  output logic [1:0]  record_lane,
  output logic [1:0]  record_op,
  output logic [1:0]  record_path,
  output logic [DELAY_BITS-1:0] record_delay,
  output logic [23:0] record_rate,
  output logic [31:0] record_phase_rate,
  output logic [11:0] record_gain,
  output logic [10:0] record_ramp
);

  localparam logic [DELAY_BITS-1:0] LAST_DELAY = DELAY_BITS'(HISTORY_SAMPLES - 8);
  localparam int                    RATE_TOP = 57 - DELAY_BITS;
  localparam logic [4:0]  MOST_RECORDS = 5'd16;
  localparam logic [31:0] SHORTEST_SEGMENT = 32'd16;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_HEADER,
    STAGE_PARSE,
    STAGE_GAP,
    STAGE_RECORD,
    STAGE_DRAIN,
    STAGE_STAGED
  } stage_state_t;

  stage_state_t stage_state;
  logic         stage_begin;
  logic         stage_after_commit;
  logic         clear_pending;
  logic [7:0]   next_address;
  logic [7:0]   segment_address;
  logic [7:0]   read_address;
  logic [4:0]   records_left;
  logic [31:0]  staged_duration;
  logic [31:0]  remaining;
  logic [2:0]   flight_count;

  logic         header_read;
  logic         record_read;
  logic         loader_read;
  logic         loader_bank;
  logic [7:0]   loader_address;
  logic         swap_accept;
  logic         swap_taken;
  logic         start_due;
  logic         segment_due;
  logic         commit_now;
  logic         clear_now;
  logic [31:0]  start_distance;

  logic         read_done;
  logic         read_bank_done;
  logic         host_bank_done;
  logic         record_read_1;
  logic         record_read_2;
  logic         record_read_3;
  logic         record_read_4;
  logic [63:0]  word;

  logic [4:0]   header_count;
  logic [31:0]  header_duration;
  logic [7:0]   following_address;

  logic [63:0]  bank0_read_data;
  logic [63:0]  bank1_read_data;
  logic         bank0_enable;
  logic         bank1_enable;
  logic [7:0]   bank0_address;
  logic [7:0]   bank1_address;

  logic signed [23:0] rate;
  logic signed [12:0] ratio_part;
  logic signed [35:0] product;
  logic [35:0]        product_low;
  logic [27:0]        product_high;
  logic [39:0]        phase_sum;

  // Commands
  assign swap_accept = command_swap && (command_start || (owned && !command_stop && !swap_pending));

  // A swap is taken by the first staging after a commit, and by no other
  assign header_read = stage_begin && !command_stop;
  assign swap_taken = header_read && stage_after_commit && (swap_pending || swap_accept);

  assign record_read = !command_stop
                       && ((stage_state == STAGE_PARSE && header_count != 5'd0) || stage_state == STAGE_RECORD);
  assign loader_read = header_read || record_read;
  assign loader_bank = swap_taken ? !owner : owner;
  assign loader_address = header_read ? (swap_taken ? 8'd0 : next_address) : read_address;

  // Commit and clear, decided in slot 0
  assign start_distance = tick_count + 32'd1 - start_tick;
  assign start_due = $signed(start_distance) >= 32'sd0;
  assign segment_due = remaining == 32'd1;
  assign commit_now = judge && stage_state == STAGE_STAGED && !command_stop
                      && ((start_pending && start_due) || (playing && segment_due));
  assign clear_now = judge && (clear_pending || command_stop);

  // Ownership and play state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      owner <= 1'b0;
      playing <= 1'b0;
      start_pending <= 1'b0;
      swap_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (command_start) begin
        owned <= 1'b1;
        owner <= command_bank;
        start_pending <= 1'b1;
        playing <= 1'b0;
      end else if (command_stop) begin
        owned <= 1'b0;
        start_pending <= 1'b0;
        playing <= 1'b0;
      end else if (swap_taken) begin
        owner <= !owner;
      end else if (commit_now) begin
        start_pending <= 1'b0;
        playing <= 1'b1;
      end

      if (swap_taken) begin
        swap_pending <= 1'b0;
      end else if (swap_accept) begin
        swap_pending <= 1'b1;
      end else if (command_stop) begin
        swap_pending <= 1'b0;
      end

      if (clear_now) begin
        clear_pending <= 1'b0;
      end else if (command_stop) begin
        clear_pending <= 1'b1;
      end
    end
  end

  // Staging starts in the cycle after a commit or a clear leaves, and a START
  // with a clear still to send waits for it, so no record of the new bank can
  // reach a lane before the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_begin <= 1'b0;
      stage_after_commit <= 1'b0;
      commit <= 1'b0;
      clear <= 1'b0;
    end else begin
      stage_begin <= !command_stop
                     && ((command_start && !clear_pending) || (clear && start_pending) || (commit && owned));
      stage_after_commit <= !command_stop && commit && owned;
      commit <= commit_now;
      clear <= clear_now;
    end
  end

  // Segment timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (commit_now) begin
      remaining <= staged_duration;
    end else if (judge && playing && !segment_due) begin
      remaining <= remaining - 32'd1;
    end
  end

  // Header fields
  assign header_count = (word[36:32] > MOST_RECORDS) ? MOST_RECORDS : word[36:32];
  assign header_duration = (word[31:0] < SHORTEST_SEGMENT) ? SHORTEST_SEGMENT : word[31:0];
  assign following_address = segment_address + 8'(header_count) + 8'd1;

  // Staging sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_state <= STAGE_IDLE;
      next_address <= '0;
      segment_address <= '0;
      read_address <= '0;
      records_left <= '0;
      staged_duration <= '0;
    end else if (command_stop) begin
      stage_state <= STAGE_IDLE;
      next_address <= '0;
    end else begin
      if (command_start) begin
        next_address <= '0;
      end

      if (header_read) begin
        segment_address <= loader_address;
        read_address <= loader_address + 8'd1;
      end else if (record_read) begin
        read_address <= read_address + 8'd1;
      end

      case (stage_state)
        STAGE_HEADER: begin
          stage_state <= STAGE_PARSE;
        end

        STAGE_PARSE: begin
          staged_duration <= header_duration;
          next_address <= word[63] ? 8'd0 : following_address;
          if (header_count != 5'd0) begin
            records_left <= header_count - 5'd1;
            stage_state <= STAGE_GAP;
          end else begin
            stage_state <= STAGE_DRAIN;
          end
        end

        STAGE_GAP: begin
          stage_state <= (records_left != 5'd0) ? STAGE_RECORD : STAGE_DRAIN;
        end

        STAGE_RECORD: begin
          records_left <= records_left - 5'd1;
          stage_state <= STAGE_GAP;
        end

        // One idle cycle after the last record leaves keeps it clear of the commit
        STAGE_DRAIN: begin
          if (!(record_read_1 || record_read_2 || record_read_3 || record_read_4)) begin
            stage_state <= STAGE_STAGED;
          end
        end

        STAGE_STAGED: begin
          if (commit_now) begin
            stage_state <= STAGE_IDLE;
          end
        end

        default: begin
          if (header_read) begin
            stage_state <= STAGE_HEADER;
          end
        end
      endcase
    end
  end

  // Table banks
  assign bank0_enable = (loader_read && !loader_bank) || (host_access && !host_bank);
  assign bank1_enable = (loader_read && loader_bank) || (host_access && host_bank);
  assign bank0_address = (loader_read && !loader_bank) ? loader_address : host_word;
  assign bank1_address = (loader_read && loader_bank) ? loader_address : host_word;

  dte_table_ram u_table_bank0 (
    .clk         (clk),
    .enable      (bank0_enable),
    .write_enable(host_access && !host_bank && host_write),
    .address     (bank0_address),
    .write_data  (host_write_data),
    .read_data   (bank0_read_data)
  );

  dte_table_ram u_table_bank1 (
    .clk         (clk),
    .enable      (bank1_enable),
    .write_enable(host_access && host_bank && host_write),
    .address     (bank1_address),
    .write_data  (host_write_data),
    .read_data   (bank1_read_data)
  );

  // The host loses a bank in the cycle that the loader takes it
  assign host_blocked = owned && (host_bank == loader_bank);
  assign host_read_data = host_bank_done ? bank1_read_data : bank0_read_data;

  // Read data register and record pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_bank_done <= 1'b0;
      host_bank_done <= 1'b0;
      record_read_1 <= 1'b0;
      record_read_2 <= 1'b0;
      record_read_3 <= 1'b0;
      record_read_4 <= 1'b0;
      word <= '0;
    end else begin
      read_done <= loader_read;
      read_bank_done <= loader_bank;
      if (host_access) begin
        host_bank_done <= host_bank;
      end

      record_read_1 <= record_read;
      record_read_2 <= record_read_1 && !command_stop;
      record_read_3 <= record_read_2 && !command_stop;
      record_read_4 <= record_read_3 && !command_stop;

      if (read_done) begin
        word <= read_bank_done ? bank1_read_data : bank0_read_data;
      end
    end
  end

  // The phase rate -((rate x ratio + 2^7) >>> 8) equals (127 - rate x ratio) >>> 8.
  // Only the low 40 bits of the product reach the 32-bit result, so the two
  // halves are kept to that width.
  assign rate = 24'(signed'(word[RATE_TOP:23]));
  assign ratio_part = {1'b0, record_read_2 ? carrier_ratio[11:0] : carrier_ratio[23:12]};
  assign product = rate * ratio_part;
  assign phase_sum = 40'd127 - {{4{product_low[35]}}, product_low} - {product_high, 12'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      if (record_read_2) begin
        product_low <= product;
      end
      if (record_read_3) begin
        product_high <= product[27:0];
      end
    end
  end

  // Record bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_op <= '0;
      record_lane <= '0;
      record_path <= '0;
      record_delay <= '0;
      record_rate <= '0;
      record_gain <= '0;
      record_ramp <= '0;
      record_phase_rate <= '0;
    end else begin
      record_valid <= record_read_4 && !command_stop;

      if (record_read_3) begin
        record_op <= word[63:62];
        record_lane <= word[61:60];
        record_path <= word[59:58];
        record_delay <= (word[57:RATE_TOP+1] > LAST_DELAY) ? LAST_DELAY : word[57:RATE_TOP+1];
        record_rate <= rate;
        record_gain <= word[22:11];
        record_ramp <= word[10:0];
      end

      if (record_read_4) begin
        record_phase_rate <= phase_sum[39:8];
      end
    end
  end

  // Records still on their way into the partitions' staged state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
    end else if (record_valid) begin
      flight_count <= 3'd7;
    end else if (flight_count != 3'd0) begin
      flight_count <= flight_count - 3'd1;
    end
  end

  assign records_in_flight = record_read_1 || record_read_2 || record_read_3 || record_read_4 || record_valid
                             || flight_count != 3'd0;

endmodule
