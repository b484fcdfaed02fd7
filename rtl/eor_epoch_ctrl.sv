// Epoch message controller and live window state.
module eor_epoch_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // FABRIC INTERFACE
  input  logic        epoch_in_valid,
  input  logic [63:0] epoch_in_data,
  output logic        epoch_in_ready,
  output logic        epoch_out_valid,
  output logic [63:0] epoch_out_data,
  input  logic        epoch_out_ready,

  // CORE REGISTERS
  input  logic [31:0] participants,
  input  logic [4:0]  chip_id,
  input  logic        arm_write,
  input  logic [7:0]  arm_epoch,
  input  logic [3:0]  arm_count,
  output logic        arm_accept,
  input  logic        window_write,
  input  logic [7:0]  window_high,
  input  logic [7:0]  window_width,
  output logic        window_accept,

  // WINDOW
  output logic        loaded,
  output logic [7:0]  high,
  output logic [7:0]  low,
  output logic [7:0]  width,

  // STATUS
  output logic        pending,
  output logic [7:0]  pending_epoch,      // P
  output logic [3:0]  pending_attempt,    // A
  output logic        ack_sent,
  output logic        armed,
  output logic [7:0]  ready_epoch,        // Q
  output logic        early,
  output logic [3:0]  early_attempt,      // EA
  output logic [3:0]  abort_count,
  output logic [31:0] ack_set,
  output logic [31:0] unexpected_count,
  output logic [63:0] unexpected_message,
  output logic [31:0] mismatch_count,
  output logic [31:0] mismatch_set
);

  localparam logic [3:0] TYPE_PREPARE = 4'd1;
  localparam logic [3:0] TYPE_ACK     = 4'd2;
  localparam logic [3:0] TYPE_COMMIT  = 4'd3;
  localparam logic [3:0] TYPE_ABORT   = 4'd4;

  logic        message_valid_q;
  logic [63:0] message_q;
  logic [3:0]  ack_attempt_q;             // AA
  logic [7:0]  next_epoch_q;              // high + 1
  logic [7:0]  second_epoch_q;            // high + 2

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_in_ready <= 1'b0;
      message_valid_q <= 1'b0;
    end else begin
      epoch_in_ready <= 1'b1;
      message_valid_q <= epoch_in_valid & epoch_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    message_q <= epoch_in_data;
  end

  // MESSAGE FIELDS
  logic [3:0]  message_type;
  logic [4:0]  message_source;
  logic [7:0]  message_epoch;
  logic [3:0]  message_attempt;
  logic [31:0] source_bit;

  assign message_type = message_q[63:60];
  assign message_source = message_q[59:55];
  assign message_epoch = message_q[54:47];
  assign message_attempt = message_q[46:43];
  assign source_bit = 32'd1 << message_source;

  // RULES
  logic known;
  logic is_next;
  logic is_after_next;
  logic [7:0] behind_next;
  logic trails_next;
  logic matches_pending;
  logic prepare_start;
  logic prepare_early;
  logic ack_while_pending;
  logic ack_while_idle;
  logic ack_ignored;
  logic commit;
  logic abort;
  logic abort_early;
  logic unexpected;

  assign known = message_valid_q & loaded & participants[message_source];
  assign is_next = message_epoch == next_epoch_q;
  assign is_after_next = message_epoch == second_epoch_q;
  assign behind_next = next_epoch_q - message_epoch;
  assign trails_next = (behind_next != 8'd0) & !behind_next[7];
  assign matches_pending = pending & (message_epoch == pending_epoch) & (message_attempt == pending_attempt);

  assign prepare_start = known & (message_type == TYPE_PREPARE) & !pending & is_next;
  assign prepare_early = known & (message_type == TYPE_PREPARE) & pending & is_after_next & !early;
  assign ack_while_pending = known & (message_type == TYPE_ACK) & is_next & pending & (message_attempt == pending_attempt);
  assign ack_while_idle = known & (message_type == TYPE_ACK) & is_next & !pending;
  assign commit = known & (message_type == TYPE_COMMIT) & matches_pending & ack_sent;
  assign abort = known & (message_type == TYPE_ABORT) & matches_pending;
  assign abort_early = known & (message_type == TYPE_ABORT) & pending & early & is_after_next & (message_attempt == early_attempt);

  // Late ACKs, ACKs of another attempt and ACKs that overtook a COMMIT come
  // from a correct fabric, so they change nothing and are not counted.
  assign ack_ignored = known & (message_type == TYPE_ACK)
                     & (trails_next | (is_next & pending & (message_attempt != pending_attempt)) | (is_after_next & pending));

  assign unexpected = message_valid_q & !(prepare_start | prepare_early | ack_while_pending | ack_while_idle | ack_ignored
                                          | commit | abort | abort_early);

  // ARM AND WINDOW WRITES
  // An ARM written in the same cycle as a COMMIT or ABORT is taken as the older
  // event, so the message can still disarm it and the ARM is checked against
  // the abort count from before the message.
  logic       armed_now;
  logic [7:0] ready_now;
  logic       disarm;
  logic       width_ok;

  assign arm_accept = arm_write & (arm_count == abort_count);
  assign armed_now = armed | arm_accept;
  assign ready_now = arm_accept ? arm_epoch : ready_epoch;
  assign disarm = (commit | abort | abort_early) & (ready_now == message_epoch);

  // A PREPARE taken in the same cycle makes the epoch pending first, so the
  // WINDOW write is refused rather than moving high under a pending epoch.
  assign width_ok = (window_width != 8'd0) & (window_width <= 8'd128);
  assign window_accept = window_write & width_ok & !pending & !prepare_start;

  // OWN ACK
  logic send_ack;

  assign send_ack = pending & armed & (ready_epoch == pending_epoch) & !ack_sent & !epoch_out_valid;

  // WINDOW STATE
  // high + 1 and high + 2 are kept in registers to keep the adders off the
  // message decode path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      high <= '0;
      next_epoch_q <= 8'd1;
      second_epoch_q <= 8'd2;
      low <= '0;
      width <= '0;
    end else if (window_accept) begin
      loaded <= 1'b1;
      high <= window_high;
      next_epoch_q <= window_high + 8'd1;
      second_epoch_q <= window_high + 8'd2;
      low <= window_high - window_width + 8'd1;
      width <= window_width;
    end else if (commit) begin
      high <= message_epoch;
      next_epoch_q <= message_epoch + 8'd1;
      second_epoch_q <= message_epoch + 8'd2;
      low <= message_epoch - width + 8'd1;
    end
  end

  // PENDING EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_epoch <= '0;
      pending_attempt <= '0;
    end else if (prepare_start) begin
      pending <= 1'b1;
      pending_epoch <= message_epoch;
      pending_attempt <= message_attempt;
    end else if (commit & early) begin
      pending <= 1'b1;
      pending_epoch <= message_epoch + 8'd1;
      pending_attempt <= early_attempt;
    end else if (commit | abort) begin
      pending <= 1'b0;
    end
  end

  // An ABORT in the cycle that sends our ACK lets the ACK go out and still
  // clears ack_sent, because the epoch is no longer pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_sent <= 1'b0;
    end else if (prepare_start | commit | abort) begin
      ack_sent <= 1'b0;
    end else if (send_ack) begin
      ack_sent <= 1'b1;
    end
  end

  // EARLY PREPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early <= 1'b0;
      early_attempt <= '0;
    end else if (prepare_early) begin
      early <= 1'b1;
      early_attempt <= message_attempt;
    end else if (commit | abort | abort_early) begin
      early <= 1'b0;
    end
  end

  // ABORT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_count <= '0;
    end else if (abort | abort_early) begin
      abort_count <= abort_count + 4'd1;
    end
  end

  // ACKNOWLEDGE SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_set <= '0;
      ack_attempt_q <= '0;
    end else if (commit | abort) begin
      ack_set <= '0;
    end else if (prepare_start) begin
      if (ack_attempt_q != message_attempt) begin
        ack_set <= '0;
      end
    end else if (ack_while_pending) begin
      ack_set <= ack_set | source_bit;
    end else if (ack_while_idle) begin
      ack_attempt_q <= message_attempt;
      if (ack_attempt_q == message_attempt) begin
        ack_set <= ack_set | source_bit;
      end else begin
        ack_set <= source_bit;
      end
    end
  end

  // READY EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ready_epoch <= '0;
    end else begin
      armed <= armed_now & !disarm;
      ready_epoch <= ready_now;
    end
  end

  // EPOCH OUT
  // The next ACK waits for an empty output register, so the ready input only
  // feeds the valid flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_out_valid <= 1'b0;
    end else if (epoch_out_valid) begin
      epoch_out_valid <= !epoch_out_ready;
    end else begin
      epoch_out_valid <= send_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_out_data <= '0;
    end else if (send_ack) begin
      epoch_out_data <= {TYPE_ACK, chip_id, pending_epoch, pending_attempt, 43'd0};
    end
  end

  // EVENT COUNTERS
  // The counters step a cycle after their event, which keeps the 32-bit
  // incrementers off the message decode path.
  logic [31:0] expected_set;
  logic        mismatch;
  logic        unexpected_q;
  logic        mismatch_q;

  assign expected_set = participants & ~(32'd1 << chip_id);
  assign mismatch = commit & (ack_set != expected_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_q <= 1'b0;
      mismatch_q <= 1'b0;
    end else begin
      unexpected_q <= unexpected;
      mismatch_q <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_message <= '0;
    end else if (unexpected) begin
      unexpected_message <= message_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_count <= '0;
    end else if (unexpected_q) begin
      unexpected_count <= unexpected_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_set <= '0;
    end else if (mismatch) begin
      mismatch_set <= ack_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_count <= '0;
    end else if (mismatch_q) begin
      mismatch_count <= mismatch_count + 32'd1;
    end
  end

endmodule
