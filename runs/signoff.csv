name,figure,value
winterset,bench_bursts_per_segment,32.17
winterset,bench_segment_cycles,4096
winterset,cell_area_um2,2.84742e+06
winterset,core_area_um2,7.07821e+06
winterset,die_area_um2,7.20324e+06
winterset,die_aspect,1.29992
winterset,excepted_endpoints,624
winterset,exceptions,8
winterset,hold_slack_ns,0.049436
winterset,max_delays_ns,8
winterset,period_ns,8
winterset,power_mw,188.067
winterset,setup_slack_ns,0.673034
winterset,synth_cells,129348
winterset,timed_endpoints,122879
winterset,wire_length_um,1.1713e+07
winterset-133,bench_bursts_per_segment,32.17
winterset-133,bench_segment_cycles,4096
winterset-133,cell_area_um2,2.84742e+06
winterset-133,core_area_um2,7.07821e+06
winterset-133,die_area_um2,7.20324e+06
winterset-133,die_aspect,1.29992
winterset-133,excepted_endpoints,624
winterset-133,exceptions,8
winterset-133,hold_slack_ns,0.049436
winterset-133,max_delays_ns,7.5
winterset-133,period_ns,7.5
winterset-133,power_mw,200.426
winterset-133,setup_slack_ns,0.173034
winterset-133,synth_cells,129348
winterset-133,timed_endpoints,122879
winterset-133,wire_length_um,1.1713e+07
