`timescale 1ns/1ps

module eor_top_xsim_tb;

  // CLOCKS AND RESETS
  logic core_clk;
  logic apb_pclk;
  logic core_rst_n;
  logic apb_presetn;

  // DESIGN PORTS
  logic [3:0]   req_valid;
  logic [63:0]  req_data [4];
  wire  [3:0]   res_valid;
  wire  [287:0] res_data [4];
  logic         epoch_in_valid;
  logic [63:0]  epoch_in_data;
  wire          epoch_in_ready;
  wire          epoch_out_valid;
  wire  [63:0]  epoch_out_data;
  logic         epoch_out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;

  eor_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req0_valid      (req_valid[0]),
    .req0_data       (req_data[0]),
    .req1_valid      (req_valid[1]),
    .req1_data       (req_data[1]),
    .req2_valid      (req_valid[2]),
    .req2_data       (req_data[2]),
    .req3_valid      (req_valid[3]),
    .req3_data       (req_data[3]),
    .res0_valid      (res_valid[0]),
    .res0_data       (res_data[0]),
    .res1_valid      (res_valid[1]),
    .res1_data       (res_data[1]),
    .res2_valid      (res_valid[2]),
    .res2_data       (res_data[2]),
    .res3_valid      (res_valid[3]),
    .res3_data       (res_data[3]),
    .epoch_in_valid  (epoch_in_valid),
    .epoch_in_data   (epoch_in_data),
    .epoch_in_ready  (epoch_in_ready),
    .epoch_out_valid (epoch_out_valid),
    .epoch_out_data  (epoch_out_data),
    .epoch_out_ready (epoch_out_ready),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SETTINGS
  integer reset_cycles;            // core cycles with both resets asserted
  integer settle_cycles;           // cycles of each clock before the reset counts as acted
  integer run_cycles;              // core cycles after the core reset is released

  // CLOCKS
  // The APB clock is offset so that its edges drift across the core clock's.
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.471 core_clk = 1'b1;
      #0.472 core_clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #1.37;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  // CHECKS
  // Each control output is sampled at the falling edge of its clock once the reset has acted.
  integer core_edges;
  integer apb_edges;
  integer core_samples;
  integer apb_samples;
  integer unknowns;
  logic   judge_core;
  logic   judge_apb;

  task automatic report_unknown(input string name, input logic value);
    unknowns = unknowns + 1;
    if (unknowns <= 20) begin
      $display("XSIM UNKNOWN %0.3f ns %s = %b", $realtime, name, value);
    end
  endtask

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
  end

  always @(posedge apb_pclk) begin
    apb_edges = apb_edges + 1;
  end

  always @(negedge core_clk) begin
    if (judge_core) begin
      core_samples = core_samples + 1;
      for (int pipe = 0; pipe < 4; pipe++) begin
        if ($isunknown(res_valid[pipe])) report_unknown($sformatf("res%0d_valid", pipe), res_valid[pipe]);
      end
      if ($isunknown(epoch_in_ready)) report_unknown("epoch_in_ready", epoch_in_ready);
      if ($isunknown(epoch_out_valid)) report_unknown("epoch_out_valid", epoch_out_valid);
    end
  end

  always @(negedge apb_pclk) begin
    if (judge_apb) begin
      apb_samples = apb_samples + 1;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // STIMULUS
  // Valids and selects stay idle, every data input is X, and both resets are asserted from the
  // start. The core reset is released first and the APB reset about 12 ns later.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 40;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 6;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 400;
    core_edges = 0;
    apb_edges = 0;
    core_samples = 0;
    apb_samples = 0;
    unknowns = 0;
    judge_core = 1'b0;
    judge_apb = 1'b0;

    req_valid = 4'd0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      req_data[pipe] = 'x;
    end
    epoch_in_valid = 1'b0;
    epoch_in_data = 'x;
    epoch_out_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;

    fork
      begin
        wait (core_edges >= settle_cycles);
        judge_core = 1'b1;
      end
      begin
        wait (apb_edges >= settle_cycles);
        judge_apb = 1'b1;
      end
      begin
        wait (core_edges >= reset_cycles);
        #0.2;
        core_rst_n = 1'b1;
      end
      begin
        wait (core_edges >= reset_cycles + 12);
        wait (apb_edges >= settle_cycles + 4);
        #0.3;
        apb_presetn = 1'b1;
      end
    join

    wait (core_edges >= reset_cycles + run_cycles);
    #0.1;
    $display("XSIM RESULT core_samples=%0d apb_samples=%0d unknowns=%0d", core_samples, apb_samples, unknowns);
    $finish;
  end

endmodule
