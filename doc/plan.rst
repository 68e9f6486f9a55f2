Marjoram-TBN design plan
========================

Marjoram-TBN is the tile binner of one geometry front end. It is built on ASAP7 with a seven-layer stack (M1 to M7), at 800 MHz at the SS corner (0.63 V, 100 C), with 20 macros and about 142,000 cells (141,896 at the synthesis of release 1.1's RTL), against the requirements' estimate of about 50,000 (runs, cell count). It is laid out flat as one level named ``tbn`` with the top module ``tbn_top``. What is seen at its ports and in memory is specified in the interface document (Marjoram-TBN interface). This plan gives the structure behind it, the clocking, the floorplan, the power grid and the budgets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``gpu_clk``
     - 1.25 ns
     - the datapath, all macros and the list-write port
   * - ``fab_clk``
     - 2.5 ns, asynchronous
     - the AHB-Lite slave, the shadow registers and the interrupt

Each reset pin drives one reset synchronizer (``tbn_reset_sync``) in its own domain, whose output is asserted asynchronously and released after two edges. These two synchronizers hold the only flops with an asynchronous reset, because ASAP7 has no scan flop with one. Every other flop is reset synchronously, and only control state is reset. Datapath registers are qualified by valid bits. Every register group with an enable is clocked through ``tbn_clock_gate``, whose test enable is ``scan_en``. This holds for the pipelines too: the data registers of each stage of the projection unit, the floating-point units, the classifier, the clipper, setup and the binner load through a gate opened by the valid of the stage that feeds them, so a stage that holds no valid data is not clocked and its operands stay still. Only registers that must change on every cycle stay on the free-running clock (clock gating, below). The synchronized reset is ORed into the enable of each gate whose registers have a reset, so a gated control register still sees the reset edge. The shadow registers have no reset, so their gates do not take the reset, and their write enables are blocked while the fabric reset is asserted. ``vtx_ready``, ``prim_ready`` and ``lw_valid`` are ANDed with the inverted synchronizer output, so no transfer completes at the first edge after a reset pin falls. In test mode (``scan_mode`` = 1) the synchronizer outputs are bypassed by the reset pins.

Every crossing is a level through a two-flop synchronizer (``tbn_sync``), with data held stable by a four-phase handshake. There are five such levels.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - level
     - from
     - to
     - qualifies
   * - ``command_request``
     - ``fab_clk``
     - ``gpu_clk``
     - the command code and every shadow register
   * - ``command_acknowledge``
     - ``gpu_clk``
     - ``fab_clk``
     - (end of the command handshake)
   * - ``publish_request``
     - ``gpu_clk``
     - ``fab_clk``
     - the status snapshot (status bits, event counts, counters)
   * - ``publish_acknowledge``
     - ``fab_clk``
     - ``gpu_clk``
     - (end of the publish handshake)
   * - ``gpu_in_reset``
     - ``gpu_clk``
     - ``fab_clk``
     - (STATUS.GPU_RESET)

A command is one four-phase handshake. The register file holds the command code and keeps the shadows unchanged, raises the request and waits for the acknowledge to rise and fall again. The ``gpu_clk`` side acts once, on the synchronized rising edge of the request. Toggle-encoded crossings are not used, because a reset of one side alone would leave the two sides out of step. The ``gpu_clk`` side publishes its status the same way. It loads a snapshot register, raises the request, and reloads it only after the acknowledge has fallen. The register file copies the snapshot on the synchronized rising edge of the request. Each snapshot carries a two-bit event count for DONE, HEAP_STOP and CLIP_STOP, and the register file sets an IRQ_STATUS bit whenever its count changes, so a stop that is cleared by RESUME and raised again between two snapshots is not missed. The first snapshot after the fabric reset sets the IRQ_STATUS bits of the conditions that hold.

A synchronizer passes a level after two or three edges of its clock, so one publish round trip takes at most 8 cycles of ``fab_clk`` and 8 of ``gpu_clk`` (three for each synchronizer and one for the flop that answers it, on each side and in both directions), 30 ns at the rated clocks, and a copy lands at most 4 cycles of ``fab_clk`` (10 ns) after its snapshot loads. A command acts at the ``gpu_clk`` edge at which its acknowledge rises, just after a snapshot load at worst, so the first copy that shows it lands at most 40 ns later. COMMAND_BUSY falls at least 3 cycles of ``fab_clk`` and 2 of ``gpu_clk`` (10 ns) after that edge, which gives the interface's bound of 12 cycles of ``fab_clk`` from COMMAND_BUSY falling to a status copy that shows the command.

A gpu reset must not change a snapshot that the register file may still copy, and must not let a copy of zeroed event counts set an IRQ_STATUS bit. The reset arrives asynchronously, so ``publish_hold`` samples it, the request falls only in the cycle after that, and the snapshot does not load from then until the cycle after the release. A request cut short by the reset can still be copied, and it reads an unchanged snapshot. A snapshot loaded after the reset arrived is requested later than the reset rose, so the register file's synchronizer of the reset level shows the reset no later than the cycle after the copy. The register file therefore drops every copy while it sees the gpu reset, sets the IRQ_STATUS bits of a copy one cycle after it and only if the reset is not seen then, and reads STATUS bits 4:0, the counters and HEAP_NEXT as zero while it sees the reset. The fabric side ends a cut handshake within five cycles of ``fab_clk``, well inside the minimum reset length at the rated clocks, so both sides are idle when the first snapshot after the release is requested.

The minimum reset lengths follow from these structures. ``gpu_rst_n`` needs 16 cycles of ``gpu_clk``, which is two for its synchronizer, one for the synchronous reset of every control flop and the gated groups, and room for three cycles of ``fab_clk`` so that ``gpu_in_reset`` reaches STATUS. ``fab_rst_n`` needs 8 cycles of ``fab_clk``, which is two for its synchronizer, one for the register file and the rest for the command handshake to be seen idle on both sides.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - case analysis
   * - ``func``
     - functional
     - ``gpu_clk`` 1.25 ns, ``fab_clk`` 2.5 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - scan shift
     - both clock pins at 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Full scan uses 16 chains, chains 0 to 14 on ``gpu_clk`` balanced and chain 15 on ``fab_clk``. No chain crosses a clock domain, and no chain ends on the first stage of a synchronizer. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

Clock gating
~~~~~~~~~~~~

Each pipeline stage's data registers load through a gate opened by the valid of the registers that feed them, so the gate's enable is a register output or a small function of a few. A stage that can hold opens its gate on its own load (valid and not held), or keeps its load select in the register where that term settles late. The valid bits and the state of a unit share one gate opened by the synchronized reset or any valid of the unit, so they clear and advance, and an iterative unit (the divider) opens on its start and while busy. A data register behind a closed gate keeps its last value, and nothing reads it without its valid. The flow's timing repair covers each gate's enable check like any setup check. A gate that clocks a whole stage clocks registers that placement spreads over half the core, so the tree stage gives each gate whose registers lie more than 50 um apart a copy beside each group of them, with the same clock, enable and test enable. Without the copies the gated trees of release 1.1 reached across the core and ended 110 ps after the others (run 21).

Only the groups below stay on the free-running clock. ``scripts/clock_gating.tcl`` follows each flop's clock pin through the tree to a gate or a clock port, counts the flops on free-running clocks by unit, and holds them to this list (``tests/clock_gating/free_running.txt``), as one of the project's checks in ``make signoff``.

.. list-table:: Flops on the free-running clocks
   :header-rows: 1

   * - group
     - flops
     - reason
   * - two-flop synchronizers of the five crossing levels (``tbn_sync``)
     - 10
     - each samples the other clock's level on every edge
   * - reset synchronizers (``u_gpu_reset_sync``, ``u_fab_reset_sync``)
     - 4
     - they must see the clock while the reset pin is asserted and as it is released
   * - ``u_regs/pin_released``
     - 1
     - samples the fabric reset pin on every edge, as a synchronizer stage does
   * - ``u_control/publish_request``, ``u_regs/publish_acknowledge``
     - 2
     - the two levels of the publish handshake, which cycles without pause
   * - ``u_control/publish_hold``
     - 1
     - samples the gpu reset on every edge, to hold the status snapshot through it
   * - ``u_assembly/ready``
     - 1
     - the classifier's registered ready, recomputed from three units' state in most cycles, where a gate would cost more than the flop

Release 1.0 left 3,508 of its 17,223 flops on the free-running clocks, 2,013 of them in the projection unit and 723 in the clipper (synthesis of commit c7b5ef7, the RTL of run 19). The RTL of release 1.1 leaves 19 of 16,691.

Units and pipeline
------------------

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - job
   * - vertex buffer
     - ``tbn_vertex_buffer``
     - writes ``vtx_pos`` at ``vtx_slot`` into the fill bank, closes the batch on ``vtx_last``, reads the oldest closed bank for the assembly
   * - assembly and classifier
     - ``tbn_assembly``
     - accepts a primitive, reads its three vertices, flushes subnormals, computes the vertex tests, decides accept, reject or clip, and owns the projection input
   * - clipper
     - ``tbn_clipper``
     - holds up to four triangles to clip, clips on the planes that the outcodes mark with one FMA and one divider, writes the clip record and emits the polygon
   * - projection
     - ``tbn_project``
     - reciprocal of w, x/w and y/w, viewport transform to 16.8, one vertex a cycle
   * - setup
     - ``tbn_setup``
     - forms triangles and fans from projected vertices, signed area, facing and zero-area cull, tile box and box cull, start quad
   * - reorder buffer
     - ``tbn_reorder``
     - reserves six triangle places for each accepted primitive and returns triangles to draw order
   * - binner
     - ``tbn_binner``
     - edge setup, the start search, the walk, the tile tests of a pair or a quad and the read-modify-write of the tile table, table clear and the end-of-list walk
   * - list writer
     - ``tbn_list_writer``
     - four bank queues, clip record writes, the credit counter and the ``lw_*`` outputs
   * - frame control
     - ``tbn_control``
     - the ``gpu_clk`` end of the command and publish handshakes, the committed configuration, the frame sequence and the counters
   * - register file
     - ``tbn_regs``
     - the AHB-Lite slave, the shadow registers, the ``fab_clk`` end of both handshakes and the interrupt

The wrappers are ``tbn_sram_256x128``, ``tbn_sram_256x64``, ``tbn_regfile_128x64``, ``tbn_clock_gate``, ``tbn_sync`` and ``tbn_reset_sync``. The arithmetic units are ``tbn_fp_mul``, ``tbn_fp_fma``, ``tbn_fp_rcp`` (pipelined, with latencies in ``tbn_fp_pkg``), ``tbn_fp_div`` (iterative) and ``tbn_fp_to_fixed``. Shared types are in ``tbn_pkg``. Every unit has ``clk``, an active-high synchronous ``reset`` and ``scan_en`` for its clock gates.

The unclipped path is sized for one triangle every three cycles, set by the three reads of a single-port vertex bank. Projection runs on the read data in parallel with classification, so an accepted triangle loses no cycle. The assembly sends each vertex into projection as it is read and sends its accept, reject or clip decision to setup, which waits for it when the third projected vertex arrives. Setup discards the projected vertices of a triangle that is rejected or clipped.

A triangle to clip is pushed into the clipper's queue of four. The assembly accepts a new primitive only while the free places in that queue exceed the primitives still being classified, so a clip decision never waits. The clipper runs only the planes that the outcodes mark, keeping the input and output polygons in flops (two stores of eight vertices). When a polygon is finished it writes the clip record through the list writer, raises ``emit_request``, and sends the polygon into projection once the assembly answers with ``emit_grant``. The assembly grants at a primitive boundary and sends nothing while the grant is high. The clipper sends one vertex every second cycle, so setup produces at most one triangle every two cycles. A polygon that is rejected or dropped is sent as one marker with ``empty`` set, which completes its reorder slot.

Fans are assembled after projection, so each vertex is projected once. Setup keeps vertex 0 and the previous vertex of the polygon and forms triangle k from vertex k + 2.

The reorder buffer has 21 slots of six triangles. Each triangle takes two 128-bit entries in the two 256x64 macros side by side, at entry ``slot * 12 + position * 2``. A slot is reserved when the primitive is accepted and freed when its last triangle has gone to the binner, so a primitive never waits for space inside the shared projection pipeline and the clipper cannot deadlock against it. A triangle whose slot is the oldest one outstanding bypasses the macros. A macro write has priority over a read, and a staging register holds the second half of a triangle being written.

The binner computes each triangle's edge functions at the start quad and at the box origin with one shared product tree, one edge a cycle, and steps them by additions of shifted gradients. The next triangle's edges wait in holding registers and are loaded in the cycle of the current triangle's last step, and the walk steps over the start quad when it reaches it. With LANES = 2 the binner tests one pair of tiles a cycle, the upper pair of a quad and then the lower one, so a stream of large triangles takes two cycles a quad. With LANES = 4 it tests a quad a cycle. With LANES = 8 it tests two quads a step, side by side or stacked when the box is one quad wide (review case R11), and updates the table for one quad a cycle. Each covered quad needs at least one list word, so updating two quads in one cycle would gain nothing against the port's one word a cycle.

The two tiles of a pair share a list, so a triangle writes one 64-bit word for each pair that it covers, with a null entry in the half of an uncovered tile. A quad needs at most two list words, and a stream of one-quad triangles that each cover all four tiles stays at the front end's three cycles a triangle. The two tiles of a pair lie in banks 0 and 1 (upper pair) or 2 and 3 (lower pair) at the same macro, word and half, and the two banks keep the pair's record in step: both read it, both apply the same update when either tile is covered, and both write it back. The even bank sends the list word to its queue, and the odd bank sends the link word when the block fills, so each bank queue takes at most one write a step. A pair's first block is filled from place (px XOR ty) mod 4. Without that stagger, a round-robin stream of four-tile triangles over 64 quads filled every pair's block in the same 64 triangles, asked the port for four writes every three cycles, and ran at 3.347 cycles a triangle.

A triangle with no vertex in the grid would otherwise walk from its box's first quad past every empty quad before its first covered one (993 cycles in run 9's off-grid case). The binner first searches for a start quad with up to five levels of a quadrant search over the smallest square of 2^L quads that holds the box (start search, below). A triangle that the search finds touching no tile in the box is not walked.

