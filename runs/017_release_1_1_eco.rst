017 Release 1.1: functional ECO on the release layout
=====================================================

Release 1.1 adds DENOISE.KEEP_ALL and TAPS_KEPT (interface document, section Registers) as
an ECO on release 1.0's final database (``build/chest/7_eco.odb``). The RTL, model, bench
and case changes are patches in ``eco/``; make applies them to a copy in
``build/eco/src``, synthesizes the copy with the release's own script and settings, and the
stage ``8_function_eco`` patches the routed database. The ECO is judged by its own
sign-off configuration, ``signoff/chest_eco.toml``.

Runs: the ECO's figures below come from commit 7e4570c on a working build: the ECO stage on
release 1.0's final database as rebuilt by ``make signoff`` on commit 266b507 (whose release
1.0 sources equal a575674's), then ``signoff run signoff/chest_eco.toml --record``,
``make eco-checks`` and ``make eco-handoff``. A clean clone of commit e60ae5a had earlier given
SIGNOFF PASS on both configurations through ``make signoff``; its ``--release`` run was cut
off when its machine was replaced, and ``make signoff`` on 266b507 repeated its figures
exactly (the placement trial in section "Clock leaves"). The release run from a clean
checkout of the release commit is at the end of this record. The trials below ran on the
working build of the commits named.

The change and its cones
------------------------

The override sits on the noise floor's ``keep`` register (``keep <= keep_all ||
!margin[34]``), so the mask still reaches pair B's write data through that register and no
SRAM pin changes function. The kept-tap counter and TAPS_KEPT sit in the denoiser, and the
context bit in the sequencer. The first patch put the two read-back fields into the register
file's read multiplexer. The ECO then had to copy the new multiplexer of 13 read-data bits
(410 cells, 364 swept) and missed setup by 174 ps from ``reg_addr`` to ``reg_rdata`` after
the reroute; repair with start cells frozen recovered none of it. The read-back fields now
have a 13-bit register of their own, loaded in the cycle that loads ``reg_rdata`` and ORed
with it before the bridge (commit 9363d0d). Release 1.0's multiplexer is untouched.

A changed cone is that of an endpoint whose function differs: a register's next state with
the enables of its clock gates (synthesis picks enables of its own, so D and enable are
judged together), an SRAM input or an output. 16,797 endpoints were compared; 57 differ:

- 43 new registers: ``u_regs.staged_keep_all``, ``keep_all``, ``added_keep_all``,
  ``added_valid``, ``added_count[10:0]``, ``u_seq.dn_keep_all``, ``u_denoise.keep_all_q``,
  ``kept_count[10:0]``, ``taps_count[10:0]``, ``taps_valid``, and the noise floor's
  ``compare_valid``, ``product_valid`` and ``keep_valid``, which release 1.0's synthesis had
  removed for want of loads and which the counter now reads,
- ``u_denoise.u_noise_floor.keep``,
- ``u_cfg_bridge.held_rdata`` bits 10:0, 16 and 24.

No SRAM input, clock-gate enable or output changed. The changed cones hold 364 synthesized
cells (321 logic, 43 registers).

Method
------

``scripts/eco_patch.py`` simulates the routed netlist and the new synthesis on the same
8,192 random values of every register, SRAM output and input. A changed endpoint's new cone
is copied back to the first nets whose values equal a routed net's; such a net is taken from
its copy (the net or a buffered copy) nearest to the new cell, passing over copies with 12
loads or more, since a first trial tapped the root of the core reset's tree and lost 75 ps
on ``est_valid``. Start cells that lose every load are swept.

Random values missed a difference once. The first ECO layout passed the stage's own checks,
but sign-off's ``equiv`` found 14 registers (``keep`` and the 13 read-back registers) whose
next state differed: a reused net agreed with the new one on all 8,192 values. The stage
now proves the changed cones, cut at registers, SRAMs and inputs, data and gate enables,
against the new synthesis. A witness of a difference joins the patterns and the patch is
worked out again. On release 1.0 that takes two rounds::

    eco_patch: round 0: DIFFERENT d45, witness of 192 values
    eco_patch: round 1: 114 cone outputs proved equal
    FLOW 8_function_eco patched netlist against the new synthesis: EQUIVALENT

The second line after the rounds is a proof of the whole patched netlist against the new
synthesis before placement. A sweep that ran before the last connections stood had left a
reused net without its driver once; it now runs last.

New cells start at the mean place of the start cells on their nets and are legalized with
every start cell locked. The touched nets (430) lose their wires and are rerouted. Repair
then treats every start cell as untouchable, sizes and buffers the new cells, allows one
pass of threshold swaps on start cells (same footprint, same place) and adds hold cells. In
the trials, repair with ``-match_cell_footprint`` had resized an ``INVx1`` to an ``INVx3``
and left two to seven start cells moved; the stage now fails if any start cell moved.

Clock leaves
------------

