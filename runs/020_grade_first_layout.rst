020 1.6 GHz grade: first placement and first route
==================================================

The first grade layout ran release 1.0's flow unchanged on the netlist of record 019, with
the grade's constraints, in release 1.0's outline, macro places and pins. It went through
placement, scan, the clock tree, global and detailed routing and the ECO stage on the routed
database, and was then signed off whole, checked with the own checks and timed by class.

Runs: ``make grade-gds`` on commit 5adc384 with the grade's settings of that commit (layout
kept as ``build/chest_1600_run1``), ``signoff run signoff/chest_1600.toml`` on it, ``make
grade-checks`` and ``make grade-worst-paths`` (on sign-off's parasitics), all at 8 threads.
An earlier trial of the same netlist through the unchanged flow, without the grade's settings
file, had passed sign-off's timing groups at +28.8 ps setup and +10.7 ps hold.

Placement and route
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - flow setup WNS
     - flow hold WNS
     - cells
     - SLVT
   * - placement (ideal clocks)
     - +34.1 ps
     - -18.5 ps (before the tree)
     - 72,488
     - 12.0%
   * - clock tree and repair
     - +1.6 ps
     - +12.2 ps
     - 78,813
     - 8.9%
   * - global route and repair
     - +21.9 ps
     - +12.5 ps
     - 80,263
     - 8.7%
   * - detailed route
     - +18.7 ps
     - +6.1 ps
     - 80,263
     - 8.7%
   * - ECO stage on the routed database
     - +20.8 ps
     - +12.5 ps
     - 80,354
     - 8.7%

Global routing ended with 7 overflowing tracks on 7 gcell edges (release 1.0: 1), which
detailed routing cleared with no violation. The tree
builder reported 271.9 to 304.8 ps of latency and 32.9 ps of skew. At placement the worst
paths were the denoiser's ``alpha_q`` into its profile arithmetic, the output pass's
``history_read_pointer``, the noise floor and the interpolators' tap sums, all between
+34.1 and +37.6 ps.

Sign-off and worst paths
------------------------

Sign-off passed every check but ``rebuilt`` (no grade views yet) and ``record`` (no grade
rows yet): setup +24.6 ps, hold +9.6 ps, 80,354 cells, 65.5% utilization, IR drop 1.35%,
power 137.9 mW (estimates, the SRAMs at the grade's access rate). ``make grade-worst-paths``
equalled sign-off's worst slacks to 0.0 ps. The worst setup endpoint of each class at SS:

.. list-table::
   :header-rows: 1

   * - class
     - slack
     - path
     - cells
   * - interpolators
     - +24.6 ps
     - ``u_out.tap_enable[0]`` to ``u_interp.operand[31]`` (operand adder)
     - 527.4 ps
   * - denoiser
     - +26.6 ps
     - ``u_denoise.cycle[1]`` to ``difference_q[29]``
     - 545.5 ps
   * - ports
     - +27.2 ps
     - ``pilot_symbol[6]`` to ``u_ingress.open_q``
     - 250.2 ps
   * - noise floor
     - +27.7 ps
     - ``u_denoise.s_q[0]`` to ``floor_q[11]``
     - 532.8 ps
   * - butterflies
     - +27.9 ps
     - butterfly register to ``minus_imag[17]``
     - 557.3 ps
   * - Doppler
     - +29.8 ps
     - ``multiplicand[23]`` to ``term_rows_q[29]``
     - 530.7 ps

Every class is cell-dominated (wires 1 to 4 ps). The cell-dominated paths that took 600 to
612 ps of cells at release 1.0 now take 511 to 557 ps, from sizing and 8.7% SLVT, so no path's
logic depth limits the grade: the worst, the interpolators' operand adder, allows a period of
625 - 24.6 = 600.4 ps. The worst port path has 250 ps of cells against the 324 ps that a core
input leaves.

The corrected recursion report (record 018) gave +28.9 ps into the level registers
(``s_q[0]`` to ``floor_q[11]``), +38.5 ps on the self-loop and +36.8 ps into ``keep``, with
16.4 ps of skew over the 155 launch and capture registers and 2.4 ps over the 28 level
registers. The plan's estimates (about -9 ps and -4 ps) assumed release 1.0's cells; sizing
and SLVT took 30 to 40 ps off these paths.

Failures
--------

Two own checks failed on this layout, and both led to the closure runs (record 021):

- ``check-hold-gap``: the flow read up to 7.7 ps more FF hold slack than sign-off on
  sign-off's worst 100 endpoints, against the 2.5 ps that the hold margin allows. Two
  endpoints were over, both port inputs: ``scan_in[7]`` (+7.7 ps) and ``pilot_symbol[5]``
  (+3.9 ps). The flow's reference clock for the port delays arrived 3 to 5 ps later than
  sign-off's at FF, and the input net extracted 0.8 fF heavier. Sign-off's worst hold,
  +9.6 ps on ``scan_in[7]``, is under the 10 ps that the block keeps for the top level.
- ``check-clock-slew`` (new, every clock-tree pin): 17 tree-buffer inputs had 61 to 65 ps of
  slew at SS against 60 ps, on trunk nets of the core root and of the denoiser's clock gate
  that ran up to 90 um between tree cells. Register clock pins had at most 34 ps, which is
  all that sign-off's clock-slew figure (25.0 ps at TT) looks at.

Every other own check passed: clock insertion 294.2 ps and skew 34.5 ps at SS over all sinks
with the SRAMs, SLVT 8.7%, floorplan, scan shift through 16 chains of 957 and 956 flops, and
the four-state reset.
