-- texel-line misses, fills and page-table misses of one partition and the spine

const
  TAPS: 2;
  MISS_REGS: 2;
  SETS: 2;
  WAYS: 2;
  BEATS: 4;
  MISS_DEPTH: 2;
  FILL_CREDITS: 4;
  PARTITIONS: 2;

type
  tap_id: 0..TAPS-1;
  miss_id: 0..MISS_REGS-1;
  set_id: 0..SETS-1;
  way_id: 0..WAYS-1;
  partition_id: 0..PARTITIONS-1;
  line_in_page: 0..1;

  -- V0 is not resident and falls back to V1; V3 is never looked up
  vpn_t: enum {V0, V1, V2, V3};
  sector_t: enum {SECTOR_LOW, SECTOR_HIGH};
  ppn_t: enum {NOT_RESIDENT, PAGE_A, PAGE_B};
  line_t: enum {A0, A1, B0};
  word_t: enum {WORD_A0, WORD_A1, WORD_B0, TORN};

  tap_state_t: enum {TAP_IDLE, TAP_TRANSLATE, TAP_READY, TAP_WAITING};
  tap_t: record
    state: tap_state_t;
    vpn: vpn_t;
    offset: line_in_page;
    line: line_t;
    expected: line_t;
    miss: miss_id;
  end;

  miss_state_t: enum {MISS_FREE, MISS_UNSENT, MISS_SENT};
  miss_t: record
    state: miss_state_t;
    line: line_t;
    way: way_id;
    beats: 0..BEATS;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  pt_entry_t: record
    valid: boolean;
    vpn: vpn_t;
    ppn: ppn_t;
  end;

  kind_t: enum {KIND_LINE, KIND_PAGE_TABLE};
  request_t: record
    kind: kind_t;
    miss: miss_id;
    partition: partition_id;
    line: line_t;
    sector: sector_t;
  end;

  beat_t: record
    kind: kind_t;
    miss: miss_id;
    partition: partition_id;
    line: line_t;
    sector: sector_t;
  end;

  pt_request_t: record
    valid: boolean;
    vpn: vpn_t;
  end;

  pt_reply_t: record
    valid: boolean;
    ppn: ppn_t;
  end;

  fetch_t: record
    valid: boolean;
    vpn: vpn_t;
    issued: boolean;
  end;

  outstanding_line_t: record
    valid: boolean;
    line: line_t;
    sent: 0..BEATS;
  end;

  outstanding_sector_t: record
    valid: boolean;
    sector: sector_t;
  end;

var
  -- partition 0: taps, translator, texel cache
  tap: array[tap_id] of tap_t;
  pt_cache: pt_entry_t;
  pt_pending: boolean;
  pt_pending_vpn: vpn_t;
  miss: array[miss_id] of miss_t;
  tags: array[set_id] of array[way_id] of tag_t;
  data: array[set_id] of array[way_id] of word_t;
  lru: array[set_id] of way_id;
  miss_credits: 0..MISS_DEPTH;

  -- partition 1 asks for translations only
  other_waiting: boolean;
  other_vpn: vpn_t;

  -- spine
  ptw_request: array[partition_id] of pt_request_t;
  ptw_reply: array[partition_id] of pt_reply_t;
  fetch: array[partition_id] of fetch_t;
  l2pt: array[0..1] of pt_entry_t;
  miss_queue: array[0..MISS_DEPTH-1] of miss_id;
  miss_count: 0..MISS_DEPTH;
  l2_request_valid: boolean;
  l2_request: request_t;
  fill_buffer: array[0..FILL_CREDITS-1] of beat_t;
  fill_count: 0..FILL_CREDITS;
  fill_step: 0..2;

  -- fabric
  credits: 0..FILL_CREDITS;
  outstanding_line: array[miss_id] of outstanding_line_t;
  outstanding_sector: array[partition_id] of outstanding_sector_t;

function page_table(v: vpn_t): ppn_t;
begin
  switch v
  case V1: return PAGE_A;
  case V2: return PAGE_B;
  else return NOT_RESIDENT;
  end;
end;

function sector_of(v: vpn_t): sector_t;
begin
  if v = V0 | v = V1 then return SECTOR_LOW; end;
  return SECTOR_HIGH;
end;

-- entry slot in the second-level cache: V0 and V2 share a row, V1 and V3 the other
function slot_of(v: vpn_t): 0..1;
begin
  if v = V0 | v = V2 then return 0; end;
  return 1;
