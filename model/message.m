-- SIZES

const
  NUM_SETS: 2;
  NUM_WAYS: 2;
  REPLAY_DEPTH: 3;
  NUM_LINES: 4;                 -- lines 0 to 2 share set 0, line 3 is in set 1
  NUM_WARPS: 2;
  NUM_SLOTS: 3;                 -- one pixel a quad
  MAX_PARKS: 2;
  KEY_MAX: 1000000;

type
  SetId: 0..NUM_SETS-1;
  WayId: 0..NUM_WAYS-1;
  LineId: 0..NUM_LINES-1;
  WarpId: 0..NUM_WARPS-1;
  SlotId: 0..NUM_SLOTS-1;
  HalfId: 0..1;
  ParkCount: 0..MAX_PARKS;
  Rank: 0..NUM_SLOTS-1;

  -- Epoch 1 is data read since the last invalidate, 2 is data read after an
  -- invalidate was requested and before its write response, and 0 is older
  -- data. Requests of epoch 0 were issued before that response and are not
  -- checked.
  Epoch: 0..2;

  Key: 0..KEY_MAX;
  LineMap: array[LineId] of LineId;

  TagState: enum { INVALID, PENDING, DISCARDED, VALID };
  SlotPhase: enum { FREE, QUEUED, PARKED, WOKEN, DONE };   -- QUEUED only within a step
  ReadPhase: enum { IDLE, REQUESTED, HALF_SENT };
  InvalidatePhase: enum { QUIET, STARTED, APPLIED };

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

  -- A slot is one quad in the scoreboard and its pixel request in the bank.
  -- PARKED and WOKEN slots hold a replay entry.
  Slot: record
    phase: SlotPhase;
    warp: WarpId;
    line: LineId;
    epoch: Epoch;
    parks: ParkCount;           -- since issue or the last invalidate
    has_way: boolean;
    way: WayId;
    older: array[SlotId] of boolean;
    rank: Rank;                 -- older slots of its warp, for the order check
  end;

  Read: record                  -- miss and fill at the L2, by {set, way}
    phase: ReadPhase;
    line: LineId;
    epoch: Epoch;
  end;

-- STATE

var
  tags: array[SetId] of array[WayId] of Tag;
  data: array[SetId] of array[WayId] of array[HalfId] of Half;
  slots: array[SlotId] of Slot;
  reads: array[SetId] of array[WayId] of Read;
  invalidate: InvalidatePhase;
  memory_epoch: Epoch;

-- HELPERS

function SetOf(line: LineId): SetId;
begin
  if line = NUM_LINES - 1 then
    return 1;
  end;
  return 0;
end;

function InQueue(s: SlotId): boolean;
begin
  return slots[s].phase = PARKED | slots[s].phase = WOKEN;
end;

function Held(set: SetId; way: WayId; skip: boolean; skipped: SlotId): boolean;
begin
  return exists s: SlotId do
    InQueue(s) & slots[s].has_way & !(skip & s = skipped)
    & SetOf(slots[s].line) = set & slots[s].way = way
  endexists;
end;

function Free(set: SetId; way: WayId): boolean;
begin
  return (tags[set][way].state = INVALID | tags[set][way].state = VALID)
         & !Held(set, way, false, 0);
end;

function Eligible(set: SetId; way: WayId; skip: boolean; skipped: SlotId): boolean;
begin
  return (tags[set][way].state = INVALID | tags[set][way].state = VALID)
         & !Held(set, way, skip, skipped);
end;

function Entries(): 0..NUM_SLOTS;
var count: 0..NUM_SLOTS;
begin
  count := 0;
  for s: SlotId do
    if InQueue(s) then
      count := count + 1;
    end;
  end;
  return count;
end;

function AnyWoken(): boolean;
begin
  return exists s: SlotId do slots[s].phase = WOKEN endexists;
end;

function Hits(line: LineId): boolean;
begin
  return exists w: WayId do
    tags[SetOf(line)][w].state = VALID & tags[SetOf(line)][w].line = line
  endexists;
end;

function Merges(line: LineId): boolean;
begin
  return exists w: WayId do
    tags[SetOf(line)][w].state = PENDING & tags[SetOf(line)][w].line = line
  endexists;
end;

procedure ClearWay(set: SetId; way: WayId);
begin
  undefine tags[set][way];
  tags[set][way].state := INVALID;
  undefine data[set][way];
