014 Whole sign-off of the closure
=================================

Run: ``make gds`` on the sources of commit f718ef9 and
``signoff run signoff/chest.toml --record`` in the working tree with the locked limits beside
it, all groups, modes ``func`` and ``shift``, corners SS, TT and FF, then ``make checks`` and
``make equiv``. The committed views of ``views/`` were written from this layout before the run
(commit 0ede301), and the sign-off compared them with those that ``make handoff`` had built.

Verdict: SIGNOFF PASS, 29 checks passed. Frozen, antenna, levels, faults and record were not
applicable (no frozen start, no antenna rules in the kit, no hardened sub-block, no planted
faults, and the record was being written by this run).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  bench        15 of 15 items passed, 77 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  crossings    5 of 5 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  macros       11 of 11 items passed, 408 s
   PASS  parasitics   3 of 3 items passed, 432 s
   PASS  electrical   13 of 13 items passed, 433 s
   PASS  slack        42 of 42 items passed, 446 s
   PASS  corners      11 of 11 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 521 s
   PASS  routing      6 of 6 items passed, 988 s
   PASS  exceptions   3 of 3 items passed, 1002 s
   PASS  constrained  19 of 19 items passed, 1003 s
   PASS  clocks       16 of 16 items passed, 1003 s
   PASS  sdc          21 of 21 items passed, 1004 s
   PASS  gatesim      22 of 22 items passed, 1017 s
   PASS  power        4 of 4 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1191 s
   PASS  rtl          6 of 6 items passed, 1216 s
   PASS  ir           2 of 2 items passed, 1256 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 5982424 (record 008)
     - f718ef9 (this run)
   * - setup slack, SS
     - +31.3 ps
     - +39.8 ps
   * - hold slack, FF
     - +5.6 ps
     - +11.7 ps
   * - clock latency and skew (sign-off)
     - 265 ps, 32.5 ps
     - 257 ps, 24.9 ps
   * - clock skew over all sinks at SS (own check)
     - 53.7 ps
     - 25.9 ps
   * - clock slew at registers, TT
     - 22.9 ps
     - 22.9 ps
   * - synthesized / placed cells
     - 66,818 / 79,316
     - 66,880 / 79,970
   * - utilization, routed
     - 65.4%
     - 65.5%
   * - die area (goal at most 42,215 um2)
     - 42,214 um2
     - 42,214 um2
   * - power, of which SRAMs (estimate)
     - 121.7 mW, 107.0 mW
     - 121.8 mW, 107.0 mW
   * - static IR drop
     - 1.19%
     - 1.19% (8.3 mV)
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.5% / 98.5%
     - 99.5% / 98.5%
   * - RS symbol latency, bubbles
     - 12,358 cycles, 0
     - 12,358 cycles, 0
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The own checks passed on the same layout: clock insertion 283.7 / 207.7 / 164.6 ps and skew
over all sinks 25.9 / 19.6 / 17.9 ps at SS / TT / FF, SLVT 5.5% (4,361 of 79,970 cells),
the floorplan on the routed layout, the scan shift through all 16 chains, the four-state
reset, the noise-floor loop at SS (+88.4 ps) and the flow-to-sign-off hold gap (largest
excess +1.2 ps within 2.5 ps). The equivalence proofs of the synthesized and routed netlists
passed with every x of the reference left free (25 s and 26 s).

The mutant survivors are the SRAM wrapper's read-data hold (4, all modules) and two control
survivors, the sequencer's Doppler lag register (98) and one lane bit of the profile register
(101), explained in record 009. The power and IR figures rest on the SRAMs' typical-only views
and the specification's macro power, so they are estimates.
