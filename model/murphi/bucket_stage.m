-- SIZES
const
  BUCKETS: 4;
  WAYS: 2;
  TAGS: 2;       -- 3 lets bucket 0 overflow, but then the run exceeds ten minutes
  POINTERS: 2;
  FIX_TAGS: 1;   -- tags that fix-ups name, all in bucket 0
  ALL_FIXUPS: false;  -- CHECK and DROP as well, which takes about seven minutes
  MISS_BUCKET: BUCKETS - 1;

type
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  tag_t: 0..TAGS-1;
  pointer_t: scalarset(POINTERS);
  clock_t: 0..3;
  entry_t: 0..1;
  count_t: 0..2;
  skips_t: 0..3;
  kind_t: enum { GET, SET, CHECK, MOVE, DROP, BARRIER };
  source_t: enum { MACRO, FORWARD };

  slot_t: record
    full: boolean;
    tag: tag_t;
    pointer: pointer_t;
    clock: clock_t;
  end;

  row_t: array [way_t] of slot_t;

  op_t: record
    valid: boolean;
    kind: kind_t;
    bucket: bucket_t;
    tag: tag_t;
    pointer: pointer_t;      -- SET: new pointer, fix-ups: old pointer
    new_pointer: pointer_t;  -- MOVE only
  end;

  stage_t: record
    op: op_t;
    source: source_t;
  end;

  buffer_entry_t: record
    valid: boolean;
    bucket: bucket_t;
    row: row_t;
  end;

-- STATE
var
  macro: array [bucket_t] of row_t;
  buffer: array [entry_t] of buffer_entry_t;
  oldest: entry_t;
  stage: stage_t;                      -- tag compare, cycle 5
  forward: row_t;                      -- bypass register read by stage
  request: op_t;                       -- request queue head
  fixup: op_t;                         -- fix-up queue head
  skips: skips_t;                      -- requests issued past a waiting fix-up
  expected: array [bucket_t] of row_t; -- every write-back applied in issue order

-- ROW FUNCTIONS
procedure clear_slot(var s: slot_t);
begin
  s.full := false;
  s.tag := 0;
  undefine s.pointer;
  s.clock := 0;
end;

procedure clear_op(var o: op_t);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.bucket;
  undefine o.tag;
  undefine o.pointer;
  undefine o.new_pointer;
end;

procedure clear_entry(var e: buffer_entry_t);
begin
  e.valid := false;
  undefine e.bucket;
  undefine e.row;
end;

function may_write(k: kind_t): boolean;
begin
  return k = GET | k = SET | k = MOVE | k = DROP;
end;

procedure execute(o: op_t; input: row_t; var output: row_t; var wrote: boolean);
var
  hit: boolean;
  hit_way: way_t;
  empty: boolean;
  empty_way: way_t;
  lowest: clock_t;
  victim: way_t;
  found: boolean;
begin
  output := input;
  wrote := false;

  -- tag compare
  hit := false;
  hit_way := 0;
  for w: way_t do
    if !hit & input[w].full & input[w].tag = o.tag then
      hit := true;
      hit_way := w;
    endif;
  endfor;

  switch o.kind
  case GET:
    if hit & input[hit_way].clock != 3 then
      output[hit_way].clock := 3;
      wrote := true;
    endif;

  case SET:
    wrote := true;
    if hit then
      output[hit_way].pointer := o.pointer;
      output[hit_way].clock := 1;
    else
      empty := false;
      empty_way := 0;
      for w: way_t do
        if !empty & !input[w].full then
          empty := true;
          empty_way := w;
        endif;
      endfor;

      if empty then
        output[empty_way].full := true;
        output[empty_way].tag := o.tag;
        output[empty_way].pointer := o.pointer;
        output[empty_way].clock := 1;
      else
        -- victim and aging
        lowest := 3;
        for w: way_t do
          if input[w].clock < lowest then
            lowest := input[w].clock;
          endif;
        endfor;
        found := false;
        victim := 0;
        for w: way_t do
          if !found & input[w].clock = lowest then
            found := true;
            victim := w;
          endif;
        endfor;
        for w: way_t do
          if w != victim & input[w].clock > 0 then
            output[w].clock := input[w].clock - 1;
          endif;
        endfor;
        output[victim].tag := o.tag;
        output[victim].pointer := o.pointer;
        output[victim].clock := 1;
      endif;
    endif;

  case CHECK:

  case MOVE:
    if hit & input[hit_way].pointer = o.pointer then
      output[hit_way].pointer := o.new_pointer;
      wrote := true;
    endif;

  case DROP:
    if hit & input[hit_way].pointer = o.pointer then
      clear_slot(output[hit_way]);
      wrote := true;
    endif;

  case BARRIER:
  endswitch;
