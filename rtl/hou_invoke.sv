// Invoke intake, index read and forwarding
//
// A pair is accepted only with credits for its beats, so nothing after the
// acceptance register ever waits. Each lane reads its index macro in the cycle
// after acceptance; lane 1 of a pair in one macro reads a cycle later through
// slot 0, and invoke_ready is low in between. Shader index writes accepted no
// later than the invoke but not yet readable are found by handle compare in the
// read cycle and merged over the macro word in the capture cycle, so every
// invoke sees exactly the shader requests accepted no later than itself.
module hou_invoke
  import hou_pkg::*;
#(
  parameter int FORWARD_ENTRIES = 6
)
(
  input  logic                                      core_clk,
  input  logic                                      core_reset,

  // invoke port
  input  logic [1:0]                                invoke_valid,
  output logic                                      invoke_ready,
  input  logic [INVOKE_BITS-1:0]                    invoke_data0,
  input  logic [INVOKE_BITS-1:0]                    invoke_data1,

  // index reads
  output logic                                      lane0_read,
  output logic [HANDLE_BITS-1:0]                    lane0_handle,
  output logic                                      lane1_read,
  output logic [HANDLE_BITS-1:0]                    lane1_handle,
  input  logic [63:0]                               lane0_word,
  input  logic [63:0]                               lane1_word,
  input  logic                                      lane0_allocated,
  input  logic                                      lane1_allocated,

  // shader pipeline
  input  logic                                      index_read_blocked,
  input  logic [FORWARD_ENTRIES-1:0]                forward_valid,
  input  logic [FORWARD_ENTRIES-1:0]                forward_construct,
  input  logic [FORWARD_ENTRIES-1:0][HANDLE_BITS-1:0] forward_handle,
  input  logic [FORWARD_ENTRIES-1:0][31:0]          forward_value,
  input  logic                                      decide_change,
  input  logic [HANDLE_BITS-1:0]                    decide_change_handle,
  input  logic                                      decide_change_allocated,

  // beats to the address stages
  output logic [1:0]                                beat_valid,
  output logic [1:0][INVOKE_BITS-1:0]               beat_invoke,
  output logic [1:0][1:0]                           beat_type,
  output logic [1:0][63:0]                          beat_index_word,
  input  logic                                      lookup_credit,

  output logic                                      idle
);

  localparam int CREDIT_BITS = 4;

  typedef struct packed {
    logic        rest_valid;
    logic        rest_construct;
    logic [31:0] value;
    logic        type_valid;
    logic [1:0]  object_type;
  } forward_t;

  // acceptance
  logic accept;
  logic pair;
  logic split;

  assign accept = invoke_ready && |invoke_valid;
  assign pair = &invoke_valid;
  assign split = accept && pair && invoke_data0[1:0] == invoke_data1[1:0];

  // read stage
  // A lone lane 1 is moved to slot 0 here, and so is a held-back lane 1 a
  // cycle later; slot 0 is always the older invoke.
  logic [1:0]                  read_valid;
  logic [1:0][INVOKE_BITS-1:0] read_invoke;
  logic                        held_back;
  logic                        late;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= '0;
      held_back <= 1'b0;
      late <= 1'b0;
    end else if (held_back) begin
      read_valid <= 2'b01;
      held_back <= 1'b0;
      late <= 1'b1;
    end else begin
      read_valid <= {accept && pair, accept};
      held_back <= split;
      late <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (held_back) begin
      read_invoke[0] <= read_invoke[1];
    end else if (accept) begin
      read_invoke[0] <= invoke_valid[0] ? invoke_data0 : invoke_data1;
      read_invoke[1] <= invoke_data1;
    end
  end

  assign lane0_read = read_valid[0];
  assign lane0_handle = read_invoke[0][HANDLE_BITS-1:0];
  assign lane1_read = read_valid[1] && !held_back;
  assign lane1_handle = read_invoke[1][HANDLE_BITS-1:0];

  // forwarding
  // Both lanes resolve their allocated state and forwarded writes in the
  // cycle after acceptance, where the decide stage holds the shader request
  // of the acceptance cycle. A held-back lane keeps what it found there for
  // its late read, so a traversal report or a shader request of the next
  // cycle never reaches it.
  logic [1:0]     lane_read;
  logic [1:0]     map_allocated;
  logic [1:0]     allocated_now;
  forward_t [1:0] found;

  assign lane_read = {lane1_read, lane0_read};
  assign map_allocated = {lane1_allocated, lane0_allocated};

  // constructed type, carried in the forwarded value
  logic [FORWARD_ENTRIES-1:0][1:0] forward_type;

  for (genvar e = 0; e < FORWARD_ENTRIES; e++) begin : entries
    assign forward_type[e] = forward_value[e][17:16];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lookups
    logic [HANDLE_BITS-1:0] handle;

    assign handle = read_invoke[lane][HANDLE_BITS-1:0];

    always_comb begin
      found[lane] = '0;
      for (int e = FORWARD_ENTRIES - 1; e >= 0; e--) begin
        if (forward_valid[e] && forward_handle[e] == handle) begin
          found[lane].rest_valid = 1'b1;
          found[lane].rest_construct = forward_construct[e];
          found[lane].value = forward_value[e];
          if (forward_construct[e]) begin
            found[lane].type_valid = 1'b1;
            found[lane].object_type = forward_type[e];
          end
        end
      end
    end

    assign allocated_now[lane] = decide_change && decide_change_handle == handle ? decide_change_allocated : map_allocated[lane];
  end

  logic     held_allocated;
  forward_t held_forward;

  always_ff @(posedge core_clk) begin
    if (held_back) begin
      held_allocated <= allocated_now[1];
      held_forward <= found[1];
    end
  end

  // capture stage
  logic [1:0]                  capture_valid;
  logic [1:0][INVOKE_BITS-1:0] capture_invoke;
  logic [1:0]                  capture_allocated;
  forward_t [1:0]              capture_forward;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= lane_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_read[0]) begin
      capture_invoke[0] <= read_invoke[0];
      capture_allocated[0] <= late ? held_allocated : allocated_now[0];
      capture_forward[0] <= late ? held_forward : found[0];
    end
    if (lane_read[1]) begin
      capture_invoke[1] <= read_invoke[1];
      capture_allocated[1] <= allocated_now[1];
      capture_forward[1] <= found[1];
    end
  end

  // merge
  // A free handle gives type ERROR and a zero index word, never the stale
  // contents of its macro word.
  logic [1:0][63:0] macro_word;
  logic [1:0][61:0] rest;
  logic [1:0][1:0]  object_type;
  logic [1:0][63:0] merged_word;
  logic [1:0][1:0]  merged_type;

  assign macro_word = {lane1_word, lane0_word};

  for (genvar lane = 0; lane < 2; lane++) begin : merges
    forward_t forward;

    assign forward = capture_forward[lane];
    assign object_type[lane] = forward.type_valid ? forward.object_type : macro_word[lane][1:0];

    always_comb begin
      if (!forward.rest_valid) begin
        rest[lane] = macro_word[lane][63:2];
      end else if (forward.rest_construct) begin
        rest[lane] = {45'd0, forward.value[15:0], 1'b0};
      end else begin
        rest[lane] = {29'd0, forward.value, 1'b1};
      end
    end

    assign merged_word[lane] = capture_allocated[lane] ? {rest[lane], object_type[lane]} : '0;
    assign merged_type[lane] = capture_allocated[lane] ? object_type[lane] : TYPE_ERROR;
  end

  // beat to the address stages
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= capture_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (capture_valid[lane]) begin
        beat_invoke[lane] <= capture_invoke[lane];
        beat_type[lane] <= merged_type[lane];
        beat_index_word[lane] <= merged_word[lane];
      end
    end
  end

  // credits and ready
  // We keep two credits in hand, because the pair on the port may split.
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [CREDIT_BITS-1:0] spend;
  logic                   ready_next;

  assign spend = accept ? (split ? CREDIT_BITS'(2) : CREDIT_BITS'(1)) : '0;
  assign credits_next = credits - spend + CREDIT_BITS'(lookup_credit);
  assign ready_next = credits_next >= CREDIT_BITS'(2) && !split && !index_read_blocked;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credits <= CREDIT_BITS'(LOOKUP_QUEUE_DEPTH);
      invoke_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      invoke_ready <= ready_next;
    end
  end

  assign idle = !(|read_valid) && !(|capture_valid) && !(|beat_valid) && credits == CREDIT_BITS'(LOOKUP_QUEUE_DEPTH);

  // checks
  no_accept_while_held: assert property (@(posedge core_clk) disable iff (core_reset)
    !(held_back && accept));

  credits_in_range: assert property (@(posedge core_clk) disable iff (core_reset)
    credits <= CREDIT_BITS'(LOOKUP_QUEUE_DEPTH));

  beats_normalized: assert property (@(posedge core_clk) disable iff (core_reset)
    beat_valid != 2'b10);

endmodule
