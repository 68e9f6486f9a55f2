Global routing and its repair
=============================

Run 7 routes the repaired clock-tree database globally on M2 to M7, with
clocks on M4 to M7 and every layer's capacity reduced by 25%. Routing itself
is clean and quick:

.. code-block:: text

   M2             1006159        525978           52.28%             0 /  0 /  0
   M3             1359866        625041           45.96%             0 /  0 /  0
   M4              929751        269284           28.96%             0 /  0 /  0
   M5             1091831        193017           17.68%             0 /  0 /  0
   M6              669372        115812           17.30%             0 /  0 /  0
   M7              779379         56720            7.28%             0 /  0 /  0
   Total          5836358       1785852           30.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1282275 um
   [INFO GRT-0303] Global routing runtime = 00:05:08

The overflow of the first pass was removed in 14 extra iterations. The
routed length is about 1.5 times the legalized half-perimeter length
(826,000 um), and the timing read on those wires is far from the placement
estimate. Three probes of the same databases showed why:

* A net's capacitance on the routed wires is about twice its placement
  estimate. The reset path to ``lw_valid`` goes through an INVx2 that drives
  22.8 fF and takes 331 ps, against 11.3 fF and 80 ps at placement.
* With the macros on buffers of their own hung from the level-four nets,
  the tile-table macros were clocked at 700 to 725 ps against 500 to 514 ps
  at placement, and setup slack fell to -943 ps before repair. This led to
  the macro change in the clock tree record.
* With the macros on the builder's own branch, the worst setup slack on the
  routed wires before repair is -118 ps and the worst hold slack -105 ps.

==============================================  =========  ============
Figure, SS setup and SS/FF hold                 Placement  Global route
==============================================  =========  ============
setup WNS after the tree's repair (ps)          +2.2       -117.7
hold WNS (ps)                                   -76.0      -105.1
==============================================  =========  ============

Setup is repaired on the routed wires with a 10 ps margin on 30% of the
failing endpoints, after slew and capacitance repair. On the first attempt
it ended at -30.2 ps with four endpoints failing, on the binner's setup tree
(``u_binner/u_setup/tree_offset``). With the margin taken off and the wires
of the repaired nets routed again, the stage ends at:

.. code-block:: text

   worst slack max -39.06
   worst slack min -107.34
   tns max -456.64
   Design area 26959 um^2 56% utilization.

One pin in the binner's setup unit (``u_binner/u_setup/_14390_/A1``) still
has a slew of 2,321 ps against 320 ps after the repair of slew and
capacitance, which the routed ECO must look at. Hold repair on the routed wires found
9,943 failing endpoints, most of them scan links between neighbouring clock
groups, and inserted about 120 buffers a minute, so after 30 minutes it had
repaired a sixth of the total negative slack. Neither ``-max_iterations``
nor ``-max_buffer_percent 1`` stopped it. Hold is therefore left out of this
stage and goes to an ECO on the routed database, which is not written yet.
Stitching the chains again after the tree, in the order of the clock groups,
would remove most of the scan-link misses at the source.

Detailed routing
----------------

Detailed routing of this database (``flow/detail_route.tcl``, 12 threads,
20 iterations at most) was started at the end of the session. Its first
pass took 11 minutes and left 45,883 violations, and the first repair pass
brought them to about 7,200 in 20 minutes:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 45883.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 7199 violations.

The remaining passes brought the count to 405 after the third and to 12
after the eighth. It ended at 14 after 20 passes, in 44 minutes, with
973,191 um of wire (M2 252,359, M3 359,413, M4 186,956, M5 87,583, M6
65,442, M7 21,436) and 1,447,023 vias. Sign-off of the routed design is in
:doc:`signoff_run7`.
