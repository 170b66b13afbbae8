031 One-chain derivative: closure with the locked outline
=========================================================

The locked limits of the derivative now hold its outline as a goal, ``die_area_um2`` at most
25,195 um2, and the configuration's own copy of that goal was taken out, so the figure is
judged once. The hand-off views joined the sign-off as ``[[rebuilt]]`` pairs (record 032).
This run checks that the first full pass still closes with both in place, from the sources
alone.

Runs:

- A clean clone of commit 5c3364e beside the locked files, with an empty build folder, ran
  ``make signoff-1ch`` on cores 8 to 14 (8 threads): synthesis to GDS, ``make 1ch-views``,
  the whole sign-off ``signoff run signoff/chest_1ch.toml``, ``make 1ch-checks`` and ``make
  1ch-handoff``. Exit 0 after 2,059 s.
- On commit 7cdf7fc, ``make 1ch-check-clock`` with the clock check that now runs every corner
  in both modes, on the working build, whose stage DEFs equal the clean clone's.

Sign-off
--------

::

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest_1ch: 30 passed; not applicable: frozen, antenna, levels, faults

The goals check reads ``die_area_um2`` 25194 (at most 25195) from the locked limits, beside
the bench's ``rs_latency_cycles`` 12,358 (at most 17,000) and ``est_bubble_cycles`` 0. The
check count rose from 29 to 30 because ``rebuilt`` now has views to judge. Every other figure
equals record 030's, and the stage DEFs from floorplan to ``8_recover`` equal the working
build's byte for byte, so neither the lock nor the views moved the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - record 030
     - this run
   * - setup slack, SS
     - +18.8 ps
     - +18.8 ps
   * - hold slack, FF
     - +11.8 ps
     - +11.8 ps
   * - power at TT
     - 70.0 mW
     - 70.0 mW
   * - IR drop
     - 1.23%
     - 1.23% (8.64 mV)
   * - die area
     - 25,194.2 um2 (configuration's goal)
     - 25,194.2 um2 (locked goal)
   * - placed cells, utilization
     - 47,893, 66.1%
     - 47,893, 66.1%
   * - checks
     - 29
     - 30 (``rebuilt`` added)

Own checks
----------

Every own check passed in the clean run. The clock check then ran per corner and mode:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, func and shift
     - skew, all sinks
     - limit
   * - SS
     - 252.2 ps
     - 34.0 ps
     - 380 / 60 ps
   * - TT
     - 185.1 ps
     - 25.8 ps
     - 380 / 60 ps
   * - FF
     - 147.2 ps
     - 22.3 ps
     - 380 / 60 ps

- Tree-pin slew 49.1 ps at SS (limit 60 ps), every corner and mode.
- SLVT 524 of 47,893 cells (1.1%, cap 35%).
- Floorplan and scan on the placed and the routed layout, scan shift through all 16 chains
  (627 and 626 flops), four-state reset at one chain, chain order traced on the final layout.
- Hold gap by class: internal +1.1 ps within 2.5 ps, port inputs +0.6 ps within 8.0 ps.
- Recursion at SS with OCV: +57.2 ps into the level registers (loop), +63.4 ps from other
  starts, keep +214.9 ps.
- Recursion registers' skew 11.6 ps over 153 launch and capture clock pins (232.4 to
  244.0 ps at SS).

Leakage by unit and Vt is not part of ``make checks``, and the clean run did not make it.
``make 1ch-report-leakage`` on the working build gave the figures of record 030 again
(LVT 56.99 and SLVT 8.62 uW at TT, 65.6 uW in all; 611.6 uW at SS), and ``make signoff-1ch``
now runs it after the own checks.

Shift mode at first failed the extended clock check with 9,457 sinks without a clock
arrival, since the kit's clock gates pass no edge in the timer once case analysis holds the
test enable high. The check now reads the same clock gate views as the hand-off constraints in
shift mode, and then gives the functional figures again, since the tree is the same. Releases
1.0 and 1.1 gave equal figures in both modes too (283.7 and 284.7 ps at SS).

What was not run here: the bench at this commit was the one of record 027; the bench changes
of record 033 came later, and the release run (record 034) signs off with them.
