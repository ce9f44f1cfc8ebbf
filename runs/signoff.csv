name,figure,value
fpc,bench_check_latency_cycles,324
fpc,bench_mbist_done_ns,156834
fpc,bench_mbist_start_ns,47063
fpc,bench_pair_interval_cycles,256
fpc,cell_area_um2,1.01136e+06
fpc,core_area_um2,2.86774e+06
fpc,die_area_um2,2.94074e+06
fpc,excepted_endpoints,1036
fpc,exceptions,16
fpc,hold_slack_ns,0.063809
fpc,max_delays_ns,10.5
fpc,period_ns,7.14
fpc,power_mw,44.1941
fpc,setup_slack_ns,0.062287
fpc,synth_cells,49096
fpc,timed_endpoints,34648
fpc,wire_length_um,3.05251e+06
