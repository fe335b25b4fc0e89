-- SIZES
const
  SLOTS: 2;
  PAGES: 2;                    -- both pages map to the one modelled set
  BEATS: 2;                    -- beat b is in bank group b
  MAX_VERSION: 3;
  ENTRIES: 2;                  -- in-flight allocation table
  READ_QUEUE: 2;
  STARVE_LIMIT: 1;             -- cycles an in-flight entry waits before map_starved

  -- Cycles an in-flight entry stays visible to lookups after its map write. A lookup reads the
  -- map two cycles before it compares the in-flight table, so anything less loses the entry.
  RETIRE_HOLD: 2;

type
  slot_t: 0..SLOTS-1;
  page_t: 0..PAGES-1;
  beat_t: 0..BEATS-1;
  version_t: 0..MAX_VERSION;
  entry_index_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  read_index_t: 0..READ_QUEUE-1;
  read_count_t: 0..READ_QUEUE;
  hold_t: 0..RETIRE_HOLD;

  slot_state_t: enum { FREE, FILLING, STAGED, SEALED, RELEASING };

  -- SLOT TABLE
  slot_rec_t: record
    state: slot_state_t;
    page: page_t;
    data: array[beat_t] of version_t;      -- stripe buffer contents
    written: array[beat_t] of boolean;     -- per-group written count of the current fill
    reads: read_count_t;
    overwrite_wait: read_count_t;
    closing: boolean;
    superseded: boolean;
    overflow: boolean;
    reference: array[beat_t] of version_t; -- newest data accepted for this copy
    fill_version: version_t;
  end;

  way_t: record
    valid: boolean;
    page: page_t;
    slot: slot_t;
  end;

  -- WRITE BUFFER, ONE ENTRY PER GROUP
  append_t: record
    valid: boolean;
    slot: slot_t;
    version: version_t;
    overwrite: boolean;
  end;

  -- MERGE PIPE
  merge_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    value: version_t;
    have_value: boolean;
    wait_fill: boolean;                    -- taken while the slot was filling
    wait: read_count_t;                    -- older reads of the slot still to go
  end;

  -- IN-FLIGHT ALLOCATION TABLE
  phase_t: enum { NEED_READ, NEED_WRITE, RETIRED };

  entry_t: record
    remove: boolean;
    page: page_t;
    slot: slot_t;
    phase: phase_t;
    row: way_t;
    hold: hold_t;
  end;

  -- LOOKUP PIPE
  lookup_t: record
    valid: boolean;
    page: page_t;
    then_hit: boolean;
    then_slot: slot_t;
    row: way_t;
  end;

  -- READ QUEUE
  read_t: record
    slot: slot_t;
    beat: beat_t;
    expected: version_t;
    wait_fill: boolean;
    wait_merge: 0..2;                      -- merges of the beat accepted before the read
  end;

  command_t: enum { C_NONE, C_NEW, C_OVERWRITE, C_BEAT, C_MERGE, C_SEAL, C_SUPERSEDE, C_RELEASE, C_READ };

var
  slot: array[slot_t] of slot_rec_t;
  way: way_t;
  append: array[beat_t] of append_t;
  merge_read: merge_t;
  merge_write: merge_t;
  entry: array[entry_index_t] of entry_t;
  entry_count: entry_count_t;
  starve: 0..STARVE_LIMIT;
  lookup_address: lookup_t;
  lookup_data: lookup_t;
  lookup_compare: lookup_t;
  reads: array[read_index_t] of read_t;
  read_count: read_count_t;

  -- hub side
  stream_busy: boolean;
  stream_slot: slot_t;
  newest_valid: array[page_t] of boolean;
  newest_slot: array[page_t] of slot_t;
  next_version: version_t;

-- HUB VIEW
function is_open(k: slot_t): boolean;
begin
  return (slot[k].state = FILLING | slot[k].state = STAGED) & !slot[k].closing & !slot[k].superseded;
end;

function open_copy(p: page_t): boolean;
begin
  return newest_valid[p] & is_open(newest_slot[p]);
end;

function merge_busy_on(k: slot_t): boolean;
begin
  return (merge_read.valid & merge_read.slot = k) | (merge_write.valid & merge_write.slot = k);
end;

function merge_older_than_fill(k: slot_t): boolean;
begin
  return (merge_read.valid & merge_read.slot = k & !merge_read.wait_fill)
         | (merge_write.valid & merge_write.slot = k & !merge_write.wait_fill);
