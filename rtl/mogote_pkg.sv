// Mogote-TAG shared sizes and formats
package mogote_pkg;

  // Frame format
  localparam int WORD_BITS       = 128;
  localparam int FRAME_WORDS     = 4;
  localparam int FRAME_BITS      = 512;
  localparam int TAG_BITS        = 48;
  localparam int SAMPLE_WORDS    = 14;
  localparam logic [15:0] SYNC_WORD = 16'hA55A;

  // Record format
  localparam int REC_BITS        = 512;
  localparam int REC_LEN_BITS    = 5;
  localparam int MASK_LSB        = 48;
  localparam int CHAN_LSB        = 62;

  // Frame FIFO, in whole frames
  localparam int FIFO_DEPTH      = 12;
  localparam int XOFF_HEADROOM   = 4;

  // Ring
  localparam int RING_ROWS       = 512;
  localparam int ROW_BITS        = 512;
  localparam int ROW_WORDS       = 16;
  localparam int CHECKPOINT_ROWS = 16;

  // Merge pick compares this many low tag bits as a signed difference
  localparam int PICK_BITS       = 13;

endpackage
