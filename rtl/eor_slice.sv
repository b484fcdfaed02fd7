// Resolver slice of one egress pipe, hardened and placed four times.
module eor_slice #(
  parameter int ADJ_WAYS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         res_valid,
  output logic [287:0] res_data,
  output logic [6:0]   evt_pulse,
  input  logic         win_valid,
  input  logic [7:0]   win_low,
  input  logic [7:0]   win_high,
  input  logic         tw_valid,
  input  logic [1:0]   tw_table,
  input  logic [2:0]   tw_way,
  input  logic [8:0]   tw_index,
  input  logic [127:0] tw_data,
  output logic [2:0]   tw_busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [1:0] FORWARD     = 2'd0;
  localparam logic [1:0] RECIRCULATE = 2'd1;
  localparam logic [1:0] MISS        = 2'd2;
  localparam logic [1:0] ERROR       = 2'd3;

  // Signal suffixes give the slice edge that loads the register (R + n).

  logic                   rst_n;

  logic                   valid_1;
  logic [19:0]            nhid_1;
  logic [7:0]             tag_1;
  logic [7:0]             ttl_1;
  logic [2:0]             tc_1;
  logic [15:0]            handle_1;
  logic [8:0]             set_1;
  logic                   window_valid;
  logic [7:0]             window_low;
  logic [7:0]             window_high;

  logic                   valid_2;
  logic                   valid_3;
  logic                   valid_4;
  logic                   valid_5;
  logic                   valid_6;
  logic                   valid_7;
  logic                   valid_8;
  logic                   valid_9;

  logic                   clk_3;
  logic                   clk_4;
  logic                   clk_7;
  logic                   clk_8;
  logic                   clk_9;
  logic                   clk_10;

  logic [19:0]            nhid_2;
  logic [19:0]            nhid_3;
  logic [19:0]            nhid_4;
  logic [7:0]             tag_2;
  logic [7:0]             tag_3;
  logic [7:0]             tag_4;
  logic [7:0]             ttl_2;
  logic [7:0]             ttl_3;
  logic [7:0]             ttl_4;
  logic [7:0]             ttl_5;
  logic [7:0]             ttl_6;
  logic [7:0]             ttl_7;
  logic [7:0]             ttl_8;
  logic [2:0]             tc_2;
  logic [2:0]             tc_3;
  logic [2:0]             tc_4;
  logic [2:0]             tc_5;
  logic [2:0]             tc_6;
  logic [2:0]             tc_7;
  logic [2:0]             tc_8;
  logic [15:0]            handle_2;
  logic [15:0]            handle_3;
  logic [15:0]            handle_4;
  logic [15:0]            handle_5;
  logic [15:0]            handle_6;
  logic [15:0]            handle_7;
  logic [15:0]            handle_8;

  logic                   adjacency_load;
  logic                   interface_load;
  logic                   encap_load;
  logic                   adjacency_busy;
  logic                   interface_busy;
  logic                   encap_busy;

  logic [ADJ_WAYS*64-1:0] read_words_3;
  logic                   read_taken_3;

  logic                   candidate_5;
  logic [1:0]             action_5;
  logic [7:0]             ifindex_5;
  logic [8:0]             encap_5;
  logic                   taken_5;
  logic                   corrected_5;
  logic [1:0]             action_6;
  logic [1:0]             action_7;
  logic [1:0]             action_8;
  logic [7:0]             ifindex_6;
  logic [7:0]             ifindex_7;
  logic [7:0]             ifindex_8;
  logic                   taken_6;
  logic                   taken_7;
  logic                   taken_8;
  logic                   corrected_6;
  logic                   corrected_7;
  logic                   corrected_8;

  logic                   candidate_8;
  logic                   entry_taken_8;
  logic                   entry_corrected_8;
  logic                   entry_uncorrectable_8;
  logic [47:0]            smac_8;
  logic [11:0]            vlan_id_8;
  logic                   vlan_en_8;
  logic [47:0]            dmac_8;
  logic [1:0]             label_count_8;
  logic [19:0]            label0_8;
  logic [19:0]            label1_8;
  logic [19:0]            label2_8;

  logic [287:0]           result_9;
  logic                   taken_9;
  logic                   corrected_9;
  logic [1:0]             action_9;

  // LOCAL RESET
  // The reset is registered once more here to take its fanout off the port, so the slice
  // leaves reset one edge after the top.
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // INTAKE
  eor_slice_intake u_intake (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .win_valid    (win_valid),
    .win_low      (win_low),
    .win_high     (win_high),
    .valid        (valid_1),
    .nhid         (nhid_1),
    .tag          (tag_1),
    .ttl          (ttl_1),
    .tc           (tc_1),
    .handle       (handle_1),
    .set          (set_1),
    .window_valid (window_valid),
    .window_low   (window_low),
    .window_high  (window_high)
  );

  // VALID PIPELINE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
    end
  end

  // CLOCK GATES
  eor_clock_gate u_gate_3 (
    .clk         (core_clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  eor_clock_gate u_gate_4 (
    .clk         (core_clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  eor_clock_gate u_gate_7 (
    .clk         (core_clk),
    .enable      (valid_6),
    .test_enable (scan_en),
    .gated_clk   (clk_7)
  );

  eor_clock_gate u_gate_8 (
    .clk         (core_clk),
    .enable      (valid_7),
    .test_enable (scan_en),
    .gated_clk   (clk_8)
  );

  eor_clock_gate u_gate_9 (
    .clk         (core_clk),
    .enable      (valid_8),
    .test_enable (scan_en),
    .gated_clk   (clk_9)
  );

  // The output register also opens during reset so that res_data clears.
  eor_clock_gate u_gate_10 (
    .clk         (core_clk),
    .enable      (valid_9 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_10)
  );

  // REQUEST SIDEBAND
  always_ff @(posedge core_clk) begin
    nhid_2 <= nhid_1;
    tag_2 <= tag_1;
    ttl_2 <= ttl_1;
    tc_2 <= tc_1;
    handle_2 <= handle_1;
  end

  always_ff @(posedge clk_3) begin
    nhid_3 <= nhid_2;
    tag_3 <= tag_2;
    ttl_3 <= ttl_2;
    tc_3 <= tc_2;
    handle_3 <= handle_2;
  end

  always_ff @(posedge clk_4) begin
    nhid_4 <= nhid_3;
    tag_4 <= tag_3;
    ttl_4 <= ttl_3;
    tc_4 <= tc_3;
    handle_4 <= handle_3;
  end

  always_ff @(posedge core_clk) begin
    ttl_5 <= ttl_4;
    tc_5 <= tc_4;
    handle_5 <= handle_4;
    ttl_6 <= ttl_5;
    tc_6 <= tc_5;
    handle_6 <= handle_5;
  end

  always_ff @(posedge clk_7) begin
    ttl_7 <= ttl_6;
    tc_7 <= tc_6;
    handle_7 <= handle_6;
  end

  always_ff @(posedge clk_8) begin
    ttl_8 <= ttl_7;
    tc_8 <= tc_7;
    handle_8 <= handle_7;
  end

  // TABLE WRITE DECODE
  // Buffers load straight from the ports, on the first slice edge that sees tw_valid.
  assign adjacency_load = tw_valid & (tw_table == 2'd0);
  assign interface_load = tw_valid & (tw_table == 2'd1);
  assign encap_load = tw_valid & (tw_table == 2'd2);
  assign tw_busy = {encap_busy, interface_busy, adjacency_busy};

  // ADJACENCY
  eor_adj_table #(
    .ADJ_WAYS (ADJ_WAYS)
  ) u_adj_table (
    .clk            (core_clk),
    .read_clk       (clk_3),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .lookup_valid   (valid_1),
    .lookup_set     (set_1),
    .write_load     (adjacency_load),
    .write_way      (tw_way),
    .write_set      (tw_index),
    .write_codeword (tw_data[63:0]),
    .write_busy     (adjacency_busy),
    .read_words     (read_words_3),
    .read_taken     (read_taken_3)
  );

  eor_adj_select #(
    .ADJ_WAYS (ADJ_WAYS)
  ) u_adj_select (
    .clk           (core_clk),
    .decode_clk    (clk_4),
    .read_words    (read_words_3),
    .read_taken    (read_taken_3),
    .nhid          (nhid_4),
    .tag           (tag_4),
    .window_valid  (window_valid),
    .window_low    (window_low),
    .window_high   (window_high),
    .hit_candidate (candidate_5),
    .hit_action    (action_5),
    .hit_ifindex   (ifindex_5),
    .hit_encap     (encap_5),
    .hit_taken     (taken_5),
    .hit_corrected (corrected_5)
  );

  // OUTCOME SIDEBAND
  always_ff @(posedge core_clk) begin
    action_6 <= action_5;
    action_7 <= action_6;
    action_8 <= action_7;
    taken_6 <= taken_5;
    taken_7 <= taken_6;
    taken_8 <= taken_7;
    corrected_6 <= corrected_5;
    corrected_7 <= corrected_6;
    corrected_8 <= corrected_7;
    ifindex_6 <= ifindex_5;
  end

  always_ff @(posedge clk_7) begin
    ifindex_7 <= ifindex_6;
  end

  always_ff @(posedge clk_8) begin
    ifindex_8 <= ifindex_7;
  end

  // ENTRY TABLES
  eor_entry_tables u_entry_tables (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .lookup_valid        (valid_5 & candidate_5),
    .lookup_ifindex      (ifindex_5),
    .lookup_encap        (encap_5),
    .interface_load      (interface_load),
    .encap_load          (encap_load),
    .write_index         (tw_index),
    .write_codeword      (tw_data),
    .interface_busy      (interface_busy),
    .encap_busy          (encap_busy),
    .entry_valid         (candidate_8),
    .entry_taken         (entry_taken_8),
    .entry_corrected     (entry_corrected_8),
    .entry_uncorrectable (entry_uncorrectable_8),
    .smac                (smac_8),
    .vlan_id             (vlan_id_8),
    .vlan_en             (vlan_en_8),
    .dmac                (dmac_8),
    .label_count         (label_count_8),
    .label0              (label0_8),
    .label1              (label1_8),
    .label2              (label2_8)
  );

  // BUILDER
  eor_builder u_builder (
    .clk                 (core_clk),
    .build_clk           (clk_9),
    .candidate           (candidate_8),
    .decided_action      (action_8),
    .adjacency_taken     (taken_8),
    .adjacency_corrected (corrected_8),
    .entry_taken         (entry_taken_8),
    .entry_corrected     (entry_corrected_8),
    .entry_uncorrectable (entry_uncorrectable_8),
    .ifindex             (ifindex_8),
    .ttl                 (ttl_8),
    .tc                  (tc_8),
    .handle              (handle_8),
    .smac                (smac_8),
    .vlan_id             (vlan_id_8),
    .vlan_en             (vlan_en_8),
    .dmac                (dmac_8),
    .label_count         (label_count_8),
    .label0              (label0_8),
    .label1              (label1_8),
    .label2              (label2_8),
    .result              (result_9),
    .result_taken        (taken_9),
    .result_corrected    (corrected_9)
  );

  // OUTPUT REGISTER
  assign action_9 = result_9[271:270];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      evt_pulse <= '0;
    end else begin
      res_valid <= valid_9;
      evt_pulse[0] <= valid_9;
      evt_pulse[1] <= valid_9 & (action_9 == FORWARD);
      evt_pulse[2] <= valid_9 & (action_9 == RECIRCULATE);
      evt_pulse[3] <= valid_9 & (action_9 == MISS);
      evt_pulse[4] <= valid_9 & (action_9 == ERROR);
      evt_pulse[5] <= valid_9 & taken_9;
      evt_pulse[6] <= valid_9 & corrected_9;
    end
  end

  always_ff @(posedge clk_10) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= result_9;
    end
  end

  // SCAN
  // Chains are stitched in the netlist, so the RTL ties the outputs low.
  assign scan_out = 4'd0;

endmodule
