// =============================================================================
// soria_tb_pkg.sv : scoreboard and stimulus helpers of the testbench
// =============================================================================

package soria_tb_pkg;

  import soria_model_pkg::*;

  // Interface figures
  localparam int LATENCY            = 10;
  localparam int CORE_RESET_CYCLES  = 8;
  localparam int FAB_RESET_CYCLES   = 8;
  localparam int READY_LOW_EDGES    = 4;
  localparam int EVENT_LOW_EDGES    = 5;
  localparam int READY_RISE_FIRST   = 262;
  localparam int READY_RISE_LAST    = 263;
  localparam int STALL_COUNT_EDGE   = 4;
  localparam int COMMIT_CLEAR_EDGES = 13;
  localparam int SETTLING_EDGES     = 8;
  localparam int FLAG_FALL_FAB      = 3;
  localparam int COUNTER_WAITS      = 12;
  localparam int COUNTER_WAITS_BUSY = 30;
  localparam int COUNTER_WAITS_SETTLE = 18;

  // Register map
  localparam logic [31:0] TW_DATA0  = 32'h000;
  localparam logic [31:0] TW_DATA1  = 32'h004;
  localparam logic [31:0] TW_DATA2  = 32'h008;
  localparam logic [31:0] TW_DATA3  = 32'h00C;
  localparam logic [31:0] TW_ADDR   = 32'h010;
  localparam logic [31:0] TW_COMMIT = 32'h014;
  localparam logic [31:0] STATUS    = 32'h018;
  localparam logic [31:0] LANE_BASE = 32'h100;
  localparam logic [31:0] BANK_BASE = 32'h200;

  // Bench limits
  localparam int MAX_ERRORS      = 20;
  localparam int MAX_ALTERNATIVES = 16;
  localparam int SATURATED_RUN   = 8;

  // Worked example
  localparam record_t EXAMPLE_RECORD = 160'h401a9a82c90101a181002bf210000003e8000050;
  localparam key_t    EXAMPLE_KEY    = 89'h0a6a0b24040686000895440;
  localparam entry_t  EXAMPLE_WORD   = 108'h809a4a6a0b24040686000895440;
  localparam event_t  EXAMPLE_EVENT  = 112'h0134800000004c4b400000290068;

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  class soria_verdict;
    static string test_name = "smoke";
    static int    errors = 0;
    static bit    finished = 1'b0;

    // Reported with $display, because the first $error ends a Verilator run before its verdict line
    static function void fail(string message);
      errors++;
      $display("BENCH ERROR at %0t: %s", $realtime, message);
      if (errors >= MAX_ERRORS && !finished) begin
        finished = 1'b1;
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    static function void conclude();
      if (finished) begin
        return;
      end
      finished = 1'b1;
      if (errors == 0) begin
        $display("test %s passed at %0t", test_name, $realtime);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct {
    key_t        key;
    logic [39:0] root;
    logic [15:0] expiry;
    logic        put_call;
    logic [31:0] normalized;
    logic [2:0]  strike_code;
    logic [24:0] strike;
    int          bank;
    int          set;
  } series_key_t;

  typedef struct {
    series_key_t series;
    int          way;
  } pool_entry_t;

  typedef struct {
    bit              write;
    bit              unselected;
    logic [1:0]      trans;
    int              max_waits;
    logic [31:0]     address;
    logic [31:0]     wdata;
    logic [2:0]      size;
    logic [31:0]     rdata;
    bit              error;
    bit              done;
    bit              aborted;
    int              waits;
    longint unsigned address_edge;
    longint unsigned done_edge;
  } ahb_transfer_t;

  typedef ahb_transfer_t ahb_transfers_t [$];

  typedef struct {
    int              tag;
    int              lane;
    record_t         record;
    outcome_t        classified;
    longint unsigned accept_edge;
    bit              probe;
    bit              optional;
    int              position;
    int              alternatives;
    bit              alternative_hit        [MAX_ALTERNATIVES];
    event_t          alternative_event      [MAX_ALTERNATIVES];
    int              alternative_generation [MAX_ALTERNATIVES];
  } expect_t;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  class soria_stimulus;
    static logic [10:0] basis_vector [11];
    static key_t        basis_mask [11];
    static bit          basis_ready = 1'b0;

    // Solver uses put/call, expiry and root bits
    static function void build_basis();
      logic [10:0] vector;
      key_t        mask;
      int          filled;
      for (int p = 0; p < 11; p++) begin
        basis_vector[p] = '0;
        basis_mask[p] = '0;
      end
      filled = 0;
      for (int j = 0; j < 89 && filled < 11; j++) begin
        if (j >= 1 && j <= 32) begin
          continue;
        end
        mask = '0;
        mask[j] = 1'b1;
        vector = hash_key(mask);
        for (int p = 10; p >= 0; p--) begin
          if (vector[p]) begin
            if (basis_vector[p] != 0) begin
              vector ^= basis_vector[p];
              mask ^= basis_mask[p];
            end else begin
              basis_vector[p] = vector;
              basis_mask[p] = mask;
              filled++;
              break;
            end
          end
        end
      end
      if (filled != 11) begin
        soria_verdict::fail("bench: the hash matrix has no full-rank set of free key bits");
      end
      basis_ready = 1'b1;
    endfunction

    static function key_t steer_key(key_t key, int bank, int set);
      logic [10:0] residue;
      key_t        result;
      if (!basis_ready) begin
        build_basis();
      end
      residue = hash_key(key) ^ {8'(set), 3'(bank)};
      result = key;
      for (int p = 10; p >= 0; p--) begin
        if (residue[p]) begin
          residue ^= basis_vector[p];
          result ^= basis_mask[p];
        end
      end
      return result;
    endfunction

    static function logic [24:0] strike_limit(int code);
      longint unsigned limit;
      limit = 64'h1_0000_0000 / power_of_ten(4 - code);
      if (limit > 64'd33554432) begin
        limit = 64'd33554432;
      end
      return 25'(limit - 1);
    endfunction

    // Series steered to a bank and set
    static function series_key_t series_from(logic [39:0] root, logic [15:0] expiry, logic put_call,
                                             logic [2:0] strike_code, logic [24:0] strike, int bank, int set);
      series_key_t series;
      logic [31:0] normalized;
      if (normalize_strike(strike_code, strike, normalized)) begin
        soria_verdict::fail("bench: series built from a bad strike");
      end
      series.normalized = normalized;
      series.strike_code = strike_code;
      series.strike = strike;
      series.key = make_key(root, expiry, normalized, put_call);
      if (bank >= 0) begin
        series.key = steer_key(series.key, bank, set >= 0 ? set : int'($urandom_range(0, 255)));
      end
      series.root = series.key[88:49];
      series.expiry = series.key[48:33];
      series.put_call = series.key[0];
      series.bank = hash_bank(series.key);
      series.set = hash_set(series.key);
      return series;
    endfunction

    static function series_key_t new_series(int bank = -1, int set = -1);
      logic [2:0]  code;
      logic [24:0] strike;
      code = 3'($urandom_range(0, 4));
      strike = 25'($urandom_range(1, int'(strike_limit(int'(code)))));
      return series_from({$urandom, 8'($urandom)}, 16'($urandom), 1'($urandom), code, strike,
                         bank < 0 ? int'($urandom_range(0, 7)) : bank, set);
    endfunction

    static function record_t build_record(series_key_t series, logic [3:0] category, logic [2:0] strike_code,
                                          logic [24:0] strike, logic [2:0] price_code, logic [31:0] price,
                                          logic [23:0] size);
      record_fields_t fields;
      fields.category = category;
      fields.message_type = 4'($urandom);
      fields.participant = 5'($urandom);
      fields.root = series.root;
      fields.expiry = series.expiry;
      fields.put_call = series.put_call;
      fields.strike_code = strike_code;
      fields.strike = strike;
      fields.price_code = price_code;
      fields.price = price;
      fields.size = size;
      fields.reserved = 3'($urandom);
      return encode_record(fields);
    endfunction

    static function record_t lookup_record(series_key_t series);
      return build_record(series, 4'($urandom_range(1, 4)), series.strike_code, series.strike,
                          3'($urandom_range(0, 7)), $urandom, 24'($urandom));
    endfunction

    static function entry_t series_entry(series_key_t series, logic [17:0] number, logic valid = 1'b1);
      return make_entry(series.key, number, valid);
    endfunction

    // Record fields from a serial
    static function record_t distinct_record(series_key_t series, int unsigned serial);
      record_fields_t fields;
      fields.category = 4'($urandom_range(1, 4));
      fields.message_type = 4'($urandom);
      fields.participant = 5'(serial / 4);
      fields.root = series.root;
      fields.expiry = series.expiry;
      fields.put_call = series.put_call;
      fields.strike_code = series.strike_code;
      fields.strike = series.strike;
      fields.price_code = 3'(serial % 7);
      fields.price = 32'(serial) * 32'd2654435761;
      fields.size = 24'(serial) ^ 24'h5A_5A5A;
      fields.reserved = 3'($urandom);
      return encode_record(fields);
    endfunction

    static function logic [17:0] next_number();
      return 18'($urandom);
    endfunction

    static function logic [31:0] entry_word(entry_t entry, int index);
      logic [127:0] word;
      word = {20'b0, entry};
      return word[32 * index +: 32];
    endfunction

    static function logic [31:0] address_word(int bank, int set, int way);
      return {18'b0, 2'(way), 1'b0, 3'(bank), 8'(set)};
    endfunction

    static function bit is_counter(logic [31:0] address);
      logic [11:0] offset;
      offset = {address[11:2], 2'b00};
      if (offset >= 12'h100 && offset < 12'h140) begin
        return 1'b1;
      end
      return offset >= 12'h200 && offset < 12'h280 && offset[3:2] != 2'b11;
    endfunction

    static function ahb_transfer_t write_transfer(logic [31:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
      ahb_transfer_t op;
      op.write = 1'b1;
      op.unselected = 1'b0;
      op.trans = 2'b10;
      op.max_waits = 0;
      op.address = address;
      op.wdata = data;
      op.size = size;
      op.rdata = '0;
      op.error = 1'b0;
      op.done = 1'b0;
      op.aborted = 1'b0;
      op.waits = 0;
      op.address_edge = 0;
      op.done_edge = 0;
      return op;
    endfunction

    static function ahb_transfer_t read_transfer(logic [31:0] address, logic [2:0] size = 3'd2);
      ahb_transfer_t op;
      op = write_transfer(address, '0, size);
      op.write = 1'b0;
      if (is_counter(address)) begin
        op.max_waits = COUNTER_WAITS_BUSY;
      end
      return op;
    endfunction

    // Staging writes
    static function ahb_transfers_t staging_transfers(int bank, int set, int way, entry_t entry);
      ahb_transfers_t transfers;
      for (int i = 0; i < 4; i++) begin
        transfers.push_back(write_transfer(TW_DATA0 + 32'(4 * i), entry_word(entry, i)));
      end
      transfers.push_back(write_transfer(TW_ADDR, address_word(bank, set, way)));
      return transfers;
    endfunction

    static function ahb_transfers_t staging_reads();
      ahb_transfers_t transfers;
      for (int i = 0; i < 4; i++) begin
        transfers.push_back(read_transfer(TW_DATA0 + 32'(4 * i)));
      end
      transfers.push_back(read_transfer(TW_ADDR));
      return transfers;
    endfunction

    // Writes right behind a commit, to read-only and unmapped offsets in rounds 0 and 1
    static function ahb_transfers_t busy_writes(int round, entry_t entry, logic [31:0] address);
      ahb_transfers_t transfers;
      case (round)
        0: begin
          transfers.push_back(write_transfer(STATUS, 32'hFFFF_FFFF));
          transfers.push_back(write_transfer(LANE_BASE, 32'hFFFF_FFFF));
          transfers.push_back(write_transfer(32'h01C, 32'hFFFF_FFFF));
        end
        1: begin
          transfers.push_back(write_transfer(BANK_BASE + 32'h40, 32'h8000_0001));
          transfers.push_back(write_transfer(BANK_BASE + 32'h4C, 32'hFFFF_FFFF));
          transfers.push_back(write_transfer(32'hFFC, 32'hFFFF_FFFF));
        end
        2: begin
          transfers.push_back(write_transfer(TW_DATA0, ~entry_word(entry, 0)));
          transfers.push_back(write_transfer(TW_ADDR, ~address));
        end
        3: begin
          transfers.push_back(write_transfer(TW_DATA1, ~entry_word(entry, 1)));
          transfers.push_back(write_transfer(TW_COMMIT, $urandom));
        end
        default: begin
          transfers.push_back(write_transfer(TW_DATA2, ~entry_word(entry, 2)));
          transfers.push_back(write_transfer(TW_DATA3, ~entry_word(entry, 3)));
        end
      endcase
      return transfers;
    endfunction

    // Every counter
    static function ahb_transfers_t counter_transfers();
      ahb_transfers_t transfers;
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 4; c++) begin
          transfers.push_back(read_transfer(LANE_BASE + 32'(16 * l + 4 * c)));
          transfers[transfers.size() - 1].max_waits = COUNTER_WAITS;
        end
      end
      for (int b = 0; b < 8; b++) begin
        for (int c = 0; c < 3; c++) begin
          transfers.push_back(read_transfer(BANK_BASE + 32'(16 * b + 4 * c)));
          transfers[transfers.size() - 1].max_waits = COUNTER_WAITS;
        end
      end
      return transfers;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Register responses
  // ---------------------------------------------------------------------------

  class soria_response;
    static function string answer(ahb_transfer_t op);
      if (!op.done) begin
        return "nothing";
      end
      return op.error ? "ERROR" : "OKAY";
    endfunction

    static function string access(ahb_transfer_t op);
      return $sformatf("%s %03h", op.write ? string'("write to") : string'("read of"), op.address[11:0]);
    endfunction

    // Transfers first to last end with the expected answer
    static function void expect_answers(ahb_transfers_t transfers, int first, int last, bit error, string where);
      for (int i = first; i <= last; i++) begin
        if (!transfers[i].done || transfers[i].error != error) begin
          soria_verdict::fail($sformatf("%s: %s answered %s, expected %s", where, access(transfers[i]),
                                        answer(transfers[i]), error ? string'("ERROR") : string'("OKAY")));
        end
      end
    endfunction

    static function void expect_value(ahb_transfer_t op, logic [31:0] expected, string where);
      if (!op.done || op.error || op.rdata !== expected) begin
        soria_verdict::fail($sformatf("%s: %s gave %08h (%s), expected %08h", where, access(op), op.rdata,
                                      answer(op), expected));
      end
    endfunction

    // Reads of TW_DATA0 to TW_DATA3 and TW_ADDR from first on
    static function void expect_staging(ahb_transfers_t transfers, int first, entry_t entry, logic [31:0] address,
                                        string where);
      for (int i = 0; i < 4; i++) begin
        expect_value(transfers[first + i], soria_stimulus::entry_word(entry, i), where);
      end
      expect_value(transfers[first + 4], address, where);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Series loaded into the table
  // ---------------------------------------------------------------------------

  class soria_pool;
    pool_entry_t entries [$];
    int          occupancy [8][256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 256; s++) begin
          occupancy[b][s] = 0;
        end
      end
      entries.delete();
    endfunction

    // Series in a free way
    function pool_entry_t place(int bank, int set = -1);
      pool_entry_t item;
      do begin
        item.series = soria_stimulus::new_series(bank, set);
      end while (occupancy[item.series.bank][item.series.set] >= 4);
      item.way = occupancy[item.series.bank][item.series.set];
      occupancy[item.series.bank][item.series.set]++;
      entries.push_back(item);
      return item;
    endfunction

    function pool_entry_t pick_entry(int bank = -1);
      pool_entry_t item;
      do begin
        item = entries[$urandom_range(0, entries.size() - 1)];
      end while (bank >= 0 && item.series.bank != bank);
      return item;
    endfunction

    function series_key_t pick(int bank = -1);
      pool_entry_t item;
      item = pick_entry(bank);
      return item.series;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Table writes granted ahead of full lane queues
  // ---------------------------------------------------------------------------

  // Under four-lane saturation each lane queue is full when its head is due, so
  // a table write that takes the grant cycle leaves the heads waiting in full queues.
  class soria_queue_cover;
    int bank;
    bit active;
    int run;
    int after;
    int remaining;
    bit waiting [4];
    int covered [4][4];
    int passes;

    function new(int watched = 0);
      bank = watched;
      active = 1'b0;
      clear();
    endfunction

    function void clear();
      run = 0;
      after = 0;
      remaining = 0;
      passes = 0;
      for (int l = 0; l < 4; l++) begin
        waiting[l] = 1'b0;
        for (int p = 0; p < 4; p++) begin
          covered[l][p] = 0;
        end
      end
    endfunction

    function void start(int watched);
      bank = watched;
      clear();
      active = 1'b1;
    endfunction

    function void stop();
      active = 1'b0;
    endfunction

    // One core cycle of the watched event lane
    function void step(bit valid, int lane, int position);
      if (!active) begin
        return;
      end
      if (!valid) begin
        if (run >= SATURATED_RUN) begin
          after = 0;
          remaining = 4;
          for (int l = 0; l < 4; l++) begin
            waiting[l] = 1'b1;
          end
        end
        run = 0;
        return;
      end
      run++;
      after++;
      if (after > 4) begin
        remaining = 0;
        for (int l = 0; l < 4; l++) begin
          waiting[l] = 1'b0;
        end
      end
      if (waiting[lane] && position >= 0) begin
        covered[lane][position % 4]++;
        waiting[lane] = 1'b0;
        remaining--;
        if (remaining == 0) begin
          passes++;
        end
      end
    endfunction

    function bit complete();
      for (int l = 0; l < 4; l++) begin
        for (int p = 0; p < 4; p++) begin
          if (covered[l][p] == 0) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function string summary();
      string text;
      text = "";
      for (int l = 0; l < 4; l++) begin
        text = {text, $sformatf(" lane %0d:", l)};
        for (int p = 0; p < 4; p++) begin
          text = {text, $sformatf(" %0d", covered[l][p])};
        end
      end
      return text;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  class soria_scoreboard;
    soria_model model;
    expect_t    expect_queue [8][4][$];

    // Table generations per bank
    int bank_generation   [8];
    int bank_floor [8];

    // Commit under way
    bit     pending_valid;
    int     pending_bank;
    int     pending_set;
    int     pending_way;
    entry_t pending_entry;
    int     pending_generation;

    bit core_discard;
    int core_reset_epoch;
    int next_tag;
    int events_checked;
    int misses_checked;
    int commits_checked;

    // Resolution of tagged lookups
    bit              resolved_any  [int];
    bit              resolved_hit  [int];
    longint unsigned resolved_edge [int];
    longint unsigned accept_edge_of [int];

    // Lookups taken per bank and lane since the core came out of reset
    int              taken [8][4];
    int              matched_position [8];

    // Isolated lookups and event counts
    int              probe_min [8];
    int              probe_max [8];
    int              probe_count [8];
    longint unsigned events_seen [8];
    longint unsigned last_event_edge [8];

    function new();
      model = new();
      for (int b = 0; b < 8; b++) begin
        bank_generation[b] = 0;
        bank_floor[b] = 0;
        events_seen[b] = 0;
        last_event_edge[b] = 0;
        matched_position[b] = -1;
        for (int l = 0; l < 4; l++) begin
          taken[b][l] = 0;
        end
      end
      reset_probes();
      pending_valid = 1'b0;
      core_discard = 1'b1;
      core_reset_epoch = 0;
      next_tag = 1;
      events_checked = 0;
      misses_checked = 0;
      commits_checked = 0;
    endfunction

    function void reset_probes();
      for (int b = 0; b < 8; b++) begin
        probe_min[b] = 0;
        probe_max[b] = 0;
        probe_count[b] = 0;
      end
    endfunction

    static function string event_text(event_t event_word);
      return $sformatf("series %05h price %013h size %06h cat %0d type %0d part %0d lane %0d err %0d zero %0d",
                       event_word[111:94], event_word[93:42], event_word[41:18], event_word[17:14], event_word[13:10], event_word[9:5], event_word[4:3], event_word[2], event_word[1:0]);
    endfunction

    function expect_t with_alternative(expect_t entry, bit hit, event_t event_word, int generation);
      expect_t result;
      result = entry;
      if (result.alternatives >= MAX_ALTERNATIVES) begin
        soria_verdict::fail("bench: too many table generations for one lookup");
        return result;
      end
      result.alternative_hit[result.alternatives] = hit;
      result.alternative_event[result.alternatives] = event_word;
      result.alternative_generation[result.alternatives] = generation;
      result.alternatives++;
      return result;
    endfunction

    // Lookup with the pending commit
    function outcome_t resolve_pending(outcome_t classified, record_t record, int lane);
      entry_t   saved;
      outcome_t outcome;
      saved = model.table_now.read(pending_bank, pending_set, pending_way);
      model.table_now.write(pending_bank, pending_set, pending_way, pending_entry);
      outcome = model.resolve(classified, record, lane, model.table_now);
      model.table_now.write(pending_bank, pending_set, pending_way, saved);
      return outcome;
    endfunction

    // Record taken at a lane
    function int record_accepted(int lane, record_t record, bit probe, longint unsigned accept_edge);
      outcome_t classified;
      outcome_t outcome;
      expect_t  entry;
      classified = model.classify(record);
      if (!core_discard) begin
        model.counters.accepted[lane]++;
        if (classified.kind == OUTCOME_DROPPED) begin
          model.counters.dropped[lane]++;
        end
        if (classified.kind == OUTCOME_BAD) begin
          model.counters.bad[lane]++;
        end
      end
      if (classified.kind != OUTCOME_MISS) begin
        return 0;
      end
      entry.tag = next_tag++;
      entry.lane = lane;
      entry.record = record;
      entry.classified = classified;
      entry.accept_edge = accept_edge;
      entry.probe = probe;
      entry.optional = core_discard;
      entry.position = taken[classified.bank][lane]++;
      entry.alternatives = 0;
      outcome = model.resolve(classified, record, lane, model.table_now);
      entry = with_alternative(entry, outcome.kind == OUTCOME_HIT, outcome.event_word, bank_generation[classified.bank]);
      if (pending_valid && pending_bank == classified.bank) begin
        outcome = resolve_pending(classified, record, lane);
        entry = with_alternative(entry, outcome.kind == OUTCOME_HIT, outcome.event_word, pending_generation);
      end
      expect_queue[classified.bank][lane].push_back(entry);
      accept_edge_of[entry.tag] = accept_edge;
      return entry.tag;
    endfunction

    function bit has_miss(expect_t entry);
      if (entry.optional) begin
        return 1'b1;
      end
      for (int i = 0; i < entry.alternatives; i++) begin
        if (!entry.alternative_hit[i]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void resolve_miss(int bank, expect_t entry);
      resolved_any[entry.tag] = 1'b1;
      resolved_hit[entry.tag] = 1'b0;
      if (!entry.optional) begin
        model.counters.misses[bank]++;
        misses_checked++;
      end
    endfunction

    // Event on evB
    function void match_event(int bank, event_t event_word, longint unsigned launch_edge);
      int      lane;
      int      chosen;
      int      latency;
      expect_t head;
      lane = int'(event_word[4:3]);
      events_seen[bank]++;
      matched_position[bank] = -1;
      last_event_edge[bank] = launch_edge;
      forever begin
        if (expect_queue[bank][lane].size() == 0) begin
          soria_verdict::fail($sformatf("ev%0d: unexpected event at edge %0d: %s", bank, launch_edge, event_text(event_word)));
          return;
        end
        head = expect_queue[bank][lane][0];
        chosen = -1;
        for (int i = 0; i < head.alternatives; i++) begin
          if (head.alternative_hit[i] && head.alternative_event[i] === event_word && head.alternative_generation[i] >= bank_floor[bank]) begin
            if (chosen < 0 || head.alternative_generation[i] < head.alternative_generation[chosen]) begin
              chosen = i;
            end
          end
        end
        if (chosen >= 0) begin
          void'(expect_queue[bank][lane].pop_front());
          bank_floor[bank] = head.alternative_generation[chosen];
          resolved_any[head.tag] = 1'b1;
          resolved_hit[head.tag] = 1'b1;
          resolved_edge[head.tag] = launch_edge;
          matched_position[bank] = head.position;
          latency = int'(launch_edge - head.accept_edge);
          if (!head.optional) begin
            model.counters.hits[bank]++;
            events_checked++;
            if (latency < LATENCY) begin
              soria_verdict::fail($sformatf("ev%0d lane %0d: latency %0d below %0d", bank, lane, latency, LATENCY));
            end
            if (head.probe) begin
              if (latency != LATENCY) begin
                soria_verdict::fail($sformatf("ev%0d lane %0d: uncontended latency %0d, expected %0d (taken at edge %0d)",
                                              bank, lane, latency, LATENCY, head.accept_edge));
              end
              if (probe_count[bank] == 0 || latency < probe_min[bank]) begin
                probe_min[bank] = latency;
              end
              if (probe_count[bank] == 0 || latency > probe_max[bank]) begin
                probe_max[bank] = latency;
              end
              probe_count[bank]++;
            end
          end
          return;
        end
        if (has_miss(head)) begin
          void'(expect_queue[bank][lane].pop_front());
          resolve_miss(bank, head);
          continue;
        end
        soria_verdict::fail($sformatf("ev%0d lane %0d: event at edge %0d does not match\n  seen     %s\n  expected %s",
                                      bank, lane, launch_edge, event_text(event_word), event_text(head.alternative_event[0])));
        void'(expect_queue[bank][lane].pop_front());
        return;
      end
    endfunction

    // Commit bookkeeping
    function void commit_begin(int bank, int set, int way, entry_t entry);
      outcome_t outcome;
      pending_valid = 1'b1;
      pending_bank = bank;
      pending_set = set;
      pending_way = way;
      pending_entry = entry;
      pending_generation = bank_generation[bank] + 1;
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < expect_queue[bank][l].size(); i++) begin
          outcome = resolve_pending(expect_queue[bank][l][i].classified, expect_queue[bank][l][i].record, l);
          expect_queue[bank][l][i] = with_alternative(expect_queue[bank][l][i], outcome.kind == OUTCOME_HIT,
                                                      outcome.event_word, pending_generation);
        end
      end
    endfunction

    function void commit_finish();
      if (!pending_valid) begin
        return;
      end
      model.commit(pending_bank, pending_set, pending_way, pending_entry);
      bank_generation[pending_bank] = pending_generation;
      commits_checked++;
      pending_valid = 1'b0;
    endfunction

    function void commit_cancel();
      pending_valid = 1'b0;
    endfunction

    // Core reset at the pin
    function void core_reset_begin();
      for (int b = 0; b < 8; b++) begin
        for (int l = 0; l < 4; l++) begin
          for (int i = 0; i < expect_queue[b][l].size(); i++) begin
            expect_queue[b][l][i].optional = 1'b1;
          end
        end
      end
      core_discard = 1'b1;
      model.reset();
      pending_valid = 1'b0;
      core_reset_epoch++;
    endfunction

    function void core_recovered();
      for (int b = 0; b < 8; b++) begin
        for (int l = 0; l < 4; l++) begin
          while (expect_queue[b][l].size() > 0 && expect_queue[b][l][0].optional) begin
            resolved_any[expect_queue[b][l][0].tag] = 1'b1;
            resolved_hit[expect_queue[b][l][0].tag] = 1'b0;
            void'(expect_queue[b][l].pop_front());
          end
          if (expect_queue[b][l].size() > 0) begin
            soria_verdict::fail($sformatf("bench: lookup to bank %0d kept across a core reset", b));
            expect_queue[b][l].delete();
          end
        end
      end
      core_discard = 1'b0;
      for (int b = 0; b < 8; b++) begin
        for (int l = 0; l < 4; l++) begin
          taken[b][l] = 0;
        end
      end
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int b = 0; b < 8; b++) begin
        for (int l = 0; l < 4; l++) begin
          count += expect_queue[b][l].size();
        end
      end
      return count;
    endfunction

    // Remaining lookups are misses
    function void drain_resolve();
      expect_t head;
      for (int b = 0; b < 8; b++) begin
        for (int l = 0; l < 4; l++) begin
          while (expect_queue[b][l].size() > 0) begin
            head = expect_queue[b][l].pop_front();
            if (has_miss(head)) begin
              resolve_miss(b, head);
            end else begin
              resolved_any[head.tag] = 1'b1;
              resolved_hit[head.tag] = 1'b0;
              soria_verdict::fail($sformatf("ev%0d lane %0d: no event for the lookup taken at edge %0d, expected %s",
                                            b, l, head.accept_edge, event_text(head.alternative_event[0])));
            end
          end
        end
      end
    endfunction

    function bit tag_hit(int tag);
      return resolved_hit.exists(tag) && resolved_hit[tag];
    endfunction

    function bit tag_missed(int tag);
      return resolved_any.exists(tag) && !resolved_hit[tag];
    endfunction

    function int tag_latency(int tag);
      if (!resolved_edge.exists(tag)) begin
        return -1;
      end
      return int'(resolved_edge[tag] - accept_edge_of[tag]);
    endfunction

    // Counters against the model
    function void check_counters(ahb_transfers_t transfers, string where);
      logic [31:0] expected;
      string       name;
      int          index;
      index = 0;
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 4; c++) begin
          name = (c == 0) ? string'("accepted") : (c == 1) ? string'("dropped") : (c == 2) ? string'("bad") : string'("stalled");
          expected = (c == 0) ? model.counters.accepted[l] : (c == 1) ? model.counters.dropped[l] :
                     (c == 2) ? model.counters.bad[l] : model.counters.stalled[l];
          if (transfers[index].error || transfers[index].aborted) begin
            soria_verdict::fail($sformatf("%s: LANE_%s of lane %0d read answered ERROR", where, name, l));
          end else if (transfers[index].rdata !== expected) begin
            soria_verdict::fail($sformatf("%s: lane %0d %s counter %0d, expected %0d", where, l, name,
                                          transfers[index].rdata, expected));
          end
          index++;
        end
      end
      for (int b = 0; b < 8; b++) begin
        for (int c = 0; c < 3; c++) begin
          name = (c == 0) ? string'("hits") : (c == 1) ? string'("misses") : string'("writes");
          expected = (c == 0) ? model.counters.hits[b] : (c == 1) ? model.counters.misses[b] : model.counters.writes[b];
          if (transfers[index].error || transfers[index].aborted) begin
            soria_verdict::fail($sformatf("%s: BANK_%s of bank %0d read answered ERROR", where, name, b));
          end else if (transfers[index].rdata !== expected) begin
            soria_verdict::fail($sformatf("%s: bank %0d %s counter %0d, expected %0d", where, b, name,
                                          transfers[index].rdata, expected));
          end
          index++;
        end
      end
    endfunction
  endclass

  // Model self-check
  function automatic void check_model_example();
    soria_model example;
    outcome_t   outcome;
    example = new();
    outcome = example.classify(EXAMPLE_RECORD);
    if (outcome.key !== EXAMPLE_KEY || outcome.bank != 7 || outcome.set != 18) begin
      soria_verdict::fail("model: the worked example gives a different key or hash");
    end
    example.table_now.write(7, 18, 2, EXAMPLE_WORD);
    outcome = example.accept(EXAMPLE_RECORD, 1);
    if (outcome.kind != OUTCOME_HIT || outcome.event_word !== EXAMPLE_EVENT) begin
      soria_verdict::fail("model: the worked example gives a different event");
    end
  endfunction

endpackage
