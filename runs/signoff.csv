name,figure,value
winterset,bench_bursts_per_segment,32.17
winterset,bench_segment_cycles,4096
winterset,cell_area_um2,2.93682e+06
winterset,core_area_um2,7.07821e+06
winterset,die_area_um2,7.20324e+06
winterset,die_aspect,1.29992
winterset,excepted_endpoints,624
winterset,exceptions,8
winterset,hold_slack_ns,0.028938
winterset,max_delays_ns,8
winterset,period_ns,8
winterset,power_mw,211.133
winterset,setup_slack_ns,0.151014
winterset,synth_cells,128660
winterset,timed_endpoints,127474
winterset,wire_length_um,1.17073e+07
