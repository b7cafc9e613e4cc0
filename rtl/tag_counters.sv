// Event counters of the register map, counted in clk_core
module tag_counters (
  input  logic             clk,
  input  logic             rst_n,

  // Partition events
  input  logic [3:0]       ev_bad_frame,
  input  logic [3:0]       ev_lock_loss,
  input  logic [3:0]       ev_overflow,

  // Datapath, ring, trigger and drain events
  input  logic [3:0]       ev_discard,
  input  logic [3:0]       ev_stall,
  input  logic             ev_merged,
  input  logic             ev_row_written,
  input  logic             ev_trigger,
  input  logic             ev_axi_error,

  // Counter order: per channel N at 4N + {bad frames, lock losses, overflows,
  // discards}, then stalls 0 to 3 at 16 to 19, then merged, rows written,
  // triggers and AXI errors at 20 to 23
  output logic [23:0][31:0] count
);

  logic [23:0] event_in;
  logic [23:0] event_q;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      event_in[4*channel]     = ev_bad_frame[channel];
      event_in[4*channel + 1] = ev_lock_loss[channel];
      event_in[4*channel + 2] = ev_overflow[channel];
      event_in[4*channel + 3] = ev_discard[channel];
      event_in[16 + channel]  = ev_stall[channel];
    end
    event_in[20] = ev_merged;
    event_in[21] = ev_row_written;
    event_in[22] = ev_trigger;
    event_in[23] = ev_axi_error;
  end

  // Partition pins get a register of their own before the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 24; index++) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (event_q[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

endmodule