end;

function sector_vpn(s: sector_t; slot: 0..1): vpn_t;
begin
  if s = SECTOR_LOW then
    if slot = 0 then return V0; else return V1; end;
  end;
  if slot = 0 then return V2; end;
  return V3;
end;

function line_of(p: ppn_t; o: line_in_page): line_t;
begin
  if p = PAGE_B then return B0; end;
  if o = 0 then return A0; end;
  return A1;
end;

function set_of(l: line_t): set_id;
begin
  if l = A1 then return 1; end;
  return 0;
end;

function word_of(l: line_t): word_t;
begin
  switch l
  case A0: return WORD_A0;
  case A1: return WORD_A1;
  else return WORD_B0;
  end;
end;

function other_way(w: way_id): way_id;
begin
  return 1 - w;
end;

function way_owned(s: set_id; w: way_id): boolean;
begin
  for m: miss_id do
    if miss[m].state != MISS_FREE & set_of(miss[m].line) = s & miss[m].way = w then
      return true;
    end;
  end;
  return false;
end;

procedure free_tap(t: tap_id);
begin
  tap[t].state := TAP_IDLE;
  undefine tap[t].vpn;
  undefine tap[t].offset;
  undefine tap[t].line;
  undefine tap[t].expected;
  undefine tap[t].miss;
end;

procedure free_miss(m: miss_id);
begin
  miss[m].state := MISS_FREE;
  undefine miss[m].line;
  undefine miss[m].way;
  undefine miss[m].beats;
end;

procedure push_fill(b: beat_t);
begin
  assert fill_count < FILL_CREDITS "fill buffer overflow";
  fill_buffer[fill_count] := b;
  fill_count := fill_count + 1;
end;

-- the head entry leaves and its credit goes back to the fabric
procedure pop_fill();
var i: 0..FILL_CREDITS;
begin
  i := 1;
  while i < fill_count do
    fill_buffer[i - 1] := fill_buffer[i];
    i := i + 1;
  end;
  undefine fill_buffer[fill_count - 1];
  fill_count := fill_count - 1;
  credits := credits + 1;
end;

startstate
begin
  for t: tap_id do
    free_tap(t);
  end;
  pt_cache.valid := false;
  undefine pt_cache.vpn;
  undefine pt_cache.ppn;
  pt_pending := false;
  undefine pt_pending_vpn;
  for m: miss_id do
    free_miss(m);
  end;
  for s: set_id do
    for w: way_id do
      tags[s][w].valid := false;
      undefine tags[s][w].line;
      undefine data[s][w];
    end;
    lru[s] := 0;
  end;
  miss_credits := MISS_DEPTH;
  other_waiting := false;
  undefine other_vpn;
  for p: partition_id do
    ptw_request[p].valid := false;
    undefine ptw_request[p].vpn;
    ptw_reply[p].valid := false;
    undefine ptw_reply[p].ppn;
    fetch[p].valid := false;
    undefine fetch[p].vpn;
    undefine fetch[p].issued;
    outstanding_sector[p].valid := false;
    undefine outstanding_sector[p].sector;
  end;
  for i: 0..1 do
    l2pt[i].valid := false;
    undefine l2pt[i].vpn;
    undefine l2pt[i].ppn;
  end;
  undefine miss_queue;
  miss_count := 0;
  l2_request_valid := false;
  undefine l2_request;
  undefine fill_buffer;
  fill_count := 0;
  fill_step := 0;
  credits := FILL_CREDITS;
  for m: miss_id do
    outstanding_line[m].valid := false;
    undefine outstanding_line[m].line;
    undefine outstanding_line[m].sent;
  end;
end;

-- new tap into the translator, which takes one tap at a time in order
ruleset t: tap_id; v: vpn_t; o: line_in_page do
  rule "tap arrives"
    tap[t].state = TAP_IDLE
    & v != V3
    & !(v = V2 & o = 1)
    & !exists u: tap_id do tap[u].state = TAP_TRANSLATE endexists
  ==>
  begin
    tap[t].state := TAP_TRANSLATE;
    tap[t].vpn := v;
    tap[t].offset := o;
    if v = V0 then
      tap[t].expected := line_of(page_table(V1), o);
    else
      tap[t].expected := line_of(page_table(v), o);
    end;
  end;
end;

