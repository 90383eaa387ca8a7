// =============================================================================
// soria_bank_pipeline.sv : granted request through issue, read and compare
// =============================================================================

module soria_bank_pipeline
  import soria_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  input  logic [LANES-1:0][REQUEST_BITS-1:0] head_request,
  input  logic [LANES-1:0]                   lane_grant,
  input  logic [LANE_BITS-1:0]               granted_lane,
  input  logic                               lookup_grant,
  output logic [SET_BITS-1:0]                lookup_set,
  output logic                               issue_valid,
  output logic [PRICE_BITS-1:0]              issue_price,
  output logic [2:0]                         issue_price_code,
  output logic                               read_valid,
  output logic [KEY_BITS-1:0]                read_key,
  output logic [EV_SIZE_HI:EV_LANE_LO]       compare_carried
);

  logic [REQUEST_BITS-1:0]      granted;
  logic                         issue_clock;
  logic                         read_clock;
  logic                         compare_clock;

  logic                         issue_valid_q;
  logic [KEY_BITS-1:0]          issue_key_q;
  logic [PRICE_BITS-1:0]        issue_price_q;
  logic [2:0]                   issue_price_code_q;
  logic [EV_SIZE_HI:EV_LANE_LO] issue_carried_q;

  logic                         read_valid_q;
  logic [KEY_BITS-1:0]          read_key_q;
  logic [EV_SIZE_HI:EV_LANE_LO] read_carried_q;

  logic [EV_SIZE_HI:EV_LANE_LO] compare_carried_q;

  // Lane select
  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted = granted | (head_request[lane] & {REQUEST_BITS{lane_grant[lane]}});
    end
  end

  assign lookup_set = granted[REQ_SET_HI:REQ_SET_LO];

  // Valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= lookup_grant;
      read_valid_q <= issue_valid_q;
    end
  end

  // Issue register, edge 6
  soria_clock_gate u_issue_gate (
    .clock       (core_clk),
    .enable      (lookup_grant),
    .scan_en     (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_key_q <= granted[REQ_KEY_HI:REQ_KEY_LO];
    issue_price_q <= granted[REQ_PRICE_HI:REQ_PRICE_LO];
    issue_price_code_q <= granted[REQ_PRICE_CODE_HI:REQ_PRICE_CODE_LO];
    issue_carried_q <= {granted[REQ_SIZE_HI:REQ_PARTICIPANT_LO], granted_lane};
  end

  // Read register, edge 7
  soria_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (issue_valid_q),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_key_q <= issue_key_q;
    read_carried_q <= issue_carried_q;
  end

  // Compare register, edge 8
  soria_clock_gate u_compare_gate (
    .clock       (core_clk),
    .enable      (read_valid_q),
    .scan_en     (scan_en),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_carried_q <= read_carried_q;
  end

  assign issue_valid = issue_valid_q;
  assign issue_price = issue_price_q;
  assign issue_price_code = issue_price_code_q;
  assign read_valid = read_valid_q;
  assign read_key = read_key_q;
  assign compare_carried = compare_carried_q;

endmodule
