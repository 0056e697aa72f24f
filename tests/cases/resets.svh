// Each reset alone in mid-traffic, with an access on every port right after it

bit background_done;
int reports_at_reset;

task background_register_check(bit [2:0] address);
  background_done = 0;
  fork
    begin
      csr_check_register(address);
      background_done = 1;
    end
  join_none
endtask

task wait_background();
  int waited = 0;
  while (!background_done) begin
    wait_cycles(1);
    if (++waited > 3000) begin
      model.fail("register access started during core reset never completed");
      finish_run();
    end
  end
endtask

task busy_traffic();
  trav_rate = 60;
  trav_cap = 400;
  shader_rate = 60;
  shader_mix_free = 0;
  invoke_rate = 80;
  invoke_pair = 60;
  invoke_mix_held = 50;
  invoke_mix_cold = 30;
  invoke_mix_none = 20;
  invoke_mix_free = 0;
  launch_ready_rate = 70;
  mem_ready_rate = 80;
  trav_auto = 1;
  shader_auto = 1;
  invoke_auto = 1;
endtask

// Pin low in mid-traffic, checks during reset, then every port in the first cycle after it.
task core_reset_in_traffic(bit [63:0] first_object_record);
  bit [5:0] dropped_tags [$];
  foreach (reads[position]) begin
    dropped_tags.push_back(reads[position].tag);
  end
  core_reset_pin(0);
  wait_cycles(RESET_ACTS + 2);

  // returns of reads from before the reset arrive during it and are dropped
  foreach (dropped_tags[position]) begin
    spurious_tags.push_back(dropped_tags[position]);
  end
  wait_cycles(45);
  csr_check_status();
  background_register_check(REG_HIT_STRIDE);
  wait_cycles(20);

  memory_hold = 0;
  launch_ready_rate = 100;
  mem_ready_rate = 100;
  reports_at_reset = model.reports;
  push_object(hit_object(first_object_record));
  push_shader(shader_request(OP_CONSTRUCT, 3'd0, 0, KIND_MISS, {random64(), 16'(first_object_record)}));
  push_pair(random_below(HANDLES), 0, random_below(HANDLES), 1);
  wait_cycles(4);
  core_reset_pin(1);
  spurious_tags.push_back(dropped_tags.size() > 0 ? dropped_tags[0] : 6'd0);
  sticky_expected = 2;
  wait_background();
endtask

// an invoke of the record that was fetching before the reset must launch (DR-6)
task invoke_same_record_after_reset(int count);
  int handles [$];
  int waited = 0;
  while (model.reports == reports_at_reset) begin
    wait_cycles(1);
    if (++waited > 200) begin
      model.fail("the object offered in the first cycle after the core reset was not reported");
      finish_run();
    end
  end
  handles.push_back(reported_handles[$]);
  wait_shader_done();
  handles.push_back(response_log[$][16:8]);
  push_single(handles[0], 0);
  push_pair(handles[1], 1, handles[0], 1);
  push_single(handles[1], 0);
  wait_launched(600);
  if (reads_total == count) begin
    model.fail("no record was fetched after the core reset");
  end
endtask

// A core reset pin low for one to three edges while invokes stream in every cycle, so that every invoke stage is
// full when the reset acts. Nothing accepted before it may launch or read memory afterwards.
task short_reset_in_stream(int width);
  int objects [$];
  int nones [$];

  configure_random();
  for (int number = 0; number < 24; number++) begin
    push_object(pool_object(number % 4 == 0));
  end
  wait_objects(24, objects);
  touch_handles(objects, 0);
  make_objects(8, PICK_NONE, nones);
  foreach (nones[position]) begin
    objects.push_back(nones[position]);
  end

  launch_ready_rate = 100;
  mem_ready_rate = 100;
  for (int beat = 0; beat < 120; beat++) begin
    int first = objects[random_below(objects.size())];
    int second = objects[random_below(objects.size())];
    while (second % 4 == first % 4) begin
      second = objects[random_below(objects.size())];
    end
    push_pair(first, random_below(WAVES), second, random_below(WAVES));
  end
  wait_first_invoke();
  wait_cycles(30 + random_below(4));

  // No read returns across the reset. The stream runs on until the model's reset empties the script, and the
  // invokes taken after that find every handle free.
  memory_hold = 1;
  core_reset_pin(0);
  repeat (width - 1) begin
    @(negedge core_clk);
  end
  core_reset_pin(1);
  wait_cycles(RESET_ACTS + 60);
  memory_hold = 0;

  // first transfers after the reset
  for (int number = 0; number < 8; number++) begin
    push_object(pool_object(number % 2 == 1));
  end
  wait_objects(8, objects);
  foreach (objects[position]) begin
    push_single(objects[position], position % 3);
  end
  wait_launched(800);
endtask

// A stride written just before a core reset reads as zero after it, and launches use the zero configuration.
task registers_cleared_by_reset(bit [2:0] last_address);
  int objects [$];

  configure_random();
  csr_write_register(last_address, {16'(random64()), 16'(random_range(1, 2047) << 5)});
  wait_cycles(30);
  core_reset_pin(0);
  wait_cycles(20);
  core_reset_pin(1);
  wait_cycles(20);
  for (int number = 0; number < 6; number++) begin
    push_object(number % 2 == 0 ? hit_object(number * 3 + 1) : miss_object(16'(number * 5 + 2)));
  end
  wait_objects(6, objects);
  foreach (objects[position]) begin
    push_single(objects[position], position);
  end
  wait_launched(600);
  check_all_registers();
endtask

task test_core_reset();
  int objects [$];
  int nones [$];

  cycle_limit = 12000;

  // with the zero configuration every record is at address 0
  push_object(hit_object(3));
  push_object(hit_object(9));
  push_object(miss_object(16'd4));
  push_object(hit_object(1000));
  wait_objects(4, objects);
  make_objects(2, PICK_NONE, nones);
  memory_hold = 1;
  memory_latency_min = 2;
  memory_latency_max = 10;
  foreach (objects[position]) begin
    push_single(objects[position], position % 2);
  end
  push_single(nones[0], 0);
  push_pair(nones[1], 1, objects[0], 2);
  wait_invokes_accepted();
  wait_reads(1, 100);
  trav_rate = 50;
  trav_mix_random = 0;
  shader_rate = 50;
  shader_mix_free = 0;
  trav_auto = 1;
  shader_auto = 1;
  wait_cycles(30);
  core_reset_in_traffic(7);
  invoke_same_record_after_reset(reads_total);
  csr_write_register(REG_STATUS, 32'h4);
  wait_cycles(60);
  csr_check_status();

  // configured traffic with fetches outstanding
  configure_random();
  for (int number = 0; number < 40; number++) begin
    push_object(pool_object(number % 5 == 0));
  end
  wait_objects(40, objects);
  touch_handles(objects, 0);
  memory_latency_min = 60;
  memory_latency_max = 120;
  busy_traffic();
  wait_cycles(300);
  csr_check_status();
  core_reset_in_traffic(hit_pool_base);
  invoke_same_record_after_reset(reads_total);
  check_all_registers();

  // a register read in flight when a core reset starts returns the old or the reset value
  for (int offset = 0; offset < 3; offset++) begin
    bit [31:0] old_value = model.current().hit_stride[31:0];
    bit [31:0] value;
    bit completed;
    fork
      begin
        repeat (offset) @(register_sampled);
        csr_access(0, REG_HIT_STRIDE, '0, value, completed);
      end
      begin
        repeat (2 - offset) @(register_sampled);
        core_reset_pin(0);
        wait_cycles(30);
        core_reset_pin(1);
      end
    join
    if (completed && value != '0 && value != old_value) begin
      model.fail($sformatf("read across a core reset returned %h, neither %h nor zero", value, old_value));
    end
    wait_cycles(20);
    csr_write_register(REG_HIT_STRIDE, random64() [31:0]);
  end

  // short resets with every invoke stage full
  short_reset_in_stream(1);
  short_reset_in_stream(2);
  short_reset_in_stream(1);
  short_reset_in_stream(3);
  registers_cleared_by_reset(REG_HIT_STRIDE);
  registers_cleared_by_reset(REG_MISS_STRIDE);

  // normal service afterwards
  csr_write_register(REG_STATUS, 32'h4);
  configure_random();
  memory_latency_min = 4;
  memory_latency_max = 40;
  busy_traffic();
  wait_cycles(600);
endtask

// A register reset cut into an access of the given kind, then an access in its first cycle after.
task register_reset_during(bit write, bit [2:0] address, int delay);
  bit [31:0] data = random64() [31:0];
  bit [31:0] ignored;
  bit completed;
  fork
    csr_access(write, address, data, ignored, completed);
    begin
      repeat (delay) @(posedge reg_clk);
      reg_reset_pin(0);
    end
  join
  repeat (random_range(4, 10)) @(posedge reg_clk);
  reg_reset_pin(1);
  if (write && address != REG_FLUSH && address != REG_STATUS) begin
    csr_check_register(address);
  end else begin
    csr_check_status();
  end
  check_all_registers();
endtask

task test_reg_reset();
  int pool [$];

  cycle_limit = 12000;
  configure_random();
  for (int number = 0; number < 40; number++) begin
    push_object(pool_object(number % 5 == 0));
  end
  wait_objects(40, pool);
  touch_handles(pool, 0);
  busy_traffic();
  wait_cycles(100);

  register_reset_during(1, REG_HIT_STRIDE, 1);
  register_reset_during(0, REG_HIT_BASE_HIGH, 2);
  register_reset_during(1, REG_MISS_BASE_HIGH, 1);
  register_reset_during(1, REG_FLUSH, 1);
  register_reset_during(0, REG_STATUS, 1);

  // a register reset while a flush waits behind lookups held up by launch_ready
  launch_ready_rate = 0;
  wait_cycles(60);
  register_reset_during(1, REG_FLUSH, 3);
  wait_cycles(20);
  register_reset_during(1, REG_FLUSH, 4);
  launch_ready_rate = 70;

  // reset with no access in flight, then a write in the first cycle after
  reg_reset_pin(0);
  repeat (6) @(posedge reg_clk);
  reg_reset_pin(1);
  csr_write_register(REG_MISS_STRIDE, random64() [31:0]);
  check_all_registers();
  wait_cycles(300);
endtask
