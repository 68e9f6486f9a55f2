Static IR drop: how it is counted, and four attempts
====================================================

Run 9's ir check read 11.29% (79 mV) on VDD against 3%. Its report counts
each macro twice: ``power_mw`` is 139.069 mW, of which 109.869 mW is Liberty
power (95.148 internal, 11.693 switching, 3.028 leakage) and 29.200 mW is the
sum of ``[power.macro_mw]``, and the script of the solve gives each macro its
Liberty power plus its full-rate figure:

.. code-block:: text

   instance                                                Liberty     solve
   u_binner/g_bank[0].u_bank/g_macro[0].u_table/u_macro    4.441 mW    5.641 mW
   u_reorder/g_macro[0].u_sram/u_macro                     2.281 mW    4.081 mW
   u_vertex_buffer/g_bank[0].u_bank/u_macro                2.285 mW    5.485 mW

A solve with that count reproduced the command's 79.0 mV at the same node.
The project's own solve, ``scripts/ir_check.tcl`` (``make own-ir``), gives
each macro its full-rate figure alone and each cell the power of the
workload's activity (98.3% of pins annotated, 29.78 mW against the
command's 29.73 mW), with supply only at the east and west M6 strap ends. On
run 9's final layout it reads 37.7 mV (5.39%) on VDD and 36.5 mV (5.22%) on
VSS. The ``ir`` pending row carries the command's count as its cause, and the
own solve stands in. ``tests/ir/negative.sh`` caught 9 of 9 bad inputs.

Where the drop is
-----------------

The drop is a broad east-west profile, 35 to 38 mV from x 140 to 180 um and
nearly flat in y, worst in the reorder channel at (174.96, 103.95). Scaling
one layer's resistance at a time on the final layout (VDD, 37.7 mV):

==============================  ==========
change                          VDD drop
==============================  ==========
M6 x 0.5                        22.8 mV
M4 x 0.5                        34.6 mV
M2 x 0.1                        29.3 mV
V2 to V6 at zero, one at a time 37.2 to 37.7 mV
macros alone                    16.2 mV
cells at half power             26.1 mV
==============================  ==========

M6, at its track cap, carries most of the current, the vias do not limit
it, and each mW of cell power costs about 0.72 mV, so 3% needs under about
7 mW of cell power.

Attempts
--------

===========================================  ===============  ===============
attempt                                      before           after
===========================================  ===============  ===============
grid: M4 straps 0.312 um at 3.24 um          37.7 / 36.5 mV   35.8 / 34.6 mV
(29.6% of M4 tracks in the cell regions),
own solve on run 9's placement, VDD / VSS
floorplan: reorder pair 20 um east,          30.3 mV          30.3 mV
estimate at placement
floorplan: and a density band of 50% over    30.3 mV          27.6 mV, with
x 120 to 180 um                                               the band empty
power: macro clocks gated when not           79 mV by the     about 40.7 mV by
accessed (closure RTL)                       command          the command, own
                                                              solve unchanged
power: every pipeline stage and unit state   35.8 / 37.1 mV   33.0 / 34.0 mV
clock-gated (release 1.1), own solve on      (run 19)         (run 23)
the final layout, VDD / VSS
===========================================  ===============  ===============

M7 and M5 run north to south, so only M2, M4 and M6 carry east-west current,
and M4 is the only one with tracks left. M4 cannot cross the macro channels,
whose edges are filled with macro pins every 0.144 um. Global routing before
the tree had no overflow with the wider straps (M4 use 25.4% to 27.1%). The
floorplan variants pass the floorplan and track-share checks, and neither
is kept. The workload power of run 9 by group was 7.40 mW of clock, 8.11 of
sequential and 14.23 of combinational cells, and 109.33 mW of macros as the
command counts them. Gating the 3,481 flops on free-running clocks (most of
them in the FP units) and branch roots in the tree would save about 8 to
11 mW, which would leave the own solve at about 4.3 to 4.6%. Those RTL
changes are not made.

Not run: a DRC deck on the wider M4 straps, and a routed layout with them.
A supply fed also at the north and south M7 strap ends read 18.8 mV (2.69%)
at today's power, and it is not used, because the requirements feed the
supply at the east and west M6 strap ends only.

The fourth attempt
------------------

Release 1.1 loads every pipeline stage through a clock gate and leaves 19
flops on the free-running clocks (3,508 in release 1.0). On run 23's final
layout the own solve reads 33.0 mV (4.72%) on VDD and 34.0 mV (4.86%) on
VSS, with the worst points at clock buffers beside the reorder macros at
(166.97, 89.91) and (171.72, 90.18) um. The workload's cell power fell from
33.75 mW (run 19) to 31.06 mW:

==============  ==============  ==============
group           run 9           run 23
==============  ==============  ==============
clock           7.40 mW         8.87 mW
sequential      8.11 mW         7.48 mW
combinational   14.23 mW        14.70 mW
==============  ==============  ==============

The workload keeps most stages loaded in most cycles, so the gates save
little of the registers' power there, and the gates' own trees (275 gates
and 99 copies) add to the clock. The drop fell by 2.8 and 3.1 mV, a little
more than the 1.9 mV that run 9's scaling of 0.72 mV a mW gives for 2.7 mW
less. Four attempts have missed 3%, so the ``ir`` row
stays with this figure. The gating's saving at idle and at partial load,
where most gates stay closed, is not measured.

