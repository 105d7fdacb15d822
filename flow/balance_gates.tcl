# Bring the latest branches behind leaf clock gates forward in a built tree
#
# The tree builder balances the branches behind clock gates against the rest of the tree only coarsely.
# A leaf gate that stands far from its clock's trunk, and whose own branch is long, takes its clock at
# the same level as the registers beside it, and its registers then come last by the gate's delay and
# its branch's depth. This moves such a gate's clock pin to another net of the same polarity in its
# subtree, within a given distance of the gate, whose earlier arrival best makes up the lateness
# without bringing the branch's earliest register before the early end of the clock's arrivals. A move
# is kept only if, timed again with the gate's load on its new net, the branch ends earlier and still
# starts after that floor; otherwise the next candidate is tried. It adds no cell. A tree cell that
# then drives nothing is removed.
#
# Arrivals are the late rising ones of the session's parasitics, at the slowest corner loaded.

# The cells' fanout limit in the libraries, which binds the tree's nets too. A gate's clock pin is not
# moved onto a net that already has that many loads: on run 134 two moves left a leaf with nine.
set clock_max_fanout 8

# Count the loads of a net
proc net_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Role of an instance in a clock network: gate, buffer, inverter or other
proc clock_cell_role {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  foreach lib_pin [get_lib_pins -of_objects $cell] {
    if {[get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]} {
      return gate
    }
  }
  return other
}

# Late rising arrival at an instance's pin, or an empty string
proc pin_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[plain_name $inst]/$pin"]
  if {$sta_pin eq ""} {
    return ""
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The clock input and output of a tree cell or gate
proc clock_cell_pins {inst} {
  set in {}
  set out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set out $iterm
    } elseif {[clock_cell_role $inst] ne "gate" || $name eq "CLK"} {
      set in $iterm
    }
  }
  list $in $out
}