A new register hangs on the leaf of a start register that shares its clock and enable in the
new netlist, at most three new registers to a leaf, and is placed beside that register
(commit 7e4570c). A first choice took a clock gate's input as a sibling: ``added_count[0]``
was clocked 56 ps early and sign-off's port skew failed at SS (56.5 ps against 35.5 ps). The
next put 23 registers on one denoise leaf: clock slew at TT rose from 22.9 to 54.9 ps (limit
60).

The next placed each new register beside its logic and only then chose its leaf (commits
e60ae5a and 266b507). It passed sign-off with setup +28.3 ps, 11.5 ps less than release 1.0,
and clock slew 49.5 ps at TT. The worst path, ``u_denoise.u_square_sum.merge_sum_q[0]`` to
``sum[33]``, has the same cells and data delays in both layouts (read at SS on each
sign-off's parasitics); its launch clock arrived 9 ps later and the flop's clock-to-output
took 4 ps more. Its leaf ``clkbuf_leaf_43__016514_`` had gained ``taps_count[9]``,
``taps_valid`` and ``keep_valid``, placed beside the read-back logic 30 to 60 um away: the
leaf's load rose from 10.5 to 22.3 fF and its output slew from 25 to 45 ps. Six other
denoise leaves drove new registers 20 to 60 um away in the same way. With the registers
beside their leaf's register, the new data nets are the long ones: the patched layout missed
setup by 9.5 ps at SS before repair, which 16 new cells and one resize of a new cell
recovered.

Scan: the new registers go into the shortest chains, so lengths stay within one (957 and
956), each after the chain's nearest register, cut where the scan path stops sharing
buffers with the function (a first cut at a shared inverter moved 25 functional loads). The
stage traces every chain from ``scan_in`` to ``scan_out`` in its own database and writes
``reports/8_function_eco/scan_chains.txt``, which the scan shift simulation and the
floorplan check read.

Goals
-----

- ``cells_added`` at most 728: twice the changed cones' 364 synthesized cells. Measured 238
  (222 from the patch, 16 hold and repair cells); 251 in the trial of 266b507.
- ``cells_moved`` 0: the frozen placement of every start cell. Measured 0.
- ``nets_rerouted`` at most 1,000: the trial ECO of commit f6a49ad rerouted 819 nets; the
  margin of 22% allows for neighbours that the router rewires and for nets whose wires must
  go because a pin lost its access. Measured 495 (434 nets touched by the stage); 527 in the
  trial of 266b507.

The ``[frozen]`` table keeps outline, ports, pins, pin order, placement and clock tree
against ``build/chest/7_eco.def``. Its exceptions, written by ``scripts/eco_frozen.py``
from the stage's reports, are the 33 swept cells and the 43 new registers in the clock
tree; no start cell was resized.

Sign-off
--------

``make signoff`` on commit 266b507 gave SIGNOFF PASS for ``chest`` (30 checks) and, for the
trial layout, for ``chest_eco``. On commit 7e4570c, ``signoff run signoff/chest_eco.toml
--record`` (which writes the ECO's rows of ``runs/signoff.csv`` in place of judging them)
gave::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  frozen       7 of 7 items passed, 380 s
   PASS  clocks       16 of 16 items passed, 640 s
   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  rtl          6 of 6 items passed, 966 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS chest_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures: 238 cells added, 33 removed, 0 resized, 0 moved, 495 nets rerouted.
``make eco-checks`` passed every own check on the ECO layout, and ``make eco-handoff`` built
and checked its views (``check_handoff: pass``, ``check_handoff_sdc: PASS``, largest port
difference 12.89 ps at SS against the tolerance of 14.18 ps). The ECO's models still differ
from release 1.0's: compared with them as ``[[rebuilt]]`` pairs in a scratch copy of the
configuration, 60 (SS), 1 (TT) and 114 (FF) entries differed, the LEF was equal.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record 016)
     - release 1.1 (7e4570c)
     - trial (266b507)
   * - setup slack, worst mode and corner
     - +39.8 ps
     - +38.9 ps
     - +28.3 ps
   * - hold slack, worst
     - +11.7 ps
     - +11.7 ps
     - +11.7 ps
   * - clock latency / skew / port skew (sign-off, SS)
     - 257.2 / 24.9 / 9.6 ps
     - 257.7 / 25.3 / 9.7 ps
     - 257.9 / 25.9 / 9.6 ps
   * - clock insertion / skew, own check SS
     - 283.7 / 25.9 ps
     - 284.7 / 26.6 ps
     - 285.9 / 27.8 ps
   * - clock insertion / skew, own check TT
     - 207.7 / 19.6 ps
     - 208.3 / 20.1 ps
     - 209.3 / 21.1 ps
   * - clock insertion / skew, own check FF
     - 164.6 / 17.9 ps
     - 164.8 / 17.9 ps
     - 166.0 / 18.9 ps
   * - clock slew (sign-off)
     - 22.9 ps
     - 26.1 ps
     - 49.5 ps
   * - noise-floor loop at SS with OCV
     - +88.4 ps
     - +88.4 ps (keep decision +80.3 ps)
     - +88.4 ps (keep decision +70.5 ps)
   * - hold gap, flow to sign-off
     - +1.2 ps
     - +1.7 ps
     - +1.7 ps
   * - SLVT share
     - 5.5%
     - 5.5%
     - 5.5%
   * - placed cells, utilization routed
     - 79,970, 65.5%
     - 80,175, 65.6%
     - 80,188, 65.6%
   * - IR drop, each rail (estimate)
     - 1.19%
     - 1.19%
     - 1.19%
   * - power at TT (estimate)
     - 121.8 mW
     - 121.8 mW
     - 121.8 mW
   * - RS symbol, last pilot to last estimate
     - 12,358 cycles
     - 12,358 cycles
     - 12,358 cycles
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.5% / 98.5%
     - 99.5% / 98.5%
     - 99.5% / 98.5%
   * - scan chains
     - 954 (0 to 13) and 953 (14, 15) flops
     - 957 (0 to 6, 14, 15) and 956 (7 to 13) flops
     - as release 1.1

The worst setup paths of release 1.1 are release 1.0's: ``u_denoise.u_square_sum``
``merge_sum_q[0]`` to ``sum[33]`` (+38.9 ps, 41.2 in release 1.0) and
``u_denoise.prof_valid_q`` to ``difference_q[28]`` (+39.0 ps, 39.8 ps); the first lost 2.3 ps
to a new register on its launch leaf. Chains 0 to 6 gained three scan flops with an inverting
output and now invert; chains 14 and 15 still invert, chains 7 to 13 still do not. The
release 1.0 columns are those of run record 016; ``make signoff`` on 266b507 repeated them.

Bench
-----

The patched bench adds one run, ``keep_taps`` (the design check allows twelve runs), in six
segments split by core resets: seven back-to-back symbols with TAPS_KEPT read after each
against the model, among them counts of 0 with VALID and of 1,024 with and without
KEEP_ALL; resets in a denoise pass and in an output pass with a read requested in the reset;
a restart at the next first pilot and an abandoned symbol, which keep the count; COMMITs of
KEEP_ALL during a symbol's ingress and passes, which reach only the next symbol; and six
symbols with KEEP_ALL = 1, bit-exact, 12,358 cycles, no bubbles. Every release run passes on
the patched RTL. One expectation changed: run ``regs``, event 52, the DENOISE read after
writing 0x5555_5555, 0x0055_0555 to 0x0155_0555 (bit 24 reads back). No other case file
changed.

Failed or unchecked
-------------------

- The trials named above: the read-multiplexer patch (-174 ps), the reuse that random
  values passed (14 registers, found by sign-off's ``equiv``), the reset tap (-75 ps), the
  clock gate's input as a leaf (port skew), 23 registers on one leaf (slew 54.9 ps), and
  registers placed away from their leaves (setup +28.3 ps, slew 49.5 ps; passed, replaced).
- Shift mode is not proved equivalent; the scan shift simulation checks the ECO's chains.
- The reuse of routed nets rests on the proofs of each round; the patch is correct only as
  far as those proofs and sign-off's ``equiv`` and ``rtl`` checks show.
- A second mutant draw (seed 2, not sign-off's draw) met the bars but left mutant 104, the
  load condition of ``u_denoise.keep_all_q``, alive. No legal input was found that changes
  its source while a pass starts; that argument rests on the documents, not on a proof, and
  no test was added. Mutant 96 of that draw was not looked into.
- The bench checks the 3,600-cycle bound on TAPS_KEPT only to within one register access
  (about 210 cycles). A first pilot in the cycle of a COMMIT copy was not hit.
- The three Liberty models of release 1.1 are committed apart; the difference per arc
  against release 1.0's was not tabled, only the count of differing entries above.

Release run
-----------

On the checkout of commit 9dcd4d6 (the release 1.1 commit; its design, scripts and
configurations equal 7e4570c's) with the locked limits beside it and the working build of
the runs above, ``signoff run signoff/chest_eco.toml --release -j 7 --out
build/signoff/release_1_1`` gave::

   PASS  frozen       7 of 7 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  gatesim      24 of 24 items passed, 1823 s
   PASS  rtl          6 of 6 items passed, 1834 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest_eco: 31 passed; not applicable: antenna, levels, faults

with the figures of the table above (setup +38.9 ps, hold +11.7 ps, 238 cells added). The
release bars found nothing open. ``.ci/run`` passed in a clean clone of 9dcd4d6 with an empty
HOME in 19 min 48 s, the ECO stage and its equivalence proof included.

From a fresh clone of 9dcd4d6 beside the locked limits, with an empty build folder,
``make signoff`` ended with status 0: SIGNOFF PASS for ``chest`` (30 checks) and for
``chest_eco`` (31 checks, ``record`` 17 of 17 against the committed figures), every own check
passing on both layouts (hold gap +1.2 and +1.7 ps, every scan chain shifting), and both
hand-off view checks passing. ``signoff run signoff/chest_eco.toml --release -j 7 --out
build/signoff/release_1_1_b`` then gave SIGNOFF PASS (31 checks, nothing open) with setup
+38.9 ps and hold +11.7 ps, the figures above.
