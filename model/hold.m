-- SIZES

const
  NUM_SETS: 1;
  NUM_WAYS: 2;
  REPLAY_DEPTH: 4;
  NUM_LINES: 4;                 -- with a second set, its line is the last
  MAX_PASSES: 2;
  KEY_MAX: 1000000;

type
  SetId: 0..NUM_SETS-1;
  WayId: 0..NUM_WAYS-1;
  EntryId: 0..REPLAY_DEPTH-1;
  LineId: 0..NUM_LINES-1;
  HalfId: 0..1;
  PassCount: 0..MAX_PASSES;
  BeatChoice: 0..2*NUM_SETS*NUM_WAYS;
  ArrivalChoice: 0..NUM_LINES;
  Key: 0..KEY_MAX;
  EntryMask: array[EntryId] of boolean;
  LineMap: array[LineId] of LineId;

  OpKind: enum { NONE, NEW, REPLAY, BEAT, INVALIDATE };

  -- Way state of tl1_bank_tag_array: live and busy give VALID (live),
  -- PENDING (live, busy), DISCARDED (busy) and INVALID (neither).
  Way: record
    live: boolean;
    busy: boolean;
    error_bit: boolean;
    line: LineId;
  end;

  Half: record                  -- data RAM half, with the read that wrote it
    line: LineId;
    error_bit: boolean;
    stale: boolean;             -- read made before the last invalidate
  end;

  Read: record                  -- read at the L2, by ID {set, way}
    active: boolean;
    line: LineId;
    sent: 0..1;                 -- beats delivered
    stale: boolean;
  end;

  -- Entry of tl1_bank_replay_queue. Passers and passes are not in the RTL:
  -- passers are the entries granted as new requests of the set while this
  -- entry waits with no way, and passes the ways they allocated before it.
  Entry: record
    valid: boolean;             -- stored_valid
    parked: boolean;            -- stored_parked
    woken: boolean;             -- stored_woken
    has_way: boolean;           -- stored_has_way
    way: WayId;                 -- stored_way
    line: LineId;               -- stored_line
    passers: EntryMask;
    passes: PassCount;          -- since the wait began or the last invalidate
  end;

  -- T1 register of tl1_bank_tag_pipe
  Op: record
    kind: OpKind;               -- t1_request with t1_first, t1_fill, t1_invalidate
    index: EntryId;             -- t1_index
    line: LineId;               -- {t1_tag, t1_set} of a new request
    has_way: boolean;           -- t1_release, or else t1_no_way
    set: SetId;                 -- t1_set of a fill beat
    way: WayId;                 -- t1_way
    last: boolean;              -- t1_last
    error_bit: boolean;         -- t1_error
    stale: boolean;
  end;

  Head: record                  -- head of tl1_bank_request_queue
    valid: boolean;
    line: LineId;
  end;

-- STATE

var
  ways: array[SetId] of array[WayId] of Way;
  data: array[SetId] of array[WayId] of array[HalfId] of Half;
  lru: array[SetId] of WayId;   -- next victim within the half
  queue: array[EntryId] of Entry;
  t1: Op;
  invalidate_waiting: boolean;
  head: Head;
  reads: array[SetId] of array[WayId] of Read;

-- HELPERS

function SetOf(line: LineId): SetId;
begin
  if NUM_SETS > 1 & line = NUM_LINES - 1 then
    return NUM_SETS - 1;
  end;
  return 0;
end;

function Other(way: WayId): WayId;
begin
  return NUM_WAYS - 1 - way;
end;

-- no_way_sets
function NoWaySet(set: SetId): boolean;
begin
  return exists e: EntryId do
    queue[e].parked & !queue[e].has_way & SetOf(queue[e].line) = set
  endexists;
end;

-- t1_set_select & t1_no_way
function ReplayWithoutWay(set: SetId): boolean;
begin
  return t1.kind = REPLAY & !t1.has_way & SetOf(queue[t1.index].line) = set;
