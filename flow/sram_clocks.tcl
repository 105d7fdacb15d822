# Early clock leaves on the routed layout

# An SRAM clock pin sits alone on a short leaf of the core clock tree and can arrive ahead of every flop,
# which the tree builder does not balance, and a few leaves of flops can arrive early too. Every core_clk
# sink that arrives more than the skew aim before the latest one, and every SRAM pin that arrives before the
# earliest flop, is moved behind a chain of buffers beside its leaf's driver, one buffer for each step of
# lateness that it lacks. The ECO rounds after this stage repair the hold time that those sinks' inputs lose.
set corners {slow}
source flow/setup.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
routing_layers
read_corner_parasitics route
read_sdc constraints/twb_func.sdc

# Take the arrival of every core_clk clock pin, midway between early and late as the clock report does
# At most this clock-pin slew (ns) at the slow corner on estimated wires, for the typical corner's 0.15 ns
set clock_pin_slew_aim 0.20

set sinks {}
set earliest_flop 1e9
set latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
  set arrival [expr {($early + $late) / 2.0}]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set sram [[$inst getMaster] isBlock]
  lappend sinks [list $pin $arrival $sram]
  if {!$sram && $arrival < $earliest_flop} {
    set earliest_flop $arrival
  }
  set latest [expr {max($latest, $arrival)}]
}
set leaf_skew_aim 0.55
set floor [expr {$latest - $leaf_skew_aim}]
puts "sram clocks: earliest flop at [format %.3f $earliest_flop] ns, latest sink at [format %.3f $latest] ns,\
  floor [format %.3f $floor] ns"

# Group the early pins by the leaf that drives them, with the most that a pin of each group lacks and the
# group's latest arrival
set early_pins {}
set group_lack {}
set group_late {}
foreach entry $sinks {
  lassign $entry pin arrival sram
  if {$sram} {
    puts "sram clocks: [get_full_name $pin] at [format %.3f $arrival] ns"
  }
  set aim [expr {$sram ? max($floor, $earliest_flop) : $floor}]
  if {$arrival >= $aim} continue
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net_name [[$iterm getNet] getName]
  dict lappend early_pins $net_name $iterm
  if {![dict exists $group_lack $net_name]} {
    dict set group_lack $net_name 0.0
    dict set group_late $net_name 0.0
  }
  dict set group_lack $net_name [expr {max([dict get $group_lack $net_name], $aim - $arrival)}]
  dict set group_late $net_name [expr {max([dict get $group_late $net_name], $arrival)}]
}

# Put a chain of buffers beside the driver of each group's leaf, with the group on a net of its own. Each
# buffer is the smallest leaf driver and adds about 0.1 ns on this tree. A chain never takes its group past
# the latest sink. The last buffer of a chain is sized below by the slew at its pins.
set sram_clock_buffer sg13g2_buf_2
set buffer_step 0.1
remove_fillers
global_route -start_incremental
set master [[ord::get_db] findMaster $sram_clock_buffer]
set changed {}
set chain_ends {}
set count 0
dict for {net_name iterms} $early_pins {
  set lack [dict get $group_lack $net_name]
  set room [expr {$latest - [dict get $group_late $net_name] - 0.02}]
  set length [expr {min(3, int(ceil($lack / $buffer_step)), int(floor($room / $buffer_step)))}]
  if {$length < 1} {
    puts "sram clocks: $net_name lacks [format %.3f $lack] ns but has no room for a buffer"
    continue
  }
  set leaf [$block findNet $net_name]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set wire [$leaf getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set source $leaf
  for {set step 0} {$step < $length} {incr step} {
    set name clkbuf[expr {900000 + $count}]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    set source $branch
    incr count
  }
  lappend chain_ends $buffer
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $source
  }
  puts "sram clocks: $length buffers in front of [llength $iterms] clock pins of $net_name, which lack\
    [format %.3f $lack] ns"
}
puts "sram clocks: $count buffers"

# Legalize the new or resized buffers beside the locked cells
proc legalize_buffers {block changed} {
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
}
legalize_buffers $block $changed

# Size each chain's last buffer up, one drive step a round, while a pin of its group sees more slew than
# the aim. The slew is read at the slow corner on wires estimated from the placement, scaled as the clock
# tree stage scales them. A chain from a large leaf can drive pins spread over a few hundred microns, which
# its leaf gave a stronger driver than the smallest.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} continue
  set width [expr {[$layer getWidth] / double($dbu)}]
  set resistance [expr {[$layer getResistance] / $width / 1000.0}]
  set capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
  set_layer_rc -layer [$layer getName] -resistance $resistance \
    -capacitance [expr {$capacitance * $estimate_cap_fit * [dict get $corner_cap_scale slow]}]
}
set drive_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set resized {}
  foreach buffer $chain_ends {
    set net [[$buffer findITerm X] getNet]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set step [lsearch -exact $drive_steps [[$buffer getMaster] getName]]
    if {$worst <= $clock_pin_slew_aim || $step < 0 || $step == [llength $drive_steps] - 1} continue
    set larger [lindex $drive_steps [expr {$step + 1}]]
    puts "sram clocks: round $round, [$buffer getName] drives [expr {[llength [$net getITerms]] - 1}] pins at up to\
      [format %.3f $worst] ns of slew, now a $larger"
    replace_cell [get_cells [$buffer getName]] $larger
    lappend resized $buffer
  }
  if {[llength $resized] == 0} break
  legalize_buffers $block $resized
}

# Route the new nets
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental -congestion_report_file $build_dir/sram_clocks_overflow.rpt
detailed_route -output_drc $build_dir/sram_clocks_drc.rpt -verbose 1
check_antennas -report_file $build_dir/sram_clocks_antenna.rpt

save_stage sram_clocks
