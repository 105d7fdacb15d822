// Lane deskew
module deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [71:0] in_word,
  input  logic [3:0]  lane_fault,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_k,
  output logic        aligned,
  output logic        flush,
  output logic        align_loss,
  output logic        overflow,
  output logic        busy,
  input  logic        scan_en
);

  localparam logic [17:0] ALIGN_WORD = {2'b11, 16'h7C7C};

  logic [3:0]  head_valid;
  logic [17:0] head_word [4];
  logic [3:0]  head_align;
  logic [3:0]  in_align;
  logic [3:0]  fifo_full;
  logic [3:0]  fifo_read;
  logic [3:0]  fifo_write;
  logic [3:0]  lane_overflow;
  logic [63:0] column_data;
  logic [7:0]  column_k;
  logic        column_ready;
  logic        align_found;
  logic        column_popped;
  logic        column_loss;
  logic        column_out;
  logic        flush_now;
  logic [4:0]  window_cycle;
  logic        window_start;
  logic        window_end;

  // Queue each lane
  // Words are written in the cycle they are presented, because the clock of
  // this unit may be gated off until the cycle before. A word that finds its
  // FIFO full is an overflow even if the head leaves in that cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign in_align[lane]      = (in_word[18*lane +: 18] == ALIGN_WORD);
    assign fifo_write[lane]    = in_valid[lane] && !fifo_full[lane];
    assign lane_overflow[lane] = in_valid[lane] && fifo_full[lane];

    assign fifo_read[lane] = aligned ? column_ready
                                     : ((head_valid[lane] && (!head_align[lane] || window_end)) || align_found);

    deskew_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .flush       (flush_now),
      .write       (fifo_write[lane]),
      .write_word  (in_word[18*lane +: 18]),
      .write_align (in_align[lane]),
      .read        (fifo_read[lane]),
      .head_valid  (head_valid[lane]),
      .head_word   (head_word[lane]),
      .head_align  (head_align[lane]),
      .full        (fifo_full[lane]),
      .scan_en     (scan_en)
    );

    assign column_data[16*lane +: 16] = head_word[lane][15:0];
    assign column_k[2*lane +: 2]      = head_word[lane][17:16];
  end

  // Classify the head column
  assign column_ready  = &head_valid;
  assign align_found   = !aligned && (&head_align);
  assign column_popped = aligned && column_ready;
  assign column_loss   = column_popped && (|head_align) && !(&head_align);
  assign column_out    = column_popped && !(|head_align);

  // Time the marker window
  // The window opens with the first ALIGN head and lasts 32 cycles, and the
  // count is zero while no window is open. When it closes without a full
  // ALIGN column, every ALIGN head is dropped. A marker whose copies on other
  // lanes were flushed is then not held for the next marker column, provided
  // that column reaches every FIFO head after the window.
  assign window_start = !aligned && (window_cycle == 5'd0) && (|head_align) && !align_found;
  assign window_end   = (window_cycle == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycle <= '0;
    end else if (flush_now || align_found || window_end) begin
      window_cycle <= '0;
    end else if (window_start || (window_cycle != 5'd0)) begin
      window_cycle <= window_cycle + 5'd1;
    end
  end

  // Flush on any fault
  // A mixed column flushes one cycle after it is popped, from the registered
  // loss, to keep the head multiplexers off the path to every pointer.
  // Leaving the aligned state at once stops any column in between.
  assign flush_now = align_loss || (|lane_overflow) || (|lane_fault);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (flush_now || column_loss) begin
      aligned <= 1'b0;
    end else if (align_found) begin
      aligned <= 1'b1;
    end
  end

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      flush      <= 1'b0;
      align_loss <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      out_valid  <= column_out && !flush_now;
      flush      <= flush_now;
      align_loss <= column_loss;
      overflow   <= |lane_overflow;
    end
  end

  // Clock the column register only when a column is popped
  // The gate stands open in reset so that these flops also reset on a clock
  // edge, as two-state simulation needs.
  logic column_clock;

  clock_gate u_column_gate (
    .clk     (clk),
    .enable  (column_popped || !rst_n),
    .scan_en (scan_en),
    .gclk    (column_clock)
  );

  always_ff @(posedge column_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_k    <= '0;
    end else begin
      out_data <= column_data;
      out_k    <= column_k;
    end
  end

  // Keep the root gate open while a word or a flush is pending
  assign busy = (|head_valid) || align_loss || flush;

endmodule
