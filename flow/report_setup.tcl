# Timing session for the layout reports

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 4

# Pick the layout, corner and mode
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set def_file [setting DEF $build_dir/final.def]
set spef_file [setting SPEF ""]
set corner [setting CORNER slow]
set mode [setting MODE func]
set report_dir [setting REPORT_DIR $build_dir/reports]
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
file mkdir $report_dir

set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "CORNER is slow or fast, not $corner"
}
if {![file exists $def_file]} {
  error "no layout at $def_file"
}
lassign [dict get $corner_views $corner] cell_view macro_view

# Read the technology, cells and SRAMs
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_lef $pdk_refs/sg13g2_sram/lef/$macro.lef
}
read_liberty $cell_liberty/$cell_view.lib
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_liberty $pdk_refs/sg13g2_sram/lib/${macro}_$macro_view.lib
}

puts "report: reading $def_file at the $corner corner"
read_def $def_file
set block [ord::get_db_block]

# Find whether the layout has wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Annotate the parasitics before the constraints, whose port budgets follow the clock arrival
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $extraction_rules
  set extracted_spef $report_dir/twb_$corner.spef
  write_spef $extracted_spef
  read_spef $extracted_spef
  set parasitics "extracted from the wires with the kit's rules"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "estimated from the placement (no wires in the layout)"
}
puts "report: parasitics $parasitics"

puts "report: reading constraints/twb_$mode.sdc with clock_tree_built $::clock_tree_built"
read_sdc constraints/twb_$mode.sdc

# Describe the session at the head of a report
proc report_heading {channel title} {
  global def_file corner mode parasitics
  puts $channel $title
  puts $channel ""
  puts $channel "layout       $def_file"
  puts $channel "corner       $corner"
  puts $channel "mode         $mode"
  puts $channel "parasitics   $parasitics"
  set ideal {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  puts $channel "clocks       [expr {[llength $ideal] ? "ideal: $ideal" : "propagated"}]"
  puts $channel ""
}
