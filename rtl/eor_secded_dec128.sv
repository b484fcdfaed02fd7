// Extended Hamming decoder for the 128-bit interface and encapsulation codeword.
module eor_secded_dec128 (
  input  logic [127:0] codeword,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [6:0]   syndrome;
  logic         parity;
  logic [127:0] repaired;

  // SYNDROME
  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 128; position++) begin
      if (codeword[position]) begin
        syndrome = syndrome ^ 7'(position);
      end
    end
  end

  assign parity = ^codeword;
  assign corrected = parity;
  assign uncorrectable = ~parity & (syndrome != 7'd0);

  // CORRECTION
  always_comb begin
    repaired = codeword;
    for (int position = 3; position < 128; position++) begin
      if (parity && syndrome == 7'(position)) begin
        repaired[position] = ~codeword[position];
      end
    end
  end

  // DATA POSITIONS
  always_comb begin
    data = '0;
    for (int power = 1; power < 7; power++) begin
      for (int offset = 1; offset < 64; offset++) begin
        if (offset < (1 << power)) begin
          data[(1 << power) + offset - 2 - power] = repaired[(1 << power) + offset];
        end
      end
    end
  end

endmodule
