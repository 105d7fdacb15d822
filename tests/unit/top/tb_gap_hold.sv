// Gap record with KP at its upper bound
`timescale 1ns/1ps
module tb_gap_hold;

  localparam int     CARRIERS    = 12;
  localparam int     PIPES       = 2;
  localparam int     FRAME_WORDS = 20;
  localparam int     ALIGN_EVERY = 48;
  localparam longint LEAD_TC     = 90000;

  // A drift of one whole sample gives a step of zero, so KP stands still until DRIFT is cleared
  localparam logic [31:0] HOLD_DRIFT = 32'h0080_0000;

  // The first gap ends at GAP_END, the second runs from SECOND_LO to SECOND_HI
  localparam int GAP_END   = 20;
  localparam int SECOND_LO = 60;
  localparam int SECOND_HI = 80;
  localparam int LAST_WORD = 200;
  localparam int RECORDED  = 260;
  localparam int UNDERRUNS = 2 * (SECOND_HI - SECOND_LO) + 3;

  localparam logic [17:0] WORD_SKIP  = {2'b11, 16'h1C1C};
  localparam logic [17:0] WORD_ALIGN = {2'b11, 16'h7C7C};
  localparam logic [17:0] WORD_SOF   = {2'b11, 16'hFBFB};
  localparam logic [17:0] WORD_EOF   = {2'b11, 16'hFDFD};

  localparam logic [11:0] REG_LINK_STATUS    = 12'h010;
  localparam logic [11:0] REG_TS_ERROR_COUNT = 12'h024;
  localparam logic [11:0] REG_CARRIER_ENABLE = 12'h040;
  localparam logic [11:0] CAR_BASE_LO        = 12'h00;
  localparam logic [11:0] CAR_BASE_HI        = 12'h04;
  localparam logic [11:0] CAR_START_LO       = 12'h08;
  localparam logic [11:0] CAR_START_HI       = 12'h0C;
  localparam logic [11:0] CAR_DRIFT          = 12'h18;
  localparam logic [11:0] CAR_UNDERRUN_COUNT = 12'h24;
  localparam logic [11:0] CAR_LATE_COUNT     = 12'h28;
  localparam logic [11:0] CAR_OVERRUN_COUNT  = 12'h2C;

  // Constant sample, I at half scale and Q zero
  localparam logic [31:0] SAMPLE = 32'h4000_0000;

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

  // The far end sends the same column on every lane, so one stream serves all four
  logic [17:0] lane_word [4];

  twb dut (
    .rx_clk0    (rx_clk),
    .rx0_rst_n  (rst_n),
    .rx0_data   (lane_word[0][15:0]),
    .rx0_k      (lane_word[0][17:16]),
    .rx_clk1    (rx_clk),
    .rx1_rst_n  (rst_n),
    .rx1_data   (lane_word[1][15:0]),
    .rx1_k      (lane_word[1][17:16]),
    .rx_clk2    (rx_clk),
    .rx2_rst_n  (rst_n),
    .rx2_data   (lane_word[2][15:0]),
    .rx2_k      (lane_word[2][17:16]),
    .rx_clk3    (rx_clk),
    .rx3_rst_n  (rst_n),
    .rx3_data   (lane_word[3][15:0]),
    .rx3_k      (lane_word[3][17:16]),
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
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endfunction

  // Air time, 15.72864 Tc per core cycle
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    air_time <= 64'd1_000_000 + 64'((cycle * 1572864) / 100000);
  end

  // Lane stream of 72-bit columns, lane 0 in the low bits
  logic [71:0] columns [$];
  int          since_align = ALIGN_EVERY;

  function automatic logic [71:0] uniform(logic [17:0] word);
    return {word, word, word, word};
  endfunction

  function automatic logic [71:0] data_column(logic [63:0] data);
    return {2'b00, data[63:48], 2'b00, data[47:32], 2'b00, data[31:16], 2'b00, data[15:0]};
  endfunction

  always @(posedge rx_clk) begin
    logic [71:0] column;
    #0.5;
    if (columns.size() != 0) begin
      column = columns.pop_front();
    end else if (since_align >= ALIGN_EVERY) begin
      column = uniform(WORD_ALIGN);
      since_align = 0;
    end else begin
      column = uniform(WORD_SKIP);
      since_align++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[lane] = column[18*lane +: 18];
    end
  end

  // Queue one frame of constant samples from word first on
  function automatic void send_frame(int c, logic [63:0] base, longint first);
    logic [63:0] stamp;
    if (since_align >= ALIGN_EVERY) begin
      columns.push_back(uniform(WORD_ALIGN));
      since_align = 0;
    end
    stamp = base + 64'(first) * 64'd256;
    columns.push_back(uniform(WORD_SOF));
    columns.push_back(data_column({32'd0, 16'(FRAME_WORDS), 4'hA, 8'h00, 4'(c)}));
    columns.push_back(data_column(stamp));
    for (int i = 0; i < FRAME_WORDS; i++) begin
      columns.push_back(data_column({SAMPLE, SAMPLE}));
    end
    columns.push_back(uniform(WORD_EOF));
    since_align += FRAME_WORDS + 4;
  endfunction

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

  // Load both sine tables, cosine in bits 31:16 and sine in 15:0
  task automatic load_tables();
    real angle;
    int cosine;
    int sine;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int i = 0; i < 256; i++) begin
        angle = 2.0 * 3.14159265358979 * real'(i) / 256.0;
        cosine = int'($cos(angle) * 32768.0);
        sine = int'($sin(angle) * 32768.0);
        if (cosine > 32767) cosine = 32767;
        if (sine > 32767) sine = 32767;
        apb_write_word(12'h400 + 12'(1024 * pipe) + 12'(4 * i), {16'(cosine), 16'(sine)});
      end
    end
  endtask

  // Count each carrier's released samples, and those that are zero
  int seen [CARRIERS];
  int zeros [CARRIERS];

  always @(posedge core_clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (dfe_valid[p]) begin
        int c;
        c = int'(dfe_tag[4*p +: 4]);
        if (seen[c] < RECORDED) begin
          seen[c]++;
          if (dfe_iq[32*p +: 32] == 32'h0) zeros[c]++;
        end
      end
    end
  end

  task automatic clear_counts();
    for (int c = 0; c < CARRIERS; c++) begin
      seen[c] = 0;
      zeros[c] = 0;
    end
  endtask

  // Watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Start every carrier with its first tap in word hold and a step of zero samples
  task automatic start_held(int hold, output logic [63:0] base, output logic [63:0] start);
    base = (air_time + 64'(LEAD_TC)) & ~64'hFF;
    start = base + 64'(2 * hold + 1) * 64'd128 + 64'd64;
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write_word(carrier_reg(c, CAR_BASE_LO), base[31:0]);
      apb_write_word(carrier_reg(c, CAR_BASE_HI), base[63:32]);
      apb_write_word(carrier_reg(c, CAR_START_LO), start[31:0]);
      apb_write_word(carrier_reg(c, CAR_START_HI), start[63:32]);
      apb_write_word(carrier_reg(c, CAR_DRIFT), HOLD_DRIFT);
      apb_write_word(carrier_reg(c, CAR_UNDERRUN_COUNT), 32'h0);
    end
    apb_write_word(REG_CARRIER_ENABLE, 32'h0000_0FFF);
  endtask

  // Send frames of every carrier from word first up to word last
  task automatic send_words(logic [63:0] base, int first, int last);
    for (int word = first; word < last; word += FRAME_WORDS) begin
      for (int c = 0; c < CARRIERS; c++) send_frame(c, base, word);
    end
  endtask

  // Read the counters after a stop. A sample that issued just before the stop can be counted and never
  // reach the port, so extra allows for the samples still in the pipeline.
  task automatic check_counters(bit all_seen, int extra);
    logic [31:0] count;
    int          least;
    for (int c = 0; c < CARRIERS; c++) begin
      least = all_seen ? seen[c] : UNDERRUNS;
      apb_access(1'b0, carrier_reg(c, CAR_UNDERRUN_COUNT), 32'h0, count);
      if (count[15:0] < 16'(least) || count[15:0] > 16'(least + extra)) begin
        fail($sformatf("carrier %0d: UNDERRUN_COUNT reads %0d, %0d to %0d expected", c, count[15:0], least,
                       least + extra));
      end
      apb_access(1'b0, carrier_reg(c, CAR_LATE_COUNT), 32'h0, count);
      if (count[15:0] != 0) fail($sformatf("carrier %0d: LATE_COUNT reads %0d", c, count[15:0]));
      apb_access(1'b0, carrier_reg(c, CAR_OVERRUN_COUNT), 32'h0, count);
      if (count[15:0] != 0) fail($sformatf("carrier %0d: OVERRUN_COUNT reads %0d", c, count[15:0]));
    end
    apb_access(1'b0, REG_TS_ERROR_COUNT, 32'h0, count);
    if (count[15:0] != 0) fail($sformatf("TS_ERROR_COUNT reads %0d", count[15:0]));
  endtask

  initial begin
    logic [31:0] status;
    logic [63:0] base;
    logic [63:0] start;
    bit          counted;

    // Reset and alignment
    $display("gap hold: reset and alignment");
    repeat (20) @(posedge pclk);
    rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    status = '0;
    for (int i = 0; i < 200 && !status[0]; i++) begin
      apb_access(1'b0, REG_LINK_STATUS, 32'h0, status);
    end
    if (!status[0]) fail("link not aligned");

    $display("gap hold: loading the sine tables");
    load_tables();

    // KP one word short of the gap's end keeps the record, so every held sample is an underrun
    $display("gap hold: KP held at word %0d inside the gap [0, %0d)", GAP_END - 1, GAP_END);
    start_held(GAP_END - 1, base, start);
    send_words(base, GAP_END, SECOND_LO);
    wait (columns.size() == 0);
    if (air_time + 64'd2000 >= start) fail("frames sent too late for the first sample");
    clear_counts();
    wait (air_time >= start + 64'd4000);
    for (int c = 0; c < CARRIERS; c++) begin
      if (seen[c] == 0 || zeros[c] != seen[c]) begin
        fail($sformatf("carrier %0d: %0d of %0d samples zero while KP is inside the gap", c, zeros[c], seen[c]));
      end
    end
    apb_write_word(REG_CARRIER_ENABLE, 32'h0000_0000);
    repeat (20) @(posedge core_clk);
    $display("gap hold: carrier 0 released %0d samples, %0d of them zero", seen[0], zeros[0]);
    check_counters(1'b1, 2);

    // KP at the gap's end stops the record merging, so a later gap starts a record of its own. That record
    // notes the older gap and takes floor form once KP passes it, which zeroes no word that KP has not passed.
    $display("gap hold: KP held at word %0d, the end of the gap [0, %0d), then a gap [%0d, %0d)", GAP_END,
             GAP_END, SECOND_LO, SECOND_HI);
    start_held(GAP_END, base, start);
    send_words(base, GAP_END, SECOND_LO);
    send_words(base, SECOND_HI, LAST_WORD);
    wait (columns.size() == 0);
    if (air_time + 64'd2000 >= start) fail("frames sent too late for the first sample");
    clear_counts();
    wait (air_time >= start + 64'd4000);
    for (int c = 0; c < CARRIERS; c++) begin
      if (seen[c] == 0 || zeros[c] != 0) begin
        fail($sformatf("carrier %0d: %0d of %0d samples zero while KP is at the gap's end", c, zeros[c], seen[c]));
      end
    end

    // Release the step and follow every carrier through the second gap
    $display("gap hold: releasing the step, %0d samples of each carrier", RECORDED);
    clear_counts();
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write_word(carrier_reg(c, CAR_DRIFT), 32'h0);
    end
    do begin
      @(posedge core_clk);
      counted = 1'b1;
      for (int c = 0; c < CARRIERS; c++) counted &= (seen[c] >= RECORDED);
    end while (!counted);
    apb_write_word(REG_CARRIER_ENABLE, 32'h0000_0000);

    // Only the samples that need a word of the second gap are underruns
    for (int c = 0; c < CARRIERS; c++) begin
      if (zeros[c] != UNDERRUNS) begin
        fail($sformatf("carrier %0d: %0d zero samples, %0d expected from the second gap", c, zeros[c], UNDERRUNS));
      end
    end
    $display("gap hold: carrier 0 released %0d samples, %0d of them zero", seen[0], zeros[0]);
    check_counters(1'b0, 0);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
