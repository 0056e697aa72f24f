// Llama-HOU self-checking top-level testbench
module llama_hou_tb;
  import hou_ref_pkg::*;

  // clocks
  real core_period_ns;
  logic core_clk;
  logic reg_clk;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    forever begin
      #(core_period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // The register clock starts out of phase with the core clock.
  initial begin
    reg_clk = 0;
    #(1.7ns);
    forever begin
      #(5ns);
      reg_clk = ~reg_clk;
    end
  end

  // ports
  logic core_rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic trav_valid;
  logic trav_ready;
  logic [511:0] trav_data;
  logic trav_handle_valid;
  logic [8:0] trav_handle;
  logic shader_req_valid;
  logic shader_req_ready;
  logic [127:0] shader_req_data;
  logic shader_rsp_valid;
  logic [127:0] shader_rsp_data;
  logic [1:0] invoke_valid;
  logic invoke_ready;
  logic [55:0] invoke_data0;
  logic [55:0] invoke_data1;
  logic [1:0] launch_valid;
  logic launch_ready;
  logic [159:0] launch_data0;
  logic [159:0] launch_data1;
  logic mem_req_valid;
  logic mem_req_ready;
  logic [63:0] mem_req_addr;
  logic [5:0] mem_req_tag;
  logic mem_rsp_valid;
  logic [5:0] mem_rsp_tag;
  logic [255:0] mem_rsp_data;
  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [2:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  llama_hou dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .trav_valid        (trav_valid),
    .trav_ready        (trav_ready),
    .trav_data         (trav_data),
    .trav_handle_valid (trav_handle_valid),
    .trav_handle       (trav_handle),
    .shader_req_valid  (shader_req_valid),
    .shader_req_ready  (shader_req_ready),
    .shader_req_data   (shader_req_data),
    .shader_rsp_valid  (shader_rsp_valid),
    .shader_rsp_data   (shader_rsp_data),
    .invoke_valid      (invoke_valid),
    .invoke_ready      (invoke_ready),
    .invoke_data0      (invoke_data0),
    .invoke_data1      (invoke_data1),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_data0      (launch_data0),
    .launch_data1      (launch_data1),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_addr      (mem_req_addr),
    .mem_req_tag       (mem_req_tag),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_tag       (mem_rsp_tag),
    .mem_rsp_data      (mem_rsp_data),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata)
  );

  event sampled;
  event register_sampled;

  // The procedures live in a class because Verilator copies a module's tasks into every caller.
  class testbench;

    // Values for the inputs. The module copies them onto the ports, since Verilator does not wake the design's
    // logic when a class method writes a module variable.
    logic core_rst_n;
    logic reg_rst_n;
    logic scan_en;
    logic [7:0] scan_in;
    logic trav_valid;
    logic [511:0] trav_data;
    logic shader_req_valid;
    logic [127:0] shader_req_data;
    logic [1:0] invoke_valid;
    logic [55:0] invoke_data0;
    logic [55:0] invoke_data1;
    logic launch_ready;
    logic mem_req_ready;
    logic mem_rsp_valid;
    logic [5:0] mem_rsp_tag;
    logic [255:0] mem_rsp_data;
    logic csr_req;
    logic csr_write;
    logic [2:0] csr_addr;
    logic [31:0] csr_wdata;

    hou_ref_model model;

    // run selection and random stream
    string test_name;
    int seed;
    bit [63:0] random_state;

    function bit [63:0] random64();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return random_state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned random_below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return 32'(random64() >> 32) % limit;
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // cycle counts and reset windows
    longint cycle;
    longint reg_cycle;
    longint core_reset_fall;
    longint core_reset_rise;
    longint reg_reset_fall;
    longint reg_reset_rise;
    longint cycle_limit;

    // A reset pin acts within four edges, also when it is low for a single edge. Transfers before that are neither
    // checked nor modelled.
    localparam int RESET_ACTS = 4;

    function bit core_suspended();
      return cycle < core_reset_fall + RESET_ACTS;
    endfunction

    function bit core_quiet();
      return (!core_rst_n && cycle >= core_reset_fall + RESET_ACTS) || (core_rst_n && cycle <= core_reset_rise + 2);
    endfunction

    function bit core_settled();
      return core_rst_n && cycle > core_reset_rise + 8;
    endfunction

    function bit reg_quiet();
      return (!reg_rst_n && reg_cycle >= reg_reset_fall + RESET_ACTS) || (reg_rst_n && reg_cycle <= reg_reset_rise + 2);
    endfunction

    // scripted stimulus
    typedef struct packed {
      bit free_handle;
      bit joint;
      bit [127:0] request;
    } shader_item;

    typedef struct packed {
      bit free_handle;
      bit joint;
      bit [1:0] valid;
      bit [55:0] word1;
      bit [55:0] word0;
    } invoke_item;

    bit [511:0] trav_script [$];
    shader_item shader_script [$];
    invoke_item invoke_script [$];

    // what each driver presents
    bit trav_presented;
    bit shader_presented;
    bit shader_presented_free;
    bit invoke_presented;
    bit invoke_presented_free;
    bit trav_taken;
    bit shader_taken;
    bit invoke_taken;
    longint free_handle_cycle;

    // traffic knobs
    bit trav_auto;
    int trav_rate;
    int trav_cap;
    int trav_mix_pool_hit;
    int trav_mix_pool_miss;
    int trav_mix_random;
    int trav_mix_none;

    bit shader_auto;
    int shader_rate;
    int shader_mix_query;
    int shader_mix_modify;
    int shader_mix_index_query;
    int shader_mix_index_modify;
    int shader_mix_release;
    int shader_mix_construct;
    int shader_mix_bad;
    int shader_mix_free;
    int release_floor;

    bit invoke_auto;
    int invoke_rate;
    int invoke_pair;
    int invoke_same_macro;
    int invoke_lane1_alone;
    int invoke_mix_held;
    int invoke_mix_cold;
    int invoke_mix_none;
    int invoke_mix_free;
    int wave_low;
    int wave_high;

    int launch_ready_rate;
    int mem_ready_rate;
    int memory_latency_min;
    int memory_latency_max;
    bit memory_in_order;
    bit memory_hold;
    bit held_addresses [bit [63:0]];
    bit quiet_request;
    longint allocation_busy_cycle;

    // record pools, from hit_pool_base and miss_pool_base upwards
    int hit_pool_size;
    int miss_pool_size;
    int hit_pool_base;
    int miss_pool_base;

    // memory model
    typedef struct {
      bit [63:0] address;
      bit [5:0] tag;
      longint taken_cycle;
      longint due_cycle;
      int version;
      bit flushed_since;
    } memory_read;

    memory_read reads [$];
    bit [5:0] spurious_tags [$];
    bit warm_lines [bit [63:0]];
    int reads_total;
    int reads_most_outstanding;
    int reads_of_line [bit [63:0]];
    bit return_real;
    bit [63:0] return_address;
    int return_version;

    // results seen at the ports
    int reported_handles [$];
    bit [127:0] response_log [$];
    longint trav_accepted;
    longint shader_accepted;
    longint invokes_accepted;
    longint launches_taken;
    longint last_busy_cycle;

    // expected unexpected-return bit of STATUS, 2 while unknown
    int sticky_expected;
    longint sticky_changed;

    // output history for the hold rule
    bit [1:0] previous_launch_valid;
    bit [159:0] previous_launch_data [2];
    bit previous_launch_ready;
    longint launch_first_seen [2];
    bit previous_mem_valid;
    bit previous_mem_ready;
    bit [63:0] previous_mem_addr;
    bit [5:0] previous_mem_tag;
    bit previous_same_macro_pair;
    int roomy_cycles;

    // measurement windows
    int window_first_serial;
    int window_end_serial;
    longint window_first_launch;
    longint window_last_launch;
    int window_launches;
    int window_reads;
    int latency_samples;
    int latency_worst;
    bit latency_watch;
    longint invoke_age_limit;

    // memory contents change with every flush
    function int memory_version();
      return model.memory_version;
    endfunction

    // object and request builders

    function bit [255:0] random_word();
      return {random64(), random64(), random64(), random64()};
    endfunction

    // hit word of a HIT object whose record index is record_index (below 2**24)
    function bit [511:0] hit_object(int unsigned record_index);
      bit [255:0] hit = random_word();
      int unsigned multiplier = random_below(16);
      int unsigned geometry = 0;
      int unsigned ray_contribution;
      int unsigned rest;
      if (multiplier != 0) begin
        geometry = random_below(record_index / multiplier + 1);
        if (geometry > 22'h3fffff) begin
          geometry = 22'h3fffff;
        end
      end
      rest = record_index - multiplier * geometry;
      ray_contribution = random_below((rest < 15 ? rest : 15) + 1);
      hit[185:184] = KIND_HIT;
      hit[207:186] = geometry[21:0];
      hit[231:208] = 24'(rest - ray_contribution);
      hit[235:232] = ray_contribution[3:0];
      hit[239:236] = multiplier[3:0];
      return {hit, random_word()};
    endfunction

    function bit [511:0] miss_object(bit [15:0] miss_index);
      bit [255:0] hit = random_word();
      hit[185:184] = KIND_MISS;
      hit[255:240] = miss_index;
      return {hit, random_word()};
    endfunction

    function bit [511:0] none_object();
      bit [255:0] hit = random_word();
      hit[185:184] = chance(50) ? 2'd0 : 2'd3;
      return {hit, random_word()};
    endfunction

    // every index field random, so nearly every one has a record of its own
    function bit [511:0] random_object();
      bit [255:0] hit = random_word();
      hit[185:184] = chance(75) ? KIND_HIT : KIND_MISS;
      return {hit, random_word()};
    endfunction

    function bit [511:0] pool_object(bit miss);
      if (miss) begin
        return miss_object(16'(miss_pool_base + random_below(miss_pool_size)));
      end
      return hit_object(hit_pool_base + random_below(hit_pool_size));
    endfunction

    function bit [55:0] invoke_word(int handle, int wave);
      bit [55:0] word;
      word[8:0] = handle[8:0];
      word[13:9] = wave[4:0];
      word[55:14] = random64() [41:0];
      return word;
    endfunction

    function bit [127:0] shader_request(bit [2:0] operation, bit [2:0] group, int handle, bit [1:0] construct_type,
                                        bit [95:0] data);
      bit [127:0] request;
      request[2:0] = operation;
      request[5:3] = group;
      request[14:6] = handle[8:0];
      request[29:15] = random64() [14:0];
      request[31:30] = construct_type;
      request[127:32] = data;
      return request;
    endfunction

    // handle choice for generated traffic

    localparam int PICK_ANY = 0;
    localparam int PICK_HELD = 1;
    localparam int PICK_COLD = 2;
    localparam int PICK_NONE = 3;
    localparam int PICK_FREE = 4;

    function bit handle_fits(int handle, int kind);
      bit [63:0] address;
      bit has_record;
      if (kind == PICK_FREE) begin
        return !model.allocated[handle];
      end
      if (!model.allocated[handle]) begin
        return 0;
      end
      has_record = model.key_of(handle, address);
      case (kind)
        PICK_HELD: return has_record && warm_lines.exists(address) && !held_addresses.exists(address);
        PICK_COLD: return has_record && !warm_lines.exists(address);
        PICK_NONE: return !has_record;
        default: return 1;
      endcase
    endfunction

    function bit pick_handle(int kind, int macro, output int handle);
      handle = 0;
      for (int attempt = 0; attempt < 40; attempt++) begin
        int candidate = random_below(HANDLES);
        if (macro >= 0) begin
          candidate = {candidate[8:2], macro[1:0]};
        end
        if (handle_fits(candidate, kind)) begin
          handle = candidate;
          return 1;
        end
      end

      // few fit, so look at every handle once
      if (kind == PICK_FREE || kind == PICK_NONE) begin
        int start = random_below(HANDLES);
        for (int offset = 0; offset < HANDLES; offset++) begin
          int candidate = (start + offset) % HANDLES;
          if ((macro < 0 || candidate % 4 == macro) && handle_fits(candidate, kind)) begin
            handle = candidate;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function int pick_kind();
      int total = invoke_mix_held + invoke_mix_cold + invoke_mix_none + invoke_mix_free;
      int roll = random_below(total);
      if (roll < invoke_mix_held) begin
        return PICK_HELD;
      end
      roll -= invoke_mix_held;
      if (roll < invoke_mix_cold) begin
        return PICK_COLD;
      end
      roll -= invoke_mix_cold;
      if (roll < invoke_mix_none) begin
        return PICK_NONE;
      end
      return PICK_FREE;
    endfunction

    // Free-handle requests need a cycle with no allocation anywhere in flight.
    function bit free_ops_allowed();
      return quiet_request && free_handle_window();
    endfunction

    function bit free_handle_pending();
      return (shader_presented && shader_presented_free) || (invoke_presented && invoke_presented_free)
        || (shader_script.size() > 0 && shader_script[0].free_handle)
        || (invoke_script.size() > 0 && invoke_script[0].free_handle);
    endfunction

    // drivers, at the falling edge

    task drive_traversal();
      bit allowed;
      if (trav_taken) begin
        trav_presented = 0;
      end
      if (trav_presented) begin
        return;
      end
      allowed = !free_handle_pending() && cycle > free_handle_cycle + 8 && !quiet_request;
      if (trav_script.size() > 0 && allowed) begin
        trav_data = trav_script.pop_front();
        trav_presented = 1;
      end else if (trav_auto && allowed && chance(trav_rate)
                   && model.allocated_count + model.allocation_in_flight() < trav_cap) begin
        int total = trav_mix_pool_hit + trav_mix_pool_miss + trav_mix_random + trav_mix_none;
        int roll = random_below(total);
        if (roll < trav_mix_pool_hit) begin
          trav_data = pool_object(0);
        end else if (roll < trav_mix_pool_hit + trav_mix_pool_miss) begin
          trav_data = pool_object(1);
        end else if (roll < trav_mix_pool_hit + trav_mix_pool_miss + trav_mix_random) begin
          trav_data = random_object();
        end else begin
          trav_data = none_object();
        end
        trav_presented = 1;
      end
      trav_valid = trav_presented;
      if (!trav_presented) begin
        trav_data = {random_word(), random_word()};
      end
    endtask

    localparam bit [2:0] FREE_HANDLE_OPERATIONS [5] = '{OP_QUERY, OP_MODIFY, OP_RELEASE, OP_INDEX_QUERY, OP_INDEX_MODIFY};

    function bit [127:0] generated_request(output bit free_handle);
      int total;
      int roll;
      int handle;
      free_handle = 0;
      total = shader_mix_query + shader_mix_modify + shader_mix_index_query + shader_mix_index_modify + shader_mix_release
            + shader_mix_construct + shader_mix_bad + shader_mix_free;
      roll = random_below(total);

      // free-handle requests only in a quiet window
      if (roll >= total - shader_mix_free) begin
        if (free_ops_allowed() && pick_handle(PICK_FREE, -1, handle)) begin
          free_handle = 1;
          return shader_request(FREE_HANDLE_OPERATIONS[random_below(5)], 3'(random_below(5)), handle, 2'd0,
                                {random64(), random64()});
        end
        roll = 0;
      end

      // malformed requests, checked before the handle
      if (roll >= total - shader_mix_free - shader_mix_bad) begin
        handle = random_below(HANDLES);
        case (random_below(4))
          0: return shader_request(3'(6 + random_below(2)), 3'(random_below(8)), handle, 2'(random_below(4)),
                                   {random64(), random64()});
          1: return shader_request(3'(random_below(2)), 3'(6 + random_below(2)), handle, 2'd0, {random64(), random64()});
          2: return shader_request(OP_MODIFY, 3'd5, handle, 2'd0, {random64(), random64()});
          default: return shader_request(OP_CONSTRUCT, 3'(random_below(8)), handle, chance(50) ? 2'd1 : 2'd3,
                                         {random64(), random64()});
        endcase
      end

      if (roll < shader_mix_construct) begin
        if (!free_handle_pending() && !quiet_request
            && model.allocated_count + model.allocation_in_flight() < trav_cap) begin
          return shader_request(OP_CONSTRUCT, 3'(random_below(8)), random_below(HANDLES), chance(50) ? KIND_MISS : KIND_NONE,
                                {random64(), 16'(miss_pool_base + random_below(miss_pool_size))});
        end
        roll = shader_mix_construct;
      end
      roll -= shader_mix_construct;

      // a handle that was just reported, now and then
      if (reported_handles.size() > 0 && chance(20) && model.allocated[reported_handles[$]]) begin
        handle = reported_handles[$];
      end else if (!pick_handle(PICK_ANY, -1, handle)) begin
        return shader_request(3'd7, 3'd0, 0, 2'd0, '0);
      end
      if (roll < shader_mix_query) begin
        return shader_request(OP_QUERY, 3'(random_below(6)), handle, 2'(random_below(4)), {random64(), random64()});
      end
      roll -= shader_mix_query;
      if (roll < shader_mix_modify) begin
        return shader_request(OP_MODIFY, 3'(random_below(5)), handle, 2'(random_below(4)), {random64(), random64()});
      end
      roll -= shader_mix_modify;
      if (roll < shader_mix_index_query) begin
        return shader_request(OP_INDEX_QUERY, 3'(random_below(8)), handle, 2'(random_below(4)), {random64(), random64()});
      end
      roll -= shader_mix_index_query;
      if (roll < shader_mix_index_modify) begin
        int unsigned record_index = chance(70) ? hit_pool_base + random_below(hit_pool_size) : int'(random64());
        return shader_request(OP_INDEX_MODIFY, 3'(random_below(8)), handle, 2'(random_below(4)), {random64(), record_index});
      end
      if (model.allocated_count > release_floor) begin
        return shader_request(OP_RELEASE, 3'(random_below(8)), handle, 2'(random_below(4)), {random64(), random64()});
      end
      return shader_request(OP_QUERY, 3'(random_below(6)), handle, 2'd0, '0);
    endfunction

    task drive_shader();
      if (shader_taken) begin
        shader_presented = 0;
      end
      if (!shader_presented && shader_script.size() > 0) begin
        shader_item item = shader_script[0];
        if (!item.joint && (!item.free_handle || free_handle_window())) begin
          void'(shader_script.pop_front());
          shader_req_data = item.request;
          shader_presented = 1;
          shader_presented_free = item.free_handle;
        end
      end else if (!shader_presented && shader_auto && chance(shader_rate)) begin
        bit free_handle;
        shader_req_data = generated_request(free_handle);
        shader_presented = 1;
        shader_presented_free = free_handle;
      end
      shader_req_valid = shader_presented;
      if (!shader_presented) begin
        shader_req_data = {random64(), random64()};
      end
    endtask

    // scripted free-handle items wait for a cycle with no allocation in flight
    function bit free_handle_window();
      return model.allocation_in_flight() == 0 && cycle > allocation_busy_cycle + 8 && !trav_presented;
    endfunction

    function bit generated_invoke(output invoke_item item);
      int handle0;
      int handle1;
      int kind0;
      int kind1;
      bit free_lane;
      item = '0;
      kind0 = pick_kind();
      free_lane = kind0 == PICK_FREE;
      if (!pick_handle(kind0, -1, handle0)) begin
        return 0;
      end
      item.word0 = invoke_word(handle0, random_range(wave_low, wave_high));
      if (chance(invoke_pair)) begin
        bit same_macro = chance(invoke_same_macro);
        int macro = same_macro ? handle0 % 4 : (handle0 + 1 + random_below(3)) % 4;
        kind1 = pick_kind();
        free_lane |= kind1 == PICK_FREE;
        if (!pick_handle(kind1, macro, handle1)) begin
          return 0;
        end
        item.word1 = invoke_word(handle1, random_range(wave_low, wave_high));
        item.valid = 2'b11;
      end else if (chance(invoke_lane1_alone)) begin
        item.word1 = item.word0;
        item.word0 = invoke_word(random_below(HANDLES), 0);
        item.valid = 2'b10;
      end else begin
        item.word1 = invoke_word(random_below(HANDLES), 0);
        item.valid = 2'b01;
      end
      item.free_handle = free_lane && free_ops_allowed();
      return 1;
    endfunction

    task drive_invoke();
      if (invoke_taken) begin
        invoke_presented = 0;
      end
      if (!invoke_presented && invoke_script.size() > 0 && invoke_script[0].valid == 2'b00) begin
        void'(invoke_script.pop_front());
      end else if (!invoke_presented && invoke_script.size() > 0) begin
        invoke_item item = invoke_script[0];
        if (!item.joint && (!item.free_handle || free_handle_window())) begin
          void'(invoke_script.pop_front());
          invoke_data0 = item.word0;
          invoke_data1 = item.word1;
          invoke_valid = item.valid;
          invoke_presented = 1;
          invoke_presented_free = item.free_handle;
        end
      end else if (!invoke_presented && invoke_auto && chance(invoke_rate)) begin
        invoke_item item;
        if (generated_invoke(item)) begin
          invoke_data0 = item.word0;
          invoke_data1 = item.word1;
          invoke_valid = item.valid;
          invoke_presented = 1;
          invoke_presented_free = item.free_handle;
        end
      end
      if (!invoke_presented) begin
        invoke_valid = 2'b00;
        invoke_data0 = random64() [55:0];
        invoke_data1 = random64() [55:0];
      end
    endtask

    task drive_memory();
      int chosen;
      mem_req_ready = chance(mem_ready_rate);
      return_real = 0;
      mem_rsp_valid = 0;
      mem_rsp_tag = random64() [5:0];
      mem_rsp_data = random_word();
      if (spurious_tags.size() > 0) begin
        mem_rsp_valid = 1;
        mem_rsp_tag = spurious_tags.pop_front();
        return;
      end
      if (memory_hold || !core_rst_n) begin
        return;
      end
      chosen = -1;
      foreach (reads[position]) begin
        if (reads[position].due_cycle <= cycle + 1 && !held_addresses.exists(reads[position].address)) begin
          if (chosen < 0 || (!memory_in_order && chance(40))) begin
            chosen = position;
          end
          if (memory_in_order) begin
            break;
          end
        end
      end
      if (chosen < 0) begin
        return;
      end
      mem_rsp_valid = 1;
      mem_rsp_tag = reads[chosen].tag;
      mem_rsp_data = record_data(reads[chosen].address, reads[chosen].version);
      return_real = 1;
      return_address = reads[chosen].address;
      return_version = reads[chosen].version;
      reads.delete(chosen);
    endtask

    // A joint shader request and invoke are presented only when both ports are ready, so they are taken together.
    task drive_joint();
      if (shader_taken) begin
        shader_presented = 0;
      end
      if (invoke_taken) begin
        invoke_presented = 0;
      end
      shader_taken = 0;
      invoke_taken = 0;
      if (!shader_presented && !invoke_presented && shader_script.size() > 0 && invoke_script.size() > 0
          && shader_script[0].joint && invoke_script[0].joint && shader_req_ready && invoke_ready) begin
        shader_item request = shader_script.pop_front();
        invoke_item beat = invoke_script.pop_front();
        shader_req_data = request.request;
        shader_presented = 1;
        shader_presented_free = request.free_handle;
        invoke_data0 = beat.word0;
        invoke_data1 = beat.word1;
        invoke_valid = beat.valid;
        invoke_presented = 1;
        invoke_presented_free = beat.free_handle;
      end
    endtask

    task drive_core();
      drive_joint();
      drive_traversal();
      drive_shader();
      drive_invoke();
      launch_ready = chance(launch_ready_rate);
      drive_memory();
    endtask

    // monitor, just before the rising edge

    task check_quiet_outputs();
      if (trav_ready || shader_req_ready || invoke_ready) begin
        model.fail($sformatf("ready during core reset: trav %0d shader %0d invoke %0d", trav_ready, shader_req_ready,
                             invoke_ready));
      end
      if (trav_handle_valid || shader_rsp_valid || launch_valid != 2'b00 || mem_req_valid) begin
        model.fail($sformatf("valid during core reset: handle %0d response %0d launch %b memory %0d", trav_handle_valid,
                             shader_rsp_valid, launch_valid, mem_req_valid));
      end
    endtask

    task take_memory_request();
      memory_read read;
      if (mem_req_addr[4:0] != 5'd0) begin
        model.fail($sformatf("memory read of unaligned address %h", mem_req_addr));
      end
      if (mem_req_tag >= TRACKER_ENTRIES) begin
        model.fail($sformatf("memory read with tag %0d, not below the tracker size", mem_req_tag));
      end
      foreach (reads[position]) begin
        if (reads[position].tag == mem_req_tag) begin
          model.fail($sformatf("memory read with tag %0d while a read with that tag is outstanding", mem_req_tag));
        end
        if (reads[position].address == mem_req_addr && !reads[position].flushed_since) begin
          model.fail($sformatf("second read of record %h while the read with tag %0d is outstanding", mem_req_addr,
                               reads[position].tag));
        end
      end
      if (!model.address_wanted(mem_req_addr)) begin
        model.fail($sformatf("memory read of %h, which no waiting invoke needs", mem_req_addr));
      end
      read.address = mem_req_addr;
      read.tag = mem_req_tag;
      read.taken_cycle = cycle;
      read.due_cycle = cycle + random_range(memory_latency_min, memory_latency_max);
      read.version = memory_version();
      read.flushed_since = flush_in_progress;
      reads.push_back(read);
      reads_total++;
      window_reads++;
      if (reads_of_line.exists(mem_req_addr)) begin
        reads_of_line[mem_req_addr]++;
      end else begin
        reads_of_line[mem_req_addr] = 1;
      end
      if (reads.size() > reads_most_outstanding) begin
        reads_most_outstanding = reads.size();
      end
    endtask

    task take_launch(int lane, bit [159:0] packet);
      expected_invoke matched = model.check_launch(packet);
      launches_taken++;
      if (matched == null) begin
        return;
      end
      if (matched.serial >= window_first_serial && matched.serial < window_end_serial) begin
        if (window_launches == 0) begin
          window_first_launch = cycle;
        end
        window_last_launch = cycle;
        window_launches++;
      end
      if (latency_watch) begin
        longint latency = launch_first_seen[lane] - 1 - matched.accept_cycle;
        latency_samples++;
        if (latency > latency_worst) begin
          latency_worst = int'(latency);
        end
      end
    endtask

    task monitor_core();
      bit [1:0] taken_lanes;
      bit suspended = core_suspended();
      bit quiet = core_quiet();

      trav_taken = trav_valid && trav_ready;
      shader_taken = shader_req_valid && shader_req_ready;
      invoke_taken = invoke_valid != 2'b00 && invoke_ready;
      taken_lanes = launch_valid & {2{launch_ready}};

      if (cycle == core_reset_fall + RESET_ACTS) begin
        core_reset_model();
      end

      if (suspended) begin
        previous_launch_valid = 2'b00;
        previous_mem_valid = 0;
        previous_same_macro_pair = 0;
        return;
      end

      if (quiet) begin
        check_quiet_outputs();
        if (mem_rsp_valid && return_real) begin
          model.fail("bench returned a read during core reset");
        end
        previous_launch_valid = 2'b00;
        previous_mem_valid = 0;
        previous_same_macro_pair = 0;
        roomy_cycles = 0;
        return;
      end

      // hold rule on launch and memory request
      for (int lane = 0; lane < 2; lane++) begin
        bit [159:0] data = lane == 0 ? launch_data0 : launch_data1;
        if (previous_launch_valid[lane] && !previous_launch_ready) begin
          if (!launch_valid[lane] || data != previous_launch_data[lane]) begin
            model.fail($sformatf("launch lane %0d dropped or changed its packet before it was taken", lane));
          end
        end else if (launch_valid[lane]) begin
          launch_first_seen[lane] = cycle;
        end
      end
      if (previous_mem_valid && !previous_mem_ready) begin
        if (!mem_req_valid || mem_req_addr != previous_mem_addr || mem_req_tag != previous_mem_tag) begin
          model.fail("memory request dropped or changed before it was taken");
        end
      end
      if (previous_same_macro_pair && invoke_ready) begin
        model.fail("invoke_ready high in the cycle after a same-macro pair");
      end

      // outputs of earlier work
      if (trav_handle_valid) begin
        model.report_handle(trav_handle);
        reported_handles.push_back(trav_handle);
        if (reported_handles.size() > 600) begin
          void'(reported_handles.pop_front());
        end
      end
      if (shader_rsp_valid) begin
        model.check_response(shader_rsp_data);
        response_log.push_back(shader_rsp_data);
        if (response_log.size() > 600) begin
          void'(response_log.pop_front());
        end
      end
      if (taken_lanes[0]) begin
        take_launch(0, launch_data0);
      end
      if (taken_lanes[1]) begin
        take_launch(1, launch_data1);
      end
      if (mem_rsp_valid) begin
        if (return_real) begin
          model.record_returned(return_address, return_version);
          warm_lines[return_address] = 1;
        end else begin
          sticky_expected = 1;
          sticky_changed = cycle;
        end
      end
      if (mem_req_valid && mem_req_ready) begin
        take_memory_request();
      end

      // new work
      if (trav_taken) begin
        model.accept_traversal(trav_data[255:0], trav_data[511:256]);
        trav_accepted++;
      end
      if (shader_taken) begin
        model.accept_shader(shader_req_data);
        shader_accepted++;
        if (shader_presented_free) begin
          free_handle_cycle = cycle;
        end
      end
      if (invoke_taken) begin
        if (invoke_valid[0]) begin
          model.accept_invoke(invoke_data0);
          invokes_accepted++;
        end
        if (invoke_valid[1]) begin
          model.accept_invoke(invoke_data1);
          invokes_accepted++;
        end
        if (invoke_presented_free) begin
          free_handle_cycle = cycle;
        end
      end
      previous_same_macro_pair = invoke_taken && invoke_valid == 2'b11 && invoke_data0[1:0] == invoke_data1[1:0];

      // traversal takes one object a cycle while both banks have handles
      if (model.certain_free_in_bank(0) >= 8 && model.certain_free_in_bank(1) >= 8 && core_settled()) begin
        roomy_cycles++;
      end else begin
        roomy_cycles = 0;
      end
      if (roomy_cycles > 6 && !trav_ready) begin
        model.fail($sformatf("trav_ready low with %0d and %0d handles free in the banks", model.certain_free_in_bank(0),
                             model.certain_free_in_bank(1)));
      end

      if (model.allocation_in_flight() > 0 || trav_taken) begin
        allocation_busy_cycle = cycle;
      end
      if (!model.idle() || reads.size() > 0 || trav_taken || shader_taken || invoke_taken || launch_valid != 2'b00
          || mem_req_valid || trav_handle_valid || shader_rsp_valid) begin
        last_busy_cycle = cycle;
      end

      previous_launch_valid = launch_valid;
      previous_launch_data[0] = launch_data0;
      previous_launch_data[1] = launch_data1;
      previous_launch_ready = launch_ready;
      previous_mem_valid = mem_req_valid;
      previous_mem_ready = mem_req_ready;
      previous_mem_addr = mem_req_addr;
      previous_mem_tag = mem_req_tag;
    endtask

    // progress limits
    task check_progress();
      longint oldest = model.oldest_invoke_cycle();
      if (oldest != NEVER && cycle - oldest > invoke_age_limit) begin
        model.fail($sformatf("an invoke accepted at cycle %0d has not launched after %0d cycles", oldest, cycle - oldest));
        finish_run();
      end
      if (model.responses.size() > 0 && cycle - model.responses[0].accept_cycle > 400) begin
        model.fail("a shader request has had no response for 400 cycles");
        finish_run();
      end
      if (model.traversal_pending.size() > 0 && cycle - model.traversal_pending[0].accept_cycle > 400
          && model.certain_free() > 0) begin
        model.fail("an accepted traversal object has had no handle for 400 cycles");
        finish_run();
      end
      if (cycle > cycle_limit) begin
        model.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
    endtask

    task sample_core();
      cycle++;
      model.tick(cycle);
      monitor_core();
      check_progress();
    endtask

    task core_reset_model();
      model.reset(cycle);
      reads.delete();
      warm_lines.delete();
      held_addresses.delete();
      reads_of_line.delete();
      trav_script.delete();
      shader_script.delete();
      invoke_script.delete();
      trav_presented = 0;
      shader_presented = 0;
      invoke_presented = 0;
      trav_auto = 0;
      shader_auto = 0;
      invoke_auto = 0;
      reported_handles.delete();
      sticky_expected = 0;
      sticky_changed = cycle;
    endtask

    // register port, on reg_clk

    bit previous_csr_ack;
    bit previous_csr_req;
    bit [31:0] previous_csr_rdata;
    bit csr_reading;

    task sample_register_port();
      reg_cycle++;
      if (reg_quiet()) begin
        if (csr_ack) begin
          model.fail("csr_ack high during register reset");
        end
      end else if (reg_rst_n && reg_cycle > reg_reset_rise + RESET_ACTS) begin
        if (csr_ack && !previous_csr_ack && !csr_req) begin
          model.fail("csr_ack rose with no request");
        end
        if (!csr_ack && previous_csr_ack && csr_req && previous_csr_req) begin
          model.fail("csr_ack fell while csr_req was still high");
        end
        if (csr_ack && previous_csr_ack && csr_reading && csr_rdata != previous_csr_rdata) begin
          model.fail("csr_rdata changed while csr_ack was high");
        end
      end
      previous_csr_ack = csr_ack;
      previous_csr_req = csr_req;
      previous_csr_rdata = csr_rdata;
    endtask

    // One four-phase access, left incomplete if a register reset cuts it off
    task csr_access(input bit write, input bit [2:0] address, input bit [31:0] data, output bit [31:0] read_data,
                              output bit completed);
      longint start_cycle;
      int waited;
      bit core_was_held;
      completed = 0;
      read_data = '0;

      waited = 0;
      while (csr_ack) begin
        @(register_sampled);
        if (++waited > 200) begin
          model.fail("csr_ack stuck high before an access");
          return;
        end
      end
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        return;
      end
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
      csr_reading = !write;
      csr_req = 1;
      start_cycle = cycle;
      core_was_held = !core_rst_n && cycle > core_reset_fall + 40;
      if (write) begin
        model.register_write(address, data);
        if (address == REG_FLUSH) begin
          model.flush_requested();
          flush_in_progress = 1;
          foreach (reads[position]) begin
            reads[position].flushed_since = 1;
          end
          warm_lines.delete();
        end
      end

      waited = 0;
      forever begin
        @(register_sampled);
        if (!reg_rst_n) begin
          csr_req = 0;
          if (write) begin
            model.register_write_abandoned();
          end
          return;
        end
        if (csr_ack) begin
          break;
        end
        if (!core_rst_n || cycle < core_reset_rise + 40) begin
          waited = 0;
        end
        if (++waited > 60) begin
          model.fail($sformatf("register access to %0d not acknowledged after 60 register cycles", address));
          csr_req = 0;
          return;
        end
      end
      read_data = csr_rdata;
      if (address != REG_STATUS && core_was_held && !core_rst_n) begin
        model.fail($sformatf("register access to %0d completed while the core was in reset", address));
      end
      if (write) begin
        model.register_write_done();
        if (address == REG_FLUSH) begin
          model.flush_acknowledged(model.memory_version);
          flush_in_progress = 0;
          foreach (reads[position]) begin
            reads[position].flushed_since = 1;
          end
          flush_cycles = cycle - start_cycle;
        end
        if (address == REG_STATUS && data[2]) begin
          sticky_expected = 0;
          sticky_changed = cycle;
        end
      end
      completed = 1;

      @(negedge reg_clk);
      csr_req = 0;
      csr_reading = 0;
      csr_wdata = random64() [31:0];
      waited = 0;
      forever begin
        @(register_sampled);
        if (!csr_ack || !reg_rst_n) begin
          break;
        end
        if (++waited > 60) begin
          model.fail("csr_ack did not fall after csr_req dropped");
          return;
        end
      end
    endtask

    longint flush_cycles;
    bit flush_in_progress;

    task csr_write_register(bit [2:0] address, bit [31:0] data);
      bit [31:0] ignored;
      bit completed;
      csr_access(1, address, data, ignored, completed);
    endtask

    task csr_check_register(bit [2:0] address);
      bit [31:0] value;
      bit completed;
      csr_access(0, address, '0, value, completed);
      if (completed) begin
        model.check_register_read(address, value);
      end
    endtask

    // STATUS bits are judged only where their value is settled
    task csr_check_status();
      bit [31:0] value;
      bit completed;
      longint start_cycle = cycle;
      bit busy_before = !model.idle() && model.oldest_invoke_cycle() + 60 < cycle;
      bit quiet_before = cycle - last_busy_cycle >= 60;
      bit core_low_before = !core_rst_n && cycle > core_reset_fall + 40;
      bit core_high_before = core_rst_n && cycle > core_reset_rise + 60;
      int sticky_before = sticky_expected;
      bit sticky_settled = cycle - sticky_changed >= 60;
      csr_access(0, REG_STATUS, '0, value, completed);
      if (!completed) begin
        return;
      end
      if (value[31:3] != '0) begin
        model.fail($sformatf("STATUS reads %h, with unused bits set", value));
      end
      if (quiet_before && last_busy_cycle < start_cycle && !value[0] && core_rst_n) begin
        model.fail("STATUS not idle with nothing in progress");
      end
      if (busy_before && !model.idle() && model.oldest_invoke_cycle() < start_cycle && value[0]) begin
        model.fail("STATUS idle with an invoke waiting since long before the read");
      end
      if (core_low_before && !core_rst_n && !value[1]) begin
        model.fail("STATUS does not show the core in reset");
      end
      if (core_high_before && value[1]) begin
        model.fail("STATUS shows the core in reset long after it ended");
      end
      if (sticky_settled && sticky_before == sticky_expected && sticky_expected != 2 && value[2] != sticky_expected[0]) begin
        model.fail($sformatf("STATUS unexpected-return bit is %0d, expected %0d", value[2], sticky_expected));
      end
    endtask

    task configure(bit [63:0] hit_base, bit [15:0] hit_stride, bit [63:0] miss_base, bit [15:0] miss_stride);
      csr_write_register(REG_HIT_BASE_LOW, hit_base[31:0]);
      csr_write_register(REG_HIT_BASE_HIGH, hit_base[63:32]);
      csr_write_register(REG_MISS_BASE_LOW, miss_base[31:0]);
      csr_write_register(REG_MISS_BASE_HIGH, miss_base[63:32]);
      csr_write_register(REG_HIT_STRIDE, {16'(random64()), hit_stride});
      csr_write_register(REG_MISS_STRIDE, {16'(random64()), miss_stride});
    endtask

    task configure_random();
      bit [63:0] hit_base = random64();
      bit [63:0] miss_base = random64();
      configure(hit_base, 16'(random_range(1, 2047) << 5) | 16'(random64() & 64'h1f), miss_base,
                16'(random_range(1, 2047) << 5) | 16'(random64() & 64'h1f));
    endtask

    task check_all_registers();
      for (int address = 0; address < 7; address++) begin
        csr_check_register(3'(address));
      end
      csr_check_status();
    endtask

    task flush();
      csr_write_register(REG_FLUSH, random64() [31:0]);
    endtask

    // resets

    task core_reset_pin(bit level);
      @(negedge core_clk);
      core_rst_n = level;
      if (level) begin
        core_reset_rise = cycle + 1;
      end else begin
        core_reset_fall = cycle + 1;
      end
    endtask

    task reg_reset_pin(bit level);
      @(negedge reg_clk);
      reg_rst_n = level;
      if (level) begin
        reg_reset_rise = reg_cycle + 1;
      end else begin
        reg_reset_fall = reg_cycle + 1;
        csr_req = 0;
      end
    endtask

    task power_on_reset();
      repeat (6) @(posedge reg_clk);
      fork
        reg_reset_pin(1);
        core_reset_pin(1);
      join
      wait_cycles(12);
    endtask

    // sequencing tasks for the cases

    task wait_cycles(int count);
      repeat (count) @(sampled);
    endtask

    function bit drained();
      return model.idle() && reads.size() == 0 && trav_script.size() == 0 && shader_script.size() == 0
        && invoke_script.size() == 0 && !trav_presented && !shader_presented && !invoke_presented;
    endfunction

    task traffic_off();
      trav_auto = 0;
      shader_auto = 0;
      invoke_auto = 0;
      quiet_request = 0;
    endtask

    task wait_drained(int limit);
      int waited = 0;
      while (!drained()) begin
        wait_cycles(1);
        if (++waited > limit) begin
          model.fail($sformatf("traffic not drained after %0d cycles: %0d invokes, %0d responses, %0d objects, %0d reads",
                               limit, model.invokes_outstanding, model.responses.size(), model.traversal_pending.size(),
                               reads.size()));
          finish_run();
        end
      end
    endtask

    // Push objects and collect their handles in order.
    task make_objects(int count, int pool_kind, ref int handles [$]);
      handles.delete();
      for (int number = 0; number < count; number++) begin
        case (pool_kind)
          PICK_HELD: trav_script.push_back(pool_object(0));
          PICK_NONE: trav_script.push_back(none_object());
          default: trav_script.push_back(random_object());
        endcase
      end
      wait_objects(count, handles);
    endtask

    task wait_objects(int count, ref int handles [$]);
      int reported = model.reports;
      int waited = 0;
      handles.delete();
      while (model.reports < reported + count) begin
        wait_cycles(1);
        if (++waited > 20 * count + 200) begin
          model.fail("traversal objects were not all reported");
          finish_run();
        end
      end
      for (int position = reported_handles.size() - count; position < reported_handles.size(); position++) begin
        handles.push_back(reported_handles[position]);
      end
    endtask

    task push_object(bit [511:0] object);
      trav_script.push_back(object);
    endtask

    task push_shader(bit [127:0] request, bit free_handle = 0, bit joint = 0);
      shader_item item;
      item.free_handle = free_handle;
      item.joint = joint;
      item.request = request;
      shader_script.push_back(item);
    endtask

    task push_invoke(bit [1:0] valid, bit [55:0] word0, bit [55:0] word1, bit free_handle = 0, bit joint = 0);
      invoke_item item;
      item.free_handle = free_handle;
      item.joint = joint;
      item.valid = valid;
      item.word0 = word0;
      item.word1 = word1;
      invoke_script.push_back(item);
    endtask

    // an idle cycle between scripted invokes
    task push_gap();
      push_invoke(2'b00, '0, '0);
    endtask

    task push_single(int handle, int wave, bit free_handle = 0);
      push_invoke(2'b01, invoke_word(handle, wave), invoke_word(random_below(HANDLES), 0), free_handle);
    endtask

    task push_pair(int handle0, int wave0, int handle1, int wave1, bit free_handle = 0);
      push_invoke(2'b11, invoke_word(handle0, wave0), invoke_word(handle1, wave1), free_handle);
    endtask

    task wait_shader_done();
      int waited = 0;
      while (shader_script.size() > 0 || shader_presented || model.responses.size() > 0) begin
        wait_cycles(1);
        if (++waited > 2000) begin
          model.fail("shader requests did not complete");
          finish_run();
        end
      end
    endtask

    task wait_invokes_accepted();
      int waited = 0;
      while (invoke_script.size() > 0 || invoke_presented) begin
        wait_cycles(1);
        if (++waited > 4000) begin
          model.fail("invokes were not accepted");
          finish_run();
        end
      end
    endtask

    // The taken flags stay set from the sampling edge to the next falling edge.
    task wait_invoke_taken();
      int waited = 0;
      forever begin
        wait_cycles(1);
        if (invoke_taken && invoke_script.size() == 0) begin
          break;
        end
        if (++waited > 2000) begin
          model.fail("scripted invoke not accepted");
          finish_run();
        end
      end
    endtask

    task wait_first_invoke();
      longint accepted = invokes_accepted;
      int waited = 0;
      while (invokes_accepted == accepted) begin
        wait_cycles(1);
        if (++waited > 2000) begin
          model.fail("scripted invoke not accepted");
          finish_run();
        end
      end
    endtask

    task wait_shader_taken();
      int waited = 0;
      forever begin
        wait_cycles(1);
        if (shader_taken && shader_script.size() == 0) begin
          break;
        end
        if (++waited > 2000) begin
          model.fail("scripted shader request not accepted");
          finish_run();
        end
      end
    endtask

    task wait_launched(int limit);
      int waited = 0;
      while (model.invokes_outstanding > 0 || invoke_script.size() > 0 || invoke_presented) begin
        wait_cycles(1);
        if (++waited > limit) begin
          model.fail($sformatf("%0d invokes not launched after %0d cycles", model.invokes_outstanding, limit));
          finish_run();
        end
      end
    endtask

    task wait_reads(int count, int limit);
      int waited = 0;
      while (reads.size() < count) begin
        wait_cycles(1);
        if (++waited > limit) begin
          model.fail($sformatf("%0d reads outstanding, expected %0d", reads.size(), count));
          return;
        end
      end
    endtask

    function bit [63:0] record_of(int handle);
      bit [63:0] address;
      void'(model.key_of(handle, address));
      return address;
    endfunction

    function int responses_with_status(int count, bit [1:0] status);
      int found = 0;
      for (int position = response_log.size() - count; position < response_log.size(); position++) begin
        if (position >= 0 && response_log[position][1:0] == status) begin
          found++;
        end
      end
      return found;
    endfunction

    // Release allocated handles at random until at most count are left.
    task trim_objects(int count);
      int start = random_below(HANDLES);
      for (int offset = 0; offset < HANDLES && model.allocated_count - shader_script.size() > count; offset++) begin
        int handle = (start + offset) % HANDLES;
        if (model.allocated[handle]) begin
          push_shader(shader_request(OP_RELEASE, 3'd0, handle, 2'd0, '0));
        end
      end
      wait_shader_done();
      wait_cycles(RELEASE_SETTLE_CYCLES);
    endtask

    // Invokes each handle once. A record whose invoke has just launched is held.
    task touch_handles(ref int handles [$], input int wave);
      foreach (handles[position]) begin
        push_single(handles[position], wave);
      end
      wait_invokes_accepted();
      wait_drained(3000);
      foreach (handles[position]) begin
        bit [63:0] address;
        if (model.key_of(handles[position], address)) begin
          warm_lines[address] = 1;
        end
      end
    endtask

    task default_knobs();
      trav_auto = 0;
      trav_rate = 100;
      trav_cap = 440;
      trav_mix_pool_hit = 50;
      trav_mix_pool_miss = 15;
      trav_mix_random = 25;
      trav_mix_none = 10;
      shader_auto = 0;
      shader_rate = 60;
      shader_mix_query = 30;
      shader_mix_modify = 25;
      shader_mix_index_query = 8;
      shader_mix_index_modify = 5;
      shader_mix_release = 15;
      shader_mix_construct = 6;
      shader_mix_bad = 4;
      shader_mix_free = 7;
      release_floor = 200;
      invoke_auto = 0;
      invoke_rate = 60;
      invoke_pair = 60;
      invoke_same_macro = 15;
      invoke_lane1_alone = 20;
      invoke_mix_held = 60;
      invoke_mix_cold = 20;
      invoke_mix_none = 10;
      invoke_mix_free = 10;
      wave_low = 0;
      wave_high = WAVES - 1;
      launch_ready_rate = 100;
      mem_ready_rate = 100;
      memory_latency_min = 4;
      memory_latency_max = 30;
      memory_in_order = 0;
      memory_hold = 0;
      held_addresses.delete();
      quiet_request = 0;
      invoke_age_limit = 4000;
      hit_pool_size = 16;
      miss_pool_size = 4;
      hit_pool_base = random_range(0, 1 << 20);
      miss_pool_base = random_range(0, 1 << 15);
    endtask

    // measurement window over the invokes accepted from now on
    task open_window();
      window_first_serial = model.invoke_serial;
      window_end_serial = 1 << 30;
      window_launches = 0;
      window_reads = 0;
      window_first_launch = 0;
      window_last_launch = 0;
    endtask

    task close_window();
      window_end_serial = model.invoke_serial;
    endtask

    function int window_rate_pct();
      if (window_launches == 0) begin
        return 0;
      end
      return int'((100 * longint'(window_launches)) / (window_last_launch - window_first_launch + 1));
    endfunction

    // cases

    `include "workload.svh"
    `include "random_traffic.svh"
    `include "wave_order.svh"
    `include "errors.svh"
    `include "flush.svh"
    `include "resets.svh"
    `include "tables.svh"
    `include "tracker.svh"
    `include "counterexamples.svh"
    `include "construct_race.svh"

    // end of run

    task finish_run();
      $display("FIGURE cycles %0d", cycle);
      $display("bench: %0d objects, %0d shader requests, %0d invokes, %0d launches, %0d reads", trav_accepted, shader_accepted,
               invokes_accepted, launches_taken, reads_total);
      if (model.failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("bench: %0d failures", model.failures);
        $display("BENCH FAIL");
      end
      $finish(0);
    endtask

    task end_of_test();
      traffic_off();
      wait_drained(6000);
      wait_cycles(80);
      csr_check_status();
      repeat (20) begin
        wait_cycles(1);
        if (launch_valid != 2'b00 || mem_req_valid || shader_rsp_valid || trav_handle_valid) begin
          model.fail("output valid after all traffic has completed");
          break;
        end
      end
      finish_run();
    endtask

    function new();
      model = new();
      cycle = 0;
      reg_cycle = 0;
      core_reset_fall = 1;
      core_reset_rise = 1 << 40;
      reg_reset_fall = 1;
      reg_reset_rise = 1 << 40;
      cycle_limit = 40000;
      free_handle_cycle = -100;
      allocation_busy_cycle = 0;
      last_busy_cycle = 0;
      sticky_expected = 0;
      sticky_changed = 0;
      flush_cycles = 0;
      flush_in_progress = 0;
      trav_presented = 0;
      shader_presented = 0;
      shader_presented_free = 0;
      invoke_presented = 0;
      invoke_presented_free = 0;
      trav_taken = 0;
      shader_taken = 0;
      invoke_taken = 0;
      return_real = 0;
      return_address = '0;
      return_version = 0;
      reads_total = 0;
      reads_most_outstanding = 0;
      trav_accepted = 0;
      shader_accepted = 0;
      invokes_accepted = 0;
      launches_taken = 0;
      previous_launch_valid = 2'b00;
      previous_launch_ready = 0;
      previous_launch_data[0] = '0;
      previous_launch_data[1] = '0;
      launch_first_seen[0] = 0;
      launch_first_seen[1] = 0;
      previous_mem_valid = 0;
      previous_mem_ready = 0;
      previous_mem_addr = '0;
      previous_mem_tag = '0;
      previous_same_macro_pair = 0;
      previous_csr_ack = 0;
      previous_csr_req = 0;
      previous_csr_rdata = '0;
      csr_reading = 0;
      roomy_cycles = 0;
      window_first_serial = 0;
      window_end_serial = 0;
      window_launches = 0;
      window_reads = 0;
      window_first_launch = 0;
      window_last_launch = 0;
      latency_samples = 0;
      latency_worst = 0;
      latency_watch = 0;

      core_rst_n = 0;
      reg_rst_n = 0;
      scan_en = 0;
      scan_in = '0;
      trav_valid = 0;
      trav_data = '0;
      shader_req_valid = 0;
      shader_req_data = '0;
      invoke_valid = 2'b00;
      invoke_data0 = '0;
      invoke_data1 = '0;
      launch_ready = 0;
      mem_req_ready = 0;
      mem_rsp_valid = 0;
      mem_rsp_tag = '0;
      mem_rsp_data = '0;
      csr_req = 0;
      csr_write = 0;
      csr_addr = '0;
      csr_wdata = '0;
    endfunction

    task run();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hd1b5_4a32_d192_ed03);
      void'(random64());
      default_knobs();

      power_on_reset();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "order": test_order();
        "errors": test_errors();
        "flush": test_flush();
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "tables": test_tables();
        "tracker": test_tracker();
        "counterexamples": test_counterexamples();
        "construct_race": test_construct_race();
        default: model.fail($sformatf("unknown test %s", test_name));
      endcase
      end_of_test();
    endtask

  endclass

  testbench bench;

  task drive_core_ports();
    core_rst_n = bench.core_rst_n;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
    trav_valid = bench.trav_valid;
    trav_data = bench.trav_data;
    shader_req_valid = bench.shader_req_valid;
    shader_req_data = bench.shader_req_data;
    invoke_valid = bench.invoke_valid;
    invoke_data0 = bench.invoke_data0;
    invoke_data1 = bench.invoke_data1;
    launch_ready = bench.launch_ready;
    mem_req_ready = bench.mem_req_ready;
    mem_rsp_valid = bench.mem_rsp_valid;
    mem_rsp_tag = bench.mem_rsp_tag;
    mem_rsp_data = bench.mem_rsp_data;
  endtask

  task drive_register_ports();
    reg_rst_n = bench.reg_rst_n;
    csr_req = bench.csr_req;
    csr_write = bench.csr_write;
    csr_addr = bench.csr_addr;
    csr_wdata = bench.csr_wdata;
  endtask

  initial begin
    bench = new();
    drive_core_ports();
    drive_register_ports();
    bench.run();
  end

  // a second watchdog, on simulated time
  initial begin
    #(100us);
    bench.model.fail("watchdog: run still going after 100 us");
    bench.finish_run();
  end

  // Inputs change shortly after each falling edge, once the sequence has acted on that edge, and ports are
  // sampled a little before each rising edge, so the bench never races the design's registers.
  always @(negedge core_clk) begin
    bench.drive_core();
    #(core_period_ns * 0.1 * 1ns);
    drive_core_ports();
    #(core_period_ns * 0.3 * 1ns);
    bench.sample_core();
    -> sampled;
  end

  always @(negedge reg_clk) begin
    #(1ns);
    drive_register_ports();
    #(3ns);
    bench.sample_register_port();
    -> register_sampled;
  end

endmodule
