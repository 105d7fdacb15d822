# Power of one traced run

foreach name {POWER_DEF POWER_VCD POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER ERROR $name is not set"
    exit 1
  }
}
set def_file $::env(POWER_DEF)
set trace_file $::env(POWER_VCD)
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set out_dir $::env(POWER_OUT)
foreach file [concat $def_file $trace_file $spef_file] {
  if {![file readable $file]} {
    puts "POWER ERROR cannot read $file"
    exit 1
  }
}

# Read the layout and the typical corner
source power/typical_views.tcl

# Propagate the clocks only once a tree drives them. An unbuffered root net would give its sinks
# slews of many nanoseconds, which no built tree has.
set root_net [get_nets -of_objects [get_pins u_core_clock_mux.u_cell/X]]
set root_fanout [llength [get_pins -quiet -of_objects $root_net -filter "direction == input"]]
set ::clock_tree_built [expr {$root_fanout <= 64}]
set tree_state [expr {$::clock_tree_built ? "built" : "not built"}]
puts "core clock root drives $root_fanout pins, clock tree $tree_state"
read_sdc constraints/twb_func.sdc

# Take extracted parasitics, or estimate them from the placement
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "parasitics from $spef_file"
} else {
  # Estimate wires with the kit's own Metal3 and Metal4 values
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

# Annotate the run's activity
read_vcd -scope $::env(POWER_SCOPE) $trace_file
report_activity_annotation > $out_dir/annotation.rpt
set annotated 0
set unannotated 0
set channel [open $out_dir/annotation.rpt r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*vcd\s+(\d+)\s*$} $line -> count]} { set annotated $count }
  if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} { set unannotated $count }
}
close $channel
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "POWER annotated %d of %d pins (%.1f%%)" $annotated $pins $share]
if {$share < 95.0} {
  puts "POWER ERROR the trace annotates fewer than 95% of the pins: wrong scope, netlist or layout"
  exit 1
}

# Find the SRAMs
set macro_cells [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set sram_count [expr {[info exists ::env(POWER_SRAMS)] ? $::env(POWER_SRAMS) : 11}]
if {[llength $macro_cells] != $sram_count} {
  puts "POWER ERROR the layout has [llength $macro_cells] SRAMs, not $sram_count"
  exit 1
}

# Report every group, then the SRAMs alone
report_power -digits 6 > $out_dir/power.rpt
report_power -digits 6 -instances $macro_cells > $out_dir/power_macros.rpt

# Read back the group totals
set groups [dict create]
set channel [open $out_dir/power.rpt r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
close $channel
set macro_sum 0.0
set channel [open $out_dir/power_macros.rpt r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+\S} $line -> internal switching leakage total]} {
    set macro_sum [expr {$macro_sum + $total}]
  }
}
close $channel

foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "POWER ERROR no $group row in the power report"
    exit 1
  }
  puts [format "POWER group %-13s %.6e W" $group [dict get $groups $group]]
}
puts [format "POWER sram_instances %d %.6e W" [llength $macro_cells] $macro_sum]

# Take the SRAMs out by the macro group, which must hold all of them and nothing else
set macro [dict get $groups Macro]
if {abs($macro - $macro_sum) > 0.001 * $macro_sum} {
  puts [format "POWER ERROR the macro group (%.6e W) is not the SRAMs' power (%.6e W)" $macro $macro_sum]
  exit 1
}
set cells [expr {[dict get $groups Total] - $macro}]
puts [format "POWER standard_cells %.6e W" $cells]
