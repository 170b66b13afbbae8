--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -92,6 +92,7 @@
   logic        reg_req, reg_write, reg_done;
   logic [15:0] reg_addr;
   logic [31:0] reg_wdata, reg_rdata;
+  logic [31:0] added_rdata, read_data;
 
   chest_cfg_bridge u_cfg_bridge (
     .cfg_clk     (cfg_clk),
@@ -111,9 +112,12 @@
     .reg_addr    (reg_addr),
     .reg_wdata   (reg_wdata),
     .reg_done    (reg_done),
-    .reg_rdata   (reg_rdata)
+    .reg_rdata   (read_data)
   );
 
+  // The release 1.1 read-back fields join the read data on their way to the bridge.
+  assign read_data = reg_rdata | added_rdata;
+
   // ======================================================================
   // REGISTERS AND SEQUENCER
   // ======================================================================
@@ -126,6 +130,9 @@
   logic               state_class_valid;
   logic [15:0]        symbols_done;
   logic [7:0]         area_id, thresh, dn_thresh;
+  logic               keep_all, dn_keep_all;
+  logic [10:0]        taps_count;
+  logic               taps_valid;
   logic [2:0]         alpha, s, dn_alpha, dn_s;
   logic [3:0]         xshift, default_class, dn_xshift;
   logic [23:0]        gap_limit;
@@ -153,6 +160,7 @@
     .reg_wdata          (reg_wdata),
     .reg_done           (reg_done),
     .reg_rdata          (reg_rdata),
+    .added_rdata        (added_rdata),
     .window_busy        (window_busy),
     .ctrl_restart       (ctrl_restart),
     .status_tag_error   (ing_tag_error),
@@ -162,11 +170,14 @@
     .state_class_last   (state_class_last),
     .state_class_valid  (state_class_valid),
     .state_symbols_done (symbols_done),
+    .taps_count         (taps_count),
+    .taps_valid         (taps_valid),
     .area_id            (area_id),
     .alpha              (alpha),
     .s                  (s),
     .xshift             (xshift),
     .thresh             (thresh),
+    .keep_all           (keep_all),
     .default_class      (default_class),
     .gap_limit          (gap_limit),
     .th_lag1            (th_lag1),
@@ -200,6 +211,7 @@
     .s                 (s),
     .xshift            (xshift),
     .thresh            (thresh),
+    .keep_all          (keep_all),
     .default_class     (default_class),
     .gap_limit         (gap_limit),
     .ctrl_restart      (ctrl_restart),
@@ -212,6 +224,7 @@
     .dn_s              (dn_s),
     .dn_xshift         (dn_xshift),
     .dn_thresh         (dn_thresh),
+    .dn_keep_all       (dn_keep_all),
     .dn_done           (dn_done),
     .dop_start         (dop_start),
     .dop_lag           (dop_lag),
@@ -289,10 +302,13 @@
     .s             (dn_s),
     .xshift        (dn_xshift),
     .thresh        (dn_thresh),
+    .keep_all      (dn_keep_all),
     .xf_rdata      (xf_rdata),
     .prof_rdata    (prof_rdata),
     .busy          (dn_busy),
     .done          (dn_done),
+    .taps_count    (taps_count),
+    .taps_valid    (taps_valid),
     .dn_xf_ce      (dn_xf_ce),
     .dn_xf_we      (dn_xf_we),
     .dn_xf_addr    (dn_xf_addr),
--- a/rtl/chest_denoise.sv
+++ b/rtl/chest_denoise.sv
@@ -11,10 +11,13 @@
   input  logic [2:0]                    s,
   input  logic [3:0]                    xshift,
   input  logic [7:0]                    thresh,
+  input  logic                          keep_all,
   input  logic [CHAINS-1:0][3:0][63:0]  xf_rdata,
   input  logic [127:0]                  prof_rdata,
   output logic                          busy,
   output logic                          done,
+  output logic [10:0]                   taps_count,
+  output logic                          taps_valid,
   output logic [3:0]                    dn_xf_ce,
   output logic [3:0]                    dn_xf_we,
   output logic [3:0][7:0]               dn_xf_addr,
