010 Worst paths and cells by unit on the signed-off layout
===========================================================

Run: ``make worst-paths BUILD=build/base PATHS_SIGNOFF=build/signoff/base PATHS_DIR=build/paths``
and ``make unit-counts BUILD=build/base PATHS_DIR=build/paths`` on the layout of the first passing
sign-off (build of commit 5982424, final stage ``7_eco``), with that sign-off's parasitics. The
timing target runs four OpenROAD sessions side by side on one thread each, one for each mode and
corner (setup at SS, hold at FF, modes ``func`` and ``shift``), and took 2.5 minutes.

Each session reads the routed DEF, the Liberty of its corner, the committed SDC of its mode and
the SPEF of its corner, with clocks propagated and the SDC's derates (5% on cells and nets, 10%
on the SRAMs). The SPEF is read before the SDC, so that the port budgets count from the routed
tree, and again after it, so that ``set_load`` reaches the reduced nets.

Agreement with the sign-off
---------------------------

The first sessions read the kit's sequential Liberty unchanged. In ``func`` they agreed with the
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

   "setup, func, SS", "31.34", "31.34", "+0.00"
   "hold, func, FF", "5.57", "5.57", "+0.00"
   "setup, shift, SS", "591.87", "591.87", "+0.00"
   "hold, shift, FF", "5.57", "5.57", "+0.00"

.. csv-table:: 10 worst setup endpoints, func mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_ingress.subcarrier_q[4]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "31.3", "308.0", "3.2", "-42.2", "280.0", "cells", ""
   "``u_ingress.count_q[6]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "32.3", "307.9", "3.6", "-41.5", "280.0", "cells", ""
   "``u_ingress.open_q$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "34.9", "306.5", "2.4", "-41.7", "280.0", "cells", ""
   "``u_ingress.subcarrier_q[0]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "35.8", "304.5", "2.0", "-42.1", "280.0", "cells", ""
   "``u_ingress.ready_q$_SDFF_PP0_/D``", "``pilot_symbol[2]``", "ports", "38.1", "302.0", "2.5", "-42.1", "280.0", "cells", ""
   "``u_ingress.subcarrier_q[1]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "42.0", "303.4", "3.1", "-42.2", "280.0", "cells", ""
   "``u_ingress.count_q[0]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "42.8", "303.3", "3.4", "-41.5", "280.0", "cells", ""
   "``u_ingress.symbol_q[4]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "43.9", "314.4", "1.9", "-26.6", "280.0", "cells", ""
   "``u_ingress.symbol_q[5]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "44.1", "301.5", "1.7", "-42.1", "280.0", "cells", ""
   "``u_ingress.symbol_q[2]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "45.3", "315.5", "1.9", "-26.6", "280.0", "cells", ""