-- first-level page-table cache, one entry, one blocking miss
ruleset t: tap_id do
  rule "translate"
    tap[t].state = TAP_TRANSLATE & !pt_pending
  ==>
  begin
    if pt_cache.valid & pt_cache.vpn = tap[t].vpn then
      if pt_cache.ppn = NOT_RESIDENT then
        assert tap[t].vpn = V0 "fallback from a level without a coarser one";
        tap[t].vpn := V1;
      else
        tap[t].line := line_of(pt_cache.ppn, tap[t].offset);
        assert tap[t].line = tap[t].expected "translation gave another line";
        undefine tap[t].vpn;
        undefine tap[t].offset;
        tap[t].state := TAP_READY;
      end;
    else
      assert !ptw_request[0].valid "page-table request while one is held";
      pt_pending := true;
      pt_pending_vpn := tap[t].vpn;
      ptw_request[0].valid := true;
      ptw_request[0].vpn := tap[t].vpn;
    end;
  end;
end;

rule "page-table reply"
  ptw_reply[0].valid
==>
begin
  assert pt_pending "page-table reply without a miss";
  assert ptw_reply[0].ppn = page_table(pt_pending_vpn) "page-table reply for another page";
  pt_cache.valid := true;
  pt_cache.vpn := pt_pending_vpn;
  pt_cache.ppn := ptw_reply[0].ppn;
  pt_pending := false;
  undefine pt_pending_vpn;
  ptw_reply[0].valid := false;
  undefine ptw_reply[0].ppn;
end;

-- second partition: page-table misses only
ruleset v: vpn_t do
  rule "other partition page-table miss"
    !other_waiting & v != V3 & !ptw_request[1].valid
  ==>
  begin
    other_waiting := true;
    other_vpn := v;
    ptw_request[1].valid := true;
    ptw_request[1].vpn := v;
  end;
end;

rule "other partition page-table reply"
  ptw_reply[1].valid
==>
begin
  assert other_waiting "page-table reply without a miss";
  assert ptw_reply[1].ppn = page_table(other_vpn) "page-table reply for another page";
  other_waiting := false;
  undefine other_vpn;
  ptw_reply[1].valid := false;
  undefine ptw_reply[1].ppn;
end;

-- texel cache lookup of a translated tap
ruleset t: tap_id do
  rule "texel lookup"
    tap[t].state = TAP_READY
  ==>
  var s: set_id;
      hit: boolean;
      hit_way: way_id;
      merged: boolean;
      victim: way_id;
      victim_found: boolean;
      wait_on: miss_id;
      free_found: boolean;
      free_reg: miss_id;
  begin
    s := set_of(tap[t].line);
    hit := false;
    for w: way_id do
      if tags[s][w].valid & tags[s][w].line = tap[t].line then
        assert !hit "line valid in both ways";
        hit := true;
        hit_way := w;
      end;
    end;

    if hit then
      assert data[s][hit_way] = word_of(tap[t].line) "tap read another line's texel";
      assert tap[t].line = tap[t].expected "tap delivered for another line";
      lru[s] := other_way(hit_way);
      free_tap(t);
      return;
    end;

    -- merge into a pending miss on the same line
    merged := false;
    for m: miss_id do
      if miss[m].state != MISS_FREE & miss[m].line = tap[t].line then
        merged := true;
        tap[t].miss := m;
      end;
    end;
    if merged then
      tap[t].state := TAP_WAITING;
      return;
    end;

    -- victim is the LRU way unless a pending miss owns it
    victim_found := false;
    if !way_owned(s, lru[s]) then
      victim := lru[s];
      victim_found := true;
    elsif !way_owned(s, other_way(lru[s])) then
      victim := other_way(lru[s]);
      victim_found := true;
    end;
    free_found := false;
    for m: miss_id do
      if !free_found & miss[m].state = MISS_FREE then
        free_found := true;
        free_reg := m;
      end;
    end;

    if victim_found & free_found then
      miss[free_reg].state := MISS_UNSENT;
      miss[free_reg].line := tap[t].line;
      miss[free_reg].way := victim;
      miss[free_reg].beats := 0;
      -- the victim's tag is cleared before any beat can reach its banks
      tags[s][victim].valid := false;
      undefine tags[s][victim].line;
      tap[t].miss := free_reg;
      tap[t].state := TAP_WAITING;
      return;
    end;

    -- no register or no way: wait for the fill that holds this set, else any fill
    wait_on := 0;
    for m: miss_id do
      if miss[m].state != MISS_FREE & set_of(miss[m].line) = s then
        wait_on := m;
      end;
    end;
    if !(miss[wait_on].state != MISS_FREE & set_of(miss[wait_on].line) = s) then
      for m: miss_id do
        if miss[m].state != MISS_FREE then
          wait_on := m;
        end;
      end;
    end;
    assert miss[wait_on].state != MISS_FREE "tap waits on a free miss register";
    tap[t].miss := wait_on;
    tap[t].state := TAP_WAITING;
  end;
