// =============================================================================
// soria_egress.sv : event output registers for the eight lanes
// =============================================================================

module soria_egress
  import soria_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic                                scan_en,
  input  logic [BANKS-1:0]                    bank_ev_valid,
  input  logic [BANKS-1:0][EVENT_BITS-1:0]    bank_ev_data,
  output logic [BANKS-1:0]                    ev_valid,
  output logic [BANKS-1:0][EVENT_BITS-1:0]    ev_data
);

  logic [BANKS-1:0]                   ev_valid_q;
  logic [BANKS-1:0][EVENT_BITS-1:2]   ev_data_q;

  // Valid registers
  // A valid bit changes only on an event, at its end or in reset, so it is
  // clocked on those cycles alone, like the data slices beside it.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_valid
    logic valid_clock;
    logic valid_q;

    soria_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (core_reset | bank_ev_valid[bank] | valid_q),
      .scan_en     (scan_en),
      .gated_clock (valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      if (core_reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= bank_ev_valid[bank];
      end
    end

    assign ev_valid_q[bank] = valid_q;
  end

  // Data registers
  // The bank changes its event word only with ev_valid, so the word is taken
  // on those cycles alone, which leaves the outputs as they were. The 110
  // bits are clocked in slices of 16 or fewer, so that each gate drives its
  // registers without a tree of its own.
  localparam int SLICE  = 16;
  localparam int SLICES = (EVENT_BITS - 2 + SLICE - 1) / SLICE;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = 2 + slice * SLICE;
      localparam int HIGH = (LOW + SLICE - 1 < EVENT_BITS - 1) ? LOW + SLICE - 1 : EVENT_BITS - 1;
      logic             slice_clock;
      logic [HIGH:LOW]  slice_q;

      soria_clock_gate u_gate (
        .clock       (core_clk),
        .enable      (bank_ev_valid[bank]),
        .scan_en     (scan_en),
        .gated_clock (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        slice_q <= bank_ev_data[bank][HIGH:LOW];
      end

      assign ev_data_q[bank][HIGH:LOW] = slice_q;
    end

    // Reserved bits are driven here, so no output depends on a constant bank pin
    assign ev_data[bank] = {ev_data_q[bank], 2'b00};
  end

  assign ev_valid = ev_valid_q;

endmodule
