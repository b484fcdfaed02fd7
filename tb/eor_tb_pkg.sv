package eor_tb_pkg;

  // RESULT WORD
  typedef struct packed {
    logic [15:0]  handle;
    logic [1:0]   action;
    logic [7:0]   ifindex;
    logic [5:0]   length;
    logic [255:0] rewrite;
  } result_t;

  localparam logic [1:0] FORWARD     = 2'd0;
  localparam logic [1:0] RECIRCULATE = 2'd1;
  localparam logic [1:0] MISS        = 2'd2;
  localparam logic [1:0] ERROR       = 2'd3;

  localparam int ADJ = 0;
  localparam int IFC = 1;
  localparam int ENC = 2;
  localparam int WIN = 3;

  localparam int CLEAN         = 0;
  localparam int CORRECTED     = 1;
  localparam int UNCORRECTABLE = 2;

  // EPOCH MESSAGE TYPES
  localparam logic [3:0] PREPARE = 4'd1;
  localparam logic [3:0] ACK     = 4'd2;
  localparam logic [3:0] COMMIT  = 4'd3;
  localparam logic [3:0] ABORT   = 4'd4;

  // REGISTER MAP
  localparam logic [11:0] A_ID               = 12'h000;
  localparam logic [11:0] A_STATUS           = 12'h004;
  localparam logic [11:0] A_STATUS_CLEAR     = 12'h008;
  localparam logic [11:0] A_TW_ADDR          = 12'h010;
  localparam logic [11:0] A_TW_DATA          = 12'h020;
  localparam logic [11:0] A_TW_MASK          = 12'h030;
  localparam logic [11:0] A_TW_CMD           = 12'h040;
  localparam logic [11:0] A_ARM              = 12'h044;
  localparam logic [11:0] A_WINDOW           = 12'h048;
  localparam logic [11:0] A_PARTICIPANTS     = 12'h050;
  localparam logic [11:0] A_CHIP_ID          = 12'h054;
  localparam logic [11:0] A_WINDOW_STATUS    = 12'h060;
  localparam logic [11:0] A_EPOCH_STATUS     = 12'h064;
  localparam logic [11:0] A_ACK_SET          = 12'h068;
  localparam logic [11:0] A_UNEXPECTED_COUNT = 12'h06C;
  localparam logic [11:0] A_UNEXPECTED_LO    = 12'h070;
  localparam logic [11:0] A_UNEXPECTED_HI    = 12'h074;
  localparam logic [11:0] A_MISMATCH_COUNT   = 12'h078;
  localparam logic [11:0] A_MISMATCH_SET     = 12'h07C;
  localparam logic [11:0] A_COUNT            = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h454F_5231;

  function automatic logic [11:0] count_addr(int slice, int k);
    return A_COUNT + 12'(32 * slice + 4 * k);
  endfunction

  // ACCESS CLASSES
  localparam int APB_LOCAL   = 0;  // answered in the APB domain
  localparam int APB_REFUSED = 1;  // PSLVERR without a transfer
  localparam int APB_CORE    = 2;  // crosses the core channel

  function automatic int access_class(logic [11:0] addr, bit write);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    if (a == A_ID || a == A_STATUS) return write ? APB_REFUSED : APB_LOCAL;
    if (a == A_STATUS_CLEAR) return write ? APB_LOCAL : APB_REFUSED;
    if (a == A_TW_ADDR || (a >= A_TW_DATA && a < A_TW_MASK + 12'h010)) return APB_LOCAL;
    if (a == A_TW_CMD || a == A_ARM || a == A_WINDOW) return write ? APB_CORE : APB_REFUSED;
    if (a == A_PARTICIPANTS || a == A_CHIP_ID) return APB_CORE;
    if ((a >= A_WINDOW_STATUS && a <= A_MISMATCH_SET) || (a >= A_COUNT && a < A_COUNT + 12'h080 && a[4:2] != 3'd7))
      return write ? APB_REFUSED : APB_CORE;
    return APB_REFUSED;
  endfunction

  // HASH
  function automatic logic [8:0] set_of(logic [19:0] nhid);
    return nhid[8:0] ^ nhid[17:9] ^ {7'b0, nhid[19:18]};
  endfunction

  // An ID in a given set, with its upper bits chosen by the caller
  function automatic logic [19:0] nhid_in_set(logic [8:0] set, logic [10:0] upper);
    logic [19:0] nhid;
    nhid[19:9] = upper;
    nhid[8:0] = set ^ nhid[17:9] ^ {7'b0, nhid[19:18]};
    return nhid;
  endfunction

  // SEC-DED
  function automatic bit is_check_position(int i);
    return (i & (i - 1)) == 0;
  endfunction

  function automatic logic [127:0] secded_encode(logic [119:0] data, int bits);
    logic [127:0] word;
    int k;
    word = '0;
    k = 0;
    for (int i = 3; i < bits; i++) begin
      if (!is_check_position(i)) begin
        word[i] = data[k];
        k++;
      end
    end
    for (int p = 1; p < bits; p = p * 2) begin
      logic parity;
      parity = 1'b0;
      for (int i = 1; i < bits; i++) begin
        if ((i & p) != 0 && i != p) parity ^= word[i];
      end
      word[p] = parity;
    end
    word[0] = ^word;
    return word;
  endfunction

  function automatic int secded_decode(logic [127:0] word, int bits, output logic [119:0] data);
    int syndrome;
    logic parity;
    logic [127:0] fixed;
    int status;
    int k;
    syndrome = 0;
    parity = 1'b0;
    for (int i = 0; i < bits; i++) begin
      if (word[i]) begin
        syndrome ^= i;
        parity ^= 1'b1;
      end
    end
    fixed = word;
    status = CLEAN;
    if (parity) begin
      fixed[syndrome] = ~fixed[syndrome];
      status = CORRECTED;
    end else if (syndrome != 0) begin
      status = UNCORRECTABLE;
    end
    data = '0;
    k = 0;
    for (int i = 3; i < bits; i++) begin
      if (!is_check_position(i)) begin
        data[k] = fixed[i];
        k++;
      end
    end
    return status;
  endfunction

  function automatic int group_bits(int group);
    return group == ADJ ? 64 : 128;
  endfunction

  // ENTRY LAYOUTS
  function automatic logic [119:0] adj_entry(bit valid, logic [19:0] key, logic [7:0] version,
                                             logic [7:0] ifindex, logic [8:0] encap);
    logic [119:0] data;
    data = '0;
    data[0] = valid;
    data[20:1] = key;
    data[28:21] = version;
    data[36:29] = ifindex;
    data[45:37] = encap;
    return data;
  endfunction

  function automatic logic [119:0] ifc_entry(logic [47:0] smac, logic [11:0] vlan_id, bit vlan_en);
    logic [119:0] data;
    data = '0;
    data[47:0] = smac;
    data[59:48] = vlan_id;
    data[60] = vlan_en;
    return data;
  endfunction

  function automatic logic [119:0] enc_entry(logic [47:0] dmac, logic [1:0] label_count,
                                             logic [19:0] label0, logic [19:0] label1, logic [19:0] label2);
    logic [119:0] data;
    data = '0;
    data[47:0] = dmac;
    data[49:48] = label_count;
    data[69:50] = label0;
    data[89:70] = label1;
    data[109:90] = label2;
    return data;
  endfunction

  // VERSION ARITHMETIC
  function automatic bit trails(logic [7:0] a, logic [7:0] b);
    logic [7:0] d;
    d = b - a;
    return d >= 8'd1 && d <= 8'd127;
  endfunction

  function automatic bit in_window(logic [7:0] tag, logic [7:0] high, logic [7:0] width);
    logic [7:0] low;
    logic [7:0] d;
    low = high - width + 8'd1;
    d = tag - low;
    return {1'b0, d} <= {1'b0, width} - 9'd1;
  endfunction

  // REWRITE STRING
  function automatic void build_rewrite(logic [119:0] ifc, logic [119:0] enc, logic [7:0] ttl, logic [2:0] tc,
                                        output logic [255:0] rewrite, output logic [5:0] length);
    logic [7:0] bytes [32];
    int n;
    logic [1:0] labels;
    logic [19:0] label;
    logic [31:0] lse;
    n = 0;
    for (int i = 0; i < 32; i++) bytes[i] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      bytes[n] = enc[47 - 8 * i -: 8];
      n++;
    end
    for (int i = 0; i < 6; i++) begin
      bytes[n] = ifc[47 - 8 * i -: 8];
      n++;
    end
    if (ifc[60]) begin
      bytes[n] = 8'h81;
      bytes[n + 1] = 8'h00;
      bytes[n + 2] = {tc, 1'b0, ifc[59:56]};
      bytes[n + 3] = ifc[55:48];
      n += 4;
    end
    labels = enc[49:48];
    if (labels != 2'd0) begin
      bytes[n] = 8'h88;
      bytes[n + 1] = 8'h47;
      n += 2;
      for (int j = 0; j < int'(labels); j++) begin
        label = j == 0 ? enc[69:50] : j == 1 ? enc[89:70] : enc[109:90];
        lse = {label, tc, j == int'(labels) - 1, ttl};
        for (int b = 0; b < 4; b++) begin
          bytes[n] = lse[31 - 8 * b -: 8];
          n++;
        end
      end
    end
    rewrite = '0;
    for (int i = 0; i < n; i++) rewrite[255 - 8 * i -: 8] = bytes[i];
    length = 6'(n);
  endfunction

  function automatic logic [63:0] epoch_msg(logic [3:0] kind, logic [4:0] source, logic [7:0] epoch, logic [3:0] attempt);
    return {kind, source, epoch, attempt, 43'd0};
  endfunction

  function automatic string action_name(logic [1:0] action);
    case (action)
      FORWARD: return "FORWARD";
      RECIRCULATE: return "RECIRCULATE";
      MISS: return "MISS";
      default: return "ERROR";
    endcase
  endfunction

endpackage
