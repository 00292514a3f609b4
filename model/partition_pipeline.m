-- Partition pipeline cycle by cycle, checked against sequential application.
--
-- Size: one set of two ways, a two-bit parking bitmap (park at one ahead,
-- retry at two or three ahead), arrival numbers modulo 8, two flows of three
-- arrivals that open with a SYN, two engines with one verdict slot each, an
-- input queue of two and a drain buffer of two.
--
-- Left out: the occupancy vector (flows of one set never share a parking
-- entry), eviction, BIST, the clearing sweep, stale and table-full outcomes,
-- the window check, and the spine's input credits (the queue takes an
-- update whenever it has room).

const
  WAYS: 2;
  KEYS: 2;
  ARRIVALS: 3;
  BITMAP: 2;
  MODULUS: 8;
  ENTRIES: 4;
  ENGINES: 2;
  SLOTS: 1;                   -- verdict slots an engine
  QUEUE: 2;
  DRAINS: 2;
  FIFO: 2;                    -- storage for the larger of the two
  STAGES: 7;                  -- admit t to verdict t+6

  -- design rules; false gives the failing form
  PARK_RETURNS_SLOT: true;
  FORWARD_FROM_FOUR_AHEAD: true;
  DRAIN_BLOCKS_QUEUE: true;

type
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Key: 0..KEYS-1;
  Arrival: 0..ARRIVALS-1;
  Written: -1..ARRIVALS-1;
  Count: 0..MODULUS-1;
  Bit: 0..BITMAP-1;
  Entry: 0..ENTRIES-1;
  Engine: scalarset(ENGINES);
  Stage: 0..STAGES-1;
  Phase: 0..1;                -- 0 in an even cycle

  TcpState: enum { NONE, OPEN };
  Outcome: enum { APPLIED, CREATED, NO_FLOW, RETRY, PARK };
  Status: enum { UNSENT, QUEUED, ADMITTED, PARKED, DRAINING, DONE };

  WayRecord: record
    valid: boolean;
    key: Key;
    state: TcpState;
    next: Count;
    bitmap: array [Bit] of boolean;
    writer: Written;          -- arrival that last wrote the state
  end;

  View: array [Way] of WayRecord;

  Result: record
    outcome: Outcome;
    touches: boolean;         -- writes the way below
    way: Way;
    after: WayRecord;
    release: boolean;         -- successor is parked: drain it
  end;

  Update: record
    key: Key;
    arrival: Arrival;
    engine: Engine;
  end;

  Fifo: record
    entry: array [0..FIFO-1] of Update;
    count: 0..FIFO;
  end;

  StageRecord: record
    valid: boolean;
    update: Update;
    drained: boolean;
    snapshot: View;           -- read and match
    expected: Result;         -- admit to match, from the sequential table
    result: Result;           -- sequence to verdict
  end;

  UpdateRecord: record
    status: Status;
    engine: Engine;
    parked: boolean;
  end;

var
  phase: Phase;
  pipe: array [Stage] of StageRecord;
  table: View;                                -- key, state and bitmap macros
  reference: View;                            -- the same table, one update at a time
  store: array [Entry] of record valid: boolean; update: Update; end;
  queue: Fifo;
  drain: Fifo;
  slots: array [Engine] of 0..SLOTS;
  merge: array [Engine] of 0..SLOTS;         -- verdicts in the merge queue
  update: array [Key] of array [Arrival] of UpdateRecord;

-- FLOWS

function EntryIndex(w: Way; a: Count): Entry;
begin
  return (BITMAP * w + a % BITMAP) % ENTRIES;
end;

function Ahead(a: Count; next: Count): Count;
begin
  return (a + MODULUS - next) % MODULUS;
end;

function AnyParked(r: WayRecord): boolean;
begin
  for b: Bit do
    if r.bitmap[b] then
      return true;
    end;
  end;
  return false;
end;

function FreeWay(view: View): WayOrNone;
begin
  for w: Way do
    if !view[w].valid then
      return w;
    end;
    if view[w].state = NONE & !AnyParked(view[w]) then
      return w;
    end;
  end;
  return WAYS;
