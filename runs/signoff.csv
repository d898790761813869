name,figure,value
rtoh,bench_latency_cycles,5
rtoh,bench_throughput_gbps,39.8134
rtoh,cell_area_um2,1.11851e+06
rtoh,core_area_um2,8.08079e+06
rtoh,die_area_um2,8.20221e+06
rtoh,excepted_endpoints,522
rtoh,exceptions,12
rtoh,hold_slack_ns,0.077172
rtoh,max_delays_ns,12.86
rtoh,period_ns,12.86
rtoh,power_mw,287.497
rtoh,setup_slack_ns,0.204772
rtoh,synth_cells,59462
rtoh,timed_endpoints,62461
rtoh,wire_length_um,7.57029e+06
rtoh_eco,bench_latency_cycles,5
rtoh_eco,bench_throughput_gbps,39.8134
rtoh_eco,cell_area_um2,1.18474e+06
rtoh_eco,core_area_um2,8.08079e+06
rtoh_eco,die_area_um2,8.20221e+06
rtoh_eco,excepted_endpoints,522
rtoh_eco,exceptions,12
rtoh_eco,hold_slack_ns,0.05546
rtoh_eco,max_delays_ns,12.86
rtoh_eco,moved_share,0.00284307
rtoh_eco,period_ns,12.86
rtoh_eco,power_mw,301.096
rtoh_eco,setup_slack_ns,0.134101
rtoh_eco,synth_cells,59462
rtoh_eco,timed_endpoints,62461
rtoh_eco,wire_length_um,7.5801e+06
