// =============================================================================
// soria_sync.sv : two-flop synchronizer without reset
// =============================================================================

module soria_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;

  always_ff @(posedge clock) begin
    first_q <= data_in;
    second_q <= first_q;
  end

  assign data_out = second_q;

endmodule
