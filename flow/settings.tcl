# Layout settings for twb

# Inputs and outputs
set design twb
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/twb"}]
set pipes [expr {[info exists ::env(PIPES)] ? $::env(PIPES) : 2}]
set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_history RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_table RM_IHPSG13_1P_256x32_c2_bm_bist
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}

# Time the cells with the installed flow's copy of their Liberty, which sign-off reads. It is an older
# release than the kit's own, whose slow corner reads up to 0.2 ns slower on the window buffer's paths.
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# Floorplan, with a few sizes that the environment can override to try a variant
proc flow_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set die_width [expr {[info exists ::env(DIE_WIDTH)] ? $::env(DIE_WIDTH) : 2770.0}]
set die_height [expr {[info exists ::env(DIE_HEIGHT)] ? $::env(DIE_HEIGHT) : 2146.0}]
set core_margin 10.0
set site_width 0.48
set row_height 3.78
set lane_strip_width [flow_setting LANE_STRIP_WIDTH 270.0]
set lane_region_width 130.0
set column_width 900.0
set spine_width 50.0
set pair_channels [flow_setting PAIR_CHANNELS {80.0 80.0 110.0 80.0}]
set pair_gap 20.0
set clock_strip_height [flow_setting CLOCK_STRIP_HEIGHT 150.0]
set east_margin 10.0
set tie_separation 1.0
set tie_share_bin 40.0
set tie_share_loads 8
set table_east_gap [flow_setting TABLE_EAST_GAP 100.0]
set table_drop [flow_setting TABLE_DROP 1.0]

# The lane strip gives 60 um to the east region, the channel of banks 4 and 5 is the widest, and the sine tables
# stand at the outer corners of the pipeline bands, each 100 um from the east edge (runs/, record 25)

# Write path regions: each pair's write register at its channel's west end, the queue beside the parser
# under the north edge, and the bus buffered at the top of the write spine
set pair_region_width [flow_setting PAIR_REGION_WIDTH 300.0]
set write_region_width [flow_setting WRITE_REGION_WIDTH 400.0]
set write_region_height [flow_setting WRITE_REGION_HEIGHT 350.0]
set write_region_offset [flow_setting WRITE_REGION_OFFSET 0.0]
set write_bus_buffer sg13g2_buf_4
set write_bus_inset 4.0
set write_region_cells [flow_setting WRITE_REGION_CELLS {^u_window_buffer\.u_queue\.}]

# Macro halos, by side of the macro as placed: pin side, back side, west and east
set bank_halo_pins 6.0
set bank_halo_back 10.0
set bank_halo_side 4.0
set macro_halo 10.0

# Spines and channel ends keep room for the buses past and into the banks
set spine_density 20.0
set mouth_length 100.0
set mouth_density 30.0

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 24.0
set sram_strap_offset 6.0

# Scan
# Flops whose Q_N is unused take the scan flop without it, which is smaller and draws less power an edge
set scan_flop sg13g2_sdfrbpq_1
set scan_flop_inverted sg13g2_sdfrbp_1
set scan_flops {^sg13g2_sdfrbpq?_[12]$}
set scan_chains 13
set synchronizer_stage {(^|\.)u_\w*sync\.stage[12](\[\d+\])?\$}

# Scan domains, by the clock mux at the head of each tree, and their chains
set domain_roots {
  lane0 {g_lane[0].u_clock_mux.u_cell}
  lane1 {g_lane[1].u_clock_mux.u_cell}
  lane2 {g_lane[2].u_clock_mux.u_cell}
  lane3 {g_lane[3].u_clock_mux.u_cell}
  pclk  {u_pclk_mux.u_cell}
  core  {u_core_clock_mux.u_cell}
}
set domain_chains {lane0 {0} lane1 {1} lane2 {2} lane3 {3} pclk {4} core {5 6 7 8 9 10 11 12}}
set chain_stripe 40.0

# Placement
set target_utilization 62.0
set utilization_tolerance 0.5
set place_density 0.70

# Clock trees
set clock_root_inset 20.0
set root_gate_pitch 12.0
set tree_max_skew 0.3
# Slew (ns) that the tree's leaves aim at on register clock pins at the slow corner. The clock-pin limit is
# 0.15 ns at the typical corner, where slews read about two thirds of the slow corner's, and the registers'
# clock power barely moves between 0.1 and 0.3 ns, while a tighter aim takes larger leaf drivers.
set tree_max_slew 0.15
# Leaf gates whose latest register comes more than the margin (ns) after this quantile of the clock's
# registers take their clock from an earlier net of the tree, at most the reach (um) from its driver
set balance_quantile 0.99
set balance_margin 0.03
set balance_reach 700.0
set balance_tries 6
set hold_margin 0.05
set shift_setup_margin 0.4
set scan_balance_rounds 12
set scan_balance_tolerance 0.1
set scan_delay_cell sg13g2_dlygate4sd3_1
set scan_delay_step 0.6
set scan_trim_cell sg13g2_buf_2
set scan_trim_step 0.1

# Routing
set repair_cap_margin 10
set repair_slew_margin 10
set signal_layers Metal2-Metal5
set top_supply_layer TopMetal1
set route_adjust_low 0.3
set route_adjust_metal2 0.5
set route_adjust_upper 0.15
set threads 8

# Extraction rules of the kit, as the installed flow gives them
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Sign-off times the slow corner with maximum and the fast one with minimum RC, which it takes as the
# nominal extraction with the wire capacitance scaled by these factors
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

# Global route's estimate scales each layer's area and edge capacitance from the LEF by this fit. Over
# 2,000 nets of release 1.1's first routed layout, the extraction read 1.6 times an estimate fitted at 1.10
# on nets above 200 um (0.18 against 0.11 fF/um at the slow corner) and 1.3 times on nets of 20 to 100 um,
# alike on Metal2 to Metal5 (runs/, record 24). The fit is set for the long nets, whose delay the estimate missed.
set estimate_cap_fit 1.75

# Row fill
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Cells that placement and repair add, left out of the starting utilization
set inserted_cells {^(rebuffer|fanout|load_slew|input|output|max_cap|max_length|split|wire|clkbuf|clkload|cts|hold|place)\d+$}

# Edges of the signal pins
set pin_edges {
  left   {rx_clk* rx*_rst_n rx*_data* rx*_k*}
  right  {dfe_*}
  top    {air_time* core_clk core_rst_n pclk presetn apb_*}
  bottom {scan_clk test_mode scan_en scan_in* scan_out*}
}
