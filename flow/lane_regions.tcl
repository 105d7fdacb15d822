# Lane regions of twb

# Keep each lane's receive logic, elastic buffer and reset synchronizer against the west edge beside its
# pins, so that its clock tree stays short. The regions are narrow and inclusive, so that the deskew unit
# and the buses into the bank column keep the rest of the strip.
set lane_height [expr {($core_y1 - $core_y0) / 4.0}]
foreach lane {0 1 2 3} {
  set top [expr {$core_y1 - $lane * $lane_height}]
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round(($top - $lane_height) * $dbu)}] \
    [expr {round(($core_x0 + $lane_region_width) * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region lane$lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "g_lane\\\[$lane\\\].*" [plain_name $inst]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "lane $lane region: $members cells"
}
