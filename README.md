# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry for every screen tile that a triangle covers to the list that the tile shares with its neighbour, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![layout of the tile binner](runs/layout.png)

The picture shows the frozen outline with its 20 macros, the standard cells shaded by unit and the pin groups on the north and south edges, drawn by the script of `make picture-readme` from run 23's final database (`runs/routed.png` shows its wires, drawn by the script of `make picture-routed`).

**The block is not signed off.** Run 23 (`runs/run23.rst`) is release 1.1: `make signoff SIGNOFF_ARGS=--record` of commit 70e55f6 from an empty build folder, and the threshold-swap stage onward again from its ECO database at commit 65bbb3d after its first sign-off pass had failed three checks. `make signoff SIGNOFF_ARGS=--record` on its final views at commit ece7f24, whose stage inputs equal 65bbb3d's, gave SIGNOFF OPEN (signoff 1.6d): 27 checks pass, among them routing, DRC, LVS, equivalence, crossings and the slack of both modes at every corner (setup +15.6 ps at SS, hold +3.2 ps at worst), and ir alone is open, at 5.34% on VDD and 5.52% on VSS with each macro's power counted twice (its 'tool:' row in `signoff/pending`). `runs/signoff.csv` holds that run's figures.

Of the project's own checks in the same `make signoff`, the scan shift through all 16 chains, the four-state reset simulation, the SLVT share (17.1%), the grid track share, the GDS layer check and the free-running flop list (19 of 16,691) pass, and the clock-path slew passes (55.2 ps at worst against 60 ps, at every corner in both modes). Utilization (62.8% of the core against 62%), the own IR solve that stands in for the ir check (4.72% on VDD and 4.86% on VSS against 3%) and the clock tree's skew and insertion targets at SS (64.6 ps against 45 ps and 389.7 ps against 380 ps) fail and are listed below. The hand-off views below were written from run 23's final database and are not for integration until the block is signed off.

Release 1.0 is commit 997eb9b and its run, run 16 (`runs/run16.rst`); runs 17 to 19 closed its setup (run 19: +4.7 ps, SIGNOFF OPEN on ir alone). Release 1.1 is commit 65bbb3d and run 23.

## Release 1.1

Release 1.1 recovers area and power with the function unchanged, and mends the status copy across a gpu reset. Since release 1.0:

* Every pipeline stage's data registers load through a clock gate opened by the valid of the stage that feeds them, and the valid bits and state of each unit through a gate opened by the reset or the unit's activity. Only 19 flops stay on the free-running clocks (synchronizers, reset synchronizers, the publish handshake's levels and hold flop, the fabric reset pin's sample and the classifier's ready), listed in the plan and held to that list by `scripts/clock_gating.tcl` in `make signoff`.
* The start search keeps its corners relative to the edge value in 34 bits, with the exact results of release 1.0: 200,000 searches compared cycle by cycle with release 1.0's module (`tests/unit/search_compare`), and the search compared with an exact search on 20,000 triangles with no vertex in the grid (`tests/search`). A search on values shortened to 24 bits and rounded outward was planned first and dropped after the design review, because its false passes move the start quad and the heap order (`doc/design_review.rst`, fourth review).
* A gpu reset holds the status snapshot until the register file has copied it, the register file drops the copies that a reset can have changed and sets no IRQ_STATUS bit from them, and STATUS bits 4:0, the counters and HEAP_NEXT read zero in every read that shows GPU_RESET. Release 1.0 could set IRQ_STATUS.DONE, HEAP_STOP or CLIP_STOP on a gpu reset alone and showed the old status bits in the first read with GPU_RESET. `tests/unit/integ/status_reset_tb.sv` sweeps the reset over a publish period and fails 552 of its 961 checks on release 1.0's register file and control.
* The routed ECO makes the repairs of the former repair stage before its one routing, so a run lays its wires twice instead of three times, and the threshold swaps also take a register that drives a pin over the slew limit, under the hold test.
* The clock gate arc correction that the timer needs is a flow step of its own (`scripts/clock_gate_arcs.py`), and `reduce_platform.py` removes layers and vias only.
* The clock tree targets are derived from the setup and hold budgets in the plan: 45 ps of skew and 380 ps of insertion at SS. The tree stage copies each clock gate whose registers lie more than 50 um apart, so that no gated tree reaches across the core (run 23: 67 gates, 99 copies).

No ECO script or metal patch of an earlier layout stands in the tree: release 1.1's layout is a full run, and every stage that made it is part of `make`.

| figure | release 1.0 | release 1.1 | source |
|---|---|---|---|
| synthesized cells | 149,419 | 142,247 | runs 19 and 23, `runs/cell_count.rst` |
| synthesized area, cells and macros | 27,509.7 um2 | 26,743.8 um2 | runs 19 and 23 |
| flops on free-running clocks | 3,508 of 17,223 | 19 of 16,691 | `scripts/clock_gating.tcl` on the synthesized databases (runs 20 and 23) |
| clock gates, synthesized and final | 199 | 275 and 374 | runs 20 and 23 |
| start utilization at the frozen outline (requirement 53%) | 59.8% | 58.1% | floorplan stage, runs 20 and 23 |
| final utilization (floorplan check: at most 62%) | 64.9% | 62.8% | runs 19 and 23 |
| hold buffers after the tree's repair | 8,527 | 6,289 | runs 20 and 23 |
| setup at SS, sign-off | +4.7 ps | +15.6 ps | runs 19 and 23 |
| hold, worst of both modes, sign-off | +2.1 ps | +3.2 ps (shift mode at FF, `u_regs/pin_released`) | runs 19 and 23 |
| workload power at TT, Liberty, sign-off power check | 46.5 mW (the command's 75.7 mW less the macros' 29.2 mW full-rate figure) | 43.9 mW (31.0 mW of cells, 12.9 mW of macros) | runs 19 and 23 |
| cell power of the workload at TT, own solve | 33.75 mW | 31.06 mW | runs 19 and 23 |
| static IR drop, own solve, VDD and VSS | 5.11% and 5.30% | 4.72% and 4.86% | runs 19 and 23 |
| clock tree at SS, final: skew and mean insertion | 65.8 ps and 386.5 ps | 64.6 ps and 389.7 ps | runs 19 and 23 |
| flow from an empty folder to the final database | about 6.5 hours with three routings | 4 hours 2 minutes with two | runs 19 and 23 |

Release 1.0's column is the RTL of run 19 (release 1.0 with the start search mended), from run 19's final layout and from run 20, which rebuilt that RTL to its first routing; run 19's cell power was not split by group, and run 9's was 7.40 mW of clock, 8.11 of sequential and 14.23 of combinational cells. Release 1.1's power by group on the final layout is 8.87 mW of clock, 7.48 of sequential and 14.70 of combinational cells, and 12.82 mW of macro Liberty power (own solve's power step, `runs/run23.rst`).

