023 1.6 GHz grade: hold allowance by class
==========================================

Release 1.2 aimed every hold repair at 18 ps at FF: sign-off's 10 ps plus an 8 ps allowance
for the flow reading more hold slack than sign-off. The 8 ps came from two port inputs of the
first grade layout (record 021); every internal endpoint stayed within release 1.0's 2.5 ps.
This record gives each class its own allowance and measures what it saves.

Runs: the grade's flow at 8 threads from the floorplan to the ECO stage at commit df57f45,
``signoff run signoff/chest_1600.toml --only timing`` on its layout, the hold-gap check on
that run's parasitics (``make check-hold-gap`` with ``CHECK_SIGNOFF`` pointed at it), ``make
grade-unit-counts`` and ``make grade-report-leakage``. Release 1.2's figures are from its
layout (commit 8684177), counted again with the hold-buffer classes added at commit df57f45.

Cause
-----

Repair has one hold margin for the whole design. The gap on port inputs has two parts (record
021): the flow takes the mean clock arrival that port budgets count from 3 to 5 ps later at FF,
and the flow's extraction puts about 0.8 fF more on the input nets. The first part follows
from how the reference register is chosen: the constraints' helper picks one register for
all corners loaded in a session, nearest the mean at each, while sign-off times one corner a
session. We tried reading the constraints after extraction on release 1.2's layout, so that
the reference is chosen on extracted arrivals: the gap on ``scan_in[1]`` rose from 5.3 to
6.4 ps. The corner part stays as long as one session repairs both corners, so the cause is
not removed.

Fix
---

The grade's settings give port inputs their own allowance (``hold_port_flow_gap``, 8 ps) and
keep release 1.0's 2.5 ps for the rest. Once the tree is built, the flow lowers each input's
minimum delay by the difference (5.5 ps), read back from the timer with its clock and
reference register, so repair pads port-input paths to 18 ps and all others to 12.5 ps. The
hold-gap check now compares, besides sign-off's 100 worst endpoints, the 100 worst hold paths
from input ports, each named by its port, and holds each class to its allowance. It reads
sign-off's constraints without the flow's lowering.

::

   hold_gap internal: largest excess +1.8 ps within 2.5 ps (gen_chain[1].u_xf_ram_3.u_macro/wd_in[21], 100 endpoints)
   hold_gap port input: largest excess +3.5 ps within 8.0 ps (u_regs.wien_holding[12]$_SDFFE_PP0P_/SI, 100 endpoints)
   hold_gap: PASS, internal within 2.5 ps, port input within 8.0 ps

Seen failing on the same data: at a 3.0 ps port allowance ("FAIL hold_gap port input: flow
reads up to +3.5 ps more hold slack than signoff"), and at a 1.5 ps internal allowance on
release 1.2's data. A class without paths fails too.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8684177)
     - allowance by class (df57f45)
   * - hold buffers: scan input / SRAM input / port input / other
     - 8,455 / 1,539 / 247 / 2,456
     - 4,552 / 1,053 / 221 / 1,039
   * - hold buffers, total
     - 12,697
     - 6,865
   * - cells placed
     - 86,470
     - 80,142
   * - setup, hold at sign-off (timing only)
     - +17.4 ps, +14.5 ps
     - +22.2 ps, +11.6 ps
   * - worst sign-off hold on a port path
     - +14.5 ps (``scan_in[1]``)
     - +18.0 ps (``cfg_wdata[5]``)
   * - standard-cell leakage TT / SS
     - 204.9 / 1,562.0 uW
     - 193.1 / 1,484.9 uW
   * - SLVT share
     - 12.4%
     - 12.6%

A hold buffer is counted as a port input when a port feeds it through buffers alone, else by
what it leads to: a scan input only, an SRAM input, or any other input (mixed scan and other
inputs count as other). Hold at sign-off fell from +14.5 to +11.6 ps, above the 10 ps kept
for top-level timing, and setup rose since fewer buffers sit on near-critical paths.

Half of the remaining hold buffers still lead to scan inputs alone. Record 024 takes those at
their cause. The hold-gap check was not run on this layout with the whole sign-off; that is
done on release 1.3's layout (record 026).
