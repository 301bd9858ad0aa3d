-- sizes
const
  SQ_COUNT: 2;
  SQ_SIZE: 3;
  SLOTS: 2;
  CQ_SIZE: 3;
  TAG_COUNT: 2;
  BE_COUNT: 2;
  BE_CREDITS: 2;
  BEATS: 4;
  STAGING: 1;

type
  sq_t: 0..SQ_COUNT-1;
  sq_index_t: 0..SQ_SIZE-1;
  slot_t: 0..SLOTS-1;
  entries_t: 0..SLOTS;
  sq_size_t: 0..SQ_SIZE;
  cq_index_t: 0..CQ_SIZE-1;
  tag_t: 0..TAG_COUNT-1;
  tags_t: 0..TAG_COUNT;
  be_t: 0..BE_COUNT-1;
  credit_t: 0..BE_CREDITS;
  staging_t: 0..STAGING-1;
  staging_count_t: 0..STAGING;

  -- beat BEATS means the command register is idle
  beat_t: 0..BEATS;

  -- inbound: nothing, a tail doorbell, one entry of a read completion, or a CQ head doorbell
  inbound_t: enum { IN_NONE, IN_DOORBELL_0, IN_DOORBELL_1, IN_ENTRY_0, IN_ENTRY_1, IN_HEAD };

  -- at most one of a credit pulse and pcie_tx_ready low in a cycle
  other_t: enum { OTHER_NONE, OTHER_PULSE_0, OTHER_PULSE_1, OTHER_TX_STALL };

  sq_state_t: record
    tail: sq_index_t;
    fetch: sq_index_t;
    head: sq_index_t;
    valid: array [slot_t] of boolean;
    fill_slot: slot_t;
    dispatch_slot: slot_t;
    read_open: boolean;
    read_slot: slot_t;
    read_left: entries_t;
  end;

  cq_state_t: record
    head: cq_index_t;
    tail: cq_index_t;
    phase: boolean;
    free: 0..CQ_SIZE-1;
  end;

  grant_t: record
    valid: boolean;
    sq: sq_t;
    slot: slot_t;
    tag: tag_t;
    be: be_t;
  end;

  link_t: record
    beat: beat_t;
    tag: tag_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

  entry_t: record
    valid: boolean;
    slot: cq_index_t;
    phase: boolean;
  end;

var
  sq: array [sq_t] of sq_state_t;
  cq: cq_state_t;
  tag_free: array [tag_t] of boolean;
  tag_map: array [tag_t] of sq_t;
  select: grant_t;
  dispatch: grant_t;
  link: array [be_t] of link_t;
  credit: array [be_t] of credit_t;
  owed: array [be_t] of credit_t;
  backend: array [be_t] of array [tag_t] of boolean;
  ret: stage_t;
  build: stage_t;
  staging: array [staging_t] of entry_t;
  staging_count: staging_count_t;
  tx: entry_t;

  host_next: cq_index_t;
  host_written: array [cq_index_t] of boolean;

-- helpers
function sq_next(i: sq_index_t): sq_index_t;
begin
  return (i + 1) % SQ_SIZE;
end;

function sq_distance(first: sq_index_t; last: sq_index_t): sq_index_t;
begin
  return (last + SQ_SIZE - first) % SQ_SIZE;
end;

function cq_distance(first: cq_index_t; last: cq_index_t): cq_index_t;
begin
  return (last + CQ_SIZE - first) % CQ_SIZE;
end;

function min(a: entries_t; b: sq_size_t): entries_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function buffered(q: sq_t): entries_t;
begin
  return sq_distance(sq[q].head, sq[q].fetch);
end;

function busy_tags(): tags_t;
var
  n: tags_t;
