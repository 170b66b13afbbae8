module chest_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef CHEST_CHAINS
  localparam int CHAINS = `CHEST_CHAINS;
`else
  localparam int CHAINS = 2;
`endif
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
  localparam logic [15:0] ADDR_GAP_LIMIT = 16'h001C;
  localparam logic [31:0] GAP_LIMIT_RESET = 32'h0020_0000;
  localparam logic [31:0] ID_VALUE = 32'h4348_0000 | CHAINS;
  localparam logic [127:0] EXPECT_END = '1;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pilot_valid = 1'b0;
  logic pilot_ready;
  bit pilot_last = 1'b0;                       // the offered pilot is the 600th of its symbol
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

`include "tb/chest_unit_checks.svh"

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
  longint cfg_edges = 0;                       // rising edges of cfg_clk so far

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
    show_ack_bound();
    show_ready_drops();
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
      cfg_edges++;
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

      // A new estimate is on the port when none was held from the previous edge.
      if (est_valid === 1'b1 && !hold_valid && core_rst_n === 1'b1 && core_rst_sampled === 1'b1 &&
          opens_last_sweep(expect_index) && pilot_ready !== 1'b1)
        flag_error($sformatf("pilot_ready is %b as the last sweep of symbol %02h offers its first estimate (entry %0d)",
                        pilot_ready, expected[expect_index][106:99], expect_index));

      if (est_valid === 1'b1 && est_ready === 1'b1 && core_rst_n === 1'b1)
        check_estimate();

      hold_valid = (est_valid === 1'b1 && est_ready !== 1'b1);
      hold_data = est_data;
      hold_symbol = est_symbol;
      hold_subcarrier = est_subcarrier;
      core_rst_sampled = core_rst_n;
    end
  end

  // Entry index starts a sweep that ends an RS symbol's output pass.
  function automatic bit opens_last_sweep(input int index);
    if (index >= expect_count || int'(expected[index][127:120]) != segment || !expected[index][118])
      return 1'b0;
    for (int i = index; i < expect_count; i++)
      if (expected[i][117])
        return expected[i][119];
    return 1'b0;
  endfunction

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

  // pilot_ready falls only after a symbol's 600th pilot, or with the core reset, or for exactly one cycle two edges
  // after a symbol is left by the pilot right after its first pilot. The last case was found by this check and
  // added to the interface document as the RTL behaves, so the bench counts and reports each one.
  logic ready_sampled = 1'b0;
  logic ready_reset_sampled = 1'b0;
  bit last_taken = 1'b0;
  bit first_taken = 1'b0;                      // the pilot taken at the edge before opens a symbol
  logic [7:0] first_symbol = '0;
  logic [10:0] first_subcarrier = '0;
  bit left_one_ago = 1'b0;                     // that symbol was left by the next pilot
  bit left_two_ago = 1'b0;
  int ready_drops_counted = 0;
  bit ready_back_due = 1'b0;                   // a counted drop must end at the next edge

  function automatic void show_ready_drops();
    if (ready_drops_counted > 0)
      $display("pilot_ready: %0d one-cycle drops after a symbol left at its second pilot", ready_drops_counted);
  endfunction

  function automatic bit opens_symbol(input logic [7:0] symbol, input logic [10:0] subcarrier);
    bit rs_position;
    rs_position = symbol[7:3] <= 5'd19 && ((!symbol[3] && symbol[2:0] == 3'd2) ||
                                           (symbol[3] && (symbol[2:0] == 3'd0 || symbol[2:0] == 3'd4)));
    return rs_position && subcarrier == {10'd0, symbol[3] && symbol[2:0] == 3'd0};
  endfunction

  always @(posedge core_clk) begin
    bit taken;
    bit left;
    if (ready_back_due && core_rst_n === 1'b1 && pilot_ready !== 1'b1)
      flag_error("pilot_ready stays low after its one-cycle drop for a symbol left at its second pilot");
    ready_back_due = 1'b0;
    if (core_rst_n === 1'b1 && ready_reset_sampled === 1'b1 && ready_sampled === 1'b1 && pilot_ready === 1'b0 &&
        !last_taken) begin
      if (left_two_ago) begin
        ready_drops_counted++;
        ready_back_due = 1'b1;
        $display("pilot_ready dropped for one cycle at core cycle %0d after symbol %02h was left at its second pilot",
                 core_cycle, first_symbol);
      end else begin
        flag_error("pilot_ready fell with no 600th pilot taken at the edge before");
      end
    end
    taken = pilot_valid === 1'b1 && pilot_ready === 1'b1 && core_rst_n === 1'b1;
    left = taken && first_taken && (pilot_symbol != first_symbol || pilot_subcarrier != first_subcarrier + 11'd2);
    left_two_ago = left_one_ago;
    left_one_ago = left;
    last_taken = taken && pilot_last;
    first_taken = taken && opens_symbol(pilot_symbol, pilot_subcarrier);
    if (first_taken) begin
      first_symbol = pilot_symbol;
      first_subcarrier = pilot_subcarrier;
    end
    ready_sampled = pilot_ready;
    ready_reset_sampled = core_rst_n;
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

  // CFG_ACK BOUND
  // Edges are counted from the one after cfg_req rises, so the ack may come at the tenth. An access
  // with either reset low at any time from its request to its ack is counted apart and not timed,
  // since the bound holds only when no reset intervenes.
  localparam int ACK_EDGES_MAX = 10;
  bit ack_window = 1'b0;
  bit ack_window_reset = 1'b0;
  bit ack_late = 1'b0;
  longint ack_window_start = 0;
  logic [15:0] ack_window_addr = '0;
  int ack_checked = 0;
  int ack_reset_between = 0;
  int ack_dropped = 0;                         // cfg_req fell before cfg_ack with no reset
  longint ack_edges_max = 0;

  function automatic bit reset_active();
    return core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1;
  endfunction

  always @(posedge cfg_req) begin
    if (cfg_ack !== 1'b0) begin
      flag_error($sformatf("cfg_req rose with cfg_ack %b", cfg_ack));
    end else begin
      ack_window = 1'b1;
      ack_window_start = cfg_edges;
      ack_window_reset = reset_active();
      ack_window_addr = cfg_addr;
      ack_late = 1'b0;
    end
  end

  always @(negedge core_rst_n or negedge cfg_rst_n) begin
    if (ack_window)
      ack_window_reset = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (ack_window && !ack_window_reset && !ack_late && cfg_edges - ack_window_start > longint'(ACK_EDGES_MAX)) begin
      ack_late = 1'b1;
      flag_error($sformatf("no cfg_ack within %0d cfg_clk cycles of cfg_req (access to 0x%04h)", ACK_EDGES_MAX,
                      ack_window_addr));
    end
  end

  always @(posedge cfg_ack) begin
    if (ack_window) begin
      ack_window = 1'b0;
      if (ack_window_reset || reset_active()) begin
        ack_reset_between++;
      end else begin
        ack_checked++;
        if (cfg_edges - ack_window_start > ack_edges_max)
          ack_edges_max = cfg_edges - ack_window_start;
      end
    end
  end

  always @(negedge cfg_req) begin
    if (ack_window) begin
      ack_window = 1'b0;
      if (ack_window_reset || reset_active())
        ack_reset_between++;
      else
        ack_dropped++;
    end
  end

  function automatic void show_ack_bound();
    $display("cfg_ack bound: %0d accesses timed against %0d cfg_clk cycles, the slowest %0d; %0d with a reset between, not timed; %0d dropped before cfg_ack",
             ack_checked, ACK_EDGES_MAX, ack_edges_max, ack_reset_between, ack_dropped);
    if (ack_checked == 0)
      flag_error("no register access was timed against the cfg_ack bound");
  endfunction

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
    pilot_last = last;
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
    pilot_last = 1'b0;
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

    // Files written for more chains than the design has would lose their upper samples silently.
    for (int i = 0; i < event_count; i++)
      if (events[i][127:124] == 4'd1 && (events[i][63:0] >> (32 * CHAINS)) != '0) begin
        flag_error($sformatf("%s: event %0d carries data above chain %0d", events_file, i, CHAINS - 1));
        break;
      end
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

  // Capture edge is the first edge with cfg_req high, since the previous access ended four edges before. One
  // nanosecond after it every input moves to another access and stays there until cfg_ack. With core_reset a
  // core reset of 40 ns follows, so the bridge launches the access a second time.
  task automatic cfg_moved_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                  input bit moved_write, input logic [15:0] moved_addr,
                                  input logic [31:0] moved_wdata, input bit core_reset,
                                  output logic [31:0] rdata);
    int waited;
    repeat (3) @(posedge cfg_clk);
    #(1.0);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;

    @(posedge cfg_clk);
    #(1.0);
    cfg_write = moved_write;
    cfg_addr = moved_addr;
    cfg_wdata = moved_wdata;
    if (core_reset) begin
      #(2.0);
      reset_now(1'b1, 1'b0, 40.0);
    end

    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(1.0);
      waited++;
      if (waited > WAIT_LIMIT / 10) begin
        flag_error($sformatf("no cfg_ack for the access to 0x%04h with moved inputs", addr));
        finish_run(1'b0);
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      #(1.0);
    end while (cfg_ack !== 1'b0);
  endtask

  // Inputs that move after the capture edge while cfg_req stays high must not change the access.
  task automatic cfg_hold_part();
    logic [31:0] data;
    cfg_check_reg(ADDR_AREA_ID, '1, 32'h0, "AREA_ID after reset");
    cfg_moved_access(1'b1, ADDR_AREA_ID, 32'h0000_00a5, 1'b1, ADDR_GAP_LIMIT, 32'h0012_3456, 1'b0, data);
    cfg_check_reg(ADDR_AREA_ID, '1, 32'h0000_00a5, "AREA_ID written with inputs moved after capture");
    cfg_check_reg(ADDR_GAP_LIMIT, '1, GAP_LIMIT_RESET, "GAP_LIMIT after a write to AREA_ID moved to it");

    cfg_moved_access(1'b0, ADDR_ID, 32'h0, 1'b1, ADDR_AREA_ID, 32'h0000_00ff, 1'b0, data);
    if (data !== ID_VALUE)
      flag_error($sformatf("read of ID with inputs moved after capture gave %08h, expected %08h", data, ID_VALUE));
    cfg_check_reg(ADDR_AREA_ID, '1, 32'h0000_00a5, "AREA_ID after a read of ID moved to a write of it");

    cfg_moved_access(1'b1, ADDR_AREA_ID, 32'h0000_005c, 1'b1, ADDR_GAP_LIMIT, 32'h0065_4321, 1'b1, data);
    cfg_check_reg(ADDR_AREA_ID, '1, 32'h0000_005c, "AREA_ID after a moved write repeated through a core reset");
    cfg_check_reg(ADDR_GAP_LIMIT, '1, GAP_LIMIT_RESET, "GAP_LIMIT after a moved write repeated through a core reset");
    $display("regs: 3 accesses with inputs moved after capture");
  endtask

  // A write held across a core reset of 40 ns that ends 3 ns after a cfg_clk edge. In function mode the
  // core-up flag rises at the second edge after the release, so cfg_ack comes at the seventh edge or later.
  // In scan mode the flag follows the port, so cfg_ack comes exactly two edges sooner.
  task automatic core_up_part();
    int edges [2];
    for (int mode = 0; mode < 2; mode++) begin
      scan_mode = 1'(mode);
      fork
        cfg_write_reg(ADDR_AREA_ID, 32'(8'h70 + mode));
        begin
          @(posedge cfg_req);
          @(posedge cfg_clk);
          #(3.0);
          reset_now(1'b1, 1'b0, 40.0);
          edges[mode] = 0;
          do begin
            @(posedge cfg_clk);
            #(0.1);
            edges[mode]++;
          end while (cfg_ack !== 1'b1 && edges[mode] < 20);
        end
      join
      cfg_check_reg(ADDR_AREA_ID, '1, 32'(8'h70 + mode), $sformatf("AREA_ID after a write held across a core reset, scan_mode %0d", mode));
    end
    scan_mode = 1'b0;
    if (edges[0] < 7)
      flag_error($sformatf("cfg_ack %0d cfg_clk edges after a core reset, expected 7 or more", edges[0]));
    if (edges[1] != edges[0] - 2)
      flag_error($sformatf("cfg_ack %0d cfg_clk edges after a core reset in scan mode, expected %0d", edges[1], edges[0] - 2));
    $display("reset_xfer: cfg_ack %0d cfg_clk edges after a core reset, %0d in scan mode", edges[0], edges[1]);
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
      if (test_name == "reset_xfer") begin
        reset_xfer_part();
        core_up_part();
      end else if (test_name == "cfg_reset") begin
        cfg_reset_part();
      end else if (test_name == "regs") begin
        cfg_hold_part();
      end
    end
    if (test_name inside {"reset_min", "reset_xfer", "cfg_reset", "regs"}) begin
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
