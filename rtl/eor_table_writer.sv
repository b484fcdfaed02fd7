// Table-write engine that encodes a staged entry and broadcasts it to the slices.
module eor_table_writer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // COMMAND
  input  logic            capture,        // core channel accepts an access
  input  logic            start,          // the accepted access is TW_CMD
  input  logic [1:0]      stage_table,
  input  logic [2:0]      stage_way,
  input  logic [8:0]      stage_index,
  input  logic [119:0]    stage_data,
  input  logic [127:0]    stage_mask,
  output logic            busy,

  // BROADCAST BUS
  output logic            tw_valid,
  output logic [1:0]      tw_table,
  output logic [2:0]      tw_way,
  output logic [8:0]      tw_index,
  output logic [127:0]    tw_data,
  input  logic [3:0][2:0] slice_busy
);

  localparam logic [1:0] TABLE_ADJACENCY = 2'd0;

  // Slices raise tw_busy a cycle or two after tw_valid, so the drain check
  // waits this many cycles after the broadcast before it looks.
  localparam int SETTLE_CYCLES = 4;

  // COMMAND REGISTER
  // Loaded from the APB staging registers on every accepted access, so the
  // enable depends on core-domain signals only.
  logic         command_clk;
  logic [1:0]   command_table_q;
  logic [2:0]   command_way_q;
  logic [8:0]   command_index_q;
  logic [119:0] command_data_q;
  logic [127:0] command_mask_q;

  eor_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_table_q <= stage_table;
    command_way_q <= stage_way;
    command_index_q <= stage_index;
    command_data_q <= stage_data;
    command_mask_q <= stage_mask;
  end

  // CHECK BITS AND MASK
  logic [63:0]  adjacency_codeword;
  logic [127:0] table_codeword;
  logic [127:0] masked_codeword;

  eor_secded_enc64 u_encode64 (
    .data     (command_data_q[56:0]),
    .codeword (adjacency_codeword)
  );

  eor_secded_enc128 u_encode128 (
    .data     (command_data_q),
    .codeword (table_codeword)
  );

  always_comb begin
    if (command_table_q == TABLE_ADJACENCY) begin
      masked_codeword = {64'd0, adjacency_codeword ^ command_mask_q[63:0]};
    end else begin
      masked_codeword = table_codeword ^ command_mask_q;
    end
  end

  // BROADCAST REGISTER
  logic broadcast_clk;

  eor_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  // No reset. The assertion of the core reset is asynchronous, so the channel's
  // acknowledge can miss it at the edge where this register would see it. A write
  // that is acknowledged is then still sent, and the slices load it before their
  // own reset begins.
  always_ff @(posedge clk) begin
    tw_valid <= start;
  end

  always_ff @(posedge broadcast_clk) begin
    tw_table <= command_table_q;
    tw_way <= command_way_q;
    tw_index <= command_index_q;
    tw_data <= masked_codeword;
  end

  // SLICE BUSY
  logic [3:0][2:0] slice_busy_q;
  logic [2:0]      any_busy;
  logic            group_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy_q <= '0;
    end else begin
      slice_busy_q <= slice_busy;
    end
  end

  always_comb begin
    any_busy = '0;
    for (int s = 0; s < 4; s++) begin
      any_busy = any_busy | slice_busy_q[s];
    end
  end

  assign group_busy = any_busy[tw_table];

  // DRAIN TRACKING
  logic [2:0] settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      settle_q <= '0;
    end else if (start) begin
      busy <= 1'b1;
      settle_q <= 3'(SETTLE_CYCLES);
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end else if (!group_busy) begin
      busy <= 1'b0;
    end
  end

endmodule
