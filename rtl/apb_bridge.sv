// APB slave and core handshake
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  // An access is taken on apb_sel alone, so that one already in its enable phase when presetn ends is answered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // Core side handshake state. The four states of an access form a Gray cycle. A core reset jumps to
  // CORE_RESET, which differs from TAKEN in bits 2 and 0 only, so that the jump can never be seen as ANSWER.
  localparam logic [2:0] CORE_IDLE = 3'b000;
  localparam logic [2:0] CORE_TAKEN = 3'b001;
  localparam logic [2:0] CORE_ANSWER = 3'b011;
  localparam logic [2:0] CORE_RELEASE = 3'b010;
  localparam logic [2:0] CORE_RESET = 3'b100;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_CORE,
    APB_REQUEST,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_up;
  logic [2:0]  core_seen;
  logic        core_idle_seen;
  logic        core_answer_seen;
  logic        request_lost;
  logic        raise_request;

  logic [2:0]  core_state;
  logic        request_seen;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // Core reset state as a level into pclk
  // presetn sets it, so that an access in the first cycle after presetn goes on to wait for the core.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // The acknowledge resets to RELEASE so that after presetn a new request waits until the core side is seen idle.
  // An access that reached the core before presetn then completes there and its answer is dropped.
  sync_2ff #(
    .WIDTH       (3),
    .RESET_VALUE (CORE_RELEASE)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_state),
    .q     (core_seen)
  );

  // Decode the core side
  // While the request is up the core can only be seen in IDLE, TAKEN or ANSWER, unless a core reset has dropped it.
  assign core_idle_seen = core_seen == CORE_IDLE;
  assign core_answer_seen = core_seen == CORE_ANSWER;
  assign request_lost = !(core_idle_seen || core_answer_seen || core_seen == CORE_TAKEN);

  // Raise a request only while the core side is seen idle
  assign raise_request = core_up && core_idle_seen
                      && ((apb_state == APB_IDLE && apb_sel) || apb_state == APB_WAIT_CORE);

  // APB side
  // The request is high only in APB_REQUEST, so every way out of that state drops it.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      request <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_sel) begin
            if (!core_up) begin
              apb_state <= APB_DONE;
              apb_ready <= 1'b1;
              apb_slverr <= 1'b1;
            end else if (core_idle_seen) begin
              apb_state <= APB_REQUEST;
              request <= 1'b1;
            end else begin
              apb_state <= APB_WAIT_CORE;
            end
          end
        end
        APB_WAIT_CORE: begin
          if (!core_up) begin
            apb_state <= APB_DONE;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
          end else if (core_idle_seen) begin
            apb_state <= APB_REQUEST;
            request <= 1'b1;
          end
        end
        APB_REQUEST: begin
          if (!core_up || request_lost) begin
            apb_state <= APB_DONE;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
          end else if (core_answer_seen) begin
            apb_state <= APB_DONE;
            apb_ready <= 1'b1;
            apb_slverr <= answer_err;
            apb_rdata <= (answer_err || held_write) ? '0 : answer_rdata;
          end else begin
            request <= 1'b1;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
          apb_ready <= 1'b0;
          apb_slverr <= 1'b0;
          apb_rdata <= '0;
        end
      endcase
    end
  end

  // Hold the access while the request is up. These flops have no reset so that presetn can never change
  // them while the core side is taking them.
  always_ff @(posedge pclk) begin
    if (raise_request) begin
      held_write <= apb_write;
      held_addr <= apb_addr;
      held_wdata <= apb_wdata;
    end
  end

  // Synchronize the request into the core. It resets high so that a request left up across a core reset is never taken.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Core side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_RESET;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_TAKEN;
            reg_req <= 1'b1;
            reg_write <= held_write;
            reg_addr <= held_addr;
            reg_wdata <= held_wdata;
          end
        end
        CORE_TAKEN: begin
          if (reg_ack) begin
            core_state <= CORE_ANSWER;
          end
        end
        CORE_ANSWER: begin
          if (!request_seen) begin
            core_state <= CORE_RELEASE;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the answer. These flops have no reset so that a core reset can never change them while the APB
  // side is taking them.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_TAKEN && reg_ack) begin
      answer_err <= reg_err;
      answer_rdata <= reg_rdata;
    end
  end

endmodule
