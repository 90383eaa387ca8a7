// =============================================================================
// soria_model_pkg.sv : reference model of the decode and lookup path
// =============================================================================

package soria_model_pkg;

  import soria_hash_pkg::HASH_ROW;

  // Sizes
  localparam int MODEL_LANES = 4;
  localparam int MODEL_BANKS = 8;
  localparam int MODEL_SETS  = 256;
  localparam int MODEL_WAYS  = 4;

  typedef logic [159:0] record_t;
  typedef logic [88:0]  key_t;
  typedef logic [107:0] entry_t;
  typedef logic [111:0] event_t;
  typedef logic [10:0]  hash_t;

  typedef struct packed {
    logic [3:0]  category;
    logic [3:0]  message_type;
    logic [4:0]  participant;
    logic [39:0] root;
    logic [15:0] expiry;
    logic        put_call;
    logic [2:0]  strike_code;
    logic [24:0] strike;
    logic [2:0]  price_code;
    logic [31:0] price;
    logic [23:0] size;
    logic [2:0]  reserved;
  } record_fields_t;

  typedef enum int {
    OUTCOME_DROPPED,
    OUTCOME_BAD,
    OUTCOME_HIT,
    OUTCOME_MISS
  } outcome_kind_t;

  typedef struct {
    outcome_kind_t kind;
    key_t          key;
    int            bank;
    int            set;
    int            way;
    logic [17:0]   series;
    event_t        event_word;
  } outcome_t;

  // Record fields
  function automatic record_fields_t decode_record(record_t record);
    record_fields_t fields;
    fields = record;
    return fields;
  endfunction

  function automatic record_t encode_record(record_fields_t fields);
    return record_t'(fields);
  endfunction

  // Category filter
  function automatic bit is_series_category(logic [3:0] category);
    return category inside {4'd1, 4'd2, 4'd3, 4'd4};
  endfunction

  // Strike normalization
  function automatic longint unsigned power_of_ten(int exponent);
    longint unsigned value;
    value = 1;
    for (int i = 0; i < exponent; i++) begin
      value = value * 10;
    end
    return value;
  endfunction

  function automatic bit normalize_strike(input logic [2:0] code, input logic [24:0] strike,
                                          output logic [31:0] normalized);
    longint unsigned product;
    normalized = '0;
    if (code > 3'd4) begin
      return 1'b1;
    end
    product = longint'(strike) * power_of_ten(4 - int'(code));
    if (product >= 64'h1_0000_0000) begin
      return 1'b1;
    end
    normalized = product[31:0];
    return 1'b0;
  endfunction

  // Key and hash
  function automatic key_t make_key(logic [39:0] root, logic [15:0] expiry, logic [31:0] normalized,
                                    logic put_call);
    return {root, expiry, normalized, put_call};
  endfunction

  function automatic hash_t hash_key(key_t key);
    hash_t hash;
    for (int i = 0; i < 11; i++) begin
      hash[i] = ^(key & HASH_ROW[i]);
    end
    return hash;
  endfunction

  function automatic int hash_bank(key_t key);
    hash_t hash;
    hash = hash_key(key);
    return int'(hash[2:0]);
  endfunction

  function automatic int hash_set(key_t key);
    hash_t hash;
    hash = hash_key(key);
    return int'(hash[10:3]);
  endfunction

  // Price rescale
  function automatic bit rescale_price(input logic [2:0] code, input logic [31:0] price,
                                       output logic [51:0] scaled);
    longint unsigned product;
    if (code == 3'd7) begin
      scaled = '0;
      return 1'b1;
    end
    product = longint'(price) * power_of_ten(6 - int'(code));
    scaled = product[51:0];
    return 1'b0;
  endfunction

  // Event assembly
  function automatic event_t make_event(logic [17:0] series, record_fields_t fields, int lane);
    logic [51:0] scaled;
    logic        price_error;
    price_error = rescale_price(fields.price_code, fields.price, scaled);
    return {series, scaled, fields.size, fields.category, fields.message_type, fields.participant,
            2'(lane), price_error, 2'b00};
  endfunction

  // Table word
  function automatic entry_t make_entry(key_t key, logic [17:0] series, logic valid);
    return {valid, series, key};
  endfunction

  function automatic key_t entry_key(entry_t entry);
    return entry[88:0];
  endfunction

  function automatic logic [17:0] entry_series(entry_t entry);
    return entry[106:89];
  endfunction

  function automatic logic entry_valid(entry_t entry);
    return entry[107];
  endfunction

  // Series table
  class soria_table;
    entry_t word [MODEL_BANKS][MODEL_SETS][MODEL_WAYS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < MODEL_BANKS; b++) begin
        for (int s = 0; s < MODEL_SETS; s++) begin
          for (int w = 0; w < MODEL_WAYS; w++) begin
            word[b][s][w] = '0;
          end
        end
      end
    endfunction

    function void write(int bank, int set, int way, entry_t entry);
      word[bank][set][way] = entry;
    endfunction

    function entry_t read(int bank, int set, int way);
      return word[bank][set][way];
    endfunction

    // Lowest matching way wins
    function bit lookup(input int bank, input int set, input key_t key, output int way,
                        output logic [17:0] series);
      way = -1;
      series = '0;
      for (int w = 0; w < MODEL_WAYS; w++) begin
        if (entry_valid(word[bank][set][w]) && entry_key(word[bank][set][w]) == key) begin
          way = w;
          series = entry_series(word[bank][set][w]);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // Port counters
  class soria_counters;
    int unsigned accepted [MODEL_LANES];
    int unsigned dropped  [MODEL_LANES];
    int unsigned bad      [MODEL_LANES];
    int unsigned stalled  [MODEL_LANES];
    int unsigned hits     [MODEL_BANKS];
    int unsigned misses   [MODEL_BANKS];
    int unsigned writes   [MODEL_BANKS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int l = 0; l < MODEL_LANES; l++) begin
        accepted[l] = 0;
        dropped[l] = 0;
        bad[l] = 0;
        stalled[l] = 0;
      end
      for (int b = 0; b < MODEL_BANKS; b++) begin
        hits[b] = 0;
        misses[b] = 0;
        writes[b] = 0;
      end
    endfunction
  endclass

  // Decode and lookup
  class soria_model;
    soria_table    table_now;
    soria_counters counters;

    function new();
      table_now = new();
      counters = new();
    endfunction

    function void reset();
      table_now.clear();
      counters.clear();
    endfunction

    // Classification only
    function outcome_t classify(record_t record);
      outcome_t       outcome;
      record_fields_t fields;
      logic [31:0]    normalized;
      bit             bad;
      fields = decode_record(record);
      outcome.kind = OUTCOME_DROPPED;
      outcome.key = '0;
      outcome.bank = -1;
      outcome.set = -1;
      outcome.way = -1;
      outcome.series = '0;
      outcome.event_word = '0;
      if (!is_series_category(fields.category)) begin
        return outcome;
      end
      bad = normalize_strike(fields.strike_code, fields.strike, normalized);
      if (bad) begin
        outcome.kind = OUTCOME_BAD;
        return outcome;
      end
      outcome.key = make_key(fields.root, fields.expiry, normalized, fields.put_call);
      outcome.bank = hash_bank(outcome.key);
      outcome.set = hash_set(outcome.key);
      outcome.kind = OUTCOME_MISS;
      return outcome;
    endfunction

    // Lookup in a table
    function outcome_t resolve(outcome_t classified, record_t record, int lane, soria_table source);
      outcome_t    outcome;
      int          way;
      logic [17:0] series;
      outcome = classified;
      if (outcome.kind != OUTCOME_MISS && outcome.kind != OUTCOME_HIT) begin
        return outcome;
      end
      if (source.lookup(outcome.bank, outcome.set, outcome.key, way, series)) begin
        outcome.kind = OUTCOME_HIT;
        outcome.way = way;
        outcome.series = series;
        outcome.event_word = make_event(series, decode_record(record), lane);
      end else begin
        outcome.kind = OUTCOME_MISS;
        outcome.way = -1;
        outcome.series = '0;
        outcome.event_word = '0;
      end
      return outcome;
    endfunction

    // Record taken at a lane
    function outcome_t accept(record_t record, int lane);
      outcome_t outcome;
      outcome = resolve(classify(record), record, lane, table_now);
      counters.accepted[lane]++;
      case (outcome.kind)
        OUTCOME_DROPPED: counters.dropped[lane]++;
        OUTCOME_BAD:     counters.bad[lane]++;
        default:         ;
      endcase
      return outcome;
    endfunction

    // Edge at which the port held a record off while the core was out of reset
    function void hold_off(int lane);
      counters.stalled[lane]++;
    endfunction

    // Committed table write
    function void commit(int bank, int set, int way, entry_t entry);
      table_now.write(bank, set, way, entry);
      counters.writes[bank]++;
    endfunction
  endclass

endpackage
