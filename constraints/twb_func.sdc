# Inveraray-TWB functional mode

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 8.137 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 0.2441 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}

# Core clock
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode low so that every clock mux passes its functional clock and every reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because the chains never shift in this mode, which leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Lane inputs, against their own clock at the pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "rx${lane}_data* rx${lane}_k*"]
  set_input_delay -clock rx_clk$lane -max 2.85 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 1.6 $lane_inputs
}

source /opt/signoff/sdc.tcl

# Air-interface time
set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 [get_ports air_time*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports air_time*]

# DFE outputs
set_output_delay {*}[at_mean_arrival core_clk] -max 3.6 [get_ports dfe_*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports dfe_*]

# APB
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# Scan ports, each on the clock of its chain's domain
foreach {chain clock} {0 rx_clk0 1 rx_clk1 2 rx_clk2 3 rx_clk3 4 pclk 5 core_clk 6 core_clk 7 core_clk 8 core_clk
    9 core_clk 10 core_clk 11 core_clk 12 core_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -max 2.0 [get_ports "scan_in[$chain]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}[at_mean_arrival $clock] -max 2.0 [get_ports "scan_out[$chain]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out[$chain]"]
}

# Each reset is asserted asynchronously and released through a reset_sync of its own domain. Bound the path
# from the port to the synchronizer to one core period and drop its removal check, which the synchronizer covers.
set reset_ports [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n core_rst_n presetn}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Lane words, Gray pointers and lane resets cross between each lane clock and core_clk through two-flop
# synchronizers or words qualified by them. Bound each direction to one core period and drop hold, which
# has no meaning between unrelated clocks.
foreach lane {0 1 2 3} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# The APB handshake and its held address and data cross between pclk and core_clk in the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
