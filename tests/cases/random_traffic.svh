// Random traffic on every port with random stalls, seeded by +seed

task random_phase();
  case (random_below(8))
    0: begin
      // quiet window for requests and invokes of freed handles
      quiet_request = 1;
      wait_cycles(random_range(40, 80));
      quiet_request = 0;
    end
    1: begin
      launch_ready_rate = 0;
      wait_cycles(random_range(20, 80));
      launch_ready_rate = random_range(30, 100);
    end
    2: begin
      mem_ready_rate = 0;
      wait_cycles(random_range(20, 60));
      mem_ready_rate = random_range(30, 100);
    end
    3: begin
      memory_hold = 1;
      wait_cycles(random_range(30, 120));
      memory_hold = 0;
    end
    4: begin
      // a new hit base in two halves while invokes are in flight
      bit [63:0] base = random64();
      csr_write_register(REG_HIT_BASE_LOW, base[31:0]);
      wait_cycles(random_range(0, 30));
      csr_write_register(REG_HIT_BASE_HIGH, base[63:32]);
    end
    5: begin
      flush();
      wait_cycles(random_range(10, 40));
    end
    6: begin
      csr_write_register(chance(50) ? REG_HIT_STRIDE : REG_MISS_STRIDE, random64() [31:0]);
      check_all_registers();
    end
    default: begin
      invoke_rate = random_range(20, 100);
      invoke_pair = random_range(0, 100);
      invoke_same_macro = random_range(0, 50);
      shader_rate = random_range(10, 90);
      trav_rate = random_range(10, 90);
      memory_latency_min = random_range(1, 20);
      memory_latency_max = memory_latency_min + random_range(0, 80);
      memory_in_order = chance(20);
      wave_high = chance(30) ? random_range(0, 7) : WAVES - 1;
      wait_cycles(random_range(50, 150));
    end
  endcase
endtask

task test_random();
  int pool [$];

  cycle_limit = 9000;
  configure_random();
  for (int number = 0; number < 48; number++) begin
    push_object(pool_object(number % 8 == 0));
  end
  wait_objects(48, pool);

  trav_rate = 40;
  trav_cap = 420;
  shader_rate = 50;
  release_floor = 150;
  invoke_rate = 60;
  invoke_pair = 50;
  invoke_same_macro = 20;
  invoke_mix_held = 50;
  invoke_mix_cold = 25;
  invoke_mix_none = 10;
  invoke_mix_free = 15;
  launch_ready_rate = 70;
  mem_ready_rate = 70;
  memory_latency_min = 1;
  memory_latency_max = 60;
  trav_auto = 1;
  shader_auto = 1;
  invoke_auto = 1;

  while (cycle < 5500) begin
    random_phase();
    wait_cycles(random_range(20, 100));
  end
endtask
