004 First whole sign-off
========================

Run: ``make route gds`` and ``signoff run signoff/chest.toml`` on commit 4cabc87, all
groups, both modes, slow, typical and fast corners.

Verdict: SIGNOFF FAIL, with 25 checks passed and four failed.

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.001562 ns (at least 0), scan_in[13] to
         u_out.gen_chain[1].u_interp.product[531]$_DFF_P_/SI; 1 of 32230 endpoints miss
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 20 exceptions match no path in any mode: set_max_delay at
         constraints/chest_func.sdc:63
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for chest

Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +33.0 ps
   * - hold slack
     - -1.6 ps (one scan input path at FF)
   * - clock insertion, skew
     - 258 ps, 31.8 ps
   * - clock slew at registers (typical)
     - 23.9 ps
   * - utilization
     - 65.0%
   * - power, of which macros
     - 121.6 mW, 107.0 mW (estimate: typical-only SRAM views)
   * - static IR drop
     - 1.19% (8.3 mV)
   * - router violations, DRC, LVS
     - 0, pass, pass

Diagnosis and fixes:

- The hold miss of 1.6 ps sits on a scan input path at the fast corner. The flow's own
  report gave +1.6 ps of hold slack on the same database, so the flow's hold margin is
  too thin for the extracted parasitics. The routed database gets an ECO stage.
- The functional SDC bounded ``cfg_rst_n`` to ``cfg_ack``. In the functional mode the scan
  bypass of the reset synchronizer is off, so the raw reset reaches ``cfg_ack`` only
  through the synchronizer's asynchronous clear, which is no timing path. The bound is
  kept in the shift mode only, where the bypass passes the port.
- The mutants of this draw were caught at 23 of 30 by the tests of commit 455dce4. The
  better tests of commit d3763f7 (run record "Mutants and better tests") catch 27 of 30.
- ``runs/signoff.csv`` is written by the next whole run with ``--record``.
