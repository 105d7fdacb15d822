name,figure,value
twb,bench_dfe_msps,184.32
twb,bench_latency_cycles,15
twb,bench_window_end_ns,146340
twb,bench_window_start_ns,135633
twb,cell_area_um2,2.99879e+06
twb,core_area_um2,6.20844e+06
twb,die_area_um2,6.31643e+06
twb,excepted_endpoints,34534
twb,exceptions,16
twb,hold_slack_ns,0.018683
twb,max_delays_ns,8
twb,period_ns,8
twb,power_mw,35.3328
twb,setup_slack_ns,0.424708
twb,synth_cells,153220
twb,timed_endpoints,127662
twb,wire_length_um,1.19901e+07
