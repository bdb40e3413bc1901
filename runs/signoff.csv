name,figure,value
tre,bench_catchup_cycles,39311
tre,bench_idle_end_ns,103250
tre,bench_idle_start_ns,77814.6
tre,bench_lane_samples_per_kcycle,1000
tre,bench_load_end_ns,824824
tre,bench_load_start_ns,499748
tre,bench_loop_latency_cycles,7
tre,cell_area_um2,804500
tre,core_area_um2,4.51455e+06
tre,die_area_um2,4.64674e+06
tre,excepted_endpoints,11734
tre,exceptions,12
tre,hold_slack_ns,0.026009
tre,max_delays_ns,98.333
tre,period_ns,8.333
tre,power_mw,71.812
tre,setup_slack_ns,0.27338
tre,synth_cells,45335
tre,timed_endpoints,35791
tre,wire_length_um,4.70525e+06
tre_eco,bench_catchup_cycles,39311
tre_eco,bench_idle_end_ns,103250
tre_eco,bench_idle_start_ns,77814.6
tre_eco,bench_lane_samples_per_kcycle,1000
tre_eco,bench_load_end_ns,824824
tre_eco,bench_load_start_ns,499748
tre_eco,bench_loop_latency_cycles,7
tre_eco,cell_area_um2,789322
tre_eco,core_area_um2,4.51455e+06
tre_eco,die_area_um2,4.64674e+06
tre_eco,eco_changed_cells_pct,0.43601
tre_eco,eco_resized_cells_pct,0.20642
tre_eco,excepted_endpoints,11732
tre_eco,exceptions,12
tre_eco,hold_slack_ns,0.057508
tre_eco,max_delays_ns,98.333
tre_eco,period_ns,8.333
tre_eco,power_mw,70.5485
tre_eco,setup_slack_ns,0.112006
tre_eco,synth_cells,45026
tre_eco,timed_endpoints,35602
tre_eco,wire_length_um,4.63992e+06
tre_eco_a,bench_catchup_cycles,39311
tre_eco_a,bench_idle_end_ns,103250
tre_eco_a,bench_idle_start_ns,77814.6
tre_eco_a,bench_lane_samples_per_kcycle,1000
tre_eco_a,bench_load_end_ns,824824
tre_eco_a,bench_load_start_ns,499748
tre_eco_a,bench_loop_latency_cycles,7
tre_eco_a,cell_area_um2,788694
tre_eco_a,core_area_um2,4.51455e+06
tre_eco_a,die_area_um2,4.64674e+06
tre_eco_a,eco_changed_cells_pct,0.312045
tre_eco_a,eco_resized_cells_pct,0.162348
tre_eco_a,excepted_endpoints,11708
tre_eco_a,exceptions,12
tre_eco_a,hold_slack_ns,0.059909
tre_eco_a,max_delays_ns,98.333
tre_eco_a,period_ns,8.333
tre_eco_a,power_mw,70.4964
tre_eco_a,setup_slack_ns,0.116272
tre_eco_a,synth_cells,44947
tre_eco_a,timed_endpoints,35578
tre_eco_a,wire_length_um,4.62508e+06
