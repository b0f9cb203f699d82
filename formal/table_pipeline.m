const
  FLOWS: 3;
  INSTANCES: 2;
  WAYS: 2;
  PENDING_SIZE: 2;
  UPDATE_SIZE: 3;
  UPDATE_KEEP: 1;             -- young refresh, eviction and scrub only below this
  PENDING_BUBBLE: 2;          -- pending-insert entries in use that request a bubble
  WAIT_LIMIT: 2;              -- cycles a write waits before it requests a bubble
  RELEASE: 3;                 -- cycles a write stays visible after its issue
  CLEAR_CYCLES: 2;
  STARVE_LIMIT: 6;            -- cycles without an issue after the oldest write asked for a bubble

  -- Events of the run, set for each profile by run_models.sh
  ERROR_FLIPS: 0;
  RING_WRITES: 0;
  REMOVALS: 0;
  ADDITIONS: 0;
  FLUSHES: 0;
  RAW_WRITES: 0;
  BUBBLES: false;             -- false leaves every empty cycle to the environment
  AGE_IDLE: 2;                -- 0 seen now, 1 at most half the timeout, 2 above

  -- in_ready falls at the edge that takes a flush, so no descriptor follows it;
  -- true lets one more in, as a plain ready register would
  SLIP_BEHIND_FLUSH: false;

  -- The sweeper queues its write in the cycle it is worked out or reads the
  -- set again; true lets it wait while the update queue is at its threshold
  SWEEP_WAITS: false;

  -- Deliberate faults, each must make the check fail
  FAULT_NO_EXCLUSION: false;
  FAULT_NO_DROP: false;
  FAULT_NO_BYPASS: false;
  FAULT_NO_BUBBLE: false;

  -- Rules added while writing the model, false gives the rule as first planned
  FIX_REBIND_EXCLUSION: true;
  FIX_FLUSH_DROPS_READS: true;
  FIX_RING_HEALTH_BYPASS: true;
  FIX_MATCH_RESTORING_WRITES: true;
  FIX_MATCH_RAW_WRITES: true;

  LIST_SIZE: PENDING_SIZE + UPDATE_SIZE;
  NONE: LIST_SIZE;

type
  Way: 0..WAYS - 1;
  Flow: scalarset(FLOWS);
  Instance: scalarset(INSTANCES);
  Age: 0..AGE_IDLE;
  Parity: enum { CLEAN, SINGLE, DOUBLE };

  Word: record
    valid: boolean;           -- instance is not 0x7FF
    flow: Flow;
    inst: Instance;
    age: Age;                 -- core time less last-seen
  end;

  Cell: record
    word: Word;
    parity: Parity;
  end;

  WriteKind: enum { LEARN, REBIND, REFRESH, EVICT, SCRUB, RAW };
  Index: 0..LIST_SIZE - 1;
  Count: 0..LIST_SIZE;

  -- pending-insert table and update queue, oldest first
  Write: record
    kind: WriteKind;
    way: Way;
    word: Word;
    healthy: boolean;         -- pending-insert entries only
    issued: boolean;
    timer: 0..RELEASE + WAIT_LIMIT;  -- cycles waited, or cycles since the issue
    made: boolean;            -- allocated in this cycle, false between cycles
    landed: boolean;          -- issued in this cycle, false between cycles
    recent: boolean;          -- allocated in the cycle before, kept only for FAULT_NO_BYPASS
    expect: Word;             -- ghost, the word an eviction or scrub was worked out from
    expectParity: Parity;
  end;

  Kind: enum { EMPTY, LOOKUP, CONFIG };
  Input: enum { NO_INPUT, LOOKUP_INPUT, CONFIG_INPUT, FLUSH_INPUT };
  Op: enum { REMOVE, ADD, RING_WRITE, FLUSH, TABLE_WRITE, TABLE_EMPTY };

  Descriptor: record
    kind: Kind;
    flow: Flow;               -- lookup, or the flow of a ring write or raw table write
    op: Op;
    target: Instance;
    way: Way;                 -- raw table write
    shadowed: array[Way] of boolean;  -- a write landed during READ
    shadow: array[Way] of Cell;       -- the word the SRAM returned
  end;

  Result: record
    kind: Kind;
    flow: Flow;
    op: Op;
    target: Instance;
    way: Way;
    ring: Instance;
    ringHealthy: boolean;
    hit: boolean;
    hitWay: Way;
    hitInst: Instance;
    hitAge: Age;
    victim: Way;              -- first way in rank order
    written: array[Way] of boolean;   -- a write to the way allocated after ECC
    claimed: array[Way] of boolean;   -- ghost, another flow learned there after ECC
    unchecked: boolean;               -- ghost, see Settle
  end;

  SweepPhase: enum { IDLE, WAITING, READ, ECC, MATCH, HOLD };
  Action: enum { NOTHING, EVICTION, SCRUBBING };

  Sweeper: record
    phase: SweepPhase;
    shadowed: array[Way] of boolean;
    shadow: array[Way] of Cell;
    action: array[Way] of Action;
    word: array[Way] of Word;
    parity: array[Way] of Parity;
    written: array[Way] of boolean;
  end;

  Stop: enum { RUNNING, SLIP, STOPPED };
  Status: enum { HIT, PENDING, LEARNED, REBOUND, RING_ONLY, NO_HEALTHY };

  Binding: record
    valid: boolean;
    inst: Instance;
  end;

