`timescale 1ns/1ps

module eor_top_scan_tb;

  logic         core_clk;
  logic         apb_pclk;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;
  wire  [3:0]   res_valid;
  wire  [287:0] res_data [4];
  wire          epoch_in_ready;
  wire          epoch_out_valid;
  wire  [63:0]  epoch_out_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Functional inputs are held low. Shifting ignores D, and scan_en opens every clock gate.
  eor_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b0),
    .req0_valid      (1'b0),
    .req0_data       (64'd0),
    .req1_valid      (1'b0),
    .req1_data       (64'd0),
    .req2_valid      (1'b0),
    .req2_data       (64'd0),
    .req3_valid      (1'b0),
    .req3_data       (64'd0),
    .res0_valid      (res_valid[0]),
    .res0_data       (res_data[0]),
    .res1_valid      (res_valid[1]),
    .res1_data       (res_data[1]),
    .res2_valid      (res_valid[2]),
    .res2_data       (res_data[2]),
    .res3_valid      (res_valid[3]),
    .res3_data       (res_data[3]),
    .epoch_in_valid  (1'b0),
    .epoch_in_data   (64'd0),
    .epoch_in_ready  (epoch_in_ready),
    .epoch_out_valid (epoch_out_valid),
    .epoch_out_data  (epoch_out_data),
    .epoch_out_ready (1'b0),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT
  // Both clocks shift together at the shift period. Each line of the record holds the cycle, the
  // bits driven for the next edge and the bits seen after the edges so far, MSB first.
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
    apb_pclk = 1'b0;
    scan_in = $random(seed);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5;
      core_clk = 1'b1;
      apb_pclk = 1'b1;
      #5;
      core_clk = 1'b0;
      apb_pclk = 1'b0;
      $fdisplay(record, "%0d %b %b", cycle, scan_in, scan_out);
      scan_in = $random(seed);
    end
    $fclose(record);
    $finish;
  end

endmodule
