036 Release 1.5: the three configurations laid out again and signed off
=========================================================================

The mend of run record 035 changes the register bridge, the register file and the top level
of every configuration that an integrator takes. Each was laid out once with it and signed
off. The runs are on the working build of commits 07e7e61 to fd8249b on one machine,
flows at 8 threads under ``taskset``; the sources, settings and constraints that the layouts
read are those of fd8249b (the later commits change documents, CI, the
record of figures and the order of ``make signoff``'s steps only).

Release 1.1's ECO on the mended sources
---------------------------------------

Release 1.1's two-chain block was an ECO on release 1.0's routed database, so we first laid
the mend out the same way (``make eco``, release 1.0 rebuilt byte for byte). It was not kept:

- The cone proof of ``scripts/eco_patch.py`` failed 16 rounds running on one output. The
  patch is worked out by simulation with ``scan_en`` and ``scan_mode`` held at 0, while the
  proof left ``scan_mode`` free. The new register of the bridge takes the core-up flag through
  the reset synchronizer's bypass, which depends on ``scan_mode``, so each witness had
  ``scan_mode`` at 1 and never changed the patch.
- With the proof holding ``scan_mode`` too (a trial copy of the script), the proof's witness
  over all 224 cone outputs named 255 values and left out 18 sources of the differing cone,
  and again no round made progress. Proving the differing output alone gave a complete
  witness, and the cones were proved in three rounds.
- The whole patched netlist then differed from the new synthesis at ``cfg_ack`` in frame 28,
  since that proof leaves ``scan_mode`` free. With the simulation leaving ``scan_mode`` free
  as well, the whole netlist was proved equal.
- The patched layout missed setup by 329.5 ps at SS: the ECO stitched the new ``cfg_clk``
  register ``core_up_q`` into a ``core_clk`` chain (``u_out.weight_table[56]`` to its scan
  input, and on to the next flop), and by 24.5 ps on ``u_seq.gap_over``, where the patch
  reused the commit net (an ``OR3x1``) for 32 new loads, at 177 ps of slew.

Each of these is a change to the ECO scripts with its own trials. We laid the block out again
instead, and left the ECO's scripts as they built release 1.1 (the trial copies are not kept).
The weaknesses are listed in the README.

Layouts
-------

The two-chain block (``build/chest_1410``) is laid out from the mended copy of ``make
eco-src`` in release 1.0's outline, pins and constraints, with the settings of
``flow/settings_1410.tcl``: the 8 ps hold allowance of port inputs, the re-stitch of the scan
chains along the built tree, the ECO stage's hold-delay move and the leakage recovery, as
release 1.3 proved them. The grade and the derivative are laid out by their own flows, which
did not change. Release 1.0 was rebuilt with the new constraint comments and its DEFs are
equal byte for byte to its build before them.

A first trial of the mend held the COMMIT copy off at the edge that takes a first pilot. The
grade then missed setup by 41.6 ps at global route from ``pilot_subcarrier[10]`` to the
enable of ``u_regs.u_active_gate``, whose clock arrives 142 ps before the registers' mean, and
its ECO stage stopped on that clock-gate endpoint in the tail step (STA-0511, "-to names
nothing that exists"). The final mend has no such path.

::

   FLOW 8_recover: setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 12.6 ps          (block)
   FLOW 8_recover: 76687 cells (69337 without buffers), 15312 flops, SLVT 1.0%
   FLOW 8_recover: setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 12.6 ps          (grade)
   FLOW 8_recover: 76058 cells (69128 without buffers), 15312 flops, SLVT 2.1%
   FLOW 8_recover: setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 12.6 ps          (derivative)
   FLOW 8_recover: 47615 cells (43302 without buffers), 10024 flops, SLVT 1.4%

Sign-off
--------

Each configuration then ran its whole sign-off once, one at a time, with ``--record`` so that
the new figures replace the rows of ``runs/signoff.csv`` (the record check is therefore not
applicable in these runs), and then its own checks, leakage report and hand-off checks. A first
whole run of the derivative, before the two new tests were folded into existing runs, failed
the design check on 14 bench runs (at most 12 are allowed) and the rebuilt check, since the
release 1.5 views were not yet committed; every other group passed on the same layout.

::

   SIGNOFF PASS chest_1410: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chest_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chest_1ch: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - block, 1.41 GHz
     - grade, 1.6 GHz
     - derivative
     - release 1.1 / 1.3 / 1.4
   * - setup slack at SS
     - +20.0 ps
     - +15.0 ps
     - +21.1 ps
     - +38.9 / +19.9 / +18.8 ps
   * - hold slack at FF
     - +11.4 ps
     - +11.9 ps
     - +11.3 ps
     - +11.7 / +11.7 / +11.8 ps
   * - insertion / skew at SS, sign-off
     - 264.0 / 33.0 ps
     - 301.3 / 27.8 ps
     - 224.9 / 29.6 ps
     - 257.7 / 25.3, 305.5 / 27.6, - ps
   * - insertion / skew at SS, own check
     - 296.3 / 33.7 ps
     - 332.3 / 33.6 ps
     - 251.4 / 39.8 ps
     - 284.7 / 26.6, 336.2 / 41.0, 252.2 / 34.0 ps
   * - tree-pin slew at SS
     - 52.2 ps
     - 47.2 ps
     - 57.3 ps
     - 50.3 / 47.5 / 49.1 ps
   * - IR drop; power at TT
     - 1.19%; 122.0 mW
     - 1.35%; 138.2 mW
     - 1.23%; 69.8 mW
     - 1.19%, 121.8 / 1.35%, 137.9 / 1.23%, 70.0 mW
   * - standard-cell leakage, TT / SS
     - 104.9 / 976.6 uW
     - 115.4 / 1,039.0 uW
     - 66.2 / 614.2 uW
     - 139.1 / 1,174.7, 115.0 / 1,039.0, 65.6 / 611.6 uW
   * - SLVT share
     - 1.0%
     - 2.1%
     - 1.4%
     - 5.5 / 2.1 / 1.1%
   * - cells synthesized / placed
     - 67,153 / 76,687
     - 66,633 / 76,058
     - 41,670 / 47,615
     - 66,969 / 80,175, 66,942 / 75,623, 41,422 / 47,893
   * - utilization routed
     - 65.1%
     - 65.1%
     - 66.0%
     - 65.6 / 65.1 / 66.1%
   * - mutants, all / control
     - 29 / 19
     - 29 / 19
     - 28 / 19
     - 29 / 19, 29 / 19, 28 / 19
   * - sign-off run time
     - 1,902 s
     - 1,904 s
     - 1,602 s
     -

The grade's setup margin fell from +19.9 to +15.0 ps. Its worst paths are port paths from
``est_ready`` into the egress and from ``pilot_symbol[3]`` into the Gold generator (+15.0 to
+17.2 ps), where the flow reads port inputs differently from sign-off (README, release 1.3).
The flow ended at +20.0 ps. The mutant survivors are those of the earlier draws, renumbered by
the changed RTL: 4 (3 in the derivative's draw), the sequencer's Doppler lag register, now
99, and the derivative's 15.

Own checks
----------

Every own check passed on the grade. On the two-chain block and the derivative every check
passed except the hold gap::

   block: FAIL hold_gap internal: flow reads up to +6.3 ps more hold slack than signoff
          (gen_chain[0].u_xf_ram_3.u_macro/we_in, 100 endpoints), over the 2.5 ps that the
          flow's hold margin allows for
          hold_gap port input: largest excess +5.5 ps within 8.0 ps
   derivative: FAIL hold_gap internal: flow reads up to +4.1 ps more hold slack than signoff
          (gen_chain[0].u_xf_ram_0.u_macro/addr_in[5], 100 endpoints)
          hold_gap port input: largest excess +1.3 ps within 8.0 ps
   grade: hold_gap: PASS, internal within 2.5 ps (+1.0), port input within 8.0 ps (+2.1)

The pins over the allowance are SRAM inputs, and the difference lies in the clock term:

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ps)
     - flow (ps)
     - data
     - clock
   * - block, ``gen_chain[0].u_xf_ram_3.u_macro/we_in``
     - 12.7
     - 19.0
     - +1.4
     - -5.0
   * - block, ``gen_chain[0].u_xf_ram_2.u_macro/addr_in[1]``
     - 12.7
     - 16.2
     - -0.2
     - -3.9
   * - derivative, ``gen_chain[0].u_xf_ram_0.u_macro/addr_in[5]``
     - 11.3
     - 15.4
     - +1.4
     - -2.6

Every one keeps the 10 ps sign-off margin, and the sign-off hold slacks are +11.4 ps (block)
and +11.3 ps (derivative), but the check holds the flow's reading to 2.5 ps on every one of the
worst 100 endpoints, and it fails. In release 1.4 the derivative's largest internal excess
was +1.1 ps. Neither the cause, the clock arrival at these SRAM pins as the flow extracts it,
nor an allowance of the flow's own for SRAM inputs, as release 1.3 gave port inputs, was tried
in this release; the checks stay failing and are listed in the README.

The recursion report gives, at SS with OCV, +103.0 ps (block), +58.7 ps (grade) and +48.2 ps
(derivative) into the level registers, with 17.0, 12.5 and 13.3 ps of skew over 152, 160 and
151 launch and capture registers.

Hand-off
--------

``make 1410-handoff`` passed: its views check and the stand-alone constraints against the
sign-off's port slacks, within 0.04 ps at every mode and corner (tolerance 14.18 ps, 2% of
709 ps; worst setup +20.0 ps from ``pilot_symbol[0]`` into the Gold generator, as in the
sign-off). ``make grade-handoff`` passed within 0.05 ps (tolerance 12.50 ps; worst setup +15.0 ps from
``est_ready``), and ``make 1ch-handoff`` passed its views check, the pin order against the
interface document pin by pin, and the constraints within 0.05 ps (tolerance 14.18 ps). The sign-offs' rebuilt checks compared the committed views of
``views/release_1_5/`` and the LEF with the rebuilt ones (4, 4 and 11 items, all equal).

CI and release runs
-------------------

CI (``.ci/run``) of commit 7507809 ran in a clean clone with an empty HOME and an empty build
folder and passed in 4,651 s, while the sign-offs, own checks, hand-off and release runs of
this record shared the machine (load average about 30 on 15 cores); alone it is expected to
take about half as long. Every function group, the four flows with their gates, early
sign-offs, floorplan and chain-order checks and equivalence proofs, the derivative's views
and rebuilt checks and ``make test`` (with the bridge bench) passed.

After the whole sign-offs, ``signoff run CONFIG --release`` ran on the same working build for
each configuration, one at a time:

::

   signoff run signoff/chest_1ch.toml --release (2,017 s):
   SIGNOFF PASS chest_1ch: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/chest_1410.toml --release (2,097 s):
   SIGNOFF PASS chest_1410: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/chest_1600.toml --release (1,797 s):
   SIGNOFF PASS chest_1600: 30 passed; not applicable: frozen, antenna, levels, faults

The record check, not applicable in the ``--record`` runs, passed in each: the figures lie within
2% of ``runs/signoff.csv`` as committed in 157032d. These runs read the working build, not a
clean checkout of 157032d; a whole ``make signoff`` from a clean clone of it was not run.
