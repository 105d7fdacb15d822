# Routed timing of twb, one mode and one corner a session

set mode $::env(MODE)
set corners [list $::env(CORNER)]
source flow/setup.tcl
set_thread_count 4
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Read the parasitics ahead of the constraints, whose port budgets count from the clock arrivals
read_spef $build_dir/final.spef
read_sdc constraints/twb_$mode.sdc

set stage final_${mode}_[lindex $corners 0]
source flow/timing_report.tcl
report_clock_skew >> $build_dir/${stage}_timing.rpt

# Record endpoints that no constraint reaches
tee -file $build_dir/${stage}_check_setup.rpt -quiet "check_setup -verbose -unconstrained_endpoints"
set check_file [open $build_dir/${stage}_check_setup.rpt a]
puts $check_file "check_setup done"
close $check_file