end;

-- held, with query_set the T1 set
function Held(set: SetId; way: WayId): boolean;
begin
  return exists e: EntryId do
    queue[e].parked & queue[e].has_way
    & SetOf(queue[e].line) = set & queue[e].way = way
  endexists;
end;

function Waiting(e: EntryId): boolean;
begin
  return (queue[e].parked & !queue[e].has_way)
         | (t1.kind = REPLAY & t1.index = e & !t1.has_way);
end;

function PasserCount(e: EntryId): 0..REPLAY_DEPTH;
var count: 0..REPLAY_DEPTH;
begin
  count := 0;
  for f: EntryId do
    if queue[e].passers[f] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearWay(set: SetId; way: WayId);
begin
  undefine ways[set][way];
  ways[set][way].live := false;
  ways[set][way].busy := false;
  undefine data[set][way];
end;

procedure ClearPassers(var entry: Entry);
begin
  for f: EntryId do
    entry.passers[f] := false;
  end;
  entry.passes := 0;
end;

procedure ClearEntry(e: EntryId);
begin
  undefine queue[e];
  queue[e].valid := false;
  queue[e].parked := false;
  queue[e].woken := false;
  ClearPassers(queue[e]);
  for f: EntryId do
    if queue[f].valid then
      queue[f].passers[e] := false;
    end;
  end;
end;

-- T1 HIT

-- ram_read_a, ram_read_b and hit_error
procedure CheckHit(line: LineId; set: SetId; way: WayId);
var expected_error: boolean;
begin
  expected_error := false;
  for h: HalfId do
    if isundefined(data[set][way][h].line) then
      error "hit returns a half that was never filled";
    end;
    if data[set][way][h].line != line then
      error "hit returns data of another line";
    end;
    if data[set][way][h].stale then
      error "hit returns data read before the last invalidate";
    end;
    expected_error := expected_error | data[set][way][h].error_bit;
  end;
  if ways[set][way].error_bit != expected_error then
    error "hit returns the wrong error bit";
  end;
end;

-- CANONICAL ORDER

-- Way numbers and the names of the lines of set 0 carry no meaning: the
-- victim follows the LRU bit among eligible ways, and lines are only
-- compared. Each cycle therefore ends with the two ways of a set ordered
-- together with their LRU bit, and the lines of set 0 renamed in order of
-- appearance. Entries are not sorted, because the queue takes the
-- lowest-numbered free and woken entries.

function Code(flag: boolean): 0..1;
begin
  if flag then
    return 1;
  end;
  return 0;
end;

function HalfKey(half: Half): Key;
begin
  if isundefined(half.line) then
    return 0;
  end;
  return 1 + Code(half.stale) * 2 + Code(half.error_bit);
end;

function WayKey(set: SetId; way: WayId): Key;
var key: Key;
begin
  key := Code(ways[set][way].live) * 2 + Code(ways[set][way].busy);
  if ways[set][way].live | ways[set][way].busy then
    key := key * 2 + Code(ways[set][way].error_bit);
  else
    key := key * 2;
  end;
  if reads[set][way].active then
    key := key * 5 + 1 + reads[set][way].sent * 2 + Code(reads[set][way].stale);
  else
    key := key * 5;
  end;
  key := key * 5 + HalfKey(data[set][way][0]);
  key := key * 5 + HalfKey(data[set][way][1]);
  key := key * 2 + Code(Held(set, way));
  return key;
end;

procedure SwapWays(set: SetId);
var way: Way; read: Read; halves: array[HalfId] of Half;
begin
  way := ways[set][0];
  ways[set][0] := ways[set][1];
  ways[set][1] := way;
  read := reads[set][0];
  reads[set][0] := reads[set][1];
  reads[set][1] := read;
  halves := data[set][0];
  data[set][0] := data[set][1];
  data[set][1] := halves;
  lru[set] := Other(lru[set]);
  for e: EntryId do
    if queue[e].valid & !isundefined(queue[e].line) then
      if SetOf(queue[e].line) = set & queue[e].has_way then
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

