// Reset synchronizer with asynchronous assertion and two-flop release.
module chest_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stages;
  logic       function_mode;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) stages <= 2'b00;
    else         stages <= {stages[0], 1'b1};
  end

  // Scan mode hands the port straight through. Kit cells keep the bypass free of a consensus term, which would
  // let the raw reset through in function mode.
  INVx1_ASAP7_75t_L u_mode_inv (.A(scan_mode), .Y(function_mode));
  AO22x1_ASAP7_75t_L u_bypass (.A1(scan_mode), .A2(arst_n), .B1(function_mode), .B2(stages[1]), .Y(rst_n));

endmodule
