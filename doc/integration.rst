Integration notes
=================

Marjoram-TBN is the tile binner of one geometry front end. It is delivered as one flat hard block, ``tbn`` with the top module ``tbn_top``, on ASAP7 with the seven metal layers M1 to M7, 20 SRAM macros, ``gpu_clk`` at 800 MHz and the fabric clock ``fab_clk`` at 400 MHz. The behaviour at the ports is specified in the interface document (Marjoram-TBN interface), and the structure behind it in the design plan (Marjoram-TBN design plan).

Every figure names the run that it comes from. Run 23 is the release run of release 1.1 (commit 65bbb3d): release 1.1's RTL on the frozen outline of 276.588 by 174.960 um, built from an empty build folder, and the hand-off views come from its final database. Its sign-off did not pass: the sign-off command gave SIGNOFF OPEN with 27 checks passed (routing, DRC, LVS, and setup at +15.6 ps and hold at +3.2 ps at every corner and mode among them) and static IR drop over 3%, so the block is not signed off and its views are not for integration; they show what the signed-off views will look like. Run 16 was release 1.0's release run. Timing figures of a layout rest on the typical-only macro views and are estimates.

Outline and pins
----------------

The outline is 276.588 um wide and 174.960 um tall (48,392 um2), with the origin at the lower left corner and the core equal to the die. It was frozen with the RTL and is used from run 10 on.

Every signal pin is a 24 nm by 0.5 um rectangle on M5 at the die edge, on an M5 track. Pins of a group stand 0.48 um apart and skip the columns of the M5 power straps, keeping 72 nm of M5 spacing from each strap, so a group can have a gap of one place. Within each group the order is the order of the interface tables, bit 0 first, from west to east. The positions below are pin centres read from the floorplan of run 16 (commit 76d360e); runs 10 to 14 let a pin stand 68 nm from a strap, so their groups spanned up to 2 um less.

.. list-table:: Pins
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - order, west to east
     - x (um), run 16
   * - vertex port
     - 139
     - north
     - M5
     - ``vtx_valid``, ``vtx_ready``, ``vtx_slot[0:7]``, ``vtx_pos[0:127]``, ``vtx_last``
     - 1.50 to 75.90
   * - primitive port
     - 51
     - north
     - M5
     - ``prim_valid``, ``prim_ready``, ``prim_id[0:23]``, ``prim_slot0[0:7]``, ``prim_slot1[0:7]``, ``prim_slot2[0:7]``, ``prim_last``
     - 103.02 to 130.38
   * - list-write port
     - 106
     - north
     - M5
     - ``lw_credit``, ``lw_valid``, ``lw_addr[0:31]``, ``lw_data[0:63]``, ``lw_strb[0:7]``
     - 156.54 to 213.66
   * - AHB-Lite port and interrupt
     - 87
     - south
     - M5
     - ``ahb_hsel``, ``ahb_haddr[0:11]``, ``ahb_htrans[0:1]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_hwdata[0:31]``, ``ahb_hready``, ``ahb_hrdata[0:31]``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - 72.54 to 119.10
   * - scan
     - 34
     - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - 119.58 to 137.34
   * - clocks and resets
     - 4
     - south
     - M5
     - ``gpu_clk`` (at the middle of the edge), ``gpu_rst_n``, ``fab_clk``, ``fab_rst_n``
     - 138.30 to 140.22
   * - supply ``VDD``
     - 37 and 37
     - west and east
     - M6
     - centres at y = 3.152 + 4.736 k um, k = 0 to 36
     - 0 to 5.5 and 271.088 to 276.588
   * - supply ``VSS``
     - 37 and 37
     - west and east
     - M6
     - centres at y = 0.784 + 4.736 k um, k = 0 to 36
     - 0 to 5.5 and 271.088 to 276.588

The north groups sit above the logic that they feed. The vertex port starts 1 um from the west corner above the vertex buffers, the list-write group ends 1 um west of the tile table, and the primitive group is centred between them. Each supply pin is the 5.5 um end of a 0.544 um M6 strap. ``lw_strb`` is always 0xFF, because every list write is a full word, and ``ahb_hresp`` is always low.

Added batch pins
----------------

The neighbours' listed fields carry no batch boundary, so two pins are added, each after the listed pins of its group so that the listed order is unchanged:

.. list-table::
   :header-rows: 1

   * - pin
     - group
     - meaning
   * - ``vtx_last``
     - vertex port
     - the vertex closes the batch being filled
   * - ``prim_last``
     - primitive port
     - the primitive is the last one of the oldest closed batch, whose bank is then freed

