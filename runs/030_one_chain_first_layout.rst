030 One-chain derivative: first layout and first full pass
==========================================================

The derivative's first layout in its frozen outline (record 029), from the first run with the
specification's clock, scan flops, clock gates, 5% OCV and 21/8 ps uncertainty, through the
tree with the scan re-stitch, routing, the ECO stage, the leakage recovery and GDS, then the
whole sign-off in every mode and group and the project's own checks on it.

Runs, all at 8 threads on cores 0 to 7:

- ``make 1ch-gds THREADS=8`` on the tree of commit 41f91cf: floorplan to GDS in about four
  minutes. The same DEFs, stage for stage, came from a clean clone of commit 9b236d7
  (below), whose settings differ only in a comment.
- ``signoff run signoff/chest_1ch.toml --out build/signoff/chest_1ch`` (18 min 27 s), the
  first full pass, with the bench of release 1.1 still at two chains.
- ``make 1ch-checks`` and ``make 1ch-report-leakage`` on the recovered layout, with the
  sign-off's parasitics.

Layout, stage by stage
----------------------

Flow figures; setup at SS, hold at FF, each from the flow's own timer.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cells
     - note
   * - placement
     - +60.3 ps
     - -16.6 ps (before repair)
     - 45,561
     - 16 chains of 626 and 627, one lockup latch
   * - tree and re-stitch
     - +0.1 ps
     - +12.5 ps
     - 47,171
     - 1,380 hold buffers; shift paths under 12.5 ps: 3,138 to 669
   * - global route
     - +24.7 ps
     - +12.6 ps
     - 47,881
     - overflow 0 after repair
   * - detailed route
     - +29.5 ps
     - +11.0 ps
     - 47,881
     - 0 violations, 0 unrouted nets
   * - ECO stage
     - +29.5 ps
     - +12.6 ps
     - 47,893
     - 12 cells added; no endpoint under the setup margin, so the tail step moved nothing
   * - recovery
     - +20.1 ps
     - +12.6 ps
     - 47,893
     - 1,006 of 1,360 SLVT swaps kept; SLVT 3.2% to 1.1%

