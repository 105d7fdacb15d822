// Interpolator issue scheduler
module interp_scheduler #(
  parameter int SLOTS     = 6,
  parameter int SLOT_BITS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLOTS-1:0]            due,
  input  logic [SLOTS-1:0]            taps_ready,
  input  logic [SLOTS-1:0][7:0][31:0] samples,
  input  logic [SLOTS-1:0][2:0]       tap_phase,
  input  logic [SLOTS-1:0][15:0]      mu,
  input  logic [SLOTS-1:0][7:0]       phase_index,
  output logic [SLOTS-1:0]            grant,
  output logic                        issue_valid,
  output logic [SLOT_BITS-1:0]        issue_slot,
  output logic                        issue_underrun,
  output logic [3:0][31:0]            issue_taps,
  output logic [15:0]                 issue_mu,
  output logic [7:0]                  issue_phase
);

  // Lowest due slot wins
  assign grant = due & (~due + {{(SLOTS-1){1'b0}}, 1'b1});

  // Select the granted carrier
  logic [7:0][31:0]     chosen_samples;
  logic [2:0]           chosen_phase;
  logic                 chosen_ready;
  logic [15:0]          chosen_mu;
  logic [7:0]           chosen_index;
  logic [SLOT_BITS-1:0] chosen_slot;

  always_comb begin
    chosen_samples = '0;
    chosen_phase = '0;
    chosen_ready = 1'b0;
    chosen_mu = '0;
    chosen_index = '0;
    chosen_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      chosen_samples = chosen_samples | (samples[s] & {256{grant[s]}});
      chosen_phase = chosen_phase | (tap_phase[s] & {3{grant[s]}});
      chosen_ready = chosen_ready | (taps_ready[s] & grant[s]);
      chosen_mu = chosen_mu | (mu[s] & {16{grant[s]}});
      chosen_index = chosen_index | (phase_index[s] & {8{grant[s]}});
      chosen_slot = chosen_slot | (SLOT_BITS'(s) & {SLOT_BITS{grant[s]}});
    end
  end

  // Rotate the cache so that tap a is x(n-1)
  logic [3:0][31:0] chosen_taps;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      chosen_taps[j] = chosen_samples[chosen_phase + 3'(j)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot <= '0;
      issue_underrun <= 1'b0;
      issue_taps <= '0;
      issue_mu <= '0;
      issue_phase <= '0;
    end else if (|grant) begin
      issue_slot <= chosen_slot;
      issue_underrun <= ~chosen_ready;
      issue_taps <= chosen_taps;
      issue_mu <= chosen_mu;
      issue_phase <= chosen_index;
    end
  end

endmodule