begin
  n := 0;
  for t: tag_t do
    if !tag_free[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_free_tag(): tags_t;
begin
  for t: tag_t do
    if tag_free[t] then
      return t;
    end;
  end;
  return TAG_COUNT;
end;

-- The dispatch register moves two cycles after select, so a link is eligible
-- when it will be idle or on its last beat then, and no command is already on
-- its way to it.
function link_eligible(b: be_t): boolean;
begin
  if credit[b] = 0 then
    return false;
  end;
  if dispatch.valid then
    if dispatch.be = b then
      return false;
    end;
  end;
  return link[b].beat = BEATS | link[b].beat >= BEATS - 3;
end;

function fetch_ready(q: sq_t): boolean;
begin
  return !sq[q].read_open & sq[q].fetch != sq[q].tail & SLOTS - buffered(q) >= 2;
end;

function first_link(): 0..BE_COUNT;
begin
  for b: be_t do
    if link_eligible(b) then
      return b;
    end;
  end;
  return BE_COUNT;
end;

-- A grant issues every other cycle, so select never runs in an update cycle.
-- The queue granted last sits out one more select, so that one queue is
-- granted at most every third cycle.
function queue_eligible(q: sq_t): boolean;
begin
  return !select.valid & !(dispatch.valid & dispatch.sq = q)
    & sq[q].valid[sq[q].dispatch_slot] & cq.free > 0 & lowest_free_tag() < TAG_COUNT
    & first_link() < BE_COUNT;
end;

startstate
begin
  for q: sq_t do
    sq[q].tail := 0;
    sq[q].fetch := 0;
    sq[q].head := 0;
    for s: slot_t do
      sq[q].valid[s] := false;
    end;
    sq[q].fill_slot := 0;
    sq[q].dispatch_slot := 0;
    sq[q].read_open := false;
    undefine sq[q].read_slot;
    undefine sq[q].read_left;
  end;
  cq.head := 0;
  cq.tail := 0;
  cq.phase := true;
  cq.free := CQ_SIZE - 1;
  for t: tag_t do
    tag_free[t] := true;
    undefine tag_map[t];
  end;
  select.valid := false;
  dispatch.valid := false;
  for b: be_t do
    link[b].beat := BEATS;
    undefine link[b].tag;
    credit[b] := BE_CREDITS;
    owed[b] := 0;
    for t: tag_t do
      backend[b][t] := false;
    end;
  end;
  ret.valid := false;
  build.valid := false;
  for i: staging_t do
    staging[i].valid := false;
  end;
  staging_count := 0;
  tx.valid := false;
  host_next := 0;
  for i: cq_index_t do
    host_written[i] := false;
  end;
  undefine select.sq;
  undefine select.slot;
  undefine select.tag;
  undefine select.be;
  undefine dispatch.sq;
  undefine dispatch.slot;
  undefine dispatch.tag;
  undefine dispatch.be;
  undefine ret.tag;
  undefine build.tag;
  for i: staging_t do
    undefine staging[i].slot;
    undefine staging[i].phase;
  end;
  undefine tx.slot;
  undefine tx.phase;
end;

-- one rule firing is one clock cycle, with the inputs and the arbiter's choice as parameters
ruleset
  inbound: inbound_t;
  other: other_t;
  returned: 0..TAG_COUNT;
  q_grant: 0..SQ_COUNT
do
  rule "cycle"
    (inbound = IN_DOORBELL_0 -> sq_distance(sq[0].tail, sq[0].head) != 1)
    & (inbound = IN_DOORBELL_1 -> sq_distance(sq[1].tail, sq[1].head) != 1)
    & (inbound = IN_ENTRY_0 -> sq[0].read_open)
    & (inbound = IN_ENTRY_1 -> sq[1].read_open)
    & (inbound = IN_HEAD -> host_written[cq.head])
    & (other = OTHER_PULSE_0 -> owed[0] > 0)
    & (other = OTHER_PULSE_1 -> owed[1] > 0)
    & (returned < TAG_COUNT -> exists b: be_t do backend[b][returned] end)
    & (q_grant < SQ_COUNT -> queue_eligible(q_grant))
    & (q_grant = SQ_COUNT -> !exists q: sq_t do queue_eligible(q) end)
  ==>
  var
    old_sq: array [sq_t] of sq_state_t;
    old_cq: cq_state_t;
    old_tag_free: array [tag_t] of boolean;
    released: 0..1;
    taken: 0..1;
    n: entries_t;
    e: entry_t;
    bypass: boolean;
    staged: boolean;
    fetched: boolean;
    tx_ready: boolean;
    dispatch_busy: boolean;
    select_tag: tags_t;
    select_link: 0..BE_COUNT;
    b: be_t;
    q_in: sq_t;
  begin
    old_sq := sq;
    old_cq := cq;
    old_tag_free := tag_free;
    select_tag := lowest_free_tag();
    select_link := first_link();

    tx_ready := other != OTHER_TX_STALL;
    dispatch_busy := dispatch.valid;

    -- completion write leaves
    if tx.valid & tx_ready then
      assert tx.slot = host_next "completion entries out of slot order";
      assert !host_written[tx.slot] "completion overwrites an unconsumed CQ slot";
      host_written[tx.slot] := true;
      host_next := (host_next + 1) % CQ_SIZE;
      tx.valid := false;
      undefine tx.slot;
      undefine tx.phase;
    end;

    -- build: CQ tail and phase, free the tag, then bypass or stage
    staged := false;
    if build.valid then
      e.valid := true;
      e.slot := cq.tail;
      e.phase := cq.phase;
      bypass := staging_count = 0 & !tx.valid;
      cover bypass "entry bypasses staging";
      cover !bypass "entry waits in staging";
      if bypass then
        tx := e;
      else
        assert staging_count < STAGING "staging overflow";
        staging[staging_count] := e;
        staging_count := staging_count + 1;
        staged := true;
      end;
      cq.tail := (cq.tail + 1) % CQ_SIZE;
      if cq.tail = 0 then
        cq.phase := !cq.phase;
      end;
      assert !tag_free[build.tag] "completion frees a tag that is already free";
      tag_free[build.tag] := true;
      undefine tag_map[build.tag];
      build.valid := false;
      undefine build.tag;
    end;

    -- staging to tx, unless staging was written in this cycle
    if !staged & !tx.valid & staging_count > 0 then
      tx := staging[0];
      for i: staging_t do
        if i + 1 < staging_count then
          staging[i] := staging[i + 1];
        end;
      end;
      staging[staging_count - 1].valid := false;
      undefine staging[staging_count - 1].slot;
      undefine staging[staging_count - 1].phase;
      staging_count := staging_count - 1;
    end;

    -- return register and tag map read, after the tag map write of an update cycle
    cover ret.valid & select.valid "completion waits for the tag map write";
    if ret.valid & staging_count < STAGING & !select.valid then
      build := ret;
      ret.valid := false;
      undefine ret.tag;
    end;
    if returned < TAG_COUNT & !ret.valid then
      for b: be_t do
        if backend[b][returned] then
          backend[b][returned] := false;
        end;
      end;
      ret.valid := true;
      ret.tag := returned;
    end;

    -- links: one beat a cycle, then the dispatch register may load the register
    for b: be_t do
      if link[b].beat < BEATS then
        if link[b].beat = BEATS - 1 then
          assert !backend[b][link[b].tag] "back end receives a tag twice";
          backend[b][link[b].tag] := true;
          undefine link[b].tag;
          assert owed[b] < BE_CREDITS "back end receives without a credit";
          owed[b] := owed[b] + 1;
        end;
        link[b].beat := link[b].beat + 1;
      end;
    end;
    if dispatch.valid then
      assert link[dispatch.be].beat = BEATS "command register overwritten";
      link[dispatch.be].beat := 0;
      link[dispatch.be].tag := dispatch.tag;
      dispatch.valid := false;
      undefine dispatch.sq;
      undefine dispatch.slot;
      undefine dispatch.tag;
      undefine dispatch.be;
    end;
    if other = OTHER_PULSE_0 | other = OTHER_PULSE_1 then
      b := other = OTHER_PULSE_1 ? 1 : 0;
      owed[b] := owed[b] - 1;
      credit[b] := credit[b] + 1;
    end;

    -- grant update, while the bank read fills the dispatch register
    taken := 0;
    if select.valid then
      assert old_sq[select.sq].valid[select.slot] "slot granted twice or before it is valid";
      assert old_tag_free[select.tag] "grant without a free tag";
      assert credit[select.be] > 0 "grant without a credit";
      assert old_cq.free > 0 "grant without CQ room";
      sq[select.sq].valid[select.slot] := false;
      sq[select.sq].dispatch_slot := (select.slot + 1) % SLOTS;
      sq[select.sq].head := sq_next(sq[select.sq].head);
      tag_free[select.tag] := false;
      tag_map[select.tag] := select.sq;
      credit[select.be] := credit[select.be] - 1;
      taken := 1;
      dispatch := select;
      select.valid := false;
      undefine select.sq;
      undefine select.slot;
      undefine select.tag;
      undefine select.be;
    end;

    -- grant select reads the tables as they were at the start of the cycle
    if q_grant < SQ_COUNT then
      cover link[select_link].beat < BEATS "grant to a link that is still sending";
      cover dispatch_busy "grant while the previous command waits in the dispatch register";
      select.valid := true;
      select.sq := q_grant;
      select.slot := old_sq[q_grant].dispatch_slot;
      select.tag := select_tag;
      select.be := select_link;
    end;

    -- inbound port
    released := 0;
    q_in := (inbound = IN_DOORBELL_1 | inbound = IN_ENTRY_1) ? 1 : 0;
    if inbound = IN_DOORBELL_0 | inbound = IN_DOORBELL_1 then
      sq[q_in].tail := sq_next(sq[q_in].tail);
    elsif inbound = IN_ENTRY_0 | inbound = IN_ENTRY_1 then
      assert !sq[q_in].valid[sq[q_in].read_slot] "read completion overwrites a valid slot";
      sq[q_in].valid[sq[q_in].read_slot] := true;
      sq[q_in].read_slot := (sq[q_in].read_slot + 1) % SLOTS;
      sq[q_in].read_left := sq[q_in].read_left - 1;
      if sq[q_in].read_left = 0 then
        sq[q_in].read_open := false;
        undefine sq[q_in].read_slot;
        undefine sq[q_in].read_left;
      end;
    elsif inbound = IN_HEAD then
      host_written[cq.head] := false;
      released := 1;
    end;

    -- the head doorbell and the grant update meet on the free count
    if released = 1 then
      assert cq_distance(cq.head, cq.tail) >= 1 "head doorbell beyond the posted entries";
      cq.head := (cq.head + 1) % CQ_SIZE;
    end;
    cover released = 1 & taken = 1 "head doorbell and grant update in one cycle";
    cq.free := cq.free + released - taken;

    -- fetch: one request a cycle, lowest queue number first
    fetched := false;
    for q: sq_t do
      if !fetched & fetch_ready(q) then
        fetched := true;
        n := min(SLOTS - buffered(q), sq_distance(sq[q].fetch, sq[q].tail));
        n := min(n, SQ_SIZE - sq[q].fetch);
        sq[q].read_open := true;
        sq[q].read_slot := sq[q].fill_slot;
        sq[q].read_left := n;
        sq[q].fill_slot := (sq[q].fill_slot + n) % SLOTS;
        sq[q].fetch := (sq[q].fetch + n) % SQ_SIZE;
      end;
    end;
  end;
end;

-- checks
cover "grant held by a full CQ"
  exists q: sq_t do
    sq[q].valid[sq[q].dispatch_slot] & !select.valid & cq.free = 0
    & lowest_free_tag() < TAG_COUNT & first_link() < BE_COUNT
  end;

cover "grant held by the links"
  exists q: sq_t do
    sq[q].valid[sq[q].dispatch_slot] & !select.valid & cq.free > 0
    & lowest_free_tag() < TAG_COUNT & first_link() = BE_COUNT
  end;

invariant "CQ free count matches reserved and posted slots"
  cq.free + busy_tags() + cq_distance(cq.head, cq.tail) = CQ_SIZE - 1;

invariant "every busy tag at exactly one place"
  forall t: tag_t do
    !tag_free[t] ->
      ((dispatch.valid & dispatch.tag = t ? 1 : 0)
       + (ret.valid & ret.tag = t ? 1 : 0)
       + (build.valid & build.tag = t ? 1 : 0)
       + (exists b: be_t do link[b].beat < BEATS & link[b].tag = t end ? 1 : 0)
       + (exists b: be_t do backend[b][t] end ? 1 : 0)) = 1
  end;

invariant "credits conserved"
  forall b: be_t do
    credit[b] + owed[b] + (link[b].beat < BEATS ? 1 : 0) + (dispatch.valid & dispatch.be = b ? 1 : 0) = BE_CREDITS
  end;

invariant "buffer occupancy matches the pointers"
  forall q: sq_t do
    buffered(q) <= SLOTS
    & (sq[q].fill_slot = (sq[q].dispatch_slot + buffered(q)) % SLOTS)
  end;
