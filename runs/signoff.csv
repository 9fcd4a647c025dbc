name,figure,value
fold_engine,bench_flush_cycles,1536
fold_engine,bench_lane_samples_per_cycle,1
fold_engine,cell_area_um2,1.2674e+06
fold_engine,core_area_um2,7.72138e+06
fold_engine,die_area_um2,7.85445e+06
fold_engine,excepted_endpoints,2136
fold_engine,exceptions,22
fold_engine,hold_slack_ns,0.123727
fold_engine,max_delays_ns,49.09
fold_engine,period_ns,9.09
fold_engine,power_mw,268.901
fold_engine,setup_slack_ns,0.648894
fold_engine,standard_cell_power_mw,99.6444
fold_engine,synth_cells,70319
fold_engine,timed_endpoints,96638
fold_engine,wire_length_um,6.84445e+06
fold_engine_revb,bench_flush_cycles,1536
fold_engine_revb,bench_lane_samples_per_cycle,1
fold_engine_revb,cell_area_um2,1.26865e+06
fold_engine_revb,core_area_um2,7.72138e+06
fold_engine_revb,die_area_um2,7.85445e+06
fold_engine_revb,disturbed_cells_pct,0.150256
fold_engine_revb,excepted_endpoints,2136
fold_engine_revb,exceptions,22
fold_engine_revb,hold_slack_ns,0.123727
fold_engine_revb,max_delays_ns,49.09
fold_engine_revb,period_ns,9.09
fold_engine_revb,power_mw,268.938
fold_engine_revb,setup_slack_ns,0.208645
fold_engine_revb,synth_cells,70319
fold_engine_revb,timed_endpoints,96638
fold_engine_revb,wire_length_um,6.90421e+06
