Runs
====

Each row is one run of the flow that decided something. Figures are at SS
in functional mode, from placement parasitics with ideal clocks. Overflow is
the final global placement overflow. No run has reached routing, so no DRC
count exists yet.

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