var
  sram: array[Way] of Cell;
  list: array[Index] of Write;
  count: Count;

  issue: Descriptor;
  read: Descriptor;
  ecc: Descriptor;
  match: Result;
  decide: Result;
  sweep: Sweeper;

  hold: array[0..2] of boolean;       -- bubble requests of the last three cycles
  stop: Stop;
  clearing: 0..CLEAR_CYCLES;

  ring: array[Flow] of Instance;
  healthy: array[Instance] of boolean;
  walking: boolean;
  removed: Instance;

  flips: 0..ERROR_FLIPS;
  ringWrites: 0..RING_WRITES;
  removals: 0..REMOVALS;
  additions: 0..ADDITIONS;
  flushes: 0..FLUSHES;
  rawWrites: 0..RAW_WRITES;
  flipped: Way;               -- both flips go to one way
  tickedBusy: boolean;

  -- ghost
  bound: array[Flow] of Binding;
  alive: array[Flow] of boolean;
  lost: array[Flow] of boolean;
  starve: 0..STARVE_LIMIT;

-- WORDS

procedure EmptyWord(var w: Word);
begin
  undefine w;
  w.valid := false;
end;

procedure MakeWord(var w: Word; f: Flow; i: Instance);
begin
  w.valid := true;
  w.flow := f;
  w.inst := i;
  w.age := 0;
end;

procedure Older(var w: Word);
begin
  if w.valid then
    if w.age < AGE_IDLE then w.age := w.age + 1; endif;
  endif;
end;

function Holds(w: Word; f: Flow): boolean;
begin
  return w.valid & w.flow = f;
end;

function SameEntry(a: Word; b: Word): boolean;
begin
  if a.valid & b.valid then
    return a.flow = b.flow & a.inst = b.inst;
  endif;
  return a.valid = b.valid;
end;

function IsPending(k: WriteKind): boolean;
begin
  return k = LEARN | k = REBIND;
end;

-- LIST

function PendingUsed(): Count;
var n: Count;
begin
  n := 0;
  for k: Index do
    if k < count then
      if IsPending(list[k].kind) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function UpdateUsed(): Count;
begin
  return count - PendingUsed();
end;

function OldestWaiting(): Count;
begin
  for k: Index do
    if k < count then
      if !list[k].issued then return k; endif;
    endif;
  endfor;
  return NONE;
end;

-- Visible at DECIDE. With the bypass removed, DECIDE misses the entry that
-- the descriptor directly ahead allocated.
function Seen(k: Index): boolean;
begin
  return !list[k].recent;
end;

function NewestPending(f: Flow): Count;
var found: Count;
begin
  found := NONE;
  for k: Index do
    if k < count then
      if IsPending(list[k].kind) & Holds(list[k].word, f) & Seen(k) then
        found := k;
      endif;
    endif;
  endfor;
  return found;
end;

function PendingHolds(w: Way): boolean;
begin
  return exists k: Index do
    k < count & IsPending(list[k].kind) & list[k].way = w & Seen(k)
  endexists;
end;

function OtherPendingHolds(w: Way; f: Flow): boolean;
begin
  return exists k: Index do
    k < count & IsPending(list[k].kind) & list[k].way = w & !Holds(list[k].word, f)
  endexists;
end;

function WaitingPendingOn(w: Way): Count;
var n: Count;
begin
  n := 0;
  for k: Index do
    if k < count then
      if IsPending(list[k].kind) & list[k].way = w & !list[k].issued then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- OVERLAY

function StoredCell(w: Way; d: Descriptor): Cell;
begin
  if d.shadowed[w] then
    return d.shadow[w];
  endif;
  return sram[w];
end;

function NewestOn(w: Way): Count;
var found: Count;
begin
  found := NONE;
  for k: Index do
    if k < count then
      if list[k].way = w then found := k; endif;
    endif;
  endfor;
  return found;
end;

-- A refresh, scrub or raw write that will rewrite its flow's entry, newest
-- on its way. Only one made since the read is looked for, because the
-- overlay shows an older one.
function Restores(k: WriteKind): boolean;
begin
  return k = REFRESH | k = SCRUB | (k = RAW & FIX_MATCH_RAW_WRITES);
end;

function NewestRestore(r: Result): Count;
var found: Count;
begin
  found := NONE;
  for k: Index do
    if k < count then
      if Restores(list[k].kind) & Holds(list[k].word, r.flow) then
        found := k;
      endif;
    endif;
  endfor;
  if found != NONE then
    if NewestOn(list[found].way) != found | !r.written[list[found].way] then
      found := NONE;
    endif;
  endif;
  return found;
