// Gray pointer from the other clock, synchronized and decoded to a position
module chan_ptr_sync #(
  parameter int DEPTH = mogote_pkg::FIFO_DEPTH,
  parameter int RANGE = 2 * DEPTH,
  parameter int POS_BITS = $clog2(RANGE)
) (
  input  logic                clk,
  input  logic [POS_BITS-1:0] gray,
  output logic [POS_BITS-1:0] pos
);

  localparam int GRAY_OFFSET = ((1 << POS_BITS) - RANGE) / 2;

  logic [POS_BITS-1:0] gray_sync;
  logic [POS_BITS-1:0] code;

  for (genvar b = 0; b < POS_BITS; b++) begin : g_bit
    sync_2ff u_sync (
      .clk (clk),
      .d   (gray[b]),
      .q   (gray_sync[b])
    );
  end

  always_comb begin
    for (int b = 0; b < POS_BITS; b++) begin
      code[b] = ^(gray_sync >> b);
    end
  end

  assign pos = code - POS_BITS'(GRAY_OFFSET);

endmodule
