# Parasitic extraction of twb

source flow/settings.tcl
source flow/procs.tcl
set stage $::env(STAGE)

read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_lef $pdk_refs/sg13g2_sram/lef/$macro.lef
}
read_def $build_dir/$stage.def

# Extract with the kit's rules and the cuts' resistance from the technology LEF, as sign-off does, then
# scale a copy for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
foreach corner {slow fast} {
  scale_spef $build_dir/$stage.spef $build_dir/${stage}_$corner.spef [dict get $corner_cap_scale $corner]
}
puts "extract: wrote $build_dir/$stage.spef, ${stage}_slow.spef and ${stage}_fast.spef"
