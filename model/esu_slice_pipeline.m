-- SIZES
const
  SLOTS: 2;
  PAGES: 2;                    -- both pages map to the one modelled set
  BEATS: 2;                    -- beat b is in bank group b
  MAX_VERSION: 3;
  ENTRIES: 2;                  -- in-flight allocation table
  READ_QUEUE: 2;               -- reads accepted and not retired, the streaming one included
  STARVE_LIMIT: 1;             -- cycles an in-flight entry waits before map_starved

  -- Cycles an in-flight entry stays visible to lookups after its map write. A lookup reads the
  -- map two cycles before it compares the in-flight table, so anything less loses the entry.
  RETIRE_HOLD: 2;

  -- OPTIONS
  LOOKUPS: 1;                  -- 0 leaves out lookups and the map updates they compare
  REFILLS: 0;                  -- 1 adds refills, which stream both beats
  MERGE_BEATS: 1;              -- beats that write-throughs may go to, from beat 0
  DRAIN: 0;                    -- 1 drains a sealed page before its release
  READ_LATENCY: 0;             -- 1 puts a read's first bank access in the cycle after its go
  REGISTERED_FLAGS: 0;         -- 1 decides bank access from the state at the start of the cycle
  OLD_LINE_REGISTER: 0;        -- 1 adds the proposed old-line register to each group
  AGE_LIMIT: 2;                -- cycles before a merge goes ahead of appends (16 in the slice)
  FIRST_SELECT: 0;             -- 1 picks the register by the read's merge count, as first proposed
  FIRST_LOAD: 0;               -- 1 lets a forwarded merge claim the register, as first proposed
  OTHER_TRAFFIC: 0;            -- 1 lets reads and appends of pages not modelled take a group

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
  age_t: 0..AGE_LIMIT;
  other_t: 0..BEATS;                       -- group taken by another page's access, BEATS for none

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
    drained: array[beat_t] of boolean;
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
    holds: boolean;                        -- has the group's old-line register
    age: age_t;
  end;

  -- OLD-LINE REGISTER, ONE PER GROUP
  old_line_t: record
    held: boolean;
    slot: slot_t;
    loaded: boolean;
    value: version_t;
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
  -- Entry 0 is the oldest read. Once started it streams one beat per cycle from the cycle after
  -- its go and retires with its last bank access.
  read_t: record
    slot: slot_t;
    refill: boolean;                       -- both beats, else the one line
    line: beat_t;
    started: boolean;
    next: beat_t;
    expected: array[beat_t] of version_t;
    wait_fill: array[beat_t] of boolean;
    wait_merge: 0..2;                      -- merges of the slot accepted before the read
    clear_at_accept: boolean;              -- no merge of the slot pending at acceptance
    older: array[beat_t] of boolean;       -- accepted before the merge that holds the group's register
  end;

  command_t: enum { C_NONE, C_NEW, C_OVERWRITE, C_BEAT, C_MERGE, C_SEAL, C_SUPERSEDE, C_RELEASE, C_READ };

var
  slot: array[slot_t] of slot_rec_t;
  way: way_t;
  append: array[beat_t] of append_t;
  merge_read: merge_t;
  merge_write: merge_t;
  old_line: array[beat_t] of old_line_t;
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

-- READ STATE
function first_beat(r: read_t): beat_t;
begin
  if r.refill then
    return 0;
  endif;
  return r.line;
end;

function last_beat(r: read_t): beat_t;
begin
  if r.refill then
    return BEATS - 1;
  endif;
  return r.line;
end;

function read_ready(r: read_t): boolean;
begin
  if r.wait_merge != 0 then
    return false;
  endif;
  for g: beat_t do
    if (r.refill | g = r.line) & r.wait_fill[g] & !slot[r.slot].written[g] then
      return false;
    endif;
  endfor;
  return true;
end;

-- The hub gives a go to the oldest read not started. A go may come in the last cycle of a
-- running refill, as the next stream then follows without a gap. After a single line the ready
-- flag lags the go, so the next go waits until that stream has ended.
function go_allowed(): boolean;
begin
  if read_count = 0 then
    return false;
  endif;
  if !reads[0].started then
    return read_ready(reads[0]);
  endif;
  return READ_LATENCY = 1 & read_count > 1 & reads[0].refill & reads[0].next = last_beat(reads[0]) & read_ready(reads[1]);
