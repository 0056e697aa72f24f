// Status codes, registers and the shared-resource outcomes of the specification

task expect_statuses(int count, bit [1:0] status, string what);
  wait_shader_done();
  if (responses_with_status(count, status) != count) begin
    model.fail($sformatf("%s: %0d of the last %0d responses have status %0d", what, responses_with_status(count, status),
                         count, status));
  end
endtask

task fields_and_groups(ref int handles [$]);
  foreach (handles[position]) begin
    for (int group = 0; group < 6; group++) begin
      push_shader(shader_request(OP_QUERY, 3'(group), handles[position], 2'(random_below(4)), {random64(), random64()}));
    end
    for (int group = 0; group < 5; group++) begin
      push_shader(shader_request(OP_MODIFY, 3'(group), handles[position], 2'd0, {random64(), random64()}));
      push_shader(shader_request(OP_QUERY, 3'(group), handles[position], 2'd0, '0));
    end
    push_shader(shader_request(OP_INDEX_QUERY, 3'(random_below(8)), handles[position], 2'd0, '0));
  end
  expect_statuses(handles.size() * 17, STATUS_OK, "queries and modifies");
endtask

task constructs(ref int made [$]);
  made.delete();
  push_shader(shader_request(OP_CONSTRUCT, 3'd0, random_below(HANDLES), KIND_NONE, {random64(), random64()}));
  push_shader(shader_request(OP_CONSTRUCT, 3'd7, random_below(HANDLES), KIND_MISS, {random64(), 16'(miss_pool_base)}));
  push_shader(shader_request(OP_CONSTRUCT, 3'd2, random_below(HANDLES), KIND_MISS, {random64(), random64()}));
  expect_statuses(3, STATUS_OK, "constructs");
  for (int position = response_log.size() - 3; position < response_log.size(); position++) begin
    made.push_back(response_log[position][16:8]);
  end
endtask

task malformed_requests(int allocated, int unallocated);
  int handles [2] = '{allocated, unallocated};
  foreach (handles[position]) begin
    bit free_handle = position == 1;
    int handle = handles[position];
    bit [127:0] requests [9];
    requests[0] = shader_request(3'd6, 3'(random_below(8)), handle, 2'(random_below(4)), {random64(), random64()});
    requests[1] = shader_request(3'd7, 3'(random_below(8)), handle, 2'(random_below(4)), {random64(), random64()});
    requests[2] = shader_request(OP_QUERY, 3'd6, handle, 2'd0, {random64(), random64()});
    requests[3] = shader_request(OP_QUERY, 3'd7, handle, 2'd0, {random64(), random64()});
    requests[4] = shader_request(OP_MODIFY, 3'd6, handle, 2'd0, {random64(), random64()});
    requests[5] = shader_request(OP_MODIFY, 3'd7, handle, 2'd0, {random64(), random64()});
    requests[6] = shader_request(OP_MODIFY, 3'd5, handle, 2'd0, {random64(), random64()});
    requests[7] = shader_request(OP_CONSTRUCT, 3'(random_below(8)), handle, 2'd1, {random64(), random64()});
    requests[8] = shader_request(OP_CONSTRUCT, 3'(random_below(8)), handle, 2'd3, {random64(), random64()});
    foreach (requests[number]) begin
      push_shader(requests[number], free_handle);
    end
  end
  expect_statuses(18, STATUS_BAD_REQUEST, "malformed requests");
endtask

task requests_to_freed_handle(int handle);
  push_shader(shader_request(OP_RELEASE, 3'd0, handle, 2'd0, '0));
  push_shader(shader_request(OP_QUERY, 3'd3, handle, 2'd0, '0), 1);
  push_shader(shader_request(OP_MODIFY, 3'd0, handle, 2'd0, {random64(), random64()}), 1);
  push_shader(shader_request(OP_RELEASE, 3'd0, handle, 2'd0, '0), 1);
  push_shader(shader_request(OP_INDEX_QUERY, 3'd0, handle, 2'd0, '0), 1);
  push_shader(shader_request(OP_INDEX_MODIFY, 3'd0, handle, 2'd0, {random64(), random64()}), 1);
  expect_statuses(5, STATUS_NOT_ALLOCATED, "requests to a released handle");
endtask

// an INDEX_MODIFY before, with and after an invoke of the same handle
task index_modify_and_invoke(int handle, int wave);
  bit [95:0] data = {random64(), 32'(hit_pool_base + random_below(hit_pool_size))};
  push_shader(shader_request(OP_INDEX_MODIFY, 3'd0, handle, 2'd0, data));
  wait_shader_taken();
  push_single(handle, wave);
  wait_invoke_taken();

  push_shader(shader_request(OP_INDEX_MODIFY, 3'd0, handle, 2'd0, {random64(), random64()}), 0, 1);
  push_invoke(2'b01, invoke_word(handle, wave), '0, 0, 1);
  wait_invoke_taken();

  push_single(handle, wave);
  wait_invoke_taken();
  push_shader(shader_request(OP_INDEX_MODIFY, 3'd0, handle, 2'd0, {random64(), random64()}));
  wait_shader_taken();
  wait_launched(1000);
  wait_shader_done();
endtask

// a release or INDEX_MODIFY one cycle after an invoke waiting on launch_ready (DR-2)
task change_after_invoke(int handle, int wave, bit index_modify);
  longint invoke_cycle;
  launch_ready_rate = 0;
  push_single(handle, wave);
  wait_invoke_taken();
  invoke_cycle = cycle;
  if (index_modify) begin
    push_shader(shader_request(OP_INDEX_MODIFY, 3'd0, handle, 2'd0, {random64(), random64()}));
  end else begin
    push_shader(shader_request(OP_RELEASE, 3'd0, handle, 2'd0, '0));
  end
  wait_shader_taken();
  if (cycle != invoke_cycle + 1) begin
    $display("bench: change after invoke taken %0d cycles later", cycle - invoke_cycle);
  end
  wait_cycles(40);
  launch_ready_rate = 100;
  wait_launched(500);
  wait_shader_done();
endtask

// a release with and before a later invoke
task release_then_invoke(int handle, int other, int wave);
  push_shader(shader_request(OP_RELEASE, 3'd0, handle, 2'd0, '0), 0, 1);
  push_invoke(2'b11, invoke_word(handle, wave), invoke_word(other, wave), 0, 1);
  wait_invoke_taken();
  push_single(handle, wave, 1);
  wait_launched(500);
  wait_shader_done();
endtask

// two invokes of one record in one cycle read it once
task same_record_pair(bit same_wave);
  int handles [$];
  bit [63:0] address;
  int record_index;
  record_index = hit_pool_base + hit_pool_size + 1 + random_below(100000);
  while (warm_lines.exists(model.current().address_of(KIND_HIT, record_index))) begin
    record_index++;
  end
  push_object(hit_object(record_index));
  push_object(hit_object(record_index));
  wait_objects(2, handles);
  while (handles[1] % 4 == handles[0] % 4) begin
    int more [$];
    push_object(hit_object(record_index));
    wait_objects(1, more);
    handles[1] = more[0];
  end
  address = record_of(handles[0]);
  reads_of_line.delete(address);
  push_pair(handles[0], 12, handles[1], same_wave ? 12 : 13);
  wait_launched(500);
  if (!reads_of_line.exists(address) || reads_of_line[address] != 1) begin
    model.fail($sformatf("two invokes of one record in one cycle gave %0d reads",
                         reads_of_line.exists(address) ? reads_of_line[address] : 0));
  end
endtask

// a return and lookups of its entry meet in some cycle
task return_meets_lookup();
  int handles [$];
  int record_index = hit_pool_base + hit_pool_size + 2000 + random_below(1000);
  for (int number = 0; number < 8; number++) begin
    push_object(hit_object(record_index));
  end
  wait_objects(8, handles);
  memory_latency_min = 30;
  memory_latency_max = 30;
  for (int beat = 0; beat < 60; beat++) begin
    push_single(handles[beat % 8], beat % 6);
  end
  wait_launched(1000);
  memory_latency_min = 4;
  memory_latency_max = 30;
endtask

task traversal_with_construct();
  repeat (8) begin
    push_object(pool_object(0));
    push_shader(shader_request(OP_CONSTRUCT, 3'd0, 0, chance(50) ? KIND_MISS : KIND_NONE, {random64(), random64()}));
    wait_cycles(3);
  end
  wait_shader_done();
  wait_cycles(10);
endtask

// requests and an invoke in the cycle after the handle is reported
task access_after_report();
  repeat (4) begin
    int reported = model.reports;
    int handle;
    push_object(pool_object(chance(30)));
    while (model.reports == reported) begin
      wait_cycles(1);
    end
    handle = reported_handles[$];
    push_shader(shader_request(OP_QUERY, 3'(random_below(6)), handle, 2'd0, '0));
    push_shader(shader_request(OP_MODIFY, 3'(random_below(5)), handle, 2'd0, {random64(), random64()}));
    push_shader(shader_request(OP_INDEX_QUERY, 3'd0, handle, 2'd0, '0));
    push_single(handle, 3);
    wait_cycles(6);
  end
  wait_launched(500);
  wait_shader_done();
endtask

task unexpected_returns();
  wait_drained(2000);
  wait_cycles(20);
  spurious_tags.push_back(6'd63);
  wait_cycles(80);
  csr_check_status();
  csr_write_register(REG_STATUS, 32'hffff_fffb);
  wait_cycles(60);
  csr_check_status();
  csr_write_register(REG_STATUS, 32'h0000_0004);
  wait_cycles(60);
  csr_check_status();
  spurious_tags.push_back(6'(random_below(TRACKER_ENTRIES)));
  wait_cycles(80);
  csr_check_status();
  csr_write_register(REG_STATUS, 32'h0000_0004);
  wait_cycles(60);
  csr_check_status();
endtask

task registers_read_back();
  for (int address = 0; address < 6; address++) begin
    csr_write_register(3'(address), random64() [31:0]);
    check_all_registers();
  end
  csr_check_register(REG_FLUSH);
endtask

task test_errors();
  int objects [$];
  int made [$];
  int more [$];
  int handle;

  cycle_limit = 20000;
  configure_random();
  push_object(pool_object(0));
  push_object(pool_object(1));
  push_object(none_object());
  push_object(random_object());
  wait_objects(4, objects);
  push_object(none_object());
  wait_objects(1, more);
  objects.push_back(more[0]);

  fields_and_groups(objects);
  constructs(made);
  fields_and_groups(made);

  // invokes of every object type
  foreach (objects[position]) begin
    push_single(objects[position], position);
  end
  foreach (made[position]) begin
    push_single(made[position], 8 + position);
  end
  push_single(free_handle_of(-1), 8, 1);
  wait_launched(1000);

  malformed_requests(objects[0], free_handle_of(-1));
  push_shader(shader_request(OP_INDEX_MODIFY, 3'd0, made[0], 2'd0, {random64(), random64()}));
  push_shader(shader_request(OP_INDEX_QUERY, 3'd0, made[0], 2'd0, '0));
  push_shader(shader_request(OP_INDEX_MODIFY, 3'd0, objects[3], 2'd0, {random64(), random64()}));
  push_shader(shader_request(OP_INDEX_QUERY, 3'd0, objects[3], 2'd0, '0));
  expect_statuses(4, STATUS_OK, "index modify");
  push_single(made[0], 2);
  push_single(objects[3], 2);
  wait_launched(1000);
  requests_to_freed_handle(made[1]);

  // shared resources
  make_objects(6, PICK_HELD, more);
  touch_handles(more, 0);
  index_modify_and_invoke(more[0], 4);
  change_after_invoke(more[1], 5, 0);
  change_after_invoke(more[2], 5, 1);
  change_after_invoke(more[3], 6, 0);
  release_then_invoke(more[4], more[5], 7);
  same_record_pair(1);
  same_record_pair(0);
  memory_latency_min = 40;
  memory_latency_max = 40;
  same_record_pair(1);
  memory_latency_min = 4;
  memory_latency_max = 30;
  return_meets_lookup();
  traversal_with_construct();
  access_after_report();

  // same-macro pairs of held records
  make_objects(8, PICK_HELD, more);
  touch_handles(more, 0);
  for (int position = 0; position < 8; position++) begin
    for (int other = 0; other < 8; other++) begin
      if (other != position && more[other] % 4 == more[position] % 4) begin
        push_pair(more[position], 14, more[other], 14);
        push_pair(more[other], 15, more[position], 16);
      end
    end
  end
  wait_launched(1000);

  unexpected_returns();
  registers_read_back();

  // NO_HANDLE once every handle is allocated
  wait_drained(2000);
  handle = HANDLES - model.allocated_count;
  for (int number = 0; number < handle; number++) begin
    push_object(none_object());
  end
  wait_objects(handle, more);
  wait_cycles(40);
  push_shader(shader_request(OP_CONSTRUCT, 3'd0, random_below(HANDLES), KIND_MISS, {random64(), random64()}));
  push_shader(shader_request(OP_CONSTRUCT, 3'd0, random_below(HANDLES), KIND_NONE, {random64(), random64()}));
  expect_statuses(2, STATUS_NO_HANDLE, "constructs with every handle allocated");
endtask
