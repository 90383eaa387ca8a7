diff -ruN a/rtl/top/soria_crossbar.sv b/rtl/top/soria_crossbar.sv
--- a/rtl/top/soria_crossbar.sv
+++ b/rtl/top/soria_crossbar.sv
@@ -15,9 +15,7 @@
 
   output logic [LANES-1:0][BANKS-1:0]           req_valid,
   output logic [LANES-1:0][REQUEST_BITS-1:0]    req_data,
-  input  logic [BANKS-1:0][LANES-1:0]           req_credit,
-
-  output logic [LANES-1:0]                      stall_pulse
+  input  logic [BANKS-1:0][LANES-1:0]           req_credit
 );
 
   localparam logic [2:0] CREDITS = 3'(QUEUE_SIZE);
@@ -28,7 +26,6 @@
     logic [BANKS-1:0]          valid_q;
     logic [BANK_BITS-1:0]      bank_q;
     logic [REQUEST_BITS-1:0]   data_q;
-    logic                      stall_q;
     logic [BANKS-1:0][2:0]     credit_q;
 
     logic                      candidate_valid;
@@ -56,11 +53,9 @@
       if (core_reset) begin
         pending_q <= 1'b0;
         valid_q <= '0;
-        stall_q <= 1'b0;
       end else begin
         pending_q <= candidate_valid & ~credit_ok;
         valid_q <= send;
-        stall_q <= pending_q & ~credit_ok;
       end
     end
 
@@ -90,7 +85,6 @@
     assign advance[lane] = ~pending_q;
     assign req_valid[lane] = valid_q;
     assign req_data[lane] = data_q;
-    assign stall_pulse[lane] = stall_q;
 
   end
 
diff -ruN a/rtl/top/soria_fh.sv b/rtl/top/soria_fh.sv
--- a/rtl/top/soria_fh.sv
+++ b/rtl/top/soria_fh.sv
@@ -164,7 +164,8 @@
       .request_data        (request_data[lane]),
       .accepted_pulse      (accepted[lane]),
       .category_drop_pulse (category_drop[lane]),
-      .bad_record_pulse    (bad_record[lane])
+      .bad_record_pulse    (bad_record[lane]),
+      .held_off_pulse      (stall[lane])
     );
   end
 
@@ -178,8 +179,7 @@
     .advance       (advance),
     .req_valid     (req_valid),
     .req_data      (req_data),
-    .req_credit    (bank_credit),
-    .stall_pulse   (stall)
+    .req_credit    (bank_credit)
   );
 
   // Spine transport
diff -ruN a/rtl/top/soria_ingress.sv b/rtl/top/soria_ingress.sv
--- a/rtl/top/soria_ingress.sv
+++ b/rtl/top/soria_ingress.sv
@@ -22,7 +22,8 @@
 
   output logic                    accepted_pulse,
   output logic                    category_drop_pulse,
-  output logic                    bad_record_pulse
+  output logic                    bad_record_pulse,
+  output logic                    held_off_pulse
 );
 
   localparam int STORED_LO = REC_SIZE_LO;
@@ -41,6 +42,7 @@
   logic                                head_load;
   logic                                tail_load;
   logic                                accepted_q;
+  logic                                held_off_q;
 
   // Decode of the head record
   logic [3:0]                          head_category;
@@ -111,6 +113,15 @@
     end
   end
 
+  // Held-off record at the port, for LANE_STALLED
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      held_off_q <= 1'b0;
+    end else begin
+      held_off_q <= rx_valid & ~rx_ready;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (head_load) begin
       head_q <= tail_valid_q ? tail_q : rx_data;
@@ -247,6 +258,7 @@
   assign request_data = stage3_request_q;
 
   assign accepted_pulse = accepted_q;
+  assign held_off_pulse = held_off_q;
   assign category_drop_pulse = category_drop_q;
   assign bad_record_pulse = bad_record_q;
 
diff -ruN a/tb/soria_fh_tb.sv b/tb/soria_fh_tb.sv
--- a/tb/soria_fh_tb.sv
+++ b/tb/soria_fh_tb.sv
@@ -16,6 +16,7 @@
   localparam int  DRAIN_LIMIT       = 4000;
   localparam int  LONG_RESET_CYCLES = 300;
   localparam int  COVER_COMMITS     = 64;
