// Two-flop reset synchronizer; gives an active-high synchronous reset
module hou_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
