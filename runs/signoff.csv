name,figure,value
hse_lane,bench_grow_cycles_per_kpass,1379
hse_lane,bench_lanes,6
hse_lane,bench_latency_cycles,16
hse_lane,bench_shrink_cycles_per_kpass,1353
hse_lane,cell_area_um2,14555.9
hse_lane,core_area_um2,36285
hse_lane,die_area_um2,37200.6
hse_lane,excepted_endpoints,6366
hse_lane,exceptions,17
hse_lane,hold_slack_ns,-0.028361
hse_lane,max_delays_ns,14.943
hse_lane,period_ns,0.943
hse_lane,power_mw,69.049
hse_lane,setup_slack_ns,-0.126022
hse_lane,synth_cells,104256
hse_lane,timed_endpoints,126929
hse_lane,wire_length_um,1.19218e+06