.. list-table:: Latency of an isolated unclipped triangle, ``gpu_clk`` cycles
   :header-rows: 1

   * - stage
     - cycles
   * - primitive accepted, three vertex reads, last data registered
     - 5
   * - classification decision (guard-band products, compares)
     - 4, in parallel with projection
   * - projection of the third vertex (reciprocal, multiply, FMA, fixed point)
     - about 14 beyond the third read
   * - setup
     - 4
   * - reorder bypass
     - 1
   * - binner: capture, edge setup on the shared tree, table read, update, queue write
     - 7, one more when the first covered tile is in the lower pair with two lanes, and L + 2 more for a start search of L levels
   * - list queue and output register (an empty queue passes the word on in the cycle it arrives)
     - 1
   * - total, ``prim_valid`` and ``prim_ready`` to the first ``lw_valid``
     - 32 measured, 40 with the start search of five levels, limit 40

Start search
------------

The search runs for a triangle that has no vertex in the grid and a box of more than one quad. Its square is the smallest square of 2^L by 2^L quads (L from 1 to 5) that holds the box, with its first quad at the box's first quad. Each level tests the four quadrants of the present square in the order upper left, upper right, lower left, lower right, takes the first one that passes as the next square, and takes the lower right one when none passes. A quadrant passes when its first quad lies in the box and, for each of the three edges, the edge value at the quadrant's most inside tile corner is not negative. The search finds a triangle when a quadrant of the first level passes. Where the edge value rises along x (SX > 0), a quadrant that holds the box's last column of quads, or reaches past it, is tested at the box's last tile column instead of its own last one, and the same holds for rows. The walker then starts at the found quad, and at its lower pair with two lanes when the upper pair fails the same test, or lies above the box. The tests are exact, so the found quad is the one that the interface document defines, and the walk and the heap order follow from it.

