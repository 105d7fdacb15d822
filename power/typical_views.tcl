# Layout and typical views for power

set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Read the layout
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $srams {
  read_lef $pdk_refs/sg13g2_sram/lef/$macro.lef
}
read_def $def_file

# Read the kit's typical corner, not the flow's timing Liberty
read_liberty $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $srams {
  read_liberty $pdk_refs/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
