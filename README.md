# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry for every screen tile that a triangle covers to the list that the tile shares with its neighbour, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![layout of the tile binner](runs/layout.png)

The picture shows the frozen outline with its 20 macros, the standard cells shaded by unit and the pin groups on the north and south edges, drawn by `make picture-readme` from run 14's globally routed database.

The block is not signed off. The closure RTL (pair lists, the start search, two lanes, a clear counter in each tile-table bank) meets every rate and latency target in the bench. Its layout runs (runs 10 to 14) have reached global routing, and the timing changes that they called for are in the RTL of commit ea88501, whose layout (run 14, `runs/run14.rst`) met setup and hold after the clock tree's repair, read -8.8 ps after global routing and its repair, and -24.9 ps setup and -0.07 ps hold on its own extraction after the routed ECO; the repair on the routed wires, which follows the ECO, was running when these figures were written. The last routed and signed-off figures are still run 9's, on the RTL before the closure changes. Every miss has a row in `signoff/pending` with its figure.

## Targets and results

Bench figures are from the top-level bench (`tests/bench/run.sh`) and the sign-off command's RTL checks on the RTL of commit ea88501. Layout figures marked run 9 are from `runs/run9.rst` (run 8's routed database of the frozen RTL of commit 322d53d, through the routed ECO of commit 01cc4c3); runs 10 to 14 are in `runs/run10.rst` and `runs/run14.rst`. Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| small-triangle rate | <= 3 cycles a triangle | 3.000 | bench |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 2.998 (run 9 RTL: 4.023) | bench |
| walk rate x lanes | <= 4 | 1.999 x 2 = 3.998 | bench |
| first list write | <= 40 cycles | 32 | bench |
| first list write, no vertex in the grid | <= 40 cycles | 40 (run 9 RTL: 993) | bench |
| coverage and mutants | 90% of lines and branches; 85% of 30 mutants, 70% of 20 | pass; 28 of 30 mutants caught, the two survivors argued in `runs/mutants.rst` | sign-off coverage, mutants |
| cells | about 50,000 planned; the size check allows 150,000 | 149,135 synthesized (run 14) | `runs/cell_count.rst` |
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | run 9: -101.2 ps (cause removed); run 14 after the tree and its repair: +5.6 ps on placement parasitics, after global routing and its repair: -8.8 ps, TNS -14.8 ps; routed and extracted: -57.5 ps before the ECO, -24.9 ps on 48 endpoints after it (open) | sign-off slack; `runs/run14.rst` |
| hold, SS to FF, both modes | slack >= 0 | run 9: -18.0 ps at FF, 17 endpoints; run 14 after the tree's repair: +3.6 ps on placement parasitics; routed and extracted: -17.0 ps before the ECO, -0.07 ps on one endpoint after it (open) | sign-off slack |
| data slew | <= 320 ps | run 9: 419 ps on 33 pins at SS (open) | sign-off electrical |
| routing, DRC, LVS, equivalence, crossings | no marker, pass | run 9: pass | sign-off |
| netlist against the RTL | pass | run 9: 2,955 registers differ; every register pairs on the synthesized, placed and repaired databases of run 9's RTL with the register-keeping synthesis (open until a final database) | sign-off rtl |
| static IR drop | <= 3% a rail | run 9: 5.39% on VDD by the project's own solve, which stands in because the command counts each macro twice (11.29% there, also with signoff 1.6d) (open) | `scripts/ir_check.tcl`, `runs/ir_closure.rst` |
| clock tree | 40 ps skew, 365 ps insertion, 60 ps clock-path slew | run 14 tree stage: 50.4 ps, 388.3 ps, under 50 ps at SS (open) | `scripts/clock_tree_check.tcl`, `runs/clock_tree.rst` |
| die area | <= 48,400 um2 | 48,392 um2 (276.588 by 174.960 um, frozen) | sign-off goals |
| utilization | start 53%; the floorplan check allows 62% on the layout | start 59.6% at the frozen outline, 64.3% after global routing (run 14) (open) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| scan shift, SLVT share, grid track share, layers above M7 | 16 of 16 chains, <= 35%, <= 30%, none | run 9: pass; SLVT 16.6% on run 14's routed placement | own checks |

