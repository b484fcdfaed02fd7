// Core side of the register channel with the core register file.
module eor_core_regs (
  input  logic                  clk,
  input  logic                  rst_n,

  // CORE CHANNEL
  input  logic                  chan_req,          // from apb_pclk
  input  logic [9:0]            chan_addr,
  input  logic                  chan_write,
  input  logic [31:0]           chan_wdata,
  output logic                  chan_ack,
  output logic [31:0]           chan_rdata,
  output logic                  chan_error,
  output logic                  core_ready,

  // TABLE WRITER
  output logic                  tw_capture,
  output logic                  tw_start,
  input  logic                  tw_busy,

  // EPOCH CONTROLLER
  output logic [31:0]           participants,
  output logic [4:0]            chip_id,
  output logic                  arm_write,
  output logic [7:0]            arm_epoch,
  output logic [3:0]            arm_count,
  input  logic                  arm_accept,
  output logic                  window_write,
  output logic [7:0]            window_high,
  output logic [7:0]            window_width,
  input  logic                  window_accept,

  input  logic                  loaded,
  input  logic [7:0]            high,
  input  logic [7:0]            low,
  input  logic [7:0]            width,
  input  logic                  pending,
  input  logic [7:0]            pending_epoch,
  input  logic [3:0]            pending_attempt,
  input  logic                  ack_sent,
  input  logic                  armed,
  input  logic [7:0]            ready_epoch,
  input  logic                  early,
  input  logic [3:0]            early_attempt,
  input  logic [3:0]            abort_count,
  input  logic [31:0]           ack_set,
  input  logic [31:0]           unexpected_count,
  input  logic [63:0]           unexpected_message,
  input  logic [31:0]           mismatch_count,
  input  logic [31:0]           mismatch_set,

  // SLICE COUNTERS
  input  logic [27:0][31:0]     count             // counter k of slice s at 7 s + k
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0] ADDR_TW_CMD           = 10'h010;
  localparam logic [9:0] ADDR_ARM              = 10'h011;
  localparam logic [9:0] ADDR_WINDOW           = 10'h012;
  localparam logic [9:0] ADDR_PARTICIPANTS     = 10'h014;
  localparam logic [9:0] ADDR_CHIP_ID          = 10'h015;
  localparam logic [9:0] ADDR_WINDOW_STATUS    = 10'h018;
  localparam logic [9:0] ADDR_EPOCH_STATUS     = 10'h019;
  localparam logic [9:0] ADDR_ACK_SET          = 10'h01A;
  localparam logic [9:0] ADDR_UNEXPECTED_COUNT = 10'h01B;
  localparam logic [9:0] ADDR_UNEXPECTED_LO    = 10'h01C;
  localparam logic [9:0] ADDR_UNEXPECTED_HI    = 10'h01D;
  localparam logic [9:0] ADDR_MISMATCH_COUNT   = 10'h01E;
  localparam logic [9:0] ADDR_MISMATCH_SET     = 10'h01F;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    HOLD
  } state_t;

  state_t      state_q;
  logic        request;
  logic        accept;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  // REQUEST SYNCHRONIZER
  // Left without reset, so a request held high across a core reset is still
  // seen high when the reset is released.
  eor_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (chan_req),
    .q     (request)
  );

  // CORE READY
  // Held low for 15 cycles after the reset, about three pclk periods, so the
  // APB side sees every core reset however short it was.
  logic [3:0] settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (settle_q != 4'd15) begin
      settle_q <= settle_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!request & (settle_q == 4'd15)) begin
      core_ready <= 1'b1;
    end
  end

  // ACCEPT
  // The payload has been stable since before the request rose, so it is
  // captured without synchronization.
  assign accept = (state_q == IDLE) & core_ready & request;
  assign tw_capture = accept;

  always_ff @(posedge clk) begin
    if (accept) begin
      addr_q <= chan_addr;
      write_q <= chan_write;
      wdata_q <= chan_wdata;
    end
  end

  // DECODE
  logic execute;
  logic is_count;
  logic [1:0] count_slice;
  logic [2:0] count_index;
  logic is_tw_cmd;

  assign execute = state_q == EXECUTE;
  assign is_count = (addr_q[9:5] == 5'b00010) & (addr_q[2:0] != 3'd7);
  assign count_slice = addr_q[4:3];
  assign count_index = addr_q[2:0];
  assign is_tw_cmd = addr_q == ADDR_TW_CMD;

  assign tw_start = execute & write_q & is_tw_cmd;
  assign arm_write = execute & write_q & (addr_q == ADDR_ARM);
  assign arm_epoch = wdata_q[7:0];
  assign arm_count = wdata_q[11:8];
  assign window_write = execute & write_q & (addr_q == ADDR_WINDOW);
  assign window_high = wdata_q[7:0];
  assign window_width = wdata_q[15:8];

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      participants <= '0;
      chip_id <= '0;
    end else if (execute & write_q) begin
      if (addr_q == ADDR_PARTICIPANTS) begin
        participants <= wdata_q;
      end
      if (addr_q == ADDR_CHIP_ID) begin
        chip_id <= wdata_q[4:0];
      end
    end
  end

  // READ MUX
  logic [31:0] read_data;
  logic        read_ok;

  always_comb begin
    read_data = '0;
    read_ok = 1'b1;
    case (addr_q)
      ADDR_PARTICIPANTS:     read_data = participants;
      ADDR_CHIP_ID:          read_data = {27'd0, chip_id};
      ADDR_WINDOW_STATUS:    read_data = {7'd0, loaded, width, low, high};
      ADDR_EPOCH_STATUS:     read_data = {abort_count, early_attempt, ready_epoch, early, armed, ack_sent, pending, pending_attempt, pending_epoch};
      ADDR_ACK_SET:          read_data = ack_set;
      ADDR_UNEXPECTED_COUNT: read_data = unexpected_count;
      ADDR_UNEXPECTED_LO:    read_data = unexpected_message[31:0];
      ADDR_UNEXPECTED_HI:    read_data = unexpected_message[63:32];
      ADDR_MISMATCH_COUNT:   read_data = mismatch_count;
      ADDR_MISMATCH_SET:     read_data = mismatch_set;
      default: begin
        read_ok = is_count;
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < 7; k++) begin
            if ((count_slice == 2'(s)) & (count_index == 3'(k))) begin
              read_data = count[7 * s + k];
            end
          end
        end
      end
    endcase
  end

  // WRITE CHECK
  logic write_ok;

  always_comb begin
    case (addr_q)
      ADDR_TW_CMD:       write_ok = 1'b1;
      ADDR_ARM:          write_ok = arm_accept;
      ADDR_WINDOW:       write_ok = window_accept;
      ADDR_PARTICIPANTS: write_ok = 1'b1;
      ADDR_CHIP_ID:      write_ok = 1'b1;
      default:           write_ok = 1'b0;
    endcase
  end

  // ANSWER
  // No reset, so a core reset that comes after the acknowledge cannot change
  // the answer while the APB side takes it. It is loaded again only for the
  // next access, which the APB side issues after it has taken this one.
  always_ff @(posedge clk) begin
    if (execute) begin
      if (write_q) begin
        chan_rdata <= '0;
        chan_error <= !write_ok;
      end else begin
        chan_rdata <= read_data;
        chan_error <= !read_ok;
      end
    end
  end

  // HANDSHAKE
  // A table write keeps the acknowledge high until it has drained in every
  // slice, which holds off the next core access, including ARM and WINDOW.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      chan_ack <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          state_q <= HOLD;
          chan_ack <= 1'b1;
        end
        HOLD: begin
          if (!request & !(is_tw_cmd & tw_busy)) begin
            state_q <= IDLE;
            chan_ack <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
