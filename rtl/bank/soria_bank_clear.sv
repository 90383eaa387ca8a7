// =============================================================================
// soria_bank_clear.sv : table clear after reset
// =============================================================================

module soria_bank_clear
  import soria_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic                clearing,
  output logic [SET_BITS-1:0] clear_set,
  output logic                table_ready
);

  logic [SET_BITS-1:0] clear_set_q;
  logic                ready_q;

  // One set of every way per cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_set_q <= '0;
      ready_q <= 1'b0;
    end else if (!ready_q) begin
      clear_set_q <= clear_set_q + 1'b1;
      ready_q <= &clear_set_q;
    end
  end

  assign clearing = ~ready_q;
  assign clear_set = clear_set_q;
  assign table_ready = ready_q;

endmodule
