// Channel partition of Mogote-TAG.
// Link words are locked into frames and checked against their CRC in clk_lnk,
// and good frames cross to clk_core through the frame FIFO. The compressor turns
// each frame into a key or delta record for the top, and link events reach the
// core clock as pulses.
module mogote_chan (
  // Clocks and resets
  input  logic         clk_lnk,
  input  logic         clk_core,
  input  logic         rst_lnk_n,
  input  logic         rst_core_n,

  // PCS, clk_lnk
  input  logic [127:0] pcs_rx_data,
  input  logic [31:0]  pcs_rx_check,
  input  logic         pcs_rx_valid,
  output logic         pcs_xoff,

  // Records to the top, clk_core
  output logic         rec_valid,
  output logic [511:0] rec_data,
  output logic [4:0]   rec_len,
  input  logic         rec_ready,

  // Configuration from the top, clk_core
  input  logic         cfg_enable,
  input  logic         cfg_rekey,
  input  logic [7:0]   cfg_key_interval,

  // Event pulses and status to the top, clk_core
  output logic         ev_bad_frame,
  output logic         ev_lock_loss,
  output logic         ev_overflow,
  output logic         sts_locked,
  output logic         sts_backlog,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int FRAME_DATA_BITS = mogote_pkg::TAG_BITS + 32 * mogote_pkg::SAMPLE_WORDS;

  // Link reset synchronizer
  logic lnk_rst_n;

  sync_2ff u_lnk_reset_sync (
    .clk (clk_lnk),
    .d   (rst_lnk_n),
    .q   (lnk_rst_n)
  );

  // Core reset, retimed once more for fanout
  logic core_rst_n;

  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  // Link input
  logic [127:0] in_data;
  logic [31:0]  in_check;
  logic         in_valid;

  chan_link_input u_link_input (
    .clk          (clk_lnk),
    .rst_n        (lnk_rst_n),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_check (pcs_rx_check),
    .pcs_rx_valid (pcs_rx_valid),
    .in_data      (in_data),
    .in_check     (in_check),
    .in_valid     (in_valid)
  );

  // Frame lock and CRC
  logic       crc_match;
  logic [1:0] word_pos;
  logic       frame_last;
  logic       frame_deliver;
  logic       frame_bad;
  logic       lock_loss;
  logic       locked;

  chan_crc u_crc (
    .clk      (clk_lnk),
    .in_valid (in_valid),
    .in_start (word_pos == 2'd0),
    .in_last  (word_pos == 2'd3),
    .in_data  (in_data),
    .in_check (in_check),
    .match    (crc_match)
  );

  chan_frame_lock u_frame_lock (
    .clk           (clk_lnk),
    .rst_n         (lnk_rst_n),
    .in_valid      (in_valid),
    .in_sync_field (in_data[63:48]),
    .crc_match     (crc_match),
    .word_pos      (word_pos),
    .frame_last    (frame_last),
    .frame_deliver (frame_deliver),
    .frame_bad     (frame_bad),
    .lock_loss     (lock_loss),
    .locked        (locked)
  );

  // Frame assembly
  logic [FRAME_DATA_BITS-1:0] frame;

  chan_frame_asm u_frame_asm (
    .clk      (clk_lnk),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .word_pos (word_pos),
    .in_data  (in_data),
    .frame    (frame)
  );

  // Frame FIFO
  logic                       overflow;
  logic                       lnk_clear;
  logic                       fifo_advance;
  logic                       fifo_read;
  logic                       fifo_first;
  logic [FRAME_DATA_BITS-1:0] fifo_frame;
  logic                       core_run;

  chan_frame_fifo #(.DATA_BITS(FRAME_DATA_BITS)) u_fifo (
    .scan_en     (scan_en),
    .lnk_clk     (clk_lnk),
    .lnk_rst_n   (lnk_rst_n),
    .wr_last     (frame_last),
    .wr_deliver  (frame_deliver),
    .wr_gap      (!locked || frame_bad),
    .wr_data     (frame),
    .wr_overflow (overflow),
    .lnk_clear   (lnk_clear),
    .pcs_xoff    (pcs_xoff),
    .core_clk    (clk_core),
    .core_rst_n  (core_rst_n),
    .rd_advance  (fifo_advance),
    .rd_read     (fifo_read),
    .rd_first    (fifo_first),
    .rd_data     (fifo_frame),
    .core_run    (core_run),
    .backlog     (sts_backlog)
  );

  // Events to the core clock
  chan_event_sync u_bad_frame_event (
    .lnk_clk    (clk_lnk),
    .lnk_clear  (lnk_clear),
    .lnk_event  (frame_bad),
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .core_run   (core_run),
    .core_pulse (ev_bad_frame)
  );

  chan_event_sync u_lock_loss_event (
    .lnk_clk    (clk_lnk),
    .lnk_clear  (lnk_clear),
    .lnk_event  (lock_loss),
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .core_run   (core_run),
    .core_pulse (ev_lock_loss)
  );

  chan_event_sync u_overflow_event (
    .lnk_clk    (clk_lnk),
    .lnk_clear  (lnk_clear),
    .lnk_event  (overflow),
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .core_run   (core_run),
    .core_pulse (ev_overflow)
  );

  // Lock status
  logic locked_core;

  sync_2ff u_locked_sync (
    .clk (clk_core),
    .d   (locked),
    .q   (locked_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sts_locked <= 1'b0;
    end else begin
      sts_locked <= locked_core && core_run;
    end
  end

  // Settings from the top
  logic       enable;
  logic       rekey;
  logic [7:0] key_interval;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      rekey  <= 1'b0;
    end else begin
      enable <= cfg_enable;
      rekey  <= cfg_rekey;
    end
  end

  always_ff @(posedge clk_core) begin
    key_interval <= cfg_key_interval;
  end

  // Compressor
  logic              packed_valid;
  logic [47:0]       packed_tag;
  logic [13:0]       packed_mask;
  logic [4:0]        packed_len;
  logic [13:0][31:0] packed_words;

  chan_compressor u_compressor (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance          (fifo_advance),
    .in_read          (fifo_read),
    .in_first         (fifo_first),
    .in_tag           (fifo_frame[47:0]),
    .in_samples       (fifo_frame[FRAME_DATA_BITS-1:48]),
    .cfg_enable       (enable),
    .cfg_rekey        (rekey),
    .cfg_key_interval (key_interval),
    .out_valid        (packed_valid),
    .out_tag          (packed_tag),
    .out_mask         (packed_mask),
    .out_len          (packed_len),
    .out_words        (packed_words)
  );

  // Record output
  logic [47:0]       rec_tag;
  logic [13:0]       rec_mask;
  logic [13:0][31:0] rec_words;

  chan_rec_out u_rec_out (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (packed_valid),
    .in_tag    (packed_tag),
    .in_mask   (packed_mask),
    .in_len    (packed_len),
    .in_words  (packed_words),
    .advance   (fifo_advance),
    .rec_valid (rec_valid),
    .rec_tag   (rec_tag),
    .rec_mask  (rec_mask),
    .rec_len   (rec_len),
    .rec_words (rec_words),
    .rec_ready (rec_ready)
  );

  // The top writes the channel field
  assign rec_data = {rec_words, 2'b00, rec_mask, rec_tag};

  // Scan chains are stitched after placement
  assign scan_out = 4'b0;

endmodule
