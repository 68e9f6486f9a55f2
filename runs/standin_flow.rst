Flow bring-up on a stand-in netlist
===================================

The stages were developed while the RTL was still being written, on a
stand-in top that has the real ports, the 20 macros through the project's
wrappers, the reset synchronizers, three level synchronizers, two clock gates
and pipelined multiply-add logic of about the planned size. The stand-in is
kept under ``build/flow/dev/`` and is not part of the design. Its figures
judge the flow, not the block.

Commands::

    make ci-flow all TBN_VERILOG="build/flow/dev/tbn_top.sv rtl/tbn_clock_gate.sv ..."

Synthesis gave 63,360 instances, 7,977 um2 of cells and 4,726 flops. The
floorplan stage sized the core from that area with the scan flops in place.

.. code-block:: text

   tbn: cells 7977.1 um2, scan adds 344.5 um2 on 4726 flops, macros 8707.8 um2
   tbn: core 225.396 by 142.560 um (32131 um2 needed, 1.58:1)
   tbn: 6.24 um sliver above the tile table blocked
   tbn: 4726 flops swapped for scan flops
   tbn: chain 0 on gpu_clk: 278 flops, from g_stage\[0\].u_mul/product\[19\]$_DFFE_PP_ ...
   tbn: chain 15 on fab_clk: 554 flops, from ahb_hrdata\[7\]$_DFF_P_ ...
   [INFO GPL-1001] Global placement finished at iteration 3465
   [INFO GPL-1005] Routability final weighted congestion: 0.9518

Faults found and mended
-----------------------

The first detailed placement stopped with ``DPL-0033`` and ``Placed in rows
check failed (69)``. The tap cells had been placed in the rows under the
hard blockage above the tile table, because ``tapcell`` cuts rows only
around macros. The tap stage now cuts the rows under every hard placement
blockage first.

The first CI check found 3,648 supply pins on no net. Timing-driven global
placement and the repairs add buffers that ``global_connect`` had not seen.
Each of those stages now ends with ``global_connect``.

``check_floorplan`` on the first placed database reported that chain 7
stopped after 78 flops. Repair had put two buffers on one flop's output,
and the chain trace followed only the first. The trace now tries every
buffer. The chain itself was intact.

Results
-------

=====================  ========  ========  =========  ==============
Stage                  WNS (ps)  TNS (ps)  Hold (ps)  Area (um2)
=====================  ========  ========  =========  ==============
global placement       -50.2     n/a       n/a        17,150
repair                 +85.9     0         n/a        17,189
detailed placement     +85.4     0         +8.9       17,189
=====================  ========  ========  =========  ==============

Setup and hold are from the committed functional SDC at SS with placement
parasitics and ideal clocks. The final global placement overflow was 0.099.
``check_floorplan`` passed all 21 items on the placed database,
``grid_track_share`` gave 29.6% of M6 tracks and 14.5% of M7 tracks, and the
early sign-off run (``signoff run ... --early``, from a scratch configuration
under ``build/``) passed lock, placement, constrained, exceptions and sdc
in both modes.

``ir_estimate`` failed with 281 mV on VDD and 313 mV on VSS. That first
version of the script solved the grid in a session with Liberty, where the
solver used the timer's own power for every instance (see
:doc:`ir_estimate`), so the figure only reflects the stand-in's 228 mW of
cell power from default activities. It says nothing about the block.

Not run: clock tree, routing, DRC and sign-off timing, all outside this
stage.