end;

procedure ClearSlot(s: SlotId);
begin
  undefine slots[s];
  slots[s].phase := FREE;
end;

procedure ClearRead(set: SetId; way: WayId);
begin
  undefine reads[set][way];
  reads[set][way].phase := IDLE;
end;

-- WAKES

-- A way that becomes free wakes the entries of its set parked with no way.
procedure WakeNoWay(set: SetId; was_free: array[WayId] of boolean);
begin
  for w: WayId do
    if !was_free[w] & Free(set, w) then
      for s: SlotId do
        if slots[s].phase = PARKED & !slots[s].has_way & SetOf(slots[s].line) = set then
          slots[s].phase := WOKEN;
        end;
      end;
    end;
  end;
end;

-- DONE NOTICE AND DATA

procedure Done(s: SlotId; set: SetId; way: WayId);
var expected_error: boolean;
begin
  if !(slots[s].phase = QUEUED | slots[s].phase = WOKEN) then
    error "done notice for a slot that has no request in the bank";
  end;
  expected_error := false;
  for h: HalfId do
    if isundefined(data[set][way][h].line) then
      error "hit returns a half that was never filled";
    end;
    if data[set][way][h].line != slots[s].line then
      error "hit returns data of another line";
    end;
    if slots[s].epoch > 0 & data[set][way][h].epoch < slots[s].epoch then
      error "hit returns data fetched before the invalidate preceding its issue";
    end;
    expected_error := expected_error | data[set][way][h].error_bit;
  end;
  if tags[set][way].error_bit != expected_error then
    error "hit returns the wrong error bit";
  end;

  -- a finished quad keeps only what its release needs
  slots[s].phase := DONE;
  undefine slots[s].line;
  undefine slots[s].epoch;
  undefine slots[s].parks;
  undefine slots[s].has_way;
  undefine slots[s].way;
end;

procedure Park(s: SlotId; has_way: boolean; way: WayId);
begin
  if slots[s].phase = QUEUED & Entries() = REPLAY_DEPTH then
    error "a missing request finds the replay queue full";
  end;
  if slots[s].parks = MAX_PARKS then
    error "a request parks too often without an invalidate";
  end;
  slots[s].phase := PARKED;
  slots[s].parks := slots[s].parks + 1;
  slots[s].has_way := has_way;
  if has_way then
    slots[s].way := way;
  else
    undefine slots[s].way;
  end;
end;

-- LOOKUP AND REPLAY

-- One pass through the tags, for a new request or a woken entry. The victim
-- is any eligible way, which covers every replacement order.
procedure Lookup(s: SlotId; victim: WayId);
var set: SetId; replay: boolean; was_free: array[WayId] of boolean;
begin
  set := SetOf(slots[s].line);
  replay := slots[s].phase = WOKEN;
  for w: WayId do
    was_free[w] := Free(set, w);
  end;

  -- hit
  for w: WayId do
    if tags[set][w].state = VALID & tags[set][w].line = slots[s].line then
      Done(s, set, w);
      WakeNoWay(set, was_free);
      return;
    end;
  end;

  -- merge on a pending way
  for w: WayId do
    if tags[set][w].state = PENDING & tags[set][w].line = slots[s].line then
      Park(s, true, w);
      WakeNoWay(set, was_free);
      return;
    end;
  end;

  -- new miss, or park with no way
  if Eligible(set, victim, replay, s) then
    if reads[set][victim].phase != IDLE then
      error "miss for a way whose read is outstanding";
    end;
    tags[set][victim].state := PENDING;
    tags[set][victim].line := slots[s].line;
    tags[set][victim].error_bit := false;
    undefine data[set][victim];
    reads[set][victim].phase := REQUESTED;
    reads[set][victim].line := slots[s].line;
    reads[set][victim].epoch := memory_epoch;
    Park(s, true, victim);
  else
    Park(s, false, 0);
  end;
  WakeNoWay(set, was_free);
end;

-- The victim choice is used only for a new miss, and must be eligible.
function VictimLegal(line: LineId; replay: boolean; skipped: SlotId; victim: WayId): boolean;
var set: SetId;
begin
  set := SetOf(line);
  if Hits(line) | Merges(line) then
    return victim = 0;
  end;
  if exists w: WayId do Eligible(set, w, replay, skipped) endexists then
    return Eligible(set, victim, replay, skipped);
  end;
  return victim = 0;
