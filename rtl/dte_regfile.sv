// Register map on core_clk. One access arrives at a time from the APB bridge and
// completes in its own cycle, apart from a table read, whose data comes from the
// table SRAM one cycle later. Accesses that the map refuses (an address not
// listed, a locked CARRIER_RATIO, START while the loader owns a bank, a table
// word of the loader's bank) end with an error and change nothing.
module dte_regfile #(
  parameter int HISTORY_SAMPLES = 2048
) (
  input  logic        clk,
  input  logic        rst_n,

  // access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // configuration
  output logic [3:0]  lane_enable,
  output logic [23:0] carrier_ratio,
  output logic [15:0] route,
  output logic [31:0] start_tick,

  // loader commands and state
  output logic        command_start,
  output logic        command_bank,
  output logic        command_stop,
  output logic        command_swap,
  input  logic        loader_owned,
  input  logic        loader_owner,
  input  logic        loader_playing,
  input  logic        swap_pending,
  input  logic        start_pending,
  input  logic        records_in_flight,

  // table access
  output logic        host_access,
  output logic        host_write,
  output logic        host_bank,
  output logic [7:0]  host_word,
  output logic [63:0] host_write_data,
  input  logic        host_blocked,
  input  logic [63:0] host_read_data,

  // deskew state
  input  logic [31:0] tick_count,
  input  logic [31:0] release_tick,
  input  logic [3:0]  skew,
  input  logic [15:0] release_count,
  input  logic        aligned,
  input  logic        skew_error,
  input  logic        mismatch_error,

  // lane status, bit N for lane N
  input  logic [3:0]  running,
  input  logic [3:0]  live,
  input  logic [3:0]  framed,
  input  logic [3:0]  empty_error,
  input  logic [3:0]  full_error,
  input  logic [3:0]  frame_error,
  input  logic [3:0]  saturated,
  input  logic [3:0]  clip_status,
  input  logic [15:0] limit,
  input  logic [15:0] active
);

  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_LANE_ENABLE     = 12'h004;
  localparam logic [11:0] ADDRESS_CARRIER_RATIO   = 12'h008;
  localparam logic [11:0] ADDRESS_ROUTE           = 12'h00C;
  localparam logic [11:0] ADDRESS_START_TICK      = 12'h010;
  localparam logic [11:0] ADDRESS_LOADER_CONTROL  = 12'h014;
  localparam logic [11:0] ADDRESS_TABLE_ADDRESS   = 12'h018;
  localparam logic [11:0] ADDRESS_TABLE_DATA_LOW  = 12'h01C;
  localparam logic [11:0] ADDRESS_TABLE_DATA_HIGH = 12'h020;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h030;
  localparam logic [11:0] ADDRESS_ERRORS          = 12'h034;
  localparam logic [11:0] ADDRESS_LIMITS          = 12'h038;
  localparam logic [11:0] ADDRESS_SKEW            = 12'h03C;
  localparam logic [11:0] ADDRESS_TICK_COUNT      = 12'h040;
  localparam logic [11:0] ADDRESS_RELEASE_TICK    = 12'h044;

  // The derivative with 4,096 samples of history reads its own identity, so that
  // software can tell the two record formats apart.
  localparam logic [31:0] IDENTITY = HISTORY_SAMPLES > 2048 ? 32'h4454_4534 : 32'h4454_4531;

  logic [8:0]  table_address;
  logic [31:0] table_data_high;
  logic [17:0] errors;
  logic [15:0] limits;
  logic        table_read_pending;

  logic        known;
  logic        ratio_locked;
  logic        start_refused;
  logic        refused;
  logic        write_strobe;
  logic        control_write;
  logic        read_strobe;
  logic        table_low;
  logic        table_high;
  logic [31:0] status;
  logic [31:0] register_data;

  // Address decode
  always_comb begin
    case (access_address)
      ADDRESS_ID,
      ADDRESS_LANE_ENABLE,
      ADDRESS_CARRIER_RATIO,
      ADDRESS_ROUTE,
      ADDRESS_START_TICK,
      ADDRESS_LOADER_CONTROL,
      ADDRESS_TABLE_ADDRESS,
      ADDRESS_TABLE_DATA_LOW,
      ADDRESS_TABLE_DATA_HIGH,
      ADDRESS_STATUS,
      ADDRESS_ERRORS,
      ADDRESS_LIMITS,
      ADDRESS_SKEW,
      ADDRESS_TICK_COUNT,
      ADDRESS_RELEASE_TICK: known = 1'b1;
      default:              known = 1'b0;
    endcase
  end

  assign table_low = access_address == ADDRESS_TABLE_DATA_LOW;
  assign table_high = access_address == ADDRESS_TABLE_DATA_HIGH;

  // Refused accesses
  assign ratio_locked = (active != '0) || start_pending || records_in_flight;
  assign start_refused = access_write_data[0] && loader_owned && !access_write_data[2];

  always_comb begin
    refused = !known;
    if (access_write && access_address == ADDRESS_CARRIER_RATIO && ratio_locked) begin
      refused = 1'b1;
    end
    if (access_write && access_address == ADDRESS_LOADER_CONTROL && start_refused) begin
      refused = 1'b1;
    end
    if (table_low && host_blocked) begin
      refused = 1'b1;
    end
  end

  assign write_strobe = access_valid && access_write && !refused;
  assign read_strobe = access_valid && !access_write && !refused;

  // Loader commands. They and the table port are decoded apart from the general
  // refusal, because the loader's ownership answer depends on the commands.
  assign control_write = access_valid && access_write && access_address == ADDRESS_LOADER_CONTROL
                         && !start_refused;
  assign command_stop = control_write && access_write_data[2];
  assign command_start = control_write && access_write_data[0];
  assign command_bank = access_write_data[1];
  assign command_swap = control_write && access_write_data[3];

  // Table port
  assign host_access = access_valid && table_low && !host_blocked;
  assign host_write = access_write;
  assign host_bank = table_address[8];
  assign host_word = table_address[7:0];
  assign host_write_data = {table_data_high, access_write_data};

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      carrier_ratio <= '0;
      route <= 16'h8421;
      start_tick <= '0;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_LANE_ENABLE:   lane_enable <= access_write_data[3:0];
        ADDRESS_CARRIER_RATIO: carrier_ratio <= access_write_data[23:0];
        ADDRESS_ROUTE:         route <= access_write_data[15:0];
        ADDRESS_START_TICK:    start_tick <= access_write_data;
        default:               ;
      endcase
    end
  end

  // Table address and high word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= '0;
      table_data_high <= '0;
      table_read_pending <= 1'b0;
    end else begin
      table_read_pending <= read_strobe && table_low;

      if (write_strobe && access_address == ADDRESS_TABLE_ADDRESS) begin
        table_address <= access_write_data[8:0];
      end else if ((write_strobe && table_low) || (read_strobe && table_high)) begin
        table_address[7:0] <= table_address[7:0] + 8'd1;
      end

      if (write_strobe && table_high) begin
        table_data_high <= access_write_data;
      end else if (table_read_pending) begin
        table_data_high <= host_read_data[63:32];
      end
    end
  end

  // Sticky errors and limits. A W1C write never clears a bit raised in its own cycle.
  // Bits 17:14 are the streams' saturation flags, set from the combiner's capture
  // registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
      limits <= '0;
    end else begin
      if (write_strobe && access_address == ADDRESS_ERRORS) begin
        errors <= (errors & ~access_write_data[17:0])
                  | {saturated, mismatch_error, skew_error, frame_error, full_error, empty_error};
      end else begin
        errors <= errors | {saturated, mismatch_error, skew_error, frame_error, full_error, empty_error};
      end

      if (write_strobe && access_address == ADDRESS_LIMITS) begin
        limits <= (limits & ~access_write_data[15:0]) | limit;
      end else begin
        limits <= limits | limit;
      end
    end
  end

  // Read data
  assign status = {10'd0, clip_status, start_pending, swap_pending, loader_owned, loader_owned && loader_owner,
                   loader_playing, aligned, framed, live, running};

  always_comb begin
    case (access_address)
      ADDRESS_ID:              register_data = IDENTITY;
      ADDRESS_LANE_ENABLE:     register_data = {28'd0, lane_enable};
      ADDRESS_CARRIER_RATIO:   register_data = {8'd0, carrier_ratio};
      ADDRESS_ROUTE:           register_data = {16'd0, route};
      ADDRESS_START_TICK:      register_data = start_tick;
      ADDRESS_TABLE_ADDRESS:   register_data = {23'd0, table_address};
      ADDRESS_TABLE_DATA_HIGH: register_data = table_data_high;
      ADDRESS_STATUS:          register_data = status;
      ADDRESS_ERRORS:          register_data = {14'd0, errors};
      ADDRESS_LIMITS:          register_data = {16'd0, limits};
      ADDRESS_SKEW:            register_data = {release_count, 12'd0, skew};
      ADDRESS_TICK_COUNT:      register_data = tick_count;
      ADDRESS_RELEASE_TICK:    register_data = release_tick;
      default:                 register_data = '0;
    endcase
  end

  // Response
  assign access_done = table_read_pending || (access_valid && !(read_strobe && table_low));
  assign access_read_data = table_read_pending ? host_read_data[31:0] : (refused ? 32'd0 : register_data);
  assign access_error = !table_read_pending && refused;

endmodule
