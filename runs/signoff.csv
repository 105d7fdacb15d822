name,figure,value
twb,bench_dfe_msps,184.32
twb,bench_latency_cycles,15
twb,bench_window_end_ns,146340
twb,bench_window_start_ns,135633
twb,cell_area_um2,3.02022e+06
twb,core_area_um2,5.84182e+06
twb,die_area_um2,5.94442e+06
twb,excepted_endpoints,34858
twb,exceptions,16
twb,hold_slack_ns,0.015709
twb,max_delays_ns,8
twb,period_ns,8
twb,power_mw,34.41
twb,setup_slack_ns,0.253544
twb,synth_cells,158237
twb,timed_endpoints,129934
twb,wire_length_um,1.24963e+07
