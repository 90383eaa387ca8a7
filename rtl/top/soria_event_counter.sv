// =============================================================================
// soria_event_counter.sv : 32-bit wrapping event counter
// =============================================================================

module soria_event_counter (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic [31:0] count_q;
  logic        count_clock;

  // Counter clock
  // The count moves only on an event or a reset, so its registers are clocked
  // on those cycles alone. Synthesis folds the enable into the adder and
  // would leave them clocked on every cycle.
  soria_clock_gate u_gate (
    .clock       (core_clk),
    .enable      (core_reset | increment),
    .scan_en     (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (core_reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 32'd1;
    end
  end

  assign count = count_q;

endmodule
