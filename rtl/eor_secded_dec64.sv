// Extended Hamming decoder for the 64-bit adjacency codeword.
module eor_secded_dec64 (
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  syndrome;
  logic        parity;
  logic [63:0] repaired;

  // SYNDROME
  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 64; position++) begin
      if (codeword[position]) begin
        syndrome = syndrome ^ 6'(position);
      end
    end
  end

  assign parity = ^codeword;
  assign corrected = parity;
  assign uncorrectable = ~parity & (syndrome != 6'd0);

  // CORRECTION
  always_comb begin
    repaired = codeword;
    for (int position = 3; position < 64; position++) begin
      if (parity && syndrome == 6'(position)) begin
        repaired[position] = ~codeword[position];
      end
    end
  end

  // DATA POSITIONS
  always_comb begin
    data = '0;
    for (int power = 1; power < 6; power++) begin
      for (int offset = 1; offset < 32; offset++) begin
        if (offset < (1 << power)) begin
          data[(1 << power) + offset - 2 - power] = repaired[(1 << power) + offset];
        end
      end
    end
  end

endmodule
