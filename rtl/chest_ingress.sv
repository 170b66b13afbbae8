// Pilot ingress with tag checks, Gold descrambling and paired writes into transform pair A.
module chest_ingress #(
  parameter int CHAINS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          pilot_valid,
  input  logic [32*CHAINS-1:0]          pilot_data,
  input  logic [7:0]                    pilot_symbol,
  input  logic [10:0]                   pilot_subcarrier,
  input  logic                          allow_new,
  input  logic [7:0]                    area_id,
  output logic                          pilot_ready,
  output logic                          first,
  output logic [7:0]                    first_symbol,
  output logic                          abandon,
  output logic                          tag_error,
  output logic                          complete,
  output logic [3:0]                    ing_xf_ce,
  output logic [3:0]                    ing_xf_we,
  output logic [3:0][7:0]               ing_xf_addr,
  output logic [CHAINS-1:0][3:0][63:0]  ing_xf_wdata
);

  localparam int PILOTS = 600;
  localparam int SEED_DELAY = 3;

  // TAG CHECKS
  logic        ready_q;
  logic        open_q;
  logic        closed_q;
  logic [9:0]  count_q;
  logic [7:0]  symbol_q;
  logic [10:0] subcarrier_q;
  logic        take;
  logic        rs_position;
  logic        grid;
  logic        first_ok;
  logic        continue_ok;
  logic        last_pilot;
  logic        start_symbol;
  logic        drop;

  assign grid = (pilot_symbol[2:0] == 3'd0);
  assign rs_position = (pilot_symbol[7:3] <= 5'd19)
                       && ((!pilot_symbol[3] && pilot_symbol[2:0] == 3'd2)
                           || (pilot_symbol[3] && (pilot_symbol[2:0] == 3'd0 || pilot_symbol[2:0] == 3'd4)));
  assign first_ok = rs_position && (pilot_subcarrier == {10'd0, grid});
  assign continue_ok = open_q && (pilot_symbol == symbol_q) && (pilot_subcarrier == subcarrier_q);
  assign last_pilot = (count_q == 10'(PILOTS - 1));
  assign start_symbol = !continue_ok && first_ok;
  assign drop = !continue_ok && !first_ok;
  assign take = pilot_valid && ready_q;

  // READY
  // pilot_valid only selects between two precomputed next states, to keep the path from the port short.
  logic ready_if_taken;
  logic ready_if_idle;

  // An abandoned symbol frees pair A at once, so ready stays high even before allow_new follows.
  logic released_q;

  assign ready_if_taken = (continue_ok && !last_pilot) || start_symbol || (drop && (open_q || released_q))
                          || (drop && allow_new && !closed_q);
  assign ready_if_idle = open_q || released_q || (allow_new && !closed_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else if (pilot_valid && ready_q) begin
      ready_q <= ready_if_taken;
    end else begin
      ready_q <= ready_if_idle;
    end
  end

  assign pilot_ready = ready_q;

  // SYMBOL STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      closed_q <= 1'b0;
      released_q <= 1'b0;
      count_q <= '0;
      symbol_q <= '0;
      subcarrier_q <= '0;
    end else if (take) begin
      released_q <= drop && (open_q || released_q) && !allow_new;
      if (continue_ok) begin
        open_q <= !last_pilot;
        closed_q <= last_pilot;
        count_q <= count_q + 10'd1;
        subcarrier_q <= subcarrier_q + 11'd2;
      end else if (first_ok) begin
        open_q <= 1'b1;
        count_q <= 10'd1;
        symbol_q <= pilot_symbol;
        subcarrier_q <= {10'd0, grid} + 11'd2;
      end else begin
        open_q <= 1'b0;
      end
    end else begin
      if (allow_new) begin
        released_q <= 1'b0;
      end else begin
        closed_q <= 1'b0;
      end
    end
  end

  // INPUT STAGE
  logic                  entry_valid;
  logic                  entry_first;
  logic                  entry_last;
  logic [32*CHAINS-1:0]  entry_data;
  logic [7:0]            entry_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      first <= 1'b0;
      abandon <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      entry_valid <= take && !drop;
      entry_first <= take && start_symbol;
      entry_last <= take && continue_ok && last_pilot;
      first <= take && start_symbol;
      abandon <= take && open_q && !continue_ok;
      tag_error <= take && !continue_ok && (open_q || !first_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_data <= pilot_data;
      entry_symbol <= pilot_symbol;
    end
  end

  assign first_symbol = entry_symbol;

  // CLOCK GATE
  // The Gold seed starts at the accepting edge itself, so an accepted pilot opens the gate too.
  logic gated_clk;
  logic pipeline_busy;
  logic gold_busy;

  chest_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (take || pipeline_busy || entry_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // GOLD SEQUENCE
  logic [1:0] code;
  logic       delay_valid_out;

  chest_gold u_gold (
    .clk    (gated_clk),
    .rst    (rst),
    .seed   (take && start_symbol),
    .symbol (pilot_symbol),
    .area_id(area_id),
    .step   (delay_valid_out),
    .code   (code),
    .busy   (gold_busy)
  );

  // SAMPLE DELAY
  // A pilot that abandons the open symbol also clears every older pilot still in flight.
  logic [SEED_DELAY-1:0]                    delay_valid;
  logic [SEED_DELAY-1:0]                    delay_first;
  logic [SEED_DELAY-1:0]                    delay_last;
  logic [SEED_DELAY-1:0][32*CHAINS-1:0]     delay_data;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else if (abandon) begin
      delay_valid <= {{(SEED_DELAY - 1){1'b0}}, entry_valid};
    end else begin
      delay_valid <= {delay_valid[SEED_DELAY-2:0], entry_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    delay_first <= {delay_first[SEED_DELAY-2:0], entry_first};
    delay_last <= {delay_last[SEED_DELAY-2:0], entry_last};
    delay_data <= {delay_data[SEED_DELAY-2:0], entry_data};
  end

  assign delay_valid_out = delay_valid[SEED_DELAY-1];

  // DESCRAMBLE
  // yI = rnd(sa xI + sb xQ, 1) and yQ = rnd(sa xQ - sb xI, 1), with s x taken as x or ~x + 1.
  // Only +32768 can overflow, and it saturates.
  function automatic logic [15:0] half_sum(logic [15:0] left, logic [15:0] right, logic [1:0] carry_in);
    logic [17:0] total;
    logic [16:0] halved;
    total = {{2{left[15]}}, left} + {{2{right[15]}}, right} + {16'd0, carry_in};
    halved = total[17:1];
    if (halved[16] != halved[15]) begin
      return halved[16] ? 16'h8000 : 16'h7fff;
    end
    return halved[15:0];
  endfunction

  logic                       code_a;
  logic                       code_b;
  logic [1:0]                 carry_in_i;
  logic [1:0]                 carry_in_q;
  logic                       result_valid;
  logic                       result_last;
  logic [9:0]                 result_index;
  logic [CHAINS-1:0][31:0]    result;

  assign code_a = code[0];
  assign code_b = code[1];
  assign carry_in_i = {1'b0, code_a} + {1'b0, code_b} + 2'd1;
  assign carry_in_q = {1'b0, code_a} + {1'b0, !code_b} + 2'd1;

  always_ff @(posedge gated_clk) begin
    if (rst || abandon) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= delay_valid_out;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (delay_valid_out) begin
      result_last <= delay_last[SEED_DELAY-1];
      result_index <= delay_first[SEED_DELAY-1] ? 10'd0 : result_index + 10'd1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [15:0] sample_i;
        logic [15:0] sample_q;
        sample_i = delay_data[SEED_DELAY-1][32*chain +: 16];
        sample_q = delay_data[SEED_DELAY-1][32*chain + 16 +: 16];
        result[chain][15:0] <= half_sum(sample_i ^ {16{code_a}}, sample_q ^ {16{code_b}}, carry_in_i);
        result[chain][31:16] <= half_sum(sample_q ^ {16{code_a}}, sample_i ^ {16{!code_b}}, carry_in_q);
      end
    end
  end

  // PAIR WRITE
  // The odd pilot 2j + 1 is written together with the held even pilot as word i = brev(2j), in bank
  // i[0] ^ i[8] at address i[8:1], both taken straight from the odd pilot's index.
  logic [CHAINS-1:0][31:0]  even_sample;
  logic                     write;
  logic                     write_bank;
  logic [7:0]               write_addr;
  logic                     complete_q;

  always_ff @(posedge gated_clk) begin
    if (result_valid && !result_index[0]) begin
      even_sample <= result;
    end
  end

  assign write = result_valid && result_index[0];
  assign write_bank = result_index[1] ^ result_index[9];
  assign write_addr = {result_index[1], result_index[2], result_index[3], result_index[4],
                       result_index[5], result_index[6], result_index[7], result_index[8]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      complete_q <= 1'b0;
    end else begin
      complete_q <= write && result_last;
    end
  end

  assign complete = complete_q;

  // MEMORY REQUESTS
  always_comb begin
    ing_xf_ce = '0;
    ing_xf_addr = '0;
    ing_xf_wdata = '0;
    if (write) begin
      ing_xf_ce[{1'b0, write_bank}] = 1'b1;
      ing_xf_addr[{1'b0, write_bank}] = write_addr;
      for (int chain = 0; chain < CHAINS; chain++) begin
        ing_xf_wdata[chain][{1'b0, write_bank}] = {result[chain], even_sample[chain]};
      end
    end
  end

  assign ing_xf_we = ing_xf_ce;

  assign pipeline_busy = gold_busy || (|delay_valid) || result_valid || complete_q;

endmodule
