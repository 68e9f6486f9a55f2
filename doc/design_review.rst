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

Fourth review
-------------

The fourth review read the plan's changes for area and power: the start search, first planned on edge values shortened to 24 bits and rounded outward, and clock gating of every pipeline stage. Its reader wrote the shortened search and an exact search from the plan's text and ran both on 260,000 random triangles with no vertex in the grid, on grids of 2 to 64 tiles and every tile size, and simulated the gate cases (a stage that holds, a valid bit behind a gate, a late enable, scan shift and a reset in traffic) with a latch model of the gate. The arithmetic bounds of the shortened search held, but its false passes changed the found quad (U1, U2), so the search was planned again in exact arithmetic with its values kept relative to V. A second reader checked that revision on 120,000 random triangles and 200,000 searches with extreme steps, against the exact search, against the RTL of commit c7b5ef7 and against direct evaluation, and found no difference, only three places where the wording could be misread (V1 to V3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - A false pass of the shortened test moves the start quad to a quad with no covered tile. Vertices (-4646405, 1071857), (4449454, -807438), (1078084, 4018196) in 1/256 pixel on a 52 by 63 grid of 8-pixel tiles: edge 0 reads -82.8 units of 2^10 exactly and +6 shortened at quadrant (8, 16), the search ends at quad (15, 23) instead of (1, 26), and the first write comes after about 1,180 cycles against 40. The start quad differed in 2,463 of 260,000 triangles.
     - serious
     - The search stays exact. Its values are kept relative to V in 34 bits and V is clamped for the tests, which is exact because the offsets cannot change the sign of a value outside the clamp.
     - ``tests/search`` (corner search against the exact search, 20,000 triangles); ``tests/unit/search`` (the RTL against the corner search); ``tests/unit/search_compare`` (the RTL against that of commit c7b5ef7, 200,000 searches)
   * - U2
     - The start quad shows in memory, since heap blocks are taken in walk order. Vertices (847877, -94971), (-12671, 381576), (-43335, 998118) on a 42 by 44 grid of 64-pixel tiles, binned seven times: 56 places of the memory image differ. A triangle that touches no tile was walked for 8 steps and raised HEAP_STOP where the specification raises none.
     - serious
     - Removed with U1.
     - as U1, and the bench's memory comparison
   * - U3
     - The wording "reaches past the box's last quad" leaves unclamped a quadrant that holds the box's last quad when the box's last column or row is even, so the test lands one tile past the box, and past the grid where the box is clamped: (22395, 1845), (18313, 12418), (24395, 5691) on a 9 by 4 grid of 8-pixel tiles touches no tile but is walked from quad (4, 1).
     - moderate
     - The plan says "holds the box's last column of quads, or reaches past it", which is the rule of the RTL.
     - ``tests/search`` (the variant with the strict rule must fail, and does)
   * - U4
     - A stage that can hold, with its gate opened by the feeding stage's valid, loads over the data it holds: a triangle captured by the binner would have its second and third edges set up with the next triangle's box.
     - serious
     - A stage that can hold opens its gate on its own load, its valid and not held. Where that signal settles late the gate opens on the feeder's valid and the load select stays in the register.
     - ``test=random`` (back-to-back triangles with random gaps and credit delays); unit benches of the binner, the clipper and the front end
   * - U5
     - Registers that must clear but do not change every cycle are not kept off the valid-opened gates. A valid bit behind such a gate repeats its item for seven cycles, and the iterative divider would stop after its first digit.
     - moderate
     - The valid bits of each unit share a gate opened by the reset or any valid of the unit, so they clear. The divider opens on its start and while busy.
     - the floating-point unit bench; ``test=clip``
   * - U6
     - An enable that settles late reaches the gate's latch after it has closed, so the register loads a cycle late with valid high. The gate sits 120 to 230 ps ahead of its registers, so an enable has about 845 to 955 ps against about 1,075 ps for a register path.
     - moderate
     - Enables are registered valid bits with at most a small function of them. The flow's timing repair covers the gates' enable checks like any setup check, and the placement report gives their worst slack.
     - ``make worst-paths`` (clock gate enables: worst slack and count below zero); the sign-off slack check
   * - U7
     - Both modes hold ``scan_en`` constant, so its fall before a capture edge is timed in neither, while each gate latches its enable in the low phase before that edge.
     - minor
     - The integration notes ask for one full period of the capture clock between the fall of ``scan_en`` and the capture edge.
     - integration notes, scan
   * - U8
     - A reset in traffic leaves data registers behind closed gates with their old values while every valid bit clears.
     - minor
     - None needed. No data register is read without its valid, and the reset clears the valid bits, pointers, handshakes and counters.
     - ``test=reset_gpu``
   * - V1
     - "One addition of half the width" gives neither operand nor sign. Where SX > 0 the next near corner is near - W/2 or far - W/2; adding W/2 made the search differ from the exact one in 23,115 of 120,000 triangles.
     - moderate
     - The plan names both candidates for each case.
     - ``tests/unit/search_compare``
   * - V2
     - "The start value V + X + Y at the found quad", with X taken at the most inside column, is the found quad's most inside tile, not the first tile that the walker needs.
     - moderate
     - The plan says that the start value uses the near corners after the last level, 2 qx SX and 2 qy SY, and how the upper pair is tested.
     - ``tests/unit/search`` (value_start)
   * - V3
     - Three phrases could be misread: "lies in the box" (wholly), the box clamp without "where the edge rises", and "a square of 2^L quads".
     - minor
     - Reworded: "whose first quad lies in the box", "where SX > 0", "2^L by 2^L quads".
     - ``tests/search`` (the variant that clamps falling edges must fail, and does)
