`timescale 1ns/1ps

module eor_top_tb;
  import eor_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;
  real half_high;
  real half_low;
  logic core_clk;
  logic apb_pclk;
  logic core_rst_n;
  logic apb_presetn;

  // DESIGN PORTS
  logic [3:0] req_valid;
  logic [63:0] req_data [4];
  wire [3:0] res_valid;
  wire [287:0] res_data [4];
  logic epoch_in_valid;
  logic [63:0] epoch_in_data;
  wire epoch_in_ready;
  wire epoch_out_valid;
  wire [63:0] epoch_out_data;
  logic epoch_out_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  eor_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req0_valid      (req_valid[0]),
    .req0_data       (req_data[0]),
    .req1_valid      (req_valid[1]),
    .req1_data       (req_data[1]),
    .req2_valid      (req_valid[2]),
    .req2_data       (req_data[2]),
    .req3_valid      (req_valid[3]),
    .req3_data       (req_data[3]),
    .res0_valid      (res_valid[0]),
    .res0_data       (res_data[0]),
    .res1_valid      (res_valid[1]),
    .res1_data       (res_data[1]),
    .res2_valid      (res_valid[2]),
    .res2_data       (res_data[2]),
    .res3_valid      (res_valid[3]),
    .res3_data       (res_data[3]),
    .epoch_in_valid  (epoch_in_valid),
    .epoch_in_data   (epoch_in_data),
    .epoch_in_ready  (epoch_in_ready),
    .epoch_out_valid (epoch_out_valid),
    .epoch_out_data  (epoch_out_data),
    .epoch_out_ready (epoch_out_ready),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE
  int unsigned cyc;
  bit participants_known;
  int last_change_id;
  int last_window_change;
  string test_name;
  int unsigned failures;
  int unsigned notes_printed;
  bit finished = 1;
  real watchdog_ns;

  function automatic void fail(string text);
    failures++;
    if (failures <= 60) $display("ERROR %0.3f ns cycle %0d run %s: %s", $realtime, cyc, test_name, text);
    if (failures == 61) $display("ERROR further failures are counted, not printed");
  endfunction

  function automatic void bench_bug(string text);
    fail({"bench self-check: ", text});
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, cyc, text);
  endfunction

  // CORE CLOCK EDGES
  realtime edge_time [1024];

  always @(posedge core_clk) begin
    cyc = cyc + 1;
    edge_time[cyc % 1024] = $realtime;
  end

  // CORE RESET STATE
  bit in_core_reset;
  int unsigned reset_first_edge;   // first edge at which the reset is seen
  int unsigned accept_edge;        // first edge at which a request is accepted
  bit judge_core;
  int core_reset_request;          // 1 assert, 2 release, at the next falling edge
  realtime core_reset_time;
  int unsigned reset_count;
  int unsigned cycle_done;         // last edge whose falling-edge work is done
  bit assert_pending;
  int unsigned release_at;
  int unsigned release_accept;

  localparam int unsigned NEVER = 32'hFFFF_FFFF;
  localparam realtime FAR = 1.0e15;

  // TABLE COPIES
  int adj_ways;
  logic [63:0] adj_base [512][8];
  bit adj_known [512][8];
  bit adj_unsure [512][8];
  logic [127:0] ifc_base [256];
  bit ifc_known [256];
  bit ifc_unsure [256];
  logic [127:0] enc_base [512];
  bit enc_known [512];
  bit enc_unsure [512];
  logic [127:0] win_base;          // 0 loaded, 15:8 high, 23:16 width

  // Table writes, window loads and commits that a request may not see yet
  typedef struct {
    int id;
    int group;
    int index;
    int way;
    logic [127:0] value;
    realtime s;
    realtime e;
    bit exact;
    int unsigned eff_edge;
    bit optional;
    bit seen_new;
    bit seen_old;
    int unsigned new_from;
    int unsigned old_until;
    bit [3:0] taken;
  } change_t;

  change_t changes [$];
  int next_change_id;

  function automatic int change_index(int id);
    foreach (changes[i]) if (changes[i].id == id) return i;
    return -1;
  endfunction

  function automatic int add_change(int group, int index, int way, logic [127:0] value);
    change_t c;
    c.id = next_change_id;
    c.group = group;
    c.index = index;
    c.way = way;
    c.value = value;
    c.s = FAR;
    c.e = FAR;
    c.exact = 0;
    c.eff_edge = 0;
    c.optional = 0;
    c.seen_new = 0;
    c.seen_old = 0;
    c.new_from = 0;
    c.old_until = 0;
    c.taken = '0;
    changes.push_back(c);
    next_change_id++;
    return c.id;
  endfunction

  function automatic void add_exact_window(logic [127:0] value, int unsigned eff_edge);
    int id;
    int k;
    id = add_change(WIN, 0, 0, value);
    k = change_index(id);
    changes[k].exact = 1;
    changes[k].eff_edge = eff_edge;
    changes[k].s = 0.0;
    changes[k].e = 0.0;
  endfunction

  function automatic void drop_change(int id, string what);
    int k;
    k = change_index(id);
    if (k < 0) return;
    if (changes[k].seen_new)
      fail($sformatf("%s ended without effect, yet requests from edge %0d saw it", what, changes[k].new_from));
    changes.delete(k);
  endfunction

  function automatic void apply_to_base(change_t c, bit unsure);
    case (c.group)
      ADJ: begin
        adj_base[c.index][c.way] = c.value[63:0];
        adj_known[c.index][c.way] = 1;
        adj_unsure[c.index][c.way] = unsure;
      end
      IFC: begin
        ifc_base[c.index] = c.value;
        ifc_known[c.index] = 1;
        ifc_unsure[c.index] = unsure;
      end
      ENC: begin
        enc_base[c.index] = c.value;
        enc_known[c.index] = 1;
        enc_unsure[c.index] = unsure;
      end
      default: win_base = c.value;
    endcase
  endfunction

  function automatic void prune_changes();
    while (changes.size() > 0) begin
      change_t c;
      bit done;
      c = changes[0];
      if (c.exact) done = c.eff_edge + 40 < cyc;
      else done = !c.optional && c.e < FAR && c.e + 120.0 * period_ns < $realtime;
      if (!done) break;
      apply_to_base(c, 0);
      void'(changes.pop_front());
    end
  endfunction

  // 0 for the old value, 1 for the new one, 2 for either
  function automatic int relation(change_t c, int unsigned edge_r, realtime t);
    if (c.exact) return edge_r + 4 >= c.eff_edge ? 1 : 0;
    if (c.group == WIN) begin
      if (t + 4.0 * period_ns < c.s) return 0;
      if (!c.optional && t + 4.0 * period_ns >= c.e) return 1;
      return 2;
    end
    if (t < c.s) return 0;
    if (!c.optional && t > c.e) return 1;
    return 2;
  endfunction

  // LOOKUP MODEL
  int amb_ids [$];
  bit va_unknown;
  bit va_unsure;

  function automatic int amb_position(int id);
    foreach (amb_ids[i]) if (amb_ids[i] == id) return i;
    return -1;
  endfunction

  function automatic void collect_ambiguous(int unsigned edge_r, realtime t);
    amb_ids.delete();
    foreach (changes[i]) begin
      if (relation(changes[i], edge_r, t) == 2) amb_ids.push_back(changes[i].id);
    end
    if (amb_ids.size() > 4) begin
      bench_bug($sformatf("%0d changes open at once", amb_ids.size()));
      while (amb_ids.size() > 4) void'(amb_ids.pop_back());
    end
  endfunction

  function automatic logic [127:0] value_at(int group, int index, int way, int unsigned edge_r, realtime t, int combo);
    logic [127:0] v;
    bit unknown;
    bit unsure;
    case (group)
      ADJ: begin
        v = {64'b0, adj_base[index][way]};
        unknown = !adj_known[index][way];
        unsure = adj_unsure[index][way];
      end
      IFC: begin
        v = ifc_base[index];
        unknown = !ifc_known[index];
        unsure = ifc_unsure[index];
      end
      ENC: begin
        v = enc_base[index];
        unknown = !enc_known[index];
        unsure = enc_unsure[index];
      end
      default: begin
        v = win_base;
        unknown = 0;
        unsure = 0;
      end
    endcase
    foreach (changes[i]) begin
      int rel;
      if (changes[i].group != group || changes[i].index != index) continue;
      if (group == ADJ && changes[i].way != way) continue;
      rel = relation(changes[i], edge_r, t);
      if (rel == 0) break;
      if (rel == 2) begin
        int pos;
        pos = amb_position(changes[i].id);
        if (pos < 0 || ((combo >> pos) & 1) == 0) break;
      end
      v = changes[i].value;
      unknown = 0;
      unsure = 0;
      if (rel == 2) break;
    end
    if (unknown) va_unknown = 1;
    if (unsure) va_unsure = 1;
    return v;
  endfunction

  typedef struct {
    result_t res;
    int rule;
    bit reached;
    logic [8:0] set;
    logic [7:0] ifidx;
    logic [8:0] encptr;
    int corr_min;
    int corr_max;
    int adj_min;                   // corrected count from the adjacency words alone
    int adj_max;
    bit unknown;
    bit unsure;
  } cand_t;

  function automatic cand_t evaluate(logic [63:0] word, int unsigned edge_r, realtime t, int combo);
    cand_t c;
    logic [19:0] nhid;
    logic [7:0] tag;
    logic [127:0] window;
    logic [119:0] data [8];
    int status [8];
    bit any_single;
    bit any_double;
    int hit;
    logic [119:0] ifc_data;
    logic [119:0] enc_data;
    int ifc_status;
    int enc_status;
    logic [255:0] rewrite;
    logic [5:0] length;

    nhid = word[19:0];
    tag = word[27:20];
    c.res = '0;
    c.res.handle = word[54:39];
    c.reached = 0;
    c.set = set_of(nhid);
    c.ifidx = 0;
    c.encptr = 0;
    va_unknown = 0;
    va_unsure = 0;

    window = value_at(WIN, 0, 0, edge_r, t, combo);

    // adjacency words are read for every lookup
    any_single = 0;
    any_double = 0;
    for (int w = 0; w < adj_ways; w++) begin
      logic [127:0] cw;
      cw = value_at(ADJ, int'(c.set), w, edge_r, t, combo);
      status[w] = secded_decode(cw, 64, data[w]);
      if (status[w] == CORRECTED) any_single = 1;
      if (status[w] == UNCORRECTABLE) any_double = 1;
    end
    c.unknown = va_unknown;
    c.adj_min = va_unsure ? 0 : int'(any_single);
    c.adj_max = va_unsure ? 1 : int'(any_single);
    c.corr_min = c.adj_min;
    c.corr_max = c.adj_max;

    if (!window[0]) begin
      c.rule = 1;
      c.res.action = RECIRCULATE;
      return c;
    end
    c.unsure = va_unsure;
    if (any_double) begin
      c.rule = 3;
      c.res.action = ERROR;
      return c;
    end
    if (!in_window(tag, window[15:8], window[23:16])) begin
      c.rule = 4;
      c.res.action = RECIRCULATE;
      return c;
    end
    hit = -1;
    for (int w = 0; w < adj_ways; w++) begin
      if (hit < 0 && data[w][0] && data[w][20:1] == nhid) hit = w;
    end
    if (hit < 0) begin
      c.rule = 5;
      c.res.action = MISS;
      return c;
    end
    if (trails(data[hit][28:21], tag)) begin
      c.rule = 6;
      c.res.action = RECIRCULATE;
      return c;
    end

    c.reached = 1;
    c.ifidx = data[hit][36:29];
    c.encptr = data[hit][45:37];
    ifc_status = secded_decode(value_at(IFC, int'(c.ifidx), 0, edge_r, t, combo), 128, ifc_data);
    enc_status = secded_decode(value_at(ENC, int'(c.encptr), 0, edge_r, t, combo), 128, enc_data);
    c.unknown = va_unknown;
    c.unsure = va_unsure;
    if (va_unsure) begin
      c.corr_min = 0;
      c.corr_max = 1;
    end else if (ifc_status == CORRECTED || enc_status == CORRECTED) begin
      c.corr_min = 1;
      c.corr_max = 1;
    end
    if (ifc_status == UNCORRECTABLE || enc_status == UNCORRECTABLE) begin
      c.rule = 8;
      c.res.action = ERROR;
      return c;
    end
    build_rewrite(ifc_data, enc_data, word[35:28], word[38:36], rewrite, length);
    c.rule = 9;
    c.res.action = FORWARD;
    c.res.rewrite = rewrite;
    c.res.length = length;
    c.res.ifindex = c.ifidx;
    return c;
  endfunction

  // REQUESTS IN FLIGHT AND HISTORY
  typedef struct {
    int unsigned at;
    realtime t;
    logic [63:0] word;
  } inflight_t;

  inflight_t inflight [4][$];

  typedef struct {
    int unsigned at;
    bit valid;
    bit reached;
    logic [8:0] set;
    logic [7:0] ifidx;
    logic [8:0] encptr;
  } hist_t;

  hist_t hist [4][256];

  // SCOREBOARD TOTALS SINCE THE LAST CORE RESET
  int unsigned accepted [4];
  int unsigned seen_action [4][4];
  int unsigned takes_definite [4];
  int unsigned takes_possible [4];
  int unsigned corr_min_sum [4];
  int unsigned corr_max_sum [4];
  // whole run
  int unsigned results_checked;
  int unsigned results_ambiguous;
  int unsigned results_by_rule [10];
  int unsigned takes_total;
  int unsigned max_latency;
  int unsigned unsure_skipped;       // results not judged: they read an entry whose write a core reset cut
  int unsigned unsure_watched;       // the same, for a watched request whose pipes must agree
  logic [287:0] last_res [4];
  bit last_res_known [4];

  bit rate_on;
  int unsigned rate_count;
  int unsigned rate_first;
  int unsigned rate_last;
  int unsigned last_take_edge [4];

  // one request word sent to all four pipes at one edge
  bit watch_on;
  logic [63:0] watch_word;
  bit watch_seen [4];
  int unsigned watch_at [4];
  logic [287:0] watch_res [4];

  // optional per-result probe used by the window latency measurement
  bit probe_on;
  logic [7:0] probe_tag;
  int unsigned probe_first_forward [4];
  int unsigned probe_last_recirculate [4];

  function automatic bit needs_macro(hist_t h, int group, int index);
    case (group)
      ADJ: return h.valid && h.set[8] == index[8] && h.set != index[8:0];
      IFC: return h.valid && h.reached && h.ifidx != index[7:0];
      default: return h.valid && h.reached && h.encptr[8] == index[8] && h.encptr != index[8:0];
    endcase
  endfunction

  function automatic bit lookup_needs(cand_t c, int group, int index);
    hist_t h;
    h.at = 0;
    h.valid = 1;
    h.reached = c.reached;
    h.set = c.set;
    h.ifidx = c.ifidx;
    h.encptr = c.encptr;
    return needs_macro(h, group, index);
  endfunction

  // A write not drained 64 cycles after its load takes one cycle of its macro. The lookup in that
  // cycle may return RECIRCULATE only if the write could not have drained in the cycles before it.
  function automatic int find_take(int p, inflight_t r, cand_t cands [16], int ncombo);
    foreach (changes[i]) begin
      change_t w;
      bit wanted;
      bit blocked;
      w = changes[i];
      if (w.group == WIN || w.taken[p] || r.at < 60) continue;
      if (r.t < w.s + 60.0 * period_ns) continue;
      if (w.e < FAR && r.t > w.e + 72.0 * period_ns) continue;
      wanted = 0;
      for (int c = 0; c < ncombo; c++) if (lookup_needs(cands[c], w.group, w.index)) wanted = 1;
      if (!wanted) continue;
      blocked = 1;
      for (int unsigned k = r.at - 60; k < r.at; k++) begin
        if (hist[p][k % 256].at != k || !needs_macro(hist[p][k % 256], w.group, w.index)) blocked = 0;
      end
      if (blocked) return i;
    end
    return -1;
  endfunction

  function automatic void record_seen(int id, int unsigned edge_r, bit is_new);
    int k;
    k = change_index(id);
    if (k < 0) return;
    if (is_new) begin
      if (changes[k].seen_old && changes[k].old_until >= edge_r)
        fail($sformatf("a request at edge %0d saw the new %s, one at edge %0d the old one (access %0.3f to %0.3f ns)",
                       edge_r, change_name(changes[k]), changes[k].old_until, changes[k].s, changes[k].e));
      if (!changes[k].seen_new || edge_r < changes[k].new_from) changes[k].new_from = edge_r;
      changes[k].seen_new = 1;
    end else begin
      if (changes[k].seen_new && changes[k].new_from <= edge_r)
        fail($sformatf("a request at edge %0d saw the old %s, one at edge %0d the new one (access %0.3f to %0.3f ns)",
                       edge_r, change_name(changes[k]), changes[k].new_from, changes[k].s, changes[k].e));
      if (!changes[k].seen_old || edge_r > changes[k].old_until) changes[k].old_until = edge_r;
      changes[k].seen_old = 1;
    end
  endfunction

  function automatic string change_name(change_t c);
    case (c.group)
      ADJ: return $sformatf("adjacency entry %0d way %0d", c.index, c.way);
      IFC: return $sformatf("interface entry %0d", c.index);
      ENC: return $sformatf("encap entry %0d", c.index);
      default: return $sformatf("window high %0d width %0d", c.value[15:8], c.value[23:16]);
    endcase
  endfunction

  function automatic string describe(result_t r);
    return $sformatf("%s handle %h ifindex %0d length %0d rewrite %h", action_name(r.action), r.handle,
                     r.ifindex, r.length, r.rewrite);
  endfunction

  function automatic void process_result(int p, int unsigned n, logic [287:0] data);
    inflight_t r;
    cand_t cands [16];
    int ncombo;
    int matched;
    int chosen;
    int take;
    result_t seen;
    bit plain_recirculate;
    int cmin;
    int cmax;
    bit any_unsure;
    hist_t h;

    seen = result_t'(data);
    if (inflight[p].size() == 0) begin
      fail($sformatf("pipe %0d: result with no request in flight: %s", p, describe(seen)));
      return;
    end
    r = inflight[p].pop_front();
    if (rate_on) begin
      rate_count++;
      if (rate_first == NEVER) rate_first = n;
      rate_last = n;
    end
    if (n - r.at > max_latency) max_latency = n - r.at;
    if (n - r.at != 11)
      fail($sformatf("pipe %0d: request captured at edge %0d gave its result after edge %0d, not %0d", p, r.at, n, r.at + 11));

    collect_ambiguous(r.at, r.t);
    ncombo = 1 << amb_ids.size();
    matched = 0;
    chosen = -1;
    any_unsure = 0;
    for (int c = 0; c < ncombo; c++) begin
      cands[c] = evaluate(r.word, r.at, r.t, c);
      if (cands[c].unsure) any_unsure = 1;
      if (cands[c].res == seen) begin
        matched |= 1 << c;
        if (chosen < 0) chosen = c;
      end
    end
    plain_recirculate = seen.action == RECIRCULATE && seen.rewrite == '0 && seen.length == 0 &&
                        seen.ifindex == 0 && seen.handle == r.word[54:39];
    take = plain_recirculate ? find_take(p, r, cands, ncombo) : -1;

    results_checked++;
    if (ncombo > 1) results_ambiguous++;
    cmin = 1;
    cmax = 0;
    if (matched != 0) begin
      for (int c = 0; c < ncombo; c++) begin
        if (((matched >> c) & 1) != 0) begin
          if (cands[c].corr_min < cmin) cmin = cands[c].corr_min;
          if (cands[c].corr_max > cmax) cmax = cands[c].corr_max;
        end
      end
      // a RECIRCULATE that may be a taken read says nothing about which copy was seen
      if (take < 0) foreach (amb_ids[i]) begin
        bit any_old;
        bit any_new;
        any_old = 0;
        any_new = 0;
        for (int c = 0; c < ncombo; c++) begin
          if (((matched >> c) & 1) != 0) begin
            if (((c >> i) & 1) != 0) any_new = 1;
            else any_old = 1;
          end
        end
        if (any_new && !any_old) record_seen(amb_ids[i], r.at, 1);
        if (any_old && !any_new) record_seen(amb_ids[i], r.at, 0);
      end
      // a taken read drops the words it would have used from the corrected count
      if (take >= 0) begin
        takes_possible[p]++;
        if (changes[take].group == ADJ) begin
          cmin = 0;
        end else begin
          for (int c = 0; c < ncombo; c++) begin
            if (((matched >> c) & 1) != 0) begin
              if (cands[c].adj_min < cmin) cmin = cands[c].adj_min;
              if (cands[c].adj_max > cmax) cmax = cands[c].adj_max;
            end
          end
        end
      end
      results_by_rule[cands[chosen].rule]++;
      h.reached = cands[chosen].reached;
      h.ifidx = cands[chosen].ifidx;
      h.encptr = cands[chosen].encptr;
    end else if (take >= 0) begin
      changes[take].taken[p] = 1;
      takes_definite[p]++;
      last_take_edge[p] = r.at;
      takes_total++;
      if (changes[take].group != ADJ) begin
        for (int c = 0; c < ncombo; c++) begin
          if (cands[c].adj_min < cmin) cmin = cands[c].adj_min;
          if (cands[c].adj_max > cmax) cmax = cands[c].adj_max;
        end
      end
      if (cmin > cmax) cmin = cmax;
      results_by_rule[changes[take].group == ADJ ? 2 : 7]++;
      h.reached = changes[take].group != ADJ;
      h.ifidx = cands[0].ifidx;
      h.encptr = cands[0].encptr;
      chosen = 0;
    end else if (any_unsure) begin
      if (watch_on && r.word == watch_word) unsure_watched++;
      else unsure_skipped++;
      cmin = 0;
      cmax = 1;
      h.reached = cands[0].reached;
      h.ifidx = cands[0].ifidx;
      h.encptr = cands[0].encptr;
      chosen = 0;
    end else begin
      fail($sformatf("pipe %0d: request %h captured at edge %0d\n      expected %s (rule %0d)%s\n      got      %s",
                     p, r.word, r.at, describe(cands[0].res), cands[0].rule,
                     ncombo > 1 ? $sformatf(" or %0d other outcomes", ncombo - 1) : "", describe(seen)));
      cmin = 0;
      cmax = 1;
      h.reached = cands[0].reached;
      h.ifidx = cands[0].ifidx;
      h.encptr = cands[0].encptr;
      chosen = 0;
    end
    if (cands[chosen].unknown) bench_bug($sformatf("pipe %0d: request %h reads an entry the bench never wrote", p, r.word));
    corr_min_sum[p] += cmin;
    corr_max_sum[p] += cmax;
    seen_action[p][seen.action]++;

    h.at = r.at;
    h.valid = 1;
    h.set = set_of(r.word[19:0]);
    hist[p][r.at % 256] = h;

    if (watch_on && r.word == watch_word) begin
      watch_seen[p] = 1;
      watch_at[p] = r.at;
      watch_res[p] = data;
    end

    if (probe_on && r.word[27:20] == probe_tag) begin
      if (seen.action == FORWARD && probe_first_forward[p] == NEVER) probe_first_forward[p] = r.at;
      if (seen.action == RECIRCULATE) probe_last_recirculate[p] = r.at;
    end
  endfunction

  // EPOCH CONTROLLER MODEL
  typedef struct {
    bit loaded;
    logic [7:0] high;
    logic [7:0] width;
    bit pending;
    logic [7:0] p;
    logic [3:0] a;
    logic [31:0] ackset;
    logic [3:0] aa;
    bit ack_sent;
    bit armed;
    logic [7:0] q;
    bit early;
    logic [3:0] ea;
    logic [31:0] participants;
    logic [4:0] chip;
    logic [31:0] unexpected_count;
    logic [63:0] unexpected_last;
    logic [31:0] mismatch_count;
    logic [31:0] mismatch_set;
    logic [3:0] aborts;
  } epoch_t;

  localparam int UNEXPECTED = 0;
  localparam int APPLIED = 1;
  localparam int IGNORED = 2;

  epoch_t ep;
  int unsigned last_commit_edge;
  int unsigned commits_applied;
  int unsigned unexpected_total;
  int unsigned ignored_total;

  function automatic epoch_t epoch_cleared();
    epoch_t s;
    s = '{default: '0};
    return s;
  endfunction

  function automatic int epoch_step(inout epoch_t s, input logic [63:0] msg, output bit committed);
    logic [3:0] kind;
    logic [4:0] source;
    logic [7:0] e;
    logic [3:0] a;
    int verdict;
    kind = msg[63:60];
    source = msg[59:55];
    e = msg[54:47];
    a = msg[46:43];
    verdict = UNEXPECTED;
    committed = 0;
    if (s.loaded && s.participants[source]) begin
      case (kind)
        PREPARE: begin
          if (!s.pending && e == s.high + 8'd1) begin
            s.pending = 1;
            s.p = e;
            s.a = a;
            s.ack_sent = 0;
            if (s.aa != a) s.ackset = '0;
            s.aa = a;
            verdict = APPLIED;
          end else if (s.pending && e == s.high + 8'd2 && !s.early) begin
            s.early = 1;
            s.ea = a;
            verdict = APPLIED;
          end
        end
        ACK: begin
          if (e == s.high + 8'd1 && s.pending && a == s.a) begin
            s.ackset[source] = 1'b1;
            verdict = APPLIED;
          end else if (e == s.high + 8'd1 && !s.pending) begin
            if (s.ackset != '0 && s.aa != a) s.ackset = '0;
            s.ackset[source] = 1'b1;
            s.aa = a;
            verdict = APPLIED;
          end else if (trails(e, s.high + 8'd1) || (s.pending && (e == s.high + 8'd1 || e == s.high + 8'd2))) begin
            verdict = IGNORED;
          end
        end
        COMMIT: begin
          if (s.pending && e == s.p && a == s.a && s.ack_sent) begin
            logic [31:0] others;
            s.high = e;
            others = s.participants & ~(32'd1 << s.chip);
            if (s.ackset != others) begin
              s.mismatch_count++;
              s.mismatch_set = s.ackset;
            end
            s.ackset = '0;
            s.pending = 0;
            s.ack_sent = 0;
            if (s.armed && s.q == e) s.armed = 0;
            if (s.early) begin
              s.early = 0;
              s.pending = 1;
              s.p = e + 8'd1;
              s.a = s.ea;
              s.ack_sent = 0;
              if (s.aa != s.ea) s.ackset = '0;
              s.aa = s.ea;
            end
            committed = 1;
            verdict = APPLIED;
          end
        end
        ABORT: begin
          if (s.pending && e == s.p && a == s.a) begin
            s.pending = 0;
            s.ack_sent = 0;
            s.ackset = '0;
            s.early = 0;
            if (s.armed && s.q == e) s.armed = 0;
            s.aborts++;
            verdict = APPLIED;
          end else if (s.pending && s.early && e == s.high + 8'd2 && a == s.ea) begin
            s.early = 0;
            if (s.armed && s.q == e) s.armed = 0;
            s.aborts++;
            verdict = APPLIED;
          end
        end
        default: verdict = UNEXPECTED;
      endcase
    end
    if (verdict == UNEXPECTED) begin
      s.unexpected_count++;
      s.unexpected_last = msg;
    end
    return verdict;
  endfunction

  function automatic bit predict_expected(logic [63:0] msg);
    epoch_t s;
    bit committed;
    s = ep;
    return epoch_step(s, msg, committed) != UNEXPECTED;
  endfunction

  function automatic void apply_message(logic [63:0] msg, int unsigned edge_c);
    bit committed;
    int verdict;
    verdict = epoch_step(ep, msg, committed);
    if (verdict == UNEXPECTED) unexpected_total++;
    if (verdict == IGNORED) ignored_total++;
    if (committed) begin
      add_exact_window({104'b0, ep.width, ep.high, 7'b0, 1'b1}, edge_c + 3);
      last_commit_edge = edge_c;
      commits_applied++;
    end
  endfunction

  function automatic bit ack_due();
    return ep.pending && ep.armed && ep.q == ep.p && !ep.ack_sent;
  endfunction

  // EPOCH PORTS
  typedef struct {
    logic [63:0] msg;
    int gap;
    bit noise;
  } tx_t;

  tx_t ep_tx [$];
  bit ep_in_prev_valid;
  logic [63:0] ep_in_prev_data;
  int unsigned messages_captured;
  bit arm_open;                    // an ARM that will be accepted is under way
  logic [7:0] arm_value;
  bit arm_landed;
  bit arm_err;
  bit epoch_access_open;           // WINDOW, PARTICIPANTS or CHIP_ID under way
  bit allow_concurrent;
  int ready_mode;                  // 0 always ready, 1 held low, 2 random
  int unsigned ready_low_until;
  bit out_prev_valid;
  bit out_prev_ready;
  logic [63:0] out_prev_data;
  logic [63:0] out_last;
  bit out_last_known;
  int unsigned acks_seen;
  int unsigned ack_edge;
  int unsigned out_transfers;
  int unsigned ack_wait;
  bit ack_missing;

  function automatic bit epoch_hold();
    if (ack_due() && !ack_missing) return 1;
    if (allow_concurrent) return 0;
    if (arm_open && ep.pending && !ep.ack_sent && arm_value == ep.p) return 1;
    return epoch_access_open;
  endfunction

  function automatic void new_out_message(logic [63:0] msg);
    logic [63:0] want;
    if (!ack_due() && arm_open && !arm_landed && ep.pending && !ep.ack_sent && arm_value == ep.p) begin
      ep.armed = 1;
      ep.q = arm_value;
      arm_landed = 1;
    end
    if (ack_due()) begin
      want = epoch_msg(ACK, ep.chip, ep.p, ep.a);
      if (msg != want) fail($sformatf("epoch_out carries %h, expected ACK %h", msg, want));
      ep.ack_sent = 1;
      acks_seen++;
      ack_edge = cyc;
      ack_wait = 0;
    end else begin
      fail($sformatf("epoch_out sends %h while no ACK is due (pending %0d P %0d armed %0d Q %0d ack_sent %0d)",
                     msg, ep.pending, ep.p, ep.armed, ep.q, ep.ack_sent));
    end
    out_last = msg;
    out_last_known = 1;
  endfunction

  // TRAFFIC
  logic [19:0] pool [4][$];
  int density [4];
  int tag_mode;                    // 0 in window, 1 mixed, 2 any, 3 fixed
  logic [7:0] tag_fixed;
  logic [64:0] directed [4][$];
  logic [63:0] driven_word [4];
  bit driven_valid [4];
  int unsigned handle_serial [4];

  function automatic logic [7:0] pick_tag();
    int roll;
    logic [7:0] width;
    width = ep.loaded ? ep.width : 8'd16;
    case (tag_mode)
      0: return ep.high - 8'($urandom_range(int'(width) - 1));
      1: begin
        roll = $urandom_range(99);
        if (roll < 84) return ep.high - 8'($urandom_range(int'(width) - 1));
        if (roll < 92) return ep.high + 8'($urandom_range(3, 1));
        if (roll < 97) return ep.high - width - 8'($urandom_range(2));
        return 8'($urandom);
      end
      2: return 8'($urandom);
      default: return tag_fixed;
    endcase
  endfunction

  function automatic logic [63:0] make_request(int p, logic [19:0] nhid, logic [7:0] tag);
    logic [63:0] w;
    w[19:0] = nhid;
    w[27:20] = tag;
    w[35:28] = 8'($urandom);
    w[38:36] = 3'($urandom);
    w[54:39] = {2'(p), 14'(handle_serial[p])};
    w[63:55] = 9'($urandom);
    handle_serial[p]++;
    return w;
  endfunction

  function automatic void drive_requests();
    for (int p = 0; p < 4; p++) begin
      logic [64:0] d;
      bit v;
      logic [63:0] w;
      v = 0;
      w = {$urandom, $urandom};
      if (directed[p].size() > 0) begin
        d = directed[p].pop_front();
        v = d[64];
        if (v) w = d[63:0];
      end else if (pool[p].size() > 0 && int'($urandom_range(99)) < density[p]) begin
        v = 1;
        w = make_request(p, pool[p][$urandom_range(pool[p].size() - 1)], pick_tag());
      end
      req_valid[p] = v;
      req_data[p] = w;
      driven_valid[p] = v;
      driven_word[p] = w;
    end
  endfunction

  // CORE-SIDE WORK AT EACH FALLING EDGE
  always @(negedge core_clk) begin
    if (!finished) core_cycle();
  end

  function automatic void core_cycle();
    int unsigned n;
    bit reset_seen;
    n = cyc;
    reset_seen = in_core_reset && n >= reset_first_edge;

    // requests captured at edge n
    for (int p = 0; p < 4; p++) begin
      hist_t h;
      h = '{default: '0};
      h.at = n;
      if (driven_valid[p] && n >= accept_edge && !in_core_reset) begin
        inflight_t r;
        r.at = n;
        r.t = edge_time[n % 1024];
        r.word = driven_word[p];
        inflight[p].push_back(r);
        accepted[p]++;
        h.valid = 1;
        h.set = set_of(driven_word[p][19:0]);
      end
      hist[p][n % 256] = h;
    end

    // results
    for (int p = 0; p < 4; p++) begin
      if (!judge_core) continue;
      if (reset_seen) begin
        if (res_valid[p]) fail($sformatf("pipe %0d: res_valid high during core reset", p));
        if (n > reset_first_edge && res_data[p] != '0)
          fail($sformatf("pipe %0d: res_data %h after the second edge of core reset", p, res_data[p]));
        continue;
      end
      if (res_valid[p]) begin
        process_result(p, n, res_data[p]);
        last_res[p] = res_data[p];
        last_res_known[p] = 1;
      end else if (last_res_known[p] && res_data[p] != last_res[p]) begin
        fail($sformatf("pipe %0d: res_data changed while res_valid is low (%h, last result %h)", p, res_data[p], last_res[p]));
        last_res[p] = res_data[p];
      end
      while (inflight[p].size() > 0 && inflight[p][0].at + 15 < n) begin
        fail($sformatf("pipe %0d: no result for the request captured at edge %0d", p, inflight[p][0].at));
        void'(inflight[p].pop_front());
      end
    end

    // epoch message captured at edge n
    if (ep_in_prev_valid && !in_core_reset) begin
      apply_message(ep_in_prev_data, n);
      messages_captured++;
    end

    // epoch_in_ready and epoch_out
    if (judge_core) begin
      if (reset_seen && epoch_in_ready) fail("epoch_in_ready high during core reset");
      if (!in_core_reset && n + 1 >= accept_edge && !epoch_in_ready)
        fail($sformatf("epoch_in_ready low in the cycle before edge %0d, %0d edges after the core reset", n + 1, n + 1 - (accept_edge - 4)));
      if (reset_seen) begin
        if (epoch_out_valid) fail("epoch_out_valid high during core reset");
        out_prev_valid = 0;
      end else begin
        bit xfer;
        xfer = out_prev_valid && out_prev_ready;
        if (xfer) out_transfers++;
        if (out_prev_valid && !xfer) begin
          if (!epoch_out_valid) fail("epoch_out_valid fell while epoch_out_ready was low");
          else if (epoch_out_data != out_prev_data) fail("epoch_out_data changed while the message was held");
        end
        if (epoch_out_valid && (!out_prev_valid || xfer)) new_out_message(epoch_out_data);
        if (!epoch_out_valid && out_last_known && epoch_out_data != out_last)
          fail($sformatf("epoch_out_data %h does not hold the last message %h", epoch_out_data, out_last));
        out_prev_valid = epoch_out_valid;
        out_prev_data = epoch_out_data;
      end
      if (ack_due() && !(out_prev_valid && !out_prev_ready) && !reset_seen) begin
        ack_wait++;
        if (ack_wait == 64 && !ack_missing) begin
          fail($sformatf("no ACK for epoch %0d attempt %0d within 64 cycles", ep.p, ep.a));
          ack_missing = 1;
        end
      end else begin
        ack_wait = 0;
      end
    end
    if (ready_mode == 1 && n >= ready_low_until) ready_mode = 0;
    case (ready_mode)
      0: epoch_out_ready = 1'b1;
      1: epoch_out_ready = 1'b0;
      default: epoch_out_ready = 1'($urandom_range(2) != 0);
    endcase
    out_prev_ready = epoch_out_ready;

    // epoch message for the next edge
    epoch_in_valid = 1'b0;
    epoch_in_data = {$urandom, $urandom};
    if (ep_tx.size() > 0 && epoch_in_ready && !in_core_reset && !epoch_hold()) begin
      if (ep_tx[0].gap > 0) begin
        ep_tx[0].gap--;
      end else begin
        tx_t m;
        m = ep_tx.pop_front();
        if (m.noise && predict_expected(m.msg)) m.msg[42:0] = {11'($urandom), $urandom};
        epoch_in_valid = 1'b1;
        epoch_in_data = m.msg;
      end
    end
    ep_in_prev_valid = epoch_in_valid;
    ep_in_prev_data = epoch_in_data;

    // requests for the next edge
    drive_requests();

    // core reset
    if (core_reset_request == 1) begin
      core_rst_n = 1'b0;
      core_reset_request = 0;
      mark_core_reset(n);
    end else if (core_reset_request == 2) begin
      core_rst_n = 1'b1;
      core_reset_request = 0;
      mark_core_release(n + 4);
    end
    if (assert_pending) begin
      assert_pending = 0;
      mark_core_reset(n);
    end
    if (release_at == n) mark_core_release(release_accept);
    cycle_done = n;

    prune_changes();
  endfunction

  function automatic void mark_core_reset(int unsigned n);
    in_core_reset = 1;
    reset_first_edge = n + 1;
    accept_edge = NEVER;
    core_reset_time = $realtime;
    enter_core_reset();
  endfunction

  function automatic void mark_core_release(int unsigned accept);
    in_core_reset = 0;
    accept_edge = accept;
    release_at = NEVER;
    for (int p = 0; p < 4; p++) begin
      last_res[p] = '0;
      last_res_known[p] = 1;
    end
  endfunction

  // core_rst_n driven at any time between two edges of core_clk. Each change is booked after the
  // falling-edge checks of its cycle, and a release not before the first edge of the reset, which
  // is the first rising edge after the assertion even when no edge samples the reset low.
  function automatic void drive_core_reset(bit level);
    core_rst_n = level;
    if (!level) begin
      if (cycle_done == cyc) mark_core_reset(cyc);
      else assert_pending = 1;
    end else begin
      release_accept = cyc + 4;
      if (assert_pending) release_at = cyc + 1;
      else release_at = cyc > reset_first_edge ? cyc : reset_first_edge;
      if (release_at == cycle_done) mark_core_release(release_accept);
    end
  endfunction

  // within 3 ps of an edge of core_clk, where the order of events in the simulator decides
  function automatic bit near_core_edge();
    realtime d;
    d = $realtime - edge_time[cyc % 1024];
    return d < 0.003 || (d > half_high - 0.003 && d < half_high + 0.003) || d > period_ns - 0.003;
  endfunction

  // A core reset drops requests in flight and clears the window and the epoch state. The write
  // buffers drain into their macros as the slices enter reset, so every write whose TW_CMD ended
  // with OKAY is in all four copies.
  function automatic void enter_core_reset();
    change_t keep [$];
    reset_count++;
    for (int p = 0; p < 4; p++) begin
      inflight[p].delete();
      accepted[p] = 0;
      takes_definite[p] = 0;
      takes_possible[p] = 0;
      corr_min_sum[p] = 0;
      corr_max_sum[p] = 0;
      for (int k = 0; k < 4; k++) seen_action[p][k] = 0;
      for (int k = 0; k < 256; k++) hist[p][k].valid = 0;
      last_res_known[p] = 0;
    end
    foreach (changes[i]) begin
      if (changes[i].group == WIN) continue;
      if (changes[i].e < FAR && !changes[i].optional) apply_to_base(changes[i], 0);
      else keep.push_back(changes[i]);
    end
    changes = keep;
    win_base = '0;
    ep = epoch_cleared();
    ack_wait = 0;
    ack_missing = 0;
    out_prev_valid = 0;
    out_last_known = 0;
    ep_tx.delete();
    participants_known = 0;
  endfunction

  // APB MASTER
  bit apb_busy = 0;
  realtime apb_t_start;
  realtime apb_t_end;
  int apb_rst_edges;

  // One process drives the bus, so the access code stands once in the build. Callers hand it
  // their request through the srv_ variables.
  bit srv_go = 0;
  bit srv_write;
  logic [11:0] srv_addr;
  logic [31:0] srv_wdata;
  int srv_hook;
  logic [31:0] srv_rdata;
  bit srv_err;

  always begin
    int waits;
    wait (srv_go);
    @(posedge apb_pclk);
    #0.3;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = srv_write;
    apb_paddr = srv_addr;
    apb_pwdata = srv_write ? srv_wdata : $urandom;
    apb_t_start = $realtime;
    if (srv_hook >= 0) begin
      int k;
      k = change_index(srv_hook);
      if (k >= 0) changes[k].s = $realtime;
    end
    @(posedge apb_pclk);
    #0.3;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #4.4;
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 6000) begin
        fail($sformatf("APB access to %h never ends", srv_addr));
        break;
      end
      @(posedge apb_pclk);
      #0.3;
    end
    srv_rdata = apb_prdata;
    srv_err = apb_pslverr;
    @(posedge apb_pclk);
    apb_t_end = $realtime;
    #0.3;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
    apb_paddr = 12'($urandom);
    srv_go = 0;
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, input int hook = -1);
    wait (!apb_busy);
    apb_busy = 1;
    srv_write = write;
    srv_addr = addr;
    srv_wdata = wdata;
    srv_hook = hook;
    srv_go = 1;
    wait (!srv_go);
    rdata = srv_rdata;
    err = srv_err;
    apb_busy = 0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input int expect_err = 0);
    logic [31:0] unused;
    bit err;
    apb_access(1, addr, value, unused, err);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("write of %h to %h ended with PSLVERR %0d, expected %0d", value, addr, err, expect_err));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, input int expect_err = 0);
    bit err;
    apb_access(0, addr, 32'd0, value, err);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("read of %h ended with PSLVERR %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (want & mask)) fail($sformatf("%s reads %h, expected %h (mask %h)", what, value, want, mask));
  endtask

  // APB outputs are low during APB reset
  always @(posedge apb_pclk) begin
    if (apb_presetn) begin
      apb_rst_edges = 0;
    end else begin
      apb_rst_edges++;
      #4.6;
      if (apb_rst_edges >= ($realtime < 100.0 ? 5 : 1) && !apb_presetn && !finished && (apb_pready || apb_pslverr || apb_prdata != 0))
        fail($sformatf("APB outputs during APB reset: pready %0d pslverr %0d prdata %h", apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // APB ACCESS LATENCY
  // Wait states are counted from the edge at which the interface takes an access to the edge
  // that raises PREADY. That edge ends the setup phase, or is the third edge after the APB reset
  // is released when a reset falls into the access.
  localparam int CORE_WAITS = 3;
  localparam int CORE_FREE = 3;           // edges from a core access's PREADY edge to a free channel
  localparam int COMMAND_FREE = 13;       // the same after TW_CMD, with the slowest drain
  localparam int CORE_RESET_EDGES = 4;    // PSLVERR by this apb_pclk edge after core_rst_n falls

  // STATUS.core_ready returns about 33 ns after core_rst_n rises (18 core_clk cycles and three
  // apb_pclk edges). The extra margin covers a request still held over a short core reset.
  localparam realtime CORE_READY_NS = 40.0;

  int apb_edges;
  realtime apb_edge_t;
  int apb_high_edges;
  bit apb_reset_fell;
  bit apb_live;
  bit apb_live_last;
  int channel_free_edge;
  int command_edge;
  realtime core_rst_fall_t;
  realtime core_rst_rise_t;
  int core_rst_fall_edge;

  bit acc_open;
  bit acc_write;
  logic [11:0] acc_addr;
  int acc_from;
  int acc_serve;
  realtime acc_serve_t;
  int unsigned acc_count [3];
  int acc_most_waits;
  int busy_most_edges;

  always @(negedge apb_presetn) apb_reset_fell = 1;

  always @(negedge core_rst_n) begin
    core_rst_fall_t = $realtime;
    core_rst_fall_edge = apb_edges;
  end

  always @(posedge core_rst_n) core_rst_rise_t = $realtime;

  always @(posedge apb_pclk) begin
    apb_edges++;
    apb_edge_t = $realtime;
    apb_live = apb_high_edges >= 2 && !apb_reset_fell;
    apb_high_edges = !apb_presetn ? 0 : apb_reset_fell ? 1 : apb_high_edges + 1;
    apb_reset_fell = 0;
    // A command issued before an APB reset can still hold the channel when the interface wakes.
    if (apb_live && !apb_live_last && channel_free_edge < apb_edges + COMMAND_FREE) channel_free_edge = apb_edges + COMMAND_FREE;
    apb_live_last = apb_live;
  end

  // within 3 ps of an edge of apb_pclk
  function automatic bit near_apb_edge();
    realtime d;
    d = $realtime - apb_edge_t;
    return d < 0.003 || (d > 2.497 && d < 2.503) || d > 4.997;
  endfunction

  function automatic void check_latency(int ready_edge);
    int kind;
    int waits;
    int least;
    int most;
    bit quiet;
    bit command;
    string what;
    kind = access_class(acc_addr, acc_write);
    command = acc_write && acc_addr[11:2] == A_TW_CMD[11:2];
    what = $sformatf("APB %s of %h", acc_write ? "write" : "read", acc_addr);
    if (acc_serve < 0) begin
      fail($sformatf("%s ended before the interface left APB reset", what));
      return;
    end
    waits = ready_edge - acc_serve;
    least = 0;
    most = 0;
    if (kind == APB_CORE) begin
      quiet = core_rst_n && core_rst_fall_t < core_rst_rise_t && core_rst_rise_t + CORE_READY_NS < acc_serve_t;
      most = CORE_WAITS + (channel_free_edge > acc_serve ? channel_free_edge - acc_serve : 0);
      if (!apb_pslverr || (quiet && !command)) begin
        least = CORE_WAITS;
      end else if (quiet) begin
        most = 0;
      end else if (core_rst_fall_edge + CORE_RESET_EDGES - acc_serve > most) begin
        most = core_rst_fall_edge + CORE_RESET_EDGES - acc_serve;
      end
      if (waits > 0 || !apb_pslverr) begin
        int free_edge;
        free_edge = ready_edge + (command && !apb_pslverr ? COMMAND_FREE : CORE_FREE);
        if (free_edge > channel_free_edge) channel_free_edge = free_edge;
        if (command && !apb_pslverr) command_edge = ready_edge;
      end
    end
    if (waits < least || waits > most)
      fail($sformatf("%s took %0d wait states with PSLVERR %0d, expected %0d to %0d", what, waits, apb_pslverr, least, most));

    // STATUS.busy is the same flag that holds a core access back
    if (kind == APB_LOCAL && !acc_write && acc_addr[11:2] == A_STATUS[11:2] && apb_prdata[1]) begin
      if (acc_serve >= channel_free_edge)
        fail($sformatf("STATUS.busy read 1 %0d apb_pclk edges after the channel should have been free", acc_serve - channel_free_edge));
      if (acc_serve - command_edge > busy_most_edges) busy_most_edges = acc_serve - command_edge;
    end
    acc_count[kind]++;
    if (waits > acc_most_waits) acc_most_waits = waits;
  endfunction

  // Sampled in the middle of the cycle, where the bus and PREADY are both settled
  always @(negedge apb_pclk) begin
    if (!apb_psel || finished) begin
      acc_open = 0;
    end else begin
      // an access phase with none open is an access served again after an APB reset
      if (!acc_open || !apb_penable) begin
        acc_open = 1;
        acc_write = apb_pwrite;
        acc_addr = apb_paddr;
        acc_from = apb_edges + 1;
        acc_serve = -1;
      end
      if (!apb_live) begin
        acc_serve = -1;
      end else if (acc_serve < 0 && apb_edges >= acc_from) begin
        acc_serve = apb_edges;
        acc_serve_t = apb_edge_t;
      end
      if (apb_penable && apb_pready) begin
        check_latency(apb_edges);
        acc_open = 0;
      end
    end
  end

  // TABLE WRITES
  logic [31:0] stage_value [9];
  bit stage_known [9];

  typedef struct {
    bit valid;
    int index;
    int way;
    logic [119:0] data;
    logic [127:0] mask;
  } write_t;

  write_t last_done [3];
  write_t cut_write;               // the last write whose TW_CMD a core reset ended with PSLVERR
  int cut_group;
  realtime last_write_end;
  realtime drain_max_ns;
  int unsigned writes_done;

  function automatic logic [11:0] stage_addr(int k);
    if (k == 0) return A_TW_ADDR;
    if (k <= 4) return A_TW_DATA + 12'(4 * (k - 1));
    return A_TW_MASK + 12'(4 * (k - 5));
  endfunction

  task automatic stage(int k, logic [31:0] value);
    if (!stage_known[k] || stage_value[k] != value) begin
      reg_write(stage_addr(k), value);
      stage_value[k] = value;
      stage_known[k] = 1;
    end
  endtask

  function automatic logic [127:0] codeword(int group, logic [119:0] data, logic [127:0] mask);
    logic [127:0] word;
    word = secded_encode(data, group_bits(group)) ^ mask;
    if (group == ADJ) word[127:64] = '0;
    return word;
  endfunction

  // expect_err is 0 or 1, or -1 for either
  task automatic table_write_body(input int group, input int index, input int way, input logic [119:0] data,
                             input logic [127:0] mask, input int expect_err, output bit err, input bit optional = 0);
    logic [31:0] unused;
    logic [127:0] data_bits;
    logic [127:0] mask_bits;
    int id;
    int unsigned resets_before;
    data_bits = {8'b0, data};
    mask_bits = mask;
    if (group == ADJ) begin
      data_bits[127:57] = '0;
      mask_bits[127:64] = '0;
    end
    stage(0, {7'b0, 9'(index), 9'b0, 3'(way), 2'b0, 2'(group)});
    for (int k = 0; k < 4; k++) stage(1 + k, data_bits[32 * k +: 32]);
    for (int k = 0; k < 4; k++) stage(5 + k, mask_bits[32 * k +: 32]);
    id = -1;
    if (expect_err != 1) begin
      id = add_change(group, index, group == ADJ ? way : 0, codeword(group, data, mask));
      if (optional) changes[change_index(id)].optional = 1;
    end
    last_change_id = id;
    resets_before = reset_count;
    apb_access(1, A_TW_CMD, $urandom, unused, err, id);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("TW_CMD table %0d way %0d index %0d ended with PSLVERR %0d, expected %0d", group, way, index, err, expect_err));
    // A core reset during the access ends it with the core's answer if the core had answered, and
    // then the write is in every copy. One that ends with PSLVERR left the write in all four copies
    // or in none, so the entry stays unsure until software repeats the write.
    if (id >= 0 && reset_count != resets_before) begin
      int k;
      k = change_index(id);
      if (k >= 0) begin
        apply_to_base(changes[k], err);
        changes.delete(k);
      end
      id = -1;
      if (err) begin
        cut_write = '{valid: 1, index: index, way: way, data: data, mask: mask};
        cut_group = group;
      end else begin
        last_done[group].valid = 1;
        last_done[group].index = index;
        last_done[group].way = way;
        last_done[group].data = data;
        last_done[group].mask = mask;
        writes_done++;
      end
    end
    if (id >= 0) begin
      if (err) begin
        drop_change(id, "a write that ended with PSLVERR");
      end else begin
        changes[change_index(id)].e = apb_t_end;
        if (group < WIN) begin
          last_done[group].valid = 1;
          last_done[group].index = index;
          last_done[group].way = way;
          last_done[group].data = data;
          last_done[group].mask = mask;
        end
        last_write_end = apb_t_end;
        writes_done++;
      end
    end
  endtask

  // The write must drain within 65 cycles of its load, which comes at most a few cycles after
  // the TW_CMD access ends. STATUS.busy crosses to the APB clock, so 30 ns are allowed for that.
  task automatic wait_drained_body(input string what);
    logic [31:0] status;
    realtime limit;
    realtime last_busy;
    limit = last_write_end + 68.0 * period_ns + 30.0;
    last_busy = 0.0;
    for (int i = 0; i < 400; i++) begin
      reg_read(A_STATUS, status);
      if (!status[1]) break;
      last_busy = apb_t_end;
      if (i == 399) fail($sformatf("%s: STATUS.busy still set after %0d reads", what, i + 1));
    end
    if (last_busy > limit)
      fail($sformatf("%s: STATUS.busy still set %0.1f ns after the TW_CMD access ended (limit %0.1f ns)",
                     what, last_busy - last_write_end, limit - last_write_end));
    if (last_busy - last_write_end > drain_max_ns) drain_max_ns = last_busy - last_write_end;
  endtask

  // PLANNED ENTRIES
  logic [119:0] plan_adj [512][8];
  bit plan_adj_on [512][8];
  bit plan_set [512];

  function automatic void plan_route(logic [19:0] nhid, int way, logic [7:0] version, logic [7:0] ifidx, logic [8:0] encptr);
    logic [8:0] set;
    set = set_of(nhid);
    plan_adj[set][way] = adj_entry(1, nhid, version, ifidx, encptr);
    plan_adj_on[set][way] = 1;
    plan_set[set] = 1;
  endfunction

  function automatic void plan_empty_set(logic [8:0] set);
    plan_set[set] = 1;
  endfunction

  function automatic logic [119:0] filler(logic [8:0] set);
    return adj_entry(0, nhid_in_set(set, 11'($urandom)), 8'($urandom), 8'($urandom), 9'($urandom));
  endfunction

  task automatic probe_ways(logic [8:0] set);
    bit err;
    for (int w = 0; w < 8; w++) begin
      logic [119:0] d;
      d = plan_adj_on[set][w] ? plan_adj[set][w] : filler(set);
      table_write(ADJ, int'(set), w, d, '0, w >= 6 ? 1 : w < 2 ? 0 : -1, err);
      if (err) begin
        adj_ways = w;
        break;
      end
    end
    if (adj_ways == 0) begin
      fail("TW_CMD accepted adjacency way 7");
      adj_ways = 6;
    end
    note($sformatf("ADJ_WAYS is %0d, found by PSLVERR on TW_CMD", adj_ways));
  endtask

  task automatic write_set(logic [8:0] set);
    bit err;
    if (adj_ways == 0) begin
      probe_ways(set);
      return;
    end
    for (int w = 0; w < adj_ways; w++) begin
      logic [119:0] d;
      d = plan_adj_on[set][w] ? plan_adj[set][w] : filler(set);
      table_write(ADJ, int'(set), w, d, '0, 0, err);
    end
  endtask

  task automatic write_planned_sets();
    for (int s = 0; s < 512; s++) begin
      if (plan_set[s]) begin
        write_set(9'(s));
        plan_set[s] = 0;
      end
    end
  endtask

  task automatic write_adj(logic [19:0] nhid, int way, logic [119:0] data, logic [127:0] mask = '0);
    bit err;
    plan_adj[set_of(nhid)][way] = data;
    plan_adj_on[set_of(nhid)][way] = 1;
    table_write(ADJ, int'(set_of(nhid)), way, data, mask, 0, err);
  endtask

  task automatic write_ifc(int index, logic [119:0] data, logic [127:0] mask = '0);
    bit err;
    table_write(IFC, index, 0, data, mask, 0, err);
  endtask

  task automatic write_enc(int index, logic [119:0] data, logic [127:0] mask = '0);
    bit err;
    table_write(ENC, index, 0, data, mask, 0, err);
  endtask

  function automatic logic [119:0] random_ifc();
    return ifc_entry({$urandom, 16'($urandom)}, 12'($urandom), 1'($urandom));
  endfunction

  function automatic logic [119:0] random_enc();
    return enc_entry({$urandom, 16'($urandom)}, 2'($urandom), 20'($urandom), 20'($urandom), 20'($urandom));
  endfunction

  // EPOCH AND WINDOW ACCESS
  task automatic set_window_body(logic [7:0] high, logic [7:0] width, int expect_err = -2);
    bit predicted;
    bit err;
    logic [31:0] unused;
    int id;
    if (!allow_concurrent) flush_messages(0);
    predicted = ep.pending || width == 0 || width > 128;
    if (expect_err != -2 && expect_err[0] != predicted) bench_bug("WINDOW outcome differs from the bench's own prediction");
    id = -1;
    if (!predicted) id = add_change(WIN, 0, 0, {104'b0, width, high, 7'b0, 1'b1});
    last_window_change = id;
    epoch_access_open = 1;
    apb_access(1, A_WINDOW, {16'd0, width, high}, unused, err, id);
    epoch_access_open = 0;
    if (err != predicted) fail($sformatf("WINDOW high %0d width %0d ended with PSLVERR %0d, expected %0d", high, width, err, predicted));
    if (id >= 0) begin
      if (err) begin
        drop_change(id, "a WINDOW write that ended with PSLVERR");
      end else begin
        changes[change_index(id)].e = apb_t_end;
      end
    end
    if (!err) begin
      ep.loaded = 1;
      ep.high = high;
      ep.width = width;
    end
  endtask

  task automatic set_participants(logic [31:0] mask, logic [4:0] chip);
    if (!allow_concurrent) flush_messages(0);
    epoch_access_open = 1;
    reg_write(A_PARTICIPANTS, mask);
    reg_write(A_CHIP_ID, {27'd0, chip});
    epoch_access_open = 0;
    ep.participants = mask;
    ep.chip = chip;
    participants_known = 1;
  endtask

  // count -1 takes the controller's abort count. expect_err -2 predicts the outcome from the
  // count, -1 takes either, and the caller then judges arm_err.
  task automatic arm_body(logic [7:0] epoch, int count, int expect_err);
    bit err;
    bit refused;
    logic [3:0] c;
    logic [31:0] unused;
    if (!allow_concurrent) flush_messages(0);
    c = count < 0 ? ep.aborts : 4'(count);
    refused = c != ep.aborts;
    if (expect_err >= 0) refused = expect_err[0];
    arm_value = epoch;
    arm_landed = 0;
    arm_open = !refused;
    epoch_access_open = 1;
    apb_access(1, A_ARM, {20'd0, c, epoch}, unused, err);
    epoch_access_open = 0;
    arm_open = 0;
    arm_err = err;
    if (expect_err != -1 && err != refused) begin
      logic [31:0] status;
      bit e2;
      apb_access(0, A_EPOCH_STATUS, 32'd0, status, e2);
      fail($sformatf("ARM %0d with abort count %0d ended with PSLVERR %0d, expected %0d; EPOCH_STATUS then reads %h, the bench expects pending %0d P %0d armed %0d Q %0d early %0d count %0d",
                     epoch, c, err, refused, status, ep.pending, ep.p, ep.armed, ep.q, ep.early, ep.aborts));
    end
    if (!err && !arm_landed) begin
      ep.armed = 1;
      ep.q = epoch;
    end
  endtask

  task automatic send(logic [3:0] kind, logic [4:0] source, logic [7:0] epoch, logic [3:0] attempt, int gap = 0, bit noise = 1);
    tx_t m;
    m.msg = epoch_msg(kind, source, epoch, attempt);
    m.gap = gap;
    m.noise = noise;
    ep_tx.push_back(m);
  endtask

  function automatic string message_text(logic [63:0] msg);
    string kind;
    case (msg[63:60])
      PREPARE: kind = "PREPARE";
      ACK: kind = "ACK";
      COMMIT: kind = "COMMIT";
      ABORT: kind = "ABORT";
      default: kind = $sformatf("type %0d", msg[63:60]);
    endcase
    return $sformatf("%s from %0d, epoch %0d, attempt %0d", kind, msg[59:55], msg[54:47], msg[46:43]);
  endfunction

  // one message, then every epoch register against the model
  task automatic send_check(logic [3:0] kind, logic [4:0] source, logic [7:0] epoch, logic [3:0] attempt);
    send(kind, source, epoch, attempt);
    check_epoch_regs({"after ", message_text(epoch_msg(kind, source, epoch, attempt))});
  endtask

  task automatic send_raw(logic [63:0] msg);
    tx_t m;
    m.msg = msg;
    m.gap = 0;
    m.noise = 0;
    ep_tx.push_back(m);
  endtask

  // until every queued message has been captured and handled
  task automatic flush_messages(int settle = 4);
    int guard;
    guard = 0;
    while (ep_tx.size() > 0 || ep_in_prev_valid) begin
      @(negedge core_clk);
      guard++;
      if (guard > 5000) begin
        fail("epoch messages stuck in the bench's queue");
        ep_tx.delete();
      end
    end
    repeat (settle) @(negedge core_clk);
  endtask

  task automatic wait_ack(int unsigned prior, string what);
    int guard;
    guard = 0;
    while (acks_seen == prior) begin
      @(negedge core_clk);
      guard++;
      if (guard > 400) begin
        fail($sformatf("%s: no ACK seen", what));
        break;
      end
    end
  endtask

  function automatic logic [31:0] epoch_status_of(epoch_t s);
    return {s.aborts, s.ea, s.q, s.early, s.armed, s.ack_sent, s.pending, s.a, s.p};
  endfunction

  function automatic string epoch_status_text(logic [31:0] v);
    return $sformatf("P %0d A %0d pending %0d ack_sent %0d armed %0d early %0d Q %0d EA %0d count %0d",
                     v[7:0], v[11:8], v[12], v[13], v[14], v[15], v[23:16], v[27:24], v[31:28]);
  endfunction

  // ACK held in epoch_out with epoch_out_ready low for longer than a register check lasts
  function automatic bit out_held_long();
    return epoch_out_valid && ready_mode == 1 && ready_low_until > cyc + 1000;
  endfunction

  task automatic check_epoch_regs_body(string what);
    logic [31:0] v;
    logic [31:0] want;
    int guard;
    flush_messages(8);
    // a due ACK sets ack_sent when it is loaded, so let it go out before the registers are read
    guard = 0;
    while (ack_due() && !ack_missing && !out_held_long() && guard < 100) begin
      @(negedge core_clk);
      guard++;
    end
    reg_read(A_WINDOW_STATUS, v);
    if (v[31:25] != 0 || v[24] != ep.loaded) fail($sformatf("%s: WINDOW_STATUS %h, expected loaded %0d and bits 31:25 zero", what, v, ep.loaded));
    want = {7'd0, 1'b1, ep.width, ep.high - ep.width + 8'd1, ep.high};
    if (ep.loaded && v != want)
      fail($sformatf("%s: WINDOW_STATUS %h, expected %h (high %0d low %0d width %0d)", what, v, want, ep.high, 8'(ep.high - ep.width + 1), ep.width));
    reg_read(A_EPOCH_STATUS, v);
    want = epoch_status_of(ep);
    if (v != want) fail($sformatf("%s: EPOCH_STATUS %h (%s), expected %h (%s)", what, v, epoch_status_text(v), want, epoch_status_text(want)));
    reg_expect(A_PARTICIPANTS, ep.participants, '1, {what, ": PARTICIPANTS"});
    reg_expect(A_CHIP_ID, {27'd0, ep.chip}, '1, {what, ": CHIP_ID"});
    reg_expect(A_ACK_SET, ep.ackset, '1, {what, ": ACK_SET"});
    reg_expect(A_UNEXPECTED_COUNT, ep.unexpected_count, '1, {what, ": UNEXPECTED_COUNT"});
    if (ep.unexpected_count != 0) begin
      reg_expect(A_UNEXPECTED_LO, ep.unexpected_last[31:0], '1, {what, ": UNEXPECTED_LO"});
      reg_expect(A_UNEXPECTED_HI, ep.unexpected_last[63:32], '1, {what, ": UNEXPECTED_HI"});
    end
    reg_expect(A_MISMATCH_COUNT, ep.mismatch_count, '1, {what, ": MISMATCH_COUNT"});
    if (ep.mismatch_count != 0) reg_expect(A_MISMATCH_SET, ep.mismatch_set, '1, {what, ": MISMATCH_SET"});
  endtask

  function automatic void expect_model(bit condition, string what);
    if (!condition) bench_bug({"sequence did not reach its state: ", what});
  endfunction

  // full epoch round with this chip taking part
  task automatic epoch_round(logic [4:0] leader, logic [3:0] attempt, bit all_acks = 1);
    logic [7:0] e;
    int unsigned prior;
    e = ep.high + 8'd1;
    prior = acks_seen;
    send(PREPARE, leader, e, attempt);
    flush_messages(2);
    arm(e);
    wait_ack(prior, $sformatf("epoch %0d", e));
    for (int c = 0; c < 32; c++) begin
      if (ep.participants[c] && c != int'(ep.chip) && (all_acks || c != int'(leader))) send(ACK, 5'(c), e, attempt);
    end
    send(COMMIT, leader, e, attempt);
    flush_messages(2);
    expect_model(ep.high == e && !ep.pending, "epoch round committed");
  endtask

  // COUNTERS
  task automatic quiesce(int cycles = 40);
    for (int p = 0; p < 4; p++) begin
      density[p] = 0;
      directed[p].delete();
    end
    repeat (cycles) @(negedge core_clk);
    for (int p = 0; p < 4; p++) begin
      if (inflight[p].size() != 0) fail($sformatf("pipe %0d: %0d requests still in flight", p, inflight[p].size()));
    end
  endtask

  task automatic check_counters_body(string what);
    logic [31:0] v;
    quiesce();
    for (int s = 0; s < 4; s++) begin
      reg_expect(count_addr(s, 0), accepted[s], '1, $sformatf("%s: slice %0d requests", what, s));
      reg_expect(count_addr(s, 1), seen_action[s][FORWARD], '1, $sformatf("%s: slice %0d forward", what, s));
      reg_expect(count_addr(s, 2), seen_action[s][RECIRCULATE], '1, $sformatf("%s: slice %0d recirculate", what, s));
      reg_expect(count_addr(s, 3), seen_action[s][MISS], '1, $sformatf("%s: slice %0d miss", what, s));
      reg_expect(count_addr(s, 4), seen_action[s][ERROR], '1, $sformatf("%s: slice %0d error", what, s));
      reg_read(count_addr(s, 5), v);
      if (v < takes_definite[s] || v > takes_definite[s] + takes_possible[s])
        fail($sformatf("%s: slice %0d taken counter %0d, expected %0d to %0d", what, s, v, takes_definite[s],
                       takes_definite[s] + takes_possible[s]));
      reg_read(count_addr(s, 6), v);
      if (v < corr_min_sum[s] || v > corr_max_sum[s])
        fail($sformatf("%s: slice %0d corrected counter %0d, expected %0d to %0d", what, s, v, corr_min_sum[s], corr_max_sum[s]));
    end
  endtask

  // The longer operations also run in one worker process and are called through small stubs.
  // The simulator would otherwise copy their code into every call site, which makes a huge build.
  bit wk_busy = 0;
  int wk_cmd = 0;
  int wk_arg [5];
  logic [127:0] wk_data [2];
  string wk_text;
  bit wk_err;

  always begin
    wait (wk_cmd != 0);
    case (wk_cmd)
      1: table_write_body(wk_arg[0], wk_arg[1], wk_arg[2], wk_data[0][119:0], wk_data[1], wk_arg[3], wk_err, wk_arg[4][0]);
      2: wait_drained_body(wk_text);
      3: check_epoch_regs_body(wk_text);
      4: check_counters_body(wk_text);
      5: set_window_body(8'(wk_arg[0]), 8'(wk_arg[1]), wk_arg[2]);
      default: arm_body(8'(wk_arg[0]), wk_arg[1], wk_arg[2]);
    endcase
    wk_cmd = 0;
  end

  task automatic worker(int cmd);
    wk_cmd = cmd;
    wait (wk_cmd == 0);
    wk_busy = 0;
  endtask

  task automatic table_write(input int group, input int index, input int way, input logic [119:0] data,
                             input logic [127:0] mask, input int expect_err, output bit err, input bit optional = 0);
    wait (!wk_busy);
    wk_busy = 1;
    wk_arg[0] = group;
    wk_arg[1] = index;
    wk_arg[2] = way;
    wk_arg[3] = expect_err;
    wk_arg[4] = optional;
    wk_data[0] = {8'b0, data};
    wk_data[1] = mask;
    worker(1);
    err = wk_err;
  endtask

  task automatic wait_drained(input string what);
    wait (!wk_busy);
    wk_busy = 1;
    wk_text = what;
    worker(2);
  endtask

  task automatic check_epoch_regs(string what);
    wait (!wk_busy);
    wk_busy = 1;
    wk_text = what;
    worker(3);
  endtask

  task automatic check_counters(string what);
    wait (!wk_busy);
    wk_busy = 1;
    wk_text = what;
    worker(4);
  endtask

  task automatic set_window(logic [7:0] high, logic [7:0] width, int expect_err = -2);
    wait (!wk_busy);
    wk_busy = 1;
    wk_arg[0] = high;
    wk_arg[1] = width;
    wk_arg[2] = expect_err;
    worker(5);
  endtask

  task automatic arm(logic [7:0] epoch, int count = -1, int expect_err = -2);
    wait (!wk_busy);
    wk_busy = 1;
    wk_arg[0] = epoch;
    wk_arg[1] = count;
    wk_arg[2] = expect_err;
    worker(6);
  endtask

  // RESETS
  task automatic core_reset_assert();
    core_reset_request = 1;
    while (core_reset_request != 0) @(negedge core_clk);
  endtask

  task automatic core_reset_release();
    core_reset_request = 2;
    while (core_reset_request != 0) @(negedge core_clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] v;
    for (int i = 0; i < 200; i++) begin
      reg_read(A_STATUS, v);
      if (v[0]) return;
    end
    fail("STATUS.core_ready never set");
  endtask

  task automatic bring_up();
    repeat (6) @(negedge core_clk);
    judge_core = 1;
    @(posedge apb_pclk);
    #1.1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    core_reset_release();
    wait_core_ready();
    probe_ways(9'h1FF);
  endtask

  `include "eor_tb_tests.svh"

  // RUN
  initial begin
    int seed;
    core_clk = 1'b0;
    apb_pclk = 1'b0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    req_valid = '0;
    for (int p = 0; p < 4; p++) req_data[p] = '0;
    epoch_in_valid = 1'b0;
    epoch_in_data = '0;
    epoch_out_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    failures = 0;
    notes_printed = 0;
    finished = 0;
    cyc = 0;
    in_core_reset = 1;
    reset_first_edge = 4;
    accept_edge = NEVER;
    judge_core = 0;
    core_reset_request = 0;
    core_reset_time = 0.0;
    reset_count = 0;
    cycle_done = 0;
    assert_pending = 0;
    release_at = NEVER;
    release_accept = NEVER;
    adj_ways = 0;
    win_base = '0;
    next_change_id = 0;
    changes.delete();
    for (int s = 0; s < 512; s++) begin
      for (int w = 0; w < 8; w++) begin
        adj_known[s][w] = 0;
        adj_unsure[s][w] = 0;
        adj_base[s][w] = '0;
        plan_adj_on[s][w] = 0;
        plan_adj[s][w] = '0;
      end
      plan_set[s] = 0;
      enc_known[s] = 0;
      enc_unsure[s] = 0;
      enc_base[s] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      ifc_known[i] = 0;
      ifc_unsure[i] = 0;
      ifc_base[i] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      inflight[p].delete();
      pool[p].delete();
      directed[p].delete();
      density[p] = 0;
      driven_valid[p] = 0;
      driven_word[p] = '0;
      handle_serial[p] = 0;
      accepted[p] = 0;
      takes_definite[p] = 0;
      takes_possible[p] = 0;
      corr_min_sum[p] = 0;
      corr_max_sum[p] = 0;
      last_res[p] = '0;
      last_res_known[p] = 0;
      probe_first_forward[p] = NEVER;
      probe_last_recirculate[p] = NEVER;
      for (int k = 0; k < 4; k++) seen_action[p][k] = 0;
      for (int k = 0; k < 256; k++) hist[p][k] = '{default: '0};
    end
    for (int k = 0; k < 10; k++) results_by_rule[k] = 0;
    for (int k = 0; k < 9; k++) begin
      stage_known[k] = 0;
      stage_value[k] = '0;
    end
    for (int g = 0; g < 3; g++) last_done[g] = '{default: '0};
    cut_write = '{default: '0};
    cut_group = 0;
    for (int i = 0; i < 1024; i++) edge_time[i] = 0.0;
    results_checked = 0;
    results_ambiguous = 0;
    takes_total = 0;
    max_latency = 0;
    unsure_skipped = 0;
    unsure_watched = 0;
    watch_on = 0;
    watch_word = '0;
    for (int p = 0; p < 4; p++) begin
      watch_seen[p] = 0;
      watch_at[p] = 0;
      watch_res[p] = '0;
    end
    probe_on = 0;
    probe_tag = '0;
    tag_mode = 0;
    tag_fixed = '0;
    ep = epoch_cleared();
    last_commit_edge = 0;
    commits_applied = 0;
    unexpected_total = 0;
    ep_tx.delete();
    ep_in_prev_valid = 0;
    ep_in_prev_data = '0;
    messages_captured = 0;
    arm_open = 0;
    arm_value = '0;
    arm_landed = 0;
    arm_err = 0;
    ignored_total = 0;
    epoch_access_open = 0;
    allow_concurrent = 0;
    ready_mode = 0;
    ready_low_until = NEVER;
    rate_on = 0;
    rate_count = 0;
    rate_first = NEVER;
    rate_last = 0;
    for (int p = 0; p < 4; p++) last_take_edge[p] = NEVER;
    out_prev_valid = 0;
    out_prev_ready = 1;
    out_prev_data = '0;
    out_last = '0;
    out_last_known = 0;
    acks_seen = 0;
    ack_edge = 0;
    out_transfers = 0;
    ack_wait = 0;
    ack_missing = 0;
    participants_known = 0;
    apb_busy = 0;
    srv_go = 0;
    srv_write = 0;
    srv_addr = '0;
    srv_wdata = '0;
    srv_hook = -1;
    srv_rdata = '0;
    srv_err = 0;
    wk_busy = 0;
    wk_cmd = 0;
    wk_err = 0;
    wk_text = "";
    for (int i = 0; i < 5; i++) wk_arg[i] = 0;
    wk_data[0] = '0;
    wk_data[1] = '0;
    apb_t_start = 0.0;
    apb_t_end = 0.0;
    apb_rst_edges = 0;
    apb_edges = 0;
    apb_edge_t = 0.0;
    apb_high_edges = 0;
    apb_reset_fell = 0;
    apb_live = 0;
    apb_live_last = 0;
    channel_free_edge = 0;
    command_edge = 0;
    core_rst_fall_t = 0.0;
    core_rst_rise_t = 0.0;
    core_rst_fall_edge = 0;
    acc_open = 0;
    acc_write = 0;
    acc_addr = '0;
    acc_from = 0;
    acc_serve = -1;
    acc_serve_t = 0.0;
    for (int k = 0; k < 3; k++) acc_count[k] = 0;
    acc_most_waits = 0;
    busy_most_edges = 0;
    last_write_end = 0.0;
    drain_max_ns = 0.0;
    writes_done = 0;

    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.1 || period_ns > 100.0) period_ns = 0.943;
    end
    half_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low = period_ns - half_high;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_ns = 150000.0;

    fork
      forever begin
        #(half_low) core_clk = 1'b1;
        #(half_high) core_clk = 1'b0;
      end
      begin
        #1.37;
        forever #2.5 apb_pclk = ~apb_pclk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    bring_up();
    case (test_name)
      "workload": test_workload();
      "ecc": test_ecc();
      "epoch": test_epoch();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "regs": test_regs();
      "writes": test_writes();
      "rewrite": test_rewrite();
      "model_cex": test_model_cex();
      "random": test_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    quiesce();
    finish_run();
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    foreach (changes[i]) begin
      if (changes[i].optional) fail("an optional write was never settled");
    end
    $display("SUMMARY run %s: %0d results checked (%0d with an open write or window), %0d taken, %0d writes, %0d commits, %0d ACKs, %0d unexpected and %0d ignored messages, %0d core resets",
             test_name, results_checked, results_ambiguous, takes_total, writes_done, commits_applied, acks_seen, unexpected_total,
             ignored_total, reset_count);
    $display("SUMMARY rules seen: %0d %0d %0d %0d %0d %0d %0d %0d %0d (rules 1 to 9); max latency %0d; longest drain %0.1f ns",
             results_by_rule[1], results_by_rule[2], results_by_rule[3], results_by_rule[4], results_by_rule[5],
             results_by_rule[6], results_by_rule[7], results_by_rule[8], results_by_rule[9], max_latency, drain_max_ns);
    $display("SUMMARY APB accesses: %0d in the APB domain, %0d refused, %0d through the core channel; at most %0d wait states; STATUS.busy read 1 up to edge %0d after a TW_CMD's PREADY edge",
             acc_count[APB_LOCAL], acc_count[APB_REFUSED], acc_count[APB_CORE], acc_most_waits, busy_most_edges);
    if (results_checked == 0) fail("no result was checked");
    if (acc_count[APB_CORE] == 0) fail("no core register access was checked");
    if (unsure_watched != 0)
      note($sformatf("%0d results read an entry whose TW_CMD a core reset ended with PSLVERR, and were compared across the pipes only", unsure_watched));
    if (unsure_skipped != 0) begin
      note($sformatf("%0d results read an entry whose TW_CMD a core reset ended with PSLVERR before the write was repeated, and were not judged", unsure_skipped));
      if (failures == 0) bench_bug("entries cut by a core reset were read before the repeat without a failure");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $error("run %s failed with %0d failures", test_name, failures);
      $finish;
    end
  endtask

endmodule
