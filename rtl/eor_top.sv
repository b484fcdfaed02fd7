// Sabalan-EOR top level with the spine, the port registers and four slices.
module eor_top #(
  // The slices are hardened at their own default way count, which must equal this one.
  parameter int ADJ_WAYS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req0_valid,
  input  logic [63:0]  req0_data,
  input  logic         req1_valid,
  input  logic [63:0]  req1_data,
  input  logic         req2_valid,
  input  logic [63:0]  req2_data,
  input  logic         req3_valid,
  input  logic [63:0]  req3_data,

  output logic         res0_valid,
  output logic [287:0] res0_data,
  output logic         res1_valid,
  output logic [287:0] res1_data,
  output logic         res2_valid,
  output logic [287:0] res2_data,
  output logic         res3_valid,
  output logic [287:0] res3_data,

  input  logic         epoch_in_valid,
  input  logic [63:0]  epoch_in_data,
  output logic         epoch_in_ready,
  output logic         epoch_out_valid,
  output logic [63:0]  epoch_out_data,
  input  logic         epoch_out_ready,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic slice_rst_n_q;
  logic apb_rst_sync_n;

  eor_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  eor_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .rst_out_n (apb_rst_sync_n)
  );

  // The slice registers its reset once more, so its logic runs from the
  // fifth edge after release.
  always_ff @(posedge core_clk) begin
    slice_rst_n_q <= core_rst_sync_n;
  end

  // Low from the assertion of a reset until the slices leave it
  logic slices_run;

  assign slices_run = core_rst_sync_n & slice_rst_n_q;

  // REQUEST REGISTERS
  // Valid is held clear until the slices leave reset, so the first request
  // is captured at the fourth edge after release.
  logic [3:0]        req_valid_q;
  logic [3:0][63:0]  req_data_q;

  always_ff @(posedge core_clk) begin
    if (!slices_run) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= {req3_valid, req2_valid, req1_valid, req0_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    req_data_q <= {req3_data, req2_data, req1_data, req0_data};
  end

  // SCAN HEAD REGISTERS
  // Each slice chain is entered from a top register rather than straight
  // from its south-edge port. Without it the long port wire ended on the
  // slice's first scan flop, behind the hold buffers inside the slice, and
  // missed setup in flat timing.
  logic [15:0]       scan_head_q;

  always_ff @(posedge core_clk) begin
    scan_head_q <= scan_in[15:0];
  end

  // SLICES
  logic [3:0]        slice_res_valid;
  logic [3:0][287:0] slice_res_data;
  logic [3:0][6:0]   slice_evt_pulse;
  logic [3:0][2:0]   slice_tw_busy;

  logic              win_valid_q;
  logic [7:0]        win_low_q;
  logic [7:0]        win_high_q;

  logic              tw_valid;
  logic [1:0]        tw_table;
  logic [2:0]        tw_way;
  logic [8:0]        tw_index;
  logic [127:0]      tw_data;

  eor_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n_q),
    .req_valid  (req_valid_q[0]),
    .req_data   (req_data_q[0]),
    .res_valid  (slice_res_valid[0]),
    .res_data   (slice_res_data[0]),
    .evt_pulse  (slice_evt_pulse[0]),
    .win_valid  (win_valid_q),
    .win_low    (win_low_q),
    .win_high   (win_high_q),
    .tw_valid   (tw_valid),
    .tw_table   (tw_table),
    .tw_way     (tw_way),
    .tw_index   (tw_index),
    .tw_data    (tw_data),
    .tw_busy    (slice_tw_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[3:0]),
    .scan_out   (scan_out[3:0])
  );

  eor_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n_q),
    .req_valid  (req_valid_q[1]),
    .req_data   (req_data_q[1]),
    .res_valid  (slice_res_valid[1]),
    .res_data   (slice_res_data[1]),
    .evt_pulse  (slice_evt_pulse[1]),
    .win_valid  (win_valid_q),
    .win_low    (win_low_q),
    .win_high   (win_high_q),
    .tw_valid   (tw_valid),
    .tw_table   (tw_table),
    .tw_way     (tw_way),
    .tw_index   (tw_index),
    .tw_data    (tw_data),
    .tw_busy    (slice_tw_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[7:4]),
    .scan_out   (scan_out[7:4])
  );

  eor_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n_q),
    .req_valid  (req_valid_q[2]),
    .req_data   (req_data_q[2]),
    .res_valid  (slice_res_valid[2]),
    .res_data   (slice_res_data[2]),
    .evt_pulse  (slice_evt_pulse[2]),
    .win_valid  (win_valid_q),
    .win_low    (win_low_q),
    .win_high   (win_high_q),
    .tw_valid   (tw_valid),
    .tw_table   (tw_table),
    .tw_way     (tw_way),
    .tw_index   (tw_index),
    .tw_data    (tw_data),
    .tw_busy    (slice_tw_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[11:8]),
    .scan_out   (scan_out[11:8])
  );

  eor_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n_q),
    .req_valid  (req_valid_q[3]),
    .req_data   (req_data_q[3]),
    .res_valid  (slice_res_valid[3]),
    .res_data   (slice_res_data[3]),
    .evt_pulse  (slice_evt_pulse[3]),
    .win_valid  (win_valid_q),
    .win_low    (win_low_q),
    .win_high   (win_high_q),
    .tw_valid   (tw_valid),
    .tw_table   (tw_table),
    .tw_way     (tw_way),
    .tw_index   (tw_index),
    .tw_data    (tw_data),
    .tw_busy    (slice_tw_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The APB chain is stitched in the netlist.
  assign scan_out[16] = 1'b0;

  // RESULT REGISTERS
  // The data register is also cleared while the slices are held in reset,
  // because a pipe's result reads zero after a core reset. The clear comes
  // from its own register, placed in the north strip, because the reset
  // synchronizer cannot reach 1,152 flops across the strip in one cycle. It
  // also drives the gate enable, so the asynchronous assertion of the reset
  // never reaches a clock gate.
  logic              result_run_q;
  logic [3:0]        res_valid_q;
  logic [3:0][287:0] res_data_q;

  always_ff @(posedge core_clk) begin
    result_run_q <= slices_run;
  end

  // Valid is held clear until the slices leave reset. A reset pulse that no
  // edge samples low holds the synchronizer low for two edges only, while the
  // slices keep running for two more, so core_rst_sync_n alone would let a
  // result of a dropped request through.
  always_ff @(posedge core_clk) begin
    if (!slices_run) begin
      res_valid_q <= '0;
    end else begin
      res_valid_q <= slice_res_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_result
    logic result_clk;

    eor_clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      (slice_res_valid[p] | !result_run_q),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!result_run_q) begin
        res_data_q[p] <= '0;
      end else begin
        res_data_q[p] <= slice_res_data[p];
      end
    end
  end

  assign res0_valid = res_valid_q[0];
  assign res1_valid = res_valid_q[1];
  assign res2_valid = res_valid_q[2];
  assign res3_valid = res_valid_q[3];
  assign res0_data = res_data_q[0];
  assign res1_data = res_data_q[1];
  assign res2_data = res_data_q[2];
  assign res3_data = res_data_q[3];

  // CORE CHANNEL AND REGISTERS
  logic         chan_req;
  logic [9:0]   chan_addr;
  logic         chan_write;
  logic [31:0]  chan_wdata;
  logic         chan_ack;
  logic [31:0]  chan_rdata;
  logic         chan_error;
  logic         core_ready;

  logic [1:0]   stage_table;
  logic [2:0]   stage_way;
  logic [8:0]   stage_index;
  logic [127:0] stage_data;
  logic [127:0] stage_mask;

  eor_apb_if #(
    .ADJ_WAYS (ADJ_WAYS)
  ) u_apb_if (
    .pclk        (apb_pclk),
    .rst_n       (apb_rst_sync_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .chan_req    (chan_req),
    .chan_addr   (chan_addr),
    .chan_write  (chan_write),
    .chan_wdata  (chan_wdata),
    .chan_ack    (chan_ack),
    .chan_rdata  (chan_rdata),
    .chan_error  (chan_error),
    .core_ready  (core_ready),
    .stage_table (stage_table),
    .stage_way   (stage_way),
    .stage_index (stage_index),
    .stage_data  (stage_data),
    .stage_mask  (stage_mask)
  );

  logic                  tw_capture;
  logic                  tw_start;
  logic                  tw_busy;

  logic [31:0]           participants;
  logic [4:0]            chip_id;
  logic                  arm_write;
  logic [7:0]            arm_epoch;
  logic [3:0]            arm_count;
  logic                  arm_accept;
  logic                  window_write;
  logic [7:0]            window_high;
  logic [7:0]            window_width;
  logic                  window_accept;

  logic                  loaded;
  logic [7:0]            high;
  logic [7:0]            low;
  logic [7:0]            width;
  logic                  pending;
  logic [7:0]            pending_epoch;
  logic [3:0]            pending_attempt;
  logic                  ack_sent;
  logic                  armed;
  logic [7:0]            ready_epoch;
  logic                  early;
  logic [3:0]            early_attempt;
  logic [3:0]            abort_count;
  logic [31:0]           ack_set;
  logic [31:0]           unexpected_count;
  logic [63:0]           unexpected_message;
  logic [31:0]           mismatch_count;
  logic [31:0]           mismatch_set;

  logic [27:0][31:0]     count;

  eor_core_regs u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .chan_req           (chan_req),
    .chan_addr          (chan_addr),
    .chan_write         (chan_write),
    .chan_wdata         (chan_wdata),
    .chan_ack           (chan_ack),
    .chan_rdata         (chan_rdata),
    .chan_error         (chan_error),
    .core_ready         (core_ready),
    .tw_capture         (tw_capture),
    .tw_start           (tw_start),
    .tw_busy            (tw_busy),
    .participants       (participants),
    .chip_id            (chip_id),
    .arm_write          (arm_write),
    .arm_epoch          (arm_epoch),
    .arm_count          (arm_count),
    .arm_accept         (arm_accept),
    .window_write       (window_write),
    .window_high        (window_high),
    .window_width       (window_width),
    .window_accept      (window_accept),
    .loaded             (loaded),
    .high               (high),
    .low                (low),
    .width              (width),
    .pending            (pending),
    .pending_epoch      (pending_epoch),
    .pending_attempt    (pending_attempt),
    .ack_sent           (ack_sent),
    .armed              (armed),
    .ready_epoch        (ready_epoch),
    .early              (early),
    .early_attempt      (early_attempt),
    .abort_count        (abort_count),
    .ack_set            (ack_set),
    .unexpected_count   (unexpected_count),
    .unexpected_message (unexpected_message),
    .mismatch_count     (mismatch_count),
    .mismatch_set       (mismatch_set),
    .count              (count)
  );

  // TABLE WRITER
  // Its busy register samples the slices' tw_busy, so it leaves reset with them.
  eor_table_writer u_table_writer (
    .clk         (core_clk),
    .rst_n       (slices_run),
    .scan_en     (scan_en),
    .capture     (tw_capture),
    .start       (tw_start),
    .stage_table (stage_table),
    .stage_way   (stage_way),
    .stage_index (stage_index),
    .stage_data  (stage_data[119:0]),
    .stage_mask  (stage_mask),
    .busy        (tw_busy),
    .tw_valid    (tw_valid),
    .tw_table    (tw_table),
    .tw_way      (tw_way),
    .tw_index    (tw_index),
    .tw_data     (tw_data),
    .slice_busy  (slice_tw_busy)
  );

  // EPOCH CONTROLLER
  eor_epoch_ctrl u_epoch_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .epoch_in_valid     (epoch_in_valid),
    .epoch_in_data      (epoch_in_data),
    .epoch_in_ready     (epoch_in_ready),
    .epoch_out_valid    (epoch_out_valid),
    .epoch_out_data     (epoch_out_data),
    .epoch_out_ready    (epoch_out_ready),
    .participants       (participants),
    .chip_id            (chip_id),
    .arm_write          (arm_write),
    .arm_epoch          (arm_epoch),
    .arm_count          (arm_count),
    .arm_accept         (arm_accept),
    .window_write       (window_write),
    .window_high        (window_high),
    .window_width       (window_width),
    .window_accept      (window_accept),
    .loaded             (loaded),
    .high               (high),
    .low                (low),
    .width              (width),
    .pending            (pending),
    .pending_epoch      (pending_epoch),
    .pending_attempt    (pending_attempt),
    .ack_sent           (ack_sent),
    .armed              (armed),
    .ready_epoch        (ready_epoch),
    .early              (early),
    .early_attempt      (early_attempt),
    .abort_count        (abort_count),
    .ack_set            (ack_set),
    .unexpected_count   (unexpected_count),
    .unexpected_message (unexpected_message),
    .mismatch_count     (mismatch_count),
    .mismatch_set       (mismatch_set)
  );

  // WINDOW BROADCAST
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      win_valid_q <= 1'b0;
      win_low_q <= '0;
      win_high_q <= '0;
    end else begin
      win_valid_q <= loaded;
      win_low_q <= low;
      win_high_q <= high;
    end
  end

  // SLICE COUNTERS
  // Held in reset with the result valid, so that no event of a dropped request
  // is counted.
  for (genvar s = 0; s < 4; s++) begin : gen_counters
    eor_slice_counters u_counters (
      .clk       (core_clk),
      .rst_n     (slices_run),
      .evt_pulse (slice_evt_pulse[s]),
      .count     (count[7 * s +: 7])
    );
  end

endmodule
