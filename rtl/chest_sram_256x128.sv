// Single-port 256x128 memory with a registered read-data output.
module chest_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         read_pending;
  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro output is valid only in the cycle after a read, so capture it then and hold.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
    if (read_pending) rdata <= macro_rdata;
  end

endmodule
