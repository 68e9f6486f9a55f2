Run 10: the closure RTL through the clock tree
==============================================

Run 10 took the closure RTL of commit 55d3bcb, with the register-keeping
synthesis, from synthesis through the clock tree and its repair in one build
folder. It was run to find what the tree does to the new RTL before the
final rebuild, and it decided five RTL changes and one synthesis change.

Clock tree stage
----------------

After placement and repair, with ideal clocks, setup read -45.7 ps. Once the
tree was built it read -211.7 ps, and 1,104 endpoints failed after the
repair that follows the tree (-65.5 ps, TNS -8.9 ns).

.. code-block:: text

   worst slack max -211.69
   tns max -51310.25
   Endpoint: u_binner/u_search/u_search_gate/u_icg
             (rising clock gating-check end-point clocked by gpu_clk)
       449.3  clock network delay (propagated), launch
       222.5  clock network delay (propagated), capture at the gate
      -211.7  slack (VIOLATED)

The tree reached the register and macro clock pins at 395 to 436 ps (gpu_clk,
SS, placement parasitics), but the 199 clock gates sit at 173 to 378 ps,
because each gate drives a tree of its own below it. An
enable that settles late in the cycle therefore loses 120 to 230 ps at its
gate. The worst classes, read from the tree stage's database before repair:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - configuration to the search's clock-gate enable
     - -211.7
     - the search started only when the walker could take its last result, which settles late, and the start was also the gate's enable
   * - search origin to the walker's second step
     - -120.3
     - the compare of the origin with the box's last column fed 123 select bits of the upper-pair test
   * - bank clear register to the tile-table write masks
     - -101.8
     - one register drove the masks, data and addresses of four macros (540 pins) through twelve buffers in series
   * - walker position to the edge value gate
     - -95.4
     - the load and step selects were the gate's enable
   * - second step to the update gate
     - -71.3
     - the issue was the gate's enable
   * - configuration to the search's box registers
     - -65.1
     - the late start selected 500 registers

Changes
-------

The five RTL changes are listed in the plan (changes at closure, second
table). Each keeps the function: the bench figures and the binner's unit bench
at two, four and eight lanes are unchanged, and the two-lane off-grid stream
stays at 725 cycles.

The synthesized netlist of those changes (run 11) had 151,264 cells, over the
size check's 150,000. ABC had added 9,904 buffers, almost all of them in
fanout-10 trees. Two attempts followed.

.. list-table::
   :header-rows: 1

   * - attempt
     - cells
     - setup after placement repair
   * - run 10, closure RTL with ABC's buffers
     - 149,525
     - -45.7 ps, 91 endpoints
   * - run 12, ABC's buffers removed after synthesis
     - 141,095
     - -395.0 ps, 1,773 endpoints
   * - run 12's placement, gain-based buffering in the placement repair
     - n/a
     - -822.0 ps before setup repair, with 29,314 buffers added

Without ABC's trees the placement repair buffered the same nets as daisy
chains, up to six BUFx12f in series on one register output, and setup repair
could not recover them. ABC's buffers stay. The cells were cut in the RTL
instead: the clear writes only the two fill counts of a word (a count of 63
marks a pair with no word, and its pointer is not read), so it drives twelve
data bits of a bank's macros and not 64 of each, the data and address
selects are shared by a bank's macros again, and synthesis no longer puts a
buffer on a port that only passes a net on (SYNTH_INSBUF = 0).

Global routing
--------------

Run 10 went on with the old RTL to global routing. On the routes, setup read
-543.7 ps before repair, against -66.2 ps on placement parasitics after the
tree's repair, and the repair at global routing left -228.5 ps with TNS
-186.7 ns on 2,248 endpoints. The worst paths ran through the list writer's
fanout trees, whose BUFx2 stages drove 34 to 40 fF each with 200 to 400 ps
slews: long nets that the router had laid on M2 and M3, at 0.046 and 0.036
ohm a um against 0.012 to 0.020 on M4 to M7.

.. list-table:: Run 10's clock-stage database, global routing alone, setup at SS before repair
   :header-rows: 1

   * - layer assignment
     - worst setup (ps)
     - worst endpoint
   * - stock
     - -543.7
     - u_list_writer/g_queue[3].u_queue/count[2]
   * - stock, 10% critical nets
     - -543.7
     - u_list_writer/g_queue[3].u_queue/count[2]
   * - by resistance (``-resistance_aware``)
     - -49.7
     - u_binner/second_step

The flow now assigns layers by resistance in every global routing, also the
incremental ones of the ECO and the repair after it. Run 13 (the RTL of commit
67f0799) was the first full global routing with it: no overflow, 37.2% of
the routing resources used, -74.6 ps before the repair and -35.7 ps (TNS
-118 ps) after it, where run 10 had -543.7 and -228.5 ps. Detailed routing of
run 10 was stopped at its start, since its timing was far from met.
