name,figure,value
minorca,bench_bist_cycles,5182
minorca,bench_core_cycles_per_segment,4
minorca,bench_ideal_cycles_per_segment,4
minorca,cell_area_um2,2.11775e+06
minorca,core_area_um2,5.99976e+06
minorca,die_area_um2,9.7974e+06
minorca,excepted_endpoints,109468
minorca,exceptions,21
minorca,hold_slack_ns,0.110274
minorca,max_delays_ns,238.474
minorca,multicycles,3
minorca,period_ns,8.474
minorca,power_mw,139.47
minorca,setup_slack_ns,0.37938
minorca,synth_cells,98686
minorca,timed_endpoints,190881
minorca,wire_length_um,7.96729e+06
minorca_compact,bench_bist_cycles,5182
minorca_compact,bench_core_cycles_per_segment,4
minorca_compact,bench_ideal_cycles_per_segment,4
minorca_compact,cell_area_um2,2.11282e+06
minorca_compact,core_area_um2,4.85951e+06
minorca_compact,die_area_um2,8.32761e+06
minorca_compact,excepted_endpoints,109468
minorca_compact,exceptions,21
minorca_compact,hold_slack_ns,0.104512
minorca_compact,max_delays_ns,238.474
minorca_compact,multicycles,3
minorca_compact,period_ns,8.474
minorca_compact,power_mw,136.312
minorca_compact,setup_slack_ns,0.297611
minorca_compact,synth_cells,98686
minorca_compact,timed_endpoints,190881
minorca_compact,wire_length_um,8.18134e+06
minorca_eco1,bench_bist_cycles,5182
minorca_eco1,bench_core_cycles_per_segment,4
minorca_eco1,bench_ideal_cycles_per_segment,4
minorca_eco1,cell_area_um2,2.11986e+06
minorca_eco1,core_area_um2,5.99976e+06
minorca_eco1,die_area_um2,9.7974e+06
minorca_eco1,excepted_endpoints,109660
minorca_eco1,exceptions,21
minorca_eco1,hold_slack_ns,0.110274
minorca_eco1,max_delays_ns,238.474
minorca_eco1,multicycles,3
minorca_eco1,period_ns,8.474
minorca_eco1,power_mw,139.575
minorca_eco1,setup_slack_ns,0.379379
minorca_eco1,synth_cells,98418
minorca_eco1,timed_endpoints,191089
minorca_eco1,wire_length_um,8.01035e+06
