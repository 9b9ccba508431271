name,figure,value
tile,bench_tile_latency_cycles,70
tile,cell_area_um2,8532.6
tile,core_area_um2,14713
tile,die_area_um2,15242.5
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.008149
tile,period_ns,0.909
tile,power_mw,23.0124
tile,setup_slack_ns,0.022509
tile,synth_cells,50748
tile,tile_latency_spread_cycles,0
tile,timed_endpoints,33922
tile,wire_length_um,342105