end;

-- ISSUE FUNCTIONS
function stage_match(o: op_t): boolean;
begin
  return stage.op.valid & stage.op.kind != BARRIER & o.kind != BARRIER & stage.op.bucket = o.bucket;
end;

function entry_match(o: op_t; k: entry_t): boolean;
begin
  return buffer[k].valid & o.kind != BARRIER & buffer[k].bucket = o.bucket;
end;

function needs_read(o: op_t): boolean;
begin
  return o.kind != BARRIER & !stage_match(o) & !entry_match(o, 0) & !entry_match(o, 1);
end;

function buffer_count(): count_t;
var n: count_t;
begin
  n := 0;
  for k: entry_t do
    if buffer[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A write-back that finds its bucket in the buffer merges, so only one
-- without a buffer entry can take a new one.
function may_allocate(): boolean;
begin
  if !stage.op.valid then
    return false;
  endif;
  if !may_write(stage.op.kind) then
    return false;
  endif;
  for k: entry_t do
    if buffer[k].valid & buffer[k].bucket = stage.op.bucket then
      return false;
    endif;
  endfor;
  return true;
end;

function buffer_full(): boolean;
begin
  return may_allocate() & buffer_count() = 2;
end;

function can_issue(o: op_t; credit: boolean): boolean;
begin
  return o.valid & credit & (!needs_read(o) | !buffer_full());
end;

function holds_latest(b: bucket_t): boolean;
begin
  for k: entry_t do
    if buffer[k].valid & buffer[k].bucket = b then
      return buffer[k].row = expected[b];
    endif;
  endfor;
  return macro[b] = expected[b];
end;

-- START
startstate
begin
  for b: bucket_t do
    for w: way_t do
      clear_slot(macro[b][w]);
    endfor;
  endfor;
  expected := macro;
  for k: entry_t do
    clear_entry(buffer[k]);
  endfor;
  oldest := 0;
  clear_op(stage.op);
  undefine stage.source;
  undefine forward;
  clear_op(request);
  clear_op(fixup);
  skips := 0;
end;

-- ARRIVALS
ruleset b: bucket_t; t: tag_t do
  -- Bucket 0 takes every request. Buckets 1 and 2 take SETs of tag 0 only,
  -- and the last bucket takes GETs of tag 0 that always miss.
  rule "request GET"
    !request.valid & (b = 0 | b = MISS_BUCKET & t = 0)
  ==>
  begin
    request.valid := true;
    request.kind := GET;
    request.bucket := b;
    request.tag := t;
  end;

  ruleset p: pointer_t do
    rule "request SET"
      !request.valid & b != MISS_BUCKET & (b = 0 | t = 0)
    ==>
    begin
      request.valid := true;
      request.kind := SET;
      request.bucket := b;
      request.tag := t;
      request.pointer := p;
    end;

    rule "fix-up CHECK"
      ALL_FIXUPS & !fixup.valid & b = 0 & t < FIX_TAGS
    ==>
    begin
      fixup.valid := true;
      fixup.kind := CHECK;
      fixup.bucket := b;
      fixup.tag := t;
      fixup.pointer := p;
    end;

    ruleset q: pointer_t do
      rule "fix-up MOVE"
        !fixup.valid & b = 0 & t < FIX_TAGS & q != p
      ==>
      begin
        fixup.valid := true;
        fixup.kind := MOVE;
        fixup.bucket := b;
        fixup.tag := t;
        fixup.pointer := p;
        fixup.new_pointer := q;
      end;
    end;

    rule "fix-up DROP"
      ALL_FIXUPS & !fixup.valid & b = 0 & t < FIX_TAGS
    ==>
    begin
      fixup.valid := true;
      fixup.kind := DROP;
      fixup.bucket := b;
      fixup.tag := t;
      fixup.pointer := p;
    end;
  end;
end;

rule "fix-up BARRIER"
  !fixup.valid
==>
begin
  fixup.valid := true;
  fixup.kind := BARRIER;
end;

-- CLOCK EDGE
ruleset credit: boolean do
  rule "cycle"
    true
  ==>
  var
    input: row_t;
    output: row_t;
    wrote: boolean;
    fix_turn: boolean;
    issue_request: boolean;
    issue_fixup: boolean;
    issued: op_t;
    read: boolean;
    drain: boolean;
    drain_entry: entry_t;
    next_forward: row_t;
    next_source: source_t;
    placed: boolean;
  begin
    -- stage 5 on the row its issue chose
    wrote := false;
    if stage.op.valid & stage.op.kind != BARRIER then
      if stage.source = FORWARD then
        input := forward;
      else
        input := macro[stage.op.bucket];
      endif;
      assert input = expected[stage.op.bucket] "stage 5 read a stale row";
      execute(stage.op, input, output, wrote);
    endif;

    -- arbitration
    fix_turn := fixup.valid & skips = 3;
    issue_request := !fix_turn & can_issue(request, credit);
    issue_fixup := !issue_request & can_issue(fixup, credit);
    if issue_request then
      issued := request;
    elsif issue_fixup then
      issued := fixup;
    else
      clear_op(issued);
    endif;
    assert !(issue_request & fixup.valid & skips = 3) "fix-up passed over a fourth time";

    -- macro port
    read := issued.valid & needs_read(issued);
    drain := false;
    drain_entry := oldest;
    if !read & buffer[oldest].valid then
      drain := !(stage.op.valid & may_write(stage.op.kind) & stage.op.bucket = buffer[oldest].bucket);
      cover "drain held for a merge" !drain;
    endif;

    -- forwarding source, exactly one
    undefine next_forward;
    next_source := MACRO;
    if issued.valid & issued.kind != BARRIER & !read then
      next_source := FORWARD;
      if stage_match(issued) then
        next_forward := output;
        cover "forward from stage 5" true;
      elsif entry_match(issued, 0) then
        next_forward := buffer[0].row;
      else
        assert entry_match(issued, 1) "skip without a source";
        next_forward := buffer[1].row;
      endif;
      cover "forward from an entry that drains" !stage_match(issued) & drain & entry_match(issued, drain_entry);
    endif;

    cover "read held by a full buffer" !read & !issued.valid & request.valid & credit & needs_read(request) & buffer_full();

    -- R3: a SET finds the older version of its row in a full buffer
    cover "SET forwarded from a full buffer" issue_request & request.kind = SET & buffer[0].valid & buffer[1].valid & !stage_match(request) & !read;
    cover "merge with both entries taken" wrote & buffer[0].valid & buffer[1].valid & (buffer[0].bucket = stage.op.bucket | buffer[1].bucket = stage.op.bucket);

    -- R9: a hot row at one request a cycle
    cover "hot row SET forwarded to GET" issue_request & request.kind = GET & stage.op.valid & stage.op.kind = SET & stage_match(request);
    cover "hot row GET forwarded to GET" issue_request & request.kind = GET & stage.op.valid & stage.op.kind = GET & stage_match(request) & stage.source = FORWARD;

    -- drain to the macro
    if drain then
      macro[buffer[drain_entry].bucket] := buffer[drain_entry].row;
      clear_entry(buffer[drain_entry]);
      oldest := 1 - drain_entry;
    endif;

    -- write-back, merged or into a free entry
    if wrote then
      expected[stage.op.bucket] := output;
      placed := false;
      for k: entry_t do
        if !placed & buffer[k].valid & buffer[k].bucket = stage.op.bucket then
          buffer[k].row := output;
          placed := true;
        endif;
      endfor;
      if !placed then
        for k: entry_t do
          if !placed & !buffer[k].valid then
            -- The macro row is dead until this entry drains. Leaving it
            -- undefined keeps the state count down, and a read of it fails.
            undefine macro[stage.op.bucket];
            buffer[k].valid := true;
            buffer[k].bucket := stage.op.bucket;
            buffer[k].row := output;
            placed := true;
            if !buffer[1 - k].valid then
              oldest := k;
            endif;
          endif;
        endfor;
      endif;
      assert placed "write buffer overflow";
    endif;
    if !buffer[0].valid & !buffer[1].valid then
      oldest := 0;
    endif;

    -- issue into stage 5
    stage.op := issued;
    if issued.valid & issued.kind != BARRIER then
      stage.source := next_source;
    else
      undefine stage.source;
    endif;
    forward := next_forward;

    if issue_request then
      clear_op(request);
    endif;
    if issue_fixup then
      clear_op(fixup);
      skips := 0;
    elsif issue_request & fixup.valid then
      skips := skips + 1;
    endif;
  end;
end;

-- PROPERTIES
invariant "one entry per bucket"
  !(buffer[0].valid & buffer[1].valid & buffer[0].bucket = buffer[1].bucket);

invariant "buffer and macros hold the latest write-back"
  forall b: bucket_t do
    holds_latest(b)
  endforall;

invariant "oldest entry is valid"
  (buffer[0].valid | buffer[1].valid) -> buffer[oldest].valid;

liveness "queues and buffer empty" !request.valid & !fixup.valid & !buffer[0].valid & !buffer[1].valid;