end;

-- replay once the awaited miss register is done
ruleset t: tap_id do
  rule "replay"
    tap[t].state = TAP_WAITING & miss[tap[t].miss].state = MISS_FREE
  ==>
  begin
    tap[t].state := TAP_READY;
    undefine tap[t].miss;
  end;
end;

-- line miss to the spine on credits
ruleset m: miss_id do
  rule "line miss sent"
    miss[m].state = MISS_UNSENT & miss_credits > 0
  ==>
  begin
    assert miss_count < MISS_DEPTH "spine miss buffer overflow";
    miss_queue[miss_count] := m;
    miss_count := miss_count + 1;
    miss_credits := miss_credits - 1;
    miss[m].state := MISS_SENT;
  end;
end;

-- second-level page-table cache
ruleset p: partition_id do
  rule "second-level page-table lookup"
    ptw_request[p].valid & !fetch[p].valid & !ptw_reply[p].valid
  ==>
  var v: vpn_t;
  begin
    v := ptw_request[p].vpn;
    if l2pt[slot_of(v)].valid & l2pt[slot_of(v)].vpn = v then
      ptw_reply[p].valid := true;
      ptw_reply[p].ppn := l2pt[slot_of(v)].ppn;
    else
      fetch[p].valid := true;
      fetch[p].vpn := v;
      fetch[p].issued := false;
    end;
    ptw_request[p].valid := false;
    undefine ptw_request[p].vpn;
  end;
end;

-- L2 miss arbiter into the request register
rule "arbiter takes a line miss"
  miss_count > 0 & !l2_request_valid
==>
var m: miss_id;
    i: 0..MISS_DEPTH;
begin
  m := miss_queue[0];
  l2_request_valid := true;
  l2_request.kind := KIND_LINE;
  l2_request.miss := m;
  l2_request.partition := 0;
  l2_request.line := miss[m].line;
  undefine l2_request.sector;
  i := 1;
  while i < miss_count do
    miss_queue[i - 1] := miss_queue[i];
    i := i + 1;
  end;
  undefine miss_queue[miss_count - 1];
  miss_count := miss_count - 1;
  miss_credits := miss_credits + 1;
end;

ruleset p: partition_id do
  rule "arbiter takes a sector miss"
    fetch[p].valid & !fetch[p].issued & !l2_request_valid
  ==>
  begin
    l2_request_valid := true;
    l2_request.kind := KIND_PAGE_TABLE;
    undefine l2_request.miss;
    l2_request.partition := p;
    undefine l2_request.line;
    l2_request.sector := sector_of(fetch[p].vpn);
    fetch[p].issued := true;
  end;
end;

rule "fabric accepts a request"
  l2_request_valid
==>
begin
  if l2_request.kind = KIND_LINE then
    assert !outstanding_line[l2_request.miss].valid "request id already outstanding";
    outstanding_line[l2_request.miss].valid := true;
    outstanding_line[l2_request.miss].line := l2_request.line;
    outstanding_line[l2_request.miss].sent := 0;
  else
    assert !outstanding_sector[l2_request.partition].valid "request id already outstanding";
    outstanding_sector[l2_request.partition].valid := true;
    outstanding_sector[l2_request.partition].sector := l2_request.sector;
  end;
  l2_request_valid := false;
  undefine l2_request;
end;

-- fabric returns beats in any order, interleaved, one per credit
ruleset m: miss_id do
  rule "fabric sends a line beat"
    outstanding_line[m].valid & credits > 0
  ==>
  var e: beat_t;
  begin
    e.kind := KIND_LINE;
    e.miss := m;
    e.partition := 0;
    e.line := outstanding_line[m].line;
    undefine e.sector;
    push_fill(e);
    credits := credits - 1;
    outstanding_line[m].sent := outstanding_line[m].sent + 1;
    if outstanding_line[m].sent = BEATS then
      outstanding_line[m].valid := false;
      undefine outstanding_line[m].line;
      undefine outstanding_line[m].sent;
    end;
  end;
