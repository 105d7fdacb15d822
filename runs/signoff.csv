name,figure,value
twb,bench_dfe_msps,184.32
twb,bench_latency_cycles,15
twb,bench_window_end_ns,146388
twb,bench_window_start_ns,135633
twb,cell_area_um2,3.23256e+06
twb,core_area_um2,6.20844e+06
twb,die_area_um2,6.31643e+06
twb,excepted_endpoints,34238
twb,exceptions,16
twb,hold_slack_ns,-0.004488
twb,max_delays_ns,8
twb,period_ns,8
twb,power_mw,76.6727
twb,setup_slack_ns,-0.05796
twb,synth_cells,172164
twb,timed_endpoints,127068
twb,wire_length_um,1.20864e+07
