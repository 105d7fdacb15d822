# Shared tie cells of twb
#
# The floorplan gives every constant input its own tie cell, so that timing-driven placement cannot put
# a buffer tree behind a shared one. Once the cells are spread, the ties of standard-cell pins (in the
# main the reset pins of registers without reset, which the library's scan flops all have) are joined:
# in each square of `tie_share_bin` microns, one tie of each kind drives up to `tie_share_loads` pins,
# the library's default fanout limit, and stands at their centre. The SRAMs' pins keep their own ties,
# and every tie net stays out of later repairs.

proc share_ties {bin most} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$bin * $dbu}]
  array set group {}
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} continue
    lassign [$load_inst getLocation] x y
    set key [format "%s %06d %06d" $master [expr {int($x / $step)}] [expr {int($y / $step)}]]
    lappend group($key) [list $inst $load]
    incr count
  }

  set removed 0
  set kept 0
  foreach key [lsort [array names group]] {
    set members $group($key)
    for {set first 0} {$first < [llength $members]} {incr first $most} {
      set chunk [lrange $members $first [expr {$first + $most - 1}]]
      lassign [lindex $chunk 0] keep_inst keep_load
      set keep_net [$keep_load getNet]
      $keep_net setDoNotTouch 0
      set sum_x 0
      set sum_y 0
      foreach member $chunk {
        lassign $member inst load
        lassign [[$load getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$inst eq $keep_inst} continue
        set net [$load getNet]
        $net setDoNotTouch 0
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set n [llength $chunk]
      $keep_inst setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
      $keep_net setDoNotTouch 1
      incr kept
    }
  }
  puts "ties: $count standard-cell pins on ties of their own now share $kept ties, $removed ties removed"
}

share_ties $tie_share_bin $tie_share_loads
