// Radix-2 butterfly with Booth-coded twiddle products, three register stages deep.
module chest_butterfly (
  input  logic            clk,
  input  logic            inverse,            // rounding shift 15 when set, else 14; static while busy
  input  logic [31:0]     even_sample,        // a as {Q, I}
  input  logic [31:0]     odd_sample,         // b as {Q, I}
  input  logic [7:0][2:0] real_digits,        // Booth digits {two, one, negative} of the twiddle's real part
  input  logic [7:0][2:0] imag_digits,        // same for the imaginary part
  input  logic [7:0][2:0] minus_imag_digits,  // same for the negated imaginary part
  output logic [31:0]     sum_sample,         // a + b * W
  output logic [31:0]     difference_sample   // a - b * W
);

  // Rows are summed modulo 2^32, which holds every exact result. Each Booth row carries its sign
  // as an inverted top bit plus a constant, and the constants of all 16 rows add up to ROW_OFFSET.
  // A constant row brings the tree to b * W + rounding - 2^29, so that a + b * W needs only a's bits
  // with an inverted sign (a * 2^14 + 2^29) and no constant of its own.
  localparam logic [31:0] ROW_OFFSET = 32'hAAAA_0000;
  localparam logic [31:0] SIGN_OFFSET = 32'h2000_0000;

  // BOOTH PARTIAL PRODUCTS
  function automatic logic [7:0][31:0] booth_rows(input logic [15:0] multiplicand, input logic [7:0][2:0] digits);
    logic [7:0][31:0] rows;
    logic [16:0] selected;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      selected = ({17{digits[i][1]}} & {multiplicand[15], multiplicand}) | ({17{digits[i][2]}} & {multiplicand, 1'b0});
      selected = selected ^ {17{digits[i][0]}};
      rows[i] = {15'd0, ~selected[16], selected[15:0]} << (2 * i);
      // The previous row's two's complement increment sits in the free column below this row.
      if (i > 0) begin
        rows[i][2 * i - 2] = digits[i - 1][0];
      end
    end
    return rows;
  endfunction

  // Rows of bI * first + bQ * second, interleaved by weight, then both top increments and the constant.
  function automatic logic [17:0][31:0] product_rows(input logic [31:0] sample, input logic [7:0][2:0] first, input logic [7:0][2:0] second, input logic [31:0] constant);
    logic [7:0][31:0] first_rows;
    logic [7:0][31:0] second_rows;
    logic [17:0][31:0] rows;
    first_rows = booth_rows(sample[15:0], first);
    second_rows = booth_rows(sample[31:16], second);
    for (int i = 0; i < 8; i++) begin
      rows[2 * i] = first_rows[i];
      rows[2 * i + 1] = second_rows[i];
    end
    rows[16] = '0;
    rows[16][15] = first[7][0] & second[7][0];
    rows[16][14] = first[7][0] ^ second[7][0];
    rows[17] = constant;
    return rows;
  endfunction

  // CARRY-SAVE COMPRESSION
  function automatic logic [1:0][31:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    logic [1:0][31:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  function automatic logic [5:0][31:0] reduce_to_six(input logic [17:0][31:0] rows);
    logic [11:0][31:0] level_one;
    logic [7:0][31:0] level_two;
    logic [5:0][31:0] level_three;
    for (int g = 0; g < 6; g++) begin
      level_one[2 * g +: 2] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      level_two[2 * g +: 2] = compress(level_one[3 * g], level_one[3 * g + 1], level_one[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_three[2 * g +: 2] = compress(level_two[3 * g], level_two[3 * g + 1], level_two[3 * g + 2]);
    end
    level_three[5:4] = level_two[7:6];
    return level_three;
  endfunction

  function automatic logic [1:0][31:0] reduce_to_two(input logic [5:0][31:0] rows);
    logic [3:0][31:0] level_four;
    logic [2:0][31:0] level_five;
    level_four[1:0] = compress(rows[0], rows[1], rows[2]);
    level_four[3:2] = compress(rows[3], rows[4], rows[5]);
    level_five[1:0] = compress(level_four[0], level_four[1], level_four[2]);
    level_five[2] = level_four[3];
    return compress(level_five[0], level_five[1], level_five[2]);
  endfunction

  // REGISTER BITS THAT NEVER CHANGE
  // The trees are evaluated once more at elaboration on rows of {changing bits, fixed value}, so that
  // a fixed bit of a stage register is a constant wire rather than a register. The grouping must
  // match reduce_to_six and reduce_to_two.
  function automatic logic [1:0][1:0][31:0] compress_shape(input logic [1:0][31:0] first, input logic [1:0][31:0] second, input logic [1:0][31:0] third);
    logic [1:0][1:0][31:0] result;
    logic [31:0] ones;
    logic [31:0] zeros;
    logic [31:0] first_one;
    logic [31:0] second_one;
    logic [31:0] third_one;
    logic [31:0] first_zero;
    logic [31:0] second_zero;
    logic [31:0] third_zero;
    first_one = first[0] & ~first[1];
    second_one = second[0] & ~second[1];
    third_one = third[0] & ~third[1];
    first_zero = ~first[0] & ~first[1];
    second_zero = ~second[0] & ~second[1];
    third_zero = ~third[0] & ~third[1];
    ones = (first_one & second_one) | (first_one & third_one) | (second_one & third_one);
    zeros = (first_zero & second_zero) | (first_zero & third_zero) | (second_zero & third_zero);
    result[0][1] = first[1] | second[1] | third[1];
    result[0][0] = (first[0] ^ second[0] ^ third[0]) & ~result[0][1];
    result[1][1] = ~(ones | zeros) << 1;
    result[1][0] = ones << 1;
    return result;
  endfunction

  function automatic logic [17:0][1:0][31:0] product_shape();
    logic [17:0][1:0][31:0] rows;
    logic [31:0] low_constant;
    logic [31:0] high_constant;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      for (int product = 0; product < 2; product++) begin
        rows[2 * i + product][1] = 32'h1_ffff << (2 * i);
        if (i > 0) begin
          rows[2 * i + product][1][2 * i - 2] = 1'b1;
        end
      end
    end
    rows[16][1] = 32'h0000_c000;
    low_constant = 32'h0000_2000 - SIGN_OFFSET - ROW_OFFSET;
    high_constant = 32'h0000_4000 - SIGN_OFFSET - ROW_OFFSET;
    rows[17][1] = low_constant ^ high_constant;
    rows[17][0] = low_constant & high_constant;
    return rows;
  endfunction

  function automatic logic [5:0][1:0][31:0] six_shape();
    logic [17:0][1:0][31:0] rows;
    logic [11:0][1:0][31:0] level_one;
    logic [7:0][1:0][31:0] level_two;
    logic [5:0][1:0][31:0] level_three;
    rows = product_shape();
    for (int g = 0; g < 6; g++) begin
      level_one[2 * g +: 2] = compress_shape(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      level_two[2 * g +: 2] = compress_shape(level_one[3 * g], level_one[3 * g + 1], level_one[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_three[2 * g +: 2] = compress_shape(level_two[3 * g], level_two[3 * g + 1], level_two[3 * g + 2]);
    end
    level_three[5:4] = level_two[7:6];
    return level_three;
  endfunction

  function automatic logic [1:0][1:0][31:0] two_shape();
    logic [5:0][1:0][31:0] rows;
    logic [3:0][1:0][31:0] level_four;
    logic [2:0][1:0][31:0] level_five;
    rows = six_shape();
    level_four[1:0] = compress_shape(rows[0], rows[1], rows[2]);
    level_four[3:2] = compress_shape(rows[3], rows[4], rows[5]);
    level_five[1:0] = compress_shape(level_four[0], level_four[1], level_four[2]);
    level_five[2] = level_four[3];
    return compress_shape(level_five[0], level_five[1], level_five[2]);
  endfunction

  localparam logic [5:0][1:0][31:0] SIX_SHAPE = six_shape();
  localparam logic [1:0][1:0][31:0] TWO_SHAPE = two_shape();

  // Final add as a Kogge-Stone prefix tree, keeping bits 31:14 for rounding.
  function automatic logic [17:0] final_sum(input logic [31:0] base, input logic [31:0] sum_row, input logic [31:0] carry_row);
    logic [1:0][31:0] rows;
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    rows = compress(base, sum_row, carry_row);
    propagate = rows[0] ^ rows[1];
    group_generate = rows[0] & rows[1];
    group_propagate = propagate;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    return propagate[31:14] ^ group_generate[30:13];
  endfunction

  // Shift by 15 or 14 and saturate to 16 bits.
  function automatic logic [15:0] saturate(input logic [17:0] upper, input logic shift_fifteen);
    logic [15:0] value;
    logic overflow;
    if (shift_fifteen) begin
      value = upper[16:1];
      overflow = upper[17] != upper[16];
    end else begin
      value = upper[15:0];
      overflow = (upper[17] != upper[16]) || (upper[17] != upper[15]);
    end
    if (overflow) begin
      value = upper[17] ? 16'h8000 : 16'h7fff;
    end
    return value;
  endfunction

  // Each butterfly keeps its own copy of the direction to limit the fanout of the shared register.
  logic inverse_q;

  always_ff @(posedge clk) begin
    inverse_q <= inverse;
  end

  // STAGE 1: partial products, three compression levels
  logic [31:0]      rounding;
  logic [31:0]      tree_constant;
  wire  [5:0][31:0] real_rows;
  wire  [5:0][31:0] imag_rows;
  logic [31:0]      even_delayed;

  assign rounding = inverse_q ? 32'h0000_4000 : 32'h0000_2000;
  assign tree_constant = rounding - SIGN_OFFSET - ROW_OFFSET;

  logic [5:0][31:0] real_rows_next;
  logic [5:0][31:0] imag_rows_next;

  assign real_rows_next = reduce_to_six(product_rows(odd_sample, real_digits, minus_imag_digits, tree_constant));
  assign imag_rows_next = reduce_to_six(product_rows(odd_sample, imag_digits, real_digits, tree_constant));

  for (genvar row = 0; row < 6; row++) begin : gen_six
    for (genvar i = 0; i < 32; i++) begin : gen_bit
      if (SIX_SHAPE[row][1][i]) begin : gen_register
        logic real_bit;
        logic imag_bit;
        always_ff @(posedge clk) begin
          real_bit <= real_rows_next[row][i];
          imag_bit <= imag_rows_next[row][i];
        end
        assign real_rows[row][i] = real_bit;
        assign imag_rows[row][i] = imag_bit;
      end else begin : gen_fixed
        assign real_rows[row][i] = SIX_SHAPE[row][0][i];
        assign imag_rows[row][i] = SIX_SHAPE[row][0][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    even_delayed <= even_sample;
  end

  // STAGE 2: three compression levels, difference base
  // The difference adds the inverted rows, which take away the tree's constant twice and two units.
  // Its base is a * 2^14 + 2^29 + 2 * rounding + 2 - 2^30, with the low 14 bits fixed at 2.
  wire  [1:0][31:0] real_pair;
  wire  [1:0][31:0] imag_pair;
  logic [1:0][31:0] real_pair_next;
  logic [1:0][31:0] imag_pair_next;
  logic [17:0]      minus_real_base;
  logic [17:0]      minus_imag_base;
  logic [15:0]      plus_real_base;
  logic [15:0]      plus_imag_base;

  assign real_pair_next = reduce_to_two(real_rows);
  assign imag_pair_next = reduce_to_two(imag_rows);

  for (genvar row = 0; row < 2; row++) begin : gen_two
    for (genvar i = 0; i < 32; i++) begin : gen_bit
      if (TWO_SHAPE[row][1][i]) begin : gen_register
        logic real_bit;
        logic imag_bit;
        always_ff @(posedge clk) begin
          real_bit <= real_pair_next[row][i];
          imag_bit <= imag_pair_next[row][i];
        end
        assign real_pair[row][i] = real_bit;
        assign imag_pair[row][i] = imag_bit;
      end else begin : gen_fixed
        assign real_pair[row][i] = TWO_SHAPE[row][0][i];
        assign imag_pair[row][i] = TWO_SHAPE[row][0][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    plus_real_base <= {~even_delayed[15], even_delayed[14:0]};
    plus_imag_base <= {~even_delayed[31], even_delayed[30:16]};
    minus_real_base <= {2'b11, ~even_delayed[15], even_delayed[14:0]} + (inverse_q ? 18'd2 : 18'd1);
    minus_imag_base <= {2'b11, ~even_delayed[31], even_delayed[30:16]} + (inverse_q ? 18'd2 : 18'd1);
  end

  // STAGE 3: carry-propagate adds
  logic [17:0] plus_real;
  logic [17:0] plus_imag;
  logic [17:0] minus_real;
  logic [17:0] minus_imag;

  always_ff @(posedge clk) begin
    plus_real <= final_sum({2'b00, plus_real_base, 14'd0}, real_pair[0], real_pair[1]);
    plus_imag <= final_sum({2'b00, plus_imag_base, 14'd0}, imag_pair[0], imag_pair[1]);
    minus_real <= final_sum({minus_real_base, 14'd2}, ~real_pair[0], ~real_pair[1]);
    minus_imag <= final_sum({minus_imag_base, 14'd2}, ~imag_pair[0], ~imag_pair[1]);
  end

  // ROUNDING AND SATURATION
  assign sum_sample = {saturate(plus_imag, inverse_q), saturate(plus_real, inverse_q)};
  assign difference_sample = {saturate(minus_imag, inverse_q), saturate(minus_real, inverse_q)};

endmodule
