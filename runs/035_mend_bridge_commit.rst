035 Mend of the register bridge and the settings copy
=====================================================

Three defects were found in the RTL that every handed-off configuration carried from release 1.1
on (the two-chain block, the grade and the derivative). We mended them in one RTL patch,
``eco/rtl_mend.patch``, which applies after release 1.1's patch, so ``make eco-src``,
``make grade-src`` and ``make 1ch-src`` all carry it. Release 1.0's sources in ``rtl/`` are
unchanged and still carry the defects.

The runs below are on the working tree of commits 4d1888d (bench) and 07e7e61 (RTL), with the
unmended copy written by ``make eco-src`` before the mend and the mended one after it, each also
at one chain with the derivative's patch. Verilator ran with the flags of ``tools/sim.mk``; the
four-state runs used the simulator's command of ``make sim-4state``.

Defects and causes
------------------

- A register request captured during a core reset was performed twice. The bridge raised the
  request level in CFG_ARM without looking at the core-up flag. When the core left its reset
  before the bridge's next ``cfg_clk`` edge, the core took the level, while the bridge, still
  seeing the flag low, dropped it and launched the access again. A WIEN_HI write stored at
  words 0 and 1 and left WIEN_ADDR at 2.
- The core-up flag falls asynchronously to ``cfg_clk``, and in CFG_WAIT the raw flag fed the
  state (three flops), ``request_level``, ``ack_q`` and ``cfg_rdata`` at one edge. A fall inside
  an edge's window could leave CFG_RETRY with the request level high, which hangs the port, or
  raise the ack and then perform the access again. CFG_RETRY never cleared the request level.
- A COMMIT copy at the edge that takes a first pilot gave that symbol half an update: the
  ingress seeds the Gold generator from the active AREA_ID and the sequencer forms its gap flag
  with the active GAP_LIMIT at that edge, while the sequencer takes the rest of the set one edge
  later. The symbol was scrambled with the old area ID and kept the new DENOISE and DOPPLER
  settings, and recorded the new area, so the next symbol did not restart.

Mend
----

- Bridge: a copy of the flag (``core_up_q``) drives the launch, retry and drop decisions, and
  ``ack_q`` alone takes the raw flag at the edge that would acknowledge. A refused ack sends the
  access from CFG_ACK to CFG_RETRY. Every other register follows these two, so no decision at an
  edge is split, and ``cfg_ack`` still never rises while ``core_rst_n`` is low. CFG_ARM raises
  the request level only while the copy is high, and CFG_RETRY clears the level itself.
- Settings copy: the register file gives the ingress and the sequencer's gap flag the values
  that stand after the edge (``area_id_next``, ``gap_limit_next``), so a symbol whose first
  pilot meets the copy takes the new set whole.

Two other mends were tried first. Holding the copy off at the edge that takes a first pilot, as
the interface document then described, put a path from the pilot ports to the active set's
clock gate: the grade's global route missed setup on it by 41.6 ps (``pilot_subcarrier[10]``
to ``u_regs.u_active_gate.u_icg``, whose clock arrives 142 ps before the registers' mean). A
bridge in which one registered copy of the flag drove every decision, the acknowledge
included, let ``cfg_ack`` rise up to one ``cfg_clk`` edge after the assertion, and the bench's
``reset_xfer`` run failed 30 times ("cfg_ack rose while core_rst_n is low"; a write
acknowledged in that edge did not stand after the reset).

Tests
-----

The bench (``eco/bench_mend.patch``, so also the grade's and the derivative's) gains two parts.
The sign-off takes twelve runs at most, so they run inside two of the existing runs rather than
as runs of their own:

- In ``reset_xfer``, after its reset parts, the launch trials: 51 core resets of 40, 60 and
  100 ns, the WIEN_HI write captured two edges before the release at 13 release phases 0.77 ns
  apart, four more captured three edges before, and 23 trials of both resets with the core
  released 45 to 100 ns after the configuration side. Each reads back WIEN_ADDR, word 0 and
  word 1, which holds a marker. The check of the relaunch after a core reset now wants
  ``cfg_ack`` no earlier than the eighth ``cfg_clk`` edge (before: the seventh), as the
  specification now gives.
