// Sine table stand-in for one pipeline
module tb_table_model #(
  parameter int SEED = 1
) (
  input  logic        clk,
  input  int          extra_wait,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  output int          errors,
  output int          accesses
);

  logic [31:0] table_words [256];
  int          wait_cycles;
  logic        busy;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acked_last;
  int unsigned lfsr;

  initial begin
    tbl_ack = 0;
    tbl_rdata = 0;
    errors = 0;
    accesses = 0;
    busy = 0;
    acked_last = 0;
    lfsr = SEED;
    for (int i = 0; i < 256; i++) table_words[i] = 32'hDEAD_0000 | i;
  end

  // Answer after a few cycles, as if the pipeline's own reads took the table first
  always @(posedge clk) begin
    #1;
    tbl_ack = 0;
    if (acked_last && tbl_req) begin
      $display("ERROR table: request still up in the cycle after its acknowledge");
      errors++;
    end
    acked_last = 0;
    if (busy && !tbl_req) begin
      $display("ERROR table: request dropped before its acknowledge");
      errors++;
      busy = 0;
    end
    if (busy && (tbl_write != held_write || tbl_addr != held_addr || tbl_wdata != held_wdata)) begin
      $display("ERROR table: request changed while waiting");
      errors++;
    end
    if (tbl_req && !busy) begin
      busy = 1;
      held_write = tbl_write;
      held_addr = tbl_addr;
      held_wdata = tbl_wdata;
      lfsr = lfsr * 1103515245 + 12345;
      wait_cycles = int'((lfsr >> 16) % 5) + extra_wait;
    end
    if (busy) begin
      if (wait_cycles == 0) begin
        tbl_ack = 1;
        tbl_rdata = table_words[tbl_addr];
        if (tbl_write) table_words[tbl_addr] = tbl_wdata;
        busy = 0;
        acked_last = 1;
        accesses++;
      end else begin
        wait_cycles--;
      end
    end
  end

endmodule
