// Interpolator pipeline
module interp_pipe #(
  parameter int PIPE  = 0,
  parameter int PIPES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [63:0]       air_time,
  input  logic [11:0]       carrier_enable,
  input  logic [11:0]       carrier_start,
  input  logic [11:0]       track_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  // A pipeline reads only its own carriers, and only the low bits of BASE and DELAY
  input  logic [64*12-1:0]  base_time,
  input  logic [64*12-1:0]  start_time,
  input  logic [48*12-1:0]  delay,
  input  logic [32*12-1:0]  drift,
  input  logic [32*12-1:0]  doppler,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              upd_valid,
  input  logic [3:0]        upd_carrier,
  input  logic [31:0]       upd_drift,
  input  logic [31:0]       upd_doppler,
  input  logic [31:0]       upd_corr,
  /* verilator lint_off UNUSEDSIGNAL */
  // The position moves modulo 2^17 Tc, so the low bits of the loop's delay suffice
  input  logic [47:0]       upd_delay,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              rd_slot,
  output logic              rd_valid,
  output logic              rd_chosen,
  output logic [3:0]        rd_carrier,
  output logic [15:0]       rd_word,
  output logic [8:0]        rd_ring,
  input  logic              resp_valid,
  input  logic [63:0]       resp_data,
  input  logic [1:0]        resp_status,
  output logic [16*12-1:0]  fetch_ptr,
  output logic [16*12-1:0]  keep_ptr,
  output logic [11:0]       ptr_mine,
  output logic [11:0]       releasing,
  output logic [11:0]       move_back,
  input  logic              tbl_req,
  input  logic              tbl_write,
  input  logic [7:0]        tbl_addr,
  input  logic [31:0]       tbl_wdata,
  output logic              tbl_ack,
  output logic [31:0]       tbl_rdata,
  output logic              dfe_valid,
  output logic [3:0]        dfe_tag,
  output logic [31:0]       dfe_iq,
  output logic [11:0]       underrun,
  input  logic              scan_en
);

  localparam int CARRIERS       = 12;
  localparam int SLOTS          = CARRIERS / PIPES;
  localparam int SLOT_BITS      = (SLOTS > 8) ? 4 : ((SLOTS > 4) ? 3 : 2);
  localparam int RD_LATENCY     = 4;
  localparam int FARROW_STAGES  = 5;
  localparam int ROTATOR_STAGES = 2;
  localparam int STAGES         = 1 + FARROW_STAGES + ROTATOR_STAGES;

  // Cycles from due to the DFE port: due compare, longest wait, issue, datapath, output register.
  // Only the testbench reads it, through the hierarchy.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY        = 1 + (SLOTS - 1) + STAGES + 1;
  /* verilator lint_on UNUSEDPARAM */

  // Carrier state that a seat reads
  logic [SLOTS-1:0]            seat_wanted;
  logic [SLOTS-1:0][16:0]      release_offset;
  logic [SLOTS-1:0][32:0]      position;

  // Select the updated carrier's release offset from BASE and its position
  logic [SLOTS-1:0] upd_slot;
  logic             seat_hit;
  logic [16:0]      seat_offset;
  logic [32:0]      seat_position;

  always_comb begin
    seat_hit = 1'b0;
    seat_offset = '0;
    seat_position = '0;
    for (int s = 0; s < SLOTS; s++) begin
      upd_slot[s] = upd_valid & (upd_carrier == 4'(s * PIPES + PIPE));
      seat_hit = seat_hit | (upd_slot[s] & seat_wanted[s]);
      seat_offset = seat_offset | (release_offset[s] & {17{upd_slot[s]}});
      seat_position = seat_position | (position[s] & {33{upd_slot[s]}});
    end
  end

  // Step of an update: the correction applied at the next issue, or for a seat the move that puts the next
  // sample's position at (R - BASE) x 2^16 - d. Positions are kept one sample low.
  logic [32:0] seat_move;
  logic [33:0] upd_step;

  assign seat_move = {seat_offset, 16'd0} - upd_delay[32:0] - 33'd8388608 - seat_position;
  assign upd_step = seat_hit ? {seat_move[32], seat_move}
                             : 34'd8388608 - {{2{upd_drift[31]}}, upd_drift} - {{2{upd_corr[31]}}, upd_corr};

  // Carriers
  logic [SLOTS-1:0]            alive;
  logic [SLOTS-1:0]            due;
  logic [SLOTS-1:0]            want;
  logic [SLOTS-1:0]            urgent;
  logic [SLOTS-1:0]            critical;
  logic [SLOTS-1:0]            issued;
  logic [SLOTS-1:0]            carrier_move_back;
  logic [SLOTS-1:0]            grant;
  logic [SLOTS-1:0]            fetch_issue;
  logic [SLOTS-1:0]            resp_hit;
  logic [SLOTS-1:0][15:0]      carrier_fetch_ptr;
  logic [SLOTS-1:0][15:0]      carrier_request_ptr;
  logic [SLOTS-1:0][8:0]       carrier_request_ring;
  logic [SLOTS-1:0][15:0]      carrier_keep_ptr;
  logic [SLOTS-1:0][7:0][31:0] samples;
  logic [SLOTS-1:0][2:0]       tap_phase;
  logic [SLOTS-1:0]            taps_ready;
  logic [SLOTS-1:0][15:0]      mu;
  logic [SLOTS-1:0][7:0]       phase_index;

  for (genvar s = 0; s < SLOTS; s++) begin : g_carrier
    localparam int C = s * PIPES + PIPE;

    assign alive[s] = carrier_enable[C] & ~carrier_start[C];

    interp_carrier u_carrier (
      .clk          (clk),
      .rst_n        (rst_n),
      .air_time     (air_time),
      .enable       (carrier_enable[C]),
      .start        (carrier_start[C]),
      .track        (track_enable[C]),
      .base_time    (base_time[64*C +: 17]),
      .start_time   (start_time[64*C +: 64]),
      .delay        (delay[48*C +: 33]),
      .drift        (drift[32*C +: 32]),
      .doppler      (doppler[32*C +: 32]),
      .upd_hit      (upd_slot[s]),
      .upd_drift    (upd_drift),
      .upd_doppler  (upd_doppler),
      .upd_step     (upd_step),
      .seat_wanted  (seat_wanted[s]),
      .release_offset (release_offset[s]),
      .tap_position (position[s]),
      .issue        (grant[s]),
      .fetch_issue  (fetch_issue[s]),
      .resp_hit     (resp_hit[s]),
      .resp_status  (resp_status),
      .resp_data    (resp_data),
      .due          (due[s]),
      .want         (want[s]),
      .urgent       (urgent[s]),
      .critical     (critical[s]),
      .issued       (issued[s]),
      .move_back    (carrier_move_back[s]),
      .fetch_ptr    (carrier_fetch_ptr[s]),
      .request_ptr  (carrier_request_ptr[s]),
      .request_ring (carrier_request_ring[s]),
      .keep_ptr     (carrier_keep_ptr[s]),
      .samples      (samples[s]),
      .tap_phase    (tap_phase[s]),
      .taps_ready   (taps_ready[s]),
      .mu           (mu[s]),
      .phase_index  (phase_index[s]),
      .scan_en      (scan_en)
    );
  end

  // Pointers to the window buffer
  for (genvar c = 0; c < CARRIERS; c++) begin : g_pointer
    if (c % PIPES == PIPE) begin : g_mine
      assign fetch_ptr[16*c +: 16] = carrier_fetch_ptr[c / PIPES];
      assign keep_ptr[16*c +: 16] = carrier_keep_ptr[c / PIPES];
      assign ptr_mine[c] = 1'b1;
      assign releasing[c] = issued[c / PIPES];
      assign move_back[c] = carrier_move_back[c / PIPES];
    end else begin : g_other
      assign fetch_ptr[16*c +: 16] = 16'd0;
      assign keep_ptr[16*c +: 16] = 16'd0;
      assign ptr_mine[c] = 1'b0;
      assign releasing[c] = 1'b0;
      assign move_back[c] = 1'b0;
    end
  end

  // Fetch
  interp_fetch #(
    .SLOTS      (SLOTS),
    .PIPE       (PIPE),
    .PIPES      (PIPES),
    .RD_LATENCY (RD_LATENCY)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .want        (want),
    .urgent      (urgent),
    .critical    (critical),
    .starting    (~issued),
    .fetch_ptr   (carrier_request_ptr),
    .fetch_ring  (carrier_request_ring),
    .rd_slot     (rd_slot),
    .rd_valid    (rd_valid),
    .rd_chosen   (rd_chosen),
    .rd_carrier  (rd_carrier),
    .rd_word     (rd_word),
    .rd_ring     (rd_ring),
    .fetch_issue (fetch_issue),
    .resp_valid  (resp_valid),
    .resp_hit    (resp_hit)
  );

  // Issue
  logic                 issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic                 issue_underrun;
  logic [3:0][31:0]     issue_taps;
  logic [15:0]          issue_mu;
  logic [7:0]           issue_phase;

  interp_scheduler #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .due            (due & alive),
    .taps_ready     (taps_ready),
    .samples        (samples),
    .tap_phase      (tap_phase),
    .mu             (mu),
    .phase_index    (phase_index),
    .grant          (grant),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_underrun (issue_underrun),
    .issue_taps     (issue_taps),
    .issue_mu       (issue_mu),
    .issue_phase    (issue_phase)
  );

  // Sample control through the datapath, dropped when its carrier stops
  logic [STAGES-1:0]                stage_valid;
  logic [STAGES-1:0][SLOT_BITS-1:0] stage_slot;
  logic [STAGES-1:0]                stage_underrun;
  logic [STAGES-1:0]                stage_live;
  logic [STAGES-1:1]                held_valid;
  logic [STAGES-1:1][SLOT_BITS-1:0] held_slot;
  logic [STAGES-1:1]                held_underrun;
  logic [2:1][7:0]                  stage_phase;
  logic [(1 << SLOT_BITS)-1:0]      slot_alive;

  assign slot_alive = {{((1 << SLOT_BITS) - SLOTS){1'b0}}, alive};
  assign stage_valid = {held_valid, issue_valid};
  assign stage_slot = {held_slot, issue_slot};
  assign stage_underrun = {held_underrun, issue_underrun};

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      stage_live[k] = stage_valid[k] & slot_alive[stage_slot[k]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_slot <= '0;
      held_underrun <= '0;
    end else begin
      for (int k = 1; k < STAGES; k++) begin
        held_valid[k] <= stage_live[k-1];
        if (stage_live[k-1]) begin
          held_slot[k] <= stage_slot[k-1];
          held_underrun[k] <= stage_underrun[k-1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_phase <= '0;
    end else begin
      if (stage_live[0]) begin
        stage_phase[1] <= issue_phase;
      end
      if (stage_live[1]) begin
        stage_phase[2] <= stage_phase[1];
      end
    end
  end

  // Farrow filter
  logic [31:0] farrow_y;

  interp_farrow u_farrow (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (stage_live[4:0]),
    .tap_a (issue_taps[0]),
    .tap_b (issue_taps[1]),
    .tap_c (issue_taps[2]),
    .tap_d (issue_taps[3]),
    .mu    (issue_mu),
    .zero  (stage_underrun[4]),
    .y     (farrow_y)
  );

  // Sine table, read two cycles after issue so that its word meets the rotator
  logic        table_pipe_read;
  logic        table_go;
  logic        table_busy;
  logic [2:0]  table_access;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic [31:0] table_word;

  assign table_pipe_read = stage_valid[2];

  // Hold off one cycle after the answer so that a request still high is not taken twice
  assign table_busy = |table_access;
  assign table_go = tbl_req & ~table_busy & ~table_pipe_read;
  assign table_enable = table_pipe_read | table_go;
  assign table_write = table_go & tbl_write;
  assign table_addr = table_pipe_read ? stage_phase[2] : tbl_addr;

  sram_256x32 u_table (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (tbl_wdata),
    .rdata  (table_rdata)
  );

  // Register the table word at the macro's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
      table_access <= '0;
    end else begin
      table_word <= table_rdata;
      table_access <= {table_access[1:0], table_go};
    end
  end

  // Answer two cycles after the access
  assign tbl_ack = table_access[1];
  assign tbl_rdata = table_word;

  // Phase rotator
  logic [31:0] rotated;

  interp_rotator u_rotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (stage_live[6:4]),
    .sample     (farrow_y),
    .table_word (table_word),
    .rotated    (rotated)
  );

  // Output register
  logic [3:0] out_tag;

  assign out_tag = 4'(32'(stage_slot[STAGES-1]) * PIPES + PIPE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_valid <= 1'b0;
      dfe_tag <= '0;
      dfe_iq <= '0;
      underrun <= '0;
    end else begin
      dfe_valid <= stage_live[STAGES-1];
      underrun <= '0;
      if (stage_live[STAGES-1]) begin
        dfe_tag <= out_tag;
        dfe_iq <= rotated;
        underrun[out_tag] <= stage_underrun[STAGES-1];
      end
    end
  end

endmodule
