module chest_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 2;
  localparam int EVENTS_MAX = 1 << 18;
  localparam int EXPECT_MAX = 1 << 20;
  localparam int RS_LATENCY_LIMIT = 17000;
  localparam int WAIT_LIMIT = 200000;          // core cycles one wait may take
  localparam int TAIL_CYCLES = 20000;
  localparam int ERRORS_SHOWN = 20;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS = 2.3;          // first rising edge of cfg_clk
  localparam real CORE_PHASE_NS = 0.5;
  localparam real DRIVE_NS = 0.1;              // input change after a core_clk edge
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_AREA_ID = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4348_0000 | CHAINS;
  localparam logic [127:0] EXPECT_END = '1;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pilot_valid = 1'b0;
  logic pilot_ready;
  logic [32*CHAINS-1:0] pilot_data = '0;
  logic [7:0] pilot_symbol = '0;
  logic [10:0] pilot_subcarrier = '0;
  logic est_valid;
  logic est_ready = 1'b1;
  logic [32*CHAINS-1:0] est_data;
  logic [7:0] est_symbol;
  logic [10:0] est_subcarrier;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  chest dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pilot_valid      (pilot_valid),
    .pilot_ready      (pilot_ready),
    .pilot_data       (pilot_data),
    .pilot_symbol     (pilot_symbol),
    .pilot_subcarrier (pilot_subcarrier),
    .est_valid        (est_valid),
    .est_ready        (est_ready),
    .est_data         (est_data),
    .est_symbol       (est_symbol),
    .est_subcarrier   (est_subcarrier),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SETTINGS
  string test_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  real core_period_ns = 0.709;
  int ready_low_pct = 0;
  int pilot_gap_pct = 0;
  bit cfg_late = 1'b0;

  // STATE
  logic [127:0] events [0:EVENTS_MAX-1];
  logic [127:0] expected [0:EXPECT_MAX-1];
  int event_count = 0;
  int expect_count = 0;
  int expect_index = 0;
  int segment = 0;
  int errors = 0;
  longint core_cycle = 0;
  longint watchdog_limit = 0;
  bit run_over = 1'b0;

  int unsigned ready_rng = 32'h1234_5678;
  int unsigned gap_rng = 32'h9abc_def1;

  longint last_pilot_cycles [$];
  longint rs_latency_max = 0;
  int rs_latency_count = 0;
  int rs_sent = 0;                             // symbols flagged complete in this segment
  int rs_done = 0;
  bit ready_always_high = 1'b1;

  bit in_sweep = 1'b0;
  bit sweep_ready_held = 1'b0;
  longint bubble_cycles = 0;
  longint estimates_seen = 0;
  longint progress_cycle = 0;                  // last cycle with an accepted estimate

  real cfg_req_time = 0.0;
  real cfg_ack_time = 0.0;

  // REPORTING
  function automatic void flag_error(string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("BENCH ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    else if (errors == ERRORS_SHOWN + 1)
      $display("BENCH ERROR further errors are counted only");
  endfunction

  task automatic finish_run(input bit complete);
    if (run_over) return;
    run_over = 1'b1;
    $display("estimates received %0d of %0d expected, %0d events", estimates_seen, expect_count, event_count);
    if (rs_latency_count > 0)
      $display("FIGURE rs_latency_cycles %0d", rs_latency_max);
    $display("FIGURE est_bubble_cycles %0d", bubble_cycles);
    if (!complete)
      flag_error("run did not complete");
    else if (test_name == "workload" && rs_latency_count == 0)
      flag_error("no RS symbol latency was measured");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int ready_draw(input int range);
    ready_rng = next_random(ready_rng);
    return int'(ready_rng % range);
  endfunction

  function automatic int gap_draw(input int range);
    gap_rng = next_random(gap_rng);
    return int'(gap_rng % range);
  endfunction

  // CLOCKS
  initial begin : core_clock
    int high_ps;
    int low_ps;
    real period;
    period = 0.709;
    void'($value$plusargs("period_ns=%f", period));
    high_ps = int'(period * 500.0);
    low_ps = int'(period * 1000.0) - high_ps;
    core_period_ns = (high_ps + low_ps) / 1000.0;
    #(CORE_PHASE_NS);
    forever begin
      core_cycle++;
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  initial begin : cfg_clock
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // Distance from time t to the nearest rising edge of cfg_clk.
  function automatic real cfg_edge_distance(input real t);
    real offset;
    offset = t - CFG_PHASE_NS;
    offset = offset - CFG_PERIOD_NS * $floor(offset / CFG_PERIOD_NS);
    return (offset < CFG_PERIOD_NS / 2.0) ? offset : CFG_PERIOD_NS - offset;
  endfunction

  // Distance from time t to the nearest rising edge of core_clk.
  function automatic real core_edge_distance(input real t);
    real offset;
    offset = t - CORE_PHASE_NS;
    offset = offset - core_period_ns * $floor(offset / core_period_ns);
    return (offset < core_period_ns / 2.0) ? offset : core_period_ns - offset;
  endfunction

  // BACKPRESSURE
  always @(posedge core_clk) begin
    if (ready_low_pct > 0)
      est_ready <= (ready_draw(100) >= ready_low_pct);
  end

  // ESTIMATE MONITOR
  logic hold_valid = 1'b0;                     // valid and not ready at the previous edge
  logic [32*CHAINS-1:0] hold_data = '0;
  logic [7:0] hold_symbol = '0;
  logic [10:0] hold_subcarrier = '0;
  logic core_rst_sampled = 1'b1;

  task automatic check_estimate();
    logic [127:0] entry;
    estimates_seen++;
    progress_cycle = core_cycle;
    if (expect_index >= expect_count || int'(expected[expect_index][127:120]) > segment) begin
      flag_error($sformatf("unexpected estimate (after entry %0d of segment %0d): symbol %02h subcarrier %0d data %016h",
                      expect_index, segment, est_symbol, est_subcarrier, est_data));
      return;
    end
    entry = expected[expect_index];
    if (est_data !== entry[63:0] || est_symbol !== entry[106:99] || est_subcarrier !== entry[98:88])
      flag_error($sformatf("estimate %0d: expected symbol %02h subcarrier %0d data %016h, got symbol %02h subcarrier %0d data %016h",
                      expect_index, entry[106:99], entry[98:88], entry[63:0], est_symbol, est_subcarrier, est_data));
    if (entry[118]) begin
      in_sweep = 1'b1;
      sweep_ready_held = 1'b1;
    end
    if (entry[117])
      in_sweep = 1'b0;
    if (entry[119]) begin
      rs_done++;
      if (last_pilot_cycles.size() == 0) begin
        flag_error($sformatf("estimate %0d ends an output pass with no flagged last pilot before it", expect_index));
      end else begin
        longint latency;
        latency = core_cycle - last_pilot_cycles.pop_front();
        rs_latency_count++;
        if (latency > rs_latency_max)
          rs_latency_max = latency;
        if (ready_always_high && latency > longint'(RS_LATENCY_LIMIT))
          flag_error($sformatf("RS symbol latency %0d cycles exceeds %0d (estimate %0d)", latency, RS_LATENCY_LIMIT, expect_index));
      end
    end
    expect_index++;
  endtask

  always @(posedge core_clk) begin
    if (!run_over) begin
      if (watchdog_limit > 0 && core_cycle > watchdog_limit) begin
        flag_error($sformatf("watchdog: run exceeded %0d core cycles", watchdog_limit));
        finish_run(1'b0);
      end

      // held estimate
      if (hold_valid && core_rst_n === 1'b1 && core_rst_sampled === 1'b1) begin
        if (est_valid !== 1'b1)
          flag_error("est_valid dropped while est_ready was low");
        else if (est_data !== hold_data || est_symbol !== hold_symbol || est_subcarrier !== hold_subcarrier)
          flag_error($sformatf("estimate changed while stalled: symbol %02h subcarrier %0d data %016h became %02h %0d %016h",
                          hold_symbol, hold_subcarrier, hold_data, est_symbol, est_subcarrier, est_data));
      end

      // bubbles inside a sweep
      if (in_sweep && core_rst_n === 1'b1) begin
        if (est_ready !== 1'b1) begin
          sweep_ready_held = 1'b0;
        end else if (est_valid !== 1'b1) begin
          bubble_cycles++;
          if (sweep_ready_held)
            flag_error($sformatf("est_valid low inside a sweep with est_ready held high (before entry %0d)", expect_index));
        end
      end

      if (est_valid === 1'b1 && est_ready === 1'b1 && core_rst_n === 1'b1)
        check_estimate();

      hold_valid = (est_valid === 1'b1 && est_ready !== 1'b1);
      hold_data = est_data;
      hold_symbol = est_symbol;
      hold_subcarrier = est_subcarrier;
      core_rst_sampled = core_rst_n;
    end
  end

  // CORE OUTPUT CHECKS
  bit core_reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && core_rst_sampled === 1'b0) begin
      core_reset_seen = 1'b1;
      if (pilot_ready !== 1'b0)
        flag_error($sformatf("pilot_ready is %b while core_rst_n is low", pilot_ready));
      if (est_valid !== 1'b0)
        flag_error($sformatf("est_valid is %b while core_rst_n is low", est_valid));
    end else if (core_reset_seen) begin
      if ($isunknown(pilot_ready))
        flag_error("pilot_ready is unknown");
      if ($isunknown(est_valid))
        flag_error("est_valid is unknown");
    end
  end

  always @(negedge core_rst_n) begin
    #(0.05);
    if (pilot_ready !== 1'b0 || est_valid !== 1'b0)
      flag_error($sformatf("pilot_ready %b, est_valid %b just after core_rst_n fell", pilot_ready, est_valid));
  end

  // REGISTER PORT CHECKS
  bit cfg_reset_seen = 1'b0;
  logic cfg_rst_prev = 1'b1;
  logic cfg_req_prev = 1'b0;
  logic cfg_ack_prev = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0 && cfg_rst_prev === 1'b0) begin
      cfg_reset_seen = 1'b1;
      if (cfg_ack !== 1'b0)
        flag_error($sformatf("cfg_ack is %b while cfg_rst_n is low", cfg_ack));
    end else if (cfg_reset_seen) begin
      if ($isunknown(cfg_ack))
        flag_error("cfg_ack is unknown");
      if (cfg_rst_n === 1'b1 && cfg_rst_prev === 1'b1) begin
        if (cfg_ack_prev === 1'b0 && cfg_ack === 1'b1 && cfg_req_prev !== 1'b1)
          flag_error("cfg_ack rose without cfg_req");
        if (cfg_ack_prev === 1'b1 && cfg_ack === 1'b0 && cfg_req_prev === 1'b1)
          flag_error("cfg_ack fell while cfg_req was high");
      end
    end
    cfg_rst_prev = cfg_rst_n;
    cfg_req_prev = cfg_req;
    cfg_ack_prev = cfg_ack;
  end

  always @(posedge cfg_ack) begin
    cfg_ack_time = $realtime;
    if (core_reset_seen && core_rst_n !== 1'b1)
      flag_error("cfg_ack rose while core_rst_n is low");
  end

  // PILOT DRIVER
  // Inputs change DRIVE_NS after a core_clk edge, never at one, so that both simulators see
  // the same values at the edge.
  task automatic offer_pilot(input logic [7:0] symbol, input logic [10:0] subcarrier,
                             input logic [63:0] data, input bit last);
    int waited;
    if (core_edge_distance($realtime) < 0.05)
      #(DRIVE_NS);
    pilot_data = data[32*CHAINS-1:0];
    pilot_symbol = symbol;
    pilot_subcarrier = subcarrier;
    pilot_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        flag_error($sformatf("pilot (symbol %02h subcarrier %0d) not accepted within %0d cycles", symbol, subcarrier, WAIT_LIMIT));
        finish_run(1'b0);
      end
    end while (pilot_ready !== 1'b1 || core_rst_n !== 1'b1);
    if (last) begin
      last_pilot_cycles.push_back(core_cycle);
      rs_sent++;
    end
    #(DRIVE_NS);
    pilot_valid = 1'b0;
  endtask

  task automatic send_pilot(input logic [127:0] word);
    int idle;
    idle = int'(word[123:108]);
    if (pilot_gap_pct > 0 && gap_draw(100) < pilot_gap_pct)
      idle += 1 + gap_draw(8);
    if (idle > 0) begin
      repeat (idle) @(posedge core_clk);
      #(DRIVE_NS);
    end
    offer_pilot(word[106:99], word[98:88], word[63:0], word[107]);
  endtask

  // REGISTER PORT DRIVER
  // Inputs change after a cfg_clk edge, 1 ns normally; with cfg_late the request moves at
  // 0.2 ns and cfg_wdata settles only at 4.4 ns, so the capture must wait for the next edge.
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit at_once = 1'b0);
    int waited;
    real lead;
    lead = cfg_late ? 0.2 : 1.0;
    if (!at_once) begin
      @(posedge cfg_clk);
      #(lead);
    end
    cfg_write = write;
    cfg_addr = addr;
    cfg_req = 1'b1;
    cfg_req_time = $realtime;
    if (cfg_late) begin
      cfg_wdata = ~wdata;
      #(4.4 - lead);
    end
    cfg_wdata = wdata;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > WAIT_LIMIT / 10) begin
        flag_error($sformatf("no cfg_ack for %s of 0x%04h", write ? "write" : "read", addr));
        finish_run(1'b0);
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;

    #(lead);
    cfg_req = 1'b0;
    cfg_write = gap_draw(2) != 0;
    cfg_addr = 16'(gap_draw(65536));
    cfg_wdata = 32'(gap_draw(32'h7fff_ffff)) ^ 32'h8000_0000;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > WAIT_LIMIT / 10) begin
        flag_error($sformatf("cfg_ack stays high after the %s of 0x%04h", write ? "write" : "read", addr));
        finish_run(1'b0);
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_check_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                               input string what, input bit at_once = 1'b0);
    logic [31:0] data;
    cfg_access(1'b0, addr, 32'h0, data, at_once);
    if ((data & mask) !== (value & mask))
      flag_error($sformatf("%s: read of 0x%04h gave %08h, expected %08h (mask %08h)", what, addr, data, value, mask));
  endtask

  // RESETS
  // Both edges sit a quarter cycle after a core_clk edge, away from the sampling of the outputs.
  task automatic pulse_reset(input bit core, input bit cfg, input longint length_ns, input bit from_file);
    @(posedge core_clk);
    #(0.25);
    if (core) begin
      core_rst_n = 1'b0;
      pilot_valid = 1'b0;
      if (from_file)
        next_segment();
    end
    if (cfg)
      cfg_rst_n = 1'b0;
    #(length_ns * 1.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic next_segment();
    segment++;
    while (expect_index < expect_count && int'(expected[expect_index][127:120]) < segment)
      expect_index++;
    last_pilot_cycles.delete();
    rs_sent = 0;
    rs_done = 0;
    in_sweep = 1'b0;
  endtask

  // EVENTS
  task automatic drain(input int index);
    longint start;
    start = core_cycle;
    progress_cycle = core_cycle;
    while (rs_done < rs_sent) begin
      @(posedge core_clk);
      if (core_cycle - progress_cycle > longint'(WAIT_LIMIT)) begin
        flag_error($sformatf("drain at event %0d: %0d of %0d RS symbols out, stuck before entry %0d",
                        index, rs_done, rs_sent, expect_index));
        finish_run(1'b0);
      end
    end
  endtask

  task automatic run_events();
    int index;
    bit done;
    logic [127:0] word;
    logic [31:0] data;
    index = 0;
    done = 1'b0;
    while (!done) begin
      word = events[index];
      case (word[127:124])
        4'd0: done = 1'b1;
        4'd1: send_pilot(word);
        4'd2: cfg_write_reg(word[79:64], word[31:0]);
        4'd3: cfg_check_reg(word[79:64], word[63:32], word[31:0], $sformatf("event %0d", index));
        4'd4: repeat (word[31:0]) @(posedge core_clk);
        4'd5: drain(index);
        4'd6: pulse_reset(1'b1, 1'b0, longint'(word[31:0]), 1'b1);
        4'd7: pulse_reset(1'b0, 1'b1, longint'(word[31:0]), 1'b1);
        4'd8: pulse_reset(1'b1, 1'b1, longint'(word[31:0]), 1'b1);
        default: begin
          flag_error($sformatf("event %0d has unknown kind %0d", index, word[127:124]));
          done = 1'b1;
        end
      endcase
      index++;
    end
  endtask

  task automatic final_drain();
    progress_cycle = core_cycle;
    while (expect_index < expect_count) begin
      @(posedge core_clk);
      if (core_cycle - progress_cycle > longint'(WAIT_LIMIT)) begin
        flag_error($sformatf("end of run: %0d of %0d expected estimates missing; next is segment %0d symbol %02h subcarrier %0d data %016h",
                        expect_count - expect_index, expect_count, expected[expect_index][127:120],
                        expected[expect_index][106:99], expected[expect_index][98:88], expected[expect_index][63:0]));
        return;
      end
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);
    if (last_pilot_cycles.size() != 0)
      flag_error($sformatf("%0d flagged symbols ended with no output pass", last_pilot_cycles.size()));
  endtask

  // FILES
  task automatic load_files();
    string events_file;
    string expect_file;
    int fd;
    events_file = {cases_dir, "/", test_name, "/events.hex"};
    expect_file = {cases_dir, "/", test_name, "/expect.hex"};
    for (int i = 0; i < EVENTS_MAX; i++)
      events[i] = '0;
    for (int i = 0; i < EXPECT_MAX; i++)
      expected[i] = EXPECT_END;

    fd = $fopen(events_file, "r");
    if (fd == 0) begin
      flag_error({"cannot open ", events_file});
      finish_run(1'b0);
    end
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      flag_error({"cannot open ", expect_file});
      finish_run(1'b0);
    end
    $fclose(fd);
    $readmemh(events_file, events);
    $readmemh(expect_file, expected);

    while (event_count < EVENTS_MAX && events[event_count][127:124] != 4'd0)
      event_count++;
    if (event_count == EVENTS_MAX)
      flag_error($sformatf("%s holds more than %0d events", events_file, EVENTS_MAX - 1));
    while (expect_count < EXPECT_MAX && expected[expect_count] !== EXPECT_END)
      expect_count++;
    if (expect_count == EXPECT_MAX)
      flag_error($sformatf("%s holds more than %0d estimates", expect_file, EXPECT_MAX - 1));
    for (int i = 1; i < expect_count; i++)
      if (expected[i][127:120] < expected[i-1][127:120])
        flag_error($sformatf("%s: segment goes back at entry %0d", expect_file, i));
    $display("%s: %0d events, %0d expected estimates", test_name, event_count, expect_count);
  endtask

  // Time the files may take: every idle cycle and beat, every estimate three times over with
  // backpressure, each symbol's latency limit and each register access, plus a fixed margin.
  function automatic longint run_bound();
    longint cycles;
    real per_ns;
    per_ns = 1.0 / core_period_ns;
    cycles = longint'(WAIT_LIMIT) + 3 * longint'(expect_count);
    for (int i = 0; i < event_count; i++) begin
      case (events[i][127:124])
        4'd1: cycles += longint'(events[i][123:108]) + 10 + (events[i][107] ? longint'(RS_LATENCY_LIMIT) : 0);
        4'd2, 4'd3: cycles += 2000;
        4'd4: cycles += longint'(events[i][31:0]);
        4'd6, 4'd7, 4'd8: cycles += longint'(real'(events[i][31:0]) * per_ns) + 10;
        default: ;
      endcase
    end
    return cycles;
  endfunction

  // DIRECTED PARTS
  task automatic reset_now(input bit core, input bit cfg, input real length_ns);
    if (core) begin
      core_rst_n = 1'b0;
      pilot_valid = 1'b0;
    end
    if (cfg)
      cfg_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // After each reset ends, read ID at once and offer a first pilot (slot 0, symbol 2, subcarrier 0)
  // in the first core cycle.
  task automatic reset_min_part();
    reset_now(1'b1, 1'b1, 40.0);
    fork
      cfg_check_reg(ADDR_ID, '1, ID_VALUE, "ID after both resets", 1'b1);
      offer_pilot(8'h02, 11'd0, 64'h0001_0002_0003_0004, 1'b0);
    join

    @(posedge cfg_clk);
    #(1.0);
    reset_now(1'b1, 1'b0, 40.0);
    fork
      cfg_check_reg(ADDR_ID, '1, ID_VALUE, "ID after core reset", 1'b1);
      offer_pilot(8'h02, 11'd0, 64'h0005_0006_0007_0008, 1'b0);
    join

    @(posedge cfg_clk);
    #(1.0);
    reset_now(1'b0, 1'b1, 40.0);
    cfg_check_reg(ADDR_ID, '1, ID_VALUE, "ID after cfg reset", 1'b1);

    @(posedge cfg_clk);
    #(1.0);
    reset_now(1'b1, 1'b1, 40.0);
    fork
      cfg_check_reg(ADDR_ID, '1, ID_VALUE, "ID after both resets", 1'b1);
      offer_pilot(8'h02, 11'd0, 64'h0009_000a_000b_000c, 1'b0);
    join
    $display("reset_min: resets of 40 ns done");
  endtask

  // A core reset of 40 ns starts D core cycles after cfg_req rises for a write of AREA_ID.
  // The write must survive when the reset began before cfg_ack rose, and be cleared otherwise.
  task automatic reset_xfer_part();
    int ack_cycles;
    int last_kept;
    logic [31:0] value;
    real reset_start;

    cfg_check_reg(ADDR_AREA_ID, '1, 32'h0, "AREA_ID after reset");
    cfg_write_reg(ADDR_AREA_ID, 32'h5a);
    ack_cycles = int'($ceil((cfg_ack_time - cfg_req_time) / core_period_ns));
    cfg_check_reg(ADDR_AREA_ID, '1, 32'h5a, "AREA_ID before the sweep");
    $display("reset_xfer: cfg_ack rises %0d core cycles after cfg_req", ack_cycles);

    last_kept = -1;
    for (int delay = 0; delay <= ack_cycles + 4; delay++) begin
      value = 32'((delay * 7 + 1) % 255 + 1);
      fork
        cfg_write_reg(ADDR_AREA_ID, value);
        begin
          @(posedge cfg_req);
          repeat (delay) @(posedge core_clk);
          #(0.1);
          if (cfg_edge_distance($realtime) < 0.15)
            #(0.3);
          reset_start = $realtime;
          reset_now(1'b1, 1'b0, 40.0);
        end
      join
      if (reset_start < cfg_ack_time) begin
        last_kept = delay;
        cfg_check_reg(ADDR_AREA_ID, '1, value, $sformatf("AREA_ID, reset %0d cycles after request, before ack", delay));
      end else begin
        cfg_check_reg(ADDR_AREA_ID, '1, 32'h0, $sformatf("AREA_ID, reset %0d cycles after request, after ack", delay));
      end
    end
    $display("reset_xfer: %0d delays, write kept up to delay %0d", ack_cycles + 5, last_kept);
  endtask

  // A cfg reset while a write of AREA_ID is pending: afterwards cfg_ack is low, AREA_ID holds the
  // old or the new value, and a new access works.
  task automatic cfg_reset_part();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int delays [7] = '{0, 1, 2, 3, 5, 8, 12};
    old_value = 32'h0;
    foreach (delays[i]) begin
      new_value = 32'(8'h30 + i);
      @(posedge cfg_clk);
      #(1.0);
      cfg_write = 1'b1;
      cfg_addr = ADDR_AREA_ID;
      cfg_wdata = new_value;
      cfg_req = 1'b1;
      repeat (delays[i]) @(posedge cfg_clk);
      #(1.0);
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      #(40.0);
      cfg_rst_n = 1'b1;
      if (cfg_ack !== 1'b0)
        flag_error($sformatf("cfg_ack is %b after a cfg reset %0d cycles into a write", cfg_ack, delays[i]));
      cfg_access(1'b0, ADDR_AREA_ID, 32'h0, data);
      if (data !== old_value && data !== new_value)
        flag_error($sformatf("AREA_ID after a cfg reset %0d cycles into a write: %08h, expected %08h or %08h",
                        delays[i], data, old_value, new_value));
      old_value = 32'(8'h50 + i);
      cfg_write_reg(ADDR_AREA_ID, old_value);
      cfg_check_reg(ADDR_AREA_ID, '1, old_value, "AREA_ID after a cfg reset");
    end
    $display("cfg_reset: %0d writes cut by a cfg reset", $size(delays));
  endtask

  // MAIN
  initial begin : main
    int late;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "stall") begin
      ready_low_pct = 30;
      pilot_gap_pct = 20;
    end
    if (test_name == "regs")
      cfg_late = 1;
    void'($value$plusargs("ready_low_pct=%d", ready_low_pct));
    void'($value$plusargs("pilot_gap_pct=%d", pilot_gap_pct));
    if ($value$plusargs("cfg_late=%d", late))
      cfg_late = late != 0;
    ready_rng = next_random((32'h1234_5678 ^ seed) | 32'h1);
    gap_rng = next_random((32'h9abc_def1 ^ (seed * 7919)) | 32'h1);
    ready_always_high = (ready_low_pct == 0);
    #(0.1);
    $display("test %s, seed %0d, core_clk %0.3f ns, est_ready low %0d%%, pilot gaps %0d%%, cfg late %0d",
             test_name, seed, core_period_ns, ready_low_pct, pilot_gap_pct, cfg_late);
    if (test_name == "") begin
      flag_error("no +test=NAME given");
      finish_run(1'b0);
    end

    load_files();
    watchdog_limit = 4 * WAIT_LIMIT;
    if (test_name == "reset_min") begin
      reset_min_part();
    end else begin
      reset_now(1'b1, 1'b1, 100.0);
      if (test_name == "reset_xfer")
        reset_xfer_part();
      else if (test_name == "cfg_reset")
        cfg_reset_part();
    end
    if (test_name inside {"reset_min", "reset_xfer", "cfg_reset"}) begin
      @(posedge cfg_clk);
      #(1.0);
      reset_now(1'b1, 1'b1, 100.0);
    end

    watchdog_limit = core_cycle + run_bound();
    run_events();
    final_drain();
    finish_run(1'b1);
  end

endmodule
