// Tracking loop unit testbench
`timescale 1ns/1ps
module tb_tracking;

  localparam int CARRIERS = 12;
  localparam int ROWS_MAX = 1024;
  localparam int TIMEOUT = 200;

  logic clk = 0;
  logic rst_n = 0;
  always #4.0 clk = ~clk;

  // Ports of the loop
  logic [63:0]      air_time = 64'hFFFF_FFFF_FFFF_F000;
  logic             ts_valid = 0;
  logic [3:0]       ts_carrier = 0;
  logic [63:0]      ts_value = 0;
  logic [11:0]      carrier_enable = 0;
  logic [11:0]      carrier_start = 0;
  logic [48*12-1:0] delay = 0;
  logic [32*12-1:0] drift = 0;
  logic [32*12-1:0] doppler = 0;
  logic [16*12-1:0] doppler_gain = 0;
  logic [3:0]       gain_d = 0;
  logic [3:0]       gain_s = 0;
  logic [3:0]       frame_log2 = 0;
  logic             upd_valid;
  logic [3:0]       upd_carrier;
  logic [47:0]      upd_delay;
  logic [31:0]      upd_drift;
  logic [31:0]      upd_doppler;
  logic [31:0]      upd_corr;
  logic             busy;

  tracking_loop u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .air_time       (air_time),
    .ts_valid       (ts_valid),
    .ts_carrier     (ts_carrier),
    .ts_value       (ts_value),
    .carrier_enable (carrier_enable),
    .carrier_start  (carrier_start),
    .delay          (delay),
    .drift          (drift),
    .doppler        (doppler),
    .doppler_gain   (doppler_gain),
    .gain_d         (gain_d),
    .gain_s         (gain_s),
    .frame_log2     (frame_log2),
    .upd_valid      (upd_valid),
    .upd_carrier    (upd_carrier),
    .upd_delay      (upd_delay),
    .upd_drift      (upd_drift),
    .upd_doppler    (upd_doppler),
    .upd_corr       (upd_corr),
    .busy           (busy),
    .scan_en        (1'b0)
  );

  // Advance the air time every cycle
  always @(posedge clk) begin
    air_time <= air_time + 64'd1;
  end

  // Vector rows, columns as in the vector file plus the model's correction
  longint step [ROWS_MAX];
  longint m [ROWS_MAX];
  longint gd [ROWS_MAX];
  longint gs [ROWS_MAX];
  longint frame [ROWS_MAX];
  longint gain [ROWS_MAX];
  longint d_before [ROWS_MAX];
  longint s_before [ROWS_MAX];
  longint f_before [ROWS_MAX];
  longint h_before [ROWS_MAX];
  longint j_before [ROWS_MAX];
  longint m16 [ROWS_MAX];
  longint d_after [ROWS_MAX];
  longint s_after [ROWS_MAX];
  longint f_after [ROWS_MAX];
  longint h_after [ROWS_MAX];
  longint corr [ROWS_MAX];
  int     row_carrier [ROWS_MAX];
  int     rows = 0;

  int errors = 0;
  int checked = 0;
  int pending [$];

  function automatic longint sext(logic [63:0] value, int bits);
    logic [63:0] shifted;
    shifted = value << (64 - bits);
    return $signed(shifted) >>> (64 - bits);
  endfunction

  // Check every update against the oldest row sent
  always @(posedge clk) begin
    if (rst_n && upd_valid) begin
      if (pending.size() == 0) begin
        $display("ERROR update for carrier %0d with no header pending", upd_carrier);
        errors++;
      end else begin
        automatic int r = pending.pop_front();
        automatic bit bad = 0;
        bad |= int'(upd_carrier) != row_carrier[r];
        bad |= sext(64'(upd_delay), 48) != d_after[r];
        bad |= sext(64'(upd_drift), 32) != s_after[r];
        bad |= sext(64'(upd_doppler), 32) != f_after[r];
        bad |= sext(64'(upd_corr), 32) != corr[r];
`ifndef GATE
        // Check h and j in the state registers, which a netlist renames
        bad |= longint'(u_dut.count) != h_before[r];
        bad |= longint'(u_dut.slot) != j_before[r];
