// Pipelined sum of signed products built from radix-4 Booth rows and carry-save trees.
module chest_front_dot #(
  parameter int TERMS   = 4,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH   = 34
) (
  input  logic                          clk,
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]              sum
);

  // B_WIDTH must be even, and every result must fit WIDTH bits signed.
  localparam int DIGITS     = B_WIDTH / 2;
  localparam int TERM_ROWS  = DIGITS + 1;
  localparam int MERGE_ROWS = 2 * TERMS + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Each Booth row is sign extended by flipping its sign bit and subtracting this constant once.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (A_WIDTH + 2 * digit < WIDTH) begin
          total = total - (WIDTH'(1) << (A_WIDTH + 2 * digit));
        end
      end
    end
    return total;
  endfunction

  localparam int TERM_LEVELS  = level_count(TERM_ROWS);
  localparam int MERGE_LEVELS = level_count(MERGE_ROWS);
  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  // BOOTH ENCODING AND INPUT REGISTERS
  logic [TERMS-1:0][DIGITS-1:0]  encode_one;
  logic [TERMS-1:0][DIGITS-1:0]  encode_two;
  logic [TERMS-1:0][DIGITS-1:0]  encode_negative;
  logic [TERMS-1:0][A_WIDTH-1:0] multiplicand;
  logic [TERMS-1:0][DIGITS-1:0]  digit_one;
  logic [TERMS-1:0][DIGITS-1:0]  digit_two;
  logic [TERMS-1:0][DIGITS-1:0]  digit_negative;

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic high;
        logic middle;
        logic low;
        high = b[term][2 * digit + 1];
        middle = b[term][2 * digit];
        low = (digit == 0) ? 1'b0 : b[term][2 * digit - 1];
        encode_one[term][digit] = middle ^ low;
        encode_two[term][digit] = (high & ~middle & ~low) | (~high & middle & low);
        encode_negative[term][digit] = high;
      end
    end
  end

  always_ff @(posedge clk) begin
    multiplicand <= a;
    digit_one <= encode_one;
    digit_two <= encode_two;
    digit_negative <= encode_negative;
  end

  // PARTIAL PRODUCTS AND PER-TERM TREES
  logic [TERMS-1:0][1:0][WIDTH-1:0] term_rows;

  for (genvar term = 0; term < TERMS; term++) begin : gen_term
    logic [TERM_ROWS-1:0][WIDTH-1:0] rows;

    always_comb begin
      rows = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [A_WIDTH:0] selected;
        logic [A_WIDTH:0] booth;
        if (digit_one[term][digit]) begin
          selected = {multiplicand[term][A_WIDTH-1], multiplicand[term]};
        end else if (digit_two[term][digit]) begin
          selected = {multiplicand[term], 1'b0};
        end else begin
          selected = '0;
        end
        booth = selected ^ {(A_WIDTH + 1){digit_negative[term][digit]}};
        booth[A_WIDTH] = ~booth[A_WIDTH];
        rows[digit] = WIDTH'(booth) << (2 * digit);
        if (digit > 0) begin
          rows[digit][2 * digit - 2] = digit_negative[term][digit - 1];
        end
      end
      rows[DIGITS][2 * DIGITS - 2] = digit_negative[term][DIGITS - 1];
    end

    for (genvar level = 0; level < TERM_LEVELS; level++) begin : gen_level
      localparam int COUNT = rows_after(TERM_ROWS, level);
      localparam int GROUPS = COUNT / 3;
      wire [WIDTH-1:0] level_in [COUNT];
      wire [WIDTH-1:0] level_out [COUNT - GROUPS];
      for (genvar row = 0; row < COUNT; row++) begin : gen_in
        if (level == 0) begin : gen_leaf
          assign level_in[row] = rows[row];
        end else begin : gen_inner
          assign level_in[row] = gen_level[level - 1].level_out[row];
        end
      end
      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        wire [WIDTH-1:0] first_row = level_in[3 * group];
        wire [WIDTH-1:0] second_row = level_in[3 * group + 1];
        wire [WIDTH-1:0] third_row = level_in[3 * group + 2];
        wire [WIDTH-1:0] majority = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);
        assign level_out[2 * group] = first_row ^ second_row ^ third_row;
        assign level_out[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
      end
      for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
        assign level_out[row - GROUPS] = level_in[row];
      end
    end

    if (TERM_LEVELS == 0) begin : gen_short
      assign term_rows[term][0] = rows[0];
      assign term_rows[term][1] = rows[1];
    end else begin : gen_tree
      assign term_rows[term][0] = gen_level[TERM_LEVELS - 1].level_out[0];
      assign term_rows[term][1] = gen_level[TERM_LEVELS - 1].level_out[1];
    end
  end

  logic [TERMS-1:0][1:0][WIDTH-1:0] term_rows_q;

  always_ff @(posedge clk) begin
    term_rows_q <= term_rows;
  end

  // MERGE TREE
  logic [MERGE_ROWS-1:0][WIDTH-1:0] merge_rows;

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      merge_rows[2 * term] = term_rows_q[term][0];
      merge_rows[2 * term + 1] = term_rows_q[term][1];
    end
    merge_rows[2 * TERMS] = CORRECTION;
  end

  for (genvar level = 0; level < MERGE_LEVELS; level++) begin : gen_merge
    localparam int COUNT = rows_after(MERGE_ROWS, level);
    localparam int GROUPS = COUNT / 3;
    wire [WIDTH-1:0] level_in [COUNT];
    wire [WIDTH-1:0] level_out [COUNT - GROUPS];
    for (genvar row = 0; row < COUNT; row++) begin : gen_in
      if (level == 0) begin : gen_leaf
        assign level_in[row] = merge_rows[row];
      end else begin : gen_inner
        assign level_in[row] = gen_merge[level - 1].level_out[row];
      end
    end
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      wire [WIDTH-1:0] first_row = level_in[3 * group];
      wire [WIDTH-1:0] second_row = level_in[3 * group + 1];
      wire [WIDTH-1:0] third_row = level_in[3 * group + 2];
      wire [WIDTH-1:0] majority = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);
      assign level_out[2 * group] = first_row ^ second_row ^ third_row;
      assign level_out[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
      assign level_out[row - GROUPS] = level_in[row];
    end
  end

  logic [WIDTH-1:0] merge_sum_q;
  logic [WIDTH-1:0] merge_carry_q;

  always_ff @(posedge clk) begin
    merge_sum_q <= gen_merge[MERGE_LEVELS - 1].level_out[0];
    merge_carry_q <= gen_merge[MERGE_LEVELS - 1].level_out[1];
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    sum <= merge_sum_q + merge_carry_q;
  end

endmodule