The shader-output buffer must send every batch's primitives after the batch's last vertex, and must end each batch with a primitive that has ``prim_last`` high. A neighbour that does not drive these pins cannot use the block.

Clocks
------

The two clocks are asynchronous, and no relation between their sources is needed. Both must run while either reset is asserted.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - uncertainty, setup and hold
     - clock-path slew
     - domain
   * - ``gpu_clk``
     - 1,250 ps
     - 10 ns
     - 38 ps and 10 ps
     - 60 ps at most
     - datapath, macros, vertex, primitive and list-write ports, chains 0 to 14
   * - ``fab_clk``
     - 2,500 ps
     - 10 ns
     - 38 ps and 10 ps
     - 60 ps at most
     - AHB-Lite port, shadow registers, interrupt, chain 15

Each clock tree starts at its clock pin. On the final database of run 23, by the project's clock-tree check at SS, the register clock pins of ``gpu_clk`` see their edge from 355.1 to 416.1 ps after the pin (mean 389.7 ps) and the macro clock pins from 372.7 to 419.7 ps (mean 396.2 ps), 64.6 ps of skew over both; those of ``fab_clk`` see it from 248.6 to 275.3 ps (mean 260.4 ps, skew 26.8 ps). These are estimates. The hand-off Liberty views carry the block's clock latency in their arcs.

Data cross between the clocks only through the levels below, each through a two-flop synchronizer (``tbn_sync``) in the receiving domain, and through the data that a handshake holds still. The constraints bound every path between the two clocks to one ``gpu_clk`` period (1,250 ps in ``func``), counted without clock latency, and check no hold on them.

.. list-table:: Crossings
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
     - end of the command handshake
   * - ``publish_request``
     - ``gpu_clk``
     - ``fab_clk``
     - the status snapshot
   * - ``publish_acknowledge``
     - ``fab_clk``
     - ``gpu_clk``
     - end of the publish handshake
   * - ``gpu_in_reset``
     - ``gpu_clk``
     - ``fab_clk``
     - STATUS.GPU_RESET and the clearing of the readable copies

Besides these, the register file samples the ``fab_rst_n`` pin in one plain flop (``u_regs/pin_released``) to find the release cycle. Its use is described under the resets.

Port timing budgets
-------------------

Every input is driven by BUFx4_ASAP7_75t_L and every output is loaded with 5 fF, in both modes. The delays count from the mean clock arrival at the registers. Before the tree that is the ideal clock edge. After it, the constraints reference a register clock pin whose arrival stands for the mean at each corner. The minimum delays are 0 ps, so inputs must not change before that mean arrival, and the outputs do not change before it. The setup uncertainty of 38 ps comes off what is left inside the block.

.. list-table:: Budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
     - left inside the block
   * - ``vtx_valid``, ``vtx_slot``, ``vtx_pos``, ``vtx_last``, ``prim_valid``, ``prim_id``, ``prim_slot0`` to ``prim_slot2``, ``prim_last``
     - ``gpu_clk``
     - 560 ps
     - 652 ps to the first register
   * - ``vtx_ready``, ``prim_ready``
     - ``gpu_clk``
     - 560 ps
     - 652 ps from the register
   * - ``lw_valid``, ``lw_addr``, ``lw_data``, ``lw_strb``
     - ``gpu_clk``
     - 625 ps
     - 587 ps from the output register
   * - ``lw_credit``
     - ``gpu_clk``
     - 500 ps
     - 712 ps
   * - AHB-Lite inputs and outputs, ``irq``
     - ``fab_clk``
     - 1,000 ps
     - 1,462 ps
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``gpu_clk``
     - 500 ps (40% of the period)
     - 712 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - 1,000 ps (40% of the period)
     - 1,462 ps
   * - ``gpu_rst_n``
     - ``gpu_clk``
     - 1,250 ps at most from the pin to its synchronizer, without clock latency, no hold check
     - not a clocked budget
   * - ``fab_rst_n``
     - ``fab_clk``
     - 2,500 ps at most from the pin to its synchronizer, without clock latency, no hold check
     - not a clocked budget
   * - ``scan_en``, ``scan_mode``
     - none
     - held low by case analysis
     - not timed