.. csv-table:: Worst setup endpoint of each class, func mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_ingress.subcarrier_q[4]$_SDFFE_PP0P_/D``", "``pilot_symbol[2]``", "ports", "31.3", "308.0", "3.2", "-42.2", "280.0", "cells", ""
   "``u_doppler.u_correlation.sum[33]$_DFF_P_/D``", "``u_doppler.u_correlation.merge_carry_q[1]$_DFF_P_``", "Doppler", "50.0", "611.0", "3.6", "-30.3", "", "cells", ""
   "``u_xf.gen_chain[0].u_lower.plus_real[17]$_DFF_P_/D``", "``u_xf.gen_chain[0].u_lower.gen_two[1].gen_bit[9].gen_register.real_bit$_DFF_P_``", "butterfly", "51.6", "598.0", "3.1", "-39.9", "", "cells", ""
   "``u_denoise.profile_new_q[26]$_DFF_P_/D``", "``u_denoise.alpha_q[2]$_DFFE_PP_``", "denoiser", "52.5", "598.6", "5.0", "-35.9", "", "cells", ""
   "``u_out.gen_chain[1].u_interp.operand[126]$_DFF_P_/D``", "``u_out.tap_enable[3]$_DFFE_PP_``", "interpolator", "56.8", "566.6", "10.9", "-45.0", "", "cells", ""
   "``u_ingress.result[0]$_DFFE_PP_/D``", "``u_ingress.u_gold.x1[0]$_DFFE_PP_``", "ingress", "62.3", "563.3", "10.7", "-46.0", "", "cells", ""
   "``u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_/D``", "``u_denoise.s_q[0]$_DFFE_PP_``", "noise floor", "68.6", "581.6", "9.0", "-33.6", "", "cells", ""
   "``u_regs.reg_rdata[24]$_SDFFE_PP0P_/D``", "``u_cfg_bridge.reg_addr[1]$_DFFE_PP_``", "registers", "90.5", "544.6", "23.8", "-35.3", "", "cells", ""
   "``gen_chain[0].u_xf_ram_3.u_macro/wd_in[3]``", "``u_denoise.write_bank_q$_SDFF_PP0_``", "SRAM write", "96.5", "443.6", "33.0", "-72.8", "", "cells", "estimate"
   "``u_xf.cosine_q[2]$_DFF_P_/D``", "``u_xf.cosine_index_q[4]$_DFF_P_``", "transform control", "96.8", "548.6", "11.3", "-39.2", "", "cells", ""
   "``u_out.u_clock_gate.u_icg/ENA``", "``u_core_reset_sync.stages[1]$_DFF_PN0_``", "output pass", "112.0", "309.1", "19.4", "-205.9", "", "cells", ""
   "``u_seq.gap_count[23]$_SDFFE_PP0P_/D``", "``u_seq.gap_count[1]$_SDFFE_PP0P_``", "sequencer", "154.2", "507.3", "2.0", "-45.5", "", "cells", ""
   "``clockgate$_580/ENA``", "``u_denoise.cycle[8]$_SDFFE_PP0P_``", "clock gates", "181.2", "417.5", "12.2", "-62.2", "", "cells", ""
   "``u_out.u_egress.write_pointer[0]$_SDFFE_PP0P_/D``", "``u_core_reset_sync.stages[1]$_DFF_PN0_``", "egress", "267.4", "344.0", "30.1", "-35.9", "", "cells", ""
   "``u_cfg_bridge.core_state[1]$_SDFFE_PP0P_/D``", "``u_core_reset_sync.stages[1]$_DFF_PN0_``", "register bridge", "283.3", "346.0", "15.1", "-34.3", "", "cells", ""
   "``u_prof_ram.read_pending$_DFF_P_/D``", "``u_denoise.profile_write_q$_SDFF_PP0_``", "memory read registers", "346.7", "264.0", "8.7", "-53.4", "", "cells", ""
   "``gen_chain[1].u_xf_ram_0.rdata[40]$_DFFE_PP_/D``", "``gen_chain[1].u_xf_ram_0.u_macro``", "SRAM read", "403.1", "239.8", "0.8", "-29.3", "", "cells", "estimate"
   "``u_core_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_core_reset_sync.stages[0]$_DFF_PN0_``", "resets", "488.9", "156.9", "2.8", "-37.8", "", "cells", ""
   "``u_cfg_bridge.u_done_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.done_level$_SDFFE_PP0P_``", "crossings", "625.9", "62.1", "0.2", "", "", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.cfg_rdata[15]$_SDFFE_PP0P_``", "scan", "4909.1", "67.4", "0.2", "-7.4", "", "cells", ""

.. csv-table:: 10 worst hold endpoints, func mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_regs.gen_th_lag[1].gen_word[1].low[15]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].low[15]$_SDFF_PP0_``", "registers", "5.6", "28.8", "0.1", "25.2", "", "clock", ""
   "``u_cfg_bridge.held_addr[6]$_DFFE_PP_/D``", "``cfg_addr[6]``", "ports", "5.6", "23.7", "0.2", "5.5", "", "cells", ""
   "``u_cfg_bridge.held_addr[8]$_DFFE_PP_/D``", "``cfg_addr[8]``", "ports", "5.9", "24.0", "0.2", "5.5", "", "cells", ""
   "``u_cfg_bridge.held_wdata[1]$_DFFE_PP_/D``", "``cfg_wdata[1]``", "ports", "6.5", "24.7", "0.2", "5.5", "", "cells", ""
   "``u_regs.gen_th_lag[1].gen_word[1].low[12]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[0].gen_word[5].gen_high.high[12]$_SDFF_PP0_``", "registers", "6.6", "28.8", "0.1", "24.0", "", "clock", ""
   "``u_cfg_bridge.held_wdata[29]$_DFFE_PP_/D``", "``cfg_wdata[29]``", "ports", "6.8", "24.6", "0.2", "5.2", "", "cells", ""
   "``u_regs.gen_th_lag[1].gen_word[1].gen_high.high[15]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].gen_high.high[15]$_SDFF_PP0_``", "registers", "6.8", "29.3", "0.1", "24.4", "", "clock", ""
   "``u_cfg_bridge.held_addr[11]$_DFFE_PP_/D``", "``cfg_addr[11]``", "ports", "6.9", "24.9", "0.3", "5.4", "", "cells", ""
   "``u_cfg_bridge.held_wdata[18]$_DFFE_PP_/D``", "``cfg_wdata[18]``", "ports", "6.9", "25.0", "0.2", "5.4", "", "cells", ""
   "``u_cfg_bridge.held_addr[4]$_DFFE_PP_/D``", "``cfg_addr[4]``", "ports", "7.0", "24.9", "0.2", "5.3", "", "cells", ""

