-- regroup buffer and texel cache, one rule firing per clock cycle

const
  TAPS: 3;
  REGROUP_DEPTH: 2;
  MISS_REGS: 2;
  SETS: 2;
  WAYS: 2;
  BANKS: 2;
  BEATS: 2;
  BEAT_BUFFER: 1;
  LINES: 4;

type
  tap_id: 0..TAPS-1;
  entry_id: 0..REGROUP_DEPTH-1;
  entry_count: 0..REGROUP_DEPTH;
  miss_id: 0..MISS_REGS-1;
  set_id: 0..SETS-1;
  way_id: 0..WAYS-1;
  bank_id: 0..BANKS-1;
  beat_id: 0..BEATS-1;
  slot_id: 0..BEAT_BUFFER-1;
  slot_count: 0..BEAT_BUFFER;

  -- pages A and B, three lines in set 0 and one in set 1
  line_t: enum {A0, A1, B0, B2};
  page_t: enum {PAGE_A, PAGE_B};
  cell_t: enum {CELL_A0, CELL_A1, CELL_B0, CELL_B2, CELL_TORN};

  tap_t: record
    busy: boolean;
    line: line_t;
    bank: bank_id;
  end;

  entry_state_t: enum {ENTRY_READY, ENTRY_ISSUED, ENTRY_WAITING};
  entry_t: record
    tap: tap_id;
    state: entry_state_t;
    miss: miss_id;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;
  row_t: array[way_id] of tag_t;

  stage_t: record
    valid: boolean;
    tap: tap_id;
  end;

  compare_stage_t: record
    valid: boolean;
    tap: tap_id;
    row: row_t;
  end;

  bank_stage_t: record
    valid: boolean;
    tap: tap_id;
    way: way_id;
  end;

  miss_state_t: enum {MISS_FREE, MISS_REQUEST, MISS_FILLING, MISS_COMPLETE};
  miss_t: record
    state: miss_state_t;
    line: line_t;
    way: way_id;
    received: array[beat_id] of boolean;
    written: array[bank_id] of 0..BEATS;
  end;

  slot_t: record
    miss: miss_id;
    pending: array[bank_id] of boolean;
  end;

  tag_update_t: record
    valid: boolean;
    miss: miss_id;
    row: row_t;
  end;

var
  tap: array[tap_id] of tap_t;
  regroup: array[entry_id] of entry_t;
  regroup_count: entry_count;
  last_page: page_t;

  tag_read: stage_t;
  tag_compare: compare_stage_t;
  bank_address: bank_stage_t;
  bank_read: bank_stage_t;

  tags: array[set_id] of row_t;
  lru: array[set_id] of way_id;
  data: array[set_id] of array[way_id] of array[bank_id] of cell_t;
  miss: array[miss_id] of miss_t;
  beat_buffer: array[slot_id] of slot_t;
  beat_count: slot_count;

  -- fill tag write: the row read last cycle, written this cycle
  fill_update: tag_update_t;

function set_of(l: line_t): set_id;
begin
  if l = A1 then return 1; end;
  return 0;
end;

function page_of(l: line_t): page_t;
begin
  if l = B0 | l = B2 then return PAGE_B; end;
  return PAGE_A;
end;

function cell_of(l: line_t): cell_t;
begin
  switch l
  case A0: return CELL_A0;
  case A1: return CELL_A1;
  case B0: return CELL_B0;
  else return CELL_B2;
  end;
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

-- a way that the tap in bank address staging will read; the tap in bank read is
-- done with its way by the end of any cycle in which a compare is made
function way_in_use(s: set_id; w: way_id): boolean;
begin
  return bank_address.valid & set_of(tap[bank_address.tap].line) = s & bank_address.way = w;
end;

function find_entry(t: tap_id): entry_id;
begin
  for e: entry_id do
    if e < regroup_count & regroup[e].tap = t then
      return e;
    end;
  end;
  error "issued tap has no regroup entry";
end;

procedure remove_entry(e: entry_id);
var i: entry_count;
begin
  i := e + 1;
  while i < regroup_count do
    regroup[i - 1] := regroup[i];
    i := i + 1;
  end;
  undefine regroup[regroup_count - 1];
  regroup_count := regroup_count - 1;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.tap;
