// Interpolator pipeline unit testbench
`timescale 1ns/1ps
module tb_interp;

  parameter int PIPES = 2;
  parameter int PIPE  = 0;
  localparam int SLOTS = 12 / PIPES;
  localparam int LATENCY_LIMIT = 22;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint AIR0 = 100000;

  // Clock and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic longint air_at(longint c);
    return AIR0 + (c * 1572864) / 100000;
  endfunction

  // DUT
  logic [63:0]      air_time = '0;
  logic [11:0]      carrier_enable = '0;
  logic [11:0]      carrier_start = '0;
  logic [11:0]      track_enable = '0;
  logic [64*12-1:0] base_time = '0;
  logic [64*12-1:0] start_time = '0;
  logic [48*12-1:0] delay = '0;
  logic [32*12-1:0] drift = '0;
  logic [32*12-1:0] doppler = '0;
  logic             upd_valid = 1'b0;
  logic [3:0]       upd_carrier = '0;
  logic [31:0]      upd_drift = '0;
  logic [31:0]      upd_doppler = '0;
  logic [31:0]      upd_corr = '0;
  logic [47:0]      upd_delay = '0;
  logic             rd_slot = 1'b0;
  logic             rd_valid;
  logic             rd_chosen;
  logic [3:0]       rd_carrier;
  logic [15:0]      rd_word;
  logic [8:0]       rd_ring;
  logic             resp_valid = 1'b0;
  logic [63:0]      resp_data = '0;
  logic [1:0]       resp_status = '0;
  logic [16*12-1:0] fetch_ptr;
  logic [16*12-1:0] keep_ptr;
  logic [11:0]      ptr_mine;
  logic [11:0]      releasing;
  logic [11:0]      move_back;
  logic             tbl_req = 1'b0;
  logic             tbl_write = 1'b0;
  logic [7:0]       tbl_addr = '0;
  logic [31:0]      tbl_wdata = '0;
  logic             tbl_ack;
  logic [31:0]      tbl_rdata;
  logic             dfe_valid;
  logic [3:0]       dfe_tag;
  logic [31:0]      dfe_iq;
  logic [11:0]      underrun;
  logic             scan_en = 1'b0;

`ifdef NETLIST
  interp_pipe u_dut (.*);
