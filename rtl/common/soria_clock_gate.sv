// =============================================================================
// soria_clock_gate.sv : integrated clock gate with scan enable
// =============================================================================

module soria_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

endmodule
