// Register bridge test with the fall of the core-up flag sampled split at one cfg_clk edge.
package chest_bridge_tb_pkg;

  localparam int LANES = 128;
  localparam int NEW_LANE = 64;           // first lane that takes the core reset before the reset edge
  localparam int ACCESSES = 3;
  localparam int SETUP = 0;
  localparam int TEST = 1;
  localparam int FOLLOW = 2;
  localparam logic [15:0] ADDRESS [ACCESSES] = '{16'h0010, 16'h0024, 16'h0038};
  localparam logic [31:0] FOLLOW_DATA = 32'h1357_9bdf;

  localparam int TEST_BOUND = 12;         // edges after the first edge after the release
  localparam int FOLLOW_BOUND = 10;       // edges after the request, as without a reset
  localparam int WATCH_EDGES = 30;        // edges after the release before a point is closed

  // failure kinds
  localparam int KIND_HANG = 0;
  localparam int KIND_REPEAT = 1;
  localparam int KIND_COUNT = 2;
  localparam int KIND_EARLY = 3;
  localparam int KIND_DATA = 4;
  localparam int KIND_FOLLOW = 5;
  localparam int KIND_OTHER = 6;
  localparam int KINDS = 7;

  // lane record, edges counted from the start of the point
  typedef struct packed {
    logic [ACCESSES-1:0]       acked;
    logic [ACCESSES-1:0][15:0] request_edge;
    logic [ACCESSES-1:0][15:0] ack_edge;
    logic [ACCESSES-1:0][31:0] ack_data;
    logic [ACCESSES-1:0][31:0] expected_data;       // data of the access's last performance at the ack
    logic [ACCESSES-1:0][31:0] performed_data;
    logic [ACCESSES-1:0][7:0]  performed;
    logic [ACCESSES-1:0][7:0]  performed_late;      // after the core reset asserted
    logic [7:0]                stray_accesses;
    logic [7:0]                bad_commands;
    logic [7:0]                stray_acks;
    logic [7:0]                next_access;
    logic [2:0]                state;               // bridge registers at the last cfg_clk edge
    logic                      request_level;
    logic                      ack_q;
    logic                      done_seen;
    logic                      core_up;
  } lane_result_t;

endpackage

// One bridge with its reset synchronizers, a register file and a requester.
module chest_bridge_lane
  import chest_bridge_tb_pkg::*;