.. csv-table:: Worst hold endpoint of each class, func mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_regs.gen_th_lag[1].gen_word[1].low[15]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].low[15]$_SDFF_PP0_``", "registers", "5.6", "28.8", "0.1", "25.2", "", "clock", ""
   "``u_cfg_bridge.held_addr[6]$_DFFE_PP_/D``", "``cfg_addr[6]``", "ports", "5.6", "23.7", "0.2", "5.5", "", "cells", ""
   "``u_xf.gen_chain[1].u_lower.even_delayed[27]$_DFF_P_/SI``", "``u_xf.gen_chain[1].u_upper.even_delayed[22]$_DFF_P_``", "butterfly", "7.0", "29.3", "0.1", "26.8", "", "clock", ""
   "``u_xf.gen_chain[1].even_bank_q[1]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[30]$_DFF_P_``", "transform control", "7.0", "29.3", "0.1", "26.4", "", "clock", ""
   "``gen_chain[1].u_hist_ram_0.u_macro/addr_in[6]``", "``u_out.out_hist_addr[6]$_SDFF_PP0_``", "SRAM write", "7.2", "56.2", "19.0", "14.3", "", "cells", "estimate"
   "``gen_chain[1].u_xf_ram_0.rdata[51]$_DFFE_PP_/SI``", "``gen_chain[1].u_xf_ram_0.rdata[45]$_DFFE_PP_``", "memory read registers", "7.4", "42.9", "0.3", "27.0", "", "clock", ""
   "``u_out.gen_chain[0].u_interp.operand[98]$_DFF_P_/SI``", "``u_out.gen_chain[0].u_interp.history_buffer[320]$_DFFE_PP_``", "interpolator", "7.5", "30.3", "0.2", "26.1", "", "clock", ""
   "``u_doppler.u_power.term_rows_q[221]$_DFF_P_/SI``", "``u_doppler.u_power.merge_sum_q[1]$_DFF_P_``", "Doppler", "8.2", "27.7", "0.1", "22.1", "", "clock", ""
   "``u_out.u_egress.queue[342]$_DFFE_PP_/SI``", "``u_out.u_egress.queue[155]$_DFFE_PP_``", "egress", "8.4", "29.4", "0.1", "20.6", "", "clock", ""
   "``u_denoise.base_q[25]$_DFF_P_/SI``", "``u_denoise.u_noise_floor.floor_q[0]$_SDFFE_PP0P_``", "noise floor", "8.7", "29.9", "0.2", "21.2", "", "clock", ""
   "``u_denoise.profile_hold[19]$_DFFE_PP_/SI``", "``u_denoise.profile_hold[79]$_DFFE_PP_``", "denoiser", "8.8", "31.1", "0.1", "24.8", "", "clock", ""
   "``u_out.weight_table[185]$_DFFE_PP_/SI``", "``u_out.weight_table[55]$_DFFE_PP_``", "output pass", "9.1", "28.8", "0.1", "22.4", "", "clock", ""
   "``u_seq.symbols_done[15]$_SDFFE_PP0P_/SI``", "``u_regs.gen_th_lag[1].gen_word[7].low[10]$_SDFF_PP0_``", "sequencer", "9.3", "29.1", "0.1", "19.6", "", "clock", ""
   "``u_ingress.u_gold.partial_q[75]$_DFF_P_/SI``", "``u_ingress.u_gold.x2[27]$_DFFE_PP_``", "ingress", "9.8", "29.9", "0.1", "22.6", "", "clock", ""
   "``u_cfg_bridge.held_rdata[25]$_DFFE_PP_/SI``", "``u_cfg_bridge.held_rdata[27]$_DFFE_PP_``", "register bridge", "11.6", "29.3", "0.1", "22.0", "", "clock", ""
   "``u_cfg_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_cfg_reset_sync.stages[0]$_DFF_PN0_``", "resets", "13.7", "30.7", "0.1", "5.4", "", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.cfg_rdata[15]$_SDFFE_PP0P_``", "scan", "20.6", "29.6", "0.1", "2.2", "", "cells", ""
   "``clockgate$_597/ENA``", "``u_seq.dn_start$_SDFF_PP0_``", "clock gates", "40.8", "52.6", "3.7", "22.5", "", "cells", ""
   "``u_wien_ram.rdata[8]$_DFFE_PP_/D``", "``u_wien_ram.u_macro``", "SRAM read", "140.1", "196.2", "0.1", "46.9", "", "cells", "estimate"

