// Interpolator sample fetch
module interp_fetch #(
  parameter int SLOTS      = 6,
  parameter int PIPE       = 0,
  parameter int PIPES      = 2,
  parameter int RD_LATENCY = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLOTS-1:0]       want,
  input  logic [SLOTS-1:0]       urgent,
  input  logic [SLOTS-1:0]       critical,
  input  logic [SLOTS-1:0]       starting,
  input  logic [SLOTS-1:0][15:0] fetch_ptr,
  input  logic [SLOTS-1:0][8:0]  fetch_ring,
  input  logic                   rd_slot,
  output logic                   rd_valid,
  output logic                   rd_chosen,
  output logic [3:0]             rd_carrier,
  output logic [15:0]            rd_word,
  output logic [8:0]             rd_ring,
  output logic [SLOTS-1:0]       fetch_issue,
  input  logic                   resp_valid,
  output logic [SLOTS-1:0]       resp_hit
);

  logic [SLOTS-1:0] choice;
  logic [SLOTS-1:0] choice_next;
  logic [SLOTS-1:0] last;
  logic [SLOTS-1:0] above_last;
  logic [SLOTS-1:0] want_critical;
  logic [SLOTS-1:0] want_urgent;
  logic [SLOTS-1:0] want_starting;
  logic [15:0]      word_next;
  logic [8:0]       ring_next;

  // First carrier of a group in turn from the slot after the last read
  function automatic logic [SLOTS-1:0] pick(input logic [SLOTS-1:0] group, input logic [SLOTS-1:0] above);
    logic [SLOTS-1:0] group_above;
    group_above = group & above;
    if (|group_above) begin
      return group_above & (~group_above + {{(SLOTS-1){1'b0}}, 1'b1});
    end
    return group & (~group + {{(SLOTS-1){1'b0}}, 1'b1});
  endfunction

  // Critical carriers first, then urgent ones, then those whose first sample is still to come, then the rest
  assign above_last = ~((last << 1) - {{(SLOTS-1){1'b0}}, 1'b1});
  assign want_critical = want & critical;
  assign want_urgent = want & urgent;
  assign want_starting = want & starting;

  always_comb begin
    if (|want_critical) begin
      choice_next = pick(want_critical, above_last);
    end else if (|want_urgent) begin
      choice_next = pick(want_urgent, above_last);
    end else if (|want_starting) begin
      choice_next = pick(want_starting, above_last);
    end else begin
      choice_next = pick(want, above_last);
    end
  end

  // Take the chosen carrier's word with the choice, and hold it while no carrier wants one
  always_comb begin
    word_next = '0;
    ring_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      word_next = word_next | (fetch_ptr[s] & {16{choice_next[s]}});
      ring_next = ring_next | (fetch_ring[s] & {9{choice_next[s]}});
    end
  end

  // Issue the choice of the previous cycle if its carrier still wants the word
  assign fetch_issue = choice & want & {SLOTS{rd_slot}};
  assign rd_valid = |fetch_issue;
  assign rd_chosen = |choice;

  always_comb begin
    rd_carrier = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rd_carrier = rd_carrier | (4'(s * PIPES + PIPE) & {4{choice[s]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice <= '0;
      last <= '0;
      rd_word <= '0;
      rd_ring <= '0;
    end else begin
      choice <= choice_next;
      if (|want) begin
        rd_word <= word_next;
        rd_ring <= ring_next;
      end
      if (rd_valid) begin
        last <= fetch_issue;
      end
    end
  end

  // Track each read until its response returns
  logic [RD_LATENCY-1:0][SLOTS-1:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending[0] <= fetch_issue;
      for (int k = 1; k < RD_LATENCY; k++) begin
        pending[k] <= pending[k-1];
      end
    end
  end

  assign resp_hit = pending[RD_LATENCY-1] & {SLOTS{resp_valid}};

endmodule
