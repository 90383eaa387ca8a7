// =============================================================================
// soria_bank_rescale.sv : price rescale to units of 1e-6
// =============================================================================

module soria_bank_rescale
  import soria_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic [PRICE_BITS-1:0]  issue_price,
  input  logic [2:0]             issue_price_code,
  input  logic                   read_valid,
  output logic [SCALED_BITS-1:0] scaled_price,
  output logic                   price_error
);

  localparam int READ_BITS = PRICE_BITS + 4;
  localparam int ROWS      = 5;
  localparam int LOW_BITS  = 6;

  logic [2:0]                       exponent;
  logic                             code_error;
  logic [READ_BITS-1:0]             read_price;
  logic [SCALED_BITS-1:0]           operand;
  logic [ROWS-1:0][SCALED_BITS-1:0] rows;
  logic                             negative_row;
  logic [SCALED_BITS-1:0]           level1_sum;
  logic [SCALED_BITS-1:0]           level1_carry;
  logic [SCALED_BITS-1:0]           level2_sum;
  logic [SCALED_BITS-1:0]           level2_carry;
  logic [SCALED_BITS-1:0]           partial_sum;
  logic [SCALED_BITS-1:0]           partial_carry;
  logic [LOW_BITS:0]                low_sum;
  logic                             read_clock;
  logic                             compare_clock;

  logic [READ_BITS-1:0]             read_price_q;
  logic [1:0]                       read_hundreds_q;
  logic                             read_error_q;
  logic [LOW_BITS-1:0]              compare_low_q;
  logic                             compare_low_carry_q;
  logic [SCALED_BITS-1:LOW_BITS]    compare_sum_q;
  logic [SCALED_BITS-1:LOW_BITS]    compare_carry_q;
  logic                             compare_error_q;

  function automatic logic [SCALED_BITS-1:0] sum_bits(
    input logic [SCALED_BITS-1:0] x,
    input logic [SCALED_BITS-1:0] y,
    input logic [SCALED_BITS-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [SCALED_BITS-1:0] carry_bits(
    input logic [SCALED_BITS-1:0] x,
    input logic [SCALED_BITS-1:0] y,
    input logic [SCALED_BITS-1:0] z,
    input logic                   carry_in
  );
    logic [SCALED_BITS-1:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return (majority << 1) | SCALED_BITS'(carry_in);
  endfunction

  // With e = 6-d, the factor 10^e is applied as 10^e[0] in the first stage
  // and as 100^e[2:1] in the second.
  assign exponent = 3'd6 - issue_price_code;
  assign code_error = (issue_price_code == 3'd7);

  // Step by 10, edge 7
  always_comb begin
    if (code_error) begin
      read_price = '0;
    end else if (exponent[0]) begin
      read_price = READ_BITS'(issue_price) * READ_BITS'(10);
    end else begin
      read_price = READ_BITS'(issue_price);
    end
  end

  soria_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (issue_valid),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_price_q <= read_price;
    read_hundreds_q <= exponent[2:1];
    read_error_q <= code_error;
  end

  // Rows of 1, 100, 10^4 or 10^6 times the operand, edge 8
  // The factors are in signed digits, so 10^4 and 10^6 need one subtracted
  // row each: its complement goes into the rows and the +1 into the free
  // lowest carry bit.
  assign operand = SCALED_BITS'(read_price_q);

  always_comb begin
    rows = '0;
    negative_row = 1'b0;
    case (read_hundreds_q)
      2'd0: begin
        rows[0] = operand;
      end
      2'd1: begin
        rows[0] = operand << 6;
        rows[1] = operand << 5;
        rows[2] = operand << 2;
      end
      2'd2: begin
        rows[0] = operand << 13;
        rows[1] = operand << 11;
        rows[2] = ~(operand << 8);
        rows[3] = operand << 4;
        negative_row = 1'b1;
      end
      default: begin
        rows[0] = operand << 20;
        rows[1] = ~(operand << 16);
        rows[2] = operand << 14;
        rows[3] = operand << 9;
        rows[4] = operand << 6;
        negative_row = 1'b1;
      end
    endcase
  end

  // Carry-save reduction to two rows
  // The carry-propagate add is left to the next stage to keep both short.
  assign level1_sum = sum_bits(rows[0], rows[1], rows[2]);
  assign level1_carry = carry_bits(rows[0], rows[1], rows[2], 1'b0);
  assign level2_sum = sum_bits(level1_sum, level1_carry, rows[3]);
  assign level2_carry = carry_bits(level1_sum, level1_carry, rows[3], 1'b0);
  assign partial_sum = sum_bits(level2_sum, level2_carry, rows[4]);
  assign partial_carry = carry_bits(level2_sum, level2_carry, rows[4], negative_row);

  // Low bits resolved here
  // Bits 5:1 of the carry row are always zero, so adding the low six bits now
  // costs little and leaves no register that holds a constant.
  assign low_sum = {1'b0, partial_sum[LOW_BITS-1:0]} + {1'b0, partial_carry[LOW_BITS-1:0]};

  soria_clock_gate u_compare_gate (
    .clock       (core_clk),
    .enable      (read_valid),
    .scan_en     (scan_en),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_low_q <= low_sum[LOW_BITS-1:0];
    compare_low_carry_q <= low_sum[LOW_BITS];
    compare_sum_q <= partial_sum[SCALED_BITS-1:LOW_BITS];
    compare_carry_q <= partial_carry[SCALED_BITS-1:LOW_BITS];
    compare_error_q <= read_error_q;
  end

  // Final add, taken by the event register at edge 9
  assign scaled_price[LOW_BITS-1:0] = compare_low_q;
  assign scaled_price[SCALED_BITS-1:LOW_BITS] = compare_sum_q + compare_carry_q + (SCALED_BITS - LOW_BITS)'(compare_low_carry_q);
  assign price_error = compare_error_q;

endmodule
