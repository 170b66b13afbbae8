010 Worst paths and cells by unit on the signed-off layout
===========================================================

Run: ``make worst-paths PATHS_SIGNOFF=build/signoff/layout1 PATHS_RECORD=runs/010_worst_paths.rst``
on the final layout of commit f718ef9 (stage ``7_eco``), with the parasitics of sign-off's
layout groups on it; the whole sign-off of record 014 judged the same layout. The first version
of this record (commit 6c1dbbc) read the layout of 5982424, and its figures are quoted below
where they explain the change. The timing target runs four OpenROAD sessions side by side on
one thread each, one for each mode and corner (setup at SS, hold at FF, modes ``func`` and
``shift``), and takes 2.5 minutes. ``make unit-counts`` counted both layouts.

Each session reads the routed DEF, the Liberty of its corner, the committed SDC of its mode and
the SPEF of its corner, with clocks propagated and the SDC's derates (5% on cells and nets, 10%
on the SRAMs). The SPEF is read before the SDC, so that the port budgets count from the routed
tree, and again after it, so that ``set_load`` reaches the reduced nets.

Agreement with the sign-off
---------------------------

The first sessions, on 5982424's layout, read the kit's sequential Liberty unchanged. In ``func`` they agreed with the
sign-off, but in ``shift`` only 1,440 of the sign-off's 32,362 hold endpoints and 3,178 of its
32,371 setup endpoints were timed, and the worst hold slack came out at +5.61 ps against +5.57 ps.
The clock gates' falling clock arc carries the condition ``(ENA) + (!ENA * SE)``, and with it
the timer stopped the clock at the gates while ``scan_en`` was held at 1. The script now reads
a copy of the sequential Liberty without that condition (written beside its output). With it,
all four sessions time the same endpoints as the sign-off. We compared every endpoint's slack
once, outside the make target, with the sign-off's own list for the same run (its timing
folder), and no endpoint differs by more than 0.01 ps, so the derates, the SRAM derate, the
parasitics, the propagated clocks and the loads agree with the sign-off's.

Tables
------

The tables below are copied unchanged from the formatter's output file
(``build/paths/worst_paths.rst``). On a new layout,
``make worst-paths ... PATHS_RECORD=runs/010_worst_paths.rst`` writes them again between the
two markers.

Column ``clock`` is the capture clock's latency minus the launch clock's. For a port it is
measured against the register nearest the mean arrival, which the port delays refer to, and it
is empty where ``-ignore_clock_latency`` drops the clocks. A negative value costs setup slack,
a positive one costs hold slack. Column ``port`` is the SDC's external delay. In setup,
``dominant`` names the largest of cell delay, wire delay and a capture clock that arrives
early. In hold it names the clock where the capture clock arrives later than the launch by
more than half of the path's delay, and otherwise the larger of cell and wire delay. Each class
is taken from the start and end points' names and cells. Paths that start or end at an SRAM pin
rest on the macros' typical-only timing with the 10% derate, and are marked as estimates.

.. worst-paths tables begin

.. csv-table:: Worst slack against the sign-off
   :header: "check", "this script (ps)", "sign-off (ps)", "difference (ps)"

   "setup, func, SS", "39.80", "39.80", "+0.00"
   "hold, func, FF", "11.70", "11.70", "+0.00"
   "setup, shift, SS", "586.28", "586.28", "+0.00"
   "hold, shift, FF", "11.70", "11.70", "+0.00"

