name,figure,value
minorca,bench_bist_cycles,5182
minorca,bench_core_cycles_per_segment,4
minorca,bench_ideal_cycles_per_segment,4
minorca,cell_area_um2,1.89784e+06
minorca,core_area_um2,5.99976e+06
minorca,die_area_um2,9.7974e+06
minorca,excepted_endpoints,33612
minorca,exceptions,19
minorca,hold_slack_ns,0.102969
minorca,max_delays_ns,238.474
minorca,period_ns,8.474
minorca,power_mw,134.936
minorca,setup_slack_ns,0.225376
minorca,synth_cells,94059
minorca,timed_endpoints,150868
minorca,wire_length_um,7.26673e+06
