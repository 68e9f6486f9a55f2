# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry to the list of every screen tile that a triangle covers, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![placed layout](runs/placed.png)

The block is not signed off. It has a clock tree and is globally routed. Detailed routing, the GDS of the routed design and the full sign-off run are still open.

## Targets and results

The bench figures come from `signoff run signoff/tbn.toml --only lock,design,bench,goals,mutants,coverage` on the frozen RTL (commit 322d53d). The layout figures come from run 7 in the runs table (`runs/runs.rst`), which starts from the placed database of run 5 (RTL 0d6abed, whose logic 322d53d keeps) and uses the flow of this commit. They rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | +2.2 ps with the clock tree and placement parasitics; -39.1 ps (TNS -456.6 ps) on the globally routed wires after their repair | `runs/clock_tree.rst`, `runs/global_route.rst` |
| hold, SS and FF | slack >= 0 | -107.3 ps on the globally routed wires, not repaired yet | `runs/global_route.rst` |
| global routing overflow | 0 | 0 | `runs/global_route.rst` |
| small-triangle rate | <= 3 cycles a triangle | 3.0 | bench_tri_cycles, `test=workload` |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 4.023 (open) | `scripts/bench_figures.py` |
| walk rate x lanes | <= 4 | 1.0 x 4 = 4.0 | bench_quad_cycles, `test=walk` |
| first list write | <= 40 cycles | 33 | bench_first_write_cycles, `test=latency` |
| first list write, no vertex in the grid | <= 40 cycles | 993 (open) | `scripts/bench_figures.py` |
| coverage | 90% of lines and branches | passes | sign-off coverage check |
| SLVT share | <= 35% of cells | 16.5% after the tree's repair | `scripts/slvt_share.tcl` |
| grid share of M6 and M7 tracks | <= 30% each | 29.8% and 14.4% | `scripts/grid_track_share.tcl` |
| static IR drop | <= 3% a rail | about 45% at a default activity of 0.1 (estimate, run 5) | `scripts/ir_estimate.tcl` |
| cells | about 50,000 planned | 123,907 synthesized | `runs/cell_count.rst` |

## Status

The RTL is frozen from commit 322d53d, and the outline is 276.588 by 174.960 um (48,392 um2), from the synthesized area at a starting utilization of 53% (`doc/plan.rst`, Floorplan). From here on an RTL change needs a reason from a report, a review finding or a failing test.

Closed:

* The specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes and the review table.
* The Python reference model and its generated cases, replayed by the model's own tests.
* The full RTL at size, every unit with its own unit bench, and the top-level bench, which passes its 11 runs under the sign-off command with all three goals met and with coverage at or above 90% of lines and branches. Coverage is part of continuous integration.
* The flow through detailed placement on the designed floorplan, with 16 scan chains stitched, and the early sign-off check.
* The clock tree with the project's own balancing of the gated and free branches, repair after the tree, and global routing with no overflow.
* The project's own checks for `make signoff`: the scan-shift simulation (all 16 chains pass on the placed and clock-tree netlists), the four-state reset simulation in Icarus (passes), the GDS layer check, the bench-figure check, and the floorplan, SLVT and track-share checks. Each has a negative script (`make negatives`).

Open:

* Hold: about 10,000 endpoints fail on the globally routed wires, most of them scan links between clock groups. Repair there was too slow, so it goes to an ECO on the routed database, which is not written yet.
* Detailed routing, fill and the GDS of the routed design, the hand-off views, and the full `signoff run` in both modes. `make signoff` has not yet run from a clean checkout.
* Mutants: 25 of 30 caught in the all-modules draw, against 26. The five survivors change nothing visible at the ports; `signoff/pending` gives the reasons.
* Static IR drop: on the placed database the macros alone drop about 15 mV and each mW of cell power adds about 1.07 mV, so 3% (21 mV) leaves about 5 mW for the cells (`runs/ir_estimate.rst`).
* A stream of one-quad triangles that each cover four tiles runs at 4.0 cycles a triangle, because each tile has its own list and the port takes one address a cycle (review case S5).
* A triangle with no vertex in the grid walks from its box's first quad, so its first write can come late (993 cycles in the `off_grid` case, review case S6).
* The cell count is 2.5 times the plan, set by the FP32 units that one vertex a cycle needs.
* One flop (`u_binner/clear_busy`) drives all 1,024 write-mask pins of the tile table through a dozen buffers, which is one of the worst setup paths; a copy in each bank would need an RTL change.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Point `build/` at a folder outside the checkout before you start, for example `ln -s /var/cache/marjoram-tbn/build build`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's RTL checks (lock, design, bench, goals, mutants and coverage), the unit benches, the model's tests, the flow from synthesis through global placement with its checks, and the sign-off command's early check on that database.

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks. A stage reruns when the checksum of its scripts changes. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time.

The documents are in `doc/`: the design plan, the interface specification, the integration notes and the design review. Run records are in `runs/`.
