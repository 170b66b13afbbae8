022 Release 1.2: the 1.6 GHz grade signed off
=============================================

Release 1.2 is release 1.1's function at a 0.625 ns core clock in release 1.0's outline and
pins, built by the grade's flow (records 019 to 021). This record gives its sign-off, own
checks and hand-off, a table against release 1.1, and the rebuild from clean checkouts.

Runs: the grade's layout of commit 8684177 in the working build, ``signoff run
signoff/chest_1600.toml --record`` (every check passed but ``rebuilt``, which waited for the
grade's views), ``make grade-checks``, ``make grade-worst-paths``, ``make grade-handoff``,
``make grade-report-leakage`` and ``make grade-unit-counts``; then ``make
grade-views-commit``, which wrote ``views/release_1_2/`` at commit 29da398. Release 1.1's
figures are from run record 017 and, for the recursion, leakage, SLVT by unit and tree-pin
slew, from the corrected and new reports on its layout (record 018 and this session's
``make report-leakage``, ``make unit-counts`` and ``make check-clock-slew`` on
``build/eco``).

Sign-off
--------

::

   SIGNOFF FAIL chest_1600 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   figures: bench_rs_latency_cycles=12358 bench_est_bubble_cycles=0 synth_cells=66942 ... setup_slack_ns=0.017411 hold_slack_ns=0.014489

The rebuilt check failed only because ``views/release_1_2/`` did not yet exist. The whole
sign-off from a clean checkout is below.

Hand-off
--------

The grade's hand-off extracts each corner's SPEF in OpenROAD from the final DEF with the kit's
rules and cut resistances, as sign-off does, and the timing models are written on that SPEF.
The stand-alone constraints, one per mode and corner with the period resolved to plain
figures, were each loaded alone in OpenSTA with the hand-off SPEF::

   func SS: 822 port paths of the sign-off, 822 found, largest difference 0.04 ps; worst setup 17.4 ps against 17.4 ps
   func FF: 806 port paths of the sign-off, 806 found, largest difference 0.05 ps; worst hold 14.5 ps against 14.5 ps
   check_handoff_sdc: PASS

The tolerance stays at 2% of the period (12.5 ps). With the layout tool's own extraction, as
in releases 1.0 and 1.1, the same check on the grade failed: 13.82 ps at func SS on
``scan_in[1]`` and 14.48 ps at shift SS on 67 ``core_rst_n`` paths into ``floor_q``. On
release 1.0's layout the port nets themselves differ by at most 0.9 fF, while the nets behind
the input buffers differ by -34% to +21% in capacitance (``net143`` after ``scan_in[13]``'s
buffer: 5.12 against 6.20 fF, 12.5 ps of arrival), and the whole design by 9.9%. The cause is
the extractor, not the scan nets alone, so shorter scan-port nets would not have closed it.
The OpenROAD extraction of release 1.0's final DEF equals sign-off's SPEF apart from its date
line. The LEF equals ``views/chest.lef``, which
the hand-off check also holds to the interface's pin order (``check_handoff: pass``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (0.709 ns)
     - release 1.2 (0.625 ns)
   * - setup slack, SS
     - +38.9 ps
     - +17.4 ps (``pilot_subcarrier[7]`` to the ingress register)
   * - hold slack, FF
     - +11.7 ps
     - +14.5 ps (``scan_in[1]``)
   * - recursion, into the level registers
     - +76.9 ps (``s_q[1]`` to ``floor_q[26]``)
     - +39.7 ps (``s_q[0]`` to ``floor_q[25]``)
   * - recursion, self-loop / ``keep``
     - +88.4 / +80.3 ps
     - +41.2 / +33.8 ps
   * - recursion skew, launch and capture registers / level registers
     - 12.2 ps over 148 / 5.2 ps
     - 16.6 ps over 155 / 2.6 ps
   * - insertion and skew, all sinks, SS
     - 284.7 ps, 26.6 ps
     - 336.1 ps, 38.6 ps
   * - insertion and skew, TT
     - 208.3 ps, 20.1 ps
     - 246.8 ps, 28.3 ps
   * - insertion and skew, FF
     - 164.8 ps, 17.9 ps
     - 196.9 ps, 25.1 ps
   * - clock slew, registers at TT (sign-off)
     - 26.1 ps
     - 23.7 ps
   * - clock slew, every tree pin, SS / TT / FF, both modes
     - 50.3 / 36.1 / 31.9 ps
     - 47.0 / 35.2 / 30.3 ps
   * - SLVT share
     - 5.5%
     - 12.4%
   * - utilization, floorplan / routed
     - 62.8% / 65.6%
     - 62.8% / 66.6%
   * - cells, synthesized / placed
     - 66,969 / 80,175
     - 66,942 / 86,470
   * - hold buffers
     - 7,232
     - 12,697
   * - IR drop
     - 1.19% (estimate)
     - 1.35% (estimate, SRAMs at 3.4 and 5.7 mW)
   * - power at TT, workload
     - 121.8 mW (estimate)
     - 138.3 mW (estimate)
   * - standard-cell leakage, TT / SS
     - 139.1 / 1,174.7 uW
     - 204.9 / 1,562.0 uW
   * - RS symbol, last pilot to last estimate
     - 12,358 cycles, 8.76 us
     - 12,358 cycles, 7.72 us
   * - scan chains
     - 957 (0 to 6, 14, 15) and 956 flops
     - 957 (0 to 8) and 956 (9 to 15) flops
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.5% / 98.5%
     - 99.5% / 98.5%

The leakage rises by 47% at TT and 33% at SS, almost all from SLVT (121.4 against 51.6 uW at
TT), which the sizing and threshold swaps that won 84 ps of every path brought in. The
integration notes table the SLVT share by unit.

Release run from clean checkouts
--------------------------------

Two clean clones with empty build folders ran ``make signoff`` in its three parts, one whole
sign-off at a time: one clone (commit bce85f3) ran ``make signoff-release`` and ``make
signoff-eco``, the other (commit 69bcfd2) ``make signoff-grade`` and then ``signoff run
signoff/chest_1600.toml --release``. The commits between them and the head change documents,
records, views, the picture rule and one dependency of the hand-off's constraint copy only.

.. list-table::
   :header-rows: 1

   * - part
     - sign-off
     - own checks and hand-off
   * - release 1.0
     - SIGNOFF PASS chest, 30 checks
     - all pass; recursion +77.9 ps, tree-pin slew 50.1 ps at SS, hold gap 1.2 ps,
       stand-alone constraints pass
   * - release 1.1
     - SIGNOFF PASS chest_eco, 31 checks, record 17 of 17
     - all pass; recursion +76.9 ps, tree-pin slew 50.3 ps, hold gap 1.7 ps
   * - release 1.2
     - SIGNOFF PASS chest_1600, 30 checks (rebuilt and record included); setup +17.4 ps,
       hold +14.5 ps
     - all pass (clock per corner, clock slew per corner and mode, SLVT, floorplan, scan
       shift, four-state reset, recursion, hold gap 5.3 ps within 8 ps);
       ``check_handoff: pass``; stand-alone constraints within 0.05 ps
   * - release 1.2, ``--release``
     - SIGNOFF PASS chest_1600, 30 checks, nothing open
     -

The grade's layout in the clean clone equals the working build's byte for byte
(``7_eco.def``), and so do its timing models and ``views/release_1_2/``.

CI (``.ci/run``) passed in a clean clone of commit d6f9bb3 with an empty HOME in 22 min 57 s,
with the grade's flow through the ECO stage, its gates, early sign-off, floorplan check and
both equivalence proofs.

Not checked or open
-------------------

- Shift mode is proved only by the scan shift simulation, as in release 1.1.
- The four-state reset testbench runs its clocks at 0.709 ns; it counts cycles, so the
  grade's period does not change what it checks.
- Power and IR drop are estimates on the SRAMs' typical views.
- The hand-off extraction sets the cut resistances from its own table, equal to the values that
  sign-off sets; nothing checks that the two stay in step.
- The second mutant draw's survivors (104, 96) and the bench's open points of release 1.1
  stay open, since the bench is release 1.1's.
