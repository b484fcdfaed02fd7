// Event counters of one slice.
module eor_slice_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6:0]       evt_pulse,
  output logic [6:0][31:0] count
);

  logic [6:0] evt_q;

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_q <= '0;
    end else begin
      evt_q <= evt_pulse;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        if (evt_q[k]) begin
          count[k] <= count[k] + 32'd1;
        end
      end
    end
  end

endmodule
