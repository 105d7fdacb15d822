# Synthesis of twb
# Words: output folder, PIPES, then the RTL files.

set out_dir [lindex $argv 0]
set pipes [lindex $argv 1]
set sources [lrange $argv 2 end]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count 4

# Read the slow corner, cells first so that they set the units
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef

# Keep the test-less clock gate out
set_dont_use sg13g2_lgcp_1

# Keep registers as written, each with the polarity of the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Infer leaf clock gates with the scan gate only
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

set_keep_hierarchy {lane_rx elastic_buffer deskew frame_parser window_buffer window_write_queue tracking_loop interp_pipe apb_bridge reg_file}
read_rtl -top twb -parameter PIPES=$pipes {*}$sources
read_sdc -read_dir /opt/signoff constraints/twb_func.sdc

# The inner stages and the hints guide the equivalence proof; they do not change the netlist
synthesize -content_names -stages $out_dir/stages
write_hints $out_dir/hints

# Write the netlist and reports
write_netlist -flat $out_dir/synth.v
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
report_tns >> $out_dir/synth_wns.rpt
