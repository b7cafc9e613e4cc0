// Merge of the four channel queues in (tag, channel) order.
// Each cycle it pops the lowest head among the channels that take part, once every
// one of them that is not silent has a head. Every queue entry is compared with every entry of the other
// channels a cycle ahead, so the pick only selects registered order bits, and a head
// written at the last edge is waited out for one cycle. A joining channel's entries
// are judged against the last merged record one at a time, and the heads found behind
// it, or found to be delta records, are discarded.
module tag_merge
  import mogote_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Settings and partition status
  input  logic [3:0]             chan_enable,
  input  logic [15:0]            stall_limit,
  input  logic [3:0]             sts_locked,
  input  logic [3:0]             sts_backlog,
  input  logic [3:0]             ev_frame,

  // Queue state
  input  logic [3:0]             push,
  input  logic [3:0]             write_slot,
  input  logic [3:0]             read_slot,
  input  logic [3:0][1:0]        slot_valid,
  input  logic [3:0][1:0]        slot_key,
  input  logic [3:0][1:0][47:0]  slot_tag,

  // Last merged record, held by the record select
  input  logic [47:0]            last_tag,
  input  logic [1:0]             last_chan,

  input  logic                   ring_full,
  input  logic                   flush_busy,

  output logic [3:0]             pop,
  output logic [3:0][1:0]        pick_entry,
  output logic [1:0]             pick_chan,
  output logic                   merged,

  output logic [3:0]             cfg_rekey,
  output logic [3:0]             taking_part,
  output logic [3:0]             stalled,
  output logic [3:0]             ev_discard,
  output logic [3:0]             ev_stall,
  output logic                   ev_order_fault
);

  typedef logic [PICK_BITS-1:0] pick_tag_t;

  // (a_tag, a_chan) strictly before (b_tag, b_chan), by the sign of the difference
  function automatic logic pick_before(input pick_tag_t a_tag, input logic [1:0] a_chan,
                                       input pick_tag_t b_tag, input logic [1:0] b_chan);
    logic [PICK_BITS+1:0] diff;
    diff = {a_tag, a_chan} - {b_tag, b_chan};
    return diff[PICK_BITS+1];
  endfunction

  // Sign of a - b - borrow on the high 24 tag bits, the top of a 50-bit (tag, channel)
  // difference whose low 26 bits gave the borrow
  function automatic logic high_sign(input logic [23:0] a_high, input logic [23:0] b_high,
                                     input logic borrow);
    logic [23:0] diff;
    diff = a_high - b_high - 24'(borrow);
    return diff[23];
  endfunction

  logic [3:0]       head_valid;
  logic [3:0]       joining;
  logic [3:0]       waited;
  logic [3:0]       silent;
  logic [3:0]       tail_head;
  logic [3:0]       passable;
  logic [3:0]       eligible;
  logic [3:0]       pick;
  logic [3:0]       merge_pop;
  logic [3:0]       join_discard;
  logic [3:0]       idle_discard;
  logic [3:0]       stall_event;
  logic [3:0]       stalled_next;
  logic [3:0]       part_next;
  logic [3:0][1:0]  judged;
  logic [3:0][1:0]  verdict;
  logic [3:0][3:0]  head_before;
  logic [3:0][1:0]  entry_new;
  logic [3:0]       head_new;
  logic             started;
  logic             merge_go;
  logic             last_valid;
  logic [15:0]      limit;
  logic [3:0]       enabled;
  logic [3:0]       locked;
  logic [3:0]       backlog;
  logic [3:0]       arrived;

  // Order bits
  // Each pair of entries is compared from the stored tags, whether the entries hold
  // records or not. A bit describes its entries as they were a cycle ago, so it is
  // wrong for an entry written at the last edge, and the merge waits while such an
  // entry is the head of a taking-part channel.
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_col
      if (i < j) begin : g_pair
        logic [1:0][1:0] order_bit;

        always_ff @(posedge clk) begin
          for (int s = 0; s < 2; s++) begin
            for (int u = 0; u < 2; u++) begin
              order_bit[s][u] <= pick_before(slot_tag[i][s][PICK_BITS-1:0], 2'(i),
                                             slot_tag[j][u][PICK_BITS-1:0], 2'(j));
            end
          end
        end

        assign head_before[i][j] = order_bit[read_slot[i]][read_slot[j]];
        assign head_before[j][i] = ~head_before[i][j];
      end
    end
    assign head_before[i][i] = 1'b1;
  end

  // New entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_new <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 2; s++) begin
          entry_new[c][s] <= push[c] & (write_slot[c] == 1'(s));
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_new[c] = entry_new[c][read_slot[c]];
    end
  end

  // Pick
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_valid[c] = |slot_valid[c];
      eligible[c]   = head_valid[c] & (~joining[c] | (judged[c][read_slot[c]] & ~verdict[c][read_slot[c]]));
      pick[c]       = waited[c];
      for (int d = 0; d < 4; d++) begin
        pick[c] = pick[c] & (~waited[d] | head_before[c][d]);
      end
    end
  end

  assign merge_go = started & ~ring_full & ~flush_busy & (|waited) & (&(~waited | eligible))
                  & ~(|(waited & head_new));
  assign merged   = merge_go & (|(pick & passable));

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pick_entry[c][0] = pick[c] & ~read_slot[c];
      pick_entry[c][1] = pick[c] & read_slot[c];
    end
  end

  assign pick_chan[0] = pick[1] | pick[3];
  assign pick_chan[1] = pick[2] | pick[3];

  // Pops
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      merge_pop[c]    = merge_go & pick[c] & passable[c];
      join_discard[c] = started & taking_part[c] & joining[c] & head_valid[c]
                      & judged[c][read_slot[c]] & verdict[c][read_slot[c]];
      idle_discard[c] = ~taking_part[c] & ~stalled[c] & head_valid[c];
      pop[c]          = merge_pop[c] | join_discard[c] | idle_discard[c];
    end
  end

  // Join judgement
  // One entry per channel and cycle is judged, the head first. A verdict is computed
  // from registered values and used a cycle later. It cannot go stale, because while
  // a joining head is unjudged or to be discarded nothing is merged, and whatever is
  // merged before a kept head is before every entry behind it.
  for (genvar c = 0; c < 4; c++) begin : g_judge
    logic head_open;
    logic next_open;
    logic target;
    logic judge_now;

    assign head_open = head_valid[c] & ~judged[c][read_slot[c]];
    assign next_open = slot_valid[c][~read_slot[c]] & ~judged[c][~read_slot[c]];
    assign target    = head_open ? read_slot[c] : ~read_slot[c];
    assign judge_now = joining[c] & (head_open | next_open);

    for (genvar s = 0; s < 2; s++) begin : g_entry
      logic judge_entry;
      logic low_borrow;
      logic behind_with_borrow;
      logic behind_without_borrow;
      logic judge_borrow;
      logic verdict_with_borrow;
      logic verdict_without_borrow;

      assign judge_entry = judge_now & (target == 1'(s));

      // Compare with the last merged pair, split at tag bit 24
      // Each entry has its own, so the target only enables the load. Both verdicts of
      // the high half are kept with the low half's borrow, which picks one of them in
      // the cycle of use. A head equal to the last merged pair is a repeat after a
      // relock, so it goes too.
      assign low_borrow            = {last_tag[23:0], last_chan} < {slot_tag[c][s][23:0], 2'(c)};
      assign behind_with_borrow    = last_valid & ~high_sign(last_tag[47:24], slot_tag[c][s][47:24], 1'b1);
      assign behind_without_borrow = last_valid & ~high_sign(last_tag[47:24], slot_tag[c][s][47:24], 1'b0);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          judged[c][s] <= 1'b0;
        end else if (push[c] && write_slot[c] == 1'(s)) begin
          judged[c][s] <= 1'b0;
        end else if (!joining[c]) begin
          judged[c][s] <= 1'b0;
        end else if (judge_entry) begin
          judged[c][s] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (judge_entry) begin
          judge_borrow           <= low_borrow;
          verdict_with_borrow    <= ~slot_key[c][s] | behind_with_borrow;
          verdict_without_borrow <= ~slot_key[c][s] | behind_without_borrow;
        end
      end

      assign verdict[c][s] = judge_borrow ? verdict_with_borrow : verdict_without_borrow;
    end
  end

  // Settings and partition status, sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
      locked  <= '0;
      backlog <= '0;
      arrived <= '0;
    end else begin
      enabled <= chan_enable;
      locked  <= sts_locked;
      backlog <= sts_backlog;
      arrived <= ev_frame & chan_enable;
    end
  end

  // Start
  // The start and stall timers hold the number of the current cycle of their count,
  // from 1, so a STALL_LIMIT of 0 acts as 1. Their compare with the limit is made on
  // the next count and registered, to keep it off the pick and the record inputs.
  logic [15:0] start_timer;
  logic [15:0] start_next;
  logic        start_due;
  logic        any_locked;
  logic        all_locked;

  always_ff @(posedge clk) begin
    limit <= stall_limit;
  end

  assign any_locked = |(enabled & locked);
  assign all_locked = &(~enabled | locked);
  assign start_next = (started || !any_locked) ? 16'd1 : start_timer + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started     <= 1'b0;
      start_timer <= 16'd1;
      start_due   <= 1'b0;
    end else begin
      started     <= started | (any_locked & (all_locked | start_due));
      start_timer <= start_next;
      start_due   <= start_next >= limit;
    end
  end

  // Stall
  for (genvar c = 0; c < 4; c++) begin : g_stall
    logic [15:0] timer;
    logic [15:0] timer_next;
    logic        due;
    logic        backlog_other;
    logic        waiting;

    assign backlog_other  = |(taking_part & head_valid & backlog & ~(4'b0001 << c));
    assign waiting        = started & taking_part[c] & ~head_valid[c];
    assign stall_event[c] = waiting & backlog_other & due;

    always_comb begin
      if (!waiting || stall_event[c]) begin
        timer_next = 16'd1;
      end else if (backlog_other) begin
        timer_next = timer + 16'd1;
      end else begin
        timer_next = timer;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer <= 16'd1;
        due   <= 1'b0;
      end else begin
        timer <= timer_next;
        due   <= timer_next >= limit;
      end
    end
  end

  // Tail
  // When no frame has reached an enabled channel's FIFO, no channel has been enabled
  // and nothing has backed up for the quiet time, STALL_LIMIT or 4096 whichever is
  // larger, plus 64, the merge is quiet: every record in the block reached the pins a
  // quiet time ago or more. An enable counts because the partition may keep a frame
  // whose pulse came a cycle or two before the enable reached the merge. While
  // quiet, the records in the queues become the tail, and a head may pass the silent
  // channels, whose queues have been empty for 16 cycles. Once a frame comes again,
  // only a tail record may pass them, since a silent channel's next record may be
  // older than any later one. Records that reach a queue make no cycle active, as
  // they may have waited in their partition behind a full queue.
  logic [16:0]     quiet_count;
  logic [16:0]     quiet_step;
  logic [16:0]     quiet_time;
  logic            activity;
  logic            quiet_due;
  logic [3:0][1:0] tail;
  logic [3:0][4:0] empty_run;
  logic            any_silent;

  always_ff @(posedge clk) begin
    quiet_time <= (limit > 16'd4096 ? {1'b0, limit} : 17'd4096) + 17'd64;
  end

  assign activity   = (|arrived) | (|(chan_enable & ~enabled)) | (|(taking_part & backlog));
  assign quiet_step = started ? quiet_count + {16'd0, quiet_count != 17'h1FFFF} : 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 17'd1;
      quiet_due   <= 1'b0;
    end else begin
      quiet_count <= activity ? 17'd1 : quiet_step;
      quiet_due   <= started & !activity & (quiet_step >= quiet_time);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_tail
    for (genvar s = 0; s < 2; s++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tail[c][s] <= 1'b0;
        end else if (push[c] && write_slot[c] == 1'(s)) begin
          tail[c][s] <= 1'b0;
        end else begin
          tail[c][s] <= (tail[c][s] | quiet_due) & slot_valid[c][s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        empty_run[c] <= 5'd0;
      end else if (head_valid[c]) begin
        empty_run[c] <= 5'd0;
      end else if (empty_run[c] != 5'd16) begin
        empty_run[c] <= empty_run[c] + 5'd1;
      end
    end

    assign tail_head[c] = quiet_due | tail[c][read_slot[c]];
    assign silent[c]    = taking_part[c] & ~head_valid[c] & (empty_run[c] == 5'd16);
  end

  assign any_silent = |silent;
  assign waited     = taking_part & ~silent;
  assign passable   = {4{~any_silent}} | tail_head;

  // Taking part, joining and stalled
  assign stalled_next = ((stalled & ~head_valid) | stall_event) & enabled & locked;
  assign part_next    = enabled & locked & ~stalled_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking_part <= '0;
      stalled     <= '0;
      joining     <= '0;
    end else begin
      taking_part <= part_next;
      stalled     <= stalled_next;
      for (int c = 0; c < 4; c++) begin
        joining[c] <= part_next[c] & (joining[c] ? ~merge_pop[c] : ~taking_part[c]);
      end
    end
  end

  assign cfg_rekey = joining | ~taking_part;

  // Order check
  // The select holds each merged record until the next merge, so a copy of it taken
  // every cycle holds the record merged before, in the cycle after a merge. The
  // compare is split at tag bit 24 as in the judgement, and the borrow selects the
  // fault in the next cycle, so ORDER_FAULT is still set two edges after the merge.
  logic [47:0] prev_tag;
  logic [1:0]  prev_chan;
  logic        prev_valid;
  logic        check;
  logic        order_borrow;
  logic        fault_with_borrow;
  logic        fault_without_borrow;

  always_ff @(posedge clk) begin
    prev_tag  <= last_tag;
    prev_chan <= last_chan;
  end

  always_ff @(posedge clk) begin
    order_borrow <= {prev_tag[23:0], prev_chan} < {last_tag[23:0], last_chan};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid           <= 1'b0;
      prev_valid           <= 1'b0;
      check                <= 1'b0;
      fault_with_borrow    <= 1'b0;
      fault_without_borrow <= 1'b0;
      ev_discard           <= '0;
      ev_stall             <= '0;
    end else begin
      last_valid           <= last_valid | merged;
      prev_valid           <= last_valid;
      check                <= merged;
      fault_with_borrow    <= check & prev_valid & ~high_sign(prev_tag[47:24], last_tag[47:24], 1'b1);
      fault_without_borrow <= check & prev_valid & ~high_sign(prev_tag[47:24], last_tag[47:24], 1'b0);
      ev_discard           <= join_discard | idle_discard;
      ev_stall             <= stall_event;
    end
  end

  // The borrow has no reset, so the select is an AND-OR that an unknown borrow cannot
  // pass while both faults are low
  assign ev_order_fault = (order_borrow & fault_with_borrow) | (~order_borrow & fault_without_borrow);

endmodule
