// =============================================================================
// soria_bridge_fab.sv : AHB-Lite slave and fabric side of the bridge
// =============================================================================

module soria_bridge_fab
  import soria_pkg::*;
(
  input  logic                  fab_clk,
  input  logic                  fab_rst_n,

  input  logic                  ahb_hsel,
  input  logic [11:2]           ahb_haddr,
  input  logic                  ahb_htrans_active,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // Core side
  output logic                  request,
  output logic                  command_read,
  output logic [5:0]            command_index,
  output logic [BANK_BITS-1:0]  staging_bank,
  output logic [1:0]            staging_way,
  output logic [SET_BITS-1:0]   staging_set,
  output logic [ENTRY_BITS-1:0] staging_data,
  input  logic                  acknowledge,
  input  logic                  core_ready,
  input  logic [31:0]           read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    READ_ISSUE,
    READ_WAIT_ACK,
    READ_WAIT_RELEASE
  } state_t;

  localparam logic [9:0] WORD_TW_ADDR   = 10'h004;
  localparam logic [9:0] WORD_TW_COMMIT = 10'h005;
  localparam logic [9:0] WORD_STATUS    = 10'h006;

  state_t                state_q;
  logic                  hreadyout_q;
  logic                  hresp_q;
  logic [31:0]           hrdata_q;

  logic                  acknowledge_sync;
  logic                  core_ready_sync;

  logic [9:0]            word;
  logic                  transfer;
  logic                  hit_tw_data;
  logic                  hit_tw_addr;
  logic                  hit_commit;
  logic                  hit_counter;
  logic                  hit_staging;
  logic                  busy;
  logic                  access_error;
  logic                  commit_accept;

  logic [9:0]            address_q;
  logic                  write_pending_q;
  logic [2:0]            write_target_q;
  logic [31:0]           local_value;
  logic [ENTRY_BITS-1:0] written_data;
  logic [SET_BITS-1:0]   written_set;
  logic [BANK_BITS-1:0]  written_bank;
  logic [1:0]            written_way;

  logic [2:0]            settle_q;
  logic                  settled;
  logic                  start_ok;
  logic                  start_commit;
  logic                  launch_commit;
  logic                  start_read;
  logic                  request_q;
  logic                  commit_pending_q;
  logic                  command_read_q;
  logic [5:0]            command_index_q;

  logic [ENTRY_BITS-1:0] staging_data_q;
  logic [SET_BITS-1:0]   staging_set_q;
  logic [BANK_BITS-1:0]  staging_bank_q;
  logic [1:0]            staging_way_q;

  // Core signals into the fabric clock
  soria_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clock    (fab_clk),
    .data_in  ({acknowledge, core_ready}),
    .data_out ({acknowledge_sync, core_ready_sync})
  );

  // Address decode
  assign word = ahb_haddr;
  assign transfer = ahb_hsel & ahb_htrans_active & ahb_hready & (state_q == IDLE);

  assign hit_tw_data = word[9:2] == 8'h00;
  assign hit_tw_addr = word == WORD_TW_ADDR;
  assign hit_commit = word == WORD_TW_COMMIT;
  assign hit_counter = (word[9:4] == 6'h04) | ((word[9:5] == 5'h04) & (word[1:0] != 2'd3));
  assign hit_staging = hit_tw_data | hit_tw_addr | hit_commit;

  assign busy = request_q | acknowledge_sync | commit_pending_q;

  assign access_error = (ahb_hsize != 3'b010)
                      | (ahb_hwrite & hit_staging & busy)
                      | (ahb_hwrite & hit_commit & ~core_ready_sync)
                      | (~ahb_hwrite & hit_counter & ~core_ready_sync);

  assign commit_accept = transfer & ~access_error & ahb_hwrite & hit_commit;

  // Response
  always_ff @(posedge fab_clk) begin
    if (~fab_rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          hresp_q <= 1'b0;
          if (transfer & access_error) begin
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (transfer & ~ahb_hwrite & hit_counter) begin
            hreadyout_q <= 1'b0;
            state_q <= READ_ISSUE;
          end
        end
        ERROR: begin
          hreadyout_q <= 1'b1;
          state_q <= IDLE;
        end
        READ_ISSUE: begin
          if (~core_ready_sync) begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (start_read) begin
            state_q <= READ_WAIT_ACK;
          end
        end
        READ_WAIT_ACK: begin
          if (~core_ready_sync) begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (acknowledge_sync) begin
            state_q <= READ_WAIT_RELEASE;
          end
        end
        READ_WAIT_RELEASE: begin
          if (~acknowledge_sync) begin
            hreadyout_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Staging as it stands after a write in its data phase
  // A read right behind a write to the same register answers without a wait
  // state, so the write data is forwarded into the read.
  always_comb begin
    written_data = staging_data_q;
    written_set = staging_set_q;
    written_bank = staging_bank_q;
    written_way = staging_way_q;
    if (write_pending_q) begin
      case (write_target_q)
        3'd0: written_data[31:0] = ahb_hwdata;
        3'd1: written_data[63:32] = ahb_hwdata;
        3'd2: written_data[95:64] = ahb_hwdata;
        3'd3: written_data[107:96] = ahb_hwdata[11:0];
        default: begin
          written_set = ahb_hwdata[7:0];
          written_bank = ahb_hwdata[10:8];
          written_way = ahb_hwdata[13:12];
        end
      endcase
    end
  end

  // Read data of the fabric-side registers
  always_comb begin
    case (word)
      10'h000: local_value = written_data[31:0];
      10'h001: local_value = written_data[63:32];
      10'h002: local_value = written_data[95:64];
      10'h003: local_value = {20'd0, written_data[107:96]};
      WORD_TW_ADDR: local_value = {18'd0, written_way, 1'b0, written_bank, written_set};
      WORD_STATUS: local_value = {30'd0, core_ready_sync, busy};
      default: local_value = '0;
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (transfer & ~ahb_hwrite & ~hit_counter) begin
      hrdata_q <= local_value;
    end else if ((state_q == READ_WAIT_ACK) & core_ready_sync & acknowledge_sync) begin
      hrdata_q <= read_data;
    end
  end

  // Address and write data phase
  always_ff @(posedge fab_clk) begin
    if (~fab_rst_n) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= transfer & ~access_error & ahb_hwrite & (hit_tw_data | hit_tw_addr);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (transfer) begin
      address_q <= word;
      write_target_q <= word[2:0];
    end
  end

  // Staging registers keep their value through either reset
  always_ff @(posedge fab_clk) begin
    if (write_pending_q) begin
      staging_data_q <= written_data;
      staging_set_q <= written_set;
      staging_bank_q <= written_bank;
      staging_way_q <= written_way;
    end
  end

  // After a fabric reset no request starts until an acknowledge of a request
  // cut short by the reset has had time to arrive
  always_ff @(posedge fab_clk) begin
    if (~fab_rst_n) begin
      settle_q <= '0;
    end else if (~settled) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign settled = &settle_q;

  // Four-phase request
  assign start_ok = ~request_q & ~acknowledge_sync & settled & core_ready_sync;
  assign start_commit = commit_pending_q & start_ok;

  // A commit raises the request at its own address phase, so a fabric reset
  // in its data phase cannot cancel it. Only a commit that waits for the
  // settling time after a reset is held pending.
  assign launch_commit = start_commit | (commit_accept & start_ok);
  assign start_read = (state_q == READ_ISSUE) & ~commit_pending_q & start_ok;

  always_ff @(posedge fab_clk) begin
    if (~fab_rst_n) begin
      request_q <= 1'b0;
      commit_pending_q <= 1'b0;
    end else if (~core_ready_sync) begin
      request_q <= 1'b0;
      commit_pending_q <= 1'b0;
    end else begin
      if (request_q & acknowledge_sync) begin
        request_q <= 1'b0;
      end else if (launch_commit | start_read) begin
        request_q <= 1'b1;
      end
      if (commit_accept & ~start_ok) begin
        commit_pending_q <= 1'b1;
      end else if (start_commit) begin
        commit_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (launch_commit) begin
      command_read_q <= 1'b0;
    end else if (start_read) begin
      command_read_q <= 1'b1;
      command_index_q <= {address_q[7], address_q[4:0]};
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  assign request = request_q;
  assign command_read = command_read_q;
  assign command_index = command_index_q;
  assign staging_bank = staging_bank_q;
  assign staging_way = staging_way_q;
  assign staging_set = staging_set_q;
  assign staging_data = staging_data_q;

endmodule
