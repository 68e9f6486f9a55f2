# Shared constraints for every mode

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical Liberty view, so they carry 10% in place of 5%.
set tbn_macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $tbn_macro_cells
set_timing_derate -late 1.10 -cell_delay $tbn_macro_cells

# Clock domain crossings
set tbn_crossing_bound [get_property [get_clocks gpu_clk] period]

# Every gpu_clk to fab_clk path ends in a two-flop synchronizer or reads data held under a
# four-phase handshake, so only its delay is bounded, to one gpu_clk period.
set_max_delay $tbn_crossing_bound -from [get_clocks gpu_clk] -to [get_clocks fab_clk] -ignore_clock_latency

# The clocks are asynchronous, so a gpu_clk to fab_clk crossing has no hold relation.
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks fab_clk]

# Every fab_clk to gpu_clk path ends in a two-flop synchronizer or reads a shadow register
# that the handshake holds still, so only its delay is bounded, to one gpu_clk period.
set_max_delay $tbn_crossing_bound -from [get_clocks fab_clk] -to [get_clocks gpu_clk] -ignore_clock_latency

# The clocks are asynchronous, so a fab_clk to gpu_clk crossing has no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks gpu_clk]
