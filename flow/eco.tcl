# Timing ECO of twb on the routed layout, one mode a round

# The second pair of rounds repairs what the first pair's new wires still miss, on their extraction. A last
# functional round follows, since the shift round's repair of load and slew cannot see the functional setup
# paths: in run 88 (runs/, record 26) it put two buffers on a sine table's read path, 0.232 ns short.
set mode $::env(MODE)
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set rounds {func,1 {sram_clocks eco_func} shift,1 {eco_func eco} func,2 {eco eco2_func} shift,2 {eco2_func eco2}
  func,3 {eco2 eco3_func}}
lassign [dict get $rounds $mode,$round] source_stage stage_name
set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/$source_stage.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
routing_layers

# List each SRAM output's read path: its worst setup slack, the nets and buffers from the pin on through
# single buffers and inverters, and the pin. Antenna diodes on a net are not counted as its loads.
proc sram_read_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set slack [get_property [get_pins [sdc_name "[plain_name $inst]/[[$iterm getMTerm] getName]"]] slack_max]
      set nets {}
      set cells {}
      while {$net ne "NULL"} {
        lappend nets [get_nets [sdc_name [plain_name $net]]]
        set loads {}
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![string match {sg13g2_antenna*} [[[$sink getInst] getMaster] getName]]} {
            lappend loads $sink
          }
        }
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        if {![string match {sg13g2_[bi][un][fv]_*} [[$cell getMaster] getName]]} break
        lappend cells [get_cells [sdc_name [plain_name $cell]]]
        set net "NULL"
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            set net [$output getNet]
          }
        }
      }
      lappend chains [list $slack $nets $cells $iterm]
    }
  }
  return $chains
}

# Escape the brackets of a name for the timing commands
proc sdc_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Time the mode on the routed wires as sign-off extracts them. The constraints come after the parasitics,
# because their port budgets count from the clock arrivals that the parasitics give.
read_corner_parasitics $source_stage
read_sdc constraints/twb_$mode.sdc
set stage ${stage_name}_before
source flow/timing_report.tcl

# Note every cell's master, place and status, so that only new, resized or moved cells lose their wires
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Repair with the fill taken out, so that new cells find room. The functional round repairs load and slew
# with 15% of each limit in hand, since its new wires can come out longer than those its repairs saw, then
# setup. The shift round mends only what still breaks a limit, because it cannot see the functional
# round's setup paths. Both repair hold. Where the router has options for it, placed cells stay where they
# stand and only the ends that miss the margin get delay, since the repair otherwise pads hundreds of ends
# that already meet it. No cell is made smaller, because a resized cell is routed again.
set setup_margin 0.05

# The first round's repaired paths came out up to 0.12 ns slower once routed than its estimate, so the
# later rounds keep more in hand
if {$round >= 2} {
  set setup_margin 0.2
}
# The last round mends only what breaks a limit, so that it adds cells only where it must
set limit_margin [expr {$round == 3 ? 0 : 15}]
set hold_margin 0.02

# Buffer that drives a read path's wire from an SRAM's output pin
set sram_read_buffer sg13g2_buf_8
remove_fillers
global_route -start_incremental
set reopened {}
if {$mode eq "func"} {

  # Give each SRAM read path that still misses setup in the last round one buffer at the macro's pin in
  # place of its chain. The shift rounds' load repair and the functional rounds' setup repair, which time
  # new nets without wires, can string a chain there that doubles back around the macro: on run 134 a sine
  # table's read path came out of the rounds with 14 buffers and 0.021 ns short, and taking the chain out
  # alone left the pin driving 145 fF against its limit of 64 fF (run 136).
  if {$round == 3} {
    set chain_cells {}
    set sources {}
    foreach chain [sram_read_chains $block] {
      lassign $chain slack nets cells source
      if {$slack < 0 && [llength $cells] > 0} {
        lappend chain_cells {*}$cells
        lappend sources $source
      }
    }
    puts "eco $mode: [llength $chain_cells] buffers taken out of [llength $sources] SRAM read paths"
    if {[llength $chain_cells] > 0} {
      remove_buffers {*}$chain_cells
    }
    foreach source $sources {
      set box [$source getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set net [get_nets [sdc_name [plain_name [$source getNet]]]]
      insert_buffer -net $net -buffer_cell $sram_read_buffer -location [list $x $y] -buffer_name sram_read \
        -net_name sram_read
      lappend reopened $source
    }
  }
  repair_design -cap_margin $limit_margin -slew_margin $limit_margin

  # Keep the SRAM read paths that meet setup out of the setup repair. Their delay is nearly all the
  # macro's, and the buffers that the repair adds there to reach its margin come out slower once routed:
  # on run 134 a bank's read path went from +0.230 ns before the rounds to -0.102 ns after them. A read
  # path that misses, such as one that the shift round has buffered for load, is still repaired.
  set kept {}
  foreach chain [sram_read_chains $block] {
    lassign $chain slack nets cells source
    if {$slack >= 0} {
      lappend kept {*}$nets {*}$cells
    }
  }
  puts "eco $mode: [llength $kept] nets and cells of SRAM read paths kept"
  set_dont_touch $kept
  repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_options -skip_size_down
  unset_dont_touch $kept
} else {
  repair_design -cap_margin 0 -slew_margin 0
}
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options -skip_size_down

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
puts "eco $mode: [llength $changed] new, resized or moved cells"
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
foreach source $reopened {
  set net [$source getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco $mode: wires taken off $rerouted nets"

filler_placement $fill_cells
global_connect
check_placement

# Route the changed nets
global_route -end_incremental -congestion_report_file $build_dir/${stage_name}_overflow.rpt
detailed_route -output_drc $build_dir/${stage_name}_drc.rpt -verbose 1
check_antennas -report_file $build_dir/${stage_name}_antenna.rpt

save_stage $stage_name
