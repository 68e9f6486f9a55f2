Closure RTL: pair lists, start search and two lanes
====================================================

Run 9 left two of the requirements' rate targets unmet in the RTL: one-quad
triangles that each cover four tiles ran at 4.023 cycles a triangle against 3,
and a triangle with no vertex in the grid reached its first list write after
993 cycles against 40. Both were attempted at their causes in one set of RTL
changes, with two lanes as the built value, a clear counter in each tile-table
bank and an unsigned index in the list writer's arbiter (plan, changes at
closure). The figures below come from the top-level bench
(``tests/bench/run.sh``) on the RTL of each step, the last at commit 55d3bcb, and the timing from
development placements in the build folder of run 10 (synthesis, floorplan,
scan, placement and repair, estimated parasitics, ideal clocks).

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 RTL (4 lanes, one list a tile)
     - closure RTL (2 lanes, pair lists)
     - target
   * - tri_cycles
     - 3.000
     - 3.000
     - 3
   * - quad_cycles x lanes
     - 1.000 x 4
     - 1.999 x 2
     - 4
   * - four_tile_cycles
     - 4.023
     - 2.998
     - 3
   * - dense_entries_per_cycle (covered tiles)
     - 0.994
     - 1.364
     - reported
   * - first_write_cycles
     - 33
     - 32
     - 40
   * - off_grid_first_write_cycles
     - 993
     - 40
     - 40

Four-tile rate
--------------

With a list for each pair of tiles, a quad needs at most two list words. The
first trial still ran at 3.347 cycles a triangle. The case sends 600
triangles round-robin over 64 quads with BLOCK_ENTRIES = 8, so every pair
filled its block in the same 64 triangles, and the port was asked for two list
words and two link words every three cycles. A probe of the binner showed 27
cycles without queue room and 95 cycles of a waiting triangle, and the reorder
buffer, once a triangle could not bypass it, stayed behind the stream. Deeper
list queues helped only at a cost in flops:

===========================  ===========================
list queue depth             four_tile_cycles
===========================  ===========================
4                            3.347
8                            3.323
16                           3.268
32                           2.998
===========================  ===========================

The fix that was kept is a stagger of each pair's first block: its first word
lies at place (px XOR ty) mod 4, so pairs that receive words at the same rate
take their new blocks in different triangles. With queues of four, the walk
then never waited for room and the stream ran at 2.998 cycles.

Start search
------------

The search began as five quadrant levels over a square of 32 quads and took
2,822 um2 at synthesis. The third review (case T3) asked for a square as
small as the box, which lets a one-quad box go without a search. Placement
timing then drove four revisions of its datapath:

=====================================  ===========  =========================================
datapath                               search area  worst setup after repair (placement)
=====================================  ===========  =========================================
sums formed in the start cycle         2,124 um2    -211 ps, from the tile size and the box
                                                    sums into the search registers
carry-save test rows                   2,724 um2    -263 ps, 23,254 cells and a chain of 44
                                                    rebuffers on a box bit
carry chains, box held in the search   2,312 um2    -88 ps on the level loop (two carry
                                                    chains a level)
corners held as registers              3,081 um2    -418 ps, with the quadrant flags and the
                                                    edge directions formed in the test path
=====================================  ===========  =========================================

The fifth revision keeps the corners in registers but forms the quadrant
flags and edge directions with the previous choice, so a level's test reads
registers only (3,222 um2). With the bank's own write half, the start value
formed as carry-save rows and the register-keeping synthesis, the placement
of commit 55d3bcb reads -45.7 ps worst setup and -765 ps total on 91
endpoints after repair, most of them in the search's level loop and the
banks' record update.

A preparing cycle took the start-cycle sums off the setup path, and an empty
list queue now passes a word on in the cycle it arrives, which gives that
cycle back. A differential simulation of two revisions on 3,000 random
searches found that an arithmetic shift written inside a sum was evaluated as
unsigned, which had broken six of the bench's runs, and then found no
difference once the shift stood alone.

Size and utilization
--------------------

The synthesized netlist grew from 123,209 cells to about 140,000, mostly in
the search and the setup's box products. Inside the frozen outline of
276.588 by 174.960 um the starting utilization is 57.1% to 59.3% against the
53% that set the outline.

Not done here
-------------

The unit bench's off-grid stream at two lanes (``search_stream``) takes 725
cycles against its bound of 713 and stands in ``tests/unit/binner/misses``.
The cause, a search that does not always overlap the walk before it, is not
found.
