# Libraries and views

source flow/settings.tcl
set_thread_count $threads

# Read the technology, cells and SRAMs
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_lef $pdk_refs/sg13g2_sram/lef/$macro.lef
}

# Time at the slow corner
read_liberty $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_liberty $pdk_refs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

source flow/procs.tcl
