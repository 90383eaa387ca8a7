// =============================================================================
// soria_bank_queue.sv : four-entry request queue of one lane
// =============================================================================

module soria_bank_queue
  import soria_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [REQUEST_BITS-1:0] push_request,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [REQUEST_BITS-1:0] head_request
);

  logic [QUEUE_SIZE-1:0]                   write_slot_q;
  logic [QUEUE_SIZE-1:0]                   read_slot_q;
  logic [QUEUE_SIZE-1:0]                   valid_q;
  logic [QUEUE_SIZE-1:0][REQUEST_BITS-1:0] entry;

  // Entry storage
  // The request goes straight from the port into the entry; only the
  // clock gate of the slot under the write pointer opens.
  for (genvar slot = 0; slot < QUEUE_SIZE; slot++) begin : g_entry
    logic                    entry_clock;
    logic [REQUEST_BITS-1:0] request_q;

    soria_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (push & write_slot_q[slot]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      request_q <= push_request;
    end

    assign entry[slot] = request_q;
  end

  // Pointers and valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_slot_q <= QUEUE_SIZE'(1);
      read_slot_q <= QUEUE_SIZE'(1);
      valid_q <= '0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[QUEUE_SIZE-2:0], write_slot_q[QUEUE_SIZE-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[QUEUE_SIZE-2:0], read_slot_q[QUEUE_SIZE-1]};
      end
      valid_q <= (valid_q | (write_slot_q & {QUEUE_SIZE{push}})) & ~(read_slot_q & {QUEUE_SIZE{pop}});
    end
  end

  // Head of queue
  assign head_valid = |(valid_q & read_slot_q);

  always_comb begin
    head_request = '0;
    for (int slot = 0; slot < QUEUE_SIZE; slot++) begin
      head_request = head_request | (entry[slot] & {REQUEST_BITS{read_slot_q[slot]}});
    end
  end

endmodule