`endif
        if (bad) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR row %0d step %0d m %0d: carrier %0d/%0d d %0d/%0d s %0d/%0d f %0d/%0d corr %0d/%0d h %0d/%0d j %0d/%0d",
                     r, step[r], m[r], upd_carrier, row_carrier[r],
                     sext(64'(upd_delay), 48), d_after[r], sext(64'(upd_drift), 32), s_after[r],
                     sext(64'(upd_doppler), 32), f_after[r], sext(64'(upd_corr), 32), corr[r],
`ifndef GATE
                     u_dut.count, h_before[r], u_dut.slot, j_before[r]);
`else
                     0, h_before[r], 0, j_before[r]);
`endif
          end
        end
        checked++;
      end
    end
  end

  // Read the rows
  task automatic read_rows(string name);
    int file;
    int found;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    while (!$feof(file) && rows < ROWS_MAX) begin
      found = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                      step[rows], m[rows], gd[rows], gs[rows], frame[rows], gain[rows], d_before[rows],
                      s_before[rows], f_before[rows], h_before[rows], j_before[rows], m16[rows], d_after[rows],
                      s_after[rows], f_after[rows], h_after[rows], corr[rows]);
      if (found == 17) begin
        rows++;
      end else if (found > 0) begin
        $fatal(1, "row %0d has %0d fields", rows, found);
      end
    end
    $fclose(file);
    $display("tracking: %0d rows read", rows);
  endtask

  // Enable carrier c with the registers of row r
  task automatic start_carrier(int c, int r);
    @(negedge clk);
    delay[48*c +: 48] = 48'(d_before[r]);
    drift[32*c +: 32] = 32'(s_before[r]);
    doppler[32*c +: 32] = 32'(f_before[r]);
    doppler_gain[16*c +: 16] = 16'(gain[r]);
    gain_d = 4'(gd[r]);
    gain_s = 4'(gs[r]);
    frame_log2 = 4'(frame[r]);
    carrier_enable[c] = 1'b1;
    carrier_start[c] = 1'b1;
    @(negedge clk);
    carrier_start = '0;
    wait_idle();
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (busy && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (busy) begin
      $display("ERROR loop still busy after %0d cycles", TIMEOUT);
      errors++;
    end
  endtask

  // Send the header of row r, choosing the stamp so that the measured latency is m
  task automatic send_header(int r);
    longint difference;
    difference = m[r];
    // Push the extreme latencies beyond 32 bits on odd rows so that the port saturates them
    if (r % 2 == 1 && m[r] == 64'sd2147483647) begin
      difference = 64'sd1 << 40;
    end
    if (r % 2 == 1 && m[r] == -64'sd2147483648) begin
      difference = -(64'sd3 << 35);
    end
    ts_valid = 1'b1;
    ts_carrier = 4'(row_carrier[r]);
    ts_value = air_time - 64'(difference);
    pending.push_back(r);
    @(negedge clk);
    ts_valid = 1'b0;
  endtask

  initial begin
    int first;
    int last;
    int sequence_index;
    int c;
    int burst;
    string name;

    if (!$value$plusargs("rows=%s", name)) begin
      name = "tracking_rows.txt";
    end
    read_rows(name);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Run each sequence on its own carrier
    first = 0;
    sequence_index = 0;
    while (first < rows) begin
      last = first + 1;
      while (last < rows && step[last] != 0) begin
        last++;
      end
      c = (5 * sequence_index + 3) % CARRIERS;
      for (int r = first; r < last; r++) begin
        row_carrier[r] = c;
      end
      start_carrier(c, first);

      // Send odd sequences in bursts of four so that headers queue
      burst = sequence_index % 2 == 1 ? 4 : 1;
      for (int r = first; r < last; r += burst) begin
        for (int k = r; k < r + burst && k < last; k++) begin
          send_header(k);
        end
        wait_idle();
      end
      $display("tracking: sequence %0d on carrier %0d, rows %0d to %0d, %0d errors so far",
               sequence_index, c, first, last - 1, errors);
      first = last;
      sequence_index++;
    end

    repeat (4) @(negedge clk);
    if (pending.size() != 0) begin
      $display("ERROR %0d headers got no update", pending.size());
      errors++;
    end
    if (errors == 0 && checked == rows) begin
      $display("tracking: PASS, %0d rows checked", checked);
      $finish;
    end else begin
      $display("tracking: FAIL, %0d errors, %0d of %0d rows checked", errors, checked, rows);
      $fatal(1, "tracking loop check failed");
    end
  end

endmodule
