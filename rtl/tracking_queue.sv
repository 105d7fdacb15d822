// Header queue of the tracking loop
module tracking_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [3:0]  push_carrier,
  input  logic [31:0] push_latency,
  input  logic        pop,
  input  logic [11:0] kill,
  output logic        head_valid,
  output logic        head_live,
  output logic [3:0]  head_carrier,
  output logic [31:0] head_latency,
  input  logic        scan_en
);

  localparam int DEPTH = 8;

  logic [3:0]  entry_carrier [DEPTH];
  logic [31:0] entry_latency [DEPTH];
  logic [DEPTH-1:0] entry_live;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  fill;
  logic        take;
  logic        give;

  assign give = pop && fill != 4'd0;

  // A header that finds the queue full is dropped
  assign take = push && (fill != 4'(DEPTH) || give);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (take) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (give) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (take && !give) begin
        fill <= fill + 4'd1;
      end else if (give && !take) begin
        fill <= fill - 4'd1;
      end
    end
  end

  // Entries, marked dead when their carrier starts again
  // The gate stands open in reset so that its flops also reset on a clock
  // edge, as two-state simulation needs.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_here;
    logic        killed;
    logic        entry_clock;
    logic [3:0]  carrier;
    logic [31:0] latency;

    assign write_here = take && write_pointer == 3'(i);
    assign killed = (kill & (12'd1 << entry_carrier[i])) != '0;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        carrier <= '0;
        latency <= '0;
      end else begin
        carrier <= push_carrier;
        latency <= push_latency;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_live[i] <= 1'b0;
      end else if (write_here) begin
        entry_live[i] <= 1'b1;
      end else if (killed) begin
        entry_live[i] <= 1'b0;
      end
    end

    assign entry_carrier[i] = carrier;
    assign entry_latency[i] = latency;
  end

  assign head_valid = fill != 4'd0;
  assign head_live = entry_live[read_pointer];
  assign head_carrier = entry_carrier[read_pointer];
  assign head_latency = entry_latency[read_pointer];

endmodule
