029 One-chain derivative: first synthesis and frozen outline
============================================================

The derivative ``chest_1ch`` is release 1.1's function with ``CHAINS`` = 1. Its sources are
release 1.1's patched copy as ``make eco-src`` writes it, with the derivative's one patch
(``onechain/rtl.patch``, the top's parameter from 2 to 1) applied by ``make 1ch-src``. The
first synthesis sized the outline, which was then frozen.

Runs: ``make 1ch-synth THREADS=8`` on the tree of commit 41f91cf (15 s), with release 1.0's
synthesis script, libraries and functional constraints; ``make 1ch-unit-counts`` for the
count by unit (scripts/count_units.py, the same attribution as record 016), and the same
count on release 1.0's synthesized netlist for the comparison.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, two chains
     - derivative, one chain
   * - cells
     - 66,880
     - 41,422
   * - cell area without macros (synthesis, Liberty)
     - 10,761.7 um2
     - 6,599.7 um2
   * - flip-flops
     - 15,268
     - 10,023
   * - clock gates
     - 672
     - 420
   * - SLVT cells
     - 4,474 (6.7%)
     - 3,212 (7.8%)
   * - macros
     - 14
     - 8 (7,724.6 um2 by the abstracts)

Synthesis's own estimate (ideal clocks, wires by fan-out) gave a worst slack of -454 ps, as
for the two-chain block, whose layout closed; it does not judge the derivative (record 030
has the placed timing).

By unit
-------

Cells of the synthesized netlist by unit, against release 1.0's synthesis. The plan gives
81,000 cells for two chains and about 45,000 for one, without a split by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - derivative
     - share
   * - butterflies (4) and twiddle tables
     - 15,050
     - 7,872
     - 52%
   * - transform memory interfaces
     - 5,067
     - 2,778
     - 55%
   * - ingress and Gold generator
     - 2,167
     - 1,580
     - 73%
   * - denoiser and noise floor
     - 6,390
     - 4,659
     - 73%
   * - Doppler
     - 10,017
     - 6,657
     - 66%
   * - interpolators and history interfaces
     - 20,509
     - 11,387
     - 56%
   * - registers, bridge, sequencer, egress
     - 6,231
     - 5,575
     - 89%
   * - clock gates
     - 672
     - 420
     - 63%
   * - shared between units
     - 777
     - 494
     - 64%
   * - total
     - 66,880
     - 41,422
     - 62%

Within the rows: butterflies 14,271 to 7,103 and the twiddle tables 779 to 769; the
interpolators 17,235 to 8,749 and the history interfaces 1,056 to 540; the noise floor 1,219
to 1,162, the registers 3,509 to 3,485 and the register bridge 580 to 596; the egress 1,394 to
816.

The count is 8% under the plan's 45,000, so the planned size stands. The expectation of
about 36,000 cells (the plan less release 1.0's 20% under-run) was low: release 1.0's
under-run sat in the units of each chain, the butterflies above all (15,050 against a plan of
26,000), and those halve here, while the shared units (registers, bridge, sequencer, noise
floor, twiddle tables) keep their size. Nothing was padded or cut.

Outline
-------

The floorplan counts each flop at its scan twin's size, since the swap belongs to the
floorplan stage: 7,329.9 um2 of cells, 7,724.6 um2 of macros. Taps take 0.216% of the rows
(one 0.108 um tap each 50 um of row in the flow's pattern). At 63% utilization of cells,
taps and macros a 3:2 core needs

    (7,329.9 + 7,724.6 x (1 - 0.00216)) / (0.63 - 0.00216) = 23,952 um2, 189.6 x 126.4 um.

On the 2.16 um grid of release 1.0 (8 rows, 40 sites, 45 M4 tracks) the nearest cores are
87 x 58 steps (187.92 x 125.28 um, 64.1%), 88 x 58 (190.08 x 125.28 um, aspect 1.517, 63.4%)
and 87 x 59 (187.92 x 127.44 um, aspect 1.475, 63.0%). The derivative takes 88 x 58, nearest
to 3:2 among those within half a point of 63%, wider than tall. With release 1.0's 2.16 um
core margin:

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - release 1.0
   * - core
     - 190.08 x 125.28 um
     - 246.24 x 164.16 um
   * - die
     - 194.40 x 129.60 um
     - 250.56 x 168.48 um
   * - die area
     - 25,194.2 um2
     - 42,214.3 um2
   * - utilization at the floorplan, taps placed
     - 63.6%
     - 62.6%

These, the macro table and the pin starts and ranges stand in ``flow/settings_1ch.tcl``;
the derivation is also in the specification, section "One-chain derivative (release 1.4)".
The die area joins the derivative's limits as a goal on ``die_area_um2`` (25,194.2 um2)
before closure, and the outline is frozen from here.

Floorplan check
---------------

``scripts/check_floorplan.py`` now reads release 1.0's settings and then the derivative's,
takes each macro's edge and the macros flush with the west and east edges from them, tests
that macros on opposite edges whose x ranges meet with their halos fit in the core height,
and tests each edge's pins against the range in ``pin_ranges``. On the placed derivative
(``build/chest_1ch/3_place.def``) it passed; on release 1.0's placed layout it passed as
before. Seen failing on a copy of the derivative's settings with the Wiener table moved to
x = 122 um, under the profile memory, and the east range cut to 2.16 to 20 um::

    FAIL u_wien_ram.u_macro: at 60.000 2.160 FN, not the frozen 122.000 2.160 MY
    FAIL column of u_prof_ram and u_wien_ram: 86.16 + 44.16 um with halos, over the core height 125.28 um
    FAIL 27 east pins outside 2.16 to 20.0 um, first ['est_valid', 'est_ready', 'est_data[0]']
    check_floorplan: FAIL

Not checked here: timing beyond synthesis's estimate; the bench at one chain (record 027).
