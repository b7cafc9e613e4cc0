module mogote_chan (
  // Clocks and resets
  input  logic         clk_lnk,
  input  logic         clk_core,
  input  logic         rst_lnk_n,
  input  logic         rst_core_n,

  // PCS, clk_lnk
  input  logic [127:0] pcs_rx_data,
  input  logic [31:0]  pcs_rx_check,
  input  logic         pcs_rx_valid,
  output logic         pcs_xoff,

  // Records to the top, clk_core
  output logic         rec_valid,
  output logic [511:0] rec_data,
  output logic [4:0]   rec_len,
  input  logic         rec_ready,

  // Configuration from the top, clk_core
  input  logic         cfg_enable,
  input  logic         cfg_rekey,
  input  logic [7:0]   cfg_key_interval,

  // Event pulses and status to the top, clk_core
  output logic         ev_bad_frame,
  output logic         ev_lock_loss,
  output logic         ev_overflow,
  output logic         sts_locked,
  output logic         sts_backlog,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
