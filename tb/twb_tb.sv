// Top-level testbench
`timescale 1ns/1ps

module twb_tb;

  import twb_tb_pkg::*;

  // Build with BENCH_PIPES to run at another pipeline count. Without it the design keeps its own PIPES,
  // because sign-off's design check refuses a bench that overrides a design parameter.
`ifdef BENCH_PIPES
  localparam int PIPES         = `BENCH_PIPES;
`else
  localparam int PIPES         = 2;
`endif
  localparam int LANES         = 4;
  localparam int WORDS         = 8192;
  localparam int COLUMN_RING       = 4096;
  localparam int FRAME_RING        = 4096;
  localparam int DUE_RING      = 4096;
  localparam int AIR_RING      = 65536;
  localparam int EVENTS        = 32768;
  localparam int READS         = 512;
  localparam int WINDOWS       = 64;
  localparam int FAULTS        = 64;
  localparam int CHANGES       = 64;
  localparam int HYPOTHESES    = 8;
  localparam int CANDIDATES    = 8;
  localparam int HEADERS       = 256;
  localparam int SEARCH_STACK  = 64;
  localparam longint READ_LEAD = 1024;
  localparam longint RING_WORDS = 336;
  localparam longint PCLK_PS    = 20000;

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

`ifdef BENCH_PIPES
  twb #(
    .PIPES (PIPES)
  ) dut (
`else
  twb dut (
`endif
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
  int          loop_carrier;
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
  real         watchdog_us;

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
  longint      floor_word [CARRIERS];
  longint      send_after [CARRIERS];
  longint      send_spread [CARRIERS];

  // Word bookkeeping
  byte         word_state [CARRIERS][WORDS];

  // Carriers whose samples are judged against the input alone, each word's arrival (cycle and air time),
  // the earliest release that may need it, and whether a sample that certainly used it was seen
  bit          input_checked [CARRIERS];
  longint      word_done [CARRIERS][WORDS];
  longint      word_air [CARRIERS][WORDS];
  longint      word_need [CARRIERS][WORDS];
  byte         word_use [CARRIERS][WORDS];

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
  longint      held_total [CARRIERS];
  int          hypothesis_total [CARRIERS];
  longint      hypothesis_position [CARRIERS][HYPOTHESES];
  logic [31:0] hypothesis_phase [CARRIERS][HYPOTHESES];
  longint      hypothesis_drift [CARRIERS][HYPOTHESES];
  logic [31:0] hypothesis_doppler [CARRIERS][HYPOTHESES];
  int          hypothesis_applied [CARRIERS][HYPOTHESES];
  longint      hypothesis_pending [CARRIERS][HYPOTHESES];
  bit          hypothesis_corrected [CARRIERS][HYPOTHESES];
  int          change_total [CARRIERS];
  longint      change_drift [CARRIERS][CHANGES];
  logic [31:0] change_doppler [CARRIERS][CHANGES];
  longint      change_correction [CARRIERS][CHANGES];
  longint      change_delay [CARRIERS][CHANGES];
  bit          change_update [CARRIERS][CHANGES];
  longint      change_first [CARRIERS][CHANGES];
  longint      change_last [CARRIERS][CHANGES];
  int          mismatches [CARRIERS];
  longint      release_log_cycle [PIPES][RELEASE_LOG];
  int          release_log_slot [PIPES][RELEASE_LOG];
  int          min_latency;
  longint      overdue [CARRIERS];
  int          carrier_zeros [CARRIERS];
  int          lost [CARRIERS];
  longint      first_lost [CARRIERS];

  // A carrier is not due in the cycle in which it takes a move to the loop's delay, so the sample after the
  // move can wait one cycle more, in which no lower slot need release. Such a wait is held until the update
  // that may have caused it is known, and one update explains one wait.
  localparam int SEAT_WAIT  = 1;
  localparam int SEAT_WAITS = 64;
  int          seat_wait_total;
  int          seat_wait_carrier [SEAT_WAITS];
  longint      seat_wait_sample [SEAT_WAITS];
  longint      seat_wait_due [SEAT_WAITS];
  longint      seat_wait_seen [SEAT_WAITS];
  longint      seat_wait_first [SEAT_WAITS];
  int          seat_wait_pipe [SEAT_WAITS];
  bit          seat_wait_open [SEAT_WAITS];
  bit          seat_taken [CARRIERS][HEADERS];
  logic [11:0] track_mask;
  bit          track_ever [CARRIERS];
  int          track_rise_total [CARRIERS];
  longint      track_rise_from [CARRIERS][8];
  longint      track_rise_to [CARRIERS][8];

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

  // A clipped correction leaves d independent of the arrival latency m, so each candidate keeps, per history
  // slot, every latency that the reads still allow. The drift update chooses among them when it reads the slot.
  localparam int CHOICES  = PATH_MAX - PATH_MIN + 3;
  localparam int OUTCOMES = CHOICES * CHOICES;
  typedef struct {
    int     total [16];
    longint value [16][CHOICES];
  } latency_sets_t;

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
  longint       candidate_update_delay [CARRIERS][CANDIDATES][HEADERS];
  longint       candidate_update_latest [CARRIERS][CANDIDATES][HEADERS];
  latency_sets_t candidate_latency [CARRIERS][CANDIDATES];
  int           found_total;
  track_state_t found_state [CANDIDATES];
  int           found_next [CANDIDATES];
  int           found_updates [CANDIDATES];
  longint       found_update_cycle [CANDIDATES][HEADERS];
  longint       found_update_drift [CANDIDATES][HEADERS];
  longint       found_update_doppler [CANDIDATES][HEADERS];
  longint       found_update_correction [CANDIDATES][HEADERS];
  longint       found_update_delay [CANDIDATES][HEADERS];
  longint       found_update_latest [CANDIDATES][HEADERS];
  latency_sets_t found_latency [CANDIDATES];
  longint       path_cycle [8];
  longint       path_latest [8];
  longint       path_drift [8];
  longint       path_doppler [8];
  longint       path_correction [8];
  longint       path_delay [8];
  bit           found_overflow;
  track_state_t search_state [SEARCH_STACK];
  latency_sets_t search_latency [SEARCH_STACK];
  int           search_index [SEARCH_STACK];
  int           search_depth [SEARCH_STACK];
  int           search_stage [SEARCH_STACK];
  int           search_outcome [SEARCH_STACK];
  int           outcome_total [SEARCH_STACK];
  int           outcome_first [SEARCH_STACK][OUTCOMES];
  longint       outcome_m [SEARCH_STACK][OUTCOMES];
  longint       outcome_m16 [SEARCH_STACK][OUTCOMES];
  longint       outcome_cycle [SEARCH_STACK][OUTCOMES];
  longint       outcome_d [SEARCH_STACK][OUTCOMES];
  longint       outcome_s [SEARCH_STACK][OUTCOMES];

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
  longint      access_start_ps;
  longint      access_end_ps;
  longint      core_reset_ps;
  longint      pclk_first_ps = -1;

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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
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
      #(real'(PCLK_PS) / 2000.0);
      pclk = ~pclk;
    end
  end

  // Note the first rising edge of pclk, so that later edges can be counted by time
  initial begin
    wait (clocks_running);
    @(posedge pclk);
    pclk_first_ps = now_ps();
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
          if (send_after[c] >= 0) ready = stamp_time_ready(c, next_word[c]);
          else ready = need_time(c, next_word[c]) - send_lead[c] + fault_delay(c, next_word[c]);
          if (ready <= now_tc && (best < 0 || ready < best_time)) begin
            best = c;
            best_time = ready;
          end
        end
      end
    end
    return best;
  endfunction

  // Send time of a frame that leaves a while after the time of its last sample, spread per frame
  function automatic longint stamp_time_ready(int c, longint word);
    longint spread;
    spread = longint'(mix64({16'(seed), 8'(c), 8'(session[c]), 32'(word)}) % 64'(send_spread[c] + 1));
    return longint'(carrier_base[c]) + WORD_TC * (word + frame_words[c]) - SAMPLE_TC + send_after[c] + spread;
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

    // Leave a word of an input-checked carrier to the samples that use it
    if (input_checked[c] && !frame_disrupted[slot]) begin
      set_word(c, word, GOOD);
      if (word >= 0 && word < WORDS) begin
        word_done[c][word] = done;
        word_air[c][word] = longint'(air_of_cycle(done));
      end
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

  // Gap records
  // A gap merges with the record while KP lies below the record's GAP_HI, and the words written between the two
  // gaps then read as gap. The record is kept until WP lies a ring past GAP_HI, so a move of the position
  // backwards can make it merge again, and a gap that arrives while it is kept can give a record in floor form,
  // which after a move backwards reads every word below the new gap as gap. A carrier that may take a move
  // backwards therefore has the words below such a gap marked uncertain, at the gap or when TRACK rises.
  function automatic void check_gap_merge(int c, longint first, longint done);
    longint low;
    longint passed;
    byte state;
    low = first;
    while (low > 0) begin
      state = word_status(c, low - 1);
      if (state == UNSENT || state == DROPPED || state == UNCERTAIN) low = low - 1;
      else break;
    end
    if (low == first && !(first > 0 && word_status(c, first - 1) == UNSENT)) return;
    if (gap_end[c] >= 0 && low < gap_end[c] + RING_WORDS) begin
      passed = need_time(c, gap_end[c]) + 5 * SAMPLE_TC + LATENCY_LIMIT * 16;
      if (longint'(air_of_cycle(done)) - 64 * 16 <= passed) begin
        for (longint w = gap_end[c]; w < low; w++) begin
          if (word_status(c, w) == GOOD) set_word(c, w, UNCERTAIN);
        end
      end
      floor_word[c] = low;
      if (track_ever[c]) mark_below_floor(c);
    end
    gap_end[c] = first;
  endfunction

  function automatic void mark_below_floor(int c);
    if (floor_word[c] < 0) return;
    for (longint w = floor_word[c] - RING_WORDS; w < floor_word[c]; w++) begin
      if (word_status(c, w) == GOOD) set_word(c, w, UNCERTAIN);
    end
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
    held_total[c] = 0;
    overdue[c] = -1;
    restart_hypotheses(c);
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
                                          int applied, longint pending, bit corrected, inout int n,
                                          inout longint next_position [HYPOTHESES],
                                          inout logic [31:0] next_phase [HYPOTHESES],
                                          inout longint next_drift [HYPOTHESES],
                                          inout logic [31:0] next_doppler [HYPOTHESES],
                                          inout int next_applied [HYPOTHESES],
                                          inout longint next_pending [HYPOTHESES],
                                          inout bit next_corrected [HYPOTHESES]);
    for (int j = 0; j < n; j++) begin
      if (next_position[j] == position && next_phase[j] == phase && next_drift[j] == drift &&
          next_doppler[j] == doppler && next_applied[j] == applied && next_pending[j] == pending &&
          next_corrected[j] == corrected) return;
    end
    if (n >= HYPOTHESES) return;
    next_position[n] = position;
    next_phase[n] = phase;
    next_drift[n] = drift;
    next_doppler[n] = doppler;
    next_applied[n] = applied;
    next_pending[n] = pending;
    next_corrected[n] = corrected;
    n = n + 1;
  endfunction

  // Position of sample k at the loop's delay d
  function automatic longint seat_position(int c, longint k, longint delay);
    return ((longint'(carrier_start[c] - carrier_base[c]) + SAMPLE_TC * k) <<< 16) - delay;
  endfunction

  // Branch a hypothesis on the changes that reach sample k, before the sample is checked. Changes from the
  // applied one on may reach it from their first sample, and must by their last. A tracking update sets its
  // correction pending for sample k, unless it finds one still pending, when it moves the position to
  // (R(k) - BASE) x 2^16 - d instead and leaves none pending. The first update finds one pending only if
  // it arrives in the very cycle in which the sample before takes its own, so both outcomes are kept then.
  function automatic void expand_hypothesis(int c, longint k, longint position, logic [31:0] phase, longint drift,
                                            logic [31:0] doppler, int applied, bit corrected, inout int n,
                                            inout longint next_position [HYPOTHESES],
                                            inout logic [31:0] next_phase [HYPOTHESES],
                                            inout longint next_drift [HYPOTHESES],
                                            inout logic [31:0] next_doppler [HYPOTHESES],
                                            inout int next_applied [HYPOTHESES],
                                            inout longint next_pending [HYPOTHESES],
                                            inout bit next_corrected [HYPOTHESES]);
    longint moved;
    longint used_drift;
    logic [31:0] used_doppler;
    longint pending;
    bit waiting;
    bit updated;
    for (int last = applied; last <= change_total[c]; last++) begin
      if (last > applied && k < change_first[c][last - 1]) break;
      if (last < change_total[c] && k >= change_last[c][last]) continue;
      for (int seats = 0; seats < 2; seats++) begin
        if (seats == 1 && !(last > applied && corrected && change_update[c][applied])) continue;
        moved = position;
        used_drift = drift;
        used_doppler = doppler;
        pending = 0;
        waiting = seats == 1;
        updated = 1'b0;
        for (int u = applied; u < last; u++) begin
          used_drift = change_drift[c][u];
          used_doppler = change_doppler[c][u];
          if (!change_update[c][u]) continue;
          updated = 1'b1;
          if (waiting) begin
            moved = seat_position(c, k, change_delay[c][u]);
            pending = 0;
          end else begin
            pending = change_correction[c][u];
          end
          waiting = !waiting;
        end
        keep_hypothesis(moved, phase, used_drift, used_doppler, last, pending, updated && waiting, n, next_position,
                        next_phase, next_drift, next_doppler, next_applied, next_pending, next_corrected);
      end
    end
  endfunction

  // One hypothesis at the start position
  function automatic void restart_hypotheses(int c);
    hypothesis_total[c] = 1;
    hypothesis_position[c][0] = start_position[c];
    hypothesis_phase[c][0] = 32'h0;
    hypothesis_drift[c][0] = carrier_drift[c];
    hypothesis_doppler[c][0] = carrier_doppler[c];
    hypothesis_applied[c][0] = 0;
    hypothesis_pending[c][0] = 0;
    hypothesis_corrected[c][0] = 1'b0;
  endfunction

  // Take up the changes that reach sample k, as late as the sample is checked, so that a change noted while
  // the carrier runs can still reach it
  function automatic void take_up_changes(int c, longint k);
    int n;
    longint next_position [HYPOTHESES];
    logic [31:0] next_phase [HYPOTHESES];
    longint next_drift [HYPOTHESES];
    logic [31:0] next_doppler [HYPOTHESES];
    int next_applied [HYPOTHESES];
    longint next_pending [HYPOTHESES];
    bit next_corrected [HYPOTHESES];
    n = 0;
    for (int h = 0; h < hypothesis_total[c]; h++) begin
      expand_hypothesis(c, k, hypothesis_position[c][h], hypothesis_phase[c][h], hypothesis_drift[c][h],
                        hypothesis_doppler[c][h], hypothesis_applied[c][h], hypothesis_corrected[c][h], n,
                        next_position, next_phase, next_drift, next_doppler, next_applied, next_pending,
                        next_corrected);
    end
    if (n == 0) return;
    hypothesis_total[c] = n;
    for (int h = 0; h < n; h++) begin
      hypothesis_position[c][h] = next_position[h];
      hypothesis_phase[c][h] = next_phase[h];
      hypothesis_drift[c][h] = next_drift[h];
      hypothesis_doppler[c][h] = next_doppler[h];
      hypothesis_applied[c][h] = next_applied[h];
      hypothesis_pending[c][h] = next_pending[h];
      hypothesis_corrected[c][h] = next_corrected[h];
    end
  endfunction

  // Step each hypothesis past its sample with the pending correction
  function automatic void step_hypotheses(int c);
    for (int h = 0; h < hypothesis_total[c]; h++) begin
      hypothesis_position[c][h] = hypothesis_position[c][h] + ONE_SAMPLE - hypothesis_drift[c][h] -
                                  hypothesis_pending[c][h];
      hypothesis_phase[c][h] = hypothesis_phase[c][h] + hypothesis_doppler[c][h];
      hypothesis_pending[c][h] = 0;
    end
  endfunction

  function automatic void advance_hypotheses(int c, longint k);
    take_up_changes(c, k);
    step_hypotheses(c);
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
    take_up_changes(c, k);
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
        hypothesis_pending[c][kept] = hypothesis_pending[c][h];
        hypothesis_corrected[c][kept] = hypothesis_corrected[c][h];
        kept = kept + 1;
      end else if (h == 0) begin
        first_expected = expected;
        first_mode = mode;
      end
    end
    if (kept == 0) begin
      mismatches[c] = mismatches[c] + 1;
      if (got == 32'h0) begin
        lost[c] = lost[c] + 1;
        if (first_lost[c] < 0) first_lost[c] = k;
      end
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
    step_hypotheses(c);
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

  // Cycles of a sample's wait in which its pipeline released no carrier of a lower slot, and the first of them
  // or -1. A lower slot that is being stopped may issue a sample that never reaches the port, so it also
  // explains a wait.
  function automatic int unexplained_wait(int p, int slot, longint wait_cycles, output longint first);
    longint at;
    bit explained;
    int count;
    count = 0;
    first = -1;
    for (longint j = 1; j <= wait_cycles; j++) begin
      at = cycle - j;
      explained = release_log_cycle[p][int'(at % RELEASE_LOG)] == at && release_log_slot[p][int'(at % RELEASE_LOG)] < slot;
      for (int lower = p; lower < slot * PIPES; lower += PIPES) begin
        if (at >= stop_from[lower] && at <= stop_cycle[lower]) explained = 1'b1;
      end
      if (!explained) begin
        count++;
        if (first < 0) first = at;
      end
    end
    return count;
  endfunction

  function automatic void report_wait(int p, int c, longint k, longint latency, longint first_wait);
    if (latency > LATENCY_LIMIT) fail($sformatf("carrier %0d sample %0d: latency %0d cycles", c, k, latency));
    if (first_wait >= 0) begin
      fail($sformatf("carrier %0d sample %0d: latency %0d cycles, but pipeline %0d released no lower slot at cycle %0d",
                     c, k, latency, p, first_wait));
    end
  endfunction

  function automatic void hold_seat_wait(int p, int c, longint k, longint first_wait);
    seat_wait_carrier[seat_wait_total] = c;
    seat_wait_pipe[seat_wait_total] = p;
    seat_wait_sample[seat_wait_total] = k;
    seat_wait_due[seat_wait_total] = due_cycle[c][int'(k % DUE_RING)];
    seat_wait_seen[seat_wait_total] = cycle;
    seat_wait_first[seat_wait_total] = first_wait;
    seat_wait_open[seat_wait_total] = 1'b1;
    seat_wait_total = seat_wait_total + 1;
  endfunction

  // Whether the update of header h can move carrier c's position: the first one after TRACK was set on the
  // running carrier, or one that can find the correction of the one before still pending
  function automatic bit may_seat(int c, int h);
    longint earliest;
    longint latest;
    longint slot;
    if (!track_ever[c]) return 1'b0;
    earliest = (h > 0) ? header_cycle[c][h - 1] + PATH_MIN : 0;
    latest = header_cycle[c][h] + LOOP_MAX;
    for (int r = 0; r < track_rise_total[c]; r++) begin
      if (track_rise_to[c][r] >= earliest && track_rise_from[c][r] <= latest) return 1'b1;
    end
    if (h == 0) return 1'b0;

    // A sample that certainly issued between the two updates took the correction. A sample issues nine
    // cycles before it reaches the port.
    earliest = header_cycle[c][h - 1] + LOOP_MAX;
    latest = header_cycle[c][h] + PATH_MIN;
    for (longint k = out_k[c] - 1; k >= 0 && k > out_k[c] - DUE_RING; k--) begin
      slot = k % DUE_RING;
      if (due_cycle[c][int'(slot)] <= earliest) break;
      if (held_cycle[c][int'(slot)] - 9 < latest) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Whether an update that may move the position explains a wait of sample due at one cycle and seen at
  // another. The carrier takes the move in the cycle after the update, in which the sample could have issued.
  function automatic bit seat_explains(int c, longint due, longint seen);
    for (int h = 0; h < header_total[c]; h++) begin
      if (header_cycle[c][h] + PATH_MIN + 1 > seen - 10) break;
      if (header_cycle[c][h] + LOOP_MAX + 1 < due || seat_taken[c][h] || !may_seat(c, h)) continue;
      seat_taken[c][h] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Judge held waits once every header that may explain them is known, or all of them at the end
  function automatic void judge_seat_waits(bit all);
    int c;
    for (int i = 0; i < seat_wait_total; i++) begin
      if (!seat_wait_open[i] || (!all && cycle <= seat_wait_seen[i] + SETTLE)) continue;
      seat_wait_open[i] = 1'b0;
      c = seat_wait_carrier[i];
      if (seat_explains(c, seat_wait_due[i], seat_wait_seen[i])) begin
        note($sformatf("carrier %0d sample %0d waited one cycle for the carrier's move to the loop's delay", c,
                       seat_wait_sample[i]));
        continue;
      end
      report_wait(seat_wait_pipe[i], c, seat_wait_sample[i], seat_wait_seen[i] - seat_wait_due[i], seat_wait_first[i]);
    end
  endfunction

  function automatic void log_release(int p, int c);
    release_log_cycle[p][int'(cycle % RELEASE_LOG)] = cycle;
    release_log_slot[p][int'(cycle % RELEASE_LOG)] = c / PIPES;
  endfunction

  function automatic void monitor_outputs();
    int c;
    longint k;
    longint latency;
    int waits;
    longint first_wait;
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
        if (latency < LATENCY_MIN) begin
          fail($sformatf("carrier %0d sample %0d: latency %0d cycles, below %0d", c, k, latency, LATENCY_MIN));
        end else begin
          waits = unexplained_wait(p, c / PIPES, latency - LATENCY_MIN, first_wait);
          if ((latency > LATENCY_LIMIT || waits > 0) && latency <= LATENCY_LIMIT + SEAT_WAIT && waits <= SEAT_WAIT &&
              track_ever[c] && seat_wait_total < SEAT_WAITS) begin
            hold_seat_wait(p, c, k, first_wait);
          end else begin
            report_wait(p, c, k, latency, first_wait);
          end
        end
        if (latency > max_latency) max_latency = int'(latency);
        if (latency < min_latency) min_latency = int'(latency);
        samples_seen = samples_seen + 1;
        release_time = carrier_start[c] + 64'(SAMPLE_TC * k);
        if (release_time >= measure_from && release_time < measure_to) measure_count = measure_count + 1;
        held_cycle[c][int'(k % DUE_RING)] = cycle;
        held_total[c] = k + 1;
        if (deferred[c]) held_value[c][int'(k % DUE_RING)] = value;
        else check_sample(c, k, value, cycle);
        out_k[c] = k + 1;
      end
    end
    if (seat_wait_total > 0) judge_seat_waits(1'b0);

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
    access_start_ps = now_ps();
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
      access_end_ps = now_ps();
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

  function automatic void check_access_length(logic [11:0] addr, int extra = 0);
    if (!access_cut && (access_edges < 5 || access_edges > 9 + extra)) begin
      fail($sformatf("APB access to %03h took %0d cycles, outside 5 to %0d", addr, access_edges, 9 + extra));
    end
  endfunction

  // Count rising edges of pclk up to a time
  function automatic longint pclk_edges_by(longint at_ps);
    if (pclk_first_ps < 0 || at_ps < pclk_first_ps) return 0;
    return (at_ps - pclk_first_ps) / PCLK_PS + 1;
  endfunction

  // Judge an access that meets a core reset. The bridge sees the reset two or three pclk edges after it
  // is asserted, so an access whose setup edge is the third edge or later must end in its second cycle, and
  // one that starts earlier by the fourth edge. Only a read taken before the reset can end without
  // apb_slverr, and it must then return the answer given before the reset.
  function automatic void check_reset_access(string name, bit write, logic [31:0] data, logic slverr,
                                             logic [31:0] answer);
    longint reset_edge;
    longint start_edge;
    longint end_edge;
    longint limit;
    if (access_cut) begin
      fail($sformatf("%s: the %s was cut", name, access_kind(write)));
      return;
    end
    reset_edge = pclk_edges_by(core_reset_ps);
    start_edge = pclk_edges_by(access_start_ps) - reset_edge;
    end_edge = pclk_edges_by(access_end_ps) - reset_edge;
    limit = (start_edge + 1 > 4) ? start_edge + 1 : 4;
    if (end_edge < 1) fail($sformatf("%s: the %s ended before the core reset", name, access_kind(write)));
    if (end_edge > limit) begin
      fail($sformatf("%s: the %s set up on pclk edge %0d after the core reset ended on edge %0d, limit %0d", name,
                     access_kind(write), start_edge, end_edge, limit));
    end
    if (slverr) return;
    if (write || start_edge > 0) begin
      fail($sformatf("%s: the %s set up on pclk edge %0d after the core reset ended without apb_slverr", name,
                     access_kind(write), start_edge));
    end else if (data != answer) begin
      fail($sformatf("%s: the read answered before the core reset returned %08h, expected %08h", name, data, answer));
    end else begin
      note($sformatf("%s: the read answered before the core reset returned its data", name));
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

  // Write TRACK_ENABLE, noting where it sets the bit of a running carrier
  task automatic write_track(input logic [11:0] mask);
    logic [11:0] rising;
    rising = mask & ~track_mask & enable_mask;
    apb_write_ok(REG_TRACK_ENABLE, {20'h0, mask});
    for (int c = 0; c < CARRIERS; c++) begin
      if (mask[c] && !track_ever[c]) mark_below_floor(c);
      if (mask[c]) track_ever[c] = 1'b1;
      if (rising[c] && track_rise_total[c] < 8) begin
        track_rise_from[c][track_rise_total[c]] = access_from;
        track_rise_to[c][track_rise_total[c]] = access_to;
        track_rise_total[c] = track_rise_total[c] + 1;
      end
    end
    track_mask = mask;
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
    for (int w = 0; w < WORDS; w++) begin
      word_state[c][w] = UNSENT;
      word_done[c][w] = -1;
      word_air[c][w] = -1;
      word_need[c][w] = 64'sh3FFF_FFFF_FFFF_FFFF;
      word_use[c][w] = 0;
    end
    fault_total[c] = 0;
    gap_end[c] = -1;
    floor_word[c] = -1;
    header_total[c] = 0;
    candidate_total[c] = 1;
    candidate_state[c][0] = track_init(carrier_delay[c], carrier_drift[c], longint'($signed(carrier_doppler[c])));
    candidate_next[c][0] = 0;
    candidate_updates[c][0] = 0;
    candidate_latency[c][0] = cleared_latency();
    mismatches[c] = 0;
    lost[c] = 0;
    first_lost[c] = -1;
    track_rise_total[c] = 0;
    for (int h = 0; h < HEADERS; h++) seat_taken[c][h] = 1'b0;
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

  function automatic latency_sets_t cleared_latency();
    latency_sets_t sets;
    for (int slot = 0; slot < 16; slot++) begin
      sets.total[slot] = 1;
      for (int k = 0; k < CHOICES; k++) sets.value[slot][k] = 0;
    end
    return sets;
  endfunction

  function automatic bit same_latency(latency_sets_t a, latency_sets_t b);
    for (int slot = 0; slot < 16; slot++) begin
      if (a.total[slot] != b.total[slot]) return 1'b0;
      for (int k = 0; k < a.total[slot]; k++) if (a.value[slot][k] != b.value[slot][k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void keep_found(int c, int candidate, track_state_t state, latency_sets_t latency, int next,
                                     int depth);
    int base;
    for (int i = 0; i < found_total; i++) begin
      if (found_state[i].d == state.d && found_state[i].s == state.s && found_state[i].f == state.f &&
          found_state[i].h == state.h && found_next[i] == next && found_state[i].count == state.count &&
          same_latency(found_latency[i], latency)) return;
    end
    if (found_total >= CANDIDATES) begin
      found_overflow = 1'b1;
      return;
    end
    found_state[found_total] = state;
    found_latency[found_total] = latency;
    found_next[found_total] = next;
    base = candidate_updates[c][candidate];
    found_updates[found_total] = base + depth;
    for (int u = 0; u < base; u++) begin
      found_update_cycle[found_total][u] = candidate_update_cycle[c][candidate][u];
      found_update_latest[found_total][u] = candidate_update_latest[c][candidate][u];
      found_update_drift[found_total][u] = candidate_update_drift[c][candidate][u];
      found_update_doppler[found_total][u] = candidate_update_doppler[c][candidate][u];
      found_update_correction[found_total][u] = candidate_update_correction[c][candidate][u];
      found_update_delay[found_total][u] = candidate_update_delay[c][candidate][u];
    end
    for (int u = 0; u < depth; u++) begin
      found_update_cycle[found_total][base + u] = path_cycle[u];
      found_update_latest[found_total][base + u] = path_latest[u];
      found_update_drift[found_total][base + u] = path_drift[u];
      found_update_doppler[found_total][base + u] = path_doppler[u];
      found_update_correction[found_total][base + u] = path_correction[u];
      found_update_delay[found_total][base + u] = path_delay[u];
    end
    found_total = found_total + 1;
  endfunction

  // List the outcomes of one header at stack level top, for each distinct arrival time and each latency that
  // the drift update may read, and mark the first outcome of every distinct loop state
  function automatic void list_outcomes(int c, int top, int index, longint read_hi);
    track_state_t probe;
    track_state_t next;
    logic [63:0] air;
    logic [63:0] previous;
    longint m;
    int slot;
    int options;
    int n;
    slot = search_state[top].count % 16;
    options = (search_state[top].h == 16) ? search_latency[top].total[slot] : 1;
    previous = 64'h0;
    n = 0;
    for (longint at = header_cycle[c][index] + PATH_MIN - 2; at <= header_cycle[c][index] + PATH_MAX && at <= read_hi;
         at++) begin
      air = air_of_cycle(at);
      if (air == previous) continue;
      previous = air;
      m = sat32(longint'(air - header_stamp[c][index]));
      for (int k = 0; k < options; k++) begin
        probe = search_state[top];
        probe.history[slot] = search_latency[top].value[slot][k];
        next = track_update(probe, m, frame_log2, gain_d, gain_s, carrier_gain[c]);
        outcome_m[top][n] = m;
        outcome_m16[top][n] = probe.history[slot];
        outcome_cycle[top][n] = at + 1;
        outcome_d[top][n] = next.d;
        outcome_s[top][n] = next.s;
        outcome_first[top][n] = n;
        for (int q = 0; q < n; q++) begin
          if (outcome_first[top][q] == q && outcome_d[top][q] == next.d && outcome_s[top][q] == next.s) begin
            outcome_first[top][n] = q;
            break;
          end
        end
        n = n + 1;
      end
    end
    outcome_total[top] = n;
  endfunction

  // Try every order-preserving outcome of the headers not yet accounted for, depth first. The search keeps
  // its own stack because the simulator's code for a recursive function failed to compile in long tests.
  function automatic void track_search(int c, int candidate, int field, logic [31:0] value, longint read_lo,
                                       longint read_hi);
    int top;
    int index;
    int depth;
    int first;
    int slot;
    int n;
    bit pushed;
    track_state_t probe;
    track_state_t next;
    top = 0;
    search_state[0] = candidate_state[c][candidate];
    search_latency[0] = candidate_latency[c][candidate];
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
          keep_found(c, candidate, search_state[top], search_latency[top], index, depth);
        end
        if (index >= header_total[c] || depth >= 3 || header_cycle[c][index] + PATH_MIN > read_hi) begin
          top = top - 1;
          continue;
        end
        search_stage[top] = 1;
        search_outcome[top] = 0;
        list_outcomes(c, top, index, read_hi);

        // Try a header that may have been lost as skipped first
        if (header_maybe[c][index]) begin
          if (top + 1 >= SEARCH_STACK) begin
            fail($sformatf("carrier %0d: tracking search deeper than %0d", c, SEARCH_STACK));
            return;
          end
          search_state[top + 1] = search_state[top];
          search_latency[top + 1] = search_latency[top];
          search_index[top + 1] = index + 1;
          search_depth[top + 1] = depth;
          search_stage[top + 1] = 0;
          top = top + 1;
        end
        continue;
      end

      // Take the header with its next distinct loop state
      pushed = 1'b0;
      while (!pushed && search_outcome[top] < outcome_total[top]) begin
        first = search_outcome[top];
        search_outcome[top] = first + 1;
        if (outcome_first[top][first] != first) continue;
        if (top + 1 >= SEARCH_STACK) begin
          fail($sformatf("carrier %0d: tracking search deeper than %0d", c, SEARCH_STACK));
          return;
        end
        probe = search_state[top];
        slot = probe.count % 16;
        probe.history[slot] = outcome_m16[top][first];
        next = track_update(probe, outcome_m[top][first], frame_log2, gain_d, gain_s, carrier_gain[c]);

        // Gather the latencies and arrival cycles that reach this state
        search_latency[top + 1] = search_latency[top];
        search_latency[top + 1].total[slot] = 0;
        for (int q = first; q < outcome_total[top]; q++) begin
          if (outcome_first[top][q] != first) continue;
          n = search_latency[top + 1].total[slot];
          if (n == 0 || search_latency[top + 1].value[slot][n - 1] != outcome_m[top][q]) begin
            search_latency[top + 1].value[slot][n] = outcome_m[top][q];
            search_latency[top + 1].total[slot] = n + 1;
          end
          path_latest[depth] = outcome_cycle[top][q];
        end
        path_cycle[depth] = outcome_cycle[top][first];
        path_drift[depth] = next.s;
        path_doppler[depth] = next.f;
        path_correction[depth] = next.corr;
        path_delay[depth] = next.d;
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
      candidate_latency[c][i] = found_latency[i];
      candidate_next[c][i] = found_next[i];
      candidate_updates[c][i] = found_updates[i];
      for (int u = 0; u < found_updates[i]; u++) begin
        candidate_update_cycle[c][i][u] = found_update_cycle[i][u];
        candidate_update_latest[c][i][u] = found_update_latest[i][u];
        candidate_update_drift[c][i][u] = found_update_drift[i][u];
        candidate_update_doppler[c][i][u] = found_update_doppler[i][u];
        candidate_update_correction[c][i][u] = found_update_correction[i][u];
        candidate_update_delay[c][i][u] = found_update_delay[i][u];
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
    longint latest;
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
            candidate_update_correction[c][i][u] != candidate_update_correction[c][0][u] ||
            candidate_update_delay[c][i][u] != candidate_update_delay[c][0][u]) begin
          fail($sformatf("carrier %0d: tracking updates not resolved to one sequence", c));
          return;
        end
      end
    end
    change_total[c] = 0;
    for (int u = 0; u < updates && u < CHANGES; u++) begin
      // Span every arrival cycle that the candidates leave open
      parse = candidate_update_cycle[c][0][u];
      latest = candidate_update_latest[c][0][u];
      for (int i = 1; i < candidate_total[c]; i++) begin
        if (candidate_update_cycle[c][i][u] < parse) parse = candidate_update_cycle[c][i][u];
        if (candidate_update_latest[c][i][u] > latest) latest = candidate_update_latest[c][i][u];
      end
      first = out_k[c];
      last = out_k[c];
      for (longint k = 0; k < out_k[c]; k++) begin
        if (held_cycle[c][int'(k % DUE_RING)] > parse) begin
          first = (k > 0) ? k - 1 : 0;
          break;
        end
      end
      for (longint k = first; k < out_k[c]; k++) begin
        if (due_cycle[c][int'(k % DUE_RING)] > latest + LOOP_MAX) begin
          last = k;
          break;
        end
      end
      change_drift[c][u] = candidate_update_drift[c][0][u];
      change_doppler[c][u] = candidate_update_doppler[c][0][u][31:0];
      change_correction[c][u] = candidate_update_correction[c][0][u];
      change_delay[c][u] = candidate_update_delay[c][0][u];
      change_update[c][u] = 1'b1;
      change_first[c][u] = first;
      change_last[c][u] = last;
      change_total[c] = u + 1;
    end
    restart_hypotheses(c);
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
    apb_expect(REG_CONFIG, {20'h0, 4'hC, 4'h0, 4'(PIPES)}, 32'h0000_0F0F, "CONFIG");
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
    check_reset_access("read during core reset", 1'b0, data, slverr, ID_VALUE);
    apb_access(1'b1, REG_LOOP_GAIN, 32'h0000_0101, data, slverr);
    check_reset_access("write during core reset", 1'b1, data, slverr, 32'h0);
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
    if (slverr && access_edges != 2) begin
      fail($sformatf("first read after core reset took %0d cycles with apb_slverr", access_edges));
    end
    if (!slverr) check_access_length(REG_ID, 2);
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

    // Core reset again while an access waits for the core, after edge 1 to 4 of a read and edge 1 of a write
    for (int round = 0; round < 5; round++) begin
      bit write;
      write = round == 4;
      if (round > 0) apb_write_ok(REG_FRAME_LOG2, 32'(frame_log2));
      fork
        begin
          if (write) apb_access(1'b1, REG_LOOP_GAIN, 32'h0000_0101, data, slverr);
          else apb_access(1'b0, REG_FRAME_LOG2, 32'h0, data, slverr);
        end
        begin
          wait (apb_sel);
          repeat (write ? 1 : round + 1) @(posedge pclk);
          #(real'(random_range(0, 7)) + 0.3);
          assert_core_reset();
          note($sformatf("core reset asserted after edge %0d of a %s", write ? 1 : round + 1, access_kind(write)));
        end
      join
      check_reset_access("access in flight at core reset", write, data, slverr, 32'(frame_log2));
      release_core_reset();
    end

    // Start reads and writes on each of the first four pclk edges after a core reset
    for (int round = 0; round < 8; round++) begin
      @(posedge pclk);
      #(real'(random_range(0, 17)) + 0.3);
      assert_core_reset();
      note($sformatf("core reset asserted before a %s", access_kind(1'(round % 2))));
      repeat (round / 2) @(posedge pclk);
      #1.0;
      if (round % 2 == 0) begin
        apb_access(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
      end else begin
        apb_access(1'b1, REG_LOOP_GAIN, 32'h0000_0101, data, slverr, 1'b1);
      end
      check_reset_access($sformatf("access from pclk edge %0d of core reset", round / 2 + 1), 1'(round % 2), data,
                         slverr, ID_VALUE);
      release_core_reset();
    end
    wait_cycles(100);
  endtask

  // Release the core reset and read ID once the bridge has seen it
  task automatic release_core_reset();
    #(300.0);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    note("core reset released");
    #(200.0);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");
  endtask

  // Assert the core reset and stop every carrier with it
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_ps = now_ps();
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
      check_access_length(REG_ID, 4);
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
    apb_expect(REG_CONFIG, {20'h0, 4'hC, 4'h0, 4'(PIPES)}, 32'h0F0F, "CONFIG after a refused write");

    // Three pipelines fill the table space, so no address is left unbuilt
    if (PIPES < 3) begin
      apb_expect_error(1'b0, table_reg(PIPES, 0), 32'h0, "table of a pipeline not built");
      apb_expect_error(1'b1, table_reg(PIPES, 0), 32'h1, "table of a pipeline not built");
      apb_expect_error(1'b0, 12'hFFC, 32'h0, "table of a pipeline not built");
    end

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
    change_delay[c][change_total[c]] = 0;
    change_update[c][change_total[c]] = 1'b0;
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

    write_track(12'h003);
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

  // Late words near the ring wrap, counter clears, retries beside writes, and a write queue overrun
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

    // Retry one bank beside writes into it
    // Six slow carriers without frames keep retrying unwritten words of one bank, three per pipeline.
    // Carrier c starts c words behind carrier 0 to land in the same bank. The frames of carrier 2 write
    // into that bank meanwhile, and every one of its words must land intact.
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
    note("carrier 2 writes into a bank whose unwritten words six other carriers keep retrying");
    wait_air(start + 64'd46000);
    final_counters(held | 12'h004);
    wait_cycles(200);
    overrun_queue();
  endtask

  // Overrun the write queue behind reads that keep one bank busy
  // Carriers 0 to 9 step 16 samples per output sample over rings written in advance, so that every
  // catch-up puts the fetch pointer back on a ready word of one bank, and five of them in each pipeline
  // read that bank in every read slot. Carrier 10 then sends eight one-word frames into that bank, which
  // fill the queue, and carrier 11 four one-word frames of its own stream, which must all be dropped and
  // counted. Carrier 11 starts later. The samples that need its four words must be zero and counted as
  // underruns, and all others exact.
  task automatic overrun_queue();
    logic [11:0] fast;
    logic [63:0] start;
    logic [63:0] victim_start;
    logic [63:0] base;
    longint      from;
    longint      columns;
    longint      first_tap;
    longint      position;
    longint      word;
    longint      victim_first;
    int          bank;
    int          filler;
    int          victim;
    int          ring_words;
    int          fill_frames;
    int          dropped;
    int          kept_words;
    int          later_words;
    int          checked;
    int          zeros_before;
    int          zeros;
    longint      released;
    bit          pending;
    fast = 12'h3FF;
    filler = 10;
    victim = 11;
    ring_words = 200;
    fill_frames = 8;
    dropped = 4;
    kept_words = 24;
    later_words = 40;
    checked = 2 * (kept_words + dropped + later_words) - 8;
    bank = int'(random_range(0, 7));
    for (int c = 0; c < CARRIERS; c++) sending[c] = 1'b0;
    disable_carriers(enable_mask);
    wait_cycles(200);

    // Refuse other pipeline counts, whose read slots these carriers do not fill
    if (PIPES != 2) begin
      fail($sformatf("write queue overrun: the fast carriers hold a bank in every slot only with 2 pipelines, not %0d",
                     PIPES), 1'b1);
      return;
    end

    // Plan the fast carriers with their first tap word in the chosen bank
    // Slot s of each pipeline starts 76 Tc after slot s - 1, which spreads the pipeline's issues over the
    // sample period. At the 8 ns core period this spacing never lets the round robin choose a carrier while
    // its fetch pointer is off the bank, as it is for a cycle after a give-up or after a word is taken, so
    // the bank is read in every slot once the carriers have settled within four samples. Spacings of 64 or
    // 80 Tc leave it free in about one slot of twenty.
    start = start_after(CARRIERS, 36000);
    base = (start - 64'd20000) & ~64'hFF;
    for (int c = 0; c < CARRIERS; c++) begin
      if (fast[c]) begin
        random_style(c);
        carrier_drift[c] = ONE_SAMPLE - 16 * ONE_SAMPLE;
        first_tap = 8 + (bank - c + 8) % 8;
        position = (2 * first_tap + 1) * SAMPLE_TC + 10;
        carrier_start[c] = start + 64'(76 * (c / PIPES));
        carrier_base[c] = base;
        start_position[c] = position <<< 16;
        carrier_delay[c] = (longint'(carrier_start[c] - base) <<< 16) - start_position[c];
        send_lead[c] = 5000;
        need_slack[c] = 0;
        fast_carrier[c] = 1'b1;
        write_carrier(c);
      end
    end

    // Plan the filler and the victim to start after the fast carriers
    victim_start = start + 64'd8000;
    random_style(filler);
    plan_carrier(filler, victim_start + 64'd100000, 20000, 5000);
    write_carrier(filler);
    random_style(victim);
    plan_carrier(victim, victim_start, 20000, 5000);
    write_carrier(victim);
    for (int c = 0; c < CARRIERS; c++) if (fast[c] || c == victim) check_start(c);
    for (int c = 0; c < CARRIERS; c++) if (fast[c] || c == filler || c == victim) new_session(c);
    enable_after_session(fast | 12'(1 << filler) | 12'(1 << victim));
    for (int c = 0; c < CARRIERS; c++) sending[c] = 1'b0;

    // Send the fast carriers' rings and the victim's first words at once
    for (int c = 0; c < CARRIERS; c++) begin
      if (fast[c] || c == victim) begin
        end_word[c] = next_word[c] + ((c == victim) ? kept_words : ring_words);
        send_lead[c] = 64'sd1 <<< 40;
        sending[c] = 1'b1;
      end
    end
    victim_first = next_word[victim];
    note($sformatf("carriers %03h step 16 samples per output sample with their fetch pointers on bank %0d", fast,
                   bank));
    do begin
      @(posedge core_clk);
      pending = 1'b0;
      for (int c = 0; c < CARRIERS; c++) if (sending[c] && next_word[c] < end_word[c]) pending = 1'b1;
    end while (pending);
    columns = columns_made;
    for (int lane = 0; lane < LANES; lane++) while (lane_column[lane] < columns) @(posedge core_clk);
    wait_cycles(PATH_MAX + 8);
    for (int c = 0; c < CARRIERS; c++) sending[c] = 1'b0;
    note($sformatf("rings written %0d Tc before the fast carriers fetch", longint'(start - 64'd1024 - air_now)));
    if (air_now + 64'd1024 >= start) fail("fast carriers: rings still on the link when fetching started", 1'b1);
    wait_air(start + 64'(6 * SAMPLE_TC));

    // Fill the queue with one-word frames of the filler into the busy bank
    word = next_word[filler] + 1;
    while ((word + filler) % 8 != bank) word++;
    send_lead[filler] = 64'sd1 <<< 40;
    note($sformatf("carrier %0d sends %0d one-word frames into bank %0d", filler, fill_frames, bank));
    from = cycle;
    for (int f = 0; f < fill_frames; f++) begin
      next_word[filler] = word + 8 * f;
      end_word[filler] = next_word[filler] + 1;
      sending[filler] = 1'b1;
      while (next_word[filler] < end_word[filler]) @(posedge core_clk);
    end
    sending[filler] = 1'b0;

    // Send the victim's next words one frame each into the full queue
    note($sformatf("carrier %0d sends words %0d to %0d in one-word frames", victim, victim_first + kept_words,
                   victim_first + kept_words + dropped - 1));
    for (int f = 0; f < dropped; f++) begin
      end_word[victim] = next_word[victim] + 1;
      sending[victim] = 1'b1;
      while (next_word[victim] < end_word[victim]) @(posedge core_clk);
    end
    sending[victim] = 1'b0;
    columns = columns_made;
    for (int lane = 0; lane < LANES; lane++) while (lane_column[lane] < columns) @(posedge core_clk);
    wait_cycles(PATH_MAX + 8);
    if (air_now >= start + 64'(ring_words / 8 * SAMPLE_TC)) fail("fast carriers: rings ran out before the last frame",
                                                                 1'b1);

    // Drop and count every word of the victim, and read its words as a gap
    for (int f = 0; f < dropped; f++) begin
      add_event(COUNTER_QUEUE, from, cycle - 1, 1'b0);
      set_word(victim, victim_first + kept_words + f, DROPPED);
    end
    read_counter(COUNTER_QUEUE);
    note($sformatf("QUEUE_OVERRUN_COUNT reads %0d, %0d expected", read_value[read_total - 1], dropped));
    disable_carriers(fast | 12'(1 << filler));
    wait_cycles(100);

    // Send the victim's later words once the queue has drained
    end_word[victim] = next_word[victim] + later_words;
    sending[victim] = 1'b1;
    while (next_word[victim] < end_word[victim]) @(posedge core_clk);
    sending[victim] = 1'b0;
    if (air_now + 64'd2048 >= victim_start) begin
      fail($sformatf("carrier %0d: words still on the link when fetching started", victim), 1'b1);
    end

    // Check the victim's samples
    zeros_before = carrier_zeros[victim];
    wait_air(victim_start + 64'(checked * SAMPLE_TC + LATENCY_LIMIT * 16 + 64));
    released = out_k[victim];
    zeros = carrier_zeros[victim] - zeros_before;
    note($sformatf("carrier %0d released %0d samples, %0d of them zero", victim, released, zeros));
    final_counters(12'(1 << victim));
    if (released < checked) begin
      fail($sformatf("carrier %0d released %0d samples, %0d due", victim, released, checked), 1'b1);
    end
    if (mismatches[victim] != 0) fail($sformatf("carrier %0d: %0d samples differ", victim, mismatches[victim]), 1'b1);
    if (zeros == 0) fail($sformatf("carrier %0d: no sample released as zero", victim), 1'b1);
    disable_carriers(12'(1 << victim));
    for (int c = 0; c < CARRIERS; c++) if (fast[c]) fast_carrier[c] = 1'b0;
    wait_cycles(100);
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

  // Retried words of one bank beside a carrier that writes into it
  // Carriers 0 to 5 share one START and never get a frame, and the first tap word of each lies in one
  // bank, so from 1,024 Tc before START their pipelines retry unwritten words of that bank in every read
  // slot. Carrier 7 sends four frames back to back around that time, which fill its ring long before it
  // needs them. None of its words may be lost.
  task automatic test_retry_bank();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [11:0] idle;
    logic [63:0] start;
    logic [63:0] base;
    longint position;
    longint first_tap;
    longint queue_overruns;
    longint released;
    int bank;
    int zeros_before;
    int zeros;
    int missed;
    int wrong;
    int checked;
    ppm = '{35.0, -15.0, 60.0, -50.0};
    skew = '{4, 12, 0, 7};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    idle = 12'h03F;
    bank = int'(random_range(0, 7));
    checked = 480;

    // Put START 170 Tc past a word boundary, which makes BASE a whole word for DELAY 20,000 Tc
    start = start_after(7, 5000);
    start = (start | 64'hFF) + 64'd171;

    // Plan the idle carriers with their first tap word in the chosen bank
    for (int c = 0; c < CARRIERS; c++) begin
      if (idle[c]) begin
        random_style(c);
        first_tap = 8 + (bank - c + 8) % 8;
        position = (2 * first_tap + 1) * SAMPLE_TC + 10;
        carrier_start[c] = start;
        carrier_delay[c] = 64'sd20000 <<< 16;
        carrier_base[c] = start - 64'd20000 - 64'(position);
        start_position[c] = position <<< 16;
        send_lead[c] = 5000;
        need_slack[c] = 0;
        write_carrier(c);
      end
    end

    // Plan carrier 7 with T(0) at 200 Tc and DELAY near 6,000 Tc
    random_style(7);
    frame_words[7] = 84;
    carrier_start[7] = start + 64'd2000;
    base = (carrier_start[7] - 64'd6200) & ~64'hFF;
    carrier_base[7] = base;
    carrier_delay[7] = longint'(carrier_start[7] - base - 64'd200) <<< 16;
    start_position[7] = 64'sd200 <<< 16;
    send_lead[7] = 5000;
    need_slack[7] = 0;
    write_carrier(7);
    for (int c = 0; c < CARRIERS; c++) if (idle[c]) check_start(c);
    for (int c = 0; c < CARRIERS; c++) if (idle[c] || c == 7) new_session(c);
    enable_after_session(idle | 12'h080);
    for (int c = 0; c < CARRIERS; c++) sending[c] = 1'b0;
    note($sformatf("carriers 0 to 5 enabled without frames, first tap words in bank %0d", bank));
    if (air_now >= start - 64'd3024) fail("carrier 7: configuration finished after its frames were due");

    // Send carrier 7's frames back to back from 3,024 Tc before START
    wait_air(start - 64'd3024);
    next_word[7] = 0;
    end_word[7] = 4 * frame_words[7];
    send_lead[7] = 64'sd1 <<< 40;
    sending[7] = 1'b1;
    zeros_before = carrier_zeros[7];
    note($sformatf("carrier 7 sends four %0d-word frames back to back", frame_words[7]));
    wait_air(start - 64'd1024);
    note("carriers 0 to 5 retry their unwritten words");

    // Check carrier 7's samples up to where its words run out
    wait_air(carrier_start[7] + 64'(checked * SAMPLE_TC + LATENCY_LIMIT * 16 + 64));
    released = out_k[7];
    zeros = carrier_zeros[7] - zeros_before;
    missed = lost[7];
    wrong = mismatches[7];
    read_counter(COUNTER_QUEUE);
    queue_overruns = longint'(read_value[read_total - 1][15:0]);
    note($sformatf("QUEUE_OVERRUN_COUNT reads %0d, carrier 7 released %0d samples, %0d of them zero", queue_overruns,
                   released, zeros));
    final_counters(idle | 12'h080);
    wait_cycles(200);
    if (queue_overruns != 0) fail($sformatf("QUEUE_OVERRUN_COUNT reads %0d with bank %0d retried, 0 expected",
                                            queue_overruns, bank), 1'b1);
    if (missed != 0) fail($sformatf("carrier 7: %0d of %0d samples released as underruns, the first at sample %0d",
                                    missed, released, first_lost[7]), 1'b1);
    if (wrong > missed) fail($sformatf("carrier 7: %0d more samples differ from the input", wrong - missed), 1'b1);
    if (released < checked) fail($sformatf("carrier 7 released %0d samples, %0d due", released, checked), 1'b1);
  endtask

  // Closed loop that starts 3,000 Tc below its target
  // Frames of 32 words leave 100 to 160 Tc after the time of their last sample, so the arrival latency
  // is about 8,600 Tc, and DELAY starts 3,000 Tc below the loop's target. The first samples are
  // underruns. Once the loop has settled, none may be.
  task automatic test_track_settle();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    logic [31:0] count;
    longint latency;
    longint first;
    longint offset;
    longint delay_tc;
    longint from_k;
    longint to_k;
    longint first_underrun;
    longint settled [3];
    int underruns;
    int early;
    int settle_header;
    int last_header;
    ppm = '{-45.0, 10.0, 25.0, -65.0};
    skew = '{0, 5, 16, 9};
    standard_bring_up(ppm, skew);
    set_loop(6, 2, 6);
    latency = 8600;
    settle_header = 40;
    last_header = 52;

    // Plan carrier 0 with no drift or Doppler
    random_style(0);
    carrier_drift[0] = 0;
    carrier_doppler[0] = 32'h0;
    carrier_gain[0] = 0;
    frame_words[0] = 32;
    closed_loop[0] = 1'b1;
    deferred[0] = 1'b1;
    tracked[0] = 1'b1;
    start = start_after(1, 20000);
    plan_carrier(0, start, latency + 2048 - 3000, 0);
    delay_tc = carrier_delay[0] >>> 16;

    // Send each frame 100 to 160 Tc after the time of its last sample
    first = ((start_position[0] >>> 23) - 1) >>> 1;
    offset = need_time(0, first + 64) - longint'(carrier_base[0]) - WORD_TC * (first + 64);
    send_lead[0] = offset - 63 * SAMPLE_TC - 100;
    write_track(12'h001);
    write_carrier(0);
    check_start(0);
    new_session(0);
    for (int f = 0; f <= last_header; f++) add_fault(0, first + 32 * f, FAULT_DELAY, int'(random_range(0, 60)));
    enable_after_session(12'h001);
    note($sformatf("carrier 0 in closed loop with GD 2, DELAY %0d Tc", delay_tc));

    // Let the loop settle, then clear the underrun count
    while (header_total[0] < settle_header) wait_cycles(64);
    wait_cycles(LOOP_MAX);
    read_delay(0, settled[0]);
    apb_write_ok(counter_addr(COUNTER_CARRIER), 32'h0);
    from_k = out_k[0];
    early = 0;
    for (longint k = 0; k < from_k; k++) if (held_value[0][int'(k % DUE_RING)] == 32'h0) early++;
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, %0d of %0d samples so far were underruns", settle_header,
                   settled[0], early, from_k));

    // Follow the loop to the last header
    while (header_total[0] < last_header - 1) wait_cycles(64);
    wait_cycles(LOOP_MAX);
    read_delay(0, settled[1]);
    while (header_total[0] < last_header) wait_cycles(64);
    wait_cycles(LOOP_MAX);
    read_delay(0, settled[2]);
    to_k = out_k[0];
    apb_read_ok(counter_addr(COUNTER_CARRIER), count);
    sending[0] = 1'b0;

    // Count underruns released after the settling header
    underruns = 0;
    first_underrun = -1;
    for (longint k = from_k; k < to_k; k++) begin
      if (held_value[0][int'(k % DUE_RING)] == 32'h0) begin
        underruns++;
        if (first_underrun < 0) first_underrun = k;
      end
    end
    note($sformatf("headers %0d to %0d: TRACK_DELAY %0d and %0d Tc, %0d underruns in %0d samples, UNDERRUN_COUNT %0d",
                   settle_header, last_header, settled[1], settled[2], underruns, to_k - from_k, count[15:0]));
    final_counters(12'h000);
    wait_cycles(100);
    if (settled[2] - delay_tc < 2000) fail($sformatf("TRACK_DELAY reads %0d Tc, only %0d Tc above DELAY", settled[2],
                                                      settled[2] - delay_tc), 1'b1);
    if (settled[2] - settled[1] > 128 || settled[1] - settled[2] > 128) begin
      fail($sformatf("TRACK_DELAY still moves %0d Tc at header %0d", settled[2] - settled[1], last_header), 1'b1);
    end
    if (underruns != 0 || count[15:0] != 16'h0) begin
      fail($sformatf("carrier 0: %0d underruns in %0d samples after header %0d, the first at sample %0d, UNDERRUN_COUNT %0d",
                     underruns, to_k - from_k, settle_header, first_underrun, count[15:0]), 1'b1);
    end
    if (to_k - from_k < 64 * (last_header - settle_header - 1)) begin
      fail($sformatf("carrier 0 released %0d samples after header %0d", to_k - from_k, settle_header), 1'b1);
    end
  endtask

  // Loop delay estimate in whole Tc
  task automatic read_delay(input int c, output longint delay_tc);
    logic [31:0] low;
    logic [31:0] high;
    apb_read_ok(carrier_reg(c, CAR_TRACK_DELAY_LO), low);
    apb_read_ok(carrier_reg(c, CAR_TRACK_DELAY_HI), high);
    delay_tc = wrap48({16'h0, high[15:0], low}) >>> 16;
  endtask

  //--------------------------------------------------------------------------
  // Pipeline delay against the loop

  localparam int WATCHES = 256;

  int          watch_total [CARRIERS];
  int          watch_next [CARRIERS];
  longint      watch_from [CARRIERS][WATCHES];
  longint      watch_to [CARRIERS][WATCHES];
  longint      watch_delay [CARRIERS][WATCHES];
  longint      watch_drift [CARRIERS][WATCHES];

  // One carrier (0 unless told) without drift or Doppler, its frames of 2^L samples leaving 100 to 160 Tc after
  // their last sample, and DELAY below the loop's target for a given arrival latency, by 3,000 Tc unless told
  task automatic plan_loop_carrier(input int log2_length, input logic [63:0] start, input longint latency,
                                   input longint position_tc, input longint below = 3000, input int c = 0);
    random_style(c);
    carrier_drift[c] = 0;
    carrier_doppler[c] = 32'h0;
    carrier_gain[c] = 0;
    frame_words[c] = 1 << (log2_length - 1);
    deferred[c] = 1'b1;
    tracked[c] = 1'b1;
    plan_carrier(c, start, latency + 2048 - below, 0, position_tc);
    send_after[c] = 100;
    send_spread[c] = 60;
    watch_total[c] = 0;
    watch_next[c] = 0;
  endtask

  // Read d and s, again if an update fell between the reads
  task automatic watch_loop(input int c);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] drift;
    logic [31:0] again;
    longint from;
    for (int tries = 0; tries < 4; tries++) begin
      apb_read_ok(carrier_reg(c, CAR_TRACK_DELAY_LO), low);
      from = access_from;
      apb_read_ok(carrier_reg(c, CAR_TRACK_DELAY_HI), high);
      apb_read_ok(carrier_reg(c, CAR_TRACK_DRIFT), drift);
      apb_read_ok(carrier_reg(c, CAR_TRACK_DELAY_LO), again);
      if (again == low) break;
    end
    if (again != low) fail($sformatf("carrier %0d: TRACK_DELAY changed in four reads in a row", c));
    if (watch_total[c] >= WATCHES) return;
    watch_from[c][watch_total[c]] = from;
    watch_to[c][watch_total[c]] = access_to;
    watch_delay[c][watch_total[c]] = wrap48({16'h0, high[15:0], low});
    watch_drift[c][watch_total[c]] = longint'($signed(drift));
    watch_total[c] = watch_total[c] + 1;
  endtask

  // Read the loop state after each header, once the header has certainly been taken up, until count headers
  task automatic watch_headers(input int c, input int count);
    while (watch_next[c] < count) begin
      while (header_total[c] <= watch_next[c]) wait_cycles(8);
      watch_next[c] = header_total[c];
      while (cycle < header_cycle[c][watch_next[c] - 1] + LOOP_MAX) wait_cycles(1);
      watch_loop(c);
    end
  endtask

  function automatic longint latest_delay(int c);
    return watch_delay[c][watch_total[c] - 1];
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int held_zeros(int c, longint from_k, longint to_k, output longint first);
    int zeros;
    zeros = 0;
    first = -1;
    for (longint k = from_k; k < to_k; k++) begin
      if (held_value[c][int'(k % DUE_RING)] == 32'h0) begin
        zeros++;
        if (first < 0) first = k;
      end
    end
    return zeros;
  endfunction

  // Delay in [low, high] at which the input interpolates to sample k's output, or the closest one. The carrier
  // has no Doppler, so every sample uses table word 0. A thorough search tries every value of mu in the range.
  function automatic longint fit_delay(int c, longint k, logic [31:0] got, longint low, longint high, bit thorough,
                                       output bit exact);
    logic [31:0] entry;
    logic [31:0] value;
    longint at;
    longint error;
    longint best;
    longint best_error;
    entry = table_value[c % PIPES][0];
    at = (longint'(carrier_start[c] - carrier_base[c]) + SAMPLE_TC * k) <<< 16;
    best = low;
    best_error = -1;

    // Search in steps of 1/16 Tc, then in steps of mu's last bit around the best
    for (longint x = low; x <= high; x += 4096) begin
      value = interpolate(c, at - x, entry);
      error = magnitude(longint'($signed(value[31:16])) - longint'($signed(got[31:16]))) +
              magnitude(longint'($signed(value[15:0])) - longint'($signed(got[15:0])));
      if (best_error < 0 || error < best_error) begin
        best = x;
        best_error = error;
      end
    end
    exact = 1'b0;
    for (longint x = best - 8192; x <= best + 8192; x += 128) begin
      if (x >= low && x <= high && interpolate(c, at - x, entry) == got) begin
        exact = 1'b1;
        return x;
      end
    end
    if (!thorough) return best;
    for (longint x = low; x <= high; x += 128) begin
      if (interpolate(c, at - x, entry) == got) begin
        exact = 1'b1;
        return x;
      end
    end
    return best;
  endfunction

  // Check that samples from_k to to_k - 1 follow the loop. Sample k must match the input interpolated at
  // T(k) = (R(k) - BASE) x 2^16 - d', with d' within one correction and one frame's drift of the d of an
  // update that may be the last one taken up when the sample issued. A read that an update may overtake is
  // not used, and zero samples are left to the underrun count.
  function automatic void check_follows(int c, longint from_k, longint to_k);
    int read_of [HEADERS];
    int header;
    int r;
    bit clean;
    bit exact;
    bit matched;
    int candidates;
    int checked;
    int misses;
    longint first_miss;
    longint miss_delay;
    longint reference;
    longint tolerance;
    longint due;
    longint seen;
    longint fitted;
    logic [31:0] value;
    for (int h = 0; h < HEADERS; h++) read_of[h] = -1;
    for (r = 0; r < watch_total[c]; r++) begin
      header = -1;
      clean = 1'b1;
      for (int h = 0; h < header_total[c]; h++) begin
        if (header_cycle[c][h] + LOOP_MAX <= watch_from[c][r]) header = h;
        else if (header_cycle[c][h] + PATH_MIN <= watch_to[c][r]) clean = 1'b0;
      end
      if (header >= 0 && clean) read_of[header] = r;
    end

    checked = 0;
    misses = 0;
    first_miss = -1;
    miss_delay = 0;
    for (longint k = from_k; k < to_k; k++) begin
      value = held_value[c][int'(k % DUE_RING)];
      if (value == 32'h0) continue;
      due = due_cycle[c][int'(k % DUE_RING)];
      seen = held_cycle[c][int'(k % DUE_RING)];
      matched = 1'b0;
      candidates = 0;
      for (int h = 0; h < header_total[c] && !matched; h++) begin
        if (header_cycle[c][h] + PATH_MIN > seen) break;
        if (h + 1 < header_total[c] && header_cycle[c][h + 1] + LOOP_MAX < due) continue;
        r = read_of[h];
        if (r < 0) continue;
        candidates++;
        tolerance = CORR_LIMIT + magnitude(watch_drift[c][r]) * ((64'sd1 <<< frame_log2) + 8) + (64'sd1 <<< 16);
        fitted = fit_delay(c, k, value, watch_delay[c][r] - tolerance, watch_delay[c][r] + tolerance, misses < 16,
                           exact);
        matched = exact;
        reference = watch_delay[c][r];
      end
      if (candidates == 0) continue;
      checked++;
      if (!matched) begin
        misses++;
        if (first_miss < 0) begin
          first_miss = k;
          miss_delay = reference;
        end
        if (misses <= 4) begin
          note($sformatf("carrier %0d sample %0d: I=%0d Q=%0d fits no delay near TRACK_DELAY, at best %0d/65536 Tc from it",
                         c, k, $signed(value[31:16]), $signed(value[15:0]), fitted - reference));
        end
      end
    end
    note($sformatf("carrier %0d: %0d of samples %0d to %0d checked against TRACK_DELAY, %0d do not follow it", c,
                   checked, from_k, to_k - 1, misses));
    if (misses > 0) begin
      value = held_value[c][int'(first_miss % DUE_RING)];
      fitted = fit_delay(c, first_miss, value, miss_delay - (64'sd4000 <<< 16), miss_delay + (64'sd4000 <<< 16), 1'b0,
                         exact);
      fail($sformatf("carrier %0d: %0d of %0d samples from sample %0d do not follow TRACK_DELAY; sample %0d fits %s %0d Tc from it",
                     c, misses, checked, from_k, first_miss, exact ? "exactly" : "at best",
                     (fitted - miss_delay) >>> 16), 1'b1);
    end
    if (checked < (to_k - from_k) / 2) begin
      fail($sformatf("carrier %0d: only %0d of samples %0d to %0d could be checked against TRACK_DELAY", c, checked,
                     from_k, to_k - 1), 1'b1);
    end
  endfunction

  // Count the underruns of samples from_k to to_k - 1 against UNDERRUN_COUNT, cleared before from_k was taken
  task automatic judge_underruns(input int c, input longint from_k, input longint to_k, input string after);
    logic [31:0] count;
    longint first;
    int zeros;
    apb_read_ok(counter_addr(COUNTER_CARRIER + 3 * c), count);
    zeros = held_zeros(c, from_k, to_k, first);
    note($sformatf("carrier %0d: %0d underruns in samples %0d to %0d, UNDERRUN_COUNT %0d", c, zeros, from_k, to_k - 1,
                   count[15:0]));
    if (zeros != 0 || count[15:0] != 16'h0) begin
      fail($sformatf("carrier %0d: %0d underruns in %0d samples %s, the first at sample %0d, UNDERRUN_COUNT %0d", c, zeros,
                     to_k - from_k, after, first, count[15:0]), 1'b1);
    end
  endtask

  //--------------------------------------------------------------------------
  // Samples against the input

  // A closed-loop carrier without Doppler is checked sample by sample against its own input. A released
  // value must be the interpolation of its own taps at a delay near the last one fitted, near a TRACK_DELAY
  // read of a nearby header, or near DELAY. A zero must be an underrun whose taps were at risk: a tap word
  // that never arrived, or that arrived less than the read lead and the receive path before the earliest
  // release that may need it, a move of the position by more than eight samples just before it, or a sample
  // due in a window that the run opens for a move of its own.
  localparam longint FIT_REACH  = 66 <<< 16;
  localparam longint MOVE_LIMIT = 1024 <<< 16;

  longint      input_fitted [CARRIERS][DUE_RING];
  bit          input_known [CARRIERS][DUE_RING];
  longint      input_next [CARRIERS];
  longint      input_judged [CARRIERS];
  longint      fit_last_k [CARRIERS];
  longint      fit_last [CARRIERS];
  longint      fit_rate [CARRIERS];
  longint      left_k [CARRIERS];
  longint      lowest_word [CARRIERS];
  int          input_exact [CARRIERS];
  int          input_zeros [CARRIERS];
  int          input_wrong [CARRIERS];
  int          input_unexplained [CARRIERS];
  int          thorough_left [CARRIERS];
  longint      excuse_from [CARRIERS];
  longint      excuse_to [CARRIERS];

  function automatic void start_input_check(int c);
    input_checked[c] = 1'b1;
    deferred[c] = 1'b1;
    tracked[c] = 1'b1;
    input_next[c] = 0;
    input_judged[c] = 0;
    fit_last_k[c] = -1;
    fit_last[c] = carrier_delay[c];
    fit_rate[c] = 0;
    left_k[c] = -1;
    lowest_word[c] = WORDS;
    input_exact[c] = 0;
    input_zeros[c] = 0;
    input_wrong[c] = 0;
    input_unexplained[c] = 0;
    thorough_left[c] = 16;
    excuse_from[c] = -1;
    excuse_to[c] = -2;
  endfunction

  // Output of sample k at a delay, with the taps that mask marks taken from the previous lap of the ring
  function automatic logic [31:0] output_at(int c, longint k, longint delay, logic [3:0] mask);
    logic [31:0] tap [4];
    longint position;
    longint n;
    position = seat_position(c, k, delay);
    n = position >>> 23;
    for (int t = 0; t < 4; t++) tap[t] = sample_of(c, n - 1 + t - (mask[t] ? 672 : 0));
    return interpolate_taps(tap[0], tap[1], tap[2], tap[3], (position >>> 7) & 64'hFFFF, table_value[c % PIPES][0]);
  endfunction

  function automatic longint output_error(logic [31:0] a, logic [31:0] b);
    return magnitude(longint'($signed(a[31:16])) - longint'($signed(b[31:16]))) +
           magnitude(longint'($signed(a[15:0])) - longint'($signed(b[15:0])));
  endfunction

  // Search delays from low to high for one that gives the output exactly. A coarse pass keeps the delay of
  // least error, then steps of mu's last bit try its neighbourhood, or the whole range when thorough.
  function automatic bit fit_range(int c, longint k, logic [31:0] got, longint low, longint high, bit thorough,
                                   inout longint best, inout longint best_error, output longint fitted);
    longint error;
    longint from;
    longint to;
    fitted = 0;
    if (!thorough) begin
      for (longint x = low; x <= high; x += 4096) begin
        error = output_error(output_at(c, k, x, 4'h0), got);
        if (best_error < 0 || error < best_error) begin
          best = x;
          best_error = error;
        end
      end
    end
    from = thorough ? low : best - 8192;
    to = thorough ? high : best + 8192;
    for (longint x = from; x <= to; x += 128) begin
      if (output_at(c, k, x, 4'h0) == got) begin
        fitted = x;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Report a value that fits no delay: the value at the delay of the next fitted sample (else the previous
  // one, else the nearest fit), and any mix of taps from the previous lap of the ring that gives it near one
  // of those delays
  function automatic void report_wrong(int c, longint k, logic [31:0] got, longint next_delay, longint previous_delay,
                                       longint nearest_delay);
    logic [31:0] expected;
    logic [3:0] lap_mask;
    longint centers [3];
    longint n;
    string laps;
    centers = '{next_delay, previous_delay, nearest_delay};
    n = seat_position(c, k, next_delay) >>> 23;
    expected = output_at(c, k, next_delay, 4'h0);
    laps = "";
    lap_mask = 4'h0;
    if (input_wrong[c] <= 16) begin
      for (int i = 0; i < 3 && lap_mask == 4'h0; i++) begin
        for (int mask = 1; mask < 16 && lap_mask == 4'h0; mask++) begin
          for (longint x = centers[i] - (64'sd2 <<< 16); x <= centers[i] + (64'sd2 <<< 16); x += 128) begin
            if (output_at(c, k, x, 4'(mask)) == got) begin
              lap_mask = 4'(mask);
              n = seat_position(c, k, x) >>> 23;
              break;
            end
          end
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (lap_mask[t]) laps = {laps, $sformatf(" x(%0d) for x(%0d)", n - 1 + t - 672, n - 1 + t)};
    end
    if (lap_mask != 4'h0) laps = {"; it interpolates the previous lap,", laps};
    fail($sformatf("carrier %0d sample %0d: got I=%0d Q=%0d, expected I=%0d Q=%0d from taps x(%0d) to x(%0d) (delay %0d Tc)%s",
                   c, k, $signed(got[31:16]), $signed(got[15:0]), $signed(expected[31:16]), $signed(expected[15:0]),
                   n - 1, n + 2, next_delay >>> 16, laps));
  endfunction

  // Fit one released sample
  function automatic void fit_sample(int c, longint k);
    int slot;
    logic [31:0] value;
    longint gap;
    longint center;
    longint reach;
    longint tolerance;
    longint best;
    longint best_error;
    longint fitted;
    longint seen;
    longint period;
    bit found;
    slot = int'(k % DUE_RING);
    value = held_value[c][slot];
    input_known[c][slot] = 1'b0;
    if (value == 32'h0) return;
    seen = held_cycle[c][slot];
    gap = (fit_last_k[c] >= 0) ? k - fit_last_k[c] : 0;
    center = fit_last[c] + fit_rate[c] * gap;
    best = center;
    best_error = -1;

    // Try the delay that the last fit predicts, then a correction's reach around it
    found = fit_range(c, k, value, center - 384, center + 384, 1'b1, best, best_error, fitted);
    if (!found) begin
      reach = FIT_REACH + magnitude(fit_rate[c] * gap);
      found = fit_range(c, k, value, center - reach, center + reach, 1'b0, best, best_error, fitted);
    end

    // Try the loop's delay as read after each header near the sample, for a move to d
    period = (SAMPLE_TC <<< frame_log2) * 64'sd1000 / 64'sd15729;
    for (int r = 0; r < watch_total[c] && !found; r++) begin
      if (watch_from[c][r] < seen - 3 * period || watch_from[c][r] > seen + 3 * period) continue;
      tolerance = CORR_LIMIT + magnitude(watch_drift[c][r]) * ((64'sd1 <<< frame_log2) + 8) + (64'sd1 <<< 16);
      found = fit_range(c, k, value, watch_delay[c][r] - tolerance, watch_delay[c][r] + tolerance, 1'b0, best,
                        best_error, fitted);
    end
    if (!found) begin
      found = fit_range(c, k, value, carrier_delay[c] - FIT_REACH, carrier_delay[c] + FIT_REACH, 1'b0, best,
                        best_error, fitted);
    end
    if (!found && thorough_left[c] > 0) begin
      thorough_left[c] = thorough_left[c] - 1;
      found = fit_range(c, k, value, best - (64'sd4 <<< 16), best + (64'sd4 <<< 16), 1'b1, best, best_error, fitted);
    end
    input_fitted[c][slot] = found ? fitted : best;
    if (!found) return;
    input_known[c][slot] = 1'b1;
    input_fitted[c][slot] = fitted;
    input_exact[c] = input_exact[c] + 1;

    // Follow the delay's rate, but not across a move
    fit_rate[c] = 0;
    if (fit_last_k[c] >= 0 && magnitude(fitted - fit_last[c]) <= FIT_REACH * gap) fit_rate[c] = (fitted - fit_last[c]) / gap;
    fit_last_k[c] = k;
    fit_last[c] = fitted;
  endfunction

  // Word of a carrier at risk for a sample: never arrived, or arrived too close to the first release that
  // may need it
  function automatic bit word_at_risk(int c, longint word, output longint margin);
    margin = 0;
    if (word < 0 || word >= WORDS || word_done[c][word] < 0) return 1'b1;
    margin = word_need[c][word] - word_air[c][word];
    return word_air[c][word] + PATH_MAX * 16 + READ_LEAD > word_need[c][word];
  endfunction

  // Word that arrived and can still read as gap: its ring index held the word a ring later when the sample
  // issued, or a gap record may have merged it or may take floor form over it
  function automatic bit read_as_gap(int c, longint word, longint seen);
    if (word < 0 || word >= WORDS) return 1'b0;
    if (word_status(c, word) == UNCERTAIN) return 1'b1;
    if (word + RING_WORDS >= WORDS) return 1'b0;
    return word_done[c][word + RING_WORDS] >= 0 && word_done[c][word + RING_WORDS] + PATH_MIN <= seen;
  endfunction

  // Judge the taps of one sample once its neighbours are fitted: note what it may need, and excuse a zero
  // only when its taps were at risk
  function automatic void judge_taps(int c, longint k);
    int slot;
    logic [31:0] value;
    longint release_at;
    longint n;
    longint low_n;
    longint high_n;
    longint right;
    longint left_delay;
    longint margin;
    longint least;
    bit moved;
    bit risk;
    slot = int'(k % DUE_RING);
    value = held_value[c][slot];
    release_at = longint'(carrier_start[c]) + SAMPLE_TC * k;
    moved = 1'b0;
    if (input_known[c][slot]) begin
      n = seat_position(c, k, input_fitted[c][slot]) >>> 23;
      low_n = n;
      high_n = n;
      for (longint w = n >>> 1; w <= (n + 1) >>> 1; w++) if (w >= 0 && w < WORDS) word_use[c][w] = 2;
    end else begin
      // Bound the position by the fitted samples on either side
      right = -1;
      for (longint j = k + 1; j < input_next[c]; j++) begin
        if (input_known[c][int'(j % DUE_RING)]) begin
          right = j;
          break;
        end
      end
      left_delay = carrier_delay[c];
      if (left_k[c] >= 0) left_delay = input_fitted[c][int'(left_k[c] % DUE_RING)];
      else if (right >= 0) left_delay = input_fitted[c][int'(right % DUE_RING)];
      if (value != 32'h0) begin
        input_wrong[c] = input_wrong[c] + 1;
        mismatches[c] = mismatches[c] + 1;
        report_wrong(c, k, value, (right >= 0) ? input_fitted[c][int'(right % DUE_RING)] : left_delay, left_delay,
                     input_fitted[c][slot]);
      end
      low_n = seat_position(c, k, left_delay) >>> 23;
      high_n = low_n;
      if (right >= 0) begin
        n = seat_position(c, k, input_fitted[c][int'(right % DUE_RING)]) >>> 23;
        if (n < low_n) low_n = n;
        if (n > high_n) high_n = n;
        moved = left_k[c] >= 0 && magnitude(input_fitted[c][int'(right % DUE_RING)] - left_delay) > MOVE_LIMIT;
      end
    end

    // Note the earliest release that may need each tap word, one sample either way
    for (longint w = (low_n - 2) >>> 1; w <= (high_n + 3) >>> 1; w++) begin
      if (w < 0 || w >= WORDS) continue;
      if (release_at < word_need[c][w]) word_need[c][w] = release_at;
      if (word_use[c][w] == 0) word_use[c][w] = 1;
    end
    if (((low_n - 2) >>> 1) < lowest_word[c]) lowest_word[c] = (low_n - 2) >>> 1;
    if (input_known[c][slot]) begin
      left_k[c] = k;
      return;
    end
    if (value != 32'h0) return;

    // A zero is an underrun, counted, and its taps must have been at risk
    input_zeros[c] = input_zeros[c] + 1;
    carrier_zeros[c] = carrier_zeros[c] + 1;
    zeros_seen = zeros_seen + 1;
    add_event(COUNTER_CARRIER + 3 * c, due_cycle[c][slot] - 4 * 8 - PATH_MAX, held_cycle[c][slot], 1'b0);
    risk = moved || (due_cycle[c][slot] >= excuse_from[c] && due_cycle[c][slot] <= excuse_to[c]);
    least = 64'sh3FFF_FFFF_FFFF_FFFF;
    for (longint w = (low_n - 2) >>> 1; w <= (high_n + 3) >>> 1 && !risk; w++) begin
      risk = word_at_risk(c, w, margin) || read_as_gap(c, w, held_cycle[c][slot]);
      if (margin < least) least = margin;
    end
    if (!risk) begin
      input_unexplained[c] = input_unexplained[c] + 1;
      lost[c] = lost[c] + 1;
      if (first_lost[c] < 0) first_lost[c] = k;
      fail($sformatf("carrier %0d sample %0d: underrun, but tap words %0d to %0d arrived at least %0d Tc before the first release that may need them",
                     c, k, (low_n - 2) >>> 1, (high_n + 3) >>> 1, least));
    end
  endfunction

  // Check the samples released so far, or all of them once the carrier has stopped. A zero waits for the
  // next fitted sample, which bounds its position.
  function automatic void check_input(int c, bit all);
    longint limit;
    while (input_next[c] < held_total[c]) begin
      fit_sample(c, input_next[c]);
      input_next[c] = input_next[c] + 1;
    end
    limit = all ? input_next[c] : fit_last_k[c] + 1;
    while (input_judged[c] < limit) begin
      judge_taps(c, input_judged[c]);
      input_judged[c] = input_judged[c] + 1;
    end
  endfunction

  // Check the rest of a stopped carrier's samples and note the late count that its words allow. No word counts
  // as late before the carrier's first sample issues, which is within a few hundred Tc of START. After that a word
  // below every tap is late for certain, a word that a sample certainly used in time is not, and the rest may be.
  function automatic void finish_input_check(int c, string name);
    longint margin;
    longint early_tc;
    int certain;
    int maybe;
    bit unsure;
    check_input(c, 1'b1);
    certain = 0;
    maybe = 0;
    early_tc = longint'(PATH_MAX) * 16;
    for (longint w = 0; w < WORDS; w++) begin
      if (word_done[c][w] < 0) continue;
      if (word_air[c][w] + early_tc < longint'(carrier_start[c])) continue;
      unsure = word_air[c][w] < longint'(carrier_start[c]) + 512;
      if (!unsure && word_use[c][w] == 0 && w < lowest_word[c]) begin
        add_event(COUNTER_CARRIER + 3 * c + 1, word_done[c][w] + PATH_MIN, word_done[c][w] + PATH_MAX, 1'b0);
        certain++;
      end else if (unsure || word_use[c][w] != 2 || word_at_risk(c, w, margin)) begin
        add_event(COUNTER_CARRIER + 3 * c + 1, word_done[c][w] + PATH_MIN, word_done[c][w] + PATH_MAX, 1'b1);
        maybe++;
      end
    end
    note($sformatf("%s: carrier %0d released %0d samples, %0d exact, %0d underruns, %0d of them unexplained, %0d wrong; %0d words late, %0d more may be",
                   name, c, held_total[c], input_exact[c], input_zeros[c], input_unexplained[c], input_wrong[c],
                   certain, maybe));
  endfunction

  // Read the loop state after each header and check the samples released so far, until count headers
  task automatic follow_headers(input int c, input int count);
    while (watch_next[c] < count) begin
      watch_headers(c, watch_next[c] + 1);
      check_input(c, 1'b0);
    end
  endtask

  // Stop an input-checked carrier once its last frame has landed, and check the rest of its samples
  task automatic stop_input_session(input int c, input string name);
    sending[c] = 1'b0;
    wait_cycles(2 * frame_words[c] + SETTLE);
    disable_carriers(12'h001 << c);
    wait_cycles(LATENCY_LIMIT + 8);
    finish_input_check(c, name);
  endtask

  // TRACK set on a carrier whose taps run ahead of its writes
  // Carrier 0 runs in open loop with DELAY 3,000 Tc below the loop's target, so the first words of each frame
  // arrive after the fetch pointer has passed them and are dropped as late. TRACK is set after 40 headers, and
  // the next update moves the position back about 20 samples to d, over words that were dropped. Every
  // sample from the enable on is checked against the input.
  task automatic test_stale_after_move();
    lane_reals_t ppm;
    lane_ints_t skew;
    int gd;
    int closed_from;
    ppm = '{-25.0, 30.0, 5.0, -50.0};
    skew = '{4, 0, 13, 8};
    if (watchdog_us < 600.0) watchdog_us = 600.0;
    standard_bring_up(ppm, skew);
    gd = int'(random_range(1, 3));
    set_loop(6, gd, 6);
    plan_loop_carrier(6, start_after(1, 20000), 8620, 160);
    start_input_check(0);
    write_track(12'h000);
    write_carrier(0);
    check_start(0);
    new_session(0);
    enable_after_session(12'h001);
    note($sformatf("carrier 0 in open loop with GD %0d, DELAY %0d Tc", gd, carrier_delay[0] >>> 16));

    follow_headers(0, 40);
    write_track(12'h001);
    closed_from = header_total[0];
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, %0d Tc above DELAY, TRACK set; %0d samples checked, %0d underruns",
                   closed_from, latest_delay(0) >>> 16, (latest_delay(0) - carrier_delay[0]) >>> 16, input_judged[0],
                   input_zeros[0]));
    follow_headers(0, closed_from + 12);
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, %0d samples checked", header_total[0], latest_delay(0) >>> 16,
                   input_judged[0]));
    stop_input_session(0, "TRACK set after 40 open-loop headers");
    final_counters(12'h001);
    wait_cycles(100);
  endtask

  // TRACK set just before a missing frame
  // The carrier runs in open loop with DELAY 2,500 to 3,500 Tc below the loop's target, so its taps run ahead of
  // its writes. TRACK is set just after header 41 updates the loop, and the far end leaves the next frame out.
  // By the time the frame after it arrives, KP has passed the missing words, and the frame's header moves the
  // position about 20 samples back into them. Every sample is checked against the input. Two sessions, on
  // carriers of different pipelines.
  localparam int MOVE_UNDERRUNS = 7;

  // Whether sample k's taps at a delay reach a word of [low, high)
  function automatic bit taps_reach(int c, longint k, longint delay, longint low, longint high);
    longint n;
    n = seat_position(c, k, delay) >>> 23;
    return ((n + 2) >>> 1) >= low && ((n - 1) >>> 1) < high;
  endfunction

  // Judge the samples from the header that moves the position into the missing words [low, high). The move falls
  // between the last sample fitted at DELAY and the first fitted away from it. From there on a sample whose taps
  // reach a missing word at the delay of the next fitted sample must be zero. Any other zero before the first
  // fitted sample may be an open-loop underrun if its taps were at risk at DELAY, and the rest are underruns of
  // the move, at most seven.
  function automatic void judge_gap_move(int c, longint low, longint high, longint header_at, string name);
    longint first_k;
    longint before_k;
    longint after_k;
    longint delay;
    longint margin;
    longint n;
    int slot;
    int in_gap;
    int open_loop;
    int others;
    longint first_other;
    bit risk;

    // Find the samples fitted on either side of the move
    first_k = held_total[c];
    for (longint k = (held_total[c] > DUE_RING) ? held_total[c] - DUE_RING : 0; k < held_total[c]; k++) begin
      if (due_cycle[c][int'(k % DUE_RING)] >= header_at) begin
        first_k = k;
        break;
      end
    end
    before_k = first_k - 1;
    after_k = -1;
    for (longint k = first_k; k < held_total[c] && after_k < 0; k++) begin
      slot = int'(k % DUE_RING);
      if (!input_known[c][slot]) continue;
      if (magnitude(input_fitted[c][slot] - carrier_delay[c]) > CORR_LIMIT) after_k = k;
      else before_k = k;
    end
    if (after_k < 0) begin
      fail($sformatf("%s: no sample after the header of word %0d fits a delay away from DELAY", name, high), 1'b1);
      return;
    end

    // Sort the samples after the move
    in_gap = 0;
    open_loop = 0;
    others = 0;
    first_other = -1;
    delay = input_fitted[c][int'(after_k % DUE_RING)];
    for (longint k = before_k + 1; k < held_total[c]; k++) begin
      slot = int'(k % DUE_RING);
      if (k >= after_k) begin
        for (longint j = k; j < held_total[c]; j++) begin
          if (input_known[c][int'(j % DUE_RING)]) begin
            delay = input_fitted[c][int'(j % DUE_RING)];
            break;
          end
        end
      end
      if (taps_reach(c, k, delay, low, high)) begin
        if (held_value[c][slot] != 32'h0) begin
          fail($sformatf("%s: carrier %0d sample %0d needs a missing word but was released as I=%0d Q=%0d", name, c, k,
                         $signed(held_value[c][slot][31:16]), $signed(held_value[c][slot][15:0])), 1'b1);
        end else begin
          in_gap++;
        end
        continue;
      end
      if (held_value[c][slot] != 32'h0) continue;
      if (k < after_k) begin
        risk = 1'b0;
        n = seat_position(c, k, carrier_delay[c]) >>> 23;
        for (longint w = (n - 1) >>> 1; w <= (n + 2) >>> 1; w++) risk = risk || word_at_risk(c, w, margin);
        if (risk) begin
          open_loop++;
          continue;
        end
      end
      others++;
      if (first_other < 0) first_other = k;
    end
    note($sformatf("%s: moved between samples %0d and %0d by %0.2f samples; %0d samples needed missing words %0d to %0d, %0d zeros before the move, %0d underruns of the move",
                   name, before_k, after_k, real'(delay - carrier_delay[c]) / 8388608.0, in_gap, low, high - 1,
                   open_loop, others));
    if (in_gap == 0) fail($sformatf("%s: the move did not take the taps into the missing words", name), 1'b1);
    if (others > MOVE_UNDERRUNS) begin
      fail($sformatf("%s: %0d underruns after the move besides the missing words, the first at sample %0d, at most %0d allowed",
                     name, others, first_other, MOVE_UNDERRUNS), 1'b1);
    end
  endfunction

  task automatic gap_session(input int index, input int c);
    int gd;
    int closed;
    longint below;
    longint low;
    longint high;
    longint keep;
    string name;
    name = $sformatf("session %0d", index);
    gd = int'(random_range(1, 3));
    below = random_range(2500, 3500);
    set_loop(6, gd, 6);
    plan_loop_carrier(6, start_after(1, 20000), 8620, 160, below, c);
    start_input_check(c);
    write_track(12'h000);
    write_carrier(c);
    check_start(c);
    new_session(c);
    enable_after_session(12'h001 << c);
    note($sformatf("%s: carrier %0d in open loop with GD %0d, DELAY %0d Tc, %0d Tc below the loop's target", name, c,
                   gd, carrier_delay[c] >>> 16, below));
    follow_headers(c, 41);

    // Leave out the next frame and set TRACK before it is due
    low = next_word[c];
    high = low + frame_words[c];
    add_fault(c, low, FAULT_DROP, 0);
    write_track(12'h001 << c);
    closed = header_total[c];
    note($sformatf("%0d headers: TRACK_DELAY %0d Tc, %0d Tc above DELAY, TRACK set; words %0d to %0d left out", closed,
                   latest_delay(c) >>> 16, (latest_delay(c) - carrier_delay[c]) >>> 16, low, high - 1));
    follow_headers(c, closed + 6);
    keep = keep_word(c, air_of_cycle(header_cycle[c][closed]));
    note($sformatf("header %0d, the first since TRACK, starts at word %0d; KP then at about word %0d in open loop",
                   closed + 1, high, keep));
    stop_input_session(c, name);
    if (header_stamp[c][closed] != carrier_base[c] + 64'(high) * 64'(WORD_TC)) begin
      fail($sformatf("%s: the first header after TRACK is not that of word %0d", name, high), 1'b1);
    end
    judge_gap_move(c, low, high, header_cycle[c][closed], name);
    wait_cycles(200);
  endtask

  task automatic test_move_into_gap();
    lane_reals_t ppm;
    lane_ints_t skew;
    int c;
    ppm = '{40.0, -15.0, -60.0, 20.0};
    skew = '{6, 17, 0, 11};
    if (watchdog_us < 1200.0) watchdog_us = 1200.0;
    standard_bring_up(ppm, skew);
    if (!$value$plusargs("carrier=%d", c)) c = 3;
    gap_session(0, c);
    gap_session(1, (c + 5) % CARRIERS);
    final_counters((12'h001 << c) | (12'h001 << ((c + 5) % CARRIERS)));
    wait_cycles(100);
  endtask

  // TRACK set again after DRIFT ran the taps ahead of the writes
  // Carrier 0 starts in closed loop at the loop's target. TRACK is then cleared with DRIFT at -16 Tc per
  // sample, so over four headers the taps gain about 4,000 Tc on the writes and the first words of each frame
  // are dropped as late. TRACK is set again, and the next update moves the position back to d over them.
  // Two sessions, every sample checked against the input.
  task automatic drift_session(input int index);
    int gd;
    int cleared;
    int again;
    gd = int'(random_range(1, 3));
    set_loop(6, gd, 6);
    plan_loop_carrier(6, start_after(1, 20000), 8600 + random_range(0, 40), 160, 0);
    start_input_check(0);
    write_track(12'h001);
    write_carrier(0);
    check_start(0);
    new_session(0);
    enable_after_session(12'h001);
    note($sformatf("session %0d: carrier 0 in closed loop with GD %0d, DELAY %0d Tc", index, gd,
                   carrier_delay[0] >>> 16));
    follow_headers(0, 8);

    // Write DRIFT, which closed loop leaves unused, then clear TRACK
    carrier_drift[0] = -(64'sd16 <<< 16);
    apb_write_ok(carrier_reg(0, CAR_DRIFT), carrier_drift[0][31:0]);
    write_track(12'h000);
    cleared = header_total[0];
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, TRACK cleared with DRIFT -16 Tc per sample", cleared,
                   latest_delay(0) >>> 16));
    follow_headers(0, cleared + 4);
    write_track(12'h001);
    again = header_total[0];
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, TRACK set again; %0d samples checked, %0d underruns", again,
                   latest_delay(0) >>> 16, input_judged[0], input_zeros[0]));
    follow_headers(0, again + 10);
    stop_input_session(0, $sformatf("session %0d", index));
    wait_cycles(200);
  endtask

  task automatic test_stale_after_drift();
    lane_reals_t ppm;
    lane_ints_t skew;
    ppm = '{15.0, -45.0, 35.0, 0.0};
    skew = '{10, 3, 0, 19};
    if (watchdog_us < 600.0) watchdog_us = 600.0;
    standard_bring_up(ppm, skew);
    for (int i = 0; i < 2; i++) drift_session(i);
    final_counters(12'h001);
    wait_cycles(100);
  endtask

  // Underruns after a move to the loop's delay
  // Carrier 0 runs in open loop with frames of 32 samples, its words ready at least 2,300 Tc before their
  // first use. GD and GS of 15 hold d at DELAY. DRIFT slides the pipeline by M samples away from d, TRACK is
  // set, and the first update moves the position back to d. The zeros from the TRACK write on are counted,
  // and each must be due within MOVE_REACH cycles of that update. Every sample is checked against the input.
  localparam int MOVES         = 15;
  localparam int MOVE_SESSIONS = 2;
  localparam int MOVE_REACH    = 300;

  // Moves in half samples, positive forward (less delay after the move)
  localparam int MOVE_HALVES [MOVES] = '{-80, -32, -16, -8, -4, -2, -1, 1, 2, 4, 6, 8, 16, 32, 80};

  task automatic move_session(input int index, input int run, output int zeros);
    longint move_tc;
    longint speed_tc;
    longint below;
    longint from_k;
    longint held_delay;
    longint loop_delay;
    longint moved_delay;
    longint reach_to;
    longint due;
    int closed;
    int stray;
    int slot;
    bit found;
    string name;
    move_tc = 64 * longint'(MOVE_HALVES[index]);
    name = $sformatf("move %0.1f, session %0d", real'(MOVE_HALVES[index]) / 2.0, run);

    // Keep the pipeline at least 300 Tc above the loop's target before and after the move
    below = -(300 + random_range(0, 127) + ((move_tc < 0) ? -move_tc : 0));
    set_loop(5, 15, 15);
    plan_loop_carrier(5, start_after(1, 20000), SAMPLE_TC * 31 + 556, 160, below);
    start_input_check(0);
    write_track(12'h000);
    write_carrier(0);
    check_start(0);
    new_session(0);
    enable_after_session(12'h001);
    while (out_k[0] < 16) follow_headers(0, watch_next[0] + 1);

    // Slide the pipeline over at least 16 samples, at most 32 Tc per sample
    speed_tc = magnitude(move_tc) / 16;
    if (speed_tc > 32) speed_tc = 32;
    carrier_drift[0] = ((move_tc > 0) ? speed_tc : -speed_tc) <<< 16;
    apb_write_ok(carrier_reg(0, CAR_DRIFT), carrier_drift[0][31:0]);
    from_k = out_k[0];
    while (out_k[0] < from_k + magnitude(move_tc) / speed_tc) wait_cycles(1);
    carrier_drift[0] = 0;
    apb_write_ok(carrier_reg(0, CAR_DRIFT), 32'h0);

    // Fit the held delay, then set TRACK
    follow_headers(0, watch_next[0] + 2);
    held_delay = fit_last[0];
    loop_delay = latest_delay(0);
    excuse_from[0] = cycle;
    excuse_to[0] = 64'sh3FFF_FFFF_FFFF_FFFF;
    write_track(12'h001);
    closed = header_total[0];
    follow_headers(0, closed + 4);
    reach_to = header_cycle[0][closed] + LOOP_MAX + MOVE_REACH;
    stop_input_session(0, name);

    // Count the zeros after the TRACK write and find the first fitted delay past the reach
    zeros = 0;
    stray = 0;
    found = 1'b0;
    moved_delay = 0;
    for (longint k = 0; k < held_total[0]; k++) begin
      slot = int'(k % DUE_RING);
      due = due_cycle[0][slot];
      if (due < excuse_from[0]) continue;
      if (held_value[0][slot] == 32'h0) begin
        if (due <= reach_to) zeros++;
        else stray++;
      end else if (!found && due > reach_to && input_known[0][slot]) begin
        found = 1'b1;
        moved_delay = input_fitted[0][slot];
      end
    end
    note($sformatf("%s: pipeline %0.2f samples from d before the move, %0.2f after it, %0d underruns after the move",
                   name, real'(held_delay - loop_delay) / 8388608.0, real'(moved_delay - loop_delay) / 8388608.0, zeros));
    if (stray > 0) fail($sformatf("%s: %0d zeros more than %0d cycles after the move", name, stray, MOVE_REACH), 1'b1);
    if (!found || magnitude(moved_delay - loop_delay) > (64'sd4 <<< 16)) begin
      fail($sformatf("%s: the pipeline did not move to d", name), 1'b1);
    end
    wait_cycles(200);
  endtask

  task automatic test_move_underruns();
    lane_reals_t ppm;
    lane_ints_t skew;
    int zeros;
    int low;
    int high;
    ppm = '{10.0, -30.0, 45.0, -5.0};
    skew = '{3, 9, 0, 14};
    if (watchdog_us < 2500.0) watchdog_us = 2500.0;
    standard_bring_up(ppm, skew);
    for (int i = 0; i < MOVES; i++) begin
      low = -1;
      high = -1;
      for (int run = 0; run < MOVE_SESSIONS; run++) begin
        move_session(i, run, zeros);
        if (low < 0 || zeros < low) low = zeros;
        if (zeros > high) high = zeros;
      end
      $display("FIGURE move_%0.1f_underruns %0d..%0d", real'(MOVE_HALVES[i]) / 2.0, low, high);
    end
    final_counters(12'h001);
    wait_cycles(100);
  endtask

  // Headers before START
  // Carrier 0 is enabled in closed loop 70,000 Tc before its START with frames of 16 words sent in real
  // time, so 16 to 18 headers come before START and each moves the position a fraction of a sample back.
  // DELAY lies 300 to 1,500 Tc below the loop's target. Every word arrives well over 1,024 Tc before its first
  // use, so every sample from START on must be valid, exact and without a late word. Four sessions at new
  // values.
  task automatic seat_session(input int index);
    logic [63:0] start;
    logic [63:0] enabled_at;
    longint below;
    longint position_tc;
    longint first_word;
    int gd;
    int early;
    gd = int'(random_range(1, 3));
    set_loop(5, gd, 6);
    below = random_range(300, 1500);
    position_tc = random_range(60000, 80000);

    // Leave about 70,000 Tc from the enable, after ten register writes, to START
    start = air_now + 64'd72500;
    plan_loop_carrier(5, start, SAMPLE_TC * 31 + 556, position_tc, below);
    start_input_check(0);
    write_track(12'h001);
    write_carrier(0);
    check_start(0);
    new_session(0);
    enable_after_session(12'h001);
    enabled_at = air_now;

    // Send from the first frame due after the enable
    first_word = (longint'(air_now - carrier_base[0]) + SAMPLE_TC - send_after[0] + WORD_TC - 1) / WORD_TC -
                 frame_words[0];
    if (first_word < 0) first_word = 0;
    next_word[0] = first_word;
    note($sformatf("session %0d: carrier 0 in closed loop with GD %0d, DELAY %0d Tc, T(0) %0d Tc, START %0d Tc after the enable",
                   index, gd, carrier_delay[0] >>> 16, start_position[0] >>> 16, longint'(start - enabled_at)));

    while (air_now < start) follow_headers(0, watch_next[0] + 1);
    early = header_total[0];
    note($sformatf("session %0d: %0d headers by START, TRACK_DELAY %0d Tc", index, early, latest_delay(0) >>> 16));
    follow_headers(0, early + 6);
    stop_input_session(0, $sformatf("session %0d", index));
    wait_cycles(200);
  endtask

  task automatic test_seat_before_start();
    lane_reals_t ppm;
    lane_ints_t skew;
    ppm = '{-35.0, 20.0, 60.0, -10.0};
    skew = '{0, 8, 15, 2};
    standard_bring_up(ppm, skew);
    for (int i = 0; i < 4; i++) seat_session(i);
    final_counters(12'h001);
    wait_cycles(100);
  endtask

  // TRACK set on a running carrier
  // The loop carrier runs in open loop until d is near the loop's target, about 2,600 Tc above DELAY, and then takes
  // TRACK. Its pipeline must move to d, so that from the fourth closed-loop header on no sample is an
  // underrun and every sample follows TRACK_DELAY.
  task automatic test_track_late();
    lane_reals_t ppm;
    lane_ints_t skew;
    int c;
    longint from_k;
    longint to_k;
    longint delay_tc;
    longint step_tc;
    int closed_from;
    ppm = '{20.0, -35.0, 60.0, -10.0};
    skew = '{7, 0, 12, 3};
    c = loop_carrier;
    if (watchdog_us < 600.0) watchdog_us = 600.0;
    standard_bring_up(ppm, skew);
    set_loop(6, 2, 6);
    plan_loop_carrier(6, start_after(1, 20000), 8620, 160, 3000, c);
    delay_tc = carrier_delay[c] >>> 16;
    write_track(12'h000);
    write_carrier(c);
    check_start(c);
    new_session(c);
    enable_after_session(12'h001 << c);
    note($sformatf("carrier %0d in open loop with GD 2, DELAY %0d Tc", c, delay_tc));

    // Set TRACK between two updates once d is near its target
    while (header_total[c] < 40) wait_cycles(64);
    wait_cycles(LOOP_MAX);
    watch_loop(c);
    write_track(12'h001 << c);
    closed_from = header_total[c];
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, %0d Tc above DELAY, TRACK set", closed_from,
                   latest_delay(c) >>> 16, (latest_delay(c) >>> 16) - delay_tc));

    // Allow four closed-loop headers for the pipeline's move to d
    watch_next[c] = closed_from;
    watch_headers(c, closed_from + 4);
    from_k = out_k[c];
    apb_write_ok(counter_addr(COUNTER_CARRIER + 3 * c), 32'h0);
    watch_headers(c, closed_from + 24);
    to_k = out_k[c];
    sending[c] = 1'b0;
    judge_underruns(c, from_k, to_k, $sformatf("after closed-loop header 4"));
    step_tc = (watch_delay[c][watch_total[c] - 1] - watch_delay[c][watch_total[c] - 2]) >>> 16;
    note($sformatf("closed-loop header 24: TRACK_DELAY %0d Tc, last step %0d Tc", latest_delay(c) >>> 16, step_tc));
    if ((latest_delay(c) >>> 16) - delay_tc < 2000) begin
      fail($sformatf("TRACK_DELAY reads %0d Tc, only %0d Tc above DELAY", latest_delay(c) >>> 16,
                     (latest_delay(c) >>> 16) - delay_tc), 1'b1);
    end
    if (magnitude(step_tc) > 128) fail($sformatf("TRACK_DELAY still moves %0d Tc per header", step_tc), 1'b1);
    check_follows(c, from_k, to_k);
    if (to_k - from_k < 64 * 19) fail($sformatf("carrier %0d released %0d samples in 20 headers", c, to_k - from_k), 1'b1);
    final_counters(12'h000);
    wait_cycles(100);
  endtask

  // Headers before START
  // The loop carrier is enabled in closed loop about 68,000 Tc before its START, with T(0) near the top of the ring.
  // The far end sends every frame in real time from the first one due after the enable, so the loop takes
  // about 68,000 / 2^(L+7) headers before START and d gains up to 64 Tc on each. The pipeline must start at
  // the d of the last of them. With L = 4, d is then within about 1,000 Tc of its target, and no sample may
  // be an underrun from the eighth header after START on. With L = 5 fewer headers come before START, so
  // underruns are counted from the twelfth, and every sample must follow TRACK_DELAY.
  task automatic test_track_early(input int log2_length);
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] start;
    logic [63:0] enabled_at;
    longint latency;
    longint delay_tc;
    longint from_k;
    longint to_k;
    longint step_tc;
    longint first_word;
    int early;
    int settle;
    int last;
    int c;
    ppm = '{-15.0, 40.0, -70.0, 5.0};
    skew = '{2, 11, 0, 6};
    c = loop_carrier;
    standard_bring_up(ppm, skew);
    set_loop(log2_length, 2, 6);
    latency = SAMPLE_TC * ((64'sd1 <<< log2_length) - 1) + 556;
    start = start_after(1, 64000);
    plan_loop_carrier(log2_length, start, latency, 84000, 3000, c);
    delay_tc = carrier_delay[c] >>> 16;
    write_track(12'h001 << c);
    write_carrier(c);
    check_start(c);
    new_session(c);
    enable_after_session(12'h001 << c);
    enabled_at = air_now;

    // Send from the first frame due after the enable
    first_word = (longint'(air_now - carrier_base[c]) + SAMPLE_TC - send_after[c] + WORD_TC - 1) / WORD_TC -
                 frame_words[c];
    next_word[c] = first_word;
    note($sformatf("carrier %0d in closed loop with GD 2, L %0d, DELAY %0d Tc, T(0) %0d Tc, START %0d Tc after the enable, first word %0d",
                   c, log2_length, delay_tc, start_position[c] >>> 16, longint'(start - enabled_at), first_word));

    // Follow every header when the frames are long enough to read d between them
    if (log2_length >= 5) watch_headers(c, 1);
    while (air_now < start) begin
      if (log2_length >= 5) watch_headers(c, watch_next[c] + 1);
      else wait_cycles(64);
    end
    early = header_total[c];
    if (log2_length < 5) watch_loop(c);
    note($sformatf("%0d headers before START, TRACK_DELAY %0d Tc, %0d Tc above DELAY", early, latest_delay(c) >>> 16,
                   (latest_delay(c) >>> 16) - delay_tc));

    // Count underruns once d is within 1,000 Tc of its target
    settle = (log2_length < 5) ? early + 8 : early + 12;
    last = (log2_length < 5) ? settle + 40 : settle + 28;
    if (log2_length >= 5) watch_headers(c, settle);
    while (header_total[c] < settle) wait_cycles(16);
    from_k = out_k[c];
    apb_write_ok(counter_addr(COUNTER_CARRIER + 3 * c), 32'h0);
    if (log2_length >= 5) watch_headers(c, last);
    while (header_total[c] < last) wait_cycles(16);
    wait_cycles(LOOP_MAX);
    to_k = out_k[c];
    sending[c] = 1'b0;
    judge_underruns(c, from_k, to_k, $sformatf("after header %0d", settle));
    watch_loop(c);
    step_tc = (watch_delay[c][watch_total[c] - 1] - watch_delay[c][watch_total[c] - 2]) >>> 16;
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, %0d Tc above DELAY", last, latest_delay(c) >>> 16,
                   (latest_delay(c) >>> 16) - delay_tc));
    if ((latest_delay(c) >>> 16) - delay_tc < 2000) begin
      fail($sformatf("TRACK_DELAY reads %0d Tc, only %0d Tc above DELAY", latest_delay(c) >>> 16,
                     (latest_delay(c) >>> 16) - delay_tc), 1'b1);
    end
    if (log2_length >= 5) begin
      if (magnitude(step_tc) > 128) fail($sformatf("TRACK_DELAY still moves %0d Tc per header", step_tc), 1'b1);
      check_follows(c, 0, to_k);
    end
    if (to_k - from_k < (64'sd1 <<< log2_length) * (last - settle - 1)) begin
      fail($sformatf("carrier %0d released %0d samples after header %0d", c, to_k - from_k, settle), 1'b1);
    end
    final_counters(12'h000);
    wait_cycles(100);
  endtask

  // TRACK cleared and set again
  // Carrier 0 runs in closed loop until the loop has settled. TRACK is then cleared about when an update
  // reaches the pipeline, and the far end sends 600 Tc later from the next frame on, so that d moves while
  // the pipeline stays. Once TRACK is set again the pipeline must move to d, and after four headers every
  // sample must follow TRACK_DELAY without an underrun.
  task automatic test_track_again();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [63:0] stamp;
    longint from_k;
    longint to_k;
    longint delay_tc;
    longint settled;
    longint latency;
    int frame;
    int again_from;
    ppm = '{50.0, -20.0, 0.0, -60.0};
    skew = '{0, 14, 5, 9};
    if (watchdog_us < 650.0) watchdog_us = 650.0;
    standard_bring_up(ppm, skew);
    set_loop(6, 2, 6);
    plan_loop_carrier(6, start_after(1, 20000), 8620, 160);
    delay_tc = carrier_delay[0] >>> 16;
    write_track(12'h001);
    write_carrier(0);
    check_start(0);
    new_session(0);
    enable_after_session(12'h001);
    note($sformatf("carrier 0 in closed loop with GD 2, DELAY %0d Tc", delay_tc));

    // Let the loop settle
    while (header_total[0] < 48) wait_cycles(64);
    wait_cycles(LOOP_MAX);
    watch_loop(0);
    settled = latest_delay(0);

    // Clear TRACK about when the next header's update arrives, taking the header's latency as d - 2,048 Tc
    frame = header_total[0];
    stamp = carrier_base[0] + 64'(WORD_TC * (start_word_of(0) + longint'(frame) * frame_words[0]));
    latency = (settled >>> 16) - 2048;
    wait_air(stamp + 64'(latency + 100));
    write_track(12'h000);
    send_after[0] = send_after[0] + 600;
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, TRACK cleared near the update of header %0d, frames sent 600 Tc later", frame,
                   settled >>> 16, frame + 1));

    // Set TRACK again between two updates, eight headers later
    while (header_total[0] < frame + 9) wait_cycles(64);
    wait_cycles(LOOP_MAX);
    watch_loop(0);
    write_track(12'h001);
    again_from = header_total[0];
    note($sformatf("header %0d: TRACK_DELAY %0d Tc, %0d Tc above the settled value, TRACK set", again_from,
                   latest_delay(0) >>> 16, (latest_delay(0) - settled) >>> 16));
    if ((latest_delay(0) - settled) >>> 16 < 300) begin
      fail($sformatf("TRACK_DELAY moved only %0d Tc while TRACK was clear", (latest_delay(0) - settled) >>> 16), 1'b1);
    end

    // Allow four headers for the pipeline's move to d
    watch_next[0] = again_from;
    watch_headers(0, again_from + 4);
    from_k = out_k[0];
    apb_write_ok(counter_addr(COUNTER_CARRIER), 32'h0);
    watch_headers(0, again_from + 20);
    to_k = out_k[0];
    sending[0] = 1'b0;
    judge_underruns(0, from_k, to_k, "after the fourth header with TRACK set again");
    check_follows(0, from_k, to_k);
    if (to_k - from_k < 64 * 15) fail($sformatf("carrier 0 released %0d samples in 16 headers", to_k - from_k), 1'b1);
    final_counters(12'h000);
    wait_cycles(100);
  endtask

  function automatic longint start_word_of(int c);
    return ((start_position[c] >>> 23) - 1) >>> 1;
  endfunction

  // Fast carrier sharing its pipeline
  // Carrier 0 steps 2.6 samples per output sample beside the other carriers of pipeline 0 at random
  // phases, then 1.5 with all of them on its own sample grid, so that their fetches fall due together.
  // The others step one sample. Frames of 64 words are ready at least 7,000 Tc before their first use,
  // so every sample of every carrier must be exact.
  task automatic test_fast_shared();
    lane_reals_t ppm;
    lane_ints_t skew;
    ppm = '{-30.0, 55.0, 0.0, 20.0};
    skew = '{9, 0, 21, 3};
    standard_bring_up(ppm, skew);
    set_loop(6, 4, 6);
    shared_session(2600, 400, 1'b0);
    shared_session(1500, 400, 1'b1);
  endtask

  task automatic shared_session(input longint step_per_mille, input int checked, input bit one_grid);
    logic [11:0] shared;
    logic [63:0] start;
    int zeros_before;
    int zeros;
    int missed;
    int wrong;
    int beside;
    longint released;
    longint lead;
    string step;
    shared = 12'h0;
    for (int c = 0; c < CARRIERS; c += PIPES) shared[c] = 1'b1;
    step = $sformatf("%0d.%0d", step_per_mille / 1000, (step_per_mille % 1000) / 100);

    // Plan the pipeline's carriers at random phases, or all on the fast carrier's grid
    // Frames of carriers on one grid fall due together and leave one after another, so they are sent
    // earlier by the link time of the others' frames.
    lead = one_grid ? 7000 + 1200 * (CARRIERS / PIPES - 1) : 7000;
    start = start_after(CARRIERS / PIPES, lead);
    for (int c = 0; c < CARRIERS; c++) begin
      if (shared[c]) begin
        random_style(c);
        frame_words[c] = 64;
        plan_carrier(c, start + 64'(random_range(0, 2047)), random_range(20000, 40000), lead);
        carrier_drift[c] = 0;
        if (one_grid && c > 0) begin
          carrier_start[c] = carrier_start[0];
          carrier_base[c] = carrier_base[0];
          carrier_delay[c] = carrier_delay[0];
          start_position[c] = start_position[0];
        end
      end
    end
    carrier_drift[0] = -(((step_per_mille - 1000) <<< 23) / 1000);
    zeros_before = carrier_zeros[0];
    enable_planned(shared);
    if (one_grid) note($sformatf("carrier 0 steps %s samples per output sample beside carriers %03h on its grid", step,
                                 shared & 12'hFFE));
    else note($sformatf("carrier 0 steps %s samples per output sample beside carriers %03h", step, shared & 12'hFFE));

    // Check the fast carrier over its first samples
    wait_air(carrier_start[0] + 64'(checked * SAMPLE_TC + LATENCY_LIMIT * 16 + 64));
    released = out_k[0];
    zeros = carrier_zeros[0] - zeros_before;
    missed = lost[0];
    wrong = mismatches[0];
    beside = 0;
    for (int c = 1; c < CARRIERS; c++) if (shared[c]) beside += mismatches[c];
    note($sformatf("carrier 0 at step %s: %0d samples, %0d of them zero", step, released, zeros));
    for (int c = 0; c < CARRIERS; c++) if (shared[c]) sending[c] = 1'b0;
    final_counters(shared);
    wait_cycles(100);
    if (missed != 0) begin
      fail($sformatf("carrier 0 at step %s: %0d of %0d samples released as underruns, the first at sample %0d", step,
                     missed, released, first_lost[0]), 1'b1);
    end
    if (wrong > missed) fail($sformatf("carrier 0 at step %s: %0d more samples differ from the input", step,
                                       wrong - missed), 1'b1);
    if (beside != 0) fail($sformatf("carriers beside carrier 0 at step %s: %0d samples differ", step, beside), 1'b1);
    if (released < checked) fail($sformatf("carrier 0 released %0d samples, %0d due", released, checked), 1'b1);
    disable_carriers(shared);
    wait_cycles(100);
  endtask

  // Fast carrier while the others of its pipeline start
  // The four carriers of pipeline 0 are enabled in one write with their STARTs spread over 4,000 Tc, one
  // stepping 2.3 samples beside three at one, then two at 1.65 beside two at one, so the steps add up to
  // the read lead's 5.3 samples at three pipelines. Frames of 64 words are ready 7,000 Tc before their
  // first use, so every sample of every carrier must be exact.
  task automatic test_fast_start();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [11:0] carriers;
    int sessions;
    if (PIPES != 3) begin
      fail($sformatf("fast_start needs a bench built with 3 pipelines, this one has %0d", PIPES), 1'b1);
      return;
    end

    // Bring up the link with the table of pipeline 0 alone, leaving the run's time to the sessions
    // Give every lane one frequency, as the far end's one transmit clock does, because lanes 100 ppm apart
    // slip further than the deskew FIFOs hold within a run this long.
    ppm = '{45.0, 45.0, 45.0, 45.0};
    skew = '{0, 17, 6, 23};
    start_clocks(ppm, skew);
    reset_all();
    link_mode = LINK_RUN;
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    load_tables(0);
    wait_aligned();

    // Enable and disable again at new phases, 60 times for each mix unless +sessions gives another count
    // A start can take the fast carrier's read slots only while it fetches ahead of its first sample, so
    // a miss shows in few sessions and the run holds many.
    if (!$value$plusargs("sessions=%d", sessions)) sessions = 60;
    carriers = 12'h0;
    for (int c = 0; c < CARRIERS; c += PIPES) carriers[c] = 1'b1;
    for (int i = 0; i < sessions; i++) start_session(carriers, 12'h001, 2300);
    for (int i = 0; i < sessions; i++) start_session(carriers, 12'h009, 1650);
    final_counters(carriers);
    wait_cycles(100);
  endtask

  // Starting carriers beside a fast one
  // The four carriers of pipeline 0 are enabled in one write with their STARTs spread over 4,000 Tc, the one
  // in slot 0 stepping 2.3 samples beside three at one, so the steps add up to the read lead's 5.3 samples at
  // three pipelines. Frames of 64 words are ready 7,000 Tc before their first use, so every sample of every
  // carrier must be exact. A start misses in about one session in a few hundred, so the run holds 240.
  task automatic test_start_beside_fast();
    lane_reals_t ppm;
    lane_ints_t skew;
    logic [11:0] carriers;
    if (PIPES != 3) begin
      fail($sformatf("start_beside_fast needs a bench built with 3 pipelines, this one has %0d", PIPES), 1'b1);
      return;
    end
    if (watchdog_us < 3600.0) watchdog_us = 3600.0;
    ppm = '{-20.0, -20.0, -20.0, -20.0};
    skew = '{12, 0, 21, 5};
    start_clocks(ppm, skew);
    reset_all();
    link_mode = LINK_RUN;
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    load_tables(0);
    wait_aligned();
    carriers = 12'h0;
    for (int c = 0; c < CARRIERS; c += PIPES) carriers[c] = 1'b1;
    for (int i = 0; i < 240; i++) start_session(carriers, 12'h001, 2300);
    final_counters(carriers);
    wait_cycles(100);
  endtask

  typedef logic [31:0] carrier_words_t [9];

  // Carrier registers from BASE_LO to DOPPLER_GAIN, as the bench last planned them
  function automatic carrier_words_t carrier_words(int c);
    return '{carrier_base[c][31:0], carrier_base[c][63:32], carrier_start[c][31:0], carrier_start[c][63:32],
             carrier_delay[c][31:0], {16'h0, carrier_delay[c][47:32]}, carrier_drift[c][31:0], carrier_doppler[c],
             {16'h0, carrier_gain[c][15:0]}};
  endfunction

  task automatic start_session(input logic [11:0] carriers, input logic [11:0] fast, input longint step_per_mille);
    logic [63:0] start;
    logic [63:0] latest;
    carrier_words_t previous;
    carrier_words_t planned;
    longint lead;
    longint lost_at;
    longint offset;
    int zeros_before [CARRIERS];
    int neighbour;
    int checked;
    int zeros;
    int writes;
    string step;
    string this_step;
    string side;
    step = $sformatf("%0d.%02d", step_per_mille / 1000, (step_per_mille % 1000) / 10);
    checked = 8;
    lead = 7000;

    // Plan new phases, with STARTs spread over 4,000 Tc after the writes
    // A carrier's first session writes every register, and later ones only those that change.
    writes = 0;
    for (int c = 0; c < CARRIERS; c++) if (carriers[c]) writes += session[c] == 0 ? 9 : 4;
    start = air_now + 64'(writes * 420 + 1500 + lead);
    latest = start;
    for (int c = 0; c < CARRIERS; c++) begin
      if (carriers[c]) begin
        previous = carrier_words(c);
        if (session[c] == 0) random_style(c);
        frame_words[c] = 64;
        plan_carrier(c, start + 64'(random_range(0, 3999)), random_range(20000, 40000), lead);
        carrier_drift[c] = fast[c] ? -(((step_per_mille - 1000) <<< 23) / 1000) : 0;
        if (carrier_start[c] > latest) latest = carrier_start[c];
        zeros_before[c] = carrier_zeros[c];
        if (session[c] == 0) begin
          write_carrier(c);
        end else begin
          session[c] = session[c] + 1;
          position_step[c] = ONE_SAMPLE - carrier_drift[c];
          planned = carrier_words(c);
          for (int i = 0; i < 9; i++) begin
            if (planned[i] != previous[i]) apb_write_ok(carrier_reg(c, 12'(4 * i)), planned[i]);
          end
        end
      end
    end
    for (int c = 0; c < CARRIERS; c++) if (carriers[c]) check_start(c);
    enable_carriers(carriers);
    note($sformatf("carriers %03h enabled, %03h stepping %s samples", carriers, fast, step));
    for (int c = 0; c < CARRIERS; c++) begin
      if (carriers[c]) note($sformatf("carrier %0d: START %0d Tc after the first", c, carrier_start[c] - start));
    end

    // Run past the last START, then let the last frame land, because a disable drops it without a count
    wait_air(latest + 64'(checked * SAMPLE_TC + LATENCY_LIMIT * 16 + 64));
    for (int c = 0; c < CARRIERS; c++) if (carriers[c]) sending[c] = 1'b0;
    wait_cycles(2 * frame_words[0] + SETTLE);

    // Check each carrier, naming the nearest START of another carrier to its first underrun
    for (int c = 0; c < CARRIERS; c++) begin
      if (!carriers[c]) continue;
      this_step = fast[c] ? step : "1.00";
      zeros = carrier_zeros[c] - zeros_before[c];
      note($sformatf("carrier %0d at step %s: %0d samples, %0d of them zero", c, this_step, out_k[c], zeros));
      if (lost[c] != 0) begin
        lost_at = longint'(carrier_start[c]) + first_lost[c] * SAMPLE_TC;
        neighbour = -1;
        offset = 0;
        for (int other = 0; other < CARRIERS; other++) begin
          if (carriers[other] && other != c && (neighbour < 0 ||
              abs_tc(longint'(carrier_start[other]) - lost_at) < abs_tc(offset))) begin
            neighbour = other;
            offset = longint'(carrier_start[other]) - lost_at;
          end
        end
        side = offset >= 0 ? "before" : "after";
        fail($sformatf("carrier %0d at step %s: %0d underruns from sample %0d, %0d Tc %s carrier %0d's START", c,
                       this_step, lost[c], first_lost[c], abs_tc(offset), side, neighbour), 1'b1);
      end
      if (mismatches[c] > lost[c]) begin
        fail($sformatf("carrier %0d at step %s: %0d more samples differ from the input", c, this_step,
                       mismatches[c] - lost[c]), 1'b1);
      end
      if (zeros > lost[c]) begin
        fail($sformatf("carrier %0d at step %s: %0d more samples zero, from words that the link delivered late", c,
                       this_step, zeros - lost[c]), 1'b1);
      end
      if (out_k[c] < checked) fail($sformatf("carrier %0d released %0d samples, %0d due", c, out_k[c], checked), 1'b1);
    end
    disable_carriers(carriers);
  endtask

  function automatic longint abs_tc(longint value);
    return value < 0 ? -value : value;
  endfunction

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
      "retry_bank": test_retry_bank();
      "track_settle": test_track_settle();
      "fast_shared": test_fast_shared();
      "fast_start": test_fast_start();
      "track_late": test_track_late();
      "track_early": test_track_early(4);
      "track_early_long": test_track_early(5);
      "track_again": test_track_again();
      "stale_after_move": test_stale_after_move();
      "stale_after_drift": test_stale_after_drift();
      "seat_before_start": test_seat_before_start();
      "start_beside_fast": test_start_beside_fast();
      "move_underruns": test_move_underruns();
      "move_into_gap": test_move_into_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Carrier of the runs track_late and track_early, which keeps its own seat and correction state
    if (!$value$plusargs("carrier=%d", loop_carrier)) loop_carrier = 0;
    if (loop_carrier < 0 || loop_carrier >= CARRIERS) begin
      fail($sformatf("carrier %0d out of range", loop_carrier));
      finish_run();
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    random_state = 64'(seed) * 64'h9E37_79B9 + 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) random_state = mix64(random_state ^ 64'(test_name.getc(i)));
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));

    run_test();
    finish_run();
  end

  // Stop a run that hangs, after 400 us unless +watchdog_us or the test gives more
  initial begin
    #(1.0);
    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
    fail($sformatf("watchdog: run exceeded %0.0f us of simulated time", watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    judge_seat_waits(1'b1);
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
    int limit_us;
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
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 400;
    watchdog_us = real'(limit_us);
    seat_wait_total = 0;
    track_mask = 12'h0;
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
      held_total[c] = 0;
      input_checked[c] = 1'b0;
      hypothesis_total[c] = 0;
      change_total[c] = 0;
      tracked[c] = 1'b0;
      track_ever[c] = 1'b0;
      track_rise_total[c] = 0;
      for (int h = 0; h < HEADERS; h++) seat_taken[c][h] = 1'b0;
      header_total[c] = 0;
      candidate_total[c] = 0;
      fault_total[c] = 0;
      gap_end[c] = -1;
      floor_word[c] = -1;
      send_after[c] = -1;
      send_spread[c] = 0;
      mismatches[c] = 0;
      overdue[c] = -1;
      carrier_zeros[c] = 0;
      lost[c] = 0;
      first_lost[c] = -1;
      for (int w = 0; w < WORDS; w++) word_state[c][w] = UNSENT;
    end
  endfunction

endmodule
