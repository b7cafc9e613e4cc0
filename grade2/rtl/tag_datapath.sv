// Top datapath: channel queues, merge, record select and packer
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
  input  logic [3:0]         ev_frame,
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

  logic [3:0]              push;
  logic [3:0]              pop;
  logic [3:0]              write_slot;
  logic [3:0]              read_slot;
  logic [3:0][1:0]         slot_valid;
  logic [3:0][1:0][511:0]  slot_record;
  logic [3:0][1:0][4:0]    slot_len;
  logic [3:0][1:0]         slot_key;
  logic [3:0][1:0][47:0]   slot_tag;

  logic [3:0][1:0]         pick_entry;
  logic [1:0]              pick_chan;
  logic                    merged;
  logic                    flush_busy;

  logic                    sel_valid;
  logic [511:0]            sel_record;
  logic [4:0]              sel_len;
  logic                    sel_key;
  logic [1:0]              sel_chan;

  // Channel queues
  for (genvar c = 0; c < 4; c++) begin : g_queue
    tag_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .rec_valid   (rec_valid[c]),
      .rec_data    (rec_data[c]),
      .rec_len     (rec_len[c]),
      .rec_ready   (rec_ready[c]),
      .pop         (pop[c]),
      .push        (push[c]),
      .write_slot  (write_slot[c]),
      .read_slot   (read_slot[c]),
      .slot_valid  (slot_valid[c]),
      .slot_record (slot_record[c]),
      .slot_len    (slot_len[c]),
      .slot_key    (slot_key[c])
    );

    assign slot_tag[c][0] = slot_record[c][0][47:0];
    assign slot_tag[c][1] = slot_record[c][1][47:0];
  end

  // Merge
  tag_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .chan_enable    (chan_enable),
    .stall_limit    (stall_limit),
    .sts_locked     (sts_locked),
    .sts_backlog    (sts_backlog),
    .ev_frame       (ev_frame),
    .push           (push),
    .write_slot     (write_slot),
    .read_slot      (read_slot),
    .slot_valid     (slot_valid),
    .slot_key       (slot_key),
    .slot_tag       (slot_tag),
    .last_tag       (sel_record[47:0]),
    .last_chan      (sel_chan),
    .ring_full      (ring_full),
    .flush_busy     (flush_busy),
    .pop            (pop),
    .pick_entry     (pick_entry),
    .pick_chan      (pick_chan),
    .merged         (merged),
    .cfg_rekey      (cfg_rekey),
    .taking_part    (taking_part),
    .stalled        (stalled),
    .ev_discard     (ev_discard),
    .ev_stall       (ev_stall),
    .ev_order_fault (ev_order_fault)
  );

  // Record select
  tag_select u_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .merged      (merged),
    .pick_entry  (pick_entry),
    .pick_chan   (pick_chan),
    .slot_record (slot_record),
    .slot_len    (slot_len),
    .slot_key    (slot_key),
    .sel_valid   (sel_valid),
    .sel_record  (sel_record),
    .sel_len     (sel_len),
    .sel_key     (sel_key),
    .sel_chan    (sel_chan)
  );

  assign ev_merged = sel_valid;

  // Packer
  tag_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sel_valid      (sel_valid),
    .sel_record     (sel_record),
    .sel_len        (sel_len),
    .sel_key        (sel_key),
    .sel_chan       (sel_chan),
    .flush_req      (flush_req),
    .flush_busy     (flush_busy),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_words      (row_words),
    .row_hdr_offset (row_hdr_offset),
    .row_keys       (row_keys),
    .row_flush      (row_flush)
  );

endmodule
