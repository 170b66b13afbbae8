006 First passing whole sign-off
================================

Run: ``make gds`` (synthesis to the ECO stage) and ``signoff run signoff/chest.toml --record``
on commit 96829a6, all groups, modes ``func`` and ``shift``, corners SS, TT and FF.

Verdict: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record
were not applicable (no frozen start, no antenna rules in the kit, no committed views, no
hardened sub-block, no planted faults, and the record was being written by this run).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  bench        15 of 15 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  crossings    5 of 5 items passed, 393 s
   PASS  grid         7 of 7 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  macros       11 of 11 items passed, 690 s
   PASS  electrical   13 of 13 items passed, 828 s
   PASS  parasitics   3 of 3 items passed, 830 s
   PASS  corners      11 of 11 items passed, 834 s
   PASS  slack        42 of 42 items passed, 836 s
   PASS  power        4 of 4 items passed, 988 s
   PASS  gatesim      22 of 22 items passed, 1060 s
   PASS  routing      6 of 6 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  rtl          6 of 6 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  exceptions   3 of 3 items passed, 1272 s
   PASS  clocks       16 of 16 items passed, 1272 s
   PASS  constrained  19 of 19 items passed, 1272 s
   PASS  sdc          21 of 21 items passed, 1272 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since the first whole sign-off:

- The functional SDC no longer bounds ``cfg_rst_n`` to ``cfg_ack`` (that bound matched no
  path in the functional mode).
- The ECO stage runs on the routed database. The layout tool's own timing of this routed
  database showed no miss against its 20 ps setup and 5 ps hold margins, so the ECO kept
  the database unchanged. Synthesis read the changed SDC, which moved the netlist and the
  layout; hold at FF came out at +5.6 ps in sign-off where it had been -1.6 ps.
- The better tests of the mutant record brought the draw to 27 of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole sign-off
     - this run
   * - setup slack
     - +33.0 ps
     - +31.3 ps
   * - hold slack
     - -1.6 ps
     - +5.6 ps
   * - clock insertion, skew
     - 258 ps, 31.8 ps
     - 265 ps, 32.5 ps
   * - clock slew at registers (TT)
     - 23.9 ps
     - 22.9 ps
   * - synthesized cells, placed cells
     - 67,816, 77,538
     - 66,818, 79,316
   * - utilization
     - 65.0%
     - 65.4%
   * - power (macros)
     - 121.6 mW (107.0)
     - 121.7 mW (107.0)
   * - static IR drop
     - 1.19%
     - 1.19% (8.3 mV)
   * - mutants, all / control
     - 23 / 18 of 30 / 20
     - 27 / 18 of 30 / 20

Power and IR drop rest on the SRAMs' typical-only views and the specification's macro power,
so they are estimates. The hold margin at FF is thin (+5.6 ps), and the SRAM read paths'
slack rests on typical views derated by 10%.
