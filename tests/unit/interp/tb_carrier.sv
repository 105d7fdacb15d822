// Carrier fetch pointer testbench
`timescale 1ns/1ps
module tb_carrier;

  localparam longint SAMPLE = 64'd1 << 23;
  localparam logic [1:0] STATUS_VALID = 2'd0;
  localparam logic [1:0] STATUS_UNWRITTEN = 2'd1;
  localparam logic [1:0] STATUS_GAP = 2'd2;

  // Clock, reset and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Carrier under test
  logic [63:0]      air_time = 64'd100000;
  logic             enable = 1'b0;
  logic             start = 1'b0;
  logic             track = 1'b0;
  logic [16:0]      base_time = '0;
  logic [63:0]      start_time = '0;
  logic [32:0]      delay = '0;
  logic [31:0]      drift = '0;
  logic [31:0]      doppler = 32'h0123_4567;
  logic             upd_hit = 1'b0;
  logic [31:0]      upd_drift = '0;
  logic [31:0]      upd_doppler = '0;
  logic [33:0]      upd_step = '0;
  logic             seat_wanted;
  logic [16:0]      release_offset;
  logic [32:0]      tap_position;
  logic             issue = 1'b0;
  logic             fetch_issue = 1'b0;
  logic             resp_hit = 1'b0;
  logic [1:0]       resp_status = STATUS_VALID;
  logic [63:0]      resp_data = '0;
  logic             due;
  logic             want;
  logic             urgent;
  logic             critical;
  logic             issued;
  logic             move_back;
  logic [15:0]      fetch_ptr;
  logic [15:0]      request_ptr;
  logic [8:0]       request_ring;
  logic [15:0]      keep_ptr;
  logic [7:0][31:0] samples;
  logic [2:0]       tap_phase;
  logic             taps_ready;
  logic [15:0]      mu;
  logic [7:0]       phase_index;
  logic             scan_en = 1'b0;

  interp_carrier u_dut (.*);

  // Reference state
  bit          m_running;
  bit          m_due;
  bit          m_fetch_on;
  int          m_flight;
  int          m_dead;
  bit          m_moved;
  bit          m_retrying;
  bit          m_missing;
  bit          m_issued;
  longint      m_release;
  longint      m_position;
  logic [15:0] m_fetch;

  int errors = 0;
  int checks = 0;
  int catch_ups = 0;
  int give_ups = 0;
  int stopped_behind = 0;
  int dropped_responses = 0;
  int words_taken = 0;
  int second_reads = 0;
  int urgent_wants = 0;
  int critical_wants = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [16:0] tap_of(longint position);
    return 17'(position >>> 23);
  endfunction

  function automatic logic [15:0] keep_of(longint position);
    logic [16:0] tap;
    tap = tap_of(position);
    return tap[16:1];
  endfunction

  function automatic int need_of(longint position);
    logic [16:0] tap;
    tap = tap_of(position);
    return tap[0] ? 3 : 2;
  endfunction

  function automatic logic [15:0] distance_of(logic [15:0] fetch, longint position);
    return fetch - keep_of(position);
  endfunction

  function automatic int model_live();
    return m_flight - m_dead;
  endfunction

  function automatic bit model_want();
    logic [15:0] distance;
    distance = distance_of(m_fetch, m_position);
    return m_running & m_fetch_on & ~m_moved & ~distance[15] & (distance + 16'(model_live()) < 16'd4)
         & (m_flight < 2) & ~(m_retrying & (m_flight != 0));
  endfunction

  // The requested word is urgent when the next sample or the one after may need it
  function automatic bit model_urgent();
    longint tap;
    longint word;
    longint advance;
    tap = longint'(tap_of(m_position));
    word = longint'(keep_of(m_position)) + longint'(distance_of(m_fetch, m_position)) + model_live();
    advance = ((SAMPLE - longint'(signed'(drift))) >>> 23) + 1;
    if (!m_issued || (m_retrying && m_missing) || advance > 3) return 1'b0;
    return 2 * word <= 2 * (tap / 2) + (tap % 2) + advance + 3;
  endfunction

  // Critical when the next sample needs it, or the sample after one that issues now
  function automatic bit model_critical();
    longint word;
    word = longint'(keep_of(m_position)) + longint'(distance_of(m_fetch, m_position)) + model_live();
    if (!m_issued || m_retrying || ((SAMPLE - longint'(signed'(drift))) >>> 23) >= 3) return 1'b0;
    if (issue) return model_urgent();
    return word < longint'(keep_of(m_position)) + need_of(m_position);
  endfunction

  function automatic longint start_position();
    logic [16:0] offset;
    offset = start_time[16:0] - base_time;
    return (longint'(offset) << 16) - longint'(delay) - SAMPLE;
  endfunction

  // Advance the reference by one cycle from the inputs of this cycle
  always @(posedge clk) begin
    bit          running_next;
    bit          lead;
    bit          behind;
    bit          beyond;
    bit          short_of_taps;
    bit          give_up;
    bit          catch_up;
    bit          jump;
    bit          accept;
    bit          missed;
    int          flight_next;
    longint      release_next;
    logic [15:0] distance;
    logic [15:0] keep;
    logic [15:0] jump_to;

    if (!rst_n) begin
      m_running = 1'b0;
      m_due = 1'b0;
      m_fetch_on = 1'b0;
      m_flight = 0;
      m_dead = 0;
      m_moved = 1'b0;
      m_retrying = 1'b0;
      m_missing = 1'b0;
      m_issued = 1'b0;
      m_release = 0;
      m_position = 0;
      m_fetch = '0;
    end else begin
      running_next = enable & (start | m_running);
      release_next = start ? longint'(start_time) : (issue ? m_release + 128 : m_release);
      lead = longint'(air_time) + 1024 >= m_release;

      keep = keep_of(m_position);
      distance = m_fetch - keep;
      behind = distance[15];
      beyond = !behind && distance > 16'd4;
      short_of_taps = behind | (distance < 16'(need_of(m_position)));
      give_up = issue & short_of_taps;
      catch_up = m_running & (behind | beyond) & ~issue;
      jump = give_up | catch_up;
      jump_to = give_up ? keep + 16'(need_of(m_position)) : keep;
      accept = resp_hit & (m_dead == 0) & m_running & ~start & ~jump;
      missed = accept && resp_status == STATUS_UNWRITTEN;
      flight_next = m_flight + int'(fetch_issue) - int'(resp_hit);

      catch_ups += int'(catch_up);
      give_ups += int'(give_up);
      dropped_responses += int'(resp_hit & ~accept);
      words_taken += int'(accept && resp_status == STATUS_VALID);
      if (!m_running && behind && !enable) begin
        stopped_behind++;
      end

      // Fetch pointer after a start, a jump or a taken word
      if (start) begin
        m_fetch = keep_of(start_position());
      end else if (jump) begin
        m_fetch = jump_to;
      end else if (accept && resp_status != STATUS_UNWRITTEN) begin
        m_fetch = m_fetch + 16'd1;
      end

      // Position of the first tap, moved on by the step at each issue
      if (start) begin
        m_position = start_position();
      end else if (issue) begin
        m_position = m_position + SAMPLE - longint'(signed'(drift));
      end

      // A start, jump, stop or unwritten word drops every read still in flight
      if (start || jump || missed || !running_next) begin
        m_dead = flight_next;
      end else if (resp_hit && m_dead > 0) begin
        m_dead--;
      end
      m_flight = flight_next;
      m_moved = jump | (missed & ~m_retrying);
      m_retrying = start | missed | (m_retrying & ~(resp_hit && resp_status != STATUS_UNWRITTEN));
      m_missing = ~start & (give_up | (m_missing & ~(resp_hit && resp_status != STATUS_UNWRITTEN)));
      m_issued = ~start & (m_issued | issue);
      m_fetch_on = running_next & ~start & (m_fetch_on | lead);
      m_due = running_next & (longint'(air_time) >= release_next);
      m_release = release_next;
      m_running = running_next;
    end
  end

  // Compare the pointers and requests in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (fetch_ptr !== m_fetch) begin
        fail($sformatf("FP %0d, expected %0d (KP %0d)", fetch_ptr, m_fetch, keep_of(m_position)));
      end
      if (keep_ptr !== keep_of(m_position)) begin
        fail($sformatf("KP %0d, expected %0d", keep_ptr, keep_of(m_position)));
      end
      if (want !== model_want()) begin
        fail($sformatf("want %b, expected %b", want, model_want()));
      end
      if (model_want()) begin
        if (urgent !== model_urgent()) fail($sformatf("urgent %b, expected %b", urgent, model_urgent()));
        if (critical !== model_critical()) fail($sformatf("critical %b, expected %b", critical, model_critical()));
        critical_wants += int'(critical === 1'b1);
        if (request_ptr !== m_fetch + 16'(model_live())) begin
          fail($sformatf("request %0d, expected %0d", request_ptr, m_fetch + 16'(model_live())));
        end
        if (request_ptr < 16'd32768 && int'(request_ring) != int'(request_ptr) % 336) begin
          fail($sformatf("request ring index %0d for word %0d", request_ring, request_ptr));
        end
        urgent_wants += int'(urgent === 1'b1);
      end
      if (due !== m_due) begin
        fail($sformatf("due %b, expected %b", due, m_due));
      end
    end
  end

  // Scheduler wait, read slots and window-buffer responses
  int          wait_most = 2;
  int          unwritten_percent = 0;
  int          gap_percent = 0;
  longint      answer_at [$];
  logic [15:0] answer_word [$];
  longint      last_issue = -10;
  bit          chosen = 1'b0;
  logic [15:0] chosen_word;
  logic [8:0]  chosen_ring;
  bit          stop_at_issue = 1'b0;
  bit          stopped_by_issue = 1'b0;

  always @(negedge clk) begin
    int roll;
    longint due_at;

    air_time <= air_time + 64'(15 + (($urandom_range(0, 99) < 73) ? 1 : 0));

    // Issue a due sample after up to wait_most cycles of other slots
    issue <= due && ($urandom_range(0, wait_most) == 0);

    // Stop in the very cycle of an issue when asked
    if (stop_at_issue && due && enable) begin
      issue <= 1'b1;
      enable <= 1'b0;
      stop_at_issue <= 1'b0;
      stopped_by_issue <= 1'b1;
    end

    // Answer in order, each read after three to five cycles
    resp_hit <= 1'b0;
    if (answer_at.size() > 0 && answer_at[0] == cycle) begin
      logic [15:0] word;
      word = answer_word.pop_front();
      void'(answer_at.pop_front());
      resp_hit <= 1'b1;
      resp_data <= {16'(word), 16'(~word), 16'(word), 16'hc0de};
      roll = $urandom_range(0, 99);
      if (roll < unwritten_percent) begin
        resp_status <= STATUS_UNWRITTEN;
      end else if (roll < unwritten_percent + gap_percent) begin
        resp_status <= STATUS_GAP;
      end else begin
        resp_status <= STATUS_VALID;
      end
    end

    // Read the word chosen in the previous cycle, at most one read in two cycles as in the slots.
    // A carrier that still wants must still ask for the word it was chosen with.
    fetch_issue <= 1'b0;
    if (chosen && want && cycle - last_issue >= 2 && $urandom_range(0, 1) == 0) begin
      if (request_ptr !== chosen_word || request_ring !== chosen_ring) begin
        fail($sformatf("read of word %0d, chosen with word %0d", request_ptr, chosen_word));
      end
      due_at = cycle + $urandom_range(3, 5);
      if (answer_at.size() > 0 && due_at <= answer_at[$]) due_at = answer_at[$] + 1;
      if (answer_at.size() > 0) second_reads++;
      fetch_issue <= 1'b1;
      answer_at.push_back(due_at);
      answer_word.push_back(request_ptr);
      last_issue = cycle;
    end
    chosen = want;
    chosen_word = request_ptr;
    chosen_ring = request_ring;
  end

  // Enable a carrier whose sample 0 is released a little ahead of the air time
  task automatic begin_carrier(int step_quarters);
    longint first;
    @(negedge clk);
    first = longint'(air_time) + 1200 + $urandom_range(0, 400);
    start_time <= 64'(first);
    base_time <= 17'(first - 1500 - $urandom_range(0, 600));
    delay <= 33'(($urandom_range(0, 900) << 16) + $urandom_range(0, 65535));
    drift <= 32'(SAMPLE - (SAMPLE * step_quarters) / 4);
    @(negedge clk);
    enable <= 1'b1;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic stop_now();
    @(negedge clk);
    enable <= 1'b0;
  endtask

  task automatic stop_with_issue();
    stop_at_issue = 1'b1;
    wait (stopped_by_issue);
    stopped_by_issue = 1'b0;
  endtask

  initial begin
    int step_quarters [6] = '{4, 7, 11, 25, 29, 49};

    $display("carrier: reset");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    run_cycles(4);

    foreach (step_quarters[i]) begin
      // Follow the step, then stop between issues
      $display("carrier: step of %0d/4 samples, plain stop", step_quarters[i]);
      begin_carrier(step_quarters[i]);
      run_cycles(300);
      stop_now();
      run_cycles(30);

      // Stop in the cycle of an issue, with reads that miss
      $display("carrier: step of %0d/4 samples, stop at an issue", step_quarters[i]);
      unwritten_percent = 15;
      gap_percent = 10;
      wait_most = 4;
      begin_carrier(step_quarters[i]);
      run_cycles(200);
      stop_with_issue();
      run_cycles(40);
      unwritten_percent = 0;
      gap_percent = 0;
      wait_most = 2;
    end

    $display("carrier: %0d checks, %0d catch-ups, %0d give-ups, %0d cycles stopped behind KP, %0d words taken, %0d responses dropped",
             checks, catch_ups, give_ups, stopped_behind, words_taken, dropped_responses);
    $display("carrier: %0d reads behind another, %0d cycles urgent, %0d critical", second_reads, urgent_wants, critical_wants);
    if (catch_ups == 0 || stopped_behind == 0 || give_ups == 0) begin
      fail("the runs reached no catch-up, give-up or stop behind KP");
    end
    if (second_reads == 0 || urgent_wants == 0 || critical_wants == 0) begin
      fail("the runs reached no second read in flight, or no urgent or critical word");
    end
    if (errors == 0) begin
      $display("carrier: PASS");
    end else begin
      $display("carrier: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("carrier: FAIL, watchdog");
    $finish;
  end

endmodule
