First placement of the RTL
==========================

The RTL in ``rtl/`` first elaborated complete with ``tbn_top`` and all its
units, and ``make ci-flow all`` took it through synthesis, the project's
stages and the layout checks. Global placement used the stock timing-driven
settings (two kept resizer rounds).

Synthesis
---------

============================  ========  ======  ===========
Unit                          Cells     Flops   Area (um2)
============================  ========  ======  ===========
``u_project``                 31,636    2,923   3,978
``u_binner``                  28,828    1,981   3,547
``u_clipper``                 20,887    4,239   2,919
``u_assembly``                13,200    1,244   1,644
``u_list_writer``             9,210     1,468   1,117
``u_setup``                   7,906     819     1,010
``u_reorder``                 3,922     749     506
``u_control``                 2,977     935     429
``u_regs``                    2,671     675     377
``u_vertex_buffer``           388       10      36
reset synchronizers, top      37        4       4
total                         121,662   15,047  15,567
============================  ========  ======  ===========

The plan expects about 50,000 cells and 7,500 um2 of cells, and the
specification's limits give 100,000 cells as a ceiling. The netlist is 2.1
times the planned area and 22% over the ceiling, and it has 15,047 flops.
The floorplan follows the synthesized area, so the core grew too:

.. code-block:: text

   tbn: cells 15553.2 um2, scan adds 1096.6 um2 on 15043 flops, macros 8707.8 um2
   tbn: core 273.510 by 174.960 um (47844 um2 needed, 1.56:1)

The tile table then leaves 38.6 um above it, which is open to placement, and
no sliver blockage is made.

Placement timing
----------------

Global placement took 30 minutes, most of it in the two resizer rounds at
63% and 19% overflow. After repair and detailed placement the functional
mode at SS, with scan flops, clock gates, 5% OCV and 38 ps of setup
uncertainty, gave:

.. code-block:: text

   worst_paths: setup WNS 5.9 ps, TNS 0.0 ps, hold WNS -0.4 ps (ideal clocks)
   worst_paths:      5.9    27  u_control/configuration[116]$_DFF_P_/QN   u_binner/headroom[22]$_SDFFE_PP0P_/D
   worst_paths:     16.5    28  u_control/configuration[131]$_DFF_P_/QN   u_binner/heap_base[16]$_DFF_P_/D
   worst_paths:     23.9    25  u_control/configuration[116]$_DFF_P_/QN   u_binner/g_bank[3].u_bank/write_data_word[56]$_DFF_P_/D

The stage target of -62 ps is met. The worst paths all start at the copied
configuration in ``u_control`` and end in the binner's heap arithmetic
(``headroom``, ``heap_base``, ``heap_next``) and bank write words, with 24
to 28 cells of logic. They are kept as they are, without exceptions, and are
the first place to look for slack when the clock tree eats into it.

Layout checks
-------------

``check_floorplan`` failed one item on this run, ``keepouts``, because it
also asked for a hard blockage, which is only made when the space above the
tile table is narrower than 14 um. The sliver now has its own item
(``table_sliver``), and the placed database passed all 22 items.
``grid_track_share`` passed. ``ir_estimate`` failed, see
:doc:`ir_estimate`.

The current RTL
---------------

The RTL changed twice more during these runs. Run 6 took the RTL that
``runs/cell_count.rst`` counts (123,907 cells, 15,385 flops) through the
flow with the single-round global placement of :doc:`gpl_speed` and the
reset input delays of :doc:`sdc_reset_ports`:

.. code-block:: text

   tbn: core 276.588 by 174.960 um (48386 um2 needed, 1.58:1)
   check_floorplan: 22 passed, 0 failed
   ci_flow_checks: 6 passed, 0 failed
   worst_paths: setup WNS -5.0 ps, TNS -54.8 ps, hold WNS -0.6 ps (ideal clocks)
   worst_paths: 15 endpoints violate setup
   worst_paths:     -5.0    33  u_binner/clear_busy$_SDFF_PP0_/QN   u_binner/g_bank[0].u_bank/g_macro[0].u_table/u_macro/wmask_in[0]
   worst_paths:     -4.4    34  u_binner/captured[1]$_DFF_P_/QN     u_binner/u_setup/tree_offset[30]$_DFF_P_/D
   worst_paths:     -4.4    21  u_binner/clear_busy$_SDFF_PP0_/QN   u_binner/g_bank[3].u_bank/g_macro[3].u_table/u_macro/wmask_in[63]

The stage target of -62 ps is met. Two paths of the binner set the slack:

* ``clear_busy`` reaches the write masks of all 16 tile-table macros, through
  21 to 33 cells, and the far ones cross the 14 um channels. Registering the
  mask select per bank would cut both the depth and the fanout.
* ``captured`` feeds ``u_setup/tree_offset`` through 34 cells, the deepest
  path in the block.

Both are kept as they are, without exceptions. The early sign-off run
(``signoff run ... --early build/flow/placed.odb``, from a scratch
configuration with the two modes and the derived platform LEF) passed lock,
placement, constrained, exceptions and sdc on this database.