- In ``keep_taps``, before its COMMIT search, the COMMIT-edge trials: a COMMIT that changes
  AREA_ID, DENOISE.KEEP_ALL and THRESH and DOPPLER.DEFAULT_CLASS, raced against a first pilot
  at edges 12 to 23 after the edge that captures the request, and after an abandonment
  (subcarrier 2047) at a + 1, a + 2 and a + 3. Each symbol's first sweep must equal the
  design's own sweep with the whole old set or the whole new set, switching once. The
  reference sweeps come from the design run after a core reset with each set committed, and
  are checked to differ pairwise (TAPS_KEPT 36 against 1,024 at two chains, 68 against 1,024
  at one chain); they are not checked against the model here. A core reset cuts the last
  trial's later sweeps before estimates are checked against the case files again.

The split sample of the core-up flag needs a bench of the bridge alone, ``tb/chest_bridge_tb.sv``
(``make bridge-test``, and ``make bridge-test-4state`` in the four-state simulator): 128 copies
of the bridge get one stimulus, half take the core reset 0.2 ps after a ``cfg_clk`` edge E and
half 0.2 ps before it, and right after E each copy takes a chosen set of the state bits,
``request_level``, ``ack_q`` and ``cfg_rdata`` from the other kind. A second sweep splits one
edge later, as if the flag's copy settled late. It covers 660 points (reset lengths, release
and ``core_clk`` phases, E from one to five edges after the capture, register-file latency 1 or
14 cycles) and wants ``cfg_ack`` within 12 edges of the release, no acknowledged access
performed again, an unacknowledged one performed exactly once, no ack while the reset is low
and read data from the latest performance.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1, two chains
     - mended, two chains
     - mended, one chain
   * - ``reset_xfer``
     - FAIL: ``cfg_ack`` at the seventh edge; WIEN_HI stored twice in 11, 10 and 11 of 17 core
       resets of 40, 60 and 100 ns and in 5 of 23 with both resets (core released 50 to 60 ns
       after the configuration side)
     - PASS, no double store; ``cfg_ack`` 8 edges after a core reset, 6 in scan mode
     - PASS
   * - ``keep_taps``
     - FAIL: half update at edge 19 and at a + 2 ("matches neither the old nor the new set, but
       the new set with the old AREA_ID")
     - PASS: old at edges 12 to 18, new from 19; a + 1 old, a + 2 and a + 3 new
     - PASS, the same edges
   * - ``bridge_split``
     - FAIL in both simulators: 190 of 660 points (hangs in CFG_RETRY with the request level
       high, an acknowledged read performed again, stale read data); with a 40 ns reset and the
       split in CFG_WAIT before done, 6 of 10 release phases hang
     - PASS in both simulators, latest ack 8 edges after the release (bound 12)
     - (same bridge)

Probes of the bridge bench: the mended bridge without the clear in CFG_RETRY fails the late
split (34 points); with the raw flag in CFG_WAIT it fails every split at the done edge (120
points); the bridge in which one registered copy drove the acknowledge as well fails 132 points
(``cfg_ack`` one edge after the assertion). On the final mend every bench run passed at two
chains (12 runs and ``reset_min`` from random contents) and at one chain, and the two changed
runs and the bridge bench passed in the four-state simulator. The two parts add about 4 s to
the bench's runs at two chains; the bridge bench takes about 10 s in Verilator.

Weaknesses of the new tests, as their authors reported them: asynchronous edges are kept at least
50 ps from both clocks, so neither run models a setup window; with the capture three edges
before the release release 1.1 stored once, and with both resets it stored twice only with the
core released 50 to 62.5 ns after the configuration side; only the first sweep is compared,
since every estimate of it depends on the scrambling, the mask and the class; and every trial
starts from a restart (depth 0, default class).

The bridge bench takes the fall of the flag differently only in the state bits,
``request_level``, ``ack_q`` and ``cfg_rdata`` (the last as one word); other registers, the
copy of the flag among them, are all old or all new. It splits ``cfg_state`` bit by bit in
the RTL's binary encoding, never combines a late split with a split at E, and runs the late
split only at 40 ns. It does not simulate the flag's rise, the done and request synchronizers,
a configuration reset, both resets together or scan mode. Its register file counts a
performance at the request pulse, and the access under test is always a read.
