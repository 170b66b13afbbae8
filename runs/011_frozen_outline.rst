011 Frozen outline
==================

Run: the floorplan stage of commit 8b85028 on the netlist of commit 5982424 and on the
netlist after the equivalence fix in ``chest_regs``, each in a scratch build, and the
floorplan check on the placed layout of 5982424.

Until this change the floorplan stage sized the core from each netlist at 63%
utilization, so every synthesis could move the die, the macros and the pins. The
integrator plans with the outline since RTL freeze, so the die, the core, the 14 macro
corners and the first pin of each edge are now fixed figures in the flow settings. The
stage estimates the utilization that a new netlist needs in the frozen core and stops
above 65% instead of resizing.

.. list-table::
   :header-rows: 1

   * - figure
     - before (sized from the netlist)
     - after (frozen)
   * - die
     - 250.56 x 168.48 um, recomputed each run
     - 250.56 x 168.48 um, set
   * - core
     - 246.24 x 164.16 um at 63% of the netlist
     - 246.24 x 164.16 um, set
   * - macros
     - placed from the core edges
     - corners from a table, checked by the floorplan check
   * - first pins (west, east, south)
     - from the core height and the ``wien_ram`` edge
     - 92.40, 51.36 and 149.12 um, set
   * - netlist that no longer fits
     - moves the outline
     - stops the stage above 65%

The floorplan of 5982424's netlist came out byte for byte equal to the one that the
sizing script had made. The new netlist needs 62.5% of the frozen core by the stage's
estimate, 62.8% once placed with taps::

   FLOW floorplan: cells 11874.3 um2, macros 13342.6 um2, frozen core 246.24 x 164.16 um, expected utilization 62.5%
   FLOW floorplan: utilization 62.8% (cells, taps and macros 25374.3 um2 over 40422.8 um2)

Both new stops were seen to fire. With the limit lowered to 60% the stage ended with
``floorplan: the netlist needs 62.5% of the frozen core, over the 60% that the outline
allows``. The floorplan check, given settings with a 252.72 um die and one macro moved by
10 nm, printed ``FAIL die 250.56 x 168.48 um, not the frozen 252.72 x 168.48`` and ``FAIL
gen_chain[0].u_xf_ram_1.u_macro: at 36.160 124.320 N, not the frozen 36.160 124.330 R0``.

The sign-off's ``die_area_um2`` goal (at most 42,215 um2) is judged by the next whole
sign-off.
