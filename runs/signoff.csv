name,figure,value
winterset,bench_bursts_per_segment,32.17
winterset,bench_segment_cycles,4096
winterset,cell_area_um2,2.82461e+06
winterset,core_area_um2,7.07821e+06
winterset,die_area_um2,7.20324e+06
winterset,die_aspect,1.29992
winterset,excepted_endpoints,628
winterset,exceptions,8
winterset,hold_slack_ns,0.042547
winterset,max_delays_ns,8
winterset,period_ns,8
winterset,power_mw,186.42
winterset,setup_slack_ns,0.205899
winterset,synth_cells,129348
winterset,timed_endpoints,122868
winterset,wire_length_um,1.16827e+07
