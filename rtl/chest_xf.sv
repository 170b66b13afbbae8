// Ten-stage memory-based radix-2 transform engine with two butterflies per chain.
module chest_xf #(
  parameter int CHAINS = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         start,
  input  logic                         inverse,
  input  logic [CHAINS-1:0][3:0][63:0] xf_rdata,
  output logic                         busy,
  output logic                         done,
  output logic [3:0]                   xf_xf_ce,
  output logic [3:0]                   xf_xf_we,
  output logic [3:0][7:0]              xf_xf_addr,
  output logic [CHAINS-1:0][3:0][63:0] xf_xf_wdata
);

  localparam int LAST_STAGE = 9;

  // CLOCK GATE
  logic gated_clk;
  logic busy_q;

  chest_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy_q || start || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCE
  // A stage issues 256 reads, one word pair per cycle. The next stage issues its first read in the
  // cycle after the port carries this stage's last write, so that write has landed before the read.
  logic       forward_q;
  logic [3:0] stage_q;
  logic       source_pair_q;    // 0 reads banks 0 and 1, 1 reads banks 2 and 3
  logic       issue_q;
  logic [7:0] issue_count_q;
  logic [5:0] valid_q;          // bit k: a word pair was read k cycles ago on the port
  logic [7:0] write_count_q;
  logic       last_q;           // the port registers take the stage's last write
  logic       final_write_q;
  logic       done_q;
  logic       launch;

  assign launch = start && !busy_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      forward_q <= 1'b0;
      stage_q <= '0;
      source_pair_q <= 1'b0;
      issue_q <= 1'b0;
      issue_count_q <= '0;
      valid_q <= '0;
      write_count_q <= '0;
      last_q <= 1'b0;
      final_write_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[4:0], issue_q};
      last_q <= valid_q[5] && (write_count_q == 8'd255);
      final_write_q <= last_q && (stage_q == 4'(LAST_STAGE));
      done_q <= final_write_q;

      if (issue_q) begin
        issue_count_q <= issue_count_q + 8'd1;
      end
      if (issue_q && (issue_count_q == 8'd255)) begin
        issue_q <= 1'b0;
      end
      if (valid_q[5]) begin
        write_count_q <= write_count_q + 8'd1;
      end

      if (launch) begin
        busy_q <= 1'b1;
        forward_q <= !inverse;
        stage_q <= '0;
        source_pair_q <= !inverse;
        issue_q <= 1'b1;
        issue_count_q <= '0;
      end
      if (last_q && (stage_q != 4'(LAST_STAGE))) begin
        stage_q <= stage_q + 4'd1;
        source_pair_q <= !source_pair_q;
        issue_q <= 1'b1;
        issue_count_q <= '0;
      end
      if (done_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // ADDRESS PIPELINE
  // Butterfly n uses twiddle index n with its low 9 - stage bits cleared. Butterfly n + 256 adds
  // 256 to that index from stage 1 on, which turns its twiddle by a quarter circle.
  logic [8:0] stage_mask;
  logic [7:0] port_index_q;
  logic [7:0] read_index_q;
  logic [7:0] table_index;
  logic [7:0] sine_index_q;
  logic [8:0] cosine_index_q;
  logic [1:0] zero_odd_q;       // per butterfly: b is a position left empty by the first inverse stage
  logic [1:0] zero_odd;

  assign stage_mask = ~(9'h1ff >> stage_q);
  assign table_index = port_index_q & stage_mask[7:0];

  // Only the odd positions (2n + 1 and 2n + 513) can reach 600 after bit reversal.
  function automatic logic [9:0] reverse(input logic [9:0] position);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) begin
      result[i] = position[9 - i];
    end
    return result;
  endfunction

  assign zero_odd[0] = !forward_q && (stage_q == '0) && (reverse({1'b0, read_index_q, 1'b1}) >= 10'd600);
  assign zero_odd[1] = !forward_q && (stage_q == '0) && (reverse({1'b1, read_index_q, 1'b1}) >= 10'd600);

  always_ff @(posedge gated_clk) begin
    port_index_q <= issue_count_q;
    read_index_q <= port_index_q;
    sine_index_q <= table_index;
    cosine_index_q <= 9'd256 - {1'b0, table_index};
    zero_odd_q <= zero_odd;
  end

  // TWIDDLES
  logic [14:0] sine;
  logic [14:0] cosine;
  logic [14:0] sine_q;
  logic [14:0] cosine_q;

  chest_twiddle u_twiddle (
    .sine_index   (sine_index_q),
    .cosine_index (cosine_index_q),
    .sine         (sine),
    .cosine       (cosine)
  );

  always_ff @(posedge gated_clk) begin
    sine_q <= sine;
    cosine_q <= cosine;
  end

  // Radix-4 Booth digits {two, one, negative} of a magnitude, negated when asked.
  function automatic logic [7:0][2:0] booth_digits(input logic [14:0] magnitude, input logic negate);
    logic [7:0][2:0] digits;
    logic [16:0] padded;
    logic [2:0] triple;
    logic one;
    logic two;
    padded = {1'b0, magnitude, 1'b0};
    for (int i = 0; i < 8; i++) begin
      triple = padded[2 * i +: 3];
      one = triple[1] ^ triple[0];
      two = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
      digits[i][2] = two;
      digits[i][1] = one;
      digits[i][0] = (triple[2] ^ negate) && (one || two);
    end
    return digits;
  endfunction

  logic [7:0][2:0] lower_real;
  logic [7:0][2:0] lower_imag;
  logic [7:0][2:0] lower_minus_imag;
  logic [7:0][2:0] upper_real;
  logic [7:0][2:0] upper_imag;
  logic [7:0][2:0] upper_minus_imag;
  logic            rotate;

  assign rotate = stage_mask[8];

  // Lower twiddle (cos, dir * sin), upper twiddle (-sin, dir * cos) once rotated.
  assign lower_real = booth_digits(cosine_q, 1'b0);
  assign lower_imag = booth_digits(sine_q, forward_q);
  assign lower_minus_imag = booth_digits(sine_q, !forward_q);
  assign upper_real = rotate ? booth_digits(sine_q, 1'b1) : booth_digits(cosine_q, 1'b0);
  assign upper_imag = rotate ? booth_digits(cosine_q, forward_q) : booth_digits(sine_q, forward_q);
  assign upper_minus_imag = rotate ? booth_digits(cosine_q, !forward_q) : booth_digits(sine_q, !forward_q);

  // BUTTERFLIES
  // Words 2n and 2n + 1 come from banks n[7] and !n[7], and the lower butterfly takes the low halves.
  // Every chain registers its own bank selects and twiddle digits to keep their fanout small.
  logic [CHAINS-1:0][1:0][31:0] sum_sample;
  logic [CHAINS-1:0][1:0][31:0] difference_sample;

  for (genvar c = 0; c < CHAINS; c++) begin : gen_chain
    logic [1:0]       even_bank_q;
    logic [1:0]       odd_bank_q;
    logic [63:0]      even_word;
    logic [63:0]      odd_word;
    logic [1:0][31:0] even_sample_q;
    logic [1:0][31:0] odd_sample_q;
    logic [7:0][2:0]  lower_real_q;
    logic [7:0][2:0]  lower_imag_q;
    logic [7:0][2:0]  lower_minus_imag_q;
    logic [7:0][2:0]  upper_real_q;
    logic [7:0][2:0]  upper_imag_q;
    logic [7:0][2:0]  upper_minus_imag_q;

    always_ff @(posedge gated_clk) begin
      even_bank_q <= {source_pair_q, read_index_q[7]};
      odd_bank_q <= {source_pair_q, !read_index_q[7]};
      lower_real_q <= lower_real;
      lower_imag_q <= lower_imag;
      lower_minus_imag_q <= lower_minus_imag;
      upper_real_q <= upper_real;
      upper_imag_q <= upper_imag;
      upper_minus_imag_q <= upper_minus_imag;
    end

    assign even_word = xf_rdata[c][even_bank_q];
    assign odd_word = xf_rdata[c][odd_bank_q];

    always_ff @(posedge gated_clk) begin
      even_sample_q[0] <= even_word[31:0];
      even_sample_q[1] <= even_word[63:32];
      odd_sample_q[0] <= zero_odd_q[0] ? 32'd0 : odd_word[31:0];
      odd_sample_q[1] <= zero_odd_q[1] ? 32'd0 : odd_word[63:32];
    end

    chest_butterfly u_lower (
      .clk               (gated_clk),
      .inverse           (!forward_q),
      .even_sample       (even_sample_q[0]),
      .odd_sample        (odd_sample_q[0]),
      .real_digits       (lower_real_q),
      .imag_digits       (lower_imag_q),
      .minus_imag_digits (lower_minus_imag_q),
      .sum_sample        (sum_sample[c][0]),
      .difference_sample (difference_sample[c][0])
    );

    chest_butterfly u_upper (
      .clk               (gated_clk),
      .inverse           (!forward_q),
      .even_sample       (even_sample_q[1]),
      .odd_sample        (odd_sample_q[1]),
      .real_digits       (upper_real_q),
      .imag_digits       (upper_imag_q),
      .minus_imag_digits (upper_minus_imag_q),
      .sum_sample        (sum_sample[c][1]),
      .difference_sample (difference_sample[c][1])
    );
  end

  // MEMORY PORT
  // Butterfly n writes word n to bank n[0] at {0, n[7:1]}, butterfly n + 256 the other bank at {1, n[7:1]}.
  // The write selects are registered a cycle ahead, one set per chain.
  logic                    write_q;
  logic [1:0][7:0]         write_address_q;
  logic [CHAINS-1:0][3:0]  take_lower_q;
  logic [CHAINS-1:0][3:0]  take_upper_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_q <= 1'b0;
      write_address_q <= '0;
      take_lower_q <= '0;
      take_upper_q <= '0;
    end else begin
      write_q <= valid_q[5];
      for (int half = 0; half < 2; half++) begin
        write_address_q[half] <= {write_count_q[0] ^ half[0], write_count_q[7:1]};
      end
      for (int c = 0; c < CHAINS; c++) begin
        for (int bank = 0; bank < 4; bank++) begin
          take_lower_q[c][bank] <= valid_q[5] && (bank[1] != source_pair_q) && (bank[0] == write_count_q[0]);
          take_upper_q[c][bank] <= valid_q[5] && (bank[1] != source_pair_q) && (bank[0] != write_count_q[0]);
        end
      end
    end
  end

  logic [3:0]                   ce_next;
  logic [3:0]                   we_next;
  logic [3:0][7:0]              addr_next;
  logic [CHAINS-1:0][3:0][63:0] wdata_next;
  logic [3:0]                   ce_q;
  logic [3:0]                   we_q;
  logic [3:0][7:0]              addr_q;
  logic [CHAINS-1:0][3:0][63:0] wdata_q;

  always_comb begin
    ce_next = '0;
    we_next = '0;
    addr_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank[1] == source_pair_q) begin
        ce_next[bank] = issue_q;
        addr_next[bank] = issue_q ? issue_count_q : 8'd0;
      end else begin
        ce_next[bank] = write_q;
        we_next[bank] = write_q;
        addr_next[bank] = write_q ? write_address_q[bank % 2] : 8'd0;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int bank = 0; bank < 4; bank++) begin
        wdata_next[c][bank] = ({64{take_lower_q[c][bank]}} & {difference_sample[c][0], sum_sample[c][0]})
                            | ({64{take_upper_q[c][bank]}} & {difference_sample[c][1], sum_sample[c][1]});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= '0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
      addr_q <= addr_next;
      wdata_q <= wdata_next;
    end
  end

  assign xf_xf_ce = ce_q;
  assign xf_xf_we = we_q;
  assign xf_xf_addr = addr_q;
  assign xf_xf_wdata = wdata_q;

endmodule
