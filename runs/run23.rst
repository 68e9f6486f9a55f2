Run 23: release 1.1 from an empty build folder, through sign-off
================================================================

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
70e55f6 with an empty build folder, on an otherwise idle machine with the
committed thread counts. It is release 1.1's RTL (clock gating and the exact
start search in 34 bits) with the status copy held through a gpu reset, and
the first run of the ECO that makes the former repair stage's repairs before
its one routing, and of the tree stage's clock gate copies on a routed
design. Run 22 was the same flow on commit c9e7330, stopped after its
power grid stage when the status change was ready.

RTL change
----------

A gpu reset zeroed the event counts and the publish request at once and
reloaded the snapshot in every cycle of the reset, so a copy in flight on
``fab_clk`` could read zeroed counts and set IRQ_STATUS.DONE, HEAP_STOP or
CLIP_STOP, and the first STATUS read that showed GPU_RESET returned the old
bits 4:0. The snapshot now holds from the cycle after the reset is sampled
(``publish_hold``) to the cycle after its release, the register file drops
copies while it sees the reset, sets a copy's IRQ_STATUS bits one cycle
later only if the reset is not seen then, and reads STATUS bits 4:0, the
counters and HEAP_NEXT as zero while GPU_RESET is set (the plan's section
on the handshakes). ``tests/unit/integ/status_reset_tb.sv`` sweeps the reset
pin over 48 points of a publish period: 552 of its 961 checks fail on the
RTL before the change and none after. The top-level bench (12 runs), the
unit benches, the four-state reset and the sign-off command's RTL checks
(lock, design, bench, mutants with the same two survivors, coverage) pass on
the changed RTL.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (8145ea4)
     - run 23 (70e55f6)
   * - synthesized cells
     - 141,896
     - 142,247
   * - flops, of them on free-running clocks
     - 16,687, 18
     - 16,691, 19
   * - start utilization (floorplan stage)
     - 58.0%
     - 58.1%
   * - setup at SS after detailed placement, ideal clocks
     - -2.2 ps, TNS -14.2 ps
     - -8.2 ps, TNS -39.9 ps, 10 endpoints
   * - clock tree at the tree stage, SS, placement parasitics
     - skew 38.7 ps, insertion 404.3 ps (rerun with the gate copies)
     - skew 40.3 ps, insertion 410.3 ps, 67 gates with 99 copies
   * - after the tree's repair: setup, hold at SS, hold buffers
     - -2.7 ps, +4.5 ps, 3,788
     - +2.3 ps, +4.3 ps, 6,289

The worst paths at placement are the setup unit's tree sum into the edge
row values (-8.2 ps, 32 cells) and the search's level loop (``rising`` to
``corner_far``, -5.9 ps). Global routing had no overflow (M2 54.3%, M3
45.8%, M4 37.1%), and after its repair read +9.4 ps of setup and -14.2 ps
of hold on its estimate, which the ECO repairs on extracted parasitics.

Routing and the ECO
-------------------

The first detailed routing took 56 minutes with twelve threads and ended
with no router marker. On its extraction the ECO read, before its repairs::

   tbn: setup at SS WNS -8.3 ps TNS -22.6 ps
   tbn: hold WNS -26.2 ps at SS, -21.2 ps at TT, -21.7 ps at FF
   tbn: failing endpoints 7 setup and 87 hold, pins over the limit 185 slew and 0 capacitance

Its repairs with the three corners' parasitics took 11 minutes in all (161
buffers for slew and capacitance, 11 nets with slow loads buffered, 455
hold buffers, 7 buffers and 45 resized cells for setup), changed 3,876
nets, and its one routing took 101 minutes and ended with no router
marker, at 28.7 GB at its peak. After it::

   tbn: setup at SS WNS 15.6 ps TNS 0.0 ps
   tbn: hold WNS 8.5 ps at SS, 10.2 ps at TT, 5.5 ps at FF
   tbn: failing endpoints 0 setup and 0 hold, pins over the limit 2 slew and 0 capacitance

