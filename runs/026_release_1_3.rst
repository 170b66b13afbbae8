026 Release 1.3: the grade with hold buffers and leakage recovered
==================================================================

Release 1.3 is the 1.6 GHz grade laid out again by the flow of records 023 to 025, from release
1.1's sources at 0.625 ns, in release 1.0's outline, pins and LEF. This record gives its
sign-off, own checks and hand-off, a table against release 1.2, and the rebuild from a clean
checkout.

Runs: the grade's layout of commit fb7278f in the working build; ``make grade-views-commit``;
``signoff run signoff/chest_1600.toml --record``; ``make grade-checks``, ``make
grade-handoff``, ``make grade-worst-paths``, ``make grade-report-leakage`` on the ECO stage and
on the recovery stage, and ``make grade-unit-counts``; then ``make signoff`` and ``signoff run
signoff/chest_1600.toml --release`` in a clean clone of commit 47e4bde with an empty build
folder. Release 1.2's figures are from record 022 and from the same reports on its layout
(commit 8684177), release 1.1's hold buffers by class from ``count_units.py`` on its layout.

Sign-off
--------

::

   SIGNOFF PASS chest_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=12802 wire_length_um=4.9515e+05 power_mw=137.91 period_ns=0.625 setup_slack_ns=0.019874 hold_slack_ns=0.011679 ...

The timing models that ``make grade-views-commit`` wrote from this layout went into commit
f75536d together with the unit count's fix (its message names only the latter); commit e10c803
had held models from the layout before the ECO's tail fix. The record item wrote the figures to
``runs/signoff.csv``; the release 1.2 figures there were
replaced, and the run before it (on the layout without the ECO's tail fix) had failed only
that item, on cell area 12,802 against the recorded 13,428 um2.

Own checks on the layout::

   clock SS: 15233 sinks (14 SRAMs), late insertion 336.2 ps; skew 41.0 ps over all sinks, 30.3 ps over registers alone
   clock_slew SS func: 18446 pins ... worst 47.5 ps at clkbuf_5_10__f_core_clk/A, limit 60 ps
   check_slvt: PASS (1579 of 75623 cells, 2.1%)
   check_floorplan: PASS (utilization 65.1%)
   SCAN PASS; check_scan_order: 16 chains of build/chest_1600/8_recover.def match build/chest_1600/reports/4_cts/scan_chains.txt
   RESETX PASS
   noise floor SS, into the level registers: worst setup slack 46.6 ps, u_denoise.s_q[0] to floor_q[27]; loop 51.4 ps; keep 73.8 ps; skew 18.5 ps over 154
   hold_gap internal: largest excess +1.1 ps within 2.5 ps; port input: +1.1 ps within 8.0 ps

Hand-off (``make grade-handoff``): the LEF equals ``views/chest.lef`` and holds the interface's
pin order (``check_handoff: pass``); the chain report passed ``check-scan-order`` and was copied
into the hand-off as ``chest_scan_chains.txt``; the stand-alone constraints, each loaded alone
with the hand-off SPEF, give sign-off's port slacks again::

   func SS: 822 port paths of the sign-off, 822 found, largest difference 0.03 ps; worst setup 19.9 ps against 19.9 ps
   func FF: 805 port paths of the sign-off, 805 found, largest difference 0.02 ps; worst hold 17.9 ps against 17.9 ps
   check_handoff_sdc: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8684177)
     - release 1.3 (fb7278f)
   * - hold buffers: scan / SRAM / port / other (total)
     - 8,455 / 1,539 / 247 / 2,456 (12,697)
     - 718 / 1,060 / 194 / 920 (2,892); release 1.1: 4,428 / 1,466 / 221 / 1,117 (7,232)
   * - cells placed
     - 86,470
     - 75,623
   * - utilization routed
     - 66.6%
     - 65.1%
   * - leakage TT: LVT / SLVT / total
     - 83.5 / 121.4 / 204.9 uW
     - 91.3 / 23.7 / 115.0 uW
   * - leakage SS: LVT / SLVT / total
     - 816.8 / 745.1 / 1,562.0 uW
     - 893.4 / 145.6 / 1,039.0 uW
   * - leakage by unit
     - record 025
     - record 025 and the integration notes
   * - SLVT share
     - 12.4%
     - 2.1%
   * - power at TT over the workload (estimate)
     - 138.3 mW
     - 137.9 mW
   * - setup at sign-off, worst path
     - +17.4 ps, ``pilot_subcarrier[7]`` to ``u_ingress.subcarrier_q[0]``
     - +19.9 ps, ``est_ready`` to ``u_out.u_egress.next_subcarrier[8]``
   * - hold at sign-off, worst path
     - +14.5 ps, ``scan_in[1]``
     - +11.7 ps, a shift path into ``u_out.gen_chain[0].u_interp.history_buffer[94]``
   * - worst internal setup classes
     - Doppler +29.2, interpolators +30.0 ps
     - ingress +21.1, interpolators +22.1, denoiser +22.8, Doppler +23.0, butterflies +23.1 ps
   * - recursion: level registers / loop / keep, skew
     - +39.7 / +41.2 / +33.8 ps, 16.6 ps over 155
     - +46.6 / +51.4 / +73.8 ps, 18.5 ps over 154
   * - insertion SS / TT / FF (own check)
     - 336.1 / 246.8 / 196.9 ps
     - 336.2 / 245.9 / 196.1 ps
   * - skew, all sinks, SS / TT / FF
     - 38.6 / 28.3 / 25.1 ps
     - 41.0 / 29.3 / 24.3 ps
   * - tree-pin slew SS / TT / FF
     - 47.0 / 35.2 / 30.3 ps
     - 47.5 / 34.8 / 29.7 ps
   * - scan chains
     - 957 (0 to 8) and 956 (9 to 15), by place
     - same lengths, ordered along the tree
   * - static IR drop (estimate)
     - 1.35%
     - 1.35%

