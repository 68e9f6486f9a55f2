Reset pins in the functional SDC
================================

The CI checks on the RTL's globally placed database failed one item:

.. code-block:: text

   ci_flow_checks: FAIL func constrained: Warning: There is 1 unconstrained endpoint. (2 lines)
   Warning: There is 1 unconstrained endpoint.
     u_regs/pin_released$_DFF_P_/D

``tbn_regs`` samples ``fab_rst_n`` straight into ``pin_released``, next to
the reset synchronizer, to tell a transfer after the release from one during
the reset. The reset pins had only ``set_max_delay -from`` and a hold false
path. Without an input delay a port's paths have no start point, so the
bound never applied and the endpoint stayed unconstrained. With the stand-in
the resets reached only the synchronizers' asynchronous pins, where the gap
did not show.

Each reset pin now has an input delay of 0 on its own clock, through
``at_mean_arrival``, and the existing ``set_max_delay`` of one period and the
hold false path replace the clock relation on all its paths. The functional
CI checks then passed all six items on the same database. The register
itself is a single flop on an asynchronous pin, which the sign-off crossings
check will judge. That is a question for the RTL, not the SDC.
