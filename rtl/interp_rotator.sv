// Interpolator phase rotator
module interp_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  load,
  input  logic [31:0] sample,
  input  logic [31:0] table_word,
  output logic [31:0] rotated
);

  localparam logic signed [32:0] HALF = 33'sd16384;

  // Register the table word again beside the products
  // The first register sits at the macro's pins, so the wire across to the
  // multipliers gets a cycle of its own.
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else if (load[0]) begin
      cosine <= table_word[31:16];
      sine <= table_word[15:0];
    end
  end

  // Products
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [31:0] i_cos;
  logic signed [31:0] q_sin;
  logic signed [31:0] i_sin;
  logic signed [31:0] q_cos;

  assign in_i = sample[31:16];
  assign in_q = sample[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cos <= '0;
      q_sin <= '0;
      i_sin <= '0;
      q_cos <= '0;
    end else if (load[1]) begin
      i_cos <= in_i * cosine;
      q_sin <= in_q * sine;
      i_sin <= in_i * sine;
      q_cos <= in_q * cosine;
    end
  end

  // Sums and rounding
  /* verilator lint_off UNUSEDSIGNAL */
  // The 15 fraction bits are dropped by the shift
  logic signed [32:0] i_sum;
  logic signed [32:0] q_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] i_round;
  logic [17:0] q_round;

  assign i_sum = 33'(i_cos) - 33'(q_sin) + HALF;
  assign q_sum = 33'(i_sin) + 33'(q_cos) + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_round <= '0;
      q_round <= '0;
    end else if (load[2]) begin
      i_round <= i_sum[32:15];
      q_round <= q_sum[32:15];
    end
  end

  // Saturation
  assign rotated[31:16] = saturate(i_round);
  assign rotated[15:0] = saturate(q_round);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic signed [17:0] number;
    number = value;
    if (number > 18'sd32767) begin
      return 16'h7fff;
    end
    if (number < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