+  localparam int  LOW_SETS          = 21;
 
   // ---------------------------------------------------------------------------
   // Clocks and resets
@@ -62,6 +63,29 @@
     fab_low_edges <= (fab_rst_n === 1'b1) ? 0 : fab_low_edges + 1;
   end
 
+  // LANE_STALLED window, from the fourth core_clk edge after core_rst_n rises
+  // The window is judged by edge count, so the pin must never change in the
+  // time step of a rising core_clk edge. A change at a falling edge is safe,
+  // because the count also needs the pin high when it is taken.
+  longint unsigned stall_count_edge = '1;
+  realtime         core_rise_time = -1.0;
+  realtime         core_pin_time = -1.0;
+
+  always @(posedge core_clk) begin
+    core_rise_time = $realtime;
+    if (core_pin_time == $realtime) begin
+      soria_verdict::fail($sformatf("bench: core_rst_n changed at a rising core_clk edge (%0t)", $realtime));
+    end
+  end
+
+  always @(core_rst_n) begin
+    core_pin_time = $realtime;
+    if (core_rise_time == $realtime) begin
+      soria_verdict::fail($sformatf("bench: core_rst_n changed at a rising core_clk edge (%0t)", $realtime));
+    end
+    stall_count_edge = (core_rst_n === 1'b1) ? core_edge + longint'(STALL_COUNT_EDGE) : '1;
+  end
+
   // ---------------------------------------------------------------------------
   // Design under test
   // ---------------------------------------------------------------------------
@@ -154,7 +178,7 @@
   soria_scoreboard  scoreboard;
   soria_pool        pool;
   soria_queue_cover queue_cover;
-  int               stall_rule [4];
+  series_key_t      low_keys [$];
 
   // Reset windows
   bit              judging = 1'b0;
@@ -165,7 +189,6 @@
   bit              rise_late_reported = 1'b0;
   longint unsigned release_edge = 0;
   longint unsigned recovered_edge = 0;
-  longint unsigned counters_since_edge = 0;
   int              last_recovery_cycles = 0;
   longint unsigned fab_reset_edge = 0;
   longint unsigned commit_address_edge = 0;
@@ -220,6 +243,7 @@
   longint unsigned first_edge [4];
   int              tag_of_slot [int];
   int              next_slot = 1;
+  int              withdraw_percent = 0;
 
   // Model counts at recent core edges
   int unsigned     accepted_history [4][128];
@@ -301,7 +325,6 @@
         release_seen = 1'b0;
         rise_late_reported = 1'b0;
         recovered_edge = core_edge + 1;
-        counters_since_edge = core_edge;
         last_recovery_cycles = int'(core_edge + 1 - release_edge);
         for (int l = 0; l < 4; l++) begin
           capture_first[l] = 1'b1;
@@ -337,9 +360,12 @@
           lane_holding[l] = 1'b1;
         end
       end
-      rx_valid[l] = lane_holding[l];
-      rx_data[l] = lane_holding[l] ? lane_item[l].data : {$urandom, $urandom, $urandom, $urandom, $urandom};
-      if (lane_holding[l] && rx_ready[l] === 1'b1) begin
+      rx_valid[l] = lane_holding[l] && !(withdraw_percent > 0 && $urandom_range(0, 99) < withdraw_percent);
+      rx_data[l] = rx_valid[l] ? lane_item[l].data : {$urandom, $urandom, $urandom, $urandom, $urandom};
+      if (rx_valid[l] && rx_ready[l] !== 1'b1 && core_rst_n === 1'b1 && core_edge + 1 >= stall_count_edge) begin
+        scoreboard.model.hold_off(l);
+      end
+      if (rx_valid[l] && rx_ready[l] === 1'b1) begin
         tag = scoreboard.record_accepted(l, lane_item[l].data, lane_item[l].probe, core_edge + 1);
         lane_accept_edge[l] = core_edge + 1;
         tag_of_slot[lane_item[l].slot] = tag;
@@ -349,7 +375,7 @@
           first_edge[l] = core_edge + 1;
         end
         lane_holding[l] = 1'b0;
-      end else if (lane_holding[l] && judging && !ready_low_window) begin
+      end else if (lane_holding[l] && rx_ready[l] !== 1'b1 && judging && !ready_low_window) begin
         lane_blocked[l]++;
       end
     end
@@ -592,6 +618,7 @@
     JOB_COMMIT_WAIT,
     JOB_DRAIN,
     JOB_COUNTERS,
+    JOB_STALLED,
     JOB_PROBES
   } job_t;
 
@@ -618,6 +645,7 @@
         JOB_COMMIT_WAIT: commit_wait_body(job_edge, job_epoch);
         JOB_DRAIN:       drain_body();
         JOB_COUNTERS:    counters_body(job_where);
+        JOB_STALLED:     stalled_body(job_where);
         JOB_PROBES:      probes_body(job_flag);
         default:         ;
       endcase
@@ -733,7 +761,29 @@
     wait_bridge_body(1'b1);
     transfers = soria_stimulus::counter_transfers();
     ahb_run(transfers);
-    scoreboard.check_counters(transfers, where, stall_rule, core_edge - counters_since_edge + 16);
+    $display("%s: LANE_STALLED expected %0d %0d %0d %0d", where, scoreboard.model.counters.stalled[0],
+             scoreboard.model.counters.stalled[1], scoreboard.model.counters.stalled[2], scoreboard.model.counters.stalled[3]);
+    scoreboard.check_counters(transfers, where);
+  endtask
+
+  // LANE_STALLED alone
+  task automatic stalled_body(string where);
+    ahb_transfers_t transfers;
+    drain_body();
+    wait_bridge_body(1'b1);
+    for (int l = 0; l < 4; l++) begin
+      transfers.push_back(read_transfer(LANE_BASE + 32'(16 * l + 12)));
+      transfers[l].max_waits = COUNTER_WAITS;
+    end
+    ahb_run(transfers);
+    for (int l = 0; l < 4; l++) begin
+      if (transfers[l].error || transfers[l].aborted) begin
+        fail($sformatf("%s: LANE_STALLED of lane %0d read answered %s", where, l, soria_response::answer(transfers[l])));
+      end else if (transfers[l].rdata !== scoreboard.model.counters.stalled[l]) begin
+        fail($sformatf("%s: lane %0d stalled counter %0d, expected %0d", where, l, transfers[l].rdata,
+                       scoreboard.model.counters.stalled[l]));
+      end
+    end
   endtask
 
   // Isolated lookups
@@ -778,6 +828,11 @@
     run_job(JOB_COUNTERS);
   endtask
 
+  task automatic check_stalled(string where);
+    job_where = where;
+    run_job(JOB_STALLED);
+  endtask
+
   task automatic probe_all_banks(bit hit = 1'b1);
     job_flag = hit;
     run_job(JOB_PROBES);
@@ -796,6 +851,70 @@
     end
   endtask
 
+  // Keys in sets 0 to LOW_SETS-1 of every bank, where a table clear that starts late would leave them
+  task automatic load_low_sets();
+    series_key_t series;
+    int          way;
+    low_keys.delete();
+    for (int set = 0; set < LOW_SETS; set++) begin
+      for (int b = 0; b < 8; b++) begin
+        way = (set + b) % 4;
+        if (way < pool.occupancy[b][set]) begin
+          way = pool.occupancy[b][set];
+        end
+        if (way < 4) begin
+          pool.occupancy[b][set] = way + 1;
+          series = new_series(b, set);
+          load_series(series, way, next_number());
+          low_keys.push_back(series);
+        end
+      end
+    end
+  endtask
+
+  function automatic void keep_pool_keys();
+    low_keys.delete();
+    for (int i = 0; i < pool.entries.size(); i++) begin
+      low_keys.push_back(pool.entries[i].series);
+    end
+  endfunction
+
+  // Keys written before a core reset miss after it
+  task automatic expect_table_cleared(string where);
+    longint unsigned start_events [8];
+    longint unsigned hits;
+    int              highest_set;
+    drain();
+    highest_set = 0;
+    for (int i = 0; i < low_keys.size(); i++) begin
+      if (low_keys[i].set > highest_set) begin
+        highest_set = low_keys[i].set;
+      end
+    end
+    for (int b = 0; b < 8; b++) begin
+      start_events[b] = scoreboard.events_seen[b];
+    end
+    $display("%s: looking up %0d keys written before the core reset to sets 0 to %0d", where, low_keys.size(), highest_set);
+    for (int i = 0; i < low_keys.size(); i++) begin
+      void'(send(i % 4, lookup_record(low_keys[i])));
+    end
+    drain();
+    for (int b = 0; b < 8; b++) begin
+      hits = scoreboard.events_seen[b] - start_events[b];
+      if (hits != 0) begin
+        fail($sformatf("%s: bank %0d gave %0d hits for keys written to sets 0 to %0d before the core reset, expected misses from a cleared table",
+                       where, b, hits, highest_set));
+      end
+    end
+  endtask
+
+  // Records on one lane that run into a core reset and wait through the table clear
+  function automatic void lane_burst(int lane, int count);
+    for (int i = 0; i < count; i++) begin
+      void'(send(lane, lookup_record(new_series())));
+    end
+  endfunction
+
   // Commit outcome after a reset
   task automatic resolve_commit(series_key_t written, bit has_old, series_key_t old_series, int expect_landed,
                                 output bit landed);
@@ -1074,9 +1193,6 @@
     probe_all_banks(1'b0);
 
     // Stream without contention
-    for (int l = 0; l < 4; l++) begin
-      stall_rule[l] = 1;
-    end
     for (int i = 0; i < 64; i++) begin
       series = pool.pick((i % 4) + 4 * ((i / 4) % 2));
       void'(send(i % 4, lookup_record(series), $urandom_range(0, 2)));
@@ -1392,9 +1508,6 @@
     load_pool(2);
     plans = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{0, 4, 1, 5}, '{2, 6, 3, 7}, '{7, 3, 6, 2}, '{5, 1, 4, 0}};
     burst = 40;
-    for (int l = 0; l < 4; l++) begin
-      stall_rule[l] = 1;
-    end
     for (int p = 0; p < 6; p++) begin
       for (int b = 0; b < 8; b++) begin
         start_events[b] = scoreboard.events_seen[b];
@@ -1470,7 +1583,6 @@
     load_series(fresh, way, 18'h11111);
     idle_commit = last_commit_fab;
     for (int l = 0; l < 4; l++) begin
-      stall_rule[l] = 2;
       for (int i = 0; i < 120; i++) begin
         void'(send(l, lookup_record(pool.pick(bank))));
       end
@@ -1609,6 +1721,7 @@
     int              hot;
     longint unsigned blocked;
     load_pool(3);
+    withdraw_percent = 10;
     for (int round = 0; round < 6; round++) begin
       hot = $urandom_range(0, 7);
       for (int i = 0; i < 100; i++) begin
@@ -1652,6 +1765,7 @@
     real            flag_time;
 
     load_pool(3);
+    load_low_sets();
     for (int l = 0; l < 4; l++) begin
       for (int i = 0; i < 80; i++) begin
         void'(send(l, lookup_record(pool.pick())));
@@ -1765,6 +1879,8 @@
       end
     end
 
+    expect_table_cleared($sformatf("core_reset: reset of %0d cycles", LONG_RESET_CYCLES));
+
     // A refused commit leaves nothing behind, and the table works again
     void'(send(0, lookup_record(attempted), 0, 1'b1));
     pool.clear();
@@ -1775,7 +1891,14 @@
     // Counter read behind a commit, cut by a core reset
     // The pin falls a half fab cycle before the commit's address phase, so the
     // flag still reads 1 at both address phases and falls while the read waits
-    // for the commit, which the reset abandons.
+    // for the commit, which the reset abandons. The lanes hold records through
+    // the reset and the table clear.
+    load_low_sets();
+    for (int l = 0; l < 4; l++) begin
+      for (int i = 0; i < 60; i++) begin
+        void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 1)));
+      end
+    end
     attempted = new_series(2);
     entry = series_entry(attempted, next_number());
     wait_bridge();
@@ -1804,8 +1927,15 @@
     wait_bridge();
     void'(send(3, lookup_record(attempted), 0, 1'b1));
     drain();
+    expect_table_cleared("core_reset: reset of the minimum length");
+    check_counters("core_reset after a reset of the minimum length");
 
     // Counter read cut by a core reset, then a core reset inside the table clear
+    for (int l = 0; l < 4; l++) begin
+      for (int i = 0; i < 60; i++) begin
+        void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 1)));
+      end
+    end
     transfers.delete();
     transfers.push_back(read_transfer(BANK_BASE + 32'h28));
     transfers.push_back(read_transfer(STATUS));
@@ -2062,10 +2192,16 @@
     int             choice;
     real            phase;
     ahb_transfers_t transfers;
+    pool_entry_t    item;
 
+    withdraw_percent = 10;
     for (int round = 0; round < 6; round++) begin
       pool.clear();
-      load_pool(1);
+      for (int b = 0; b < 8; b++) begin
+        item = pool.place(b, $urandom_range(0, LOW_SETS - 1));
+        load_series(item.series, item.way, next_number());
+      end
+      keep_pool_keys();
       for (int l = 0; l < 4; l++) begin
         for (int i = 0; i < 80; i++) begin
           void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 2)));