## Targets and results

Bench figures are from the top-level bench (`tests/bench/run.sh`) and the sign-off command's RTL checks on release 1.1's RTL. Layout figures are from run 23's record sign-off (signoff 1.6d at commit ece7f24 on run 23's final views, `runs/signoff.csv`) or, where marked, from the project's own checks in the same `make signoff` (`runs/run23.rst`). Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| small-triangle rate | <= 3 cycles a triangle | 3.000 | bench |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 2.998 (run 9 RTL: 4.023) | bench |
| walk rate x lanes, LANES = 2 | <= 4 | 1.999 x 2 = 3.998 | bench |
| first list write | <= 40 cycles | 32 | bench |
| first list write, no vertex in the grid | <= 40 cycles | 40 (run 9 RTL: 993) | bench |
| coverage and mutants | 90% of lines and branches; 85% of 30 mutants, 70% of 20 | pass; 28 of 30 mutants caught and 20 of 20 in the control set, the two survivors argued in `runs/mutants.rst` | sign-off coverage, mutants |
| cells | about 50,000 in the requirements, about 142,000 in the plan; the size check allows 150,000 | 142,247 synthesized (run 23) | sign-off size; `runs/cell_count.rst` |
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | +15.6 ps | sign-off slack |
| hold, SS to FF, both modes | slack >= 0 | +3.2 ps (shift mode at FF, `u_regs/pin_released`) | sign-off slack |
| data slew and capacitance | <= 320 ps, Liberty limits | pass (run 23's first pass: one scan input 2.4 ps over, mended by the threshold swaps) | sign-off electrical |
| routing, DRC, LVS, equivalence, crossings | no marker, pass | pass (routing: 0 violations, 0 of 159,434 signal nets open, 0 shorts) | sign-off routing, drc, lvs, equiv, crossings (run 23) |
| netlist against the RTL | pass | pass, with the five constant divisor registers listed as removed by synthesis | sign-off rtl |
| static IR drop | <= 3% a rail | 5.34% on VDD and 5.52% on VSS by the command, which counts each macro twice; the project's own solve, which stands in, 4.72% on VDD and 4.86% on VSS (cells 31.1 mW) (open) | sign-off ir; `scripts/ir_check.tcl`, `runs/ir_closure.rst` |
| clock tree | 45 ps skew, 380 ps insertion (derived in the plan), 60 ps clock-path slew | at SS: skew 64.6 ps, insertion 389.7 ps (open; TT 43.1 and 291.6 ps, FF 35.1 and 235.4 ps pass); slew 55.2 ps at worst, no pin over 60 ps at any corner or mode | `scripts/clock_tree_check.tcl`, `runs/clock_tree.rst` |
| die area | <= 48,400 um2 | 48,392 um2 (276.588 by 174.960 um, frozen) | sign-off goals |
| utilization | start 53%; the floorplan check allows 62% on the layout | start 58.1% at the frozen outline, 62.8% on run 23's final database (open) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| workload power | none set | 43.9 mW of Liberty power at TT (31.0 mW of cells, 12.9 mW of macros), before the command adds the macros' 29.2 mW full-rate figure | sign-off power |
| scan shift, SLVT share, grid track share, layers above M7 | 16 of 16 chains, <= 35%, <= 30%, none | 16 of 16 chains, SLVT 17.1%, track shares pass, no shape above M7 | own checks |
| status copy under a gpu reset | no IRQ_STATUS bit and no old status bit | 961 of 961 checks pass (552 fail on release 1.0's register file and control) | `tests/unit/integ/status_reset_tb.sv` |

## Status

The RTL froze at commit 322d53d with the outline of 276.588 by 174.960 um. The closure changes of `doc/plan.rst` (changes at closure) and release 1.1's changes were made after it, each for a review case, a run's figure or a fault found at the ports, and the outline stays.

Closed:

* The specification (`doc/interface.rst`), the plan, the integration notes (`doc/integration.rst`) and the design review with its fourth table.
* The reference model and its generated cases, the top-level bench (12 runs pass, every bench goal met), the binner's unit bench at two, four and eight lanes, the start search's benches and the status copy's bench under a gpu reset.
* The flow from an empty build folder to the sign-off command's full run (runs 16, 19 and 23), with two routings since release 1.1.
* Setup at SS (run 23: +15.6 ps) and hold in both modes (run 23: +3.2 ps).
* Routing, DRC and LVS on run 23's final views, and every check of the sign-off command but ir (SIGNOFF OPEN, 27 passed).
* Equivalence, the netlist against the RTL, gate-level simulation and crossings with release 1.1's clock gates and the tree stage's gate copies (run 23).
* The hand-off views as a product of `make handoff` (below), each mode and corner in its own session, with stand-alone SDCs within 1 ps of the source constraints in both modes, and the abstract checked by the floorplan check with a negative script.
* The project's own checks in `make signoff`, each with a negative script (`make negatives`). On run 23's final database every script catches all its bad inputs (`runs/run23.rst`).

Open:

* Static IR drop: 4.72% on VDD and 4.86% on VSS by the own solve on run 23's final database. Four attempts (the grid, the floorplan, the macros' clock gates and release 1.1's clock gating) are recorded in `runs/ir_closure.rst`; 3% needs the cells under about 7 mW, against 31.1 mW under the workload.
* The clock tree: on run 23's final database at SS, 64.6 ps of skew and 389.7 ps of mean insertion against the targets of 45 and 380 ps, the macros' read and write clocks the latest at up to 419.7 ps. TT and FF meet both targets, and the clock-path slew passes everywhere.
* Utilization: 62.8% of the core on run 23's final database against the floorplan check's 62%, and 58.1% at the start against 53%, inside a frozen outline that the die-area goal leaves no room to grow.
* The cell count is almost three times the requirements' estimate (142,247 synthesized, which the plan takes as its size) and under the size check.
* The unit bench's off-grid stream at two lanes runs 1.7% over its bound and is listed in `tests/unit/binner/misses`.
* The floorplan check's negative script expects its unchanged abstract to pass every item, and on run 23's final database that input fails utilization, so `make negatives` ends in that script with 1 of 5 abstracts judged wrongly.

## Hand-off views

`make handoff` writes every view into `build/flow/handoff/` from the final database. None is committed. The last views were written by it from run 23's final database, in a copy of its build folder (`runs/run23.rst`); the stand-alone SDCs read within 1 ps of the source constraints in both modes, and the abstract passes every item of the floorplan check but utilization (29 of 30).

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

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO holds three corners' parasitics and the router in one session (28.7 GB at its peak in run 23), so run nothing else large beside it. Never start two `make` processes at once in one build folder: both evaluate the stamps, and one can find the platform's stamp changed and rebuild everything after it (`runs/run19.rst`). On this machine (15 cores) run 23 took 4 hours and 2 minutes from an empty folder to the final database, 56 and 101 minutes of it in its two detailed routings, and the sign-off command on its final views took 85 minutes more with eight jobs; an interrupted `make` continues from the last finished stage. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, `make picture-readme` draws the picture above from the final database, and `make picture-routed` draws its wires.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
