-- Tracker lookup pipeline, cycle level: one rule is one core_clk cycle

const
  ENTRIES: 2;
  RECORDS: 3;
  WAVES: 2;
  STAGING_DEPTH: 2;
  FIFO_DEPTH: 2;
  IN_FLIGHT: 5;

  -- rule switches; run.sh clears one at a time to show that each is needed
  CHECK_STATE_AT_USE: true;
  CHECK_HITS_AT_USE: true;
  KEEP_UNUSED_CANDIDATES: true;
  ANY_SURVIVING_CANDIDATE: true;
  LANE1_WAITS_WITH_LANE0: true;
  ROOM_AFTER_WRITE: true;
  NO_ENTRY_DRAINS_ON_SLOT: true;
  WAIT_FOR_WAVE: true;
  FLUSH_HOLDS_LOOKUP: true;

type
  entry_t: 0..ENTRIES - 1;
  record_t: scalarset(RECORDS);
  wave_t: scalarset(WAVES);
  lane_t: 0..1;
  rank_t: 0..7;
  count_t: 0..IN_FLIGHT + 2;
  state_t: enum { FREE, PENDING, HELD };
  phase_t: enum { ARRIVE, CLOCK };

  invoke_t: record
    valid: boolean;
    wave: wave_t;
    has_record: boolean;
    key: record_t;
    entry: entry_t;
    rank: rank_t;
  end;

  entry_rec_t: record
    state: state_t;
    key: record_t;
    count: count_t;
    released: 0..2;
    matchable: boolean;
    field_key: record_t;
    requested: boolean;
    request_key: record_t;
  end;

var
  phase: phase_t;
  lookup: array [lane_t] of invoke_t;
  direct: array [lane_t] of invoke_t;
  staging: array [0..STAGING_DEPTH - 1] of invoke_t;
  staging_count: 0..STAGING_DEPTH;
  fifo: array [0..FIFO_DEPTH - 1] of invoke_t;
  fifo_count: 0..FIFO_DEPTH;
  parked: array [wave_t] of 0..STAGING_DEPTH + FIFO_DEPTH;
  entries: array [entry_t] of entry_rec_t;
  candidate: array [entry_t] of boolean;
  flush_pending: boolean;
  flush_wait: 0..2;

-- procedures and functions

procedure clear_invoke(var slot: invoke_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := FREE;
  entries[e].count := 0;
  entries[e].matchable := false;
  undefine entries[e].key;
  undefine entries[e].field_key;
end;

function evictable(e: entry_t): boolean;
begin
  return entries[e].state = FREE | (entries[e].state = HELD & entries[e].count = 0);
end;

function users(e: entry_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for k: lane_t do
    if direct[k].valid & direct[k].has_record & direct[k].entry = e then n := n + 1; endif;
  end;
  for i: 0..STAGING_DEPTH - 1 do
    if i < staging_count & staging[i].has_record & staging[i].entry = e then n := n + 1; endif;
  end;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i].has_record & fifo[i].entry = e then n := n + 1; endif;
  end;
  return n;
end;

function parked_of(w: wave_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: 0..STAGING_DEPTH - 1 do
    if i < staging_count & staging[i].wave = w then n := n + 1; endif;
  end;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i].wave = w then n := n + 1; endif;
  end;
  return n;
end;

function in_flight_of(w: wave_t): 0..8;
var n: 0..8;
begin
  n := parked_of(w);
  for k: lane_t do
    if lookup[k].valid & lookup[k].wave = w then n := n + 1; endif;
    if direct[k].valid & direct[k].wave = w then n := n + 1; endif;
  end;
  return n;
end;

function in_flight(): 0..16;
var n: 0..16;
begin
  n := 0;
  for w: wave_t do n := n + in_flight_of(w); end;
  return n;
end;

function idle(): boolean;
begin
  return !lookup[0].valid & !lookup[1].valid & !direct[0].valid & !direct[1].valid
         & staging_count = 0 & fifo_count = 0;
end;

procedure check_launch(inv: invoke_t; older: 0..2);
begin
  assert inv.rank = older "launch out of wave order";
  if inv.has_record then
    assert entries[inv.entry].state = HELD "launch from an entry that is not held";
    assert entries[inv.entry].field_key = inv.key "launch with another record's fields";
  endif;
end;

procedure age_wave(w: wave_t; n: 0..2);
begin
  for k: lane_t do
    if lookup[k].valid & lookup[k].wave = w then lookup[k].rank := lookup[k].rank - n; endif;
    if direct[k].valid & direct[k].wave = w then direct[k].rank := direct[k].rank - n; endif;
  end;
  for i: 0..STAGING_DEPTH - 1 do
    if i < staging_count & staging[i].wave = w then staging[i].rank := staging[i].rank - n; endif;
  end;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i].wave = w then fifo[i].rank := fifo[i].rank - n; endif;
  end;
