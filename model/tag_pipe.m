-- SIZES

const
  NUM_SETS: 2;
  NUM_WAYS: 2;
  REPLAY_DEPTH: 3;
  NUM_LINES: 4;                 -- lines 0 to 2 share set 0, line 3 is in set 1
  MAX_PARKS: 2;
  KEY_MAX: 1000000;

type
  SetId: 0..NUM_SETS-1;
  WayId: 0..NUM_WAYS-1;
  EntryId: 0..REPLAY_DEPTH-1;
  LineId: 0..NUM_LINES-1;
  HalfId: 0..1;
  ParkCount: 0..MAX_PARKS;
  InputChoice: 0..2*NUM_SETS*NUM_WAYS + REPLAY_DEPTH + NUM_LINES;

  -- Epoch 1 is data read since the last invalidate, 2 is data read after an
  -- invalidate pulse that has not yet passed T1, and 0 is older data. Requests
  -- of epoch 0 were issued before the last invalidate and are not checked.
  Epoch: 0..2;

  Key: 0..KEY_MAX;

  TagState: enum { INVALID, PENDING, DISCARDED, VALID };
  OpKind: enum { NONE, NEW, REPLAY, BEAT, INVALIDATE };

  Request: record
    line: LineId;
    epoch: Epoch;
    parks: ParkCount;           -- since issue or the last invalidate
  end;

  Tag: record
    state: TagState;
    line: LineId;
    error_bit: boolean;
  end;

  Half: record                  -- data RAM half, with the beat it came from
    line: LineId;
    epoch: Epoch;
    error_bit: boolean;
  end;

  Entry: record
    valid: boolean;
    request: Request;
    has_way: boolean;
    way: WayId;
    woken: boolean;
  end;

  Op: record
    kind: OpKind;
    request: Request;           -- NEW
    entry: EntryId;             -- REPLAY
    set: SetId;                 -- BEAT
    way: WayId;
    last: boolean;
    error_bit: boolean;
    line: LineId;
    epoch: Epoch;
  end;

  LineMap: array[LineId] of LineId;

  Read: record                 -- read outstanding at the L2, by its ID
    active: boolean;
    line: LineId;
    epoch: Epoch;
    sent: 0..1;                 -- beats delivered
  end;

-- STATE

var
  tags: array[SetId] of array[WayId] of Tag;
  data: array[SetId] of array[WayId] of array[HalfId] of Half;
  lru: array[SetId] of WayId;   -- next victim
  queue: array[EntryId] of Entry;
  t1: Op;
  invalidate_pending: boolean;
  memory_epoch: Epoch;          -- epoch of data the L2 reads now
  reads: array[SetId] of array[WayId] of Read;

-- HELPERS

function SetOf(line: LineId): SetId;
begin
  if line = NUM_LINES - 1 then
    return 1;
  end;
  return 0;
end;

function Other(way: WayId): WayId;
begin
  return NUM_WAYS - 1 - way;
end;

function InPipe(e: EntryId): boolean;
begin
  return t1.kind = REPLAY & t1.entry = e;
end;

function Held(set: SetId; way: WayId; skip: boolean; skipped: EntryId): boolean;
begin
  for e: EntryId do
    if queue[e].valid & queue[e].has_way & !(skip & e = skipped) then
      if SetOf(queue[e].request.line) = set & queue[e].way = way then
        return true;
      end;
    end;
  end;
  return false;
end;

function Free(set: SetId; way: WayId): boolean;
begin
  return (tags[set][way].state = INVALID | tags[set][way].state = VALID)
         & !Held(set, way, false, 0);
end;

function AnyWoken(): boolean;
begin
  return exists e: EntryId do queue[e].valid & queue[e].woken & !InPipe(e) endexists;
end;

-- A new request needs an entry for itself and one for a new request in T1.
function RoomForNew(): boolean;
var free: 0..REPLAY_DEPTH; needed: 0..2;
begin
  free := 0;
  for e: EntryId do
    if !queue[e].valid then
      free := free + 1;
    end;
  end;
  needed := 1;
  if t1.kind = NEW then
    needed := needed + 1;
  end;
  return free >= needed;