.. csv-table:: 10 worst setup endpoints, func mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_denoise.difference_q[28]$_DFF_P_/D``", "``u_denoise.prof_valid_q$_DFFE_PP_``", "denoiser", "39.8", "607.9", "3.4", "-39.4", "", "cells", ""
   "``u_xf.gen_chain[1].u_upper.plus_real[17]$_DFF_P_/D``", "``u_xf.gen_chain[1].u_upper.gen_two[0].gen_bit[11].gen_register.real_bit$_DFF_P_``", "butterfly", "40.3", "611.6", "3.1", "-39.1", "", "cells", ""
   "``u_denoise.u_square_sum.sum[33]$_DFF_P_/D``", "``u_denoise.u_square_sum.merge_sum_q[0]$_DFF_P_``", "denoiser", "41.1", "602.1", "3.9", "-38.2", "", "cells", ""
   "``u_xf.gen_chain[0].u_lower.minus_real[17]$_DFF_P_/D``", "``u_xf.gen_chain[0].u_lower.gen_two[0].gen_bit[9].gen_register.real_bit$_DFF_P_``", "butterfly", "41.4", "599.4", "2.6", "-36.3", "", "cells", ""
   "``u_ingress.released_q$_SDFFE_PP0P_/D``", "``pilot_subcarrier[4]``", "ports", "41.6", "312.6", "1.2", "-35.9", "280.0", "cells", ""
   "``u_denoise.difference_q[29]$_DFF_P_/D``", "``u_denoise.prof_valid_q$_DFFE_PP_``", "denoiser", "41.9", "600.1", "3.7", "-39.4", "", "cells", ""
   "``u_ingress.result[18]$_DFFE_PP_/D``", "``u_ingress.u_gold.x2[1]$_DFFE_PP_``", "ingress", "42.4", "592.6", "4.8", "-45.2", "", "cells", ""
   "``u_ingress.result[20]$_DFFE_PP_/D``", "``u_ingress.u_gold.x2[1]$_DFFE_PP_``", "ingress", "43.3", "592.3", "4.8", "-45.2", "", "cells", ""
   "``u_denoise.difference_q[31]$_DFF_P_/D``", "``u_denoise.prof_valid_q$_DFFE_PP_``", "denoiser", "43.9", "596.7", "3.9", "-39.5", "", "cells", ""
   "``u_denoise.difference_q[30]$_DFF_P_/D``", "``u_denoise.prof_valid_q$_DFFE_PP_``", "denoiser", "43.9", "596.8", "3.7", "-39.4", "", "cells", ""

.. csv-table:: Worst setup endpoint of each class, func mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_denoise.difference_q[28]$_DFF_P_/D``", "``u_denoise.prof_valid_q$_DFFE_PP_``", "denoiser", "39.8", "607.9", "3.4", "-39.4", "", "cells", ""
   "``u_xf.gen_chain[1].u_upper.plus_real[17]$_DFF_P_/D``", "``u_xf.gen_chain[1].u_upper.gen_two[0].gen_bit[11].gen_register.real_bit$_DFF_P_``", "butterfly", "40.3", "611.6", "3.1", "-39.1", "", "cells", ""
   "``u_ingress.released_q$_SDFFE_PP0P_/D``", "``pilot_subcarrier[4]``", "ports", "41.6", "312.6", "1.2", "-35.9", "280.0", "cells", ""
   "``u_ingress.result[18]$_DFFE_PP_/D``", "``u_ingress.u_gold.x2[1]$_DFFE_PP_``", "ingress", "42.4", "592.6", "4.8", "-45.2", "", "cells", ""
   "``u_doppler.correlation[38]$_DFFE_PP_/D``", "``u_doppler.correlation[0]$_DFFE_PP_``", "Doppler", "45.0", "603.8", "3.8", "-35.6", "", "cells", ""
   "``u_out.gen_chain[0].u_interp.total[67]$_DFF_P_/D``", "``u_out.gen_chain[0].u_interp.tap_sum[71]$_DFF_P_``", "interpolator", "45.0", "607.9", "3.7", "-37.3", "", "cells", ""
   "``u_regs.reg_rdata[24]$_SDFFE_PP0P_/D``", "``u_cfg_bridge.reg_addr[15]$_DFFE_PP_``", "registers", "72.5", "568.8", "19.0", "-38.4", "", "cells", ""
   "``u_denoise.u_noise_floor.floor_q[27]$_SDFFE_PP0P_/D``", "``u_denoise.s_q[1]$_DFFE_PP_``", "noise floor", "74.6", "555.9", "13.4", "-36.1", "", "cells", ""
   "``u_xf.cosine_q[3]$_DFF_P_/D``", "``u_xf.cosine_index_q[2]$_DFF_P_``", "transform control", "82.0", "564.7", "9.5", "-38.7", "", "cells", ""
   "``gen_chain[1].u_xf_ram_2.u_macro/wd_in[50]``", "``gen_chain[1].u_xf_ram_1.rdata[18]$_DFFE_PP_``", "SRAM write", "103.5", "505.7", "11.5", "-31.2", "", "cells", "estimate"
   "``u_out.out_hist_addr[8]$_SDFF_PP0_/D``", "``u_out.busy$_SDFFE_PP0P_``", "output pass", "117.1", "506.5", "15.5", "-39.4", "", "cells", ""
   "``u_seq.gap_count[23]$_SDFFE_PP0P_/D``", "``u_seq.gap_count[0]$_SDFFE_PP0P_``", "sequencer", "165.7", "497.0", "2.4", "-37.6", "", "cells", ""
   "``clockgate$_382/ENA``", "``u_out.history_tag_tap[6]$_SDFF_PP0_``", "clock gates", "199.6", "357.8", "25.8", "-60.5", "", "cells", ""
   "``u_out.u_egress.write_pointer[0]$_SDFFE_PP0P_/D``", "``u_core_reset_sync.stages[1]$_DFF_PN0_``", "egress", "248.6", "375.7", "19.6", "-39.4", "", "cells", ""
   "``u_cfg_bridge.reg_req$_SDFF_PP0_/D``", "``u_core_reset_sync.stages[1]$_DFF_PN0_``", "register bridge", "251.0", "367.6", "30.8", "-40.1", "", "cells", ""
   "``gen_chain[0].u_hist_ram_0.read_pending$_DFF_P_/D``", "``u_out.out_hist_we[0]$_SDFF_PP0_``", "memory read registers", "279.7", "325.6", "34.9", "-29.6", "", "cells", ""
   "``u_wien_ram.rdata[54]$_DFFE_PP_/D``", "``u_wien_ram.u_macro``", "SRAM read", "387.6", "239.8", "0.2", "-45.1", "", "cells", "estimate"
   "``u_core_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_core_reset_sync.stages[0]$_DFF_PN0_``", "resets", "590.5", "81.0", "0.1", "-35.5", "", "cells", ""
   "``u_cfg_bridge.u_done_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.done_level$_SDFFE_PP0P_``", "crossings", "625.0", "63.1", "0.1", "", "", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.held_wdata[29]$_DFFE_PP_``", "scan", "4912.6", "63.8", "0.1", "-7.7", "", "cells", ""

