// Shader request pipeline
//
// Each accepted request spends exactly one cycle in the decide stage, where its
// status is fixed and the allocated state is changed in request order, and then
// waits in a three-entry queue. From the queue head requests issue in order to
// the access stage (bank read, construct write or index read), then the data
// stage (write-back of a modify, index write of an index modify, response
// data), then the response register. A request waits at the head while an older
// modify of its handle is still to write, while its bank is taken or claimed by
// a waiting traversal object, or while the invoke lanes hold its index macro.
module hou_shader
  import hou_pkg::*;
#(
  parameter int FORWARD_ENTRIES = 6
)
(
  input  logic                                      core_clk,
  input  logic                                      core_reset,

  // shader port
  input  logic                                      shader_req_valid,
  output logic                                      shader_req_ready,
  input  logic [127:0]                              shader_req_data,
  output logic                                      shader_rsp_valid,
  output logic [127:0]                              shader_rsp_data,

  // allocator
  output logic [HANDLE_BITS-1:0]                    decide_handle,
  input  logic                                      decide_allocated,
  output logic                                      construct_accept,
  output logic                                      construct_request,
  input  logic                                      construct_granted,
  input  logic [HANDLE_BITS-1:0]                    construct_handle,
  output logic                                      release_request,
  output logic                                      release_retire,

  // bank use
  output logic                                      touch,
  output logic                                      touch_bank,
  output logic                                      commit,
  output logic                                      commit_bank,
  output logic                                      want,
  output logic                                      want_bank,
  input  logic                                      trav_claim,
  input  logic                                      trav_claim_bank,

  // banks
  output logic [1:0]                                bank_read,
  output logic                                      bank_read_hit,
  output logic [1:0]                                bank_construct,
  output logic [7:0]                                bank_address,
  output logic [1:0]                                construct_type,
  output logic [15:0]                               construct_miss_index,
  output logic [1:0]                                bank_write_back,
  output logic [2:0]                                modify_group,
  output logic [95:0]                               modify_data,
  input  logic [1:0][255:0]                         bank_read_data,

  // index macros
  output logic                                      index_write,
  output logic [HANDLE_BITS-1:0]                    index_write_handle,
  output logic [63:0]                               index_write_word,
  output logic                                      index_read,
  output logic [HANDLE_BITS-1:0]                    index_read_handle,
  input  logic                                      index_read_granted,
  input  logic [63:0]                               index_word,
  output logic                                      index_read_blocked,

  // index writes not yet readable, youngest first
  output logic [FORWARD_ENTRIES-1:0]                forward_valid,
  output logic [FORWARD_ENTRIES-1:0]                forward_construct,
  output logic [FORWARD_ENTRIES-1:0][HANDLE_BITS-1:0] forward_handle,
  output logic [FORWARD_ENTRIES-1:0][31:0]          forward_value,

  // allocated-state change in the decide stage
  output logic                                      decide_change,
  output logic [HANDLE_BITS-1:0]                    decide_change_handle,
  output logic                                      decide_change_allocated,

  output logic                                      idle
);

  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [2:0]             op;
    logic [2:0]             group;
    logic [HANDLE_BITS-1:0] handle;
    logic [14:0]            tag;
    logic [1:0]             object_type;
    logic [95:0]            data;
    logic [1:0]             status;
  } entry_t;

  function automatic logic touches_bank(input logic [2:0] op, input logic [1:0] status);
    touches_bank = status == STATUS_OK && (op == OP_QUERY || op == OP_MODIFY || op == OP_CONSTRUCT);
  endfunction

  function automatic logic reads_index(input logic [2:0] op, input logic [1:0] status);
    reads_index = status == STATUS_OK && (op == OP_INDEX_QUERY || op == OP_INDEX_MODIFY);
  endfunction

  function automatic logic writes_back(input logic [2:0] op, input logic [1:0] status);
    writes_back = status == STATUS_OK && (op == OP_MODIFY || op == OP_INDEX_MODIFY);
  endfunction

  function automatic logic forwards(input logic [2:0] op, input logic [1:0] status);
    forwards = status == STATUS_OK && (op == OP_CONSTRUCT || op == OP_INDEX_MODIFY);
  endfunction

  // A construct forwards its type and miss index, an index modify its record index.
  function automatic logic [31:0] forward_word(input logic [2:0] op, input logic [1:0] object_type, input logic [31:0] data);
    if (op == OP_CONSTRUCT) begin
      forward_word = {14'd0, object_type, data[15:0]};
    end else begin
      forward_word = data;
    end
  endfunction

  // decide stage
  logic         accept;
  logic         decide_valid;
  logic [127:0] request;

  assign accept = shader_req_valid && shader_req_ready;
  assign construct_accept = accept && shader_req_data[2:0] == OP_CONSTRUCT;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      request <= shader_req_data;
    end
  end

  logic [2:0]             request_op;
  logic [2:0]             request_group;
  logic [HANDLE_BITS-1:0] request_handle;
  logic [1:0]             request_type;
  logic                   bad_request;
  logic                   is_construct;

  assign request_op = request[2:0];
  assign request_group = request[5:3];
  assign request_handle = request[14:6];
  assign request_type = request[31:30];
  assign is_construct = request_op == OP_CONSTRUCT;

  assign bad_request = request_op > OP_INDEX_MODIFY
                    || ((request_op == OP_QUERY || request_op == OP_MODIFY) && request_group > GROUP_HIT_TABLE)
                    || (request_op == OP_MODIFY && request_group == GROUP_HIT_TABLE)
                    || (is_construct && request_type != TYPE_NONE && request_type != TYPE_MISS);

  assign decide_handle = request_handle;
  assign construct_request = decide_valid && is_construct && !bad_request;
  assign release_request = decide_valid && request_op == OP_RELEASE;

  entry_t decided;

  always_comb begin
    decided.op = request_op;
    decided.group = request_group;
    decided.handle = request_handle;
    decided.tag = request[29:15];
    decided.object_type = request_type;
    decided.data = request[127:32];
    if (bad_request) begin
      decided.status = STATUS_BAD_REQUEST;
    end else if (is_construct) begin
      decided.status = construct_granted ? STATUS_OK : STATUS_NO_HANDLE;
    end else begin
      decided.status = decide_allocated ? STATUS_OK : STATUS_NOT_ALLOCATED;
    end
    if (is_construct) begin
      decided.handle = construct_request && construct_granted ? construct_handle : '0;
      decided.data = {80'd0, request_type == TYPE_MISS ? request[47:32] : 16'd0};
    end
  end

  assign decide_change = release_request || (construct_request && construct_granted);
  assign decide_change_handle = is_construct ? construct_handle : request_handle;
  assign decide_change_allocated = is_construct;

  // queue
  logic [QUEUE_DEPTH-1:0]   queue_valid;
  entry_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]   kept_valid;
  logic [QUEUE_DEPTH-1:0]   push_slot;
  logic [QUEUE_DEPTH-1:0]   queue_valid_next;
  entry_t [QUEUE_DEPTH:0]   shift_source;
  logic                     issue;

  assign kept_valid = issue ? queue_valid >> 1 : queue_valid;
  assign push_slot = {QUEUE_DEPTH{decide_valid}} & ~kept_valid & {kept_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign shift_source = {decided, queue_entry};

  assign queue_valid_next = kept_valid | push_slot;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_slot[i]) begin
        queue_entry[i] <= decided;
      end else if (issue) begin
        queue_entry[i] <= shift_source[i+1];
      end
    end
  end

  // port ready
  // The decide stage never waits, so we take a request only when the queue
  // has room for it and for the request already in the decide stage.
  logic ready_next;

  assign ready_next = accept ? !queue_valid_next[QUEUE_DEPTH-2] : !queue_valid_next[QUEUE_DEPTH-1];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      shader_req_ready <= 1'b0;
    end else begin
      shader_req_ready <= ready_next;
    end
  end

  // access stage
  logic   access_valid;
  entry_t access;
  logic   access_wait;
  logic   access_done;
  logic   access_free;

  assign access_wait = access_valid && reads_index(access.op, access.status) && !index_read_granted;
  assign access_done = access_valid && !access_wait;
  assign access_free = !access_valid || access_done;

  // issue
  entry_t head;
  logic   head_valid;
  logic   same_handle;
  logic   head_uses_bank;
  logic   bank_clash;

  assign head = queue_entry[0];
  assign head_valid = queue_valid[0];
  assign commit = access_done && writes_back(access.op, access.status);
  assign commit_bank = access.handle[0];
  assign same_handle = commit && access.handle == head.handle;
  assign head_uses_bank = touches_bank(head.op, head.status) || writes_back(head.op, head.status);
  assign bank_clash = (touches_bank(head.op, head.status) && commit)
                   || (head_uses_bank && trav_claim && trav_claim_bank == head.handle[0]);
  assign issue = head_valid && access_free && !same_handle && !bank_clash;
  assign want = head_valid && head_uses_bank;
  assign want_bank = head.handle[0];

  // data stage
  logic   data_valid;
  entry_t data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (access_free) begin
        access_valid <= issue;
      end
      data_valid <= access_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      access <= head;
    end
    if (access_done) begin
      data <= access;
    end
  end

  // bank controls
  logic access_touch;
  logic access_bank_read;
  logic access_construct;
  logic data_write_back;
  logic data_touch;

  assign access_touch = access_valid && touches_bank(access.op, access.status);
  assign access_bank_read = access_valid && access.status == STATUS_OK && (access.op == OP_QUERY || access.op == OP_MODIFY);
  assign access_construct = access_valid && access.status == STATUS_OK && access.op == OP_CONSTRUCT;
  assign data_write_back = data_valid && data.status == STATUS_OK && data.op == OP_MODIFY;
  assign data_touch = data_valid && writes_back(data.op, data.status);

  assign touch = access_touch || data_touch;
  assign touch_bank = access_touch ? access.handle[0] : data.handle[0];

  assign bank_read = {access_bank_read && access.handle[0], access_bank_read && !access.handle[0]};
  assign bank_read_hit = access.group >= GROUP_HIT_GEOMETRY;
  assign bank_construct = {access_construct && access.handle[0], access_construct && !access.handle[0]};
  assign bank_address = access.handle[HANDLE_BITS-1:1];
  assign construct_type = access.object_type;
  assign construct_miss_index = access.data[15:0];
  assign bank_write_back = {data_write_back && data.handle[0], data_write_back && !data.handle[0]};
  assign release_retire = data_valid && data.status == STATUS_OK && data.op == OP_RELEASE;
  assign modify_group = data.group;
  assign modify_data = data.data;

  // index controls
  logic data_index_write;

  assign index_read = access_valid && reads_index(access.op, access.status);
  assign index_read_handle = access.handle;
  assign index_read_blocked = access_wait;
  assign data_index_write = data_valid && data.status == STATUS_OK && data.op == OP_INDEX_MODIFY;
  assign index_write = access_construct || data_index_write;
  assign index_write_handle = access_construct ? access.handle : data.handle;

  // An index modify keeps the type bits of the word it has just read.
  always_comb begin
    if (access_construct) begin
      index_write_word = {45'd0, access.data[15:0], 1'b0, access.object_type};
    end else begin
      index_write_word = {29'd0, data.data[31:0], 1'b1, index_word[1:0]};
    end
  end

  // response
  logic [255:0] data_word;
  logic [95:0]  query_data;
  logic [95:0]  response_data;

  assign data_word = bank_read_data[data.handle[0]];

  always_comb begin
    case (data.group)
      GROUP_RAY_ORIGIN:    query_data = data_word[95:0];
      GROUP_RAY_DIRECTION: query_data = data_word[191:96];
      GROUP_RAY_INTERVAL:  query_data = {32'd0, data_word[255:192]};
      GROUP_HIT_GEOMETRY:  query_data = data_word[95:0];
      GROUP_HIT_PRIMITIVE: query_data = {8'd0, data_word[183:96]};
      default:             query_data = {24'd0, data_word[255:184]};
    endcase
  end

  always_comb begin
    response_data = '0;
    if (data.status == STATUS_OK && data.op == OP_QUERY) begin
      response_data = query_data;
    end else if (data.status == STATUS_OK && data.op == OP_INDEX_QUERY) begin
      response_data = {32'd0, index_word};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      shader_rsp_valid <= 1'b0;
    end else begin
      shader_rsp_valid <= data_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (data_valid) begin
      shader_rsp_data <= {response_data, data.tag, data.handle, data.group, data.op, data.status};
    end
  end

  // forwarding view
  always_comb begin
    forward_valid[0] = decide_valid && forwards(decided.op, decided.status);
    forward_construct[0] = is_construct;
    forward_handle[0] = decided.handle;
    forward_value[0] = forward_word(decided.op, decided.object_type, decided.data[31:0]);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      forward_valid[QUEUE_DEPTH-i] = queue_valid[i] && forwards(queue_entry[i].op, queue_entry[i].status);
      forward_construct[QUEUE_DEPTH-i] = queue_entry[i].op == OP_CONSTRUCT;
      forward_handle[QUEUE_DEPTH-i] = queue_entry[i].handle;
      forward_value[QUEUE_DEPTH-i] = forward_word(queue_entry[i].op, queue_entry[i].object_type, queue_entry[i].data[31:0]);
    end
    forward_valid[QUEUE_DEPTH+1] = access_valid && forwards(access.op, access.status);
    forward_construct[QUEUE_DEPTH+1] = access.op == OP_CONSTRUCT;
    forward_handle[QUEUE_DEPTH+1] = access.handle;
    forward_value[QUEUE_DEPTH+1] = forward_word(access.op, access.object_type, access.data[31:0]);
    forward_valid[QUEUE_DEPTH+2] = data_valid && forwards(data.op, data.status);
    forward_construct[QUEUE_DEPTH+2] = data.op == OP_CONSTRUCT;
    forward_handle[QUEUE_DEPTH+2] = data.handle;
    forward_value[QUEUE_DEPTH+2] = forward_word(data.op, data.object_type, data.data[31:0]);
  end

  assign idle = !decide_valid && !(|queue_valid) && !access_valid && !data_valid && !shader_rsp_valid;

  // checks
  entries_fit: assert property (@(posedge core_clk) disable iff (core_reset)
    FORWARD_ENTRIES == QUEUE_DEPTH + 3);

  decide_never_waits: assert property (@(posedge core_clk) disable iff (core_reset)
    !(decide_valid && &kept_valid));

  one_touch: assert property (@(posedge core_clk) disable iff (core_reset)
    !(access_touch && data_touch));

endmodule
