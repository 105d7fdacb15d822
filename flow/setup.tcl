# Libraries and views

source flow/settings.tcl
set_thread_count $threads

# Read the technology, cells and SRAMs
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $sram_bank $sram_history $sram_table] {
  read_lef $pdk_refs/sg13g2_sram/lef/$macro.lef
}

# Time at the slow corner, and at the fast one too from the clock tree on
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $cell_liberty/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro [list $sram_bank $sram_history $sram_table] {
    read_liberty {*}$corner_option $pdk_refs/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
}

source flow/procs.tcl

# Options that only some routers take, empty for OpenROAD, from the file that the tool setup names
set tree_options {}
set port_repair_options {}
set eco_setup_options {}
set eco_hold_options {}
set groute_options {}
if {[info exists ::env(ROUTER_OPTIONS)] && $::env(ROUTER_OPTIONS) ne ""} {
  source $::env(ROUTER_OPTIONS)
}
