// Timing-window buffer top
module twb #(
  parameter int PIPES = 2
) (
  input  logic                  rx_clk0,
  input  logic                  rx0_rst_n,
  input  logic [15:0]           rx0_data,
  input  logic [1:0]            rx0_k,
  input  logic                  rx_clk1,
  input  logic                  rx1_rst_n,
  input  logic [15:0]           rx1_data,
  input  logic [1:0]            rx1_k,
  input  logic                  rx_clk2,
  input  logic                  rx2_rst_n,
  input  logic [15:0]           rx2_data,
  input  logic [1:0]            rx2_k,
  input  logic                  rx_clk3,
  input  logic                  rx3_rst_n,
  input  logic [15:0]           rx3_data,
  input  logic [1:0]            rx3_k,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [63:0]           air_time,

  output logic [32*PIPES-1:0]   dfe_iq,
  output logic [4*PIPES-1:0]    dfe_tag,
  output logic [PIPES-1:0]      dfe_valid,

  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           apb_addr,
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr,

  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [12:0]           scan_in,
  output logic [12:0]           scan_out
);

  localparam int CARRIERS = 12;
  localparam int DRAIN_CYCLES = 24;

  // Lane port bundles
  logic [3:0]       rx_clk_port;
  logic [3:0]       rx_rst_port_n;
  logic [15:0]      rx_data_port [4];
  logic [1:0]       rx_k_port [4];

  assign rx_clk_port = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_port_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_data_port[0] = rx0_data;
  assign rx_data_port[1] = rx1_data;
  assign rx_data_port[2] = rx2_data;
  assign rx_data_port[3] = rx3_data;
  assign rx_k_port[0] = rx0_k;
  assign rx_k_port[1] = rx1_k;
  assign rx_k_port[2] = rx2_k;
  assign rx_k_port[3] = rx3_k;

  // Core and APB clocks
  logic clk_core;
  logic clk_apb;
  logic rst_core_n;
  logic rst_apb_n;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_apb)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  // Lanes and elastic buffers
  logic [3:0]      lane_valid;
  logic [4*18-1:0] lane_word;
  logic [3:0]      lane_reset;
  logic [3:0]      lane_overflow;
  logic [3:0]      lane_not_empty;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic clk_lane;
    logic rst_lane_n;
    logic wr_valid;
    logic [17:0] wr_word;

    clock_mux u_clock_mux (
      .clk_func  (rx_clk_port[lane]),
      .clk_scan  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (clk_lane)
    );

    reset_sync u_reset_sync (
      .clk       (clk_lane),
      .rst_in_n  (rx_rst_port_n[lane]),
      .test_mode (test_mode),
      .rst_out_n (rst_lane_n)
    );

    lane_rx u_lane_rx (
      .clk      (clk_lane),
      .rst_n    (rst_lane_n),
      .rx_data  (rx_data_port[lane]),
      .rx_k     (rx_k_port[lane]),
      .wr_valid (wr_valid),
      .wr_word  (wr_word)
    );

    elastic_buffer u_elastic_buffer (
      .wr_clk        (clk_lane),
      .wr_rst_n      (rst_lane_n),
      .wr_valid      (wr_valid),
      .wr_word       (wr_word),
      .rd_clk        (clk_core),
      .rd_rst_n      (rst_core_n),
      .rd_valid      (lane_valid[lane]),
      .rd_word       (lane_word[18*lane +: 18]),
      .rd_lane_reset (lane_reset[lane]),
      .rd_overflow   (lane_overflow[lane]),
      .rd_not_empty  (lane_not_empty[lane]),
      .scan_en       (scan_en)
    );
  end

  // Air-interface time port register
  logic [63:0] air_time_reg;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      air_time_reg <= '0;
    end else begin
      air_time_reg <= air_time;
    end
  end

  // Register file outputs
  logic [11:0]            carrier_enable;
  logic [11:0]            carrier_start;
  logic [11:0]            track_enable;
  logic [64*CARRIERS-1:0] base_time;
  logic [64*CARRIERS-1:0] start_time;
  logic [48*CARRIERS-1:0] delay;
  logic [32*CARRIERS-1:0] drift;
  logic [32*CARRIERS-1:0] doppler;
  logic [16*CARRIERS-1:0] doppler_gain;
  logic [3:0]             gain_d;
  logic [3:0]             gain_s;
  logic [3:0]             frame_log2;
  logic [PIPES-1:0]       tbl_req;
  logic                   tbl_write;
  logic [7:0]             tbl_addr;
  logic [31:0]            tbl_wdata;
  logic [PIPES-1:0]       tbl_ack;
  logic [32*PIPES-1:0]    tbl_rdata;

  // Carrier state seen by the gated units, one cycle behind the register file
  logic [11:0] carrier_enable_unit;
  logic [11:0] carrier_start_unit;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      carrier_enable_unit <= '0;
      carrier_start_unit <= '0;
    end else begin
      carrier_enable_unit <= carrier_enable;
      carrier_start_unit <= carrier_start;
    end
  end

  // Deskew, parser and window-buffer nets
  logic        column_valid;
  logic [63:0] column_data;
  logic [7:0]  column_k;
  logic        link_aligned;
  logic        link_flush;
  logic        align_loss;
  logic        deskew_overflow;
  logic        deskew_busy;
  logic [3:0]  lane_fault_pending;

  logic        wr_valid;
  logic [3:0]  wr_carrier;
  logic [15:0] wr_word;
  logic [8:0]  wr_ring;
  logic [63:0] wr_data;
  logic        gap_valid;
  logic [3:0]  gap_carrier;
  logic [15:0] gap_lo;
  logic [15:0] gap_hi;
  logic        ts_valid;
  logic [3:0]  ts_carrier;
  logic [63:0] ts_value;
  logic        frame_good;
  logic        frame_error;
  logic        ts_error;
  logic        parser_busy;

  logic [16*CARRIERS-1:0] fetch_ptr;
  logic [16*CARRIERS-1:0] keep_ptr;
  logic [11:0]            releasing;
  logic [11:0]            move_back;
  logic [PIPES-1:0]       rd_slot;
  logic [PIPES-1:0]       rd_valid;
  logic [PIPES-1:0]       rd_chosen;
  logic [4*PIPES-1:0]     rd_carrier;
  logic [16*PIPES-1:0]    rd_word;
  logic [9*PIPES-1:0]     rd_ring;
  logic [PIPES-1:0]       resp_valid;
  logic [64*PIPES-1:0]    resp_data;
  logic [2*PIPES-1:0]     resp_status;
  logic [11:0]            late;
  logic [11:0]            overrun;
  logic                   queue_overrun;
  logic                   window_busy;

  logic        upd_valid;
  logic [3:0]  upd_carrier;
  logic [47:0] upd_delay;
  logic [31:0] upd_drift;
  logic [31:0] upd_doppler;
  logic [31:0] upd_corr;
  logic        track_busy;

  logic [11:0] underrun;

  // Root clock gates
  // Each enable is registered beside its gate one cycle ahead of the logic it clocks, because the gate sees the
  // clock about 2 ns before the leaf flops. A drain count keeps a branch running for a while after its last
  // request, so that pipelines and queues empty before their clock stops. Every gate stands open in reset so
  // that its flops also reset on a clock edge, which two-state and gate-level simulation need.
  logic clk_deskew;
  logic clk_window;
  logic clk_track;
  logic gate_deskew_enable;
  logic gate_window_enable;
  logic gate_track_enable;
  logic [4:0] drain_deskew;
  logic [4:0] drain_window;
  logic [4:0] drain_track;
  logic want_deskew;
  logic want_window;
  logic want_track;

  assign want_deskew = (|lane_not_empty) | (|lane_reset) | (|lane_fault_pending) | deskew_busy | parser_busy |
                       (|carrier_start) | (|(carrier_enable ^ carrier_enable_unit));
  assign want_window = (|carrier_enable) | (|carrier_enable_unit) | window_busy | wr_valid | gap_valid;
  assign want_track = (|carrier_enable) | (|carrier_enable_unit) | track_busy | ts_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drain_deskew <= '0;
      drain_window <= '0;
      drain_track <= '0;
      gate_deskew_enable <= 1'b1;
      gate_window_enable <= 1'b1;
      gate_track_enable <= 1'b1;
    end else begin
      drain_deskew <= want_deskew ? 5'(DRAIN_CYCLES) : drain_deskew - 5'(drain_deskew != 0);
      drain_window <= want_window ? 5'(DRAIN_CYCLES) : drain_window - 5'(drain_window != 0);
      drain_track <= want_track ? 5'(DRAIN_CYCLES) : drain_track - 5'(drain_track != 0);
      gate_deskew_enable <= want_deskew | (drain_deskew != 0);
      gate_window_enable <= want_window | (drain_window != 0);
      gate_track_enable <= want_track | (drain_track != 0);
    end
  end

  clock_gate u_deskew_gate (
    .clk     (clk_core),
    .enable  (gate_deskew_enable),
    .scan_en (scan_en),
    .gclk    (clk_deskew)
  );

  clock_gate u_window_gate (
    .clk     (clk_core),
    .enable  (gate_window_enable),
    .scan_en (scan_en),
    .gclk    (clk_window)
  );

  clock_gate u_track_gate (
    .clk     (clk_core),
    .enable  (gate_track_enable),
    .scan_en (scan_en),
    .gclk    (clk_track)
  );

  // Hold an elastic-buffer overflow until the deskew clock has run with it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_fault_pending <= '0;
    end else begin
      lane_fault_pending <= lane_overflow | (lane_fault_pending & {4{~gate_deskew_enable}});
    end
  end

  // Deskew and frame parser
  deskew u_deskew (
    .clk        (clk_deskew),
    .rst_n      (rst_core_n),
    .in_valid   (lane_valid),
    .in_word    (lane_word),
    .lane_fault (lane_reset | lane_fault_pending),
    .out_valid  (column_valid),
    .out_data   (column_data),
    .out_k      (column_k),
    .aligned    (link_aligned),
    .flush      (link_flush),
    .align_loss (align_loss),
    .overflow   (deskew_overflow),
    .busy       (deskew_busy),
    .scan_en    (scan_en)
  );

  frame_parser u_frame_parser (
    .clk            (clk_deskew),
    .rst_n          (rst_core_n),
    .in_valid       (column_valid),
    .in_data        (column_data),
    .in_k           (column_k),
    .flush          (link_flush),
    .carrier_enable (carrier_enable_unit),
    .carrier_start  (carrier_start_unit),
    .base_time      (base_time),
    .wr_valid       (wr_valid),
    .wr_carrier     (wr_carrier),
    .wr_word        (wr_word),
    .wr_ring        (wr_ring),
    .wr_data        (wr_data),
    .gap_valid      (gap_valid),
    .gap_carrier    (gap_carrier),
    .gap_lo         (gap_lo),
    .gap_hi         (gap_hi),
    .ts_valid       (ts_valid),
    .ts_carrier     (ts_carrier),
    .ts_value       (ts_value),
    .frame_good     (frame_good),
    .frame_error    (frame_error),
    .ts_error       (ts_error),
    .busy           (parser_busy),
    .scan_en        (scan_en)
  );

  // Window buffer
  window_buffer #(
    .PIPES (PIPES)
  ) u_window_buffer (
    .clk           (clk_window),
    .rst_n         (rst_core_n),
    .carrier_start (carrier_start_unit),
    .wr_valid      (wr_valid),
    .wr_carrier    (wr_carrier),
    .wr_word       (wr_word),
    .wr_ring       (wr_ring),
    .wr_data       (wr_data),
    .gap_valid     (gap_valid),
    .gap_carrier   (gap_carrier),
    .gap_lo        (gap_lo),
    .gap_hi        (gap_hi),
    .fetch_ptr     (fetch_ptr),
    .keep_ptr      (keep_ptr),
    .releasing     (releasing),
    .move_back     (move_back),
    .rd_slot       (rd_slot),
    .rd_valid      (rd_valid),
    .rd_chosen     (rd_chosen),
    .rd_carrier    (rd_carrier),
    .rd_word       (rd_word),
    .rd_ring       (rd_ring),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_status   (resp_status),
    .late          (late),
    .overrun       (overrun),
    .queue_overrun (queue_overrun),
    .busy          (window_busy),
    .scan_en       (scan_en)
  );

  // Tracking loop
  tracking_loop u_tracking_loop (
    .clk            (clk_track),
    .rst_n          (rst_core_n),
    .air_time       (air_time_reg),
    .ts_valid       (ts_valid),
    .ts_carrier     (ts_carrier),
    .ts_value       (ts_value),
    .carrier_enable (carrier_enable_unit),
    .carrier_start  (carrier_start_unit),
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
    .busy           (track_busy),
    .scan_en        (scan_en)
  );

  // Interpolator pipelines
  logic [16*CARRIERS-1:0] pipe_fetch_ptr [PIPES];
  logic [16*CARRIERS-1:0] pipe_keep_ptr [PIPES];
  logic [11:0]            pipe_underrun [PIPES];
  logic [11:0]            pipe_releasing [PIPES];
  logic [11:0]            pipe_move_back [PIPES];

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic clk_pipe;
    logic gate_enable;
    logic [4:0] drain;
    logic want;
    logic [11:0] mine;
    logic [11:0] ptr_mine;

    for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_mine
      assign mine[carrier] = (carrier % PIPES) == pipe;
    end

    assign want = (|(carrier_enable & mine)) | (|(carrier_enable_unit & mine)) | tbl_req[pipe];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        drain <= '0;
        gate_enable <= 1'b1;
      end else begin
        drain <= want ? 5'(DRAIN_CYCLES) : drain - 5'(drain != 0);
        gate_enable <= want | (drain != 0);
      end
    end

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (gate_enable),
      .scan_en (scan_en),
      .gclk    (clk_pipe)
    );

    interp_pipe #(
      .PIPE  (pipe),
      .PIPES (PIPES)
    ) u_interp_pipe (
      .clk            (clk_pipe),
      .rst_n          (rst_core_n),
      .air_time       (air_time_reg),
      .carrier_enable (carrier_enable_unit),
      .carrier_start  (carrier_start_unit),
      .track_enable   (track_enable),
      .base_time      (base_time),
      .start_time     (start_time),
      .delay          (delay),
      .drift          (drift),
      .doppler        (doppler),
      .upd_valid      (upd_valid),
      .upd_carrier    (upd_carrier),
      .upd_drift      (upd_drift),
      .upd_doppler    (upd_doppler),
      .upd_corr       (upd_corr),
      .upd_delay      (upd_delay),
      .rd_slot        (rd_slot[pipe]),
      .rd_valid       (rd_valid[pipe]),
      .rd_chosen      (rd_chosen[pipe]),
      .rd_carrier     (rd_carrier[4*pipe +: 4]),
      .rd_word        (rd_word[16*pipe +: 16]),
      .rd_ring        (rd_ring[9*pipe +: 9]),
      .resp_valid     (resp_valid[pipe]),
      .resp_data      (resp_data[64*pipe +: 64]),
      .resp_status    (resp_status[2*pipe +: 2]),
      .fetch_ptr      (pipe_fetch_ptr[pipe]),
      .keep_ptr       (pipe_keep_ptr[pipe]),
      .ptr_mine       (ptr_mine),
      .releasing      (pipe_releasing[pipe]),
      .move_back      (pipe_move_back[pipe]),
      .tbl_req        (tbl_req[pipe]),
      .tbl_write      (tbl_write),
      .tbl_addr       (tbl_addr),
      .tbl_wdata      (tbl_wdata),
      .tbl_ack        (tbl_ack[pipe]),
      .tbl_rdata      (tbl_rdata[32*pipe +: 32]),
      .dfe_valid      (dfe_valid[pipe]),
      .dfe_tag        (dfe_tag[4*pipe +: 4]),
      .dfe_iq         (dfe_iq[32*pipe +: 32]),
      .underrun       (pipe_underrun[pipe]),
      .scan_en        (scan_en)
    );
  end

  // Merge per-pipeline pointers and counts
  always_comb begin
    fetch_ptr = '0;
    keep_ptr = '0;
    underrun = '0;
    releasing = '0;
    move_back = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      fetch_ptr = fetch_ptr | pipe_fetch_ptr[pipe];
      keep_ptr = keep_ptr | pipe_keep_ptr[pipe];
      underrun = underrun | pipe_underrun[pipe];
      releasing = releasing | pipe_releasing[pipe];
      move_back = move_back | pipe_move_back[pipe];
    end
  end

  // APB bridge and register file
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  apb_bridge u_apb_bridge (
    .pclk       (clk_apb),
    .presetn    (rst_apb_n),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .core_clk   (clk_core),
    .core_rst_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  reg_file #(
    .PIPES (PIPES)
  ) u_reg_file (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .carrier_enable  (carrier_enable),
    .carrier_start   (carrier_start),
    .track_enable    (track_enable),
    .base_time       (base_time),
    .start_time      (start_time),
    .delay           (delay),
    .drift           (drift),
    .doppler         (doppler),
    .doppler_gain    (doppler_gain),
    .gain_d          (gain_d),
    .gain_s          (gain_s),
    .frame_log2      (frame_log2),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .aligned         (link_aligned),
    .lane_reset      (lane_reset),
    .align_loss      (align_loss),
    .deskew_overflow (deskew_overflow),
    .frame_good      (frame_good),
    .frame_error     (frame_error),
    .ts_error        (ts_error),
    .eb_overflow     (lane_overflow),
    .queue_overrun   (queue_overrun),
    .underrun        (underrun),
    .late            (late),
    .overrun         (overrun),
    .upd_valid       (upd_valid),
    .upd_carrier     (upd_carrier),
    .upd_delay       (upd_delay),
    .upd_drift       (upd_drift),
    .upd_doppler     (upd_doppler),
    .scan_en         (scan_en)
  );

  // Scan chains are stitched in the layout; the outputs stand low until then
  assign scan_out = '0;

endmodule
