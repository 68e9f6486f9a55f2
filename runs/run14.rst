Run 14: the timing changes through the clock tree
=================================================

Run 14 builds the RTL of commit ea88501 from an empty build folder: the
closure RTL with the timing changes that runs 10 and 13 called for
(:doc:`run10`), the table clear limited to the fill counts, the copied
last-column and edge-count registers, and global routing by resistance. The
outline is the frozen one.

.. list-table:: Run 14 stage by stage (SS, gpu_clk)
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 149,135 cells, 27,426 um2
   * - floorplan
     - start utilization 59.6% (18,895 um2 of cells, 1,255 um2 of scan, 8,708 um2 of macros)
   * - placement repair, ideal clocks
     - -4.6 ps, TNS -4.6 ps
   * - clock tree, placement parasitics
     - skew 50.4 ps, insertion 388.3 ps (mean), register and macro pins at 369.8 to 420.2 ps
   * - repair after the tree
     - setup +5.6 ps, hold +3.6 ps, TNS 0, 31,006 um2
   * - global routing, layers by resistance
     - no overflow, 36.4% of the resources, 1,499,272 um of wire; setup -41.1 ps before the repair
   * - repair on the global routes
     - setup -8.8 ps, TNS -14.8 ps; hold -17.4 ps, which the ECO repairs on the routed wires

Before the tree's repair the worst paths were the binner setup's clock-gate
enable (-86.3 ps), the second step to the tile-table read enables (-72.6 ps)
and walker selects into the edge values (-62.4 ps); the repair met them all.
The two paths that the copied registers were made for read -31.7 ps (last
column, from -87.1 in run 13) and no longer appeared (edge count, from
-81.1).

The clock tree misses its targets (40 ps of skew and 365 ps of insertion);
:doc:`clock_tree` has the trials on the balance target.

Detailed routing started from this database, since the routes had no
overflow and setup was within 9 ps. It took 51 minutes at 12 threads and
22.5 GB, and its markers fell from 71,131 after the first pass to one
after the twentieth:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:ahb_hrdata[4]
       bbox = (103.6600, 0.5630) - (103.7280, 0.5720) on Layer M5

The marker lies at the pin of ``ahb_hrdata[4]`` on the south edge. The routed
ECO routes again the nets that it changes, and the repair after it routes
every net again, so the router's check in sign-off judges what is left after
both.

Routed ECO
----------

The ECO extracted the routed wires and read, before its repairs:

.. code-block:: text

   worst slack max -57.50
   worst slack min -17.00
   tns max -6315.22
   tbn: hold violators 146, setup violators 377
   tbn: clock-pin slew 50.7 ps at u_control/configuration[114]$_DFF_P_/CLK, 0 pins over 55 ps

Setup on the routed wires is 49 ps worse than the global routes' estimate
(-8.8 ps). The ECO's repairs changed 5,079 nets, routed them again and read,
on its own extraction:

.. code-block:: text

   tbn: after the ECO
   worst slack max -24.94
   worst slack min -0.07
   tns max -351.42
   tbn: hold violators 1, setup violators 48
   tbn: clock-pin slew 44.4 ps at u_control/configuration[114]$_DFF_P_/CLK, 0 pins over 55 ps

Its routing left two markers.

Repair on the routed wires
--------------------------

The repair stage (``flow/route_repair.tcl``, commit df8b4cd) continued from
``eco.odb`` in run 14's build folder, whose stamped inputs were unchanged
since ea88501. On the ECO's extraction it read -24.9 ps setup (48
endpoints), -0.1 ps hold at FF (1) and 20 pins over the slew limit. Its one
round added 120 cells, resized 13, swapped the threshold of 26 and changed
250 nets, then routed every net again: 80.9 minutes at 8 threads and
28.6 GB at the peak, with two router markers left (Metal spacing between
``VSS`` and the south pins ``ahb_hrdata[4]`` and ``ahb_hwrite`` on M5), so
the stage stopped after that round:

.. code-block:: text

   tbn: after round 1
   tbn: setup at SS WNS -25.3 ps TNS -898.6 ps
   tbn: hold WNS 7.6 ps at SS, 3.7 ps at TT, -1.9 ps at FF
   tbn: failing endpoints 105 setup and 2 hold, pins over the limit 1 slew and 0 capacitance

