// Reset synchronizer with asynchronous assertion and two-flop release.
module chest_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) stages <= 2'b00;
    else         stages <= {stages[0], 1'b1};
  end

  // Scan mode hands the port straight through so the test controls every reset.
  assign rst_n = scan_mode ? arst_n : stages[1];

endmodule
