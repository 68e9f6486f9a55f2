Project checks on bad inputs
============================

Each project check was run once on a missing file and once on a damaged
database or SDC, to see it fail. The damaged inputs were made by scratch
scripts under ``build/flow/scratch/`` from the stand-in's placed database.
Every run below exited with status 1.

=======================  ===================================  =================================================
Check                    Input                                What it reported
=======================  ===================================  =================================================
``check_floorplan``      no database                          ``FAIL no database at build/flow/scratch/none.odb``
``check_floorplan``      VB1 turned to MX and moved 7 um      ``FAIL macro_legal``, ``FAIL vertex_buffers``,
                         south, ``vtx_pos[3]`` and ``[4]``     ``FAIL keepouts`` (4,010 cells), ``FAIL
                         swapped, ``scan_out[7]`` cut         north_order`` at ``vtx_pos[4]``, ``FAIL
                                                              scan_chains`` (chain 7 does not reach
                                                              ``scan_out[7]``)
``grid_track_share``     no database                          ``FAIL no database``
``grid_track_share``     M6 straps doubled, M7 removed        ``FAIL M6: 59.2%``, ``FAIL M7 carries no supply
                                                              shape``
``ci_flow_checks``       no SDC                               ``FAIL build/flow/scratch/none.sdc is missing``
``ci_flow_checks``       ``vtx_valid`` misspelled,            ``FAIL func matches: get_ports vtx_valdi``,
                         ``lw_credit`` without input delay,   ``FAIL func constrained`` (1 unconstrained
                         one NAND2 supply pin cut             endpoint), ``FAIL func supply_pins``
``ir_estimate``          no database                          ``FAIL no database``
``ir_estimate``          supply pins removed                  ``FAIL VDD has no supply pins to feed it``
``ir_estimate``          no cell power file for the database  ``FAIL no cell powers for this database in
                                                              build/flow/scratch/ir_empty/power.tsv``
``ir_power``             no database                          ``FAIL no database``
=======================  ===================================  =================================================

The name check in ``ci_flow_checks`` first tested only whether a whole
``get_ports`` call returned nothing, so one misspelled name in a list of ten
passed. It now queries each name of a list on its own.

``ir_estimate`` also fails on every placed database so far, whose drop is
far above 21 mV (see :doc:`ir_estimate`). The power file runs were made after
the script was split in two; the other rows used the first version, whose
missing-file and pin items are unchanged. ``ci_flow_checks``
judges the grid with ``check_power_grid -floorplanning`` before
legalization, so a cut supply pin of a movable cell is caught by its own
supply-pin item, as above, and not by the grid item.

The checks that ``make signoff`` adds have their bad inputs in scripts, so
that ``make negatives`` repeats them. Each script exits 0 only when every
bad input fails and the good one passes. They were run once each:

=======================  ===================================  =================================================
Check                    Bad inputs                           What it reported
=======================  ===================================  =================================================
``tests/scan``           no argument, a missing and an empty  ``scan_shift: FAIL, chains 5 9 12 fail``: one SI
                         netlist, and a placed netlist with   tied low, one flop skipped, one SE tied low;
                         three chains damaged by ``sed``      4 of 4 bad inputs caught
``tests/reset4``         the RTL with the reset of            ``reset4: FAIL 1 errors, first: vtx_ready 1
                         ``lw_valid`` removed                 prim_ready 0 lw_valid x``
``gds_layers``           M8, V7 and Pad shapes, an unknown    9 of 9 inputs judged as expected, for example
                         layer, a wrong top cell, no M1, a    ``FAIL M8 80/0 above M7``
                         text file, a missing file
=======================  ===================================  =================================================

The bench-figure check was removed once the sign-off command's goals held every figure that it judged (the four-tile rate and the off-grid latency joined the locked goals). Until then it judged 10 of 10 bad inputs as expected.

The GDS layer check also failed once on a real input: a trial stream of the
placed database carried the five soft placement blockages as shapes on
layer 26/0. The finish stage now removes the blockages before streaming,
and the same stream then passed.

The IR script's negative runs missed two bad inputs on run 23's final
database, both in the negative script itself. ``no_east_pins`` expected the
line of an earlier grid (36 west pins, against 37 now), and ``short_power``
linked the finished run's bench folder: in a new checkout the bench is older
than the testbench file, so the check rebuilt it, ran the workload again and
wrote a full power file over the shortened one. The expected line now leaves
the count out, and each case gets a copy of the bench binary. Both are then
caught (9 of 9, ``runs/run23.rst``).
