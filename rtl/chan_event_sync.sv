// Link event carried to the core clock as a toggle, output as a one-cycle pulse
module chan_event_sync (
  input  logic lnk_clk,
  input  logic lnk_clear,
  input  logic lnk_event,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_run,
  output logic core_pulse
);

  logic lnk_toggle;
  logic core_toggle;
  logic core_seen;

  // The toggle is cleared only inside the FIFO reset handshake, while the core
  // side ignores it, so the clear never shows as an event.
  always_ff @(posedge lnk_clk) begin
    if (lnk_clear) begin
      lnk_toggle <= 1'b0;
    end else if (lnk_event) begin
      lnk_toggle <= !lnk_toggle;
    end
  end

  sync_2ff u_toggle_sync (
    .clk (core_clk),
    .d   (lnk_toggle),
    .q   (core_toggle)
  );

  always_ff @(posedge core_clk) begin
    core_seen <= core_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_run) begin
      core_pulse <= 1'b0;
    end else begin
      core_pulse <= core_toggle != core_seen;
    end
  end

endmodule
