const
  OTHERS: 2;              -- chips besides ours
  EPOCHS: 4;              -- epoch numbers modulo this
  ATTEMPTS: 3;            -- attempt numbers modulo this
  DEPTH: 3;               -- messages in flight from one chip to us
  AMENDED: 0;             -- 1 adds the rows proposed for stale and early messages
  REFUSE_STALE_ARM: 0;    -- 1 refuses an ARM issued before an ABORT of its epoch
  STRICT: 1;              -- 1 makes an unexpected message from a correct peer an error
  CHECK_LIVENESS: 1;

type
  Epoch: 0..EPOCHS-1;
  Attempt: 0..ATTEMPTS-1;
  Chip: 0..OTHERS;
  Other: 1..OTHERS;
  Kind: enum { PREPARE, ACK, COMMIT, ABORT };
  Message: record
    kind: Kind;
    epoch: Epoch;
    attempt: Attempt;
  end;
  Slot: 0..DEPTH-1;
  Queue: record
    count: 0..DEPTH;
    entry: array [Slot] of Message;
  end;

var
  -- OUR CONTROLLER
  high: Epoch;
  pending: boolean;
  P: Epoch;
  A: Attempt;
  ack_set: array [Other] of boolean;
  AA: Attempt;
  ack_sent: boolean;
  armed: boolean;
  Q: Epoch;
  early: boolean;
  EA: Attempt;

  -- SOFTWARE AND THE CORE CHANNEL
  arm_flying: boolean;    -- ARM write on its way to the controller
  arm_epoch: Epoch;
  sw_armed: boolean;      -- software armed sw_epoch and has seen no ABORT of it since
  sw_epoch: Epoch;

  -- FABRIC
  fabric_high: Epoch;     -- last epoch committed by a coordinator
  preparing: boolean;
  coordinator: Other;
  fabric_attempt: Attempt;
  fabric_acked: array [Chip] of boolean;
  commit_attempt: Attempt;    -- attempt of fabric_high while our window lags
  aborts_allowed: boolean;
  queue: array [Other] of Queue;

  -- GHOSTS
  arm_fresh: boolean;     -- the flying ARM was issued after the last ABORT of its epoch
  arm_ok: boolean;        -- the same for the arm held in Q
  progress: boolean;      -- our window moved in the last step

-- HELPERS

function next(e: Epoch): Epoch;
begin
  return (e + 1) % EPOCHS;
end;

function set_empty(): boolean;
begin
  return forall c: Other do !ack_set[c] end;
end;

procedure clear_set();
begin
  for c: Other do
    ack_set[c] := false;
  end;
  undefine AA;
end;

procedure disarm_if(e: Epoch);
begin
  if armed & Q = e then
    armed := false;
    undefine Q;
    undefine arm_ok;
  end;
end;

procedure send(c: Other; k: Kind; e: Epoch; a: Attempt);
begin
  assert queue[c].count < DEPTH "queue overflow";
  queue[c].entry[queue[c].count].kind := k;
  queue[c].entry[queue[c].count].epoch := e;
  queue[c].entry[queue[c].count].attempt := a;
  queue[c].count := queue[c].count + 1;
end;

-- Every peer is correct, so any message the table calls unexpected was
-- legitimately sent.
procedure unexpected(what: Kind; e: Epoch);
begin
  if STRICT = 1 then
    if what = ACK & (e = high | next(e) = high) then
      error "unexpected: late ACK of a committed epoch";
    elsif what = ACK & e = next(high) & pending then
      error "unexpected: ACK of another attempt while pending";
    elsif what = ACK & e = next(next(high)) then
      error "unexpected: ACK of high + 2";
    elsif what = ABORT & e = next(next(high)) then
      error "unexpected: ABORT of high + 2";
    elsif what = PREPARE & e = next(next(high)) then
      error "unexpected: PREPARE of high + 2";
    else
      error "unexpected: other";
    end;
  end;
end;

-- An attempt number is in use while any message or register refers to it.
function in_use(e: Epoch; a: Attempt): boolean;
begin
  for c: Other do
    for s: Slot do
      if s < queue[c].count then
        if queue[c].entry[s].epoch = e & queue[c].entry[s].attempt = a then
          return true;
        end;
      end;
    end;
  end;
  if pending then
    if P = e & A = a then
      return true;
    end;
    if early then
      if next(P) = e & EA = a then
        return true;
      end;
    end;
  end;
  if !set_empty() & next(high) = e then
    if AA = a then
      return true;
    end;
  end;
  return false;
