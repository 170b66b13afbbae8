013 Clock tree for the floorplan
================================

Run: tree-stage trials from the placed database of the current netlist (one
``clock_tree_synthesis`` call each, judged with placement parasitics at SS and FF), the flow
of commit f718ef9 to GDS, ``make check-clock`` on its routed layout and sign-off's layout
groups (out folder ``layout1``). The earlier figures are those of the signed-off layout of
commit 5982424.

The own clock check gave 53.7 ps of skew over all sinks at SS against the 60 ps limit. About
19 ps of it came from the 14 SRAM clock pins, which arrived before the earliest register; the
registers alone spread over 34.8 ps. The tree was one call with a 40 ps skew target and the
placer's positions of the clock gates.

Where the SRAM clocks should arrive
-----------------------------------

We timed both sides of every SRAM on 5982424's layout with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - side
     - setup at SS
     - hold at FF
   * - read (SRAM clock to the read-data registers)
     - +403 ps
     - +140 ps
   * - write (registers to the SRAM inputs)
     - +96 ps
     - +7.2 ps

Early SRAM clocks buy setup on the read side, which does not need it, and spend hold on the
write side, which is the tightest hold group because the SRAMs ask for 50 ps of hold. The
rule is therefore balance: the SRAM clock pins arrive inside the registers' window, and the
write side's hold is mended by buffers at the SRAM inputs.

Causes in the tree
------------------

The six unit clock gates each clock 423 to 3,438 registers, and the placer had left them
18 to 105 um away from their groups (the transform's gate 105 um, the output pass's 43 um).
Their branches started far from their registers, and the builder balanced them coarsely.

.. list-table::
   :header-rows: 1

   * - trial at the tree stage (SS, placement parasitics)
     - all sinks
     - registers
     - SRAMs
     - setup WNS
   * - as before, skew target 40 ps
     - 45.6 ps
     - 34.6 ps
     - 11 ps before the registers to 19 ps inside
     - +31.2 ps
   * - skew target 25 ps
     - 21.3 ps
     - 21.3 ps
     - inside
     - +4.4 ps, insertion +25 ps
   * - no timing-driven balance
     - 39.2 ps
     - 37.7 ps
     - inside
     - +21.1 ps
   * - gates moved, skew target 40 ps
     - 42.6 ps
     - 33.5 ps
     - up to 9 ps before
     - +5.6 ps
   * - gates moved, skew target 30 ps
     - 31.5 ps
     - 31.5 ps
     - inside
     - +19.5 ps

The last trial is the flow now. Before the tree, every clock gate with 64 or more registers
moves to the middle of its registers and is legalized there. The builder then balances to
30 ps at its own corner, and reports::

   FLOW clock gate u_xf.u_clock_gate.u_icg: 3438 registers, moved 105.1 um
   [WARNING CTS-0912] The tree of core_clk has a skew of 23.7 ps, and routing may add 20.8 ps.
   [INFO CTS-0901]  Latency 268.5 - 292.2 ps, skew 23.7 ps, largest slew at a register 37.6 ps

The lower setup slack of the trials is that of the ingress port paths before repair, which
the later stages recover (+39.8 ps at sign-off).

Result
------

.. list-table::
   :header-rows: 1

   * - figure (own check unless noted)
     - 5982424
     - f718ef9
   * - skew over all sinks, SS / TT / FF
     - 53.7 / 44.9 / 40.7 ps
     - 25.9 / 19.6 / 17.9 ps
   * - skew over registers alone, SS
     - 34.8 ps
     - 24.9 ps
   * - earliest SRAM clock against the earliest register, SS
     - 18.9 ps before
     - 1.0 ps before
   * - insertion delay, SS / TT / FF
     - 296.7 / 221.0 / 177.2 ps
     - 283.7 / 207.7 / 164.6 ps
   * - sign-off clock latency and skew
     - 265 ps, 32.5 ps
     - 257 ps, 24.9 ps
   * - sign-off clock slew at registers (TT)
     - 22.9 ps
     - 22.9 ps
   * - clock buffers (core_clk)
     - 825
     - 827
   * - SRAM read side, setup at SS / hold at FF
     - +403 / +140 ps
     - +388 / +160 ps
   * - SRAM write side, setup at SS / hold at FF
     - +96 / +7.2 ps
     - +103 / +13.8 ps
   * - sign-off setup / hold slack
     - +31.3 / +5.6 ps
     - +39.8 / +11.7 ps

The SRAM sides were timed as above, with sign-off's parasitics of each layout; the write
side's hold is set by the hold repair at the SRAM inputs. The hold target of record 012 changed in the same build. The own check measures every sink
with our own extraction, one RC set for all corners; sign-off's skew figure is its own.