end;

procedure ClearEntry(e: EntryId);
begin
  undefine queue[e];
  queue[e].valid := false;
end;

procedure ClearWay(set: SetId; way: WayId);
begin
  undefine tags[set][way];
  tags[set][way].state := INVALID;
  undefine data[set][way];
end;

-- T1 HIT

procedure ReturnData(request: Request; set: SetId; way: WayId);
var expected_error: boolean;
begin
  expected_error := false;
  for h: HalfId do
    if isundefined(data[set][way][h].line) then
      error "hit returns a half that was never filled";
    end;
    if data[set][way][h].line != request.line then
      error "hit returns data of another line";
    end;
    if request.epoch > 0 & data[set][way][h].epoch < request.epoch then
      error "hit returns data fetched before the invalidate preceding its issue";
    end;
    expected_error := expected_error | data[set][way][h].error_bit;
  end;
  if tags[set][way].error_bit != expected_error then
    error "hit returns the wrong error bit";
  end;
end;

-- T1 PARK

procedure Park(request: Request; replay: boolean; entry: EntryId;
               has_way: boolean; way: WayId;
               beat: Op; var written: EntryId);
var target: EntryId; found: boolean; set: SetId;
begin
  set := SetOf(request.line);
  found := false;
  if replay then
    target := entry;
    found := true;
  else
    for e: EntryId do
      if !found & !queue[e].valid then
        target := e;
        found := true;
      end;
    end;
  end;
  if !found then
    error "a missing request finds the replay queue full";
  end;
  if request.parks = MAX_PARKS then
    error "a request parks too often without an invalidate";
  end;

  written := target;
  undefine queue[target];
  queue[target].valid := true;
  queue[target].request := request;
  queue[target].request.parks := request.parks + 1;
  queue[target].has_way := has_way;
  if has_way then
    queue[target].way := way;
  end;

  -- same-cycle wake: the last beat of this way is at T0 now
  queue[target].woken := has_way & beat.kind = BEAT & beat.last
                         & beat.set = set & beat.way = way;
end;

-- T1 LOOKUP

procedure Lookup(request: Request; replay: boolean; entry: EntryId;
                 beat: Op; var written: EntryId; var wrote: boolean);
var set: SetId; hit: boolean; merge: boolean; way: WayId;
    victim_found: boolean; victim: WayId;
begin
  set := SetOf(request.line);
  hit := false;
  merge := false;
  for w: WayId do
    if tags[set][w].state = VALID & tags[set][w].line = request.line then
      hit := true;
      way := w;
    end;
    if tags[set][w].state = PENDING & tags[set][w].line = request.line then
      merge := true;
      way := w;
    end;
  end;

  -- hit
  if hit then
    ReturnData(request, set, way);
    lru[set] := Other(way);
    if replay then
      ClearEntry(entry);
    end;
    return;
  end;

  -- merge on a pending way
  wrote := true;
  if merge then
    Park(request, replay, entry, true, way, beat, written);
    return;
  end;

  -- victim among ways neither pending, discarded nor held
  victim_found := false;
  for k: 0..NUM_WAYS-1 do
    if !victim_found then
      if k = 0 then
        victim := lru[set];
      else
        victim := Other(lru[set]);
      end;
      if (tags[set][victim].state = INVALID | tags[set][victim].state = VALID)
         & !Held(set, victim, replay, entry) then
        victim_found := true;
      end;
    end;
  end;

  if victim_found then
    if reads[set][victim].active then
      error "a way is fetched again while its read is outstanding";
    end;
    tags[set][victim].state := PENDING;
    tags[set][victim].line := request.line;
    tags[set][victim].error_bit := false;
    undefine data[set][victim];
    lru[set] := Other(victim);
    reads[set][victim].active := true;
    reads[set][victim].line := request.line;
    reads[set][victim].epoch := memory_epoch;
    reads[set][victim].sent := 0;
    Park(request, replay, entry, true, victim, beat, written);
  else
    Park(request, replay, entry, false, 0, beat, written);
  end;
