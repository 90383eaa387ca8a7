// =============================================================================
// soria_bank_table_write.sv : table-write holding register and done pulse
// =============================================================================

module soria_bank_table_write
  import soria_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  tw_valid,
  input  logic [1:0]            tw_way,
  input  logic [SET_BITS-1:0]   tw_set,
  input  logic [ENTRY_BITS-1:0] tw_data,
  input  logic                  write_grant,
  output logic                  write_pending,
  output logic [1:0]            write_way,
  output logic [SET_BITS-1:0]   write_set,
  output logic [ENTRY_BITS-1:0] write_data,
  output logic                  tw_done
);

  logic                  hold_clock;
  logic                  pending_q;
  logic                  done_q;
  logic [1:0]            way_q;
  logic [SET_BITS-1:0]   set_q;
  logic [ENTRY_BITS-1:0] data_q;

  // Holding register
  soria_clock_gate u_gate (
    .clock       (core_clk),
    .enable      (tw_valid),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    way_q <= tw_way;
    set_q <= tw_set;
    data_q <= tw_data;
  end

  // Pending flag and done pulse
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      pending_q <= tw_valid | (pending_q & ~write_grant);
      done_q <= write_grant;
    end
  end

  assign write_pending = pending_q;
  assign write_way = way_q;
  assign write_set = set_q;
  assign write_data = data_q;
  assign tw_done = done_q;

endmodule
