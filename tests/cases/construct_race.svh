// Traversal objects and a CONSTRUCT meeting on the last free handles

bit race_watch_on;
int race_most_held;
int race_skid_full;

// Every cycle, the objects held in the port and the age of the oldest unreported one. An object accepted at an
// edge is held from cycle 0 after it until the cycle before its report.
task watch_race_objects();
  race_watch_on = 1;
  fork
    forever begin
      @(sampled);
      if (race_watch_on) begin
        int held = 0;
        foreach (model.traversal_pending[position]) begin
          if (model.traversal_pending[position].accept_cycle < cycle) begin
            held++;
          end
        end
        if (held > race_most_held) begin
          race_most_held = held;
        end
        if (model.traversal_pending.size() > 0
            && cycle - model.traversal_pending[0].accept_cycle - 1 == TRAVERSAL_REPORT_CYCLES + 1) begin
          model.fail($sformatf("object accepted at cycle %0d not reported by cycle %0d after its accepting edge",
                               model.traversal_pending[0].accept_cycle, TRAVERSAL_REPORT_CYCLES));
        end
      end
    end
  join_none
endtask

task fill_handles();
  int made [$];
  int missing = HANDLES - model.allocated_count - model.allocation_in_flight();
  for (int number = 0; number < missing; number++) begin
    push_object(none_object());
  end
  wait_objects(missing, made);
  wait_shader_done();
  wait_cycles(8);
endtask

task expect_traversal_closed(int count, string what);
  repeat (count) begin
    wait_cycles(1);
    if (trav_ready) begin
      model.fail($sformatf("%s: trav_ready high with every handle allocated", what));
      break;
    end
  end
endtask

// allocated handles of one bank, from first_pool or alternating over the bank's two pools
function void pick_handles(int count, int first_pool, bit spread, ref int picked [$]);
  int pool = first_pool;
  picked.delete();
  while (picked.size() < count) begin
    int handle = 4 * random_below(HANDLES / 4) + pool;
    bit taken = 0;
    foreach (picked[position]) begin
      taken |= picked[position] == handle;
    end
    if (model.allocated[handle] && !taken) begin
      picked.push_back(handle);
      if (spread) begin
        pool ^= 2;
      end
    end
  end
endfunction

function bit listed(int handle, ref int handles [$]);
  foreach (handles[position]) begin
    if (handles[position] == handle) begin
      return 1;
    end
  end
  return 0;
endfunction

