name,figure,value
tbn,bench_dense_entries_per_cycle,1.364
tbn,bench_first_write_cycles,32
tbn,bench_four_tile_cycles,2.998
tbn,bench_lanes,2
tbn,bench_off_grid_first_write_cycles,40
tbn,bench_quad_cycles,1.999
tbn,bench_tri_cycles,3
tbn,bench_workload_end_ns,4620.62
tbn,bench_workload_start_ns,544.375
tbn,cell_area_um2,21466.5
tbn,core_area_um2,48391.8
tbn,die_area_um2,48391.8
tbn,excepted_endpoints,3734
tbn,exceptions,12
tbn,hold_slack_ns,0.0032
tbn,lane_cycles_per_quad,3.998
tbn,max_delays_ns,13.75
tbn,period_ns,1.25
tbn,power_mw,73.0647
tbn,setup_slack_ns,0.015645
tbn,synth_cells,142247
tbn,timed_endpoints,73110
tbn,wire_length_um,1.13079e+06