end;

function fresh_attempt(e: Epoch; last: Attempt): Attempt;
begin
  for step: 1..ATTEMPTS-1 do
    if !in_use(e, (last + step) % ATTEMPTS) then
      return (last + step) % ATTEMPTS;
    end;
  end;
  return last;
end;

-- With so few epoch numbers a message two epochs old would alias one two
-- ahead, so the fabric waits for such a message to land before it commits.
function stale_in_flight(e: Epoch): boolean;
begin
  for c: Other do
    for s: Slot do
      if s < queue[c].count then
        if queue[c].entry[s].epoch = (e + 2) % EPOCHS then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- MESSAGE HANDLING

procedure apply_prepare(e: Epoch; a: Attempt);
begin
  pending := true;
  P := e;
  A := a;
  ack_sent := false;
  if !set_empty() then
    if AA = a then
      cover "acknowledge set kept at PREPARE" true;
    else
      clear_set();
    end;
  end;
end;

procedure handle(c: Other; m: Message);
var e: Epoch; a: Attempt;
begin
  e := m.epoch;
  a := m.attempt;

  -- software learns of an ABORT when it lands
  if m.kind = ABORT then
    if arm_flying & arm_epoch = e then
      arm_fresh := false;
    end;
    if armed & Q = e then
      arm_ok := false;
    end;
    if sw_armed & sw_epoch = e then
      sw_armed := false;
      undefine sw_epoch;
    end;
  end;

  switch m.kind
  case PREPARE:
    if !pending & e = next(high) then
      apply_prepare(e, a);
    elsif pending & e = next(next(high)) & !early then
      cover "early PREPARE held" true;
      early := true;
      EA := a;
    else
      unexpected(m.kind, e);
    end;

  case ACK:
    if e = next(high) & pending & a = A then
      ack_set[c] := true;
      AA := a;
    elsif e = next(high) & !pending then
      cover "ACK ahead of its PREPARE" true;
      if !set_empty() then
        if AA != a then
          cover "acknowledge set restarted by another attempt" true;
          clear_set();
        end;
      end;
      ack_set[c] := true;
      AA := a;
    elsif AMENDED = 1 & (e = high | next(e) = high) then
      cover "late ACK dropped" true;
    elsif AMENDED = 1 & e = next(high) & pending then
      cover "ACK of another attempt dropped while pending" true;
    elsif AMENDED = 1 & e = next(next(high)) & pending then
      cover "ACK of high + 2 dropped" true;
    else
      unexpected(m.kind, e);
    end;

  case COMMIT:
    if pending & e = P & a = A & ack_sent then
      assert e = next(high) "window moved other than one epoch forward";
      assert e = fabric_high & a = commit_attempt "applied an epoch or attempt the fabric did not commit";
      cover "COMMIT with an incomplete acknowledge set" !(forall d: Other do ack_set[d] end);
      cover "COMMIT with an arm of the next epoch held" armed & Q = next(e);
      high := e;
      progress := true;
      clear_set();
      pending := false;
      undefine P;
      undefine A;
      ack_sent := false;
      disarm_if(e);
      undefine commit_attempt;
      if early then
        cover "early PREPARE applied after COMMIT" true;
        early := false;
        apply_prepare(next(e), EA);
        undefine EA;
      end;
    else
      unexpected(m.kind, e);
    end;

  case ABORT:
    if pending & e = P & a = A then
      pending := false;
      undefine P;
      undefine A;
      ack_sent := false;
      clear_set();
      early := false;
      undefine EA;
      disarm_if(e);
    elsif AMENDED = 1 & pending & early & e = next(next(high)) & a = EA then
      cover "early PREPARE dropped on its ABORT" true;
      early := false;
      undefine EA;
      disarm_if(e);
    else
      unexpected(m.kind, e);
    end;
  end;
end;

-- START

startstate
begin
  high := 0;
  pending := false;
  undefine P;
  undefine A;
  clear_set();
  ack_sent := false;
  armed := false;
  undefine Q;
  early := false;
  undefine EA;

  arm_flying := false;
  undefine arm_epoch;
  sw_armed := false;
  undefine sw_epoch;

  fabric_high := 0;
  preparing := false;
  undefine coordinator;
  undefine fabric_attempt;
  for c: Chip do
    fabric_acked[c] := false;
  end;
  undefine commit_attempt;
  aborts_allowed := true;
  for c: Other do
    queue[c].count := 0;
    undefine queue[c].entry;
  end;

  undefine arm_fresh;
  undefine arm_ok;
  progress := false;
