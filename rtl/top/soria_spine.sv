// =============================================================================
// soria_spine.sv : spine middle table-write and reset registers
// =============================================================================

module soria_spine
  import soria_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,

  input  logic [BANKS-1:0]      west_tw_valid,
  input  logic [1:0]            west_tw_way,
  input  logic [SET_BITS-1:0]   west_tw_set,
  input  logic [ENTRY_BITS-1:0] west_tw_data,

  output logic [BANKS-1:0]      tw_valid,
  output logic [1:0]            tw_way,
  output logic [SET_BITS-1:0]   tw_set,
  output logic [ENTRY_BITS-1:0] tw_data,
  output logic                  bank_rst_n
);

  logic                  bank_rst_n_q;
  logic [BANKS-1:0]      tw_valid_q;
  logic [1:0]            tw_way_q;
  logic [SET_BITS-1:0]   tw_set_q;
  logic [ENTRY_BITS-1:0] tw_data_q;

  // Second reset pipeline stage
  always_ff @(posedge core_clk) begin
    bank_rst_n_q <= ~core_reset;
  end

  // Table-write pipeline register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tw_valid_q <= '0;
    end else begin
      tw_valid_q <= west_tw_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tw_way_q <= west_tw_way;
    tw_set_q <= west_tw_set;
    tw_data_q <= west_tw_data;
  end

  assign tw_valid = tw_valid_q;
  assign tw_way = tw_way_q;
  assign tw_set = tw_set_q;
  assign tw_data = tw_data_q;
  assign bank_rst_n = bank_rst_n_q;

endmodule