.. list-table:: Budgets in ``shift``
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
     - left inside the block
   * - AHB-Lite port, ``irq``, ``scan_in[15]``, ``scan_out[15]``, ``fab_rst_n``
     - ``fab_clk``
     - 4,000 ps
     - 5,962 ps
   * - every other signal port, ``gpu_rst_n`` included
     - ``gpu_clk``
     - 4,000 ps
     - 5,962 ps
   * - ``scan_en``, ``scan_mode``
     - none
     - held high by case analysis
     - not timed

The Liberty views carry the insertion delay in their arcs, so chip timing against them needs nothing more. When you budget by hand, align the neighbour's clock with the block's mean register arrival, not with its clock pin.

List-write link
---------------

The list-write port is credit based. The block starts with LW_CREDITS = 8 credits, the depth of the L2 write buffer, and L2 returns a credit by holding ``lw_credit`` high for one cycle for each write it has drained. Both ends of the link must be reset by ``gpu_rst_n``. The block ignores ``lw_credit`` while its reset synchronizer holds the reset, which is while the pin is low and for the two edges of ``gpu_clk`` after it rises, so L2 must return no credit in that time. A credit is then never lost when the two ends leave reset a cycle apart. If the L2 buffer has another depth, LW_CREDITS in ``tbn_pkg`` must be changed with it, up to 15, the range of the 4-bit credit counter.

Rates
-----

.. list-table::
   :header-rows: 1

   * - rate
     - value
     - limited by
     - measured on the closure RTL
   * - front end
     - one unclipped triangle every three cycles
     - three reads of a single-port vertex bank
     - 3.000 cycles a triangle, 2.998 when each covers all four tiles of its quad
   * - box walk
     - one 2 x 2 quad in two cycles with the built 2 lanes
     - the lanes
     - 1.999 cycles a quad
   * - list-write port
     - one 64-bit word a cycle, the entries of one tile pair
     - the port and the credit return
     - not measured alone
   * - latency, primitive port to the first ``lw_valid``
     - 40 cycles at most
     - the pipeline and the start search
     - 32 cycles, 40 with no vertex in the grid

Triangles whose boxes fit one quad run at the front end's rate, also when each covers all four tiles. Dense coverage of large triangles runs at the port's rate of 2 + 2 / (BLOCK_ENTRIES - 1) cycles a quad, so plan the L2 write bandwidth for one 64-bit write every cycle and return each credit at most 6 cycles after its write (LW_CREDITS - 2, as the interface document gives). The measured figures come from the top-level bench on the RTL of run 14.

Resets
------

Each reset pin is active low and asynchronous. It drives a two-flop reset synchronizer (``tbn_reset_sync``) in its own domain, whose output is asserted as soon as the pin falls and released at the second rising edge of its clock after the pin rises. The control flops are reset synchronously from that output. Datapath registers are qualified by valid bits and have no reset. The two resets can be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - released
   * - ``gpu_rst_n``
     - 16 cycles of ``gpu_clk``, with both clocks running
     - at the second ``gpu_clk`` edge after the pin rises
   * - ``fab_rst_n``
     - 8 cycles of ``fab_clk``, with both clocks running
     - at the second ``fab_clk`` edge after the pin rises

These minimum lengths are for the rated 800 and 400 MHz. The ``gpu_rst_n`` length covers its synchronizer, one cycle for the synchronous reset of the control state, and three cycles of ``fab_clk`` for the register file to see the reset. The ``fab_rst_n`` length covers its synchronizer, one cycle for the register file, and the time for the command handshake to be seen idle on both sides.

A reset of ``gpu_rst_n`` alone does the following:

* ``vtx_ready``, ``prim_ready`` and ``lw_valid`` fall as soon as the pin falls, without waiting for an edge, because they are gated by the synchronizer output. No transfer completes at the first edge after the pin falls.
* Every batch, primitive and list entry inside the block is lost, the frame ends without DONE, and the credit counter returns to LW_CREDITS.
* The configuration of the last START is kept, and the next frame needs a new START.
* STATUS.GPU_RESET reads 1 within three cycles of ``fab_clk``, and the counters read zero while it is set. A command written during the reset waits and is carried out after the release. A command whose handshake was in progress can be carried out a second time, and only a repeated START then has an effect.

A reset of ``fab_rst_n`` alone does the following:

* The AHB-Lite slave answers every transfer with OKAY and no wait state, reads return zero, writes are ignored and ``irq`` is low from the first ``fab_clk`` edge.
* IRQ_ENABLE and IRQ_STATUS are cleared. The shadow registers keep their values and cannot be written.
* The datapath does not stop. The frame in progress completes with its configuration, and a command whose handshake was in progress is carried out once or not at all.
* The status bits and counters read zero until the first status copy after the release.