end;

procedure clear_bank_stage(var stage: bank_stage_t);
begin
  stage.valid := false;
  undefine stage.tap;
  undefine stage.way;
end;

procedure clear_compare_stage(var stage: compare_stage_t);
begin
  stage.valid := false;
  undefine stage.tap;
  undefine stage.row;
end;

procedure free_miss(m: miss_id);
begin
  miss[m].state := MISS_FREE;
  undefine miss[m].line;
  undefine miss[m].way;
  undefine miss[m].received;
  undefine miss[m].written;
end;

startstate
begin
  for t: tap_id do
    tap[t].busy := false;
    undefine tap[t].line;
    undefine tap[t].bank;
  end;
  undefine regroup;
  regroup_count := 0;
  last_page := PAGE_A;
  clear_stage(tag_read);
  clear_compare_stage(tag_compare);
  clear_bank_stage(bank_address);
  clear_bank_stage(bank_read);
  for s: set_id do
    for w: way_id do
      tags[s][w].valid := false;
      undefine tags[s][w].line;
      for k: bank_id do
        undefine data[s][w][k];
      end;
    end;
    lru[s] := 0;
  end;
  for m: miss_id do
    free_miss(m);
  end;
  undefine beat_buffer;
  beat_count := 0;
  fill_update.valid := false;
  undefine fill_update.miss;
  undefine fill_update.row;
end;

