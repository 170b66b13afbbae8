// Pass sequencer holding each RS symbol's context, restart decision and history slot.
module chest_seq (
  input  logic        clk,
  input  logic        rst,

  // ingress
  output logic        allow_new,
  input  logic        first,
  input  logic [7:0]  first_symbol,
  input  logic        abandon,
  input  logic        tag_error,
  input  logic        complete,

  // active settings
  input  logic [7:0]  area_id,
  input  logic [2:0]  alpha,
  input  logic [2:0]  s,
  input  logic [3:0]  xshift,
  input  logic [7:0]  thresh,
  input  logic [3:0]  default_class,
  input  logic [23:0] gap_limit,
  input  logic        ctrl_restart,

  // transform
  output logic        xf_start,
  output logic        xf_inverse,
  input  logic        xf_done,

  // denoise
  output logic        dn_start,
  output logic        dn_prof_valid,
  output logic [2:0]  dn_alpha,
  output logic [2:0]  dn_s,
  output logic [3:0]  dn_xshift,
  output logic [7:0]  dn_thresh,
  input  logic        dn_done,

  // Doppler
  output logic        dop_start,
  output logic [1:0]  dop_lag,
  output logic [1:0]  dop_hist_slot,
  output logic [3:0]  dop_default_class,
  output logic        dop_class_clear,
  input  logic        dop_done,
  input  logic [3:0]  dop_class,

  // output
  output logic        out_start,
  output logic [7:0]  out_rs_symbol,
  output logic [1:0]  out_depth,
  output logic [3:0]  out_class,
  output logic [1:0]  out_hist_slot,
  input  logic        out_last_sweep,
  input  logic        out_done,

  // registers
  output logic        window_busy,
  output logic        busy,
  output logic [4:0]  restart_cause,   // error, successor, area, gap, bit
  output logic [1:0]  state_depth,
  output logic [3:0]  state_class_last,
  output logic        state_class_valid,
  output logic [15:0] symbols_done
);

  typedef enum logic [2:0] {
    FRONT_EMPTY,
    FRONT_INGRESS,
    FRONT_WAIT_INVERSE,
    FRONT_INVERSE,
    FRONT_DENOISE,
    FRONT_FORWARD,
    FRONT_DOPPLER,
    FRONT_WAIT_OUTPUT
  } front_state_t;

  front_state_t front_state;
  logic         back_busy;     // a symbol is in its output pass
  logic [1:0]   hist_pointer;

  // CONTEXT OF THE FRONT SYMBOL
  logic [7:0] context_symbol;
  logic [1:0] context_depth;
  logic       context_prof_valid;
  logic [3:0] context_class;

  // RESTART CAUSES
  logic        have_previous;
  logic [7:0]  previous_area;
  logic [7:0]  successor_symbol;
  logic        pending_error;
  logic        restart_request;
  logic        profile_valid;
  logic [23:0] gap_count;
  logic        gap_over;
  logic        cause_first, cause_error, cause_successor, cause_area, cause_gap, cause_bit, restart;

  assign cause_first     = !have_previous;
  assign cause_error     = pending_error || tag_error;
  assign cause_successor = have_previous && first_symbol != successor_symbol;
  assign cause_area      = have_previous && area_id != previous_area;
  assign cause_gap       = have_previous && gap_over;
  assign cause_bit       = restart_request || ctrl_restart;
  assign restart         = cause_first || cause_error || cause_successor || cause_area || cause_gap || cause_bit;

  // direct successor of the symbol now opening
  logic [4:0] first_slot, next_slot;
  logic [7:0] first_successor;

  assign first_slot = first_symbol[7:3];
  assign next_slot  = (first_slot == 5'd19) ? 5'd0 : first_slot + 5'd1;

  always_comb begin
    case (first_symbol[2:0])
      3'd2:    first_successor = {next_slot, 3'd0};
      3'd0:    first_successor = {first_slot, 3'd4};
      default: first_successor = {next_slot, 3'd2};
    endcase
  end

  function automatic logic [1:0] lag_of(logic [2:0] symbol, logic [1:0] depth);
    case (symbol)
      3'd2:    return (depth >= 2'd1) ? 2'd1 : 2'd0;
      3'd4:    return (depth >= 2'd2) ? 2'd2 : 2'd0;
      default: return (depth == 2'd3) ? 2'd3 : 2'd0;
    endcase
  endfunction

  // Gap flag one cycle ahead: at cycle c it tells whether c - (last first pilot) > GAP_LIMIT.
  // The counter saturates, so a limit of all ones never trips.
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= '0;
      gap_over  <= 1'b0;
    end else begin
      if (first)            gap_count <= 24'd1;
      else if (~&gap_count) gap_count <= gap_count + 24'd1;

      if (first) gap_over <= gap_limit == '0;
      else       gap_over <= gap_count >= gap_limit && ~&gap_limit;
    end
  end

  // first pilot bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      have_previous      <= 1'b0;
      previous_area      <= '0;
      successor_symbol   <= '0;
      pending_error      <= 1'b0;
      restart_request    <= 1'b0;
      profile_valid      <= 1'b0;
      restart_cause      <= '0;
      dop_class_clear    <= 1'b0;
      context_symbol     <= '0;
      context_depth      <= '0;
      context_prof_valid <= 1'b0;
      dn_alpha           <= '0;
      dn_s               <= 3'd4;
      dn_xshift          <= '0;
      dn_thresh          <= '0;
      dop_default_class  <= '0;
    end else begin
      restart_cause   <= '0;
      dop_class_clear <= 1'b0;

      if (first) begin
        have_previous      <= 1'b1;
        previous_area      <= area_id;
        successor_symbol   <= first_successor;
        pending_error      <= 1'b0;
        restart_request    <= 1'b0;
        restart_cause      <= {cause_bit, cause_gap, cause_area, cause_successor, cause_error};
        dop_class_clear    <= cause_bit;
        context_symbol     <= first_symbol;
        context_depth      <= restart ? 2'd0 : (context_depth == 2'd3 ? 2'd3 : context_depth + 2'd1);
        context_prof_valid <= profile_valid && !restart;
        dn_alpha           <= alpha;
        dn_s               <= s;
        dn_xshift          <= xshift;
        dn_thresh          <= thresh;
        dop_default_class  <= default_class;
        if (restart) profile_valid <= 1'b0;
      end else begin
        if (tag_error)    pending_error   <= 1'b1;
        if (ctrl_restart) restart_request <= 1'b1;
        if (dn_done)      profile_valid   <= 1'b1;
      end
    end
  end

  assign dn_prof_valid = context_prof_valid;
  assign state_depth   = context_depth;

  // PASS CHAINING
  always_ff @(posedge clk) begin
    if (rst) begin
      front_state       <= FRONT_EMPTY;
      back_busy         <= 1'b0;
      hist_pointer      <= '0;
      xf_start          <= 1'b0;
      xf_inverse        <= 1'b0;
      dn_start          <= 1'b0;
      dop_start         <= 1'b0;
      dop_lag           <= '0;
      dop_hist_slot     <= '0;
      context_class     <= '0;
      out_start         <= 1'b0;
      out_rs_symbol     <= '0;
      out_depth         <= '0;
      out_class         <= '0;
      out_hist_slot     <= '0;
      state_class_last  <= '0;
      state_class_valid <= 1'b0;
      symbols_done      <= '0;
    end else begin
      xf_start  <= 1'b0;
      dn_start  <= 1'b0;
      dop_start <= 1'b0;
      out_start <= 1'b0;

      case (front_state)
        FRONT_INGRESS: begin
          if (abandon)       front_state <= FRONT_EMPTY;
          else if (complete) front_state <= FRONT_WAIT_INVERSE;
        end

        // The inverse transform writes pair B, so it waits until no output pass reads it.
        FRONT_WAIT_INVERSE: begin
          if (!back_busy) begin
            xf_start    <= 1'b1;
            xf_inverse  <= 1'b1;
            front_state <= FRONT_INVERSE;
          end
        end

        FRONT_INVERSE: begin
          if (xf_done) begin
            dn_start    <= 1'b1;
            front_state <= FRONT_DENOISE;
          end
        end

        FRONT_DENOISE: begin
          if (dn_done) begin
            xf_start    <= 1'b1;
            xf_inverse  <= 1'b0;
            front_state <= FRONT_FORWARD;
          end
        end

        FRONT_FORWARD: begin
          if (xf_done) begin
            dop_start     <= 1'b1;
            dop_lag       <= lag_of(context_symbol[2:0], context_depth);
            dop_hist_slot <= hist_pointer;
            front_state   <= FRONT_DOPPLER;
          end
        end

        FRONT_DOPPLER: begin
          if (dop_done) begin
            context_class    <= dop_class;
            state_class_last <= dop_class;
            if (dop_lag != 2'd0) state_class_valid <= 1'b1;
            front_state      <= FRONT_WAIT_OUTPUT;
          end
        end

        FRONT_WAIT_OUTPUT: begin
          if (!back_busy) begin
            out_start     <= 1'b1;
            out_rs_symbol <= context_symbol;
            out_depth     <= context_depth;
            out_class     <= context_class;
            out_hist_slot <= hist_pointer;
            hist_pointer  <= (hist_pointer == 2'd2) ? 2'd0 : hist_pointer + 2'd1;
            back_busy     <= 1'b1;
            front_state   <= FRONT_EMPTY;
          end
        end

        default: ;
      endcase

      // A first pilot opens the next symbol, also in the cycle that abandons the open one.
      if (first) front_state <= FRONT_INGRESS;

      if (dop_class_clear) state_class_valid <= 1'b0;

      if (out_done) begin
        back_busy    <= 1'b0;
        symbols_done <= symbols_done + 16'd1;
      end
    end
  end

  // STATUS
  assign allow_new   = front_state == FRONT_EMPTY && (!back_busy || out_last_sweep || out_done);
  assign window_busy = first || (front_state != FRONT_EMPTY && front_state != FRONT_WAIT_OUTPUT);
  assign busy        = front_state != FRONT_EMPTY || back_busy;

  // A first pilot may only arrive when no symbol is open, or together with the abandon of the open one.
  assert property (@(posedge clk) disable iff (rst)
    first |-> front_state == FRONT_EMPTY || (front_state == FRONT_INGRESS && abandon))
    else $error("first pilot while a symbol holds pair A");

endmodule
