# Scan stitching by location

set dbu [$block getDbUnitsPerMicron]
set root_domain {}
dict for {domain root} $domain_roots {
  dict set root_domain $root $domain
}

# Follow a clock pin back through buffers, inverters and gates to its clock mux
proc clock_domain {iterm} {
  global root_domain domain_cache
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    if {[info exists domain_cache($net)]} {
      return $domain_cache($net)
    }
    lappend visited $net
    set driver [net_driver $net]
    if {$driver eq ""} break
    set name [plain_name $driver]
    if {[dict exists $root_domain $name]} {
      foreach seen $visited {
        set domain_cache($seen) [dict get $root_domain $name]
      }
      return [dict get $root_domain $name]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
      set input [expr {[string match sg13g2_*lgcp* $master] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    } else {
      break
    }
  }
  return ""
}

# Drive an output port's net from a chain's last flop through the port buffer
proc drive_port {port_net source_net} {
  global block
  set driver [net_driver $port_net]
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $source_net
    return
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[$port_net getName]_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $port_net
}

# Sort flops along horizontal stripes, turning at each stripe's end
proc serpentine {flops} {
  global chain_stripe dbu
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set stripe [expr {int($y / ($chain_stripe * $dbu))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $flop]
  }
  lmap entry [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }
}

# Sort the scan flops into their domains
set members {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flops [[$inst getMaster] getName]]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan stitch: no clock domain for [$inst getName]"
  }
  dict lappend members $domain $inst
}

# Cut each domain's path into its chains and wire them
dict for {domain chains} $domain_chains {
  if {![dict exists $members $domain]} {
    error "scan stitch: domain $domain has no scan flops"
  }
  set ordered [serpentine [dict get $members $domain]]
  set count [llength $ordered]
  set chain_count [llength $chains]
  for {set part 0} {$part < $chain_count} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $count / $chain_count}]
    set last [expr {($part + 1) * $count / $chain_count - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lrange $ordered $first $last] {
      [$flop findITerm SCD] connect $previous
      set output [$flop findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
        $output connect $previous
      }
    }
    drive_port [[$block findBTerm "scan_out\[$chain\]"] getNet] $previous
    puts "scan stitch: chain $chain, $domain, [expr {$last - $first + 1}] flops"
  }
}

# Remove tie cells left without loads
remove_unloaded_ties
