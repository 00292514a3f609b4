-- Update protocol of one partition: flows, parking, drain, eviction and BIST.
--
-- Size: two sets of two ways, a two-bit parking bitmap (park at one ahead,
-- retry at two or three ahead, stale at four or more behind), arrival
-- numbers modulo 8 and two engines. Keys 0, 1 and 2 share set 0, and key 3
-- lives in set 1, whose parking entries overlap those of set 0. Keys 0 and
-- 1 share one signature, keys 2 and 3 another. The controller may evict a
-- way in use once and run BIST once. A parked update may expire whenever no
-- drain is on its way back.
--
-- Left out: the window check and the out-of-window outcome (the TCP states
-- fold into NONE, OPEN and CLOSED), cycle timing (an admitted update is
-- applied in one step), credits, wrap of arrival numbers past 2^15, gaps
-- between parked updates (one can park at a time), and core reset.

const
  SETS: 2;
  WAYS: 2;
  KEYS: 4;
  ARRIVALS: 4;
  BITMAP: 2;
  MODULUS: 8;
  ENTRIES: 4;
  ENGINES: 2;
  EVICTIONS: 1;
  BIST_RUNS: 1;

  -- design rules that the model found missing; false gives the failing form
  DRAIN_HOLDS_BIT: true;
  ALLOCATION_WRITES_BITMAP: true;
  STRANDED_RECLAIM: true;
  PARKED_EXPIRY: true;
  SYN_CLEARS_PASSED_BITS: true;
  SYN_WAITS_FOR_DRAIN: true;

  -- An eviction of a free provisional flow leaves it CLOSED with N behind
  -- the arrivals that expired on it, and the key's next SYN retries for good.
  EVICT_FREE_WAYS: false;

type
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Key: 0..KEYS-1;
  Arrival: 0..ARRIVALS-1;
  Written: -1..ARRIVALS-1;
  Count: 0..MODULUS-1;
  Bit: 0..BITMAP-1;
  Entry: 0..ENTRIES-1;
  Engine: scalarset(ENGINES);
  Signature: 0..1;

  Kind: enum { SYN, DATA, RST };
  TcpState: enum { NONE, OPEN, CLOSED };
  Outcome: enum { APPLIED, CREATED, NO_FLOW, TABLE_FULL, STALE, RETRY };
  Status: enum { UNSENT, IN_FLIGHT, PARKED, DRAINING, DONE };

  UpdateRecord: record
    status: Status;
    engine: Engine;           -- sender while outstanding
    parked: boolean;          -- parked since it was last sent
  end;

  WayRecord: record
    valid: boolean;
    key: Key;
    state: TcpState;
    next: Count;
    bitmap: array [Bit] of boolean;
    writer: Written;          -- arrival that last wrote the state
  end;

  EntryRecord: record
    valid: boolean;
    key: Key;
    arrival: Arrival;
    engine: Engine;
    way: Way;
  end;

  DrainRecord: record
    valid: boolean;
    arrival: Arrival;
    engine: Engine;
    way: Way;
  end;

var
  update: array [Key] of array [Arrival] of UpdateRecord;
  table: array [Set] of array [Way] of WayRecord;
  store: array [Entry] of EntryRecord;
  drain: array [Key] of DrainRecord;
  last_applied: array [Key] of Written;
  broken: array [Key] of boolean;       -- an arrival of the key was lost to its flow
  evictions_left: 0..EVICTIONS;
  bist_left: 0..BIST_RUNS;

-- FLOWS AND TRAFFIC

function KeySet(k: Key): Set;
begin
  if k = 3 then
    return 1;
  end;
  return 0;
end;

function KeySignature(k: Key): Signature;
begin
  if k >= 2 then
    return 1;
  end;
  return 0;
end;

-- Arrival numbers go on across the connections of a key. Key 0 opens,
-- resets and opens again, key 1 opens and sends one update, and key 2 is a
-- lone SYN. Key 3 sends arrivals 1 and 2 of a connection whose arrival 0 has
-- already been answered, and then its next connection's SYN.
function UpdateKind(k: Key; a: Arrival): Kind;
begin
  if a = 0 then
    return SYN;
  end;
  if k = 0 & a = 1 then
    return RST;
  end;
  if (k = 0 & a = 2) | (k = 3 & a = 3) then
    return SYN;
  end;
  return DATA;
end;

function Sent(k: Key; a: Arrival): boolean;
begin
  switch k
  case 0:
    return a <= 2;
  case 1:
    return a <= 1;
  case 2:
    return a = 0;
  else
    return a >= 1;
  end;
