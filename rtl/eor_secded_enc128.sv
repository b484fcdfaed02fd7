// Extended Hamming encoder for the 128-bit interface and encapsulation codeword.
module eor_secded_enc128 (
  input  logic [119:0] data,
  output logic [127:0] codeword
);

  logic [127:1] spread;
  logic [127:1] body;
  logic [6:0]   checks;

  // DATA POSITIONS
  always_comb begin
    spread = '0;
    for (int power = 1; power < 7; power++) begin
      for (int offset = 1; offset < 64; offset++) begin
        if (offset < (1 << power)) begin
          spread[(1 << power) + offset] = data[(1 << power) + offset - 2 - power];
        end
      end
    end
  end

  // CHECK BITS
  always_comb begin
    checks = '0;
    for (int position = 3; position < 128; position++) begin
      if (spread[position]) begin
        checks = checks ^ 7'(position);
      end
    end
  end

  // CODEWORD
  always_comb begin
    body = spread;
    for (int power = 0; power < 7; power++) begin
      body[1 << power] = checks[power];
    end
  end

  assign codeword = {body, ^body};

endmodule
