// Doppler estimator that correlates with the predecessor at the given lag and searches the class thresholds.
module chest_doppler #(
  parameter int CHAINS = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           start,
  input  logic [1:0]                     lag,
  input  logic [1:0]                     hist_slot,
  input  logic [14:0][15:0]              th_lag1,
  input  logic [14:0][15:0]              th_lag2,
  input  logic [14:0][15:0]              th_lag3,
  input  logic [3:0]                     default_class,
  input  logic                           class_clear,
  input  logic [CHAINS-1:0][3:0][63:0]   xf_rdata,
  input  logic [CHAINS-1:0][1:0][127:0]  hist_rdata,
  output logic                           busy,
  output logic                           done,
  output logic [3:0]                     class_out,
  output logic [3:0]                     dop_xf_ce,
  output logic [3:0]                     dop_xf_we,
  output logic [3:0][7:0]                dop_xf_addr,
  output logic [CHAINS-1:0][3:0][63:0]   dop_xf_wdata,
  output logic [1:0]                     dop_hist_ce,
  output logic [1:0]                     dop_hist_we,
  output logic [1:0][7:0]                dop_hist_addr,
  output logic [CHAINS-1:0][1:0][127:0]  dop_hist_wdata
);

  localparam int PILOTS          = 600;
  localparam int TERMS           = 2 * CHAINS;
  localparam int ACCUMULATE      = 7;                          // pilot m's products are added at m + 7
  localparam int SEARCH_START    = ACCUMULATE + PILOTS;        // threshold i enters the multiplier here + i
  localparam int COMPARE_START   = SEARCH_START + 4;
  localparam int THRESHOLDS      = 15;
  localparam int LAST_CYCLE      = COMPARE_START + THRESHOLDS;
  localparam int SUM_WIDTH       = 44;

  // CLOCK GATE
  logic gated_clk;

  chest_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy || start || done || rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // PASS COUNTER AND CONTEXT
  logic [9:0] cycle;
  logic [1:0] lag_q;
  logic [8:0] slot_base_q;
  logic       finish;
  logic [1:0] source_slot;

  // (hist_slot - lag) mod 3
  always_comb begin
    case ({hist_slot, lag})
      4'b00_01: source_slot = 2'd2;
      4'b00_10: source_slot = 2'd1;
      4'b01_10: source_slot = 2'd2;
      4'b01_01: source_slot = 2'd0;
      4'b10_01: source_slot = 2'd1;
      4'b10_10: source_slot = 2'd0;
      default: source_slot = hist_slot;
    endcase
  end

  assign finish = busy && (lag_q == 2'd0 || cycle == 10'(LAST_CYCLE));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycle <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      cycle <= '0;
    end else begin
      busy <= busy && !finish;
      done <= finish;
      cycle <= busy ? cycle + 10'd1 : cycle;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start && !busy) begin
      lag_q <= lag;
      case (source_slot)
        2'd0: slot_base_q <= 9'd0;
        2'd1: slot_base_q <= 9'd150;
        default: slot_base_q <= 9'd300;
      endcase
    end
  end

  // READS OF H_T AND H_T-L
  logic        read_now;
  logic [8:0]  position_word;
  logic [8:0]  history_word;
  logic        read_q;
  logic        xf_bank_q;
  logic [7:0]  xf_addr_q;
  logic        hist_bank_q;
  logic [7:0]  hist_addr_q;
  logic [2:0][3:0] select_q;   // {half, xf bank, lane} per cycle of read latency

  assign read_now = busy && lag_q != 2'd0 && cycle < 10'(PILOTS);
  assign position_word = cycle[8:0];
  assign history_word = slot_base_q + {1'b0, cycle[9:2]};

  always_ff @(posedge gated_clk) begin
    if (rst || !read_now) begin
      read_q <= 1'b0;
      xf_bank_q <= 1'b0;
      xf_addr_q <= '0;
      hist_bank_q <= 1'b0;
      hist_addr_q <= '0;
    end else begin
      read_q <= 1'b1;
      xf_bank_q <= position_word[0] ^ position_word[8];
      xf_addr_q <= position_word[8:1];
      hist_bank_q <= history_word[8];
      hist_addr_q <= history_word[7:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    select_q <= {select_q[1:0], {cycle[9], position_word[0] ^ position_word[8], cycle[1:0]}};
  end

  logic hist_bank_d1;
  logic hist_bank_d2;

  always_ff @(posedge gated_clk) begin
    hist_bank_d1 <= hist_bank_q;
    hist_bank_d2 <= hist_bank_d1;
  end

  always_comb begin
    dop_xf_ce = '0;
    dop_xf_addr = '0;
    dop_xf_ce[{1'b1, xf_bank_q}] = read_q;
    dop_xf_addr[{1'b1, xf_bank_q}] = xf_addr_q;
    dop_hist_ce = '0;
    dop_hist_addr = '0;
    dop_hist_ce[hist_bank_q] = read_q;
    dop_hist_addr[hist_bank_q] = hist_addr_q;
  end

  assign dop_xf_we = '0;
  assign dop_xf_wdata = '0;
  assign dop_hist_we = '0;
  assign dop_hist_wdata = '0;

  // PRODUCTS
  logic [TERMS-1:0][15:0] current;
  logic [TERMS-1:0][15:0] previous;
  logic [33:0]            correlation_term;
  logic [33:0]            power_term;

  always_comb begin
    logic [3:0]   select;
    logic [63:0]  word;
    logic [127:0] history;
    logic [31:0]  sample;
    logic [31:0]  past;
    select = select_q[2];
    for (int chain = 0; chain < CHAINS; chain++) begin
      word = xf_rdata[chain][{1'b1, select[2]}];
      sample = select[3] ? word[63:32] : word[31:0];
      history = hist_rdata[chain][hist_bank_d2];
      past = history[32 * select[1:0] +: 32];
      current[2 * chain] = sample[15:0];
      current[2 * chain + 1] = sample[31:16];
      previous[2 * chain] = past[15:0];
      previous[2 * chain + 1] = past[31:16];
    end
  end

  chest_front_dot #(
    .TERMS  (TERMS),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH  (34)
  ) u_correlation (
    .clk(gated_clk),
    .a  (current),
    .b  (previous),
    .sum(correlation_term)
  );

  chest_front_dot #(
    .TERMS  (TERMS),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH  (34)
  ) u_power (
    .clk(gated_clk),
    .a  (current),
    .b  (current),
    .sum(power_term)
  );

  // ACCUMULATION
  logic [SUM_WIDTH-1:0] correlation;
  logic [SUM_WIDTH-1:0] power;
  logic                 accumulate_now;

  assign accumulate_now = busy && cycle >= 10'(ACCUMULATE) && cycle < 10'(ACCUMULATE + PILOTS);

  always_ff @(posedge gated_clk) begin
    if (start && !busy) begin
      correlation <= '0;
      power <= '0;
    end else if (accumulate_now) begin
      correlation <= correlation + {{(SUM_WIDTH - 34){correlation_term[33]}}, correlation_term};
      power <= power + {{(SUM_WIDTH - 34){1'b0}}, power_term};
    end
  end

  // CLASS SEARCH
  // One threshold a cycle is tested with (C >> 16) * 2^15 < TH_i * (P >> 16), and the class counts the hits.
  logic [3:0]         search_index;
  logic [3:0]         compare_index;
  logic [15:0]        threshold;
  logic [45:0]        threshold_product;
  logic [45:0]        scaled_correlation;
  logic [3:0]         class_count;
  logic               compare_now;

  assign search_index = 4'(cycle - 10'(SEARCH_START));
  assign compare_index = 4'(cycle - 10'(COMPARE_START));
  assign compare_now = busy && cycle >= 10'(COMPARE_START) && compare_index < 4'(THRESHOLDS);

  always_comb begin
    logic [14:0][15:0] thresholds;
    case (lag_q)
      2'd1: thresholds = th_lag1;
      2'd2: thresholds = th_lag2;
      default: thresholds = th_lag3;
    endcase
    threshold = '0;
    for (int index = 0; index < THRESHOLDS; index++) begin
      if (search_index == 4'(index)) begin
        threshold = thresholds[index];
      end
    end
  end

  chest_front_dot #(
    .TERMS  (1),
    .A_WIDTH(28),
    .B_WIDTH(18),
    .WIDTH  (46)
  ) u_threshold (
    .clk(gated_clk),
    .a  (power[43:16]),
    .b  ({2'b00, threshold}),
    .sum(threshold_product)
  );

  assign scaled_correlation = {{3{correlation[SUM_WIDTH-1]}}, correlation[SUM_WIDTH-1:16], 15'd0};

  always_ff @(posedge gated_clk) begin
    if (start && !busy) begin
      class_count <= '0;
    end else if (compare_now && ($signed(scaled_correlation) < $signed(threshold_product))) begin
      class_count <= class_count + 4'd1;
    end
  end

  // CLASS HISTORY
  logic [3:0] class_last;
  logic       class_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_last <= '0;
      class_valid <= 1'b0;
    end else begin
      if (finish) begin
        if (lag_q != 2'd0) begin
          class_last <= class_count;
        end else if (!class_valid) begin
          class_last <= default_class;
        end
      end
      if (class_clear) begin
        class_valid <= 1'b0;
      end else if (finish && lag_q != 2'd0) begin
        class_valid <= 1'b1;
      end
    end
  end

  assign class_out = class_last;

endmodule
