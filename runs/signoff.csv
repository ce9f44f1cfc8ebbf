name,figure,value
fpc,bench_check_latency_cycles,324
fpc,bench_pair_interval_cycles,256
fpc,cell_area_um2,984671
fpc,core_area_um2,2.86774e+06
fpc,die_area_um2,2.94074e+06
fpc,excepted_endpoints,747
fpc,exceptions,16
fpc,hold_slack_ns,0.034117
fpc,max_delays_ns,10.5
fpc,period_ns,7.14
fpc,power_mw,59.9525
fpc,setup_slack_ns,0.314809
fpc,synth_cells,46951
fpc,timed_endpoints,30252
fpc,wire_length_um,2.54218e+06
