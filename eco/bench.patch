--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -20,6 +20,10 @@
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_AREA_ID = 16'h0010;
   localparam logic [15:0] ADDR_GAP_LIMIT = 16'h001C;
+  localparam logic [15:0] ADDR_TAPS_KEPT = 16'h0024;
+  localparam logic [15:0] ADDR_STATUS = 16'h0008;
+  localparam logic [15:0] ADDR_COMMIT = 16'h0020;
+  localparam int TAPS_KEPT_DELAY_MIN = 3600;   // core cycles from a last estimate to the next count
   localparam logic [31:0] GAP_LIMIT_RESET = 32'h0020_0000;
   localparam logic [31:0] ID_VALUE = 32'h4348_0000 | CHAINS;
   localparam logic [127:0] EXPECT_END = '1;
@@ -88,6 +92,8 @@
   int ready_low_pct = 0;
   int pilot_gap_pct = 0;
   bit cfg_late = 1'b0;
+  bit reads_at_once = 1'b0;                    // register reads start right after the previous event
+  bit taps_monitor_on = 1'b0;
 
   // STATE
   logic [127:0] events [0:EVENTS_MAX-1];
@@ -107,6 +113,8 @@
   longint last_pilot_cycles [$];
   longint rs_latency_max = 0;
   int rs_latency_count = 0;
+  longint segment_latency_max = 0;
+  int segment_latency_count = 0;
   int rs_sent = 0;                             // symbols flagged complete in this segment
   int rs_done = 0;
   bit ready_always_high = 1'b1;
@@ -120,6 +128,16 @@
   real cfg_req_time = 0.0;
   real cfg_ack_time = 0.0;
   longint cfg_edges = 0;                       // rising edges of cfg_clk so far
+  longint cfg_req_cycle = 0;
+  longint cfg_ack_cycle = 0;
+  longint cfg_free_cycle = 0;                  // cfg_ack seen low again
+  int cfg_req_passes = 0;                      // output passes started when cfg_req rose
+  bit cfg_port_busy = 1'b0;
+
+  bit output_pass_open = 1'b0;
+  int outputs_started = 0;
+  int outputs_done = 0;
+  longint last_estimate_cycle = 0;
 
   // REPORTING
   function automatic void flag_error(string text);
@@ -133,6 +151,8 @@
   task automatic finish_run(input bit complete);
     if (run_over) return;
     run_over = 1'b1;
+    if (segment > 0)
+      show_segment_latency();
     $display("estimates received %0d of %0d expected, %0d events", estimates_seen, expect_count, event_count);
     if (rs_latency_count > 0)
       $display("FIGURE rs_latency_cycles %0d", rs_latency_max);
@@ -141,7 +161,7 @@
     show_ready_drops();
     if (!complete)
       flag_error("run did not complete");
-    else if (test_name == "workload" && rs_latency_count == 0)
+    else if ((test_name == "workload" || test_name == "keep_taps") && rs_latency_count == 0)
       flag_error("no RS symbol latency was measured");
     if (errors == 0)
       $display("BENCH PASS");
@@ -247,7 +267,14 @@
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
@@ -257,6 +284,9 @@
         rs_latency_count++;
         if (latency > rs_latency_max)
           rs_latency_max = latency;
