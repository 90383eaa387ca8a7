// =============================================================================
// scan_shifter.sv : drives and checks every scan chain in shift
// =============================================================================

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  import scan_shift_pkg::*;

  int errors   = 0;
  int checked  = 0;
  int failing  = 0;

  initial begin
    scan_in = '0;
  end

  // Shift and compare
  // Inputs change and outputs are read at the falling edge. A bit shifted
  // into a chain of n flops appears at its output n cycles later, inverted
  // once per flop, because every link enters SI from the previous QN.
  task automatic shift(input int lengths[MAX_CHAINS]);
    int   longest;
    int   position;
    logic expected;
    bit   failed[CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0) begin
        $error("scan shift: no chain is listed for scan port %0d", chain);
        failed[chain] = 1'b1;
        errors++;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - lengths[chain];
        if (lengths[chain] > 0 && position >= 0) begin
          expected = pattern_bit(chain, position) ^ (lengths[chain] % 2 == 1);
          checked++;
          if (scan_out[chain] !== expected) begin
            if (!failed[chain]) begin
              $error("scan shift: chain %0d (%0d flops) gives %b for pattern bit %0d, expected %b",
                     chain, lengths[chain], scan_out[chain], position, expected);
            end
            failed[chain] = 1'b1;
            errors++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      failing += failed[chain];
    end
  endtask

endmodule
