// Lane side unit testbench
`timescale 1ns/1fs
module tb_lanes;

  localparam int  T_ALIGN = 0;
  localparam int  T_SOF   = 1;
  localparam int  T_EOF   = 2;
  localparam int  T_SKIP  = 3;
  localparam int  T_DATA  = 4;
  localparam real COLUMN_NS = 8.1400;
  localparam real START_NS  = 400.0;

  localparam logic [15:0] MASK [4] = '{16'h0000, 16'h5A5A, 16'hA5C3, 16'h3C96};

  int seed = 1;
  int meta = 0;
  int reset_lane = -1;
  int pulse_ps = 30000;
  int debug = 0;
  int errors = 0;
  int marker_period = 100;
  int split = 0;
  int merge = 0;
  int reset_overflow = 0;
  string skew_list;
  bit [3:0] inject = '0;

  real rx_period [4];
  real rx_phase [4];
  int  skew_words [4];

  logic [3:0] rx_clk = '0;
  logic       core_clk = 1'b0;
  bit         core_run = 1'b1;

  logic [3:0] rx_rst_port = '0;
  logic       core_rst_port = 1'b0;
  logic [3:0] wr_rst_n;
  logic       rd_rst_n;

  logic [15:0] rx_data [4];
  logic [1:0]  rx_k [4];
  int          driven_col [4];
  int          next_col [4];
  bit          pause [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          slip [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          slip_pending = 1'b0;
  int          slipped_columns = 0;

  logic [3:0]  eb_valid;
  logic [71:0] eb_word;
  logic [3:0]  eb_lane_reset;
  logic [3:0]  eb_overflow;
  logic [3:0]  eb_not_empty;
  logic [3:0]  lane_fault;

  logic        gate_enable;
  logic        gate_latch;
  logic        gclk;
  logic        dk_valid;
  logic [63:0] dk_data;
  logic [7:0]  dk_k;
  logic        dk_aligned;
  logic        dk_flush;
  logic        dk_loss;
  logic        dk_overflow;
  logic        dk_busy;

  // Column stream of the far end
  function automatic int column_type(int c);
    int m;
    m = c % marker_period;
    if (m == 0) return T_ALIGN;
    if (m == 2) return T_SOF;
    if (m == marker_period - 10) return T_EOF;
    if (m >= 4 && m <= marker_period - 12 && (c % 23) == 11) return T_SKIP;
    return T_DATA;
  endfunction

  function automatic logic [17:0] column_word(int c, int lane);
    case (column_type(c))
      T_ALIGN: return {2'b11, 16'h7C7C};
      T_SOF:   return {2'b11, 16'hFBFB};
      T_EOF:   return {2'b11, 16'hFDFD};
      T_SKIP:  return {2'b11, 16'h1C1C};
      default: return {2'b00, c[15:0] ^ MASK[lane]};
    endcase
  endfunction

  function automatic int next_written(int c);
    int x;
    x = c;
    while (column_type(x) == T_SKIP) x++;
    return x;
  endfunction

  function automatic int next_passed(int c);
    int x;
    x = c;
    while (column_type(x) == T_SKIP || column_type(x) == T_ALIGN) x++;
    return x;
  endfunction

  function automatic int decode_column(logic [15:0] word, int lane);
    int reference;
    int low;
    reference = 0;
    for (int n = 0; n < 4; n++) begin
      if (next_col[n] > reference) reference = next_col[n];
    end
    low = int'(word ^ MASK[lane]);
    return reference - ((reference - low) & 32'hFFFF);
  endfunction

  function automatic int gray_to_bin(logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) bin[i] = bin[i + 1] ^ gray[i];
    return int'(bin);
  endfunction

  // Pick the mix of old and cleared pointer bits that looks fullest
  function automatic logic [4:0] farthest_mix(logic [4:0] old_ptr, logic [4:0] rd_ptr);
    logic [4:0] best;
    int best_distance;
    best = old_ptr;
    best_distance = -1;
    for (int mask = 0; mask < 32; mask++) begin
      logic [4:0] mix;
      int distance;
      mix = old_ptr & 5'(mask);
      distance = (gray_to_bin(mix) - gray_to_bin(rd_ptr)) & 31;
      if (distance > best_distance) begin
        best = mix;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // Choose clocks, phases and skew
  initial begin
    int ppm [4];
    int order [4];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("meta=%d", meta));
    void'($value$plusargs("lane=%d", reset_lane));
    void'($value$plusargs("pulse_ps=%d", pulse_ps));
    void'($value$plusargs("debug=%d", debug));
    void'($value$plusargs("marker_period=%d", marker_period));
    void'($value$plusargs("split=%d", split));
    void'($value$plusargs("merge=%d", merge));
    void'($value$plusargs("reset_overflow=%d", reset_overflow));
    void'($urandom(seed));
    if (meta >= 1) reset_lane = 3;
    if (reset_lane < 0) reset_lane = $urandom % 4;
    ppm = '{100, -100, 35, -80};
    order = '{0, 9, 17, 24};
    for (int i = 3; i > 0; i--) begin
      int j;
      int t;
      j = $urandom % (i + 1);
      t = ppm[i];
      ppm[i] = ppm[j];
      ppm[j] = t;
      j = $urandom % (i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int n = 0; n < 4; n++) begin
      rx_period[n] = 1000.0 / (122.88 * (1.0 + ppm[n] * 1.0e-6));
      rx_phase[n] = $urandom_range(8000, 0) / 1000.0;
      skew_words[n] = order[n];
      next_col[n] = 0;
      driven_col[n] = -1;
      $display("lane %0d: %0d ppm, period %.6f ns, skew %0d words", n, ppm[n], rx_period[n], skew_words[n]);
    end
    // Take a given skew in place of the drawn one
    if ($value$plusargs("skew=%s", skew_list)) begin
      void'($sscanf(skew_list, "%d,%d,%d,%d", skew_words[0], skew_words[1], skew_words[2], skew_words[3]));
      for (int n = 0; n < 4; n++) $display("lane %0d: skew set to %0d words", n, skew_words[n]);
    end
    $display("seed %0d, meta %0d, reset lane %0d, reset pulse %0d ps, markers every %0d columns", seed, meta, reset_lane, pulse_ps, marker_period);
  end

  // Run the core clock, which can be stopped low
  initial begin
    #(1.3);
    forever begin
      #(4.0);
      if (core_run || core_clk) core_clk = !core_clk;
    end
  end

  // Gate the deskew clock a cycle early
  always_ff @(posedge core_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) gate_enable <= 1'b0;
    else gate_enable <= (|eb_not_empty) || dk_busy || (|lane_fault);
  end

  always_latch begin
    if (!core_clk) gate_latch = gate_enable;
  end

  assign gclk = core_clk && gate_latch;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_port),
    .test_mode (1'b0),
    .rst_out_n (rd_rst_n)
  );

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        wr_valid;
    logic [17:0] wr_word;

    initial begin
      #(0.001);
      #(rx_phase[n]);
      forever #(rx_period[n] / 2.0) rx_clk[n] = !rx_clk[n];
    end

    // Send due columns, skip words when ahead
    always @(posedge rx_clk[n]) begin
      int c;
      logic [17:0] word;
      c = -1;
      word = {2'b11, 16'h1C1C};
      if (slip[n]) begin
        next_col[n] = next_written(next_col[n]) + 1;
        slip[n] = 1'b0;
      end
      if (pause[n]) begin
        while ($realtime >= START_NS + (next_col[n] + skew_words[n]) * COLUMN_NS) next_col[n]++;
      end else if ($realtime >= START_NS + (next_col[n] + skew_words[n]) * COLUMN_NS) begin
        c = next_col[n];
        next_col[n] = next_col[n] + 1;
        word = column_word(c, n);
      end
      rx_data[n] <= #2.0 word[15:0];
      rx_k[n] <= #2.0 word[17:16];
      driven_col[n] <= #2.0 c;
    end

    reset_sync u_reset (
      .clk       (rx_clk[n]),
      .rst_in_n  (rx_rst_port[n]),
      .test_mode (1'b0),
      .rst_out_n (wr_rst_n[n])
    );

    lane_rx u_rx (
      .clk      (rx_clk[n]),
      .rst_n    (wr_rst_n[n]),
      .rx_data  (rx_data[n]),
      .rx_k     (rx_k[n]),
      .wr_valid (wr_valid),
      .wr_word  (wr_word)
    );

    elastic_buffer u_eb (
      .wr_clk        (rx_clk[n]),
      .wr_rst_n      (wr_rst_n[n]),
      .wr_valid      (wr_valid),
      .wr_word       (wr_word),
      .rd_clk        (core_clk),
      .rd_rst_n      (rd_rst_n),
      .rd_valid      (eb_valid[n]),
      .rd_word       (eb_word[18*n +: 18]),
      .rd_lane_reset (eb_lane_reset[n]),
      .rd_overflow   (eb_overflow[n]),
      .rd_not_empty  (eb_not_empty[n]),
      .scan_en       (1'b0)
    );

    assign lane_fault[n] = eb_lane_reset[n] || eb_overflow[n] || inject[n];
  end

  deskew u_deskew (
    .clk        (gclk),
    .rst_n      (rd_rst_n),
    .in_valid   (eb_valid),
    .in_word    (eb_word),
    .lane_fault (lane_fault),
    .out_valid  (dk_valid),
    .out_data   (dk_data),
    .out_k      (dk_k),
    .aligned    (dk_aligned),
    .flush      (dk_flush),
    .align_loss (dk_loss),
    .overflow   (dk_overflow),
    .busy       (dk_busy),
    .scan_en    (1'b0)
  );

  // Record the first word taken after a lane reset
  int  first_col [4];
  bit  first_wait [4];
  bit  first_check [4];
  bit  first_cleared [4];

  for (genvar n = 0; n < 4; n++) begin : g_first
    always @(posedge rx_clk[n]) begin
      if (first_wait[n] && wr_rst_n[n] && driven_col[n] >= 0 && column_type(driven_col[n]) != T_SKIP) begin
        first_col[n] = driven_col[n];
        first_wait[n] = 1'b0;
        first_check[n] = 1'b1;
      end
    end
  end

  // Check each buffer's word order
  bit  lane_known [4];
  int  lane_expect [4];
  bit  lane_gap_ok [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int  lane_words [4];
  int  lane_overflows [4];
  int  stale_pops = 0;
  int  core_edges = 0;
  int  reset_edge = 1 << 30;
  bit  clear_seen = 1'b0;
  logic [3:0] lane_reset_last = '0;

  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [17:0] word;
      word = eb_word[18*n +: 18];
      if (!rd_rst_n) begin
        lane_known[n] = 1'b0;
      end else if (eb_valid[n]) begin
        lane_words[n]++;
        if (eb_lane_reset[n] && lane_reset_last[n]) begin
          $display("%t ERROR lane %0d: word presented while its read side is clear", $realtime, n);
          errors++;
        end
        if (first_check[n] && first_cleared[n] && !eb_lane_reset[n]) begin
          first_check[n] = 1'b0;
          first_cleared[n] = 1'b0;
          if (word != column_word(first_col[n], n)) begin
            $display("%t ERROR lane %0d: first word after reset %h, port took column %0d (%h)", $realtime, n, word, first_col[n], column_word(first_col[n], n));
            errors++;
          end else begin
            $display("%t lane %0d: first word after reset is column %0d, as taken at the port", $realtime, n, first_col[n]);
          end
          lane_known[n] = 1'b1;
          lane_expect[n] = first_col[n];
        end
        if (lane_known[n]) begin
          if (word != column_word(lane_expect[n], n) && lane_gap_ok[n] && word == column_word(next_written(lane_expect[n] + 1), n)) begin
            $display("%t lane %0d: one column missing, as sent", $realtime, n);
            lane_gap_ok[n] = 1'b0;
            lane_expect[n] = next_written(next_written(lane_expect[n] + 1) + 1);
          end else if (word != column_word(lane_expect[n], n)) begin
            $display("%t ERROR lane %0d: word %h, expected column %0d (%h)", $realtime, n, word, lane_expect[n], column_word(lane_expect[n], n));
            errors++;
            lane_known[n] = 1'b0;
          end else begin
            lane_expect[n] = next_written(lane_expect[n] + 1);
          end
        end else if (word[17:16] == 2'b00) begin
          lane_known[n] = 1'b1;
          lane_expect[n] = next_written(decode_column(word[15:0], n) + 1);
        end
      end
      if (eb_lane_reset[n] || eb_overflow[n]) begin
        lane_known[n] = 1'b0;
      end
      if (eb_lane_reset[n] && (first_wait[n] || first_check[n])) begin
        first_cleared[n] = 1'b1;
      end
      if (eb_overflow[n]) lane_overflows[n]++;
    end
    lane_reset_last = eb_lane_reset;
  end

  // Count pops from a stale write pointer
  // From the third edge after the reset the pointer seen by the core may
  // already be the cleared one.
  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges >= reset_edge + 3 && !clear_seen && g_lane[3].u_eb.rd_pop) begin
      stale_pops++;
    end
    if (core_edges >= reset_edge && eb_lane_reset[3]) clear_seen = 1'b1;
    if (debug && core_edges >= reset_edge - 2 && core_edges < reset_edge + 8) begin
      $display("%t edge %0d: wr_rst_n %b sync1 %b q %b ptr_sync %b ptr_seen %b rd_ptr %b pop %b clear %b stage %b rd_valid %b",
        $realtime, core_edges - reset_edge, wr_rst_n[3], g_lane[3].u_eb.u_lane_reset_sync.stage1, g_lane[3].u_eb.rd_lane_up,
        g_lane[3].u_eb.rd_wr_ptr_sync, g_lane[3].u_eb.rd_wr_ptr_gray, g_lane[3].u_eb.rd_ptr_gray, g_lane[3].u_eb.rd_pop,
        g_lane[3].u_eb.rd_clear, g_lane[3].u_eb.stage_valid, eb_valid[3]);
    end
  end

  // Check that control outputs are known after reset
  always @(posedge core_clk) begin
    if (rd_rst_n && core_edges > 4) begin
      if ($isunknown({eb_valid, eb_lane_reset, eb_overflow, eb_not_empty, dk_valid, dk_aligned, dk_flush, dk_loss, dk_overflow, dk_busy})) begin
        $display("%t ERROR unknown control output", $realtime);
        errors++;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_known
    always @(posedge rx_clk[n]) begin
      if (wr_rst_n[n] && $isunknown(g_lane[n].wr_valid)) begin
        $display("%t ERROR lane %0d: unknown write valid", $realtime, n);
        errors++;
      end
    end
  end

  // Check deskew columns
  bit dk_known = 1'b0;
  int dk_expect;
  int columns = 0;
  int flushes = 0;
  int losses = 0;
  int overflows = 0;
  int last_align = -1;
  int pairing_errors = 0;
  int realigns [$];

  always @(posedge core_clk) begin
    if (!rd_rst_n) begin
      dk_known = 1'b0;
    end else begin
      if (dk_valid && (dk_flush || dk_loss)) begin
        $display("%t ERROR deskew: column in a cycle of flush or alignment loss", $realtime);
        errors++;
      end
      if (dk_loss && slip_pending) begin
        $display("%t deskew: alignment loss after the slip, %0d columns passed in between", $realtime, slipped_columns);
        slip_pending = 1'b0;
        dk_known = 1'b0;
      end
      if (dk_valid && slip_pending) begin
        slipped_columns++;
        dk_known = 1'b0;
      end else if (dk_valid) begin
        int c [4];
        bit data;
        columns++;
        data = (dk_k == 8'h00);
        for (int n = 0; n < 4; n++) begin
          c[n] = decode_column(dk_data[16*n +: 16], n);
        end
        if (!dk_known) begin
          if (!data || c[1] != c[0] || c[2] != c[0] || c[3] != c[0] || (c[0] % marker_period) != 1) begin
            if (pairing_errors < 4) begin
              $display("%t ERROR deskew: first column after realignment %h/%h does not follow a marker", $realtime, dk_data, dk_k);
              if (data) $display("%t ERROR deskew: lanes paired after marker columns %0d %0d %0d %0d", $realtime, c[0] - 1, c[1] - 1, c[2] - 1, c[3] - 1);
            end
            pairing_errors++;
            errors++;
          end else begin
            dk_known = 1'b1;
            dk_expect = c[0];
            last_align = c[0] - 1;
            realigns.push_back(last_align);
            $display("%t deskew: aligned on marker column %0d", $realtime, last_align);
          end
        end
        if (dk_known) begin
          for (int n = 0; n < 4; n++) begin
            if ({dk_k[2*n +: 2], dk_data[16*n +: 16]} != column_word(dk_expect, n)) begin
              $display("%t ERROR deskew: lane %0d carries %h, expected column %0d (%h)", $realtime, n, {dk_k[2*n +: 2], dk_data[16*n +: 16]}, dk_expect, column_word(dk_expect, n));
              errors++;
              dk_known = 1'b0;
            end
          end
          dk_expect = next_passed(dk_expect + 1);
        end
      end
      if (dk_flush) begin
        if (dk_known) $display("%t deskew: flush", $realtime);
        dk_known = 1'b0;
        flushes++;
      end
      if (dk_loss) losses++;
      if (dk_overflow) overflows++;
    end
  end

  // Trace deskew events
  logic dk_flush_last = 1'b0;
  logic dk_aligned_last = 1'b0;

  always @(negedge core_clk) begin
    if (debug == 2 && rd_rst_n) begin
      if (dk_flush != dk_flush_last) $display("%t trace: flush %b", $realtime, dk_flush);
      if (dk_aligned != dk_aligned_last) $display("%t trace: aligned %b", $realtime, dk_aligned);
      if (dk_overflow) $display("%t trace: deskew overflow", $realtime);
      for (int n = 0; n < 4; n++) begin
        if (eb_valid[n] && eb_word[18*n +: 18] == {2'b11, 16'h7C7C}) begin
          $display("%t trace: lane %0d writes marker %0d", $realtime, n, lane_known[n] ? lane_expect[n] : -1);
        end
      end
    end
    if (debug == 3 && rd_rst_n && !dk_aligned) begin
      $display("%t trace: head_valid %b head_align %b read %b full %b", $realtime, u_deskew.head_valid, u_deskew.head_align, u_deskew.fifo_read, u_deskew.fifo_full);
    end
    dk_flush_last = dk_flush;
    dk_aligned_last = dk_aligned;
  end

  // Overflows placed while the core clock is stopped
  // Each lane's source is held once the words already on their way fill the
  // buffer's last place and make exactly the wanted number of drops.
  int  drop_target [4] = '{-1, -1, -1, -1};
  int  drops_made [4];
  int  drop_column [4];
  int  input_column [4];
  int  round_events [4];
  int  event_cycle [4][2];
  bit  after_event [4];

  for (genvar n = 0; n < 4; n++) begin : g_drops
    always @(negedge rx_clk[n]) begin
      int fill;
      int coming;
      logic [17:0] word;
      if (drop_target[n] >= 0 && wr_rst_n[n]) begin
        // count the words on their way into the buffer
        fill = (gray_to_bin(g_lane[n].u_eb.wr_ptr_gray) - gray_to_bin(g_lane[n].u_eb.wr_rd_ptr_gray)) & 31;
        coming = int'(g_lane[n].wr_valid) + int'(g_lane[n].u_rx.port_keep) + int'({rx_k[n], rx_data[n]} != {2'b11, 16'h1C1C});
        if (drops_made[n] + ((fill + coming > 16) ? fill + coming - 16 : 0) >= drop_target[n]) pause[n] = 1'b1;

        // note the newest data column at the buffer input, and keep it at each drop
        word = g_lane[n].wr_word;
        if (g_lane[n].wr_valid && word[17:16] == 2'b00) input_column[n] = decode_column(word[15:0], n);
        if (g_lane[n].u_eb.wr_overflow) begin
          drops_made[n]++;
          drop_column[n] = input_column[n];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [17:0] word;
      word = eb_word[18*n +: 18];
      if (drop_target[n] >= 0) begin
        if (eb_valid[n] && after_event[n] && word[17:16] == 2'b00 && decode_column(word[15:0], n) <= drop_column[n]) begin
          $display("%t ERROR lane %0d: column %0d from before the last drop (column %0d) presented", $realtime, n, decode_column(word[15:0], n), drop_column[n]);
          errors++;
        end
        if (eb_overflow[n]) begin
          if (round_events[n] < 2) event_cycle[n][round_events[n]] = core_edges;
          round_events[n]++;
          after_event[n] = 1'b1;
        end
      end
    end
  end

  task automatic overflow_round(int targets [4]);
    int expected;
    for (int n = 0; n < 4; n++) begin
      drops_made[n] = 0;
      drop_column[n] = -1;
      input_column[n] = -1;
      round_events[n] = 0;
      after_event[n] = 1'b0;
    end
    // Stop the core once its side has seen every buffer empty, so that all
    // the 16 words ahead of the first drop are popped after its event.
    for (int n = 0; n < 4; n++) pause[n] = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_run = 1'b0;
    #(5 * 8.2);
    for (int n = 0; n < 4; n++) begin
      drop_target[n] = targets[n];
      pause[n] = (targets[n] == 0);
    end
    #(60 * 8.2);
    core_run = 1'b1;
    repeat (80) @(posedge core_clk);
    for (int n = 0; n < 4; n++) begin
      expected = (targets[n] < 2) ? targets[n] : 2;
      $display("%t lane %0d: %0d drops, %0d events, last dropped column %0d", $realtime, n, drops_made[n], round_events[n], drop_column[n]);
      if (drops_made[n] != targets[n]) begin
        $display("%t ERROR lane %0d: %0d drops placed, %0d wanted", $realtime, n, drops_made[n], targets[n]);
        errors++;
      end
      if (round_events[n] != expected) begin
        $display("%t ERROR lane %0d: %0d overflow events for %0d drops in one round trip, expected %0d", $realtime, n, round_events[n], drops_made[n], expected);
        errors++;
      end
      if (round_events[n] >= 2 && event_cycle[n][1] - event_cycle[n][0] > 8) begin
        $display("%t ERROR lane %0d: second event %0d cycles after the first", $realtime, n, event_cycle[n][1] - event_cycle[n][0]);
        errors++;
      end else if (round_events[n] >= 2) begin
        $display("%t lane %0d: second event %0d cycles after the first", $realtime, n, event_cycle[n][1] - event_cycle[n][0]);
      end
    end

    // Send again and realign
    // A lane held without an event lost the columns of its pause, and its
    // buffer has been emptied since, so its order check starts afresh.
    for (int n = 0; n < 4; n++) begin
      drop_target[n] = -1;
      pause[n] = 1'b0;
      if (round_events[n] == 0) lane_known[n] = 1'b0;
    end
    wait_aligned("after the overflow round", 4000);
    repeat (300 + $urandom_range(200, 0)) @(posedge core_clk);
  endtask

  // Wait until aligned with columns flowing
  task automatic wait_aligned(string what, int limit_cycles);
    int start;
    start = columns;
    for (int i = 0; i < limit_cycles; i++) begin
      @(posedge core_clk);
      if (dk_known && columns >= start + 20) begin
        $display("%t %s: aligned and passing columns", $realtime, what);
        return;
      end
    end
    $display("%t ERROR %s: not aligned after %0d cycles", $realtime, what, limit_cycles);
    errors++;
  endtask

  // Flush while a marker is between lanes
  // The fault is held until the last of the earliest lanes has presented its
  // copy of the marker, so those copies are flushed and the others arrive after.
  task automatic split_marker(int flushed);
    int order [4];
    int marker;
    int seen;
    bit [3:0] done;
    int lane;
    int count_before;
    for (int n = 0; n < 4; n++) order[n] = n;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3 - i; j++) begin
        if (skew_words[order[j]] > skew_words[order[j + 1]]) begin
          int t;
          t = order[j];
          order[j] = order[j + 1];
          order[j + 1] = t;
        end
      end
    end
    marker = (next_col[order[0]] / marker_period + 1) * marker_period;
    $display("%t split: marker column %0d, flushed on lanes%s%s%s, arriving after on the others", $realtime, marker,
      $sformatf(" %0d", order[0]), (flushed > 1) ? $sformatf(" %0d", order[1]) : "", (flushed > 2) ? $sformatf(" %0d", order[2]) : "");
    count_before = flushes;
    seen = 0;
    done = '0;
    while (seen < flushed) begin
      @(negedge core_clk);
      for (int i = 0; i < flushed; i++) begin
        lane = order[i];
        if (!done[lane] && eb_valid[lane] && lane_known[lane] && lane_expect[lane] == marker) begin
          inject[order[3]] = 1'b1;
          $display("%t split: lane %0d presents marker %0d under a fault", $realtime, lane, marker);
          done[lane] = 1'b1;
          seen++;
        end else if (!done[lane] && lane_known[lane] && lane_expect[lane] > marker) begin
          $display("%t ERROR split: lane %0d passed marker %0d unseen", $realtime, lane, marker);
          errors++;
          return;
        end
      end
    end
    @(posedge core_clk);
    #(1.0);
    inject = '0;
    $display("%t split: fault released", $realtime);
    wait_aligned("after split marker", 4000);
    if (flushes == count_before) begin
      $display("%t ERROR split: no flush", $realtime);
      errors++;
    end
  endtask

  // Faults other than a lane's own reset
  bit watch_faults = 1'b0;
  int extra_faults = 0;

  always @(posedge core_clk) begin
    if (watch_faults && rd_rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (eb_overflow[n]) begin
          $display("%t ERROR lane %0d: overflow event with no write dropped", $realtime, n);
          extra_faults++;
          errors++;
        end else if (lane_fault[n] && !eb_lane_reset[n]) begin
          $display("%t ERROR lane %0d: fault outside its lane reset", $realtime, n);
          extra_faults++;
          errors++;
        end
      end
    end
  end

  // Lane 0 reset after an overflow, its lane-up flag resolving late
  // The lane reset clears the overflow toggle and the lane-up flag together.
  // Holding the lane-up synchronizer's first stage for one more edge gives the
  // toggle's synchronizer a cycle's lead, as metastability or the skew of the
  // two single-bit paths can.
  task automatic lane_reset_after_overflow();
    int count_before;
    $display("phase R1: one overflow on lane 0");
    overflow_round('{1, 0, 0, 0});
    count_before = lane_overflows[0];
    $display("%t lane 0: %0d overflow events counted, overflow toggle %b", $realtime, count_before, g_lane[0].u_eb.wr_overflow_toggle);
    if (count_before != 1) begin
      $display("%t ERROR lane 0: %0d overflow events before the reset, expected 1", $realtime, count_before);
      errors++;
    end

    $display("phase R2: lane 0 reset 50 ps before a core edge, lane-up flag resolving one cycle after the toggle");
    watch_faults = 1'b1;
    @(posedge core_clk);
    #(8.0 - 0.05);
    rx_rst_port[0] = 1'b0;
    force g_lane[0].u_eb.u_lane_reset_sync.stage1 = 1'b1;
    @(posedge core_clk);
    #(7.8);
    release g_lane[0].u_eb.u_lane_reset_sync.stage1;
    #(30.0);
    rx_rst_port[0] = 1'b1;
    $display("%t lane 0: reset released", $realtime);
    repeat (60) @(posedge core_clk);
    watch_faults = 1'b0;
    wait_aligned("after lane 0 reset", 4000);
    repeat (500) @(posedge core_clk);

    $display("%t lane 0: %0d overflow events counted, %0d faults besides its reset", $realtime, lane_overflows[0], extra_faults);
    if (lane_overflows[0] != count_before) begin
      $display("%t ERROR lane 0: overflow count went from %0d to %0d over a lane reset", $realtime, count_before, lane_overflows[0]);
      errors++;
    end
  endtask

  // Run the scenario
  initial begin
    int count_before;
    logic [4:0] old_ptr;
    logic [4:0] mixed_ptr;
    int stop_cycles;
    int slip_lane;
    for (int n = 0; n < 4; n++) begin
      first_wait[n] = 1'b0;
      first_check[n] = 1'b0;
      first_cleared[n] = 1'b0;
      lane_known[n] = 1'b0;
      lane_words[n] = 0;
      lane_overflows[n] = 0;
    end

    slip_lane = $urandom % 4;
    $display("phase 1: reset and first alignment");
    #(37.0);
    core_rst_port = 1'b1;
    #(13.7);
    rx_rst_port[0] = 1'b1;
    #(5.1);
    rx_rst_port[2] = 1'b1;
    #(21.9);
    rx_rst_port[1] = 1'b1;
    #(3.3);
    rx_rst_port[3] = 1'b1;
    wait_aligned("first alignment", 2000);
    repeat (3000 + $urandom_range(400, 0)) @(posedge core_clk);

    // Split a marker over a flush, then stop
    if (split != 0) begin
      int flushed [3];
      flushed = '{2, 1, 3};
      foreach (flushed[i]) begin
        $display("phase S%0d: flush with marker on %0d lanes in the FIFOs, markers every %0d columns", i + 1, flushed[i], marker_period);
        split_marker(flushed[i]);
        repeat (600 + $urandom_range(200, 0)) @(posedge core_clk);
      end
      $display("columns %0d, flushes %0d, alignment losses %0d, deskew overflows %0d", columns, flushes, losses, overflows);
      $write("aligned on marker columns:");
      foreach (realigns[i]) $write(" %0d", realigns[i]);
      $write("\n");
      if (losses != 0) begin
        $display("ERROR %0d alignment losses, expected none", losses);
        errors++;
      end
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
      @(posedge core_clk);
    end

    // Merge overflows within one handshake, then stop
    if (merge != 0) begin
      int rounds [3][4];
      rounds = '{'{1, 2, 5, 3}, '{2, 1, 1, 4}, '{7, 3, 2, 1}};
      foreach (rounds[r]) begin
        $display("phase M%0d: core clock stopped, drops %0d %0d %0d %0d on lanes 0 to 3", r + 1, rounds[r][0], rounds[r][1], rounds[r][2], rounds[r][3]);
        overflow_round(rounds[r]);
      end
      $display("columns %0d, flushes %0d, alignment losses %0d, deskew overflows %0d", columns, flushes, losses, overflows);
      if (losses != 0) begin
        $display("ERROR %0d alignment losses, expected none", losses);
        errors++;
      end
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
      @(posedge core_clk);
    end

    // Reset lane 0 after one overflow, then stop
    if (reset_overflow != 0) begin
      lane_reset_after_overflow();
      $display("columns %0d, flushes %0d, alignment losses %0d, deskew overflows %0d", columns, flushes, losses, overflows);
      if (losses != 0) begin
        $display("ERROR %0d alignment losses, expected none", losses);
        errors++;
      end
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
      @(posedge core_clk);
    end

    $display("phase 2: lane %0d reset near a core edge, meta %0d", reset_lane, meta);
    count_before = flushes;
    // Send only skips on the lane for a while, so that the core has caught up
    // with its write pointer and any pointer it sees early is a stale one.
    pause[reset_lane] = 1'b1;
    repeat (10) @(posedge core_clk);
    #(8.0 - 0.05);
    old_ptr = g_lane[3].u_eb.wr_ptr_gray;
    pause[reset_lane] = 1'b0;
    reset_edge = core_edges + 1;
    rx_rst_port[reset_lane] = 1'b0;
    first_wait[reset_lane] = 1'b1;
    fork
      begin
        #(pulse_ps / 1000.0);
        rx_rst_port[reset_lane] = 1'b1;
      end
    join_none
    if (meta >= 1) begin
      force g_lane[3].u_eb.u_lane_reset_sync.stage1 = 1'b1;
      @(posedge core_clk);
      if (meta >= 2) begin
        #(0.1);
        mixed_ptr = farthest_mix(old_ptr, g_lane[3].u_eb.rd_ptr_gray);
        $display("%t lane 3: pointer synchronizer resolves to %b between %b and 00000", $realtime, mixed_ptr, old_ptr);
        force g_lane[3].u_eb.u_wr_ptr_sync.stage1 = mixed_ptr;
        #(7.7);
        release g_lane[3].u_eb.u_wr_ptr_sync.stage1;
        @(posedge core_clk);
      end
      #(7.8);
      release g_lane[3].u_eb.u_lane_reset_sync.stage1;
    end
    repeat (40) @(posedge core_clk);
    $display("%t lane %0d: next marker column after the first word taken is %0d", $realtime, reset_lane, (first_col[reset_lane] + marker_period - 1) / marker_period * marker_period);
    if (reset_lane == 3) begin
      $display("%t lane %0d: %0d pops from a stale write pointer during the reset", $realtime, reset_lane, stale_pops);
    end
    wait_aligned("after lane reset", 4000);
    if (flushes == count_before) begin
      $display("%t ERROR lane reset gave no flush", $realtime);
      errors++;
    end
    if (first_check[reset_lane] || first_wait[reset_lane]) begin
      $display("%t ERROR lane %0d: first word after reset never checked", $realtime, reset_lane);
      errors++;
    end
    repeat (2000 + $urandom_range(400, 0)) @(posedge core_clk);

    if (lane_overflows[0] + lane_overflows[1] + lane_overflows[2] + lane_overflows[3] != 0) begin
      $display("%t ERROR buffer overflow before the clock stop", $realtime);
      errors++;
    end
    stop_cycles = 40 + $urandom_range(40, 0);
    $display("phase 3: core clock stopped for %0d cycles", stop_cycles);
    count_before = lane_overflows[0] + lane_overflows[1] + lane_overflows[2] + lane_overflows[3];
    @(negedge core_clk);
    core_run = 1'b0;
    #(stop_cycles * 8.0);
    core_run = 1'b1;
    repeat (60) @(posedge core_clk);
    for (int n = 0; n < 4; n++) begin
      $display("%t lane %0d: %0d overflow pulses so far", $realtime, n, lane_overflows[n]);
      if (lane_overflows[n] == 0) begin
        $display("%t ERROR lane %0d: no overflow seen", $realtime, n);
        errors++;
      end
    end
    wait_aligned("after overflow", 4000);
    repeat (2000 + $urandom_range(400, 0)) @(posedge core_clk);

    count_before = lane_overflows[0] + lane_overflows[1] + lane_overflows[2] + lane_overflows[3];
    $display("phase 4: core reset in mid-traffic");
    @(posedge core_clk);
    #(3.1);
    core_rst_port = 1'b0;
    #(2.0);
    core_rst_port = 1'b1;
    wait_aligned("after core reset", 4000);
    repeat (2000 + $urandom_range(400, 0)) @(posedge core_clk);

    $display("phase 5: lane %0d drops one column", slip_lane);
    slip_pending = 1'b1;
    @(posedge rx_clk[slip_lane]);
    slip[slip_lane] = 1'b1;
    lane_gap_ok[slip_lane] = 1'b1;
    for (int i = 0; i < 2000 && slip_pending; i++) @(posedge core_clk);
    if (slip_pending) begin
      $display("%t ERROR no alignment loss after the slip", $realtime);
      errors++;
    end
    wait_aligned("after slip", 4000);
    repeat (1000) @(posedge core_clk);

    if (lane_overflows[0] + lane_overflows[1] + lane_overflows[2] + lane_overflows[3] != count_before) begin
      $display("%t ERROR buffer overflow after the core reset", $realtime);
      errors++;
    end
    $display("columns %0d, flushes %0d, alignment losses %0d, deskew overflows %0d", columns, flushes, losses, overflows);
    $display("lane words %0d %0d %0d %0d, overflow pulses %0d %0d %0d %0d", lane_words[0], lane_words[1], lane_words[2], lane_words[3], lane_overflows[0], lane_overflows[1], lane_overflows[2], lane_overflows[3]);
    $write("aligned on marker columns:");
    foreach (realigns[i]) $write(" %0d", realigns[i]);
    $write("\n");
    if (losses != 1) begin
      $display("ERROR %0d alignment losses, expected the one of the slip", losses);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(400000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
