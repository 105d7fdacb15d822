# Pin placement

proc port_bits {name width {low 0}} {
  set bits {}
  for {set bit [expr {$low + $width - 1}]} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Hold a group of pins together, in order, within a stretch of one edge
proc pin_group {edge from to pins} {
  set_io_pin_constraint -pin_names $pins -region [format "%s:%.2f-%.2f" $edge $from $to]
  set_io_pin_constraint -pin_names $pins -group -order
  puts [format "pins %-6s %8.1f to %8.1f: %d" $edge $from $to [llength $pins]]
}

# Lanes on the west edge, lane 0 northmost, each with its clock in the middle of its word
set lane_band [expr {($core_y1 - $core_y0) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set band_top [expr {$core_y1 - $lane * $lane_band}]
  set pins [concat [port_bits rx${lane}_data 8] "rx${lane}_rst_n rx_clk$lane" \
    [port_bits rx${lane}_k 2] [port_bits rx${lane}_data 8 8]]
  pin_group left [expr {$band_top - 0.75 * $lane_band}] [expr {$band_top - 0.25 * $lane_band}] $pins
}

# DFE ports on the east edge, pipeline 0 northmost, each level with its band
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
  set band_top [expr {$bands_top - $pipe * $band_height}]
  set pins [concat [port_bits dfe_iq 32 [expr {32 * $pipe}]] [port_bits dfe_tag 4 [expr {4 * $pipe}]] \
    "dfe_valid\[$pipe\]"]
  pin_group right [expr {$band_top - 0.8 * $band_height}] [expr {$band_top - 0.4 * $band_height}] $pins
}

# Time bus over the clock strip, core clock and reset at the column's east side
pin_group top [expr {$column_x0 + 2 * $spine_width}] [expr {$column_x1 - 2 * $spine_width}] \
  [port_bits air_time 64]
pin_group top [expr {$column_x1 - 15}] [expr {$column_x1 + 15}] {core_rst_n core_clk}

# APB above the register file, between the column and the history SRAM
set apb_pins [concat {pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr} \
  [port_bits apb_addr 12] [port_bits apb_wdata 32] [port_bits apb_rdata 32]]
pin_group top [expr {$column_x1 + 2 * $spine_width}] [expr {$history_x - 2 * $macro_halo}] $apb_pins

# Test ports on the south edge, lane chains under the lane strip and the rest under the east region
set lane_scan {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend lane_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_group bottom [expr {$core_x0 + 20}] [expr {$core_x0 + $lane_strip_width - 80}] $lane_scan
pin_group bottom [expr {$core_x0 + $lane_strip_width - 60}] [expr {$core_x0 + $lane_strip_width - 10}] \
  {scan_clk test_mode scan_en}
set other_scan {}
for {set chain 4} {$chain < $scan_chains} {incr chain} {
  lappend other_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_group bottom [expr {$east_x0 + 40}] [expr {$core_x1 - 40}] $other_scan

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
