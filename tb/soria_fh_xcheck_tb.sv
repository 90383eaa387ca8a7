// =============================================================================
// soria_fh_xcheck_tb.sv : control outputs known after reset, from X
// =============================================================================

`timescale 1ns/1ps

module soria_fh_xcheck_tb;

  import soria_model_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES  = 8;
  localparam int READY_RISE_FIRST  = 262;
  localparam int READY_RISE_LIMIT  = 263;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin : core_clock
    forever begin
      #0.4;
      core_clk = ~core_clk;
    end
  end

  initial begin : fab_clock
    #0.37;
    forever begin
      #1.0;
      fab_clk = ~fab_clk;
    end
  end

  // Ports
  logic         rx_valid [4];
  logic         rx_ready [4];
  logic [159:0] rx_data  [4];
  logic         ev_valid [8];
  logic [111:0] ev_data  [8];
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [36:0]  scan_out;

  soria_fh dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .rx0_valid     (rx_valid[0]),
    .rx0_ready     (rx_ready[0]),
    .rx0_data      (rx_data[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_ready     (rx_ready[1]),
    .rx1_data      (rx_data[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_ready     (rx_ready[2]),
    .rx2_data      (rx_data[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_ready     (rx_ready[3]),
    .rx3_data      (rx_data[3]),
    .ev0_valid     (ev_valid[0]),
    .ev0_data      (ev_data[0]),
    .ev1_valid     (ev_valid[1]),
    .ev1_data      (ev_data[1]),
    .ev2_valid     (ev_valid[2]),
    .ev2_data      (ev_data[2]),
    .ev3_valid     (ev_valid[3]),
    .ev3_data      (ev_data[3]),
    .ev4_valid     (ev_valid[4]),
    .ev4_data      (ev_data[4]),
    .ev5_valid     (ev_valid[5]),
    .ev5_data      (ev_data[5]),
    .ev6_valid     (ev_valid[6]),
    .ev6_data      (ev_data[6]),
    .ev7_valid     (ev_valid[7]),
    .ev7_data      (ev_data[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (37'b0),
    .scan_out      (scan_out)
  );

  // Checks
  int errors = 0;
  int core_low = 0;
  int core_high = 0;
  int fab_low = 0;
  bit core_judged = 1'b0;
  bit fab_judged = 1'b0;

  always @(posedge core_clk) begin
    core_low <= core_rst_n ? 0 : core_low + 1;
    core_high <= core_rst_n ? core_high + 1 : 0;
  end

  always @(posedge fab_clk) begin
    fab_low <= fab_rst_n ? 0 : fab_low + 1;
  end

  // Judged once each reset has acted
  always @(negedge core_clk) begin
    if (core_low >= 5) begin
      core_judged = 1'b1;
    end
    if (core_judged) begin
      for (int l = 0; l < 4; l++) begin
        if ($isunknown(rx_ready[l])) begin
          errors++;
          $error("rx%0d_ready unknown at %0t", l, $realtime);
        end
      end
      for (int b = 0; b < 8; b++) begin
        if ($isunknown(ev_valid[b])) begin
          errors++;
          $error("ev%0d_valid unknown at %0t", b, $realtime);
        end else if (ev_valid[b] && $isunknown(ev_data[b])) begin
          errors++;
          $error("ev%0d_data unknown with ev%0d_valid high at %0t", b, b, $realtime);
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_low >= 1) begin
      fab_judged = 1'b1;
    end
    if (fab_judged && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      errors++;
      $error("ahb_hreadyout or ahb_hresp unknown at %0t", $realtime);
    end
  end

  // Single AHB transfer
  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      @(negedge fab_clk);
      waits++;
    end
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0);
    if (!write && $isunknown(ahb_hrdata)) begin
      errors++;
      $error("read of %03h returned unknown data", address);
    end
  endtask

  initial begin : main
    logic [31:0]    rdata;
    bit             error;
    record_fields_t fields;
    record_t        record;
    key_t           key;
    entry_t         entry;
    int             waited;

    for (int l = 0; l < 4; l++) begin
      rx_valid[l] = 1'b0;
      rx_data[l] = '0;
    end

    // Minimum-length resets
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join

    // Table clear, counted in edges after core_rst_n rose
    @(negedge core_clk);
    while (rx_ready[0] !== 1'b1 && core_high <= READY_RISE_LIMIT) begin
      @(negedge core_clk);
    end
    for (int l = 0; l < 4; l++) begin
      if (rx_ready[l] !== 1'b1) begin
        errors++;
        $error("rx%0d_ready is %b after edge %0d after core_rst_n rose", l, rx_ready[l], core_high);
      end
    end
    $display("rxN_ready rose after edge %0d after core_rst_n rose", core_high);
    if (core_high < READY_RISE_FIRST || core_high > READY_RISE_LIMIT) begin
      errors++;
      $error("rxN_ready rose after edge %0d after core_rst_n rose, expected edge %0d or %0d", core_high,
             READY_RISE_FIRST, READY_RISE_LIMIT);
    end
    repeat (4) @(negedge fab_clk);
    ahb(1'b0, 32'h018, 32'h0, rdata, error);
    if (error || rdata !== 32'h2) begin
      errors++;
      $error("STATUS %h after reset, expected 00000002", rdata);
    end

    // Lookups into the cleared table
    fields = '0;
    fields.category = 4'd4;
    fields.root = "SORIA";
    fields.expiry = 16'h3421;
    fields.strike_code = 3'd2;
    fields.strike = 25'd45000;
    fields.price_code = 3'd2;
    fields.price = 32'd125;
    fields.size = 24'd10;
    for (int l = 0; l < 4; l++) begin
      fields.put_call = l[0];
      fields.participant = 5'(l);
      @(negedge core_clk);
      rx_valid[l] = 1'b1;
      rx_data[l] = encode_record(fields);
      @(negedge core_clk);
      rx_valid[l] = 1'b0;
    end
    repeat (30) @(negedge core_clk);
    for (int b = 0; b < 8; b++) begin
      if (ev_valid[b] !== 1'b0) begin
        errors++;
        $error("ev%0d_valid is %b after lookups into the cleared table", b, ev_valid[b]);
      end
    end

    // Commit and hit
    fields.put_call = 1'b0;
    record = encode_record(fields);
    key = make_key(fields.root, fields.expiry, 32'd4500000, 1'b0);
    entry = make_entry(key, 18'd1234, 1'b1);
    ahb(1'b1, 32'h000, entry[31:0], rdata, error);
    ahb(1'b1, 32'h004, entry[63:32], rdata, error);
    ahb(1'b1, 32'h008, entry[95:64], rdata, error);
    ahb(1'b1, 32'h00C, {20'b0, entry[107:96]}, rdata, error);
    ahb(1'b1, 32'h010, {21'b0, 3'(hash_bank(key)), 8'(hash_set(key))}, rdata, error);
    ahb(1'b1, 32'h014, 32'h0, rdata, error);
    if (error) begin
      errors++;
      $error("commit refused after reset");
    end
    repeat (30) @(negedge fab_clk);
    @(negedge core_clk);
    rx_valid[0] = 1'b1;
    rx_data[0] = record;
    @(negedge core_clk);
    rx_valid[0] = 1'b0;
    waited = 0;
    while (ev_valid[hash_bank(key)] !== 1'b1 && waited < 40) begin
      @(negedge core_clk);
      waited++;
    end
    if (ev_valid[hash_bank(key)] !== 1'b1) begin
      errors++;
      $error("no event on ev%0d for the committed series", hash_bank(key));
    end
    ahb(1'b0, 32'h200 + 32'(16 * hash_bank(key)), 32'h0, rdata, error);
    if (error || rdata !== 32'd1) begin
      errors++;
      $error("BANK_HITS of bank %0d reads %h, expected 1", hash_bank(key), rdata);
    end
    repeat (10) @(negedge core_clk);

    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong outputs", errors);
    end
    $finish;
  end

endmodule
