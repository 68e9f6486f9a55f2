# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry for every screen tile that a triangle covers to the list that the tile shares with its neighbour, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![layout of the tile binner](runs/layout.png)

The picture shows the frozen outline with its 20 macros, the standard cells shaded by unit and the pin groups on the north and south edges, drawn by `make picture-readme` from run 19's final database (`runs/routed.png` shows its wires, drawn by `make picture-routed`).

**The block is not signed off.** Run 19 (`runs/run19.rst`) is `make signoff SIGNOFF_ARGS=--record` of commit 18627b4 from an empty build folder, continued over two working sessions, with the shift-mode hold stage of commit 22df5b7 and the sign-off command run in the same clone at commit 6abee29. The sign-off command (signoff 1.6d) ended `SIGNOFF OPEN tbn (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record`. The 27 checks that passed include the lock, the goals, the bench, coverage, mutants, equivalence, the netlist against the RTL, gate-level simulation, crossings, routing, DRC, LVS, the electrical checks, the grid, power, the constraints, the corners and the slack of both modes at every corner: setup +4.7 ps at SS and hold +2.1 ps at worst. One item stays open, with its row in `signoff/pending`:

* static IR drop: the command read 5.62% on VDD and 5.75% on VSS against 3%, counting each macro's power twice (a 'tool:' row); the project's own solve, which stands in, also misses 3% (5.11% on VDD and 5.30% on VSS, with the cells at 33.8 mW and the macros at their full-rate 29.2 mW).

Of the project's own checks, the scan shift through all 16 chains, the four-state reset simulation, the SLVT share (16.6%), the grid track share, the GDS layer check and the clock-path slew (54.9 ps at worst against 60 ps, at every corner in both modes) pass. Utilization (64.9% of the core against 62%), the own IR solve and the clock tree's skew and insertion targets (at SS, 65.8 ps against 40 ps and 386.5 ps against 365 ps) fail and are listed below. The hand-off views below were written from run 19's final database and are not for integration until the block is signed off.

Release 1.0 is commit 997eb9b and its run, run 16 (`runs/run16.rst`), which missed setup by 23.7 ps; run 17 (`runs/run17.rst`) took it to -4.1 ps by threshold swaps. The start search's RTL then changed at the cause of that miss, and run 18 (`runs/run18.rst`) and run 19 built it.

## Release 1.1, in progress

Release 1.1 recovers area and power with the function and the testbench unchanged, and is not yet built through sign-off. Its RTL and flow are on main; the layout figures above are still those of run 19, the last complete layout, of release 1.0's RTL. Since release 1.0:

* Every pipeline stage's data registers load through a clock gate opened by the valid of the stage that feeds them, and the valid bits and state of each unit through a gate opened by the reset or the unit's activity. Only 18 flops stay on the free-running clocks (synchronizers, reset synchronizers, two handshake levels, the fabric reset pin's sample and the classifier's ready), listed in the plan and held to that list by `scripts/clock_gating.tcl` in `make signoff`.
* The start search keeps its corners relative to the edge value in 34 bits, with the exact results of release 1.0: 200,000 searches compared cycle by cycle with release 1.0's module (`tests/unit/search_compare`), and the search compared with an exact search on 20,000 triangles with no vertex in the grid (`tests/search`). A search on values shortened to 24 bits and rounded outward was planned first and dropped after the design review, because its false passes move the start quad and the heap order (`doc/design_review.rst`, fourth review).
* The routed ECO makes the repairs of the former repair stage before its one routing, so a run lays its wires twice instead of three times.
* The clock gate arc correction that the timer needs is a flow step of its own (`scripts/clock_gate_arcs.py`), and `reduce_platform.py` removes layers and vias only.
* The clock tree targets are derived from the setup and hold budgets in the plan: 45 ps of skew and 380 ps of insertion at SS. The tree stage copies each clock gate whose registers lie more than 50 um apart, so that no gated tree reaches across the core.

| figure | release 1.0 RTL | release 1.1 RTL | source |
|---|---|---|---|
| synthesized cells | 149,399 | 141,896 | runs 20 and 21, `runs/cell_count.rst` |
| synthesized area, cells and macros | 27,509.7 um2 | 26,695.7 um2 | runs 20 and 21 |
| start utilization at the frozen outline (requirement 53%) | 59.8% | 58.0% | floorplan stage, runs 20 and 21 |
| flops on free-running clocks | 3,508 of 17,223 | 18 of 16,687 | `scripts/clock_gating.tcl` on the synthesized databases |
| clock gates | 199 | 275 | synthesized databases |
| setup at SS after detailed placement, ideal clocks | -8.6 ps, TNS -33.6 ps | -2.2 ps, TNS -14.2 ps | `make worst-paths`, runs 20 and 21 |
| clock gate enables, worst slack at placement | 26.1 ps | 47.7 ps, none negative | `make worst-paths` |
| clock tree at the tree stage, SS, placement parasitics | skew 44.5 ps, insertion 400.0 ps | skew 38.7 ps, insertion 404.3 ps with the gate copies (93.9 and 406.1 ps without) | tree stage, runs 20 and 21 |
| after the tree's repair: setup at SS, hold, hold buffers | +2.0 ps, +4.4 ps, 8,527 | -2.7 ps, +4.5 ps, 3,788 (with the gate copies) | repair after the tree, runs 20 and 21 |

