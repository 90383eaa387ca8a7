// =============================================================================
// soria_bank_ways.sv : table ways with their read registers
// =============================================================================

module soria_bank_ways
  import soria_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                            core_clk,
  input  logic                            scan_en,
  input  logic                            clearing,
  input  logic [SET_BITS-1:0]             clear_set,
  input  logic                            write_grant,
  input  logic [1:0]                      write_way,
  input  logic [SET_BITS-1:0]             write_set,
  input  logic [ENTRY_BITS-1:0]           write_data,
  input  logic                            lookup_grant,
  input  logic [SET_BITS-1:0]             lookup_set,
  input  logic                            issue_valid,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] read_word
);

  logic [SET_BITS-1:0]  address;
  logic [WORD_BITS-1:0] word;

  // Shared address and write word
  // The lookup set arrives last, so it takes the final select.
  always_comb begin
    if (clearing) begin
      address = clear_set;
    end else if (write_grant) begin
      address = write_set;
    end else begin
      address = lookup_set;
    end
  end

  assign word = {{(WORD_BITS - ENTRY_BITS){1'b0}}, write_data & {ENTRY_BITS{~clearing}}};

  // One macro per way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                  way_write;
    logic                  way_enable;
    logic [WORD_BITS-1:0]  macro_data;
    logic                  read_clock;
    logic [ENTRY_BITS-1:0] word_q;

    assign way_write = clearing | (write_grant & (write_way == 2'(way)));
    assign way_enable = way_write | lookup_grant;

    soria_sram u_sram (
      .clock      (core_clk),
      .scan_en    (scan_en),
      .enable     (way_enable),
      .write      (way_write),
      .address    (address),
      .write_data (word),
      .read_data  (macro_data)
    );

    // Read data, edge 7
    soria_clock_gate u_read_gate (
      .clock       (core_clk),
      .enable      (issue_valid),
      .scan_en     (scan_en),
      .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
      word_q <= macro_data[ENTRY_BITS-1:0];
    end

    assign read_word[way] = word_q;
  end

endmodule
