-- Refetch tracker protocol, message level: lookups, reads, returns, park, launch, flush, reset

const
  ENTRIES: 2;
  RECORDS: 3;
  WAVES: 2;
  QUEUE_DEPTH: 2;
  DIRECT_DEPTH: 2;
  PARK_DEPTH: 2;
  INVOKES: 4;

  -- rule switches; run.sh clears one at a time to show that each is needed
  RESET_ENABLED: true;
  WAIT_FOR_WAVE: true;
  NO_ENTRY_DRAINS_ON_SLOT: true;

type
  entry_t: scalarset(ENTRIES);
  record_t: scalarset(RECORDS);
  wave_t: scalarset(WAVES);
  rank_t: 0..INVOKES;
  count_t: 0..INVOKES;
  state_t: enum { FREE, PENDING, HELD };

  invoke_t: record
    wave: wave_t;
    has_record: boolean;
    key: record_t;
    entry: entry_t;
    rank: rank_t;
    check_version: boolean;
    version: boolean;
  end;

  entry_rec_t: record
    state: state_t;
    key: record_t;
    count: count_t;
    matchable: boolean;
    field_key: record_t;
    field_version: boolean;
  end;

  request_t: record
    valid: boolean;
    key: record_t;
  end;

  return_t: record
    valid: boolean;
    key: record_t;
    version: boolean;
  end;

var
  entries: array [entry_t] of entry_rec_t;
  requests: array [entry_t] of request_t;
  returns: array [entry_t] of return_t;

  lookup_queue: array [0..QUEUE_DEPTH - 1] of invoke_t;
  lookup_count: 0..QUEUE_DEPTH;
  direct: array [0..DIRECT_DEPTH - 1] of invoke_t;
  direct_count: 0..DIRECT_DEPTH;
  park: array [0..PARK_DEPTH - 1] of invoke_t;
  park_count: 0..PARK_DEPTH;
  parked: array [wave_t] of 0..PARK_DEPTH;

  memory_version: boolean;
  flush_pending: boolean;

-- procedures and functions

procedure clear_invoke(var slot: invoke_t);
begin
  undefine slot;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := FREE;
  entries[e].count := 0;
  entries[e].matchable := false;
  undefine entries[e].key;
  undefine entries[e].field_key;
  undefine entries[e].field_version;
end;

function in_flight(): 0..INVOKES;
begin
  return lookup_count + direct_count + park_count;
end;

function wave_in_flight(w: wave_t): 0..INVOKES;
var n: 0..INVOKES;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < lookup_count & lookup_queue[i].wave = w then n := n + 1; endif;
  end;
  for i: 0..DIRECT_DEPTH - 1 do
    if i < direct_count & direct[i].wave = w then n := n + 1; endif;
  end;
  for i: 0..PARK_DEPTH - 1 do
    if i < park_count & park[i].wave = w then n := n + 1; endif;
  end;
  return n;
end;

function entry_users(e: entry_t): 0..INVOKES;
var n: 0..INVOKES;
begin
  n := 0;
  for i: 0..DIRECT_DEPTH - 1 do
    if i < direct_count & direct[i].has_record & direct[i].entry = e then n := n + 1; endif;
  end;
  for i: 0..PARK_DEPTH - 1 do
    if i < park_count & park[i].has_record & park[i].entry = e then n := n + 1; endif;
  end;
  return n;
end;

function wave_parked(w: wave_t): 0..INVOKES;
var n: 0..INVOKES;
begin
  n := 0;
  for i: 0..PARK_DEPTH - 1 do
    if i < park_count & park[i].wave = w then n := n + 1; endif;
  end;
  return n;
end;

function evictable(e: entry_t): boolean;
begin
  return entries[e].state = FREE | (entries[e].state = HELD & entries[e].count = 0);
end;

function head_can_drain(): boolean;
begin
  if park_count = 0 then
    return false;
  endif;
  if !park[0].has_record & NO_ENTRY_DRAINS_ON_SLOT then
    return true;
  endif;
  return entries[park[0].entry].state = HELD;
end;

function direct_has_wave(w: wave_t): boolean;
begin
  return exists i: 0..DIRECT_DEPTH - 1 do i < direct_count & direct[i].wave = w end;
end;

-- queue moves

procedure pop_lookup();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    lookup_queue[i] := lookup_queue[i + 1];
  end;
  clear_invoke(lookup_queue[QUEUE_DEPTH - 1]);
  lookup_count := lookup_count - 1;
end;

procedure push_direct(inv: invoke_t);
begin
  assert direct_count < DIRECT_DEPTH "direct lanes overflow";
  direct[direct_count] := inv;
  direct_count := direct_count + 1;
end;

procedure push_park(inv: invoke_t);
begin
  assert park_count < PARK_DEPTH "park overflow";
  park[park_count] := inv;
  park_count := park_count + 1;
  parked[inv.wave] := parked[inv.wave] + 1;
end;

-- a launch: order, data and count checks

