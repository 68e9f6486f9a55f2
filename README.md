# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry for every screen tile that a triangle covers to the list that the tile shares with its neighbour, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![layout of the tile binner](runs/layout.png)

The picture shows the frozen outline with its 20 macros, the standard cells shaded by unit and the pin groups on the north and south edges, drawn by `make picture-readme` from run 14's final database (`runs/routed.png` shows its wires, drawn by `make picture-routed`).

The block is not signed off. The closure RTL (pair lists, the start search, two lanes, a clear counter in each tile-table bank) meets every rate and latency target in the bench. Its first full layout, run 14 (RTL of commit ea88501, built from an empty folder, with the repair stage of df8b4cd and the threshold-swap stage of 49bbaa9), went through the sign-off command on its final views: SIGNOFF FAIL, with 19 checks passed (`runs/run14.rst`). Two of the failures are faults of the flow that no earlier run had reached, both found by the command and both fixed at commit 9a5e451: the clock tree stage hung the macros' clock pins on the ungated tree, past the clock gates that the closure RTL gives each macro (equiv, rtl), and the repair stage saved its database after extraction, which dropped the router's minimum-area patches (routing, drc, lvs). Run 16 builds the present RTL and flow (commit 76d360e, which also keeps the pins clear of the power straps) from an empty build folder with both fixes and was in the routed ECO when these figures were written, after -15.4 ps of setup at global routing and a detailed routing with no router marker (`runs/run14.rst`); run 15, the same fixes from run 14's placed database, met setup after global routing (+2.0 ps) and was stopped there to give run 16 the machine. Every miss has a row in `signoff/pending` with its figure.

## Targets and results

Bench figures are from the top-level bench (`tests/bench/run.sh`) and the sign-off command's RTL checks on the RTL of commit ea88501. Layout figures marked run 14 are from its sign-off run (signoff 1.6d, on the final views of the repair stage's database, with the figures in `runs/signoff.csv`) or, where marked, from the flow's own reports (`runs/run14.rst`); run 9 (`runs/run9.rst`) was the last layout of the RTL before the closure changes. Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| small-triangle rate | <= 3 cycles a triangle | 3.000 | bench |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 2.998 (run 9 RTL: 4.023) | bench |
| walk rate x lanes | <= 4 | 1.999 x 2 = 3.998 | bench |
| first list write | <= 40 cycles | 32 | bench |
| first list write, no vertex in the grid | <= 40 cycles | 40 (run 9 RTL: 993) | bench |
| coverage and mutants | 90% of lines and branches; 85% of 30 mutants, 70% of 20 | pass; 28 of 30 mutants caught, the two survivors argued in `runs/mutants.rst` | sign-off coverage, mutants |
| cells | about 50,000 planned; the size check allows 150,000 | 149,135 synthesized (run 14) | `runs/cell_count.rst` |
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | run 14: -25.3 ps on 105 endpoints of the start search after the repair stage laid every wire again (sign-off); -4.9 ps on one endpoint after the threshold swaps (flow) (open) | sign-off slack; `runs/run14.rst` |
| hold, SS to FF, both modes | slack >= 0 | run 14: -1.5 ps at FF in shift mode on one endpoint (fab_rst_n to u_regs/pin_released); func met (open) | sign-off slack |
| data slew | <= 320 ps | run 14: 325.7 ps on one pin at SS (open) | sign-off electrical |
| routing, DRC, LVS, equivalence, crossings | no marker, pass | run 14: crossings pass; routing, drc and lvs fail on the wires that extraction stripped of their patches, with two router markers at south pins besides (pins 68 nm from straps, fixed at 76d360e); equivalence fails on the 36 macro clock pins (flow faults fixed at 9a5e451, open until run 16) | sign-off |
| netlist against the RTL | pass | run 14: every register pairs; the 36 macro clock pins differ, and 233 registers behind them are undecided (open until run 16) | sign-off rtl |
| static IR drop | <= 3% a rail | run 9: 5.39% on VDD by the project's own solve, which stands in because the command counts each macro twice (run 14: 10.31% by the command); run 14 by the own solve: 5.30% on VDD and 5.35% on VSS, cells 33.9 mW (open) | `scripts/ir_check.tcl`, `runs/ir_closure.rst` |
| clock tree | 40 ps skew, 365 ps insertion, 60 ps clock-path slew | run 14 final at SS: 67.7 ps, 372.7 ps, 62.7 ps on two pins (tree stage: 50.4 ps, 388.3 ps) (open) | `scripts/clock_tree_check.tcl`, `runs/clock_tree.rst` |
| die area | <= 48,400 um2 | 48,392 um2 (276.588 by 174.960 um, frozen) | sign-off goals |
| utilization | start 53%; the floorplan check allows 62% on the layout | start 59.6% at the frozen outline, 64.9% on run 14's final database (open) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| scan shift, SLVT share, grid track share, layers above M7 | 16 of 16 chains, <= 35%, <= 30%, none | run 14: 16 of 16 chains, SLVT 16.7%, track shares pass, no shape above M7 | own checks |

