-- sizes
const
  SQ_COUNT: 2;
  CQ_COUNT: 2;
  TAG_COUNT: 2;
  BE_COUNT: 2;
  BE_CREDITS: 1;
  SLOTS: 4;
  SQ_MAX: 5;
  CQ_MAX: 4;
  ADMIN_SQ_SIZE: 3;
  IO_SQ_SIZE: 5;
  ADMIN_CQ_SIZE: 4;
  IO_CQ_SIZE: 3;
  PAGE_ENTRIES: 4;
  MRRS_ENTRIES: 4;
  STAGING: 1;
  FAULTS: 1;
  ADMIN_COMMANDS: 0;
  AER_COMMANDS: 0;
  IO_COMMANDS: 1;
  ADMIN: 0;
  IO: 1;

type
  sq_t: 0..SQ_COUNT-1;
  cq_t: 0..CQ_COUNT-1;
  tag_t: scalarset(TAG_COUNT);
  be_t: scalarset(BE_COUNT);
  slot_t: 0..SLOTS-1;
  sq_index_t: 0..SQ_MAX-1;
  sq_size_t: 0..SQ_MAX;
  cq_index_t: 0..CQ_MAX-1;
  cq_size_t: 0..CQ_MAX;
  entries_t: 0..SLOTS;
  credit_t: 0..BE_CREDITS;
  staging_t: 0..STAGING-1;
  staging_count_t: 0..STAGING;

  sq_mode_t: enum { SQ_OFF, SQ_ON, SQ_STOPPED, SQ_DRAINING };
  cq_mode_t: enum { CQ_OFF, CQ_ON, CQ_DRAINING };
  sq_owner_t: enum { HOST, ENGINE, DISPATCHED };

  -- slot and lap make the command identifier and stand for the whole entry
  command_t: record
    index: sq_index_t;
    lap: boolean;
    aer: boolean;
  end;

  entry_t: record
    cq: cq_t;
    slot: cq_index_t;
    phase: boolean;
    sq: sq_t;
    command: command_t;
    sq_head: sq_index_t;
  end;

  engine_sq_t: record
    mode: sq_mode_t;
    size: sq_size_t;
    tail: sq_index_t;
    fetch: sq_index_t;
    head: sq_index_t;
    valid: array [slot_t] of boolean;
    entry: array [slot_t] of command_t;
    dispatch_slot: slot_t;
    read_open: boolean;
    read_first: slot_t;
    read_count: entries_t;
    read_received: entries_t;
    outstanding: 0..TAG_COUNT + 1;
  end;

  engine_cq_t: record
    mode: cq_mode_t;
    size: cq_size_t;
    head: cq_index_t;
    tail: cq_index_t;
    phase: boolean;
    free: 0..CQ_MAX-1;
  end;

  tag_entry_t: record
    busy: boolean;
    sq: sq_t;
    cq: cq_t;
    command: command_t;
  end;

  link_t: record
    busy: boolean;
    tag: tag_t;
  end;

  read_t: record
    open: boolean;
    next: sq_index_t;
    remaining: entries_t;
  end;

  host_sq_t: record
    live: boolean;
    tail: sq_index_t;
    lap: boolean;
    head: sq_index_t;
    memory: array [sq_index_t] of command_t;
    owner: array [sq_index_t] of sq_owner_t;
    pending: array [sq_index_t] of array [boolean] of boolean;
    aer_pending: boolean;
  end;

  host_cq_t: record
    live: boolean;
    head: cq_index_t;
    phase: boolean;
    write_next: cq_index_t;
    memory: array [cq_index_t] of boolean;
    written: array [cq_index_t] of boolean;
  end;

var
  sq: array [sq_t] of engine_sq_t;
  cq: array [cq_t] of engine_cq_t;
  tag_map: array [tag_t] of tag_entry_t;
  link: array [be_t] of link_t;
  credit: array [be_t] of credit_t;
  staging: array [staging_t] of entry_t;
  staging_count: staging_count_t;
  side_busy: boolean;
  side_entry: tag_entry_t;

  read: array [sq_t] of read_t;

  backend_holds: array [be_t] of array [tag_t] of boolean;
  backend_credit_due: array [be_t] of credit_t;

  host_sq: array [sq_t] of host_sq_t;
  host_cq: array [cq_t] of host_cq_t;

  faults: 0..FAULTS;