procedure Rename(var line: LineId; var names: LineMap);
begin
  if !isundefined(line) then
    line := names[line];
  end;
end;

procedure RenameLines();
var names: LineMap; count: LineId;
begin
  undefine names;
  if NUM_SETS > 1 then
    names[NUM_LINES - 1] := NUM_LINES - 1;
  end;
  count := 0;
  for w: WayId do
    if !isundefined(ways[0][w].line) then
      Name(ways[0][w].line, names, count);
    end;
  end;
  if t1.kind = NEW | t1.kind = BEAT then
    Name(t1.line, names, count);
  end;
  if head.valid then
    Name(head.line, names, count);
  end;
  for e: EntryId do
    if !isundefined(queue[e].line) then
      Name(queue[e].line, names, count);
    end;
  end;
  for w: WayId do
    if reads[0][w].active then
      Name(reads[0][w].line, names, count);
    end;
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
    Rename(ways[0][w].line, names);
    Rename(reads[0][w].line, names);
    for h: HalfId do
      Rename(data[0][w][h].line, names);
    end;
  end;
  for e: EntryId do
    Rename(queue[e].line, names);
  end;
  Rename(t1.line, names);
  Rename(head.line, names);
end;

procedure Canonicalize();
begin
  for s: SetId do
    if WayKey(s, 0) > WayKey(s, 1) then
      SwapWays(s);
    end;
  end;
  RenameLines();
end;

-- ONE CYCLE

-- A beat choice of 0 is no beat, then each read without and with an error
-- response (rresp other than OKAY, on either beat).
function BeatSet(choice: BeatChoice): SetId;
begin
  return ((choice - 1) / 2) / NUM_WAYS;
end;

function BeatWay(choice: BeatChoice): WayId;
begin
  return ((choice - 1) / 2) % NUM_WAYS;
end;

-- The L2 sends beats only for its outstanding reads. The register block
-- starts a second invalidate only after every bank has reported the first
-- done. A request stays at the head of the request queue until T0 takes it.
function Legal(beat: BeatChoice; pulse: boolean; arrival: ArrivalChoice): boolean;
begin
  if beat > 0 then
    if !reads[BeatSet(beat)][BeatWay(beat)].active then
      return false;
    end;
  end;
  if pulse & (invalidate_waiting | t1.kind = INVALIDATE) then
    return false;
  end;
  if arrival > 0 & head.valid then
    return false;
  end;
  return true;
end;

procedure Cycle(beat: BeatChoice; pulse: boolean; arrival: ArrivalChoice);
var
  fill_valid: boolean; fill_last: boolean; fill_error: boolean;
  fill_set: SetId; fill_way: WayId;
  invalidate_request: boolean;
  woken_available: boolean; woken_index: EntryId;
  free_available: boolean; free_index: EntryId;
  request_waits: boolean;
  grant: OpKind;
  request: boolean; index: EntryId; line: LineId; set: SetId;
  hit: boolean; merge: boolean; hit_way: WayId; merge_way: WayId;
  eligible: array[WayId] of boolean; can_allocate: boolean;
  victim: WayId; allocate: boolean;
  park_has_way: boolean; park_way: WayId; park_woken: boolean;
  parks_without_way: boolean;
  wake: EntryMask; joins: EntryMask;
  next: Op;
