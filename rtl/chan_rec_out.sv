// Record output register with a skid register in front of it.
// rec_ready drives only the load enables of these two registers, so it never
// reaches the compressor. The compressor advances while the skid register is
// empty, and a record that arrives while the output register is held waits there.
module chan_rec_out (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Record from the compressor
  input  logic              in_valid,
  input  logic [47:0]       in_tag,
  input  logic [13:0]       in_mask,
  input  logic [4:0]        in_len,
  input  logic [13:0][31:0] in_words,
  output logic              advance,

  // Record to the top
  output logic              rec_valid,
  output logic [47:0]       rec_tag,
  output logic [13:0]       rec_mask,
  output logic [4:0]        rec_len,
  output logic [13:0][31:0] rec_words,
  input  logic              rec_ready
);

  logic              skid_valid;
  logic [47:0]       skid_tag;
  logic [13:0]       skid_mask;
  logic [4:0]        skid_len;
  logic [13:0][31:0] skid_words;
  logic              out_free;
  logic              skid_clk;
  logic              rec_clk;

  assign advance  = !skid_valid;
  assign out_free = rec_ready || !rec_valid;

  // Skid register, loaded when the output register is held
  clk_gate u_skid_gate (
    .clk     (clk),
    .en      (!out_free && in_valid && !skid_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag   <= in_tag;
    skid_mask  <= in_mask;
    skid_len   <= in_len;
    skid_words <= in_words;
  end

  // Output register
  clk_gate u_rec_gate (
    .clk     (clk),
    .en      (out_free && (skid_valid || in_valid)),
    .test_en (scan_en),
    .gclk    (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    if (skid_valid) begin
      rec_tag   <= skid_tag;
      rec_mask  <= skid_mask;
      rec_len   <= skid_len;
      rec_words <= skid_words;
    end else begin
      rec_tag   <= in_tag;
      rec_mask  <= in_mask;
      rec_len   <= in_len;
      rec_words <= in_words;
    end
  end

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      rec_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