## Status

The RTL froze at commit 322d53d with the outline of 276.588 by 174.960 um. The closure changes of `doc/plan.rst` (changes at closure) were made after it, each for a review case or a run's figure, and the outline stays.

Closed:

* The specification (`doc/interface.rst`), reviewed once more against the RTL and the model after the closure changes, the plan, the integration notes (`doc/integration.rst`) and the design review with its third table.
* The reference model and its generated cases, the top-level bench (11 runs pass, every bench goal met), and the binner's unit bench at two, four and eight lanes.
* The hand-off views as a product of `make handoff` (below), each mode and corner in its own session, with stand-alone SDCs checked against the source constraints, and the abstract checked by the floorplan check with a negative script. They were last built from run 9's final database.
* The project's own checks in `make signoff`, each with a negative script (`make negatives`).
* The repair stage on the routed wires after the routed ECO (`flow/route_repair.tcl`): on run 9's ECO database one round took setup from -101.2 to +0.1 ps, hold at FF from -18.0 to +2.5 ps and the pins over the slew limit from 37 to 0.

Open:

* Timing on the routed and extracted wires of the present RTL. Run 10 showed the clock gates sitting 120 to 230 ps ahead of their registers, so late enables missed at the gates; the RTL now keeps late selects off the gates and wide fanouts off single registers (`doc/plan.rst`, changes at closure), and run 14 meets setup and hold after the tree's repair. Global routing now assigns layers by resistance, which took run 10's routed estimate from -543.7 to -49.7 ps before repair.
* Hold, data slew and the rtl check stand as run 9 left them and need a final database of the present RTL.
* Static IR drop: 5.39% by the own solve on run 9 after three attempts on the grid, the floorplan and the power (`runs/ir_closure.rst`); 3% needs the cells under about 7 mW against 29.8 mW in the workload.
* The clock tree: 50.4 ps of skew and 388 ps of insertion at run 14's tree stage, against 40 and 365 ps; the insertion target was taken from run 9's smaller tree.
* The unit bench's off-grid stream at two lanes runs 1.7% over its bound and is listed in `tests/unit/binner/misses`.
* The cell count is three times the plan and 865 under the size check. Inside the frozen outline it starts at 59.6% utilization against 53% and reaches 64.3% after global routing, over the floorplan check's 62%; the die-area goal leaves no room for a larger outline.

## Hand-off views

`make handoff` writes every view into `build/flow/handoff/` from the final database. None is committed.

| view | file |
|---|---|
| layout | `tbn_top.gds` |
| abstract | `tbn_top.lef` |
| timing models, functional mode | `tbn_top_func_slow.lib`, `tbn_top_func_typical.lib`, `tbn_top_func_fast.lib` |
| timing models, shift mode | `tbn_top_shift_slow.lib`, `tbn_top_shift_typical.lib`, `tbn_top_shift_fast.lib` |
| parasitics | `tbn_top_slow.spef`, `tbn_top_typical.spef`, `tbn_top_fast.spef` (the same file three times: the kit has one set of extraction rules) |
| constraints | `tbn_top_func.sdc`, `tbn_top_shift.sdc` |
| netlist with scan chains | `tbn_top.v` |
| netlist with supplies | `tbn_top_pg.v` |
| platform reduction script | `reduce_platform.py` |

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Point `build/` at a folder of your own outside the checkout before you start (`ln -s FOLDER build`), so that a new checkout can reuse the results of the last one.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's RTL checks (lock, design, bench, mutants and coverage), the unit benches (the binner at two, four and eight lanes), the model's tests, the flow from synthesis through global placement with its checks, and the sign-off command's early check on that database, side by side where they share nothing. The goals wait for `make signoff`, because the die area among them is measured on the layout.

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO and the repair after it each hold the corners' parasitics and the router in one session and peaked at about 26 GB on run 9, so run nothing else large beside them. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, `make picture-readme` draws the picture above from the final database, and `make picture-routed` draws its wires.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
