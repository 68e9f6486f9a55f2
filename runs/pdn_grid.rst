Power grid bring-up
===================

The grid follows the plan: M1 and M2 rails, M5 straps down to the rails and
to the macros' M4 supply pins, M4 straps in the standard-cell regions, M6
straps over the full width and M7 straps north to south. Three runs of
``flow/pdn.tcl`` failed before it passed.

M4 straps across the channels
-----------------------------

With M4 straps in the core grid and temporary M4 obstructions over the macro
channels, ``pdngen`` stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, -0.0090) - (161.8920, 1.3590) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (174.3120, -0.0090) - (184.3020, 138.7710) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Two causes showed. The obstructions also blocked the stacked vias from the
rails to M5 inside the channels. Without them, the M4 straps, which run
parallel to the M2 rails, lay over rails of the other net for their whole
length and cut those rails off from M5, and ``pdngen`` takes every rail
between two M4 straps as a channel to repair.

The M4 straps are now drawn after ``pdngen`` by the stage itself, each
centred on a rail of its own net, so they cover no rail of the other net and
join M5 through that rail's stacked vias. The pitch became 3.78 um, seven
rail pairs, in place of 3.84 um, so that both nets land on their own rails.
Each strap is cut at every macro, its 2 um halo and the channel on its pin
side, which leaves M4 free for the macro pins.

Rails at the edges
------------------

With the core equal to the die, the next run failed the grid check:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (119.8000 um, 0.0010 um) for VSS
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_1_5010/VSS at location (49.950um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The south rail sat half outside the die and lost its vias. A core margin
would have put the macros' M4 pins off their tracks unless it were a
multiple of 2.16 um, so the floorplan now drops the rows within 0.77 um of
the north and south edges (the pin length and one row). The north rows had
the same fault under the M5 pins. Then:

.. code-block:: text

   tbn: 99 M4 strap pieces
   tbn: VDD has 60 pins at M6 strap ends
   tbn: VSS has 60 pins at M6 strap ends
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Track share
-----------

``grid_track_share`` counts a track as taken where a supply shape, widened
by the spacing to a wide wire (72 nm) and half a minimum wire, covers it.

=====  ========  ========  ============  ===========
Layer  Width     Pitch     Tracks        Taken
=====  ========  ========  ============  ===========
M6     0.544 um  4.736 um  2,228         29.6%
M7     0.544 um  9.472 um  3,522         14.5%
=====  ========  ========  ============  ===========

The V6 arrays use a cut pitch of 78 nm both ways. The default arrays stand
too close for the V6 spacing rule of 45 nm. No DRC deck was run on the grid
here, since the flow stops at placement.
