name,figure,value
winterset,bench_bursts_per_segment,32.17
winterset,bench_segment_cycles,4096
winterset,cell_area_um2,2.87042e+06
winterset,core_area_um2,7.07821e+06
winterset,die_area_um2,7.20324e+06
winterset,die_aspect,1.29992
winterset,excepted_endpoints,626
winterset,exceptions,8
winterset,hold_slack_ns,0.050941
winterset,max_delays_ns,8
winterset,period_ns,8
winterset,power_mw,187.902
winterset,setup_slack_ns,0.740862
winterset,synth_cells,130100
winterset,timed_endpoints,123903
winterset,wire_length_um,1.20605e+07
winterset-133,bench_bursts_per_segment,32.17
winterset-133,bench_segment_cycles,4096
winterset-133,cell_area_um2,2.87042e+06
winterset-133,core_area_um2,7.07821e+06
winterset-133,die_area_um2,7.20324e+06
winterset-133,die_aspect,1.29992
winterset-133,excepted_endpoints,626
winterset-133,exceptions,8
winterset-133,hold_slack_ns,0.050941
winterset-133,max_delays_ns,7.5
winterset-133,period_ns,7.5
winterset-133,power_mw,200.225
winterset-133,setup_slack_ns,0.240862
winterset-133,synth_cells,130100
winterset-133,timed_endpoints,123903
winterset-133,wire_length_um,1.20605e+07