-- ring arithmetic
function sq_next(i: sq_index_t; size: sq_size_t): sq_index_t;
begin
  return (i + 1) % size;
end;

function sq_distance(first: sq_index_t; last: sq_index_t; size: sq_size_t): sq_index_t;
begin
  return (last + size - first) % size;
end;

function cq_next(i: cq_index_t; size: cq_size_t): cq_index_t;
begin
  return (i + 1) % size;
end;

function cq_distance(first: cq_index_t; last: cq_index_t; size: cq_size_t): cq_index_t;
begin
  return (last + size - first) % size;
end;

function min(a: entries_t; b: sq_size_t): entries_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function binding(q: sq_t): cq_t;
begin
  return q;
end;

function buffered(q: sq_t): entries_t;
begin
  return sq_distance(sq[q].head, sq[q].fetch, sq[q].size);
end;

function reserved(c: cq_t): cq_index_t;
begin
  return cq[c].size - 1 - cq[c].free - cq_distance(cq[c].head, cq[c].tail, cq[c].size);
end;

function staged_for(c: cq_t): boolean;
begin
  for i: staging_t do
    if i < staging_count then
      if staging[i].cq = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function tags_of(q: sq_t): 0..TAG_COUNT;
var
  n: 0..TAG_COUNT;
begin
  n := 0;
  for t: tag_t do
    if tag_map[t].busy then
      if tag_map[t].sq = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function nothing_pending(q: sq_t): boolean;
begin
  return forall i: sq_index_t do
    !host_sq[q].pending[i][false] & !host_sq[q].pending[i][true]
  end;
end;

function side_of(q: sq_t): 0..1;
begin
  if side_busy then
    if side_entry.sq = q then
      return 1;
    end;
  end;
  return 0;
end;

-- engine tables
procedure clear_slot(q: sq_t; s: slot_t);
begin
  sq[q].valid[s] := false;
  undefine sq[q].entry[s];
end;

procedure close_read(q: sq_t);
begin
  sq[q].read_open := false;
  undefine sq[q].read_first;
  undefine sq[q].read_count;
  undefine sq[q].read_received;
end;

procedure sq_off(q: sq_t);
begin
  sq[q].mode := SQ_OFF;
  undefine sq[q].tail;
  undefine sq[q].fetch;
  undefine sq[q].head;
  undefine sq[q].dispatch_slot;
  for s: slot_t do
    clear_slot(q, s);
  end;
  close_read(q);
  sq[q].outstanding := 0;
end;

procedure cq_off(c: cq_t);
begin
  cq[c].mode := CQ_OFF;
  undefine cq[c].head;
  undefine cq[c].tail;
  undefine cq[c].phase;
  cq[c].free := 0;
end;

procedure free_tag(t: tag_t);
begin
  tag_map[t].busy := false;
  undefine tag_map[t].sq;
  undefine tag_map[t].cq;
  undefine tag_map[t].command;
end;

-- host side
procedure host_sq_create(q: sq_t);
begin
  assert nothing_pending(q) "queue created with commands outstanding";
  host_sq[q].live := true;
  host_sq[q].tail := 0;
  host_sq[q].lap := false;
  host_sq[q].head := 0;
  for i: sq_index_t do
    undefine host_sq[q].memory[i];
    host_sq[q].owner[i] := HOST;
  end;
end;

procedure host_sq_delete(q: sq_t);
begin
  host_sq[q].live := false;
  undefine host_sq[q].tail;
  undefine host_sq[q].lap;
  undefine host_sq[q].head;
  for i: sq_index_t do
    undefine host_sq[q].memory[i];
    host_sq[q].owner[i] := HOST;
  end;
end;

