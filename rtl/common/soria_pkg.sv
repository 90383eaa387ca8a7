// =============================================================================
// soria_pkg.sv : shared widths and field positions
// =============================================================================

package soria_pkg;

  // Sizes
  localparam int LANES      = 4;
  localparam int BANKS      = 8;
  localparam int SETS       = 256;
  localparam int SET_BITS   = 8;
  localparam int BANK_BITS  = 3;
  localparam int LANE_BITS  = 2;
  localparam int QUEUE_SIZE = 4;

  // Widths
  localparam int RECORD_BITS  = 160;
  localparam int KEY_BITS     = 89;
  localparam int REQUEST_BITS = 169;
  localparam int WORD_BITS    = 128;
  localparam int ENTRY_BITS   = 108;
  localparam int SERIES_BITS  = 18;
  localparam int EVENT_BITS   = 112;
  localparam int PRICE_BITS   = 32;
  localparam int SCALED_BITS  = 52;
  localparam int SIZE_BITS    = 24;

  // Record fields
  localparam int REC_CATEGORY_HI    = 159;
  localparam int REC_CATEGORY_LO    = 156;
  localparam int REC_MSG_TYPE_HI    = 155;
  localparam int REC_MSG_TYPE_LO    = 152;
  localparam int REC_PARTICIPANT_HI = 151;
  localparam int REC_PARTICIPANT_LO = 147;
  localparam int REC_ROOT_HI        = 146;
  localparam int REC_ROOT_LO        = 107;
  localparam int REC_EXPIRY_HI      = 106;
  localparam int REC_EXPIRY_LO      = 91;
  localparam int REC_PUT_CALL       = 90;
  localparam int REC_STRIKE_CODE_HI = 89;
  localparam int REC_STRIKE_CODE_LO = 87;
  localparam int REC_STRIKE_HI      = 86;
  localparam int REC_STRIKE_LO      = 62;
  localparam int REC_PRICE_CODE_HI  = 61;
  localparam int REC_PRICE_CODE_LO  = 59;
  localparam int REC_PRICE_HI       = 58;
  localparam int REC_PRICE_LO       = 27;
  localparam int REC_SIZE_HI        = 26;
  localparam int REC_SIZE_LO        = 3;

  // Key fields
  localparam int KEY_ROOT_HI   = 88;
  localparam int KEY_ROOT_LO   = 49;
  localparam int KEY_EXPIRY_HI = 48;
  localparam int KEY_EXPIRY_LO = 33;
  localparam int KEY_STRIKE_HI = 32;
  localparam int KEY_STRIKE_LO = 1;
  localparam int KEY_PUT_CALL  = 0;

  // Request fields
  localparam int REQ_KEY_HI         = 168;
  localparam int REQ_KEY_LO         = 80;
  localparam int REQ_SET_HI         = 79;
  localparam int REQ_SET_LO         = 72;
  localparam int REQ_PRICE_HI       = 71;
  localparam int REQ_PRICE_LO       = 40;
  localparam int REQ_PRICE_CODE_HI  = 39;
  localparam int REQ_PRICE_CODE_LO  = 37;
  localparam int REQ_SIZE_HI        = 36;
  localparam int REQ_SIZE_LO        = 13;
  localparam int REQ_CATEGORY_HI    = 12;
  localparam int REQ_CATEGORY_LO    = 9;
  localparam int REQ_MSG_TYPE_HI    = 8;
  localparam int REQ_MSG_TYPE_LO    = 5;
  localparam int REQ_PARTICIPANT_HI = 4;
  localparam int REQ_PARTICIPANT_LO = 0;

  // Table word fields
  localparam int WORD_KEY_HI    = 88;
  localparam int WORD_KEY_LO    = 0;
  localparam int WORD_SERIES_HI = 106;
  localparam int WORD_SERIES_LO = 89;
  localparam int WORD_VALID     = 107;

  // Event fields
  localparam int EV_SERIES_HI      = 111;
  localparam int EV_SERIES_LO      = 94;
  localparam int EV_PRICE_HI       = 93;
  localparam int EV_PRICE_LO       = 42;
  localparam int EV_SIZE_HI        = 41;
  localparam int EV_SIZE_LO        = 18;
  localparam int EV_CATEGORY_HI    = 17;
  localparam int EV_CATEGORY_LO    = 14;
  localparam int EV_MSG_TYPE_HI    = 13;
  localparam int EV_MSG_TYPE_LO    = 10;
  localparam int EV_PARTICIPANT_HI = 9;
  localparam int EV_PARTICIPANT_LO = 5;
  localparam int EV_LANE_HI        = 4;
  localparam int EV_LANE_LO        = 3;
  localparam int EV_PRICE_ERROR    = 2;

  // Category codes
  localparam logic [3:0] CAT_ADMIN       = 4'd0;
  localparam logic [3:0] CAT_LAST_SALE   = 4'd1;
  localparam logic [3:0] CAT_OPEN_INT    = 4'd2;
  localparam logic [3:0] CAT_END_OF_DAY  = 4'd3;
  localparam logic [3:0] CAT_QUOTE       = 4'd4;
  localparam logic [3:0] CAT_UNDERLYING  = 4'd5;
  localparam logic [3:0] CAT_CONTROL     = 4'd6;

endpackage
