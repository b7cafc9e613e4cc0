// Two-flop synchronizer for one level signal
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset: the kit's scan flops have none, and the input is a level that settles
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
