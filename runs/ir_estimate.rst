Static IR estimate at placement
===============================

``make ir-estimate`` runs two scripts on the placed database.
``scripts/ir_power.tcl`` reads the typical libraries, the functional SDC and
placement parasitics, and writes the power of every cell at an input
activity of 0.1 (the timer propagates it through the registers).
``scripts/ir_estimate.tcl`` then reads the database without Liberty, gives
every cell its power and every macro its full-rate figure (3.2, 1.8 and 1.2
mW), and solves each rail fed only at the supply pins on the M6 strap ends.
The limit is 3% of 0.7 V, 21 mV.

A first version read Liberty in the solving session. There
``psm::set_inst_power`` changed the reported total but not the solution:
the macros alone at 29.2 mW, the macros at a tenth of that, and all cells at
256 mW all gave 311 to 343 mV. The solver took the timer's own power for
every instance, including 80 mW of macro power from the fakeram Liberty. The
solving session now has no Liberty, as in the sign-off IR check, and the
drop is linear in the load.

The first supply pins were 1 um long. The solver drops a source that covers
no node, and the nearest nodes on an M6 strap are its vias to M5, up to
5.4 um from the edge. The pins are now 5.5 um long, so that each covers a
node of its own net, which is also where the sign-off check stretches a
source that covers none.

Results on the placed RTL (121,662 cells)
-----------------------------------------

=========================================  ==========  ==========
Load, supply pins                          VDD (mV)    VSS (mV)
=========================================  ==========  ==========
macros alone, 1 um pins                    17.1        16.3
macros alone, 5.5 um pins                  15.2        15.6
macros and 255.8 mW of cells, 1 um pins    305.1       298.0
macros and 255.8 mW of cells, 5.5 um pins  289.3       291.9
=========================================  ==========  ==========

The worst node with the macros alone is at the reorder buffer, the macro
farthest from both feed edges. With the cells, it is in the binner's setup
logic west of the tile table, in the middle of the long dimension.

Diagnosis
---------

The grid's drop is about 1.07 mV per mW of cell power, spread evenly, on top
of 15 mV from the macros. A one-dimensional estimate of M6 alone (11.6%
metal a net at 0.380 ohm per square, fed at both ends of a 273.5 um span
174.96 um tall) gives 0.92 mV per mW. M6 therefore carries nearly all of
the current, and the M4 straps, which stop at every macro column and
channel, relieve it little. The 21 mV limit leaves
about 5 mW for all the cells (6 mV over the macros' 15 mV), against the
plan's budget of about 9 mW and against 256 mW from default activities.

The default activities are far above a real workload: they toggle every
datapath bit every tenth cycle whether or not its valid bit is set, and the
netlist is twice the planned size. The estimate therefore fails by an order
of magnitude, and the block cannot meet 3% unless the workload's logic power
is near 5 mW. The sign-off IR check uses the bench's workload, which does
not exist yet.

Results in the flow
-------------------

The flow now makes 5.5 um pins. On the placed database of the current RTL
(run 6, 123,907 cells):

.. code-block:: text

   ir_power: 133594 instances, 356.7 mW at 0.10 input activity, written to build/flow/ir/power.tsv
   ir_estimate: macros draw 29.2 mW at full rate, cells 276.5 mW
   ir_estimate: FAIL VDD: worst drop 337.5 mV (48.21% of 0.70 V) at u_binner/u_setup/_24424_, limit 21 mV, 133594 nodes
   ir_estimate: FAIL VSS: worst drop 317.6 mV (45.38% of 0.70 V) at u_binner/u_setup/_24014_, limit 21 mV, 133594 nodes

With ``TBN_IR_CELLS=none`` the macros alone drop 15.3 mV on VDD and 16.1 mV
on VSS, at the second reorder buffer. The cells add 1.17 mV per mW on VDD,
so the limit leaves them 4.9 mW.

Grid attempt: M4 at twice the density
-------------------------------------

A scratch copy of the placed database got a second M4 strap beside each
one, 1.62 um north on a rail of its own net, which takes about 40% of the
M4 tracks in the cell regions. The pairs break M4 spacing, so this copy only
measures what the metal would buy.

==========================  ==========  ==========  ====================
M4 in cell regions          VDD (mV)    VSS (mV)    Cell power at 21 mV
==========================  ==========  ==========  ====================
20% (the flow)              289.3       291.9       5.4 mW
about 40% (scratch)         265.3       269.4       6.6 mW
==========================  ==========  ==========  ====================

Doubling M4 lowers the drop by 8%, as the plan's estimate foresaw (4.7% to
3.9%), and cannot close a gap of a factor of 50. The flow keeps M4 at 20%.

Not done yet: the attempts on power (the workload's activity, once the
bench exists) and on the floorplan, which the plan asks for before the IR
target is listed as a miss.
