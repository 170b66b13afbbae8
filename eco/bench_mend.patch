--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -23,6 +23,11 @@
   localparam logic [15:0] ADDR_TAPS_KEPT = 16'h0024;
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_COMMIT = 16'h0020;
+  localparam logic [15:0] ADDR_DENOISE = 16'h0014;
+  localparam logic [15:0] ADDR_DOPPLER = 16'h0018;
+  localparam logic [15:0] ADDR_WIEN_ADDR = 16'h0100;
+  localparam logic [15:0] ADDR_WIEN_LO = 16'h0104;
+  localparam logic [15:0] ADDR_WIEN_HI = 16'h0108;
   localparam int TAPS_KEPT_DELAY_MIN = 3600;   // core cycles from a last estimate to the next count
   localparam logic [31:0] GAP_LIMIT_RESET = 32'h0020_0000;
   localparam logic [31:0] ID_VALUE = 32'h4348_0000 | CHAINS;
@@ -94,6 +99,7 @@
   bit cfg_late = 1'b0;
   bit reads_at_once = 1'b0;                    // register reads start right after the previous event
   bit taps_monitor_on = 1'b0;
+  bit capture_on = 1'b0;                       // estimates go to sweep_seen instead of the expected file
 
   // STATE
   logic [127:0] events [0:EVENTS_MAX-1];
