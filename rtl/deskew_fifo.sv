// Deskew lane FIFO
module deskew_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        write,
  input  logic [17:0] write_word,
  input  logic        write_align,
  input  logic        read,
  output logic        head_valid,
  output logic [17:0] head_word,
  output logic        head_align,
  output logic        full,
  input  logic        scan_en
);

  logic [17:0] storage [32];
  logic        storage_align [32];
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [5:0]  write_next;
  logic [5:0]  read_next;
  logic        last_word;

  // Store written words, clocking each entry only when it is written
  // Marking markers as they are written keeps the compare off the path from
  // the read pointer to the pop decision.
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        entry_clock;
    logic [17:0] entry_word;
    logic        entry_align;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_ptr[4:0] == 5'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word  <= write_word;
      entry_align <= write_align;
    end

    assign storage[entry]       = entry_word;
    assign storage_align[entry] = entry_align;
  end

  // Move the pointers
  assign write_next = flush ? 6'd0 : (write ? write_ptr + 6'd1 : write_ptr);
  assign read_next  = flush ? 6'd0 : (read ? read_ptr + 6'd1 : read_ptr);
  assign last_word  = (write_ptr == read_ptr + 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      head_valid <= 1'b0;
    end else begin
      write_ptr  <= write_next;
      read_ptr   <= read_next;
      head_valid <= !flush && (write || (head_valid && !(read && last_word)));
    end
  end

  // Show the head word
  assign full       = (write_ptr == {~read_ptr[5], read_ptr[4:0]});
  assign head_word  = storage[read_ptr[4:0]];
  assign head_align = head_valid && storage_align[read_ptr[4:0]];

endmodule