Laying every wire again moved the slack of the long search paths by tens of
ps: all 105 failing endpoints are registers of ``u_binner/u_search``
(``base``, ``corner_near``, ``corner_far``), most of them from
``u_binner/u_search/rising[0]`` through 25 cells and a fanout tree of
buffers at the end. The round's own repair, on placement estimates of the
changed nets, could not see that.

Threshold swaps
---------------

Since no further round of full routing fits, the threshold swaps of
``flow/route_swap.tcl`` (commit 49bbaa9) were written as a stage of their
own: L to SL on the cells of paths that miss setup, which needs no cell to
move and no wire to change. In six rounds it swapped 535 cells:

.. code-block:: text

   tbn: before the swaps
   tbn: setup at SS WNS -25.3 ps TNS -898.6 ps
   tbn: after round 1
   tbn: setup at SS WNS -10.0 ps TNS -50.1 ps
   tbn: after round 6
   tbn: setup at SS WNS -4.9 ps TNS -4.9 ps
   tbn: hold WNS 7.6 ps at SS, 3.7 ps at TT, -1.9 ps at FF
   tbn: failing endpoints 1 setup and 2 hold, pins over the limit 1 slew and 0 capacitance

What is left needs a cell or a wire changed: the setup path
(``u_binner/u_search/base[1]`` to ``u_binner/g_edge[0].u_edge/value[40]``)
is SL from end to end, the two hold paths at FF run from the port
``ahb_hwdata[0]`` through L buffers into ``u_regs/g_float[0]`` and
``g_float[3].u_shadow/value[0]``, and the pin over the slew limit
(``u_clipper/u_queue/_4118_/B``, 325.7 ps against 320 at SS) is driven by an
SL ``NOR2x1`` over a long wire.

Sign-off of the repair stage's database
---------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off command (signoff
1.6d) on the final views of the repair stage's database, before the swap
stage existed:

.. code-block:: text

   SIGNOFF FAIL tbn (not signed off): 19 passed; failed: equiv, structure, routing, drc, lvs; open: rtl, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it recorded are in ``runs/signoff.csv``. The goals, the bench,
coverage, mutants, gate-level simulation, crossings, grid, power,
parasitics, clocks, constraints and corners passed. The failures have three
causes, two of them faults of the flow that no earlier run had reached:

* The macros' clocks. The closure RTL gates each macro's clock with its own
  clock gate (the power attempt on IR). The clock tree stage takes the
  macros' clock pins off before the tree is built and then hangs each on a
  buffer fed from the tree above every gate, as it did for run 9's ungated
  macros, so the 36 macro clock pins ran free in the layout. The
  equivalence and rtl checks found all 36 (``equiv``: 36 of 2,764 macro
  inputs differ from the synthesized netlist; ``rtl``: the same 36, and 233
  of 17,368 registers undecided behind them). The fix (commit 9a5e451)
  hangs each macro buffer on its gate's output and feeds the gate from the
  tree; on run 14's placed database the tree stage then gave 47.8 ps of
  skew and 388.3 ps of insertion, with all 36 pins behind their gates.
* The wires of the saved database. The repair stage saved its database after
  extracting, and extraction orders each net's wire into one path and drops
  the router's minimum-area patches: the DEF of the saved database held 437
  rectangles (the via definitions among them), where that of ``eco.odb``
  held 280,063. The routing check then read 29,579 minimum-area
  markers on M2 (35,663 on M2 to M6) and 600 corner-spacing markers, the GDS
  lost 300 wires, vias or pins of the database (``lvs`` and ``drc``:
  ``gds/wires``), and the deck read 35,248 V1 cuts without their M2 end-cap
  (V1.M2.EN.2) in 101 of the die's 504 windows. The sign-off command's own
  note names the cause. The fix (commit 9a5e451) saves the database after
  each round's routing and before its extraction.
