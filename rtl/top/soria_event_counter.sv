// =============================================================================
// soria_event_counter.sv : 32-bit wrapping event counter
// =============================================================================

module soria_event_counter (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        increment,
  output logic [31:0] count
);

  logic [31:0] count_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
    end else if (increment) begin
      count_q <= count_q + 32'd1;
    end
  end

  assign count = count_q;

endmodule
