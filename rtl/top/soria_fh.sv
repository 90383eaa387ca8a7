// =============================================================================
// soria_fh.sv : Soria-FH options decode top level
// =============================================================================

module soria_fh
  import soria_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_rst_n,

  input  logic                   rx0_valid,
  output logic                   rx0_ready,
  input  logic [RECORD_BITS-1:0] rx0_data,

  input  logic                   rx1_valid,
  output logic                   rx1_ready,
  input  logic [RECORD_BITS-1:0] rx1_data,

  input  logic                   rx2_valid,
  output logic                   rx2_ready,
  input  logic [RECORD_BITS-1:0] rx2_data,

  input  logic                   rx3_valid,
  output logic                   rx3_ready,
  input  logic [RECORD_BITS-1:0] rx3_data,

  output logic                   ev0_valid,
  output logic [EVENT_BITS-1:0]  ev0_data,

  output logic                   ev1_valid,
  output logic [EVENT_BITS-1:0]  ev1_data,

  output logic                   ev2_valid,
  output logic [EVENT_BITS-1:0]  ev2_data,

  output logic                   ev3_valid,
  output logic [EVENT_BITS-1:0]  ev3_data,

  output logic                   ev4_valid,
  output logic [EVENT_BITS-1:0]  ev4_data,

  output logic                   ev5_valid,
  output logic [EVENT_BITS-1:0]  ev5_data,

  output logic                   ev6_valid,
  output logic [EVENT_BITS-1:0]  ev6_data,

  output logic                   ev7_valid,
  output logic [EVENT_BITS-1:0]  ev7_data,

  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [36:0]            scan_in,
  output logic [36:0]            scan_out
);

  // Reset and readiness
  logic                                core_reset;
  logic [LANES-1:0]                    ready_reset;
  logic                                core_ready;
  logic                                bank_rst_n;

  // Ingress lanes
  logic [LANES-1:0]                    rx_valid;
  logic [LANES-1:0][RECORD_BITS-1:0]   rx_data;
  logic [LANES-1:0]                    rx_ready;
  logic [LANES-1:0]                    advance;
  logic [LANES-1:0]                    request_valid;
  logic [LANES-1:0][BANK_BITS-1:0]     request_bank;
  logic [LANES-1:0][REQUEST_BITS-1:0]  request_data;
  logic [LANES-1:0]                    accepted;
  logic [LANES-1:0]                    category_drop;
  logic [LANES-1:0]                    bad_record;
  logic [LANES-1:0]                    stall;

  // Crossbar
  logic [LANES-1:0][BANKS-1:0]         req_valid;
  logic [LANES-1:0][REQUEST_BITS-1:0]  req_data;
  logic [BANKS-1:0][LANES-1:0]         bank_credit;

  // Bank outputs
  logic [BANKS-1:0]                    bank_ev_valid;
  logic [BANKS-1:0]                    bank_ev_miss;
  logic [BANKS-1:0][EVENT_BITS-1:0]    bank_ev_data;
  logic [BANKS-1:0]                    bank_tw_done;
  logic [BANKS-1:0]                    bank_table_ready;

  // Egress
  logic [BANKS-1:0]                    ev_valid;
  logic [BANKS-1:0][EVENT_BITS-1:0]    ev_data;

  // Table-write bus
  logic [BANKS-1:0]                    west_tw_valid;
  logic [1:0]                          west_tw_way;
  logic [SET_BITS-1:0]                 west_tw_set;
  logic [ENTRY_BITS-1:0]               west_tw_data;
  logic [BANKS-1:0]                    tw_valid;
  logic [1:0]                          tw_way;
  logic [SET_BITS-1:0]                 tw_set;
  logic [ENTRY_BITS-1:0]               tw_data;

  // Bridge crossing
  logic                                bridge_request;
  logic                                bridge_command_read;
  logic [5:0]                          bridge_command_index;
  logic [BANK_BITS-1:0]                staging_bank;
  logic [1:0]                          staging_way;
  logic [SET_BITS-1:0]                 staging_set;
  logic [ENTRY_BITS-1:0]               staging_data;
  logic                                bridge_acknowledge;
  logic [31:0]                         bridge_read_data;

  // Counter read
  logic [4:0]                          read_index;
  logic [31:0]                         lane_value;
  logic [31:0]                         bank_value;

  // Reset and test
  soria_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .table_ready (bank_table_ready),
    .core_reset  (core_reset),
    .ready_reset (ready_reset),
    .core_ready  (core_ready)
  );

  // Ingress lanes
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx0_ready = rx_ready[0];
  assign rx1_ready = rx_ready[1];
  assign rx2_ready = rx_ready[2];
  assign rx3_ready = rx_ready[3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    soria_ingress u_ingress (
      .core_clk            (core_clk),
      .core_reset          (core_reset),
      .ready_reset         (ready_reset[lane]),
      .core_ready          (core_ready),
      .rx_valid            (rx_valid[lane]),
      .rx_data             (rx_data[lane][RECORD_BITS-1:REC_SIZE_LO]),
      .rx_ready            (rx_ready[lane]),
      .advance             (advance[lane]),
      .request_valid       (request_valid[lane]),
      .request_bank        (request_bank[lane]),
      .request_data        (request_data[lane]),
      .accepted_pulse      (accepted[lane]),
      .category_drop_pulse (category_drop[lane]),
      .bad_record_pulse    (bad_record[lane]),
      .held_off_pulse      (stall[lane])
    );
  end

  // Crossbar
  soria_crossbar u_crossbar (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .request_data  (request_data),
    .advance       (advance),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (bank_credit)
  );

  // Spine transport
  soria_spine u_spine (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .west_tw_valid (west_tw_valid),
    .west_tw_way   (west_tw_way),
    .west_tw_set   (west_tw_set),
    .west_tw_data  (west_tw_data),
    .tw_valid      (tw_valid),
    .tw_way        (tw_way),
    .tw_set        (tw_set),
    .tw_data       (tw_data),
    .bank_rst_n    (bank_rst_n)
  );

  // Lookup banks
  soria_bank u_bank0 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][0]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][0]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][0]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][0]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[0]),
    .ev_valid    (bank_ev_valid[0]),
    .ev_miss     (bank_ev_miss[0]),
    .ev_data     (bank_ev_data[0]),
    .tw_valid    (tw_valid[0]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[0]),
    .table_ready (bank_table_ready[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  soria_bank u_bank1 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][1]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][1]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][1]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][1]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[1]),
    .ev_valid    (bank_ev_valid[1]),
    .ev_miss     (bank_ev_miss[1]),
    .ev_data     (bank_ev_data[1]),
    .tw_valid    (tw_valid[1]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[1]),
    .table_ready (bank_table_ready[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  soria_bank u_bank2 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][2]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][2]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][2]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][2]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[2]),
    .ev_valid    (bank_ev_valid[2]),
    .ev_miss     (bank_ev_miss[2]),
    .ev_data     (bank_ev_data[2]),
    .tw_valid    (tw_valid[2]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[2]),
    .table_ready (bank_table_ready[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  soria_bank u_bank3 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][3]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][3]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][3]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][3]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[3]),
    .ev_valid    (bank_ev_valid[3]),
    .ev_miss     (bank_ev_miss[3]),
    .ev_data     (bank_ev_data[3]),
    .tw_valid    (tw_valid[3]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[3]),
    .table_ready (bank_table_ready[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  soria_bank u_bank4 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][4]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][4]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][4]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][4]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[4]),
    .ev_valid    (bank_ev_valid[4]),
    .ev_miss     (bank_ev_miss[4]),
    .ev_data     (bank_ev_data[4]),
    .tw_valid    (tw_valid[4]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[4]),
    .table_ready (bank_table_ready[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  soria_bank u_bank5 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][5]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][5]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][5]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][5]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[5]),
    .ev_valid    (bank_ev_valid[5]),
    .ev_miss     (bank_ev_miss[5]),
    .ev_data     (bank_ev_data[5]),
    .tw_valid    (tw_valid[5]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[5]),
    .table_ready (bank_table_ready[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  soria_bank u_bank6 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][6]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][6]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][6]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][6]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[6]),
    .ev_valid    (bank_ev_valid[6]),
    .ev_miss     (bank_ev_miss[6]),
    .ev_data     (bank_ev_data[6]),
    .tw_valid    (tw_valid[6]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[6]),
    .table_ready (bank_table_ready[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  soria_bank u_bank7 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .req0_valid  (req_valid[0][7]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1][7]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2][7]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3][7]),
    .req3_data   (req_data[3]),
    .req_credit  (bank_credit[7]),
    .ev_valid    (bank_ev_valid[7]),
    .ev_miss     (bank_ev_miss[7]),
    .ev_data     (bank_ev_data[7]),
    .tw_valid    (tw_valid[7]),
    .tw_way      (tw_way),
    .tw_set      (tw_set),
    .tw_data     (tw_data),
    .tw_done     (bank_tw_done[7]),
    .table_ready (bank_table_ready[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // Top chains are stitched after synthesis
  assign scan_out[36:32] = '0;

  // Egress
  soria_egress u_egress (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .bank_ev_valid (bank_ev_valid),
    .bank_ev_data  (bank_ev_data),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data)
  );

  assign ev0_valid = ev_valid[0];
  assign ev1_valid = ev_valid[1];
  assign ev2_valid = ev_valid[2];
  assign ev3_valid = ev_valid[3];
  assign ev4_valid = ev_valid[4];
  assign ev5_valid = ev_valid[5];
  assign ev6_valid = ev_valid[6];
  assign ev7_valid = ev_valid[7];

  assign ev0_data = ev_data[0];
  assign ev1_data = ev_data[1];
  assign ev2_data = ev_data[2];
  assign ev3_data = ev_data[3];
  assign ev4_data = ev_data[4];
  assign ev5_data = ev_data[5];
  assign ev6_data = ev_data[6];
  assign ev7_data = ev_data[7];

  // AHB bridge, fabric half
  soria_bridge_fab u_bridge_fab (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .request           (bridge_request),
    .command_read      (bridge_command_read),
    .command_index     (bridge_command_index),
    .staging_bank      (staging_bank),
    .staging_way       (staging_way),
    .staging_set       (staging_set),
    .staging_data      (staging_data),
    .acknowledge       (bridge_acknowledge),
    .core_ready        (core_ready),
    .read_data         (bridge_read_data)
  );

  // AHB bridge, core half
  soria_bridge_core u_bridge_core (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_ready    (core_ready),
    .request       (bridge_request),
    .command_read  (bridge_command_read),
    .command_index (bridge_command_index),
    .staging_bank  (staging_bank),
    .staging_way   (staging_way),
    .staging_set   (staging_set),
    .staging_data  (staging_data),
    .acknowledge   (bridge_acknowledge),
    .read_data     (bridge_read_data),
    .tw_valid      (west_tw_valid),
    .tw_way        (west_tw_way),
    .tw_set        (west_tw_set),
    .tw_data       (west_tw_data),
    .tw_done       (bank_tw_done),
    .read_index    (read_index),
    .lane_value    (lane_value),
    .bank_value    (bank_value)
  );

  // Counters
  soria_counters u_counters (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .accepted      (accepted),
    .category_drop (category_drop),
    .bad_record    (bad_record),
    .stall         (stall),
    .hit           (ev_valid),
    .bank_miss     (bank_ev_miss),
    .bank_tw_done  (bank_tw_done),
    .read_index    (read_index),
    .lane_value    (lane_value),
    .bank_value    (bank_value)
  );

endmodule