.. csv-table:: 10 worst hold endpoints, func mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_out.gen_chain[0].u_interp.assembly[35]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.hold_word[35]$_DFFE_PP_``", "interpolator", "11.7", "33.5", "0.1", "22.3", "", "clock", ""
   "``u_xf.gen_chain[1].even_sample_q[13]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[9]$_DFF_P_``", "transform control", "11.8", "30.1", "0.1", "22.6", "", "clock", ""
   "``gen_chain[1].u_hist_ram_1.rdata[23]$_DFFE_PP_/SI``", "``gen_chain[1].u_hist_ram_1.rdata[32]$_DFFE_PP_``", "memory read registers", "11.9", "36.8", "0.2", "24.6", "", "clock", ""
   "``u_xf.gen_chain[0].u_upper.gen_six[5].gen_bit[26].gen_register.imag_bit$_DFF_P_/SI``", "``u_xf.gen_chain[0].u_upper.gen_six[2].gen_bit[29].gen_register.imag_bit$_DFF_P_``", "butterfly", "12.0", "29.6", "0.1", "21.2", "", "clock", ""
   "``u_out.gen_chain[0].u_interp.history_buffer[49]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.history_buffer[84]$_DFFE_PP_``", "interpolator", "12.0", "33.2", "0.1", "20.9", "", "clock", ""
   "``u_out.gen_chain[0].u_interp.history_buffer[202]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.history_buffer[79]$_DFFE_PP_``", "interpolator", "12.1", "31.7", "0.1", "20.5", "", "clock", ""
   "``u_regs.active_th[53]$_DFF_P_/SI``", "``u_regs.active_th[309]$_DFF_P_``", "registers", "12.1", "31.2", "0.2", "21.2", "", "clock", ""
   "``u_out.u_egress.queue[250]$_DFFE_PP_/SI``", "``u_out.u_egress.queue[314]$_DFFE_PP_``", "egress", "12.1", "29.5", "0.1", "21.2", "", "clock", ""
   "``u_doppler.u_power.term_rows_q[47]$_DFF_P_/SI``", "``u_doppler.u_power.term_rows_q[44]$_DFF_P_``", "Doppler", "12.1", "34.1", "0.1", "23.1", "", "clock", ""
   "``u_xf.gen_chain[1].u_lower.minus_imag[9]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[2]$_DFF_P_``", "butterfly", "12.1", "33.4", "0.4", "22.2", "", "clock", ""

