name,figure,value
posm_tile,bench_cycles,3000
posm_tile,bench_latency_cycles,24
posm_tile,bench_throughput_pct,100
posm_tile,cell_area_um2,8185.8
posm_tile,core_area_um2,15898.7
posm_tile,die_area_um2,16448.1
posm_tile,excepted_endpoints,4956
posm_tile,exceptions,32
posm_tile,hold_slack_ns,0.008128
posm_tile,max_delays_ns,0.909
posm_tile,period_ns,0.909
posm_tile,power_mw,20.4517
posm_tile,setup_slack_ns,0.003593
posm_tile,synth_cells,45277
posm_tile,tile_aspect,1
posm_tile,timed_endpoints,66050
posm_tile,wire_length_um,286449
posm_top,bench_cycles,3000
posm_top,bench_latency_cycles,24
posm_top,bench_throughput_pct,100
posm_top,cell_area_um2,3442.69
posm_top,core_area_um2,196586
posm_top,die_area_um2,199369
posm_top,excepted_endpoints,11419
posm_top,exceptions,36
posm_top,hold_slack_ns,0.005141
posm_top,max_delays_ns,7.727
posm_top,period_ns,0.909
posm_top,power_mw,171.712
posm_top,setup_slack_ns,0.040112
posm_top,synth_cells,11675
posm_top,timed_endpoints,22706
posm_top,wire_length_um,765958
