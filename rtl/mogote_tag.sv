module mogote_tag (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_lnk0,
  input  logic         clk_lnk1,
  input  logic         clk_lnk2,
  input  logic         clk_lnk3,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_lnk0_n,
  input  logic         rst_lnk1_n,
  input  logic         rst_lnk2_n,
  input  logic         rst_lnk3_n,

  // PCS, one set a partition
  input  logic [127:0] pcs0_rx_data,
  input  logic [31:0]  pcs0_rx_check,
  input  logic         pcs0_rx_valid,
  output logic         pcs0_xoff,
  input  logic [127:0] pcs1_rx_data,
  input  logic [31:0]  pcs1_rx_check,
  input  logic         pcs1_rx_valid,
  output logic         pcs1_xoff,
  input  logic [127:0] pcs2_rx_data,
  input  logic [31:0]  pcs2_rx_check,
  input  logic         pcs2_rx_valid,
  output logic         pcs2_xoff,
  input  logic [127:0] pcs3_rx_data,
  input  logic [31:0]  pcs3_rx_check,
  input  logic         pcs3_rx_valid,
  output logic         pcs3_xoff,

  // Host AXI4 write master, clk_core
  output logic         m_axi_aresetn,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Trigger inputs, clk_core
  input  logic [7:0]   trig_in,

  // AXI4-Lite register slave, clk_cfg
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Interrupt, clk_cfg
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