The address phase of the slave is captured without a reset, and the flop ``u_regs/pin_released`` samples the pin beside the synchronizer. An address phase taken at the first ``fab_clk`` edge after the pin rises, or at any later edge, is kept. When the synchronizer still holds the reset in its data phase, the transfer gets one wait state (``ahb_hreadyout`` low) and then completes normally, so a transfer in the first cycle after the release is not lost. This holds when ``fab_rst_n`` rises at least a setup time before a rising edge of ``fab_clk``, as it does from a reset controller on ``fab_clk``. Note that ``pin_released`` and the synchronizer's first stage sample the pin separately. A release inside the setup window can leave either of them still seeing the reset at that edge, and a transfer whose address phase falls there then completes with OKAY and is ignored.

With ``scan_mode`` high, each reset pin acts directly as the reset of its domain and the synchronizers are bypassed, so the tester controls reset during capture.

Scan
----

The block has full scan with 16 chains, stitched by the layout flow after global placement. The RTL and the synthesized netlist therefore tie ``scan_out`` low, and only the final netlist holds the chains. No chain crosses a clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops a chain, run 16 (stitched database)
     - flops a chain, run 9 (final netlist)
   * - 0 to 14
     - ``gpu_clk``
     - 1,103 (1,102 on one chain)
     - 981 on chains 0, 2, 3, 5, 6, 8, 9, 11, 12 and 14, 980 on the others
   * - 15
     - ``fab_clk``
     - 675
     - 675
   * - all
     -
     - 17,219
     - 15,385

To shift, drive ``scan_en`` and ``scan_mode`` high and run both clock pins at 100 MHz (the ``shift`` mode). ``scan_en`` selects the scan input of every scan flop and is also the test enable of every clock gate, so gated registers shift too. ``scan_mode`` bypasses the reset synchronizers. Both are low in functional operation. The scan flop (SDFH) has only an inverting output, so every stage inverts the bit that it passes on, and the test patterns must take the polarity of each chain from the final netlist.

A capture cycle takes each gate's functional enable from the state that was shifted in. The gate's latch is open while the clock is low, so ``scan_en`` must be low for the whole low phase before the capture edge. Neither mode times that transition, because both hold ``scan_en`` constant, so leave at least one full period of the capture clock between the fall of ``scan_en`` and the capture edge.

The flow splits the ``gpu_clk`` flops by placement into 15 regions of nearly equal flop count, gives them to chains 0 to 14 from west to east as seen from the scan pins, and orders each chain by nearest neighbour from its ``scan_in`` pin, where a link to another clock group counts 3 um longer. Passes of 2-opt then shorten the chain. Chain 15 holds every ``fab_clk`` flop. The first stage of a synchronizer always precedes its second stage, and no chain ends on a first stage. In run 16 the 17,203 links are 25,827 um long in all, the longest 53.7 um, and 2,176 of them change clock group.

Supply and IR drop
------------------

``VDD`` and ``VSS`` enter only through the M6 strap ends on the west and east edges listed with the pins. Nothing is fed at the north or south edge, or from M7. The supply is 0.7 V nominal and 0.63 V at SS.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch (one net)
     - track share
     - role
   * - M1, M2
     - east-west
     - 0.018 um
     - 0.54 um
     - rails
     - followpins on every row
   * - M4
     - east-west
     - 0.312 um
     - 3.24 um
     - 29.6% in the cell regions
     - straps in the standard-cell regions only, cut at each macro and its pin channel
   * - M5
     - north-south
     - 0.12 um
     - 5.4 um
     - 10.7%
     - down to the rails and to the macros' M4 supply pins
   * - M6
     - east-west
     - 0.544 um
     - 4.736 um
     - 29.6%
     - full width, the only supply pins
   * - M7
     - north-south
     - 0.544 um
     - 9.472 um
     - 14.5%
     - across M6

The track shares are those derived in the design plan (Power grid), and the grid track-share check of run 9 passed against the 30% limit on M6 and M7.

.. list-table:: Supply current at each edge, run 9 final layout
   :header-rows: 1

   * - net
     - west edge
     - east edge
     - total
   * - ``VDD``
     - 39.5 mA
     - 44.7 mA
     - 84.3 mA
   * - ``VSS``
     - 39.4 mA
     - 44.8 mA
     - 84.3 mA

