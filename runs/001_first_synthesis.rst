001 First synthesis at full size
================================

Run: ``make synth`` on the complete RTL with ``CHAINS`` = 2, LVT and SLVT cells at the
slow corner, clock gating on, registers kept.

.. code-block:: text

   cells                               67392      10777 um2
   cells without buffers and ties      67309
   flip-flops                          15268
   clock gates                           672
   SLVT share                           4.9 %
   macros                                 14      13071 um2 (Liberty area)

Decisions:

- ``CHAINS`` stays 2. The count is nearer 84,000 than a one-chain build could be, and far
  under the 110,000 at which one chain would be forced.
- The floorplan script sizes the core from the netlist's cell area, taps and the LEF area
  of the macros: 246.24 x 164.16 um at 62.8% utilization.

The count is 20% under the plan's 84,000. The plan's unit table came from estimates; the
largest units came out smaller (transform engine about 18,700 cells, interpolators and
egress about 25,400) because the multipliers are written as Booth carry-save trees.