@@ -54,6 +57,7 @@
   logic [2:0]  s_q;
   logic [3:0]  xshift_q;
   logic [7:0]  thresh_q;
+  logic        keep_all_q;
 
   always_ff @(posedge gated_clk) begin
     if (rst) begin
@@ -80,6 +84,7 @@
       s_q <= s;
       xshift_q <= xshift;
       thresh_q <= thresh;
+      keep_all_q <= keep_all;
     end
   end
 
@@ -265,11 +270,34 @@
     .x         (x),
     .s         (s_q),
     .thresh    (thresh_q),
+    .keep_all  (keep_all_q),
     .keep_valid(keep_valid),
     .keep      (keep),
     .level     (floor_level)
   );
 
+  // KEPT TAP COUNT
+  // The count of a pass is copied out at its done, so the previous pass's count stays readable until then.
+  logic [10:0] kept_count;
+
+  always_ff @(posedge gated_clk) begin
+    if (start && !busy) begin
+      kept_count <= '0;
+    end else begin
+      kept_count <= kept_count + 11'(keep_valid && keep);
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (rst) begin
+      taps_count <= '0;
+      taps_valid <= 1'b0;
+    end else if (done) begin
+      taps_count <= kept_count;
+      taps_valid <= 1'b1;
+    end
+  end
+
   // MASKED PAIR WRITES TO PAIR B
   // Taps 2j and 2j + 1 share word brev(2j), bank j[8] ^ j[0], address brev(j[7:0]). The request is
   // registered one cycle ahead and the data comes straight from the second read, masked.
--- a/rtl/chest_noise_floor.sv
+++ b/rtl/chest_noise_floor.sv
@@ -7,6 +7,7 @@
   input  logic [20:0] x,
   input  logic [2:0]  s,
   input  logic [7:0]  thresh,
+  input  logic        keep_all,
   output logic        keep_valid,
   output logic        keep,
   output logic [27:0] level
@@ -158,7 +159,7 @@
       keep <= 1'b0;
     end else begin
       keep_valid <= product_valid;
-      keep <= !margin[34];
+      keep <= keep_all || !margin[34];
     end
   end
 
--- a/rtl/chest_pkg.sv
+++ b/rtl/chest_pkg.sv
@@ -11,6 +11,7 @@
   localparam logic [15:0] ADDR_DOPPLER   = 16'h0018;
   localparam logic [15:0] ADDR_GAP_LIMIT = 16'h001C;
   localparam logic [15:0] ADDR_COMMIT    = 16'h0020;
+  localparam logic [15:0] ADDR_TAPS_KEPT = 16'h0024;
   localparam logic [15:0] ADDR_TH_LAG1   = 16'h0040;
   localparam logic [15:0] ADDR_TH_LAG2   = 16'h0060;
   localparam logic [15:0] ADDR_TH_LAG3   = 16'h0080;
--- a/rtl/chest_regs.sv
+++ b/rtl/chest_regs.sv
@@ -15,6 +15,7 @@
   input  logic [31:0]        reg_wdata,
   output logic               reg_done,
   output logic [31:0]        reg_rdata,
+  output logic [31:0]        added_rdata,
 
   // sequencer
   input  logic               window_busy,
@@ -26,6 +27,8 @@
   input  logic [3:0]         state_class_last,
   input  logic               state_class_valid,
   input  logic [15:0]        state_symbols_done,
+  input  logic [10:0]        taps_count,
+  input  logic               taps_valid,
 
   // active settings
   output logic [7:0]         area_id,
@@ -33,6 +36,7 @@
   output logic [2:0]         s,
   output logic [3:0]         xshift,
   output logic [7:0]         thresh,
+  output logic               keep_all,
   output logic [3:0]         default_class,
   output logic [23:0]        gap_limit,
   output logic [14:0][15:0]  th_lag1,
@@ -58,6 +62,7 @@
 
   // ADDRESS DECODE
   logic       hit_id, hit_ctrl, hit_status, hit_state, hit_area, hit_denoise, hit_doppler;
+  logic       hit_taps_kept;
   logic       hit_gap, hit_commit, hit_wien_addr, hit_wien_lo, hit_wien_hi, hit_prof_addr, hit_prof_data;
   logic [2:0] hit_th;
   logic [2:0] th_index;
