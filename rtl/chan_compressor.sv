// Delta compressor, from the FIFO entry to the packed record
module chan_compressor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  // Entry from the FIFO
  input  logic              in_read,
  input  logic              in_first,
  input  logic [47:0]       in_tag,
  input  logic [13:0][31:0] in_samples,

  // Settings
  input  logic              cfg_enable,
  input  logic              cfg_rekey,
  input  logic [7:0]        cfg_key_interval,

  // Record to the output register
  output logic              out_valid,
  output logic [47:0]       out_tag,
  output logic [13:0]       out_mask,
  output logic [4:0]        out_len,
  output logic [13:0][31:0] out_words
);

  logic              fetch_valid;
  logic              fetch_first;
  logic [47:0]       fetch_tag;
  logic [13:0][31:0] fetch_samples;
  logic [13:0][31:0] fetch_difference;
  logic [13:0]       fetch_nonzero;
  logic              delta_valid;
  logic [47:0]       delta_tag;
  logic [13:0]       delta_mask;
  logic [13:0][3:0]  delta_shift;
  logic [4:0]        delta_len;
  logic [13:0][31:0] delta_words;
  logic [13:0][31:0] pack_words;
  logic [13:0]       pack_present;
  logic [13:0][3:0]  pack_shift;
  logic [13:0][31:0] step2_words;
  logic [13:0]       step2_present;
  logic [13:0][3:0]  step2_shift;

  chan_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_read        (in_read),
    .in_first       (in_first),
    .in_tag         (in_tag),
    .in_samples     (in_samples),
    .out_valid      (fetch_valid),
    .out_first      (fetch_first),
    .out_tag        (fetch_tag),
    .out_samples    (fetch_samples),
    .out_difference (fetch_difference),
    .out_nonzero    (fetch_nonzero)
  );

  chan_delta u_delta (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .in_valid         (fetch_valid),
    .in_first         (fetch_first),
    .in_tag           (fetch_tag),
    .in_samples       (fetch_samples),
    .in_difference    (fetch_difference),
    .in_nonzero       (fetch_nonzero),
    .cfg_enable       (cfg_enable),
    .cfg_rekey        (cfg_rekey),
    .cfg_key_interval (cfg_key_interval),
    .out_valid        (delta_valid),
    .out_tag          (delta_tag),
    .out_mask         (delta_mask),
    .out_shift        (delta_shift),
    .out_len          (delta_len),
    .out_words        (delta_words)
  );

  chan_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (delta_valid),
    .in_tag      (delta_tag),
    .in_mask     (delta_mask),
    .in_shift    (delta_shift),
    .in_len      (delta_len),
    .in_words    (delta_words),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .out_mask    (out_mask),
    .out_len     (out_len),
    .out_words   (pack_words),
    .out_present (pack_present),
    .out_shift   (pack_shift)
  );

  // Shifts by 4 and 8
  chan_compact_step #(.STEP(2)) u_step2 (
    .in_words    (pack_words),
    .in_present  (pack_present),
    .in_shift    (pack_shift),
    .out_words   (step2_words),
    .out_present (step2_present),
    .out_shift   (step2_shift)
  );

  chan_compact_step #(.STEP(3)) u_step3 (
    .in_words    (step2_words),
    .in_present  (step2_present),
    .in_shift    (step2_shift),
    .out_words   (out_words),
    .out_present (),
    .out_shift   ()
  );

endmodule
