// Frame parser and window buffer unit test
`timescale 1ns/1ps
module tb_window #(
  parameter int PIPES = 2
);

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  // Parser
  logic             in_valid = 0;
  logic [63:0]      in_data = '0;
  logic [7:0]       in_k = '0;
  logic             flush = 0;
  logic [11:0]      carrier_enable = '0;
  logic [11:0]      carrier_start = '0;
  logic [64*12-1:0] base_time = '0;

  logic        p_wr_valid;
  logic [3:0]  p_wr_carrier;
  logic [15:0] p_wr_word;
  logic [8:0]  p_wr_ring;
  logic [63:0] p_wr_data;
  logic        p_gap_valid;
  logic [3:0]  p_gap_carrier;
  logic [15:0] p_gap_lo;
  logic [15:0] p_gap_hi;
  logic        ts_valid;
  logic [3:0]  ts_carrier;
  logic [63:0] ts_value;
  logic        frame_good;
  logic        frame_error;
  logic        ts_error;
  logic        parser_busy;

  frame_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_k           (in_k),
    .flush          (flush),
    .carrier_enable (carrier_enable),
    .carrier_start  (carrier_start),
    .base_time      (base_time),
    .wr_valid       (p_wr_valid),
    .wr_carrier     (p_wr_carrier),
    .wr_word        (p_wr_word),
    .wr_ring        (p_wr_ring),
    .wr_data        (p_wr_data),
    .gap_valid      (p_gap_valid),
    .gap_carrier    (p_gap_carrier),
    .gap_lo         (p_gap_lo),
    .gap_hi         (p_gap_hi),
    .ts_valid       (ts_valid),
    .ts_carrier     (ts_carrier),
    .ts_value       (ts_value),
    .frame_good     (frame_good),
    .frame_error    (frame_error),
    .ts_error       (ts_error),
    .busy           (parser_busy),
    .scan_en        (1'b0)
  );

  // Drive writes directly, in place of the parser
  logic        direct = 0;
  logic        d_wr_valid = 0;
  logic [3:0]  d_wr_carrier = '0;
  logic [15:0] d_wr_word = '0;
  logic [8:0]  d_wr_ring = '0;
  logic [63:0] d_wr_data = '0;

  logic [16*12-1:0]     fetch_ptr = '0;
  logic [11:0]          releasing = '1;
  logic [11:0]          move_back = '0;
  logic [16*12-1:0]     keep_ptr = '0;
  logic [PIPES-1:0]     rd_slot;
  logic [PIPES-1:0]     rd_valid = '0;
  logic [PIPES-1:0]     rd_chosen = '0;
  logic [4*PIPES-1:0]   rd_carrier = '0;
  logic [16*PIPES-1:0]  rd_word = '0;
  logic [9*PIPES-1:0]   rd_ring = '0;
  logic [PIPES-1:0]     resp_valid;
  logic [64*PIPES-1:0]  resp_data;
  logic [2*PIPES-1:0]   resp_status;
  logic [11:0]          late;
  logic [11:0]          overrun;
  logic                 queue_overrun;
  logic                 buffer_busy;

  window_buffer #(.PIPES(PIPES)) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_start (carrier_start),
    .wr_valid      (direct ? d_wr_valid : p_wr_valid),
    .wr_carrier    (direct ? d_wr_carrier : p_wr_carrier),
    .wr_word       (direct ? d_wr_word : p_wr_word),
    .wr_ring       (direct ? d_wr_ring : p_wr_ring),
    .wr_data       (direct ? d_wr_data : p_wr_data),
    .gap_valid     (direct ? 1'b0 : p_gap_valid),
    .gap_carrier   (p_gap_carrier),
    .gap_lo        (p_gap_lo),
    .gap_hi        (p_gap_hi),
    .fetch_ptr     (fetch_ptr),
    .keep_ptr      (keep_ptr),
    .releasing     (releasing),
    .move_back     (move_back),
    .rd_slot       (rd_slot),
    .rd_valid      (rd_valid),
    .rd_chosen     (rd_chosen),
    .rd_carrier    (rd_carrier),
    .rd_word       (rd_word),
    .rd_ring       (rd_ring),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_status   (resp_status),
    .late          (late),
    .overrun       (overrun),
    .queue_overrun (queue_overrun),
    .busy          (buffer_busy),
    .scan_en       (1'b0)
  );

  // Recorded events
  typedef struct packed {
    logic [3:0]  carrier;
    logic [15:0] word;
    logic [8:0]  ring;
    logic [63:0] data;
  } word_t;

  typedef struct packed {
    logic [3:0]  carrier;
    logic [15:0] word;
    logic [1:0]  status;
    logic [63:0] data;
    logic        check_data;
  } read_t;

  word_t parsed [$];
  word_t gaps [$];
  word_t stamps [$];
  int    good_count = 0;
  int    error_count = 0;
  int    ts_error_count = 0;
  int    late_count [12];
  int    overrun_count [12];
  int    queue_overrun_count = 0;
  int    blocked_cycles = 0;
  int    chosen_held_cycles = 0;
  int    bank_writes [$];
  int    bank_write_cycle [$];
  read_t expected_reads [4][$];
  int    issue_cycle [4][$];
  int    reads_checked = 0;

  function automatic logic [63:0] pattern(input int carrier, input int word, input int tag);
    return {8'(tag), 4'(carrier), 4'h5, 16'(word), 16'(word * 3 + carrier), 16'hBEEF ^ 16'(tag)};
  endfunction

  function automatic int bank_of(input int carrier, input int ring);
    return (ring + carrier) % 8;
  endfunction

  function automatic int row_of(input int carrier, input int ring);
    return 42 * carrier + ring / 8;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Bank macro pins
  logic [7:0]  pin_write;
  logic [7:0]  pin_read;
  logic [8:0]  pin_address [8];
  logic [63:0] pin_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_pins
    assign pin_write[b] = u_buffer.g_bank[b].u_sram.u_mem.A_MEN & u_buffer.g_bank[b].u_sram.u_mem.A_WEN;
    assign pin_read[b] = u_buffer.g_bank[b].u_sram.u_mem.A_MEN & u_buffer.g_bank[b].u_sram.u_mem.A_REN;
    assign pin_address[b] = u_buffer.g_bank[b].u_sram.u_mem.A_ADDR;
    assign pin_data[b] = u_buffer.g_bank[b].u_sram.u_mem.A_DIN;
  end

  // Ready flags of the carriers' words at FP, as the grant rule defines them
  // True while a word of a carrier waits in the write queue
  function automatic logic word_queued(input int carrier, input int word);
    for (int e = 0; e < 8; e++) begin
      if (u_buffer.u_queue.entry_valid[e] && u_buffer.u_queue.entry_carrier[e] == 4'(carrier)
          && u_buffer.u_queue.entry_word[e] == 16'(word)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A carrier is ready in a cycle when in the cycle before its word at FP had arrived and did not wait in the queue.
  logic [11:0] ready = '0;

  always @(posedge clk) begin
    for (int c = 0; c < 12; c++) begin
      logic [15:0] fetch;
      logic        queued;
      fetch = fetch_ptr[16*c +: 16];
      queued = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (u_buffer.u_queue.entry_valid[e] && u_buffer.u_queue.entry_live[e]
            && u_buffer.u_queue.entry_carrier[e] == 4'(c) && u_buffer.u_queue.entry_word[e] == fetch) begin
          queued = 1'b1;
        end
      end
      ready[c] <= rst_n && $signed(fetch - u_buffer.next_word[c]) < 0 && !queued;
    end
  end

  // Bank accesses against the issued words and reads
  // A word issued by the queue must reach its bank in the next cycle at its own row. A read request of a
  // ready carrier must reach its bank in the next cycle with no write beside it, and any other read request
  // must leave every bank alone.
  logic [7:0]  issued_bank = '0;
  logic [8:0]  issued_row = '0;
  logic [63:0] issued_data = '0;
  int          requested_bank = -1;
  int          requested_row = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_bank <= '0;
      requested_bank <= -1;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (pin_write[b] && (pin_read[b] || b == requested_bank)) begin
          fail($sformatf("bank %0d read and written in one cycle", b));
        end else if (b == requested_bank && (!pin_read[b] || pin_address[b] != 9'(requested_row))) begin
          fail($sformatf("bank %0d not read at row %0d", b, requested_row));
        end else if (b != requested_bank && pin_read[b]) begin
          fail($sformatf("bank %0d read without a ready request", b));
        end
        if (pin_write[b] != issued_bank[b]) begin
          fail($sformatf("bank %0d write %0d, issued %0d in the cycle before", b, pin_write[b], issued_bank[b]));
        end else if (pin_write[b] && (pin_address[b] != issued_row || pin_data[b] !== issued_data)) begin
          fail($sformatf("bank %0d written at row %0d with %h, issued word's row %0d with %h", b, pin_address[b],
                         pin_data[b], issued_row, issued_data));
        end
      end

      issued_bank <= u_buffer.write_bank;
      issued_row <= u_buffer.write_row;
      issued_data <= u_buffer.write_data;
      requested_bank <= -1;
      for (int p = 0; p < PIPES; p++) begin
        if (rd_valid[p] && rd_slot[p] && ready[rd_carrier[4*p +: 4]]) begin
          requested_bank <= bank_of(int'(rd_carrier[4*p +: 4]), int'(rd_ring[9*p +: 9]));
          requested_row <= row_of(int'(rd_carrier[4*p +: 4]), int'(rd_ring[9*p +: 9]));
        end
      end
    end
  end

  // Grant against the chosen carrier
  // The queue must pass over exactly the live entries in the bank of the carrier that the slot's pipeline has
  // chosen, and only while that carrier is ready, whether or not the read goes ahead.
  always @(posedge clk) begin
    if (rst_n) begin
      logic [7:0] kept;
      kept = '0;
      for (int p = 0; p < PIPES; p++) begin
        if (rd_slot[p] && rd_chosen[p] && ready[rd_carrier[4*p +: 4]]) begin
          kept = 8'd1 << bank_of(int'(rd_carrier[4*p +: 4]), int'(rd_ring[9*p +: 9]));
        end
      end
      for (int e = 0; e < 8; e++) begin
        if (u_buffer.u_queue.entry_valid[e] && u_buffer.u_queue.entry_live[e]
            && u_buffer.u_queue.eligible[e] == (u_buffer.u_queue.entry_bank[e] == kept)) begin
          fail($sformatf("queue entry %0d in banks %b %s, kept banks %b", e, u_buffer.u_queue.entry_bank[e],
                         u_buffer.u_queue.eligible[e] ? "eligible" : "passed over", kept));
        end
      end
    end
  end

  // Check and record outputs
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({p_wr_valid, p_gap_valid, ts_valid, frame_good, frame_error, ts_error, parser_busy, rd_slot,
                      resp_valid, resp_status, late, overrun, queue_overrun, buffer_busy})) begin
        fail("control output unknown");
      end
      if (p_wr_valid) begin
        parsed.push_back({p_wr_carrier, p_wr_word, p_wr_ring, p_wr_data});
      end
      if (p_gap_valid) begin
        gaps.push_back({p_gap_carrier, p_gap_lo, 9'd0, {48'd0, p_gap_hi}});
      end
      if (ts_valid) begin
        stamps.push_back({ts_carrier, 16'd0, 9'd0, ts_value});
      end
      good_count += int'(frame_good);
      error_count += int'(frame_error);
      ts_error_count += int'(ts_error);
      queue_overrun_count += int'(queue_overrun);
      for (int c = 0; c < 12; c++) begin
        late_count[c] += int'(late[c]);
        overrun_count[c] += int'(overrun[c]);
      end
      if ((u_buffer.u_queue.entry_valid & ~u_buffer.u_queue.eligible) != 0) begin
        blocked_cycles++;
        if (slot_owner() >= 0 && rd_chosen[slot_owner()] && !rd_valid[slot_owner()]) begin
          chosen_held_cycles++;
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (pin_write[b]) begin
          bank_writes.push_back(b * 512 + int'(pin_address[b]));
          bank_write_cycle.push_back(cycle);
        end
      end
      for (int p = 0; p < PIPES; p++) begin
        if (rd_valid[p] && rd_slot[p]) begin
          issue_cycle[p].push_back(cycle);
        end
        if (rd_valid[p] && !rd_slot[p]) begin
          fail($sformatf("pipe %0d read outside its slot", p));
        end
        if (rd_valid[p] && !rd_chosen[p]) begin
          fail($sformatf("pipe %0d read without a chosen carrier", p));
        end
        if (!resp_valid[p] && resp_data[64*p +: 64] !== 64'd0) begin
          fail($sformatf("pipe %0d data not zero outside a response", p));
        end
        if (resp_valid[p]) begin
          read_t expect_read;
          int    issued;
          if (expected_reads[p].size() == 0 || issue_cycle[p].size() == 0) begin
            fail($sformatf("pipe %0d response without a read", p));
          end else begin
            expect_read = expected_reads[p].pop_front();
            issued = issue_cycle[p].pop_front();
            reads_checked++;
            if (cycle - issued != 4) begin
              fail($sformatf("pipe %0d latency %0d", p, cycle - issued));
            end
            if (expect_read.status != 2'd3 && resp_status[2*p +: 2] !== expect_read.status) begin
              fail($sformatf("pipe %0d carrier %0d word %0d status %0d, expected %0d", p, expect_read.carrier,
                             expect_read.word, resp_status[2*p +: 2], expect_read.status));
            end
            if (expect_read.check_data && resp_data[64*p +: 64] !== expect_read.data) begin
              fail($sformatf("pipe %0d carrier %0d word %0d data %h, expected %h", p, expect_read.carrier,
                             expect_read.word, resp_data[64*p +: 64], expect_read.data));
            end
          end
        end
      end
    end
    cycle <= cycle + 1;
  end

  // Stimulus tasks, each called at a falling edge
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic column(input logic [63:0] data, input logic [7:0] k);
    in_valid = 1'b1;
    in_data = data;
    in_k = k;
    tick();
    in_valid = 1'b0;
  endtask

  task automatic send_sof();
    column({4{16'hFBFB}}, 8'hFF);
  endtask

  task automatic send_eof();
    column({4{16'hFDFD}}, 8'hFF);
  endtask

  task automatic send_header(input int carrier, input int count, input logic [3:0] kind = 4'hA);
    column({32'd0, 16'(count), kind, 8'h00, 4'(carrier)}, 8'h00);
  endtask

  task automatic send_samples(input int carrier, input int first, input int count, input int tag);
    for (int i = 0; i < count; i++) begin
      column(pattern(carrier, first + i, tag), 8'h00);
    end
  endtask

  // Send a whole frame, samples numbered from first
  task automatic send_frame(input int carrier, input logic [63:0] stamp, input int first, input int count, input int tag);
    send_sof();
    send_header(carrier, count);
    column(stamp, 8'h00);
    send_samples(carrier, first, count, tag);
    send_eof();
    tick(2);
  endtask

  task automatic start_carriers(input logic [11:0] mask);
    carrier_enable = carrier_enable | mask;
    carrier_start = mask;
    tick();
    carrier_start = '0;
  endtask

  task automatic direct_write(input int carrier, input int word, input int ring, input logic [63:0] data);
    d_wr_valid = 1'b1;
    d_wr_carrier = 4'(carrier);
    d_wr_word = 16'(word);
    d_wr_ring = 9'(ring);
    d_wr_data = data;
    tick();
    d_wr_valid = 1'b0;
  endtask

  // Name the carrier and word that a pipeline has chosen for its slot
  task automatic choose(input int p, input int carrier, input int word, input int ring);
    rd_chosen[p] = 1'b1;
    rd_carrier[4*p +: 4] = 4'(carrier);
    rd_word[16*p +: 16] = 16'(word);
    rd_ring[9*p +: 9] = 9'(ring);
  endtask

  // Issue one read in the pipeline's next slot
  task automatic read_word(input int p, input int carrier, input int word, input int ring, input logic [1:0] status,
                           input logic [63:0] data, input logic check_data = 1'b1);
    while (!rd_slot[p]) begin
      tick();
    end
    rd_valid[p] = 1'b1;
    choose(p, carrier, word, ring);
    expected_reads[p].push_back({4'(carrier), 16'(word), status, data, check_data});
    tick();
    rd_valid[p] = 1'b0;
    rd_chosen[p] = 1'b0;
  endtask

  // Choose a word in the pipeline's next slot and then give it up without a read
  task automatic choose_word(input int p, input int carrier, input int word, input int ring);
    while (!rd_slot[p]) begin
      tick();
    end
    choose(p, carrier, word, ring);
    tick();
    rd_chosen[p] = 1'b0;
  endtask

  // Return the pipeline that owns the slot of this cycle
  function automatic int slot_owner();
    for (int p = 0; p < PIPES; p++) begin
      if (rd_slot[p]) begin
        return p;
      end
    end
    return -1;
  endfunction

  // Issue one read in this cycle, from the pipeline that owns the slot
  task automatic read_now(input int carrier, input int word, input logic [1:0] status, input logic [63:0] data);
    if (slot_owner() < 0) begin
      fail("no pipeline owns the slot");
      tick();
    end else begin
      read_word(slot_owner(), carrier, word, word, status, data);
    end
  endtask

  task automatic drain();
    tick(12);
  endtask

  task automatic set_pointer(input int carrier, input int fetch, input int keep);
    fetch_ptr[16*carrier +: 16] = 16'(fetch);
    keep_ptr[16*carrier +: 16] = 16'(keep);
  endtask

  // Move a carrier's pointers, with or without a move of the position backwards in the same cycle
  task automatic move_pointers(input int carrier, input int fetch, input int keep, input logic back);
    set_pointer(carrier, fetch, keep);
    move_back[carrier] = back;
    tick();
    move_back[carrier] = 1'b0;
    tick();
  endtask

  function automatic logic [63:0] base_of(input int carrier);
    return base_time[64*carrier +: 64];
  endfunction

  function automatic logic [63:0] stamp_of(input int carrier, input int word);
    return base_of(carrier) + 64'(word) * 64'd256;
  endfunction

  task automatic expect_parsed(input int carrier, input int first, input int count, input int ring_first, input int tag);
    int ring;
    ring = ring_first;
    for (int i = 0; i < count; i++) begin
      word_t got;
      if (parsed.size() == 0) begin
        fail($sformatf("carrier %0d word %0d not written", carrier, first + i));
        return;
      end
      got = parsed.pop_front();
      if (got.carrier != 4'(carrier) || got.word != 16'(first + i) || got.ring != 9'(ring)
          || got.data !== pattern(carrier, first + i, tag)) begin
        fail($sformatf("written carrier %0d word %0d ring %0d, expected carrier %0d word %0d ring %0d",
                       got.carrier, got.word, got.ring, carrier, first + i, ring));
      end
      ring = (ring + 1) % 336;
    end
  endtask

  // Send words first to first + count - 1 through the parser, in frames of up to 256 words
  task automatic send_words(input int carrier, input int first, input int count, input int tag);
    for (int w = first; w < first + count; w += 256) begin
      send_frame(carrier, stamp_of(carrier, w), w, (first + count - w < 256) ? first + count - w : 256, tag);
    end
    expect_parsed(carrier, first, count, first % 336, tag);
    gaps.delete();
    stamps.delete();
  endtask

  // Read words first to last - 1, each with one status, from both pipelines in turn
  task automatic expect_words(input int carrier, input int first, input int last, input logic [1:0] status,
                              input int tag);
    for (int w = first; w < last; w++) begin
      read_word(w % 2, carrier, w, w % 336, status, (status == 2'd0) ? pattern(carrier, w, tag) : 64'd0);
    end
  endtask

  task automatic expect_counts(input int good, input int error, input int stamp_error, input string label);
    if (good_count != good || error_count != error || ts_error_count != stamp_error) begin
      fail($sformatf("%s: good %0d error %0d ts_error %0d, expected %0d %0d %0d", label, good_count, error_count,
                     ts_error_count, good, error, stamp_error));
    end
  endtask

  task automatic expect_none_parsed(input string label);
    if (parsed.size() != 0) begin
      fail($sformatf("%s: %0d words written, expected none", label, parsed.size()));
      parsed.delete();
    end
  endtask

  // Blocking reads of one bank from both pipelines
  logic             block_bank = 1'b0;
  logic [PIPES-1:0] block_pipes = '1;
  int               block_carrier = 0;
  int               block_word = 4;

  task automatic block_reads();
    while (block_bank) begin
      for (int p = 0; p < PIPES; p++) begin
        if (rd_slot[p] && block_pipes[p]) begin
          rd_valid[p] = 1'b1;
          choose(p, block_carrier, block_word, block_word);
          expected_reads[p].push_back({4'(block_carrier), 16'(block_word), 2'd3, 64'd0, 1'b0});
        end
      end
      tick();
      rd_valid = rd_valid & ~block_pipes;
      rd_chosen = rd_chosen & ~block_pipes;
    end
  endtask

  logic parser_done = 1'b0;
  int   first_queued;
  int   chooser;

  // Parser tests
  initial begin
    for (int c = 0; c < 12; c++) begin
      late_count[c] = 0;
      overrun_count[c] = 0;
      base_time[64*c +: 64] = 64'h0000_0123_4500_0000 + 64'(c) * 64'h1_0000_0000;
    end
    $display("unit test with PIPES = %0d", PIPES);
    rst_n = 1'b0;
    tick(3);
    rst_n = 1'b1;
    tick(2);

    $display("test: frame parse");
    start_carriers(12'b0000_0010_1000);
    send_frame(3, stamp_of(3, 0), 0, 4, 1);
    expect_parsed(3, 0, 4, 0, 1);
    if (stamps.size() != 1 || stamps[0].data != stamp_of(3, 0) || stamps[0].carrier != 4'd3) begin
      fail("timestamp of the first frame not handed on");
    end
    stamps.delete();
    expect_counts(1, 0, 0, "first frame");

    $display("test: gap of five words");
    send_frame(3, stamp_of(3, 9), 9, 3, 2);
    expect_parsed(3, 9, 3, 9, 2);
    if (gaps.size() != 1 || gaps[0].carrier != 4'd3 || gaps[0].word != 16'd4 || gaps[0].data[15:0] != 16'd9) begin
      fail("gap [4, 9) not sent");
    end
    gaps.delete();
    if (stamps.size() != 1 || stamps[0].data != stamp_of(3, 9)) begin
      fail("timestamp of the gap frame not handed on");
    end
    stamps.delete();
    expect_counts(2, 0, 0, "gap frame");

    $display("test: bad header type, bad carrier, bad count");
    send_sof();
    send_header(3, 4, 4'hB);
    column(stamp_of(3, 12), 8'h00);
    send_samples(3, 12, 4, 3);
    send_eof();
    tick(2);
    send_sof();
    send_header(12, 4);
    column(stamp_of(3, 12), 8'h00);
    send_eof();
    tick(2);
    send_sof();
    send_header(3, 257);
    column(stamp_of(3, 12), 8'h00);
    send_eof();
    tick(2);
    expect_none_parsed("bad headers");
    expect_counts(2, 3, 0, "bad headers");

    $display("test: timestamp errors");
    send_frame(3, stamp_of(3, 12) + 64'd5, 12, 2, 4);
    send_frame(3, stamp_of(3, 11), 12, 2, 4);
    send_frame(3, stamp_of(3, 12 + 336), 12, 2, 4);
    expect_none_parsed("timestamp errors");
    if (stamps.size() != 0) begin
      fail("timestamp of a rejected frame handed on");
      stamps.delete();
    end
    expect_counts(2, 3, 3, "timestamp errors");
    send_frame(3, stamp_of(3, 12), 12, 2, 5);
    expect_parsed(3, 12, 2, 12, 5);
    stamps.delete();
    expect_counts(3, 3, 3, "after timestamp errors");

    $display("test: disabled carrier");
    send_frame(7, stamp_of(7, 0), 0, 3, 6);
    expect_none_parsed("disabled carrier");
    expect_counts(3, 3, 3, "disabled carrier");

    $display("test: early and late EOF, mixed column, SOF inside, flush");
    send_sof();
    send_header(3, 4);
    column(stamp_of(3, 14), 8'h00);
    send_samples(3, 14, 2, 7);
    send_eof();
    tick(2);
    expect_parsed(3, 14, 2, 14, 7);
    send_sof();
    send_header(3, 2);
    column(stamp_of(3, 16), 8'h00);
    send_samples(3, 16, 3, 8);
    send_eof();
    tick(2);
    expect_parsed(3, 16, 2, 16, 8);
    expect_counts(3, 5, 3, "early and late EOF");
    send_sof();
    send_header(3, 4);
    column(stamp_of(3, 18), 8'h00);
    send_samples(3, 18, 1, 9);
    column({16'h1234, 16'h1234, 16'hFBFB, 16'h1234}, 8'b0000_1100);
    send_samples(3, 19, 3, 9);
    send_eof();
    tick(2);
    expect_parsed(3, 18, 1, 18, 9);
    expect_counts(3, 6, 3, "mixed column");
    send_sof();
    send_header(3, 4);
    column(stamp_of(3, 19), 8'h00);
    send_samples(3, 19, 1, 10);
    send_frame(3, stamp_of(3, 20), 20, 2, 11);
    expect_parsed(3, 19, 1, 19, 10);
    expect_parsed(3, 20, 2, 20, 11);
    expect_counts(4, 7, 3, "SOF inside a frame");
    send_sof();
    send_header(3, 4);
    column(stamp_of(3, 22), 8'h00);
    send_samples(3, 22, 2, 12);
    flush = 1'b1;
    tick();
    flush = 1'b0;
    send_samples(3, 24, 2, 12);
    send_eof();
    tick(2);
    expect_parsed(3, 22, 2, 22, 12);
    expect_counts(4, 8, 3, "flush");
    stamps.delete();

    $display("test: ring wrap at 336");
    send_frame(5, stamp_of(5, 330), 330, 10, 13);
    expect_parsed(5, 330, 10, 330, 13);
    send_frame(5, stamp_of(5, 340 + 333), 340 + 333, 4, 14);
    expect_parsed(5, 340 + 333, 4, (340 + 333) % 336, 14);
    if (gaps.size() != 2 || gaps[0].word != 16'd0 || gaps[0].data[15:0] != 16'd330
        || gaps[1].word != 16'd340 || gaps[1].data[15:0] != 16'd673) begin
      fail("ring-wrap gaps wrong");
    end
    gaps.delete();
    stamps.delete();
    expect_counts(6, 8, 3, "ring wrap");
    drain();
    parser_done = 1'b1;
  end

  // Window buffer tests, after the parser tests
  // They run in a process of their own because the simulator splits an oversized initial block into
  // functions and can lose the state of a fork at the split.
  initial begin
    wait (parser_done);

    $display("test: writes and reads through the banks with slot conflicts");
    direct = 1'b1;
    start_carriers(12'b0000_0000_0011);
    fork
      begin
        for (int w = 0; w < 24; w++) begin
          direct_write(0, w, w, pattern(0, w, 20));
          direct_write(1, w, w, pattern(1, w, 20));
        end
      end
      begin
        for (int i = 0; i < 20; i++) begin
          if (i % 4 == 3) begin
            choose_word(0, 1, 3, 3);
          end else begin
            read_word(0, 1, 3, 3, 2'd3, 64'd0, 1'b0);
          end
          read_word(1, 0, 4, 4, 2'd3, 64'd0, 1'b0);
        end
      end
    join
    drain();
    for (int w = 0; w < 24; w++) begin
      read_word(w % 2, 0, w, w, 2'd0, pattern(0, w, 20));
      read_word((w + 1) % 2, 1, w, w, 2'd0, pattern(1, w, 20));
    end
    read_word(0, 0, 24, 24, 2'd1, 64'd0);
    drain();
    if (blocked_cycles == 0) begin
      fail("no write was ever blocked by a read");
    end
    $display("  %0d cycles with a blocked queue entry, %0d of them beside a bank chosen without a read", blocked_cycles,
             chosen_held_cycles);

    // A read waits only for its own queued word: word 11 issues ahead of word 10, and its read returns it as
    // valid while word 10 still waits in the queue
    $display("test: read of a word written ahead of an older queued word of its carrier");
    start_carriers(12'b0000_0000_0100);
    direct_write(2, 10, 10, pattern(2, 10, 30));
    direct_write(2, 11, 11, pattern(2, 11, 30));
    drain();
    start_carriers(12'b1000_0000_0100);
    bank_writes.delete();
    bank_write_cycle.delete();
    block_pipes = ~PIPES'(1);
    block_bank = 1'b1;
    fork
      block_reads();
      begin
        for (int i = 0; i < 6; i++) begin
          read_word(0, 0, 4, 4, 2'd3, 64'd0, 1'b0);
        end
        read_word(0, 2, 10, 10, 2'd1, 64'd0);
        read_word(0, 2, 11, 11, 2'd0, pattern(2, 11, 31));
        if (!word_queued(2, 10)) begin
          fail("word 10 left the queue before the read of word 11");
        end
        block_bank = 1'b0;
      end
      begin
        tick();

        // Queue an older word of bank 4 ahead of word 10
        // It takes the grant in the cycle of word 11's read request, so word 10 is still queued when that
        // read's status is decided.
        direct_write(11, 1, 1, pattern(11, 1, 31));
        direct_write(2, 10, 10, pattern(2, 10, 31));
        direct_write(2, 11, 11, pattern(2, 11, 31));
      end
    join
    block_pipes = '1;
    drain();
    if (bank_writes.size() != 3 || bank_writes[0] != 5 * 512 + row_of(2, 11) || bank_writes[1] != 4 * 512 + row_of(11, 1)
        || bank_writes[2] != 4 * 512 + row_of(2, 10)) begin
      fail("words 10 and 11 were not written out of order");
    end
    read_word(0, 2, 10, 10, 2'd0, pattern(2, 10, 31));
    read_word(1, 2, 11, 11, 2'd0, pattern(2, 11, 31));
    drain();

    $display("test: write issued the cycle before a read of its bank");
    start_carriers(12'b0000_1000_0000);
    direct_write(7, 21, 21, pattern(7, 21, 90));
    drain();
    start_carriers(12'b0000_1000_0000);
    for (int w = 13; w < 21; w++) begin
      direct_write(7, w, w, pattern(7, w, 91));
    end
    drain();
    bank_writes.delete();
    bank_write_cycle.delete();

    // Queue word 21 (bank 4) behind a cycle with no read request
    direct_write(7, 21, 21, pattern(7, 21, 91));
    tick();
    first_queued = cycle;

    // Request bank 4, then bank 3
    // Word 21 must wait in its first cycle in the queue, although no bank is read then, and issue in the
    // next, while bank 4 is read.
    read_now(7, 13, 2'd0, pattern(7, 13, 91));
    read_now(7, 20, 2'd0, pattern(7, 20, 91));

    // Read word 21 while it stands in its write register
    read_now(7, 21, 2'd0, pattern(7, 21, 91));
    drain();
    if (bank_writes.size() != 1 || bank_writes[0] != 4 * 512 + row_of(7, 21)) begin
      fail("word 21 not written once at its row");
    end else if (bank_write_cycle[0] != first_queued + 2) begin
      fail($sformatf("word 21 written in cycle %0d, expected %0d", bank_write_cycle[0], first_queued + 2));
    end

    // Read back both words of bank 4
    read_word(1, 7, 13, 13, 2'd0, pattern(7, 13, 91));
    read_word(0, 7, 21, 21, 2'd0, pattern(7, 21, 91));
    drain();
    bank_writes.delete();
    bank_write_cycle.delete();

    $display("test: grant against the chosen carrier");

    // Queue word 29 (bank 4) at carrier 7's FP and choose it in its first cycle in the queue
    // The chosen word is not ready while it waits, so its bank stays open and word 29 issues at once.
    set_pointer(7, 29, 13);
    direct_write(7, 29, 29, pattern(7, 29, 92));
    tick();
    first_queued = cycle;
    chooser = slot_owner();
    choose(chooser, 7, 29, 29);
    tick();
    rd_chosen[chooser] = 1'b0;
    drain();
    if (bank_writes.size() != 1 || bank_writes[0] != 4 * 512 + row_of(7, 29)) begin
      fail("word 29 not written once at its row");
    end else if (bank_write_cycle[0] != first_queued + 1) begin
      fail($sformatf("word 29 written in cycle %0d, expected %0d", bank_write_cycle[0], first_queued + 1));
    end
    bank_writes.delete();
    bank_write_cycle.delete();

    // Queue word 37 (bank 4) and choose word 29, now ready, in its first cycle in the queue without a read
    // Word 37 must wait for the chosen bank in that cycle, though the bank is not read, and issue in the next,
    // whose slot another pipeline owns.
    direct_write(7, 37, 37, pattern(7, 37, 92));
    tick();
    first_queued = cycle;
    chooser = slot_owner();
    choose(chooser, 7, 29, 29);
    tick(2);
    rd_chosen[chooser] = 1'b0;
    drain();
    if (bank_writes.size() != 1 || bank_writes[0] != 4 * 512 + row_of(7, 37)) begin
      fail("word 37 not written once at its row");
    end else if (bank_write_cycle[0] != first_queued + 2) begin
      fail($sformatf("word 37 written in cycle %0d, expected %0d", bank_write_cycle[0], first_queued + 2));
    end
    read_now(7, 29, 2'd0, pattern(7, 29, 92));
    read_now(7, 37, 2'd0, pattern(7, 37, 92));
    drain();
    bank_writes.delete();
    bank_write_cycle.delete();

    $display("test: retries of an unwritten word leave its bank to writes");

    // Retry carrier 7's word 45 (bank 4) in every slot while words 45 and 53 (bank 4) arrive
    // Neither word may wait for the retries.
    set_pointer(7, 45, 29);
    block_carrier = 7;
    block_word = 45;
    block_bank = 1'b1;
    fork
      block_reads();
      begin
        tick(6);
        direct_write(7, 45, 45, pattern(7, 45, 93));
        first_queued = cycle + 1;
        direct_write(7, 53, 53, pattern(7, 53, 93));
        tick(8);
        block_bank = 1'b0;
      end
    join
    drain();
    if (bank_writes.size() != 2 || bank_writes[0] != 4 * 512 + row_of(7, 45)
        || bank_writes[1] != 4 * 512 + row_of(7, 53)) begin
      fail("words 45 and 53 not written once each at their rows");
    end else if (bank_write_cycle[0] != first_queued + 1 || bank_write_cycle[1] != first_queued + 2) begin
      fail($sformatf("words 45 and 53 written in cycles %0d and %0d, expected %0d and %0d", bank_write_cycle[0],
                     bank_write_cycle[1], first_queued + 1, first_queued + 2));
    end
    read_now(7, 45, 2'd0, pattern(7, 45, 93));
    read_now(7, 53, 2'd0, pattern(7, 53, 93));
    block_carrier = 0;
    block_word = 4;
    drain();

    $display("test: late and overrun words");
    start_carriers(12'b0000_0001_0000);
    set_pointer(4, 100, 100);
    tick();
    direct_write(4, 50, 50, pattern(4, 50, 40));
    direct_write(4, 100, 100, pattern(4, 100, 40));
    drain();

    // Read the late word again after FP moves back to it, while WP still lies within a ring of it
    move_pointers(4, 50, 50, 1'b1);
    read_word(0, 4, 50, 50, 2'd0, pattern(4, 50, 40));
    set_pointer(4, 100, 100);
    drain();

    // Queue KP + 335 and drop KP + 336 as an overrun
    direct_write(4, 435, 435 % 336, pattern(4, 435, 40));
    direct_write(4, 436, 436 % 336, pattern(4, 436, 40));
    drain();
    if (late_count[4] != 1 || overrun_count[4] != 1) begin
      fail($sformatf("late %0d overrun %0d, expected 1 and 1", late_count[4], overrun_count[4]));
    end
    read_word(0, 4, 100, 100, 2'd0, pattern(4, 100, 40));
    read_word(1, 4, 435, 435 % 336, 2'd0, pattern(4, 435, 40));
    read_word(0, 4, 436, 436 % 336, 2'd2, 64'd0);
    read_word(1, 4, 437, 437 % 336, 2'd1, 64'd0);
    drain();

    $display("test: word behind FP before the first release");
    releasing[4] = 1'b0;
    tick();
    direct_write(4, 60, 60, pattern(4, 60, 42));
    drain();
    if (late_count[4] != 1) begin
      fail($sformatf("late %0d before the first release, expected 1", late_count[4]));
    end
    set_pointer(4, 60, 60);
    tick(2);
    read_word(0, 4, 60, 60, 2'd0, pattern(4, 60, 42));
    set_pointer(4, 100, 100);
    releasing[4] = 1'b1;
    drain();

    $display("test: word that FP passes in the queue");
    bank_writes.delete();
    block_bank = 1'b1;
    fork
      block_reads();
      begin
        tick(3);
        direct_write(4, 120, 120, pattern(4, 120, 41));
        tick(4);
        set_pointer(4, 121, 100);
        tick(4);
        block_bank = 1'b0;
      end
    join
    drain();
    if (late_count[4] != 1) begin
      fail($sformatf("late %0d, expected 1", late_count[4]));
    end
    begin
      bit written;
      written = 1'b0;
      foreach (bank_writes[i]) begin
        if (bank_writes[i] == bank_of(4, 120) * 512 + row_of(4, 120)) begin
          written = 1'b1;
        end
      end
      if (!written) begin
        fail("word passed by FP in the queue not written");
      end
    end
    set_pointer(4, 120, 100);
    tick(2);
    read_word(0, 4, 120, 120, 2'd0, pattern(4, 120, 41));
    set_pointer(4, 121, 100);
    drain();

    $display("test: full queue");
    start_carriers(12'b0000_0100_0000);
    block_bank = 1'b1;
    fork
      block_reads();
      begin
        tick(3);
        for (int i = 0; i < 9; i++) begin
          direct_write(6, 6 + 8 * i, 6 + 8 * i, pattern(6, 6 + 8 * i, 50));
        end
        tick(4);
        if (!u_buffer.u_queue.full) begin
          fail("queue not full");
        end
        block_bank = 1'b0;
      end
    join
    drain();
    if (queue_overrun_count != 1) begin
      fail($sformatf("queue overruns %0d, expected 1", queue_overrun_count));
    end
    read_word(0, 6, 62, 62, 2'd0, pattern(6, 62, 50));
    read_word(0, 6, 70, 70, 2'd2, 64'd0);
    drain();

    $display("test: oldest entry issues first");
    start_carriers(12'b0100_0000_0000);
    bank_writes.delete();
    block_bank = 1'b1;
    fork
      block_reads();
      begin
        tick(3);
        direct_write(10, 3, 3, pattern(10, 3, 55));
        direct_write(10, 10, 10, pattern(10, 10, 55));
        direct_write(10, 18, 18, pattern(10, 18, 55));
        tick(4);
        block_bank = 1'b0;
      end
    join
    drain();
    if (bank_writes.size() != 3 || bank_writes[0] != 5 * 512 + row_of(10, 3) || bank_writes[1] != 4 * 512 + row_of(10, 10)
        || bank_writes[2] != 4 * 512 + row_of(10, 18)) begin
      fail("queue did not issue its oldest eligible entry first");
    end

    $display("test: gap after a frame aborted at word 120");
    direct = 1'b0;
    start_carriers(12'b0001_0000_0000);
    send_frame(8, stamp_of(8, 0), 0, 50, 60);
    send_frame(8, stamp_of(8, 50), 50, 50, 60);
    send_sof();
    send_header(8, 50);
    column(stamp_of(8, 100), 8'h00);
    send_samples(8, 100, 20, 60);
    column({4{16'h7C7C}}, 8'hFF);
    send_samples(8, 120, 30, 60);
    send_eof();
    tick(2);
    send_frame(8, stamp_of(8, 150), 150, 10, 61);
    drain();
    expect_parsed(8, 0, 120, 0, 60);
    expect_parsed(8, 150, 10, 150, 61);
    if (gaps.size() != 1 || gaps[0].carrier != 4'd8 || gaps[0].word != 16'd120 || gaps[0].data[15:0] != 16'd150) begin
      fail("gap [120, 150) not sent");
    end
    gaps.delete();
    for (int w = 100; w < 160; w++) begin
      if (w < 120) begin
        read_word(w % 2, 8, w, w, 2'd0, pattern(8, w, 60));
      end else if (w < 150) begin
        read_word(w % 2, 8, w, w, 2'd2, 64'd0);
      end else begin
        read_word(w % 2, 8, w, w, 2'd0, pattern(8, w, 61));
      end
    end
    read_word(0, 8, 160, 160, 2'd1, 64'd0);
    drain();

    $display("test: second gap merges with the open record");
    start_carriers(12'b0010_0000_0000);
    send_frame(9, stamp_of(9, 0), 0, 10, 70);
    send_frame(9, stamp_of(9, 20), 20, 10, 70);
    send_frame(9, stamp_of(9, 40), 40, 5, 70);
    drain();
    expect_parsed(9, 0, 10, 0, 70);
    expect_parsed(9, 20, 10, 20, 70);
    expect_parsed(9, 40, 5, 40, 70);
    gaps.delete();
    stamps.delete();
    for (int w = 0; w < 46; w++) begin
      if (w < 10) begin
        read_word(w % 2, 9, w, w, 2'd0, pattern(9, w, 70));
      end else if (w < 40) begin
        read_word(w % 2, 9, w, w, 2'd2, 64'd0);
      end else if (w < 45) begin
        read_word(w % 2, 9, w, w, 2'd0, pattern(9, w, 70));
      end else begin
        read_word(w % 2, 9, w, w, 2'd1, 64'd0);
      end
    end
    drain();

    $display("test: gap record kept after KP passes it");
    set_pointer(8, 150, 150);
    tick(2);
    move_pointers(8, 125, 125, 1'b1);
    expect_words(8, 116, 120, 2'd0, 60);
    expect_words(8, 120, 150, 2'd2, 60);
    expect_words(8, 150, 154, 2'd0, 61);
    drain();

    // Carriers 0, 1 and 2 each have a gap [20, 30) that KP passes, and then a gap [60, 70)
    $display("test: gap after KP has passed the record starts one of its own");
    start_carriers(12'b0000_0000_0111);
    for (int c = 0; c < 3; c++) begin
      send_words(c, 0, 20, 80);
      send_words(c, 30, 30, 80);
      set_pointer(c, 40, 40);
    end
    tick(2);

    // Move carrier 2 back below the first record, which then merges with the next gap
    move_pointers(2, 25, 25, 1'b1);
    for (int c = 0; c < 3; c++) begin
      send_words(c, 70, 10, 81);
    end
    drain();
    expect_words(0, 40, 60, 2'd0, 80);
    expect_words(0, 60, 70, 2'd2, 80);
    expect_words(0, 70, 80, 2'd0, 81);

    $display("test: gap after KP moved back below a kept record merges with it");
    expect_words(2, 16, 20, 2'd0, 80);
    expect_words(2, 20, 70, 2'd2, 80);
    expect_words(2, 70, 74, 2'd0, 81);
    drain();

    // No move is signalled, so only KP passing the second record can have put it in floor form
    $display("test: second record in floor form once KP passes it");
    set_pointer(0, 75, 75);
    tick(2);
    set_pointer(0, 25, 25);
    tick(2);
    expect_words(0, 16, 70, 2'd2, 80);
    expect_words(0, 70, 80, 2'd0, 81);
    drain();

    $display("test: second record in floor form after a move backwards while KP is below it");
    expect_words(1, 40, 44, 2'd0, 80);
    move_pointers(1, 25, 25, 1'b1);
    expect_words(1, 16, 70, 2'd2, 80);
    expect_words(1, 70, 80, 2'd0, 81);
    drain();

    // Words 352 to 355 take ring indexes 16 to 19 from words 16 to 19
    $display("test: word below WP - 336 reads as gap");
    start_carriers(12'b0000_0000_1000);
    send_words(3, 0, 200, 82);
    set_pointer(3, 100, 100);
    send_words(3, 200, 156, 82);
    drain();
    move_pointers(3, 16, 16, 1'b1);
    expect_words(3, 16, 20, 2'd2, 82);
    expect_words(3, 20, 24, 2'd0, 82);
    expect_words(3, 352, 356, 2'd0, 82);
    drain();

    // Carrier 5 queues words up to 355, which takes WP to GAP_HI + 336 = 356 and empties the record [10, 20).
    // Carrier 6 stops one word short, so its record is kept and the next gap notes an older gap below it.
    $display("test: gap record empties when WP reaches GAP_HI + 336");
    start_carriers(12'b0000_0110_0000);
    for (int c = 5; c < 7; c++) begin
      send_words(c, 0, 10, 83);
      send_words(c, 20, 10, 83);
      set_pointer(c, 30, 30);
      send_words(c, 30, (c == 5) ? 326 : 325, 83);
      set_pointer(c, 50, 50);
      send_words(c, 360, 10, 84);
      set_pointer(c, 370, 370);
    end
    tick(2);
    move_pointers(5, 350, 350, 1'b1);
    move_pointers(6, 350, 350, 1'b1);
    expect_words(5, 350, 356, 2'd0, 83);
    expect_words(5, 356, 360, 2'd2, 83);
    expect_words(5, 360, 364, 2'd0, 84);
    expect_words(6, 350, 360, 2'd2, 83);
    expect_words(6, 360, 364, 2'd0, 84);
    drain();

    // Words 400 to 435 take WP to 436 = KP + 336, and word 436 is then an overrun
    $display("test: overrun leaves WP");
    direct = 1'b1;
    start_carriers(12'b0000_1000_0000);
    set_pointer(7, 100, 100);
    tick();
    for (int w = 400; w < 437; w++) begin
      direct_write(7, w, w % 336, pattern(7, w, 85));
    end
    drain();
    if (overrun_count[7] != 1) begin
      fail($sformatf("carrier 7: %0d overruns, expected 1", overrun_count[7]));
    end
    if (u_buffer.next_word[7] != 16'd436) begin
      fail($sformatf("carrier 7: WP %0d after the overrun of word 436, expected 436", u_buffer.next_word[7]));
    end
    read_word(0, 7, 99, 99, 2'd2, 64'd0);
    read_word(1, 7, 100, 100, 2'd0, 64'd0, 1'b0);
    read_word(0, 7, 435, 435 % 336, 2'd0, pattern(7, 435, 85));
    read_word(1, 7, 436, 436 % 336, 2'd2, 64'd0);
    drain();

    // Carriers 10 and 11 each drop word 436 as an overrun and keep that record once KP reaches 450. Carrier 10 then
    // drops word 786, skipping the words between, so its new record must note the older gap below it. Carrier 11's
    // kept record must stay plain, or its written words below the record would read as gap.
    $display("test: overrun after KP passed a kept record notes the older gap");
    start_carriers(12'b1100_0000_0000);

    // Drop word 436 on both carriers
    // Each drop arrives a cycle after its write, so wait for it before carrier 11 starts, while carrier 10's record
    // is still live.
    for (int c = 10; c < 12; c++) begin
      set_pointer(c, 100, 100);
      tick();
      for (int w = 400; w < 437; w++) begin
        direct_write(c, w, w % 336, pattern(c, w, 86));
      end
      drain();
    end

    // Queue words 437 to 459 and move KP past the record
    for (int c = 10; c < 12; c++) begin
      set_pointer(c, 437, 437);
      tick();
      for (int w = 437; w < 460; w++) begin
        direct_write(c, w, w % 336, pattern(c, w, 86));
      end
      set_pointer(c, 450, 450);
    end
    tick(2);

    // Drop word 786 on carrier 10
    direct_write(10, 786, 786 % 336, pattern(10, 786, 86));
    drain();
    if (overrun_count[10] != 2 || overrun_count[11] != 1) begin
      fail($sformatf("overruns %0d and %0d on carriers 10 and 11, expected 2 and 1", overrun_count[10],
                     overrun_count[11]));
    end

    // Check words below the new gap before any move
    expect_words(10, 440, 444, 2'd0, 86);
    expect_words(11, 430, 436, 2'd0, 86);
    expect_words(11, 436, 437, 2'd2, 86);
    expect_words(11, 437, 441, 2'd0, 86);
    drain();

    // Move carrier 10 back into the older gap, which puts the new record in floor form
    move_pointers(10, 436, 436, 1'b1);
    expect_words(10, 436, 441, 2'd2, 86);
    expect_words(10, 455, 460, 2'd2, 86);
    expect_words(10, 786, 787, 2'd2, 86);
    expect_words(10, 787, 788, 2'd1, 86);

    // Check that carrier 11 still reads the words below and above its own record
    expect_words(11, 430, 436, 2'd0, 86);
    expect_words(11, 455, 460, 2'd0, 86);
    drain();

    for (int p = 0; p < PIPES; p++) begin
      if (expected_reads[p].size() != 0) begin
        fail($sformatf("pipe %0d: %0d reads without a response", p, expected_reads[p].size()));
      end
    end
    if (parsed.size() != 0) begin
      fail($sformatf("%0d unexpected words written", parsed.size()));
    end
    $display("%0d reads checked", reads_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
