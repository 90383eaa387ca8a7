// =============================================================================
// soria_bank_arbiter.sv : table-write priority and lane round robin
// =============================================================================

module soria_bank_arbiter
  import soria_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 table_ready,
  input  logic                 write_pending,
  input  logic [LANES-1:0]     head_valid,
  output logic                 write_grant,
  output logic                 lookup_grant,
  output logic [LANES-1:0]     lane_grant,
  output logic [LANE_BITS-1:0] granted_lane,
  output logic [LANES-1:0]     req_credit
);

  logic [LANE_BITS-1:0] last_lane_q;
  logic [LANES-1:0]     credit_q;
  logic [LANES-1:0]     lane_request;
  logic [LANES-1:0]     after_last;
  logic [LANES-1:0]     request_after_last;

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] seen;
    lowest_one = '0;
    seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lowest_one[lane] = bits[lane] & ~|seen;
      seen[lane] = bits[lane];
    end
  endfunction

  // Fixed priority for the table write
  assign write_grant = table_ready & write_pending;
  assign lane_request = head_valid & {LANES{table_ready & ~write_pending}};
  assign lookup_grant = |lane_request;

  // Round robin from the lane after the last grant
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      after_last[lane] = (LANE_BITS'(lane) > last_lane_q);
    end
  end

  assign request_after_last = lane_request & after_last;
  assign lane_grant = (|request_after_last) ? lowest_one(request_after_last) : lowest_one(lane_request);

  assign granted_lane = {lane_grant[3] | lane_grant[2], lane_grant[3] | lane_grant[1]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_lane_q <= LANE_BITS'(LANES - 1);
    end else if (lookup_grant) begin
      last_lane_q <= granted_lane;
    end
  end

  // Credit return
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= lane_grant;
    end
  end

  assign req_credit = credit_q;

endmodule
