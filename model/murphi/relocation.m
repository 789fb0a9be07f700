-- SIZES
const
  SEGS: 3;
  WORDS: 2;            -- store words a segment
  KEYS: 2;
  WAYS: 2;
  QUEUE_DEPTH: 2;      -- shard request queue
  FIX_DEPTH: 2;        -- shard fix-up queue
  CHAN_DEPTH: 2;       -- result channel

type
  seg_t: 0..SEGS-1;
  ptr_t: 0..SEGS*WORDS-1;
  offset_t: 0..WORDS-1;
  scan_t: 0..WORDS;
  key_t: scalarset(KEYS);
  size_t: 1..2;
  live_t: 0..WORDS;
  way_t: scalarset(WAYS);
  count_t: 0..SEGS;
  flight_t: 0..QUEUE_DEPTH+CHAN_DEPTH;
  low_water_t: 2..SEGS-1;
  drop_mark_t: 1..SEGS-1;

  -- STORE
  word_kind_t: enum { ONE_WORD, TWO_WORD, CONTINUATION, PAD };
  word_t: record
    kind: word_kind_t;
    key: key_t;
    stale: boolean;    -- a later SET result of this key has been received
  end;

  seg_state_t: enum { SEG_FREE, SEG_OPEN, SEG_CLOSED, SEG_FULL, SEG_CLEANING };

  -- BUCKET (one bucket, the tag stands for the key)
  slot_t: record
    valid: boolean;
    key: key_t;
    ptr: ptr_t;
    size: size_t;
  end;

  -- MESSAGES
  op_t: enum { OP_GET, OP_SET };
  request_t: record
    op: op_t;
    key: key_t;
    ptr: ptr_t;
    size: size_t;
  end;

  fix_kind_t: enum { FIX_CHECK, FIX_MOVE, FIX_DROP, FIX_BARRIER };
  fixup_t: record
    kind: fix_kind_t;
    key: key_t;
    old_ptr: ptr_t;
    new_ptr: ptr_t;
    size: size_t;
  end;

  result_kind_t: enum { GET_FOUND, GET_NONE, SET_DONE, CHECK_LIVE, CHECK_DEAD,
                        MOVE_DONE, MOVE_FAIL, DROP_DONE, DROP_NONE, BARRIER_DONE };
  result_t: record
    kind: result_kind_t;
    key: key_t;
    ptr: ptr_t;          -- GET slot pointer, SET new pointer, fix-up old pointer
    new_ptr: ptr_t;
    size: size_t;
    freed: boolean;
    freed_ptr: ptr_t;
    freed_size: size_t;
  end;

  -- COMPACTOR
  phase_t: enum { IDLE, CLEANING, BARRIER_WAIT };
  record_state_t: enum { REC_CHECKING, REC_LIVE, REC_SENT, REC_DONE };
  victim_record_t: record
    used: boolean;
    state: record_state_t;
    key: key_t;
    size: size_t;
  end;

var
  store: array [ptr_t] of word_t;
  seg_state: array [seg_t] of seg_state_t;
  live: array [seg_t] of live_t;
  in_flight: array [seg_t] of flight_t;
  head_valid: boolean;
  head: seg_t;
  head_offset: offset_t;

  bucket: array [way_t] of slot_t;

  requests: array [0..QUEUE_DEPTH-1] of request_t;
  request_count: 0..QUEUE_DEPTH;
  fixups: array [0..FIX_DEPTH-1] of fixup_t;
  fixup_count: 0..FIX_DEPTH;
  channel: array [0..CHAN_DEPTH-1] of result_t;
  channel_count: 0..CHAN_DEPTH;

  phase: phase_t;
  victim: seg_t;
  scan: scan_t;
  records: array [offset_t] of victim_record_t;

  low_water: low_water_t;
  drop_mark: drop_mark_t;

-- SEGMENTS
function segment_of(p: ptr_t): seg_t;
begin
  return p / WORDS;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: seg_t do
    if seg_state[s] = SEG_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function effective_drop_mark(): drop_mark_t;
begin
  if drop_mark < low_water then
    return drop_mark;
  endif;
  return low_water;
end;

