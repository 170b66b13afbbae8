=============
Design review
=============

The plan was reviewed twice by reading it against the requirements, with
concrete cases worked through it step by step. No tool or simulation was
run for either reading. The first reading gave cases R1 to R8 and the
second N1 to N3. Each case was checked against the plan, and the plan was
then changed. No requirement was eased. The fixes of N2 and N3 replace
those first made for R2 and R6. The first reading also recomputed the
Gold seed, the RS positions and grids, bank conflicts in every pass, the
memory capacities, the cycle sums, the ranges of the noise floor and the
profile, the port and SRAM read paths, the pin counts per edge and the
stall paths between ``est_ready`` and the transform pairs, and found them
sound.

The covering runs are testbench runs, each selected by ``+test=NAME``,
except where a row names a netlist simulation, the floorplan check or a
placement. The status is that of the whole sign-off of commit f718ef9 (run record
"Whole sign-off of the closure"), whose bench, gate-level, crossing and
timing checks ran the named runs, and of the project's own checks on the
same layout, which ran the floorplan check on the routed layout and the
four-state reset simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Two samples that share a transform word were written hundreds of
       cycles apart (pilots m and m + 512, denoised taps d and d + 512).
       The SRAMs have no write mask, so the second write destroyed the
       first.
     - high
     - Constant-geometry transforms with bit-reversed input and natural
       output. Ingress and denoiser write sample m at position brev(m),
       so both samples of a word are written together.
     - ``workload``, ``stall``
     - passes
   * - R2
     - Correlating an RS symbol with a neighbour on the other pilot grid
       reads delay spread as Doppler (a static 5 us path gives a ratio of
       0.89).
     - high
     - Correlation only with a predecessor on the same grid, by the lag
       rule of N2.
     - ``doppler``
     - passes
   * - R3
     - Two RS symbols in flight shared one set of settings, so a class
       search could use the next symbol's thresholds, and a first pilot
       between two threshold writes took a mix.
     - medium
     - Each symbol takes its context at its first pilot. Settings are
       staged and copied by COMMIT, and the copy waits while a symbol is
       between its first pilot and the end of its Doppler pass.
     - ``regs``
     - passes
   * - R4
     - Pilots of the next symbol taken during the Doppler pass waited for
       pair B until the output pass ended, giving 16,751 cycles against
       the 17,000 allowed.
     - medium
     - ``pilot_ready`` rises for the next symbol at the start of the last
       sweep, so a queued symbol needs about 12,500 cycles.
     - ``workload`` (``rs_latency_cycles``)
     - passes
   * - R5
     - A subframe of another MBSFN area, or one a frame later, can arrive
       with successor tags, and the old history and profile then entered
       its estimate and its Doppler decision.
     - high
     - Depth and profile also restart on an area change, on a gap beyond
       GAP_LIMIT and on CTRL.RESTART.
     - ``restart``
     - passes
   * - R6
     - A core reset while the done level was crossing to ``cfg_clk``
       cleared the read data, and ``cfg_ack`` then rose with zero data
       during the reset.
     - medium
     - Replaced by the fix of N3. Keeping the read data through the
       reset, the first fix, still let ``cfg_ack`` rise during the reset.
     - ``core_reset``, ``reset_xfer``
     - passes
   * - R7
     - In four-state simulation a never-written history word is unknown,
       and a zero weight times an unknown stays unknown. The kit's SRAM
       models OR a write into the old word.
     - medium
     - The datapath forces the history operand of an invalid tap to zero
       together with its weight. The project models the two SRAMs itself.
     - ``workload`` and ``restart`` on netlists from random and all-ones
       start states, four-state reset simulation
     - gate-level runs pass (synthesized and routed netlists, three
       random start states and all ones). The four-state reset
       simulation passes on the RTL, but it sends no pilots and does not
       reach the history operands.
   * - R8
     - With history macros on both edges, the east third held 67 of its
       80 um in macros and left the interpolators two pockets at 81%
       density, against 75% in the west band and 15% in the middle. Hold
       buffers on the 1,356 SRAM inputs were not counted.
     - medium
     - History macros in one row along the north edge of the east zone,
       with interpolators and egress below. Doppler units, twiddle tables
       and sequencer in the middle. Room for hold buffers beside the pin
       channels.
     - floorplan check (utilization, macro placement), first placement's
       density map
     - passes, with 1,466 hold buffers at the SRAM inputs of the routed
       layout, 821 before the SRAM clocks were balanced with the
       registers (run records "Worst paths and cells by unit on the
       signed-off layout" and "Clock tree for the floorplan")
   * - N1
     - The core could sample ``cfg_addr`` and ``cfg_wdata`` before they
       settled. They may settle 4.5 ns after the ``cfg_clk`` edge, but a
       ``cfg_req`` synchronized straight into ``core_clk`` reaches the
       core in about 1.6 ns. A glitch on ``cfg_req`` could start an
       access, and the core still took requests during a configuration
       reset.
     - high
     - The ``cfg_`` inputs are captured in ``cfg_clk`` registers, and the
       request level is launched one cycle later from a ``cfg_clk`` flop
       that ``cfg_rst_n`` clears. The held data's crossing has a bounded
       delay.
     - ``regs``, ``cfg_reset``, ``reset_xfer``, crossing bounds in the
       timing sign-off
     - passes
   * - N2
     - With isolated MBSFN subframes the depth reaches only 2, so the
       t - 3 rule never correlated and the class always came from a
       register. Its stated reason was also wrong, since (odd, 4) and the
       next (even, 2) share a grid 1/3 ms apart, and (even, 2) and
       (odd, 4) of one subframe 2/3 ms apart.
     - high
     - The same-grid predecessor at lag 1, 2 or 3 by RS position
       ((even, 2), (odd, 4), (odd, 0)), each lag with its own thresholds.
       Without a lag the last class is kept.
     - ``doppler``
     - passes
   * - N3
     - A register access that met a core reset had two outcomes. If done
       had already been sampled, ``cfg_ack`` rose during the reset with
       old data, and an acknowledged write was then cleared with nothing
       to repeat it. Otherwise the access was repeated after the reset.
     - medium
     - A core-up flag in ``cfg_clk`` flops, cleared by the core reset. An
       access that finds it low before its acknowledge is repeated once
       the core is up, and ``cfg_ack`` does not rise during a core reset.
       The request level falls with ``cfg_ack``, so an acknowledged
       access is not repeated.
     - ``core_reset``, ``reset_xfer``, ``reset_min``
     - passes


Release 1.1 change
==================

The plan of the release 1.1 ECO (DENOISE.KEEP_ALL and TAPS_KEPT, built on
release 1.0's routed layout) was read the same way before any of it was
built, and gave cases E1 to E5. Each fix is in the plan that was then
built. The status is that of the ECO's whole sign-off (run record "Release
1.1: functional ECO on the release layout") and of the project's own
checks on the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - Run ``regs`` writes 0x5555_5555 and 0xAAAA_AAAA to DENOISE and
       reads them back. With KEEP_ALL in bit 24 the first read gives
       0x0155_0555, so release 1.0's expectation fails on the new RTL.
     - medium
     - The run's cases are written again by the patched model. Only that
       read changes (event 52, 0x0055_0555 to 0x0155_0555), and the run
       record lists it. The second pattern clears bit 24 before the first
       COMMIT, so KEEP_ALL never reaches a pass there.
     - ``regs`` on the patched RTL
     - passes
   * - E2
     - A count of 0 was ambiguous: after a restart it could mean that the
       count had been cleared or that every tap was zeroed.
     - medium
     - Only a core reset clears TAPS_KEPT, and VALID tells a cleared
       register from a zero count. A restart keeps the previous count
       until the next mask step completes.
     - ``keep_taps`` (reset in mid-pass, restart at the next first pilot,
       a symbol with every tap zeroed)
     - passes
   * - E3
     - Changed cones were taken as register inputs only. The mask reaches
       pair B's write data without a register in between, and a read-back
       change can reach a clock gate's enable, so an ECO that patched
       registers alone would leave SRAM pins and gates on the old
       function.
     - high
     - Every register's effective next state (its gates' enables
       included), every SRAM input and every output is compared. The
       override sits on the noise floor's ``keep`` register, so no SRAM
       pin changes. The patch's cones and the whole patched netlist are
       proved against the new synthesis before placement, and sign-off's
       equivalence check proves the routed result.
     - ECO stage proofs, ``equiv`` of the ECO's sign-off
     - passes
   * - E4
     - The chain report of release 1.0 comes from placement. After the ECO
       it no longer describes the chains, so the scan shift simulation and
       the floorplan check would pass or fail on the wrong lengths.
     - medium
     - The ECO stage traces every chain from ``scan_in`` to ``scan_out`` in
       its own database and writes its own report, which both checks read.
     - ``check-scan`` and ``check-floorplan`` on the ECO layout
     - passes
   * - E5
     - Goals taken over from a full flow break under the ECO's method: the
       router rewires neighbours of the touched nets, hold repair adds
       cells that the cone count does not hold, and a start cell resized
       by repair must move.
     - medium
     - The goals are derived from the cone and a trial ECO run (cells
       added at most twice the cones' synthesized cells, no start cell
       moved, rerouted nets bounded with a margin over the trial). Start
       cells change only by a threshold swap in place.
     - ``frozen`` and ``goals`` of the ECO's sign-off
     - passes


Release 1.2 plan
================

The plan of the 1.6 GHz grade (release 1.1's function implemented again at
a 0.625 ns core clock in release 1.0's outline and pins) was read the same
way before it was built, and gave cases S1 to S4. Each fix is in the plan
that was then built. The status is that of the grade's whole sign-off and
of the project's own checks and hand-off checks on the grade's layout (run
records "1.6 GHz grade").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The period stands as a literal 709 in the functional constraints,
       the crossing bounds, the scan ports' delays, the reset bound and the
       design description. A grade that edits only the clock keeps
       709 ps bounds on the synchronizers and the resets, and a bench run
       at the old period.
     - high
     - The grade has its own constraint files for both modes and its own
       crossing file. The period is set once, in its own file, and every
       bound that equals or follows from it is derived there (scan ports
       250 ps, reset and synchronizer bounds 625 ps). The design
       description is written by make from release 1.1's with the grade's
       period, which the bench takes. Release 1.0's constraint files are
       unchanged.
     - ``sdc``, ``constrained``, ``exceptions`` and ``bench`` of the
       grade's sign-off; stand-alone constraints of the hand-off
     - passes
   * - S2
     - The stand-alone constraint check allows 2% of the period, 12.5 ps at
       0.625 ns, while extraction alone put release 1.0's stand-alone
       constraints 13.0 ps from sign-off on the long ``scan_in`` nets.
       Widening the tolerance would hide a real constraint error of the
       same size.
     - medium
     - The tolerance stays at 2% of the period. The cause, the hand-off's
       own extraction, is removed for the grade: its SPEF comes from the
       extractor and rules that sign-off uses, and its timing models read
       that SPEF. The largest difference fell to 0.05 ps.
     - ``handoff-check-sdc`` on the grade (run record 022)
     - passes
   * - S3
     - The recursion's report timed only cells inside the noise-floor unit
       and named the self-loop as its worst path. The paths into the level
       registers and ``keep`` from the shift select, the registered x and
       the enable have no common-clock credit of the loop's size, and at
       0.625 ns they were expected to fail first.
     - high
     - The report covers every path that ends at the 28 level registers
       and at ``keep``, from any start, with the skew over all their launch
       and capture registers. Release 1.0's and 1.1's figures are corrected
       from a run of the corrected report on each layout.
     - ``report-noise-floor`` on all three layouts (run record 018)
     - passes
   * - S4
     - The outline is frozen. A grade that closes timing by upsizing and
       buffering grows cell area, and the floorplan would stop above 65%
       only after the flow had been set up.
     - medium
     - The trial synthesis at 0.625 ns came first. It gave release 1.1's
       cell area, so the grade keeps the 65% stop and the placement
       density, with their derivation from the trial's routed density,
       hold buffers included, in the grade's settings. Setup is met by
       threshold swaps, which add no area.
     - floorplan stop, ``check-floorplan``, ``check-slvt`` on the grade
     - passes


Release 1.3 plan
================

The plan of release 1.3 (the 1.6 GHz grade laid out again with its hold
buffers and leakage recovered at their causes) was read before it was
built and gave cases P1 to P4. Each fix is in the flow that was then built.
The status is that of the grade's whole sign-off and of the project's own
checks on release 1.3's layout (run records 023 to 026).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A recovery that swaps every SLVT cell with positive slack back to
       LVT at once slows whole paths together. The recursion's self-loop
       would fall near -80 ps at SS, and the Doppler (+29.2 ps) and
       interpolator (+30.0 ps) paths would fail the same way.
     - high
     - The recovery stage changes one cell at a time, most slack first,
       times again after each change and takes it back when a path
       through the cell falls below the 20 ps setup margin, when a slack
       of the cell or of the cells driving it falls below the lesser of its
       value before and the margin, or when the design's worst slack in any
       corner falls below its floor. The cells in the fan-in of the level
       registers and ``keep`` keep their threshold.
     - the stage's own floors, the grade's sign-off timing,
       ``report-noise-floor`` (run record 025)
     - passes
   * - P2
     - Swapping clock gates, tree buffers or the lockup latch after the tree
       was balanced and hold was repaired moves clock arrivals, so skew and
       the hold repair no longer hold.
     - high
     - The stage leaves every clock gate, every cell that drives a clock
       net and the lockup latch as built.
     - ``check-clock`` and ``check-clock-slew`` on the recovered layout
       (run record 025)
     - passes
   * - P3
     - A re-stitch by equal nominal clock arrival leaves the 5% OCV on the
       unshared branches and the hold uncertainty. On a 197 ps tree at FF
       that costs up to about 19 ps, so such shift paths still need hold
       buffers.
     - medium
     - The next flop of a chain is chosen by the shift path's estimated FF
       hold slack with early and late arrivals from the timer, the 8 ps
       uncertainty and the common-path credit at the deepest shared tree
       cell: a flop on the same leaf buffer first, then one under the same
       parent.
     - the re-stitch's own figures and the hold buffers by class at the tree
       stage (run record 024)
     - passes
   * - P4
     - The checks and the test hand-off read the chain order written at
       placement, which the re-stitch replaces, so they would pass on an
       order that the netlist no longer has.
     - high
     - The tree stage writes the one chain report, traced from the
       database after the re-stitch. The floorplan check, the scan shift
       simulation and the hand-off read it, and ``check-scan-order`` traces
       the chains in the final layout and compares them with it.
     - ``check-scan-order`` (seen failing on placement's report against
       the re-stitched layout), ``check-scan``, ``check-floorplan``
     - passes


One-chain derivative plan
=========================

The plan of the one-chain derivative (release 1.1's function at
``CHAINS`` = 1, in an outline and pins of its own at 0.709 ns) was read
the same way before it was built, and gave cases D1 to D3. Each fix is in
the plan that was then built. The statuses come from the derivative's first
full pass and the rebuild of the releases (run record 030), and from the
release run of release 1.4 (run record 034).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - The plan stacked ``prof_ram`` over ``wien_ram`` in one column of the
       middle zone, as release 1.0 does. The two need 126 um (130.3 um
       with halos) in the core of about 123 um that the plan expected,
       125.28 um as sized.
     - high
     - ``wien_ram`` stands on the south edge under the transform row, at
       x = 60.00 to 76.72 um, in no column of an 84 um macro. The
       floorplan check fails any two macros on opposite edges that share
       an x range and do not fit the core height with their halos.
     - floorplan check, column test (seen failing on the Wiener table
       moved under the profile memory)
     - passes on the placed and the routed layout, first pass and release
       1.4
   * - D2
     - Release 1.0's rule, which the floorplan check tested, allows the
       ``est_`` pins anywhere on the lower half of the east edge. The
       history pair, flush with the east edge, reaches down to 43.44 um,
       so pins between there and the middle (64.8 um) would sit against
       the macro and its halo, with the estimate outputs routed around
       it.
     - medium
     - The ``est_`` pins start at y = 25.008 um and keep to the range 2.16
       to 38.16 um, below the halo at 42.36 um, and the floorplan check
       tests every pin against its edge's range.
     - floorplan check, pin ranges (seen failing on a short east range),
       estimate output timing at SS in the sign-off
     - passes: pins in range; output setup at SS +109.7 ps; the built
       abstract matches the interface document pin by pin (run record 032)
   * - D3
     - The rebuild comparison, which shows that the derivative leaves the
       releases as they are, named release 1.2. This tree's grade flow
       builds release 1.3, so release 1.2 cannot be rebuilt from it and
       the comparison would fail on a change that the derivative did not
       make.
     - medium
     - The comparison covers releases 1.0, 1.1 and 1.3 from this tree,
       each against its released layout, and release 1.2 from its commit
       (c5124e6).
     - rebuild of the four releases (run record 030)
     - passes: releases 1.0, 1.1 and 1.3 from clean clones of commits
       9b236d7 and 7ba09ad, and release 1.2 from clean clones of c5124e6,
       every stage DEF equal byte for byte
