Runs
====

Each row is one run of the flow that decided something. Timing is at SS in
functional mode. Up to run 6 it is from placement parasitics with ideal
clocks, so hold is only indicative, and overflow is the final global
placement overflow. From run 7 on timing is sign-off's, on extracted
parasitics with the clock tree, hold is the worst over all corners, and
overflow is the global router's. Area is the standard-cell and macro area,
from OpenROAD after the stage up to run 6 and from sign-off after that.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - stand-in
     - power grid (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - :doc:`pdn_grid`
   * - 2
     - stand-in
     - detailed placement
     - +85.4
     - 0
     - +8.9
     - 0.099
     - not run
     - 17,189
     - :doc:`standin_flow`
   * - 3
     - RTL, 121,662 cells
     - detailed placement
     - +5.9
     - 0
     - -0.4
     - 0.0997
     - not run
     - 25,527
     - :doc:`real_rtl_placed`
   * - 4
     - as run 3
     - detailed placement, one-round global placement
     - -13.4
     - -49.7
     - n/a
     - 0.0987
     - not run
     - 26,027
     - :doc:`gpl_speed`
   * - 5
     - RTL, 123,907 cells
     - detailed placement
     - -5.0
     - -54.8
     - -0.6
     - 0.0987
     - not run
     - 26,320
     - :doc:`ir_estimate`, :doc:`sdc_reset_ports`
   * - 6
     - RTL, 123,907 cells
     - detailed placement, CI checks clean
     - -5.0
     - -54.8
     - -0.6
     - 0.0987
     - not run
     - 26,320
     - :doc:`real_rtl_placed`
   * - 7
     - placed database of run 5 (RTL 0d6abed, logic kept by 322d53d)
     - GDS and full sign-off, hold not repaired
     - -2.7
     - -14.9
     - -105.7
     - 0
     - 14 router markers, 1 deck marker (M5.S.2)
     - 26,759
     - :doc:`clock_tree`, :doc:`global_route`, :doc:`signoff_run7`
   * - 8
     - clean checkout, RTL 322d53d, flow f5445f0
     - GDS and full sign-off, routed ECO out of the chain
     - -18.6
     - -30.8
     - -87.2
     - 0
     - 0 router markers, 0 deck markers judged
     - 27,465
     - :doc:`run8`
   * - 9
     - run 8's routed database, flow 01cc4c3
     - routed ECO, GDS and full sign-off
     - -101.2
     - -991
     - -18.0
     - 0
     - 0 router markers
     - 27,966
     - :doc:`run9`
   * - 10
     - closure RTL 55d3bcb with the register-keeping synthesis
     - global routing and its repair; stopped at the start of detailed routing
     - -228.5 (global routing); -66.2 after the tree's repair
     - -186,702 (global routing)
     - +1.4 (after the tree's repair, placement parasitics)
     - 0
     - not run
     - 31,209 (global routing)
     - :doc:`closure_rtl`, :doc:`run10`
   * - 11
     - timing changes of 15e903d
     - placement, stopped for the change of run 12
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 27,617 (synthesis)
     - :doc:`run10`
   * - 12
     - 273a76d without ABC's buffers
     - clock tree
     - -395.0 (placement, ideal clocks)
     - -284,856 (placement)
     - n/a
     - n/a
     - not run
     - 29,626 (placement)
     - :doc:`run10`
   * - 13
     - 67f0799, global routing by resistance from fe6d906
     - global routing and its repair, then stopped for run 14
     - -35.7 after global routing and its repair (-74.6 before it, -49.2 after the tree's repair)
     - -118 (global routing)
     - +2.5 (after the tree's repair, placement parasitics)
     - 0
     - not run
     - 30,433 (tree stage)
     - :doc:`run10`, :doc:`run14`
   * - 14
     - ea88501; repair and swap stages of df8b4cd and 49bbaa9
     - sign-off of the repair stage's final views (SIGNOFF FAIL); own checks on the swap stage's
     - -25.3 (sign-off; -24.9 after the ECO, -8.8 after global routing); -4.9 after the threshold swaps (flow)
     - -899, 105 endpoints (sign-off); -4.9, 1 endpoint after the swaps (flow)
     - -1.5 at FF, shift, 1 endpoint (sign-off)
     - 0
     - 2 router markers; 35,663 minimum-area markers in the saved database, whose patches extraction dropped
     - 31,184 (22,476 of cells and 8,708 of macros, sign-off)
     - :doc:`run14`
   * - 15
     - ea88501 with the flow of e8b90cd (macro clocks behind their gates, save before extraction), from run 14's placed database
     - global routing and its repair, then stopped for run 16
     - +2.0 after global routing and its repair (-42.3 before it, +4.8 after the tree's repair)
     - 0 (global routing)
     - -5.2 (global routing, repaired by the ECO)
     - 0
     - not run
     - 31,107 (global routing)
     - :doc:`run14`
   * - 16
     - ea88501 from an empty build folder; flow of 76d360e through the routed ECO, the repair stage of 6b943fb, the swap stage of 7056a61 (release 1.0, commit 997eb9b)
     - sign-off of the final views (SIGNOFF OPEN: 26 passed, open ir and slack); hand-off views
     - -23.7 (sign-off; -56.0 after the ECO, -39.0 after the repair stage, -15.4 after global routing)
     - -207, 15 endpoints (sign-off)
     - -2.0 at FF, shift, 1 endpoint (sign-off)
     - 0
     - 0 (sign-off routing and DRC pass)
     - 31,083 (22,375 of cells and 8,708 of macros, sign-off)
     - :doc:`run16`
   * - 17
     - run 16's build folder to the repair stage; swap stage and shift-mode hold stage of a354bc4; sign-off in a fresh clone of 9624f46
     - sign-off of the final views (SIGNOFF OPEN: 26 passed, open ir and slack); hand-off views
     - -4.1 (sign-off; -19.9 after the data-path swaps, -39.0 after the repair stage)
     - -5.8, 3 endpoints (sign-off)
     - +1.9 (sign-off; shift at FF -1.4 before the shift stage, flow's view)
     - 0
     - 0 (sign-off routing and DRC pass)
     - 31,083 (22,375 of cells and 8,708 of macros, sign-off)
     - :doc:`run17`
   * - 18
     - 0e6f00e from an empty build folder (the per-edge choice and the sign modules; the first synthesis of commit 23cef66 and a trial of commit 031cf9e stopped after placement, see the record)
     - the repair stage's routing, stopped for run 19
     - -118.5 after the routed ECO (flow's extraction; -8.1 after placement repair, -64.0 after global routing, -66.1 after detailed routing)
     - -625, 9 endpoints (after the routed ECO)
     - -8.7 at FF (after the routed ECO)
     - 0
     - 0 router markers after detailed routing
     - not measured
     - :doc:`run18`
   * - 19
     - 18627b4 from an empty build folder (the start value's add in a module of its own); shift-mode stage of 22df5b7 and sign-off in the same clone at 6abee29
     - sign-off of the final views (SIGNOFF OPEN: 27 passed, open ir); hand-off views
     - +4.7 (sign-off; +2.1 after the repair stage, -2.4 after the routed ECO, -38.5 after detailed routing, +5.0 after global routing)
     - 0 (sign-off)
     - +2.1 (sign-off; -0.9 at FF on 2 AHB port endpoints before the shift-mode stage of 22df5b7)
     - 0
     - 0 (sign-off routing and DRC pass)
     - 31,230 (22,522 of cells and 8,708 of macros, sign-off)
     - :doc:`run19`
   * - 20
     - c7b5ef7 (release 1.0's RTL) from an empty build folder, with the ECO stage of main that routes once
     - detailed routing, stopped in its fourth pass; the ECO was not run
     - +2.0 after the repair after the tree (placement parasitics)
     - 0
     - +4.4 (8,527 hold buffers)
     - not measured
     - not run
     - 27,509.7 synthesized (cells and macros)
     - :doc:`run20`
   * - 21
     - 8145ea4 (release 1.1's RTL) from an empty build folder; the tree stage and its repair run again with the gate copies of commit 3ef366f
     - repair after the tree
     - -2.7 after the repair after the tree (placement parasitics, with the gate copies)
     - -2.7
     - +4.5 (3,788 hold buffers)
     - not measured
     - not run
     - 26,695.7 synthesized (cells and macros)
     - :doc:`run21`
   * - 22
     - c9e7330 (release 1.1's RTL before the status change) from an empty build folder
     - power grid, stopped when the status change was ready
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not recorded
     - :doc:`run23`
   * - 23
     - 70e55f6 (release 1.1) from an empty build folder; threshold swaps onward again at 65bbb3d in a copy of the build folder
     - sign-off of the final views at ece7f24: SIGNOFF OPEN, 27 checks passed, ir open (first pass at 70e55f6: rtl, crossings and electrical failed); hand-off views
     - +15.6 (sign-off; +15.6 after the ECO, -8.3 after detailed routing, +9.4 after global routing)
     - 0 (sign-off)
     - +3.2 (sign-off, shift mode at FF; +5.5 at FF after the ECO)
     - 0
     - 0 (sign-off routing and DRC pass)
     - 30,174.5 (21,466.5 of cells and 8,708 of macros, sign-off); 26,743.8 synthesized; 62.8% of the core on the final database
     - :doc:`run23`
