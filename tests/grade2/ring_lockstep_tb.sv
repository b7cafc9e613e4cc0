// Grade 2 ring against grade 1's, in lockstep on one random stimulus
`timescale 1ns/1ps

module ring_lockstep_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Inputs of both rings
  logic         rst_n = 1'b0;
  logic [3:0]   taking_part = 4'hF;
  logic         fire = 1'b0;
  logic         cmd_close = 1'b0;
  logic [7:0]   pre_rows = 8'd64;
  logic [15:0]  post_rows = 16'd64;
  logic         rd_req = 1'b0;
  logic [8:0]   rd_row = 9'd0;
  logic         drain_done = 1'b0;

  typedef struct packed {
    logic         ring_full;
    logic         flush_req;
    logic         rd_grant;
    logic         rd_valid;
    logic [511:0] rd_data;
    logic         drain_start;
    logic [8:0]   drain_first_row;
    logic [16:0]  drain_rows;
    logic         drain_closed;
    logic         window_busy;
    logic [1:0]   window_state;
    logic         window_close;
    logic         set_ref_incomplete;
    logic         row_written;
    logic [8:0]   win_first_row;
    logic [3:0]   win_first_offset;
    logic [8:0]   win_last_row;
    logic [4:0]   win_last_words;
    logic [16:0]  win_rows;
  } ring_out_t;

  ring_out_t ref_out;
  ring_out_t grade_out;

  // Merged records into the packer
  logic         sel_valid = 1'b0;
  logic [511:0] sel_record = '0;
  logic [4:0]   sel_len = 5'd2;
  logic         sel_key = 1'b0;
  logic [1:0]   sel_chan = 2'd0;
  logic         flush_busy;

  logic         row_valid;
  logic [511:0] row_data;
  logic [4:0]   row_words;
  logic [4:0]   row_hdr_offset;
  logic [3:0]   row_keys;
  logic         row_flush;

  tag_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sel_valid      (sel_valid),
    .sel_record     (sel_record),
    .sel_len        (sel_len),
    .sel_key        (sel_key),
    .sel_chan       (sel_chan),
    .flush_req      (ref_out.flush_req),
    .flush_busy     (flush_busy),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_words      (row_words),
    .row_hdr_offset (row_hdr_offset),
    .row_keys       (row_keys),
    .row_flush      (row_flush)
  );


  `define RING_PORTS(out) \
    .clk                (clk), \
    .rst_n              (rst_n), \
    .scan_en            (1'b0), \
    .row_valid          (row_valid), \
    .row_data           (row_data), \
    .row_words          (row_words), \
    .row_hdr_offset     (row_hdr_offset), \
    .row_keys           (row_keys), \
    .row_flush          (row_flush), \
    .taking_part        (taking_part), \
    .ring_full          (out.ring_full), \
    .flush_req          (out.flush_req), \
    .fire               (fire), \
    .cmd_close          (cmd_close), \
    .pre_rows           (pre_rows), \
    .post_rows          (post_rows), \
    .rd_req             (rd_req), \
    .rd_row             (rd_row), \
    .rd_grant           (out.rd_grant), \
    .rd_valid           (out.rd_valid), \
    .rd_data            (out.rd_data), \
    .drain_start        (out.drain_start), \
    .drain_first_row    (out.drain_first_row), \
    .drain_rows         (out.drain_rows), \
    .drain_closed       (out.drain_closed), \
    .drain_done         (drain_done), \
    .window_busy        (out.window_busy), \
    .window_state       (out.window_state), \
    .window_close       (out.window_close), \
    .set_ref_incomplete (out.set_ref_incomplete), \
    .row_written        (out.row_written), \
    .win_first_row      (out.win_first_row), \
    .win_first_offset   (out.win_first_offset), \
    .win_last_row       (out.win_last_row), \
    .win_last_words     (out.win_last_words), \
    .win_rows           (out.win_rows)

  tag_ring_ref u_ref (`RING_PORTS(ref_out));
  tag_ring     u_grade (`RING_PORTS(grade_out));

  // Run settings
  int     seed = 1;
  longint cycles = 200000;
  longint cycle = 0;
  bit     comparing = 1'b0;
  longint mismatches = 0;
  int     shown = 0;

  localparam int STATES = 5;
  string state_name [STATES] = '{"idle", "lookup", "open", "closing", "drain"};

  // Points the stimulus must reach, counted from grade 1's registers
  localparam int POINTS = 36;
  longint reached [POINTS];
  string  point_name [POINTS];

  initial begin
    for (int held = 507; held <= 510; held++)
      for (int up = 0; up < 2; up++)
        for (int read = 0; read < 2; read++)
          point_name[(held - 507) * 4 + up * 2 + read] =
            $sformatf("held_%0d_%s_%s", held, up ? "up" : "noup", read ? "read" : "noread");
    point_name[16] = "window_longer_than_ring";
    point_name[17] = "draining_with_rows_unread";
    point_name[18] = "lookup_with_partial_row";
    point_name[19] = "pre_rows_0_checkpoint_in_trigger_cycle";
    point_name[20] = "pre_rows_new_in_trigger_cycle";
    point_name[21] = "pre_rows_new_in_lookup";
    point_name[22] = "pre_rows_new_after_lookup";
    point_name[23] = "post_rows_new_in_trigger_cycle";
    point_name[24] = "post_rows_new_in_lookup";
    point_name[25] = "post_rows_new_after_lookup";
    point_name[26] = "close_in_lookup";
    point_name[27] = "close_while_open";
    point_name[28] = "core_reset_in_trigger_cycle";
    for (int state = 0; state < STATES; state++)
      point_name[29 + state] = {"core_reset_in_", state_name[state]};
    point_name[34] = "key_age_at_32_in_new_checkpoint";
    point_name[35] = "ref_incomplete_set";
  end

  // Compare every output in every cycle from the first core reset on
  task automatic compare();
    if (ref_out !== grade_out) begin
      mismatches++;
      if (shown < 10) begin
        shown++;
        $display("mismatch cycle %0d: %s", cycle, describe(ref_out, grade_out));
      end
    end
  endtask

  function automatic string describe(ring_out_t a, ring_out_t b);
    string text = "";
    if (a.ring_full !== b.ring_full) text = {text, $sformatf(" ring_full %b/%b", a.ring_full, b.ring_full)};
    if (a.flush_req !== b.flush_req) text = {text, $sformatf(" flush_req %b/%b", a.flush_req, b.flush_req)};
    if (a.rd_grant !== b.rd_grant) text = {text, $sformatf(" rd_grant %b/%b", a.rd_grant, b.rd_grant)};
    if (a.rd_valid !== b.rd_valid) text = {text, $sformatf(" rd_valid %b/%b", a.rd_valid, b.rd_valid)};
    if (a.rd_data !== b.rd_data) text = {text, " rd_data"};
    if (a.drain_start !== b.drain_start) text = {text, $sformatf(" drain_start %b/%b", a.drain_start, b.drain_start)};
    if (a.drain_first_row !== b.drain_first_row)
      text = {text, $sformatf(" drain_first_row %0d/%0d", a.drain_first_row, b.drain_first_row)};
    if (a.drain_rows !== b.drain_rows) text = {text, $sformatf(" drain_rows %0d/%0d", a.drain_rows, b.drain_rows)};
    if (a.drain_closed !== b.drain_closed) text = {text, $sformatf(" drain_closed %b/%b", a.drain_closed, b.drain_closed)};
    if (a.window_busy !== b.window_busy) text = {text, $sformatf(" window_busy %b/%b", a.window_busy, b.window_busy)};
    if (a.window_state !== b.window_state) text = {text, $sformatf(" window_state %0d/%0d", a.window_state, b.window_state)};
    if (a.window_close !== b.window_close) text = {text, $sformatf(" window_close %b/%b", a.window_close, b.window_close)};
    if (a.set_ref_incomplete !== b.set_ref_incomplete)
      text = {text, $sformatf(" set_ref_incomplete %b/%b", a.set_ref_incomplete, b.set_ref_incomplete)};
    if (a.row_written !== b.row_written) text = {text, $sformatf(" row_written %b/%b", a.row_written, b.row_written)};
    if (a.win_first_row !== b.win_first_row) text = {text, $sformatf(" win_first_row %0d/%0d", a.win_first_row, b.win_first_row)};
    if (a.win_first_offset !== b.win_first_offset)
      text = {text, $sformatf(" win_first_offset %0d/%0d", a.win_first_offset, b.win_first_offset)};
    if (a.win_last_row !== b.win_last_row) text = {text, $sformatf(" win_last_row %0d/%0d", a.win_last_row, b.win_last_row)};
    if (a.win_last_words !== b.win_last_words)
      text = {text, $sformatf(" win_last_words %0d/%0d", a.win_last_words, b.win_last_words)};
    if (a.win_rows !== b.win_rows) text = {text, $sformatf(" win_rows %0d/%0d", a.win_rows, b.win_rows)};
    return {text, $sformatf(" (grade 1 state %0d, held %0d)", u_ref.state, u_ref.held)};
  endfunction

  // Stimulus settings, drawn again at each new phase
  int record_share;     // percent of free cycles with a merged record
  int short_records;    // percent of records of 2 to 4 words
  int read_share;       // percent of cycles in which the drain asks for its next row
  int fire_share;       // per mille of idle cycles with a trigger
  int aim_share;        // percent of checkpoint rows begun in idle that the trigger aims at
  int close_share;      // per 100,000 cycles
  int setting_share;    // per 10,000 cycles, a change of PRE_ROWS or POST_ROWS
  int reset_share;      // per 1,000,000 cycles
  int long_window;      // percent of windows longer than the ring
  int key_share [4];    // per mille of each channel's records that are key records
  longint phase_end = 0;

  function automatic int chance(int share, int scale = 100);
    return $urandom_range(scale - 1) < share;
  endfunction

  task automatic new_phase();
    record_share  = chance(30) ? 100 : $urandom_range(100, 10);
    short_records = chance(20) ? 90 : (chance(20) ? 0 : 40);
    read_share    = chance(40) ? $urandom_range(8, 1) : (chance(50) ? 100 : $urandom_range(90, 20));
    fire_share    = chance(50) ? 50 : $urandom_range(10, 1);
    aim_share     = chance(30) ? 60 : 5;
    close_share   = chance(30) ? 0 : $urandom_range(400, 10);
    setting_share = $urandom_range(200, 5);
    reset_share   = chance(20) ? 0 : $urandom_range(200, 20);
    long_window   = chance(30) ? 50 : 5;
    for (int channel = 0; channel < 4; channel++)
      key_share[channel] = chance(30) ? 0 : (chance(30) ? 1 : 150);
    phase_end     = cycle + $urandom_range(60000, 5000);
  endtask

  function automatic logic [7:0] draw_pre_rows();
    case ($urandom_range(5))
      0, 1:    return 8'd0;
      2:       return 8'(16 * $urandom_range(15));
      3:       return 8'd255;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] draw_post_rows();
    if (chance(long_window))
      return 16'($urandom_range(1500, 520));
    case ($urandom_range(4))
      0:       return 16'd0;
      1:       return 16'($urandom_range(3));
      2:       return 16'($urandom_range(480, 20));
      default: return 16'($urandom_range(40));
    endcase
  endfunction

  // Environment state, sampled at each rising edge
  logic   pop_next = 1'b0;
  logic   busy_before = 1'b0;
  logic   fired_before = 1'b0;
  bit     drain_active = 1'b0;
  bit     drain_asking = 1'b0;
  int     drain_rest = 0;
  logic [8:0]  drain_row = '0;
  logic [16:0] drain_read = '0;
  int     done_wait = -1;
  int     reset_left = 0;
  int     reset_target = -1;
  bit     reset_at_fire = 1'b0;
  int     pre_change_at = -9;
  int     post_change_at = -9;
  longint fire_cycle = -100;
  longint triggers = 0;
  longint full_cycles = 0;
  longint reset_count = 0;

  always @(posedge clk) begin
    cycle++;
    if (comparing)
      compare();

    // Points of grade 1's state
    if (rst_n) begin
      int held;
      bit up;
      bit protecting;
      held       = int'(u_ref.held);
      up         = u_ref.arrive && !u_ref.partial_written;
      protecting = u_ref.state inside {u_ref.OPEN, u_ref.CLOSING, u_ref.DRAIN};
      if (protecting && held >= 507 && held <= 510)
        reached[(held - 507) * 4 + int'(up) * 2 + int'(ref_out.rd_grant)]++;
      if (u_ref.state == u_ref.DRAIN && u_ref.unread != 0)
        reached[17]++;
      if (u_ref.state == u_ref.LOOKUP && u_ref.partial_written)
        reached[18]++;
      if (u_ref.state == u_ref.IDLE && fire && pre_rows == 8'd0 && u_ref.begin_checkpoint)
        reached[19]++;
      if (cmd_close && u_ref.state == u_ref.LOOKUP)
        reached[26]++;
      if (cmd_close && u_ref.state == u_ref.OPEN)
        reached[27]++;
      if (ref_out.window_close && ref_out.win_rows > 17'd512)
        reached[16]++;
      if (ref_out.ring_full)
        full_cycles++;
      if (ref_out.set_ref_incomplete)
        reached[35]++;
      for (int channel = 0; channel < 4; channel++)
        if (u_ref.begin_checkpoint && taking_part[channel] && u_ref.key_valid_next[channel] &&
            u_ref.key_age_next[channel] == 6'd32)
          reached[34]++;
      if (u_ref.state == u_ref.IDLE && fire)
        triggers++;
    end

    // Settings that take a new value in the trigger's cycle, in the lookup or
    // in the cycle after it
    if (rst_n && cycle - fire_cycle <= 2) begin
      int offset;
      offset = int'(cycle - fire_cycle);
      if (pre_change_at == cycle && offset >= 0) reached[20 + offset]++;
      if (post_change_at == cycle && offset >= 0) reached[23 + offset]++;
    end

    // Merge: a record in the next cycle if the ring and the packer let it pop
    pop_next = rst_n && !ref_out.ring_full && !flush_busy && chance(record_share);
    busy_before  = ref_out.window_busy;
    fired_before = fire;

    // Drain's reads, one row at a time
    if (!rst_n) begin
      drain_active = 1'b0;
      drain_asking = 1'b0;
      done_wait    = -1;
    end else begin
      if (drain_asking && ref_out.rd_grant) begin
        drain_asking = 1'b0;
        drain_row++;
        drain_read++;
        drain_rest = 1;
      end else if (drain_rest > 0) begin
        drain_rest--;
      end
      if (ref_out.drain_start) begin
        drain_active = 1'b1;
        drain_row    = ref_out.drain_first_row;
        drain_read   = '0;
        drain_asking = 1'b0;
        drain_rest   = 1;
        done_wait    = -1;
      end else if (drain_active) begin
        if (!drain_asking && drain_rest == 0 && drain_read < ref_out.drain_rows && chance(read_share))
          drain_asking = 1'b1;
        if (ref_out.drain_closed && !drain_asking && drain_read == ref_out.drain_rows && done_wait < 0)
          done_wait = chance(50) ? 0 : $urandom_range(30);
        else if (done_wait > 0)
          done_wait--;
      end
    end
  end

  // Inputs for the next cycle, driven between edges
  always @(negedge clk) begin
    logic [7:0]  next_pre;
    logic [15:0] next_post;
    bit          aim;

    if (cycle >= phase_end)
      new_phase();

    // Merged record
    sel_valid <= pop_next;
    if (pop_next) begin
      int words;
      logic [511:0] record;
      words = chance(short_records) ? $urandom_range(4, 2) : $urandom_range(16, 2);
      for (int w = 0; w < 16; w++)
        record[32 * w +: 32] = $urandom;
      sel_record <= record;
      sel_len    <= 5'(words);
      begin
        logic [1:0] channel;
        channel = 2'($urandom);
        sel_chan <= channel;
        sel_key  <= chance(key_share[channel], 1000);
      end
    end

    if (chance(2, 1000))
      taking_part <= 4'($urandom);

    // Drain
    rd_req     <= drain_active && drain_asking;
    rd_row     <= drain_row;
    drain_done <= 1'b0;
    if (drain_active && done_wait == 0) begin
      drain_done   <= 1'b1;
      drain_active  = 1'b0;
      done_wait     = -1;
    end

    // Trigger, never in two cycles in a row nor while a window was busy in
    // the cycle before. Some triggers are aimed at a checkpoint begun with
    // PRE_ROWS 0.
    aim  = pre_rows == 8'd0 && row_valid && !row_flush && u_ref.wr_row[3:0] == 4'hF && chance(aim_share);
    fire <= 1'b0;
    if (rst_n && !busy_before && !fired_before && (aim || chance(fire_share, 1000))) begin
      fire <= 1'b1;
      fire_cycle = cycle + 1;
    end

    // Window settings, often changed near a trigger
    next_pre  = pre_rows;
    next_post = post_rows;
    if (chance(setting_share, 10000)) begin
      if (chance(50)) next_pre = draw_pre_rows();
      else            next_post = draw_post_rows();
    end
    if (cycle + 1 - fire_cycle <= 2 && chance(25))
      next_pre = (chance(50) && pre_rows != 0) ? 8'd0 : draw_pre_rows();
    if (cycle + 1 - fire_cycle <= 2 && chance(25))
      next_post = draw_post_rows();
    if (next_pre != pre_rows) begin
      pre_change_at = int'(cycle + 1);
      pre_rows <= next_pre;
    end
    if (next_post != post_rows) begin
      post_change_at = int'(cycle + 1);
      post_rows <= next_post;
    end

    cmd_close <= chance(close_share, 100000) || (u_ref.state == u_ref.LOOKUP && chance(close_share > 0 ? 30 : 0));

    // Core reset, at random or aimed at a window state or a trigger's cycle
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n <= 1'b1;
    end else if (cycle > 100) begin
      bit start;
      start = 1'b0;
      if (reset_target < 0 && chance(reset_share, 1000000))
        reset_target = $urandom_range(STATES);
      if (reset_target == STATES && fire_cycle == cycle + 1) begin
        start = 1'b1;
        reset_at_fire = 1'b1;
      end else if (reset_target >= 0 && reset_target < STATES && int'(u_ref.state) == reset_target && chance(30)) begin
        start = 1'b1;
      end
      if (start) begin
        rst_n         <= 1'b0;
        reset_left     = $urandom_range(20, 1);
        reset_target   = -1;
        reset_count++;
        reached[29 + int'(u_ref.state)]++;
      end
    end
  end

  always @(posedge clk)
    if (reset_at_fire && !rst_n) begin
      reached[28]++;
      reset_at_fire = 1'b0;
    end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    new_phase();
    $display("note ring lockstep seed %0d, %0d cycles", seed, cycles);

    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    comparing = 1'b1;
    wait (cycle >= cycles);
    @(negedge clk);

    $display("figure cycles %0d", cycle);
    $display("figure mismatches %0d", mismatches);
    $display("figure triggers %0d", triggers);
    $display("figure ring_full_cycles %0d", full_cycles);
    $display("figure core_resets %0d", reset_count);
    for (int point = 0; point < POINTS; point++)
      $display("point %s %0d", point_name[point], reached[point]);
    $display("ring lockstep done");
    $finish;
  end

endmodule
