// Assembly of frame words 0 to 2, with word 3 taken straight from the input register
module chan_frame_asm (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   word_pos,
  input  logic [127:0] in_data,
  output logic [495:0] frame
);

  logic [47:0]  tag;
  logic [63:0]  word0_samples;
  logic [127:0] word1;
  logic [127:0] word2;
  logic [2:0]   word_clk;

  // Word clock gates
  clk_gate u_word0_gate (
    .clk     (clk),
    .en      (in_valid && word_pos == 2'd0),
    .test_en (scan_en),
    .gclk    (word_clk[0])
  );

  clk_gate u_word1_gate (
    .clk     (clk),
    .en      (in_valid && word_pos == 2'd1),
    .test_en (scan_en),
    .gclk    (word_clk[1])
  );

  clk_gate u_word2_gate (
    .clk     (clk),
    .en      (in_valid && word_pos == 2'd2),
    .test_en (scan_en),
    .gclk    (word_clk[2])
  );

  // The sync field of word 0 is checked at the input and not kept
  always_ff @(posedge word_clk[0]) begin
    tag           <= in_data[47:0];
    word0_samples <= in_data[127:64];
  end

  always_ff @(posedge word_clk[1]) begin
    word1 <= in_data;
  end

  always_ff @(posedge word_clk[2]) begin
    word2 <= in_data;
  end

  assign frame = {in_data, word2, word1, word0_samples, tag};

endmodule
