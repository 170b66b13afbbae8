// Channel estimator top level: units, memories, resets and the register port.
module chest #(
  parameter int CHAINS = 2
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  pilot_valid,
  output logic                  pilot_ready,
  input  logic [32*CHAINS-1:0]  pilot_data,
  input  logic [7:0]            pilot_symbol,
  input  logic [10:0]           pilot_subcarrier,
  output logic                  est_valid,
  input  logic                  est_ready,
  output logic [32*CHAINS-1:0]  est_data,
  output logic [7:0]            est_symbol,
  output logic [10:0]           est_subcarrier,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // The flow stitches the scan chains after placement.
  assign scan_out = '0;

  // ======================================================================
  // RESETS
  // ======================================================================

  logic core_rst_sync_n, cfg_rst_sync_n, rst;

  chest_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  chest_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_rst_sync_n)
  );

  assign rst = ~core_rst_sync_n;

  // ======================================================================
  // MEMORY REQUEST BUNDLES
  // ======================================================================

  // transform memories
  logic [3:0]                    ing_xf_ce,   xf_xf_ce,   dn_xf_ce,   dop_xf_ce,   out_xf_ce;
  logic [3:0]                    ing_xf_we,   xf_xf_we,   dn_xf_we,   dop_xf_we,   out_xf_we;
  logic [3:0][7:0]               ing_xf_addr, xf_xf_addr, dn_xf_addr, dop_xf_addr, out_xf_addr;
  logic [CHAINS-1:0][3:0][63:0]  ing_xf_wdata, xf_xf_wdata, dn_xf_wdata, dop_xf_wdata, out_xf_wdata;
  logic [CHAINS-1:0][3:0][63:0]  xf_rdata;

  // history memories
  logic [1:0]                    dop_hist_ce,    out_hist_ce;
  logic [1:0]                    dop_hist_we,    out_hist_we;
  logic [1:0][7:0]               dop_hist_addr,  out_hist_addr;
  logic [CHAINS-1:0][1:0][127:0] dop_hist_wdata, out_hist_wdata;
  logic [CHAINS-1:0][1:0][127:0] hist_rdata;

  // profile memory
  logic                          dn_prof_ce,    regs_prof_ce;
  logic                          dn_prof_we,    regs_prof_we;
  logic [7:0]                    dn_prof_addr,  regs_prof_addr;
  logic [127:0]                  dn_prof_wdata, regs_prof_wdata;
  logic [127:0]                  prof_rdata;

  // weight memory
  logic                          out_wien_ce,    regs_wien_ce;
  logic                          out_wien_we,    regs_wien_we;
  logic [7:0]                    out_wien_addr,  regs_wien_addr;
  logic [63:0]                   out_wien_wdata, regs_wien_wdata;
  logic [63:0]                   wien_rdata;

  // ======================================================================
  // REGISTER PORT
  // ======================================================================

  logic        reg_req, reg_write, reg_done;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  chest_cfg_bridge u_cfg_bridge (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .core_arst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .core_clk    (core_clk),
    .core_rst    (rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata)
  );

  // ======================================================================
  // REGISTERS AND SEQUENCER
  // ======================================================================

  logic               window_busy, ctrl_restart, seq_busy;
  logic               ing_tag_error;
  logic [4:0]         restart_cause;
  logic [1:0]         state_depth;
  logic [3:0]         state_class_last;
  logic               state_class_valid;
  logic [15:0]        symbols_done;
  logic [7:0]         area_id, thresh, dn_thresh;
  logic [2:0]         alpha, s, dn_alpha, dn_s;
  logic [3:0]         xshift, default_class, dn_xshift;
  logic [23:0]        gap_limit;
  logic [14:0][15:0]  th_lag1, th_lag2, th_lag3;

  logic       allow_new, ing_first, ing_abandon, ing_complete;
  logic [7:0] ing_first_symbol;
  logic       xf_start, xf_inverse, xf_busy, xf_done;
  logic       dn_start, dn_prof_valid, dn_busy, dn_done;
  logic       dop_start, dop_class_clear, dop_busy, dop_done;
  logic [1:0] dop_lag, dop_hist_slot;
  logic [3:0] dop_default_class, dop_class;
  logic       out_start, out_busy, out_last_sweep, out_done;
  logic [7:0] out_rs_symbol;
  logic [1:0] out_depth, out_hist_slot;
  logic [3:0] out_class;

  chest_regs #(.CHAINS(CHAINS)) u_regs (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .window_busy        (window_busy),
    .ctrl_restart       (ctrl_restart),
    .status_tag_error   (ing_tag_error),
    .status_restart     (restart_cause),
    .status_busy        (seq_busy | xf_busy | dn_busy | dop_busy | out_busy),
    .state_depth        (state_depth),
    .state_class_last   (state_class_last),
    .state_class_valid  (state_class_valid),
    .state_symbols_done (symbols_done),
    .area_id            (area_id),
    .alpha              (alpha),
    .s                  (s),
    .xshift             (xshift),
    .thresh             (thresh),
    .default_class      (default_class),
    .gap_limit          (gap_limit),
    .th_lag1            (th_lag1),
    .th_lag2            (th_lag2),
    .th_lag3            (th_lag3),
    .wien_dp_ce         (out_wien_ce),
    .regs_wien_ce       (regs_wien_ce),
    .regs_wien_we       (regs_wien_we),
    .regs_wien_addr     (regs_wien_addr),
    .regs_wien_wdata    (regs_wien_wdata),
    .wien_rdata         (wien_rdata),
    .prof_dp_ce         (dn_prof_ce),
    .regs_prof_ce       (regs_prof_ce),
    .regs_prof_we       (regs_prof_we),
    .regs_prof_addr     (regs_prof_addr),
    .regs_prof_wdata    (regs_prof_wdata),
    .prof_rdata         (prof_rdata)
  );

  chest_seq u_seq (
    .clk               (core_clk),
    .rst               (rst),
    .allow_new         (allow_new),
    .first             (ing_first),
    .first_symbol      (ing_first_symbol),
    .abandon           (ing_abandon),
    .tag_error         (ing_tag_error),
    .complete          (ing_complete),
    .area_id           (area_id),
    .alpha             (alpha),
    .s                 (s),
    .xshift            (xshift),
    .thresh            (thresh),
    .default_class     (default_class),
    .gap_limit         (gap_limit),
    .ctrl_restart      (ctrl_restart),
    .xf_start          (xf_start),
    .xf_inverse        (xf_inverse),
    .xf_done           (xf_done),
    .dn_start          (dn_start),
    .dn_prof_valid     (dn_prof_valid),
    .dn_alpha          (dn_alpha),
    .dn_s              (dn_s),
    .dn_xshift         (dn_xshift),
    .dn_thresh         (dn_thresh),
    .dn_done           (dn_done),
    .dop_start         (dop_start),
    .dop_lag           (dop_lag),
    .dop_hist_slot     (dop_hist_slot),
    .dop_default_class (dop_default_class),
    .dop_class_clear   (dop_class_clear),
    .dop_done          (dop_done),
    .dop_class         (dop_class),
    .out_start         (out_start),
    .out_rs_symbol     (out_rs_symbol),
    .out_depth         (out_depth),
    .out_class         (out_class),
    .out_hist_slot     (out_hist_slot),
    .out_last_sweep    (out_last_sweep),
    .out_done          (out_done),
    .window_busy       (window_busy),
    .busy              (seq_busy),
    .restart_cause     (restart_cause),
    .state_depth       (state_depth),
    .state_class_last  (state_class_last),
    .state_class_valid (state_class_valid),
    .symbols_done      (symbols_done)
  );

  // ======================================================================
  // DATAPATH UNITS
  // ======================================================================

  logic ing_pilot_ready, out_est_valid;

  chest_ingress #(.CHAINS(CHAINS)) u_ingress (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .pilot_valid      (pilot_valid),
    .pilot_data       (pilot_data),
    .pilot_symbol     (pilot_symbol),
    .pilot_subcarrier (pilot_subcarrier),
    .allow_new        (allow_new),
    .area_id          (area_id),
    .pilot_ready      (ing_pilot_ready),
    .first            (ing_first),
    .first_symbol     (ing_first_symbol),
    .abandon          (ing_abandon),
    .tag_error        (ing_tag_error),
    .complete         (ing_complete),
    .ing_xf_ce        (ing_xf_ce),
    .ing_xf_we        (ing_xf_we),
    .ing_xf_addr      (ing_xf_addr),
    .ing_xf_wdata     (ing_xf_wdata)
  );

  chest_xf #(.CHAINS(CHAINS)) u_xf (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (xf_start),
    .inverse     (xf_inverse),
    .xf_rdata    (xf_rdata),
    .busy        (xf_busy),
    .done        (xf_done),
    .xf_xf_ce    (xf_xf_ce),
    .xf_xf_we    (xf_xf_we),
    .xf_xf_addr  (xf_xf_addr),
    .xf_xf_wdata (xf_xf_wdata)
  );

  chest_denoise #(.CHAINS(CHAINS)) u_denoise (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (dn_start),
    .prof_valid    (dn_prof_valid),
    .alpha         (dn_alpha),
    .s             (dn_s),
    .xshift        (dn_xshift),
    .thresh        (dn_thresh),
    .xf_rdata      (xf_rdata),
    .prof_rdata    (prof_rdata),
    .busy          (dn_busy),
    .done          (dn_done),
    .dn_xf_ce      (dn_xf_ce),
    .dn_xf_we      (dn_xf_we),
    .dn_xf_addr    (dn_xf_addr),
    .dn_xf_wdata   (dn_xf_wdata),
    .dn_prof_ce    (dn_prof_ce),
    .dn_prof_we    (dn_prof_we),
    .dn_prof_addr  (dn_prof_addr),
    .dn_prof_wdata (dn_prof_wdata)
  );

  chest_doppler #(.CHAINS(CHAINS)) u_doppler (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (dop_start),
    .lag            (dop_lag),
    .hist_slot      (dop_hist_slot),
    .th_lag1        (th_lag1),
    .th_lag2        (th_lag2),
    .th_lag3        (th_lag3),
    .default_class  (dop_default_class),
    .class_clear    (dop_class_clear),
    .xf_rdata       (xf_rdata),
    .hist_rdata     (hist_rdata),
    .busy           (dop_busy),
    .done           (dop_done),
    .class_out      (dop_class),
    .dop_xf_ce      (dop_xf_ce),
    .dop_xf_we      (dop_xf_we),
    .dop_xf_addr    (dop_xf_addr),
    .dop_xf_wdata   (dop_xf_wdata),
    .dop_hist_ce    (dop_hist_ce),
    .dop_hist_we    (dop_hist_we),
    .dop_hist_addr  (dop_hist_addr),
    .dop_hist_wdata (dop_hist_wdata)
  );

  chest_out #(.CHAINS(CHAINS)) u_out (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (out_start),
    .rs_symbol      (out_rs_symbol),
    .depth          (out_depth),
    .class_in       (out_class),
    .hist_slot      (out_hist_slot),
    .xf_rdata       (xf_rdata),
    .hist_rdata     (hist_rdata),
    .wien_rdata     (wien_rdata),
    .est_ready      (est_ready),
    .busy           (out_busy),
    .last_sweep     (out_last_sweep),
    .done           (out_done),
    .out_xf_ce      (out_xf_ce),
    .out_xf_we      (out_xf_we),
    .out_xf_addr    (out_xf_addr),
    .out_xf_wdata   (out_xf_wdata),
    .out_hist_ce    (out_hist_ce),
    .out_hist_we    (out_hist_we),
    .out_hist_addr  (out_hist_addr),
    .out_hist_wdata (out_hist_wdata),
    .out_wien_ce    (out_wien_ce),
    .out_wien_we    (out_wien_we),
    .out_wien_addr  (out_wien_addr),
    .out_wien_wdata (out_wien_wdata),
    .est_valid      (out_est_valid),
    .est_data       (est_data),
    .est_symbol     (est_symbol),
    .est_subcarrier (est_subcarrier)
  );

  // Handshake outputs fall as soon as the core reset asserts, before the synchronizer releases.
  assign pilot_ready = ing_pilot_ready & core_rst_sync_n;
  assign est_valid   = out_est_valid & core_rst_sync_n;

  // ======================================================================
  // MEMORIES
  // ======================================================================

  // Units drive zero on every field of a bank they do not access, so the requests are ORed.
  logic [3:0]                    xf_ce, xf_we;
  logic [3:0][7:0]               xf_addr;
  logic [CHAINS-1:0][3:0][63:0]  xf_wdata;
  logic [1:0]                    hist_ce, hist_we;
  logic [1:0][7:0]               hist_addr;
  logic [CHAINS-1:0][1:0][127:0] hist_wdata;

  assign xf_ce      = ing_xf_ce    | xf_xf_ce    | dn_xf_ce    | dop_xf_ce    | out_xf_ce;
  assign xf_we      = ing_xf_we    | xf_xf_we    | dn_xf_we    | dop_xf_we    | out_xf_we;
  assign xf_addr    = ing_xf_addr  | xf_xf_addr  | dn_xf_addr  | dop_xf_addr  | out_xf_addr;
  assign xf_wdata   = ing_xf_wdata | xf_xf_wdata | dn_xf_wdata | dop_xf_wdata | out_xf_wdata;
  assign hist_ce    = dop_hist_ce    | out_hist_ce;
  assign hist_we    = dop_hist_we    | out_hist_we;
  assign hist_addr  = dop_hist_addr  | out_hist_addr;
  assign hist_wdata = dop_hist_wdata | out_hist_wdata;

  for (genvar c = 0; c < CHAINS; c++) begin : gen_chain
    chest_sram_256x64 u_xf_ram_0 (
      .clk   (core_clk),
      .ce    (xf_ce[0]),
      .we    (xf_we[0]),
      .addr  (xf_addr[0]),
      .wdata (xf_wdata[c][0]),
      .rdata (xf_rdata[c][0])
    );

    chest_sram_256x64 u_xf_ram_1 (
      .clk   (core_clk),
      .ce    (xf_ce[1]),
      .we    (xf_we[1]),
      .addr  (xf_addr[1]),
      .wdata (xf_wdata[c][1]),
      .rdata (xf_rdata[c][1])
    );

    chest_sram_256x64 u_xf_ram_2 (
      .clk   (core_clk),
      .ce    (xf_ce[2]),
      .we    (xf_we[2]),
      .addr  (xf_addr[2]),
      .wdata (xf_wdata[c][2]),
      .rdata (xf_rdata[c][2])
    );

    chest_sram_256x64 u_xf_ram_3 (
      .clk   (core_clk),
      .ce    (xf_ce[3]),
      .we    (xf_we[3]),
      .addr  (xf_addr[3]),
      .wdata (xf_wdata[c][3]),
      .rdata (xf_rdata[c][3])
    );

    chest_sram_256x128 u_hist_ram_0 (
      .clk   (core_clk),
      .ce    (hist_ce[0]),
      .we    (hist_we[0]),
      .addr  (hist_addr[0]),
      .wdata (hist_wdata[c][0]),
      .rdata (hist_rdata[c][0])
    );

    chest_sram_256x128 u_hist_ram_1 (
      .clk   (core_clk),
      .ce    (hist_ce[1]),
      .we    (hist_we[1]),
      .addr  (hist_addr[1]),
      .wdata (hist_wdata[c][1]),
      .rdata (hist_rdata[c][1])
    );
  end

  chest_sram_256x128 u_prof_ram (
    .clk   (core_clk),
    .ce    (dn_prof_ce    | regs_prof_ce),
    .we    (dn_prof_we    | regs_prof_we),
    .addr  (dn_prof_addr  | regs_prof_addr),
    .wdata (dn_prof_wdata | regs_prof_wdata),
    .rdata (prof_rdata)
  );

  chest_sram_256x64 u_wien_ram (
    .clk   (core_clk),
    .ce    (out_wien_ce    | regs_wien_ce),
    .we    (out_wien_we    | regs_wien_we),
    .addr  (out_wien_addr  | regs_wien_addr),
    .wdata (out_wien_wdata | regs_wien_wdata),
    .rdata (wien_rdata)
  );

  // ======================================================================
  // REQUEST CHECKS
  // ======================================================================

  for (genvar b = 0; b < 4; b++) begin : gen_xf_check
    assert property (@(posedge core_clk) disable iff (rst)
      $onehot0({ing_xf_ce[b], xf_xf_ce[b], dn_xf_ce[b], dop_xf_ce[b], out_xf_ce[b]}))
      else $error("two units request transform bank %0d", b);
  end

  for (genvar b = 0; b < 2; b++) begin : gen_hist_check
    assert property (@(posedge core_clk) disable iff (rst)
      $onehot0({dop_hist_ce[b], out_hist_ce[b]}))
      else $error("two units request history bank %0d", b);
  end

  assert property (@(posedge core_clk) disable iff (rst) $onehot0({dn_prof_ce, regs_prof_ce}))
    else $error("two units request the profile memory");

  assert property (@(posedge core_clk) disable iff (rst) $onehot0({out_wien_ce, regs_wien_ce}))
    else $error("two units request the weight memory");

  // An idle request must be all zero, or it would corrupt the ORed bundle.
  function automatic bit xf_idle_zero(logic [3:0] ce, logic [3:0] we, logic [3:0][7:0] addr,
                                      logic [CHAINS-1:0][3:0][63:0] wdata);
    for (int b = 0; b < 4; b++) begin
      if (!ce[b] && (we[b] || addr[b] != '0)) return 1'b0;
      for (int c = 0; c < CHAINS; c++) if (!ce[b] && wdata[c][b] != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit hist_idle_zero(logic [1:0] ce, logic [1:0] we, logic [1:0][7:0] addr,
                                        logic [CHAINS-1:0][1:0][127:0] wdata);
    for (int b = 0; b < 2; b++) begin
      if (!ce[b] && (we[b] || addr[b] != '0)) return 1'b0;
      for (int c = 0; c < CHAINS; c++) if (!ce[b] && wdata[c][b] != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  assert property (@(posedge core_clk) disable iff (rst)
    xf_idle_zero(ing_xf_ce, ing_xf_we, ing_xf_addr, ing_xf_wdata)
    && xf_idle_zero(xf_xf_ce, xf_xf_we, xf_xf_addr, xf_xf_wdata)
    && xf_idle_zero(dn_xf_ce, dn_xf_we, dn_xf_addr, dn_xf_wdata)
    && xf_idle_zero(dop_xf_ce, dop_xf_we, dop_xf_addr, dop_xf_wdata)
    && xf_idle_zero(out_xf_ce, out_xf_we, out_xf_addr, out_xf_wdata))
    else $error("transform request fields not zero without chip enable");

  assert property (@(posedge core_clk) disable iff (rst)
    hist_idle_zero(dop_hist_ce, dop_hist_we, dop_hist_addr, dop_hist_wdata)
    && hist_idle_zero(out_hist_ce, out_hist_we, out_hist_addr, out_hist_wdata))
    else $error("history request fields not zero without chip enable");

  assert property (@(posedge core_clk) disable iff (rst)
    (dn_prof_ce || (!dn_prof_we && dn_prof_addr == '0 && dn_prof_wdata == '0))
    && (regs_prof_ce || (!regs_prof_we && regs_prof_addr == '0 && regs_prof_wdata == '0)))
    else $error("profile request fields not zero without chip enable");

  assert property (@(posedge core_clk) disable iff (rst)
    (out_wien_ce || (!out_wien_we && out_wien_addr == '0 && out_wien_wdata == '0))
    && (regs_wien_ce || (!regs_wien_we && regs_wien_addr == '0 && regs_wien_wdata == '0)))
    else $error("weight request fields not zero without chip enable");

endmodule
