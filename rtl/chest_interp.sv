// Per-chain pilot buffers and four-tap Wiener interpolator datapath of the output pass.
module chest_interp (
  input  logic                  clk,
  input  logic [1:0][63:0]      xf_rdata,       // pair B of this chain, bank 2 at index 0
  input  logic [1:0][127:0]     hist_rdata,
  input  logic                  current_push,
  input  logic                  current_bank,
  input  logic                  current_high,
  input  logic [1:0]            current_write_pointer,
  input  logic                  hold_capture,
  input  logic [1:0]            hold_lane,
  input  logic [3:1]            history_push,   // one-hot, tap j = 1..3
  input  logic                  history_bank,
  input  logic                  history_slot,
  input  logic [1:0]            current_read_pointer,
  input  logic [3:1][2:0]       history_read_pointer,
  input  logic [3:0]            tap_enable,
  input  logic [3:0]            tap_mid,
  input  logic [3:0][7:0][2:0]  booth,          // radix-4 digits {negative, two, one} of each weight
  output logic [31:0]           sample,         // {Q, I}, valid with the last stage
  output logic [127:0]          hold_word
);

  // PILOT BUFFERS

  logic [3:0][31:0]             current_buffer;
  logic [3:1][1:0][127:0]       history_buffer;
  logic [2:0][31:0]             assembly;
  logic [63:0]                  current_word;
  logic [31:0]                  current_pilot;

  assign current_word = xf_rdata[current_bank];
  assign current_pilot = current_high ? current_word[63:32] : current_word[31:0];

  // H_t stream
  always_ff @(posedge clk) begin
    if (current_push) begin
      current_buffer[current_write_pointer] <= current_pilot;
    end
  end

  // history word assembly of H_t
  always_ff @(posedge clk) begin
    if (hold_capture && hold_lane != 2'd3) begin
      assembly[hold_lane] <= current_pilot;
    end
    if (hold_capture && hold_lane == 2'd3) begin
      hold_word <= {current_pilot, assembly[2], assembly[1], assembly[0]};
    end
  end

  // older symbols
  always_ff @(posedge clk) begin
    for (int j = 1; j <= 3; j++) begin
      if (history_push[j]) begin
        history_buffer[j][history_slot] <= hist_rdata[history_bank];
      end
    end
  end

  // G STAGE: DIRECT PILOT OR MIDPOINT

  logic [3:0][31:0]             left_pilot;
  logic [3:0][31:0]             right_pilot;
  logic [3:0][1:0][15:0]        operand;

  always_comb begin
    left_pilot[0] = current_buffer[current_read_pointer];
    right_pilot[0] = current_buffer[current_read_pointer + 2'd1];
    for (int j = 1; j <= 3; j++) begin
      logic [2:0] next_pointer;
      next_pointer = history_read_pointer[j] + 3'd1;
      left_pilot[j] = history_buffer[j][history_read_pointer[j][2]][32*history_read_pointer[j][1:0] +: 32];
      right_pilot[j] = history_buffer[j][next_pointer[2]][32*next_pointer[1:0] +: 32];
    end
  end

  // Taps beyond the depth are forced to zero here, whatever the buffers hold.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 2; c++) begin
        logic [15:0] left;
        logic [15:0] right;
        logic [16:0] pair_sum;
        left = tap_enable[j] ? left_pilot[j][16*c +: 16] : 16'd0;
        right = (tap_enable[j] && tap_mid[j]) ? right_pilot[j][16*c +: 16] : 16'd0;
        pair_sum = {left[15], left} + {right[15], right} + 17'd1;
        operand[j][c] <= tap_mid[j] ? pair_sum[16:1] : left;
      end
    end
  end

  // PRODUCT STAGE: BOOTH ROWS OF EACH TAP IN CARRY-SAVE FORM

  // One level of 3:2 compression, modulo 2^34.
  function automatic logic [1:0][33:0] compress(input logic [33:0] first, input logic [33:0] second, input logic [33:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Nine rows to two in four levels.
  function automatic logic [1:0][33:0] reduce_nine(input logic [8:0][33:0] rows);
    logic [1:0][33:0] level_a;
    logic [1:0][33:0] level_b;
    logic [1:0][33:0] level_c;
    logic [1:0][33:0] level_d;
    logic [1:0][33:0] level_e;
    logic [1:0][33:0] level_f;
    logic [1:0][33:0] level_g;
    level_a = compress(rows[0], rows[1], rows[2]);
    level_b = compress(rows[3], rows[4], rows[5]);
    level_c = compress(rows[6], rows[7], rows[8]);
    level_d = compress(level_a[0], level_a[1], level_b[0]);
    level_e = compress(level_b[1], level_c[0], level_c[1]);
    level_f = compress(level_d[0], level_d[1], level_e[0]);
    level_g = compress(level_f[0], level_f[1], level_e[1]);
    reduce_nine = level_g;
  endfunction

  // Each row is an 18-bit signed multiple with its sign bit inverted; the matching
  // -2^17 per row is part of the constant added in the next stage.
  function automatic logic [1:0][33:0] booth_product(input logic [15:0] multiplicand, input logic [7:0][2:0] digits);
    logic [8:0][33:0] rows;
    logic [17:0] magnitude;
    logic [17:0] selected;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      if (digits[i][0]) begin
        magnitude = {{2{multiplicand[15]}}, multiplicand};
      end
      else if (digits[i][1]) begin
        magnitude = {multiplicand[15], multiplicand, 1'b0};
      end
      else begin
        magnitude = 18'd0;
      end
      selected = magnitude ^ {18{digits[i][2]}};
      rows[i] = 34'({~selected[17], selected[16:0]}) << (2 * i);
      rows[8][2*i] = digits[i][2];
    end
    booth_product = reduce_nine(rows);
  endfunction

  logic [3:0][1:0][1:0][33:0]   product;   // tap, component, sum and carry

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 2; c++) begin
        product[j][c] <= booth_product(operand[j][c], booth[j]);
      end
    end
  end

  // TAP SUM IN CARRY-SAVE FORM

  // 2^13 for the rounding, less 2^17 * (4^8 - 1) / 3 for each of the four products.
  localparam logic [33:0] OFFSET = 34'd5726806016;

  logic [1:0][1:0][33:0]        tap_sum;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      tap_sum[c] <= reduce_nine({OFFSET,
                                 product[3][c][1], product[3][c][0],
                                 product[2][c][1], product[2][c][0],
                                 product[1][c][1], product[1][c][0],
                                 product[0][c][1], product[0][c][0]});
    end
  end

  // TOTAL

  logic [1:0][33:0]             total;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      total[c] <= tap_sum[c][0] + tap_sum[c][1];
    end
  end

  // SATURATION

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (total[c][33] && total[c][32:29] != 4'b1111) begin
        sample[16*c +: 16] = 16'h8000;
      end
      else if (!total[c][33] && total[c][32:29] != 4'b0000) begin
        sample[16*c +: 16] = 16'h7fff;
      end
      else begin
        sample[16*c +: 16] = total[c][29:14];
      end
    end
  end

endmodule