.. csv-table:: Worst hold endpoint of each class, func mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_out.gen_chain[0].u_interp.assembly[35]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.hold_word[35]$_DFFE_PP_``", "interpolator", "11.7", "33.5", "0.1", "22.3", "", "clock", ""
   "``u_xf.gen_chain[1].even_sample_q[13]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[9]$_DFF_P_``", "transform control", "11.8", "30.1", "0.1", "22.6", "", "clock", ""
   "``gen_chain[1].u_hist_ram_1.rdata[23]$_DFFE_PP_/SI``", "``gen_chain[1].u_hist_ram_1.rdata[32]$_DFFE_PP_``", "memory read registers", "11.9", "36.8", "0.2", "24.6", "", "clock", ""
   "``u_xf.gen_chain[0].u_upper.gen_six[5].gen_bit[26].gen_register.imag_bit$_DFF_P_/SI``", "``u_xf.gen_chain[0].u_upper.gen_six[2].gen_bit[29].gen_register.imag_bit$_DFF_P_``", "butterfly", "12.0", "29.6", "0.1", "21.2", "", "clock", ""
   "``u_regs.active_th[53]$_DFF_P_/SI``", "``u_regs.active_th[309]$_DFF_P_``", "registers", "12.1", "31.2", "0.2", "21.2", "", "clock", ""
   "``u_out.u_egress.queue[250]$_DFFE_PP_/SI``", "``u_out.u_egress.queue[314]$_DFFE_PP_``", "egress", "12.1", "29.5", "0.1", "21.2", "", "clock", ""
   "``u_doppler.u_power.term_rows_q[47]$_DFF_P_/SI``", "``u_doppler.u_power.term_rows_q[44]$_DFF_P_``", "Doppler", "12.1", "34.1", "0.1", "23.1", "", "clock", ""
   "``u_ingress.entry_data[21]$_DFFE_PP_/SI``", "``u_ingress.entry_data[24]$_DFFE_PP_``", "ingress", "12.2", "30.1", "0.1", "23.2", "", "clock", ""
   "``u_denoise.profile_hold[96]$_DFFE_PP_/SI``", "``u_denoise.profile_hold[8]$_DFFE_PP_``", "denoiser", "12.4", "32.7", "0.5", "21.7", "", "clock", ""
   "``u_out.history_count[0]$_SDFF_PP0_/SI``", "``u_out.history_flight[3]$_SDFF_PP0_``", "output pass", "12.6", "30.4", "0.1", "19.9", "", "clock", ""
   "``u_cfg_bridge.held_wdata[19]$_DFFE_PP_/SI``", "``u_cfg_bridge.held_addr[14]$_DFFE_PP_``", "register bridge", "12.6", "28.1", "0.1", "5.6", "", "cells", ""
   "``u_denoise.u_noise_floor.product_sum_q[26]$_DFF_P_/SI``", "``u_denoise.u_square_sum.term_rows_q[203]$_DFF_P_``", "noise floor", "12.8", "35.5", "0.5", "21.0", "", "clock", ""
   "``u_seq.out_rs_symbol[6]$_SDFFE_PP0P_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].gen_high.high[11]$_SDFF_PP0_``", "sequencer", "13.1", "39.9", "0.1", "23.8", "", "clock", ""
   "``u_cfg_bridge.held_addr[9]$_DFFE_PP_/D``", "``cfg_addr[9]``", "ports", "13.2", "31.0", "0.1", "5.3", "", "cells", ""
   "``u_wien_ram.u_macro/wd_in[35]``", "``u_cfg_bridge.reg_wdata[3]$_DFFE_PP_``", "SRAM write", "13.8", "78.7", "3.9", "21.4", "", "cells", "estimate"
   "``u_cfg_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_cfg_reset_sync.stages[0]$_DFF_PN0_``", "resets", "13.8", "30.6", "0.1", "5.5", "", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.held_wdata[29]$_DFFE_PP_``", "scan", "18.6", "28.0", "0.1", "2.2", "", "cells", ""
   "``clockgate$_66/ENA``", "``gen_chain[0].u_xf_ram_2.read_pending$_DFF_P_``", "clock gates", "41.8", "44.0", "10.1", "20.8", "", "cells", ""
   "``gen_chain[0].u_xf_ram_2.rdata[1]$_DFFE_PP_/D``", "``gen_chain[0].u_xf_ram_2.u_macro``", "SRAM read", "160.4", "196.2", "0.1", "25.9", "", "cells", "estimate"

