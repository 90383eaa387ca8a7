// =============================================================================
// soria_bank_scan_tb.sv : scan shift through the placed bank netlist
// =============================================================================

`timescale 1ns/1ps

module soria_bank_scan_tb;

  import scan_shift_pkg::*;

  localparam real PERIOD       = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHAINS       = 4;

  logic              core_clk   = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              test_mode  = 1'b1;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // Bank with its functional inputs at rest
  soria_bank u_bank (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req0_valid  (1'b0),
    .req1_valid  (1'b0),
    .req2_valid  (1'b0),
    .req3_valid  (1'b0),
    .req0_data   (169'd0),
    .req1_data   (169'd0),
    .req2_data   (169'd0),
    .req3_data   (169'd0),
    .req_credit  (),
    .ev_valid    (),
    .ev_miss     (),
    .ev_data     (),
    .tw_valid    (1'b0),
    .tw_way      (2'd0),
    .tw_set      (8'd0),
    .tw_data     (108'd0),
    .tw_done     (),
    .table_ready (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(
    .CHAINS (CHAINS)
  ) u_shifter (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    int    lengths[MAX_CHAINS];
    string chains_file;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan shift: +chains=FILE names the bank's chain report");
    end
    read_chains(chains_file, lengths);

    // Reset, then shift
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    scan_en = 1'b1;
    u_shifter.shift(lengths);

    $display("scan shift soria_bank: %0d chains, %0d failed, %0d bits checked, %0d wrong",
             CHAINS, u_shifter.failing, u_shifter.checked, u_shifter.errors);
    if (u_shifter.errors > 0) begin
      $fatal(1, "scan shift soria_bank: FAIL");
    end
    $display("scan shift soria_bank: PASS");
    $finish;
  end

endmodule
