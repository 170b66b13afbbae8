Runs
====

One row a run that decided something. Slack is the worst at the slow corner for setup and
the fast corner for hold. Overflow is the global router's last count of overflowing tracks,
which detailed routing then cleared; DRC is the detailed router's violation count. Area is cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 455dce4
     - synthesis
     -
     -
     -
     -
     -
     - 10,777
     - First synthesis at full size
   * - 002
     - 455dce4
     - bench
     -
     -
     -
     -
     -
     -
     - First bench runs on the integrated RTL
   * - 003
     - 455dce4, trial reset fix
     - detailed route, sign-off timing
     - +49.8
     - 0
     - +5.2
     - 1
     - 0
     - 12,730
     - Trial route and first sign-off groups
   * - 004
     - 4cabc87
     - whole sign-off
     - +33.0
     - 0
     - -1.6
     - 2
     - 0
     - 12,773
     - First whole sign-off
   * - 005
     - d3763f7
     - mutants
     -
     -
     -
     -
     -
     -
     - Mutants and better tests
   * - 006
     - 96829a6
     - whole sign-off, PASS
     - +31.3
     - 0
     - +5.6
     - 1
     - 0
     - 12,923
     - First passing whole sign-off
   * - 007
     - 96829a6
     - own checks
     -
     -
     -
     -
     -
     -
     - Own checks and the noise-floor path
   * - 008
     - 5982424
     - ``make signoff`` from a clean checkout, PASS
     - +31.3
     - 0
     - +5.6
     - 1
     - 0
     - 12,923
     - Sign-off from a clean checkout
   * - 009
     - 00d0f0f
     - mutants
     -
     -
     -
     -
     -
     -
     - Mutants, second draw
   * - 010
     - f718ef9
     - worst paths on the final layout
     - +39.8
     -
     - +11.7
     -
     -
     -
     - Worst paths and cells by unit on the signed-off layout
   * - 011
     - 8b85028
     - floorplan
     -
     -
     -
     -
     -
     -
     - Frozen outline
   * - 012
     - f718ef9
     - detailed route, ECO, sign-off layout groups
     - +39.8
     - 0
     - +11.7
     - 1
     - 0
     - 12,982
     - Hold target from the flow-to-sign-off gap
   * - 013
     - f718ef9
     - clock tree trials, detailed route
     - +39.8
     - 0
     - +11.7
     - 1
     - 0
     - 12,982
     - Clock tree for the floorplan
   * - 014
     - f718ef9 (views 0ede301)
     - whole sign-off, PASS
     - +39.8
     - 0
     - +11.7
     - 1
     - 0
     - 12,982
     - Whole sign-off of the closure
   * - 015
     - a575674
     - mutants
     -
     -
     -
     -
     -
     -
     - Mutants, third draw
   * - 016
     - a575674
     - ``make signoff`` and ``--release`` from a clean checkout, PASS
     - +39.8
     - 0
     - +11.7
     - 1
     - 0
     - 12,982
     - Release 1.0
   * - 017
     - 7e4570c
     - ECO stage on release 1.0's layout, whole ECO sign-off, own checks and views, PASS; the
       release run from a clean checkout at the end of the record
     - +38.9
     - 0
     - +11.7
     - 0
     - 0
     - 13,011
     - Release 1.1: functional ECO on the release layout
   * - 018
     - 24b209a
     - corrected recursion report on release 1.0's and 1.1's layouts
     - +77.9, +76.9 (recursion)
     -
     -
     -
     -
     -
     - Noise-floor recursion: every path into the level and keep registers
   * - 019
     - 5adc384
     - synthesis at 0.625 ns
     -
     -
     -
     -
     -
     - 10,775
     - 1.6 GHz grade: trial synthesis at 0.625 ns
   * - 020
     - 5adc384
     - first grade layout, whole sign-off (all but views and record), own checks: hold gap and
       tree-pin slew fail
     - +24.6
     - 0
     - +9.6
     - 7
     - 0
     - 12,987
     - 1.6 GHz grade: first placement and first route
   * - 021
     - 8684177
     - hold allowance and tree-buffer distance, three layouts; own checks pass
     - +17.4
     - 0
     - +14.5
     - 9
     - 0
     - 13,428
     - 1.6 GHz grade: closure of hold allowance and clock slew
   * - 022
     - 8684177, views 29da398
     - grade's sign-off, checks and hand-off; release runs from clean checkouts
     - +17.4
     - 0
     - +14.5
     - 9
     - 0
     - 13,428
     - Release 1.2: the 1.6 GHz grade signed off
   * - 023
     - df57f45
     - grade's ECO stage, sign-off timing only, hold-gap check
     - +22.2
     - 0
     - +11.6
     - not kept
     - 0
     - -
     - 1.6 GHz grade: hold allowance by class
   * - 024
     - 51f5dad
     - grade's ECO stage, sign-off timing only
     - +13.4
     - 0
     - +11.7
     - 5
     - 0
     - -
     - 1.6 GHz grade: scan chains stitched along the tree
   * - 025
     - fb7278f
     - grade's recovery stage, whole sign-off, own checks
     - +19.9
     - 0
     - +11.7
     - 5
     - 0
     - 12,802
     - 1.6 GHz grade: leakage recovery on the repaired database
   * - 026
     - fb7278f, clean checkout of 47e4bde
     - release 1.3: whole sign-off, own checks, hand-off; make signoff from a clean checkout
     - +19.9
     - 0
     - +11.7
     - 5
     - 0
     - 12,802
     - Release 1.3: the grade with hold buffers and leakage recovered
   * - 027
     - 378f028
     - function groups at one chain and of releases 1.0, 1.1, 1.3
     -
     -
     -
     -
     -
     -
     - Bench at one chain, the TAPS_KEPT bound and a COMMIT against a first pilot
   * - 028
     - 16391d3 (sources), b73a76d (target)
     - mutant proofs by the equivalence checker: none proved, 96 observable
     -
     -
     -
     -
     -
     -
     - Mutant proofs
   * - 029
     - 41f91cf
     - synthesis at one chain, outline frozen
     -
     -
     -
     -
     -
     - 6,600 (synthesis)
     - One-chain derivative: first synthesis and frozen outline
   * - 030
     - 41f91cf (layout), 378f028 (second pass)
     - derivative to GDS, whole sign-off PASS on the second pass, own checks; releases rebuilt
     - +18.8
     - 0
     - +11.8
     - 1
     - 0
     - 7,931
     - One-chain derivative: first layout and first full pass
   * - 031
     - 5c3364e (clean clone)
     - derivative to GDS, views, whole sign-off PASS with the locked die-area goal, own checks, hand-off
     - +18.8
     - 0
     - +11.8
     - 1
     - 0
     - 7,931
     - One-chain derivative: closure with the locked outline
   * - 032
     - 3bdd241, 5c3364e
     - derivative hand-off views, pin order against the abstract, rebuilt check
     - +18.8
     - 0
     - +11.8
     -
     -
     - 7,931
     - One-chain derivative: hand-off views
   * - 033
     - 559f237 to e23bd12
     - bench: cfg_ack bound, pilot_ready checks, second-draw survivors, unit proofs under stated assumptions
     -
     -
     -
     -
     -
     -
     - Bench weaknesses: register-port bound, second-draw survivors and unit proofs
   * - 034
     - 7ba09ad (clean clone), 13b43f7
     - release 1.4: make signoff on all four configurations, unit checks, release run of the derivative
     - +18.8
     - 0
     - +11.8
     - 1
     - 0
     - 7,931
     - Release 1.4: the one-chain derivative from a clean checkout
   * - 035
     - 4d1888d, 07e7e61, b13a8a0, cd01881
     - mend of the register bridge and the settings copy; launch, COMMIT-edge and split-sample tests
     -
     -
     -
     -
     -
     -
     - Mend of the register bridge and the settings copy
   * - 036
     - fd8249b
     - release 1.5: two-chain block, grade and derivative laid out again, whole sign-offs
     - +20.0 / +15.0 / +21.1
     - 0
     - +11.4 / +11.9 / +11.3
     -
     - 0
     - 12,814 / 12,830 / 7,907
     - Release 1.5: the three configurations laid out again and signed off
   * - 037
     - 9afec09, 285d33c
     - CI in a clean clone (2,806 s); hold-gap paths read pin by pin; whole make signoff from a clean clone
     -
     -
     - +12.7 / +11.3 (SRAM pins)
     -
     -
     -
     - CI of release 1.5, the hold-gap paths and a whole make signoff
