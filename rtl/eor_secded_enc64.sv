// Extended Hamming encoder for the 64-bit adjacency codeword.
module eor_secded_enc64 (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [63:1] spread;
  logic [63:1] body;
  logic [5:0]  checks;

  // DATA POSITIONS
  always_comb begin
    spread = '0;
    for (int power = 1; power < 6; power++) begin
      for (int offset = 1; offset < 32; offset++) begin
        if (offset < (1 << power)) begin
          spread[(1 << power) + offset] = data[(1 << power) + offset - 2 - power];
        end
      end
    end
  end

  // CHECK BITS
  always_comb begin
    checks = '0;
    for (int position = 3; position < 64; position++) begin
      if (spread[position]) begin
        checks = checks ^ 6'(position);
      end
    end
  end

  // CODEWORD
  always_comb begin
    body = spread;
    for (int power = 0; power < 6; power++) begin
      body[1 << power] = checks[power];
    end
  end

  assign codeword = {body, ^body};

endmodule
