Run 7 at sign-off
=================

Run 7's detailed routing (``flow/detail_route.tcl``, 12 threads) ended
after 20 passes with 14 router markers, no antenna violations and
973,191 um of signal wire, in 44 minutes. The finish stage placed fill,
and the GDS was streamed through the seven-layer layer map. The GDS layer
check passed (no shape above M7). ``signoff run signoff/tbn.toml`` then ran
in full on ``build/flow/final/tbn_final.odb`` and its GDS, in both modes at
all corners. It took 54 minutes at 8 jobs and ended:

.. code-block:: text

   SIGNOFF FAIL tbn (not signed off): 17 passed; failed: equiv, rtl, structure,
   crossings, routing, ir, drc, slack, clocks, electrical, record; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - structure
     - ``ahb_hresp`` constant, six AHB inputs unread
     - word-only register file
     - listed under ``[[allow]]`` with reasons, passes
   * - crossings
     - 943 crossings unlisted
     - no ``[[crossing]]`` entries yet
     - entries added, passes (9 of 9)
   * - equiv, rtl
     - 15,385 registers differ, 16 scan outputs differ
     - scan inserted after synthesis, not declared
     - ``[[inserted]]`` with ``scan_en = 0``
   * - slack
     - setup -2.7 ps (7 endpoints), hold -105.7 ps at SS, -92.4 ps at FF
       (3,936 to 7,614 endpoints), removal of ``fab_rst_n`` -51.4 ps in shift
     - hold was not repaired; clock groups late by up to 60 ps; the reset
       pins' removal was not timed in the flow
     - balance step, hold repair after the tree, routed ECO, reset removal in
       the flow view
   * - clocks
     - clock-pin slew 160.5 ps at TT (limit 60), 246 pins over
     - leaf nets routed on M2 and M3, leaf buffers up to 25 um from their sinks
     - leaf buffers centred, clusters of 16 within 20 um, no dummy loads
   * - electrical
     - data slew 2.08 ns at SS (limit 0.32), 261 pins over
     - long nets in ``u_binner/u_setup`` left after global routing
     - ``repair_design`` in the routed ECO
   * - routing, drc
     - 14 router markers and one M5.S.2 deck marker, all at pins on the south
       edge below M5 straps
     - pins placed under the straps' columns
     - pins kept 60 nm clear of every strap column
   * - ir
     - 10.85% (76 mV) on VDD, 10.99% on VSS, limit 3%
     - supply enters only at the M6 strap ends; the workload draws 139 mW, of
       which the macros' Liberty gives 109 mW
     - stays pending
   * - mutants
     - 25 of 30
     - as before
     - stays pending
   * - record
     - no row in ``runs/signoff.csv``
     - first full run
     - recorded from the release run

Timing figures at sign-off (extracted, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - -2.7
     - -105.7
   * - func TT
     - +155.3
     - -97.9
   * - func FF
     - +213.4
     - -92.4
   * - shift SS
     - +1,425
     - -105.7

Clock latency was 372 ps and skew 119 ps.

Diagnosis
---------

The worst hold paths were the vertex buffer's write data from ``vtx_pos``
and scan links from one clock group into a later one. A path report at SS
showed a launch at 343 ps and a capture behind a clock gate at 452 ps. The
clock tree's balancing had delayed the early groups with one BUFx4 for every
18 ps of earliness, while each buffer added 25 to 26 ps (mean over 150
delayed groups), so every delayed group ended late.

The slow clock pins are all on leaf nets of gated subtrees (assembly stages,
clipper queue). One such net had its BUFx12f driver at (48, 132) and all ten
sinks near (22, 128), with 20.7 fF of wire, most of it on M2 and M3. The
driver's output slew was 8 ps and the sinks saw 153 to 161 ps.

What comes next
---------------

Run 8 rebuilds everything from a clean checkout with these fixes, then
repairs hold, slew and setup on the routed wires in the ECO stage
(``flow/eco.tcl``) before fill and sign-off.