.. csv-table:: 10 worst setup endpoints, shift mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_cfg_bridge.u_request_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.request_level$_SDFFE_PP0P_``", "crossings", "591.9", "91.7", "0.6", "", "", "cells", ""
   "``u_cfg_bridge.u_done_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.done_level$_SDFFE_PP0P_``", "crossings", "625.9", "62.1", "0.2", "", "", "cells", ""
   "``u_cfg_bridge.reg_wdata[12]$_DFFE_PP_/SI``", "``scan_lockup_15``", "crossings", "642.5", "51.6", "0.1", "", "", "cells", ""
   "``pilot_ready``", "``core_rst_n``", "ports", "3383.3", "235.4", "26.3", "", "355.0", "cells", ""
   "``est_valid``", "``core_rst_n``", "ports", "3388.7", "235.3", "21.0", "", "355.0", "cells", ""
   "``u_out.out_xf_addr[30]$_SDFF_PP0_/D``", "``core_rst_n``", "ports", "3446.8", "497.9", "31.5", "", "", "cells", ""
   "``u_out.out_xf_addr[20]$_SDFF_PP0_/D``", "``core_rst_n``", "ports", "3447.1", "497.6", "31.5", "", "", "cells", ""
   "``u_out.out_xf_addr[22]$_SDFF_PP0_/D``", "``core_rst_n``", "ports", "3447.3", "497.1", "31.8", "", "", "cells", ""
   "``u_out.out_xf_addr[18]$_SDFF_PP0_/D``", "``core_rst_n``", "ports", "3447.6", "496.6", "32.1", "", "", "cells", ""
   "``u_out.out_xf_addr[31]$_SDFF_PP0_/D``", "``core_rst_n``", "ports", "3447.6", "496.9", "31.8", "", "", "cells", ""

