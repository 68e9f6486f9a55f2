Seven-layer platform
====================

The flow runs on a platform derived at build time from the installed ASAP7
platform. ``make platform`` runs ``scripts/reduce_platform.py``, which links
every unchanged file of the kit into ``build/platform/asap7_m7/`` and rewrites
the files that name the layers above M7.

.. code-block:: text

   reduce_platform: rewrote lef/asap7_tech_1x_201209.lef
   reduce_platform: rewrote setRC.tcl
   reduce_platform: rewrote openRoad/make_tracks.tcl
   reduce_platform: rewrote config.mk
   reduce_platform: rewrote KLayout/asap7.lyt
   reduce_platform: layer properties: 19 entries above M7 removed
   reduce_platform: rewrote KLayout/asap7.lyp
   reduce_platform: rewrote drc/asap7.lydrc
   reduce_platform: mended 10 clock gate arcs in asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
   reduce_platform: routing layers: M1 M2 M3 M4 M5 M6 M7

What the script changes
-----------------------

=========================  ==========================================================
File                       Change
=========================  ==========================================================
technology LEF             layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and
                           VIA9Pad, via rules M8_M7, M9_M8 and Pad_M9 removed
``setRC.tcl``              resistances of V7 and V8 removed
``make_tracks.tcl``        tracks of M8, M9 and Pad removed
``config.mk``              MAX_ROUTING_LAYER held at M7
KLayout technology         layer map entries and connections above M7 removed
KLayout layer properties   the 19 entries of GDS layers 75 to 96 removed
KLayout DRC deck           rules of V7 to V9 replaced by STACK.M7, which flags any
                           shape on V7, M8, V8, M9, V9 or Pad
``openlane/``              left out, since this flow does not use it
SEQ Liberty files          condition dropped from the falling-only arc of each ICG
=========================  ==========================================================

The script stops when a rewritten file still names a removed layer or when
the routing layers of the technology LEF are not exactly M1 to M7. The
OpenRCX rules are linked unchanged. They number their layers and hold
entries up to level 10, which a seven-layer technology never reads. No
extraction was run with them here.

The ICG arc
-----------

The falling-only arc of every ASAP7 ICG cell carries the condition
``(ENA) + (!ENA * SE)``. When ``scan_en`` is held at 1 in shift mode, OpenSTA
takes this condition as disabling the default arc, so no rising edge passes
the gate and every gated register goes untimed. The first shift-mode check
of the stand-in layout found 4,530 unconstrained endpoints, nearly all of
them SI pins behind clock gates and macro inputs fed from gated registers.
The derived copies of the SEQ libraries drop the condition, which is the
same correction that the sign-off timer applies.

Sheet resistance of M6 and M7 in the IR check
---------------------------------------------

The technology LEF, the kit's and the derived one, states no RESISTANCE for
any layer. The flow's ``setRC.tcl`` runs ``set_layer_rc``, which also stores
a sheet resistance on each layer of the database, and every later stage
keeps it. Reading the synthesized database back gives these values.

=====  ========================  ==============================  ===============
Layer  set_layer_rc (kohm/um)    In the database (ohm/square)    Kit (ohm/square)
=====  ========================  ==============================  ===============
M6     0.0118619                 0.37958                         0.380
M7     0.0125311                 0.40100                         0.401
V6     0.0082 (kohm a cut)       8.2 ohm a cut                   8.2 ohm a cut
=====  ========================  ==============================  ===============

The sign-off IR check takes a layer's resistance from the platform LEF where
that LEF states one. A project platform LEF without one, as here, leaves it
to the database, and the kit's own table applies only where the database
holds zero. The check therefore uses 0.3796 ohm per square on M6 and 0.4010
on M7, which equal the kit's figures to three digits. This follows from the
database values above and the check's lookup order. No sign-off IR run was
made, since the block has no routed layout yet.
