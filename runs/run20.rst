Run 20: release 1.0's RTL again, with the ECO that routes once
==============================================================

Run 20 builds commit c7b5ef7, the RTL and flow of run 19, from an empty
build folder on this machine, with one change from the detailed routing on:
the routed ECO makes the repairs of the former repair stage before its one
routing, and the repair stage with its own full routing is gone
(``flow/eco.tcl`` and ``flow/route_swap.tcl`` of main, copied into the
clone). It serves three ends: the figures of release 1.0's RTL on this
machine's tools beside those of release 1.1 (run 21), the stage times and
figures of the ECO before and after the change, and the power by group of
release 1.0's RTL from the workload.

Why the ECO routes once
-----------------------

Up to run 19 the routed ECO repaired on the extracted wires with a setup
margin of 5 ps and routed the design again, and the repair stage then
repaired on the ECO's wires with a margin of 20 ps and routed the design a
third time: 61 and 60 minutes of routing in run 19 (73 and about 100 minutes
in a clean run on another machine of this kind). A routing of the changed
nets alone would have saved both. On a small block (the platform's gcd,
routed by the stock flow) five cells were resized, the wires of their ten
nets taken off and the router run again: it assigned tracks to every net,
ran four passes over the whole block and changed the wires of all 433
nets, in 84 s against 80 s for the first routing. The router lays every
wire again whatever is kept, so only a routing saved is time saved.

The ECO now reads the extraction at SS, TT and FF, estimates the changed
nets from placement, and repairs slew and capacitance with a 10% margin,
the loads and clock-tree cell inputs that repair leaves over their limits,
hold with an 8 ps margin and setup with a 20 ps margin and threshold swaps
first, with the routed cells locked, before its one routing.

Up to detailed routing
----------------------

Every stage up to detailed routing read as in run 19, on the same scripts,
as the logs show line for line where they were compared:

.. list-table::
   :header-rows: 1

   * - stage
     - run 20
     - run 19
   * - synthesis
     - 149,399 cells, 27,509.7 um2
     - 149,419 cells (recorded), 27,509.7 um2
   * - floorplan
     - start utilization 59.8%
     - 59.8% (clean run on another machine)
   * - detailed placement, ideal clocks
     - -8.6 ps, TNS -34 ps
     - -8.6 ps, TNS -34 ps
   * - clock tree, placement parasitics
     - skew 44.5 ps, insertion 400.0 ps
     - skew 44.5 ps, insertion 400.0 ps
   * - repair after the tree
     - setup +2.0 ps, TNS 0, hold +4.4 ps
     - setup +2.0 ps, TNS 0, hold +4.4 ps

The stages ran beside run 21 and the project's benches, so their times
are longer than run 19's and are not compared.

Not reached
-----------

The detailed routing ran beside run 21's tree stages, the repeated tree
stage with the gate copies and two CI runs, and was stopped in its fourth
pass (13,662 markers after the third) to leave the machine to CI before the
end of the working session. The ECO that routes once was not run, so its
figures and time against run 19's two routed stages (setup -2.4 ps after
the ECO and +2.1 ps after the repair stage, 61 and 60 minutes of routing)
are not measured, nor is the workload power of release 1.0's RTL by group.
The ECO's script was read through and parses, and its repair steps are
those of the former repair stage, moved; it has not run on a design.