end;

function marked_reads(g: beat_t): boolean;
begin
  return exists i: read_index_t do i < read_count & reads[i].older[g] endexists;
end;

function takes_old_line(i: read_index_t; g: beat_t): boolean;
begin
  if OLD_LINE_REGISTER = 0 then
    return false;
  endif;
  if !(old_line[g].held & old_line[g].loaded & old_line[g].slot = reads[i].slot) then
    return false;
  endif;
  if FIRST_SELECT = 1 then
    return reads[i].clear_at_accept;
  endif;
  return reads[i].older[g];
end;

function read_waits_on_merge(k: slot_t): boolean;
begin
  return exists i: read_index_t do i < read_count & reads[i].slot = k & reads[i].wait_merge > 0 endexists;
end;

-- A merge goes ahead of the appends once it has waited AGE_LIMIT cycles, or at once when a read
-- waits for it. Promotion changes the order only among accesses that are ready.
function promoted(m: merge_t): boolean;
begin
  return OLD_LINE_REGISTER = 1 & m.valid & (m.age = AGE_LIMIT | read_waits_on_merge(m.slot));
end;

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

-- BANK ACCESSES
procedure write_append(g: beat_t);
begin
  slot[append[g].slot].data[g] := append[g].version;
  slot[append[g].slot].written[g] := true;
  -- a read waits for the fill that was current when it was taken, not a later one
  for i: read_index_t do
    if i < read_count then
      if reads[i].slot = append[g].slot then
        reads[i].wait_fill[g] := false;
      endif;
    endif;
  endfor;
  undefine append[g];
  append[g].valid := false;
end;

procedure write_merge();
begin
  slot[merge_write.slot].data[merge_write.beat] := merge_write.value;
  for i: read_index_t do
    if i < read_count then
      if reads[i].slot = merge_write.slot & reads[i].wait_merge > 0 then
        reads[i].wait_merge := reads[i].wait_merge - 1;
      endif;
    endif;
  endfor;
  undefine merge_write;
  merge_write.valid := false;
end;

procedure read_merge_line();
begin
  merge_read.value := slot[merge_read.slot].data[merge_read.beat] + 1;
  merge_read.have_value := true;
  if merge_read.holds then
    old_line[merge_read.beat].loaded := true;
    old_line[merge_read.beat].value := slot[merge_read.slot].data[merge_read.beat];
  endif;
end;

procedure start_read();
var started: boolean;
begin
  assert go_allowed() "go for a read that is not ready";
  started := false;
  for i: read_index_t do
    if i < read_count & !started then
      if !reads[i].started then
        reads[i].started := true;
        reads[i].next := first_beat(reads[i]);
        started := true;
      endif;
    endif;
  endfor;
end;

-- ONE CLOCK CYCLE
-- Every decision below that a registered flag makes in the slice is taken from the state at the
-- start of the cycle.
procedure cycle(command: command_t; page: page_t; k: slot_t; b: beat_t; refill: boolean;
                lookup: boolean; lookup_page: page_t; go: boolean; other: other_t);
var group_busy: array[beat_t] of boolean;
    append_ok: array[beat_t] of boolean;
    merge_write_ok: boolean;
    merge_read_ok: boolean;
    merge_forward: boolean;
    write_first: boolean;
    read_first: boolean;
    release_line: array[beat_t] of boolean;
    line_free: array[beat_t] of boolean;
    port_busy: boolean;
    hit: boolean;
    hit_slot: slot_t;
    moved: boolean;
    v: version_t;
    g: beat_t;
    s: slot_t;
