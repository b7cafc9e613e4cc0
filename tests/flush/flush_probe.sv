// Probe of a channel partition's ports through a frame FIFO flush, bound into
// every instance of the partition for the bench's own runs.
//
// The rule (Interface, partition ports; Specification, resets): sts_backlog is
// the frame FIFO at or over the mark as seen from the core side, and a flush
// holds the core side with its read pointer cleared, so a partition reports no
// backlog while its FIFO is flushed. A flush by a link reset is judged from the
// 12th clk_lnk edge of the reset, by which the request has crossed and been
// answered (the bench holds each link reset for at least 16), until the
// partition reports sts_locked again. The probe reads only the partition's
// ports, so it stands for the hardened block's interface.
`timescale 1ns/1ps

module flush_probe #(
  parameter int ARMED_AFTER = 12
) (
  input logic clk_lnk,
  input logic rst_lnk_n,
  input logic clk_core,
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

  final begin
    $display("FLUSH %m flushes %0d cycles %0d misses %0d", flushes, flush_cycles, misses);
  end

endmodule

bind mogote_chan flush_probe u_flush_probe (
  .clk_lnk     (clk_lnk),
  .rst_lnk_n   (rst_lnk_n),
  .clk_core    (clk_core),
  .sts_backlog (sts_backlog),
  .sts_locked  (sts_locked)
);
