// Start position range check
module reg_start_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_valid,
  input  logic [3:0]       check_carrier,
  input  logic [64*12-1:0] base_time,
  input  logic [64*12-1:0] start_time,
  input  logic [48*12-1:0] delay,
  output logic [11:0]      start_ok,
  output logic             busy
);

  // 672 samples of 128 Tc, in units of 2^-16 Tc
  localparam logic [32:0] POSITION_LIMIT = 33'h1_5000_0000;

  // One sample period, which keeps the first tap at or after BASE
  localparam logic [32:0] POSITION_LEAST = 33'h0_0080_0000;

  logic               stage_valid;
  logic [3:0]         stage_carrier;
  logic signed [64:0] stage_difference;
  logic [47:0]        stage_delay;
  logic signed [64:0] selected_difference;
  logic [47:0]        selected_delay;
  logic signed [81:0] position;
  logic               position_ok;

  // Select the carrier and subtract its base
  always_comb begin
    selected_difference = '0;
    selected_delay = '0;
    for (int c = 0; c < 12; c++) begin
      if (check_carrier == 4'(c)) begin
        selected_difference = signed'({1'b0, start_time[64*c +: 64]}) - signed'({1'b0, base_time[64*c +: 64]});
        selected_delay = delay[48*c +: 48];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_carrier <= '0;
      stage_difference <= '0;
      stage_delay <= '0;
    end else begin
      stage_valid <= check_valid;
      if (check_valid) begin
        stage_carrier <= check_carrier;
        stage_difference <= selected_difference;
        stage_delay <= selected_delay;
      end
    end
  end

  // Take off the delay and compare against the ring length
  assign position = (82'(stage_difference) <<< 16) - signed'({34'd0, stage_delay});
  assign position_ok = (position[81:33] == '0) && (position[32:0] < POSITION_LIMIT) &&
                       (position[32:0] >= POSITION_LEAST);

  // Registers reset to zero give a start position of zero, which is refused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ok <= '0;
    end else if (stage_valid) begin
      start_ok[stage_carrier] <= position_ok;
    end
  end

  assign busy = check_valid || stage_valid;

endmodule
