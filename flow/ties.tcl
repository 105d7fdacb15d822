# Ties of twb

# Hang the loads of the buffers that synthesis put behind tie cells on the ties themselves, a level of
# buffers at a time, since buffers can stand in chains. Those into scan-out ports stay, because scan
# stitching rewires them, and their ties stay free for the same reason.
set scan_out_buffers {}
while {1} {
  set tie_buffers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    if {[llength [[[$inst findITerm X] getNet] getBTerms]] > 0} {
      if {[$inst getName] ni $scan_out_buffers} {
        lappend scan_out_buffers [$inst getName]
      }
    } else {
      lappend tie_buffers $inst
    }
  }
  if {[llength $tie_buffers] == 0} break
  puts "ties: [llength $tie_buffers] buffers behind ties taken out"
  foreach inst $tie_buffers {
    set constant [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $constant
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Give every constant input its own tie cell, before timing-driven placement buffers the shared ones. The
# timer computes no slew behind a tie, which has no arcs, so a buffer tree there goes unrepaired and the
# SRAMs' mask and test pins miss their slew limit.
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

# Keep each tie with its one load, since timing-driven placement would merge them into buffer trees again
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set free 0
    foreach load [$net getITerms] {
      if {[[$load getInst] getName] in $scan_out_buffers} { set free 1 }
    }
    if {!$free} {
      $net setDoNotTouch 1
    }
  }
}
