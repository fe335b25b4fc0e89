-- SIZES
const
  PAGES: 2;
  SLICES: 2;
  SLOTS: 2;                    -- per slice
  POSITIONS: 2;                -- pages per stripe
  IDS: 1;                      -- stripe ID ring
  MAX_VERSION: 2;
  QUEUE_DEPTH: 3;              -- ordered command queue
  MAX_LOOKUPS: 2;

  -- The hub fixes up lookups for one undelivered page start only, so ev_ready waits
  -- between pages until the previous start has been delivered.
  START_DELIVERED_BEFORE_NEXT: true;

type
  page_t: scalarset(PAGES);
  slice_t: 0..SLICES-1;
  slot_t: 0..SLOTS-1;
  version_t: 0..MAX_VERSION;
  id_t: 0..IDS-1;
  position_t: 0..POSITIONS-1;
  position_count_t: 0..POSITIONS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  lookup_index_t: 0..MAX_LOOKUPS-1;
  lookup_count_t: 0..MAX_LOOKUPS;

  -- ORDERED COMMANDS
  op_t: enum { OP_NEW, OP_OVERWRITE, OP_LAST, OP_MERGE, OP_SEAL, OP_SUPERSEDE, OP_RELEASE, OP_READ };

  message_t: record
    op: op_t;
    slice: slice_t;
    slot: slot_t;
    page: page_t;
    version: version_t;
  end;

  -- HUB VIEW OF A SLOT
  hub_state_t: enum { H_FREE, H_OPEN, H_CLOSED, H_SEALED, H_RELEASING };

  hub_slot_t: record
    state: hub_state_t;
    page: page_t;
    version: version_t;        -- newest write accepted into this copy
    filling: boolean;          -- last beat not yet accepted
    superseded: boolean;
    joined: boolean;
  end;

  -- STRIPES
  stripe_state_t: enum { ID_FREE, ID_OPEN, ID_CLOSED, ID_SENT, ID_FAILED, ID_DONE };

  member_t: record
    slice: slice_t;
    slot: slot_t;
  end;

  stripe_t: record
    state: stripe_state_t;
    count: position_count_t;
    member: array[position_t] of member_t;
    drained: array[position_t] of version_t;
  end;

  -- SLICE SLOT TABLE
  slot_state_t: enum { FREE, FILLING, STAGED, SEALED, RELEASING };

  slice_slot_t: record
    state: slot_state_t;
    page: page_t;
    data: version_t;           -- what the stripe buffer holds
    corrupt: boolean;
    incoming: version_t;       -- fill in progress
    last_seen: boolean;
    overwrite_wait: lookup_count_t;
    closing: boolean;
    merge_pending: boolean;
    merge_first: version_t;
    merge_last: version_t;
    merge_wait: lookup_count_t;
    superseded: boolean;
    overflow: boolean;
    reads: lookup_count_t;
  end;

  way_t: record
    valid: boolean;
    page: page_t;
    slot: slot_t;
  end;

  -- READ ORDER
  lookup_t: record
    slice: slice_t;
    slot: slot_t;
    expected: version_t;
    delivered: boolean;
    wait_fill: boolean;
    wait_merge: boolean;
  end;

var
  -- DRAM-CACHE CONTROLLER AND FLASH
  cached: array[page_t] of boolean;
  host_version: array[page_t] of version_t;
  accepted: array[page_t] of version_t;      -- newest data the unit has taken
  flash: array[page_t] of version_t;
  stream_busy: boolean;
  stream_slice: slice_t;
  stream_slot: slot_t;

  -- HUB
  hub: array[slice_t] of array[slot_t] of hub_slot_t;
  stripe: array[id_t] of stripe_t;
  next_id: id_t;
  drain_id: id_t;
  queue: array[queue_index_t] of message_t;
  queue_count: queue_count_t;
  lookups: array[lookup_index_t] of lookup_t;
  lookup_count: lookup_count_t;

  -- SLICES
  slot: array[slice_t] of array[slot_t] of slice_slot_t;
  way: array[slice_t] of way_t;

-- QUEUE
procedure push(op: op_t; s: slice_t; k: slot_t; p: page_t; v: version_t);
begin
  assert queue_count < QUEUE_DEPTH "command queue overflow";
  queue[queue_count].op := op;
  queue[queue_count].slice := s;
  queue[queue_count].slot := k;
  queue[queue_count].page := p;
  queue[queue_count].version := v;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: queue_index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function is_start(op: op_t): boolean;
