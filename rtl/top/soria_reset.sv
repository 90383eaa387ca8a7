// =============================================================================
// soria_reset.sv : core reset synchronizer and core ready flag
// =============================================================================

module soria_reset
  import soria_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic [BANKS-1:0] table_ready,
  output logic             core_reset,
  output logic [LANES-1:0] ready_reset,
  output logic             core_ready
);

  logic             rst_sync_n;
  logic             core_reset_d;
  logic             core_reset_q;
  logic [LANES-1:0] ready_reset_q;
  logic             core_ready_q;

  // Both edges synchronized
  soria_sync #(
    .WIDTH (1)
  ) u_rst_sync (
    .clock    (core_clk),
    .data_in  (core_rst_n),
    .data_out (rst_sync_n)
  );

  // Shift mode takes the pin level past the synchronizer
  assign core_reset_d = test_mode ? ~core_rst_n : ~rst_sync_n;

  // West end of the reset pipeline
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset_d;
  end

  // Copies for the ready outputs alone, so that each port path is one gate
  always_ff @(posedge core_clk) begin
    ready_reset_q <= {LANES{core_reset_d}};
  end

  // Every bank has cleared its table
  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= &table_ready;
    end
  end

  assign core_reset = core_reset_q;
  assign ready_reset = ready_reset_q;
  assign core_ready = core_ready_q;

endmodule
