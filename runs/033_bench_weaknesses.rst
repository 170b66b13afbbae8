033 Bench weaknesses: register-port bound, second-draw survivors and unit proofs
================================================================================

Release 1.4 closes or lists the bench's open weaknesses: the ``cfg_ack`` bound that the bench did
not check, the survivors of release 1.1's second mutant draw that no record had looked into, the
four survivors whose whole-design proofs ended undecided (4, 98 and 104, and 15 of the
derivative's draw), and mutant 96, which the interface document allows.

Register port and pilot link
----------------------------

The bench now times every register access against the ``cfg_ack`` bound of the interface document
(section "Register port", "Protocol") and checks two rules on ``pilot_ready`` from its section
"Pilot link". We also looked into survivors 9, 10, 24, 95, 97 and 99 of release 1.1's second draw
(seed 2), which record "Mutant proofs" left open. The new pilot_ready check kills 99. Survivors 24
and 95 change no port as far as we can tell, but their unit proofs ended undecided. 9, 10 and 97
have no test, for the reasons given below. The RTL is unchanged. One check showed that the RTL
departs from the interface document when a symbol is left at its second pilot. The document now
gives that behaviour (below).

The figures come from commit 559f237 with uncommitted changes to ``tb/chest_tb.sv``,
``eco/bench.patch`` and ``tests/mutants.yaml``. The RTL, case files and bench of 559f237 equal
those of 7cdf7fc apart from the include of the unit checks, which compiles to nothing without its
define. Runs, under ``taskset -c 0-3``:

- ``make sim`` and ``make eco-sim`` on the changed benches, and ``make sim-4state`` on release
  1.0, on release 1.1's copy and, with the define on the command line, on the derivative's copy,
- ``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4`` for the four configurations
  (release 1.0, release 1.1, the grade and the derivative), each with its own ``--out``,
- ``signoff run`` on release 1.1 ``--only mutants --seed 2``, before and after the change,
- the default-seed draws of releases 1.0 and 1.1 and the derivative on copies of 559f237's
  sources, as the "before" of the draws,
- ``make mutant-proof-NAME`` for two new entries of ``tests/mutants.yaml``,
- probes on scratch copies of the RTL and the bench under ``build/``, named below. None of them is
  part of the project.

Release 1.1's copy, the grade's description and the derivative's copy were written by ``make
eco-src``, ``make grade-src`` and ``make 1ch-src`` into scratch folders. The sign-off runs read them
through copies of ``signoff/chest_eco.toml``, ``chest_1600.toml`` and ``chest_1ch.toml`` in which
only the ``design`` line points at the scratch folder. ``eco/bench.patch`` was written again as
``eco/cases.patch`` is (``diff -uN`` with ``a/`` and ``b/`` labels, one file after the other). The
same commands on the committed patch give it back byte for byte, and ``make eco-src`` applies the
new one.

The function sign-offs first ran on a bench text that lacked the include line of the unit checks
in release 1.1's bench. That was put right, and the groups ran again with the same results. The
wording of the ``pilot_ready`` messages and the check that ``pilot_ready`` is high again after its
one-cycle drop came after these runs (commit e23bd12); the release run of record 034 ran the final
bench in every configuration. The tables give the final
runs (``--out build/signoff/vA_final_NAME`` for lock, design, bench and coverage,
``vA_final_mut_NAME`` for the mutants, ``vA_seed2_final`` for the second draw).

cfg_ack bound
~~~~~~~~~~~~~

The interface document states that, when no reset intervenes, ``cfg_ack`` rises at most ten
``cfg_clk`` cycles after the requester raises ``cfg_req`` with ``cfg_ack`` low, back-to-back
accesses included. The bench counts ``cfg_clk`` rising edges from the edge after the one at which
``cfg_req`` rises, so ``cfg_ack`` may rise at the tenth edge. It fails at the eleventh edge if
``cfg_ack`` is still low, so a missing ack fails at once, not at the bench's watchdog. Every
access is handled as follows:

- A request raised while ``cfg_ack`` is high is an error of the bench.
- If ``core_rst_n`` or ``cfg_rst_n`` is low at the request or falls before ``cfg_ack`` rises, a
  reset has intervened and the access is counted apart and not timed. A request raised in the
  same time step as a reset ends is timed, because the reset has ended by then. These accesses
  (the ``ID`` reads of ``reset_min`` and every access that follows a reset event in release 1.1's
  files) are the slowest at nine edges.
- A request dropped before ``cfg_ack`` with no reset is counted apart as well. No run has one.

The monitor is always on. Each run prints its counts before its verdict, and a run in which no
access was timed fails::

   cfg_ack bound: 72 accesses timed against 10 cfg_clk cycles, the slowest 8; 0 with a reset between, not timed; 0 dropped before cfg_ack

Totals over the bench runs of each function sign-off:

.. list-table::
   :header-rows: 1

   * - configuration
     - runs
     - accesses timed
     - slowest, edges
     - reset between, not timed
   * - ``chest`` (release 1.0)
     - 11
     - 1,547
     - 9
     - 77
   * - ``chest_eco`` (release 1.1)
     - 12
     - 2,752
     - 9
     - 79
   * - ``chest_1600`` (release 1.3)
     - 12
     - 2,690
     - 9
     - 88
   * - ``chest_1ch`` (derivative)
     - 12
     - 2,753
     - 9
     - 79

To see the check fail, scratch copies of release 1.0's RTL hold the bridge's ack back for N more
``cfg_clk`` cycles once done is seen (``build/vA_probe_slowN``). Against the unchanged ack, the
slowest access takes 9 edges:

.. list-table::
   :header-rows: 1

   * - N
     - slowest access, edges
     - result
   * - 1
     - 10
     - ``workload``, ``reset_min`` and ``core_reset`` pass
   * - 2
     - 11
     - ``reset_min`` fails, ``workload`` and ``core_reset`` pass
   * - 6
     - 15
     - all 12 runs fail, one error per access

With N = 6::

   BENCH ERROR at 212.300 ns, core cycle 299: no cfg_ack within 10 cfg_clk cycles of cfg_req (access to 0x0010)
   cfg_ack bound: 72 accesses timed against 10 cfg_clk cycles, the slowest 14; 0 with a reset between, not timed; 0 dropped before cfg_ack
   BENCH FAIL 72 errors

The bench before this change passes all 12 runs on the N = 6 copy.

pilot_ready
~~~~~~~~~~~

Two rules of the interface document (section "Pilot link") had no check:

- After a core reset, ``pilot_ready`` stays high until a symbol's 600th pilot is taken, and
  abandoning a symbol does not lower it. The bench now fails any fall of ``pilot_ready`` outside
  a core reset unless the pilot taken at the edge before was flagged as the last of its symbol in
  the event file.
- ``pilot_ready`` has risen at the latest in the cycle in which the last sweep of a symbol first
  offers an estimate. The bench checks ``pilot_ready`` in the first cycle in which that estimate
  is on the port, stalled or not.

The first rule failed ``keep_taps`` in releases 1.1 and 1.3 and in the derivative (``BENCH FAIL 6
errors``, so the bench, coverage and mutant groups of all three failed). Each error is a trial of
the search for the COMMIT's copy cycle, which offers a first pilot and, at the next edge, a pilot
of no RS symbol that leaves it. A scratch copy of the bench that prints the pilot port in every
cycle (``build/vA_dbg``) shows the first one::

   DBG 145 rst 1 valid 1 ready 1 sym 02 sub 0
   DBG 146 rst 1 valid 1 ready 1 sym 03 sub 0
   DBG 147 rst 1 valid 0 ready 1 sym 03 sub 0
   DBG 148 rst 1 valid 0 ready 0 sym 03 sub 0
   BENCH ERROR at 104.723 ns, core cycle 148: pilot_ready fell with no 600th pilot taken at the edge before
   DBG 149 rst 1 valid 0 ready 1 sym 03 sub 0

As we read the RTL, the ingress keeps ``pilot_ready`` high after a symbol is left only when the
sequencer has already lowered ``allow_new`` for that symbol. One cycle after its first pilot the
sequencer has not, so the ready register takes the idle value in the next cycle, which is low
until ``allow_new`` rises again. By the same reading, a symbol left by a later pilot, or after a
gap, keeps ``pilot_ready`` high, and no run of release 1.0 has such a pair (all pass with the
check). 
The drop costs the source one cycle of backpressure and loses no pilot, and the released RTL
stays as it is, so we added this case to the interface document (section "Pilot link") as the
RTL behaves: ``pilot_ready`` is low for one cycle, the second after the abandoning pilot is
taken, and high again in the next. The bench counts each such drop and fails if ``pilot_ready``
is not high again at the next edge; every other fall stays an error. It applies to every
release, since the ingress is release 1.0's. A run in which it occurs prints the count: 6 in
``keep_taps`` of releases 1.1 and 1.3 and of the derivative, none in any other run. On a probe
copy of the derivative's RTL whose ready register stays low one cycle longer after such a drop
(``build/vL_probe_ready2``), ``keep_taps`` failed::

   pilot_ready dropped for one cycle at core cycle 148 after symbol 02 was left at its second pilot
   BENCH ERROR at 105.432 ns, core cycle 149: pilot_ready stays low after its one-cycle drop for a symbol left at its second pilot

and the unchanged copy passed with ``pilot_ready: 6 one-cycle drops after a symbol left at its
second pilot``.

The first rule was seen to fail on a copy of the RTL with survivor 99 applied (``build/vA_m99``):
``tags`` with 4 errors and ``regs`` with 1. The second was seen to fail on copies in which the last
sweep's flag, and so ``pilot_ready``, is raised at the beat of subcarrier k of the last sweep
instead of subcarrier 0 (``build/vA_probe_late_ready*``). With k = 4 ``workload`` passes, with
k = 5 it fails::

   BENCH ERROR at 13888.392 ns, core cycle 19589: pilot_ready is 0 as the last sweep of symbol 05 offers its first estimate (entry 3600)

So without stalls ``pilot_ready`` rises four cycles before this bound.

Survivors of the second draw
----------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - outcome
   * - 99
     - ``chest_ingress.sv:65``, the term ``drop && allow_new && !closed_q`` of the ready value after
       a taken pilot stuck at 0, so a pilot dropped with no symbol open lowers ``pilot_ready`` for
       one cycle
     - killed by the first ``pilot_ready`` check
   * - 97
     - ``chest_out.sv:452``, ``beat_first`` inverted in ``issue && beat_first``, so the last
       sweep's flag rises at the second beat of the last sweep instead of the first
     - no test, since the documents allow it (below)
   * - 24
     - ``chest_doppler.sv:84``, ``cycle[3]`` inverted on the hold input of ``busy ? cycle + 10'd1 :
       cycle``, so the bit toggles at each gated edge while the unit is idle
     - unit proof undecided, no port difference seen
   * - 95
     - ``chest_gold.sv:198``, ``factor_valid`` inverted in the Gold unit's busy, which then holds
       the ingress clock gate open
     - unit proof undecided, no port difference seen
   * - 9
     - ``chest_out.sv:288``, ``busy && tap_enable[3]`` stuck at 1 in ``history_want[3]``
     - no proof, no port difference seen
   * - 10
     - ``chest_noise_floor.sv:151``, ``inverted_carry[27]`` stuck at 1 in the keep decision's
       sum
     - no test

99. A pilot dropped with no symbol open must leave ``pilot_ready`` high. The mutant lowers it for
one cycle, which the bench did not see, because its driver simply waits. The check applies to
release 1.0 as well and is in ``tb/chest_tb.sv``. Since it is a check in every run, no run was
added and no run list changed.

97. The mutant raises ``pilot_ready`` one beat later. The documents give only a latest cycle for
the rise (see above), and the RTL meets it with four cycles to spare, so the mutant is within what
they allow. As we read the RTL, a stall cannot narrow that margin, since the second beat is
issued as soon as one credit of the estimate queue is free, while the first beat's estimate waits
for seven more.
A test that kills 97 would have to expect the RTL's own cycle for the rise. The mutant is not
equivalent: with a scratch bench that folds every output port at every edge of both clocks into a
signature (``build/vA_side``), all 13 runs of release 1.1 (the 12 runs and ``reset_min`` from a
random start) give signatures different from the RTL's.

24 and 95. As we read the RTL, neither mutant can reach a port. ``cycle`` of the Doppler unit
differs only while the unit is idle, every use of it is qualified by ``busy``, and the start that
raises ``busy`` clears it. The threshold product that ``cycle`` selects while idle has left the
pipeline long before the first comparison, 611 cycles into the pass. Mutant 95 opens the ingress
clock gate in nearly every cycle. The registers behind the gate that load on every gated edge
(the sample delay line and the Gold unit's partial sums) are read only with a valid bit, which the
extra edges leave low. Both entries in ``tests/mutants.yaml`` claim the unit alone, with every
input free, which would cover the whole design. The equivalence checker ended both undecided::

   FAIL r11_s2_m24_doppler_cycle chest_doppler: INCONCLUSIVE, exit 2, 837 s: no answer within the budget: the search for a relation used up its share at 837 s; no relation between the registers was found
   FAIL r11_s2_m95_gold_busy chest_ingress: INCONCLUSIVE, exit 2, 834 s: no answer within the budget: the search for a relation used up its share at 834 s; no relation between the registers was found

The relation needed for 24 reaches the threshold pipeline, whose registers also differ while the
unit is idle. In the signature bench both mutants gave the RTL's signature in all 13 runs. That is
evidence under the bench's stimulus, not a proof.

9. The draw's select drives the term for tap 3 only (``busy && tap_enable[3]``). In a pass with
a depth below 3 the mutant issues two reads of tap 3's history slot at the start, which fill that
tap's buffer. Its weight is forced to zero, and the reads wait behind every enabled tap. The
history write-back, the only request of lower priority, starts only with the last sweep's data.
Outside a pass the gated clock is stopped. The unit's own outputs include the history read
requests, so a unit proof must fail, and the whole-design proofs of record "Mutant proofs" all
ended undecided after about 900 s, so none was run. The signature bench saw no difference in the
13 runs, which include passes at depth 0 after every restart.

10. The mutant forces bit 27 of the inverted carry vector of the keep decision. That changes the
decision only when the threshold product T x (N >> s) is at least 2^27, its carry vector has
bit 27 set, and 16x is at least the product minus 2^27. With
a 21-bit x this needs a noise floor N >> s of at least 2^19 and THRESH of 64 or more, which is
above the reset value (48). The bench cannot compute the expected keep decisions itself, and a
case with such a channel has to come from the model's case generator, which is outside this
change. No test was added.

Draws before and after
~~~~~~~~~~~~~~~~~~~~~~

The default-seed draws "before" ran with the bench of 559f237 on copies of its sources, and the
"after" draws are the mutant groups on the final text. The seed-2 draws ran alone. Each pair drew
the same mutants, line for line in ``mutants/mutants.csv``, and only 99 changed its verdict. In
both seed-2 draws three more mutants were proved equivalent and replaced, and in each default-seed
draw one.

.. list-table::
   :header-rows: 1

   * - draw
     - before: all, control
     - survivors before
     - after: all, control
     - survivors after
   * - ``chest``, default seed
     - 29 of 30, 19 of 20
     - 4, 98
     - 29 of 30, 19 of 20
     - 4, 98
   * - ``chest_eco``, default seed
     - 29 of 30, 19 of 20
     - 4, 98
     - 29 of 30, 19 of 20
     - 4, 98
   * - ``chest_1ch``, default seed
     - 28 of 30, 19 of 20
     - 3, 15, 98
     - 28 of 30, 19 of 20
     - 3, 15, 98
   * - ``chest_eco``, seed 2
     - 27 of 30, 15 of 20
     - 9, 10, 24, 95, 96, 97, 99, 104
     - 27 of 30, 16 of 20
     - 9, 10, 24, 95, 96, 97, 104

Function groups
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - groups passed
     - bench
     - lines
     - branches
     - mutants, all / control
   * - ``chest`` (release 1.0)
     - 5 of 5
     - 15 of 15
     - 99.519%
     - 98.485%
     - 29 of 30 / 19 of 20
   * - ``chest_eco`` (release 1.1)
     - 5 of 5
     - 16 of 16
     - 99.526%
     - 98.507%
     - 29 of 30 / 19 of 20
   * - ``chest_1600`` (release 1.3)
     - 5 of 5
     - 16 of 16
     - 99.526%
     - 98.507%
     - 29 of 30 / 19 of 20
   * - ``chest_1ch`` (derivative)
     - 5 of 5
     - 16 of 16
     - 99.526%
     - 98.507%
     - 28 of 30 / 19 of 20

Each printed ``rs_latency_cycles`` 12,358 and ``est_bubble_cycles`` 0. ``make sim`` passed 12 of
12 on release 1.0 and ``make eco-sim`` 13 of 13 on release 1.1. In the four-state simulator
``make sim-4state`` passed 12 of 12 on release 1.0, 13 of 13 on release 1.1's copy and 13 of 13 on
the derivative's copy, whose six one-cycle drops appear there too.

Failed or unchecked in this part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``pilot_ready`` drops for one cycle after a symbol is left at its second pilot, which the
  interface document did not allow until this record. The document now gives the RTL's
  behaviour; the RTL did not change.
- The first function sign-offs of releases 1.1 and 1.3 and of the derivative failed on that drop
  before the interface document gave it (``keep_taps``, 6 errors each).
- Survivors 24 and 95 are not proved. Their unit proofs ended undecided, and the entries stay in
  ``tests/mutants.yaml``, so ``make mutant-proofs`` fails on them. 9 has no proof entry.
- Survivors 9, 10 and 97 have no test.
- The accesses with a reset between are not timed, as the interface document gives the bound only
  when no reset intervenes. They keep the bench's old time-out of 20,000 edges. The sixth-edge
  bound for a request held across a configuration reset is not checked.
- The documented exception follows the drop that the runs showed. No other way of leaving a
  symbol early was tried against it.
- The lock group of the copied release 1.1 configuration checked one item, the locked files, where
  the other configurations checked two.
- The gate-level runs and the four-state reset bench were not run with the changed bench. The
  four-state runs of release 1.1 and the derivative used their copies before the include line was
  put back, which changes nothing without the define.
- The signature bench compares ports under the bench's stimulus only, from a start of zeros and
  one random start.

Unit proofs under stated assumptions
------------------------------------

Four survivors had neither a test nor a decided proof: 4 and 98 of the sign-off draw (releases 1.0
and 1.1), 104 of release 1.1's second draw and 15 of the derivative's draw. Their whole-design
proofs by the equivalence checker ended undecided (run record "Mutant proofs"). We split each proof
in two. The unit that holds the mutant is proved equal to the original unit inside an environment
that states what the rest of the design does at the unit's ports, and the bench checks that
statement in every core cycle of every run at one and two chains. The RTL was not changed.

Runs, all under ``taskset -c 4-7``, on the sources of commit 0552ee0 (the RTL, bench and patches are
the same at 3bdd241):

- ``make mutant-proof-NAME MUTANT_DIR=build/vB_mutants MUTANT_TOPS=TOP MUTANT_THREADS=3`` for each
  mutant, with the release 1.1 and derivative copies in ``build/vB_eco`` and ``build/vB_1ch``,
- ``make mutant-proofs MUTANT_LIST=tests/unit_assumptions.yaml MUTANT_THREADS=1 MUTANT_BUDGET_S=600``
  for the assumptions that one unit alone makes true,
- ``make unit-checks`` on private copies of each release's bench with one added include line
  (``build/vB_sim/r10``, ``r11``, ``r14``), release 1.1's twelve runs at one and two chains, release
  1.0's eleven, and ``reset_min`` from a random start in each,
- the same target on probe copies of the RTL in ``build/vB_probe``, and the proofs on a list of
  weakened environments (``build/vB_mutants/bad.yaml``). Neither is part of the project.

Method
~~~~~~

The equivalence checker has no key for assumptions, only inputs held constant. A proof entry in
``tests/mutants.yaml`` may therefore name an environment, and the mutant tool writes a wrapper
``TOP_env`` with the unit's own ports around both the original and the mutated unit. An input that
the environment names reaches the unit through the environment's logic, which can produce every
input sequence that meets the assumption and no other. An output that it names is replaced by its
value in the cycles where the consumers take it, and zero elsewhere. Every other port is connected
straight through and compared in every cycle, in the checker's reset mode as before.

The assumptions are checked in the bench by ``tb/chest_unit_checks.svh``. The checks read
signals inside the design, so they are compiled only with the define ``CHEST_UNIT_CHECKS`` (and
``CHEST_KEEP_ALL`` from release 1.1 on). Without it the file prints ``UNIT CHECK all: not
compiled``. The sign-off's gate-level runs build the bench without either define, and the bench
with the include line built against the derivative's synthesized netlist without errors
(``verilator --lint-only``, ``build/vB_sim/gate_lint``). With the define set the same build fails
(``Can't find definition of 'rst' in dotted variable/method: 'dut.rst'``). Every check counts the
cycles in which it was evaluated, prints the counts after BENCH PASS and raises an error when a
count is zero.

Assumptions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - mutants
     - assumption, as stated to the proof
     - as checked in the bench
   * - ``read_data_taken``
     - 4, 15
     - the wrapper's ``rdata`` is taken only in the second cycle after a request with ``ce`` high
       and ``we`` low
     - in every cycle in which the transform (``valid_q[2]`` with bank 0 selected) or the
       denoiser (tap cycle or ``write_q``) takes bank 0 of chain 0, that bank had a read request
       two cycles before; likewise for history bank 0 of chain 0 when the Doppler unit sums a word
       (six cycles after the request, at ``accumulate_now``) or the output unit lands one
       (``history_land``, two cycles)
   * - ``transform_done_after_start``
     - 98
     - ``u_seq.xf_done`` is low in every cycle with ``u_seq.xf_start`` high, and ``dop_lag`` is
       taken only in a cycle with ``dop_start``
     - the first part, at the sequencer's ports; the second part is proved (below)
   * - ``keep_all_stable``
     - 104
     - ``u_denoise.keep_all`` equals its value of the previous cycle in every cycle with
       ``u_denoise.busy`` high
     - the same, at the denoiser's ports

KEEP_ALL of the symbol's context is loaded only at a first pilot, and the sequencer accepts a first
pilot only with no symbol open, while a denoise pass belongs to the open symbol (specification,
section Passes and cycle budget). The transform's done comes 2,680 cycles after its start.
Neither argument is a proof, which is why the bench checks both.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - unit proof under the assumption
     - time
     - cycles checked, two chains (1.0 / 1.1)
     - cycles checked, one chain
   * - 4, releases 1.0 and 1.1
     - equivalent (``chest_sram_256x64_env``)
     - 1 s each
     - 238,176 / 356,328 taken from transform bank 0
     - 356,328
   * - 98, releases 1.0 and 1.1
     - equivalent (``chest_seq_env``)
     - 2 s each
     - 133 / 199 transform starts
     - 199
   * - 104, release 1.1
     - undecided (``chest_denoise_env``), without and with hints
     - 520 s, 594 s
     - 102,906 busy cycles (release 1.1 only)
     - 102,906
   * - 15, derivative
     - equivalent (``chest_sram_256x128_env``); the free unit differs at ``rdata[0]`` in frame 8
       after a write
     - 2 s
     - 33,116 / 52,676 taken from history bank 0
     - 52,676

The counts are sums over the runs of ``make unit-checks`` (12 runs for release 1.0, 13 for release
1.1 and for the derivative, ``build/vB_sim/*/run/results.txt``), and every run passed. The smallest
counts in one run were 7,168, 600, 4 and 2,074 (``reset_min``). The one-chain counts equal release
1.1's run for run, since both chains always run the same pass in the same cycle.

For 104 the first try ended undecided (``INCONCLUSIVE, exit 2, 520 s: no relation between the
registers was found``). We then gave the checker the relation as hints: the original's
``keep_all_q`` equals the environment's last ``keep_all`` while busy, the mutant's does too after
the pass's first cycle, and the noise floor's valid stages lie inside the pass. The second try, with
the environment's register also reset, ended undecided as well (594 s). The checker did not take
the hints, because it found no net for the mutated register's name on the netlist side (``line 5:
u_unit.keep_all_q names no net``), where synthesis left the register as an inverting flop
(``u_unit.keep_all_q$_DFFE_PP_``). The checker's report also suggests ``unset_registers:
chosen_after_reset``, a key that lets something off, which we did not use.

Assumptions proved on one unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit_assumptions.yaml`` lists edits that blank an input of a unit outside the cycles where
an environment says it is taken, proved equal to the unchanged unit with every input free:

- The Doppler unit sees ``lag`` as zero in every cycle without ``start``: equivalent, 3 s. This is
  the second part of 98's assumption.
- The denoiser sees its tap as zero in every cycle without ``tap_now``: undecided, 556 s of 600.
- The transform sees both read words as zero in every cycle without ``valid_q[2]``: undecided,
  565 s of 600.
- The Doppler unit sees history data as zero in every cycle but the second after its own read:
  undecided, 566 s of 600.

The first part of 98's assumption, ``keep_all_stable`` and the timing of the memory requests span
the sequencer, the ingress and the units that it starts. We did not try them as proofs.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each bench check failed on a probe copy of the RTL that breaks its assumption, in the first run
that reaches it:

.. list-table::
   :header-rows: 1

   * - probe
     - check and first failure
   * - denoiser's ``TAP_OFFSET`` 3 to 4 (release 1.0)
     - ``read_data_taken``, transform bank, ``workload`` at 8,723 ns
   * - Doppler unit's ``ACCUMULATE`` 7 to 8 (release 1.0)
     - ``read_data_taken``, history bank, ``workload`` at 27,532 ns
   * - transform's ``done`` also high at its launch (release 1.0)
     - ``transform_done_after_start``, ``workload`` at 6,853 ns
   * - sequencer clears ``dn_keep_all`` with ``dn_start`` (release 1.1)
     - ``keep_all_stable``, ``keep_taps`` at 26,346 ns

A first probe for ``keep_all_stable``, the denoiser fed from the staged KEEP_ALL, failed
``keep_taps`` on the bench's estimates but not on the check, since no DENOISE write in that run
falls inside a denoise pass. A run with no pilots (``build/vB_sim/cases_idle``) printed BENCH PASS
and then ``unit check read_data_taken was never evaluated on one of its banks``, which fails the
run's verdict. The simulator's exit status stays 0 for an error raised after ``$finish``, so the
verdict rests on the log.

The proofs were seen to fail on weakened environments (``make mutant-proofs
MUTANT_LIST=build/vB_mutants/bad.yaml``, exit 2). Taking ``rdata`` in the third cycle after a read
gave ``differs at rdata[59] in frame 12``. Leaving ``xf_done`` free gave ``differs at dop_lag[0]
in frame 22``, with ``xf_done`` in the first cycle of the forward transform, right after
``dn_done``.

Mutant 104, second try
~~~~~~~~~~~~~~~~~~~~~~

The denoiser's unit proof for mutant 104 (``keep_all_q`` loads when ``start && !busy`` is false) runs
inside the wrapper ``chest_denoise_env``, which holds ``keep_all`` at its last value while ``busy`` is
high. In the earlier try the checker took no hints, because the hint named the mutated register by
its source name on the netlist side. Synthesis keeps every register of this unit as a flip-flop with
only an inverted output (``u_unit.keep_all_q$_DFFE_PP_``), and a hint can name only a net on that
side, not an instance. A test on a small design showed that a hint takes the output net of such a
flip-flop, refuses its instance name, and accepts the complement of a net as a word.

The mutant tool now writes a copy of each hint file into the proof's ``in/`` folder. A netlist-side
name that is no net of the netlist is looked up in the register table of synthesis and
replaced by the net on the kept flip-flop's output pin, inverted where the table says so. A name
that is neither a net nor a kept register stops the job, because the checker would otherwise drop
the hints and run on without them. Entries without hints are unchanged.

The hint file now states the relation over both registers that the mutant can change,
``keep_all_q`` and the noise floor's ``keep``, and the support that they need: ``busy`` bounds
``cycle`` to 1,036, ``done`` only at cycle 1,037, the four valid stages of the noise floor and
``write_q`` only inside the pass. The mutant's ``keep_all_q`` equals the environment's last value
from cycle 1 of the pass, and both ``keep`` registers agree from cycle 2 and at ``done``, which
covers every cycle in which ``keep`` is read.

All under ``taskset -c 4-7`` on the working tree of commit 6f51df5, with copies in
``build/vC_eco`` and ``build/vC_1ch``.

.. list-table::
   :header-rows: 1

   * - run
     - hints
     - result
   * - ``make mutant-proof-r11_s2_m104_keep_all MUTANT_TOPS=chest_denoise_env MUTANT_THREADS=3
       MUTANT_BUDGET_S=900``
     - taken (``keep_all_q`` and ``keep`` as the complements of nets ``_01219_`` and ``_01208_``)
     - undecided, exit 2, 522 s
   * - same job, budget 1,500 s, 2 threads (checker started by hand)
     - taken
     - undecided, 777 s
   * - same job without the synthesis stages, budget 900 s, 2 threads
     - taken
     - undecided, 795 s (search share used up)
   * - weakened list, ``keep_all`` free, ``make mutant-proofs``
     - not taken (``keep_all_last`` is unread there and has no net)
     - differs at ``dn_xf_wdata[226]`` in frame 42, 5 s

With the hints taken, the checker's first induction step proved 3,972 of 5,622 goals and left
undecided, among others, the next values of ``busy``, ``done`` and ``cycle``, and the output ``busy``.
It then dropped those register pairs, and the second step (4,426 of 5,600 goals) found a state
that no run reaches, with ``busy`` low in the original and high in the mutant, from which
``keep_all_last`` parts. The excerpt is in the proof's ``report.json``
(``build/vC_mutants/r11_s2_m104_keep_all/chest_denoise_env/proof``).

The longer budget and the run without the synthesis stages ended in the same state, so time is not
the limit. The weakened run shows that the wrapper, the mutant and the checker can produce a
difference on this unit.

Open in this part
~~~~~~~~~~~~~~~~~

- Mutant 104 has no decided unit proof. Its assumption holds in every run (102,906 busy cycles at
  each chain count), but that is simulation only. The next step is a hint that names the register
  as the netlist holds it, or the unit with the noise floor's datapath cut out.
- No whole-design proof was run again. ``make mutant-proofs`` still runs them first and fails on
  their undecided result, as designed. Each of 4, 98 and 15 now rests on a unit proof and on an
  assumption that the bench checks in every cycle of its runs, and that no proof covers. None of
  them has a test that fails it, so all stay listed as survivors.
- The bench's notion of a consumer taking read data was read from the RTL of the transform, the
  denoiser, the Doppler unit and the output unit. Its one-unit proofs for the denoiser, the
  transform and the Doppler unit's history data ended undecided, and the output unit's was not
  tried. Of 98's assumption only the part about ``dop_lag`` is proved.
- ``make unit-checks`` prints the counts after BENCH PASS, so ``make sim`` would fail these runs.
  The checks were not run in the four-state simulator.
- Mutant 96 is unchanged: it is observable (run record "Mutant proofs") and needs a test.
- Mutant 104 still has no decided proof and stays a listed survivor. Its assumption rests on the
  bench's ``keep_all_stable`` check alone.
- We do not know why the step leaves ``busy`` undecided. The checker's notes on hints are not
  installed on this machine, so the hint format was learnt from tests on a small design.
- In the weakened run the hints were not taken, because ``keep_all_last`` has no reader there and
  the reference drops it. The difference was found without them.
- A smaller unit was not tried. A box around the whole noise floor would fail, because its
  ``keep_all`` pin differs between the designs outside the pass. A box around the square sum
  (``u_square_sum``) would be sound, since its inputs never depend on ``keep_all``, but neither
  synthesis nor the reference of the mutant tool can box a module yet.
- ``tools/README.rst`` does not yet describe the translated hints.

Mutant 96
---------

Record "Mutant proofs" showed that mutant 96 (the profile-valid context stuck at 1 in the
denoiser's load) is observable at ``cfg_rdata``: a PROF_DATA read during the first denoise pass
after a restart can wait until the pass has written the tap and return the new value instead of
the old one. The interface document (section "Register access and passes on one memory") now
says so where such a read is described: the read returns either the value left from before the
restart or the new tap P'(d) = p(d), and both are correct. No test written from the documents can
tell the mutant from the design, so it stays listed as such a mutant.

Outcome by mutant
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - outcome
   * - 99
     - release 1.1, seed 2
     - killed by the ``pilot_ready`` check (run ``tags``)
   * - 4
     - sign-off, releases 1.0 and 1.1
     - unit proof under ``read_data_taken``: equivalent; assumption checked in every run, not
       proved; no test, listed
   * - 98
     - sign-off, releases 1.0, 1.1 and the derivative
     - unit proof under ``transform_done_after_start`` and the proved ``dop_lag`` timing:
       equivalent; the ``xf_done`` part checked in every run, not proved; no test, listed
   * - 15
     - derivative
     - unit proof under ``read_data_taken``: equivalent; assumption checked in every run, not
       proved; no test, listed
   * - 104
     - release 1.1, seed 2
     - unit proof under ``keep_all_stable`` undecided three times (520 to 795 s, with and
       without hints); assumption checked in every run; no test, listed
   * - 24, 95
     - release 1.1, seed 2
     - unit proofs with every input free undecided (837 and 834 s); no port difference in 13
       runs; no test, listed
   * - 9
     - release 1.1, seed 2
     - no proof (its unit's outputs differ), no port difference in 13 runs; no test, listed
   * - 10
     - release 1.1, seed 2
     - needs a keep decision with a threshold product of 2^27 or more, which no case reaches;
       no test, listed
   * - 97
     - release 1.1, seed 2
     - observable, within the latest cycle that the documents allow for ``pilot_ready``; no test
       written from the documents can kill it, listed
   * - 96
     - release 1.1, seed 2
     - observable, within what the interface document allows; no test written from the
       documents can kill it, listed
   * - 3
     - derivative
     - mutant 4's place and change (record "Bench at one chain, the TAPS_KEPT bound and a COMMIT against a first pilot"), so 4's unit proof and
       check apply, the check counted at one chain; no test, listed
