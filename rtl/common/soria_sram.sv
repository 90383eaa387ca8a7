// =============================================================================
// soria_sram.sv : 256 x 128 single-port SRAM wrapper
// =============================================================================

module soria_sram (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Macro quiet during shift
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~scan_en;
  assign macro_write = write & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (macro_enable)
  );

endmodule