end;

function map_starved(): boolean;
begin
  return starve = STARVE_LIMIT;
end;

-- LOOKUP COMPARE
procedure compare(l: lookup_t; var hit: boolean; var hit_slot: slot_t);
var candidate: array[slot_t] of boolean;
begin
  for k: slot_t do
    candidate[k] := false;
  endfor;
  if l.row.valid then
    if l.row.page = l.page then
      candidate[l.row.slot] := true;
    endif;
  endif;
  for k: slot_t do
    if slot[k].state != FREE & slot[k].state != RELEASING then
      if slot[k].overflow & slot[k].page = l.page & !slot[k].superseded then
        candidate[k] := true;
      endif;
    endif;
  endfor;
  for i: entry_index_t do
    if i < entry_count then
      if entry[i].page = l.page then
        candidate[entry[i].slot] := !entry[i].remove;
      endif;
    endif;
  endfor;
  hit := false;
  undefine hit_slot;
  for k: slot_t do
    if candidate[k] then
      assert !hit "lookup matches two slots";
      hit := true;
      hit_slot := k;
    endif;
  endfor;
end;

-- ONE CLOCK CYCLE
procedure cycle(command: command_t; page: page_t; k: slot_t; b: beat_t; lookup: boolean; lookup_page: page_t; go: boolean);
var group_busy: array[beat_t] of boolean;
    port_busy: boolean;
    hit: boolean;
    hit_slot: slot_t;
    moved: boolean;
    v: version_t;