-- commands never dispatched are aborted with their queue
procedure host_sq_abort(q: sq_t);
begin
  for i: sq_index_t do
    if host_sq[q].owner[i] = ENGINE then
      host_sq[q].pending[i][host_sq[q].memory[i].lap] := false;
      if host_sq[q].memory[i].aer then
        host_sq[q].aer_pending := false;
      end;
    end;
  end;
end;

-- the host clears CQ memory before it creates the queue, so every phase reads 0
procedure host_cq_create(c: cq_t);
begin
  host_cq[c].live := true;
  host_cq[c].head := 0;
  host_cq[c].phase := true;
  host_cq[c].write_next := 0;
  for i: cq_index_t do
    host_cq[c].memory[i] := false;
    host_cq[c].written[i] := false;
  end;
end;

procedure host_cq_delete(c: cq_t);
begin
  host_cq[c].live := false;
  undefine host_cq[c].head;
  undefine host_cq[c].phase;
  undefine host_cq[c].write_next;
  for i: cq_index_t do
    undefine host_cq[c].memory[i];
    host_cq[c].written[i] := false;
  end;
end;

-- The host acts on the fields of an entry as soon as it lands, which is the
-- earliest it could, and frees its CQ slot only when the phase tag shows it.
procedure host_read_entry(e: entry_t);
var
  q: sq_t;
  i: sq_index_t;
begin
  q := e.sq;
  assert host_sq[q].pending[e.command.index][e.command.lap] "completion for a command that is not outstanding";
  host_sq[q].pending[e.command.index][e.command.lap] := false;
  if e.command.aer then
    host_sq[q].aer_pending := false;
  end;
  if host_sq[q].live then
    i := host_sq[q].head;
    while i != e.sq_head do
      assert host_sq[q].owner[i] = DISPATCHED "SQ head releases a slot not yet dispatched";
      host_sq[q].owner[i] := HOST;
      undefine host_sq[q].memory[i];
      i := sq_next(i, sq[q].size);
    end;
    host_sq[q].head := e.sq_head;
  end;
end;

-- configuration packets
procedure sq_context_write(q: sq_t; size: sq_size_t);
begin
  if sq[q].mode = SQ_OFF then
    sq[q].size := size;
  end;
end;

procedure sq_enable(q: sq_t);
begin
  if sq[q].mode = SQ_OFF & cq[binding(q)].mode = CQ_ON then
    sq[q].mode := SQ_ON;
    sq[q].tail := 0;
    sq[q].fetch := 0;
    sq[q].head := 0;
    sq[q].dispatch_slot := 0;
    host_sq_create(q);
  end;
end;

procedure sq_disable(q: sq_t);
begin
  if sq[q].mode = SQ_ON | sq[q].mode = SQ_STOPPED then
    sq[q].mode := SQ_DRAINING;
    for s: slot_t do
      clear_slot(q, s);
    end;
    host_sq[q].live := false;
  end;
end;

procedure cq_disable(c: cq_t);
begin
  if cq[c].mode = CQ_ON & forall q: sq_t do binding(q) != c | sq[q].mode = SQ_OFF end then
    cq[c].mode := CQ_DRAINING;
  end;
end;

procedure cq_enable(c: cq_t; size: cq_size_t);
begin
  if cq[c].mode = CQ_OFF then
    cq[c].mode := CQ_ON;
    cq[c].size := size;
    cq[c].head := 0;
    cq[c].tail := 0;
    cq[c].phase := true;
    cq[c].free := size - 1;
    host_cq_create(c);
  end;
end;

-- doorbells are checked before they are written
procedure sq_tail_doorbell(q: sq_t; value: sq_size_t);
begin
  if sq[q].mode = SQ_ON | sq[q].mode = SQ_STOPPED then
    if value < sq[q].size then
      sq[q].tail := value;
    end;
  end;
end;

procedure cq_head_doorbell(c: cq_t; value: cq_size_t);
begin
  if cq[c].mode != CQ_OFF then
    if value < cq[c].size then
      if cq_distance(cq[c].head, value, cq[c].size) <= cq_distance(cq[c].head, cq[c].tail, cq[c].size) then
        cq[c].free := cq[c].free + cq_distance(cq[c].head, value, cq[c].size);
        cq[c].head := value;
      end;
    end;
  end;