procedure launch(inv: invoke_t);
var w: wave_t;
begin
  assert inv.rank = 0 "launch out of wave order";
  if inv.has_record then
    assert entries[inv.entry].state = HELD "launch from an entry that is not held";
    assert entries[inv.entry].field_key = inv.key "launch with another record's fields";
    assert !inv.check_version | entries[inv.entry].field_version = inv.version "launch with fields from before a flush";
    assert entries[inv.entry].count > 0 "count below zero";
    entries[inv.entry].count := entries[inv.entry].count - 1;
    if entries[inv.entry].count = 0 & !entries[inv.entry].matchable then
      free_entry(inv.entry);
    endif;
  elsif !isundefined(inv.entry) then
    assert entries[inv.entry].count > 0 "count below zero";
    entries[inv.entry].count := entries[inv.entry].count - 1;
  endif;

  w := inv.wave;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < lookup_count & lookup_queue[i].wave = w then lookup_queue[i].rank := lookup_queue[i].rank - 1; endif;
  end;
  for i: 0..DIRECT_DEPTH - 1 do
    if i < direct_count & direct[i].wave = w then direct[i].rank := direct[i].rank - 1; endif;
  end;
  for i: 0..PARK_DEPTH - 1 do
    if i < park_count & park[i].wave = w then park[i].rank := park[i].rank - 1; endif;
  end;
end;

-- placing a looked-up invoke

function must_wait_for_wave(inv: invoke_t; entry_pending: boolean): boolean;
begin
  return WAIT_FOR_WAVE & !entry_pending & parked[inv.wave] > 0 & head_can_drain();
end;

function can_place(inv: invoke_t; entry_pending: boolean): boolean;
begin
  if entry_pending | parked[inv.wave] > 0 then
    return park_count < PARK_DEPTH & !must_wait_for_wave(inv, entry_pending);
  endif;
  return direct_count < DIRECT_DEPTH;
end;

procedure place(inv: invoke_t; entry_pending: boolean);
begin
  if entry_pending | parked[inv.wave] > 0 then
    push_park(inv);
  else
    push_direct(inv);
  endif;
end;

startstate "reset"
begin
  for e: entry_t do
    free_entry(e);
    requests[e].valid := false;
    undefine requests[e].key;
    returns[e].valid := false;
    undefine returns[e].key;
    undefine returns[e].version;
  end;
  for i: 0..QUEUE_DEPTH - 1 do clear_invoke(lookup_queue[i]); end;
  for i: 0..DIRECT_DEPTH - 1 do clear_invoke(direct[i]); end;
  for i: 0..PARK_DEPTH - 1 do clear_invoke(park[i]); end;
  for w: wave_t do parked[w] := 0; end;
  lookup_count := 0;
  direct_count := 0;
  park_count := 0;
  memory_version := false;
  flush_pending := false;
end;

-- invoke intake

ruleset w: wave_t; k: record_t do
  rule "accept invoke with a record"
    lookup_count < QUEUE_DEPTH & in_flight() < INVOKES ==>
  var inv: invoke_t;
  begin
    inv.wave := w;
    inv.has_record := true;
    inv.key := k;
    undefine inv.entry;
    inv.rank := wave_in_flight(w);
    inv.check_version := !flush_pending;
    if flush_pending then undefine inv.version; else inv.version := memory_version; endif;
    lookup_queue[lookup_count] := inv;
    lookup_count := lookup_count + 1;
  end;
end;

ruleset w: wave_t do
  rule "accept invoke without a record"
    lookup_count < QUEUE_DEPTH & in_flight() < INVOKES ==>
  var inv: invoke_t;
  begin
    inv.wave := w;
    inv.has_record := false;
    undefine inv.key;
    undefine inv.entry;
    inv.rank := wave_in_flight(w);
    inv.check_version := false;
    undefine inv.version;
    lookup_queue[lookup_count] := inv;
    lookup_count := lookup_count + 1;
  end;
end;

-- lookup of the oldest queued invoke

rule "lookup without a record"
  NO_ENTRY_DRAINS_ON_SLOT
  & lookup_count > 0 & !lookup_queue[0].has_record & can_place(lookup_queue[0], false) ==>
var inv: invoke_t;
begin
  inv := lookup_queue[0];
  pop_lookup();
  place(inv, false);
end;

-- without the rule, a parked invoke without a record carries whatever entry
-- number the park word held, and the drain treats it as a real entry
ruleset e: entry_t do
  rule "lookup without a record, stale entry number"
    !NO_ENTRY_DRAINS_ON_SLOT
    & lookup_count > 0 & !lookup_queue[0].has_record & can_place(lookup_queue[0], false) ==>
  var inv: invoke_t;
  begin
    inv := lookup_queue[0];
    pop_lookup();
    if parked[inv.wave] > 0 then
      inv.entry := e;
    endif;
    place(inv, false);
  end;
end;