begin
  for g: beat_t do
    group_busy[g] := false;
  endfor;

  -- read start: reads have first claim on a group
  if go then
    alias r: reads[0] do
      assert r.wait_merge = 0 & (!r.wait_fill | slot[r.slot].written[r.beat]) "go for a read that is not ready";
      group_busy[r.beat] := true;
      assert slot[r.slot].data[r.beat] = r.expected "read returned data other than the newest accepted";
      slot[r.slot].reads := slot[r.slot].reads - 1;
      if slot[r.slot].overwrite_wait > 0 then
        slot[r.slot].overwrite_wait := slot[r.slot].overwrite_wait - 1;
      endif;
      if merge_read.valid & merge_read.slot = r.slot & merge_read.wait > 0 then
        merge_read.wait := merge_read.wait - 1;
      endif;
      if merge_write.valid & merge_write.slot = r.slot & merge_write.wait > 0 then
        merge_write.wait := merge_write.wait - 1;
      endif;
    endalias;
    for i: read_index_t do
      if i < read_count - 1 then
        reads[i] := reads[i + 1];
      endif;
    endfor;
    read_count := read_count - 1;
    undefine reads[read_count];
  endif;

  -- appends: an overwrite waits for the reads and merges accepted before it
  for g: beat_t do
    if append[g].valid & !group_busy[g] then
      if !append[g].overwrite
         | (slot[append[g].slot].overwrite_wait = 0 & !merge_older_than_fill(append[g].slot)) then
        group_busy[g] := true;
        slot[append[g].slot].data[g] := append[g].version;
        slot[append[g].slot].written[g] := true;
        -- a read waits for the fill that was current when it was taken, not a later one
        for i: read_index_t do
          if i < read_count then
            if reads[i].slot = append[g].slot & reads[i].beat = g then
              reads[i].wait_fill := false;
            endif;
          endif;
        endfor;
        undefine append[g];
        append[g].valid := false;
      endif;
    endif;
  endfor;

  -- merge write, then merge read with forwarding from the write stage
  if merge_write.valid then
    if !group_busy[merge_write.beat] & merge_write.wait = 0 then
      group_busy[merge_write.beat] := true;
      slot[merge_write.slot].data[merge_write.beat] := merge_write.value;
      for i: read_index_t do
        if i < read_count then
          if reads[i].slot = merge_write.slot & reads[i].beat = merge_write.beat & reads[i].wait_merge > 0 then
            reads[i].wait_merge := reads[i].wait_merge - 1;
          endif;
        endif;
      endfor;
      undefine merge_write;
      merge_write.valid := false;
    endif;
  endif;
  if merge_read.valid & !merge_read.have_value then
    if merge_write.valid & merge_write.slot = merge_read.slot & merge_write.beat = merge_read.beat then
      -- forward only within one fill; across an overwrite the new merge waits for the beat
      if !merge_read.wait_fill | merge_write.wait_fill then
        merge_read.value := merge_write.value + 1;
        merge_read.have_value := true;
      endif;
    elsif !group_busy[merge_read.beat]
          & (!merge_read.wait_fill | slot[merge_read.slot].written[merge_read.beat]) then
      group_busy[merge_read.beat] := true;
      merge_read.value := slot[merge_read.slot].data[merge_read.beat] + 1;
      merge_read.have_value := true;
    endif;
  endif;
  if merge_read.valid & merge_read.have_value & !merge_write.valid then
    merge_write := merge_read;
    undefine merge_read;
    merge_read.valid := false;
  endif;

  -- fill complete
  for j: slot_t do
    if slot[j].state = FILLING & forall g: beat_t do slot[j].written[g] endforall then
      if !(stream_busy & stream_slot = j) then
        slot[j].state := STAGED;
      endif;
    endif;
  endfor;

  -- seal done: the latest fill written and no merge pending
  for j: slot_t do
    if slot[j].state = STAGED & slot[j].closing & !merge_busy_on(j) then
      for g: beat_t do
        assert slot[j].data[g] = slot[j].reference[g] "sealed page misses an accepted write";
      endfor;
      slot[j].closing := false;
      slot[j].state := SEALED;
    endif;
  endfor;

  -- slot freed once its reads are done
  for j: slot_t do
    if slot[j].state = RELEASING & slot[j].reads = 0 then
      undefine slot[j];
      slot[j].state := FREE;
      slot[j].reads := 0;
      slot[j].overflow := false;
    endif;
  endfor;

  -- lookup compare, answer presented next cycle
  if lookup_compare.valid then
    compare(lookup_compare, hit, hit_slot);
    if !(hit = lookup_compare.then_hit & (!hit | hit_slot = lookup_compare.then_slot)) then
      assert hit = newest_valid[lookup_compare.page]
             & (!hit | hit_slot = newest_slot[lookup_compare.page])
             "lookup answer is not the newest copy";
    endif;
  endif;

  -- map port: a lookup has it, else the oldest in-flight entry
  port_busy := lookup_address.valid;
  lookup_compare := lookup_data;
  lookup_data := lookup_address;
  if lookup_address.valid then
    lookup_data.row := way;
  endif;
  undefine lookup_address;
  lookup_address.valid := false;

  moved := false;
  for i: entry_index_t do
    if i < entry_count & !moved then
      if entry[i].phase = NEED_READ then
        moved := true;
        if !port_busy then
          entry[i].row := way;
          entry[i].phase := NEED_WRITE;
          starve := 0;
        elsif starve < STARVE_LIMIT then
          starve := starve + 1;
        endif;
      elsif entry[i].phase = NEED_WRITE then
        moved := true;
        if !port_busy then
          if entry[i].remove then
            if entry[i].row.valid & entry[i].row.page = entry[i].page & entry[i].row.slot = entry[i].slot then
              undefine way;
              way.valid := false;
            endif;
          elsif entry[i].row.valid then
            slot[entry[i].slot].overflow := true;
          else
            way.valid := true;
            way.page := entry[i].page;
            way.slot := entry[i].slot;
          endif;
          undefine entry[i].row;
          entry[i].phase := RETIRED;
          entry[i].hold := RETIRE_HOLD;
          starve := 0;
        elsif starve < STARVE_LIMIT then
          starve := starve + 1;
        endif;
      endif;
    endif;
  endfor;

  -- retired entries leave after their hold
  if entry_count > 0 then
    if entry[0].phase = RETIRED & entry[0].hold = 0 then
      for i: entry_index_t do
        if i < entry_count - 1 then
          entry[i] := entry[i + 1];
        endif;
      endfor;
      entry_count := entry_count - 1;
      undefine entry[entry_count];
    endif;
  endif;
  for i: entry_index_t do
    if i < entry_count then
      if entry[i].phase = RETIRED & entry[i].hold > 0 then
        entry[i].hold := entry[i].hold - 1;
      endif;
    endif;
  endfor;

  -- ordered command of this cycle
  switch command
  case C_NEW:
    assert slot[k].state = FREE "NEW into a slot that is not free";
    v := next_version;
    next_version := next_version + 1;
    slot[k].state := FILLING;
    slot[k].page := page;
    slot[k].reads := 0;
    slot[k].overwrite_wait := 0;
    slot[k].closing := false;
    slot[k].superseded := false;
    slot[k].overflow := false;
    slot[k].fill_version := v;
    for g: beat_t do
      slot[k].written[g] := false;
      slot[k].data[g] := 0;
      slot[k].reference[g] := v;
    endfor;
    append[0].valid := true;
    append[0].slot := k;
    append[0].version := v;
    append[0].overwrite := false;
    entry[entry_count].remove := false;
    entry[entry_count].page := page;
    entry[entry_count].slot := k;
    entry[entry_count].phase := NEED_READ;
    entry_count := entry_count + 1;
    newest_valid[page] := true;
    newest_slot[page] := k;
    stream_busy := true;
    stream_slot := k;

  case C_OVERWRITE:
    assert is_open(k) & slot[k].state = STAGED "OVERWRITE of a slot that is not open";
    v := next_version;
    next_version := next_version + 1;
    slot[k].state := FILLING;
    slot[k].overwrite_wait := slot[k].reads;
    slot[k].fill_version := v;
    for g: beat_t do
      slot[k].written[g] := false;
      slot[k].reference[g] := v;
    endfor;
    append[0].valid := true;
    append[0].slot := k;
    append[0].version := v;
    append[0].overwrite := true;
    stream_busy := true;
    stream_slot := k;

  case C_BEAT:
    append[1].valid := true;
    append[1].slot := stream_slot;
    append[1].version := slot[stream_slot].fill_version;
    append[1].overwrite := true;
    stream_busy := false;
    undefine stream_slot;

  case C_MERGE:
    assert is_open(k) "MERGE into a slot that is not open";
    slot[k].reference[b] := slot[k].reference[b] + 1;
    merge_read.valid := true;
    merge_read.slot := k;
    merge_read.beat := b;
    merge_read.have_value := false;
    merge_read.wait_fill := slot[k].state = FILLING;
    merge_read.wait := slot[k].reads;

  case C_SEAL:
    assert is_open(k) "SEAL of a slot that is not open";
    slot[k].closing := true;

  case C_SUPERSEDE:
    assert (slot[k].closing | slot[k].state = SEALED) & !slot[k].superseded "SUPERSEDE of a copy that is not closed";
    slot[k].superseded := true;
    newest_valid[slot[k].page] := false;
    undefine newest_slot[slot[k].page];
    entry[entry_count].remove := true;
    entry[entry_count].page := slot[k].page;
    entry[entry_count].slot := k;
    entry[entry_count].phase := NEED_READ;
    entry_count := entry_count + 1;

  case C_RELEASE:
    assert slot[k].state = SEALED "RELEASE of a slot that is not sealed";
    slot[k].state := RELEASING;
    if newest_valid[slot[k].page] & newest_slot[slot[k].page] = k then
      newest_valid[slot[k].page] := false;
      undefine newest_slot[slot[k].page];
    endif;
    if !slot[k].superseded then
      entry[entry_count].remove := true;
      entry[entry_count].page := slot[k].page;
      entry[entry_count].slot := k;
      entry[entry_count].phase := NEED_READ;
      entry_count := entry_count + 1;
    endif;

  case C_READ:
    assert slot[k].state != FREE & slot[k].state != RELEASING "READ of a slot that holds no page";
    reads[read_count].slot := k;
    reads[read_count].beat := b;
    reads[read_count].expected := slot[k].reference[b];
    reads[read_count].wait_fill := slot[k].state = FILLING & !slot[k].written[b];
    reads[read_count].wait_merge := 0;
    if merge_read.valid & merge_read.slot = k & merge_read.beat = b then
      reads[read_count].wait_merge := 1;
    endif;
    if merge_write.valid & merge_write.slot = k & merge_write.beat = b then
      reads[read_count].wait_merge := reads[read_count].wait_merge + 1;
    endif;
    read_count := read_count + 1;
    slot[k].reads := slot[k].reads + 1;
  endswitch;

  -- lookup accepted this cycle, with the answer it must give
  if lookup then
    lookup_address.valid := true;
    lookup_address.page := lookup_page;
    lookup_address.then_hit := newest_valid[lookup_page];
    if newest_valid[lookup_page] then
      lookup_address.then_slot := newest_slot[lookup_page];
    endif;
  endif;
