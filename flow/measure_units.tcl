# Power and activity of every cell

source flow/settings.tcl
set_thread_count 4

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set def_file [setting MEASURE_DEF $build_dir/final.def]
set spef_file [setting MEASURE_SPEF $build_dir/final.spef]
set trace_file [setting MEASURE_VCD build/power/gate/workload.vcd]
set trace_scope [setting MEASURE_SCOPE twb_tb/dut]
set out_dir [setting MEASURE_OUT build/measure]
file mkdir $out_dir
foreach file [list $def_file $spef_file $trace_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Read the layout and the typical corner, as the power check reads them
puts "measure: reading $def_file"
source power/typical_views.tcl

# Propagate the clocks through the built trees
set ::clock_tree_built 1
read_sdc constraints/twb_func.sdc

# Read the nominal extraction
puts "measure: reading $spef_file"
read_spef $spef_file

# Annotate the trace
set start [clock seconds]
read_vcd -scope $trace_scope $trace_file
report_activity_annotation > $out_dir/annotation.rpt
puts "measure: read $trace_file in [expr {[clock seconds] - $start}] s"

# Report the groups and every cell but the fill
report_power -digits 6 > $out_dir/power_groups.rpt
set cells [get_cells -filter "ref_name !~ sg13g2_fill_*"]
report_power -instances $cells -digits 6 > $out_dir/power_instances.rpt
puts "measure: power of [llength $cells] cells reported"

# Read back each cell's power
set channel [open $out_dir/power_instances.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line \
         -> internal switching leakage total name]} {
    set cell_power([string map {\\ {}} $name]) [list $internal $switching $leakage $total]
  }
}
close $channel

# Group each cell as the power report does, and keep its clock and output activity
# A cell is in the clock network when a clock reaches one of its outputs, which takes in the clock gates and
# muxes as well as the tree's buffers.
proc pin_density {pin} {
  if {$pin eq ""} {
    return 0
  }
  lindex [get_property $pin activity] 0
}
set table [open $out_dir/cell_power.tsv w]
puts $table "cell\tmaster\tgroup\tinternal\tswitching\tleakage\ttotal\tclock_density\toutput_density"
array set group_sum {}
set missing 0
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![info exists cell_power($name)]} {
    incr missing
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clocked 0
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
      break
    }
  }
  if {[string match RM_IHPSG13_* $master]} {
    set group macro
  } elseif {$clocked} {
    set group clock
  } elseif {[regexp {^sg13g2_(s?dfr|dfrbpq|sdfbb|dlh|dll|slgcp)} $master]} {
    set group register
  } else {
    set group logic
  }
  set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] 0]
  if {$clock_pin eq "" && $master eq "sg13g2_slgcp_1"} {
    set clock_pin [get_pins -quiet $name/CLK]
  }
  set output_density [pin_density [lindex $outputs 0]]
  set clock_density [pin_density $clock_pin]
  lassign $cell_power($name) internal switching leakage total
  puts $table [join [list $name $master $group $internal $switching $leakage $total $clock_density $output_density] \t]
  set group_sum($group) [expr {[info exists group_sum($group)] ? $group_sum($group) + $total : $total}]
}
close $table
puts "measure: wrote $out_dir/cell_power.tsv, $missing cells without a power line"

# Compare the cells' sum with the report's groups
set channel [open $out_dir/power_groups.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    set report($group) $total
  }
}
close $channel
foreach group {register logic clock macro} {
  if {![info exists group_sum($group)]} {
    set group_sum($group) 0.0
  }
}
puts [format "measure: registers %.3f mW, logic %.3f mW, clock network %.3f mW, SRAMs %.3f mW" \
  [expr {1e3 * $group_sum(register)}] [expr {1e3 * $group_sum(logic)}] [expr {1e3 * $group_sum(clock)}] \
  [expr {1e3 * $group_sum(macro)}]]
puts [format "measure: report groups Sequential %.3f, Combinational %.3f, Clock %.3f, Macro %.3f mW" \
  [expr {1e3 * $report(Sequential)}] [expr {1e3 * $report(Combinational)}] [expr {1e3 * $report(Clock)}] \
  [expr {1e3 * $report(Macro)}]]
set cell_sum [expr {$group_sum(register) + $group_sum(logic) + $group_sum(clock)}]
puts [format "measure: standard cells %.3f mW by cell, %.3f mW by the report" \
  [expr {1e3 * $cell_sum}] [expr {1e3 * ($report(Total) - $report(Macro))}]]