+        segment_latency_count++;
+        if (latency > segment_latency_max)
+          segment_latency_max = latency;
         if (ready_always_high && latency > longint'(RS_LATENCY_LIMIT))
           flag_error($sformatf("RS symbol latency %0d cycles exceeds %0d (estimate %0d)", latency, RS_LATENCY_LIMIT, expect_index));
       end
@@ -427,6 +457,7 @@
 
   always @(posedge cfg_ack) begin
     cfg_ack_time = $realtime;
+    cfg_ack_cycle = core_cycle;
     if (core_reset_seen && core_rst_n !== 1'b1)
       flag_error("cfg_ack rose while core_rst_n is low");
   end
@@ -551,11 +582,20 @@
   // REGISTER PORT DRIVER
   // Inputs change after a cfg_clk edge, 1 ns normally; with cfg_late the request moves at
   // 0.2 ns and cfg_wdata settles only at 4.4 ns, so the capture must wait for the next edge.
+  // A caller that holds the port (port_held) times its access itself and gives the port back.
+  task automatic take_port();
+    while (cfg_port_busy)
+      @(negedge cfg_port_busy);
+    cfg_port_busy = 1'b1;
+  endtask
+
   task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
-                            output logic [31:0] rdata, input bit at_once = 1'b0);
+                            output logic [31:0] rdata, input bit at_once = 1'b0, input bit port_held = 1'b0);
     int waited;
     real lead;
     lead = cfg_late ? 0.2 : 1.0;
+    if (!port_held)
+      take_port();
     if (!at_once) begin
       @(posedge cfg_clk);
       #(lead);
@@ -564,6 +604,8 @@
     cfg_addr = addr;
     cfg_req = 1'b1;
     cfg_req_time = $realtime;
+    cfg_req_cycle = core_cycle;
+    cfg_req_passes = outputs_started;
     if (cfg_late) begin
       cfg_wdata = ~wdata;
       #(4.4 - lead);
@@ -594,11 +636,14 @@
         finish_run(1'b0);
       end
     end while (cfg_ack !== 1'b0);
+    cfg_free_cycle = core_cycle;
+    if (!port_held)
+      cfg_port_busy = 1'b0;
   endtask
 
-  task automatic cfg_write_reg(input logic [15:0] addr, input logic [31:0] data);
+  task automatic cfg_write_reg(input logic [15:0] addr, input logic [31:0] data, input bit at_once = 1'b0);
     logic [31:0] unused;
-    cfg_access(1'b1, addr, data, unused);
+    cfg_access(1'b1, addr, data, unused, at_once);
   endtask
 
   task automatic cfg_check_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
@@ -627,7 +672,15 @@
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
@@ -635,9 +688,44 @@
     rs_sent = 0;
     rs_done = 0;
     in_sweep = 1'b0;
+    output_pass_open = 1'b0;
   endtask
 
   // EVENTS
+  // An access that follows a reset is requested as the reset ends, so the block sees it in the first
+  // cfg_clk cycle after the release.
+  task automatic access_event(input int index, input logic [127:0] word, input bit at_once);
+    if (at_once && cfg_edge_distance($realtime) < 0.3)
+      #(0.5);
+    if (word[127:124] == 4'd2)
+      cfg_write_reg(word[79:64], word[31:0], at_once);
+    else
+      cfg_check_reg(word[79:64], word[63:32], word[31:0], $sformatf("event %0d", index), at_once);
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
@@ -655,22 +743,48 @@
   task automatic run_events();
     int index;
     bit done;
+    bit after_reset;
     logic [127:0] word;
     logic [31:0] data;
     index = 0;
     done = 1'b0;
     while (!done) begin
       word = events[index];
+      after_reset = index > 0 && events[index - 1][127:124] inside {4'd6, 4'd7, 4'd8};
       case (word[127:124])
         4'd0: done = 1'b1;
-        4'd1: send_pilot(word);
-        4'd2: cfg_write_reg(word[79:64], word[31:0]);
-        4'd3: cfg_check_reg(word[79:64], word[63:32], word[31:0], $sformatf("event %0d", index));
+        4'd1: begin
+          if (is_race_commit(events[index + 1])) begin
+            race_event(index, events[index + 1], word, 1'b0);
+            index++;
+          end else begin
+            send_pilot(word);
+          end
+        end
+        4'd2: begin
+          if (is_race_commit(word)) begin
+            race_event(index, word, events[index + 1], 1'b1);
+            index++;
+          end else begin
+            access_event(index, word, after_reset);
+          end
+        end
+        4'd3: access_event(index, word, reads_at_once || after_reset);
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
@@ -696,6 +810,212 @@
       flag_error($sformatf("%0d flagged symbols ended with no output pass", last_pilot_cycles.size()));
   endtask
 
+  // TAPS_KEPT MONITOR
+  // Run keep_taps reads TAPS_KEPT back to back between the events' own accesses, from the start
+  // to the first reset. Until then every symbol's count differs from the one before, so each
+  // change of value is the next symbol's count. It must be in place before the first estimate of
+  // its own symbol, and must not appear until TAPS_KEPT_DELAY_MIN cycles after the previous
+  // symbol's last estimate.
+  // A read returns the value of a core cycle more than two cfg_clk periods before its cfg_ack,
+  // since done passes two synchronizer flops and then raises the ack. Every read whose cfg_ack
+  // comes sooner than that after the bound must therefore return the old count. After each last
+  // estimate one read is timed so that this point falls just before the bound. The monitor holds
+  // the port while it waits for that read, so an event's access goes after it.
+  bit taps_monitor_running = 1'b0;
+  bit taps_monitor_stop = 1'b0;
+  bit taps_monitor_done = 1'b0;
+  int taps_changes = 0;
+  int taps_timed = 0;                          // symbols whose last estimate was followed by a timed read
+  longint taps_timed_slack = 0;                // cycles from the timed read's last possible sample to the bound
+  longint taps_timed_slack_max = 0;
+
+  task automatic taps_monitor();
+    logic [31:0] value;
+    logic [31:0] seen;
+    longint previous_request;
+    longint sample_last;                       // latest core cycle that the read can have returned
+    longint bound;
+    longint start;
+    longint ack_max;                           // from the edge before the request to cfg_ack
+    longint free_max;                          // from that edge to cfg_ack low again
+    longint done_lag;
+    longint cfg_cycles;
+    real entered;
+    int started;
+    int tried_for;
+    int timed_for;
+    bit timed;
+    bit first;
+    done_lag = longint'($floor(2.0 * CFG_PERIOD_NS / core_period_ns));
+    cfg_cycles = longint'($ceil(CFG_PERIOD_NS / core_period_ns));
+    ack_max = 0;
+    free_max = 0;
+    tried_for = 0;
+    timed_for = 0;
+    first = 1'b1;
+    seen = '0;
+    previous_request = 0;
+    while (!taps_monitor_stop) begin
+      entered = $realtime;
+      take_port();
+      if ($realtime != entered)
+        @(posedge cfg_clk);
+
+      // timed read
+      timed = 1'b0;
+      bound = last_estimate_cycle + longint'(TAPS_KEPT_DELAY_MIN);
+      if (outputs_done > 0 && taps_changes == outputs_done && tried_for != outputs_done && ack_max > 0 &&
+          core_cycle + free_max + cfg_cycles + ack_max - done_lag >= bound) begin
+        while (core_cycle + cfg_cycles + ack_max - done_lag < bound && !taps_monitor_stop)
+          @(posedge cfg_clk);
+        timed = core_cycle + ack_max - done_lag < bound;
+        tried_for = outputs_done;
+      end
+
+      start = core_cycle;
+      #(1.0);
+      cfg_access(1'b0, ADDR_TAPS_KEPT, 32'h0, value, 1'b1, 1'b1);
+      cfg_port_busy = 1'b0;
+      started = cfg_req_passes;
+      sample_last = cfg_ack_cycle - done_lag;
+      if (cfg_ack_cycle - start > ack_max)
+        ack_max = cfg_ack_cycle - start;
+      if (cfg_free_cycle - start > free_max)
+        free_max = cfg_free_cycle - start;
+      if (timed) begin
+        timed_for = outputs_done;
+        taps_timed++;
+        taps_timed_slack = bound - sample_last;
+        if (taps_timed_slack > taps_timed_slack_max)
+          taps_timed_slack_max = taps_timed_slack;
+      end
+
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
+          if (sample_last < bound)
+            flag_error($sformatf("TAPS_KEPT changed to %08h by core cycle %0d, %0d cycles after the previous symbol's last estimate",
+                            value, sample_last, sample_last - last_estimate_cycle));
+          if (timed_for != outputs_done || taps_timed_slack < 1 || taps_timed_slack > 2 * cfg_cycles)
+            flag_error($sformatf("count %0d: no read of TAPS_KEPT ended within %0d core cycles before the bound",
+                            taps_changes, 2 * cfg_cycles));
+          $display("taps_kept: count %0d (%08h) appeared between %0d and %0d core cycles after the previous symbol's last estimate, the timed read %0d before the bound",
+                   taps_changes, value, previous_request - last_estimate_cycle, sample_last - last_estimate_cycle,
+                   taps_timed_slack);
+        end else begin
+          $display("taps_kept: count %0d (%08h) appeared by core cycle %0d", taps_changes, value, cfg_ack_cycle);
+        end
+      end
+      if (taps_changes < started)
+        flag_error($sformatf("TAPS_KEPT still %08h in a read requested after the first estimate of symbol %0d", value, started));
+      seen = value;
+      previous_request = cfg_req_cycle;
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
+    $display("taps_kept: %0d counts, %0d timed reads, the farthest %0d core cycles before the bound",
+             taps_changes, taps_timed, taps_timed_slack_max);
+  endtask
+
+  // COMMIT AGAINST A FIRST PILOT
+  // A COMMIT write with bit 31 set in the files races the pilot event next to it, the first
+  // pilot of a symbol (bit 31 of COMMIT is undefined, so the block ignores it). The ports do not
+  // show the core cycle of a register write, so commit_search_part first finds the cycle of the
+  // copy as the last one in which a first pilot still takes the old settings, counted from the
+  // first core_clk edge after the request level's cfg_clk edge. A marked COMMIT after its pilot
+  // puts the pilot in that cycle, and one before its pilot puts it a cycle later.
+  localparam int RACE_CYCLES_MAX = 24;         // latest first pilot tried after the request level
+  int race_cycle = -1;
+  bit race_searched = 1'b0;
+
+  function automatic bit is_race_commit(input logic [127:0] word);
+    return word[127:124] == 4'd2 && word[79:64] == ADDR_COMMIT && word[31];
+  endfunction
+
+  // The bridge is idle from the second cfg_clk edge after cfg_ack fell, so a request raised 1 ns
+  // after the third edge is captured at the next one, and the request level rises at the edge
+  // after that. That edge is kept 50 ps or more away from a core_clk edge, so the core edges after
+  // it are counted exactly. The pilot is offered for the one core cycle that ends at edge
+  // offset + 1 after it.
+  task automatic race_commit(input logic [31:0] commit, input logic [127:0] pilot, input int offset,
+                             output bit taken);
+    logic [31:0] unused;
+    longint target;
+    take_port();
+    repeat (3) @(posedge cfg_clk);
+    while (core_edge_distance($realtime + 2.0 * CFG_PERIOD_NS) < 0.05)
+      @(posedge cfg_clk);
+    #(1.0);
+    fork
+      cfg_access(1'b1, ADDR_COMMIT, commit, unused, 1'b1, 1'b1);
+      begin
+        repeat (2) @(posedge cfg_clk);
+        target = core_cycle + 1 + longint'(offset);
+        if (target - 1 > core_cycle) begin
+          while (core_cycle < target - 1)
+            @(posedge core_clk);
+          #(DRIVE_NS);
+        end
+        pilot_data = pilot[32*CHAINS-1:0];
+        pilot_symbol = pilot[106:99];
+        pilot_subcarrier = pilot[98:88];
+        pilot_valid = 1'b1;
+        @(posedge core_clk);
+        taken = core_cycle == target && pilot_ready === 1'b1 && core_rst_n === 1'b1;
+        #(DRIVE_NS);
+        pilot_valid = 1'b0;
+      end
+    join
+    cfg_port_busy = 1'b0;
+  endtask
+
+  task automatic race_event(input int index, input logic [127:0] commit, input logic [127:0] pilot, input bit later);
+    bit taken;
+    int waited;
+    if (pilot[127:124] != 4'd1 || pilot[107]) begin
+      flag_error($sformatf("event %0d: a marked COMMIT needs a first pilot next to it", index));
+      return;
+    end
+    if (race_cycle < 0) begin
+      flag_error($sformatf("event %0d: marked COMMIT with no cycle of the copy found", index));
+      return;
+    end
+    repeat (int'(pilot[123:108])) @(posedge core_clk);
+    waited = 0;
+    do begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > WAIT_LIMIT) begin
+        flag_error($sformatf("event %0d: pilot_ready stayed low for the race", index));
+        finish_run(1'b0);
+      end
+    end while (pilot_ready !== 1'b1);
+    race_commit(commit[31:0], pilot, race_cycle + int'(later), taken);
+    if (!taken)
+      flag_error($sformatf("event %0d: the raced first pilot of symbol %02h was not taken in its cycle", index, pilot[106:99]));
+    $display("commit_race: event %0d, first pilot of symbol %02h %s the COMMIT write", index, pilot[106:99],
+             later ? "one cycle after" : "in the cycle of");
+  endtask
+
   // FILES
   task automatic load_files();
     string events_file;
@@ -976,6 +1296,51 @@
     $display("reset_xfer: cfg_ack %0d cfg_clk edges after a core reset, %0d in scan mode", edges[0], edges[1]);
   endtask
 
+  // Each trial takes a reference symbol with the active settings, drops it with a pilot of no RS
+  // symbol and clears STATUS, stages a new AREA_ID and races its COMMIT against the first pilot of
+  // the successor, which a second dropped pilot ends. STATUS.RESTART_AREA then tells whether that
+  // pilot took the new area. The trials go one cycle later each until two take the new area.
+  task automatic commit_search_part();
+    logic [31:0] status;
+    logic [127:0] pilot;
+    bit taken;
+    int trials;
+    int first_new;
+    pilot = '0;
+    pilot[127:124] = 4'd1;
+    pilot[106:99] = 8'h08;                     // symbol (1, 0), the successor of (0, 2), on grid 1
+    pilot[98:88] = 11'd1;
+    pilot[63:0] = 64'h1357_9bdf_2468_ace0;
+    first_new = -1;
+    trials = 0;
+    for (int offset = 0; offset <= RACE_CYCLES_MAX; offset++) begin
+      offer_pilot(8'h02, 11'd0, 64'h0102_0304_0506_0708, 1'b0);
+      offer_pilot(8'h03, 11'd0, 64'h0, 1'b0);
+      cfg_write_reg(ADDR_STATUS, 32'h3f);
+      cfg_write_reg(ADDR_AREA_ID, offset % 2 != 0 ? 32'h5a : 32'h21);
+      race_commit(32'h1, pilot, offset, taken);
+      if (!taken)
+        flag_error($sformatf("commit search: the first pilot %0d cycles after the request level was not taken", offset));
+      offer_pilot(8'h0b, 11'd0, 64'h0, 1'b0);
+      cfg_access(1'b0, ADDR_STATUS, 32'h0, status);
+      trials++;
+      if (status[3] && first_new < 0)
+        first_new = offset;
+      if (!status[3] && first_new >= 0)
+        flag_error($sformatf("commit search: a first pilot %0d cycles after the request level took the old area, one at %0d the new",
+                        offset, first_new));
+      if (offset >= first_new + 1 && first_new >= 0)
+        break;
+    end
+    if (first_new < 1) begin
+      flag_error($sformatf("commit search: no cycle found between old and new settings (first new at %0d)", first_new));
+    end else begin
+      race_cycle = first_new - 1;
+      $display("commit_race: a first pilot at core_clk edge %0d after the request level takes the old settings, at edge %0d the new (%0d trials)",
+               race_cycle + 1, race_cycle + 2, trials);
+    end
+  endtask
+
   // MAIN
   initial begin : main
     int late;
@@ -988,6 +1353,10 @@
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
@@ -1018,15 +1387,27 @@
         cfg_hold_part();
       end
     end
-    if (test_name inside {"reset_min", "reset_xfer", "cfg_reset", "regs"}) begin
+    for (int i = 0; i < event_count && !race_searched; i++)
+      if (is_race_commit(events[i])) begin
+        commit_search_part();
+        race_searched = 1'b1;
+      end
+    if (test_name inside {"reset_min", "reset_xfer", "cfg_reset", "regs"} || race_searched) begin
       @(posedge cfg_clk);
       #(1.0);
       reset_now(1'b1, 1'b1, 100.0);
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
