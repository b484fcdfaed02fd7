// Slice input registers and the next-hop hash.
module eor_slice_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  input  logic        win_valid,
  input  logic [7:0]  win_low,
  input  logic [7:0]  win_high,
  output logic        valid,          // R+1
  output logic [19:0] nhid,
  output logic [7:0]  tag,
  output logic [7:0]  ttl,
  output logic [2:0]  tc,
  output logic [15:0] handle,
  output logic [8:0]  set,
  output logic        window_valid,
  output logic [7:0]  window_low,
  output logic [7:0]  window_high
);

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    nhid <= req_data[19:0];
    tag <= req_data[27:20];
    ttl <= req_data[35:28];
    tc <= req_data[38:36];
    handle <= req_data[54:39];
  end

  // HASH
  assign set = nhid[8:0] ^ nhid[17:9] ^ {7'd0, nhid[19:18]};

  // WINDOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_low <= win_low;
    window_high <= win_high;
  end

endmodule