begin
  -- T0 INPUTS
  -- head_valid, in_fill_*, in_invalidate
  if arrival > 0 then
    head.valid := true;
    head.line := arrival - 1;
  end;
  fill_valid := beat > 0;
  fill_last := false;
  fill_error := false;
  fill_set := 0;
  fill_way := 0;
  if fill_valid then
    fill_set := BeatSet(beat);
    fill_way := BeatWay(beat);
    fill_last := reads[fill_set][fill_way].sent = 1;
    fill_error := (beat - 1) % 2 = 1;
  end;
  invalidate_request := pulse | invalidate_waiting;

  -- T0 ARBITRATION
  -- woken_select and free_select, lowest-numbered first
  woken_available := false;
  woken_index := 0;
  free_available := false;
  free_index := 0;
  for e: EntryId do
    if queue[e].woken & !woken_available then
      woken_available := true;
      woken_index := e;
    end;
    if !queue[e].valid & !free_available then
      free_available := true;
      free_index := e;
    end;
  end;

  -- request_waits: waiting_sets from no_way_sets and the T1 term
  request_waits := false;
  if head.valid then
    request_waits := NoWaySet(SetOf(head.line)) | ReplayWithoutWay(SetOf(head.line));
  end;

  -- grant_fill, grant_invalidate, grant_replay, grant_new
  if fill_valid then
    grant := BEAT;
  elsif invalidate_request then
    grant := INVALIDATE;
  elsif woken_available then
    grant := REPLAY;
  elsif head.valid & free_available & !request_waits then
    grant := NEW;
  else
    grant := NONE;
  end;

  -- T1 LOOKUP
  request := t1.kind = NEW | t1.kind = REPLAY;
  hit := false;
  merge := false;
  allocate := false;
  parks_without_way := false;
  index := 0;
  line := 0;
  set := 0;
  hit_way := 0;
  merge_way := 0;
  victim := 0;
  if request then
    index := t1.index;
    if t1.kind = NEW then
      line := t1.line;
    else
      line := queue[index].line;
    end;
    set := SetOf(line);

    -- hit_ways and merge_ways
    for w: WayId do
      if ways[set][w].live then
        if ways[set][w].line = line then
          if ways[set][w].busy then
            merge := true;
            merge_way := w;
          else
            hit := true;
            hit_way := w;
          end;
        end;
      end;
    end;

    -- eligible, victim
    for w: WayId do
      eligible[w] := !ways[set][w].busy & !Held(set, w);
    end;
    can_allocate := eligible[0] | eligible[1];
    if (lru[set] = 1 & eligible[1]) | !eligible[0] then
      victim := 1;
    else
      victim := 0;
    end;
    allocate := !hit & !merge & can_allocate;

    -- park_has_way, park_way, park_woken
    park_has_way := merge | can_allocate;
    if merge then
      park_way := merge_way;
    else
      park_way := victim;
    end;
    park_woken := false;
    if fill_valid & fill_last & fill_set = set then
      if merge then
        park_woken := merge_way = fill_way;
      else
        park_woken := !can_allocate | victim = fill_way;
      end;
    end;
    parks_without_way := !hit & !park_has_way;

    -- assertion no_way_passed
    if t1.kind = NEW & allocate & NoWaySet(set) then
      error "a new request allocates while its set has an entry with no way";
    end;
  end;

  -- WAKE-UP
  -- fill_match of a last beat at T0, and release_match of a replay in T1
  -- whose entry held a way
  for e: EntryId do
    wake[e] := false;
    if queue[e].parked then
      if fill_valid & fill_last & SetOf(queue[e].line) = fill_set
         & (!queue[e].has_way | queue[e].way = fill_way) then
        wake[e] := true;
      end;
      if t1.kind = REPLAY & t1.has_way & !queue[e].has_way
         & SetOf(queue[e].line) = SetOf(queue[t1.index].line) then
        wake[e] := true;
      end;
    end;
  end;

  -- A new request granted now joins every entry of its set that waits with
  -- no way, including the request that parks with no way in T1 now.
  for e: EntryId do
    joins[e] := false;
    if grant = NEW then
      if request & e = index then
        joins[e] := parks_without_way & set = SetOf(head.line);
      elsif Waiting(e) then
        joins[e] := SetOf(queue[e].line) = SetOf(head.line);
      end;
    end;
  end;

  -- PASSES
  -- A way allocated by a request that was granted while an entry of the set
  -- waited with no way is a pass of that entry.
  if allocate then
    for e: EntryId do
      if e != index & Waiting(e) & SetOf(queue[e].line) = set then
        if queue[e].passers[index] then
          if queue[e].passes = MAX_PASSES - 1 then
            error "an entry with no way is passed twice between invalidates";
          end;
          queue[e].passes := queue[e].passes + 1;
        end;
      end;
    end;
  end;

  -- T1 UPDATE
  switch t1.kind
  case NEW, REPLAY:
    if hit then
      -- retire, touch
      CheckHit(line, set, hit_way);
      lru[set] := Other(hit_way);
      ClearEntry(index);
    else
      -- allocate, touch
      if allocate then
        if reads[set][victim].active then
          error "a way is fetched again while its read is outstanding";
        end;
        ways[set][victim].live := true;
        ways[set][victim].busy := true;
        ways[set][victim].error_bit := false;
        ways[set][victim].line := line;
        undefine data[set][victim];
        lru[set] := Other(victim);
        reads[set][victim].active := true;
        reads[set][victim].line := line;
        reads[set][victim].sent := 0;
        reads[set][victim].stale := false;
      end;

      -- park, with assertion park_in_flight
      if !queue[index].valid | queue[index].parked then
        error "a request parks in an entry that is not its own";
      end;
      queue[index].parked := true;
      queue[index].woken := park_woken;
      queue[index].has_way := park_has_way;
      undefine queue[index].way;
      if park_has_way then
        queue[index].way := park_way;
      end;
      queue[index].line := line;
      if park_has_way then
        ClearPassers(queue[index]);
      end;
    end;

  case BEAT:
    -- fill_accept: a beat for a way that is not busy is dropped
    if !ways[t1.set][t1.way].busy then
      error "a fill beat with its read outstanding is dropped";
    end;
    if t1.last then
      data[t1.set][t1.way][1].line := t1.line;
      data[t1.set][t1.way][1].error_bit := t1.error_bit;
      data[t1.set][t1.way][1].stale := t1.stale;
    else
      data[t1.set][t1.way][0].line := t1.line;
      data[t1.set][t1.way][0].error_bit := t1.error_bit;
      data[t1.set][t1.way][0].stale := t1.stale;
    end;
    ways[t1.set][t1.way].error_bit := ways[t1.set][t1.way].error_bit | t1.error_bit;
    if t1.last then
      ways[t1.set][t1.way].busy := false;
      if !ways[t1.set][t1.way].live then
        ClearWay(t1.set, t1.way);
      end;
    end;

  case INVALIDATE:
    -- next_live clears every way, busy ways stay as DISCARDED
    for s: SetId do
      for w: WayId do
        if ways[s][w].busy then
          ways[s][w].live := false;
          for h: HalfId do
            if !isundefined(data[s][w][h].line) then
              data[s][w][h].stale := true;
            end;
          end;
          if reads[s][w].active then
            reads[s][w].stale := true;
          end;
        else
          ClearWay(s, w);
        end;
      end;
    end;
    for e: EntryId do
      if queue[e].valid then
        queue[e].passes := 0;
      end;
    end;
  else
  endswitch;

  -- REPLAY QUEUE
  -- The park above is the write. A woken entry granted T0 stops being parked,
  -- and any other parked entry takes its wake.
  for e: EntryId do
    if grant = REPLAY & e = woken_index then
      queue[e].parked := false;
      queue[e].woken := false;
    elsif wake[e] & queue[e].parked then
      queue[e].woken := true;
    end;
  end;

  -- reserve, and the passers of entries that wait in the new request's set
  if grant = NEW then
    undefine queue[free_index];
    queue[free_index].valid := true;
    queue[free_index].parked := false;
    queue[free_index].woken := false;
    ClearPassers(queue[free_index]);
    for e: EntryId do
      if joins[e] then
        queue[e].passers[free_index] := true;
      end;
    end;
  end;

  -- T0 TO T1
  -- t1_request, t1_first, t1_release, t1_no_way, t1_fill, t1_invalidate
  undefine next;
  next.kind := grant;
  switch grant
  case BEAT:
    next.set := fill_set;
    next.way := fill_way;
    next.last := fill_last;
    next.error_bit := fill_error;
    next.line := reads[fill_set][fill_way].line;
    next.stale := reads[fill_set][fill_way].stale;
  case REPLAY:
    next.index := woken_index;
    next.has_way := queue[woken_index].has_way;
  case NEW:
    next.index := free_index;
    next.line := head.line;
    undefine head;
    head.valid := false;
  else
  endswitch;

  -- invalidate_waiting
  invalidate_waiting := invalidate_request & grant != INVALIDATE;

  -- read bookkeeping at the L2
  if fill_valid then
    if fill_last then
      undefine reads[fill_set][fill_way];
      reads[fill_set][fill_way].active := false;
    else
      reads[fill_set][fill_way].sent := 1;
    end;
  end;

  t1 := next;
  Canonicalize();