end;

function LookupView(w: Way; c: Cell): Word;
var k: Count; e: Word;
begin
  k := NewestOn(w);
  if k != NONE then
    return list[k].word;
  endif;
  if c.parity = DOUBLE then
    EmptyWord(e);
    return e;
  endif;
  return c.word;
end;

-- The table as the next read would see it.
procedure Current(var v: array[Way] of Word);
begin
  for w: Way do
    v[w] := LookupView(w, sram[w]);
  endfor;
end;

function TwoEntries(): boolean;
var v: array[Way] of Word;
begin
  Current(v);
  return v[0].valid & v[1].valid & v[0].flow = v[1].flow;
end;

-- ECC AND MATCH

procedure Ecc(d: Descriptor; var r: Result);
var v: array[Way] of Word; score: array[Way] of 0..AGE_IDLE + 1;
begin
  undefine r;
  r.kind := d.kind;
  if d.kind = EMPTY then
    return;
  endif;
  if d.kind = CONFIG then
    r.op := d.op;
    if d.op != FLUSH & d.op != TABLE_EMPTY then r.target := d.target; endif;
    if d.op = RING_WRITE | d.op = TABLE_WRITE then r.flow := d.flow; endif;
    if d.op = TABLE_WRITE | d.op = TABLE_EMPTY then r.way := d.way; endif;
    return;
  endif;

  r.flow := d.flow;
  r.ring := ring[d.flow];
  r.hit := false;
  for w: Way do
    v[w] := LookupView(w, StoredCell(w, d));
    if Holds(v[w], d.flow) then
      r.hit := true;
      r.hitWay := w;
      r.hitInst := v[w].inst;
      r.hitAge := v[w].age;
    endif;
    if v[w].valid then
      score[w] := v[w].age;
    else
      score[w] := AGE_IDLE + 1;
    endif;
    r.written[w] := false;
    r.claimed[w] := false;
  endfor;
  if r.hit then
    undefine r.victim;
  elsif score[1] > score[0] then
    r.victim := 1;
  else
    r.victim := 0;
  endif;
  r.unchecked := lost[d.flow];
end;

-- GHOST BINDING

procedure Bind(r: Result; status: Status; i: Instance);
var f: Flow;
begin
  f := r.flow;
  if status != NO_HEALTHY then
    assert healthy[i] "bound to an unhealthy instance";
  endif;
  if r.unchecked then
    if status = LEARNED | status = REBOUND then
      bound[f].valid := true;
      bound[f].inst := i;
    endif;
    return;
  endif;
  if bound[f].valid then
    if status = NO_HEALTHY then
      error "flow lost its binding while its entry lives";
    elsif i != bound[f].inst then
      error "binding changed while the entry lives";
    endif;
  endif;
  if status = HIT | status = PENDING | status = LEARNED | status = REBOUND then
    bound[f].valid := true;
    bound[f].inst := i;
  endif;
end;

procedure MarkUnchecked(var r: Result; f: Flow);
begin
  if r.kind = LOOKUP then
    if r.flow = f then r.unchecked := true; endif;
  endif;
end;

-- A descriptor that read a flow's entry before the entry died, or while a
-- double error hid it, is not held to the binding. A scrub or refresh worked
-- out before the error can restore the entry after it.
procedure Settle();
var now: boolean; v: array[Way] of Word;
begin
  Current(v);
  for f: Flow do
    now := Holds(v[0], f) | Holds(v[1], f);
    if alive[f] & !now then
      MarkUnchecked(match, f);
      MarkUnchecked(decide, f);
      lost[f] := exists w: Way do
        NewestOn(w) = NONE & sram[w].parity = DOUBLE & Holds(sram[w].word, f)
      endexists;
    endif;
    alive[f] := now;
    if now then lost[f] := false; endif;
    if bound[f].valid & !now then
      undefine bound[f];
      bound[f].valid := false;
    endif;
  endfor;
end;

-- ALLOCATION

procedure Written(w: Way; k: WriteKind; word: Word);
begin
  if match.kind = LOOKUP then
    match.written[w] := true;
    if IsPending(k) & !Holds(word, match.flow) then match.claimed[w] := true; endif;
  endif;
  if decide.kind = LOOKUP then
    decide.written[w] := true;
    if IsPending(k) & !Holds(word, decide.flow) then decide.claimed[w] := true; endif;
  endif;
  if sweep.phase = ECC | sweep.phase = MATCH | sweep.phase = HOLD then
    sweep.written[w] := true;
  endif;
end;

