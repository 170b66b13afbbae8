037 CI of release 1.5, the hold-gap paths and a whole make signoff
===================================================================

Three things after release 1.5's sign-offs (run record 036): the landing CI run failed on a
race between its layout jobs, the hold-gap check's failing paths were read term by term, and
``make signoff`` ran whole from a clean clone. None changes a source, a layout or a view of
release 1.5.

CI race between the layout jobs
-------------------------------

CI of commit 1ed203e ran in a clean clone and failed after 2,358 s in the grade's job::

   patch: **** Can't rename file tests/cases/keep_taps/expect.hex.omJzmqv to
          tests/cases/keep_taps/expect.hex : No such file or directory
   eco/cases.patch does not apply
   mv: cannot stat 'build/eco/stamps/src.new': No such file or directory
   CI: failed: grade

The block's, the grade's and the derivative's layout jobs run side by side, and each
evaluates the stamp of release 1.1's source copy (``build/eco/stamps/src``), which all three
read. The stamp's recipe wrote its candidate under one fixed name, so one job could read
another's half-written candidate, take the inputs as changed, and copy and patch the
sources again while another job did the same in the same folder. Commit 9afec09 gives each
shell a candidate of its own, and leaves Python's byte-code caches out of the files that the
source copies' stamps read (running the model writes them). With the copy up to date, two
``make eco-src`` and a ``make 1ch-src`` side by side rebuilt nothing, also with a new cache
file in ``model/``; a changed line in a copied source was still seen and the copy rebuilt.

CI (``.ci/run``) of commit 9afec09 then ran in a clean clone with an empty HOME and an empty
build folder, alone on the machine, and passed in 2,806 s (47 min): the function groups of
the release 1.0 block, the two-chain block and the derivative (4.5 to 6 minutes each), release
1.0's flow through its ECO stage with its gates, the three release 1.5 layouts side by side
with their gates, equivalence proofs and the derivative's hand-off views, and ``make test``.
No layout job rebuilt the source copy.

The hold-gap paths
------------------

``make check-hold-gap`` fails on the block and the derivative (run record 036). The paths
that it wrote (``build/chest_1410/checks/hold_gap`` and ``build/chest_1ch/checks/hold_gap``,
from the release 1.5 layouts) were read pin by pin for the worst endpoint of each; the other
SRAM pins over the allowance were not read this way. Sums in ps, sign-off against flow, from
the first clock buffer's output to the register or SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - endpoint
     - launch branch: cells / wires
     - capture branch to the SRAM: cells / wires
     - gate driving the SRAM pin
     - hold slack
   * - block, ``gen_chain[0].u_xf_ram_3.u_macro/we_in``
     - 111.4 / 22.6 against 111.0 / 22.2
     - 128.7 / 26.8 against 127.0 / 24.6
     - NAND2 37.2 against 39.7
     - 12.7 against 19.0
   * - derivative, ``gen_chain[0].u_xf_ram_0.u_macro/addr_in[5]``
     - 102.2 / 17.5 against 102.4 / 16.8
     - 95.9 / 30.0 against 94.8 / 28.7
     - NAND2 24.8 against 26.6
     - 11.3 against 15.4

Both terms give the flow more hold slack: the flow's extraction makes the long branch that
clocks the SRAM 2.4 to 3.9 ps faster than sign-off's does (wires and the buffers' loads),
against 0.5 to 0.8 ps on the launching register's branch, and makes the net into the SRAM
pin heavier, so the gate that drives it is 1.8 to 2.5 ps slower. The remedy that this
points to is a hold allowance of the flow's own for SRAM inputs, as release 1.3 gave port
inputs, which takes a new layout of both configurations; it was not tried, and the checks
stay failing as listed in the README. Sign-off's hold slack at these pins keeps the 10 ps
margin.

Whole ``make signoff`` from a clean clone
-----------------------------------------

``make signoff`` of commit 285d33c ran in a clean clone with an empty build folder, flows at
their pinned thread counts, one sign-off at a time, started at 16:40 and ended at 21:22
(4 hours 41 minutes). To save time, the grade's and the derivative's layouts and views were built in the
same clone by ``make grade-views`` and ``make 1ch-views`` while the two-chain block's
sign-off ran; ``make signoff`` then found them up to date. Results:

- Release 1.0: SIGNOFF PASS ``chest`` (30 checks), every own check and both hand-off checks
  pass.
- Two-chain block: SIGNOFF PASS ``chest_1410`` (30 checks); every own check passes but the
  hold gap (+6.3 ps at ``gen_chain[0].u_xf_ram_3.u_macro/we_in``, as in run record 036); the
  hand-off checks pass.
- Grade: SIGNOFF PASS ``chest_1600`` (30 checks), every own check and both hand-off checks
  pass.
- Derivative: SIGNOFF PASS ``chest_1ch`` (30 checks); every own check passes but the hold gap
  (+4.1 ps at ``gen_chain[0].u_xf_ram_0.u_macro/addr_in[5]``); the leakage report, the views
  check and the constraints check pass.
- The unit checks of every bench run: 12, 13 and 13 runs pass (releases 1.0 and 1.1 and the
  derivative).
- ``make signoff`` ended with ``make signoff: failed: signoff-1410 signoff-1ch``, exit 2.

Every sign-off's record check passed, so its figures equal those of ``runs/signoff.csv``, and
the sign-off reports of the block and the grade differ from those of the working build only in
the simulation run times. Every stage's DEF of release 1.0 (2_floorplan to 7_eco) and of the
three release 1.5 configurations (2_floorplan to 8_recover) is byte for byte that of the
working build of run record 036, from which release 1.5's figures and views come. ``make
unit-checks-all`` also passed on its own in a second clean clone of 285d33c (12, 13 and 13
runs, 6.5 minutes).
