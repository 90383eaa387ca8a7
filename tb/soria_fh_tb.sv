// =============================================================================
// soria_fh_tb.sv : self-checking top-level testbench of Soria-FH
// =============================================================================

`timescale 1ns/1ps

module soria_fh_tb;

  import soria_model_pkg::*;
  import soria_tb_pkg::*;

  // Bench limits
  localparam real FAB_PERIOD        = 2.0;
  localparam int  AHB_WAIT_LIMIT    = 400;
  localparam int  POLL_LIMIT        = 200;
  localparam int  DRAIN_LIMIT       = 4000;
  localparam int  LONG_RESET_CYCLES = 300;
  localparam int  COVER_COMMITS     = 64;
  localparam int  LOW_SETS          = 21;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  real  core_period = 0.8;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Unrelated fabric phase
  initial begin : fab_clock
    #(0.37);
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // Edge counts
  longint unsigned core_edge = 0;
  longint unsigned fab_edge = 0;
  int              core_low_edges = 0;
  int              fab_low_edges = 0;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    core_low_edges <= (core_rst_n === 1'b1) ? 0 : core_low_edges + 1;
  end

  always @(posedge fab_clk) begin
    fab_edge <= fab_edge + 1;
    fab_low_edges <= (fab_rst_n === 1'b1) ? 0 : fab_low_edges + 1;
  end

  // LANE_STALLED window, from the fourth core_clk edge after core_rst_n rises
  // The window is judged by edge count, so the pin must never change in the
  // time step of a rising core_clk edge. A change at a falling edge is safe,
  // because the count also needs the pin high when it is taken.
  longint unsigned stall_count_edge = '1;
  realtime         core_rise_time = -1.0;
  realtime         core_pin_time = -1.0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    if (core_pin_time == $realtime) begin
      soria_verdict::fail($sformatf("bench: core_rst_n changed at a rising core_clk edge (%0t)", $realtime));
    end
  end

  always @(core_rst_n) begin
    core_pin_time = $realtime;
    if (core_rise_time == $realtime) begin
      soria_verdict::fail($sformatf("bench: core_rst_n changed at a rising core_clk edge (%0t)", $realtime));
    end
    stall_count_edge = (core_rst_n === 1'b1) ? core_edge + longint'(STALL_COUNT_EDGE) : '1;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic          rx_valid [4];
  logic          rx_ready [4];
  logic [159:0]  rx_data  [4];
  logic          ev_valid [8];
  logic [111:0]  ev_data  [8];

  logic          ahb_hsel = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = 3'd0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  // Another slave's wait states
  logic foreign_active = 1'b0;
  logic foreign_ready = 1'b1;

  assign ahb_hready = foreign_active ? foreign_ready : ahb_hreadyout;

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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  soria_scoreboard  scoreboard;
  soria_pool        pool;
  soria_queue_cover queue_cover;
  series_key_t      low_keys [$];

  // Reset windows
  bit              judging = 1'b0;
  bit              fab_judging = 1'b0;
  bit              ready_low_window = 1'b0;
  bit              event_low_window = 1'b0;
  bit              release_seen = 1'b0;
  bit              rise_late_reported = 1'b0;
  longint unsigned release_edge = 0;
  longint unsigned recovered_edge = 0;
  int              last_recovery_cycles = 0;
  longint unsigned fab_reset_edge = 0;
  longint unsigned commit_address_edge = 0;
  real             core_reset_time = 0.0;

  function automatic void fail(string message);
    soria_verdict::fail(message);
  endfunction

  function automatic series_key_t new_series(int bank = -1, int set = -1);
    return soria_stimulus::new_series(bank, set);
  endfunction

  function automatic record_t lookup_record(series_key_t series);
    return soria_stimulus::lookup_record(series);
  endfunction

  function automatic entry_t series_entry(series_key_t series, logic [17:0] number, logic valid = 1'b1);
    return soria_stimulus::series_entry(series, number, valid);
  endfunction

  function automatic logic [17:0] next_number();
    return soria_stimulus::next_number();
  endfunction

  function automatic ahb_transfer_t write_transfer(logic [31:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    return soria_stimulus::write_transfer(address, data, size);
  endfunction

  function automatic ahb_transfer_t read_transfer(logic [31:0] address, logic [2:0] size = 3'd2);
    return soria_stimulus::read_transfer(address, size);
  endfunction

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  typedef struct {
    record_t     data;
    int unsigned gap;
    bit          probe;
    int          slot;
  } rx_item_t;

  rx_item_t        lane_queue [4][$];
  rx_item_t        lane_item [4];
  bit              lane_holding [4];
  longint unsigned lane_accept_edge [4];
  longint unsigned lane_blocked [4];
  bit              capture_first [4];
  int              first_tag [4];
  longint unsigned first_edge [4];
  int              tag_of_slot [int];
  int              next_slot = 1;
  int              withdraw_percent = 0;

  // Model counts at recent core edges
  int unsigned     accepted_history [4][128];
  int unsigned     hits_history [8][128];

  // Sample and drive at the falling edge, where no simulator's ordering of rising-edge processes can matter
  always @(negedge core_clk) begin
    core_step();
  end

  function automatic void core_step();
    bit any_ready;
    bit all_ready;
    int tag;

    // Reset windows
    if (core_low_edges >= READY_LOW_EDGES) begin
      ready_low_window = 1'b1;
    end
    if (core_low_edges >= EVENT_LOW_EDGES) begin
      event_low_window = 1'b1;
    end
    if (core_low_edges > 0) begin
      release_seen = 1'b0;
    end else if (ready_low_window && !release_seen) begin
      release_seen = 1'b1;
      release_edge = core_edge;
    end

    // Event lanes
    for (int b = 0; b < 8; b++) begin
      if (event_low_window) begin
        if (ev_valid[b] !== 1'b0) begin
          fail($sformatf("ev%0d_valid is %b during core reset or table clear at edge %0d", b, ev_valid[b], core_edge));
        end
      end else if (judging) begin
        if ($isunknown(ev_valid[b])) begin
          fail($sformatf("ev%0d_valid unknown at edge %0d", b, core_edge));
        end else if (ev_valid[b]) begin
          if ($isunknown(ev_data[b])) begin
            fail($sformatf("ev%0d_data unknown at edge %0d", b, core_edge));
          end
          scoreboard.match_event(b, ev_data[b], core_edge);
        end
      end
    end
    queue_cover.step(judging && !event_low_window && ev_valid[queue_cover.bank] === 1'b1,
                     int'(ev_data[queue_cover.bank][4:3]), scoreboard.matched_position[queue_cover.bank]);

    // Ready during reset
    if (ready_low_window) begin
      any_ready = 1'b0;
      all_ready = 1'b1;
      for (int l = 0; l < 4; l++) begin
        if (rx_ready[l] !== 1'b0) begin
          any_ready = 1'b1;
        end
        if (rx_ready[l] !== 1'b1) begin
          all_ready = 1'b0;
        end
      end
      if (any_ready) begin
        if (!release_seen || core_low_edges != 0) begin
          fail($sformatf("rxN_ready high at edge %0d while core_rst_n is held low", core_edge + 1));
        end else if (core_edge + 1 - release_edge < longint'(READY_RISE_FIRST)) begin
          fail($sformatf("rxN_ready rose at edge %0d after core_rst_n rose, before the table clear ends (edge %0d or %0d)",
                         core_edge + 1 - release_edge, READY_RISE_FIRST, READY_RISE_LAST));
        end else if (core_edge + 1 - release_edge > longint'(READY_RISE_LAST)) begin
          fail($sformatf("rxN_ready rose at edge %0d after core_rst_n rose, expected edge %0d or %0d",
                         core_edge + 1 - release_edge, READY_RISE_FIRST, READY_RISE_LAST));
        end
        if (!all_ready) begin
          fail($sformatf("rxN_ready of the four lanes rise apart at edge %0d", core_edge + 1));
        end
        scoreboard.core_recovered();
        judging = 1'b1;
        ready_low_window = 1'b0;
        event_low_window = 1'b0;
        release_seen = 1'b0;
        rise_late_reported = 1'b0;
        recovered_edge = core_edge + 1;
        last_recovery_cycles = int'(core_edge + 1 - release_edge);
        for (int l = 0; l < 4; l++) begin
          capture_first[l] = 1'b1;
        end
      end else if (release_seen && core_edge + 1 - release_edge > longint'(READY_RISE_LAST) && !rise_late_reported) begin
        rise_late_reported = 1'b1;
        fail($sformatf("rxN_ready still low at edge %0d after core_rst_n rose, expected it high after edge %0d or %0d",
                       core_edge + 1 - release_edge, READY_RISE_FIRST, READY_RISE_LAST));
      end
    end else if (judging) begin
      for (int l = 0; l < 4; l++) begin
        if ($isunknown(rx_ready[l])) begin
          fail($sformatf("rx%0d_ready unknown at edge %0d", l, core_edge));
        end
      end
    end

    // Count history
    for (int l = 0; l < 4; l++) begin
      accepted_history[l][7'(core_edge % 128)] = scoreboard.model.counters.accepted[l];
    end
    for (int b = 0; b < 8; b++) begin
      hits_history[b][7'(core_edge % 128)] = scoreboard.model.counters.hits[b];
    end

    // Framers
    for (int l = 0; l < 4; l++) begin
      if (!lane_holding[l] && lane_queue[l].size() > 0) begin
        if (lane_queue[l][0].gap > 0) begin
          lane_queue[l][0].gap--;
        end else begin
          lane_item[l] = lane_queue[l].pop_front();
          lane_holding[l] = 1'b1;
        end
      end
      rx_valid[l] = lane_holding[l] && !(withdraw_percent > 0 && $urandom_range(0, 99) < withdraw_percent);
      rx_data[l] = rx_valid[l] ? lane_item[l].data : {$urandom, $urandom, $urandom, $urandom, $urandom};
      if (rx_valid[l] && rx_ready[l] !== 1'b1 && core_rst_n === 1'b1 && core_edge + 1 >= stall_count_edge) begin
        scoreboard.model.hold_off(l);
      end
      if (rx_valid[l] && rx_ready[l] === 1'b1) begin
        tag = scoreboard.record_accepted(l, lane_item[l].data, lane_item[l].probe, core_edge + 1);
        lane_accept_edge[l] = core_edge + 1;
        tag_of_slot[lane_item[l].slot] = tag;
        if (capture_first[l]) begin
          capture_first[l] = 1'b0;
          first_tag[l] = tag;
          first_edge[l] = core_edge + 1;
        end
        lane_holding[l] = 1'b0;
      end else if (lane_holding[l] && rx_ready[l] !== 1'b1 && judging && !ready_low_window) begin
        lane_blocked[l]++;
      end
    end
  endfunction

  function automatic int send(int lane, record_t data, int unsigned gap = 0, bit probe = 1'b0);
    rx_item_t item;
    item.data = data;
    item.gap = gap;
    item.probe = probe;
    item.slot = next_slot++;
    lane_queue[lane].push_back(item);
    return item.slot;
  endfunction

  function automatic bit lanes_idle();
    for (int l = 0; l < 4; l++) begin
      if (lane_holding[l] || lane_queue[l].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit slot_hit(int slot);
    return tag_of_slot.exists(slot) && scoreboard.tag_hit(tag_of_slot[slot]);
  endfunction

  function automatic int slot_latency(int slot);
    return tag_of_slot.exists(slot) ? scoreboard.tag_latency(tag_of_slot[slot]) : -1;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  ahb_transfers_t ahb_list;
  bit       ahb_start = 1'b0;
  bit       ahb_now = 1'b0;
  bit       ahb_running = 1'b0;
  int       ahb_idle_steps = 0;

  // Bus master process
  initial begin : ahb_server
    forever begin
      wait (ahb_start === 1'b1);
      ahb_engine();
      ahb_start = 1'b0;
    end
  end

  // Back-to-back transfers; with now set, the first address phase is driven in this step
  task automatic ahb_run(ref ahb_transfers_t transfers, input bit now = 1'b0);
    ahb_list = transfers;
    ahb_now = now;
    ahb_start = 1'b1;
    wait (ahb_start === 1'b0);
    transfers = ahb_list;
  endtask

  task automatic ahb_engine();
    int next;
    int address_index;
    int data_index;
    int present;
    int waits;
    bit hready;
    bit error_pending;
    bit first;
    next = 0;
    address_index = -1;
    data_index = -1;
    waits = 0;
    error_pending = 1'b0;
    first = ahb_now;
    ahb_running = 1'b1;
    if (!ahb_now) begin
      @(negedge fab_clk);
    end
    forever begin
      if (fab_rst_n !== 1'b1) begin
        for (int i = 0; i < ahb_list.size(); i++) begin
          if (!ahb_list[i].done) begin
            ahb_list[i].aborted = 1'b1;
          end
        end
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        break;
      end
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        fail($sformatf("ahb_hreadyout or ahb_hresp unknown before fab edge %0d", fab_edge + 1));
      end
      hready = (ahb_hreadyout === 1'b1);

      // Response checks
      if (error_pending && !(ahb_hresp === 1'b1 && hready)) begin
        fail("AHB ERROR response not completed in its second cycle");
      end
      if (data_index < 0 && !first && !(hready && ahb_hresp === 1'b0)) begin
        fail($sformatf("AHB slave not ready with OKAY while no transfer is in its data phase (fab edge %0d)", fab_edge + 1));
      end
      if (data_index >= 0 && ahb_hresp === 1'b1 && hready && !error_pending) begin
        fail("AHB ERROR response in a single cycle");
      end
      error_pending = (data_index >= 0 && ahb_hresp === 1'b1 && !hready);

      // Write data
      if (data_index >= 0 && ahb_list[data_index].write) begin
        ahb_hwdata = ahb_list[data_index].wdata;
      end else begin
        ahb_hwdata = $urandom;
      end

      // Address phase
      if (address_index >= 0) begin
        present = address_index;
      end else if (next < ahb_list.size()) begin
        present = next;
        next++;
      end else begin
        present = -1;
      end
      if (present >= 0) begin
        ahb_hsel = ~ahb_list[present].unselected;
        ahb_haddr = ahb_list[present].address;
        ahb_htrans = ahb_list[present].trans;
        ahb_hwrite = ahb_list[present].write;
        ahb_hsize = ahb_list[present].size;
        ahb_hburst = 3'($urandom);
        ahb_hprot = 4'($urandom);
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = $urandom & 32'hFFC;
        ahb_hwrite = 1'($urandom);
      end

      // Outcome at the next edge
      if (hready) begin
        if (data_index >= 0) begin
          ahb_list[data_index].done = 1'b1;
          ahb_list[data_index].error = (ahb_hresp === 1'b1);
          ahb_list[data_index].rdata = ahb_hrdata;
          ahb_list[data_index].waits = waits;
          ahb_list[data_index].done_edge = fab_edge + 1;
          if (!ahb_list[data_index].write && !ahb_list[data_index].error && $isunknown(ahb_hrdata)) begin
            fail($sformatf("AHB read of %03h returned unknown data", ahb_list[data_index].address));
          end
          if (ahb_list[data_index].error && waits != 1 && ahb_list[data_index].max_waits == 0) begin
            fail($sformatf("AHB ERROR to %03h took %0d wait states, expected the two-cycle response",
                           ahb_list[data_index].address, waits));
          end
          if (!ahb_list[data_index].error && waits > ahb_list[data_index].max_waits) begin
            fail($sformatf("AHB %s of %03h took %0d wait states, limit %0d", ahb_list[data_index].write ? string'("write") : string'("read"),
                           ahb_list[data_index].address, waits, ahb_list[data_index].max_waits));
          end
        end
        data_index = present;
        if (present >= 0) begin
          ahb_list[present].address_edge = fab_edge + 1;
        end
        address_index = -1;
        waits = 0;
      end else begin
        address_index = present;
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB transfer stalled for %0d cycles", waits));
          break;
        end
      end
      if (data_index < 0 && address_index < 0 && next >= ahb_list.size()) begin
        break;
      end
      first = 1'b0;
      @(negedge fab_clk);
    end
    ahb_running = 1'b0;
  endtask

  task automatic expect_write(logic [31:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_transfers_t transfers;
    transfers.push_back(write_transfer(address, data));
    ahb_run(transfers);
    if (transfers[0].error != expect_error) begin
      fail($sformatf("AHB write of %08h to %03h answered %s, expected %s", data, address,
                     transfers[0].error ? string'("ERROR") : string'("OKAY"), expect_error ? string'("ERROR") : string'("OKAY")));
    end
  endtask

  task automatic expect_read(logic [31:0] address, logic [31:0] expected, bit expect_error = 1'b0);
    ahb_transfers_t transfers;
    transfers.push_back(read_transfer(address));
    ahb_run(transfers);
    if (transfers[0].error != expect_error) begin
      fail($sformatf("AHB read of %03h answered %s, expected %s", address,
                     transfers[0].error ? string'("ERROR") : string'("OKAY"), expect_error ? string'("ERROR") : string'("OKAY")));
    end else if (!transfers[0].error && transfers[0].rdata !== expected) begin
      fail($sformatf("AHB read of %03h gave %08h, expected %08h", address, transfers[0].rdata, expected));
    end
  endtask

  // Fabric checks
  always @(negedge fab_clk) begin
    if (fab_low_edges >= 1) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("during fab reset ahb_hreadyout=%b ahb_hresp=%b, expected high and OKAY", ahb_hreadyout, ahb_hresp));
      end
    end else if (fab_judging && fab_rst_n === 1'b1) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        fail("ahb_hreadyout or ahb_hresp unknown");
      end
      if (!ahb_running) begin
        ahb_idle_steps++;
        if (ahb_idle_steps > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          fail("idle AHB slave not ready with OKAY");
        end
      end else begin
        ahb_idle_steps = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Helper procedures
  // ---------------------------------------------------------------------------

  typedef enum int {
    JOB_WAIT_BRIDGE,
    JOB_COMMIT,
    JOB_COMMIT_WAIT,
    JOB_DRAIN,
    JOB_COUNTERS,
    JOB_STALLED,
    JOB_PROBES
  } job_t;

  job_t            job_kind = JOB_DRAIN;
  bit              job_start = 1'b0;
  bit              job_flag = 1'b0;
  int              job_bank = 0;
  int              job_set = 0;
  int              job_way = 0;
  entry_t          job_entry = '0;
  longint unsigned job_edge = 0;
  int              job_epoch = 0;
  string           job_where = "";
  longint unsigned status_clear_edge = 0;
  int              last_commit_fab = 0;
  int              worst_commit_fab = 0;

  initial begin : helper_server
    forever begin
      wait (job_start === 1'b1);
      case (job_kind)
        JOB_WAIT_BRIDGE: wait_bridge_body(job_flag);
        JOB_COMMIT:      commit_body(job_bank, job_set, job_way, job_entry, job_flag);
        JOB_COMMIT_WAIT: commit_wait_body(job_edge, job_epoch);
        JOB_DRAIN:       drain_body();
        JOB_COUNTERS:    counters_body(job_where);
        JOB_STALLED:     stalled_body(job_where);
        JOB_PROBES:      probes_body(job_flag);
        default:         ;
      endcase
      job_start = 1'b0;
    end
  end

  task automatic run_job(job_t kind);
    job_kind = kind;
    job_start = 1'b1;
    wait (job_start === 1'b0);
  endtask

  // Poll STATUS
  task automatic wait_bridge_body(bit need_core);
    ahb_transfers_t transfers;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      transfers.delete();
      transfers.push_back(read_transfer(STATUS));
      ahb_run(transfers, i > 0);
      if (transfers[0].aborted) begin
        return;
      end
      if (transfers[0].error) begin
        fail("STATUS read answered ERROR");
      end else if (transfers[0].rdata[31:2] !== '0) begin
        fail($sformatf("STATUS reserved bits set: %08h", transfers[0].rdata));
      end else if (transfers[0].rdata[0] === 1'b0 && (!need_core || transfers[0].rdata[1] === 1'b1)) begin
        status_clear_edge = transfers[0].address_edge;
        return;
      end
    end
    fail($sformatf("STATUS busy or core not ready after %0d polls", POLL_LIMIT));
  endtask

  task automatic commit_wait_body(longint unsigned commit_edge, int epoch);
    wait_bridge_body(1'b1);
    last_commit_fab = int'(status_clear_edge - commit_edge);
    if (last_commit_fab > worst_commit_fab) begin
      worst_commit_fab = last_commit_fab;
    end
    if (epoch == scoreboard.core_reset_epoch && last_commit_fab + 1 > COMMIT_CLEAR_EDGES) begin
      fail($sformatf("commit to bank %0d set %0d way %0d: busy read 1 up to fab edge %0d after the address phase, limit %0d",
                     scoreboard.pending_bank, scoreboard.pending_set, scoreboard.pending_way, last_commit_fab + 1,
                     COMMIT_CLEAR_EDGES));
    end
    if (epoch == scoreboard.core_reset_epoch) begin
      scoreboard.commit_finish();
    end else begin
      scoreboard.commit_cancel();
    end
  endtask

  // Commit of one table word
  task automatic commit_body(int bank, int set, int way, entry_t entry, bit wait_done);
    ahb_transfers_t transfers;
    int             epoch;
    wait_bridge_body(1'b1);
    epoch = scoreboard.core_reset_epoch;
    scoreboard.commit_begin(bank, set, way, entry);
    transfers = soria_stimulus::staging_transfers(bank, set, way, entry);
    transfers.push_back(write_transfer(TW_COMMIT, $urandom));
    ahb_run(transfers);
    for (int i = 0; i < transfers.size(); i++) begin
      if (transfers[i].error || transfers[i].aborted) begin
        fail($sformatf("table commit: write to %03h answered %s", transfers[i].address, transfers[i].error ? string'("ERROR") : string'("nothing")));
        scoreboard.commit_cancel();
        return;
      end
    end
    job_edge = transfers[5].done_edge;
    job_epoch = epoch;
    if (wait_done) begin
      commit_wait_body(transfers[5].done_edge, epoch);
    end
  endtask

  // Empty lanes, resolve lookups
  task automatic drain_body();
    int waited;
    int quiet;
    waited = 0;
    while (!lanes_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail("drain: framers still hold records (rxN_ready stuck low?)");
        return;
      end
    end
    quiet = 0;
    while ((quiet < LATENCY + 24 && scoreboard.outstanding() > 0) || quiet < 4) begin
      @(negedge core_clk);
      waited++;
      quiet++;
      for (int b = 0; b < 8; b++) begin
        if (ev_valid[b] === 1'b1) begin
          quiet = 0;
        end
      end
      if (waited > DRAIN_LIMIT) begin
        fail("drain: events still flowing");
        return;
      end
    end
    scoreboard.drain_resolve();
  endtask

  // Counter scoreboard
  task automatic counters_body(string where);
    ahb_transfers_t transfers;
    drain_body();
    wait_bridge_body(1'b1);
    transfers = soria_stimulus::counter_transfers();
    ahb_run(transfers);
    $display("%s: LANE_STALLED expected %0d %0d %0d %0d", where, scoreboard.model.counters.stalled[0],
             scoreboard.model.counters.stalled[1], scoreboard.model.counters.stalled[2], scoreboard.model.counters.stalled[3]);
    scoreboard.check_counters(transfers, where);
  endtask

  // LANE_STALLED alone
  task automatic stalled_body(string where);
    ahb_transfers_t transfers;
    drain_body();
    wait_bridge_body(1'b1);
    for (int l = 0; l < 4; l++) begin
      transfers.push_back(read_transfer(LANE_BASE + 32'(16 * l + 12)));
      transfers[l].max_waits = COUNTER_WAITS;
    end
    ahb_run(transfers);
    for (int l = 0; l < 4; l++) begin
      if (transfers[l].error || transfers[l].aborted) begin
        fail($sformatf("%s: LANE_STALLED of lane %0d read answered %s", where, l, soria_response::answer(transfers[l])));
      end else if (transfers[l].rdata !== scoreboard.model.counters.stalled[l]) begin
        fail($sformatf("%s: lane %0d stalled counter %0d, expected %0d", where, l, transfers[l].rdata,
                       scoreboard.model.counters.stalled[l]));
      end
    end
  endtask

  // Isolated lookups
  task automatic probes_body(bit hit);
    series_key_t series;
    for (int round = 0; round < 8; round++) begin
      for (int l = 0; l < 4; l++) begin
        series = hit ? pool.pick((round + 2 * l) % 8) : new_series((round + 2 * l) % 8);
        void'(send(l, lookup_record(series), 0, 1'b1));
      end
      core_cycles(LATENCY + 6);
    end
    drain_body();
  endtask

  task automatic wait_bridge(bit need_core = 1'b1);
    job_flag = need_core;
    run_job(JOB_WAIT_BRIDGE);
  endtask

  task automatic table_commit(int bank, int set, int way, entry_t entry, bit wait_done = 1'b1);
    job_bank = bank;
    job_set = set;
    job_way = way;
    job_entry = entry;
    job_flag = wait_done;
    run_job(JOB_COMMIT);
  endtask

  task automatic commit_wait(longint unsigned commit_edge, int epoch);
    job_edge = commit_edge;
    job_epoch = epoch;
    run_job(JOB_COMMIT_WAIT);
  endtask

  task automatic drain();
    run_job(JOB_DRAIN);
  endtask

  task automatic check_counters(string where);
    job_where = where;
    run_job(JOB_COUNTERS);
  endtask

  task automatic check_stalled(string where);
    job_where = where;
    run_job(JOB_STALLED);
  endtask

  task automatic probe_all_banks(bit hit = 1'b1);
    job_flag = hit;
    run_job(JOB_PROBES);
  endtask

  task automatic load_series(series_key_t series, int way, logic [17:0] number);
    table_commit(series.bank, series.set, way, series_entry(series, number));
  endtask

  // Pool load
  task automatic load_pool(int per_bank);
    pool_entry_t item;
    for (int i = 0; i < 8 * per_bank; i++) begin
      item = pool.place(i % 8);
      load_series(item.series, item.way, next_number());
    end
  endtask

  // Keys in sets 0 to LOW_SETS-1 of every bank, where a table clear that starts late would leave them
  task automatic load_low_sets();
    series_key_t series;
    int          way;
    low_keys.delete();
    for (int set = 0; set < LOW_SETS; set++) begin
      for (int b = 0; b < 8; b++) begin
        way = (set + b) % 4;
        if (way < pool.occupancy[b][set]) begin
          way = pool.occupancy[b][set];
        end
        if (way < 4) begin
          pool.occupancy[b][set] = way + 1;
          series = new_series(b, set);
          load_series(series, way, next_number());
          low_keys.push_back(series);
        end
      end
    end
  endtask

  function automatic void keep_pool_keys();
    low_keys.delete();
    for (int i = 0; i < pool.entries.size(); i++) begin
      low_keys.push_back(pool.entries[i].series);
    end
  endfunction

  // Keys written before a core reset miss after it
  task automatic expect_table_cleared(string where);
    longint unsigned start_events [8];
    longint unsigned hits;
    int              highest_set;
    drain();
    highest_set = 0;
    for (int i = 0; i < low_keys.size(); i++) begin
      if (low_keys[i].set > highest_set) begin
        highest_set = low_keys[i].set;
      end
    end
    for (int b = 0; b < 8; b++) begin
      start_events[b] = scoreboard.events_seen[b];
    end
    $display("%s: looking up %0d keys written before the core reset to sets 0 to %0d", where, low_keys.size(), highest_set);
    for (int i = 0; i < low_keys.size(); i++) begin
      void'(send(i % 4, lookup_record(low_keys[i])));
    end
    drain();
    for (int b = 0; b < 8; b++) begin
      hits = scoreboard.events_seen[b] - start_events[b];
      if (hits != 0) begin
        fail($sformatf("%s: bank %0d gave %0d hits for keys written to sets 0 to %0d before the core reset, expected misses from a cleared table",
                       where, b, hits, highest_set));
      end
    end
  endtask

  // Records on one lane that run into a core reset and wait through the table clear
  function automatic void lane_burst(int lane, int count);
    for (int i = 0; i < count; i++) begin
      void'(send(lane, lookup_record(new_series())));
    end
  endfunction

  // Commit outcome after a reset
  task automatic resolve_commit(series_key_t written, bit has_old, series_key_t old_series, int expect_landed,
                                output bit landed);
    int slot_new;
    int slot_old;
    bit hit_old;
    drain();
    slot_new = send(1, lookup_record(written));
    slot_old = has_old ? send(2, lookup_record(old_series)) : 0;
    drain();
    landed = slot_hit(slot_new);
    hit_old = has_old ? slot_hit(slot_old) : 1'b0;
    if (has_old && landed == hit_old) begin
      fail($sformatf("commit cut by a reset: new word %s, old word %s", landed ? string'("present") : string'("absent"),
                     hit_old ? string'("present") : string'("absent")));
    end
    if (expect_landed >= 0 && int'(landed) != expect_landed) begin
      fail($sformatf("commit cut by a fab reset %s, expected %s (commit address phase at fab edge %0d, fab reset from edge %0d)",
                     landed ? string'("landed") : string'("did not land"),
                     (expect_landed != 0) ? string'("it to be carried out, its request had risen") : string'("none, the reset came before its address phase"),
                     commit_address_edge, fab_reset_edge));
    end
    if (scoreboard.pending_valid) begin
      if (landed) begin
        scoreboard.commit_finish();
      end else begin
        scoreboard.commit_cancel();
      end
    end
  endtask

  // A commit held in its address phase while another slave inserts wait states
  task automatic foreign_wait_commit(int bank, int set, int way, entry_t entry);
    ahb_transfers_t transfers;
    int             epoch;
    wait_bridge();
    epoch = scoreboard.core_reset_epoch;
    scoreboard.commit_begin(bank, set, way, entry);
    transfers = soria_stimulus::staging_transfers(bank, set, way, entry);
    ahb_run(transfers);
    ahb_running = 1'b1;
    foreign_active = 1'b1;
    foreign_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = TW_COMMIT;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    foreign_ready = 1'b0;
    ahb_hsel = 1'b1;
    for (int i = 0; i < 3; i++) begin
      @(negedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("slave not ready with OKAY while another slave holds ahb_hready low");
      end
    end
    foreign_ready = 1'b1;
    @(negedge fab_clk);
    foreign_active = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = $urandom;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("commit held behind another slave's wait states did not end with OKAY at once");
    end
    ahb_running = 1'b0;
    commit_wait(fab_edge + 1, epoch);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Core reset, asynchronous
  task automatic core_reset_pulse(int cycles, real phase);
    @(posedge core_clk);
    #(core_period * phase);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    scoreboard.core_reset_begin();
    repeat (cycles) @(posedge core_clk);
    #(core_period * phase);
    core_rst_n = 1'b1;
  endtask

  // Core reset of the minimum length from the present moment
  task automatic core_reset_now();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    scoreboard.core_reset_begin();
    #(real'(CORE_RESET_CYCLES) * core_period + 0.1);
    core_rst_n = 1'b1;
  endtask

  // Fabric reset, synchronous
  task automatic fab_reset_assert();
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_reset_edge = fab_edge + 1;
  endtask

  task automatic fab_reset_release(int cycles);
    while (fab_low_edges < cycles) begin
      @(negedge fab_clk);
    end
    fab_rst_n = 1'b1;
  endtask

  // Release with first-cycle access
  task automatic fab_reset_release_checked(int cycles);
    ahb_transfers_t transfers;
    fab_reset_release(cycles);
    transfers.push_back(write_transfer(TW_DATA0, $urandom));
    transfers.push_back(read_transfer(STATUS));
    ahb_run(transfers, 1'b1);
    if (transfers[0].error || transfers[1].error) begin
      fail("first transfers after fab_rst_n rose answered ERROR");
    end else if (transfers[1].rdata[0] !== 1'b0) begin
      fail($sformatf("STATUS %08h in the first cycles after fab_rst_n rose, busy expected 0", transfers[1].rdata));
    end
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (ready_low_window || !judging) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2 * READY_RISE_LAST + 100) begin
        fail("core did not come out of reset");
        return;
      end
    end
  endtask

  // Power-on reset
  task automatic power_on(int core_length, int fab_length);
    fork
      begin
        repeat (core_length) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
      end
      fab_reset_release(fab_length);
    join
    fab_judging = 1'b1;
    wait_core_ready();
    wait_bridge();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_smoke();
    series_key_t    series;
    ahb_transfers_t transfers;

    // Registers
    expect_read(STATUS, 32'h2);
    expect_write(TW_DATA0, 32'hA5A5_0F0F);
    expect_write(TW_DATA1, 32'h1234_5678);
    expect_write(TW_DATA2, 32'hFFFF_FFFF);
    expect_write(TW_DATA3, 32'hFFFF_FFFF);
    expect_write(TW_ADDR, 32'hFFFF_FFFF);
    expect_read(TW_DATA0, 32'hA5A5_0F0F);
    expect_read(TW_DATA1, 32'h1234_5678);
    expect_read(TW_DATA2, 32'hFFFF_FFFF);
    expect_read(TW_DATA3, 32'h0000_0FFF);
    expect_read(TW_ADDR, 32'h0000_37FF);
    expect_write(TW_DATA3, 32'h0000_0000);
    expect_write(TW_ADDR, 32'h0000_0000);
    expect_read(TW_DATA3, 32'h0000_0000);
    expect_read(TW_ADDR, 32'h0000_0000);
    expect_write(32'h01C, 32'hFFFF_FFFF);
    expect_read(32'h01C, 32'h0);
    expect_read(32'h0FC, 32'h0);
    expect_read(32'h140, 32'h0);
    expect_read(32'h20C, 32'h0);
    expect_read(32'h27C, 32'h0);
    expect_read(32'h300, 32'h0);
    expect_read(32'hFFC, 32'h0);
    expect_read(TW_COMMIT, 32'h0);
    expect_write(STATUS, 32'hFFFF_FFFF);
    expect_write(LANE_BASE, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h2);
    expect_read(LANE_BASE, 32'h0);

    // Address decode
    expect_write(32'hFFFF_F004, 32'h0F0F_1234);
    expect_read(32'h0000_1004, 32'h0F0F_1234);
    expect_read(TW_DATA1, 32'h0F0F_1234);
    expect_write(TW_DATA1, 32'h1234_5678);

    // SEQ, BUSY and IDLE
    transfers.push_back(write_transfer(TW_DATA2, 32'h1111_1111));
    transfers.push_back(write_transfer(TW_DATA3, 32'h0000_0222));
    transfers.push_back(write_transfer(TW_ADDR, 32'h0000_0333));
    transfers.push_back(write_transfer(TW_DATA2, 32'h4444_4444));
    transfers.push_back(write_transfer(TW_DATA3, 32'h0000_0555));
    transfers[1].trans = 2'b11;
    transfers[2].trans = 2'b11;
    transfers[3].trans = 2'b01;
    transfers[4].trans = 2'b00;
    ahb_run(transfers);
    transfers.delete();
    expect_read(TW_DATA2, 32'h1111_1111);
    expect_read(TW_DATA3, 32'h0000_0222);
    expect_read(TW_ADDR, 32'h0000_0333);
    expect_write(TW_DATA2, 32'hFFFF_FFFF);
    expect_write(TW_DATA3, 32'hFFFF_FFFF);

    // Accesses narrower than a word are refused and change nothing
    transfers.push_back(write_transfer(TW_DATA0, 32'h0000_0011, 3'd0));
    transfers.push_back(write_transfer(TW_DATA1, 32'h0000_2222, 3'd1));
    transfers.push_back(read_transfer(TW_DATA0, 3'd0));
    ahb_run(transfers);
    for (int i = 0; i < 3; i++) begin
      if (!transfers[i].error) begin
        fail($sformatf("AHB access of size %0d to %03h answered OKAY, expected ERROR", transfers[i].size, transfers[i].address));
      end
    end
    expect_read(TW_DATA0, 32'hA5A5_0F0F);
    expect_read(TW_DATA1, 32'h1234_5678);

    // A transfer without ahb_hsel is ignored
    transfers.delete();
    transfers.push_back(write_transfer(TW_DATA0, 32'h0BAD_0BAD));
    transfers[0].unselected = 1'b1;
    ahb_run(transfers);
    if (transfers[0].error) begin
      fail("unselected AHB transfer answered ERROR");
    end
    expect_read(TW_DATA0, 32'hA5A5_0F0F);

    // Pipelined transfers
    transfers.delete();
    transfers.push_back(write_transfer(TW_DATA0, 32'h0000_0001));
    transfers.push_back(read_transfer(TW_DATA0));
    transfers.push_back(write_transfer(TW_DATA0, 32'h0000_0002));
    transfers.push_back(read_transfer(TW_DATA0));
    transfers.push_back(read_transfer(LANE_BASE));
    transfers.push_back(read_transfer(TW_DATA0));
    ahb_run(transfers);
    if (transfers[1].rdata !== 32'h1 || transfers[3].rdata !== 32'h2 || transfers[4].rdata !== 32'h0 || transfers[5].rdata !== 32'h2) begin
      fail($sformatf("pipelined AHB reads %08h %08h %08h %08h, expected 1 2 0 2",
                     transfers[1].rdata, transfers[3].rdata, transfers[4].rdata, transfers[5].rdata));
    end

    // Worked example
    foreign_wait_commit(7, 18, 2, EXAMPLE_WORD);
    void'(send(1, EXAMPLE_RECORD, 0, 1'b1));
    drain();
    if (scoreboard.events_seen[7] != 1) begin
      fail("worked example gave no event on ev7");
    end

    // A counter read right behind a commit waits for it
    series = new_series(6);
    table_commit(series.bank, series.set, 1, series_entry(series, 18'h2_0001), 1'b0);
    transfers.delete();
    transfers.push_back(read_transfer(BANK_BASE + 32'h68));
    ahb_run(transfers, 1'b1);
    if (transfers[0].error || transfers[0].rdata !== scoreboard.model.counters.writes[6] + 1) begin
      fail($sformatf("counter read behind a commit gave %0d (%s), expected %0d", transfers[0].rdata,
                     transfers[0].error ? string'("ERROR") : string'("OKAY"), scoreboard.model.counters.writes[6] + 1));
    end
    wait_bridge();
    scoreboard.commit_finish();
    void'(send(2, lookup_record(series), 0, 1'b1));
    drain();

    // Hits and misses everywhere
    load_pool(2);
    probe_all_banks(1'b1);
    probe_all_banks(1'b0);

    // Stream without contention
    for (int i = 0; i < 64; i++) begin
      series = pool.pick((i % 4) + 4 * ((i / 4) % 2));
      void'(send(i % 4, lookup_record(series), $urandom_range(0, 2)));
    end
    drain();
    check_counters("smoke");
  endtask

  task automatic test_categories();
    series_key_t base;
    series_key_t series;
    series_key_t edge_low;
    series_key_t edge_high;
    logic [31:0] prices [6];
    logic [2:0]  code;
    logic [24:0] strike;
    int          lane;

    // Series for every strike code
    base = soria_stimulus::series_from({$urandom, 8'($urandom)}, 16'($urandom), 1'b1, 3'd0, 25'(1234), 5, -1);
    load_series(base, 1, 18'h2AAAA);

    // Strikes just below 2^32
    edge_low = soria_stimulus::series_from({$urandom, 8'($urandom)}, 16'($urandom), 1'b0, 3'd0, 25'(429496), 2, -1);
    edge_high = soria_stimulus::series_from({$urandom, 8'($urandom)}, 16'($urandom), 1'b0, 3'd1, 25'(4294967), 6, -1);
    load_series(edge_low, 0, 18'h3FFFF);
    load_series(edge_high, 3, 18'h00001);

    prices[0] = 32'h0;
    prices[1] = 32'h1;
    prices[2] = 32'hFFFF_FFFF;
    prices[3] = 32'h8000_0000;
    prices[4] = $urandom;
    prices[5] = 32'd999_999;
    lane = 0;

    // Categories and price codes
    for (int category = 0; category < 16; category++) begin
      for (int p = 0; p < 8; p++) begin
        void'(send(lane, soria_stimulus::build_record(base, 4'(category), 3'd0, 25'(1234), 3'(p), prices[(category + p) % 6],
                                      24'($urandom)), 1));
        lane = (lane + 1) % 4;
      end
    end

    // Every strike code
    for (int c = 0; c < 8; c++) begin
      for (int category = 0; category < 8; category++) begin
        strike = (c <= 4) ? 25'(1234 * power_of_ten(int'(c))) : 25'(1234);
        void'(send(lane, soria_stimulus::build_record(base, 4'(category), 3'(c), strike, 3'($urandom_range(0, 7)), $urandom,
                                      24'($urandom)), 1));
        lane = (lane + 1) % 4;
      end
    end

    // Strike overflow
    for (int category = 1; category <= 4; category++) begin
      void'(send(lane, soria_stimulus::build_record(edge_low, 4'(category), 3'd0, 25'(429496), 3'd6, 32'hFFFF_FFFF, 24'hFFFFFF), 1));
      void'(send(lane, soria_stimulus::build_record(edge_low, 4'(category), 3'd0, 25'(429497), 3'd6, 32'h1, 24'h1), 1));
      void'(send(lane, soria_stimulus::build_record(edge_high, 4'(category), 3'd1, 25'(4294967), 3'd0, 32'hFFFF_FFFF, 24'h0), 1));
      void'(send(lane, soria_stimulus::build_record(edge_high, 4'(category), 3'd1, 25'(4294968), 3'd0, 32'h5, 24'h5), 1));
      void'(send(lane, soria_stimulus::build_record(edge_low, 4'(category), 3'd0, 25'h1FF_FFFF, 3'd2, 32'h5, 24'h5), 1));
      void'(send(lane, soria_stimulus::build_record(edge_low, 4'(category + 4), 3'd0, 25'(429497), 3'd2, 32'h5, 24'h5), 1));
      void'(send(lane, soria_stimulus::build_record(edge_low, 4'(category + 11), 3'd7, 25'(1), 3'd2, 32'h5, 24'h5), 1));
      lane = (lane + 1) % 4;
    end

    // Random mix
    for (int i = 0; i < 160; i++) begin
      code = 3'($urandom_range(0, 7));
      series = ($urandom_range(0, 3) == 0) ? edge_low : base;
      strike = (series.key == base.key && code <= 4) ? 25'(1234 * power_of_ten(int'(code))) : 25'($urandom);
      void'(send(i % 4, soria_stimulus::build_record(series, 4'($urandom), code, strike, 3'($urandom), $urandom, 24'($urandom)), 0));
    end
    drain();
    check_counters("categories");
  endtask

  task automatic test_ways();
    series_key_t way_series [8][4];
    series_key_t series;
    series_key_t shadow;
    logic [17:0] numbers [8][4];
    int   set;
    int   bank;
    key_t near;
    int   bit_index;
    int   flip;

    // Four ways per bank
    for (int b = 0; b < 8; b++) begin
      set = $urandom_range(0, 255);
      for (int w = 0; w < 4; w++) begin
        way_series[b][w] = new_series(b, set);
        numbers[b][w] = (w == 0) ? 18'h3FFFF : (w == 1) ? 18'h0 : (w == 2) ? 18'h15555 : 18'h2AAAA;
        numbers[b][w] ^= 18'(b);
        load_series(way_series[b][w], w, numbers[b][w]);
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 8; b++) begin
        void'(send((b + w) % 4, lookup_record(way_series[b][w]), 0, 1'b1));
        core_cycles(2);
      end
      core_cycles(LATENCY + 4);
    end

    // Misses in every bank
    for (int b = 0; b < 8; b++) begin
      series = new_series(b, way_series[b][0].set);
      void'(send(b % 4, lookup_record(series), 2, 1'b1));
    end
    drain();
    for (int b = 0; b < 8; b++) begin
      table_commit(b, way_series[b][2].set, 2, series_entry(way_series[b][2], numbers[b][2], 1'b0));
      void'(send(b % 4, lookup_record(way_series[b][2]), 0, 1'b1));
      core_cycles(3);
    end
    drain();

    // Key in two ways
    series = way_series[3][3];
    set = series.set;
    for (int upper = 1; upper < 4; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        for (int w = 0; w < 4; w++) begin
          shadow = new_series(3, set);
          table_commit(3, set, w, series_entry(shadow, next_number()));
        end
        table_commit(3, set, upper, series_entry(series, 18'(16 * upper + lower)));
        table_commit(3, set, lower, series_entry(series, 18'(16 * lower + upper)));
        void'(send((upper + lower) % 4, lookup_record(series), 0, 1'b1));
        core_cycles(LATENCY + 4);
      end
    end

    // Key in all four ways
    for (int w = 0; w < 4; w++) begin
      table_commit(3, set, w, series_entry(series, 18'(100 + w)));
    end
    for (int w = 0; w < 3; w++) begin
      void'(send(w, lookup_record(series), 0, 1'b1));
      core_cycles(LATENCY + 4);
      table_commit(3, set, w, series_entry(series, 18'(100 + w), 1'b0));
    end
    void'(send(3, lookup_record(series), 0, 1'b1));
    drain();

    // Every key bit
    bit_index = 0;
    for (int round = 0; bit_index < 89; round++) begin
      bank = round % 8;
      series = new_series(bank);
      for (int w = 0; w < 4; w++) begin
        near = series.key;
        flip = (bit_index < 89) ? bit_index : int'($urandom_range(0, 88));
        near[flip] = ~near[flip];
        bit_index++;
        table_commit(bank, series.set, w, make_entry(near, 18'(bit_index), 1'b1));
      end
      void'(send(round % 4, lookup_record(series), 0, 1'b1));
      drain();
    end
    check_counters("ways");
  endtask

  task automatic test_contention();
    series_key_t    series;
    series_key_t    other;
    pool_entry_t    item;
    int             lanes_a [6];
    int             lanes_b [6];
    int             slots [4];
    int             latency [4];
    bit             seen [4];
    logic [17:0]    number;
    entry_t         entry;
    ahb_transfers_t transfers;
    int             epoch;
    int             bank;
    int             way;
    int             last;
    logic [31:0]    address;
    string          where;

    load_pool(2);
    lanes_a = '{0, 0, 0, 1, 1, 2};
    lanes_b = '{1, 2, 3, 2, 3, 3};

    // Two lanes, one bank, one cycle
    for (int t = 0; t < 12; t++) begin
      bank = t % 8;
      series = pool.pick(bank);
      other = (t < 6) ? series : pool.pick(bank);
      slots[0] = send(lanes_a[t % 6], lookup_record(series));
      slots[1] = send(lanes_b[t % 6], lookup_record(other));
      core_cycles(LATENCY + 8);
      drain();
      if (lane_accept_edge[lanes_a[t % 6]] != lane_accept_edge[lanes_b[t % 6]]) begin
        fail("contention: the two records were not taken in one cycle");
      end
      latency[0] = slot_latency(slots[0]);
      latency[1] = slot_latency(slots[1]);
      if (!((latency[0] == LATENCY && latency[1] == LATENCY + 1) || (latency[0] == LATENCY + 1 && latency[1] == LATENCY))) begin
        fail($sformatf("contention: two lookups on bank %0d in one cycle took %0d and %0d cycles, expected %0d and %0d",
                       bank, latency[0], latency[1], LATENCY, LATENCY + 1));
      end
    end

    // Four lanes, one bank
    for (int b = 0; b < 8; b++) begin
      series = pool.pick(b);
      for (int l = 0; l < 4; l++) begin
        slots[l] = send(l, lookup_record(series));
      end
      core_cycles(LATENCY + 8);
      drain();
      for (int k = 0; k < 4; k++) begin
        seen[k] = 1'b0;
      end
      for (int l = 0; l < 4; l++) begin
        latency[l] = slot_latency(slots[l]);
        if (latency[l] >= LATENCY && latency[l] < LATENCY + 4) begin
          seen[latency[l] - LATENCY] = 1'b1;
        end
      end
      if (!(seen[0] && seen[1] && seen[2] && seen[3])) begin
        fail($sformatf("contention: four lookups on bank %0d in one cycle took %0d %0d %0d %0d cycles, expected 10 to 13",
                       b, latency[0], latency[1], latency[2], latency[3]));
      end
    end

    // Table write against lookups
    for (int trial = 0; trial < 4; trial++) begin
      bank = (2 * trial + 1) % 8;
      item = pool.pick_entry(bank);
      series = item.series;
      way = item.way;
      for (int i = 0; i < 48; i++) begin
        void'(send(trial % 4, lookup_record(series)));
        void'(send((trial + 1) % 4, lookup_record(series)));
        void'(send((trial + 2) % 4, lookup_record(pool.pick(bank))));
      end
      core_cycles(12);
      number = next_number();
      table_commit(series.bank, series.set, way, series_entry(series, number));
      for (int i = 0; i < 8; i++) begin
        void'(send(trial % 4, lookup_record(series)));
      end
      drain();
      if (trial == 1 && way != 3) begin
        table_commit(series.bank, series.set, 3, series_entry(series, number ^ 18'h1));
        for (int i = 0; i < 24; i++) begin
          void'(send(i % 4, lookup_record(series)));
        end
        core_cycles(6);
        table_commit(series.bank, series.set, way, series_entry(series, number, 1'b0));
        for (int i = 0; i < 8; i++) begin
          void'(send(i % 4, lookup_record(series)));
        end
        drain();
      end
    end

    // Writes while busy
    // Each round stages a word and commits it, then writes right behind the
    // commit and reads STATUS last, which must still show busy.
    item = pool.pick_entry(4);
    series = item.series;
    address = soria_stimulus::address_word(series.bank, series.set, item.way);
    for (int round = 0; round < 5; round++) begin
      entry = series_entry(series, 18'h1234 + 18'(round));
      wait_bridge();
      epoch = scoreboard.core_reset_epoch;
      scoreboard.commit_begin(series.bank, series.set, item.way, entry);
      transfers = soria_stimulus::staging_transfers(series.bank, series.set, item.way, entry);
      transfers.push_back(write_transfer(TW_COMMIT, $urandom));
      last = transfers.size();
      transfers = {transfers, soria_stimulus::busy_writes(round, entry, address)};
      transfers.push_back(read_transfer(STATUS));
      ahb_run(transfers);
      where = $sformatf("contention: round %0d of writes while busy", round);
      soria_response::expect_answers(transfers, 0, last - 1, 1'b0, where);
      soria_response::expect_answers(transfers, last, transfers.size() - 2, round >= 2, where);
      soria_response::expect_value(transfers[transfers.size() - 1], 32'h3, where);
      commit_wait(transfers[5].done_edge, epoch);

      // Nothing changed
      transfers = soria_stimulus::staging_reads();
      transfers.push_back(read_transfer(STATUS));
      transfers.push_back(read_transfer(32'h01C));
      transfers.push_back(read_transfer(BANK_BASE + 32'h4C));
      ahb_run(transfers);
      soria_response::expect_staging(transfers, 0, entry, address, where);
      soria_response::expect_value(transfers[5], 32'h2, where);
      soria_response::expect_value(transfers[6], 32'h0, where);
      soria_response::expect_value(transfers[7], 32'h0, where);
      void'(send(round % 4, lookup_record(series), 0, 1'b1));
      drain();
    end
    check_counters("contention");
  endtask

  // Distinct banks
  task automatic test_distinct();
    int              plans [6][4];
    longint unsigned start_events [8];
    longint unsigned first_accept;
    longint unsigned last_accept;
    longint unsigned total;
    int              burst;

    load_pool(2);
    plans = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{0, 4, 1, 5}, '{2, 6, 3, 7}, '{7, 3, 6, 2}, '{5, 1, 4, 0}};
    burst = 40;
    for (int p = 0; p < 6; p++) begin
      for (int b = 0; b < 8; b++) begin
        start_events[b] = scoreboard.events_seen[b];
      end
      @(negedge core_clk);
      for (int i = 0; i < burst; i++) begin
        for (int l = 0; l < 4; l++) begin
          void'(send(l, lookup_record(pool.pick(plans[p][l]))));
        end
      end
      first_accept = 0;
      last_accept = 0;
      while (!lanes_idle()) begin
        @(negedge core_clk);
        for (int l = 0; l < 4; l++) begin
          if (lane_holding[l] && rx_ready[l] !== 1'b1) begin
            fail($sformatf("distinct: rx%0d_ready low while the lanes stream to banks %0d %0d %0d %0d",
                           l, plans[p][0], plans[p][1], plans[p][2], plans[p][3]));
          end
        end
        if (first_accept == 0) begin
          first_accept = lane_accept_edge[0];
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (lane_accept_edge[l] > last_accept) begin
          last_accept = lane_accept_edge[l];
        end
      end
      drain();
      total = 0;
      for (int l = 0; l < 4; l++) begin
        total += scoreboard.events_seen[plans[p][l]] - start_events[plans[p][l]];
      end
      $display("distinct banks %0d %0d %0d %0d: %0d lookups in %0d cycles, %0.2f per cycle, %0d events",
               plans[p][0], plans[p][1], plans[p][2], plans[p][3], 4 * burst, last_accept - first_accept + 1,
               real'(4 * burst) / real'(last_accept - first_accept + 1), total);
      if (total != 4 * burst) begin
        fail($sformatf("distinct: %0d events for %0d lookups", total, 4 * burst));
      end
      if (last_accept - first_accept + 1 != longint'(burst)) begin
        fail($sformatf("distinct: %0d lookups to four distinct banks took %0d cycles, expected %0d (four per cycle)",
                       4 * burst, last_accept - first_accept + 1, burst));
      end
      for (int l = 0; l < 4; l++) begin
        if (scoreboard.last_event_edge[plans[p][l]] != lane_accept_edge[l] + longint'(LATENCY)) begin
          fail($sformatf("distinct: last event of bank %0d at edge %0d, expected %0d",
                         plans[p][l], scoreboard.last_event_edge[plans[p][l]], lane_accept_edge[l] + longint'(LATENCY)));
        end
      end
    end
    check_counters("distinct");
  endtask

  // Saturating burst
  task automatic test_burst_write();
    series_key_t fresh;
    int          bank;
    int          way;
    int          gaps;
    int          idle_commit;
    int          recent[$];
    int          unfair;

    load_pool(4);
    bank = 3;
    unfair = 0;
    do begin
      fresh = new_series(bank);
    end while (pool.occupancy[fresh.bank][fresh.set] >= 4);
    way = pool.occupancy[fresh.bank][fresh.set];
    pool.occupancy[fresh.bank][fresh.set]++;
    load_series(fresh, way, 18'h11111);
    idle_commit = last_commit_fab;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 120; i++) begin
        void'(send(l, lookup_record(pool.pick(bank))));
      end
    end
    core_cycles(40);

    // Grant every cycle, lanes in turn
    gaps = 0;
    fork
      begin
        for (int i = 0; i < 260; i++) begin
          @(negedge core_clk);
          if (ev_valid[bank] !== 1'b1) begin
            gaps++;
          end else begin
            recent.push_back(int'(ev_data[bank][4:3]));
            if (recent.size() > 8) begin
              void'(recent.pop_front());
            end
            if (recent.size() == 8) begin
              for (int l = 0; l < 4; l++) begin
                if (!(l inside {recent})) begin
                  unfair++;
                end
              end
            end
          end
        end
      end
      begin
        core_cycles(20);
        table_commit(fresh.bank, fresh.set, way, series_entry(fresh, 18'h22222));
      end
    join
    $display("burst_write: busy read 0 at fab edge %0d after a commit's address phase inside the burst, %0d when idle (limit %0d); bank %0d idle %0d of 260 cycles",
             last_commit_fab + 1, idle_commit + 1, COMMIT_CLEAR_EDGES, bank, gaps);
    if (last_commit_fab + 1 > COMMIT_CLEAR_EDGES) begin
      fail($sformatf("burst_write: busy read 0 at fab edge %0d after a commit's address phase inside the burst, limit %0d",
                     last_commit_fab + 1, COMMIT_CLEAR_EDGES));
    end
    if (unfair != 0) begin
      fail($sformatf("burst_write: a lane waited through 8 grants of bank %0d to other lanes (%0d times)", bank, unfair));
    end
    if (gaps != 1) begin
      fail($sformatf("burst_write: bank %0d left %0d cycles without an event under saturation, expected 1 (the table write)",
                     bank, gaps));
    end
    for (int l = 0; l < 4; l++) begin
      if (lane_blocked[l] == 0) begin
        fail($sformatf("burst_write: rx%0d_ready never fell under a saturating burst", l));
      end
    end
    for (int i = 0; i < 8; i++) begin
      void'(send(i % 4, lookup_record(fresh)));
    end
    drain();
    commits_under_saturation(0);
    check_counters("burst_write");
  endtask

  // Table writes against full lane queues
  // Every record differs in price, size and participant from its lane's neighbours,
  // so a queue entry overwritten while it waits shows in its event.
  task automatic commits_under_saturation(int bank);
    series_key_t target;
    int          way;
    int unsigned serial [4];
    int          commits;
    bit          done;

    do begin
      target = new_series(bank);
    end while (pool.occupancy[target.bank][target.set] >= 4);
    way = pool.occupancy[target.bank][target.set];
    pool.occupancy[target.bank][target.set]++;
    for (int l = 0; l < 4; l++) begin
      serial[l] = 0;
    end
    commits = 0;
    done = 1'b0;
    queue_cover.start(bank);
    fork
      begin
        while (!done) begin
          for (int l = 0; l < 4; l++) begin
            while (lane_queue[l].size() < 8) begin
              void'(send(l, soria_stimulus::distinct_record(pool.pick(bank), 4 * serial[l] + l)));
              serial[l]++;
            end
          end
          @(negedge core_clk);
        end
      end
      begin
        core_cycles(40);
        while (!queue_cover.complete() && commits < COVER_COMMITS) begin
          core_cycles($urandom_range(0, 15));
          table_commit(bank, target.set, way, series_entry(target, next_number(), 1'(commits % 2)));
          commits++;
        end
        core_cycles(8);
        done = 1'b1;
      end
    join
    drain();
    queue_cover.stop();
    $display("burst_write: %0d commits to bank %0d under saturation passed over all four lane heads %0d times; by position mod 4:%s",
             commits, bank, queue_cover.passes, queue_cover.summary());
    if (!queue_cover.complete()) begin
      fail($sformatf("burst_write: %0d commits under saturation of bank %0d left a lane queue position never passed over:%s",
                     commits, bank, queue_cover.summary()));
    end
    void'(send(1, lookup_record(target), 0, 1'b1));
    drain();
  endtask

  // Counter read in traffic: a value of the model's count within the read, allowing 8 edges of counting delay
  task automatic read_counter_in_traffic(bit bank_counter, int index);
    ahb_transfers_t  transfers;
    longint unsigned start_edge;
    int unsigned     low;
    int unsigned     high;
    start_edge = core_edge;
    transfers.push_back(read_transfer(bank_counter ? BANK_BASE + 32'(16 * index) : LANE_BASE + 32'(16 * index)));
    ahb_run(transfers);
    low = bank_counter ? hits_history[index][7'((start_edge - 8) % 128)] : accepted_history[index][7'((start_edge - 8) % 128)];
    high = bank_counter ? scoreboard.model.counters.hits[index] : scoreboard.model.counters.accepted[index];
    if (transfers[0].error || transfers[0].rdata < low || transfers[0].rdata > high) begin
      fail($sformatf("%s counter %0d read in traffic gave %0d (%s), expected %0d to %0d",
                     bank_counter ? string'("BANK_HITS") : string'("LANE_ACCEPTED"), index, transfers[0].rdata,
                     transfers[0].error ? string'("ERROR") : string'("OKAY"), low, high));
    end
  endtask

  task automatic test_backpressure();
    int              hot;
    longint unsigned blocked;
    load_pool(3);
    withdraw_percent = 10;
    for (int round = 0; round < 6; round++) begin
      hot = $urandom_range(0, 7);
      for (int i = 0; i < 100; i++) begin
        for (int l = 0; l < 4; l++) begin
          if ($urandom_range(0, 3) != 0) begin
            void'(send(l, lookup_record(pool.pick(($urandom_range(0, 2) == 0) ? -1 : hot)),
                       ($urandom_range(0, 4) == 0) ? $urandom_range(1, 3) : 0));
          end
        end
      end
      core_cycles(20);
      for (int i = 0; i < 4; i++) begin
        read_counter_in_traffic(1'b0, $urandom_range(0, 3));
        read_counter_in_traffic(1'b1, hot);
      end
      if (round == 2) begin
        table_commit(hot, $urandom_range(0, 255), 3, series_entry(new_series(hot), next_number()));
      end
      drain();
    end
    blocked = 0;
    for (int l = 0; l < 4; l++) begin
      blocked += lane_blocked[l];
    end
    $display("backpressure: %0d lane cycles held by rxN_ready", blocked);
    if (blocked == 0) begin
      fail("backpressure: rxN_ready never fell");
    end
    check_counters("backpressure");
  endtask

  task automatic test_core_reset();
    logic [31:0]    status;
    bit             seen_low;
    bit             first_ok;
    int             attempts;
    int             epoch;
    ahb_transfers_t transfers;
    series_key_t    attempted;
    entry_t         entry;
    real            flag_time;

    load_pool(3);
    load_low_sets();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 80; i++) begin
        void'(send(l, lookup_record(pool.pick())));
      end
    end
    core_cycles(25);

    // Core reset in traffic
    fork
      core_reset_pulse(LONG_RESET_CYCLES, 0.35);
      begin
        @(negedge core_rst_n);
        flag_time = 0.0;
        for (int i = 0; i < 40 && flag_time == 0.0; i++) begin
          transfers.delete();
          transfers.push_back(read_transfer(STATUS));
          ahb_run(transfers, i > 0);
          if (transfers[0].rdata[1] === 1'b0) begin
            flag_time = $realtime - core_reset_time;
          end
        end
        $display("core_reset: core-ready flag read 0 %0.2f ns after core_rst_n fell", flag_time);
        if (flag_time == 0.0 || flag_time > 5.0 * core_period + real'(FLAG_FALL_FAB + 2) * FAB_PERIOD) begin
          fail($sformatf("core_reset: core-ready flag not 0 within 5 core and %0d fab edges of core_rst_n falling",
                         FLAG_FALL_FAB));
        end
      end
    join

    // Refused accesses
    seen_low = 1'b0;
    first_ok = 1'b0;
    attempts = 0;
    attempted = new_series(1);
    entry = series_entry(attempted, 18'h3C3C3);
    while (!first_ok) begin
      transfers.delete();
      transfers.push_back(read_transfer(STATUS));
      ahb_run(transfers);
      status = transfers[0].rdata;
      if (status[1] === 1'b0) begin
        seen_low = 1'b1;
        transfers.delete();
        transfers.push_back(read_transfer(LANE_BASE + 32'h4));
        transfers.push_back(read_transfer(STATUS));
        ahb_run(transfers);
        if (!transfers[0].error && transfers[1].rdata[1] !== 1'b1) begin
          fail("core_reset: counter read answered OKAY while STATUS shows the core not ready");
        end
        transfers.delete();
        transfers = soria_stimulus::staging_transfers(attempted.bank, attempted.set, 0, entry);
        ahb_run(transfers);
        for (int i = 0; i < transfers.size(); i++) begin
          if (transfers[i].error) begin
            fail("core_reset: staging write refused while the core is in reset");
          end
        end
        epoch = scoreboard.core_reset_epoch;
        scoreboard.commit_begin(attempted.bank, attempted.set, 0, entry);
        transfers.delete();
        transfers.push_back(write_transfer(TW_COMMIT, 32'h0));
        transfers.push_back(read_transfer(STATUS));
        ahb_run(transfers);
        if (!transfers[0].error) begin
          if (transfers[1].rdata[1] !== 1'b1) begin
            fail("core_reset: commit answered OKAY while the core is not ready");
          end
          commit_wait(transfers[0].done_edge, epoch);
        end else begin
          scoreboard.commit_cancel();
        end
        attempts++;
      end else if (seen_low) begin
        // First access after the flag
        transfers.delete();
        transfers.push_back(read_transfer(BANK_BASE + 32'h8));
        transfers.push_back(read_transfer(LANE_BASE + 32'h4));
        ahb_run(transfers, 1'b1);
        if (transfers[0].error || transfers[1].error) begin
          fail("core_reset: counter read right after STATUS shows the core ready answered ERROR");
        end else if (transfers[0].rdata !== 32'h0 || transfers[1].rdata !== 32'h0) begin
          fail($sformatf("core_reset: counters %0d and %0d after reset, expected 0", transfers[0].rdata, transfers[1].rdata));
        end
        first_ok = 1'b1;
      end
      if (attempts > 400) begin
        fail("core_reset: core-ready flag never returned");
        break;
      end
    end
    if (!seen_low) begin
      fail("core_reset: STATUS never showed the core not ready");
    end
    $display("core_reset: %0d refused access rounds, rxN_ready returned %0d edges after release",
             attempts, last_recovery_cycles);

    // Staging registers keep their contents
    for (int i = 0; i < 4; i++) begin
      expect_read(TW_DATA0 + 32'(4 * i), soria_stimulus::entry_word(entry, i));
    end
    expect_read(TW_ADDR, soria_stimulus::address_word(attempted.bank, attempted.set, 0));

    // Held records miss
    drain();
    for (int l = 0; l < 4; l++) begin
      if (first_edge[l] != recovered_edge) begin
        fail($sformatf("core_reset: rx%0d took its held record at edge %0d, first ready edge %0d", l, first_edge[l], recovered_edge));
      end
      if (!scoreboard.tag_missed(first_tag[l])) begin
        fail($sformatf("core_reset: lookup on rx%0d in the first ready cycle did not miss", l));
      end
    end

    expect_table_cleared($sformatf("core_reset: reset of %0d cycles", LONG_RESET_CYCLES));

    // A refused commit leaves nothing behind, and the table works again
    void'(send(0, lookup_record(attempted), 0, 1'b1));
    pool.clear();
    load_pool(1);
    probe_all_banks(1'b1);
    check_counters("core_reset");

    // Counter read behind a commit, cut by a core reset
    // The pin falls a half fab cycle before the commit's address phase, so the
    // flag still reads 1 at both address phases and falls while the read waits
    // for the commit, which the reset abandons. The lanes hold records through
    // the reset and the table clear.
    load_low_sets();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 60; i++) begin
        void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 1)));
      end
    end
    attempted = new_series(2);
    entry = series_entry(attempted, next_number());
    wait_bridge();
    transfers = soria_stimulus::staging_transfers(attempted.bank, attempted.set, 1, entry);
    ahb_run(transfers);
    transfers.delete();
    transfers.push_back(write_transfer(TW_COMMIT, $urandom));
    transfers.push_back(read_transfer(LANE_BASE + 32'h20));
    transfers.push_back(read_transfer(STATUS));
    fork
      ahb_run(transfers);
      begin
        @(negedge fab_clk);
        core_reset_now();
      end
    join
    $display("core_reset: counter read behind a commit ended %s after %0d wait states",
             soria_response::answer(transfers[1]), transfers[1].waits);
    soria_response::expect_answers(transfers, 0, 0, 1'b0, "core_reset: commit as the pin falls");
    soria_response::expect_answers(transfers, 1, 1, 1'b1, "core_reset: counter read waiting behind a commit");
    if (transfers[1].error && transfers[1].waits < 2) begin
      fail("core_reset: counter read behind a commit refused at its address phase, the flag was still 1");
    end
    soria_response::expect_value(transfers[2], 32'h0, "core_reset: STATUS after the refused counter read");
    wait_core_ready();
    wait_bridge();
    void'(send(3, lookup_record(attempted), 0, 1'b1));
    drain();
    expect_table_cleared("core_reset: reset of the minimum length");
    check_counters("core_reset after a reset of the minimum length");

    // Counter read cut by a core reset, then a core reset inside the table clear
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 60; i++) begin
        void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 1)));
      end
    end
    transfers.delete();
    transfers.push_back(read_transfer(BANK_BASE + 32'h28));
    transfers.push_back(read_transfer(STATUS));
    fork
      ahb_run(transfers);
      begin
        @(negedge fab_clk);
        core_reset_now();
        core_cycles(100);
        core_reset_pulse(CORE_RESET_CYCLES, 0.5);
      end
    join
    $display("core_reset: counter read ended %s after %0d wait states", soria_response::answer(transfers[0]),
             transfers[0].waits);
    soria_response::expect_answers(transfers, 0, 0, 1'b1, "core_reset: counter read as the pin falls");
    if (transfers[0].error && transfers[0].waits < 2) begin
      fail("core_reset: counter read refused at its address phase, the flag was still 1");
    end
    soria_response::expect_value(transfers[1], 32'h0, "core_reset: STATUS after the refused counter read");
    wait_core_ready();
    $display("core_reset: reset 100 cycles into the table clear, rxN_ready rose at edge %0d after the second release",
             last_recovery_cycles);
    if (last_recovery_cycles < READY_RISE_FIRST || last_recovery_cycles > READY_RISE_LAST) begin
      fail($sformatf("core_reset: rxN_ready rose at edge %0d after a reset inside the table clear, expected %0d or %0d",
                     last_recovery_cycles, READY_RISE_FIRST, READY_RISE_LAST));
    end
    wait_bridge();

    // Old entries are gone
    probe_all_banks(1'b1);
    pool.clear();
    load_pool(1);
    probe_all_banks(1'b1);
    check_counters("core_reset after resets in a counter read and the table clear");
  endtask

  task automatic test_fab_reset();
    series_key_t    fresh;
    ahb_transfers_t transfers;
    entry_t         entry;
    bit             landed;
    bit             expect_landed;

    load_pool(2);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 150; i++) begin
        void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 1)));
      end
    end

    // Reset during a commit
    do begin
      fresh = new_series(6);
    end while (pool.occupancy[fresh.bank][fresh.set] >= 4);
    entry = series_entry(fresh, next_number());
    wait_bridge();
    scoreboard.commit_begin(fresh.bank, fresh.set, 3, entry);
    transfers = soria_stimulus::staging_transfers(fresh.bank, fresh.set, 3, entry);
    transfers.push_back(write_transfer(TW_COMMIT, 32'h0));
    transfers.push_back(read_transfer(STATUS));
    transfers.push_back(read_transfer(STATUS));
    fork
      ahb_run(transfers);
      begin
        fab_cycles(7);
        fab_reset_assert();
      end
    join
    expect_landed = transfers[5].address_edge != 0 && transfers[5].address_edge < fab_reset_edge;
    commit_address_edge = transfers[5].address_edge;
    fab_reset_release(FAB_RESET_CYCLES + 2);

    // First cycle after release
    transfers.delete();
    transfers.push_back(write_transfer(TW_DATA1, 32'hC0DE_0001));
    transfers.push_back(read_transfer(TW_DATA1));
    transfers.push_back(read_transfer(STATUS));
    ahb_run(transfers, 1'b1);
    if (transfers[2].error || transfers[2].rdata[0] !== 1'b0) begin
      fail($sformatf("fab_reset: STATUS %08h right after release, busy expected 0", transfers[2].rdata));
    end
    if (transfers[0].error || transfers[1].error || transfers[1].rdata !== 32'hC0DE_0001) begin
      fail($sformatf("fab_reset: first write and read after release gave %s, %s, %08h",
                     transfers[0].error ? string'("ERROR") : string'("OKAY"), transfers[1].error ? string'("ERROR") : string'("OKAY"), transfers[1].rdata));
    end
    wait_bridge();
    resolve_commit(fresh, 1'b0, fresh, int'(expect_landed), landed);
    $display("fab_reset: commit cut by the reset %s", landed ? string'("landed") : string'("did not land"));

    // Reset during a counter read
    drain();
    wait_bridge();
    transfers.delete();
    transfers.push_back(read_transfer(BANK_BASE + 32'h10));
    fork
      ahb_run(transfers);
      begin
        fab_cycles(2);
        fab_reset_assert();
      end
    join
    fab_reset_release(FAB_RESET_CYCLES);
    transfers.delete();
    transfers.push_back(read_transfer(LANE_BASE + 32'h10));
    transfers[0].max_waits = COUNTER_WAITS_SETTLE;
    transfers.push_back(write_transfer(TW_DATA2, 32'h0000_5A5A));
    transfers.push_back(read_transfer(TW_DATA2));
    ahb_run(transfers, 1'b1);
    if (transfers[0].error || transfers[0].rdata !== scoreboard.model.counters.accepted[1]) begin
      fail($sformatf("fab_reset: lane 1 accepted counter read first after release gave %0d (%s), expected %0d",
                     transfers[0].rdata, transfers[0].error ? string'("ERROR") : string'("OKAY"), scoreboard.model.counters.accepted[1]));
    end
    if (transfers[2].error || transfers[2].rdata !== 32'h5A5A) begin
      fail("fab_reset: TW_DATA2 write after release lost");
    end

    // Idle fab reset; staging registers keep their contents
    wait_bridge();
    expect_write(TW_DATA1, 32'h1357_9BDF);
    expect_write(TW_DATA2, 32'h2468_ACE0);
    expect_write(TW_DATA3, 32'h0000_0ABC);
    expect_write(TW_ADDR, 32'h0000_2345);
    fab_reset_assert();
    fab_reset_release_checked(FAB_RESET_CYCLES);
    expect_read(TW_DATA1, 32'h1357_9BDF);
    expect_read(TW_DATA2, 32'h2468_ACE0);
    expect_read(TW_DATA3, 32'h0000_0ABC);
    expect_read(TW_ADDR, 32'h0000_2345);
    transfers.delete();
    transfers.push_back(read_transfer(STATUS));
    ahb_run(transfers, 1'b1);
    if (transfers[0].error || transfers[0].rdata[1] !== 1'b1) begin
      fail("fab_reset: STATUS right after a fab reset alone does not show the core ready");
    end

    // Commits and counter reads in the settling time after a fab reset
    for (int round = 0; round < 6; round++) begin
      settling_round(round);
    end
    probe_all_banks(1'b1);
    check_counters("fab_reset");
  endtask

  // Round 0 to 2 commit inside the settling time and round 3 after it, round 4
  // reads a counter inside it, and in round 5 a second fab reset cancels the
  // commit held pending.
  task automatic settling_round(int round);
    pool_entry_t     item;
    entry_t          entry;
    ahb_transfers_t  transfers;
    logic [31:0]     address;
    string           where;
    int              offset;
    int              epoch;
    longint unsigned first_high;
    longint unsigned request_edge;
    logic [31:0]     writes;
    bit              landed;

    offset = (round == 2) ? 5 : (round == 3) ? 9 : 0;
    where = $sformatf("fab_reset: settling round %0d, access %0d cycles after release", round, offset);
    item = pool.place(2 + round);
    entry = series_entry(item.series, next_number());
    address = soria_stimulus::address_word(item.series.bank, item.series.set, item.way);
    wait_bridge();
    transfers = soria_stimulus::staging_transfers(item.series.bank, item.series.set, item.way, entry);
    ahb_run(transfers);
    soria_response::expect_answers(transfers, 0, 4, 1'b0, where);
    fab_reset_assert();
    fab_reset_release(FAB_RESET_CYCLES);
    first_high = fab_edge + 1;
    fab_cycles(offset);
    writes = scoreboard.model.counters.writes[item.series.bank];
    epoch = scoreboard.core_reset_epoch;
    transfers.delete();
    if (round != 4) begin
      scoreboard.commit_begin(item.series.bank, item.series.set, item.way, entry);
      transfers.push_back(write_transfer(TW_COMMIT, $urandom));
    end
    case (round)
      1: begin
        transfers.push_back(read_transfer(BANK_BASE + 32'(16 * item.series.bank + 8)));
        transfers.push_back(read_transfer(STATUS));
      end
      4: begin
        transfers.push_back(read_transfer(BANK_BASE + 32'(16 * item.series.bank + 8)));
        transfers[0].max_waits = COUNTER_WAITS_SETTLE;
      end
      5: begin
        transfers.push_back(read_transfer(STATUS));
      end
      default: begin
        transfers.push_back(read_transfer(STATUS));
        transfers.push_back(write_transfer(TW_DATA0, ~soria_stimulus::entry_word(entry, 0)));
        transfers.push_back(write_transfer(TW_COMMIT, $urandom));
      end
    endcase
    ahb_run(transfers, 1'b1);
    soria_response::expect_answers(transfers, 0, 0, 1'b0, where);
    case (round)
      1: begin
        $display("%s: counter read behind the held commit took %0d wait states", where, transfers[1].waits);
        soria_response::expect_value(transfers[1], writes + 1, where);
        soria_response::expect_value(transfers[2], 32'h2, where);
      end
      4: begin
        $display("%s: counter read took %0d wait states", where, transfers[0].waits);
        soria_response::expect_value(transfers[0], writes, where);
      end
      default: begin
        soria_response::expect_value(transfers[1], 32'h3, where);
        if (round != 5) begin
          soria_response::expect_answers(transfers, 2, 3, 1'b1, where);
        end
      end
    endcase

    // A second reset before the settling time ends
    if (round == 5) begin
      fab_reset_assert();
      fab_reset_release(FAB_RESET_CYCLES);
      wait_bridge();
      resolve_commit(item.series, 1'b0, item.series, 0, landed);
      return;
    end

    // A held commit takes its time from the end of the settling time
    if (round != 4) begin
      wait_bridge();
      if (round != 1) begin
        request_edge = first_high + longint'(SETTLING_EDGES) - 1;
        if (transfers[0].address_edge > request_edge) begin
          request_edge = transfers[0].address_edge;
        end
        $display("%s: busy read 0 at fab edge %0d after release, limit %0d", where, status_clear_edge - first_high + 1,
                 request_edge + longint'(COMMIT_CLEAR_EDGES) - first_high + 1);
        if (status_clear_edge > request_edge + longint'(COMMIT_CLEAR_EDGES)) begin
          fail($sformatf("%s: busy read 1 up to fab edge %0d after release, limit %0d", where,
                         status_clear_edge - first_high + 1, request_edge + longint'(COMMIT_CLEAR_EDGES) - first_high + 1));
        end
      end
      if (epoch == scoreboard.core_reset_epoch) begin
        scoreboard.commit_finish();
      end
    end
    transfers = soria_stimulus::staging_reads();
    ahb_run(transfers);
    soria_response::expect_staging(transfers, 0, entry, address, where);
    void'(send(round % 4, lookup_record(item.series), 0, 1'b1));
    drain();
  endtask

  task automatic test_reset_random();
    int             choice;
    real            phase;
    ahb_transfers_t transfers;
    pool_entry_t    item;

    withdraw_percent = 10;
    for (int round = 0; round < 6; round++) begin
      pool.clear();
      for (int b = 0; b < 8; b++) begin
        item = pool.place(b, $urandom_range(0, LOW_SETS - 1));
        load_series(item.series, item.way, next_number());
      end
      keep_pool_keys();
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 80; i++) begin
          void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 2)));
        end
      end
      core_cycles($urandom_range(10, 60));
      choice = round % 3;
      phase = 0.05 + 0.9 * real'($urandom_range(0, 1000)) / 1000.0;
      $display("reset_random round %0d: %s reset at edge %0d", round,
               choice == 0 ? string'("core") : choice == 1 ? string'("fab") : string'("both"), core_edge);
      if (choice == 1) begin
        fork
          begin
            fab_cycles($urandom_range(0, 3));
            fab_reset_assert();
            fab_reset_release_checked(FAB_RESET_CYCLES);
          end
          begin
            transfers.delete();
            transfers.push_back(read_transfer(LANE_BASE + 32'(16 * $urandom_range(0, 3))));
            transfers.push_back(read_transfer(STATUS));
            ahb_run(transfers);
          end
        join
        wait_bridge();
        drain();
        probe_all_banks(1'b1);
      end else begin
        fork
          core_reset_pulse(CORE_RESET_CYCLES, phase);
          begin
            if (choice == 2) begin
              core_cycles($urandom_range(0, 6));
              fab_reset_assert();
              fab_reset_release(FAB_RESET_CYCLES);
            end
          end
        join
        wait_core_ready();
        wait_bridge();
        drain();
        expect_table_cleared($sformatf("reset_random round %0d", round));
        pool.clear();
        load_pool(1);
        probe_all_banks(1'b1);
      end
      check_counters($sformatf("reset_random round %0d", round));
    end

    // Core reset again while the table clear runs, with the lanes held off through both
    keep_pool_keys();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 40; i++) begin
        void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 2)));
      end
    end
    core_cycles($urandom_range(5, 30));
    core_reset_pulse(CORE_RESET_CYCLES, 0.6);
    core_cycles($urandom_range(20, 200));
    core_reset_pulse(CORE_RESET_CYCLES, 0.2);
    wait_core_ready();
    wait_bridge();
    $display("reset_random: core reset inside the table clear, rxN_ready rose %0d cycles after the last release",
             last_recovery_cycles);
    expect_table_cleared("reset_random reset inside the clear");
    pool.clear();
    load_pool(1);
    probe_all_banks(1'b1);
    check_counters("reset_random reset inside the clear");
  endtask

  // Resets across bridge transfers
  task automatic test_bridge_reset();
    series_key_t    sentinel;
    series_key_t    current;
    series_key_t    other;
    series_key_t    neighbours [3];
    entry_t         entry;
    ahb_transfers_t transfers;
    int             span_fab;
    int             span_core;
    bit             landed;
    bit             expect_landed;
    int             landed_count;
    logic [31:0]    expected;

    // Sentinel and neighbours
    sentinel = new_series(0, 0);
    load_series(sentinel, 0, 18'h0F0F0);
    current = new_series(5);
    for (int w = 0; w < 3; w++) begin
      neighbours[w] = new_series(5, current.set);
      load_series(neighbours[w], w, 18'(w + 7));
    end
    load_series(current, 3, next_number());
    span_fab = last_commit_fab + 3;
    span_core = int'(real'(span_fab) * FAB_PERIOD / core_period) + 4;
    $display("bridge_reset: a commit takes %0d fab cycles; fab reset at %0d offsets, core reset at %0d",
             last_commit_fab, span_fab + 3, span_core + 1);

    // Fab reset, commit
    landed_count = 0;
    for (int offset = -2; offset <= span_fab; offset++) begin
      other = new_series(5, current.set);
      entry = series_entry(other, next_number());
      wait_bridge();
      scoreboard.commit_begin(current.bank, current.set, 3, entry);
      transfers.delete();
      transfers = soria_stimulus::staging_transfers(current.bank, current.set, 3, entry);
      transfers.push_back(write_transfer(TW_COMMIT, 32'h0));
      for (int i = 0; i < span_fab + 4; i++) begin
        transfers.push_back(read_transfer(STATUS));
      end
      fork
        ahb_run(transfers);
        begin
          fab_cycles(6 + offset);
          fab_reset_assert();
        end
      join
      expect_landed = transfers[5].address_edge != 0 && transfers[5].address_edge < fab_reset_edge;
      commit_address_edge = transfers[5].address_edge;
      fab_reset_release_checked(FAB_RESET_CYCLES);
      wait_bridge();
      resolve_commit(other, 1'b1, current, int'(expect_landed), landed);
      if (landed) begin
        current = other;
        landed_count++;
      end
      void'(send(0, lookup_record(sentinel)));
      for (int w = 0; w < 3; w++) begin
        void'(send(w + 1, lookup_record(neighbours[w])));
      end
      drain();
    end
    $display("bridge_reset: %0d of %0d commits cut by a fab reset landed", landed_count, span_fab + 3);

    // Fab reset, counter read
    for (int offset = 0; offset <= span_fab; offset++) begin
      transfers.delete();
      transfers.push_back(read_transfer(BANK_BASE + 32'h58));
      fork
        ahb_run(transfers);
        begin
          fab_cycles(1 + offset);
          fab_reset_assert();
        end
      join
      if (transfers[0].done && !transfers[0].error && transfers[0].rdata !== scoreboard.model.counters.writes[5]) begin
        fail($sformatf("bridge_reset: counter read cut by a fab reset returned %0d, expected %0d",
                       transfers[0].rdata, scoreboard.model.counters.writes[5]));
      end
      fab_reset_release(FAB_RESET_CYCLES);
      transfers.delete();
      transfers.push_back(read_transfer(BANK_BASE + 32'h08));
      transfers[0].max_waits = COUNTER_WAITS_SETTLE;
      ahb_run(transfers, 1'b1);
      if (transfers[0].error || transfers[0].rdata !== scoreboard.model.counters.writes[0]) begin
        fail($sformatf("bridge_reset: first counter read after a fab reset returned %0d (%s), expected %0d",
                       transfers[0].rdata, transfers[0].error ? string'("ERROR") : string'("OKAY"), scoreboard.model.counters.writes[0]));
      end
    end
    check_counters("bridge_reset fab");

    // Core reset, commit
    for (int offset = 0; offset <= span_core; offset++) begin
      entry = series_entry(current, next_number());
      wait_bridge();
      transfers.delete();
      transfers = soria_stimulus::staging_transfers(current.bank, current.set, 3, entry);
      transfers.push_back(write_transfer(TW_COMMIT, 32'h0));
      ahb_run(transfers);
      lane_burst((offset + 1) % 4, offset + 12);
      fork
        begin
          core_cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES, 0.3 + 0.4 * real'(offset % 2));
        end
        wait_bridge(1'b0);
      join
      wait_core_ready();
      wait_bridge();
      void'(send(offset % 4, lookup_record(current), 0, 1'b1));
      drain();
      check_stalled($sformatf("bridge_reset: core reset %0d cycles after a commit", offset));
    end

    // Core reset, counter read
    load_series(sentinel, 0, 18'h0F0F0);
    for (int offset = 0; offset <= span_core; offset++) begin
      expected = scoreboard.model.counters.writes[0];
      transfers.delete();
      transfers.push_back(read_transfer(BANK_BASE + 32'h08));
      lane_burst((offset + 2) % 4, offset + 14);
      fork
        ahb_run(transfers);
        begin
          fab_cycles(1);
          core_cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES, 0.45);
        end
      join
      if (!transfers[0].error && transfers[0].rdata !== expected) begin
        fail($sformatf("bridge_reset: counter read cut by a core reset returned %0d, expected %0d or ERROR",
                       transfers[0].rdata, expected));
      end
      wait_core_ready();
      wait_bridge();
      load_series(sentinel, 0, 18'h0F0F0);
      check_stalled($sformatf("bridge_reset: core reset %0d cycles into a counter read", offset));
    end
    void'(send(2, lookup_record(sentinel), 0, 1'b1));
    check_counters("bridge_reset core");
  endtask

  task automatic test_workload();
    longint unsigned window_start;
    longint unsigned start_count;
    longint unsigned end_count;
    int              window;
    int              per_lane;
    int              rate;
    int              worst;
    int              best;

    load_pool(8);
    per_lane = 2400;
    window = 2000;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < per_lane; i++) begin
        void'(send(l, lookup_record(pool.pick())));
      end
    end

    // Measuring window
    core_cycles(100);
    start_count = 0;
    for (int b = 0; b < 8; b++) begin
      start_count += scoreboard.events_seen[b];
    end
    window_start = core_edge;
    core_cycles(window);
    end_count = 0;
    for (int b = 0; b < 8; b++) begin
      end_count += scoreboard.events_seen[b];
    end
    rate = int'((end_count - start_count) * 1000 / (core_edge - window_start));
    if (lanes_idle()) begin
      fail("workload: the framers ran dry inside the measuring window");
    end
    drain();

    // Uncontended latency
    for (int b = 0; b < 8; b++) begin
      scoreboard.probe_count[b] = 0;
    end
    probe_all_banks(1'b1);
    probe_all_banks(1'b1);
    worst = 0;
    best = 1 << 30;
    for (int b = 0; b < 8; b++) begin
      if (scoreboard.probe_count[b] == 0) begin
        fail($sformatf("workload: no isolated lookup reached bank %0d", b));
      end else begin
        if (scoreboard.probe_max[b] > worst) begin
          worst = scoreboard.probe_max[b];
        end
        if (scoreboard.probe_max[b] < best) begin
          best = scoreboard.probe_max[b];
        end
      end
    end
    $display("FIGURE lookups_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
    if (rate < 2000) begin
      fail($sformatf("workload: %0d lookups per 1000 cycles, below 2000", rate));
    end
    if (worst != LATENCY || best != LATENCY) begin
      fail($sformatf("workload: uncontended latency %0d to %0d, expected %0d on every bank", best, worst, LATENCY));
    end
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(60_000.0);
    fail($sformatf("watchdog: test %s still running at %0t", soria_verdict::test_name, $realtime));
    if (!soria_verdict::finished) begin
      soria_verdict::finished = 1'b1;
      $display("BENCH FAIL %s: watchdog", soria_verdict::test_name);
      $finish;
    end
  end

  initial begin : main
    string       name;
    int unsigned seed;
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("test=%s", name)) begin
      soria_verdict::test_name = name;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    scoreboard = new();
    pool = new();
    queue_cover = new();
    for (int l = 0; l < 4; l++) begin
      rx_valid[l] = 1'b0;
      rx_data[l] = '0;
      lane_holding[l] = 1'b0;
      lane_accept_edge[l] = 0;
      lane_blocked[l] = 0;
      capture_first[l] = 1'b0;
      first_tag[l] = 0;
      first_edge[l] = 0;
    end
    check_model_example();
    if (soria_verdict::test_name == "reset_random") begin
      power_on(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    end else begin
      power_on(CORE_RESET_CYCLES + 8, FAB_RESET_CYCLES + 4);
    end
    $display("test %s: out of reset at %0t, rxN_ready rose %0d cycles after core_rst_n", soria_verdict::test_name,
             $realtime, last_recovery_cycles);
    case (soria_verdict::test_name)
      "smoke":        test_smoke();
      "categories":   test_categories();
      "ways":         test_ways();
      "contention":   test_contention();
      "distinct":     test_distinct();
      "burst_write":  test_burst_write();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "fab_reset":    test_fab_reset();
      "reset_random": test_reset_random();
      "bridge_reset": test_bridge_reset();
      "workload":     test_workload();
      default:        fail($sformatf("unknown test %s", soria_verdict::test_name));
    endcase
    $display("test %s: %0d lookups, %0d events, %0d misses, %0d commits checked", soria_verdict::test_name,
             scoreboard.next_tag - 1, scoreboard.events_checked, scoreboard.misses_checked, scoreboard.commits_checked);
    soria_verdict::conclude();
  end

endmodule
