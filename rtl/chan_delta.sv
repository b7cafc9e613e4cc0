// Delta stage of the compressor.
// The fetch register already holds each frame's XOR with the frame before, and
// every nonzero XOR word sets its bit in the presence mask. A key record keeps
// the raw samples with a full mask. It is sent for the first-frame flag, while
// rekey is high, at the key interval, for the first frame after enable and for
// an XOR without a zero word, and frames read while disabled are dropped here.
module chan_delta (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  // Frame from the fetch register
  input  logic              in_valid,
  input  logic              in_first,
  input  logic [47:0]       in_tag,
  input  logic [13:0][31:0] in_samples,
  input  logic [13:0][31:0] in_difference,
  input  logic [13:0]       in_nonzero,

  // Settings, registered at the pins
  input  logic              cfg_enable,
  input  logic              cfg_rekey,
  input  logic [7:0]        cfg_key_interval,

  // Record before packing
  output logic              out_valid,
  output logic [47:0]       out_tag,
  output logic [13:0]       out_mask,
  output logic [13:0][3:0]  out_shift,
  output logic [4:0]        out_len,
  output logic [13:0][31:0] out_words
);

  logic [13:0][3:0]  absent;
  logic [13:0][3:0]  span2;
  logic [13:0][3:0]  span4;
  logic [13:0][3:0]  span8;
  logic [13:0][3:0]  span16;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0][3:0]  zeros_below;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]        since_key;
  logic [7:0]        interval;
  logic              key_pending;
  logic              key_forced;
  logic              key;
  logic              take;
  logic              produce;
  logic              out_clk;

  // Zero words below each word, the packer's shift, as a log-depth prefix sum
  always_comb begin
    for (int k = 0; k < 14; k++) begin
      absent[k] = {3'd0, !in_nonzero[k]};
    end
  end

  chan_prefix_level #(.DISTANCE(1)) u_level1 (.in_count(absent), .out_count(span2));
  chan_prefix_level #(.DISTANCE(2)) u_level2 (.in_count(span2),  .out_count(span4));
  chan_prefix_level #(.DISTANCE(4)) u_level4 (.in_count(span4),  .out_count(span8));
  chan_prefix_level #(.DISTANCE(8)) u_level8 (.in_count(span8),  .out_count(span16));

  assign zeros_below = span16 << 4;

  // Key record choice. An interval of 0 acts as 1.
  assign interval   = (cfg_key_interval == 8'd0) ? 8'd1 : cfg_key_interval;
  assign key_forced = in_first || cfg_rekey || key_pending || since_key >= interval;
  assign key        = key_forced || &in_nonzero;

  assign take    = advance && in_valid;
  assign produce = take && cfg_enable;

  // The key interval count saturates, since the longest interval is 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_key <= 8'd0;
    end else if (produce) begin
      if (key) begin
        since_key <= 8'd1;
      end else if (since_key != 8'hFF) begin
        since_key <= since_key + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_enable) begin
      key_pending <= 1'b1;
    end else if (produce) begin
      key_pending <= 1'b0;
    end
  end

  // Output register
  clk_gate u_out_gate (
    .clk     (clk),
    .en      (produce),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag <= in_tag;
    for (int k = 0; k < 14; k++) begin
      out_words[k] <= key ? in_samples[k] : in_difference[k];
    end
    out_mask <= key ? 14'h3FFF : in_nonzero;
    out_len  <= key ? 5'd16 : 5'd16 - 5'(span16[13]);
  end

  // Word k moves down by k places at most, so its shift register is just wide
  // enough for k. Word 0 never moves, and word 1 moves exactly when word 0 is
  // absent, which the mask already holds.
  for (genvar k = 0; k < 14; k++) begin : g_shift
    if (k == 0) begin : g_fixed
      assign out_shift[k] = 4'd0;
    end else if (k == 1) begin : g_from_mask
      assign out_shift[k] = {3'd0, !out_mask[0]};
    end else begin : g_held
      localparam int BITS = $clog2(k + 1);

      logic [BITS-1:0] held;

      always_ff @(posedge out_clk) begin
        held <= key ? '0 : zeros_below[k][BITS-1:0];
      end

      assign out_shift[k] = 4'(held);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid && cfg_enable;
    end
  end

endmodule
