name,figure,value
twb,bench_dfe_msps,184.32
twb,bench_latency_cycles,15
twb,bench_window_end_ns,146340
twb,bench_window_start_ns,135633
twb,cell_area_um2,3.2356e+06
twb,core_area_um2,6.20844e+06
twb,die_area_um2,6.31643e+06
twb,excepted_endpoints,34238
twb,exceptions,16
twb,hold_slack_ns,0.018789
twb,max_delays_ns,8
twb,period_ns,8
twb,power_mw,76.5074
twb,setup_slack_ns,0.071284
twb,synth_cells,172164
twb,timed_endpoints,127068
twb,wire_length_um,1.20526e+07
