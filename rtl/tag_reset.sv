// Reset synchronizers for the core and register domains
module tag_reset (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,

  output logic       core_rst_n,
  output logic [3:0] chan_rst_n,
  output logic       cfg_rst_n
);

  sync_2ff u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_rst_n)
  );

  sync_2ff u_cfg_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (cfg_rst_n)
  );

  // One retiming register per partition, placed near its pin
  always_ff @(posedge clk_core) begin
    chan_rst_n <= {4{core_rst_n}};
  end

endmodule