(
  input  int          index,              // a port, so that every lane shares one body
  input  logic        cfg_clk,
  input  logic        core_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n_old,
  input  logic        core_rst_n_new,
  input  logic [2:0]  go,                 // one bit per access
  input  int          edge_now,
  input  int          latency,            // core_clk cycles from reg_req to reg_done
  input  logic        reset_taken,        // the core reset has asserted
  input  logic [1:0]  align,              // take all four registers from lane 0 (1) or NEW_LANE (2)
  input  logic [36:0] split_old,
  input  logic [36:0] split_new,
  output lane_result_t result,
  output logic        finished
);

  logic continue_new;
  logic [5:0] take_set;
  logic [36:0] take;

  assign continue_new = (index >= NEW_LANE);
  assign take_set = 6'(index % NEW_LANE);
  assign take = {take_set[2:0], take_set[3], take_set[4], {32{take_set[5]}}};

  logic core_rst_n;
  logic cfg_rst_sync_n;
  logic core_rst_sync_n;
  logic core_rst;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_done = 1'b0;
  logic [31:0] reg_rdata = '0;

  assign core_rst_n = continue_new ? core_rst_n_new : core_rst_n_old;

  chest_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .scan_mode (1'b0),
    .rst_n     (cfg_rst_sync_n)
  );

  chest_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;

  chest_cfg_bridge u_bridge (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .core_arst_n (core_rst_n),
    .scan_mode   (1'b0),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata)
  );

  // SPLIT SAMPLE
  // The four registers are written in place after the split edge and before the next core_clk edge.
  // They exist under these names in every version of the bridge.
  always @(chest_bridge_tb.split_event) begin
    logic [36:0] own;
    logic [36:0] other;
    logic [36:0] mask;
    own = {u_bridge.cfg_state, u_bridge.request_level, u_bridge.ack_q, u_bridge.cfg_rdata};
    case (align)
      2'd1: begin
        other = split_old;
        mask = '1;
      end
      2'd2: begin
        other = split_new;
        mask = '1;
      end
      default: begin
        other = continue_new ? split_old : split_new;
        mask = take;
      end
    endcase
    if (mask != '0)
      {>>{u_bridge.cfg_state, u_bridge.request_level, u_bridge.ack_q, u_bridge.cfg_rdata}} =
        (own & ~mask) | (other & mask);
  end

  // BOOKKEEPING
  int serial;
  int countdown;
  logic [31:0] pending_data;
  int step;                               // 0 idle, 1 waiting for cfg_ack, 2 waiting for its fall
  int next_access;
  logic ack_before;

  always @(chest_bridge_tb.point_clear) begin
    serial = 0;
    countdown = 0;
    step = 0;
    next_access = 0;
    ack_before = 1'b0;
    result = '0;
    result.performed_data = 'x;
    result.ack_data = 'x;
    result.expected_data = 'x;
    cfg_req = 1'b0;
    reg_done = 1'b0;
  end

  assign finished = (next_access == ACCESSES);

  // REGISTER FILE
  // Each reg_req pulse taken outside the core reset is one performance. Read data carry the address
  // and a serial number, so data of an earlier performance are told apart.
  always @(posedge core_clk) begin
    int access;
    logic [31:0] data;
    if (core_rst) begin
      countdown = 0;
      reg_done <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if (reg_req) begin
        access = -1;
        for (int candidate = 0; candidate < ACCESSES; candidate++)
          if (reg_addr === ADDRESS[candidate]) access = candidate;
        data = reg_write ? '0 : {reg_addr, 8'h5a, 8'(serial)};
        serial++;
        if (access < 0) begin
          result.stray_accesses++;
        end else begin
          result.performed[access]++;
          if (reset_taken) result.performed_late[access]++;
          result.performed_data[access] = data;
          if (reg_write !== (access == FOLLOW) || (access == FOLLOW && reg_wdata !== FOLLOW_DATA))
            result.bad_commands++;
        end
        if (latency <= 1) begin
          reg_done <= 1'b1;
          reg_rdata <= data;
          countdown = 0;
        end else begin
          countdown = latency - 1;
          pending_data = data;
        end
      end else if (countdown > 0) begin
        countdown--;
        if (countdown == 0) begin
          reg_done <= 1'b1;
          reg_rdata <= pending_data;
        end
      end
    end
  end

  // REQUESTER
  // The requester acts on the levels it samples at each rising edge of cfg_clk, as a register would.
  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1 && ack_before !== 1'b1) begin
      if (step == 1) begin
        result.acked[next_access] = 1'b1;
        result.ack_edge[next_access] = 16'(edge_now - 1);
        result.ack_data[next_access] = cfg_rdata;
        result.expected_data[next_access] = result.performed_data[next_access];
      end else begin
        result.stray_acks++;
      end
    end
    ack_before = cfg_ack;

    case (step)
      0: begin
        if (next_access < ACCESSES && go[next_access] && cfg_ack !== 1'b1) begin
          cfg_req <= 1'b1;
          cfg_write <= (next_access == FOLLOW);
          cfg_addr <= ADDRESS[next_access];
          cfg_wdata <= (next_access == FOLLOW) ? FOLLOW_DATA : 32'h0;
          result.request_edge[next_access] = 16'(edge_now);
          step = 1;
        end
      end
      1: begin
        if (cfg_ack === 1'b1) begin
          cfg_req <= 1'b0;
          step = 2;
        end
      end
      default: begin
        if (cfg_ack !== 1'b1) begin
          step = 0;
          next_access++;
        end
      end
    endcase

    // bridge state
    result.next_access = 8'(next_access);
    result.state = 3'(u_bridge.cfg_state);
    result.request_level = u_bridge.request_level;
    result.ack_q = u_bridge.ack_q;
    result.done_seen = u_bridge.done_seen;
    result.core_up = u_bridge.core_up;
  end

endmodule

module chest_bridge_tb;
  timeunit 1ns;
  timeprecision 100fs;
  import chest_bridge_tb_pkg::*;

  localparam real CFG_HALF_NS = 5.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CORE_HALF_NS = 0.3545;  // 0.709 ns
  localparam real CFG_START_NS = 2.0;     // first cfg_clk edge after the clocks start
  localparam real SPLIT_NS = 0.0002;      // reset assertion before or after the reset edge
  localparam int ERRORS_SHOWN = 3;        // of each kind
  localparam int LENGTHS [3] = '{40, 60, 100};
  localparam int PHASE_COUNTS [3] = '{10, 5, 5};
  localparam int CORE_COUNTS [3] = '{4, 2, 2};
  localparam int LATENCIES [2] = '{1, 14};
  localparam string KIND_NAME [KINDS] = '{"hang", "acknowledged access repeated", "count after reset",
                                          "ack during reset", "read data", "follow-up access", "other"};

  // CLOCKS AND RESETS
  // Core edges fall on half picoseconds and every other event on whole ones, so no core edge meets
  // the split edge or a release.
  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  bit clocks_on = 1'b0;
  realtime core_start = 0.0005;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n_old = 1'b0;            // asserts just after the reset edge E
  logic core_rst_n_new = 1'b0;            // asserts just before it

  initial forever begin
    wait (clocks_on);
    #(CFG_START_NS);
    while (clocks_on) begin
      cfg_clk = 1'b1;
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_NS);
    end
  end

  initial forever begin
    wait (clocks_on);
    #(core_start);
    while (clocks_on) begin
      core_clk = 1'b1;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
      #(CORE_HALF_NS);
    end
  end

  // Edges are numbered from the start of each point. The count moves at the falling edge, so that
  // every process reads the same number at a rising edge.
  int edge_now = 0;
  always @(negedge cfg_clk) edge_now = edge_now + 1;

  realtime cfg_edge_time = 0.0;
  realtime core_edge_time = 0.0;
  always @(posedge cfg_clk) cfg_edge_time = $realtime;
  always @(posedge core_clk) core_edge_time = $realtime;

  // POINT CONTROL
  logic [2:0] go = '0;
  int latency = 1;
  int reset_edge = 0;
  int release_edge = 0;
  logic reset_taken = 1'b0;
  logic [1:0] align = '0;
  logic [36:0] split_old = '0;            // cfg_state, request_level, ack_q, cfg_rdata of lane 0
  logic [36:0] split_new = '0;            // the same of NEW_LANE
  event split_event;
  event point_clear;
  wire [LANES-1:0] lane_finished;
  lane_result_t results [LANES];

  // REPORTING
  int errors = 0;
  int kind_count [KINDS];
  int lane_failures [LANES];
  bit point_failed = 1'b0;
  bit point_hang = 1'b0;
  int point_length = 0;
  real point_phase = 0.0;
  int point_offset = 0;
  bit point_late = 1'b0;
  string point_class = "";
  int latest_ack = 0;                     // edges from the first edge after a release to the test ack
  int timing_errors = 0;

  function automatic string lane_text(input int index);
    string text;
    int take;
    text = (index >= NEW_LANE) ? "continues NEW, takes from OLD:" : "continues OLD, takes from NEW:";
    take = index % NEW_LANE;
    if (take == 0) text = {text, " nothing"};
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if (take[bit_index]) text = {text, $sformatf(" cfg_state[%0d]", bit_index)};
    if (take[3]) text = {text, " request_level"};
    if (take[4]) text = {text, " ack_q"};
    if (take[5]) text = {text, " cfg_rdata"};
    return text;
  endfunction

  function automatic void lane_fail(input int index, input int kind, input string text);
    errors++;
    kind_count[kind]++;
    lane_failures[index]++;
    point_failed = 1'b1;
    if (kind == KIND_HANG) point_hang = 1'b1;
    if (kind_count[kind] <= ERRORS_SHOWN)
      $display("BENCH ERROR core reset %0.2f ns from E = capture edge + %0d, split at E+%0d (%s), latency %0d, core phase %0.4f ns; lane %0d %s: %s",
               point_length + point_phase, point_offset, point_late, point_class, latency, core_start, index,
               lane_text(index), text);
    else if (kind_count[kind] == ERRORS_SHOWN + 1)
      $display("BENCH ERROR further errors of kind %s are counted only", KIND_NAME[kind]);
  endfunction

  // LANES
  // All lanes see the same stimulus and run alike up to the reset edge E. Lanes below NEW_LANE take
  // the core reset just after E (OLD) and the others just before it (NEW). Right after the split edge
  // each lane takes a set of the four registers from lane 0 or NEW_LANE, whichever is of the other
  // kind, which gives a bridge whose flops took the fall of the flag partly as the old and partly as
  // the new value. The three bits of cfg_state are taken one by one.
  for (genvar index = 0; index < LANES; index++) begin : lane
    chest_bridge_lane u_lane (
      .index          (index),
      .cfg_clk        (cfg_clk),
      .core_clk       (core_clk),
      .cfg_rst_n      (cfg_rst_n),
      .core_rst_n_old (core_rst_n_old),
      .core_rst_n_new (core_rst_n_new),
      .go             (go),
      .edge_now       (edge_now),
      .latency        (latency),
      .reset_taken    (reset_taken),
      .align          (align),
      .split_old      (split_old),
      .split_new      (split_new),
      .result         (results[index]),
      .finished       (lane_finished[index])
    );
  end

  // CHECKS
  function automatic string state_text(input logic [2:0] state);
    string names [5] = '{"CFG_IDLE", "CFG_ARM", "CFG_WAIT", "CFG_RETRY", "CFG_ACK"};
    return (state < 5) ? names[state] : $sformatf("%0d", state);
  endfunction

  function automatic string edge_name(input int edge_index);
    if (edge_index == reset_edge) return "E";
    if (edge_index > reset_edge) return $sformatf("E+%0d", edge_index - reset_edge);
    return $sformatf("E-%0d", reset_edge - edge_index);
  endfunction

  task automatic check_lanes();
    lane_result_t result;
    int ack_edge;
    int repeats;
    for (int index = 0; index < LANES; index++) begin
      result = results[index];
      if (!result.acked[SETUP] || result.performed[SETUP] != 1 ||
          result.ack_data[SETUP] !== result.expected_data[SETUP])
        lane_fail(index, KIND_OTHER, $sformatf("setup read: ack at edge %0d, performed %0d times, data %h for %h",
                                               result.acked[SETUP] ? int'(result.ack_edge[SETUP]) : -1,
                                               result.performed[SETUP], result.ack_data[SETUP],
                                               result.expected_data[SETUP]));

      // An ack at the reset edge E or before it closes the access as performed before the reset. Any
      // later ack must follow the release and the one performance after the reset.
      ack_edge = int'(result.ack_edge[TEST]);
      repeats = int'(result.performed_late[TEST]);
      if (!result.acked[TEST]) begin
        lane_fail(index, KIND_HANG,
                  $sformatf("no cfg_ack for the read by %0d edges after the release (%s, request_level %b, ack_q %b, done_seen %b, core_up %b, performed %0d times after the reset)",
                            WATCH_EDGES, state_text(result.state), result.request_level, result.ack_q,
                            result.done_seen, result.core_up, repeats));
      end else if (ack_edge <= reset_edge) begin
        if (repeats != 0)
          lane_fail(index, KIND_REPEAT, $sformatf("read acknowledged at edge %s performed %0d more times after the reset",
                                                  edge_name(ack_edge), repeats));
      end else if (ack_edge < release_edge) begin
        lane_fail(index, KIND_EARLY, $sformatf("cfg_ack rose at edge %s with the core reset low, read performed %0d times after the reset",
                                               edge_name(ack_edge), repeats));
      end else begin
        if (repeats != 1)
          lane_fail(index, KIND_COUNT, $sformatf("read not acknowledged before the reset performed %0d times after it",
                                                 repeats));
        if (ack_edge - release_edge > latest_ack) latest_ack = ack_edge - release_edge;
        if (ack_edge > release_edge + TEST_BOUND)
          lane_fail(index, KIND_HANG, $sformatf("cfg_ack rose %0d edges after the first edge after the release, bound %0d",
                                                ack_edge - release_edge, TEST_BOUND));
      end
      if (result.acked[TEST] && result.ack_data[TEST] !== result.expected_data[TEST])
        lane_fail(index, KIND_DATA, $sformatf("read returned %h, its last performance gave %h",
                                              result.ack_data[TEST], result.expected_data[TEST]));

      if (result.acked[TEST] && int'(result.next_access) <= TEST)
        lane_fail(index, KIND_HANG, $sformatf("cfg_ack stayed high after the read (%s, request_level %b, ack_q %b)",
                                              state_text(result.state), result.request_level, result.ack_q));
      else if (result.acked[TEST] &&
               (!result.acked[FOLLOW] || result.performed[FOLLOW] != 1 ||
                int'(result.ack_edge[FOLLOW]) > int'(result.request_edge[FOLLOW]) + FOLLOW_BOUND))
        lane_fail(index, KIND_FOLLOW, $sformatf("write after the reset: requested at edge %0d, ack at edge %0d, performed %0d times",
                                                result.request_edge[FOLLOW],
                                                result.acked[FOLLOW] ? int'(result.ack_edge[FOLLOW]) : -1,
                                                result.performed[FOLLOW]));

      if (result.stray_accesses != 0 || result.stray_acks != 0 || result.bad_commands != 0)
        lane_fail(index, KIND_OTHER, $sformatf("%0d stray accesses, %0d stray acks, %0d wrong commands",
                                               result.stray_accesses, result.stray_acks, result.bad_commands));
    end
  endtask

  // SWEEP
  function automatic realtime edge_time(input realtime start, input int edge_index);
    return start + CFG_START_NS + edge_index * CFG_PERIOD_NS;
  endfunction

  // first core_clk edge after the start, on a half picosecond
  function automatic realtime core_phase(input int core_index, input int core_count);
    return ($floor(core_index * 709.0 / core_count) + 0.5) / 1000.0;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  int points = 0;
  int failed_points = 0;
  int class_points [string];
  int class_failures [string];
  int hang_phases [2][3][10];             // points with a hang: split in CFG_WAIT before done, or anywhere
  int phase_points [2][3][10];
  int latency_hangs [2];                  // points with a hang, split in CFG_WAIT before done, by latency
  int latency_points [2];

  task automatic capture_split();
    split_old = {lane[0].u_lane.u_bridge.cfg_state, lane[0].u_lane.u_bridge.request_level,
                 lane[0].u_lane.u_bridge.ack_q, lane[0].u_lane.u_bridge.cfg_rdata};
    split_new = {lane[NEW_LANE].u_lane.u_bridge.cfg_state, lane[NEW_LANE].u_lane.u_bridge.request_level,
                 lane[NEW_LANE].u_lane.u_bridge.ack_q, lane[NEW_LANE].u_lane.u_bridge.cfg_rdata};
  endtask

  // edge class, from lane 0 just before the edge
  task automatic class_before(input realtime when, output string name);
    wait_until(when - 1.5 * SPLIT_NS);
    name = lane[0].u_lane.u_bridge.cfg_state.name();
    if (name == "CFG_WAIT" && lane[0].u_lane.u_bridge.done_seen) name = "CFG_WAIT done";
  endtask

  task automatic run_point(input int length_index, input int length, input int phase_index, input real phase,
                           input realtime core_first, input int offset, input int core_latency, input bit late,
                           input bit align_new);
    realtime start;
    realtime release_time;
    realtime new_fall;
    realtime old_fall;
    bit aligned_clean = 1'b1;

    // stop and restart
    clocks_on = 1'b0;
    #20;
    cfg_rst_n = 1'b0;
    core_rst_n_old = 1'b0;
    core_rst_n_new = 1'b0;
    reset_taken = 1'b0;
    go = '0;
    edge_now = 0;
    latency = core_latency;
    core_start = core_first;
    point_length = length;
    point_phase = phase;
    point_offset = offset;
    point_late = late;
    point_failed = 1'b0;
    point_hang = 1'b0;
    -> point_clear;
    #1;
    start = $realtime;
    clocks_on = 1'b1;

    // both resets, then one plain read
    wait_until(edge_time(start, 2) + 3.0);
    cfg_rst_n = 1'b1;
    core_rst_n_old = 1'b1;
    core_rst_n_new = 1'b1;
    wait_until(edge_time(start, 5) - 5.0);
    go[SETUP] = 1'b1;

    // test read, captured at edge 17
    wait_until(edge_time(start, 16) - 5.0);
    if (int'(results[0].next_access) != TEST)
      lane_fail(0, KIND_OTHER, "setup read not complete before the test read");
    go[TEST] = 1'b1;
    reset_edge = 17 + offset;

    // reset edge
    if (!late) class_before(edge_time(start, reset_edge), point_class);
    wait_until(edge_time(start, reset_edge) - SPLIT_NS);
    core_rst_n_new = 1'b0;
    new_fall = $realtime;
    wait_until(edge_time(start, reset_edge) + SPLIT_NS);
    core_rst_n_old = 1'b0;
    old_fall = $realtime;
    reset_taken = 1'b1;

    // A late split stands for a first register that took the fall at E and resolved only after the
    // setup window of E+1, so the registers after it disagree at E+1. Every other register resolved
    // alike at E, so all lanes first take the four registers of lane 0 or of NEW_LANE.
    if (late) begin
      #(SPLIT_NS / 2);
      capture_split();
      align = align_new ? 2'd2 : 2'd1;
      #(SPLIT_NS / 2);
      aligned_clean = core_edge_time < new_fall;
      -> split_event;
      #(SPLIT_NS / 2);
      align = 2'd0;
      class_before(edge_time(start, reset_edge + 1), point_class);
      if (align_new) point_class = {"late after NEW, ", point_class};
      else point_class = {"late after OLD, ", point_class};
    end

    // split edge
    // The values to take are set one step ahead of the copy, so that the lanes see them at their ports.
    wait_until(edge_time(start, reset_edge + late) + 1.5 * SPLIT_NS);
    capture_split();
    #(SPLIT_NS / 2);

    // The copy is void unless the two assertions straddle E and no core edge lies between the first
    // of them and the copy.
    if (!(new_fall < edge_time(start, reset_edge) && edge_time(start, reset_edge) < old_fall &&
          cfg_edge_time > edge_time(start, reset_edge + late) - SPLIT_NS / 2 &&
          core_edge_time < (late ? cfg_edge_time : new_fall) && aligned_clean)) begin
      errors++;
      timing_errors++;
      if (timing_errors <= ERRORS_SHOWN)
        $display("BENCH ERROR split timing: reset before the edge at %0.4f ns, after it at %0.4f ns, split edge at %0.4f ns, last core edge at %0.4f ns",
                 new_fall, old_fall, cfg_edge_time, core_edge_time);
    end
    -> split_event;

    // release and a write after it
    release_time = edge_time(start, reset_edge) + length + phase;
    release_edge = reset_edge + $rtoi((length + phase) / CFG_PERIOD_NS) + 1;
    wait_until(release_time);
    core_rst_n_old = 1'b1;
    core_rst_n_new = 1'b1;
    wait_until(edge_time(start, release_edge + 4) - 5.0);
    go[FOLLOW] = 1'b1;
    while (lane_finished != '1 && edge_now < release_edge + WATCH_EDGES) @(negedge cfg_clk);
    repeat (4) @(negedge cfg_clk);

    check_lanes();
    points++;
    if (!class_points.exists(point_class)) begin
      class_points[point_class] = 0;
      class_failures[point_class] = 0;
    end
    class_points[point_class]++;
    if (point_class == "CFG_WAIT") begin
      latency_points[core_latency > 1]++;
      if (point_hang) latency_hangs[core_latency > 1]++;
    end
    for (int group = 0; group < 2; group++)
      if (!late && (group == 1 || point_class == "CFG_WAIT")) begin
        phase_points[group][length_index][phase_index]++;
        if (point_hang) hang_phases[group][length_index][phase_index]++;
      end
    if (point_failed) begin
      failed_points++;
      class_failures[point_class]++;
    end
  endtask

  initial begin
    foreach (kind_count[kind]) kind_count[kind] = 0;
    foreach (latency_hangs[latency_index]) begin
      latency_hangs[latency_index] = 0;
      latency_points[latency_index] = 0;
    end
    foreach (lane_failures[index]) lane_failures[index] = 0;
    foreach (hang_phases[group, length_index, phase_index]) begin
      hang_phases[group][length_index][phase_index] = 0;
      phase_points[group][length_index][phase_index] = 0;
    end

    // splits at the reset edge
    for (int length_index = 0; length_index < 3; length_index++)
      for (int phase_index = 0; phase_index < PHASE_COUNTS[length_index]; phase_index++)
        for (int core_index = 0; core_index < CORE_COUNTS[length_index]; core_index++)
          for (int offset = 1; offset <= 5; offset++)
            foreach (LATENCIES[latency_index])
              run_point(length_index, LENGTHS[length_index], phase_index,
                        0.25 + phase_index * CFG_PERIOD_NS / PHASE_COUNTS[length_index],
                        core_phase(core_index, CORE_COUNTS[length_index]), offset, LATENCIES[latency_index],
                        1'b0, 1'b0);

    // late splits, 40 ns only
    for (int align_new = 0; align_new < 2; align_new++)
      for (int phase_index = 0; phase_index < PHASE_COUNTS[0]; phase_index += 4)
        for (int offset = 0; offset <= 4; offset++)
          foreach (LATENCIES[latency_index])
            run_point(0, LENGTHS[0], phase_index, 0.25 + phase_index * CFG_PERIOD_NS / PHASE_COUNTS[0],
                      core_phase(0, 1), offset, LATENCIES[latency_index], 1'b1, align_new != 0);

    // SUMMARY
    $display("SWEEP %0d points of %0d lanes, %0d points with a failure", points, LANES, failed_points);
    foreach (class_points[name])
      $display("SWEEP split edge in %s: %0d points, %0d failed", name, class_points[name], class_failures[name]);
    $display("SWEEP release phases: the core reset lasts its length plus 0.25 ns plus 1 ns a phase (40 ns) or 2 ns a phase (60 and 100 ns)");
    for (int group = 0; group < 2; group++)
      for (int length_index = 0; length_index < 3; length_index++) begin
        string text;
        int hanging;
        text = "";
        hanging = 0;
        for (int phase_index = 0; phase_index < PHASE_COUNTS[length_index]; phase_index++) begin
          text = {text, $sformatf(" %0d/%0d", hang_phases[group][length_index][phase_index],
                                  phase_points[group][length_index][phase_index])};
          if (hang_phases[group][length_index][phase_index] != 0) hanging++;
        end
        if (group == 0)
          $display("SWEEP reset %0d ns, split in CFG_WAIT before done: %0d of %0d release phases hang, hanging points by phase:%s",
                   LENGTHS[length_index], hanging, PHASE_COUNTS[length_index], text);
        else
          $display("SWEEP reset %0d ns, split anywhere: %0d of %0d release phases hang, hanging points by phase:%s",
                   LENGTHS[length_index], hanging, PHASE_COUNTS[length_index], text);
      end
    foreach (LATENCIES[latency_index])
      $display("SWEEP split in CFG_WAIT before done, register file latency %0d: %0d of %0d points hang",
               LATENCIES[latency_index], latency_hangs[latency_index], latency_points[latency_index]);
    foreach (kind_count[kind])
      if (kind_count[kind] != 0) $display("SWEEP failures of kind %s: %0d", KIND_NAME[kind], kind_count[kind]);
    begin
      int failing;
      failing = 0;
      foreach (lane_failures[index]) if (lane_failures[index] != 0) failing++;
      $display("SWEEP %0d of %0d lanes failed at some point, of them %0d of the two that take nothing (lanes 0 and %0d)",
               failing, LANES, int'(lane_failures[0] != 0) + int'(lane_failures[NEW_LANE] != 0), NEW_LANE);
      foreach (lane_failures[index])
        if (lane_failures[index] != 0 && (index == 0 || index == NEW_LANE || failing <= 16))
          $display("SWEEP lane %0d (%s) failed %0d times", index, lane_text(index), lane_failures[index]);
    end

    $display("SWEEP latest ack of a read held across the reset: edge %0d after the first edge after the release, bound %0d",
             latest_ack, TEST_BOUND);

    // coverage
    if (!class_points.exists("CFG_WAIT") || !class_points.exists("CFG_WAIT done") ||
        !class_points.exists("late after OLD, CFG_ARM") || !class_points.exists("late after OLD, CFG_WAIT")) begin
      errors++;
      $display("BENCH ERROR the sweep missed a split in CFG_WAIT before done or at the edge that sees done, or a late one");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
