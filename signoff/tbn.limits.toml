# Marjoram-TBN, level tbn (the whole block, laid out flat)
kind = "block"
kit = "asap7"

# planned size: about 50,000 cells in the requirements and 123,907 at the first synthesis;
# the size check allows 1.5 times this figure, 150,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# seven-layer stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis, at full rate
[power.macro_mw]
fakeram_256x128 = 3.2
fakeram_256x64 = 1.8
fakeregfile_128x64 = 1.2

# functional mode clocks
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.038]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["gpu_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# vertex and primitive ports
[[timing.port]]
name = ["vtx_valid", "vtx_last", "vtx_slot", "vtx_pos", "prim_valid", "prim_last", "prim_id", "prim_slot0", "prim_slot1", "prim_slot2"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["vtx_ready", "prim_ready"]
modes = ["func"]
output_ns = [0.0, 0.56]

# list-write port
[[timing.port]]
name = ["lw_valid", "lw_addr", "lw_data", "lw_strb"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["lw_credit"]
modes = ["func"]
input_ns = [0.0, 0.5]

# AHB-Lite register port and interrupt, on fab_clk
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan data pins while in functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: small triangles, one per 3 cycles
[[goal]]
figure = "bench_tri_cycles"
max = 3.0

# large boxes: one cycle per quad with 4 lanes, scaling with the lane count
[[goal]]
figure = "lane_cycles_per_quad"
value = "bench_quad_cycles * bench_lanes"
max = 4.0

# latency: primitive port to the first list write, without contention
[[goal]]
figure = "bench_first_write_cycles"
max = 40

# small triangles whose one-quad box covers all four tiles, one per 3 cycles
[[goal]]
figure = "bench_four_tile_cycles"
max = 3.0

# latency for a triangle with no vertex inside the tile grid
[[goal]]
figure = "bench_off_grid_first_write_cycles"
max = 40

# outline at the starting utilization of 53%, set at RTL freeze (276.588 by 174.960 um)
[[goal]]
figure = "die_area_um2"
max = 48400
