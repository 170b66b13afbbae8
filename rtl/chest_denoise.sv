// Delay-domain denoiser with profile average, noise floor and tap mask, from pair A to pair B.
module chest_denoise #(
  parameter int CHAINS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic                          prof_valid,
  input  logic [2:0]                    alpha,
  input  logic [2:0]                    s,
  input  logic [3:0]                    xshift,
  input  logic [7:0]                    thresh,
  input  logic [CHAINS-1:0][3:0][63:0]  xf_rdata,
  input  logic [127:0]                  prof_rdata,
  output logic                          busy,
  output logic                          done,
  output logic [3:0]                    dn_xf_ce,
  output logic [3:0]                    dn_xf_we,
  output logic [3:0][7:0]               dn_xf_addr,
  output logic [CHAINS-1:0][3:0][63:0]  dn_xf_wdata,
  output logic                          dn_prof_ce,
  output logic                          dn_prof_we,
  output logic [7:0]                    dn_prof_addr,
  output logic [127:0]                  dn_prof_wdata
);

  // Every step is a fixed offset from the pass counter. Tap d reaches each stage at d plus these cycles.
  localparam int TAP_OFFSET      = 3;   // tap on the square-sum inputs
  localparam int AVERAGE_OFFSET  = 7;   // square sum ready, profile difference formed
  localparam int PROFILE_READ    = 3;   // profile word k requested at 4k + 3
  localparam int PROFILE_HOLD    = 6;   // profile word k captured at 4k + 6
  localparam int PROFILE_WRITE   = 12;  // profile word k written from 4k + 12
  localparam int KEEP_OFFSET     = 13;  // keep of tap d visible at d + 13
  localparam int REREAD_OFFSET   = KEEP_OFFSET - 2;        // pair j read again at 2j + 11
  localparam int WRITE_OFFSET    = KEEP_OFFSET;            // pair j write requested at 2j + 13
  localparam int LAST_CYCLE      = 1022 + WRITE_OFFSET + 1;
  localparam int TERMS           = 2 * CHAINS;

  // CLOCK GATE
  logic gated_clk;

  chest_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy || start || done || rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // PASS COUNTER AND SETTINGS
  logic [10:0] cycle;
  logic        prof_valid_q;
  logic [2:0]  alpha_q;
  logic [2:0]  s_q;
  logic [3:0]  xshift_q;
  logic [7:0]  thresh_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycle <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      cycle <= '0;
    end else if (busy) begin
      cycle <= cycle + 11'd1;
      done <= (cycle == 11'(LAST_CYCLE));
      busy <= (cycle != 11'(LAST_CYCLE));
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start && !busy) begin
      prof_valid_q <= prof_valid;
      alpha_q <= prof_valid ? alpha : 3'd0;
      s_q <= s;
      xshift_q <= xshift;
      thresh_q <= thresh;
    end
  end

  // SCHEDULE
  logic [10:0] tap_cycle;
  logic [10:0] average_cycle;
  logic [10:0] reread_cycle;
  logic [10:0] write_cycle;
  logic [10:0] profile_write_cycle;
  logic        read_now;
  logic        tap_now;
  logic        profile_read_now;
  logic        profile_hold_now;
  logic        profile_write_now;
  logic        reread_now;
  logic        keep_even_now;
  logic        write_now;

  assign tap_cycle = cycle - 11'(TAP_OFFSET);
  assign average_cycle = cycle - 11'(AVERAGE_OFFSET);
  assign reread_cycle = cycle - 11'(REREAD_OFFSET);
  assign write_cycle = cycle - 11'(WRITE_OFFSET);
  assign profile_write_cycle = cycle - 11'(PROFILE_WRITE);

  assign read_now = busy && !cycle[0] && cycle < 11'd1024;
  assign tap_now = busy && cycle >= 11'(TAP_OFFSET) && tap_cycle < 11'd1024;
  assign profile_read_now = busy && prof_valid_q && cycle[1:0] == 2'(PROFILE_READ) && cycle < 11'd1024;
  assign profile_hold_now = busy && cycle[1:0] == 2'(PROFILE_HOLD) && cycle >= 11'(PROFILE_HOLD) && cycle < 11'(1024 + PROFILE_HOLD);
  assign profile_write_now = busy && cycle[1:0] == 2'(PROFILE_WRITE) && cycle >= 11'(PROFILE_WRITE) && profile_write_cycle < 11'd1024;
  assign reread_now = busy && cycle[0] && cycle >= 11'(REREAD_OFFSET) && reread_cycle < 11'd1024;
  assign keep_even_now = busy && cycle[0] == KEEP_OFFSET[0] && cycle >= 11'(KEEP_OFFSET) && cycle < 11'(1024 + KEEP_OFFSET);
  assign write_now = busy && cycle[0] == WRITE_OFFSET[0] && cycle >= 11'(WRITE_OFFSET) && write_cycle < 11'd1024;

  // PAIR A READS
  // Taps 2j and 2j + 1 are words 2j and 2j + 1 mod 512, one in each bank at address j. The first read feeds
  // the square sums. The second, 11 cycles later on the free odd cycles, supplies the taps to be written.
  function automatic logic [31:0] pick(logic [3:0][63:0] words, logic bank, logic half);
    logic [63:0] word;
    word = words[{1'b0, bank}];
    return half ? word[63:32] : word[31:0];
  endfunction

  logic       read_q;
  logic [7:0] read_addr_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_q <= 1'b0;
      read_addr_q <= '0;
    end else if (read_now) begin
      read_q <= 1'b1;
      read_addr_q <= cycle[8:1];
    end else if (reread_now) begin
      read_q <= 1'b1;
      read_addr_q <= reread_cycle[8:1];
    end else begin
      read_q <= 1'b0;
      read_addr_q <= '0;
    end
  end

  // SQUARE SUMS
  logic [CHAINS-1:0][31:0] odd_tap;
  logic [CHAINS-1:0][31:0] tap;
  logic [TERMS-1:0][15:0]  components;
  logic [33:0]             square_sum;

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!tap_cycle[0]) begin
        tap[chain] = pick(xf_rdata[chain], tap_cycle[8], tap_cycle[9]);
      end else begin
        tap[chain] = odd_tap[chain];
      end
      components[2 * chain] = tap[chain][15:0];
      components[2 * chain + 1] = tap[chain][31:16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tap_now && !tap_cycle[0]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        odd_tap[chain] <= pick(xf_rdata[chain], !tap_cycle[8], tap_cycle[9]);
      end
    end
  end

  chest_front_dot #(
    .TERMS  (TERMS),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH  (34)
  ) u_square_sum (
    .clk(gated_clk),
    .a  (components),
    .b  (components),
    .sum(square_sum)
  );

  // PROFILE AVERAGE
  logic [3:0][31:0] profile_hold;
  logic [31:0]      power;
  logic [31:0]      profile_old;
  logic [32:0]      difference_q;
  logic [31:0]      base_q;
  logic [32:0]      step;
  logic [31:0]      profile_new_q;

  always_ff @(posedge gated_clk) begin
    if (profile_hold_now) begin
      profile_hold <= prof_rdata;
    end
  end

  assign power = (square_sum[33:32] != 2'b00) ? 32'hffff_ffff : square_sum[31:0];
  assign profile_old = prof_valid_q ? profile_hold[average_cycle[1:0]] : 32'd0;

  always_ff @(posedge gated_clk) begin
    difference_q <= {1'b0, power} - {1'b0, profile_old};
    base_q <= profile_old;
  end

  assign step = $signed(difference_q) >>> alpha_q;

  always_ff @(posedge gated_clk) begin
    profile_new_q <= base_q + step[31:0];
  end

  // PROFILE WRITE-BACK
  logic [3:0][31:0] profile_collect;
  logic [10:0]      collect_cycle;

  assign collect_cycle = cycle - 11'(AVERAGE_OFFSET + 2);

  always_ff @(posedge gated_clk) begin
    profile_collect[collect_cycle[1:0]] <= profile_new_q;
  end

  logic       profile_read_q;
  logic       profile_write_q;
  logic [7:0] profile_addr_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      profile_read_q <= 1'b0;
      profile_write_q <= 1'b0;
      profile_addr_q <= '0;
    end else if (profile_read_now) begin
      profile_read_q <= 1'b1;
      profile_write_q <= 1'b0;
      profile_addr_q <= cycle[9:2];
    end else if (profile_write_now) begin
      profile_read_q <= 1'b0;
      profile_write_q <= 1'b1;
      profile_addr_q <= profile_write_cycle[9:2];
    end else begin
      profile_read_q <= 1'b0;
      profile_write_q <= 1'b0;
      profile_addr_q <= '0;
    end
  end

  assign dn_prof_ce = profile_read_q || profile_write_q;
  assign dn_prof_we = profile_write_q;
  assign dn_prof_addr = profile_addr_q;
  assign dn_prof_wdata = profile_write_q ? profile_collect : '0;

  // NOISE FLOOR
  logic [31:0] scaled;
  logic [20:0] x;
  logic        keep_valid;
  logic        keep;
  logic [27:0] floor_level;

  assign scaled = profile_new_q >> xshift_q;
  assign x = (scaled[31:21] != '0) ? 21'h1f_ffff : scaled[20:0];

  chest_noise_floor u_noise_floor (
    .clk       (gated_clk),
    .rst       (rst),
    .clear     (start && !busy),
    .x_valid   (busy && cycle >= 11'(AVERAGE_OFFSET + 2) && collect_cycle < 11'd1024),
    .x         (x),
    .s         (s_q),
    .thresh    (thresh_q),
    .keep_valid(keep_valid),
    .keep      (keep),
    .level     (floor_level)
  );

  // MASKED PAIR WRITES TO PAIR B
  // Taps 2j and 2j + 1 share word brev(2j), bank j[8] ^ j[0], address brev(j[7:0]). The request is
  // registered one cycle ahead and the data comes straight from the second read, masked.
  logic                     keep_even_q;
  logic                     write_q;
  logic                     write_bank_q;
  logic [7:0]               write_addr_q;
  logic                     write_half_q;
  logic                     write_even_bank_q;
  logic [CHAINS-1:0][63:0]  write_data;

  always_ff @(posedge gated_clk) begin
    if (keep_even_now) begin
      keep_even_q <= keep;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || !write_now) begin
      write_q <= 1'b0;
      write_bank_q <= 1'b0;
      write_addr_q <= '0;
      write_half_q <= 1'b0;
      write_even_bank_q <= 1'b0;
    end else begin
      write_q <= 1'b1;
      write_bank_q <= write_cycle[9] ^ write_cycle[1];
      for (int position = 0; position < 8; position++) begin
        write_addr_q[position] <= write_cycle[8 - position];
      end
      write_half_q <= write_cycle[9];
      write_even_bank_q <= write_cycle[8];
    end
  end

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      write_data[chain][31:0] = (write_q && keep_even_q) ? pick(xf_rdata[chain], write_even_bank_q, write_half_q) : 32'd0;
      write_data[chain][63:32] = (write_q && keep) ? pick(xf_rdata[chain], !write_even_bank_q, write_half_q) : 32'd0;
    end
  end

  // MEMORY REQUESTS
  always_comb begin
    dn_xf_ce = {write_q && write_bank_q, write_q && !write_bank_q, read_q, read_q};
    dn_xf_we = {write_q && write_bank_q, write_q && !write_bank_q, 2'b00};
    dn_xf_addr = '0;
    dn_xf_addr[0] = read_addr_q;
    dn_xf_addr[1] = read_addr_q;
    dn_xf_addr[2] = write_bank_q ? 8'd0 : write_addr_q;
    dn_xf_addr[3] = write_bank_q ? write_addr_q : 8'd0;
    dn_xf_wdata = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      dn_xf_wdata[chain][2] = write_bank_q ? 64'd0 : write_data[chain];
      dn_xf_wdata[chain][3] = write_bank_q ? write_data[chain] : 64'd0;
    end
  end

endmodule
