// Window buffer write queue
module window_write_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      carrier_start,
  input  logic [16*12-1:0] fetch_ptr,
  input  logic             push,
  input  logic             push_late,
  input  logic [3:0]       push_carrier,
  input  logic [15:0]      push_word,
  input  logic [7:0]       push_bank,
  input  logic [8:0]       push_row,
  input  logic [63:0]      push_data,
  output logic             full,
  output logic             empty,
  input  logic [7:0]       blocked_bank,
  output logic [7:0]       write_bank,
  output logic [8:0]       write_row,
  output logic [63:0]      write_data,
  output logic [11:0]      late,
  input  logic [3:0]       probe_carrier,
  input  logic [15:0]      probe_word,
  output logic             probe_pending,
  output logic [11:0]      fetch_queued,
  input  logic             scan_en
);

  localparam int ENTRIES = 8;
  localparam int CARRIERS = 12;

  function automatic logic [11:0] carrier_hot(input logic [3:0] carrier);
    return 12'd1 << carrier;
  endfunction

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_live;
  logic [ENTRIES-1:0] entry_late;
  logic [3:0]         entry_carrier [ENTRIES];
  logic [15:0]        entry_word    [ENTRIES];
  logic [7:0]         entry_bank    [ENTRIES];
  logic [8:0]         entry_row     [ENTRIES];
  logic [63:0]        entry_data    [ENTRIES];
  logic [ENTRIES-1:0] entry_older   [ENTRIES];

  logic [15:0]        fetch_word [CARRIERS];
  logic [15:0]        entry_fetch [ENTRIES];
  logic [ENTRIES-1:0] entry_drop;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] probe_hit;
  logic [ENTRIES-1:0] at_fetch;
  logic               allocate;
  logic [11:0]        late_next;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_fetch
    assign fetch_word[c] = fetch_ptr[16*c +: 16];
  end

  assign full = &entry_valid;
  assign empty = ~|entry_valid;
  assign allocate = push & ~full;
  assign free_slot = ~entry_valid & (entry_valid + 8'd1);
  assign entry_drop = ~entry_live;

  // FP of each entry's carrier
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_fetch[e] = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (entry_carrier[e] == 4'(c)) begin
          entry_fetch[e] = fetch_word[c];
        end
      end
    end
  end

  // Pick the oldest entry whose bank is free in the next cycle, and find the word of the read
  // A read waits only for its own word, because a late word can wait for the bank that its carrier's reads
  // keep taking.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign eligible[e] = entry_valid[e] & (entry_drop[e] | ~|(entry_bank[e] & blocked_bank));
    assign grant[e] = eligible[e] & ~|(entry_older[e] & eligible);
    assign probe_hit[e] = entry_valid[e] & ~entry_drop[e] & (entry_carrier[e] == probe_carrier) & (entry_word[e] == probe_word);
    assign at_fetch[e] = entry_valid[e] & ~entry_drop[e] & (entry_word[e] == entry_fetch[e]);
  end

  assign probe_pending = |probe_hit;

  // Flag the carriers whose word at FP waits in the queue
  always_comb begin
    fetch_queued = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (at_fetch[e] && entry_carrier[e] == 4'(c)) begin
          fetch_queued[c] = 1'b1;
        end
      end
    end
  end

  // Drive the granted entry to the write registers
  always_comb begin
    write_bank = '0;
    write_row = '0;
    write_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_bank = write_bank | (entry_bank[e] & {8{grant[e] & ~entry_drop[e]}});
      write_row = write_row | (entry_row[e] & {9{grant[e]}});
      write_data = write_data | (entry_data[e] & {64{grant[e]}});
    end
  end

  // Count late words as they leave
  always_comb begin
    late_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (grant[e] && entry_live[e] && entry_late[e] && entry_carrier[e] == 4'(c)) begin
          late_next[c] = 1'b1;
        end
      end
    end
  end

  // Update entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_live <= '0;
      entry_late <= '0;
      late <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_older[e] <= '0;
      end
    end else begin
      late <= late_next;
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_slot[e]) begin
          entry_valid[e] <= 1'b1;
          entry_live[e] <= 1'b1;
          entry_late[e] <= push_late;
          entry_older[e] <= entry_valid & ~grant;
        end else begin
          if (grant[e]) begin
            entry_valid[e] <= 1'b0;
          end
          entry_live[e] <= entry_live[e] & ~|(carrier_start & carrier_hot(entry_carrier[e]));
          entry_older[e] <= entry_older[e] & ~(free_slot & {ENTRIES{allocate}});
        end
      end
    end
  end

  // Store the tag and payload, clocking each entry only when it is allocated
  // The tag gate stands open in reset so that its flops also reset on a clock
  // edge, as two-state simulation needs.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_store
    logic        store;
    logic        tag_clock;
    logic        payload_clock;
    logic [3:0]  carrier;
    logic [15:0] word;
    logic [7:0]  bank;
    logic [8:0]  row;
    logic [63:0] data;

    assign store = allocate && free_slot[e];

    clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (store || !rst_n),
      .scan_en (scan_en),
      .gclk    (tag_clock)
    );

    clock_gate u_payload_gate (
      .clk     (clk),
      .enable  (store),
      .scan_en (scan_en),
      .gclk    (payload_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
      if (!rst_n) begin
        carrier <= '0;
        word <= '0;
      end else begin
        carrier <= push_carrier;
        word <= push_word;
      end
    end

    always_ff @(posedge payload_clock) begin
      bank <= push_bank;
      row <= push_row;
      data <= push_data;
    end

    assign entry_carrier[e] = carrier;
    assign entry_word[e] = word;
    assign entry_bank[e] = bank;
    assign entry_row[e] = row;
    assign entry_data[e] = data;
  end

endmodule