`else
  interp_pipe #(.PIPE(PIPE), .PIPES(PIPES)) u_dut (.*);
`endif

  // Test configuration
  string  test_name;
  int     errors = 0;
  int     checks = 0;
  longint base_c[12];
  longint start_c[12];
  longint delay_c[12];
  int     drift_c[12];
  int     doppler_c[12];
  int     data_kind[12];
  longint gap_lo[12];
  longint gap_hi[12];
  longint write_lead[12];
  bit     never_written[12];
  bit     streaming[12];
  bit     flaky[12];
  bit     fast[12];
  longint good_seen[12];
  longint catch_ups[12];
  longint late_word[12];
  bit     tried[12][0:4095];
  logic [31:0] table_model[256];

  // Reference state per carrier
  longint ref_t[12];
  longint ref_k[12];
  logic [31:0] ref_phase[12];
  int     ref_drift[12];
  int     ref_doppler[12];
  longint ref_corr[12];
  longint upd_first_k[12];
  int     upd_drift_v[12];
  int     upd_doppler_v[12];
  longint upd_corr_v[12];
  longint seen[12];
  longint underruns_seen[12];
  longint underruns_expected[12];
  longint stopped_at[12];
  int     max_latency = 0;

  // Streaming write times
  longint first_need[12][0:4095];

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Sample data
  function automatic logic [31:0] sample_value(int c, longint n);
    logic [15:0] i_part;
    logic [15:0] q_part;
    longint h;
    case (data_kind[c])
      0: begin
        i_part = 16'(20 * n - 2000);
        q_part = 16'(-10 * n + 1000);
      end
      default: begin
        h = (n * 2654435761 + c * 40503 + 12345) ^ ((n * 97) << 7);
        h = h ^ (h >> 13);
        h = h * 1103515245 + 12345;
        i_part = 16'(h >> 16);
        q_part = 16'(h >> 40);
      end
    endcase
    return {i_part, q_part};
  endfunction

  function automatic longint floor_div2(longint n);
    return (n >= 0) ? n / 2 : -((1 - n) / 2);
  endfunction

  // Specification formulas
  function automatic logic [15:0] sat16(longint v);
    if (v > 32767) return 16'h7fff;
    if (v < -32768) return 16'h8000;
    return 16'(v);
  endfunction

  function automatic logic [15:0] farrow_part(logic [15:0] a16, logic [15:0] b16, logic [15:0] c16,
                                              logic [15:0] d16, longint mu);
    longint a, b, c, d, d1, d2, d3, m2, m3, p1, p2, p3, s, y;
    a = longint'(signed'(a16));
    b = longint'(signed'(b16));
    c = longint'(signed'(c16));
    d = longint'(signed'(d16));
    d1 = -2 * a - 3 * b + 6 * c - d;
    d2 = 3 * a - 6 * b + 3 * c;
    d3 = -a + 3 * b - 3 * c + d;
    m2 = (mu * mu) >> 16;
    m3 = (m2 * mu) >> 16;
    p1 = (d1 * mu) >>> 16;
    p2 = (d2 * m2) >>> 16;
    p3 = (d3 * m3) >>> 16;
    s = p1 + p2 + p3;
    y = b + ((s * 10923 + 32768) >>> 16);
    return sat16(y);
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] x, logic [31:0] cs);
    longint i, q, cc, ss;
    i = longint'(signed'(x[31:16]));
    q = longint'(signed'(x[15:0]));
    cc = longint'(signed'(cs[31:16]));
    ss = longint'(signed'(cs[15:0]));
    return {sat16((i * cc - q * ss + 16384) >>> 15), sat16((i * ss + q * cc + 16384) >>> 15)};
  endfunction

  function automatic bit word_missing(int c, longint w);
    if (w < 0) return 1'b1;
    if (w >= gap_lo[c] && w < gap_hi[c]) return 1'b1;
    if (never_written[c]) return 1'b1;
    if (w == late_word[c]) return 1'b1;
    return 1'b0;
  endfunction

  // Expected output of the next sample of carrier c, then advance the reference
  task automatic expect_next(int c, output logic [31:0] value, output bit is_underrun, output longint due_cycle);
    longint n, mu, k, release_time, step;
    logic [31:0] x [4];
    logic [31:0] y;
    k = ref_k[c];
    if (upd_first_k[c] >= 0 && k == upd_first_k[c]) begin
      ref_drift[c] = upd_drift_v[c];
      ref_doppler[c] = upd_doppler_v[c];
      ref_corr[c] = upd_corr_v[c];
    end
    n = ref_t[c] >>> 23;
    mu = (ref_t[c] >> 7) & 64'hffff;
    is_underrun = 1'b0;
    for (int j = 0; j < 4; j++) begin
      x[j] = sample_value(c, n - 1 + j);
    end
    for (longint w = floor_div2(n - 1); w <= floor_div2(n + 2); w++) begin
      if (word_missing(c, w)) is_underrun = 1'b1;
    end
    y = {farrow_part(x[0][31:16], x[1][31:16], x[2][31:16], x[3][31:16], mu),
         farrow_part(x[0][15:0], x[1][15:0], x[2][15:0], x[3][15:0], mu)};
    if (is_underrun) y = '0;
    value = rotate(y, table_model[ref_phase[c][31:24]]);
    release_time = start_c[c] + 128 * k;
    due_cycle = ((release_time - AIR0) * 100000) / 1572864;
    while (air_at(due_cycle) < release_time) due_cycle++;
    while (due_cycle > 0 && air_at(due_cycle - 1) >= release_time) due_cycle--;
    step = 64'sd8388608 - longint'(ref_drift[c]) - ref_corr[c];
    ref_corr[c] = 0;
    ref_t[c] = ref_t[c] + step;
    ref_phase[c] = ref_phase[c] + ref_doppler[c];
    ref_k[c] = k + 1;
  endtask

  task automatic reset_reference(int c);
    ref_t[c] = ((start_c[c] - base_c[c]) <<< 16) - delay_c[c];
    ref_k[c] = 0;
    ref_phase[c] = '0;
    ref_drift[c] = drift_c[c];
    ref_doppler[c] = doppler_c[c];
    ref_corr[c] = 0;
    upd_first_k[c] = -1;
  endtask

  // Trajectory for streamed writes: each word turns valid write_lead Tc before the first release that needs it
  task automatic plan_stream(int c);
    longint t, n, w_hi, w_done;
    t = ((start_c[c] - base_c[c]) <<< 16) - delay_c[c];
    w_done = -1;
    for (int w = 0; w < 4096; w++) first_need[c][w] = NEVER;
    for (longint k = 0; k < 6000; k++) begin
      n = t >>> 23;
      w_hi = floor_div2(n + 2);
      while (w_done < w_hi && w_done < 4095) begin
        w_done++;
        if (w_done >= 0) first_need[c][w_done] = start_c[c] + 128 * k;
      end
      t = t + 64'sd8388608 - longint'(drift_c[c]);
    end
  endtask

  function automatic bit word_written(int c, longint w, longint air);
    if (never_written[c]) return 1'b0;
    if (w < 0) return 1'b0;
    if (!streaming[c]) return 1'b1;
    if (w > 4095) return 1'b0;
    if (first_need[c][w] == NEVER) return 1'b0;
    if (w == late_word[c]) return air >= first_need[c][w] + 140;
    return air >= first_need[c][w] - write_lead[c];
  endfunction

  // Window buffer model, answers four cycles after each read
  logic [3:0]  pending_carrier [8];
  logic [15:0] pending_word [8];
  bit          pending_valid [8];
  longint      pending_air [8];
  longint      reads = 0;
  longint      read_unwritten = 0;

  task automatic buffer_answer();
    int slot;
    int c;
    longint w;
    slot = int'(cycle % 8);
    resp_valid = 1'b0;
    resp_status = 2'd0;
    resp_data = '0;
    if (pending_valid[slot]) begin
      c = pending_carrier[slot];
      w = longint'(pending_word[slot]);
      if (w >= 32768) w = w - 65536;
      resp_valid = 1'b1;
      if (w >= gap_lo[c] && w < gap_hi[c]) begin
        resp_status = 2'd2;
      end else if (flaky[c] && w >= 0 && w < 4096 && w % 4 == 0 && !tried[c][w]) begin
        // The first read of every fourth word finds it unwritten
        tried[c][w] = 1'b1;
        resp_status = 2'd1;
        read_unwritten++;
      end else if (word_written(c, w, pending_air[slot])) begin
        resp_status = 2'd0;
        resp_data = {sample_value(c, 2 * w), sample_value(c, 2 * w + 1)};
      end else begin
        resp_status = 2'd1;
        read_unwritten++;
      end
      pending_valid[slot] = 1'b0;
    end
  endtask

  // Chosen carrier of the cycle, as announced before the slot is known
  bit          announced_chosen;
  logic [3:0]  announced_carrier;
  logic [15:0] announced_word;
  logic [8:0]  announced_ring;
  int          idle_cycles[12];
  longint      chosen_slots = 0;
  longint      chosen_unread = 0;
  longint      last_read_cycle[12] = '{default: -100};
  longint      second_read_cycle[12] = '{default: -100};
  logic [15:0] last_read_word[12];
  longint      reads_overlapped = 0;

  task automatic record_announce();
    announced_chosen = rd_chosen;
    announced_carrier = rd_carrier;
    announced_word = rd_word;
    announced_ring = rd_ring;
  endtask

  // Check the chosen carrier against its own fetch pointer
  task automatic check_choice();
    int c;
    longint w;
    if (rd_valid && !rd_chosen) fail("read without a chosen carrier");
    if (rd_valid && (!announced_chosen || rd_carrier !== announced_carrier || rd_word !== announced_word
                     || rd_ring !== announced_ring)) begin
      fail($sformatf("read of carrier %0d word %0d ring %0d, announced carrier %0d word %0d ring %0d", rd_carrier,
                     rd_word, rd_ring, announced_carrier, announced_word, announced_ring));
    end
    if (rd_chosen && rd_slot) begin
      chosen_slots++;
      if (!rd_valid) chosen_unread++;
    end
    if (rd_chosen !== 1'b1) return;
    c = int'(rd_carrier);
    if (c >= 12 || c % PIPES != PIPE) begin
      fail($sformatf("chosen carrier %0d is not on pipeline %0d", c, PIPE));
      return;
    end
    if (idle_cycles[c] > 3) fail($sformatf("carrier %0d chosen %0d cycles after it stopped", c, idle_cycles[c]));
    if (!rd_valid) return;
    // A read asks for FP, or for the word after it while FP is in flight
    if (rd_word !== fetch_ptr[16*c +: 16] && rd_word !== fetch_ptr[16*c +: 16] + 16'd1) begin
      fail($sformatf("read of word %0d of carrier %0d, FP %0d", rd_word, c, fetch_ptr[16*c +: 16]));
    end
    if (cycle - last_read_cycle[c] < 4) begin
      if (rd_word !== last_read_word[c] + 16'd1) fail($sformatf("carrier %0d read word %0d with word %0d in flight", c, rd_word, last_read_word[c]));
      if (cycle - second_read_cycle[c] < 4) fail($sformatf("carrier %0d has three reads in flight", c));
      second_read_cycle[c] = last_read_cycle[c];
      reads_overlapped++;
    end
    last_read_cycle[c] = cycle;
    last_read_word[c] = rd_word;
    w = longint'(rd_word);
    if (w < 32768 && int'(rd_ring) != int'(w % 336)) fail($sformatf("chosen ring index %0d for word %0d", rd_ring, rd_word));
  endtask

  task automatic count_idle();
    for (int c = 0; c < 12; c++) begin
      idle_cycles[c] = carrier_enable[c] ? 0 : idle_cycles[c] + 1;
    end
  endtask

  task automatic buffer_capture();
    int slot;
    longint w;
    check_choice();
    if (rd_valid) begin
      reads++;
      if (!rd_slot) fail("read outside the pipeline's slot");
      if (int'(rd_carrier) % PIPES != PIPE) fail($sformatf("read for carrier %0d of another pipeline", rd_carrier));
      w = longint'(rd_word);
      if (w >= 32768) fail($sformatf("read of word %0d before the stream start", rd_word));
      if (int'(rd_ring) != int'(w % 336)) fail($sformatf("ring index %0d for word %0d", rd_ring, rd_word));
      slot = int'((cycle + 4) % 8);
      pending_valid[slot] = 1'b1;
      pending_carrier[slot] = rd_carrier;
      pending_word[slot] = rd_word;
      pending_air[slot] = air_at(cycle);
    end
  endtask

  // Scoreboard
  task automatic score_output();
    logic [31:0] expected;
    bit is_underrun;
    longint due_cycle;
    int c;
    int latency;
    for (int u = 0; u < 12; u++) begin
      if (underrun[u] && !(dfe_valid && int'(dfe_tag) == u)) fail($sformatf("underrun pulse for carrier %0d without its sample", u));
    end
    if (!dfe_valid) return;
    c = int'(dfe_tag);
    if (c % PIPES != PIPE) begin
      fail($sformatf("sample tagged %0d on pipeline %0d", c, PIPE));
      return;
    end
    if (stopped_at[c] >= 0 && cycle > stopped_at[c]) fail($sformatf("carrier %0d released a sample after it stopped", c));
    expect_next(c, expected, is_underrun, due_cycle);
    checks++;
    seen[c]++;
    latency = int'(cycle - due_cycle);
    if (latency > max_latency) max_latency = latency;
    if (latency > LATENCY_LIMIT || latency < 0) fail($sformatf("carrier %0d sample %0d latency %0d", c, ref_k[c] - 1, latency));
    // A word streamed with less than the specified lead may be released as an underrun
    if (streaming[c] && write_lead[c] < 1024 && underrun[c] === 1'b1 && dfe_iq === 32'd0) begin
      is_underrun = 1'b1;
      expected = 32'd0;
    end
    // A carrier that steps six samples or more may miss its taps at any sample
    if (fast[c] && underrun[c] === 1'b1 && dfe_iq === 32'd0) begin
      is_underrun = 1'b1;
      expected = 32'd0;
    end
    if (!is_underrun) good_seen[c]++;
    if (dfe_iq !== expected) fail($sformatf("carrier %0d sample %0d: got %08h expected %08h", c, ref_k[c] - 1, dfe_iq, expected));
    if (underrun[c] !== is_underrun) fail($sformatf("carrier %0d sample %0d: underrun %0b expected %0b", c, ref_k[c] - 1, underrun[c], is_underrun));
    if (underrun[c]) underruns_seen[c]++;
    if (is_underrun) underruns_expected[c]++;
  endtask

  // Hand-computed values
  logic [31:0] hand_log [12][16];
  int          hand_count [12];

  task automatic log_hand();
    int c;
    c = int'(dfe_tag);
    if (dfe_valid && hand_count[c] < 16) begin
      hand_log[c][hand_count[c]] = dfe_iq;
      hand_count[c]++;
    end
  endtask

  // Pointer outputs
  task automatic check_pointers();
    for (int c = 0; c < 12; c++) begin
      if (ptr_mine[c] !== (c % PIPES == PIPE)) fail($sformatf("ptr_mine[%0d]", c));
      if (c % PIPES != PIPE && (fetch_ptr[16*c +: 16] !== 16'd0 || keep_ptr[16*c +: 16] !== 16'd0)) fail($sformatf("pointer of carrier %0d driven", c));
    end
  endtask

  // Catch-up and give-up of the fetch pointer, seen from the pointer ports
  // The issue cycle comes from inside the pipeline, so a netlist run leaves this check out.
  logic [15:0] last_fp[12];
  logic [15:0] last_kp[12];
  bit          last_behind[12];
  bit          last_issue[12];
  bit          last_live[12];

`ifndef NETLIST
  task automatic check_catch_up();
    logic [15:0] fp;
    logic [15:0] kp;
    logic [15:0] distance;
    int c;
    for (int s = 0; s < SLOTS; s++) begin
      c = mine(s);
      fp = fetch_ptr[16*c +: 16];
      kp = keep_ptr[16*c +: 16];
      if (last_live[c] && carrier_enable[c] && !carrier_start[c] && last_behind[c]) begin
        distance = fp - last_kp[c];
        if (!last_issue[c]) begin
          catch_ups[c]++;
          if (fp !== last_kp[c]) fail($sformatf("carrier %0d: FP %0d behind KP %0d did not catch up (FP now %0d)", c, last_fp[c], last_kp[c], fp));
        end else if (distance != 16'd2 && distance != 16'd3) begin
          fail($sformatf("carrier %0d: a sample issued with FP %0d behind KP %0d, FP now %0d", c, last_fp[c], last_kp[c], fp));
        end
      end
      distance = fp - kp;
      last_fp[c] = fp;
      last_kp[c] = kp;
      last_behind[c] = distance[15];
      last_issue[c] = u_dut.grant[s];
      last_live[c] = carrier_enable[c] && !carrier_start[c];
    end
  endtask
`endif

  function automatic int mine(int slot);
    return slot * PIPES + PIPE;
  endfunction

  // Configuration
  task automatic drive_config();
    for (int c = 0; c < 12; c++) begin
      base_time[64*c +: 64] = 64'(base_c[c]);
      start_time[64*c +: 64] = 64'(start_c[c]);
      delay[48*c +: 48] = 48'(delay_c[c]);
      drift[32*c +: 32] = 32'(drift_c[c]);
      doppler[32*c +: 32] = 32'(doppler_c[c]);
    end
  endtask

  // Table access through the request and acknowledge pair
  task automatic table_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk);
    tbl_req = 1'b1;
    tbl_write = write;
    tbl_addr = addr;
    tbl_wdata = wdata;
    do @(negedge clk); while (!tbl_ack);
    rdata = tbl_rdata;
    // Hold the request one more cycle, as a slow requester would
    @(negedge clk);
    tbl_req = 1'b0;
  endtask

  task automatic load_table();
    logic [31:0] unused;
    real angle;
    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * 3.14159265358979 * i / 256.0;
      table_model[i] = {16'($rtoi($floor(32767.0 * $cos(angle) + 0.5))), 16'($rtoi($floor(32767.0 * $sin(angle) + 0.5)))};
    end
    table_model[0] = {16'sd32767, 16'sd0};
    table_model[64] = {16'sd0, 16'sd32767};
    table_model[128] = {-16'sd32767, 16'sd0};
    table_model[192] = {16'sd0, -16'sd32767};
    for (int i = 0; i < 256; i++) begin
      table_access(1'b1, 8'(i), table_model[i], unused);
    end
  endtask

  task automatic check_table(int count);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      table_access(1'b0, 8'((i * 37 + 5) % 256), '0, value);
      if (value !== table_model[(i * 37 + 5) % 256]) fail($sformatf("table word %0d read %08h expected %08h", (i * 37 + 5) % 256, value, table_model[(i * 37 + 5) % 256]));
      checks++;
    end
  endtask

  // Per-cycle work at the falling edge
  bit running_checks = 1'b0;
  longint upd_at_cycle = -1;
  int upd_target = 0;

  always @(negedge clk) begin
    if (rst_n && $isunknown({dfe_valid, dfe_tag, underrun, rd_valid, rd_chosen, tbl_ack, fetch_ptr, keep_ptr, ptr_mine})) begin
      fail("a control output is unknown");
    end
    if (rst_n && rd_chosen === 1'b1 && $isunknown({rd_carrier, rd_word, rd_ring})) fail("chosen carrier unknown");
    record_announce();
    count_idle();
    if (running_checks) begin
      score_output();
      log_hand();
      check_pointers();
`ifndef NETLIST
      check_catch_up();
`endif
    end
    air_time = 64'(air_at(cycle));
    rd_slot = (int'(cycle % ((PIPES > 2) ? PIPES : 2)) == PIPE);
    buffer_answer();
    carrier_start = '0;
    upd_valid = 1'b0;
    #1;
    buffer_capture();
  end

  // Enable a carrier at the next falling edge
  task automatic start_carrier(int c);
    @(negedge clk);
    #2;
    reset_reference(c);
    stopped_at[c] = -1;
    carrier_enable[c] = 1'b1;
    carrier_start[c] = 1'b1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_air(longint air);
    while (air_at(cycle) < air) @(negedge clk);
  endtask

  task automatic defaults();
    for (int c = 0; c < 12; c++) begin
      base_c[c] = 256 * 1000;
      start_c[c] = 0;
      delay_c[c] = 0;
      drift_c[c] = 0;
      doppler_c[c] = 0;
      data_kind[c] = 1;
      gap_lo[c] = 0;
      gap_hi[c] = 0;
      write_lead[c] = 1024;
      never_written[c] = 1'b0;
      streaming[c] = 1'b0;
      flaky[c] = 1'b0;
      fast[c] = 1'b0;
      good_seen[c] = 0;
      catch_ups[c] = 0;
      late_word[c] = -1;
      for (int w = 0; w < 4096; w++) tried[c][w] = 1'b0;
      seen[c] = 0;
      underruns_seen[c] = 0;
      underruns_expected[c] = 0;
      stopped_at[c] = -1;
      upd_first_k[c] = -1;
      hand_count[c] = 0;
    end
  endtask

  // Check a few outputs against values worked out by hand
  task automatic hand_checks();
    longint n0;
    logic [31:0] want;
    // mu = 0 on a ramp returns b, unrotated
    n0 = (start_c[mine(0)] - base_c[mine(0)] - delay_c[mine(0)] / 65536) / 128;
    for (int k = 0; k < 5; k++) begin
      want = {16'(20 * (n0 + k) - 2000), 16'(-10 * (n0 + k) + 1000)};
      if (hand_count[mine(0)] <= k || hand_log[mine(0)][k] !== want) fail($sformatf("mu = 0, sample %0d: expected %08h", k, want));
      checks++;
    end
    // mu = 1/4 on the ramp: I = b + 5, Q = b - 3
    n0 = (start_c[mine(1)] - base_c[mine(1)] - delay_c[mine(1)] / 65536) / 128;
    for (int k = 0; k < 5; k++) begin
      want = {16'(20 * (n0 + k) - 2000 + 5), 16'(-10 * (n0 + k) + 1000 - 3)};
      if (hand_count[mine(1)] <= k || hand_log[mine(1)][k] !== want) fail($sformatf("mu = 1/4, sample %0d: expected %08h", k, want));
      checks++;
    end
    // A quarter turn per sample: (I, Q), (-Q, I), (-I, -Q), (Q, -I)
    n0 = (start_c[mine(2)] - base_c[mine(2)] - delay_c[mine(2)] / 65536) / 128;
    for (int k = 0; k < 8; k++) begin
      logic [15:0] bi;
      logic [15:0] bq;
      bi = 16'(20 * (n0 + k) - 2000);
      bq = 16'(-10 * (n0 + k) + 1000);
      case (k % 4)
        0: want = {bi, bq};
        1: want = {-bq, bi};
        2: want = {-bi, -bq};
        default: want = {bq, -bi};
      endcase
      if (hand_count[mine(2)] <= k || hand_log[mine(2)][k] !== want) fail($sformatf("rotation, sample %0d: got %08h expected %08h", k, (hand_count[mine(2)] > k) ? hand_log[mine(2)][k] : 32'hx, want));
      checks++;
    end
    // Never written: every sample is zero
    for (int k = 0; k < 5; k++) begin
      if (hand_count[mine(3)] <= k || hand_log[mine(3)][k] !== 32'd0) fail($sformatf("underrun, sample %0d not zero", k));
      checks++;
    end
  endtask

  // Count check: every sample due 16 cycles ago reached the port, 17 with seven carriers on one pipeline
  task automatic check_counts(int slots_used);
    longint due_samples;
    longint air_back;
    int c;
    air_back = air_at(cycle - ((slots_used > 6) ? 17 : 16));
    for (int s = 0; s < slots_used; s++) begin
      c = mine(s);
      if (stopped_at[c] >= 0) continue;
      due_samples = (air_back >= start_c[c]) ? (air_back - start_c[c]) / 128 + 1 : 0;
      if (ref_k[c] < due_samples || due_samples == 0) fail($sformatf("carrier %0d: %0d of %0d due samples released", c, ref_k[c], due_samples));
      $display("carrier %0d: %0d samples, %0d underruns (expected %0d)", c, seen[c], underruns_seen[c], underruns_expected[c]);
    end
  endtask

  // Tests
  task automatic test_basic();
    longint grid;
    defaults();
    grid = ((air_at(cycle + 400) + 2000) / 256) * 256;
    for (int s = 0; s < SLOTS; s++) begin
      start_c[mine(s)] = grid;
      base_c[mine(s)] = grid - 38400;
    end
    // slot 0: mu = 0, ramp
    data_kind[mine(0)] = 0;
    delay_c[mine(0)] = 64'(128 * 40) <<< 16;
    // slot 1: mu = 1/4, ramp
    data_kind[mine(1)] = 0;
    delay_c[mine(1)] = (64'(128 * 50) + 96) <<< 16;
    // slot 2: quarter turn per sample, ramp
    data_kind[mine(2)] = 0;
    delay_c[mine(2)] = 64'(128 * 60) <<< 16;
    doppler_c[mine(2)] = 32'h4000_0000;
    // slot 3: never written
    never_written[mine(3)] = 1'b1;
    delay_c[mine(3)] = 64'(128 * 45 + 17) <<< 16;
    // further slots: random data, drift and Doppler
    if (SLOTS > 4) begin
      delay_c[mine(4)] = (64'(128 * 70 + 33) <<< 16) + 12345;
      drift_c[mine(4)] = 839;
      doppler_c[mine(4)] = 32'h0123_4567;
    end
    if (SLOTS > 5) begin
      delay_c[mine(5)] = (64'(128 * 30 + 101) <<< 16) + 777;
      drift_c[mine(5)] = -50000;
      doppler_c[mine(5)] = -32'sd19088743;
    end
    drive_config();
    for (int s = 0; s < SLOTS; s++) start_carrier(mine(s));
    running_checks = 1'b1;
    wait_air(grid + 128 * 400);
    check_table(12);
    wait_air(grid + 128 * 800);
    wait_cycles(40);
    hand_checks();
    check_counts(SLOTS);
  endtask

  // Words written exactly 1,024 Tc before the first release that needs them
  task automatic test_lead();
    longint grid;
    defaults();
    grid = ((air_at(cycle + 400) + 3000) / 256) * 256;
    for (int s = 0; s < SLOTS; s++) begin
      base_c[mine(s)] = grid - 38400;
      start_c[mine(s)] = grid + ((s == 0) ? 0 : 37 * s);
      delay_c[mine(s)] = (64'(128 * (20 + 7 * s) + 3 * s) <<< 16) + 1000 * s;
      drift_c[mine(s)] = (s % 2 == 0) ? 839 * s : -839 * s;
      doppler_c[mine(s)] = 32'(s * 3_000_001);
      streaming[mine(s)] = 1'b1;
    end
    start_c[mine(1)] = grid;
    // The last carrier gets its words only 400 Tc ahead, so that its reads find them unwritten and retry
    write_lead[mine(SLOTS - 1)] = 400;
    // The next to last finds every fourth word unwritten at its first read
    flaky[mine(SLOTS - 2)] = 1'b1;
    drive_config();
    for (int s = 0; s < SLOTS; s++) plan_stream(mine(s));
    // One word of slot 1 arrives after the first sample that needs it
    late_word[mine(1)] = 400;
    for (int s = 0; s < SLOTS; s++) start_carrier(mine(s));
    running_checks = 1'b1;
    wait_air(grid + 128 * 1500);
    wait_cycles(40);
    check_counts(SLOTS);
    for (int s = 0; s < SLOTS - 1; s++) begin
      if (underruns_seen[mine(s)] != underruns_expected[mine(s)]) fail($sformatf("carrier %0d: %0d underruns with the full read lead", mine(s), underruns_seen[mine(s)]));
    end
    if (underruns_expected[mine(1)] < 2) fail("the late word should give at least two underruns");
    if (underruns_seen[mine(SLOTS - 1)] > 8) fail($sformatf("carrier %0d: %0d underruns at 400 Tc lead", mine(SLOTS - 1), underruns_seen[mine(SLOTS - 1)]));
    $display("reads %0d, of them unwritten %0d", reads, read_unwritten);
    if (read_unwritten == 0) fail("no read found its word unwritten, so retries were not exercised");
  endtask

  // Gap, start at n = 0, closed loop update, stop and restart
  task automatic test_events();
    longint grid;
    longint air_u;
    defaults();
    grid = ((air_at(cycle + 400) + 2000) / 256) * 256;
    for (int s = 0; s < SLOTS; s++) begin
      start_c[mine(s)] = grid;
      base_c[mine(s)] = grid - 38400;
    end
    // slot 0: a gap of five words
    delay_c[mine(0)] = (64'(128 * 40 + 9) <<< 16) + 5;
    drift_c[mine(0)] = 300;
    gap_lo[mine(0)] = 200;
    gap_hi[mine(0)] = 205;
    // slot 1: T(0) inside the first sample, so x(-1) is missing
    base_c[mine(1)] = grid - 256;
    delay_c[mine(1)] = 64'd206 <<< 16;
    // slot 2: closed loop
    delay_c[mine(2)] = 64'(128 * 55 + 60) <<< 16;
    drift_c[mine(2)] = 1000;
    doppler_c[mine(2)] = 32'h0100_0000;
    // slot 3: stopped, then restarted
    delay_c[mine(3)] = 64'(128 * 35) <<< 16;
    drive_config();
    track_enable[mine(2)] = 1'b1;
    for (int s = 0; s < 4; s++) start_carrier(mine(s));
    running_checks = 1'b1;

    // Update between two samples of slot 2
    wait_air(grid + 128 * 100 + 112);
    #2;
    air_u = air_at(cycle);
    upd_first_k[mine(2)] = (air_u - start_c[mine(2)]) / 128 + 1;
    upd_drift_v[mine(2)] = -2000;
    upd_doppler_v[mine(2)] = 32'h0080_0000;
    upd_corr_v[mine(2)] = 64'sd3000000;
    upd_valid = 1'b1;
    upd_carrier = 4'(mine(2));
    upd_drift = 32'(-2000);
    upd_doppler = 32'h0080_0000;
    upd_corr = 32'd3000000;
    // An update for an open-loop carrier is ignored
    @(negedge clk);
    #2;
    upd_valid = 1'b1;
    upd_carrier = 4'(mine(0));
    upd_drift = 32'd5000000;
    upd_doppler = 32'd5;
    upd_corr = 32'd4000000;

    // A second update in the very cycle that slot 2 issues applies from its next sample
    wait_air(grid + 128 * 130);
    @(negedge clk);
`ifdef NETLIST
    // Without the hierarchy the issue cycle is unknown, so update between two samples instead
    wait_air(grid + 128 * 130 + 112);
`else
    while (!u_dut.grant[2]) @(negedge clk);
`endif
    #2;
    upd_first_k[mine(2)] = (air_at(cycle) - start_c[mine(2)]) / 128 + 1;
    upd_drift_v[mine(2)] = 1500;
    upd_doppler_v[mine(2)] = 32'hff00_0000;
    upd_corr_v[mine(2)] = -64'sd2000000;
    upd_valid = 1'b1;
    upd_carrier = 4'(mine(2));
    upd_drift = 32'd1500;
    upd_doppler = 32'hff00_0000;
    upd_corr = -32'sd2000000;

    // Stop slot 3 in mid-traffic
    wait_air(grid + 128 * 150 + 100);
    #2;
    carrier_enable[mine(3)] = 1'b0;
    stopped_at[mine(3)] = cycle;
    wait_air(grid + 128 * 170);

    // Restart it on a new grid with a new delay
    start_c[mine(3)] = air_at(cycle) + 2000 + 50;
    delay_c[mine(3)] = (64'(128 * 80 + 70) <<< 16) + 4321;
    base_c[mine(3)] = ((start_c[mine(3)] - 38400) / 256) * 256;
    drive_config();
    start_carrier(mine(3));
    wait_air(start_c[mine(3)] + 128 * 200);
    wait_cycles(40);
    check_counts(4);
    if (underruns_seen[mine(0)] == 0) fail("the gap gave no underrun");
    if (underruns_seen[mine(1)] != 1) fail($sformatf("start at n = 0 gave %0d underruns, expected 1", underruns_seen[mine(1)]));
  endtask

  // Every carrier but the last retries without end, the last must still get its words
  task automatic test_storm();
    longint grid;
    defaults();
    grid = ((air_at(cycle + 400) + 2000) / 256) * 256;
    for (int s = 0; s < SLOTS; s++) begin
      start_c[mine(s)] = grid;
      base_c[mine(s)] = grid - 38400;
      delay_c[mine(s)] = (64'(128 * (25 + 5 * s) + 11 * s) <<< 16) + 999 * s;
      never_written[mine(s)] = (s != SLOTS - 1);
    end
    streaming[mine(SLOTS - 1)] = 1'b1;
    drift_c[mine(SLOTS - 1)] = -839;
    drive_config();
    plan_stream(mine(SLOTS - 1));
    for (int s = 0; s < SLOTS; s++) start_carrier(mine(s));
    running_checks = 1'b1;
    wait_air(grid + 128 * 600);
    wait_cycles(40);
    check_counts(SLOTS);
    if (underruns_seen[mine(SLOTS - 1)] != 0) fail("the carrier with data was starved by retries");
    $display("reads %0d, of them unwritten %0d", reads, read_unwritten);
  endtask

  // Carriers that step six samples or more, where the taps can pass FP between two issues
  task automatic test_fast();
    longint grid;
    longint steps[6] = '{8388608 + 839, 6 * 8388608, 29 * 2097152, 103_397_000, 13 * 4194304, 8388608 - 839};
    defaults();
    grid = ((air_at(cycle + 400) + 2000) / 256) * 256;
    for (int s = 0; s < SLOTS; s++) begin
      start_c[mine(s)] = grid;
      base_c[mine(s)] = grid - 38400;
      delay_c[mine(s)] = (64'(128 * (30 + 9 * s) + 5 * s) <<< 16) + 321 * s;
      drift_c[mine(s)] = int'(8388608 - steps[s]);
      doppler_c[mine(s)] = 32'(s * 7_000_003);
      fast[mine(s)] = (steps[s] >= 6 * 8388608);
    end
    drive_config();
    for (int s = 0; s < SLOTS; s++) start_carrier(mine(s));
    running_checks = 1'b1;
    wait_air(grid + 128 * 500);
    wait_cycles(40);
    check_counts(SLOTS);
    for (int s = 0; s < SLOTS; s++) begin
      $display("carrier %0d: step %0d/2^23, %0d exact, %0d catch-ups", mine(s), steps[s], good_seen[mine(s)], catch_ups[mine(s)]);
`ifndef NETLIST
      if (steps[s] >= 7 * 8388608 && catch_ups[mine(s)] == 0) fail($sformatf("carrier %0d never caught up", mine(s)));
      if (steps[s] <= 5 * 8388608 && catch_ups[mine(s)] != 0) fail($sformatf("carrier %0d caught up below six samples per step", mine(s)));
`endif
    end
  endtask

  // Carriers of one pipeline at the given steps (in thousandths, slot by slot), each word written lead Tc
  // before its first use, so that none may miss a tap
  task automatic run_shared(longint steps[$], longint samples, int seed, int spread, longint lead, int silent);
    longint grid;
    int unsigned state;
    defaults();
    state = 32'(seed) * 32'd2654435761 + 32'd12345;
    grid = ((air_at(cycle + 400) + 3000) / 256) * 256;
    for (int s = 0; s < steps.size(); s++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      base_c[mine(s)] = grid - 38400;
      start_c[mine(s)] = grid + longint'(state >> 16) % spread;
      state = state * 32'd1664525 + 32'd1013904223;
      delay_c[mine(s)] = (64'(128 * (30 + 5 * s)) <<< 16) + longint'(state >> 9);
      drift_c[mine(s)] = int'(8388608 - (steps[s] * 8388608 + 500) / 1000);
      doppler_c[mine(s)] = 32'(s * 5_000_011);
      streaming[mine(s)] = 1'b1;
      write_lead[mine(s)] = lead;
      // A carrier of six samples or more per step, or one without frames, misses its taps, and the others
      // must not suffer for it
      never_written[mine(s)] = silent[s];
      fast[mine(s)] = (steps[s] >= 6000) || silent[s];
    end
    $write("steps in thousandths:");
    foreach (steps[s]) $write(" %0d", steps[s]);
    $display(", seed %0d", seed);
    drive_config();
    for (int s = 0; s < steps.size(); s++) plan_stream(mine(s));
    for (int s = 0; s < steps.size(); s++) start_carrier(mine(s));
    running_checks = 1'b1;
    wait_air(start_c[mine(0)] + 128 * samples);
    wait_cycles(40);
    check_counts(steps.size());
    for (int s = 0; s < steps.size(); s++) begin
      if (!fast[mine(s)] && !never_written[mine(s)] && underruns_seen[mine(s)] != 0) begin
        fail($sformatf("carrier %0d: %0d underruns with words %0d Tc ahead", mine(s), underruns_seen[mine(s)], lead));
      end
    end

    // Stop every carrier and let the pipeline drain
    for (int s = 0; s < steps.size(); s++) begin
      carrier_enable[mine(s)] = 1'b0;
      stopped_at[mine(s)] = cycle;
    end
    wait_cycles(40);
    running_checks = 1'b0;
  endtask

  // One carrier steps faster than the others of its pipeline, from 1.15 samples to 2.7
  task automatic test_shared();
    longint fast_steps[5] = '{1150, 1500, 1800, 2600, 2700};
    longint steps[$];
    longint samples;
    longint lead;
    longint limit;
    longint left;
    int seed;
    int spread;
    int silent;
    int carriers;
    string step_list;
    if (!$value$plusargs("samples=%d", samples)) samples = 1200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("spread=%d", spread)) spread = 128;
    if (!$value$plusargs("lead=%d", lead)) lead = 7000;
    if (!$value$plusargs("silent=%h", silent)) silent = 0;

    // One pipeline carries seven carriers at most, and the steps of its carriers add up to 8.0 samples at
    // most with a read slot every two cycles, 5.3 with one every three
    carriers = (SLOTS > 7) ? 7 : SLOTS;
    limit = (PIPES > 2) ? 5300 : 8000;

    // Run a given list of steps once
    if ($value$plusargs("steps=%s", step_list)) begin
      longint value = 0;
      for (int i = 0; i <= step_list.len(); i++) begin
        if (i == step_list.len() || step_list[i] == ",") begin
          steps.push_back(value);
          value = 0;
        end else begin
          value = value * 10 + longint'(step_list[i] - "0");
        end
      end
      run_shared(steps, samples, seed, spread, lead, silent);
      $display("reads %0d, of them unwritten %0d", reads, read_unwritten);
      return;
    end

    // Run each fast step beside as many carriers of one sample as the limit allows
    foreach (fast_steps[f]) begin
      steps.delete();
      steps.push_back(fast_steps[f]);
      for (int s = 1; s < carriers && limit - fast_steps[f] >= 1000 * s; s++) steps.push_back(1000);
      run_shared(steps, samples, seed + f, spread, lead, 0);
    end

    // Fill the pipeline up to the limit, with words only 1,024 Tc ahead
    steps.delete();
    steps.push_back(2700);
    left = limit - 2700;
    for (int s = 1; s < carriers && left >= 100; s++) begin
      steps.push_back((left >= 1000) ? 1000 : left);
      left -= steps[s];
    end
    run_shared(steps, samples, seed + 5, spread, 1024, 0);
    $display("reads %0d, of them unwritten %0d", reads, read_unwritten);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    $display("interp_pipe PIPES=%0d PIPE=%0d test %s", PIPES, PIPE, test_name);
    for (int i = 0; i < 8; i++) pending_valid[i] = 1'b0;
    defaults();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    $display("loading the sine table");
    load_table();
    check_table(8);
    $display("running %s", test_name);
    case (test_name)
      "basic": test_basic();
      "lead": test_lead();
      "events": test_events();
      "storm": test_storm();
      "fast": test_fast();
      "shared": test_shared();
      default: fail("unknown test");
    endcase
`ifdef NETLIST
    $display("checks %0d, worst latency %0d cycles", checks, max_latency);
    if (max_latency > 9 + SLOTS) fail("latency above the stated figure");
`else
    $display("checks %0d, worst latency %0d cycles (DUT LATENCY %0d)", checks, max_latency, u_dut.LATENCY);
    if (max_latency > u_dut.LATENCY) fail("latency above the stated figure");
`endif
    $display("slots with a chosen carrier %0d, of them without a read %0d, reads behind another of their carrier %0d",
             chosen_slots, chosen_unread, reads_overlapped);
    if (chosen_slots == 0) fail("no carrier was ever chosen");
    if (checks == 0) fail("nothing was checked");
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
