-- Two next-pointer fields share a word here (four in the macro), so that
-- descriptors 0 and 1 collide on one word. Runs hold two packets, not four.

const
  QUEUES: 2;
  DESCRIPTORS: 3;
  FIELDS: 2;
  RUN: 2;
  PAGES: 2;
  TAGS: 2;
  SEAL_WAIT: 1;
  WAIT_LIMIT: 12;

  -- fault switches, all false in the checked model
  NO_NEXT_RETRY: false;
  FREE_DRAINED_AT_ONCE: false;
  LAST_POP_IGNORES_LINK: false;
  MERGE_BEATS_SEAL: false;
  READ_IN_SEAL_CYCLE: false;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..DESCRIPTORS-1;
  slot_t: 0..RUN-1;
  page_t: 0..PAGES-1;
  tag_t: 0..TAGS-1;
  stored_t: 0..DESCRIPTORS*RUN;
  pending_t: 0..2;

  run_t: record
    page: page_t;
    count: slot_t;
    length: array [slot_t] of tag_t;
  end;

  head_t: record
    index: index_t;
    popped: slot_t;
    run: run_t;
  end;

  step_t: enum { NEXT_READ, NEXT_DATA, SEAL, DESCRIPTOR_READ, DESCRIPTOR_DATA };

  refill_t: record
    q: queue_t;
    step: step_t;
    index: index_t;
    collided: boolean;
    next: index_t;
    wait: 0..SEAL_WAIT;
    run: run_t;
  end;

  enqueue_input_t: record
    valid: boolean;
    q: queue_t;
    page: page_t;
    tag: tag_t;
  end;

  enqueue_decide_t: record
    valid: boolean;
    q: queue_t;
    page: page_t;
    tag: tag_t;
    read: run_t;
  end;

  tail_write_t: record
    valid: boolean;
    q: queue_t;
    d: index_t;
    run: run_t;
  end;

  link_write_t: record
    valid: boolean;
    old: index_t;
    new: index_t;
  end;

  request_input_t: record
    valid: boolean;
    q: queue_t;
    wait: 0..WAIT_LIMIT;
  end;

  request_pop_t: record
    valid: boolean;
    q: queue_t;
    read: head_t;
  end;

  head_write_t: record
    valid: boolean;
    q: queue_t;
    head: head_t;
  end;

var
  -- memories
  descriptor: array [index_t] of run_t;
  next_pointer: array [index_t] of index_t;
  tail_state: array [queue_t] of run_t;
  head_state: array [queue_t] of head_t;

  -- per-queue flops and free map
  open: array [queue_t] of boolean;
  tail_valid: array [queue_t] of boolean;
  tail_index: array [queue_t] of index_t;
  head_valid: array [queue_t] of boolean;
  drained: array [queue_t] of boolean;
  free: array [index_t] of boolean;

  -- enqueue pipeline
  enqueue_input: enqueue_input_t;
  enqueue_decide: enqueue_decide_t;
  open_tail: tail_write_t;
  tail_entry: tail_write_t;
  link_write: link_write_t;

  -- dequeue pipeline
  request_input: request_input_t;
  request_pop: request_pop_t;
  head_run: head_write_t;
  head_entry: head_write_t;

  -- refill queue, entry 0 is active
  refill: array [queue_t] of refill_t;
  refills: 0..QUEUES;

  -- checker
  next_tag: array [queue_t] of tag_t;
  stored: array [queue_t] of stored_t;

function word(d: index_t): 0..(DESCRIPTORS-1)/FIELDS;
begin
  return d / FIELDS;
end;

function enqueues_in_flight(q: queue_t): pending_t;
var
  count: pending_t;
begin
  count := 0;
  if enqueue_input.valid & enqueue_input.q = q then
    count := count + 1;
  end;
  if enqueue_decide.valid & enqueue_decide.q = q then
    count := count + 1;
  end;
  return count;
end;