These currents are estimates for the workload of the top-level bench. The cells draw 29.78 mW at TT with the activity of the workload, and the macros 29.20 mW at the full-rate figures of the specification (3.2 mW for a 256x128, 1.8 mW for a 256x64 and 1.2 mW for a 128x64 macro), 58.98 mW in all. They are the branch currents out of the pin shapes in a static solve with the grid and powers of the project's own solve, which gave the same worst drops (37.7 and 36.5 mV). On run 16's final layout the own solve's powers total 63.05 mW (cells 33.85 mW, macros 29.20 mW), 90.1 mA a rail at 0.7 V; their split between the edges was not computed for run 16.

The static IR drop is not signed off. The project's own solve (``scripts/ir_check.tcl``, ``make own-ir``) read 33.0 mV (4.72%) on ``VDD`` and 34.0 mV (4.86%) on ``VSS`` on run 23's final layout, against 21 mV (3% of 0.7 V), with the cells at 31.06 mW from the workload's activity and the macros at their 29.20 mW full-rate figure; the worst points lie at clock buffers beside the reorder macros, at (166.97, 89.91) and (171.72, 90.18) um. The miss stands as the row ``ir`` in ``signoff/pending``. The sign-off command's own ir check read 5.34% on ``VDD`` and 5.52% on ``VSS`` on run 23's final views, because it adds the full-rate figure of each macro to its Liberty power and so counts every macro twice. The run record *Static IR drop: how it is counted, and four attempts* gives the causes. The block's figure counts from its M6 pins held at the ideal supply, and the chip's drop up to those pins adds to it, so your grid must hold its own share of the drop.

Keep-outs and the abstract
--------------------------

The LEF abstract, which the flow writes the same way for every run (read on the final databases of runs 9, 14 and 16), obstructs the whole outline on every metal layer from M1 to M7 and on the threshold-voltage layers LVTN, LVTP, SLVTN and SLVTP. No chip route can cross the block, and with M7 as the top layer of the stack nothing passes over it. Route around the block and reach its pins from outside the outline, on M5 at the north and south edges and on M6 at the west and east edges.

Inside the block, every macro has a 2 um halo, soft blockages 4 um deep keep cells out of the mouths of the five macro channels, and the rows within 0.77 um of the north and south edges are removed, because their rails would lie half outside the die or under the pins. The floorplan also blocks the space above the tile table when it is narrower than 14 um. With the frozen outline it is 38.64 um tall, so run 10 has no such blockage.

Macro models and derate
-----------------------

The 20 macros are the kit macros fakeram_256x128 (2), fakeram_256x64 (2) and fakeregfile_128x64 (16). The kit gives each a LEF and a typical Liberty view only, and no layout, so the GDS holds no layout for them, and the memories' own layouts must be merged at chip level. Because there is no slow or fast view, ``tbn_common.sdc`` derates the cell delays of the macros by 10% (0.90 early, 1.10 late) in place of the 5% on every other cell and net, in both modes. The block's slow and fast Liberty views therefore contain the typical macro arcs with that derate, and every timing figure of the block is an estimate. For example, the clock-to-output of a tile-table macro is 218 ps in its typical view and 240 ps with the derate.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/flow/handoff/``
     - variants
   * - layout
     - ``tbn_top.gds``
     - seven-layer layer map, no shape above M7
   * - abstract
     - ``tbn_top.lef``
     - one
   * - timing model
     - ``tbn_top_<mode>_<corner>.lib``
     - modes ``func`` and ``shift``, corners ``slow``, ``typical`` and ``fast``
   * - parasitics
     - ``tbn_top_<corner>.spef``
     - ``slow``, ``typical`` and ``fast``
   * - netlist
     - ``tbn_top.v``, and ``tbn_top_pg.v`` with the supply connections
     - one each
   * - constraints
     - ``tbn_top_func.sdc``, ``tbn_top_shift.sdc``
     - stand-alone, with the reference pins written out
   * - technology reduction
     - ``reduce_platform.py``
     - one
   * - clock gate arcs for the timer
     - ``clock_gate_arcs.py``
     - one

The project's own constraint files are copied beside them, but they source the SDC procedures of the sign-off command and each other by a path in the project, so read the stand-alone constraints outside the project. The views of run 23's final database were written on the frozen outline by ``make handoff``: the stand-alone SDCs read within 1 ps of the source constraints' worst setup and hold slack in both modes, and the abstract passes the floorplan check's pin, edge, supply and obstruction items (29 of 30, with utilization at 62.8% against 62%). That database is not signed off, and the first hand-off for integration will come from a final database that is.

