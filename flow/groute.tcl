# Global route of twb

source flow/setup.tcl
read_db $build_dir/place.odb
read_sdc constraints/twb_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Leave room on the crowded lower layers
set_global_routing_layer_adjustment $signal_layers $route_adjust_low
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2

global_route -allow_congestion

# Repair on the routed wires, which detour around the banks, then route again
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement

tee -file $build_dir/groute_congestion.rpt -quiet \
  "global_route -congestion_report_file $build_dir/groute_overflow.rpt -allow_congestion -verbose"

estimate_parasitics -global_routing
set stage groute
source flow/timing_report.tcl

save_stage groute