end;

-- T1 FILL BEAT

procedure FillBeat(beat: Op);
var half: HalfId;
begin
  if !(tags[beat.set][beat.way].state = PENDING | tags[beat.set][beat.way].state = DISCARDED) then
    error "fill beat for a way that is not waiting for it";
  end;
  if tags[beat.set][beat.way].line != beat.line then
    error "fill beat for a way that waits for another line";
  end;

  if beat.last then
    half := 1;
  else
    half := 0;
  end;
  data[beat.set][beat.way][half].line := beat.line;
  data[beat.set][beat.way][half].epoch := beat.epoch;
  data[beat.set][beat.way][half].error_bit := beat.error_bit;
  tags[beat.set][beat.way].error_bit := tags[beat.set][beat.way].error_bit | beat.error_bit;

  if beat.last then
    if tags[beat.set][beat.way].state = PENDING then
      tags[beat.set][beat.way].state := VALID;
    else
      ClearWay(beat.set, beat.way);
    end;
  end;
end;

-- T1 INVALIDATE

function Age(epoch: Epoch): Epoch;
begin
  if epoch = 0 then
    return 0;
  end;
  return epoch - 1;
end;

procedure InvalidateAll();
begin
  for s: SetId do
    for w: WayId do
      if tags[s][w].state = VALID then
        ClearWay(s, w);
      elsif tags[s][w].state = PENDING then
        tags[s][w].state := DISCARDED;
      end;
    end;
  end;

  -- every epoch moves one step older
  for s: SetId do
    for w: WayId do
      for h: HalfId do
        if !isundefined(data[s][w][h].epoch) then
          data[s][w][h].epoch := Age(data[s][w][h].epoch);
        end;
      end;
      if reads[s][w].active then
        reads[s][w].epoch := Age(reads[s][w].epoch);
      end;
    end;
  end;
  for e: EntryId do
    if queue[e].valid then
      queue[e].request.epoch := 0;
      queue[e].request.parks := 0;
    end;
  end;
  memory_epoch := 1;
end;

-- CANONICAL ORDER

-- Entry numbers, way numbers and the names of the lines of set 0 carry no
-- meaning: any free entry may be written, any woken entry may win T0, and
-- lines are only compared. Each cycle therefore ends with the ways ordered,
-- the lines of set 0 renamed in order of appearance and the entries sorted,
-- which folds states that differ only by such a renaming.

function Code(flag: boolean): 0..1;
begin
  if flag then
    return 1;
  end;
  return 0;
end;

function EntryKey(e: EntryId): Key;
var key: Key;
begin
  if !queue[e].valid then
    return KEY_MAX;
  end;
  key := queue[e].request.line;
  key := key * 3 + queue[e].request.epoch;
  key := key * (MAX_PARKS + 1) + queue[e].request.parks;
  key := key * 2 + Code(queue[e].has_way);
  if queue[e].has_way then
    key := key * NUM_WAYS + queue[e].way;
  else
    key := key * NUM_WAYS;
  end;
  key := key * 2 + Code(queue[e].woken);
  key := key * 2 + Code(InPipe(e));
  return key;
end;

function HalfKey(half: Half): Key;
begin
  if isundefined(half.line) then
    return 0;
  end;
  return 1 + half.epoch * 2 + Code(half.error_bit);
end;

function WayKey(set: SetId; way: WayId): Key;
var key: Key;
begin
  switch tags[set][way].state
  case INVALID: key := 0;
  case PENDING: key := 1;
  case DISCARDED: key := 2;
  case VALID: key := 3;
  endswitch;
  if tags[set][way].state != INVALID then
    key := key * 2 + Code(tags[set][way].error_bit);
  else
    key := key * 2;
  end;
  if reads[set][way].active then
    key := key * 7 + 1 + reads[set][way].epoch * 2 + reads[set][way].sent;
  else
    key := key * 7;
  end;
  key := key * 7 + HalfKey(data[set][way][0]);
  key := key * 7 + HalfKey(data[set][way][1]);
  return key;