end;

-- poster
procedure post(t: tag_entry_t);
var
  e: entry_t;
  c: cq_t;
begin
  c := t.cq;
  assert cq[c].mode != CQ_OFF "completion for a CQ that is off";
  assert staging_count < STAGING "staging overflow";
  e.cq := c;
  e.slot := cq[c].tail;
  e.phase := cq[c].phase;
  e.sq := t.sq;
  e.command := t.command;
  e.sq_head := sq[t.sq].head;
  sq[t.sq].outstanding := sq[t.sq].outstanding - 1;
  staging[staging_count] := e;
  staging_count := staging_count + 1;
  cq[c].tail := cq_next(cq[c].tail, cq[c].size);
  if cq[c].tail = 0 then
    cq[c].phase := !cq[c].phase;
  end;
end;

-- An AER completion in the side buffer still counts as outstanding, so that
-- the drain of SQ 0 waits until its entry has been built.
procedure complete(t: tag_t);
begin
  assert tag_map[t].busy "completion for a tag that is not outstanding";
  assert sq[tag_map[t].sq].outstanding > 0 "outstanding count underflow";
  if tag_map[t].command.aer then
    if cq[ADMIN].free > 0 & !side_busy then
      cq[ADMIN].free := cq[ADMIN].free - 1;
      post(tag_map[t]);
    else
      assert !side_busy "side buffer overflow";
      side_busy := true;
      side_entry := tag_map[t];
    end;
  else
    post(tag_map[t]);
  end;
  free_tag(t);
end;

-- pcie_engine_up and be_link_up fall with the engine reset
procedure engine_reset();
begin
  for q: sq_t do
    sq_off(q);
    read[q].open := false;
    undefine read[q].next;
    undefine read[q].remaining;
    host_sq_delete(q);
    host_sq[q].aer_pending := false;
    for i: sq_index_t do
      host_sq[q].pending[i][false] := false;
      host_sq[q].pending[i][true] := false;
    end;
  end;
  for c: cq_t do
    cq_off(c);
    host_cq_delete(c);
  end;
  for t: tag_t do
    free_tag(t);
  end;
  for b: be_t do
    link[b].busy := false;
    undefine link[b].tag;
    credit[b] := 0;
    backend_credit_due[b] := BE_CREDITS;
    for t: tag_t do
      backend_holds[b][t] := false;
    end;
  end;
  for i: staging_t do
    undefine staging[i];
  end;
  staging_count := 0;
  side_busy := false;
  undefine side_entry;
end;

-- firmware sets up every queue right after reset
procedure create_all();
begin
  cq_enable(ADMIN, ADMIN_CQ_SIZE);
  cq_enable(IO, IO_CQ_SIZE);
  sq_context_write(ADMIN, ADMIN_SQ_SIZE);
  sq_enable(ADMIN);
  sq_context_write(IO, IO_SQ_SIZE);
  sq_enable(IO);
end;

startstate
begin
  faults := 0;
  engine_reset();
  for b: be_t do
    credit[b] := BE_CREDITS;
    backend_credit_due[b] := 0;
  end;
  create_all();
end;

-- host writes one command and rings the tail doorbell
ruleset q: sq_t; aer: boolean do
  rule "host submit"
    host_sq[q].live
    & sq_next(host_sq[q].tail, sq[q].size) != host_sq[q].head
    & !host_sq[q].pending[host_sq[q].tail][host_sq[q].lap]
    & (aer -> (q = ADMIN & AER_COMMANDS = 1 & !host_sq[q].aer_pending))
    & (!aer -> (q = ADMIN ? ADMIN_COMMANDS = 1 : IO_COMMANDS = 1))
  ==>
  var
    i: sq_index_t;
  begin
    i := host_sq[q].tail;
    assert host_sq[q].owner[i] = HOST "host writes a slot it does not own";
    host_sq[q].memory[i].index := i;
    host_sq[q].memory[i].lap := host_sq[q].lap;
    host_sq[q].memory[i].aer := aer;
    host_sq[q].owner[i] := ENGINE;
    host_sq[q].pending[i][host_sq[q].lap] := true;
    if aer then
      host_sq[q].aer_pending := true;
    end;
    host_sq[q].tail := sq_next(i, sq[q].size);
    if host_sq[q].tail = 0 then
      host_sq[q].lap := !host_sq[q].lap;
    end;

    assert sq[q].mode = SQ_ON | sq[q].mode = SQ_STOPPED "tail doorbell to a queue that is not enabled";
    sq_tail_doorbell(q, host_sq[q].tail);
    assert sq[q].tail = host_sq[q].tail "valid tail doorbell dropped";
  end;