.. csv-table:: Worst setup endpoint of each class, shift mode, SS
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_cfg_bridge.u_request_sync.meta$_SDFF_PP0_/D``", "``u_cfg_bridge.request_level$_SDFFE_PP0P_``", "crossings", "591.9", "91.7", "0.6", "", "", "cells", ""
   "``pilot_ready``", "``core_rst_n``", "ports", "3383.3", "235.4", "26.3", "", "355.0", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.cfg_rdata[15]$_SDFFE_PP0P_``", "scan", "4909.1", "67.4", "0.2", "-7.4", "", "cells", ""
   "``u_doppler.u_correlation.sum[33]$_DFF_P_/D``", "``u_doppler.u_correlation.merge_carry_q[1]$_DFF_P_``", "Doppler", "9341.0", "611.0", "3.6", "-30.3", "", "cells", ""
   "``u_xf.gen_chain[0].u_lower.plus_real[17]$_DFF_P_/D``", "``u_xf.gen_chain[0].u_lower.gen_two[1].gen_bit[9].gen_register.real_bit$_DFF_P_``", "butterfly", "9342.6", "598.0", "3.1", "-40.0", "", "cells", ""
   "``u_denoise.profile_new_q[26]$_DFF_P_/D``", "``u_denoise.alpha_q[2]$_DFFE_PP_``", "denoiser", "9343.5", "598.6", "5.0", "-35.9", "", "cells", ""
   "``u_out.gen_chain[1].u_interp.operand[126]$_DFF_P_/D``", "``u_out.tap_enable[3]$_DFFE_PP_``", "interpolator", "9347.8", "566.6", "10.9", "-45.0", "", "cells", ""
   "``u_ingress.result[0]$_DFFE_PP_/D``", "``u_ingress.u_gold.x1[0]$_DFFE_PP_``", "ingress", "9353.3", "563.3", "10.7", "-46.0", "", "cells", ""
   "``gen_chain[0].u_xf_ram_3.u_macro/wd_in[3]``", "``u_denoise.write_bank_q$_SDFF_PP0_``", "SRAM write", "9387.5", "443.6", "33.0", "-72.8", "", "cells", "estimate"
   "``u_xf.cosine_q[2]$_DFF_P_/D``", "``u_xf.cosine_index_q[4]$_DFF_P_``", "transform control", "9387.8", "548.6", "11.3", "-39.2", "", "cells", ""
   "``clockgate$_580/ENA``", "``u_denoise.cycle[8]$_SDFFE_PP0P_``", "clock gates", "9472.2", "417.5", "12.2", "-62.2", "", "cells", ""
   "``u_cfg_bridge.held_rdata[31]$_DFFE_PP_/D``", "``u_cfg_bridge.core_state[0]$_SDFFE_PP0P_``", "register bridge", "9633.6", "317.0", "3.9", "-38.1", "", "cells", ""
   "``u_prof_ram.read_pending$_DFF_P_/D``", "``u_denoise.profile_write_q$_SDFF_PP0_``", "memory read registers", "9637.7", "264.0", "8.7", "-53.4", "", "cells", ""
   "``u_out.history_base[5]$_DFFE_PP_/D``", "``u_seq.out_hist_slot[0]$_SDFFE_PP0P_``", "output pass", "9692.9", "210.5", "1.2", "-51.0", "", "cells", ""
   "``gen_chain[1].u_xf_ram_0.rdata[40]$_DFFE_PP_/D``", "``gen_chain[1].u_xf_ram_0.u_macro``", "SRAM read", "9694.0", "239.8", "0.8", "-29.3", "", "cells", "estimate"
   "``u_seq.dn_s[1]$_SDFFE_PP0P_/SI``", "``u_denoise.xshift_q[1]$_DFFE_PP_``", "sequencer", "9694.4", "204.7", "7.0", "-58.7", "", "cells", ""
   "``u_denoise.u_noise_floor.shifted_q[17]$_DFF_P_/D``", "``u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_``", "noise floor", "9719.5", "219.2", "1.9", "-34.7", "", "cells", ""
   "``u_regs.staged_alpha[1]$_SDFF_PP1_/SI``", "``u_out.out_wien_addr[3]$_SDFF_PP0_``", "registers", "9778.7", "176.8", "0.3", "-17.9", "", "cells", ""
   "``u_core_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_core_reset_sync.stages[0]$_DFF_PN0_``", "resets", "9779.9", "156.9", "2.8", "-37.8", "", "cells", ""
   "``u_out.u_egress.queue[337]$_DFFE_PP_/SI``", "``u_out.u_egress.est_data[18]$_SDFFE_PP0P_``", "egress", "9822.8", "102.0", "0.7", "-45.1", "", "cells", ""

