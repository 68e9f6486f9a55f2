# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry to the list of every screen tile that a triangle covers, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![routed layout](runs/routed.png)

The block is not signed off. Run 8, rebuilt from a clean checkout, reaches the GDS and the full sign-off run: 21 checks pass, and rtl, ir, slack, clocks and electrical fail, with mutants open (`signoff/pending` has a row for each, with its figure). The routed ECO that repairs hold, slew and setup on the extracted wires is written but not in the chain, because its incremental global routing did not finish.

## Targets and results

The figures come from run 8 (`runs/run8.rst`), which is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit f5445f0 with an empty `build/`, on the frozen RTL (commit 322d53d). Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured (run 8) | source |
|---|---|---|---|
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | -18.6 ps, 2 endpoints (open) | sign-off slack |
| hold, SS to FF, both modes | slack >= 0 | -87.2 ps at FF, 1,766 endpoints (open) | sign-off slack |
| clock-pin slew at TT | <= 60 ps | 106.6 ps on 17 of 15,389 pins (open) | sign-off clocks |
| data slew | <= 320 ps | 2.52 ns on one tie net's 127 loads and others, 291 pins (open) | sign-off electrical |
| routing and DRC | no marker | 0 router markers, deck clean beyond stock blocks | sign-off routing, drc |
| LVS, equivalence, crossings | pass | pass | sign-off lvs, equiv, crossings |
| netlist against the RTL | pass | 2,957 registers through 225 unpaired ones (open) | sign-off rtl |
| static IR drop | <= 3% a rail | 11.28% (79 mV) on VDD (open) | sign-off ir |
| small-triangle rate | <= 3 cycles a triangle | 3.0 | bench_tri_cycles |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 4.023 (open) | `scripts/bench_figures.py` |
| walk rate x lanes | <= 4 | 1.0 x 4 = 4.0 | bench_quad_cycles |
| first list write | <= 40 cycles | 33 | bench_first_write_cycles |
| first list write, no vertex in the grid | <= 40 cycles | 993 (open) | `scripts/bench_figures.py` |
| coverage | 90% of lines and branches | passes | sign-off coverage |
| mutants | 26 of 30 | 25 (open) | sign-off mutants |
| scan shift, all 16 chains | pass | 16 of 16 | `tests/scan` |
| SLVT share | <= 35% of cells | 16.6% | `scripts/slvt_share.tcl` |
| grid share of M6 and M7 tracks | <= 30% each | pass | `scripts/grid_track_share.tcl` |
| layers above M7 in the GDS | none | none | `scripts/gds_layers.py` |
| utilization | start 53%, at most 62% | 57.2% (sign-off); the own check fails on fill (open) | sign-off placement |
| cells | about 50,000 planned | 123,189 synthesized (open) | `runs/cell_count.rst` |

## Status

The RTL is frozen from commit 322d53d, and the outline is 276.588 by 174.960 um (48,392 um2), from the synthesized area at a starting utilization of 53% (`doc/plan.rst`, Floorplan). From here on an RTL change needs a reason from a report, a review finding or a failing test.

Closed:

* The specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes and the review table.
* The Python reference model and its generated cases, replayed by the model's own tests.
* The full RTL at size, every unit with its own unit bench, and the top-level bench, which passes under the sign-off command with all three goals met and coverage at or above 90% of lines and branches. Coverage is part of continuous integration.
* The whole flow from a clean checkout to the GDS (run 8): synthesis, floorplan, 16 scan chains, placement, the clock tree with the project's balancing and centred leaf buffers, repair after the tree (setup met, hold met on placement parasitics, reset removal delayed), global routing with no overflow, detailed routing with no marker, fill and the seven-layer GDS.
* Sign-off items that pass in run 8: structure, crossings, equiv, gatesim, placement, macros, grid, routing, drc, lvs, power, parasitics, corners, sdc, constrained, exceptions and goals.
* The project's own checks in `make signoff`: the scan-shift simulation of the final netlist, the four-state reset simulation, the SLVT and track shares and the GDS layer check pass. Each check has a negative script (`make negatives`).

Open:

* Timing: hold fails on 450 to 1,766 endpoints and setup on 2, and 17 clock pins on the clipper queue's leaf nets exceed 60 ps of slew at TT. The routed ECO (`make eco`, `flow/eco.tcl`) met hold and setup on the extracted wires and splits the tie net, but its incremental global routing of 7,796 changed nets did not finish in 25 minutes, so it is out of the chain (`runs/run8.rst`).
* The rtl check: synthesis renames or merges 225 registers that it needs as partners.
* Static IR drop: 11.3% against 3%, with supply only at the M6 strap ends and about 109 mW of the 139 mW workload in the macros' Liberty power.
* Mutants: 25 of 30 caught against 26. The five survivors change nothing visible at the ports; `signoff/pending` gives the reasons.
* A stream of one-quad triangles that each cover four tiles runs at 4.0 cycles a triangle, because each tile has its own list and the port takes one address a cycle (review case S5).
* A triangle with no vertex in the grid walks from its box's first quad, so its first write can come late (993 cycles in the `off_grid` case, review case S6).
* The cell count is 2.5 times the plan, set by the FP32 units that one vertex a cycle needs.
* The project's floorplan check fails on the final database, because it counts fill and expects the placement blockages that the finish stage removes. The clock-slew check does not run, because the constraints set no clock-path slew limit. `make handoff` has not been run.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Point `build/` at a folder outside the checkout before you start, for example `ln -s /var/cache/marjoram-tbn/build build`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's RTL checks (lock, design, bench, goals, mutants and coverage), the unit benches, the model's tests, the flow from synthesis through global placement with its checks, and the sign-off command's early check on that database.

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO holds both corners' parasitics and the router in one session and needs about 27 GB, so run nothing else large beside it. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, and `make picture-routed` draws the routed database.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