end;

-- out-of-range doorbells are dropped
ruleset q: sq_t do
  rule "host bad tail doorbell"
    host_sq[q].live
  ==>
  var
    before: engine_sq_t;
  begin
    before := sq[q];
    sq_tail_doorbell(q, sq[q].size);
    assert sq[q] = before "out-of-range tail doorbell changed the queue";
  end;
end;

ruleset c: cq_t do
  rule "host bad head doorbell"
    host_cq[c].live & cq[c].mode != CQ_OFF & cq[c].head != cq[c].tail
  ==>
  var
    before: engine_cq_t;
  begin
    before := cq[c];
    cq_head_doorbell(c, cq_next(cq[c].tail, cq[c].size));
    assert cq[c] = before "head doorbell beyond the posted entries changed the CQ";
  end;
end;

-- fetch
ruleset q: sq_t do
  rule "fetch"
    sq[q].mode = SQ_ON
    & sq[q].fetch != sq[q].tail
    & !sq[q].read_open
    & SLOTS - buffered(q) >= 2
  ==>
  var
    n: entries_t;
    i: sq_index_t;
  begin
    n := min(SLOTS, SLOTS - buffered(q));
    n := min(n, sq_distance(sq[q].fetch, sq[q].tail, sq[q].size));
    n := min(n, sq[q].size - sq[q].fetch);
    n := min(n, PAGE_ENTRIES - sq[q].fetch % PAGE_ENTRIES);
    n := min(n, MRRS_ENTRIES);

    assert n > 0 "empty read";
    cover IO_COMMANDS = 0 | n = SLOTS "four-entry read";
    cover IO_COMMANDS = 0 | (n = sq[q].size - sq[q].fetch & n < sq_distance(sq[q].fetch, sq[q].tail, sq[q].size))
      "read stops at the queue wrap";
    cover IO_COMMANDS = 0 | (n = PAGE_ENTRIES - sq[q].fetch % PAGE_ENTRIES & n < sq[q].size - sq[q].fetch
      & n < sq_distance(sq[q].fetch, sq[q].tail, sq[q].size)) "read stops at a 4 KiB boundary";
    assert !read[q].open "second read open with one tag";
    assert sq[q].fetch + n <= sq[q].size "read crosses the queue wrap";
    assert sq[q].fetch / PAGE_ENTRIES = (sq[q].fetch + n - 1) / PAGE_ENTRIES "read crosses a 4 KiB boundary";
    i := sq[q].fetch;
    for k := 1 to n do
      assert host_sq[q].owner[i] = ENGINE "read of a slot the host has not released";
      i := sq_next(i, sq[q].size);
    end;

    read[q].open := true;
    read[q].next := sq[q].fetch;
    read[q].remaining := n;

    sq[q].read_open := true;
    sq[q].read_first := (sq[q].dispatch_slot + buffered(q)) % SLOTS;
    sq[q].read_count := n;
    sq[q].read_received := 0;
    sq[q].fetch := i;
  end;
end;

