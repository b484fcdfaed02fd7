const
  TAKE: 3;                -- stands for the 64 cycles before a write takes its macro
  VALUES: 3;              -- word versions modulo this
  BLIND: 2;               -- cycles the engine ignores tw_busy after it accepts a write
  SLICE_RESET: 3;         -- edges from a core reset to the first edge of the slices' reset
  LOST_INTERLOCK: 0;      -- 1 refuses TW_CMD while STATUS.lost is set
  CHANNEL_LIMIT: TAKE + 5;

type
  SliceId: 0..1;
  Address: 0..1;
  Value: 0..VALUES-1;
  Request: 0..2;          -- 0 and 1 read that address, 2 needs no word of the macro
  FailedId: 0..1;
  Lookup: record
    valid: boolean;
    addr: Address;
  end;
  Write: record
    valid: boolean;
    addr: Address;
    data: Value;
  end;
  Buffer: record
    valid: boolean;
    addr: Address;
    data: Value;
    left: 0..TAKE;        -- cycles before the write takes the macro
    waited: 0..TAKE+1;    -- cycles since the load
  end;
  Slice: record
    r0: Lookup;           -- top request register, edge R
    r1: Lookup;           -- slice input register, edge R + 1
    tw_in: Write;         -- slice input register of the tw bus
    buffer: Buffer;
    busy: boolean;        -- tw_busy output register
    mem: array [Address] of Value;
  end;
  Phase: enum { NORMAL, NOTICE, REPEAT };

var
  -- CORE
  slice: array [SliceId] of Slice;
  tw_top: Write;          -- engine output register
  engine_busy: boolean;
  engine_blind: 0..BLIND;
  reset_left: 0..SLICE_RESET;         -- edges to the slices' reset, 0 when out of reset

  -- APB SIDE AND SOFTWARE
  cmd: Write;             -- TW_CMD access waiting for the core
  accepted: Write;        -- TW_CMD access the engine took, not yet ended
  lost: boolean;
  failed: array [FailedId] of Write;  -- writes whose TW_CMD ended with PSLVERR, oldest first
  recovery: Phase;
  table: array [Address] of Value;    -- what software has written

  -- GHOSTS
  logical: array [Address] of Value;  -- word that every lookup must see
  channel_wait: 0..CHANNEL_LIMIT+1;

-- HELPERS

procedure clear_lookup(var l: Lookup);
begin
  l.valid := false;
  undefine l.addr;
end;

procedure clear_write(var w: Write);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.data;
end;

procedure clear_buffer(var b: Buffer);
begin
  b.valid := false;
  undefine b.addr;
  undefine b.data;
  undefine b.left;
  undefine b.waited;
end;

procedure clear_slice(var sl: Slice);
begin
  clear_lookup(sl.r0);
  clear_lookup(sl.r1);
  clear_write(sl.tw_in);
  clear_buffer(sl.buffer);
  sl.busy := false;
end;

procedure clear_engine();
begin
  engine_busy := false;
  undefine engine_blind;
  undefine channel_wait;
end;

-- A repeat that fails again is already the oldest entry, so only new writes are queued.
procedure fail(w: Write);
begin
  if recovery = NORMAL then
    if failed[0].valid then
      failed[1] := w;
    else
      failed[0] := w;
    end;
  end;
end;

function same(a: Write; b: Write): boolean;
begin
  return a.valid & b.valid & a.addr = b.addr & a.data = b.data;
end;

function write_in_flight(): boolean;
begin
  return tw_top.valid
    | exists s: SliceId do slice[s].tw_in.valid | slice[s].buffer.valid end;
end;

function settled(): boolean;
begin
  return !engine_busy & !cmd.valid & !lost & recovery = NORMAL & !write_in_flight();
end;

-- START

startstate
begin
  for s: SliceId do
    for a: Address do
      slice[s].mem[a] := 0;
    end;
    clear_slice(slice[s]);
  end;
  clear_write(tw_top);
  clear_engine();
  reset_left := 0;
  clear_write(cmd);
  clear_write(accepted);
  lost := false;
  for f: FailedId do
    clear_write(failed[f]);
  end;
  recovery := NORMAL;
  for a: Address do
    table[a] := 0;
    logical[a] := 0;
  end;