end;

-- RULES

ruleset beat: BeatChoice; pulse: boolean; arrival: ArrivalChoice do
  rule "cycle"
    Legal(beat, pulse, arrival)
  ==>
  begin
    Cycle(beat, pulse, arrival);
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
    undefine queue[e];
    queue[e].valid := false;
    queue[e].parked := false;
    queue[e].woken := false;
    ClearPassers(queue[e]);
  end;
  undefine t1;
  t1.kind := NONE;
  invalidate_waiting := false;
  undefine head;
  head.valid := false;
endstartstate;

-- PROPERTIES

invariant "one way per line"
  forall s: SetId do forall w: WayId do forall v: WayId do
    (w != v & ways[s][w].live & ways[s][v].live) -> ways[s][w].line != ways[s][v].line
  endforall endforall endforall;

invariant "read outstanding exactly while the way is busy"
  forall s: SetId do forall w: WayId do
    (reads[s][w].active -> (ways[s][w].busy & ways[s][w].line = reads[s][w].line))
    & (ways[s][w].busy -> (reads[s][w].active
                           | (t1.kind = BEAT & t1.last & t1.set = s & t1.way = w)))
  endforall endforall;

invariant "busy way has a request parked on it"
  forall s: SetId do forall w: WayId do
    ways[s][w].busy -> Held(s, w)
  endforall endforall;