The ECO stage took two hours from its start, against the 70 and 90 minutes
of run 19's ECO and repair stage, which each routed once. The threshold
swaps changed one cell and left one scan input 2.4 ps over the 320 ps slew
limit on the flow's extraction (``u_binner/g_bank[0].u_bank/write_data_word[18]``).
The shift-mode hold stage changed four clock buffers' threshold and ended
at +2.5 ps of hold at FF. Synthesis to the final database took 4 hours
and 2 minutes (17:30 to 21:32 on the machine's clock).

First sign-off pass
-------------------

The sign-off command on the first final views (commit 70e55f6) failed three
checks and passed every other that had ended when it was stopped, to free
the machine for the second pass:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
         fail registers: 297 of 16836 registers' next states differ from the RTL:
         u_project.u_reciprocal.g_stage[1].stage_carry[0], ...
         note: 5 registers of the RTL have no partner: u_project.u_reciprocal.g_stage[4].stage_divisor[23], ...
   FAIL  crossings    7 of 9 items passed
         fail unlisted/func: 8 crossings with no [[crossing]] entry: u_regs.u_block_entries.value[5] (fab_clk)
         to u_control.configuration[120] (gpu_clk), u_regs.u_cull.value[1] (fab_clk) to ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_binner/g_bank[0].u_bank/write_data_word[18]$_DFF_P_/SI 0.3224 ns (at most 0.32)

Lock, size, structure, design, bench, equivalence, coverage, placement,
gate-level simulation, the grid, DRC, mutants, LVS, parasitics, slack (45
of 45), corners, power, exceptions, constrained, clocks, SDC and macros had
passed; routing, ir and the goals had not ended. Equivalence and gate-level
simulation passed with the tree stage's gate copies in the netlist.

Each failure had its own cause, and none was in the layout's logic:

* rtl: the first reciprocal stage loads the divisor with its leading one
  (``{1'b1, a[22:0]}``) and each later stage copies it, so synthesis removed
  the five ``stage_divisor[23]`` registers as constant, and the check took
  the RTL's registers for free state. The configuration now lists them under
  ``[[retimed]]`` with that reason (commit 76caaf6), and ``signoff run
  --only rtl,crossings`` on the same views passed both (rtl 7 of 7, crossings
  9 of 9). A divisor that does not store its leading one would remove the
  entry, at the cost of an RTL change and a new layout, and is not made.
* crossings: release 1.1 moved the cull and block-entry shadows into their
  own ``tbn_regs_shadow`` instances, and the shadow crossing still named the
  old registers. The entry now names ``u_regs.u_cull.value`` and
  ``u_regs.u_block_entries.value``.
* electrical: a scan link from a flop's QN, which the threshold swaps had
  skipped as a register. The swap stage now takes such a driver to SL and
  keeps it only where hold keeps its margin (commit 65bbb3d).

Second pass
-----------

The build folder was copied, and in the copy ``make signoff
SIGNOFF_ARGS=--record`` at commit 65bbb3d ran the threshold swaps, the
shift-mode stage, the fill, the GDS and the sign-off command again; every
stage before the swaps kept its database, since no input of theirs had
changed. The swaps took the drivers of the two pins over the slew limit to SL, an
inverter in the clipper's queue and the flop
``u_binner/g_bank[0].u_bank/write_data_word[50]``, whose QN drives the slow
scan input, and read no pin over the limit:

.. code-block:: text

   tbn: round 1 swapped 2 cells
   tbn: setup at SS WNS 15.6 ps TNS 0.0 ps
   tbn: hold WNS 8.5 ps at SS, 10.2 ps at TT, 5.5 ps at FF
   tbn: failing endpoints 0 setup and 0 hold, pins over the limit 0 slew and 0 capacitance

The sign-off command on these views (signoff 1.6d, ``--record``) started
at 22:42 and had not ended when the working session ended. It had passed 25
checks by then:

.. code-block:: text

   PASS  lock, design, size, structure, bench, coverage, equiv, gatesim, placement,
         drc, mutants, crossings (9 of 9), grid, power, rtl (7 of 7), lvs,
         electrical (13 of 13), parasitics, slack (45 of 45), corners, exceptions,
         constrained, clocks, sdc, macros

Setup at SS is +15.6 ps (``u_binner/u_search/corner_far[17]``), and hold
+3.2 ps at worst (shift mode at FF, ``u_regs/pin_released``; +5.5 ps in
functional mode at FF). The cells draw 31.0 mW of Liberty power at TT with
the workload's activity and the macros 12.9 mW, 43.9 mW in all before the
command adds the macros' full-rate figures. Routing, ir and the goals were
still running, so ``runs/signoff.csv`` was not written by this run and keeps
run 19's figures.

A run of those three alone on the same final views (``signoff run --only
routing,ir,goals`` in the copy of the own checks) read:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.3416 % (at most 3), 37.4 mV at delaybuf_162_gpu_clk (166.968, 89.91) [open: tool: ...]
         fail drop/VSS: 5.5179 % (at most 3), 38.6 mV at clkbuf_0_u_reorder/output_clk (171.72, 90.18) [open: tool: ...]

Its routing check had written router markers into the reports of two tiles
(71 in tile 17) when the session ended, with more tiles to go. Those reports
are the check's working files, not its result, as the next section shows.

Routing check
-------------

The routing check runs the router's checker on the final database in five
strips, once with a grid of 17 um tiles and once with 21.3 um tiles, and
writes each strip's markers to a report of its own before it judges them.
Run to its end on the same final views (``signoff run --only routing``,
15 minutes with four jobs), it passed every item and failed only on the
pending row that the second pass had left:

.. code-block:: text

   FAIL  routing      7 of 8 items passed, 911 s
           fail pending/*: nothing fails under the pending row tbn:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Its items read 0 violations, 0 of 159,434 signal nets open, 0 shorts and no
net above M7, with 1,130,793 um of signal wire. The markers of the two tile
sizes never lie at the same place: over the five strips the 17 um reports
hold 227 markers in 167 boxes and the 21.3 um reports 48 in 35 boxes, and
no box is in both. The same checker (``drt::check_drc``) on the first
strip of the ECO's database and of the final database, with the 17 um grid,
gives the same 71 markers in both, so no stage after the ECO's routing
changes a wire. With the database's own routing grid (0.57 um) it gives 95
markers there and with the 21.3 um grid 1, none at a place of the 17 um
set. The probe was, for each database and grid:

.. code-block:: tcl

   read_db build/flow/eco.odb
   set grid [[ord::get_db_block] getGCellGrid]
   $grid resetGrid
   $grid addGridPatternX 0 113 2428
   $grid addGridPatternY 0 72 2428
   drt::check_drc -box {-1000000000 -1000000000 63945 1000000000} -output_file eco17.rpt

Their places move with the checker's grid, so they come from its
tiling and not from the wires, and the command counts none of them (its
help on routing says that a bare ``drt::check_drc`` reports false markers
at its tiles' edges and that the check leaves them out). The flow and the
layout stay as they are, and the row ``tbn:routing`` is removed from
``signoff/pending``.

Record sign-off
---------------

``make signoff SIGNOFF_ARGS=--record`` then ran again on the same final
views at commit ece7f24, whose stage inputs equal 65bbb3d's (every stage's
checksum matched, so make rebuilt nothing). The sign-off command took 85
minutes with eight jobs and the own checks 16 more:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, placement, equiv, grid,
         gatesim, drc, mutants, lvs, rtl, power, electrical, parasitics,
         slack (45 of 45), corners, crossings, exceptions, constrained, clocks,
         sdc, macros, routing (7 of 7), goals (6 of 6)
   OPEN  ir           0 of 2 items passed, 2957 s
           fail drop/VDD: 5.3416 % (at most 3), 37.4 mV at delaybuf_162_gpu_clk (166.968, 89.91) [open: tool: ...]
           fail drop/VSS: 5.5179 % (at most 3), 38.6 mV at clkbuf_0_u_reorder/output_clk (171.72, 90.18) [open: tool: ...]
   SIGNOFF OPEN tbn (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: command SIGNOFF OPEN, own checks 6 passed, 4 failed

It wrote ``runs/signoff.csv``: setup +15.6 ps, hold +3.2 ps, 73.06 mW of
power (43.86 mW of Liberty power and the macros' 29.20 mW full-rate figure
added), 1,130,793 um of signal wire and 21,466.5 um2 of cells. The ir check
reads what it read in the second pass and still adds each macro's full-rate
figure to its Liberty power (row ``tbn:ir``).

The project's own checks
------------------------

The own checks ran first by ``make own-checks`` in a second copy of the
build folder while the second pass ran, and again inside the record
sign-off's ``make signoff``, on the same final database and GDS, with the
same results:

.. code-block:: text

   own-checks: PASS scan_shift: scan_shift: 16 of 16 chains pass
   own-checks: PASS reset4: reset4: PASS
   own-checks: FAIL floorplan: check_floorplan: 20 passed, 1 failed
   own-checks: FAIL handoff_lef: check_floorplan: 29 passed, 1 failed
   own-checks: PASS slvt_share: slvt_share: PASS 27037 of 157763 cells SLVT, 17.1%, limit 35.0%
   own-checks: PASS grid_track_share: grid_track_share: 2 passed, 0 failed
   own-checks: FAIL ir: ir_check: 0 passed, 2 failed
   own-checks: PASS gds_layers: gds_layers: PASS no shape above M7
   own-checks: FAIL clock_tree: clock_tree: 4 passed, 2 failed
   own-checks: PASS clock_gating: clock_gating: PASS 19 of 16691 flops on free-running clocks, 0 failures
   own-checks: 6 passed, 4 failed

Both floorplan failures are utilization, 62.8% of the core against 62%
(run 19: 64.9%). The own IR solve read 4.72% on VDD and 4.86% on VSS
(run 19: 5.11% and 5.30%) with the cells at 31.06 mW under the workload;
its power step splits them into 8.87 mW of clock, 7.48 of sequential and
14.70 of combinational cells, with 12.82 mW of macro Liberty power that the
solve replaces by the 29.20 mW full-rate figure (``runs/ir_closure.rst``,
the fourth attempt). The clock tree at SS:

.. code-block:: text

   clock_tree_check: func slow gpu_clk registers from 355.1 to 416.1 ps, mean 389.7 ps
   clock_tree_check: func slow gpu_clk macros from 372.7 to 419.7 ps, mean 396.2 ps
   clock_tree_check: FAIL func slow gpu_clk skew 64.6 ps, from u_project/u_window_x/s2_special_result[30]$_DFF_P_/CLK
                     to u_binner/g_bank[1].u_bank/g_macro[2].u_table/u_macro/rclk, target 45.0 ps
   clock_tree_check: FAIL func slow gpu_clk insertion 389.7 ps (mean), latest 419.7 ps at
                     u_binner/g_bank[1].u_bank/g_macro[2].u_table/u_macro/rclk, target 380.0 ps

At TT (43.1 and 291.6 ps) and FF (35.1 and 235.4 ps) both targets hold. The
tree stage read 40.3 ps of skew on placement parasitics; the routed skew
comes from the macros' clocks, which hang on the register tree after it,
and from the projection unit's earliest registers. ``make handoff`` wrote
17 views from the same final database in a third copy of the build folder,
and the stand-alone SDCs read within 1 ps of the source constraints in both
modes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (release 1.0's RTL)
     - run 23 (release 1.1)
   * - synthesized cells
     - 149,419
     - 142,247
   * - final utilization
     - 64.9%
     - 62.8%
   * - setup at SS, sign-off
     - +4.7 ps
     - +15.6 ps
   * - hold, sign-off
     - +2.1 ps
     - +3.2 ps
   * - cell power under the workload, own solve
     - 33.75 mW
     - 31.06 mW
   * - own IR solve, VDD and VSS
     - 5.11% and 5.30%
     - 4.72% and 4.86%
   * - clock tree at SS, skew and mean insertion
     - 65.8 and 386.5 ps
     - 64.6 and 389.7 ps
   * - detailed routings, flow time to the final database
     - three, about 6.5 hours
     - two, 4 hours 2 minutes

``make negatives`` ran after the record sign-off on the same final
database and abstract. Its first run stopped at the IR script, which
missed 2 of 9 bad inputs for reasons of its own making: the expected line of
``no_east_pins`` named 36 west pins of an earlier grid where this one has
37, and ``short_power`` linked the finished run's bench folder, whose bench
the check rebuilt because the checkout is newer than the binary, so the
workload ran again and refilled the shortened power file. With the
script mended (the count left out of the expected line, the binary copied
into each case), the second run read:

.. code-block:: text

   negative: 4 of 4 bad inputs caught                                  (scan shift)
   negative: PASS, the missing reset was caught                        (four-state reset)
   negative: 9 of 9 bad inputs caught, and the good input passes at a 10% limit
   gds_layers_negative: PASS 9 of 9 inputs judged as expected
   negative: 8 of 8 bad inputs caught                                  (clock tree)
   negative: 4 of 4 bad lists caught                                   (free-running flops)
   negative: FAIL, 1 of 5 abstracts judged wrongly                     (floorplan and abstract)

The floorplan script catches its four bad abstracts, but expects the
unchanged abstract to pass every item, and the final database fails
utilization (62.8%), so that good input fails too. It stays a listed miss
until utilization is met.
