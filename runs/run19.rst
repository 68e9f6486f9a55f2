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

Threshold swaps and the first sign-off pass
-------------------------------------------

The swap stage took setup from +2.1 to +4.7 ps with 17 data-path cells from
L to SL. The shift-mode stage of commit 18627b4 found the AHB data ports'
paths under its 2 ps hold margin, tried the capture registers and their
clock buffers together and undid them (0.7 to -1.0 ps in its view), so the
final database kept the swap stage's cells.

``make signoff SIGNOFF_ARGS=--record`` was stopped after the sign-off
command had judged every check but routing and goals, since the slack check
had failed on two endpoints that the flow had seen as passing:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2060 s
   FAIL  slack        43 of 46 items passed, 2065 s
           fail hold/func/FF: -0.000861 ns (at least 0), ahb_hwdata[7] to u_regs/g_float[0].u_shadow/value[7]$_DFF_P_/D; 2 of 36932 endpoints miss, by 0.001713 ns in all
           fail hold/shift/FF: -0.000861 ns (at least 0), ahb_hwdata[7] to u_regs/g_float[0].u_shadow/value[7]$_DFF_P_/D; 2 of 36933 endpoints miss, by 0.001713 ns in all
           fail pending/setup/func/SS: nothing fails under the pending row tbn:slack:setup/func/SS: remove the row
   OPEN  ir           0 of 2 items passed, 2144 s
           fail drop/VDD: 5.621 % (at most 3), 39.3 mV at clock_slew_146 (193.698, 83.97)
           fail drop/VSS: 5.7484 % (at most 3), 40.2 mV at clock_balance_1_8894417 (160.623, 169.56)

Setup at SS passes for the first time, at +4.7 ps. The start search's
paths still lead the report (``u_binner/u_search/top_level[1]`` to
``corner_far[160]``, then ``clip[2]`` to ``base`` bits at +12.9 ps), and the
pending row for setup was removed. Every other check that ran
passed: lock, size, structure, design, bench, coverage, equivalence,
crossings, gate-level simulation, LVS, power, placement, DRC, mutants, rtl,
grid, electrical, parasitics, corners, exceptions, constrained, clocks, sdc
and macros.

Hold at the AHB data port
-------------------------

The two failing endpoints are the bit 7 registers of two shadow registers
in ``u_regs``, captured from ``ahb_hwdata[7]`` through one input buffer.
The port's least input delay of zero counts from the register whose clock
arrival is nearest the mean (``u_regs/counters_copy[201]``, 147.6 ps at
FF), and these registers sit behind their own clock gate at 165.2 ps, so the
27.9 ps of data path miss the hold requirement by 0.9 ps.

The stages on the routed wires did not see it. They load two or three
corners in one session and read the constraints before the parasitics, so
the reference register is chosen over all corners on timing without wire
delays, and their view read +0.7 ps at FF. A session with the FF corner
alone, parasitics first, read -0.9 ps as sign-off did. In that view, on a
copy of the swap stage's database:

