// XOFF and trigger latency probe, bound into the top for the bench's own runs
`timescale 1ns/1ps

module latency_probe #(
  parameter int MARK      = mogote_pkg::FIFO_DEPTH - mogote_pkg::XOFF_HEADROOM,
  parameter int USED_BITS = $clog2(2 * mogote_pkg::FIFO_DEPTH),
  parameter int LIMIT     = 4,
  parameter int GIVE_UP   = 64
) (
  input logic                      scan_en,

  // Link side of each partition's frame FIFO, and the top's XOFF ports
  input logic [3:0]                clk_lnk,
  input logic [3:0]                rst_lnk_n,
  input logic [3:0]                fifo_rst_n,
  input logic [3:0]                lnk_run,
  input logic [3:0]                store,
  input logic [3:0]                write,
  input logic [3:0][USED_BITS-1:0] wr_used,
  input logic [3:0]                pcs_xoff,

  // Trigger and ring, clk_core
  input logic                      clk_core,
  input logic                      core_rst_n,
  input logic                      cfg_reset,
  input logic [7:0]                trig_in,
  input logic [7:0]                trig_mask,
  input logic [7:0]                trig_match,
  input logic                      armed,
  input logic                      cmd_arm,
  input logic                      cmd_disarm,
  input logic                      cmd_sw_trig,
  input logic                      window_busy,
  input logic                      fire,
  input logic                      ring_protecting
);

  // Results, and each measurement printed with +show_latency
  bit show = $test$plusargs("show_latency");
  int xoff_measured [4] = '{0, 0, 0, 0};
  int xoff_excluded [4] = '{0, 0, 0, 0};
  int xoff_worst    [4] = '{-1, -1, -1, -1};
  int xoff_over     [4] = '{0, 0, 0, 0};

  localparam int TRIG_IN = 0;
  localparam int SW_TRIG = 1;
  string trigger_name [2] = '{"trig_in", "sw_trig"};
  int trigger_measured [2] = '{0, 0};
  int trigger_excluded [2] = '{0, 0};
  int trigger_worst    [2] = '{-1, -1};
  int trigger_over     [2] = '{0, 0};

  // Measurements under way
  bit          xoff_pending [4] = '{0, 0, 0, 0};
  longint      xoff_age     [4] = '{0, 0, 0, 0};
  bit          trigger_pending [2] = '{0, 0};
  longint      trigger_age     [2] = '{0, 0};

  // XOFF, in the link clock of each partition. A count runs from the edge that
  // stores the entry reaching the mark to the PCS's first edge with xoff high.
  for (genvar n = 0; n < 4; n++) begin : g_xoff
    longint                edges = 0;
    longint                store_edge = -1;
    longint                start_edge;
    longint                unquiet_edge = -1;
    logic                  write_before = 1'b0;
    logic [USED_BITS-1:0]  used_before = '0;

    always @(posedge clk_lnk[n]) begin
      bit quiet;
      edges++;
      quiet = rst_lnk_n[n] === 1'b1 && fifo_rst_n[n] === 1'b1 && lnk_run[n] === 1'b1 && scan_en === 1'b0;
      if (!quiet)
        unquiet_edge = edges;

      // Mark reached by the pointer step of the edge before
      if (!xoff_pending[n] && write_before === 1'b1 && used_before < USED_BITS'(MARK) && wr_used[n] >= USED_BITS'(MARK)) begin
        xoff_pending[n] = 1;
        start_edge = store_edge >= 0 ? store_edge : edges - 1;
      end

      if (xoff_pending[n]) begin
        xoff_age[n] = edges - start_edge;
        if (unquiet_edge >= start_edge) begin
          xoff_pending[n] = 0;
          xoff_excluded[n]++;
        end else if (pcs_xoff[n] === 1'b1) begin
          xoff_pending[n] = 0;
          record_xoff(n, int'(xoff_age[n]), "");
        end else if (xoff_age[n] >= GIVE_UP) begin
          xoff_pending[n] = 0;
          record_xoff(n, int'(xoff_age[n]), " without a rise");
        end
      end

      if (store[n] === 1'b1)
        store_edge = edges;
      write_before = write[n];
      used_before = wr_used[n];
    end
  end

  function automatic void record_xoff(int n, int latency, string how);
    if (show)
      $display("%0.3f ns: latency pcs%0d_xoff %0d link clocks%s", $realtime, n, latency, how);
    xoff_measured[n]++;
    if (latency > xoff_worst[n])
      xoff_worst[n] = latency;
    if (latency > LIMIT) begin
      xoff_over[n]++;
      if (xoff_over[n] == 1)
        $error("pcs%0d_xoff high %0d link clocks after the write that reached the mark%s, over the limit of %0d",
               n, latency, how, LIMIT);
    end
  endfunction

  // Trigger to freeze, in core cycles. Only an input that fires counts, so the
  // trigger's own arm and busy terms are mirrored here; the count ends once the
  // ring's window state has left the lookup with the first row loaded.
  longint     core_edges = 0;
  longint     core_unquiet_edge = -1;
  longint     trigger_start [2];
  logic [7:0] trig_sampled = '0;

  always @(posedge clk_core) begin
    bit quiet;
    bit can_fire;
    bit cause [2];
    core_edges++;
    quiet = core_rst_n === 1'b1 && cfg_reset === 1'b0 && scan_en === 1'b0;
    if (!quiet)
      core_unquiet_edge = core_edges;

    can_fire = quiet && (armed === 1'b1 || cmd_arm === 1'b1) && cmd_disarm !== 1'b1 && window_busy === 1'b0 && fire === 1'b0;
    cause[TRIG_IN] = trig_mask != 8'd0 && ((trig_sampled ^ trig_match) & trig_mask) === 8'd0;
    cause[SW_TRIG] = cmd_sw_trig === 1'b1;
    for (int kind = 0; kind < 2; kind++)
      if (can_fire && cause[kind] && !trigger_pending[kind]) begin
        trigger_pending[kind] = 1;
        trigger_start[kind] = core_edges - 1;
      end

    for (int kind = 0; kind < 2; kind++)
      if (trigger_pending[kind]) begin
        trigger_age[kind] = core_edges - trigger_start[kind];
        if (core_unquiet_edge >= trigger_start[kind]) begin
          trigger_pending[kind] = 0;
          trigger_excluded[kind]++;
        end else if (ring_protecting === 1'b1) begin
          trigger_pending[kind] = 0;
          record_trigger(kind, int'(trigger_age[kind]), "");
        end else if (trigger_age[kind] >= GIVE_UP) begin
          trigger_pending[kind] = 0;
          record_trigger(kind, int'(trigger_age[kind]), " without a freeze");
        end
      end

    trig_sampled = trig_in;
  end

  function automatic void record_trigger(int kind, int latency, string how);
    if (show)
      $display("%0.3f ns: latency %s %0d core cycles%s", $realtime, trigger_name[kind], latency, how);
    trigger_measured[kind]++;
    if (latency > trigger_worst[kind])
      trigger_worst[kind] = latency;
    if (latency > LIMIT) begin
      trigger_over[kind]++;
      if (trigger_over[kind] == 1)
        $error("ring protects the window's first row %0d core cycles after %s%s, over the limit of %0d",
               latency, trigger_name[kind], how, LIMIT);
    end
  endfunction

  // Summary. A pending measurement already past the limit counts at its age; a
  // younger one, cut off by the end of the run, is only noted.
  final begin
    automatic int xoff_total = 0;
    automatic int xoff_dropped = 0;
    automatic int xoff_late = -1;
    automatic int trigger_total = 0;
    automatic int trigger_dropped = 0;
    automatic int trigger_late = -1;

    for (int n = 0; n < 4; n++) begin
      if (xoff_pending[n] && xoff_age[n] > LIMIT)
        record_xoff(n, int'(xoff_age[n]), " at the end of the run");
      else if (xoff_pending[n])
        $display("latency pcs%0d_xoff measurement cut off by the end of the run", n);
      xoff_total += xoff_measured[n];
      xoff_dropped += xoff_excluded[n];
      if (xoff_worst[n] > xoff_late)
        xoff_late = xoff_worst[n];
      $display("latency pcs%0d_xoff measured %0d, worst %0d link clocks, excluded %0d",
               n, xoff_measured[n], xoff_worst[n], xoff_excluded[n]);
    end
    for (int kind = 0; kind < 2; kind++) begin
      if (trigger_pending[kind] && trigger_age[kind] > LIMIT)
        record_trigger(kind, int'(trigger_age[kind]), " at the end of the run");
      else if (trigger_pending[kind])
        $display("latency %s measurement cut off by the end of the run", trigger_name[kind]);
      trigger_total += trigger_measured[kind];
      trigger_dropped += trigger_excluded[kind];
      if (trigger_worst[kind] > trigger_late)
        trigger_late = trigger_worst[kind];
      $display("latency %s measured %0d, worst %0d core cycles, excluded %0d",
               trigger_name[kind], trigger_measured[kind], trigger_worst[kind], trigger_excluded[kind]);
    end

    $display("FIGURE xoff_measured %0d", xoff_total);
    $display("FIGURE xoff_excluded %0d", xoff_dropped);
    if (xoff_total != 0)
      $display("FIGURE xoff_latency_lnk %0d", xoff_late);
    $display("FIGURE trigger_measured_trig_in %0d", trigger_measured[TRIG_IN]);
    $display("FIGURE trigger_measured_sw_trig %0d", trigger_measured[SW_TRIG]);
    $display("FIGURE trigger_excluded %0d", trigger_dropped);
    if (trigger_total != 0)
      $display("FIGURE trigger_freeze_core %0d", trigger_late);

    // A run that is known to reach the mark or fire a trigger must have measured it
    if ($test$plusargs("expect_xoff") && xoff_total == 0)
      $error("no XOFF latency measured in a run that reaches the mark");
    if ($test$plusargs("expect_trigger") && trigger_total == 0)
      $error("no trigger latency measured in a run that fires a trigger");
    $display("latency probe done");
  end

endmodule

bind mogote_tag latency_probe u_latency_probe (
  .scan_en         (scan_en),
  .clk_lnk         ({clk_lnk3, clk_lnk2, clk_lnk1, clk_lnk0}),
  .rst_lnk_n       ({rst_lnk3_n, rst_lnk2_n, rst_lnk1_n, rst_lnk0_n}),
  .fifo_rst_n      ({u_chan3.u_fifo.lnk_rst_n, u_chan2.u_fifo.lnk_rst_n, u_chan1.u_fifo.lnk_rst_n, u_chan0.u_fifo.lnk_rst_n}),
  .lnk_run         ({u_chan3.u_fifo.lnk_run, u_chan2.u_fifo.lnk_run, u_chan1.u_fifo.lnk_run, u_chan0.u_fifo.lnk_run}),
  .store           ({u_chan3.u_fifo.store, u_chan2.u_fifo.store, u_chan1.u_fifo.store, u_chan0.u_fifo.store}),
  .write           ({u_chan3.u_fifo.write, u_chan2.u_fifo.write, u_chan1.u_fifo.write, u_chan0.u_fifo.write}),
  .wr_used         ({u_chan3.u_fifo.wr_used, u_chan2.u_fifo.wr_used, u_chan1.u_fifo.wr_used, u_chan0.u_fifo.wr_used}),
  .pcs_xoff        ({pcs3_xoff, pcs2_xoff, pcs1_xoff, pcs0_xoff}),
  .clk_core        (clk_core),
  .core_rst_n      (core_rst_n),
  .cfg_reset       (cfg_reset),
  .trig_in         (trig_in),
  .trig_mask       (trig_mask),
  .trig_match      (trig_match),
  .armed           (armed),
  .cmd_arm         (cmd_arm),
  .cmd_disarm      (cmd_disarm),
  .cmd_sw_trig     (cmd_sw_trig),
  .window_busy     (window_busy),
  .fire            (fire),
  .ring_protecting (u_ring.state inside {u_ring.OPEN, u_ring.CLOSING, u_ring.DRAIN})
);