end;

-- one cycle; every decision reads the registered state, then all of it is written

procedure clock(response: 0..ENTRIES; ready: boolean; flush_in: boolean);
var
  next_candidate: array [entry_t] of boolean;
  was_evictable: array [entry_t] of boolean;
  used: boolean;
  head: invoke_t;
  head_ok: boolean;
  head_first: boolean;
  take_head: boolean;
  take_direct: array [lane_t] of boolean;
  slots: 0..2;
  launched: array [wave_t] of 0..2;
  decrement: array [entry_t] of 0..2;
  increment: array [entry_t] of 0..2;
  direct_frees: boolean;
  write_out: boolean;
  room: 0..STAGING_DEPTH;
  looked: boolean;
  hold_all: boolean;
  hit: array [lane_t] of boolean;
  hit_entry: array [lane_t] of entry_t;
  survive: array [entry_t] of boolean;
  allocate: array [lane_t] of boolean;
  coalesce: boolean;
  entry: array [lane_t] of entry_t;
  pending: array [lane_t] of boolean;
  blocked: array [lane_t] of boolean;
  parks: array [lane_t] of boolean;
  waits: array [lane_t] of boolean;
  goes: array [lane_t] of boolean;
  found: boolean;
  seen: 0..2;
  lane_room: 0..STAGING_DEPTH;
  inv: invoke_t;
  new_direct: array [lane_t] of invoke_t;