For each edge the walker's value V is taken at the most inside corner of the first tile of the box's first quad, with the steps SX and SY of one tile and the offsets FX and FY of the box's last tile column and row, all in the walker's units. The test at tile offsets (cx, cy) is the sign of V + X + Y with X = cx SX and Y = cy SY, where cx is the quadrant's last column counted from the box's first quad where SX > 0 and its first column otherwise, and likewise cy. The search keeps X and Y relative to V, for each edge and axis a value at the near corner, one at the far corner and the quadrant width, and adds V only in the test. The first level's corners, SX (2^L - 1) and SX (2^(L+1) - 1) where SX > 0, and 0 and SX 2^L otherwise, depend on the steps alone, so they are formed in the cycle after the triangle is taken, beside the clamp of V and without an addition that waits for V. Each level forms both candidates for the next level's corner before the choice, and the choice only selects. Where SX > 0 the candidates for the next near corner are near - W/2 and far - W/2, with W the present quadrant width, and the next far corner is the present near one (left quadrant) or far one (right quadrant). Otherwise the candidates for the next far corner are near + W/2 and far + W/2, and the next near corner is the present near or far one.

The relative values fit in 34 bits, because SX and SY are at most 2^27 in size and the offsets at most 63 tiles, less than 2^33 in all. V is clamped to [-2^34, 2^34 - 1] for the tests, which then fit in 36 bits: where V lies outside, the sum of the two offsets (less than 2^34 in size) cannot change its sign, so the clamped test gives the sign of the unclamped one. The search keeps V and a flag that V lies outside, and the clamp selects at the tests beside the box selects of the corners, so it costs the level loop no delay and saves a clamped copy of 35 registers an edge. After the last level the near corners are 2 qx SX and 2 qy SY for the found quad (qx, qy), so the walker's start value is V + near X + near Y, formed from the unclamped V, and exact. The upper pair of the found quad is tested with the clamped V at its most inside column (the far corner where SX > 0, or FX in the box's last quad column, else the near corner) and the near row. The search adds L + 2 cycles: the cycle that takes the triangle, one that clamps V, and one a level.

