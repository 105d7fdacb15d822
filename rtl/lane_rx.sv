// Lane receiver
module lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_k,
  output logic        wr_valid,
  output logic [17:0] wr_word
);

  localparam logic [17:0] SKIP_WORD = {2'b11, 16'h1C1C};

  logic        port_valid;
  logic [17:0] port_word;
  logic        port_keep;

  // Register the port word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_word  <= '0;
    end else begin
      port_valid <= 1'b1;
      port_word  <= {rx_k, rx_data};
    end
  end

  // Delete skip words
  assign port_keep = port_valid && (port_word != SKIP_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= port_keep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_word <= '0;
    end else if (port_keep) begin
      wr_word <= port_word;
    end
  end

endmodule