To rebuild every view from a clean checkout, point ``build`` at a folder outside the checkout (for example with a symbolic link), set ``FLOW_HOME`` to the ``flow`` folder of OpenROAD-flow-scripts, and run:

.. code-block:: sh

   make final      # seven-layer platform, synthesis, floorplan to the filled routed database
   make gds        # stream the GDS with the seven-layer layer map
   make handoff    # LEF, Liberty, SPEF, netlists and constraints of every corner and mode
   make signoff    # the sign-off command and the project's own checks on the final views

Each target builds whatever it needs before it, and a stage reruns only when the content of its scripts or constraints changes. The whole chain takes hours. The routed ECO holds three corners' parasitics and the router in one session and peaked at 28.7 GB in run 23, so run nothing else large beside it.

Seven-layer technology
----------------------

The derivative drops M8 and M9, and signals and the power grid share M1 to M7. ``reduce_platform.py`` derives that technology from the installed ASAP7 platform at build time. It links every unchanged file of the platform into the target folder and rewrites only the files that name the layers above M7:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - technology LEF
     - layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and VIA9Pad, and via rules M8_M7, M9_M8 and Pad_M9 removed
   * - ``setRC.tcl``
     - via resistances of V7 and V8 removed
   * - ``openRoad/make_tracks.tcl``
     - tracks of M8, M9 and Pad removed
   * - ``config.mk``
     - MAX_ROUTING_LAYER held at M7
   * - KLayout technology
     - layer map entries and connections above M7 removed
   * - KLayout layer properties
     - the 19 entries of GDS layers 75, 80, 85, 90, 95 and 96 removed
   * - KLayout DRC deck
     - rules of V7 to V9 replaced by STACK.M7, which flags any shape on V7, M8, V8, M9, V9 or Pad

Every other file is kept as a symbolic link to the installed one, among them the cell and macro LEFs, the cell GDS, the other Liberty files and the extraction rules. The rewritten files keep every entry up to M7 as the kit has it, so the DRC rules of M1 to M7 are the kit's own. The ``openlane`` folder is left out, since this flow does not use it. The script deletes the target folder first, and it stops with an error when a rewritten file still names a removed layer or when the routing layers are not exactly M1 to M7. Because the links are absolute, the derived folder is valid only beside the installation it was made from.

Run it with Python 3 against the installed kit. ``--source`` defaults to ``$FLOW_HOME/platforms/asap7`` and ``--target`` to ``build/platform/asap7_m7`` under the current folder, which is where ``make platform`` puts it:

.. code-block:: text

   $ python3 reduce_platform.py --source $FLOW_HOME/platforms/asap7 --target asap7_m7
   reduce_platform: linking (the kit) into (the target)
   reduce_platform: openlane/ left out
   reduce_platform: rewrote lef/asap7_tech_1x_201209.lef
   ...
   reduce_platform: layer properties: 19 entries above M7 removed
   ...
   reduce_platform: routing layers: M1 M2 M3 M4 M5 M6 M7
   reduce_platform: done

Without a kit at the source it stops with ``reduce_platform: no ASAP7 platform at`` and the path it tried.

Clock gate arcs
---------------

The block's timing was closed with one change to the kit's Liberty files, made by a flow step of its own after the reduction (``make platform`` runs both). In each SEQ Liberty file the clock gate cells (ICGx*) carry a falling-only arc from CLK to GCLK with the condition ``(ENA) + (!ENA * SE)``. OpenSTA takes that condition to disable the cell's default arc, so with the gate held open it passes no rising clock edge to the registers behind the gate, and every gated register would be left unclocked in the timer. ``clock_gate_arcs.py`` drops the condition from those arcs and leaves every other line as the kit has it. It replaces the links to the SEQ files of every threshold and corner in the derived platform with corrected copies, 10 arcs a file:

.. code-block:: text

   $ python3 clock_gate_arcs.py --platform asap7_m7
   clock_gate_arcs: dropped the condition of 10 clock gate arcs in asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
   ...
   clock_gate_arcs: done

To reproduce the block's timing with OpenSTA, read the corrected SEQ files in place of the kit's. A timer that reads the condition as a state-dependent arc, rather than as a disabled default arc, needs no change. The step stops when the platform folder was not made by ``reduce_platform.py``, when a file holds no such arc, or when it was corrected already.
