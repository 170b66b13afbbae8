009 Mutants, second draw
========================

Run: ``signoff run signoff/chest.toml --only mutants`` with the bench changes below and the
padded threshold table in the register file. The draw is the same as in run record "Mutants
and better tests". Only the line of mutant 26 moved, by two with the table.

Two survivors of that record were listed as weaknesses of the tests, not of the design:

- Mutant 17, the register bridge's capture term stuck at 1, reloads ``cfg_addr`` at every
  ``cfg_clk`` edge while the done level is low. No run changed the request inputs while
  ``cfg_req`` was high, since the protocol holds them, so the reloaded value was always the
  captured one.
- Mutant 19, the A1 pin of the core-up flag's bypass stuck at 1, lets the flag follow
  ``core_rst_n`` in function mode too. An access held across a core reset is then launched
  two ``cfg_clk`` edges early. No run measured when that access completes.

The interface document now states that the capture edge is the only edge at which the block
reads ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and that inputs changed after it do not
alter the access, also when a core reset makes the block perform it again. The
specification, section Resets, now gives the core-up flag's timing: ``cfg_ack`` of an access
held across a core reset rises no earlier than the seventh ``cfg_clk`` edge after the release
in function mode, and exactly two edges sooner in scan mode.

The bench tests both rules, with no new run and no new case files:

- ``regs`` begins with three accesses whose inputs move 1 ns after the capture edge: a write
  of AREA_ID that turns into a write of GAP_LIMIT, a read of ID that turns into a write of
  AREA_ID, and the first again with a core reset of 40 ns that makes the bridge repeat it.
  Read-backs check that AREA_ID holds the captured data and GAP_LIMIT its reset value, and
  the read must return ID.
- ``reset_xfer`` ends with a write of AREA_ID held across a core reset that is released 3 ns
  after a ``cfg_clk`` edge, once in function mode and once with ``scan_mode`` high. It counts
  the edges from the release to ``cfg_ack`` (7 and 5).

Each check was seen to fail on a hand-made mutant of a copy of the RTL: the capture term
stuck at 1 for ``held_addr`` (mutant 17) and for ``held_wdata`` fail ``regs``, and the bypass
pin stuck at 1 (mutant 19) fails ``reset_xfer`` with "cfg_ack 5 cfg_clk edges after a core
reset, expected 7 or more". All 12 runs pass in Verilator and in the simulator
(``make test``, ``make sim-4state``), and sign-off's design and bench groups pass.

Report lines::

    PASS  mutants      2 of 2 items passed, 271 s
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - mutant
     - before (record "Mutants and better tests")
     - after
   * - 17, bridge capture of ``cfg_addr``
     - survived
     - caught by ``regs``
   * - 19, core-up bypass in function mode
     - survived
     - caught by ``reset_xfer``
   * - draw over all modules
     - 27 of 30
     - 29 of 30
   * - control draw
     - 18 of 20
     - 18 of 20

The other survivors are unchanged and stay listed as weaknesses, for the reasons given in run
record "Mutants and better tests": the SRAM wrapper's read-data hold path (mutant 4), the
sequencer's Doppler lag register loading during the forward pass (98) and one lane bit of the
profile collection register (101). Mutant 8 was again proved equivalent.

Not checked: the inputs move at one point only, 1 ns after the capture edge, and stay moved.
The bench waits four edges after ``cfg_ack`` falls before each of these requests, so the
rule that the block is idle from the second edge after that fall was read from a trace of
the bridge's state and is not tested at its boundary. The core-up timing is measured at one
release phase, and scan mode is tested only for this one access, with ``scan_mode`` changed
while the port is idle. Coverage was not rerun.
