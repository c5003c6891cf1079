Placement after the credit-check and scan-pin changes
=====================================================

:Commit: a972708
:Command: ``bash .ci/run`` on a clean clone (flow through placement, early sign-off, project checks)
:Stage reached: placement at both levels, partition views, early sign-off

The top's placed setup miss of run r01 came from the scheduler's credit check
and from the scan outputs at the south edge. The credit check was pipelined
(the spend is registered before the compare), and the scan pins are timed for
setup in shift mode only, because in functional mode ``scan_en`` is low and
the scan ports carry no data (the placed netlist is proved equal to the RTL
with ``scan_en`` at 0). Their hold is timed in both modes.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS clk_core, r01 (ps)
     - WNS clk_core, r02 (ps)
     - TNS, r02 (ps)
   * - ``vcarb_port``
     - +28.5
     - +28.5
     - 0
   * - ``vcarb``
     - -31.9
     - +37.3
     - 0

All figures are at SS (0.63 V, 100 C) with 5% derates (10% on the SRAMs) and
ideal clocks carrying the specification's uncertainty, so they are estimates
of the routed result. CI passed in about 8.5 minutes. Not run: clock trees,
routing and the whole sign-off.