begin
  return op = OP_NEW | op = OP_OVERWRITE;
end;

function start_in_queue(): boolean;
begin
  return exists i: queue_index_t do i < queue_count & is_start(queue[i].op) endexists;
end;

function removal_in_queue(s: slice_t; k: slot_t): boolean;
begin
  return exists i: queue_index_t do
    i < queue_count & (queue[i].op = OP_SUPERSEDE | queue[i].op = OP_RELEASE)
    & queue[i].slice = s & queue[i].slot = k
  endexists;
end;

function slot_free_exists(): boolean;
begin
  return exists s: slice_t do exists k: slot_t do hub[s][k].state = H_FREE endexists endexists;
end;

-- HUB DECISIONS
function open_copy_exists(p: page_t): boolean;
begin
  return exists s: slice_t do exists k: slot_t do
    hub[s][k].state = H_OPEN & hub[s][k].page = p & !hub[s][k].superseded
  endexists endexists;
end;

procedure map_remove(s: slice_t; k: slot_t);
begin
  if way[s].valid & way[s].slot = k then
    undefine way[s];
    way[s].valid := false;
  endif;
  slot[s][k].overflow := false;
end;

procedure clear_hub_slot(s: slice_t; k: slot_t);
begin
  undefine hub[s][k];
  hub[s][k].state := H_FREE;
end;

procedure clear_slice_slot(s: slice_t; k: slot_t);
begin
  undefine slot[s][k];
  slot[s][k].state := FREE;
  slot[s][k].reads := 0;
  slot[s][k].overflow := false;
end;

-- ENVIRONMENT: EVICTION STREAM
ruleset p: page_t do
  rule "evict start, overwrite in place"
    cached[p] & !stream_busy & slot_free_exists() & open_copy_exists(p)
    & queue_count < QUEUE_DEPTH - 1
    & (!START_DELIVERED_BEFORE_NEXT | !start_in_queue())
  ==>
  begin
    for s: slice_t do
      for k: slot_t do
        if hub[s][k].state = H_OPEN & hub[s][k].page = p & !hub[s][k].superseded then
          hub[s][k].filling := true;
          hub[s][k].version := host_version[p];
          push(OP_OVERWRITE, s, k, p, host_version[p]);
          stream_slice := s;
          stream_slot := k;
        endif;
      endfor;
    endfor;
    accepted[p] := host_version[p];
    cached[p] := false;
    stream_busy := true;
  endrule;
endruleset;

