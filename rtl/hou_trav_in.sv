// Traversal port skid buffer
//
// We hold up to two objects, so trav_ready can leave a register. The port takes
// an object only while the allocator has a free handle for it beyond those
// already owed to the objects held here and to a CONSTRUCT accepted in the
// cycle before, which takes its handle in the cycle of this object's
// acceptance. The head object is written to its bank and index macro in the
// cycle the allocator takes it.
module hou_trav_in
  import hou_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,

  // traversal port
  input  logic         trav_valid,
  output logic         trav_ready,
  input  logic [511:0] trav_data,

  // free handles after this cycle
  input  logic         free_one,
  input  logic         free_two,
  input  logic         free_three,

  // a CONSTRUCT accepted at the end of this cycle
  input  logic         construct_accept,

  // head object
  output logic         object_valid,
  output logic         object_spare,
  input  logic         object_take,
  output logic [255:0] object_ray,
  output logic [255:0] object_hit,
  output logic [63:0]  object_index_word
);

  logic         accept;
  logic         head_valid;
  logic [511:0] head_data;
  logic         spare_valid;
  logic [511:0] spare_data;

  assign accept = trav_valid && trav_ready;
  assign object_valid = head_valid;
  assign object_spare = spare_valid;

  // entry moves
  logic head_load;
  logic head_from_spare;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    head_load = 1'b0;
    head_from_spare = 1'b0;
    spare_load = 1'b0;
    if (!head_valid || object_take) begin
      if (spare_valid) begin
        head_load = 1'b1;
        head_from_spare = 1'b1;
        spare_load = accept;
        spare_valid_next = accept;
      end else begin
        head_load = accept;
        head_valid_next = accept;
      end
    end else if (accept) begin
      spare_load = 1'b1;
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_data <= head_from_spare ? spare_data : trav_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (spare_load) begin
      spare_data <= trav_data;
    end
  end

  // port ready
  // Every object held needs its own handle, so with one object held after
  // this cycle we ask for two free handles, and for one more while a CONSTRUCT
  // is accepted, whose decide stage is the next cycle.
  logic ready_next;

  always_comb begin
    case ({head_valid_next, spare_valid_next})
      2'b00:   ready_next = construct_accept ? free_two : free_one;
      2'b10:   ready_next = construct_accept ? free_three : free_two;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      trav_ready <= 1'b0;
    end else begin
      trav_ready <= ready_next;
    end
  end

  // stored words
  // A traversal type of 3 is stored as NONE, in the hit word too.
  logic [255:0] hit_word;
  logic [1:0]   object_type;

  assign hit_word = head_data[511:256];
  assign object_ray = head_data[255:0];
  assign object_type = hit_word[HIT_TYPE_LSB +: 2] == 2'd3 ? TYPE_NONE : hit_word[HIT_TYPE_LSB +: 2];

  always_comb begin
    object_hit = hit_word;
    object_hit[HIT_TYPE_LSB +: 2] = object_type;
  end

  always_comb begin
    object_index_word = '0;
    object_index_word[INDEX_TYPE_LSB +: 2] = object_type;
    if (object_type == TYPE_HIT) begin
      object_index_word[INDEX_INSTANCE_CONTRIB_LSB +: INSTANCE_CONTRIB_BITS] = hit_word[HIT_INSTANCE_CONTRIB_LSB +: INSTANCE_CONTRIB_BITS];
      object_index_word[INDEX_GEOMETRY_INDEX_LSB +: GEOMETRY_INDEX_BITS] = hit_word[HIT_GEOMETRY_INDEX_LSB +: GEOMETRY_INDEX_BITS];
      object_index_word[INDEX_RAY_CONTRIB_LSB +: RAY_CONTRIB_BITS] = hit_word[HIT_RAY_CONTRIB_LSB +: RAY_CONTRIB_BITS];
      object_index_word[INDEX_MULTIPLIER_LSB +: MULTIPLIER_BITS] = hit_word[HIT_MULTIPLIER_LSB +: MULTIPLIER_BITS];
    end else if (object_type == TYPE_MISS) begin
      object_index_word[INDEX_MISS_INDEX_LSB +: MISS_INDEX_BITS] = hit_word[HIT_MISS_INDEX_LSB +: MISS_INDEX_BITS];
    end
  end

  // checks
  no_spare_without_head: assert property (@(posedge core_clk) disable iff (core_reset)
    !spare_valid || head_valid);

endmodule
