// UNIT CHECKS
// Each check states what a unit's inputs or consumers do in the whole design, which the unit proofs of the
// mutant list take as given. The checks reach inside dut, so they are compiled only where CHEST_UNIT_CHECKS is
// defined, which the RTL runs set and the netlist runs do not.
`ifdef CHEST_UNIT_CHECKS
  bit       unit_armed = 1'b0;               // a core reset has been seen
  bit [7:0] xf_read_history = '0;            // bank 0 of chain 0, bit k: a read request k + 1 cycles ago
  bit [7:0] hist_read_history = '0;
  bit [7:0] dop_bank_history = '0;           // Doppler unit's history bank select, k + 1 cycles ago
  longint   read_data_taken_xf = 0;
  longint   read_data_taken_hist = 0;
  longint   transform_done_after_start = 0;

  always @(posedge core_clk) begin
    bit xf_taken;
    bit dop_taken;
    bit out_taken;

    if (dut.rst) unit_armed <= 1'b1;

    // read data taken in the cycle after their capture
    xf_taken = (dut.u_xf.valid_q[2] && (dut.u_xf.gen_chain[0].even_bank_q == 2'd0
                                        || dut.u_xf.gen_chain[0].odd_bank_q == 2'd0))
               || (dut.u_denoise.tap_now && !dut.u_denoise.tap_cycle[0]) || dut.u_denoise.write_q;
    dop_taken = dut.u_doppler.accumulate_now && !dop_bank_history[3];
    out_taken = |dut.u_out.history_land && dut.u_out.history_tag_bank[3] == 1'b0;
    if (unit_armed && !dut.rst) begin
      if (xf_taken) begin
        read_data_taken_xf++;
        if (!xf_read_history[1])
          $error("unit check read_data_taken: transform bank 0 of chain 0 taken without a read two cycles before");
      end
      if (dop_taken) begin
        read_data_taken_hist++;
        if (!hist_read_history[5])
          $error("unit check read_data_taken: history bank 0 of chain 0 summed by the Doppler unit without a read six cycles before");
      end
      if (out_taken) begin
        read_data_taken_hist++;
        if (!hist_read_history[1])
          $error("unit check read_data_taken: history bank 0 of chain 0 taken by the output unit without a read two cycles before");
      end
    end
    xf_read_history <= {xf_read_history[6:0],
                        dut.gen_chain[0].u_xf_ram_0.ce && !dut.gen_chain[0].u_xf_ram_0.we};
    hist_read_history <= {hist_read_history[6:0],
                          dut.gen_chain[0].u_hist_ram_0.ce && !dut.gen_chain[0].u_hist_ram_0.we};
    dop_bank_history <= {dop_bank_history[6:0], dut.u_doppler.hist_bank_d2};

    // transform done never with its start
    if (unit_armed && !dut.rst && dut.u_seq.xf_start) begin
      transform_done_after_start++;
      if (dut.u_seq.xf_done)
        $error("unit check transform_done_after_start: xf_done in the cycle of xf_start");
    end
  end

`ifdef CHEST_KEEP_ALL
  bit     keep_all_last = 1'b0;
  longint keep_all_stable = 0;

  // KEEP_ALL held through a denoise pass
  always @(posedge core_clk) begin
    if (unit_armed && !dut.rst && dut.u_denoise.busy) begin
      keep_all_stable++;
      if (dut.u_denoise.keep_all != keep_all_last)
        $error("unit check keep_all_stable: keep_all changed while the denoiser is busy");
    end
    keep_all_last <= dut.u_denoise.keep_all;
  end
`endif

  // A check that was never evaluated fails the run.
  final begin
    $display("UNIT CHECK read_data_taken: %0d cycles of transform bank 0, %0d of history bank 0",
             read_data_taken_xf, read_data_taken_hist);
    $display("UNIT CHECK transform_done_after_start: %0d cycles", transform_done_after_start);
    if (read_data_taken_xf == 0 || read_data_taken_hist == 0)
      $error("unit check read_data_taken was never evaluated on one of its banks");
    if (transform_done_after_start == 0)
      $error("unit check transform_done_after_start was never evaluated");
`ifdef CHEST_KEEP_ALL
    $display("UNIT CHECK keep_all_stable: %0d cycles", keep_all_stable);
    if (keep_all_stable == 0)
      $error("unit check keep_all_stable was never evaluated");
`else
    $display("UNIT CHECK keep_all_stable: not compiled, this release has no KEEP_ALL (define CHEST_KEEP_ALL)");
`endif
  end
`else
  initial $display("UNIT CHECK all: not compiled, CHEST_UNIT_CHECKS is not defined");
`endif
