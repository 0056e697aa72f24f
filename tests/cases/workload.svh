// Sustained workload for throughput, held-record latency and power activity

task test_workload();
  int pool [$];
  int cold [$];
  int trav_rate_pct;
  int launch_rate_pct;
  longint accepted_before;
  longint launched_before;
  longint phase_start;
  int reads_before;

  cycle_limit = 14000;
  configure_random();

  // 16 hit and 4 miss records held, four handles each
  for (int number = 0; number < 64; number++) begin
    push_object(hit_object(hit_pool_base + number % hit_pool_size));
  end
  for (int number = 0; number < 16; number++) begin
    push_object(miss_object(16'(miss_pool_base + number % miss_pool_size)));
  end
  wait_objects(80, pool);
  touch_handles(pool, 0);

  // traversal burst with shader queries and modifies and invoke pairs alongside
  trav_mix_pool_hit = 60;
  trav_mix_pool_miss = 10;
  trav_mix_random = 20;
  trav_mix_none = 10;
  trav_cap = HANDLES;
  shader_rate = 100;
  shader_mix_query = 50;
  shader_mix_modify = 50;
  shader_mix_index_query = 0;
  shader_mix_index_modify = 0;
  shader_mix_release = 0;
  shader_mix_construct = 0;
  shader_mix_bad = 0;
  shader_mix_free = 0;
  invoke_rate = 100;
  invoke_pair = 100;
  invoke_same_macro = 0;
  invoke_mix_held = 85;
  invoke_mix_cold = 10;
  invoke_mix_none = 5;
  invoke_mix_free = 0;
  memory_latency_min = 20;
  memory_latency_max = 60;
  accepted_before = trav_accepted;
  trav_auto = 1;
  shader_auto = 1;
  invoke_auto = 1;
  wait_cycles(360);
  trav_auto = 0;
  trav_rate_pct = int'((trav_accepted - accepted_before) * 100 / 360);
  $display("FIGURE trav_rate_pct %0d", trav_rate_pct);
  if (trav_rate_pct < 100) begin
    model.fail($sformatf("traversal took %0d objects per 100 cycles with free handles in both banks", trav_rate_pct));
  end

  // held-record window over pool records at two a cycle, while handles are released
  invoke_auto = 0;
  wait_launched(3000);
  shader_auto = 0;
  wait_shader_done();
  warm_lines.delete();
  touch_handles(pool, 1);
  invoke_mix_held = 100;
  invoke_mix_cold = 0;
  invoke_mix_none = 0;
  shader_mix_release = 40;
  release_floor = 150;
  trav_rate = 50;
  trav_cap = 400;
  trav_mix_pool_hit = 80;
  trav_mix_pool_miss = 20;
  trav_mix_random = 0;
  trav_mix_none = 0;
  shader_auto = 1;
  trav_auto = 1;
  open_window();
  invoke_auto = 1;
  fork
    wait_cycles(300);
    check_all_registers();
  join
  close_window();
  invoke_auto = 0;
  wait_launched(2000);
  launch_rate_pct = window_rate_pct();
  $display("FIGURE launch_rate_pct %0d", launch_rate_pct);
  if (window_reads != 0) begin
    $display("bench: %0d reads during the held-record window, rate not judged", window_reads);
  end else if (launch_rate_pct < 200) begin
    model.fail($sformatf("held records launched at %0d per 100 cycles", launch_rate_pct));
  end

  // latency of single held-record invokes without contention
  shader_mix_release = 0;
  reads_before = reads_total;
  latency_watch = 1;
  for (int sample = 0; sample < 24; sample++) begin
    int handle;
    if (pick_handle(PICK_HELD, -1, handle)) begin
      push_single(handle, random_below(WAVES));
    end
    wait_cycles(16);
  end
  wait_launched(200);
  latency_watch = 0;
  $display("FIGURE held_launch_cycles %0d", latency_worst);
  if (reads_total != reads_before) begin
    $display("bench: records were fetched during the latency samples, latency not judged");
  end else if (latency_worst > 12 || latency_samples < 20) begin
    model.fail($sformatf("held-record launch took %0d cycles over %0d samples", latency_worst, latency_samples));
  end

  // a quarter of the waves start with a miss on a cold record (DR-4)
  trav_auto = 0;
  shader_auto = 0;
  wait_shader_done();
  make_objects(8, PICK_COLD, cold);
  memory_latency_min = 100;
  memory_latency_max = 100;
  shader_auto = 1;
  accepted_before = invokes_accepted;
  launched_before = launches_taken;
  phase_start = cycle;
  for (int beat = 0; beat < 300; beat++) begin
    int handles [2];
    int waves [2];
    for (int lane = 0; lane < 2; lane++) begin
      waves[lane] = (2 * beat + lane) % WAVES;
      if (waves[lane] % 4 == 0 && 2 * beat + lane < WAVES) begin
        handles[lane] = cold[waves[lane] / 4];
      end else if (!pick_handle(PICK_HELD, lane == 0 ? -1 : (handles[0] + 1) % 4, handles[lane])) begin
        handles[lane] = pool[random_below(pool.size())];
      end
    end
    push_pair(handles[0], waves[0], handles[1], waves[1]);
  end
  wait_invokes_accepted();
  $display("FIGURE dr4_accepted_pct %0d", int'((invokes_accepted - accepted_before) * 100 / (cycle - phase_start)));
  wait_launched(3000);
  $display("FIGURE dr4_launched_pct %0d", int'((launches_taken - launched_before) * 100 / (cycle - phase_start)));
endtask