.. csv-table:: 10 worst hold endpoints, shift mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_regs.gen_th_lag[1].gen_word[1].low[15]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].low[15]$_SDFF_PP0_``", "registers", "5.6", "28.8", "0.1", "25.2", "", "clock", ""
   "``u_cfg_bridge.held_addr[6]$_DFFE_PP_/D``", "``cfg_addr[6]``", "ports", "5.6", "23.7", "0.2", "5.5", "", "cells", ""
   "``u_cfg_bridge.held_addr[8]$_DFFE_PP_/D``", "``cfg_addr[8]``", "ports", "5.9", "24.0", "0.2", "5.5", "", "cells", ""
   "``u_cfg_bridge.held_wdata[1]$_DFFE_PP_/D``", "``cfg_wdata[1]``", "ports", "6.5", "24.7", "0.2", "5.5", "", "cells", ""
   "``u_regs.gen_th_lag[1].gen_word[1].low[12]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[0].gen_word[5].gen_high.high[12]$_SDFF_PP0_``", "registers", "6.6", "28.8", "0.1", "24.0", "", "clock", ""
   "``u_cfg_bridge.held_wdata[29]$_DFFE_PP_/D``", "``cfg_wdata[29]``", "ports", "6.8", "24.6", "0.2", "5.2", "", "cells", ""
   "``u_regs.gen_th_lag[1].gen_word[1].gen_high.high[15]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].gen_high.high[15]$_SDFF_PP0_``", "registers", "6.8", "29.3", "0.1", "24.4", "", "clock", ""
   "``u_cfg_bridge.held_addr[11]$_DFFE_PP_/D``", "``cfg_addr[11]``", "ports", "6.9", "24.9", "0.3", "5.4", "", "cells", ""
   "``u_cfg_bridge.held_wdata[18]$_DFFE_PP_/D``", "``cfg_wdata[18]``", "ports", "6.9", "25.0", "0.2", "5.4", "", "cells", ""
   "``u_cfg_bridge.held_addr[4]$_DFFE_PP_/D``", "``cfg_addr[4]``", "ports", "7.0", "24.9", "0.2", "5.3", "", "cells", ""

.. csv-table:: Worst hold endpoint of each class, shift mode, FF
   :header: "endpoint", "startpoint", "class", "slack (ps)", "cells (ps)", "wires (ps)", "clock (ps)", "port (ps)", "dominant", "SRAM timing"

   "``u_regs.gen_th_lag[1].gen_word[1].low[15]$_SDFF_PP0_/SI``", "``u_regs.gen_th_lag[1].gen_word[2].low[15]$_SDFF_PP0_``", "registers", "5.6", "28.8", "0.1", "25.2", "", "clock", ""
   "``u_cfg_bridge.held_addr[6]$_DFFE_PP_/D``", "``cfg_addr[6]``", "ports", "5.6", "23.7", "0.2", "5.5", "", "cells", ""
   "``u_xf.gen_chain[1].u_lower.even_delayed[27]$_DFF_P_/SI``", "``u_xf.gen_chain[1].u_upper.even_delayed[22]$_DFF_P_``", "butterfly", "7.0", "29.3", "0.1", "26.8", "", "clock", ""
   "``u_xf.gen_chain[1].even_bank_q[1]$_DFF_P_/SI``", "``u_xf.gen_chain[1].even_sample_q[30]$_DFF_P_``", "transform control", "7.0", "29.3", "0.1", "26.4", "", "clock", ""
   "``gen_chain[1].u_hist_ram_0.u_macro/addr_in[6]``", "``u_out.out_hist_addr[6]$_SDFF_PP0_``", "SRAM write", "7.2", "56.2", "19.0", "14.3", "", "cells", "estimate"
   "``gen_chain[1].u_xf_ram_0.rdata[51]$_DFFE_PP_/SI``", "``gen_chain[1].u_xf_ram_0.rdata[45]$_DFFE_PP_``", "memory read registers", "7.4", "42.9", "0.3", "27.0", "", "clock", ""
   "``u_out.gen_chain[0].u_interp.operand[98]$_DFF_P_/SI``", "``u_out.gen_chain[0].u_interp.history_buffer[320]$_DFFE_PP_``", "interpolator", "7.5", "30.3", "0.2", "26.1", "", "clock", ""
   "``u_doppler.u_power.term_rows_q[221]$_DFF_P_/SI``", "``u_doppler.u_power.merge_sum_q[1]$_DFF_P_``", "Doppler", "8.2", "27.7", "0.1", "22.1", "", "clock", ""
   "``u_out.u_egress.queue[342]$_DFFE_PP_/SI``", "``u_out.u_egress.queue[155]$_DFFE_PP_``", "egress", "8.4", "29.4", "0.1", "20.6", "", "clock", ""
   "``u_denoise.base_q[25]$_DFF_P_/SI``", "``u_denoise.u_noise_floor.floor_q[0]$_SDFFE_PP0P_``", "noise floor", "8.7", "29.9", "0.2", "21.2", "", "clock", ""
   "``u_denoise.profile_hold[19]$_DFFE_PP_/SI``", "``u_denoise.profile_hold[79]$_DFFE_PP_``", "denoiser", "8.8", "31.1", "0.1", "24.8", "", "clock", ""
   "``u_out.weight_table[185]$_DFFE_PP_/SI``", "``u_out.weight_table[55]$_DFFE_PP_``", "output pass", "9.1", "28.8", "0.1", "22.4", "", "clock", ""
   "``u_seq.symbols_done[15]$_SDFFE_PP0P_/SI``", "``u_regs.gen_th_lag[1].gen_word[7].low[10]$_SDFF_PP0_``", "sequencer", "9.3", "29.1", "0.1", "19.6", "", "clock", ""
   "``u_ingress.u_gold.partial_q[75]$_DFF_P_/SI``", "``u_ingress.u_gold.x2[27]$_DFFE_PP_``", "ingress", "9.8", "29.9", "0.1", "22.6", "", "clock", ""
   "``u_cfg_bridge.held_rdata[25]$_DFFE_PP_/SI``", "``u_cfg_bridge.held_rdata[27]$_DFFE_PP_``", "register bridge", "11.6", "29.3", "0.1", "22.0", "", "clock", ""
   "``u_cfg_reset_sync.stages[1]$_DFF_PN0_/D``", "``u_cfg_reset_sync.stages[0]$_DFF_PN0_``", "resets", "13.7", "30.7", "0.1", "5.4", "", "cells", ""
   "``scan_lockup_15/D``", "``u_cfg_bridge.cfg_rdata[15]$_SDFFE_PP0P_``", "scan", "20.6", "29.6", "0.1", "2.2", "", "cells", ""
   "``clockgate$_597/ENA``", "``u_seq.dn_start$_SDFF_PP0_``", "clock gates", "40.8", "52.6", "3.7", "22.5", "", "cells", ""
   "``u_wien_ram.rdata[8]$_DFFE_PP_/D``", "``u_wien_ram.u_macro``", "SRAM read", "140.1", "196.2", "0.1", "46.9", "", "cells", "estimate"

