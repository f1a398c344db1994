name,figure,value
tiering_engine,bench_cycles,24982
tiering_engine,bench_hotpage_dropped,0
tiering_engine,bench_hotpage_lost_cycles,0
tiering_engine,bench_uniform_dropped,0
tiering_engine,bench_uniform_lost_cycles,0
tiering_engine,cell_area_um2,11421.9
tiering_engine,core_area_um2,71861.9
tiering_engine,die_area_um2,74246
tiering_engine,excepted_endpoints,356
tiering_engine,exceptions,14
tiering_engine,hold_slack_ns,0.00434
tiering_engine,max_delays_ns,1
tiering_engine,period_ns,1
tiering_engine,power_mw,119.217
tiering_engine,setup_slack_ns,0.002543
tiering_engine,synth_cells,74907
tiering_engine,timed_endpoints,52388
tiering_engine,wire_length_um,631532