end;

-- RULES OF ONE UPDATE

function NewFlow(k: Key; state: TcpState; next: Count): WayRecord;
var
  r: WayRecord;
begin
  r.valid := true;
  r.key := k;
  r.state := state;
  r.next := next;
  r.writer := next - 1;
  for b: Bit do
    r.bitmap[b] := false;
  end;
  return r;
end;

-- one update against one view of the set; used by the pipeline and the reference alike
function Decide(view: View; u: Update; drained: boolean): Result;
var
  r: Result;
  w: Way;
  hit: boolean;
  ahead: Count;
  free: WayOrNone;
  a: Arrival;
begin
  a := u.arrival;
  undefine r;
  r.touches := false;
  r.release := false;
  hit := false;
  for i: Way do
    if view[i].valid then
      if view[i].key = u.key then
        hit := true;
        w := i;
      end;
    end;
  end;

  if hit then
    ahead := Ahead(a, view[w].next);
    if drained then
      assert ahead = 0 "drained update is not in order";
    end;
    if ahead = 0 then
      assert view[w].writer = a - 1 "update does not see the state of its predecessor";
      r.touches := true;
      r.way := w;
      r.after := view[w];
      r.after.writer := a;
      if drained then
        r.after.bitmap[a % BITMAP] := false;
      end;
      if view[w].state = NONE then
        if a = 0 then
          r.after.state := OPEN;
          r.outcome := CREATED;
        else
          r.outcome := NO_FLOW;
        end;
      else
        r.outcome := APPLIED;
      end;
      r.after.next := (a + 1) % MODULUS;
      r.release := r.after.bitmap[r.after.next % BITMAP];
    elsif ahead < BITMAP then
      if view[w].bitmap[a % BITMAP] then
        r.outcome := RETRY;
      else
        r.outcome := PARK;
        r.touches := true;
        r.way := w;
        r.after := view[w];
        r.after.bitmap[a % BITMAP] := true;
      end;
    else
      r.outcome := RETRY;
    end;
    return r;
  end;

  assert !drained "drained update finds its flow gone";
  free := FreeWay(view);
  if a = 0 then
    assert free != WAYS "no free way for a creation";
    r.outcome := CREATED;
    r.touches := true;
    r.way := free;
    r.after := NewFlow(u.key, OPEN, 1);
  elsif a >= 1 & a < BITMAP then
    assert free != WAYS "no free way for a provisional flow";
    r.outcome := PARK;
    r.touches := true;
    r.way := free;
    r.after := NewFlow(u.key, NONE, 0);
    r.after.bitmap[a % BITMAP] := true;
  else
    r.outcome := NO_FLOW;
  end;
  return r;
end;

function SameResult(x: Result; y: Result): boolean;
begin
  if x.outcome != y.outcome | x.touches != y.touches | x.release != y.release then
    return false;
  end;
  if x.touches then
    return x.way = y.way & x.after = y.after;
  end;
  return true;
end;

function SameTable(x: View; y: View): boolean;
begin
  for w: Way do
    if x[w].valid != y[w].valid then
      return false;
    end;
    if x[w].valid then
      if x[w] != y[w] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ADMISSION

procedure Admit(u: Update; drained: boolean);
var
  expected: Result;
begin
  assert slots[u.engine] > 0 "admitted without a verdict slot";
  slots[u.engine] := slots[u.engine] - 1;

  expected := Decide(reference, u, drained);
  if expected.touches then
    reference[expected.way] := expected.after;
  end;

  undefine pipe[0];
  pipe[0].valid := true;
  pipe[0].update := u;
  pipe[0].drained := drained;
  pipe[0].expected := expected;
  update[u.key][u.arrival].status := ADMITTED;
end;

procedure Push(var f: Fifo; u: Update);
begin
  f.entry[f.count] := u;
  f.count := f.count + 1;
end;

procedure Pop(var f: Fifo);
begin
  for i: 0..FIFO-2 do
    f.entry[i] := f.entry[i + 1];
  end;
  undefine f.entry[FIFO - 1];
  f.count := f.count - 1;