begin
  -- candidate chooser, from the registered state; with one entry in each
  -- group, a group offers its entry while evictable, except in the cycle after
  -- a lane took or hit it (or, under the plan's first rule, after any cycle in
  -- which it was a candidate)
  for e: entry_t do
    was_evictable[e] := evictable(e);
    decrement[e] := 0;
    increment[e] := 0;
  end;
  for w: wave_t do launched[w] := 0; end;

  -- launch slots: park head against the direct lanes
  head_ok := false;
  head_first := true;
  if fifo_count > 0 then
    head := fifo[0];
    if head.has_record then
      head_ok := entries[head.entry].state = HELD;
    elsif NO_ENTRY_DRAINS_ON_SLOT then
      head_ok := true;
    else
      head_ok := entries[0].state = HELD;
    endif;
    for k: lane_t do
      if direct[k].valid & direct[k].wave = head.wave then head_first := false; endif;
    end;
  endif;

  slots := ready ? 2 : 0;
  take_head := false;
  if head_first & head_ok & slots > 0 then
    check_launch(head, launched[head.wave]);
    launched[head.wave] := launched[head.wave] + 1;
    take_head := true;
    slots := slots - 1;
  endif;
  for k: lane_t do
    take_direct[k] := false;
    if direct[k].valid & slots > 0 then
      check_launch(direct[k], launched[direct[k].wave]);
      launched[direct[k].wave] := launched[direct[k].wave] + 1;
      take_direct[k] := true;
      slots := slots - 1;
    endif;
  end;
  if !head_first & head_ok & slots > 0 then
    check_launch(head, launched[head.wave]);
    launched[head.wave] := launched[head.wave] + 1;
    take_head := true;
    slots := slots - 1;
  endif;

  if take_head then
    if head.has_record then
      decrement[head.entry] := decrement[head.entry] + 1;
    elsif !NO_ENTRY_DRAINS_ON_SLOT then
      decrement[0] := decrement[0] + 1;
    endif;
  endif;
  for k: lane_t do
    if take_direct[k] & direct[k].has_record then
      decrement[direct[k].entry] := decrement[direct[k].entry] + 1;
    endif;
  end;
  direct_frees := forall k: lane_t do !direct[k].valid | take_direct[k] end;

  -- staging buffer: one write a cycle into the FIFO
  write_out := staging_count > 0 & fifo_count < FIFO_DEPTH;
  room := STAGING_DEPTH - staging_count;
  if ROOM_AFTER_WRITE & write_out then
    room := room + 1;
  endif;

  -- lookup of both lanes against every entry and each other
  looked := lookup[0].valid | lookup[1].valid;
  if flush_pending & FLUSH_HOLDS_LOOKUP then
    looked := false;
  endif;
  hold_all := (direct[0].valid | direct[1].valid) & !direct_frees;

  for k: lane_t do
    hit[k] := false;
    hit_entry[k] := 0;
    allocate[k] := false;
    pending[k] := false;
    blocked[k] := false;
    parks[k] := false;
    waits[k] := false;
    goes[k] := false;
    entry[k] := 0;
    if lookup[k].valid & lookup[k].has_record then
      for e: entry_t do
        if entries[e].matchable then
          if entries[e].key = lookup[k].key then
            hit[k] := true;
            hit_entry[k] := e;
          endif;
        endif;
      end;
    endif;
  end;
  coalesce := false;

  for e: entry_t do
    survive[e] := candidate[e];
    if CHECK_STATE_AT_USE then
      survive[e] := survive[e] & evictable(e);
    endif;
    if CHECK_HITS_AT_USE then
      survive[e] := survive[e] & !(hit[0] & hit_entry[0] = e) & !(hit[1] & hit_entry[1] = e);
    endif;
  end;

  if looked & lookup[0].valid then
    if lookup[0].has_record then
      if hit[0] then
        entry[0] := hit_entry[0];
        pending[0] := entries[hit_entry[0]].state = PENDING;
      else
        allocate[0] := true;
        pending[0] := true;
        found := false;
        if ANY_SURVIVING_CANDIDATE then
          for e: entry_t do
            if !found & survive[e] then found := true; entry[0] := e; endif;
          end;
        else
          for e: entry_t do
            if !found & candidate[e] then found := true; entry[0] := e; endif;
          end;
          if found & !survive[entry[0]] then found := false; endif;
        endif;
        if !found then waits[0] := true; endif;
      endif;
    endif;
    blocked[0] := parked[lookup[0].wave] > 0;
    parks[0] := pending[0] | blocked[0];
    if WAIT_FOR_WAVE & !pending[0] & blocked[0] & head_ok then
      waits[0] := true;
    endif;
    if parks[0] & room = 0 then
      assert fifo_count = FIFO_DEPTH "park path held below one invoke a cycle";
      waits[0] := true;
    endif;
    if hold_all then waits[0] := true; endif;
    goes[0] := !waits[0];
  endif;

  if looked & lookup[1].valid then
    if lookup[0].valid & waits[0] & LANE1_WAITS_WITH_LANE0 then
      waits[1] := true;
    else
      if lookup[1].has_record then
        if hit[1] then
          entry[1] := hit_entry[1];
          pending[1] := entries[hit_entry[1]].state = PENDING;
        elsif goes[0] & allocate[0] & lookup[0].key = lookup[1].key then
          coalesce := true;
          entry[1] := entry[0];
          pending[1] := true;
        else
          allocate[1] := true;
          pending[1] := true;
          found := false;
          if ANY_SURVIVING_CANDIDATE then
            for e: entry_t do
              if !found & survive[e] & !(goes[0] & allocate[0] & entry[0] = e) then
                found := true;
                entry[1] := e;
              endif;
            end;
          else
            seen := 0;
            for e: entry_t do
              if !found & candidate[e] then
                if seen = 1 then found := true; entry[1] := e; endif;
                seen := seen + 1;
              endif;
            end;
            if found & !survive[entry[1]] then found := false; endif;
          endif;
          if !found then waits[1] := true; endif;
        endif;
      endif;
      blocked[1] := parked[lookup[1].wave] > 0
                    | (goes[0] & parks[0] & lookup[0].wave = lookup[1].wave);
      parks[1] := pending[1] | blocked[1];
      if WAIT_FOR_WAVE & !pending[1] & blocked[1] & head_ok then
        waits[1] := true;
      endif;
      lane_room := room;
      if goes[0] & parks[0] then lane_room := lane_room - 1; endif;
      if parks[1] & lane_room = 0 then
        assert fifo_count = FIFO_DEPTH | (goes[0] & parks[0]) "park path held below one invoke a cycle";
        waits[1] := true;
      endif;
      if hold_all then waits[1] := true; endif;
    endif;
    goes[1] := !waits[1];
  endif;

  for e: entry_t do
    used := (hit[0] & hit_entry[0] = e) | (hit[1] & hit_entry[1] = e);
    for k: lane_t do
      if goes[k] & allocate[k] & entry[k] = e then used := true; endif;
    end;
    if KEEP_UNUSED_CANDIDATES then
      next_candidate[e] := was_evictable[e] & !(candidate[e] & used);
    else
      next_candidate[e] := was_evictable[e] & !candidate[e];
    endif;
  end;

  -- entry updates: allocations, counts, returns
  for k: lane_t do
    if goes[k] & lookup[k].has_record then
      if allocate[k] then
        assert evictable(entry[k]) & decrement[entry[k]] = 0 & entries[entry[k]].released = 0 "allocation of an entry in use";
        assert !(hit[0] & hit_entry[0] = entry[k]) & !(hit[1] & hit_entry[1] = entry[k]) "allocation of an entry hit in the same cycle";
        assert !entries[entry[k]].requested "second read with one tag";
        entries[entry[k]].state := PENDING;
        entries[entry[k]].key := lookup[k].key;
        entries[entry[k]].count := 0;
        entries[entry[k]].matchable := true;
        undefine entries[entry[k]].field_key;
        entries[entry[k]].requested := true;
        entries[entry[k]].request_key := lookup[k].key;
      endif;
      increment[entry[k]] := increment[entry[k]] + 1;
    endif;
  end;

  if response < ENTRIES then
    if entries[response].state != PENDING then
      error "return for an entry that is not pending";
    endif;
    entries[response].state := HELD;
    entries[response].field_key := entries[response].request_key;
    entries[response].requested := false;
    undefine entries[response].request_key;
  endif;

  -- a launch's release is registered, and the count drops in the next cycle
  for e: entry_t do
    assert entries[e].count + increment[e] >= entries[e].released "count below zero";
    entries[e].count := entries[e].count + increment[e] - entries[e].released;
    entries[e].released := decrement[e];
  end;

  -- flush: a pending flush holds the lookup for one cycle and takes effect in it
  if flush_pending & (FLUSH_HOLDS_LOOKUP | !(lookup[0].valid | lookup[1].valid)) then
    for e: entry_t do entries[e].matchable := false; end;
    flush_pending := false;
    flush_wait := 0;
  elsif flush_pending then
    assert flush_wait < 2 "flush held off by lookups";
    flush_wait := flush_wait + 1;
  elsif flush_in then
    flush_pending := true;
  endif;

  for e: entry_t do
    if entries[e].state = HELD & !entries[e].matchable & entries[e].count = 0 then
      free_entry(e);
    endif;
    candidate[e] := next_candidate[e];
  end;

  -- park FIFO: drain, staging write, new parks; waves keep their counts
  if take_head then
    for i: 0..FIFO_DEPTH - 2 do fifo[i] := fifo[i + 1]; end;
    clear_invoke(fifo[FIFO_DEPTH - 1]);
    fifo_count := fifo_count - 1;
    parked[head.wave] := parked[head.wave] - 1;
  endif;
  if write_out then
    fifo[fifo_count] := staging[0];
    fifo_count := fifo_count + 1;
    for i: 0..STAGING_DEPTH - 2 do staging[i] := staging[i + 1]; end;
    clear_invoke(staging[STAGING_DEPTH - 1]);
    staging_count := staging_count - 1;
  endif;

  for k: lane_t do
    clear_invoke(new_direct[k]);
    if take_direct[k] then
      clear_invoke(direct[k]);
    endif;
  end;
  for k: lane_t do
    if goes[k] then
      inv := lookup[k];
      if lookup[k].has_record then
        inv.entry := entry[k];
      elsif !NO_ENTRY_DRAINS_ON_SLOT then
        inv.entry := 0;
      endif;
      if parks[k] then
        staging[staging_count] := inv;
        staging_count := staging_count + 1;
        parked[inv.wave] := parked[inv.wave] + 1;
      else
        new_direct[k] := inv;
      endif;
      clear_invoke(lookup[k]);
    endif;
  end;
  for k: lane_t do
    if new_direct[k].valid then
      assert !direct[k].valid "direct lane overwritten";
      direct[k] := new_direct[k];
    endif;
  end;

  for w: wave_t do
    if launched[w] > 0 then age_wave(w, launched[w]); endif;
  end;

  if !lookup[0].valid & !lookup[1].valid then
    phase := ARRIVE;
  endif;