.. csv-table:: 10 worst setup endpoints, shift mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_cfg_bridge.u_request_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.request_level$_SDFFE_PP0P_``", "crossings", "586.3", "96.8", "0.9", "", "", "cells", ""
   "``u_cfg_bridge.u_done_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.done_level$_SDFFE_PP0P_``", "crossings", "625.0", "63.1", "0.1", "", "", "cells", ""
   "``u_cfg_bridge.reg_wdata[15]$_DFFE_PP_/SI``", "``scan_lockup_15``", "crossings", "640.2", "54.6", "0.2", "", "", "cells", ""
   "``est_valid``", "``core_rst_n``", "ports", "3401.2", "227.5", "16.3", "", "355.0", "cells", ""
   "``pilot_ready``", "``core_rst_n``", "ports", "3404.2", "215.9", "24.9", "", "355.0", "cells", ""
   "``u_out.u_egress.est_data[36]$_SDFFE_PP0P_/D``", "``core_rst_n``", "ports", "3471.1", "467.9", "35.8", "", "", "cells", ""
   "``u_out.u_egress.est_data[44]$_SDFFE_PP0P_/D``", "``core_rst_n``", "ports", "3471.8", "465.4", "37.4", "", "", "cells", ""
   "``u_out.u_egress.est_data[34]$_SDFFE_PP0P_/D``", "``core_rst_n``", "ports", "3472.2", "467.6", "35.0", "", "", "cells", ""
   "``u_out.u_egress.est_data[7]$_SDFFE_PP0P_/D``", "``core_rst_n``", "ports", "3472.2", "464.8", "37.6", "", "", "cells", ""
   "``u_out.u_egress.est_data[16]$_SDFFE_PP0P_/D``", "``core_rst_n``", "ports", "3472.2", "465.6", "35.6", "", "", "cells", ""

.. csv-table:: Worst setup endpoint of each class, shift mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_cfg_bridge.u_request_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.request_level$_SDFFE_PP0P_``", "crossings", "586.3", "96.8", "0.9", "", "", "cells", ""
   "``est_valid``", "``core_rst_n``", "ports", "3401.2", "227.5", "16.3", "", "355.0", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.held_wdata[29]$_DFFE_PP_``", "scan", "4912.6", "63.8", "0.1", "-7.7", "", "cells", ""
   "``u_denoise.difference_q[28]$_DFF_P_/D``", "``u_denoise.prof_valid_q$_DFFE_PP_``", "denoiser", "9330.8", "607.9", "3.4", "-39.4", "", "cells", ""
   "``u_xf.gen_chain[1].u_upper.plus_real[17]$_DFF_P_/D``", "``u_xf.gen_chain[1].u_upper.gen_two[0].gen_bit[11].gen_register.real_bit$_DFF_P_``", "butterfly", "9331.3", "611.6", "3.1", "-39.1", "", "cells", ""
   "``u_ingress.result[18]$_DFFE_PP_/D``", "``u_ingress.u_gold.x2[1]$_DFFE_PP_``", "ingress", "9333.4", "592.6", "4.8", "-45.2", "", "cells", ""
   "``u_doppler.correlation[38]$_DFFE_PP_/D``", "``u_doppler.correlation[0]$_DFFE_PP_``", "Doppler", "9336.0", "603.8", "3.8", "-35.6", "", "cells", ""
   "``u_out.gen_chain[0].u_interp.total[67]$_DFF_P_/D``", "``u_out.gen_chain[0].u_interp.tap_sum[71]$_DFF_P_``", "interpolator", "9336.0", "607.9", "3.7", "-37.3", "", "cells", ""
   "``u_xf.cosine_q[3]$_DFF_P_/D``", "``u_xf.cosine_index_q[2]$_DFF_P_``", "transform control", "9373.0", "564.7", "9.5", "-38.7", "", "cells", ""
   "``gen_chain[1].u_xf_ram_2.u_macro/wd_in[50]``", "``gen_chain[1].u_xf_ram_1.rdata[18]$_DFFE_PP_``", "SRAM write", "9394.5", "505.7", "11.5", "-31.2", "", "cells", "estimate"
   "``clockgate$_382/ENA``", "``u_out.history_tag_tap[6]$_SDFF_PP0_``", "clock gates", "9490.5", "357.8", "25.8", "-60.5", "", "cells", ""
   "``gen_chain[0].u_hist_ram_0.read_pending$_DFF_P_/D``", "``u_out.out_hist_we[0]$_SDFF_PP0_``", "memory read registers", "9570.7", "325.6", "34.9", "-29.6", "", "cells", ""
   "``u_wien_ram.rdata[54]$_DFFE_PP_/D``", "``u_wien_ram.u_macro``", "SRAM read", "9678.6", "239.8", "0.2", "-45.1", "", "cells", "estimate"
   "``u_out.history_base[16]$_DFFE_PP_/D``", "``u_seq.out_hist_slot[1]$_SDFFE_PP0P_``", "output pass", "9688.0", "219.3", "2.8", "-43.8", "", "cells", ""
   "``u_denoise.u_noise_floor.shifted_q[17]$_DFF_P_/D``", "``u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_``", "noise floor", "9712.4", "228.7", "2.4", "-41.9", "", "cells", ""
   "``u_seq.dn_thresh[0]$_SDFFE_PP0P_/SI``", "``u_denoise.xshift_q[3]$_DFFE_PP_``", "sequencer", "9749.7", "168.1", "6.6", "-31.8", "", "cells", ""
   "``u_regs.wien_holding[27]$_SDFFE_PP0P_/SI``", "``u_regs.access_high$_SDFFE_PP0P_``", "registers", "9757.6", "172.8", "12.9", "-34.1", "", "cells", ""
   "``u_cfg_bridge.held_rdata[14]$_DFFE_PP_/SI``", "``u_out.weight_table[121]$_DFFE_PP_``", "register bridge", "9781.0", "157.7", "0.2", "-33.9", "", "cells", ""
   "``u_out.u_egress.reserved[0]$_SDFF_PP0_/SI``", "``u_out.weight_landed[1]$_SDFFE_PP0P_``", "egress", "9783.6", "158.2", "0.3", "-30.5", "", "cells", ""
   "``u_core_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_core_reset_sync.stages[0]$_DFF_PN0_``", "resets", "9881.5", "81.0", "0.1", "-35.5", "", "cells", ""