@@ -2107,6 +2243,7 @@
         wait_core_ready();
         wait_bridge();
         drain();
+        expect_table_cleared($sformatf("reset_random round %0d", round));
         pool.clear();
         load_pool(1);
         probe_all_banks(1'b1);
@@ -2114,7 +2251,14 @@
       check_counters($sformatf("reset_random round %0d", round));
     end
 
-    // Core reset again while the table clear runs
+    // Core reset again while the table clear runs, with the lanes held off through both
+    keep_pool_keys();
+    for (int l = 0; l < 4; l++) begin
+      for (int i = 0; i < 40; i++) begin
+        void'(send(l, lookup_record(pool.pick()), $urandom_range(0, 2)));
+      end
+    end
+    core_cycles($urandom_range(5, 30));
     core_reset_pulse(CORE_RESET_CYCLES, 0.6);
     core_cycles($urandom_range(20, 200));
     core_reset_pulse(CORE_RESET_CYCLES, 0.2);
@@ -2122,6 +2266,7 @@
     wait_bridge();
     $display("reset_random: core reset inside the table clear, rxN_ready rose %0d cycles after the last release",
              last_recovery_cycles);
+    expect_table_cleared("reset_random reset inside the clear");
     pool.clear();
     load_pool(1);
     probe_all_banks(1'b1);
@@ -2229,6 +2374,7 @@
       transfers = soria_stimulus::staging_transfers(current.bank, current.set, 3, entry);
       transfers.push_back(write_transfer(TW_COMMIT, 32'h0));
       ahb_run(transfers);
+      lane_burst((offset + 1) % 4, offset + 12);
       fork
         begin
           core_cycles(offset);
@@ -2240,6 +2386,7 @@
       wait_bridge();
       void'(send(offset % 4, lookup_record(current), 0, 1'b1));
       drain();
+      check_stalled($sformatf("bridge_reset: core reset %0d cycles after a commit", offset));
     end
 
     // Core reset, counter read
@@ -2248,6 +2395,7 @@
       expected = scoreboard.model.counters.writes[0];
       transfers.delete();
       transfers.push_back(read_transfer(BANK_BASE + 32'h08));
+      lane_burst((offset + 2) % 4, offset + 14);
       fork
         ahb_run(transfers);
         begin
@@ -2263,6 +2411,7 @@
       wait_core_ready();
       wait_bridge();
       load_series(sentinel, 0, 18'h0F0F0);
+      check_stalled($sformatf("bridge_reset: core reset %0d cycles into a counter read", offset));
     end
     void'(send(2, lookup_record(sentinel), 0, 1'b1));
     check_counters("bridge_reset core");
@@ -2373,7 +2522,6 @@
       capture_first[l] = 1'b0;
       first_tag[l] = 0;
       first_edge[l] = 0;
-      stall_rule[l] = 0;
     end
     check_model_example();
     if (soria_verdict::test_name == "reset_random") begin
diff -ruN a/tb/soria_tb_pkg.sv b/tb/soria_tb_pkg.sv
--- a/tb/soria_tb_pkg.sv
+++ b/tb/soria_tb_pkg.sv
@@ -14,6 +14,7 @@
   localparam int EVENT_LOW_EDGES    = 5;
   localparam int READY_RISE_FIRST   = 262;
   localparam int READY_RISE_LAST    = 263;
+  localparam int STALL_COUNT_EDGE   = 4;
   localparam int COMMIT_CLEAR_EDGES = 13;
   localparam int SETTLING_EDGES     = 8;
   localparam int FLAG_FALL_FAB      = 3;
@@ -941,8 +942,8 @@
       return int'(resolved_edge[tag] - accept_edge_of[tag]);
     endfunction
 
-    // Counters against the model; stall rule 0 any, 1 zero, 2 nonzero
-    function void check_counters(ahb_transfers_t transfers, string where, int stall_rule [4], longint unsigned elapsed);
+    // Counters against the model
+    function void check_counters(ahb_transfers_t transfers, string where);
       logic [31:0] expected;
       string       name;
       int          index;
@@ -950,23 +951,13 @@
       for (int l = 0; l < 4; l++) begin
         for (int c = 0; c < 4; c++) begin
           name = (c == 0) ? string'("accepted") : (c == 1) ? string'("dropped") : (c == 2) ? string'("bad") : string'("stalled");
-          expected = (c == 0) ? model.counters.accepted[l] : (c == 1) ? model.counters.dropped[l] : model.counters.bad[l];
+          expected = (c == 0) ? model.counters.accepted[l] : (c == 1) ? model.counters.dropped[l] :
+                     (c == 2) ? model.counters.bad[l] : model.counters.stalled[l];
           if (transfers[index].error || transfers[index].aborted) begin
             soria_verdict::fail($sformatf("%s: LANE_%s of lane %0d read answered ERROR", where, name, l));
-          end else if (c < 3 && transfers[index].rdata !== expected) begin
+          end else if (transfers[index].rdata !== expected) begin
             soria_verdict::fail($sformatf("%s: lane %0d %s counter %0d, expected %0d", where, l, name,
                                           transfers[index].rdata, expected));
-          end else if (c == 3) begin
-            if (stall_rule[l] == 1 && transfers[index].rdata !== 0) begin
-              soria_verdict::fail($sformatf("%s: lane %0d stall counter %0d, expected 0", where, l, transfers[index].rdata));
-            end
-            if (stall_rule[l] == 2 && transfers[index].rdata === 0) begin
-              soria_verdict::fail($sformatf("%s: lane %0d stall counter 0 after contention", where, l));
-            end
-            if (longint'(transfers[index].rdata) > elapsed) begin
-              soria_verdict::fail($sformatf("%s: lane %0d stall counter %0d above the %0d cycles since reset", where, l,
-                                            transfers[index].rdata, elapsed));
-            end
           end
           index++;
         end
diff -ruN a/model/soria_model_pkg.sv b/model/soria_model_pkg.sv
--- a/model/soria_model_pkg.sv
+++ b/model/soria_model_pkg.sv
@@ -203,6 +203,7 @@
     int unsigned accepted [MODEL_LANES];
     int unsigned dropped  [MODEL_LANES];
     int unsigned bad      [MODEL_LANES];
+    int unsigned stalled  [MODEL_LANES];
     int unsigned hits     [MODEL_BANKS];
     int unsigned misses   [MODEL_BANKS];
     int unsigned writes   [MODEL_BANKS];
@@ -216,6 +217,7 @@
         accepted[l] = 0;
         dropped[l] = 0;
         bad[l] = 0;
+        stalled[l] = 0;
       end
       for (int b = 0; b < MODEL_BANKS; b++) begin
         hits[b] = 0;
@@ -305,6 +307,11 @@
       return outcome;
     endfunction
 
+    // Edge at which the port held a record off while the core was out of reset
+    function void hold_off(int lane);
+      counters.stalled[lane]++;
+    endfunction
+
     // Committed table write
     function void commit(int bank, int set, int way, entry_t entry);
       table_now.write(bank, set, way, entry);
