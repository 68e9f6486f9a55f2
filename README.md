# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry for every screen tile that a triangle covers to the list that the tile shares with its neighbour, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7) and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

![layout of the tile binner](runs/layout.png)

The picture shows the frozen outline with its 20 macros, the standard cells shaded by unit and the pin groups on the north and south edges, drawn by `make picture-readme` from run 17's final database (`runs/routed.png` shows its wires, drawn by `make picture-routed`). Run 17 changed only threshold voltages after run 16's routing, so both pictures are those of run 16.

**The block is not signed off.** Release 1.0 is commit 997eb9b and its run, run 16: the RTL of commit ea88501 and the flow of that commit, built by `make signoff SIGNOFF_ARGS=--record` from an empty build folder in a fresh clone (`runs/run16.rst`). Run 17 (`runs/run17.rst`) took run 16's build folder from the repair stage on, ran the swap stage of commit a354bc4 and the new shift-mode hold stage, and then `make signoff SIGNOFF_ARGS=--record` and `make handoff` in a fresh clone of commit 9624f46. No cell moved and no wire changed after the repair stage. The sign-off command (signoff 1.6d) ended `SIGNOFF OPEN tbn (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record`. The 26 checks that passed include the lock, the goals, the bench, coverage, mutants, equivalence, the netlist against the RTL, gate-level simulation, crossings, routing, DRC, LVS, the electrical checks, the grid, power, the constraints and corners. Hold now passes in both modes (+1.9 ps at worst). Two items stay open, each with its row in `signoff/pending`:

* setup at SS: -4.1 ps on 3 endpoints of the start search (`u_binner/u_search`, worst `rising[0]` to `corner_far[202]`, TNS -5.8 ps), where every cell of the path and every clock buffer that only the launch register's clock passes is already SL;
* static IR drop: the command read 5.59% on VDD and 5.72% on VSS against 3%, counting each macro's power twice (a 'tool:' row); the project's own solve, which stands in, also misses 3% (5.01% on VDD and 5.24% on VSS, with the cells at 33.9 mW and the macros at their full-rate 29.2 mW).

Since run 17 the start search's RTL has changed at the cause of the setup miss (commit 18627b4): each edge has its own quadrant choice, and each quadrant sign and each edge's start-value add is a module of its own, which synthesis maps apart. Run 18 (`runs/run18.rst`) built the first two changes from an empty build folder and was stopped in its repair stage, once its routed ECO had shown the start-value add as the next cause. Run 19, `make signoff SIGNOFF_ARGS=--record` of commit 18627b4 from an empty build folder, is in progress (`runs/run19.rst`). Every sign-off figure below is still run 17's, on the RTL of commit ea88501.

Of the project's own checks, the scan shift through all 16 chains, the four-state reset simulation, the SLVT share, the grid track share and the GDS layer check pass; utilization (64.6% of the core against 62%), the own IR solve and the clock-tree targets (at SS, 71.6 ps of skew, 381.1 ps of insertion and two clock pins over 60 ps of slew) fail and are listed below. The hand-off views below were written from run 17's final database and are not for integration until the block is signed off.

## Targets and results

