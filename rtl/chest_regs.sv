// Register file of the core domain with staged and active settings and memory windows.
module chest_regs
  import chest_pkg::*;
#(
  parameter int CHAINS = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // register access
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_done,
  output logic [31:0]        reg_rdata,

  // sequencer
  input  logic               window_busy,
  output logic               ctrl_restart,
  input  logic               status_tag_error,
  input  logic [4:0]         status_restart,
  input  logic               status_busy,
  input  logic [1:0]         state_depth,
  input  logic [3:0]         state_class_last,
  input  logic               state_class_valid,
  input  logic [15:0]        state_symbols_done,

  // active settings
  output logic [7:0]         area_id,
  output logic [2:0]         alpha,
  output logic [2:0]         s,
  output logic [3:0]         xshift,
  output logic [7:0]         thresh,
  output logic [3:0]         default_class,
  output logic [23:0]        gap_limit,
  output logic [14:0][15:0]  th_lag1,
  output logic [14:0][15:0]  th_lag2,
  output logic [14:0][15:0]  th_lag3,

  // weight memory window
  input  logic               wien_dp_ce,
  output logic               regs_wien_ce,
  output logic               regs_wien_we,
  output logic [7:0]         regs_wien_addr,
  output logic [63:0]        regs_wien_wdata,
  input  logic [63:0]        wien_rdata,

  // profile memory window
  input  logic               prof_dp_ce,
  output logic               regs_prof_ce,
  output logic               regs_prof_we,
  output logic [7:0]         regs_prof_addr,
  output logic [127:0]       regs_prof_wdata,
  input  logic [127:0]       prof_rdata
);

  // ADDRESS DECODE
  logic       hit_id, hit_ctrl, hit_status, hit_state, hit_area, hit_denoise, hit_doppler;
  logic       hit_gap, hit_commit, hit_wien_addr, hit_wien_lo, hit_wien_hi, hit_prof_addr, hit_prof_data;
  logic [2:0] hit_th;
  logic [2:0] th_index;

  assign hit_id         = reg_addr == ADDR_ID;
  assign hit_ctrl       = reg_addr == ADDR_CTRL;
  assign hit_status     = reg_addr == ADDR_STATUS;
  assign hit_state      = reg_addr == ADDR_STATE;
  assign hit_area       = reg_addr == ADDR_AREA_ID;
  assign hit_denoise    = reg_addr == ADDR_DENOISE;
  assign hit_doppler    = reg_addr == ADDR_DOPPLER;
  assign hit_gap        = reg_addr == ADDR_GAP_LIMIT;
  assign hit_commit     = reg_addr == ADDR_COMMIT;
  assign hit_wien_addr  = reg_addr == ADDR_WIEN_ADDR;
  assign hit_wien_lo    = reg_addr == ADDR_WIEN_LO;
  assign hit_wien_hi    = reg_addr == ADDR_WIEN_HI;
  assign hit_prof_addr  = reg_addr == ADDR_PROF_ADDR;
  assign hit_prof_data  = reg_addr == ADDR_PROF_DATA;
  assign hit_th[0]      = reg_addr[15:5] == ADDR_TH_LAG1[15:5] && reg_addr[1:0] == 2'b00;
  assign hit_th[1]      = reg_addr[15:5] == ADDR_TH_LAG2[15:5] && reg_addr[1:0] == 2'b00;
  assign hit_th[2]      = reg_addr[15:5] == ADDR_TH_LAG3[15:5] && reg_addr[1:0] == 2'b00;
  assign th_index       = reg_addr[4:2];

  logic wien_read_hit, wien_write_hit, prof_read_hit, register_write;

  assign wien_read_hit  = !reg_write && (hit_wien_lo || hit_wien_hi);
  assign wien_write_hit = reg_write && hit_wien_hi;
  assign prof_read_hit  = !reg_write && hit_prof_data;
  assign register_write = reg_req && reg_write;

  // STAGED SETTINGS
  // Every staged word and the active set have a clock gate of their own, so the flops need
  // no load multiplexers. Word 0 is AREA_ID, 1 DENOISE, 2 DOPPLER, 3 GAP_LIMIT, then the
  // threshold words of the three lags.
  localparam int STAGED_WORDS = 4 + 3 * 8;

  logic [STAGED_WORDS-1:0] staged_hit;
  logic [STAGED_WORDS-1:0] staged_clk;

  assign staged_hit[0] = hit_area;
  assign staged_hit[1] = hit_denoise;
  assign staged_hit[2] = hit_doppler;
  assign staged_hit[3] = hit_gap;
  for (genvar lag = 0; lag < 3; lag++) begin : gen_th_hit
    for (genvar i = 0; i < 8; i++) begin : gen_word
      assign staged_hit[4 + 8 * lag + i] = hit_th[lag] && th_index == 3'(i);
    end
  end

  for (genvar w = 0; w < STAGED_WORDS; w++) begin : gen_staged_gate
    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (register_write && staged_hit[w])),
      .test_enable (scan_en),
      .gated_clk   (staged_clk[w])
    );
  end

  logic [7:0]             staged_area;
  logic [2:0]             staged_alpha;
  logic [1:0]             staged_s;          // S - 4
  logic [3:0]             staged_xshift;
  logic [7:0]             staged_thresh;
  logic [3:0]             staged_class;
  logic [23:0]            staged_gap;
  wire  [2:0][14:0][15:0] staged_th;

  always_ff @(posedge staged_clk[0]) begin
    staged_area <= rst ? 8'd0 : reg_wdata[7:0];
  end

  always_ff @(posedge staged_clk[1]) begin
    staged_alpha  <= rst ? ALPHA_RESET         : reg_wdata[2:0];
    staged_s      <= rst ? 2'(S_RESET - 3'd4)  : reg_wdata[5:4];
    staged_xshift <= rst ? XSHIFT_RESET        : reg_wdata[11:8];
    staged_thresh <= rst ? THRESH_RESET        : reg_wdata[23:16];
  end

  always_ff @(posedge staged_clk[2]) begin
    staged_class <= rst ? 4'd0 : reg_wdata[3:0];
  end

  always_ff @(posedge staged_clk[3]) begin
    staged_gap <= rst ? GAP_LIMIT_RESET : reg_wdata[23:0];
  end

  for (genvar lag = 0; lag < 3; lag++) begin : gen_th_lag
    for (genvar i = 0; i < 8; i++) begin : gen_word
      logic [15:0] low;

      always_ff @(posedge staged_clk[4 + 8 * lag + i]) begin
        low <= rst ? threshold_reset(2 * i) : reg_wdata[15:0];
      end

      assign staged_th[lag][2 * i] = low;

      if (i < 7) begin : gen_high
        logic [15:0] high;

        always_ff @(posedge staged_clk[4 + 8 * lag + i]) begin
          high <= rst ? threshold_reset(2 * i + 1) : reg_wdata[31:16];
        end

        assign staged_th[lag][2 * i + 1] = high;
      end
    end
  end

  // ACTIVE SETTINGS
  logic                   commit_pending, commit_apply, active_clk;
  logic [1:0]             active_s;
  logic [2:0][14:0][15:0] active_th;

  assign commit_apply = commit_pending && !window_busy;

  chest_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst || commit_apply),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // The active set has no reset term of its own. It copies the staged set on every reset
  // cycle, and the staged set holds its reset values from the first one, so two cycles of
  // reset restore both. The copy takes the staged values from before a write in the same cycle.
  always_ff @(posedge active_clk) begin
    area_id       <= staged_area;
    alpha         <= staged_alpha;
    active_s      <= staged_s;
    xshift        <= staged_xshift;
    thresh        <= staged_thresh;
    default_class <= staged_class;
    gap_limit     <= staged_gap;
    active_th     <= staged_th;
  end

  assign s       = {1'b1, active_s};
  assign th_lag1 = active_th[0];
  assign th_lag2 = active_th[1];
  assign th_lag3 = active_th[2];

  // COMMIT AND RESTART
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      ctrl_restart   <= 1'b0;
    end else begin
      ctrl_restart <= register_write && hit_ctrl && reg_wdata[0];
      if (register_write && hit_commit && reg_wdata[0]) commit_pending <= 1'b1;
      else if (commit_apply)                            commit_pending <= 1'b0;
    end
  end

  // STATUS
  logic [5:0] status_sticky;
  logic [5:0] status_set;

  assign status_set = {status_restart, status_tag_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sticky <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (status_set[i])                                           status_sticky[i] <= 1'b1;
        else if (register_write && hit_status && reg_wdata[i])       status_sticky[i] <= 1'b0;
      end
    end
  end

  // MEMORY WINDOWS
  logic [7:0]  wien_addr;
  logic [31:0] wien_holding;
  logic [9:0]  prof_addr;

  typedef enum logic [2:0] {
    ACC_IDLE,
    ACC_WAIT_WIEN,
    ACC_WAIT_PROF,
    ACC_READ_1,
    ACC_READ_2
  } access_state_t;

  access_state_t access_state;
  logic          access_write;   // pending memory access is the weight write
  logic          access_high;    // weight read returns the high half
  logic          access_prof;    // read data come from the profile memory
  logic          wien_issue, prof_issue;

  // Memory requests go out in a cycle where the datapath leaves the macro free.
  assign wien_issue = access_state == ACC_WAIT_WIEN && !wien_dp_ce;
  assign prof_issue = access_state == ACC_WAIT_PROF && !prof_dp_ce;

  assign regs_wien_ce    = wien_issue;
  assign regs_wien_we    = wien_issue && access_write;
  assign regs_wien_addr  = wien_issue ? wien_addr : '0;
  assign regs_wien_wdata = (wien_issue && access_write) ? {reg_wdata, wien_holding} : '0;

  assign regs_prof_ce    = prof_issue;
  assign regs_prof_we    = 1'b0;
  assign regs_prof_addr  = prof_issue ? prof_addr[9:2] : '0;
  assign regs_prof_wdata = '0;

  // READ MUX
  logic [31:0]       register_rdata;
  logic [15:0][15:0] threshold_word;   // word 15 is a zero pad

  // The table is padded to 16 words so that no index passes its end, which the equivalence proof would
  // otherwise have to take as x. The pad word is never returned.
  assign threshold_word = {16'd0, (hit_th[0] ? staged_th[0] : '0)
                                | (hit_th[1] ? staged_th[1] : '0)
                                | (hit_th[2] ? staged_th[2] : '0)};

  always_comb begin
    register_rdata = '0;
    if (hit_id)        register_rdata = ID_BASE | 32'(CHAINS);
    if (hit_status)    register_rdata = {23'd0, status_busy, 2'd0, status_sticky};
    if (hit_state)     register_rdata = {state_symbols_done, 7'd0, state_class_valid, state_class_last, 2'd0, state_depth};
    if (hit_area)      register_rdata = {24'd0, staged_area};
    if (hit_denoise)   register_rdata = {8'd0, staged_thresh, 4'd0, staged_xshift, 1'b0, 1'b1, staged_s, 1'b0, staged_alpha};
    if (hit_doppler)   register_rdata = {28'd0, staged_class};
    if (hit_gap)       register_rdata = {8'd0, staged_gap};
    if (hit_wien_addr) register_rdata = {24'd0, wien_addr};
    if (hit_prof_addr) register_rdata = {22'd0, prof_addr};
    if (|hit_th) begin
      register_rdata[15:0] = threshold_word[{th_index, 1'b0}];
      if (th_index != 3'd7) register_rdata[31:16] = threshold_word[{th_index, 1'b1}];
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACC_IDLE;
      access_write <= 1'b0;
      access_high  <= 1'b0;
      access_prof  <= 1'b0;
      reg_done     <= 1'b0;
      reg_rdata    <= '0;
      wien_addr    <= '0;
      wien_holding <= '0;
      prof_addr    <= '0;
    end else begin
      reg_done <= 1'b0;
      case (access_state)
        ACC_IDLE: begin
          if (reg_req) begin
            access_write <= wien_write_hit;
            access_high  <= hit_wien_hi;
            access_prof  <= prof_read_hit;
            if (wien_read_hit || wien_write_hit) begin
              access_state <= ACC_WAIT_WIEN;
            end else if (prof_read_hit) begin
              access_state <= ACC_WAIT_PROF;
            end else begin
              reg_rdata <= reg_write ? '0 : register_rdata;
              reg_done  <= 1'b1;
              if (reg_write && hit_wien_addr) wien_addr    <= reg_wdata[7:0];
              if (reg_write && hit_wien_lo)   wien_holding <= reg_wdata;
              if (reg_write && hit_prof_addr) prof_addr    <= reg_wdata[9:0];
            end
          end
        end

        ACC_WAIT_WIEN: begin
          if (wien_issue) begin
            if (access_write) begin
              wien_addr    <= wien_addr + 8'd1;
              reg_rdata    <= '0;
              reg_done     <= 1'b1;
              access_state <= ACC_IDLE;
            end else begin
              access_state <= ACC_READ_1;
            end
          end
        end

        ACC_WAIT_PROF: begin
          if (prof_issue) access_state <= ACC_READ_1;
        end

        ACC_READ_1: access_state <= ACC_READ_2;

        ACC_READ_2: begin
          if (access_prof)      reg_rdata <= prof_rdata[32*prof_addr[1:0] +: 32];
          else if (access_high) reg_rdata <= wien_rdata[63:32];
          else                  reg_rdata <= wien_rdata[31:0];
          reg_done     <= 1'b1;
          access_state <= ACC_IDLE;
        end

        default: access_state <= ACC_IDLE;
      endcase
    end
  end

endmodule
