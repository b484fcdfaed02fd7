// Adjacency decode, way select and the version and window checks.
module eor_adj_select #(
  parameter int ADJ_WAYS = 4
) (
  input  logic                   clk,
  input  logic                   decode_clk,      // R+4 register clock, gated by the R+3 valid
  input  logic [ADJ_WAYS*64-1:0] read_words,      // R+3
  input  logic                   read_taken,      // R+3
  input  logic [19:0]            nhid,            // R+4
  input  logic [7:0]             tag,             // R+4
  input  logic                   window_valid,
  input  logic [7:0]             window_low,
  input  logic [7:0]             window_high,
  output logic                   hit_candidate,   // R+5, reached rule 7
  output logic [1:0]             hit_action,      // R+5, for rules 1 to 6
  output logic [7:0]             hit_ifindex,
  output logic [8:0]             hit_encap,
  output logic                   hit_taken,
  output logic                   hit_corrected
);

  localparam logic [1:0] FORWARD     = 2'd0;
  localparam logic [1:0] RECIRCULATE = 2'd1;
  localparam logic [1:0] MISS        = 2'd2;
  localparam logic [1:0] ERROR       = 2'd3;

  logic [56:0]         decoded [ADJ_WAYS];
  logic [ADJ_WAYS-1:0] decoded_corrected;
  logic [ADJ_WAYS-1:0] decoded_uncorrectable;

  logic [ADJ_WAYS-1:0] entry_valid;
  logic [19:0]         entry_key [ADJ_WAYS];
  logic [7:0]          entry_version [ADJ_WAYS];
  logic [7:0]          entry_ifindex [ADJ_WAYS];
  logic [8:0]          entry_encap [ADJ_WAYS];
  logic                any_corrected;
  logic                any_uncorrectable;
  logic                taken;

  logic [ADJ_WAYS-1:0] match;
  logic [ADJ_WAYS-1:0] trails;
  logic [ADJ_WAYS-1:0] select;
  logic                found;
  logic                select_trails;
  logic [7:0]          select_ifindex;
  logic [8:0]          select_encap;
  logic [7:0]          tag_offset;
  logic [7:0]          window_span;
  logic                in_window;
  logic                candidate;
  logic [1:0]          action;

  // R+4 DECODE
  for (genvar way = 0; way < ADJ_WAYS; way++) begin : g_decode
    eor_secded_dec64 u_decoder (
      .codeword      (read_words[way*64 +: 64]),
      .data          (decoded[way]),
      .corrected     (decoded_corrected[way]),
      .uncorrectable (decoded_uncorrectable[way])
    );

    always_ff @(posedge decode_clk) begin
      entry_valid[way] <= decoded[way][0];
      entry_key[way] <= decoded[way][20:1];
      entry_version[way] <= decoded[way][28:21];
      entry_ifindex[way] <= decoded[way][36:29];
      entry_encap[way] <= decoded[way][45:37];
    end
  end

  always_ff @(posedge decode_clk) begin
    any_corrected <= |decoded_corrected;
    any_uncorrectable <= |decoded_uncorrectable;
  end

  always_ff @(posedge clk) begin
    taken <= read_taken;
  end

  // KEY MATCH AND VERSION
  for (genvar way = 0; way < ADJ_WAYS; way++) begin : g_compare
    logic [7:0] lead;

    assign match[way] = entry_valid[way] & (entry_key[way] == nhid);
    assign lead = tag - entry_version[way];
    assign trails[way] = (lead != 8'd0) & ~lead[7];
  end

  // LOWEST MATCHING WAY
  always_comb begin
    select = '0;
    found = 1'b0;
    for (int way = 0; way < ADJ_WAYS; way++) begin
      if (match[way] && !found) begin
        select[way] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    select_trails = |(select & trails);
    select_ifindex = '0;
    select_encap = '0;
    for (int way = 0; way < ADJ_WAYS; way++) begin
      select_ifindex = select_ifindex | ({8{select[way]}} & entry_ifindex[way]);
      select_encap = select_encap | ({9{select[way]}} & entry_encap[way]);
    end
  end

  // WINDOW
  assign tag_offset = tag - window_low;
  assign window_span = window_high - window_low;
  assign in_window = tag_offset <= window_span;

  // OUTCOME
  always_comb begin
    candidate = 1'b0;
    action = RECIRCULATE;
    if (!window_valid) begin
      action = RECIRCULATE;
    end else if (taken) begin
      action = RECIRCULATE;
    end else if (any_uncorrectable) begin
      action = ERROR;
    end else if (!in_window) begin
      action = RECIRCULATE;
    end else if (!found) begin
      action = MISS;
    end else if (select_trails) begin
      action = RECIRCULATE;
    end else begin
      candidate = 1'b1;
      action = FORWARD;
    end
  end

  // R+5 HIT REGISTER
  always_ff @(posedge clk) begin
    hit_candidate <= candidate;
    hit_action <= action;
    hit_ifindex <= select_ifindex;
    hit_encap <= select_encap;
    hit_taken <= taken;
    hit_corrected <= any_corrected & ~taken;
  end

endmodule