procedure Append(k: WriteKind; w: Way; word: Word; expect: Word; p: Parity);
begin
  assert count < LIST_SIZE "write list overflow";
  undefine list[count];
  list[count].kind := k;
  list[count].way := w;
  list[count].word := word;
  list[count].healthy := IsPending(k);
  list[count].issued := false;
  list[count].timer := 0;
  list[count].made := true;
  list[count].landed := false;
  list[count].recent := false;
  if k = EVICT | k = SCRUB then
    list[count].expect := expect;
    undefine list[count].expect.age;
  endif;
  if k = EVICT then
    list[count].expectParity := p;
  endif;
  count := count + 1;
end;

procedure RemoveAt(k: Index);
begin
  for j: Index do
    if j >= k & j + 1 < count then
      list[j] := list[j + 1];
    endif;
  endfor;
  count := count - 1;
  undefine list[count];
end;

-- A learn or rebind replaces every write to its way that has not issued.
procedure CancelWaiting(w: Way);
var k: Count;
begin
  k := 0;
  while k < count do
    if !list[k].issued & list[k].way = w then
      RemoveAt(k);
    else
      k := k + 1;
    endif;
  endwhile;
end;

-- ENTRY RECEIVES A WRITE

procedure Receive(k: Index);
var c: Cell;
begin
  c := sram[list[k].way];
  switch list[k].kind
  case LEARN, REBIND, RAW:
  case REFRESH:
    if !c.word.valid | !SameEntry(c.word, list[k].word) then
      error "refresh lands on a different entry";
    endif;
  case EVICT:
    if list[k].expectParity = DOUBLE then
      if c.parity != DOUBLE then
        error "eviction of a double error lands on a rewritten word";
      endif;
    elsif !c.word.valid | !SameEntry(c.word, list[k].expect) | c.word.age < AGE_IDLE then
      error "eviction lands on a live entry";
    endif;
  case SCRUB:
    if !SameEntry(c.word, list[k].expect) then
      error "scrub lands on a different entry";
    elsif c.word.valid & c.word.age < list[k].word.age then
      error "scrub restores an older last-seen";
    endif;
  endswitch;
end;

-- The reader leaving READ at this edge already holds the old word.
procedure Shadow(w: Way);
begin
  if read.kind = LOOKUP & !read.shadowed[w] then
    read.shadowed[w] := true;
    read.shadow[w] := sram[w];
  endif;
  if sweep.phase = READ & !sweep.shadowed[w] then
    sweep.shadowed[w] := true;
    sweep.shadow[w] := sram[w];
  endif;
end;

procedure Land(k: Index);
begin
  Receive(k);
  Shadow(list[k].way);
  sram[list[k].way].word := list[k].word;
  sram[list[k].way].parity := CLEAN;
end;

-- DECIDE

procedure Rebind(r: Result; w: Way);
var word: Word;
begin
  if FIX_REBIND_EXCLUSION & OtherPendingHolds(w, r.flow) then
    Bind(r, RING_ONLY, r.ring);
  elsif PendingUsed() - WaitingPendingOn(w) < PENDING_SIZE then
    if r.claimed[w] then
      error "rebind overwrites an entry learned after its read";
    endif;
    CancelWaiting(w);
    MakeWord(word, r.flow, r.ring);
    Append(REBIND, w, word, word, CLEAN);
    Written(w, REBIND, word);
    Bind(r, REBOUND, r.ring);
  else
    Bind(r, RING_ONLY, r.ring);
  endif;
end;

procedure Learn(r: Result);
var word: Word; w: Way; found: boolean;
begin
  found := false;
  for step: 0..WAYS - 1 do
    if !found then
      w := (r.victim + step) % WAYS;
      if FAULT_NO_EXCLUSION | !PendingHolds(w) then
        found := true;
      endif;
    endif;
  endfor;

  if !found | PendingUsed() - WaitingPendingOn(w) >= PENDING_SIZE then
    Bind(r, RING_ONLY, r.ring);
    return;
  endif;

  if r.claimed[w] then
    error "learn overwrites an entry learned after its read";
  endif;
  CancelWaiting(w);
  MakeWord(word, r.flow, r.ring);
  Append(LEARN, w, word, word, CLEAN);
  Written(w, LEARN, word);
  Bind(r, LEARNED, r.ring);
end;

procedure Refresh(r: Result);
var word: Word;
begin
  if r.hitAge = 0 then
    return;
  endif;
  if r.written[r.hitWay] & !FAULT_NO_DROP then
    return;
  endif;
  if r.hitAge < AGE_IDLE & UpdateUsed() >= UPDATE_KEEP then
    return;
  endif;
  assert UpdateUsed() < UPDATE_SIZE "refresh of an old entry finds no free entry";
  MakeWord(word, r.flow, r.hitInst);
  Append(REFRESH, r.hitWay, word, word, CLEAN);
  Written(r.hitWay, REFRESH, word);
end;

