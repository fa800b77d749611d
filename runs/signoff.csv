name,figure,value
conv_engine,bench_busy_end_ns,417234
conv_engine,bench_busy_start_ns,93.8
conv_engine,bench_cycles,442355
conv_engine,bench_idle_end_ns,23453.8
conv_engine,bench_idle_start_ns,83.8
conv_engine,bench_one_layer_tile_cycles,256
conv_engine,bench_tile_cycles,256
conv_engine,bench_two_layer_tile_cycles,256
conv_engine,cell_area_um2,4811.74
conv_engine,core_area_um2,109803
conv_engine,die_area_um2,112765
conv_engine,excepted_endpoints,1113
conv_engine,exceptions,25
conv_engine,hold_slack_ns,0.010759
conv_engine,max_delays_ns,0.943
conv_engine,period_ns,0.943
conv_engine,power_mw,458.748
conv_engine,setup_slack_ns,0.059522
conv_engine,synth_cells,19440
conv_engine,timed_endpoints,37389
conv_engine,wire_length_um,587131
conv_engine_1200,bench_busy_end_ns,368589
conv_engine_1200,bench_busy_start_ns,93.8
conv_engine_1200,bench_cycles,442371
conv_engine_1200,bench_idle_end_ns,23453.8
conv_engine_1200,bench_idle_start_ns,83.8
conv_engine_1200,bench_one_layer_tile_cycles,256
conv_engine_1200,bench_tile_cycles,256
conv_engine_1200,bench_two_layer_tile_cycles,256
conv_engine_1200,cell_area_um2,4688.84
conv_engine_1200,core_area_um2,109803
conv_engine_1200,die_area_um2,112765
conv_engine_1200,excepted_endpoints,1113
conv_engine_1200,exceptions,25
conv_engine_1200,hold_slack_ns,0.006776
conv_engine_1200,max_delays_ns,0.833
conv_engine_1200,period_ns,0.833
conv_engine_1200,power_mw,492.185
conv_engine_1200,setup_slack_ns,0.03744
conv_engine_1200,synth_cells,19148
conv_engine_1200,timed_endpoints,37389
conv_engine_1200,wire_length_um,585595
conv_engine_eco,bench_busy_end_ns,417234
conv_engine_eco,bench_busy_start_ns,93.8
conv_engine_eco,bench_cycles,442355
conv_engine_eco,bench_idle_end_ns,23453.8
conv_engine_eco,bench_idle_start_ns,83.8
conv_engine_eco,bench_one_layer_tile_cycles,256
conv_engine_eco,bench_tile_cycles,256
conv_engine_eco,bench_two_layer_tile_cycles,256
conv_engine_eco,cell_area_um2,4811.74
conv_engine_eco,core_area_um2,109803
conv_engine_eco,die_area_um2,112765
conv_engine_eco,excepted_endpoints,1113
conv_engine_eco,exceptions,25
conv_engine_eco,hold_slack_ns,0.010759
conv_engine_eco,max_delays_ns,0.943
conv_engine_eco,period_ns,0.943
conv_engine_eco,power_mw,458.789
conv_engine_eco,setup_slack_ns,0.059522
conv_engine_eco,synth_cells,19440
conv_engine_eco,timed_endpoints,37389
conv_engine_eco,wire_length_um,587131
strip_unit,bench_busy_end_ns,417204
strip_unit,bench_busy_start_ns,93.8
strip_unit,bench_cycles,442323
strip_unit,bench_idle_end_ns,23453.8
strip_unit,bench_idle_start_ns,83.8
strip_unit,bench_one_layer_tile_cycles,256
strip_unit,bench_tile_cycles,256
strip_unit,bench_two_layer_tile_cycles,256
strip_unit,cell_area_um2,5722.24
strip_unit,core_area_um2,18054
strip_unit,die_area_um2,19240
strip_unit,excepted_endpoints,0
strip_unit,exceptions,2
strip_unit,hold_slack_ns,0.012112
strip_unit,period_ns,0.943
strip_unit,power_mw,95.3369
strip_unit,setup_slack_ns,0.037097
strip_unit,synth_cells,34206
strip_unit,timed_endpoints,30622
strip_unit,wire_length_um,315173
strip_unit_1200,bench_busy_end_ns,368589
strip_unit_1200,bench_busy_start_ns,93.8
strip_unit_1200,bench_cycles,442371
strip_unit_1200,bench_idle_end_ns,23453.8
strip_unit_1200,bench_idle_start_ns,83.8
strip_unit_1200,bench_one_layer_tile_cycles,256
strip_unit_1200,bench_tile_cycles,256
strip_unit_1200,bench_two_layer_tile_cycles,256
strip_unit_1200,cell_area_um2,5244.27
strip_unit_1200,core_area_um2,18054
strip_unit_1200,die_area_um2,19240
strip_unit_1200,excepted_endpoints,0
strip_unit_1200,exceptions,2
strip_unit_1200,hold_slack_ns,0.006946
strip_unit_1200,period_ns,0.833
strip_unit_1200,power_mw,101.482
strip_unit_1200,setup_slack_ns,0.004308
strip_unit_1200,synth_cells,26953
strip_unit_1200,timed_endpoints,32540
strip_unit_1200,wire_length_um,245112
strip_unit_eco,bench_busy_end_ns,417234
strip_unit_eco,bench_busy_start_ns,93.8
strip_unit_eco,bench_cycles,442355
strip_unit_eco,bench_idle_end_ns,23453.8
strip_unit_eco,bench_idle_start_ns,83.8
strip_unit_eco,bench_one_layer_tile_cycles,256
strip_unit_eco,bench_tile_cycles,256
strip_unit_eco,bench_two_layer_tile_cycles,256
strip_unit_eco,cell_area_um2,5725.95
strip_unit_eco,core_area_um2,18054
strip_unit_eco,die_area_um2,19240
strip_unit_eco,eco_changed_percent,0.294768
strip_unit_eco,excepted_endpoints,0
strip_unit_eco,exceptions,2
strip_unit_eco,hold_slack_ns,0.010909
strip_unit_eco,period_ns,0.943
strip_unit_eco,power_mw,95.6144
strip_unit_eco,setup_slack_ns,0.044068
strip_unit_eco,synth_cells,34388
strip_unit_eco,timed_endpoints,30622
strip_unit_eco,wire_length_um,315842
