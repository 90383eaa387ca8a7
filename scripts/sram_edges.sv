// =============================================================================
// sram_edges.sv : each SRAM's clock edges and accesses in the window
// =============================================================================

module soria_sram_edges (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  realtime edge_times[$];
  realtime access_times[$];
  realtime unknown_times[$];
  logic    settled_value;
  logic    latest_value;
  realtime latest_ns = 0.0;

  // Settled transitions of the macro clock
  // A value counts once time has moved on, so a zero-width pulse within one
  // instant makes no edge, as in the sign-off power run's activity.
  always @(gated_clock) begin
    if ($realtime != latest_ns) begin
      settle();
    end
    latest_value = gated_clock;
    latest_ns = $realtime;
  end

  // Accesses, as the gate's latch takes the enable in the low phase
  always @(negedge clock) begin
    if (enable === 1'b1) begin
      access_times.push_back($realtime);
    end else if (enable !== 1'b0) begin
      unknown_times.push_back($realtime);
    end
  end

  // Counts in the window, once the window probe has found it
  // Edges count in (from, to] and accesses at the falling edges in [from, to),
  // so each access inside the window gives both of its edges to it.
  final begin
    realtime from_ns;
    realtime to_ns;
    int      edges;
    int      accesses;
    int      unknown;

    settle();
    if (soria_fh_tb.u_power_window.found) begin
      from_ns = soria_fh_tb.u_power_window.start_ns;
      to_ns = soria_fh_tb.u_power_window.end_ns;
      edges = 0;
      accesses = 0;
      unknown = 0;
      foreach (edge_times[i]) begin
        if (edge_times[i] > from_ns && edge_times[i] <= to_ns) begin
          edges++;
        end
      end
      foreach (access_times[i]) begin
        if (access_times[i] >= from_ns && access_times[i] < to_ns) begin
          accesses++;
        end
      end
      foreach (unknown_times[i]) begin
        if (unknown_times[i] >= from_ns && unknown_times[i] <= to_ns) begin
          unknown++;
        end
      end
      $display("SRAM_EDGES %m edges %0d accesses %0d unknown %0d", edges, accesses, unknown);
    end
  end

  function automatic void settle();
    if (latest_value !== settled_value) begin
      if ($isunknown(latest_value) || $isunknown(settled_value)) begin
        unknown_times.push_back(latest_ns);
      end else begin
        edge_times.push_back(latest_ns);
      end
      settled_value = latest_value;
    end
  endfunction

endmodule

bind soria_sram soria_sram_edges u_edges (
  .clock       (clock),
  .enable      (enable),
  .gated_clock (macro_clock)
);
