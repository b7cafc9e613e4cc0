// Running CRC-32 of a frame, one 128-bit word a link cycle, checked the cycle after word 3
module chan_crc (
  input  logic         clk,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_last,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_check,
  output logic         match
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT       = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_FINAL_XOR  = 32'hFFFFFFFF;

  // Bits are taken least significant first, so byte 0 of the frame goes in first
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 128; i++) begin
      state = (state >> 1) ^ (POLY_REFLECTED & {32{state[0] ^ data[i]}});
    end
    return state;
  endfunction

  // The serial form is a chain of 128 steps. Each output bit is instead built as
  // the XOR of the input bits that its row of this matrix selects, so that it
  // becomes a balanced tree.
  function automatic logic [31:0][159:0] crc_matrix();
    logic [31:0][159:0] rows;
    logic [159:0]       unit;
    logic [31:0]        column;
    rows = '0;
    for (int b = 0; b < 160; b++) begin
      unit   = 160'd1 << b;
      column = crc_serial(unit[31:0], unit[159:32]);
      for (int j = 0; j < 32; j++) begin
        rows[j][b] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][159:0] CRC_MATRIX = crc_matrix();

  logic [31:0] crc;
  logic [31:0] crc_in;
  logic [31:0] crc_next;

  assign crc_in   = in_start ? CRC_INIT : crc;
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^(CRC_MATRIX[j] & {in_data, crc_in});
    end
  end

  // Word 3 leaves the CRC XOR its check field, which is the final XOR for a good frame
  always_ff @(posedge clk) begin
    if (in_valid) begin
      crc <= in_last ? crc_next ^ in_check : crc_next;
    end
  end

  assign match = crc == CRC_FINAL_XOR;

endmodule
