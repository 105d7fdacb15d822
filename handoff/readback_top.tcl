# Test top with the hand-off abstract and timing model

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
set result_dir $build_dir/readback
file mkdir $result_dir
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}

# Read the cells with the block's own Liberty, and the block's abstract and timing model
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $handoff_dir/twb.lef
read_liberty $cell_liberty/[dict get $cell_views $corner].lib
set model_name [expr {$mode eq "func" ? "twb_$corner" : "twb_${mode}_$corner"}]
read_liberty $handoff_dir/$model_name.lib
read_verilog handoff/top.v
link_design twb_top

# Floorplan the top with a margin round the block, and place the block at its centre
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set master [$db findMaster twb]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set margin 100.0
set top_width [expr {$block_width + 2 * $margin}]
set top_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] \
  -core_area [list 10 10 [expr {$top_width - 10}] [expr {$top_height - 10}]] -site CoreSite
make_tracks
set instance [[ord::get_db_block] findInst u_twb]
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
puts [format "readback: top %.1f by %.1f um, block %.1f by %.1f um at (%.1f, %.1f)" \
  $top_width $top_height $block_width $block_height $margin $margin]

# Place the top's pins near the block's, and time the wires between them from the placement
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Time the top against its own constraints
puts "readback: top with the $mode model at $corner"
read_sdc handoff/top.sdc
check_setup -verbose
report_tns
report_wns
report_worst_slack -min

# Record the port windows
source handoff/port_windows.tcl
set session ${mode}_$corner
write_port_windows $result_dir/top_$session.txt $mode $corner
report_checks -from [get_ports {rx0_data[0]}] -path_delay min_max -format full_clock_expanded > $result_dir/top_${session}_paths.rpt
report_checks -to [get_ports {dfe_valid[0]}] -path_delay min_max -format full_clock_expanded >> $result_dir/top_${session}_paths.rpt
puts "readback: top windows in $result_dir/top_$session.txt"
