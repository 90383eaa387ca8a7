// =============================================================================
// soria_bank_compare.sv : way compare and series select
// =============================================================================

module soria_bank_compare
  import soria_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  input  logic                            read_valid,
  input  logic [KEY_BITS-1:0]             read_key,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] read_word,
  output logic                            compare_hit,
  output logic                            compare_miss,
  output logic [SERIES_BITS-1:0]          compare_series
);

  logic [WAYS-1:0]        match;
  logic [WAYS-1:0]        first;
  logic                   lower_match;
  logic                   hit;
  logic [SERIES_BITS-1:0] series;
  logic                   compare_clock;

  logic                   hit_q;
  logic                   miss_q;
  logic [SERIES_BITS-1:0] series_q;

  // Key equality per way
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      match[way] = read_word[way][WORD_VALID] & (read_word[way][WORD_KEY_HI:WORD_KEY_LO] == read_key);
    end
  end

  // Lowest matching way wins
  always_comb begin
    lower_match = 1'b0;
    series = '0;
    for (int way = 0; way < WAYS; way++) begin
      first[way] = match[way] & ~lower_match;
      lower_match = lower_match | match[way];
      series = series | (read_word[way][WORD_SERIES_HI:WORD_SERIES_LO] & {SERIES_BITS{first[way]}});
    end
  end

  assign hit = |match;

  // Compare register, edge 8
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_q <= 1'b0;
      miss_q <= 1'b0;
    end else begin
      hit_q <= read_valid & hit;
      miss_q <= read_valid & ~hit;
    end
  end

  soria_clock_gate u_compare_gate (
    .clock       (core_clk),
    .enable      (read_valid),
    .scan_en     (scan_en),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    series_q <= series;
  end

  assign compare_hit = hit_q;
  assign compare_miss = miss_q;
  assign compare_series = series_q;

endmodule