Run 20 rebuilt release 1.0's RTL (commit c7b5ef7) from an empty build folder on this machine to try the new ECO stage, and was stopped in its detailed routing before the ECO; run 21 is release 1.1's RTL (commit 8145ea4) from an empty folder through the repair after the tree. The ECO that routes once has therefore not yet run on a design. Neither reached sign-off in this working session, so setup, hold, power by group, the own IR solve and the final utilization of release 1.1 are not measured yet (`runs/run20.rst`, `runs/run21.rst`). Run 21's first tree had twice the skew of run 20's, because a gate that clocks a whole pipeline stage clocks registers spread over half the core; the tree stage now gives each such gate a copy beside each group of its registers, and run 21's tree stage, run again with them, read 38.7 ps of skew.

## Targets and results

Bench figures are from the top-level bench (`tests/bench/run.sh`) and the sign-off command's RTL checks on the RTL of commit 18627b4. Layout figures are from run 19's sign-off run (signoff 1.6d, on the final views, with the figures in `runs/signoff.csv`) or, where marked, from the project's own checks on the same final database, run by their `make own-NAME` targets after the sign-off command (`runs/run19.rst` says why); run 17 (`runs/run17.rst`) was the last layout of the RTL before the start search changed, run 16 (`runs/run16.rst`) the release run, and run 9 (`runs/run9.rst`) the last layout before the closure RTL. Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| small-triangle rate | <= 3 cycles a triangle | 3.000 | bench |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 2.998 (run 9 RTL: 4.023) | bench |
| walk rate x lanes, LANES = 2 | <= 4 | 1.999 x 2 = 3.998 | bench |
| first list write | <= 40 cycles | 32 | bench |
| first list write, no vertex in the grid | <= 40 cycles | 40 (run 9 RTL: 993) | bench |
| coverage and mutants | 90% of lines and branches; 85% of 30 mutants, 70% of 20 | pass; 28 of 30 mutants caught and 20 of 20 in the control set, the two survivors argued in `runs/mutants.rst` | sign-off coverage, mutants |
| cells | about 50,000 in the requirements, about 142,000 in the plan; the size check allows 150,000 | 149,419 synthesized (run 19); release 1.1's RTL 141,896 (run 21) | sign-off size; `runs/cell_count.rst` |
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | +4.7 ps (run 17: -4.1 ps on 3 endpoints) | sign-off slack |
| hold, SS to FF, both modes | slack >= 0 | +2.1 ps (run 17: +1.9 ps) | sign-off slack |
| data slew and capacitance | <= 320 ps, Liberty limits | pass | sign-off electrical |
| routing, DRC, LVS, equivalence, crossings | no marker, pass | pass | sign-off |
| netlist against the RTL | pass | pass, every register and macro input pairs | sign-off rtl |
| static IR drop | <= 3% a rail | 5.62% on VDD and 5.75% on VSS by the command, which counts each macro twice; the project's own solve, which stands in, 5.11% on VDD and 5.30% on VSS (cells 33.8 mW) (open) | sign-off ir; `scripts/ir_check.tcl`, `runs/ir_closure.rst` |
| clock tree | 45 ps skew, 380 ps insertion (derived in the plan; were 40 and 365 ps), 60 ps clock-path slew | at SS: skew 65.8 ps, insertion 386.5 ps (open); slew 54.9 ps at worst, no pin over 60 ps at any corner or mode (run 17: 71.6 ps, 381.1 ps, 2 pins over) | `scripts/clock_tree_check.tcl`, `runs/clock_tree.rst` |
| die area | <= 48,400 um2 | 48,392 um2 (276.588 by 174.960 um, frozen) | sign-off goals |
| utilization | start 53%; the floorplan check allows 62% on the layout | start 59.8% at the frozen outline (run 20), 64.9% on run 19's final database; release 1.1's RTL starts at 58.0% (run 21) (open) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| workload power | none set | 75.7 mW at TT, of which 29.2 mW is the macros' full-rate figure added to their Liberty power | sign-off power |
| scan shift, SLVT share, grid track share, layers above M7 | 16 of 16 chains, <= 35%, <= 30%, none | 16 of 16 chains, SLVT 16.6%, track shares pass, no shape above M7 | own checks |

## Status

The RTL froze at commit 322d53d with the outline of 276.588 by 174.960 um. The closure changes of `doc/plan.rst` (changes at closure) were made after it, each for a review case or a run's figure, and the outline stays.

Closed:

* The specification (`doc/interface.rst`), reviewed once more against the RTL and the model after the closure changes, the plan, the integration notes (`doc/integration.rst`) and the design review with its third table.
* The reference model and its generated cases, the top-level bench (12 runs pass, every bench goal met), and the binner's unit bench at two, four and eight lanes.
* The flow from an empty build folder to the sign-off command's full run (runs 16 and 19). The faults that run 14 showed are fixed and the checks that they failed pass: the macro clocks behind their gates (equivalence, rtl), the wires saved before extraction (routing, DRC, LVS) and the pins kept clear of the straps (routing).
* Setup at SS (run 19: +4.7 ps). Runs 14 to 17 missed it on the start search's paths, where each level of the quadrant choice drove the base and corner registers of all three edges through a buffer tree at the end of a path of about 25 cells. Three attempts on the routed database took it to -4.1 ps (run 17: repair rounds with wider margins, then threshold swaps of the data paths and of the launch clocks). The fix at the cause is in the RTL of commit 18627b4: a quadrant choice for each edge, and each quadrant sign and each edge's start-value add in a module of its own, which synthesis maps apart. Run 18 built the first two changes; run 19 built all three and met setup from the tree's repair on (`runs/run18.rst`, `runs/run19.rst`).
* Hold in both modes (run 19: +2.1 ps). The paths from the AHB and reset ports, whose least input delay counts from the register with the mean clock arrival, are held by a stage that loads the FF corner alone and reads the parasitics before the constraints, as sign-off does (`flow/route_shift.tcl`, commit 22df5b7), with threshold swaps of the capture registers' clock buffers.
* The hand-off views as a product of `make handoff` (below), each mode and corner in its own session, with stand-alone SDCs within 1 ps of the source constraints in both modes, and the abstract checked by the floorplan check with a negative script.
* The project's own checks in `make signoff`, each with a negative script (`make negatives`).

Open:

* Static IR drop: 5.11% on VDD and 5.30% on VSS by the own solve on run 19's final database (the command: 5.62% and 5.75%); three attempts on the grid, the floorplan and the power are recorded in `runs/ir_closure.rst`, and 3% needs the cells under about 7 mW. The clock gating of release 1.1 is the fourth attempt, at the cells' power, and is not yet measured.
* The clock tree: on run 19's final database at SS, 65.8 ps of skew and 386.5 ps of mean insertion against the targets of 45 and 380 ps that the plan now derives from the setup and hold budgets (TT: 49.4 and 289.8 ps), from `u_project/u_window_y` to `u_assembly/vertex[44]`. Release 1.1's gates first left late clock pins (run 21: 93.9 ps of skew at the tree stage); with the gate copies the tree stage read 38.7 ps on placement parasitics, and the routed figures are not measured yet. The clock-path slew, which run 17 missed on two pins, now passes: the tree stage repeats a long wire to one load (commit 044ef78), and the routed repair buffers any clock-tree cell input still over 55 ps (commit 33bcd82, now in the ECO stage).
* The unit bench's off-grid stream at two lanes runs 1.7% over its bound and is listed in `tests/unit/binner/misses`.
* The cell count is almost three times the requirements' estimate (141,896 for release 1.1's RTL, which the plan now takes as its size) and under the size check. Inside the frozen outline release 1.0's RTL starts at 59.8% utilization against 53% and reaches 64.9% on run 19's final database, over the floorplan check's 62%; release 1.1's RTL starts at 58.0%. The die-area goal leaves no room for a larger outline.
* Release 1.1 itself: its layout, sign-off, power by group and own IR solve (above, release 1.1, in progress).

## Hand-off views

`make handoff` writes every view into `build/flow/handoff/` from the final database. None is committed. The last views were written by it from run 19's final database (`runs/run19.rst`); the stand-alone SDCs read within 1 ps of the source constraints in both modes, and the abstract passes every item of the floorplan check but utilization (29 of 30).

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
| clock gate arc correction for the timer | `clock_gate_arcs.py` |

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. That command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Point `build/` at a folder of your own outside the checkout before you start (`ln -s FOLDER build`), so that a new checkout can reuse the results of the last one.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's RTL checks (lock, design, bench, mutants and coverage), the unit benches (the binner at two, four and eight lanes, and the start search against the model and against release 1.0's search), the model's tests, the comparison of the start search with an exact search, the flow from synthesis through global placement with its checks, and the sign-off command's early check on that database, side by side where they share nothing. The goals wait for `make signoff`, because the die area among them is measured on the layout.

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO holds three corners' parasitics and the router in one session (the repair stage that did so up to run 19 peaked at 28.8 GB on run 16), so run nothing else large beside it. Never start two `make` processes at once in one build folder: both evaluate the stamps, and one can find the platform's stamp changed and rebuild everything after it (`runs/run19.rst`). On this machine (15 cores) a run from an empty folder took about six and a half hours up to run 19, most of it in three detailed routings (run 16: 48 minutes, the ECO's 70 minutes in all, the repair stage's 90 minutes) and the sign-off command (68 minutes). The flow now routes twice, the first routing and the ECO's; an interrupted `make` continues from the last finished stage. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, `make picture-readme` draws the picture above from the final database, and `make picture-routed` draws its wires.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