-- ALLOCATOR
function fits(size: size_t): boolean;
begin
  if head_valid then
    return head_offset + size <= WORDS;
  endif;
  return false;
end;

-- Copies may open the reserve segment, SETs may not.
function can_allocate(size: size_t; copy: boolean): boolean;
begin
  if fits(size) then
    return true;
  endif;
  if copy then
    return free_count() >= 1;
  endif;
  return free_count() >= 2;
end;

procedure close_head();
begin
  if in_flight[head] = 0 then
    seg_state[head] := SEG_FULL;
  else
    seg_state[head] := SEG_CLOSED;
  endif;
  head_valid := false;
  undefine head;
  undefine head_offset;
end;

procedure open_head();
var found: boolean;
begin
  found := false;
  for s: seg_t do
    if !found then
      if seg_state[s] = SEG_FREE then
        head := s;
        found := true;
      endif;
    endif;
  endfor;
  assert found "head opened with no free segment";
  seg_state[head] := SEG_OPEN;
  head_valid := true;
  head_offset := 0;
end;

procedure allocate(size: size_t; is_set: boolean; var pointer: ptr_t);
var pad: ptr_t;
begin
  if head_valid then
    if head_offset + size > WORDS then
      pad := head * WORDS + head_offset;
      undefine store[pad];
      store[pad].kind := PAD;
      close_head();
    endif;
  endif;
  if !head_valid then
    open_head();
  endif;
  pointer := head * WORDS + head_offset;
  live[head] := live[head] + size;
  if is_set then
    in_flight[head] := in_flight[head] + 1;
  endif;
  if head_offset + size = WORDS then
    close_head();
  else
    head_offset := head_offset + size;
  endif;
end;

-- A freed record keeps its size for the scan and loses its key, which
-- no slot or GET may use again. This keeps dead data out of the state.
procedure free_record(p: ptr_t; size: size_t);
var s: seg_t;
begin
  s := segment_of(p);
  assert seg_state[s] != SEG_FREE "record freed in a free segment";
  assert live[s] >= size "live bytes below zero";
  live[s] := live[s] - size;
  undefine store[p].key;
  undefine store[p].stale;
  if size = 2 then
    undefine store[p + 1].key;
    undefine store[p + 1].stale;
  endif;
end;

-- STORE
procedure write_record(p: ptr_t; key: key_t; size: size_t; stale: boolean);
begin
  assert seg_state[segment_of(p)] != SEG_FREE "record written into a free segment";
  if size = 1 then
    store[p].kind := ONE_WORD;
  else
    store[p].kind := TWO_WORD;
    store[p + 1].kind := CONTINUATION;
    store[p + 1].key := key;
    store[p + 1].stale := stale;
  endif;
  store[p].key := key;
  store[p].stale := stale;
end;

-- Marked when the SET result is received, which is in lookup order for
-- one shard, so a GET looked up ahead of the SET still sees its record
-- as current.
procedure mark_stale(k: key_t);
begin
  for p: ptr_t do
    if !isundefined(store[p].kind) then
      if !isundefined(store[p].key) then
        if store[p].key = k then
          store[p].stale := true;
        endif;
      endif;
    endif;
  endfor;
end;

-- QUEUES
procedure push_result(r: result_t);
begin
  assert channel_count < CHAN_DEPTH "result channel overflow";
  channel[channel_count] := r;
  channel_count := channel_count + 1;
end;

procedure pop_result();
begin
  for i: 0..CHAN_DEPTH-1 do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    endif;
  endfor;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

procedure pop_request();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure push_fixup(f: fixup_t);
begin
  assert fixup_count < FIX_DEPTH "fix-up queue overflow";
  fixups[fixup_count] := f;
  fixup_count := fixup_count + 1;
end;

procedure pop_fixup();
begin
  for i: 0..FIX_DEPTH-1 do
    if i + 1 < fixup_count then
      fixups[i] := fixups[i + 1];
    endif;
  endfor;
  fixup_count := fixup_count - 1;
  undefine fixups[fixup_count];
end;