end;

-- HUB RULES FOR EACH CYCLE'S INPUTS
function head_ready(): boolean;
begin
  return read_count > 0
         & reads[0].wait_merge = 0
         & (!reads[0].wait_fill | slot[reads[0].slot].written[reads[0].beat]);
end;

function command_legal(command: command_t; page: page_t; k: slot_t; b: beat_t): boolean;
begin
  switch command
  case C_NONE:
    return true;
  case C_NEW:
    return !stream_busy & !append[0].valid & slot[k].state = FREE & !newest_valid[page]
           & entry_count < ENTRIES & next_version < MAX_VERSION
           & forall j: slot_t do j >= k | slot[j].state != FREE endforall;
  case C_OVERWRITE:
    return !stream_busy & !append[0].valid & open_copy(page) & newest_slot[page] = k
           & slot[k].state = STAGED & next_version < MAX_VERSION;
  case C_BEAT:
    return stream_busy & !append[1].valid;
  case C_MERGE:
    return !stream_busy & open_copy(page) & newest_slot[page] = k & !merge_read.valid
           & slot[k].reference[b] < MAX_VERSION;
  case C_SEAL:
    return is_open(k);
  case C_SUPERSEDE:
    return slot[k].state != FREE & (slot[k].closing | slot[k].state = SEALED) & !slot[k].superseded
           & entry_count < ENTRIES;
  case C_RELEASE:
    return slot[k].state = SEALED & entry_count < ENTRIES;
  case C_READ:
    return newest_valid[page] & newest_slot[page] = k & read_count < READ_QUEUE;
  endswitch;
