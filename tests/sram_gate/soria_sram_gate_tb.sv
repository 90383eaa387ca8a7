// =============================================================================
// soria_sram_gate_tb.sv : SRAM wrapper clock gate against ungated memory
// =============================================================================

`timescale 1ns/1ps

module soria_sram_gate_tb;

  localparam real PERIOD        = 0.8;
  localparam int  SETS          = 256;
  localparam int  HOT_SETS      = 16;
  localparam int  ROUNDS        = 3;
  localparam int  RANDOM_CYCLES = 400;
  localparam int  REPORT_LIMIT  = 10;

  logic         clock      = 1'b0;
  logic         scan_en    = 1'b0;
  logic         enable     = 1'b0;
  logic         write      = 1'b0;
  logic [7:0]   address    = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;

  always #(PERIOD / 2.0) clock = ~clock;

  soria_sram u_sram (
    .clock      (clock),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // =========================================================================
  // Checks
  // =========================================================================

  int cycle          = 0;
  bit checking       = 1'b0;
  int errors         = 0;
  int access_cycles  = 0;
  int idle_cycles    = 0;
  int shift_cycles   = 0;
  int words_compared = 0;
  int words_held     = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("sram gate: cycle %0d: %s", cycle, message);
    end
  endfunction

  // Macro clock edges
  int rises = 0;
  int falls = 0;

  always @(posedge u_sram.u_macro.clk) begin
    rises++;
  end

  always @(negedge u_sram.u_macro.clk) begin
    falls++;
  end

  // Ungated reference and read register
  // Stimulus changes only by nonblocking assignment at the rising edge, so
  // the values read here are those that the edge takes. Edges are counted
  // from three quarters of one cycle to three quarters of the next, which
  // holds this cycle's rising and falling edges.
  logic [127:0] reference [SETS];
  logic [127:0] read_expected;
  logic [127:0] word_at_edge;
  bit           read_pending = 1'b0;
  bit           seen_scan;
  bit           seen_enable;
  bit           seen_write;
  bit           edge_expected;
  logic         high_level;
  logic         low_level;

  always begin
    @(posedge clock);
    cycle++;
    seen_scan   = scan_en;
    seen_enable = enable;
    seen_write  = write;

    if (checking && read_pending) begin
      words_compared++;
      if (read_data !== read_expected) begin
        fail($sformatf("read register takes %h, ungated reference gives %h", read_data, read_expected));
      end
    end
    read_pending = !seen_scan && seen_enable && !seen_write;
    if (read_pending) begin
      read_expected = reference[address];
    end

    if (!seen_scan && seen_enable && seen_write) begin
      reference[address] = write_data;
    end

    if (checking && seen_scan && (u_sram.u_macro.ce_in !== 1'b0 || u_sram.u_macro.we_in !== 1'b0)) begin
      fail($sformatf("macro enables ce_in %b, we_in %b in shift", u_sram.u_macro.ce_in, u_sram.u_macro.we_in));
    end

    word_at_edge = read_data;
    #(PERIOD / 4.0);
    high_level = u_sram.u_macro.clk;
    #(PERIOD / 2.0);
    low_level = u_sram.u_macro.clk;

    if (checking) begin
      edge_expected = seen_scan || seen_enable;
      if (seen_scan) begin
        shift_cycles++;
      end else if (seen_enable) begin
        access_cycles++;
      end else begin
        idle_cycles++;
      end

      if (edge_expected && (rises != 1 || falls != 1)) begin
        fail($sformatf("%s cycle, the macro clock rose %0d and fell %0d times, expected once each",
                       seen_scan ? "shift" : "access", rises, falls));
      end
      if (!edge_expected && (rises != 0 || falls != 0)) begin
        fail($sformatf("no access, but the macro clock rose %0d and fell %0d times", rises, falls));
      end
      if (high_level !== edge_expected || low_level !== 1'b0) begin
        fail($sformatf("macro clock is %b in the high phase and %b in the low phase, expected %b and 0",
                       high_level, low_level, edge_expected));
      end

      if (!edge_expected) begin
        words_held++;
        if (read_data !== word_at_edge) begin
          fail($sformatf("no access, but the read data changed from %h to %h", word_at_edge, read_data));
        end
      end
    end

    rises = 0;
    falls = 0;
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [7:0] random_set();
    if ($urandom_range(0, 1) == 0) begin
      return 8'($urandom_range(0, HOT_SETS - 1));
    end
    return 8'($urandom_range(0, SETS - 1));
  endfunction

  task automatic drive(input bit shift, input bit access, input bit store,
                       input logic [7:0] set, input logic [127:0] word);
    @(posedge clock);
    scan_en    <= shift;
    enable     <= access;
    write      <= store;
    address    <= set;
    write_data <= word;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 1'b0, 1'b0, random_set(), random_word());
    end
  endtask

  task automatic clear_sweep();
    for (int set = 0; set < SETS; set++) begin
      drive(1'b0, 1'b1, 1'b1, 8'(set), '0);
    end
  endtask

  // Runs of idle cycles, lookups and writes, half of them on a few hot sets
  task automatic random_traffic(input int cycles);
    int kind;
    int run;

    for (int done = 0; done < cycles; done += run) begin
      kind = $urandom_range(0, 9);
      run = $urandom_range(1, 6);
      repeat (run) begin
        if (kind < 4) begin
          idle(1);
        end else if (kind < 8) begin
          drive(1'b0, 1'b1, 1'b0, random_set(), random_word());
        end else begin
          drive(1'b0, 1'b1, 1'b1, random_set(), random_word());
        end
      end
    end
  endtask

  // Enables toggle freely, as the scan chains carry arbitrary values
  task automatic shift_burst(input int cycles);
    repeat (cycles) begin
      drive(1'b1, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), random_set(), random_word());
    end
  endtask

  // Lookup of every set, with random idle gaps
  task automatic read_back();
    for (int set = 0; set < SETS; set++) begin
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
      drive(1'b0, 1'b1, 1'b0, 8'(set), random_word());
    end
  endtask

  initial begin
    idle(2);
    checking = 1'b1;

    clear_sweep();
    for (int round = 0; round < ROUNDS; round++) begin
      random_traffic(RANDOM_CYCLES);
      idle($urandom_range(0, 2));
      shift_burst($urandom_range(20, 60));
      idle($urandom_range(0, 2));
      read_back();
      if (round == 1) begin
        clear_sweep();
        read_back();
      end
    end
    idle(3);

    // Result
    $display("sram gate: %0d access, %0d idle and %0d shift cycles checked, %0d read words compared, %0d held words, %0d errors",
             access_cycles, idle_cycles, shift_cycles, words_compared, words_held, errors);
    if (access_cycles == 0 || idle_cycles == 0 || shift_cycles == 0 || words_compared == 0) begin
      $fatal(1, "sram gate: FAIL, a kind of cycle was never checked");
    end
    if (errors > 0) begin
      $fatal(1, "sram gate: FAIL");
    end
    $display("sram gate: PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $fatal(1, "sram gate: FAIL, the run did not end");
  end

endmodule
