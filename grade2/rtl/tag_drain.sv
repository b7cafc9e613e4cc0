// Drain of the trigger window to the host buffer over the AXI4 write master.
// Window rows are read from the ring in order, one at a time, into a row buffer,
// and leave as two 256-bit beats each through a two-entry output buffer, whose
// entry at the read pointer is on the W channel. Bursts are planned from the
// rows that are ready and the room left in the host buffer, never cross a
// 512-byte boundary, and run at most one address ahead of the data. HOST_HEAD
// moves on each write response, and the window is drained when the last row's
// response has come.
module tag_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Host buffer settings, clk_core
  input  logic [39:9]  host_base,
  input  logic [17:0]  host_size_rows,
  input  logic [17:0]  host_tail_rows,
  input  logic         host_restart,
  input  logic         cfg_reset,

  // Window from the ring
  input  logic         drain_start,
  input  logic [8:0]   drain_first_row,
  input  logic [16:0]  drain_rows,
  input  logic         drain_closed,
  input  logic         window_close,
  output logic         drain_done,

  // Ring read port
  output logic         rd_req,
  output logic [8:0]   rd_row,
  input  logic         rd_grant,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,

  // AXI4 write master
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

  // Status
  output logic [17:0]  host_head_rows,
  output logic [17:0]  win_host_rows,
  output logic         axi_error
);

  // Window progress, in rows
  logic         active;
  logic [16:0]  rows_planned;
  logic [16:0]  rows_read;
  logic [16:0]  rows_read_next;
  logic [16:0]  rows_done;
  logic [17:0]  issue_row;
  logic [17:0]  start_row;

  // Burst planning in three register stages, so a plan waits three cycles for fresh inputs
  logic [2:0]   plan_hold;
  logic [16:0]  ready_rows;
  logic [3:0]   boundary_rows;
  logic signed [18:0] free_direct;
  logic signed [19:0] free_around;
  logic signed [19:0] free_rows;
  logic [23:9]  addr_middle;
  logic         addr_carry;
  logic [39:24] addr_upper;
  logic [8:6]   addr_row;
  logic [39:6]  plan_addr;
  logic [3:0]   target_rows;
  logic [3:0]   burst_rows;
  logic [17:0]  issue_sum;
  logic         size_ok;
  logic         plan_ready;
  logic         plan_ok;
  logic [3:0]   burst_rows_q;
  logic [3:0]   plan_rows;
  logic [17:0]  plan_issue_next;
  logic         plan;

  // Bursts waiting for their last beat (index of that beat), and for their response
  logic [1:0]       w_open;
  logic [1:0][3:0]  w_queue;
  logic             w_queue_write;
  logic             w_queue_read;
  logic [1:0]       w_planned;
  logic [3:0]       beat_index;
  logic             beat_last;
  logic [3:0][3:0]  b_queue;
  logic [1:0]       b_queue_write;
  logic [1:0]       b_queue_read;
  logic [2:0]       b_queue_count;
  logic             bvalid_q;
  logic [1:0]       bresp_q;
  logic             response;
  logic             response_q;
  logic             response_error;
  logic [3:0]       response_rows;
  logic [3:0]       head_offset_sum;
  logic [14:0]      head_group_plus;
  logic             head_group_last;
  logic [17:0]      head_next;

  // Beat path: row buffer, high half of the row in flight, fill of the output buffer
  logic         buffer_clk;
  logic [511:0] buffer_data;
  logic         buffer_valid;
  logic         buffer_valid_next;
  logic         high_clk;
  logic [255:0] high_data;
  logic         high_valid;
  logic         beat_ready;
  logic         granted;
  logic         fill;
  logic [1:0]   fill_entry;
  logic         take_row;
  logic         last_filled;
  logic [255:0] next_beat;

  // Output buffer
  logic [1:0]   entry_clk;
  logic [255:0] entry_data0;
  logic [255:0] entry_data1;
  logic [1:0]   entry_last;
  logic [1:0]   entry_full;
  logic         entry_write;
  logic         entry_read;
  logic [7:0]   entry_select;

  // Next state of the flops that a ready input drives, for the pin low and
  // high, so the pin only selects between two values at each flop. The values
  // are kept as nets, because synthesis otherwise folds the pin into the sums
  // of w_open and into the toggles, several gates ahead of the flop.
  (* keep *) logic [1:0]       entry_read_if;
  (* keep *) logic [1:0][7:0]  entry_select_if;
  (* keep *) logic [1:0][1:0]  entry_full_if;
  (* keep *) logic [1:0][1:0]  w_open_if;

  // Planner inputs
  always_ff @(posedge clk) begin
    ready_rows                <= drain_rows - rows_planned;
    boundary_rows             <= 4'd8 - {1'b0, issue_row[2:0]};
    free_direct               <= {1'b0, host_tail_rows} - {1'b0, issue_row} - 19'd1;
    free_around               <= {2'b00, host_size_rows} + {2'b00, host_tail_rows} - {2'b00, issue_row} - 20'd1;
    {addr_carry, addr_middle} <= {1'b0, host_base[23:9]} + {1'b0, issue_row[17:3]};
    addr_upper                <= host_base[39:24];
    addr_row                  <= issue_row[2:0];
  end

  // Free rows: tail - issue - 1 while the issue row is below the tail, else
  // wrapped by HOST_SIZE
  assign free_rows = free_direct[18] ? free_around : {1'b0, free_direct};

  // Burst size: to the next 512-byte boundary, within the free rows, and a
  // short burst only at the end of a closed window
  assign target_rows = (free_rows < $signed({16'd0, boundary_rows})) ? free_rows[3:0] : boundary_rows;
  assign burst_rows  = (ready_rows < {13'd0, target_rows}) ? ready_rows[3:0] : target_rows;
  assign size_ok     = (host_size_rows != 18'd0) && (free_rows > 20'sd0) && (ready_rows != 17'd0);

  // A burst never crosses a multiple of eight rows and HOST_SIZE is one, so the
  // issue row wraps exactly when it reaches HOST_SIZE
  assign issue_sum = issue_row + {14'd0, burst_rows_q};

  // HOST_BASE is a multiple of eight rows, so the issue row's low bits need no
  // add. The address is two stages from its inputs, which hold long enough:
  // issue_row changes only at a plan, which holds the next one off for three
  // cycles, and host_base only in idle or while the register reset holds plans.
  always_ff @(posedge clk) begin
    plan_ready      <= size_ok && (ready_rows >= {13'd0, target_rows} || drain_closed);
    burst_rows_q    <= burst_rows;
    plan_addr       <= {addr_upper + {15'd0, addr_carry}, addr_middle, addr_row};
    plan_ok         <= plan_ready;
    plan_rows       <= burst_rows_q;
    plan_issue_next <= (issue_sum == host_size_rows) ? 18'd0 : issue_sum;
  end

  // A register reset takes HOST_BASE and HOST_SIZE to 0 under plans made with
  // the old ones, which would address a burst outside the host buffer. The
  // reset's own flag holds planning from before the settings change until
  // the pipeline has seen HOST_SIZE 0.
  assign plan = plan_ok && active && (plan_hold == 3'd0) && !m_axi_awvalid && (w_open < 2'd2) && (b_queue_count < 3'd4) &&
                !cfg_reset;

  // Address channel
  always_ff @(posedge clk) begin
    if (plan) begin
      m_axi_awaddr <= {plan_addr, 6'd0};
      m_axi_awlen  <= {3'd0, plan_rows, 1'b0} - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      plan_hold     <= 3'd0;
      issue_row     <= 18'd0;
    end else begin
      plan_hold <= {plan_hold[1:0], plan || drain_start};
      if (plan) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (host_restart) begin
        issue_row <= 18'd0;
      end else if (plan) begin
        issue_row <= plan_issue_next;
      end
    end
  end

  // Window progress
  assign granted        = rd_req && rd_grant;
  assign rows_read_next = rows_read + {16'd0, granted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (drain_start) begin
        active <= 1'b1;
      end else if (active && drain_closed && rows_done == drain_rows) begin
        active     <= 1'b0;
        drain_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      rows_planned <= 17'd0;
      rows_read    <= 17'd0;
      rows_done    <= 17'd0;
      start_row    <= issue_row;
    end else begin
      rows_planned <= rows_planned + (plan ? {13'd0, plan_rows} : 17'd0);
      rows_read    <= rows_read_next;
      rows_done    <= rows_done + (response_q ? {13'd0, response_rows} : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_host_rows <= 18'd0;
    end else if (window_close) begin
      win_host_rows <= start_row;
    end
  end

  // Fill
  // A burst's beats may go as soon as it is planned, since an AXI4 slave may wait
  // for WVALID before it takes the address. Beats leave in order,
  // the low half of a row and then the high half. Ring reads go one row at a
  // time, and only when the row buffer is sure to be free when the data
  // returns, so the buffer captures every read without a stall. The fill sees
  // no ready input: it takes the entry at the write pointer only if that entry
  // was empty at the start of the cycle, so a fill and a take never meet on one
  // entry.
  assign beat_ready  = high_valid || buffer_valid || rd_valid;
  assign beat_last   = (beat_index == w_queue[w_queue_read]);
  assign fill        = !entry_full[entry_write] && (w_planned != 2'd0) && beat_ready;
  assign fill_entry  = {fill && entry_write, fill && !entry_write};
  assign take_row    = fill && !high_valid;
  assign last_filled = fill && beat_last;
  assign next_beat   = high_valid ? high_data : buffer_valid ? buffer_data[255:0] : rd_data[255:0];

  assign buffer_valid_next = (buffer_valid && !take_row) || (rd_valid && !(take_row && !buffer_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req        <= 1'b0;
      high_valid    <= 1'b0;
      buffer_valid  <= 1'b0;
      beat_index    <= 4'd0;
      w_queue_read  <= 1'b0;
      w_queue_write <= 1'b0;
      entry_write   <= 1'b0;
    end else begin
      if (rd_req && !rd_grant) begin
        rd_req <= 1'b1;
      end else begin
        rd_req <= active && !granted && !buffer_valid_next && (rows_read_next < drain_rows);
      end
      high_valid   <= high_valid ^ fill;
      buffer_valid <= buffer_valid_next;
      if (fill) begin
        beat_index <= beat_last ? 4'd0 : beat_index + 4'd1;
      end
      w_queue_read <= w_queue_read ^ last_filled;
      entry_write  <= entry_write ^ fill;
      if (plan) begin
        w_queue_write <= !w_queue_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      rd_row <= drain_first_row;
    end else if (granted) begin
      rd_row <= rd_row + 9'd1;
    end
    if (plan) begin
      w_queue[w_queue_write] <= {plan_rows[2:0] - 3'd1, 1'b1};
      b_queue[b_queue_write] <= plan_rows;
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (fill_entry[entry]) begin
        entry_last[entry] <= beat_last;
      end
    end
  end

  // Row buffer
  clk_gate u_buffer_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= rd_data;
  end

  // High half of the row in flight
  clk_gate u_high_gate (
    .clk     (clk),
    .en      (take_row),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_data <= buffer_valid ? buffer_data[511:256] : rd_data[511:256];
  end

  // Output buffer entries
  clk_gate u_entry_gate0 (
    .clk     (clk),
    .en      (fill_entry[0]),
    .test_en (scan_en),
    .gclk    (entry_clk[0])
  );

  clk_gate u_entry_gate1 (
    .clk     (clk),
    .en      (fill_entry[1]),
    .test_en (scan_en),
    .gclk    (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry_data0 <= next_beat;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_data1 <= next_beat;
  end

  // Take
  // The host takes the beat at the read pointer when m_axi_wvalid and
  // m_axi_wready are both high. Reset is part of both next values, so the
  // ready pin is the last select in front of each flop and an unknown pin in
  // reset still gives 0.
  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      entry_read_if[ready]   = rst_n && (entry_read ^ (ready[0] && m_axi_wvalid));
      entry_select_if[ready] = rst_n ? entry_select ^ {8{ready[0] && m_axi_wvalid}} : 8'd0;
      w_open_if[ready]       = rst_n ? w_open + {1'b0, plan} - {1'b0, ready[0] && m_axi_wvalid && m_axi_wlast} : 2'd0;
      for (int entry = 0; entry < 2; entry++) begin
        entry_full_if[ready][entry] = rst_n &&
          ((entry_full[entry] && !(ready[0] && m_axi_wvalid && entry_read == entry[0])) || fill_entry[entry]);
      end
    end
  end

  // Each of the eight equal copies of the read pointer selects 32 data bits,
  // so the select of the W data outputs, the host ports' tightest paths, sees
  // a small load
  always_ff @(posedge clk) begin
    entry_read   <= m_axi_wready ? entry_read_if[1] : entry_read_if[0];
    entry_select <= m_axi_wready ? entry_select_if[1] : entry_select_if[0];
    entry_full   <= m_axi_wready ? entry_full_if[1] : entry_full_if[0];
    w_open       <= m_axi_wready ? w_open_if[1] : w_open_if[0];
    w_planned    <= rst_n ? w_planned + {1'b0, plan} - {1'b0, last_filled} : 2'd0;
  end

  // W channel
  assign m_axi_wvalid = entry_full[entry_read];
  assign m_axi_wlast  = entry_last[entry_read];

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      m_axi_wdata[32*group +: 32] = entry_select[group] ? entry_data1[32*group +: 32] : entry_data0[32*group +: 32];
    end
  end

  // Write responses: bready stays high, so the response pins go straight to
  // flops, and HOST_HEAD moves one cycle after the response is taken
  assign response = bvalid_q && (b_queue_count != 3'd0);

  // The head and the issue row start together and move by the same bursts,
  // each of which ends at a multiple of eight rows at most, so the head's low
  // bits plus the burst's rows are at most 8 and only their carry can wrap the
  // head. With HOST_SIZE 0 the compare meets only the head's own wrap at 2^18.
  assign head_offset_sum = {1'b0, host_head_rows[2:0]} + response_rows;
  assign head_group_plus = host_head_rows[17:3] + 15'd1;
  assign head_group_last = (head_group_plus == host_size_rows[17:3]);
  assign head_next       = head_offset_sum[3] ? {head_group_last ? 15'd0 : head_group_plus, 3'd0}
                                              : {host_head_rows[17:3], head_offset_sum[2:0]};

  always_ff @(posedge clk) begin
    bresp_q <= m_axi_bresp;
    if (response) begin
      response_rows  <= b_queue[b_queue_read];
      response_error <= bresp_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q       <= 1'b0;
      m_axi_bready   <= 1'b0;
      m_axi_aresetn  <= 1'b0;
      response_q     <= 1'b0;
      axi_error      <= 1'b0;
      host_head_rows <= 18'd0;
      b_queue_count  <= 3'd0;
      b_queue_write  <= 2'd0;
      b_queue_read   <= 2'd0;
    end else begin
      bvalid_q      <= m_axi_bvalid && m_axi_bready;
      m_axi_bready  <= 1'b1;
      m_axi_aresetn <= 1'b1;
      response_q    <= response;
      axi_error     <= response_q && response_error;
      b_queue_count <= b_queue_count + {2'd0, plan} - {2'd0, response};
      if (plan) begin
        b_queue_write <= b_queue_write + 2'd1;
      end
      if (response) begin
        b_queue_read <= b_queue_read + 2'd1;
      end
      if (host_restart) begin
        host_head_rows <= 18'd0;
      end else if (response_q) begin
        host_head_rows <= head_next;
      end
    end
  end

endmodule
