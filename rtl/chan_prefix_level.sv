// One level of a prefix sum over fourteen small counts
module chan_prefix_level #(
  parameter int DISTANCE = 1
) (
  input  logic [13:0][3:0] in_count,
  output logic [13:0][3:0] out_count
);

  logic [13:0][3:0] lower;

  assign lower = in_count << (4 * DISTANCE);

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      out_count[k] = in_count[k] + lower[k];
    end
  end

endmodule
