// Frame parser
module frame_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  input  logic [7:0]       in_k,
  input  logic             flush,
  input  logic [11:0]      carrier_enable,
  input  logic [11:0]      carrier_start,
  input  logic [64*12-1:0] base_time,
  output logic             wr_valid,
  output logic [3:0]       wr_carrier,
  output logic [15:0]      wr_word,
  output logic [8:0]       wr_ring,
  output logic [63:0]      wr_data,
  output logic             gap_valid,
  output logic [3:0]       gap_carrier,
  output logic [15:0]      gap_lo,
  output logic [15:0]      gap_hi,
  output logic             ts_valid,
  output logic [3:0]       ts_carrier,
  output logic [63:0]      ts_value,
  output logic             frame_good,
  output logic             frame_error,
  output logic             ts_error,
  output logic             busy,
  input  logic             scan_en
);

  localparam int CARRIERS = 12;
  localparam int RING_WORDS = 336;
  localparam logic [15:0] SOF_WORD = 16'hFBFB;
  localparam logic [15:0] EOF_WORD = 16'hFDFD;
  localparam logic [3:0]  HEADER_TYPE = 4'hA;

  function automatic logic [11:0] carrier_hot(input logic [3:0] carrier);
    return 12'd1 << carrier;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    STAMP,
    SAMPLES,
    TRAILER
  } state_t;

  // Column register
  logic        column_valid;
  logic        column_flush;
  logic [63:0] column_data;
  logic [7:0]  column_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_flush <= 1'b0;
      column_k <= '0;
    end else begin
      column_valid <= in_valid & ~flush;
      column_flush <= flush;
      column_k <= in_k;
    end
  end

  always_ff @(posedge clk) begin
    column_data <= in_data;
  end

  // Classify the column
  logic [3:0] lane_data;
  logic [3:0] lane_sof;
  logic [3:0] lane_eof;
  logic       all_data;
  logic       all_sof;
  logic       all_eof;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_data[lane] = (column_k[2*lane +: 2] == 2'b00);
    assign lane_sof[lane] = (column_k[2*lane +: 2] == 2'b11) && (column_data[16*lane +: 16] == SOF_WORD);
    assign lane_eof[lane] = (column_k[2*lane +: 2] == 2'b11) && (column_data[16*lane +: 16] == EOF_WORD);
  end

  assign all_data = &lane_data;
  assign all_sof = &lane_sof;
  assign all_eof = &lane_eof;

  // Per-carrier position
  logic [55:0] expected_time [CARRIERS];
  logic [15:0] next_word     [CARRIERS];
  logic [8:0]  next_ring     [CARRIERS];

  // Frame in progress
  state_t      state;
  logic [3:0]  work_carrier;
  logic [8:0]  work_count;
  logic [55:0] work_expected;
  logic [15:0] work_word;
  logic [8:0]  work_ring;
  logic        work_live;
  logic        live_now;

  assign live_now = work_live & |(carrier_enable & ~carrier_start & carrier_hot(work_carrier));

  // Check the carrier header
  logic [3:0]  header_carrier;
  logic [15:0] header_count;
  logic        header_valid;
  logic        header_enabled;

  assign header_carrier = column_data[3:0];
  assign header_count = column_data[31:16];
  assign header_valid = (column_data[15:12] == HEADER_TYPE) && (header_carrier < 4'd12) && (header_count != 16'd0) && (header_count <= 16'd256);
  assign header_enabled = |(carrier_enable & ~carrier_start & carrier_hot(header_carrier));

  // Position of the header's carrier
  logic [55:0] header_expected;
  logic [15:0] header_word;
  logic [8:0]  header_ring;

  always_comb begin
    header_expected = '0;
    header_word = '0;
    header_ring = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (header_carrier == 4'(c)) begin
        header_expected = expected_time[c];
        header_word = next_word[c];
        header_ring = next_ring[c];
      end
    end
  end

  // Compare the timestamp with the expected one
  logic [9:0]  stamp_low_difference;
  logic [8:0]  stamp_words;
  logic        stamp_aligned;
  logic [46:0] carry_needed;
  logic [46:0] carry_made;
  logic        stamp_high_next;
  logic        stamp_high_match;
  logic        stamp_within;
  logic        stamp_same;
  logic        stamp_skip;

  // The difference is below 336 words only when the upper 47 bits are equal, or are one apart with a
  // borrow from the low 9 bits. Both tests are made without a wide adder to keep this path short.
  assign stamp_low_difference = {1'b0, column_data[16:8]} - {1'b0, work_expected[8:0]};
  assign stamp_words = stamp_low_difference[8:0];
  assign stamp_aligned = (column_data[7:0] == 8'd0);

  // The upper stamp is the upper expected time plus one exactly when the carries that turn one into
  // the other are those of an increment.
  assign carry_needed = column_data[63:17] ^ work_expected[55:9];
  assign carry_made = {work_expected[54:9] & ~column_data[62:17], 1'b1};
  assign stamp_high_next = (carry_needed == carry_made);
  assign stamp_high_match = stamp_low_difference[9] ? stamp_high_next : (column_data[63:17] == work_expected[55:9]);
  assign stamp_within = stamp_aligned && stamp_high_match && (stamp_words < 9'(RING_WORDS));
  assign stamp_same = stamp_within && (stamp_words == 9'd0);
  assign stamp_skip = stamp_within && (stamp_words != 9'd0);

  // Step through the frame
  state_t state_next;
  logic   load_header;
  logic   accept_stamp;
  logic   reject_stamp;
  logic   take_sample;
  logic   complete;
  logic   abort;
  logic   in_body;
  logic   stamp_column;

  assign in_body = (state == STAMP) || (state == SAMPLES) || (state == TRAILER);
  assign stamp_column = (state == STAMP) && column_valid;

  always_comb begin
    state_next = state;
    load_header = 1'b0;
    accept_stamp = 1'b0;
    reject_stamp = 1'b0;
    take_sample = 1'b0;
    complete = 1'b0;
    abort = 1'b0;
    if (column_flush) begin
      abort = (state == HEADER) || (in_body && live_now);
      state_next = IDLE;
    end else if (in_body && !live_now) begin
      // The carrier was stopped, so the frame ends here without a count.
      if (column_valid && all_sof) begin
        state_next = HEADER;
      end else begin
        state_next = IDLE;
      end
    end else if (column_valid) begin
      case (state)
        IDLE: begin
          if (all_sof) begin
            state_next = HEADER;
          end
        end
        HEADER: begin
          if (!all_data) begin
            abort = 1'b1;
            state_next = all_sof ? HEADER : IDLE;
          end else if (!header_valid) begin
            abort = 1'b1;
            state_next = IDLE;
          end else if (!header_enabled) begin
            state_next = IDLE;
          end else begin
            load_header = 1'b1;
            state_next = STAMP;
          end
        end
        STAMP: begin
          if (!all_data) begin
            abort = 1'b1;
            state_next = all_sof ? HEADER : IDLE;
          end else if (stamp_same || stamp_skip) begin
            accept_stamp = 1'b1;
            state_next = SAMPLES;
          end else begin
            reject_stamp = 1'b1;
            state_next = IDLE;
          end
        end
        SAMPLES: begin
          if (!all_data) begin
            abort = 1'b1;
            state_next = all_sof ? HEADER : IDLE;
          end else begin
            take_sample = 1'b1;
            if (work_count == 9'd1) begin
              state_next = TRAILER;
            end
          end
        end
        TRAILER: begin
          if (all_eof) begin
            complete = 1'b1;
            state_next = IDLE;
          end else begin
            abort = 1'b1;
            state_next = all_sof ? HEADER : IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // Sample and gap stage
  logic        sample_valid;
  logic [63:0] sample_data;
  logic        skip_pending;
  logic [8:0]  skip_words;
  logic        advance;
  logic [8:0]  advance_words;
  logic [15:0] word_after;
  logic [9:0]  ring_sum;
  logic [8:0]  ring_after;
  logic [55:0] expected_after;

  assign advance = (sample_valid | skip_pending) & live_now;
  assign advance_words = skip_pending ? skip_words : 9'd1;
  assign word_after = work_word + {7'd0, advance_words};
  assign ring_sum = {1'b0, work_ring} + {1'b0, advance_words};
  assign ring_after = (ring_sum >= 10'(RING_WORDS)) ? 9'(ring_sum - 10'(RING_WORDS)) : ring_sum[8:0];
  assign expected_after = work_expected + {55'd0, sample_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      work_carrier <= '0;
      work_count <= '0;
      work_live <= 1'b0;
      sample_valid <= 1'b0;
      skip_pending <= 1'b0;
      skip_words <= '0;
    end else begin
      state <= state_next;
      sample_valid <= take_sample;
      skip_pending <= accept_stamp & stamp_skip;
      if (stamp_column) begin
        skip_words <= stamp_words;
      end
      if (load_header) begin
        work_carrier <= header_carrier;
        work_count <= header_count[8:0];
        work_live <= 1'b1;
      end else begin
        work_live <= live_now;
        if (take_sample) begin
          work_count <= work_count - 9'd1;
        end
      end
    end
  end

  // Gate the frame position registers with their loads
  // Both gates stand open in reset so that their flops also reset on a clock
  // edge, as two-state simulation needs.
  logic expected_clock;
  logic position_clock;

  clock_gate u_expected_gate (
    .clk     (clk),
    .enable  (load_header || stamp_column || advance || !rst_n),
    .scan_en (scan_en),
    .gclk    (expected_clock)
  );

  clock_gate u_position_gate (
    .clk     (clk),
    .enable  (load_header || advance || !rst_n),
    .scan_en (scan_en),
    .gclk    (position_clock)
  );

  // Take the stamp before it is checked. A rejected frame makes no advance, so the carrier's expected time
  // stays as it was.
  always_ff @(posedge expected_clock or negedge rst_n) begin
    if (!rst_n) begin
      work_expected <= '0;
    end else if (load_header) begin
      work_expected <= header_expected;
    end else if (stamp_column) begin
      work_expected <= column_data[63:8];
    end else begin
      work_expected <= expected_after;
    end
  end

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      work_word <= '0;
      work_ring <= '0;
    end else if (load_header) begin
      work_word <= header_word;
      work_ring <= header_ring;
    end else begin
      work_word <= word_after;
      work_ring <= ring_after;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= column_data;
  end

  // Keep each carrier's position, restarting it at BASE, behind a gate per carrier
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic        carrier_clock;
    logic [55:0] carrier_expected;
    logic [15:0] carrier_word;
    logic [8:0]  carrier_ring;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (carrier_start[c] || (advance && work_carrier == 4'(c))),
      .scan_en (scan_en),
      .gclk    (carrier_clock)
    );

    always_ff @(posedge carrier_clock) begin
      if (carrier_start[c]) begin
        carrier_expected <= base_time[64*c+8 +: 56];
        carrier_word <= '0;
        carrier_ring <= '0;
      end else begin
        carrier_expected <= expected_after;
        carrier_word <= word_after;
        carrier_ring <= ring_after;
      end
    end

    assign expected_time[c] = carrier_expected;
    assign next_word[c] = carrier_word;
    assign next_ring[c] = carrier_ring;
  end

  // Hand words, gaps and timestamps on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_carrier <= '0;
      wr_word <= '0;
      wr_ring <= '0;
      gap_valid <= 1'b0;
      gap_carrier <= '0;
      gap_lo <= '0;
      gap_hi <= '0;
      ts_valid <= 1'b0;
      ts_carrier <= '0;
      frame_good <= 1'b0;
      frame_error <= 1'b0;
      ts_error <= 1'b0;
    end else begin
      wr_valid <= sample_valid & live_now;
      wr_carrier <= work_carrier;
      wr_word <= work_word;
      wr_ring <= work_ring;
      gap_valid <= skip_pending & live_now;
      gap_carrier <= work_carrier;
      gap_lo <= work_word;
      gap_hi <= word_after;
      ts_valid <= accept_stamp;
      ts_carrier <= work_carrier;
      frame_good <= complete;
      frame_error <= abort;
      ts_error <= reject_stamp;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= sample_data;
  end

  // Take every stamp, rejected ones too, because ts_value is only read with ts_valid
  logic stamp_clock;

  clock_gate u_stamp_gate (
    .clk     (clk),
    .enable  (stamp_column),
    .scan_en (scan_en),
    .gclk    (stamp_clock)
  );

  always_ff @(posedge stamp_clock) begin
    ts_value <= column_data;
  end

  assign busy = (state != IDLE) | column_valid | column_flush | sample_valid | skip_pending | wr_valid | gap_valid
              | ts_valid | frame_good | frame_error | ts_error;

endmodule