* What the repair left: setup -25.3 ps on 105 endpoints (``slack``), hold
  -1.5 ps at FF in shift mode from ``fab_rst_n`` to ``u_regs/pin_released``
  (one endpoint), one pin at 325.7 ps against 320 (``electrical``), the two
  router markers at the south pins (each pin stood 68 nm from the end of a
  120 nm VSS strap on M5, where M5's spacing table asks 72 nm next to
  metal wider than 25 nm; the floorplan keeps every pin clear by that since
  commit 76d360e), and the drop (``ir``: 10.31% on VDD and
  10.53% on VSS, a 'tool:' row, since the check counts each macro twice).
  The ``structure`` check named the allowance of a constant ``lw_strb``,
  which the closure RTL drives from its records; the allowance is removed
  (commit 49bbaa9).

The project's own checks ran after it, on the final views of the swap
stage's database (``make signoff`` rebuilt the finish and the GDS from it):

.. list-table:: Own checks on run 14's final views
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 of 16 chains
   * - four-state reset
     - pass
   * - floorplan, and the same on the hand-off abstract
     - fail on utilization alone: 64.9% of the core against 62% (20 of 21
       and 29 of 30 items pass, the abstract's pin order, edges, supply
       pins and obstructions among them)
   * - SLVT share
     - pass, 16.7% of the cells against 35%
   * - grid track share
     - pass
   * - static IR drop, own solve
     - fail: 37.1 mV (5.30%) on VDD and 37.4 mV (5.35%) on VSS against
       21 mV, cells 33.9 mW and macros 29.2 mW at full rate
   * - layers in the GDS
     - pass, no shape above M7
   * - clock tree, SS
     - fail: gpu_clk skew 67.7 ps (40), insertion 372.7 ps (365), slew
       62.7 ps on two pins (60); fab_clk passes. The check also reported
       the 36 macro clock-gate outputs as clock nets without parasitics,
       since they drove nothing
   * - clock tree, TT and FF
     - skew 53.6 and 44.5 ps fail; insertion 279.2 and 225.6 ps and slew
       pass

Run 14 is not signed off, and its database cannot be: its macro clocks and
its wires differ from what the RTL and the router gave.

Hand-off views
--------------

``make handoff`` (commit 3ce9653) wrote all 16 views from run 14's final
database, the first hand-off on the frozen outline: GDS, abstract, both
netlists, parasitics, and the Liberty models of both modes at SS, TT and
FF, each corner in a session of its own, with the stand-alone SDCs. Each
model's session read the worst slack of its mode and corner:

.. code-block:: text

   tbn: func SS worst setup slack -4.94 ps
   tbn: func FF worst hold slack 0.11 ps
   tbn: shift FF worst hold slack -1.96 ps
   handoff_sdc_compare: PASS func slow, worst setup and hold slack within 1 ps
   handoff_sdc_compare: PASS shift slow, worst setup and hold slack within 1 ps

The views are not for integration, since the database is not signed off.

Pictures
--------

``runs/layout.png`` (the README's picture, ``make picture-readme``) and
``runs/routed.png`` (``make picture-routed``) are drawn from run 14's final
database, the swap stage's.

Run 15: the fixes from run 14's placed database
-----------------------------------------------

Run 15 ran the flow of commit e8b90cd (the fixes, on a branch later taken
into main as 9a5e451 to 2b7b692) from a copy of run 14's build folder up to
detailed placement, whose stamped inputs are unchanged. Its tree stage hung
all 36 macro clock pins behind their own gates, each gate fed from the tree
by a BUFx12f beside it, and gave 47.8 ps of skew and 388.3 ps of insertion
at SS on placement parasitics (run 14: 50.4 and 388.3 ps). After the tree's
repair setup read +4.8 ps and hold +1.5 ps; global routing had no overflow
(36.3% of the resources, 1,495,628 um of wire), and after its repair setup
read +2.0 ps with no failing endpoint and hold -5.2 ps, which the routed
ECO repairs (run 14: -8.8 ps and -17.4 ps). Run 15 was stopped at the start
of detailed routing, so that run 16 could build the same flow from an empty
build folder for the release record. Run 16 started at commit 2b7b692 and
was restarted from an empty folder at 76d360e ten minutes later, once the
cause of the two router markers was found, since the pin clearance changes
the floorplan.

Run 16
------

Run 16, the present RTL and flow from an empty build folder, has a record of its own (:doc:`run16`).
