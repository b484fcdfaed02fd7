// Rewrite string builder and final action of a lookup.
module eor_builder (
  input  logic         clk,
  input  logic         build_clk,             // R+9 register clock, gated by the R+8 valid
  input  logic         candidate,             // R+8, reached rule 7
  input  logic [1:0]   decided_action,        // R+8, for rules 1 to 6
  input  logic         adjacency_taken,
  input  logic         adjacency_corrected,
  input  logic         entry_taken,
  input  logic         entry_corrected,
  input  logic         entry_uncorrectable,
  input  logic [7:0]   ifindex,
  input  logic [7:0]   ttl,
  input  logic [2:0]   tc,
  input  logic [15:0]  handle,
  input  logic [47:0]  smac,
  input  logic [11:0]  vlan_id,
  input  logic         vlan_en,
  input  logic [47:0]  dmac,
  input  logic [1:0]   label_count,
  input  logic [19:0]  label0,
  input  logic [19:0]  label1,
  input  logic [19:0]  label2,
  output logic [287:0] result,                // R+9
  output logic         result_taken,          // R+9
  output logic         result_corrected       // R+9
);

  localparam logic [1:0] FORWARD     = 2'd0;
  localparam logic [1:0] RECIRCULATE = 2'd1;
  localparam logic [1:0] ERROR       = 2'd3;

  logic [1:0]   action;
  logic         forward;
  logic [31:0]  vlan_tag;
  logic [31:0]  stack_entry [3];
  logic [111:0] mpls;
  logic [159:0] tail;
  logic [255:0] rewrite;
  logic [5:0]   length;
  logic [5:0]   mpls_length;

  // FINAL ACTION
  always_comb begin
    if (!candidate) begin
      action = decided_action;
    end else if (entry_taken) begin
      action = RECIRCULATE;
    end else if (entry_uncorrectable) begin
      action = ERROR;
    end else begin
      action = FORWARD;
    end
  end

  assign forward = action == FORWARD;

  // LABEL STACK
  assign stack_entry[0] = {label0, tc, label_count == 2'd1, ttl};
  assign stack_entry[1] = {label1, tc, label_count == 2'd2, ttl};
  assign stack_entry[2] = {label2, tc, label_count == 2'd3, ttl};

  always_comb begin
    case (label_count)
      2'd1: mpls = {16'h8847, stack_entry[0], 64'd0};
      2'd2: mpls = {16'h8847, stack_entry[0], stack_entry[1], 32'd0};
      2'd3: mpls = {16'h8847, stack_entry[0], stack_entry[1], stack_entry[2]};
      default: mpls = '0;
    endcase
  end

  always_comb begin
    case (label_count)
      2'd1: mpls_length = 6'd6;
      2'd2: mpls_length = 6'd10;
      2'd3: mpls_length = 6'd14;
      default: mpls_length = 6'd0;
    endcase
  end

  // REWRITE STRING
  assign vlan_tag = {16'h8100, tc, 1'b0, vlan_id};
  assign tail = vlan_en ? {vlan_tag, mpls, 16'd0} : {mpls, 48'd0};
  assign rewrite = {dmac, smac, tail};
  assign length = 6'd12 + (vlan_en ? 6'd4 : 6'd0) + mpls_length;

  // R+9 BUILDER REGISTER
  always_ff @(posedge build_clk) begin
    result[287:272] <= handle;
    result[271:270] <= action;
    result[269:262] <= forward ? ifindex : 8'd0;
    result[261:256] <= forward ? length : 6'd0;
    result[255:0] <= forward ? rewrite : 256'd0;
  end

  always_ff @(posedge clk) begin
    result_taken <= adjacency_taken | (entry_taken & candidate);
    result_corrected <= adjacency_corrected | (entry_corrected & candidate & ~entry_taken);
  end

endmodule
