# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry for every screen tile that a triangle covers to the list that the tile shares with its neighbour, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![routed layout](runs/routed.png)

The block is not signed off. The picture and the layout figures below are from run 9, on the RTL before the closure changes. The closure RTL (pair lists, the start search, two lanes, a clear counter in each tile-table bank) now meets every rate and latency target in the bench, and its layout run (run 10) has reached placement only, so no layout figure of it is signed off yet. Every miss has a row in `signoff/pending` with its figure.

## Targets and results

Bench figures are from the top-level bench (`tests/bench/run.sh`) and the sign-off command's RTL checks on the closure RTL of commit 55d3bcb, the last RTL change. Layout figures are from run 9 (`runs/run9.rst`), run 8's routed database of the frozen RTL of commit 322d53d taken through the routed ECO of commit 01cc4c3, and are kept until run 10 replaces them. Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| small-triangle rate | <= 3 cycles a triangle | 3.000 | bench, closure RTL |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 2.998 (run 9 RTL: 4.023) | bench, closure RTL |
| walk rate x lanes | <= 4 | 1.999 x 2 = 3.998 | bench, closure RTL |
| first list write | <= 40 cycles | 32 | bench, closure RTL |
| first list write, no vertex in the grid | <= 40 cycles | 40 (run 9 RTL: 993) | bench, closure RTL |
| coverage and mutants | 90% of lines and branches; 85% of 30 mutants, 70% of 20 | pass | sign-off coverage, mutants, closure RTL |
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | run 9: -101.2 ps at one tile-table macro's write mask (cause removed in the closure RTL); closure RTL at placement: -45.7 ps on 91 endpoints, most in the start search's level loop (open) | sign-off slack; `runs/closure_rtl.rst` |
| hold, SS to FF, both modes | slack >= 0 | run 9: -18.0 ps at FF, 17 endpoints (open) | sign-off slack |
| data slew | <= 320 ps | run 9: 419 ps on 33 pins at SS (open) | sign-off electrical |
| routing, DRC, LVS, equivalence, crossings | no marker, pass | run 9: pass | sign-off |
| netlist against the RTL | pass | run 9: 2,955 registers through 225 unpaired ones; with the register-keeping synthesis every register pairs on the synthesized, placed and repaired databases of run 9's RTL (open until a final database) | sign-off rtl |
| static IR drop | <= 3% a rail | run 9: 5.39% on VDD by the project's own solve, which stands in because the command counts each macro twice (11.29% there) (open) | `scripts/ir_check.tcl`, `runs/ir_closure.rst` |
| clock tree | 40 ps skew, 365 ps insertion, 60 ps clock-path slew | tree stage on run 9's placement: 38.6 ps, 359.5 ps, 54.5 ps at SS; run 9 final: 165.1 ps, 345.1 ps, 184.9 ps (open) | `scripts/clock_tree_check.tcl` |
| die area | <= 48,400 um2 | 48,392 um2 (276.588 by 174.960 um, frozen) | sign-off goals |
| utilization | start 53% | closure RTL: 59.6% at the frozen outline | `flow/floorplan.tcl` |
| scan shift, SLVT share, grid track share, layers above M7 | 16 of 16 chains, <= 35%, <= 30%, none | run 9: pass (SLVT 16.1%) | own checks |
| cells | about 50,000 planned; the size check allows 150,000 | 149,388 synthesized (open) | `runs/cell_count.rst` |

## Status

The RTL froze at commit 322d53d with the outline of 276.588 by 174.960 um, and the closure changes of `doc/plan.rst` (changes at closure) were made after it, each for a review case or a run's figure, in one rebuild from synthesis. The outline stays.

Closed:

* The specification (`doc/interface.rst`) with lists shared by tile pairs, the start search and the lane counts, the plan, the integration notes and the design review with its third table.
* The reference model and its generated cases, the top-level bench (11 runs pass, every bench goal met), and the binner's unit bench at two, four and eight lanes.
* The whole flow from a clean checkout to the GDS, shown on the frozen RTL by runs 8 and 9, with the routed ECO in the chain.
* The project's own checks in `make signoff`, each with a negative script (`make negatives`), now with the clock-tree check (slew at every tree pin, skew and insertion, both modes, every corner) and the own IR solve. The bench-figure check is gone, because the sign-off command's goals now hold every figure that it judged.
* Clock-tree targets derived from the scan-link hold budget (`doc/plan.rst`, clock tree targets), a 60 ps clock-path slew limit in both SDCs, and scan chains ordered by placement (45,229 um of links down to 24,624 um on run 9's placement).

Open:

* Run 10, the layout of the closure RTL, has reached placement. The start search's level loop and the banks' record update miss setup by up to 45.7 ps at placement (`runs/closure_rtl.rst`), the clock tree stage was running when the session ended, and the starting utilization is 59.6% against the 53% that set the outline.
* Hold, data slew and the rtl check stand as run 9 left them (rows in `signoff/pending`), and need run 10.
* Static IR drop: 5.39% by the own solve on run 9 after three attempts on the grid, the floorplan and the power (`runs/ir_closure.rst`); 3% needs the cells under about 7 mW against 29.8 mW in the workload.
* The unit bench's off-grid stream at two lanes runs 1.7% over its bound and is listed in `tests/unit/binner/misses`.
* The cell count is nearly three times the plan: the FP32 units hold most of it and the start search adds about 3,000 um2.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Point `build/` at a folder of your own outside the checkout before you start (`ln -s FOLDER build`), so that a new checkout can reuse the results of the last one.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's RTL checks (lock, design, bench, mutants and coverage), the unit benches (the binner at two, four and eight lanes), the model's tests, the flow from synthesis through global placement with its checks, and the sign-off command's early check on that database, side by side where they share nothing. The goals wait for `make signoff`, because the die area among them is measured on the layout.

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO holds both corners' parasitics and the router in one session and peaked at 25.8 GB in run 9, so run nothing else large beside it. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, and `make picture-routed` draws the routed database.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