begin
  -- registered readiness
  for h: beat_t do
    group_busy[h] := false;
    append_ok[h] := append[h].valid
                    & (!append[h].overwrite
                       | (slot[append[h].slot].overwrite_wait = 0 & !merge_older_than_fill(append[h].slot)));
    release_line[h] := old_line[h].held & !marked_reads(h);
    line_free[h] := !old_line[h].held;
  endfor;
  merge_write_ok := merge_write.valid & merge_write.wait = 0;
  merge_read_ok := merge_read.valid & !merge_read.have_value
                   & (!merge_read.wait_fill | slot[merge_read.slot].written[merge_read.beat]);
  moved := false;
  write_first := merge_write_ok & (promoted(merge_write) | OLD_LINE_REGISTER = 0);
  read_first := merge_read_ok & promoted(merge_read);

  -- read stream: reads have first claim on a group
  if go & READ_LATENCY = 0 then
    start_read();
  endif;
  if read_count > 0 then
    if reads[0].started then
      g := reads[0].next;
      group_busy[g] := true;
      if takes_old_line(0, g) then
        assert old_line[g].value = reads[0].expected[g] "read returned data other than the newest accepted";
      else
        assert slot[reads[0].slot].data[g] = reads[0].expected[g] "read returned data other than the newest accepted";
      endif;
      if g = last_beat(reads[0]) then
        s := reads[0].slot;
        slot[s].reads := slot[s].reads - 1;
        if slot[s].overwrite_wait > 0 then
          slot[s].overwrite_wait := slot[s].overwrite_wait - 1;
        endif;
        if merge_read.valid & merge_read.slot = s & merge_read.wait > 0 then
          merge_read.wait := merge_read.wait - 1;
        endif;
        if merge_write.valid & merge_write.slot = s & merge_write.wait > 0 then
          merge_write.wait := merge_write.wait - 1;
        endif;
        for i: read_index_t do
          if i < read_count - 1 then
            reads[i] := reads[i + 1];
          endif;
        endfor;
        read_count := read_count - 1;
        undefine reads[read_count];
      else
        reads[0].next := g + 1;
      endif;
    endif;
  endif;
  if go & READ_LATENCY = 1 then
    start_read();
  endif;

  -- without registered flags, readiness follows the reads retired in this cycle
  if REGISTERED_FLAGS = 0 then
    for h: beat_t do
      append_ok[h] := append_can_write(h);
    endfor;
    merge_write_ok := merge_write.valid & merge_write.wait = 0;
    merge_read_ok := merge_read.valid & !merge_read.have_value
                     & (!merge_read.wait_fill | slot[merge_read.slot].written[merge_read.beat]);
    write_first := merge_write_ok & (promoted(merge_write) | OLD_LINE_REGISTER = 0);
    read_first := merge_read_ok & promoted(merge_read);
  endif;

  -- A read or append of a page not modelled can hold a group in any cycle, which covers every
  -- order that the real traffic can impose on the merges.
  if other != BEATS then
    group_busy[other] := true;
  endif;

  -- promoted merges, then appends (an overwrite waits for the reads and merges accepted before it)
  if write_first & !group_busy[merge_write.beat] then
    group_busy[merge_write.beat] := true;
    write_merge();
    merge_write_ok := false;
  endif;
  merge_forward := merge_write.valid & merge_read.valid
                   & merge_write.slot = merge_read.slot & merge_write.beat = merge_read.beat;
  if read_first & !merge_forward & !group_busy[merge_read.beat] then
    group_busy[merge_read.beat] := true;
    read_merge_line();
    merge_read_ok := false;
  endif;
  for h: beat_t do
    if append_ok[h] & !group_busy[h] then
      group_busy[h] := true;
      write_append(h);
    endif;
  endfor;

  -- merge write, then merge read with forwarding from the write stage
  if merge_write_ok & !group_busy[merge_write.beat] then
    group_busy[merge_write.beat] := true;
    write_merge();
  endif;
  merge_forward := merge_write.valid & merge_read.valid
                   & merge_write.slot = merge_read.slot & merge_write.beat = merge_read.beat;
  if merge_read_ok then
    if merge_forward then
      -- forward only within one fill; across an overwrite the new merge waits for the beat
      if !merge_read.wait_fill | merge_write.wait_fill then
        assert !merge_read.holds | FIRST_LOAD = 1 "a merge with the old-line register takes a forwarded line";
        merge_read.value := merge_write.value + 1;
        merge_read.have_value := true;
        if merge_read.holds then
          -- as first proposed, the register is loaded from the bank even when the line is forwarded
          old_line[merge_read.beat].loaded := true;
          old_line[merge_read.beat].value := slot[merge_read.slot].data[merge_read.beat];
        endif;
      endif;
    elsif !group_busy[merge_read.beat] then
      group_busy[merge_read.beat] := true;
      read_merge_line();
    endif;
  endif;
  if merge_read.valid & merge_read.have_value & !merge_write.valid then
    merge_write := merge_read;
    undefine merge_read;
    merge_read.valid := false;
  endif;
  if OLD_LINE_REGISTER = 1 then
    if merge_read.valid & merge_read.age < AGE_LIMIT then
      merge_read.age := merge_read.age + 1;
    endif;
    if merge_write.valid & merge_write.age < AGE_LIMIT then
      merge_write.age := merge_write.age + 1;
    endif;
  endif;

  -- drain: takes a group left free, always from the bank
  for h: beat_t do
    if DRAIN = 1 & !group_busy[h] then
      moved := false;
      for j: slot_t do
        if !moved & slot[j].state = SEALED & !slot[j].drained[h] then
          assert slot[j].data[h] = slot[j].reference[h] "drained beat misses an accepted write";
          slot[j].drained[h] := true;
          group_busy[h] := true;
          moved := true;
        endif;
      endfor;
      moved := false;
    endif;
  endfor;

  -- old-line register freed a cycle after its last older read retired
  for h: beat_t do
    if release_line[h] then
      undefine old_line[h];
      old_line[h].held := false;
    endif;
  endfor;

  -- fill complete
  for j: slot_t do
    if slot[j].state = FILLING & forall h: beat_t do slot[j].written[h] endforall then
      if !(stream_busy & stream_slot = j) then
        slot[j].state := STAGED;
      endif;
    endif;
  endfor;

  -- seal done: the latest fill written and no merge pending
  for j: slot_t do
    if slot[j].state = STAGED & slot[j].closing & !merge_busy_on(j) then
      for h: beat_t do
        assert slot[j].data[h] = slot[j].reference[h] "sealed page misses an accepted write";
        slot[j].drained[h] := DRAIN = 0;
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
    for h: beat_t do
      slot[k].written[h] := false;
      slot[k].data[h] := 0;
      slot[k].reference[h] := v;
      slot[k].drained[h] := DRAIN = 0;
    endfor;
    append[0].valid := true;
    append[0].slot := k;
    append[0].version := v;
    append[0].overwrite := false;
    if LOOKUPS = 1 then
      entry[entry_count].remove := false;
      entry[entry_count].page := page;
      entry[entry_count].slot := k;
      entry[entry_count].phase := NEED_READ;
      entry_count := entry_count + 1;
    endif;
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
    -- Merges still in the pipe were accepted before the overwrite. Their beat of the earlier fill
    -- is written, since the slot is staged, and the overwrite waits for them.
    if merge_read.valid & merge_read.slot = k then
      merge_read.wait_fill := false;
    endif;
    if merge_write.valid & merge_write.slot = k then
      merge_write.wait_fill := false;
    endif;
    for h: beat_t do
      slot[k].written[h] := false;
      slot[k].reference[h] := v;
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
    merge_read.holds := false;
    merge_read.age := 0;
    -- The register is taken as the merge enters, from its own flag, so two merges never take it.
    -- A merge of a line already in the merge pipe would take its line from there, so it waits
    -- for its older reads instead.
    if OLD_LINE_REGISTER = 1 & slot[k].reads > 0 & line_free[b]
       & (FIRST_LOAD = 1 | !(merge_write.valid & merge_write.slot = k & merge_write.beat = b)) then
      old_line[b].held := true;
      old_line[b].slot := k;
      old_line[b].loaded := false;
      for i: read_index_t do
        if i < read_count then
          if reads[i].slot = k then
            reads[i].older[b] := true;
          endif;
        endif;
      endfor;
      merge_read.holds := true;
      merge_read.wait := 0;
    endif;

  case C_SEAL:
    assert is_open(k) "SEAL of a slot that is not open";
    slot[k].closing := true;

  case C_SUPERSEDE:
    assert (slot[k].closing | slot[k].state = SEALED) & !slot[k].superseded "SUPERSEDE of a copy that is not closed";
    slot[k].superseded := true;
    newest_valid[slot[k].page] := false;
    undefine newest_slot[slot[k].page];
    if LOOKUPS = 1 then
      entry[entry_count].remove := true;
      entry[entry_count].page := slot[k].page;
      entry[entry_count].slot := k;
      entry[entry_count].phase := NEED_READ;
      entry_count := entry_count + 1;
    endif;

  case C_RELEASE:
    assert slot[k].state = SEALED "RELEASE of a slot that is not sealed";
    slot[k].state := RELEASING;
    if newest_valid[slot[k].page] & newest_slot[slot[k].page] = k then
      newest_valid[slot[k].page] := false;
      undefine newest_slot[slot[k].page];
    endif;
    if !slot[k].superseded & LOOKUPS = 1 then
      entry[entry_count].remove := true;
      entry[entry_count].page := slot[k].page;
      entry[entry_count].slot := k;
      entry[entry_count].phase := NEED_READ;
      entry_count := entry_count + 1;
    endif;

  case C_READ:
    assert slot[k].state != FREE & slot[k].state != RELEASING "READ of a slot that holds no page";
    reads[read_count].slot := k;
    reads[read_count].refill := refill;
    reads[read_count].line := b;
    reads[read_count].started := false;
    reads[read_count].next := 0;
    for h: beat_t do
      if refill | h = b then
        reads[read_count].expected[h] := slot[k].reference[h];
        reads[read_count].wait_fill[h] := slot[k].state = FILLING & !slot[k].written[h];
      else
        reads[read_count].expected[h] := 0;
        reads[read_count].wait_fill[h] := false;
      endif;
    endfor;
    reads[read_count].wait_merge := 0;
    if merge_read.valid & merge_read.slot = k then
      reads[read_count].wait_merge := 1;
    endif;
    if merge_write.valid & merge_write.slot = k then
      reads[read_count].wait_merge := reads[read_count].wait_merge + 1;
    endif;
    reads[read_count].clear_at_accept := FIRST_SELECT = 1 & reads[read_count].wait_merge = 0;
    for h: beat_t do
      reads[read_count].older[h] := false;
    endfor;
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
    return slot[k].state = SEALED & entry_count < ENTRIES
           & forall h: beat_t do slot[k].drained[h] endforall;
  case C_READ:
    return newest_valid[page] & newest_slot[page] = k & read_count < READ_QUEUE;
  endswitch;
