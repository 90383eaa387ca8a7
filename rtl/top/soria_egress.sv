// =============================================================================
// soria_egress.sv : event output registers for the eight lanes
// =============================================================================

module soria_egress
  import soria_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic [BANKS-1:0]                    bank_ev_valid,
  input  logic [BANKS-1:0][EVENT_BITS-1:0]    bank_ev_data,
  output logic [BANKS-1:0]                    ev_valid,
  output logic [BANKS-1:0][EVENT_BITS-1:0]    ev_data
);

  logic [BANKS-1:0]                   ev_valid_q;
  logic [BANKS-1:0][EVENT_BITS-1:2]   ev_data_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ev_valid_q <= '0;
    end else begin
      ev_valid_q <= bank_ev_valid;
    end
  end

  // Data follows the bank without an enable, to keep the boundary path short
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge core_clk) begin
      ev_data_q[bank] <= bank_ev_data[bank][EVENT_BITS-1:2];
    end

    // Reserved bits are driven here, so no output depends on a constant bank pin
    assign ev_data[bank] = {ev_data_q[bank], 2'b00};
  end

  assign ev_valid = ev_valid_q;

endmodule
