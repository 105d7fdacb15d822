# Timing ECO of twb on the routed layout

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
routing_layers

# Time the scan shift on the routed wires. The shift stage repairs hold on placement estimates, and the
# routed lane trees and lane inputs can come out slower than those by more than its margin. The repairs
# read parasitics from a SPEF, not from extraction, and the constraints come last, because their port
# budgets count from the clock arrivals that the parasitics give.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
read_sdc constraints/twb_shift.sdc
set stage eco_before
source flow/timing_report.tcl

# Note every cell's master, place and status, so that only new, resized or moved cells lose their wires
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Repair load and slew on the extracted wires, then hold in shift, with the fill taken out so that the
# new cells find room. Only the ends that miss the margin get delay, since the repair otherwise pads
# hundreds of ends that already meet it.
remove_fillers
global_route -start_incremental
repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves

# Lock the cells that were there, legalize the new ones beside them, then free the old ones again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new, resized or moved cells"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $status $name]
  }
}

# Take the wires off every net of a changed cell, so that the router joins its pins afresh
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: wires taken off $rerouted nets"

filler_placement $fill_cells
global_connect
check_placement

# Route the changed nets
global_route -end_incremental -congestion_report_file $build_dir/eco_overflow.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/eco_antenna.rpt

save_stage eco
