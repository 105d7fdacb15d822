name,figure,value
twb,bench_dfe_msps,184.32
twb,bench_latency_cycles,15
twb,bench_window_end_ns,146340
twb,bench_window_start_ns,135633
twb,cell_area_um2,3.01548e+06
twb,core_area_um2,5.84182e+06
twb,die_area_um2,5.94442e+06
twb,excepted_endpoints,34906
twb,exceptions,16
twb,hold_slack_ns,0.023066
twb,max_delays_ns,8
twb,period_ns,8
twb,power_mw,34.7994
twb,setup_slack_ns,0.008087
twb,synth_cells,157991
twb,timed_endpoints,130078
twb,wire_length_um,1.29998e+07
