  // STANDARD TABLES
  typedef struct {
    logic [19:0] nhid;
    int way;
    bit valid;
    logic [7:0] version;
    logic [7:0] ifidx;
    logic [8:0] encptr;
  } route_t;

  route_t routes [$];
  logic [19:0] miss_ids [$];
  int ifc_list [$];
  int enc_list [$];
  logic [119:0] ifc_now [256];
  logic [119:0] enc_now [512];

  localparam logic [31:0] MASK = 32'h0000_022E;   // chips 1, 2, 3, 5 and 9
  localparam logic [4:0] CHIP = 5'd3;

  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic logic [8:0] std_set(int bank, int i);
    return 9'(bank * 256 + 16 + 29 * i);
  endfunction

  function automatic logic [119:0] route_data(route_t r);
    return adj_entry(r.valid, r.nhid, r.version, r.ifidx, r.encptr);
  endfunction

  function automatic route_t make_route(logic [8:0] set, int way, logic [10:0] upper, logic [7:0] version,
                                        logic [7:0] ifidx, logic [8:0] encptr);
    route_t r;
    r.nhid = nhid_in_set(set, upper);
    r.way = way;
    r.valid = 1;
    r.version = version;
    r.ifidx = ifidx;
    r.encptr = encptr;
    return r;
  endfunction

  function automatic void add_route(route_t r);
    plan_route(r.nhid, r.way, r.version, r.ifidx, r.encptr);
    routes.push_back(r);
  endfunction

  task automatic build_standard(int sets_per_bank, int per_set, logic [7:0] version_even, logic [7:0] version_odd);
    int k;
    k = 0;
    for (int i = 0; i < 8; i++) ifc_list.push_back(3 + 11 * i);
    for (int i = 0; i < 6; i++) enc_list.push_back(5 + 7 * i);
    for (int i = 0; i < 6; i++) enc_list.push_back(265 + 13 * i);
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < sets_per_bank; i++) begin
        logic [8:0] set;
        set = std_set(b, i);
        for (int w = 0; w < per_set && w < adj_ways; w++) begin
          add_route(make_route(set, w, {2'(k), 9'(64 + k)}, k % 2 == 1 ? version_odd : version_even,
                               8'(ifc_list[k % 8]), 9'(enc_list[(k * 5) % 12])));
          k++;
        end
        plan_empty_set(set);
        miss_ids.push_back(nhid_in_set(set, 11'(1024 + 64 * b + i)));
      end
    end
    write_planned_sets();
    foreach (ifc_list[i]) begin
      ifc_now[ifc_list[i]] = random_ifc();
      write_ifc(ifc_list[i], ifc_now[ifc_list[i]]);
    end
    foreach (enc_list[i]) begin
      enc_now[enc_list[i]] = random_enc();
      write_enc(enc_list[i], enc_now[enc_list[i]]);
    end
  endtask

  task automatic rewrite_route(int k, route_t r);
    routes[k] = r;
    write_adj(r.nhid, r.way, route_data(r));
  endtask

  // FORWARD for every tag of the current window
  function automatic bit forwards_all(route_t r);
    if (!r.valid) return 0;
    for (int i = 0; i < int'(ep.width); i++) begin
      if (trails(r.version, ep.high - 8'(i))) return 0;
    end
    return 1;
  endfunction

  function automatic void pool_clear();
    for (int p = 0; p < 4; p++) pool[p].delete();
  endfunction

  function automatic void pool_all(int dens, bit misses);
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      foreach (routes[i]) pool[p].push_back(routes[i].nhid);
      if (misses) foreach (miss_ids[i]) pool[p].push_back(miss_ids[i]);
      density[p] = dens;
    end
  endfunction

  function automatic void lookup_all(logic [19:0] nhid, logic [7:0] tag, int count = 3);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < count; i++) directed[p].push_back({1'b1, make_request(p, nhid, tag)});
    end
  endfunction

  task automatic settle(int extra = 16);
    int guard;
    guard = 0;
    while (directed[0].size() + directed[1].size() + directed[2].size() + directed[3].size() > 0 && guard < 20000) begin
      @(negedge core_clk);
      guard++;
    end
    cycles(extra);
  endtask

  function automatic int count_takes();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++) total += takes_definite[p];
    return total;
  endfunction

  task automatic expect_takes(int prior, int want, string what);
    cycles(20);
    if (count_takes() - prior != want)
      fail($sformatf("%s: %0d lookups lost their read to the write, expected %0d (per pipe %0d %0d %0d %0d, possible %0d %0d %0d %0d)",
                     what, count_takes() - prior, want, takes_definite[0], takes_definite[1], takes_definite[2], takes_definite[3],
                     takes_possible[0], takes_possible[1], takes_possible[2], takes_possible[3]));
  endtask

  task automatic ack_all(logic [7:0] e, logic [3:0] a, logic [4:0] except = 5'd31);
    for (int c = 0; c < 32; c++) begin
      if (MASK[c] && c != int'(CHIP) && c != int'(except)) send(ACK, 5'(c), e, a);
    end
  endtask

  // LOST WRITES
  write_t refused_writes [$];
  int refused_groups [$];

  // Pipe 0 idle, pipes 1 to 3 reading another set of the same bank in every cycle, so only
  // slice 0 can drain a write to this set before its take.
  function automatic void hold_off_slices(logic [8:0] set);
    pool_clear();
    for (int p = 0; p < 4; p++) density[p] = p == 0 ? 0 : 100;
    for (int p = 1; p < 4; p++) begin
      foreach (routes[i]) if (set_of(routes[i].nhid)[8] == set[8] && set_of(routes[i].nhid) != set) pool[p].push_back(routes[i].nhid);
      foreach (miss_ids[i]) if (set_of(miss_ids[i])[8] == set[8] && set_of(miss_ids[i]) != set) pool[p].push_back(miss_ids[i]);
    end
    tag_mode = 0;
  endfunction

  task automatic core_reset_pulse(int hold = 10);
    core_reset_assert();
    pool_clear();
    cycles(hold);
    core_reset_release();
    wait_core_ready();
  endtask

  // software rule after STATUS.lost: clear it, then repeat in order every write whose TW_CMD
  // ended with PSLVERR. A write that ended with OKAY is not repeated.
  task automatic recover_lost(string what);
    bit err;
    reg_write(A_STATUS_CLEAR, 32'h4);
    reg_expect(A_STATUS, 32'h1, '1, {what, ": STATUS after the clear"});
    foreach (refused_writes[i])
      table_write(refused_groups[i], refused_writes[i].index, refused_writes[i].way, refused_writes[i].data, refused_writes[i].mask, 0, err);
    refused_writes.delete();
    refused_groups.delete();
    wait_drained({what, ": repeats"});
  endtask

  task automatic rejoin(logic [7:0] high);
    set_participants(MASK, CHIP);
    set_window(high, 8'd32);
  endtask

  // every pipe asks for the route a few times, so all four copies are compared
  task automatic probe_route(route_t r);
    pool_clear();
    for (int p = 0; p < 4; p++) density[p] = 0;
    lookup_all(r.nhid, ep.high, 3);
    settle(4);
  endtask

  // one request word on all four pipes at the same edge, whose results must be identical
  task automatic probe_agree(logic [19:0] nhid, logic [7:0] tag, string what);
    logic [63:0] w;
    pool_clear();
    for (int p = 0; p < 4; p++) density[p] = 0;
    settle(0);
    w = make_request(0, nhid, tag);
    watch_word = w;
    for (int p = 0; p < 4; p++) begin
      watch_seen[p] = 0;
      directed[p].push_back({1'b1, w});
    end
    watch_on = 1;
    settle(16);
    watch_on = 0;
    for (int p = 0; p < 4; p++) begin
      if (!watch_seen[p]) begin
        fail($sformatf("%s: no result on pipe %0d for request %h", what, p, w));
      end else if (p > 0 && watch_seen[0] && watch_at[p] != watch_at[0]) begin
        bench_bug($sformatf("%s: request captured at edge %0d on pipe %0d, at edge %0d on pipe 0", what, watch_at[p], p, watch_at[0]));
      end else if (p > 0 && watch_seen[0] && watch_res[p] != watch_res[0]) begin
        fail($sformatf("%s: request %h captured at edge %0d on every pipe\n      pipe 0 returned %s\n      pipe %0d returned %s",
                       what, w, watch_at[0], describe(result_t'(watch_res[0])), p, describe(result_t'(watch_res[p]))));
      end
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int prior;
    int x;
    int y;
    int target;
    int wl;
    real rate;
    route_t r;

    set_participants(MASK, CHIP);
    build_standard(4, 3, 8'd100, 8'd110);
    set_window(8'd100, 8'd64);
    pool_all(100, 1);
    tag_mode = 1;
    rate_on = 1;
    cycles(150);

    // writes to entries under lookup, drained in the gaps of mixed traffic
    for (int i = 0; i < 3; i++) begin
      x = ifc_list[i * 3];
      ifc_now[x] = random_ifc();
      write_ifc(x, ifc_now[x]);
      wait_drained("interface write");
      cycles(30);
    end
    for (int i = 0; i < 3; i++) begin
      y = enc_list[i * 5];
      enc_now[y] = random_enc();
      write_enc(y, enc_now[y]);
      wait_drained("encap write");
      cycles(30);
    end
    for (int i = 0; i < 5; i++) begin
      target = (i * 7) % routes.size();
      r = routes[target];
      case (i)
        0: r.ifidx = 8'(ifc_list[(i + 5) % 8]);
        1: r.encptr = 9'(enc_list[(i + 7) % 12]);
        2: r.version = 8'd90;
        3: r.valid = 0;
        default: r.version = 8'd110;
      endcase
      rewrite_route(target, r);
      wait_drained("adjacency write");
      cycles(30);
    end

    // interface write that cannot drain, as every lookup forwards through another entry
    x = ifc_list[1];
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (forwards_all(routes[i]) && routes[i].ifidx != 8'(x)) pool[p].push_back(routes[i].nhid);
    tag_mode = 0;
    cycles(70);
    prior = count_takes();
    ifc_now[x] = random_ifc();
    write_ifc(x, ifc_now[x]);
    wait_drained("interface write under full traffic");
    expect_takes(prior, 4, "interface write under full traffic");

    // adjacency write that cannot drain, as every lookup reads bank 0 away from the written set.
    // None of them would recirculate anyway, so each taken lookup shows.
    target = 0;
    r = routes[target];
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      foreach (routes[i]) if (set_of(routes[i].nhid) != set_of(r.nhid) && !set_of(routes[i].nhid)[8] && forwards_all(routes[i])) pool[p].push_back(routes[i].nhid);
      foreach (miss_ids[i]) if (set_of(miss_ids[i]) != set_of(r.nhid) && !set_of(miss_ids[i])[8]) pool[p].push_back(miss_ids[i]);
    end
    tag_mode = 0;
    cycles(70);
    prior = count_takes();
    r.encptr = 9'(enc_list[3]);
    rewrite_route(target, r);
    wait_drained("adjacency write under full traffic");
    expect_takes(prior, 4, "adjacency write under full traffic");

    // encap write that cannot drain, as every lookup forwards through another bank 1 entry
    y = enc_list[8];
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (forwards_all(routes[i]) && routes[i].encptr[8] && routes[i].encptr != 9'(y)) pool[p].push_back(routes[i].nhid);
    if (pool[0].size() == 0) bench_bug("no route for the encap take");
    tag_mode = 0;
    cycles(70);
    prior = count_takes();
    enc_now[y] = random_enc();
    write_enc(y, enc_now[y]);
    wait_drained("encap write under full traffic");
    expect_takes(prior, 4, "encap write under full traffic");

    // epoch 101, one ACK ahead of the PREPARE
    pool_all(100, 1);
    tag_mode = 1;
    cycles(40);
    send(ACK, 5'd2, 8'd101, 4'd1);
    send(PREPARE, 5'd1, 8'd101, 4'd1);
    send(ACK, 5'd5, 8'd101, 4'd1);
    flush_messages(2);
    prior = acks_seen;
    arm(8'd101);
    wait_ack(prior, "epoch 101");
    send(ACK, 5'd9, 8'd101, 4'd1);
    send(ACK, 5'd1, 8'd101, 4'd1);
    flush_messages(2);

    // window latency, with every pipe asking for tag 101 in every cycle while the COMMIT arrives
    probe_tag = 8'd101;
    for (int p = 0; p < 4; p++) begin
      probe_first_forward[p] = NEVER;
      probe_last_recirculate[p] = NEVER;
    end
    probe_on = 1;
    for (int p = 0; p < 4; p++) begin
      int k;
      k = 0;
      for (int i = 0; i < 80; i++) begin
        while (!(routes[k % routes.size()].valid && routes[k % routes.size()].version == 8'd110)) k++;
        directed[p].push_back({1'b1, make_request(p, routes[k % routes.size()].nhid, 8'd101)});
        k++;
      end
    end
    send(COMMIT, 5'd1, 8'd101, 4'd1, 30);
    flush_messages(0);
    settle(20);
    probe_on = 0;
    expect_model(ep.high == 8'd101, "commit of epoch 101");
    wl = int'(probe_first_forward[0]) + 4 - int'(last_commit_edge);
    for (int p = 0; p < 4; p++) begin
      if (probe_first_forward[p] == NEVER) fail($sformatf("pipe %0d never forwarded tag 101 after the COMMIT", p));
      else if (probe_first_forward[p] != probe_first_forward[0])
        fail($sformatf("pipe %0d switched to the new window at edge %0d, pipe 0 at edge %0d", p, probe_first_forward[p], probe_first_forward[0]));
      if (probe_last_recirculate[p] != NEVER && probe_last_recirculate[p] > probe_first_forward[p])
        fail($sformatf("pipe %0d returned to the old window at edge %0d", p, probe_last_recirculate[p]));
    end
    note($sformatf("COMMIT captured at edge %0d, first request on the new window at edge %0d", last_commit_edge, probe_first_forward[0]));

    pool_all(100, 1);
    tag_mode = 1;
    cycles(400);
    for (int p = 0; p < 4; p++) density[p] = 0;
    cycles(20);
    rate_on = 0;
    rate = rate_last > rate_first ? real'(rate_count) / real'(rate_last - rate_first + 1) : 0.0;
    check_counters("workload");

    $display("FIGURE resolutions_per_cycle %0.4f", rate);
    $display("FIGURE resolve_latency_cycles %0d", max_latency);
    $display("FIGURE window_latency_cycles %0d", wl);
    note($sformatf("%0d results from edge %0d to %0d", rate_count, rate_first, rate_last));
    if (rate < 4.0) fail($sformatf("%0.4f results per cycle under full traffic, expected 4", rate));
    if (max_latency > 12) fail($sformatf("resolve latency %0d cycles, limit 12", max_latency));
    if (wl > 4) fail($sformatf("window latency %0d cycles, limit 4", wl));
    if (wl != 3) fail($sformatf("window latency %0d cycles; a COMMIT at edge C changes the window after edge C + 3", wl));
  endtask

  // ECC
  // Every used data bit of the hit entries is 1, so a wrong repair at any position shows. Tags
  // 254 and 255 between them show a change in any bit of version 255, and the entries that a
  // changed ifindex or encap pointer would reach hold other data.
  task automatic sweep_positions();
    logic [19:0] key;
    logic [8:0] set;
    logic [119:0] hit;
    bit err;
    key = 20'hFFFFF;
    set = set_of(key);
    hit = adj_entry(1, key, 8'hFF, 8'hFF, 9'h1FF);
    ifc_now[255] = ifc_entry(48'hFFFF_FFFF_FFFF, 12'hFFF, 1);
    write_ifc(255, ifc_now[255]);
    enc_now[511] = enc_entry(48'hFFFF_FFFF_FFFF, 2'd3, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF);
    write_enc(511, enc_now[511]);
    for (int b = 0; b < 9; b++) begin
      if (b < 8) write_ifc(255 - (1 << b), random_ifc());
      write_enc(511 - (1 << b), random_enc());
    end
    set_window(8'd255, 8'd16);
    for (int w = 0; w < adj_ways; w++) begin
      for (int v = 0; v < adj_ways; v++) begin
        if (v != w) table_write(ADJ, int'(set), v, adj_entry(0, nhid_in_set(set, 11'(v + 1)), 8'hFF, 8'hFF, 9'h1FF), '0, 0, err);
      end
      for (int pos = 0; pos <= 64; pos++) begin
        table_write(ADJ, int'(set), w, hit, pos < 64 ? 128'd1 << pos : '0, 0, err);
        lookup_all(key, 8'd254, 1);
        lookup_all(key, 8'd255, 1);
        settle(1);
      end
    end
    for (int g = IFC; g <= ENC; g++) begin
      for (int pos = 0; pos <= 128; pos++) begin
        if (g == IFC) table_write(IFC, 255, 0, ifc_now[255], pos < 128 ? 128'd1 << pos : '0, 0, err);
        else table_write(ENC, 511, 0, enc_now[511], pos < 128 ? 128'd1 << pos : '0, 0, err);
        lookup_all(key, 8'd255, 1);
        settle(1);
      end
    end
    wait_drained("single errors at every position");
  endtask

  // Double errors at every pair of positions whose indices differ in one bit. The syndrome is
  // then that bit alone, so a decoder that miscounts one position can take the pair for clean.
  task automatic sweep_pairs();
    logic [19:0] key;
    logic [8:0] set;
    logic [119:0] hit;
    bit err;
    key = 20'hFFFFF;
    set = set_of(key);
    hit = adj_entry(1, key, 8'hFF, 8'hFF, 9'h1FF);
    for (int g = ADJ; g <= ENC; g++) begin
      int bits;
      int ways;
      bits = group_bits(g);
      ways = g == ADJ ? adj_ways : 1;
      for (int w = 0; w < ways; w++) begin
        if (g == ADJ) begin
          for (int v = 0; v < adj_ways; v++) begin
            if (v != w) table_write(ADJ, int'(set), v, adj_entry(0, nhid_in_set(set, 11'(v + 1)), 8'hFF, 8'hFF, 9'h1FF), '0, 0, err);
          end
        end
        for (int b = 1; b < bits; b = b * 2) begin
          for (int pos = 0; pos < bits; pos++) begin
            logic [127:0] m;
            if ((pos & b) != 0) continue;
            m = (128'd1 << pos) | (128'd1 << (pos + b));
            case (g)
              ADJ: table_write(ADJ, int'(set), w, hit, m, 0, err);
              IFC: table_write(IFC, 255, 0, ifc_now[255], m, 0, err);
              default: table_write(ENC, 511, 0, enc_now[511], m, 0, err);
            endcase
            lookup_all(key, 8'd255, 1);
            settle(1);
          end
        end
        case (g)
          ADJ: table_write(ADJ, int'(set), w, hit, '0, 0, err);
          IFC: table_write(IFC, 255, 0, ifc_now[255], '0, 0, err);
          default: table_write(ENC, 511, 0, enc_now[511], '0, 0, err);
        endcase
      end
    end
    wait_drained("double errors at every pair one index bit apart");
  endtask

  task automatic test_ecc();
    route_t r;
    route_t other;
    route_t old_route;
    int x;
    int y;
    int positions64 [16] = '{0, 1, 2, 3, 4, 5, 7, 8, 15, 16, 31, 32, 33, 47, 62, 63};
    int positions128 [12] = '{0, 1, 2, 3, 8, 16, 63, 64, 65, 100, 119, 127};
    logic [127:0] m;

    set_participants(MASK, CHIP);
    build_standard(2, 3, 8'd30, 8'd30);
    r = routes[0];
    other = routes[1];
    x = int'(r.ifidx);
    y = int'(r.encptr);
    // a route using the same entries whose version trails every tag of the window
    old_route = make_route(std_set(0, 5), 0, 11'd900, 8'd10, r.ifidx, r.encptr);
    add_route(old_route);
    write_planned_sets();
    tag_mode = 0;

    // double error before the window is loaded, where rule 1 comes first
    write_adj(r.nhid, r.way, route_data(r), 128'h0000_0208);
    wait_drained("double error");
    lookup_all(r.nhid, 8'd30, 2);
    lookup_all(r.nhid, 8'd0, 1);
    settle();

    set_window(8'd30, 8'd16);
    // rule 3 ahead of the window, the key and every other way
    lookup_all(r.nhid, 8'd30, 2);
    lookup_all(r.nhid, 8'd100, 2);
    lookup_all(other.nhid, 8'd25, 2);
    lookup_all(miss_ids[0], 8'd25, 1);
    settle();
    foreach (positions64[i]) begin
      write_adj(r.nhid, r.way, route_data(r), 128'd1 << positions64[i]);
      wait_drained("single error, adjacency");
      lookup_all(r.nhid, 8'd30 - 8'(i % 5), 2);
      lookup_all(other.nhid, 8'd29, 1);
      settle(4);
    end
    foreach (positions64[i]) begin
      if (i % 2 == 0) continue;
      m = (128'd1 << positions64[i]) | (128'd1 << positions64[(i + 5) % 16]);
      write_adj(r.nhid, r.way, route_data(r), m);
      wait_drained("double error, adjacency");
      lookup_all(r.nhid, 8'd28, 1);
      lookup_all(other.nhid, 8'd28, 1);
      settle(4);
    end
    write_adj(r.nhid, r.way, route_data(r));
    // errors in a way that does not hit
    write_adj(other.nhid, other.way, route_data(other), 128'd1 << 40);
    wait_drained("single error, other way");
    lookup_all(r.nhid, 8'd30, 2);
    settle(4);
    write_adj(other.nhid, other.way, route_data(other), 128'h3);
    wait_drained("double error, other way");
    lookup_all(r.nhid, 8'd30, 2);
    settle(4);
    write_adj(other.nhid, other.way, route_data(other));
    if (adj_ways > 3) begin
      write_adj(nhid_in_set(set_of(r.nhid), 11'd2000), adj_ways - 1, adj_entry(0, nhid_in_set(set_of(r.nhid), 11'd2000), 8'd0, 8'd0, 9'd0), 128'h30);
      wait_drained("double error, last way");
      lookup_all(r.nhid, 8'd30, 2);
      settle(4);
      write_adj(nhid_in_set(set_of(r.nhid), 11'd2000), adj_ways - 1, adj_entry(0, nhid_in_set(set_of(r.nhid), 11'd2000), 8'd0, 8'd0, 9'd0));
    end

    // interface word
    foreach (positions128[i]) begin
      write_ifc(x, ifc_now[x], 128'd1 << positions128[i]);
      wait_drained("single error, interface");
      lookup_all(r.nhid, 8'd30, 2);
      settle(4);
    end
    write_ifc(x, ifc_now[x], (128'd1 << 5) | (128'd1 << 70));
    wait_drained("double error, interface");
    lookup_all(r.nhid, 8'd30, 2);
    lookup_all(r.nhid, 8'd60, 1);
    lookup_all(old_route.nhid, 8'd29, 1);
    lookup_all(miss_ids[1], 8'd29, 1);
    settle();

    // encap word, and both at once
    foreach (positions128[i]) begin
      write_enc(y, enc_now[y], 128'd1 << positions128[i]);
      wait_drained("single error, encap");
      lookup_all(r.nhid, 8'd27, 2);
      settle(4);
    end
    write_enc(y, enc_now[y], (128'd1 << 127) | (128'd1 << 0));
    wait_drained("double error, encap");
    lookup_all(r.nhid, 8'd30, 2);
    lookup_all(r.nhid, 8'd200, 1);
    lookup_all(old_route.nhid, 8'd29, 1);
    settle();
    write_ifc(x, ifc_now[x], 128'd1 << 9);
    wait_drained("single error, interface, with encap double");
    lookup_all(r.nhid, 8'd30, 2);
    settle();
    write_ifc(x, ifc_now[x]);
    write_enc(y, enc_now[y], 128'd1 << 77);
    wait_drained("single errors in both");
    write_adj(r.nhid, r.way, route_data(r), 128'd1 << 13);
    wait_drained("single errors in all three");
    lookup_all(r.nhid, 8'd30, 2);
    settle();
    write_enc(y, enc_now[y]);
    write_adj(r.nhid, r.way, route_data(r));
    wait_drained("restore");

    // the same with traffic on every pipe
    pool_all(100, 1);
    tag_mode = 1;
    write_ifc(x, ifc_now[x], 128'd1 << 33);
    wait_drained("single error under traffic");
    cycles(100);
    write_enc(y, enc_now[y], 128'h81);
    wait_drained("double error under traffic");
    cycles(100);
    pool_clear();
    sweep_positions();
    sweep_pairs();
    check_counters("ecc");
  endtask

  // EPOCH PROTOCOL
  task automatic send_every_kind(logic [4:0] source, logic [7:0] e, logic [3:0] a);
    logic [3:0] kinds [8] = '{4'd0, PREPARE, ACK, COMMIT, ABORT, 4'd5, 4'd8, 4'd15};
    foreach (kinds[i]) send(kinds[i], source, e, a);
  endtask

  task automatic random_epoch_phase(int steps);
    for (int i = 0; i < steps; i++) begin
      int roll;
      roll = $urandom_range(99);
      if (roll < 62) begin
        logic [3:0] kind;
        logic [4:0] source;
        logic [7:0] e;
        logic [3:0] a;
        int pick;
        pick = $urandom_range(99);
        kind = pick < 25 ? PREPARE : pick < 60 ? ACK : pick < 78 ? COMMIT : pick < 93 ? ABORT : 4'($urandom_range(15, 5));
        pick = $urandom_range(99);
        if (pick < 78) begin
          do source = 5'($urandom); while (!MASK[source] || source == CHIP);
        end else begin
          source = 5'($urandom);
        end
        pick = $urandom_range(99);
        e = pick < 45 ? ep.high + 8'd1 : pick < 60 ? ep.high + 8'd2 : pick < 80 ? ep.p : pick < 90 ? ep.high : 8'($urandom);
        pick = $urandom_range(99);
        a = pick < 50 ? ep.a : pick < 70 ? ep.aa : 4'($urandom);
        send(kind, source, e, a);
        if ($urandom_range(3) == 0) flush_messages(0);
      end else if (roll < 72) begin
        int pick;
        logic [7:0] e;
        pick = $urandom_range(3);
        e = pick == 0 ? ep.high + 8'd1 : pick == 1 ? ep.high + 8'd2 : pick == 2 ? ep.p : 8'($urandom);
        if ($urandom_range(4) == 0) begin
          flush_messages(0);
          arm(e, int'(ep.aborts + 4'($urandom_range(15, 1))));
        end else begin
          arm(e);
        end
      end else if (roll < 80) begin
        flush_messages(2);
        if (!ep.pending) begin
          epoch_round(5'd1 + 5'($urandom_range(1)), 4'($urandom));
        end else if (ep.armed && ep.q == ep.p) begin
          wait_ack(ep.ack_sent ? acks_seen - 1 : acks_seen, "random phase");
          ack_all(ep.p, ep.a);
          send(COMMIT, 5'd2, ep.p, ep.a);
        end else begin
          send(ABORT, 5'd5, ep.p, ep.a);
        end
      end else if (roll < 85) begin
        flush_messages(2);
        set_window(ep.high + 8'($urandom_range(3)), 8'($urandom_range(128, 1)));
      end else if (roll < 90) begin
        check_epoch_regs("random phase");
      end else if (roll < 95) begin
        ready_mode = $urandom_range(2);
        ready_low_until = cyc + $urandom_range(80, 5);
      end else begin
        cycles($urandom_range(20));
      end
    end
    ready_mode = 0;
    flush_messages(8);
  endtask

  // ARM(E + 1) against COMMIT(E) with our ACK(E) sent. The COMMIT is sent 0 to 7 cycles after
  // the ARM's access phase starts, so the ARM reaches the controller before it, in the same
  // cycle and after it. The ready epoch is E + 1 in every order, so the arm must survive.
  task automatic arm_across_commit(logic [4:0] leader);
    logic [7:0] e;
    int unsigned prior;
    e = ep.high + 8'd1;
    send(PREPARE, leader, e, 4'd0);
    flush_messages(2);
    prior = acks_seen;
    arm(e);
    wait_ack(prior, $sformatf("epoch %0d", e));
    for (int pass = 0; pass < 2; pass++) begin
      for (int gap = 0; gap < 8; gap++) begin
        ack_all(e, ep.a);
        flush_messages(2);
        allow_concurrent = 1;
        fork
          arm(e + 8'd1);
          begin
            wait (apb_psel && apb_penable && apb_paddr == A_ARM);
            send(COMMIT, leader, e, ep.a, gap);
          end
        join
        flush_messages(2);
        allow_concurrent = 0;
        expect_model(ep.high == e && !ep.pending && ep.armed && ep.q == e + 8'd1,
                     $sformatf("COMMIT(%0d) %0d cycles into ARM(%0d)", e, gap, e + 8'd1));
        e = e + 8'd1;
        prior = acks_seen;
        send(PREPARE, leader, e, 4'(gap + 8 * pass));
        wait_ack(prior, $sformatf("epoch %0d armed with COMMIT(%0d) %0d cycles into the access", e, e - 8'd1, gap));
      end
      check_epoch_regs($sformatf("ARM against COMMIT, pass %0d", pass));
    end
    ack_all(e, ep.a);
    send_check(COMMIT, leader, e, ep.a);
  endtask

  task automatic test_epoch();
    int unsigned prior;
    int unsigned transfers;

    build_standard(2, 2, 8'd20, 8'd40);
    pool_all(30, 1);
    tag_mode = 1;

    // window not loaded
    set_participants(MASK, CHIP);
    send_every_kind(5'd1, 8'd1, 4'd0);
    send_every_kind(5'd4, 8'd1, 4'd0);
    check_epoch_regs("window not loaded");
    expect_model(ep.unexpected_count == 16, "16 unexpected messages");

    // loaded and idle
    set_window(8'd20, 8'd16);
    send_check(PREPARE, 5'd1, 8'd22, 4'd0);
    send_check(PREPARE, 5'd1, 8'd20, 4'd0);
    send_check(COMMIT, 5'd1, 8'd21, 4'd0);
    send_check(ABORT, 5'd1, 8'd21, 4'd0);
    send_check(ACK, 5'd2, 8'd22, 4'd0);
    send_check(ACK, 5'd2, 8'd20, 4'd0);
    send_check(4'd0, 5'd1, 8'd21, 4'd0);
    send_check(4'd7, 5'd1, 8'd21, 4'd0);
    send_check(PREPARE, 5'd4, 8'd21, 4'd0);
    send_check(ACK, 5'd7, 8'd21, 4'd0);
    send_check(COMMIT, 5'd31, 8'd21, 4'd0);
    check_epoch_regs("idle, unexpected messages");
    send_check(ACK, 5'd1, 8'd21, 4'd3);
    send_check(ACK, 5'd9, 8'd21, 4'd3);
    check_epoch_regs("idle, ACKs ahead of the PREPARE");
    send_check(ACK, 5'd2, 8'd21, 4'd4);
    check_epoch_regs("idle, ACK of another attempt");
    expect_model(ep.ackset == 32'h4, "acknowledge set restarted");
    send_check(PREPARE, 5'd1, 8'd21, 4'd4);
    check_epoch_regs("PREPARE keeps the set of its attempt");
    expect_model(ep.pending && ep.ackset == 32'h4, "pending with the early ACK kept");

    // pending, not armed
    send_check(PREPARE, 5'd1, 8'd21, 4'd4);
    send_check(COMMIT, 5'd1, 8'd21, 4'd4);
    send_check(ACK, 5'd5, 8'd21, 4'd5);
    send_check(ABORT, 5'd1, 8'd21, 4'd5);
    send_check(ABORT, 5'd1, 8'd22, 4'd4);
    send_check(COMMIT, 5'd1, 8'd20, 4'd4);
    send_check(ACK, 5'd4, 8'd21, 4'd4);
    send_check(4'd6, 5'd2, 8'd21, 4'd4);
    send_check(ACK, 5'd5, 8'd21, 4'd4);
    check_epoch_regs("pending, not armed");
    expect_model(ep.pending && !ep.ack_sent && ep.ackset == 32'h24, "pending, not armed");

    // armed, so our ACK goes out
    prior = acks_seen;
    arm(8'd21);
    wait_ack(prior, "pending and armed");
    check_epoch_regs("pending, ACK sent");
    send_check(PREPARE, 5'd2, 8'd21, 4'd4);
    send_check(ACK, 5'd9, 8'd21, 4'd5);
    send_check(COMMIT, 5'd1, 8'd21, 4'd5);
    send_check(COMMIT, 5'd1, 8'd22, 4'd4);
    send_check(ABORT, 5'd1, 8'd21, 4'd3);
    send_check(COMMIT, 5'd7, 8'd21, 4'd4);
    send_check(4'd9, 5'd1, 8'd21, 4'd4);
    send_check(ACK, 5'd9, 8'd21, 4'd4);
    check_epoch_regs("pending, ACK sent, more messages");

    // early PREPARE held
    send_check(PREPARE, 5'd2, 8'd22, 4'd7);
    check_epoch_regs("early PREPARE held");
    expect_model(ep.early && ep.ea == 4'd7, "early PREPARE held");
    send_check(PREPARE, 5'd5, 8'd22, 4'd8);
    send_check(PREPARE, 5'd1, 8'd23, 4'd7);
    send_check(ACK, 5'd2, 8'd22, 4'd7);
    send_check(COMMIT, 5'd2, 8'd22, 4'd7);
    send_check(ABORT, 5'd2, 8'd22, 4'd8);
    send_check(ABORT, 5'd2, 8'd23, 4'd7);
    send_check(PREPARE, 5'd4, 8'd22, 4'd7);
    send_check(4'd0, 5'd9, 8'd22, 4'd7);
    check_epoch_regs("early PREPARE held, more messages");

    // epoch 22 armed before COMMIT(21), and the held PREPARE(22) applied and acknowledged after it
    arm(8'd22);
    prior = acks_seen;
    send_check(COMMIT, 5'd1, 8'd21, 4'd4);
    wait_ack(prior, "early PREPARE applied after COMMIT");
    check_epoch_regs("COMMIT with an incomplete set, early PREPARE applied");
    expect_model(ep.high == 8'd21 && ep.pending && ep.p == 8'd22 && ep.ack_sent && ep.mismatch_count == 1, "early PREPARE applied");
    ack_all(8'd22, 4'd7);
    send_check(COMMIT, 5'd2, 8'd22, 4'd7);
    check_epoch_regs("COMMIT 22");

    // epoch 24 armed together with COMMIT(23)
    send_check(PREPARE, 5'd1, 8'd23, 4'd1);
    flush_messages(2);
    prior = acks_seen;
    arm(8'd23);
    wait_ack(prior, "epoch 23");
    ack_all(8'd23, 4'd1);
    flush_messages(2);
    allow_concurrent = 1;
    fork
      arm(8'd24);
      begin
        wait (apb_psel && apb_penable && apb_paddr == A_ARM);
        send(COMMIT, 5'd1, 8'd23, 4'd1);
      end
    join
    flush_messages(2);
    allow_concurrent = 0;
    expect_model(ep.high == 8'd23 && ep.armed && ep.q == 8'd24, "armed for 24 after COMMIT 23");
    check_epoch_regs("ARM together with COMMIT");
    prior = acks_seen;
    send_check(PREPARE, 5'd5, 8'd24, 4'd2);
    wait_ack(prior, "epoch 24 armed together with COMMIT 23");

    // epoch 25 armed just after COMMIT(24)
    ack_all(8'd24, 4'd2);
    send_check(COMMIT, 5'd5, 8'd24, 4'd2);
    flush_messages(0);
    arm(8'd25);
    prior = acks_seen;
    send_check(PREPARE, 5'd9, 8'd25, 4'd0);
    wait_ack(prior, "epoch 25 armed after COMMIT 24");
    send_check(ABORT, 5'd9, 8'd25, 4'd0);
    check_epoch_regs("ABORT after our ACK");
    expect_model(!ep.pending && !ep.armed, "ABORT disarms");

    // ACK from an aborted attempt, with high = 4
    set_window(8'd4, 8'd16);
    send_check(PREPARE, 5'd1, 8'd5, 4'd0);
    flush_messages(2);
    prior = acks_seen;
    arm(8'd5);
    wait_ack(prior, "epoch 5 attempt 0");
    send_check(ABORT, 5'd1, 8'd5, 4'd0);
    send_check(PREPARE, 5'd1, 8'd5, 4'd1);
    flush_messages(2);
    prior = acks_seen;
    cycles(150);
    if (acks_seen != prior) fail("ACK for attempt 1 sent before the epoch was armed again");
    send_check(COMMIT, 5'd1, 8'd5, 4'd1);
    check_epoch_regs("COMMIT without our ACK");
    expect_model(ep.pending && ep.unexpected_last == epoch_msg(COMMIT, 5'd1, 8'd5, 4'd1), "COMMIT without our ACK is unexpected");
    arm(8'd5);
    wait_ack(prior, "epoch 5 attempt 1 after the arm");
    ack_all(8'd5, 4'd1);
    send_check(COMMIT, 5'd1, 8'd5, 4'd1);
    check_epoch_regs("COMMIT of attempt 1");
    expect_model(ep.high == 8'd5 && !ep.pending, "epoch 5 committed");

    // early PREPARE dropped with the pending epoch's ABORT
    send_check(PREPARE, 5'd2, 8'd6, 4'd3);
    send_check(PREPARE, 5'd5, 8'd7, 4'd4);
    check_epoch_regs("early PREPARE before ABORT");
    send_check(ABORT, 5'd2, 8'd6, 4'd3);
    send_check(PREPARE, 5'd5, 8'd7, 4'd4);
    check_epoch_regs("early PREPARE dropped on ABORT");
    expect_model(!ep.pending && !ep.early && ep.aborts == 4'd3, "early PREPARE dropped");

    // early PREPARE dropped by its own ABORT, which disarms 7 and leaves 6 pending
    send_check(PREPARE, 5'd2, 8'd6, 4'd5);
    send_check(PREPARE, 5'd5, 8'd7, 4'd4);
    arm(8'd7);
    send_check(ABORT, 5'd5, 8'd7, 4'd3);
    send_check(ABORT, 5'd5, 8'd8, 4'd4);
    send_check(ABORT, 5'd5, 8'd7, 4'd4);
    check_epoch_regs("early PREPARE dropped by its ABORT");
    expect_model(ep.pending && ep.p == 8'd6 && !ep.early && !ep.armed && ep.aborts == 4'd4, "early PREPARE aborted");
    send_check(ABORT, 5'd5, 8'd7, 4'd4);
    send_check(PREPARE, 5'd5, 8'd7, 4'd6);
    expect_model(ep.early && ep.ea == 4'd6, "retried early PREPARE held");

    // WINDOW while pending, and epoch_out backpressure
    flush_messages(2);
    set_window(8'd100, 8'd8, 1);
    ready_mode = 1;
    ready_low_until = NEVER;
    prior = acks_seen;
    transfers = out_transfers;
    arm(8'd6);
    wait_ack(prior, "epoch 6 with epoch_out held");
    cycles(60);
    if (!epoch_out_valid) fail("epoch_out_valid not held while epoch_out_ready is low");
    if (out_transfers != transfers) fail("epoch_out transfer while epoch_out_ready is low");

    // The held ACK(6) outlives the COMMIT of 6, and ACK(7) from the early PREPARE waits behind it
    // with ack_sent clear.
    arm(8'd7);
    ack_all(8'd6, 4'd5);
    send_check(COMMIT, 5'd2, 8'd6, 4'd5);
    expect_model(ep.high == 8'd6 && ep.pending && ep.p == 8'd7 && ep.a == 4'd6 && ep.armed && !ep.ack_sent, "ACK(7) due behind ACK(6)");
    if (!epoch_out_valid || epoch_out_data != epoch_msg(ACK, CHIP, 8'd6, 4'd5))
      fail($sformatf("epoch_out %0d %h no longer holds ACK(6, 5) after COMMIT(6)", epoch_out_valid, epoch_out_data));
    if (out_transfers != transfers) fail("epoch_out transfer while epoch_out_ready is low");
    prior = acks_seen;
    ready_mode = 0;
    wait_ack(prior, "ACK(7) once ACK(6) is taken");
    cycles(6);
    if (out_transfers != transfers + 2) fail($sformatf("%0d epoch_out transfers after epoch_out_ready rose, expected 2", out_transfers - transfers));
    if (epoch_out_valid) fail("epoch_out_valid still high after the transfers");
    check_epoch_regs("ACK(7) sent after ACK(6)");

    // a held ACK also outlives an ABORT of its epoch, and the retry waits for a new arm
    ack_all(8'd7, 4'd6);
    send_check(COMMIT, 5'd2, 8'd7, 4'd6);
    send(PREPARE, 5'd9, 8'd8, 4'd2);
    flush_messages(2);
    ready_mode = 1;
    ready_low_until = NEVER;
    prior = acks_seen;
    transfers = out_transfers;
    arm(8'd8);
    wait_ack(prior, "epoch 8 with epoch_out held");
    send_check(ABORT, 5'd9, 8'd8, 4'd2);
    expect_model(!ep.pending && !ep.armed && !ep.ack_sent && ep.aborts == 4'd5, "ABORT(8) with its ACK held");
    if (!epoch_out_valid || epoch_out_data != epoch_msg(ACK, CHIP, 8'd8, 4'd2))
      fail($sformatf("epoch_out %0d %h no longer holds ACK(8, 2) after ABORT(8)", epoch_out_valid, epoch_out_data));
    ready_mode = 0;
    send_check(PREPARE, 5'd9, 8'd8, 4'd3);
    cycles(80);
    if (out_transfers != transfers + 1) fail($sformatf("%0d epoch_out transfers after ABORT(8), expected 1", out_transfers - transfers));
    if (acks_seen != prior + 1) fail("ACK for the retry of 8 sent before the epoch was armed again");
    arm(8'd8, int'(ep.aborts - 4'd1));
    check_epoch_regs("ARM with the count from before ABORT(8)");
    prior = acks_seen;
    arm(8'd8);
    wait_ack(prior, "epoch 8 attempt 3");
    ack_all(8'd8, 4'd3);
    send_check(COMMIT, 5'd9, 8'd8, 4'd3);
    check_epoch_regs("commit 8");

    // a WINDOW load keeps the acknowledge set and the arm
    send_check(ACK, 5'd5, 8'd9, 4'd1);
    send_check(ACK, 5'd2, 8'd9, 4'd1);
    arm(8'd9);
    set_window(8'd8, 8'd20);
    check_epoch_regs("WINDOW load with ACKs held and 9 armed");
    expect_model(ep.ackset == 32'h24 && ep.armed && ep.q == 8'd9, "set and arm kept over the WINDOW load");
    prior = acks_seen;
    send_check(PREPARE, 5'd1, 8'd9, 4'd1);
    wait_ack(prior, "epoch 9 armed before the WINDOW load");
    ack_all(8'd9, 4'd1);
    send_check(COMMIT, 5'd1, 8'd9, 4'd1);
    expect_model(ep.mismatch_count == 1, "epoch 9 committed with every ACK");

    // the abort count wraps after 16 ABORTs, and an ARM must carry the count of the moment
    for (int i = 0; i < 17; i++) begin
      send(PREPARE, 5'd2, 8'd10, 4'(i));
      send(ABORT, 5'd2, 8'd10, 4'(i));
      if (i == 2 || i == 10) check_epoch_regs($sformatf("%0d ABORTs of epoch 10", i + 1));
    end
    check_epoch_regs("17 ABORTs of epoch 10");
    arm(8'd10, int'(ep.aborts + 4'd8));
    arm(8'd10, int'(ep.aborts ^ 4'd4));
    arm(8'd10);
    prior = acks_seen;
    send_check(PREPARE, 5'd2, 8'd10, 4'd1);
    wait_ack(prior, "epoch 10 after 17 ABORTs");
    ack_all(8'd10, 4'd1);
    send_check(COMMIT, 5'd2, 8'd10, 4'd1);
    arm_across_commit(5'd9);

    // any order across sources
    random_epoch_phase(260);
    check_epoch_regs("end of the epoch run");
    check_counters("epoch");
  endtask

  // MODEL CHECKER COUNTEREXAMPLES
  task automatic test_model_cex();
    int unsigned prior;
    logic [31:0] v;
    logic [3:0] count;
    bit err;
    route_t r;
    route_t other;

    build_standard(2, 2, 8'd70, 8'd80);
    set_participants(MASK, CHIP);
    set_window(8'd70, 8'd32);
    pool_all(40, 1);
    tag_mode = 1;

    // ACK overtaking PREPARE
    send_check(ACK, 5'd2, 8'd71, 4'd1);
    send_check(ACK, 5'd9, 8'd71, 4'd1);
    send_check(PREPARE, 5'd1, 8'd71, 4'd1);
    expect_model(ep.pending && ep.ackset == 32'h204, "ACKs kept by the PREPARE");
    prior = acks_seen;
    arm(8'd71);
    wait_ack(prior, "epoch 71");
    send_check(ACK, 5'd1, 8'd71, 4'd1);
    send_check(ACK, 5'd5, 8'd71, 4'd1);
    send_check(COMMIT, 5'd1, 8'd71, 4'd1);
    expect_model(ep.high == 8'd71 && ep.mismatch_count == 0, "epoch 71 committed");

    // E1: ACKs that a correct fabric sends and the table ignores, none of them unexpected.
    // COMMIT(72) from chip 1 overtakes ACK(72) from chip 2.
    send_check(PREPARE, 5'd1, 8'd72, 4'd2);
    prior = acks_seen;
    arm(8'd72);
    wait_ack(prior, "epoch 72");
    send_check(ACK, 5'd1, 8'd72, 4'd2);
    send_check(ACK, 5'd5, 8'd72, 4'd2);
    send_check(ACK, 5'd9, 8'd72, 4'd2);
    send_check(COMMIT, 5'd1, 8'd72, 4'd2);
    send_check(ACK, 5'd2, 8'd72, 4'd2);
    expect_model(ep.high == 8'd72 && ep.mismatch_count == 1 && ep.mismatch_set == 32'h222, "COMMIT(72) ahead of the last ACK");
    // chip 2 starts 74 at once, and its ACK(74) overtakes chip 1's COMMIT(73)
    send_check(PREPARE, 5'd1, 8'd73, 4'd0);
    prior = acks_seen;
    arm(8'd73);
    wait_ack(prior, "epoch 73");
    ack_all(8'd73, 4'd0);
    send_check(ACK, 5'd2, 8'd74, 4'd0);
    send_check(COMMIT, 5'd1, 8'd73, 4'd0);
    send_check(ACK, 5'd2, 8'd72, 4'd2);
    expect_model(ep.high == 8'd73 && ep.ackset == 0, "ACK(74) ahead of COMMIT(73) ignored");
    // ACK(74, 1) from chip 2 overtakes ABORT(74, 0) from chip 1, and ACK(74, 0) from chip 5
    // comes after the retry's PREPARE
    send_check(PREPARE, 5'd1, 8'd74, 4'd0);
    prior = acks_seen;
    arm(8'd74);
    wait_ack(prior, "epoch 74 attempt 0");
    send_check(ACK, 5'd2, 8'd74, 4'd1);
    send_check(ABORT, 5'd1, 8'd74, 4'd0);
    send_check(PREPARE, 5'd1, 8'd74, 4'd1);
    send_check(ACK, 5'd5, 8'd74, 4'd0);
    expect_model(ep.pending && ep.a == 4'd1 && ep.ackset == 0, "ACKs of the other attempt ignored");
    prior = acks_seen;
    cycles(120);
    if (acks_seen != prior) fail("ACK(74, 1) sent before 74 was armed again");
    arm(8'd74);
    wait_ack(prior, "epoch 74 attempt 1");
    ack_all(8'd74, 4'd1);
    send_check(COMMIT, 5'd1, 8'd74, 4'd1);
    expect_model(ep.high == 8'd74 && ep.unexpected_count == 0 && ignored_total == 5, "E1 replayed with nothing unexpected");

    // E2: pending 75 with our ACK sent and 76 armed. Chip 2 sends PREPARE(76, 0), ABORT(76, 0)
    // and PREPARE(76, 1) before chip 1's COMMIT(75) arrives.
    send_check(PREPARE, 5'd1, 8'd75, 4'd0);
    prior = acks_seen;
    arm(8'd75);
    wait_ack(prior, "epoch 75");
    ack_all(8'd75, 4'd0);
    reg_read(A_EPOCH_STATUS, v);
    count = v[31:28];
    arm(8'd76, int'(count));
    send_check(PREPARE, 5'd2, 8'd76, 4'd0);
    send_check(ABORT, 5'd2, 8'd76, 4'd0);
    expect_model(ep.pending && !ep.early && !ep.armed && ep.aborts == count + 4'd1, "ABORT(76, 0) drops the early PREPARE and disarms 76");
    send_check(PREPARE, 5'd2, 8'd76, 4'd1);
    prior = acks_seen;
    send_check(COMMIT, 5'd1, 8'd75, 4'd0);
    expect_model(ep.high == 8'd75 && ep.pending && ep.p == 8'd76 && ep.a == 4'd1 && !ep.armed, "76 pending with attempt 1");
    cycles(100);
    if (acks_seen != prior) fail("ACK(76) sent on an arm that ABORT(76, 0) cleared");
    arm(8'd76, int'(count));
    arm(8'd76);
    wait_ack(prior, "epoch 76 attempt 1");
    ack_all(8'd76, 4'd1);
    send_check(COMMIT, 5'd2, 8'd76, 4'd1);
    expect_model(ep.high == 8'd76 && ep.unexpected_count == 0, "E2 replayed with nothing unexpected");

    // E3: ARM(77) with the count read before PREPARE(77, 0), ABORT(77, 0) and PREPARE(77, 1),
    // which all arrive while the ARM crosses to the core
    reg_read(A_EPOCH_STATUS, v);
    count = v[31:28];
    prior = acks_seen;
    allow_concurrent = 1;
    fork
      arm(8'd77, int'(count), -1);
      begin
        wait (apb_psel && apb_paddr == A_ARM);
        send(PREPARE, 5'd1, 8'd77, 4'd0, 0, 0);
        send(ABORT, 5'd1, 8'd77, 4'd0, 0, 0);
        send(PREPARE, 5'd1, 8'd77, 4'd1, 0, 0);
      end
    join
    flush_messages(2);
    allow_concurrent = 0;
    if (!arm_err) begin
      if (acks_seen != prior) bench_bug("ARM(77) landed before ABORT(77, 0), so the crossing did not span the messages");
      else fail("ARM(77) with the abort count from before ABORT(77, 0) ended with OKAY");
    end
    cycles(100);
    if (acks_seen != prior) fail("ACK sent for 77 on an ARM that crossed ABORT(77, 0)");
    check_epoch_regs("E3, ARM refused");
    expect_model(ep.pending && ep.p == 8'd77 && ep.a == 4'd1 && !ep.armed && ep.aborts == count + 4'd1, "E3 state");
    arm(8'd77);
    wait_ack(prior, "epoch 77 armed again");
    ack_all(8'd77, 4'd1);
    send_check(COMMIT, 5'd1, 8'd77, 4'd1);

    // ready epoch behind a queued table write
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set_of(routes[0].nhid) && forwards_all(routes[i])) pool[p].push_back(routes[i].nhid);
    for (int p = 0; p < 4; p++) density[p] = 100;
    tag_mode = 0;
    send(PREPARE, 5'd2, 8'd78, 4'd0);
    flush_messages(2);
    cycles(70);
    prior = acks_seen;
    begin
      int takes;
      r = routes[0];
      r.version = 8'd90;
      takes = count_takes();
      for (int p = 0; p < 4; p++) last_take_edge[p] = NEVER;
      rewrite_route(0, r);
      arm(8'd78);
      wait_ack(prior, "epoch 78 behind a table write");
      cycles(14);
      if (count_takes() - takes != 4) fail($sformatf("%0d taken lookups, expected 4", count_takes() - takes));
      for (int p = 0; p < 4; p++) begin
        if (last_take_edge[p] == NEVER || last_take_edge[p] >= ack_edge)
          fail($sformatf("ACK at edge %0d overtook the table write still draining in pipe %0d", ack_edge, p));
      end
    end
    pool_all(40, 1);
    ack_all(8'd78, 4'd0);
    send(COMMIT, 5'd2, 8'd78, 4'd0);
    check_epoch_regs("end of the epoch cases");
    check_counters("model_cex epoch cases");

    // T1: W0 has drained in slice 0 only when a core reset comes, so slices 1 to 3 drain it as
    // they enter reset. W1 to another set, issued before the repeat, ends with PSLVERR, and after
    // the software rule every pipe returns W0, which software did not repeat.
    r = routes[0];
    other = routes[2];
    r.version = 8'd150;
    rewrite_route(0, r);
    wait_drained("T1 setup");
    hold_off_slices(set_of(r.nhid));
    cycles(70);
    r.ifidx = 8'(ifc_list[5]);
    r.encptr = 9'(enc_list[9]);
    rewrite_route(0, r);
    cycles(20);
    core_reset_pulse();
    other.version = 8'd150;
    routes[2] = other;
    table_write(ADJ, int'(set_of(other.nhid)), other.way, route_data(other), '0, 1, err);
    refused_writes.push_back('{valid: 1, index: int'(set_of(other.nhid)), way: other.way, data: route_data(other), mask: '0});
    refused_groups.push_back(ADJ);
    reg_expect(A_STATUS, 32'h5, '1, "T1: STATUS after the core reset");
    recover_lost("T1");
    rejoin(8'd150);
    probe_route(r);
    probe_route(other);
    check_counters("T1");

    // T2: one core reset per pass, at every core edge from the start of a TW_CMD access until
    // STATUS.busy has read 0
    t2_sweep(r);
  endtask

  task automatic t2_sweep(route_t r);
    int k;
    int quiet;
    int first_clear;
    int lost_runs;
    int err_runs;
    k = 0;
    quiet = 0;
    first_clear = -1;
    lost_runs = 0;
    err_runs = 0;
    while (quiet < 2 && k < 200) begin
      bit err;
      bit busy_low;
      bit lost;
      int unsigned start;
      realtime access_end;
      logic [31:0] v;
      hold_off_slices(set_of(r.nhid));
      cycles(70);
      r.ifidx = 8'(ifc_list[k % 8]);
      r.encptr = 9'(enc_list[(k * 5 + 1) % 12]);
      routes[0] = r;
      busy_low = 0;
      start = 0;
      fork
        begin
          table_write(ADJ, int'(set_of(r.nhid)), r.way, route_data(r), '0, -1, err);
          access_end = apb_t_end;
          while (!in_core_reset && !err) begin
            reg_read(A_STATUS, v);
            if (in_core_reset) break;
            if (!v[1]) begin
              busy_low = 1;
              break;
            end
          end
        end
        begin
          wait (apb_psel && apb_paddr == A_TW_CMD);
          start = cyc;
          while (cyc < start + k) @(negedge core_clk);
          core_reset_assert();
        end
      join
      pool_clear();
      cycles(6);
      core_reset_release();
      wait_core_ready();
      reg_read(A_STATUS, v);
      lost = v[2];
      if (v != (lost ? 32'h5 : 32'h1)) fail($sformatf("T2 pass %0d: STATUS %h after the core reset", k, v));
      if (busy_low && lost)
        fail($sformatf("T2 pass %0d: STATUS.lost set by a core reset after STATUS.busy had read 0", k));
      // Slices 1 to 3 cannot drain before the take, 64 cycles after a load that follows the
      // start of the access.
      if (!lost && (err || k < 60))
        fail($sformatf("T2 pass %0d: core reset %0d edges into the TW_CMD access (ended at %0.3f ns with PSLVERR %0d), before slices 1 to 3 could drain, left STATUS.lost clear",
                       k, k, access_end, err));
      if (lost) lost_runs++;
      if (err) err_runs++;
      if (!lost && first_clear < 0) first_clear = k;
      // A write that ended with OKAY is not repeated, so the probe after the rejoin checks that it
      // survived the reset in every copy. One cut with PSLVERR must read alike in all four before
      // its repeat.
      if (lost && err) begin
        rejoin(8'd150);
        probe_agree(r.nhid, 8'd150, $sformatf("T2 pass %0d, TW_CMD cut with PSLVERR, before the repeat", k));
        refused_writes.push_back(cut_write);
        refused_groups.push_back(cut_group);
        recover_lost($sformatf("T2 pass %0d", k));
      end else begin
        if (lost) recover_lost($sformatf("T2 pass %0d", k));
        rejoin(8'd150);
      end
      probe_route(r);
      if (busy_low) quiet++;
      k++;
    end
    note($sformatf("T2: %0d passes, STATUS.lost set in %0d, TW_CMD ended with PSLVERR in %0d, first pass with lost clear %0d",
                   k, lost_runs, err_runs, first_clear));
    if (first_clear < 0) fail("T2: no pass reached a drained write");
    check_counters("T2");
  endtask

  // CORE RESET
  // Core reset pulses placed after a rising edge, in ns, with requests on every pipe up to that
  // edge. The first four rise before the next edge, so no edge samples them low.
  task automatic short_core_resets();
    realtime fall [6] = '{0.150, 0.250, 0.400, 0.500, 0.300, 0.450};
    realtime rise [6] = '{0.350, 0.600, 0.850, 0.800, 1.250, 2.100};
    foreach (fall[i]) begin
      string what;
      what = $sformatf("core reset from %0.3f to %0.3f ns after a rising edge", fall[i], rise[i]);
      pool_clear();
      for (int p = 0; p < 4; p++) begin
        foreach (routes[k]) if (forwards_all(routes[k])) pool[p].push_back(routes[k].nhid);
        density[p] = 100;
      end
      tag_mode = 0;
      cycles(20);
      @(posedge core_clk);
      for (int p = 0; p < 4; p++) density[p] = 0;
      fork
        begin
          #(fall[i]);
          drive_core_reset(0);
        end
        begin
          #(rise[i]);
          drive_core_reset(1);
        end
      join
      cycles(30);
      wait_core_ready();
      check_counters(what);
      rejoin(8'd50);
      probe_route(routes[2 + i]);
    end
  endtask

  // A core reset at swept times from the edge that ends the setup phase of a PARTICIPANTS read,
  // or of a WINDOW write that the core refuses. The access ends with PSLVERR or with the core's
  // own answer, never with an answer that the reset cleared.
  task automatic resets_over_access(bit window_write, int points);
    int okay;
    int refused;
    realtime first_okay;
    realtime last_refused;
    string what;
    what = window_write ? "WINDOW write with width 0" : "PARTICIPANTS read";
    okay = 0;
    refused = 0;
    first_okay = -1.0;
    last_refused = -1.0;
    pool_clear();
    for (int p = 0; p < 4; p++) density[p] = 0;
    for (int i = 0; i < points; i++) begin
      realtime d;
      logic [31:0] rdata;
      bit err;
      d = 25.0 * real'(i) / real'(points);
      if (!window_write) reg_write(A_PARTICIPANTS, 32'hA5A5_5A5A);
      fork
        begin
          if (window_write) apb_access(1, A_WINDOW, 32'h0000_0037, rdata, err);
          else apb_access(0, A_PARTICIPANTS, 32'd0, rdata, err);
        end
        begin
          wait (apb_psel && apb_paddr == (window_write ? A_WINDOW : A_PARTICIPANTS) && apb_pwrite == window_write);
          #(4.7 + d);
          if (near_core_edge()) #0.005;
          drive_core_reset(0);
        end
      join
      if (window_write && !err)
        fail($sformatf("%s met by a core reset %0.3f ns after its setup phase ended with OKAY; the core refuses it", what, d));
      if (!window_write && !err && rdata != 32'hA5A5_5A5A)
        fail($sformatf("%s met by a core reset %0.3f ns after its setup phase ended with OKAY and prdata %h, expected a5a55a5a", what, d, rdata));
      if (err) begin
        refused++;
        last_refused = d;
      end else begin
        okay++;
        if (first_okay < 0.0) first_okay = d;
      end
      // long enough for STATUS.core_ready to show the reset before it is polled
      cycles(20);
      core_reset_release();
      wait_core_ready();
      reg_expect(A_STATUS, 32'h1, '1, "STATUS after a core reset over a core register access");
      rejoin(8'd50);
    end
    note($sformatf("%s met by a core reset 0 to 25 ns after the setup phase, %0d points: %0d OKAY, %0d PSLVERR, the last PSLVERR at %0.3f ns%s",
                   what, points, okay, refused, last_refused, okay > 0 ? $sformatf(", the first OKAY at %0.3f ns", first_okay) : ""));
    if (refused == 0 || (!window_write && okay == 0)) bench_bug("the sweep did not reach both ends of the access");
  endtask

  task automatic test_core_reset();
    int unsigned prior;
    route_t zero_route;
    route_t r1;
    logic [119:0] w2_data;
    logic [31:0] v;
    bit err;

    set_participants(MASK, CHIP);
    build_standard(3, 2, 8'd50, 8'd50);
    zero_route = make_route(std_set(1, 6), 0, 11'd700, 8'd0, routes[0].ifidx, routes[0].encptr);
    add_route(zero_route);
    write_planned_sets();
    set_window(8'd50, 8'd32);
    pool_all(100, 1);
    tag_mode = 1;
    cycles(100);

    // epoch 51 pending, our ACK held in epoch_out
    send(PREPARE, 5'd1, 8'd51, 4'd2);
    flush_messages(2);
    ready_mode = 1;
    prior = acks_seen;
    arm(8'd51);
    wait_ack(prior, "epoch 51");

    // One write drains and another waits in the adjacency group. The second carries the same data
    // to the next way, so only TW_ADDR is staged between them.
    r1 = routes[0];
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set_of(r1.nhid)) pool[p].push_back(routes[i].nhid);
    cycles(70);
    r1.encptr = 9'(enc_list[7]);
    rewrite_route(0, r1);
    w2_data = route_data(r1);
    fork
      begin
        bit e2;
        table_write(ADJ, int'(set_of(r1.nhid)), 1, w2_data, '0, 1, e2);
        refused_writes.push_back('{valid: 1, index: int'(set_of(r1.nhid)), way: 1, data: w2_data, mask: '0});
        refused_groups.push_back(ADJ);
      end
    join_none
    wait (apb_psel && apb_penable && apb_paddr == A_TW_CMD);
    cycles(6);
    if (last_write_end + 50.0 < $realtime) bench_bug("the first write may have drained before the core reset");
    core_reset_assert();
    wait (!apb_busy);
    reg_expect(A_STATUS, 32'h4, 32'hFFFF_FFFD, "STATUS during core reset");
    reg_read(A_WINDOW_STATUS, v, 1);
    reg_read(A_EPOCH_STATUS, v, 1);
    reg_read(count_addr(2, 0), v, 1);
    reg_read(A_PARTICIPANTS, v, 1);
    reg_write(A_ARM, 32'd52, 1);
    reg_write(A_WINDOW, 32'h0000_1034, 1);
    reg_write(A_TW_CMD, 32'd0, 1);
    reg_expect(A_ID, ID_VALUE, '1, "ID during core reset");
    reg_expect(A_TW_ADDR, stage_value[0] & 32'h01FF_0073, '1, "TW_ADDR during core reset");
    ready_mode = 0;
    cycles(30);

    // requests at the first six edges after the release, of which the fourth and later count
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      density[p] = 0;
      for (int i = 0; i < 6; i++) directed[p].push_back({1'b1, make_request(p, routes[i].nhid, 8'(40 + i))});
    end
    core_reset_release();
    settle(20);
    wait_core_ready();
    check_counters("after core reset");
    for (int s = 0; s < 4; s++) begin
      if (accepted[s] != 3) fail($sformatf("pipe %0d: %0d requests accepted after the release, expected 3", s, accepted[s]));
    end
    check_epoch_regs("after core reset");
    reg_expect(A_STATUS, 32'h5, '1, "STATUS after core reset");
    reg_expect(A_PARTICIPANTS, 32'd0, '1, "PARTICIPANTS after core reset");
    reg_expect(A_CHIP_ID, 32'd0, '1, "CHIP_ID after core reset");

    // every tag recirculates before the window is loaded, tag 0 on a version 0 entry too
    for (int t = 0; t < 256; t++) directed[t % 4].push_back({1'b1, make_request(t % 4, zero_route.nhid, 8'(t))});
    for (int p = 0; p < 4; p++) directed[p].push_back({1'b1, make_request(p, zero_route.nhid, 8'd0)});
    settle();
    send(PREPARE, 5'd1, 8'd52, 4'd0);
    send(ACK, 5'd2, 8'd52, 4'd0);
    check_epoch_regs("PREPARE before the window is loaded");

    // TW_CMD is refused while STATUS.lost is set, then the software rule and a rejoin at the
    // fabric's epoch
    set_participants(MASK, CHIP);
    table_write(ENC, last_done[ENC].index, 0, last_done[ENC].data, last_done[ENC].mask, 1, err);
    refused_writes.push_back(last_done[ENC]);
    refused_groups.push_back(ENC);
    reg_expect(A_STATUS, 32'h5, '1, "STATUS after a refused TW_CMD");
    recover_lost("after core reset");
    set_window(8'd51, 8'd32);
    pool_all(100, 1);
    for (int i = 0; i < 20; i++) begin
      lookup_all(r1.nhid, 8'd51 - 8'(i), 1);
      lookup_all(routes[1].nhid, 8'd50 - 8'(i), 1);
    end
    cycles(100);
    epoch_round(5'd1, 4'd0);
    cycles(100);
    check_epoch_regs("rejoined");
    check_counters("rejoined");

    // STATUS.lost cleared while the core is still held in reset, and the write kept without a repeat
    hold_off_slices(set_of(r1.nhid));
    cycles(70);
    r1.ifidx = 8'(ifc_list[4]);
    rewrite_route(0, r1);
    cycles(20);
    core_reset_assert();
    pool_clear();
    cycles(30);
    reg_expect(A_STATUS, 32'h4, 32'hFFFF_FFFD, "STATUS with a write met by a held core reset");
    reg_write(A_STATUS_CLEAR, 32'h4);
    reg_expect(A_STATUS, 32'h0, '1, "STATUS after STATUS_CLEAR during core reset");
    core_reset_release();
    wait_core_ready();
    reg_expect(A_STATUS, 32'h1, '1, "STATUS after the release, lost cleared during the reset");
    recover_lost("lost cleared during core reset");
    rejoin(8'd50);
    probe_route(r1);

    resets_over_access(0, 64);
    resets_over_access(1, 64);
    short_core_resets();
    check_counters("end of the core reset run");
  endtask

  // APB RESET
  // An interface or encap write that slice 0 drains at once while slices 1 to 3 hold it, met by a
  // core reset and then, 12 core cycles later or at once, by an APB reset. STATUS.lost then reads
  // 0, software repeats nothing, and every pipe must return the new entry.
  task automatic write_across_resets(int group, bit together, int gap);
    route_t r;
    int index;
    bit err;
    string what;
    r = routes[group == IFC ? 1 : 4];
    index = group == IFC ? int'(r.ifidx) : int'(r.encptr);
    what = group == IFC ? "interface" : "encap";
    what = $sformatf("%s entry %0d written before a core reset", what, index);
    if (together) what = {what, " together with an APB reset"};
    else what = {what, " and an APB reset 12 core cycles later"};
    pool_clear();
    for (int p = 1; p < 4; p++) begin
      foreach (routes[i]) begin
        if (!forwards_all(routes[i])) continue;
        if (group == IFC && routes[i].ifidx != r.ifidx) pool[p].push_back(routes[i].nhid);
        if (group == ENC && routes[i].encptr[8] == r.encptr[8] && routes[i].encptr != r.encptr) pool[p].push_back(routes[i].nhid);
      end
      density[p] = 100;
    end
    density[0] = 0;
    if (pool[1].size() == 0) bench_bug($sformatf("%s: no route to hold the write", what));
    tag_mode = 0;
    cycles(70);

    if (group == IFC) begin
      ifc_now[index] = random_ifc();
      table_write(IFC, index, 0, ifc_now[index], '0, 0, err);
    end else begin
      enc_now[index] = random_enc();
      table_write(ENC, index, 0, enc_now[index], '0, 0, err);
    end
    cycles(gap);
    if ($realtime > apb_t_end + 12.0 * period_ns) bench_bug($sformatf("%s: the core reset came late", what));
    if (together) begin
      while (near_core_edge() || near_apb_edge()) #0.005;
      drive_core_reset(0);
      apb_presetn = 1'b0;
      pool_clear();
    end else begin
      core_reset_assert();
      pool_clear();
      cycles(12);
      while (near_apb_edge()) #0.005;
      apb_presetn = 1'b0;
    end
    for (int p = 0; p < 4; p++) density[p] = 0;
    repeat (4) @(posedge apb_pclk);

    // power-up steps
    #1.1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    core_reset_release();
    wait_core_ready();
    reg_expect(A_STATUS, 32'h1, '1, {what, ": STATUS"});
    set_participants(MASK, CHIP);
    set_window(8'd60, 8'd32);
    probe_agree(r.nhid, 8'd60, what);

    // The entry is written once more, so copies that differ here do not spill into the next case.
    if (group == IFC) table_write(IFC, index, 0, ifc_now[index], '0, 0, err);
    else table_write(ENC, index, 0, enc_now[index], '0, 0, err);
    wait_drained({what, ": written again"});
  endtask

  task automatic apb_reset_pulse(int edges);
    @(posedge apb_pclk);
    #1.7;
    apb_presetn = 1'b0;
    repeat (edges) @(posedge apb_pclk);
    #2.9;
    apb_presetn = 1'b1;
  endtask

  task automatic settle_optional(int id, logic [19:0] nhid, string what);
    int k;
    for (int i = 0; i < 8; i++) lookup_all(nhid, ep.high - 8'(i), 1);
    settle();
    k = change_index(id);
    if (k < 0) return;
    changes[k].optional = 0;
    if (changes[k].seen_new) begin
      note($sformatf("%s took effect", what));
    end else begin
      note($sformatf("%s did not take effect", what));
      drop_change(id, what);
    end
  endtask

  // The reset falls in the setup phase (before the edge that samples it) or in the access phase.
  task automatic apb_reset_in_read(bit access_phase);
    logic [31:0] rdata;
    bit err;
    int waits;
    wait (!apb_busy);
    apb_busy = 1;
    @(posedge apb_pclk);
    #0.3;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = A_ID;
    if (!access_phase) begin
      #0.7;
      apb_presetn = 1'b0;
    end
    @(posedge apb_pclk);
    #0.3;
    apb_penable = 1'b1;
    if (access_phase) begin
      #0.4;
      apb_presetn = 1'b0;
    end
    repeat (6) @(posedge apb_pclk);
    #2.2;
    apb_presetn = 1'b1;
    waits = 0;
    @(posedge apb_pclk);
    #0.3;
    forever begin
      #4.4;
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 200) begin
        fail("read under way at the APB reset never ends");
        break;
      end
      @(posedge apb_pclk);
      #0.3;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge apb_pclk);
    #0.3;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 0;
    if (err || rdata != ID_VALUE)
      fail($sformatf("read under way at an APB reset in its %s phase ended with PSLVERR %0d data %h",
                     access_phase ? "access" : "setup", err, rdata));
  endtask

  task automatic test_apb_reset();
    int unsigned prior;
    route_t r;
    logic [31:0] rdata;
    bit err;
    int w5_id;
    int results_before;

    set_participants(MASK, CHIP);
    build_standard(3, 2, 8'd60, 8'd60);
    set_window(8'd60, 8'd32);
    pool_all(100, 1);
    tag_mode = 1;
    cycles(60);

    // set STATUS.lost with a core reset over a draining write, then rejoin
    r = routes[0];
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set_of(r.nhid)) pool[p].push_back(routes[i].nhid);
    cycles(70);
    r.ifidx = 8'(ifc_list[6]);
    rewrite_route(0, r);
    cycles(20);
    core_reset_assert();
    cycles(20);
    core_reset_release();
    wait_core_ready();
    reg_expect(A_STATUS, 32'h5, '1, "STATUS after a core reset over a draining write");
    table_write(ADJ, last_done[ADJ].index, last_done[ADJ].way, last_done[ADJ].data, '0, 1, err);
    reg_expect(A_STATUS, 32'h5, '1, "STATUS after a TW_CMD refused for STATUS.lost");

    // APB reset with the bus idle. STATUS.lost returns to 0, the staging registers keep their
    // values, and an access in the second apb_pclk cycle after the release is served.
    for (int k = 0; k < 9; k++) stage(k, $urandom);
    apb_reset_pulse(5);
    @(posedge apb_pclk);
    reg_expect(A_TW_ADDR, stage_value[0] & 32'h01FF_0073, '1, "TW_ADDR read in the second cycle after APB reset");
    for (int k = 1; k < 9; k++) reg_expect(stage_addr(k), stage_value[k], '1, $sformatf("staging register %h after APB reset", stage_addr(k)));
    reg_expect(A_ID, ID_VALUE, '1, "ID after APB reset");
    reg_expect(A_STATUS, 32'h1, '1, "STATUS after APB reset");

    // rejoin, with the repeat of the write refused for STATUS.lost
    set_participants(MASK, CHIP);
    table_write(ADJ, last_done[ADJ].index, last_done[ADJ].way, last_done[ADJ].data, '0, 0, err);
    wait_drained("repeat");
    set_window(8'd60, 8'd32);
    pool_all(100, 1);
    cycles(40);

    // epoch 61 acknowledged by us; its COMMIT will arrive during an APB reset
    send(PREPARE, 5'd1, 8'd61, 4'd3);
    flush_messages(2);
    prior = acks_seen;
    arm(8'd61);
    wait_ack(prior, "epoch 61");
    ack_all(8'd61, 4'd3);
    flush_messages(2);

    // APB reset while a TW_CMD waits behind a draining write. As above, the second write copies the
    // first into the next way, which holds another route.
    r = routes[2];
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set_of(r.nhid)) pool[p].push_back(routes[i].nhid);
    cycles(70);
    r.encptr = 9'(enc_list[1]);
    rewrite_route(2, r);
    fork
      begin
        bit e5;
        table_write(ADJ, int'(set_of(r.nhid)), 1, route_data(r), '0, -1, e5, 1);
      end
    join_none
    wait (apb_psel && apb_penable && apb_paddr == A_TW_CMD);
    w5_id = last_change_id;
    results_before = results_checked;
    fork
      apb_reset_pulse(12);
      begin
        cycles(15);
        send(COMMIT, 5'd1, 8'd61, 4'd3);
      end
    join
    wait (!apb_busy);
    if (results_checked - results_before < 4 * 50) fail("the core stopped resolving during the APB reset");
    expect_model(ep.high == 8'd61, "COMMIT during APB reset");
    settle_optional(w5_id, routes[3].nhid, "TW_CMD under way at the APB reset");
    table_write(ADJ, int'(set_of(r.nhid)), 1, route_data(r), '0, 0, err);
    wait_drained("rewrite after the APB reset");
    pool_all(100, 1);

    // APB reset in each phase of an APB register read, which ends after the release
    apb_reset_in_read(0);
    apb_reset_in_read(1);

    // core state survived
    epoch_round(5'd2, 4'd0);
    cycles(50);
    check_epoch_regs("after APB resets");
    check_counters("after APB resets");

    // table writes met by a core reset and then an APB reset, with route 3 back in its way
    set_window(8'd60, 8'd32);
    rewrite_route(3, routes[3]);
    wait_drained("route 3 restored");
    write_across_resets(IFC, 0, 2);
    write_across_resets(IFC, 1, 8);
    write_across_resets(ENC, 0, 8);
    write_across_resets(ENC, 1, 2);
    check_counters("after table writes met by both resets");
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [11:0] unmapped [16] = '{12'h00C, 12'h014, 12'h018, 12'h01C, 12'h04C, 12'h058, 12'h05C, 12'h080,
                                   12'h0FC, 12'h11C, 12'h13C, 12'h15C, 12'h17C, 12'h180, 12'h200, 12'hFFC};
    logic [11:0] read_only [11] = '{A_ID, A_STATUS, A_WINDOW_STATUS, A_EPOCH_STATUS, A_ACK_SET, A_UNEXPECTED_COUNT,
                                    A_UNEXPECTED_LO, A_UNEXPECTED_HI, A_MISMATCH_COUNT, A_MISMATCH_SET, 12'h160};
    logic [11:0] write_only [4] = '{A_STATUS_CLEAR, A_TW_CMD, A_ARM, A_WINDOW};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1357_9BDF};
    logic [31:0] v;
    bit err;
    route_t bad;
    route_t fix;
    int prior;

    reg_expect(A_ID, ID_VALUE, '1, "ID");
    reg_expect(A_ID | 12'h3, ID_VALUE, '1, "ID with address bits 1:0 set");
    reg_expect(A_STATUS, 32'h1, '1, "STATUS after bring-up");

    // read and write registers
    for (int k = 0; k < 9; k++) begin
      foreach (patterns[i]) begin
        logic [31:0] want;
        want = patterns[i] ^ 32'(k * 32'h0101_0101);
        reg_write(stage_addr(k), want);
        stage_value[k] = want;
        stage_known[k] = 1;
        reg_expect(stage_addr(k), k == 0 ? want & 32'h01FF_0073 : want, '1, $sformatf("staging register %h", stage_addr(k)));
      end
    end
    foreach (patterns[i]) begin
      reg_write(A_PARTICIPANTS, patterns[i]);
      reg_expect(A_PARTICIPANTS, patterns[i], '1, "PARTICIPANTS");
      reg_write(A_CHIP_ID, patterns[i]);
      reg_expect(A_CHIP_ID, patterns[i] & 32'h1F, '1, "CHIP_ID");
    end
    set_participants(MASK, CHIP);
    reg_expect(A_PARTICIPANTS, MASK, '1, "PARTICIPANTS");
    reg_expect(A_CHIP_ID, {27'd0, CHIP}, '1, "CHIP_ID");

    // tables and window for the counters
    build_standard(2, 2, 8'd90, 8'd90);
    check_epoch_regs("before the window is loaded");
    set_window(8'd90, 8'd0, 1);
    set_window(8'd90, 8'd129, 1);
    set_window(8'd90, 8'd255, 1);
    check_epoch_regs("after rejected WINDOW writes");
    set_window(8'd90, 8'd1);
    check_epoch_regs("width 1");
    set_window(8'd90, 8'd128);
    check_epoch_regs("width 128");
    set_window(8'd90, 8'd40);
    check_epoch_regs("width 40");

    // PSLVERR cases
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], v, 1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF, 1);
    foreach (write_only[i]) reg_read(write_only[i], v, 1);
    reg_expect(A_ID, ID_VALUE, '1, "ID after a write");
    check_epoch_regs("after writes to read-only registers");
    table_write(3, 5, 0, 120'h123, '0, 1, err);
    for (int w = adj_ways; w < 8; w++) table_write(ADJ, int'(set_of(routes[0].nhid)), w, adj_entry(1, routes[1].nhid, 8'd90, 8'd0, 9'd0), '0, 1, err);
    table_write(IFC, 256, 0, random_ifc(), '0, 1, err);
    table_write(IFC, 511, 0, random_ifc(), '0, 1, err);
    ifc_now[200] = random_ifc();
    table_write(IFC, 200, 7, ifc_now[200], '0, 0, err);
    enc_now[511] = random_enc();
    table_write(ENC, 511, 5, enc_now[511], '0, 0, err);
    wait_drained("entries at the top of their tables");
    send(PREPARE, 5'd1, 8'd91, 4'd0);
    flush_messages(2);
    set_window(8'd50, 8'd20, 1);
    check_epoch_regs("WINDOW while pending");
    reg_write(A_STATUS_CLEAR, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h1, '1, "STATUS after STATUS_CLEAR");

    // ARM and the epoch registers
    arm(8'd91, 1);
    arm(8'd91, 15);
    check_epoch_regs("ARM with a stale abort count");
    prior = acks_seen;
    arm(8'd91);
    wait_ack(prior, "epoch 91");
    check_epoch_regs("armed");
    ack_all(8'd91, 4'd0, 5'd5);
    send(COMMIT, 5'd1, 8'd91, 4'd0);
    send(4'd12, 5'd17, 8'd3, 4'd9);
    check_epoch_regs("after the commit");

    // counters of every slice, with a mix of its own on each pipe
    bad = make_route(std_set(0, 6), 0, 11'd800, 8'd91, routes[0].ifidx, routes[0].encptr);
    add_route(bad);
    fix = make_route(std_set(1, 6), 0, 11'd801, 8'd91, routes[1].ifidx, routes[1].encptr);
    add_route(fix);
    write_planned_sets();
    write_adj(bad.nhid, 0, route_data(bad), 128'h0000_0006);
    write_adj(fix.nhid, 0, route_data(fix), 128'h0001_0000);
    wait_drained("counter entries");
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < p + 1; i++) directed[p].push_back({1'b1, make_request(p, routes[i].nhid, 8'd91)});
      for (int i = 0; i < 2 * p + 2; i++) directed[p].push_back({1'b1, make_request(p, routes[i].nhid, 8'd92)});
      for (int i = 0; i < 3 * p + 1; i++) directed[p].push_back({1'b1, make_request(p, miss_ids[i % miss_ids.size()], 8'd90)});
      for (int i = 0; i < p + 2; i++) directed[p].push_back({1'b1, make_request(p, bad.nhid, 8'd91)});
      for (int i = 0; i < 4 - p; i++) directed[p].push_back({1'b0, 64'd0});
      for (int i = 0; i < 2 * p + 1; i++) directed[p].push_back({1'b1, make_request(p, fix.nhid, 8'd89)});
    end
    settle();
    // a write that cannot drain in slices 0 and 2, with slices 1 and 3 idle
    pool_clear();
    foreach (routes[i]) begin
      if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set_of(routes[0].nhid) && routes[i].nhid != bad.nhid) begin
        pool[0].push_back(routes[i].nhid);
        pool[2].push_back(routes[i].nhid);
      end
    end
    density[0] = 100;
    density[2] = 100;
    tag_mode = 0;
    cycles(70);
    prior = count_takes();
    write_adj(routes[0].nhid, routes[0].way, route_data(routes[0]));
    wait_drained("write against slices 0 and 2");
    expect_takes(prior, 2, "write against slices 0 and 2");
    if (takes_definite[1] != 0 || takes_definite[3] != 0) fail("idle slices lost a read to the write");
    check_counters("regs");
  endtask

  // TABLE WRITES AGAINST LOOKUPS
  task automatic writes_case(int k, route_t r, string what);
    rewrite_route(k, r);
    wait_drained(what);
    cycles(20);
  endtask

  // Each way of a fresh set in each bank: a write held by reads of its own bank and then read
  // through the buffer right after its access, and a write drained under reads of the other bank.
  task automatic every_way();
    int first;
    route_t r;
    first = routes.size();
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < adj_ways; w++)
        add_route(make_route(std_set(b, 5), w, 11'(1500 + 8 * b + w), ep.high, 8'(ifc_list[w]), 9'(enc_list[(3 * w + b) % 12])));
    end
    write_planned_sets();
    wait_drained("every way, setup");
    for (int k = first; k < routes.size(); k++) begin
      logic [8:0] set;
      r = routes[k];
      set = set_of(r.nhid);
      pool_clear();
      for (int p = 0; p < 4; p++) begin
        foreach (routes[i]) if (set_of(routes[i].nhid)[8] == set[8] && set_of(routes[i].nhid) != set) pool[p].push_back(routes[i].nhid);
        foreach (miss_ids[i]) if (set_of(miss_ids[i])[8] == set[8] && set_of(miss_ids[i]) != set) pool[p].push_back(miss_ids[i]);
        density[p] = 100;
      end
      cycles(6);
      r.ifidx = 8'(ifc_list[(k + 3) % 8]);
      rewrite_route(k, r);
      lookup_all(r.nhid, ep.high, 2);
      settle(4);
      pool_clear();
      for (int p = 0; p < 4; p++) foreach (routes[i]) if (set_of(routes[i].nhid)[8] != set[8]) pool[p].push_back(routes[i].nhid);
      cycles(6);
      r.encptr = 9'(enc_list[(k + 5) % 12]);
      rewrite_route(k, r);
      wait_drained("every way, other bank");
      lookup_all(r.nhid, ep.high, 2);
      settle(4);
    end
  endtask

  task automatic test_writes();
    int unsigned pipe_takes [4];
    route_t r;
    route_t keep;
    int k;
    int x;
    int y;
    int prior;
    logic [31:0] v;
    logic [8:0] set;

    set_participants(MASK, CHIP);
    build_standard(3, 2, 8'd40, 8'd40);
    set_window(8'd40, 8'd32);
    tag_mode = 0;

    // one route looked up on every pipe in every cycle, with its neighbours
    k = 0;
    keep = routes[k];
    set = set_of(keep.nhid);
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) pool[p].push_back(keep.nhid);
      foreach (routes[i]) if (set_of(routes[i].nhid) == set || set_of(routes[i].nhid) == set + 9'd256) pool[p].push_back(routes[i].nhid);
      density[p] = 100;
    end
    cycles(30);
    r = keep;
    r.ifidx = 8'(ifc_list[5]);
    writes_case(k, r, "interface index");
    r.encptr = 9'(enc_list[9]);
    writes_case(k, r, "encap pointer");
    r.version = 8'd15;
    writes_case(k, r, "trailing version");
    r.version = 8'd40;
    r.valid = 0;
    writes_case(k, r, "invalidated");
    r.valid = 1;
    writes_case(k, r, "valid again");
    x = int'(r.ifidx);
    ifc_now[x] = random_ifc();
    write_ifc(x, ifc_now[x]);
    wait_drained("interface entry under lookup");
    y = int'(r.encptr);
    enc_now[y] = random_enc();
    write_enc(y, enc_now[y]);
    wait_drained("encap entry under lookup");
    cycles(20);

    // the same with only every fourth cycle busy, and requests on one pipe at a time
    for (int p = 0; p < 4; p++) density[p] = 25;
    r.version = 8'd41;
    writes_case(k, r, "sparse traffic");
    for (int p = 0; p < 4; p++) density[p] = p == 2 ? 100 : 0;
    r.version = 8'd40;
    writes_case(k, r, "one pipe");

    // adjacency take: every lookup reads bank 0 away from the written set
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      foreach (routes[i]) if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set && forwards_all(routes[i])) pool[p].push_back(routes[i].nhid);
      foreach (miss_ids[i]) if (!set_of(miss_ids[i])[8] && set_of(miss_ids[i]) != set) pool[p].push_back(miss_ids[i]);
      density[p] = 100;
    end
    cycles(70);
    prior = count_takes();
    for (int p = 0; p < 4; p++) last_take_edge[p] = NEVER;
    r.encptr = 9'(enc_list[2]);
    rewrite_route(k, r);
    reg_read(A_STATUS, v);
    if (!v[1]) fail("STATUS.busy clear right after a write that cannot drain");
    reg_read(A_WINDOW_STATUS, v);
    cycles(14);
    for (int p = 0; p < 4; p++) begin
      if (last_take_edge[p] == NEVER || edge_time[(last_take_edge[p] + 2) % 1024] > apb_t_end)
        fail($sformatf("WINDOW_STATUS access ended before the write had drained in pipe %0d", p));
    end
    wait_drained("adjacency write under full traffic");
    expect_takes(prior, 4, "adjacency write under full traffic");

    // A WINDOW load right behind a write that cannot drain takes effect after the write. Pipes 0
    // and 1 ask for tags inside both windows, so their taken lookups show, and pipes 2 and 3 for
    // tags that only the wider window holds.
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 320; i++) begin
        logic [7:0] tag;
        tag = p < 2 ? ep.high - 8'($urandom_range(15)) : ep.high - 8'd16 - 8'($urandom_range(15));
        directed[p].push_back({1'b1, make_request(p, pool[p][$urandom_range(pool[p].size() - 1)], tag)});
      end
    end
    cycles(70);
    for (int p = 0; p < 4; p++) last_take_edge[p] = NEVER;
    r.encptr = 9'(enc_list[4]);
    rewrite_route(k, r);
    set_window(ep.high, 8'd16);
    cycles(20);
    begin
      int w;
      w = change_index(last_window_change);
      if (w < 0 || !changes[w].seen_new) begin
        bench_bug("no request showed the narrower window");
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (last_take_edge[p] == NEVER) fail($sformatf("pipe %0d: no taken lookup before the WINDOW load", p));
          else if (changes[w].new_from + 4 < last_take_edge[p])
            fail($sformatf("WINDOW took effect for requests from edge %0d, before the write drained in pipe %0d", changes[w].new_from, p));
        end
      end
    end
    settle(4);
    set_window(ep.high, 8'd32);

    // drains on the other bank, the buffered address and empty slots
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (set_of(routes[i].nhid)[8]) pool[p].push_back(routes[i].nhid);
    cycles(70);
    prior = count_takes();
    r.ifidx = 8'(ifc_list[2]);
    writes_case(k, r, "reads of the other bank");
    expect_takes(prior, 0, "reads of the other bank");
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      foreach (routes[i]) if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set) pool[p].push_back(routes[i].nhid);
      pool[p].push_back(keep.nhid);
    end
    cycles(70);
    prior = count_takes();
    r.ifidx = 8'(ifc_list[3]);
    writes_case(k, r, "reads of the buffered address");
    expect_takes(prior, 0, "reads of the buffered address");
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      foreach (routes[i]) if (!set_of(routes[i].nhid)[8] && set_of(routes[i].nhid) != set) pool[p].push_back(routes[i].nhid);
      density[p] = 92;
    end
    cycles(70);
    prior = count_takes();
    r.ifidx = 8'(ifc_list[4]);
    writes_case(k, r, "empty slots");
    expect_takes(prior, 0, "empty slots");
    // one empty slot after the write on pipes 0 and 3 only, so only slices 1 and 2 take
    for (int p = 0; p < 4; p++) density[p] = 100;
    cycles(70);
    prior = count_takes();
    for (int p = 0; p < 4; p++) pipe_takes[p] = takes_definite[p];
    r.ifidx = 8'(ifc_list[5]);
    rewrite_route(k, r);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 12; i++) directed[p].push_back({1'b1, make_request(p, pool[p][$urandom_range(pool[p].size() - 1)], ep.high)});
      if (p == 0 || p == 3) directed[p].push_back({1'b0, 64'd0});
    end
    wait_drained("one empty slot");
    expect_takes(prior, 2, "one empty slot on pipes 0 and 3");
    for (int p = 0; p < 4; p++) begin
      if (takes_definite[p] - pipe_takes[p] != (p == 0 || p == 3 ? 0 : 1))
        fail($sformatf("pipe %0d: %0d taken lookups with one empty slot on pipes 0 and 3", p, takes_definite[p] - pipe_takes[p]));
    end

    // interface take, then drains on non-FORWARD outcomes
    x = ifc_list[6];
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (forwards_all(routes[i]) && routes[i].ifidx != 8'(x)) pool[p].push_back(routes[i].nhid);
    tag_mode = 0;
    cycles(70);
    prior = count_takes();
    ifc_now[x] = random_ifc();
    write_ifc(x, ifc_now[x]);
    wait_drained("interface write under full traffic");
    expect_takes(prior, 4, "interface write under full traffic");
    for (int p = 0; p < 4; p++) foreach (miss_ids[i]) pool[p].push_back(miss_ids[i]);
    cycles(70);
    prior = count_takes();
    ifc_now[x] = random_ifc();
    write_ifc(x, ifc_now[x]);
    wait_drained("interface write with misses");
    expect_takes(prior, 0, "interface write with misses");
    tag_mode = 3;
    tag_fixed = 8'd200;
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (routes[i].ifidx != 8'(x)) pool[p].push_back(routes[i].nhid);
    cycles(70);
    prior = count_takes();
    ifc_now[x] = random_ifc();
    write_ifc(x, ifc_now[x]);
    wait_drained("interface write with tags outside the window");
    expect_takes(prior, 0, "interface write with tags outside the window");

    // encap take, then drains on the other bank and the buffered address
    y = enc_list[7];
    tag_mode = 0;
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (forwards_all(routes[i]) && routes[i].encptr[8] && routes[i].encptr != 9'(y)) pool[p].push_back(routes[i].nhid);
    if (pool[0].size() == 0) bench_bug("no route for the encap take");
    cycles(70);
    prior = count_takes();
    enc_now[y] = random_enc();
    write_enc(y, enc_now[y]);
    wait_drained("encap write under full traffic");
    expect_takes(prior, 4, "encap write under full traffic");
    pool_clear();
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (forwards_all(routes[i]) && !routes[i].encptr[8]) pool[p].push_back(routes[i].nhid);
    cycles(70);
    prior = count_takes();
    enc_now[y] = random_enc();
    write_enc(y, enc_now[y]);
    wait_drained("encap write, other bank");
    expect_takes(prior, 0, "encap write, other bank");
    for (int p = 0; p < 4; p++) foreach (routes[i]) if (routes[i].encptr == 9'(y) && forwards_all(routes[i])) pool[p].push_back(routes[i].nhid);
    cycles(70);
    prior = count_takes();
    enc_now[y] = random_enc();
    write_enc(y, enc_now[y]);
    wait_drained("encap write, buffered address");

    // back to back writes to one entry under lookup on every pipe
    pool_clear();
    for (int p = 0; p < 4; p++) begin
      pool[p].push_back(keep.nhid);
      density[p] = 100;
    end
    tag_mode = 0;
    for (int i = 0; i < 6; i++) begin
      r.encptr = 9'(enc_list[i]);
      r.ifidx = 8'(ifc_list[i]);
      rewrite_route(k, r);
    end
    wait_drained("back to back writes");
    cycles(30);

    // buffered-address reads alone, in each group, drain without a take
    pool_clear();
    for (int p = 0; p < 4; p++) pool[p].push_back(keep.nhid);
    cycles(70);
    prior = count_takes();
    r.version = 8'd41;
    writes_case(k, r, "adjacency write, only its own set read");
    expect_takes(prior, 0, "adjacency write, only its own set read");
    x = int'(r.ifidx);
    ifc_now[x] = random_ifc();
    write_ifc(x, ifc_now[x]);
    wait_drained("interface write, only its own entry read");
    expect_takes(prior, 0, "interface write, only its own entry read");
    y = int'(r.encptr);
    enc_now[y] = random_enc();
    write_enc(y, enc_now[y]);
    wait_drained("encap write, only its own entry read");
    expect_takes(prior, 0, "encap write, only its own entry read");
    for (int b = 0; b < 2; b++) begin
      y = enc_list[6 * b + 1];
      pool_clear();
      for (int p = 0; p < 4; p++) foreach (routes[i]) if (routes[i].encptr == 9'(y) && forwards_all(routes[i])) pool[p].push_back(routes[i].nhid);
      if (pool[0].size() == 0) bench_bug($sformatf("no route through encap entry %0d", y));
      cycles(70);
      prior = count_takes();
      enc_now[y] = random_enc();
      write_enc(y, enc_now[y]);
      wait_drained("encap write, only its own entry read");
      expect_takes(prior, 0, $sformatf("encap write to entry %0d, only that entry read", y));
    end

    every_way();
    check_counters("writes");
  endtask

  // REWRITE STRINGS AND OUTCOMES
  task automatic test_rewrite();
    route_t r;
    route_t stale;
    logic [8:0] dup_set;
    logic [19:0] dup;
    int prior;
    int k;

    set_participants(MASK, CHIP);
    for (int i = 0; i < 8; i++) ifc_list.push_back(10 + 31 * i);
    for (int i = 0; i < 8; i++) enc_list.push_back(i < 4 ? 20 + 3 * i : 300 + 5 * i);
    // every shape, VLAN on and off with 0 to 3 labels
    foreach (ifc_list[i]) begin
      ifc_now[ifc_list[i]] = ifc_entry({$urandom, 16'($urandom)}, 12'($urandom), i % 2 == 1);
      write_ifc(ifc_list[i], ifc_now[ifc_list[i]]);
    end
    foreach (enc_list[i]) begin
      enc_now[enc_list[i]] = enc_entry({$urandom, 16'($urandom)}, 2'(i % 4), 20'($urandom), 20'($urandom), 20'($urandom));
      write_enc(enc_list[i], enc_now[enc_list[i]]);
    end
    for (int i = 0; i < 16; i++) begin
      add_route(make_route(std_set(i % 2, i / 2), 0, {2'(i / 3), 9'(100 + i)}, i < 12 ? 8'd2 : 8'd250,
                           8'(ifc_list[i % 8]), 9'(enc_list[(i + i / 8) % 8])));
      miss_ids.push_back(nhid_in_set(std_set(i % 2, i / 2), 11'(1200 + i)));
    end
    // the same key in several ways, where the lowest valid way is the hit
    dup_set = std_set(1, 9);
    dup = nhid_in_set(dup_set, 11'd333);
    plan_adj[dup_set][0] = adj_entry(0, dup, 8'd2, 8'(ifc_list[0]), 9'(enc_list[0]));
    plan_adj_on[dup_set][0] = 1;
    plan_adj[dup_set][1] = adj_entry(1, dup, 8'd2, 8'(ifc_list[1]), 9'(enc_list[3]));
    plan_adj_on[dup_set][1] = 1;
    plan_set[dup_set] = 1;
    if (adj_ways > 2) begin
      plan_adj[dup_set][2] = adj_entry(1, dup, 8'd2, 8'(ifc_list[2]), 9'(enc_list[5]));
      plan_adj_on[dup_set][2] = 1;
    end
    write_planned_sets();
    pool_all(100, 1);
    for (int p = 0; p < 4; p++) pool[p].push_back(dup);

    set_window(8'd250, 8'd10);
    tag_mode = 1;
    cycles(200);
    // TTL and traffic class extremes
    foreach (routes[i]) begin
      for (int p = 0; p < 4; p++) begin
        logic [63:0] w;
        w = make_request(p, routes[i].nhid, 8'd248 + 8'(p));
        w[35:28] = p % 2 == 0 ? 8'd0 : 8'd255;
        w[38:36] = p < 2 ? 3'd0 : 3'd7;
        directed[p].push_back({1'b1, w});
      end
    end
    settle(4);
    // window wraps from 255 to 0
    for (int i = 0; i < 9; i++) begin
      epoch_round(5'd1 + 5'(i % 2), 4'(i));
      cycles(60);
    end
    expect_model(ep.high == 8'd3, "window wrapped");
    // widths 1 and 128
    set_window(8'd3, 8'd1);
    cycles(150);
    tag_mode = 2;
    cycles(150);
    set_window(8'd130, 8'd128);
    tag_mode = 1;
    cycles(150);
    tag_mode = 2;
    cycles(150);
    // an entry left alone for 128 epochs no longer trails the tag and forwards again
    stale = make_route(std_set(0, 8), 0, 11'd901, 8'd10, 8'(ifc_list[0]), 9'(enc_list[1]));
    add_route(stale);
    write_planned_sets();
    set_window(8'd137, 8'd16);
    probe_tag = 8'd137;
    for (int p = 0; p < 4; p++) begin
      probe_first_forward[p] = NEVER;
      probe_last_recirculate[p] = NEVER;
    end
    probe_on = 1;
    lookup_all(stale.nhid, 8'd137, 2);
    settle();
    for (int p = 0; p < 4; p++) begin
      if (probe_last_recirculate[p] == NEVER || probe_first_forward[p] != NEVER)
        fail($sformatf("pipe %0d: tag 137 on a version 10 entry did not recirculate", p));
    end
    set_window(8'd138, 8'd16);
    probe_tag = 8'd138;
    lookup_all(stale.nhid, 8'd138, 2);
    settle();
    probe_on = 0;
    for (int p = 0; p < 4; p++) begin
      if (probe_first_forward[p] == NEVER) fail($sformatf("pipe %0d: tag 138 on a version 10 entry did not forward", p));
    end

    // software's rule before 138 is armed: the version 10 entry is invalidated, then rewritten
    pool_clear();
    for (int p = 0; p < 4; p++) density[p] = 0;
    k = routes.size() - 1;
    stale.valid = 0;
    rewrite_route(k, stale);
    wait_drained("version 10 entry invalidated");
    prior = results_by_rule[5];
    lookup_all(stale.nhid, 8'd138, 2);
    settle();
    if (results_by_rule[5] - prior != 8) fail($sformatf("%0d of 8 lookups of the invalidated entry missed", results_by_rule[5] - prior));
    stale.valid = 1;
    stale.version = 8'd138;
    stale.encptr = 9'(enc_list[6]);
    rewrite_route(k, stale);
    wait_drained("version 10 entry rewritten at 138");
    for (int p = 0; p < 4; p++) probe_first_forward[p] = NEVER;
    probe_on = 1;
    lookup_all(stale.nhid, 8'd138, 2);
    settle();
    probe_on = 0;
    for (int p = 0; p < 4; p++) begin
      if (probe_first_forward[p] == NEVER) fail($sformatf("pipe %0d: tag 138 on the rewritten entry did not forward", p));
    end
    pool_all(100, 1);
    for (int p = 0; p < 4; p++) pool[p].push_back(dup);

    // a new version in place
    set_window(8'd3, 8'd12);
    tag_mode = 1;
    r = routes[0];
    r.version = 8'd255;
    rewrite_route(0, r);
    wait_drained("version 255");
    cycles(100);
    check_counters("rewrite");
  endtask

  // SOAK
  task automatic test_random();
    route_t r;
    int k;
    set_participants(MASK, CHIP);
    build_standard(3, 3, 8'd120, 8'd125);
    set_window(8'd120, 8'($urandom_range(100, 20)));
    pool_all(80, 1);
    tag_mode = 1;
    for (int i = 0; i < 6; i++) begin
      random_epoch_phase(40);
      k = $urandom_range(routes.size() - 1);
      r = routes[k];
      case ($urandom_range(3))
        0: r.version = ep.high + 8'($urandom_range(8));
        1: r.ifidx = 8'(ifc_list[$urandom_range(7)]);
        2: r.encptr = 9'(enc_list[$urandom_range(11)]);
        default: begin
          int x;
          x = ifc_list[$urandom_range(7)];
          ifc_now[x] = random_ifc();
          write_ifc(x, ifc_now[x]);
        end
      endcase
      rewrite_route(k, r);
      wait_drained("random write");
    end
    check_epoch_regs("end of soak");
    check_counters("soak");
  endtask
