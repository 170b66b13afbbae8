// Gold sequence generator that seeds from a first pilot's symbol tag and steps two positions per pilot.
module chest_gold (
  input  logic       clk,
  input  logic       rst,
  input  logic       seed,          // the first pilot's tag and area are on the inputs
  input  logic [7:0] symbol,
  input  logic [7:0] area_id,
  input  logic       step,
  output logic [1:0] code,          // {c(2n+1), c(2n)} of the current pilot
  output logic       busy
);

  // The new state is visible three cycles after the edge that takes seed, so the caller delays its samples
  // by as much.
  localparam int JUMP = 1660;

  typedef logic [30:0][30:0] matrix_t;

  function automatic matrix_t multiply(matrix_t left, matrix_t right);
    matrix_t product;
    for (int row = 0; row < 31; row++) begin
      product[row] = '0;
      for (int column = 0; column < 31; column++) begin
        if (left[row][column]) begin
          product[row] = product[row] ^ right[column];
        end
      end
    end
    return product;
  endfunction

  // Row i holds the register bits that form position n + i after the jump.
  function automatic matrix_t jump_matrix(logic [30:0] taps, int steps);
    matrix_t single;
    matrix_t power;
    matrix_t result;
    for (int row = 0; row < 30; row++) begin
      single[row] = 31'(1) << (row + 1);
      result[row] = 31'(1) << row;
    end
    single[30] = taps;
    result[30] = 31'(1) << 30;
    power = single;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (steps[bit_index]) begin
        result = multiply(power, result);
      end
      power = multiply(power, power);
    end
    return result;
  endfunction

  function automatic logic [30:0] apply(matrix_t matrix, logic [30:0] state);
    logic [30:0] result;
    for (int row = 0; row < 31; row++) begin
      result[row] = ^(matrix[row] & state);
    end
    return result;
  endfunction

  localparam logic [30:0] X1_TAPS = 31'h0000_0009;
  localparam logic [30:0] X2_TAPS = 31'h0000_000F;
  localparam matrix_t X2_JUMP = jump_matrix(X2_TAPS, JUMP);
  localparam logic [30:0] X1_START = apply(jump_matrix(X1_TAPS, JUMP), 31'h0000_0001);

  // SEED FACTORS
  logic       factor_valid;
  logic [7:0] slot_factor;
  logic [8:0] area_factor;
  logic [7:0] area_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= seed;
    end
  end

  // 7 (ns + 1) + l + 1 = 8 ns - ns + l + 8
  always_ff @(posedge clk) begin
    slot_factor <= {symbol[7:3], 3'b000} - {3'b000, symbol[7:3]} + {5'b00000, symbol[2:0]} + 8'd8;
    area_factor <= {area_id, 1'b1};
    area_low <= area_id;
  end

  // PRODUCT IN CARRY-SAVE FORM
  logic [8:0][16:0] product_rows;
  logic [16:0]      product_sum;
  logic [16:0]      product_carry;

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      product_rows[row] = area_factor[row] ? (17'(slot_factor) << row) : '0;
    end
  end

  always_comb begin
    logic [5:0][16:0] first_level;
    logic [3:0][16:0] second_level;
    logic [2:0][16:0] third_level;
    for (int group = 0; group < 3; group++) begin
      first_level[2 * group] = product_rows[3 * group] ^ product_rows[3 * group + 1] ^ product_rows[3 * group + 2];
      first_level[2 * group + 1] = ((product_rows[3 * group] & product_rows[3 * group + 1])
                                    | (product_rows[3 * group] & product_rows[3 * group + 2])
                                    | (product_rows[3 * group + 1] & product_rows[3 * group + 2])) << 1;
    end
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
  logic [16:0] product_sum_q;
  logic [16:0] product_carry_q;
  logic [7:0]  area_low_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= factor_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    area_low_q <= area_low;
  end

  // C_INIT AND FIRST XOR LEVEL
  logic [30:0]      c_init;
  logic [30:0][3:0] partial;

  assign c_init = {5'b00000, product_sum_q + product_carry_q, 1'b0, area_low_q};

  always_comb begin
    for (int row = 0; row < 31; row++) begin
      for (int group = 0; group < 4; group++) begin
        partial[row][group] = 1'b0;
        for (int column = 8 * group; column < 8 * group + 8 && column < 31; column++) begin
          partial[row][group] = partial[row][group] ^ (X2_JUMP[row][column] & c_init[column]);
        end
      end
    end
  end

  logic             partial_valid;
  logic [30:0][3:0] partial_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // SEQUENCE STATE
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x2_seed;

  always_comb begin
    for (int row = 0; row < 31; row++) begin
      x2_seed[row] = ^partial_q[row];
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      x1 <= X1_START;
      x2 <= x2_seed;
    end else if (step) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  assign code = x1[1:0] ^ x2[1:0];
  assign busy = factor_valid | product_valid | partial_valid;

endmodule
