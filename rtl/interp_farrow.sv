// Cubic Farrow interpolator
module interp_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  load,
  input  logic [31:0] tap_a,
  input  logic [31:0] tap_b,
  input  logic [31:0] tap_c,
  input  logic [31:0] tap_d,
  input  logic [15:0] mu,
  input  logic        zero,
  output logic [31:0] y
);

  localparam logic signed [37:0] ONE_SIXTH = 38'sd10923;
  localparam logic signed [37:0] HALF      = 38'sd32768;

  // Powers of mu, common to I and Q
  logic [15:0] mu_1;
  logic [15:0] m2_1;
  logic [15:0] m3_2;

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the upper halves of the fraction products are kept
  logic [31:0] mu_square;
  logic [31:0] mu_cube;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mu_square = mu * mu;
  assign mu_cube = m2_1 * mu_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_1 <= '0;
      m2_1 <= '0;
      m3_2 <= '0;
    end else begin
      if (load[0]) begin
        mu_1 <= mu;
        m2_1 <= mu_square[31:16];
      end
      if (load[1]) begin
        m3_2 <= mu_cube[31:16];
      end
    end
  end

  // One filter for each of I (bits 31:16) and Q (bits 15:0)
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [19:0] a;
    logic signed [19:0] b;
    logic signed [19:0] c;
    logic signed [19:0] d;

    assign a = 20'(signed'(tap_a[16*part +: 16]));
    assign b = 20'(signed'(tap_b[16*part +: 16]));
    assign c = 20'(signed'(tap_c[16*part +: 16]));
    assign d = 20'(signed'(tap_d[16*part +: 16]));

    // Stage 1, differences
    logic signed [19:0] d1_1;
    logic signed [19:0] d2_1;
    logic signed [19:0] d3_1;
    logic signed [15:0] b_1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        d1_1 <= '0;
        d2_1 <= '0;
        d3_1 <= '0;
        b_1 <= '0;
      end else if (load[0]) begin
        d1_1 <= (c <<< 2) + (c <<< 1) - (a <<< 1) - (b <<< 1) - b - d;
        d2_1 <= (a <<< 1) + a - (b <<< 2) - (b <<< 1) + (c <<< 1) + c;
        d3_1 <= (b <<< 1) + b - (c <<< 1) - c + d - a;
        b_1 <= b[15:0];
      end
    end

    // Stage 2, products by mu and mu^2
    /* verilator lint_off UNUSEDSIGNAL */
    // Keep bits 35:16, since each product shifted down fits in 20 bits
    logic signed [36:0] p1_full;
    logic signed [36:0] p2_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [19:0] p1_2;
    logic signed [19:0] p2_2;
    logic signed [19:0] d3_2;
    logic signed [15:0] b_2;

    assign p1_full = d1_1 * signed'({1'b0, mu_1});
    assign p2_full = d2_1 * signed'({1'b0, m2_1});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1_2 <= '0;
        p2_2 <= '0;
        d3_2 <= '0;
        b_2 <= '0;
      end else if (load[1]) begin
        p1_2 <= p1_full[35:16];
        p2_2 <= p2_full[35:16];
        d3_2 <= d3_1;
        b_2 <= b_1;
      end
    end

    // Stage 3, product by mu^3 plus the first two terms
    // The integer terms join the product above its 16 fraction bits,
    // which gives the same floor as shifting the product alone.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [37:0] s_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [21:0] s_3;
    logic signed [15:0] b_3;

    assign s_full = 38'(d3_2) * 38'(signed'({1'b0, m3_2})) + (38'(p1_2) <<< 16) + (38'(p2_2) <<< 16);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s_3 <= '0;
        b_3 <= '0;
      end else if (load[2]) begin
        s_3 <= s_full[37:16];
        b_3 <= b_2;
      end
    end

    // Stage 4, scale by 1/6, round and add b
    /* verilator lint_off UNUSEDSIGNAL */
    // The 16 fraction bits are dropped after rounding
    logic signed [37:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [21:0] y_wide_4;

    assign scaled = 38'(s_3) * ONE_SIXTH + (38'(b_3) <<< 16) + HALF;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_wide_4 <= '0;
      end else if (load[3]) begin
        y_wide_4 <= scaled[37:16];
      end
    end

    // Stage 5, saturate
    logic signed [15:0] y_sat;
    logic signed [15:0] y_5;

    always_comb begin
      if (y_wide_4 > 22'sd32767) begin
        y_sat = 16'sh7fff;
      end else if (y_wide_4 < -22'sd32768) begin
        y_sat = 16'sh8000;
      end else begin
        y_sat = y_wide_4[15:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_5 <= '0;
      end else if (load[4]) begin
        y_5 <= zero ? 16'sd0 : y_sat;
      end
    end

    assign y[16*part +: 16] = y_5;
  end

endmodule
