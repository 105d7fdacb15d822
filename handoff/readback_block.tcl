# Block timing from the hand-off netlist and parasitics

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
set result_dir $build_dir/readback
file mkdir $result_dir
set cell_views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $cell_views $corner] cell_view macro_view

# Read the cells with the Liberty that the views were made with, and the SRAMs
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_lef $pdk_refs/sg13g2_sram/lef/$macro.lef
}
read_liberty $cell_liberty/$cell_view.lib
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_liberty $pdk_refs/sg13g2_sram/lib/${macro}_$macro_view.lib
}

# Read the hand-off netlist and the corner's parasitics, then the block's own constraints
puts "readback: block netlist and $corner parasitics, mode $mode"
read_verilog $handoff_dir/twb.v
link_design twb
read_spef $handoff_dir/twb_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/twb_$mode.sdc
report_parasitic_annotation

# Record the port windows
source handoff/port_windows.tcl
set session ${mode}_$corner
write_port_windows $result_dir/block_$session.txt $mode $corner
report_checks -from [get_ports {rx0_data[0]}] -path_delay min_max -format full_clock_expanded > $result_dir/block_${session}_paths.rpt
report_checks -to [get_ports {dfe_valid[0]}] -path_delay min_max -format full_clock_expanded >> $result_dir/block_${session}_paths.rpt
puts "readback: block windows in $result_dir/block_$session.txt"