end;

ruleset command: command_t; page: page_t; k: slot_t; b: beat_t; lookup: boolean; lookup_page: page_t; go: boolean do
  rule "clock"
    command_legal(command, page, k, b)
    & (command = C_NONE | command = C_NEW | command = C_OVERWRITE | command = C_MERGE | command = C_READ | page = 0)
    & (command = C_READ | b = 0)
    & (command != C_NONE & command != C_BEAT | k = 0)
    & lookup_page = 0
    & (!lookup | (!map_starved() & !lookup_address.valid & !lookup_data.valid & !lookup_compare.valid))
    & (!go | head_ready())
  ==>
  begin
    cycle(command, page, k, b, lookup, lookup_page, go);
  endrule;
endruleset;

-- RESET
startstate
begin
  for k: slot_t do
    undefine slot[k];
    slot[k].state := FREE;
    slot[k].reads := 0;
    slot[k].overflow := false;
  endfor;
  undefine way;
  way.valid := false;
  for g: beat_t do
    undefine append[g];
    append[g].valid := false;
  endfor;
  undefine merge_read;
  merge_read.valid := false;
  undefine merge_write;
  merge_write.valid := false;
  undefine entry;
  entry_count := 0;
  starve := 0;
  undefine lookup_address;
  lookup_address.valid := false;
  undefine lookup_data;
  lookup_data.valid := false;
  undefine lookup_compare;
  lookup_compare.valid := false;
  undefine reads;
  read_count := 0;
  stream_busy := false;
  undefine stream_slot;
  for p: page_t do
    newest_valid[p] := false;
    undefine newest_slot[p];
  endfor;
  next_version := 1;
endstartstate;

-- PROGRESS
-- With the hub giving a go to a ready head and holding lookups back, pending work must always
-- have a step that can be taken. A circular wait (an overwrite waiting for a read that waits
-- for the overwrite's beat) fails here.
function append_can_write(g: beat_t): boolean;
begin
  return append[g].valid
         & (!append[g].overwrite
            | (slot[append[g].slot].overwrite_wait = 0 & !merge_older_than_fill(append[g].slot)));
end;

function merge_can_move(): boolean;
begin
  return (merge_write.valid & merge_write.wait = 0)
         | (merge_read.valid & !merge_read.have_value
            & (!merge_read.wait_fill | slot[merge_read.slot].written[merge_read.beat])
            & !(merge_write.valid & merge_write.slot = merge_read.slot & merge_write.beat = merge_read.beat
                & merge_read.wait_fill & !merge_write.wait_fill))
         | (merge_read.valid & merge_read.have_value & !merge_write.valid);
end;

invariant "pending work can always progress"
  (read_count > 0 | append[0].valid | append[1].valid | merge_read.valid | merge_write.valid)
  -> (head_ready() | append_can_write(0) | append_can_write(1) | merge_can_move() | stream_busy);
