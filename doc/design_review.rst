Design review
=============

The plan was reviewed by readers who had only the requirements and the plan. Each finding below was worked through a concrete case, and the plan and the specification were changed where a fix is listed. The last column names the bench run, unit bench or flow run that covers the case. Bench runs are named by their plusargs (for example ``test=latency``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With 4 lanes, a box of tiles x 0 to 5 reads tile (4, 0) in the cycle in which tile (0, 0), in the other half of the same word, is written. A bypass that compares tile numbers takes the unknown read data and corrupts the pointer.
     - serious
     - Hazards are tracked by word address. The two updates in flight carry whole words and the newest is forwarded through a three-way select.
     - unit bench ``tests/unit/binner`` cases ``r1_wide`` (boxes 6 to 16 tiles wide from tx = 0), ``r1_two_apart`` and ``r1_back_to_back`` (one word hit one and two cycles apart, across a triangle boundary), ``test=walk``, ``test=random``. The macro model returns an unknown word on a same-cycle read and write, and the unit bench fails on any same-word read and write. Passing.
   * - R2
     - A small triangle covering its four tiles needs four port writes, and dense coverage needs about two entries a quad, so one entry per write cannot reach the stated rates.
     - serious
     - Two entries of one tile that fill an aligned word leave as one write. The three rates are stated, the walk is measured on boxes the port can carry, and the port is named as the limit for dense coverage. The four-tile stream stays open (S5).
     - ``test=workload`` (tri_cycles 3.0), ``test=walk`` (quad_cycles 1.0 on thin diagonals, dense_entries_per_cycle 0.994, four_tile_cycles 4.023)
   * - R3
     - The second triangle of a full-screen quad on 8-pixel tiles started its raster walk 30 empty quads before its first covered one, so its first write came at about cycle 55 against 40.
     - serious
     - The walk starts at the quad of the topmost vertex in the grid, whose tile is always covered.
     - ``test=latency`` (first_write_cycles 33, the worse of an isolated small triangle and this case)
   * - R4
     - A clock-gated credit counter kept its value through a synchronous reset, and ready fell one edge after the reset pin, so one transfer completed in reset.
     - serious
     - The synchronized reset is ORed into each gate enable of registers with a reset. ``vtx_ready``, ``prim_ready`` and ``lw_valid`` are gated by the asynchronously asserted synchronizer output.
     - ``test=reset_gpu``, ``test=reset_both`` (ready and ``lw_valid`` checked low at every edge in reset and before the first), and the four-state reset simulation ``tests/reset4`` in Icarus (no control output and no gated clock unknown after the power-up reset or after each reset alone). Passing.
   * - R5
     - An AHB write to HEAP_LIMIT right after START landed inside the cycles in which the datapath copied the shadows, so a mixed value could be taken.
     - serious
     - The copy is made once, on the synchronized rising edge of the command request. A shadow write waits while a handshake is in progress. Shadows are not reset.
     - ``test=registers`` (writes in the cycle after START, RESUME and FLUSH), ``test=reset_both`` (a reset in each cycle of the handshake)
   * - R6
     - L2 leaving reset one cycle before the block could return a credit that the counter missed, and an AHB access in the two cycles after ``fab_rst_n`` rose was dropped.
     - serious
     - The credit counter resets to LW_CREDITS and L2 returns no credit in reset. The AHB slave captures an address phase during its synchronizer's release and answers with wait states.
     - ``test=reset_gpu``, ``test=reset_fab``, ``test=reset_both`` (access in the first cycle after each reset)
   * - R7
     - With NEAR_W = 1, v0 (x 5e7, w 1e8) and v1 (x 0, w -1), cancellation gives t = 1 and w = 0, and projection then gives a NaN.
     - serious
     - Interpolation starts from the endpoint nearer the plane, the plane coordinate is set exactly, and a non-finite or w < NEAR_W output drops the polygon and is counted.
     - case ``clip`` (these vertices in both windings) in ``test=clip``, unit bench ``tests/unit/clipper``. Passing.
   * - R8
     - With the 30% track cap, M6 gives about 3.3 ohm per square per net, and a one-dimensional estimate reads 6.3% of drop with M6 alone against 3%.
     - serious
     - Heaviest macros at the feed edges, M4 straps in the cell regions, a logic power budget, and IR measured with estimated power at the first placed database.
     - IR estimate on the placed database, see the runs table
   * - R9
     - ``vtx_last`` and ``prim_last`` inside the listed groups moved every later pin of the neighbour's order.
     - moderate
     - Both pins follow the listed pins of their groups and are stated as an interface addition.
     - floorplan check (pin order) in CI
   * - R10
     - Four tile-table macros are 134.4 um tall in a core of about 138 um, which leaves no legal rows at the ends.
     - moderate
     - Macros abutted in pairs, columns flush with the east and south edges, the north sliver a placement blockage.
     - floorplan check in CI and the placed layout picture
   * - R11
     - With 8 lanes as two quads side by side, a vertical sliver one quad wide runs at one quad a cycle.
     - minor
     - With LANES = 8, the two quads are stacked when the box is one quad wide.
     - not built: only LANES = 4 is implemented

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - With 16-pixel tiles, the triangle (100, -50), (20, 190), (180, 200) has its topmost in-grid vertex in quad row 5. A walk that starts there and covers only that row and the rows below never tests quad rows 0 to 4, which the triangle covers.
     - serious
     - After the start quad the walk visits every other quad of the clamped box in raster order from its first row. The specification and the model state this walk.
     - case ``top_walk`` in ``test=latency``
   * - S2
     - FLUSH copied the shadows, so frame 2's viewport and LIST_BASE, written while frame 1 was still binning, applied to frame 1's last triangles and end entries.
     - serious
     - Only START copies the whole configuration. FLUSH copies nothing and RESUME copies the two limits.
     - ``test=registers``
   * - S3
     - Primitives offered between DONE and START were accepted, binned into the old frame and then erased by the clear. FLUSH did not say which primitives it covers.
     - serious
     - ``prim_ready`` is low outside a frame, during the clear and from FLUSH on. FLUSH covers the primitives accepted before it, and PRIM_COUNT tells software how many.
     - ``test=registers``, and every frame of the bench (FLUSH after PRIM_COUNT matches)
   * - S4
     - With the reset ORed into every gate enable, the shadow registers loaded the bus data during ``fab_rst_n``, so a RESUME after a fabric reset copied a corrupt CLIP_LIMIT.
     - serious
     - Only gates of registers with a reset take the reset term. The shadow registers have their own gates and their writes are blocked during the fabric reset.
     - ``test=reset_fab`` (shadows kept)
   * - S5
     - A stream of one-quad triangles that each cover all four tiles, in different quads, needs four writes a triangle, against three cycles.
     - serious
     - Run 9 measured 4.023 cycles with one list a tile. The two tiles of a pair now share a list (third review), so a quad needs at most two writes.
     - ``test=walk`` (four_tile_cycles)
   * - S6
     - A triangle with no vertex in the grid, (2000, 40), (40, 2000), (2000, 2000) on a 64 by 64 grid of 16-pixel tiles, tests 960 empty quads before its only covered tile, so its first write comes about 985 cycles after the primitive port.
     - serious
     - Run 9 measured 993 cycles. A quadrant search now finds a touched start quad before the walk (third review).
     - cases ``off_grid`` and ``off_grid_random`` in ``test=latency`` (off_grid_first_write_cycles)

Third review
------------

The third review read the changed plan: lists shared by the two tiles of a pair, the start search, two lanes as the built value and a clear counter in each bank. Its reader checked the search by brute force on 13,362 random triangles with no vertex in the grid, on grids of 2 to 64 tiles, and found it equal to an exact search in every case, and found it wrong in 1,144 cases of one set when the quadrants were not clamped to the box's last column and row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - With two lanes, dense coverage fills the port with one list word a step, so each link word costs a step. A stream of full-grid triangles on a 64 by 64 grid with BLOCK_ENTRIES = 8 runs at 2.29 cycles a quad against 2.0.
     - serious
     - The port carries one word a cycle, and a link cannot share a word with a list entry. The specification states the dense rate as 2 + 2 / (BLOCK_ENTRIES - 1) cycles a quad and the walk's rate for boxes whose words the port carries. The bench reports the dense rate beside the walk's rate.
     - ``test=walk`` (FIGURE dense_entries_per_cycle beside quad_cycles)
   * - T2
     - With 4 lanes, a dense quad's four 32-bit entries need 128 bits against the port's 64 bits a cycle, so dense coverage runs at about 2.3 cycles a quad against 1.0.
     - moderate
     - No lane count reaches one cycle a quad on dense coverage with the port that the requirements fix. The specification and the README name the port as the limit, and the lane scaling is claimed for boxes whose words the port carries.
     - specification, rates and latency
   * - T3
     - A stream of one-quad triangles with no vertex in the grid would wait for five search levels each, at least five cycles a triangle against three.
     - moderate
     - The search starts from the smallest square of 2^L quads that holds the box, so a one-quad box needs no search and boxes up to 4 by 4 quads keep three cycles a triangle. The result is the one that a square of 32 quads gives.
     - unit bench, off-grid cases; ``test=latency``
   * - T4
     - The latency table leaves out the upper-pair step of two lanes. The off-grid case S6 starts at quad (31, 31), whose only covered tile (63, 63) is in the lower pair, so its first write comes at about 39 cycles of 40.
     - minor
     - The table gives the step. The bench holds the off-grid figure to 40 cycles as a goal.
     - ``test=latency`` (off_grid_first_write_cycles)
   * - T5
     - Sparse coverage doubles list memory. 700 one-tile triangles on one tile take 6,336 bytes of heap against 3,168 with one list a tile, so a heap sized for the old format raises HEAP_STOP.
     - minor
     - The specification gives 8 bytes a covered pair and a heap-sizing rule, and says that BLOCK_ENTRIES counts words.
     - case ``heap``
   * - T6
     - The requirements accept 2 to 8 lanes, and the specification defines a walk step only for 2 and 4.
     - minor
     - Two and four lanes are built and tested. Eight lanes are not built yet (README, open items).
     - unit bench at 2 and 4
