# Write bus of twb

# Buffer every net from the queue into the pairs' write registers at the top of the write spine, in the clock
# strip, so that the bus crosses the column there and reaches each channel's west end down the spine, away
# from the read data at the channels' east ends.
set bus_master [[ord::get_db] findMaster $write_bus_buffer]
set bus_nets {}
foreach inst [$block getInsts] {
  if {![string match "u_window_buffer.g_pair\\\[*" [plain_name $inst]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {D GATE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $bus_nets $net] >= 0} continue
    set driver [net_driver $net]
    if {$driver ne "" && [string match "u_window_buffer.g_pair\\\[*" [plain_name $driver]]} continue
    lappend bus_nets $net
  }
}
if {[llength $bus_nets] == 0} {
  error "write bus: no net into the pairs' write registers"
}

# Place the buffers in rows at the top of the write spine, oriented to their rows
set bus_width [expr {[$bus_master getWidth] / double($dbu)}]
set per_row [expr {int(($spine_width - 2 * $write_bus_inset) / ($bus_width + $site_width))}]
set first_row [expr {int(ceil(($column_top + $write_bus_inset - $core_y0) / $row_height))}]
set index 0
foreach net $bus_nets {
  set row [expr {$first_row + $index / $per_row}]
  set x [snap_x [expr {$column_x0 + $write_bus_inset + ($index % $per_row) * ($bus_width + $site_width)}]]
  set y [expr {$core_y0 + $row * $row_height}]
  if {$y + $row_height > $core_y1} {
    error "write bus: [llength $bus_nets] buffers do not fit at the top of the write spine"
  }
  set buffer [odb::dbInst_create $block $bus_master write_bus_buffer_$index]
  set bus_net [odb::dbNet_create $block write_bus_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match "u_window_buffer.g_pair\\\[*" [plain_name [$iterm getInst]]]} continue
    $iterm disconnect
    $iterm connect $bus_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $bus_net
  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  incr index
}
puts "write bus: $index buffers at the top of the write spine"
