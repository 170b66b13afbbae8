021 1.6 GHz grade: closure of hold allowance and clock slew
===========================================================

The first grade layout (record 020) met sign-off's timing but failed two own checks: the flow
read up to 7.7 ps more FF hold slack than sign-off on two port inputs, and 17 tree-buffer
inputs had more than 60 ps of slew at SS. Three runs followed, each from the stage that
changed, and the third is the grade's layout.

Runs: ``make grade-gds`` at 8 threads after each change to ``flow/settings_1600.tcl`` and
``flow/cts.tcl``, then ``make grade-check-clock-slew grade-check-clock`` on the routed
layout. The last one is the layout of commit 8684177 (flow files as in 4d353b5), signed off
with ``signoff run signoff/chest_1600.toml --record``, checked with ``make grade-checks`` and
timed with ``make grade-worst-paths``.

Hold allowance
--------------

The project aims every hold repair at sign-off's 10 ps plus the measured excess of the flow's
own FF hold slack over sign-off's (record 012). On the grade that excess was 7.7 ps, on
``scan_in[7]`` to a register's scan input, and 3.9 ps on ``pilot_symbol[5]``; every internal
endpoint of sign-off's worst 100 stayed within 2.5 ps. The gap on the port inputs has two
parts, read from both sides' path reports::

   sign-off: scan_in[7] arrival 147.0 ps, input152/Y 170.1 ps (net152 3.98 fF), slack 11.8 ps
   flow:     scan_in[7] arrival 151.8 ps, input152/Y 175.8 ps (net152 4.79 fF), slack 19.5 ps

The port delay counts from the mean clock arrival, which the flow takes 3 to 5 ps later at FF
than sign-off, and the flow's extraction puts 0.8 fF more on the input net. The grade's
settings set the allowance to 8 ps (hold margin 18 ps). We kept the project's rule rather than
a rule for ports alone, since the flow's repair has no per-endpoint margin. It costs hold
buffers: 12,697 instead of 6,972, 2.0 points of the core instead of 1.1.

Tree-buffer distance
--------------------

The slew misses sat on the trunk of the core root and of the denoiser's clock gate
(``clkbuf_0__016529_`` at 105.9, 101.3 um drove ``clkbuf_leaf_0__016529_`` at 67.6, 48.3 um).
Sign-off's clock-slew figure looks only at register clock pins at TT, where the worst was
25 ps. The tree builder's ``-distance_between_buffers`` bounds the way between two cells of
the tree. At 60 um the slew passed (49.5 ps at SS) but the insertion rose from 294.2 to
365.2 ps at SS against the 380 ps limit, since every branch gained levels. At 75 um the slew
is 47.0 ps and the insertion 336.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup
     - worst tree-pin slew at SS
     - insertion at SS
     - hold buffers
   * - 1 (record 020)
     - release 1.0's settings
     - +20.8 ps
     - 65.3 ps (fails)
     - 294.2 ps
     - 6,972
   * - 2
     - hold allowance 8 ps
     - +16.7 ps
     - 65.3 ps (fails)
     - not measured
     - about 12,000
   * - 3
     - and tree cells within 60 um
     - +20.6 ps
     - 49.5 ps
     - 365.2 ps
     - not counted
   * - 4
     - tree cells within 75 um
     - +16.8 ps
     - 47.0 ps
     - 336.1 ps
     - 12,697

Run 2's sign-off was stopped when run 3 started, since it would have read a layout that was
being rewritten.

Result
------

Sign-off of run 4 passed every check except ``rebuilt``, which waited for the grade's views:
setup +17.4 ps, hold +14.5 ps. The own checks all pass: clock insertion 336.1 ps and skew
38.6 ps at SS over all sinks with the SRAMs (FF 196.9 and 25.1 ps, TT 246.8 and 28.3 ps),
tree-pin slew 47.0 ps at SS, 35.2 ps at TT and 30.3 ps at FF in both modes, SLVT 12.4%, the
routed floorplan, scan shift through 16 chains of 957 and 956 flops, the four-state reset,
the recursion (+39.7 ps into the level registers from ``s_q[0]``, +41.2 ps on the self-loop,
+33.8 ps into ``keep``, 16.6 ps of skew over its 155 launch and capture registers), and the
hold gap (largest excess 5.3 ps within 8 ps).

Setup fell from +24.6 to +17.4 ps, and the worst class is now the ports: ``pilot_subcarrier[7]``
to ``u_ingress.subcarrier_q[0]`` has 242.5 ps of cells and 2.2 ps of wire, and its register's
clock arrives 44.2 ps before the mean arrival that the port delay counts from (27.7 ps on run
1), since the deeper tree spreads the arrivals more. The worst internal classes are the
Doppler unit (+29.2 ps, 550.4 ps of cells), the interpolators (+30.0 ps) and the noise
floor's ``keep`` (+33.0 ps). No path's logic depth limits the grade: the worst allows a period
of 625 - 17.4 = 607.6 ps, and the port path would gain most from an ingress register clocked
nearer the mean arrival, not from fewer cells. Hold is worst on port inputs (+14.5 ps on ``scan_in[1]``),
then inside the denoiser (+16.8 ps).

Not done: a hold allowance for port inputs alone, which would save about 5,700 hold buffers;
the flow-to-sign-off gap on port inputs itself (reference arrival and input-net extraction)
is not removed.