@@ -71,6 +76,7 @@
   assign hit_doppler    = reg_addr == ADDR_DOPPLER;
   assign hit_gap        = reg_addr == ADDR_GAP_LIMIT;
   assign hit_commit     = reg_addr == ADDR_COMMIT;
+  assign hit_taps_kept  = reg_addr == ADDR_TAPS_KEPT;
   assign hit_wien_addr  = reg_addr == ADDR_WIEN_ADDR;
   assign hit_wien_lo    = reg_addr == ADDR_WIEN_LO;
   assign hit_wien_hi    = reg_addr == ADDR_WIEN_HI;
@@ -121,6 +127,7 @@
   logic [1:0]             staged_s;          // S - 4
   logic [3:0]             staged_xshift;
   logic [7:0]             staged_thresh;
+  logic                   staged_keep_all;
   logic [3:0]             staged_class;
   logic [23:0]            staged_gap;
   wire  [2:0][14:0][15:0] staged_th;
@@ -134,6 +141,7 @@
     staged_s      <= rst ? 2'(S_RESET - 3'd4)  : reg_wdata[5:4];
     staged_xshift <= rst ? XSHIFT_RESET        : reg_wdata[11:8];
     staged_thresh <= rst ? THRESH_RESET        : reg_wdata[23:16];
+    staged_keep_all <= rst ? 1'b0              : reg_wdata[24];
   end
 
   always_ff @(posedge staged_clk[2]) begin
@@ -189,6 +197,7 @@
     active_s      <= staged_s;
     xshift        <= staged_xshift;
     thresh        <= staged_thresh;
+    keep_all      <= staged_keep_all;
     default_class <= staged_class;
     gap_limit     <= staged_gap;
     active_th     <= staged_th;
@@ -288,6 +297,28 @@
     end
   end
 
+  // RELEASE 1.1 READ-BACK
+  // DENOISE.KEEP_ALL and TAPS_KEPT are read through registers of their own, loaded in the cycle that loads
+  // reg_rdata and merged with it where the bridge holds the data. The read multiplexer of release 1.0 stays
+  // as it was, so the change adds no logic to its paths.
+  logic        added_keep_all;
+  logic        added_valid;
+  logic [10:0] added_count;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      added_keep_all <= 1'b0;
+      added_valid    <= 1'b0;
+      added_count    <= '0;
+    end else if (access_state == ACC_IDLE && reg_req) begin
+      added_keep_all <= !reg_write && hit_denoise && staged_keep_all;
+      added_valid    <= !reg_write && hit_taps_kept && taps_valid;
+      added_count    <= (!reg_write && hit_taps_kept) ? taps_count : 11'd0;
+    end
+  end
+
+  assign added_rdata = {7'd0, added_keep_all, 7'd0, added_valid, 5'd0, added_count};
+
   // ACCESS SEQUENCE
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/chest_seq.sv
+++ b/rtl/chest_seq.sv
@@ -17,6 +17,7 @@
   input  logic [2:0]  s,
   input  logic [3:0]  xshift,
   input  logic [7:0]  thresh,
+  input  logic        keep_all,
   input  logic [3:0]  default_class,
   input  logic [23:0] gap_limit,
   input  logic        ctrl_restart,
@@ -33,6 +34,7 @@
   output logic [2:0]  dn_s,
   output logic [3:0]  dn_xshift,
   output logic [7:0]  dn_thresh,
+  output logic        dn_keep_all,
   input  logic        dn_done,
 
   // Doppler
@@ -159,6 +161,7 @@
       dn_s               <= 3'd4;
       dn_xshift          <= '0;
       dn_thresh          <= '0;
+      dn_keep_all        <= 1'b0;
       dop_default_class  <= '0;
     end else begin
       restart_cause   <= '0;
@@ -179,6 +182,7 @@
         dn_s               <= s;
         dn_xshift          <= xshift;
         dn_thresh          <= thresh;
+        dn_keep_all        <= keep_all;
         dop_default_class  <= default_class;
         if (restart) profile_valid <= 1'b0;
       end else begin