-- arrival: 0 for none, else tap, line and bank of a new tap from the translator
-- beat: 0 for none, else miss register and beat of a fill beat
ruleset arrival: 0..TAPS*LINES*BANKS; beat: 0..MISS_REGS*BEATS do
  rule "cycle"
    (arrival = 0 | (!tap[(arrival - 1) / (LINES * BANKS)].busy & regroup_count < REGROUP_DEPTH))
    & (beat = 0 | (miss[(beat - 1) / BEATS].state = MISS_FILLING
                   & !miss[(beat - 1) / BEATS].received[(beat - 1) % BEATS]))
  ==>
  var
    stall: boolean;
    written: array[bank_id] of boolean;
    frees: boolean;
    oldest: slot_count;
    new_tap: tap_id;
    new_line: line_t;
    new_bank: bank_id;
    s: set_id;
    t: tap_id;
    l: line_t;
    m: miss_id;
    w: way_id;
    hit: boolean;
    hit_way: way_id;
    merged: boolean;
    merge_reg: miss_id;
    victim: way_id;
    victim_found: boolean;
    free_found: boolean;
    free_reg: miss_id;
    wait_on: miss_id;
    wait_found: boolean;
    compare_done: boolean;
    compare_hit: boolean;
    compare_way: way_id;
    compare_entry_state: entry_state_t;
    compare_miss: miss_id;
    miss_write: boolean;
    miss_row: row_t;
    fill_write: boolean;
    fill_reg: miss_id;
    fill_read: boolean;
    fill_read_reg: miss_id;
    read_moves: boolean;
    read_reused: boolean;
    next_row: row_t;
    issue: boolean;
    issue_entry: entry_count;
    bypass: boolean;
    next_compare: compare_stage_t;
    next_read: stage_t;
    next_bank_address: bank_stage_t;
    next_bank_read: bank_stage_t;
    b: beat_id;
    complete: boolean;
    read_bank: bank_id;
  begin
    -- bank writes from the beat buffer, oldest word first in each bank
    for k: bank_id do
      written[k] := false;
    end;

    -- stall the taps when no beat would leave a full buffer this cycle
    stall := false;
    if beat_count = BEAT_BUFFER & bank_read.valid then
      frees := true;
      for k: bank_id do
        if beat_buffer[0].pending[k] & tap[bank_read.tap].bank = k then
          frees := false;
        end;
      end;
      if !frees then
        stall := true;
      end;
    end;

    -- bank read and delivery
    if bank_read.valid then
      read_bank := tap[bank_read.tap].bank;
    end;
    if bank_read.valid & !stall then
      t := bank_read.tap;
      s := set_of(tap[t].line);
      assert data[s][bank_read.way][tap[t].bank] = cell_of(tap[t].line)
        "tap read another line's texel";
      tap[t].busy := false;
      undefine tap[t].line;
      undefine tap[t].bank;
    end;

    -- bank writes in every bank the tap does not read
    for k: bank_id do
      if stall | !bank_read.valid | read_bank != k then
        oldest := BEAT_BUFFER;
        for i: slot_id do
          if oldest = BEAT_BUFFER & i < beat_count then
            if beat_buffer[i].pending[k] then
              oldest := i;
            end;
          end;
        end;
        if oldest < BEAT_BUFFER then
          m := beat_buffer[oldest].miss;
          s := set_of(miss[m].line);
          beat_buffer[oldest].pending[k] := false;
          miss[m].written[k] := miss[m].written[k] + 1;
          if miss[m].written[k] = BEATS then
            data[s][miss[m].way][k] := cell_of(miss[m].line);
          else
            data[s][miss[m].way][k] := CELL_TORN;
          end;
        end;
      end;
    end;

    -- drop slots whose words are all written
    oldest := 0;
    for i: slot_id do
      if i < beat_count then
        frees := true;
        for k: bank_id do
          if beat_buffer[i].pending[k] then
            frees := false;
          end;
        end;
        if !frees then
          beat_buffer[oldest] := beat_buffer[i];
          oldest := oldest + 1;
        end;
      end;
    end;
    for i: slot_id do
      if i >= oldest then
        undefine beat_buffer[i];
      end;
    end;
    beat_count := oldest;

    -- a miss register whose words are all in the banks waits for its tag write
    for r: miss_id do
      if miss[r].state = MISS_FILLING then
        complete := true;
        for k: bank_id do
          if miss[r].written[k] != BEATS then
            complete := false;
          end;
        end;
        if complete then
          miss[r].state := MISS_COMPLETE;
        end;
      end;
    end;

    -- tag compare, merge and miss allocation
    compare_done := false;
    miss_write := false;
    undefine miss_row;
    if tag_compare.valid & !stall then
      compare_done := true;
      t := tag_compare.tap;
      l := tap[t].line;
      s := set_of(l);
      hit := false;
      for v: way_id do
        if tag_compare.row[v].valid & tag_compare.row[v].line = l then
          assert !hit "line valid in both ways";
          hit := true;
          hit_way := v;
        end;
      end;
      compare_hit := hit;
      if hit then
        compare_way := hit_way;
      else
        merged := false;
        for r: miss_id do
          if miss[r].state != MISS_FREE & miss[r].line = l then
            merged := true;
            merge_reg := r;
          end;
        end;
        -- the victim is neither owned by a fill nor about to be read by a tap ahead
        victim_found := false;
        if !way_owned(s, lru[s]) & !way_in_use(s, lru[s]) then
          victim := lru[s];
          victim_found := true;
        elsif !way_owned(s, 1 - lru[s]) & !way_in_use(s, 1 - lru[s]) then
          victim := 1 - lru[s];
          victim_found := true;
        end;
        free_found := false;
        for r: miss_id do
          if !free_found & miss[r].state = MISS_FREE then
            free_found := true;
            free_reg := r;
          end;
        end;
        compare_entry_state := ENTRY_WAITING;
        if merged then
          compare_miss := merge_reg;
        elsif victim_found & free_found then
          compare_miss := free_reg;
          miss[free_reg].state := MISS_REQUEST;
          miss[free_reg].line := l;
          miss[free_reg].way := victim;
          for c: beat_id do
            miss[free_reg].received[c] := false;
          end;
          for k: bank_id do
            miss[free_reg].written[k] := 0;
          end;
          -- the victim's tag is cleared now, from the row read in the cycle before
          miss_write := true;
          miss_row := tag_compare.row;
          miss_row[victim].valid := false;
          undefine miss_row[victim].line;
        else
          -- wait for a fill in this set, else for any fill, else replay at once
          wait_found := false;
          for r: miss_id do
            if miss[r].state != MISS_FREE & set_of(miss[r].line) = s then
              wait_on := r;
              wait_found := true;
            end;
          end;
          if !wait_found then
            for r: miss_id do
              if miss[r].state != MISS_FREE then
                wait_on := r;
                wait_found := true;
              end;
            end;
          end;
          if wait_found then
            compare_miss := wait_on;
          else
            compare_entry_state := ENTRY_READY;
          end;
        end;
      end;
    end;

    -- tag port: writes follow their reads, then fill reads, then tap reads
    fill_write := fill_update.valid;
    assert !(fill_write & miss_write) "two tag writes in one cycle";
    fill_read := false;
    if !fill_write & !miss_write & !stall then
      for r: miss_id do
        if !fill_read & miss[r].state = MISS_COMPLETE then
          fill_read := true;
          fill_read_reg := r;
        end;
      end;
    end;

    read_moves := false;
    read_reused := false;
    if tag_read.valid & !stall then
      t := tag_read.tap;
      if tag_compare.valid & tap[tag_compare.tap].line = tap[t].line & !fill_write & !fill_read then
        -- same line as the tap ahead: reuse its compare and skip the read, unless a
        -- fill tag write is under way, which would make the reused row stale
        read_moves := true;
        read_reused := true;
        if miss_write then
          next_row := miss_row;
        else
          next_row := tag_compare.row;
        end;
      elsif !fill_write & !miss_write & !fill_read then
        read_moves := true;
        next_row := tags[set_of(tap[t].line)];
      end;
    end;

    -- fill tag write, from the row read in the cycle before
    if fill_write then
      fill_reg := fill_update.miss;
      s := set_of(miss[fill_reg].line);
      w := miss[fill_reg].way;
      tags[s] := fill_update.row;
      tags[s][w].valid := true;
      tags[s][w].line := miss[fill_reg].line;
      lru[s] := 1 - w;
      for e: entry_id do
        if e < regroup_count then
          if regroup[e].state = ENTRY_WAITING & regroup[e].miss = fill_reg then
            regroup[e].state := ENTRY_READY;
            undefine regroup[e].miss;
          end;
        end;
      end;
      free_miss(fill_reg);
      fill_update.valid := false;
      undefine fill_update.miss;
      undefine fill_update.row;
    end;

    if miss_write then
      tags[set_of(tap[tag_compare.tap].line)] := miss_row;
    end;

    if fill_read then
      fill_update.valid := true;
      fill_update.miss := fill_read_reg;
      fill_update.row := tags[set_of(miss[fill_read_reg].line)];
    end;

    -- tag compare result into the regroup buffer and the bank pipeline
    clear_bank_stage(next_bank_address);
    if compare_done then
      t := tag_compare.tap;
      if compare_hit then
        lru[set_of(tap[t].line)] := 1 - compare_way;
        remove_entry(find_entry(t));
        next_bank_address.valid := true;
        next_bank_address.tap := t;
        next_bank_address.way := compare_way;
      else
        regroup[find_entry(t)].state := compare_entry_state;
        if compare_entry_state = ENTRY_WAITING then
          regroup[find_entry(t)].miss := compare_miss;
        else
          undefine regroup[find_entry(t)].miss;
        end;
      end;
    end;

    -- regroup issue: same page as the last issued tap first, else the oldest
    issue := false;
    bypass := false;
    if !stall & (!tag_read.valid | read_moves) then
      issue_entry := REGROUP_DEPTH;
      for e: entry_id do
        if e < regroup_count & issue_entry = REGROUP_DEPTH then
          if regroup[e].state = ENTRY_READY & page_of(tap[regroup[e].tap].line) = last_page then
            issue_entry := e;
          end;
        end;
      end;
      for e: entry_id do
        if e < regroup_count & issue_entry = REGROUP_DEPTH then
          if regroup[e].state = ENTRY_READY then
            issue_entry := e;
          end;
        end;
      end;
      if issue_entry < REGROUP_DEPTH then
        issue := true;
      elsif regroup_count = 0 & arrival != 0 then
        bypass := true;
      end;
    end;

    clear_stage(next_read);
    if issue then
      regroup[issue_entry].state := ENTRY_ISSUED;
      next_read.valid := true;
      next_read.tap := regroup[issue_entry].tap;
      last_page := page_of(tap[regroup[issue_entry].tap].line);
    end;

    -- new tap from the translator
    if arrival != 0 then
      new_tap := (arrival - 1) / (LINES * BANKS);
      switch ((arrival - 1) / BANKS) % LINES
      case 0: new_line := A0;
      case 1: new_line := A1;
      case 2: new_line := B0;
      else new_line := B2;
      end;
      new_bank := (arrival - 1) % BANKS;
      tap[new_tap].busy := true;
      tap[new_tap].line := new_line;
      tap[new_tap].bank := new_bank;
      assert regroup_count < REGROUP_DEPTH "regroup buffer overflow";
      regroup[regroup_count].tap := new_tap;
      undefine regroup[regroup_count].miss;
      if bypass then
        regroup[regroup_count].state := ENTRY_ISSUED;
        next_read.valid := true;
        next_read.tap := new_tap;
        last_page := page_of(new_line);
      else
        regroup[regroup_count].state := ENTRY_READY;
      end;
      regroup_count := regroup_count + 1;
    end;

    -- pipeline registers
    if !stall then
      if read_moves then
        next_compare.valid := true;
        next_compare.tap := tag_read.tap;
        next_compare.row := next_row;
      else
        clear_compare_stage(next_compare);
      end;
      if tag_read.valid & !read_moves then
        next_read := tag_read;
      end;
      next_bank_read := bank_address;
      tag_read := next_read;
      tag_compare := next_compare;
      bank_address := next_bank_address;
      bank_read := next_bank_read;
    end;

    -- line miss leaves, fill beats may follow from the next cycle
    for r: miss_id do
      if miss[r].state = MISS_REQUEST & !(miss_write & compare_miss = r) then
        miss[r].state := MISS_FILLING;
      end;
    end;

    -- fill beat into the beat buffer, always accepted
    if beat != 0 then
      m := (beat - 1) / BEATS;
      b := (beat - 1) % BEATS;
      assert beat_count < BEAT_BUFFER "beat buffer overflow";
      miss[m].received[b] := true;
      beat_buffer[beat_count].miss := m;
      for k: bank_id do
        beat_buffer[beat_count].pending[k] := true;
      end;
      beat_count := beat_count + 1;
    end;
  end;
