Integration notes
=================

Marjoram-TBN is delivered as one hard block, ``tbn``, with its GDS, a LEF abstract, Liberty views, the netlist, SPEF and the constraints of both modes. These notes list what the surrounding chip must provide and what differs from the neighbours' listed interfaces.

Pins and order
--------------

Every wide port sits on the north edge in the neighbours' pin order, bit 0 at the west: the vertex port, then the primitive port, then the list-write port, each group above the logic that it feeds. The AHB-Lite port, ``irq``, the scan pins, both clocks and both resets are on the south edge, with ``gpu_clk`` in the middle. Supply is fed only at the ends of the M6 straps on the east and west edges, and nothing of the block lies above M7.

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

List-write link
---------------

The list-write port is credit based. The block starts with LW_CREDITS = 8 credits, the depth of the L2 write buffer, and L2 returns a credit by holding ``lw_credit`` high for one cycle for each write it has drained. Both ends of the link must be reset by ``gpu_rst_n``, and L2 must return no credit while it is asserted, so a credit is never lost when the two ends leave reset one cycle apart. If L2's buffer has another depth, LW_CREDITS must be changed with it.

Register port and resets
------------------------

The AHB-Lite slave answers every transfer with OKAY. After ``fab_rst_n`` rises, an address phase in any cycle, the first one included, is held with wait states until the register file leaves its reset, so no transfer is lost. A fabric reset alone does not stop the datapath: the frame in progress completes with its configuration. ``gpu_rst_n`` alone ends the frame, and software must issue START again. The minimum lengths are 16 cycles of ``gpu_clk`` and 8 cycles of ``fab_clk``, with both clocks running.

Rates
-----

.. list-table::
   :header-rows: 1

   * - rate
     - value
     - limited by
   * - front end
     - one unclipped triangle every three cycles
     - three reads of a single-port vertex bank
   * - box walk
     - one 2 x 2 quad in two cycles with the built 2 lanes
     - the lanes
   * - list-write port
     - one 64-bit word a cycle, the entries of one tile pair
     - the port and the credit return

Triangles whose boxes fit one quad run at the front end's rate, also when each covers all four tiles. Dense coverage of large triangles runs at the port's rate of 2 + 2 / (BLOCK_ENTRIES - 1) cycles a quad, so plan the L2 write bandwidth for one 64-bit write every cycle and return each credit within 8 cycles. Measured figures are in the README.