end;

procedure SwapEntries(a: EntryId; b: EntryId);
var entry: Entry;
begin
  entry := queue[a];
  queue[a] := queue[b];
  queue[b] := entry;
  if t1.kind = REPLAY then
    if t1.entry = a then
      t1.entry := b;
    elsif t1.entry = b then
      t1.entry := a;
    end;
  end;
end;

procedure SortEntries();
var keys: array[EntryId] of Key; key: Key;
begin
  for e: EntryId do
    keys[e] := EntryKey(e);
  end;
  for pass: 1..REPLAY_DEPTH-1 do
    for e: 0..REPLAY_DEPTH-2 do
      if keys[e] > keys[e + 1] then
        SwapEntries(e, e + 1);
        key := keys[e];
        keys[e] := keys[e + 1];
        keys[e + 1] := key;
      end;
    end;
  end;
end;

procedure SwapWays(set: SetId);
var tag: Tag; read: Read; halves: array[HalfId] of Half;
begin
  tag := tags[set][0];
  tags[set][0] := tags[set][1];
  tags[set][1] := tag;
  read := reads[set][0];
  reads[set][0] := reads[set][1];
  reads[set][1] := read;
  halves := data[set][0];
  data[set][0] := data[set][1];
  data[set][1] := halves;
  lru[set] := Other(lru[set]);
  for e: EntryId do
    if queue[e].valid & queue[e].has_way then
      if SetOf(queue[e].request.line) = set then
        queue[e].way := Other(queue[e].way);
      end;
    end;
  end;
  if t1.kind = BEAT & t1.set = set then
    t1.way := Other(t1.way);
  end;
end;

procedure Name(line: LineId; var names: LineMap; var count: LineId);
begin
  if SetOf(line) = 0 & isundefined(names[line]) then
    names[line] := count;
    if count < NUM_LINES - 1 then
      count := count + 1;
    end;
  end;
end;

procedure Rename(var line: LineId; names: LineMap);
begin
  if !isundefined(line) then
    line := names[line];
  end;
end;

procedure RenameLines();
var names: LineMap; count: LineId;
begin
  undefine names;
  names[NUM_LINES - 1] := NUM_LINES - 1;
  count := 0;
  for w: WayId do
    if tags[0][w].state != INVALID then
      Name(tags[0][w].line, names, count);
    end;
  end;
  if t1.kind = NEW then
    Name(t1.request.line, names, count);
  elsif t1.kind = BEAT then
    Name(t1.line, names, count);
  end;
  for e: EntryId do
    if queue[e].valid then
      Name(queue[e].request.line, names, count);
    end;
  end;
  for w: WayId do
    for h: HalfId do
      if !isundefined(data[0][w][h].line) then
        Name(data[0][w][h].line, names, count);
      end;
    end;
  end;
  for l: LineId do
    Name(l, names, count);
  end;

  for w: WayId do
    Rename(tags[0][w].line, names);
    Rename(reads[0][w].line, names);
    for h: HalfId do
      Rename(data[0][w][h].line, names);
    end;
  end;
  for e: EntryId do
    Rename(queue[e].request.line, names);
  end;
  Rename(t1.request.line, names);
  Rename(t1.line, names);
end;

procedure Canonicalize();
begin
  for s: SetId do
    if WayKey(s, 0) > WayKey(s, 1) then
      SwapWays(s);
    end;
  end;
  RenameLines();
  SortEntries();
end;

-- ONE CYCLE

-- One T0 input a cycle: 0 is none, then a beat of each read without and
-- with an error response, then a woken entry, then a new request.
function IsBeat(input: InputChoice): boolean;
begin
  return input >= 1 & input <= 2*NUM_SETS*NUM_WAYS;
end;