end;

function EntryIndex(s: Set; w: Way; a: Count): Entry;
begin
  return (s + BITMAP * w + a % BITMAP) % ENTRIES;
end;

function Ahead(a: Count; next: Count): Count;
begin
  return (a + MODULUS - next) % MODULUS;
end;

-- the first update parks at the end of the window
function ProvisionalNext(a: Arrival): Count;
begin
  return (a + MODULUS - (BITMAP - 1)) % MODULUS;
end;

function Outstanding(k: Key; a: Arrival): boolean;
begin
  return update[k][a].status = IN_FLIGHT
       | update[k][a].status = PARKED
       | update[k][a].status = DRAINING;
end;

-- an engine holds back an update whose arrival and signature match one of its own outstanding updates
function HoldBackClear(k: Key; a: Arrival; e: Engine): boolean;
begin
  for other: Key do
    if other != k & KeySignature(other) = KeySignature(k) then
      if Outstanding(other, a) then
        if update[other][a].engine = e then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function AnyParked(s: Set; w: Way): boolean;
begin
  for b: Bit do
    if table[s][w].bitmap[b] then
      return true;
    end;
  end;
  return false;
end;

function Free(s: Set; w: Way): boolean;
begin
  if !table[s][w].valid then
    return true;
  end;
  return (table[s][w].state = NONE | table[s][w].state = CLOSED) & !AnyParked(s, w);
end;

function FreeWay(s: Set): WayOrNone;
begin
  for w: Way do
    if Free(s, w) then
      return w;
    end;
  end;
  return WAYS;
end;

-- parked updates wait on an arrival that has been lost, and no drain is under way
function Stranded(s: Set; w: Way): boolean;
begin
  if !table[s][w].valid then
    return false;
  end;
  if !broken[table[s][w].key] then
    return false;
  end;
  if table[s][w].bitmap[table[s][w].next % BITMAP] then
    return false;
  end;
  return AnyParked(s, w);
end;

function NoDrainPending(): boolean;
begin
  for k: Key do
    if drain[k].valid then
      return false;
    end;
  end;
  return true;
end;

-- VERDICTS

procedure Settle(k: Key; a: Arrival; resend: boolean);
begin
  if resend then
    update[k][a].status := UNSENT;
  else
    update[k][a].status := DONE;
  end;
  undefine update[k][a].engine;
  update[k][a].parked := false;
end;

-- the engine matches a verdict by arrival number and signature alone
procedure Answer(k: Key; a: Arrival; dest: Engine; outcome: Outcome; drained: boolean);
begin
  assert Outstanding(k, a) "verdict for an update that is not outstanding";
  assert update[k][a].engine = dest "verdict sent to another engine";
  assert update[k][a].parked = drained "drained bit does not match the update";
  for other: Key do
    if other != k & KeySignature(other) = KeySignature(k) then
      if Outstanding(other, a) then
        assert update[other][a].engine != dest "verdict matches two outstanding updates";
      end;
    end;
  end;

  cover "applied" outcome = APPLIED;
  cover "created" outcome = CREATED;
  cover "no flow" outcome = NO_FLOW;
  cover "table full" outcome = TABLE_FULL;
  cover "stale" outcome = STALE;
  cover "retry" outcome = RETRY;
  cover "drained verdict" drained & outcome != RETRY;
  Settle(k, a, outcome = RETRY);
end;

-- PARKING AND DRAIN

procedure Park(k: Key; a: Arrival; s: Set; w: Way; dest: Engine);
var
  e: Entry;
begin
  e := EntryIndex(s, w, a);
  store[e].valid := true;
  store[e].key := k;
  store[e].arrival := a;
  store[e].engine := dest;
  store[e].way := w;
  table[s][w].bitmap[a % BITMAP] := true;
  update[k][a].status := PARKED;
  update[k][a].parked := true;
end;

procedure Release(s: Set; w: Way; n: Count);
var
  e: Entry;
  k: Key;
begin
  e := EntryIndex(s, w, n);
  assert store[e].valid "drain finds an empty parking entry";
  k := store[e].key;
  assert k = table[s][w].key & store[e].arrival = n & store[e].way = w
    "drain finds another flow's parked update";
  assert update[k][n].status = PARKED "drained update was not parked";
  assert !drain[k].valid "two drains of one flow";

  cover "drain behind another drain" !NoDrainPending();
  drain[k].valid := true;
  drain[k].arrival := n;
  drain[k].engine := store[e].engine;
  drain[k].way := w;
  update[k][n].status := DRAINING;

  store[e].valid := false;
  undefine store[e].key;
  undefine store[e].arrival;
  undefine store[e].engine;
  undefine store[e].way;
  if !DRAIN_HOLDS_BIT then
    table[s][w].bitmap[n % BITMAP] := false;
  end;