procedure DecideLookup(given: Result);
var k: Count; r: Result;
begin
  r := given;
  k := NewestPending(r.flow);
  if k = NONE & FIX_MATCH_RESTORING_WRITES then
    k := NewestRestore(r);
    if k != NONE then
      r.hit := true;
      r.hitWay := list[k].way;
      r.hitInst := list[k].word.inst;
      r.hitAge := 0;
      k := NONE;
    endif;
  endif;
  if k != NONE then
    if list[k].healthy then
      Bind(r, PENDING, list[k].word.inst);
    elsif !r.ringHealthy then
      Bind(r, NO_HEALTHY, r.ring);
    else
      Rebind(r, list[k].way);
    endif;
  elsif r.hit then
    if healthy[r.hitInst] then
      Bind(r, HIT, r.hitInst);
      Refresh(r);
    elsif !r.ringHealthy then
      Bind(r, NO_HEALTHY, r.ring);
    else
      Rebind(r, r.hitWay);
    endif;
  elsif !r.ringHealthy then
    Bind(r, NO_HEALTHY, r.ring);
  else
    Learn(r);
  endif;
end;

procedure DecideConfig(r: Result);
var word: Word;
begin
  switch r.op
  case REMOVE:
    if !walking & healthy[r.target] then
      healthy[r.target] := false;
      for k: Index do
        if k < count then
          if IsPending(list[k].kind) & list[k].word.inst = r.target then
            list[k].healthy := false;
          endif;
        endif;
      endfor;
      for f: Flow do
        if bound[f].valid & bound[f].inst = r.target then
          undefine bound[f];
          bound[f].valid := false;
        endif;
      endfor;
      walking := true;
      removed := r.target;
    endif;
  case ADD:
    if !walking then healthy[r.target] := true; endif;
  case RING_WRITE:
    if !walking then ring[r.flow] := r.target; endif;
  case TABLE_WRITE, TABLE_EMPTY:
    if UpdateUsed() < UPDATE_KEEP then
      if r.op = TABLE_WRITE then
        MakeWord(word, r.flow, r.target);
        bound[r.flow].valid := true;
        bound[r.flow].inst := r.target;
      else
        EmptyWord(word);
      endif;
      Append(RAW, r.way, word, word, CLEAN);
      Written(r.way, RAW, word);
    endif;
  case FLUSH:
    undefine list;
    count := 0;
    clearing := CLEAR_CYCLES;
    for w: Way do
      if match.kind = LOOKUP then match.claimed[w] := false; endif;
      if decide.kind = LOOKUP then decide.claimed[w] := false; endif;
    endfor;
    if FIX_FLUSH_DROPS_READS then
      if sweep.phase != IDLE & sweep.phase != WAITING then
        undefine sweep;
        sweep.phase := IDLE;
      endif;
    endif;
  endswitch;
end;

-- SWEEPER

procedure SweepEcc();
var c: Cell; k: Count;
begin
  for w: Way do
    k := NewestOn(w);
    if sweep.shadowed[w] then c := sweep.shadow[w]; else c := sram[w]; endif;
    sweep.action[w] := NOTHING;
    undefine sweep.word[w];
    undefine sweep.parity[w];
    if k != NONE then
      if list[k].word.valid & list[k].word.age = AGE_IDLE then
        sweep.action[w] := EVICTION;
        sweep.word[w] := list[k].word;
        sweep.parity[w] := CLEAN;
      endif;
    elsif c.parity = DOUBLE then
      sweep.action[w] := EVICTION;
      sweep.word[w] := c.word;
      sweep.parity[w] := DOUBLE;
    elsif c.word.valid & c.word.age = AGE_IDLE then
      sweep.action[w] := EVICTION;
      sweep.word[w] := c.word;
      sweep.parity[w] := CLEAN;
    elsif c.parity = SINGLE then
      sweep.action[w] := SCRUBBING;
      sweep.word[w] := c.word;
    endif;
    sweep.written[w] := false;
  endfor;
  undefine sweep.shadowed;
  undefine sweep.shadow;
end;

-- One write, lowest way first, and only below the threshold. A write to the
-- way since the read drops the action. What is left is found again by the
-- next read of the set.
procedure SweepHold();
var empty: Word; done: boolean;
begin
  for w: Way do
    if sweep.action[w] != NOTHING & sweep.written[w] & !FAULT_NO_DROP then
      sweep.action[w] := NOTHING;
      undefine sweep.word[w];
      undefine sweep.parity[w];
    endif;
  endfor;

  done := false;
  for w: Way do
    if !done & sweep.action[w] != NOTHING & UpdateUsed() < UPDATE_KEEP then
      done := true;
      if sweep.action[w] = EVICTION then
        EmptyWord(empty);
        Append(EVICT, w, empty, sweep.word[w], sweep.parity[w]);
        Written(w, EVICT, empty);
      else
        Append(SCRUB, w, sweep.word[w], sweep.word[w], SINGLE);
        Written(w, SCRUB, sweep.word[w]);
      endif;
      sweep.action[w] := NOTHING;
      undefine sweep.word[w];
      undefine sweep.parity[w];
    endif;
  endfor;

  if !SWEEP_WAITS | forall w: Way do sweep.action[w] = NOTHING endforall then
    undefine sweep;
    sweep.phase := IDLE;
  endif;
