# Hand-off views of twb

# Load one corner alone, because with both loaded the fast model takes the slow corner's clock-to-output
set mode $::env(MODE)
set corners [list $::env(CORNER)]
source flow/setup.tcl
set_thread_count 4
set corner [lindex $corners 0]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/final.odb

# Write the abstract once, from the functional session at the slow corner
# Every layer that the block uses is closed over the whole die. TopMetal1 carries nothing but the supply
# straps, which are the VDD and VSS pins, so its obstruction is taken out to leave the straps open to the
# chip's vias from TopMetal2.
if {$mode eq "func" && $corner eq "slow"} {
  set raw_lef $build_dir/handoff_twb_closed.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set source [open $raw_lef]
  set target [open $handoff_dir/twb.lef w]
  set in_obstruction 0
  set skipping 0
  foreach line [split [string trimright [read $source] "\n"] "\n"] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && [string match "LAYER *" $words]} {
      set skipping [expr {$words eq "LAYER TopMetal1 ;"}]
    }
    if {!$skipping} {
      puts $target $line
    }
  }
  close $source
  close $target
  puts "handoff: abstract in $handoff_dir/twb.lef"
}

# Read the corner's parasitics ahead of the constraints, whose port budgets count from the clock arrivals
read_spef $build_dir/final_$corner.spef

# Leave out the driving cells of the block's constraints, which the timing model would fold into every arc
set ::clock_tree_built 1
set undriven_sdc $build_dir/handoff_${mode}_${corner}_undriven.sdc
set source [open constraints/twb_$mode.sdc]
set target [open $undriven_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $undriven_sdc

# Write the timing model of the mode. The functional models keep their first names, which the chip reads.
set model_name [expr {$mode eq "func" ? "twb_$corner" : "twb_${mode}_$corner"}]
write_timing_model -library_name $model_name $handoff_dir/$model_name.lib
puts "handoff: timing model in $handoff_dir/$model_name.lib"

# Record each clock's mean insertion at its registers, which the port budgets count from
set insertion_file $build_dir/handoff_${mode}_${corner}_insertion.txt
set target [open $insertion_file.part w]
puts $target "# Mean clock insertion (ns) at the registers, $mode mode, $corner corner, written by flow/handoff.tcl"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set insertion [mean_clock_arrival $name]
  puts $target [format "%s %.4f" $name $insertion]
  puts [format "handoff: %s mean insertion %.4f ns" $name $insertion]
}

# Record the same for the registers behind each data port, which sign-off holds near the clock's mean
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    set registers [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  set arrivals {}
  foreach register $registers {
    if {[get_property $register is_macro]} continue
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {![llength $clock_pin] || [llength [get_pins -quiet [get_full_name $register]/GCLK]]} continue
    lappend arrivals [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
  }
  if {[llength $arrivals]} {
    puts $target [format "port %s %.4f" [get_full_name $port] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
close $target
file rename -force $insertion_file.part $insertion_file