end;

-- FILL BEAT

procedure Beat(set: SetId; way: WayId; error_bit: boolean);
var half: HalfId; last: boolean; was_free: array[WayId] of boolean;
begin
  last := reads[set][way].phase = HALF_SENT;
  for w: WayId do
    was_free[w] := Free(set, w);
  end;

  switch tags[set][way].state
  case PENDING, DISCARDED:
    if tags[set][way].line != reads[set][way].line then
      error "fill beat for a way that waits for another line";
    end;
  else
    error "fill beat for a way that is neither pending nor discarded";
  endswitch;

  if last then
    half := 1;
  else
    half := 0;
  end;
  data[set][way][half].line := reads[set][way].line;
  data[set][way][half].epoch := reads[set][way].epoch;
  data[set][way][half].error_bit := error_bit;
  tags[set][way].error_bit := tags[set][way].error_bit | error_bit;

  if last then
    if tags[set][way].state = PENDING then
      tags[set][way].state := VALID;
    else
      ClearWay(set, way);
    end;

    -- wake the entries parked on this way
    for s: SlotId do
      if slots[s].phase = PARKED & slots[s].has_way
         & SetOf(slots[s].line) = set & slots[s].way = way then
        slots[s].phase := WOKEN;
      end;
    end;
    ClearRead(set, way);
  else
    reads[set][way].phase := HALF_SENT;
  end;
  WakeNoWay(set, was_free);
end;

-- INVALIDATE

function Age(epoch: Epoch): Epoch;
begin
  if epoch = 0 then
    return 0;
  end;
  return epoch - 1;
end;

procedure ApplyInvalidate();
begin
  for set: SetId do
    for w: WayId do
      if tags[set][w].state = VALID then
        ClearWay(set, w);
      elsif tags[set][w].state = PENDING then
        tags[set][w].state := DISCARDED;
      end;
    end;
  end;
  for s: SlotId do
    if slots[s].phase != FREE & slots[s].phase != DONE then
      slots[s].parks := 0;
    end;
  end;
end;

-- Requests accepted before the write response may be served older data.
procedure WriteResponse();
begin
  for set: SetId do
    for w: WayId do
      for h: HalfId do
        if !isundefined(data[set][w][h].epoch) then
          data[set][w][h].epoch := Age(data[set][w][h].epoch);
        end;
      end;
      if reads[set][w].phase != IDLE then
        reads[set][w].epoch := Age(reads[set][w].epoch);
      end;
    end;
  end;
  for s: SlotId do
    if slots[s].phase != FREE & slots[s].phase != DONE then
      slots[s].epoch := 0;
    end;
  end;
  memory_epoch := 1;
end;

-- CORE RESET

-- The L2 shares the core reset, so its reads go too. An invalidate whose
-- request is still raised is started again.
procedure CoreReset();
begin
  for set: SetId do
    for w: WayId do
      ClearWay(set, w);
      ClearRead(set, w);
    end;
  end;
  for s: SlotId do
    ClearSlot(s);
  end;
  if invalidate = APPLIED then
    invalidate := STARTED;
  end;
end;

-- CANONICAL ORDER

-- Slot numbers, way numbers and the names of the lines of set 0 carry no
-- meaning: any free slot may be taken, any eligible way may be the victim,
-- and lines are only compared. Every rule therefore ends with the ways
-- ordered, the lines of set 0 renamed in order of appearance and the slots
-- sorted, which folds states that differ only by such a renaming.

function Code(flag: boolean): 0..1;
begin
  if flag then
    return 1;
  end;
  return 0;
end;

function PhaseCode(phase: SlotPhase): 0..4;
begin
  switch phase
  case FREE: return 4;
  case QUEUED: return 0;
  case PARKED: return 1;
  case WOKEN: return 2;
  case DONE: return 3;
  endswitch;
end;