end;

-- CLOCK

function BubbleRequest(): boolean;
begin
  if !BUBBLES then
    return false;
  endif;
  if !FAULT_NO_BUBBLE & exists k: Index do
       k < count & !list[k].issued & list[k].timer >= WAIT_LIMIT
     endexists then
    return true;
  endif;
  return PendingUsed() >= PENDING_BUBBLE | UpdateUsed() >= UPDATE_KEEP;
end;

function Admit(): boolean;
begin
  return !hold[0] & stop != STOPPED & clearing = 0;
end;

function ConfigInFlight(): boolean;
begin
  return issue.kind = CONFIG | read.kind = CONFIG | ecc.kind = CONFIG
       | match.kind = CONFIG | decide.kind = CONFIG | clearing > 0;
end;

procedure ClearDescriptor(var d: Descriptor);
begin
  undefine d;
  d.kind := EMPTY;
end;

procedure Clock(input: Input; detail: Descriptor; sweepFirst: boolean);
var
  request: boolean;
  writeIssue: Count;
  sweepIssue: boolean;
  deciding: Result;
  toMatch: Result;
  flushing: boolean;
  issuedOne: boolean;
  k: Count;
begin
  -- BANK SCHEDULER
  writeIssue := NONE;
  sweepIssue := false;
  if issue.kind != LOOKUP & clearing = 0 then
    k := OldestWaiting();
    if sweep.phase = WAITING & (k = NONE | sweepFirst) then
      sweepIssue := true;
    else
      writeIssue := k;
    endif;
  endif;
  request := BubbleRequest();

  -- ECC, overlay of the queued words
  Ecc(ecc, toMatch);
  if sweep.phase = ECC then
    SweepEcc();
  endif;

  -- MATCH, health of the ring's instance
  deciding := decide;
  decide := match;
  if match.kind = LOOKUP then
    decide.ringHealthy := healthy[match.ring];
    if FIX_RING_HEALTH_BYPASS & deciding.kind = CONFIG then
      if deciding.op = REMOVE & !walking & deciding.target = match.ring then
        decide.ringHealthy := false;
      endif;
    endif;
  endif;
  match := toMatch;

  -- WRITE ISSUE
  -- The write at the macro in this cycle counts as issued, so a learn decided
  -- in the same cycle does not replace it.
  issuedOne := writeIssue != NONE;
  if issuedOne then
    Land(writeIssue);
    list[writeIssue].issued := true;
    list[writeIssue].landed := true;
  endif;

  -- DECIDE
  flushing := deciding.kind = CONFIG & deciding.op = FLUSH;
  if deciding.kind = LOOKUP then
    DecideLookup(deciding);
  elsif deciding.kind = CONFIG then
    DecideConfig(deciding);
  endif;
  if flushing & FIX_FLUSH_DROPS_READS then
    sweepIssue := false;
  endif;

  -- SWEEPER ALLOCATION
  if sweep.phase = HOLD then
    SweepHold();
  endif;

  -- RELEASE AND WAIT TIMERS
  k := 0;
  while k < count do
    if list[k].made then
      list[k].made := false;
      list[k].recent := FAULT_NO_BYPASS;
      k := k + 1;
    elsif list[k].landed & RELEASE = 0 then
      RemoveAt(k);
    elsif list[k].landed then
      list[k].landed := false;
      list[k].recent := false;
      list[k].timer := 0;
      k := k + 1;
    elsif list[k].issued & list[k].timer + 1 >= RELEASE then
      RemoveAt(k);
    elsif list[k].issued then
      list[k].timer := list[k].timer + 1;
      k := k + 1;
    else
      list[k].recent := false;
      if list[k].timer < WAIT_LIMIT then list[k].timer := list[k].timer + 1; endif;
      k := k + 1;
    endif;
  endwhile;

  -- FLUSH CLEAR
  if clearing > 0 & !flushing then
    if clearing = CLEAR_CYCLES then
      for w: Way do
        Shadow(w);
        EmptyWord(sram[w].word);
        sram[w].parity := CLEAN;
      endfor;
    endif;
    clearing := clearing - 1;
    if clearing = 0 then stop := RUNNING; endif;
  endif;

  -- SWEEPER PHASES
  switch sweep.phase
  case WAITING:
    if sweepIssue then
      sweep.phase := READ;
      for w: Way do sweep.shadowed[w] := false; endfor;
    endif;
  case READ:
    sweep.phase := ECC;
  case ECC:
    sweep.phase := MATCH;
  case MATCH:
    sweep.phase := HOLD;
  else
  endswitch;

  -- FRONT OF THE PIPELINE
  ecc := read;
  if read.kind = LOOKUP then
    ecc.flow := detail.flow;
  elsif read.kind = CONFIG & isundefined(read.op) then
    ecc.op := detail.op;
    if detail.op != TABLE_EMPTY then ecc.target := detail.target; endif;
    if detail.op = RING_WRITE | detail.op = TABLE_WRITE then ecc.flow := detail.flow; endif;
    if detail.op = TABLE_WRITE | detail.op = TABLE_EMPTY then ecc.way := detail.way; endif;
  endif;
  read := issue;
  if read.kind = LOOKUP then
    for w: Way do read.shadowed[w] := false; endfor;
  endif;
  ClearDescriptor(issue);
  switch input
  case LOOKUP_INPUT:
    issue.kind := LOOKUP;
  case CONFIG_INPUT:
    issue.kind := CONFIG;
  case FLUSH_INPUT:
    issue.kind := CONFIG;
    issue.op := FLUSH;
    flushes := flushes - 1;
  else
  endswitch;
  if input = FLUSH_INPUT then
    stop := SLIP_BEHIND_FLUSH ? SLIP : STOPPED;
  elsif stop = SLIP then
    stop := STOPPED;
  endif;
  hold[0] := hold[1];
  hold[1] := hold[2];
  hold[2] := request;

  -- STARVATION
  k := OldestWaiting();
  if !BUBBLES then
  elsif clearing = 0 & !issuedOne & k != NONE then
    if list[k].timer >= WAIT_LIMIT then
      assert starve < STARVE_LIMIT "a queued write never issues";
      starve := starve + 1;
    endif;
  else
    starve := 0;
  endif;
  if count = 0 then tickedBusy := false; endif;

  Settle();
