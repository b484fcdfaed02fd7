// One-entry table write buffer with the forced take after 64 cycles.
module eor_write_buffer #(
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH    = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     load,
  input  logic [ADDRESS_WIDTH-1:0] load_address,
  input  logic [DATA_WIDTH-1:0]    load_data,
  input  logic                     conflict,       // lookup reads another address of the buffered macro
  output logic                     valid,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [DATA_WIDTH-1:0]    data,
  output logic                     due,
  output logic                     drain,
  output logic                     take
);

  logic [6:0] age;
  logic       load_clk;

  // DRAIN AND TAKE
  // A reset drains the buffer at its first edge, so a core reset never loses a
  // write. The lookup that needed the macro in that cycle is dropped by the
  // same reset.
  assign due = age[6] | ~rst_n;
  assign drain = valid & (~conflict | due);
  assign take = valid & conflict & due;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (drain) begin
      valid <= 1'b0;
    end
  end

  // Age is the number of edges since the load, so it reaches 64 on edge B + 64 and the
  // write drains on edge B + 65 at the latest.
  always_ff @(posedge clk) begin
    if (load) begin
      age <= '0;
    end else if (valid) begin
      age <= age + 7'd1;
    end
  end

  // ENTRY
  eor_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    address <= load_address;
    data <= load_data;
  end

endmodule
