// Mogote-TAG self-checking top-level testbench
//
// We drive the four links with framed, CRC-checked trace data, drain every
// window into a host memory model and decode it against what was sent. The
// run is chosen by +test=NAME; each test checks its own counters and status.
`timescale 1ns/1ps

module mogote_tb;
  import mogote_tb_pkg::*;

  // Clocks
  logic       clk_core = 0;
  logic       clk_cfg  = 0;
  logic [3:0] clk_lnk  = '0;

  real core_period_ns = 0.94118;
  real link_period_ns [4] = '{1.0, 1.0, 1.0, 1.0};
  real link_phase_ns  [4] = '{0.0, 0.137, 0.291, 0.413};
  bit  link_clock_on  [4] = '{1, 1, 1, 1};

  initial begin : core_clock
    real edge_at;
    edge_at = 1.0;
    forever begin
      #(edge_at - $realtime);
      clk_core = !clk_core;
      if (clk_core)
        clk_cfg = !clk_cfg;
      edge_at += core_period_ns / 2.0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_link_clock
    initial begin
      real edge_at;
      #0.01;
      edge_at = 1.0 + link_phase_ns[n];
      forever begin
        #(edge_at - $realtime);
        if (link_clock_on[n])
          clk_lnk[n] = !clk_lnk[n];
        edge_at += link_period_ns[n] / 2.0;
      end
    end
  end

  // Resets, asserted from time zero
  logic       rst_core_n = 0;
  logic       rst_cfg_n  = 0;
  logic [3:0] rst_lnk_n  = '0;

  // Design ports
  logic [127:0] pcs_data  [4];
  logic [31:0]  pcs_check [4];
  logic [3:0]   pcs_valid = '0;
  logic [3:0]   pcs_xoff;

  logic         m_axi_aresetn;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [7:0]   trig_in = '0;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1;

  logic         irq;
  logic         scan_en = 0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  initial begin
    for (int n = 0; n < 4; n++) begin
      pcs_data[n]  = '0;
      pcs_check[n] = '0;
    end
  end

  mogote_tag dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_lnk0       (clk_lnk[0]),
    .clk_lnk1       (clk_lnk[1]),
    .clk_lnk2       (clk_lnk[2]),
    .clk_lnk3       (clk_lnk[3]),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_lnk0_n     (rst_lnk_n[0]),
    .rst_lnk1_n     (rst_lnk_n[1]),
    .rst_lnk2_n     (rst_lnk_n[2]),
    .rst_lnk3_n     (rst_lnk_n[3]),
    .pcs0_rx_data   (pcs_data[0]),
    .pcs0_rx_check  (pcs_check[0]),
    .pcs0_rx_valid  (pcs_valid[0]),
    .pcs0_xoff      (pcs_xoff[0]),
    .pcs1_rx_data   (pcs_data[1]),
    .pcs1_rx_check  (pcs_check[1]),
    .pcs1_rx_valid  (pcs_valid[1]),
    .pcs1_xoff      (pcs_xoff[1]),
    .pcs2_rx_data   (pcs_data[2]),
    .pcs2_rx_check  (pcs_check[2]),
    .pcs2_rx_valid  (pcs_valid[2]),
    .pcs2_xoff      (pcs_xoff[2]),
    .pcs3_rx_data   (pcs_data[3]),
    .pcs3_rx_check  (pcs_check[3]),
    .pcs3_rx_valid  (pcs_valid[3]),
    .pcs3_xoff      (pcs_xoff[3]),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .trig_in        (trig_in),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mogote_tb_host u_host (
    .clk     (clk_core),
    .aresetn (m_axi_aresetn),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  // Verdict
  int    errors = 0;
  string test_name = "workload";
  int    seed = 1;
  real   watchdog_ns = 12000.0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors, stopped early", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  initial begin : watchdog
    #1.0;
    #(watchdog_ns);
    $display("ERROR %0.1f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Cycle counts
  longint core_cycle = 0;
  longint cfg_cycle  = 0;
  longint link_edges [4] = '{0, 0, 0, 0};

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;
  always @(posedge clk_cfg)
    cfg_cycle <= cfg_cycle + 1;

  task automatic core_step(int count = 1);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic cfg_step(int count = 1);
    repeat (count) @(posedge clk_cfg);
    #0.1;
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    cfg_step();
  endtask

  // ---------------------------------------------------------------------------
  // Reset rules seen at the ports

  bit  port_checks = 0;
  int  core_reset_age = 0;
  bit  core_reset_done = 0;
  int  cfg_reset_age = 0;
  int  link_reset_age [4] = '{0, 0, 0, 0};
  int  core_reset_age_link [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    core_reset_age <= rst_core_n ? 0 : core_reset_age + 1;
    if (core_reset_age >= 4)
      core_reset_done <= 1;
    if (port_checks && core_reset_age >= 4) begin
      if (m_axi_aresetn)
        fail("m_axi_aresetn high while the core is in reset");
      if (m_axi_awvalid || m_axi_wvalid)
        fail("AXI4 master drives valid during core reset");
    end
  end

  always @(posedge clk_cfg) begin
    cfg_reset_age <= rst_cfg_n ? 0 : cfg_reset_age + 1;
    if (port_checks && cfg_reset_age >= 3 && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite slave ready during register reset");
  end

  // xoff is high from a few link clocks into a link reset; after a core reset it rises and stays high to the end
  bit core_xoff_seen [4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : g_link_reset_rules
    always @(posedge clk_lnk[n]) begin
      link_reset_age[n] <= rst_lnk_n[n] ? 0 : link_reset_age[n] + 1;
      if (!rst_core_n) begin
        core_reset_age_link[n] <= core_reset_age_link[n] + 1;
        if (pcs_xoff[n] && core_reset_age_link[n] >= 1)
          core_xoff_seen[n] <= 1;
        if (port_checks && core_xoff_seen[n] && !pcs_xoff[n])
          fail($sformatf("pcs%0d_xoff fell while the core is in reset", n));
      end else if (core_reset_age_link[n] != 0) begin
        if (port_checks && !core_xoff_seen[n] && !pcs_xoff[n] && core_reset_age_link[n] > 24)
          fail($sformatf("pcs%0d_xoff never rose for a core reset", n));
        if (pcs_xoff[n] || core_reset_age_link[n] > 24) begin
          core_reset_age_link[n] <= 0;
          core_xoff_seen[n] <= 0;
        end else begin
          core_reset_age_link[n] <= core_reset_age_link[n] + 1;
        end
      end
      if (port_checks && link_reset_age[n] >= 6 && !pcs_xoff[n])
        fail($sformatf("pcs%0d_xoff low while rst_lnk%0d_n is low", n, n));
    end
  end

  // Port activity for debugging, with +show_ports
  bit show_ports = 0;
  logic [3:0] xoff_was = '0;
  logic [5:0] resets_was = '0;
  always @(posedge clk_core) begin
    if (show_ports && (pcs_xoff != xoff_was || {rst_core_n, rst_cfg_n, rst_lnk_n} != resets_was))
      note($sformatf("xoff %b, rst_core_n %b rst_cfg_n %b rst_lnk_n %b", pcs_xoff, rst_core_n, rst_cfg_n, rst_lnk_n));
    xoff_was <= pcs_xoff;
    resets_was <= {rst_core_n, rst_cfg_n, rst_lnk_n};
  end

  // Outputs are never unknown once reset has acted
  always @(posedge clk_core) begin
    if (port_checks) begin
      if ($isunknown({m_axi_aresetn, m_axi_awvalid, m_axi_wvalid, m_axi_bready, pcs_xoff}))
        fail("unknown value on a control output");
      if (m_axi_awvalid && $isunknown({m_axi_awaddr, m_axi_awlen}))
        fail("unknown burst address");
      if (m_axi_wvalid && $isunknown({m_axi_wdata, m_axi_wlast}))
        fail("unknown write data");
    end
  end

  always @(posedge clk_cfg) begin
    if (port_checks) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
        fail("unknown value on a register port control output");
      if (s_axil_rvalid && $isunknown({s_axil_rdata, s_axil_rresp}))
        fail("unknown read data");
      if (s_axil_bvalid && $isunknown(s_axil_bresp))
        fail("unknown write response");
    end
  end

  // AXI4 master rules, also checked cycle by cycle in the host model
  property p_awvalid_held;
    @(posedge clk_core) disable iff (!m_axi_aresetn || !core_reset_done)
      m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awlen);
  endproperty
  property p_wvalid_held;
    @(posedge clk_core) disable iff (!m_axi_aresetn || !core_reset_done)
      m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wlast);
  endproperty
  property p_awlen;
    @(posedge clk_core) disable iff (!m_axi_aresetn || !core_reset_done)
      m_axi_awvalid |-> m_axi_awlen <= 8'd15 && (m_axi_awaddr[8:0] + 10'((m_axi_awlen + 1) * 32)) <= 10'd512;
  endproperty

  a_awvalid_held: assert property (p_awvalid_held) else fail("awvalid dropped or payload changed before awready");
  a_wvalid_held:  assert property (p_wvalid_held)  else fail("wvalid dropped or payload changed before wready");
  a_awlen:        assert property (p_awlen)        else fail("burst longer than 16 beats or across 512 bytes");

  // ---------------------------------------------------------------------------
  // Link stimulus

  localparam int DATA_SPARSE = 0;  // zero to four words change a frame
  localparam int DATA_FULL   = 1;  // every word changes, so every record is a key
  localparam int DATA_FIXED  = 2;  // exactly link_changes words change

  bit          link_send        [4] = '{0, 0, 0, 0};
  int          link_start_delay [4] = '{0, 0, 0, 0};
  int          link_pause       [4] = '{0, 0, 0, 0};
  int          link_frame_gap   [4] = '{0, 0, 0, 0};
  bit          stop_at_tag = 0;      // every link stops after the frame with this tag
  logic [47:0] stop_tag = '0;
  int          link_idle_pct    [4] = '{0, 0, 0, 0};
  bit          link_greedy      [4] = '{0, 0, 0, 0};
  bit          link_deaf        [4] = '{0, 0, 0, 0};   // ignores XOFF, against the rule
  int          link_mode        [4] = '{0, 0, 0, 0};
  int          link_changes     [4] = '{2, 2, 2, 2};
  logic [47:0] link_next_tag    [4];
  logic [47:0] link_tag_step    [4];
  bit          step_switch = 0;      // every link changes its tag step at one tag
  logic [47:0] step_switch_tag = '0;
  logic [47:0] step_switch_step = '0;
  int          link_bad_crc     [4] = '{0, 0, 0, 0};
  int          link_bad_sync    [4] = '{0, 0, 0, 0};
  int          link_slip        [4] = '{0, 0, 0, 0};
  int          link_false_sync  [4] = '{0, 0, 0, 0};
  int          link_force_words [4] = '{0, 0, 0, 0};
  int          link_slip_seq    [4] = '{-1, -1, -1, -1};
  bit          link_disturbed   [4] = '{0, 0, 0, 0};
  int          link_miss_next   [4] = '{0, 0, 0, 0};
  int          link_must_next   [4] = '{0, 0, 0, 0};
  int          link_keyok_next  [4] = '{0, 0, 0, 0};
  logic [447:0] link_prev       [4];

  frame_t      sent     [4][$];
  int          tag_seq  [4][logic [47:0]];
  bit          later_may  [4][int];
  bit          later_must [4][int];

  logic [511:0] pcs_frame [4];
  logic [31:0]  pcs_crc   [4];
  int           pcs_word  [4] = '{4, 4, 4, 4};
  bit           pcs_xoff_seen [4] = '{0, 0, 0, 0};
  int           pcs_credit [4] = '{0, 0, 0, 0};
  int           pcs_after_xoff [4] = '{0, 0, 0, 0};
  int           frames_done [4] = '{0, 0, 0, 0};

  bit     measure_line = 0;
  bit     show_frames = 0;
  bit     show_records = 0;
  longint line_edges [4] = '{0, 0, 0, 0};
  longint line_free  [4] = '{0, 0, 0, 0};

  // XOFF probe: frames held in one partition while the merge cannot pop them
  bit          probe_on = 0;
  int          probe_link = 0;
  logic [47:0] probe_tag = '0;
  logic [1:0]  probe_chan = '0;
  int          probe_held = 0;
  bit          probe_pending = 0;
  longint      probe_capture = 0;
  bit          probe_seen = 0;
  int          probe_latency = -1;

  initial begin
    for (int n = 0; n < 4; n++) begin
      link_next_tag[n] = 48'h0000_0100_0001;
      link_tag_step[n] = 48'd4;
      link_prev[n]     = '0;
      pcs_frame[n]     = '0;
      pcs_crc[n]       = '0;
    end
  end

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // Keep words 1 to 3 of a frame free of the sync pattern, so that hunt finds word 0 only
  function automatic logic [447:0] clear_sync_lookalikes(logic [447:0] samples);
    for (int k = 3; k < 14; k += 4)
      if (samples[32*k+16 +: 16] == SYNC_WORD)
        samples[32*k+16] = !samples[32*k+16];
    return samples;
  endfunction

  function automatic logic [447:0] next_samples(int n);
    logic [447:0] samples = link_prev[n];
    int           changes;
    int           roll;
    bit [13:0]    chosen = '0;
    case (link_mode[n])
      DATA_FULL: changes = 14;
      DATA_FIXED: changes = link_changes[n];
      default: begin
        roll = $urandom_range(0, 99);
        changes = roll < 10 ? 0 : roll < 35 ? 1 : roll < 65 ? 2 : roll < 90 ? 3 : 4;
      end
    endcase
    while (changes > 0) begin
      int k = $urandom_range(0, 13);
      if (!chosen[k]) begin
        logic [31:0] flip = random_word();
        if (flip == 0)
          flip = 32'h8000_0001;
        chosen[k] = 1;
        samples[32*k +: 32] ^= flip;
        changes--;
      end
    end
    return clear_sync_lookalikes(samples);
  endfunction

  // Make the next frame of link n and keep it for the checks
  function automatic int new_frame(int n);
    frame_t       frame;
    logic [511:0] bits;
    int           seq = sent[n].size();
    frame = '0;
    frame.samples  = next_samples(n);
    frame.tag      = link_next_tag[n];
    frame.sent_ps  = 64'(longint'($realtime * 1000.0));
    frame.bad_crc  = link_bad_crc[n] > 0;
    frame.bad_sync = link_bad_sync[n] > 0;
    if (link_bad_crc[n] > 0)
      link_bad_crc[n]--;
    if (link_bad_sync[n] > 0)
      link_bad_sync[n]--;
    frame.must_miss = frame.bad_crc || frame.bad_sync || link_must_next[n] > 0;
    frame.may_miss  = frame.must_miss || link_disturbed[n] || link_miss_next[n] > 0;
    frame.key_ok    = link_keyok_next[n] > 0;
    if (later_must[n].exists(seq)) begin
      frame.must_miss = 1;
      frame.may_miss = 1;
    end
    if (later_may[n].exists(seq))
      frame.may_miss = 1;
    if (link_must_next[n] > 0)
      link_must_next[n]--;
    if (link_miss_next[n] > 0)
      link_miss_next[n]--;
    if (link_keyok_next[n] > 0)
      link_keyok_next[n]--;
    link_prev[n] = frame.samples;
    if (step_switch && !is_after(step_switch_tag, 2'd0, frame.tag, 2'd0))
      link_tag_step[n] = step_switch_step;
    link_next_tag[n] = link_next_tag[n] + link_tag_step[n];
    if (tag_seq[n].exists(frame.tag))
      fail($sformatf("bench reused tag %h on link %0d", frame.tag, n));
    tag_seq[n][frame.tag] = seq;
    sent[n].push_back(frame);
    if (show_frames)
      note($sformatf("link %0d frame %0d tag %h crc %0b sync %0b may %0b must %0b changed %h", n, seq, frame.tag,
                     frame.bad_crc, frame.bad_sync, frame.may_miss, frame.must_miss, xor_mask(frame.samples, seq == 0 ? '0 : sent[n][seq-1].samples)));

    bits = {frame.samples, frame.bad_sync ? SYNC_WORD ^ 16'h0100 : SYNC_WORD, frame.tag};
    pcs_frame[n] = bits;
    pcs_crc[n] = frame_crc(bits) ^ (frame.bad_crc ? 32'h0000_0400 : 32'd0);
    return seq;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_pcs
    always @(posedge clk_lnk[n]) begin
      logic xoff_now;
      bit   allowed;
      bit   present;
      xoff_now = pcs_xoff[n];
      link_edges[n] <= link_edges[n] + 1;

      if (measure_line) begin
        line_edges[n]++;
        if (!xoff_now)
          line_free[n]++;
      end

      // The PCS may present eight more words after it first sees xoff high
      if (xoff_now) begin
        if (!pcs_xoff_seen[n]) begin
          pcs_xoff_seen[n] = 1;
          pcs_credit[n] = link_greedy[n] ? 8 : 0;
          pcs_after_xoff[n] = 0;
        end
      end else begin
        pcs_xoff_seen[n] = 0;
      end

      // XOFF probe: the rise is timed from the capture of the last word of the latest held frame
      if (probe_on && probe_link == n) begin
        if (probe_pending) begin
          probe_pending = 0;
          probe_held++;
          probe_capture = link_edges[n];
        end
        if (xoff_now && !probe_seen) begin
          probe_seen = 1;
          probe_latency = int'(link_edges[n] - probe_capture);
          if (probe_held <= 11)
            fail($sformatf("pcs%0d_xoff high with %0d frames held; the specification holds 11 below the mark", n, probe_held));
          if (probe_latency > 6)
            fail($sformatf("pcs%0d_xoff sampled high %0d link clocks after the capture of the frame that reached the mark", n, probe_latency));
        end
      end

      allowed = !pcs_xoff_seen[n] || pcs_credit[n] > 0 || link_force_words[n] > 0 || link_deaf[n];
      present = 0;
      if (link_send[n] && link_start_delay[n] > 0) begin
        link_start_delay[n]--;
      end else if (link_send[n] && link_pause[n] > 0) begin
        link_pause[n]--;
      end else if (link_send[n] && allowed && !(link_idle_pct[n] > 0 && $urandom_range(1, 100) <= link_idle_pct[n])) begin
        present = 1;
        if (link_false_sync[n] > 0 && pcs_word[n] == 4) begin
          logic [127:0] stray;
          stray = {random_word(), random_word(), random_word(), random_word()};
          stray[63:48] = SYNC_WORD;
          pcs_data[n]  <= stray;
          pcs_check[n] <= random_word();
          link_false_sync[n]--;
        end else if (link_slip[n] > 0 && pcs_word[n] >= 1 && pcs_word[n] <= 3) begin
          logic [127:0] stray;
          stray = {random_word(), random_word(), random_word(), random_word()};
          stray[63:48] = ~SYNC_WORD;
          pcs_data[n]  <= stray;
          pcs_check[n] <= random_word();
          link_slip_seq[n] = sent[n].size() - 1;
          link_slip[n]--;
        end else begin
          if (pcs_word[n] == 4) begin
            void'(new_frame(n));
            pcs_word[n] = 0;
          end
          pcs_data[n]  <= pcs_frame[n][128*pcs_word[n] +: 128];
          pcs_check[n] <= pcs_word[n] == 3 ? pcs_crc[n] : random_word();
          pcs_word[n]++;
          if (pcs_word[n] == 4) begin
            frames_done[n]++;
            link_pause[n] = link_frame_gap[n];
            if (stop_at_tag && pcs_frame[n][47:0] == stop_tag)
              link_send[n] = 0;
            if (probe_on && probe_link == n && is_after(pcs_frame[n][47:0], 2'(n), probe_tag, probe_chan))
              probe_pending = 1;
          end
        end
        if (link_force_words[n] > 0)
          link_force_words[n]--;
        else if (pcs_xoff_seen[n])
          pcs_credit[n]--;
        if (pcs_xoff_seen[n])
          pcs_after_xoff[n]++;
      end
      pcs_valid[n] <= present;
    end
  end

  // Mark what a link sends from now on as allowed to go missing
  function automatic void disturb(int n, bit on, int after = 0);
    link_disturbed[n] = on;
    link_miss_next[n] = after;
  endfunction

  function automatic int last_seq(int n);
    return sent[n].size() - 1;
  endfunction

  // Marks on frames by number, also on frames not yet sent
  function automatic void mark_frame(int n, int s, bit must);
    if (s < 0)
      return;
    if (s < sent[n].size()) begin
      sent[n][s].may_miss = 1;
      if (must)
        sent[n][s].must_miss = 1;
    end else if (must) begin
      later_must[n][s] = 1;
    end else begin
      later_may[n][s] = 1;
    end
  endfunction

  // Frames first_seq to last_seq_in of link n may be missing
  function automatic void allow_missing(int n, int first_seq, int last_seq_in = -1);
    int stop = last_seq_in < 0 ? sent[n].size() - 1 : last_seq_in;
    for (int s = first_seq; s <= stop; s++)
      mark_frame(n, s, 0);
  endfunction

  // Frames first_seq to last_seq_in of link n must not be delivered
  function automatic void must_not_deliver(int n, int first_seq, int last_seq_in);
    for (int s = first_seq; s <= last_seq_in; s++)
      mark_frame(n, s, 1);
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  int unsigned axil_aw_count = 0;
  int unsigned axil_w_count  = 0;
  int unsigned axil_b_count  = 0;
  int unsigned axil_ar_count = 0;
  int unsigned axil_r_count  = 0;
  longint      axil_aw_cycle = 0;
  longint      axil_w_cycle  = 0;
  longint      axil_ar_cycle = 0;
  logic [1:0]  axil_bresp    = '0;
  logic [1:0]  axil_rresp    = '0;
  logic [31:0] axil_rdata    = '0;
  bit          axil_write_busy = 0;
  bit          axil_read_busy  = 0;
  bit          axil_b_waiting = 0;
  bit          axil_r_waiting = 0;
  logic [1:0]  axil_b_held = '0;
  logic [33:0] axil_r_held = '0;

  always @(posedge clk_cfg) begin
    if (s_axil_awvalid && s_axil_awready) begin
      axil_aw_count <= axil_aw_count + 1;
      axil_aw_cycle <= cfg_cycle;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      axil_w_count <= axil_w_count + 1;
      axil_w_cycle <= cfg_cycle;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      axil_b_count <= axil_b_count + 1;
      axil_bresp   <= s_axil_bresp;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      axil_ar_count <= axil_ar_count + 1;
      axil_ar_cycle <= cfg_cycle;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      axil_r_count <= axil_r_count + 1;
      axil_rdata   <= s_axil_rdata;
      axil_rresp   <= s_axil_rresp;
    end

    // Responses are held until taken
    if (port_checks && axil_b_waiting && (!s_axil_bvalid || s_axil_bresp != axil_b_held))
      fail("bvalid or bresp changed before bready");
    if (port_checks && axil_r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != axil_r_held))
      fail("rvalid or read data changed before rready");
    axil_b_waiting <= s_axil_bvalid && !s_axil_bready;
    axil_r_waiting <= s_axil_rvalid && !s_axil_rready;
    axil_b_held    <= s_axil_bresp;
    axil_r_held    <= {s_axil_rresp, s_axil_rdata};
  end

  int axil_ready_delay = 0;   // cycles before bready or rready rise, for the hold checks

  task automatic reg_write_resp(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int unsigned aw_start;
    int unsigned w_start;
    int unsigned b_start;
    int          waited = 0;
    cfg_step();
    while (axil_write_busy)
      cfg_step();
    axil_write_busy = 1;
    aw_start = axil_aw_count;
    w_start  = axil_w_count;
    b_start  = axil_b_count;
    s_axil_awaddr  = addr;
    s_axil_awvalid = 1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1;
    s_axil_bready  = axil_ready_delay == 0;
    while (s_axil_awvalid || s_axil_wvalid || axil_b_count == b_start) begin
      cfg_step();
      if (axil_aw_count != aw_start)
        s_axil_awvalid = 0;
      if (axil_w_count != w_start)
        s_axil_wvalid = 0;
      if (waited == axil_ready_delay)
        s_axil_bready = 1;
      waited++;
      if (waited > 400) begin
        fail($sformatf("register write to %h got no response", addr));
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        break;
      end
    end
    s_axil_bready = 1;
    resp = axil_bresp;
    axil_write_busy = 0;
  endtask

  task automatic reg_read_resp(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int unsigned ar_start;
    int unsigned r_start;
    int          waited = 0;
    cfg_step();
    while (axil_read_busy)
      cfg_step();
    axil_read_busy = 1;
    ar_start = axil_ar_count;
    r_start  = axil_r_count;
    s_axil_araddr  = addr;
    s_axil_arvalid = 1;
    s_axil_rready  = axil_ready_delay == 0;
    while (s_axil_arvalid || axil_r_count == r_start) begin
      cfg_step();
      if (axil_ar_count != ar_start)
        s_axil_arvalid = 0;
      if (waited == axil_ready_delay)
        s_axil_rready = 1;
      waited++;
      if (waited > 400) begin
        fail($sformatf("register read of %h got no response", addr));
        s_axil_arvalid = 0;
        break;
      end
    end
    s_axil_rready = 1;
    data = axil_rdata;
    resp = axil_rresp;
    axil_read_busy = 0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    reg_write_resp(addr, data, resp);
    if (resp != 2'b00)
      fail($sformatf("register write to %h answered %0d", addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_read_resp(addr, data, resp);
    if (resp != 2'b00)
      fail($sformatf("register read of %h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  function automatic logic [11:0] chan_reg(logic [11:0] base, int n);
    return base + 12'(16 * n);
  endfunction

  // ---------------------------------------------------------------------------
  // Host: consumes rows as HOST_HEAD advances and hands back HOST_TAIL

  logic [39:0]  host_base = 40'hA5_0000_4000;
  logic [23:0]  host_size = 24'h00_4000;
  logic [23:0]  host_tail = '0;
  bit           host_on = 0;
  real          host_poll_ns = 25.0;
  logic [511:0] host_rows [$];
  logic [23:0]  host_offsets [$];

  task automatic host_setup(input logic [39:0] base, input logic [23:0] size);
    logic [31:0] head;
    host_base = base;
    host_size = size;
    u_host.buffer_base = base;
    u_host.buffer_size = 40'(size);
    reg_write(REG_HOST_BASE_LO, base[31:0]);
    reg_write(REG_HOST_BASE_HI, 32'(base[39:32]));
    reg_write(REG_HOST_SIZE, 32'(size));
    reg_read(REG_HOST_HEAD, head);
    host_tail = head[23:0] & 24'hFFFFC0;
    reg_write(REG_HOST_TAIL, 32'(host_tail));
    guard_tail();
  endtask

  // The drain leaves the row before HOST_TAIL free; a new tail moves that row only forward
  function automatic void guard_tail();
    u_host.guard_row = host_size == 0 ? -1 : int'(host_tail == 0 ? host_size - 24'd64 : host_tail - 24'd64);
  endfunction

  bit host_busy = 0;

  task automatic host_sync();
    logic [31:0] head;
    int          rows = 0;
    while (host_busy)
      cfg_step();
    host_busy = 1;
    reg_read(REG_HOST_HEAD, head);
    if (head[5:0] != 0 || head[31:24] != 0 || head[23:0] >= host_size)
      fail($sformatf("HOST_HEAD reads %h with HOST_SIZE %h", head, host_size));
    while (host_tail != head[23:0] && rows < 4096) begin
      logic [39:0] addr = host_base + 40'(host_tail);
      host_rows.push_back({u_host.read_beat(addr + 40'd32), u_host.read_beat(addr)});
      host_offsets.push_back(host_tail);
      host_tail = host_tail + 24'd64 >= host_size ? 24'd0 : host_tail + 24'd64;
      rows++;
    end
    if (rows != 0) begin
      reg_write(REG_HOST_TAIL, 32'(host_tail));
      guard_tail();
    end
    host_busy = 0;
  endtask

  initial begin : host_process
    forever begin
      #(host_poll_ns);
      if (host_on)
        host_sync();
    end
  end

  // ---------------------------------------------------------------------------
  // Windows: drained rows, parsed into records and checked against the frames

  typedef struct {
    int          pre;
    int          post;
    bit          by_post;
    bit          strict_keys;
    int          key_interval;
    logic [3:0]  chans;
    int          ref_incomplete;   // -1 either
    bit          check_trigger_row;
    logic [47:0] trigger_tag;
  } window_rules_t;

  logic [511:0] win_rows [$];
  record_t      win_recs [$];
  int           win_first_row;
  int           win_first_offset;
  int           win_last_row;
  int           win_last_words;
  int           win_row_count;
  int           win_host_offset;
  bit           win_ref_incomplete;
  int           win_mark;
  logic [23:0]  win_mark_offset;
  int           win_trigger_rel;
  int           win_start_rel;
  int           seen [4][int];
  int           windows_checked = 0;

  function automatic window_rules_t default_rules();
    window_rules_t rules;
    rules.pre = 64;
    rules.post = 64;
    rules.by_post = 1;
    rules.strict_keys = 0;
    rules.key_interval = 32;
    rules.chans = 4'hF;
    rules.ref_incomplete = -1;
    rules.check_trigger_row = 0;
    rules.trigger_tag = '0;
    return rules;
  endfunction

  function automatic logic [31:0] row_word(int row, int word);
    return win_rows[row][32*word +: 32];
  endfunction

  // Window registers after the drain; the host has taken every row by then
  task automatic window_fetch();
    logic [31:0] value;
    host_sync();
    reg_read(REG_WIN_FIRST, value);
    win_first_row = int'(value[8:0]);
    win_first_offset = int'(value[19:16]);
    reg_read(REG_WIN_LAST, value);
    win_last_row = int'(value[8:0]);
    win_last_words = int'(value[20:16]);
    reg_read(REG_WIN_ROWS, value);
    win_row_count = int'(value[16:0]);
    reg_read(REG_WIN_HOST, value);
    win_host_offset = int'(value[23:0] & 24'hFFFFC0);
    reg_read(REG_STATUS, value);
    win_ref_incomplete = value[ST_REF_INC];
    win_rows.delete();
    for (int i = win_mark; i < host_rows.size(); i++)
      win_rows.push_back(host_rows[i]);
    note($sformatf("window: first row %0d offset %0d, last row %0d words %0d, %0d rows, host %h, ref_incomplete %0b",
                   win_first_row, win_first_offset, win_last_row, win_last_words, win_row_count, win_host_offset,
                   win_ref_incomplete));
  endtask

  // Split the rows into records, from the first header to the last word used
  function automatic void parse_window();
    int row = 0;
    int word = win_first_offset;
    int rows = win_rows.size();
    win_recs.delete();
    while (row < rows) begin
      int          limit = row == rows - 1 ? win_last_words : 16;
      logic [31:0] head0;
      logic [31:0] head1;
      record_t     rec;
      int          at_row;
      int          at_word;
      if (word >= limit) begin
        row++;
        word = 0;
        continue;
      end
      head0 = row_word(row, word);
      head1 = word == 15 ? (row + 1 < rows ? row_word(row + 1, 0) : 32'd0) : row_word(row, word + 1);
      if (head0 == 0 && head1 == 0) begin
        fail($sformatf("window row %0d word %0d: zero header inside a window", row, word));
        return;
      end
      rec = '0;
      rec.tag    = {head1[15:0], head0};
      rec.mask   = head1[29:16];
      rec.chan   = head1[31:30];
      rec.len    = 5'(2 + popcount14(rec.mask));
      rec.row    = 16'(row);
      rec.offset = 5'(word);
      at_row = row;
      at_word = word;
      for (int j = 0; j < int'(rec.len); j++) begin
        if (at_row >= rows || (at_row == rows - 1 && at_word >= win_last_words)) begin
          if (win_last_words != 16)
            fail($sformatf("record at row %0d word %0d runs past the window's last used word", row, word));
          return;
        end
        if (j >= 2)
          rec.words[j-2] = row_word(at_row, at_word);
        at_word++;
        if (at_word == 16) begin
          at_row++;
          at_word = 0;
        end
      end
      win_recs.push_back(rec);
      if (show_records)
        note($sformatf("record %0d row %0d word %0d channel %0d tag %h mask %h", win_recs.size() - 1, row, word, rec.chan, rec.tag, rec.mask));
      row = at_row;
      word = at_word;
    end
    // Words after the used ones are zero, or already the records that follow
    if (rows != 0 && win_last_words < 15 && win_recs.size() != 0) begin
      logic [31:0] head0 = row_word(rows - 1, win_last_words);
      logic [31:0] head1 = row_word(rows - 1, win_last_words + 1);
      logic [47:0] tag = {head1[15:0], head0};
      int          c = int'(head1[31:30]);
      record_t     last = win_recs[win_recs.size() - 1];
      if ((head0 != 0 || head1 != 0) && !(tag_seq[c].exists(tag) && is_after(tag, 2'(c), last.tag, last.chan)))
        fail($sformatf("word %0d of the window's last row, after the used words, is neither zero nor a later record (%h %h)",
                       win_last_words, head0, head1));
    end
  endfunction

  function automatic logic [447:0] spread(record_t rec);
    logic [447:0] samples = '0;
    int           j = 0;
    for (int k = 0; k < 14; k++)
      if (rec.mask[k]) begin
        samples[32*k +: 32] = rec.words[j];
        j++;
      end
    return samples;
  endfunction

  function automatic logic [447:0] packed_xor(logic [447:0] now, logic [447:0] previous, logic [13:0] mask);
    logic [447:0] words = '0;
    int           j = 0;
    for (int k = 0; k < 14; k++)
      if (mask[k]) begin
        words[32*j +: 32] = now[32*k +: 32] ^ previous[32*k +: 32];
        j++;
      end
    return words;
  endfunction

  // Every record against the frames, then the frames that should have been there
  function automatic void check_records(window_rules_t rules);
    logic [447:0] decoded [4];
    bit           decodable [4] = '{0, 0, 0, 0};
    bit           undecodable [4] = '{0, 0, 0, 0};
    int           previous [4] = '{-1, -1, -1, -1};
    int           first [4] = '{-1, -1, -1, -1};
    int           since_key [4] = '{-1, -1, -1, -1};
    int           interval = rules.key_interval == 0 ? 1 : rules.key_interval;
    logic [47:0]  first_tag;
    logic [1:0]   first_chan;
    logic [47:0]  last_tag;
    logic [1:0]   last_chan;
    int           bad = 0;

    for (int c = 0; c < 4; c++)
      seen[c].delete();
    if (win_recs.size() == 0) begin
      fail("window holds no records");
      return;
    end
    first_tag = win_recs[0].tag;
    first_chan = win_recs[0].chan;
    last_tag = win_recs[win_recs.size() - 1].tag;
    last_chan = win_recs[win_recs.size() - 1].chan;

    foreach (win_recs[i]) begin
      record_t rec = win_recs[i];
      int      c = int'(rec.chan);
      int      s;
      frame_t  frame;
      string   where = $sformatf("record %0d (row %0d word %0d, channel %0d, tag %h)", i, rec.row, rec.offset, c, rec.tag);
      if (bad > 8)
        break;

      if (i > 0 && !is_after(rec.tag, rec.chan, win_recs[i-1].tag, win_recs[i-1].chan)) begin
        fail($sformatf("%s is not after the record before it (channel %0d, tag %h)", where, win_recs[i-1].chan, win_recs[i-1].tag));
        bad++;
      end
      if (!tag_seq[c].exists(rec.tag)) begin
        fail($sformatf("%s matches no frame sent on link %0d", where, c));
        bad++;
        continue;
      end
      s = tag_seq[c][rec.tag];
      frame = sent[c][s];
      if (seen[c].exists(s)) begin
        fail($sformatf("%s appears twice", where));
        bad++;
      end
      seen[c][s] = i;
      if (frame.must_miss) begin
        fail($sformatf("%s is frame %0d, which must not be delivered (bad CRC %0b, bad sync %0b)", where, s, frame.bad_crc, frame.bad_sync));
        bad++;
      end

      // Content
      if (rec.mask == KEY_MASK) begin
        if (rec.words != frame.samples) begin
          fail($sformatf("%s: key record samples differ from frame %0d", where, s));
          bad++;
        end
      end else begin
        logic [13:0] expected;
        if (s == 0 || sent[c][s-1].must_miss) begin
          fail($sformatf("%s is a delta record after a frame that was not delivered", where));
          bad++;
        end else begin
          expected = xor_mask(frame.samples, sent[c][s-1].samples);
          if (expected == KEY_MASK) begin
            fail($sformatf("%s: every word changed, so it must be a key record", where));
            bad++;
          end else if (rec.mask != expected || rec.words[13:0] != packed_xor(frame.samples, sent[c][s-1].samples, expected)) begin
            fail($sformatf("%s: delta mask %h or words differ from frame %0d (expected mask %h)", where, rec.mask, s, expected));
            bad++;
          end
        end
      end

      // Decode as the host would
      if (rec.mask == KEY_MASK) begin
        if (rules.strict_keys && since_key[c] >= 0 && previous[c] == s - 1) begin
          bit changed_all = s > 0 && xor_mask(frame.samples, sent[c][s-1].samples) == KEY_MASK;
          if (!changed_all && !frame.key_ok && since_key[c] != interval - 1) begin
            fail($sformatf("%s: key record after only %0d deltas with KEY_INTERVAL %0d", where, since_key[c], interval));
            bad++;
          end
        end
        decoded[c] = frame.samples;
        decodable[c] = 1;
        since_key[c] = 0;
      end else if (decodable[c]) begin
        if (previous[c] != s - 1) begin
          fail($sformatf("%s: delta record follows a gap in channel %0d (previous frame %0d, this %0d)", where, c, previous[c], s));
          bad++;
          decodable[c] = 0;
        end else begin
          decoded[c] = decoded[c] ^ spread(rec);
          if (decoded[c] != frame.samples) begin
            fail($sformatf("%s: decoded samples differ from frame %0d", where, s));
            bad++;
          end
        end
        if (since_key[c] >= 0) begin
          since_key[c]++;
          if (since_key[c] > interval - 1 && previous[c] == s - 1) begin
            fail($sformatf("%s: %0d deltas follow a key record with KEY_INTERVAL %0d", where, since_key[c], interval));
            bad++;
            since_key[c] = -1;
          end
        end
      end

      // Decodable from the requested start
      if (rules.by_post && int'(rec.row) >= win_start_rel && rules.chans[c] && !decodable[c] && !undecodable[c] && !win_ref_incomplete) begin
        fail($sformatf("%s: channel %0d cannot be decoded from the requested start row %0d", where, c, win_start_rel));
        bad++;
        undecodable[c] = 1;
      end

      // Nothing lost between two records of a channel
      if (previous[c] >= 0)
        for (int m = previous[c] + 1; m < s; m++)
          if (!sent[c][m].may_miss) begin
            fail($sformatf("frame %0d of link %0d (tag %h) is missing between records of that channel", m, c, sent[c][m].tag));
            bad++;
            break;
          end
      if (first[c] < 0)
        first[c] = s;
      previous[c] = s;
    end

    // Frames that sort inside the window must be in it
    if (bad > 8) begin
      fail("too many faulty records; the rest of the window was not checked");
      return;
    end
    for (int c = 0; c < 4; c++) begin
      int reported = 0;
      for (int s = 0; s < sent[c].size() && reported < 1; s++) begin
        frame_t frame = sent[c][s];
        if (frame.may_miss || seen[c].exists(s))
          continue;
        if (is_after(frame.tag, 2'(c), first_tag, first_chan) && is_after(last_tag, last_chan, frame.tag, 2'(c))) begin
          fail($sformatf("frame %0d of link %0d (tag %h) sorts inside the window but is not in it", s, c, frame.tag));
          reported++;
        end
      end
    end
  endfunction

  // Row numbers, the requested start and the trigger row
  function automatic void check_window_shape(window_rules_t rules);
    if (win_rows.size() != win_row_count)
      fail($sformatf("the drain delivered %0d rows, WIN_ROWS says %0d", win_rows.size(), win_row_count));
    if (win_host_offset != int'(win_mark_offset))
      fail($sformatf("WIN_HOST %h, but the window's first row came at %h", win_host_offset, win_mark_offset));
    if (win_first_row % 16 != 0)
      fail($sformatf("window starts at row %0d, not a checkpoint row", win_first_row));
    if ((win_first_row + win_row_count - 1) % 512 != win_last_row)
      fail($sformatf("WIN_LAST %0d does not follow from WIN_FIRST %0d and WIN_ROWS %0d", win_last_row, win_first_row, win_row_count));
    if (win_last_words < 1 || win_last_words > 16)
      fail($sformatf("WIN_LAST reports %0d words used", win_last_words));
    if (rules.ref_incomplete >= 0 && int'(win_ref_incomplete) != rules.ref_incomplete)
      fail($sformatf("REF_INCOMPLETE is %0b, expected %0d", win_ref_incomplete, rules.ref_incomplete));

    win_start_rel = 0;
    win_trigger_rel = -1;
    if (rules.by_post) begin
      int trigger_row;
      int start_row;
      // A partial last row follows the POST_ROWS full rows, unless the close fell on a row boundary
      win_trigger_rel = win_row_count - 1 - rules.post - (win_last_words < 16 ? 1 : 0);
      if (win_trigger_rel < 0) begin
        fail($sformatf("window of %0d rows is shorter than POST_ROWS %0d", win_row_count, rules.post));
        win_trigger_rel = 0;
      end
      trigger_row = (win_first_row + win_trigger_rel) % 512;
      start_row = (((trigger_row - rules.pre) % 512 + 512) % 512) / 16 * 16;
      win_start_rel = ((start_row - win_first_row) % 512 + 512) % 512;
      if (win_ref_incomplete)
        win_start_rel = 0;
      else if (win_start_rel > win_trigger_rel) begin
        fail($sformatf("window starts after its requested start (first %0d, trigger row %0d, start %0d)", win_first_row, trigger_row, start_row));
        win_start_rel = 0;
      end
      // One row of slack: the trigger row comes from WIN_LAST and POST_ROWS here, and the
      // windows test checks that count against the data on its own
      if (win_trigger_rel > 482)
        fail($sformatf("window starts %0d rows before its trigger row, over the 480 in the ring", win_trigger_rel));
    end
  endfunction

  // Records of the trigger row were packed around the trigger
  function automatic void check_trigger_row(window_rules_t rules);
    int found = 0;
    foreach (win_recs[i])
      if (int'(win_recs[i].row) == win_trigger_rel) begin
        logic [47:0] distance = rules.trigger_tag - win_recs[i].tag;
        found++;
        if (distance[47] ? -distance > 48'd16 : distance > 48'd400)
          fail($sformatf("record with tag %h in the trigger row, while the links sent tag %h at the trigger",
                         win_recs[i].tag, rules.trigger_tag));
      end
    if (found == 0)
      fail("the trigger row holds no record start");
  endfunction

  task automatic window_check(window_rules_t rules);
    window_fetch();
    check_window_shape(rules);
    parse_window();
    check_records(rules);
    if (rules.check_trigger_row && win_trigger_rel >= 0)
      check_trigger_row(rules);
    windows_checked++;
    note($sformatf("window checked: %0d records", win_recs.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic set_link_clocks(real period_ns);
    for (int n = 0; n < 4; n++)
      link_period_ns[n] = period_ns;
  endtask

  task automatic release_all_resets();
    cfg_step();
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_lnk_n = 4'hF;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns, input string what);
    logic [31:0] status;
    real         start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == (value & mask))
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS %h after %0.0f ns", what, status, limit_ns));
        break;
      end
      wait_ns(10.0);
    end
  endtask

  task automatic wait_taking_part(input logic [3:0] chans, input real limit_ns);
    wait_status(32'h0000_F000, {16'd0, chans, 12'd0}, limit_ns, "channels not taking part");
  endtask

  // Registers every test starts from
  task automatic configure(input logic [3:0] chans, input int key_interval, input int pre, input int post);
    reg_write(REG_KEY_INTERVAL, 32'(key_interval));
    reg_write(REG_WINDOW, {16'(post), 8'd0, 8'(pre)});
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CTRL, {28'd0, chans});
  endtask

  task automatic bring_up(input logic [3:0] chans, input int skew [4]);
    release_all_resets();
    core_step(4);
    port_checks = 1;
    u_host.checking = 1;
    cfg_step(30);
    host_setup(host_base, host_size);
    host_on = 1;
    configure(chans, 32, 64, 64);
    for (int n = 0; n < 4; n++) begin
      link_start_delay[n] = skew[n];
      link_must_next[n] = 2;
      link_send[n] = 1;
    end
  endtask

  logic [3:0] ctrl_chans = 4'hF;

  task automatic ctrl_write(input logic [3:0] chans, input bit arm, input bit sw_trig, input bit close);
    ctrl_chans = chans;
    reg_write(REG_CTRL, {21'd0, close, sw_trig, arm, 4'd0, chans});
  endtask

  // Open a window by trig_in, SW_TRIG or both in one go
  task automatic arm_window(input int pre, input int post);
    host_sync();
    win_mark = host_rows.size();
    win_mark_offset = host_tail;
    reg_write(REG_WINDOW, {16'(post), 8'd0, 8'(pre)});
    ctrl_write(ctrl_chans, 1, 0, 0);
  endtask

  task automatic fire_trig_in(input logic [7:0] value);
    core_step();
    trig_in = value;
    core_step();
    trig_in = 8'h00;
  endtask

  task automatic wait_drained(input real limit_ns);
    logic [31:0] status;
    real         start = $realtime;
    forever begin
      wait_ns(20.0);
      reg_read(REG_STATUS, status);
      if (status[2:0] == WIN_IDLE || status[2:0] == WIN_ARMED)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("window not drained after %0.0f ns (STATUS %h)", limit_ns, status));
        break;
      end
    end
  endtask

  task automatic close_window();
    ctrl_write(ctrl_chans, 0, 0, 1);
  endtask

  function automatic logic [47:0] tag_now(int n);
    return link_next_tag[n];
  endfunction

  task automatic check_counter(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != value)
      fail($sformatf("%s reads %0d, expected %0d", what, data, value));
  endtask

  task automatic read_counter(input logic [11:0] addr, output int value);
    logic [31:0] data;
    reg_read(addr, data);
    value = int'(data);
  endtask

  task automatic check_clean(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[ST_ORDER])
      fail($sformatf("%s: ORDER_FAULT is set", what));
    for (int n = 0; n < 4; n++)
      check_counter(chan_reg(REG_OVERFLOWS, n), 0, $sformatf("%s: OVERFLOWS%0d", what, n));
    begin
      int discards [4];
      int stalls [4];
      for (int n = 0; n < 4; n++) begin
        read_counter(chan_reg(REG_DISCARDS, n), discards[n]);
        read_counter(REG_STALLS + 12'(4 * n), stalls[n]);
      end
      note($sformatf("%s: DISCARDS %0d %0d %0d %0d, STALLS %0d %0d %0d %0d", what, discards[0], discards[1], discards[2],
                     discards[3], stalls[0], stalls[1], stalls[2], stalls[3]));
    end
    if (u_host.violations != 0)
      fail($sformatf("%s: %0d host port violations", what, u_host.violations));
  endtask

  task automatic stop_links();
    for (int n = 0; n < 4; n++)
      link_send[n] = 0;
  endtask

  `include "mogote_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Run

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    show_frames = $test$plusargs("show_frames");
    show_records = $test$plusargs("show_records");
    show_ports = $test$plusargs("show_ports");
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));
    case (test_name)
      "workload":  test_workload();
      "resets":    test_resets();
      "lock":      test_lock();
      "join":      test_join();
      "stall":     test_stall();
      "skew":      test_skew();
      "windows":   test_windows();
      "long":      test_long_window();
      "host":      test_host();
      "registers": test_registers();
      "ppm":       test_ppm();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (u_host.violations != 0 && errors == 0)
      fail($sformatf("%0d host port violations", u_host.violations));
    if (errors == 0) begin
      note($sformatf("%0d windows checked", windows_checked));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
