# Placement of twb

source flow/setup.tcl
read_db $build_dir/floorplan.odb
read_sdc constraints/twb_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}

# Spread the cells
global_placement -timing_driven -density $place_density

# Stitch the chains on the first placement, then let nearby pins share their ties
source flow/scan_stitch.tcl
source flow/share_ties.tcl

# Buffer the ports and repair slew, load and fanout, scan_en included
buffer_ports
repair_design {*}$port_repair_options

# Repair setup on the placement's wires
estimate_parasitics -placement
repair_timing -setup

detailed_placement
check_placement
report_design_area

estimate_parasitics -placement
set stage place
source flow/timing_report.tcl

save_stage place
