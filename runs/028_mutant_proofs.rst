028 Mutant proofs
=================

Four mutants survive the sign-off's draws and were open: 4 and 98 of the sign-off draw on
releases 1.0 and 1.1, argued unobservable in record "Mutants, third draw", and 104 and 96 of
the second draw (seed 2) on release 1.1, of which record "Release 1.1: functional ECO on the
release layout" argued 104 unreachable and did not look into 96. We tried to settle each one
with the equivalence checker instead of a test: a proof that the mutated design equals the
release's RTL from the reset, or a difference that a test can follow. The new target is
``make mutant-proofs`` (the Tools document, section "Mutant proofs").

Runs: the draws on commit 16391d3 (the release 1.1 copy from ``make eco-src`` at that
commit), on three cores: ``signoff run CONFIG --only mutants`` for ``signoff/chest.toml``,
``signoff/chest_eco.toml`` and ``signoff/chest_eco.toml --seed 2``, each with its own
``--out``. Then ``make mutant-proofs`` twice, first on 16391d3 and again with the target's
final scripts on commit 1054aa4, whose RTL of both releases equals 16391d3's; the same target
on a list with one observable mutant; and side-by-side simulations of each mutated copy with
the release RTL under the bench's runs, in a scratch folder that is not part of the project.
The bench changed after the draws (commit 378f028). The three draws ran again on commit
f70c184 with the changed bench and left the same survivors with the same counts.

The mutants
-----------

The draws gave the numbers of the records. Both releases' sign-off draws left 4 and 98
(29 of 30 caught over all modules, 19 of 20 in control). The second draw met its bars with
27 of 30 and 15 of 20 and left eight survivors: 104 and 96, and 9, 10, 24, 95, 97 and 99,
which no record had listed and which this record does not treat.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - place
     - change
   * - 4
     - sign-off, releases 1.0 and 1.1
     - ``chest_sram_256x64.sv:26``, instance ``gen_chain[0].u_xf_ram_0``
     - bit 59 of ``rdata`` inverted on the hold input of ``if (read_pending) rdata <=
       macro_rdata;``, so the bit toggles in every cycle without a read result
   * - 98
     - sign-off, releases 1.0 (line 253) and 1.1 (line 257)
     - ``chest_seq.sv``, ``u_seq.dop_lag``
     - the match of ``if (xf_done)`` inverted for ``dop_lag`` alone: it loads in every
       forward-pass cycle without ``xf_done`` and holds in the cycle with it
   * - 104
     - seed 2, release 1.1
     - ``chest_denoise.sv:81``, ``u_denoise.keep_all_q``
     - the condition ``start && !busy`` inverted: the register loads in every gated cycle
       but the pass's first and holds in that one
   * - 96
     - seed 2, release 1.1
     - ``chest_denoise.sv:81``, ``u_denoise.prof_valid_q``
     - ``u_seq.context_prof_valid`` stuck at 1 in this load, so every pass reads the
       profile, also after a restart

``tests/mutants.yaml`` holds each as exact edits to a copy of its release's sources. Mutant 4
acts in one instance of a module that five instances share, so the copy gives the module a
parameter that only ``gen_chain[0].u_xf_ram_0`` sets.

Method
------

The copy is synthesized with the release's script and settings and proved against the
unmutated RTL in the checker's reset mode: both designs start from both resets held low for
four cycles and must agree at every output in every cycle for every input sequence, with the
SRAMs compared at their pins and ``scan_en`` held at 0. Only a pass counts. Each mutant is
also proved on the unit that holds it (the SRAM wrapper, the sequencer, the denoiser), where
every input is free. Before the mutants, the release 1.0 netlist itself went through the same
job and passed in 18 s.

Results
-------

The second run of ``make mutant-proofs`` failed (exit 2) after 91 min::

   FAIL r10_m4_xf_ram_hold chest: INCONCLUSIVE, exit 2, 867 s: no answer within the budget: the search for a relation used up its share at 865 s; no relation between the registers was found
   FAIL r10_m4_xf_ram_hold chest_sram_256x64: differs at rdata[59] in frame 8, 1 s
   FAIL r10_m98_dop_lag chest: INCONCLUSIVE, exit 2, 902 s: ...
   FAIL r10_m98_dop_lag chest_seq: differs at dop_lag[0] in frame 22, 2 s
   FAIL r11_m4_xf_ram_hold chest: INCONCLUSIVE, exit 2, 884 s: ...
   FAIL r11_m4_xf_ram_hold chest_sram_256x64: differs at rdata[59] in frame 8, 1 s
   FAIL r11_m98_dop_lag chest: INCONCLUSIVE, exit 2, 889 s: ...
   FAIL r11_m98_dop_lag chest_seq: differs at dop_lag[0] in frame 22, 2 s
   FAIL r11_s2_m104_keep_all chest: INCONCLUSIVE, exit 2, 894 s: ...
   FAIL r11_s2_m104_keep_all chest_denoise: differs at dn_xf_wdata[226] in frame 42, 6 s
   FAIL r11_s2_m96_prof_valid chest: INCONCLUSIVE, exit 2, 886 s: ...
   FAIL r11_s2_m96_prof_valid chest_denoise: differs at dn_prof_ce in frame 18, 6 s

