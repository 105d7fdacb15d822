# Port windows of the timing model against the block's own timing

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh handoff/compare_windows.tcl READBACK_DIR"
  exit 2
}
set folder [lindex $argv 0]

# Read one session's windows
proc read_windows {path} {
  set windows {}
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 11} {
      error "$path: cannot read '$line'"
    }
    lassign $line group direction clock mode corner latest latest_port earliest earliest_port timed untimed
    dict set windows $group [dict create direction $direction clock $clock latest $latest earliest $earliest timed $timed]
  }
  close $source
  return $windows
}

# Compare every group of each mode and corner
set rows {}
set worst {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set session ${mode}_$corner
    set block [read_windows $folder/block_$session.txt]
    set model [read_windows $folder/top_$session.txt]
    dict set worst $session 0.0
    dict for {group figures} $block {
      if {![dict exists $model $group]} {
        error "the model's session in $mode at $corner has no group $group"
      }
      foreach side {latest earliest} {
        set own [dict get $figures $side]
        set seen [dict get $model $group $side]
        set difference [expr {$seen - $own}]
        if {abs($difference) > abs([dict get $worst $session])} {
          dict set worst $session $difference
        }
        lappend rows [format "%-8s %-3s %-8s %-5s %-4s %-8s %8.3f %8.3f %+7.3f  %3d/%-3d" $group \
          [dict get $figures direction] [dict get $figures clock] $mode $corner $side $own $seen $difference \
          [dict get $model $group timed] [dict get $figures timed]]
      }
    }
    puts "compare_windows: $mode $corner, [dict size $block] groups"
  }
}

# Write the table and the largest difference of each session
set target [open $folder/windows.rpt w]
foreach channel [list stdout $target] {
  puts $channel "Port windows against the clock at the port (ns): block with its parasitics, and the timing model in the top"
  puts $channel ""
  puts $channel [format "%-8s %-3s %-8s %-5s %-4s %-8s %8s %8s %7s  %s" group dir clock mode corn window block model diff ports]
  foreach row $rows {
    puts $channel $row
  }
  puts $channel ""
  dict for {session difference} $worst {
    puts $channel [format "largest difference %-10s %+.3f ns" [string map {_ " "} $session] $difference]
  }
}
close $target
