008 Sign-off from a clean checkout
==================================

Run: ``make signoff`` in a fresh clone of commit 5982424 with an empty build folder and an
empty ``HOME``, 8 threads. It rebuilt synthesis, floorplan, placement, scan, clock tree,
routing, the ECO stage and the GDS, ran the whole sign-off and then ``make checks``. It
took 26 minutes and ended with exit 0.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_rs_latency_cycles=12358 bench_est_bubble_cycles=0 synth_cells=66818
     core_area_um2=40423 cell_area_um2=12923 power_mw=121.66 period_ns=0.709
     setup_slack_ns=0.031338 hold_slack_ns=0.005571
   SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS check-clock SS
   PASS check-clock FF
   PASS check-clock TT
   SLVT 3338 of 79316 cells (4.2%), LVT 75978; fill and taps left out
   PASS check-slvt
   PASS check-floorplan on the routed layout
   check_scan_chains: lengths 954 954 954 954 954 954 954 954 954 954 954 954 954 954 953 953
   PASS check-scan
   PASS check-reset-x
   noise floor SS, level loop: worst setup slack 79.3 ps
   noise floor SS, level registers: 28 clock pins, late arrival 284.0 to 288.6 ps, skew 4.6 ps
   PASS report-noise-floor

Every figure equals that of the first passing whole sign-off, so the build repeats exactly
at a fixed thread count; the record check found all 17 figures within its 2%.

Not judged in this run: the lock check, because the clone had no copy of the locked
limits beside it. The run in the working tree on commit 96829a6 compared the lock and
passed it.