-- read completions split at any 64-byte boundary, in address order
ruleset q: sq_t; k: 1..SLOTS do
  rule "read completion"
    read[q].open & k <= read[q].remaining
  ==>
  var
    s: slot_t;
    i: sq_index_t;
  begin
    assert sq[q].read_open "read completion with no read open";
    assert sq[q].read_received + k <= sq[q].read_count "read completion beyond the request";
    cover IO_COMMANDS = 0 | (k < read[q].remaining & sq[q].read_received > 0) "read split into three or more completions";
    cover IO_COMMANDS = 0 | sq[q].mode = SQ_DRAINING "late read completion for a disabled queue";
    i := read[q].next;
    for j := 1 to k do
      s := (sq[q].read_first + sq[q].read_received) % SLOTS;
      if sq[q].mode != SQ_DRAINING then
        assert !sq[q].valid[s] "read completion overwrites a valid slot";
        sq[q].valid[s] := true;
        sq[q].entry[s] := host_sq[q].memory[i];
      end;
      sq[q].read_received := sq[q].read_received + 1;
      i := sq_next(i, sq[q].size);
    end;

    read[q].next := i;
    read[q].remaining := read[q].remaining - k;
    if read[q].remaining = 0 then
      read[q].open := false;
      undefine read[q].next;
      undefine read[q].remaining;
    end;
    if sq[q].read_received = sq[q].read_count then
      close_read(q);
    end;
  end;
end;

-- an error completion ends the request and stops fetching from the queue
ruleset q: sq_t do
  rule "read error completion"
    read[q].open & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    read[q].open := false;
    undefine read[q].next;
    undefine read[q].remaining;
    assert sq[q].read_open "error completion with no read open";
    cover sq[q].read_received > 0 | IO_COMMANDS = 0 "read error after part of the read arrived";
    sq[q].fetch := (sq[q].fetch + sq[q].size - (sq[q].read_count - sq[q].read_received)) % sq[q].size;
    close_read(q);
    if sq[q].mode = SQ_ON then
      sq[q].mode := SQ_STOPPED;
    end;
  end;
end;

-- grant and dispatch into a link command register
ruleset q: sq_t; t: tag_t; b: be_t do
  rule "grant"
    (sq[q].mode = SQ_ON | sq[q].mode = SQ_STOPPED)
    & sq[q].valid[sq[q].dispatch_slot]
    & cq[binding(q)].mode = CQ_ON
    & cq[binding(q)].free > (binding(q) = ADMIN & side_busy ? 1 : 0)
    & !tag_map[t].busy
    & credit[b] > 0
    & !link[b].busy
  ==>
  var
    c: cq_t;
    command: command_t;
  begin
    c := binding(q);
    command := sq[q].entry[sq[q].dispatch_slot];
    assert host_sq[q].owner[sq[q].head] = ENGINE "dispatch of a slot the engine does not own";
    assert command.index = sq[q].head "dispatched entry is not the one at the SQ head";
    assert host_sq[q].memory[sq[q].head] = command "dispatched command differs from the host entry";
    host_sq[q].owner[sq[q].head] := DISPATCHED;

    tag_map[t].busy := true;
    tag_map[t].sq := q;
    tag_map[t].cq := c;
    tag_map[t].command := command;
    sq[q].outstanding := sq[q].outstanding + 1;

    cover AER_COMMANDS = 0 | command.aer "AER dispatched";
    cover sq[q].mode = SQ_STOPPED "entry dispatched after a read error";

    -- an AER gives its CQ slot back at dispatch and takes one again at posting
    if !command.aer then
      cq[c].free := cq[c].free - 1;
    end;

    clear_slot(q, sq[q].dispatch_slot);
    sq[q].dispatch_slot := (sq[q].dispatch_slot + 1) % SLOTS;
    sq[q].head := sq_next(sq[q].head, sq[q].size);

    credit[b] := credit[b] - 1;
    link[b].busy := true;
    link[b].tag := t;
  end;
end;

-- back ends
ruleset b: be_t do
  rule "link transfer"
    link[b].busy
  ==>
  begin
    assert !backend_holds[b][link[b].tag] "back end already holds this tag";
    backend_holds[b][link[b].tag] := true;
    assert credit[b] < BE_CREDITS "credit counter overflow";
    credit[b] := credit[b] + 1;
    link[b].busy := false;
    undefine link[b].tag;
  end;

  rule "credit pulse after link up"
    backend_credit_due[b] > 0
  ==>
  begin
    cover exists t: tag_t do tag_map[t].busy end "credit returned after reset while commands are outstanding";
    backend_credit_due[b] := backend_credit_due[b] - 1;
    assert credit[b] < BE_CREDITS "credit counter overflow";
    credit[b] := credit[b] + 1;
  end;
