name,figure,value
strip_unit,bench_busy_end_ns,417204
strip_unit,bench_busy_start_ns,93.8
strip_unit,bench_cycles,442323
strip_unit,bench_idle_end_ns,23453.8
strip_unit,bench_idle_start_ns,83.8
strip_unit,bench_one_layer_tile_cycles,256
strip_unit,bench_tile_cycles,256
strip_unit,bench_two_layer_tile_cycles,256
strip_unit,cell_area_um2,5751.01
strip_unit,core_area_um2,18054
strip_unit,die_area_um2,19240
strip_unit,excepted_endpoints,0
strip_unit,exceptions,2
strip_unit,hold_slack_ns,0.0065
strip_unit,period_ns,0.943
strip_unit,power_mw,95.4864
strip_unit,setup_slack_ns,0.043644
strip_unit,synth_cells,34206
strip_unit,timed_endpoints,30622
strip_unit,wire_length_um,317924
