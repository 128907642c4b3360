name,figure,value
bvh_builder,bench_cycles_per_task,9382
bvh_builder,bench_mprims_per_s,109.1
bvh_builder,bench_window_end_ns,48820
bvh_builder,bench_window_start_ns,11292
bvh_builder,cell_area_um2,3868.93
bvh_builder,core_area_um2,165123
bvh_builder,die_area_um2,165200
bvh_builder,excepted_endpoints,0
bvh_builder,exceptions,1
bvh_builder,hold_slack_ns,0.010721
bvh_builder,period_ns,1
bvh_builder,power_mw,279.145
bvh_builder,setup_slack_ns,0.170915
bvh_builder,synth_cells,13050
bvh_builder,timed_endpoints,28760
bvh_builder,wire_length_um,410068
bvh_builder_1100,bench_cycles_per_task,9382
bvh_builder_1100,bench_mprims_per_s,119.9
bvh_builder_1100,bench_window_end_ns,44427
bvh_builder_1100,bench_window_start_ns,10276
bvh_builder_1100,cell_area_um2,3868.93
bvh_builder_1100,core_area_um2,165123
bvh_builder_1100,die_area_um2,165200
bvh_builder_1100,excepted_endpoints,0
bvh_builder_1100,exceptions,1
bvh_builder_1100,hold_slack_ns,0.010721
bvh_builder_1100,period_ns,0.909
bvh_builder_1100,power_mw,293.639
bvh_builder_1100,setup_slack_ns,0.079915
bvh_builder_1100,synth_cells,13050
bvh_builder_1100,timed_endpoints,28760
bvh_builder_1100,wire_length_um,410068
bvh_engine,bench_cycles_per_task,9382
bvh_engine,bench_mprims_per_s,109.1
bvh_engine,bench_window_end_ns,48820
bvh_engine,bench_window_start_ns,11292
bvh_engine,cell_area_um2,5286.55
bvh_engine,core_area_um2,27904
bvh_engine,die_area_um2,28860
bvh_engine,excepted_endpoints,0
bvh_engine,exceptions,1
bvh_engine,hold_slack_ns,0.008105
bvh_engine,period_ns,1
bvh_engine,power_mw,61.0667
bvh_engine,setup_slack_ns,0.025546
bvh_engine,synth_cells,28944
bvh_engine,timed_endpoints,26236
bvh_engine,wire_length_um,360165
bvh_engine_1100,bench_cycles_per_task,9382
bvh_engine_1100,bench_mprims_per_s,119.9
bvh_engine_1100,bench_window_end_ns,44427
bvh_engine_1100,bench_window_start_ns,10276
bvh_engine_1100,cell_area_um2,5286.55
bvh_engine_1100,core_area_um2,27904
bvh_engine_1100,die_area_um2,28860
bvh_engine_1100,excepted_endpoints,0
bvh_engine_1100,exceptions,1
bvh_engine_1100,hold_slack_ns,0.008105
bvh_engine_1100,period_ns,0.909
bvh_engine_1100,power_mw,64.2389
bvh_engine_1100,setup_slack_ns,0.024546
bvh_engine_1100,synth_cells,28944
bvh_engine_1100,timed_endpoints,26236
bvh_engine_1100,wire_length_um,360165
