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
  logic macro_clock;

  assign macro_enable = enable & ~scan_en;
  assign macro_write = write & ~scan_en;

  // Macro clock, gated by the access
  // The macro's view charges each clock edge whether or not it is enabled, so
  // it gets an edge only on a cycle with an access: the way's write, the clear
  // sweep or the lookup grant. Without one it keeps its last read word, which
  // the read register takes only in the cycle after a lookup. In shift the
  // gate runs the clock and the macro's enables stay low.
  soria_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_en     (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (macro_enable)
  );

endmodule
