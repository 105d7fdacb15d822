# Constraints for the chip, with port budgets as numbers

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh flow/handoff_sdc.tcl MODE BLOCK_SDC SLOW_INSERTION FAST_INSERTION OUTPUT"
  exit 2
}
lassign $argv mode block_sdc slow_file fast_file output
set signoff_procedures /opt/signoff/sdc.tcl

# Read the mean insertion of each clock at both corners, and that of the registers behind each port
proc read_insertion {path} {
  set insertion {}
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
      dict set insertion clock {*}$line
    } elseif {[llength $line] == 3 && [lindex $line 0] eq "port" && [string is double -strict [lindex $line 2]]} {
      dict set insertion port {*}[lrange $line 1 2]
    } else {
      error "$path: cannot read '$line'"
    }
  }
  close $source
  if {![dict exists $insertion clock] || ![dict exists $insertion port]} {
    error "$path names no clock or no port"
  }
  return $insertion
}
set insertion [dict create slow [read_insertion $slow_file] fast [read_insertion $fast_file]]
foreach corner {slow fast} {
  puts "handoff_sdc: $mode insertion, $corner [dict get $insertion $corner clock],\
    [dict size [dict get $insertion $corner port]] ports"
}

# Give the mean insertion at the registers behind the ports that a delay names, or nothing where it
# names them by a query that cannot be matched here
proc port_insertion {corner objects} {
  set values {}
  foreach object $objects {
    if {![regexp {^\[(get_ports .*)\]$} $object -> query]} {
      return ""
    }
    foreach pattern [concat {*}[lsearch -all -inline -not [lrange $query 1 end] -*]] {
      set pattern [string map {[ \\[ ] \\]} $pattern]
      dict for {port value} [dict get $::insertion $corner port] {
        if {[string match $pattern $port]} {
          lappend values $value
        }
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Replay the block's constraints in an interpreter that writes each command out instead of running it.
# Object queries come back as their own text, and loops unroll into plain lines. A bit index in brackets
# within quotes (scan_in[$chain]) comes back as itself, as SDC's bus notation has it.
set replay [interp create]
set lines {}
set commented {}
proc emit {line} {
  lappend ::lines $line
  return
}
proc query {command args} {
  return "\[[list $command {*}$args]\]"
}
proc words {arguments} {
  lmap argument $arguments {
    if {[regexp {^\[.*\]$} $argument]} {
      set argument
    } else {
      list $argument
    }
  }
}
proc plain {command args} {
  emit [join [list $command {*}[words $args]]]
}

# Turn a budget that counts from the mean clock arrival into a number against the clock at the port.
# One number serves both corners, so each takes the tighter one for the chip: the smaller of the two for
# -max, the larger for -min. The block then meets it wherever it meets its own budget at both corners.
proc port_delay {command args} {
  set reference ""
  set side ""
  set value ""
  set kept {}
  set count [llength $args]
  for {set index 0} {$index < $count} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-at_mean_arrival"} {
      incr index
      set reference [lindex $args $index]
      continue
    }
    if {$word in {-max -min}} {
      set side $word
    }
    if {$value eq "" && [string is double -strict $word] && [lindex $args $index-1] ni {-clock -reference_pin}} {
      set value $word
      set value_index [llength $kept]
    }
    lappend kept $word
  }
  if {$reference ne ""} {
    if {$side eq "" || $value eq ""} {
      error "$command needs -max or -min and a delay where it counts from the mean arrival: $args"
    }
    if {![dict exists $::insertion slow clock $reference] || ![dict exists $::insertion fast clock $reference]} {
      error "no insertion recorded for $reference"
    }
    set means [lmap corner {slow fast} { dict get $::insertion $corner clock $reference }]
    set objects [lrange $kept $value_index+1 end]
    if {[list $reference $objects] ni $::commented} {
      set text [format "# %s mean insertion: %.3f ns slow, %.3f ns fast over its registers" $reference {*}$means]
      set near [lmap corner {slow fast} { port_insertion $corner $objects }]
      if {"" in $near} {
        error "no register found behind $objects"
      }
      append text [format ", %.3f and %.3f behind these ports" {*}$near]
      emit $text
      lappend ::commented [list $reference $objects]
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set numbers [lmap mean $means { expr {$value + $sign * $mean} }]
    set number [tcl::mathfunc::[expr {$side eq "-max" ? "min" : "max"}] {*}$numbers]
    lset kept $value_index [format %.3f $number]
  }
  emit [join [list $command {*}[words $kept]]]
}

foreach command {get_ports get_clocks get_pins get_cells get_nets all_inputs all_outputs all_clocks all_registers
    current_design} {
  $replay alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_case_analysis set_driving_cell set_load set_max_fanout set_max_transition
    set_max_capacitance set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing set_input_transition} {
  $replay alias $command plain $command
}
$replay alias set_input_delay port_delay set_input_delay
$replay alias set_output_delay port_delay set_output_delay
$replay eval {
  proc at_mean_arrival {clock} {
    list -clock $clock -at_mean_arrival $clock
  }
  proc unknown {args} {
    if {[llength $args] == 1 && [string is integer -strict [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "no rule for '[lindex $args 0]' in the chip's constraints"
  }
  set ::clock_tree_built 1
}
proc replay_source {path} {
  if {$path ne $::signoff_procedures} {
    error "the block's constraints source $path, which the chip's copy cannot carry"
  }
}
$replay alias source replay_source

# Walk the block's constraints one top-level command at a time, keeping the comments between them
set source [open $block_sdc]
set text [split [string trimright [read $source] "\n"] "\n"]
close $source
set title [lindex $text 0]
if {![string match "#*" $title]} {
  puts stderr "handoff_sdc: FAIL: $block_sdc has no title line"
  exit 1
}
set chunk ""
foreach line [lrange $text 1 end] {
  if {$chunk eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
    emit $line
    set commented {}
    continue
  }
  append chunk $line "\n"
  if {[info complete $chunk]} {
    if {[catch {$replay eval $chunk} message]} {
      puts stderr "handoff_sdc: FAIL in $block_sdc: $message\n$::errorInfo"
      exit 1
    }
    set chunk ""
  }
}
if {$chunk ne ""} {
  puts stderr "handoff_sdc: FAIL: $block_sdc ends inside a command"
  exit 1
}

# Drop the blank lines left where the sign-off command's procedures were sourced
set kept {}
foreach line $lines {
  if {$line eq "" && [lindex $kept end] eq ""} continue
  lappend kept $line
}

# Check that the result stands alone
set body [join $kept "\n"]
foreach word [list at_mean_arrival mean_clock_arrival -reference_pin $signoff_procedures] {
  if {[string first $word $body] >= 0} {
    puts stderr "handoff_sdc: FAIL: the result still holds $word"
    exit 1
  }
}
if {![info complete $body]} {
  puts stderr "handoff_sdc: FAIL: the result does not parse as Tcl"
  exit 1
}

set target [open $output w]
puts $target "$title for the chip, generated by flow/handoff_sdc.tcl from the routed layout"
puts $target ""
puts $target "# These are the constraints of $block_sdc. Port budgets that the block counts from the mean"
puts $target "# clock arrival over a clock's registers stand here against the clock at the port. The insertion is"
puts $target "# added to an input delay and taken from an output delay. Each number holds at both corners: it is the"
puts $target "# smaller of the two corners' numbers for -max and the larger for -min. The comment above a group gives"
puts $target "# the mean that the numbers take, and the mean over the registers behind the group's own ports."
puts $target ""
puts $target $body
close $target
puts "handoff_sdc: wrote $output, [llength $kept] lines"
