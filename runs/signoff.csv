name,figure,value
posm_tile,bench_cycles,3000
posm_tile,bench_latency_cycles,24
posm_tile,bench_shift_window_from_ns,646.339
posm_tile,bench_shift_window_to_ns,647.589
posm_tile,bench_throughput_pct,100
posm_tile,cell_area_um2,8183.61
posm_tile,core_area_um2,15898.7
posm_tile,die_area_um2,16448.1
posm_tile,excepted_endpoints,4970
posm_tile,exceptions,32
posm_tile,hold_slack_ns,0.006394
posm_tile,max_delays_ns,0.909
posm_tile,period_ns,0.909
posm_tile,power_mw,20.3592
posm_tile,setup_slack_ns,0.010894
posm_tile,synth_cells,44516
posm_tile,tile_aspect,1
posm_tile,timed_endpoints,66014
posm_tile,wire_length_um,285173
posm_top,bench_cycles,3000
posm_top,bench_latency_cycles,24
posm_top,bench_shift_window_from_ns,646.339
posm_top,bench_shift_window_to_ns,647.589
posm_top,bench_throughput_pct,100
posm_top,cell_area_um2,3514.2
posm_top,core_area_um2,196586
posm_top,die_area_um2,199369
posm_top,excepted_endpoints,11315
posm_top,exceptions,36
posm_top,hold_slack_ns,0.008526
posm_top,max_delays_ns,7.727
posm_top,period_ns,0.909
posm_top,power_mw,169.637
posm_top,setup_slack_ns,0.041729
posm_top,synth_cells,11774
posm_top,timed_endpoints,22706
posm_top,wire_length_um,771229
