module tag_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Records from the four partitions
  input  logic [3:0]         rec_valid,
  input  logic [3:0][511:0]  rec_data,
  input  logic [3:0][4:0]    rec_len,
  output logic [3:0]         rec_ready,

  // Partition status and control
  input  logic [3:0]         sts_locked,
  input  logic [3:0]         sts_backlog,
  output logic [3:0]         cfg_rekey,

  // Settings, already in clk_core
  input  logic [3:0]         chan_enable,
  input  logic [15:0]        stall_limit,

  // Rows to the ring
  output logic               row_valid,
  output logic [511:0]       row_data,
  output logic [4:0]         row_words,
  output logic [4:0]         row_hdr_offset,
  output logic [3:0]         row_keys,
  output logic               row_flush,
  input  logic               ring_full,
  input  logic               flush_req,

  // Status and events
  output logic [3:0]         taking_part,
  output logic [3:0]         stalled,
  output logic [3:0]         ev_discard,
  output logic [3:0]         ev_stall,
  output logic               ev_merged,
  output logic               ev_order_fault
);

endmodule