end;

-- VERDICTS

procedure Verdict(u: Update; drained: boolean; outcome: Outcome);
begin
  assert update[u.key][u.arrival].status = ADMITTED "verdict for an update that is not outstanding";
  assert update[u.key][u.arrival].engine = u.engine "verdict sent to another engine";
  assert update[u.key][u.arrival].parked = drained "drained bit does not match the update";
  assert merge[u.engine] < SLOTS "merge queue overflow";
  merge[u.engine] := merge[u.engine] + 1;
  if outcome = RETRY then
    update[u.key][u.arrival].status := UNSENT;
  else
    update[u.key][u.arrival].status := DONE;
  end;
  undefine update[u.key][u.arrival].engine;
  update[u.key][u.arrival].parked := false;
end;

-- START

startstate
begin
  phase := 0;
  for s: Stage do
    undefine pipe[s];
    pipe[s].valid := false;
  end;
  undefine table;
  undefine reference;
  for w: Way do
    table[w].valid := false;
    reference[w].valid := false;
  end;
  for e: Entry do
    undefine store[e];
    store[e].valid := false;
  end;
  undefine queue;
  queue.count := 0;
  undefine drain;
  drain.count := 0;
  for e: Engine do
    slots[e] := SLOTS;
    merge[e] := 0;
  end;
  for k: Key do
    for a: Arrival do
      update[k][a].status := UNSENT;
      undefine update[k][a].engine;
      update[k][a].parked := false;
    end;
  end;
end;

-- ENGINES AND MERGE QUEUES

ruleset k: Key; a: Arrival; e: Engine do
  rule "engine sends an update"
    update[k][a].status = UNSENT & queue.count < QUEUE
  ==>
  var
    u: Update;
  begin
    u.key := k;
    u.arrival := a;
    u.engine := e;
    Push(queue, u);
    update[k][a].status := QUEUED;
    update[k][a].engine := e;
  end;
end;

ruleset e: Engine do
  rule "merge queue returns a credit"
    merge[e] > 0
  ==>
  begin
    merge[e] := merge[e] - 1;
    slots[e] := slots[e] + 1;
  end;
end;

-- CLOCK

-- One rising edge. Macros are read at the edge that ends an even cycle and
-- written at the edge that ends an odd one.
rule "clock edge"
  true
==>
var
  view: View;
  result: Result;
  entry: Entry;
  way_read: boolean;
  way_written: boolean;
  store_read: boolean;
  store_written: boolean;
  u: Update;