function expected_tag(q: queue_t): tag_t;
begin
  return (next_tag[q] + TAGS * (DESCRIPTORS * RUN + 2) - stored[q] - enqueues_in_flight(q)) % TAGS;
end;

function free_count(): 0..DESCRIPTORS;
var
  count: 0..DESCRIPTORS;
begin
  count := 0;
  for d: index_t do
    if free[d] then
      count := count + 1;
    end;
  end;
  return count;
end;

function refill_of(q: queue_t): 0..QUEUES;
var
  position: 0..QUEUES;
begin
  position := QUEUES;
  for i: queue_t do
    if i < refills & refill[i].q = q then
      position := i;
    end;
  end;
  return position;
end;

-- head index as the next pop would see it
function head_index(q: queue_t): index_t;
begin
  if head_run.valid & head_run.q = q then
    return head_run.head.index;
  end;
  return head_state[q].index;
end;

-- ownership walk
function owners(d: index_t): 0..QUEUES+1;
var
  count: 0..QUEUES+1;
  at: index_t;
  steps: 0..DESCRIPTORS;
  found: boolean;
  position: 0..QUEUES;
begin
  count := 0;
  if free[d] then
    count := count + 1;
  end;
  for q: queue_t do
    found := false;
    if tail_valid[q] then
      position := refill_of(q);
      if head_valid[q] then
        at := head_index(q);
      elsif position < QUEUES then
        at := refill[position].index;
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
        if link_write.valid & link_write.old = at then
          at := link_write.new;
        else
          at := next_pointer[at];
        end;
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
    undefine descriptor[d];
    undefine next_pointer[d];
    free[d] := true;
  end;
  for q: queue_t do
    undefine tail_state[q];
    undefine head_state[q];
    open[q] := false;
    tail_valid[q] := false;
    undefine tail_index[q];
    head_valid[q] := false;
    drained[q] := false;
    undefine refill[q];
    next_tag[q] := 0;
    stored[q] := 0;
  end;
  refills := 0;
  undefine enqueue_input;
  enqueue_input.valid := false;
  undefine enqueue_decide;
  enqueue_decide.valid := false;
  undefine open_tail;
  open_tail.valid := false;
  undefine tail_entry;
  tail_entry.valid := false;
  undefine link_write;
  link_write.valid := false;
  undefine request_input;
  request_input.valid := false;
  undefine request_pop;
  request_pop.valid := false;
  undefine head_run;
  head_run.valid := false;
  undefine head_entry;
  head_entry.valid := false;
end;

