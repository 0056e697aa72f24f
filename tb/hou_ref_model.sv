// Llama-HOU reference model at the ports
package hou_ref_pkg;

  localparam int HANDLES = 512;
  localparam int WAVES = 32;
  localparam int TRACKER_ENTRIES = hou_pkg::TRACKER_ENTRIES;

  // object and packet types
  localparam bit [1:0] KIND_NONE = 2'd0;
  localparam bit [1:0] KIND_HIT = 2'd1;
  localparam bit [1:0] KIND_MISS = 2'd2;
  localparam bit [1:0] KIND_ERROR = 2'd3;

  // shader operations
  localparam bit [2:0] OP_QUERY = 3'd0;
  localparam bit [2:0] OP_MODIFY = 3'd1;
  localparam bit [2:0] OP_CONSTRUCT = 3'd2;
  localparam bit [2:0] OP_RELEASE = 3'd3;
  localparam bit [2:0] OP_INDEX_QUERY = 3'd4;
  localparam bit [2:0] OP_INDEX_MODIFY = 3'd5;

  // shader response status
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_NOT_ALLOCATED = 2'd1;
  localparam bit [1:0] STATUS_NO_HANDLE = 2'd2;
  localparam bit [1:0] STATUS_BAD_REQUEST = 2'd3;

  // register addresses
  localparam bit [2:0] REG_HIT_BASE_LOW = 3'd0;
  localparam bit [2:0] REG_HIT_BASE_HIGH = 3'd1;
  localparam bit [2:0] REG_MISS_BASE_LOW = 3'd2;
  localparam bit [2:0] REG_MISS_BASE_HIGH = 3'd3;
  localparam bit [2:0] REG_HIT_STRIDE = 3'd4;
  localparam bit [2:0] REG_MISS_STRIDE = 3'd5;
  localparam bit [2:0] REG_FLUSH = 3'd6;
  localparam bit [2:0] REG_STATUS = 3'd7;

  // An invoke may pick up a configuration committed up to this many cycles after its acceptance.
  localparam int ADDRESS_STAGE_WINDOW = 8;

  // Handles released this recently may not be back in their pool yet.
  localparam int RELEASE_SETTLE_CYCLES = 32;

  // An accepted traversal object is reported by this cycle after its accepting edge. The bench samples just
  // before each edge, so cycle n after the edge of acceptance is sampled n + 1 samples later.
  localparam int TRAVERSAL_REPORT_CYCLES = 6;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // record contents in the memory model
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] mixed;
    mixed = value + 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic bit [255:0] record_data(bit [63:0] address, int version);
    bit [255:0] data;
    for (int word = 0; word < 4; word++) begin
      data[word * 64 +: 64] = mix64(address ^ (64'(version) << 48) ^ (64'(word) << 40) ^ 64'h5bd1_e995_0000_0000);
    end
    return data;
  endfunction

  // index word of a freshly written object
  function automatic bit [63:0] index_word_of(bit [255:0] hit);
    bit [63:0] word;
    bit [1:0] kind;
    word = '0;
    kind = hit[185:184];
    if (kind == 2'd3) begin
      kind = KIND_NONE;
    end
    word[1:0] = kind;
    if (kind == KIND_HIT) begin
      word[26:3] = hit[231:208];
      word[48:27] = hit[207:186];
      word[52:49] = hit[235:232];
      word[56:53] = hit[239:236];
    end else if (kind == KIND_MISS) begin
      word[18:3] = hit[255:240];
    end
    return word;
  endfunction

  function automatic bit [1:0] kind_of(bit [63:0] index_word);
    if (index_word[1:0] == KIND_HIT || index_word[1:0] == KIND_MISS) begin
      return index_word[1:0];
    end
    return KIND_NONE;
  endfunction

  function automatic bit [31:0] record_index_of(bit [63:0] index_word);
    if (index_word[2]) begin
      return index_word[34:3];
    end
    if (index_word[1:0] == KIND_HIT) begin
      return 32'(index_word[26:3]) + 32'(index_word[52:49]) + 32'(index_word[56:53]) * 32'(index_word[48:27]);
    end
    return 32'(index_word[18:3]);
  endfunction

  // field groups 0 to 2 are in the ray word, 3 to 5 in the hit word
  localparam int GROUP_LSB [6] = '{0, 96, 192, 0, 96, 184};
  localparam int GROUP_WIDTH [6] = '{96, 96, 64, 96, 88, 72};

  class config_generation;
    bit [63:0] hit_base;
    bit [63:0] miss_base;
    bit [63:0] hit_stride;
    bit [63:0] miss_stride;
    longint first_cycle;
    longint sure_cycle;
    bit abandoned;

    function new();
      hit_base = '0;
      miss_base = '0;
      hit_stride = '0;
      miss_stride = '0;
      first_cycle = 0;
      sure_cycle = 0;
      abandoned = 0;
    endfunction

    function config_generation copy();
      config_generation other = new();
      other.hit_base = hit_base;
      other.miss_base = miss_base;
      other.hit_stride = hit_stride;
      other.miss_stride = miss_stride;
      return other;
    endfunction

    function bit [63:0] address_of(bit [1:0] kind, bit [31:0] record_index);
      if (kind == KIND_HIT) begin
        return hit_base + hit_stride * 64'(record_index);
      end
      return miss_base + miss_stride * 64'(record_index);
    endfunction
  endclass

  // one allocation of a handle, kept for invokes that raced it
  class binding;
    longint allocation_cycle;
    longint bind_cycle;
    bit [63:0] index_word;
  endclass

  class expected_invoke;
    bit [55:0] word;
    bit [1:0] kind;
    bit [63:0] index_word;
    longint accept_cycle;
    bit tolerant;
    int min_version;
    int max_version;
    int serial;
    bit [63:0] cached_addresses [$];
    bit cached;

    function new();
      word = '0;
      kind = KIND_NONE;
      index_word = '0;
      accept_cycle = 0;
      tolerant = 0;
      min_version = 0;
      max_version = 1 << 30;
      serial = 0;
      cached = 0;
    endfunction
  endclass

  class expected_response;
    bit [127:0] response;
    bit [127:0] mask;
    bit construct;
    bit [1:0] construct_type;
    bit [15:0] miss_index;
    longint accept_cycle;
    int least_certain_free;

    function new();
      response = '0;
      mask = '1;
      construct = 0;
      construct_type = '0;
      miss_index = '0;
      accept_cycle = 0;
      least_certain_free = HANDLES;
    endfunction
  endclass

  class traversal_object;
    bit [255:0] ray;
    bit [255:0] hit;
    longint accept_cycle;
    bit prompt;

    function new();
      ray = '0;
      hit = '0;
      accept_cycle = 0;
      prompt = 0;
    endfunction
  endclass

  class hou_ref_model;

    // failure count and log
    int failures;
    int printed;
    longint cycle;

    // objects
    bit allocated [HANDLES];
    bit [255:0] ray_word [HANDLES];
    bit [255:0] hit_word [HANDLES];
    bit [63:0] index_word [HANDLES];
    longint free_cycle [HANDLES];
    binding bindings [HANDLES][$];
    int allocated_count;
    int allocated_in_bank [2];
    longint release_cycles [$];

    // traffic in flight
    traversal_object traversal_pending [$];
    expected_response responses [$];
    int constructs_pending;
    expected_invoke waves [WAVES][$];
    int invokes_outstanding;
    int invoke_serial;
    int reports;

    // configuration
    config_generation generations [$];
    bit [31:0] hit_low_held;
    bit [31:0] miss_low_held;

    // flush and memory versions
    int memory_version;
    int flush_floor;
    bit [63:0] returned_versions [bit [63:0]];

    function new();
      failures = 0;
      printed = 0;
      cycle = 0;
      memory_version = 0;
      reports = 0;
      reset(0);
    endfunction

    function void fail(string message);
      failures++;
      if (printed < 40) begin
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
        printed++;
      end
    endfunction

    // core reset frees every handle and zeroes the configuration
    function void reset(longint at_cycle);
      config_generation zero;
      for (int handle = 0; handle < HANDLES; handle++) begin
        allocated[handle] = 0;
        ray_word[handle] = '0;
        hit_word[handle] = '0;
        index_word[handle] = '0;
        free_cycle[handle] = -1000;
        bindings[handle].delete();
      end
      allocated_count = 0;
      allocated_in_bank[0] = 0;
      allocated_in_bank[1] = 0;
      release_cycles.delete();
      traversal_pending.delete();
      responses.delete();
      constructs_pending = 0;
      for (int wave = 0; wave < WAVES; wave++) begin
        waves[wave].delete();
      end
      invokes_outstanding = 0;
      invoke_serial = 0;
      generations.delete();
      zero = new();
      zero.first_cycle = at_cycle;
      zero.sure_cycle = at_cycle;
      generations.push_back(zero);
      hit_low_held = '0;
      miss_low_held = '0;
      flush_floor = memory_version;
      returned_versions.delete();
    endfunction

    function void tick(longint now);
      cycle = now;
      while (release_cycles.size() > 0 && release_cycles[0] + RELEASE_SETTLE_CYCLES < now) begin
        void'(release_cycles.pop_front());
      end
      foreach (responses[position]) begin
        if (responses[position].construct) begin
          int free_now = certain_free();
          if (free_now < responses[position].least_certain_free) begin
            responses[position].least_certain_free = free_now;
          end
        end
      end
    endfunction

    // allocation bookkeeping
    function int allocation_in_flight();
      return traversal_pending.size() + constructs_pending;
    endfunction

    function int certain_free();
      return HANDLES - allocated_count - allocation_in_flight() - release_cycles.size();
    endfunction

    function int certain_free_in_bank(int bank);
      return HANDLES / 2 - allocated_in_bank[bank] - allocation_in_flight() - release_cycles.size();
    endfunction

    function bit idle();
      return traversal_pending.size() == 0 && responses.size() == 0 && invokes_outstanding == 0;
    endfunction

    function void bind_handle(int handle, bit [255:0] ray, bit [255:0] hit, longint allocation_cycle);
      binding record;
      if (allocated[handle]) begin
        fail($sformatf("handle %0d given out while it is allocated", handle));
        return;
      end
      allocated[handle] = 1;
      allocated_count++;
      allocated_in_bank[handle % 2]++;
      ray_word[handle] = ray;
      hit_word[handle] = hit;
      index_word[handle] = index_word_of(hit);
      record = new();
      record.allocation_cycle = allocation_cycle;
      record.bind_cycle = cycle;
      record.index_word = index_word[handle];
      bindings[handle].push_back(record);
      if (bindings[handle].size() > 4) begin
        void'(bindings[handle].pop_front());
      end
    endfunction

    function void free_handle(int handle);
      allocated[handle] = 0;
      allocated_count--;
      allocated_in_bank[handle % 2]--;
      free_cycle[handle] = cycle;
      release_cycles.push_back(cycle);
    endfunction

    // traversal port
    function void accept_traversal(bit [255:0] ray, bit [255:0] hit);
      traversal_object object = new();
      object.ray = ray;
      object.hit = hit;
      if (hit[185:184] == 2'd3) begin
        object.hit[185:184] = KIND_NONE;
      end
      object.accept_cycle = cycle;
      object.prompt = certain_free_in_bank(0) >= 8 && certain_free_in_bank(1) >= 8;
      traversal_pending.push_back(object);
    endfunction

    function void report_handle(int handle);
      traversal_object object;
      if (traversal_pending.size() == 0) begin
        fail($sformatf("trav_handle_valid with handle %0d but no object waiting for one", handle));
        return;
      end
      object = traversal_pending.pop_front();
      if (cycle - object.accept_cycle - 1 > TRAVERSAL_REPORT_CYCLES) begin
        fail($sformatf("handle %0d reported in cycle %0d after its accepting edge, later than cycle %0d", handle,
                       cycle - object.accept_cycle - 1, TRAVERSAL_REPORT_CYCLES));
      end else if (object.prompt && cycle - object.accept_cycle > 4) begin
        fail($sformatf("handle %0d reported %0d cycles after acceptance, with free handles", handle,
                       cycle - object.accept_cycle));
      end
      bind_handle(handle, object.ray, object.hit, object.accept_cycle);
      reports++;
    endfunction

    // configuration registers
    function config_generation current();
      return generations[generations.size() - 1];
    endfunction

    function void register_write(bit [2:0] address, bit [31:0] data);
      config_generation next;
      case (address)
        REG_HIT_BASE_LOW: hit_low_held = {data[31:5], 5'b0};
        REG_MISS_BASE_LOW: miss_low_held = {data[31:5], 5'b0};
        REG_HIT_BASE_HIGH, REG_MISS_BASE_HIGH, REG_HIT_STRIDE, REG_MISS_STRIDE: begin
          next = current().copy();
          case (address)
            REG_HIT_BASE_HIGH: next.hit_base = {data, hit_low_held};
            REG_MISS_BASE_HIGH: next.miss_base = {data, miss_low_held};
            REG_HIT_STRIDE: next.hit_stride = 64'(data[15:5]) << 5;
            default: next.miss_stride = 64'(data[15:5]) << 5;
          endcase
          next.first_cycle = cycle;
          next.sure_cycle = NEVER;
          generations.push_back(next);
        end
        default: ;
      endcase
    endfunction

    function void register_write_done();
      config_generation last = current();
      if (last.sure_cycle == NEVER && !last.abandoned) begin
        last.sure_cycle = cycle;
      end
    endfunction

    // A write cut off by a register reset may or may not have taken effect.
    function void register_write_abandoned();
      config_generation last = current();
      if (last.sure_cycle == NEVER) begin
        last.abandoned = 1;
      end
    endfunction

    function bit [31:0] register_value(config_generation source, bit [2:0] address);
      case (address)
        REG_HIT_BASE_LOW: return {source.hit_base[31:5], 5'b0};
        REG_HIT_BASE_HIGH: return source.hit_base[63:32];
        REG_MISS_BASE_LOW: return {source.miss_base[31:5], 5'b0};
        REG_MISS_BASE_HIGH: return source.miss_base[63:32];
        REG_HIT_STRIDE: return source.hit_stride[31:0];
        REG_MISS_STRIDE: return source.miss_stride[31:0];
        default: return '0;
      endcase
    endfunction

    // A read of a configuration register also settles an abandoned write.
    function void check_register_read(bit [2:0] address, bit [31:0] value);
      config_generation last = current();
      config_generation previous;
      if (last.abandoned) begin
        previous = generations[generations.size() - 2];
        if (value == register_value(last, address)) begin
          last.abandoned = 0;
          last.sure_cycle = cycle;
          return;
        end
        if (value == register_value(previous, address)) begin
          void'(generations.pop_back());
          return;
        end
        fail($sformatf("register %0d reads %h after an abandoned write, neither old nor new value", address, value));
        return;
      end
      if (value != register_value(last, address)) begin
        fail($sformatf("register %0d reads %h, expected %h", address, value, register_value(last, address)));
      end
    endfunction

    // memory contents change with every flush request
    function void flush_requested();
      memory_version++;
    endfunction

    function void flush_acknowledged(int version);
      flush_floor = version;
    endfunction

    function void record_returned(bit [63:0] address, int version);
      bit [63:0] versions = returned_versions.exists(address) ? returned_versions[address] : '0;
      versions[version % 64] = 1;
      returned_versions[address] = versions;
    endfunction

    // shader port
    function void accept_shader(bit [127:0] request);
      expected_response expected = new();
      bit [2:0] operation = request[2:0];
      bit [2:0] group = request[5:3];
      int handle = request[14:6];
      bit [1:0] construct_type = request[31:30];
      bit [95:0] data = request[127:32];
      bit bad;

      expected.accept_cycle = cycle;
      expected.response[4:2] = operation;
      expected.response[7:5] = group;
      expected.response[16:8] = request[14:6];
      expected.response[31:17] = request[29:15];

      bad = operation >= 3'd6;
      bad |= (operation == OP_QUERY || operation == OP_MODIFY) && group >= 3'd6;
      bad |= operation == OP_MODIFY && group == 3'd5;
      bad |= operation == OP_CONSTRUCT && (construct_type == 2'd1 || construct_type == 2'd3);

      if (bad) begin
        expected.response[1:0] = STATUS_BAD_REQUEST;
        if (operation == OP_CONSTRUCT) begin
          expected.mask[16:8] = '0;
        end
      end else if (operation == OP_CONSTRUCT) begin
        expected.construct = 1;
        expected.construct_type = construct_type;
        expected.miss_index = data[15:0];
        expected.least_certain_free = certain_free();
        expected.mask[1:0] = '0;
        expected.mask[16:8] = '0;
        constructs_pending++;
      end else if (!allocated[handle]) begin
        expected.response[1:0] = STATUS_NOT_ALLOCATED;
      end else begin
        expected.response[1:0] = STATUS_OK;
        case (operation)
          OP_QUERY: expected.response[127:32] = query_group(handle, group);
          OP_MODIFY: modify_group(handle, group, data);
          OP_RELEASE: free_handle(handle);
          OP_INDEX_QUERY: expected.response[95:32] = index_word[handle];
          default: begin
            index_word[handle][63:2] = '0;
            index_word[handle][2] = 1;
            index_word[handle][34:3] = data[31:0];
          end
        endcase
      end
      responses.push_back(expected);
    endfunction

    function bit [95:0] query_group(int handle, bit [2:0] group);
      bit [95:0] bits = '0;
      for (int position = 0; position < GROUP_WIDTH[group]; position++) begin
        if (group >= 3'd3) begin
          bits[position] = hit_word[handle][GROUP_LSB[group] + position];
        end else begin
          bits[position] = ray_word[handle][GROUP_LSB[group] + position];
        end
      end
      return bits;
    endfunction

    function void modify_group(int handle, bit [2:0] group, bit [95:0] data);
      for (int position = 0; position < GROUP_WIDTH[group]; position++) begin
        if (group >= 3'd3) begin
          hit_word[handle][GROUP_LSB[group] + position] = data[position];
        end else begin
          ray_word[handle][GROUP_LSB[group] + position] = data[position];
        end
      end
    endfunction

    function void check_response(bit [127:0] response);
      expected_response expected;
      bit [127:0] difference;
      if (responses.size() == 0) begin
        fail($sformatf("shader response %h with no request outstanding", response));
        return;
      end
      expected = responses.pop_front();
      difference = (response ^ expected.response) & expected.mask;
      if (difference != '0) begin
        fail($sformatf("shader response %h, expected %h (compared bits %h)", response, expected.response, expected.mask));
      end
      if (!expected.construct) begin
        return;
      end
      constructs_pending--;
      if (response[1:0] == STATUS_NO_HANDLE) begin
        if (response[16:8] != '0) begin
          fail($sformatf("NO_HANDLE response gives handle %0d", response[16:8]));
        end
        if (expected.least_certain_free > 0) begin
          fail($sformatf("CONSTRUCT got NO_HANDLE with at least %0d handles free", expected.least_certain_free));
        end
      end else if (response[1:0] == STATUS_OK) begin
        bit [255:0] hit = '0;
        int handle = response[16:8];
        if (allocated[handle] == 0 && free_cycle[handle] > expected.accept_cycle) begin
          fail($sformatf("CONSTRUCT got handle %0d, released after the CONSTRUCT", handle));
        end
        hit[185:184] = expected.construct_type[1:0];
        if (expected.construct_type == KIND_MISS) begin
          hit[255:240] = expected.miss_index;
        end
        bind_handle(handle, '0, hit, expected.accept_cycle);
      end else begin
        fail($sformatf("CONSTRUCT response with status %0d", response[1:0]));
      end
    endfunction

    // invoke port
    function void accept_invoke(bit [55:0] word);
      expected_invoke expected = new();
      int handle = word[8:0];
      expected.word = word;
      expected.accept_cycle = cycle;
      expected.min_version = flush_floor;
      expected.serial = invoke_serial++;
      if (allocated[handle]) begin
        expected.index_word = index_word[handle];
        expected.kind = kind_of(index_word[handle]);
      end else begin
        expected.kind = KIND_ERROR;
        expected.tolerant = allocation_in_flight() > 0;
      end
      waves[word[13:9]].push_back(expected);
      invokes_outstanding++;
    endfunction

    // Configuration generations an invoke accepted at a cycle may have used.
    function void candidate_generations(longint accept_cycle, ref config_generation found [$]);
      found.delete();
      for (int position = generations.size() - 1; position >= 0; position--) begin
        config_generation generation = generations[position];
        if (generation.first_cycle <= accept_cycle + ADDRESS_STAGE_WINDOW) begin
          found.push_back(generation);
        end
        if (generation.sure_cycle <= accept_cycle) begin
          break;
        end
      end
    endfunction

    function void addresses_of(expected_invoke expected, bit [63:0] index, bit [1:0] kind, ref bit [63:0] addresses [$]);
      config_generation found [$];
      addresses.delete();
      if (kind != KIND_HIT && kind != KIND_MISS) begin
        return;
      end
      candidate_generations(expected.accept_cycle, found);
      foreach (found[position]) begin
        addresses.push_back(found[position].address_of(kind, record_index_of(index)));
      end
    endfunction

    // an allocation that raced a free-handle invoke, if there was one
    function binding racing_binding(expected_invoke expected);
      int handle = expected.word[8:0];
      foreach (bindings[handle][position]) begin
        binding record = bindings[handle][position];
        if (record.allocation_cycle <= expected.accept_cycle && record.bind_cycle > expected.accept_cycle) begin
          return record;
        end
      end
      return null;
    endfunction

    function void possible_addresses(expected_invoke expected, ref bit [63:0] addresses [$]);
      bit [63:0] more [$];
      binding record;
      if (expected.cached) begin
        addresses = expected.cached_addresses;
        return;
      end
      addresses_of(expected, expected.index_word, expected.kind, addresses);
      if (expected.tolerant) begin
        record = racing_binding(expected);
        if (record != null) begin
          addresses_of(expected, record.index_word, kind_of(record.index_word), more);
          foreach (more[position]) begin
            addresses.push_back(more[position]);
          end
        end
      end
      if (cycle > expected.accept_cycle + ADDRESS_STAGE_WINDOW + 2 && !expected.tolerant) begin
        expected.cached_addresses = addresses;
        expected.cached = 1;
      end
    endfunction

    // a memory read must serve some invoke still waiting
    function bit address_wanted(bit [63:0] address);
      bit [63:0] addresses [$];
      for (int wave = 0; wave < WAVES; wave++) begin
        foreach (waves[wave][position]) begin
          possible_addresses(waves[wave][position], addresses);
          foreach (addresses[index]) begin
            if (addresses[index] == address) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    // Checks one launch packet and returns the invoke it matched, or null.
    function expected_invoke check_launch(bit [159:0] packet);
      bit [55:0] word;
      int wave;
      int found;
      expected_invoke expected;
      bit [1:0] kind;
      bit [63:0] index;
      bit [63:0] addresses [$];
      bit line_matched;
      bit fields_matched;

      word = {packet[105:64], packet[110:106], packet[119:111]};
      wave = packet[110:106];
      if (waves[wave].size() == 0) begin
        fail($sformatf("launch %h in wave %0d with no invoke outstanding", packet, wave));
        return null;
      end
      found = -1;
      foreach (waves[wave][position]) begin
        if (found < 0 && waves[wave][position].word == word) begin
          found = position;
        end
      end
      if (found < 0) begin
        fail($sformatf("launch of handle %0d wave %0d payload %h matches no invoke", packet[119:111], wave, packet[105:64]));
        return null;
      end
      if (found > 0) begin
        fail($sformatf("wave %0d: handle %0d launched ahead of %0d older invokes (oldest handle %0d)", wave,
                       packet[119:111], found, waves[wave][0].word[8:0]));
      end
      expected = waves[wave][found];
      waves[wave].delete(found);
      invokes_outstanding--;

      kind = expected.kind;
      index = expected.index_word;
      if (expected.tolerant && packet[121:120] != KIND_ERROR) begin
        binding record = racing_binding(expected);
        if (record != null) begin
          index = record.index_word;
          kind = kind_of(index);
        end
      end
      if (packet[121:120] != kind) begin
        fail($sformatf("handle %0d wave %0d launched with type %0d, expected %0d", packet[119:111], wave,
                       packet[121:120], kind));
        return expected;
      end
      if (kind == KIND_NONE || kind == KIND_ERROR) begin
        if (packet[63:0] != '0 || packet[159:122] != '0) begin
          fail($sformatf("type %0d packet of handle %0d carries fields %h line %h", kind, packet[119:111],
                         packet[63:0], packet[159:122]));
        end
        return expected;
      end

      addresses_of(expected, index, kind, addresses);
      line_matched = 0;
      fields_matched = 0;
      foreach (addresses[position]) begin
        bit [63:0] address = addresses[position];
        if (address[42:5] == packet[159:122]) begin
          line_matched = 1;
          if (returned_versions.exists(address)) begin
            for (int version = expected.min_version; version <= expected.max_version && version < 64; version++) begin
              if (returned_versions[address][version] && record_data(address, version) [63:0] == packet[63:0]) begin
                fields_matched = 1;
              end
            end
          end
        end
      end
      if (!line_matched) begin
        fail($sformatf("handle %0d wave %0d launched with line %h, expected %h", packet[119:111], wave, packet[159:122],
                       addresses.size() > 0 ? addresses[0][42:5] : 38'h0));
      end else if (!fields_matched) begin
        fail($sformatf("handle %0d wave %0d launched with fields %h, not from a return of record %h (version %0d up)",
                       packet[119:111], wave, packet[63:0], addresses[0], expected.min_version));
      end
      return expected;
    endfunction

    // Invokes now waiting on a fetch must launch with what it returns.
    function void pin_versions(bit [63:0] address);
      bit [63:0] addresses [$];
      for (int wave = 0; wave < WAVES; wave++) begin
        foreach (waves[wave][position]) begin
          possible_addresses(waves[wave][position], addresses);
          foreach (addresses[index]) begin
            if (addresses[index] == address) begin
              waves[wave][position].max_version = memory_version;
            end
          end
        end
      end
    endfunction

    function longint oldest_invoke_cycle();
      longint oldest = NEVER;
      for (int wave = 0; wave < WAVES; wave++) begin
        if (waves[wave].size() > 0 && waves[wave][0].accept_cycle < oldest) begin
          oldest = waves[wave][0].accept_cycle;
        end
      end
      return oldest;
    endfunction

    // line key of an allocated handle under the configuration now in force
    function bit key_of(int handle, output bit [63:0] address);
      bit [1:0] kind = kind_of(index_word[handle]);
      address = '0;
      if (!allocated[handle] || (kind != KIND_HIT && kind != KIND_MISS)) begin
        return 0;
      end
      address = current().address_of(kind, record_index_of(index_word[handle]));
      return 1;
    endfunction

  endclass

endpackage
