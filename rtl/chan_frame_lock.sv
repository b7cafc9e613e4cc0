// Frame lock on the link words.
// In hunt, a valid word that carries the sync word starts a candidate frame of
// four valid words, and two good frames in a row lock the channel. While locked,
// every fourth valid word is word 0, and four bad frames in a row return to hunt.
// The CRC verdict comes a cycle after word 3, so the state that it gives is used
// at once for the next word and is registered with it.
module chan_frame_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_sync_field,
  input  logic        crc_match,
  output logic [1:0]  word_pos,
  output logic        frame_last,
  output logic        frame_deliver,
  output logic        frame_bad,
  output logic        lock_loss,
  output logic        locked
);

  logic       checking;
  logic       sync_ok;
  logic       verdict;
  logic [1:0] bad_run;
  logic       sync_hit;
  logic       good;
  logic       next_locked;
  logic       next_checking;
  logic [1:0] next_bad_run;
  logic       hunting;
  logic       take;
  logic       last;

  assign sync_hit = in_sync_field == mogote_pkg::SYNC_WORD;
  assign good     = sync_ok && crc_match;

  // Verdict on the frame whose word 3 was taken in the cycle before
  assign frame_deliver = verdict && locked && good;
  assign frame_bad     = verdict && locked && !good;
  assign lock_loss     = frame_bad && bad_run == 2'd3;

  always_comb begin
    next_locked   = locked;
    next_checking = checking;
    next_bad_run  = bad_run;
    if (verdict) begin
      if (locked) begin
        next_bad_run = good ? 2'd0 : bad_run + 2'd1;
        if (lock_loss) begin
          next_locked = 1'b0;
        end
      end else if (checking) begin
        next_locked   = good;
        next_checking = 1'b0;
        next_bad_run  = 2'd0;
      end else begin
        next_checking = good;
      end
    end
  end

  // Word position
  assign hunting    = !next_locked && !next_checking && word_pos == 2'd0;
  assign take       = in_valid && (!hunting || sync_hit);
  assign last       = take && word_pos == 2'd3;
  assign frame_last = last && locked;

  // Sync flag of word 0, read with the verdict
  always_ff @(posedge clk) begin
    if (take && word_pos == 2'd0) begin
      sync_ok <= sync_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pos <= 2'd0;
      verdict  <= 1'b0;
      locked   <= 1'b0;
      checking <= 1'b0;
      bad_run  <= 2'd0;
    end else begin
      verdict  <= last;
      locked   <= next_locked;
      checking <= next_checking;
      bad_run  <= next_bad_run;
      if (take) begin
        word_pos <= word_pos + 2'd1;
      end
    end
  end

endmodule
