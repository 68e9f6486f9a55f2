Global placement run time
=========================

At 122,000 cells the stock timing-driven global placement took 30 minutes,
almost all in its two resizer rounds, which are kept in the netlist:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 270, overflow: 0.634, keep resizer changes at: 1, HPWL: 610292825
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 1386, overflow: 0.193, keep resizer changes at: 1, HPWL: 603665796

That is too long for a CI flow that must also synthesize. The same power-grid
database was placed again with one reweight at 40% overflow and the
resizer's changes undone (``-timing_driven_net_reweight_overflow {0.4}
-keep_resize_below_overflow 0``), then stitched, repaired and legalized by
the unchanged stages.

====================================  ==============  ============
Figure                                Stock           One round
====================================  ==============  ============
global placement time                 30 min          3 min 14 s
final overflow                        0.0997          0.0987
WNS after repair (ps)                 +3.4            +0.4
WNS after detailed placement (ps)     +5.9            -13.4
TNS after detailed placement (ps)     0               -49.7
buffers added by repair_design        57              2,446
cell area (um2)                       25,527          26,027
====================================  ==============  ============

The repair stage now does the buffering that the stock rounds did during
placement, and the result is 19 ps worse but well inside the stage target of
-62 ps. The flow keeps the single round, because it cuts the CI flow by
about 27 minutes. When the clock tree is built, the stock setting is the one
to try first if setup runs short.
