// Constants shared by the channel estimator's units.
package chest_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_STATE     = 16'h000C;
  localparam logic [15:0] ADDR_AREA_ID   = 16'h0010;
  localparam logic [15:0] ADDR_DENOISE   = 16'h0014;
  localparam logic [15:0] ADDR_DOPPLER   = 16'h0018;
  localparam logic [15:0] ADDR_GAP_LIMIT = 16'h001C;
  localparam logic [15:0] ADDR_COMMIT    = 16'h0020;
  localparam logic [15:0] ADDR_TH_LAG1   = 16'h0040;
  localparam logic [15:0] ADDR_TH_LAG2   = 16'h0060;
  localparam logic [15:0] ADDR_TH_LAG3   = 16'h0080;
  localparam logic [15:0] ADDR_WIEN_ADDR = 16'h0100;
  localparam logic [15:0] ADDR_WIEN_LO   = 16'h0104;
  localparam logic [15:0] ADDR_WIEN_HI   = 16'h0108;
  localparam logic [15:0] ADDR_PROF_ADDR = 16'h0200;
  localparam logic [15:0] ADDR_PROF_DATA = 16'h0204;

  localparam logic [31:0] ID_BASE = 32'h4348_0000;

  // RESET VALUES
  localparam logic [2:0]  ALPHA_RESET     = 3'd2;
  localparam logic [2:0]  S_RESET         = 3'd5;
  localparam logic [3:0]  XSHIFT_RESET    = 4'd11;
  localparam logic [7:0]  THRESH_RESET    = 8'd48;
  localparam logic [23:0] GAP_LIMIT_RESET = 24'h20_0000;

  function automatic logic [15:0] threshold_reset(int i);
    return 16'(32768 - 2048 * (i + 1));
  endfunction

endpackage
