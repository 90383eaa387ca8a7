// =============================================================================
// soria_bridge_core.sv : core side of the AHB bridge handshake
// =============================================================================

module soria_bridge_core
  import soria_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  core_ready,

  // Fabric side, held stable while the request is high
  input  logic                  request,
  input  logic                  command_read,
  input  logic [5:0]            command_index,
  input  logic [BANK_BITS-1:0]  staging_bank,
  input  logic [1:0]            staging_way,
  input  logic [SET_BITS-1:0]   staging_set,
  input  logic [ENTRY_BITS-1:0] staging_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  // Table write, west end of the spine
  output logic [BANKS-1:0]      tw_valid,
  output logic [1:0]            tw_way,
  output logic [SET_BITS-1:0]   tw_set,
  output logic [ENTRY_BITS-1:0] tw_data,
  input  logic [BANKS-1:0]      tw_done,

  // Counter read
  output logic [4:0]            read_index,
  input  logic [31:0]           lane_value,
  input  logic [31:0]           bank_value
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ_SELECT,
    READ_CAPTURE,
    ACKNOWLEDGE
  } state_t;

  state_t                state_q;
  logic                  request_sync;
  logic                  request_seen_q;
  logic                  request_rise;
  logic                  start;
  logic                  acknowledge_q;
  logic                  write_done_q;
  logic [BANKS-1:0]      bank_select;

  logic [BANKS-1:0]      tw_valid_q;
  logic [1:0]            tw_way_q;
  logic [SET_BITS-1:0]   tw_set_q;
  logic [ENTRY_BITS-1:0] tw_data_q;
  logic [5:0]            read_index_q;
  logic [31:0]           read_data_q;

  soria_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The edge detector resets to already high, so that a request held through
  // a core reset is never taken as new
  assign request_rise = request_sync & ~request_seen_q;
  assign start = (state_q == IDLE) & request_rise & core_ready;

  always_comb begin
    bank_select = '0;
    bank_select[staging_bank] = 1'b1;
  end

  // Handshake state
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state_q <= IDLE;
      request_seen_q <= 1'b1;
      acknowledge_q <= 1'b0;
      write_done_q <= 1'b0;
      tw_valid_q <= '0;
    end else begin
      request_seen_q <= request_sync;
      write_done_q <= |tw_done;
      tw_valid_q <= (start & ~command_read) ? bank_select : '0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= command_read ? READ_SELECT : WRITE;
          end
        end
        WRITE: begin
          if (write_done_q) begin
            state_q <= ACKNOWLEDGE;
          end
        end
        READ_SELECT: begin
          state_q <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          state_q <= ACKNOWLEDGE;
        end
        ACKNOWLEDGE: begin
          if (~acknowledge_q) begin
            acknowledge_q <= 1'b1;
          end else if (~request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Staging copy, qualified by the synchronized request
  always_ff @(posedge core_clk) begin
    if (start) begin
      read_index_q <= command_index;
      tw_way_q <= staging_way;
      tw_set_q <= staging_set;
      tw_data_q <= staging_data;
    end
  end

  // Read data settles one cycle before the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (state_q == READ_CAPTURE) begin
      read_data_q <= read_index_q[5] ? bank_value : lane_value;
    end
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign tw_valid = tw_valid_q;
  assign tw_way = tw_way_q;
  assign tw_set = tw_set_q;
  assign tw_data = tw_data_q;
  assign read_index = read_index_q[4:0];

endmodule
