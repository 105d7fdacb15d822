// Control units testbench
`timescale 1ns/1ps
module tb_control;

  // Clocks with unrelated periods and phases
  logic pclk = 0;
  logic core_clk = 0;
  always #10.07 pclk = ~pclk;
  initial begin
    #3.3;
    forever #4.0 core_clk = ~core_clk;
  end

  int errors = 0;

  // Resets through the synchronizers that the top uses
  logic presetn_port = 0;
  logic core_rst_port = 0;
  logic presetn;
  logic core_rst_n;

  reset_sync u_pclk_reset (.clk(pclk), .rst_in_n(presetn_port), .test_mode(1'b0), .rst_out_n(presetn));
  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_port), .test_mode(1'b0), .rst_out_n(core_rst_n));

  // APB
  logic [11:0] apb_addr = 0;
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [31:0] apb_wdata = 0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  apb_bridge u_bridge (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  // Register file and its status inputs
  logic [11:0]      carrier_enable;
  logic [11:0]      carrier_start;
  logic [11:0]      track_enable;
  logic [64*12-1:0] base_time;
  logic [64*12-1:0] start_time;
  logic [48*12-1:0] delay;
  logic [32*12-1:0] drift;
  logic [32*12-1:0] doppler;
  logic [16*12-1:0] doppler_gain;
  logic [3:0]       gain_d;
  logic [3:0]       gain_s;
  logic [3:0]       frame_log2;
  logic [1:0]       tbl_req;
  logic             tbl_write;
  logic [7:0]       tbl_addr;
  logic [31:0]      tbl_wdata;
  logic [1:0]       tbl_ack;
  logic [63:0]      tbl_rdata;
  logic             aligned = 0;
  logic [3:0]       lane_reset = 0;
  logic [45:0]      events = '0;

  logic             upd_valid;
  logic [3:0]       upd_carrier;
  logic [47:0]      upd_delay;
  logic [31:0]      upd_drift;
  logic [31:0]      upd_doppler;
  logic [31:0]      upd_corr;
  logic             loop_busy;

  reg_file #(.PIPES(2)) u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .carrier_enable  (carrier_enable),
    .carrier_start   (carrier_start),
    .track_enable    (track_enable),
    .base_time       (base_time),
    .start_time      (start_time),
    .delay           (delay),
    .drift           (drift),
    .doppler         (doppler),
    .doppler_gain    (doppler_gain),
    .gain_d          (gain_d),
    .gain_s          (gain_s),
    .frame_log2      (frame_log2),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .aligned         (aligned),
    .lane_reset      (lane_reset),
    .align_loss      (events[0]),
    .deskew_overflow (events[1]),
    .frame_good      (events[2]),
    .frame_error     (events[3]),
    .ts_error        (events[4]),
    .eb_overflow     (events[8:5]),
    .queue_overrun   (events[9]),
    .underrun        (underrun_events),
    .late            (late_events),
    .overrun         (overrun_events),
    .upd_valid       (upd_valid),
    .upd_carrier     (upd_carrier),
    .upd_delay       (upd_delay),
    .upd_drift       (upd_drift),
    .upd_doppler     (upd_doppler),
    .scan_en         (1'b0)
  );

  logic [11:0] underrun_events;
  logic [11:0] late_events;
  logic [11:0] overrun_events;
  always_comb begin
    for (int c = 0; c < 12; c++) begin
      underrun_events[c] = events[10 + 3 * c];
      late_events[c] = events[11 + 3 * c];
      overrun_events[c] = events[12 + 3 * c];
    end
  end

  int table_extra_wait = 0;
  int table_errors [2];
  int table_accesses [2];
  for (genvar p = 0; p < 2; p++) begin : g_table
    tb_table_model #(.SEED(p + 7)) u_table (
      .clk       (core_clk),
      .extra_wait(table_extra_wait),
      .tbl_req   (tbl_req[p]),
      .tbl_write (tbl_write),
      .tbl_addr  (tbl_addr),
      .tbl_wdata (tbl_wdata),
      .tbl_ack   (tbl_ack[p]),
      .tbl_rdata (tbl_rdata[32*p +: 32]),
      .errors    (table_errors[p]),
      .accesses  (table_accesses[p])
    );
  end

  // Tracking loop
  logic [63:0] air_time = 64'h0000_1000_0000_0000;
  logic        ts_valid = 0;
  logic [3:0]  ts_carrier = 0;
  logic [63:0] ts_value = 0;

  tracking_loop u_loop (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .air_time       (air_time),
    .ts_valid       (ts_valid),
    .ts_carrier     (ts_carrier),
    .ts_value       (ts_value),
    .carrier_enable (carrier_enable),
    .carrier_start  (carrier_start),
    .delay          (delay),
    .drift          (drift),
    .doppler        (doppler),
    .doppler_gain   (doppler_gain),
    .gain_d         (gain_d),
    .gain_s         (gain_s),
    .frame_log2     (frame_log2),
    .upd_valid      (upd_valid),
    .upd_carrier    (upd_carrier),
    .upd_delay      (upd_delay),
    .upd_drift      (upd_drift),
    .upd_doppler    (upd_doppler),
    .upd_corr       (upd_corr),
    .busy           (loop_busy),
    .scan_en        (1'b0)
  );

  // Air time advances about one core cycle in Tc, or stands still while headers are sent
  bit air_hold = 0;

  always @(posedge core_clk) begin
    #1;
    if (!air_hold) air_time = air_time + 16;
  end

  // Register file driven directly, for cases the bridge cannot make
  logic        direct_req = 0;
  logic        direct_write = 0;
  logic [11:0] direct_addr = 0;
  logic [31:0] direct_wdata = 0;
  logic        direct_ack;
  logic [31:0] direct_rdata;
  logic        direct_err;
  logic [11:0] direct_enable;
  logic [11:0] direct_start;
  logic [1:0]  direct_tbl_req;
  logic        direct_tbl_write;
  logic [7:0]  direct_tbl_addr;
  logic [31:0] direct_tbl_wdata;
  logic [1:0]  direct_tbl_ack;
  logic [63:0] direct_tbl_rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  reg_file #(.PIPES(2)) u_direct_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reg_req         (direct_req),
    .reg_write       (direct_write),
    .reg_addr        (direct_addr),
    .reg_wdata       (direct_wdata),
    .reg_ack         (direct_ack),
    .reg_rdata       (direct_rdata),
    .reg_err         (direct_err),
    .carrier_enable  (direct_enable),
    .carrier_start   (direct_start),
    .track_enable    (),
    .base_time       (),
    .start_time      (),
    .delay           (),
    .drift           (),
    .doppler         (),
    .doppler_gain    (),
    .gain_d          (),
    .gain_s          (),
    .frame_log2      (),
    .tbl_req         (direct_tbl_req),
    .tbl_write       (direct_tbl_write),
    .tbl_addr        (direct_tbl_addr),
    .tbl_wdata       (direct_tbl_wdata),
    .tbl_ack         (direct_tbl_ack),
    .tbl_rdata       (direct_tbl_rdata),
    .aligned         (1'b0),
    .lane_reset      (4'd0),
    .align_loss      (1'b0),
    .deskew_overflow (1'b0),
    .frame_good      (1'b0),
    .frame_error     (1'b0),
    .ts_error        (1'b0),
    .eb_overflow     (4'd0),
    .queue_overrun   (1'b0),
    .underrun        (12'd0),
    .late            (12'd0),
    .overrun         (12'd0),
    .upd_valid       (1'b0),
    .upd_carrier     (4'd0),
    .upd_delay       (48'd0),
    .upd_drift       (32'd0),
    .upd_doppler     (32'd0),
    .scan_en         (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int direct_table_errors [2];
  int direct_table_accesses [2];
  for (genvar p = 0; p < 2; p++) begin : g_direct_table
    tb_table_model #(.SEED(p + 11)) u_table (
      .clk       (core_clk),
      .extra_wait(0),
      .tbl_req   (direct_tbl_req[p]),
      .tbl_write (direct_tbl_write),
      .tbl_addr  (direct_tbl_addr),
      .tbl_wdata (direct_tbl_wdata),
      .tbl_ack   (direct_tbl_ack[p]),
      .tbl_rdata (direct_tbl_rdata[32*p +: 32]),
      .errors    (direct_table_errors[p]),
      .accesses  (direct_table_accesses[p])
    );
  end

  // No update without a header
  int loop_updates = 0;
  int headers_sent = 0;
  logic [3:0]  seen_carrier;
  logic [47:0] seen_delay;
  logic [31:0] seen_drift;
  logic [31:0] seen_doppler;

  always @(posedge core_clk) begin
    if (upd_valid) begin
      loop_updates++;
      seen_carrier = upd_carrier;
      seen_delay = upd_delay;
      seen_drift = upd_drift;
      seen_doppler = upd_doppler;
      if (loop_updates > headers_sent) begin
        $display("ERROR loop update for carrier %0d without a header", upd_carrier);
        errors++;
      end
    end
  end

  // Event pulses, with hits on the cycle of a clearing write
  logic [45:0] pulse_level = '0;
  logic [45:0] clear_armed = '0;

  function automatic logic [11:0] event_address(int index);
    if (index < 10) return 12'h014 + 12'(4 * index);
    return 12'h124 + 12'(64 * ((index - 10) / 3)) + 12'(4 * ((index - 10) % 3));
  endfunction

  always @(posedge core_clk) begin
    logic [45:0] hits;
    #1;
    hits = '0;
    for (int i = 0; i < 46; i++) begin
      if (clear_armed[i] && reg_req && reg_write && reg_addr == event_address(i)) hits[i] = 1;
    end
    events = pulse_level | hits;
  end

  task automatic pulse_event(int index, int count);
    repeat (count) begin
      @(negedge core_clk);
      pulse_level[index] = 1;
      @(negedge core_clk);
      pulse_level[index] = 0;
    end
  endtask

  // Handshake monitors
  int reg_requests = 0;
  int reg_answers = 0;
  int outstanding = 0;
  logic last_req = 0;
  logic last_ack = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding = 0;
    end else begin
      if (reg_req) begin
        reg_requests++;
        outstanding++;
      end
      if (reg_ack) begin
        reg_answers++;
        outstanding--;
      end
      if (reg_req && last_req) begin
        $display("ERROR reg_req high for two cycles");
        errors++;
      end
      if (reg_ack && last_ack) begin
        $display("ERROR reg_ack high for two cycles");
        errors++;
      end
      if (outstanding < 0) begin
        $display("ERROR reg_ack without a request");
        errors++;
        outstanding = 0;
      end
      if (outstanding > 1) begin
        $display("ERROR second reg_req before the answer");
        errors++;
        outstanding = 1;
      end
    end
    last_req = reg_req;
    last_ack = reg_ack;
  end

  // Start pulses: one cycle, only on rising enable bits
  logic [11:0] enable_before = 0;
  int          start_pulses = 0;
  logic [11:0] start_seen = 0;
  always @(posedge core_clk) begin
    if (carrier_start != 0) begin
      start_pulses++;
      start_seen = start_seen | carrier_start;
      if ((carrier_start & ~(carrier_enable & ~enable_before)) != 0) begin
        $display("ERROR carrier_start %03h without a rising enable (%03h to %03h)", carrier_start, enable_before,
                 carrier_enable);
        errors++;
      end
    end
    if ((carrier_enable & ~enable_before & ~carrier_start) != 0) begin
      $display("ERROR enable rose without carrier_start");
      errors++;
    end
    enable_before = carrier_enable;
  end

  // No unknown control values once out of reset
  always @(posedge core_clk) begin
    if (core_rst_n && presetn) begin
      if ($isunknown({reg_req, reg_ack, upd_valid, carrier_enable, carrier_start, track_enable, tbl_req, loop_busy,
                      direct_ack, gain_d, gain_s, frame_log2})) begin
        $display("ERROR unknown control value in the core");
        errors++;
      end
      if (reg_req && $isunknown({reg_write, reg_addr, reg_wdata})) begin
        $display("ERROR unknown request fields");
        errors++;
      end
      if (reg_ack && $isunknown({reg_rdata, reg_err})) begin
        $display("ERROR unknown answer fields");
        errors++;
      end
      if (upd_valid && $isunknown({upd_carrier, upd_delay, upd_drift, upd_doppler, upd_corr})) begin
        $display("ERROR unknown update fields");
        errors++;
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn && $isunknown({apb_ready, apb_slverr, apb_rdata})) begin
      $display("ERROR unknown APB output");
      errors++;
    end
  end

  // APB outputs never answer without an access
  always @(posedge pclk) begin
    if (presetn && apb_ready && !apb_sel) begin
      $display("ERROR apb_ready without apb_sel");
      errors++;
    end
  end

  // APB master
  int latency_min = 1000;
  int latency_max = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output int cycles);
    int n;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    n = 1;
    @(posedge pclk);
    #1;
    apb_enable = 1;
    n = 2;
    while (!apb_ready) begin
      @(posedge pclk);
      #1;
      n++;
      if (n > 400) begin
        $display("ERROR APB access to %03h never ended", addr);
        errors++;
        $fatal(1, "hung");
      end
    end
    rdata = apb_rdata;
    err = apb_slverr;
    cycles = n;
    @(posedge pclk);
    #1;
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic apb_idle(int count);
    repeat (count) begin
      @(posedge pclk);
      #1;
    end
  endtask

  task automatic apb_write_check(logic [11:0] addr, logic [31:0] data, bit expect_err);
    logic [31:0] rdata;
    bit err;
    int cycles;
    apb_idle(1);
    apb_transfer(1, addr, data, rdata, err, cycles);
    if (err !== expect_err) begin
      $display("ERROR write %03h = %08h: slverr %0d, expected %0d", addr, data, err, expect_err);
      errors++;
    end
    if (rdata != 0) begin
      $display("ERROR write %03h returned read data %08h", addr, rdata);
      errors++;
    end
    if (cycles - 1 < latency_min) latency_min = cycles - 1;
    if (cycles - 1 > latency_max) latency_max = cycles - 1;
  endtask

  task automatic apb_read_check(logic [11:0] addr, logic [31:0] expected, bit expect_err);
    logic [31:0] rdata;
    bit err;
    int cycles;
    apb_idle(1);
    apb_transfer(0, addr, 0, rdata, err, cycles);
    if (err !== expect_err || rdata !== (expect_err ? 32'd0 : expected)) begin
      $display("ERROR read %03h = %08h slverr %0d, expected %08h slverr %0d", addr, rdata, err,
               expect_err ? 32'd0 : expected, expect_err);
      errors++;
    end
    if (cycles - 1 < latency_min) latency_min = cycles - 1;
    if (cycles - 1 > latency_max) latency_max = cycles - 1;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    int cycles;
    apb_idle(1);
    apb_transfer(0, addr, 0, data, err, cycles);
    if (err) begin
      $display("ERROR read %03h gave slverr", addr);
      errors++;
    end
  endtask

  function automatic logic [11:0] carrier_reg(int c, int offset);
    return 12'h100 + 12'(64 * c) + 12'(offset);
  endfunction

  // Direct register port
  task automatic direct_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                               output bit err, output int cycles);
    @(negedge core_clk);
    direct_req = 1;
    direct_write = write;
    direct_addr = addr;
    direct_wdata = wdata;
    @(negedge core_clk);
    direct_req = 0;
    direct_addr = 12'hFFF;
    direct_wdata = 32'hBAD0_BAD0;
    cycles = 1;
    while (!direct_ack) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 100) $fatal(1, "direct access hung");
    end
    rdata = direct_rdata;
    err = direct_err;
    @(negedge core_clk);
    if (direct_ack) begin
      $display("ERROR direct reg_ack longer than one cycle");
      errors++;
    end
  endtask

  `include "tb_control_tests.svh"

endmodule
