Run 16: the present RTL and flow from an empty build folder
============================================================

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of main
with an empty build folder, the last run of the closure work and the
release run. It started at commit 76d360e (the RTL of commit ea88501, with
the macro clocks behind their gates and the database saved before
extraction, commit 9a5e451, and the pins kept clear of the straps, commit
76d360e). It spanned two working sessions (4.9 hours of flow, 65 minutes
of sign-off and about 25 minutes of own checks): each stage's database
stays in the build folder, and ``make`` continues from the last finished
stage, since a stage runs again only when the content of its scripts or
constraints changes.

While it ran, the clone was moved forward to later commits that change only
stages that had not yet run (the repair stage and the swap stage at commit
6b943fb, the swap stage's timing update at commit 7056a61, the pending rows
at commit 997eb9b); the stamps of every earlier stage stayed the same, so
no earlier stage ran again. The swap stage's fix came after the swap stage
had run once: the build folder was copied up to the repair stage's
database, and ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 997eb9b ran the swap stage again and everything after it. The second
swap stage chose the same 369 cells, and the DEF and the netlist of the
final database are byte for byte those of the first.

Up to detailed routing
----------------------

At SS:

.. list-table::
   :header-rows: 1

   * - stage
     - run 16
     - run 14
   * - synthesis
     - 149,135 cells
     - 149,135 cells
   * - placement repair, ideal clocks
     - -35.1 ps, TNS -186 ps
     - -4.6 ps
   * - clock tree, placement parasitics
     - skew 52.4 ps, insertion 407.5 ps, all 36 macro clock pins behind their gates
     - skew 50.4 ps, insertion 388.3 ps, macro clocks on the ungated tree
   * - repair after the tree
     - setup -48.9 ps, TNS -807 ps, hold +3.7 ps
     - setup +5.6 ps, hold +3.6 ps
   * - global routing and its repair
     - no overflow, 1,481,965 um; setup -15.4 ps, TNS -27 ps, hold -11.0 ps
     - no overflow, 1,499,272 um; setup -8.8 ps, TNS -14.8 ps, hold -17.4 ps
   * - detailed routing
     - no router marker, 48 minutes at 12 threads, peak 22.3 GB
     - one marker, at ``ahb_hrdata[4]``

The pins' new places changed placement enough that the tree's repair left
the start search's paths (``u_binner/u_search/corner_near`` and ``base``,
the same endpoints as run 14's repair stage) 48.9 ps short; global routing's
repair took them to -15.4 ps.

After detailed routing
----------------------

.. list-table:: Run 16 on the routed wires (SS, gpu_clk, the flow's own extraction)
   :header-rows: 1

   * - stage
     - setup
     - hold, worst corner
     - pins over the slew limit
     - note
   * - routed ECO, before its repairs
     - -49.3 ps
     - -10.7 ps
     - 0
     - 
   * - routed ECO, after (3,811 nets routed again)
     - -56.0 ps, TNS -3,487 ps, 270 endpoints
     - +4.8 ps at FF
     - 36
     - no router marker; 70 minutes at 12 threads with its extraction
   * - repair stage, on its estimate
     - -22.4 ps
     - 
     - 
     - one round, 20 ps setup and 8 ps hold margin: 294 cells added (150
       hold buffers), 60 resized, 230 swapped, 860 nets changed
   * - repair stage, every wire laid again
     - -39.0 ps, TNS -897 ps, 100 endpoints
     - +4.6 ps at FF
     - 11, worst 328.9 ps
     - no router marker; routing 85.5 minutes at 8 threads, peak 28.8 GB
   * - threshold swaps
     - -23.7 ps, TNS -207 ps, 15 endpoints
     - +4.6 ps at FF
     - 0
     - 369 cells from L to SL, 5 of them the start search's launch
       registers (``rising[0]``, ``rising[4]``, ``clip[0]`` to ``clip[2]``)

The repair stage ran one round with the margins of commit 6b943fb. Its
repair could not take the search paths past -22.4 ps on the estimate
(``RSZ-0062``), and laying every wire again cost 16.6 ps more. The swap
stage then took them to -23.7 ps. Run 14's repair-stage database had reached
+3.4 ps with the register swaps (a trial of the swap stage on a copy of that
database), from -25.3 ps; run 16 started the swaps 13.7 ps further down.

In its first pass the swap stage read -1188.1 ps of setup and a TNS of
-1.37e6 ps after its first round, where a freshly loaded database with the
same 369 swaps reads -23.7 ps: OpenSTA's incremental update after swapping
registers and slew drivers in one round went wrong. Commit 7056a61 computes
the timing again in full after each round; the second pass read the true
figures in every round and chose the same cells.

Where the worst setup path spends its time
------------------------------------------

Sign-off's worst path at SS (``u_binner/u_search/rising[0]`` to
``corner_near[109]``, -23.7 ps) in the record run's report:

.. list-table::
   :header-rows: 1

   * - part
     - from, to (ps)
     - time (ps)
   * - launch clock, through the search's clock gate, and clock-to-output
     - 0, 475.3
     - 475.3
   * - edge sums, quadrant tests and the choice of quadrant (to the AOI22
       that gives the choice)
     - 475.3, 1114.3
     - 639.0
   * - the choice's buffers: 13 BUFx6f to BUFx16f in series, nine that
       each drive the next and one branch (``wire*`` and ``load_slew*``
       cells of the slew and wire repair among them), then four
       ``rebuffer*`` cells of the timing repair
     - 1114.3, 1453.5
     - 339.2
   * - the register's next-value select
     - 1453.5, 1601.9
     - 148.4

The capture register's clock arrives 65.8 ps before the launch register's
(350.6 against 416.4 ps). A third of the data path is the chain that
carries the choice to the base and corner registers of all three edges and
both axes, a net spread over the search's whole placement and buffered as
one long chain by slew and wire repair. A copy of the choice for each edge,
each placed by its edge's registers, would shorten that chain; since
synthesis and ABC merge equal logic, the copies need a boundary that
synthesis keeps. The chain might also be rebuilt as a tree by the flow. Neither
is tried.

Margins of the repair stage
---------------------------

The repair stage's margins and its single round were chosen on run 14's
ECO database before run 16 reached the stage, with the repair part of the
stage alone (no routing; slew, hold and setup repair and legalization, at
two threads beside run 16's ECO):

.. list-table::
   :header-rows: 1

   * - setup and hold margin
     - cells added
     - nets changed
     - setup and hold on the estimate
     - repair time
   * - 5 and 5 ps (run 14's stage)
     - 120
     - 250
     - 5 ps margin; -25.3 ps once routed
     - 2.6 minutes
   * - 15 and 5 ps
     - 125
     - 309
     - +15.2 ps; +5.2 ps at FF
     - 4.7 minutes
   * - 20 and 8 ps (chosen)
     - 386 (48 hold buffers)
     - 841
     - +17.9 ps; +5.9 ps at FF
     - 4.7 minutes
   * - 30 and 10 ps
     - 1,649 (1,210 hold buffers)
     - 3,513
     - +30.1 ps; +8.2 ps at FF
     - 7.9 minutes

Each round lays every wire again (81 to 86 minutes), and run 14's round lost
as much as it repaired, so a second and third round would have cost three
hours more without converging. A 10 ps hold margin found 1,562 endpoints
under it, against 267 at 8 ps.

Sign-off
--------

The sign-off command (signoff 1.6d) ran twice on the same final views.

The first run, in the clone of commit 6b943fb that had run the flow
(in a folder without the locked limits beside it, so the lock was not
compared), ended
SIGNOFF FAIL, and every failure was a row of ``signoff/pending`` under which
nothing failed any more: the rows for run 14's flow faults (macro clocks,
saved wires, router markers) and its slew pin. Equivalence, the netlist
against the RTL, routing, DRC, LVS and the electrical checks passed. The
rows were removed (commit 997eb9b), as the command asks, and the setup and
hold rows were given run 16's figures.

The second run is the record: ``make signoff SIGNOFF_ARGS=--record`` in the
fresh clone of commit 997eb9b, whose build folder holds run 16's stages:

.. code-block:: text

   SIGNOFF OPEN tbn (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it recorded are in ``runs/signoff.csv``: setup -23.7 ps and hold
-2.0 ps, 74,888 timed endpoints, 22,375 um2 of cells, 1,200,050 um of wire,
75.8 mW at TT (of which 29.2 mW is the macros' full-rate figure added to
their Liberty power). What stays open:

* ``slack``: setup at SS in func, -23.7 ps on 15 endpoints of the start
  search, worst ``u_binner/u_search/rising[0]`` to ``corner_near[109]``,
  TNS -207 ps; and hold at FF in shift mode, -2.0 ps on one endpoint, from
  ``fab_rst_n`` through two BUFx2 to ``u_regs/pin_released`` (run 14:
  -1.5 ps on the same path). The flow's timing view keeps the reset pins'
  hold relation only to the synchronizers' removal checks, so no repair
  stage saw this path. The hand-off model session of the shift mode at FF
  read a worst hold slack of -2.32 ps.
* ``ir``: 5.587% on VDD and 5.721% on VSS against 3%, tried again as the
  'tool:' row asks: the check still adds each macro's full-rate figure to
  its Liberty power (a tile-table macro at 1.826 mW in ``ir/VDD.tcl``
  against 0.626 mW of Liberty power and 1.2 mW of full-rate figure). With
  the macro clocks gated, the Liberty share is smaller than in run 14
  (10.31% and 10.53%), and the worst points are now at a cell and a clock
  buffer (``u_setup/_08882_``, ``clkbuf_1_1_0_gpu_clk``), not at a macro. The
  project's own solve, which stands in, misses 3% too (below).

Own checks
----------

``make signoff`` runs the project's own checks after the sign-off command,
on the same final views, and ended with:

.. code-block:: text

   signoff: command SIGNOFF OPEN, own checks 5 passed, 4 failed


.. list-table:: Own checks on run 16's final views
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 of 16 chains
   * - four-state reset
     - pass
   * - floorplan, and the same on the hand-off abstract
     - fail on utilization alone: 64.6% of the core against 62% (20 of 21
       and 29 of 30 items pass, the abstract's pin order, edges, supply
       pins and obstructions among them)
   * - SLVT share
     - pass, 29,258 of 167,421 cells (17.5%) against 35%
   * - grid track share
     - pass
   * - static IR drop, own solve
     - fail: 35.1 mV (5.01%) on VDD and 36.7 mV (5.24%) on VSS against
       21 mV, with the cells at 33.85 mW from the workload and the macros
       at their 29.20 mW full-rate figure (12.82 mW of Liberty power left
       out); worst at clock buffers near the north edge
   * - layers in the GDS
     - pass, no shape above M7
   * - clock tree, SS
     - fail: gpu_clk skew 71.6 ps (40), insertion 381.3 ps (365), slew
       93.0 ps at ``clkbuf_leaf_12_u_setup/triangle_clk/A`` and 72.3 ps at
       ``clkbuf_leaf_43_gpu_clk/A`` (60); fab_clk passes (skew 27.0 ps,
       slew 38.4 ps)
   * - clock tree, TT and FF
     - skew 57.0 and 47.7 ps and the same two pins' slew (87.0 and 84.1 ps)
       fail; insertion 287.7 and 234.5 ps pass

The two slow clock pins are inputs of leaf buffers, where an upper branch
of the tree drives a long wire. The routed stages split the leaf nets whose
register clock pins are over 55 ps, and read 54.0 ps at worst there, but
they do not look at the tree's own buffer inputs, so nothing repaired these
two.

Hand-off views
--------------

``make handoff`` wrote all 16 views from run 16's final database, each mode
and corner in an OpenROAD session of its own and from constraints without
the ports' driving cell. Each model's session read the worst slack of its
mode and corner:

.. code-block:: text

   tbn: func SS worst setup slack -23.73 ps
   tbn: func SS worst hold slack 17.04 ps
   tbn: func FF worst hold slack 4.58 ps
   tbn: shift FF worst hold slack -2.32 ps
   handoff_sdc_compare: PASS func slow, worst setup and hold slack within 1 ps
   handoff_sdc_compare: PASS shift slow, worst setup and hold slack within 1 ps

The views are not for integration, since the database is not signed off.

Pictures
--------

``runs/layout.png`` (the README's picture, ``make picture-readme``) and
``runs/routed.png`` (``make picture-routed``) are drawn from run 16's final
database.