function IsReplay(input: InputChoice): boolean;
begin
  return input > 2*NUM_SETS*NUM_WAYS & input <= 2*NUM_SETS*NUM_WAYS + REPLAY_DEPTH;
end;

function IsNew(input: InputChoice): boolean;
begin
  return input > 2*NUM_SETS*NUM_WAYS + REPLAY_DEPTH;
end;

function BeatSet(input: InputChoice): SetId;
begin
  return ((input - 1) / 2) / NUM_WAYS;
end;

function BeatWay(input: InputChoice): WayId;
begin
  return ((input - 1) / 2) % NUM_WAYS;
end;

function Pick(input: InputChoice): EntryId;
begin
  return input - 2*NUM_SETS*NUM_WAYS - 1;
end;

function NewLine(input: InputChoice): LineId;
begin
  return input - 2*NUM_SETS*NUM_WAYS - REPLAY_DEPTH - 1;
end;

function Legal(input: InputChoice; pulse: boolean): boolean;
begin
  if pulse & (invalidate_pending | t1.kind = INVALIDATE) then
    return false;
  end;
  -- an error response only on the first beat
  if IsBeat(input) then
    return reads[BeatSet(input)][BeatWay(input)].active
           & ((input - 1) % 2 = 0 | reads[BeatSet(input)][BeatWay(input)].sent = 0);
  end;
  if IsReplay(input) then
    return queue[Pick(input)].valid & queue[Pick(input)].woken & !InPipe(Pick(input));
  end;
  if AnyWoken() then
    return false;
  end;
  if IsNew(input) then
    return !invalidate_pending & RoomForNew();
  end;
  return true;
end;

procedure Cycle(input: InputChoice; pulse: boolean);
var beat: Op; next: Op; written: EntryId; wrote: boolean;
    set: SetId; touched: boolean; was_free: array[WayId] of boolean;
begin
  -- beat arriving at T0
  undefine beat;
  beat.kind := NONE;
  if IsBeat(input) then
    beat.kind := BEAT;
    beat.set := BeatSet(input);
    beat.way := BeatWay(input);
    beat.last := reads[beat.set][beat.way].sent = 1;
    beat.error_bit := (input - 1) % 2 = 1;
    beat.line := reads[beat.set][beat.way].line;
    beat.epoch := reads[beat.set][beat.way].epoch;
  end;

  -- T0 arbitration: fill beat, woken replay, invalidate, new request
  undefine next;
  next.kind := NONE;
  if beat.kind = BEAT then
    next := beat;
  elsif IsReplay(input) then
    next.kind := REPLAY;
    next.entry := Pick(input);
  elsif invalidate_pending then
    next.kind := INVALIDATE;
  elsif IsNew(input) then
    next.kind := NEW;
    next.request.line := NewLine(input);
    next.request.epoch := 1;
    next.request.parks := 0;
  end;

  -- T1
  wrote := false;
  written := 0;
  touched := false;
  undefine set;
  switch t1.kind
  case NEW:
    set := SetOf(t1.request.line);
  case REPLAY:
    set := SetOf(queue[t1.entry].request.line);
  case BEAT:
    set := t1.set;
  else
  endswitch;
  if !isundefined(set) then
    touched := true;
    for w: WayId do
      was_free[w] := Free(set, w);
    end;
  end;

  switch t1.kind
  case NEW:
    Lookup(t1.request, false, 0, beat, written, wrote);
  case REPLAY:
    Lookup(queue[t1.entry].request, true, t1.entry, beat, written, wrote);
  case BEAT:
    FillBeat(t1);
  case INVALIDATE:
    InvalidateAll();
    if next.kind = BEAT then
      next.epoch := Age(next.epoch);
    end;
  else
  endswitch;

  -- last beat at T0 wakes the entries parked on its way
  if beat.kind = BEAT & beat.last then
    for e: EntryId do
      if queue[e].valid & queue[e].has_way & !(wrote & e = written) then
        if SetOf(queue[e].request.line) = beat.set & queue[e].way = beat.way then
          queue[e].woken := true;
        end;
      end;
    end;
  end;

  -- a way of the set becoming free wakes the entries parked with no way
  if touched then
    for w: WayId do
      if !was_free[w] & Free(set, w) then
        for e: EntryId do
          if queue[e].valid & !queue[e].has_way & !(wrote & e = written) then
            if SetOf(queue[e].request.line) = set then
              queue[e].woken := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- read bookkeeping at the L2
  if beat.kind = BEAT then
    if beat.last then
      undefine reads[beat.set][beat.way];
      reads[beat.set][beat.way].active := false;
    else
      reads[beat.set][beat.way].sent := 1;
    end;
  end;

  -- pipe advance
  t1 := next;
  if next.kind = INVALIDATE then
    invalidate_pending := false;
  end;
  if pulse then
    invalidate_pending := true;
    memory_epoch := 2;
  end;

  Canonicalize();