-- BUCKET
function slot_holds(k: key_t; p: ptr_t): boolean;
begin
  if isundefined(k) then
    return false;
  endif;
  for w: way_t do
    if bucket[w].valid then
      if bucket[w].key = k & bucket[w].ptr = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function has_slot(k: key_t): boolean;
begin
  for w: way_t do
    if bucket[w].valid then
      if bucket[w].key = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- LIVE BYTES EXPECTED FROM THE STATE
function expected_live(s: seg_t): live_t;
var n: 0..4*SEGS*WORDS;
begin
  n := 0;
  for w: way_t do
    if bucket[w].valid then
      if segment_of(bucket[w].ptr) = s then
        n := n + bucket[w].size;
      endif;
    endif;
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    if i < request_count then
      if requests[i].op = OP_SET then
        if segment_of(requests[i].ptr) = s then
          n := n + requests[i].size;
        endif;
      endif;
    endif;
  endfor;
  for i: 0..CHAN_DEPTH-1 do
    if i < channel_count then
      if channel[i].freed then
        if segment_of(channel[i].freed_ptr) = s then
          n := n + channel[i].freed_size;
        endif;
      endif;
    endif;
  endfor;
  for i: 0..FIX_DEPTH-1 do
    if i < fixup_count then
      if fixups[i].kind = FIX_MOVE then
        if segment_of(fixups[i].new_ptr) = s then
          n := n + fixups[i].size;
        endif;
      endif;
    endif;
  endfor;
  assert n <= WORDS "more live words than a segment holds";
  return n;
end;

-- COMPACTOR FUNCTIONS
function victim_offset(p: ptr_t): offset_t;
begin
  assert segment_of(p) = victim "fix-up result outside the victim";
  return p - victim * WORDS;
end;

function first_live(o: offset_t): boolean;
begin
  if !records[o].used then
    return false;
  endif;
  if records[o].state != REC_LIVE then
    return false;
  endif;
  for earlier: offset_t do
    if earlier < o then
      if records[earlier].used then
        if records[earlier].state = REC_LIVE then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function records_sent(): boolean;
begin
  for o: offset_t do
    if records[o].used then
      if records[o].state = REC_CHECKING | records[o].state = REC_LIVE then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure finish_record(p: ptr_t);
var o: offset_t;
begin
  o := victim_offset(p);
  assert records[o].used "result for a record that was never scanned";
  assert records[o].state = REC_SENT "MOVE or DROP result not expected";
  records[o].state := REC_DONE;
end;

function scan_kind(): word_kind_t;
var p: ptr_t;
begin
  p := victim * WORDS + scan;
  assert !isundefined(store[p].kind) "unwritten word in a full segment";
  assert store[p].kind != CONTINUATION "continuation word read as a header";
  return store[p].kind;
end;

procedure send_scanned(kind: fix_kind_t);
var p: ptr_t;
var f: fixup_t;
begin
  p := victim * WORDS + scan;
  undefine f;
  f.kind := kind;
  if !isundefined(store[p].key) then
    f.key := store[p].key;
  endif;
  f.old_ptr := p;
  if store[p].kind = ONE_WORD then
    f.size := 1;
  else
    f.size := 2;
  endif;
  push_fixup(f);
  records[scan].used := true;
  if kind = FIX_CHECK then
    records[scan].state := REC_CHECKING;
  else
    records[scan].state := REC_SENT;
  endif;
  if !isundefined(f.key) then
    records[scan].key := f.key;
  endif;
  records[scan].size := f.size;
  scan := scan + f.size;
end;

procedure release_victim();
begin
  assert live[victim] = 0 "victim freed with live bytes";
  for way: way_t do
    if bucket[way].valid then
      assert segment_of(bucket[way].ptr) != victim "victim freed while a slot points into it";
    endif;
  endfor;
  for i: 0..CHAN_DEPTH-1 do
    if i < channel_count then
      if channel[i].kind = GET_FOUND then
        assert segment_of(channel[i].ptr) != victim "victim freed ahead of a GET that read a pointer into it";
      endif;
    endif;
  endfor;
  seg_state[victim] := SEG_FREE;
  for p: ptr_t do
    if segment_of(p) = victim then
      undefine store[p];
    endif;
  endfor;
  phase := IDLE;
  undefine victim;
  scan := 0;
  for i: offset_t do
    undefine records[i];
    records[i].used := false;
  endfor;
