# Clock trees of twb

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/place.odb
read_sdc constraints/twb_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}

# Start every tree at its clock pin, and lock the roots there, since the tree builder and the repairs
# otherwise move them towards their loads
source flow/clock_roots.tcl
detailed_placement
foreach inst $clock_root_cells {
  $inst setPlacementStatus LOCKED
}

# Build the trees, keeping the root gates single so that each branch has one enable
clock_tree_synthesis {*}$tree_options -apply_ndr root_only
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc constraints/twb_func.sdc

# Bring the late branches behind leaf gates forward, such as the bank pairs' write registers at the
# channels' west ends, which the tree builder otherwise clocks after the banks by more than the skew
# limit. The wires are estimated as global route estimates them, each corner's capacitance scaled as
# sign-off scales its extraction, since the default values read those branches about 0.6 ns early.
source flow/balance_gates.tcl
corner_layer_rc
foreach round {1 2} {
  estimate_parasitics -placement
  balance_gated_branches core_clk $balance_quantile $balance_margin $balance_reach
}

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set stage cts
source flow/timing_report.tcl
report_clock_skew > $build_dir/cts_skew.rpt

save_stage cts
