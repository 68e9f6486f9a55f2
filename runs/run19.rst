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
the routed ECO, as in every run. Detailed routing was running at the end of
the working session; the stop ends it, and ``make`` starts that stage again
from the saved global-routing database.