Setup at sign-off rose since the ECO's tail fix took the ``slot_factor[5]`` port path from
+13.4 ps (record 024) out of the ten worst endpoints (the tenth is +21.5 ps), and release
1.2's worst path, ``pilot_subcarrier[7]``, is not among the endpoints that ``make
grade-worst-paths`` lists. Hold fell from +14.5 to +11.7 ps, since internal endpoints are now repaired to
12.5 ps in the flow instead of 18 ps; it stays above the 10 ps kept for top-level timing. The
recursion gained, since the recovery held its fan-in and the re-stitch and the smaller hold
repair changed its neighbourhood. The worst internal classes lost 6 to 8 ps, which is the
recovery spending slack down to the flow's margin (record 025).

Clean checkout
--------------

A clean clone of commit 47e4bde beside the locked files, with an empty build folder, ran ``make
signoff`` and then ``signoff run signoff/chest_1600.toml --release``::

   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS chest_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS chest_1600: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: ... cell_area_um2=12802 ... power_mw=137.91 period_ns=0.625 setup_slack_ns=0.019874 hold_slack_ns=0.011679 ...
   signoff run signoff/chest_1600.toml --release: SIGNOFF PASS chest_1600: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on all three layouts (the hold-gap check with its classes: release 1.0
and 1.1 keep 2.5 ps for both, the grade 2.5 and 8.0 ps), and ``make handoff``, ``make
eco-handoff`` and ``make grade-handoff`` built their views and passed their checks, the chain
report of each layout included. The clean clone's stage DEFs of the grade, release 1.0's final
DEF and release 1.1's equal the working build's byte for byte, and its sign-off figures equal
the recorded ones. Later commits change documents and records only.

CI (``.ci/run``) passed on commit 9f6b4ce in a clean clone with an empty HOME in 1,283 s
(21 minutes), with the grade's flow through the recovery stage, its gates, early sign-off,
floorplan and chain-order checks and equivalence proofs.

Not done or unchecked: downsizing (record 025); the ECO tail fix's loop over several
endpoints and its undo ran only by hand; the hand-off's cut-resistance table is not checked
against sign-off's, as for release 1.2.
