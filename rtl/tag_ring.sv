// Ring of 512 rows in two banks of four SRAMs, with the checkpoint table, the
// trigger window and its protection. Rows are written in order as the packer
// completes them, even rows to bank 0 and odd rows to bank 1, and writes win over
// drain reads on a bank. A trigger picks the window's first row from the
// checkpoint table in two cycles; from then on every row from the first row to
// the write row is held until the drain has read it, and the packer is stopped
// with ring_full when fewer than four rows are free.
module tag_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Rows from the packer
  input  logic         row_valid,
  input  logic [511:0] row_data,
  input  logic [4:0]   row_words,
  input  logic [4:0]   row_hdr_offset,
  input  logic [3:0]   row_keys,
  input  logic         row_flush,
  input  logic [3:0]   taking_part,
  output logic         ring_full,
  output logic         flush_req,

  // Trigger and settings, clk_core
  input  logic         fire,
  input  logic         cmd_close,
  input  logic [7:0]   pre_rows,
  input  logic [15:0]  post_rows,

  // Drain read port; read data is valid one cycle after the grant
  input  logic         rd_req,
  input  logic [8:0]   rd_row,
  output logic         rd_grant,
  output logic         rd_valid,
  output logic [511:0] rd_data,

  // Window to the drain
  output logic         drain_start,
  output logic [8:0]   drain_first_row,
  output logic [16:0]  drain_rows,
  output logic         drain_closed,
  input  logic         drain_done,

  // Status and window registers
  output logic         window_busy,
  output logic [1:0]   window_state,
  output logic         window_close,
  output logic         set_ref_incomplete,
  output logic         row_written,
  output logic [8:0]   win_first_row,
  output logic [3:0]   win_first_offset,
  output logic [8:0]   win_last_row,
  output logic [4:0]   win_last_words,
  output logic [16:0]  win_rows
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    LOOKUP  = 3'd1,
    OPEN    = 3'd2,
    CLOSING = 3'd3,
    DRAIN   = 3'd4
  } state_t;

  // Write side
  logic         arrive;
  logic         arrive_full;
  logic         partial_written;

  logic [8:0]   wr_row;
  logic [8:0]   wr_row_next;
  logic         lap_done;
  logic         wr_pending;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [4:0]   last_words;
  logic         lap_done_next;
  logic         wdata_clk;
  logic [511:0] wdata;

  // Banks
  logic [1:0]         bank_write;
  logic [1:0]         bank_read;
  logic [1:0]         bank_ce;
  logic [1:0][7:0]    bank_addr;
  logic [1:0][511:0]  bank_rdata;
  logic               rd_bank;

  // Checkpoints
  logic [31:0][3:0]   cp_offset;
  logic [31:0][5:0]   cp_key_distance;
  logic               begin_checkpoint;
  logic [4:0]         begin_index;
  logic [5:0]         begin_distance;
  logic [3:0]         key_valid;
  logic [3:0]         key_valid_next;
  logic [3:0][5:0]    key_age;
  logic [3:0][5:0]    key_age_next;

  // Window
  state_t       state;
  logic [8:0]   trigger_row;
  logic [4:0]   request_distance;
  logic [5:0]   key_distance;
  logic         lap_at_trigger;
  logic [15:0]  post_left;
  logic [15:0]  post_left_next;
  logic         post_left_zero;
  logic         post_left_one;
  logic         filling_last;
  logic         close_flush;
  logic         close_pending;
  logic [8:0]   first_row;
  logic [3:0]   first_offset;
  logic         first_pending;
  logic [9:0]   held;
  logic [9:0]   held_next;
  logic [16:0]  unread;
  logic [16:0]  unread_next;
  logic [16:0]  window_rows;
  logic         protecting_next;

  // Window start
  logic [4:0]   request_group;
  logic [4:0]   request_now;
  logic [4:0]   request_after;
  logic [4:0]   trigger_group;
  logic [4:0]   distance_max;
  logic [4:0]   distance_limit;
  logic         request_ok;
  logic [6:0]   key_start_distance;
  logic         key_ok;
  logic [4:0]   start_distance;
  logic [8:0]   start_row;
  logic [8:0]   start_rows_held;

  assign arrive      = row_valid && (row_words != 5'd0);
  assign arrive_full = row_valid && !row_flush;
  assign wr_row_next   = wr_row + {8'd0, arrive_full};
  assign lap_done_next = lap_done || (arrive_full && wr_row == 9'd511);

  // Row write register, shared by both banks
  clk_gate u_wdata_gate (
    .clk     (clk),
    .en      (arrive),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= row_data;
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      wr_bank    <= wr_row[0];
      wr_addr    <= wr_row[8:1];
      last_words <= row_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_pending      <= 1'b0;
      wr_row          <= 9'd0;
      lap_done        <= 1'b0;
      partial_written <= 1'b0;
    end else begin
      wr_pending <= arrive;
      wr_row     <= wr_row_next;
      lap_done   <= lap_done_next;
      if (arrive_full) begin
        partial_written <= 1'b0;
      end else if (arrive && row_flush) begin
        partial_written <= 1'b1;
      end
    end
  end

  assign row_written = wr_pending;

  // Bank access: the pending write goes first, and a read of that bank waits
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = wr_pending && (wr_bank == bank[0]);
      bank_read[bank]  = rd_req && (rd_row[0] == bank[0]) && !bank_write[bank];
      bank_ce[bank]    = bank_write[bank] || bank_read[bank];
      bank_addr[bank]  = bank_write[bank] ? wr_addr : rd_row[8:1];
    end
  end

  assign rd_grant = rd_req && !(wr_pending && (wr_bank == rd_row[0]));

  ram_256x128 u_bank0_ram0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata[127:0]),
    .rdata (bank_rdata[0][127:0])
  );

  ram_256x128 u_bank0_ram1 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata[255:128]),
    .rdata (bank_rdata[0][255:128])
  );

  ram_256x128 u_bank0_ram2 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata[383:256]),
    .rdata (bank_rdata[0][383:256])
  );

  ram_256x128 u_bank0_ram3 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata[511:384]),
    .rdata (bank_rdata[0][511:384])
  );

  ram_256x128 u_bank1_ram0 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata[127:0]),
    .rdata (bank_rdata[1][127:0])
  );

  ram_256x128 u_bank1_ram1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata[255:128]),
    .rdata (bank_rdata[1][255:128])
  );

  ram_256x128 u_bank1_ram2 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata[383:256]),
    .rdata (bank_rdata[1][383:256])
  );

  ram_256x128 u_bank1_ram3 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata[511:384]),
    .rdata (bank_rdata[1][511:384])
  );

  // Read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_grant) begin
      rd_bank <= rd_row[0];
    end
  end

  assign rd_data = rd_bank ? bank_rdata[1] : bank_rdata[0];

  // Key ages count checkpoint rows begun since each channel's last key record;
  // 32 or more means the key is no longer in the ring
  assign begin_checkpoint = arrive_full && (wr_row[3:0] == 4'hF);
  assign begin_index      = rst_n ? wr_row_next[8:4] : 5'd0;

  always_comb begin
    begin_distance = 6'd0;
    for (int channel = 0; channel < 4; channel++) begin
      key_valid_next[channel] = key_valid[channel] || (arrive && row_keys[channel]);
      key_age_next[channel]   = key_age[channel];
      if (arrive && row_keys[channel]) begin
        key_age_next[channel] = 6'd0;
      end
      if (begin_checkpoint && key_age_next[channel] != 6'd32) begin
        key_age_next[channel] = key_age_next[channel] + 6'd1;
      end
      if (taking_part[channel] && key_valid_next[channel] && key_age_next[channel] > begin_distance) begin
        begin_distance = key_age_next[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 4'd0;
    end else begin
      key_valid <= key_valid_next;
    end
    key_age <= key_age_next;
  end

  // Row 0 is begun during reset, so its entry is written then
  always_ff @(posedge clk) begin
    if (arrive && wr_row[3:0] == 4'd0) begin
      cp_offset[wr_row[8:4]] <= row_hdr_offset[3:0];
    end
    if (!rst_n) begin
      cp_key_distance[begin_index] <= 6'd0;
    end else if (begin_checkpoint) begin
      cp_key_distance[begin_index] <= begin_distance;
    end
  end

  // Window start. A checkpoint counts as in the ring when it was begun since
  // reset and lies at most 480 rows behind the trigger row.
  assign request_now        = 5'((wr_row - {1'b0, pre_rows}) >> 4);
  assign request_after      = 5'((wr_row - {1'b0, pre_rows} + 9'd1) >> 4);
  assign request_group      = arrive_full ? request_after : request_now;
  assign trigger_group      = trigger_row[8:4];
  assign distance_max       = (trigger_row[3:0] == 4'd0) ? 5'd30 : 5'd29;
  assign distance_limit     = (!lap_at_trigger && trigger_group < distance_max) ? trigger_group : distance_max;
  assign request_ok         = request_distance <= distance_limit;
  assign key_start_distance = {2'd0, request_distance} + {1'b0, key_distance};
  assign key_ok             = request_ok && (key_start_distance <= {2'd0, distance_limit});
  assign start_distance     = key_ok ? key_start_distance[4:0] : distance_limit;
  assign start_row          = {trigger_group - start_distance, 4'd0};
  assign start_rows_held    = wr_row_next - start_row;

  // Protection counts
  always_comb begin
    held_next   = held;
    unread_next = unread;
    if (state == LOOKUP) begin
      held_next   = {1'b0, start_rows_held} + {9'd0, partial_written};
      unread_next = {8'd0, start_rows_held};
    end else begin
      // A flushed row that is later written again in full is held once
      if (arrive && !partial_written) begin
        held_next = held_next + 10'd1;
      end
      if (arrive && (state == OPEN || state == CLOSING)) begin
        unread_next = unread_next + 17'd1;
      end
      if (rd_grant) begin
        held_next   = held_next - 10'd1;
        unread_next = unread_next - 17'd1;
      end
    end
    protecting_next = (state == LOOKUP) || (state == OPEN) || (state == CLOSING) || (state == DRAIN && unread_next != 17'd0);
    if (state == DRAIN && drain_done) begin
      protecting_next = 1'b0;
    end
  end

  // Window end. post_left counts the full rows still to be written up to the
  // window's last full row. flush_req stays high while the packer fills that
  // row, because the ring sees a full row only a cycle after the packer has
  // completed it. A close command gives one cycle of flush_req.
  always_comb begin
    post_left_next = post_left;
    if (state == IDLE) begin
      post_left_next = post_rows;
    end else if (arrive_full && post_left != 16'd0) begin
      post_left_next = post_left - 16'd1;
    end
  end

  assign filling_last = (state == IDLE) ? (fire && post_rows == 16'd0)
                      : (state == LOOKUP || state == OPEN) && (arrive_full ? post_left_one : post_left_zero);
  assign flush_req    = filling_last || close_flush;

  // Window control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      ring_full          <= 1'b0;
      close_flush        <= 1'b0;
      drain_start        <= 1'b0;
      window_close       <= 1'b0;
      set_ref_incomplete <= 1'b0;
      first_pending      <= 1'b0;
      close_pending      <= 1'b0;
      win_first_row      <= 9'd0;
      win_first_offset   <= 4'd0;
      win_last_row       <= 9'd0;
      win_last_words     <= 5'd0;
      win_rows           <= 17'd0;
    end else begin
      ring_full          <= protecting_next && (held_next > 10'd508);
      close_flush        <= 1'b0;
      drain_start        <= 1'b0;
      window_close       <= 1'b0;
      set_ref_incomplete <= 1'b0;
      if (cmd_close && (state == LOOKUP || state == OPEN)) begin
        close_pending <= 1'b1;
      end
      if (first_pending && wr_row != first_row) begin
        first_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (fire) begin
            state         <= LOOKUP;
            close_pending <= 1'b0;
          end
        end
        LOOKUP: begin
          state              <= OPEN;
          drain_start        <= 1'b1;
          first_pending      <= 1'b1;
          set_ref_incomplete <= !key_ok;
        end
        OPEN, CLOSING: begin
          if (row_valid && row_flush) begin
            state            <= DRAIN;
            window_close     <= 1'b1;
            first_pending    <= 1'b0;
            win_first_row    <= first_row;
            win_first_offset <= first_offset;
            win_rows         <= window_rows + {16'd0, arrive};
            if (first_pending) begin
              win_first_offset <= row_hdr_offset[3:0];
            end
            if (arrive) begin
              win_last_row   <= wr_row;
              win_last_words <= row_words;
            end else begin
              win_last_row   <= wr_row - 9'd1;
              win_last_words <= last_words;
            end
          end else if (state == OPEN && close_pending) begin
            state       <= CLOSING;
            close_flush <= 1'b1;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Window data registers
  always_ff @(posedge clk) begin
    held           <= held_next;
    unread         <= unread_next;
    post_left      <= post_left_next;
    post_left_zero <= post_left_zero || (arrive_full && post_left_one);
    post_left_one  <= arrive_full ? (post_left == 16'd2) : post_left_one;
    if (state == IDLE) begin
      post_left_zero   <= (post_rows == 16'd0);
      post_left_one    <= (post_rows == 16'd1);
      trigger_row      <= wr_row_next;
      request_distance <= wr_row_next[8:4] - request_group;
      key_distance     <= arrive_full ? cp_key_distance[request_after] : cp_key_distance[request_now];
      lap_at_trigger   <= lap_done_next;
      // With no PRE_ROWS the window may start at the checkpoint begun in this
      // cycle, which is not in the table yet
      if (begin_checkpoint && pre_rows == 8'd0) begin
        key_distance <= begin_distance;
      end
    end
    if (state == LOOKUP) begin
      first_row   <= start_row;
      window_rows <= {8'd0, start_rows_held};
    end else if (arrive && (state == OPEN || state == CLOSING)) begin
      window_rows <= window_rows + 17'd1;
    end
    if (first_pending && wr_row != first_row) begin
      first_offset <= cp_offset[first_row[8:4]];
    end
  end

  assign drain_first_row = first_row;
  assign drain_rows      = window_rows;
  assign drain_closed    = (state == DRAIN);
  assign window_busy     = (state != IDLE);

  always_comb begin
    case (state)
      IDLE:    window_state = 2'd0;
      DRAIN:   window_state = 2'd3;
      default: window_state = 2'd2;
    endcase
  end

endmodule
