// Window buffer
module window_buffer #(
  parameter int PIPES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [11:0]         carrier_start,
  input  logic                wr_valid,
  input  logic [3:0]          wr_carrier,
  input  logic [15:0]         wr_word,
  input  logic [8:0]          wr_ring,
  input  logic [63:0]         wr_data,
  input  logic                gap_valid,
  input  logic [3:0]          gap_carrier,
  input  logic [15:0]         gap_lo,
  input  logic [15:0]         gap_hi,
  input  logic [16*12-1:0]    fetch_ptr,
  input  logic [16*12-1:0]    keep_ptr,
  input  logic [11:0]         releasing,
  input  logic [11:0]         move_back,
  output logic [PIPES-1:0]    rd_slot,
  input  logic [PIPES-1:0]    rd_valid,
  input  logic [PIPES-1:0]    rd_chosen,
  input  logic [4*PIPES-1:0]  rd_carrier,
  input  logic [16*PIPES-1:0] rd_word,
  input  logic [9*PIPES-1:0]  rd_ring,
  output logic [PIPES-1:0]    resp_valid,
  output logic [64*PIPES-1:0] resp_data,
  output logic [2*PIPES-1:0]  resp_status,
  output logic [11:0]         late,
  output logic [11:0]         overrun,
  output logic                queue_overrun,
  output logic                busy,
  input  logic                scan_en
);

  localparam int CARRIERS = 12;
  localparam int BANKS = 8;
  localparam int RING_WORDS = 336;
  localparam int RD_LATENCY = 4;
  localparam int SLOTS = (PIPES > 2) ? PIPES : 2;
  localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1;

  localparam logic [1:0] STATUS_VALID = 2'd0;
  localparam logic [1:0] STATUS_UNWRITTEN = 2'd1;
  localparam logic [1:0] STATUS_GAP = 2'd2;

  function automatic logic precedes(input logic [15:0] word, input logic [15:0] limit);
    logic signed [15:0] difference;
    difference = word - limit;
    return difference < 16'sd0;
  endfunction

  function automatic logic [11:0] carrier_hot(input logic [3:0] carrier);
    return 12'd1 << carrier;
  endfunction

  function automatic logic [7:0] bank_of(input logic [2:0] carrier, input logic [2:0] column);
    logic [2:0] bank;
    bank = column + carrier;
    return 8'd1 << bank;
  endfunction

  function automatic logic [8:0] row_of(input logic [3:0] carrier, input logic [5:0] row_in_ring);
    return ({5'd0, carrier} * 9'd42) + {3'd0, row_in_ring};
  endfunction

  logic [15:0] fetch_word [CARRIERS];
  logic [15:0] keep_word  [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_pointer
    assign fetch_word[c] = fetch_ptr[16*c +: 16];
    assign keep_word[c] = keep_ptr[16*c +: 16];
  end

  // Read slots
  logic [SLOT_BITS-1:0] slot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_count == SLOT_BITS'(SLOTS - 1)) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_slot
    assign rd_slot[p] = (slot_count == SLOT_BITS'(p));
  end

  // Take the request of the pipeline that owns the slot
  logic [PIPES-1:0] request_pipe;
  logic [3:0]       request_carrier;
  logic [15:0]      request_word;
  logic [8:0]       request_ring;

  assign request_pipe = rd_valid & rd_slot;

  always_comb begin
    request_carrier = '0;
    request_word = '0;
    request_ring = '0;
    for (int p = 0; p < PIPES; p++) begin
      request_carrier = request_carrier | (rd_carrier[4*p +: 4] & {4{rd_slot[p]}});
      request_word = request_word | (rd_word[16*p +: 16] & {16{rd_slot[p]}});
      request_ring = request_ring | (rd_ring[9*p +: 9] & {9{rd_slot[p]}});
    end
  end

  // Bank that the slot's pipeline may read in the next cycle
  // The grant takes it from the pipeline's chosen carrier, whether or not that carrier still wants the word, and
  // only while that carrier's registered ready flag is set, because the want and status tests are too slow to
  // reach the write registers in the same cycle. A read takes its bank under the same flag, so it never meets a
  // write.
  logic [11:0]      fetch_ready;
  logic [PIPES-1:0] chosen_ready;
  logic             request_ready;
  logic [7:0]       request_bank;
  logic [7:0]       blocked_bank;

  // Select the chosen carrier's flag in each pipeline, so that the slot's flag is ready beside the bank decode
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      chosen_ready[p] = 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (rd_carrier[4*p +: 4] == 4'(c)) begin
          chosen_ready[p] = fetch_ready[c];
        end
      end
    end
  end

  assign request_ready = |(chosen_ready & rd_slot);
  assign request_bank = bank_of(request_carrier[2:0], request_ring[2:0]);
  assign blocked_bank = request_bank & {8{|(rd_chosen & chosen_ready & rd_slot)}};

  // Address register
  logic             read_valid;
  logic             read_ready;
  logic [PIPES-1:0] read_pipe;
  logic [3:0]       read_carrier;
  logic [15:0]      read_word;
  logic [7:0]       read_bank;
  logic [8:0]       read_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ready <= 1'b0;
      read_pipe <= '0;
      read_carrier <= '0;
      read_word <= '0;
      read_bank <= '0;
      read_row <= '0;
    end else begin
      read_valid <= |request_pipe;
      read_ready <= request_ready;
      read_pipe <= request_pipe;
      read_carrier <= request_carrier;
      read_word <= request_word;
      read_bank <= request_bank & {8{|request_pipe & request_ready}};
      read_row <= row_of(request_carrier, request_ring[8:3]);
    end
  end

  // Pointers of the incoming word's carrier
  logic [15:0] incoming_fetch;
  logic [15:0] incoming_keep;
  logic [15:0] incoming_limit;
  logic        incoming_releasing;

  always_comb begin
    incoming_fetch = '0;
    incoming_keep = '0;
    incoming_releasing = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (wr_carrier == 4'(c)) begin
        incoming_fetch = fetch_word[c];
        incoming_keep = keep_word[c];
        incoming_releasing = releasing[c];
      end
    end
  end

  assign incoming_limit = incoming_keep + 16'(RING_WORDS);

  // Register words and gaps from the parser, with the word's pointer tests
  logic        arrival_valid;
  logic [3:0]  arrival_carrier;
  logic [15:0] arrival_word;
  logic [8:0]  arrival_ring;
  logic [63:0] arrival_data;
  logic        arrival_late;
  logic        arrival_beyond;
  logic        gap_pending;
  logic [3:0]  gap_pending_carrier;
  logic [15:0] gap_pending_lo;
  logic [15:0] gap_pending_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_carrier <= '0;
      arrival_word <= '0;
      arrival_ring <= '0;
      arrival_late <= 1'b0;
      arrival_beyond <= 1'b0;
      gap_pending <= 1'b0;
      gap_pending_carrier <= '0;
      gap_pending_lo <= '0;
      gap_pending_hi <= '0;
    end else begin
      arrival_valid <= wr_valid & ~|(carrier_start & carrier_hot(wr_carrier));
      arrival_carrier <= wr_carrier;
      arrival_word <= wr_word;
      arrival_ring <= wr_ring;
      arrival_late <= precedes(wr_word, incoming_fetch) & incoming_releasing;
      arrival_beyond <= ~precedes(wr_word, incoming_limit);
      gap_pending <= gap_valid & ~|(carrier_start & carrier_hot(gap_carrier));
      gap_pending_carrier <= gap_carrier;
      gap_pending_lo <= gap_lo;
      gap_pending_hi <= gap_hi;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= wr_data;
  end

  // Drop or queue the arriving word
  logic        arrival_live;
  logic        overrun_drop;
  logic        full_drop;
  logic        gap_insert;
  logic        queue_push;
  logic        queue_full;
  logic [7:0]  arrival_bank;
  logic [8:0]  arrival_row;

  assign arrival_bank = bank_of(arrival_carrier[2:0], arrival_ring[2:0]);
  assign arrival_row = row_of(arrival_carrier, arrival_ring[8:3]);
  assign arrival_live = arrival_valid & ~|(carrier_start & carrier_hot(arrival_carrier));
  assign overrun_drop = arrival_live & ~arrival_late & arrival_beyond;
  assign queue_push = arrival_live & ~overrun_drop;
  assign full_drop = queue_push & queue_full;

  // A dropped word will never be written, so it joins the gap record.
  assign gap_insert = overrun_drop | full_drop;

  // A queued word is written, and its ring index then no longer holds the word 336 below it
  logic queue_write;

  assign queue_write = queue_push & ~queue_full;

  // Write queue
  // A granted word reaches its bank one cycle later, through its pair's write register, so the grant
  // keeps clear of the bank that the slot's pipeline may read in that cycle.
  logic       queue_empty;
  logic [7:0] write_bank;
  logic [8:0] write_row;
  logic [63:0] write_data;
  logic       queue_pending;
  logic [11:0] fetch_queued;

  window_write_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_start (carrier_start),
    .fetch_ptr     (fetch_ptr),
    .push          (queue_push),
    .push_late     (arrival_late),
    .push_carrier  (arrival_carrier),
    .push_word     (arrival_word),
    .push_bank     (arrival_bank),
    .push_row      (arrival_row),
    .push_data     (arrival_data),
    .full          (queue_full),
    .empty         (queue_empty),
    .blocked_bank  (blocked_bank),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .late          (late),
    .probe_carrier (read_carrier),
    .probe_word    (read_word),
    .probe_pending (queue_pending),
    .fetch_queued  (fetch_queued),
    .scan_en       (scan_en)
  );

  // Written pointers and gap records
  // A record is live while KP lies below GAP_HI, and a gap that arrives then merges with it. Once KP has passed
  // GAP_HI the record is kept, because a move of the position backwards can still reach its words, until the
  // ring indexes of all of them hold later words. A gap that arrives while the record is kept starts a record of
  // its own and marks that an older gap lies below it. Once KP passes that record's GAP_HI, or when a move
  // backwards is taken, every word below GAP_HI reads as a gap (floor form).
  logic [15:0] next_word [CARRIERS];
  logic        gap_open  [CARRIERS];
  logic        gap_floor [CARRIERS];
  logic        gap_below [CARRIERS];
  logic [15:0] gap_start [CARRIERS];
  logic [15:0] gap_end   [CARRIERS];
  logic        gap_open_next  [CARRIERS];
  logic        gap_floor_next [CARRIERS];
  logic        gap_below_next [CARRIERS];
  logic [15:0] gap_start_next [CARRIERS];
  logic [15:0] gap_end_next   [CARRIERS];

  // The arriving word's carrier's record, which a queued word empties when WP then lies 336 words past GAP_HI.
  // Words arrive in order and every recorded gap lies before the next word queued, so a queued word lies less
  // than 336 words past the end of a record that has not emptied, and the low twelve bits of the difference
  // suffice.
  logic [11:0] arrival_gap_end;
  logic [11:0] arrival_gap_distance;
  logic        arrival_passes_gap;

  always_comb begin
    arrival_gap_end = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (arrival_carrier == 4'(c)) begin
        arrival_gap_end = gap_end[c][11:0];
      end
    end
  end

  assign arrival_gap_distance = arrival_word[11:0] - 12'(RING_WORDS - 1) - arrival_gap_end;
  assign arrival_passes_gap = ~arrival_gap_distance[11];

  // A second gap of the carrier in the same cycle merges with the first
  logic gap_live [CARRIERS];

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      gap_live[c] = gap_open[c] & precedes(keep_word[c], gap_end[c]);
      gap_open_next[c] = gap_open[c];
      gap_floor_next[c] = gap_floor[c] | (gap_open[c] & ~gap_live[c] & gap_below[c]);
      gap_below_next[c] = gap_below[c];
      gap_start_next[c] = gap_start[c];
      gap_end_next[c] = gap_end[c];
      if (queue_write && arrival_carrier == 4'(c) && arrival_passes_gap) begin
        gap_open_next[c] = 1'b0;
        gap_floor_next[c] = 1'b0;
        gap_below_next[c] = 1'b0;
      end
      if (gap_pending && gap_pending_carrier == 4'(c)) begin
        if (!gap_open_next[c] || !gap_live[c]) begin
          gap_start_next[c] = gap_pending_lo;
          gap_floor_next[c] = 1'b0;
          gap_below_next[c] = gap_open_next[c];
        end
        gap_end_next[c] = gap_pending_hi;
        gap_open_next[c] = 1'b1;
        gap_live[c] = 1'b1;
      end
      if (gap_insert && arrival_carrier == 4'(c)) begin
        if (!gap_open_next[c] || !gap_live[c]) begin
          gap_start_next[c] = arrival_word;
          gap_floor_next[c] = 1'b0;
          gap_below_next[c] = gap_open_next[c];
        end
        gap_end_next[c] = arrival_word + 16'd1;
        gap_open_next[c] = 1'b1;
      end
      if (move_back[c] && gap_below_next[c]) begin
        gap_floor_next[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        gap_open[c] <= 1'b0;
        gap_floor[c] <= 1'b0;
        gap_below[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (carrier_start[c]) begin
          gap_open[c] <= 1'b0;
          gap_floor[c] <= 1'b0;
          gap_below[c] <= 1'b0;
        end else begin
          gap_open[c] <= gap_open_next[c];
          gap_floor[c] <= gap_floor_next[c];
          gap_below[c] <= gap_below_next[c];
        end
      end
    end
  end

  // Clock each carrier's pointer and gap bounds only when they load
  // Both gates stand open in reset so that their flops also reset on a clock
  // edge, as two-state simulation needs.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic        write_here;
    logic        gap_here;
    logic        written_clock;
    logic        gap_clock;
    logic [15:0] written;
    logic [15:0] start_word;
    logic [15:0] end_word;

    assign write_here = queue_write && arrival_carrier == 4'(c);
    assign gap_here = (gap_pending && gap_pending_carrier == 4'(c)) || (gap_insert && arrival_carrier == 4'(c));

    clock_gate u_written_gate (
      .clk     (clk),
      .enable  (carrier_start[c] || write_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (written_clock)
    );

    clock_gate u_gap_gate (
      .clk     (clk),
      .enable  ((gap_here && !carrier_start[c]) || !rst_n),
      .scan_en (scan_en),
      .gclk    (gap_clock)
    );

    always_ff @(posedge written_clock or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
      end else if (carrier_start[c]) begin
        written <= '0;
      end else begin
        written <= arrival_word + 16'd1;
      end
    end

    always_ff @(posedge gap_clock or negedge rst_n) begin
      if (!rst_n) begin
        start_word <= '0;
        end_word <= '0;
      end else begin
        start_word <= gap_start_next[c];
        end_word <= gap_end_next[c];
      end
    end

    assign next_word[c] = written;
    assign gap_start[c] = start_word;
    assign gap_end[c] = end_word;
  end

  // Register each carrier's ready flag
  // A carrier is ready when its word at FP has arrived and does not wait in the queue. The flag is a cycle old when
  // it is used, which can only turn a read into a retry, or keep a bank from writes for one cycle after FP jumps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ready <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        fetch_ready[c] <= precedes(fetch_word[c], next_word[c]) & ~fetch_queued[c];
      end
    end
  end

  // Drop counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
      queue_overrun <= 1'b0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        overrun[c] <= overrun_drop & (arrival_carrier == 4'(c));
      end
      queue_overrun <= full_drop;
    end
  end

  // Status of the word being read
  logic        status_open;
  logic        status_floor;
  logic [15:0] status_start;
  logic [15:0] status_end;
  logic [15:0] status_next;
  logic        status_gap;
  logic        status_unwritten;
  logic [1:0]  read_status;

  always_comb begin
    status_open = 1'b0;
    status_floor = 1'b0;
    status_start = '0;
    status_end = '0;
    status_next = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (read_carrier == 4'(c)) begin
        status_open = gap_open[c];
        status_floor = gap_floor[c];
        status_start = gap_start[c];
        status_end = gap_end[c];
        status_next = next_word[c];
      end
    end
  end

  // A word 336 or more below WP is a gap too, because its ring index holds a later word.
  assign status_gap = (status_open & (status_floor | ~precedes(read_word, status_start)) & precedes(read_word, status_end))
                    | precedes(read_word, status_next - 16'(RING_WORDS));
  assign status_unwritten = ~precedes(read_word, status_next) | queue_pending | ~read_ready;

  always_comb begin
    if (status_gap) begin
      read_status = STATUS_GAP;
    end else if (status_unwritten) begin
      read_status = STATUS_UNWRITTEN;
    end else begin
      read_status = STATUS_VALID;
    end
  end

  // Write registers, one a bank pair
  // Each pair's register is placed at its channel's west end, so that the queue's bus reaches the
  // banks without sharing a channel's east end with the read data.
  localparam int PAIRS = BANKS / 2;

  logic [BANKS-1:0] pair_write;
  logic [8:0]       pair_row  [PAIRS];
  logic [63:0]      pair_data [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic       load;
    logic       word_clock;
    logic [1:0] write;
    logic [8:0] row;
    logic [63:0] data;

    assign load = |write_bank[2*p +: 2];

    clock_gate u_word_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write <= '0;
      end else begin
        write <= write_bank[2*p +: 2];
      end
    end

    always_ff @(posedge word_clock) begin
      row <= write_row;
      data <= write_data;
    end

    assign pair_write[2*p +: 2] = write;
    assign pair_row[p] = row;
    assign pair_data[p] = data;
  end

  // Banks
  logic [63:0] bank_read_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        read_hit;
    logic        enable;
    logic [8:0]  address;
    logic [63:0] memory_out;
    logic [63:0] read_data;

    assign read_hit = read_bank[b];
    assign enable = read_hit | pair_write[b];
    assign address = read_hit ? read_row : pair_row[b/2];

    sram_512x64 u_sram (
      .clk    (clk),
      .enable (enable),
      .write  (pair_write[b]),
      .addr   (address),
      .wdata  (pair_data[b/2]),
      .rdata  (memory_out)
    );

    // Capture at the bank pins with nothing in between, because the macro leaves about 0.5 ns of the period.
    always_ff @(posedge clk) begin
      read_data <= memory_out;
    end

    assign bank_read_data[b] = read_data;
  end

  // Carry the read through the bank
  logic             stage_valid  [2:RD_LATENCY-1];
  logic [PIPES-1:0] stage_pipe   [2:RD_LATENCY-1];
  logic [BANKS-1:0] stage_bank   [2:RD_LATENCY-1];
  logic [1:0]       stage_status [2:RD_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 2; s < RD_LATENCY; s++) begin
        stage_valid[s] <= 1'b0;
        stage_pipe[s] <= '0;
        stage_bank[s] <= '0;
        stage_status[s] <= STATUS_VALID;
      end
    end else begin
      stage_valid[2] <= read_valid;
      stage_pipe[2] <= read_pipe;
      stage_bank[2] <= read_bank;
      stage_status[2] <= read_status;
      for (int s = 3; s < RD_LATENCY; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_pipe[s] <= stage_pipe[s-1];
        stage_bank[s] <= stage_bank[s-1];
        stage_status[s] <= stage_status[s-1];
      end
    end
  end

  // Select the bank that was read
  logic [63:0] selected_data;

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_data = selected_data | (bank_read_data[b] & {64{stage_bank[RD_LATENCY-1][b]}});
    end
  end

  // Bank select register
  logic deliver_data;

  assign deliver_data = stage_valid[RD_LATENCY-1] && stage_status[RD_LATENCY-1] == STATUS_VALID;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= '0;
      resp_data <= '0;
      resp_status <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        resp_valid[p] <= stage_pipe[RD_LATENCY-1][p];
        resp_status[2*p +: 2] <= stage_pipe[RD_LATENCY-1][p] ? stage_status[RD_LATENCY-1] : STATUS_VALID;
        resp_data[64*p +: 64] <= (deliver_data && stage_pipe[RD_LATENCY-1][p]) ? selected_data : '0;
      end
    end
  end

  // Keep the clock while any work is in flight
  logic read_in_flight;

  always_comb begin
    read_in_flight = read_valid | (|resp_valid);
    for (int s = 2; s < RD_LATENCY; s++) begin
      read_in_flight = read_in_flight | stage_valid[s];
    end
  end

  assign busy = ~queue_empty | (|pair_write) | arrival_valid | gap_pending | read_in_flight | (|late) | (|overrun) | queue_overrun;

endmodule
