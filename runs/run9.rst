Run 9, the routed ECO on run 8's database
==========================================

Run 9 takes run 8's routed database (:doc:`run8`) through the reworked
routed ECO (``flow/eco.tcl`` at commit 01cc4c3), the finish stage, the GDS
and the full sign-off. Every stage up to detailed routing is run 8's, whose
scripts and inputs are unchanged, so ``make`` reran only the ECO and what
follows it.

Clock leaves
------------

On the extracted wires 54 clock pins were over 55 ps at SS, on 10 leaf nets.
Eight of them are in the clipper queue, where one leaf buffer drove sinks
in two places some 27 um apart. The ECO split each of these nets between
its buffer and a copy of it, each at the centre of its own group:

.. code-block:: text

   tbn: clock-pin slew 116.0 ps at u_clipper/u_queue/g_entry[2].value[333]$_DFF_P_/CLK, 54 pins over 55 ps
   tbn: 10 clock leaf nets with a clock pin over 55 ps
   tbn: clknet_leaf_7_u_clipper\/u_queue\/g_entry\[1\].gated_clk split into 13 and 3 sinks (clock_split_2)
   tbn: clknet_leaf_27_u_clipper\/u_queue\/g_entry\[2\].gated_clk split into 8 and 1 sinks (clock_split_8)

Hold repair and routing
-----------------------

Three ways of landing the repair were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold cells
     - Routing
     - Result
   * - buffers only, whole design routed again
     - 4,176 buffers
     - global routing still clearing overflow after 63 of 100 extra
       iterations (45 minutes); a five-iteration trial left 1,052
       overflows, most of them around the clipper queue
     - stopped
   * - HB delay cells, whole design routed again
     - 138
     - no overflow after 29 extra iterations, 1,293,217 um of global
       route (6.6% more than the first routing), 0 router markers
     - setup -473.0 ps on 642 endpoints, hold -119.3 ps
   * - HB delay cells, unchanged nets keep their global routes
     - 138
     - 986,112 um of wire (1.2% more than run 8), 0 router markers after 12
       passes
     - setup -101.2 ps on 28 endpoints, hold -18.0 ps on 17

The second attempt's new global routes gave X1 drivers nets of 40 fF and
more (an AO21x1 in the binner drove 44.5 fF with 580 ps of slew), so the
stage now keeps every unchanged net's global route and lays all detailed
routes again along the guides. Leaving the old wires in place while the
router completed the changed nets did not work: its first pass laid tracks
for every net and ended with 4.8 million violations, and the second was no
better, so that attempt was stopped.

Legalization placed the delay cells among the locked cells with a reach of
100 um (two of them found no site within the default 27 um in the vertex
buffer's channel, largest move 34.1 um). The 28 cells that setup repair
resized are freed for it, because four of them overlapped their neighbours
where they grew.

The chosen attempt took 65 minutes at 12 threads, 48 of them in detailed
routing, and peaked at 25.8 GB. Its own extraction at the end reported:

.. code-block:: text

   passes      0      1     2     3    4   5  ...  11
   violations  48478  9753  7244  373  32  5  ...  0

   tbn: after the ECO
   worst slack max -101.19
   worst slack min -17.95
   tns max -952.68
   tbn: hold violators 17, setup violators 28
   tbn: clock-pin slew 50.2 ps at u_clipper/u_queue/g_entry[2].value[312]$_DFF_P_/CLK, 0 pins over 55 ps

Every failing setup endpoint is a write-mask input of one tile-table macro
(``u_binner/g_bank[1].u_bank/g_macro[0]``, ``wmask_in[32]`` to ``[37]`` and
others). The repair had met every endpoint with at least 6 ps to spare on
the old wires and its estimates for the changed nets, and these paths lost
over 100 ps on the new wires. No repair runs after the detailed routing.
About 30 pins remain over the 320 ps slew limit, most of them at hold
buffers.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` reran the finish
stage and the GDS and then ran the command, which took 80 minutes at 14 jobs:

.. code-block:: text

   SIGNOFF FAIL tbn (not signed off): 22 passed; failed: clocks; open: mutants, rtl, ir,
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row tbn:clocks:slew/*: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - setup, func SS (ps)
     - -18.6 (2 endpoints)
     - -101.2 (30 endpoints, TNS -991)
   * - hold, worst corner (ps)
     - -87.2
     - -18.0
   * - hold endpoints failing at SS / TT / FF
     - 450 / 991 / 1,766
     - 1 / 7 / 17
   * - clock-pin slew at TT (ps), pins over 60 ps
     - 106.6, 17
     - 39.0, 0
   * - data slew at SS (ns), pins over
     - 2.52, 291
     - 0.419, 33
   * - IR drop, VDD
     - 11.28%
     - 11.29%
   * - rtl check, registers that differ
     - 2,957
     - 2,955

The clocks check failed only because its pending row no longer had a miss
under it: clock-pin slew at TT is 39.0 ps, on all 15,389 pins. The row is
removed, which leaves every failure of the run on the pending list. The
lock check passed, and the record check wrote ``runs/signoff.csv``. Cell and
macro area is 27,966 um2 (58.3% of the core), clock latency 345 ps and
skew 165 ps.

The worst hold path is a scan link from the clipper queue to the assembly
(``u_clipper/u_queue/g_entry[2].value[342]`` to ``u_assembly/vertex[65]``).

Of the project's own checks seven pass: the scan-shift simulation (16 of
16 chains), the reset simulation, the floorplan check, now run on the final
database without fill and without the blockage item (21 items), the SLVT
share (16.1%), the grid track share and the GDS layer check. The
bench-figure check fails on the two figures that were already open
(four_tile 4.023, off_grid 993), and the clock-slew check does not run,
because the constraints set no clock-path slew limit.

What comes next: a repair after the ECO's routing (setup at the tile-table
write masks, the last hold and slew misses) as a second scripted round on
the routed database, the register names that the rtl check needs and the
list writer's unsigned index at the next rebuild from synthesis, and IR.