## Status

The RTL froze at commit 322d53d with the outline of 276.588 by 174.960 um. The closure changes of `doc/plan.rst` (changes at closure) were made after it, each for a review case or a run's figure, and the outline stays.

Closed:

* The specification (`doc/interface.rst`), reviewed once more against the RTL and the model after the closure changes, the plan, the integration notes (`doc/integration.rst`) and the design review with its third table.
* The reference model and its generated cases, the top-level bench (11 runs pass, every bench goal met), and the binner's unit bench at two, four and eight lanes.
* The hand-off views as a product of `make handoff` (below), each mode and corner in its own session, with stand-alone SDCs checked against the source constraints, and the abstract checked by the floorplan check with a negative script. The abstract of run 14's final database passes every item of that check but utilization.
* The project's own checks in `make signoff`, each with a negative script (`make negatives`).
* The flow through sign-off: run 14 reached the sign-off command's full run, and the faults that it showed are fixed: the macro clocks and the saved wires in the flow (commit 9a5e451), the pins' clearance from the straps in the floorplan (commit 76d360e).

Open:

* Run 16: `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 76d360e with an empty build folder, with the macro clocks behind their gates and the repair stage's database saved before extraction. It takes longer than one working session; its build folder keeps each finished stage, so `make` continues it. Then `make handoff` from its final database, and the release.
* Setup (-25.3 ps on 105 endpoints after the repair stage laid every wire again; -4.9 ps after the threshold swaps), hold (-1.5 ps on one shift-mode endpoint) and data slew (one pin at 325.7 ps), all on run 14. Laying every wire again in each round of the repair stage moves the long search paths by tens of ps, which is why the swap stage, which changes no wire, follows it. The same start-search paths set run 16's setup after the tree's repair (-48.9 ps): each level's choice of quadrant drives the base and corner registers of all three edges, and a buffer tree for that fanout ends every such path.
* Two router markers at the south pins `ahb_hrdata[4]` and `ahb_hwrite` (Metal spacing to `VSS` on M5): the pins stood 68 nm from the ends of two 120 nm straps, where M5's spacing table asks 72 nm. The floorplan keeps every pin clear by that since commit 76d360e (run 16).
* Static IR drop: 5.39% by the own solve on run 9 after three attempts on the grid, the floorplan and the power (`runs/ir_closure.rst`); 3% needs the cells under about 7 mW against 29.8 mW in the workload.
* The clock tree: on run 14's final database at SS, 67.7 ps of skew and 372.7 ps of insertion against 40 and 365 ps, and two clock pins at 62.7 ps of slew against 60 (the project's clock-tree check, which also reported the 36 macro clock-gate outputs that drove nothing); the insertion target was taken from run 9's smaller tree.
* The unit bench's off-grid stream at two lanes runs 1.7% over its bound and is listed in `tests/unit/binner/misses`.
* The cell count is three times the plan and under the size check. Inside the frozen outline it starts at 59.6% utilization against 53% and reaches 64.9% on run 14's final database, over the floorplan check's 62%; the die-area goal leaves no room for a larger outline.
* Release 1.0 is not made: no final database of the present RTL and flow has passed sign-off.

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

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO and the repair after it each hold the corners' parasitics and the router in one session and peaked at about 26 GB on run 9 and 28.6 GB on run 14, so run nothing else large beside them. On this machine (15 cores) a run from an empty folder takes about nine hours, most of it in the three detailed routings (run 14: 51 minutes, the ECO's 128 minutes in all, the repair's 81 minutes) and the sign-off command (68 minutes); an interrupted `make` continues from the last finished stage. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, `make picture-readme` draws the picture above from the final database, and `make picture-routed` draws its wires.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
