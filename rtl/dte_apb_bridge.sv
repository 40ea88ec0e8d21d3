// APB3 slave on pclk that passes one access at a time to the register file on
// core_clk over a four-phase handshake. The pclk side captures the access at its
// setup phase and raises request, and the core side captures it, runs it and
// raises acknowledge with the response held in registers. Acknowledge resets to
// its idle level, so a core reset never completes an access by mistake, and the
// pclk side abandons the access with PSLVERR once its copy of the core reset
// shows the core in reset.
module dte_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        core_ready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        apb_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        access_start;
  logic        reset_ended;
  logic        core_busy;

  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [31:0] response_data;
  logic        response_error;

  // The reset synchronizer releases the slave two edges after presetn, so the
  // setup phase of an access in the first cycle after presetn is missed. The
  // slave therefore also takes an access phase in its first cycle out of reset.
  assign access_start = apb_state == APB_IDLE && apb_psel && (!apb_penable || reset_ended);

  // Held request, no reset
  always_ff @(posedge pclk) begin
    if (access_start && core_ready) begin
      held_address <= apb_paddr;
      held_write <= apb_pwrite;
      held_write_data <= apb_pwdata;
    end
  end

  // APB side
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      reset_ended <= 1'b1;
    end else begin
      reset_ended <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      // Core reset drops a pending request in every state, so that the core side never runs a
      // request left over from before it. An access phase that is under way ends with PSLVERR below.
      if (!core_ready) begin
        request <= 1'b0;
      end

      case (apb_state)
        APB_IDLE: begin
          if (access_start && !core_ready) begin
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_DONE;
          end else if (access_start && !acknowledge_seen) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end else if (access_start) begin
            apb_state <= APB_REQUEST;
          end
        end

        APB_REQUEST: begin
          if (!core_ready) begin
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_DONE;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (!core_ready) begin
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_DONE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            apb_prdata <= response_data;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_state <= APB_DONE;
          end
        end

        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Handshake synchronizers
  dte_sync u_req_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (request),
    .q    (request_seen)
  );

  dte_sync u_ack_sync (
    .clk  (pclk),
    .rst_n(apb_reset_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // Captured access and response, no reset
  always_ff @(posedge core_clk) begin
    if (request_seen && !acknowledge && !core_busy) begin
      access_address <= held_address;
      access_write <= held_write;
      access_write_data <= held_write_data;
    end

    if (core_busy && access_done) begin
      response_data <= access_read_data;
      response_error <= access_error;
    end
  end

  // Core side. The copy of presetn clears it synchronously, because the copy
  // changes on core_clk edges and must not drive asynchronous resets.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!apb_ready) begin
      access_valid <= 1'b0;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= request_seen && !acknowledge && !core_busy;

      if (request_seen && !acknowledge && !core_busy) begin
        core_busy <= 1'b1;
      end else if (core_busy && access_done) begin
        core_busy <= 1'b0;
      end

      if (core_busy && access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
