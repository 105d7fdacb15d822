# Hold repair of twb in scan shift

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/twb_shift.sdc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}
set dbu [$block getDbUnitsPerMicron]

# Balance scan_clk over the domains
source flow/scan_clock.tcl

# Read the constraints again on the balanced tree and its wires, since the port budgets count from the
# clock arrivals. Then repair recovery from the reset ports, which reach the flops through the
# synchronizers' bypass in one period, then hold on the chains, where neighbours in one chain can sit on
# branches far apart.
estimate_parasitics -placement
read_sdc constraints/twb_shift.sdc
repair_timing -setup -setup_margin $shift_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set stage shift_hold
source flow/timing_report.tcl

save_stage shift_hold
