{
  "top": "twb",
  "files": [
    "rtl/apb_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/deskew.sv",
    "rtl/deskew_fifo.sv",
    "rtl/elastic_buffer.sv",
    "rtl/frame_parser.sv",
    "rtl/interp_carrier.sv",
    "rtl/interp_farrow.sv",
    "rtl/interp_fetch.sv",
    "rtl/interp_pipe.sv",
    "rtl/interp_rotator.sv",
    "rtl/interp_scheduler.sv",
    "rtl/lane_rx.sv",
    "rtl/reg_counter.sv",
    "rtl/reg_file.sv",
    "rtl/reg_start_check.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracking_loop.sv",
    "rtl/tracking_queue.sv",
    "rtl/twb.sv",
    "rtl/window_buffer.sv",
    "rtl/window_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 8.137,
      "target_ns": 8.137
    },
    {
      "port": "rx_clk1",
      "period_ns": 8.137,
      "target_ns": 8.137
    },
    {
      "port": "rx_clk2",
      "period_ns": 8.137,
      "target_ns": 8.137
    },
    {
      "port": "rx_clk3",
      "period_ns": 8.137,
      "target_ns": 8.137
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low"
    },
    {
      "port": "rx1_rst_n",
      "active": "low"
    },
    {
      "port": "rx2_rst_n",
      "active": "low"
    },
    {
      "port": "rx3_rst_n",
      "active": "low"
    },
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "twb_tb",
    "files": [
      "tb/twb_tb_pkg.sv",
      "tb/twb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=ppm_skew",
      "+test=same_grid",
      "+test=read_lead",
      "+test=gap",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb_errors",
      "+test=tracking",
      "+test=late_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/twb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/twb_func.sdc",
      "constraints/twb_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dfe_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
