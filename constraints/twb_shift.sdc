# Inveraray-TWB scan shift mode

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode high so that every clock mux passes scan_clk and every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every flop shifts and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Scan ports
set_input_delay {*}[at_mean_arrival scan_clk] -max 8.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 8.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports scan_out*]

# Functional ports, held by the tester on scan_clk
set held_inputs [get_ports {rx*_data* rx*_k* air_time* apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set held_outputs [get_ports {dfe_* apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 8.0 $held_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $held_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 8.0 $held_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $held_outputs

# With test_mode high each reset port reaches its domain's flops through the synchronizer bypass, with no
# synchronizer on the way. Bound that path to one core period and drop removal, since the tester releases
# resets long before the first shift edge.
set reset_ports [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n core_rst_n presetn}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
