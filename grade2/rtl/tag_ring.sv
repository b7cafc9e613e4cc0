// Ring of 512 rows in two banks of four SRAMs, with the checkpoint table, the
// trigger window and its protection. Rows are written in order as the packer
// completes them, even rows to bank 0 and odd rows to bank 1, and writes win over
// drain reads on a bank. A trigger registers the requested checkpoint, and the
// lookup cycle after it reads that checkpoint's key distance from the table and
// loads the window's first row. From then on every row from the first row to the
// write row is held until the drain has read it, and ring_full stops the packer
// when fewer than four rows are free.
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
  logic [3:0]         fresh;
  logic [3:0]         key_valid;
  logic [3:0]         key_valid_next;
  logic [3:0][5:0]    key_age_at_begin;
  logic [3:0][5:0]    key_age_at_begin_next;
  logic [3:0][5:0]    offer;

  // Window
  state_t       state;
  state_t       state_next;
  logic [8:0]   trigger_row;
  logic [4:0]   request_distance;
  logic [4:0]   request_checkpoint;
  logic         lap_at_trigger;
  logic [15:0]  post_left;
  logic [15:0]  post_left_next;
  logic         post_left_zero;
  logic         post_left_zero_next;
  logic         post_left_one;
  logic         post_left_one_next;
  logic         idle;
  logic         filling_next;
  logic         last_if_full;
  logic         last_if_none;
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

  // Full flag
  logic         held_up;
  logic         held_down;
  logic         full_after_arrival;
  logic         full_after_read;
  logic         full_if_unchanged;
  logic         full_after;
  logic         protecting_after;

  // Window start
  logic [4:0]   request_group;
  logic [4:0]   request_now;
  logic [4:0]   request_after;
  logic [5:0]   key_distance;
  logic [4:0]   trigger_group;
  logic [4:0]   distance_max;
  logic [4:0]   distance_limit;
  logic         request_ok;
  logic [4:0]   key_room;
  logic         key_ok;
  logic [4:0]   start_group;
  logic [8:0]   start_row;
  logic [8:0]   start_rows_held;
  logic [8:0]   rows_from_key;
  logic [8:0]   rows_from_oldest;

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
      wr_bank <= wr_row[0];
      wr_addr <= wr_row[8:1];
    end
  end

  // An empty window reports the row before its first one as full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_words <= 5'd16;
    end else if (arrive) begin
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

  // Key ages. key_age_at_begin is the age in checkpoints that a channel's last
  // key record will have when the next checkpoint is begun, and 32 means that the
  // key is no longer in the ring. row_keys marks the channels whose key record
  // starts in the arriving row.
  assign begin_checkpoint = arrive_full && (wr_row[3:0] == 4'hF);

  // A begun checkpoint's row follows a row 15 of its group, so its index is the
  // write row's group plus one, without the arrival's carry
  assign begin_index = rst_n ? wr_row[8:4] + 5'd1 : 5'd0;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      fresh[channel]          = arrive && row_keys[channel];
      key_valid_next[channel] = key_valid[channel] || fresh[channel];
      if (fresh[channel]) begin
        key_age_at_begin_next[channel] = begin_checkpoint ? 6'd2 : 6'd1;
      end else if (begin_checkpoint && key_age_at_begin[channel] != 6'd32) begin
        key_age_at_begin_next[channel] = key_age_at_begin[channel] + 6'd1;
      end else begin
        key_age_at_begin_next[channel] = key_age_at_begin[channel];
      end

      // A channel that never sent a key has an unknown age, so it offers 0 by select
      if (taking_part[channel] && key_valid_next[channel]) begin
        offer[channel] = fresh[channel] ? 6'd1 : key_age_at_begin[channel];
      end else begin
        offer[channel] = 6'd0;
      end
    end
  end

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  // Oldest key of the taking-part channels, in pairs
  assign begin_distance = larger(larger(offer[0], offer[1]), larger(offer[2], offer[3]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 4'd0;
    end else begin
      key_valid <= key_valid_next;
    end
    key_age_at_begin <= key_age_at_begin_next;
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
  assign key_distance       = cp_key_distance[request_checkpoint];
  assign trigger_group      = trigger_row[8:4];
  assign distance_max       = (trigger_row[3:0] == 4'd0) ? 5'd30 : 5'd29;
  assign distance_limit     = (!lap_at_trigger && trigger_group < distance_max) ? trigger_group : distance_max;
  assign request_ok         = request_distance <= distance_limit;

  // The window starts at the key checkpoint when key_ok, else at the oldest
  // checkpoint in the ring. Both starts are formed beside each other so that
  // the table read meets only a compare, short sums and a select. With
  // request_ok, the room left for the key is distance_limit less
  // request_distance, and trigger_group less request_distance is
  // request_checkpoint.
  assign key_room           = distance_limit - request_distance;
  assign key_ok             = request_ok && (key_distance <= {1'b0, key_room});
  assign start_group        = key_ok ? request_checkpoint - key_distance[4:0] : trigger_group - distance_limit;
  assign start_row          = {start_group, 4'd0};

  // In the lookup wr_row still equals trigger_row, so the rows from the first row
  // up to the next write row need no subtraction. The sum is at most 481.
  assign rows_from_key      = {request_distance + key_distance[4:0], trigger_row[3:0]} + {8'd0, arrive_full};
  assign rows_from_oldest   = {distance_limit, trigger_row[3:0]} + {8'd0, arrive_full};
  assign start_rows_held    = key_ok ? rows_from_key : rows_from_oldest;

  // Protection counts. A flushed row that is later written again in full is held once.
  assign held_up   = arrive && !partial_written;
  assign held_down = rd_grant;

  always_comb begin
    held_next   = held;
    unread_next = unread;
    if (state == LOOKUP) begin
      // A row written in part at a close and filled in this cycle is counted by
      // both terms, as in release 1.1, so held stays one high for the window
      held_next   = {1'b0, start_rows_held} + {9'd0, partial_written};
      unread_next = {8'd0, start_rows_held};
    end else begin
      if (held_up) begin
        held_next = held_next + 10'd1;
      end
      if (arrive && (state == OPEN || state == CLOSING)) begin
        unread_next = unread_next + 17'd1;
      end
      if (held_down) begin
        held_next   = held_next - 10'd1;
        unread_next = unread_next - 17'd1;
      end
    end
  end

  // Full flag: held_next over 508, as a compare of held with the constant that
  // this cycle's change selects. The ends keep the ten-bit wrap of the count
  // (1023 up is 0, 0 down is 1023).
  assign full_after_arrival = (held >= 10'd508) && (held != 10'd1023);
  assign full_after_read    = (held >= 10'd510) || (held == 10'd0);
  assign full_if_unchanged  = (held >= 10'd509);

  always_comb begin
    case ({held_up, held_down})
      2'b10:   full_after = full_after_arrival;
      2'b01:   full_after = full_after_read;
      default: full_after = full_if_unchanged;
    endcase
  end

  // The lookup loads at most 482 held rows, so its flag is low and it needs no
  // term. In draining, unread_next is unread less the read.
  assign protecting_after = (state == OPEN) || (state == CLOSING) ||
                            (state == DRAIN && !drain_done && (rd_grant ? (unread != 17'd1) : (unread != 17'd0)));

  // Window end. post_left counts the full rows still to be written up to the
  // window's last full row. flush_req stays high while the packer fills that
  // row, because the ring sees a full row only a cycle after the packer has
  // completed it. A close command gives one cycle of flush_req.
  always_comb begin
    post_left_next      = post_left;
    post_left_zero_next = post_left_zero || (arrive_full && post_left_one);
    post_left_one_next  = arrive_full ? (post_left == 16'd2) : post_left_one;
    if (state == IDLE) begin
      post_left_next      = post_rows;
      post_left_zero_next = (post_rows == 16'd0);
      post_left_one_next  = (post_rows == 16'd1);
    end else if (arrive_full && post_left != 16'd0) begin
      post_left_next = post_left - 16'd1;
    end
  end

  // flush_req reaches the merge's enable and the record select's clock gate, so
  // the state's part of it is registered a cycle ahead: idle, and the last-row
  // test of lookup and open for either arrival. fire, POST_ROWS and the packer's
  // row come from registers of their own and stay combinational.
  assign flush_req = close_flush || (idle && fire && post_rows == 16'd0) || (arrive_full ? last_if_full : last_if_none);

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (fire) begin
          state_next = LOOKUP;
        end
      end
      LOOKUP: begin
        state_next = OPEN;
      end
      OPEN, CLOSING: begin
        if (row_valid && row_flush) begin
          state_next = DRAIN;
        end else if (state == OPEN && close_pending) begin
          state_next = CLOSING;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign filling_next = (state_next == LOOKUP) || (state_next == OPEN);

  // Window control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      idle         <= 1'b1;
      last_if_full <= 1'b0;
      last_if_none <= 1'b0;
    end else begin
      state        <= state_next;
      idle         <= (state_next == IDLE);
      last_if_full <= filling_next && post_left_one_next;
      last_if_none <= filling_next && post_left_zero_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
      // held has no reset, so its compare stays behind the AND
      ring_full          <= protecting_after && full_after;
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
            close_pending <= 1'b0;
          end
        end
        LOOKUP: begin
          drain_start        <= 1'b1;
          first_pending      <= 1'b1;
          set_ref_incomplete <= !key_ok;
        end
        OPEN, CLOSING: begin
          if (row_valid && row_flush) begin
            window_close     <= 1'b1;
            first_pending    <= 1'b0;
            win_first_row    <= first_row;
            win_first_offset <= first_offset;
            win_rows         <= window_rows + {16'd0, arrive};
            // The first row's offset reaches first_offset a cycle after the
            // row has gone, so a close in that cycle reads the table
            if (first_pending) begin
              win_first_offset <= (wr_row == first_row) ? row_hdr_offset[3:0] : cp_offset[first_row[8:4]];
            end
            if (arrive) begin
              win_last_row   <= wr_row;
              win_last_words <= row_words;
            end else begin
              win_last_row   <= wr_row - 9'd1;
              win_last_words <= last_words;
            end
          end else if (state == OPEN && close_pending) begin
            close_flush <= 1'b1;
          end
        end
        default: begin
          // Draining loads nothing here
        end
      endcase
    end
  end

  // Window data registers
  always_ff @(posedge clk) begin
    held           <= held_next;
    unread         <= unread_next;
    post_left      <= post_left_next;
    post_left_zero <= post_left_zero_next;
    post_left_one  <= post_left_one_next;

    // With no PRE_ROWS the requested checkpoint can be the one begun in the
    // trigger's cycle. Its entry is written at the same edge, before the lookup
    // reads it, so the table needs no bypass.
    if (state == IDLE) begin
      trigger_row        <= wr_row_next;
      request_distance   <= wr_row_next[8:4] - request_group;
      request_checkpoint <= request_group;
      lap_at_trigger     <= lap_done_next;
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