Bench figures are from the top-level bench (`tests/bench/run.sh`) and the sign-off command's RTL checks on the RTL of commit ea88501, and read the same on that of commit 18627b4. Layout figures are from run 17's sign-off run (signoff 1.6d, on the final views, with the figures in `runs/signoff.csv`) or, where marked, from the flow's own reports and the project's own checks (`runs/run17.rst`); run 16 (`runs/run16.rst`) is the release run from an empty build folder, whose layout run 17 keeps, run 14 (`runs/run14.rst`) was the first layout of the closure RTL and run 9 (`runs/run9.rst`) the last one before it. Timing, power and IR rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| small-triangle rate | <= 3 cycles a triangle | 3.000 | bench |
| one-quad triangles on four tiles | <= 3 cycles a triangle | 2.998 (run 9 RTL: 4.023) | bench |
| walk rate x lanes | <= 4 | 1.999 x 2 = 3.998 | bench |
| first list write | <= 40 cycles | 32 | bench |
| first list write, no vertex in the grid | <= 40 cycles | 40 (run 9 RTL: 993) | bench |
| coverage and mutants | 90% of lines and branches; 85% of 30 mutants, 70% of 20 | pass; 28 of 30 mutants caught, the two survivors argued in `runs/mutants.rst` | sign-off coverage, mutants |
| cells | about 50,000 planned; the size check allows 150,000 | 149,115 synthesized (run 16); 149,419 in run 19's synthesis of commit 18627b4 | sign-off size; `runs/cell_count.rst` |
| gpu_clk setup, SS, func | slack >= 0 at 1.25 ns | run 17: -4.1 ps on 3 endpoints of the start search, TNS -5.8 ps (open; run 16: -23.7 ps on 15) | sign-off slack; `runs/run17.rst` |
| hold, SS to FF, both modes | slack >= 0 | run 17: +1.9 ps (run 16: -2.0 ps at FF in shift mode) | sign-off slack |
| data slew and capacitance | <= 320 ps, Liberty limits | run 17: pass | sign-off electrical |
| routing, DRC, LVS, equivalence, crossings | no marker, pass | run 17: pass | sign-off |
| netlist against the RTL | pass | run 17: pass, every register and macro input pairs | sign-off rtl |
| static IR drop | <= 3% a rail | run 17: 5.59% on VDD and 5.72% on VSS by the command, which counts each macro twice; the project's own solve, which stands in, 5.01% on VDD and 5.24% on VSS (cells 33.9 mW) (open) | sign-off ir; `scripts/ir_check.tcl`, `runs/ir_closure.rst` |
| clock tree | 40 ps skew, 365 ps insertion, 60 ps clock-path slew | run 17 final at SS: skew 71.6 ps, insertion 381.1 ps, slew 93.0 ps on 2 of 24,287 pins (tree stage of run 16: 52.4 ps, 407.5 ps) (open) | `scripts/clock_tree_check.tcl`, `runs/clock_tree.rst` |
| die area | <= 48,400 um2 | 48,392 um2 (276.588 by 174.960 um, frozen) | sign-off goals |
| utilization | start 53%; the floorplan check allows 62% on the layout | start 59.6% at the frozen outline, 64.6% on run 17's final database (open) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| workload power | none set | run 17: 75.8 mW at TT, of which 29.2 mW is the macros' full-rate figure added to their Liberty power (run 14, whose macro clocks ran free by a flow fault: 143.1 mW) | sign-off power |
| scan shift, SLVT share, grid track share, layers above M7 | 16 of 16 chains, <= 35%, <= 30%, none | run 17: 16 of 16 chains, SLVT 17.6%, track shares pass, no shape above M7 | own checks |

## Status

The RTL froze at commit 322d53d with the outline of 276.588 by 174.960 um. The closure changes of `doc/plan.rst` (changes at closure) were made after it, each for a review case or a run's figure, and the outline stays.

Closed:

* The specification (`doc/interface.rst`), reviewed once more against the RTL and the model after the closure changes, the plan, the integration notes (`doc/integration.rst`) and the design review with its third table.
* The reference model and its generated cases, the top-level bench (11 runs pass, every bench goal met), and the binner's unit bench at two, four and eight lanes.
* The flow from an empty build folder to the sign-off command's full run (run 16). The faults that run 14 showed are fixed and the checks that they failed pass in run 16: the macro clocks behind their gates (equivalence, rtl), the wires saved before extraction (routing, DRC, LVS) and the pins kept clear of the straps (routing).
* Hold in both modes (run 17: +1.9 ps). The shift-mode path from `fab_rst_n` to `u_regs/pin_released`, which the flow's own view does not hold, is taken by a stage that reads the shift-mode constraints (`flow/route_shift.tcl`) with threshold swaps of the capture register and its clock buffers.
* The hand-off views as a product of `make handoff` (below), each mode and corner in its own session, with stand-alone SDCs within 1 ps of the source constraints in both modes, and the abstract checked by the floorplan check with a negative script. Run 17's abstract passes every item of that check but utilization.
* The project's own checks in `make signoff`, each with a negative script (`make negatives`).

