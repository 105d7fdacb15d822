// Interpolator carrier state
module interp_carrier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      air_time,
  input  logic             enable,
  input  logic             start,
  input  logic             track,
  input  logic [16:0]      base_time,
  input  logic [63:0]      start_time,
  input  logic [32:0]      delay,
  input  logic [31:0]      drift,
  input  logic [31:0]      doppler,
  input  logic             upd_hit,
  input  logic [31:0]      upd_drift,
  input  logic [31:0]      upd_doppler,
  input  logic [33:0]      upd_step,
  output logic             seat_wanted,
  output logic [16:0]      release_offset,
  output logic [32:0]      tap_position,
  input  logic             issue,
  input  logic             fetch_issue,
  input  logic             resp_hit,
  input  logic [1:0]       resp_status,
  input  logic [63:0]      resp_data,
  output logic             due,
  output logic             want,
  output logic             urgent,
  output logic             critical,
  output logic             issued,
  output logic             move_back,
  output logic [15:0]      fetch_ptr,
  output logic [15:0]      request_ptr,
  output logic [8:0]       request_ring,
  output logic [15:0]      keep_ptr,
  output logic [7:0][31:0] samples,
  output logic [2:0]       tap_phase,
  output logic             taps_ready,
  output logic [15:0]      mu,
  output logic [7:0]       phase_index,
  input  logic             scan_en
);

  localparam logic [11:0] RING_SAMPLES = 12'd672;
  localparam logic [8:0]  RING_WORDS   = 9'd336;
  localparam logic [33:0] NOMINAL_STEP = 34'd8388608;
  localparam logic [1:0]  STATUS_VALID     = 2'd0;
  localparam logic [1:0]  STATUS_UNWRITTEN = 2'd1;

  logic        running;
  logic        running_next;
  logic        due_compare;
  logic        in_step;
  logic        pending;
  logic        seat;
  logic        seating;
  logic        seated;
  logic        fetch_on;
  logic        lead_reached;
  logic [63:0] release_time;
  logic [63:0] release_next;
  logic [22:0] frac;
  logic [9:0]  tap_ring;
  logic [16:0] tap_number;
  logic [31:0] drift_used;
  logic [31:0] doppler_used;
  logic [22:0] step_frac;
  logic [10:0] step_whole;
  logic [31:0] phase;
  logic [3:0][63:0] entry;
  logic [3:0]  entry_valid;
  logic [8:0]  fetch_ring;
  logic [1:0]  flight;
  logic [1:0]  dead;
  logic        moved;
  logic        retrying;
  logic        missing;

  // Run state
  assign running_next = enable & (start | running);

  // Release time
  assign release_next = start ? start_time : (issue ? release_time + 64'd128 : release_time);

  // Fetch start, air_time + 1024 >= R compared without an adder. From bit 10 up the air time must be
  // at least R's, or one below it with the low ten bits at least R's.
  logic [53:0] carry_needed;
  logic [53:0] carry_made;
  logic        lead_high_reached;
  logic        lead_high_next;
  logic        lead_low_reached;

  // The upper R is the upper air time plus one exactly when the carries that turn one into the other
  // are those of an increment.
  assign carry_needed = air_time[63:10] ^ release_time[63:10];
  assign carry_made = {air_time[62:10] & ~release_time[62:10], 1'b1};
  assign lead_high_next = (carry_needed == carry_made);
  assign lead_high_reached = (air_time[63:10] >= release_time[63:10]);
  assign lead_low_reached = (air_time[9:0] >= release_time[9:0]);
  assign lead_reached = lead_high_reached | (lead_high_next & lead_low_reached);

  // Start position T(0) = START - DELAY - BASE, known to lie below 672 samples
  logic [16:0] start_offset;
  logic [32:0] start_position;
  logic [9:0]  start_tap;
  logic [9:0]  start_tap_ring;
  logic [16:0] start_tap_number;
  logic        start_at_zero;
  logic [15:0] start_fetch_ptr;
  logic [8:0]  start_fetch_ring;

  // Subtract one sample with the rest so that the top bits give the first tap x(n-1), where 1023 stands for -1.
  // The next release time is START in the cycle of a start, and the pipeline reads the offset for a seat.
  assign start_offset = release_next[16:0] - base_time;
  assign start_position = {start_offset, 16'd0} - delay - 33'd8388608;
  assign start_tap = start_position[32:23];
  assign start_at_zero = &start_tap;
  assign start_tap_number = start_at_zero ? 17'h1ffff : {7'd0, start_tap};
  assign start_tap_ring = start_at_zero ? 10'd671 : start_tap;

  // Skip word 65535 when n = 0, because x(-1) lies before the first word of the stream
  assign start_fetch_ptr = start_at_zero ? 16'd0 : start_tap_number[16:1];
  assign start_fetch_ring = start_at_zero ? 9'd0 : start_tap_ring[9:1];

  // Drift and Doppler in use
  logic        upd_take;
  logic        used_load;
  logic [31:0] plain_drift;
  logic [33:0] plain_step;
  logic        step_load;

  assign upd_take = upd_hit & track & running;

  // An update that finds a correction not yet applied, or the pipeline out of step with the loop since TRACK
  // was clear, moves the position to the loop's delay instead. The pipeline computes that move from the next
  // sample's release time as the step, and the position takes it in the next cycle. A sample that issues with
  // the update keeps its position, and none issues while the move is taken.
  assign seat_wanted = track & running & (pending | ~in_step);
  assign seat = upd_take & seat_wanted;
  assign due = due_compare & ~seating;

  // A move that takes the position backwards, in the cycle in which it is taken
  assign move_back = seating & step_whole[10];
  assign release_offset = start_offset;
  assign tap_position = {tap_number[9:0], frac};

  // Without tracking the values in use follow the registers, so they can change only when a register differs
  assign used_load = start | upd_take | (~track & ((drift != drift_used) | (doppler != doppler_used)));

  // Hold the pending correction inside the step until the sample that uses it issues
  assign plain_drift = (track & ~start) ? drift_used : drift;
  assign plain_step = NOMINAL_STEP - {{2{plain_drift[31]}}, plain_drift};

  // Without tracking the step follows the drift register, so it changes only when it differs from the plain step
  assign step_load = start | issue | upd_take | seating
                   | (~track & ((plain_step != {step_whole, step_frac}) | in_step | pending));

  // Position update, adders and wrap compares side by side
  logic [23:0] frac_sum;
  logic        frac_carry;
  logic [11:0] step_ring;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign and the low ten bits of each candidate are read
  logic [11:0] ring_base;
  logic [11:0] ring_up;
  logic [11:0] ring_down;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  ring_next;
  logic [16:0] number_next;

  assign frac_sum = {1'b0, frac} + {1'b0, step_frac};
  assign frac_carry = frac_sum[23];
  assign step_ring = {step_whole[10], step_whole};
  assign ring_base = {2'b00, tap_ring} + step_ring + {11'd0, frac_carry};
  assign ring_up = {2'b00, tap_ring} + step_ring + RING_SAMPLES + {11'd0, frac_carry};
  assign ring_down = {2'b00, tap_ring} + step_ring - RING_SAMPLES + {11'd0, frac_carry};
  assign ring_next = ring_base[11] ? ring_up[9:0] : (ring_down[11] ? ring_base[9:0] : ring_down[9:0]);
  assign number_next = tap_number + {{6{step_whole[10]}}, step_whole} + {16'd0, frac_carry};

  // Taps and their words
  logic [8:0]  keep_ring;
  logic        parity;
  logic [15:0] distance;
  logic        behind;
  logic        beyond;
  logic [2:0]  need;
  logic        short_of_taps;
  logic [1:0]  first_entry;

  assign keep_ptr = tap_number[16:1];
  assign keep_ring = tap_ring[9:1];
  assign parity = tap_number[0];
  assign distance = fetch_ptr - keep_ptr;
  assign behind = distance[15];
  assign beyond = ~behind & (distance > 16'd4);
  assign need = parity ? 3'd3 : 3'd2;
  assign short_of_taps = behind | (distance < {13'd0, need});
  assign first_entry = keep_ptr[1:0];

  assign taps_ready = ~short_of_taps
                    & (distance <= 16'd4)
                    & entry_valid[first_entry]
                    & entry_valid[first_entry + 2'd1]
                    & (~parity | entry_valid[first_entry + 2'd2]);

  assign tap_phase = tap_number[2:0];
  assign mu = frac[22:7];
  assign phase_index = phase[31:24];

  // Give up missing words when a sample needs them, catch up when the taps pass FP
  logic        give_up;
  logic        catch_up;
  logic        jump;
  logic [15:0] jump_ptr;
  logic [9:0]  jump_ring_sum;
  logic [8:0]  jump_ring;
  logic [15:0] jump_length;
  logic [3:0]  jump_keep;

  // Take FP back to the new taps after a move, unless the cache holds every word from KP to FP
  assign give_up = issue & short_of_taps;
  assign catch_up = running & (behind | beyond | (seated & ~&entry_valid)) & ~issue;
  assign jump = give_up | catch_up;
  assign jump_ptr = give_up ? keep_ptr + {13'd0, need} : keep_ptr;
  assign jump_ring_sum = {1'b0, keep_ring} + (give_up ? {7'd0, need} : 10'd0);
  assign jump_ring = (jump_ring_sum >= {1'b0, RING_WORDS}) ? jump_ring_sum[8:0] - RING_WORDS : jump_ring_sum[8:0];
  assign jump_length = jump_ptr - fetch_ptr;

  // Keep only the entries whose words were fetched before the jump
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [1:0] position;
      position = 2'(e) - jump_ptr[1:0];
      jump_keep[e] = (jump_length[15:2] == 14'd0) & ({1'b0, position} + {1'b0, jump_length[1:0]} < 3'd4);
    end
  end

  // Fetch request and response
  logic       accept;
  logic       accept_word;
  logic       missed;
  logic       found;
  logic       flush;
  logic [1:0] live;
  logic [1:0] flight_next;
  logic [9:0] fetch_ring_sum;
  logic [8:0] fetch_ring_next;
  logic       room;
  logic       close;
  logic [2:0] ahead;
  logic       next_two;
  logic       next_one;
  logic       step_fits;
  logic       step_two_up;
  logic       step_one_up;

  assign fetch_ring_sum = {1'b0, fetch_ring} + 10'd1;
  assign fetch_ring_next = (fetch_ring_sum == {1'b0, RING_WORDS}) ? 9'd0 : fetch_ring_sum[8:0];

  // Two reads in flight at most, answered in order. The next read asks for the word after the live ones.
  assign live = flight - dead;
  assign request_ptr = live[0] ? fetch_ptr + 16'd1 : fetch_ptr;
  assign request_ring = live[0] ? fetch_ring_next : fetch_ring;

  // Words between KP and the next read, counted only when FP lies in the cache window
  assign close = (distance[15:2] == 14'd0);
  assign ahead = {1'b0, distance[1:0]} + {2'b00, live[0]};
  assign room = close & ~ahead[2];

  // Keep to one read in flight while retrying, so that a retrying carrier holds a bank no more often than
  // before. Want nothing in the cycle after a jump or the first unwritten word, because the word chosen in
  // that cycle is stale. A carrier that already retries had nothing to choose in that cycle.
  assign want = running & fetch_on & ~moved & ~behind & room
              & (flight != 2'd2) & ~(retrying & (flight != 2'd0));

  // Precedence by the sample that needs the word
  // A carrier that steps three samples or more gets none, and one that retries is never critical, so that
  // neither can take the slots of carriers that can still be served in time. A retrying carrier stays
  // urgent while none of its samples has given a tap up, because it may just fetch ahead of the writes.
  // The taps advance by at most the whole step plus one.
  assign step_fits = ~step_whole[10] & (step_whole[9:0] < 10'd3);
  assign step_two_up = step_whole[1];
  assign step_one_up = step_whole[1] | step_whole[0];

  // One of the next two samples, or the next one alone
  assign next_two = close & ((ahead < 3'd3) | ((ahead == 3'd3) & (step_two_up | (parity & step_one_up))));
  assign next_one = close & (ahead < need);

  // Critical counts a sample that issues in this cycle as gone
  assign urgent = issued & step_fits & ~(retrying & missing) & next_two;
  assign critical = issued & step_fits & ~retrying & (issue ? next_two : next_one);

  assign accept = resp_hit & (dead == 2'd0) & running & ~start & ~jump;
  assign accept_word = accept & (resp_status != STATUS_UNWRITTEN);
  assign missed = accept & (resp_status == STATUS_UNWRITTEN);

  // Any word found written ends a retry, also in a response dropped by a jump
  assign found = resp_hit & (resp_status != STATUS_UNWRITTEN);
  assign flight_next = flight + {1'b0, fetch_issue} - {1'b0, resp_hit};

  // Drop every read in flight at a start, a jump, a stop or an unwritten word
  assign flush = start | jump | missed | ~running_next;

  // Due compare against the release time of the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      due_compare <= 1'b0;
      fetch_on <= 1'b0;
    end else begin
      running <= running_next;
      due_compare <= running_next & (air_time >= release_next);
      fetch_on <= running_next & ~start & (fetch_on | lead_reached);
    end
  end

  // Gate each register group with its own load condition
  // Every gate stands open in reset so that its flops also reset on a clock
  // edge, as two-state simulation needs.
  logic sample_clock;
  logic position_clock;
  logic used_clock;
  logic step_clock;
  logic fetch_clock;

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (start || issue || !rst_n),
    .scan_en (scan_en),
    .gclk    (sample_clock)
  );

  clock_gate u_position_gate (
    .clk     (clk),
    .enable  (start || (issue && !seat) || seating || !rst_n),
    .scan_en (scan_en),
    .gclk    (position_clock)
  );

  clock_gate u_used_gate (
    .clk     (clk),
    .enable  (used_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (used_clock)
  );

  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (step_clock)
  );

  clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (start || jump || accept_word || !rst_n),
    .scan_en (scan_en),
    .gclk    (fetch_clock)
  );

  // Release time
  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      release_time <= '0;
    end else begin
      release_time <= release_next;
    end
  end

  // Drift and Doppler in use
  always_ff @(posedge used_clock or negedge rst_n) begin
    if (!rst_n) begin
      drift_used <= '0;
      doppler_used <= '0;
    end else if (start | ~track) begin
      drift_used <= drift;
      doppler_used <= doppler;
    end else begin
      drift_used <= upd_drift;
      doppler_used <= upd_doppler;
    end
  end

  // Step
  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_frac <= '0;
      step_whole <= '0;
    end else if (upd_take & ~start) begin
      step_frac <= upd_step[22:0];
      step_whole <= upd_step[33:23];
    end else begin
      step_frac <= plain_step[22:0];
      step_whole <= plain_step[33:23];
    end
  end

  // Phase accumulator
  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= '0;
    end else begin
      phase <= phase + doppler_used;
    end
  end

  // Correction and seat state, which changes only where the step may
  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      seating <= 1'b0;
      issued <= 1'b0;
      pending <= 1'b0;
      in_step <= 1'b0;
    end else begin
      seating <= seat & ~start;
      issued <= ~start & (issued | issue);
      pending <= ~start & track & (upd_take ? ~seat : (pending & ~issue));
      in_step <= start | (track & (in_step | upd_take));
    end
  end

  // Position accumulator, also moved by a seat
  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
      tap_ring <= '0;
      tap_number <= '0;
    end else if (start) begin
      frac <= start_position[22:0];
      tap_ring <= start_tap_ring;
      tap_number <= start_tap_number;
    end else begin
      frac <= frac_sum[22:0];
      tap_ring <= ring_next;
      tap_number <= number_next;
    end
  end

  // Fetch pointer and cache
  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      fetch_ring <= '0;
      entry_valid <= '0;
    end else if (start) begin
      fetch_ptr <= start_fetch_ptr;
      fetch_ring <= start_fetch_ring;
      entry_valid <= '0;
    end else if (jump) begin
      fetch_ptr <= jump_ptr;
      fetch_ring <= jump_ring;
      entry_valid <= entry_valid & jump_keep;
    end else begin
      fetch_ptr <= fetch_ptr + 16'd1;
      fetch_ring <= fetch_ring_next;
      entry_valid[fetch_ptr[1:0]] <= (resp_status == STATUS_VALID);
    end
  end

  // Store valid words only, each word behind its own gate
  logic store_word;

  assign store_word = accept_word & (resp_status == STATUS_VALID);

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        word_clock;
    logic [63:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((store_word && fetch_ptr[1:0] == 2'(e)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= resp_data;
      end
    end

    assign entry[e] = word;
  end

  // Reads in flight, dropped when FP moves under them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
      dead <= '0;
      moved <= 1'b0;
      seated <= 1'b0;
      retrying <= 1'b0;
      missing <= 1'b0;
    end else begin
      flight <= flight_next;
      if (flush) begin
        dead <= flight_next;
      end else if (resp_hit & (dead != 2'd0)) begin
        dead <= dead - 2'd1;
      end
      moved <= jump | (missed & ~retrying);
      seated <= seating;
      retrying <= start | missed | (retrying & ~found);
      missing <= ~start & (give_up | (missing & ~found));
    end
  end

  // Present the cache as eight samples, the earlier of each word first
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      samples[2*e] = entry[e][63:32];
      samples[2*e+1] = entry[e][31:0];
    end
  end

endmodule