end;

-- START

startstate "reset"
begin
  for w: Way do
    EmptyWord(sram[w].word);
    sram[w].parity := CLEAN;
  endfor;
  undefine list;
  count := 0;
  ClearDescriptor(issue);
  ClearDescriptor(read);
  ClearDescriptor(ecc);
  undefine match;
  match.kind := EMPTY;
  undefine decide;
  decide.kind := EMPTY;
  undefine sweep;
  sweep.phase := IDLE;
  for j: 0..2 do hold[j] := false; endfor;
  stop := RUNNING;
  clearing := 0;
  for f: Flow do
    for i: Instance do ring[f] := i; endfor;
    undefine bound[f];
    bound[f].valid := false;
    alive[f] := false;
    lost[f] := false;
  endfor;
  for i: Instance do healthy[i] := true; endfor;
  walking := false;
  undefine removed;
  flips := ERROR_FLIPS;
  ringWrites := RING_WRITES;
  removals := REMOVALS;
  additions := ADDITIONS;
  flushes := FLUSHES;
  rawWrites := RAW_WRITES;
  undefine flipped;
  tickedBusy := false;
  starve := 0;
end;

-- CYCLES

-- The flow or operation of a descriptor matters from ECC on, so it is chosen
-- when the descriptor enters ECC.

function Overtake(first: boolean): boolean;
var k: Count;
begin
  if !first then return true; endif;
  k := OldestWaiting();
  return sweep.phase = WAITING & issue.kind != LOOKUP & clearing = 0
       & k != NONE & list[k].timer < WAIT_LIMIT;
end;

function Offered(input: Input): boolean;
begin
  switch input
  case NO_INPUT:
    return true;
  case LOOKUP_INPUT:
    return Admit();
  case CONFIG_INPUT:
    return Admit() & !ConfigInFlight()
         & (removals > 0 | ringWrites > 0 | rawWrites > 0
            | (additions > 0 & exists x: Instance do !healthy[x] endexists));
  case FLUSH_INPUT:
    return Admit() & !ConfigInFlight() & flushes > 0;
  endswitch;
  return false;
end;

-- Software writes a flow only where the table does not hold it, and only
-- while no lookup of the flow ahead of the write can learn it first.
function RawWritable(f: Flow): boolean;
var v: array[Way] of Word;
begin
  Current(v);
  if Holds(v[0], f) | Holds(v[1], f) then
    return false;
  endif;
  if exists k: Index do k < count & Holds(list[k].word, f) endexists then
    return false;
  endif;
  if ecc.kind = LOOKUP then
    if ecc.flow = f then return false; endif;
  endif;
  if match.kind = LOOKUP then
    if match.flow = f then return false; endif;
  endif;
  if decide.kind = LOOKUP then
    if decide.flow = f then return false; endif;
  endif;
  return true;
end;

function Reaching(): Kind;
begin
  if read.kind = CONFIG then
    if !isundefined(read.op) then return EMPTY; endif;
  endif;
  return read.kind;
end;