end;

-- CORE CLOCK EDGE

ruleset k0: Request; k1: Request do
  rule "edge"
    true
  ==>
  var
    old: array [SliceId] of Slice;
    old_top: Write;
    request: array [SliceId] of Request;
    accept: boolean;
    refuse: boolean;
    drain: boolean;
    take: boolean;
    word: array [SliceId] of Value;
  begin
    old := slice;
    old_top := tw_top;
    request[0] := k0;
    request[1] := k1;

    -- engine and channel
    accept := reset_left = 0 & !engine_busy & cmd.valid & (LOST_INTERLOCK = 0 | !lost);
    refuse := !engine_busy & cmd.valid & LOST_INTERLOCK = 1 & lost;
    if engine_busy then
      assert channel_wait < CHANNEL_LIMIT "core channel busy too long";
      channel_wait := channel_wait + 1;
      if engine_blind > 0 then
        engine_blind := engine_blind - 1;
      elsif !old[0].busy & !old[1].busy then
        clear_engine();
      end;
    end;
    clear_write(tw_top);
    if accept then
      for s: SliceId do
        assert !old[s].tw_in.valid & !old[s].buffer.valid "engine issued while a slice was busy";
      end;
      tw_top := cmd;
      engine_busy := true;
      engine_blind := BLIND;
      channel_wait := 0;
      accepted := cmd;
      clear_write(cmd);
    elsif refuse then
      fail(cmd);
      clear_write(cmd);
    end;

    cover "slices' reset drained a write"
      reset_left = 1 & exists s: SliceId do old[s].buffer.valid end;

    for s: SliceId do
      undefine word[s];

      if reset_left = 1 then
        -- The reset forces the drain, and the lookup of this edge is dropped with it.
        assert !old_top.valid & !old[s].tw_in.valid "write cut before the slices loaded it";
        if old[s].buffer.valid then
          slice[s].mem[old[s].buffer.addr] := old[s].buffer.data;
        end;
        clear_slice(slice[s]);
      else
        -- drain into the macro, or take it
        drain := false;
        take := false;
        if old[s].buffer.valid then
          if old[s].buffer.left = 0 then
            drain := true;
            take := old[s].r1.valid & old[s].r1.addr != old[s].buffer.addr;
            cover "write took its macro from a lookup" take;
          elsif !old[s].r1.valid | old[s].r1.addr = old[s].buffer.addr then
            drain := true;
          end;
        end;

        -- The word is fixed at edge R + 2, by the macro read or by the buffered
        -- codeword captured with the address, so it is checked here.
        if old[s].r1.valid & !take then
          if old[s].buffer.valid & old[s].buffer.addr = old[s].r1.addr then
            cover "lookup took the buffered word" true;
            word[s] := old[s].buffer.data;
          else
            word[s] := old[s].mem[old[s].r1.addr];
          end;
          assert word[s] = logical[old[s].r1.addr] "lookup read a stale or early word";
        end;

        -- macro write and buffer
        if drain then
          assert !old[s].r1.valid | old[s].r1.addr = old[s].buffer.addr | take "macro read and written in one cycle";
          assert old[s].buffer.waited <= TAKE "write drained later than take limit + 1";
          slice[s].mem[old[s].buffer.addr] := old[s].buffer.data;
        end;
        if old[s].tw_in.valid then
          assert !old[s].buffer.valid "write buffer loaded while busy";
          slice[s].buffer.valid := true;
          slice[s].buffer.addr := old[s].tw_in.addr;
          slice[s].buffer.data := old[s].tw_in.data;
          slice[s].buffer.left := TAKE;
          slice[s].buffer.waited := 0;
        elsif drain then
          clear_buffer(slice[s].buffer);
        elsif old[s].buffer.valid then
          slice[s].buffer.left := old[s].buffer.left - 1;
          slice[s].buffer.waited := old[s].buffer.waited + 1;
        end;
        slice[s].busy := old[s].tw_in.valid | old[s].buffer.valid;

        -- tw bus and request intake
        slice[s].tw_in := old_top;
        slice[s].r1 := old[s].r0;
        clear_lookup(slice[s].r0);
        -- The top's request register is held clear from the core reset on.
        if reset_left = 0 & request[s] < 2 then
          slice[s].r0.valid := true;
          slice[s].r0.addr := request[s];
        end;
      end;
    end;

    -- both slices at one capture edge
    if !isundefined(word[0]) & !isundefined(word[1]) then
      if old[0].r1.addr = old[1].r1.addr then
        assert word[0] = word[1] "slices read different words at one edge";
      end;
    end;

    cover "slices drained at different edges"
      old[0].buffer.valid & old[1].buffer.valid & slice[0].buffer.valid != slice[1].buffer.valid;

    -- words change in every slice on the load edge
    if old[0].tw_in.valid then
      assert old[1].tw_in = old[0].tw_in "slices loaded different writes";
      logical[old[0].tw_in.addr] := old[0].tw_in.data;
    end;

    if reset_left > 0 then
      reset_left := reset_left - 1;
    end;
  end;
