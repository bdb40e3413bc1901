name,figure,value
tre,bench_catchup_cycles,39311
tre,bench_idle_end_ns,103250
tre,bench_idle_start_ns,77814.6
tre,bench_lane_samples_per_kcycle,1000
tre,bench_load_end_ns,824824
tre,bench_load_start_ns,499748
tre,bench_loop_latency_cycles,7
tre,cell_area_um2,804726
tre,core_area_um2,4.51455e+06
tre,die_area_um2,4.64674e+06
tre,excepted_endpoints,638
tre,exceptions,15
tre,hold_slack_ns,0.029903
tre,max_delays_ns,98.333
tre,period_ns,8.333
tre,power_mw,71.7931
tre,setup_slack_ns,0.195524
tre,synth_cells,45335
tre,timed_endpoints,41489
tre,wire_length_um,4.70549e+06
tre_eco,bench_catchup_cycles,39311
tre_eco,bench_idle_end_ns,103250
tre_eco,bench_idle_start_ns,77814.6
tre_eco,bench_lane_samples_per_kcycle,1000
tre_eco,bench_load_end_ns,824824
tre_eco,bench_load_start_ns,499748
tre_eco,bench_loop_latency_cycles,7
tre_eco,cell_area_um2,805704
tre_eco,core_area_um2,4.51455e+06
tre_eco,die_area_um2,4.64674e+06
tre_eco,eco_changed_cells_pct,0.432677
tre_eco,eco_resized_cells_pct,0.203977
tre_eco,excepted_endpoints,654
tre_eco,exceptions,15
tre_eco,hold_slack_ns,0.030359
tre_eco,max_delays_ns,98.333
tre_eco,period_ns,8.333
tre_eco,power_mw,71.6128
tre_eco,setup_slack_ns,0.199103
tre_eco,synth_cells,45026
tre_eco,timed_endpoints,41517
tre_eco,wire_length_um,4.718e+06
tre_eco_a,bench_catchup_cycles,39311
tre_eco_a,bench_idle_end_ns,103250
tre_eco_a,bench_idle_start_ns,77814.6
tre_eco_a,bench_lane_samples_per_kcycle,1000
tre_eco_a,bench_load_end_ns,824824
tre_eco_a,bench_load_start_ns,499748
tre_eco_a,bench_loop_latency_cycles,7
tre_eco_a,cell_area_um2,805113
tre_eco_a,core_area_um2,4.51455e+06
tre_eco_a,die_area_um2,4.64674e+06
tre_eco_a,eco_changed_cells_pct,0.307255
tre_eco_a,eco_resized_cells_pct,0.158783
tre_eco_a,excepted_endpoints,638
tre_eco_a,exceptions,15
tre_eco_a,hold_slack_ns,0.029916
tre_eco_a,max_delays_ns,98.333
tre_eco_a,period_ns,8.333
tre_eco_a,power_mw,71.5644
tre_eco_a,setup_slack_ns,0.195567
tre_eco_a,synth_cells,44947
tre_eco_a,timed_endpoints,41489
tre_eco_a,wire_length_um,4.70856e+06
tre_metal,bench_catchup_cycles,39311
tre_metal,bench_idle_end_ns,103250
tre_metal,bench_idle_start_ns,77814.6
tre_metal,bench_lane_samples_per_kcycle,1000
tre_metal,bench_load_end_ns,824824
tre_metal,bench_load_start_ns,499748
tre_metal,bench_loop_latency_cycles,7
tre_metal,cell_area_um2,804726
tre_metal,core_area_um2,4.51455e+06
tre_metal,die_area_um2,4.64674e+06
tre_metal,eco_changed_cells_pct,0
tre_metal,eco_resized_cells_pct,0
tre_metal,excepted_endpoints,654
tre_metal,exceptions,15
tre_metal,hold_slack_ns,0.030267
tre_metal,max_delays_ns,98.333
tre_metal,period_ns,8.333
tre_metal,power_mw,71.7783
tre_metal,setup_slack_ns,-2.26767
tre_metal,synth_cells,48861
tre_metal,timed_endpoints,41505
tre_metal,wire_length_um,4.75584e+06
