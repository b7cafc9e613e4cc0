// Reset handshake between the two sides of the frame FIFO.
// A link reset, or a core reset seen in the link clock, raises a request to the
// core side, which stops reading, clears its read pointer and acknowledges. The
// link side then clears its write pointer, waits for it to cross and drops the
// request, and each side runs again once the request and acknowledge are low.
module chan_fifo_reset (
  // Link side
  input  logic lnk_clk,
  input  logic lnk_rst_n,
  output logic lnk_clear,
  output logic lnk_run,

  // Core side
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_clear,
  output logic core_run
);

  // Link cycles from the write pointer clear to the request drop
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  logic       lnk_req;
  logic       lnk_ack;
  logic       lnk_core_reset;
  logic [1:0] settle;
  logic       core_req;
  logic       core_ack;
  logic       core_reset_req;

  // Crossings
  sync_2ff u_req_sync (
    .clk (core_clk),
    .d   (lnk_req),
    .q   (core_req)
  );

  sync_2ff u_ack_sync (
    .clk (lnk_clk),
    .d   (core_ack),
    .q   (lnk_ack)
  );

  sync_2ff u_core_reset_sync (
    .clk (lnk_clk),
    .d   (core_reset_req),
    .q   (lnk_core_reset)
  );

  // Link side sequence
  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      lnk_req   <= 1'b1;
      lnk_clear <= 1'b0;
      lnk_run   <= 1'b0;
    end else if (lnk_run) begin
      if (lnk_core_reset) begin
        lnk_run <= 1'b0;
        lnk_req <= 1'b1;
      end
    end else if (lnk_clear) begin
      if (settle == SETTLE_LAST) begin
        lnk_clear <= 1'b0;
        lnk_req   <= 1'b0;
      end
    end else if (lnk_req) begin
      if (lnk_ack) begin
        lnk_clear <= 1'b1;
      end
    end else if (!lnk_ack) begin
      lnk_run <= !lnk_core_reset;
      lnk_req <= lnk_core_reset;
    end
  end

  // The settle count restarts while the core side is still in reset
  always_ff @(posedge lnk_clk) begin
    if (!lnk_clear || lnk_core_reset) begin
      settle <= 2'd0;
    end else if (settle != SETTLE_LAST) begin
      settle <= settle + 2'd1;
    end
  end

  // Core side. The acknowledge follows the request even in reset, so that a
  // flush started by the core reset can complete soon after the reset ends.
  always_ff @(posedge core_clk) begin
    core_reset_req <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_run <= 1'b0;
      core_ack <= core_req;
    end else if (core_req) begin
      core_run <= 1'b0;
      core_ack <= 1'b1;
    end else begin
      core_run <= core_run || core_ack;
      core_ack <= 1'b0;
    end
  end

  assign core_clear = core_req;

endmodule
