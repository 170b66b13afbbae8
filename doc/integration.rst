=================
Integration notes
=================

``chest`` is delivered as a hard macro for the modem's top level. The modem carries two
instances, one per receive-antenna pair, each built with ``CHAINS`` = 2, placed between the
demodulator (west, pilots in) and the equalizer (east, estimates out). These notes say what the
top level needs to place, connect, clock, power and time it.

Release 1.5 replaces the views of releases 1.1 to 1.4 in all three configurations (section
"Release 1.5: the mend in all three configurations"). The sections on the earlier releases give
those releases' layouts, which are built from their commits. Every figure below, outside the
sections "Release 1.5: the mend in all three configurations", "Release 1.1", "Release 1.3: the
grade with hold buffers and leakage recovered", "Release 1.4: four instances of the one-chain
derivative" and "Release 1.2: 1.6 GHz grade", is release 1.0's, from the final
layout of commit f718ef9 (stage ``7_eco``): its whole sign-off (run record "Whole sign-off of
the closure"), its own checks (``make checks``), and ``make handoff`` and ``make
handoff-report`` on it. The views in ``views/`` are those of this layout.

Release 1.5: the mend in all three configurations
=================================================

Release 1.5 mends three defects of the register bridge and the settings copy that releases
1.0 to 1.4 carry (release note, section "Release 1.5"), in the two-chain block at 1.41 GHz,
the 1.6 GHz grade and the one-chain derivative. Each is laid out again. Registers, ports,
pins, pin order, outlines, constraints and the register map are unchanged. Every figure of
this section is from the release 1.5 layouts (``build/chest_1410``, ``build/chest_1600`` and
``build/chest_1ch``, stage ``8_recover``), their whole sign-offs, own checks, leakage reports
and hand-off (run record 036).

Software and the register port
------------------------------

- After a core reset, an access held across it or raised during it is acknowledged at the
  eighth ``cfg_clk`` edge after ``core_rst_n`` rises at the earliest (the sixth in scan
  mode), one edge later than in release 1.4. A driver that waits for ``cfg_ack`` after a core
  reset allows for that edge. Without a reset, ``cfg_ack`` still rises within ten cycles.
- A request raised during a core reset is launched once the core is up and performed once.
  A WIEN_HI write in that window no longer shifts the Wiener table.
- A COMMIT whose copy meets a first pilot gives that symbol the whole new set, so an AREA_ID
  change takes effect with its restart.
- If a core reset asserts just before the edge that would acknowledge an access,
  ``cfg_rdata`` may change at that edge without ``cfg_ack``. Read it only with ``cfg_ack``
  high, as the protocol says.

Views
-----

.. list-table::
   :header-rows: 1

   * - configuration
     - abstract and pin order
     - Liberty, SS, TT and FF
     - GDS, netlist, SPEF, constraints, chain report
   * - two-chain block, 1.41 GHz
     - unchanged: ``views/chest.lef``
     - ``views/release_1_5/block/chest_*.lib``
     - ``build/chest_1410/handoff/`` after ``make 1410-handoff``
   * - grade, 1.6 GHz
     - unchanged: ``views/chest.lef``
     - ``views/release_1_5/grade/chest_*.lib``
     - ``build/chest_1600/handoff/`` after ``make grade-handoff``
   * - derivative
     - unchanged: ``views/release_1_5/one_chain/chest.lef``, equal to release 1.4's
     - ``views/release_1_5/one_chain/chest_*.lib``
     - ``views/release_1_5/one_chain/`` (constraints, chain report); GDS, netlist and SPEF
       in ``build/chest_1ch/handoff/``

Every layout is new, so the timing models, clock arrivals and scan chain order change in all
three, and test patterns must be made again. The two-chain block is no longer release 1.1's
ECO of release 1.0's layout: a top level built on release 1.1's views takes the block's new
models and constraints, with the same abstract.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - two-chain block
     - grade
     - derivative
   * - setup slack at SS, sign-off
     - +20.0 ps
     - +15.0 ps at 0.625 ns
     - +21.1 ps
   * - hold slack at FF, sign-off
     - +11.4 ps
     - +11.9 ps
     - +11.3 ps
   * - ``core_clk`` insertion / skew, SS
     - 296.3 / 33.7 ps (earliest sink 262.6 ps)
     - 332.3 / 33.6 ps (298.7 ps)
     - 251.4 / 39.8 ps (211.6 ps)
   * - ``core_clk`` insertion / skew, TT
     - 219.4 / 28.7 ps
     - 243.3 / 24.9 ps
     - 186.3 / 31.4 ps
   * - ``core_clk`` insertion / skew, FF
     - 176.3 / 27.3 ps
     - 193.2 / 21.3 ps
     - 148.9 / 26.7 ps
   * - clock slew at every tree pin, SS
     - 52.2 ps
     - 47.2 ps
     - 57.3 ps
   * - power at TT, sign-off
     - 122.0 mW
     - 138.2 mW
     - 69.8 mW
   * - IR drop, each rail
     - 1.19% (8.34 mV)
     - 1.35% (9.44 mV)
     - 1.23% (8.63 mV)
   * - standard-cell leakage, TT / SS
     - 104.9 / 976.6 uW
     - 115.4 / 1,039.0 uW
     - 66.2 / 614.2 uW
   * - scan chains
     - 16, of 957 (0 to 9) and 956 flops
     - 16, of 957 (0 to 9) and 956 flops
     - 16, of 627 (0 and 1) and 626 flops

The clock figures are the own clock check's, with the constraints' BUFx4 driver on the port,
the same in both modes. Power and IR drop are estimates on the SRAMs' typical-only views, and
the sign-off's power counts the SRAMs twice (sections "Power" and "Release 1.4: four
instances of the one-chain derivative").

Release 1.1
===========

Release 1.1 adds DENOISE.KEEP_ALL and TAPS_KEPT (interface document, section "Registers") as
an ECO on release 1.0's routed layout. The outline, the ports, the pin order and every start
cell's place are unchanged; 238 cells were added and 33 removed (run record "Release 1.1:
functional ECO on the release layout", which gives every figure of this section). To move a
top level from release 1.0 to release 1.1:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1
   * - abstract LEF, pin order
     - unchanged: keep ``views/chest.lef``. The ECO's sign-off compares the LEF that its layout
       gives with this file and found them equal.
   * - GDS
     - replace with ``build/eco/handoff/chest.gds`` from ``make eco-handoff``
   * - netlist
     - replace with ``build/eco/handoff/chest.v``
   * - SPEF, SS, TT and FF
     - replace with ``build/eco/handoff/chest_*.spef``
   * - Liberty, SS, TT and FF
     - replace with ``views/release_1_1/chest_*.lib``. They differ from release 1.0's by more
       than the sign-off's rebuilt bars, so the top level times with the new ones.
   * - stand-alone constraints
     - replace with ``build/eco/handoff/chest_MODE_CORNER.sdc``; their reference arrivals
       moved by up to 1 ps. The project's constraints did not change.

Clock figures of the release 1.1 layout, from the own clock check (``make eco-checks``), with
the constraints' BUFx4 driver on the port:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register
     - latest sink
     - skew, registers
     - skew, all sinks
   * - SS
     - 259.2 ps
     - 284.7 ps
     - 25.4 ps
     - 26.6 ps
   * - TT
     - 188.3 ps
     - 208.3 ps
     - 19.9 ps
     - 20.1 ps
   * - FF
     - 146.9 ps
     - 164.8 ps
     - 17.9 ps
     - 17.9 ps

The sign-off's mean arrival at SS is 257.7 ps (257.2 ps in release 1.0), its skew 25.3 ps.
Earliest and latest arrivals moved by 1 ps at most from release 1.0's (section "Clocks").

Timing: setup +38.9 ps and hold +11.7 ps at sign-off. The models' clock-to-output from
``core_clk`` spans 331.1 to 459.0 ps at SS, 239.9 to 331.9 ps at TT and 186.8 to 262.4 ps at
FF (release 1.0: 330.9 to 458.6, 239.8 to 331.6 and 186.7 to 261.8 ps). The stand-alone
constraints lie within 12.89 ps of the sign-off's port slacks at SS (tolerance 14.18 ps).

Scan: the 43 new registers joined the chains, which now hold 957 flops (chains 0 to 6, 14
and 15) or 956 (chains 7 to 13). Chains 0 to 6 gained three flops with an inverting output
and now invert; chains 14 and 15 still invert and chains 7 to 13 do not. Test patterns for
release 1.0 do not apply to release 1.1: the chains' lengths and polarity changed. The
chain order is in ``build/eco/reports/8_function_eco/scan_chains.txt``.

Power and IR drop are those of release 1.0 to the figure shown: 121.8 mW at TT and 1.19% of
drop (both estimates, section "Power"). The registers behave as in the interface document;
software for release 1.0 that writes 0 to DENOISE bit 24 runs unchanged, since KEEP_ALL
resets to 0 and 0x0024 read 0 before.

Release 1.3: the grade with hold buffers and leakage recovered
==============================================================

Release 1.3 is the 1.6 GHz grade laid out again (release note, section "Release 1.3"). It is a
drop-in for release 1.2 and for releases 1.0 and 1.1: the same die, ports, pin order, abstract
and constraints' budgets. Every figure of this section is from its layout
(``build/chest_1600``, stage ``8_recover``, commit fb7278f): its whole sign-off, ``make
grade-checks``, ``make grade-handoff``, ``make grade-report-leakage`` and ``make
grade-unit-counts`` (run records 025 and 026). To move a top level from release 1.2:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3
   * - abstract LEF, pin order
     - unchanged: keep ``views/chest.lef``
   * - GDS, netlist, SPEF, stand-alone constraints
     - replace with the files of ``make grade-handoff`` in ``build/chest_1600/handoff/``
   * - Liberty, SS, TT and FF
     - replace with ``views/release_1_3/chest_*.lib``
   * - scan chain order
     - replace with ``build/chest_1600/handoff/chest_scan_chains.txt``, and make the test
       patterns again

Timing: setup +19.9 ps and hold +11.7 ps at sign-off. The worst setup paths are port paths
from ``est_ready`` into the egress and from ``pilot_symbol`` into the ingress (+19.9 to
+21.0 ps), then the ingress, interpolator, denoiser, Doppler and butterfly paths at +21.1 to
+23.1 ps.

Clock figures from the own clock check, with the constraints' BUFx4 driver on the port; the
tree is built as in release 1.2:

.. list-table::
   :header-rows: 1

   * - corner
     - latest sink
     - skew, registers
     - skew, all sinks
     - worst slew at a tree pin
   * - SS
     - 336.2 ps
     - 30.3 ps
     - 41.0 ps
     - 47.5 ps
   * - TT
     - 245.9 ps
     - 21.4 ps
     - 29.3 ps
     - 34.8 ps
   * - FF
     - 196.1 ps
     - 19.4 ps
     - 24.3 ps
     - 29.7 ps

The sign-off's mean arrival at SS is 305.5 ps, its skew 27.6 ps.

Scan: 16 chains of 957 flops (chains 0 to 8) and 956 (chains 9 to 15), as in release 1.2,
ordered again along the clock tree. Chain 15 starts with the 88 ``cfg_clk`` flops and hands
over through ``scan_lockup_15`` as before. ``make check-scan-order`` traces the chains in the
final layout and compares them with the chain report, which is the file handed off.

Power and leakage: 137.9 mW at TT over the workload (release 1.2: 138.3 mW) and 1.35% of IR
drop, both estimates. Standard-cell leakage from ``make report-leakage`` on each layout, at
duty 0.5 on the pins that the constraints leave free:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.1
     - release 1.2
     - release 1.3
   * - TT
     - 139.1 uW
     - 204.9 uW (SLVT 121.4)
     - 115.0 uW (LVT 91.3, SLVT 23.7)
   * - SS
     - 1,174.7 uW
     - 1,562.0 uW (SLVT 745.1)
     - 1,039.0 uW (LVT 893.4, SLVT 145.6)

Leakage at TT and SLVT share by unit, release 1.3 (``make report-leakage``):

.. list-table::
   :header-rows: 1

   * - unit
     - leakage at TT
     - SLVT share
   * - interpolators
     - 30.2 uW
     - 2.2% of 20,050
   * - butterflies
     - 16.6 uW
     - 1.3% of 14,580
   * - Doppler
     - 14.4 uW
     - 2.2% of 10,854
   * - denoiser
     - 7.6 uW
     - 1.8% of 5,492
   * - registers
     - 6.3 uW
     - 0.5% of 3,759
   * - clock gates
     - 6.0 uW
     - 16.5% of 672
   * - output pass control
     - 5.7 uW
     - 2.8% of 2,088
   * - ingress and Gold generator
     - 5.6 uW
     - 5.0% of 3,077
   * - transform control and operands
     - 5.0 uW
     - 0.0% of 3,244
   * - noise floor
     - 2.9 uW
     - 17.4% of 1,269
   * - other units, clock tree
     - 14.7 uW
     - 0.4% of 10,538

Release 1.4: four instances of the one-chain derivative
=======================================================

A modem with one estimator per receive antenna carries four instances of the one-chain
derivative ``chest_1ch`` (``CHAINS`` = 1, top cell ``chest``), each between the demodulator
and the equalizer of its antenna. Its function is release 1.1's at one chain (specification,
section "One-chain derivative (release 1.4)"). Every figure of this section is from the
derivative's final layout (``build/chest_1ch``, stage ``8_recover``), its whole sign-off and
its own checks, as run record "Derivative closure run with the locked outline" gives them, and
from ``make 1ch-views`` and ``make 1ch-handoff-report`` on it (run record "Derivative hand-off
views").

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract LEF
     - ``views/release_1_4/chest.lef``, 194.40 x 129.60 um
   * - Liberty, SS, TT and FF
     - ``views/release_1_4/chest_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - stand-alone constraints
     - ``views/release_1_4/chest_MODE_CORNER.sdc``, modes ``func`` and ``shift``
   * - scan chains
     - ``views/release_1_4/chest_scan_chains.txt``
   * - GDS, netlist, SPEF
     - ``build/chest_1ch/handoff/chest.gds``, ``chest.v``, ``chest_CORNER.spef`` from ``make
       1ch-views``

The cell keeps the name ``chest``, as does the two-chain block, so a top level that holds
both renames one in its own libraries. The views replace none of releases 1.0 to 1.3.

Pins
----

The pin order is frozen (interface document, section "Pin order of the one-chain
derivative"), and ``make 1ch-handoff`` holds the built abstract to it pin by pin: count,
order, pitch, layer, first and last pin and the range of each edge. From the abstract:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - first
     - last
   * - west
     - 53 on M4
     - ``pilot_valid`` at y = 69.888 um
     - ``pilot_subcarrier[10]`` at y = 59.904 um
   * - east
     - 53 on M4
     - ``est_valid`` at y = 25.008 um
     - ``est_subcarrier[10]`` at y = 15.024 um
   * - south
     - 121 on M5
     - ``core_clk`` at x = 82.080 um
     - ``scan_out[15]`` at x = 105.120 um

Positions are the lower edges of the pin shapes in die coordinates. Keep the top's own M4 and
M5 wires off these rows except for the connections to the pins.

Register port and thresholds
----------------------------

Each instance has its own register port on ``cfg_clk``, with the register map and the
four-phase handshake of the interface document, and ``cfg_ack`` rises at most ten
``cfg_clk`` cycles after ``cfg_req``. We expect the top level to decode one address window
per instance and to drive each port from its own request. Writes that all four instances take
alike may be sent to the four at once, with ``cfg_req`` dropped only when all four
``cfg_ack`` are high and the next request raised only when all four are low. Reads go to one
instance at a time, since each ``cfg_rdata`` is valid only during its own ``cfg_ack``. The
ports of the four instances share ``cfg_clk`` and ``cfg_rst_n`` and keep the 4.5 ns budgets
of each instance.

At one chain each sum over antennas has half its terms. This changes the scale or the spread
of some settings:

.. list-table::
   :header-rows: 1

   * - register
     - at one chain
     - driver
   * - PROF_DATA
     - one antenna's tap power, about half the two-chain profile for the same signal
     - compares or adds the four instances' profiles itself
   * - DENOISE.XSHIFT
     - x(d) is at most 2^20 at the reset value 11, so the top bit of x is unused
     - may set 10 to use the 21 bits, or keep 11
   * - DENOISE.THRESH, S
     - a ratio to a floor from the same profile, same meaning
     - keeps the two-chain setting, checks the tap mask again at one chain
   * - DENOISE.ALPHA
     - same averaging over RS symbols, with half the terms in each symbol
     - may set one higher for the profile's spread of a two-chain block, at half the
       tracking speed (our estimate from the averaging, not measured)
   * - TH_LAG1 to TH_LAG3
     - ratios of C and P over 600 pilots instead of 1,200, same meaning
     - keeps the two-chain thresholds, checks the class choice again at one chain

ID reads 0x4348_0001, against 0x4348_0002 for the two-chain block, so software can tell the
two apart.

Clocks
------

Insertion delay and skew of ``core_clk`` from the own clock check (``make 1ch-checks``, with
the constraints' BUFx4 driver on the port), over every sink with the SRAMs, beside release
1.1's two-chain layout at the same period. Both modes give the same figures, since the tree
is the same and shift mode only runs the clock at 10 ns.

.. list-table::
   :header-rows: 1

   * - corner, modes
     - derivative, earliest sink to latest
     - derivative skew
     - release 1.1, earliest register to latest sink
     - release 1.1 skew
   * - SS, func and shift
     - 218.2 to 252.2 ps
     - 34.0 ps
     - 259.2 to 284.7 ps
     - 26.6 ps
   * - TT, func and shift
     - 159.2 to 185.1 ps
     - 25.8 ps
     - 188.3 to 208.3 ps
     - 20.1 ps
   * - FF, func and shift
     - 125.0 to 147.2 ps
     - 22.3 ps
     - 146.9 to 164.8 ps
     - 17.9 ps

The derivative's tree is shallower than the two-chain block's, and its latest sink comes
32 ps earlier at SS, 23 ps at TT and 18 ps at FF. A top level that balances four derivative
instances with the demodulator and the equalizer on one ``core_clk`` aims each instance's
``core_clk`` pin at the others' insertion less these figures, as for the two-chain block
(section "Clocks"). The skew between instances adds to the 34 ps inside each one, against
the specification's 60 ps over the block. The ports' reference registers in the stand-alone
constraints lie at 209.4 to 243.3 ps at SS.

Power
-----

The sign-off's workload run gives 70.0 mW per instance at TT. Like the two-chain block's
figure it counts the SRAMs twice: the sign-off adds the specification's SRAM power to the
Liberty power of every instance, in which the kit's SRAM views already charge their clock
pins and leakage. ``make 1ch-handoff-report`` splits it:

.. list-table::
   :header-rows: 1

   * - part
     - mW per instance
   * - SRAMs, specification's figure (5 x 3 + 3 x 5 mW)
     - 30.0
   * - SRAM views (clock pins and leakage)
     - 31.4
   * - registers and latches
     - 3.71
   * - clock tree buffers and clock gates
     - 2.60, 0.24
   * - other cells
     - 2.05
   * - total, sign-off
     - 70.0
   * - total with the SRAMs counted once, by the specification's figures
     - 38.6

For the top level's budget we take 38.6 mW per instance and 154.4 mW for four, as an
estimate that rests on the specification's SRAM figures, against 66.8 mW per two-chain
instance and 133.6 mW for two. The sign-off's 70.0 mW (280.1 mW for four) stays the bound for
the block's own grid. Standard-cell leakage is 65.6 uW at TT and 611.6 uW at SS per instance.

Power grid and IR drop
----------------------

The derivative's grid is derived for its outline in the specification (section "One-chain
derivative (release 1.4)", "Power grid"): release 1.0's straps and pitch, since the power
density is the same within 3%. At the block's edge the top level finds:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, pitch
     - VDD centres
     - VSS centres
   * - M9
     - vertical
     - 1.6 um, 21.6 um
     - x = 8.80 to 181.60 um, 9 straps
     - x = 6.16 to 178.96 um, 9 straps
   * - M8
     - horizontal
     - 1.6 um, 21.6 um
     - y = 8.80 to 116.80 um, 6 straps
     - y = 6.16 to 114.16 um, 6 straps

Placing the four instances with their origins on a multiple of 21.6 um from the top's strap
origin keeps their M9 straps under the top's. The block's own static drop at the sign-off's
70.0 mW, with its straps as ideal sources, is 8.64 mV (1.23% of the sign-off's 0.7 V at TT).
The specification allows 18.9 mV per rail (3% at 0.63 V), and the drops of the levels add, so
the top level's grid and bumps may take 10.26 mV down to each instance's straps. Since the
power figure counts the SRAMs twice, the block's share is on the safe side.

Scan
----

Each instance has 16 chains between ``scan_in[i]`` and ``scan_out[i]``: chain 0 holds 627
flops and chains 1 to 15 hold 626, 10,017 in all, within one flop of each other as the
specification asks. Chain 0 inverts, since the kit's scan flop has only an inverted output;
the other chains pass data unchanged. Chain 15 starts with the 88 ``cfg_clk`` flops and passes
to ``core_clk`` through the lockup latch ``scan_lockup_15``. The chains are stitched along
the built tree, and ``views/release_1_4/chest_scan_chains.txt`` gives their order, which the
chain-order check traces on the final layout. Four instances give 64 chains. A top level that
joins chain i of one instance to chain i of the next gets 16 chains of 2,504 or 2,508 flops,
and puts a lockup latch at each join, since the instances' trees differ by the top's skew.
``scan_mode`` and ``scan_en`` may be shared. Test patterns are made for the derivative's own
chains.

Release 1.2: 1.6 GHz grade
==========================

Release 1.2 is release 1.1's function implemented again with ``core_clk`` at 0.625 ns
(specification, section "Release 1.2: 1.6 GHz grade"). It is a drop-in for releases 1.0 and
1.1: the same die, ports, pin order and abstract. Every figure of this section is from the
grade's layout (``build/chest_1600``, stage ``7_eco``, commit 8684177): its whole sign-off,
``make grade-checks``, ``make grade-handoff`` and ``make grade-report-leakage`` (run records
021 and 022). To move a top level to the 1.6 GHz grade:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2
   * - abstract LEF, pin order
     - unchanged: keep ``views/chest.lef``. The grade's sign-off compares the LEF that its
       layout gives with this file and found them equal.
   * - GDS, netlist
     - replace with ``build/chest_1600/handoff/chest.gds`` and ``chest.v`` from ``make
       grade-handoff``
   * - SPEF, SS, TT and FF
     - replace with ``build/chest_1600/handoff/chest_*.spef``. They come from the extractor
       and rules that sign-off uses, and the timing models read the same files.
   * - Liberty, SS, TT and FF
     - replace with ``views/release_1_2/chest_*.lib``
   * - stand-alone constraints
     - replace with ``build/chest_1600/handoff/chest_MODE_CORNER.sdc``: ``core_clk`` at 625 ps,
       scan ports at 250 ps, reset and synchronizer bounds at 625 ps

The top level must clock the grade's ``core_clk`` at 625 ps, so the demodulator and the
equalizer on the same tree keep the port budgets of the specification (280 ps outside for
``pilot_*`` and ``est_ready``, 355 ps for ``est_*`` and ``pilot_ready``).

Clock figures from the own clock check, with the constraints' BUFx4 driver on the port. The
tree is deeper than release 1.1's, since the grade keeps tree cells within 75 um of each other
to hold every tree pin's slew under 60 ps (run record 021):

.. list-table::
   :header-rows: 1

   * - corner
     - latest sink
     - skew, registers
     - skew, all sinks
     - worst slew at a tree pin
   * - SS
     - 336.1 ps (release 1.1: 284.7 ps)
     - 30.0 ps
     - 38.6 ps
     - 47.0 ps
   * - TT
     - 246.8 ps (208.3 ps)
     - 21.2 ps
     - 28.3 ps
     - 35.2 ps
   * - FF
     - 196.9 ps (164.8 ps)
     - 20.3 ps
     - 25.1 ps
     - 30.3 ps

The sign-off's mean arrival at SS is 306.7 ps (release 1.1: 257.7 ps), its skew 27.8 ps. A
top level that balances its tree to the block's latency must allow for the 49 ps.

Timing: setup +17.4 ps and hold +14.5 ps at sign-off. The worst setup path is the port path
``pilot_subcarrier[7]`` to the ingress register (run record 021).

Scan: 16 chains of 957 flops (chains 0 to 8) and 956 (chains 9 to 15), stitched by place as
in release 1.0, in ``build/chest_1600/reports/3_place/scan_chains.txt``. The order differs
from release 1.1's, so test patterns must be made for the grade.

Power and IR drop at the grade's SRAM access rate: 138.3 mW at TT over the workload and 1.35%
of drop, both estimates (section "Power"). Standard-cell leakage from ``make report-leakage``
on each layout, at duty 0.5 on the pins that the constraints leave free (the SRAMs' typical
view gives 1,804.6 uW at every corner and is left out):

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.1
     - release 1.2
   * - TT
     - 139.1 uW (LVT 87.5, SLVT 51.6)
     - 204.9 uW (LVT 83.5, SLVT 121.4)
   * - SS
     - 1,174.7 uW (LVT 857.4, SLVT 317.2)
     - 1,562.0 uW (LVT 816.8, SLVT 745.1)

SLVT share by unit, every placed cell counted with the unit it serves (``make unit-counts``;
clock gates and tree buffers in rows of their own):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - interpolators
     - 10.1% of 19,950
     - 19.5% of 22,704
   * - butterflies
     - 2.9% of 14,889
     - 7.6% of 15,692
   * - Doppler
     - 5.6% of 10,934
     - 16.5% of 11,629
   * - denoiser
     - 6.9% of 5,620
     - 13.3% of 6,049
   * - registers
     - 2.3% of 5,417
     - 3.5% of 5,606
   * - transform control and operands
     - 1.1% of 4,013
     - 4.3% of 4,206
   * - ingress and Gold generator
     - 7.0% of 3,196
     - 11.3% of 3,470
   * - transform memories
     - 2.0% of 2,881
     - 5.7% of 2,810
   * - output pass control
     - 7.4% of 2,521
     - 11.4% of 2,620
   * - egress
     - 3.5% of 1,956
     - 29.3% of 2,117
   * - history memories
     - 0.1% of 1,513
     - 0.7% of 1,931
   * - noise floor
     - 2.3% of 1,253
     - 14.2% of 1,362
   * - register bridge, sequencer, reset synchronizers, twiddle table, profile and weight
       memories, shared
     - 2.0% of 4,522
     - 4.2% of 4,716
   * - clock gates
     - 20.4% of 672
     - 16.5% of 672
   * - clock tree
     - 0% of 838
     - 0% of 886
   * - total
     - 5.5% of 80,175
     - 12.4% of 86,470

The register behaviour and the software interface are release 1.1's.

Views
=====

``make handoff`` writes every view from the final layout into ``$(BUILD)/handoff/``, checks
them (``check.txt``, ``sdc_check.txt``) and stops on any failure. ``make handoff-commit`` then
copies the abstract and the three timing models to ``views/``, which is committed. Each of
those files begins with a comment naming the make target that wrote it, and holds no date or
path, so a rebuild of the same layout gives the same bytes. The sign-off compares the
committed copies with a fresh build (``[[rebuilt]]`` in the sign-off configuration).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - abstract
     - ``views/chest.lef``
     - 291 signal pins, VDD and VSS on M9, obstructions on M1 to M9
   * - timing
     - ``views/chest_ss.lib``, ``chest_tt.lib``, ``chest_ff.lib``
     - functional mode, one session a corner, from constraints without driving cells
   * - layout
     - ``chest.gds``
     - the SRAMs are the kit's abstract macros and carry no transistors
   * - netlist
     - ``chest.v``
     - final netlist without fill and tap cells
   * - parasitics
     - ``chest_ss.spef``, ``chest_tt.spef``, ``chest_ff.spef``
     - the kit has one set of extraction rules, so the three describe the same wires
   * - constraints
     - ``chest_func_ss.sdc`` and so on, one per mode and corner
     - stand alone, see below

For the top level, read the kit's technology and cell LEFs and then ``views/chest.lef``. Load
one Liberty model per corner, in a session of its own or with ``define_corners`` and
``read_liberty -corner``. A model loaded into a corner that is not its own gives that corner
the wrong clock-to-output.

Size and pins
=============

The die is 250.56 x 168.48 um with a core of 246.24 x 164.16 um. The pin order is frozen
(interface document, section "Pin order"): ``pilot_`` on the west edge around its middle,
``est_`` on the lower half of the east edge, and the clocks, resets, register port and scan
ports on the south edge. Signal pins sit on M4 (west and east) and M5 (south) at a pitch of
0.192 um. ``make handoff`` holds the abstract's pins to the interface document's table, by
name, order, pitch, layer and place along each edge, and fails on any pin that has moved.
From the abstract of this layout:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - first
     - last
   * - west
     - 85 on M4
     - ``pilot_valid`` at y = 92.412 um
     - ``pilot_subcarrier[10]`` at y = 76.284 um
   * - east
     - 85 on M4
     - ``est_valid`` at y = 51.372 um
     - ``est_subcarrier[10]`` at y = 35.244 um
   * - south
     - 121 on M5
     - ``core_clk`` at x = 149.100 um
     - ``scan_out[15]`` at x = 172.140 um

Signals in the block use M2 to M7. M8 and M9 carry only the block's power mesh, so the top
level may route signals over the block on M8 and M9 only where its own power plan leaves room.
Pins are reached from outside the die edge on their own layer. Keep the top's own M4 and M5
wires off the pin rows (y = 76.2 to 92.5 um west, 35.2 to 51.4 um east, x = 149.1 to 172.2 um
south) except for the connections to the pins.

Clocks
======

``core_clk`` (0.709 ns) and ``cfg_clk`` (10 ns) are asynchronous. Every crossing inside the
block is synchronized, so the top level times the two apart.

The demodulator and the equalizer balance their ``core_clk`` trees to the block's insertion
delay. The own clock check (``make check-clock``, run record "Whole sign-off of the closure")
gives, from the ``core_clk`` pin, with the constraints' BUFx4 driver on the port:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register
     - latest sink
     - skew, registers
     - skew, all sinks
     - mean arrival (sign-off)
   * - SS
     - 258.8 ps
     - 283.7 ps
     - 24.9 ps
     - 25.9 ps
     - 257.2 ps
   * - TT
     - 188.1 ps
     - 207.7 ps
     - 19.6 ps
     - 19.6 ps
     - 188.5 ps
   * - FF
     - 146.7 ps
     - 164.6 ps
     - 17.9 ps
     - 17.9 ps
     - 149.6 ps

The SRAM clock pins arrive inside the registers' window (specification, section "Clock
tree"). The sign-off's skew figure is 24.9 ps. The driver and the wire to the root buffer take
16.8 to 19.1 ps of the SS insertion and 3.2 to 4.0 ps of ``cfg_clk``'s (``make handoff``,
``sdc_check/func_ss.log``). At the top level the real driver replaces them, so a tree balanced
to the block aims at the figures above less that share. The specification allows 380 ps of
insertion and 60 ps of skew.

Timing models
=============

The models come from the functional constraints without driving cells, so their arcs start
at the block's pins with the clock's own transition. The table (``make handoff-report``,
``handoff/ports.rst``) gives each model's figure for the worst bit of each bus, at ideal
clock and data transitions and with 10 fF outside each output, beside the same figure taken
from the sign-off's port slacks at that corner (setup and hold of an input, and the clock to
output of an output, all from the edge at ``core_clk``'s or ``cfg_clk``'s pin). A * marks a
difference over the record's tolerance of 14.2 ps (2% of the period). "No path" means that
no path of those ports is the worst at its end point in the sign-off's report, which lists
only those.

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - SS model
     - SS sign-off
     - TT model
     - TT sign-off
     - FF model
     - FF sign-off
   * - ``cfg_ack``
     - clock to output, max
     - 289.8 *
     - 310.0
     - 207.7
     - 221.8
     - 161.0
     - 171.8
   * - ``cfg_ack``
     - clock to output, min
     - 202.1
     - 195.7
     - 144.3
     - 139.6
     - 110.5
     - 106.8
   * - ``cfg_addr``
     - setup
     - 51.1
     - no path
     - 31.5
     - no path
     - 22.9
     - no path
   * - ``cfg_addr``
     - hold
     - 7.8
     - 11.2
     - 8.8
     - 11.0
     - 11.3
     - 12.9
   * - ``cfg_rdata``
     - clock to output, max
     - 198.9 *
     - 213.3
     - 138.8
     - 148.8
     - 104.8
     - 112.2
   * - ``cfg_rdata``
     - clock to output, min
     - 172.8
     - 169.2
     - 124.2
     - 121.3
     - 95.5
     - 93.1
   * - ``cfg_req``
     - setup
     - 397.1
     - 386.2
     - 276.9
     - 269.8
     - 210.5
     - 205.2
   * - ``cfg_req``
     - hold
     - -9.7
     - -5.1
     - -4.6
     - -1.6
     - 0.6
     - 2.9
   * - ``cfg_wdata``
     - setup
     - 67.2
     - no path
     - 41.7
     - no path
     - 30.6
     - no path
   * - ``cfg_wdata``
     - hold
     - 7.0
     - 10.9
     - 8.6
     - 11.0
     - 11.1
     - 12.9
   * - ``cfg_write``
     - setup
     - 46.6
     - no path
     - 27.9
     - no path
     - 20.4
     - no path
   * - ``cfg_write``
     - hold
     - 7.4
     - 10.8
     - 8.6
     - 10.8
     - 11.2
     - 12.8
   * - ``est_data``
     - clock to output, max
     - 395.5 *
     - 443.7
     - 284.2 *
     - 316.6
     - 219.4 *
     - 243.0
   * - ``est_data``
     - clock to output, min
     - 342.0
     - 349.8
     - 248.7
     - 252.4
     - 194.5
     - 195.9
   * - ``est_ready``
     - setup
     - 107.4 *
     - 83.9
     - 70.9 *
     - 55.6
     - 53.7
     - 43.1
   * - ``est_ready``
     - hold
     - 163.4 *
     - 183.2
     - 125.3
     - 137.8
     - 101.3
     - 109.5
   * - ``est_subcarrier``
     - clock to output, max
     - 373.9 *
     - 418.5
     - 268.3 *
     - 298.4
     - 207.4 *
     - 229.2
   * - ``est_subcarrier``
     - clock to output, min
     - 338.5
     - 346.1
     - 246.4
     - 249.9
     - 192.8
     - 194.0
   * - ``est_symbol``
     - clock to output, max
     - 431.8 *
     - 478.6
     - 308.9 *
     - 340.5
     - 239.9 *
     - 263.0
   * - ``est_symbol``
     - clock to output, min
     - 388.9
     - 395.5
     - 282.3
     - 285.0
     - 221.1
     - 221.7
   * - ``est_valid``
     - clock to output, max
     - 469.6 *
     - 521.7
     - 344.2 *
     - 380.2
     - 273.5 *
     - 299.9
   * - ``est_valid``
     - clock to output, min
     - 373.5
     - 379.2
     - 272.9
     - 275.3
     - 215.6
     - 216.1
   * - ``pilot_data``
     - setup
     - -11.6 *
     - -33.0
     - -24.1
     - -38.0
     - -27.6
     - -37.1
   * - ``pilot_data``
     - hold
     - 145.6 *
     - 169.7
     - 112.5 *
     - 127.8
     - 97.7
     - 107.9
   * - ``pilot_ready``
     - clock to output, max
     - 462.7 *
     - 514.8
     - 340.9 *
     - 377.3
     - 271.4 *
     - 298.1
   * - ``pilot_ready``
     - clock to output, min
     - 377.8
     - 381.9
     - 275.4
     - 276.0
     - 216.3
     - 215.4
   * - ``pilot_subcarrier``
     - setup
     - 99.5
     - 91.1
     - 70.7
     - 62.7
     - 57.5
     - 51.3
   * - ``pilot_subcarrier``
     - hold
     - 148.5
     - 154.8
     - 108.8
     - 112.6
     - 87.4
     - 89.8
   * - ``pilot_symbol``
     - setup
     - 107.2 *
     - 80.0
     - 74.3 *
     - 54.6
     - 63.4 *
     - 43.5
   * - ``pilot_symbol``
     - hold
     - 172.9
     - 186.5
     - 131.4
     - 138.8
     - 105.7
     - 112.1
   * - ``pilot_valid``
     - setup
     - 51.0
     - 46.8
     - 32.2
     - 29.3
     - 22.1
     - 20.1
   * - ``pilot_valid``
     - hold
     - 150.2
     - 159.7
     - 113.5
     - 119.2
     - 90.7
     - 94.7

No path behind these ports starts or ends at an SRAM (the port paths of the hand-off check
hold no SRAM pin), so none of the figures rests on the SRAMs' typical-only timing views, and
none is marked as an estimate.

The differences over the tolerance have two causes, which both belong to the sign-off's
setting and not to the block:

- The sign-off drives every port, clocks included, from a BUFx4. On ``core_clk`` that puts
  16.8 to 19.1 ps at SS in front of the whole tree, which shortens the setup and lengthens
  the hold of every input and lengthens every clock to output. The models leave the driver
  out on purpose, because the top level times its own driver on its own net. This explains
  most of the inputs' gap (about the driver's 17 to 19 ps at SS, and half that at FF) and
  about half of each output's gap.
- The sign-off derates cells and nets by 5% late and early. The models carry no derate. This
  is the rest of the late clock to output (about 5% of a 400 to 500 ps path), and shows
  alone on ``cfg_ack`` and ``cfg_rdata``, whose clock port has only 3 to 4 ps of driver.

With its own driver on the clock pin and the same derates on the model's arcs, the top level
sees what the sign-off saw. Part of the remaining few picoseconds is extraction: the views'
parasitics come from the layout tool's extractor, the sign-off's from OpenROAD's, and the port
slacks of the two differ by up to 13.0 ps at SS (next section).

Stand-alone constraints
=======================

The project's constraints take their port budgets from the sign-off command's SDC helper,
which the integrator does not have. Its ``at_mean_arrival`` returns ``-clock CLOCK
-reference_pin PIN``, where PIN is the clock pin of the register whose arrival is nearest the
mean arrival over the clock's registers. The timer then starts an input's delay from that
pin's arrival (the late one for ``-max``, the early one for ``-min``) and ends an output's
delay there too.

``make handoff`` finds the reference pin of each clock for each mode and corner in a session
of its own on the hand-off parasitics, and writes ``chest_MODE_CORNER.sdc`` from the project's
constraints with the reference resolved into plain delays. Each delay is the outside budget
plus (input) or minus (output) the pin's arrival, with both figures in a comment, for example
at SS:

.. code-block:: tcl

   set_input_delay -clock core_clk -max 553.5 $core_inputs ;# 280 + 273.5
   set_output_delay -clock core_clk -max 81.5 $core_outputs ;# 355 - 273.5

The files also hold the clocks (propagated), the uncertainty, the driving cells and loads,
the derates, the case analysis of each mode and the crossing bounds with their reasons, and
source nothing. A reset bound with ``-ignore_clock_latency`` counted an output's whole outside
budget at sign-off, so its bound to each output is cut by the reference arrival.

The check (``sdc_check.txt``) reads the hand-off netlist, the hand-off SPEF and one of these
files in a fresh OpenSTA session started in an empty folder, one mode and corner a session,
and compares every port path with the sign-off's own report at that corner. On this layout:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - port paths
     - largest difference
     - worst setup, hand-off against sign-off
   * - func
     - SS
     - 803
     - 13.03 ps
     - 41.6 ps against 39.1 ps
   * - func
     - TT
     - 798
     - 8.63 ps
     - 143.2 ps against 143.0 ps
   * - func
     - FF
     - 787
     - 5.83 ps
     - 192.8 ps against 194.0 ps
   * - shift
     - SS
     - 3,004
     - 13.03 ps
     - 3,401.2 ps against 3,401.5 ps
   * - shift
     - TT
     - 2,999
     - 8.63 ps
     - 3,467.8 ps against 3,468.6 ps
   * - shift
     - FF
     - 2,988
     - 5.83 ps
     - 3,504.7 ps against 3,505.7 ps

All are within the tolerance of 14.18 ps. The largest difference sits on the long net from
``scan_in[13]`` to its first flop, which the hand-off extraction reads faster than the
sign-off's. The differences come from the parasitics. In a trial
outside make (func, SS), the same constraints written from reference pins found on the
sign-off's SPEF and timed on that SPEF gave the sign-off's port slacks to 0.02 ps. The margin at SS is small, so a new layout
can fail the check on extraction alone; the check then says which ports.

In shift mode the kit's clock gates stop the clock once case analysis holds their test
enable high, and OpenSTA leaves every register behind them unclocked. The check therefore
reads run-time copies of the kit's sequential Liberty files in which the gates' clock arcs
have no enable condition (``scripts/handoff_gate_view.py``). A top level that times shift
mode needs the same copies.

Resets and the register port
============================

Both resets are active low, asserted asynchronously and released by synchronizers inside the
block. Each must be held for at least 40 ns (specification, section "Resets", "Minimum
length"). ``pilot_ready``, ``est_valid`` and ``cfg_ack`` fall as soon as the reset behind them
asserts, and after a core reset software writes the Wiener table again before the first RS
symbol. The interface document, section "Resets against transfers", gives the outcome of
each reset against a transfer in flight.

The register port is a four-phase handshake on ``cfg_clk`` (interface document, section
"Register port", "Protocol"). ``cfg_ack`` rises at most ten ``cfg_clk`` cycles after
``cfg_req``.

Power
=====

The workload run of the sign-off gives 121.8 mW per instance at TT. That figure counts the
SRAMs twice. The sign-off adds the specification's SRAM power (3 mW for each 256x64 and 5 mW
for each 256x128 macro, 52 mW for the 14) to the Liberty power of every instance, and the
kit's SRAM views already charge 55.0 mW of their own: each view's clock pin takes 1.345 pJ on
each edge, which gives 3.79 mW per macro at 1.41 GHz (the same in all 14, so each clock pin
toggles every cycle), and each view leaks 0.13 mW. ``make handoff-report`` (``handoff/power.txt``) splits the run:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAMs, specification's figure
     - 52.0
   * - SRAM views: clock pins, leakage, pins
     - 53.1, 1.8, 0.04
   * - registers and latches
     - 6.18
   * - clock tree buffers and clock gates
     - 3.77, 0.43
   * - other cells
     - 4.42
   * - total (sign-off)
     - 121.8

Leakage of the standard cells is 0.16 mW at TT (about seven times that at SS). For the top
level's budget we take 52.0 + 14.8 = 66.8 mW per instance, 134 mW for both, as an estimate
that rests on the specification's SRAM figures. The sign-off's 121.8 mW stays the bound for
the block's own grid.

Power grid
==========

VDD and VSS are the M9 straps of the block's mesh, 1.6 um wide at a pitch of 21.6 um, over
M8 straps of the same size. The top level joins them from above. The block's own static IR
drop at the sign-off's 121.8 mW, with the straps as ideal sources, was 8.3 mV (1.19% of the
0.7 V supply of the sign-off's analysis at TT). The specification allows 18.9 mV per rail
(3% at 0.63 V), so the top level's grid and bumps may take 10.6 mV down to the block's straps.
Since the power figure counts the SRAMs twice, the block's share is on the safe side.

CHAINS = 1
==========

With ``CHAINS`` = 1, ``pilot_data`` and ``est_data`` are 32 bits wide. One chain's
transforms, history and their memories go, leaving 5 macros of 256x64 and 3 of 256x128 (30 mW
of SRAM by the specification). The one-chain derivative ``chest_1ch`` (release 1.4) is that
block in an outline of its own, 194.40 x 129.60 um, with its own pins and pin order; none of
the figures in the sections that follow holds for it. Section "Release 1.4: four instances of
the one-chain derivative" gives its views, pins, clock, power, grid and scan.

Scan
====

The block has 16 scan chains of 953 or 954 flops between ``scan_in[i]`` and ``scan_out[i]``.
Chains 14 and 15 invert, since the kit's scan flop has only an inverted output; the other
chains pass data unchanged. Chain 15 starts in the ``cfg_clk`` domain and passes to
``core_clk`` through a lockup latch. In test, ``scan_mode`` is held high (it bypasses the
reset synchronizers, so the reset pins control every reset) and ``scan_en`` selects shift;
both clocks run at 10 ns. The six flops of the reset synchronizers and the core-up flag have
asynchronous clears and are not on the chains.

Checks at the top level
=======================

- Flat timing with the block's netlist, SPEF and stand-alone constraints gives the block's
  internal paths, which the Liberty views leave out.
- Hold inside the block has +11.7 ps at FF at sign-off. The flow aims every hold repair at
  10 ps plus the measured gap between its own timing and the sign-off's (run record "Hold
  target from the flow-to-sign-off gap"), because flat timing at a top level was seen to
  read 4 to 6 ps less than the block alone. Flat hold at the top level, with the block's
  SPEF, shows whether the top's own clock tree keeps it.
