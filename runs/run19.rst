Run 19: the start value's add apart in synthesis, from an empty build folder
============================================================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 18627b4 with an empty build folder. It follows run 18, whose routed
stages showed the start value's add as the next cause of the setup miss
(``runs/run18.rst``). A run of this flow from an empty folder takes longer
than one working session, so it continues from the last saved stage.

Fix
---

The start search adds its carry-save rows into each edge's start value in
an instance of ``rtl/tbn_binner_search_add.sv``, which synthesis maps apart
from the search's other logic. The nodes of the sign modules' carry trees
are free again, since keeping them and the add's module together gave
150,304 cells, over the size check's 150,000. Run 19's synthesis gives
149,419 cells.

Up to global routing
--------------------

At SS:

.. list-table::
   :header-rows: 1

   * - stage
     - run 19
     - run 18
     - run 16
   * - repair after placement, ideal clocks
     - +0.1 ps
     - -8.1 ps
     - -35.1 ps
   * - detailed placement, ideal clocks
     - -8.6 ps, TNS -34 ps
     - -13.8 ps, TNS -83 ps
     - -33.3 ps, TNS -189 ps
   * - worst start-value path into the walker (edges 0, 1, 2), ideal clocks
     - +270.7, +249.6, +328.6 ps
     - +19.5, -13.8, +40.5 ps
     - 
   * - clock tree, placement parasitics
     - skew 44.5 ps, insertion 400.0 ps
     - skew 46.8 ps, insertion 410.8 ps
     - skew 52.4 ps, insertion 407.5 ps
   * - repair after the tree
     - setup +2.0 ps, TNS 0, hold +4.4 ps
     - setup -60.0 ps, TNS -611 ps, hold +4.3 ps
     - setup -48.9 ps, TNS -807 ps, hold +3.7 ps
   * - global routing and its repair
     - setup +5.0 ps, TNS 0, hold -5.9 ps
     - setup -64.0 ps, TNS -219 ps, hold -23.6 ps
     - setup -15.4 ps, TNS -27 ps, hold -11.0 ps

After the tree's repair no endpoint fails setup or hold on the placement
estimate (run 14 read +5.6 ps there, run 16 -48.9 ps). After global routing
and its repair setup still passes (+5.0 ps), and the hold misses are left to
the routed ECO, as in every run.

After detailed routing
----------------------

The first working session's stop ended detailed routing, and ``make``
started it again from the saved global-routing database. It took 46 minutes
at twelve threads and left no router marker.

.. list-table:: On the routed wires (SS, gpu_clk, the flow's own extraction)
   :header-rows: 1

   * - stage
     - run 19
     - run 18
     - run 16
   * - detailed routing
     - setup -38.5 ps, TNS -1,461 ps, 134 endpoints; hold -9.4 ps on 237
     - setup -66.1 ps, TNS -932 ps, 77 endpoints; hold -19.0 ps on 86
     - setup -49.3 ps; hold -10.7 ps
   * - routed ECO (4,604 nets routed again in run 19)
     - setup -2.4 ps, TNS -4.1 ps, 2 endpoints; hold -2.7 ps at FF on 1
     - setup -118.5 ps, TNS -625 ps, 9 endpoints; hold -8.7 ps on 2
     - setup -56.0 ps, TNS -3,487 ps, 270 endpoints; hold +4.8 ps

The routed ECO left no router marker. Its repair ended at +5.1 ps of setup
on its estimate, and the hold repair at the 8 ps margin of its settings on
one macro write-mask input (``u_binner/g_bank[2].u_bank/g_macro[0]``).
The repair stage's own reading of that database finds ten data pins over
the 320 ps slew limit (327.0 ps at worst, most in the clipper's
multiply-add) and six clock-tree cell inputs over its 55 ps (58.9 ps at
worst), which it repairs with the last setup and hold endpoints.

Repair stage
------------

The repair stage ran its one round on the ECO's database: 395 cells added
(hold buffers and four clock-tree input buffers among them), 20 resized and
20 threshold swaps, 792 nets changed. Laying every wire again took 50.4
minutes at twelve threads and ended with no router marker. On its own
extraction afterwards:

.. code-block:: text

   tbn: setup at SS WNS 2.1 ps TNS 0.0 ps
   tbn: hold WNS 12.3 ps at SS, 7.2 ps at TT, 0.7 ps at FF
   tbn: failing endpoints 0 setup and 0 hold, pins over the limit 0 slew and 0 capacitance
   tbn: clock-tree cell input slew 54.9 ps at clock_balance_1_6604188/A, 0 pins over 55 ps

This is the first run whose repair stage leaves no failing endpoint or pin
in the flow's own view (run 16: -39.0 ps on 100 endpoints there).
