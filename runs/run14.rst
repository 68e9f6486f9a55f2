Run 14: the timing changes through the clock tree
=================================================

Run 14 builds the RTL of commit ea88501 from an empty build folder: the
closure RTL with the timing changes that runs 10 and 13 called for
(:doc:`run10`), the table clear limited to the fill counts, the copied
last-column and edge-count registers, and global routing by resistance. The
outline is the frozen one.

.. list-table:: Run 14 stage by stage (SS, gpu_clk)
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 149,135 cells, 27,426 um2
   * - floorplan
     - start utilization 59.6% (18,895 um2 of cells, 1,255 um2 of scan, 8,708 um2 of macros)
   * - placement repair, ideal clocks
     - -4.6 ps, TNS -4.6 ps
   * - clock tree, placement parasitics
     - skew 50.4 ps, insertion 388.3 ps (mean), register and macro pins at 369.8 to 420.2 ps
   * - repair after the tree
     - setup +5.6 ps, hold +3.6 ps, TNS 0, 31,006 um2
   * - global routing, layers by resistance
     - no overflow, 36.4% of the resources, 1,499,272 um of wire; setup -41.1 ps before the repair
   * - repair on the global routes
     - setup -8.8 ps, TNS -14.8 ps; hold -17.4 ps, which the ECO repairs on the routed wires

Before the tree's repair the worst paths were the binner setup's clock-gate
enable (-86.3 ps), the second step to the tile-table read enables (-72.6 ps)
and walker selects into the edge values (-62.4 ps); the repair met them all.
The two paths that the copied registers were made for read -31.7 ps (last
column, from -87.1 in run 13) and no longer appeared (edge count, from
-81.1).

The clock tree misses its targets (40 ps of skew and 365 ps of insertion);
:doc:`clock_tree` has the trials on the balance target.

Detailed routing started from this database, since the routes had no
overflow and setup was within 9 ps. It took 51 minutes at 12 threads and
22.5 GB, and its markers fell from 71,131 after the first pass to one
after the twentieth:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:ahb_hrdata[4]
       bbox = (103.6600, 0.5630) - (103.7280, 0.5720) on Layer M5

The marker lies at the pin of ``ahb_hrdata[4]`` on the south edge. The routed
ECO routes again the nets that it changes, and the repair after it routes
every net again, so the router's check in sign-off judges what is left after
both.

Routed ECO
----------

The ECO extracted the routed wires and read, before its repairs:

.. code-block:: text

   worst slack max -57.50
   worst slack min -17.00
   tns max -6315.22
   tbn: hold violators 146, setup violators 377
   tbn: clock-pin slew 50.7 ps at u_control/configuration[114]$_DFF_P_/CLK, 0 pins over 55 ps

Setup on the routed wires is 49 ps worse than the global routes' estimate
(-8.8 ps). The ECO's repairs changed 5,079 nets, routed them again and read,
on its own extraction:

.. code-block:: text

   tbn: after the ECO
   worst slack max -24.94
   worst slack min -0.07
   tns max -351.42
   tbn: hold violators 1, setup violators 48
   tbn: clock-pin slew 44.4 ps at u_control/configuration[114]$_DFF_P_/CLK, 0 pins over 55 ps

Its routing left two markers. The repair on the routed wires
(``flow/route_repair.tcl``) started from ``eco.odb`` and was stopped by the
end of the session, so it, the finish and the sign-off of run 14 are not
done. They continue from ``eco.odb`` in run 14's build folder, whose inputs
are unchanged.