end;

ruleset b: be_t; t: tag_t do
  rule "back-end completion"
    backend_holds[b][t]
    & staging_count < STAGING
    & (tag_map[t].command.aer -> !side_busy)
  ==>
  begin
    backend_holds[b][t] := false;
    complete(t);
    cover ADMIN_COMMANDS = 0 | side_busy "AER completion waits in the side buffer";
  end;
end;

rule "side buffer post"
  side_busy & cq[ADMIN].free > 0 & staging_count < STAGING
==>
begin
  cq[ADMIN].free := cq[ADMIN].free - 1;
  post(side_entry);
  side_busy := false;
  undefine side_entry;
end;

rule "completion write"
  staging_count > 0
==>
var
  e: entry_t;
  c: cq_t;
begin
  e := staging[0];
  c := e.cq;
  for i: staging_t do
    if i + 1 < staging_count then
      staging[i] := staging[i + 1];
    end;
  end;
  undefine staging[staging_count - 1];
  staging_count := staging_count - 1;

  assert host_cq[c].live "completion write to a CQ the host has deleted";
  assert e.slot = host_cq[c].write_next "completion entries out of slot order";
  assert !host_cq[c].written[e.slot] "completion overwrites an unconsumed CQ slot";
  host_cq[c].memory[e.slot] := e.phase;
  host_cq[c].written[e.slot] := true;
  host_cq[c].write_next := cq_next(e.slot, cq[c].size);
  host_read_entry(e);
end;

-- host takes k entries whose phase shows them new, then rings the head doorbell
ruleset c: cq_t; k: 1..CQ_MAX-1 do
  rule "host consume and ring"
    host_cq[c].live & host_cq[c].memory[host_cq[c].head] = host_cq[c].phase
  ==>
  var
    visible: boolean;
    i: cq_index_t;
    phase: boolean;
    free: 0..CQ_MAX-1;
  begin
    visible := true;
    i := host_cq[c].head;
    phase := host_cq[c].phase;
    for j := 1 to k do
      if visible & host_cq[c].memory[i] = phase then
        i := cq_next(i, cq[c].size);
        if i = 0 then
          phase := !phase;
        end;
      else
        visible := false;
      end;
    end;

    if visible then
      while host_cq[c].head != i do
        assert host_cq[c].written[host_cq[c].head] "host sees a stale entry as new";
        host_cq[c].written[host_cq[c].head] := false;
        host_cq[c].head := cq_next(host_cq[c].head, cq[c].size);
      end;
      host_cq[c].phase := phase;

      if cq[c].mode != CQ_OFF then
        free := cq[c].free + k;
        cq_head_doorbell(c, host_cq[c].head);
        assert cq[c].head = host_cq[c].head & cq[c].free = free "valid head doorbell dropped";
      end;
    end;
  end;
end;

-- firmware
ruleset q: sq_t do
  rule "firmware disable SQ"
    sq[q].mode = SQ_STOPPED | (q != ADMIN & sq[q].mode = SQ_ON & faults < FAULTS)
  ==>
  begin
    cover IO_COMMANDS = 0 | (sq[q].read_open & sq[q].outstanding > 0) "disable with a read open and commands outstanding";
    if sq[q].mode = SQ_ON then
      faults := faults + 1;
    end;
    sq_disable(q);
  end;

  rule "SQ drained"
    sq[q].mode = SQ_DRAINING & !sq[q].read_open & sq[q].outstanding = 0
  ==>
  begin
    host_sq_abort(q);
    sq_off(q);
  end;

  rule "firmware packets refused"
    sq[q].mode != SQ_OFF | cq[binding(q)].mode != CQ_ON
  ==>
  var
    before: engine_sq_t;
    before_cq: engine_cq_t;
  begin
    before := sq[q];
    before_cq := cq[binding(q)];
    if sq[q].mode = SQ_OFF then
      sq_enable(q);
      sq_disable(q);
    else
      sq_context_write(q, 4);
      sq_enable(q);
      cq_disable(binding(q));
    end;
    assert sq[q] = before & cq[binding(q)] = before_cq "configuration accepted in a state that refuses it";
  end;

  rule "firmware context write and enable SQ"
    sq[q].mode = SQ_OFF & cq[binding(q)].mode = CQ_ON & nothing_pending(q)
  ==>
  begin
    sq_context_write(q, q = ADMIN ? ADMIN_SQ_SIZE : IO_SQ_SIZE);
    sq_enable(q);
  end;
