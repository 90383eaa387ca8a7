// =============================================================================
// soria_fh_scan_tb.sv : scan shift through the placed top and banks
// =============================================================================

`timescale 1ns/1ps

module soria_fh_scan_tb;

  import scan_shift_pkg::*;

  localparam real PERIOD       = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHAINS       = 37;
  localparam int  BANKS        = 8;
  localparam int  BANK_CHAINS  = 4;

  logic              core_clk   = 1'b0;
  logic              fab_clk    = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              fab_rst_n  = 1'b0;
  logic              test_mode  = 1'b1;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) fab_clk = ~fab_clk;

  // Top with its functional inputs at rest
  soria_fh u_top (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .rx0_valid     (1'b0),
    .rx1_valid     (1'b0),
    .rx2_valid     (1'b0),
    .rx3_valid     (1'b0),
    .rx0_data      (160'd0),
    .rx1_data      (160'd0),
    .rx2_data      (160'd0),
    .rx3_data      (160'd0),
    .rx0_ready     (),
    .rx1_ready     (),
    .rx2_ready     (),
    .rx3_ready     (),
    .ev0_valid     (),
    .ev1_valid     (),
    .ev2_valid     (),
    .ev3_valid     (),
    .ev4_valid     (),
    .ev5_valid     (),
    .ev6_valid     (),
    .ev7_valid     (),
    .ev0_data      (),
    .ev1_data      (),
    .ev2_data      (),
    .ev3_data      (),
    .ev4_data      (),
    .ev5_data      (),
    .ev6_data      (),
    .ev7_data      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
    int    bank_lengths[MAX_CHAINS];
    string chains_file;
    string bank_chains_file;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan shift: +chains=FILE names the top's chain report");
    end
    if (!$value$plusargs("bank_chains=%s", bank_chains_file)) begin
      $fatal(1, "scan shift: +bank_chains=FILE names the bank's chain report");
    end
    read_chains(chains_file, lengths);
    read_chains(bank_chains_file, bank_lengths);

    // Bank chains at the top
    // scan_in[4B+C] enters chain C of bank B and leaves at scan_out[4B+C]
    // with no top flop on the way.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int chain = 0; chain < BANK_CHAINS; chain++) begin
        if (lengths[bank * BANK_CHAINS + chain] != 0) begin
          $fatal(1, "scan shift: the top lists its own chain at bank port %0d", bank * BANK_CHAINS + chain);
        end
        lengths[bank * BANK_CHAINS + chain] = bank_lengths[chain];
      end
    end

    // Reset, then shift
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    scan_en = 1'b1;
    u_shifter.shift(lengths);

    $display("scan shift soria_fh: %0d chains, %0d failed, %0d bits checked, %0d wrong",
             CHAINS, u_shifter.failing, u_shifter.checked, u_shifter.errors);
    if (u_shifter.errors > 0) begin
      $fatal(1, "scan shift soria_fh: FAIL");
    end
    $display("scan shift soria_fh: PASS");
    $finish;
  end

endmodule
