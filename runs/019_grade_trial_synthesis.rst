019 1.6 GHz grade: trial synthesis at 0.625 ns
==============================================

The grade starts from release 1.1's sources as ``make eco-src`` writes them, with no RTL
change. The first run synthesized them with release 1.0's script and settings against the
grade's functional constraints (``constraints/chest_1600_func.sdc``, ``core_clk`` at 625 ps),
before any layout setting was chosen, to learn whether the frozen outline holds the grade.

Runs: ``make grade-synth`` on commit 5adc384 (8 threads, 14 s). The synthesis of the first
layout (record 020) and of every later grade run gave the same netlist, cell for cell.

A first attempt read no clock at all. Synthesis reads a constraint file only from the
constraint folder and the sign-off helper's folder, so ``source`` of the period from the flow
folder failed and every port delay lost its clock (``SDC-002 ... couldn't read``). The period
now lives in ``constraints/chest_1600_period.tcl``, which both modes' constraints read first.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 0.709 ns
     - grade at 0.625 ns
   * - cells
     - 66,969
     - 66,942
   * - cell area without macros
     - 10,774.4 um2
     - 10,775.0 um2
   * - flip-flops
     - 15,311 (4,467.1 um2)
     - 15,311 (4,467.8 um2)
   * - clock gates
     - 672
     - 672
   * - SLVT cells
     - 4,484 (6.7%)
     - 4,375 (6.5%)
   * - expected utilization at the floorplan, scan twins counted
     - 62.6%
     - 62.6%

Synthesis gives the same size at both periods. Its own estimate missed the clock at both
(by 204 ps at 0.709 ns and 93 ps at 0.625 ns), and release 1.1 still closed with +38.9 ps, so
the estimate does not judge the grade. Its worst paths were the core reset synchronizer to
``pilot_ready`` (a reset path that the layout times against the port budget from the mean
clock arrival), ``u_out.tap_enable`` into the interpolators' operand adders (695 ps of cells
by the estimate) and ``cfg_rst_n`` to ``cfg_ack``.

Decision
--------

The grade keeps the outline, the 65% floorplan stop and the placement density of release
1.0, and sets them in its own settings (``flow/settings_1600.tcl``) with the derivation from
the first layout's routed density (record 020). Setup was to be won by sizing and threshold
swaps in the layout, which add no area, and the first layout was run with release 1.0's flow
settings unchanged.

Not checked here: timing of the netlist beyond synthesis's own estimate.