end;

-- START
startstate
begin
  undefine store;
  for s: seg_t do
    seg_state[s] := SEG_FREE;
    live[s] := 0;
    in_flight[s] := 0;
  endfor;
  head_valid := false;
  undefine head;
  undefine head_offset;

  for w: way_t do
    undefine bucket[w];
    bucket[w].valid := false;
  endfor;

  undefine requests;
  request_count := 0;
  undefine fixups;
  fixup_count := 0;
  undefine channel;
  channel_count := 0;

  phase := IDLE;
  undefine victim;
  scan := 0;
  for o: offset_t do
    undefine records[o];
    records[o].used := false;
  endfor;

  low_water := SEGS - 1;
  drop_mark := 2;
end;

-- RING
ruleset lw: low_water_t; dm: drop_mark_t do
  rule "ring writes thresholds"
    lw != low_water | dm != drop_mark
  ==>
  begin
    low_water := lw;
    drop_mark := dm;
  end;
endruleset;

-- DISPATCH
ruleset k: key_t do
  rule "GET dispatched"
    request_count < QUEUE_DEPTH
  ==>
  begin
    requests[request_count].op := OP_GET;
    requests[request_count].key := k;
    request_count := request_count + 1;
  end;
endruleset;

ruleset k: key_t; size: size_t do
  rule "SET dispatched"
    request_count < QUEUE_DEPTH & can_allocate(size, false)
  ==>
  var p: ptr_t;
  begin
    allocate(size, true, p);
    requests[request_count].op := OP_SET;
    requests[request_count].key := k;
    requests[request_count].ptr := p;
    requests[request_count].size := size;
    request_count := request_count + 1;
  end;
endruleset;

-- SHARD BUCKET STAGE
rule "shard looks up a GET"
  request_count > 0 & channel_count < CHAN_DEPTH
  & requests[0].op = OP_GET
==>
var r: result_t;
begin
  undefine r;
  r.freed := false;
  r.kind := GET_NONE;
  r.key := requests[0].key;
  for w: way_t do
    if bucket[w].valid then
      if bucket[w].key = requests[0].key then
        r.kind := GET_FOUND;
        r.ptr := bucket[w].ptr;
      endif;
    endif;
  endfor;
  pop_request();
  push_result(r);
end;

-- A SET with no slot of its own takes an empty way or evicts any other
-- key, which stands for the other keys that would fill a real bucket.
ruleset w: way_t do
  rule "shard writes a SET"
    request_count > 0 & channel_count < CHAN_DEPTH
    & requests[0].op = OP_SET
    & (has_slot(requests[0].key) -> (bucket[w].valid & bucket[w].key = requests[0].key))
  ==>
  var r: result_t;
  begin
    undefine r;
    r.kind := SET_DONE;
    r.key := requests[0].key;
    r.ptr := requests[0].ptr;
    r.size := requests[0].size;
    r.freed := bucket[w].valid;
    if bucket[w].valid then
      r.freed_ptr := bucket[w].ptr;
      r.freed_size := bucket[w].size;
    endif;
    bucket[w].valid := true;
    bucket[w].key := requests[0].key;
    bucket[w].ptr := requests[0].ptr;
    bucket[w].size := requests[0].size;
    pop_request();
    push_result(r);
  end;
endruleset;

rule "shard takes a fix-up"
  fixup_count > 0 & channel_count < CHAN_DEPTH
