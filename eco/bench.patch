--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -16,6 +16,8 @@
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_AREA_ID = 16'h0010;
   localparam logic [15:0] ADDR_GAP_LIMIT = 16'h001C;
+  localparam logic [15:0] ADDR_TAPS_KEPT = 16'h0024;
+  localparam int TAPS_KEPT_DELAY_MIN = 3600;   // core cycles from a last estimate to the next count
   localparam logic [31:0] GAP_LIMIT_RESET = 32'h0020_0000;
   localparam logic [31:0] ID_VALUE = 32'h4348_0000 | CHAINS;
   localparam logic [127:0] EXPECT_END = '1;
@@ -81,6 +83,8 @@
   int ready_low_pct = 0;
   int pilot_gap_pct = 0;
   bit cfg_late = 1'b0;
+  bit reads_at_once = 1'b0;                    // register reads start right after the previous event
+  bit taps_monitor_on = 1'b0;
 
   // STATE
   logic [127:0] events [0:EVENTS_MAX-1];
@@ -100,6 +104,8 @@
   longint last_pilot_cycles [$];
   longint rs_latency_max = 0;
   int rs_latency_count = 0;
+  longint segment_latency_max = 0;
+  int segment_latency_count = 0;
   int rs_sent = 0;                             // symbols flagged complete in this segment
   int rs_done = 0;
   bit ready_always_high = 1'b1;
@@ -112,6 +118,15 @@
 
   real cfg_req_time = 0.0;
   real cfg_ack_time = 0.0;
+  longint cfg_req_cycle = 0;
+  longint cfg_ack_cycle = 0;
+  int cfg_req_passes = 0;                      // output passes started when cfg_req rose
+  bit cfg_port_busy = 1'b0;
+
+  bit output_pass_open = 1'b0;
+  int outputs_started = 0;
+  int outputs_done = 0;
+  longint last_estimate_cycle = 0;
 
   // REPORTING
   function automatic void flag_error(string text);
@@ -125,13 +140,15 @@
   task automatic finish_run(input bit complete);
     if (run_over) return;
     run_over = 1'b1;
+    if (segment > 0)
+      show_segment_latency();
     $display("estimates received %0d of %0d expected, %0d events", estimates_seen, expect_count, event_count);
     if (rs_latency_count > 0)
       $display("FIGURE rs_latency_cycles %0d", rs_latency_max);
     $display("FIGURE est_bubble_cycles %0d", bubble_cycles);
     if (!complete)
       flag_error("run did not complete");
-    else if (test_name == "workload" && rs_latency_count == 0)
+    else if ((test_name == "workload" || test_name == "keep_taps") && rs_latency_count == 0)
       flag_error("no RS symbol latency was measured");
     if (errors == 0)
       $display("BENCH PASS");
@@ -236,7 +253,14 @@
     end
     if (entry[117])
       in_sweep = 1'b0;
+    if (entry[118] && !output_pass_open) begin
+      output_pass_open = 1'b1;
+      outputs_started++;
+    end
     if (entry[119]) begin
+      output_pass_open = 1'b0;
+      outputs_done++;
+      last_estimate_cycle = core_cycle;
       rs_done++;
       if (last_pilot_cycles.size() == 0) begin
         flag_error($sformatf("estimate %0d ends an output pass with no flagged last pilot before it", expect_index));
@@ -246,6 +270,9 @@
         rs_latency_count++;
         if (latency > rs_latency_max)
           rs_latency_max = latency;
