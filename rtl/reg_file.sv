// Register file
module reg_file #(
  parameter int PIPES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_err,

  output logic [11:0]         carrier_enable,
  output logic [11:0]         carrier_start,
  output logic [11:0]         track_enable,
  output logic [64*12-1:0]    base_time,
  output logic [64*12-1:0]    start_time,
  output logic [48*12-1:0]    delay,
  output logic [32*12-1:0]    drift,
  output logic [32*12-1:0]    doppler,
  output logic [16*12-1:0]    doppler_gain,
  output logic [3:0]          gain_d,
  output logic [3:0]          gain_s,
  output logic [3:0]          frame_log2,

  output logic [PIPES-1:0]    tbl_req,
  output logic                tbl_write,
  output logic [7:0]          tbl_addr,
  output logic [31:0]         tbl_wdata,
  input  logic [PIPES-1:0]    tbl_ack,
  input  logic [32*PIPES-1:0] tbl_rdata,

  input  logic                aligned,
  input  logic [3:0]          lane_reset,
  input  logic                align_loss,
  input  logic                deskew_overflow,
  input  logic                frame_good,
  input  logic                frame_error,
  input  logic                ts_error,
  input  logic [3:0]          eb_overflow,
  input  logic                queue_overrun,
  input  logic [11:0]         underrun,
  input  logic [11:0]         late,
  input  logic [11:0]         overrun,

  input  logic                upd_valid,
  input  logic [3:0]          upd_carrier,
  input  logic [47:0]         upd_delay,
  input  logic [31:0]         upd_drift,
  input  logic [31:0]         upd_doppler,

  input  logic                scan_en
);

  localparam int CARRIERS = 12;
  localparam logic [31:0] BLOCK_ID = 32'h5457_4201;
  localparam logic [31:0] BLOCK_CONFIG = {20'd0, 4'(CARRIERS), 4'd0, 4'(PIPES)};

  // Global word numbers (byte address / 4)
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_LOOP_GAIN = 6'h02;
  localparam logic [5:0] WORD_FRAME_LOG2 = 6'h03;
  localparam logic [5:0] WORD_LINK_STATUS = 6'h04;
  localparam logic [5:0] WORD_FIRST_COUNTER = 6'h05;
  localparam logic [5:0] WORD_LAST_COUNTER = 6'h0E;
  localparam logic [5:0] WORD_CARRIER_ENABLE = 6'h10;
  localparam logic [5:0] WORD_TRACK_ENABLE = 6'h11;

  // Carrier word numbers within the carrier's 0x40 bytes
  localparam logic [3:0] WORD_BASE_LO = 4'h0;
  localparam logic [3:0] WORD_BASE_HI = 4'h1;
  localparam logic [3:0] WORD_START_LO = 4'h2;
  localparam logic [3:0] WORD_START_HI = 4'h3;
  localparam logic [3:0] WORD_DELAY_LO = 4'h4;
  localparam logic [3:0] WORD_DELAY_HI = 4'h5;
  localparam logic [3:0] WORD_DRIFT = 4'h6;
  localparam logic [3:0] WORD_DOPPLER = 4'h7;
  localparam logic [3:0] WORD_DOPPLER_GAIN = 4'h8;
  localparam logic [3:0] WORD_UNDERRUN = 4'h9;
  localparam logic [3:0] WORD_LATE = 4'hA;
  localparam logic [3:0] WORD_OVERRUN = 4'hB;
  localparam logic [3:0] WORD_TRACK_DELAY_LO = 4'hC;
  localparam logic [3:0] WORD_TRACK_DELAY_HI = 4'hD;
  localparam logic [3:0] WORD_TRACK_DRIFT = 4'hE;
  localparam logic [3:0] WORD_TRACK_DOPPLER = 4'hF;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    ENABLE_WAIT
  } access_state_t;

  access_state_t state;

  // Latched access
  logic        held_write;
  logic [7:0]  held_index;
  logic [31:0] held_wdata;
  logic [1:0]  held_pipe;

  // Decode the address
  logic        aligned_address;
  logic        global_space;
  logic        carrier_space;
  logic        table_space;
  logic [5:0]  global_word;
  logic [3:0]  carrier_word;
  logic [3:0]  carrier_index;
  logic [1:0]  table_pipe;
  logic        global_known;
  logic        global_read_only;
  logic        carrier_read_only;
  logic        address_error;
  logic        write_error;

  assign aligned_address = reg_addr[1:0] == 2'b00;
  assign global_space = reg_addr[11:8] == 4'h0;
  assign carrier_space = reg_addr[11:10] == 2'b00 && reg_addr[9:8] != 2'b00;
  assign table_space = reg_addr[11:10] != 2'b00;
  assign global_word = reg_addr[7:2];
  assign carrier_word = reg_addr[5:2];
  assign carrier_index = reg_addr[9:6] - 4'd4;
  assign table_pipe = reg_addr[11:10] - 2'd1;

  assign global_known = global_word <= WORD_LAST_COUNTER
                     || global_word == WORD_CARRIER_ENABLE
                     || global_word == WORD_TRACK_ENABLE;
  assign global_read_only = global_word == WORD_ID
                         || global_word == WORD_CONFIG
                         || global_word == WORD_LINK_STATUS;
  assign carrier_read_only = carrier_word >= WORD_TRACK_DELAY_LO;

  assign address_error = !aligned_address
                      || (global_space && !global_known)
                      || (table_space && 32'(table_pipe) >= PIPES);
  assign write_error = reg_write && ((global_space && global_read_only) || (carrier_space && carrier_read_only));

  // Sort accepted accesses by kind
  logic access;
  logic global_write;
  logic carrier_write;
  logic table_access;
  logic enable_write;

  assign access = reg_req && state == IDLE && !address_error && !write_error;
  assign global_write = access && reg_write && global_space;
  assign carrier_write = access && reg_write && carrier_space;
  assign table_access = access && table_space;
  assign enable_write = global_write && global_word == WORD_CARRIER_ENABLE;

  // Global configuration
  logic [11:0] enable_reg;
  logic [11:0] track_reg;
  logic [3:0]  gain_d_reg;
  logic [3:0]  gain_s_reg;
  logic [3:0]  frame_log2_reg;
  logic        enable_load;
  logic [11:0] start_reg;
  logic        global_clock;

  // Gate each register group with its own load condition
  // A leaf gate sits beside its flops, so unlike a root gate it takes the
  // enable in the cycle of the load. Every gate stands open in reset so that
  // its flops also reset on a clock edge, as two-state simulation needs.
  clock_gate u_global_gate (
    .clk     (clk),
    .enable  (global_write || enable_load || start_reg != '0 || !rst_n),
    .scan_en (scan_en),
    .gclk    (global_clock)
  );

  always_ff @(posedge global_clock or negedge rst_n) begin
    if (!rst_n) begin
      track_reg <= '0;
      gain_d_reg <= 4'h4;
      gain_s_reg <= 4'h6;
      frame_log2_reg <= 4'h5;
    end else if (global_write) begin
      if (global_word == WORD_TRACK_ENABLE) begin
        track_reg <= reg_wdata[11:0];
      end
      if (global_word == WORD_LOOP_GAIN) begin
        gain_d_reg <= reg_wdata[3:0];
        gain_s_reg <= reg_wdata[11:8];
      end
      if (global_word == WORD_FRAME_LOG2) begin
        frame_log2_reg <= reg_wdata[3:0];
      end
    end
  end

  // Carrier enable with its start check
  logic        check_trigger;
  logic [3:0]  check_carrier;
  logic [11:0] start_ok;
  logic        check_busy;
  logic        enable_now;
  logic [11:0] enable_value;
  logic [11:0] enable_rising;
  logic        enable_refused;
  logic        check_clock;

  clock_gate u_check_gate (
    .clk     (clk),
    .enable  (carrier_write || check_busy || !rst_n),
    .scan_en (scan_en),
    .gclk    (check_clock)
  );

  reg_start_check u_start_check (
    .clk           (check_clock),
    .rst_n         (rst_n),
    .check_valid   (check_trigger),
    .check_carrier (check_carrier),
    .base_time     (base_time),
    .start_time    (start_time),
    .delay         (delay),
    .start_ok      (start_ok),
    .busy          (check_busy)
  );

  // Recheck a carrier in the cycle after its base, start or delay changes
  always_ff @(posedge check_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_trigger <= 1'b0;
      check_carrier <= '0;
    end else begin
      check_trigger <= carrier_write && carrier_word <= WORD_DELAY_HI;
      if (carrier_write) begin
        check_carrier <= carrier_index;
      end
    end
  end

  // Hold an enable write until the check of an earlier write has settled
  assign enable_now = (enable_write && !check_busy) || (state == ENABLE_WAIT && !check_busy);
  assign enable_value = state == ENABLE_WAIT ? held_wdata[11:0] : reg_wdata[11:0];
  assign enable_rising = enable_value & ~enable_reg;
  assign enable_refused = (enable_rising & ~start_ok) != '0;
  assign enable_load = enable_now && !enable_refused;

  always_ff @(posedge global_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg <= '0;
      start_reg <= '0;
    end else begin
      start_reg <= '0;
      if (enable_load) begin
        enable_reg <= enable_value;
        start_reg <= enable_rising;
      end
    end
  end

  // Carrier registers
  logic [31:0] carrier_read [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic [63:8] base_reg;
    logic [63:0] start_time_reg;
    logic [47:0] delay_reg;
    logic [31:0] drift_reg;
    logic [31:0] doppler_reg;
    logic [15:0] doppler_gain_reg;
    logic [47:0] track_delay_reg;
    logic [31:0] track_drift_reg;
    logic [31:0] track_doppler_reg;
    logic [15:0] underrun_count;
    logic [15:0] late_count;
    logic [15:0] overrun_count;
    logic this_write;
    logic this_update;
    logic counter_clear;
    logic settings_clock;
    logic loop_clock;
    logic counter_clock;

    assign this_write = carrier_write && carrier_index == 4'(c);
    assign this_update = upd_valid && upd_carrier == 4'(c);
    assign counter_clear = this_write && carrier_word >= WORD_UNDERRUN && carrier_word <= WORD_OVERRUN;

    // Gate settings, loop state and counters apart
    clock_gate u_settings_gate (
      .clk     (clk),
      .enable  (this_write || !rst_n),
      .scan_en (scan_en),
      .gclk    (settings_clock)
    );

    clock_gate u_loop_gate (
      .clk     (clk),
      .enable  (start_reg[c] || this_update || !rst_n),
      .scan_en (scan_en),
      .gclk    (loop_clock)
    );

    clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (counter_clear || underrun[c] || late[c] || overrun[c] || !rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    // Configuration written by software
    always_ff @(posedge settings_clock or negedge rst_n) begin
      if (!rst_n) begin
        base_reg <= '0;
        start_time_reg <= '0;
        delay_reg <= '0;
        drift_reg <= '0;
        doppler_reg <= '0;
        doppler_gain_reg <= '0;
      end else if (this_write) begin
        case (carrier_word)
          WORD_BASE_LO: base_reg[31:8] <= reg_wdata[31:8];
          WORD_BASE_HI: base_reg[63:32] <= reg_wdata;
          WORD_START_LO: start_time_reg[31:0] <= reg_wdata;
          WORD_START_HI: start_time_reg[63:32] <= reg_wdata;
          WORD_DELAY_LO: delay_reg[31:0] <= reg_wdata;
          WORD_DELAY_HI: delay_reg[47:32] <= reg_wdata[15:0];
          WORD_DRIFT: drift_reg <= reg_wdata;
          WORD_DOPPLER: doppler_reg <= reg_wdata;
          WORD_DOPPLER_GAIN: doppler_gain_reg <= reg_wdata[15:0];
          default: ;
        endcase
      end
    end

    // Loop state, set at the start and then from every update
    always_ff @(posedge loop_clock or negedge rst_n) begin
      if (!rst_n) begin
        track_delay_reg <= '0;
        track_drift_reg <= '0;
        track_doppler_reg <= '0;
      end else if (start_reg[c]) begin
        track_delay_reg <= delay_reg;
        track_drift_reg <= drift_reg;
        track_doppler_reg <= doppler_reg;
      end else if (this_update) begin
        track_delay_reg <= upd_delay;
        track_drift_reg <= upd_drift;
        track_doppler_reg <= upd_doppler;
      end
    end

    // Per-carrier counters
    reg_counter u_underrun_count (
      .clk       (counter_clock),
      .rst_n     (rst_n),
      .clear     (this_write && carrier_word == WORD_UNDERRUN),
      .increment (underrun[c]),
      .count     (underrun_count)
    );

    reg_counter u_late_count (
      .clk       (counter_clock),
      .rst_n     (rst_n),
      .clear     (this_write && carrier_word == WORD_LATE),
      .increment (late[c]),
      .count     (late_count)
    );

    reg_counter u_overrun_count (
      .clk       (counter_clock),
      .rst_n     (rst_n),
      .clear     (this_write && carrier_word == WORD_OVERRUN),
      .increment (overrun[c]),
      .count     (overrun_count)
    );

    // Select this carrier's read word
    always_comb begin
      case (carrier_word)
        WORD_BASE_LO: carrier_read[c] = {base_reg[31:8], 8'd0};
        WORD_BASE_HI: carrier_read[c] = base_reg[63:32];
        WORD_START_LO: carrier_read[c] = start_time_reg[31:0];
        WORD_START_HI: carrier_read[c] = start_time_reg[63:32];
        WORD_DELAY_LO: carrier_read[c] = delay_reg[31:0];
        WORD_DELAY_HI: carrier_read[c] = {16'd0, delay_reg[47:32]};
        WORD_DRIFT: carrier_read[c] = drift_reg;
        WORD_DOPPLER: carrier_read[c] = doppler_reg;
        WORD_DOPPLER_GAIN: carrier_read[c] = {16'd0, doppler_gain_reg};
        WORD_UNDERRUN: carrier_read[c] = {16'd0, underrun_count};
        WORD_LATE: carrier_read[c] = {16'd0, late_count};
        WORD_OVERRUN: carrier_read[c] = {16'd0, overrun_count};
        WORD_TRACK_DELAY_LO: carrier_read[c] = track_delay_reg[31:0];
        WORD_TRACK_DELAY_HI: carrier_read[c] = {16'd0, track_delay_reg[47:32]};
        WORD_TRACK_DRIFT: carrier_read[c] = track_drift_reg;
        WORD_TRACK_DOPPLER: carrier_read[c] = track_doppler_reg;
      endcase
    end

    assign base_time[64*c +: 64] = {base_reg, 8'd0};
    assign start_time[64*c +: 64] = start_time_reg;
    assign delay[48*c +: 48] = delay_reg;
    assign drift[32*c +: 32] = drift_reg;
    assign doppler[32*c +: 32] = doppler_reg;
    assign doppler_gain[16*c +: 16] = doppler_gain_reg;
  end

  // Global counters, in address order
  logic [9:0]  global_events;
  logic [15:0] global_count [10];

  assign global_events = {queue_overrun, eb_overflow, ts_error, frame_error, frame_good, deskew_overflow, align_loss};

  for (genvar k = 0; k < 10; k++) begin : g_global_counter
    logic clear;
    logic counter_clock;

    assign clear = global_write && global_word == WORD_FIRST_COUNTER + 6'(k);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || global_events[k] || !rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    reg_counter u_count (
      .clk       (counter_clock),
      .rst_n     (rst_n),
      .clear     (clear),
      .increment (global_events[k]),
      .count     (global_count[k])
    );
  end

  // Select the read data
  logic [31:0] global_read;
  logic [31:0] selected_carrier_read;

  always_comb begin
    global_read = '0;
    for (int k = 0; k < 10; k++) begin
      if (global_word == WORD_FIRST_COUNTER + 6'(k)) begin
        global_read = {16'd0, global_count[k]};
      end
    end
    case (global_word)
      WORD_ID: global_read = BLOCK_ID;
      WORD_CONFIG: global_read = BLOCK_CONFIG;
      WORD_LOOP_GAIN: global_read = {20'd0, gain_s_reg, 4'd0, gain_d_reg};
      WORD_FRAME_LOG2: global_read = {28'd0, frame_log2_reg};
      WORD_LINK_STATUS: global_read = {24'd0, lane_reset, 3'd0, aligned};
      WORD_CARRIER_ENABLE: global_read = {20'd0, enable_reg};
      WORD_TRACK_ENABLE: global_read = {20'd0, track_reg};
      default: ;
    endcase
  end

  always_comb begin
    selected_carrier_read = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier_index == 4'(c)) begin
        selected_carrier_read = carrier_read[c];
      end
    end
  end

  // Pick the answer of the waiting pipeline
  logic        table_done;
  logic [31:0] table_read;

  always_comb begin
    table_done = 1'b0;
    table_read = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (held_pipe == 2'(p)) begin
        table_done = tbl_ack[p];
        table_read = tbl_rdata[32*p +: 32];
      end
    end
  end

  // Sequence each access and answer it
  logic access_clock;

  clock_gate u_access_gate (
    .clk     (clk),
    .enable  (reg_req || state != IDLE || reg_ack || !rst_n),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      held_write <= 1'b0;
      held_index <= '0;
      held_wdata <= '0;
      held_pipe <= '0;
      tbl_req <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            held_write <= reg_write;
            held_index <= reg_addr[9:2];
            held_wdata <= reg_wdata;
            held_pipe <= table_pipe;
            if (table_access) begin
              state <= TABLE_WAIT;
              tbl_req <= PIPES'(1) << table_pipe;
            end else if (enable_write && check_busy) begin
              state <= ENABLE_WAIT;
            end else begin
              reg_ack <= 1'b1;
              reg_err <= address_error || write_error || (enable_write && enable_refused);
              reg_rdata <= '0;
              if (access && !reg_write) begin
                reg_rdata <= global_space ? global_read : selected_carrier_read;
              end
            end
          end
        end
        TABLE_WAIT: begin
          if (table_done) begin
            state <= IDLE;
            tbl_req <= '0;
            reg_ack <= 1'b1;
            reg_err <= 1'b0;
            reg_rdata <= held_write ? '0 : table_read;
          end
        end
        ENABLE_WAIT: begin
          if (!check_busy) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_err <= enable_refused;
            reg_rdata <= '0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign tbl_write = held_write;
  assign tbl_addr = held_index;
  assign tbl_wdata = held_wdata;

  assign carrier_enable = enable_reg;
  assign carrier_start = start_reg;
  assign track_enable = track_reg;
  assign gain_d = gain_d_reg;
  assign gain_s = gain_s_reg;
  assign frame_log2 = frame_log2_reg;

endmodule
