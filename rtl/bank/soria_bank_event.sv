// =============================================================================
// soria_bank_event.sv : event assembly and output registers
// =============================================================================

module soria_bank_event
  import soria_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         compare_hit,
  input  logic                         compare_miss,
  input  logic [SERIES_BITS-1:0]       compare_series,
  input  logic [SCALED_BITS-1:0]       scaled_price,
  input  logic                         price_error,
  input  logic [EV_SIZE_HI:EV_LANE_LO] compare_carried,
  output logic                         ev_valid,
  output logic                         ev_miss,
  output logic [EVENT_BITS-1:0]        ev_data
);

  logic [EVENT_BITS-1:2] event_word;
  logic                  event_clock;
  logic                  valid_q;
  logic                  miss_q;
  logic [EVENT_BITS-1:2] data_q;

  // Event word
  always_comb begin
    event_word[EV_SERIES_HI:EV_SERIES_LO] = compare_series;
    event_word[EV_PRICE_HI:EV_PRICE_LO] = scaled_price;
    event_word[EV_SIZE_HI:EV_LANE_LO] = compare_carried;
    event_word[EV_PRICE_ERROR] = price_error;
  end

  // Output registers, edge 9
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      miss_q <= 1'b0;
    end else begin
      valid_q <= compare_hit;
      miss_q <= compare_miss;
    end
  end

  soria_clock_gate u_gate (
    .clock       (core_clk),
    .enable      (compare_hit),
    .scan_en     (scan_en),
    .gated_clock (event_clock)
  );

  always_ff @(posedge event_clock) begin
    data_q <= event_word;
  end

  assign ev_valid = valid_q;
  assign ev_miss = miss_q;
  assign ev_data = {data_q, 2'b00};

endmodule
