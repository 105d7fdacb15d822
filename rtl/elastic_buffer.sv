// Lane elastic buffer
module elastic_buffer (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [17:0] wr_word,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [17:0] rd_word,
  output logic        rd_lane_reset,
  output logic        rd_overflow,
  output logic        rd_not_empty,
  input  logic        scan_en
);

  // Each reset is held for some cycles of its own domain after release, so
  // that the other domain always sees it and the pointer jump to zero has
  // settled in the synchronizers before either side reads it again. The lane
  // hold is short because the write side ignores full while it lasts.
  localparam logic [3:0] LANE_HOLD_LAST = 4'd9;
  localparam logic [3:0] CORE_HOLD_LAST = 4'd15;

  // Discard this many pops after an overflow, enough to empty a full buffer
  // of the words ahead of the dropped one
  localparam logic [4:0] DISCARD_WORDS = 5'd16;

  logic [17:0] storage [16];

  logic       wr_lane_up;
  logic [3:0] wr_hold;
  logic       wr_core_up;
  logic [4:0] wr_rd_ptr_gray;
  logic [3:0] wr_ptr_bin;
  logic [4:0] wr_ptr_gray;
  logic [4:0] wr_ptr_next;
  logic       wr_full;
  logic       wr_write;
  logic       wr_overflow;
  logic       wr_overflow_toggle;
  logic       wr_overflow_pending;
  logic       wr_overflow_ack;
  logic       wr_overflow_idle;
  logic       wr_overflow_send;

  logic        rd_core_up;
  logic [3:0]  rd_hold;
  logic        rd_lane_up;
  logic        rd_clear;
  logic [4:0]  rd_wr_ptr_sync;
  logic [4:0]  rd_wr_ptr_gray;
  logic [3:0]  rd_ptr_bin;
  logic [4:0]  rd_ptr_gray;
  logic [4:0]  rd_ptr_next;
  logic        rd_empty;
  logic        rd_pop;
  logic        rd_keep;
  logic [4:0]  rd_discard;
  logic        rd_overflow_sync;
  logic        rd_overflow_seen;
  logic        rd_overflow_edge;
  logic        stage_valid;
  logic [17:0] stage_word;

  // Hold the lane reset
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_hold    <= '0;
      wr_lane_up <= 1'b0;
    end else if (!wr_lane_up) begin
      wr_hold    <= wr_hold + 4'd1;
      wr_lane_up <= (wr_hold == LANE_HOLD_LAST);
    end
  end

  // The lane reset leaves this synchronizer alone, because the overflow toggle that it clears must keep its
  // value through a lane reset.
  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_core_up),
    .q     (wr_core_up)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray),
    .q     (wr_rd_ptr_gray)
  );

  // Write while the core is up
  // Until the lane hold ends the read pointer seen here may still be settling
  // from its jump to zero, so full is ignored. At most nine words arrive in
  // that time, and the core does not pop before it ends.
  assign wr_full     = (wr_ptr_gray == {~wr_rd_ptr_gray[4:3], wr_rd_ptr_gray[2:0]});
  assign wr_write    = wr_valid && wr_core_up && !(wr_full && wr_lane_up);
  assign wr_overflow = wr_valid && wr_core_up && wr_full && wr_lane_up;
  assign wr_ptr_next = {wr_ptr_gray[4], wr_ptr_bin} + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_bin  <= '0;
      wr_ptr_gray <= '0;
    end else if (!wr_core_up) begin
      wr_ptr_bin  <= '0;
      wr_ptr_gray <= '0;
    end else if (wr_write) begin
      wr_ptr_bin  <= wr_ptr_next[3:0];
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // Clock each entry only when it is written
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clock;
    logic [17:0] entry_word;

    assign entry_write = wr_write && wr_ptr_bin == 4'(entry);

    clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_write) begin
        entry_word <= wr_word;
      end
    end

    assign storage[entry] = entry_word;
  end

  // Signal overflows to the core
  // The toggle changes again only once the core has returned its last value,
  // so no overflow is lost while the core clock is slow or stopped. Overflows
  // in the meantime are merged into one.
  assign wr_overflow_idle = (wr_overflow_toggle == wr_overflow_ack);
  assign wr_overflow_send = (wr_overflow || wr_overflow_pending) && wr_overflow_idle;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_overflow_pending <= 1'b0;
    end else if (!wr_core_up) begin
      wr_overflow_pending <= 1'b0;
    end else if (wr_overflow_send) begin
      wr_overflow_pending <= 1'b0;
    end else if (wr_overflow) begin
      wr_overflow_pending <= 1'b1;
    end
  end

  // The toggle has no lane reset, because the core would count its clearing
  // as an overflow. It is cleared while the core is down instead, when the
  // core's hold hides the change.
  always_ff @(posedge wr_clk) begin
    if (!wr_core_up) begin
      wr_overflow_toggle <= 1'b0;
    end else if (wr_overflow_send) begin
      wr_overflow_toggle <= !wr_overflow_toggle;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_overflow_seen),
    .q     (wr_overflow_ack)
  );

  // Hold the core reset
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_hold    <= '0;
      rd_core_up <= 1'b0;
    end else if (!rd_core_up) begin
      rd_hold    <= rd_hold + 4'd1;
      rd_core_up <= (rd_hold == CORE_HOLD_LAST);
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_lane_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_lane_up),
    .q     (rd_lane_up)
  );

  // Clear the read side synchronously
  // The lane reset clears the write pointer at once, so the core can pop a
  // stale word before the synchronized reset arrives. The clear acts straight
  // from the synchronizer so that it reaches the output stages first.
  assign rd_clear      = !rd_core_up || !rd_lane_up;
  assign rd_lane_reset = rd_clear;

  sync_2ff #(
    .WIDTH (5)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray),
    .q     (rd_wr_ptr_sync)
  );

  // Delay the write pointer one more cycle
  // The cleared pointer and the lane reset can reach the core a cycle apart
  // besides resolving an edge apart. This stage keeps a stale pop early
  // enough for the clear to catch it in the output stages.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_wr_ptr_gray <= '0;
    end else begin
      rd_wr_ptr_gray <= rd_wr_ptr_sync;
    end
  end

  // Pop whenever not empty
  assign rd_empty    = (rd_ptr_gray == rd_wr_ptr_gray);
  assign rd_pop      = !rd_empty && !rd_clear;
  assign rd_ptr_next = {rd_ptr_gray[4], rd_ptr_bin} + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_bin  <= '0;
      rd_ptr_gray <= '0;
    end else if (rd_clear) begin
      rd_ptr_bin  <= '0;
      rd_ptr_gray <= '0;
    end else if (rd_pop) begin
      rd_ptr_bin  <= rd_ptr_next[3:0];
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // Detect overflows
  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_overflow_toggle),
    .q     (rd_overflow_sync)
  );

  assign rd_overflow_edge = rd_overflow_sync ^ rd_overflow_seen;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_overflow_seen <= 1'b0;
      rd_overflow      <= 1'b0;
    end else begin
      rd_overflow_seen <= rd_overflow_sync;
      rd_overflow      <= rd_overflow_edge && !rd_clear;
    end
  end

  // Discard the words ahead of a dropped one
  // The words before the gap would otherwise reach deskew after its flush
  // and could be aligned on.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_discard <= '0;
    end else if (rd_clear) begin
      rd_discard <= '0;
    end else if (rd_overflow_edge) begin
      rd_discard <= DISCARD_WORDS;
    end else if (rd_pop && (rd_discard != '0)) begin
      rd_discard <= rd_discard - 5'd1;
    end
  end

  assign rd_keep = rd_pop && (rd_discard == '0) && !rd_overflow_edge;

  // Register the popped word twice
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      stage_valid <= 1'b0;
      rd_valid    <= 1'b0;
    end else if (rd_clear) begin
      stage_valid <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      stage_valid <= rd_keep;
      rd_valid    <= stage_valid && !rd_overflow_edge;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      stage_word <= '0;
    end else if (rd_pop) begin
      stage_word <= storage[rd_ptr_bin];
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_word <= '0;
    end else if (stage_valid) begin
      rd_word <= stage_word;
    end
  end

  // Report a word on its way for the root gate
  assign rd_not_empty = !rd_empty || stage_valid || rd_valid || rd_overflow_edge;

endmodule
