// =============================================================================
// soria_bank.sv : lookup bank partition
// =============================================================================

module soria_bank
  import soria_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    req0_valid,
  input  logic [REQUEST_BITS-1:0] req0_data,
  input  logic                    req1_valid,
  input  logic [REQUEST_BITS-1:0] req1_data,
  input  logic                    req2_valid,
  input  logic [REQUEST_BITS-1:0] req2_data,
  input  logic                    req3_valid,
  input  logic [REQUEST_BITS-1:0] req3_data,
  output logic [LANES-1:0]        req_credit,

  output logic                    ev_valid,
  output logic                    ev_miss,
  output logic [EVENT_BITS-1:0]   ev_data,

  input  logic                    tw_valid,
  input  logic [1:0]              tw_way,
  input  logic [SET_BITS-1:0]     tw_set,
  input  logic [ENTRY_BITS-1:0]   tw_data,
  output logic                    tw_done,
  output logic                    table_ready,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  logic [LANES-1:0]                   push;
  logic [LANES-1:0][REQUEST_BITS-1:0] push_request;
  logic [LANES-1:0]                   head_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0] head_request;
  logic [LANES-1:0]                   lane_grant;
  logic [LANE_BITS-1:0]               granted_lane;
  logic                               lookup_grant;
  logic [SET_BITS-1:0]                lookup_set;

  logic                               clearing;
  logic [SET_BITS-1:0]                clear_set;
  logic                               ready;

  logic                               write_pending;
  logic                               write_grant;
  logic [1:0]                         write_way;
  logic [SET_BITS-1:0]                write_set;
  logic [ENTRY_BITS-1:0]              write_data;

  logic                               issue_valid;
  logic [PRICE_BITS-1:0]              issue_price;
  logic [2:0]                         issue_price_code;
  logic                               read_valid;
  logic [KEY_BITS-1:0]                read_key;
  logic [WAYS-1:0][ENTRY_BITS-1:0]    read_word;

  logic                               compare_hit;
  logic                               compare_miss;
  logic [SERIES_BITS-1:0]             compare_series;
  logic [SCALED_BITS-1:0]             scaled_price;
  logic                               price_error;
  logic [EV_SIZE_HI:EV_LANE_LO]       compare_carried;

  // Lane queues
  assign push = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign push_request = {req3_data, req2_data, req1_data, req0_data};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    soria_bank_queue u_queue (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .push         (push[lane]),
      .push_request (push_request[lane]),
      .pop          (lane_grant[lane]),
      .head_valid   (head_valid[lane]),
      .head_request (head_request[lane])
    );
  end

  // Table clear
  soria_bank_clear u_clear (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .clearing    (clearing),
    .clear_set   (clear_set),
    .table_ready (ready)
  );

  // Table write
  soria_bank_table_write u_table_write (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .tw_valid      (tw_valid),
    .tw_way        (tw_way),
    .tw_set        (tw_set),
    .tw_data       (tw_data),
    .write_grant   (write_grant),
    .write_pending (write_pending),
    .write_way     (write_way),
    .write_set     (write_set),
    .write_data    (write_data),
    .tw_done       (tw_done)
  );

  // Arbiter and credit return
  soria_bank_arbiter u_arbiter (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .table_ready   (ready),
    .write_pending (write_pending),
    .head_valid    (head_valid),
    .write_grant   (write_grant),
    .lookup_grant  (lookup_grant),
    .lane_grant    (lane_grant),
    .granted_lane  (granted_lane),
    .req_credit    (req_credit)
  );

  // Request pipeline
  soria_bank_pipeline u_pipeline (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .head_request     (head_request),
    .lane_grant       (lane_grant),
    .granted_lane     (granted_lane),
    .lookup_grant     (lookup_grant),
    .lookup_set       (lookup_set),
    .issue_valid      (issue_valid),
    .issue_price      (issue_price),
    .issue_price_code (issue_price_code),
    .read_valid       (read_valid),
    .read_key         (read_key),
    .compare_carried  (compare_carried)
  );

  // Ways
  soria_bank_ways #(
    .WAYS (WAYS)
  ) u_ways (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_set    (clear_set),
    .write_grant  (write_grant),
    .write_way    (write_way),
    .write_set    (write_set),
    .write_data   (write_data),
    .lookup_grant (lookup_grant),
    .lookup_set   (lookup_set),
    .issue_valid  (issue_valid),
    .read_word    (read_word)
  );

  // Rescale
  soria_bank_rescale u_rescale (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_price      (issue_price),
    .issue_price_code (issue_price_code),
    .read_valid       (read_valid),
    .scaled_price     (scaled_price),
    .price_error      (price_error)
  );

  // Compare
  soria_bank_compare #(
    .WAYS (WAYS)
  ) u_compare (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_key       (read_key),
    .read_word      (read_word),
    .compare_hit    (compare_hit),
    .compare_miss   (compare_miss),
    .compare_series (compare_series)
  );

  // Event
  soria_bank_event u_event (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .compare_hit     (compare_hit),
    .compare_miss    (compare_miss),
    .compare_series  (compare_series),
    .scaled_price    (scaled_price),
    .price_error     (price_error),
    .compare_carried (compare_carried),
    .ev_valid        (ev_valid),
    .ev_miss         (ev_miss),
    .ev_data         (ev_data)
  );

  assign table_ready = ready;

  // Test pins
  // Scan chains are stitched after synthesis, and nothing in the bank reads
  // test_mode, because the reset bypass for shift sits at the top.
  assign scan_out = '0;

endmodule
