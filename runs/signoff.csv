name,figure,value
tre,bench_catchup_cycles,39311
tre,bench_idle_end_ns,103250
tre,bench_idle_start_ns,77814.6
tre,bench_lane_samples_per_kcycle,1000
tre,bench_load_end_ns,824824
tre,bench_load_start_ns,499748
tre,bench_loop_latency_cycles,7
tre,cell_area_um2,786406
tre,core_area_um2,4.51455e+06
tre,die_area_um2,4.64674e+06
tre,excepted_endpoints,11710
tre,exceptions,12
tre,hold_slack_ns,0.059294
tre,max_delays_ns,98.333
tre,period_ns,8.333
tre,power_mw,70.3702
tre,setup_slack_ns,0.145442
tre,synth_cells,45335
tre,timed_endpoints,35579
tre,wire_length_um,4.60908e+06