end;

-- a SYN that opens a flow in state NONE past its parked updates leaves them to expire
procedure Pass(s: Set; w: Way; ahead: Count);
begin
  cover "SYN passes parked updates" AnyParked(s, w);
  if SYN_CLEARS_PASSED_BITS then
    if ahead < BITMAP then
      for d := 0 to BITMAP - 1 do
        if d <= ahead then
          table[s][w].bitmap[(table[s][w].next + d) % BITMAP] := false;
        end;
      end;
    else
      for b: Bit do
        table[s][w].bitmap[b] := false;
      end;
    end;
  end;
end;

-- APPLY

procedure Apply(k: Key; a: Arrival; s: Set; w: Way; dest: Engine; drained: boolean; ahead: Count);
var
  outcome: Outcome;
  next: Count;
begin
  if ahead = 0 then
    assert table[s][w].writer = a - 1 "update does not see the state of its predecessor";
  else
    Pass(s, w, ahead);
  end;
  if !broken[k] then
    assert a > last_applied[k] "arrival order broken";
  end;
  last_applied[k] := a;
  table[s][w].writer := a;
  if DRAIN_HOLDS_BIT & drained then
    table[s][w].bitmap[a % BITMAP] := false;
  end;

  cover "created on a provisional flow" table[s][w].state = NONE & UpdateKind(k, a) = SYN;
  cover "drained SYN opens a closed flow again" drained & table[s][w].state = CLOSED & UpdateKind(k, a) = SYN;
  if table[s][w].state = NONE | table[s][w].state = CLOSED then
    if UpdateKind(k, a) = SYN then
      table[s][w].state := OPEN;
      outcome := CREATED;
    else
      outcome := NO_FLOW;
    end;
  else
    if UpdateKind(k, a) = RST then
      table[s][w].state := CLOSED;
    end;
    outcome := APPLIED;
  end;
  next := (a + 1) % MODULUS;
  table[s][w].next := next;
  Answer(k, a, dest, outcome, drained);

  -- no drain for a bit that the SYN passed
  if ahead < BITMAP & table[s][w].bitmap[next % BITMAP] then
    Release(s, w, next);
  end;
end;

-- ADMISSION

-- arrivals before a provisional flow's N that are still to come are lost to it
procedure Skip(k: Key; next: Count);
begin
  for a: Arrival do
    if a < next & update[k][a].status != DONE then
      broken[k] := true;
    end;
  end;
end;

-- the flow that held a free way loses any arrival still to come
procedure TakeWay(s: Set; w: Way; k: Key; state: TcpState; next: Count);
begin
  if table[s][w].valid then
    cover "way of a closed flow reused" table[s][w].state = CLOSED;
    broken[table[s][w].key] := true;
  end;
  table[s][w].valid := true;
  table[s][w].key := k;
  table[s][w].state := state;
  table[s][w].next := next;
  table[s][w].writer := next - 1;
  if ALLOCATION_WRITES_BITMAP then
    for b: Bit do
      table[s][w].bitmap[b] := false;
    end;
  end;
end;

procedure Admit(k: Key; a: Arrival; dest: Engine; drained: boolean; home: Way);
var
  s: Set;
  w: Way;
  hit: boolean;
  ahead: Count;
  opening: boolean;
  free: WayOrNone;
