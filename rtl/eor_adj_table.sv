// Adjacency macros of the slice with their write buffer and read register.
module eor_adj_table #(
  parameter int ADJ_WAYS = 4
) (
  input  logic                   clk,
  input  logic                   read_clk,        // R+3 register clock, gated by the R+2 valid
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   lookup_valid,
  input  logic [8:0]             lookup_set,
  input  logic                   write_load,
  input  logic [2:0]             write_way,
  input  logic [8:0]             write_set,
  input  logic [63:0]            write_codeword,
  output logic                   write_busy,
  output logic [ADJ_WAYS*64-1:0] read_words,      // R+3
  output logic                   read_taken       // R+3
);

  logic [11:0] buffer_address;
  logic [2:0]  buffer_way;
  logic [8:0]  buffer_set;
  logic [63:0] buffer_codeword;
  logic        buffer_due;
  logic        buffer_drain;
  logic        buffer_take;
  logic        same_bank;
  logic        same_set;
  logic        bypass_next;
  logic        bypass_clk;

  logic [63:0] macro_words [ADJ_WAYS][2];
  logic [63:0] words [ADJ_WAYS];

  logic        read_bank;
  logic        bypass;
  logic [2:0]  bypass_way;
  logic [63:0] bypass_codeword;
  logic        taken;

  // WRITE BUFFER
  assign buffer_way = buffer_address[11:9];
  assign buffer_set = buffer_address[8:0];

  // Every way of the looked-up bank is read, so any other address in that bank conflicts
  // with the buffered macro, whatever its way.
  assign same_bank = lookup_valid & (lookup_set[8] == buffer_set[8]);
  assign same_set = same_bank & (lookup_set[7:0] == buffer_set[7:0]);

  eor_write_buffer #(
    .ADDRESS_WIDTH (12),
    .DATA_WIDTH    (64)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .load         (write_load),
    .load_address ({write_way, write_set}),
    .load_data    (write_codeword),
    .conflict     (same_bank & ~same_set),
    .valid        (write_busy),
    .address      (buffer_address),
    .data         (buffer_codeword),
    .due          (buffer_due),
    .drain        (buffer_drain),
    .take         (buffer_take)
  );

  // MACROS
  for (genvar way = 0; way < ADJ_WAYS; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic       buffered;
      logic       read;
      logic       steer;
      logic       write;
      logic       enable;
      logic [7:0] address;

      // Only the write waits for the set compare. The enable and the address do without it,
      // because a read of the buffered address drains with the lookup's own address.
      assign buffered = write_busy & (buffer_way == 3'(way)) & (buffer_set[8] == 1'(bank));
      assign read = lookup_valid & (lookup_set[8] == 1'(bank));
      assign steer = buffered & (~read | buffer_due);
      assign write = buffer_drain & buffered;
      assign enable = buffered | read;
      assign address = steer ? buffer_set[7:0] : lookup_set[7:0];

      eor_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (buffer_codeword),
        .read_data  (macro_words[way][bank])
      );
    end
  end

  // R+2 BYPASS CAPTURE
  assign bypass_next = same_set & write_busy;

  eor_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_next),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge clk) begin
    read_bank <= lookup_set[8];
    bypass <= bypass_next;
    taken <= buffer_take;
  end

  always_ff @(posedge bypass_clk) begin
    bypass_way <= buffer_way;
    bypass_codeword <= buffer_codeword;
  end

  // R+3 READ REGISTER
  for (genvar way = 0; way < ADJ_WAYS; way++) begin : g_read
    always_ff @(posedge read_clk) begin
      if (bypass && bypass_way == 3'(way)) begin
        words[way] <= bypass_codeword;
      end else if (read_bank) begin
        words[way] <= macro_words[way][1];
      end else begin
        words[way] <= macro_words[way][0];
      end
    end

    assign read_words[way*64 +: 64] = words[way];
  end

  always_ff @(posedge clk) begin
    read_taken <= taken;
  end

endmodule
