// =============================================================================
// soria_counters.sv : lane and bank event counters with read select
// =============================================================================

module soria_counters
  import soria_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic [LANES-1:0]              accepted,
  input  logic [LANES-1:0]              category_drop,
  input  logic [LANES-1:0]              bad_record,
  input  logic [LANES-1:0]              stall,

  input  logic [BANKS-1:0]              hit,
  input  logic [BANKS-1:0]              bank_miss,
  input  logic [BANKS-1:0]              bank_tw_done,

  input  logic [4:0]                    read_index,
  output logic [31:0]                   lane_value,
  output logic [31:0]                   bank_value
);

  logic [BANKS-1:0]                miss_q;
  logic [BANKS-1:0]                tw_done_q;
  logic [LANES-1:0][3:0][31:0]     lane_count;
  logic [BANKS-1:0][3:0][31:0]     bank_count;
  logic [31:0]                     lane_value_q;
  logic [31:0]                     bank_value_q;

  // Bank pulses taken at the spine
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      miss_q <= '0;
      tw_done_q <= '0;
    end else begin
      miss_q <= bank_miss;
      tw_done_q <= bank_tw_done;
    end
  end

  // Per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    soria_event_counter u_accepted (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .increment  (accepted[lane]),
      .count      (lane_count[lane][0])
    );

    soria_event_counter u_category_drop (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .increment  (category_drop[lane]),
      .count      (lane_count[lane][1])
    );

    soria_event_counter u_bad_record (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .increment  (bad_record[lane]),
      .count      (lane_count[lane][2])
    );

    soria_event_counter u_stall (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .increment  (stall[lane]),
      .count      (lane_count[lane][3])
    );
  end

  // Per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    soria_event_counter u_hit (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .increment  (hit[bank]),
      .count      (bank_count[bank][0])
    );

    soria_event_counter u_miss (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .increment  (miss_q[bank]),
      .count      (bank_count[bank][1])
    );

    soria_event_counter u_table_write (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .increment  (tw_done_q[bank]),
      .count      (bank_count[bank][2])
    );

    assign bank_count[bank][3] = '0;
  end

  // Read select, first stage
  always_ff @(posedge core_clk) begin
    lane_value_q <= lane_count[read_index[3:2]][read_index[1:0]];
    bank_value_q <= bank_count[read_index[4:2]][read_index[1:0]];
  end

  assign lane_value = lane_value_q;
  assign bank_value = bank_value_q;

endmodule
