Run 21: release 1.1's RTL from an empty build folder, to the tree's repair
==========================================================================

Run 21 is ``make build/flow/route.odb`` in a fresh clone of commit 8145ea4,
the RTL of release 1.1, with an empty build folder. It was stopped during
the hold repair after the tree, so that run 20 could finish its routed
stages on the same machine in the same working session. It measures what the RTL
changes give before routing: cells, area, the start utilization, the flops
left on free-running clocks and the first timing.

RTL changes
-----------

The start search keeps its corners relative to the edge value in 34 bits
and clamps the value at the tests, and every pipeline stage loads through
a clock gate (the plan's sections on the start search and clock gating).
The top-level bench gives the figures of release 1.0 exactly (first write
32 cycles, 40 with no vertex in the grid, 3.000 cycles a triangle, 1.999
cycles a quad), the unit benches pass, and the four-state reset passes.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (c7b5ef7)
     - run 21 (8145ea4)
   * - synthesized cells
     - 149,399
     - 141,896
   * - synthesized area, cells and macros
     - 27,509.7 um2
     - 26,695.7 um2
   * - flops, of them on free-running clocks
     - 17,223, 3,508
     - 16,687, 18
   * - clock gates
     - 199
     - 275
   * - start utilization (floorplan stage)
     - 59.8%
     - 58.0%
   * - setup at SS after detailed placement, ideal clocks
     - -8.6 ps, TNS -33.6 ps, 11 endpoints
     - -2.2 ps, TNS -14.2 ps, 14 endpoints
   * - clock gate enables at placement, worst slack
     - 26.1 ps of 199 pins
     - 47.7 ps of 275 pins, none negative
   * - clock tree, SS, placement parasitics
     - skew 44.5 ps, insertion 400.0 ps
     - skew 93.9 ps, insertion 406.1 ps

The floorplan stage printed::

   tbn: cells 18164.8 um2, scan adds 1216.2 um2 on 16683 flops, macros 8707.8 um2
   tbn: core 276.588 by 174.960 um, start utilization 58.0% (52998 um2 at 53%)

The worst paths at placement are the search's level loop (``rising`` to
``corner_far``, -2.0 ps) and the setup unit's offset register (-2.2 ps),
both within reach of the repair stages.

Clock tree
----------

The tree stage balanced 262 groups on ``gpu_clk`` to 405.0 ps, the 90%
point of their mean arrivals, and fed four late gate groups from earlier
nets; one stayed late. Its latest clock pins at SS on placement parasitics
are below new gates::

   late 516.0 u_assembly/vertex_tag[27]$_DFF_P_/CLK
   late 488.6 u_clipper/u_queue/g_entry[2].value[29]$_DFF_P_/CLK
   late 477.1 u_project/u_reciprocal/g_stage[3].stage_class[1]$_DFF_P_/CLK

The balancing only delays early groups, so these pins, 110 ps after the
target, set the skew of 93.9 ps against run 20's 44.5 ps and the plan's
target of 45 ps. Each of them is the far end of one gate's own tree. The
classifier's first stage gate sits at (125, 145) um and clocks 159
registers, among them the vertex tags at (231, 126) um, which its tree
reaches through a branch to (77, 108) um and a repeater back east. The
clipper queue's entry gate at (127, 152) um clocks registers at (228, 130)
um the same way. A gate that clocks a whole pipeline stage clocks
registers that placement spreads over half the core, so its tree is as
long as the tree above it.

The repair after the tree read these ends at once. Setup came to +6.3 ps
with two endpoints left, and the hold repair then met scan links into the
late registers from registers on earlier branches: at the point where the
run was stopped it had inserted 3,634 hold buffers and still read -69.7 ps
on ``u_assembly/vertex_tag[27]/SI``, TNS -6,201 ps. Run 20's repair after
the tree ended at +4.4 ps of hold. Run 20's repair after the tree inserted 8,527
hold buffers for 5,147 endpoints and ended at +4.4 ps.

Gate copies
-----------

The tree stage now gives each clock gate whose registers lie more than
50 um apart a copy beside each group of them, halving the groups by place
until each fits (``flow/clock_gate_copy.tcl``). Each copy takes the gate's
clock, enable and test enable. The tree stage and the repair after it were
run again on run 21's placed database with the copies, in a folder of their
own::

   tbn: 65 clock gates with registers over 50 um apart get 103 copies
   tbn: 9 late groups fed from earlier nets, 0 left late
   tbn: gpu_clk at 16046 register and macro clock pins from 382.6 to 421.3 ps, skew 38.7 ps, mean 404.3 ps
   tbn: clock-pin slew 31.7 ps at u_assembly/read_index[1]$_SDFFE_PP0P_/CLK, 0 pins over 50 ps

.. list-table::
   :header-rows: 1

   * - after the repair after the tree
     - run 20 (release 1.0)
     - run 21, no copies
     - run 21, copies
   * - skew and insertion at the tree stage, SS
     - 44.5 and 400.0 ps
     - 93.9 and 406.1 ps
     - 38.7 and 404.3 ps
   * - setup at SS
     - +2.0 ps
     - +6.3 ps, 2 endpoints left by setup repair
     - -2.7 ps, one endpoint
   * - hold, hold buffers
     - +4.4 ps, 8,527 buffers for 5,147 endpoints
     - -69.7 ps after 3,634 buffers (stopped)
     - +4.5 ps, 3,788 buffers for 3,623 endpoints

With the copies the tree meets the skew target on placement parasitics,
its insertion stays 24 ps over the 380 ps target, and the hold repair
needs fewer than half of release 1.0's buffers, because most pipeline
registers now sit behind gates that are balanced as groups.

Not run
-------

Global and detailed routing, the ECO, sign-off and the project's own
checks were not run on release 1.1's RTL, with or without the copies, so its setup and hold after
routing, the final utilization, power by group and the own IR solve are
not measured.