end;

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

invariant "line valid in one way at most"
  forall s: set_id do
    !(tags[s][0].valid & tags[s][1].valid & tags[s][0].line = tags[s][1].line)
  end;

-- data: a valid tag names the line held in every bank of its way
invariant "valid tag matches data"
  forall s: set_id do forall w: way_id do forall k: bank_id do
    tags[s][w].valid -> data[s][w][k] = cell_of(tags[s][w].line)
  end end end;

-- order: an issued tap is in exactly one stage, a waiting tap in none
invariant "each tap in one place"
  forall t: tap_id do
    tap[t].busy ->
      ((tag_read.valid & tag_read.tap = t ? 1 : 0)
       + (tag_compare.valid & tag_compare.tap = t ? 1 : 0)
       + (bank_address.valid & bank_address.tap = t ? 1 : 0)
       + (bank_read.valid & bank_read.tap = t ? 1 : 0)
       + (exists e: entry_id do e < regroup_count & regroup[e].tap = t
            & regroup[e].state != ENTRY_ISSUED endexists ? 1 : 0)) = 1
  end;

-- every tap is delivered
ruleset t: tap_id do
  liveness "tap delivered" !tap[t].busy;
end;

-- scenarios that must be reached
cover "two misses to one set in flight"
  miss[0].state != MISS_FREE & miss[1].state != MISS_FREE
  & set_of(miss[0].line) = set_of(miss[1].line);

cover "beat buffer full under a bank read"
  beat_count = BEAT_BUFFER & bank_read.valid;

cover "regroup buffer full of waiting taps"
  regroup_count = REGROUP_DEPTH
  & forall e: entry_id do regroup[e].state = ENTRY_WAITING end;

cover "fill tag write with a tap in tag read"
  fill_update.valid & tag_read.valid;
