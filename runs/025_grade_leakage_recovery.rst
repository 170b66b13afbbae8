025 1.6 GHz grade: leakage recovery on the repaired database
============================================================

Release 1.2's standard-cell leakage rose 47% over release 1.1's at TT, and the whole rise was
SLVT. Every repair of the grade's flow may swap a cell to SLVT for setup, and none swaps it
back once a later change has given the path slack again. This record adds a stage that does,
and a fix in the ECO stage for the one path that the re-stitch left under the setup margin.

Runs: the grade's flow at 8 threads from the floorplan at commit e12c444 (recovery only) and
at commit fb7278f (with the ECO's tail fix, the release 1.3 layout), ``make
grade-report-leakage`` on the ECO stage and on the recovery stage of the latter, the grade's
whole sign-off with ``--record`` and ``make grade-checks`` on its layout (record 026). Before
that, the stage was tried on release 1.2's own ECO database in a separate build.

Recovery stage
--------------

``flow/recover.tcl`` (stage ``8_recover``, the grade's last) reads the ECO stage's database,
extracts it and swaps each SLVT cell to its LVT twin, which has the same footprint and pins,
so the wires stand. The candidates are taken from the most setup slack down, one at a time,
and the timer is updated after each swap. A swap is taken back at once when:

- a path through the cell has less than the 20 ps setup margin at either corner;
- a hold slack at its pins, or a slack at the pins of the cells that drive it (for a register,
  of the other registers on its clock leaf), falls below the lesser of its value before and
  the margin;
- the worst setup or hold slack of a corner falls below its floor (the lesser of its value
  before the stage and the margin), or a slew, capacitance or fanout violation appears.

Clock gates, every cell that drives a clock net and the lockup latch are left as built
(design review P2). The 676 cells in the fan-in of the 28 level registers and ``keep`` keep
their threshold, so the recursion keeps the slack it was closed with (review P1). After the
last swap the stage extracts again and stops with an error if any floor is broken.

::

   FLOW 8_recover floors: setup 19.7 ps at SS, hold 12.5 ps at FF, setup 20.0 ps at FF, hold 12.5 ps at SS
   FLOW 8_recover threshold: 11746 SLVT candidates; held 111 on the clock tree, 235 in the recursion, 0 dont_touch or without an allowed LVT twin
   FLOW 8_recover threshold: 10513 swaps kept, 1233 reverted (setup 1227, hold 0, neighbours 4, design 2) in 84 s
   FLOW 8_recover after ss: setup WNS 20.0 ps, hold WNS 31.3 ps
   FLOW 8_recover after ff: setup WNS 120.6 ps, hold WNS 12.6 ps
   FLOW 8_recover recursion after: worst setup slack 41.6 ps
   FLOW 8_recover: SLVT cells 12092 before, 1579 after

``reports/8_recover/recover_cells.txt`` lists each candidate with its verdict. Of the kept
swaps, 2,588 are inverters, 1,527 AO32, 967 full adders, 744 buffers and 603 scan flops.

On release 1.2's own database the same stage kept 8,796 of 10,402 swaps and took leakage from
204.9 to 120.4 uW at TT and from 1,562.0 to 1,076.4 uW at SS. There, swapping each cell alone
and comparing all 331,493 pin slacks of a fresh session on the result with a fresh session on
the start showed no setup pin below the lesser of its value and 20 ps, and no hold pin below
the lesser of its value and 18 ps. A fresh session differs from the stage's own reading on
port paths only, by up to 0.8 ps, since the port budgets follow the registers' clock arrivals,
which the lighter clock pins of swapped flops move slightly.

Downsizing was measured and not kept. After the swaps, 4,063 cells had a smaller allowed drive;
the same rule kept 2,860 of them, for 2.6 uW at TT and 26.7 uW at SS, but their new footprints
needed 5,515 nets rerouted, and after extraction SS setup fell 3.6 ps under its floor, FF hold
0.8 ps under its floor and 81 slew violations appeared. The swaps alone meet the goals, so the
sizes stay as routed.

Hold delay off a setup tail
---------------------------

After the re-stitch the worst setup path ended in three hold buffers that hold repair had put
at ``u_ingress.u_gold.slot_factor[5]``'s D pin for the short path from ``pilot_symbol[5]``
through the same full adder (record 024). With ``eco_hold_off_tail`` set in the grade's
settings, the ECO stage takes such a chain out for each endpoint under the setup margin and
inserts delay cells on the hold path's own branch, at the first load pin nearest its start
that is off the setup path and keeps the margin plus 10 ps (the cells are timed before they
are placed and routed). The change is kept only if the endpoint gains setup and no endpoint
falls under the lesser of its slack and the margin in either corner; otherwise it is undone
whole.

::

   FLOW 7_eco tail u_ingress.u_gold.slot_factor[5]$_DFF_P_/D: kept; setup 9.4 -> 31.2 ps at SS, hold 8.5 -> 15.1 ps at FF
   FLOW 7_eco tail removed: hold16655 HB1xp67_ASAP7_75t_L, hold15764 HB1xp67_ASAP7_75t_L, hold12676 BUFx2_ASAP7_75t_L
   FLOW 7_eco tail inserted: hold_tail16907 HB4xp67_ASAP7_75t_L _089682_/B, hold_tail16912 HB4xp67_ASAP7_75t_L _089682_/CI, hold_tail16915 HB1xp67_ASAP7_75t_L _089682_/A

The 10 ps guard comes from one observation: without it, a delay cell placed by its estimate in
the crowded port column moved 3.4 um when legalized and its path lost 6 ps once routed. Only one
endpoint had such a chain, so the loop over several endpoints and its undo ran only in a
session by hand.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8684177)
     - ECO stage of release 1.3 (fb7278f)
     - recovery stage, release 1.3 (fb7278f)
   * - standard-cell leakage TT: LVT / SLVT / total
     - 83.5 / 121.4 / 204.9 uW
     - 80.7 / 131.6 / 212.2 uW
     - 91.3 / 23.7 / 115.0 uW
   * - standard-cell leakage SS: LVT / SLVT / total
     - 816.8 / 745.1 / 1,562.0 uW
     - 789.4 / 808.7 / 1,598.0 uW
     - 893.4 / 145.6 / 1,039.0 uW
   * - SLVT cells
     - 10,716 (12.4%)
     - 12,092 (16.0%)
     - 1,579 (2.1%)
   * - flow slack at SS setup / FF hold
     - +16.8 / +17.8 ps
     - +19.7 / +12.5 ps
     - +20.0 / +12.6 ps

Leakage by unit at TT, LVT plus SLVT, from ``make grade-report-leakage`` (release 1.2 from the
same report on its layout):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2
     - ECO stage
     - recovery stage
   * - interpolators
     - 68.3
     - 70.1
     - 30.2
   * - Doppler
     - 29.9
     - 31.3
     - 14.4
   * - butterflies
     - 23.6
     - 26.0
     - 16.6
   * - denoiser
     - 13.9
     - 14.9
     - 7.6
   * - output pass control
     - 9.8
     - 10.7
     - 5.7
   * - egress
     - 9.6
     - 8.9
     - 2.8
   * - registers
     - 9.1
     - 9.0
     - 6.3
   * - ingress and Gold generator
     - 7.6
     - 8.8
     - 5.6
   * - transform control and operands
     - 8.7
     - 7.2
     - 5.0
   * - clock gates (held)
     - 6.0
     - 6.0
     - 6.0
   * - transform memories
     - 4.8
     - 5.7
     - 2.8
   * - noise floor (recursion held)
     - 2.5
     - 3.0
     - 2.9
   * - clock tree (held)
     - 2.3
     - 2.3
     - 2.3
   * - all other units
     - 8.7
     - 8.3
     - 6.8

The ECO stage's database carries more SLVT than release 1.2's, since with fewer hold buffers
setup repair at the tree stage and global route worked on tighter paths. What is left after the
recovery is mostly the clock gates (3.9 uW at TT, held), the paths that keep the setup margin
only with SLVT, and the recursion's fan-in.

Not done: downsizing (above); a recovery of the clock gates, which would move the tree's
arrivals after it was balanced.
