// Test programs of mogote_tb, included into the bench module

  task automatic link_step(int n, int count = 1);
    repeat (count) begin
      logic previous;
      do begin
        previous = clk_lnk[n];
        @(clk_lnk);
      end while (!(clk_lnk[n] && !previous));
    end
    #0.1;
  endtask

  task automatic link_reset_pulse(int n, int cycles, int words_after);
    link_step(n);
    rst_lnk_n[n] = 0;
    link_step(n, cycles);
    rst_lnk_n[n] = 1;
    link_force_words[n] = words_after;
  endtask

  // The host leaves the register port alone around a register reset
  task automatic host_pause();
    host_on = 0;
    while (host_busy)
      cfg_step();
  endtask

  // Frames still in flight when a channel stops taking part or its FIFO is flushed may be lost
  function automatic void allow_recent(int n, int count);
    allow_missing(n, sent[n].size() - count, sent[n].size() - 1);
  endfunction

  function automatic void stop_delivery(int n);
    allow_recent(n, 20);
    disturb(n, 1);
  endfunction

  // A core reset leaves no history: nothing completed before it may come out after it
  function automatic void forbid_history();
    for (int n = 0; n < 4; n++) begin
      stop_delivery(n);
      must_not_deliver(n, 0, frames_done[n] - 1);
    end
  endfunction

  function automatic int count_missing(int n, int first_seq, int last_seq_in);
    int missing = 0;
    for (int s = first_seq; s <= last_seq_in && s < sent[n].size(); s++)
      if (!sent[n][s].must_miss && !seen[n].exists(s))
        missing++;
    return missing;
  endfunction

  function automatic int first_seen(int n, int from_seq);
    for (int s = from_seq; s < sent[n].size(); s++)
      if (seen[n].exists(s))
        return s;
    return -1;
  endfunction

  task automatic open_long_window();
    arm_window(0, 16'hFFFF);
    ctrl_write(ctrl_chans, 1, 1, 0);
    wait_status(32'h7, WIN_OPEN, 200.0, "long window did not open");
  endtask

  task automatic close_and_check(input window_rules_t rules, input real limit_ns);
    close_window();
    wait_drained(limit_ns);
    rules.by_post = 0;
    window_check(rules);
  endtask

  // Wait until DISCARDS of a channel stops moving, so that it is in step
  task automatic wait_in_step(input int n, input real limit_ns);
    int  previous;
    int  now;
    real start = $realtime;
    read_counter(chan_reg(REG_DISCARDS, n), previous);
    forever begin
      wait_ns(40.0);
      read_counter(chan_reg(REG_DISCARDS, n), now);
      if (now == previous)
        break;
      previous = now;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("channel %0d still discarding after %0.0f ns", n, limit_ns));
        break;
      end
    end
  endtask

  // Four bad CRC in a row, then the relock on the two frames after them
  task automatic lose_lock(int n);
    int first_bad = sent[n].size();
    allow_recent(n, 20);
    link_bad_crc[n] = 4;
    while (link_bad_crc[n] != 0)
      link_step(n);
    for (int s = first_bad; s < sent[n].size(); s++)
      if (sent[n][s].bad_crc) begin
        first_bad = s;
        break;
      end
    must_not_deliver(n, first_bad + 4, first_bad + 5);
    allow_missing(n, first_bad + 6, first_bad + 20);
  endtask

  // As lose_lock, and the first two frames after the relock are bad as well
  task automatic relock_then_bad(int n);
    int last_bad;
    lose_lock(n);
    last_bad = sent[n].size() - 1;
    while (sent[n].size() < last_bad + 3)
      link_step(n);
    link_bad_crc[n] = 2;
    while (link_bad_crc[n] != 0)
      link_step(n);
  endtask

  // Lock is kept over a core reset, but no channel may report it, or take part, before
  // its FIFO handshake ends. STATUS is sampled six or seven core cycles after
  // rst_core_n rises, as the offsets of the sweep fall, and the handshakes of this
  // run end fifteen or sixteen cycles after it.
  task automatic check_no_early_lock();
    logic [31:0] status;
    cfg_step();
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'h00)
      fail($sformatf("LOCKED %b TAKING_PART %b right after rst_core_n, before the FIFO handshake ended",
                     status[11:8], status[15:12]));
  endtask

  // ---------------------------------------------------------------------------
  // Four links at line rate, a trigger, the drain, and the merge over a backlog

  task automatic test_workload();
    int            skew [4] = '{13, 0, 26, 6};
    window_rules_t rules;
    real           line_pct = 100.0;
    logic [31:0]   merged_a;
    logic [31:0]   merged_b;
    longint        cycle_a;
    longint        cycle_b;
    logic [31:0]   value;
    real           merge_pct;
    int            merge_delay = 100;
    int            merge_span = 256;

    host_size = 24'h00_0800;
    if ($value$plusargs("max_skew=%d", skew[2])) begin
      skew[0] = skew[2] / 2;
      skew[3] = skew[2] / 4;
    end
    core_step(20);
    bring_up(4'hF, skew);

    // Line rate counts from the moment the last link starts
    while (link_start_delay[0] + link_start_delay[1] + link_start_delay[2] + link_start_delay[3] != 0)
      link_step(0);
    measure_line = 1;
    wait_taking_part(4'hF, 400.0);

    // Window around a trigger on trig_in, drained while the links run
    reg_write(REG_TRIGGER, 32'h0000_8181);
    arm_window(24, 40);
    wait_status(32'h7, WIN_ARMED, 100.0, "trigger not armed");
    wait_ns(450.0);
    rules = default_rules();
    rules.pre = 24;
    rules.post = 40;
    rules.strict_keys = 1;
    rules.ref_incomplete = 0;
    rules.check_trigger_row = 1;
    rules.trigger_tag = tag_now(0);
    fire_trig_in(8'h81 | 8'(($urandom() & 32'h7E)));
    wait_drained(1500.0);
    measure_line = 0;
    window_check(rules);
    check_counter(REG_TRIGGERS, 1, "TRIGGERS");
    if (!irq)
      fail("irq low after a drained window with IRQ_ENABLE set");
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after the drain");
    reg_write(REG_IRQ_STATUS, 32'h1);
    cfg_step(4);
    if (irq)
      fail("irq still high after IRQ_STATUS was cleared");

    for (int n = 0; n < 4; n++) begin
      real pct = line_edges[n] == 0 ? 0.0 : 100.0 * real'(line_free[n]) / real'(line_edges[n]);
      note($sformatf("link %0d free to send in %0d of %0d link cycles", n, line_free[n], line_edges[n]));
      if (pct < line_pct)
        line_pct = pct;
    end
    $display("FIGURE line_rate_pct %0.2f", $floor(line_pct * 100.0) / 100.0);

    // Backlog: the host stops, the ring fills with key records and every queue backs up
    host_on = 0;
    reg_write(REG_KEY_INTERVAL, 32'd1);
    reg_write(REG_TRIGGER, 32'h0000_0000);
    arm_window(0, 16'hFFFF);
    ctrl_write(4'hF, 1, 1, 0);
    wait_status(32'h1 << ST_RING_FULL, 32'h1 << ST_RING_FULL, 2500.0, "ring never full with the host stopped");
    reg_write(REG_KEY_INTERVAL, 32'd32);
    wait_ns(150.0);
    for (int n = 0; n < 4; n++)
      if (!pcs_xoff[n])
        fail($sformatf("pcs%0d_xoff low while the ring is full", n));

    // Release the host and count merged records over 256 register cycles
    host_on = 1;
    host_sync();
    core_step(merge_delay);
    reg_read(REG_MERGED, merged_a);
    cycle_a = axil_ar_cycle;
    while (cfg_cycle < cycle_a + merge_span - 2)
      cfg_step();
    reg_read(REG_MERGED, merged_b);
    cycle_b = axil_ar_cycle;
    merge_pct = 100.0 * real'(merged_b - merged_a) / real'(2 * (cycle_b - cycle_a));
    note($sformatf("%0d records merged in %0d core cycles", merged_b - merged_a, 2 * (cycle_b - cycle_a)));
    $display("FIGURE merge_rate_pct %0d", int'(merge_pct + 0.5) > 100 ? 100 : int'($floor(merge_pct + 0.5)));
    if (merge_pct < 99.5)
      note("merge rate under one record a core cycle over the backlog");

    reg_read(REG_STATUS, value);
    if (value[2:0] != WIN_OPEN)
      fail($sformatf("backlog window not open at the end (STATUS %h)", value));
    check_clean("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic, a sweep of link resets, and all together

  task automatic test_resets();
    int            skew [4] = '{0, 5, 10, 15};
    window_rules_t rules;
    logic [31:0]   value;
    logic [31:0]   merged_before;
    logic [1:0]    resp;
    int            mark [4];

    // Every reset at its minimum, together, from the random start
    core_step(18);
    host_size = 24'h00_4000;
    bring_up(4'hF, skew);
    wait_taking_part(4'hF, 400.0);
    open_long_window();
    wait_ns(80.0);

    // rst_lnk2_n alone, with PCS words in the first cycle after it
    stop_delivery(2);
    link_reset_pulse(2, 16, 4);
    wait_taking_part(4'hF, 400.0);
    wait_in_step(2, 600.0);
    disturb(2, 0, 8);
    wait_ns(60.0);

    // rst_lnk1_n swept over the cycles of a frame's write and crossing
    for (int offset = 0; offset < 8; offset++) begin
      int done = frames_done[1];
      disturb(1, 1);
      while (frames_done[1] == done)
        link_step(1);
      link_step(1, offset);
      stop_delivery(1);
      rst_lnk_n[1] = 0;
      link_step(1, 16);
      rst_lnk_n[1] = 1;
      wait_taking_part(4'hF, 400.0);
      wait_in_step(1, 600.0);
      disturb(1, 0, 8);
      wait_ns(30.0);
    end
    rules = default_rules();
    close_and_check(rules, 3000.0);
    check_clean("link resets");

    // rst_cfg_n alone, with a register write presented as it ends
    host_pause();
    for (int n = 0; n < 4; n++) begin
      stop_delivery(n);
    end
    cfg_step();
    rst_cfg_n = 0;
    cfg_step(8);
    rst_cfg_n = 1;
    reg_write_resp(REG_KEY_INTERVAL, 32'd7, resp);
    if (resp != 2'b00)
      fail($sformatf("write after the register reset answered %0d", resp));
    expect_reg(REG_KEY_INTERVAL, 32'hFF, 32'd7, "write presented as rst_cfg_n rose");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_cfg_n");
    expect_reg(REG_WINDOW, 32'hFFFF_FFFF, 32'h0040_0040, "WINDOW after rst_cfg_n");
    expect_reg(REG_STALL_LIMIT, 32'hFFFF_FFFF, 32'd4096, "STALL_LIMIT after rst_cfg_n");
    expect_reg(REG_HOST_SIZE, 32'hFFFF_FFFF, 32'h0, "HOST_SIZE after rst_cfg_n");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after rst_cfg_n");
    wait_status(32'h0000_F007, 32'h0, 100.0, "channels still taking part with CHAN_EN reset");
    host_setup(host_base, host_size);
    host_on = 1;
    configure(4'hF, 32, 64, 64);
    ctrl_chans = 4'hF;
    wait_taking_part(4'hF, 400.0);
    for (int n = 0; n < 4; n++)
      disturb(n, 0, 12);
    wait_ns(60.0);

    // rst_core_n alone, during a burst, with accesses as it ends
    u_host.wready_pct = 25;
    open_long_window();
    begin
      int waited = 0;
      while (!(u_host.bursts_open.size() != 0 && u_host.bursts_open[0].done != 0) && waited < 2000) begin
        core_step();
        waited++;
      end
      if (waited >= 2000)
        fail("no burst in flight to cut with the core reset");
    end
    reg_read(REG_MERGED, merged_before);
    core_step();
    forbid_history();
    rst_core_n = 0;
    core_step(16);
    rst_core_n = 1;
    trig_in = 8'hFF;
    core_step();
    trig_in = 8'h00;
    u_host.wready_pct = 100;
    reg_read(REG_MERGED, value);
    if (value >= merged_before)
      fail($sformatf("MERGED %0d after the core reset, %0d before it", value, merged_before));
    if (u_host.resets_seen == 0 || u_host.cut_bursts == 0)
      fail("the host port saw no reset and no cut burst");
    expect_reg(REG_KEY_INTERVAL, 32'hFF, 32'd32, "KEY_INTERVAL kept over rst_core_n");
    expect_reg(REG_CTRL, 32'h0000_000F, 32'hF, "CHAN_EN kept over rst_core_n");
    expect_reg(REG_HOST_SIZE, 32'hFFFF_FFFF, 32'(host_size), "HOST_SIZE kept over rst_core_n");
    for (int n = 0; n < 4; n++)
      check_counter(chan_reg(REG_BAD_FRAMES, n), 0, $sformatf("BAD_FRAMES%0d after rst_core_n", n));
    wait_status(32'h7, WIN_IDLE, 200.0, "window state after rst_core_n");
    host_setup(host_base, host_size);
    wait_taking_part(4'hF, 400.0);
    for (int n = 0; n < 4; n++)
      disturb(n, 0, 12);

    // First window after the core reset: no history, so REF_INCOMPLETE
    wait_ns(60.0);
    arm_window(64, 24);
    ctrl_write(4'hF, 1, 1, 0);
    wait_drained(1500.0);
    rules = default_rules();
    rules.post = 24;
    rules.ref_incomplete = 1;
    window_check(rules);
    check_clean("core reset");
    reg_write(REG_STATUS, 32'h1 << ST_REF_INC);
    expect_reg(REG_STATUS, 32'h1 << ST_REF_INC, 32'h0, "REF_INCOMPLETE after write 1 to clear");

    // rst_core_n swept over the core cycles that read a frame from the FIFO
    for (int offset = 0; offset < 6; offset++) begin
      int done = frames_done[0];
      while (frames_done[0] == done)
        link_step(0);
      core_step(offset);
      forbid_history();
      rst_core_n = 0;
      core_step(16);
      rst_core_n = 1;
      check_no_early_lock();
      host_setup(host_base, host_size);
      wait_taking_part(4'hF, 400.0);
      for (int n = 0; n < 4; n++)
        disturb(n, 0, 12);
      wait_ns(40.0);
      arm_window(0, 8);
      ctrl_write(4'hF, 1, 1, 0);
      wait_drained(800.0);
      rules = default_rules();
      rules.pre = 0;
      rules.post = 8;
      window_check(rules);
    end
    check_clean("core reset sweep");

    // All resets together, each at its minimum
    host_pause();
    link_step(0);
    forbid_history();
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_lnk_n = 4'h0;
    link_step(0, 17);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_lnk_n = 4'hF;
    cfg_step(4);
    host_setup(host_base, host_size);
    host_on = 1;
    configure(4'hF, 32, 64, 64);
    ctrl_chans = 4'hF;
    wait_taking_part(4'hF, 400.0);
    for (int n = 0; n < 4; n++)
      disturb(n, 0, 12);
    wait_ns(80.0);
    arm_window(8, 24);
    ctrl_write(4'hF, 1, 1, 0);
    wait_drained(1500.0);
    rules = default_rules();
    rules.pre = 8;
    rules.post = 24;
    window_check(rules);
    check_clean("all resets");
  endtask

  // ---------------------------------------------------------------------------
  // Bad CRC, bad sync, a word slip, false sync in hunt and bad frames after a relock

  task automatic test_lock();
    int            skew [4] = '{0, 3, 6, 9};
    window_rules_t rules;
    int            first_bad;

    core_step(20);
    bring_up(4'hF, skew);
    wait_taking_part(4'hF, 400.0);
    open_long_window();
    wait_ns(60.0);

    // Link 0: single, double and triple bad CRC keep lock
    link_bad_crc[0] = 1;
    wait_ns(30.0);
    link_bad_crc[0] = 1;
    wait_ns(30.0);
    link_bad_crc[0] = 2;
    wait_ns(40.0);
    link_bad_crc[0] = 3;
    wait_ns(50.0);

    // A bad sync word while locked is a bad frame at its own position, not a word to skip
    link_bad_sync[0] = 1;
    wait_ns(30.0);
    check_counter(chan_reg(REG_BAD_FRAMES, 0), 8, "BAD_FRAMES0");
    check_counter(chan_reg(REG_LOCK_LOSSES, 0), 0, "LOCK_LOSSES0");

    // Link 1: a bad sync word, then four in a row lose lock
    link_bad_sync[1] = 1;
    wait_ns(30.0);
    first_bad = sent[1].size();
    allow_recent(1, 20);
    link_bad_sync[1] = 4;
    wait_ns(40.0);
    for (int s = first_bad; s < sent[1].size(); s++)
      if (sent[1][s].bad_sync) begin
        first_bad = s;
        break;
      end
    must_not_deliver(1, first_bad + 4, first_bad + 5);
    allow_missing(1, first_bad + 6, first_bad + 20);

    // Link 2: one stray word inside a frame breaks alignment
    link_slip[2] = 1;
    wait_ns(60.0);
    first_bad = link_slip_seq[2];
    allow_missing(2, first_bad - 20, first_bad - 1);
    must_not_deliver(2, first_bad, first_bad + 5);
    allow_missing(2, first_bad + 6, first_bad + 20);

    // Link 3: four bad CRC, then a false sync word while it hunts
    first_bad = sent[3].size();
    allow_recent(3, 20);
    link_bad_crc[3] = 4;
    link_false_sync[3] = 0;
    wait_ns(8.0);
    while (link_bad_crc[3] != 0)
      link_step(3);
    link_false_sync[3] = 1;
    wait_ns(60.0);
    for (int s = first_bad; s < sent[3].size(); s++)
      if (sent[3][s].bad_crc) begin
        first_bad = s;
        break;
      end

    // The stray word and the next three make a bad candidate; hunt resumes after its word 3
    must_not_deliver(3, first_bad + 4, first_bad + 6);
    allow_missing(3, first_bad + 7, first_bad + 20);

    wait_taking_part(4'hF, 400.0);
    for (int n = 1; n < 4; n++)
      wait_in_step(n, 400.0);
    wait_ns(60.0);
    check_counter(chan_reg(REG_BAD_FRAMES, 1), 5, "BAD_FRAMES1");
    check_counter(chan_reg(REG_LOCK_LOSSES, 1), 1, "LOCK_LOSSES1");
    check_counter(chan_reg(REG_BAD_FRAMES, 2), 4, "BAD_FRAMES2");
    check_counter(chan_reg(REG_LOCK_LOSSES, 2), 1, "LOCK_LOSSES2");
    check_counter(chan_reg(REG_BAD_FRAMES, 3), 4, "BAD_FRAMES3");
    check_counter(chan_reg(REG_LOCK_LOSSES, 3), 1, "LOCK_LOSSES3");
    check_counter(chan_reg(REG_BAD_FRAMES, 0), 8, "BAD_FRAMES0");
    check_counter(chan_reg(REG_LOCK_LOSSES, 0), 0, "LOCK_LOSSES0");

    // Link 0 loses lock too. Link 3 relocks and meets two bad frames at once,
    // which must not start a run of four.
    lose_lock(0);
    relock_then_bad(3);
    wait_taking_part(4'hF, 400.0);
    wait_in_step(0, 400.0);
    wait_in_step(3, 400.0);
    wait_ns(60.0);
    check_counter(chan_reg(REG_BAD_FRAMES, 0), 12, "BAD_FRAMES0 after its lock loss");
    check_counter(chan_reg(REG_LOCK_LOSSES, 0), 1, "LOCK_LOSSES0 after its lock loss");
    check_counter(chan_reg(REG_BAD_FRAMES, 3), 10, "BAD_FRAMES3 after two bad frames behind a relock");
    check_counter(chan_reg(REG_LOCK_LOSSES, 3), 2, "LOCK_LOSSES3 after two bad frames behind a relock");

    rules = default_rules();
    close_and_check(rules, 3000.0);
    check_clean("lock");
  endtask

  // ---------------------------------------------------------------------------
  // A channel enabled in mid-traffic, one relocking far behind, one disabled

  task automatic test_join();
    int            skew [4] = '{0, 4, 8, 12};
    window_rules_t rules;
    int            enable_seq;
    int            rewind_seq;
    int            lost_seq;
    int            disable_seq;
    int            enable1_seq;
    int            discards [4];
    int            missing;

    core_step(20);
    disturb(3, 1);
    bring_up(4'b0111, skew);
    ctrl_chans = 4'b0111;
    wait_taking_part(4'b0111, 400.0);
    open_long_window();
    wait_ns(60.0);

    // Channel 3 enabled in mid-traffic
    enable_seq = last_seq(3);
    ctrl_write(4'hF, 0, 0, 0);
    must_not_deliver(3, 0, enable_seq - 6);
    wait_taking_part(4'hF, 400.0);
    wait_in_step(3, 400.0);
    disturb(3, 0, 8);
    wait_ns(60.0);

    // Channel 2 loses lock and comes back 1,000 tag cycles behind the others
    allow_recent(2, 20);
    lost_seq = sent[2].size() - 20;
    disturb(2, 1);
    link_bad_crc[2] = 4;
    while (link_bad_crc[2] != 0)
      link_step(2);
    while (pcs_word[2] != 4)
      link_step(2);
    link_send[2] = 0;
    link_step(2, 24);
    rewind_seq = sent[2].size();
    link_next_tag[2] = ((tag_now(0) - 48'd1000) & ~48'd3) | 48'd2;
    link_tag_step[2] = 48'd20;
    link_send[2] = 1;
    wait_taking_part(4'hF, 600.0);
    wait_in_step(2, 1000.0);
    link_tag_step[2] = 48'd4;
    disturb(2, 0, 8);
    wait_ns(80.0);

    // Channel 1 disabled for a while
    disable_seq = last_seq(1);
    stop_delivery(1);
    ctrl_write(4'b1101, 0, 0, 0);
    wait_ns(80.0);
    enable1_seq = last_seq(1);
    must_not_deliver(1, disable_seq + 6, enable1_seq - 6);
    ctrl_write(4'hF, 0, 0, 0);
    wait_taking_part(4'hF, 400.0);
    wait_in_step(1, 400.0);
    disturb(1, 0, 8);
    wait_ns(60.0);

    for (int n = 0; n < 4; n++)
      read_counter(chan_reg(REG_DISCARDS, n), discards[n]);
    rules = default_rules();
    close_and_check(rules, 3000.0);

    // Every record of the rejoining channel that went missing was counted
    missing = count_missing(2, lost_seq, first_seen(2, rewind_seq) - 1);
    note($sformatf("channel 2 rejoined at frame %0d after %0d missing, DISCARDS2 %0d", first_seen(2, rewind_seq), missing, discards[2]));
    if (first_seen(2, rewind_seq) < 0)
      fail("channel 2 never rejoined");
    else if (missing - 2 != discards[2])
      fail($sformatf("channel 2 lost %0d records after relock, DISCARDS2 counts %0d", missing - 2, discards[2]));
    if (discards[2] < 40)
      fail($sformatf("DISCARDS2 is %0d for a channel that relocked 1,000 tag cycles behind", discards[2]));
    if (first_seen(3, enable_seq - 5) < 0)
      fail("channel 3 never delivered after its enable");
    note($sformatf("DISCARDS %0d %0d %0d %0d", discards[0], discards[1], discards[2], discards[3]));
    if (discards[0] != 0)
      fail($sformatf("DISCARDS0 is %0d for a channel that stayed in step", discards[0]));
    check_clean("join");
  endtask

  // ---------------------------------------------------------------------------
  // XOFF at the mark, a stalled link that leaves and rejoins, a shared pause

  task automatic test_stall();
    int            skew [4] = '{4, 8, 12, 0};
    window_rules_t rules;
    logic [47:0]   last_tag3;
    int            pause_seq;
    int            discards;
    int            missing;
    logic [31:0]   status;
    logic [47:0]   hold_tag;

    core_step(20);
    bring_up(4'hF, skew);
    wait_taking_part(4'hF, 400.0);
    open_long_window();
    wait_ns(60.0);

    // Every link stops at one tag, so that nothing is held
    hold_tag = tag_now(0);
    for (int n = 1; n < 4; n++)
      if (is_after(tag_now(n), 2'd0, hold_tag, 2'd0))
        hold_tag = tag_now(n);
    hold_tag += 48'd16;
    stop_tag = hold_tag;
    stop_at_tag = 1;
    while (link_send[0] || link_send[1] || link_send[2] || link_send[3])
      link_step(0);
    reg_write(REG_STALL_LIMIT, 32'd1);

    // Links 0 to 2 run 11 frames ahead of the paused link 3, which leaves 7 in each FIFO,
    // one below the mark. No backlog may be reported, so link 3 must not stall even at a
    // STALL_LIMIT of 1. Four rounds of 7 frames take the FIFO pointers once round their
    // range, wrap included.
    for (int round = 0; round < 4; round++) begin
      stop_tag = hold_tag + 48'd44;
      for (int n = 0; n < 3; n++) begin
        link_frame_gap[n] = 8;
        link_send[n] = 1;
      end
      while (link_send[0] || link_send[1] || link_send[2])
        link_step(0);
      wait_ns(40.0);
      for (int n = 0; n < 3; n++)
        if (pcs_xoff[n])
          fail($sformatf("pcs%0d_xoff high with 11 frames held behind link 3", n));
      reg_read(REG_STATUS, status);
      if (status[15:12] != 4'hF || status[19:16] != 4'h0)
        fail($sformatf("TAKING_PART %b STALLED %b with 11 frames held, below the mark", status[15:12], status[19:16]));

      // Link 3 sends 7, which leaves 4 held
      hold_tag += 48'd28;
      stop_tag = hold_tag;
      link_send[3] = 1;
      while (link_send[3])
        link_step(3);
    end
    check_counter(REG_STALLS + 12'd12, 0, "STALLS3 with FIFOs below the mark");

    // All links run again
    stop_at_tag = 0;
    reg_write(REG_STALL_LIMIT, 32'd4096);
    for (int n = 0; n < 4; n++) begin
      link_frame_gap[n] = 0;
      link_send[n] = 1;
    end
    wait_ns(100.0);

    // Link 3 pauses; records of link 0 after its last tag are held
    while (pcs_word[3] != 4)
      link_step(3);
    link_send[3] = 0;
    pause_seq = sent[3].size();
    last_tag3 = sent[3][pause_seq - 1].tag;
    disturb(3, 1);
    probe_tag = last_tag3;
    probe_chan = 2'd3;
    probe_link = 0;
    probe_held = 0;
    for (int s = 0; s < frames_done[0]; s++)
      if (is_after(sent[0][s].tag, 2'd0, last_tag3, 2'd3))
        probe_held++;
    link_frame_gap[0] = 20;
    probe_on = 1;
    wait_ns(400.0);
    probe_on = 0;
    link_frame_gap[0] = 0;
    if (!probe_seen)
      fail($sformatf("pcs0_xoff never rose with %0d frames held", probe_held));
    else
      note($sformatf("pcs0_xoff rose %0d link clocks after held frame %0d", probe_latency, probe_held));

    // After STALL_LIMIT the paused channel leaves
    reg_write(REG_STALL_LIMIT, 32'd300);
    wait_status(32'h1 << 19, 32'h1 << 19, 800.0, "channel 3 not stalled");
    check_counter(REG_STALLS + 12'd12, 1, "STALLS3");
    reg_read(REG_STATUS, status);
    if (status[15:12] != 4'b0111)
      fail($sformatf("TAKING_PART %b after channel 3 stalled", status[15:12]));
    wait_ns(60.0);

    // It rejoins once a record reaches its queue and catches up
    link_tag_step[3] = 48'd12;
    link_send[3] = 1;
    wait_taking_part(4'hF, 600.0);
    wait_in_step(3, 1500.0);
    link_tag_step[3] = 48'd4;
    disturb(3, 0, 8);
    wait_ns(60.0);

    // A pause that all links share longer than STALL_LIMIT removes nobody
    for (int n = 0; n < 4; n++)
      link_pause[n] = 420;
    wait_ns(430.0);
    reg_read(REG_STATUS, status);
    if (status[15:12] != 4'hF || status[19:16] != 4'b0000)
      fail($sformatf("shared pause changed TAKING_PART %b STALLED %b", status[15:12], status[19:16]));
    for (int n = 0; n < 3; n++)
      check_counter(REG_STALLS + 12'(4 * n), 0, $sformatf("STALLS%0d after the shared pause", n));
    check_counter(REG_STALLS + 12'(4 * 3), 1, "STALLS3 after the shared pause");
    wait_ns(80.0);

    read_counter(chan_reg(REG_DISCARDS, 3), discards);
    rules = default_rules();
    close_and_check(rules, 3000.0);
    missing = count_missing(3, pause_seq, first_seen(3, pause_seq) - 1);
    note($sformatf("channel 3 rejoined at frame %0d after %0d missing, DISCARDS3 %0d", first_seen(3, pause_seq), missing, discards));
    if (missing != discards)
      fail($sformatf("channel 3 lost %0d records when it rejoined, DISCARDS3 counts %0d", missing, discards));
    check_clean("stall");
  endtask

  // ---------------------------------------------------------------------------
  // 2,000 link cycles of arrival skew, 2,044 of tag skew, tag wraps and ties

  task automatic test_skew();
    int            skew [4] = '{0, 0, 2000, 3};
    window_rules_t rules;
    logic [47:0]   base = 48'hFFFF_FFFF_E3E9;

    // Channel 1 starts 2,044 tags behind, across a multiple of 8,192 in the low bits
    for (int n = 0; n < 4; n++)
      link_next_tag[n] = base;
    link_next_tag[1] = base - 48'd2044;
    link_tag_step[1] = 48'd64;
    core_step(20);
    host_size = 24'h00_4000;
    bring_up(4'hF, skew);
    open_long_window();
    for (int n = 0; n < 4; n++)
      link_greedy[n] = 1;

    // The leaders fill up and wait for link 2, each using its whole allowance after XOFF
    wait_ns(900.0);
    for (int n = 0; n < 4; n++)
      if (n != 2 && !pcs_xoff[n])
        fail($sformatf("pcs%0d_xoff low while link 2 has not started", n));
    while (is_after(base, 2'd0, link_next_tag[1], 2'd0))
      wait_ns(2.0);
    link_tag_step[1] = 48'd4;
    wait_taking_part(4'hF, 2000.0);
    wait_ns(200.0);

    // Frames of 128 cycles from one tag on, so that every link crosses the 48-bit wrap
    step_switch_tag = tag_now(0) + 48'd40;
    step_switch_step = 48'd128;
    step_switch = 1;
    wait_ns(360.0);
    rules = default_rules();
    close_and_check(rules, 3000.0);
    if (tag_now(0) > 48'h0000_0001_0000)
      fail("the run did not cross the 48-bit tag wrap");
    check_clean("skew");
  endtask

  // ---------------------------------------------------------------------------
  // Windows: incomplete reference, mid-record start, key checkpoint, close, padding

  task automatic test_windows();
    int            skew [4] = '{0, 6, 12, 18};
    window_rules_t rules;
    logic [31:0]   value;
    logic [31:0]   triggers;
    logic [31:0]   head;
    int            nonzero_offsets = 0;
    int            went_back = 0;

    for (int n = 0; n < 4; n++) begin
      link_mode[n] = DATA_FIXED;
      link_changes[n] = 3;
    end
    core_step(20);
    host_size = 24'h00_4000;
    bring_up(4'hF, skew);
    reg_write(REG_KEY_INTERVAL, 32'd64);
    wait_taking_part(4'hF, 400.0);

    // Early window: its requested start was never written
    wait_ns(40.0);
    reg_write(REG_TRIGGER, 32'h0000_0404);
    arm_window(64, 8);
    fire_trig_in(8'h04);
    wait_drained(800.0);
    rules = default_rules();
    rules.post = 8;
    rules.key_interval = 64;
    rules.ref_incomplete = 1;
    window_check(rules);
    reg_write(REG_STATUS, 32'h1 << ST_REF_INC);
    expect_reg(REG_STATUS, 32'h1 << ST_REF_INC, 32'h0, "REF_INCOMPLETE after write 1 to clear");

    // Two windows with history: key checkpoint and mid-record starts
    for (int i = 0; i < 2; i++) begin
      wait_ns(i == 0 ? 450.0 : 150.0);
      arm_window(8, 16);
      fire_trig_in(8'h04);
      wait_drained(1200.0);
      rules = default_rules();
      rules.pre = 8;
      rules.post = 16;
      rules.key_interval = 64;
      rules.strict_keys = 1;
      rules.ref_incomplete = 0;
      window_check(rules);
      if (win_first_offset != 0)
        nonzero_offsets++;
      if (win_start_rel >= 16)
        went_back++;
    end
    note($sformatf("%0d of 2 windows started mid-record, %0d went back to a key checkpoint", nonzero_offsets, went_back));
    if (went_back == 0)
      fail("no window went back from its requested start to a key checkpoint");

    // SW_TRIG and trig_in together give one trigger; links stop; CLOSE writes the partial row
    reg_read(REG_TRIGGERS, triggers);
    arm_window(4, 200);
    expect_reg(REG_WIN_FIRST, 32'hFFFF_FFFF, {12'd0, 4'(win_first_offset), 7'd0, 9'(win_first_row)}, "WIN_FIRST kept while armed");
    expect_reg(REG_WIN_ROWS, 32'hFFFF_FFFF, 32'(win_row_count), "WIN_ROWS kept while armed");
    fork
      ctrl_write(4'hF, 1, 1, 0);
      begin
        core_step(2);
        trig_in = 8'h04;
        core_step(8);
        trig_in = 8'h00;
      end
    join
    wait_ns(60.0);
    ctrl_write(4'hF, 1, 1, 0);
    wait_ns(20.0);
    check_counter(REG_TRIGGERS, triggers + 1, "TRIGGERS after SW_TRIG, trig_in and a trigger while open");
    stop_links();
    wait_ns(60.0);
    close_window();
    wait_drained(1200.0);
    rules = default_rules();
    rules.pre = 4;
    rules.by_post = 0;
    rules.key_interval = 64;
    window_check(rules);
    if (win_last_words == 16)
      note("the closed window's last row happened to be full");

    // CLOSE with no window open changes nothing
    reg_read(REG_HOST_HEAD, head);
    close_window();
    wait_ns(40.0);
    reg_read(REG_STATUS, value);
    if (value[2:0] != WIN_IDLE && value[2:0] != WIN_ARMED)
      fail($sformatf("STATUS %h after CLOSE with no window", value));
    expect_reg(REG_HOST_HEAD, 32'hFFFF_FFFF, head, "HOST_HEAD after CLOSE with no window");

    // Links run again; the next window reaches back over the padded row
    for (int n = 0; n < 4; n++) begin
      link_keyok_next[n] = 4;
      link_send[n] = 1;
    end
    wait_ns(120.0);

    // Trigger while the packer is idle, so the trigger row is known from the data: the
    // links stop after one tag, and channel 0's record of it is the last merged
    stop_tag = tag_now(0) + 48'd40;
    stop_at_tag = 1;
    wait_ns(60.0);
    stop_at_tag = 0;
    arm_window(8, 12);
    fire_trig_in(8'h04);
    wait_ns(20.0);
    for (int n = 0; n < 4; n++)
      link_send[n] = 1;
    wait_drained(1200.0);
    rules = default_rules();
    rules.pre = 8;
    rules.post = 12;
    rules.key_interval = 64;
    window_check(rules);
    begin
      int data_row = -1;
      foreach (win_recs[i])
        if (win_recs[i].tag == stop_tag && win_recs[i].chan == 2'd0)
          data_row = (int'(win_recs[i].row) * 16 + int'(win_recs[i].offset) + int'(win_recs[i].len)) / 16;
      note($sformatf("trigger row %0d from the last record merged before the trigger, %0d from WIN_LAST and POST_ROWS",
                     data_row, win_trigger_rel));
      if (data_row != win_trigger_rel)
        fail($sformatf("trigger row %0d from the data, but WIN_LAST and POST_ROWS put it at %0d", data_row, win_trigger_rel));
    end
    wait_ns(60.0);
    arm_window(40, 16);
    fire_trig_in(8'h04);
    wait_drained(1200.0);
    rules = default_rules();
    rules.pre = 40;
    rules.post = 16;
    rules.key_interval = 64;
    window_check(rules);
    check_clean("windows");
  endtask

  // ---------------------------------------------------------------------------
  // A window longer than the ring, through a slow host

  task automatic test_long_window();
    int            skew [4] = '{0, 9, 18, 27};
    window_rules_t rules;

    for (int n = 0; n < 4; n++)
      link_mode[n] = DATA_FULL;
    core_step(20);
    host_size = 24'h01_0000;
    bring_up(4'hF, skew);
    wait_taking_part(4'hF, 400.0);
    wait_ns(40.0);
    arm_window(0, 600);
    ctrl_write(4'hF, 1, 1, 0);

    // Slow host: the ring fills and XOFF holds the links
    u_host.awready_pct = 15;
    u_host.wready_pct = 50;
    u_host.b_delay_max = 8;
    wait_status(32'h1 << ST_RING_FULL, 32'h1 << ST_RING_FULL, 2000.0, "ring never full with a slow host");
    begin
      bit [3:0] held = '0;
      for (int i = 0; i < 200; i++) begin
        link_step(0);
        held |= pcs_xoff;
      end
      if (held != 4'hF)
        fail($sformatf("with the ring full only links %b saw xoff", held));
    end
    u_host.awready_pct = 100;
    u_host.wready_pct = 100;
    wait_drained(3000.0);
    rules = default_rules();
    rules.pre = 0;
    rules.post = 600;
    rules.ref_incomplete = -1;
    window_check(rules);
    if (win_row_count <= 512)
      fail($sformatf("window of %0d rows is not longer than the ring", win_row_count));

    // Keys far apart and rows written near one a cycle: the window starts at the oldest
    // checkpoint still in the ring, and the freeze must hold before the writer reaches it
    reg_write(REG_KEY_INTERVAL, 32'd255);
    for (int n = 0; n < 4; n++) begin
      link_mode[n] = DATA_FIXED;
      link_changes[n] = 13;
    end
    wait_ns(900.0);
    arm_window(255, 8);
    ctrl_write(4'hF, 1, 1, 0);
    wait_drained(2000.0);
    rules = default_rules();
    rules.pre = 255;
    rules.post = 8;
    rules.key_interval = 255;
    window_check(rules);
    if (win_trigger_rel < 460)
      fail($sformatf("window starts only %0d rows before its trigger row, not at the oldest checkpoint", win_trigger_rel));
    check_clean("long window");
  endtask

  // ---------------------------------------------------------------------------
  // Host port: back-pressure, error responses, HOST_SIZE 0, a reset in a burst

  task automatic test_host();
    int            skew [4] = '{0, 7, 3, 10};
    window_rules_t rules;
    logic [31:0]   value;
    int unsigned   bursts;
    int unsigned   resets;

    core_step(20);
    host_size = 24'h00_1000;
    bring_up(4'hF, skew);
    wait_taking_part(4'hF, 400.0);
    u_host.awready_pct = 70;
    u_host.wready_pct = 60;
    u_host.b_delay_max = 6;

    // Error responses count and stick; the drain goes on
    u_host.resp_plan = '{2'b00, 2'b01, 2'b10, 2'b00, 2'b11, 2'b01};
    wait_ns(300.0);
    arm_window(16, 56);
    ctrl_write(4'hF, 1, 1, 0);
    wait_drained(2000.0);
    rules = default_rules();
    rules.pre = 16;
    rules.post = 56;
    window_check(rules);
    check_counter(REG_AXI_ERRORS, 2, "AXI_ERRORS after SLVERR and DECERR");
    expect_reg(REG_STATUS, 32'h1 << ST_AXI_ERROR, 32'h1 << ST_AXI_ERROR, "AXI_ERROR after error responses");
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS after errors and a drain");
    if (!irq)
      fail("irq low with IRQ_STATUS set and enabled");
    reg_write(REG_STATUS, 32'h1 << ST_AXI_ERROR);
    expect_reg(REG_STATUS, 32'h1 << ST_AXI_ERROR, 32'h0, "AXI_ERROR after write 1 to clear");
    reg_write(REG_IRQ_STATUS, 32'h3);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after write 1 to clear");
    cfg_step(3);
    if (irq)
      fail("irq high with IRQ_STATUS clear");
    check_counter(REG_AXI_ERRORS, 2, "AXI_ERRORS after clearing AXI_ERROR");

    // HOST_SIZE 0 stops the drain
    open_long_window();
    wait_ns(60.0);
    reg_write(REG_HOST_SIZE, 32'h0);
    wait_ns(20.0);
    bursts = u_host.bursts;
    wait_ns(150.0);
    if (u_host.bursts != bursts)
      fail($sformatf("%0d bursts issued with HOST_SIZE 0", u_host.bursts - bursts));
    reg_write(REG_HOST_SIZE, 32'(host_size));
    wait_ns(100.0);
    if (u_host.bursts == bursts)
      fail("drain did not resume after HOST_SIZE was restored");

    // A core reset cuts a burst; the host port must see no leftover beat
    u_host.wready_pct = 20;
    begin
      int waited = 0;
      while (!(u_host.bursts_open.size() != 0 && u_host.bursts_open[0].done != 0) && waited < 3000) begin
        core_step();
        waited++;
      end
      if (waited >= 3000)
        fail("no burst in flight to cut");
    end
    resets = u_host.resets_seen;
    core_step();
    forbid_history();
    rst_core_n = 0;
    core_step(16);
    rst_core_n = 1;
    u_host.wready_pct = 100;
    if (u_host.resets_seen != resets + 1)
      fail("m_axi_aresetn did not fall for the core reset");
    host_setup(host_base, host_size);
    wait_taking_part(4'hF, 400.0);
    for (int n = 0; n < 4; n++)
      disturb(n, 0, 12);
    wait_ns(200.0);
    arm_window(8, 32);
    ctrl_write(4'hF, 1, 1, 0);
    wait_drained(2000.0);
    rules = default_rules();
    rules.pre = 8;
    rules.post = 32;
    window_check(rules);

    // Late responses: the drain runs four bursts ahead of BRESP, its limit, and each
    // response must still move HOST_HEAD by its own burst's rows
    u_host.awready_pct = 100;
    u_host.wready_pct = 100;
    u_host.b_delay_min = 120;
    u_host.b_delay_max = 140;
    u_host.most_unanswered = 0;
    wait_ns(100.0);
    arm_window(48, 8);
    ctrl_write(4'hF, 1, 1, 0);
    wait_drained(2000.0);
    rules = default_rules();
    rules.pre = 48;
    rules.post = 8;
    window_check(rules);
    if (u_host.most_unanswered < 4)
      fail($sformatf("at most %0d bursts waited for a late response, not the drain's four", u_host.most_unanswered));
    check_clean("host");
  endtask

  // ---------------------------------------------------------------------------
  // Register map: reset values, fields, write 1 to clear, SLVERR, read and write together

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] writable;
  } reg_entry_t;

  task automatic test_registers();
    reg_entry_t  rw [$];
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] value;
    logic [1:0]  resp;
    int          skew [4] = '{0, 2, 4, 6};
    int          intervals [6] = '{2, 3, 5, 6, 7, 0};

    rw.push_back('{REG_CTRL,         32'h0,          32'h0000_000F});
    rw.push_back('{REG_KEY_INTERVAL, 32'd32,         32'h0000_00FF});
    rw.push_back('{REG_STALL_LIMIT,  32'd4096,       32'h0000_FFFF});
    rw.push_back('{REG_TRIGGER,      32'h0,          32'h0000_FFFF});
    rw.push_back('{REG_WINDOW,       32'h0040_0040,  32'hFFFF_00FF});
    rw.push_back('{REG_HOST_BASE_LO, 32'h0,          32'hFFFF_FE00});
    rw.push_back('{REG_HOST_BASE_HI, 32'h0,          32'h0000_00FF});
    rw.push_back('{REG_HOST_SIZE,    32'h0,          32'h00FF_FE00});
    rw.push_back('{REG_HOST_TAIL,    32'h0,          32'h00FF_FFC0});
    rw.push_back('{REG_IRQ_ENABLE,   32'h0,          32'h0000_0003});
    read_only = '{REG_ID, REG_STATUS, REG_HOST_HEAD, REG_WIN_FIRST, REG_WIN_LAST, REG_WIN_ROWS, REG_WIN_HOST,
                  REG_IRQ_STATUS, REG_MERGED, REG_ROWS_WRITTEN, REG_TRIGGERS, REG_AXI_ERRORS};
    for (int n = 0; n < 4; n++) begin
      read_only.push_back(chan_reg(REG_BAD_FRAMES, n));
      read_only.push_back(chan_reg(REG_LOCK_LOSSES, n));
      read_only.push_back(chan_reg(REG_OVERFLOWS, n));
      read_only.push_back(chan_reg(REG_DISCARDS, n));
      read_only.push_back(REG_STALLS + 12'(4 * n));
    end
    unmapped = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h058, 12'h05C, 12'h07C, 12'h0E0, 12'h0FC, 12'h100, 12'h400, 12'hFFC};

    core_step(20);
    release_all_resets();
    core_step(4);
    port_checks = 1;
    u_host.checking = 1;
    cfg_step(30);

    // Reset values
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D54_4147, "ID");
    foreach (rw[i])
      expect_reg(rw[i].addr, 32'hFFFF_FFFF, rw[i].reset, "reset value");
    foreach (read_only[i])
      if (read_only[i] != REG_ID && read_only[i] != REG_STATUS)
        expect_reg(read_only[i], 32'hFFFF_FFFF, 32'h0, "reset value");
    expect_reg(REG_STATUS, 32'h0000_F0FF, 32'h0, "STATUS after reset");
    if (irq)
      fail("irq high after reset");

    // Writable fields, and bits that read 0
    axil_ready_delay = 2;
    foreach (rw[i]) begin
      logic [31:0] pattern = $urandom();
      reg_write(rw[i].addr, 32'hFFFF_FFFF & ~(rw[i].addr == REG_CTRL ? 32'h0000_0700 : 32'h0));
      expect_reg(rw[i].addr, 32'hFFFF_FFFF, rw[i].writable, "all ones written");
      reg_write(rw[i].addr, 32'h0);
      expect_reg(rw[i].addr, 32'hFFFF_FFFF, 32'h0, "zero written");
      if (rw[i].addr == REG_CTRL)
        pattern &= ~32'h0000_0700;
      reg_write(rw[i].addr, pattern);
      expect_reg(rw[i].addr, 32'hFFFF_FFFF, pattern & rw[i].writable, "pattern written");
      reg_write(rw[i].addr, rw[i].reset);
    end
    axil_ready_delay = 0;

    // Read-only registers ignore writes and answer OKAY
    foreach (read_only[i]) begin
      logic [31:0] previous;
      reg_read(read_only[i], previous);
      reg_write_resp(read_only[i], 32'hFFFF_FFFF, resp);
      if (resp != 2'b00)
        fail($sformatf("write to read-only %h answered %0d", read_only[i], resp));
      if (read_only[i] != REG_STATUS && read_only[i] != REG_IRQ_STATUS)
        expect_reg(read_only[i], 32'hFFFF_FFFF, previous, "read-only after a write");
    end

    // Unmapped addresses answer SLVERR
    foreach (unmapped[i]) begin
      reg_read_resp(unmapped[i], value, resp);
      if (resp != 2'b10)
        fail($sformatf("read of unmapped %h answered %0d", unmapped[i], resp));
      reg_write_resp(unmapped[i], 32'h1234_5678, resp);
      if (resp != 2'b10)
        fail($sformatf("write to unmapped %h answered %0d", unmapped[i], resp));
    end

    // A read and a write of one register presented in one cycle
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] old_value = 32'(16'h1111 * (trial + 1));
      logic [31:0] new_value = 32'(16'h2222 * (trial + 1)) + 32'h1;
      logic [31:0] got;
      longint      read_at;
      longint      write_at;
      reg_write(REG_TRIGGER, old_value);
      cfg_step(trial);
      fork
        reg_write(REG_TRIGGER, new_value);
        begin
          reg_read(REG_TRIGGER, got);
          read_at = axil_ar_cycle;
        end
      join
      write_at = axil_aw_cycle > axil_w_cycle ? axil_aw_cycle : axil_w_cycle;
      if (read_at <= write_at && got != old_value)
        fail($sformatf("read in the cycle of a write returned %h, not the old %h", got, old_value));
      if (got != old_value && got != new_value)
        fail($sformatf("read during a write returned %h", got));
      expect_reg(REG_TRIGGER, 32'hFFFF_FFFF, new_value, "after the write");
    end
    reg_write(REG_TRIGGER, 32'h0);

    // A short run so that the sticky and interrupt bits can be set and cleared
    host_size = 24'h00_1000;
    host_setup(host_base, host_size);
    host_on = 1;
    configure(4'hF, 32, 4, 8);
    for (int n = 0; n < 4; n++) begin
      link_start_delay[n] = skew[n];
      link_must_next[n] = 2;
      link_send[n] = 1;
    end
    wait_taking_part(4'hF, 400.0);
    expect_reg(REG_STATUS, 32'h0000_FF00, 32'h0000_FF00, "LOCKED and TAKING_PART");
    wait_ns(60.0);
    u_host.resp_plan = '{2'b10};
    arm_window(4, 8);
    expect_reg(REG_CTRL, 32'h0000_070F, 32'h0000_010F, "CTRL while armed");
    expect_reg(REG_STATUS, 32'h7, WIN_ARMED, "WIN_STATE armed");
    ctrl_write(4'hF, 1, 1, 0);
    expect_reg(REG_CTRL, 32'h0000_0700, 32'h0, "CTRL after the trigger fired");
    wait_drained(1000.0);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS after an error and a drain");
    expect_reg(REG_STATUS, 32'h1 << ST_AXI_ERROR, 32'h1 << ST_AXI_ERROR, "AXI_ERROR");
    if (!irq)
      fail("irq low with both interrupts pending");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h2);
    cfg_step(3);
    if (irq)
      fail("irq high with only a disabled interrupt pending");
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after clearing bit 1");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0000_0070, 32'h0, "sticky STATUS bits after write 1 to clear");
    check_counter(REG_TRIGGERS, 1, "TRIGGERS");
    check_counter(REG_AXI_ERRORS, 1, "AXI_ERRORS");
    reg_read(REG_ROWS_WRITTEN, value);
    if (value == 0)
      fail("ROWS_WRITTEN is 0 after a window");
    reg_read(REG_MERGED, value);
    if (value == 0)
      fail("MERGED is 0 after a window");

    // KEY_INTERVAL values checked record by record, with idle cycles between the words
    for (int n = 0; n < 4; n++)
      link_idle_pct[n] = 20;
    foreach (intervals[i]) begin
      window_rules_t rules;
      reg_write(REG_KEY_INTERVAL, 32'(intervals[i]));
      wait_ns(250.0);
      arm_window(0, 24);
      ctrl_write(4'hF, 1, 1, 0);
      wait_drained(1200.0);
      rules = default_rules();
      rules.pre = 0;
      rules.post = 24;
      rules.key_interval = intervals[i];
      rules.strict_keys = 1;
      window_check(rules);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Link clocks off frequency, and a PCS that uses its whole allowance

  task automatic test_ppm();
    int            skew [4] = '{0, 8, 16, 24};
    window_rules_t rules;
    int            most_after = 0;
    real           ppm [4] = '{-300.0, 200.0, -120.0, 60.0};

    for (int n = 0; n < 4; n++)
      link_period_ns[n] = 1.0 / (1.0 + ppm[n] * 1.0e-6);
    core_step(20);
    host_size = 24'h00_4000;
    bring_up(4'hF, skew);
    wait_taking_part(4'hF, 400.0);
    for (int n = 0; n < 4; n++)
      link_greedy[n] = 1;
    open_long_window();
    wait_ns(200.0);

    // Link 2 falls 60 cycles behind, so the others meet XOFF again and again
    link_pause[2] = 60;
    for (int i = 0; i < 30; i++) begin
      wait_ns(10.0);
      for (int n = 0; n < 4; n++)
        if (pcs_after_xoff[n] > most_after)
          most_after = pcs_after_xoff[n];
    end
    link_pause[0] = 60;
    link_pause[1] = 60;
    link_pause[3] = 60;
    wait_ns(150.0);
    note($sformatf("most words after xoff: %0d", most_after));
    if (most_after < 8)
      fail($sformatf("the PCS never used its eight-word allowance (most %0d)", most_after));
    rules = default_rules();
    close_and_check(rules, 3000.0);
    check_clean("ppm");
    test_overflow();
  endtask

  // ---------------------------------------------------------------------------
  // A PCS that ignores XOFF while the merge is held: frames that complete while the
  // FIFO is full are dropped and counted, and the next one stored is a key record

  task automatic test_overflow();
    window_rules_t rules;
    int            deaf_frames = 10;
    int            first_deaf;
    int            last_deaf;
    int            overflows;
    int            dropped = 0;
    int            first_drop = -1;
    int            last_drop = -1;
    int            after;
    real           start;

    for (int n = 0; n < 4; n++) begin
      link_greedy[n] = 0;
      link_pause[n] = 0;
    end
    open_long_window();
    wait_ns(100.0);

    // Link 3 stops, so nothing is merged and link 0 fills to the mark and stops
    disturb(3, 1);
    link_send[3] = 0;
    start = $realtime;
    while (!pcs_xoff[0] && $realtime - start < 400.0)
      link_step(0);
    while (pcs_word[0] != 4 && $realtime - start < 400.0)
      link_step(0);
    link_step(0, 40);
    if (!pcs_xoff[0])
      fail("pcs0_xoff never rose with the merge held");

    // Ten frames against XOFF. The FIFO stopped at the mark plus the frame whose words
    // were on their way when XOFF rose, so three fill it and the other seven find it full
    first_deaf = sent[0].size();
    last_deaf = first_deaf + deaf_frames - 1;
    allow_missing(0, first_deaf, last_deaf);
    link_deaf[0] = 1;
    while (frames_done[0] < last_deaf + 1 && $realtime - start < 1000.0)
      link_step(0);
    link_deaf[0] = 0;
    link_step(0, 40);

    // Release the merge
    link_send[3] = 1;
    wait_taking_part(4'hF, 600.0);
    wait_in_step(3, 1000.0);
    disturb(3, 0, 8);
    wait_ns(150.0);
    rules = default_rules();
    close_and_check(rules, 3000.0);

    // Each dropped frame is missing from the window, and counted once in OVERFLOWS0
    for (int s = first_deaf; s <= last_deaf + 4; s++)
      if (!seen[0].exists(s)) begin
        dropped++;
        if (first_drop < 0)
          first_drop = s;
        last_drop = s;
      end
    read_counter(chan_reg(REG_OVERFLOWS, 0), overflows);
    note($sformatf("frames %0d to %0d sent against XOFF: %0d dropped (frames %0d to %0d), OVERFLOWS0 %0d",
                   first_deaf, last_deaf, dropped, first_drop, last_drop, overflows));
    if (dropped != deaf_frames - (FIFO_DEPTH - XOFF_MARK - 1))
      fail($sformatf("%0d frames dropped from %0d sent to a FIFO at the mark, expected %0d", dropped, deaf_frames,
                     deaf_frames - (FIFO_DEPTH - XOFF_MARK - 1)));
    if (dropped != 0 && last_drop - first_drop + 1 != dropped)
      fail($sformatf("the dropped frames %0d to %0d are not one run", first_drop, last_drop));
    if (overflows != dropped)
      fail($sformatf("OVERFLOWS0 reads %0d for %0d dropped frames", overflows, dropped));
    after = last_drop + 1;
    if (dropped != 0 && !seen[0].exists(after))
      fail($sformatf("frame %0d, the first after the dropped ones, is not in the window", after));
    else if (dropped != 0 && win_recs[seen[0][after]].mask != KEY_MASK)
      fail($sformatf("frame %0d, the first stored after a dropped frame, is not a key record", after));
    for (int n = 1; n < 4; n++)
      check_counter(chan_reg(REG_OVERFLOWS, n), 0, $sformatf("OVERFLOWS%0d", n));
    expect_reg(REG_STATUS, 32'h1 << ST_ORDER, 32'h0, "ORDER_FAULT after the overflow");
  endtask