Placed timing at SS is +60.3 ps, 8.5% of the period in hand, so no path needed a fix at its
cause before the tree. The tree stage's repair spends the placement's slack on hold and slew
(+0.1 ps with the flow's 20 ps margin counted in its targets), and routing gives it back.

Hold buffers by class on the final layout (``make 1ch-unit-counts``): SRAM inputs 894, other
inputs 626, scan inputs 428, port inputs 141, 2,089 in all. The re-stitch put 9,094 of 9,913
shift paths within a leaf (5,064 before).

Sign-off, first full pass
-------------------------

Excerpt of the verdict (``build/signoff/chest_1ch``)::

    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  electrical   13 of 13 items passed, 169 s
    PASS  slack        42 of 42 items passed, 172 s
    PASS  corners      11 of 11 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 225 s
    PASS  crossings    5 of 5 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 410 s
    ERROR coverage     1 of 2 items passed, 451 s
    FAIL  bench        6 of 16 items passed, 463 s
    PASS  power        4 of 4 items passed, 645 s
    PASS  ir           2 of 2 items passed, 771 s
    PASS  drc          3 of 3 items passed, 896 s
    FAIL  gatesim      16 of 24 items passed, 1008 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL chest_1ch (not signed off): 25 passed; failed: bench, coverage, gatesim, record

The bench, coverage and gate-level runs failed because the bench was release 1.1's at two
chains (64-bit data, two-chain cases and ID) against the one-chain RTL; the bench at one chain
is record 027. The record check failed because ``runs/signoff.csv`` had no row for
``chest_1ch``.

Second pass, with the bench at one chain (commit 378f028, same layout), ``signoff run
signoff/chest_1ch.toml --record --out build/signoff/chest_1ch`` (13 min 33 s)::

    PASS  design       14 of 14 items passed, 93 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  clocks       16 of 16 items passed, 383 s
    PASS  power        4 of 4 items passed, 626 s
    PASS  drc          3 of 3 items passed, 697 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  gatesim      24 of 24 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 804 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chest_1ch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed, the goals included (``bench_rs_latency_cycles`` 12,358 of
17,000, ``bench_est_bubble_cycles`` 0, ``die_area_um2`` 25,194 of 25,195), so nothing stands in
``signoff/pending``. The run wrote the derivative's rows into ``runs/signoff.csv``, which later
runs are compared with; ``rebuilt`` is not applicable until the derivative's views are
committed at closure. The layout figures below are the same in both passes; the power is the
second pass's, from the one-chain workload.

Figures of the first pass:

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - limit
   * - setup, all modes and corners
     - +18.8 ps at SS, ``pilot_symbol[3]`` to ``u_ingress.u_gold.slot_factor[7]``
     - no negative slack
   * - hold
     - +11.8 ps at FF, ``u_out.gen_chain[0].u_interp.hold_word[81]`` to ``hold_word[63]`` (scan input)
     - no negative slack
   * - estimate outputs at SS (review case D2)
     - +109.7 ps at ``est_symbol[6]``
     - no negative slack
   * - clock insertion, sign-off at SS
     - 226.3 ps mean at the port registers
     - 380 ps
   * - clock skew, sign-off
     - 29.6 ps
     - 60 ps
   * - clock slew at registers, TT
     - 24.0 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 1.23% / 1.23% at ``gen_chain[0].u_xf_ram_1`` (estimate: typical-only SRAM views)
     - 3%
   * - power at TT
     - 70.0 mW on the one-chain workload run (61.4 mW of it SRAMs, which the figure counts twice as
       for the two-chain block)
     - -
   * - die area
     - 25,194.2 um2, 194.40 x 129.60 um
     - goal 25,195 um2
   * - utilization
     - 63.6% at the floorplan, 66.1% routed
     - 65% at the floorplan
   * - cells
     - 41,422 synthesized, 47,893 placed
     - 90,000
   * - router violations, DRC, LVS
     - 0, pass, pass
     - none

Own checks
----------

``make 1ch-checks`` (6 min 15 s) passed every check on the recovered layout:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - insertion, latest sink (limit 380 ps)
     - 252.2 ps
     - 185.1 ps
     - 147.2 ps
   * - skew over all sinks with the 8 SRAMs (limit 60 ps)
     - 34.0 ps
     - 25.8 ps
     - 22.3 ps
   * - slew at every tree pin, both modes (limit 60 ps)
     - 49.1 ps
     - pass
     - pass

- SLVT: 524 of 47,893 cells, 1.1% (cap 35%).
- Floorplan and scan on the routed layout: die 194.40 x 129.60 um, 8 macros on their frozen
  places and edges, no macro column over the core height, every pin in its range, 16 chains
  of 626 and 627 flops.
- Scan shift through all 16 chains of the routed netlist: pass. Chain order of the final
  layout against the tree stage's one chain report: 16 chains match.
- Four-state reset: pass (2,000 core and 142 register-port cycles after the release). The
  first run of the checks used the reset bench at two chains against the one-chain RTL, before
  the bench took the chain count; ``make 1ch-checks`` after the second pass ran it at one chain
  (the define passed by the check) and every own check passed again.
- Recursion at SS with OCV: +57.2 ps into the level registers (``floor_q[8]`` to
  ``floor_q[20]``, the loop itself), +63.4 ps from other starts, keep +214.9 ps; launch and
  capture registers 232.4 to 244.0 ps late arrival, skew 11.6 ps over 153 clock pins.
- Hold gap, flow against sign-off on the same layout: internal +1.1 ps within 2.5 ps, port
  inputs +0.6 ps within 8.0 ps.
- Leakage (``make 1ch-report-leakage``): standard cells 65.6 uW at TT (LVT 57.0, SLVT 8.6),
  611.6 uW at SS (LVT 557.7, SLVT 53.9); the most from the interpolators (13.2 uW at TT),
  Doppler (8.6), the butterflies (7.6) and the registers (6.1); clock gates hold 4.3 uW of
  the 8.6 uW of SLVT leakage at TT.

Releases rebuilt
----------------

Review case D3. ``flow/macros.tcl`` changed for the derivative (its middle-zone strips follow a
setting whose default is release 1.0's), so the releases' floorplan stages ran again:

- In a clean clone of commit 9b236d7 with an empty build folder, ``make gds``, ``make
  eco-gds``, ``make grade-gds`` and ``make 1ch-gds`` (8 threads): every stage DEF of release
  1.0 (2_floorplan to 7_eco), release 1.1's 8_function_eco.def and every stage DEF of release
  1.3 (2_floorplan to 8_recover) equal the released builds byte for byte; the derivative's
  equal the working build's. The four flows took 9 min 9 s together.
- In a clean clone of release 1.2's commit c5124e6, ``make grade-gds``: every stage DEF
  (2_floorplan to 7_eco) equals release 1.2's build byte for byte.

Clean checkout
--------------

``make signoff-1ch THREADS=8`` in a clean clone of commit 725738d with an empty build folder
(release 1.1's copy, the derivative's copy, flow to GDS, whole sign-off, own checks) ended with
status 0 in 1,117 s: ``SIGNOFF PASS chest_1ch: 29 passed``, the record check now comparing 17
figures with ``runs/signoff.csv`` and passing, and every own check passing. Every stage DEF
equals the working build's byte for byte.

CI
--

``.ci/run`` now runs the derivative's function groups (``make 1ch-function``) and its flow
through the recovery stage with its gates, early sign-off, floorplan and chain-order checks and
the two equivalence proofs (``make ci-1ch``), side by side with the grade's, each at 8 threads.
On commit 54f9d3a, in a clean clone with an empty build folder and an empty HOME, it passed in
1,686 s (28 min; 1,424 s before the derivative). The derivative's part gave the same flow
figures as the working build (setup +20.1 ps, hold +12.6 ps, 0 router violations) and both
proofs EQUIVALENT (15 s and 16 s).

Not checked here: the hand-off views of the derivative (LEF, Liberty, SPEF, stand-alone
constraints), which come with its closure; the integration notes for four instances; the
pin order against a built abstract.
