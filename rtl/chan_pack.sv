// First packing stage of the compressor: shifts by 1 and 2, then a register
module chan_pack (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  input  logic              in_valid,
  input  logic [47:0]       in_tag,
  input  logic [13:0]       in_mask,
  input  logic [13:0][3:0]  in_shift,
  input  logic [4:0]        in_len,
  input  logic [13:0][31:0] in_words,

  output logic              out_valid,
  output logic [47:0]       out_tag,
  output logic [13:0]       out_mask,
  output logic [4:0]        out_len,
  output logic [13:0][31:0] out_words,
  output logic [13:0]       out_present,
  output logic [13:0][3:0]  out_shift
);

  logic [13:0][31:0] step0_words;
  logic [13:0]       step0_present;
  logic [13:0][3:0]  step0_shift;
  logic [13:0][31:0] step1_words;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]       step1_present;
  logic [13:0][3:0]  step1_shift;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              out_clk;

  chan_compact_step #(.STEP(0)) u_step0 (
    .in_words    (in_words),
    .in_present  (in_mask),
    .in_shift    (in_shift),
    .out_words   (step0_words),
    .out_present (step0_present),
    .out_shift   (step0_shift)
  );

  chan_compact_step #(.STEP(1)) u_step1 (
    .in_words    (step0_words),
    .in_present  (step0_present),
    .in_shift    (step0_shift),
    .out_words   (step1_words),
    .out_present (step1_present),
    .out_shift   (step1_shift)
  );

  // Stage register
  clk_gate u_out_gate (
    .clk     (clk),
    .en      (advance && in_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag     <= in_tag;
    out_mask    <= in_mask;
    out_len     <= in_len;
    out_words   <= step1_words;
  end

  // Only the shift bits for 4 and 8 are left. A word moves by 4 only from
  // place 4 up and by 8 only from place 8 up, so only those places keep the
  // presence and shift bits that the next two steps read.
  for (genvar p = 0; p < 14; p++) begin : g_place
    if (p < 4) begin : g_fixed
      assign out_present[p] = 1'b0;
      assign out_shift[p]   = 4'd0;
    end else if (p < 8) begin : g_shift4
      logic held_present;
      logic held_shift4;

      always_ff @(posedge out_clk) begin
        held_present <= step1_present[p];
        held_shift4  <= step1_shift[p][2];
      end

      assign out_present[p] = held_present;
      assign out_shift[p]   = {1'b0, held_shift4, 2'b00};
    end else begin : g_shift8
      logic       held_present;
      logic [1:0] held_shift;

      always_ff @(posedge out_clk) begin
        held_present <= step1_present[p];
        held_shift   <= step1_shift[p][3:2];
      end

      assign out_present[p] = held_present;
      assign out_shift[p]   = {held_shift, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

endmodule
