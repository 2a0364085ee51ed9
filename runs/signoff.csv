name,figure,value
hpce_partition,bench_bist_cycles,3981
hpce_partition,bench_frame_cycles,511
hpce_partition,bench_latency_cycles,1796
hpce_partition,cell_area_um2,12795.7
hpce_partition,core_area_um2,38480.3
hpce_partition,die_area_um2,39342.8
hpce_partition,excepted_endpoints,48
hpce_partition,exceptions,9
hpce_partition,hold_slack_ns,0.006863
hpce_partition,period_ns,0.64
hpce_partition,power_mw,110.079
hpce_partition,setup_slack_ns,0.034245
hpce_partition,synth_cells,65826
hpce_partition,timed_endpoints,149239
hpce_partition,wire_length_um,589822
