# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry to the list of every screen tile that a triangle covers, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![placed layout](runs/placed.png)

The block is not signed off. It is placed, not yet routed.

## Targets and results

Every figure comes from the RTL of commit 0d6abed, which later commits leave unchanged. The bench figures are from `signoff run signoff/tbn.toml --only lock,design,bench,goals` on that commit. The layout figures are from the placed database of run 5 in the runs table (`runs/runs.rst`, flow of commit 647e214), with ideal clocks and placement parasitics, and the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns (-62 ps at placement) | -5.0 ps after placement (ideal clocks) | `scripts/worst_paths.tcl` on the placed database |
| small-triangle rate | <= 3 cycles a triangle | 3.0 | bench_tri_cycles, `test=workload` |
| walk rate x lanes | <= 4 | 1.0 x 4 = 4.0 | bench_quad_cycles, `test=walk` |
| first list write | <= 40 cycles | 33 | bench_first_write_cycles, `test=latency` |
| SLVT share | <= 35% of cells | 16.5% | `scripts/slvt_share.tcl` |
| grid share of M6 and M7 tracks | <= 30% each | 29.8% and 14.4% | `scripts/grid_track_share.tcl` |
| static IR drop | <= 3% a rail | about 45% at a default activity of 0.1 (estimate), see Status | `scripts/ir_estimate.tcl` |
| cells | about 50,000 planned | 123,907 | `runs/cell_count.rst` |

## Status

Closed:

* The specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes and the review table.
* The Python reference model and twelve generated cases plus two added for mutants, all replayed by the model's own tests.
* The full RTL at size, every unit with its own unit bench, and the top-level bench, which passes its 11 runs under the sign-off command with all three goals met.
* The flow through detailed placement on the designed floorplan, with scan chains stitched (16 chains), and the early sign-off check of constraints, exceptions and taps.

Open:

* Mutants: 25 of 30 caught in the all-modules draw, against 26. The five survivors change nothing visible at the ports; `signoff/pending` gives the reasons.
* Static IR drop: on the placed database the macros alone drop about 15 mV and each mW of cell power adds about 1.07 mV, so 3% (21 mV) leaves about 5 mW for the cells, against 256 mW at a default activity of 0.1. M6 carries nearly all of the current; doubling M4 helped by 8%. The workload's own activity and the floorplan attempts are still to be measured (`runs/ir_estimate.rst`).
* A stream of one-quad triangles that each cover four tiles runs at 4.0 cycles a triangle, because each tile has its own list and the port takes one address a cycle (review case S5).
* A triangle with no vertex in the grid walks from its box's first quad, so its first write can come late (993 cycles in the `off_grid` case, review case S6).
* The cell count is 2.5 times the plan, set by the FP32 units that one vertex a cycle needs.
* Not yet done: clock tree, routing, GDS, the full sign-off run, coverage, the four-state reset simulation and the scan-shift simulation.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Point `build/` at a folder outside the checkout before you start, for example `ln -s /var/cache/marjoram-tbn/build build`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's RTL checks (lock, design, bench, goals and mutants), the unit benches, the model's tests, the flow from synthesis through global placement with its checks, and the sign-off command's early check on that database. `make build/flow/placed.odb` runs the flow through detailed placement, and `make layout-checks` runs the floorplan, track-share and IR checks on it.

The documents are in `doc/`: the design plan, the interface specification, the integration notes and the design review. Run records are in `runs/`.