begin
  s := KeySet(k);
  hit := false;
  for i: Way do
    if table[s][i].valid then
      if table[s][i].key = k then
        hit := true;
        w := i;
      end;
    end;
  end;
  if drained then
    assert hit "drained update finds its flow gone";
    assert w = home "drained update finds its flow in another way";
  end;

  if hit then
    ahead := Ahead(a, table[s][w].next);
    opening := UpdateKind(k, a) = SYN & table[s][w].state = NONE;
    if drained then
      assert ahead = 0 "drained update is not in order";
    end;
    if opening & ahead != 0 then
      cover "SYN waits behind a drain" table[s][w].bitmap[table[s][w].next % BITMAP];
    end;
    if ahead = 0 then
      Apply(k, a, s, w, dest, drained, 0);
    elsif opening & (!SYN_WAITS_FOR_DRAIN | !table[s][w].bitmap[table[s][w].next % BITMAP]) then
      Apply(k, a, s, w, dest, drained, ahead);
    elsif ahead < BITMAP then
      if store[EntryIndex(s, w, a)].valid | table[s][w].bitmap[a % BITMAP] then
        cover "entry held by the other set" store[EntryIndex(s, w, a)].valid;
        Answer(k, a, dest, RETRY, false);
      else
        Park(k, a, s, w, dest);
      end;
    elsif ahead < MODULUS / 2 then
      if table[s][w].state = NONE & !AnyParked(s, w) & !store[EntryIndex(s, w, a)].valid then
        cover "provisional flow starts again" true;
        table[s][w].next := ProvisionalNext(a);
        table[s][w].writer := table[s][w].next - 1;
        Skip(k, table[s][w].next);
        Park(k, a, s, w, dest);
      else
        cover "too far ahead" true;
        Answer(k, a, dest, RETRY, false);
      end;
    else
      if !broken[k] then
        assert a <= last_applied[k] "stale update was never consumed";
      end;
      Answer(k, a, dest, STALE, false);
    end;
    return;
  end;

  free := FreeWay(s);
  if UpdateKind(k, a) = SYN then
    if free = WAYS then
      broken[k] := true;
      Answer(k, a, dest, TABLE_FULL, false);
    else
      if !broken[k] then
        assert last_applied[k] < a "flow created twice";
      end;
      cover "created at a later arrival" a != 0;
      last_applied[k] := a;
      TakeWay(s, free, k, OPEN, a + 1);
      Answer(k, a, dest, CREATED, false);
    end;
  else
    if free = WAYS then
      broken[k] := true;
      Answer(k, a, dest, TABLE_FULL, false);
    elsif store[EntryIndex(s, free, a)].valid then
      cover "provisional flow refused for its entry" true;
      Answer(k, a, dest, RETRY, false);
    else
      cover "provisional flow made" true;
      cover "provisional flow at a later arrival" a >= BITMAP;
      TakeWay(s, free, k, NONE, ProvisionalNext(a));
      Skip(k, ProvisionalNext(a));
      Park(k, a, s, free, dest);
    end;
  end;
end;

-- EVICTION

procedure Evict(s: Set; w: Way);
var
  k: Key;
  n: Count;
  skip: 0..BITMAP-1;
begin
  if !table[s][w].valid then
    return;
  end;
  k := table[s][w].key;
  n := table[s][w].next;
  table[s][w].state := CLOSED;
  broken[k] := true;

  -- a set bit at the next arrival is a drain already under way
  if table[s][w].bitmap[n % BITMAP] then
    cover "eviction during a drain" true;
    return;
  end;

  skip := 0;
  for d := BITMAP - 1 to 1 by -1 do
    if table[s][w].bitmap[(n + d) % BITMAP] then
      skip := d;
    end;
  end;
  if skip = 0 then
    return;
  end;

  for d := 0 to skip - 1 do
    if n + d < ARRIVALS then
      assert !Outstanding(k, n + d) "eviction skips an update that has already arrived";
    end;
  end;
  cover "eviction skips arrivals" true;
  n := (n + skip) % MODULUS;
  table[s][w].next := n;
  table[s][w].writer := n - 1;
  if last_applied[k] < n - 1 then
    last_applied[k] := n - 1;
  end;
  Release(s, w, n);
end;

-- START

-- after the clearing sweep only the key valid bits are known
procedure ClearTable();
begin
  for s: Set do
    for w: Way do
      undefine table[s][w];
      table[s][w].valid := false;
    end;
  end;
end;

startstate
begin
  for k: Key do
    for a: Arrival do
      Settle(k, a, Sent(k, a));
    end;
    drain[k].valid := false;
    undefine drain[k].arrival;
    undefine drain[k].engine;
    undefine drain[k].way;
    last_applied[k] := -1;
    broken[k] := false;
  end;

  ClearTable();

  for e: Entry do
    undefine store[e];
    store[e].valid := false;
  end;

  evictions_left := EVICTIONS;
  bist_left := BIST_RUNS;
end;

-- ENGINES

ruleset k: Key; a: Arrival; e: Engine do
  rule "engine sends an update"
    update[k][a].status = UNSENT & HoldBackClear(k, a, e)
  ==>
  begin
    update[k][a].status := IN_FLIGHT;
    update[k][a].engine := e;
    update[k][a].parked := false;
    Admit(k, a, e, false, 0);
  end;
end;

-- PARTITION

