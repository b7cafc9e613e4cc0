// Frame FIFO from the link clock to the core clock.
// A locked link's frame is stored whole, with its word 3, in the free entry at
// the write pointer, and the pointer moves a cycle later only if the CRC was
// good, so a bad frame is overwritten by the next one. The core side reads an
// entry once the synchronized Gray write pointer shows it. A reset of either
// side flushes both through the reset handshake.
module chan_frame_fifo #(
  parameter int DEPTH     = mogote_pkg::FIFO_DEPTH,
  parameter int MARK      = mogote_pkg::FIFO_DEPTH - mogote_pkg::XOFF_HEADROOM,
  parameter int DATA_BITS = 496
) (
  input  logic                 scan_en,

  // Link side
  input  logic                 lnk_clk,
  input  logic                 lnk_rst_n,
  input  logic                 wr_last,
  input  logic                 wr_deliver,
  input  logic                 wr_gap,
  input  logic [DATA_BITS-1:0] wr_data,
  output logic                 wr_overflow,
  output logic                 lnk_clear,
  output logic                 pcs_xoff,

  // Core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rd_advance,
  output logic                 rd_read,
  output logic                 rd_first,
  output logic [DATA_BITS-1:0] rd_data,
  output logic                 core_run,
  output logic                 backlog
);

  localparam int RANGE      = 2 * DEPTH;
  localparam int POS_BITS   = $clog2(RANGE);
  localparam int INDEX_BITS = $clog2(DEPTH);

  function automatic logic [POS_BITS-1:0] occupancy(input logic [POS_BITS-1:0] head, input logic [POS_BITS-1:0] tail);
    return (head >= tail) ? head - tail : head + POS_BITS'(RANGE) - tail;
  endfunction

  logic                  lnk_run;
  logic                  core_clear;
  logic [POS_BITS-1:0]   wr_pos;
  logic [INDEX_BITS-1:0] wr_index;
  logic [POS_BITS-1:0]   wr_gray;
  logic [POS_BITS-1:0]   wr_pos_core;
  logic [POS_BITS-1:0]   rd_pos;
  logic [INDEX_BITS-1:0] rd_index;
  logic [POS_BITS-1:0]   rd_gray;
  logic [POS_BITS-1:0]   rd_pos_lnk;
  logic [POS_BITS-1:0]   wr_used;
  logic [POS_BITS-1:0]   rd_used;
  logic                  full;
  logic                  store;
  logic                  stored;
  logic                  dropped_full;
  logic                  write;
  logic                  read;
  logic                  first_pending;
  logic [DEPTH-1:0]      entry_clk;
  logic [DATA_BITS:0]    entry [DEPTH];

  chan_fifo_reset u_reset_handshake (
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (lnk_rst_n),
    .lnk_clear  (lnk_clear),
    .lnk_run    (lnk_run),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_clear (core_clear),
    .core_run   (core_run)
  );

  // Write side
  chan_fifo_ptr #(.DEPTH(DEPTH)) u_wr_ptr (
    .clk   (lnk_clk),
    .clear (lnk_clear),
    .step  (write),
    .pos   (wr_pos),
    .index (wr_index),
    .gray  (wr_gray)
  );

  chan_ptr_sync #(.DEPTH(DEPTH)) u_rd_ptr_sync (
    .clk  (lnk_clk),
    .gray (rd_gray),
    .pos  (rd_pos_lnk)
  );

  assign wr_used     = occupancy(wr_pos, rd_pos_lnk);
  assign full        = wr_used >= POS_BITS'(DEPTH);
  assign store       = wr_last && lnk_run && !full;
  assign write       = wr_deliver && stored;
  assign wr_overflow = wr_deliver && dropped_full;

  // The verdict comes a cycle after the store, and words 3 come at least four
  // cycles apart, so the pointer moves before the next store.
  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      stored       <= 1'b0;
      dropped_full <= 1'b0;
    end else begin
      stored       <= store;
      dropped_full <= wr_last && lnk_run && full;
    end
  end

  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n || !lnk_run) begin
      pcs_xoff <= 1'b1;
    end else begin
      pcs_xoff <= wr_used >= POS_BITS'(MARK);
    end
  end

  // First-frame flag, set by lock, a lost frame or a flush
  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      first_pending <= 1'b1;
    end else if (write) begin
      first_pending <= 1'b0;
    end else if (wr_gap || wr_deliver || !lnk_run) begin
      first_pending <= 1'b1;
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (lnk_clk),
      .en      (store && wr_index == INDEX_BITS'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [DATA_BITS:0] held;

    always_ff @(posedge entry_clk[i]) begin
      held <= {first_pending, wr_data};
    end

    assign entry[i] = held;
  end

  // Read side
  chan_fifo_ptr #(.DEPTH(DEPTH)) u_rd_ptr (
    .clk   (core_clk),
    .clear (core_clear),
    .step  (read),
    .pos   (rd_pos),
    .index (rd_index),
    .gray  (rd_gray)
  );

  chan_ptr_sync #(.DEPTH(DEPTH)) u_wr_ptr_sync (
    .clk  (core_clk),
    .gray (wr_gray),
    .pos  (wr_pos_core)
  );

  assign rd_used = occupancy(wr_pos_core, rd_pos);
  assign read    = core_run && rd_advance && rd_used != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_run) begin
      backlog <= 1'b0;
    end else begin
      backlog <= rd_used >= POS_BITS'(MARK);
    end
  end

  // Read data, taken by the compressor's first register
  assign {rd_first, rd_data} = entry[rd_index];
  assign rd_read             = read;

endmodule
