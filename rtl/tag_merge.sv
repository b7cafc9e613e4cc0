// Merge of the four channel queues in (tag, channel) order.
// Each cycle it pops the lowest head among the channels that take part, once every
// one of them has a head. The heads are compared pairwise on their low tag bits in the
// same cycle. A joining channel's entries are judged against the last merged record
// one at a time, and the heads found behind it, or found to be delta records, are
// discarded.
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

  // Queue state
  input  logic [3:0]             push,
  input  logic [3:0]             write_slot,
  input  logic [3:0]             read_slot,
  input  logic [3:0][1:0]        slot_valid,
  input  logic [3:0][1:0]        slot_key,
  input  logic [3:0][1:0][47:0]  slot_tag,
  input  logic [3:0][PICK_BITS-1:0] head_tag,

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

  function automatic logic record_before(input logic [47:0] a_tag, input logic [1:0] a_chan,
                                         input logic [47:0] b_tag, input logic [1:0] b_chan);
    logic [49:0] diff;
    diff = {a_tag, a_chan} - {b_tag, b_chan};
    return diff[49];
  endfunction

  logic [3:0]       head_valid;
  logic [3:0]       joining;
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
  logic             started;
  logic             merge_go;
  logic             last_valid;
  logic [15:0]      limit;
  logic [3:0]       enabled;
  logic [3:0]       locked;
  logic [3:0]       backlog;

  // Head order
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_col
      if (i < j) begin : g_pair
        assign head_before[i][j] = pick_before(head_tag[i], 2'(i), head_tag[j], 2'(j));
        assign head_before[j][i] = ~head_before[i][j];
      end
    end
    assign head_before[i][i] = 1'b1;
  end

  // Pick
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_valid[c] = |slot_valid[c];
      eligible[c]   = head_valid[c] & (~joining[c] | (judged[c][read_slot[c]] & ~verdict[c][read_slot[c]]));
      pick[c]       = taking_part[c];
      for (int d = 0; d < 4; d++) begin
        pick[c] = pick[c] & (~taking_part[d] | head_before[c][d]);
      end
    end
  end

  assign merge_go = started & ~ring_full & ~flush_busy & (|taking_part) & (&(~taking_part | eligible));
  assign merged   = merge_go & (|pick);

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
      merge_pop[c]    = merge_go & pick[c];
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
    logic        head_open;
    logic        next_open;
    logic        target;
    logic        judge_now;
    logic [47:0] target_tag;
    logic        target_key;
    logic        behind;

    assign head_open  = head_valid[c] & ~judged[c][read_slot[c]];
    assign next_open  = slot_valid[c][~read_slot[c]] & ~judged[c][~read_slot[c]];
    assign target     = head_open ? read_slot[c] : ~read_slot[c];
    assign judge_now  = joining[c] & (head_open | next_open);
    assign target_tag = slot_tag[c][target];
    assign target_key = slot_key[c][target];
    // A head equal to the last merged pair is a repeat after a relock, so it goes too
    assign behind     = last_valid & ~record_before(last_tag, last_chan, target_tag, 2'(c));

    for (genvar s = 0; s < 2; s++) begin : g_entry
      logic judge_entry;

      assign judge_entry = judge_now & (target == 1'(s));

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
          verdict[c][s] <= ~target_key | behind;
        end
      end
    end
  end

  // Settings and partition status, sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
      locked  <= '0;
      backlog <= '0;
    end else begin
      enabled <= chan_enable;
      locked  <= sts_locked;
      backlog <= sts_backlog;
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

  assign cfg_rekey = joining;

  // Order check
  // The select holds each merged record until the next merge, so a copy of it taken
  // every cycle holds the record merged before, in the cycle after a merge.
  logic [47:0] prev_tag;
  logic [1:0]  prev_chan;
  logic        prev_valid;
  logic        check;

  always_ff @(posedge clk) begin
    prev_tag  <= last_tag;
    prev_chan <= last_chan;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid     <= 1'b0;
      prev_valid     <= 1'b0;
      check          <= 1'b0;
      ev_order_fault <= 1'b0;
      ev_discard     <= '0;
      ev_stall       <= '0;
    end else begin
      last_valid     <= last_valid | merged;
      prev_valid     <= last_valid;
      check          <= merged;
      ev_order_fault <= check & prev_valid & ~record_before(prev_tag, prev_chan, last_tag, last_chan);
      ev_discard     <= join_discard | idle_discard;
      ev_stall       <= stall_event;
    end
  end

endmodule
