name,figure,value
rrm,bench_busy_from_ns,15470.7
rrm,bench_busy_lag_cycles,0
rrm,bench_busy_to_ns,20014.8
rrm,bench_gsamples_per_s,17.602
rrm,bench_latency_cycles,12
rrm,bench_skip_dropped_percent,46
rrm,cell_area_um2,8689.16
rrm,core_area_um2,18947
rrm,die_area_um2,20323.4
rrm,excepted_endpoints,292
rrm,exceptions,24
rrm,hold_slack_ns,0.010546
rrm,max_delays_ns,0.9
rrm,period_ns,0.909
rrm,power_mw,68.8959
rrm,setup_slack_ns,0.005121
rrm,std_cell_power_2_0_mw,32.1878
rrm,std_cell_power_mw,32.1878
rrm,synth_cells,50979
rrm,timed_endpoints,30703
rrm,wire_length_um,296341
rrm_eco1,bench_busy_from_ns,18031.4
rrm_eco1,bench_busy_to_ns,22575.5
rrm_eco1,bench_gsamples_per_s,17.602
rrm_eco1,bench_latency_cycles,12
rrm_eco1,cell_area_um2,8588.16
rrm_eco1,core_area_um2,18947
rrm_eco1,die_area_um2,20323.4
rrm_eco1,excepted_endpoints,292
rrm_eco1,exceptions,24
rrm_eco1,hold_slack_ns,0.009725
rrm_eco1,max_delays_ns,0.9
rrm_eco1,period_ns,0.909
rrm_eco1,power_mw,68.9986
rrm_eco1,setup_slack_ns,0.005558
rrm_eco1,std_cell_power_mw,32.2899
rrm_eco1,synth_cells,51013
rrm_eco1,timed_endpoints,30394
rrm_eco1,wire_length_um,294882
rrm_eco2,bench_busy_from_ns,18031.4
rrm_eco2,bench_busy_to_ns,22575.5
rrm_eco2,bench_gsamples_per_s,17.602
rrm_eco2,bench_latency_cycles,12
rrm_eco2,bench_skip_dropped_percent,46
rrm_eco2,cell_area_um2,8704.16
rrm_eco2,core_area_um2,18947
rrm_eco2,die_area_um2,20323.4
rrm_eco2,excepted_endpoints,292
rrm_eco2,exceptions,24
rrm_eco2,hold_slack_ns,0.003757
rrm_eco2,max_delays_ns,0.9
rrm_eco2,period_ns,0.909
rrm_eco2,power_mw,68.7431
rrm_eco2,setup_slack_ns,0.005211
rrm_eco2,std_cell_power_2_0_mw,32.0352
rrm_eco2,synth_cells,50830
rrm_eco2,timed_endpoints,30692
rrm_eco2,wire_length_um,298904