-- one clock cycle; the last value of each choice means no input
ruleset enqueue_choice: 0..QUEUES*PAGES; request_choice: 0..QUEUES do
  rule "cycle"
    true
  ==>
  var
    -- refill step
    active: boolean;
    refill_q: queue_t;
    seal: boolean;
    retire: boolean;
    free_valid: boolean;
    free_index: index_t;
    next_refill: refill_t;

    -- enqueue decision
    q: queue_t;
    run: run_t;
    merge: boolean;
    allocate: boolean;
    found: boolean;
    new_index: index_t;
    new_tail: tail_write_t;
    new_link: link_write_t;
    enqueue_post: boolean;
    enqueue_post_refill: refill_t;

    -- pop decision
    head: head_t;
    tail_seen: index_t;
    new_head: head_write_t;
    exhausted: boolean;
    pop_post: boolean;
    pop_post_refill: refill_t;

    -- next state of the flops
    next_open: array [queue_t] of boolean;
    next_tail_valid: array [queue_t] of boolean;
    next_tail_index: array [queue_t] of index_t;
    next_head_valid: array [queue_t] of boolean;
    next_drained: array [queue_t] of boolean;

    -- reads issued this cycle
    tail_read: run_t;
    head_read: head_t;
    advance: boolean;
    consumed: boolean;
  begin
    next_open := open;
    next_tail_valid := tail_valid;
    next_tail_index := tail_index;
    next_head_valid := head_valid;
    next_drained := drained;
    free_valid := false;
    undefine free_index;
    retire := false;
    enqueue_post := false;
    pop_post := false;
    undefine enqueue_post_refill;
    undefine pop_post_refill;
    undefine new_tail;
    new_tail.valid := false;
    undefine new_link;
    new_link.valid := false;
    undefine new_head;
    new_head.valid := false;
    exhausted := false;
    allocate := false;
    consumed := false;

    -- seal from the registered refill index
    active := refills > 0;
    seal := false;
    if active then
      refill_q := refill[0].q;
      next_refill := refill[0];
      if refill[0].step = SEAL & tail_valid[refill_q] & open[refill_q]
         & refill[0].index = tail_index[refill_q] then
        seal := true;
        next_open[refill_q] := false;
      end;
    end;

    -- enqueue decision and merge loop
    if enqueue_decide.valid then
      q := enqueue_decide.q;
      merge := open[q] & !(seal & refill_q = q & !MERGE_BEATS_SEAL);
      if merge then
        if open_tail.valid & open_tail.q = q then
          run := open_tail.run;
        elsif tail_entry.valid & tail_entry.q = q then
          run := tail_entry.run;
        else
          run := enqueue_decide.read;
        end;
        merge := run.page = enqueue_decide.page & run.count < RUN-1;
      end;

      if merge then
        run.count := run.count + 1;
        run.length[run.count] := enqueue_decide.tag;
        new_tail.d := tail_index[q];
        allocate := false;
      else
        found := false;
        for d: index_t do
          if free[d] & !found then
            new_index := d;
            found := true;
          end;
        end;
        if !found then
          error "allocation with no free descriptor";
        end;
        allocate := true;
        undefine run;
        run.page := enqueue_decide.page;
        run.count := 0;
        run.length[0] := enqueue_decide.tag;
        new_tail.d := new_index;

        if tail_valid[q] then
          new_link.valid := true;
          new_link.old := tail_index[q];
          new_link.new := new_index;
          if drained[q] then
            next_drained[q] := false;
            enqueue_post := true;
            undefine enqueue_post_refill;
            enqueue_post_refill.q := q;
            enqueue_post_refill.step := NEXT_READ;
            enqueue_post_refill.index := tail_index[q];
          end;
        else
          enqueue_post := true;
          undefine enqueue_post_refill;
          enqueue_post_refill.q := q;
          enqueue_post_refill.step := SEAL;
          enqueue_post_refill.index := new_index;
        end;
        next_tail_valid[q] := true;
        next_tail_index[q] := new_index;
        next_open[q] := true;
      end;
      new_tail.valid := true;
      new_tail.q := q;
      new_tail.run := run;
    end;

    -- pop decision and split loop
    if request_pop.valid then
      q := request_pop.q;
      if head_valid[q] then
        if head_run.valid & head_run.q = q then
          head := head_run.head;
        elsif head_entry.valid & head_entry.q = q then
          head := head_entry.head;
        else
          head := request_pop.read;
        end;

        if stored[q] = 0 then
          error "packet from an empty queue";
        end;
        if head.run.length[head.popped] != expected_tag(q) then
          error "packet out of order or with a wrong length";
        end;

        if head.popped < head.run.count then
          head.popped := head.popped + 1;
          new_head.valid := true;
          new_head.q := q;
          new_head.head := head;
        else
          exhausted := true;
          next_head_valid[q] := false;
          tail_seen := tail_index[q];
          if new_link.valid & enqueue_decide.q = q & !LAST_POP_IGNORES_LINK then
            tail_seen := new_link.new;
          end;
          if head.index != tail_seen then
            pop_post := true;
            undefine pop_post_refill;
            pop_post_refill.q := q;
            pop_post_refill.step := NEXT_READ;
            pop_post_refill.index := head.index;
          elsif FREE_DRAINED_AT_ONCE then
            free_valid := true;
            free_index := head.index;
            next_tail_valid[q] := false;
            next_open[q] := false;
            undefine next_tail_index[q];
          else
            next_drained[q] := true;
          end;
        end;
      else
        if tail_valid[q] & !drained[q] then
          error "request reached the pop stage while its refill is pending";
        end;
        if stored[q] != 0 then
          error "length 0 answered for a queue that holds packets";
        end;
      end;
    end;

    -- refill steps
    if active then
      switch refill[0].step
      case NEXT_READ, NEXT_DATA:
        if refill[0].step = NEXT_DATA & !(refill[0].collided & !NO_NEXT_RETRY) then
          if isundefined(refill[0].next) then
            error "next-pointer read returned garbage";
          end;
          free_valid := true;
          free_index := refill[0].index;
          next_refill.index := refill[0].next;
          undefine next_refill.next;
          next_refill.collided := false;
          next_refill.step := SEAL;
        else
          next_refill.step := NEXT_DATA;
          next_refill.collided := link_write.valid & word(link_write.old) = word(refill[0].index);
          if next_refill.collided | isundefined(next_pointer[refill[0].index]) then
            undefine next_refill.next;
          else
            next_refill.next := next_pointer[refill[0].index];
          end;
        end;
      case SEAL, DESCRIPTOR_READ:
        if refill[0].step = SEAL then
          next_refill.wait := SEAL_WAIT;
          if READ_IN_SEAL_CYCLE then
            next_refill.wait := 0;
          end;
        end;
        if next_refill.wait > 0 then
          next_refill.wait := next_refill.wait - 1;
          next_refill.step := DESCRIPTOR_READ;
        else
          next_refill.step := DESCRIPTOR_DATA;
          if open_tail.valid & open_tail.d = refill[0].index then
            undefine next_refill.run;
          else
            next_refill.run := descriptor[refill[0].index];
            consumed := true;
          end;
        end;
      case DESCRIPTOR_DATA:
        if isundefined(refill[0].run.count) then
          error "descriptor read returned garbage";
        end;
        -- the slot is free unless a split writes back
        if !new_head.valid then
          new_head.valid := true;
          new_head.q := refill_q;
          new_head.head.index := refill[0].index;
          new_head.head.popped := 0;
          new_head.head.run := refill[0].run;
          next_head_valid[refill_q] := true;
          retire := true;
        end;
      end;
    end;

    -- reads issued this cycle see the old word or garbage
    if enqueue_input.valid then
      if open_tail.valid & open_tail.q = enqueue_input.q then
        undefine tail_read;
      else
        tail_read := tail_state[enqueue_input.q];
      end;
    end;
    if request_input.valid then
      if head_run.valid & head_run.q = request_input.q then
        undefine head_read;
      else
        head_read := head_state[request_input.q];
      end;
    end;

    -- checker counts
    if request_pop.valid & head_valid[request_pop.q] then
      stored[request_pop.q] := stored[request_pop.q] - 1;
    end;
    if enqueue_decide.valid then
      stored[enqueue_decide.q] := stored[enqueue_decide.q] + 1;
    end;

    -- write stages
    if open_tail.valid then
      if free[open_tail.d] then
        error "descriptor written while free";
      end;
      tail_state[open_tail.q] := open_tail.run;
      descriptor[open_tail.d] := open_tail.run;
    end;
    if link_write.valid then
      if free[link_write.old] then
        error "link written behind a free descriptor";
      end;
      next_pointer[link_write.old] := link_write.new;
    end;
    if head_run.valid then
      head_state[head_run.q] := head_run.head;
    end;
    if exhausted then
      undefine head_state[request_pop.q];
    end;
    -- dead words are undefined to keep the state space small
    if consumed then
      undefine descriptor[refill[0].index];
    end;
    for i: queue_t do
      if !next_open[i] then
        undefine tail_state[i];
      end;
    end;

    tail_entry := open_tail;
    open_tail := new_tail;
    link_write := new_link;
    head_entry := head_run;
    head_run := new_head;

    -- free list
    if allocate then
      free[new_index] := false;
    end;
    if free_valid then
      if free[free_index] then
        error "descriptor freed twice";
      end;
      free[free_index] := true;
      undefine descriptor[free_index];
      undefine next_pointer[free_index];
    end;

    -- refill queue
    if active then
      if retire then
        for i: queue_t do
          if i + 1 < refills then
            refill[i] := refill[i + 1];
          end;
        end;
        undefine refill[refills - 1];
        refills := refills - 1;
      else
        refill[0] := next_refill;
      end;
    end;
    if pop_post then
      if refill_of(pop_post_refill.q) < QUEUES | refills = QUEUES then
        error "second refill posted for a queue";
      end;
      refill[refills] := pop_post_refill;
      refills := refills + 1;
    end;
    if enqueue_post then
      if refill_of(enqueue_post_refill.q) < QUEUES | refills = QUEUES then
        error "second refill posted for a queue";
      end;
      refill[refills] := enqueue_post_refill;
      refills := refills + 1;
    end;

    open := next_open;
    tail_valid := next_tail_valid;
    tail_index := next_tail_index;
    head_valid := next_head_valid;
    drained := next_drained;

    -- dequeue stages; a request waits while its refill is pending
    advance := true;
    if request_input.valid then
      q := request_input.q;
      advance := next_head_valid[q] | !next_tail_valid[q] | next_drained[q];
    end;
    if advance then
      if request_input.valid then
        request_pop.valid := true;
        request_pop.q := request_input.q;
        if (head_run.valid & head_run.q = request_input.q)
           | (head_entry.valid & head_entry.q = request_input.q)
           | !next_head_valid[request_input.q] then
          undefine request_pop.read;
        else
          request_pop.read := head_read;
        end;
      else
        undefine request_pop;
        request_pop.valid := false;
      end;
      undefine request_input;
      request_input.valid := false;
      if request_choice < QUEUES then
        request_input.valid := true;
        request_input.q := request_choice;
        request_input.wait := 0;
      end;
    else
      undefine request_pop;
      request_pop.valid := false;
      if request_input.wait = WAIT_LIMIT then
        error "request waited too long for its refill";
      end;
      request_input.wait := request_input.wait + 1;
    end;

    -- enqueue stages; a new packet needs a descriptor in reserve
    if enqueue_input.valid then
      enqueue_decide.valid := true;
      enqueue_decide.q := enqueue_input.q;
      enqueue_decide.page := enqueue_input.page;
      enqueue_decide.tag := enqueue_input.tag;
      if (open_tail.valid & open_tail.q = enqueue_input.q)
         | (tail_entry.valid & tail_entry.q = enqueue_input.q)
         | !next_open[enqueue_input.q] then
        undefine enqueue_decide.read;
      else
        enqueue_decide.read := tail_read;
      end;
    else
      undefine enqueue_decide;
      enqueue_decide.valid := false;
    end;
    undefine enqueue_input;
    enqueue_input.valid := false;
    if enqueue_choice < QUEUES*PAGES
       & free_count() >= 1 + enqueues_in_flight(0) + enqueues_in_flight(1) then
      enqueue_input.valid := true;
      enqueue_input.q := enqueue_choice / PAGES;
      enqueue_input.page := enqueue_choice % PAGES;
      enqueue_input.tag := next_tag[enqueue_input.q];
      next_tag[enqueue_input.q] := (next_tag[enqueue_input.q] + 1) % TAGS;
    end;
  end;
end;

invariant "every descriptor has exactly one owner"
  forall d: index_t do owners(d) = 1 end;

invariant "a drained queue has no head and no refill"
  forall q: queue_t do drained[q] -> !head_valid[q] & refill_of(q) = QUEUES end;