==>
var r: result_t;
var f: fixup_t;
begin
  f := fixups[0];
  undefine r;
  r.freed := false;
  if f.kind != FIX_BARRIER then
    if !isundefined(f.key) then
      r.key := f.key;
    endif;
    r.ptr := f.old_ptr;
    r.size := f.size;
  endif;
  switch f.kind
  case FIX_CHECK:
    if slot_holds(f.key, f.old_ptr) then
      r.kind := CHECK_LIVE;
    else
      r.kind := CHECK_DEAD;
    endif;
  case FIX_MOVE:
    r.new_ptr := f.new_ptr;
    r.freed := true;
    r.freed_size := f.size;
    if slot_holds(f.key, f.old_ptr) then
      r.kind := MOVE_DONE;
      r.freed_ptr := f.old_ptr;
      for w: way_t do
        if bucket[w].valid then
          if bucket[w].key = f.key & bucket[w].ptr = f.old_ptr then
            bucket[w].ptr := f.new_ptr;
          endif;
        endif;
      endfor;
    else
      r.kind := MOVE_FAIL;
      r.freed_ptr := f.new_ptr;
    endif;
  case FIX_DROP:
    if slot_holds(f.key, f.old_ptr) then
      r.kind := DROP_DONE;
      r.freed := true;
      r.freed_ptr := f.old_ptr;
      r.freed_size := f.size;
      for w: way_t do
        if bucket[w].valid then
          if bucket[w].key = f.key & bucket[w].ptr = f.old_ptr then
            undefine bucket[w];
            bucket[w].valid := false;
          endif;
        endif;
      endfor;
    else
      r.kind := DROP_NONE;
    endif;
  case FIX_BARRIER:
    r.kind := BARRIER_DONE;
  endswitch;
  pop_fixup();
  push_result(r);
end;

-- CHANNEL RECEIVE
-- The store read of a GET is issued here and is served before any store
-- write requested later, so it is taken as done in this step.
rule "top receives a result"
  channel_count > 0
==>
var r: result_t;
var w: word_t;
var hit: boolean;
var o: offset_t;
begin
  r := channel[0];
  pop_result();

  if r.freed then
    free_record(r.freed_ptr, r.freed_size);
  endif;

  switch r.kind
  case GET_FOUND:
    w := store[r.ptr];
    assert !isundefined(w.kind) "GET read a word of a free segment";
    assert !isundefined(w.key) "GET read a freed record";
    hit := false;
    if w.kind = ONE_WORD | w.kind = TWO_WORD then
      hit := w.key = r.key;
    endif;
    assert hit "GET missed a key that its slot holds";
    assert !w.stale "GET hit returned an old value";

  case GET_NONE:

  case SET_DONE:
    mark_stale(r.key);
    write_record(r.ptr, r.key, r.size, false);
    assert in_flight[segment_of(r.ptr)] > 0 "SET write with no allocation in flight";
    in_flight[segment_of(r.ptr)] := in_flight[segment_of(r.ptr)] - 1;
    if seg_state[segment_of(r.ptr)] = SEG_CLOSED & in_flight[segment_of(r.ptr)] = 0 then
      seg_state[segment_of(r.ptr)] := SEG_FULL;
    endif;

  case CHECK_LIVE, CHECK_DEAD:
    assert phase = CLEANING "CHECK result outside a cleaning";
    o := victim_offset(r.ptr);
    assert records[o].used "CHECK result for a record that was never scanned";
    assert records[o].state = REC_CHECKING "CHECK result not expected";
    if r.kind = CHECK_LIVE then
      records[o].state := REC_LIVE;
    else
      records[o].state := REC_DONE;
    endif;

  case MOVE_DONE, MOVE_FAIL, DROP_DONE, DROP_NONE:
    assert phase = CLEANING | phase = BARRIER_WAIT "fix-up result outside a cleaning";
    finish_record(r.ptr);

  case BARRIER_DONE:
    assert phase = BARRIER_WAIT "BARRIER result not expected";
    for i: offset_t do
      if records[i].used then
        assert records[i].state = REC_DONE "BARRIER result ahead of a record's result";
      endif;
    endfor;
    release_victim();
  endswitch;
end;

-- COMPACTOR
function emptiest_full(): seg_t;
var best: seg_t;
var found: boolean;
begin
  found := false;
  for s: seg_t do
    if seg_state[s] = SEG_FULL then
      if !found then
        best := s;
        found := true;
      elsif live[s] < live[best] then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

-- A victim whose copies may fill a whole segment, a pad included, is taken
-- only while its records would be dropped or a SET cannot get space.
function cleaning_gains(s: seg_t): boolean;
begin
  return live[s] + 2 <= WORDS
         | free_count() < effective_drop_mark()
         | !can_allocate(1, false) | !can_allocate(2, false);
