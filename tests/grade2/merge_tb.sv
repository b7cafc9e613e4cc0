// Grade 2 datapath beside grade 1's on the same record streams, events written for the judge
`timescale 1ns/1ps

module merge_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  localparam int SIDES = 2;
  localparam int CHANNELS = 4;
  localparam int FIFO_ROOM = 11;
  localparam int BACKLOG_MARK = 8;
  localparam int PENDING_MAX = 48;
  string side_name [SIDES] = '{"release", "grade"};

  // Inputs shared by both sides
  logic        rst_n = 1'b0;
  logic [3:0]  chan_enable = 4'hF;
  logic [3:0]  sts_locked = 4'hF;
  logic [15:0] stall_limit = 16'd4096;
  logic        ring_full = 1'b0;
  logic        flush_req = 1'b0;

  // Each side's partitions and outputs. Each side has partition models of its
  // own, since a grade queue can stay full a cycle longer.
  logic [3:0]         rec_valid [SIDES];
  logic [3:0][511:0]  rec_data [SIDES];
  logic [3:0][4:0]    rec_len [SIDES];
  logic [3:0]         rec_ready [SIDES];
  logic [3:0]         sts_backlog [SIDES];
  logic [3:0]         ev_frame [SIDES];
  logic [3:0]         frame_in [SIDES];
  logic [3:0]         cfg_rekey [SIDES];
  logic               row_valid [SIDES];
  logic [511:0]       row_data [SIDES];
  logic [4:0]         row_words [SIDES];
  logic [4:0]         row_hdr_offset [SIDES];
  logic [3:0]         row_keys [SIDES];
  logic               row_flush [SIDES];
  logic [3:0]         taking_part [SIDES];
  logic [3:0]         stalled [SIDES];
  logic [3:0]         ev_discard [SIDES];
  logic [3:0]         ev_stall [SIDES];
  logic               ev_merged [SIDES];
  logic               ev_order_fault [SIDES];

  `define DATAPATH_PORTS(s) \
    .clk            (clk), \
    .rst_n          (rst_n), \
    .scan_en        (1'b0), \
    .rec_valid      (rec_valid[s]), \
    .rec_data       (rec_data[s]), \
    .rec_len        (rec_len[s]), \
    .rec_ready      (rec_ready[s]), \
    .sts_locked     (sts_locked), \
    .sts_backlog    (sts_backlog[s]), \
    .ev_frame       (ev_frame[s]), \
    .cfg_rekey      (cfg_rekey[s]), \
    .chan_enable    (chan_enable), \
    .stall_limit    (stall_limit), \
    .row_valid      (row_valid[s]), \
    .row_data       (row_data[s]), \
    .row_words      (row_words[s]), \
    .row_hdr_offset (row_hdr_offset[s]), \
    .row_keys       (row_keys[s]), \
    .row_flush      (row_flush[s]), \
    .ring_full      (ring_full), \
    .flush_req      (flush_req), \
    .taking_part    (taking_part[s]), \
    .stalled        (stalled[s]), \
    .ev_discard     (ev_discard[s]), \
    .ev_stall       (ev_stall[s]), \
    .ev_merged      (ev_merged[s]), \
    .ev_order_fault (ev_order_fault[s])

  tag_datapath_ref u_ref (`DATAPATH_PORTS(0));
  tag_datapath     u_grade (`DATAPATH_PORTS(1));

  // Run settings
  int     seed = 1;
  longint cycles = 100000;
  longint cycle = 0;
  int     events;
  int     late_channel = -1;

  function automatic int chance(int share, int scale = 100);
    return $urandom_range(scale - 1) < share;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    return value ^ (value >> 16);
  endfunction

  // Records of each channel, the same list for both sides
  typedef struct {
    logic [47:0] tag;
    logic [13:0] mask;
    int          words;
    longint      earliest;
  } record_t;

  record_t     records [CHANNELS][$];
  int          records_of_tag [CHANNELS][logic [47:0]][$];

  function automatic logic [511:0] record_bits(int channel, int index);
    logic [511:0] bits;
    record_t      record;
    record = records[channel][index];
    for (int word = 0; word < 16; word++)
      bits[32 * word +: 32] = mix(32'(channel) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77 + 32'(word));
    bits[47:0]  = record.tag;
    bits[61:48] = record.mask;
    bits[63:62] = 2'b00;
    return bits;
  endfunction

  // Stream settings, per phase
  int          share [CHANNELS];     // percent of slots with a frame
  int          skew [CHANNELS];      // cycles behind the slot
  int          offset [CHANNELS];    // tags ahead of the slot's tag
  int          tag_step = 1;
  int          key_share = 15;
  int          full_share = 0;       // per mille of cycles starting ring_full
  int          full_length = 1;
  int          flush_share = 0;      // per mille of cycles starting flush_req
  int          flush_length = 1;
  int          event_share = 0;      // per 10,000 cycles, a channel leaves or comes back
  bit          generating = 1'b1;

  // Slots: a frame time of the links, with one tag for every channel
  real         slot_time = 30.0;
  logic [47:0] slot_tag;
  logic [47:0] last_tag [CHANNELS];
  longint      last_earliest [CHANNELS];
  bit          first_after_gap [CHANNELS];
  bit          has_tag [CHANNELS];
  logic [3:0]  receiving;

  // Partition models: link entries into the frame FIFO, FIFO, output register
  int          next_entry [SIDES][CHANNELS];
  int          fifo [SIDES][CHANNELS][$];
  bit          out_valid [SIDES][CHANNELS];
  int          out_index [SIDES][CHANNELS];
  longint      link_free [SIDES][CHANNELS];
  int          link_phase [SIDES][CHANNELS];

  // Row parsers
  int          consumed [SIDES];
  logic [31:0] assembly [SIDES][$];
  longint      parse_errors = 0;

  task automatic note(string text);
    $fdisplay(events, "%s", text);
  endtask

  function automatic int pending_most();
    int most = 0;
    for (int s = 0; s < SIDES; s++)
      for (int c = 0; c < CHANNELS; c++)
        if (records[c].size() - next_entry[s][c] > most)
          most = records[c].size() - next_entry[s][c];
    return most;
  endfunction

  task automatic add_record(int c, record_t record, bit key);
    records_of_tag[c][record.tag].push_back(records[c].size());
    records[c].push_back(record);
    note($sformatf("L %0d %0d %h %0d", c, records[c].size() - 1, record.tag, key));
  endtask

  // Whether either side's partition still holds a record of the channel
  function automatic bit holding(int c);
    for (int s = 0; s < SIDES; s++)
      if (next_entry[s][c] < records[c].size() || fifo[s][c].size() > 0 || out_valid[s][c])
        return 1'b1;
    return 1'b0;
  endfunction

  // After a relock the link can send its last frames again, as key records.
  // Only frames that have left the partitions are sent again, since the join
  // judges a repeat against the pairs merged before it, not against an entry
  // still queued. The repeats of a directed join are marked for the judge,
  // which requires each of them to be discarded at the join.
  task automatic repeat_frames(int c, int count, bit directed = 1'b0);
    int first;
    first = records[c].size() - count;
    for (int k = first < 0 ? 0 : first; k < first + count; k++) begin
      record_t record;
      record          = records[c][k];
      record.mask     = 14'h3FFF;
      record.words    = 16;
      record.earliest = last_earliest[c] + 1;
      last_earliest[c] = record.earliest;
      add_record(c, record, 1'b1);
      if (directed)
        note($sformatf("J %0d %0d", c, records[c].size() - 1));
    end
    first_after_gap[c] = 1'b0;
  endtask

  task automatic make_slot();
    for (int c = 0; c < CHANNELS; c++) begin
      record_t record;
      logic [47:0] tag;
      bit key;
      if (!receiving[c]) begin
        first_after_gap[c] = 1'b1;
        continue;
      end
      if (!chance(share[c]))
        continue;
      tag = slot_tag + 48'(offset[c]);
      if (has_tag[c] && $signed(48'(tag - last_tag[c])) <= 0)
        tag = last_tag[c] + 48'd1;
      key = first_after_gap[c] || chance(key_share);
      record.tag = tag;
      if (key) begin
        record.mask = 14'h3FFF;
      end else begin
        record.mask = 14'($urandom);
        if (record.mask == 14'h3FFF)
          record.mask[$urandom_range(13)] = 1'b0;
        if (chance(20))
          record.mask = chance(50) ? 14'd0 : 14'h3FFE;
      end
      record.words    = 2 + $countones(record.mask);
      record.earliest = longint'(slot_time) + skew[c];
      if (record.earliest <= last_earliest[c])
        record.earliest = last_earliest[c] + 1;
      add_record(c, record, key);
      last_tag[c]        = tag;
      last_earliest[c]   = record.earliest;
      has_tag[c]         = 1'b1;
      first_after_gap[c] = 1'b0;
    end
    slot_tag += 48'(tag_step);
  endtask

  // Each side's rows back into records, checked word by word
  task automatic parse_word(int s, logic [31:0] word);
    int words;
    int channel;
    logic [47:0] tag;
    assembly[s].push_back(word);
    if (assembly[s].size() < 2)
      return;
    words = 2 + $countones(assembly[s][1][29:16]);
    if (assembly[s].size() < words)
      return;
    channel = int'(assembly[s][1][31:30]);
    tag     = {assembly[s][1][15:0], assembly[s][0]};
    if (!records_of_tag[channel].exists(tag)) begin
      parse_errors++;
      note($sformatf("R %0d %0d -1 0 %0d", s, channel, cycle));
    end else begin
      int index;
      bit good;
      index = records_of_tag[channel][tag][0];
      good  = 1'b0;
      foreach (records_of_tag[channel][tag][k]) begin
        logic [511:0] bits;
        bit same;
        bits = record_bits(channel, records_of_tag[channel][tag][k]);
        bits[63:62] = 2'(channel);
        same = records[channel][records_of_tag[channel][tag][k]].words == words;
        for (int w = 0; w < words; w++)
          if (assembly[s][w] !== bits[32 * w +: 32])
            same = 1'b0;
        if (same && !good) begin
          good  = 1'b1;
          index = records_of_tag[channel][tag][k];
        end
      end
      if (!good)
        parse_errors++;
      note($sformatf("R %0d %0d %0d %0d %0d", s, channel, index, good, cycle));
    end
    assembly[s].delete();
  endtask

  task automatic parse_row(int s);
    int last;
    last = row_flush[s] ? int'(row_words[s]) : 16;
    for (int w = consumed[s]; w < last; w++)
      parse_word(s, row_data[s][32 * w +: 32]);
    consumed[s] = row_flush[s] ? last : 0;
  endtask

  // Monitor and partition models, on the values of the cycle that ends at this edge
  logic [3:0]  last_part [SIDES];
  logic [3:0]  last_stalled [SIDES];
  logic [3:0]  last_rekey [SIDES];
  logic [33:0] last_shared = '0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      logic [33:0] shared;
      shared = {chan_enable, sts_locked, ring_full, flush_req, stall_limit, 8'd0};
      if (shared !== last_shared)
        note($sformatf("X %0d %b %b %b %b %0d", cycle, chan_enable, sts_locked, ring_full, flush_req, stall_limit));
      last_shared = shared;

      for (int s = 0; s < SIDES; s++) begin
        if (taking_part[s] !== last_part[s] || cfg_rekey[s] !== last_rekey[s] || stalled[s] !== last_stalled[s])
          note($sformatf("T %0d %0d %b %b %b", s, cycle, taking_part[s], cfg_rekey[s], stalled[s]));
        last_part[s]    = taking_part[s];
        last_stalled[s] = stalled[s];
        last_rekey[s] = cfg_rekey[s];
        if (ev_merged[s] === 1'b1)
          note($sformatf("M %0d %0d", s, cycle));
        if (ev_order_fault[s] !== 1'b0)
          note($sformatf("F %0d %0d", s, cycle));
        for (int c = 0; c < CHANNELS; c++) begin
          if (ev_discard[s][c] !== 1'b0)
            note($sformatf("D %0d %0d %0d", s, c, cycle));
          if (ev_stall[s][c] !== 1'b0)
            note($sformatf("S %0d %0d %0d", s, c, cycle));
        end
        if (row_valid[s] === 1'b1)
          parse_row(s);
        else if (row_valid[s] !== 1'b0)
          note($sformatf("U %0d %0d row_valid", s, cycle));

        for (int c = 0; c < CHANNELS; c++) begin
          frame_in[s][c] = 1'b0;
          if (out_valid[s][c] && rec_ready[s][c] === 1'b1) begin
            note($sformatf("P %0d %0d %0d %0d", s, c, out_index[s][c], cycle));
            out_valid[s][c] = 1'b0;
          end else if (out_valid[s][c] && rec_ready[s][c] !== 1'b0) begin
            note($sformatf("U %0d %0d rec_ready", s, cycle));
          end
          if (next_entry[s][c] < records[c].size() && records[c][next_entry[s][c]].earliest <= cycle &&
              fifo[s][c].size() < FIFO_ROOM && cycle >= link_free[s][c]) begin
            fifo[s][c].push_back(next_entry[s][c]);
            frame_in[s][c] = 1'b1;
            next_entry[s][c]++;
            link_phase[s][c] = (link_phase[s][c] + 1) % 4;
            link_free[s][c]  = cycle + (link_phase[s][c] == 0 ? 5 : 4);
          end
          if (!out_valid[s][c] && fifo[s][c].size() > 0) begin
            out_valid[s][c] = 1'b1;
            out_index[s][c] = fifo[s][c].pop_front();
          end
        end
      end
    end
  end

  // Phases
  typedef enum int {PHASE_LATE, PHASE_STEADY, PHASE_BACKLOG, PHASE_JOIN, PHASE_RANDOM, PHASE_END} phase_t;
  phase_t phase;
  longint phase_end = 0;
  int     backlog_left = 0;
  longint full_until = 0;
  longint flush_until = 0;
  longint absent_until [CHANNELS];
  bit     absent_unlock [CHANNELS];

  task automatic set_streams(int frame_share, int skew_most, bit ties);
    for (int c = 0; c < CHANNELS; c++) begin
      share[c]  = frame_share;
      skew[c]   = $urandom_range(skew_most);
      offset[c] = ties ? 0 : $urandom_range(4) - 2;
    end
  endtask

  // Directed joins around a carry into tag bit 24
  // Each round drops every link and brings the tags back 32 below a multiple of
  // 2**24. One group of channels leaves below it and rejoins above it with its
  // last frames again, which are behind the last merged pair with higher low 24
  // bits, so the judgement's low half borrows. The other group then does the
  // same within the block, where it does not. The groups swap for the second round.
  int          join_round = 0;
  int          join_step = 0;
  logic [3:0]  join_group;
  logic [47:0] join_carry;
  longint      join_wait;

  function automatic bit tag_reached(logic [47:0] mark);
    logic [47:0] difference;
    difference = slot_tag - mark;
    return !difference[47];
  endfunction

  function automatic bit group_holding(logic [3:0] group);
    for (int c = 0; c < CHANNELS; c++)
      if (group[c] && holding(c))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic relock_group(logic [3:0] group);
    for (int c = 0; c < CHANNELS; c++)
      if (group[c]) begin
        sts_locked[c] <= 1'b1;
        repeat_frames(c, 3, 1'b1);
      end
  endtask

  task automatic join_phase();
    case (join_step)
      // Every link down
      0: begin
        sts_locked <= 4'h0;
        join_step = 1;
      end
      1: if (!group_holding(4'hF)) begin
        join_wait = cycle + 16;
        join_step = 2;
      end

      // Back below the next carry
      2: if (cycle >= join_wait) begin
        join_carry = (slot_tag + 48'd64) | 48'hFF_FFFF;
        join_carry += 48'd1;
        slot_tag   = join_carry - 48'd32;
        sts_locked <= 4'hF;
        join_step  = 3;
      end

      // One group across the carry
      3: if (tag_reached(join_carry - 48'd8)) begin
        sts_locked <= sts_locked & ~join_group;
        join_step  = 4;
      end
      4: if (tag_reached(join_carry + 48'd24) && !group_holding(join_group)) begin
        relock_group(join_group);
        join_step = 5;
      end

      // The other group above it
      5: if (tag_reached(join_carry + 48'd64)) begin
        sts_locked <= sts_locked & join_group;
        join_step  = 6;
      end
      6: if (tag_reached(join_carry + 48'd96) && !group_holding(~join_group)) begin
        relock_group(~join_group);
        join_step = 7;
      end

      // Next round
      7: if (tag_reached(join_carry + 48'd128)) begin
        note($sformatf("W join %0d", cycle + 1));
        join_round++;
        join_group = ~join_group;
        join_step  = 0;
        if (join_round == 2) begin
          phase = PHASE_RANDOM;
          random_phase();
        end
      end
    endcase
  endtask

  task automatic random_phase();
    set_streams(100, chance(50) ? 12 : 40, chance(60));
    for (int c = 0; c < CHANNELS; c++) begin
      case ($urandom_range(5))
        0:       share[c] = 0;
        1:       share[c] = $urandom_range(60, 10);
        2:       share[c] = 90;
        default: share[c] = 100;
      endcase
      if (chance(10))
        skew[c] = $urandom_range(200, 60);
    end
    tag_step     = chance(70) ? 1 : $urandom_range(3, 2);
    key_share    = chance(30) ? 5 : 20;
    full_share   = chance(40) ? 0 : $urandom_range(20, 1);
    full_length  = $urandom_range(60, 1);
    flush_share  = chance(40) ? 0 : $urandom_range(20, 1);
    flush_length = $urandom_range(12, 1);
    event_share  = chance(30) ? 0 : $urandom_range(20, 2);
    stall_limit <= chance(40) ? 16'd4096 : (chance(10) ? 16'd0 : 16'($urandom_range(400, 16)));
    phase_end    = cycle + $urandom_range(15000, 2000);
  endtask

  // Stimulus for the next cycle, driven between edges
  always @(negedge clk) begin
    if (rst_n) begin
      // Phase plan
      if (cycle >= phase_end) begin
        case (phase)
          PHASE_LATE: begin
            chan_enable[late_channel] <= 1'b1;
            note($sformatf("W late %0d %0d", late_channel, cycle + 1));
            phase     = PHASE_STEADY;
            phase_end = cycle + 4000;
            note($sformatf("W steady %0d %0d", cycle + 1000, phase_end));
          end
          PHASE_STEADY: begin
            phase        = PHASE_BACKLOG;
            backlog_left = 6;
            phase_end    = cycle;
          end
          PHASE_BACKLOG: begin
            // ring_full holds the merge while the partitions fill, then drops
            if (backlog_left > 0) begin
              backlog_left--;
              ring_full   <= 1'b1;
              full_until   = cycle + $urandom_range(300, 120);
              phase_end    = full_until + 200;
              note($sformatf("W backlog %0d", full_until + 1));
            end else begin
              phase     = PHASE_JOIN;
              phase_end = cycles;
            end
          end
          PHASE_JOIN: ;
          PHASE_RANDOM:
            random_phase();
          PHASE_END: begin
            generating = 1'b0;
            phase_end  = cycles;
            note($sformatf("W drain %0d", cycle + 1));
          end
        endcase
      end

      if (phase == PHASE_JOIN)
        join_phase();

      // The last streams are even, so that every queue drains but the last slots'
      if (phase == PHASE_RANDOM && cycle + 8000 >= cycles) begin
        phase = PHASE_END;
        set_streams(100, 4, 1'b1);
        tag_step    = 1;
        full_share  = 0;
        flush_share = 0;
        event_share = 0;
        stall_limit <= 16'd64;
        for (int c = 0; c < CHANNELS; c++)
          if (absent_until[c] > 0)
            absent_until[c] = cycle;
        phase_end = cycle + 3000;
      end

      // Channels leave and come back by enable or lock
      for (int c = 0; c < CHANNELS; c++) begin
        if (absent_until[c] > 0 && cycle >= absent_until[c]) begin
          chan_enable[c] <= 1'b1;
          sts_locked[c]  <= 1'b1;
          absent_until[c] = 0;
          if (absent_unlock[c] && phase != PHASE_END && chance(50) && !holding(c))
            repeat_frames(c, $urandom_range(3, 1));
        end else if (absent_until[c] == 0 && chance(event_share, 10000)) begin
          absent_until[c]  = cycle + $urandom_range(3000, 50);
          absent_unlock[c] = chance(50);
          if (absent_unlock[c]) sts_locked[c] <= 1'b0;
          else                  chan_enable[c] <= 1'b0;
        end
      end
      receiving = chan_enable & sts_locked;

      // Ring full and flush requests
      if (phase != PHASE_BACKLOG || cycle >= full_until) begin
        if (cycle >= full_until && ring_full)
          ring_full <= 1'b0;
        else if (!ring_full && chance(full_share, 1000)) begin
          ring_full <= 1'b1;
          full_until = cycle + $urandom_range(full_length);
        end
      end
      if (cycle >= flush_until && flush_req)
        flush_req <= 1'b0;
      else if (!flush_req && chance(flush_share, 1000)) begin
        flush_req  <= 1'b1;
        flush_until = cycle + $urandom_range(flush_length);
      end

      // Frames of the slots that are due, unless the emulator is held back
      while (generating && slot_time <= real'(cycle)) begin
        if (pending_most() > PENDING_MAX) begin
          slot_time = real'(cycle) + 1.0;
          break;
        end
        make_slot();
        slot_time += 4.25;
      end
    end

    for (int s = 0; s < SIDES; s++)
      for (int c = 0; c < CHANNELS; c++) begin
        rec_valid[s][c]   <= out_valid[s][c];
        rec_data[s][c]    <= out_valid[s][c] ? record_bits(c, out_index[s][c]) : 512'bx;
        rec_len[s][c]     <= out_valid[s][c] ? 5'(records[c][out_index[s][c]].words) : 5'bx;
        sts_backlog[s][c] <= fifo[s][c].size() >= BACKLOG_MARK;
        ev_frame[s][c]    <= frame_in[s][c];
      end
  end

  // Tags start anywhere, often just before a wrap of the low 13 bits or of all 48
  initial begin
    string path;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("late=%d", late_channel));
    if (!$value$plusargs("events=%s", path))
      path = "merge_events.txt";
    void'($urandom(seed));
    events = $fopen(path, "w");
    if (events == 0) begin
      $display("error cannot write %s", path);
      $finish;
    end

    case ($urandom_range(2))
      0:       slot_tag = 48'hFFFF_FFFF_FFFF - 48'($urandom_range(3000, 200));
      1:       slot_tag = {35'($urandom), 13'h1FFF} - 48'($urandom_range(400));
      default: slot_tag = {16'($urandom), 32'($urandom)};
    endcase
    for (int s = 0; s < SIDES; s++)
      for (int c = 0; c < CHANNELS; c++) begin
        next_entry[s][c] = 0;
        out_valid[s][c]  = 1'b0;
        link_free[s][c]  = 0;
        link_phase[s][c] = 0;
        rec_valid[s][c]  = 1'b0;
        rec_data[s][c]   = 'x;
        rec_len[s][c]    = 'x;
        sts_backlog[s][c] = 1'b0;
        ev_frame[s][c]    = 1'b0;
        frame_in[s][c]    = 1'b0;
      end
    for (int s = 0; s < SIDES; s++) begin
      consumed[s]   = 0;
      last_part[s]  = 'x;
      last_stalled[s] = 'x;
      last_rekey[s] = 'x;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      first_after_gap[c] = 1'b1;
      has_tag[c]         = 1'b0;
      last_earliest[c]   = 0;
      absent_until[c]    = 0;
    end
    set_streams(100, 12, 1'b1);
    case ($urandom_range(2))
      0:       join_group = 4'b0011;
      1:       join_group = 4'b0101;
      default: join_group = 4'b1001;
    endcase

    // A late channel joins once the others are merging
    if (late_channel >= 0) begin
      chan_enable[late_channel] = 1'b0;
      phase     = PHASE_LATE;
      phase_end = 2500;
    end else begin
      phase     = PHASE_STEADY;
      phase_end = 4000;
      note("W steady 0 4000");
    end
    receiving = chan_enable & sts_locked;
    note($sformatf("note merge seed %0d, %0d cycles, first tag %h", seed, cycles, slot_tag));

    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    wait (cycle >= cycles);
    @(negedge clk);

    // The partial row is written when flush_req falls
    flush_req <= 1'b1;
    @(negedge clk);
    flush_req <= 1'b0;
    repeat (20) @(negedge clk);

    for (int s = 0; s < SIDES; s++)
      for (int c = 0; c < CHANNELS; c++)
        note($sformatf("Q %0d %0d %0d %0d", s, c, fifo[s][c].size() + int'(out_valid[s][c]),
                       records[c].size() - next_entry[s][c]));
    note($sformatf("E %0d", cycle));
    $fclose(events);
    $display("figure cycles %0d", cycle);
    $display("figure parse_errors %0d", parse_errors);
    for (int c = 0; c < CHANNELS; c++)
      $display("figure records_%0d %0d", c, records[c].size());
    $display("merge done");
    $finish;
  end

endmodule
