012 Hold target from the flow-to-sign-off gap
=============================================

Run: ``make check-hold-gap`` on the signed-off layout of commit 5982424 (final stage
``7_eco``, sign-off parasitics of that run), three more sessions on the same database to
isolate the cause, then the flow of commit f718ef9 to GDS and sign-off's layout groups on it
(``--only`` with every layout check, out folder ``layout1``).

Sign-off's FF hold slack had been set by chance. In run 004 the routed flow read +1.6 ps
where sign-off found -1.6 ps on a scan input, and the ECO stage of the next run saw no end
under its 5 ps margin. The +5.6 ps of the passing run came from an unrelated synthesis
change, not from a repair.

Cause
-----

``scripts/hold_gap.tcl`` times sign-off's worst FF hold endpoints (50 a path group, 100 in
all) once as sign-off does (OpenROAD, FF alone, sign-off's SPEF and library copies) and once
as the ECO stage does (the router's session with both corners and its own extraction).
``scripts/hold_gap.py`` compares them path by path. On 5982424's layout:

.. code-block:: text

   endpoint                                                  signoff   flow  d_data d_clock d_rest
   u_cfg_bridge.held_addr[6]$_DFFE_PP_/D                         5.3    5.8     0.7     0.2    0.1
   u_regs.gen_th_lag[1].gen_word[1].low[15]$_SDFF_PP0_/SI        5.6    6.2    -0.4    -1.2    0.2
   u_cfg_bridge.held_addr[8]$_DFFE_PP_/D                         5.6    6.2     0.9     0.2    0.1
   gen_chain[0].u_xf_ram_1.u_macro/addr_in[3]                    8.5   10.9    -1.0    -3.4    0.1
   flow minus signoff: mean +0.3 ps, largest +2.3 ps, smallest -0.7 ps

.. list-table::
   :header-rows: 1

   * - session against sign-off's
     - largest excess
     - mean
   * - flow's session and extraction (as the ECO stage)
     - +2.3 ps
     - +0.3 ps
   * - flow's session with sign-off's SPEF
     - +0.6 ps
     - 0.0 ps
   * - sign-off's session with the kit's unchanged sequential Liberty
     - 0.0 ps
     - 0.0 ps

The gap is the extraction. The largest share sits on the SRAM address pins, whose clock the
flow's extraction delivers about 3 ps earlier. The libraries, the corner set and the clock
arrivals at registers add nothing measurable. Shift mode needs no session of its own: its
worst FF hold endpoint and slack equal the functional mode's in every sign-off so far.

Fix
---

Every hold repair (after the tree, at global route and in the ECO) now aims at
``hold_signoff_margin`` + ``hold_flow_gap`` = 10 + 2.5 = 12.5 ps. The 10 ps are the margin
that we want sign-off to show, since flat timing at a top level was seen to read 4 to 6 ps
less than the block alone. The 2.5 ps cover the measured 2.3 ps. ``make checks`` now runs
``check-hold-gap``, which fails when the measured excess passes ``hold_flow_gap``; with an
allowance of 2.0 ps it failed on 5982424's layout.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - 5982424
     - f718ef9
   * - flow's FF hold slack at the ECO stage
     - +5.8 ps (nothing under its 5 ps margin, no repair)
     - +10.3 ps routed, +12.5 ps after the ECO
   * - sign-off hold slack, worst of all modes and corners (FF)
     - +5.6 ps
     - +11.7 ps
   * - sign-off hold slack at TT
     - +11.4 ps
     - +17.1 ps
   * - flow minus sign-off, largest over 100 endpoints
     - +2.3 ps
     - +1.2 ps
   * - hold buffers in the layout (HB1 / HB2 / HB3 / HB4)
     - 6,765 (4,773 / 1,098 / 573 / 321)
     - 7,221 (5,156 / 921 / 326 / 818)
   * - cells that the ECO added
     - none
     - 58 HB1xp67, on the ends under 12.5 ps
   * - sign-off setup slack (SS)
     - +31.3 ps
     - +39.8 ps

The worst FF hold endpoints of f718ef9 are scan shifts between neighbouring flops, at
+11.7 to +12.0 ps in sign-off (``build/chest/checks/hold_gap/gap.txt``, first lines)::

   endpoint                                                  signoff   flow
   u_out.gen_chain[0].u_interp.assembly[35]$_DFFE_PP_/SI        11.7   12.6
   u_xf.gen_chain[1].even_sample_q[13]$_DFF_P_/SI               11.8   12.8
   gen_chain[1].u_hist_ram_1.rdata[23]$_DFFE_PP_/SI             11.9   12.8
   u_out.gen_chain[0].u_interp.history_buffer[49]$_DFFE_PP_/SI  12.0   12.6

The ``cfg_addr`` and ``cfg_wdata`` inputs, worst before at +5.3 to +5.6 ps, now have
+13.2 ps or more; record 010 lists the ten worst by class. The ECO's cell list is
``build/chest/reports/7_eco/eco_cells.txt``. The clock tree of record 013 changed in the same
build, so the setup gain is not the hold change's alone.