.. worst-paths tables end

The three worst classes
-----------------------

In ``func`` at SS the three classes with the least setup slack are the pilot inputs, the
Doppler correlation and the butterflies. Each would need the following if the period were cut.

- Ports (+31.3 ps). ``pilot_symbol[2]`` reaches the ingress tag and count registers with the
  280 ps outside budget, 308 ps of cells and 3 ps of wire, and the capture clock arrives 42 ps
  ahead of the mean that the budget refers to. The path holds a 29 ps hold buffer ahead of the
  input buffer. We would first register the pilot tags at the port and judge them a cycle
  later, at the cost of one cycle of ingress latency. Without an RTL change, the ingress registers
  could be clocked at the mean arrival, which gives back up to 42 ps, after checking which load
  of the port net needs the hold buffer.
- Doppler (+50.0 ps). The carry-propagate add of the correlation's dot product
  (``merge_sum_q + merge_carry_q``, 34 bits) was mapped as a chain of majority cells, 611 ps of
  cells behind a clock-to-output of 79 ps. A prefix adder, as the butterfly's RTL already
  writes, or an add split over two register stages would be tried next. One more stage adds a
  cycle to the Doppler pass, against 5,110 spare cycles in the budget.
- Butterflies (+51.6 ps). Stage 3's final add and rounding (``plus_real``, ``plus_imag``)
  takes 598 ps of cells, mostly LVT. SLVT on this adder comes first, since the SLVT share is
  4.2% against the 35% allowed. Moving the last 3:2 compression into stage 2 would follow. A
  fourth register stage would add a cycle to each of the 20 transform stages of a symbol, well
  inside the spare cycles, but is an RTL change.

Hold at FF is thinnest on the scan shift paths between neighbouring flops (+5.6 ps, where the
capture clock arrives 25 ps after the launch), and on the ``cfg_addr`` and ``cfg_wdata`` inputs
into the held command registers (+5.6 ps).

Cells by unit
-------------

``make unit-counts`` counts the cells of each unit in the synthesized netlist and in the
layout. The excerpt below leaves out the lines of single units and the lines by kind. Registers, SRAMs and the RTL's clock gates keep their instance names through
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

The totals equal the sign-off's 66,818 synthesized and 79,316 placed cells.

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