.. csv-table:: 10 worst hold endpoints, shift mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_out.gen_chain[0].u_interp.assembly[35]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.hold_word[35]$_DFFE_PP_``", "interpolator", "11.7", "33.5", "0.1", "22.3", "", "clock", ""
   "``u_xf.gen_chain[1].even_sample_q[13]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[9]$_DFF_P_``", "transform control", "11.8", "30.1", "0.1", "22.6", "", "clock", ""
   "``gen_chain[1].u_hist_ram_1.rdata[23]$_DFFE_PP_/SI``", "``gen_chain[1].u_hist_ram_1.rdata[32]$_DFFE_PP_``", "memory read registers", "11.9", "36.8", "0.2", "24.6", "", "clock", ""
   "``u_xf.gen_chain[0].u_upper.gen_six[5].gen_bit[26].gen_register.imag_bit$_DFF_P_/SI``", "``u_xf.gen_chain[0].u_upper.gen_six[2].gen_bit[29].gen_register.imag_bit$_DFF_P_``", "butterfly", "12.0", "29.6", "0.1", "21.2", "", "clock", ""
   "``u_out.gen_chain[0].u_interp.history_buffer[49]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.history_buffer[84]$_DFFE_PP_``", "interpolator", "12.0", "33.2", "0.1", "20.9", "", "clock", ""
   "``u_out.gen_chain[0].u_interp.history_buffer[202]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.history_buffer[79]$_DFFE_PP_``", "interpolator", "12.1", "31.7", "0.1", "20.5", "", "clock", ""
   "``u_regs.active_th[53]$_DFF_P_/SI``", "``u_regs.active_th[309]$_DFF_P_``", "registers", "12.1", "31.2", "0.2", "21.2", "", "clock", ""
   "``u_out.u_egress.queue[250]$_DFFE_PP_/SI``", "``u_out.u_egress.queue[314]$_DFFE_PP_``", "egress", "12.1", "29.5", "0.1", "21.2", "", "clock", ""
   "``u_doppler.u_power.term_rows_q[47]$_DFF_P_/SI``", "``u_doppler.u_power.term_rows_q[44]$_DFF_P_``", "Doppler", "12.1", "34.1", "0.1", "23.1", "", "clock", ""
   "``u_xf.gen_chain[1].u_lower.minus_imag[9]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[2]$_DFF_P_``", "butterfly", "12.1", "33.4", "0.4", "22.2", "", "clock", ""

