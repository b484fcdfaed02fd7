`timescale 1ns/1ps

module eor_slice_scan_tb;

  logic         core_clk;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;
  wire          res_valid;
  wire  [287:0] res_data;
  wire  [6:0]   evt_pulse;
  wire  [2:0]   tw_busy;

  // Functional inputs are held low. Shifting ignores D, and scan_en opens every clock gate.
  eor_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b0),
    .req_valid  (1'b0),
    .req_data   (64'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .evt_pulse  (evt_pulse),
    .win_valid  (1'b0),
    .win_low    (8'd0),
    .win_high   (8'd0),
    .tw_valid   (1'b0),
    .tw_table   (2'd0),
    .tw_way     (3'd0),
    .tw_index   (9'd0),
    .tw_data    (128'd0),
    .tw_busy    (tw_busy),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // The shift period is 10 ns. Each line of the record holds the cycle, the bits driven for the
  // next edge and the bits seen after the edges so far, MSB first.
  integer cycles;
  integer seed;
  integer record;
  integer cycle;
  string  record_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("record=%s", record_name)) record_name = "scan_record.txt";
    record = $fopen(record_name, "w");
    core_clk = 1'b0;
    scan_in = $random(seed);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5;
      core_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      $fdisplay(record, "%0d %b %b", cycle, scan_in, scan_out);
      scan_in = $random(seed);
    end
    $fclose(record);
    $finish;
  end

endmodule
