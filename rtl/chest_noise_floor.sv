// Noise-floor recursion along the delay axis and the keep decision for each tap.
module chest_noise_floor (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        x_valid,
  input  logic [20:0] x,
  input  logic [2:0]  s,
  input  logic [7:0]  thresh,
  output logic        keep_valid,
  output logic        keep,
  output logic [27:0] level
);

  // INPUT REGISTER
  logic        x_valid_q;
  logic [20:0] x_q;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      x_valid_q <= 1'b0;
    end else begin
      x_valid_q <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_q <= x;
  end

  // RECURSION
  // N + x - (N >> s) is one carry-save step and one adder. The +1 of the negation sits in the carry's free bit.
  logic [27:0] floor_q;
  logic [23:0] floor_shifted;
  logic [27:0] subtrahend;
  logic [27:0] save_sum;
  logic [27:0] save_carry;
  logic [27:0] x_wide;

  always_comb begin
    case (s[1:0])
      2'd0: floor_shifted = floor_q[27:4];
      2'd1: floor_shifted = {1'b0, floor_q[27:5]};
      2'd2: floor_shifted = {2'b00, floor_q[27:6]};
      default: floor_shifted = {3'b000, floor_q[27:7]};
    endcase
  end

  assign x_wide = {7'd0, x_q};
  assign subtrahend = ~{4'd0, floor_shifted};
  assign save_sum = floor_q ^ x_wide ^ subtrahend;
  assign save_carry = {(floor_q[26:0] & x_wide[26:0]) | (floor_q[26:0] & subtrahend[26:0]) | (x_wide[26:0] & subtrahend[26:0]), 1'b1};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      floor_q <= '0;
    end else if (x_valid_q) begin
      floor_q <= save_sum + save_carry;
    end
  end

  assign level = floor_q;

  // THRESHOLD PRODUCT
  // T * (N(d-1) >> s) leaves the loop and is formed over two cycles while x waits alongside.
  logic        compare_valid;
  logic [23:0] shifted_q;
  logic [20:0] compare_x;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= x_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    shifted_q <= floor_shifted;
    compare_x <= x_q;
  end

  logic [7:0][31:0] rows;
  logic [31:0]      product_sum;
  logic [31:0]      product_carry;

  always_comb begin
    logic [5:0][31:0] first_level;
    logic [3:0][31:0] second_level;
    logic [2:0][31:0] third_level;
    for (int row = 0; row < 8; row++) begin
      rows[row] = thresh[row] ? (32'(shifted_q) << row) : 32'd0;
    end
    for (int group = 0; group < 2; group++) begin
      first_level[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      first_level[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                                    | (rows[3 * group] & rows[3 * group + 2])
                                    | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
    end
    first_level[4] = rows[6];
    first_level[5] = rows[7];
    for (int group = 0; group < 2; group++) begin
      second_level[2 * group] = first_level[3 * group] ^ first_level[3 * group + 1] ^ first_level[3 * group + 2];
      second_level[2 * group + 1] = ((first_level[3 * group] & first_level[3 * group + 1])
                                     | (first_level[3 * group] & first_level[3 * group + 2])
                                     | (first_level[3 * group + 1] & first_level[3 * group + 2])) << 1;
    end
    third_level[0] = second_level[0] ^ second_level[1] ^ second_level[2];
    third_level[1] = ((second_level[0] & second_level[1])
                      | (second_level[0] & second_level[2])
                      | (second_level[1] & second_level[2])) << 1;
    third_level[2] = second_level[3];
    product_sum = third_level[0] ^ third_level[1] ^ third_level[2];
    product_carry = ((third_level[0] & third_level[1])
                     | (third_level[0] & third_level[2])
                     | (third_level[1] & third_level[2])) << 1;
  end

  logic        product_valid;
  logic [31:0] product_sum_q;
  logic [31:0] product_carry_q;
  logic [20:0] product_x;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_x <= compare_x;
  end

  // KEEP DECISION
  // 16 x > S + C exactly when 16 x + ~S + ~C + 1 is not negative. The +1 fills the carry's free bit.
  logic [34:0] scaled_x;
  logic [34:0] inverted_sum;
  logic [34:0] inverted_carry;
  logic [34:0] decision_sum;
  logic [34:0] decision_carry;
  logic [34:0] margin;

  assign scaled_x = {10'd0, product_x, 4'd0};
  assign inverted_sum = ~{3'd0, product_sum_q};
  assign inverted_carry = ~{3'd0, product_carry_q};
  assign decision_sum = scaled_x ^ inverted_sum ^ inverted_carry;
  assign decision_carry = {(scaled_x[33:0] & inverted_sum[33:0]) | (scaled_x[33:0] & inverted_carry[33:0])
                           | (inverted_sum[33:0] & inverted_carry[33:0]), 1'b1};
  assign margin = decision_sum + decision_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_valid <= 1'b0;
      keep <= 1'b0;
    end else begin
      keep_valid <= product_valid;
      keep <= !margin[34];
    end
  end

endmodule
