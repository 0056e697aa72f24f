// Flush under traffic, with records being fetched and invokes waiting on them

longint flush_worst;

task timed_flush();
  flush();
  if (flush_cycles > flush_worst) begin
    flush_worst = flush_cycles;
  end
endtask

// invokes waiting on fetches across a flush, and invokes after it
task flush_while_fetching();
  int target [$];
  bit [63:0] first;
  bit [63:0] second;
  make_cold_records(2, target);
  first = record_of(target[0]);
  second = record_of(target[1]);
  hold_records(target);
  push_single(target[0], 1);
  push_single(target[0], 2);
  push_single(target[1], 1);
  push_pair(target[0], 3, target[1], 3);
  wait_invokes_accepted();
  wait_cycles(40);
  model.pin_versions(first);
  model.pin_versions(second);
  reads_of_line.delete(first);
  reads_of_line.delete(second);

  timed_flush();
  push_single(target[0], 4);
  push_pair(target[1], 5, target[0], 5);
  wait_invokes_accepted();
  wait_cycles(60);
  if (!reads_of_line.exists(first) || !reads_of_line.exists(second)) begin
    model.fail("invokes accepted after a flush did not fetch their records again");
  end
  held_addresses.delete();
  wait_launched(1000);
endtask

task test_flush();
  int pool [$];

  cycle_limit = 12000;
  flush_worst = 0;
  hit_pool_size = 4;
  miss_pool_size = 2;
  configure_random();
  for (int number = 0; number < 24; number++) begin
    push_object(pool_object(number % 6 == 0));
  end
  wait_objects(24, pool);
  touch_handles(pool, 0);

  // flushes while invokes arrive every cycle
  invoke_rate = 100;
  invoke_pair = 100;
  invoke_same_macro = 0;
  invoke_mix_held = 60;
  invoke_mix_cold = 40;
  invoke_mix_none = 0;
  invoke_mix_free = 0;
  memory_latency_min = 10;
  memory_latency_max = 40;
  shader_rate = 50;
  shader_mix_release = 0;
  shader_mix_construct = 0;
  shader_mix_free = 0;
  shader_mix_index_modify = 0;
  shader_auto = 1;
  invoke_auto = 1;
  repeat (4) begin
    wait_cycles(random_range(60, 120));
    timed_flush();
  end
  timed_flush();
  timed_flush();

  // a base written in two halves, and a stride, while invokes are in flight
  begin
    bit [63:0] base = random64();
    csr_write_register(REG_HIT_BASE_LOW, base[31:0]);
    wait_cycles(80);
    csr_check_register(REG_HIT_BASE_LOW);
    csr_write_register(REG_HIT_BASE_HIGH, base[63:32]);
    wait_cycles(80);
    csr_write_register(REG_MISS_STRIDE, random64() [31:0]);
    wait_cycles(80);
    csr_write_register(REG_MISS_BASE_LOW, base[63:32]);
    csr_write_register(REG_MISS_BASE_HIGH, base[31:0]);
    wait_cycles(80);
  end

  // with launch_ready and memory stalling
  launch_ready_rate = 50;
  mem_ready_rate = 50;
  repeat (3) begin
    wait_cycles(random_range(40, 100));
    timed_flush();
  end
  launch_ready_rate = 100;
  mem_ready_rate = 100;
  traffic_off();
  wait_drained(3000);

  memory_latency_min = 4;
  memory_latency_max = 20;
  flush_while_fetching();
  flush_while_fetching();

  $display("FIGURE flush_ack_cycles %0d", flush_worst);
  if (flush_worst > 300) begin
    model.fail($sformatf("a flush took %0d cycles to be acknowledged", flush_worst));
  end
endtask
