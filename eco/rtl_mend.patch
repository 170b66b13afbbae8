--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -136,6 +136,8 @@
   logic [2:0]         alpha, s, dn_alpha, dn_s;
   logic [3:0]         xshift, default_class, dn_xshift;
   logic [23:0]        gap_limit;
+  logic [7:0]         area_id_next;
+  logic [23:0]        gap_limit_next;
   logic [14:0][15:0]  th_lag1, th_lag2, th_lag3;
 
   logic       allow_new, ing_first, ing_abandon, ing_complete;
@@ -180,6 +182,8 @@
     .keep_all           (keep_all),
     .default_class      (default_class),
     .gap_limit          (gap_limit),
+    .area_id_next       (area_id_next),
+    .gap_limit_next     (gap_limit_next),
     .th_lag1            (th_lag1),
     .th_lag2            (th_lag2),
     .th_lag3            (th_lag3),
@@ -213,7 +217,7 @@
     .thresh            (thresh),
     .keep_all          (keep_all),
     .default_class     (default_class),
-    .gap_limit         (gap_limit),
+    .gap_limit         (gap_limit_next),
     .ctrl_restart      (ctrl_restart),
     .xf_start          (xf_start),
     .xf_inverse        (xf_inverse),
@@ -264,7 +268,7 @@
     .pilot_symbol     (pilot_symbol),
     .pilot_subcarrier (pilot_subcarrier),
     .allow_new        (allow_new),
-    .area_id          (area_id),
+    .area_id          (area_id_next),
     .pilot_ready      (ing_pilot_ready),
     .first            (ing_first),
     .first_symbol     (ing_first_symbol),
--- a/rtl/chest_cfg_bridge.sv
+++ b/rtl/chest_cfg_bridge.sv
@@ -46,6 +46,7 @@
   cfg_state_t cfg_state;
   logic       ack_q;
   logic       core_up;
+  logic       core_up_q;
   logic       done_low_sync;
   logic       done_seen;
 
@@ -57,6 +58,11 @@
     .rst_n     (core_up)
   );
 
+  // The flag falls asynchronously to cfg_clk, so it enters the handshake at two registers only. Its copy drives
+  // the launch, retry and drop decisions, and ack_q alone decides at the acknowledge edge. Every other register
+  // follows those two, so a fall inside an edge's window cannot split a decision.
+  always_ff @(posedge cfg_clk) core_up_q <= core_up;
+
   // The inverted level resets to "done high", so after a cfg reset the next access waits until
   // the core has really dropped done.
   chest_sync #(.WIDTH(1)) u_done_sync (
@@ -90,33 +96,43 @@
           if (cfg_req && !done_seen) cfg_state <= CFG_ARM;
         end
 
+        // No request goes out while the core is in reset, since the core could take it as it leaves the
+        // reset, before the flag is up, and perform it once more when it is launched again.
         CFG_ARM: begin
-          request_level <= 1'b1;
-          cfg_state     <= CFG_WAIT;
+          if (!core_up_q) begin
+            cfg_state     <= CFG_RETRY;
+          end else begin
+            request_level <= 1'b1;
+            cfg_state     <= CFG_WAIT;
+          end
         end
 
         // A core reset seen at any edge while the request is out drops the request, and the
         // access is launched again once the core is up and done has fallen.
         CFG_WAIT: begin
-          if (!core_up) begin
+          if (!core_up_q) begin
             request_level <= 1'b0;
             cfg_state     <= CFG_RETRY;
           end else if (done_seen) begin
             // The request falls with the ack, so a core reset during the ack phase
-            // cannot make the core perform the acknowledged access again.
+            // cannot make the core perform the acknowledged access again. A core reset
+            // already asserted at this edge holds the ack low, and the access goes back to CFG_RETRY.
             cfg_rdata     <= held_rdata;
-            ack_q         <= 1'b1;
+            ack_q         <= core_up;
             request_level <= 1'b0;
             cfg_state     <= CFG_ACK;
           end
         end
 
         CFG_RETRY: begin
-          if (core_up && !done_seen) cfg_state <= CFG_ARM;
+          request_level <= 1'b0;
+          if (core_up_q && !done_seen) cfg_state <= CFG_ARM;
         end
 
         CFG_ACK: begin
-          if (!cfg_req) begin
+          if (!ack_q) begin
+            cfg_state <= CFG_RETRY;
+          end else if (!cfg_req) begin
             ack_q     <= 1'b0;
             cfg_state <= CFG_IDLE;
           end
--- a/rtl/chest_regs.sv
+++ b/rtl/chest_regs.sv
@@ -39,6 +39,8 @@
   output logic               keep_all,
   output logic [3:0]         default_class,
   output logic [23:0]        gap_limit,
+  output logic [7:0]         area_id_next,
+  output logic [23:0]        gap_limit_next,
   output logic [14:0][15:0]  th_lag1,
   output logic [14:0][15:0]  th_lag2,
   output logic [14:0][15:0]  th_lag3,
@@ -203,6 +205,12 @@
     active_th     <= staged_th;
   end
 
+  // The ingress seeds the Gold generator and the sequencer forms its gap flag at the edge that takes a first
+  // pilot, one edge before the sequencer takes the rest of the set. Both take the values that stand after that
+  // edge, so a copy at the same edge reaches the whole symbol.
+  assign area_id_next   = commit_apply ? staged_area : area_id;
+  assign gap_limit_next = commit_apply ? staged_gap : gap_limit;
+
   assign s       = {1'b1, active_s};
   assign th_lag1 = active_th[0];
   assign th_lag2 = active_th[1];
