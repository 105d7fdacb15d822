# Database helpers

# Write the stage's database, DEF and netlist
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
  puts "saved $build_dir/$name.odb, $name.def and $name.v"
}

# Drop the escapes that the database keeps in names
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Name the driver of a net, or an empty string
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Follow a net back through buffers and inverter pairs to the net that drives it upright
proc upright_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} break
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set net [[$driver findITerm A] getNet]
  }
  expr {$inverted ? "NULL" : $net}
}

# Remove tie cells whose outputs drive nothing
proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# Give the router its layers and leave room on the crowded lower ones
proc routing_layers {} {
  global signal_layers route_adjust_low route_adjust_metal2 route_adjust_upper
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjust_low
  set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
  set_global_routing_layer_adjustment Metal4-Metal5 $route_adjust_upper
}

# Copy a SPEF with its capacitance unit scaled, which scales every capacitance in it
proc scale_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "no C_UNIT line in $source"
  }
  fcopy $in $out
  close $in
  close $out
}

# Read a stage's extracted parasitics for each loaded corner
proc read_corner_parasitics {stage} {
  global corners build_dir
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $build_dir/${stage}_$corner.spef
    } else {
      read_spef $build_dir/${stage}_$corner.spef
    }
  }
}

# Scale the estimated wire capacitance of each corner by the same factors
proc corner_layer_rc {} {
  global corners corner_cap_scale estimate_cap_fit
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} continue
    set width [expr {[$layer getWidth] / double($dbu)}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
    foreach corner $corners {
      set scaled [expr {$capacitance * $estimate_cap_fit * [dict get $corner_cap_scale $corner]}]
      set_layer_rc -corner $corner -layer [$layer getName] -resistance $resistance -capacitance $scaled
    }
  }
}

# Tell whether signoff/pending lists a key
proc pending {key} {
  set channel [open signoff/pending]
  set rows [split [read $channel] "\n"]
  close $channel
  foreach row $rows {
    set listed [lindex [split [string trim $row]] 0]
    if {$listed ne "" && [string match $listed $key]} {
      return 1
    }
  }
  return 0
}
