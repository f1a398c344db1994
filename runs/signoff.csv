name,figure,value
tiering_engine,bench_cycles,24982
tiering_engine,bench_hotpage_dropped,0
tiering_engine,bench_hotpage_lost_cycles,0
tiering_engine,bench_uniform_dropped,0
tiering_engine,bench_uniform_lost_cycles,0
tiering_engine,cell_area_um2,11063.8
tiering_engine,core_area_um2,71861.9
tiering_engine,die_area_um2,74246
tiering_engine,excepted_endpoints,356
tiering_engine,exceptions,14
tiering_engine,hold_slack_ns,0.007977
tiering_engine,max_delays_ns,1
tiering_engine,period_ns,1
tiering_engine,power_mw,117.253
tiering_engine,setup_slack_ns,0.032624
tiering_engine,synth_cells,75820
tiering_engine,timed_endpoints,53800
tiering_engine,wire_length_um,613610
tiering_engine-eco,bench_cycles,24982
tiering_engine-eco,bench_hotpage_dropped,0
tiering_engine-eco,bench_hotpage_lost_cycles,0
tiering_engine-eco,bench_uniform_dropped,0
tiering_engine-eco,bench_uniform_lost_cycles,0
tiering_engine-eco,cell_area_um2,11157.5
tiering_engine-eco,core_area_um2,71861.9
tiering_engine-eco,die_area_um2,74246
tiering_engine-eco,eco_touched_pct,0.838742
tiering_engine-eco,excepted_endpoints,356
tiering_engine-eco,exceptions,14
tiering_engine-eco,hold_slack_ns,0.007555
tiering_engine-eco,max_delays_ns,1
tiering_engine-eco,period_ns,1
tiering_engine-eco,power_mw,116.561
tiering_engine-eco,setup_slack_ns,0.006554
tiering_engine-eco,synth_cells,76451
tiering_engine-eco,timed_endpoints,54312
tiering_engine-eco,wire_length_um,616436