ruleset e: entry_t do
  rule "lookup hit"
    lookup_count > 0 & lookup_queue[0].has_record
    & entries[e].matchable & entries[e].key = lookup_queue[0].key
    & can_place(lookup_queue[0], entries[e].state = PENDING) ==>
  var inv: invoke_t;
  begin
    inv := lookup_queue[0];
    inv.entry := e;
    pop_lookup();
    assert entries[e].count < INVOKES "count overflow";
    entries[e].count := entries[e].count + 1;
    place(inv, entries[e].state = PENDING);
  end;

  rule "lookup miss"
    lookup_count > 0 & lookup_queue[0].has_record
    & !(exists f: entry_t do entries[f].matchable & entries[f].key = lookup_queue[0].key end)
    & evictable(e) & park_count < PARK_DEPTH ==>
  var inv: invoke_t;
  begin
    inv := lookup_queue[0];
    inv.entry := e;
    pop_lookup();
    assert !requests[e].valid & !returns[e].valid "second read with one tag";
    entries[e].state := PENDING;
    entries[e].key := inv.key;
    entries[e].count := 1;
    entries[e].matchable := true;
    undefine entries[e].field_key;
    undefine entries[e].field_version;
    requests[e].valid := true;
    requests[e].key := inv.key;
    place(inv, true);
  end;
end;

-- memory: reads are served and answered in any order

ruleset e: entry_t do
  rule "memory serves a read"
    requests[e].valid ==>
  begin
    assert !returns[e].valid "second read with one tag";
    returns[e].valid := true;
    returns[e].key := requests[e].key;
    returns[e].version := memory_version;
    requests[e].valid := false;
    undefine requests[e].key;
  end;

  rule "return"
    returns[e].valid ==>
  begin
    if entries[e].state != PENDING then
      error "return for an entry that is not pending";
    endif;
    entries[e].state := HELD;
    entries[e].field_key := returns[e].key;
    entries[e].field_version := returns[e].version;
    returns[e].valid := false;
    undefine returns[e].key;
    undefine returns[e].version;
  end;
end;

-- launches: direct lanes in order, park drain behind direct invokes of its wave

rule "direct launch"
  direct_count > 0 ==>
var inv: invoke_t;
begin
  inv := direct[0];
  for i: 0..DIRECT_DEPTH - 2 do
    direct[i] := direct[i + 1];
  end;
  clear_invoke(direct[DIRECT_DEPTH - 1]);
  direct_count := direct_count - 1;
  launch(inv);
end;

rule "park drain"
  head_can_drain() & !direct_has_wave(park[0].wave) ==>
var inv: invoke_t;
begin
  inv := park[0];
  for i: 0..PARK_DEPTH - 2 do
    park[i] := park[i + 1];
  end;
  clear_invoke(park[PARK_DEPTH - 1]);
  park_count := park_count - 1;
  parked[inv.wave] := parked[inv.wave] - 1;
  launch(inv);
end;

-- flush: the table is rewritten before the register write, so every
-- invoke in flight may see either version from here on

rule "flush request"
  !flush_pending ==>
begin
  flush_pending := true;
  memory_version := !memory_version;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < lookup_count then lookup_queue[i].check_version := false; undefine lookup_queue[i].version; endif;
  end;
  for i: 0..DIRECT_DEPTH - 1 do
    if i < direct_count then direct[i].check_version := false; undefine direct[i].version; endif;
  end;
  for i: 0..PARK_DEPTH - 1 do
    if i < park_count then park[i].check_version := false; undefine park[i].version; endif;
  end;
end;

rule "flush takes effect"
  flush_pending ==>
begin
  for e: entry_t do
    entries[e].matchable := false;
    if entries[e].state = HELD & entries[e].count = 0 then
      free_entry(e);
    endif;
  end;
  flush_pending := false;
end;

-- core reset; the memory system shares it, so no return outlives it

rule "core reset"
  RESET_ENABLED & (in_flight() > 0 | flush_pending | exists e: entry_t do entries[e].state != FREE end) ==>
begin
  for e: entry_t do
    free_entry(e);
    requests[e].valid := false;
    undefine requests[e].key;
    returns[e].valid := false;
    undefine returns[e].key;
    undefine returns[e].version;
  end;
  for i: 0..QUEUE_DEPTH - 1 do clear_invoke(lookup_queue[i]); end;
  for i: 0..DIRECT_DEPTH - 1 do clear_invoke(direct[i]); end;
  for i: 0..PARK_DEPTH - 1 do clear_invoke(park[i]); end;
  for w: wave_t do parked[w] := 0; end;
  lookup_count := 0;
  direct_count := 0;
  park_count := 0;
  memory_version := false;
  flush_pending := false;
end;

-- ownership

invariant "one matchable entry per record"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].matchable & entries[f].matchable) -> entries[e].key != entries[f].key
  end end;

invariant "one read for each pending entry"
  forall e: entry_t do
    (entries[e].state = PENDING) = (requests[e].valid | returns[e].valid)
    & !(requests[e].valid & returns[e].valid)
  end;

invariant "free entries are idle"
  forall e: entry_t do
    entries[e].state = FREE -> (entries[e].count = 0 & !entries[e].matchable)
  end;

invariant "count equals the invokes naming the entry"
  forall e: entry_t do entries[e].count = entry_users(e) end;

invariant "parked count equals the parked invokes of the wave"
  forall w: wave_t do parked[w] = wave_parked(w) end;

-- deadlock: every invoke can still leave

liveness "every invoke launches"
  in_flight() = 0;
