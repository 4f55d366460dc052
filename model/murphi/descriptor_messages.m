-- The run count is cut from four to two packets per descriptor, which still
-- closes runs by a full count, a page change and a seal.

const
  QUEUES: 2;
  DESCRIPTORS: 3;
  RUN: 2;
  PAGES: 2;
  TAGS: 4;

  -- fault switches, all false in the checked model
  FREE_DRAINED_AT_ONCE: false;
  READ_BEFORE_WRITE_LANDS: false;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..DESCRIPTORS-1;
  slot_t: 0..RUN-1;
  page_t: 0..PAGES-1;
  tag_t: 0..TAGS-1;
  stored_t: 0..DESCRIPTORS*RUN;

  run_t: record
    page: page_t;
    count: slot_t;
    length: array [slot_t] of tag_t;
  end;

  refill_kind_t: enum { NO_REFILL, FOLLOW, LOAD, SEALED };

  refill_t: record
    kind: refill_kind_t;
    index: index_t;
  end;

  link_t: record
    valid: boolean;
    old: index_t;
    new: index_t;
  end;

  write_t: record
    valid: boolean;
    run: run_t;
  end;

  head_t: record
    index: index_t;
    popped: slot_t;
    run: run_t;
  end;

var
  -- memories
  descriptor: array [index_t] of run_t;
  next_pointer: array [index_t] of index_t;
  free: array [index_t] of boolean;

  -- messages in flight
  descriptor_write: array [index_t] of write_t;
  link: array [queue_t] of link_t;
  refill: array [queue_t] of refill_t;

  -- per-queue flops
  open: array [queue_t] of boolean;
  tail_valid: array [queue_t] of boolean;
  tail_index: array [queue_t] of index_t;
  head_valid: array [queue_t] of boolean;
  drained: array [queue_t] of boolean;

  -- enqueue and dequeue side state
  open_tail: array [queue_t] of run_t;
  head: array [queue_t] of head_t;

  -- checker
  next_tag: array [queue_t] of tag_t;
  stored: array [queue_t] of stored_t;

function expected_tag(q: queue_t): tag_t;
begin
  return (next_tag[q] + TAGS * DESCRIPTORS * RUN - stored[q]) % TAGS;
end;

procedure post_refill(q: queue_t; kind: refill_kind_t; d: index_t);
begin
  if refill[q].kind != NO_REFILL | head_valid[q] then
    error "refill posted to a queue that has a head or a refill";
  end;
  refill[q].kind := kind;
  refill[q].index := d;
end;

procedure release(d: index_t);
begin
  if free[d] then
    error "descriptor freed twice";
  end;
  free[d] := true;
  undefine descriptor[d];
  undefine next_pointer[d];
end;

-- ownership walk
function owners(d: index_t): 0..QUEUES+1;
var
  count: 0..QUEUES+1;
  at: index_t;
  steps: 0..DESCRIPTORS;
  found: boolean;
begin
  count := 0;
  if free[d] then
    count := count + 1;
  end;
  for q: queue_t do
    found := false;
    if link[q].valid & link[q].new = d then
      found := true;
    end;
    if tail_valid[q] then
      if head_valid[q] then
        at := head[q].index;
      elsif refill[q].kind != NO_REFILL then
        at := refill[q].index;
      elsif drained[q] then
        at := tail_index[q];
      else
        error "queue holds a tail but no head, refill or drained mark";
      end;
      steps := 0;
      while at != tail_index[q] & steps < DESCRIPTORS do
        if at = d then
          found := true;
        end;
        at := next_pointer[at];
        steps := steps + 1;
      end;
      if at != tail_index[q] then
        error "list does not reach its tail";
      end;
      if at = d then
        found := true;
      end;
    end;
    if found then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate
begin
  for d: index_t do
    free[d] := true;
    undefine descriptor[d];
    undefine next_pointer[d];
    descriptor_write[d].valid := false;
    undefine descriptor_write[d].run;
  end;
  for q: queue_t do
    link[q].valid := false;
    undefine link[q].old;
    undefine link[q].new;
    refill[q].kind := NO_REFILL;
    undefine refill[q].index;
    open[q] := false;
    tail_valid[q] := false;
    undefine tail_index[q];
    head_valid[q] := false;
    drained[q] := false;
    undefine open_tail[q];
    undefine head[q];
    next_tag[q] := 0;
    stored[q] := 0;
  end;
end;

