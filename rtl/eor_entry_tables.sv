// Interface and encapsulation macros with their write buffers, read and decode registers.
module eor_entry_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         lookup_valid,        // R+5 forward candidate
  input  logic [7:0]   lookup_ifindex,
  input  logic [8:0]   lookup_encap,
  input  logic         interface_load,
  input  logic         encap_load,
  input  logic [8:0]   write_index,
  input  logic [127:0] write_codeword,
  output logic         interface_busy,
  output logic         encap_busy,
  output logic         entry_valid,         // R+8 forward candidate
  output logic         entry_taken,
  output logic         entry_corrected,
  output logic         entry_uncorrectable,
  output logic [47:0]  smac,
  output logic [11:0]  vlan_id,
  output logic         vlan_en,
  output logic [47:0]  dmac,
  output logic [1:0]   label_count,
  output logic [19:0]  label0,
  output logic [19:0]  label1,
  output logic [19:0]  label2
);

  logic [7:0]   interface_address;
  logic [127:0] interface_codeword;
  logic         interface_due;
  logic         interface_drain;
  logic         interface_take;
  logic         interface_same;
  logic         interface_steer;
  logic         interface_write;
  logic         interface_enable;
  logic [7:0]   interface_macro_address;
  logic [127:0] interface_macro_word;

  logic [8:0]   encap_address;
  logic [127:0] encap_codeword;
  logic         encap_due;
  logic         encap_drain;
  logic         encap_take;
  logic         encap_same_bank;
  logic         encap_same;
  logic [127:0] encap_macro_words [2];

  logic         interface_bypass_next;
  logic         encap_bypass_next;
  logic         interface_bypass_clk;
  logic         encap_bypass_clk;
  logic         read_valid;
  logic         read_taken;
  logic         read_bank;
  logic         interface_bypass;
  logic         encap_bypass;
  logic [127:0] interface_bypass_codeword;
  logic [127:0] encap_bypass_codeword;

  logic         word_clk;
  logic         word_valid;
  logic         word_taken;
  logic [127:0] interface_word;
  logic [127:0] encap_word;

  logic         decode_clk;
  logic [119:0] interface_data;
  logic [119:0] encap_data;
  logic         interface_corrected;
  logic         interface_uncorrectable;
  logic         encap_corrected;
  logic         encap_uncorrectable;

  // INTERFACE WRITE BUFFER
  assign interface_same = lookup_valid & (lookup_ifindex == interface_address);

  eor_write_buffer #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (128)
  ) u_interface_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .load         (interface_load),
    .load_address (write_index[7:0]),
    .load_data    (write_codeword),
    .conflict     (lookup_valid & ~interface_same),
    .valid        (interface_busy),
    .address      (interface_address),
    .data         (interface_codeword),
    .due          (interface_due),
    .drain        (interface_drain),
    .take         (interface_take)
  );

  // INTERFACE MACRO
  // Only the write waits for the index compare, as in the adjacency table.
  assign interface_steer = interface_busy & (~lookup_valid | interface_due);
  assign interface_write = interface_drain;
  assign interface_enable = interface_busy | lookup_valid;
  assign interface_macro_address = interface_steer ? interface_address : lookup_ifindex;

  eor_sram_256x128 u_interface_sram (
    .clk        (clk),
    .enable     (interface_enable),
    .write      (interface_write),
    .address    (interface_macro_address),
    .write_data (interface_codeword),
    .read_data  (interface_macro_word)
  );

  // ENCAP WRITE BUFFER
  assign encap_same_bank = lookup_valid & (lookup_encap[8] == encap_address[8]);
  assign encap_same = encap_same_bank & (lookup_encap[7:0] == encap_address[7:0]);

  eor_write_buffer #(
    .ADDRESS_WIDTH (9),
    .DATA_WIDTH    (128)
  ) u_encap_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .load         (encap_load),
    .load_address (write_index),
    .load_data    (write_codeword),
    .conflict     (encap_same_bank & ~encap_same),
    .valid        (encap_busy),
    .address      (encap_address),
    .data         (encap_codeword),
    .due          (encap_due),
    .drain        (encap_drain),
    .take         (encap_take)
  );

  // ENCAP MACROS
  for (genvar bank = 0; bank < 2; bank++) begin : g_encap
    logic       buffered;
    logic       read;
    logic       steer;
    logic       write;
    logic       enable;
    logic [7:0] address;

    assign buffered = encap_busy & (encap_address[8] == 1'(bank));
    assign read = lookup_valid & (lookup_encap[8] == 1'(bank));
    assign steer = buffered & (~read | encap_due);
    assign write = encap_drain & buffered;
    assign enable = buffered | read;
    assign address = steer ? encap_address[7:0] : lookup_encap[7:0];

    eor_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (encap_codeword),
      .read_data  (encap_macro_words[bank])
    );
  end

  // R+6 BYPASS CAPTURE
  assign interface_bypass_next = interface_same & interface_busy;
  assign encap_bypass_next = encap_same & encap_busy;

  eor_clock_gate u_interface_bypass_gate (
    .clk         (clk),
    .enable      (interface_bypass_next),
    .test_enable (test_enable),
    .gated_clk   (interface_bypass_clk)
  );

  eor_clock_gate u_encap_bypass_gate (
    .clk         (clk),
    .enable      (encap_bypass_next),
    .test_enable (test_enable),
    .gated_clk   (encap_bypass_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_taken <= interface_take | encap_take;
    read_bank <= lookup_encap[8];
    interface_bypass <= interface_bypass_next;
    encap_bypass <= encap_bypass_next;
  end

  always_ff @(posedge interface_bypass_clk) begin
    interface_bypass_codeword <= interface_codeword;
  end

  always_ff @(posedge encap_bypass_clk) begin
    encap_bypass_codeword <= encap_codeword;
  end

  // R+7 READ REGISTER
  eor_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_taken <= read_taken;
  end

  always_ff @(posedge word_clk) begin
    if (interface_bypass) begin
      interface_word <= interface_bypass_codeword;
    end else begin
      interface_word <= interface_macro_word;
    end
  end

  always_ff @(posedge word_clk) begin
    if (encap_bypass) begin
      encap_word <= encap_bypass_codeword;
    end else if (read_bank) begin
      encap_word <= encap_macro_words[1];
    end else begin
      encap_word <= encap_macro_words[0];
    end
  end

  // R+8 DECODE
  eor_secded_dec128 u_interface_decoder (
    .codeword      (interface_word),
    .data          (interface_data),
    .corrected     (interface_corrected),
    .uncorrectable (interface_uncorrectable)
  );

  eor_secded_dec128 u_encap_decoder (
    .codeword      (encap_word),
    .data          (encap_data),
    .corrected     (encap_corrected),
    .uncorrectable (encap_uncorrectable)
  );

  eor_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_taken <= word_taken;
  end

  always_ff @(posedge decode_clk) begin
    entry_corrected <= interface_corrected | encap_corrected;
    entry_uncorrectable <= interface_uncorrectable | encap_uncorrectable;
    smac <= interface_data[47:0];
    vlan_id <= interface_data[59:48];
    vlan_en <= interface_data[60];
    dmac <= encap_data[47:0];
    label_count <= encap_data[49:48];
    label0 <= encap_data[69:50];
    label1 <= encap_data[89:70];
    label2 <= encap_data[109:90];
  end

endmodule
