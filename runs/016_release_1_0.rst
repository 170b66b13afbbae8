016 Release 1.0
===============

Run: a clean clone of commit a575674 beside the locked limits (so that the lock check is
judged), with an empty build folder: ``make signoff``, then
``signoff run signoff/chest.toml --release --out build/signoff/release`` on the same build.
``make signoff`` rebuilt the netlist and the layout from the sources, built the copies of the
committed views, ran the whole sign-off, the own checks and ``make handoff`` with its checks.

Verdicts:

- ``make signoff``: SIGNOFF PASS, 30 checks passed (lock, rebuilt and record among them);
  frozen, antenna, levels and faults not applicable. Every own check passed, and the hand-off
  views were built and checked.
- ``--release``: SIGNOFF PASS, 30 checks passed, with nothing pending and the release bars
  applied:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 52 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  bench        15 of 15 items passed, 63 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  crossings    5 of 5 items passed, 118 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  macros       11 of 11 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  electrical   13 of 13 items passed, 322 s
   PASS  slack        42 of 42 items passed, 329 s
   PASS  corners      11 of 11 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  clocks       16 of 16 items passed, 674 s
   PASS  constrained  19 of 19 items passed, 674 s
   PASS  exceptions   3 of 3 items passed, 674 s
   PASS  sdc          21 of 21 items passed, 674 s
   PASS  power        4 of 4 items passed, 794 s
   PASS  routing      6 of 6 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  gatesim      22 of 22 items passed, 826 s
   PASS  drc          3 of 3 items passed, 859 s
   PASS  rtl          6 of 6 items passed, 883 s
   PASS  ir           2 of 2 items passed, 970 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the release run, equal to those of run record 014 (whole sign-off of the same
layout at f718ef9) except the control mutants, which the test of run record 015 raised:

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup / hold slack
     - +39.8 ps / +11.7 ps
   * - clock latency and skew (sign-off), skew over all sinks at SS (own check)
     - 257 ps, 24.9 ps; 25.9 ps
   * - synthesized / placed cells, routed utilization
     - 66,880 / 79,970, 65.5%
   * - die area
     - 42,214 um2 (goal at most 42,215 um2)
   * - power, of which SRAMs; static IR drop (estimates)
     - 121.8 mW, 107.0 mW; 1.19%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.5% / 98.5%
   * - RS symbol latency, bubbles
     - 12,358 cycles, 0
   * - own checks
     - clock, SLVT 5.5%, routed floorplan, scan shift, four-state reset, noise-floor loop
       +88.4 ps, hold gap +1.2 ps: all pass
   * - hand-off
     - ``make handoff``: views built, abstract pins held to the pin order, stand-alone constraints
       within 13.0 ps of sign-off's port slacks at SS (8.6 at TT, 5.8 at FF; tolerance 14.2 ps)

Against the record (``runs/signoff.csv``) every figure lay within its bar (17 of 17). No
figure differed from record 014. An earlier clean clone of commit 6fba8bd gave the same
sign-off figures before the test of record 015 was added; that run was stopped during its own
checks, and the release was taken again from a575674.

The release note (``doc/release.rst``) lists the views with their checks, the pin order's
source, the known limits and the commands that rebuild the release.
