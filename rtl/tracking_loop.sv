// Tracking loop
module tracking_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      air_time,
  input  logic             ts_valid,
  input  logic [3:0]       ts_carrier,
  input  logic [63:0]      ts_value,
  input  logic [11:0]      carrier_enable,
  input  logic [11:0]      carrier_start,
  input  logic [48*12-1:0] delay,
  input  logic [32*12-1:0] drift,
  // The loop recomputes f from s at every header, so the Doppler register is never read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32*12-1:0] doppler,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [16*12-1:0] doppler_gain,
  input  logic [3:0]       gain_d,
  input  logic [3:0]       gain_s,
  input  logic [3:0]       frame_log2,
  output logic             upd_valid,
  output logic [3:0]       upd_carrier,
  output logic [47:0]      upd_delay,
  output logic [31:0]      upd_drift,
  output logic [31:0]      upd_doppler,
  output logic [31:0]      upd_corr,
  output logic             busy,
  input  logic             scan_en
);

  localparam int CARRIERS = 12;

  // History word k of carrier c is row 16c + k. The state of carrier c is row 192 + 2c (d, count, slot) and
  // row 193 + 2c (s).
  localparam logic [7:0] STATE_ROW_BASE = 8'd192;
  localparam int COUNT_LSB = 48;
  localparam int SLOT_LSB = 56;

  // Latency margin of 2,048 Tc, twice the read lead
  localparam logic signed [49:0] LATENCY_MARGIN = 50'sd2048;

  // Correction limit of 64 Tc, in 2^-16 Tc
  localparam logic signed [39:0] CORRECTION_LIMIT = 40'sd4194304;

  localparam logic [4:0] HISTORY_FULL = 5'd16;
  localparam logic [4:0] INIT_LAST = 5'd17;
  localparam logic [4:0] UPDATE_LAST = 5'd10;

  typedef enum logic [1:0] {
    IDLE,
    INIT,
    UPDATE
  } loop_state_t;

  loop_state_t state;
  logic [4:0]  step;

  // Measure the latency against the air time of the cycle the header is seen
  logic               header_enabled;
  logic signed [63:0] latency_wide;
  logic signed [31:0] latency;

  assign header_enabled = (carrier_enable & (12'd1 << ts_carrier)) != '0;
  assign latency_wide = signed'(air_time - ts_value);

  always_comb begin
    if (latency_wide[63:31] == '0 || latency_wide[63:31] == '1) begin
      latency = latency_wide[31:0];
    end else if (latency_wide[63]) begin
      latency = 32'sh8000_0000;
    end else begin
      latency = 32'sh7FFF_FFFF;
    end
  end

  // Header queue
  logic        head_valid;
  logic        head_live;
  logic [3:0]  head_carrier;
  logic [31:0] head_latency;
  logic        pop;

  tracking_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (ts_valid && header_enabled),
    .push_carrier (ts_carrier),
    .push_latency (latency),
    .pop          (pop),
    .kill         (carrier_start),
    .head_valid   (head_valid),
    .head_live    (head_live),
    .head_carrier (head_carrier),
    .head_latency (head_latency),
    .scan_en      (scan_en)
  );

  // Choose the next init or update
  logic [11:0] init_pending;
  logic [11:0] init_taken;
  logic        head_enabled;
  logic        head_waits_init;
  logic        head_drop;
  logic        begin_update;
  logic        begin_init;
  logic [3:0]  init_choice;
  logic [3:0]  lowest_pending;

  assign head_enabled = (carrier_enable & (12'd1 << head_carrier)) != '0;
  assign head_waits_init = (init_pending & (12'd1 << head_carrier)) != '0;
  assign head_drop = state == IDLE && head_valid && (!head_live || !head_enabled);
  assign begin_update = state == IDLE && head_valid && head_live && head_enabled && !head_waits_init;
  assign begin_init = state == IDLE && ((head_valid && head_live && head_enabled && head_waits_init)
                                        || (!head_valid && init_pending != '0));
  assign pop = head_drop || begin_update;

  always_comb begin
    lowest_pending = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (init_pending[c]) begin
        lowest_pending = 4'(c);
      end
    end
  end

  // Initialize the head's carrier first so that its header does not wait behind other starts
  assign init_choice = head_valid ? head_carrier : lowest_pending;
  assign init_taken = begin_init ? (12'd1 << init_choice) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= '0;
    end else begin
      init_pending <= (init_pending & ~init_taken) | carrier_start;
    end
  end

  // Working registers
  logic [3:0]         carrier;
  logic signed [31:0] measured;
  logic signed [15:0] gain;
  logic signed [47:0] delay_state;
  logic [4:0]         count;
  logic [3:0]         slot;
  logic signed [31:0] drift_state;
  logic signed [31:0] error;
  logic signed [31:0] measured_old;
  logic signed [31:0] correction_limited;
  logic signed [31:0] drift_measured;
  logic signed [31:0] drift_step;
  logic signed [31:0] drift_new;
  logic signed [32:0] product_low;
  logic signed [47:0] delay_new;
  logic signed [31:0] doppler_new;

  logic signed [15:0] head_gain;
  logic signed [47:0] init_delay;
  logic signed [31:0] init_drift;

  always_comb begin
    head_gain = '0;
    init_delay = '0;
    init_drift = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (head_carrier == 4'(c)) begin
        head_gain = doppler_gain[16*c +: 16];
      end
      if (carrier == 4'(c)) begin
        init_delay = delay[48*c +: 48];
        init_drift = drift[32*c +: 32];
      end
    end
  end

  // History memory
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [7:0]  state_row;
  // The state word leaves bits 63:60 and 55:53 spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] memory_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign state_row = STATE_ROW_BASE + {3'd0, carrier, 1'b0};

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_addr = state_row;
    memory_wdata = '0;
    if (state == INIT) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      if (step == 5'd0) begin
        memory_wdata = {16'd0, init_delay};
      end else if (step == 5'd1) begin
        memory_addr = state_row + 8'd1;
        memory_wdata = {32'd0, init_drift};
      end else begin
        memory_addr = {carrier, 4'(step - 5'd2)};
      end
    end else if (state == UPDATE) begin
      case (step)
        5'd0: begin
          memory_enable = 1'b1;
        end
        5'd1: begin
          memory_enable = 1'b1;
          memory_addr = state_row + 8'd1;
        end
        5'd2: begin
          memory_enable = 1'b1;
          memory_addr = {carrier, slot};
        end
        5'd3: begin
          memory_enable = 1'b1;
          memory_write = 1'b1;
          memory_addr = {carrier, slot};
          memory_wdata = {32'd0, measured};
        end
        5'd9: begin
          memory_enable = 1'b1;
          memory_write = 1'b1;
          memory_wdata = {4'd0, slot + 4'd1, 3'd0, (count == HISTORY_FULL) ? count : count + 5'd1, delay_new};
        end
        5'd10: begin
          memory_enable = 1'b1;
          memory_write = 1'b1;
          memory_addr = state_row + 8'd1;
          memory_wdata = {32'd0, drift_new};
        end
        default: ;
      endcase
    end
  end

  sram_256x64 u_history (
    .clk   (clk),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // Update arithmetic, one register stage per step
  logic signed [49:0] error_wide;
  logic signed [41:0] error_shifted;
  logic signed [39:0] correction;
  logic signed [32:0] latency_change;
  logic signed [48:0] latency_change_scaled;
  logic signed [48:0] latency_change_shifted;
  logic signed [32:0] drift_difference;
  logic signed [47:0] drift_advance;
  logic signed [47:0] delay_sum;
  logic signed [16:0] multiplier_drift;
  logic signed [32:0] product;

  assign error_wide = ((50'(measured) + LATENCY_MARGIN) <<< 16) - 50'(delay_state);
  assign error_shifted = 42'(error_wide >>> 8);
  assign correction = (40'(error) <<< 8) >>> gain_d;
  assign latency_change = 33'(measured) - 33'(measured_old);
  assign latency_change_scaled = 49'(latency_change) <<< 16;
  assign latency_change_shifted = latency_change_scaled >>> (5'd4 + 5'(frame_log2));
  assign drift_difference = 33'(drift_measured) - 33'(drift_state);
  assign drift_advance = 48'(drift_new) <<< frame_log2;

  // Advance d by the limited correction, the one the pipeline applies, so that d matches the pipeline's delay
  assign delay_sum = delay_state + drift_advance + 48'(correction_limited);

  // One 17 by 16 multiplier takes the low half of s in step 7 and the high half in step 8
  assign multiplier_drift = step == 5'd7 ? signed'({1'b0, drift_new[15:0]}) : 17'(signed'(drift_new[31:16]));
  assign product = multiplier_drift * gain;

  // Gate the working registers by the step that loads them
  // Every gate stands open in reset so that its flops also reset on a clock
  // edge, as two-state simulation needs.
  logic       head_clock;
  logic [8:1] step_clock;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (begin_update || begin_init || !rst_n),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  for (genvar k = 1; k <= 8; k++) begin : g_step
    clock_gate u_gate (
      .clk     (clk),
      .enable  ((state == UPDATE && step == 5'(k)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (step_clock[k])
    );
  end

  // Take the head's header, or the carrier to initialize
  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
      measured <= '0;
      gain <= '0;
    end else begin
      if (begin_update) begin
        carrier <= head_carrier;
        measured <= head_latency;
        gain <= head_gain;
      end
      if (begin_init) begin
        carrier <= init_choice;
      end
    end
  end

  // Take d, count and slot from the state word
  always_ff @(posedge step_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      delay_state <= '0;
      count <= '0;
      slot <= '0;
    end else begin
      delay_state <= memory_rdata[47:0];
      count <= memory_rdata[COUNT_LSB +: 5];
      slot <= memory_rdata[SLOT_LSB +: 4];
    end
  end

  // Take s and form the error against d
  always_ff @(posedge step_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      drift_state <= '0;
      error <= '0;
    end else begin
      drift_state <= memory_rdata[31:0];
      if (error_shifted[41:31] == '0 || error_shifted[41:31] == '1) begin
        error <= error_shifted[31:0];
      end else if (error_shifted[41]) begin
        error <= 32'sh8000_0000;
      end else begin
        error <= 32'sh7FFF_FFFF;
      end
    end
  end

  // Take the latency of 16 headers ago and limit the correction
  always_ff @(posedge step_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      measured_old <= '0;
      correction_limited <= '0;
    end else begin
      measured_old <= memory_rdata[31:0];
      if (correction > CORRECTION_LIMIT) begin
        correction_limited <= 32'(CORRECTION_LIMIT);
      end else if (correction < -CORRECTION_LIMIT) begin
        correction_limited <= 32'(-CORRECTION_LIMIT);
      end else begin
        correction_limited <= 32'(correction);
      end
    end
  end

  // Scale the latency change to a drift and saturate it
  always_ff @(posedge step_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      drift_measured <= '0;
    end else if (latency_change_shifted[48:31] == '0 || latency_change_shifted[48:31] == '1) begin
      drift_measured <= latency_change_shifted[31:0];
    end else if (latency_change_shifted[48]) begin
      drift_measured <= 32'sh8000_0000;
    end else begin
      drift_measured <= 32'sh7FFF_FFFF;
    end
  end

  always_ff @(posedge step_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      drift_step <= '0;
    end else begin
      drift_step <= 32'(drift_difference >>> gain_s);
    end
  end

  // Run the drift loop only once 16 latencies are held. The new s lies between s and the saturated s_meas,
  // so the 32-bit sum is exact and its saturation can never trigger.
  always_ff @(posedge step_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      drift_new <= '0;
    end else if (count == HISTORY_FULL) begin
      drift_new <= drift_state + drift_step;
    end else begin
      drift_new <= drift_state;
    end
  end

  always_ff @(posedge step_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
    end else begin
      product_low <= product;
    end
  end

  // The product stays within 47 bits, so its saturation to 32 bits can never trigger
  always_ff @(posedge step_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      delay_new <= '0;
      doppler_new <= '0;
    end else begin
      delay_new <= delay_sum;
      doppler_new <= 32'(product) + 32'(product_low >>> 16);
    end
  end

  // Step through the init or update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (begin_init) begin
            state <= INIT;
          end else if (begin_update) begin
            state <= UPDATE;
          end
        end
        INIT: begin
          step <= step + 5'd1;
          if (step == INIT_LAST) begin
            state <= IDLE;
          end
        end
        UPDATE: begin
          step <= step + 5'd1;
          if (step == UPDATE_LAST) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Publish the update unless the carrier stopped or started again meanwhile
  logic carrier_live;

  assign carrier_live = ((carrier_enable & ~init_pending & ~carrier_start) & (12'd1 << carrier)) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= state == UPDATE && step == UPDATE_LAST && carrier_live;
    end
  end

  assign upd_carrier = carrier;
  assign upd_delay = delay_new;
  assign upd_drift = drift_new;
  assign upd_doppler = doppler_new;
  assign upd_corr = correction_limited;

  assign busy = head_valid || state != IDLE || init_pending != '0 || upd_valid;

endmodule
