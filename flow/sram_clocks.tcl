# Clock leaves on the routed layout

# The tree builder sizes its leaf drivers on estimated wires, and a routed leaf can come out slower than
# its aim. First, the driver of every register clock pin that reads more slew than the aim on the routed
# wires is sized up. Then the early sinks: an SRAM clock pin sits alone on a short leaf of the core clock
# tree and can arrive ahead of every flop, which the tree builder does not balance, and a few leaves of
# flops can arrive early too. Every core_clk sink that arrives more than the skew aim before the latest one,
# and every SRAM pin that arrives before the earliest flop, is moved behind a chain of buffers beside its
# leaf's driver, one buffer for each step of lateness that it lacks. The ECO rounds after this stage repair
# the hold time that those sinks' inputs lose.
set corners {slow}
source flow/setup.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
routing_layers
read_corner_parasitics route
read_sdc constraints/twb_func.sdc

# At most this clock-pin slew (ns) at the slow corner, for the limit of 0.15 ns at the typical corner. A
# slew at the typical corner reads two thirds of the slow corner's where the driver sets it, and up to
# three quarters of it on a long leaf wire, whose resistance sets it.
set clock_pin_slew_aim 0.18
set drive_steps {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}

# Return the next larger cell of a clock buffer's or inverter's kind, or nothing
proc larger_drive {master_name} {
  global drive_steps
  set step [lsearch -exact $drive_steps $master_name]
  if {$step < 0 || $step % 5 == 4} {
    return ""
  }
  return [lindex $drive_steps [expr {$step + 1}]]
}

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

remove_fillers
global_route -start_incremental

# Size up, one drive step a round, the driver of each register clock pin that reads more slew than the aim
# on the routed wires, whose extraction stands for a resized driver's wires too. Where the driver has no larger drive, or is no buffer or inverter, the pins over the
# aim go behind a buffer each, beside the pin, since the tree builder can put far pins on one leaf; those
# buffers are sized with the chains below, on estimated wires. Resized drivers' wires and split leaves' wires
# are taken up and routed again with the stage's new nets.
set split_buffer sg13g2_buf_4
set resized_leaves 0
set split_leaves 0
set split_buffers {}
set split_drivers {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  set driver_slew {}
  set driver_pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_pin_slew_aim} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[lsearch -exact $split_drivers $name] >= 0} continue
    dict set drivers $name $cell
    dict lappend driver_pins $name $pin
    if {![dict exists $driver_slew $name] || [dict get $driver_slew $name] < $slew} {
      dict set driver_slew $name $slew
    }
  }
  set resized {}
  dict for {name cell} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "sram clocks: ERROR no instance $name in the database"
      exit 1
    }
    set master_name [[$inst getMaster] getName]
    set larger [larger_drive $master_name]
    set slew [format %.3f [dict get $driver_slew $name]]
    if {$larger ne ""} {
      puts "sram clocks: leaf round $round, $name drives clock pins at up to $slew ns of slew, now a $larger"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      replace_cell $cell $larger
      lappend resized $inst
      incr resized_leaves
      continue
    }

    # Put each pin over the aim behind a buffer of its own beside it, since the pins of such a leaf can lie
    # hundreds of microns apart
    set leaf [get_nets -of_objects [lindex [dict get $driver_pins $name] 0]]
    set leaf [$block findNet [get_full_name $leaf]]
    set wire [$leaf getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach pin [dict get $driver_pins $name] {
      set sink [$block findInst [get_full_name [get_property $pin instance]]]
      set iterm [$sink findITerm [get_property $pin lib_pin_name]]
      set buffer_name clkbuf[expr {910000 + [llength $split_buffers]}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] $buffer_name]
      set branch [odb::dbNet_create $block ${buffer_name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm X] connect $branch
      $iterm disconnect
      $iterm connect $branch
      lassign [$sink getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend resized $buffer
      lappend split_buffers $buffer
    }
    puts "sram clocks: leaf round $round, $name ($master_name) drives\
      [llength [dict get $driver_pins $name]] clock pins at up to $slew ns of slew, each now behind a\
      buffer of its own"
    lappend split_drivers $name
    incr split_leaves
  }
  if {[llength $resized] == 0} break
  legalize_buffers $block $resized
}
puts "sram clocks: $resized_leaves leaf drivers sized up, $split_leaves leaves split"

# Take the arrival of every core_clk clock pin, midway between early and late as the clock report does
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

legalize_buffers $block $changed

# Size each chain's last buffer, and each buffer of a split leaf, up one drive step a round, while a pin
# that it drives sees more slew than the aim. The slew is read at the slow corner on wires estimated from
# the placement, scaled as the clock tree stage scales them. A chain from a large leaf can drive pins spread
# over a few hundred microns, which its leaf gave a stronger driver than the smallest.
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
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set resized {}
  foreach buffer [concat $chain_ends $split_buffers] {
    set net [[$buffer findITerm X] getNet]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set larger [larger_drive [[$buffer getMaster] getName]]
    if {$worst <= $clock_pin_slew_aim || $larger eq ""} continue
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
