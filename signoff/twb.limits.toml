# Inveraray-TWB: the specification's limits for the block twb
kind = "block"
kit = "ihp-sg13g2"

# Planned size 105,000 cells; this is the ceiling, twice the estimate
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# One core period bounds every crossing and asynchronous input
max_delay_ns = 8.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 8.137
uncertainty_ns = [0.05, 0.2441]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Lane inputs, relative to their own recovered clock at the port
[[timing.port]]
name = "rx*_data*"
modes = ["func"]
input_ns = [1.6, 2.85]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx*_k*"
modes = ["func"]
input_ns = [1.6, 2.85]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

# DFE outputs
[[timing.port]]
name = "dfe_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Air-interface time bus
[[timing.port]]
name = "air_time*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Twelve carriers at 15.36 Msps
[[goal]]
figure = "bench_dfe_msps"
min = 184.0

# Release time to DFE port
[[goal]]
figure = "bench_max_latency_cycles"
max = 22

# Outline at 62% starting utilization on the netlist with leaf clock gates and the registered write bus:
# about 2,770 by 2,144 um (1.29:1, 5.94 mm2)
[[goal]]
figure = "die_area_um2"
max = 5950000