ruleset first: boolean; input: Input do
  rule "cycle"
    Reaching() = EMPTY & Offered(input) & Overtake(first)
  ==>
  var d: Descriptor;
  begin
    ClearDescriptor(d);
    Clock(input, d, first);
  end;

  ruleset f: Flow do
    rule "cycle, a lookup reaches ECC"
      Reaching() = LOOKUP & Offered(input) & Overtake(first)
    ==>
    var d: Descriptor;
    begin
      ClearDescriptor(d);
      d.flow := f;
      Clock(input, d, first);
    end;
  end;

  ruleset x: Instance do
    rule "cycle, a removal reaches ECC"
      Reaching() = CONFIG & removals > 0 & healthy[x] & Offered(input) & Overtake(first)
    ==>
    var d: Descriptor;
    begin
      removals := removals - 1;
      ClearDescriptor(d);
      d.op := REMOVE;
      d.target := x;
      Clock(input, d, first);
    end;

    rule "cycle, an addition reaches ECC"
      Reaching() = CONFIG & additions > 0 & !healthy[x] & Offered(input) & Overtake(first)
    ==>
    var d: Descriptor;
    begin
      additions := additions - 1;
      ClearDescriptor(d);
      d.op := ADD;
      d.target := x;
      Clock(input, d, first);
    end;
  end;

  ruleset f: Flow; x: Instance do
    rule "cycle, a ring write reaches ECC"
      Reaching() = CONFIG & ringWrites > 0 & ring[f] != x & Offered(input) & Overtake(first)
    ==>
    var d: Descriptor;
    begin
      ringWrites := ringWrites - 1;
      ClearDescriptor(d);
      d.op := RING_WRITE;
      d.flow := f;
      d.target := x;
      Clock(input, d, first);
    end;
  end;

  ruleset f: Flow; x: Instance; w: Way do
    rule "cycle, a raw table write reaches ECC"
      Reaching() = CONFIG & rawWrites > 0 & healthy[x] & RawWritable(f) & Offered(input) & Overtake(first)
    ==>
    var d: Descriptor;
    begin
      rawWrites := rawWrites - 1;
      ClearDescriptor(d);
      d.op := TABLE_WRITE;
      d.flow := f;
      d.target := x;
      d.way := w;
      Clock(input, d, first);
    end;
  end;

  ruleset w: Way do
    rule "cycle, a raw empty word reaches ECC"
      Reaching() = CONFIG & rawWrites > 0 & Offered(input) & Overtake(first)
    ==>
    var d: Descriptor;
    begin
      rawWrites := rawWrites - 1;
      ClearDescriptor(d);
      d.op := TABLE_EMPTY;
      d.way := w;
      Clock(input, d, first);
    end;
  end;
end;

-- EVENTS BETWEEN EDGES

rule "sweeper reaches the set"
  sweep.phase = IDLE & clearing = 0
==>
begin
  undefine sweep;
  sweep.phase := WAITING;
end;

-- Flows meet only through the table, so the walk rewrites every slot that
-- names the removed instance in one step, at any time after the removal.
ruleset x: Instance do
  rule "walk ends"
    walking & x != removed
  ==>
  begin
    for f: Flow do
      if ring[f] = removed & healthy[x] then ring[f] := x; endif;
    endfor;
    walking := false;
    undefine removed;
  end;
end;

-- Ticks are at least 102 cycles apart, far longer than a read's three cycles
-- from ECC to DECIDE or a write's stay in the list. A tick therefore falls
-- between reads, and at most once while the list holds writes.
rule "core time ticks"
  (count = 0 | !tickedBusy)
  & ecc.kind != LOOKUP & match.kind != LOOKUP & decide.kind != LOOKUP
  & (sweep.phase = IDLE | sweep.phase = WAITING)
==>
begin
  if count > 0 then tickedBusy := true; endif;
  for w: Way do Older(sram[w].word); endfor;
  for k: Index do
    if k < count then Older(list[k].word); endif;
  endfor;
  for w: Way do
    if ecc.kind = LOOKUP then
      if ecc.shadowed[w] then Older(ecc.shadow[w].word); endif;
    endif;
    if read.kind = LOOKUP then
      if read.shadowed[w] then Older(read.shadow[w].word); endif;
    endif;
    if sweep.phase = READ | sweep.phase = ECC then
      if sweep.shadowed[w] then Older(sweep.shadow[w].word); endif;
    endif;
    if sweep.phase = MATCH | sweep.phase = HOLD then
      if sweep.action[w] = SCRUBBING then Older(sweep.word[w]); endif;
    endif;
  endfor;
  if match.kind = LOOKUP then
    if match.hit then
      if match.hitAge < AGE_IDLE then match.hitAge := match.hitAge + 1; endif;
    endif;
  endif;
end;

ruleset w: Way do
  rule "bit flips in a way"
    flips > 0 & sram[w].word.valid & sram[w].parity != DOUBLE
    & (isundefined(flipped) | flipped = w)
  ==>
  begin
    flips := flips - 1;
    flipped := w;
    if sram[w].parity = CLEAN then
      sram[w].parity := SINGLE;
    else
      sram[w].parity := DOUBLE;
    endif;
    Settle();
  end;
end;

-- PROPERTIES

invariant "a flow never has two entries"
  !TwoEntries();

invariant "pending-insert table within its size"
  PendingUsed() <= PENDING_SIZE;

invariant "update queue within its size"
  UpdateUsed() <= UPDATE_SIZE;
