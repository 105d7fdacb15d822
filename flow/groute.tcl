# Global route of twb

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/shift_hold.odb
set ::clock_tree_built 1
read_sdc constraints/twb_func.sdc
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}
routing_layers
corner_layer_rc

# Note the hold cells that the clock-tree and shift stages put in, and the shift stage's scan clock delay cells
set earlier_hold_cells {}
set scan_delay_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend earlier_hold_cells [$inst getName]
  } elseif {[regexp {^scan_delay\d+$} [$inst getName]]} {
    lappend scan_delay_cells [$inst getName]
  }
}
puts "groute: [llength $earlier_hold_cells] hold cells and [llength $scan_delay_cells] scan clock delay cells from earlier stages"

global_route -allow_congestion {*}$groute_options

# Repair on the routed wires, which detour around the banks, then route again. Each corner's wire
# capacitance is scaled as sign-off scales its extraction. The constraints are read again on those wires,
# since the port budgets count from the clock arrivals.
estimate_parasitics -global_routing
read_sdc constraints/twb_func.sdc
repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Give the spare setup slack back as smaller cells. The routed layouts have met setup by 0.17 to 0.28 ns
# more than global route estimates (runs 101 and 105), so a small margin is kept here. This session times
# only the functional mode, so the hold cells of the earlier stages and the delay cells that balance the
# scan clock's domains stay as they are. The step still speeds up some shift paths, whose hold the routed
# ECO's shift round repairs.
set recover_setup_margin 0.02
set kept_cells [get_cells -quiet [concat $earlier_hold_cells $scan_delay_cells]]
set_dont_touch $kept_cells
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
unset_dont_touch $kept_cells
detailed_placement
check_placement

tee -file $build_dir/groute_congestion.rpt -quiet \
  "global_route -congestion_report_file $build_dir/groute_overflow.rpt -allow_congestion -verbose $groute_options"

estimate_parasitics -global_routing
set stage groute
source flow/timing_report.tcl

save_stage groute
