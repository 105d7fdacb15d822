# Hand-off views of twb: abstract and timing model, one corner a session

set corners [list $::env(CORNER)]
source flow/setup.tcl
set_thread_count 4
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/final.odb

# Write the abstract once, from the slow session
if {[lindex $corners 0] eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/twb.lef
}

# Time the block without the driving cells of the block's own constraints, since the chip's drivers replace them
set ::clock_tree_built 1
set plain_sdc $handoff_dir/twb_func_undriven.sdc
set source [open constraints/twb_func.sdc]
set target [open $plain_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_spef $build_dir/final.spef
read_sdc $plain_sdc
write_timing_model -library_name twb_[lindex $corners 0] $handoff_dir/twb_[lindex $corners 0].lib