end;

procedure arrive(lane: lane_t; w: wave_t; has_record: boolean; k: record_t);
begin
  lookup[lane].rank := in_flight_of(w);
  lookup[lane].valid := true;
  lookup[lane].wave := w;
  lookup[lane].has_record := has_record;
  if has_record then lookup[lane].key := k; endif;
end;

startstate "reset"
begin
  phase := ARRIVE;
  for k: lane_t do
    clear_invoke(lookup[k]);
    clear_invoke(direct[k]);
  end;
  for i: 0..STAGING_DEPTH - 1 do clear_invoke(staging[i]); end;
  for i: 0..FIFO_DEPTH - 1 do clear_invoke(fifo[i]); end;
  staging_count := 0;
  fifo_count := 0;
  for w: wave_t do parked[w] := 0; end;
  for e: entry_t do
    free_entry(e);
    entries[e].released := 0;
    entries[e].requested := false;
    undefine entries[e].request_key;
    candidate[e] := false;
  end;
  flush_pending := false;
  flush_wait := 0;
end;

-- lookup beats from the queue: one invoke in lane 0, or two

rule "no beat"
  phase = ARRIVE ==>
begin
  phase := CLOCK;
end;

ruleset w0: wave_t; k0: record_t do
  rule "beat of one invoke with a record"
    phase = ARRIVE & in_flight() < IN_FLIGHT ==>
  begin
    arrive(0, w0, true, k0);
    phase := CLOCK;
  end;
