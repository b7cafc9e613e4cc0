// Row packer for merged records.
// Each record is rotated by whole words to the current word offset. The words that
// fall in the current row complete it or wait in the accumulator, and the words past
// its end start the next row in the accumulator, so a row register is loaded at most
// once a cycle. The ring holds flush_req high while the window's last row is filled:
// when that row completes, the merge is held for a cycle and the partial row follows
// it. When flush_req falls without a completed row, as after a close command, the
// partial row is emitted then. The row is kept after a flush and filled on, so it is
// written again in full and no padding stays between records.
module tag_packer
  import mogote_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sel_valid,
  input  logic [511:0]         sel_record,
  input  logic [4:0]           sel_len,
  input  logic                 sel_key,
  input  logic [1:0]           sel_chan,

  input  logic                 flush_req,
  output logic                 flush_busy,

  output logic                 row_valid,
  output logic [511:0]         row_data,
  output logic [4:0]           row_words,
  output logic [4:0]           row_hdr_offset,
  output logic [3:0]           row_keys,
  output logic                 row_flush
);

  typedef logic [ROW_WORDS-1:0][31:0] row_t;

  logic [3:0]           offset;
  logic [ROW_WORDS-1:0] before_offset;
  logic                 hdr_seen;
  logic [3:0]           first_hdr;
  logic [3:0]           keys;
  logic                 flush_pending;
  logic                 flush_held;

  // Rotate to the word offset
  row_t [4:0] stage;
  row_t       rotated;

  assign stage[0] = sel_record;

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    for (genvar w = 0; w < ROW_WORDS; w++) begin : g_word
      assign stage[k+1][w] = offset[k] ? stage[k][(w + ROW_WORDS - (1 << k)) % ROW_WORDS] : stage[k][w];
    end
  end

  assign rotated = stage[4];

  // Word masks
  logic [4:0]           end_word;
  logic [ROW_WORDS-1:0] before_end;
  logic [ROW_WORDS-1:0] in_row;
  logic [ROW_WORDS-1:0] word_load;
  logic                 complete;
  logic                 flush;
  logic                 flush_now;
  logic                 emit;
  logic [3:0]           key_bit;

  assign end_word = {1'b0, offset} + sel_len;

  always_comb begin
    for (int w = 0; w < ROW_WORDS; w++) begin
      before_end[w] = 4'(w) < end_word[3:0];
      in_row[w]     = end_word[4] | before_end[w];
      word_load[w]      = sel_valid & ((~before_offset[w] & in_row[w]) | (end_word[4] & before_end[w]));
    end
  end

  assign complete   = sel_valid & end_word[4];
  assign flush      = flush_pending | (flush_held & ~flush_req);
  assign flush_now  = flush & ~complete;
  assign emit       = complete | flush;
  assign flush_busy = flush | (flush_req & sel_valid);
  assign key_bit    = (sel_valid & sel_key) ? (4'b0001 << sel_chan) : 4'b0000;

  // Accumulator, one clock gate a word
  row_t acc;

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clk_gate u_gate (
      .clk     (clk),
      .en      (word_load[w]),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= rotated[w];
    end

    assign acc[w] = word;
  end

  // Row register
  row_t row_next;
  logic row_clk;

  always_comb begin
    for (int w = 0; w < ROW_WORDS; w++) begin
      if (before_offset[w]) begin
        row_next[w] = acc[w];
      end else if (sel_valid && in_row[w]) begin
        row_next[w] = rotated[w];
      end else begin
        row_next[w] = '0;
      end
    end
  end

  clk_gate u_row_gate (
    .clk     (clk),
    .en      (emit),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data       <= row_next;
    row_words      <= complete ? 5'(ROW_WORDS) : (sel_valid ? end_word : {1'b0, offset});
    row_hdr_offset <= {1'b0, hdr_seen ? first_hdr : offset};
    row_keys       <= keys | key_bit;
    row_flush      <= flush_now;
  end

  // Offset and row state
  always_ff @(posedge clk) begin
    if (sel_valid && !hdr_seen && !complete) begin
      first_hdr <= offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid     <= 1'b0;
      flush_held    <= 1'b0;
      offset        <= '0;
      before_offset <= '0;
      hdr_seen      <= 1'b0;
      keys          <= '0;
      flush_pending <= 1'b0;
    end else begin
      row_valid     <= emit;
      flush_held    <= flush_req;
      flush_pending <= (flush | flush_req) & complete;
      if (sel_valid) begin
        offset        <= end_word[3:0];
        before_offset <= before_end;
      end
      if (complete) begin
        hdr_seen <= 1'b0;
        keys     <= '0;
      end else begin
        hdr_seen <= hdr_seen | sel_valid;
        keys     <= keys | key_bit;
      end
    end
  end

endmodule