ruleset k: Key do
  rule "drained update admitted"
    drain[k].valid
  ==>
  var
    a: Arrival;
    dest: Engine;
    home: Way;
  begin
    a := drain[k].arrival;
    dest := drain[k].engine;
    home := drain[k].way;
    drain[k].valid := false;
    undefine drain[k].arrival;
    undefine drain[k].engine;
    undefine drain[k].way;
    Admit(k, a, dest, true, home);
  end;
end;

-- CONTROLLER

ruleset s: Set; w: Way do
  rule "controller evicts a way"
    evictions_left > 0 & (EVICT_FREE_WAYS | !Free(s, w))
  ==>
  begin
    evictions_left := evictions_left - 1;
    Evict(s, w);
  end;

  -- stands for the controller's eviction of a flow whose parked updates wait for a lost arrival
  rule "stranded flow reclaimed"
    STRANDED_RECLAIM & Stranded(s, w)
  ==>
  begin
    Evict(s, w);
  end;
end;

-- Expiries go behind drained updates. The timeout answers by the state of
-- the entry's way, whichever key it holds now.
ruleset e: Entry do
  rule "parked update expires"
    PARKED_EXPIRY & store[e].valid & NoDrainPending()
  ==>
  var
    k: Key;
    a: Arrival;
    dest: Engine;
    s: Set;
    w: Way;
  begin
    k := store[e].key;
    a := store[e].arrival;
    dest := store[e].engine;
    w := store[e].way;
    s := KeySet(k);
    undefine store[e];
    store[e].valid := false;

    cover "passed update expires" !table[s][w].bitmap[a % BITMAP];
    table[s][w].bitmap[a % BITMAP] := false;
    if table[s][w].state = NONE then
      broken[k] := true;
      Answer(k, a, dest, NO_FLOW, true);
    else
      Answer(k, a, dest, RETRY, true);
    end;
  end;
end;

rule "controller runs BIST"
  bist_left > 0 & NoDrainPending()
==>
begin
  bist_left := bist_left - 1;
  for k: Key do
    broken[k] := true;
  end;
  for e: Entry do
    if store[e].valid then
      cover "parked update answered by BIST" true;
      Answer(store[e].key, store[e].arrival, store[e].engine, RETRY, true);
      undefine store[e];
      store[e].valid := false;
    end;
  end;
  ClearTable();
end;

rule "quiet"
  forall k: Key do forall a: Arrival do update[k][a].status = DONE end end
==>
begin
end;

-- OWNERSHIP

invariant "one way for each key of a set"
  forall s: Set do forall w: Way do forall v: Way do
    (w != v & table[s][w].valid & table[s][v].valid) -> table[s][w].key != table[s][v].key
  end end end;

-- an entry whose bit a SYN has passed stays until it expires, and its way may have been taken
invariant "every parking entry holds a parked update"
  forall e: Entry do
    store[e].valid ->
      (update[store[e].key][store[e].arrival].status = PARKED
       & table[KeySet(store[e].key)][store[e].way].valid
       & EntryIndex(KeySet(store[e].key), store[e].way, store[e].arrival) = e)
  end;

invariant "every bitmap bit belongs to an update of its flow in the window"
  forall s: Set do forall w: Way do forall b: Bit do
    (table[s][w].valid & table[s][w].bitmap[b]) ->
      exists a: Arrival do
        a % BITMAP = b
        & Ahead(a, table[s][w].next) < BITMAP
        & ((update[table[s][w].key][a].status = PARKED
            & store[EntryIndex(s, w, a)].valid
            & store[EntryIndex(s, w, a)].key = table[s][w].key
            & store[EntryIndex(s, w, a)].arrival = a
            & store[EntryIndex(s, w, a)].way = w)
         | (update[table[s][w].key][a].status = DRAINING
            & drain[table[s][w].key].valid
            & drain[table[s][w].key].arrival = a
            & drain[table[s][w].key].way = w))
      end
  end end end;

invariant "every parked update has its entry"
  forall k: Key do forall a: Arrival do
    update[k][a].status = PARKED ->
      exists e: Entry do store[e].valid & store[e].key = k & store[e].arrival = a end
  end end;

invariant "every draining update has its drain"
  forall k: Key do forall a: Arrival do
    update[k][a].status = DRAINING -> (drain[k].valid & drain[k].arrival = a)
  end end;

-- DATA

invariant "state written by the arrival before the next expected"
  forall s: Set do forall w: Way do
    table[s][w].valid -> table[s][w].writer + 1 = table[s][w].next
  end end;

-- DEADLOCK

liveness "every update answered"
  forall k: Key do forall a: Arrival do update[k][a].status = DONE end end;
