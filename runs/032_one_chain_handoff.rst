032 One-chain derivative: hand-off views
========================================

The derivative gets the hand-off of the releases, built from its final database
(``build/chest_1ch/8_recover``) by ``make 1ch-views``: GDS, abstract LEF, Liberty at SS, TT and
FF, the netlist, SPEF, stand-alone constraints for ``func`` and ``shift`` at each corner, and
the chain report of the scan stitch. The SPEF comes from the extractor that sign-off uses (the
final DEF with the kit's extraction rules and the same cut resistances), as for the 1.6 GHz
grade, and each timing model is written in a session with one corner loaded.

Runs, on cores 8 to 14 with 4 threads:

- ``make 1ch-views`` and ``make 1ch-handoff`` on commit 3bdd241's tree (views in 5 min 32 s,
  the checks in about 6 min), then ``make 1ch-views-commit``, which copied the abstract, the
  three models, the six constraint files and the chain report to ``views/release_1_4/``.
- ``signoff run signoff/chest_1ch.toml --only rebuilt`` on the committed copies.
- ``scripts/check_handoff.py`` on two probe copies of the built views, outside make.
- The clean run of record 031 built the same views again from the sources.

GDS, netlist and SPEF are built beside the others and not committed, as the project commits no
GDS, netlist or SPEF.

Pin order against the abstract
------------------------------

The hand-off check now takes the section of the interface document that gives a layout's pin
order, and the settings files that place its pins. For the derivative it reads section "Pin
order of the one-chain derivative" with ``flow/settings.tcl`` and ``flow/settings_1ch.tcl``,
and holds every pin of the built LEF to it: name and order along each edge, pitch, layer, the
pin count of the edge, the lower edge of the first and the last pin, and the range that every
pin must stay in. On the derivative's views::

   pin order west: 53 pins on M4, pilot_valid at 69.900 to pilot_subcarrier[10] at 59.916 um
   pin order east: 53 pins on M4, est_valid at 25.020 to est_subcarrier[10] at 15.036 um
   pin order south: 121 pins on M5, core_clk at 82.092 to scan_out[15] at 105.132 um
   check_handoff: pass

(centres of the pin shapes; the lower edges are the document's 69.888, 25.008 and 82.080 um).
Two probes on copies of the LEF failed as they should:

- ``pilot_data[4]`` and ``pilot_data[5]`` swapped::

     FAIL .../chest.lef: west edge breaks the order or the 0.192 um pitch at ['pilot_data[4]', 'pilot_data[5]', 'pilot_data[6]']
     check_handoff: FAIL, 1 problems

- every ``est_`` pin moved 14 um north::

     FAIL .../chest.lef: east pins run from 39.008 to 29.024 um, not from 25.008 to 15.024 um
     FAIL .../chest.lef: east pins outside 2.16 to 38.16 um ['est_valid', 'est_ready', ...]

The same LEF held against release 1.0's section "Pin order" fails on the centring and the
south start, so a derivative abstract cannot pass as the two-chain block's.

Views, constraints and the rebuild
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - models' clock-to-output from ``core_clk``
     - 299.0 to 426.4 ps at SS, 216.6 to 308.2 at TT, 168.9 to 240.1 at FF, FF below SS on
       every output; 227 pins, read by OpenSTA without warnings
   * - SPEF
     - 52,090 nets, 40.67 pF at every corner
   * - constraints against the sign-off, ``func`` and ``shift`` at SS, TT and FF
     - every port path found (602 in ``func`` at SS, 2,538 in ``shift``), largest difference
       0.04 ps against a tolerance of 14.18 ps (2% of 709 ps); worst setup +18.8 ps against
       +18.8 ps (``pilot_symbol[3]``)
   * - ``rebuilt``, committed copies against the build
     - 11 of 11: LEF and the six constraint files equal, the chain report equal, 0 entries of
       the three models differ

``signoff/chest_1ch.toml`` names the four groups in ``[[rebuilt]]``, so the sign-off fails if a
later layout changes a view without a new commit of it. CI now runs ``make 1ch-views``, the views
check (``1ch-handoff-check-views``) and the rebuilt check without the rest of the sign-off; the
comparison of the constraints with the sign-off needs a whole sign-off and runs in ``make
signoff``.

Integration notes
-----------------

The integration notes gained section "Release 1.4: four instances of the one-chain derivative"
with figures from these views and record 031: clock insertion per corner and mode beside
release 1.1's (the derivative's latest sink comes 32 ps earlier at SS), power with the SRAMs
counted once by the specification's figures (38.6 mW per instance, 154.4 mW for four, from
``make 1ch-handoff-report``: 8.61 mW of logic and 30.0 mW of SRAM), the grid's straps at the
edge, the IR share (8.64 of 18.9 mV), and the scan chains. The specification derives the grid
for the outline (section "One-chain derivative (release 1.4)", "Power grid").

Not checked: the views were not read into a top level with four instances, and flat timing
across such a top was not run.
