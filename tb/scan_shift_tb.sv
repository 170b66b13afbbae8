module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 128;  // bits checked after each chain fills
  localparam int MAX_LENGTH = 4096;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks run in phase; the lockup latch hands chain 15 from cfg_clk to core_clk.
  chest u_chest (
    .core_clk(clk), .core_rst_n(1'b1),
    .pilot_valid(1'b0), .pilot_ready(), .pilot_data('0), .pilot_symbol('0), .pilot_subcarrier('0),
    .est_valid(), .est_ready(1'b0), .est_data(), .est_symbol(), .est_subcarrier(),
    .cfg_clk(clk), .cfg_rst_n(1'b1),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_ack(), .cfg_rdata(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int errors [CHAINS];

  // CHAIN TABLE
  initial begin
    string path;
    int handle, chain, bits, flip, read;
    int longest = 0;
    int seed = 1;

    void'($value$plusargs("seed=%d", seed));

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN ERROR: no +chains=FILE");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN ERROR: cannot open %s", path);
      $fatal(1);
    end
    for (int line = 0; line < CHAINS; line++) begin
      read = $fscanf(handle, "%d %d %d\n", chain, bits, flip);
      if (read != 3 || chain != line || bits < 1 || bits > MAX_LENGTH) begin
        $display("SCAN ERROR: line %0d of %s unparsed", line + 1, path);
        $fatal(1);
      end
      length[chain] = bits;
      invert[chain] = flip[0];
      if (bits > longest) longest = bits;
    end
    $fclose(handle);

    // SHIFT
    // Bit n enters on edge n and must show at scan_out after edge n + length - 1, so it is sampled before
    // edge n + length.
    for (int c = 0; c < CHAINS; c++)
      for (int n = 0; n < longest + EXTRA; n++)
        pattern[c][n] = 1'($random(seed));

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < length[c] + EXTRA) begin
          if (scan_out[c] !== (pattern[c][cycle - length[c]] ^ invert[c])) begin
            if (errors[c] < 3)
              $display("SCAN MISMATCH chain %0d: bit %0d read %b at cycle %0d, expected %b", c, cycle - length[c],
                       scan_out[c], cycle, pattern[c][cycle - length[c]] ^ invert[c]);
            errors[c]++;
          end
        end
        scan_in[c] = pattern[c][cycle];
      end
    end

    // VERDICT
    begin
      int failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("SCAN chain %0d: %0d flops, %s, %0d of %0d bits wrong", c, length[c],
                 invert[c] ? "inverting" : "non-inverting", errors[c], EXTRA);
        if (errors[c] != 0) failed++;
      end
      if (failed != 0) $display("SCAN FAIL: %0d chains", failed);
      else $display("SCAN PASS");
    end
    $finish;
  end

endmodule