end;

ruleset w0: wave_t do
  rule "beat of one invoke without a record"
    phase = ARRIVE & in_flight() < IN_FLIGHT ==>
  var k: record_t;
  begin
    undefine k;
    arrive(0, w0, false, k);
    phase := CLOCK;
  end;
end;

ruleset w0: wave_t; k0: record_t; w1: wave_t; k1: record_t do
  rule "beat of two invokes with records"
    phase = ARRIVE & in_flight() + 1 < IN_FLIGHT ==>
  begin
    arrive(0, w0, true, k0);
    arrive(1, w1, true, k1);
    phase := CLOCK;
  end;
end;

ruleset w0: wave_t; k0: record_t; w1: wave_t do
  rule "beat of two invokes, lane 1 without a record"
    phase = ARRIVE & in_flight() + 1 < IN_FLIGHT ==>
  var k: record_t;
  begin
    undefine k;
    arrive(0, w0, true, k0);
    arrive(1, w1, false, k);
    phase := CLOCK;
  end;
end;

ruleset w0: wave_t; w1: wave_t; k1: record_t do
  rule "beat of two invokes, lane 0 without a record"
    phase = ARRIVE & in_flight() + 1 < IN_FLIGHT ==>
  var k: record_t;
  begin
    undefine k;
    arrive(0, w0, false, k);
    arrive(1, w1, true, k1);
    phase := CLOCK;
  end;
end;

ruleset w0: wave_t; w1: wave_t do
  rule "beat of two invokes without records"
    phase = ARRIVE & in_flight() + 1 < IN_FLIGHT ==>
  var k: record_t;
  begin
    undefine k;
    arrive(0, w0, false, k);
    arrive(1, w1, false, k);
    phase := CLOCK;
  end;
end;

-- the clock edge, with any return, launch_ready and flush request

ruleset response: 0..ENTRIES; ready: boolean; flush_in: boolean do
  rule "cycle"
    phase = CLOCK
    & (response = ENTRIES | entries[response].requested)
    & (!flush_in | !flush_pending) ==>
  begin
    clock(response, ready, flush_in);
  end;
end;

-- ownership

invariant "one matchable entry per record"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].matchable & entries[f].matchable) -> entries[e].key != entries[f].key
  end end;

invariant "one read for each pending entry"
  forall e: entry_t do (entries[e].state = PENDING) = entries[e].requested end;

invariant "free entries are idle"
  forall e: entry_t do entries[e].state = FREE -> (entries[e].count = 0 & entries[e].released = 0 & !entries[e].matchable) end;

invariant "count equals the invokes naming the entry, with the launches not yet dropped"
  forall e: entry_t do entries[e].count = users(e) + entries[e].released end;

invariant "parked count equals the parked invokes of the wave"
  forall w: wave_t do parked[w] = parked_of(w) end;

-- deadlock: every invoke can still leave

liveness "every invoke launches"
  idle();