task release_handle(int handle);
  push_shader(shader_request(OP_RELEASE, 3'(random_below(8)), handle, 2'd0, '0));
endtask

// One race from a full block: free_count handles released in one bank, then a QUERY of that bank at query_slot
// (-1 for none), objects presented on consecutive cycles from object_slot and CONSTRUCTs of a MISS on consecutive
// cycles from construct_slot. Slot 0 is the first cycle after the releases have settled.
task allocation_race(string name, int free_count, int first_pool, bit spread, int query_slot, int object_slot,
                     int objects, int construct_slot, int constructs = 1);
  int released [$];
  int neighbour [$];
  int race_handles [$];
  longint start;
  longint query_cycle = -1;
  longint construct_cycles [$];
  longint object_cycles [$];
  int reports_before;
  int last_slot;
  int granted [$];
  bit construct_granted [$];
  bit ready_seen [longint];
  string statuses = "";
  int rounds = 0;

  fill_handles();
  expect_traversal_closed(4, name);

  // free handles, settled back in their pools
  pick_handles(free_count, first_pool, spread, released);
  foreach (released[position]) begin
    release_handle(released[position]);
  end
  expect_statuses(free_count, STATUS_OK, $sformatf("%s: releases", name));
  pick_handles(1, first_pool, 0, neighbour);
  wait_cycles(14);
  if (!trav_ready || !shader_req_ready) begin
    model.fail($sformatf("%s: ports not ready after the releases (trav_ready %0d, shader_req_ready %0d)", name,
                         trav_ready, shader_req_ready));
  end

  // scheduled stimulus
  race_most_held = 0;
  reports_before = model.reports;
  start = cycle + 1;
  last_slot = object_slot + objects;
  if (construct_slot + constructs > last_slot) begin
    last_slot = construct_slot + constructs;
  end
  for (int slot = 0; slot <= last_slot + 8; slot++) begin
    if (slot == query_slot) begin
      push_shader(shader_request(OP_QUERY, 3'(random_below(6)), neighbour[0], 2'd0, '0));
    end
    if (slot == object_slot) begin
      repeat (objects) begin
        push_object(random_object());
      end
    end
    if (slot >= construct_slot && slot < construct_slot + constructs) begin
      push_shader(shader_request(OP_CONSTRUCT, 3'(random_below(8)), random_below(HANDLES), KIND_MISS,
                                 {random64(), 16'(miss_pool_base + random_below(miss_pool_size))}));
    end
    wait_cycles(1);
    ready_seen[cycle] = trav_ready;
    if (trav_taken) begin
      object_cycles.push_back(cycle);
    end
    if (shader_taken && shader_req_data[2:0] == OP_QUERY) begin
      query_cycle = cycle;
    end
    if (shader_taken && shader_req_data[2:0] == OP_CONSTRUCT) begin
      construct_cycles.push_back(cycle);
    end
  end
  wait_shader_done();

  if (query_slot >= 0 && query_cycle != start + query_slot) begin
    model.fail($sformatf("%s: QUERY accepted at slot %0d, scheduled for %0d", name, query_cycle - start, query_slot));
  end
  if (construct_cycles.size() != constructs || construct_cycles[0] != start + construct_slot) begin
    model.fail($sformatf("%s: %0d CONSTRUCTs accepted, the first at slot %0d, %0d scheduled from slot %0d", name,
                         construct_cycles.size(), construct_cycles.size() > 0 ? construct_cycles[0] - start : -1,
                         constructs, construct_slot));
    finish_run();
  end
  if (object_slot <= construct_slot && (object_cycles.size() == 0 || object_cycles[0] != start + object_slot)) begin
    model.fail($sformatf("%s: first object not accepted at slot %0d", name, object_slot));
  end

  // Objects accepted no later than a CONSTRUCT are owed a handle each before it gets one.
  for (int number = 0; number < constructs; number++) begin
    bit [127:0] response = response_log[response_log.size() - constructs + number];
    int owed = 0;
    bit [1:0] expected_status;
    foreach (object_cycles[position]) begin
      if (object_cycles[position] <= construct_cycles[number]) begin
        owed++;
      end
    end
    expected_status = owed + granted.size() >= free_count ? STATUS_NO_HANDLE : STATUS_OK;
    if (response[1:0] != expected_status) begin
      model.fail($sformatf("%s: CONSTRUCT %0d got status %0d, expected %0d (%0d free, %0d owed, %0d constructed)", name,
                           number, response[1:0], expected_status, free_count, owed, granted.size()));
    end
    if (response[1:0] == STATUS_OK) begin
      granted.push_back(response[16:8]);
    end
    construct_granted.push_back(response[1:0] == STATUS_OK);
    statuses = {statuses, $sformatf("%0d", response[1:0])};
  end

  // The port is closed in every cycle with no handle free for traversal. A CONSTRUCT takes its handle in cycle 0
  // after its accepting edge, so in that cycle it counts whatever its status.
  foreach (ready_seen[sample]) begin
    int free_now = free_count;
    foreach (object_cycles[position]) begin
      free_now -= object_cycles[position] < sample;
    end
    foreach (construct_cycles[number]) begin
      bit taking = construct_cycles[number] == sample - 1;
      bit holding = construct_cycles[number] < sample - 1 && construct_granted[number];
      if (taking || holding) begin
        free_now--;
      end
    end
    if (ready_seen[sample] && free_now <= 0) begin
      model.fail($sformatf("%s: trav_ready high at slot %0d with no handle free for traversal", name, sample - start));
    end
  end

  // no object refused while a free handle stays unused
  if (object_cycles.size() < objects && object_cycles.size() + granted.size() < free_count) begin
    model.fail($sformatf("%s: object refused with %0d of %0d free handles still unused", name,
                         free_count - object_cycles.size() - granted.size(), free_count));
  end
  $display("construct_race: %s: objects accepted %0d of %0d, CONSTRUCT status %s, most held %0d", name,
           object_cycles.size(), objects, statuses, race_most_held);
  if (race_most_held >= 2) begin
    race_skid_full++;
  end

  // Refused objects wait with the port closed until a release of a handle from outside the race.
  if (object_cycles.size() < objects) begin
    expect_traversal_closed(12, name);
  end
  while (model.reports < reports_before + objects) begin
    int other [$];
    int waited = 0;
    do begin
      pick_handles(1, random_below(4), 0, other);
    end while (listed(other[0], released));
    released.push_back(other[0]);
    release_handle(other[0]);
    wait_shader_done();
    while (model.reports < reports_before + objects && waited < 40) begin
      wait_cycles(1);
      waited++;
    end
    if (++rounds > objects + 2) begin
      model.fail($sformatf("%s: objects still not reported after %0d more releases", name, rounds));
      finish_run();
    end
  end

  // handles given in the race, each once and only from the released ones
  for (int position = reported_handles.size() - objects; position < reported_handles.size(); position++) begin
    race_handles.push_back(reported_handles[position]);
  end
  foreach (granted[position]) begin
    race_handles.push_back(granted[position]);
  end
  foreach (race_handles[position]) begin
    if (!listed(race_handles[position], released)) begin
      model.fail($sformatf("%s: handle %0d given out but not released", name, race_handles[position]));
    end
    for (int other = position + 1; other < race_handles.size(); other++) begin
      if (race_handles[other] == race_handles[position]) begin
        model.fail($sformatf("%s: handle %0d given twice", name, race_handles[position]));
      end
    end
  end

  // contents and record of every handle given
  foreach (race_handles[position]) begin
    if (model.allocated[race_handles[position]]) begin
      push_shader(shader_request(OP_QUERY, 3'd5, race_handles[position], 2'd0, '0));
      push_shader(shader_request(OP_QUERY, 3'd3, race_handles[position], 2'd0, '0));
      push_shader(shader_request(OP_INDEX_QUERY, 3'd0, race_handles[position], 2'd0, '0));
      push_single(race_handles[position], position);
    end
  end
  wait_shader_done();
  wait_launched(1000);
endtask

task test_construct_race();
  cycle_limit = 30000;
  configure_random();
  watch_race_objects();
  race_skid_full = 0;

  // one handle free, object and CONSTRUCT at one edge
  for (int pool = 0; pool < 4; pool++) begin
    allocation_race($sformatf("same edge, pool %0d", pool), 1, pool, 0, -1, 0, 1, 0);
  end

  // one handle free, CONSTRUCT one edge ahead of the object
  for (int pool = 0; pool < 4; pool++) begin
    allocation_race($sformatf("construct first, pool %0d", pool), 1, pool, 0, -1, 1, 1, 0);
  end

  // one handle free and owed, a CONSTRUCT every cycle
  allocation_race("CONSTRUCT stream with the object", 1, random_below(4), 0, -1, 0, 1, 0, 8);
  allocation_race("CONSTRUCT stream before the object", 1, random_below(4), 0, -1, 1, 1, 0, 8);

  // Two objects in the skid. A QUERY of the bank holding the free handles reads it in the cycle after the first
  // acceptance, so the head object waits a cycle and the second one lands behind it.
  for (int pattern = 0; pattern < 4; pattern++) begin
    int pool = random_below(4);
    bit spread = pattern % 2;
    string kind = spread ? "two pools" : "one pool";
    allocation_race($sformatf("two free, %s, CONSTRUCT with the second object", kind), 2, pool, spread, 0, 2, 2, 3);
    allocation_race($sformatf("two free, %s, CONSTRUCT with the first object", kind), 2, pool, spread, 0, 2, 2, 2);
    allocation_race($sformatf("two free, %s, CONSTRUCT after both objects", kind), 2, pool, spread, 0, 2, 2, 4);
    allocation_race($sformatf("three free, %s, CONSTRUCT with the second object", kind), 3, pool, spread, 0, 2, 2, 3);
    allocation_race($sformatf("three free, %s, CONSTRUCT with the first object", kind), 3, pool, spread, 0, 2, 2, 2);
    allocation_race($sformatf("two free, %s, CONSTRUCT stream from the second object", kind), 2, pool, spread, 0, 2, 2,
                    3, 8);
  end
  if (race_skid_full == 0) begin
    model.fail("the traversal port never held two objects");
  end
  race_watch_on = 0;
endtask