Open:

* Setup: -4.1 ps on 3 start-search endpoints (run 17; run 16: -23.7 ps on 15). Each level of the search's quadrant choice drove the base and corner registers of all three edges, so every such path of about 25 cells ended in a buffer tree for that fanout, and the layout's noise decided how far it missed. Three attempts on the routed database are recorded: repair rounds with wider margins (runs 14 and 16), threshold swaps of the data paths and their registers (run 16: -23.7 ps), and threshold swaps of the launch registers' clock buffers (run 17: -4.1 ps). The cause-level fix is in the RTL of commit 18627b4. In run 18 a choice for each edge and the quadrant signs in modules of their own took the placement slack from run 16's -35.1 ps to -8.1 ps, and the search's level loop no longer led after routing; synthesis had instead folded edge 1's start-value add into one chain of about 30 cells, which read -118.5 ps after the routed ECO. With that add in a module of its own, run 19's start-value paths read +249.6 ps or more at placement, after the tree's repair no endpoint fails (setup +2.0 ps, hold +4.4 ps, placement parasitics), and after global routing setup reads +5.0 ps; its detailed routing and the stages after it have not run yet.
* Static IR drop: 5.01% on VDD and 5.24% on VSS by the own solve on run 17's final database (the command: 5.59% and 5.72%); three attempts on the grid, the floorplan and the power are recorded in `runs/ir_closure.rst`, and 3% needs the cells under about 7 mW.
* The clock tree: on run 17's final database at SS, 71.6 ps of skew and 381.1 ps of insertion against 40 and 365 ps, and two clock pins at 93.0 and 72.3 ps of slew against 60 (`clkbuf_leaf_12_u_setup/triangle_clk/A`, `clkbuf_leaf_43_gpu_clk/A`); the insertion target was taken from run 9's smaller tree. The tree stage now repeats a long wire to one load (commit 044ef78), and the repair stage buffers any clock-tree cell input still over 55 ps on the routed wires (commit 33bcd82). On run 18's routed database before the ECO (`make`'s own extraction, SS) no tree pin is over 60 ps (52.6 ps at worst), the skew is 62.3 ps and the mean insertion 379.7 ps.
* The unit bench's off-grid stream at two lanes runs 1.7% over its bound and is listed in `tests/unit/binner/misses`.
* The cell count is three times the plan and under the size check. Inside the frozen outline it starts at 59.6% utilization against 53% and reaches 64.6% on run 17's final database, over the floorplan check's 62%; the die-area goal leaves no room for a larger outline.

## Hand-off views

`make handoff` writes every view into `build/flow/handoff/` from the final database. None is committed. The last views were written by it from run 17's final database (`runs/run17.rst`); the stand-alone SDCs read within 1 ps of the source constraints in both modes.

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

`make final` runs the flow to the filled, routed database, `make gds` streams it through the seven-layer layer map, `make handoff` writes the hand-off views, and `make signoff` runs the sign-off command on the final views and then the project's own checks (`make negatives` shows each of them failing on a bad input). A release run is `make signoff SIGNOFF_ARGS=--record`, which also writes the run's figures to `runs/signoff.csv`. A stage reruns when the checksum of its scripts or constraints changes. The routed ECO and the repair after it each hold the corners' parasitics and the router in one session and peaked at 28.8 GB each on run 16, so run nothing else large beside them. On this machine (15 cores) a run from an empty folder takes about six and a half hours, most of it in the three detailed routings (run 16: 48 minutes, the ECO's 70 minutes in all, the repair stage's 90 minutes) and the sign-off command (68 minutes); an interrupted `make` continues from the last finished stage. `scripts/reduce_platform.py` derives the seven-layer platform from the installed kit at build time, `make picture-readme` draws the picture above from the final database, and `make picture-routed` draws its wires.

The documents are in `doc/`: the design plan (with the layout flow), the interface specification, the integration notes and the design review. Run records are in `runs/`.