Unit connections
----------------

The units meet at the interfaces below. Streams without a ready signal cannot stall, and the producer guarantees the stated spacing. Counts and levels go to ``tbn_control``.

.. list-table:: Internal interfaces
   :header-rows: 1

   * - from
     - to
     - signals
     - rule
   * - ``tbn_control``
     - all
     - ``configuration`` (``config_t``), ``frame_start`` (pulse), ``resume`` (pulse)
     - ``configuration`` changes only at ``frame_start`` and, for the two limits, at ``resume``
   * - ``tbn_control``
     - ``tbn_assembly``
     - ``accept_enable``
     - high while the frame is active, the clear is done and no FLUSH has arrived
   * - ``tbn_vertex_buffer``
     - ``tbn_assembly``
     - ``batch_ready``, ``read_data`` [127:0]
     - ``read_data`` is valid the cycle after ``read_valid``
   * - ``tbn_assembly``
     - ``tbn_vertex_buffer``
     - ``read_valid``, ``read_slot`` [7:0], ``release``
     - ``release`` is a pulse after the last read of the ``prim_last`` primitive
   * - ``tbn_reorder``
     - ``tbn_assembly``
     - ``slot_available``, ``next_slot`` [4:0]
     - a slot can be taken in any cycle with ``slot_available`` high
   * - ``tbn_assembly``
     - ``tbn_reorder``
     - ``reserve``
     - one pulse per accepted primitive
   * - ``tbn_assembly``
     - ``tbn_project``
     - ``vertex_valid``, ``vertex`` (x, y, w), ``vertex_tag`` (``vertex_tag_t``)
     - at most one vertex a cycle, never while ``emit_grant`` is high
   * - ``tbn_assembly``
     - ``tbn_setup``
     - ``decision_valid``, ``decision_accept``, ``decision_clip``
     - one per primitive, in order, before its third projected vertex leaves projection
   * - ``tbn_assembly``
     - ``tbn_clipper``
     - ``clip_push``, ``clip_vertices`` (three ``vertex_t``), ``clip_slot``, ``clip_id``, ``clip_planes`` [4:0]
     - at most one push every three cycles
   * - ``tbn_clipper``
     - ``tbn_assembly``
     - ``clip_free`` [2:0], ``emit_request``; back ``emit_grant``
     - the grant stays high until ``emit_request`` falls
   * - ``tbn_clipper``
     - ``tbn_project``
     - ``emit_valid``, ``emit_vertex`` (x, y, w), ``emit_tag``
     - one vertex every second cycle while granted
   * - ``tbn_clipper``
     - ``tbn_list_writer``
     - ``record_valid``, ``record_write`` (``memory_write_t``); back ``record_ready``
     - a write leaves when both are high
   * - ``tbn_project``
     - ``tbn_setup``
     - ``projected_valid``, ``screen_x``, ``screen_y`` [23:0], ``saturated``, ``projected_tag``
     - fixed latency from either input
   * - ``tbn_setup``
     - ``tbn_reorder``
     - ``event_valid``, ``event_slot``, ``event_position`` [2:0], ``event_has_triangle``, ``event_triangle`` (``triangle_t``), ``event_done``
     - at most one event every two cycles
   * - ``tbn_reorder``
     - ``tbn_binner``
     - ``triangle_valid``, ``triangle`` (``triangle_t``); back ``triangle_ready``
     - triangles in draw order
   * - ``tbn_binner``
     - ``tbn_list_writer``
     - per bank ``entry_valid``, ``entry`` (``entry_write_t``); back ``entry_free`` [2:0] per bank
     - the binner issues a step only when every bank queue has room for every step in flight
   * - ``tbn_list_writer``
     - ``tbn_control``
     - ``credits_full``, ``queues_empty``
     - used by FLUSH
   * - units
     - ``tbn_control``
     - ``idle`` of each unit, ``heap_stop``, ``clip_stop``, ``heap_next``, ``saturated`` and the count pulses
     - ``entries_written`` carries up to four entries a cycle

Tile table
----------

