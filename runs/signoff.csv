name,figure,value
tbn,bench_dense_entries_per_cycle,0.994
tbn,bench_first_write_cycles,33
tbn,bench_four_tile_cycles,4.023
tbn,bench_lanes,4
tbn,bench_off_grid_first_write_cycles,993
tbn,bench_quad_cycles,1
tbn,bench_tri_cycles,3
tbn,bench_workload_end_ns,4620.62
tbn,bench_workload_start_ns,544.375
tbn,cell_area_um2,19258.3
tbn,core_area_um2,48335.6
tbn,die_area_um2,48335.6
tbn,excepted_endpoints,3710
tbn,exceptions,12
tbn,hold_slack_ns,-0.017952
tbn,lane_cycles_per_quad,4
tbn,max_delays_ns,13.75
tbn,period_ns,1.25
tbn,power_mw,139.069
tbn,setup_slack_ns,-0.10119
tbn,synth_cells,123189
tbn,timed_endpoints,67620
tbn,wire_length_um,986113
