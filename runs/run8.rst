Run 8, from a clean checkout
============================

Run 8 is ``make signoff`` in a fresh clone with an empty ``build/``. It
carries the fixes that run 7's sign-off called for (:doc:`signoff_run7`).
The checkout was moved forward twice while the run went on, each time
before the stage whose script had changed: to 44d7ff0 before the repair
after the tree, and to 7aff949 before the routed ECO. No script of an
earlier stage differs between these commits, so every stage ran the script
that the final commit holds.

Clock tree and repair
---------------------

The tree builder's leaf buffers were moved to the centre of their sinks
(538 of them), and three balance passes with the 26 ps step left group
arrivals within 12 ps of the target for all but a few late groups:

.. code-block:: text

   tbn: moved 538 leaf buffers to the centre of their sinks
   tbn: balance pass 1, 405 groups on gpu_clk, target 389.3 ps
   tbn: balance pass 1 delayed 212 groups with 248 buffers, removed 0
   tbn: balance pass 2 delayed 12 groups with 12 buffers, removed 4
   tbn: balance pass 3 delayed 4 groups with 4 buffers, removed 0

The repair after the tree met setup with its 10 ps margin on placement
parasitics. The reset pins needed 15 (``gpu_rst_n``) and 7 (``fab_rst_n``)
BUFx2 to meet their removal checks at FF, and hold repair inserted 11,403
buffers for 7,606 failing endpoints, 3.1% of the area:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Area (um2)
   * - after the tree
     - -136.9
     - -277.8
     - 26,787
   * - after repair
     - +7.9
     - -2.1
     - 27,631
   * - global routing, before repair
     - -212.1
     - -83.0
     - 27,631
   * - global routing, after repair
     - -35.9 (TNS -172.5)
     - -83.0
     - 27,664

Global routing had no overflow, with 1,213,467 um of wire and at most 51%
use of M2. Before its repair the worst path ran through an INVx1 in the
binner that drove 47 fF with 614 ps of slew, which the placement estimate
had put at less than half that load. Repair of slew, capacitance and setup
on the routed estimate took it to -35.9 ps at the binner's setup tree, as in
run 7. Hold is left to the routed ECO.

Detailed routing
----------------

The first attempt routed clean and then stopped on ODB-0269, because a
clean build had no ``reports`` folder for the router's marker file; the
stage now makes it. The second attempt (40 minutes at 12 threads) gave the
same result and saved it:

.. code-block:: text

   passes      0      1     2    3   4   5  8  16
   violations  47137  9427  7018 398 45  10  3  0

   Total wire length = 974814 um.
   Total number of vias = 1495773.
   [INFO ANT-0002] Found 0 net violations.

Routed ECO
----------

On the extracted wires the routed database started at -18.6 ps of setup
(two endpoints, TNS -30.8 ps) and -87.2 ps of hold (1,859 endpoints, most
of them the tile table's write data). The ECO gave the 178 tie loads their own
tie cells, repaired 20 slew violations, met hold with its 3 ps margin with
4,138 buffers (1.1% of the area) and setup with +0.3 ps, and then stopped
on DPL-0036: 42 buffers found no free site within the legalizer's default
reach (500 sites, 100 rows) among the locked cells of the vertex buffer's
channel. With every cell free one buffer was still left. The stage now
legalizes again with every cell free and a reach of 80 um when the first
attempt fails, which placed all of them (largest move 34.9 um) and changed
the pins of 7,796 nets.

The ECO's incremental global routing then ran for 25 minutes in maze
routing on one thread (``updateDirtyRoutes``, seen in a stack trace)
without finishing, so the ECO was taken out of the chain: the final
database is now built from the routed one, and ``make eco`` keeps the
stage for later work. Its repairs are therefore not in run 8's layout.
Why so many routes were dirty was not found.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit f5445f0 (the sign-off
step at 14 jobs, 40 minutes) ended:

.. code-block:: text

   SIGNOFF FAIL tbn (not signed off): 21 passed; failed: rtl, ir, slack, clocks,
   electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
   signoff: command SIGNOFF FAIL, own checks 6 passed, 2 failed

The lock check is not applicable in a clone outside the project folder, and
the record check wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - setup, func SS (ps)
     - -2.7 (7 endpoints)
     - -18.6 (2 endpoints)
   * - hold, worst corner (ps)
     - -105.7
     - -87.2
   * - hold endpoints failing at SS / FF
     - 3,936 / 7,614
     - 450 / 1,766
   * - clock-pin slew at TT (ps), pins over 60 ps
     - 160.5, 246
     - 106.6, 17
   * - data slew at SS (ns), pins over
     - 2.08, 261
     - 2.52, 291
   * - router markers, deck markers judged
     - 14, 1
     - 0, 0
   * - IR drop, VDD
     - 10.85%
     - 11.28%
   * - cell and macro area (um2), utilization
     - 26,759, 55.7%
     - 27,465, 57.2%
   * - clock latency, skew (ps)
     - 372, 119
     - 346, 169

Structure, crossings, equiv, gatesim, routing, drc, lvs, grid, macros,
power, timing setup in shift, port skew, sdc, exceptions and constrained
pass. The rtl check fails on 2,957 registers that it reaches only through
78 RTL registers and 147 netlist registers without a partner, which
synthesis renamed or merged (``u_clipper.input_select``,
``u_assembly.u_guard_x``), while equiv proves the final netlist equal to the
synthesized one.

Of the project's own checks the scan-shift simulation (16 of 16 chains),
the reset simulation, the SLVT share (16.6%), the grid track share and the
GDS layer check pass. The bench-figure check fails on the two figures that
were already open (four_tile 4.023, off_grid 993). The floorplan check
fails on the final database on two items that it was written for the placed
one: it counts fill into utilization (93.7%) and expects the channel-mouth
blockages that the finish stage removes. It is listed as a miss. The
clock-slew check does not run, because the constraints set no clock-path
slew limit.

What comes next: the ECO's incremental routing (or a full detailed route
after the ECO's legalization) to land its hold, setup and tie repairs; the
17 clock pins on the clipper queue's leaf nets; the RTL names that the rtl
check needs; the floorplan check on the final database; and IR.