The tile grid is up to 64 by 64 tiles of 8 to 64 pixels. Tile (tx, ty) lives in bank {ty[0], tx[0]}, macro {ty[1], tx[1]} of that bank, word {ty[5:2], tx[5:3]} and half tx[2], so a quad touches each bank once. Writes use the mask, so only the updated half of a word is written. A tile record is a 26-bit write pointer (the entry index of its pair's next list word) in bits 25:0 and a 6-bit fill count of the words in the current block in bits 31:26, and the two tiles of a pair always hold the same record. A fill count of 63 marks a pair that has no word yet. The clear after START writes a fill count of 63 into both halves of every word of the sixteen macros, one word of each macro a cycle, in 128 cycles, and leaves the pointers as they are. Each bank keeps its own clear counter beside its column, because one counter driving the write masks of all sixteen macros missed setup by 101 ps in run 9. The binner takes the pointer of a marked pair from its first-block index, which it computes when the step is issued.

The update is a read, then the compare and increment in the next cycle, then the write in the cycle after. Back-to-back hits on one tile must not stall. Two pairs share a word, and with 4 lanes a box three quads wide reads tile (4, y) in the cycle in which tile (0, y) of the same word is written, so hazards are tracked by word, not by tile. The word addresses (bank, macro, word) of the two updates still in flight are compared with the read when it is issued, each update in flight carries its whole 64-bit word, and the update takes the newest word through a three-way select before it changes its own half. The compare, select, 26-bit increment and block switch fit in one cycle after the registered macro read. The macro's clock-to-output is 218 ps at its typical view, 240 ps with the 10% derate that a typical-only view takes. The simulation model of the two-port macro returns an unknown word when one word is read and written in the same cycle, so the bench exercises the forwarding.

The heap stop is decided before a step is issued. The binner compares HEAP_NEXT, plus the worst-case blocks of the steps in flight and the pairs of the new step, with HEAP_LIMIT. When that bound passes the limit it waits for the steps in flight to finish, and then stops only if the exact HEAP_NEXT plus the new step passes it. The stop point therefore depends only on the triangles and the limits, never on timing.

Floorplan
---------

The outline is sized from the synthesized netlist. Every DFFHQN flop is
counted as the SDFH scan flop that replaces it (0.0729 um2 more at x1), the
cells and the 20 macros are added, and the sum is divided by the starting
utilization of 53%. The aspect is 1.6:1 with the long edges north and south.
The height is rounded up to a multiple of 2.16 um, the least common multiple
of the 0.27 um row and the 48 nm M4 track pitch, so that a macro flush with
the north or south edge has its M4 pins on tracks. The width is rounded up
to the 54 nm site.

==========================================  ==============
Item                                        Value
==========================================  ==============
cells at synthesis                          15,815 um2
scan flops in place of 15,385 plain ones    +1,122 um2
20 macros                                   8,708 um2
core area at 53%                            48,386 um2
core (width by height)                      276.588 by 174.960 um
==========================================  ==============

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 322d53d on. The die is the core, with no
margin, so the outline is 276.588 um wide and 174.960 um tall, 48,392 um2,
from the synthesized area above at the starting utilization of 53%. From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and the outline follows a new synthesis only when such a change
moves the area by more than the rounding above.

Changes at closure
~~~~~~~~~~~~~~~~~~

Run 9 left five causes in the RTL, and they are changed together in one rebuild from synthesis.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
   * - lists shared by the two tiles of a pair, one 64-bit word a pair
     - one-quad triangles on four tiles ran at 4.023 cycles against 3, because each tile had its own list and the port takes one address a cycle (review case S5)
   * - start search for a triangle with no vertex in the grid
     - the off-grid case reached its first write after 993 cycles against 40 (review case S6)
   * - LANES = 2
     - no lane count reaches the planned size, and 2 comes nearest it. The rate for large boxes scales with the lanes, so two lanes take two cycles a quad
   * - a clear counter in each bank
     - one register drove the write masks of all sixteen tile-table macros and missed setup by 101 ps
   * - unsigned queue index in the list writer's arbiter
     - a signed 2-bit index was read as unsigned by Verilator and as signed by synthesis, so the RTL and the netlist could order a clip record differently against queues 2 and 3

Run 10 built the tree on that RTL and then missed setup by 211.7 ps before
repair, at paths that the ideal clocks of placement had not shown. A clock
gate sits early in the tree, 120 to 230 ps ahead of the registers that it
clocks, so an enable that settles late in the cycle misses at the gate. A
second cause was fanout: the bank's clear register fed 540 macro pins through
a chain of buffers. The changes below, each with the same function at the
ports, followed in the rebuilds of runs 11 to 14.

.. list-table:: RTL changes after run 10's clock tree
   :header-rows: 1

   * - change
     - figure that called for it, at the tree stage unless noted
   * - a copy of the clear state and of the write half at each tile-table macro
     - -101.8 ps at the write masks
   * - the search's clock gate opens on the request, and only the origin, level and found registers load at the start, which waits for the walker
     - -211.7 ps at the search's gate, -65.1 ps at its box registers
   * - a register that notes whether the search's origin is at the box's last column
     - -120.3 ps into the walker's second step
   * - the walk's value and row clocks run for the whole walk, with the load and step selects in the registers
     - -95.4 ps at the value gate
   * - the update clock runs for the whole walk, with the issue select in the registers
     - -71.3 ps at the update gate
   * - one write-half register a macro, each in a process of its own, since synthesis merged equal bits of one register
     - -133.9 ps at the write masks (run 11)
   * - the signs of the quadrant and upper-pair sums from a prefix carry tree
     - -125.8 ps into the walker's second step (run 11)
   * - a last-column register for each edge of the search, and a copy of the edge count for each of the setup's four operand selects
     - -87.1 and -81.1 ps (run 13)
   * - the clear writes only the fill counts, the pointer of a pair with no word is not read, so it drives 12 data bits of a bank's macros
     - 151,107 cells against the size check's 150,000 (run 12)
   * - a quadrant choice for each edge of the search, in a module of its own, and the next level's box flags formed for both halves ahead of the choice
     - -4.1 ps at the search's corner registers at sign-off, 339 ps of the path in the choice's chain of buffers to 369 registers a bit (run 17)
   * - the sign of each quadrant and upper-pair sum in a module of its own
     - -93.1 ps at placement with the per-edge choice alone, where synthesis had folded the tree into the selects around it as ripple chains (run 18's first synthesis)
   * - the start value's add in a module of its own
     - -118.5 ps after the routed ECO at the walker's value register, where synthesis had folded the carry-save sums and the add into one chain of about 30 cells (run 18)

The planned netlist of about 50,000 cells and 7,500 um2 would give a core of
about 221 by 138 um. The synthesized RTL is twice that, so the outline
follows it until the RTL shrinks. Rows within 0.77 um of the north and south
edges are removed, because their outer rails would lie half outside the die
or under the pins and get no vias.

The macros are placed by the floorplan stage from their master names, in the
order of their instance names. All their pins are on M4 at one edge, the
west edge in R0, so each pair faces a shared channel with one macro in MY.

=====================  ===========  ========================  =======================================
Macros                 Orientation  Lower left (um)           Rule
=====================  ===========  ========================  =======================================
VB0 (256x128)          MY           (0, 90.96)                flush with the west and north edges
VB1 (256x128)          R0           (28.728, 90.96)           12 um channel east of VB0
RB0 (256x64)           MY           (147.636, 64.80)          centred in height, east of centre
RB1 (256x64)           R0           (174.366, 64.80)          10 um channel east of RB0
tile table column 0    MY           (215.136, 0)              14 um channel to column 1
tile table column 1    R0           (237.502, 0)              back to back with column 2
tile table column 2    MY           (245.862, 0)              14 um channel to column 3
tile table column 3    R0           (268.228, 0)              flush with the east and south edges
=====================  ===========  ========================  =======================================

Each column holds one bank, macros 0 and 1 abutted from the south edge and
macros 2 and 3 abutted from 69.12 um, the next multiple of 2.16 um, so every
macro has its pins on M4 tracks. The column is 136.32 um tall.

A channel must hold the logic that serves its macros and room for five hold
buffers on each macro input (BUFx2, 0.0729 um2), at a local density of 60%,
inside two 2 um halos.

==================  ============  ==========  ===========  ===========  ===========
Channel             Macro inputs  Hold room   Logic        Needed       Chosen
==================  ============  ==========  ===========  ===========  ===========
vertex buffers      2 x 139       101 um2     64 um2       7.3 um       12 um
reorder buffers     2 x 75        55 um2      47 um2       8.0 um       10 um
tile table, each    8 x 146       426 um2     200 um2      11.8 um      14 um
==================  ============  ==========  ===========  ===========  ===========

The vertex channel is wider than needed, because the whole vertex word
crosses it twice, once as write data and once as read data. The binner lanes
and list queues take a 24 um band between the reorder pair and the tile
table, under the list-write pins. A placement blockage covers the space above
the tile table when it is narrower than 14 um, and soft blockages 4 um deep
keep logic out of the mouths of the five channels.

Pins
----

The north pins sit on M5 at a pitch of 0.48 um (ten tracks) in the order of
the interface tables, bit 0 at the west. The vertex group starts 1 um from the
west corner, the list-write group ends 1 um west of the tile table, and the
primitive group is centred between them. On the south edge ``gpu_clk`` is at
the middle, the AHB, interrupt and scan pins to its west and the resets and
``fab_clk`` to its east.

Power grid
----------

Supply enters only through pins at the west and east ends of the M6 straps.

=====  =========  =========  ===========  ====================================
Layer  Width      Pitch      Track share  Role
=====  =========  =========  ===========  ====================================
M1/M2  0.018 um   0.54 um    rails        followpins on every row
M4     0.312 um   3.24 um    29.6%        in standard-cell regions, centred on
                                          a rail of its own net
M5     0.12 um    5.4 um     10.7%        down to the rails and the macros'
                                          M4 supply pins
M6     0.544 um   4.736 um   29.6%        full width, the only supply pins
M7     0.544 um   9.472 um   14.5%        north to south across M6
=====  =========  =========  ===========  ====================================

A 0.544 um M6 strap, the widest in the layer's width table, keeps every track
whose centre lies within 0.272 + 0.072 + 0.016 = 0.360 um of its own centre,
which is 11 tracks at the 64 nm pitch. VDD and VSS take 22 tracks a period,
so 30% allows a period of at least 73.3 tracks. The grid uses 74 tracks,
4.736 um, or 29.7% (29.6% measured over the die). M7 runs at twice that pitch.
An M4 strap of 0.312 um, the widest that stays 72 nm from the via pads on
the other net's rails, keeps 10 tracks of 48 nm, and six rail pairs (3.24 um)
give 29.6% in the cell regions (20.2% over the die). The macros' pins fill
their channel edges, so M4 does not continue through the channels. The V6 arrays use a cut pitch of 78 nm, since the
default arrays break the 45 nm V6 spacing.

IR drop
-------

The drop is estimated on the placed database by ``scripts/ir_power.tcl`` and ``scripts/ir_estimate.tcl``, with the supply fed only at the M6 strap ends. The macros alone drop about 15 mV of the 21 mV allowed (3% of 0.7 V). Every further mW of cell power adds about 1.07 mV, which matches a one-dimensional estimate of M6 alone (0.92 mV per mW), so M6 carries nearly all of the current. The limit therefore leaves about 5 mW for the cells, against about 256 mW at a default activity of 0.1. Doubling the M4 straps in the cell regions lowered the drop by 8% in a trial. The sign-off command's ir check adds the requirements' full-rate figure of each macro to the macro's own Liberty power, which charges 1.345 pJ on every clock edge, so it counts every macro twice. The project's own solve (``scripts/ir_check.tcl``) gives each macro its full-rate figure alone and each cell its power from the workload's activity, and stands in at 3%. On run 9's final layout it reads 5.39% on VDD. A scaling of layer resistances there showed that M6 carries most of the east-west current (half its resistance gives 22.8 mV against 37.7), and that the drop grows by about 0.72 mV for each mW of cell power. The grid attempt widened the M4 straps (35.8 mV), the floorplan attempt moved the reorder pair east and left a density band (no gain at the peak), and the power attempt gates the macros' clocks when they are not accessed, which lowers the command's figure but not the own solve's. Meeting 3% needs cell power under about 7 mW, against 29.8 mW in the workload.

Verification
------------

A Python reference model (``model/``), bit-exact with the arithmetic of the interface document, computes the final memory image, the status and the counters of a stimulus. A generator writes each stimulus and its expected results into ``tests/cases/``, and each generated file says so. The self-checking testbench in ``tb/`` reads them and compares the final memory image, the order of entries in each tile's list and the counters. The order of writes across tiles is free, so the bench compares each list and not the order of writes.

Besides the sign-off command, ``make signoff`` runs the project's own checks
on the final views. Each has a negative script (``make negatives``) that
shows it failing on a bad input.

====================  ==========================================  ==========================================
Check                 What it does                                Known limits
====================  ==========================================  ==========================================
``tests/scan``        traces the 16 chains of the final netlist   Verilator has no unknown state, so a bad
                      and shifts a pattern through all of them    stage shows as random data. Both clocks
                      with cell models from Liberty               run in phase, so a chain that changes
                                                                  clock is not seen here (the stitching
                                                                  check is).
``tests/reset4``      four-state Icarus simulation of the RTL:    Idle ports only. The resets of
                      no control output or gated clock unknown    ``accept_enable`` in the control unit and
                      after the power-up reset and after each     the ``|| reset`` terms of the binner's
                      reset alone                                 heap and headroom gates and the clipper's
                                                                  record gate can be removed without an
                                                                  unknown reaching a port while idle.
``gds_layers``        fails on any shape above M7 or on a layer   none known
                      it does not know
floorplan, SLVT,      utilization, macros, pins and keep-outs;    the layer share counts straps, not vias
track share           SLVT share; M6 and M7 grid track share
====================  ==========================================  ==========================================

The project's clock-tree check (``scripts/clock_tree_check.tcl``) reads the
slew at every clock-tree pin, and the skew and insertion at the register and
macro clock pins, in both modes at every corner, one session each, and holds
them to the constraints' clock-path limit and the targets below.

Timing budgets
--------------

Setup is closed at the SS corner (0.63 V, 100 C) and hold at SS and FF, in both modes, with 5% on-chip variation on cells and nets early and late. The macros have only a typical view, so their cells are derated by 10% instead.

.. list-table:: Budget of one ``gpu_clk`` cycle
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,250
   * - setup uncertainty
     - 38
   * - flop clock-to-output and setup, LVT at SS
     - about 80
   * - 5% late derate on the remaining path
     - about 55
   * - logic and wire left in a register-to-register stage
     - about 1,075

The tile-table loop starts at a macro output. The macro's clock-to-output is 218 ps at its typical view and 240 ps with the derate, so after the uncertainty, the capturing flop's setup and the derate about 900 ps remain for the word select, the compare, the 26-bit increment and the block switch.

Port budgets count from the mean clock arrival at the registers. Every port is driven by BUFx4_ASAP7_75t_L and loaded with 5 fF.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - outside delay
     - left inside the block
   * - vertex and primitive inputs
     - 560 ps
     - 652 ps to the first register, after uncertainty
   * - ``vtx_ready``, ``prim_ready``
     - 560 ps
     - 652 ps from the register
   * - ``lw_valid``, ``lw_addr``, ``lw_data``, ``lw_strb``
     - 625 ps
     - 587 ps from the output register
   * - ``lw_credit``
     - 500 ps
     - 712 ps
   * - AHB-Lite and ``irq`` (``fab_clk``)
     - 1,000 ps
     - 1,462 ps
   * - scan data pins in ``func``
     - 40% of the period
     - 60% of the period

In ``shift`` every port has 4 ns outside the block against a 10 ns period. Paths between ``gpu_clk`` and ``fab_clk`` pass only through the five synchronized levels and the data that they qualify, and are bounded by a maximum delay without clock latency and excluded from hold checks.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The targets hold for ``gpu_clk`` at every corner and in both modes. They are
measured on the rising arrival at each register and macro clock pin, midway
between its early and late value. Skew is the spread of these arrivals and
insertion is their mean. The macros join the register tree once it is built,
each clock pin on a buffer of its own, so they count like any register.

Three budgets bound the tree. Port budgets count from the mean arrival, so
insertion costs the ports nothing, while a register away from the mean loses
that distance on its port paths. The sign-off clock check holds every register
on a port path within 5% of the period (62.5 ps) of the mean at every corner,
and the tightest port budget (587 ps inside the block, on the list-write
outputs) absorbs that distance. Insertion costs every path whose two clock
paths part in the tree, because the 5% early and late derates act on both
paths below the point where they part, which shows up as 10% of that part.
The setup uncertainty (38 ps) and the hold uncertainty (10 ps) stay in the
constraints after the tree, so neither of them covers skew or these derates.

Setup sets the insertion. The cycle budget above keeps 1,075 ps for logic and
wire after the data derate; the clock paths' derates are given 30 ps of it at
SS. With a common part of 80 ps at SS (the root buffer and the first levels),
10% of the insertion below it stays within 30 ps up to 380 ps of insertion.

Hold at FF sets the skew, on paths with no logic between two flops. Every
scan link is such a path, and one whose two flops share a leaf holds with
14 ps to spare. A link between two groups of the tree (two clock gates, or a
gate and the free registers) also sees the difference in their arrivals and
the derates below their common part. In run 9 the links saw up to 121 ps of
skew at FF and took 12,321 of its 13,554 hold cells. The targets let such a
link hold with one delay cell at most.

==============================================================  =======
Hold budget of a scan link at FF                                 ps
==============================================================  =======
clock-to-QN of SDFHx1, with the early derate                     28.4
SI hold time                                                     -4.7
hold uncertainty                                                 -10.0
left with both flops on one leaf                                 13.7
one HB4xp67 delay cell, with the early derate                    +33
left for skew and derates between two groups                     46.7
derates on 380 ps of insertion at SS (230 ps at FF), below a
common part of 50 ps at FF                                       -18.0
skew left at FF                                                  28.7
==============================================================  =======

On run 19's final database the FF figures were 0.61 of the SS insertion and
0.62 of the SS skew, so 28.7 ps at FF is 46 ps at SS. The targets are
therefore 45 ps of skew and 380 ps of insertion, held at every corner, of
which SS has the largest figures. Each picosecond of insertion above the
target costs 0.06 ps of the hold budget at FF, so a tree that needs more
insertion must have correspondingly less skew.

Every pin on a clock path is held to 60 ps of slew at every corner by
``set_max_transition -clock_path`` in both modes, the limit that sign-off
sets on clock pins at TT. The tree stage builds to 50 ps at SS on placement
parasitics, to leave room for the routed wires.

Layout flow after placement
---------------------------

Each stage reads the database of the one before and writes its own, and
``make`` reruns a stage when the content of its scripts or constraints
changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - clock tree
     - ``flow/cts.tcl``
     - gives each clock gate whose registers lie more than 50 um apart a
       copy beside each group of them (``flow/clock_gate_copy.tcl``), then
       builds the tree with BUFx12f at the root and BUFx4 to BUFx12f below,
       in clusters of at most 16 sinks within 20 um and without dummy loads,
       moves each leaf buffer to the centre of its sinks, then balances the
       groups of sinks (below one clock gate, one leaf buffer or one macro
       buffer) to the 85th percentile of their arrivals with BUFx4 steps of
       26 ps, in three passes that also remove buffers from a group that
       ends late. The macros' clock pins are off the clock while the tree is
       built; each then gets a BUFx12f of its own, which hangs on the output
       of the macro's own clock gate, as the RTL has it, with the gate's
       clock pin fed by a BUFx12f from the tree (run 14 hung them on the
       ungated tree, which the equivalence check found)
   * - repair after the tree
     - ``flow/cts_repair.tcl``
     - reads the constraints with the tree built, repairs slew, capacitance
       and setup at SS, delays each reset pin to its synchronizer until the
       removal check holds at FF by 20 ps, and repairs hold at SS and FF with
       a 5 ps margin
   * - global routing
     - ``flow/global_route.tcl``
     - routes signals on M2 to M7 and clock trunks on M4 to M7, with layers
       assigned by resistance so that long nets go up, then repairs slew,
       capacitance and setup on the routed estimate
   * - detailed routing
     - ``flow/detail_route.tcl``
     - routes on the same layers, 20 passes at most
   * - routed ECO
     - ``flow/eco.tcl``
     - extracts the routed wires and reads them at SS, TT and FF, splits
       each clock leaf net with a clock pin over 55 ps at SS between its
       buffer and a copy of it, gives each tie load its own tie cell, and
       repairs with the routed cells locked: slew and capacitance (10%
       margin, and a buffer halfway to the loads and clock-tree cell inputs
       that repair leaves over their limits), hold (8 ps margin, with the HB1
       to HB4 delay cells freed) and setup (20 ps margin, threshold swaps
       first), with the changed nets estimated from placement. It then gives
       the changed nets new global routes and routes the design once more,
       saves the database before extraction, which orders each net's wire
       into one path and drops the router's minimum-area patches (run 14),
       and extracts. Up to run 19 a second stage made these repairs on the
       ECO's wires and routed a third time; the router lays every wire again
       even where the unchanged nets keep theirs, so the repairs now come
       before the ECO's one routing
   * - threshold swaps on the routed wires
     - ``flow/route_swap.tcl``
     - reads the ECO's database and extraction at SS, TT and FF.
       Rounds on the data paths swap L cells to SL on every path that misses
       setup at SS by less than 3 ps, on the worst path from every register
       with an output under that margin, and at the driver of every pin over
       the slew limit; they swap the registers that start or end such paths
       where every path through their pins keeps 2 ps of hold at every
       corner (run 14's last miss, -4.9 ps, was SL from the register's
       output on), and SL cells back to L on paths within 2 ps of a hold miss
       where setup keeps 28 ps. Rounds on the clock then swap, for each
       failing path, the L clock buffer nearest the launch register that the
       capture register's clock does not pass, which brings the launch
       earlier; a set of such swaps stays only where setup TNS improves, WNS
       does not fall and hold keeps its margin at every corner, and where a
       set fails each buffer is tried alone. Data and clock rounds repeat in
       up to three passes. Clock gates are never swapped. The L and SL cells
       of one size share outline and pins, so no cell moves and no wire
       changes, and the stage's extraction is the ECO's
   * - shift-mode hold on the routed wires
     - ``flow/route_shift.tcl``
     - reads the swap stage's database at FF alone, with the parasitics
       read before the shift-mode constraints as sign-off reads them, where
       every port, the reset pins too, has a least input delay of zero from
       the register with the mean clock arrival, and takes the hold misses
       that the flow's own view does not hold (run 16: ``fab_rst_n`` to
       ``u_regs/pin_released``, -2.0 ps; run 19: ``ahb_hwdata[7]`` to two
       ``u_regs`` shadow registers, -0.9 ps): in each round it tries the L
       clock buffers nearest the capture registers that the launch clocks do
       not pass, the capture registers, and both, to SL, and keeps the set
       with the best worst hold, until that reaches 2 ps
   * - finish
     - ``flow/finish.tcl``
     - places fill, removes placement blockages and writes the final
       database, DEF and netlist, from which the GDS is streamed

The flow times the test controls free, so that shift paths are repaired with
the functional ones. In that view the reset pins' early arrival is the least
mean clock arrival over the loaded corners, as in the ``shift`` mode, and
their hold relation is kept only to the synchronizers' removal checks. The
shift-mode hold stage reads the ``shift`` constraints themselves and takes
what that view leaves out. The stages before it load two or three corners in
one session and read the constraints before the parasitics, so the register
that the port budgets count from is chosen over all those corners and
without wire delays. Their port paths can then read better than sign-off's
(run 19: +0.7 ps at FF where sign-off read -0.9 ps), and only the shift-mode
stage judges them as sign-off does.

Leaf nets are routed on M2 and M3, whose resistance is why the leaf buffers
are centred and the clusters kept small: the sign-off limit on clock-pin
slew at TT is 60 ps. A cluster can still take sinks from two places some
25 um apart in the clipper queue, and the ECO splits such a leaf.
Hold repair in the ECO uses the HB delay cells, which the platform otherwise
bars. With buffers alone it added 4,176 cells, and global routing of that
database still had 1,052 overflows after five iterations, most of them
around the clipper queue. The delay cells did the same repair with 138. The ECO session holds both
corners' parasitics and the router, and reached 27 GB in a trial, so nothing
else large should run beside it.
