name,figure,value
hpce,bench_bist_cycles,3981
hpce,bench_frame_cycles,511
hpce,bench_latency_cycles,1796
hpce,cell_area_um2,2563.89
hpce,core_area_um2,232240
hpce,die_area_um2,234369
hpce,excepted_endpoints,5370
hpce,exceptions,61
hpce,hold_slack_ns,0.012493
hpce,max_delays_ns,11.92
hpce,period_ns,0.64
hpce,power_mw,498.722
hpce,setup_slack_ns,0.030049
hpce,synth_cells,10621
hpce,timed_endpoints,47289
hpce,wire_length_um,449631
hpce_partition,bench_bist_cycles,3981
hpce_partition,bench_frame_cycles,511
hpce_partition,bench_latency_cycles,1796
hpce_partition,cell_area_um2,12994.9
hpce_partition,core_area_um2,38480.3
hpce_partition,die_area_um2,39342.8
hpce_partition,excepted_endpoints,48
hpce_partition,exceptions,9
hpce_partition,hold_slack_ns,0.013434
hpce_partition,period_ns,0.64
hpce_partition,power_mw,110.751
hpce_partition,setup_slack_ns,0.038594
hpce_partition,synth_cells,65826
hpce_partition,timed_endpoints,149559
hpce_partition,wire_length_um,613347