end;

-- DELIVERY TO OUR CONTROLLER

ruleset c: Other do
  rule "deliver"
    queue[c].count > 0
  ==>
  var m: Message;
  begin
    progress := false;
    m := queue[c].entry[0];
    for s: Slot do
      if s + 1 < queue[c].count then
        queue[c].entry[s] := queue[c].entry[s + 1];
      end;
    end;
    queue[c].count := queue[c].count - 1;
    undefine queue[c].entry[queue[c].count];
    handle(c, m);
  end;
end;

-- OUR ACK

rule "send ack"
  pending & armed & !ack_sent & Q = P
==>
begin
  progress := false;
  assert arm_ok "ACK sent on an arm issued before an ABORT of its epoch";
  ack_sent := true;
  if preparing & P = next(fabric_high) & A = fabric_attempt then
    fabric_acked[0] := true;
  end;
end;

-- SOFTWARE

rule "arm next epoch"
  !arm_flying & !(sw_armed & sw_epoch = next(high))
==>
begin
  progress := false;
  arm_flying := true;
  arm_epoch := next(high);
  arm_fresh := true;
  sw_armed := true;
  sw_epoch := next(high);
end;

-- Software prepares the epoch after the pending one once our ACK is out.
rule "arm epoch ahead"
  !arm_flying & pending & ack_sent & !(sw_armed & sw_epoch = next(next(high)))
==>
begin
  progress := false;
  arm_flying := true;
  arm_epoch := next(next(high));
  arm_fresh := true;
  sw_armed := true;
  sw_epoch := next(next(high));
end;

rule "arm lands"
  arm_flying
==>
begin
  progress := false;
  cover "ARM lands after an ABORT of its epoch" !arm_fresh;
  if REFUSE_STALE_ARM = 1 & !arm_fresh then
    -- PSLVERR, software arms again
  else
    armed := true;
    Q := arm_epoch;
    arm_ok := arm_fresh;
  end;
  arm_flying := false;
  undefine arm_epoch;
  undefine arm_fresh;
end;

-- FABRIC

-- Other chips see each other's messages at once. Only the paths to our
-- controller are delayed.
ruleset c: Other do
  rule "start epoch"
    !preparing & queue[c].count < DEPTH
  ==>
  begin
    progress := false;
    preparing := true;
    coordinator := c;
    fabric_attempt := 0;
    for d: Chip do
      fabric_acked[d] := false;
    end;
    send(c, PREPARE, next(fabric_high), 0);
  end;
end;

ruleset c: Other do
  rule "peer ack"
    preparing & !fabric_acked[c] & queue[c].count < DEPTH
  ==>
  begin
    progress := false;
    fabric_acked[c] := true;
    send(c, ACK, next(fabric_high), fabric_attempt);
  end;
end;

rule "commit"
  preparing
  & (forall d: Chip do fabric_acked[d] end)
  & queue[coordinator].count < DEPTH
  & !stale_in_flight(next(fabric_high))
==>
begin
  progress := false;
  fabric_high := next(fabric_high);
  commit_attempt := fabric_attempt;
  send(coordinator, COMMIT, fabric_high, fabric_attempt);
  preparing := false;
  undefine coordinator;
  undefine fabric_attempt;
  for d: Chip do
    fabric_acked[d] := false;
  end;
end;

rule "abort and retry"
  preparing & aborts_allowed
  & queue[coordinator].count + 2 <= DEPTH
  & fresh_attempt(next(fabric_high), fabric_attempt) != fabric_attempt
==>
var a: Attempt;
begin
  progress := false;
  a := fresh_attempt(next(fabric_high), fabric_attempt);
  send(coordinator, ABORT, next(fabric_high), fabric_attempt);
  send(coordinator, PREPARE, next(fabric_high), a);
  fabric_attempt := a;
  for d: Chip do
    fabric_acked[d] := false;
  end;
end;

-- From here on no coordinator aborts, so the epochs must commit by themselves.
rule "calm"
  aborts_allowed
==>
begin
  progress := false;
  aborts_allowed := false;
end;

-- PROPERTIES

invariant "pending epoch is high + 1"
  pending -> P = next(high);

invariant "our window lags the fabric by at most one epoch"
  high = fabric_high | next(high) = fabric_high;

invariant "early PREPARE only while pending"
  early -> pending;

liveness "our window keeps moving"
  progress | CHECK_LIVENESS = 0;