function SlotKey(s: SlotId): Key;
var key: Key;
begin
  key := PhaseCode(slots[s].phase);
  if slots[s].phase = FREE then
    return KEY_MAX;
  end;
  if slots[s].phase != DONE then
    key := key * NUM_LINES + slots[s].line;
  else
    key := key * NUM_LINES;
  end;
  key := key * NUM_WARPS + slots[s].warp;
  key := key * NUM_SLOTS + slots[s].rank;
  if slots[s].phase = DONE then
    key := key * 3 * (MAX_PARKS + 1) * 2 * NUM_WAYS;
  else
    key := key * 3 + slots[s].epoch;
    key := key * (MAX_PARKS + 1) + slots[s].parks;
    if slots[s].phase = QUEUED | !slots[s].has_way then
      key := key * 2 * NUM_WAYS;
    else
      key := (key * 2 + 1) * NUM_WAYS + slots[s].way;
    end;
  end;
  return key;
end;

function HalfKey(half: Half): Key;
begin
  if isundefined(half.line) then
    return 0;
  end;
  return 1 + half.epoch * 2 + Code(half.error_bit);
end;

function ReadCode(phase: ReadPhase): 0..2;
begin
  switch phase
  case IDLE: return 0;
  case REQUESTED: return 1;
  case HALF_SENT: return 2;
  endswitch;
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
  key := key * 3 + ReadCode(reads[set][way].phase);
  if reads[set][way].phase != IDLE then
    key := key * 3 + reads[set][way].epoch;
  else
    key := key * 3;
  end;
  key := key * 7 + HalfKey(data[set][way][0]);
  key := key * 7 + HalfKey(data[set][way][1]);
  return key;
end;

procedure SwapSlots(a: SlotId; b: SlotId);
var slot: Slot; bit: boolean;
begin
  slot := slots[a];
  slots[a] := slots[b];
  slots[b] := slot;
  for s: SlotId do
    if slots[s].phase != FREE then
      bit := slots[s].older[a];
      slots[s].older[a] := slots[s].older[b];
      slots[s].older[b] := bit;
    end;
  end;
end;

procedure SortSlots();
var keys: array[SlotId] of Key; key: Key;
begin
  for s: SlotId do
    keys[s] := SlotKey(s);
  end;
  for pass: 1..NUM_SLOTS-1 do
    for s: 0..NUM_SLOTS-2 do
      if keys[s] > keys[s + 1] then
        SwapSlots(s, s + 1);
        key := keys[s];
        keys[s] := keys[s + 1];
        keys[s + 1] := key;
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
  for s: SlotId do
    if InQueue(s) & slots[s].has_way & SetOf(slots[s].line) = set then
      slots[s].way := 1 - slots[s].way;
    end;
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
  for s: SlotId do
    if slots[s].phase != FREE & slots[s].phase != DONE then
      Name(slots[s].line, names, count);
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
  for s: SlotId do
    Rename(slots[s].line, names);
  end;
end;

procedure Canonicalize();
begin
  for set: SetId do
    if WayKey(set, 0) > WayKey(set, 1) then
      SwapWays(set);
    end;
  end;
  RenameLines();
  SortSlots();
end;

-- RULES

-- REQUESTS AND REPLAYS

-- A quad is issued and its request looked up in one step, since the wait in
-- the request queue only decides its epoch. Woken entries go ahead of new
-- requests, and a new request needs a free replay entry.
ruleset warp: WarpId; line: LineId; victim: WayId do
  rule "issue"
    (exists s: SlotId do slots[s].phase = FREE endexists)
    & !AnyWoken() & Entries() < REPLAY_DEPTH
    & VictimLegal(line, false, 0, victim)
  ==>
  var slot: SlotId; found: boolean;
  begin
    found := false;
    for s: SlotId do
      if !found & slots[s].phase = FREE then
        slot := s;
        found := true;
      end;
    end;
    undefine slots[slot];
    slots[slot].phase := QUEUED;
    slots[slot].warp := warp;
    slots[slot].line := line;
    slots[slot].epoch := 1;
    slots[slot].parks := 0;
    slots[slot].rank := 0;
    for s: SlotId do
      slots[slot].older[s] := slots[s].phase != FREE & s != slot & slots[s].warp = warp;
      if slots[slot].older[s] then
        slots[slot].rank := slots[slot].rank + 1;
      end;
    end;
    Lookup(slot, victim);
    Canonicalize();
  endrule;
endruleset;

ruleset s: SlotId; victim: WayId do
  rule "replay"
    slots[s].phase = WOKEN & VictimLegal(slots[s].line, true, s, victim)
  ==>
  begin
    Lookup(s, victim);
    Canonicalize();
  endrule;
