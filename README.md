# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry to the list of every screen tile that a triangle covers, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![routed layout](runs/routed.png)

The block is not signed off. Run 9 takes run 8's routed database through the routed ECO, which is now part of the flow, and through the full sign-off. Routing, DRC, LVS, equivalence and crossings pass with no marker, clock-pin slew at TT now passes, and hold is down to 17 endpoints, while setup misses by 101 ps at one tile-table macro's write mask. Every miss has a row in `signoff/pending` with its figure.

## Targets and results

The figures come from run 9 (`runs/run9.rst`): run 8's routed database (`runs/run8.rst`, a clean checkout of flow f5445f0 on the frozen RTL of commit 322d53d) taken through the routed ECO of commit 01cc4c3 with `make signoff SIGNOFF_ARGS=--record`, which reran only the ECO and the stages after it. Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured (run 9) | source |
|---|---|---|---|
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | -101.2 ps, 30 endpoints at one tile-table macro's write mask (open) | sign-off slack |
| hold, SS to FF, both modes | slack >= 0 | -18.0 ps at FF, 17 endpoints (open) | sign-off slack |
| clock-pin slew at TT | <= 60 ps | 39.0 ps, 0 of 15,389 pins over | sign-off clocks |
| data slew | <= 320 ps | 419 ps on 33 pins at SS, most at hold buffers (open) | sign-off electrical |
| routing and DRC | no marker | 0 router markers, deck clean beyond stock blocks | sign-off routing, drc |
| LVS, equivalence, crossings | pass | pass | sign-off lvs, equiv, crossings |
| netlist against the RTL | pass | 2,955 registers through 225 unpaired ones (open) | sign-off rtl |
| static IR drop | <= 3% a rail | 11.29% (79 mV) on VDD (open) | sign-off ir |
| small-triangle rate | <= 3 cycles a triangle | 3.0 | bench_tri_cycles |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 4.023 (open) | `scripts/bench_figures.py` |
| walk rate x lanes | <= 4 | 1.0 x 4 = 4.0 | bench_quad_cycles |
| first list write | <= 40 cycles | 33 | bench_first_write_cycles |
| first list write, no vertex in the grid | <= 40 cycles | 993 (open) | `scripts/bench_figures.py` |
| coverage | 90% of lines and branches | passes | sign-off coverage |
| mutants | 26 of 30 | 25, the five survivors shown equivalent under legal stimulus (open) | sign-off mutants |
| scan shift, all 16 chains | pass | 16 of 16 | `tests/scan` |
| SLVT share | <= 35% of cells | 16.1% | `scripts/slvt_share.tcl` |
| grid share of M6 and M7 tracks | <= 30% each | pass | `scripts/grid_track_share.tcl` |
| layers above M7 in the GDS | none | none | `scripts/gds_layers.py` |
| utilization | start 53%, at most 62% | 58.3% (27,966 um2 of cells and macros) | sign-off placement, `scripts/check_floorplan.tcl` |
| cells | about 50,000 planned | 123,189 synthesized (open) | `runs/cell_count.rst` |

## Status

The RTL is frozen from commit 322d53d, and the outline is 276.588 by 174.960 um (48,392 um2), from the synthesized area at a starting utilization of 53% (`doc/plan.rst`, Floorplan). From here on an RTL change needs a reason from a report, a review finding or a failing test.

Closed:

* The specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes and the review table.
* The Python reference model and its generated cases, replayed by the model's own tests.
* The full RTL at size, every unit with its own unit bench, and the top-level bench, which passes under the sign-off command with all three goals met and coverage at or above 90% of lines and branches. Coverage is part of continuous integration.
* The whole flow from a clean checkout to the GDS: synthesis, floorplan, 16 scan chains, placement, the clock tree with the project's balancing and centred leaf buffers, repair after the tree, global routing with no overflow, detailed routing with no marker, the routed ECO (clock-leaf splits, tie cells, slew, hold with delay cells and setup on extracted wires, then routing again along the kept global routes), fill and the seven-layer GDS. Runs 8 and 9 together cover it, run 9 from run 8's routed database.
* Sign-off items that pass in run 9: lock, size, structure, design, bench, coverage, goals, equiv, gatesim, crossings, placement, macros, grid, routing, drc, lvs, power, parasitics, corners, sdc, constrained and exceptions (22), and clocks, whose only failing item was the pending row that its pass made stale.
* The project's own checks in `make signoff`, each with a negative script (`make negatives`): the scan-shift simulation of the final netlist (16 of 16 chains), the four-state reset simulation, the floorplan check on the final database, the SLVT share and the track shares, and the GDS layer check pass. The bench-figure check fails on the two open figures below.
* The hand-off views that `make handoff` writes: abstract LEF, netlist, constraints, the GDS, and SPEF and a timing model at each corner. Its commands ran on run 9's final database for all three corners. The platform has one set of extraction rules, so the three SPEF files are the same.

Open:

* Setup: 30 write-mask endpoints of one tile-table macro miss by up to 101 ps. The ECO met them by 6 ps on the old wires and its estimates, and they lost the margin on the routes laid again after it. No repair runs after that routing yet.
* Hold misses on 17 endpoints by up to 18 ps at FF, and 33 pins exceed the data slew limit, most of them at hold buffers whose nets were routed again.
* The rtl check: synthesis renames the clipper's pipeline arrays, changes its one-hot selects and the reorder's head slot, and merges equal registers, so 225 registers have no partner. Listing them under `[[retimed]]` made it worse, and the fix needs a rebuild from synthesis.
* Static IR drop: 11.3% against 3%, with supply only at the M6 strap ends and about 109 mW of the 139 mW workload in the macros' Liberty power.
* Mutants: 25 of 30 caught against 26. All five survivors are equivalent under legal stimulus (`signoff/pending` gives each argument). One of them showed that the list writer's `ahead_of_record` index is a signed 2-bit cast, which Verilator reads as unsigned and synthesis as signed, so RTL simulation and the netlist may order a clip record against list queues 2 and 3 differently. The specification leaves that order free. An unsigned index fixes it at the next rebuild from synthesis.
* A stream of one-quad triangles that each cover four tiles runs at 4.0 cycles a triangle, because each tile has its own list and the port takes one address a cycle (review case S5).
* A triangle with no vertex in the grid walks from its box's first quad, so its first write can come late (993 cycles in the `off_grid` case, review case S6).
* The cell count is 2.5 times the plan, set by the FP32 units that one vertex a cycle needs.
* The clock-slew check of the project does not run, because the constraints set no clock-path slew limit. The sign-off command's clocks check judges clock-pin slew.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Point `build/` at a folder outside the checkout before you start, for example `ln -s /var/cache/marjoram-tbn/build build`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's RTL checks (lock, design, bench, goals, mutants and coverage), the unit benches, the model's tests, the flow from synthesis through global placement with its checks, and the sign-off command's early check on that database.

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO holds both corners' parasitics and the router in one session and peaked at 25.8 GB in run 9, so run nothing else large beside it. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, and `make picture-routed` draws the routed database.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
