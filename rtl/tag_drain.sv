// Drain of the trigger window to the host buffer over the AXI4 write master.
// Window rows are read from the ring in order, one at a time, into a row buffer,
// and leave as two 256-bit beats each. Bursts are planned from the rows that are
// ready and the room left in the host buffer, never cross a 512-byte boundary,
// and run at most one address ahead of the data. HOST_HEAD moves on each write
// response, and the window is drained when the last row's response has come.
module tag_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Host buffer settings, clk_core
  input  logic [39:9]  host_base,
  input  logic [17:0]  host_size_rows,
  input  logic [17:0]  host_tail_rows,
  input  logic         host_restart,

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
  logic signed [19:0] free_rows;
  logic [3:0]   boundary_rows;
  logic [39:6]  plan_addr;
  logic signed [19:0] used_diff;
  logic signed [19:0] used_rows;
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
  logic [1:0]       w_granted;
  logic             aw_accept;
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
  logic [17:0]      head_sum;
  logic signed [19:0] head_wrap;

  // Beat path: row buffer, high half of the row in flight, output register
  logic         buffer_clk;
  logic [511:0] buffer_data;
  logic         buffer_valid;
  logic         output_clk;
  logic [255:0] high_data;
  logic         high_valid;
  logic         beat_ready;
  logic         granted;

  // Next state of the beat path for m_axi_wready low and high, so the pin only
  // selects between two values at each flop
  logic [1:0]       load_if;
  logic [1:0]       take_row_if;
  logic [1:0]       wvalid_if;
  logic [1:0]       high_valid_if;
  logic [1:0]       buffer_valid_if;
  logic [1:0][3:0]  beat_index_if;
  logic [1:0]       wlast_if;
  logic [1:0][1:0]  w_granted_if;
  logic [1:0]       w_queue_read_if;
  logic [1:0][1:0]  w_open_if;
  logic [1:0]       rd_req_if;
  logic             output_enable;
  logic             output_take;
  logic             output_wvalid;

  // Planner inputs
  assign used_diff = $signed({2'b00, issue_row}) - $signed({2'b00, host_tail_rows});
  assign used_rows = (used_diff < 0) ? used_diff + $signed({2'b00, host_size_rows}) : used_diff;

  always_ff @(posedge clk) begin
    ready_rows    <= drain_rows - rows_planned;
    free_rows     <= $signed({2'b00, host_size_rows}) - used_rows - 20'sd1;
    boundary_rows <= 4'd8 - {1'b0, issue_row[2:0]};
    plan_addr     <= {host_base, 3'd0} + {16'd0, issue_row};
  end

  // Burst size: to the next 512-byte boundary, within the free rows, and a
  // short burst only at the end of a closed window
  assign target_rows = (free_rows < $signed({16'd0, boundary_rows})) ? free_rows[3:0] : boundary_rows;
  assign burst_rows  = (ready_rows < {13'd0, target_rows}) ? ready_rows[3:0] : target_rows;
  assign size_ok     = (host_size_rows != 18'd0) && (free_rows > 20'sd0) && (ready_rows != 17'd0);

  // A burst never crosses a multiple of eight rows and HOST_SIZE is one, so the
  // issue row wraps exactly when it reaches HOST_SIZE
  assign issue_sum = issue_row + {14'd0, burst_rows_q};

  always_ff @(posedge clk) begin
    plan_ready      <= size_ok && (ready_rows >= {13'd0, target_rows} || drain_closed);
    burst_rows_q    <= burst_rows;
    plan_ok         <= plan_ready;
    plan_rows       <= burst_rows_q;
    plan_issue_next <= (issue_sum == host_size_rows) ? 18'd0 : issue_sum;
  end

  assign plan = plan_ok && active && (plan_hold == 3'd0) && !m_axi_awvalid && (w_open < 2'd2) && (b_queue_count < 3'd4);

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

  // A burst's beats go only after its address was taken. Beats leave in order,
  // the low half of a row and then the high half. Ring
  // reads go one row at a time, and only when the row buffer is sure to be free
  // when the data returns, so the buffer captures every read without a stall.
  assign beat_ready = high_valid || buffer_valid || rd_valid;
  assign aw_accept  = m_axi_awvalid && m_axi_awready;
  assign beat_last  = (beat_index == w_queue[w_queue_read]);

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      load_if[ready]          = (!m_axi_wvalid || ready[0]) && (w_granted != 2'd0) && beat_ready;
      take_row_if[ready]      = load_if[ready] && !high_valid;
      wvalid_if[ready]        = load_if[ready] || (m_axi_wvalid && !ready[0]);
      high_valid_if[ready]    = load_if[ready] ? !high_valid : high_valid;
      buffer_valid_if[ready]  = (buffer_valid && !take_row_if[ready]) || (rd_valid && !(take_row_if[ready] && !buffer_valid));
      beat_index_if[ready]    = beat_index;
      wlast_if[ready]         = m_axi_wlast;
      w_queue_read_if[ready]  = w_queue_read;
      w_open_if[ready]        = w_open + {1'b0, plan};
      w_granted_if[ready]     = w_granted + {1'b0, aw_accept};
      if (load_if[ready]) begin
        beat_index_if[ready] = beat_last ? 4'd0 : beat_index + 4'd1;
        wlast_if[ready]      = beat_last;
      end
      if (load_if[ready] && beat_last) begin
        w_queue_read_if[ready]  = !w_queue_read;
        w_granted_if[ready]     = w_granted_if[ready] - 2'd1;
      end
      if (ready[0] && m_axi_wvalid && m_axi_wlast) begin
        w_open_if[ready] = w_open_if[ready] - 2'd1;
      end
      if (rd_req && !rd_grant) begin
        rd_req_if[ready] = 1'b1;
      end else begin
        rd_req_if[ready] = active && !granted && !buffer_valid_if[ready] && (rows_read_next < drain_rows);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req        <= 1'b0;
      m_axi_wvalid  <= 1'b0;
      output_wvalid <= 1'b0;
      high_valid    <= 1'b0;
      buffer_valid  <= 1'b0;
      beat_index    <= 4'd0;
      w_open        <= 2'd0;
      w_granted     <= 2'd0;
      w_queue_read  <= 1'b0;
      w_queue_write <= 1'b0;
    end else begin
      rd_req        <= rd_req_if[m_axi_wready];
      m_axi_wvalid  <= wvalid_if[m_axi_wready];
      output_wvalid <= wvalid_if[m_axi_wready];
      high_valid    <= high_valid_if[m_axi_wready];
      buffer_valid  <= buffer_valid_if[m_axi_wready];
      beat_index    <= beat_index_if[m_axi_wready];
      w_open        <= w_open_if[m_axi_wready];
      w_granted     <= w_granted_if[m_axi_wready];
      w_queue_read  <= w_queue_read_if[m_axi_wready];
      if (plan) begin
        w_queue_write <= !w_queue_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    m_axi_wlast <= wlast_if[m_axi_wready];
    if (drain_start) begin
      rd_row <= drain_first_row;
    end else if (granted) begin
      rd_row <= rd_row + 9'd1;
    end
    if (plan) begin
      w_queue[w_queue_write] <= {plan_rows[2:0] - 3'd1, 1'b1};
      b_queue[b_queue_write] <= plan_rows;
    end
  end

  clk_gate u_buffer_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= rd_data;
  end

  // The gate opens when a load is possible for either value of m_axi_wready,
  // and then only a beat still waiting for the pin holds the flops. The pin is
  // kept off the enable, since the gate is clocked early and the input budget
  // does not cover it. The hold select uses its own copy of m_axi_wvalid, so
  // that synthesis does not share this 512-flop net with the beat path's next
  // state.
  assign output_enable = load_if[0] || load_if[1];
  assign output_take   = m_axi_wready || !output_wvalid;

  clk_gate u_output_gate (
    .clk     (clk),
    .en      (output_enable),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_take) begin
      if (high_valid) begin
        m_axi_wdata <= high_data;
      end else if (buffer_valid) begin
        m_axi_wdata <= buffer_data[255:0];
      end else begin
        m_axi_wdata <= rd_data[255:0];
      end
      high_data <= buffer_valid ? buffer_data[511:256] : rd_data[511:256];
    end
  end

  // Write responses: bready stays high, so the response pins go straight to
  // flops, and HOST_HEAD moves one cycle after the response is taken
  assign response  = bvalid_q && (b_queue_count != 3'd0);
  assign head_sum  = host_head_rows + {14'd0, response_rows};
  assign head_wrap = $signed({2'b00, host_head_rows}) + $signed({16'd0, response_rows}) - $signed({2'b00, host_size_rows});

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
        host_head_rows <= (head_wrap >= 0) ? head_wrap[17:0] : head_sum;
      end
    end
  end

endmodule
