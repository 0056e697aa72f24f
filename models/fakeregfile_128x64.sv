// Behavioural model of fakeregfile_128x64 with the ports of its Liberty view.
// A read of the word being written in the same cycle returns the old word.
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

endmodule