end;

-- RULES

ruleset input: InputChoice; pulse: boolean do
  rule "cycle"
    Legal(input, pulse)
  ==>
  begin
    Cycle(input, pulse);
  endrule;
endruleset;

startstate
begin
  for s: SetId do
    for w: WayId do
      ClearWay(s, w);
      undefine reads[s][w];
      reads[s][w].active := false;
    end;
    lru[s] := 0;
  end;
  for e: EntryId do
    ClearEntry(e);
  end;
  undefine t1;
  t1.kind := NONE;
  invalidate_pending := false;
  memory_epoch := 1;
endstartstate;

-- PROPERTIES

invariant "one way per line"
  forall s: SetId do forall w: WayId do forall v: WayId do
    (w != v & (tags[s][w].state = PENDING | tags[s][w].state = VALID)
            & (tags[s][v].state = PENDING | tags[s][v].state = VALID))
    -> tags[s][w].line != tags[s][v].line
  endforall endforall endforall;

invariant "read outstanding only for a pending or discarded way"
  forall s: SetId do forall w: WayId do
    reads[s][w].active ->
      ((tags[s][w].state = PENDING | tags[s][w].state = DISCARDED)
       & tags[s][w].line = reads[s][w].line)
  endforall endforall;

invariant "pending way has its read outstanding"
  forall s: SetId do forall w: WayId do
    (tags[s][w].state = PENDING | tags[s][w].state = DISCARDED) ->
      (reads[s][w].active
       | (t1.kind = BEAT & t1.last & t1.set = s & t1.way = w))
  endforall endforall;

invariant "pending way has a request parked on it"
  forall s: SetId do forall w: WayId do
    (tags[s][w].state = PENDING | tags[s][w].state = DISCARDED) -> Held(s, w, false, 0)
  endforall endforall;

invariant "parked entry waits on a way fetching its line"
  forall e: EntryId do
    (queue[e].valid & queue[e].has_way & !queue[e].woken) ->
      ((tags[SetOf(queue[e].request.line)][queue[e].way].state = PENDING
        | tags[SetOf(queue[e].request.line)][queue[e].way].state = DISCARDED)
       & tags[SetOf(queue[e].request.line)][queue[e].way].line = queue[e].request.line)
  endforall;

invariant "held way is not evicted before its replay"
  forall e: EntryId do
    (queue[e].valid & queue[e].has_way
     & tags[SetOf(queue[e].request.line)][queue[e].way].state != INVALID) ->
      tags[SetOf(queue[e].request.line)][queue[e].way].line = queue[e].request.line
  endforall;

invariant "entry without a way has a wake coming"
  forall e: EntryId do
    (queue[e].valid & !queue[e].has_way & !queue[e].woken & !InPipe(e)) ->
      exists w: WayId do
        tags[SetOf(queue[e].request.line)][w].state = PENDING
        | tags[SetOf(queue[e].request.line)][w].state = DISCARDED
        | Held(SetOf(queue[e].request.line), w, false, 0)
      endexists
  endforall;

liveness "every request completes"
  t1.kind = NONE & forall e: EntryId do !queue[e].valid endforall;
