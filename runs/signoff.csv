name,figure,value
lsr_lane,bench_idle_from_ns,114591
lsr_lane,bench_idle_to_ns,117701
lsr_lane,bench_load_from_ns,11508
lsr_lane,bench_load_to_ns,88308
lsr_lane,bench_slice_cycles,30892
lsr_lane,cell_area_um2,5368.6
lsr_lane,core_area_um2,7328.26
lsr_lane,die_area_um2,7705.94
lsr_lane,excepted_endpoints,24
lsr_lane,exceptions,9
lsr_lane,hold_slack_ns,0.008832
lsr_lane,max_delays_ns,0.3
lsr_lane,multicycles,1
lsr_lane,period_ns,0.714
lsr_lane,power_mw,4.17432
lsr_lane,setup_slack_ns,0.017957
lsr_lane,synth_cells,20475
lsr_lane,timed_endpoints,42442
lsr_lane,wire_length_um,105438
