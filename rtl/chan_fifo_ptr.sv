// Frame FIFO pointer, held as the Gray code that the other clock reads
module chan_fifo_ptr #(
  parameter int DEPTH = mogote_pkg::FIFO_DEPTH,
  parameter int RANGE = 2 * DEPTH,
  parameter int POS_BITS = $clog2(RANGE),
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic                  step,
  output logic [POS_BITS-1:0]   pos,
  output logic [INDEX_BITS-1:0] index,
  output logic [POS_BITS-1:0]   gray
);

  // A range that is not a power of two takes the middle of the reflected Gray
  // sequence, whose two ends differ in the top bit only.
  localparam int GRAY_OFFSET = ((1 << POS_BITS) - RANGE) / 2;

  logic [POS_BITS-1:0] code;
  logic [POS_BITS-1:0] pos_next;
  logic [POS_BITS-1:0] code_next;

  // Position from the Gray register, so that no second register holds it
  always_comb begin
    for (int b = 0; b < POS_BITS; b++) begin
      code[b] = ^(gray >> b);
    end
  end

  assign pos   = code - POS_BITS'(GRAY_OFFSET);
  assign index = INDEX_BITS'((pos >= POS_BITS'(DEPTH)) ? pos - POS_BITS'(DEPTH) : pos);

  always_comb begin
    pos_next = pos;
    if (clear) begin
      pos_next = '0;
    end else if (step) begin
      pos_next = (pos == POS_BITS'(RANGE - 1)) ? '0 : pos + 1'b1;
    end
  end

  assign code_next = pos_next + POS_BITS'(GRAY_OFFSET);

  always_ff @(posedge clk) begin
    gray <= code_next ^ (code_next >> 1);
  end

endmodule
