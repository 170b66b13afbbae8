======================
Muskoka-CHEST releases
======================

Release 1.5
===========

Release 1.5 mends three defects of the RTL that releases 1.0 to 1.4 carry, in all three
configurations that an integrator takes: the two-chain block at 1.41 GHz, the 1.6 GHz grade and
the one-chain derivative. Each is laid out again and signed off. Registers, ports, pins, pin
order, outlines and constraints are unchanged.

- A register request raised during a core reset could be performed twice when the core left
  its reset just before the bridge's next ``cfg_clk`` edge (a WIEN_HI write stored at words 0
  and 1). The bridge now launches no request while the core is in reset.
- The core-up flag, whose fall is asynchronous to ``cfg_clk``, fed several registers of the
  bridge at one edge, so a fall inside an edge's window could hang the port or acknowledge an
  access and then perform it again. The flag now enters the bridge at two registers only, and
  ``cfg_ack`` still never rises while ``core_rst_n`` is low.
- A COMMIT copy at the edge that takes a first pilot gave that symbol the old AREA_ID with the
  rest of the new set. Such a symbol now takes the new set whole.

What software and the top level see (interface document, sections "Settings written while
symbols are in flight" and "Resets against transfers"; specification, section "Resets"):

- After a core reset, an access held across it or raised during it is acknowledged at the
  eighth ``cfg_clk`` edge after ``core_rst_n`` rises at the earliest (release 1.4: the
  seventh), the sixth in scan mode. Without a reset the ten-cycle bound is unchanged.
- A first pilot taken at the edge of the COMMIT copy takes the new set. After an abandonment,
  a first pilot at the next edge takes the old set and a later one the new set.
- If a core reset asserts just before the edge that would acknowledge an access, ``cfg_rdata``
  may take that access's data from before the reset, and the data read after the reset
  replace them when ``cfg_ack`` rises.

The two-chain block is no longer release 1.1's functional ECO on release 1.0's layout. It is
laid out again from the mended sources in release 1.0's outline, pins and constraints, with the
flow steps of release 1.3 (run record 036), and signed off by ``signoff/chest_1410.toml``.

.. list-table::
   :header-rows: 1

   * - view
     - two-chain block, 1.41 GHz
     - grade, 1.6 GHz
     - derivative
   * - abstract LEF and pin order
     - unchanged: ``views/chest.lef``
     - unchanged: ``views/chest.lef``
     - unchanged: ``views/release_1_5/one_chain/chest.lef``, equal to release 1.4's
   * - Liberty, SS, TT and FF
     - ``views/release_1_5/block/chest_*.lib``
     - ``views/release_1_5/grade/chest_*.lib``
     - ``views/release_1_5/one_chain/chest_*.lib``
   * - constraints, per mode and corner
     - ``build/chest_1410/handoff/`` after ``make 1410-handoff``
     - ``build/chest_1600/handoff/`` after ``make grade-handoff``
     - ``views/release_1_5/one_chain/chest_MODE_CORNER.sdc``
   * - scan chains (test hand-off)
     - ``build/chest_1410/handoff/chest_scan_chains.txt``
     - ``build/chest_1600/handoff/chest_scan_chains.txt``
     - ``views/release_1_5/one_chain/chest_scan_chains.txt``
   * - GDS, netlist, SPEF
     - ``build/chest_1410/handoff/``
     - ``build/chest_1600/handoff/``
     - ``build/chest_1ch/handoff/``

Every layout is new, so the timing models, clock arrivals and scan chain order change in all
three, and test patterns must be made again.

Figures and known limits
------------------------

The whole sign-offs gave, for the two-chain block, the grade and the derivative: setup
+20.0, +15.0 (at 0.625 ns) and +21.1 ps at SS, hold +11.4, +11.9 and +11.3 ps at FF, IR drop
1.19, 1.35 and 1.23% and 122.0, 138.2 and 69.8 mW at TT (estimates, as the SRAM views are
typical only), 76,687, 76,058 and 47,615 cells placed and 1.0, 2.1 and 1.4% SLVT. The own clock
check gives 296.3, 332.3 and 251.4 ps of insertion at SS with 33.7, 33.6 and 39.8 ps of skew.
The bench runs every test against the model, with 12,358 cycles from last pilot to last
estimate against 17,000 (run records 035 and 036, and the integration notes, section "Release
1.5: the mend in all three configurations"). ``signoff run CONFIG --release`` then gave SIGNOFF
PASS with nothing open for all three configurations.

Known limits, beyond those of releases 1.1 to 1.4:

- The two-chain block fails its own hold-gap check at two SRAM input pins, where the flow
  reads up to 6.3 ps more hold slack than sign-off against its 2.5 ps allowance, and the
  derivative at one, by 4.1 ps; all keep the 10 ps sign-off margin (run record 036). On the
  worst path of each, the flow's extraction clocks the SRAM earlier and drives its pin later
  than sign-off's (run record 037).
- The grade's sign-off setup slack is +15.0 ps, on port paths, against +19.9 ps in release
  1.3.
- The split-sample bench of the bridge and the new bench trials cover what run record 035
  lists, not every timing of the asynchronous edges.

Rebuilding release 1.5
----------------------

Release 1.5 is commit 157032d. From a clean checkout of it, with the tools of
``tools/README.rst`` installed and the machine's ``signoff`` command on the path:

.. code-block:: sh

   make signoff
   signoff run signoff/chest_1410.toml --release --out build/signoff/release_1_5_block
   signoff run signoff/chest_1600.toml --release --out build/signoff/release_1_5_grade
   signoff run signoff/chest_1ch.toml --release --out build/signoff/release_1_5_1ch

``make signoff`` builds and signs off release 1.0, then makes the mended copy of the sources
in ``build/eco/src`` and lays out, signs off, checks and hands off the two-chain block
(``make signoff-1410``), the grade (``make signoff-grade``) and the derivative (``make
signoff-1ch``), and ends with the unit checks of every bench run. It runs every step and then
fails, naming ``signoff-1410`` and ``signoff-1ch``, whose hold-gap checks fail (above); the
sign-offs themselves pass. Commit 9afec09 changes only the Makefile's stamps, so that CI's
layout jobs side by side no longer race (run record 037). ``make signoff`` of commit 285d33c
ran whole in a clean clone in 4 hours 41 minutes with these results, every layout equal byte
for byte to release 1.5's (run record 037). Releases 1.1 to 1.4 are built from their commits.

Release 1.4
===========

Release 1.4 is the one-chain derivative ``chest_1ch``, for modems that carry one estimator per
receive antenna, four instances for four antennas. It is release 1.1's function with
``CHAINS`` = 1 (specification, section "One-chain derivative (release 1.4)"): one chain's
pilots in and estimates out on 32-bit ``pilot_data`` and ``est_data``, the same registers,
link protocols, cycle budget and constraints, eight SRAMs instead of 14, and an outline, pins,
pin order and abstract of its own. The ID register reads 0x4348_0001. Releases 1.0 to 1.3 are
unchanged and stay as they are.

What an integrator needs to know, with the figures in the integration notes, section "Release
1.4: four instances of the one-chain derivative":

- The die is 194.40 x 129.60 um (25,194.2 um2, the locked goal is 25,195 um2), with pilots
  centred on the west edge, estimates low on the east edge and clocks, resets, register port
  and scan on the south edge (interface document, section "Pin order of the one-chain
  derivative"). The cell is still named ``chest``.
- Profile power and the Doppler sums are one antenna's, so PROF_DATA is about half the
  two-chain figure and the thresholds' statistics rest on half the terms. The thresholds keep
  their meaning as ratios.
- ``core_clk`` insertion is 218.2 to 252.2 ps at SS, 32 ps earlier than the two-chain block's
  latest sink, with 34.0 ps of skew; the figures are the same in both modes.
- Power for the top level's budget is 38.6 mW per instance with the SRAMs counted once by the
  specification's figures (154.4 mW for four); the sign-off's 70.0 mW counts them twice. The
  block's own IR drop is 8.64 of the 18.9 mV per rail, so the top may take 10.26 mV.
- 16 scan chains of 627 and 626 flops per instance, chain 0 inverting, chain 15 from
  ``cfg_clk`` to ``core_clk`` through a lockup latch; test patterns are the derivative's own.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4
   * - abstract LEF and pin order
     - ``views/release_1_4/chest.lef``, checked pin by pin against the interface document
   * - Liberty, SS, TT and FF
     - ``views/release_1_4/chest_*.lib``, one corner a session, on sign-off's parasitics
   * - constraints, per mode and corner
     - ``views/release_1_4/chest_MODE_CORNER.sdc``, within 0.04 ps of the sign-off's port
       slacks
   * - scan chains (test hand-off)
     - ``views/release_1_4/chest_scan_chains.txt``, traced on the final layout
   * - GDS, netlist, SPEF
     - ``build/chest_1ch/handoff/`` after ``make 1ch-views``; the SPEF comes from sign-off's
       extractor and rules

Figures and known limits
------------------------

The derivative's whole sign-off gave setup +18.8 ps at SS (``pilot_symbol[3]`` to the Gold
generator), hold +11.8 ps at FF, estimate outputs +109.7 ps, IR drop 1.23% and 70.0 mW at TT
(estimates, as the SRAM views are typical only), 41,422 cells synthesized and 47,893 placed
(2,089 hold buffers), 66.1% utilization routed and 1.1% SLVT. The recursion has +57.2 ps at SS
with OCV and 11.6 ps of skew over its 153 registers. Standard-cell leakage is 65.6 uW at TT and
611.6 uW at SS. The bench runs every test at one chain against the model, with 12,358 cycles
from last pilot to last estimate against 17,000 (run records 027 to 034).

Known limits, beyond those of release 1.1:

- The power grid keeps release 1.0's pitches, derived for the outline from the power density;
  IR drop and power are estimates.
- Mutants without a test or a decided whole-design proof, listed in the README with the
  attempts made (run records 028 and 033).
- The views were not read into a top level with four instances, and flat timing across such a
  top was not run.

Rebuilding release 1.4
----------------------

Release 1.4 is commit 13b43f7; its layout equals that of commit 41f91cf byte for byte. From a
clean checkout of it, with the tools of ``tools/README.rst`` installed and the machine's
``signoff`` command on the path:

.. code-block:: sh

   make signoff
   signoff run signoff/chest_1ch.toml --release --out build/signoff/release_1_4

``make signoff`` builds and signs off releases 1.0, 1.1 and 1.3 as before, then makes the
derivative's copy of the sources in ``build/chest_1ch/src``, lays it out through the recovery
stage, builds its views, runs its whole sign-off, the own checks, the leakage report and
``make 1ch-handoff``, and ends with the unit checks of every bench run. The derivative alone is
``make signoff-1ch``.

Release 1.3
===========

Release 1.3 replaces release 1.2 as the 1.6 GHz grade that an integrator takes. Its function,
registers, ports, constraints and throughput are release 1.2's, and it is a drop-in for it:
the same die, pins, pin order and abstract. It is a new layout of release 1.1's sources at
0.625 ns that carries 2,892 hold buffers instead of 12,697 and 115.0 uW of standard-cell
leakage at TT instead of 204.9 uW (1,039.0 against 1,562.0 uW at SS).

What changed from release 1.2 is the grade's flow, switched by its settings file so that
releases 1.0 and 1.1 rebuild byte for byte:

- Port inputs keep an 8 ps hold allowance for the flow's reading of them, and every other
  endpoint release 1.0's 2.5 ps (run record 023).
- The tree stage stitches the scan chains again along the built tree, before hold repair, and
  writes the one chain report that the checks and the test hand-off read (run record 024).
- The ECO stage moves hold delay off the tail of a setup-critical path, and a last stage swaps
  SLVT cells back to LVT one at a time under the setup margin (run record 025).

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3
   * - GDS, netlist, SPEF
     - new: ``build/chest_1600/handoff/`` after ``make grade-handoff``; the SPEF comes from
       sign-off's extractor and rules
   * - abstract LEF and pin order
     - unchanged: ``views/chest.lef``, which the grade's sign-off compares with the LEF that
       the layout gives
   * - Liberty, SS, TT and FF
     - new: ``views/release_1_3/chest_*.lib``, written by ``make grade-views-commit``
   * - constraints, per mode and corner
     - new files from ``make grade-handoff`` (``chest_MODE_CORNER.sdc``), with the same
       budgets as release 1.2's and the reference registers of the new layout
   * - scan chains (test hand-off)
     - new: ``build/chest_1600/handoff/chest_scan_chains.txt``, the chain report that the
       final layout is checked against; the lengths are release 1.2's (957 and 956 flops) but
       the order differs, so test patterns must be made again

Figures and known limits
------------------------

The grade's whole sign-off on the layout of commit fb7278f gave setup +19.9 ps and hold
+11.7 ps at 0.625 ns, clock insertion 305.5 ps and skew 27.6 ps, IR drop 1.35% and 137.9 mW
(estimates), 75,623 cells, 65.1% utilization routed and 2.1% SLVT (run records 023 to 026,
with a table against release 1.2). Release 1.2's known limits hold, apart from the global hold
allowance. Further:

- The recovery spends slack down to the flow's 20 ps setup margin, so the worst internal
  paths are now +21 to +23 ps at sign-off; a later ECO on this layout has less room than on
  release 1.2's.
- The clock gates and the recursion's fan-in keep their SLVT cells, and no cell was downsized.

Rebuilding release 1.3
----------------------

Release 1.3 is commit 47e4bde; its layout equals that of commit fb7278f byte for byte. From a
clean checkout of it, with the tools of
``tools/README.rst`` installed and the machine's ``signoff`` command on the path:

.. code-block:: sh

   make signoff
   signoff run signoff/chest_1600.toml --release --out build/signoff/release_1_3

``make signoff`` builds and signs off releases 1.0 and 1.1, then lays the grade out in
``build/chest_1600`` through the recovery stage, builds its views, runs its whole sign-off,
the own checks on its layout and ``make grade-handoff``. The grade alone is ``make grade-gds
signoff-grade``.

Release 1.2
===========

Release 1.2 is a 1.6 GHz grade of release 1.1 for modems whose demodulator, estimator and
equalizer share a 1.6 GHz core clock. Its function, registers, ports and throughput in cycles
are release 1.1's, and it is a drop-in: the same die, pins, pin order and abstract. An RS
symbol takes 12,358 cycles, 7.7 us at 0.625 ns.

The grade is a new implementation from release 1.1's sources (``make eco-src``): synthesis
at 0.625 ns, floorplan, placement, scan, clock tree, routing and the ECO stage on the routed
database. It has its own constraints (``constraints/chest_1600_*``, the period set once), its
own settings (``flow/settings_1600.tcl``, read after release 1.0's by its layout stages), its
own design description with ``core_clk`` at 0.625 ns (``make grade-src``) and its own
sign-off configuration, ``signoff/chest_1600.toml``, which includes the locked limits of the
grade. Release 1.0's and 1.1's sources, constraints and results are unchanged.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2
   * - GDS, netlist, SPEF
     - new: ``build/chest_1600/handoff/`` after ``make grade-handoff``; the SPEF comes from
       sign-off's extractor and rules
   * - abstract LEF and pin order
     - unchanged: ``views/chest.lef``, which the grade's sign-off compares with the LEF that
       the grade's layout gives
   * - Liberty, SS, TT and FF
     - new: ``views/release_1_2/chest_*.lib``, written by ``make grade-views-commit``
   * - constraints, per mode and corner
     - new: ``build/chest_1600/handoff/chest_MODE_CORNER.sdc``, at 625 ps

Figures and known limits
------------------------

The grade's whole sign-off gave setup +17.4 ps and hold +14.5 ps at 0.625 ns, clock insertion
306.7 ps and skew 27.8 ps, IR drop 1.35% and 138.3 mW (estimates), 86,470 cells and 12.4%
SLVT (run records 019 to 022, which also table release 1.1 beside it). Release 1.1's known
limits hold for the grade too. Further:

- The clock tree is deeper (336.1 ps insertion at SS by the own check, 380 ps allowed), to
  hold every tree pin's slew under 60 ps; a top level balanced to release 1.1's latency must
  allow for 49 ps more.
- The hold allowance that covers the flow's reading of two port inputs applies to every
  endpoint, so the grade has 12,697 hold buffers against release 1.1's 7,232.
- The scan chains are stitched anew (957 and 956 flops), so test patterns must be made for
  the grade.

Rebuilding release 1.2
----------------------

Release 1.2 is commit c5124e6. From a clean checkout of it, with the tools of
``tools/README.rst`` installed and the machine's ``signoff`` command on the path:

.. code-block:: sh

   make signoff
   signoff run signoff/chest_1600.toml --release --out build/signoff/release_1_2

``make signoff`` builds and signs off release 1.0 and release 1.1 as below, then builds the
grade's design description, synthesizes release 1.1's sources at 0.625 ns, lays the grade out
in ``build/chest_1600``, builds its views, runs its whole sign-off, the own checks on its
layout and ``make grade-handoff``. The grade alone is ``make grade-gds signoff-grade``.

Release 1.1
===========

Release 1.1 adds two register functions for the modem's firmware, which tunes
DENOISE.THRESH in the field: DENOISE.KEEP_ALL (bit 24) turns the tap mask off for lab
comparisons with the plain estimate, and TAPS_KEPT (0x0024) reads how many delay taps the
latest mask step kept (interface document, section Registers). Nothing else changes at the
ports or in the registers, and the throughput is the same.

The change is an ECO on release 1.0's routed layout, since the die, the pin order and the
views are already in the integrator's floorplan. Release 1.0's RTL, bench and scripts are
unchanged, and ``make signoff`` still rebuilds and signs it off first. The RTL, model and
bench changes are patches in ``eco/`` that make applies to a copy in the build folder; the
ECO stage (``make eco``) patches release 1.0's final database, and the ECO has its own
sign-off configuration, ``signoff/chest_eco.toml``, with the same locked limits, a frozen
layout table and its own goals (run record "Release 1.1: functional ECO on the release
layout").

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1
   * - GDS, netlist, SPEF
     - new: ``build/eco/handoff/`` after ``make eco-handoff``; they replace release 1.0's
   * - abstract LEF and pin order
     - unchanged: ``views/chest.lef``, which the ECO's sign-off compares with the LEF that the
       ECO layout gives
   * - Liberty, SS, TT and FF
     - new: ``views/release_1_1/chest_*.lib``; they differ from release 1.0's by more than
       the rebuilt bars
   * - constraints, per mode and corner
     - rebuilt from the ECO layout in ``build/eco/handoff/``; the SDC sources are unchanged

Figures and known limits
------------------------

Release 1.1's whole sign-off gave setup +38.9 ps and hold +11.7 ps, clock skew 25.3 ps and
clock slew 26.1 ps; the ECO added 238 cells, removed 33, resized and moved none, and rerouted
495 nets (run record "Release 1.1: functional ECO on the release layout", which also tables
release 1.0 beside it). Release 1.0's known limits below hold for release 1.1 too. Further:

- The 43 new registers changed the scan chains' lengths (957 and 956 flops) and made chains
  0 to 6 inverting, so release 1.0's test patterns do not apply (integration notes, section
  "Release 1.1").
- The ECO's patch reuses routed nets; it rests on the stage's cone proofs and the sign-off's
  equivalence of the routed netlist with the patched RTL, in functional mode only.
- The bench times the TAPS_KEPT update bound to within one register access (about 210
  cycles), and no run puts a first pilot in the cycle of a COMMIT copy.
- Outside the sign-off's mutant draw, one mutant on the load condition of the denoiser's
  KEEP_ALL copy survives a second draw; no test reaches it.

Rebuilding release 1.1
----------------------

From a clean checkout of the release 1.1 commit (see the README), with the tools of
``tools/README.rst`` installed and the machine's ``signoff`` command on the path:

.. code-block:: sh

   make signoff
   signoff run signoff/chest_eco.toml --release --out build/signoff/release_1_1

``make signoff`` builds and signs off release 1.0 as below, then builds the patched copy,
synthesizes it, runs the ECO stage on release 1.0's final database, builds the ECO's views,
runs the ECO's whole sign-off, the own checks on the ECO layout and ``make eco-handoff``.

Release 1.0
===========

Release 1.0 of ``chest`` is the block as signed off at commit a575674: one flat ASAP7
block of 250.56 x 168.48 um, ``CHAINS`` = 2, ``core_clk`` at 0.709 ns and ``cfg_clk`` at
10 ns, with 14 SRAMs. The release run (run record "Release 1.0") rebuilt it from a clean
checkout with the locked limits beside it.

Hand-off views
--------------

``make handoff`` builds every view from the final layout. The abstract and the three timing
models are also committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - where
     - check
   * - GDS
     - ``build/chest/handoff/chest.gds`` (built)
     - the sign-off's DRC and LVS on the same GDS
   * - abstract LEF
     - ``views/chest.lef`` (committed), built copy beside the GDS
     - sign-off's ``rebuilt`` check: equal to a rebuild; the hand-off check holds its pins to
       the pin order table
   * - Liberty, SS, TT and FF
     - ``views/chest_ss.lib``, ``chest_tt.lib``, ``chest_ff.lib`` (committed)
     - sign-off's ``rebuilt`` check: within 1% or 0.5 ps of a rebuild; port timing against
       sign-off's in the integration notes, section "Timing models"
   * - netlist
     - ``build/chest/handoff/chest.v`` (built)
     - the routed netlist's equivalence proof (``make equiv``) and the sign-off's ``rtl`` check
   * - SPEF, SS, TT and FF
     - ``build/chest/handoff/chest_*.spef`` (built)
     - port slacks of the stand-alone constraints against sign-off's
   * - constraints, per mode and corner
     - ``build/chest/handoff/chest_MODE_CORNER.sdc`` (built)
     - loaded alone in a fresh timing session; every port slack within 2% of the period of
       sign-off's (largest difference 13.0 ps at SS)

Each committed view begins with a comment naming the make target that wrote it, and holds
no date or path, so a rebuild of the same layout gives the same bytes.

Pin order
---------

The pin order is frozen since RTL freeze. Its source is the interface document, section
"Pin order", whose table the hand-off check compares with the abstract's pins by name,
order, pitch, layer and place on every build. The flow settings hold the outline, the macro
corners and the first pin of each edge as fixed figures (specification, section
"Floorplan").

Known limits
------------

- Power and IR drop rest on the SRAMs' typical-only views and the specification's macro
  power; they are estimates, and the sign-off's power figure counts the SRAMs twice
  (integration notes, section "Power").
- Paths into and out of the SRAMs are timed from typical views derated by 10%.
- Three mutants survive the sign-off's mutant draw, each explained in the run records.
- Shift mode is not proved equivalent; the scan shift simulation checks the chains' order and
  polarity only.
- No layout with ``CHAINS`` = 1 was built.

Rebuilding release 1.0
----------------------

From a clean checkout of commit a575674, with the tools of ``tools/README.rst``
installed and the machine's ``signoff`` command on the path:

.. code-block:: sh

   git checkout a575674
   make signoff
   signoff run signoff/chest.toml --release --out build/signoff/release

``make signoff`` synthesizes, lays out the block, builds the committed views' copies, runs
the whole sign-off and the own checks, and builds and checks every hand-off view. The flow
is deterministic at a fixed thread count (8 by default); the release run reproduced the
figures of run record "Whole sign-off of the closure".