end;

ruleset c: cq_t do
  rule "firmware disable CQ"
    c != ADMIN & cq[c].mode = CQ_ON & sq[c].mode = SQ_OFF
  ==>
  begin
    cq_disable(c);
  end;

  rule "CQ drained"
    cq[c].mode = CQ_DRAINING & reserved(c) = 0 & !staged_for(c)
  ==>
  begin
    cover true "CQ disabled and drained";
    cq_off(c);
  end;

  rule "host deletes CQ"
    host_cq[c].live & cq[c].mode = CQ_OFF
    & forall i: cq_index_t do !host_cq[c].written[i] end
  ==>
  begin
    host_cq_delete(c);
  end;

  rule "firmware context write and enable CQ"
    c != ADMIN & cq[c].mode = CQ_OFF & !host_cq[c].live
  ==>
  begin
    cq_enable(c, IO_CQ_SIZE);
  end;
end;

rule "engine reset"
  faults < FAULTS
==>
begin
  cover (exists q: sq_t do read[q].open end) & (exists t: tag_t do tag_map[t].busy end)
    "reset with reads and commands outstanding";
  faults := faults + 1;
  engine_reset();
  create_all();
end;

-- checks
invariant "CQ free count within 0 to size-1"
  forall c: cq_t do
    cq[c].mode != CQ_OFF ->
      cq[c].free + cq_distance(cq[c].head, cq[c].tail, cq[c].size) <= cq[c].size - 1
  end;

invariant "every busy tag at exactly one place"
  forall t: tag_t do
    (tag_map[t].busy ->
      exists b: be_t do backend_holds[b][t] | (link[b].busy & link[b].tag = t) end)
    & (!tag_map[t].busy ->
      forall b: be_t do !backend_holds[b][t] & !(link[b].busy & link[b].tag = t) end)
    & forall b1: be_t do forall b2: be_t do
        (backend_holds[b1][t] & backend_holds[b2][t] -> b1 = b2)
        & !(backend_holds[b1][t] & link[b2].busy & link[b2].tag = t)
      end end
  end;

invariant "credits conserved"
  forall b: be_t do
    credit[b] + backend_credit_due[b] + (link[b].busy ? 1 : 0) = BE_CREDITS
  end;

invariant "outstanding count matches the tag map"
  forall q: sq_t do
    sq[q].outstanding = tags_of(q) + side_of(q)
  end;

invariant "new entry visible by its phase"
  forall c: cq_t do
    host_cq[c].live ->
      (host_cq[c].written[host_cq[c].head]
        -> host_cq[c].memory[host_cq[c].head] = host_cq[c].phase)
  end;

cover "SQ waits on a full CQ"
  exists q: sq_t do
    (sq[q].mode = SQ_ON & sq[q].valid[sq[q].dispatch_slot]
      & cq[binding(q)].free = 0 & exists t: tag_t do !tag_map[t].busy end)
  end;

-- an AER may stay at its back end for ever, so it does not count here
liveness "all submitted work completes"
  staging_count = 0 & !side_busy
  & forall q: sq_t do forall i: sq_index_t do forall lap: boolean do
      host_sq[q].pending[i][lap] ->
        exists t: tag_t do
          tag_map[t].busy & tag_map[t].sq = q & tag_map[t].command.aer
          & tag_map[t].command.index = i & tag_map[t].command.lap = lap
        end
    end end end;
