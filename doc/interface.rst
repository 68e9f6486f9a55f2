Marjoram-TBN interface
======================

Marjoram-TBN takes post-transform vertex positions and triangles from the shader-output buffer, clips the triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, and appends an entry for every screen tile that the triangle covers to the list that the tile shares with its neighbour. The lists are written to memory through the L2 write port. Software programs the block through an AHB-Lite register port on the fabric clock, starts a frame, feeds it, flushes it and then reads the lists.

This document states what is seen at the ports and in memory. It is complete enough to verify the block from. Where two requests can meet on one address or resource, it gives the outcome or says that the order is free.

Ports
-----

The vertex, primitive and list-write ports are synchronous to ``gpu_clk``, and the AHB-Lite group and ``irq`` to ``fab_clk``. Both resets are asynchronous. A transfer on a valid/ready port takes place at a rising edge of its clock at which both are high. Valid may fall again before its transfer, and nothing is taken then. Ready never depends combinationally on valid. ``lw_addr``, ``lw_data`` and ``lw_strb`` have no reset and are meaningful only while ``lw_valid`` is high. ``ahb_hrdata`` is zero outside the data phase of a read, and ``ahb_hresp`` is always low.

.. list-table:: Vertex port (``gpu_clk``)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``vtx_valid``
     - in
     - 1
     - a vertex is offered
   * - ``vtx_ready``
     - out
     - 1
     - the block takes the vertex
   * - ``vtx_slot``
     - in
     - 8
     - slot of the vertex in the batch
   * - ``vtx_pos``
     - in
     - 128
     - clip-space position, binary32 x in bits 31:0, y in 63:32, z in 95:64, w in 127:96
   * - ``vtx_last``
     - in
     - 1
     - the vertex closes the batch (an addition to the neighbour's listed fields)

.. list-table:: Primitive port (``gpu_clk``)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``prim_valid``
     - in
     - 1
     - a triangle is offered
   * - ``prim_ready``
     - out
     - 1
     - the block takes the triangle
   * - ``prim_id``
     - in
     - 24
     - primitive ID, written into its list entries
   * - ``prim_slot0`` to ``prim_slot2``
     - in
     - 8 each
     - slots of its three vertices in the oldest closed batch
   * - ``prim_last``
     - in
     - 1
     - the triangle is the last one of its batch (an addition to the listed fields)

.. list-table:: List-write port (``gpu_clk``)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``lw_credit``
     - in
     - 1
     - one credit returned for each cycle in which it is high
   * - ``lw_valid``
     - out
     - 1
     - a write is sent in this cycle
   * - ``lw_addr``
     - out
     - 32
     - byte address of a 64-bit word, bits 2:0 are zero
   * - ``lw_data``
     - out
     - 64
     - write data, the entry at the even entry index in bits 31:0
   * - ``lw_strb``
     - out
     - 8
     - byte strobes, bit i enables byte i of ``lw_data``

.. list-table:: Register port, interrupt and test (``fab_clk`` unless stated)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - interrupt, high while an enabled interrupt status bit is set
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chain ends, chain 15 on ``fab_clk``, the others on ``gpu_clk``
   * - ``gpu_clk``, ``fab_clk``
     - in
     - 1 each
     - 800 MHz datapath clock and 400 MHz fabric clock, asynchronous to each other
   * - ``gpu_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     - active-low resets of the two domains, asynchronous

Clocks and resets
-----------------

The two clocks are asynchronous. Both must run while either reset is asserted.

Each reset is asserted asynchronously and released through a synchronizer in its own domain, at the second rising edge of that domain's clock after the pin rises. ``gpu_rst_n`` must stay low for at least 16 cycles of ``gpu_clk``, which covers its synchronizer, the pipelines it clears and three cycles of ``fab_clk`` for the register file to see it. ``fab_rst_n`` must stay low for at least 8 cycles of ``fab_clk``. These minimum lengths are for the rated 800 and 400 MHz. The two resets can be asserted and released in any order.

While ``gpu_rst_n`` is low:

* ``vtx_ready``, ``prim_ready`` and ``lw_valid`` fall as soon as the pin falls, without waiting for an edge of ``gpu_clk``, because they are gated by the asynchronously asserted synchronizer output. No transfer completes at the first edge after the pin falls.
* Every batch, primitive and list entry inside the block is lost, the frame ends without DONE, and the credit counter returns to LW_CREDITS (8). The L2 side resets its own credit state with the same pin and returns no credit in that time, nor at the first two rising edges of ``gpu_clk`` after the pin rises, while the block's synchronizer still holds it in reset.
* The configuration copied by the last START is kept, but the next frame needs a new START.
* STATUS.GPU_RESET reads 1 within three cycles of ``fab_clk``, and STATUS bits 4:0, the counters and HEAP_NEXT read zero while it is set. Register writes complete as usual, but a command written while ``gpu_rst_n`` is low waits for the release and is carried out then, so a later shadow or CTRL write waits with it.
* A command whose handshake is in progress when ``gpu_rst_n`` falls can be carried out a second time after the reset. Because the datapath is idle after its reset, only a repeated START has an effect, and it starts a new frame.
* After the release, ``vtx_ready`` is high from the first cycle, and ``prim_ready`` stays low until a START has cleared the tile table.

While ``fab_rst_n`` is low:

* The register port answers every transfer with OKAY and no wait state, reads return zero, and writes are ignored. ``irq`` is low from the first edge of ``fab_clk`` after the pin falls.
* IRQ_ENABLE and IRQ_STATUS are cleared. The shadow configuration registers keep their values and cannot be written.
* The datapath keeps its configuration and finishes the frame in progress. A command whose handshake is in progress when ``fab_rst_n`` falls is carried out once or not at all.
* STATUS bits 4:0, the counters and HEAP_NEXT read zero until the first status copy after the release, about 20 ns later.
* After the release, the first address phase is accepted in any cycle, including the first cycle after ``fab_rst_n`` rises, and is answered with wait states until the register file has left its reset. Each of DONE, HEAP_STOP and CLIP_STOP that holds at the release sets its IRQ_STATUS bit again.

Batches and primitives
----------------------

Vertices arrive in batches of up to 256. The block holds two batches, so the shader-output buffer can fill one while the block reads the other. A vertex is written to ``vtx_slot`` of the batch being filled, and the vertex with ``vtx_last`` high closes the batch. ``vtx_ready`` is low while both batches are filled or in use.

Each primitive names three slots of the oldest closed batch. ``prim_ready`` is high only while a frame is active, a closed batch is present, and the block has room for the primitive. The primitive with ``prim_last`` high is the last one of its batch, and the batch is freed after its vertices have been read. Every batch must therefore end with a primitive that has ``prim_last`` high. A slot that was not written in the batch reads an undefined position, and a slot written twice keeps the later vertex. A batch may be filled before START. START and FLUSH leave the batches in place and only ``gpu_rst_n`` empties them, so a batch that is not freed in one frame is read by the first primitives of the next.

Frames
------

A frame starts with the START command. START copies the whole configuration from the shadow registers, clears the tile table in 128 cycles and zeroes the counters. ``prim_ready`` rises only after the clear. The block then bins every primitive that it accepts. FLUSH ends the frame. ``prim_ready`` falls in the cycle after FLUSH reaches the datapath, so FLUSH covers exactly the primitives accepted before it. The block then drains its pipeline, writes an end-of-list entry to every tile of the grid, waits until all credits are back and sets STATUS.DONE. You should read PRIM_COUNT before FLUSH if the shader-output buffer can still be offering primitives, and you can compare it with the primitives that were sent.

A FLUSH that arrives while the block is stopped drains only after RESUME. When the heap or the clip-record area would overflow, the block stops before the step that could pass the limit, sets HEAP_STOP or CLIP_STOP and waits. RESUME copies HEAP_LIMIT and CLIP_LIMIT and nothing else, and the block continues with the new limits. A stop that is still needed after RESUME is raised again. When both stops are pending, one RESUME applies the values written before it to both, so you should raise both limits before it. FLUSH copies nothing.

.. list-table:: Commands (write 1 to a bit of CTRL)
   :header-rows: 1

   * - command
     - bit
     - copies
     - effect
   * - START
     - 0
     - every shadow register
     - clear the table, zero the counters, start a frame. Ignored while a frame is active or flushing.
   * - FLUSH
     - 1
     - nothing
     - end the frame as above, after the clear if it comes during it. Ignored when no frame is active or the frame is already flushing.
   * - RESUME
     - 2
     - HEAP_LIMIT, CLIP_LIMIT
     - leave HEAP_STOP and CLIP_STOP and check the limits again. Carried out at any time, also when nothing is stopped.

A write with several command bits set carries out only the lowest one.

Arithmetic
----------

Positions are IEEE binary32. Every operation rounds to nearest with ties to even, once. The FMA rounds the exact a*b+c once, and division and reciprocal are correctly rounded. A subnormal input is taken as zero of the same sign. A result whose magnitude after rounding to 24 significant bits (with an unbounded exponent) is below 2^-126 is zero of the exact value's sign, and one of 2^128 or more is infinity. Exact zeros and special values follow IEEE 754, and every NaN result is 0x7FC00000. Comparisons follow IEEE 754, so -0 equals +0 and any comparison with a NaN is false. In the rules below, mul, fma, sub, div and rcp name these operations.

Classification
--------------

Each vertex is tested on its flushed components. With gx = mul(GB_X, w) and gy = mul(GB_Y, w):

.. list-table:: Vertex tests
   :header-rows: 1

   * - test
     - true when
   * - finite
     - x, y, z and w are all finite
   * - near_in
     - w >= NEAR_W
   * - left_in, right_in
     - x >= -gx, x <= gx
   * - bottom_in, top_in
     - y >= -gy, y <= gy
   * - out_x_pos, out_x_neg
     - x > w, x < -w
   * - out_y_pos, out_y_neg
     - y > w, y < -w

A triangle with a vertex that is not finite is rejected and counted in NONFINITE_COUNT only. Otherwise it is rejected and counted in REJECT_COUNT when all three vertices share one of out_x_pos, out_x_neg, out_y_pos, out_y_neg, or all three fail near_in. It is accepted when all three vertices pass near_in and the four guard-band tests, and it is clipped otherwise.

Clipping
--------

The clipper applies the planes near, left, right, bottom and top in that order, each only when at least one of the triangle's three vertices fails its test. The polygon starts as v0, v1, v2. For each plane, the edges (a, b) = (p[i], p[i+1 mod n]) are taken in order, and the output receives a when a is inside and then the intersection when a and b are on different sides. The inside tests are those of the table above, applied to the current vertices.

The signed distances are:

.. list-table:: Plane distances and exact coordinates
   :header-rows: 1

   * - plane
     - distance d
     - coordinate set exactly on the intersection
   * - near
     - sub(w, NEAR_W)
     - w = NEAR_W
   * - left
     - fma(GB_X, w, x)
     - x = -mul(GB_X, w)
   * - right
     - fma(GB_X, w, -x)
     - x = mul(GB_X, w)
   * - bottom
     - fma(GB_Y, w, y)
     - y = -mul(GB_Y, w)
   * - top
     - fma(GB_Y, w, -y)
     - y = mul(GB_Y, w)

The intersection of a and b is interpolated from the endpoint p with the smaller magnitude of d (a on a tie or when either distance is a NaN), with q the other endpoint: t = div(d_p, sub(d_p, d_q)), then each component c of x, y, z and w becomes fma(t, sub(q.c, p.c), p.c). The plane's coordinate is then replaced as the table gives, using the new w. This keeps w away from zero when the distances cancel.

After the last plane, a polygon of fewer than three vertices is counted in REJECT_COUNT. A polygon that would grow past eight vertices on any plane (the later planes are then not run), or has a vertex that is not finite or has w < NEAR_W, is dropped and counted in DROP_COUNT. Any other polygon of n vertices gets the next clip record and is emitted as a fan of n - 2 triangles (p0, p[k+1], p[k+2]) with fan position k = 0 to n - 3.

Projection
----------

Each vertex of an accepted triangle or an emitted polygon is projected with r = rcp(w), then sx = fma(mul(x, r), VP_SCALE_X, VP_OFFSET_X) and sy = fma(mul(y, r), VP_SCALE_Y, VP_OFFSET_Y). Screen coordinates are signed 16.8 fixed point, X = RNE(sx * 256) exactly, saturated to the range -2^23 to 2^23 - 1 (a NaN gives 0). Saturation, or a NaN, of a vertex that is used sets STATUS.SATURATED until the next START. A vertex is used when it belongs to an accepted triangle or an emitted polygon, even if its triangle is culled later. A value that rounds exactly onto an end of the range is not saturated. Because a guard-band-accepted vertex has abs(x) <= GB_X * w, saturation is avoided when GB_X * abs(VP_SCALE_X) + abs(VP_OFFSET_X) and GB_Y * abs(VP_SCALE_Y) + abs(VP_OFFSET_Y) stay below 32,767 pixels.

Setup and culling
-----------------

With the screen vertices (X0, Y0), (X1, Y1), (X2, Y2) in 1/256 pixel, the doubled signed area is A2 = (X1 - X0)(Y2 - Y0) - (X2 - X0)(Y1 - Y0), computed exactly. A triangle is culled when A2 is zero, when A2 > 0 and CULL bit 0 is set, or when A2 < 0 and CULL bit 1 is set. Its facing bit is 1 when A2 < 0.

The tile size is T = 8 << GRID.TILE pixels, and a coordinate's tile is its value shifted right arithmetically by 11 + GRID.TILE bits. The tile box runs from the tile of the smallest to the tile of the largest X and Y of the three vertices. A triangle whose box lies wholly left of, right of, above or below the grid of GRID.WIDTH by GRID.HEIGHT tiles is culled, and otherwise the box is clamped to the grid. Every cull is counted in CULL_COUNT. Each triangle that remains is binned and counted in TRI_COUNT.

Tile test and walk
------------------

For the edges i = 0, 1, 2 with j = i + 1 mod 3, the edge function is E_i(P) = (Xj - Xi)(Py - Yi) - (Yj - Yi)(Px - Xi), negated when A2 < 0, so the interior is where all three are positive. A tile spans [tx * T * 256, (tx + 1) * T * 256] in X and the same in Y, boundaries included. Each edge is evaluated exactly at the tile corner where it is largest, taking the right column when dE_i/dPx > 0 and the bottom row when dE_i/dPy > 0, and the left column or top row otherwise. A tile in the clamped box is covered when all three values are zero or more.

The binner walks the box in quads of 2 x 2 tiles aligned to even tile coordinates. It starts at the quad that holds the tile of the topmost vertex whose tile lies in the grid (the smallest Y, then the smallest X, then the lowest vertex index). That tile is always covered. The walk then visits every other quad of the clamped box in raster order, rows from the top and quads from the left in each row, and skips the start quad. Tiles of a quad outside the box are not tested.

A triangle with no vertex in the grid searches for its start quad first, unless its box lies in one quad. A set of tiles is touched when at least one of its tiles in the clamped box is covered. With the box m quads wide and n quads tall, L is the smallest number for which 2^L is at least the larger of m and n. The search begins with the square of 2^L by 2^L quads whose upper left quad is the first quad of the box. L times, it splits the square into four squares of half the size and keeps the first of the upper left, upper right, lower left and lower right ones that is touched. The quad that is left is the start quad, and the walk goes on from it as above. A triangle that touches no tile in its box is not walked and writes no entry. A triangle with no vertex in the grid whose box lies in one quad walks that quad as its start quad.

With LANES = 2, the value that this block is built with, each quad takes two walk steps, its upper pair of tiles and then its lower pair, also when one of the pairs lies outside the box. A start quad found by the search whose upper pair is not touched takes only its lower pair's step. With LANES = 4 a quad is one step. With LANES = 8 a step is two quads, side by side in pairs of quad columns counted from the box's first quad column, or stacked in pairs of quad rows counted from its first quad row when the box is one quad wide. The walk then starts with the step that holds the start quad, visits the other steps in raster order and skips the start step. With LANES = 8 the table is updated for one quad a cycle: a step takes one cycle for its first quad, or for its second when the first has no covered tile, and a second cycle for its second quad when both have covered tiles. The heap check below is then made before each of these cycles, with n the pairs with a tile in the box of that cycle's quad. A pair is the two tiles (2px, ty) and (2px + 1, ty) of one row of a quad.

Lists
-----

The two tiles of a pair share one list, a chain of blocks of BLOCK_ENTRIES words of 64 bits. The low half of a word (bytes 0 to 3) belongs to the even tile (2px, ty) and the high half to the odd tile (2px + 1, ty). A place in memory is given as an entry index, counted in 32-bit entries from LIST_BASE, at byte address LIST_BASE + 4 * index, so a word of a pair's list starts at an even index. With P = ceil(GRID.WIDTH / 2) pairs in a row, the first block of pair (px, ty) starts at index (ty * P + px) * 2 * BLOCK_ENTRIES. Further blocks come from the heap, which starts at index P * GRID.HEIGHT * 2 * BLOCK_ENTRIES and grows in steps of one block (2 * BLOCK_ENTRIES entries).

.. list-table:: List entry formats
   :header-rows: 1

   * - entry
     - bits 31:30
     - bit 29
     - bits 28:26
     - bits 25:24
     - bits 23:0
   * - end of list
     - 00
     - 0
     - 0
     - 0
     - 0
   * - null
     - 00
     - 1
     - 0
     - 0
     - 0
   * - triangle
     - 01
     - facing
     - 0
     - 0
     - primitive ID
   * - fan triangle
     - 10
     - facing
     - fan position
     - 0
     - clip record index
   * - link
     - 11
     - 0
     - 0
     - next entry index, bits 25:24
     - next entry index, bits 23:0

A triangle appends one word to the list of each pair in which it covers a tile, so it takes 8 bytes of list memory for each such pair, and BLOCK_ENTRIES counts words. The word holds the triangle's entry in the half of each covered tile and a null entry in the other half. The words of a block fill its places in order up to place BLOCK_ENTRIES - 2. A heap block is filled from place 0. The first block of pair (px, ty) is filled from place s = (px XOR ty) mod 4, and its places below s are not written. The stagger makes pairs that receive words at the same rate take their new blocks in different triangles, so the link words spread out on the port. When a word lands on place BLOCK_ENTRIES - 2, a link word is also written in the last place, and it points to a block newly taken from the heap. Its low half links to the new block's first index and its high half to that index plus one, so each half gives the place of its own tile's next entry. Blocks are taken in the order of triangles, then walk steps, then pairs within the step (upper pair first), so the layout in memory depends only on the triangles and the configuration. It is the same with two and four lanes, and eight lanes can take heap blocks in another order.

FLUSH writes an end word, with end-of-list entries in both halves, at the next free place of every pair's list, at place s of its first block for a pair that got no word. An end word that lands on place BLOCK_ENTRIES - 2 is written without a link.

You read the list of tile (tx, ty) from place s of its pair's first block, at every second entry index starting with the pair's first index plus 2s plus tx mod 2. A null entry is skipped, a link gives the index of the tile's next entry, and the end-of-list entry ends the list.

Before each walk step, the binner stops with HEAP_STOP when HEAP_NEXT + n * 2 * BLOCK_ENTRIES > HEAP_LIMIT, where n is the number of pairs of the step with a tile inside the box. HEAP_LIMIT is an entry index, so the heap can use the places below it. The end words of FLUSH take no block and are never stopped. A pair that receives w words in a frame, counting its end word, takes exactly floor((s + w - 1) / (BLOCK_ENTRIES - 1)) heap blocks, which is at most floor((w + 2) / (BLOCK_ENTRIES - 1)), so you can size the heap from the expected words a pair. With LANES = 2 a step holds at most one pair, so a frame runs without a stop when HEAP_LIMIT is at least one block above the HEAP_NEXT that the frame ends with.

Clip records
------------

Each emitted polygon gets the next clip record index r, counted from 0 at START, and its record is written at CLIP_BASE + 256 * r. Before a record is taken, the clipper stops with CLIP_STOP when r >= CLIP_LIMIT.

.. list-table:: Clip record, bytes from its start
   :header-rows: 1

   * - bytes
     - contents
   * - 0 to 3
     - primitive ID in bits 23:0, vertex count n in bits 27:24, zero in bits 31:28
   * - 4 to 7
     - zero
   * - 8 to 15
     - not written
   * - 16 + 16k to 31 + 16k
     - vertex k (k = 0 to n - 1), binary32 x, y, z, w at increasing addresses, with subnormal components written as zeros

A record is written as 1 + 2n full-word writes. Places past vertex n - 1 are not written.

List-write port
---------------

The port sends at most one 64-bit write a cycle, and only while it holds a credit. The credit counter starts at LW_CREDITS = 8, the depth of the L2 write buffer, falls by one for each write and rises by one for each cycle with ``lw_credit`` high. A credit and a write in the same cycle are both counted. A credit returned in cycle c can carry a write in cycle c + 2 at the earliest, so the writes up to and including cycle c never exceed LW_CREDITS plus the credits returned up to and including cycle c - 2. The L2 side must never return more credits than it has taken writes. Every write is a full word (strobes 0xFF): a list word, an end word, a link word or a clip record word.

The lists and the heap up to HEAP_LIMIT must not overlap the clip records up to CLIP_LIMIT, and neither may pass the end of the 32-bit address space. A place written twice gets an unspecified value, because the order of writes is free.

Registers
---------

Registers are 32 bits at word addresses. ``ahb_hsize`` and ``ahb_haddr`` bits 1:0 are ignored, and every access reads or writes the whole word. NONSEQ and SEQ transfers are accepted, and IDLE and BUSY are ignored. The slave always answers OKAY. Reads have no wait state. A write to a shadow register or CTRL waits (``ahb_hreadyout`` low) while a command handshake is in progress, so a command never sees a register change. Writes to other registers never wait. A read in the transfer that follows a write returns the new value. Unused addresses read as zero and ignore writes, and so do writes to the read-only registers.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x00
     - ID
     - R
     - 0x5442_4E01
   * - 0x04
     - CTRL
     - W
     - bit 0 START, bit 1 FLUSH, bit 2 RESUME, reads zero
   * - 0x08
     - STATUS
     - R
     - bit 0 ACTIVE (from START until DONE, the clear and the flush included), 1 DONE (from the end of the frame until the next START), 2 HEAP_STOP, 3 CLIP_STOP, 4 SATURATED, 5 GPU_RESET, 6 COMMAND_BUSY (from a CTRL write with a command bit set until its handshake ends, about seven cycles of ``fab_clk``)
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - bit 0 DONE, bit 1 HEAP_STOP, bit 2 CLIP_STOP
   * - 0x10
     - IRQ_STATUS
     - RW1C
     - same bits, each set when its condition arises
   * - 0x14, 0x18
     - VP_SCALE_X, VP_SCALE_Y
     - RW
     - binary32
   * - 0x1C, 0x20
     - VP_OFFSET_X, VP_OFFSET_Y
     - RW
     - binary32, pixels
   * - 0x24, 0x28
     - GB_X, GB_Y
     - RW
     - binary32, at least 1.0
   * - 0x2C
     - NEAR_W
     - RW
     - binary32, above zero
   * - 0x30
     - GRID
     - RW
     - bits 5:0 WIDTH - 1, bits 13:8 HEIGHT - 1, bits 17:16 TILE (8, 16, 32 or 64 pixels)
   * - 0x34
     - CULL
     - RW
     - bit 0 cull A2 > 0, bit 1 cull A2 < 0
   * - 0x38
     - BLOCK_ENTRIES
     - RW
     - bits 6:0, even, 8 to 64, words of a block
   * - 0x3C
     - LIST_BASE
     - RW
     - byte address, bits 2:0 read zero
   * - 0x40
     - HEAP_LIMIT
     - RW
     - entry index, bits 25:0
   * - 0x44
     - CLIP_BASE
     - RW
     - byte address, bits 7:0 read zero
   * - 0x48
     - CLIP_LIMIT
     - RW
     - number of records, bits 23:0
   * - 0x4C
     - PRIM_COUNT
     - R
     - primitives accepted in the frame
   * - 0x50
     - TRI_COUNT
     - R
     - triangles binned
   * - 0x54
     - CLIP_COUNT
     - R
     - clip records taken
   * - 0x58
     - REJECT_COUNT
     - R
     - triangles rejected or clipped to nothing
   * - 0x5C
     - NONFINITE_COUNT
     - R
     - triangles rejected for a non-finite vertex
   * - 0x60
     - DROP_COUNT
     - R
     - polygons dropped after clipping
   * - 0x64
     - CULL_COUNT
     - R
     - triangles culled in setup
   * - 0x68
     - ENTRY_COUNT
     - R
     - triangle and fan entries written, null, link and end-of-list entries not counted
   * - 0x6C
     - HEAP_NEXT
     - R
     - entry index of the next heap block, the heap start from START on, zero after ``gpu_rst_n``

The configuration registers are shadows. They keep their values through either reset and take effect only when START (or RESUME, for the two limits) copies them. A read returns the value last written, which can differ from the value that the frame in progress uses. They have no value after power-up, so you must write every one of them before the first START. Values outside the stated ranges give unspecified lists. A BLOCK_ENTRIES write keeps bits 6:1 and reads bit 0 as zero, and bits that the table does not name read as zero.

STATUS bits 4:0, the counters and HEAP_NEXT are copies that the block refreshes about every 20 ns. They show the effect of a command from at most 12 cycles of ``fab_clk`` after its COMMAND_BUSY falls, at the rated clocks. Every copy is consistent in itself, so counters read after DONE are final. GPU_RESET and COMMAND_BUSY are not part of the copy. Counters wrap at 2^32 and are zeroed by START and by ``gpu_rst_n``. The SATURATED bit stays set until the next START.

``irq`` is registered and follows IRQ_STATUS AND IRQ_ENABLE one cycle of ``fab_clk`` later, high while any bit of it is set. An IRQ_STATUS bit is set each time its condition arises, so a stop that is raised again after RESUME sets HEAP_STOP or CLIP_STOP again. IRQ_STATUS is cleared only by its own writes and by ``fab_rst_n``, not by START.

Shared resources
----------------

.. list-table:: Requests that can meet
   :header-rows: 1

   * - resource
     - case
     - outcome
   * - tile-table word
     - two updates of one word (one pair, or the two pairs whose records share it) in flight together, in consecutive cycles or two cycles apart
     - each update sees the result of the one before it in walk order, with no stall
   * - list-write port
     - list words of different pairs, link words, end words and clip record words
     - the order between them is free. The list words of one pair leave in draw order, and its end word after all its other list words. A link word can leave before or after the words around it. Every write of a frame has left before DONE is set.
   * - vertex banks
     - a batch being filled while another is read
     - the two never share a bank. ``vtx_ready`` waits while the bank to fill is still in use.
   * - reorder storage
     - a primitive while another is being clipped
     - each accepted primitive has room reserved for six triangles. Triangles reach the binner in primitive order, and those of a fan in fan order.
   * - heap
     - allocations of several pairs in one step
     - blocks in pair order within the step (upper pair first), steps in walk order, triangles in draw order
   * - clip records
     - several clipped primitives in flight
     - records in primitive order, only for emitted polygons
   * - shadow registers
     - a register write during a command handshake
     - the write waits until the handshake ends
   * - shadow registers
     - a register write during a frame
     - the frame keeps the values copied by START, and by RESUME for the two limits. A read returns the written value.
   * - IRQ_STATUS
     - a write that clears a bit in the cycle in which its condition sets it
     - the bit stays set
   * - credit counter
     - ``lw_credit`` high in a cycle in which a write leaves
     - both are counted as the List-write port section gives
   * - command channel
     - a command written while another is in progress
     - the write waits, and the commands are carried out in order

Rates and latency
-----------------

Three rates bound the throughput. The front end takes one unclipped triangle every three cycles, limited by the three reads of a vertex bank. The walk takes one step a cycle, so one quad in two cycles with 2 lanes and one quad a cycle with 4. The port sends one word a cycle while each credit comes back at most LW_CREDITS - 2 = 6 cycles after its write. A quad needs at most two list words, plus a link word for each pair whose block fills. A stream of triangles whose boxes fit one quad is therefore bound by the front end, also when each covers all four tiles of its quad. A start search of L levels takes L + 2 cycles and overlaps the walk of the triangle before, so it adds about 2% to a stream of off-grid triangles whose boxes fit 2 by 2 quads.

Dense coverage of large triangles needs two list words a quad and a link word for each pair every BLOCK_ENTRIES - 1 words, so it is bound by the port at 2 + 2 / (BLOCK_ENTRIES - 1) cycles a quad with either lane count (2.29 at BLOCK_ENTRIES = 8, 2.03 at 64). A quad's four 32-bit entries need 128 bits against the port's 64 bits a cycle, so one cycle a quad on dense coverage is out of reach of the port at any lane count. The walk's rate of one step a cycle holds for boxes whose words the port can carry, such as thin slivers.

An unclipped triangle reaches its first list write within 40 cycles of its transfer on the primitive port, when nothing is ahead of it and credits are available. This holds with and without a vertex in the grid, because the search for the start quad takes at most seven cycles (L + 2 with L at most 5).
