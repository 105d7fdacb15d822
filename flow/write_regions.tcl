# Write path regions of twb

# Put each bank pair's write register at its channel's west end, beside the write spine, so that the
# queue's bus turns into the channel there and the channel's east end carries the read data alone.
proc region_group {name boxes pattern} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $name: no cell matches $pattern"
  }
  puts [format "region %-12s %6d cells" $name $members]
}

for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channels $pair] channel_y0 channel_y1
  region_group pair$pair [list [list $column_x0 $channel_y0 [expr {$column_x0 + $pair_region_width}] $channel_y1]] \
    "^u_window_buffer\\.g_pair\\\[$pair\\\]\\."
}

# Keep the write queue in one group beside the parser, under the north edge
set write_x0 [expr {$column_x1 + $east_margin + $write_region_offset}]
region_group write [list [list $write_x0 [expr {$core_y1 - $write_region_height}] \
  [expr {$write_x0 + $write_region_width}] $core_y1]] $write_region_cells