.. csv-table:: Worst hold endpoint of each class, shift mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_out.gen_chain[0].u_interp.assembly[35]$_DFFE_PP_/SI``", "``u_out.gen_chain[0].u_interp.hold_word[35]$_DFFE_PP_``", "interpolator", "11.7", "33.5", "0.1", "22.3", "", "clock", ""
   "``u_xf.gen_chain[1].even_sample_q[13]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[9]$_DFF_P_``", "transform control", "11.8", "30.1", "0.1", "22.6", "", "clock", ""
   "``gen_chain[1].u_hist_ram_1.rdata[23]$_DFFE_PP_/SI``", "``gen_chain[1].u_hist_ram_1.rdata[32]$_DFFE_PP_``", "memory read registers", "11.9", "36.8", "0.2", "24.6", "", "clock", ""
   "``u_xf.gen_chain[0].u_upper.gen_six[5].gen_bit[26].gen_register.imag_bit$_DFF_P_/SI``", "``u_xf.gen_chain[0].u_upper.gen_six[2].gen_bit[29].gen_register.imag_bit$_DFF_P_``", "butterfly", "12.0", "29.6", "0.1", "21.2", "", "clock", ""
   "``u_regs.active_th[53]$_DFF_P_/SI``", "``u_regs.active_th[309]$_DFF_P_``", "registers", "12.1", "31.2", "0.2", "21.2", "", "clock", ""
   "``u_out.u_egress.queue[250]$_DFFE_PP_/SI``", "``u_out.u_egress.queue[314]$_DFFE_PP_``", "egress", "12.1", "29.5", "0.1", "21.2", "", "clock", ""
   "``u_doppler.u_power.term_rows_q[47]$_DFF_P_/SI``", "``u_doppler.u_power.term_rows_q[44]$_DFF_P_``", "Doppler", "12.1", "34.1", "0.1", "23.1", "", "clock", ""
   "``u_ingress.entry_data[21]$_DFFE_PP_/SI``", "``u_ingress.entry_data[24]$_DFFE_PP_``", "ingress", "12.2", "30.1", "0.1", "23.2", "", "clock", ""
   "``u_denoise.profile_hold[96]$_DFFE_PP_/SI``", "``u_denoise.profile_hold[8]$_DFFE_PP_``", "denoiser", "12.4", "32.7", "0.5", "21.7", "", "clock", ""
   "``u_out.history_count[0]$_SDFF_PP0_/SI``", "``u_out.history_flight[3]$_SDFF_PP0_``", "output pass", "12.6", "30.4", "0.1", "19.9", "", "clock", ""
   "``u_cfg_bridge.held_wdata[19]$_DFFE_PP_/SI``", "``u_cfg_bridge.held_addr[14]$_DFFE_PP_``", "register bridge", "12.6", "28.1", "0.1", "5.6", "", "cells", ""
   "``u_denoise.u_noise_floor.product_sum_q[26]$_DFF_P_/SI``", "``u_denoise.u_square_sum.term_rows_q[203]$_DFF_P_``", "noise floor", "12.8", "35.5", "0.5", "21.0", "", "clock", ""
   "``u_seq.out_rs_symbol[6]$_SDFFE_PP0P_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].gen_high.high[11]$_SDFF_PP0_``", "sequencer", "13.1", "39.9", "0.1", "23.8", "", "clock", ""
   "``u_cfg_bridge.held_addr[9]$_DFFE_PP_/D``", "``cfg_addr[9]``", "ports", "13.2", "31.0", "0.1", "5.3", "", "cells", ""
   "``u_wien_ram.u_macro/wd_in[35]``", "``u_cfg_bridge.reg_wdata[3]$_DFFE_PP_``", "SRAM write", "13.8", "78.7", "3.9", "21.4", "", "cells", "estimate"
   "``u_cfg_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_cfg_reset_sync.stages[0]$_DFF_PN0_``", "resets", "13.8", "30.6", "0.1", "5.5", "", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.held_wdata[29]$_DFFE_PP_``", "scan", "18.6", "28.0", "0.1", "2.2", "", "cells", ""
   "``clockgate$_66/ENA``", "``gen_chain[0].u_xf_ram_2.read_pending$_DFF_P_``", "clock gates", "41.8", "44.0", "10.1", "20.8", "", "cells", ""
   "``gen_chain[0].u_xf_ram_2.rdata[1]$_DFFE_PP_/D``", "``gen_chain[0].u_xf_ram_2.u_macro``", "SRAM read", "160.4", "196.2", "0.1", "25.9", "", "cells", "estimate"

.. worst-paths tables end

The three worst classes
-----------------------

In ``func`` at SS the three classes with the least setup slack are now the denoiser, the
butterflies and the pilot inputs, all dominated by cell delay. On 5982424 they were the pilot
inputs (+31.3 ps), the Doppler correlation (+50.0 ps) and the butterflies (+51.6 ps); the
balanced tree of record 013 gave the ingress registers their clock near the mean arrival
again, which moved the ports from first to third. Each would need the following if the period
were cut.