end;

ruleset p: partition_id do
  rule "fabric sends a sector"
    outstanding_sector[p].valid & credits > 0
  ==>
  var e: beat_t;
  begin
    e.kind := KIND_PAGE_TABLE;
    undefine e.miss;
    e.partition := p;
    undefine e.line;
    e.sector := outstanding_sector[p].sector;
    push_fill(e);
    credits := credits - 1;
    outstanding_sector[p].valid := false;
    undefine outstanding_sector[p].sector;
  end;
end;

-- fill buffer head: a line beat goes to the partition, always accepted
rule "line beat to partition"
  fill_count > 0 & fill_buffer[0].kind = KIND_LINE
==>
var m: miss_id;
    s: set_id;
    w: way_id;
begin
  m := fill_buffer[0].miss;
  assert miss[m].state = MISS_SENT "beat for a miss register that is not waiting";
  assert miss[m].beats < BEATS "more beats than a line";
  assert fill_buffer[0].line = miss[m].line "beat of another line";
  s := set_of(miss[m].line);
  w := miss[m].way;
  assert !tags[s][w].valid "beat written into a valid way";
  miss[m].beats := miss[m].beats + 1;
  data[s][w] := TORN;
  if miss[m].beats = BEATS then
    data[s][w] := word_of(miss[m].line);
    tags[s][w].valid := true;
    tags[s][w].line := miss[m].line;
    lru[s] := other_way(w);
    free_miss(m);
  end;
  pop_fill();
end;

-- a sector beat writes both rows, then the reply is sent from the beat itself
rule "sector beat writes a row"
  fill_count > 0 & fill_buffer[0].kind = KIND_PAGE_TABLE & fill_step < 2
==>
var p: partition_id;
    slot: 0..1;
begin
  p := fill_buffer[0].partition;
  assert fetch[p].valid & fetch[p].issued "sector beat without a page-table miss";
  assert fill_buffer[0].sector = sector_of(fetch[p].vpn) "sector beat for another sector";
  slot := fill_step;
  l2pt[slot].valid := true;
  l2pt[slot].vpn := sector_vpn(fill_buffer[0].sector, slot);
  l2pt[slot].ppn := page_table(l2pt[slot].vpn);
  fill_step := fill_step + 1;
end;

rule "sector reply"
  fill_count > 0 & fill_buffer[0].kind = KIND_PAGE_TABLE & fill_step = 2 & !ptw_reply[fill_buffer[0].partition].valid
==>
var p: partition_id;
begin
  p := fill_buffer[0].partition;
  ptw_reply[p].valid := true;
  ptw_reply[p].ppn := page_table(fetch[p].vpn);
  fetch[p].valid := false;
  undefine fetch[p].vpn;
  undefine fetch[p].issued;
  fill_step := 0;
  pop_fill();
end;

-- credits and buffers
invariant "fill credits conserved"
  credits + fill_count = FILL_CREDITS;

invariant "miss credits conserved"
  miss_credits + miss_count = MISS_DEPTH;

-- ownership of ways and miss registers
invariant "one miss register per way"
  forall m: miss_id do forall n: miss_id do
    (m != n & miss[m].state != MISS_FREE & miss[n].state != MISS_FREE)
    -> (miss[m].line != miss[n].line
        & !(set_of(miss[m].line) = set_of(miss[n].line) & miss[m].way = miss[n].way))
  end end;

invariant "owned way holds no valid tag"
  forall m: miss_id do
    miss[m].state != MISS_FREE -> !tags[set_of(miss[m].line)][miss[m].way].valid
  end;

invariant "pending line not valid elsewhere"
  forall m: miss_id do forall w: way_id do
    (miss[m].state != MISS_FREE & tags[set_of(miss[m].line)][w].valid)
    -> tags[set_of(miss[m].line)][w].line != miss[m].line
  end end;

-- data: a valid tag names the line whose texels its way holds
invariant "valid tag matches data"
  forall s: set_id do forall w: way_id do
    tags[s][w].valid -> (data[s][w] = word_of(tags[s][w].line) & set_of(tags[s][w].line) = s)
  end end;

-- every tap and every page-table miss completes
ruleset t: tap_id do
  liveness "tap delivered" tap[t].state = TAP_IDLE;
end;

liveness "other partition answered" !other_waiting;
