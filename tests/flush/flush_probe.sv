// Probe of a channel partition's ports through a frame FIFO flush, bound into
// every instance of the partition for the bench's own runs.
//
// The rule (Interface, partition ports; Specification, resets): sts_backlog is
// the frame FIFO at or over the mark as seen from the core side, and a flush
// holds the core side with its read pointer cleared, so a partition reports no
// backlog while its FIFO is flushed. A flush by a link reset is judged from the
// 12th clk_lnk edge of the reset, by which the request has crossed and been
// answered (the bench holds each link reset for at least 16), until the
// partition reports sts_locked again.
//
// A second rule (Specification, resets): sts_locked stays low until the flush
// has ended, and the flush that a core reset starts cannot end before the
// release has crossed to the link side and the link side's answer has crossed
// back, each through a two-flop synchronizer, after the partition's own
// retiming of the reset. So sts_locked must be low in the first 6 clk_core
// cycles after the partition's rst_core_n rises.
//
// The probe reads only the partition's ports, so it stands for the hardened
// block's interface.
`timescale 1ns/1ps

module flush_probe #(
  parameter int ARMED_AFTER = 12,
  parameter int NO_LOCK_FOR = 6
) (
  input logic clk_lnk,
  input logic rst_lnk_n,
  input logic clk_core,
  input logic rst_core_n,
  input logic sts_backlog,
  input logic sts_locked
);

  int  reset_age = 0;
  bit  flushing = 0;
  bit  reported = 0;
  int  flushes = 0;
  int  flush_cycles = 0;
  int  misses = 0;

  always @(posedge clk_lnk) begin
    reset_age <= rst_lnk_n ? 0 : reset_age + 1;
  end

  always @(posedge clk_core) begin
    if (reset_age >= ARMED_AFTER) begin
      if (!flushing)
        flushes <= flushes + 1;
      flushing <= 1;
    end else if (sts_locked === 1'b1) begin
      flushing <= 0;
      reported <= 0;
    end
    if (flushing) begin
      flush_cycles <= flush_cycles + 1;
      if (sts_backlog !== 1'b0) begin
        misses <= misses + 1;
        // One error line a flush
        if (!reported)
          $display("ERROR %0.1f ns: %m: sts_backlog %b while the frame FIFO is flushed by a link reset",
                   $realtime, sts_backlog);
        reported <= 1;
      end
    end
  end

  // Cycles since the partition's core reset was last seen low, from 1
  int  since_core_reset = 0;
  bit  core_reset_seen = 0;
  int  core_releases = 0;
  int  lock_misses = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_reset_seen <= 1;
      since_core_reset <= 0;
    end else if (core_reset_seen) begin
      since_core_reset <= since_core_reset + 1;
      if (since_core_reset == 0)
        core_releases <= core_releases + 1;
      if (since_core_reset < NO_LOCK_FOR && sts_locked !== 1'b0) begin
        lock_misses <= lock_misses + 1;
        $display("ERROR %0.1f ns: %m: sts_locked %b in cycle %0d after rst_core_n rose, before the flush can end",
                 $realtime, sts_locked, since_core_reset + 1);
      end
    end
  end

  final begin
    $display("FLUSH %m flushes %0d cycles %0d misses %0d core_releases %0d lock_misses %0d",
             flushes, flush_cycles, misses, core_releases, lock_misses);
  end

endmodule

bind mogote_chan flush_probe u_flush_probe (
  .clk_lnk     (clk_lnk),
  .rst_lnk_n   (rst_lnk_n),
  .clk_core    (clk_core),
  .rst_core_n  (rst_core_n),
  .sts_backlog (sts_backlog),
  .sts_locked  (sts_locked)
);
