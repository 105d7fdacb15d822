# Macro placement

# Snap a place to the nearest site and row
proc snap_x {x} {
  global core_x0 site_width
  expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}
}
proc snap_y {y} {
  global core_y0 row_height
  expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}
}

# Find macros by master and instance path, keyed by the index in the path
proc find_macros {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [plain_name $inst] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

proc macro_size {master} {
  global dbu
  set cell [[ord::get_db] findMaster $master]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# Place a macro and give it a halo, sides named as placed
proc put_macro {inst x y orientation west south east north} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
  puts [format "placed %-45s %-3s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# Window-buffer banks
# Banks 2p and 2p+1 face each other across the channel of pair p, which counts from the north.
# The ends of each channel are kept thin, since the spine buses turn into the channel there.
set banks [find_macros $sram_bank {^u_window_buffer\.g_bank\[(\d+)\]\.}]
if {[dict size $banks] != 8} {
  error "expected 8 window-buffer banks, found [dict size $banks]"
}
lassign [macro_size $sram_bank] bank_width bank_height
set column_x0 [expr {$core_x0 + $lane_strip_width}]
set column_x1 [expr {$column_x0 + $column_width}]
set column_top [expr {$core_y1 - $clock_strip_height}]
set bank_x [snap_x [expr {$column_x0 + ($column_width - $bank_width) / 2.0}]]
set pair_top $column_top
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper_y [snap_y [expr {$pair_top - $bank_height}]]
  set lower_y [snap_y [expr {$upper_y - [lindex $pair_channels $pair] - $bank_height}]]
  put_macro [dict get $banks [expr {2 * $pair}]] $bank_x $upper_y R0 \
    $bank_halo_side $bank_halo_pins $bank_halo_side $bank_halo_back
  put_macro [dict get $banks [expr {2 * $pair + 1}]] $bank_x $lower_y MX \
    $bank_halo_side $bank_halo_back $bank_halo_side $bank_halo_pins
  set channel_y0 [expr {$lower_y + $bank_height}]
  lappend channels [list $channel_y0 $upper_y]
  foreach {x0 x1} [list [expr {$bank_x - $bank_halo_side}] [expr {$bank_x + $mouth_length}] \
      [expr {$bank_x + $bank_width - $mouth_length}] [expr {$bank_x + $bank_width + $bank_halo_side}]] {
    create_blockage -region [list $x0 $channel_y0 $x1 $upper_y] -max_density $mouth_density
  }
  set pair_top [expr {$lower_y - $pair_gap}]
}
if {$lower_y < $core_y0 + $bank_halo_back} {
  error "the bank column runs [expr {$core_y0 + $bank_halo_back - $lower_y}] um below the core"
}
set column_bottom $lower_y

# Keep the spines mostly free for the buses past the banks
create_blockage -region [list $column_x0 $column_bottom [expr {$column_x0 + $spine_width}] $column_top] \
  -max_density $spine_density
create_blockage -region [list [expr {$column_x1 - $spine_width}] $column_bottom $column_x1 $column_top] \
  -max_density $spine_density

# Tracking-loop history at the east end of the north edge, pins down, so that the clock strip
# opens straight into the register file beside it
set history [find_macros $sram_history {^(u_tracking_loop)\.}]
lassign [macro_size $sram_history] history_width history_height
set east_x0 [expr {$column_x1 + $east_margin}]
set history_x [snap_x [expr {$core_x1 - $east_margin - $history_width}]]
set history_y [snap_y [expr {$core_y1 - $macro_halo - $history_height}]]
put_macro [dict get $history u_tracking_loop] $history_x $history_y R0 \
  $macro_halo $macro_halo $macro_halo $macro_halo

# Sine tables, one at the east side of each pipeline's band, pipeline 0 northmost
set tables [find_macros $sram_table {^g_pipe\[(\d+)\]\.u_interp_pipe\.}]
if {[dict size $tables] != $pipes} {
  error "expected $pipes sine tables, found [dict size $tables]"
}
lassign [macro_size $sram_table] table_width table_height
set bands_top [expr {$history_y - $macro_halo}]
set band_height [expr {($bands_top - $core_y0) / $pipes}]
set table_x [snap_x [expr {$core_x1 - $table_east_gap - $table_width}]]
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
  set band_top [expr {$bands_top - $pipe * $band_height}]
  set drop [expr {$pipes > 1 ? $table_drop * $pipe / ($pipes - 1.0) : 0.0}]
  set table_y [snap_y [expr {$band_top - $macro_halo - $table_height - $drop * ($band_height - $table_height - 2 * $macro_halo)}]]
  put_macro [dict get $tables $pipe] $table_x $table_y R0 \
    $macro_halo $macro_halo $macro_halo $macro_halo
}

# Take the rows out from under macros and halos
cut_rows
