Clock tree and its balancing
============================

Run 7 builds the clock tree on the placed database of run 5 with BUFx12f at
the root, BUFx4 to BUFx12f below, leaf clusters of 24 sinks within 40 um,
and M5 wire.

The builder puts the 147 clock gates, and the macros, on a tree of their own
and balances it against the free registers only as a whole. It inserted
seven delay buffers at the root of the register tree, and the groups of
registers below one clock gate then arrived anywhere from 336 to 475 ps at
SS, against 407 ps for the free registers, which themselves spread from 357
to 495 ps:

.. code-block:: text

   [INFO CTS-0011]  Clock net "gpu_clk" for macros has 147 sinks.
   [INFO CTS-0011]  Clock net "gpu_clk_regs" for registers has 3483 sinks.
   Clock gpu_clk
    488.80 source latency u_binner/g_bank[3].u_bank/update_valid$_SDFF_PP0_/CLK ^
   -227.98 target latency u_binner/g_bank[3].u_bank/u_write_gate/u_icg/CLK ^

Two tries with the builder's own settings (default clustering, and clusters
of 12 within 20 um) left the spread of the group means at 28.6 and 27.8 ps
against 31.1 ps, so the cause is the balancing between the two trees, not
the clustering.

The clock tree stage therefore balances the tree itself
(``flow/clock_balance.tcl``). Each sink belongs to a group: the registers
below one clock gate, the sinks of one leaf buffer, or the sinks that sit
directly on a net that also drives the tree below it. Every group that
arrives earlier than the 85th percentile of all sinks by more than 12 ps is
delayed by BUFx4 buffers in front of its gate or leaf buffer, or by a BUFx8
of its own followed by BUFx4 buffers. A second pass corrects the estimate of
18 ps a buffer. Four earlier versions were dropped:

* Moving late groups up to an earlier net of the tree loaded the upper nets,
  which the builder sizes for a fanout of two, and every group below them
  became later. The free registers' mean went from 408 to 462 and then
  489 ps, and the late tail grew.
* Delaying a leaf buffer that also drives lower buffers delayed everything
  below it twice, and left hold misses of -166 ps. Such sinks now get a
  driver of their own.
* Hanging a macro's clock pins straight on the nearest free leaf made that
  leaf 200 ps late, because each macro clock pin is 25 fF.
* Giving each macro a BUFx8 driven from the net above the nearest free leaf,
  with a column buffer for each column of macros, looked balanced with
  placement parasitics (500 to 514 ps), but with global routing the
  tile-table macros arrived at 700 to 725 ps. The level-four nets that fed
  them run across the binner, and their far ends are 270 ps behind their
  drivers. The builder's own macro branch arrives early, and the balancing
  only adds delay, so the macros stay on it.

==========================================  ==========  ============
Figure (SS, placement parasitics)           Builder     Balanced
==========================================  ==========  ============
spread of the group means (s.d.)            31.1 ps     14.9 ps
register clock arrival, min to max          330-607 ps  421-586 ps
balancing buffers                           0           255
==========================================  ==========  ============

The spread figures are from the balanced tree with the macros on buffers of
their own; the final tree, with the macros on the builder's branch, needed
255 buffers in two passes.

Repair after the tree (``flow/cts_repair.tcl``) reads the constraints with
the tree built, so that the port budgets count from the mean arrival, and
loads SS and FF. It repairs setup with a 10 ps margin on 30% of the failing
endpoints:

.. code-block:: text

       final |      28 |     541 |      105 |      0 |    67 |    +0.1% |    2.243 |    -7513.8 |        0.0 |      2 | u_binner/heap_base\[18\]$_DFF_P_/

Hold is repaired after global routing. The wires that global routing
reports are much longer than the placement estimate on this block, and a
hold repair on placement parasitics inserted 2,120 to 3,641 buffers that
the later setup repair then had to work around.

Balance target at the closure size
----------------------------------

The closure RTL has about 16,600 register and macro clock pins, and its tree
came out above the 365 ps insertion target of the plan, which was taken from
run 9's tree. Two trials on run 13's placed database changed only the
balance target and the reach of the feeds, with the tree stage alone (SS,
placement parasitics, gpu_clk):

.. list-table::
   :header-rows: 1

   * - balance target
     - feed reach, feeds a buffer
     - late groups fed, left late
     - skew (ps)
     - insertion, mean (ps)
   * - 90% point (the flow's setting, run 13)
     - 40 um, 1
     - 22, 0
     - 42.2
     - 400.1
   * - 75% point
     - 40 um, 1
     - 53, 18
     - 96.7
     - 359.5
   * - 80% point
     - 80 um, 2
     - 64, 0
     - 43.9
     - 366.7

A lower target brings the insertion down only where every late group can be
fed from an earlier net, and the groups left late set the skew. With twice
the reach, the 80% point took 33 ps off the insertion at about the same skew,
but it still misses both targets, so the flow keeps its setting. Run 14's
tree stage gave 50.4 ps of skew and 388.3 ps of insertion.

Release 1.1 on its final layout
-------------------------------

Run 23's tree stage, with 67 gates copied beside their register groups, read
40.3 ps of skew and 410.3 ps of mean insertion at SS on placement
parasitics. On the final database the project's check reads 64.6 ps of skew
and 389.7 ps of mean insertion at SS, against 45 and 380 ps, and passes both
at TT (43.1 and 291.6 ps) and FF (35.1 and 235.4 ps). The latest pins are the
tile-table macros' read and write clocks, up to 419.7 ps, which hang on the
register tree after it is built, and the earliest the projection unit's
special-result registers at 355.1 ps. The clock-path slew passes at every
corner in both modes (55.2 ps at worst against 60 ps).
