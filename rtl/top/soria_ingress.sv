// =============================================================================
// soria_ingress.sv : ingress lane from skid buffer to hash
// =============================================================================

module soria_ingress
  import soria_pkg::*;
  import soria_hash_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    ready_reset,
  input  logic                    core_ready,

  input  logic                    rx_valid,
  input  logic [RECORD_BITS-1:REC_SIZE_LO] rx_data,
  output logic                    rx_ready,

  input  logic                    advance,
  output logic                    request_valid,
  output logic [BANK_BITS-1:0]    request_bank,
  output logic [REQUEST_BITS-1:0] request_data,

  output logic                    accepted_pulse,
  output logic                    category_drop_pulse,
  output logic                    bad_record_pulse,
  output logic                    held_off_pulse
);

  localparam int STORED_LO = REC_SIZE_LO;
  localparam int WIDE_BITS = 40;

  // Skid buffer state
  logic                                ready_q;
  logic                                head_valid_q;
  logic                                tail_valid_q;
  logic [RECORD_BITS-1:STORED_LO]      head_q;
  logic [RECORD_BITS-1:STORED_LO]      tail_q;
  logic                                push;
  logic                                pop;
  logic                                head_valid_d;
  logic                                tail_valid_d;
  logic                                head_load;
  logic                                tail_load;
  logic                                accepted_q;
  logic                                held_off_q;

  // Decode of the head record
  logic [3:0]                          head_category;
  logic [2:0]                          head_strike_code;
  logic [WIDE_BITS-1:0]                head_strike;
  logic                                head_series;
  logic [WIDE_BITS-1:0]                partial_a;
  logic [WIDE_BITS-1:0]                partial_b;

  // Edge 1 registers
  logic                                stage1_valid_q;
  logic [3:0]                          stage1_category_q;
  logic [3:0]                          stage1_message_type_q;
  logic [4:0]                          stage1_participant_q;
  logic [REC_ROOT_HI:REC_ROOT_LO]      stage1_root_q;
  logic [REC_EXPIRY_HI:REC_EXPIRY_LO]  stage1_expiry_q;
  logic                                stage1_put_call_q;
  logic                                stage1_strike_bad_q;
  logic [WIDE_BITS-1:0]                stage1_partial_a_q;
  logic [WIDE_BITS-1:0]                stage1_partial_b_q;
  logic [2:0]                          stage1_price_code_q;
  logic [PRICE_BITS-1:0]               stage1_price_q;
  logic [SIZE_BITS-1:0]                stage1_size_q;
  logic                                category_drop_q;

  // Edge 2 registers
  logic [WIDE_BITS-1:0]                normalized;
  logic                                bad_record;
  logic                                stage2_valid_q;
  logic [KEY_BITS-1:0]                 stage2_key_q;
  logic [3:0]                          stage2_category_q;
  logic [3:0]                          stage2_message_type_q;
  logic [4:0]                          stage2_participant_q;
  logic [2:0]                          stage2_price_code_q;
  logic [PRICE_BITS-1:0]               stage2_price_q;
  logic [SIZE_BITS-1:0]                stage2_size_q;
  logic                                bad_record_q;

  // Edge 3 registers
  logic [HASH_BITS-1:0]                hash;
  logic                                stage3_valid_q;
  logic [BANK_BITS-1:0]                stage3_bank_q;
  logic [REQUEST_BITS-1:0]             stage3_request_q;

  // Edge 0: ingress register with two-entry skid buffer
  assign rx_ready = ready_q & ~ready_reset;
  assign push = rx_valid & rx_ready;
  assign pop = head_valid_q & advance;

  assign head_valid_d = (head_valid_q & ~pop) | tail_valid_q | push;
  assign tail_valid_d = (head_valid_q & ~pop & (tail_valid_q | push)) | (pop & tail_valid_q & push);

  // Data enables leave out rx_valid, because a free slot may take any value
  assign head_load = ~head_valid_q | pop;
  assign tail_load = (head_valid_q & ~pop & ~tail_valid_q) | (pop & tail_valid_q);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      ready_q <= core_ready & ~tail_valid_d;
      head_valid_q <= head_valid_d;
      tail_valid_q <= tail_valid_d;
      accepted_q <= push;
    end
  end

  // Held-off record at the port, for LANE_STALLED
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held_off_q <= 1'b0;
    end else begin
      held_off_q <= rx_valid & ~rx_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_q <= tail_valid_q ? tail_q : rx_data;
    end
    if (tail_load) begin
      tail_q <= rx_data;
    end
  end

  // Edge 1: category decode and strike multiply, first half
  assign head_category = head_q[REC_CATEGORY_HI:REC_CATEGORY_LO];
  assign head_strike_code = head_q[REC_STRIKE_CODE_HI:REC_STRIKE_CODE_LO];
  assign head_strike = WIDE_BITS'(head_q[REC_STRIKE_HI:REC_STRIKE_LO]);

  assign head_series = (head_category == CAT_LAST_SALE)
                     | (head_category == CAT_OPEN_INT)
                     | (head_category == CAT_END_OF_DAY)
                     | (head_category == CAT_QUOTE);

  // Each power of ten is split into two shifted terms, added at edge 2
  always_comb begin
    case (head_strike_code)
      3'd0: begin
        partial_a = (head_strike << 13) + (head_strike << 11);
        partial_b = (head_strike << 4) - (head_strike << 8);
      end
      3'd1: begin
        partial_a = head_strike << 10;
        partial_b = (head_strike << 3) - (head_strike << 5);
      end
      3'd2: begin
        partial_a = (head_strike << 6) + (head_strike << 5);
        partial_b = head_strike << 2;
      end
      3'd3: begin
        partial_a = head_strike << 3;
        partial_b = head_strike << 1;
      end
      default: begin
        partial_a = head_strike;
        partial_b = '0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      category_drop_q <= 1'b0;
    end else begin
      category_drop_q <= advance & head_valid_q & ~head_series;
      if (advance) begin
        stage1_valid_q <= head_valid_q & head_series;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      stage1_category_q <= head_category;
      stage1_message_type_q <= head_q[REC_MSG_TYPE_HI:REC_MSG_TYPE_LO];
      stage1_participant_q <= head_q[REC_PARTICIPANT_HI:REC_PARTICIPANT_LO];
      stage1_root_q <= head_q[REC_ROOT_HI:REC_ROOT_LO];
      stage1_expiry_q <= head_q[REC_EXPIRY_HI:REC_EXPIRY_LO];
      stage1_put_call_q <= head_q[REC_PUT_CALL];
      stage1_strike_bad_q <= head_strike_code > 3'd4;
      stage1_partial_a_q <= partial_a;
      stage1_partial_b_q <= partial_b;
      stage1_price_code_q <= head_q[REC_PRICE_CODE_HI:REC_PRICE_CODE_LO];
      stage1_price_q <= head_q[REC_PRICE_HI:REC_PRICE_LO];
      stage1_size_q <= head_q[REC_SIZE_HI:REC_SIZE_LO];
    end
  end

  // Edge 2: multiply second half, key assembly, bad-record check
  assign normalized = stage1_partial_a_q + stage1_partial_b_q;
  assign bad_record = stage1_strike_bad_q | (|normalized[WIDE_BITS-1:32]);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage2_valid_q <= 1'b0;
      bad_record_q <= 1'b0;
    end else begin
      bad_record_q <= advance & stage1_valid_q & bad_record;
      if (advance) begin
        stage2_valid_q <= stage1_valid_q & ~bad_record;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      stage2_key_q <= {stage1_root_q, stage1_expiry_q, normalized[31:0], stage1_put_call_q};
      stage2_category_q <= stage1_category_q;
      stage2_message_type_q <= stage1_message_type_q;
      stage2_participant_q <= stage1_participant_q;
      stage2_price_code_q <= stage1_price_code_q;
      stage2_price_q <= stage1_price_q;
      stage2_size_q <= stage1_size_q;
    end
  end

  // Edge 3: H3 hash to bank and set
  always_comb begin
    for (int bit_index = 0; bit_index < HASH_BITS; bit_index++) begin
      hash[bit_index] = ^(stage2_key_q & HASH_ROW[bit_index]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage3_valid_q <= 1'b0;
    end else if (advance) begin
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      stage3_bank_q <= hash[BANK_BITS-1:0];
      stage3_request_q <= {stage2_key_q,
                           hash[HASH_BITS-1:BANK_BITS],
                           stage2_price_q,
                           stage2_price_code_q,
                           stage2_size_q,
                           stage2_category_q,
                           stage2_message_type_q,
                           stage2_participant_q};
    end
  end

  assign request_valid = stage3_valid_q;
  assign request_bank = stage3_bank_q;
  assign request_data = stage3_request_q;

  assign accepted_pulse = accepted_q;
  assign held_off_pulse = held_off_q;
  assign category_drop_pulse = category_drop_q;
  assign bad_record_pulse = bad_record_q;

endmodule
