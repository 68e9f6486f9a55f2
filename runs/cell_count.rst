Cell count at the first synthesis
=================================

The full RTL at commit 0d6abed, with LANES = 4, was synthesized by ``make synth`` (ORFS, SS corner, LVT and SLVT, hierarchical) and counted by ``scripts/cell_count.tcl`` on the synthesized database. Macros are not counted.

.. code-block:: text

   cell_count: u_project              32176
   cell_count: u_binner               30631
   cell_count: u_clipper              20887
   cell_count: u_assembly             13200
   cell_count: u_list_writer           9210
   cell_count: u_setup                 7906
   cell_count: u_reorder               3940
   cell_count: u_control               2861
   cell_count: u_regs                  2671
   cell_count: u_vertex_buffer          388
   cell_count: (top)                     25
   cell_count: u_fab_reset_sync           6
   cell_count: u_gpu_reset_sync           6
   cell_count: total                 123907

The block comes out at 123,907 cells against the planned 50,000, with about 15,000 flops (15,043 in the placed run). The floating-point units take most of it: projection holds a reciprocal, two multipliers, two FMAs and two fixed-point converters so that it projects one vertex a cycle, the classifier two multipliers, and the clipper an FMA and a divider with two polygon stores of eight vertices in flops. The binner's edge setup and its twelve edge walkers (three edges by four lanes, about 41 bits each) take most of its share.

LANES stays at 4. The lanes are a part of ``u_binner`` only, so LANES = 2 would remove a few thousand cells and leave the block above 115,000, and it would halve the walk rate. No value from 2 to 8 comes near 50,000, so the count is recorded as it is and nothing is padded or cut. Only LANES = 4 is implemented and tested; the binner's parameter does not yet build correctly for 2 or 8. The sign-off limit on synthesized size (1.5 times the locked ceiling of 100,000 cells) still holds.

The synthesis behind the placed database was made from the RTL of about an hour earlier and counted 121,546 cells, 1.9% fewer.

Closure synthesis
-----------------

The closure RTL (pair lists, the start search, two lanes) was synthesized in the build folder of run 10 and counted the same way.

.. code-block:: text

   cell_count: u_binner               61676
   cell_count: u_project              31452
   cell_count: u_clipper              20816
   cell_count: u_assembly             13254
   cell_count: u_setup                 7843
   cell_count: u_list_writer           4386
   cell_count: u_reorder               4002
   cell_count: u_control               2861
   cell_count: u_regs                  2671
   cell_count: u_vertex_buffer          390
   cell_count: (top)                     25
   cell_count: u_fab_reset_sync           6
   cell_count: u_gpu_reset_sync           6
   cell_count: total                 149388

LANES is now 2, the value that comes nearest the planned size, and the binner also builds and passes its unit bench at 4 and 8. Two lanes alone saved little, because the pair lists keep all four table banks busy. The binner doubled, mostly in the start search (3,222 um2 of 27,403 um2 synthesized), whose four quadrant tests a level on 41-bit edge values, for three edges, take carry chains that the flow maps for speed. The list queues halved, since a queue entry no longer pairs two entries. The total lies 612 cells under the size check's 150,000, so the search is the first place to look for area.

Timing changes after run 10
---------------------------

Run 13 synthesized the RTL of commit 67f0799, with the timing changes that
run 10's clock tree called for (:doc:`run10`), counted the same way.

.. code-block:: text

   cell_count: u_binner               62262
   cell_count: u_project              32137
   cell_count: u_clipper              20682
   cell_count: u_assembly             13167
   cell_count: u_setup                 7703
   cell_count: u_list_writer           4289
   cell_count: u_reorder               3247
   cell_count: u_control               2861
   cell_count: u_regs                  2641
   cell_count: u_vertex_buffer          390
   cell_count: (top)                      9
   cell_count: u_fab_reset_sync           6
   cell_count: u_gpu_reset_sync           6
   cell_count: total                 149400

The first synthesis of those changes had 151,107 cells, most of the growth
in copies of the clear data select at each tile-table macro. With the clear
limited to the fill counts, the selects shared by a bank again and no buffer
cells on pass-through ports, the total is 149,400, 600 under the size check.
About 10,000 of the cells are ABC's fanout buffers, which placement needs
(:doc:`run10`).

Release 1.1
-----------

Release 1.1 changes the RTL for area and power with the function unchanged: the start search keeps its corners relative to V in 34 bits instead of 41, without a base register and without the additions that formed the first corners from V, and every pipeline stage loads through a clock gate. Run 21 synthesized it (commit 8145ea4, ``make synth``) and counted it the same way. The synthesis of commit c7b5ef7, the RTL of run 19, in run 20 on the same tools, is beside it.

.. list-table::
   :header-rows: 1

   * - unit
     - run 20 (c7b5ef7)
     - run 21 (8145ea4)
   * - ``u_binner``
     - 62,113
     - 55,885
   * - ``u_project``
     - 32,137
     - 31,350
   * - ``u_clipper``
     - 20,682
     - 20,475
   * - ``u_assembly``
     - 13,167
     - 12,959
   * - ``u_setup``
     - 7,791
     - 7,614
   * - ``u_list_writer``
     - 4,349
     - 4,367
   * - ``u_reorder``
     - 3,247
     - 3,289
   * - ``u_control``
     - 2,861
     - 2,886
   * - ``u_regs``
     - 2,641
     - 2,657
   * - ``u_vertex_buffer``
     - 390
     - 393
   * - top and reset synchronizers
     - 21
     - 21
   * - total
     - 149,399
     - 141,896
   * - synthesized area, cells and macros
     - 27,509.7 um2
     - 26,695.7 um2
   * - start utilization at the frozen outline
     - 59.8%
     - 58.0%

The search fell by about 6,200 cells. The gates took the enable selects off the registers that had them, and the clock gates went from 199 to 275, so the other units moved by a few hundred cells either way. The flops went from 17,223 to 16,687, all of the difference in the search. Run 19 counted 149,419 cells on the same RTL; run 20's count of 149,399 comes from the same scripts on this machine's tools.

The planned size is therefore about 142,000 cells. The requirements' estimate of about 50,000 does not hold a design that projects one vertex a cycle with its own reciprocal, two multipliers, two FMAs and two fixed-point converters, classifies with two more multipliers, clips with an FMA and a divider, and bins with a shared 25 by 25 product tree and a quadrant search. The 16,687 flops take about 5,000 um2 of the 18,000 um2 of cells, and each has an inverter beside it, because the kit's flops have only an inverting output.

The start utilization of 58.0% misses the requirements' 53% by 5 points, about 2,400 um2 of cells at the frozen outline. What remains is the datapath listed above, whose function and rate are fixed, and about 9,400 buffers (750 um2) that ABC inserts for fanout. Synthesis with ABC's area script instead of its speed script gave 29,475 um2 and 178,020 cells on the RTL of c7b5ef7, more and not less, so it is not used.

Run 23 synthesized 142,247 cells, 351 more than run 21, from the status copy's read masks and hold flop in the register file and control (26,743.8 um2 of cells and macros, 58.1% at the start).
