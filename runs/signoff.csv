name,figure,value
winterset,bench_bursts_per_segment,32.17
winterset,bench_segment_cycles,4096