- Denoiser (+39.8 ps). ``prof_valid_q`` selects the operand of the profile difference
  (``difference_q``), and the subtraction behind the select is a carry chain of majority and
  AOI cells: 608 ps of cells, mostly SLVT already, behind a gated clock two gates deep. The
  select would move a cycle earlier, onto the registered operand, and the subtraction would
  become a prefix adder; both are RTL changes inside the denoiser's spare cycles.
- Butterflies (+40.3 ps). Stage 3's final add and rounding (``plus_real``, ``plus_imag``)
  takes 612 ps of cells. SLVT on this adder comes first, since the SLVT share is 5.5% against
  the 35% allowed. Moving the last 3:2 compression into stage 2 would follow. A fourth
  register stage would add a cycle to each of the 20 transform stages of a symbol, well inside
  the spare cycles, but is an RTL change.
- Ports (+41.6 ps). ``pilot_subcarrier[4]`` reaches the ingress release register with the
  280 ps outside budget and 313 ps of cells, and the capture clock arrives 36 ps ahead of the
  mean that the budget refers to. We would first register the pilot tags at the port and
  judge them a cycle later, at the cost of one cycle of ingress latency. Without an RTL
  change, the ingress registers could be clocked at the mean arrival.

The Doppler correlation and the interpolator follow at +45.0 ps each. Hold at FF is now
+11.7 ps at its worst, on scan shifts between neighbouring flops where the capture clock
arrives about 22 ps after the launch; the ``cfg_addr`` and ``cfg_wdata`` inputs, the worst on
5982424 at +5.6 ps, now have +13.2 ps.

Cells by unit
-------------

``make unit-counts`` counts the cells of each unit in the synthesized netlist and in the
layout. The excerpt below, from 5982424's layout, leaves out the lines of single units and the lines by kind. Registers, SRAMs and the RTL's clock gates keep their instance names through
synthesis. The anonymous logic goes to the unit of the named cells that it feeds, or, where it
feeds several, to the one of them that also drives it. Logic shared in any other way has a row
of its own. The layout's restructured logic is counted with its unit, and its buffers, tree
and tie cells separately. Fill, tap cells and the 14 SRAMs are left out. The specification's
unit table gives the totals per row (section Cells and threshold voltages).

.. code-block:: text

   row / unit                                       plan  synthesized   layout
   butterflies (4) and twiddle tables              26000        14981    14989
   transform memory interfaces                      5000         5065     5055
   ingress and Gold generator                       2500         2160     2378
   denoiser and noise floor                         5500         6402     6474
   Doppler                                         11500        10020    10202
   interpolators and history interfaces            23500        20543    21139
   registers, bridge, sequencer, egress             7000         6205     6124
   clock gates                                                   672      672
   shared between units                                          770      700
   layout: all added cells                                          0    11583
   total                                           81000        66818    79316
   hold buffers, by the inputs they lead to: {'scan input': 3937, 'other input': 1804,
     'SRAM input': 821, 'other input and scan input': 203}

The totals equal the sign-off's 66,818 synthesized and 79,316 placed cells of 5982424. The
final layout of f718ef9 counts 66,880 synthesized cells (the padded read-back table adds 62)
and 79,970 placed, of which 12,183 the layout added: 7,221 hold buffers (1,466 of them lead to
SRAM inputs, 4,430 to scan inputs), 3,508 repair buffers, 827 clock-tree buffers, 288 port
buffers, 327 tie cells and one lockup latch, besides restructured logic.

Checks on bad inputs
--------------------

The timing target failed with a FAIL line for each session when pointed at a missing parasitics
folder. The formatter stopped on a report with one line it did not know (``clock jitter`` in
place of ``clock uncertainty``). The unit count stopped on a copy of the layout with one hold
buffer renamed to a name of no known kind.

Not checked
-----------

- The class tables take each class's worst endpoint from the three worst paths of every pair of
  start and end units, capture clock and exception. A crossing that shares its units and capture
  clock with same-clock paths, and has no bound, could hide behind them.
- The SRAM paths rest on the macros' typical-only views, so their slacks are estimates.
- The unit attribution of anonymous logic is ours, by connectivity. A cell that feeds one
  unit's registers is counted there even where the RTL writes it in another unit (the Booth
  digits of the twiddles, written in the transform engine, count with the butterflies).
