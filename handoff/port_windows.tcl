# Port windows of the block's boundary

# Name the port groups of each mode: direction, clock and ports. In shift every group is on scan_clk,
# and the scan ports form two more.
set functional_groups {
  lane0    in  rx_clk0  {rx0_data* rx0_k*}
  lane1    in  rx_clk1  {rx1_data* rx1_k*}
  lane2    in  rx_clk2  {rx2_data* rx2_k*}
  lane3    in  rx_clk3  {rx3_data* rx3_k*}
  air_time in  core_clk {air_time*}
  dfe      out core_clk {dfe_*}
  apb_in   in  pclk     {apb_addr* apb_sel apb_enable apb_write apb_wdata*}
  apb_out  out pclk     {apb_rdata* apb_ready apb_slverr}
}
set shift_groups {}
foreach {name direction clock ports} $functional_groups {
  lappend shift_groups $name $direction scan_clk $ports
}
lappend shift_groups scan_in in scan_clk {scan_in*} scan_out out scan_clk {scan_out*}
set port_groups [dict create func $functional_groups shift $shift_groups]

proc point_arrival {path end} {
  set points [get_property $path points]
  get_property [lindex $points [expr {$end ? "end" : 0}]] arrival
}

# Write each group's window against the clock at the port: for an input, the latest arrival that meets
# setup and the earliest that meets hold; for an output, its latest and earliest change
proc write_port_windows {file_name mode corner} {
  set target [open $file_name w]
  puts $target "# group direction clock mode corner latest latest_port earliest earliest_port timed untimed"
  foreach {group direction clock patterns} [dict get $::port_groups $mode] {
    set latest {}
    set earliest {}
    set timed 0
    set untimed {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      # Read each path before the next search, which frees it
      set found {}
      foreach delay {max min} {
        if {$direction eq "in"} {
          set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
        } else {
          set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
        }
        if {$path eq ""} break
        set port_clock [get_name [get_property $path [expr {$direction eq "in" ? "startpoint_clock" : "endpoint_clock"}]]]
        if {$port_clock ne $clock} {
          error "$name is timed against $port_clock, not $clock"
        }
        if {$direction eq "in"} {
          set sign [expr {$delay eq "max" ? 1 : -1}]
          dict set found $delay [expr {[point_arrival $path 0] + $sign * [get_property $path slack]}]
        } else {
          dict set found $delay [point_arrival $path 1]
        }
      }
      if {[dict size $found] != 2} {
        lappend untimed $name
        continue
      }
      set late_time [dict get $found max]
      set early_time [dict get $found min]
      if {$direction eq "in"} {
        set late_worse [expr {$latest eq "" || $late_time < [lindex $latest 0]}]
        set early_worse [expr {$earliest eq "" || $early_time > [lindex $earliest 0]}]
      } else {
        set late_worse [expr {$latest eq "" || $late_time > [lindex $latest 0]}]
        set early_worse [expr {$earliest eq "" || $early_time < [lindex $earliest 0]}]
      }
      if {$late_worse} {
        set latest [list $late_time $name]
      }
      if {$early_worse} {
        set earliest [list $early_time $name]
      }
      incr timed
    }
    if {!$timed} {
      error "no port of $group is timed"
    }
    puts $target [format "%s %s %s %s %s %.4f %s %.4f %s %d %s" $group $direction $clock $mode $corner \
      [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $timed \
      [expr {[llength $untimed] ? [join $untimed ,] : "-"}]]
    puts [format "readback: %-8s %s %s latest %.3f, earliest %.3f, %d ports timed" $group $mode $corner \
      [lindex $latest 0] [lindex $earliest 0] $timed]
  }
  close $target
}