# Sinks behind a gate's output through buffers and inverters: each as {instance pin}, and whether
# another gate stands among them
proc gate_branch_sinks {gate} {
  lassign [clock_cell_pins $gate] in out
  set sinks {}
  set nested 0
  set front [list [$out getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set role [clock_cell_role $inst]
        if {$role in {buffer inverter}} {
          lassign [clock_cell_pins $inst] cell_in cell_out
          if {$cell_out ne ""} {
            lappend next [$cell_out getNet]
          }
        } elseif {$role eq "gate"} {
          set nested 1
        } else {
          lappend sinks [list $inst [[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  list $sinks $nested
}

# Latest and earliest arrival over a branch's sinks
proc branch_span {sinks} {
  set latest -1e9
  set earliest 1e9
  foreach sink $sinks {
    set arrival [pin_arrival {*}$sink]
    if {$arrival eq ""} continue
    if {$arrival > $latest} {
      set latest $arrival
    }
    if {$arrival < $earliest} {
      set earliest $arrival
    }
  }
  list $latest $earliest
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove tree cells left with no load, up the tree
proc remove_unloaded_tree_cells {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || [clock_cell_role $driver] ni {buffer inverter}} {
      return
    }
    lassign [clock_cell_pins $driver] in out
    set parent [expr {$in eq "" ? "NULL" : [$in getNet]}]
    puts "balance: removing [$driver getName], which drives nothing now"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
}

# Move the clock pins of leaf gates whose latest register comes more than `margin` after the quantile
# `quantile` of all register arrivals of the clock, at most `reach` microns from the new driver
proc balance_gated_branches {clock_name quantile margin reach} {
  global block dbu balance_tries clock_max_fanout
  set clock [get_clocks $clock_name]

  # Arrivals of every register of the clock
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set member([get_full_name $pin]) 1
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  if {[llength $arrivals] == 0} {
    error "balance: no register arrivals for $clock_name"
  }
  set target [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
  # No branch is brought forward past the same quantile from the early end, so that a move cannot
  # widen the skew at that end by more than it takes off at the late end
  set floor [lindex $arrivals [expr {int((1.0 - $quantile) * ([llength $arrivals] - 1))}]]
  puts [format "balance: %s, %d registers, latest %.3f ns, quantile %.3f at %.3f ns, floor %.3f ns" \
    $clock_name [llength $arrivals] [lindex $arrivals end] $quantile $target $floor]

  # Take the gates first, since the moves below remove tree cells
  set gates {}
  foreach inst [$block getInsts] {
    if {[clock_cell_role $inst] eq "gate"} {
      lappend gates $inst
    }
  }
  set moved 0
  foreach gate $gates {
    lassign [clock_cell_pins $gate] gate_in gate_out
    if {$gate_in eq "" || $gate_out eq ""} continue
    lassign [gate_branch_sinks $gate] sinks nested
    if {$nested || [llength $sinks] == 0} continue
    lassign [lindex $sinks 0] first_inst first_pin
    if {![info exists member([plain_name $first_inst]/$first_pin)]} continue
    lassign [branch_span $sinks] latest earliest
    set excess [expr {$latest - $target}]
    if {$excess <= $margin} continue
    set allowed [expr {$earliest - $floor}]

    # Walk up from the gate's clock net through buffers and inverters to the top of its subtree (the net
    # that a gate, a root cell or the port drives), counting the inversions
    set now [pin_arrival $gate [[$gate_in getMTerm] getName]]
    lassign [inst_centre $gate] gx gy
    set old [$gate_in getNet]
    set net $old
    set inverted 0
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || [clock_cell_role $driver] ni {buffer inverter}} break
      lassign [clock_cell_pins $driver] driver_in driver_out
      if {$driver_in eq ""} break
      if {[clock_cell_role $driver] eq "inverter"} {
        set inverted [expr {!$inverted}]
      }
      set net [$driver_in getNet]
    }

    # Candidates: the nets of that subtree with the gate's polarity whose buffer or inverter stands
    # within reach, and which bring the branch forward without its earliest register coming before
    # the floor. Staying in the subtree keeps the gate behind the same root gate, so behind the same
    # enables.
    set candidates {}
    set front [list [list $net 0]]
    while {[llength $front]} {
      lassign [lindex $front end] net parity
      set front [lrange $front 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set role [clock_cell_role $inst]
        if {$role ni {buffer inverter}} continue
        lassign [clock_cell_pins $inst] cell_in cell_out
        if {$cell_out eq "" || [$cell_out getNet] eq "NULL"} continue
        set child [$cell_out getNet]
        set child_parity [expr {$parity ^ ($role eq "inverter")}]
        lappend front [list $child $child_parity]
        if {$child_parity != $inverted || $child eq $old} continue
        if {[net_load_count $child] >= $clock_max_fanout} continue
        lassign [inst_centre $inst] dx dy
        set distance [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]
        if {$distance > $reach} continue
        set arrival [pin_arrival $inst [[$cell_out getMTerm] getName]]
        if {$arrival eq ""} continue
        set gain [expr {$now - $arrival}]
        if {$gain <= 0 || $gain > $allowed} continue
        # Rank by how far the gain misses the lateness, a tenth of a nanosecond weighing as 100 um
        set score [expr {1000.0 * abs($gain - $excess) + $distance}]
        lappend candidates [list $child $gain $score]
      }
    }
    set candidates [lrange [lsort -real -index 2 $candidates] 0 [expr {$balance_tries - 1}]]

    # Keep the first move after which, with the gate's load on its new net, the branch ends earlier and
    # starts no earlier than the floor
    set done 0
    foreach candidate $candidates {
      lassign $candidate new gain
      $gate_in disconnect
      $gate_in connect $new
      estimate_parasitics -placement
      lassign [branch_span $sinks] new_latest new_earliest
      if {$new_latest < $latest - $margin && $new_earliest >= $floor} {
        set gained [expr {$latest - $new_latest}]
        puts [format "balance: %s is %.3f ns late; its clock pin moves from %s to %s, %s" \
          [$gate getName] $excess [$old getName] [$new getName] \
          [format "%.3f ns estimated, %.3f ns earlier at its latest register" $gain $gained]]
        set done 1
        break
      }
      puts [format "balance: %s to %s not taken: its registers would span %.3f to %.3f ns" \
        [$gate getName] [$new getName] $new_earliest $new_latest]
      $gate_in disconnect
      $gate_in connect $old
      estimate_parasitics -placement
    }
    if {!$done} {
      puts [format "balance: %s is %.3f ns late, and none of %d nets of its polarity within %.0f um helps %s" \
        [$gate getName] $excess [llength $candidates] $reach \
        [format "without its earliest register (%.3f ns) coming before the floor" $earliest]]
      continue
    }
    remove_unloaded_tree_cells $old
    estimate_parasitics -placement
    incr moved
  }
  puts "balance: $clock_name, $moved gates moved"
  return $moved
}
