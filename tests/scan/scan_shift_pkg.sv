// =============================================================================
// scan_shift_pkg.sv : shift patterns and chain lengths
// =============================================================================

`timescale 1ns/1ps

package scan_shift_pkg;

  localparam int PATTERN_BITS = 160;
  localparam int REPEAT_BITS  = 64;
  localparam int WALK_BITS    = 48;
  localparam int MAX_CHAINS   = 64;

  // Bit shifted into a chain
  // After 0011 repeated, a one walks through zeros and then a zero through
  // ones, at a place given by the chain's scan port. Two chains swapped, or a
  // chain one flop longer or shorter than listed, then disagree with it.
  function automatic logic pattern_bit(int chain, int position);
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (position < REPEAT_BITS) begin
      return position % 4 >= 2;
    end
    if (position < REPEAT_BITS + WALK_BITS) begin
      return position - REPEAT_BITS == chain;
    end
    return position - REPEAT_BITS - WALK_BITS != chain;
  endfunction

  // Chain lengths by scan port, from a stitching report
  // Rows read "chain CLOCK scan_in[I] scan_out[O] LENGTH" and the flops of
  // the chain follow on indented rows. A port without a chain keeps 0.
  function automatic void read_chains(string file_name, ref int lengths[MAX_CHAINS]);
    int    file;
    string line;
    string clock;
    int    scan_in;
    int    scan_out;
    int    length;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", file_name);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %s scan_in[%d] scan_out[%d] %d", clock, scan_in, scan_out, length) != 4) begin
        continue;
      end
      if (scan_in != scan_out || scan_in < 0 || scan_in >= MAX_CHAINS) begin
        $fatal(1, "scan shift: %s pairs scan_in[%0d] with scan_out[%0d]", file_name, scan_in, scan_out);
      end
      lengths[scan_in] = length;
    end
    $fclose(file);
  endfunction

endpackage
