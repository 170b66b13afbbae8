015 Mutants, third draw
=======================

Run: ``signoff run signoff/chest.toml --only design,bench,coverage,mutants`` with the case
change below, on the RTL as last changed in commit acb9482. The draw is the one of run records
"Mutants and better tests" and "Mutants, second draw". Three survivors were left, and we went
through each against the specification and the interface document.

Profile lane bit (101)
----------------------

The denoise pass gathers four profile taps in a 128-bit register, one lane a cycle, and writes
the word back to ``prof_ram``. The mutant holds the lane select of bit 90 (tap 4k + 2, bit 26)
high, so that bit is loaded in every cycle and the stored tap takes bit 26 of tap 4k + 3. The
current pass is not affected, since the noise floor takes the new profile before the lane
register. No pass of any run had a lane-2 tap at 2^26 or above, so the mutant changed no stored
value. The typical channels give profile taps below 2^25.3 (largest 39.5 million, in
``core_reset``), and the profile window of ``regs`` read taps below 2^24.

``regs`` now ends with a symbol on a channel of two paths placed exactly on taps 10 and 15
(delays 10/30.72 us and 15/30.72 us, 0 and -1.5 dB, fixed directions, 40 dB SNR). Its tag is
not the successor of the previous one, so the block restarts and loads the profile without
averaging (specification, section Profile). After the drain the bench reads PROF_DATA for taps 8
to 15, which are all four lanes of two profile words, and STATUS must show RESTART_SUCCESSOR
alone. The generator computes the expected data from the model:

.. list-table::
   :header-rows: 1

   * - tap
     - lane
     - PROF_DATA
   * - 8, 9, 10, 11
     - 0 to 3
     - 0x001B_991C, 0x0183_F3F9, 0x05DB_9395, 0x01CB_22D1
   * - 12, 13, 14, 15
     - 0 to 3
     - 0x0037_5AF6, 0x0035_D4AA, 0x0159_BEE9, 0x0428_BFB5

Only ``tests/cases/regs`` changed when the cases were generated again. The other ten runs'
files are identical. The check was seen to fail on two hand-made mutants of a copy of the RTL,
one that clears the bit outside lane 2's cycle and one that loads it in every cycle.
Both fail ``regs`` with "read of 0x0204 gave 01db9395, expected 05db9395", and the second also
fails tap 14 (0x0559_BEE9 against 0x0159_BEE9). In the sign-off draw, mutant 101 fails ``regs``
with the same two reads.

Read-data hold of the SRAM wrapper (4)
--------------------------------------

The mutant inverts bit 59 of ``gen_chain[0].u_xf_ram_0.rdata`` on the hold path. The bit then
toggles in every cycle without a read result and is correct in the cycle after each read. Only
the transform engine and the denoise pass read pair A, and both take the read data in exactly
that cycle on a fixed schedule with no stall input. Some of their registers also load in other
cycles, but nothing loaded then is written to a memory or reaches the noise floor, because the
writes and the floor's input follow the same read schedule. The Doppler and output passes read
only pair B. We found no port behaviour in either document that depends on the held value, so
the mutant is unobservable at the ports and gets no test. The sign-off's proof cannot show this,
because it cuts the units out and leaves their read timing free.

Probes on copies of the RTL support the argument. The wrapper loaded random data in every
cycle without a read result, in one copy for pair A of both chains, in another for all four
banks and in a third for pair A and the weight memory. Every run passed on all three. With
random data on one in 64 read results of pair A and the weight memory instead, every run failed
at its first estimate.

Doppler lag register (98)
-------------------------

The mutant loads ``dop_lag`` in every cycle of the forward pass except the one with
``xf_done``. The original loads it only in that cycle. The value is the lag of the front
symbol's context, which is fixed during the pass, because the next first pilot needs
``pilot_ready`` and that waits for the front to empty. So the mutant holds the new lag for
the whole forward pass, about 2,630 cycles, where the original still holds the previous
symbol's lag. ``dop_lag`` is read only when the Doppler pass starts, in the cycle after
``xf_done``, and by the sequencer while the Doppler pass runs, and both registers agree by then.
A core reset clears both. The difference reaches no port, so this mutant is also unobservable.
The proof fails for the same reason as above, because ``xf_done`` is free in it.

A probe copy with the mutant and a shadow of the original register counted the cycles in which
they differed. In eight of the 11 runs they differed inside forward passes, for 2,632 cycles
a pass, and in no run did they differ outside a forward pass or at the start of a Doppler pass.

Results
-------

All 11 runs pass in Verilator and in the simulator (``make test``: 38 model tests, 12 runs
with the random start; ``make sim-4state``: 12 runs). Report lines::

    PASS  design       14 of 14 items passed, 34 s
    PASS  bench        15 of 15 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 339 s
    lines: 99.519 % (at least 90), 1654 of 1662 covered
    branches: 98.485 % (at least 90), 780 of 792 covered
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - mutant
     - before (record "Mutants, second draw")
     - after
   * - 4, SRAM wrapper read-data hold
     - survived
     - survived, unobservable at the ports
   * - 98, Doppler lag register in the forward pass
     - survived
     - survived, unobservable at the ports
   * - 101, profile lane 2 bit 26
     - survived
     - caught by ``regs``
   * - draw over all modules
     - 29 of 30
     - 29 of 30
   * - control draw
     - 18 of 20
     - 19 of 20

The ``regs`` run grows from 71 us to 81 us of simulated time. The bench's simulation time in
the sign-off was 9.3 s.

Not checked: the profile read-back covers two words, and no tap read back reaches bit 27 (the
largest is 0x05DB_9395), so a lane error in bits 27 to 31 would still pass. Mutants 4 and 98
stay as survivors. The arguments above rest on reading the RTL and on the two probes, which ran
only the bench's own stimulus. They are not proofs. The probes were copies under the build
folder and are not part of the project.
