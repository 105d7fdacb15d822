# Pin access of the hand-off abstract

source flow/settings.tcl
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$build_dir/handoff/twb.lef"}]
set out_dir [expr {[info exists ::env(PIN_ACCESS_DIR)] ? $::env(PIN_ACCESS_DIR) : "$build_dir/pin_access"}]
file mkdir $out_dir
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Read the kit's technology and cells, the block's abstract and the test top
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $abstract
read_verilog handoff/top.v
link_design twb_top
puts "pin_access: abstract $abstract, outputs in $out_dir"

# Leave about 100 um round the block, a whole number of both pin layers' pitches, so that the block's
# pins stay on the top's tracks
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
set pitch_x [[$tech findLayer $pin_layer_vertical] getPitch]
set pitch_y [[$tech findLayer $pin_layer_horizontal] getPitch]
set gcd $pitch_x
set remainder $pitch_y
while {$remainder} {
  lassign [list $remainder [expr {$gcd % $remainder}]] gcd remainder
}
set step [expr {$pitch_x / $gcd * $pitch_y}]
set margin [expr {int(ceil(100.0 * $dbu / $step)) * $step / double($dbu)}]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set top_width [expr {$block_width + 2 * $margin}]
set top_height [expr {$block_height + 2 * $margin}]

# Floorplan the top and place the block in the middle
initialize_floorplan -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $core_margin $core_margin [expr {$top_width - $core_margin}] [expr {$top_height - $core_margin}]] \
  -site CoreSite
make_tracks
place_inst -name u_twb -origin [list $margin $margin] -status FIRM
puts [format "pin_access: top %.2f by %.2f um, block %.2f by %.2f um at (%.2f, %.2f)" \
  $top_width $top_height $block_width $block_height $margin $margin]

# Keep the top's rows, where the router may add antenna diodes, away from the block
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold each top pin to the edge of its block pin, and let the pin placer put it opposite that pin
set block [ord::get_db_block]
set edge_of {}
dict for {edge patterns} $pin_edges {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[dict exists $edge_of $name]} {
          fail "top pin $name matches the [dict get $edge_of $name] and $edge edges"
        }
        dict set edge_of $name $edge
        lappend names $name
        break
      }
    }
  }
  puts "pin_access: [llength $names] top pins on the $edge edge"
  set_io_pin_constraint -pin_names $names -region $edge:*
}
foreach bterm [$block getBTerms] {
  if {![dict exists $edge_of [$bterm getName]]} {
    fail "top pin [$bterm getName] has no edge in the settings"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Route on the block's own signal layers alone, since TopMetal1 carries its supply straps and TopMetal2
# belongs to the chip
set_routing_layers -signal $signal_layers
set drc_file $out_dir/pin_access_drc.rpt
set check_file $out_dir/pin_access_check.rpt
set overflow_file $out_dir/pin_access_overflow.rpt
file delete -force $drc_file $check_file $overflow_file
set start [clock milliseconds]

# Let the global route finish with overflow, so that the checks below name the nets that it leaves
global_route -congestion_report_file $overflow_file -allow_congestion
detailed_route -output_drc $drc_file -verbose 1
set router_violations [drt::detailed_route_num_drvs]
puts [format "pin_access: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Check the routed top again, cells and blockages included
drt::check_drc -output_file $check_file
set antenna_nets [check_antennas -report_file $out_dir/pin_access_antenna.rpt]
write_def $out_dir/pin_access.def

# Gather the metal of a net's wire, one list of layer and box for each shape; a via gives its two metals
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      set dx [expr {[$shape xMin] - [$bounds xMin]}]
      set dy [expr {[$shape yMin] - [$bounds yMin]}]
      set metals [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $metals} {
          lappend boxes [list $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
      lappend shapes $boxes
    }
  }
  return $shapes
}

# Gather the shapes of an instance pin, placed
proc iterm_shapes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

# Tell whether two lists of layer and box touch on a layer
proc shapes_touch {first second} {
  foreach a $first {
    lassign $a layer ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b other bx0 by0 bx1 by1
      if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

# Count the violations of each report by type and layer, and note the nets that they name. The global
# router writes its report only where it leaves overflow.
set faulty {}
foreach {label file} [list "global route" $overflow_file router $drc_file check $check_file] {
  if {$label eq "global route" && ![file exists $file]} continue
  if {![file readable $file]} {
    fail "the $label report $file can't be read"
    continue
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set types {}
  set count 0
  set type ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} continue
    if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict lappend faulty [string range $source 4 end] $type
        }
      }
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
      if {$type eq ""} {
        fail "the $label report $file gives a box with no violation type at line $number"
      }
      dict incr types [expr {$layer eq "-" ? $type : "$type on $layer"}]
      incr count
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
      fail "the $label report $file can't be read at line $number: $line"
    }
  }
  if {$type ne ""} {
    fail "the $label report $file ends in a violation with no box"
  }
  if {$label eq "router" && $count != $router_violations} {
    fail "the router counted $router_violations violations, its report $file $count"
  }
  puts "pin_access: $label report, $count violations"
  dict for {kind number} $types {
    puts [format "pin_access:   %-28s %d" $kind $number]
  }
  if {$count} {
    fail "the $label report holds $count violations"
  }
}