endruleset;

-- L2 AND FILL BEATS

-- Only the first beat of a read of set 1 may carry an error response, to
-- keep the state count down.
ruleset set: SetId; way: WayId; error_bit: boolean do
  rule "fill beat"
    (reads[set][way].phase = REQUESTED | reads[set][way].phase = HALF_SENT)
    & !(error_bit & (reads[set][way].phase = HALF_SENT | set = 0))
  ==>
  begin
    Beat(set, way, error_bit);
    Canonicalize();
  endrule;
endruleset;

-- SCOREBOARD RELEASE

ruleset s: SlotId do
  rule "release"
    slots[s].phase = DONE & !(exists o: SlotId do slots[s].older[o] endexists)
  ==>
  begin
    if slots[s].rank != 0 then
      error "quad released ahead of an older quad of its warp";
    end;
    for o: SlotId do
      if slots[o].phase != FREE & o != s then
        if slots[o].older[s] then
          slots[o].rank := slots[o].rank - 1;
        end;
        slots[o].older[s] := false;
      end;
    end;
    ClearSlot(s);
    Canonicalize();
  endrule;
endruleset;

-- INVALIDATE AND RESET

rule "invalidate requested"
  invalidate = QUIET
==>
begin
  invalidate := STARTED;
  memory_epoch := 2;
  Canonicalize();
endrule;

rule "invalidate applied"
  invalidate = STARTED
==>
begin
  ApplyInvalidate();
  invalidate := APPLIED;
  Canonicalize();
endrule;

rule "invalidate write response"
  invalidate = APPLIED
==>
begin
  WriteResponse();
  invalidate := QUIET;
  Canonicalize();
endrule;

rule "core reset"
  true
==>
begin
  CoreReset();
endrule;

startstate
begin
  for set: SetId do
    for w: WayId do
      ClearWay(set, w);
      ClearRead(set, w);
    end;
  end;
  for s: SlotId do
    ClearSlot(s);
  end;
  invalidate := QUIET;
  memory_epoch := 1;
endstartstate;

-- PROPERTIES

invariant "one way per line"
  forall set: SetId do forall w: WayId do forall v: WayId do
    (w != v & (tags[set][w].state = PENDING | tags[set][w].state = VALID)
            & (tags[set][v].state = PENDING | tags[set][v].state = VALID))
    -> tags[set][w].line != tags[set][v].line
  endforall endforall endforall;

-- A beat whose ID has no read outstanding finds its way invalid or valid,
-- so it is dropped and counted.
invariant "read outstanding exactly while pending or discarded"
  forall set: SetId do forall w: WayId do
    (reads[set][w].phase != IDLE) =
      (tags[set][w].state = PENDING | tags[set][w].state = DISCARDED)
  endforall endforall;

invariant "pending way has a request parked on it"
  forall set: SetId do forall w: WayId do
    (tags[set][w].state = PENDING | tags[set][w].state = DISCARDED) -> Held(set, w, false, 0)
  endforall endforall;

invariant "parked entry waits on a way fetching its line"
  forall s: SlotId do
    (slots[s].phase = PARKED & slots[s].has_way) ->
      ((tags[SetOf(slots[s].line)][slots[s].way].state = PENDING
        | tags[SetOf(slots[s].line)][slots[s].way].state = DISCARDED)
       & tags[SetOf(slots[s].line)][slots[s].way].line = slots[s].line)
  endforall;

invariant "held way is not evicted before its replay"
  forall s: SlotId do
    (InQueue(s) & slots[s].has_way
     & tags[SetOf(slots[s].line)][slots[s].way].state != INVALID) ->
      tags[SetOf(slots[s].line)][slots[s].way].line = slots[s].line
  endforall;

invariant "entry without a way has a wake coming"
  forall s: SlotId do
    (slots[s].phase = PARKED & !slots[s].has_way) ->
      exists w: WayId do
        tags[SetOf(slots[s].line)][w].state = PENDING
        | tags[SetOf(slots[s].line)][w].state = DISCARDED
        | Held(SetOf(slots[s].line), w, false, 0)
      endexists
  endforall;

invariant "oldest quad of a warp can be released"
  forall s: SlotId do
    (slots[s].phase != FREE & slots[s].rank = 0) ->
      !(exists o: SlotId do slots[s].older[o] endexists)
  endforall;
