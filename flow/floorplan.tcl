# Floorplan of twb

source flow/setup.tcl

read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/twb_func.sdc

# Size the die and rows
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# Put tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# Hang the loads of the buffers that synthesis put behind ties on the ties themselves, all but the scan-out
# port buffers, which scan stitching rewires
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set constant [[$inst findITerm A] getNet]
  set driver [net_driver $constant]
  if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} continue
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $constant
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Give every constant input its own tie cell, before timing-driven placement buffers the shared ones. The
# timer computes no slew behind a tie, which has no arcs, so a buffer tree there goes unrepaired and the
# SRAMs' mask and test pins miss their slew limit.
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

# Keep each tie with its one load, since timing-driven placement would merge them into buffer trees again.
# Ties into the scan-out buffers stay free, because scan stitching rewires those buffers.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set into_buffer 0
    foreach load [$net getITerms] {
      if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} { set into_buffer 1 }
    }
    if {!$into_buffer} {
      $net setDoNotTouch 1
    }
  }
}

source flow/power_grid.tcl

save_stage floorplan
