// APB slave with the APB-domain registers and the APB side of the core channel.
module eor_apb_if #(
  parameter int ADJ_WAYS = 4
) (
  input  logic         pclk,
  input  logic         rst_n,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // CORE CHANNEL
  output logic         chan_req,
  output logic [9:0]   chan_addr,
  output logic         chan_write,
  output logic [31:0]  chan_wdata,
  input  logic         chan_ack,        // from core_clk
  input  logic [31:0]  chan_rdata,
  input  logic         chan_error,
  input  logic         core_ready,      // from core_clk

  // STAGED TABLE WRITE
  output logic [1:0]   stage_table,
  output logic [2:0]   stage_way,
  output logic [8:0]   stage_index,
  output logic [127:0] stage_data,
  output logic [127:0] stage_mask
);

  localparam logic [31:0] ID_VALUE = 32'h454F_5231;

  localparam logic [1:0] TABLE_ADJACENCY = 2'd0;
  localparam logic [1:0] TABLE_INTERFACE = 2'd1;
  localparam logic [1:0] TABLE_INVALID   = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_ACK,
    DONE
  } state_t;

  state_t state_q;

  // SYNCHRONIZERS
  // Left without reset, so after an APB reset they show the core side as it is.
  logic ack_seen;
  logic core_ready_seen;

  eor_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (chan_ack),
    .q     (ack_seen)
  );

  eor_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // ADDRESS DECODE
  logic [9:0] word;
  logic       is_id;
  logic       is_status;
  logic       is_status_clear;
  logic       is_tw_addr;
  logic       is_tw_data;
  logic       is_tw_mask;
  logic       is_tw_cmd;
  logic       is_core_write_only;
  logic       is_core_read_write;
  logic       is_core_read_only;
  logic       is_count;

  assign word = paddr[11:2];
  assign is_id = word == 10'h000;
  assign is_status = word == 10'h001;
  assign is_status_clear = word == 10'h002;
  assign is_tw_addr = word == 10'h004;
  assign is_tw_data = word[9:2] == 8'h02;
  assign is_tw_mask = word[9:2] == 8'h03;
  assign is_tw_cmd = word == 10'h010;
  assign is_core_write_only = is_tw_cmd | (word == 10'h011) | (word == 10'h012);
  assign is_core_read_write = (word == 10'h014) | (word == 10'h015);
  assign is_core_read_only = (word[9:3] == 7'h03) | is_count;
  assign is_count = (word[9:5] == 5'b00010) & (word[2:0] != 3'd7);

  // STAGING REGISTERS
  // No reset, so a command that the core is capturing during an APB reset
  // stays exactly as issued.
  logic [31:0] tw_data_q [4];
  logic [31:0] tw_mask_q [4];
  logic        local_write;

  assign local_write = (state_q == IDLE) & psel & pwrite;

  always_ff @(posedge pclk) begin
    if (local_write & is_tw_addr) begin
      stage_table <= pwdata[1:0];
      stage_way <= pwdata[6:4];
      stage_index <= pwdata[24:16];
    end
    for (int i = 0; i < 4; i++) begin
      if (local_write & is_tw_data & (word[1:0] == 2'(i))) begin
        tw_data_q[i] <= pwdata;
      end
      if (local_write & is_tw_mask & (word[1:0] == 2'(i))) begin
        tw_mask_q[i] <= pwdata;
      end
    end
  end

  assign stage_data = {tw_data_q[3], tw_data_q[2], tw_data_q[1], tw_data_q[0]};
  assign stage_mask = {tw_mask_q[3], tw_mask_q[2], tw_mask_q[1], tw_mask_q[0]};

  // ACCESS CHECKS
  // TW_CMD is refused while lost is set, so no new write can get ahead of the
  // rewrites that recover the lost one.
  logic lost_q;
  logic command_bad;
  logic staged_bad;
  logic local_access;
  logic local_error;
  logic core_access;
  logic core_error;

  assign staged_bad = (stage_table == TABLE_INVALID)
                    | ((stage_table == TABLE_ADJACENCY) & (32'(stage_way) >= ADJ_WAYS))
                    | ((stage_table == TABLE_INTERFACE) & stage_index[8]);
  assign command_bad = staged_bad | lost_q;

  assign local_access = is_id | is_status | is_status_clear | is_tw_addr | is_tw_data | is_tw_mask;
  assign local_error = ((is_id | is_status) & pwrite) | (is_status_clear & !pwrite);
  assign core_access = is_core_write_only | is_core_read_write | is_core_read_only;
  assign core_error = (is_core_write_only & !pwrite)
                    | (is_core_read_only & pwrite)
                    | (is_tw_cmd & command_bad);

  // LOCAL READ DATA
  logic        busy;
  logic [31:0] local_rdata;

  assign busy = chan_req | ack_seen;

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end
    if (is_status) begin
      local_rdata = {29'd0, lost_q, busy, core_ready_seen};
    end
    if (is_tw_addr) begin
      local_rdata = {7'd0, stage_index, 9'd0, stage_way, 2'd0, stage_table};
    end
    if (is_tw_data) begin
      local_rdata = tw_data_q[word[1:0]];
    end
    if (is_tw_mask) begin
      local_rdata = tw_mask_q[word[1:0]];
    end
  end

  // ACCESS STATE
  logic channel_free;
  logic issue;

  assign channel_free = !chan_req & !ack_seen;
  assign issue = core_ready_seen & channel_free & (((state_q == IDLE) & psel & core_access & !core_error) | (state_q == WAIT_FREE));

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      chan_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (psel) begin
            if (local_access & !local_error) begin
              state_q <= DONE;
              pready <= 1'b1;
              prdata <= pwrite ? 32'd0 : local_rdata;
            end else if (!core_access | core_error | local_error | !core_ready_seen) begin
              state_q <= DONE;
              pready <= 1'b1;
              pslverr <= 1'b1;
            end else if (issue) begin
              state_q <= WAIT_ACK;
              chan_req <= 1'b1;
            end else begin
              state_q <= WAIT_FREE;
            end
          end
        end
        WAIT_FREE: begin
          if (!core_ready_seen) begin
            state_q <= DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (issue) begin
            state_q <= WAIT_ACK;
            chan_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (!core_ready_seen) begin
            state_q <= DONE;
            chan_req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (ack_seen) begin
            state_q <= DONE;
            chan_req <= 1'b0;
            pready <= 1'b1;
            pslverr <= chan_error;
            prdata <= chan_rdata;
          end
        end
        DONE: begin
          if (!psel | penable) begin
            state_q <= IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // CHANNEL PAYLOAD
  // No reset, for the same reason as the staging registers.
  always_ff @(posedge pclk) begin
    if (issue) begin
      chan_addr <= word;
      chan_write <= pwrite;
      chan_wdata <= pwdata;
    end
  end

  // LOST TABLE WRITE
  // A TW_CMD is outstanding from the start of its access until its drain is
  // seen complete.
  typedef enum logic [1:0] {
    DRAIN_NONE,
    DRAIN_WAIT,
    DRAIN_CONFIRM
  } drain_t;

  logic   tw_access_q;
  drain_t drain_q;
  logic   outstanding;
  logic   command_start;
  logic   command_acked;
  logic   lost_clear;

  assign outstanding = tw_access_q | (drain_q != DRAIN_NONE);
  assign command_start = (state_q == IDLE) & psel & is_tw_cmd & pwrite & !command_bad;
  assign command_acked = (state_q == WAIT_ACK) & ack_seen & tw_access_q;
  assign lost_clear = local_write & is_status_clear & pwdata[2];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      tw_access_q <= 1'b0;
      drain_q <= DRAIN_NONE;
      lost_q <= 1'b0;
    end else if (!core_ready_seen) begin
      tw_access_q <= 1'b0;
      drain_q <= DRAIN_NONE;
      if (outstanding) begin
        lost_q <= 1'b1;
      end else if (lost_clear) begin
        lost_q <= 1'b0;
      end
    end else begin
      if (command_start) begin
        tw_access_q <= 1'b1;
      end else if (command_acked) begin
        tw_access_q <= 1'b0;
      end

      if (command_acked) begin
        drain_q <= DRAIN_WAIT;
      end else if ((drain_q == DRAIN_WAIT) & !ack_seen) begin
        drain_q <= DRAIN_CONFIRM;
      end else if (drain_q == DRAIN_CONFIRM) begin
        // ack may be seen low a pclk before core_ready falls, so the drain counts only if core_ready is still high here
        drain_q <= DRAIN_NONE;
      end

      if (lost_clear) begin
        lost_q <= 1'b0;
      end
    end
  end

endmodule
