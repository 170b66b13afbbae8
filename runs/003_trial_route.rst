003 Trial route and first sign-off groups
=========================================

Run: the flow from synthesis to GDS on the RTL of the first bench runs, then
``signoff run --only timing,layout,structure,equiv,crossings,drc,lvs``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - place
     - +67.0
     - 0
     - -18.3 (before hold repair)
     - 70,970
   * - clock tree
     - +2.4
     - 0
     - +5.1
     - 74,323
   * - global route
     - +39.4
     - 0
     - +6.0
     - 76,974
   * - detailed route
     - +38.8
     - 0
     - +5.5
     - 76,974
   * - sign-off, extracted
     - +49.8
     - 0
     - +5.2
     -

Global route ended with overflow on one gcell edge, and detailed routing with no violation.
The clock tree gave 259 to 295 ps of insertion and 37 ps of skew in the flow's report.

Sign-off passed slack, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics, placement, macros, grid, routing, drc, lvs, structure and equiv. It failed
crossings for both resets:

.. code-block:: text

   fail reset/core_rst_n: cfg_rst_n to u_cfg_bridge.ack_q: stage 1 of 2 (u_cfg_bridge.ack_q)
   must feed one flip-flop of its own clock and nothing else, ... and 2187 more

Diagnosis: synthesis built the reset synchronizer's scan bypass, ``scan_mode ? arst_n :
stage``, as logic with a consensus term, through which the raw reset port reaches every
synchronously cleared flop even with ``scan_mode`` held at 0. Synthesis settings did not
change that.

Fix: the bypass is built from an inverter and an AND-OR kit cell inside the synchronizer
wrapper. A trial of that change passed crossings, structure, equiv and rtl.

Power and IR could not run, because the configuration then had no bench.
