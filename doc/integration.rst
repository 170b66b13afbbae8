=================
Integration notes
=================

``chest`` is delivered as a hard macro for the modem's top level. The modem carries two
instances, one per receive-antenna pair, each built with ``CHAINS`` = 2. These notes say
what the top level needs to place, connect, clock and time it. The figures are those of the
signed-off layout (run record "First passing whole sign-off").

Views
=====

``make handoff`` writes every view into ``build/chest/handoff/`` from the final layout:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``chest.gds``
     - the SRAMs are the kit's abstract macros and carry no transistors
   * - abstract
     - ``chest.lef``
     - 291 signal pins, VDD and VSS on M9, obstructions on M1 to M9
   * - timing
     - ``chest_ss.lib``, ``chest_tt.lib``, ``chest_ff.lib``
     - one session per corner, functional mode, from constraints without driving cells
   * - netlist
     - ``chest.v``
     - final netlist without fill and tap cells
   * - parasitics
     - ``chest_ss.spef``, ``chest_tt.spef``, ``chest_ff.spef``
     - the kit has one set of extraction rules, so the three describe the same wires
   * - constraints
     - ``chest_func.sdc``, ``chest_shift.sdc``, ``chest_crossings.tcl``
     - both modes source the sign-off command's SDC helper from the machine

The SRAM timing inside the views rests on the kit's typical-only SRAM models, derated by
10%, so SRAM paths are estimates.

Size and pins
=============

The die is 250.56 x 168.48 um with a core of 246.24 x 164.16 um. The pin order is frozen
(interface document, section Pin order): ``pilot_`` on the west edge around its middle,
``est_`` on the lower half of the east edge, and the clocks, resets, register port and scan
ports on the south edge. Signal pins sit on M4 (west and east) and M5 (south). Signals in
the block use M2 to M7; M8 and M9 carry only the power mesh, so the top level may route
signals over the block on M8 and M9 only where its own power plan leaves room.

Power
=====

VDD and VSS are the M9 straps of the block's mesh, 1.6 um wide at a pitch of 21.6 um. The top
level joins them from above. The block's own static IR drop was 1.19% of the supply with the
straps as ideal sources; the top level's grid adds its own drop to this, and the two together
must stay within the modem's 3% per rail. Power at the workload is about 122 mW per instance
at the typical corner, of which 107 mW is the specification's SRAM power (estimate).

Clocks and timing
=================

- ``core_clk`` (0.709 ns) and ``cfg_clk`` (10 ns) are asynchronous. Every crossing inside the
  block is synchronized, so the top level times the two apart.
- The insertion delay of ``core_clk`` from the pin to the registers is about 265 ps at
  sign-off (own check at SS: 296.7 ps to the latest sink). The demodulator and equalizer
  balance their trees to it; the limit is 380 ps.
- Port budgets: pilot inputs are sampled with 280 ps of outside delay, estimates leave with
  355 ps of outside delay, both against the mean clock arrival at the block's registers. The
  register port has 4.5 ns each way on ``cfg_clk``.
- Every ``pilot_`` and ``est_`` output comes from a register; ``pilot_ready`` and
  ``est_valid`` are additionally gated by the core reset.

Resets
======

Both resets are active low, asserted asynchronously and released by synchronizers inside the
block. Each must be held for at least 40 ns (four ``cfg_clk`` cycles). ``pilot_ready``,
``est_valid`` and ``cfg_ack`` fall as soon as the reset behind them asserts. After a core
reset the Wiener table must be written again before the first RS symbol (the specification,
section Resets).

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

- Flat timing with the block's netlist and SPEF gives the block's internal paths, which the
  Liberty views leave out.
- Hold inside the block had +5.6 ps at the fast corner at sign-off, which is little; flat
  hold at the top level, with the block's SPEF, shows whether the top's own clock tree
  keeps it.
