name,figure,value
winterset,bench_bursts_per_segment,32.17
winterset,bench_segment_cycles,4096
winterset,cell_area_um2,2.83978e+06
winterset,core_area_um2,7.07821e+06
winterset,die_area_um2,7.20324e+06
winterset,die_aspect,1.29992
winterset,excepted_endpoints,624
winterset,exceptions,8
winterset,hold_slack_ns,0.05422
winterset,max_delays_ns,8
winterset,period_ns,8
winterset,power_mw,186.527
winterset,setup_slack_ns,0.18384
winterset,synth_cells,128660
winterset,timed_endpoints,122858
winterset,wire_length_um,1.1661e+07
winterset-eco,bench_bursts_per_segment,32.17
winterset-eco,bench_segment_cycles,4096
winterset-eco,cell_area_um2,2.84789e+06
winterset-eco,core_area_um2,7.07821e+06
winterset-eco,die_area_um2,7.20324e+06
winterset-eco,die_aspect,1.29992
winterset-eco,excepted_endpoints,628
winterset-eco,exceptions,8
winterset-eco,hold_slack_ns,0.052246
winterset-eco,max_delays_ns,8
winterset-eco,period_ns,8
winterset-eco,power_mw,186.58
winterset-eco,setup_slack_ns,0.183737
winterset-eco,synth_cells,129348
winterset-eco,timed_endpoints,122868
winterset-eco,wire_length_um,1.17183e+07
