// Output pass control: weight read, sweeps, pilot fetch from pair B and history, history write-back.
module chest_out #(
  parameter int CHAINS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic [7:0]                    rs_symbol,
  input  logic [1:0]                    depth,
  input  logic [3:0]                    class_in,
  input  logic [1:0]                    hist_slot,
  input  logic [CHAINS-1:0][3:0][63:0]  xf_rdata,
  input  logic [CHAINS-1:0][1:0][127:0] hist_rdata,
  input  logic [63:0]                   wien_rdata,
  input  logic                          est_ready,
  output logic                          busy,
  output logic                          last_sweep,
  output logic                          done,
  output logic [3:0]                    out_xf_ce,
  output logic [3:0]                    out_xf_we,
  output logic [3:0][7:0]               out_xf_addr,
  output logic [CHAINS-1:0][3:0][63:0]  out_xf_wdata,
  output logic [1:0]                    out_hist_ce,
  output logic [1:0]                    out_hist_we,
  output logic [1:0][7:0]               out_hist_addr,
  output logic [CHAINS-1:0][1:0][127:0] out_hist_wdata,
  output logic                          out_wien_ce,
  output logic                          out_wien_we,
  output logic [7:0]                    out_wien_addr,
  output logic [63:0]                   out_wien_wdata,
  output logic                          est_valid,
  output logic [32*CHAINS-1:0]          est_data,
  output logic [7:0]                    est_symbol,
  output logic [10:0]                   est_subcarrier
);

  // CLOCK GATE

  logic gated_clk;

  chest_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || start || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PASS SETTINGS

  logic [7:0]      symbol;
  logic [1:0]      pass_depth;
  logic [3:0]      weight_class;
  logic [1:0]      last_offset;
  logic [3:0]      tap_enable;
  logic [3:0]      grid;
  logic [3:1][8:0] history_base;
  logic            launch;

  assign launch = start && !busy;

  function automatic logic [8:0] slot_base(input logic [1:0] value);
    case (value)
      2'd1:    slot_base = 9'd150;
      2'd2:    slot_base = 9'd300;
      default: slot_base = 9'd0;
    endcase
  endfunction

  // (hist_slot - lag) mod 3 for a slot 0..2 and a lag 1..3
  function automatic logic [1:0] older_slot(input logic [1:0] value, input logic [1:0] lag);
    logic [2:0] sum;
    sum = {1'b0, value} + 3'd3 - {1'b0, lag};
    older_slot = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      symbol <= rs_symbol;
      pass_depth <= depth;
      weight_class <= class_in;
      last_offset <= (rs_symbol[2:0] == 3'd4) ? 2'd1 : 2'd3;
      for (int j = 0; j < 4; j++) begin
        tap_enable[j] <= j <= depth;
      end
      case (rs_symbol[2:0])
        3'd0:    grid <= 4'b1001;
        3'd4:    grid <= 4'b0010;
        default: grid <= 4'b0100;
      endcase
      for (int j = 1; j <= 3; j++) begin
        history_base[j] <= slot_base(older_slot(hist_slot, 2'(j)));
      end
    end
  end

  // PASS STATE

  logic egress_finished;
  logic estimates_out;
  logic writes_landed;
  logic [7:0] write_count;
  logic finish;

  assign finish = busy && estimates_out && writes_landed && !(|out_hist_we);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= finish;
      if (launch) begin
        busy <= 1'b1;
      end
      else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || launch) begin
      estimates_out <= 1'b0;
    end
    else if (egress_finished) begin
      estimates_out <= 1'b1;
    end
  end

  assign writes_landed = write_count == 8'd150;

  // WEIGHT READ

  logic [2:0]           weight_sent;
  logic                 weight_request;
  logic [2:0]           weight_landed;
  logic                 weight_ready;
  logic [2:1]           weight_tag_valid;
  logic [2:1][1:0]      weight_tag_offset;
  logic [1:0]           weight_request_offset;
  logic [3:0][3:0][15:0] weight_table;   // offset, tap

  assign weight_request = busy && weight_sent <= {1'b0, last_offset};
  assign weight_ready = weight_landed > {1'b0, last_offset};

  always_ff @(posedge gated_clk) begin
    if (rst || launch) begin
      weight_sent <= '0;
      weight_landed <= '0;
      out_wien_ce <= 1'b0;
      out_wien_addr <= '0;
      weight_request_offset <= '0;
      weight_tag_valid <= '0;
    end
    else begin
      out_wien_ce <= weight_request;
      out_wien_addr <= weight_request ? {weight_class, pass_depth, weight_sent[1:0]} : 8'd0;
      weight_request_offset <= weight_sent[1:0];
      if (weight_request) begin
        weight_sent <= weight_sent + 3'd1;
      end
      weight_tag_valid <= {weight_tag_valid[1], out_wien_ce};
      weight_tag_offset <= {weight_tag_offset[1], weight_request_offset};
      if (weight_tag_valid[2]) begin
        weight_landed <= weight_landed + 3'd1;
      end
    end
  end

  // Weights of taps beyond the depth are forced to zero.
  always_ff @(posedge gated_clk) begin
    if (weight_tag_valid[2]) begin
      for (int j = 0; j < 4; j++) begin
        weight_table[weight_tag_offset[2]][j] <= tap_enable[j] ? wien_rdata[16*j +: 16] : 16'd0;
      end
    end
  end

  assign out_wien_we = 1'b0;
  assign out_wien_wdata = '0;

  // H_t FETCH FROM PAIR B

  logic [9:0]      current_pilot;
  logic [1:0]      current_offset;
  logic            current_finished;
  logic [2:0]      current_count;
  logic [2:0]      current_flight;
  logic            current_want;
  logic            current_capture;
  logic            current_bank;
  logic [1:0]      current_write_pointer;
  logic [1:0]      current_read_pointer;
  logic            write_pending;
  logic [3:1]      current_tag_valid;
  logic [3:1]      current_tag_bank;
  logic [3:1]      current_tag_high;
  logic [3:1]      current_tag_capture;
  logic [3:1][1:0] current_tag_lane;
  logic            current_land;
  logic [3:0]      pop;

  assign current_capture = current_offset == last_offset;
  assign current_bank = current_pilot[0] ^ current_pilot[8];

  assign current_want = busy && !current_finished && (current_count + current_flight < 3'd4);

  assign current_land = current_tag_valid[3];

  always_ff @(posedge gated_clk) begin
    if (rst || launch) begin
      current_pilot <= '0;
      current_offset <= '0;
      current_finished <= 1'b0;
      current_count <= '0;
      current_flight <= '0;
      current_write_pointer <= '0;
      current_read_pointer <= '0;
      current_tag_valid <= '0;
      out_xf_ce <= '0;
      out_xf_addr <= '0;
    end
    else begin
      if (current_want) begin
        if (current_pilot == 10'd599) begin
          current_pilot <= '0;
          current_offset <= current_offset + 2'd1;
          current_finished <= current_capture;
        end
        else begin
          current_pilot <= current_pilot + 10'd1;
        end
      end

      // pair B requests
      out_xf_ce <= {current_want && current_bank, current_want && !current_bank, 2'b00};
      out_xf_addr[0] <= '0;
      out_xf_addr[1] <= '0;
      out_xf_addr[2] <= (current_want && !current_bank) ? current_pilot[8:1] : 8'd0;
      out_xf_addr[3] <= (current_want && current_bank) ? current_pilot[8:1] : 8'd0;

      current_tag_valid <= {current_tag_valid[2:1], current_want};
      current_flight <= current_flight + 3'(current_want) - 3'(current_land);
      current_count <= current_count + 3'(current_land) - 3'(pop[0]);
      if (current_land) begin
        current_write_pointer <= current_write_pointer + 2'd1;
      end
      if (pop[0]) begin
        current_read_pointer <= current_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    current_tag_bank <= {current_tag_bank[2:1], current_bank};
    current_tag_high <= {current_tag_high[2:1], current_pilot[9]};
    current_tag_capture <= {current_tag_capture[2:1], current_capture};
    current_tag_lane <= {current_tag_lane[2:1], current_pilot[1:0]};
  end

  assign out_xf_we = '0;
  assign out_xf_wdata = '0;

  // HISTORY FETCH

  logic [3:1][7:0] history_word;
  logic [3:1][1:0] history_offset;
  logic [3:1]      history_finished;
  logic [3:1][8:0] history_address;
  logic [3:1][3:0] history_count;
  logic [3:1][1:0] history_flight;
  logic [3:1]      history_want;
  logic [3:1]      history_grant;
  logic [3:1]      history_write_slot;
  logic [3:1][2:0] history_read_pointer;
  logic [3:1][2:0] history_tag_tap;  // one-hot
  logic [3:1]      history_tag_bank;
  logic [3:1]      history_land;
  logic            write_want;
  logic            write_grant;
  logic [8:0]      write_address;
  logic [8:0]      access_address;

  always_comb begin
    for (int j = 1; j <= 3; j++) begin
      history_want[j] = busy && tap_enable[j] && !history_finished[j]
                     && (history_count[j] + {history_flight[j], 2'b00} <= 4'd4);
    end
  end

  // The write-back has the lowest priority, so it never overtakes the read of the same word
  // of t-3: t and t-3 share a grid, and t-3 stops asking only once it is a word ahead of H_t.
  assign write_want = write_pending;

  assign history_grant[1] = history_want[1];
  assign history_grant[2] = history_want[2] && !history_want[1];
  assign history_grant[3] = history_want[3] && !history_want[1] && !history_want[2];
  assign write_grant = write_want && !(|history_want);

  always_comb begin
    access_address = write_address;
    for (int j = 1; j <= 3; j++) begin
      if (history_grant[j]) begin
        access_address = history_address[j];
      end
    end
  end

  assign history_land = history_tag_tap[3];

  always_ff @(posedge gated_clk) begin
    if (rst || launch) begin
      for (int j = 1; j <= 3; j++) begin
        history_word[j] <= '0;
        history_offset[j] <= '0;
        history_finished[j] <= 1'b0;
        history_address[j] <= launch ? slot_base(older_slot(hist_slot, 2'(j))) : 9'd0;
        history_count[j] <= '0;
        history_flight[j] <= '0;
        history_write_slot[j] <= 1'b0;
        history_read_pointer[j] <= '0;
      end
      history_tag_tap <= '0;
      out_hist_ce <= '0;
      out_hist_we <= '0;
      out_hist_addr <= '0;
    end
    else begin
      for (int j = 1; j <= 3; j++) begin
        if (history_grant[j]) begin
          if (history_word[j] == 8'd149) begin
            history_word[j] <= '0;
            history_offset[j] <= history_offset[j] + 2'd1;
            history_finished[j] <= history_offset[j] == last_offset;
            history_address[j] <= history_base[j];
          end
          else begin
            history_word[j] <= history_word[j] + 8'd1;
            history_address[j] <= history_address[j] + 9'd1;
          end
        end
        history_flight[j] <= history_flight[j] + 2'(history_grant[j]) - 2'(history_land[j]);
        history_count[j] <= history_count[j] + {history_land[j], 2'b00} - 4'(pop[j]);
        if (history_land[j]) begin
          history_write_slot[j] <= !history_write_slot[j];
        end
        if (pop[j]) begin
          history_read_pointer[j] <= history_read_pointer[j] + 3'd1;
        end
      end

      // history requests
      for (int b = 0; b < 2; b++) begin
        out_hist_ce[b] <= (|history_grant || write_grant) && access_address[8] == b[0];
        out_hist_we[b] <= write_grant && access_address[8] == b[0];
        out_hist_addr[b] <= ((|history_grant || write_grant) && access_address[8] == b[0]) ? access_address[7:0] : 8'd0;
      end

      history_tag_tap <= {history_tag_tap[2:1], history_grant};
    end
  end

  always_ff @(posedge gated_clk) begin
    history_tag_bank <= {history_tag_bank[2:1], access_address[8]};
  end

  // HISTORY WRITE-BACK OF H_t

  always_ff @(posedge gated_clk) begin
    if (rst || launch) begin
      write_pending <= 1'b0;
      write_count <= '0;
      write_address <= launch ? slot_base(hist_slot) : 9'd0;
    end
    else begin
      if (current_land && current_tag_capture[3] && current_tag_lane[3] == 2'd3) begin
        write_pending <= 1'b1;
      end
      else if (write_grant) begin
        write_pending <= 1'b0;
      end
      if (write_grant) begin
        write_count <= write_count + 8'd1;
        write_address <= write_address + 9'd1;
      end
    end
  end

  // BEAT ISSUE

  logic [10:0]     beat_subcarrier;
  logic [1:0]      beat_offset;
  logic            beat_first;
  logic            beat_last;
  logic            beat_finished;
  logic [3:0]      beat_mid;
  logic [3:0]      beat_supplied;
  logic            egress_space;
  logic            issue;
  logic [3:0][3:0] available;

  always_comb begin
    available[0] = {1'b0, current_count};
    for (int j = 1; j <= 3; j++) begin
      available[j] = history_count[j];
    end
    for (int j = 0; j < 4; j++) begin
      beat_mid[j] = (beat_subcarrier[0] ^ grid[j]) && !(grid[j] ? beat_first : beat_last);
      beat_supplied[j] = !tap_enable[j] || available[j] >= (beat_mid[j] ? 4'd2 : 4'd1);
    end
  end

  assign issue = busy && weight_ready && !beat_finished && egress_space && (&beat_supplied);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pop[j] = issue && tap_enable[j] && (beat_mid[j] || beat_last);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || launch) begin
      beat_subcarrier <= '0;
      beat_offset <= '0;
      beat_first <= 1'b1;
      beat_last <= 1'b0;
      beat_finished <= 1'b0;
    end
    else if (issue) begin
      beat_first <= beat_last;
      beat_last <= beat_subcarrier == 11'd1198;
      if (beat_last) begin
        beat_subcarrier <= '0;
        beat_offset <= beat_offset + 2'd1;
        beat_finished <= beat_offset == last_offset;
      end
      else begin
        beat_subcarrier <= beat_subcarrier + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_sweep <= 1'b0;
    end
    else if (finish) begin
      last_sweep <= 1'b0;
    end
    else if (issue && beat_first && beat_offset == last_offset) begin
      last_sweep <= 1'b1;
    end
  end

  // DATAPATH TAGS

  logic [3:0]            stage_valid;     // G, product, tap sum, total
  logic [3:0][7:0][2:0]  booth;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  // Weights switch, Booth coded, as the first beat of a sweep enters the G stage.
  always_ff @(posedge gated_clk) begin
    if (issue && beat_first) begin
      for (int j = 0; j < 4; j++) begin
        logic [16:0] extended;
        extended = {weight_table[beat_offset][j], 1'b0};
        for (int i = 0; i < 8; i++) begin
          logic [2:0] bits;
          bits = extended[2*i +: 3];
          booth[j][i][2] <= bits[2];
          booth[j][i][1] <= bits == 3'b100 || bits == 3'b011;
          booth[j][i][0] <= bits[1] ^ bits[0];
        end
      end
    end
  end

  // CHAIN DATAPATHS

  logic [CHAINS-1:0][31:0]  sample;
  logic [CHAINS-1:0][127:0] hold_word;

  for (genvar c = 0; c < CHAINS; c++) begin : gen_chain
    chest_interp u_interp (
      .clk                   (gated_clk),
      .xf_rdata              (xf_rdata[c][3:2]),
      .hist_rdata            (hist_rdata[c]),
      .current_push          (current_land),
      .current_bank          (current_tag_bank[3]),
      .current_high          (current_tag_high[3]),
      .current_write_pointer (current_write_pointer),
      .hold_capture          (current_land && current_tag_capture[3]),
      .hold_lane             (current_tag_lane[3]),
      .history_push          (history_land),
      .history_bank          (history_tag_bank[3]),
      .history_slot          (|(history_land & history_write_slot)),
      .current_read_pointer  (current_read_pointer),
      .history_read_pointer  (history_read_pointer),
      .tap_enable            (tap_enable),
      .tap_mid               (beat_mid),
      .booth                 (booth),
      .sample                (sample[c]),
      .hold_word             (hold_word[c])
    );

    for (genvar b = 0; b < 2; b++) begin : gen_bank
      assign out_hist_wdata[c][b] = out_hist_we[b] ? hold_word[c] : 128'd0;
    end
  end

  // EGRESS

  chest_egress #(
    .CHAINS (CHAINS)
  ) u_egress (
    .clk            (clk),
    .rst            (rst),
    .start          (launch),
    .symbol_base    (symbol),
    .last_offset    (last_offset),
    .reserve        (issue),
    .push           (stage_valid[3]),
    .push_data      (sample),
    .est_ready      (est_ready),
    .space          (egress_space),
    .finished       (egress_finished),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .est_symbol     (est_symbol),
    .est_subcarrier (est_subcarrier)
  );

endmodule
