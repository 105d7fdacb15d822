# Wire capacitance of a sample of nets, as global route estimates it or as the routed layout extracts it

# STAGE=groute times the global-routed stage with the flow's estimate from each layer's RC; STAGE=route
# reads the routed stage with its extracted parasitics. Both print each net of the sample, as listed by
# flow/estimate_fit.py, with its wire capacitance at the slow corner, for that script to compare.
set corners {slow fast}
source flow/setup.tcl
set stage $::env(STAGE)
if {$stage eq "groute"} {
  read_db $build_dir/groute.odb
  read_sdc constraints/twb_func.sdc
  routing_layers
  corner_layer_rc
  estimate_parasitics -global_routing
} elseif {$stage eq "route"} {
  read_db $build_dir/route.odb
  read_sdc constraints/twb_func.sdc
  read_corner_parasitics route
} else {
  error "STAGE must be groute or route, not $stage"
}
set sample [open $build_dir/estimate/nets.txt]
set count 0
while {[gets $sample line] >= 0} {
  set name [lindex $line 0]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "net $name of the sample is not in the $stage stage"
  }
  puts "estimate_caps: net $name"
  report_net -corner slow -digits 5 [get_full_name $net]
  incr count
}
close $sample
puts "estimate_caps: $count nets of $stage"
