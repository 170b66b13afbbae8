module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef CHEST_CHAINS
  localparam int CHAINS = `CHEST_CHAINS;
`else
  localparam int CHAINS = 2;
`endif
  localparam int CYCLES = 2000;           // core cycles watched after the release
  localparam real CORE_PERIOD_NS = 0.709;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;        // shortest reset both ports must accept
  localparam logic [31:0] ID_VALUE = 32'h4348_0000 | CHAINS;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pilot_ready;
  logic est_valid;
  logic [32*CHAINS-1:0] est_data;
  logic [7:0] est_symbol;
  logic [10:0] est_subcarrier;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  chest dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .pilot_valid(1'b0), .pilot_ready(pilot_ready), .pilot_data('0), .pilot_symbol('0), .pilot_subcarrier('0),
    .est_valid(est_valid), .est_ready(1'b1), .est_data(est_data), .est_symbol(est_symbol),
    .est_subcarrier(est_subcarrier),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(cfg_req), .cfg_write(1'b0), .cfg_addr(16'h0000),
    .cfg_wdata('0), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2);
    end
  end

  initial begin
    #2.3;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2);
    end
  end

  // WATCH
  // Outputs are sampled mid-cycle in their own domain once both resets are released.
  bit released = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int cfg_samples = 0;

  always @(negedge core_clk) begin
    if (released) begin
      core_samples++;
      if ($isunknown({pilot_ready, est_valid})) begin
        if (errors < 10)
          $display("RESETX unknown at %0.3f ns: pilot_ready %b est_valid %b", $realtime, pilot_ready, est_valid);
        errors++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (released) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) begin
        if (errors < 10)
          $display("RESETX unknown at %0.3f ns: cfg_ack %b", $realtime, cfg_ack);
        errors++;
      end
    end
  end

  // SEQUENCE
  // Both resets are held from power-up for the minimum length, then one ID read makes cfg_ack move.
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;

    repeat (200) @(posedge core_clk);
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    fork
      begin
        wait (cfg_ack === 1'b1);
        if (cfg_rdata !== ID_VALUE) begin
          $display("RESETX ID read gave %h, expected %h", cfg_rdata, ID_VALUE);
          errors++;
        end
        @(posedge cfg_clk);
        #1;
        cfg_req = 1'b0;
      end
      begin
        repeat (100) @(posedge cfg_clk);
        $display("RESETX no cfg_ack for the ID read");
        errors++;
      end
    join_any
    disable fork;

    while (core_samples < CYCLES) @(posedge core_clk);
    $display("RESETX %0d core cycles and %0d cfg cycles watched after the release, %0d errors",
             core_samples, cfg_samples, errors);
    if (errors != 0) begin
      $error("RESETX FAIL");
    end else begin
      $display("RESETX PASS");
    end
    $finish;
  end

endmodule
