// Top-level testbench
`timescale 1ns/1ps

module twb_tb;

  import twb_tb_pkg::*;

  localparam int PIPES         = 2;
  localparam int LANES         = 4;
  localparam int WORDS         = 8192;
  localparam int COLUMN_RING       = 4096;
  localparam int FRAME_RING        = 4096;
  localparam int DUE_RING      = 4096;
  localparam int AIR_RING      = 65536;
  localparam int EVENTS        = 32768;
  localparam int READS         = 512;
  localparam int WINDOWS       = 64;
  localparam int FAULTS        = 32;
  localparam int CHANGES       = 64;
  localparam int HYPOTHESES    = 8;
  localparam int CANDIDATES    = 8;
  localparam int HEADERS       = 256;
  localparam int SEARCH_STACK  = 64;
  localparam longint READ_LEAD = 1024;
  localparam longint RING_WORDS = 336;

  // Release latency counts from the cycle in which the bench drives air_time, one cycle ahead of the
  // specification's count: ten stages without a wait, and up to five cycles of scheduler wait. A sample
  // waits only while its pipeline issues carriers of lower slots.
  localparam int LATENCY_MIN   = 11;
  localparam int LATENCY_LIMIT = 16;
  localparam int RELEASE_LOG   = 16;

  // Receive path bounds in core cycles, from the last lane's word to the parser. They are set wide
  // because the specification gives no figure; a word is judged only outside them.
  localparam int PATH_MIN = 3;
  localparam int PATH_MAX = 40;
  localparam int SETTLE   = PATH_MAX + 8;

  // A tracking update reaches the pipeline within LOOP_MAX cycles of its header.
  localparam int LOOP_MAX = 120;

  // After a lane fault, words sent FLUSH_REACH cycles before it may still be lost, and re-alignment
  // may pass over the next frames until RELINK cycles after the release. Markers stand at least 64
  // columns apart, at the first frame after that, and the first one after a release may be missed.
  localparam int FLUSH_REACH = 16;
  localparam int RELINK      = 320;

  // Word states
  localparam byte UNSENT  = 0;
  localparam byte PENDING = 1;
  localparam byte GOOD    = 2;
  localparam byte UNCERTAIN   = 3;
  localparam byte LATE    = 4;
  localparam byte DROPPED = 5;

  // Column kinds
  localparam int COLUMN_SKIP  = 0;
  localparam int COLUMN_ALIGN = 1;
  localparam int COLUMN_SOF   = 2;
  localparam int COLUMN_HEADER  = 3;
  localparam int COLUMN_STAMP    = 4;
  localparam int COLUMN_DATA  = 5;
  localparam int COLUMN_EOF   = 6;
  localparam int COLUMN_EXTRA  = 7;
  localparam int COLUMN_RESTART = 8;

  // Frame faults
  localparam int FAULT_NONE        = 0;
  localparam int FAULT_DELAY       = 1;
  localparam int FAULT_DROP        = 2;
  localparam int FAULT_BAD_TS      = 3;
  localparam int FAULT_BAD_TYPE    = 4;
  localparam int FAULT_BAD_CARRIER = 5;
  localparam int FAULT_EOF_EARLY   = 6;
  localparam int FAULT_EOF_LATE    = 7;
  localparam int FAULT_CODE        = 8;
  localparam int FAULT_MIXED       = 9;
  localparam int FAULT_ALIGN       = 10;
  localparam int FAULT_RESTART     = 11;
  localparam int FAULT_TRAILER     = 12;

  // Expected output
  localparam int EXPECT_EXACT  = 0;
  localparam int EXPECT_ZERO   = 1;
  localparam int EXPECT_EITHER = 2;

  // Counter identifiers
  localparam int COUNTER_ALIGN_LOSS  = 0;
  localparam int COUNTER_DESKEW      = 1;
  localparam int COUNTER_FRAME_GOOD  = 2;
  localparam int COUNTER_FRAME_ERROR = 3;
  localparam int COUNTER_TS_ERROR    = 4;
  localparam int COUNTER_EB          = 5;
  localparam int COUNTER_QUEUE       = 9;
  localparam int COUNTER_CARRIER     = 10;
  localparam int COUNTERS            = COUNTER_CARRIER + 3 * CARRIERS;

  // Link modes
  localparam int LINK_SKIP = 0;
  localparam int LINK_RUN  = 1;

  // DUT ports
  logic                rx_clk [LANES];
  logic                rx_rst_n [LANES];
  logic [15:0]         rx_data [LANES];
  logic [1:0]          rx_k [LANES];
  logic                core_clk;
  logic                core_rst_n;
  logic [63:0]         air_time;
  logic [32*PIPES-1:0] dfe_iq;
  logic [4*PIPES-1:0]  dfe_tag;
  logic [PIPES-1:0]    dfe_valid;
  logic                pclk;
  logic                presetn;
  logic [11:0]         apb_addr;
  logic                apb_sel;
  logic                apb_enable;
  logic                apb_write;
  logic [31:0]         apb_wdata;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  logic                scan_clk;
  logic                test_mode;
  logic                scan_en;
  logic [12:0]         scan_in;
  logic [12:0]         scan_out;

  twb dut (
    .rx_clk0    (rx_clk[0]),
    .rx0_rst_n  (rx_rst_n[0]),
    .rx0_data   (rx_data[0]),
    .rx0_k      (rx_k[0]),
    .rx_clk1    (rx_clk[1]),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx1_data   (rx_data[1]),
    .rx1_k      (rx_k[1]),
    .rx_clk2    (rx_clk[2]),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx2_data   (rx_data[2]),
    .rx2_k      (rx_k[2]),
    .rx_clk3    (rx_clk[3]),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx3_data   (rx_data[3]),
    .rx3_k      (rx_k[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .air_time   (air_time),
    .dfe_iq     (dfe_iq),
    .dfe_tag    (dfe_tag),
    .dfe_valid  (dfe_valid),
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
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string       test_name;
  int          seed;
  real         period_ns;
  int          errors;
  longint      cycle;
  logic [63:0] air_epoch;
  logic [63:0] air_now;
  logic [63:0] air_log [AIR_RING];
  logic [63:0] random_state;
  bit          clocks_running = 1'b0;
  bit          monitor_on = 1'b0;
  bit          core_in_reset = 1'b0;
  int          max_latency;
  longint      samples_seen;
  longint      zeros_seen;
  logic [63:0] measure_from;
  logic [63:0] measure_to;
  longint      measure_count;

  // Clock settings
  real         core_period_ps;
  real         rx_period_ps [LANES];
  real         rx_phase_ps [LANES];
  real         pclk_phase_ps;

  // Link model
  int          link_mode = LINK_SKIP;
  int          lane_hold [LANES];
  bit          lane_burst [LANES];
  longint      lane_column [LANES];
  longint      columns_made;
  longint      next_judged;
  int          skip_per_mille;
  int          idle_columns;
  longint      last_align_column;
  logic [17:0] column_word [COLUMN_RING][LANES];
  int          column_kind [COLUMN_RING];
  int          column_frame [COLUMN_RING];
  int          column_index [COLUMN_RING];
  int          column_sent [COLUMN_RING];
  longint      column_first [COLUMN_RING];
  longint      column_done [COLUMN_RING];

  // Frames
  int          frame_total;
  int          frame_carrier [FRAME_RING];
  longint      frame_first [FRAME_RING];
  int          frame_length [FRAME_RING];
  int          frame_fault [FRAME_RING];
  int          frame_fault_arg [FRAME_RING];
  bit          frame_disrupted [FRAME_RING];

  // Disruption windows, in cycles
  int          window_total;
  longint      window_from [WINDOWS];
  longint      window_to [WINDOWS];

  // Carrier settings
  logic [63:0] carrier_base [CARRIERS];
  logic [63:0] carrier_start [CARRIERS];
  longint      carrier_delay [CARRIERS];
  longint      carrier_drift [CARRIERS];
  logic [31:0] carrier_doppler [CARRIERS];
  longint      carrier_gain [CARRIERS];
  int          carrier_kind [CARRIERS];
  int          carrier_amplitude [CARRIERS];
  int          frame_words [CARRIERS];
  int          session [CARRIERS];
  longint      send_lead [CARRIERS];
  longint      need_slack [CARRIERS];
  bit          closed_loop [CARRIERS];
  longint      start_position [CARRIERS];
  longint      position_step [CARRIERS];
  int          frame_log2;
  int          gain_d;
  int          gain_s;
  logic [11:0] enable_mask;

  // Transmitter per carrier
  bit          sending [CARRIERS];
  bit          background [CARRIERS];
  longint      next_word [CARRIERS];
  longint      end_word [CARRIERS];
  int          fault_total [CARRIERS];
  longint      fault_word [CARRIERS][FAULTS];
  int          fault_kind [CARRIERS][FAULTS];
  int          fault_arg [CARRIERS][FAULTS];
  longint      gap_end [CARRIERS];

  // Word bookkeeping
  byte         word_state [CARRIERS][WORDS];

  // Sine tables as loaded
  logic [31:0] table_value [PIPES][256];
  logic [31:0] table_previous [PIPES][256];
  bit          table_loaded [PIPES][256];
  longint      table_change_from [PIPES][256];
  longint      table_change_to [PIPES][256];

  // Scoreboard
  bit          releasing [CARRIERS];
  bit          deferred [CARRIERS];
  bit          fast_carrier [CARRIERS];
  longint      stop_cycle [CARRIERS];
  longint      stop_from [CARRIERS];
  longint      optional_from [CARRIERS];
  longint      due_k [CARRIERS];
  longint      out_k [CARRIERS];
  longint      due_cycle [CARRIERS][DUE_RING];
  logic [31:0] held_value [CARRIERS][DUE_RING];
  longint      held_cycle [CARRIERS][DUE_RING];
  int          hypothesis_total [CARRIERS];
  longint      hypothesis_position [CARRIERS][HYPOTHESES];
  logic [31:0] hypothesis_phase [CARRIERS][HYPOTHESES];
  longint      hypothesis_drift [CARRIERS][HYPOTHESES];
  logic [31:0] hypothesis_doppler [CARRIERS][HYPOTHESES];
  int          hypothesis_applied [CARRIERS][HYPOTHESES];
  int          change_total [CARRIERS];
  longint      change_drift [CARRIERS][CHANGES];
  logic [31:0] change_doppler [CARRIERS][CHANGES];
  longint      change_correction [CARRIERS][CHANGES];
  longint      change_first [CARRIERS][CHANGES];
  longint      change_last [CARRIERS][CHANGES];
  int          mismatches [CARRIERS];
  longint      release_log_cycle [PIPES][RELEASE_LOG];
  int          release_log_slot [PIPES][RELEASE_LOG];
  int          min_latency;
  longint      overdue [CARRIERS];
  int          carrier_zeros [CARRIERS];

  // Counter events and reads
  int          event_total;
  int          event_counter [EVENTS];
  longint      event_from [EVENTS];
  longint      event_to [EVENTS];
  bit          event_maybe [EVENTS];
  int          read_total;
  int          read_counter_id [READS];
  logic [31:0] read_value [READS];
  longint      read_from [READS];
  longint      read_to [READS];
  longint      clear_from [COUNTERS];
  longint      clear_to [COUNTERS];

  // Tracking headers and candidate loop states
  bit           tracked [CARRIERS];
  int           header_total [CARRIERS];
  logic [63:0]  header_stamp [CARRIERS][HEADERS];
  longint       header_cycle [CARRIERS][HEADERS];
  bit           header_maybe [CARRIERS][HEADERS];
  int           candidate_total [CARRIERS];
  track_state_t candidate_state [CARRIERS][CANDIDATES];
  int           candidate_next [CARRIERS][CANDIDATES];
  int           candidate_updates [CARRIERS][CANDIDATES];
  longint       candidate_update_cycle [CARRIERS][CANDIDATES][HEADERS];
  longint       candidate_update_drift [CARRIERS][CANDIDATES][HEADERS];
  longint       candidate_update_doppler [CARRIERS][CANDIDATES][HEADERS];
  longint       candidate_update_correction [CARRIERS][CANDIDATES][HEADERS];
  int           found_total;
  track_state_t found_state [CANDIDATES];
  int           found_next [CANDIDATES];
  int           found_updates [CANDIDATES];
  longint       found_update_cycle [CANDIDATES][HEADERS];
  longint       found_update_drift [CANDIDATES][HEADERS];
  longint       found_update_doppler [CANDIDATES][HEADERS];
  longint       found_update_correction [CANDIDATES][HEADERS];
  longint       path_cycle [8];
  longint       path_drift [8];
  longint       path_doppler [8];
  longint       path_correction [8];
  bit           found_overflow;
  track_state_t search_state [SEARCH_STACK];
  int           search_index [SEARCH_STACK];
  int           search_depth [SEARCH_STACK];
  int           search_stage [SEARCH_STACK];
  longint       search_at [SEARCH_STACK];
  logic [63:0]  search_previous [SEARCH_STACK];

  // APB master state
  bit          request_go = 1'b0;
  bit          request_done = 1'b0;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  bit          request_aligned;
  logic [31:0] response_rdata;
  logic        response_slverr;
  bit          request_busy = 1'b0;
  bit          access_cut;
  longint      access_from;
  longint      access_to;
  int          access_edges;

  //--------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message, bit always_print = 1'b0);
    errors++;
    if (errors <= 40 || always_print) $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors == 40) $display("[%0.1f ns] further sample errors are counted, not printed", $realtime);
  endfunction

  function automatic string access_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic logic [63:0] next_random();
    return rand_next(random_state);
  endfunction

  function automatic longint random_range(longint low, longint high);
    return rand_between(random_state, low, high);
  endfunction

  function automatic logic [63:0] air_at_now();
    longint time_ps;
    time_ps = longint'($realtime * 1000.0);
    return air_epoch + 64'((time_ps * 768) / 390625);
  endfunction

  function automatic logic [63:0] air_of_cycle(longint at);
    return air_log[int'(at % AIR_RING)];
  endfunction

  //--------------------------------------------------------------------------
  // Clocks and time bus

  initial begin
    core_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(core_period_ps / 2000.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_running);
    #(pclk_phase_ps / 1000.0);
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      real next_ps;
      real wait_ps;
      rx_clk[lane] = 1'b0;
      wait (clocks_running);
      next_ps = rx_phase_ps[lane];
      forever begin
        wait_ps = next_ps - $realtime * 1000.0;
        if (wait_ps < 0.0) wait_ps = 0.0;
        #(wait_ps / 1000.0);

        // Stand aside while a burst drives the clock, then go on from its last edge
        if (lane_burst[lane]) begin
          wait (!lane_burst[lane]);
          next_ps = $realtime * 1000.0 + rx_period_ps[lane] / 2.0;
          continue;
        end
        rx_clk[lane] = ~rx_clk[lane];
        next_ps = next_ps + rx_period_ps[lane] / 2.0;
      end
    end

    // Drive each lane word 2 ns after its edge
    initial begin
      rx_data[lane] = WORD_SKIP[15:0];
      rx_k[lane] = WORD_SKIP[17:16];
      wait (clocks_running);
      forever begin
        @(posedge rx_clk[lane]);
        if (lane_burst[lane]) continue;
        #2.0;
        if (!lane_burst[lane]) lane_send(lane);
      end
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    air_now = air_at_now();
    air_log[int'(cycle % AIR_RING)] = air_now;
    air_time <= #1.0 air_now;
    make_due();
    judge_columns();
  end

  always @(negedge core_clk) begin
    if (monitor_on) monitor_outputs();
  end

  //--------------------------------------------------------------------------
  // Far-end lane transmitter

  function automatic void add_column(logic [17:0] lane0, logic [17:0] lane1, logic [17:0] lane2,
                                      logic [17:0] lane3, int kind, int frame, int index);
    int slot;
    slot = int'(columns_made % COLUMN_RING);
    column_word[slot][0] = lane0;
    column_word[slot][1] = lane1;
    column_word[slot][2] = lane2;
    column_word[slot][3] = lane3;
    column_kind[slot] = kind;
    column_frame[slot] = frame;
    column_index[slot] = index;
    column_sent[slot] = 0;
    column_first[slot] = 0;
    column_done[slot] = 0;
    if (kind == COLUMN_ALIGN) last_align_column = longint'(columns_made);
    columns_made = columns_made + 1;
  endfunction

  function automatic void add_uniform(logic [17:0] word, int kind, int frame);
    add_column(word, word, word, word, kind, frame, 0);
  endfunction

  function automatic void random_skip();
    if (int'(next_random() % 1000) < skip_per_mille) add_uniform(WORD_SKIP, COLUMN_SKIP, -1);
  endfunction

  // Pick the carrier whose next frame is due first
  function automatic int pick_frame();
    int best;
    longint best_time;
    longint ready;
    longint now_tc;
    best = -1;
    best_time = 0;
    now_tc = longint'(air_at_now());

    // Background carriers take only the columns that no other carrier wants
    for (int pass = 0; pass < 2 && best < 0; pass++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (sending[c] && background[c] == (pass == 1) && next_word[c] < end_word[c]) begin
          ready = need_time(c, next_word[c]) - send_lead[c] + fault_delay(c, next_word[c]);
          if (ready <= now_tc && (best < 0 || ready < best_time)) begin
            best = c;
            best_time = ready;
          end
        end
      end
    end
    return best;
  endfunction

  function automatic int fault_of(int c, longint word, output int arg);
    arg = 0;
    for (int i = 0; i < fault_total[c]; i++) begin
      if (fault_word[c][i] >= word && fault_word[c][i] < word + frame_words[c]) begin
        arg = fault_arg[c][i];
        return fault_kind[c][i];
      end
    end
    return FAULT_NONE;
  endfunction

  function automatic longint fault_delay(int c, longint word);
    int arg;
    if (fault_of(c, word, arg) == FAULT_DELAY) return longint'(arg);
    return 0;
  endfunction

  function automatic void add_fault(int c, longint word, int kind, int arg);
    fault_word[c][fault_total[c]] = word;
    fault_kind[c][fault_total[c]] = kind;
    fault_arg[c][fault_total[c]] = arg;
    fault_total[c] = fault_total[c] + 1;
  endfunction

  function automatic logic [17:0] data_word(logic [15:0] value);
    return {2'b00, value};
  endfunction

  function automatic void send_frame(int c);
    int frame;
    int slot;
    int fault;
    int arg;
    int count;
    int sent;
    longint first;
    logic [63:0] stamp;
    logic [63:0] pair;
    logic [17:0] align2;
    logic [15:0] header0;
    logic [17:0] lanes [LANES];

    first = next_word[c];
    count = frame_words[c];
    if (first + count > end_word[c]) count = int'(end_word[c] - first);
    fault = fault_of(c, first, arg);
    frame = frame_total;
    frame_total = frame_total + 1;
    slot = frame % FRAME_RING;
    frame_carrier[slot] = c;
    frame_first[slot] = first;
    frame_length[slot] = count;
    frame_fault[slot] = fault;
    frame_fault_arg[slot] = arg;
    frame_disrupted[slot] = 1'b0;
    next_word[c] = first + count;

    if (fault == FAULT_DROP) return;

    // Marker, delimiter and headers
    // Send a marker only 64 columns or more after the last one, as the far end must
    align2 = (fault == FAULT_ALIGN) ? data_word(16'h0000) : WORD_ALIGN;
    if (fault == FAULT_ALIGN || longint'(columns_made) - last_align_column >= 64) begin
      add_column(WORD_ALIGN, WORD_ALIGN, align2, WORD_ALIGN, COLUMN_ALIGN, frame, 0);
    end
    random_skip();
    add_uniform(WORD_SOF, COLUMN_SOF, frame);
    random_skip();
    header0 = {4'hA, 8'h00, 4'(c)};
    if (fault == FAULT_BAD_TYPE) header0 = {4'h5, 8'h00, 4'(c)};
    if (fault == FAULT_BAD_CARRIER) header0 = {4'hA, 8'h00, 4'(12 + arg % 4)};
    stamp = carrier_base[c] + 64'(first) * 64'(WORD_TC);
    if (fault == FAULT_BAD_TS) stamp = stamp + 64'(arg == 0 ? 1 : arg);

    // Start the frame again with an SOF after its first columns
    if (fault == FAULT_RESTART) begin
      if (arg >= 1) add_column(data_word(header0), data_word(16'(count)), data_word(16'h0000), data_word(16'h0000),
                               COLUMN_EXTRA, frame, 0);
      if (arg >= 2) add_column(data_word(stamp[15:0]), data_word(stamp[31:16]), data_word(stamp[47:32]),
                               data_word(stamp[63:48]), COLUMN_EXTRA, frame, 0);
      add_uniform(WORD_SOF, COLUMN_RESTART, frame);
    end

    lanes[0] = data_word(header0);
    lanes[1] = data_word(16'(count));
    lanes[2] = data_word(16'h0000);
    lanes[3] = data_word(16'h0000);
    if (fault == FAULT_CODE && arg == -2) lanes[1] = WORD_BAD_K;
    add_column(lanes[0], lanes[1], lanes[2], lanes[3], COLUMN_HEADER, frame, 0);
    random_skip();
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = data_word(stamp[16 * lane +: 16]);
    if (fault == FAULT_CODE && arg == -1) lanes[1] = WORD_BAD_K;
    add_column(lanes[0], lanes[1], lanes[2], lanes[3], COLUMN_STAMP, frame, 0);

    // Sample words
    sent = count;
    if (fault == FAULT_EOF_EARLY) sent = count - 1;
    for (int i = 0; i < sent; i++) begin
      random_skip();
      pair = {sample_of(c, 2 * (first + i)), sample_of(c, 2 * (first + i) + 1)};
      for (int lane = 0; lane < LANES; lane++) lanes[lane] = data_word(pair[16 * lane +: 16]);
      if (fault == FAULT_CODE && i == arg) lanes[1] = WORD_BAD_K;
      if (fault == FAULT_MIXED && i == arg) lanes[3] = WORD_SOF;
      add_column(lanes[0], lanes[1], lanes[2], lanes[3], COLUMN_DATA, frame, int'(first + i));
    end
    if (fault == FAULT_EOF_LATE) begin
      add_column(data_word(16'h1234), data_word(16'h5678), data_word(16'h9ABC), data_word(16'hDEF0),
                  COLUMN_EXTRA, frame, 0);
    end
    random_skip();

    // End the frame with the start of a frame of a disabled carrier instead of an EOF
    if (fault == FAULT_TRAILER) begin
      add_uniform(WORD_SOF, COLUMN_RESTART, frame);
      add_column(data_word({4'hA, 8'h00, 4'(arg)}), data_word(16'd1), data_word(16'h0000), data_word(16'h0000),
                 COLUMN_EXTRA, frame, 0);
      add_column(data_word(16'h0000), data_word(16'h0000), data_word(16'h0000), data_word(16'h0000),
                 COLUMN_EXTRA, frame, 0);
      add_column(data_word(16'h1111), data_word(16'h2222), data_word(16'h3333), data_word(16'h4444),
                 COLUMN_EXTRA, frame, 0);
      add_uniform(WORD_EOF, COLUMN_EXTRA, frame);
      return;
    end
    add_uniform(WORD_EOF, COLUMN_EOF, frame);
  endfunction

  function automatic void generate_more();
    int c;
    c = (link_mode == LINK_RUN) ? pick_frame() : -1;
    if (c >= 0) begin
      send_frame(c);
      idle_columns = 0;
    end else begin
      if (longint'(columns_made) - last_align_column >= 64) add_uniform(WORD_ALIGN, COLUMN_ALIGN, -1);
      else add_uniform(WORD_SKIP, COLUMN_SKIP, -1);
      idle_columns = idle_columns + 1;
    end
  endfunction

  function automatic void lane_send(int lane);
    logic [17:0] word;
    int slot;
    word = WORD_SKIP;
    if (link_mode == LINK_RUN) begin
      if (lane_hold[lane] > 0) begin
        lane_hold[lane] = lane_hold[lane] - 1;
      end else begin
        while (lane_column[lane] >= columns_made) generate_more();
        slot = int'(lane_column[lane] % COLUMN_RING);
        word = column_word[slot][lane];
        if (column_sent[slot] == 0) column_first[slot] = cycle;
        column_sent[slot] = column_sent[slot] + 1;
        if (column_sent[slot] == LANES) begin
          column_done[slot] = cycle;
          if (column_kind[slot] == COLUMN_DATA) begin
            set_word(frame_carrier[column_frame[slot] % FRAME_RING], column_index[slot], PENDING);
          end
        end
        lane_column[lane] = lane_column[lane] + 1;
        if (columns_made - lane_column[lane] > COLUMN_RING - 512) fail("link model column ring overrun");
      end
    end
    rx_data[lane] = word[15:0];
    rx_k[lane] = word[17:16];
  endfunction

  //--------------------------------------------------------------------------
  // Arrival classification

  function automatic bit in_window(longint first, longint done);
    for (int i = 0; i < window_total; i++) begin
      if (first <= window_to[i] && done >= window_from[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int open_window(longint from);
    window_from[window_total] = from;
    window_to[window_total] = 64'sh3FFF_FFFF_FFFF_FFFF;
    window_total = window_total + 1;
    return window_total - 1;
  endfunction

  function automatic void add_event(int id, longint low, longint high, bit maybe);
    if (event_total >= EVENTS) begin
      fail("counter event log full");
      return;
    end
    event_counter[event_total] = id;
    event_from[event_total] = low;
    event_to[event_total] = high;
    event_maybe[event_total] = maybe;
    event_total = event_total + 1;
  endfunction

  function automatic byte word_status(int c, longint word);
    if (word < 0) return DROPPED;
    if (word >= WORDS) return UNSENT;
    return word_state[c][int'(word)];
  endfunction

  function automatic void set_word(int c, longint word, byte state);
    if (word >= 0 && word < WORDS) word_state[c][int'(word)] = state;
  endfunction

  // Dropped words of a faulty frame
  function automatic bit fault_drops(int fault, int arg, int position);
    case (fault)
      FAULT_BAD_TS, FAULT_BAD_TYPE, FAULT_BAD_CARRIER, FAULT_ALIGN: return 1'b1;
      FAULT_CODE, FAULT_MIXED: return position >= arg;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void judge_word(int frame, int word, longint done);
    int slot;
    int c;
    int position;
    longint need;
    longint arrive;
    longint keep_low;
    longint keep_high;
    slot = frame % FRAME_RING;
    c = frame_carrier[slot];
    position = int'(longint'(word) - frame_first[slot]);
    if (fault_drops(frame_fault[slot], frame_fault_arg[slot], position)) begin
      set_word(c, word, DROPPED);
      return;
    end
    keep_low = keep_word(c, air_of_cycle(done + PATH_MIN) - 64'(SAMPLE_TC)) + RING_WORDS;
    keep_high = keep_word(c, air_of_cycle(done + PATH_MAX)) + RING_WORDS;
    if (frame_disrupted[slot]) begin
      set_word(c, word, UNCERTAIN);
      add_event(COUNTER_CARRIER + 3 * c + 1, done + PATH_MIN, done + PATH_MAX, 1'b1);
      if (word >= keep_low) add_event(COUNTER_CARRIER + 3 * c + 2, done + PATH_MIN, done + PATH_MAX, 1'b1);
      return;
    end

    // Drop words a ring or more ahead of the keep pointer as overruns
    if (word >= keep_high) begin
      set_word(c, word, DROPPED);
      add_event(COUNTER_CARRIER + 3 * c + 2, done + PATH_MIN, done + PATH_MAX, 1'b0);
      return;
    end
    if (word >= keep_low) begin
      set_word(c, word, UNCERTAIN);
      add_event(COUNTER_CARRIER + 3 * c + 2, done + PATH_MIN, done + PATH_MAX, 1'b1);
      return;
    end

    need = need_time(c, word);
    arrive = longint'(air_of_cycle(done));
    if (arrive + PATH_MAX * 16 + READ_LEAD + need_slack[c] <= need) begin
      set_word(c, word, GOOD);
    end else if (arrive + PATH_MIN * 15 > need + LATENCY_LIMIT * 16 + need_slack[c]) begin
      set_word(c, word, LATE);
      add_event(COUNTER_CARRIER + 3 * c + 1, done + PATH_MIN, done + PATH_MAX, 1'b0);
    end else begin
      set_word(c, word, UNCERTAIN);
      add_event(COUNTER_CARRIER + 3 * c + 1, done + PATH_MIN, done + PATH_MAX, 1'b1);
    end
  endfunction

  // Gap records that the parser may still hold merge the words between two gaps
  function automatic void check_gap_merge(int c, longint first, longint done);
    longint low;
    byte state;
    low = first;
    while (low > 0) begin
      state = word_status(c, low - 1);
      if (state == UNSENT || state == DROPPED || state == UNCERTAIN) low = low - 1;
      else break;
    end
    if (low == first && !(first > 0 && word_status(c, first - 1) == UNSENT)) return;
    if (gap_end[c] >= 0) begin
      longint empties;
      empties = need_time(c, gap_end[c]) + 5 * SAMPLE_TC + LATENCY_LIMIT * 16;
      if (longint'(air_of_cycle(done)) - 64 * 16 <= empties) begin
        for (longint w = gap_end[c]; w < low; w++) begin
          if (word_status(c, w) == GOOD) set_word(c, w, UNCERTAIN);
        end
      end
    end
    gap_end[c] = first;
  endfunction

  function automatic void judge_column(longint column);
    int slot;
    int frame;
    int frame_slot;
    int c;
    int arg;
    bit error_kind;
    int fault_window;
    slot = int'(column % COLUMN_RING);
    frame = column_frame[slot];
    if (frame < 0) return;
    frame_slot = frame % FRAME_RING;
    c = frame_carrier[frame_slot];
    if (in_window(column_first[slot], column_done[slot])) frame_disrupted[frame_slot] = 1'b1;

    case (column_kind[slot])
      COLUMN_ALIGN: begin
        if (frame_fault[frame_slot] == FAULT_ALIGN) begin
          add_event(COUNTER_ALIGN_LOSS, column_done[slot], column_done[slot] + PATH_MAX, frame_disrupted[frame_slot]);

          // Realignment waits for the next marker, so the frames until then may be lost too
          fault_window = open_window(column_done[slot]);
          window_to[fault_window] = column_done[slot] + RELINK;
          lane_fault_events(fault_window);
        end
      end
      COLUMN_STAMP: begin
        if (!frame_disrupted[frame_slot] && !fault_drops(frame_fault[frame_slot], frame_fault_arg[frame_slot], 0)) begin
          check_gap_merge(c, frame_first[frame_slot], column_done[slot]);
        end
        if (tracked[c] && !(frame_fault[frame_slot] inside {FAULT_BAD_TYPE, FAULT_BAD_CARRIER, FAULT_ALIGN})) begin
          if (header_total[c] < HEADERS) begin
            header_stamp[c][header_total[c]] = carrier_base[c] + 64'(frame_first[frame_slot]) * 64'(WORD_TC);
            header_cycle[c][header_total[c]] = column_done[slot];
            header_maybe[c][header_total[c]] = frame_disrupted[frame_slot] || frame_fault[frame_slot] == FAULT_BAD_TS;
            header_total[c] = header_total[c] + 1;
          end
        end
      end
      COLUMN_DATA: judge_word(frame, column_index[slot], column_done[slot]);
      COLUMN_RESTART: begin
        add_event(COUNTER_FRAME_ERROR, column_first[slot] - PATH_MAX, column_done[slot] + PATH_MAX,
                  frame_disrupted[frame_slot]);
      end
      COLUMN_EOF: begin
        error_kind = frame_fault[frame_slot] inside {FAULT_BAD_TYPE, FAULT_BAD_CARRIER, FAULT_EOF_EARLY,
                                          FAULT_EOF_LATE, FAULT_CODE, FAULT_MIXED};
        if (frame_disrupted[frame_slot]) begin
          add_event(COUNTER_FRAME_GOOD, column_done[slot] + PATH_MIN, column_done[slot] + PATH_MAX, 1'b1);
          add_event(COUNTER_FRAME_ERROR, column_first[slot] - 4 * PATH_MAX, column_done[slot] + PATH_MAX, 1'b1);
        end else if (error_kind) begin
          add_event(COUNTER_FRAME_ERROR, column_first[slot] - 300, column_done[slot] + PATH_MAX, 1'b0);
        end else if (frame_fault[frame_slot] == FAULT_BAD_TS) begin
          add_event(COUNTER_TS_ERROR, column_first[slot] - 300, column_done[slot] + PATH_MAX, 1'b0);
        end else if (frame_fault[frame_slot] != FAULT_ALIGN) begin
          add_event(COUNTER_FRAME_GOOD, column_done[slot] + PATH_MIN, column_done[slot] + PATH_MAX, 1'b0);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void judge_columns();
    int slot;
    while (next_judged < columns_made) begin
      slot = int'(next_judged % COLUMN_RING);
      if (column_sent[slot] != LANES || column_done[slot] + SETTLE > cycle) break;
      judge_column(next_judged);
      next_judged = next_judged + 1;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Carrier arithmetic

  function automatic logic [31:0] sample_of(int c, longint n);
    return sample_value(seed, session[c], c, carrier_kind[c], carrier_amplitude[c], n);
  endfunction

  // Release time of the first output sample that needs word w
  function automatic longint need_time(int c, longint word);
    return first_need(start_position[c], position_step[c], longint'(carrier_start[c]), word);
  endfunction

  // Oldest word needed once the samples due by a given time have issued, in open loop
  function automatic longint keep_word(int c, logic [63:0] air);
    longint k;
    longint n;
    k = 0;
    if (air >= carrier_start[c]) k = longint'((air - carrier_start[c]) / 64'(SAMPLE_TC)) + 1;
    n = (start_position[c] + k * position_step[c]) >>> 23;
    return (n - 1) >>> 1;
  endfunction

  function automatic longint release_index(int c, logic [63:0] air);
    if (air <= carrier_start[c]) return 0;
    return longint'((air - carrier_start[c] + 127) / 128);
  endfunction

  function automatic int tap_mode(int c, longint n);
    int mode;
    byte state;
    mode = EXPECT_EXACT;
    for (longint word = (n - 1) >>> 1; word <= (n + 2) >>> 1; word++) begin
      state = word_status(c, word);
      if (state == UNSENT || state == DROPPED || state == LATE) return EXPECT_ZERO;
      if (state != GOOD) mode = EXPECT_EITHER;
    end
    if (fast_carrier[c]) return EXPECT_EITHER;
    return mode;
  endfunction

  function automatic logic [31:0] interpolate(int c, longint position, logic [31:0] entry);
    return interpolate_sample(seed, session[c], c, carrier_kind[c], carrier_amplitude[c], position, entry);
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard

  function automatic void start_scoreboard(int c);
    releasing[c] = 1'b1;
    stop_cycle[c] = -1;
    optional_from[c] = 64'sh3FFF_FFFF_FFFF_FFFF;
    due_k[c] = 0;
    out_k[c] = 0;
    overdue[c] = -1;
    hypothesis_total[c] = 1;
    hypothesis_position[c][0] = start_position[c];
    hypothesis_phase[c][0] = 32'h0;
    hypothesis_drift[c][0] = carrier_drift[c];
    hypothesis_doppler[c][0] = carrier_doppler[c];
    hypothesis_applied[c][0] = 0;
    change_total[c] = 0;
  endfunction

  function automatic void stop_scoreboard(int c, longint from_cycle, longint to_cycle);
    expect_stop(c, from_cycle);
    releasing[c] = 1'b0;
    stop_cycle[c] = to_cycle + LATENCY_LIMIT + 2;
  endfunction

  // Samples may stop from a cycle on, while the disabling write is on its way
  function automatic void expect_stop(int c, longint from_cycle);
    stop_from[c] = from_cycle;
    stop_cycle[c] = 64'sh3FFF_FFFF_FFFF_FFFF;
    optional_from[c] = due_k[c];
    for (longint k = out_k[c]; k < due_k[c]; k++) begin
      if (due_cycle[c][int'(k % DUE_RING)] >= from_cycle - LATENCY_LIMIT) begin
        optional_from[c] = k;
        break;
      end
    end
  endfunction

  function automatic void make_due();
    for (int c = 0; c < CARRIERS; c++) begin
      if (releasing[c]) begin
        while (carrier_start[c] + 64'(SAMPLE_TC * due_k[c]) <= air_now) begin
          due_cycle[c][int'(due_k[c] % DUE_RING)] = cycle;
          due_k[c] = due_k[c] + 1;
          if (due_k[c] - out_k[c] >= DUE_RING) fail($sformatf("carrier %0d: scoreboard queue overflow", c));
        end
      end
    end
  endfunction

  // Candidate table words for the sample issued between two cycles
  function automatic int table_choices(int pipe, int index, longint issue_from, longint issue_to,
                                       output logic [31:0] first, output logic [31:0] second);
    first = table_value[pipe][index];
    second = table_value[pipe][index];
    if (table_change_from[pipe][index] < 0) return 1;
    if (issue_to < table_change_from[pipe][index]) begin
      first = table_previous[pipe][index];
      second = table_previous[pipe][index];
      return 1;
    end
    if (issue_from > table_change_to[pipe][index]) return 1;
    second = table_previous[pipe][index];
    return 2;
  endfunction

  function automatic bit sample_matches(int c, int h, logic [31:0] got, longint due, longint seen,
                                        output logic [31:0] expected, output int mode);
    logic [31:0] entry0, entry1;
    int index;
    int pipe;
    pipe = c % PIPES;
    index = int'(hypothesis_phase[c][h][31:24]);
    mode = tap_mode(c, hypothesis_position[c][h] >>> 23);
    expected = 32'h0;
    if (mode != EXPECT_ZERO && !table_loaded[pipe][index]) begin
      fail($sformatf("carrier %0d: bench did not load table word %0d of pipeline %0d", c, index, pipe));
    end
    void'(table_choices(pipe, index, due, seen, entry0, entry1));
    if (mode != EXPECT_ZERO) expected = interpolate(c, hypothesis_position[c][h], entry0);
    if (mode == EXPECT_ZERO) return got == 32'h0;
    if (got == expected) return 1'b1;
    if (entry1 != entry0 && got == interpolate(c, hypothesis_position[c][h], entry1)) return 1'b1;
    if (mode == EXPECT_EITHER && got == 32'h0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void keep_hypothesis(longint position, logic [31:0] phase, longint drift, logic [31:0] doppler,
                                          int applied, inout int n, inout longint next_position [HYPOTHESES],
                                          inout logic [31:0] next_phase [HYPOTHESES],
                                          inout longint next_drift [HYPOTHESES],
                                          inout logic [31:0] next_doppler [HYPOTHESES],
                                          inout int next_applied [HYPOTHESES]);
    for (int j = 0; j < n; j++) begin
      if (next_position[j] == position && next_phase[j] == phase && next_drift[j] == drift &&
          next_doppler[j] == doppler && next_applied[j] == applied) return;
    end
    if (n >= HYPOTHESES) return;
    next_position[n] = position;
    next_phase[n] = phase;
    next_drift[n] = drift;
    next_doppler[n] = doppler;
    next_applied[n] = applied;
    n = n + 1;
  endfunction

  // Step each hypothesis past sample k. Pending changes may take effect at k, several at once if they
  // arrived together, with their corrections either added or replaced by the latest.
  function automatic void advance_hypotheses(int c, longint k);
    int n;
    longint next_position [HYPOTHESES];
    logic [31:0] next_phase [HYPOTHESES];
    longint next_drift [HYPOTHESES];
    logic [31:0] next_doppler [HYPOTHESES];
    int next_applied [HYPOTHESES];
    int a;
    int last;
    longint sum;
    longint position;
    logic [31:0] phase;
    n = 0;
    for (int h = 0; h < hypothesis_total[c]; h++) begin
      position = hypothesis_position[c][h] + ONE_SAMPLE;
      phase = hypothesis_phase[c][h];
      a = hypothesis_applied[c][h];
      if (!(a < change_total[c] && k >= change_last[c][a])) begin
        keep_hypothesis(position - hypothesis_drift[c][h], phase + hypothesis_doppler[c][h], hypothesis_drift[c][h],
                        hypothesis_doppler[c][h], a, n, next_position, next_phase, next_drift, next_doppler,
                        next_applied);
      end
      sum = 0;
      for (last = a; last < change_total[c] && k >= change_first[c][last]; last++) begin
        sum = sum + change_correction[c][last];
        if (last + 1 < change_total[c] && k >= change_last[c][last + 1]) continue;
        keep_hypothesis(position - change_drift[c][last] - change_correction[c][last],
                        phase + change_doppler[c][last], change_drift[c][last], change_doppler[c][last], last + 1,
                        n, next_position, next_phase, next_drift, next_doppler, next_applied);
        if (last > a) begin
          keep_hypothesis(position - change_drift[c][last] - sum, phase + change_doppler[c][last],
                          change_drift[c][last], change_doppler[c][last], last + 1, n, next_position, next_phase,
                          next_drift, next_doppler, next_applied);
        end
      end
    end
    if (n == 0) begin
      n = 1;
      next_position[0] = hypothesis_position[c][0] + ONE_SAMPLE - hypothesis_drift[c][0];
      next_phase[0] = hypothesis_phase[c][0] + hypothesis_doppler[c][0];
      next_drift[0] = hypothesis_drift[c][0];
      next_doppler[0] = hypothesis_doppler[c][0];
      next_applied[0] = hypothesis_applied[c][0];
    end
    hypothesis_total[c] = n;
    for (int h = 0; h < n; h++) begin
      hypothesis_position[c][h] = next_position[h];
      hypothesis_phase[c][h] = next_phase[h];
      hypothesis_drift[c][h] = next_drift[h];
      hypothesis_doppler[c][h] = next_doppler[h];
      hypothesis_applied[c][h] = next_applied[h];
    end
  endfunction

  function automatic string mode_name(int mode);
    if (mode == EXPECT_ZERO) return "underrun zero";
    if (mode == EXPECT_EITHER) return "this or zero";
    return "exactly";
  endfunction

  function automatic void check_sample(int c, longint k, logic [31:0] got, longint seen);
    int kept;
    logic [31:0] expected;
    logic [31:0] first_expected;
    int mode;
    int first_mode;
    longint due;
    due = due_cycle[c][int'(k % DUE_RING)];
    kept = 0;
    first_expected = 32'h0;
    first_mode = EXPECT_EXACT;
    for (int h = 0; h < hypothesis_total[c]; h++) begin
      if (sample_matches(c, h, got, due, seen, expected, mode)) begin
        hypothesis_position[c][kept] = hypothesis_position[c][h];
        hypothesis_phase[c][kept] = hypothesis_phase[c][h];
        hypothesis_drift[c][kept] = hypothesis_drift[c][h];
        hypothesis_doppler[c][kept] = hypothesis_doppler[c][h];
        hypothesis_applied[c][kept] = hypothesis_applied[c][h];
        kept = kept + 1;
      end else if (h == 0) begin
        first_expected = expected;
        first_mode = mode;
      end
    end
    if (kept == 0) begin
      mismatches[c] = mismatches[c] + 1;
      fail($sformatf("carrier %0d sample %0d: got I=%0d Q=%0d, expected %s I=%0d Q=%0d (n %0d, mu %0d, phase %08h)",
                     c, k, $signed(got[31:16]), $signed(got[15:0]), mode_name(first_mode),
                     $signed(first_expected[31:16]), $signed(first_expected[15:0]), hypothesis_position[c][0] >>> 23,
                     (hypothesis_position[c][0] >>> 7) & 64'hFFFF, hypothesis_phase[c][0]));
      kept = 1;
    end
    hypothesis_total[c] = kept;
    if (got == 32'h0) begin
      zeros_seen = zeros_seen + 1;
      carrier_zeros[c] = carrier_zeros[c] + 1;
      add_event(COUNTER_CARRIER + 3 * c, due - 4 * 8 - PATH_MAX, seen, 1'b0);
    end
    advance_hypotheses(c, k);
  endfunction

  // An output that fits the next sample and not this one means this one was left out
  function automatic bit skipped(int c, longint k, logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] entry;
    longint position;
    int mode;
    if (sample_matches(c, 0, value, due_cycle[c][int'(k % DUE_RING)], cycle, expected, mode)) return 1'b0;
    position = hypothesis_position[c][0] + ONE_SAMPLE - hypothesis_drift[c][0];
    if (tap_mode(c, position >>> 23) != EXPECT_EXACT) return 1'b0;
    entry = table_value[c % PIPES][int'(((hypothesis_phase[c][0] + hypothesis_doppler[c][0]) >> 24) & 32'hFF)];
    return interpolate(c, position, entry) == value;
  endfunction

  // First cycle of a sample's wait in which its pipeline released no carrier of a lower slot, or -1. A lower
  // slot that is being stopped may issue a sample that never reaches the port, so it also explains a wait.
  function automatic longint unexplained_wait(int p, int slot, longint wait_cycles);
    longint at;
    bit explained;
    for (longint j = 1; j <= wait_cycles; j++) begin
      at = cycle - j;
      explained = release_log_cycle[p][int'(at % RELEASE_LOG)] == at && release_log_slot[p][int'(at % RELEASE_LOG)] < slot;
      for (int lower = p; lower < slot * PIPES; lower += PIPES) begin
        if (at >= stop_from[lower] && at <= stop_cycle[lower]) explained = 1'b1;
      end
      if (!explained) return at;
    end
    return -1;
  endfunction

  function automatic void log_release(int p, int c);
    release_log_cycle[p][int'(cycle % RELEASE_LOG)] = cycle;
    release_log_slot[p][int'(cycle % RELEASE_LOG)] = c / PIPES;
  endfunction

  function automatic void monitor_outputs();
    int c;
    longint k;
    longint latency;
    logic [31:0] value;
    logic [3:0] tag;
    logic [63:0] release_time;
    if (!core_rst_n || core_in_reset) begin
      if (dfe_valid != '0) fail($sformatf("dfe_valid %b while the core is in reset", dfe_valid));
      return;
    end
    for (int p = 0; p < PIPES; p++) begin
      if (dfe_valid[p]) begin
        tag = dfe_tag[4 * p +: 4];
        value = dfe_iq[32 * p +: 32];
        c = int'(tag);
        if (c >= CARRIERS || c % PIPES != p) begin
          fail($sformatf("pipeline %0d released tag %0d", p, tag));
          continue;
        end
        log_release(p, c);
        if (out_k[c] >= due_k[c]) begin
          fail($sformatf("carrier %0d released a sample with none due (next %0d)", c, out_k[c]));
          continue;
        end
        if (!releasing[c] && cycle > stop_cycle[c]) begin
          fail($sformatf("carrier %0d released a sample after it was stopped", c));
          continue;
        end
        k = out_k[c];
        if (!deferred[c] && k + 1 < due_k[c] && skipped(c, k, value)) begin
          fail($sformatf("carrier %0d sample %0d was never released", c, k));
          advance_hypotheses(c, k);
          k = k + 1;
        end
        latency = cycle - due_cycle[c][int'(k % DUE_RING)];
        if (latency > LATENCY_LIMIT) fail($sformatf("carrier %0d sample %0d: latency %0d cycles", c, k, latency));
        if (latency < LATENCY_MIN) begin
          fail($sformatf("carrier %0d sample %0d: latency %0d cycles, below %0d", c, k, latency, LATENCY_MIN));
        end else if (unexplained_wait(p, c / PIPES, latency - LATENCY_MIN) >= 0) begin
          fail($sformatf("carrier %0d sample %0d: latency %0d cycles, but pipeline %0d released no lower slot at cycle %0d",
                         c, k, latency, p, unexplained_wait(p, c / PIPES, latency - LATENCY_MIN)));
        end
        if (latency > max_latency) max_latency = int'(latency);
        if (latency < min_latency) min_latency = int'(latency);
        samples_seen = samples_seen + 1;
        release_time = carrier_start[c] + 64'(SAMPLE_TC * k);
        if (release_time >= measure_from && release_time < measure_to) measure_count = measure_count + 1;
        if (deferred[c]) begin
          held_value[c][int'(k % DUE_RING)] = value;
          held_cycle[c][int'(k % DUE_RING)] = cycle;
        end else begin
          check_sample(c, k, value, cycle);
        end
        out_k[c] = k + 1;
      end
    end

    // Samples overdue, reported once and still awaited
    for (c = 0; c < CARRIERS; c++) begin
      if (out_k[c] < due_k[c] && cycle - due_cycle[c][int'(out_k[c] % DUE_RING)] > LATENCY_LIMIT) begin
        if (out_k[c] >= optional_from[c]) begin
          out_k[c] = due_k[c];
        end else if (overdue[c] != out_k[c]) begin
          fail($sformatf("carrier %0d sample %0d not released within %0d cycles", c, out_k[c], LATENCY_LIMIT));
          overdue[c] = out_k[c];
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // APB master

  // Check APB outputs only change after rising edges of pclk
  int presetn_falls = 0;

  always @(negedge presetn) presetn_falls = presetn_falls + 1;

  initial begin
    logic [33:0] held;
    int falls;
    wait (clocks_running);
    forever begin
      @(posedge pclk);
      #5.0;
      held = {apb_ready, apb_slverr, apb_rdata};
      falls = presetn_falls;
      #10.0;
      if (presetn && falls == presetn_falls && {apb_ready, apb_slverr, apb_rdata} != held) begin
        fail($sformatf("APB outputs changed while pclk was low: ready, slverr and rdata %09h before, %09h after",
                       held, {apb_ready, apb_slverr, apb_rdata}));
      end
    end
  end

  // One process runs the protocol so that each call site stays small
  initial begin
    wait (clocks_running);
    forever begin
      wait (request_go);
      request_go = 1'b0;
      apb_serve();
      request_done = 1'b1;
    end
  end

  task automatic apb_serve();
    int waited;
    access_cut = 1'b0;
    if (!request_aligned) begin
      @(posedge pclk);
      #1.0;
    end
    access_from = cycle;
    access_edges = 0;
    apb_addr = request_addr;
    apb_write = request_write;
    apb_wdata = request_wdata;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    @(posedge pclk);
    access_edges = access_edges + 1;
    #1.0;
    apb_enable = 1'b1;
    waited = 0;
    response_rdata = 32'h0;
    response_slverr = 1'b0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        access_cut = 1'b1;
        break;
      end
      if (apb_ready) begin
        response_rdata = apb_rdata;
        response_slverr = apb_slverr;
        break;
      end
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("APB %s of %03h: no apb_ready after 64 cycles", access_kind(request_write),
                       request_addr));
        access_cut = 1'b1;
        break;
      end
      @(posedge pclk);
      access_edges = access_edges + 1;
    end
    if (!access_cut) begin
      @(posedge pclk);
      access_edges = access_edges + 1;
      #1.0;
    end
    access_to = cycle;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    if (!access_cut && response_slverr && !request_write && response_rdata != 32'h0) begin
      fail($sformatf("APB read of %03h ended with apb_slverr and data %08h", request_addr, response_rdata));
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input bit aligned = 1'b0);
    while (request_busy) @(posedge pclk);
    request_busy = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_aligned = aligned;
    request_done = 1'b0;
    request_go = 1'b1;
    wait (request_done);
    rdata = response_rdata;
    slverr = response_slverr;
    request_busy = 1'b0;
  endtask

  // Normal access: no error, ready within four to eight cycles
  task automatic apb_write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic slverr;
    apb_access(1'b1, addr, data, unused, slverr);
    if (slverr) fail($sformatf("APB write of %08h to %03h ended with apb_slverr", data, addr));
    check_access_length(addr);
  endtask

  task automatic apb_read_ok(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr);
    if (slverr) fail($sformatf("APB read of %03h ended with apb_slverr", addr));
    check_access_length(addr);
  endtask

  function automatic void check_access_length(logic [11:0] addr);
    if (!access_cut && (access_edges < 5 || access_edges > 9)) begin
      fail($sformatf("APB access to %03h took %0d cycles, outside 5 to 9", addr, access_edges));
    end
  endfunction

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    apb_read_ok(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected & mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input string name);
    logic [31:0] data;
    logic slverr;
    apb_access(write, addr, wdata, data, slverr);
    if (!slverr) fail($sformatf("%s: %s of %03h ended without apb_slverr", name, access_kind(write), addr));
    if (!write && data != 32'h0) fail($sformatf("%s: refused read of %03h returned %08h", name, addr, data));
  endtask

  // Counter read, judged against the event log at the end
  task automatic read_counter(input int id);
    logic [31:0] data;
    apb_read_ok(counter_addr(id), data);
    if (read_total < READS) begin
      read_counter_id[read_total] = id;
      read_value[read_total] = data;
      read_from[read_total] = access_from;
      read_to[read_total] = access_to;
      read_total = read_total + 1;
    end
  endtask

  task automatic clear_counter(input int id);
    apb_write_ok(counter_addr(id), 32'h0);
    clear_from[id] = access_from;
    clear_to[id] = access_to;
  endtask

  function automatic logic [11:0] counter_addr(int id);
    if (id < COUNTER_EB) return REG_ALIGN_LOSS + 12'(4 * id);
    if (id < COUNTER_QUEUE) return REG_EB_OVERFLOW0 + 12'(4 * (id - COUNTER_EB));
    if (id == COUNTER_QUEUE) return REG_QUEUE_OVERRUN;
    return carrier_reg((id - COUNTER_CARRIER) / 3, CAR_UNDERRUN + 12'(4 * ((id - COUNTER_CARRIER) % 3)));
  endfunction

  function automatic string counter_name(int id);
    string names [COUNTER_CARRIER];
    names = '{"ALIGN_LOSS_COUNT", "DESKEW_OVERFLOW_COUNT", "FRAME_GOOD_COUNT", "FRAME_ERROR_COUNT",
              "TS_ERROR_COUNT", "EB_OVERFLOW_COUNT0", "EB_OVERFLOW_COUNT1", "EB_OVERFLOW_COUNT2",
              "EB_OVERFLOW_COUNT3", "QUEUE_OVERRUN_COUNT"};
    if (id < COUNTER_CARRIER) return names[id];
    case ((id - COUNTER_CARRIER) % 3)
      0: return $sformatf("carrier %0d UNDERRUN_COUNT", (id - COUNTER_CARRIER) / 3);
      1: return $sformatf("carrier %0d LATE_COUNT", (id - COUNTER_CARRIER) / 3);
      default: return $sformatf("carrier %0d OVERRUN_COUNT", (id - COUNTER_CARRIER) / 3);
    endcase
  endfunction

  task automatic read_all_counters(input logic [11:0] carriers);
    for (int id = 0; id < COUNTER_CARRIER; id++) read_counter(id);
    for (int c = 0; c < CARRIERS; c++) begin
      if (carriers[c]) begin
        for (int j = 0; j < 3; j++) read_counter(COUNTER_CARRIER + 3 * c + j);
      end
    end
  endtask

  function automatic void judge_counters();
    int low;
    int high;
    int id;
    bit cleared;
    for (int r = 0; r < read_total; r++) begin
      id = read_counter_id[r];
      cleared = clear_from[id] >= 0 && clear_to[id] < read_from[r];
      low = 0;
      high = 0;
      for (int e = 0; e < event_total; e++) begin
        if (event_counter[e] != id) continue;
        if (cleared && event_to[e] < clear_from[id]) continue;
        if (!event_maybe[e] && event_to[e] < read_from[r] && !(cleared && event_from[e] <= clear_to[id])) low = low + 1;
        if (event_from[e] <= read_to[r]) high = high + 1;
      end
      if (high > 65535) high = 65535;
      if (low > 65535) low = 65535;
      if (read_value[r][31:16] != 16'h0 || int'(read_value[r][15:0]) < low || int'(read_value[r][15:0]) > high) begin
        fail($sformatf("%s read %0d at cycle %0d, expected %0d to %0d", counter_name(id), read_value[r],
                       read_from[r], low, high), 1'b1);
      end else if (low != high) begin
        note($sformatf("%s read %0d, allowed %0d to %0d", counter_name(id), read_value[r][15:0], low, high));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Configuration

  task automatic load_tables(input int pipe);
    note($sformatf("loading sine table of pipeline %0d", pipe));
    for (int i = 0; i < 256; i++) begin
      table_value[pipe][i] = table_word(i);
      apb_write_ok(table_reg(pipe, i), table_value[pipe][i]);
      table_loaded[pipe][i] = 1'b1;
      table_change_from[pipe][i] = -1;
    end
  endtask

  task automatic set_loop(input int log2_length, input int gd, input int gs);
    frame_log2 = log2_length;
    gain_d = gd;
    gain_s = gs;
    apb_write_ok(REG_FRAME_LOG2, 32'(log2_length));
    apb_write_ok(REG_LOOP_GAIN, {20'h0, 4'(gs), 4'h0, 4'(gd)});
  endtask

  // Choose a carrier's timing around a start time, with T(0) at a given position in Tc
  function automatic void plan_carrier(int c, logic [63:0] start, longint delay_tc, longint lead,
                                       longint position_tc = 160);
    longint delay;
    longint target;
    logic [63:0] base;
    carrier_start[c] = start;
    delay = (delay_tc <<< 16) + random_range(0, 65535);
    target = (longint'(start) <<< 16) - delay - (position_tc <<< 16);
    base = 64'(target >>> 16) & ~64'hFF;
    carrier_base[c] = base;
    carrier_delay[c] = delay;
    send_lead[c] = lead;
    need_slack[c] = 0;
    start_position[c] = ((longint'(start) - longint'(base)) <<< 16) - delay;
  endfunction

  function automatic void random_style(int c);
    carrier_drift[c] = random_range(-3000, 3000);
    carrier_doppler[c] = 32'(random_range(-64'sd134217728, 64'sd134217728));
    carrier_gain[c] = random_range(-32768, 32767);
    carrier_kind[c] = c % 3;
    carrier_amplitude[c] = (c % 3 == 1) ? 20000 : 15000;
    frame_words[c] = 32;
    closed_loop[c] = 1'b0;
  endfunction

  task automatic write_carrier(input int c);
    logic [31:0] values [9];
    session[c] = session[c] + 1;
    position_step[c] = ONE_SAMPLE - carrier_drift[c];
    values = '{carrier_base[c][31:0], carrier_base[c][63:32], carrier_start[c][31:0], carrier_start[c][63:32],
               carrier_delay[c][31:0], {16'h0, carrier_delay[c][47:32]}, carrier_drift[c][31:0], carrier_doppler[c],
               {16'h0, carrier_gain[c][15:0]}};
    for (int i = 0; i < 9; i++) apb_write_ok(carrier_reg(c, 12'(4 * i)), values[i]);
  endtask

  // Clear the bookkeeping of a new carrier session
  function automatic void new_session(int c);
    for (int w = 0; w < WORDS; w++) word_state[c][w] = UNSENT;
    fault_total[c] = 0;
    gap_end[c] = -1;
    header_total[c] = 0;
    candidate_total[c] = 1;
    candidate_state[c][0] = track_init(carrier_delay[c], carrier_drift[c], longint'($signed(carrier_doppler[c])));
    candidate_next[c][0] = 0;
    candidate_updates[c][0] = 0;
    mismatches[c] = 0;
  endfunction

  // Enable carriers, start their transmitters and scoreboards
  task automatic enable_carriers(input logic [11:0] mask);
    logic [11:0] rising;
    rising = mask & ~enable_mask;
    for (int c = 0; c < CARRIERS; c++) if (rising[c]) new_session(c);
    apb_write_ok(REG_CARRIER_ENABLE, {20'h0, enable_mask | mask});
    enable_mask = enable_mask | mask;
    for (int c = 0; c < CARRIERS; c++) begin
      if (rising[c]) begin
        start_scoreboard(c);
        next_word[c] = ((start_position[c] >>> 23) - 1) >>> 1;
        end_word[c] = WORDS - 8;
        sending[c] = 1'b1;
      end
    end
  endtask

  task automatic disable_carriers(input logic [11:0] mask);
    for (int c = 0; c < CARRIERS; c++) if (mask[c]) sending[c] = 1'b0;
    for (int c = 0; c < CARRIERS; c++) if (mask[c] && releasing[c]) expect_stop(c, cycle);
    apb_write_ok(REG_CARRIER_ENABLE, {20'h0, enable_mask & ~mask});
    enable_mask = enable_mask & ~mask;
    for (int c = 0; c < CARRIERS; c++) if (mask[c] && releasing[c]) stop_scoreboard(c, access_from, access_to);
  endtask

  // Twelve carriers spread over one frame period
  task automatic plan_workload(input logic [63:0] start, input longint lead);
    for (int c = 0; c < CARRIERS; c++) begin
      random_style(c);
      plan_carrier(c, start + 64'(c * 683 + random_range(0, 100)), random_range(20000, 60000), lead);
    end
  endtask

  //--------------------------------------------------------------------------
  // Bring-up

  task automatic start_clocks(input real ppm [LANES], input int skew [LANES]);
    core_period_ps = period_ns * 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_period_ps[lane] = 1.0e6 / 122.88 / (1.0 + ppm[lane] * 1.0e-6);
      rx_phase_ps[lane] = real'(random_range(100, 8000));
      lane_hold[lane] = skew[lane];
    end
    pclk_phase_ps = real'(random_range(0, 19000));
    clocks_running = 1'b1;
  endtask

  task automatic reset_all();
    // Start every reset high and then assert it, because a two-state simulator applies an asynchronous
    // reset only on its edge, and flops behind a closed clock gate see no clock edge in reset.
    core_rst_n = 1'b1;
    presetn = 1'b1;
    for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b0;
    #100.0;
    monitor_on = 1'b1;
    core_in_reset = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      #(real'(random_range(1, 40)));
      rx_rst_n[lane] = 1'b1;
    end
    #(real'(random_range(1, 30)));
    core_rst_n = 1'b1;
    #(real'(random_range(1, 30)));
    presetn = 1'b1;

    // Start the link once every reset has passed its synchronizers
    #(400.0);
  endtask

  task automatic wait_aligned();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      apb_read_ok(REG_LINK_STATUS, status);
      if (status[0]) begin
        note("link aligned");
        return;
      end
    end
    fail("link did not align");
  endtask

  task automatic standard_bring_up(input real ppm [LANES], input int skew [LANES]);
    start_clocks(ppm, skew);
    reset_all();
    link_mode = LINK_RUN;
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int p = 0; p < PIPES; p++) load_tables(p);
    wait_aligned();
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_air(input logic [63:0] limit);
    while (air_now < limit) @(posedge core_clk);
  endtask

  // Measure over whole sample periods
  task automatic measure_throughput(input logic [63:0] from, input int periods);
    real microseconds;
    measure_from = from;
    measure_to = from + 64'(periods * SAMPLE_TC);
    measure_count = 0;
    note($sformatf("measuring DFE samples over %0d sample periods", periods));
    wait_air(measure_to + 64'(LATENCY_LIMIT * 16 + 64));
    microseconds = real'(periods) * 128.0 / 1966.08;
    $display("FIGURE dfe_msps %0.3f", real'(measure_count) / microseconds);
    note($sformatf("%0d samples released in %0.3f us", measure_count, microseconds));
  endtask

  //--------------------------------------------------------------------------
  // Tracking loop candidates

  function automatic logic [31:0] track_field(track_state_t state, int field);
    case (field)
      0: return state.d[31:0];
      1: return {16'h0, state.d[47:32]};
      2: return state.s[31:0];
      default: return state.f[31:0];
    endcase
  endfunction

  function automatic void keep_found(int c, int candidate, track_state_t state, int next, int depth);
    for (int i = 0; i < found_total; i++) begin
      if (found_state[i].d == state.d && found_state[i].s == state.s && found_state[i].f == state.f &&
          found_state[i].h == state.h && found_next[i] == next && found_state[i].count == state.count) return;
    end
    if (found_total >= CANDIDATES) begin
      found_overflow = 1'b1;
      return;
    end
    found_state[found_total] = state;
    found_next[found_total] = next;
    found_updates[found_total] = candidate_updates[c][candidate] + depth;
    for (int u = 0; u < candidate_updates[c][candidate]; u++) begin
      found_update_cycle[found_total][u] = candidate_update_cycle[c][candidate][u];
      found_update_drift[found_total][u] = candidate_update_drift[c][candidate][u];
      found_update_doppler[found_total][u] = candidate_update_doppler[c][candidate][u];
      found_update_correction[found_total][u] = candidate_update_correction[c][candidate][u];
    end
    for (int u = 0; u < depth; u++) begin
      found_update_cycle[found_total][candidate_updates[c][candidate] + u] = path_cycle[u];
      found_update_drift[found_total][candidate_updates[c][candidate] + u] = path_drift[u];
      found_update_doppler[found_total][candidate_updates[c][candidate] + u] = path_doppler[u];
      found_update_correction[found_total][candidate_updates[c][candidate] + u] = path_correction[u];
    end
    found_total = found_total + 1;
  endfunction

  // Try every order-preserving outcome of the headers not yet accounted for, depth first. The search keeps
  // its own stack because the simulator's code for a recursive function failed to compile in long tests.
  function automatic void track_search(int c, int candidate, int field, logic [31:0] value, longint read_lo,
                                       longint read_hi);
    int top;
    int index;
    int depth;
    bit pushed;
    track_state_t next;
    logic [63:0] air;
    longint m;
    top = 0;
    search_state[0] = candidate_state[c][candidate];
    search_index[0] = candidate_next[c][candidate];
    search_depth[0] = 0;
    search_stage[0] = 0;
    while (top >= 0) begin
      index = search_index[top];
      depth = search_depth[top];
      if (search_stage[top] == 0) begin
        // Require every header older than LOOP_MAX cycles to be processed
        if (track_field(search_state[top], field) == value &&
            (index >= header_total[c] || header_cycle[c][index] + LOOP_MAX >= read_lo)) begin
          keep_found(c, candidate, search_state[top], index, depth);
        end
        if (index >= header_total[c] || depth >= 3 || header_cycle[c][index] + PATH_MIN > read_hi) begin
          top = top - 1;
          continue;
        end
        search_stage[top] = 1;
        search_at[top] = header_cycle[c][index] + PATH_MIN - 2;
        search_previous[top] = 64'h0;

        // Try a header that may have been lost as skipped first
        if (header_maybe[c][index]) begin
          if (top + 1 >= SEARCH_STACK) begin
            fail($sformatf("carrier %0d: tracking search deeper than %0d", c, SEARCH_STACK));
            return;
          end
          search_state[top + 1] = search_state[top];
          search_index[top + 1] = index + 1;
          search_depth[top + 1] = depth;
          search_stage[top + 1] = 0;
          top = top + 1;
        end
        continue;
      end

      // Take the header at its next distinct arrival time
      pushed = 1'b0;
      while (!pushed && search_at[top] <= header_cycle[c][index] + PATH_MAX && search_at[top] <= read_hi) begin
        air = air_of_cycle(search_at[top]);
        search_at[top] = search_at[top] + 1;
        if (air == search_previous[top]) continue;
        search_previous[top] = air;
        m = sat32(longint'(air - header_stamp[c][index]));
        next = track_update(search_state[top], m, frame_log2, gain_d, gain_s, carrier_gain[c]);
        path_cycle[depth] = search_at[top];
        path_drift[depth] = next.s;
        path_doppler[depth] = next.f;
        path_correction[depth] = next.corr;
        if (top + 1 >= SEARCH_STACK) begin
          fail($sformatf("carrier %0d: tracking search deeper than %0d", c, SEARCH_STACK));
          return;
        end
        search_state[top + 1] = next;
        search_index[top + 1] = index + 1;
        search_depth[top + 1] = depth + 1;
        search_stage[top + 1] = 0;
        top = top + 1;
        pushed = 1'b1;
      end
      if (!pushed) top = top - 1;
    end
  endfunction

  task automatic read_track(input int c, input int field);
    logic [31:0] data;
    logic [11:0] offset;
    offset = CAR_TRACK_DELAY_LO + 12'(4 * field);
    apb_read_ok(carrier_reg(c, offset), data);
    if (field == 1) data = {16'h0, data[15:0]};
    found_total = 0;
    found_overflow = 1'b0;
    for (int candidate = 0; candidate < candidate_total[c]; candidate++) begin
      track_search(c, candidate, field, data, access_from, access_to);
    end
    if (found_total == 0) begin
      fail($sformatf("carrier %0d TRACK register %03h reads %08h, which no order of its %0d headers gives (model %08h)",
                     c, offset, data, header_total[c], track_field(candidate_state[c][0], field)));
      return;
    end
    if (found_overflow) note($sformatf("carrier %0d: more than %0d tracking candidates", c, CANDIDATES));
    candidate_total[c] = found_total;
    for (int i = 0; i < found_total; i++) begin
      candidate_state[c][i] = found_state[i];
      candidate_next[c][i] = found_next[i];
      candidate_updates[c][i] = found_updates[i];
      for (int u = 0; u < found_updates[i]; u++) begin
        candidate_update_cycle[c][i][u] = found_update_cycle[i][u];
        candidate_update_drift[c][i][u] = found_update_drift[i][u];
        candidate_update_doppler[c][i][u] = found_update_doppler[i][u];
        candidate_update_correction[c][i][u] = found_update_correction[i][u];
      end
    end
  endtask

  task automatic read_track_all(input int c);
    for (int field = 0; field < 4; field++) read_track(c, field);
  endtask

  // Follow each tracked carrier's headers with a read of its delay estimate
  task automatic track_reader(input logic [11:0] carriers, input longint delay_cycles);
    int seen [CARRIERS];
    for (int c = 0; c < CARRIERS; c++) seen[c] = 0;
    forever begin
      @(posedge core_clk);
      for (int c = 0; c < CARRIERS; c++) begin
        if (carriers[c] && seen[c] < header_total[c] && cycle >= header_cycle[c][seen[c]] + delay_cycles) begin
          seen[c] = header_total[c];
          read_track(c, 0);
        end
      end
    end
  endtask

  // Check closed-loop outputs once every update is known
  function automatic void replay_closed_loop(int c);
    int updates;
    longint parse;
    longint first;
    longint last;
    if (candidate_total[c] == 0) return;
    updates = candidate_updates[c][0];
    for (int i = 1; i < candidate_total[c]; i++) begin
      if (candidate_updates[c][i] != updates) begin
        fail($sformatf("carrier %0d: tracking updates not resolved to one sequence", c));
        return;
      end
      for (int u = 0; u < updates; u++) begin
        if (candidate_update_drift[c][i][u] != candidate_update_drift[c][0][u] ||
            candidate_update_doppler[c][i][u] != candidate_update_doppler[c][0][u] ||
            candidate_update_correction[c][i][u] != candidate_update_correction[c][0][u]) begin
          fail($sformatf("carrier %0d: tracking updates not resolved to one sequence", c));
          return;
        end
      end
    end
    hypothesis_total[c] = 1;
    hypothesis_position[c][0] = start_position[c];
    hypothesis_phase[c][0] = 32'h0;
    hypothesis_drift[c][0] = carrier_drift[c];
    hypothesis_doppler[c][0] = carrier_doppler[c];
    hypothesis_applied[c][0] = 0;
    change_total[c] = 0;
    for (int u = 0; u < updates && u < CHANGES; u++) begin
      parse = candidate_update_cycle[c][0][u];
      first = out_k[c];
      last = out_k[c];
      for (longint k = 0; k < out_k[c]; k++) begin
        if (held_cycle[c][int'(k % DUE_RING)] > parse) begin
          first = (k > 0) ? k - 1 : 0;
          break;
        end
      end
      for (longint k = first; k < out_k[c]; k++) begin
        if (due_cycle[c][int'(k % DUE_RING)] > parse + LOOP_MAX) begin
          last = k;
          break;
        end
      end
      change_drift[c][u] = candidate_update_drift[c][0][u];
      change_doppler[c][u] = candidate_update_doppler[c][0][u][31:0];
      change_correction[c][u] = candidate_update_correction[c][0][u];
      change_first[c][u] = first;
      change_last[c][u] = last;
      change_total[c] = u + 1;
    end
    note($sformatf("carrier %0d: checking %0d closed-loop samples against %0d updates", c, out_k[c], change_total[c]));
    for (longint k = 0; k < out_k[c]; k++) begin
      check_sample(c, k, held_value[c][int'(k % DUE_RING)], held_cycle[c][int'(k % DUE_RING)]);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Reference vectors

  task automatic check_reference_vectors();
    string wanted [16];
    longint rows [][16];
    int n;
    int bad;
    logic [31:0] word;
    longint position;
    track_state_t state;

    note("checking scoreboard arithmetic against the reference vectors");
    wanted = '{0: "a", 1: "b", 2: "c", 3: "d", 4: "mu", 5: "y", default: ""};
    n = read_vectors("tests/cases/farrow_vectors.txt", wanted, 6, rows);
    if (n < 0) fail("tests/cases/farrow_vectors.txt cannot be read");
    bad = 0;
    for (int r = 0; r < n; r++) begin
      if (farrow(rows[r][0], rows[r][1], rows[r][2], rows[r][3], rows[r][4]) != rows[r][5]) bad++;
    end
    note($sformatf("Farrow vectors: %0d rows, %0d disagree", n, bad));
    if (n <= 0 || bad != 0) fail("Farrow model disagrees with the reference vectors");

    wanted = '{0: "i", 1: "q", 2: "cos", 3: "sin", 4: "i_out", 5: "q_out", default: ""};
    n = read_vectors("tests/cases/rotator_vectors.txt", wanted, 6, rows);
    if (n < 0) fail("tests/cases/rotator_vectors.txt cannot be read");
    bad = 0;
    for (int r = 0; r < n; r++) begin
      word = rotate(rows[r][0], rows[r][1], rows[r][2], rows[r][3]);
      if (longint'($signed(word[31:16])) != rows[r][4] || longint'($signed(word[15:0])) != rows[r][5]) bad++;
    end
    note($sformatf("rotator vectors: %0d rows, %0d disagree", n, bad));
    if (n <= 0 || bad != 0) fail("rotator model disagrees with the reference vectors");

    wanted = '{0: "i", 1: "cos", 2: "sin", default: ""};
    n = read_vectors("tests/cases/sine_table.txt", wanted, 3, rows);
    if (n < 0) fail("tests/cases/sine_table.txt cannot be read");
    bad = 0;
    for (int r = 0; r < n; r++) begin
      word = table_word(int'(rows[r][0]));
      if (longint'($signed(word[31:16])) != rows[r][1] || longint'($signed(word[15:0])) != rows[r][2]) bad++;
    end
    note($sformatf("sine table: %0d rows, %0d disagree", n, bad));
    if (n != 256 || bad != 0) fail("sine table disagrees with the reference table");

    wanted = '{0: "n_in", 1: "f_in", 2: "drift", 3: "corr", 4: "n_out", 5: "f_out", default: ""};
    n = read_vectors("tests/cases/accumulator_vectors.txt", wanted, 6, rows);
    if (n < 0) fail("tests/cases/accumulator_vectors.txt cannot be read");
    bad = 0;
    for (int r = 0; r < n; r++) begin
      position = ring_step((rows[r][0] <<< 23) + rows[r][1], rows[r][2], rows[r][3]);
      if ((position >>> 23) != rows[r][4] || (position & 64'h7F_FFFF) != rows[r][5]) bad++;
    end
    note($sformatf("accumulator vectors: %0d rows, %0d disagree", n, bad));
    if (n <= 0 || bad != 0) fail("position accumulator disagrees with the reference vectors");

    wanted = '{0: "carrier_step", 1: "m", 2: "gd", 3: "gs", 4: "L", 5: "gain", 6: "d_before", 7: "s_before",
               8: "f_before", 9: "h_before", 10: "m16", 11: "d_after", 12: "s_after", 13: "f_after", 14: "h_after",
               default: ""};
    n = read_vectors("tests/cases/tracking_vectors.txt", wanted, 15, rows);
    if (n < 0) fail("tests/cases/tracking_vectors.txt cannot be read");
    bad = 0;
    for (int r = 0; r < n; r++) begin
      if (rows[r][0] == 0) state = track_init(rows[r][6], rows[r][7], rows[r][8]);
      if (state.d != rows[r][6] || state.s != rows[r][7] || state.f != rows[r][8] || state.h != rows[r][9] ||
          state.history[state.count % 16] != rows[r][10]) bad++;
      state = track_update(state, rows[r][1], int'(rows[r][4]), int'(rows[r][2]), int'(rows[r][3]), rows[r][5]);
      if (state.d != rows[r][11] || state.s != rows[r][12] || state.f != rows[r][13] || state.h != rows[r][14]) begin
        if (bad < 3) note($sformatf("tracking row %0d: model d=%0d s=%0d f=%0d h=%0d, vectors d=%0d s=%0d f=%0d h=%0d",
                                    r, state.d, state.s, state.f, state.h, rows[r][11], rows[r][12], rows[r][13],
                                    rows[r][14]));
        bad++;
        state.d = rows[r][11];
        state.s = rows[r][12];
        state.f = rows[r][13];
        state.h = int'(rows[r][14]);
      end
    end
    note($sformatf("tracking vectors: %0d rows, %0d disagree", n, bad));
    if (n <= 0 || bad != 0) fail("tracking model disagrees with the reference vectors");
  endtask

  //--------------------------------------------------------------------------
  // Test steps

  typedef real lane_reals_t [LANES];
  typedef int lane_ints_t [LANES];

  // Time to configure carriers over APB, with margin
  function automatic logic [63:0] start_after(int carriers, longint lead);
    return air_now + 64'(carriers * 9 * 420 + 4000 + lead);
  endfunction

  function automatic logic [63:0] last_start();
    logic [63:0] latest;
    latest = 64'h0;
    for (int c = 0; c < CARRIERS; c++) if (releasing[c] && carrier_start[c] > latest) latest = carrier_start[c];
    return latest;
  endfunction

  task automatic check_start(input int c);
    if (longint'(carrier_start[c]) - send_lead[c] <= longint'(air_now)) begin
      fail($sformatf("carrier %0d: configuration finished after its first frame was due", c));
    end
  endtask

  task automatic enable_planned(input logic [11:0] mask);
    for (int c = 0; c < CARRIERS; c++) if (mask[c]) write_carrier(c);
    for (int c = 0; c < CARRIERS; c++) if (mask[c]) check_start(c);
    enable_carriers(mask);
    note($sformatf("carriers %03h enabled", mask));
  endtask

  task automatic final_counters(input logic [11:0] carriers);
    note("reading counters");
    read_all_counters(carriers);
  endtask

  task automatic idle_window(input real length_ns);
    real from;
    from = $realtime;
    $display("FIGURE window_start_ns %0.1f", from);
    while ($realtime < from + length_ns) begin
      #(2000.0);
      apb_expect(REG_CARRIER_ENABLE, 32'h0, 32'hFFF, "CARRIER_ENABLE");
    end
    $display("FIGURE window_end_ns %0.1f", $realtime);
  endtask

  // Assert a lane reset in mid-traffic and release it just before an ALIGN word on that lane
  task automatic pulse_lane_reset(input int lane, input real hold_ns, input bit at_core_edge);
    int window;
    logic [31:0] status;
    longint slot;
    if (at_core_edge) @(posedge core_clk);
    rx_rst_n[lane] = 1'b0;
    window = open_window(cycle - FLUSH_REACH);
    if (at_core_edge) note($sformatf("lane %0d reset asserted on a core_clk edge", lane));
    else note($sformatf("lane %0d reset asserted", lane));
    #(hold_ns / 2.0);
    apb_read_ok(REG_LINK_STATUS, status);
    if (!status[4 + lane]) fail($sformatf("LINK_STATUS %08h does not show lane %0d in reset", status, lane));
    if (status[0]) fail($sformatf("LINK_STATUS %08h shows the link aligned while lane %0d is in reset", status, lane));
    #(hold_ns / 2.0);
    forever begin
      @(posedge rx_clk[lane]);
      #2.5;
      slot = lane_column[lane] - 1;
      if (lane_hold[lane] == 0 && slot >= 0 && column_kind[int'(slot % COLUMN_RING)] == COLUMN_ALIGN) break;
    end
    rx_rst_n[lane] = 1'b1;
    window_to[window] = cycle + RELINK;
    lane_fault_events(window);
    note($sformatf("lane %0d reset released with an ALIGN word on its port", lane));
  endtask

  // A lane fault may cost alignment, a deskew overflow and the frame in progress
  function automatic void lane_fault_events(int window);
    for (int i = 0; i < 2; i++) begin
      add_event(COUNTER_DESKEW, window_from[window], window_to[window], 1'b1);
      add_event(COUNTER_ALIGN_LOSS, window_from[window], window_to[window], 1'b1);
      add_event(COUNTER_FRAME_ERROR, window_from[window], window_to[window], 1'b1);
      add_event(COUNTER_TS_ERROR, window_from[window], window_to[window], 1'b1);
    end
  endfunction

  // Wait until a lane is about to send a given column kind of one carrier
  task automatic wait_lane_column(input int lane, input int c, input int kind, input longint word);
    int slot;
    int frame;
    forever begin
      @(posedge rx_clk[lane]);
      if (lane_hold[lane] == 0 && lane_column[lane] < columns_made) begin
        slot = int'(lane_column[lane] % COLUMN_RING);
        frame = column_frame[slot];
        if (frame >= 0 && frame_carrier[frame % FRAME_RING] == c && column_kind[slot] == kind &&
            (kind != COLUMN_DATA || column_index[slot] == word)) break;
      end
    end
    #1.0;
  endtask

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    ppm = '{40.0, -25.0, 10.0, -60.0};
    skew = '{3, 11, 0, 17};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 5000);
    plan_workload(start, 5000);
    enable_planned(12'hFFF);
    wait_air(last_start() + 64'd512);
    note("all carriers releasing");

    // Rewrite the enables unchanged
    apb_write_ok(REG_CARRIER_ENABLE, 32'hFFF);
    apb_expect(REG_CARRIER_ENABLE, 32'hFFF, 32'hFFF, "CARRIER_ENABLE");
    $display("FIGURE window_start_ns %0.1f", $realtime);
    measure_throughput(air_now + 64'd256, 160);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    final_counters(12'hFFF);
    wait_cycles(200);
  endtask

  task automatic test_idle();
    lane_reals_t ppm;
    lane_ints_t skew;
    check_reference_vectors();
    ppm = '{20.0, -30.0, 50.0, -10.0};
    skew = '{0, 0, 0, 0};
    start_clocks(ppm, skew);
    reset_all();
    link_mode = LINK_SKIP;
    note("lanes carry SKIP words only");
    wait_cycles(100);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_CONFIG, 32'h0000_0C02, 32'h0000_0F0F, "CONFIG");
    apb_expect(REG_LOOP_GAIN, 32'h0000_0604, 32'h0000_0F0F, "LOOP_GAIN");
    apb_expect(REG_FRAME_LOG2, 32'h0000_0005, 32'h0000_000F, "FRAME_LOG2");
    apb_expect(REG_LINK_STATUS, 32'h0, 32'h0000_00F1, "LINK_STATUS");
    apb_expect(REG_CARRIER_ENABLE, 32'h0, 32'h0000_0FFF, "CARRIER_ENABLE");
    apb_expect(REG_TRACK_ENABLE, 32'h0, 32'h0000_0FFF, "TRACK_ENABLE");
    for (int c = 0; c < CARRIERS; c += 5) begin
      for (int offset = 0; offset < 'h24; offset += 4) begin
        apb_expect(carrier_reg(c, 12'(offset)), 32'h0, 32'hFFFF_FFFF,
                   $sformatf("carrier %0d register %02h", c, offset));
      end
    end
    idle_window(20000.0);
    apb_expect(REG_LINK_STATUS, 32'h0, 32'h0000_00F1, "LINK_STATUS");

    // Overflows on each lane, two or more close together
    for (int lane = 0; lane < LANES; lane++) begin
      burst_lane(lane, (lane == 2) ? 2 : 3 + lane);
      wait_cycles(60);
    end
    read_all_counters(12'h801);
  endtask

  task automatic test_ppm_skew();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    ppm = '{100.0, -100.0, 100.0, -100.0};
    skew = '{0, 24, 9, 17};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 5000);
    plan_workload(start, 5000);
    enable_planned(12'hFFF);
    wait_air(start + 64'd600 + 64'(CARRIERS * 64 * SAMPLE_TC));
    final_counters(12'hFFF);
    wait_cycles(200);
  endtask

  task automatic test_same_grid();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    ppm = '{15.0, -45.0, 70.0, 0.0};
    skew = '{5, 0, 20, 12};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 9000);
    random_style(0);
    plan_carrier(0, start, 30000, 9000);
    for (int c = 1; c < CARRIERS; c++) begin
      random_style(c);
      carrier_drift[c] = carrier_drift[0];
      carrier_start[c] = carrier_start[0];
      carrier_base[c] = carrier_base[0];
      carrier_delay[c] = carrier_delay[0];
      send_lead[c] = send_lead[0];
      need_slack[c] = 0;
      start_position[c] = start_position[0];
    end
    enable_planned(12'hFFF);
    wait_air(start + 64'(90 * SAMPLE_TC));
    final_counters(12'hFFF);
    wait_cycles(200);
  endtask

  task automatic test_read_lead();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    logic [63:0] restart;
    ppm = '{-20.0, 35.0, -5.0, 60.0};
    skew = '{8, 2, 14, 0};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 5000);
    plan_workload(start, 5000);
    enable_planned(12'hFFF);

    // First session of carriers 0 to 3 fills the start of their rings
    wait_air(start + 64'(40 * SAMPLE_TC));
    for (int c = 0; c < 4; c++) sending[c] = 1'b0;
    wait_air(start + 64'(52 * SAMPLE_TC));
    disable_carriers(12'h00F);
    note("carriers 0 to 3 stopped");

    // Second session: early frames arrive inside the read lead or after it
    restart = start_after(4, 5000);
    for (int c = 0; c < 4; c++) begin
      random_style(c);
      plan_carrier(c, restart + 64'(c * 37), random_range(20000, 40000), 5000);
    end
    for (int c = 0; c < 4; c++) write_carrier(c);
    for (int c = 0; c < 4; c++) check_start(c);
    for (int c = 0; c < 4; c++) new_session(c);
    add_fault(0, 0, FAULT_DELAY, 5000 + 3000);
    add_fault(0, 32, FAULT_DELAY, 5000 - 1200);
    add_fault(1, 0, FAULT_DELAY, 5000 - 700);
    add_fault(1, 32, FAULT_DELAY, 5000 + 9000);
    add_fault(2, 0, FAULT_DELAY, 5000 - 300);
    add_fault(2, 64, FAULT_DELAY, 5000 + 500);
    add_fault(3, 0, FAULT_DELAY, 5000 + 100);
    add_fault(3, 32, FAULT_DELAY, 5000 - 1700);
    enable_after_session(12'h00F);
    note("carriers 0 to 3 restarted with late frames");
    wait_air(restart + 64'(150 * SAMPLE_TC));
    final_counters(12'hFFF);
    wait_cycles(200);
  endtask

  // Enable carriers whose sessions are already prepared
  task automatic enable_after_session(input logic [11:0] mask);
    apb_write_ok(REG_CARRIER_ENABLE, {20'h0, enable_mask | mask});
    enable_mask = enable_mask | mask;
    for (int c = 0; c < CARRIERS; c++) begin
      if (mask[c]) begin
        start_scoreboard(c);
        next_word[c] = ((start_position[c] >>> 23) - 1) >>> 1;
        end_word[c] = WORDS - 8;
        sending[c] = 1'b1;
      end
    end
  endtask

  task automatic test_gap();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    int window;
    int zeros_before;
    int overruns;
    ppm = '{50.0, 0.0, -50.0, 25.0};
    skew = '{0, 6, 13, 4};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 5000);
    plan_workload(start, 5000);
    frame_words[5] = 50;
    enable_planned(12'hFFF);

    // Carrier 1 sends ever further ahead in spare link time until its words overrun the ring
    background[1] = 1'b1;
    send_lead[1] = 110000;

    // Frame faults, each on its own carrier and spaced in time
    add_fault(3, 64, FAULT_EOF_LATE, 0);
    add_fault(4, 32, FAULT_BAD_CARRIER, 1);
    add_fault(6, 64, FAULT_MIXED, 5);
    add_fault(7, 32, FAULT_BAD_TS, 7);
    add_fault(8, 64, FAULT_BAD_TYPE, 0);
    add_fault(9, 32, FAULT_EOF_EARLY, 0);
    add_fault(10, 64, FAULT_CODE, 11);
    add_fault(11, 32, FAULT_ALIGN, 0);
    add_fault(0, 64, FAULT_DROP, 0);

    // Lane reset just before lane 2 sends word 120 of carrier 5
    wait_lane_column(2, 5, COLUMN_DATA, 120);
    rx_rst_n[2] = 1'b0;
    window = open_window(cycle - FLUSH_REACH);
    add_event(COUNTER_FRAME_ERROR, cycle, cycle + PATH_MAX, 1'b0);
    note("lane 2 reset at word 120 of carrier 5");
    #(100.0);
    rx_rst_n[2] = 1'b1;
    window_to[window] = cycle + RELINK;
    lane_fault_events(window);
    note("lane 2 reset released");
    wait_air(carrier_start[5] + 64'(420 * SAMPLE_TC));
    final_counters(12'hFFF);
    wait_cycles(200);
    zeros_before = 0;
    for (int w = 100; w < 150; w++) if (word_state[5][w] != GOOD) zeros_before++;
    note($sformatf("carrier 5: %0d words of frame 100 to 149 not taken as written, %0d samples released as zero",
                   zeros_before, carrier_zeros[5]));
    if (zeros_before < 30) fail("carrier 5: the lane reset did not abort the frame");
    if (carrier_zeros[5] < 60) fail($sformatf("carrier 5: %0d zero samples, at least 60 expected", carrier_zeros[5]));
    overruns = 0;
    for (int e = 0; e < event_total; e++) begin
      if (event_counter[e] == COUNTER_CARRIER + 3 * 1 + 2 && !event_maybe[e]) overruns++;
    end
    note($sformatf("carrier 1: %0d words sent a ring or more ahead", overruns));
    if (overruns < 32) fail("carrier 1 did not run a ring ahead");
  endtask

  task automatic test_reset_lane();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    int overflow_order [5];
    ppm = '{-70.0, 20.0, 90.0, -35.0};
    overflow_order = '{3, 0, 1, 2, 0};
    skew = '{10, 0, 4, 19};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 5000);
    plan_workload(start, 5000);
    tracked[0] = 1'b1;
    tracked[3] = 1'b1;
    enable_planned(12'hFFF);
    fork
      track_reader(12'h009, 90);
    join_none
    wait_air(start + 64'(40 * SAMPLE_TC));

    // One lane at a time
    pulse_lane_reset(0, 200.0, 1'b0);
    wait_cycles(900);
    pulse_lane_reset(1, 150.0, 1'b0);
    wait_cycles(900);
    pulse_lane_reset(2, 250.0, 1'b1);
    wait_cycles(900);
    wait_lane_column(3, 0, COLUMN_STAMP, 0);
    note("lane 3 reset at a timestamp header of carrier 0");
    pulse_lane_reset(3, 150.0, 1'b0);
    wait_cycles(900);

    // Overflow every lane, lane 0 twice
    foreach (overflow_order[i]) begin
      overflow_lane(overflow_order[i]);
      wait_cycles(1200);
    end

    // Stop headers so that the final reads see a settled loop
    sending[0] = 1'b0;
    sending[3] = 1'b0;
    wait_cycles(300);
    disable fork;
    read_track_all(0);
    read_track_all(3);
    final_counters(12'hFFF);
    wait_cycles(200);
  endtask

  // Overflow a lane's elastic buffer at three times its rate, from the start of a frame. The lane is then
  // held back by the columns it gained, which keeps the lane skew within the deskew range.
  task automatic overflow_lane(input int lane);
    int window;
    int reference;
    longint lane_from;
    longint reference_from;
    longint gained;

    // Wait for the lane to send an SOF
    forever begin
      @(posedge rx_clk[lane]);
      #2.5;
      if (lane_hold[lane] == 0 && lane_column[lane] > 0 &&
          column_kind[int'((lane_column[lane] - 1) % COLUMN_RING)] == COLUMN_SOF) break;
    end

    // Speed the lane up and count its lead
    reference = (lane + 1) % LANES;
    lane_from = lane_column[lane];
    reference_from = lane_column[reference];
    note($sformatf("lane %0d runs at three times its rate", lane));
    window = open_window(cycle - FLUSH_REACH);
    rx_period_ps[lane] = rx_period_ps[lane] / 3.0;
    #(160.0);
    rx_period_ps[lane] = rx_period_ps[lane] * 3.0;
    gained = (lane_column[lane] - lane_from) - (lane_column[reference] - reference_from);
    if (gained > 0) lane_hold[lane] = lane_hold[lane] + int'(gained);
    window_to[window] = cycle + RELINK;
    for (int i = 0; i < 40; i++) add_event(COUNTER_EB + lane, window_from[window], cycle + 20, i > 0);
    lane_fault_events(window);
  endtask

  // Overflow a lane's elastic buffer by a given number of words, all inside one core cycle. The buffer is
  // empty beforehand because the lanes carry only SKIP words, so it takes 16 words and the rest overflow.
  // The first overflow is sent at once and the others are merged into one more event, which makes
  // exactly two events.
  task automatic burst_lane(input int lane, input int overflows);
    int words;
    words = 16 + overflows;
    @(posedge core_clk);
    #0.5;
    lane_burst[lane] = 1'b1;
    rx_clk[lane] = 1'b0;
    note($sformatf("lane %0d sends %0d data words within one core cycle", lane, words));

    // Push the words, then SKIP words through the two port stages
    for (int i = 0; i < words + 3; i++) begin
      if (i < words) begin
        rx_data[lane] = 16'(16'h0100 * lane + i);
        rx_k[lane] = 2'b00;
      end else begin
        rx_data[lane] = WORD_SKIP[15:0];
        rx_k[lane] = WORD_SKIP[17:16];
      end
      #0.06;
      rx_clk[lane] = 1'b1;
      #0.06;
      rx_clk[lane] = 1'b0;
    end
    lane_burst[lane] = 1'b0;
    add_event(COUNTER_EB + lane, cycle - 1, cycle + 40, 1'b0);
    add_event(COUNTER_EB + lane, cycle - 1, cycle + 40, 1'b0);
  endtask

  task automatic test_reset_core();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    logic [31:0] data;
    logic slverr;
    longint asserted;
    ppm = '{10.0, -10.0, 30.0, -30.0};
    skew = '{2, 7, 0, 5};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 5000);
    plan_workload(start, 5000);
    enable_planned(12'hFFF);
    wait_air(last_start() + 64'(20 * SAMPLE_TC));

    // Core reset in mid-traffic
    #(real'(random_range(0, 7)) + 0.3);
    assert_core_reset();
    asserted = cycle;
    note("core reset asserted");
    apb_access(1'b0, REG_ID, 32'h0, data, slverr);
    if (!slverr || data != 32'h0) fail($sformatf("read during core reset: apb_slverr %b, data %08h", slverr, data));
    if (access_edges != 2) fail($sformatf("read during core reset took %0d cycles, not 2", access_edges));
    apb_access(1'b1, REG_LOOP_GAIN, 32'h0000_0101, data, slverr);
    if (!slverr) fail("write during core reset ended without apb_slverr");
    if (access_edges != 2) fail($sformatf("write during core reset took %0d cycles, not 2", access_edges));
    #(500.0);

    // Release, then access in the first pclk cycle after it
    @(posedge pclk);
    #0.5;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    for (int id = 0; id < COUNTERS; id++) begin
      clear_from[id] = asserted;
      clear_to[id] = cycle + 4;
    end
    note("core reset released");
    #0.5;
    apb_access(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
    if (slverr && data != 32'h0) fail("first read after core reset ended with apb_slverr and data");
    if (!slverr && data != ID_VALUE) fail($sformatf("first read after core reset returned %08h", data));
    if (slverr) note("first access after core reset ended with apb_slverr");
    else note("first access after core reset ended normally");
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");
    apb_expect(REG_CARRIER_ENABLE, 32'h0, 32'hFFF, "CARRIER_ENABLE after core reset");
    apb_expect(REG_LOOP_GAIN, 32'h0604, 32'h0F0F, "LOOP_GAIN after core reset");
    apb_expect(REG_FRAME_LOG2, 32'h5, 32'hF, "FRAME_LOG2 after core reset");
    apb_expect(carrier_reg(4, CAR_START_LO), 32'h0, 32'hFFFF_FFFF, "carrier 4 START_LO after core reset");
    wait_aligned();
    wait_cycles(300);

    // Carriers again, with no rotation so only table word 0 is reloaded
    for (int p = 0; p < PIPES; p++) begin
      table_value[p][0] = table_word(0);
      apb_write_ok(table_reg(p, 0), table_value[p][0]);
    end
    set_loop(6, 4, 6);
    start = start_after(4, 5000);
    for (int c = 0; c < 4; c++) begin
      random_style(c);
      carrier_doppler[c] = 32'h0;
      plan_carrier(c, start + 64'(c * 41), random_range(20000, 40000), 5000);
    end
    for (int p = 0; p < PIPES; p++) for (int i = 1; i < 256; i++) table_loaded[p][i] = 1'b0;
    enable_planned(12'h00F);
    wait_air(start + 64'(60 * SAMPLE_TC));
    final_counters(12'h00F);
    wait_cycles(200);

    // Core reset again while a read waits for the core
    fork
      apb_access(1'b0, REG_FRAME_LOG2, 32'h0, data, slverr);
      begin
        wait (apb_sel);
        @(posedge pclk);
        #(real'(random_range(0, 7)) + 0.3);
        assert_core_reset();
        note("core reset asserted during a read");
      end
    join
    if (!slverr || data != 32'h0) fail($sformatf("read cut by core reset: apb_slverr %b, data %08h", slverr, data));
    #(300.0);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    note("core reset released");
    #(200.0);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the second core reset");
    wait_cycles(100);
  endtask

  // Assert the core reset and stop every carrier with it
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    for (int c = 0; c < CARRIERS; c++) begin
      sending[c] = 1'b0;
      if (releasing[c]) stop_scoreboard(c, cycle, cycle);
    end
    enable_mask = 12'h0;
  endtask

  task automatic test_reset_apb();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    logic [31:0] data;
    logic slverr;
    logic [31:0] old_gain;
    ppm = '{0.0, 45.0, -45.0, 80.0};
    skew = '{1, 3, 5, 7};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(CARRIERS, 5000);
    plan_workload(start, 5000);
    enable_planned(12'hFFF);
    wait_air(start + 64'(30 * SAMPLE_TC));
    old_gain = {16'h0, carrier_gain[11][15:0]};

    for (int round = 0; round < 2; round++) begin
      // APB reset while an access waits for apb_ready
      fork
        begin
          if (round == 0) apb_access(1'b1, carrier_reg(11, CAR_DOPPLER_GAIN), 32'h0000_2345, data, slverr);
          else apb_access(1'b0, REG_ID, 32'h0, data, slverr);
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          @(posedge pclk);
          #(3.0 + real'(random_range(0, 10)));
          presetn = 1'b0;
          if (round == 0) note("APB reset asserted during a write");
          else note("APB reset asserted during a read");
        end
      join
      if (!access_cut) fail("APB access was not cut by the reset");
      repeat (3) begin
        @(negedge pclk);
        if (apb_ready) fail("apb_ready high during APB reset");
      end
      repeat (3) @(posedge pclk);
      #0.5;
      presetn = 1'b1;
      note("APB reset released");
      #0.5;
      apb_access(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
      if (slverr || data != ID_VALUE) begin
        fail($sformatf("first read after APB reset: apb_slverr %b, data %08h", slverr, data));
      end
      apb_read_ok(carrier_reg(11, CAR_DOPPLER_GAIN), data);
      if (data != old_gain && data != 32'h0000_2345) begin
        fail($sformatf("DOPPLER_GAIN reads %08h after the cut write", data));
      end
      if (round == 0 && data == old_gain) note("the cut write did not land");
      if (round == 0 && data != old_gain) note("the cut write landed");
      apb_write_ok(carrier_reg(11, CAR_DOPPLER_GAIN), 32'h0000_1357);
      apb_expect(carrier_reg(11, CAR_DOPPLER_GAIN), 32'h0000_1357, 32'h0000_FFFF, "DOPPLER_GAIN");
      old_gain = 32'h0000_1357;
      wait_cycles(300);
    end
    final_counters(12'hFFF);
    wait_cycles(200);
  endtask

  task automatic test_apb_errors();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    logic [31:0] data;
    logic [31:0] swapped;
    logic slverr;
    longint low;
    int window;
    ppm = '{-15.0, 65.0, 5.0, -85.0};
    skew = '{4, 0, 8, 2};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    start = start_after(4, 5000);
    for (int c = 0; c < 4; c++) begin
      random_style(c);
      plan_carrier(c, start + 64'(c * 53), random_range(20000, 40000), 5000);
    end
    enable_planned(12'h00F);

    // Frames cut short by an SOF or a code error, and one that ends with a frame of a disabled carrier
    for (int f = 1; f < 4; f++) begin
      add_fault(2, next_word[2] + 32 * f + 1, FAULT_RESTART, f - 1);
      add_fault(3, next_word[3] + 32 * f + 1, f == 1 ? FAULT_TRAILER : FAULT_CODE, f == 1 ? 11 : f - 4);
    end

    // Addresses
    note("unaligned, unmapped and read-only addresses");
    for (int a = 1; a < 4; a++) begin
      apb_expect_error(1'b0, 12'(a), 32'h0, "unaligned");
      apb_expect_error(1'b1, 12'(4 + a), 32'h1, "unaligned");
    end
    apb_expect_error(1'b0, 12'h105, 32'h0, "unaligned");
    apb_expect_error(1'b0, 12'h03C, 32'h0, "unmapped");
    apb_expect_error(1'b1, 12'h03C, 32'h1, "unmapped");
    apb_expect_error(1'b0, 12'h048, 32'h0, "unmapped");
    apb_expect_error(1'b0, 12'h0FC, 32'h0, "unmapped");
    apb_expect_error(1'b1, REG_ID, 32'h1234_5678, "read-only");
    apb_expect_error(1'b1, REG_CONFIG, 32'h0, "read-only");
    apb_expect_error(1'b1, REG_LINK_STATUS, 32'h0, "read-only");
    apb_expect_error(1'b1, carrier_reg(2, CAR_TRACK_DELAY_LO), 32'h5, "read-only");
    apb_expect_error(1'b1, carrier_reg(2, CAR_TRACK_DOPPLER), 32'h5, "read-only");
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
    apb_expect(REG_CONFIG, 32'h0C02, 32'h0F0F, "CONFIG after a refused write");
    apb_expect_error(1'b0, 12'hC00, 32'h0, "table of a pipeline not built");
    apb_expect_error(1'b1, 12'hC00, 32'h1, "table of a pipeline not built");
    apb_expect_error(1'b0, 12'hFFC, 32'h0, "table of a pipeline not built");

    // Read-write registers
    apb_write_ok(REG_TRACK_ENABLE, 32'h0000_0A50);
    apb_expect(REG_TRACK_ENABLE, 32'h0A50, 32'hFFF, "TRACK_ENABLE");
    apb_write_ok(REG_TRACK_ENABLE, 32'h0);
    apb_write_ok(carrier_reg(9, CAR_DOPPLER_GAIN), 32'h0000_8001);
    apb_expect(carrier_reg(9, CAR_DOPPLER_GAIN), 32'h8001, 32'hFFFF, "DOPPLER_GAIN");

    // Refused enables keep CARRIER_ENABLE
    note("carrier enables at the edges of the start position");
    plan_edge(6, (64'sd128 <<< 16) - 1);
    plan_edge(7, 64'sd86016 <<< 16);
    plan_edge(8, (64'sd86016 <<< 16) - 1);
    plan_edge(9, 64'sd128 <<< 16);
    for (int c = 6; c < 10; c++) write_carrier(c);
    apb_expect_error(1'b1, REG_CARRIER_ENABLE, 32'h0000_004F, "enable with START - DELAY - BASE below 128");
    apb_expect_error(1'b1, REG_CARRIER_ENABLE, 32'h0000_008F, "enable with START - DELAY - BASE at 672 x 128");
    apb_expect_error(1'b1, REG_CARRIER_ENABLE, 32'h0000_024F, "enable of two carriers, one refused");
    apb_read_ok(REG_CARRIER_ENABLE, data);
    if (data[11:0] != 12'h00F) begin
      fail($sformatf("CARRIER_ENABLE reads %03h after refused enables, expected 00f", data[11:0]));
      apb_write_ok(REG_CARRIER_ENABLE, 32'h00F);
    end
    for (int c = 8; c < 10; c++) new_session(c);
    enable_after_session(12'h300);
    sending[9] = 1'b0;
    apb_expect(REG_CARRIER_ENABLE, 32'h30F, 32'hFFF, "CARRIER_ENABLE");

    // Settings written while enabled
    wait_air(start + 64'(20 * SAMPLE_TC));
    note("BASE, START and DELAY written while enabled, DRIFT and DOPPLER changed in open loop");
    save_plan(0);
    plan_carrier(0, air_now + 64'd40000, random_range(20000, 40000), 5000);
    swap_plan(0);
    apb_write_ok(carrier_reg(0, CAR_BASE_LO), next_base[31:0]);
    apb_write_ok(carrier_reg(0, CAR_BASE_HI), next_base[63:32]);
    apb_write_ok(carrier_reg(0, CAR_START_LO), next_start[31:0]);
    apb_write_ok(carrier_reg(0, CAR_START_HI), next_start[63:32]);
    apb_write_ok(carrier_reg(0, CAR_DELAY_LO), next_delay[31:0]);
    apb_write_ok(carrier_reg(0, CAR_DELAY_HI), {16'h0, next_delay[47:32]});
    low = out_k[1] > 0 ? out_k[1] - 1 : 0;
    apb_write_ok(carrier_reg(1, CAR_DRIFT), 32'(carrier_drift[1] + 700));
    add_change(1, carrier_drift[1] + 700, carrier_doppler[1], low);
    low = out_k[1] > 0 ? out_k[1] - 1 : 0;
    apb_write_ok(carrier_reg(1, CAR_DOPPLER), carrier_doppler[1] - 32'd9_000_000);
    add_change(1, carrier_drift[1] + 700, carrier_doppler[1] - 32'd9_000_000, low);
    apb_write_ok(REG_CARRIER_ENABLE, {20'h0, enable_mask});

    // Table word rewritten while the pipelines read
    note("table words rewritten while the pipeline reads them");
    for (int i = 0; i < 256; i += 37) begin
      swapped = {table_value[0][i][15:0], table_value[0][i][31:16]};
      table_previous[0][i] = table_value[0][i];
      table_value[0][i] = swapped;

      // Accept either word for samples checked while the write is on its way, since its cycle is known only
      // once the access has ended
      table_change_from[0][i] = cycle;
      table_change_to[0][i] = 64'sh3FFF_FFFF_FFFF_FFFF;
      apb_write_ok(table_reg(0, i), swapped);
      table_change_from[0][i] = access_from;
      table_change_to[0][i] = access_to + 4;
      apb_expect(table_reg(0, i), swapped, 32'hFFFF_FFFF, "table word");
    end

    // Counter clear
    note("counter clear");
    wait_cycles(400);
    read_counter(COUNTER_FRAME_GOOD);
    clear_counter(COUNTER_FRAME_GOOD);
    read_counter(COUNTER_FRAME_GOOD);
    clear_counter(COUNTER_CARRIER + 3 * 9);
    read_counter(COUNTER_CARRIER + 3 * 9);
    wait_cycles(600);
    read_counter(COUNTER_FRAME_GOOD);
    read_counter(COUNTER_CARRIER + 3 * 9);
    disable_carriers(12'h300);

    // Next session of carrier 0 uses the settings written while enabled
    note("carrier 0 restarted with the settings written while enabled");
    disable_carriers(12'h001);
    swap_plan(0);
    session[0] = session[0] + 1;
    check_start(0);
    new_session(0);
    enable_after_session(12'h001);
    wait_air(carrier_start[0] + 64'(50 * SAMPLE_TC));

    // Stop carrier 3 in the middle of a frame, which is then dropped without a count
    wait_lane_column(0, 3, COLUMN_DATA, next_word[3] + 16);
    window = open_window(cycle);
    disable_carriers(12'h008);
    window_to[window] = cycle + PATH_MAX;
    note("carrier 3 stopped in the middle of a frame");
    final_counters(12'h30F);
    wait_cycles(200);
  endtask

  // Carrier with a given start position and no frames
  function automatic void plan_edge(int c, longint position);
    random_style(c);
    carrier_start[c] = air_now + 64'd60000;
    carrier_delay[c] = (64'sd20000 <<< 16) + 12345;
    carrier_base[c] = 64'(((longint'(carrier_start[c]) <<< 16) - carrier_delay[c] - position) >>> 16) & ~64'hFF;
    carrier_delay[c] = (longint'(carrier_start[c] - carrier_base[c]) <<< 16) - position;
    send_lead[c] = 5000;
    need_slack[c] = 0;
    start_position[c] = position;
  endfunction

  // Second plan of a carrier, kept aside
  logic [63:0] next_base;
  logic [63:0] next_start;
  longint      next_delay;
  longint      next_position;

  function automatic void save_plan(int c);
    next_base = carrier_base[c];
    next_start = carrier_start[c];
    next_delay = carrier_delay[c];
    next_position = start_position[c];
  endfunction

  function automatic void swap_plan(int c);
    logic [63:0] base;
    logic [63:0] start;
    longint delay;
    longint position;
    base = carrier_base[c];
    start = carrier_start[c];
    delay = carrier_delay[c];
    position = start_position[c];
    carrier_base[c] = next_base;
    carrier_start[c] = next_start;
    carrier_delay[c] = next_delay;
    start_position[c] = next_position;
    next_base = base;
    next_start = start;
    next_delay = delay;
    next_position = position;
  endfunction

  function automatic void add_change(int c, longint drift, logic [31:0] doppler, longint low);
    longint high;
    high = release_index(c, air_now + 64'd1024);
    change_drift[c][change_total[c]] = drift;
    change_doppler[c][change_total[c]] = doppler;
    change_correction[c][change_total[c]] = 0;
    change_first[c][change_total[c]] = low;
    change_last[c][change_total[c]] = high;
    change_total[c] = change_total[c] + 1;
  endfunction

  task automatic test_tracking();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    longint loop_drift [3];
    longint loop_gain [3];
    longint loop_offset [3];
    ppm = '{25.0, -55.0, 35.0, -5.0};
    skew = '{0, 9, 3, 6};
    start_clocks(ppm, skew);
    reset_all();
    link_mode = LINK_RUN;
    for (int p = 0; p < PIPES; p++) load_tables(p);

    // Tables loaded while every pipeline is idle read back
    note("reading back the sine tables");
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 256; i += (p == 0) ? 1 : 5) begin
        apb_expect(table_reg(p, i), table_value[p][i], 32'hFFFF_FFFF, $sformatf("pipeline %0d table word %0d", p, i));
      end
    end
    wait_aligned();
    set_loop(4, 4, 6);
    start = start_after(5, 20000);

    // Closed loop on carriers 0 and 1, open loop on carrier 2
    loop_drift = '{900, -800, 700};
    loop_gain = '{4660, -4340, 3100};
    loop_offset = '{0, 1024, 512};
    for (int c = 0; c < 3; c++) begin
      random_style(c);
      frame_words[c] = 8;
      carrier_gain[c] = loop_gain[c];
      carrier_drift[c] = loop_drift[c];
      plan_carrier(c, start + 64'(loop_offset[c]), c == 1 ? 24000 : 9000, c == 1 ? 20000 : 6000);
      need_slack[c] = (c < 2) ? 2500 : 0;
      closed_loop[c] = c < 2;
      deferred[c] = c < 2;
      tracked[c] = 1'b1;
    end

    // Send back-to-back headers on carriers 3 and 4
    // Both share one grid and send two frames of two words, so the header of carrier 4 arrives while the
    // loop still works on the one of carrier 3.
    for (int c = 3; c < 5; c++) begin
      random_style(c);
      frame_words[c] = 2;
      tracked[c] = 1'b1;
    end
    plan_carrier(3, start + 64'd3000, 12000, 6000);
    carrier_drift[4] = carrier_drift[3];
    carrier_start[4] = carrier_start[3];
    carrier_base[4] = carrier_base[3];
    carrier_delay[4] = carrier_delay[3];
    send_lead[4] = send_lead[3];
    need_slack[4] = 0;
    start_position[4] = start_position[3];

    apb_write_ok(REG_TRACK_ENABLE, 32'h0000_0003);
    for (int c = 0; c < 5; c++) write_carrier(c);
    for (int c = 0; c < 5; c++) check_start(c);
    for (int c = 0; c < 5; c++) new_session(c);
    for (int f = 0; f < 40; f++) begin
      for (int c = 0; c < 3; c++) add_fault(c, longint'(f) * 8 + (((start_position[c] >>> 23) - 1) >>> 1), FAULT_DELAY,
                                            f * (3 + 2 * c) - int'(random_range(0, 25)));
    end
    enable_after_session(12'h01F);
    for (int c = 3; c < 5; c++) end_word[c] = next_word[c] + 4;
    note("carriers 0 and 1 in closed loop, carriers 2 to 4 in open loop");
    fork
      track_reader(12'h007, 80);
    join_none
    while (header_total[0] < 20 || header_total[1] < 20 || header_total[2] < 20) wait_cycles(64);
    for (int c = 0; c < 3; c++) sending[c] = 1'b0;
    wait_cycles(300);
    disable fork;
    for (int c = 0; c < 5; c++) read_track_all(c);
    for (int c = 0; c < 5; c++) begin
      note($sformatf("carrier %0d: %0d headers, d=%0d s=%0d f=%0d", c, header_total[c], candidate_state[c][0].d,
                     candidate_state[c][0].s, candidate_state[c][0].f));
    end
    if (header_total[3] != 2 || header_total[4] != 2) fail("carriers 3 and 4 did not send two headers each");
    final_counters(12'h01F);
    wait_cycles(200);
    replay_closed_loop(0);
    replay_closed_loop(1);

    // Fast carrier once the loop carriers have stopped
    disable_carriers(12'h01F);
    fast_session();
  endtask

  // Late words near the ring wrap, counter clears, and writes held back by reads
  task automatic test_late_wrap();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    logic [11:0] sweep;
    logic [11:0] slow;
    logic [11:0] held;
    logic [63:0] base;
    longint first;
    longint word;
    ppm = '{30.0, -40.0, -75.0, 55.0};
    skew = '{6, 15, 0, 9};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    sweep = 12'h5A1;
    slow = 12'h006;
    start = start_after(7, 5000);

    // Sweep the lateness of each frame
    // These carriers start 640 samples into their rings. The first word of each frame arrives a little later
    // against its need than the one before, across the range where words turn from used to given up.
    for (int c = 0; c < CARRIERS; c++) begin
      if (sweep[c]) begin
        random_style(c);
        frame_words[c] = 4;
        plan_carrier(c, start + 64'(c * 211), random_range(20000, 40000), 5000, SAMPLE_TC * (640 + 2 * c));
        write_carrier(c);
      end
    end

    // Give up the last ring word
    // These carriers step 1/16 sample per output sample from word 331. Word 335 arrives after its need and
    // word 336 long before the need of its own, so the fetch pointer wraps to ring word 0 with that word
    // already written.
    for (int c = 0; c < CARRIERS; c++) begin
      if (slow[c]) begin
        random_style(c);
        carrier_drift[c] = 120 <<< 16;
        frame_words[c] = 4;
        plan_carrier(c, start + 64'(c * 211), random_range(20000, 40000), 5000, SAMPLE_TC * 663);
        write_carrier(c);
      end
    end
    for (int c = 0; c < CARRIERS; c++) if (sweep[c] || slow[c]) check_start(c);

    // Plan the late frames and start
    for (int c = 0; c < CARRIERS; c++) begin
      if (sweep[c] || slow[c]) begin
        new_session(c);
        first = ((start_position[c] >>> 23) - 1) >>> 1;
        for (int f = 0; f < 64; f++) begin
          word = first + 4 * f;
          if (slow[c] && word <= 335 && 335 < word + 4) add_fault(c, word, FAULT_DELAY, 5000 + 1500);
          if (sweep[c]) add_fault(c, word, FAULT_DELAY, 5000 - 560 + (f * 6 + c * 2) % 384);
        end
      end
    end
    enable_after_session(sweep | slow);
    note($sformatf("carriers %03h enabled near the end of their rings, with late frames", sweep | slow));
    wait_air(start + 64'(64 * 8 * SAMPLE_TC + 4000));
    final_counters(12'hFFF);

    // Clear each carrier's counters
    // The next carrier's counters are read after each clear, and must keep their counts.
    note("clearing the counters of every carrier");
    for (int c = 0; c < CARRIERS; c++) begin
      for (int j = 0; j < 3; j++) clear_counter(COUNTER_CARRIER + 3 * c + j);
      for (int j = 0; j < 3; j++) read_counter(COUNTER_CARRIER + 3 * c + j);
      if (c + 1 < CARRIERS) for (int j = 0; j < 3; j++) read_counter(COUNTER_CARRIER + 3 * (c + 1) + j);
    end
    for (int c = 0; c < CARRIERS; c++) sending[c] = 1'b0;
    wait_cycles(400);
    disable_carriers(sweep | slow);
    wait_cycles(100);

    // Hold back writes to one bank
    // Six slow carriers without frames keep retrying unwritten words, three per pipeline, so one bank is
    // read in every cycle. Carrier c starts c words behind carrier 0 to land in the same bank. The frames
    // of carrier 2 meanwhile queue up to six writes to that bank, which must all land intact.
    held = 12'h333;
    start = start_after(7, 12000);
    base = (start - 64'd24000) & ~64'hFF;
    for (int c = 0; c < CARRIERS; c++) begin
      if (held[c]) begin
        random_style(c);
        carrier_drift[c] = 124 <<< 16;
        carrier_start[c] = start;
        carrier_base[c] = base + 64'(WORD_TC * c);
        carrier_delay[c] = 64'sd20000 <<< 16;
        send_lead[c] = 5000;
        need_slack[c] = 0;
        start_position[c] = ((longint'(start) - longint'(carrier_base[c])) <<< 16) - carrier_delay[c];
        write_carrier(c);
      end
    end
    random_style(2);
    frame_words[2] = 44;
    plan_carrier(2, start + 64'd20000, 20000, 30000);
    write_carrier(2);
    for (int c = 0; c < CARRIERS; c++) if (held[c] || c == 2) check_start(c);
    for (int c = 0; c < CARRIERS; c++) if (held[c] || c == 2) new_session(c);
    enable_after_session(held | 12'h004);
    for (int c = 0; c < CARRIERS; c++) if (held[c]) sending[c] = 1'b0;
    note("carrier 2 writes into a bank that six other carriers keep reading");
    wait_air(start + 64'd46000);
    final_counters(held | 12'h004);
    wait_cycles(200);
  endtask

  // Carrier that steps six samples or more
  // Carrier 7 steps 7.25 samples per output sample between nominal carriers on both pipelines, so its
  // taps pass the fetch pointer at nearly every issue. Each of its samples must be exact or a counted
  // zero, nearly all zeros, and the carriers beside it keep every sample.
  task automatic fast_session();
    logic [11:0] fast;
    logic [11:0] nominal;
    logic [63:0] start;
    int zeros_before;
    longint released;
    int zeros;
    fast = 12'h080;
    nominal = 12'h920;
    start = start_after(4, 5000);
    for (int c = 0; c < CARRIERS; c++) begin
      if (fast[c] || nominal[c]) begin
        random_style(c);
        plan_carrier(c, start + 64'(c * 53), random_range(20000, 40000), 5000);
        if (fast[c]) carrier_drift[c] = ONE_SAMPLE - 29 * ONE_SAMPLE / 4;
        fast_carrier[c] = fast[c];
        write_carrier(c);
      end
    end
    for (int c = 0; c < CARRIERS; c++) if (fast[c] || nominal[c]) check_start(c);
    for (int c = 0; c < CARRIERS; c++) if (fast[c] || nominal[c]) new_session(c);
    zeros_before = carrier_zeros[7];
    enable_after_session(fast | nominal);
    note("carrier 7 steps 7.25 samples per output sample beside carriers 5, 8 and 11");
    wait_air(start + 64'(160 * SAMPLE_TC));
    for (int c = 0; c < CARRIERS; c++) if (fast[c] || nominal[c]) sending[c] = 1'b0;
    final_counters(fast | nominal);
    wait_cycles(100);

    // Count what the fast carrier released
    released = out_k[7];
    zeros = carrier_zeros[7] - zeros_before;
    note($sformatf("carrier 7: %0d samples, %0d of them zero", released, zeros));
    if (released < 150) fail($sformatf("carrier 7 released %0d samples, at least 150 due", released));
    if (zeros * 10 < released * 9) fail($sformatf("carrier 7: only %0d of %0d samples zero at 7.25 samples per step", zeros, released));
    disable_carriers(fast | nominal);
    fast_carrier[7] = 1'b0;
    wait_cycles(100);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "ppm_skew": test_ppm_skew();
      "same_grid": test_same_grid();
      "read_lead": test_read_lead();
      "gap": test_gap();
      "reset_lane": test_reset_lane();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb_errors": test_apb_errors();
      "tracking": test_tracking();
      "late_wrap": test_late_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    random_state = 64'(seed) * 64'h9E37_79B9 + 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) random_state = mix64(random_state ^ 64'(test_name.getc(i)));
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));

    run_test();
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(400_000.0);
    fail("watchdog: run exceeded 400 us of simulated time");
    finish_run();
  end

  function automatic void finish_run();
    judge_counters();
    for (int c = 0; c < CARRIERS; c++) begin
      if (session[c] > 0) begin
        note($sformatf("carrier %0d: %0d samples released, %0d zero, %0d mismatched, %0d frames", c,
                       out_k[c], carrier_zeros[c], mismatches[c], frames_of(c)));
      end
    end
    note($sformatf("%0d samples checked, %0d of them zero, latency %0d to %0d cycles", samples_seen, zeros_seen,
                   min_latency, max_latency));
    if (samples_seen > 0) $display("FIGURE latency_cycles %0d", max_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic int frames_of(int c);
    int n;
    n = 0;
    for (int f = 0; f < frame_total && f < FRAME_RING; f++) if (frame_carrier[f] == c) n++;
    return n;
  endfunction

  function automatic void init_state();
    errors = 0;
    cycle = 0;
    air_now = 64'h0;
    air_time = 64'h0;
    clocks_running = 1'b0;
    monitor_on = 1'b0;
    core_in_reset = 1'b0;
    max_latency = 0;
    min_latency = LATENCY_LIMIT + 1;
    samples_seen = 0;
    zeros_seen = 0;
    measure_from = 64'hFFFF_FFFF_FFFF_FFFF;
    measure_to = 64'h0;
    measure_count = 0;
    link_mode = LINK_SKIP;
    columns_made = 0;
    next_judged = 0;
    skip_per_mille = 8;
    last_align_column = -1000;
    idle_columns = 0;
    frame_total = 0;
    window_total = 0;
    event_total = 0;
    read_total = 0;
    frame_log2 = 5;
    gain_d = 4;
    gain_s = 6;
    enable_mask = 12'h0;
    request_busy = 1'b0;
    request_go = 1'b0;
    request_done = 1'b0;
    access_cut = 1'b0;
    access_from = 0;
    access_to = 0;
    access_edges = 0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 13'h0;
    air_epoch = 64'h0000_0A5A_0000_0000 - 64'd60000;
    for (int i = 0; i < AIR_RING; i++) air_log[i] = 64'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
      lane_hold[lane] = 0;
      lane_burst[lane] = 1'b0;
      lane_column[lane] = 0;
      rx_period_ps[lane] = 8138.0;
      rx_phase_ps[lane] = 0.0;
    end
    for (int i = 0; i < COLUMN_RING; i++) begin
      column_sent[i] = 0;
      column_frame[i] = -1;
      column_kind[i] = COLUMN_SKIP;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      clear_from[i] = -1;
      clear_to[i] = -1;
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < RELEASE_LOG; i++) begin
        release_log_cycle[p][i] = -1;
        release_log_slot[p][i] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        table_value[p][i] = 32'h0;
        table_previous[p][i] = 32'h0;
        table_loaded[p][i] = 1'b0;
        table_change_from[p][i] = -1;
        table_change_to[p][i] = -1;
      end
    end
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_base[c] = 64'h0;
      carrier_start[c] = 64'hFFFF_FFFF_FFFF_FFFF;
      carrier_delay[c] = 0;
      carrier_drift[c] = 0;
      carrier_doppler[c] = 32'h0;
      carrier_gain[c] = 0;
      carrier_kind[c] = 0;
      carrier_amplitude[c] = 0;
      frame_words[c] = 32;
      session[c] = 0;
      send_lead[c] = 5000;
      need_slack[c] = 0;
      closed_loop[c] = 1'b0;
      start_position[c] = 0;
      position_step[c] = ONE_SAMPLE;
      sending[c] = 1'b0;
      background[c] = 1'b0;
      next_word[c] = 0;
      end_word[c] = 0;
      releasing[c] = 1'b0;
      deferred[c] = 1'b0;
      fast_carrier[c] = 1'b0;
      stop_cycle[c] = -1;
      stop_from[c] = -1;
      optional_from[c] = 0;
      due_k[c] = 0;
      out_k[c] = 0;
      hypothesis_total[c] = 0;
      change_total[c] = 0;
      tracked[c] = 1'b0;
      header_total[c] = 0;
      candidate_total[c] = 0;
      fault_total[c] = 0;
      gap_end[c] = -1;
      mismatches[c] = 0;
      overdue[c] = -1;
      carrier_zeros[c] = 0;
      for (int w = 0; w < WORDS; w++) word_state[c][w] = UNSENT;
    end
  endfunction

endmodule
