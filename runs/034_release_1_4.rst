034 Release 1.4: the one-chain derivative from a clean checkout
================================================================

Release 1.4 is commit 13b43f7. A clean clone of commit 7ba09ad beside the locked files, with
an empty build folder, ran ``make signoff``. The run was started on cores 0 to 7 at 8 threads
and widened to cores 0 to 14 after the CI run beside it had ended; the thread counts stayed at
8, so the layouts do not depend on it.

``make signoff`` built and signed off release 1.0, release 1.1's ECO on its final database,
the grade at release 1.3 and the derivative, each with its own checks and hand-off checks. Its
last step, ``make unit-checks-all``, then failed every run of release 1.0 and the run ended
with status 2 after 10,565 s. The cause was the unit checks' own verdict: it failed any run
whose log says "not compiled", and release 1.0's bench prints ``UNIT CHECK keep_all_stable:
not compiled, this release has no KEEP_ALL``, as it must. The verdict now fails only on the
whole file left out (``UNIT CHECK all: not compiled``), and releases 1.1 and the derivative,
which have the check, fail on any check left out (commits 613f6f0 and 13b43f7). A run of
release 1.1 without the KEEP_ALL define was seen to fail. The same clone, updated to commit
13b43f7, ran ``make unit-checks-all`` (12, 13 and 13 runs passed, 79 s) and then ``signoff run
signoff/chest_1ch.toml --release``. The commits after 7ba09ad change only the unit checks'
verdict and the order of CI's targets, none of the inputs of a layout or a sign-off run. A whole
``make signoff`` from a clean clone of 13b43f7 was not run.

Sign-off
--------

::

   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS chest_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS chest_1600: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS chest_1ch: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/chest_1ch.toml --release (commit 13b43f7, 686 s):
   SIGNOFF PASS chest_1ch: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, hold
     - power at TT
     - bench, coverage, mutants
   * - ``chest`` (release 1.0)
     - +39.8 ps, +11.7 ps
     - 121.79 mW
     - 15 of 15, 99.5% / 98.5%, 29 of 30 / 19 of 20
   * - ``chest_eco`` (release 1.1)
     - +38.9 ps, +11.7 ps
     - 121.84 mW
     - 16 of 16, 99.5% / 98.5%, 29 of 30 / 19 of 20
   * - ``chest_1600`` (release 1.3)
     - +19.9 ps, +11.7 ps at 0.625 ns
     - 137.91 mW
     - 16 of 16, 99.5% / 98.5%, 29 of 30 / 19 of 20
   * - ``chest_1ch`` (release 1.4)
     - +18.8 ps, +11.8 ps
     - 70.02 mW
     - 16 of 16, 99.5% / 98.5%, 28 of 30 / 19 of 20

Every figure of the three releases equals its release record's, and the derivative's equal
record 031's; its goals check read ``die_area_um2`` 25194 (at most 25195) from the locked
limits, and its rebuilt check passed 11 of 11. The bench of record 033 (the
``cfg_ack`` bound, the ``pilot_ready`` rules and the include of the unit checks) changed no
figure of any configuration: the same tests pass, coverage and the mutant counts are the same,
and ``rs_latency_cycles`` is 12,358 in all four.

Own checks and hand-off
-----------------------

Every own check passed on all four layouts, the clock check now per corner and mode (the
figures are the same in both modes on every layout). The hand-off checks passed on all four:

.. list-table::
   :header-rows: 1

   * - configuration
     - views check
     - constraints against sign-off, largest difference
   * - ``chest``
     - pass, pin order of section "Pin order"
     - 13.03 ps (tolerance 14.18 ps)
   * - ``chest_eco``
     - pass
     - 12.89 ps
   * - ``chest_1600``
     - pass
     - 0.04 ps (tolerance 12.5 ps)
   * - ``chest_1ch``
     - pass, pin order of section "Pin order of the one-chain derivative"
     - 0.04 ps (tolerance 14.18 ps)

The derivative's leakage report gave 56.99 uW of LVT and 8.62 uW of SLVT leakage at TT and
611.6 uW at SS, as in record 031. The hold-gap check held each class to its allowance on
every layout (releases 1.0 and 1.1: 2.5 ps for both classes; the grade and the derivative:
2.5 ps internal, 8.0 ps for port inputs).

Layouts
-------

Every stage DEF of the clean build equals the working build's byte for byte: release 1.0's
``2_floorplan`` to ``7_eco``, release 1.1's ``8_function_eco``, the grade's ``2_floorplan`` to
``8_recover`` and the derivative's ``2_floorplan`` to ``8_recover``. Record 030 had found the
working builds of releases 1.0, 1.1 and 1.3 equal to their released layouts, and record 031
the derivative's equal to the layout of commit 41f91cf. Release 1.2 was rebuilt from a clean
clone of its commit c5124e6 (``make grade-gds``, 143 s on 4 cores): every stage DEF from
``2_floorplan`` to ``7_eco`` equals release 1.2's build byte for byte. Its GDS differs only in
the date stamps that the GDS writer puts in each structure's header (1,680 bytes of 126 MB,
same length).

CI
--

The first CI of commit 7ba09ad (``.ci/run`` in a clean clone with an empty HOME, on cores 8 to
14 beside this run) failed after 1,382 s: the derivative's views check ran before the step that
builds the final GDS, and make had no rule for it. The rebuilt check, which builds the GDS and
the views, now runs first (commit a5dbb4f), and the same clone then passed (1,373 s, with its
layouts already built). A CI of commit 13b43f7 in a clean clone with an empty HOME and an
empty build folder passed in 1,877 s (31 minutes); its first 12 minutes ran on cores 8 to 14
beside the release run, the rest on all 15 cores.

What was not run
----------------

- ``make mutant-proofs`` was not run on this commit; its whole-design proofs end undecided, as
  record 028 shows, and the unit proofs ran in record 033.
- The views were not read into a top level with four instances.
