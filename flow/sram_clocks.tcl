# SRAM clock delay on the routed layout

# An SRAM clock pin sits alone on a short leaf of the core clock tree and can arrive ahead of every flop,
# which the tree builder does not balance. Where an SRAM pin of core_clk arrives before the earliest flop,
# a buffer beside the leaf's driver moves it later, and the tree's skew no longer counts it. The ECO
# rounds after this stage repair the hold time that the SRAM's inputs lose.
set corners {slow}
source flow/setup.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
routing_layers
read_corner_parasitics route
read_sdc constraints/twb_func.sdc

# Take the arrival of every core_clk clock pin, midway between early and late as the clock report does
set sram_pins {}
set earliest_flop 1e9
foreach pin [all_registers -clock core_clk -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
  set arrival [expr {($early + $late) / 2.0}]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [list $pin $arrival]
  } elseif {$arrival < $earliest_flop} {
    set earliest_flop $arrival
  }
}
puts "sram clocks: earliest flop at [format %.3f $earliest_flop] ns"

# Group the early SRAM pins by the leaf that drives them
set early_pins {}
foreach entry $sram_pins {
  lassign $entry pin arrival
  puts "sram clocks: [get_full_name $pin] at [format %.3f $arrival] ns"
  if {$arrival >= $earliest_flop} continue
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  dict lappend early_pins [[$iterm getNet] getName] $iterm
}

# Put a buffer beside the driver of each group's leaf, with the group on a net of its own. The buffer is as
# strong as a leaf driver, so that the pins keep the slew they had.
set sram_clock_buffer sg13g2_buf_2
remove_fillers
global_route -start_incremental
set master [[ord::get_db] findMaster $sram_clock_buffer]
set changed {}
set count 0
dict for {net_name iterms} $early_pins {
  set leaf [$block findNet $net_name]
  set name clkbuf[expr {900000 + $count}]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  foreach net [list $leaf $branch] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "sram clocks: $name drives [llength $iterms] SRAM clock pins from $net_name"
  incr count
}
puts "sram clocks: $count buffers"

# Legalize the new buffers beside the locked cells, then route their nets
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental -congestion_report_file $build_dir/sram_clocks_overflow.rpt
detailed_route -output_drc $build_dir/sram_clocks_drc.rpt -verbose 1
check_antennas -report_file $build_dir/sram_clocks_antenna.rpt

save_stage sram_clocks