The first run (94 min) gave the same verdicts, with whole-design proofs of 893 s to 945 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - whole design
     - unit
     - ports, by simulation
   * - 4, release 1.0 and 1.1
     - undecided, 867 s and 884 s
     - differs (SRAM wrapper)
     - no difference in the 11 runs (release 1.0)
   * - 98, release 1.0 and 1.1
     - undecided, 902 s and 889 s
     - differs (sequencer)
     - no difference in the 11 runs (release 1.0)
   * - 104
     - undecided, 894 s
     - differs (denoiser)
     - no difference in the 12 runs
   * - 96
     - undecided, 886 s
     - differs (denoiser)
     - differs in a directed run (below)

No mutant is proved. The unit differences were to be expected: for 4 and 98 the unit's output
is the mutated register itself, and for 104 and 96 the unit's inputs are free. They show what
a unit's inputs must do, not what the ports do, and each witness is a few cycles from the
reset (two frames a cycle):

- 4: a read, then any cycle without a read result, after which bit 59 differs. The wrapper's
  output is the mutated register itself.
- 98: a first pilot, ``complete``, ``xf_done`` and ``dn_done`` a few cycles apart, then one
  forward-pass cycle without ``xf_done``. ``dop_lag`` is an output of the sequencer, so this
  is the mutant itself. At the top ``xf_done`` comes about 2,630 cycles after the start.
- 104: ``keep_all`` changing while a pass runs, which changes the mask of pair B's writes
  (``dn_xf_wdata``). At the top that input is ``u_seq.dn_keep_all``, which changes only at a
  first pilot, and a first pilot cannot arrive while a denoise pass runs.
- 96: a pass started with ``prof_valid`` low, after which the mutant reads ``prof_ram`` in
  cycle 4 of the pass, where the release only writes.

Why the whole-design proofs end undecided
-----------------------------------------

In each case the search gave up without a relation between the two designs' registers. The
changed register differs in reachable states, and as we read the RTL the difference is masked
only by invariants of other units, or, for 96, not masked at all (below). For 98 we wrote the
relation out and gave it to the checker as hints:

- the mutant's ``dop_lag`` equals the lag of the front symbol's context in every forward-pass
  cycle after the first, and equals the release's in every other cycle,
- the transform is idle, with ``done_q`` low, whenever the sequencer is outside its two
  transform states or in their first cycle,
- the transform's ``done_q`` is never high beside ``final_write_q``, nor ``final_write_q``
  beside ``last_q``,
- no first pilot arrives outside the empty and ingress states,
- the ingress accepts nothing from a symbol's last pilot until that symbol's ``complete``.

Three trials ran 16 to 20 min each and none ended. With the release's clock-gate inference
the checker's step proved 38,967 of 63,434 goals, with the inference off 47,409 of 62,796, and
with the denoiser, output unit, register file and bridge as boxes 22,677 of 31,793. Each left
goals undecided within the budget and one output false in a state that the relation allows
but no run reaches (``est_data[0]``, ``cfg_ack``, ``est_valid``), so the relation still lacks
lines outside the mutant's cone. The hints, the boxes and the synthesis without clock-gate
inference are not in the target.

Mutant 96 is observable
-----------------------

In a pass that follows a restart the release writes ``prof_ram`` in one cycle of four and the
mutant also reads it in the cycle before. A PROF_DATA read waits for a cycle that the pass
leaves free, so a read that would issue in that cycle waits two cycles, and if the pass
writes the read's word in between, it returns the new tap instead of the old one. None of
the bench's runs showed a port difference. The directed run took the release 1.1
``workload`` case, added after the first symbol's last pilot a PROF_ADDR write of 432 and 400
PROF_DATA reads without expected data, and ran the mutated copy beside the release RTL:

.. list-table::
   :header-rows: 1

   * - 
     - release
     - mutant 96
   * - read issued, cycle of the first denoise pass
     - 444
     - 446
   * - ``cfg_rdata`` after that read
     - 0x0000_0000 (tap 432 before the pass, zero from the simulation's start)
     - 0x0000_001C (tap 432 of this pass)
   * - first port difference
     - 
     - 9,063 ns, ``cfg_rdata``, until the next read

The interface document allows both (section "Register access and passes on one memory"): a
read during a denoise pass returns the tap before or after the pass updates it, the pass may
use ``prof_ram`` in two cycles of every four, and the wait stays within four cycles. A test
that follows the documents therefore cannot fail this mutant. A test that kills it has to
read PROF_DATA during the denoise pass of a symbol after a restart and expect the RTL's own
schedule: the word written in the cycle after the read request must come back as it stood
before the pass. Whether such a test is wanted is open.

Check seen to fail
------------------

The target ran once on a list with one mutant that inverts ``est_valid`` at the port. It
failed in 65 s::

   FAIL r10_bad_est_valid chest: differs at est_valid in frame 9, 47 s

A list whose edit no longer matches its file failed before synthesis with ``the text to
change is found 0 times, not once``.

Failed or unchecked
-------------------

- No whole-design proof ended, within 1,200 s each; 4, 98 and 104 stay survivors whose
  arguments rest on reading the RTL, on the invariants above and on simulation. They are not
  proofs.
- Mutant 96 is not equivalent; it has no test.
- The side-by-side simulations compare every output at every edge of both clocks from a
  start of zeros, under the bench's stimulus alone. Release 1.1's copies of 4 and 98 were not
  simulated this way.
- The proof covers the synthesis of each mutated copy. That it equals the copy's RTL rests on
  the synthesis tool's self-check.
- Survivors 9, 10, 24, 95, 97 and 99 of the seed-2 draw were not looked into.