end;

rule "cleaning starts"
  phase = IDLE & free_count() <= low_water
  & (exists s: seg_t do seg_state[s] = SEG_FULL endexists)
  & cleaning_gains(emptiest_full())
==>
begin
  victim := emptiest_full();
  seg_state[victim] := SEG_CLEANING;
  phase := CLEANING;
  scan := 0;
end;

rule "compactor steps over a pad"
  phase = CLEANING & scan < WORDS & scan_kind() = PAD
==>
begin
  scan := scan + 1;
end;

rule "compactor sends CHECK"
  phase = CLEANING & scan < WORDS & fixup_count < FIX_DEPTH & scan_kind() != PAD
==>
begin
  send_scanned(FIX_CHECK);
end;

-- An uncorrectable header: the size comes from the next word and the
-- slot from the key lanes, and the record is dropped without a CHECK.
rule "compactor drops a record with an uncorrectable header"
  phase = CLEANING & scan < WORDS & fixup_count < FIX_DEPTH & scan_kind() != PAD
==>
begin
  send_scanned(FIX_DROP);
end;

ruleset o: offset_t do
  rule "compactor copies a live record and sends MOVE"
    phase = CLEANING & first_live(o) & fixup_count < FIX_DEPTH
    & free_count() >= effective_drop_mark()
  ==>
  var p: ptr_t;
  var old: ptr_t;
  var f: fixup_t;
  begin
    old := victim * WORDS + o;
    assert can_allocate(records[o].size, true) "compactor has no space for a copy";
    allocate(records[o].size, false, p);
    if isundefined(store[old].stale) then
      write_record(p, records[o].key, records[o].size, true);
    else
      write_record(p, records[o].key, records[o].size, store[old].stale);
    endif;
    f.kind := FIX_MOVE;
    f.key := records[o].key;
    f.old_ptr := old;
    f.new_ptr := p;
    f.size := records[o].size;
    push_fixup(f);
    records[o].state := REC_SENT;
  end;

  rule "compactor sends DROP"
    phase = CLEANING & first_live(o)
    & free_count() < effective_drop_mark() & fixup_count < FIX_DEPTH
  ==>
  var f: fixup_t;
  begin
    undefine f;
    f.kind := FIX_DROP;
    f.key := records[o].key;
    f.old_ptr := victim * WORDS + o;
    f.size := records[o].size;
    push_fixup(f);
    records[o].state := REC_SENT;
  end;
endruleset;

rule "compactor sends BARRIER"
  phase = CLEANING & scan = WORDS & records_sent() & fixup_count < FIX_DEPTH
==>
var f: fixup_t;
begin
  undefine f;
  f.kind := FIX_BARRIER;
  push_fixup(f);
  phase := BARRIER_WAIT;
end;

-- PROPERTIES
invariant "live bytes match the live records"
  forall s: seg_t do live[s] = expected_live(s) endforall;

invariant "free segments are empty"
  forall s: seg_t do
    seg_state[s] = SEG_FREE -> (live[s] = 0 & in_flight[s] = 0)
  endforall;

invariant "slots point into allocated segments"
  forall w: way_t do
    bucket[w].valid -> seg_state[segment_of(bucket[w].ptr)] != SEG_FREE
  endforall;

invariant "slots hold live records of their key"
  forall w: way_t do
    bucket[w].valid ->
      (exists i: 0..CHAN_DEPTH-1 do
         i < channel_count & channel[i].kind = SET_DONE & channel[i].ptr = bucket[w].ptr
       endexists
       | (!isundefined(store[bucket[w].ptr].key)
          & (store[bucket[w].ptr].kind = ONE_WORD | store[bucket[w].ptr].kind = TWO_WORD)
          & store[bucket[w].ptr].key = bucket[w].key))
  endforall;

invariant "reserve held outside a cleaning"
  phase = IDLE -> free_count() >= 1;

invariant "one segment cleaned at a time"
  forall s: seg_t do
    seg_state[s] = SEG_CLEANING -> (phase != IDLE & victim = s)
  endforall;

liveness "a cleaning can finish"
  phase = IDLE;
