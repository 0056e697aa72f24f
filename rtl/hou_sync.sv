// Two-flop synchronizer for one level signal
module hou_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
