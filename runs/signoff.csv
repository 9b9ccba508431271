name,figure,value
tile,bench_tile_latency_cycles,70
tile,cell_area_um2,8468.36
tile,core_area_um2,14713
tile,die_area_um2,15242.5
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.004911
tile,period_ns,0.909
tile,power_mw,19.3096
tile,setup_slack_ns,0.019693
tile,synth_cells,51495
tile,tile_latency_spread_cycles,0
tile,timed_endpoints,34578
tile,wire_length_um,351564
top,bench_block_latency_cycles,81
top,bench_jobs_per_16_cycles,8
top,cell_area_um2,2604.67
top,core_area_um2,142898
top,die_area_um2,144346
top,excepted_endpoints,21
top,exceptions,7
top,hold_slack_ns,0.003876
top,period_ns,0.909
top,power_mw,223.366
top,setup_slack_ns,0.026191
top,synth_cells,11874
top,timed_endpoints,18932
top,wire_length_um,268808
