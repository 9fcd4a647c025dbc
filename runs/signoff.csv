name,figure,value
fold_engine,bench_flush_cycles,1536
fold_engine,bench_lane_samples_per_cycle,1
fold_engine,cell_area_um2,1.27306e+06
fold_engine,core_area_um2,7.72138e+06
fold_engine,die_area_um2,7.85445e+06
fold_engine,excepted_endpoints,2164
fold_engine,exceptions,22
fold_engine,hold_slack_ns,0.105164
fold_engine,max_delays_ns,49.09
fold_engine,period_ns,9.09
fold_engine,power_mw,269.773
fold_engine,setup_slack_ns,0.660354
fold_engine,standard_cell_power_mw,100.528
fold_engine,synth_cells,70372
fold_engine,timed_endpoints,96660
fold_engine,wire_length_um,6.9228e+06
fold_engine_revb,bench_flush_cycles,1536
fold_engine_revb,bench_lane_samples_per_cycle,1
fold_engine_revb,cell_area_um2,1.27452e+06
fold_engine_revb,core_area_um2,7.72138e+06
fold_engine_revb,die_area_um2,7.85445e+06
fold_engine_revb,disturbed_cells_pct,0.198569
fold_engine_revb,excepted_endpoints,2164
fold_engine_revb,exceptions,22
fold_engine_revb,hold_slack_ns,0.105164
fold_engine_revb,max_delays_ns,49.09
fold_engine_revb,period_ns,9.09
fold_engine_revb,power_mw,269.819
fold_engine_revb,setup_slack_ns,0.259017
fold_engine_revb,synth_cells,70372
fold_engine_revb,timed_endpoints,96660
fold_engine_revb,wire_length_um,6.9899e+06