-- enqueue: merge, or open a new descriptor and link it
ruleset q: queue_t; page: page_t do
  rule "enqueue"
    !link[q].valid
  ==>
  var
    merge: boolean;
    d: index_t;
    found: boolean;
  begin
    merge := open[q];
    if merge then
      merge := open_tail[q].page = page & open_tail[q].count < RUN-1;
    end;

    if merge then
      open_tail[q].count := open_tail[q].count + 1;
      open_tail[q].length[open_tail[q].count] := next_tag[q];
      d := tail_index[q];
    else
      found := false;
      for i: index_t do
        if free[i] & !found then
          d := i;
          found := true;
        end;
      end;
      if found then
        free[d] := false;
        undefine open_tail[q];
        open_tail[q].page := page;
        open_tail[q].count := 0;
        open_tail[q].length[0] := next_tag[q];
        if tail_valid[q] then
          open[q] := false;
          link[q].valid := true;
          link[q].old := tail_index[q];
          link[q].new := d;
        else
          tail_valid[q] := true;
          tail_index[q] := d;
          open[q] := true;
          post_refill(q, LOAD, d);
        end;
      end;
    end;

    -- no free descriptor holds the enqueue back
    if merge | found then
      descriptor_write[d].valid := true;
      descriptor_write[d].run := open_tail[q];
      next_tag[q] := (next_tag[q] + 1) % TAGS;
      stored[q] := stored[q] + 1;
    end;
  end;
end;

-- link lands and moves the tail
ruleset q: queue_t do
  rule "link"
    link[q].valid
  ==>
  begin
    if free[link[q].old] | !tail_valid[q] | tail_index[q] != link[q].old then
      error "link behind a descriptor the queue does not hold";
    end;
    next_pointer[link[q].old] := link[q].new;
    tail_index[q] := link[q].new;
    open[q] := true;
    if drained[q] then
      drained[q] := false;
      post_refill(q, FOLLOW, link[q].old);
    end;
    link[q].valid := false;
    undefine link[q].old;
    undefine link[q].new;
  end;
end;

ruleset d: index_t do
  rule "descriptor write lands"
    descriptor_write[d].valid
  ==>
  begin
    if free[d] then
      error "write to a free descriptor";
    end;
    descriptor[d] := descriptor_write[d].run;
    descriptor_write[d].valid := false;
    undefine descriptor_write[d].run;
  end;
end;

-- pop and split, or exhaust the head
ruleset q: queue_t do
  rule "pop"
    head_valid[q]
  ==>
  var
    d: index_t;
  begin
    if stored[q] = 0 then
      error "packet from an empty queue";
    end;
    if head[q].run.length[head[q].popped] != expected_tag(q) then
      error "packet out of order or with a wrong length";
    end;
    stored[q] := stored[q] - 1;

    if head[q].popped < head[q].run.count then
      head[q].popped := head[q].popped + 1;
    else
      d := head[q].index;
      head_valid[q] := false;
      undefine head[q];
      if d != tail_index[q] then
        post_refill(q, FOLLOW, d);
      elsif FREE_DRAINED_AT_ONCE then
        release(d);
        tail_valid[q] := false;
        open[q] := false;
        undefine tail_index[q];
        undefine open_tail[q];
      else
        drained[q] := true;
      end;
    end;
  end;
end;

-- refill: follow the next pointer and free the old head
ruleset q: queue_t do
  rule "refill follows next pointer"
    refill[q].kind = FOLLOW
  ==>
  var
    d: index_t;
  begin
    d := refill[q].index;
    refill[q].index := next_pointer[d];
    refill[q].kind := LOAD;
    release(d);
  end;
end;

-- seal wins over a later merge
ruleset q: queue_t do
  rule "refill seals"
    refill[q].kind = LOAD
  ==>
  begin
    if free[refill[q].index] then
      error "refill of a free descriptor";
    end;
    if tail_valid[q] & refill[q].index = tail_index[q] & open[q] then
      open[q] := false;
    end;
    refill[q].kind := SEALED;
  end;
end;

ruleset q: queue_t do
  rule "refill reads descriptor"
    refill[q].kind = SEALED
    & (READ_BEFORE_WRITE_LANDS | !descriptor_write[refill[q].index].valid)
  ==>
  begin
    head[q].index := refill[q].index;
    head[q].popped := 0;
    head[q].run := descriptor[refill[q].index];
    head_valid[q] := true;
    refill[q].kind := NO_REFILL;
    undefine refill[q].index;
  end;
end;

invariant "every descriptor has exactly one owner"
  forall d: index_t do owners(d) = 1 end;

invariant "a drained queue has no head and no refill"
  forall q: queue_t do drained[q] -> !head_valid[q] & refill[q].kind = NO_REFILL end;

liveness "every queue can be emptied"
  forall q: queue_t do stored[q] = 0 end;
