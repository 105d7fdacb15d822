// Open-loop Doppler writes at the top
`timescale 1ns/1ps
module tb_open_loop;

  localparam int     CARRIERS    = 12;
  localparam int     PIPES       = 2;
  localparam int     FRAME_WORDS = 32;
  localparam int     FIRST_WORD  = 150;
  localparam int     ALIGN_EVERY = 48;
  localparam longint START_TC    = 40000;
  localparam longint LEAD_TC     = 30000;
  localparam int     SAMPLES     = 24;

  localparam logic [17:0] WORD_SKIP  = {2'b11, 16'h1C1C};
  localparam logic [17:0] WORD_ALIGN = {2'b11, 16'h7C7C};
  localparam logic [17:0] WORD_SOF   = {2'b11, 16'hFBFB};
  localparam logic [17:0] WORD_EOF   = {2'b11, 16'hFDFD};

  localparam logic [11:0] REG_LINK_STATUS    = 12'h010;
  localparam logic [11:0] REG_CARRIER_ENABLE = 12'h040;
  localparam logic [11:0] CAR_BASE_LO        = 12'h00;
  localparam logic [11:0] CAR_BASE_HI        = 12'h04;
  localparam logic [11:0] CAR_START_LO       = 12'h08;
  localparam logic [11:0] CAR_START_HI       = 12'h0C;
  localparam logic [11:0] CAR_DOPPLER        = 12'h1C;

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
  logic [15:0]         rx_data = '0;
  logic [1:0]          rx_k = '0;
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

  // Queue one frame of constant samples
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

  // Record each carrier's released samples in a window of air time
  logic [31:0] seen [CARRIERS][SAMPLES];
  int          seen_count [CARRIERS];
  bit          recording = 1'b0;

  always @(posedge core_clk) begin
    if (recording) begin
      for (int p = 0; p < PIPES; p++) begin
        if (dfe_valid[p]) begin
          int c;
          c = int'(dfe_tag[4*p +: 4]);
          if (seen_count[c] < SAMPLES) begin
            seen[c][seen_count[c]] = dfe_iq[32*p +: 32];
            seen_count[c]++;
          end
        end
      end
    end
  end

  task automatic record();
    for (int c = 0; c < CARRIERS; c++) seen_count[c] = 0;
    recording = 1'b1;
    while (1) begin
      bit full;
      full = 1'b1;
      for (int c = 0; c < CARRIERS; c++) full &= (seen_count[c] >= SAMPLES);
      if (full) break;
      @(posedge core_clk);
    end
    recording = 1'b0;
  endtask

  function automatic int distinct(int c);
    int count;
    count = 1;
    for (int i = 1; i < SAMPLES; i++) begin
      bit fresh;
      fresh = 1'b1;
      for (int j = 0; j < i; j++) fresh &= (seen[c][j] != seen[c][i]);
      if (fresh) count++;
    end
    return count;
  endfunction

  // Frame source, each carrier kept LEAD_TC ahead of the air time
  logic [63:0] base;
  longint      next_word [CARRIERS];
  bit          sending = 1'b0;

  always @(posedge core_clk) begin
    if (sending && columns.size() < 64) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (base + 64'(next_word[c]) * 64'd256 <= air_time + 64'(LEAD_TC)) begin
          send_frame(c, base, next_word[c]);
          next_word[c] += FRAME_WORDS;
          break;
        end
      end
    end
  end

  // Watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [63:0] start;

    // Reset and alignment
    $display("open loop: reset and alignment");
    repeat (20) @(posedge pclk);
    rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    status = '0;
    for (int i = 0; i < 200 && !status[0]; i++) begin
      apb_access(1'b0, REG_LINK_STATUS, 32'h0, status);
    end
    if (!status[0]) fail("link not aligned");

    $display("open loop: loading the sine tables");
    load_tables();

    // Every carrier on one grid, zero delay, drift and Doppler
    $display("open loop: enabling %0d carriers", CARRIERS);
    base = (air_time + 64'd20000) & ~64'hFF;
    start = base + 64'(START_TC);
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write_word(carrier_reg(c, CAR_BASE_LO), base[31:0]);
      apb_write_word(carrier_reg(c, CAR_BASE_HI), base[63:32]);
      apb_write_word(carrier_reg(c, CAR_START_LO), start[31:0]);
      apb_write_word(carrier_reg(c, CAR_START_HI), start[63:32]);
      next_word[c] = FIRST_WORD;
    end
    if (air_time >= start) fail("carriers configured after their start time");
    apb_write_word(REG_CARRIER_ENABLE, 32'h0000_0FFF);
    sending = 1'b1;

    // Without Doppler every carrier releases the same constant sample
    wait (air_time >= start + 64'd20000);
    $display("open loop: checking samples without Doppler");
    record();
    $display("open loop: carrier 0 releases %08h", seen[0][0]);
    for (int c = 0; c < CARRIERS; c++) begin
      if (seen[c][0] == 32'h0 || distinct(c) != 1) begin
        fail($sformatf("carrier %0d: %0d values without Doppler, first %08h", c, distinct(c), seen[c][0]));
      end
    end

    // A Doppler write in open loop must rotate every later sample
    $display("open loop: writing DOPPLER of every carrier");
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write_word(carrier_reg(c, CAR_DOPPLER), 32'h0100_0000);
    end
    repeat (200) @(posedge core_clk);
    $display("open loop: checking samples with Doppler");
    record();
    for (int c = 0; c < CARRIERS; c++) begin
      if (distinct(c) < SAMPLES / 2) begin
        fail($sformatf("carrier %0d: only %0d of %0d samples differ after the Doppler write", c, distinct(c),
                       SAMPLES));
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