begin
  way_read := false;
  way_written := false;
  store_read := false;
  store_written := false;

  -- verdict stage
  if pipe[6].valid then
    if pipe[6].result.outcome != PARK then
      Verdict(pipe[6].update, pipe[6].drained, pipe[6].result.outcome);
    end;
  end;

  -- write stage
  if pipe[5].valid then
    if pipe[5].result.touches then
      table[pipe[5].result.way] := pipe[5].result.after;
      way_written := true;
    end;
    if pipe[5].result.outcome = PARK then
      entry := EntryIndex(pipe[5].result.way, pipe[5].update.arrival);
      assert !store[entry].valid "parking entry overwritten";
      store[entry].valid := true;
      store[entry].update := pipe[5].update;
      store_written := true;
      update[pipe[5].update.key][pipe[5].update.arrival].status := PARKED;
      update[pipe[5].update.key][pipe[5].update.arrival].parked := true;
    end;
  end;

  -- parked-store read for a drain, end of window 2
  if pipe[4].valid then
    if pipe[4].result.release then
      entry := EntryIndex(pipe[4].result.way, pipe[4].result.after.next);
      assert store[entry].valid "drain finds an empty parking entry";
      assert store[entry].update.key = pipe[4].update.key
           & store[entry].update.arrival = pipe[4].result.after.next
        "drain finds another update in the parking entry";
      assert drain.count < DRAINS "drain buffer overflow";
      Push(drain, store[entry].update);
      update[store[entry].update.key][store[entry].update.arrival].status := DRAINING;
      undefine store[entry];
      store[entry].valid := false;
      store_read := true;
    end;
  end;

  -- match and sequence: snapshot, then the update four ahead, then the one two ahead
  if pipe[2].valid then
    view := pipe[2].snapshot;
    if FORWARD_FROM_FOUR_AHEAD & pipe[6].valid then
      if pipe[6].result.touches then
        cover "state forwarded from four ahead" view[pipe[6].result.way] != pipe[6].result.after;
        view[pipe[6].result.way] := pipe[6].result.after;
      end;
    end;
    if pipe[4].valid then
      if pipe[4].result.touches then
        cover "state forwarded from two ahead" view[pipe[4].result.way] != pipe[4].result.after;
        cover "way allocated two ahead" !view[pipe[4].result.way].valid;
        view[pipe[4].result.way] := pipe[4].result.after;
      end;
    end;
    result := Decide(view, pipe[2].update, pipe[2].drained);
    assert SameResult(result, pipe[2].expected) "pipeline differs from one update at a time";
    cover "applied" result.outcome = APPLIED;
    cover "created" result.outcome = CREATED;
    cover "parked" result.outcome = PARK;
    cover "retry" result.outcome = RETRY;
    cover "provisional flow" result.outcome = PARK & result.after.state = NONE & result.after.next = 0 & !pipe[2].snapshot[result.way].valid;
    cover "drained update applied" pipe[2].drained;
    cover "drain released" result.release;
    if result.outcome = PARK then
      if PARK_RETURNS_SLOT then
        slots[pipe[2].update.engine] := slots[pipe[2].update.engine] + 1;
      end;
    end;
    undefine pipe[2].snapshot;
    undefine pipe[2].expected;
    pipe[2].result := result;
  end;

  -- read stage
  if pipe[0].valid then
    pipe[0].snapshot := table;
    way_read := true;
  end;

  assert !(way_read & way_written) "way macro read and written at one edge";
  assert !(store_read & store_written) "parked store read and written at one edge";
  assert !way_read | phase = 0 "way macro read at an odd edge";
  assert !way_written | phase = 1 "way macro written at an even edge";
  assert !store_read | phase = 0 "parked store read at an odd edge";
  assert !store_written | phase = 1 "parked store written at an even edge";

  for s := STAGES - 1 to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  undefine pipe[0];
  pipe[0].valid := false;
  phase := 1 - phase;

  -- admission, even cycles only; a drained update goes ahead of the queue
  if phase = 0 then
    cover "drain waits for a verdict slot" drain.count > 0 & slots[drain.entry[0].engine] = 0;
    cover "two drains pending" drain.count = DRAINS;
    cover "queue waits behind a drain" drain.count > 0 & queue.count > 0;
    if drain.count > 0 then
      if slots[drain.entry[0].engine] > 0 then
        cover "drain admitted six cycles after its release" pipe[6].valid & pipe[6].result.release;
        u := drain.entry[0];
        Pop(drain);
        Admit(u, true);
      end;
    end;
    if !pipe[0].valid & queue.count > 0 & (drain.count = 0 | !DRAIN_BLOCKS_QUEUE) then
      if slots[queue.entry[0].engine] > 0 then
        u := queue.entry[0];
        Pop(queue);
        Admit(u, false);
      end;
    end;
  end;
end;

-- OWNERSHIP

invariant "one way for each key"
  forall w: Way do forall v: Way do
    (w != v & reference[w].valid & reference[v].valid) -> reference[w].key != reference[v].key
  end end;

invariant "every parked update has its entry"
  forall k: Key do forall a: Arrival do
    update[k][a].status = PARKED ->
      exists e: Entry do store[e].valid & store[e].update.key = k & store[e].update.arrival = a end
  end end;

-- DATA

invariant "idle pipeline holds the sequential table"
  (forall s: Stage do !pipe[s].valid end & drain.count = 0) -> SameTable(table, reference);

-- DEADLOCK

liveness "every update answered"
  forall k: Key do forall a: Arrival do update[k][a].status = DONE end end;