@@ -323,12 +329,16 @@
 
       // A new estimate is on the port when none was held from the previous edge.
       if (est_valid === 1'b1 && !hold_valid && core_rst_n === 1'b1 && core_rst_sampled === 1'b1 &&
-          opens_last_sweep(expect_index) && pilot_ready !== 1'b1)
+          !capture_on && opens_last_sweep(expect_index) && pilot_ready !== 1'b1)
         flag_error($sformatf("pilot_ready is %b as the last sweep of symbol %02h offers its first estimate (entry %0d)",
                         pilot_ready, expected[expect_index][106:99], expect_index));
 
-      if (est_valid === 1'b1 && est_ready === 1'b1 && core_rst_n === 1'b1)
-        check_estimate();
+      if (est_valid === 1'b1 && est_ready === 1'b1 && core_rst_n === 1'b1) begin
+        if (capture_on)
+          capture_estimate();
+        else
+          check_estimate();
+      end
 
       hold_valid = (est_valid === 1'b1 && est_ready !== 1'b1);
       hold_data = est_data;
@@ -1289,8 +1299,8 @@
       cfg_check_reg(ADDR_AREA_ID, '1, 32'(8'h70 + mode), $sformatf("AREA_ID after a write held across a core reset, scan_mode %0d", mode));
     end
     scan_mode = 1'b0;
-    if (edges[0] < 7)
-      flag_error($sformatf("cfg_ack %0d cfg_clk edges after a core reset, expected 7 or more", edges[0]));
+    if (edges[0] < 8)
+      flag_error($sformatf("cfg_ack %0d cfg_clk edges after a core reset, expected 8 or more", edges[0]));
     if (edges[1] != edges[0] - 2)
       flag_error($sformatf("cfg_ack %0d cfg_clk edges after a core reset in scan mode, expected %0d", edges[1], edges[0] - 2));
     $display("reset_xfer: cfg_ack %0d cfg_clk edges after a core reset, %0d in scan mode", edges[0], edges[1]);
@@ -1341,6 +1351,430 @@
     end
   endtask
 
+  // CORE RESET AGAINST A LAUNCH
+  // Each trial puts a marker in Wiener word 1, sets WIEN_ADDR to 7 and loads the holding register, and then
+  // raises a WIEN_HI write inside a core reset. The reset clears WIEN_ADDR and the holding register, so the
+  // write must store {data, 0} in word 0 once, leave word 1 alone and leave WIEN_ADDR at 1.
+  localparam logic [63:0] WIEN_MARK = 64'h5aa5_c33c_0ff0_9669;
+  int launch_failed = 0;
+
+  task automatic wait_until(input real t);
+    if (t > $realtime)
+      #(t - $realtime);
+  endtask
+
+  // Moves an asynchronous edge of a test off both clocks, so that every simulator orders it the same way.
+  function automatic real clear_of_clocks(input real t);
+    real moved;
+    moved = t;
+    while (core_edge_distance(moved) < 0.05 || cfg_edge_distance(moved) < 0.05)
+      moved += 0.1;
+    return moved;
+  endfunction
+
+  task automatic wien_prepare(input logic [31:0] low);
+    cfg_write_reg(ADDR_WIEN_ADDR, 32'd1);
+    cfg_write_reg(ADDR_WIEN_LO, WIEN_MARK[31:0]);
+    cfg_write_reg(ADDR_WIEN_HI, WIEN_MARK[63:32]);
+    cfg_write_reg(ADDR_WIEN_ADDR, 32'd7);
+    cfg_write_reg(ADDR_WIEN_LO, low);
+  endtask
+
+  task automatic wien_read(input logic [7:0] address, output logic [63:0] word);
+    cfg_write_reg(ADDR_WIEN_ADDR, {24'd0, address});
+    cfg_access(1'b0, ADDR_WIEN_LO, 32'h0, word[31:0]);
+    cfg_access(1'b0, ADDR_WIEN_HI, 32'h0, word[63:32]);
+  endtask
+
+  task automatic launch_check(input logic [31:0] data, input string what);
+    logic [31:0] address;
+    logic [63:0] word0;
+    logic [63:0] word1;
+    cfg_access(1'b0, ADDR_WIEN_ADDR, 32'h0, address);
+    wien_read(8'd0, word0);
+    wien_read(8'd1, word1);
+    if (address !== 32'd1 || word0 !== {data, 32'h0} || word1 !== WIEN_MARK) begin
+      launch_failed++;
+      flag_error($sformatf("%s: WIEN_ADDR %0d, word 0 %016h, word 1 %016h, expected 1, %016h, %016h",
+                      what, address, word0, word1, {data, 32'h0}, WIEN_MARK));
+    end
+  endtask
+
+  // The request goes up 1 ns after the edge before its capture edge, with the bridge idle. The core reset is
+  // released release_ns after the edge that lies edges - 1 after the capture edge.
+  task automatic core_launch_trial(input real length_ns, input int edges, input real release_ns,
+                                   input logic [31:0] data);
+    logic [31:0] unused;
+    real capture;
+    real release_at;
+    real assert_at;
+    wien_prepare(~data);
+    take_port();
+    @(posedge cfg_clk);
+    capture = $realtime + 10.0 * CFG_PERIOD_NS;
+    release_at = clear_of_clocks(capture + (edges - 1) * CFG_PERIOD_NS + release_ns);
+    assert_at = release_at - length_ns;
+    while (core_edge_distance(assert_at) < 0.05 || cfg_edge_distance(assert_at) < 0.05)
+      assert_at -= 0.1;
+    wait_until(assert_at);
+    core_rst_n = 1'b0;
+    fork
+      begin
+        wait_until(capture - CFG_PERIOD_NS + 1.0);
+        cfg_access(1'b1, ADDR_WIEN_HI, data, unused, 1'b1, 1'b1);
+      end
+      begin
+        wait_until(release_at);
+        core_rst_n = 1'b1;
+      end
+    join
+    cfg_port_busy = 1'b0;
+    launch_check(data, $sformatf("core reset of %0.1f ns released %0.2f ns after edge k + %0d, k capturing WIEN_HI",
+                                 release_at - assert_at, release_at - capture - (edges - 1) * CFG_PERIOD_NS,
+                                 edges - 1));
+  endtask
+
+  // The request goes up 0.5 ns before both resets assert and stays up until cfg_ack. The core reset ends
+  // core_after_ns after the configuration reset.
+  task automatic both_launch_trial(input real phase_ns, input real core_after_ns, input logic [31:0] data);
+    logic [31:0] unused;
+    real assert_at;
+    real cfg_release;
+    real core_release;
+    wien_prepare(~data);
+    take_port();
+    @(posedge cfg_clk);
+    assert_at = clear_of_clocks($realtime + phase_ns);
+    cfg_release = clear_of_clocks(assert_at + 40.0);
+    core_release = clear_of_clocks(cfg_release + core_after_ns);
+    wait_until(assert_at - 0.5);
+    fork
+      cfg_access(1'b1, ADDR_WIEN_HI, data, unused, 1'b1, 1'b1);
+      begin
+        wait_until(assert_at);
+        core_rst_n = 1'b0;
+        cfg_rst_n = 1'b0;
+        wait_until(cfg_release);
+        cfg_rst_n = 1'b1;
+        wait_until(core_release);
+        core_rst_n = 1'b1;
+      end
+    join
+    cfg_port_busy = 1'b0;
+    launch_check(data, $sformatf("both resets, core_rst_n released %0.1f ns after cfg_rst_n", core_release - cfg_release));
+  endtask
+
+  // Releases are swept over a cfg_clk period in steps that also walk across the core_clk phase.
+  task automatic reset_launch_part();
+    real lengths [3] = '{40.0, 60.0, 100.0};
+    int failed [4];
+    int trial;
+    string twice;
+    trial = 0;
+    twice = "";
+    foreach (lengths[i]) begin
+      for (int step = 0; step < 13; step++) begin
+        core_launch_trial(lengths[i], 2, 0.3 + 0.77 * step, 32'hd000_0000 + trial);
+        trial++;
+      end
+      for (int step = 0; step < 4; step++) begin
+        core_launch_trial(lengths[i], 3, 0.6 + 2.45 * step, 32'hd000_0000 + trial);
+        trial++;
+      end
+      failed[i] = launch_failed;
+    end
+    for (int step = 0; step < 23; step++) begin
+      failed[3] = launch_failed;
+      both_launch_trial(1.5 + 0.61 * (step % 12), 45.0 + 2.5 * step, 32'he000_0000 + trial);
+      if (launch_failed != failed[3])
+        twice = {twice, $sformatf(" %0.1f", 45.0 + 2.5 * step)};
+      trial++;
+    end
+    failed[3] = launch_failed;
+    $display("reset_launch: WIEN_HI stored more than once in %0d, %0d and %0d of 17 core resets of 40, 60 and 100 ns, and in %0d of 23 across both resets%s",
+             failed[0], failed[1] - failed[0], failed[2] - failed[1], failed[3] - failed[2],
+             twice == "" ? "" : {" (core released", twice, " ns after cfg)"});
+  endtask
+
+  // COMMIT AGAINST A FIRST PILOT, WHOLE SYMBOL
+  // Every trial starts with a core reset, so the symbol restarts with depth 0 and no class, and the reset values
+  // are the old set. The new set changes AREA_ID, DENOISE.KEEP_ALL and THRESH and DOPPLER.DEFAULT_CLASS. The
+  // references are the same symbol sent long after a COMMIT of the old set, of the new set, and of the new set
+  // with the old AREA_ID, which is what a half update gives.
+  // Only the first sweep is compared. Every one of its estimates comes from pilots descrambled with the area,
+  // from the taps left by the mask and from the weight word of the class, and the later sweeps only use
+  // another weight word of the same class.
+  localparam int SWEEP_LENGTH = 1200;
+  localparam logic [7:0] EDGE_SYMBOL = 8'h02;          // slot 0, symbol 2, grid 0
+  localparam logic [31:0] OLD_DENOISE = 32'h0030_0b52;
+  localparam logic [31:0] NEW_AREA = 32'h0000_005a;
+  localparam logic [31:0] NEW_DENOISE = 32'h0120_0b52;  // KEEP_ALL, THRESH 2.0
+  localparam logic [31:0] NEW_CLASS = 32'd5;
+  localparam int EDGE_FIRST = 12;                      // core_clk edges after the COMMIT's capture edge
+  localparam int EDGE_LAST = 23;
+
+  typedef logic [63:0] sweep_t [SWEEP_LENGTH];
+  sweep_t sweep_seen;
+  sweep_t sweep_old;
+  sweep_t sweep_new;
+  sweep_t sweep_half;
+  int captured = 0;
+
+  task automatic capture_estimate();
+    if (captured >= SWEEP_LENGTH)
+      return;
+    if (est_symbol !== EDGE_SYMBOL || est_subcarrier !== 11'(captured))
+      flag_error($sformatf("estimate %0d of the first sweep has symbol %02h subcarrier %0d", captured, est_symbol,
+                      est_subcarrier));
+    sweep_seen[captured] = 64'(est_data);
+    captured++;
+  endtask
+
+  function automatic logic [63:0] edge_pilot(input int m);
+    int unsigned value;
+    logic [63:0] word;
+    value = next_random(32'h2545_f491 ^ (32'(m + 1) * 32'h9e37_79b9));
+    for (int part = 0; part < 4; part++) begin
+      value = next_random(value);
+      word[16 * part +: 16] = {{2{value[13]}}, value[13:0]};
+    end
+    return word;
+  endfunction
+
+  task automatic put_pilot(input logic [10:0] subcarrier, input int m, input bit last);
+    pilot_data = edge_pilot(m)[32*CHAINS-1:0];
+    pilot_symbol = EDGE_SYMBOL;
+    pilot_subcarrier = subcarrier;
+    pilot_last = last;
+    pilot_valid = 1'b1;
+  endtask
+
+  // Pilots from first_m on, one at each edge at which pilot_ready is high.
+  task automatic drive_symbol(input int first_m);
+    int m;
+    int waited;
+    m = first_m;
+    waited = 0;
+    if (core_edge_distance($realtime) < 0.05)
+      #(DRIVE_NS);
+    while (m < 600) begin
+      put_pilot(11'(2 * m), m, m == 599);
+      @(posedge core_clk);
+      if (pilot_ready === 1'b1 && core_rst_n === 1'b1)
+        m++;
+      else if (++waited > WAIT_LIMIT) begin
+        flag_error($sformatf("pilot %0d of the test symbol not taken within %0d cycles", m, WAIT_LIMIT));
+        finish_run(1'b0);
+      end
+      #(DRIVE_NS);
+    end
+    pilot_valid = 1'b0;
+    pilot_last = 1'b0;
+  endtask
+
+  // Offers one pilot so that it is taken at edge target exactly, with the port idle before it.
+  task automatic pilot_at(input longint target, input logic [10:0] subcarrier, input int m, input string what);
+    while (core_cycle < target - 1)
+      @(posedge core_clk);
+    #(DRIVE_NS);
+    put_pilot(subcarrier, m, 1'b0);
+    @(posedge core_clk);
+    if (core_cycle != target || pilot_ready !== 1'b1)
+      flag_error($sformatf("%s not taken at its edge (pilot_ready %b)", what, pilot_ready));
+    #(DRIVE_NS);
+    pilot_valid = 1'b0;
+  endtask
+
+  task automatic edge_restart();
+    @(posedge cfg_clk);
+    #(1.0);
+    reset_now(1'b1, 1'b0, 40.0);
+    captured = 0;
+  endtask
+
+  task automatic stage_set(input logic [31:0] area, input logic [31:0] denoise, input logic [31:0] class_value);
+    cfg_write_reg(ADDR_AREA_ID, area);
+    cfg_write_reg(ADDR_DENOISE, denoise);
+    cfg_write_reg(ADDR_DOPPLER, class_value);
+  endtask
+
+  task automatic wait_sweep();
+    longint start;
+    start = core_cycle;
+    while (captured < SWEEP_LENGTH) begin
+      @(posedge core_clk);
+      if (core_cycle - start > longint'(WAIT_LIMIT)) begin
+        flag_error($sformatf("first sweep of the test symbol: %0d of %0d estimates", captured, SWEEP_LENGTH));
+        finish_run(1'b0);
+      end
+    end
+  endtask
+
+  task automatic edge_reference(input logic [31:0] area, input logic [31:0] denoise, input logic [31:0] class_value,
+                                output sweep_t sweep, output logic [31:0] taps);
+    edge_restart();
+    stage_set(area, denoise, class_value);
+    cfg_write_reg(ADDR_COMMIT, 32'h1);
+    drive_symbol(0);
+    wait_sweep();
+    cfg_access(1'b0, ADDR_TAPS_KEPT, 32'h0, taps);
+    sweep = sweep_seen;
+  endtask
+
+  // 0 old set, 1 new set, 2 half update, 3 none of them
+  function automatic int sweep_verdict(output int differs);
+    int verdict;
+    verdict = 0;
+    differs = -1;
+    for (int i = 0; i < SWEEP_LENGTH; i++)
+      if (sweep_seen[i] !== sweep_old[i]) begin
+        verdict = 1;
+        differs = i;
+        break;
+      end
+    for (int i = 0; i < SWEEP_LENGTH && verdict == 1; i++)
+      if (sweep_seen[i] !== sweep_new[i])
+        verdict = 2;
+    for (int i = 0; i < SWEEP_LENGTH && verdict == 2; i++)
+      if (sweep_seen[i] !== sweep_half[i])
+        verdict = 3;
+    return verdict;
+  endfunction
+
+  function automatic string verdict_name(input int verdict);
+    case (verdict)
+      0: return "old";
+      1: return "new";
+      2: return "half";
+      default: return "none";
+    endcase
+  endfunction
+
+  function automatic void check_whole(input int verdict, input int differs, input string what);
+    if (verdict >= 2)
+      flag_error($sformatf("%s: the first sweep matches neither the old nor the new set%s (estimate %0d: %016h, old %016h, new %016h)",
+                      what, verdict == 2 ? ", but the new set with the old AREA_ID" : "", differs,
+                      sweep_seen[differs], sweep_old[differs], sweep_new[differs]));
+  endfunction
+
+  // The bridge is idle from the second cfg_clk edge after cfg_ack fell, so the request raised 1 ns after the
+  // third edge is captured at the next one. The capture edge and the request level's edge are kept 50 ps or
+  // more away from a core_clk edge, so the core edges after the capture are counted exactly.
+  task automatic commit_edge_trial(input int offset, output int verdict, output int differs);
+    logic [31:0] unused;
+    longint target;
+    edge_restart();
+    stage_set(NEW_AREA, NEW_DENOISE, NEW_CLASS);
+    take_port();
+    repeat (3) @(posedge cfg_clk);
+    while (core_edge_distance($realtime + CFG_PERIOD_NS) < 0.05 ||
+           core_edge_distance($realtime + 2.0 * CFG_PERIOD_NS) < 0.05)
+      @(posedge cfg_clk);
+    #(1.0);
+    fork
+      cfg_access(1'b1, ADDR_COMMIT, 32'h1, unused, 1'b1, 1'b1);
+      begin
+        @(posedge cfg_clk);
+        target = core_cycle + longint'(offset);
+        pilot_at(target, 11'd0, 0, $sformatf("first pilot at edge %0d after the COMMIT's capture", offset));
+        drive_symbol(1);
+      end
+    join
+    cfg_port_busy = 1'b0;
+    wait_sweep();
+    verdict = sweep_verdict(differs);
+  endtask
+
+  // A symbol is open with eight pilots when the new set and COMMIT are written. The pilot with subcarrier
+  // 2047 at edge a abandons it, and the next symbol's first pilot is taken at edge a + later.
+  task automatic abandon_trial(input int later, output int verdict, output int differs);
+    longint abandon_edge;
+    edge_restart();
+    for (int m = 0; m < 8; m++)
+      offer_pilot(EDGE_SYMBOL, 11'(2 * m), edge_pilot(m), 1'b0);
+    stage_set(NEW_AREA, NEW_DENOISE, NEW_CLASS);
+    cfg_write_reg(ADDR_COMMIT, 32'h1);
+    abandon_edge = core_cycle + 2;
+    pilot_at(abandon_edge, 11'd2047, 8, "abandoning pilot");
+    pilot_at(abandon_edge + longint'(later), 11'd0, 0, $sformatf("first pilot at a + %0d", later));
+    drive_symbol(1);
+    wait_sweep();
+    verdict = sweep_verdict(differs);
+  endtask
+
+  task automatic commit_edge_part();
+    logic [31:0] taps_old;
+    logic [31:0] taps_new;
+    logic [31:0] taps_half;
+    int verdicts [EDGE_FIRST:EDGE_LAST];
+    int abandon_verdicts [1:3];
+    int differs;
+    int switch_edge;
+    string line;
+
+    // weights of depth 0, w0 1.0 for class 0 and 0.5 for the new class
+    for (int set = 0; set < 2; set++) begin
+      cfg_write_reg(ADDR_WIEN_ADDR, set == 0 ? 32'h0 : {24'd0, NEW_CLASS[3:0], 4'd0});
+      repeat (4) begin
+        cfg_write_reg(ADDR_WIEN_LO, set == 0 ? 32'h0000_4000 : 32'h0000_2000);
+        cfg_write_reg(ADDR_WIEN_HI, 32'h0);
+      end
+    end
+
+    // references
+    capture_on = 1'b1;
+    edge_reference(32'h0, OLD_DENOISE, 32'd0, sweep_old, taps_old);
+    edge_reference(NEW_AREA, NEW_DENOISE, NEW_CLASS, sweep_new, taps_new);
+    edge_reference(32'h0, NEW_DENOISE, NEW_CLASS, sweep_half, taps_half);
+    for (int i = 0; i < SWEEP_LENGTH; i++)
+      if ($isunknown({sweep_old[i], sweep_new[i], sweep_half[i]})) begin
+        flag_error($sformatf("commit_edge: reference estimate %0d is unknown", i));
+        break;
+      end
+    if (sweep_old == sweep_new || sweep_old == sweep_half || sweep_new == sweep_half)
+      flag_error("commit_edge: two of the reference sweeps are equal");
+    if (taps_old[16] !== 1'b1 || taps_old[10:0] >= 11'd1024 || taps_new !== 32'h0001_0400)
+      flag_error($sformatf("commit_edge: TAPS_KEPT %08h with the old set and %08h with the new, expected a mask that differs",
+                      taps_old, taps_new));
+
+    // idle block
+    switch_edge = -1;
+    for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++) begin
+      commit_edge_trial(offset, verdicts[offset], differs);
+      check_whole(verdicts[offset], differs, $sformatf("first pilot at edge %0d after the COMMIT's capture", offset));
+      if (verdicts[offset] == 1 && switch_edge < 0)
+        switch_edge = offset;
+      if (verdicts[offset] == 0 && switch_edge >= 0)
+        flag_error($sformatf("commit_edge: the first pilot at edge %0d took the old set, the one at edge %0d the new",
+                        offset, switch_edge));
+    end
+    if (verdicts[EDGE_FIRST] != 0 || verdicts[EDGE_LAST] != 1)
+      flag_error($sformatf("commit_edge: edges %0d to %0d do not bracket the copy (%s at the first, %s at the last)",
+                      EDGE_FIRST, EDGE_LAST, verdict_name(verdicts[EDGE_FIRST]), verdict_name(verdicts[EDGE_LAST])));
+
+    // abandoned symbol
+    for (int later = 1; later <= 3; later++) begin
+      abandon_trial(later, abandon_verdicts[later], differs);
+      check_whole(abandon_verdicts[later], differs, $sformatf("first pilot at a + %0d after an abandonment", later));
+      if (later > 1 && abandon_verdicts[later] == 0 && abandon_verdicts[later - 1] == 1)
+        flag_error($sformatf("commit_edge: after an abandonment the first pilot at a + %0d took the new set, the one at a + %0d the old",
+                        later - 1, later));
+    end
+    // The last trial's later sweeps are cut before estimates are checked against the case files again.
+    @(posedge cfg_clk);
+    #(1.0);
+    reset_now(1'b1, 1'b1, 100.0);
+    capture_on = 1'b0;
+
+    line = "";
+    for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++)
+      line = {line, " ", verdict_name(verdicts[offset])};
+    $display("commit_edge: edges %0d to %0d after the COMMIT's capture:%s", EDGE_FIRST, EDGE_LAST, line);
+    $display("commit_edge: after an abandonment at a, first pilots at a + 1, a + 2, a + 3 took %s, %s, %s (TAPS_KEPT old %0d, new %0d)",
+             verdict_name(abandon_verdicts[1]), verdict_name(abandon_verdicts[2]), verdict_name(abandon_verdicts[3]),
+             taps_old[10:0], taps_new[10:0]);
+  endtask
+
   // MAIN
   initial begin : main
     int late;
@@ -1381,6 +1815,11 @@
       if (test_name == "reset_xfer") begin
         reset_xfer_part();
         core_up_part();
+        watchdog_limit = core_cycle + 4 * WAIT_LIMIT;
+        reset_launch_part();
+      end else if (test_name == "keep_taps") begin
+        commit_edge_part();
+        watchdog_limit = core_cycle + 4 * WAIT_LIMIT;
       end else if (test_name == "cfg_reset") begin
         cfg_reset_part();
       end else if (test_name == "regs") begin