+        segment_latency_count++;
+        if (latency > segment_latency_max)
+          segment_latency_max = latency;
         if (ready_always_high && latency > longint'(RS_LATENCY_LIMIT))
           flag_error($sformatf("RS symbol latency %0d cycles exceeds %0d (estimate %0d)", latency, RS_LATENCY_LIMIT, expect_index));
       end
@@ -343,6 +370,7 @@
 
   always @(posedge cfg_ack) begin
     cfg_ack_time = $realtime;
+    cfg_ack_cycle = core_cycle;
     if (core_reset_seen && core_rst_n !== 1'b1)
       flag_error("cfg_ack rose while core_rst_n is low");
   end
@@ -396,6 +424,9 @@
     int waited;
     real lead;
     lead = cfg_late ? 0.2 : 1.0;
+    while (cfg_port_busy)
+      @(negedge cfg_port_busy);
+    cfg_port_busy = 1'b1;
     if (!at_once) begin
       @(posedge cfg_clk);
       #(lead);
@@ -404,6 +435,8 @@
     cfg_addr = addr;
     cfg_req = 1'b1;
     cfg_req_time = $realtime;
+    cfg_req_cycle = core_cycle;
+    cfg_req_passes = outputs_started;
     if (cfg_late) begin
       cfg_wdata = ~wdata;
       #(4.4 - lead);
@@ -434,6 +467,7 @@
         finish_run(1'b0);
       end
     end while (cfg_ack !== 1'b0);
+    cfg_port_busy = 1'b0;
   endtask
 
   task automatic cfg_write_reg(input logic [15:0] addr, input logic [31:0] data);
@@ -467,7 +501,15 @@
     cfg_rst_n = 1'b1;
   endtask
 
+  function automatic void show_segment_latency();
+    if (segment_latency_count > 0)
+      $display("segment %0d: rs_latency_cycles %0d over %0d RS symbols", segment, segment_latency_max, segment_latency_count);
+    segment_latency_max = 0;
+    segment_latency_count = 0;
+  endfunction
+
   task automatic next_segment();
+    show_segment_latency();
     segment++;
     while (expect_index < expect_count && int'(expected[expect_index][127:120]) < segment)
       expect_index++;
@@ -475,9 +517,39 @@
     rs_sent = 0;
     rs_done = 0;
     in_sweep = 1'b0;
+    output_pass_open = 1'b0;
   endtask
 
   // EVENTS
+  task automatic read_event(input int index, input logic [127:0] word);
+    if (reads_at_once && cfg_edge_distance($realtime) < 0.3)
+      #(0.5);
+    cfg_check_reg(word[79:64], word[63:32], word[31:0], $sformatf("event %0d", index), reads_at_once);
+  endtask
+
+  // The read is requested 5 ns into the core reset, so the core performs it as soon as it is up.
+  task automatic reset_then_read(input int index, input logic [127:0] reset_word, input logic [127:0] read_word);
+    longint release_cycle;
+    fork
+      begin
+        pulse_reset(1'b1, 1'b0, longint'(reset_word[31:0]), 1'b1);
+        release_cycle = core_cycle;
+      end
+      begin
+        @(negedge core_rst_n);
+        #(5.0);
+        if (cfg_edge_distance($realtime) < 0.3)
+          #(0.5);
+        if (core_rst_n !== 1'b0)
+          flag_error($sformatf("event %0d: the read was not requested inside the core reset", index + 1));
+        cfg_check_reg(read_word[79:64], read_word[63:32], read_word[31:0],
+                      $sformatf("event %0d, requested in the core reset", index + 1), 1'b1);
+      end
+    join
+    $display("read of 0x%04h requested in the core reset of event %0d, cfg_ack %0d core cycles after the release",
+             read_word[79:64], index, cfg_ack_cycle - release_cycle);
+  endtask
+
   task automatic drain(input int index);
     longint start;
     start = core_cycle;
@@ -505,12 +577,22 @@
         4'd0: done = 1'b1;
         4'd1: send_pilot(word);
         4'd2: cfg_write_reg(word[79:64], word[31:0]);
-        4'd3: cfg_check_reg(word[79:64], word[63:32], word[31:0], $sformatf("event %0d", index));
+        4'd3: read_event(index, word);
         4'd4: repeat (word[31:0]) @(posedge core_clk);
         4'd5: drain(index);
-        4'd6: pulse_reset(1'b1, 1'b0, longint'(word[31:0]), 1'b1);
-        4'd7: pulse_reset(1'b0, 1'b1, longint'(word[31:0]), 1'b1);
-        4'd8: pulse_reset(1'b1, 1'b1, longint'(word[31:0]), 1'b1);
+        4'd6, 4'd7, 4'd8: begin
+          stop_taps_monitor();
+          if (word[127:124] == 4'd7) begin
+            pulse_reset(1'b0, 1'b1, longint'(word[31:0]), 1'b1);
+          end else if (word[127:124] == 4'd8) begin
+            pulse_reset(1'b1, 1'b1, longint'(word[31:0]), 1'b1);
+          end else if (reads_at_once && events[index + 1][127:124] == 4'd3) begin
+            reset_then_read(index, word, events[index + 1]);
+            index++;
+          end else begin
+            pulse_reset(1'b1, 1'b0, longint'(word[31:0]), 1'b1);
+          end
+        end
         default: begin
           flag_error($sformatf("event %0d has unknown kind %0d", index, word[127:124]));
           done = 1'b1;
@@ -536,6 +618,81 @@
       flag_error($sformatf("%0d flagged symbols ended with no output pass", last_pilot_cycles.size()));
   endtask
 
+  // TAPS_KEPT MONITOR
+  // Run keep_taps reads TAPS_KEPT back to back between the events' own accesses, from the start
+  // to the first reset. Until then every symbol's count differs from the one before, so each
+  // change of value is the next symbol's count. It must come after the previous symbol's last
+  // estimate, by TAPS_KEPT_DELAY_MIN cycles or more, and be in place before the first estimate
+  // of its own symbol.
+  bit taps_monitor_running = 1'b0;
+  bit taps_monitor_stop = 1'b0;
+  bit taps_monitor_done = 1'b0;
+  int taps_changes = 0;
+  longint taps_delay_min = -1;
+
+  task automatic taps_monitor();
+    logic [31:0] value;
+    logic [31:0] seen;
+    longint request;
+    longint previous_request;
+    longint delay;
+    int started;
+    bit first;
+    first = 1'b1;
+    seen = '0;
+    previous_request = 0;
+    while (!taps_monitor_stop) begin
+      cfg_access(1'b0, ADDR_TAPS_KEPT, 32'h0, value);
+      request = cfg_req_cycle;
+      started = cfg_req_passes;
+      if (first) begin
+        if (value !== 32'h0)
+          flag_error($sformatf("TAPS_KEPT is %08h at the start of the run, expected 0 after the core reset", value));
+        first = 1'b0;
+      end else if (value !== seen) begin
+        taps_changes++;
+        if (value[16] !== 1'b1 || value[31:17] !== '0 || value[15:11] !== '0 || value[10:0] > 11'd1024)
+          flag_error($sformatf("TAPS_KEPT changed from %08h to %08h, which is no valid count", seen, value));
+        if (taps_changes != outputs_done + 1) begin
+          flag_error($sformatf("TAPS_KEPT changed from %08h to %08h as count %0d, with %0d output passes complete",
+                          seen, value, taps_changes, outputs_done));
+        end else if (outputs_done > 0) begin
+          delay = cfg_ack_cycle - last_estimate_cycle;
+          if (delay < longint'(TAPS_KEPT_DELAY_MIN))
+            flag_error($sformatf("TAPS_KEPT changed to %08h at most %0d core cycles after the previous symbol's last estimate",
+                            value, delay));
+          if (taps_delay_min < 0 || delay < taps_delay_min)
+            taps_delay_min = delay;
+          $display("taps_kept: count %0d (%08h) appeared between %0d and %0d core cycles after the previous symbol's last estimate",
+                   taps_changes, value, previous_request - last_estimate_cycle, delay);
+        end else begin
+          $display("taps_kept: count %0d (%08h) appeared by core cycle %0d", taps_changes, value, cfg_ack_cycle);
+        end
+      end
+      if (taps_changes < started)
+        flag_error($sformatf("TAPS_KEPT still %08h in a read requested after the first estimate of symbol %0d", value, started));
+      seen = value;
+      previous_request = request;
+      @(posedge cfg_clk);
+    end
+    taps_monitor_done = 1'b1;
+  endtask
+
+  task automatic stop_taps_monitor();
+    if (!taps_monitor_running)
+      return;
+    taps_monitor_running = 1'b0;
+    taps_monitor_stop = 1'b1;
+    wait (taps_monitor_done);
+    if (taps_changes != outputs_done)
+      flag_error($sformatf("TAPS_KEPT took %0d counts for %0d symbols", taps_changes, outputs_done));
+    if (taps_delay_min >= 0)
+      $display("taps_kept: %0d counts, the nearest read %0d core cycles after the previous symbol's last estimate",
+               taps_changes, taps_delay_min);
+    else
+      $display("taps_kept: %0d counts, none after a last estimate", taps_changes);
+  endtask
+
   // FILES
   task automatic load_files();
     string events_file;
@@ -821,6 +978,10 @@
     end
     if (test_name == "regs")
       cfg_late = 1;
+    if (test_name == "keep_taps") begin
+      taps_monitor_on = 1'b1;
+      reads_at_once = 1'b1;
+    end
     void'($value$plusargs("ready_low_pct=%d", ready_low_pct));
     void'($value$plusargs("pilot_gap_pct=%d", pilot_gap_pct));
     if ($value$plusargs("cfg_late=%d", late))
@@ -858,8 +1019,15 @@
     end
 
     watchdog_limit = core_cycle + run_bound();
+    if (taps_monitor_on) begin
+      taps_monitor_running = 1'b1;
+      fork
+        taps_monitor();
+      join_none
+    end
     run_events();
     final_drain();
+    stop_taps_monitor();
     finish_run(1'b1);
   end
 
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "+test=core_reset",
       "+test=cfg_reset",
       "+test=reset_min",
-      "+test=reset_xfer"
+      "+test=reset_xfer",
+      "+test=keep_taps"
     ]
   },
   "spec": "doc/spec.rst",
