Run 17: threshold swaps on the clock and a shift-mode hold stage
================================================================

Run 17 takes run 16's build folder up to the repair stage's database and
runs the swap stage again, a new stage for shift-mode hold, the fill and the
sign-off command. Every stage up to the repair stage kept its stamp, so its
database is run 16's (the RTL of commit ea88501 and the flow of commit
997eb9b up to that stage). The swap stage of commit a354bc4 and the new
stage ``flow/route_shift.tcl`` ran on a copy of that folder in the main
checkout; ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` then
ran in a fresh clone of commit 9624f46 on the same folder, where nothing
before the fill ran again. No cell moved and no wire changed after the
repair stage, so the layout pictures drawn from run 17's final database are
byte for byte run 16's.

Cause
-----

Run 16 ended with setup at -23.7 ps on 15 start-search endpoints and with
one shift-mode hold miss (-2.0 ps at FF, ``fab_rst_n`` to
``u_regs/pin_released``).

On run 16's worst path every data cell and the launch register were
already SL, and the capture register's clock arrived 65.8 ps before the
launch register's. The search's clock tree splits below its clock gate into
two halves, and the launch register's half was the later one: the launch
leaf (``clkbuf_leaf_87``, 16 sinks) took 52.9 ps and its branch 37.2 ps,
against 37.2 and 30.7 ps on the capture side. Every register on that leaf
had at least 28 ps of setup slack into it and 10.5 ps of hold slack out of
it. The next-worst launch registers of the same endpoints (``rising[1]``,
``rising[5]``) stayed L, since the swap stage looked only at the worst path
into each endpoint. The L and SL buffers of one size share their outline
and pins, so a clock buffer's threshold can change without a new wire.

The shift-mode miss comes from the input budget of that mode, in which the
reset pins arrive with the other ports at the mean clock arrival. The
flow's own view keeps the reset pins' hold relation only to the
synchronizers, so no stage had timed it.

Fix
---

The swap stage (``flow/route_swap.tcl``) now also swaps:

* the capture register of each failing path, whose SL setup time is the
  shorter, under the same hold test as the launch register;
* the launch register and the worst path of every register with an output
  pin under the 3 ps margin, and not only of the worst path into each
  endpoint;
* in clock rounds after the data-path rounds, the L clock buffer nearest
  the launch register that the capture register's clock does not pass. A
  set of such swaps stays only where setup TNS improves, WNS does not fall
  and hold keeps 2 ps (or its value before) at every corner; where a set
  fails, each buffer is tried alone.

The new stage ``flow/route_shift.tcl`` reads the swap stage's database
with the shift-mode constraints and swaps the capture register of each hold
miss and the L clock buffer nearest it that the launch clock does not pass,
in rounds that stay only where the worst hold improves.

.. list-table:: Swap stage on run 16's repair-stage database (flow's view, SS)
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold at FF
   * - before the swaps
     - -39.0 ps
     - -897.2 ps
     - 100
     - +4.6 ps
   * - data-path round 1 (545 cells)
     - -19.9 ps
     - -138.8 ps
     - 14
     - +3.8 ps
   * - clock round 1 (2 leaf buffers)
     - -11.2 ps
     - -45.0 ps
     - 
     - +3.8 ps
   * - clock round 2 (1 leaf, 1 branch buffer)
     - -4.1 ps
     - -5.8 ps
     - 3
     - +2.4 ps
   * - clock round 3 (``clkbuf_1_1_0`` of the search tree), undone
     - -5.5 ps
     - -12.4 ps
     - 5
     - +2.5 ps

Data-path rounds 2 to 7 swapped two to six cells each and moved neither
WNS nor TNS. The second pass swapped nothing. In all 567 cells changed
threshold (160 of them registers and 4 of them clock buffers), all from L to
SL, against 369 in run 16.

.. code-block:: text

   tbn: clock round 2, 2 buffers: setup WNS -11.2 to -4.1 ps, TNS -45.0 to -5.8 ps, hold at FF 3.8 to 2.4 ps, kept
   tbn: 4 clock buffers swapped to SL: clkbuf_leaf_87_u_binner\/u_search\/search_clk clkbuf_leaf_37_u_binner\/u_search\/search_clk clkbuf_3_4_0_u_binner\/u_search\/search_clk clkbuf_3_3_0_u_binner\/u_search\/search_clk

The shift stage, in the shift mode at FF:

.. code-block:: text

   tbn: shift mode before the swaps
   tbn: hold WNS 13.4 ps at SS, 6.8 ps at TT, -1.4 ps at FF
   tbn: round 1 swapped 2 cells (u_regs/pin_released$_DFF_P_ clkbuf_2_3__f_fab_clk_regs): worst hold -1.4 to 0.1 ps, kept
   tbn: round 2 swapped 1 cells (clock_balance_1_05239): worst hold 0.1 to 1.6 ps, kept
   tbn: round 3 swapped 1 cells (clkbuf_0_fab_clk_regs): worst hold 1.6 to 2.4 ps, kept

A check of the sign-off command's slack group alone on these final views
(``signoff run --only slack``, 21 minutes) read setup -4.11 ps on 3
endpoints and hold +1.86 ps, so the hold row was removed from
``signoff/pending`` before the record run.

What is left of setup
---------------------

The three misses start at ``u_binner/u_search/rising[0]``. On the worst
path (to ``corner_far[202]``) every data cell, both registers and every
clock buffer that only the launch register's clock passes are SL. The last
candidate, the search tree's second-level buffer ``clkbuf_1_1_0`` above the
launch half, makes the paths into that half from the other half longer
(-5.5 ps on 5 endpoints), and the stage undoes it. A trial on run 17's
swap database that kept that swap and ran the clock rounds once more (three
more clock buffers) read -1.7 ps on 2 endpoints, with hold at FF +2.5 ps,
so threshold swaps cannot close these paths. The cause is in the logic: a copy of the quadrant choice for each
edge, kept apart in synthesis (``runs/run16.rst``), is not tried.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the fresh clone of commit 9624f46
ran the sign-off command on run 17's final views and ended:

.. code-block:: text

   SIGNOFF OPEN tbn (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it recorded are in ``runs/signoff.csv``: setup -4.11 ps, hold
+1.86 ps, 74,888 timed endpoints, 22,375 um2 of cells, 1,200,050 um of wire
(run 16's), 75.77 mW at TT. What stays open:

* ``slack``: setup at SS in func, -4.11 ps on 3 of 37,284 endpoints,
  ``u_binner/u_search/rising[0]`` to ``corner_far[202]``, TNS -5.8 ps.
  Hold passes in both modes at every corner.
* ``ir``: 5.588% on VDD (at ``u_setup/_08882_``) and 5.722% on VSS (at
  ``clkbuf_1_1_0_gpu_clk``) against 3%, tried again as the 'tool:' row
  asks. The check still adds each macro's full-rate figure to its Liberty
  power: ``ir/VDD.tcl`` gives the tile-table macro
  ``u_binner/g_bank[0].u_bank/g_macro[0].u_table/u_macro`` 1.826 mW, its
  0.626 mW of Liberty power and 1.2 mW of full-rate figure.

Own checks
----------

``make signoff`` then ran the project's own checks on the same views and
ended ``signoff: command SIGNOFF OPEN, own checks 5 passed, 4 failed``, with
the figures of run 16 but for the SLVT share:

.. list-table:: Own checks on run 17's final views
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 of 16 chains
   * - four-state reset
     - pass
   * - floorplan, and the same on the hand-off abstract
     - fail on utilization alone: 64.6% of the core against 62%
   * - SLVT share
     - pass, 29,460 of 167,421 cells (17.6%) against 35% (run 16: 17.5%)
   * - grid track share
     - pass
   * - static IR drop, own solve
     - fail: 35.1 mV (5.01%) on VDD and 36.7 mV (5.24%) on VSS against
       21 mV, cells 33.86 mW and macros 29.20 mW
   * - layers in the GDS
     - pass, no shape above M7
   * - clock tree, SS
     - fail: gpu_clk skew 71.6 ps (40), insertion 381.1 ps (365), slew
       93.0 ps at ``clkbuf_leaf_12_u_setup/triangle_clk/A`` (60); fab_clk
       passes
   * - clock tree, TT and FF
     - skew 57.0 and 47.7 ps and the same pin's slew fail; insertion passes

The shift stage's swaps brought the earliest fab_clk register clock from
249.3 to 241.2 ps at SS, so fab_clk's skew, which has no target, went from
27.0 to 35.1 ps.

The four clock buffers of the swap stage are inside the search's gated tree,
away from the gpu_clk tree's earliest and latest pins, so the skew stayed at
71.6 ps and the mean insertion moved from 381.3 to 381.1 ps.

Hand-off views
--------------

``make handoff`` wrote all 16 views from run 17's final database, each mode
and corner in a session of its own. The stand-alone SDCs read within 1 ps of
the source constraints' worst setup and hold slack in both modes. The model
sessions read:

.. code-block:: text

   tbn: func SS worst setup slack -4.11 ps
   tbn: func FF worst hold slack 2.44 ps
   tbn: shift FF worst hold slack 1.63 ps

Not checked
-----------

The shift stage times only the shift mode. Its four swaps bring the clocks
of the fab_clk registers below those buffers earlier, and the functional
mode was checked on the final views by the sign-off command (hold +1.86 ps at worst in either mode)
and by the hand-off model sessions, not by the stage.
