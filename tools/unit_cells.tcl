# Cell count by unit

set report [lindex $argv 0]
set counts {}
set instances {}
set module ""
set buffers 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [regsub {(\$\d+|__[0-9a-f]+)$} $name {}]
    if {$module ne "design hierarchy"} {
      dict incr instances $module
    }
    continue
  }
  if {$module eq "design hierarchy"} {
    if {[regexp {^\s+(\d+)\s+\S+\s+sg13g2_(buf|tie)} $line -> cells]} {
      incr buffers $cells
    }
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> cells]} {
    dict incr counts $module $cells
  }
}
close $file

# Print the units and the totals
set total 0
puts [format "%-16s %9s %9s" unit instances cells]
dict for {module cells} $counts {
  puts [format "%-16s %9d %9d" $module [dict get $instances $module] $cells]
  incr total $cells
}
puts [format "%-16s %9s %9d" total "" $total]
puts [format "%-16s %9s %9d" "buffers, ties" "" $buffers]
puts [format "%-16s %9s %9d" "without them" "" [expr {$total - $buffers}]]
