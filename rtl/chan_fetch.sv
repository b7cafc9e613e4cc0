// First compressor registers: the FIFO entry as read, then its XOR with the frame before
module chan_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  // Entry from the FIFO
  input  logic              in_read,
  input  logic              in_first,
  input  logic [47:0]       in_tag,
  input  logic [13:0][31:0] in_samples,

  output logic              out_valid,
  output logic              out_first,
  output logic [47:0]       out_tag,
  output logic [13:0][31:0] out_samples,
  output logic [13:0][31:0] out_difference,
  output logic [13:0]       out_nonzero
);

  logic              entry_valid;
  logic              entry_first;
  logic [47:0]       entry_tag;
  logic [13:0][31:0] entry_samples;
  logic [13:0][31:0] difference;
  logic              entry_clk;
  logic              out_clk;

  // Entry register. The FIFO storage reaches it through the read select alone.
  clk_gate u_entry_gate (
    .clk     (clk),
    .en      (in_read),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_first   <= in_first;
    entry_tag     <= in_tag;
    entry_samples <= in_samples;
  end

  // The output register still holds the frame before, which is the previous frame
  always_comb begin
    for (int k = 0; k < 14; k++) begin
      difference[k] = entry_samples[k] ^ out_samples[k];
    end
  end

  clk_gate u_out_gate (
    .clk     (clk),
    .en      (advance && entry_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_first      <= entry_first;
    out_tag        <= entry_tag;
    out_samples    <= entry_samples;
    out_difference <= difference;
    for (int k = 0; k < 14; k++) begin
      out_nonzero[k] <= |difference[k];
    end
  end

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else if (advance) begin
      entry_valid <= in_read;
      out_valid   <= entry_valid;
    end
  end

endmodule
