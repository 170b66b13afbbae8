024 1.6 GHz grade: scan chains stitched along the tree
======================================================

With the hold allowance by class (record 023), 4,552 of the 6,865 hold buffers still led to
scan inputs alone. Placement stitches the chains before the tree exists, in strips by x and
serpentine, so a flop often shifts into a neighbour on another branch whose clock arrives
later at FF. This record orders the chains again once the tree is built.

Runs: the tree stage and global route of release 1.2's placement with and without the
re-stitch at 6 threads (hold margin 18 ps, in a separate build), then the grade's flow at 8
threads from the floorplan at commit 51f5dad with the hold allowance by class, ``signoff run
signoff/chest_1600.toml --only timing`` on its ECO stage, and the unit counts of each stage's
DEF.

Cause
-----

A shift path is a flop's QN wired straight to the next flop's SI, so its hold slack at FF is
about the clock-to-QN less the SI hold time and the 8 ps uncertainty, plus the difference of
the two clock arrivals, less the OCV on the unshared branches. The tree stage's own figures
before the re-stitch, on release 1.2's placement::

   FLOW scan restitch before: estimated FF hold slack of 15201 shift paths 4835 below 12.5 ps, worst -22.2 ps; timer 3562 below, worst -15.2 ps
   FLOW scan restitch before: transitions 7636 within a leaf, 3028 within a parent, 4537 other; wire 39593 um between flops

Half the shift paths crossed to another leaf buffer, and a third to another parent.

Fix
---

``flow/scan_restitch.tcl`` runs in the tree stage after the port budgets are read again and
before any repair, when the grade's settings set ``scan_restitch``. It takes each flop's leaf
buffer and its parent from the built tree and the early and late FF arrivals from the timer.
The core_clk flops are dealt to the 16 chains again in strips of whole leaf groups by x, with
the lengths, the chain ends and chain 15's cfg_clk segment and lockup latch as they were. In
each chain the next flop is the nearest one on the same leaf buffer; when the leaf is used up,
it is a flop under the same parent whose estimated slack meets the hold target, else the
nearest that meets it, else the best. The estimate is the launch's early arrival plus its
clock-to-QN, less the capture's late arrival, a 7 ps SI hold and the 8 ps uncertainty, plus
the common-path credit (late less early) at the deepest tree cell the two share. Equal nominal
arrival would leave the OCV of the unshared branches out (design review P3). Buffers and
inverters that placement's repair left on old scan wires are removed (325 cells). The stage
writes the chain report from a trace of the rewired database, and that report is the one the
floorplan check, the scan shift simulation, the chain-order check and the hand-off read.

::

   FLOW scan restitch after: estimated FF hold slack of 15201 shift paths 1205 below 12.5 ps, worst -21.6 ps; timer 627 below, worst -13.0 ps
   FLOW scan restitch after: transitions 14003 within a leaf, 561 within a parent, 637 other; wire 33987 um between flops
   FLOW scan restitch: removed 325 cells from old scan wires (INV 311 HB 12 BUF 2), 325 nets, in 2.3 s

About 1,200 shift paths stay under the target whatever the order, since even on one leaf the
slack is clock-to-QN less SI hold and uncertainty, 14 to 22 ps by the estimate. The last flop
of each chain stays last, because its output reaches the scan-out port over a buffered wire
shared with functional loads; moving it put 22 slew violations on that wire in a trial.

``check-scan-order`` traces the chains in a layout and compares them with the report, kind,
name and clock of every entry. It passed on the re-stitched tree stage, global route and the
final layout, and failed on placement's report against the re-stitched layout ("chain 0 entry
1") and on a report with two lines swapped ("chain 0 entry 101").

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8684177)
     - allowance by class (df57f45, record 023)
     - with re-stitch (51f5dad)
   * - hold buffers at the tree stage: scan / SRAM / port / other
     - 7,534 / 724 / 163 / 1,721 (10,142)
     - not kept
     - 539 / 877 / 166 / 625 (2,207)
   * - hold buffers at global route
     - 8,239 / 1,534 / 245 / 2,360 (12,378)
     - not kept
     - 702 / 1,059 / 193 / 917 (2,871)
   * - hold buffers, final
     - 8,455 / 1,539 / 247 / 2,456 (12,697)
     - 4,552 / 1,053 / 221 / 1,039 (6,865)
     - 718 / 1,060 / 193 / 921 (2,892)
   * - cells placed, final
     - 86,470
     - 80,142
     - 75,623
   * - flow slack at the ECO stage, setup / hold
     - +16.8 / +17.8 ps
     - +20.1 / +12.3 ps
     - +10.5 / +8.5 ps (port path, see below)
   * - sign-off, timing only: setup / hold
     - +17.4 / +14.5 ps
     - +22.2 / +11.6 ps
     - +13.4 / +11.7 ps
   * - scan wire between flops
     - 39.6 mm
     - 39.6 mm
     - 34.0 mm
   * - chain lengths
     - 957 (0 to 8), 956 (9 to 15)
     - same
     - same, same parity

In the separate trial at release 1.2's 18 ps hold margin the re-stitch alone took the tree
stage from 10,142 to 7,438 hold buffers and global route from 12,378 to 8,770, with routing
overflow in the last iteration from 7 to 1 track.

The worst setup path moved. Release 1.2's worst, ``pilot_subcarrier[7]`` to
``u_ingress.subcarrier_q[0]`` (+17.4 ps), is no longer among the worst five. The worst is now
``pilot_symbol[0]`` through the Gold generator's adder to ``u_ingress.u_gold.slot_factor[5]``
(+13.4 ps at sign-off, 10.5 ps in the flow). The same register takes a hold path from
``pilot_symbol[5]`` through the adder's last full adder, a port path that must meet 18 ps in
the flow. The re-stitch changed the loads on flop outputs, setup repair at the tree stage
rebuilt the adder's cones differently, and hold repair could not meet the port target there
without setup ("Unable to repair all hold checks within margin", hold -10.5 ps after the tree
stage). Global route's repair then put three hold buffers behind the shared full adder, which
cost the setup path 75 ps of cells. Both paths are port paths, which get no common-path
credit against the reference register, so their window is the narrowest in the design. The
next worst setup path is +21.2 ps. This path was listed as open in the README after this run.
It was closed by the ECO stage's tail step, which moved the three hold buffers onto the hold
path's own branch (run record "1.6 GHz grade: leakage recovery on the repaired database",
sign-off setup +13.4 to +19.9 ps design-wide).