# Follow each net's metal from its top pin, and count the block pins that it reaches
set instance [$block findInst u_twb]
set nets 0
set routed 0
set opens 0
set reached 0
set missed {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set pin [$mterm getName]
  set iterm [$instance findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend missed $pin
    fail "block pin $pin is on no net of the top"
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend missed $pin
    fail "net [$net getName] is not routed"
    continue
  }
  incr routed
  if {[llength [$net getBTerms]] != 1} {
    lappend missed $pin
    fail "net [$net getName] has [llength [$net getBTerms]] top pins"
    continue
  }

  # Join metal to the net's top pin until nothing more touches it
  set bterm [lindex [$net getBTerms] 0]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set names [list "top pin [$bterm getName]"]
  set items [list $boxes]
  foreach net_iterm [$net getITerms] {
    lappend names "[[$net_iterm getInst] getName]/[[$net_iterm getMTerm] getName]"
    lappend items [iterm_shapes $net_iterm]
  }
  set terminals [llength $items]
  lappend items {*}[wire_shapes [$net getWire]]
  set joined [lrepeat [llength $items] 0]
  lset joined 0 1
  set frontier {0}
  while {[llength $frontier]} {
    set next {}
    foreach i $frontier {
      for {set j 1} {$j < [llength $items]} {incr j} {
        if {![lindex $joined $j] && [shapes_touch [lindex $items $i] [lindex $items $j]]} {
          lset joined $j 1
          lappend next $j
        }
      }
    }
    set frontier $next
  }
  set unjoined {}
  for {set i 1} {$i < $terminals} {incr i} {
    if {![lindex $joined $i]} {
      lappend unjoined [lindex $names $i]
    }
  }
  if {"u_twb/$pin" in $unjoined} {
    lappend missed $pin
    fail "block pin $pin is not reached from top pin [$bterm getName]"
  } elseif {[dict exists $faulty [$net getName]]} {
    lappend missed $pin
    fail "block pin $pin is reached only through [join [lsort -unique [dict get $faulty [$net getName]]] {, }]"
  } else {
    incr reached
  }
  if {[llength $unjoined]} {
    incr opens
    fail "net [$net getName] is open at [join $unjoined {, }]"
  }
}
puts "pin_access: $nets nets on $signal_pins block signal pins, $routed routed, $opens open"
puts "pin_access: $reached of $signal_pins block pins reached"
if {[llength $missed]} {
  puts "pin_access: [llength $missed] not reached: [join $missed {, }]"
}

puts "pin_access: $antenna_nets nets over the antenna ratios"
if {$antenna_nets != 0} {
  fail "$antenna_nets nets break the antenna rules"
}

if {[llength $failures]} {
  puts "pin_access: FAIL, [llength $failures] findings"
  exit 1
}
puts "pin_access: PASS, $reached block pins reached"