function free_count(s: slice_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if hub[s][k].state = H_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Placement: the slice with the most free slots, lowest index on a tie, then its lowest free slot.
ruleset p: page_t do
  rule "evict start, new slot"
    cached[p] & !stream_busy & slot_free_exists() & !open_copy_exists(p)
    & queue_count < QUEUE_DEPTH - 2
    & (!START_DELIVERED_BEFORE_NEXT | !start_in_queue())
  ==>
  var s: slice_t;
      k: slot_t;
  begin
    s := 0;
    for t: slice_t do
      if free_count(t) > free_count(s) then
        s := t;
      endif;
    endfor;
    k := SLOTS - 1;
    for j: slot_t do
      if hub[s][SLOTS - 1 - j].state = H_FREE then
        k := SLOTS - 1 - j;
      endif;
    endfor;
    for t: slice_t do
      for j: slot_t do
        if hub[t][j].state != H_FREE & hub[t][j].state != H_RELEASING
           & hub[t][j].page = p & !hub[t][j].superseded then
          hub[t][j].superseded := true;
          push(OP_SUPERSEDE, t, j, p, 0);
        endif;
      endfor;
    endfor;
    hub[s][k].state := H_OPEN;
    hub[s][k].page := p;
    hub[s][k].version := host_version[p];
    hub[s][k].filling := true;
    hub[s][k].superseded := false;
    hub[s][k].joined := false;
    push(OP_NEW, s, k, p, host_version[p]);
    accepted[p] := host_version[p];
    cached[p] := false;
    stream_busy := true;
    stream_slice := s;
    stream_slot := k;
  endrule;
endruleset;

rule "evict last beat"
  stream_busy & queue_count < QUEUE_DEPTH
==>
begin
  hub[stream_slice][stream_slot].filling := false;
  push(OP_LAST, stream_slice, stream_slot, hub[stream_slice][stream_slot].page, 0);
  stream_busy := false;
  undefine stream_slice;
  undefine stream_slot;
endrule;

-- ENVIRONMENT: WRITE-THROUGH
ruleset p: page_t do
  rule "write-through"
    !cached[p] & !stream_busy & slot_free_exists() & host_version[p] < MAX_VERSION
    & queue_count < QUEUE_DEPTH
  ==>
  var v: version_t;
  begin
    v := host_version[p] + 1;
    host_version[p] := v;
    if open_copy_exists(p) then
      for s: slice_t do
        for k: slot_t do
          if hub[s][k].state = H_OPEN & hub[s][k].page = p & !hub[s][k].superseded then
            hub[s][k].version := v;
            push(OP_MERGE, s, k, p, v);
          endif;
        endfor;
      endfor;
      accepted[p] := v;
    else
      -- not absorbed: the controller refills the page and applies the write itself
      cached[p] := true;
    endif;
  endrule;

  rule "refill and dirty"
    !cached[p] & host_version[p] < MAX_VERSION
  ==>
  begin
    host_version[p] := accepted[p] + 1;
    cached[p] := true;
  endrule;
endruleset;

-- ENVIRONMENT: LOOKUP
ruleset p: page_t do
  rule "lookup"
    !cached[p] & lookup_count < MAX_LOOKUPS & queue_count < QUEUE_DEPTH
  ==>
  var hit: boolean;
      hit_slice: slice_t;
      hit_slot: slot_t;
      matches: 0..SLICES*SLOTS;
  begin
    hit := false;

    -- last page start not yet delivered
    for i: queue_index_t do
      if i < queue_count then
        if is_start(queue[i].op) then
          if queue[i].page = p then
            hit := true;
            hit_slice := queue[i].slice;
            hit_slot := queue[i].slot;
          else
            hit := false;
            undefine hit_slice;
            undefine hit_slot;
          endif;
        endif;
      endif;
    endfor;

    -- slices: map way and overflow entries, less undelivered removals
    if !hit then
      matches := 0;
      for s: slice_t do
        for k: slot_t do
          if slot[s][k].state != FREE & slot[s][k].state != RELEASING then
            if slot[s][k].page = p & !slot[s][k].superseded & !removal_in_queue(s, k)
               & (slot[s][k].overflow | (way[s].valid & way[s].slot = k)) then
              matches := matches + 1;
              hit := true;
              hit_slice := s;
              hit_slot := k;
            endif;
          endif;
        endfor;
      endfor;
      assert matches <= 1 "lookup matches two copies";
    endif;

    if hit then
      assert hub[hit_slice][hit_slot].state != H_FREE
             & hub[hit_slice][hit_slot].state != H_RELEASING
             & hub[hit_slice][hit_slot].page = p
             & !hub[hit_slice][hit_slot].superseded "lookup hit is not the newest copy";
      lookups[lookup_count].slice := hit_slice;
      lookups[lookup_count].slot := hit_slot;
      lookups[lookup_count].expected := accepted[p];
      lookups[lookup_count].delivered := false;
      lookup_count := lookup_count + 1;
      push(OP_READ, hit_slice, hit_slot, p, 0);
    else
      assert flash[p] = accepted[p] "lookup miss while flash holds stale data";
    endif;
  endrule;
endruleset;

-- HUB: STRIPE ALLOCATOR
ruleset s: slice_t; k: slot_t do
  rule "join open stripe"
    hub[s][k].state = H_OPEN & !hub[s][k].joined & !hub[s][k].filling
    & (exists i: id_t do stripe[i].state = ID_OPEN endexists | stripe[next_id].state = ID_FREE)
  ==>
  var i: id_t;
  begin
    if stripe[next_id].state = ID_FREE then
      i := next_id;
      stripe[i].state := ID_OPEN;
      stripe[i].count := 0;
      next_id := (next_id + 1) % IDS;
    else
      for j: id_t do
        if stripe[j].state = ID_OPEN then
          i := j;
        endif;
      endfor;
    endif;
    stripe[i].member[stripe[i].count].slice := s;
    stripe[i].member[stripe[i].count].slot := k;
    stripe[i].count := stripe[i].count + 1;
    hub[s][k].joined := true;
    if stripe[i].count = POSITIONS then
      stripe[i].state := ID_CLOSED;
    endif;
  endrule;
endruleset;

ruleset i: id_t do
  rule "flush or idle close"
    stripe[i].state = ID_OPEN & stripe[i].count > 0
  ==>
  begin
    stripe[i].state := ID_CLOSED;
  endrule;
endruleset;

-- HUB: DRAIN ENGINE
ruleset i: id_t; n: position_t do
  rule "seal ahead of need"
    stripe[i].state = ID_CLOSED & n < stripe[i].count
    & hub[stripe[i].member[n].slice][stripe[i].member[n].slot].state = H_OPEN
    & queue_count < QUEUE_DEPTH
  ==>
  var s: slice_t;
      k: slot_t;
  begin
    s := stripe[i].member[n].slice;
    k := stripe[i].member[n].slot;
    hub[s][k].state := H_CLOSED;
    push(OP_SEAL, s, k, hub[s][k].page, 0);
  endrule;
endruleset;

procedure send_stripe(i: id_t);
var s: slice_t;
    k: slot_t;
begin
  for n: position_t do
    if n < stripe[i].count then
      s := stripe[i].member[n].slice;
      k := stripe[i].member[n].slot;
      assert slot[s][k].state = SEALED "drain of a slot that is not sealed";
      assert !slot[s][k].corrupt "drained page lost an absorbed write";
      assert slot[s][k].data = hub[s][k].version "drained page or CRC misses an accepted write";
      stripe[i].drained[n] := slot[s][k].data;
    endif;
  endfor;
  stripe[i].state := ID_SENT;
end;

rule "drain stripe"
  stripe[drain_id].state = ID_CLOSED
  & forall n: position_t do
      n >= stripe[drain_id].count
      | hub[stripe[drain_id].member[n].slice][stripe[drain_id].member[n].slot].state = H_SEALED
    endforall
==>
begin
  send_stripe(drain_id);
  drain_id := (drain_id + 1) % IDS;
endrule;

ruleset i: id_t do
  rule "program done, fail"
    stripe[i].state = ID_SENT
  ==>
  begin
    stripe[i].state := ID_FAILED;
  endrule;

  rule "firmware retry"
    stripe[i].state = ID_FAILED
  ==>
  begin
    send_stripe(i);
  endrule;

  rule "program done, success"
    stripe[i].state = ID_SENT & queue_count + stripe[i].count <= QUEUE_DEPTH
  ==>
  var s: slice_t;
      k: slot_t;
  begin
    for n: position_t do
      if n < stripe[i].count then
        s := stripe[i].member[n].slice;
        k := stripe[i].member[n].slot;
        assert hub[s][k].state = H_SEALED "program done for a slot that was not sealed";
        if !hub[s][k].superseded then
          assert stripe[i].drained[n] = accepted[hub[s][k].page] "programmed copy is not the newest";
          flash[hub[s][k].page] := stripe[i].drained[n];
        endif;
        hub[s][k].state := H_RELEASING;
        push(OP_RELEASE, s, k, hub[s][k].page, 0);
      endif;
    endfor;
    stripe[i].state := ID_DONE;
  endrule;

  rule "firmware releases ID"
    stripe[i].state = ID_DONE
  ==>
  begin
    undefine stripe[i];
    stripe[i].state := ID_FREE;
  endrule;
endruleset;

-- SLICE: ORDERED COMMAND DELIVERY
function read_waits_for_merge(s: slice_t; k: slot_t): boolean;
begin
  return exists i: lookup_index_t do
    i < lookup_count & lookups[i].slice = s & lookups[i].slot = k
    & lookups[i].delivered & lookups[i].wait_merge
  endexists;
end;

-- An overwrite waits at the head while the previous fill or a merge of its slot is unwritten.
-- A second write-through to a slot is combined with the pending merge only if no read came between.
rule "deliver command"
  queue_count > 0
  & !(queue[0].op = OP_OVERWRITE
       & (slot[queue[0].slice][queue[0].slot].state = FILLING
          | slot[queue[0].slice][queue[0].slot].merge_pending))
  & !(queue[0].op = OP_MERGE & read_waits_for_merge(queue[0].slice, queue[0].slot))
==>
var s: slice_t;
    k: slot_t;
    found: boolean;
begin
  s := queue[0].slice;
  k := queue[0].slot;
  alias e: slot[s][k] do
    switch queue[0].op
    case OP_NEW:
      if e.state != FREE then error "NEW into a slot that is not free"; endif;
      e.state := FILLING;
      e.page := queue[0].page;
      e.incoming := queue[0].version;
      e.last_seen := false;
      e.overwrite_wait := 0;
      e.closing := false;
      e.merge_pending := false;
      e.superseded := false;
      e.corrupt := false;
      if way[s].valid then
        e.overflow := true;
      else
        way[s].valid := true;
        way[s].page := queue[0].page;
        way[s].slot := k;
        e.overflow := false;
      endif;

    case OP_OVERWRITE:
      if e.state != STAGED | e.closing | e.superseded | e.page != queue[0].page then
        error "OVERWRITE of a slot that is not open";
      endif;
      e.state := FILLING;
      e.incoming := queue[0].version;
      e.last_seen := false;
      e.overwrite_wait := e.reads;

    case OP_LAST:
      if e.state != FILLING | e.last_seen then error "last beat without a fill"; endif;
      e.last_seen := true;

    case OP_MERGE:
      if (e.state != FILLING & e.state != STAGED) | e.closing | e.superseded then
        error "MERGE into a slot that is not open";
      endif;
      if e.merge_pending then
        assert e.merge_last + 1 = queue[0].version "merge forwarding out of order";
      else
        e.merge_pending := true;
        e.merge_first := queue[0].version;
        e.merge_wait := e.reads;
      endif;
      e.merge_last := queue[0].version;

    case OP_SEAL:
      if (e.state != FILLING & e.state != STAGED) | e.closing then
        error "SEAL of a slot that is not open";
      endif;
      e.closing := true;

    case OP_SUPERSEDE:
      if e.superseded | !(e.closing | e.state = SEALED) then
        error "SUPERSEDE of a copy that is not closed";
      endif;
      e.superseded := true;
      map_remove(s, k);

    case OP_RELEASE:
      if e.state != SEALED then error "RELEASE of a slot that is not sealed"; endif;
      e.state := RELEASING;
      map_remove(s, k);

    case OP_READ:
      if e.state = FREE | e.state = RELEASING | e.page != queue[0].page then
        error "READ of a slot that does not hold the page";
      endif;
      found := false;
      for i: lookup_index_t do
        if i < lookup_count & !found then
          if !lookups[i].delivered then
            assert lookups[i].slice = s & lookups[i].slot = k "read out of order";
            lookups[i].delivered := true;
            lookups[i].wait_fill := e.state = FILLING;
            lookups[i].wait_merge := e.merge_pending;
            found := true;
          endif;
        endif;
      endfor;
      assert found "read without a lookup";
      e.reads := e.reads + 1;
    endswitch;
  endalias;
  pop();
endrule;

-- SLICE: INTERNAL PROGRESS
ruleset s: slice_t; k: slot_t do
  rule "fill written"
    slot[s][k].state = FILLING & slot[s][k].last_seen & slot[s][k].overwrite_wait = 0
  ==>
  begin
    slot[s][k].data := slot[s][k].incoming;
    undefine slot[s][k].incoming;
    undefine slot[s][k].last_seen;
    slot[s][k].state := STAGED;
    for i: lookup_index_t do
      if i < lookup_count then
        if lookups[i].delivered & lookups[i].slice = s & lookups[i].slot = k then
          lookups[i].wait_fill := false;
        endif;
      endif;
    endfor;
  endrule;

  rule "merge written"
    slot[s][k].state = STAGED & slot[s][k].merge_pending & slot[s][k].merge_wait = 0
  ==>
  begin
    if slot[s][k].data + 1 = slot[s][k].merge_first then
      slot[s][k].data := slot[s][k].merge_last;
    else
      slot[s][k].corrupt := true;
    endif;
    slot[s][k].merge_pending := false;
    undefine slot[s][k].merge_first;
    undefine slot[s][k].merge_last;
    undefine slot[s][k].merge_wait;
    for i: lookup_index_t do
      if i < lookup_count then
        if lookups[i].delivered & lookups[i].slice = s & lookups[i].slot = k then
          lookups[i].wait_merge := false;
        endif;
      endif;
    endfor;
  endrule;

  rule "seal done"
    slot[s][k].state = STAGED & slot[s][k].closing & !slot[s][k].merge_pending
  ==>
  begin
    assert hub[s][k].state = H_CLOSED "seal done for a slot the hub did not seal";
    slot[s][k].state := SEALED;
    slot[s][k].closing := false;
    hub[s][k].state := H_SEALED;
  endrule;

  rule "slot freed"
    slot[s][k].state = RELEASING & slot[s][k].reads = 0
  ==>
  begin
    assert hub[s][k].state = H_RELEASING "free notice for a slot the hub did not release";
    clear_slice_slot(s, k);
    clear_hub_slot(s, k);
  endrule;
endruleset;

-- READ RETURN IN ACCEPTANCE ORDER
rule "read data returned"
  lookup_count > 0 & lookups[0].delivered & !lookups[0].wait_merge
  & (!lookups[0].wait_fill | slot[lookups[0].slice][lookups[0].slot].state != FILLING)
==>
begin
  alias e: slot[lookups[0].slice][lookups[0].slot] do
    assert !e.corrupt & e.data = lookups[0].expected "read returned data other than the newest accepted";
    e.reads := e.reads - 1;
    if e.overwrite_wait > 0 then
      e.overwrite_wait := e.overwrite_wait - 1;
    endif;
    if e.merge_pending then
      if e.merge_wait > 0 then
        e.merge_wait := e.merge_wait - 1;
      endif;
    endif;
  endalias;
  for i: lookup_index_t do
    if i < lookup_count - 1 then
      lookups[i] := lookups[i + 1];
    endif;
  endfor;
  lookup_count := lookup_count - 1;
  undefine lookups[lookup_count];
endrule;

-- RESET
startstate
begin
  for p: page_t do
    cached[p] := true;
    host_version[p] := 1;
    accepted[p] := 0;
    flash[p] := 0;
  endfor;
  stream_busy := false;
  undefine stream_slice;
  undefine stream_slot;
  for s: slice_t do
    for k: slot_t do
      clear_hub_slot(s, k);
      clear_slice_slot(s, k);
    endfor;
    undefine way[s];
    way[s].valid := false;
  endfor;
  for i: id_t do
    undefine stripe[i];
    stripe[i].state := ID_FREE;
  endfor;
  next_id := 0;
  drain_id := 0;
  undefine queue;
  queue_count := 0;
  undefine lookups;
  lookup_count := 0;
endstartstate;

-- OWNERSHIP
invariant "one newest copy per page in the hub"
  forall p: page_t do
    forall s1: slice_t do forall k1: slot_t do forall s2: slice_t do forall k2: slot_t do
      (hub[s1][k1].state != H_FREE & hub[s2][k2].state != H_FREE
       & hub[s1][k1].state != H_RELEASING & hub[s2][k2].state != H_RELEASING
       & hub[s1][k1].page = p & hub[s2][k2].page = p
       & !hub[s1][k1].superseded & !hub[s2][k2].superseded)
      -> (s1 = s2 & k1 = k2)
    endforall endforall endforall endforall
  endforall;

invariant "one open copy per page in the slices"
  forall p: page_t do
    forall s1: slice_t do forall k1: slot_t do forall s2: slice_t do forall k2: slot_t do
      (slot[s1][k1].state != FREE & slot[s2][k2].state != FREE
       & slot[s1][k1].state != RELEASING & slot[s2][k2].state != RELEASING
       & slot[s1][k1].page = p & slot[s2][k2].page = p
       & !slot[s1][k1].superseded & !slot[s2][k2].superseded)
      -> (s1 = s2 & k1 = k2)
    endforall endforall endforall endforall
  endforall;

-- PROGRESS
-- Pending reads and commands must always have a step that the slices can take on their own.
-- A circular wait between an overwrite, a merge and the reads on one slot fails here.
function head_deliverable(): boolean;
begin
  return queue_count > 0
         & !(queue[0].op = OP_OVERWRITE
             & (slot[queue[0].slice][queue[0].slot].state = FILLING
                | slot[queue[0].slice][queue[0].slot].merge_pending))
         & !(queue[0].op = OP_MERGE & read_waits_for_merge(queue[0].slice, queue[0].slot));
end;

function read_returnable(): boolean;
begin
  return lookup_count > 0 & lookups[0].delivered & !lookups[0].wait_merge
         & (!lookups[0].wait_fill | slot[lookups[0].slice][lookups[0].slot].state != FILLING);
end;

function slot_can_move(): boolean;
begin
  return exists s: slice_t do exists k: slot_t do
    (slot[s][k].state = FILLING & slot[s][k].last_seen & slot[s][k].overwrite_wait = 0)
    | (slot[s][k].state = STAGED & slot[s][k].merge_pending & slot[s][k].merge_wait = 0)
  endexists endexists;
end;

invariant "pending work can always progress"
  (queue_count > 0 | lookup_count > 0)
  -> (head_deliverable() | read_returnable() | slot_can_move() | stream_busy);