invariant "parked entry waits on a way fetching its line"
  forall e: EntryId do
    (queue[e].parked & queue[e].has_way & !queue[e].woken) ->
      (ways[SetOf(queue[e].line)][queue[e].way].busy
       & ways[SetOf(queue[e].line)][queue[e].way].line = queue[e].line)
  endforall;

invariant "held way is not evicted before its replay"
  forall e: EntryId do
    (queue[e].parked & queue[e].has_way
     & (ways[SetOf(queue[e].line)][queue[e].way].live
        | ways[SetOf(queue[e].line)][queue[e].way].busy)) ->
      ways[SetOf(queue[e].line)][queue[e].way].line = queue[e].line
  endforall;

invariant "entry without a way has a wake coming"
  forall e: EntryId do
    (queue[e].parked & !queue[e].has_way & !queue[e].woken) ->
      ((exists w: WayId do
          ways[SetOf(queue[e].line)][w].busy | Held(SetOf(queue[e].line), w)
        endexists)
       | (t1.kind = REPLAY & t1.has_way
          & SetOf(queue[t1.index].line) = SetOf(queue[e].line)))
  endforall;

invariant "one new request at most joins a set while an entry waits with no way"
  forall e: EntryId do
    PasserCount(e) <= 1
  endforall;

liveness "every request completes"
  t1.kind = NONE & !head.valid & forall e: EntryId do !queue[e].valid endforall;