.. list-table::
   :header-rows: 1

   * - swaps to SL
     - worst hold at FF
   * - none
     - -0.9 ps
   * - the two capture registers (and ``pin_released``)
     - -3.8 ps
   * - their leaf clock buffers (and ``fab_clk_regs``'s)
     - +0.5 ps
   * - those and the two gated trees' first buffers
     - +2.1 ps

An SL register has the longer hold time here, so the old stage's rule,
which always swapped register and buffer together, made the path worse.
Commit 22df5b7 changes the shift-mode stage to load the FF corner alone,
read the parasitics before the constraints, and in each round try the
buffers, the registers and both, keeping whichever gives the best worst
hold. Five clock buffers changed threshold, no cell moved and no wire
changed; the same database in functional mode reads +2.2 ps of hold at FF
and +9.1 ps at TT. ``make signoff SIGNOFF_ARGS=--record`` then ran again
from the shift-mode stage, in the clone updated to commit 6abee29, whose
stage inputs differ from commit 18627b4 only in the shift-mode stage.

Sign-off
--------

The second pass ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2237 s
   OPEN  ir           0 of 2 items passed, 2321 s
           fail drop/VDD: 5.621 % (at most 3), 39.3 mV at clock_slew_146 (193.698, 83.97)
           fail drop/VSS: 5.7484 % (at most 3), 40.2 mV at clock_balance_1_8894417 (160.623, 169.56)
   SIGNOFF OPEN tbn (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - run 19
     - run 17
   * - setup at SS, functional mode
     - +4.7 ps
     - -4.1 ps on 3 endpoints
   * - hold, worst over the corners and modes
     - +2.1 ps
     - +1.9 ps
   * - cell area
     - 22,522 um2
     - 22,375 um2
   * - wire length
     - 1,207,820 um
     - 1,200,050 um
   * - workload power at TT (the macros' full-rate figure added)
     - 75.7 mW
     - 75.8 mW
   * - ir, VDD and VSS
     - 5.621% and 5.748%
     - 5.588% and 5.722%

The ir check counts each macro's power twice, as in runs 9 to 17, and its
row stays a 'tool:' row. Every other check passes. Timing, power and IR
rest on the macros' typical-only Liberty, so they are estimates.

A race between two make processes
---------------------------------

While the second sign-off pass ran, ``make handoff`` and ``make
picture-readme picture-routed`` were started at the same moment in the same
checkout. Both evaluated the platform's stamp at once; one compared a stamp
file that the other was writing, found it changed, and ran
``scripts/reduce_platform.py``, which rebuilt the platform folder and made
synthesis, the floorplan, placement and the tree stage run again (the other
process stopped with a missing file inside the platform script). That
process was stopped in the tree's repair stage. Every figure that the
stages printed from synthesis to the tree equals the first build's line for
line (for example 149,419 cells, 27,509.72 um2 of synthesized area, the
tree's 44.5 ps of skew), since the inputs had not changed and the thread
counts are fixed. The databases from the tree's repair on had not been
touched, and their file dates were set after the rebuilt tree's in their
stage order, so that ``make`` keeps them. The sign-off command, which was
running at the time, read the platform while it was rebuilt; every check
that reads it passed as in the first pass. Two ``make`` processes must
never start at once in one build folder.

The same happened once more when ``make signoff`` started its own checks:
that ``make`` found the platform's stamp changed again and began to rebuild
from synthesis, and was stopped in the tree's repair stage, before any
routed database or the final views were written. The sign-off command had
finished by then, so its result above stands. The file dates were set again
as before, and the own checks ran by their ``make own-NAME`` targets one by
one, with ``make handoff`` (given ``-o`` for the final database and GDS, so
that it takes them as they are) writing the views for the abstract's check.
Why the stamp read as changed the second time was not found.

The project's own checks
------------------------

On the final database, by ``make own-NAME`` one by one:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 of 16 chains
   * - four-state reset simulation
     - pass
   * - floorplan
     - fail, 20 of 21: utilization 64.9% of the core against 62% (run 17: 64.6%)
   * - hand-off abstract
     - fail, 29 of 30: the same utilization item
   * - SLVT share
     - pass, 27,931 of 168,755 cells, 16.6%
   * - grid track share
     - pass
   * - own IR solve
     - fail: 5.11% on VDD and 5.30% on VSS against 3% (run 17: 5.01% and 5.24%), cells 33.75 mW
   * - GDS layers
     - pass, no shape above M7
   * - clock tree, SS
     - slew pass (54.9 ps at worst, no pin over 60 ps); skew 65.8 ps against 40 ps and mean insertion 386.5 ps against 365 ps fail (run 17: 71.6 and 381.1 ps, and two pins over the slew limit)

The clock-path slew passes at every corner in both modes for the first
time. The skew runs from ``u_project/u_window_y`` to
``u_assembly/vertex[44]``. ``make handoff`` wrote every view from the final
database; its sessions, one for each mode and corner, read setup +4.7 ps at
SS and hold +2.1 ps at FF, and its stand-alone SDCs read within 1 ps of the
source constraints in both modes.

Not checked
-----------

The stages before the shift-mode stage still load two or three corners in
one session and read the constraints before the parasitics, so their port
paths are chosen against another reference register than sign-off's. Only
the shift-mode stage, the last one that changes cells, judges them as
sign-off does. The func-mode FF view of the final database was read by the
hand-off sessions, not by the stage itself.
