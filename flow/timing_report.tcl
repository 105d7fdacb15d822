# Timing report by clock

set report_file $build_dir/${stage}_timing.rpt
set report [open $build_dir/${stage}_timing_summary.rpt w]
puts $report "Setup at the slow corner, $stage, ideal clocks until the tree is built"
puts $report [format "%-10s %8s %10s %10s %12s" clock period wns tns violations]

# Gather the violating endpoints of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  if {$count == 0} {
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $paths]} {
      set worst [get_property [lindex $paths 0] slack]
    }
  }
  puts $report [format "%-10s %8.3f %10.3f %10.2f %12d" $name [get_property $clock period] $worst $total $count]
  puts [format "timing %s: %s wns %.3f tns %.2f over %d endpoints" $stage $name $worst $total $count]
}
close $report

# Write the worst paths of each clock
close [open $report_file w]
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
    -fields {slew cap fanout} -digits 3 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
