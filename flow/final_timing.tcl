# Routed timing of twb, one mode and one corner a session

set mode $::env(MODE)
set corners [list $::env(CORNER)]
source flow/setup.tcl
set_thread_count 4
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Read the corner's parasitics ahead of the constraints, whose port budgets count from the clock arrivals
read_corner_parasitics final
read_sdc constraints/twb_$mode.sdc

set stage final_${mode}_[lindex $corners 0]
source flow/timing_report.tcl
report_clock_skew >> $build_dir/${stage}_timing.rpt

# Record endpoints that no constraint reaches
tee -file $build_dir/${stage}_check_setup.rpt -quiet "check_setup -verbose -unconstrained_endpoints"
set check_file [open $build_dir/${stage}_check_setup.rpt a]
puts $check_file "check_setup done"
close $check_file

# List the endpoints above that a set_max_delay times all the same, since check_setup counts only clocked arrivals
set check_file [open $build_dir/${stage}_check_setup.rpt]
set listed [split [read $check_file] "\n"]
close $check_file
set delay_file [open $build_dir/${stage}_path_delay_ends.rpt w]
foreach line $listed {
  if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} continue
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] != 1} continue
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] == 0} continue
  puts $delay_file [format "%s %.4f" $endpoint [get_property [lindex $paths 0] slack]]
}
puts $delay_file "path delay ends done"
close $delay_file

# Note the worst setup and hold at register and macro pins, which sign-off reports apart from the ports
set worst_file [open $build_dir/${stage}_worst.rpt w]
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    puts $worst_file [format "%s %.4f %s" $check [get_property $path slack] [get_full_name $pin]]
    break
  }
}
close $worst_file

# List the ten worst register paths of each clock, with their end points, for the run records
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/${stage}_ends.rpt
