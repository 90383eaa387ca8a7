// =============================================================================
// power_window.sv : the workload's measuring window, found from its own run
// =============================================================================
// Bound into the workload bench, it finds the time at which the workload queues
// its records, the 2,000-cycle measuring window that follows 100 falling
// core_clk edges later, and the lookups that the window passes. Its rate must
// equal the bench's own lookups_per_kcycle figure, which shows that the window
// found is the bench's.

module soria_power_window;

  localparam int LEAD   = 100;
  localparam int WINDOW = 2000;

  realtime      queued_ns = -1.0;
  int unsigned  last_slot = 0;
  realtime      start_ns = -1.0;
  realtime      end_ns = -1.0;
  bit           found = 1'b0;
  longint       start_count;
  longint       end_count;

  // The workload queues 9,600 records in one time step
  always @(soria_fh_tb.next_slot) begin
    if (soria_fh_tb.next_slot >= last_slot + 1000 && queued_ns < 0.0) begin
      queued_ns = $realtime;
    end
  end

  // The bench's core_cycles() counts falling edges after the records are queued
  initial begin
    string name;
    last_slot = 0;
    if (!$value$plusargs("test=%s", name) || name != "workload") begin
      $display("power_window: this run is not the workload");
    end else begin
      forever begin
        @(negedge soria_fh_tb.core_clk);
        last_slot = soria_fh_tb.next_slot;
        if (queued_ns >= 0.0) break;
      end
      // That falling edge was at or after the queueing; count from the edge after it
      // when the records were queued in the edge's own time step.
      if ($realtime > queued_ns) begin
        repeat (LEAD - 1) @(negedge soria_fh_tb.core_clk);
      end else begin
        repeat (LEAD) @(negedge soria_fh_tb.core_clk);
      end
      start_ns = $realtime;
      start_count = events();
      repeat (WINDOW) @(negedge soria_fh_tb.core_clk);
      end_ns = $realtime;
      end_count = events();
      found = 1'b1;
      $display("POWER_WINDOW queued_ns %0.3f", queued_ns);
      $display("POWER_WINDOW from_ns %0.3f", start_ns);
      $display("POWER_WINDOW to_ns %0.3f", end_ns);
      $display("POWER_WINDOW lookups_per_kcycle %0d", int'((end_count - start_count) * 1000 / WINDOW));
    end
  end

  final begin
    $display("POWER_WINDOW end_ns %0.3f", $realtime);
  end

  function automatic longint events();
    longint sum = 0;
    for (int b = 0; b < 8; b++) begin
      sum += soria_fh_tb.scoreboard.events_seen[b];
    end
    return sum;
  endfunction

endmodule

bind soria_fh_tb soria_power_window u_power_window ();
