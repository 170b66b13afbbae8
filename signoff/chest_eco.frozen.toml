# Written by scripts/eco_frozen.py from the ECO stage's reports (make eco-frozen); not edited by hand.
[frozen]
reason = "start cells that the patch left without loads are removed; new registers join the clock tree on the leaf of a register with the same clock and enable; start cells change only by a threshold swap in place"
except = [
  "_077874_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077875_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077876_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077877_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077878_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077879_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077880_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077881_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077882_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077883_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077884_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077890_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_077898_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_097777_",  # removed AND3x1_ASAP7_75t_L, no loads after the patch
  "_097778_",  # removed INVx1_ASAP7_75t_L, no loads after the patch
  "_097792_",  # removed AND5x1_ASAP7_75t_L, no loads after the patch
  "_097808_",  # removed AND2x2_ASAP7_75t_L, no loads after the patch
  "_097822_",  # removed MAJx2_ASAP7_75t_L, no loads after the patch
  "_097827_",  # removed INVx1_ASAP7_75t_L, no loads after the patch
  "_097828_",  # removed OR3x1_ASAP7_75t_L, no loads after the patch
  "_097829_",  # removed AO21x1_ASAP7_75t_L, no loads after the patch
  "_097830_",  # removed AND2x2_ASAP7_75t_L, no loads after the patch
  "_097831_",  # removed OR5x1_ASAP7_75t_L, no loads after the patch
  "_097832_",  # removed NAND2x1_ASAP7_75t_L, no loads after the patch
  "_113758_",  # removed INVx1_ASAP7_75t_L, no loads after the patch
  "_113759_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_113760_",  # removed OAI22x1_ASAP7_75t_L, no loads after the patch
  "_113763_",  # removed AO21x1_ASAP7_75t_L, no loads after the patch
  "_113764_",  # removed NOR2x1_ASAP7_75t_L, no loads after the patch
  "_113765_",  # removed AO32x1_ASAP7_75t_L, no loads after the patch
  "_113766_",  # removed AND4x1_ASAP7_75t_L, no loads after the patch
  "_113767_",  # removed AND2x2_ASAP7_75t_L, no loads after the patch
  "_121867_",  # removed OA21x2_ASAP7_75t_L, no loads after the patch
  "u_denoise.keep_all_q$_DFFE_PP_",  # new register on clock net clknet_0__017117_
  "u_denoise.kept_count[0]$_DFF_P_",  # new register on clock net clknet_leaf_40__016514_
  "u_denoise.kept_count[10]$_DFF_P_",  # new register on clock net clknet_leaf_40__016514_
  "u_denoise.kept_count[1]$_DFF_P_",  # new register on clock net clknet_leaf_40__016514_
  "u_denoise.kept_count[2]$_DFF_P_",  # new register on clock net clknet_leaf_41__016514_
  "u_denoise.kept_count[3]$_DFF_P_",  # new register on clock net clknet_leaf_41__016514_
  "u_denoise.kept_count[4]$_DFF_P_",  # new register on clock net clknet_leaf_41__016514_
  "u_denoise.kept_count[5]$_DFF_P_",  # new register on clock net clknet_leaf_46__016514_
  "u_denoise.kept_count[6]$_DFF_P_",  # new register on clock net clknet_leaf_46__016514_
  "u_denoise.kept_count[7]$_DFF_P_",  # new register on clock net clknet_leaf_46__016514_
  "u_denoise.kept_count[8]$_DFF_P_",  # new register on clock net clknet_leaf_49__016514_
  "u_denoise.kept_count[9]$_DFF_P_",  # new register on clock net clknet_leaf_49__016514_
  "u_denoise.taps_count[0]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_13__016514_
  "u_denoise.taps_count[10]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_13__016514_
  "u_denoise.taps_count[1]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_13__016514_
  "u_denoise.taps_count[2]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_49__016514_
  "u_denoise.taps_count[3]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_28__016514_
  "u_denoise.taps_count[4]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_28__016514_
  "u_denoise.taps_count[5]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_28__016514_
  "u_denoise.taps_count[6]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_42__016514_
  "u_denoise.taps_count[7]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_42__016514_
  "u_denoise.taps_count[8]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_42__016514_
  "u_denoise.taps_count[9]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_43__016514_
  "u_denoise.taps_valid$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_43__016514_
  "u_denoise.u_noise_floor.compare_valid$_SDFF_PP0_",  # new register on clock net clknet_leaf_56__016514_
  "u_denoise.u_noise_floor.keep_valid$_SDFF_PP0_",  # new register on clock net clknet_leaf_43__016514_
  "u_denoise.u_noise_floor.product_valid$_SDFF_PP0_",  # new register on clock net clknet_leaf_47__016514_
  "u_regs.added_count[0]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_63_core_clk
  "u_regs.added_count[10]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_63_core_clk
  "u_regs.added_count[1]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_63_core_clk
  "u_regs.added_count[2]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_68_core_clk
  "u_regs.added_count[3]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_68_core_clk
  "u_regs.added_count[4]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_62_core_clk
  "u_regs.added_count[5]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_68_core_clk
  "u_regs.added_count[6]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_66_core_clk
  "u_regs.added_count[7]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_62_core_clk
  "u_regs.added_count[8]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_66_core_clk
  "u_regs.added_count[9]$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_91_core_clk
  "u_regs.added_keep_all$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_91_core_clk
  "u_regs.added_valid$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_62_core_clk
  "u_regs.keep_all$_DFF_P_",  # new register on clock net clknet_leaf_7__016516_
  "u_regs.staged_keep_all$_SDFF_PP0_",  # new register on clock net clknet_0__016512_
  "u_seq.dn_keep_all$_SDFFE_PP0P_",  # new register on clock net clknet_leaf_66_core_clk
]
