name,figure,value
bvh_builder,bench_cycles_per_task,9299
bvh_builder,bench_mprims_per_s,110.1
bvh_builder,bench_window_end_ns,48402
bvh_builder,bench_window_start_ns,11206
bvh_builder,cell_area_um2,3872.1
bvh_builder,core_area_um2,165123
bvh_builder,die_area_um2,165200
bvh_builder,excepted_endpoints,0
bvh_builder,exceptions,1
bvh_builder,hold_slack_ns,0.010668
bvh_builder,period_ns,1
bvh_builder,power_mw,278.297
bvh_builder,setup_slack_ns,0.174632
bvh_builder,synth_cells,13144
bvh_builder,timed_endpoints,28760
bvh_builder,wire_length_um,414204
bvh_builder_eco,bench_cycles_per_task,9299
bvh_builder_eco,bench_mprims_per_s,110.1
bvh_builder_eco,bench_window_end_ns,48402
bvh_builder_eco,bench_window_start_ns,11206
bvh_builder_eco,cell_area_um2,3872.1
bvh_builder_eco,core_area_um2,165123
bvh_builder_eco,die_area_um2,165200
bvh_builder_eco,excepted_endpoints,0
bvh_builder_eco,exceptions,1
bvh_builder_eco,hold_slack_ns,0.010442
bvh_builder_eco,period_ns,1
bvh_builder_eco,power_mw,278.301
bvh_builder_eco,setup_slack_ns,0.056321
bvh_builder_eco,synth_cells,13018
bvh_builder_eco,timed_endpoints,28760
bvh_builder_eco,wire_length_um,414756
bvh_engine,bench_cycles_per_task,9299
bvh_engine,bench_mprims_per_s,110.1
bvh_engine,bench_window_end_ns,48402
bvh_engine,bench_window_start_ns,11206
bvh_engine,cell_area_um2,5188.54
bvh_engine,core_area_um2,27904
bvh_engine,die_area_um2,28860
bvh_engine,excepted_endpoints,0
bvh_engine,exceptions,1
bvh_engine,hold_slack_ns,0.008159
bvh_engine,period_ns,1
bvh_engine,power_mw,60.8916
bvh_engine,setup_slack_ns,0.023328
bvh_engine,synth_cells,28577
bvh_engine,timed_endpoints,25804
bvh_engine,wire_length_um,359490
