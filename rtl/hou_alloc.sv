// Handle allocator and allocated state
//
// Free handles are kept in four pools by h[1:0], each a 128-bit map with one
// handle taken out ahead of use, so every pool can give a handle each cycle.
// Traversal gets a pool chosen a cycle early in the bank that the shader
// pipeline will not touch, and a shader construct takes any other pool in the
// same cycle. A released handle rejoins its pool once its RELEASE has left
// the shader pipeline; only a construct may take it earlier.
module hou_alloc
  import hou_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // traversal
  input  logic                   object_valid,
  input  logic                   object_spare,
  output logic                   object_take,
  output logic [HANDLE_BITS-1:0] object_handle,
  output logic                   free_one,
  output logic                   free_two,
  output logic                   free_three,
  output logic                   trav_handle_valid,
  output logic [HANDLE_BITS-1:0] trav_handle,

  // bank use of the shader pipeline
  input  logic                   shader_touch,
  input  logic                   shader_touch_bank,
  input  logic                   shader_commit,
  input  logic                   shader_commit_bank,
  input  logic                   shader_want,
  input  logic                   shader_want_bank,
  output logic                   trav_claim,
  output logic                   trav_claim_bank,

  // shader decide stage
  input  logic [HANDLE_BITS-1:0] decide_handle,
  output logic                   decide_allocated,
  input  logic                   construct_request,
  output logic                   construct_granted,
  output logic [HANDLE_BITS-1:0] construct_handle,
  input  logic                   release_request,
  input  logic                   release_retire,

  // invoke lanes
  input  logic [HANDLE_BITS-1:0] lane0_handle,
  input  logic [HANDLE_BITS-1:0] lane1_handle,
  output logic                   lane0_allocated,
  output logic                   lane1_allocated,

  output logic                   idle
);

  localparam int POOLS = 4;
  localparam int POOL_HANDLES = HANDLES / POOLS;
  localparam int SLOT_BITS = HANDLE_BITS - 2;
  localparam int COUNT_BITS = HANDLE_BITS + 1;

  // releases from the decide stage to the end of the data stage
  localparam int RELEASE_SLOTS = 6;

  function automatic logic [SLOT_BITS-1:0] first_free(input logic [POOL_HANDLES-1:0] map);
    first_free = '0;
    for (int i = POOL_HANDLES - 1; i >= 0; i--) begin
      if (map[i]) begin
        first_free = SLOT_BITS'(i);
      end
    end
  endfunction

  // allocated state
  logic [HANDLES-1:0] allocated;
  logic               release_done;
  logic               construct_done;

  assign decide_allocated = allocated[decide_handle];
  assign lane0_allocated = allocated[lane0_handle];
  assign lane1_allocated = allocated[lane1_handle];
  assign release_done = release_request && decide_allocated;
  assign construct_done = construct_request && construct_granted;

  // A traversal handle counts as allocated from the cycle after its report,
  // so requests accepted in the report cycle see it and earlier ones do not.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      allocated <= '0;
    end else begin
      if (trav_handle_valid) begin
        allocated[trav_handle] <= 1'b1;
      end
      if (release_done) begin
        allocated[decide_handle] <= 1'b0;
      end
      if (construct_done) begin
        allocated[construct_handle] <= 1'b1;
      end
    end
  end

  // pools
  logic [POOLS-1:0][POOL_HANDLES-1:0] free_map;
  logic [POOLS-1:0]                   next_valid;
  logic [POOLS-1:0][SLOT_BITS-1:0]    next_slot;

  // traversal pool, chosen a cycle ahead
  logic       select_valid;
  logic [1:0] select_pool;

  // construct from a pool
  // A construct takes a pool handle only while the pools hold more handles than
  // the objects waiting in the traversal skid, each of which is owed one. It
  // takes another pool than traversal's, else a released handle that has not
  // yet rejoined its pool, and only then traversal's pool, which makes
  // traversal wait a cycle. Without a spare pool handle it takes a released
  // handle, and gets NO_HANDLE only with none of those either.
  logic [POOLS-1:0] construct_open;
  logic             construct_other;
  logic [1:0]       other_pool;
  logic             construct_steals;
  logic             construct_from_pool;
  logic [1:0]       construct_pool;
  logic             released_any;
  logic             pool_spare;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      construct_open[p] = next_valid[p] && !(select_valid && select_pool == 2'(p));
    end
  end

  always_comb begin
    construct_other = |construct_open;
    other_pool = '0;
    for (int p = 0; p < POOLS; p++) begin
      if (construct_open[p]) begin
        other_pool = 2'(p);
      end
    end
  end

  assign construct_steals = !construct_other && !released_any && select_valid && next_valid[select_pool];
  assign construct_from_pool = (construct_other || construct_steals) && pool_spare;
  assign construct_pool = construct_other ? other_pool : select_pool;

  assign object_handle = {next_slot[select_pool], select_pool};
  assign object_take = object_valid
                    && select_valid
                    && !(shader_touch && shader_touch_bank == select_pool[0])
                    && !(construct_request && construct_steals && pool_spare);

  // released handles
  // A released handle waits here until its RELEASE leaves the shader data
  // stage, so every older shader write to it has reached the macros before
  // traversal can be given it again. That is also well past the index read of
  // any invoke accepted before the release.
  logic [RELEASE_SLOTS-1:0]                  pending_valid;
  logic [RELEASE_SLOTS-1:0]                  pending_taken;
  logic [RELEASE_SLOTS-1:0][HANDLE_BITS-1:0] pending_handle;
  logic [RELEASE_SLOTS-1:0]                  pending_pick;
  logic [HANDLE_BITS-1:0]                    released_pick;
  logic [RELEASE_SLOTS-1:0]                  taken_now;

  // A construct may take a released handle from the cycle its release is
  // decided, because its own writes follow the release through the pipeline.
  always_comb begin
    pending_pick = '0;
    released_pick = '0;
    for (int i = RELEASE_SLOTS - 1; i >= 0; i--) begin
      if (pending_valid[i] && !pending_taken[i]) begin
        pending_pick = RELEASE_SLOTS'(1) << i;
        released_pick = pending_handle[i];
      end
    end
  end

  assign released_any = |(pending_valid & ~pending_taken);
  assign taken_now = pending_taken | (pending_pick & {RELEASE_SLOTS{construct_request && !construct_from_pool}});
  assign construct_granted = construct_from_pool || released_any;
  assign construct_handle = construct_from_pool ? {next_slot[construct_pool], construct_pool} : released_pick;

  // rejoin
  logic                   rejoin_valid;
  logic [HANDLE_BITS-1:0] rejoin_handle;

  assign rejoin_valid = release_retire && !taken_now[0];
  assign rejoin_handle = pending_handle[0];

  // pending slots, oldest in slot 0
  logic [RELEASE_SLOTS-1:0]                  kept_valid;
  logic [RELEASE_SLOTS-1:0]                  kept_taken;
  logic [RELEASE_SLOTS-1:0][HANDLE_BITS-1:0] kept_handle;
  logic [RELEASE_SLOTS-1:0]                  push_slot;

  assign kept_valid = release_retire ? pending_valid >> 1 : pending_valid;
  assign kept_taken = release_retire ? taken_now >> 1 : taken_now;
  assign kept_handle = release_retire ? pending_handle >> HANDLE_BITS : pending_handle;
  assign push_slot = {RELEASE_SLOTS{release_done}} & ~kept_valid & {kept_valid[RELEASE_SLOTS-2:0], 1'b1};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending_valid <= '0;
      pending_taken <= '0;
    end else begin
      pending_valid <= kept_valid | push_slot;
      pending_taken <= kept_taken & ~push_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RELEASE_SLOTS; i++) begin
      pending_handle[i] <= push_slot[i] ? decide_handle : kept_handle[i];
    end
  end

  // pool refill
  logic [POOLS-1:0]                take;
  logic [POOLS-1:0]                reload;
  logic [POOLS-1:0]                map_any;
  logic [POOLS-1:0][SLOT_BITS-1:0] map_first;
  logic [POOLS-1:0]                rejoin_here;
  logic [POOLS-1:0]                valid_after;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      take[p] = (object_take && select_pool == 2'(p)) || (construct_request && construct_from_pool && construct_pool == 2'(p));
      reload[p] = !next_valid[p] || take[p];
      map_any[p] = |free_map[p];
      map_first[p] = first_free(free_map[p]);
      rejoin_here[p] = rejoin_valid && rejoin_handle[1:0] == 2'(p);
      valid_after[p] = !reload[p] || map_any[p] || rejoin_here[p];
    end
  end

  // A rejoining handle goes straight to an empty next register, else to the map.
  for (genvar p = 0; p < POOLS; p++) begin : pools
    logic [POOL_HANDLES-1:0] clear;
    logic [POOL_HANDLES-1:0] set;

    // The shifts sit behind selects, so an empty release slot with an
    // unknown handle never reaches the map in a four-state simulation.
    assign clear = reload[p] && map_any[p] ? POOL_HANDLES'(1) << map_first[p] : '0;
    assign set = rejoin_here[p] && !(reload[p] && !map_any[p]) ? POOL_HANDLES'(1) << rejoin_handle[HANDLE_BITS-1:2] : '0;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        free_map[p] <= '1;
        next_valid[p] <= 1'b0;
      end else begin
        free_map[p] <= (free_map[p] & ~clear) | set;
        next_valid[p] <= valid_after[p];
      end
    end

    always_ff @(posedge core_clk) begin
      if (reload[p] && map_any[p]) begin
        next_slot[p] <= map_first[p];
      end else if (reload[p] && rejoin_here[p]) begin
        next_slot[p] <= rejoin_handle[HANDLE_BITS-1:2];
      end
    end
  end

  // free count
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] free_count_next;

  assign free_count_next = free_count
                         + COUNT_BITS'(rejoin_valid)
                         - COUNT_BITS'(object_take)
                         - COUNT_BITS'(construct_request && construct_from_pool);
  assign free_one = free_count_next != '0;
  assign free_two = free_count_next > COUNT_BITS'(1);
  assign free_three = free_count_next > COUNT_BITS'(2);

  // pool handles beyond those owed to the objects in the skid
  assign pool_spare = object_spare ? free_count > COUNT_BITS'(2)
                    : object_valid ? free_count > COUNT_BITS'(1)
                    : free_count != '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free_count <= COUNT_BITS'(HANDLES);
    end else begin
      free_count <= free_count_next;
    end
  end

  // traversal pool for the next cycle
  // We prefer the bank that the shader's next request will not touch, else
  // alternate, and never take the bank of a write-back already committed.
  // The claim tells the shader pipeline which bank a waiting object needs,
  // and is raised even while a committed write-back holds that bank.
  logic [1:0] bank_free;
  logic [1:0] bank_open;
  logic       last_bank;
  logic       prefer_bank;
  logic       select_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = valid_after[b] || valid_after[b+2];
      bank_open[b] = bank_free[b] && !(shader_commit && shader_commit_bank == 1'(b));
    end
  end

  assign prefer_bank = shader_want ? !shader_want_bank : !last_bank;
  assign select_bank = bank_open[prefer_bank] ? prefer_bank : !prefer_bank;
  assign trav_claim = object_valid && |bank_free;
  assign trav_claim_bank = bank_free[prefer_bank] ? prefer_bank : !prefer_bank;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
      last_bank <= 1'b0;
    end else begin
      select_valid <= |bank_open;
      if (object_take) begin
        last_bank <= select_pool[0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    select_pool <= {!valid_after[{1'b0, select_bank}], select_bank};
  end

  // handle report
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      trav_handle_valid <= 1'b0;
    end else begin
      trav_handle_valid <= object_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (object_take) begin
      trav_handle <= object_handle;
    end
  end

  assign idle = !trav_handle_valid;

  // checks
  take_from_valid_pool: assert property (@(posedge core_clk) disable iff (core_reset)
    !object_take || next_valid[select_pool]);

  retire_pending: assert property (@(posedge core_clk) disable iff (core_reset)
    !release_retire || pending_valid[0]);

  no_pending_overflow: assert property (@(posedge core_clk) disable iff (core_reset)
    !release_done || !(&kept_valid));

  distinct_handles: assert property (@(posedge core_clk) disable iff (core_reset)
    !(object_take && construct_done) || object_handle != construct_handle);

  count_in_range: assert property (@(posedge core_clk) disable iff (core_reset)
    free_count <= COUNT_BITS'(HANDLES));

  // every object in the skid has a pool handle
  objects_covered: assert property (@(posedge core_clk) disable iff (core_reset)
    free_count >= COUNT_BITS'(object_valid) + COUNT_BITS'(object_spare));

endmodule
