// Four-phase register port on cfg_clk bridged to single register accesses on core_clk.
module chest_cfg_bridge (
  // cfg_clk side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_arst_n,
  input  logic        scan_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  // CROSSING SIGNALS
  logic        request_level;   // cfg_clk flop, synchronized into core_clk
  logic        held_write;      // cfg_clk flops, read by core_clk only while the request is seen
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        done_level;      // core_clk flop, synchronized into cfg_clk
  logic [31:0] held_rdata;      // core_clk flops, read by cfg_clk only while done is seen

  // ======================================================================
  // CFG_CLK DOMAIN
  // ======================================================================

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_ARM,
    CFG_WAIT,
    CFG_RETRY,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic       ack_q;
  logic       core_up;
  logic       done_low_sync;
  logic       done_seen;

  // Core-up flag: cleared at once by the core reset port, set two cfg_clk edges after its release.
  chest_reset_sync u_core_up (
    .clk       (cfg_clk),
    .arst_n    (core_arst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_up)
  );

  // The inverted level resets to "done high", so after a cfg reset the next access waits until
  // the core has really dropped done.
  chest_sync #(.WIDTH(1)) u_done_sync (
    .clk (cfg_clk),
    .rst (~cfg_rst_n),
    .d   (~done_level),
    .q   (done_low_sync)
  );

  assign done_seen = ~done_low_sync;

  // request capture
  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_IDLE && cfg_req && !done_seen) begin
      held_write <= cfg_write;
      held_addr  <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state     <= CFG_IDLE;
      request_level <= 1'b0;
      ack_q         <= 1'b0;
      cfg_rdata     <= '0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req && !done_seen) cfg_state <= CFG_ARM;
        end

        CFG_ARM: begin
          request_level <= 1'b1;
          cfg_state     <= CFG_WAIT;
        end

        // A core reset seen at any edge while the request is out drops the request, and the
        // access is launched again once the core is up and done has fallen.
        CFG_WAIT: begin
          if (!core_up) begin
            request_level <= 1'b0;
            cfg_state     <= CFG_RETRY;
          end else if (done_seen) begin
            // The request falls with the ack, so a core reset during the ack phase
            // cannot make the core perform the acknowledged access again.
            cfg_rdata     <= held_rdata;
            ack_q         <= 1'b1;
            request_level <= 1'b0;
            cfg_state     <= CFG_ACK;
          end
        end

        CFG_RETRY: begin
          if (core_up && !done_seen) cfg_state <= CFG_ARM;
        end

        CFG_ACK: begin
          if (!cfg_req) begin
            ack_q     <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end

        default: cfg_state <= CFG_IDLE;
      endcase
    end
  end

  // The ack falls at once when the cfg reset asserts, ahead of the synchronous clear.
  assign cfg_ack = ack_q & cfg_rst_n;

  // ======================================================================
  // CORE_CLK DOMAIN
  // ======================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        request_dropped;

  chest_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request_level),
    .q   (request_seen)
  );

  // access command
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // Read data are kept through a core reset, since the cfg side may still be sampling them.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && reg_done) held_rdata <= reg_rdata;
  end

  // An access whose request fell while it ran is completed without raising done, so the
  // cfg side never takes its result for a later request.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state      <= CORE_IDLE;
      reg_req         <= 1'b0;
      request_dropped <= 1'b0;
      done_level      <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            reg_req         <= 1'b1;
            request_dropped <= 1'b0;
            core_state      <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (!request_seen) request_dropped <= 1'b1;
          if (reg_done) begin
            if (request_dropped || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              done_level <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end

        CORE_DONE: begin
          if (!request_seen) begin
            done_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: core_state <= CORE_IDLE;
      endcase
    end
  end

endmodule