end;

ruleset command: command_t; page: page_t; k: slot_t; b: beat_t; refill: boolean; lookup: boolean;
        lookup_page: page_t; go: boolean; other: other_t do
  rule "clock"
    -- fixed parameters first, so that the guard rejects them cheaply
    (OTHER_TRAFFIC = 1 | other = BEATS)
    & lookup_page = 0
    & (command = C_READ & REFILLS = 1 | !refill)
    & (!refill | b = 0)
    & (command = C_NONE | command = C_NEW | command = C_OVERWRITE | command = C_MERGE | command = C_READ | page = 0)
    & (command = C_READ | command = C_MERGE & b < MERGE_BEATS | b = 0)
    & (command != C_NONE & command != C_BEAT | k = 0)
    & (!lookup | (LOOKUPS = 1 & !map_starved() & !lookup_address.valid & !lookup_data.valid & !lookup_compare.valid))
    & command_legal(command, page, k, b)
    & (!go | go_allowed())
  ==>
  begin
    cycle(command, page, k, b, refill, lookup, lookup_page, go, other);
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
    undefine old_line[g];
    old_line[g].held := false;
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
invariant "pending work can always progress"
  (read_count > 0 | append[0].valid | append[1].valid | merge_read.valid | merge_write.valid)
  -> (go_allowed() | (read_count > 0 & reads[0].started) | append_can_write(0) | append_can_write(1)
      | merge_can_move() | stream_busy);

-- A read carries a mark only while the register it refers to is held for its slot.
invariant "a marked read refers to a held register"
  forall i: read_index_t do
    forall g: beat_t do
      (i < read_count & reads[i].older[g]) -> (old_line[g].held & old_line[g].slot = reads[i].slot)
    endforall
  endforall;
