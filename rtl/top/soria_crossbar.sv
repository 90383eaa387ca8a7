// =============================================================================
// soria_crossbar.sv : launch registers and credit counters, 4 x 8
// =============================================================================

module soria_crossbar
  import soria_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  input  logic [LANES-1:0]                      request_valid,
  input  logic [LANES-1:0][BANK_BITS-1:0]       request_bank,
  input  logic [LANES-1:0][REQUEST_BITS-1:0]    request_data,
  output logic [LANES-1:0]                      advance,

  output logic [LANES-1:0][BANKS-1:0]           req_valid,
  output logic [LANES-1:0][REQUEST_BITS-1:0]    req_data,
  input  logic [BANKS-1:0][LANES-1:0]           req_credit
);

  localparam logic [2:0] CREDITS = 3'(QUEUE_SIZE);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic                      pending_q;
    logic [BANKS-1:0]          valid_q;
    logic [BANK_BITS-1:0]      bank_q;
    logic [REQUEST_BITS-1:0]   data_q;
    logic [BANKS-1:0][2:0]     credit_q;

    logic                      candidate_valid;
    logic [BANK_BITS-1:0]      candidate_bank;
    logic [BANKS-1:0]          has_credit;
    logic                      credit_ok;
    logic [BANKS-1:0]          send;

    // Credit check for the held request, else for the one arriving
    assign candidate_valid = pending_q | request_valid[lane];
    assign candidate_bank = pending_q ? bank_q : request_bank[lane];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_has_credit
      assign has_credit[bank] = |credit_q[bank];
    end

    assign credit_ok = has_credit[candidate_bank];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_send
      assign send[bank] = candidate_valid & credit_ok & (candidate_bank == BANK_BITS'(bank));
    end

    // Launch register, with pending set while a request waits for credit
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        pending_q <= 1'b0;
        valid_q <= '0;
      end else begin
        pending_q <= candidate_valid & ~credit_ok;
        valid_q <= send;
      end
    end

    always_ff @(posedge core_clk) begin
      if (~pending_q) begin
        bank_q <= request_bank[lane];
        data_q <= request_data[lane];
      end
    end

    // Credit counters, one per bank
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          credit_q[bank] <= CREDITS;
        end else begin
          case ({req_credit[bank][lane], send[bank]})
            2'b10: credit_q[bank] <= credit_q[bank] + 3'd1;
            2'b01: credit_q[bank] <= credit_q[bank] - 3'd1;
            default: credit_q[bank] <= credit_q[bank];
          endcase
        end
      end
    end

    // The whole lane holds while the launch register waits
    assign advance[lane] = ~pending_q;
    assign req_valid[lane] = valid_q;
    assign req_data[lane] = data_q;

  end

endmodule
