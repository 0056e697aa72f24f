// Ray and hit macros of one bank
//
// Traversal writes both words of an object in one cycle. The shader pipeline
// reads one word, writes a constructed object, or writes back a modified word
// in the cycle after its read; the merge is done here, next to the macros, from
// the word captured at the read. Traversal and the shader never use one bank in
// the same cycle.
module hou_bank
  import hou_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,

  // traversal write
  input  logic         trav_write,
  input  logic [7:0]   trav_address,
  input  logic [255:0] trav_ray,
  input  logic [255:0] trav_hit,

  // shader access
  input  logic         shader_read,
  input  logic         shader_read_hit,
  input  logic         shader_construct,
  input  logic [7:0]   shader_address,
  input  logic [1:0]   construct_type,
  input  logic [15:0]  construct_miss_index,
  input  logic         shader_write_back,
  input  logic [2:0]   modify_group,
  input  logic [95:0]  modify_data,
  output logic [255:0] read_data
);

  logic [255:0] ray_read_data;
  logic [255:0] hit_read_data;

  // read capture
  logic       read_hit;
  logic [7:0] read_address;

  always_ff @(posedge core_clk) begin
    if (shader_read) begin
      read_hit <= shader_read_hit;
      read_address <= shader_address;
    end
  end

  assign read_data = read_hit ? hit_read_data : ray_read_data;

  // write-back merge
  logic [255:0] modify_mask;
  logic [255:0] modify_word;
  logic [255:0] merged_word;

  always_comb begin
    modify_mask = '0;
    modify_word = '0;
    case (modify_group)
      GROUP_RAY_ORIGIN, GROUP_HIT_GEOMETRY: begin
        modify_mask[95:0] = '1;
        modify_word[95:0] = modify_data;
      end
      GROUP_RAY_DIRECTION: begin
        modify_mask[191:96] = '1;
        modify_word[191:96] = modify_data;
      end
      GROUP_RAY_INTERVAL: begin
        modify_mask[255:192] = '1;
        modify_word[255:192] = modify_data[63:0];
      end
      GROUP_HIT_PRIMITIVE: begin
        modify_mask[183:96] = '1;
        modify_word[183:96] = modify_data[87:0];
      end
      default: begin
        modify_mask = '0;
      end
    endcase
  end

  assign merged_word = (read_data & ~modify_mask) | (modify_word & modify_mask);

  // constructed hit word
  logic [255:0] construct_hit;

  always_comb begin
    construct_hit = '0;
    construct_hit[HIT_TYPE_LSB +: 2] = construct_type;
    construct_hit[HIT_MISS_INDEX_LSB +: MISS_INDEX_BITS] = construct_miss_index;
  end

  // ray macro
  logic         ray_enable;
  logic         ray_write;
  logic [7:0]   ray_address;
  logic [255:0] ray_write_data;
  logic         ray_write_back;

  assign ray_write_back = shader_write_back && !read_hit;
  assign ray_enable = trav_write || (shader_read && !shader_read_hit) || shader_construct || ray_write_back;
  assign ray_write = trav_write || shader_construct || ray_write_back;

  always_comb begin
    if (trav_write) begin
      ray_address = trav_address;
      ray_write_data = trav_ray;
    end else if (ray_write_back) begin
      ray_address = read_address;
      ray_write_data = merged_word;
    end else begin
      ray_address = shader_address;
      ray_write_data = '0;
    end
  end

  hou_sram_256x256 ray_macro (
    .clock        (core_clk),
    .enable       (ray_enable),
    .write_enable (ray_write),
    .address      (ray_address),
    .write_data   (ray_write_data),
    .read_data    (ray_read_data)
  );

  // hit macro
  logic         hit_enable;
  logic         hit_write;
  logic [7:0]   hit_address;
  logic [255:0] hit_write_data;
  logic         hit_write_back;

  assign hit_write_back = shader_write_back && read_hit;
  assign hit_enable = trav_write || (shader_read && shader_read_hit) || shader_construct || hit_write_back;
  assign hit_write = trav_write || shader_construct || hit_write_back;

  always_comb begin
    if (trav_write) begin
      hit_address = trav_address;
      hit_write_data = trav_hit;
    end else if (hit_write_back) begin
      hit_address = read_address;
      hit_write_data = merged_word;
    end else begin
      hit_address = shader_address;
      hit_write_data = construct_hit;
    end
  end

  hou_sram_256x256 hit_macro (
    .clock        (core_clk),
    .enable       (hit_enable),
    .write_enable (hit_write),
    .address      (hit_address),
    .write_data   (hit_write_data),
    .read_data    (hit_read_data)
  );

  // checks
  one_user: assert property (@(posedge core_clk) disable iff (core_reset)
    !(trav_write && (shader_read || shader_construct || shader_write_back))
    && !(shader_read && (shader_construct || shader_write_back))
    && !(shader_construct && shader_write_back));

  write_back_after_read: assert property (@(posedge core_clk) disable iff (core_reset)
    !shader_write_back || $past(shader_read));

endmodule
