# Layout picture and congestion map

source flow/settings.tcl
set picture $::env(PICTURE)
set stage $::env(STAGE)
set picture_dir $::env(PICTURE_DIR)

read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_lef $pdk_refs/sg13g2_sram/lef/$macro.lef
}
read_def $build_dir/$stage.def
set die [[ord::get_db_block] getDieArea]
set die_box [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Draw cells, macros, halos and pins, without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::fit

if {$picture eq "layout"} {
  save_image -area $die_box -width 1000 $picture_dir/twb_layout.png
  puts "wrote $picture_dir/twb_layout.png from $stage.def"
} else {
  # Mark the gcells that the global route overflowed
  set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $build_dir/${stage}_overflow.rpt]
  puts "congestion markers: [$overflow getMarkerCount]"
  gui::set_display_controls "Layers/*" visible false
  gui::select_marker_category $overflow
  save_image -area $die_box -width 1000 $picture_dir/twb_congestion.png
  puts "wrote $picture_dir/twb_congestion.png from $stage.def and ${stage}_overflow.rpt"
}

exit