end;

-- CORE RESET

-- The reset reaches the engine and the channel at once. The slices keep running
-- until their own reset, which drains every buffer into its macro.
ruleset answered: boolean do
  rule "core reset"
    reset_left = 0
  ==>
  var cut: boolean;
  begin
    cover "core reset with one write draining and another waiting"
      cmd.valid & exists s: SliceId do slice[s].buffer.valid end;
    cover "core reset between the drains of the two slices"
      slice[0].buffer.valid != slice[1].buffer.valid;
    cover "core reset right after the engine sent a write" tw_top.valid;
    cut := engine_busy | cmd.valid | accepted.valid;
    if cut then
      lost := true;
    end;

    -- PSLVERR
    if cmd.valid then
      fail(cmd);
      clear_write(cmd);
    end;

    -- An acknowledge that the APB side has not yet taken can give either answer.
    if accepted.valid & !answered then
      cover "TW_CMD ended with PSLVERR after its write was sent" true;
      fail(accepted);
      clear_write(accepted);
    end;

    if cut & recovery != NORMAL then
      recovery := NOTICE;
    end;
    clear_engine();
    reset_left := SLICE_RESET;
  end;
end;

-- SOFTWARE

ruleset a: Address do
  rule "issue TW_CMD"
    recovery = NORMAL & !cmd.valid & !accepted.valid & !failed[1].valid
  ==>
  begin
    cover "TW_CMD issued while STATUS.lost is set" lost;
    cover "TW_CMD issued ahead of the repeat of a failed write" failed[0].valid;
    table[a] := (table[a] + 1) % VALUES;
    cmd.valid := true;
    cmd.addr := a;
    cmd.data := table[a];
  end;
end;

rule "TW_CMD ends with OKAY"
  accepted.valid
==>
begin
  if recovery != NORMAL then
    assert same(accepted, failed[0]) "repeat out of order";
    failed[0] := failed[1];
    clear_write(failed[1]);
  end;
  clear_write(accepted);
end;

rule "see STATUS.lost"
  (recovery = NORMAL & lost | recovery = NOTICE) & !cmd.valid & !accepted.valid
==>
begin
  if LOST_INTERLOCK = 1 then
    lost := false;
  end;
  recovery := REPEAT;
end;

rule "repeat failed write"
  recovery = REPEAT & !cmd.valid & !accepted.valid & failed[0].valid
==>
begin
  cmd := failed[0];
end;

rule "end repeats"
  recovery = REPEAT & !cmd.valid & !accepted.valid & !failed[0].valid
==>
begin
  if LOST_INTERLOCK = 0 then
    lost := false;
  end;
  recovery := NORMAL;
end;

-- PROPERTIES

invariant "every copy holds the word of the last load"
  forall a: Address do
    forall s: SliceId do
      (slice[s].buffer.valid & slice[s].buffer.addr = a)
        -> slice[s].buffer.data = logical[a]
    end & forall s: SliceId do
      !(slice[s].buffer.valid & slice[s].buffer.addr = a)
        -> slice[s].mem[a] = logical[a]
    end
  end;

invariant "slices agree with software once settled"
  settled() -> forall a: Address do
    slice[0].mem[a] = table[a] & slice[1].mem[a] = table[a] & logical[a] = table[a]
  end;
