// Four-state reset check of the top RTL: every control output is known once the resets have been held
`timescale 1ns/1ps

module xcheck_tb;

  logic       clk_core = 1'b0;
  logic       clk_cfg = 1'b0;
  logic [3:0] clk_lnk = '0;
  logic       rst_core_n = 1'b0;
  logic       rst_cfg_n = 1'b0;
  logic [3:0] rst_lnk_n = '0;

  logic [3:0] pcs_xoff;
  logic       m_axi_aresetn, m_axi_awvalid, m_axi_wvalid, m_axi_bready;
  logic       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  logic       irq;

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
    .pcs0_rx_data   ('0),
    .pcs0_rx_check  ('0),
    .pcs0_rx_valid  (1'b0),
    .pcs0_xoff      (pcs_xoff[0]),
    .pcs1_rx_data   ('0),
    .pcs1_rx_check  ('0),
    .pcs1_rx_valid  (1'b0),
    .pcs1_xoff      (pcs_xoff[1]),
    .pcs2_rx_data   ('0),
    .pcs2_rx_check  ('0),
    .pcs2_rx_valid  (1'b0),
    .pcs2_xoff      (pcs_xoff[2]),
    .pcs3_rx_data   ('0),
    .pcs3_rx_check  ('0),
    .pcs3_rx_valid  (1'b0),
    .pcs3_xoff      (pcs_xoff[3]),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bresp    (2'b00),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .trig_in        (8'h00),
    .s_axil_awaddr  (12'h000),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'h000),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // clk_cfg is clk_core divided by two and rises with it; each link has a phase of its own
  real core_half_ns = 0.47059;
  real link_half_ns = 0.5;

  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    if ($value$plusargs("link_period_ns=%f", period_ns))
      link_half_ns = period_ns / 2.0;
    $display("note clk_core period %0.5f ns, links %0.5f ns", 2.0 * core_half_ns, 2.0 * link_half_ns);
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  for (genvar n = 0; n < 4; n++) begin : g_link
    initial begin
      #(0.137 * n + 0.05);
      forever #(link_half_ns) clk_lnk[n] = ~clk_lnk[n];
    end
  end

  // Control outputs, named in the order of the concatenation. WLAST is left out, because it counts
  // only while WVALID is high.
  localparam int OUTPUTS = 14;
  wire [OUTPUTS-1:0] controls = {pcs_xoff, m_axi_aresetn, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};
  string names [OUTPUTS] = '{"pcs3_xoff", "pcs2_xoff", "pcs1_xoff", "pcs0_xoff", "m_axi_aresetn", "m_axi_awvalid",
                             "m_axi_wvalid", "m_axi_bready", "s_axil_awready", "s_axil_wready",
                             "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"};

  bit checking = 1'b0;
  int unknown [OUTPUTS];
  int samples = 0;

  // Sampled between core edges, where every output has settled
  always @(negedge clk_core)
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++)
        if ($isunknown(controls[OUTPUTS - 1 - i])) begin
          if (unknown[i] == 0)
            $display("unknown %s at %0t", names[i], $time);
          unknown[i]++;
        end
    end

  initial begin
    int seed;
    int failed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Each reset is held for its minimum length, from a start where every register is unknown.
    // The resets end in an order drawn from the seed.
    if (!$test$plusargs("skip_reset")) begin
      fork
        begin
          repeat (16 + $urandom_range(0, 4)) @(posedge clk_core);
          rst_core_n = 1'b1;
        end
        begin
          repeat (8 + $urandom_range(0, 2)) @(posedge clk_cfg);
          rst_cfg_n = 1'b1;
        end
        for (int n = 0; n < 4; n++)
          fork
            automatic int link = n;
            begin
              repeat (16 + $urandom_range(0, 4)) @(posedge clk_lnk[link]);
              rst_lnk_n[link] = 1'b1;
            end
          join_none
      join
      wait fork;
    end else begin
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      rst_lnk_n = '1;
    end

    // From the end of the resets on, through the FIFO reset handshake and beyond
    checking = 1'b1;
    repeat (200) @(posedge clk_core);
    checking = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++)
      failed += (unknown[i] != 0);
    $display("figure outputs_checked %0d", OUTPUTS);
    $display("figure samples %0d", samples);
    $display("figure unknown_outputs %0d", failed);
    if (failed != 0)
      $error("%0d control outputs were unknown after reset", failed);
    $display("xcheck done");
    $finish;
  end

endmodule
