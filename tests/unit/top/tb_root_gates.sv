// Root clock gates and their drain counts
`timescale 1ns/1ps
module tb_root_gates;

  localparam int     PIPES        = 2;
  localparam int     DRAIN_CYCLES = 24;
  localparam int     ALIGN_EVERY  = 48;
  localparam longint START_TC     = 40000;
  localparam int     GATES        = 3 + PIPES;

  localparam logic [17:0] WORD_SKIP  = {2'b11, 16'h1C1C};
  localparam logic [17:0] WORD_ALIGN = {2'b11, 16'h7C7C};

  localparam logic [11:0] REG_LINK_STATUS    = 12'h010;
  localparam logic [11:0] REG_CARRIER_ENABLE = 12'h040;
  localparam logic [11:0] CAR_BASE_LO        = 12'h00;
  localparam logic [11:0] CAR_BASE_HI        = 12'h04;
  localparam logic [11:0] CAR_START_LO       = 12'h08;
  localparam logic [11:0] CAR_START_HI       = 12'h0C;

  // Clocks, with one recovered clock for all four lanes
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic pclk = 1'b0;

  always #4.0 core_clk = ~core_clk;
  always #4.0685 rx_clk = ~rx_clk;
  always #10.0 pclk = ~pclk;

  // Ports
  logic                rst_n = 1'b0;
  logic [63:0]         air_time = '0;
  logic [17:0]         lane_word = '0;
  logic [32*PIPES-1:0] dfe_iq;
  logic [4*PIPES-1:0]  dfe_tag;
  logic [PIPES-1:0]    dfe_valid;
  logic [11:0]         apb_addr = '0;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [31:0]         apb_wdata = '0;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  logic [12:0]         scan_out;

  twb dut (
    .rx_clk0    (rx_clk),
    .rx0_rst_n  (rst_n),
    .rx0_data   (lane_word[15:0]),
    .rx0_k      (lane_word[17:16]),
    .rx_clk1    (rx_clk),
    .rx1_rst_n  (rst_n),
    .rx1_data   (lane_word[15:0]),
    .rx1_k      (lane_word[17:16]),
    .rx_clk2    (rx_clk),
    .rx2_rst_n  (rst_n),
    .rx2_data   (lane_word[15:0]),
    .rx2_k      (lane_word[17:16]),
    .rx_clk3    (rx_clk),
    .rx3_rst_n  (rst_n),
    .rx3_data   (lane_word[15:0]),
    .rx3_k      (lane_word[17:16]),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .air_time   (air_time),
    .dfe_iq     (dfe_iq),
    .dfe_tag    (dfe_tag),
    .dfe_valid  (dfe_valid),
    .pclk       (pclk),
    .presetn    (rst_n),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (13'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $realtime, message);
  endfunction

  // Air time, 15.72864 Tc per core cycle
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    air_time <= 64'd1_000_000 + 64'((cycle * 1572864) / 100000);
  end

  // Lane stream of skip words, with an alignment column every ALIGN_EVERY words while markers are on
  bit markers = 1'b1;
  int since_align = ALIGN_EVERY;

  always @(posedge rx_clk) begin
    #0.5;
    if (markers && since_align >= ALIGN_EVERY) begin
      lane_word = WORD_ALIGN;
      since_align = 0;
    end else begin
      lane_word = WORD_SKIP;
      since_align++;
    end
  end

  // Root gate requests, enables and clocks
  logic [GATES-1:0] want;
  logic [GATES-1:0] enable;
  logic [GATES-1:0] gated_clock;
  string            gate_name [GATES];

  assign want[0] = dut.want_deskew;
  assign want[1] = dut.want_window;
  assign want[2] = dut.want_track;
  assign enable[0] = dut.gate_deskew_enable;
  assign enable[1] = dut.gate_window_enable;
  assign enable[2] = dut.gate_track_enable;
  assign gated_clock[0] = dut.clk_deskew;
  assign gated_clock[1] = dut.clk_window;
  assign gated_clock[2] = dut.clk_track;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    assign want[3 + pipe] = dut.g_pipe[pipe].want;
    assign enable[3 + pipe] = dut.g_pipe[pipe].gate_enable;
    assign gated_clock[3 + pipe] = dut.g_pipe[pipe].clk_pipe;
  end

  initial begin
    gate_name[0] = "deskew and parser";
    gate_name[1] = "window buffer";
    gate_name[2] = "tracking loop";
    for (int pipe = 0; pipe < PIPES; pipe++) gate_name[3 + pipe] = $sformatf("pipeline %0d", pipe);
  end

  // Reference drain counts, compared with each enable in the middle of every core cycle
  int drain [GATES];
  bit expected [GATES];
  int closed_cycles [GATES];
  int closings [GATES];
  always @(negedge core_clk) begin
    if (!dut.rst_core_n) begin
      for (int g = 0; g < GATES; g++) begin
        drain[g] = 0;
        expected[g] = 1'b1;
      end
    end else begin
      for (int g = 0; g < GATES; g++) begin
        if (enable[g] !== expected[g]) begin
          fail($sformatf("%s gate enable %b, expected %b (drain %0d)", gate_name[g], enable[g], expected[g],
                         drain[g]));
        end
        if (!enable[g]) closed_cycles[g]++;
        if (expected[g] && !(want[g] || drain[g] != 0)) closings[g]++;
        expected[g] = want[g] || drain[g] != 0;
        drain[g] = want[g] ? DRAIN_CYCLES : (drain[g] != 0 ? drain[g] - 1 : 0);
      end
    end
  end

  // Gated clock edges, counted while idle
  int idle_edges [GATES];
  bit counting = 1'b0;

  for (genvar g = 0; g < GATES; g++) begin : g_edges
    always @(posedge gated_clock[g]) begin
      if (counting) idle_edges[g]++;
    end
  end

  // APB access, data sampled at the edge that ends it
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_addr = addr;
    apb_write = write;
    apb_wdata = wdata;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_ready && waited < 64);
    rdata = apb_rdata;
    if (!apb_ready) fail($sformatf("APB access of %03h: no apb_ready", addr));
    if (apb_slverr) fail($sformatf("APB access of %03h ended with apb_slverr", addr));
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  function automatic logic [11:0] carrier_reg(int c, logic [11:0] offset);
    return 12'h100 + 12'(64 * c) + offset;
  endfunction

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [63:0] base;
    logic [63:0] start;

    // Reset and alignment
    $display("root gates: reset and alignment");
    repeat (20) @(posedge pclk);
    rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    status = '0;
    for (int i = 0; i < 200 && !status[0]; i++) begin
      apb_access(1'b0, REG_LINK_STATUS, 32'h0, status);
    end
    if (!status[0]) fail("link not aligned");

    // Open and close the deskew gate with markers alone
    $display("root gates: markers only");
    for (int g = 0; g < GATES; g++) closings[g] = 0;
    repeat (600) @(posedge core_clk);
    if (closings[0] < 3) fail($sformatf("deskew and parser gate closed %0d times between markers", closings[0]));

    // Open and close the other gates with one carrier
    $display("root gates: carrier 0 on and off");
    base = (air_time + 64'd20000) & ~64'hFF;
    start = base + 64'(START_TC);
    apb_write_word(carrier_reg(0, CAR_BASE_LO), base[31:0]);
    apb_write_word(carrier_reg(0, CAR_BASE_HI), base[63:32]);
    apb_write_word(carrier_reg(0, CAR_START_LO), start[31:0]);
    apb_write_word(carrier_reg(0, CAR_START_HI), start[63:32]);
    for (int g = 0; g < GATES; g++) closings[g] = 0;
    apb_write_word(REG_CARRIER_ENABLE, 32'h0000_0001);
    repeat (400) @(posedge core_clk);
    apb_write_word(REG_CARRIER_ENABLE, 32'h0000_0000);
    repeat (3 * DRAIN_CYCLES) @(posedge core_clk);
    for (int g = 1; g < 4; g++) begin
      if (closings[g] == 0) fail($sformatf("%s gate did not close after the carrier stopped", gate_name[g]));
    end

    // Keep every root gate closed on skip words alone
    $display("root gates: skip words only");
    markers = 1'b0;
    repeat (ALIGN_EVERY + 4 * DRAIN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    for (int g = 0; g < GATES; g++) idle_edges[g] = 0;
    counting = 1'b1;
    repeat (300) @(posedge core_clk);
    counting = 1'b0;
    for (int g = 0; g < GATES; g++) begin
      if (idle_edges[g] != 0) fail($sformatf("%s clock: %0d edges while idle", gate_name[g], idle_edges[g]));
    end

    for (int g = 0; g < GATES; g++) begin
      $display("root gates: %-18s closed %0d cycles", gate_name[g], closed_cycles[g]);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
