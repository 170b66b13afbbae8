// Estimate port of the output pass: credit-counted queue and registered est_ outputs.
module chest_egress #(
  parameter int CHAINS = 2,
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic [7:0]              symbol_base,
  input  logic [1:0]              last_offset,
  input  logic                    reserve,        // a beat enters the datapath
  input  logic                    push,           // its estimate leaves the datapath
  input  logic [32*CHAINS-1:0]    push_data,
  input  logic                    est_ready,
  output logic                    space,
  output logic                    finished,       // pulse: the final estimate was accepted
  output logic                    est_valid,
  output logic [32*CHAINS-1:0]    est_data,
  output logic [7:0]              est_symbol,
  output logic [10:0]             est_subcarrier
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // QUEUE

  logic [DEPTH-1:0][32*CHAINS-1:0] queue;
  logic [POINTER_BITS:0]           write_pointer;
  logic [POINTER_BITS:0]           read_pointer;
  logic [POINTER_BITS:0]           reserved;
  logic                            queue_empty;
  logic                            pop;

  assign queue_empty = write_pointer == read_pointer;
  assign pop = !queue_empty && (!est_valid || est_ready);
  assign space = reserved < (POINTER_BITS + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer[POINTER_BITS-1:0]] <= push_data;
    end
  end

  // Credits cover every beat from its entry into the datapath until it leaves the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      reserved <= reserved + (POINTER_BITS + 1)'(reserve) - (POINTER_BITS + 1)'(pop);
    end
  end

  // TAG COUNTERS

  logic [10:0]                     next_subcarrier;
  logic [1:0]                      next_offset;
  logic                            next_last;
  logic                            est_last;

  assign next_last = next_subcarrier == 11'd1199 && next_offset == last_offset;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      next_subcarrier <= '0;
      next_offset <= '0;
    end
    else if (pop) begin
      if (next_subcarrier == 11'd1199) begin
        next_subcarrier <= '0;
        next_offset <= next_offset + 2'd1;
      end
      else begin
        next_subcarrier <= next_subcarrier + 11'd1;
      end
    end
  end

  // OUTPUT REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_data <= '0;
      est_symbol <= '0;
      est_subcarrier <= '0;
      est_last <= 1'b0;
      finished <= 1'b0;
    end
    else begin
      if (pop) begin
        est_valid <= 1'b1;
        est_data <= queue[read_pointer[POINTER_BITS-1:0]];
        est_symbol <= {symbol_base[7:3], symbol_base[2:0] + {1'b0, next_offset}};
        est_subcarrier <= next_subcarrier;
        est_last <= next_last;
      end
      else if (est_ready) begin
        est_valid <= 1'b0;
      end
      finished <= est_valid && est_ready && est_last;
    end
  end

endmodule
