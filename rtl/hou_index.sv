// Index macros, interleaved by h[1:0]
//
// Each macro has one write port, shared by traversal and the shader pipeline,
// which never write one macro in the same cycle, and one read port. The read
// port serves the two invoke lanes first; a shader read that finds its macro
// taken is refused and tries again later. Each reader gets its word back the
// next cycle through the macro number captured at its read.
module hou_index
  import hou_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // write port
  input  logic                   trav_write,
  input  logic [HANDLE_BITS-1:0] trav_handle,
  input  logic [63:0]            trav_word,
  input  logic                   shader_write,
  input  logic [HANDLE_BITS-1:0] shader_write_handle,
  input  logic [63:0]            shader_write_word,

  // read port
  input  logic                   lane0_read,
  input  logic [HANDLE_BITS-1:0] lane0_handle,
  input  logic                   lane1_read,
  input  logic [HANDLE_BITS-1:0] lane1_handle,
  input  logic                   shader_read,
  input  logic [HANDLE_BITS-1:0] shader_read_handle,
  output logic                   shader_read_granted,

  // read words
  output logic [63:0]            lane0_word,
  output logic [63:0]            lane1_word,
  output logic [63:0]            shader_word
);

  localparam int MACROS = 4;

  logic [MACROS-1:0][63:0] read_data;

  // read arbitration
  logic shader_read_go;

  assign shader_read_granted = !(lane0_read && lane0_handle[1:0] == shader_read_handle[1:0])
                            && !(lane1_read && lane1_handle[1:0] == shader_read_handle[1:0]);
  assign shader_read_go = shader_read && shader_read_granted;

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : macros
    logic       lane0_here;
    logic       lane1_here;
    logic       shader_here;
    logic       trav_here;
    logic       read_enable;
    logic [6:0] read_address;
    logic       write_enable;
    logic [6:0] write_address;
    logic [63:0] write_word;

    assign lane0_here = lane0_read && lane0_handle[1:0] == 2'(m);
    assign lane1_here = lane1_read && lane1_handle[1:0] == 2'(m);
    assign shader_here = shader_read_go && shader_read_handle[1:0] == 2'(m);
    assign trav_here = trav_write && trav_handle[1:0] == 2'(m);
    assign read_enable = lane0_here || lane1_here || shader_here;
    assign write_enable = trav_here || (shader_write && shader_write_handle[1:0] == 2'(m));

    always_comb begin
      if (lane0_here) begin
        read_address = lane0_handle[HANDLE_BITS-1:2];
      end else if (lane1_here) begin
        read_address = lane1_handle[HANDLE_BITS-1:2];
      end else begin
        read_address = shader_read_handle[HANDLE_BITS-1:2];
      end
    end

    always_comb begin
      if (trav_here) begin
        write_address = trav_handle[HANDLE_BITS-1:2];
        write_word = trav_word;
      end else begin
        write_address = shader_write_handle[HANDLE_BITS-1:2];
        write_word = shader_write_word;
      end
    end

    hou_rf_128x64 macro (
      .clock         (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word)
    );

    one_writer: assert property (@(posedge core_clk) disable iff (core_reset)
      !(trav_here && shader_write && shader_write_handle[1:0] == 2'(m)));
  end

  // read capture
  logic [1:0] lane0_macro;
  logic [1:0] lane1_macro;
  logic [1:0] shader_macro;

  always_ff @(posedge core_clk) begin
    if (lane0_read) begin
      lane0_macro <= lane0_handle[1:0];
    end
    if (lane1_read) begin
      lane1_macro <= lane1_handle[1:0];
    end
    if (shader_read_go) begin
      shader_macro <= shader_read_handle[1:0];
    end
  end

  assign lane0_word = read_data[lane0_macro];
  assign lane1_word = read_data[lane1_macro];
  assign shader_word = read_data[shader_macro];

  // checks
  lanes_apart: assert property (@(posedge core_clk) disable iff (core_reset)
    !(lane0_read && lane1_read && lane0_handle[1:0] == lane1_handle[1:0]));

endmodule
