// Record address of one lookup slot
//
// We work out the record index from the index word and pick the table by type
// in the first stage, which is also where the table base and stride are sampled.
// The second stage reduces the eleven stride rows and the base to a carry-save
// pair, and the third adds the pair into the key. Nothing stalls.
module hou_addr
  import hou_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // invoke with its index word, from the index capture
  input  logic                   invoke_valid,
  input  logic [INVOKE_BITS-1:0] invoke_word,
  input  logic [1:0]             invoke_type,
  input  logic [63:0]            index_word,

  // table bases and strides in force
  input  logic [KEY_BITS-1:0]    cfg_hit_base,
  input  logic [KEY_BITS-1:0]    cfg_miss_base,
  input  logic [10:0]            cfg_hit_stride,
  input  logic [10:0]            cfg_miss_stride,

  // one slot of the lookup beat
  output logic                   lookup_valid,
  output logic [INVOKE_BITS-1:0] lookup_invoke,
  output logic [1:0]             lookup_type,
  output logic [KEY_BITS-1:0]    lookup_key
);

  localparam int STRIDE_BITS = 11;

  // carry-save rows
  // We write the adder trees out as 3:2 compressor levels, so that every stage
  // has exactly one carry-propagate add. Left to itself, synthesis maps these
  // multiplies to ripple arrays that miss the core clock by several hundred ps.
  typedef logic [KEY_BITS-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } carry_save_t;

  function automatic carry_save_t compress(row_t first, row_t second, row_t third);
    compress.sum = first ^ second ^ third;
    compress.carry = (first & second | first & third | second & third) << 1;
  endfunction

  // index word fields
  logic [INSTANCE_CONTRIB_BITS-1:0] instance_contribution;
  logic [GEOMETRY_INDEX_BITS-1:0]   geometry_index;
  logic [RAY_CONTRIB_BITS-1:0]      ray_contribution;
  logic [MULTIPLIER_BITS-1:0]       multiplier;
  logic [MISS_INDEX_BITS-1:0]       miss_index;
  logic [RECORD_INDEX_BITS-1:0]     explicit_index;
  logic                             explicit_set;

  assign instance_contribution = index_word[INDEX_INSTANCE_CONTRIB_LSB +: INSTANCE_CONTRIB_BITS];
  assign geometry_index = index_word[INDEX_GEOMETRY_INDEX_LSB +: GEOMETRY_INDEX_BITS];
  assign ray_contribution = index_word[INDEX_RAY_CONTRIB_LSB +: RAY_CONTRIB_BITS];
  assign multiplier = index_word[INDEX_MULTIPLIER_LSB +: MULTIPLIER_BITS];
  assign miss_index = index_word[INDEX_MISS_INDEX_LSB +: MISS_INDEX_BITS];
  assign explicit_index = index_word[INDEX_RECORD_INDEX_LSB +: RECORD_INDEX_BITS];
  assign explicit_set = index_word[INDEX_EXPLICIT_BIT];

  // hit index
  row_t [MULTIPLIER_BITS-1:0]   geometry_rows;
  carry_save_t [1:0]            index_level1;
  carry_save_t                  index_level2;
  carry_save_t                  index_level3;
  logic [RECORD_INDEX_BITS-1:0] hit_index;

  always_comb begin
    for (int bit_index = 0; bit_index < MULTIPLIER_BITS; bit_index++) begin
      geometry_rows[bit_index] = multiplier[bit_index] ? row_t'(geometry_index) << bit_index : '0;
    end
  end

  assign index_level1[0] = compress(row_t'(instance_contribution), geometry_rows[0], geometry_rows[1]);
  assign index_level1[1] = compress(row_t'(ray_contribution), geometry_rows[2], geometry_rows[3]);
  assign index_level2 = compress(index_level1[0].sum, index_level1[0].carry, index_level1[1].sum);
  assign index_level3 = compress(index_level2.sum, index_level2.carry, index_level1[1].carry);
  assign hit_index = RECORD_INDEX_BITS'(index_level3.sum + index_level3.carry);

  // record index
  logic [RECORD_INDEX_BITS-1:0] record_index;

  always_comb begin
    if (explicit_set) begin
      record_index = explicit_index;
    end else if (invoke_type == TYPE_MISS) begin
      record_index = RECORD_INDEX_BITS'(miss_index);
    end else begin
      record_index = hit_index;
    end
  end

  // table select
  // NONE and ERROR take a zero base and stride, so their key comes out zero.
  logic [KEY_BITS-1:0]    table_base;
  logic [STRIDE_BITS-1:0] table_stride;

  always_comb begin
    case (invoke_type)
      TYPE_HIT: begin
        table_base = cfg_hit_base;
        table_stride = cfg_hit_stride;
      end
      TYPE_MISS: begin
        table_base = cfg_miss_base;
        table_stride = cfg_miss_stride;
      end
      default: begin
        table_base = '0;
        table_stride = '0;
      end
    endcase
  end

  // first stage
  logic                         first_valid;
  logic [INVOKE_BITS-1:0]       first_invoke;
  logic [1:0]                   first_type;
  logic [RECORD_INDEX_BITS-1:0] first_record_index;
  logic [KEY_BITS-1:0]          first_base;
  logic [STRIDE_BITS-1:0]       first_stride;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= invoke_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    first_invoke <= invoke_word;
    first_type <= invoke_type;
    first_record_index <= record_index;
    first_base <= table_base;
    first_stride <= table_stride;
  end

  // stride rows and base, reduced to two rows
  row_t [STRIDE_BITS-1:0] stride_rows;
  carry_save_t [3:0]      product_level1;
  carry_save_t [1:0]      product_level2;
  carry_save_t [1:0]      product_level3;
  carry_save_t            product_level4;
  carry_save_t            product_level5;

  always_comb begin
    for (int bit_index = 0; bit_index < STRIDE_BITS; bit_index++) begin
      stride_rows[bit_index] = first_stride[bit_index] ? row_t'(first_record_index) << bit_index : '0;
    end
  end

  assign product_level1[0] = compress(stride_rows[0], stride_rows[1], stride_rows[2]);
  assign product_level1[1] = compress(stride_rows[3], stride_rows[4], stride_rows[5]);
  assign product_level1[2] = compress(stride_rows[6], stride_rows[7], stride_rows[8]);
  assign product_level1[3] = compress(stride_rows[9], stride_rows[10], first_base);
  assign product_level2[0] = compress(product_level1[0].sum, product_level1[0].carry, product_level1[1].sum);
  assign product_level2[1] = compress(product_level1[1].carry, product_level1[2].sum, product_level1[2].carry);
  assign product_level3[0] = compress(product_level2[0].sum, product_level2[0].carry, product_level2[1].sum);
  assign product_level3[1] = compress(product_level2[1].carry, product_level1[3].sum, product_level1[3].carry);
  assign product_level4 = compress(product_level3[0].sum, product_level3[0].carry, product_level3[1].sum);
  assign product_level5 = compress(product_level4.sum, product_level4.carry, product_level3[1].carry);

  // second stage
  logic                   second_valid;
  logic [INVOKE_BITS-1:0] second_invoke;
  logic [1:0]             second_type;
  row_t                   second_sum;
  row_t                   second_carry;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    second_invoke <= first_invoke;
    second_type <= first_type;
    second_sum <= product_level5.sum;
    second_carry <= product_level5.carry;
  end

  // third stage: key
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= second_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_invoke <= second_invoke;
    lookup_type <= second_type;
    lookup_key <= second_sum + second_carry;
  end

endmodule
