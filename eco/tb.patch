--- a/design.json
+++ b/design.json
@@ -123,7 +123,8 @@
       "+test=long",
       "+test=host",
       "+test=registers",
-      "+test=ppm"
+      "+test=ppm",
+      "+test=host_writes"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/mogote_tb.sv
+++ b/tb/mogote_tb.sv
@@ -787,6 +787,262 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Port trace: when each register access and host port response happened,
+  // counted in core edges, and HOST_HEAD as those responses and writes move it
+
+  typedef struct {
+    longint      cycle;   // edge at which s_axil_bvalid or s_axil_rvalid rose
+    logic [11:0] addr;
+    logic [31:0] data;
+    logic [1:0]  resp;
+  } access_trace_t;
+
+  // Presented just after the core edge present, which must be a clk_cfg edge
+  typedef struct {
+    logic [11:0] addr;
+    logic [31:0] data;
+    longint      present;
+  } timed_access_t;
+
+  localparam int HEAD_ADD  = 0;
+  localparam int HEAD_ZERO = 1;
+  localparam int HEAD_SIZE = 2;
+
+  typedef struct {
+    longint cycle;   // core edge at which the drain's register takes the change
+    int     kind;
+    longint value;
+  } head_event_t;
+
+  access_trace_t write_trace [$];
+  access_trace_t read_trace [$];
+  head_event_t   head_events [$];
+  logic [11:0]   trace_aw [$];
+  logic [31:0]   trace_w [$];
+  logic [11:0]   trace_ar [$];
+  int            trace_rows [$];
+  bit            trace_bvalid = 0;
+  bit            trace_rvalid = 0;
+  bit            trace_trig = 0;
+  bit            trace_aresetn = 0;
+  bit            trace_aw_wait = 0;
+  longint        trig_edge = -1;
+  longint        host_reset_edge = -1;
+  longint        last_response_edge = -1;
+  longint        last_wlast_edge = -1;
+  longint        host_beats = 0;
+  longint        burst_set [$];      // edge at which each new burst address was set
+  longint        aw_taken [$];
+  longint        irq_edge = -1;
+  longint        cfg_reset_edge = -1;
+  bit            trace_irq = 0;
+  bit            trace_arready = 0;
+  bit            trace_ar_take = 0;
+
+  function automatic void head_event(longint cycle, int kind, longint value);
+    int at = head_events.size();
+    head_event_t entry;
+    while (at > 0 && head_events[at-1].cycle > cycle)
+      at--;
+    entry.cycle = cycle;
+    entry.kind = kind;
+    entry.value = value;
+    head_events.insert(at, entry);
+  endfunction
+
+  // HOST_HEAD in rows, as a read registered at this edge returns it
+  function automatic longint head_at(longint cycle);
+    longint head = 0;
+    longint size = 0;
+    foreach (head_events[i]) begin
+      if (head_events[i].cycle > cycle - 1)
+        break;
+      case (head_events[i].kind)
+        HEAD_ADD:  head = (size != 0 && head + head_events[i].value >= size) ? head + head_events[i].value - size
+                                                                             : head + head_events[i].value;
+        HEAD_ZERO: head = 0;
+        default:   size = head_events[i].value;
+      endcase
+    end
+    return head;
+  endfunction
+
+  always @(posedge clk_cfg) begin
+    if (cfg_reset_age == 3) begin
+      trace_aw.delete();
+      trace_w.delete();
+      trace_ar.delete();
+      head_event(core_cycle, HEAD_SIZE, 0);
+    end
+    if (s_axil_awvalid && s_axil_awready)
+      trace_aw.push_back(s_axil_awaddr);
+    if (s_axil_wvalid && s_axil_wready)
+      trace_w.push_back(s_axil_wdata);
+    if (s_axil_arvalid && s_axil_arready)
+      trace_ar.push_back(s_axil_araddr);
+
+    // A response seen here rose at the clk_cfg edge before
+    if (s_axil_bvalid === 1'b1 && !trace_bvalid) begin
+      access_trace_t entry;
+      entry.cycle = core_cycle - 2;
+      entry.addr = trace_aw.size() != 0 ? trace_aw.pop_front() : 12'hFFF;
+      entry.data = trace_w.size() != 0 ? trace_w.pop_front() : 32'hFFFF_FFFF;
+      entry.resp = s_axil_bresp;
+      write_trace.push_back(entry);
+      if (entry.addr == REG_HOST_SIZE && entry.resp == 2'b00) begin
+        head_event(entry.cycle + 1, HEAD_SIZE, longint'(entry.data[23:9]) * 8);
+        head_event(entry.cycle + 2, HEAD_ZERO, 0);
+      end
+    end
+    if (s_axil_rvalid === 1'b1 && !trace_rvalid) begin
+      access_trace_t entry;
+      entry.cycle = core_cycle - 2;
+      entry.addr = trace_ar.size() != 0 ? trace_ar.pop_front() : 12'hFFF;
+      entry.data = s_axil_rdata;
+      entry.resp = s_axil_rresp;
+      read_trace.push_back(entry);
+    end
+    trace_bvalid = s_axil_bvalid === 1'b1;
+    trace_rvalid = s_axil_rvalid === 1'b1;
+
+    // irq and the synchronized register reset, by the edge that set them
+    if (irq === 1'b1 && !trace_irq)
+      irq_edge = core_cycle - 2;
+    trace_irq = irq === 1'b1;
+    if (!rst_cfg_n && trace_arready && !trace_ar_take && s_axil_arready === 1'b0)
+      cfg_reset_edge = core_cycle - 2;
+    trace_arready = s_axil_arready === 1'b1;
+    trace_ar_take = s_axil_arvalid && s_axil_arready === 1'b1;
+  end
+
+  always @(posedge clk_core) begin
+    if (trig_in != 8'd0 && !trace_trig)
+      trig_edge = core_cycle;
+    trace_trig = trig_in != 8'd0;
+
+    // A core reset clears HOST_HEAD at the edge where m_axi_aresetn falls, and
+    // no response taken just before it moves HOST_HEAD after it
+    if (m_axi_aresetn !== 1'b1) begin
+      if (trace_aresetn) begin
+        host_reset_edge = core_cycle - 1;
+        for (int i = head_events.size() - 1; i >= 0; i--)
+          if (head_events[i].kind == HEAD_ADD && head_events[i].cycle > host_reset_edge)
+            head_events.delete(i);
+        head_event(host_reset_edge, HEAD_ZERO, 0);
+      end
+      trace_rows.delete();
+      trace_aw_wait = 0;
+    end else begin
+      if (m_axi_awvalid && !trace_aw_wait)
+        burst_set.push_back(core_cycle - 1);
+      trace_aw_wait = m_axi_awvalid && !m_axi_awready;
+      if (m_axi_awvalid && m_axi_awready) begin
+        trace_rows.push_back((int'(m_axi_awlen) + 1) / 2);
+        aw_taken.push_back(core_cycle);
+      end
+      if (m_axi_wvalid && m_axi_wready) begin
+        host_beats++;
+        if (m_axi_wlast)
+          last_wlast_edge = core_cycle;
+      end
+      if (m_axi_bvalid && m_axi_bready) begin
+        last_response_edge = core_cycle;
+        head_event(core_cycle + 2, HEAD_ADD, trace_rows.size() != 0 ? trace_rows.pop_front() : 0);
+      end
+    end
+    trace_aresetn = m_axi_aresetn === 1'b1;
+  end
+
+  // Timed accesses: each one presented just after its edge and held to its handshake
+  task automatic wait_edge(input longint cycle);
+    if (core_cycle > cycle + 1)
+      fail($sformatf("access planned after cycle %0d, which had passed (cycle %0d)", cycle, core_cycle - 1));
+    while (core_cycle < cycle + 1)
+      core_step();
+  endtask
+
+  task automatic drive_writes(input timed_access_t list [$]);
+    while (axil_write_busy)
+      cfg_step();
+    axil_write_busy = 1;
+    foreach (list[i]) begin
+      int unsigned aw_start;
+      int unsigned w_start;
+      int          waited = 0;
+      wait_edge(list[i].present);
+      if (!clk_cfg)
+        fail($sformatf("write planned after cycle %0d, not a clk_cfg cycle", list[i].present));
+      aw_start = axil_aw_count;
+      w_start  = axil_w_count;
+      s_axil_awaddr  = list[i].addr;
+      s_axil_awvalid = 1;
+      s_axil_wdata   = list[i].data;
+      s_axil_wstrb   = 4'hF;
+      s_axil_wvalid  = 1;
+      while (s_axil_awvalid || s_axil_wvalid) begin
+        core_step();
+        if (axil_aw_count != aw_start)
+          s_axil_awvalid = 0;
+        if (axil_w_count != w_start)
+          s_axil_wvalid = 0;
+        if (++waited > 400) begin
+          fail($sformatf("timed write to %h was not taken", list[i].addr));
+          s_axil_awvalid = 0;
+          s_axil_wvalid  = 0;
+        end
+      end
+    end
+    axil_write_busy = 0;
+  endtask
+
+  task automatic drive_reads(input timed_access_t list [$]);
+    while (axil_read_busy)
+      cfg_step();
+    axil_read_busy = 1;
+    foreach (list[i]) begin
+      int unsigned ar_start;
+      int          waited = 0;
+      wait_edge(list[i].present);
+      if (!clk_cfg)
+        fail($sformatf("read planned after cycle %0d, not a clk_cfg cycle", list[i].present));
+      ar_start = axil_ar_count;
+      s_axil_araddr  = list[i].addr;
+      s_axil_arvalid = 1;
+      while (s_axil_arvalid) begin
+        core_step();
+        if (axil_ar_count != ar_start)
+          s_axil_arvalid = 0;
+        if (++waited > 400) begin
+          fail($sformatf("timed read of %h was not taken", list[i].addr));
+          s_axil_arvalid = 0;
+        end
+      end
+    end
+    axil_read_busy = 0;
+  endtask
+
+  // The responses of the last count writes or reads, once they have all come
+  task automatic wait_trace(input bit reads, input int first, input int count);
+    int waited = 0;
+    while ((reads ? read_trace.size() : write_trace.size()) < first + count && waited < 400) begin
+      cfg_step();
+      waited++;
+    end
+    if (waited >= 400)
+      fail($sformatf("%0d timed %s got no response", count, reads ? "reads" : "writes"));
+  endtask
+
+  // HOST_HEAD against the responses and restarts seen at the ports
+  task automatic expect_head(input string what);
+    logic [31:0] value;
+    longint      cycle;
+    reg_read(REG_HOST_HEAD, value);
+    cycle = read_trace[read_trace.size() - 1].cycle;
+    if (value[23:0] != 24'(head_at(cycle) * 64))
+      fail($sformatf("%s: HOST_HEAD reads %h at cycle %0d, expected %h", what, value, cycle, 24'(head_at(cycle) * 64)));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Host: consumes rows as HOST_HEAD advances and hands back HOST_TAIL
 
   logic [39:0]  host_base = 40'hA5_0000_4000;
@@ -1399,6 +1655,7 @@
       "host":      test_host();
       "registers": test_registers();
       "ppm":       test_ppm();
+      "host_writes": test_host_writes();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     if (u_host.violations != 0 && errors == 0)
--- a/tb/mogote_tb_host.sv
+++ b/tb/mogote_tb_host.sv
@@ -80,6 +80,16 @@
     return memory.exists(index) ? memory[index] : '0;
   endfunction
 
+  // Moves the newest response still waiting to a later cycle, so that a test can
+  // place the last response of a drain exactly
+  function automatic bit retime_last_response(logic [31:0] due);
+    int last = responses.size() - 1;
+    if (last < 0 || due < responses[last].due || (last == 0 && bvalid))
+      return 0;
+    responses[last].due = due;
+    return 1;
+  endfunction
+
   function automatic int unstarted();
     int count = 0;
     foreach (bursts_open[i])
--- a/tb/mogote_tb_tests.svh
+++ b/tb/mogote_tb_tests.svh
@@ -994,6 +994,7 @@
     logic [31:0]   value;
     int unsigned   bursts;
     int unsigned   resets;
+    logic [1:0]    resp;
 
     core_step(20);
     host_size = 24'h00_1000;
@@ -1027,21 +1028,55 @@
       fail("irq high with IRQ_STATUS clear");
     check_counter(REG_AXI_ERRORS, 2, "AXI_ERRORS after clearing AXI_ERROR");
 
-    // HOST_SIZE 0 stops the drain
+    // HOST_SIZE 0 written while a window is open is refused, and the drain goes on
     open_long_window();
     wait_ns(60.0);
+    reg_write_resp(REG_HOST_SIZE, 32'h0, resp);
+    if (resp != 2'b10)
+      fail($sformatf("HOST_SIZE 0 written with a window open answered %0d, not SLVERR", resp));
+    expect_reg(REG_HOST_SIZE, 32'hFFFF_FFFF, 32'(host_size), "HOST_SIZE after a refused write");
+    expect_head("HOST_HEAD after a refused HOST_SIZE write");
+    bursts = u_host.bursts;
+    wait_ns(150.0);
+    if (u_host.bursts == bursts)
+      fail("the drain stopped after a refused HOST_SIZE write");
+    rules = default_rules();
+    close_and_check(rules, 3000.0);
+
+    // HOST_SIZE 0 written while idle holds the drain. It can't be written again
+    // while the window waits, so the window waits until a core reset
+    host_pause();
     reg_write(REG_HOST_SIZE, 32'h0);
-    wait_ns(20.0);
+    expect_reg(REG_HOST_SIZE, 32'hFFFF_FFFF, 32'h0, "HOST_SIZE 0 written while idle");
+    expect_head("HOST_HEAD after HOST_SIZE 0");
+    reg_write(REG_WINDOW, {16'd16, 8'd0, 8'd16});
+    ctrl_write(4'hF, 1, 1, 0);
+    wait_status(32'h7, WIN_OPEN, 200.0, "window with HOST_SIZE 0 did not open");
     bursts = u_host.bursts;
     wait_ns(150.0);
     if (u_host.bursts != bursts)
       fail($sformatf("%0d bursts issued with HOST_SIZE 0", u_host.bursts - bursts));
-    reg_write(REG_HOST_SIZE, 32'(host_size));
-    wait_ns(100.0);
-    if (u_host.bursts == bursts)
-      fail("drain did not resume after HOST_SIZE was restored");
+    reg_write_resp(REG_HOST_SIZE, 32'(host_size), resp);
+    if (resp != 2'b10)
+      fail($sformatf("HOST_SIZE written while the window waits answered %0d, not SLVERR", resp));
+    expect_reg(REG_HOST_SIZE, 32'hFFFF_FFFF, 32'h0, "HOST_SIZE after a refused write");
+    reg_read(REG_STATUS, value);
+    if (value[2:0] == WIN_IDLE || value[2:0] == WIN_ARMED)
+      fail($sformatf("window with HOST_SIZE 0 no longer waits (STATUS %h)", value));
+    forbid_history();
+    rst_core_n = 0;
+    core_step(16);
+    rst_core_n = 1;
+    wait_status(32'h7, WIN_IDLE, 200.0, "window state after rst_core_n");
+    host_setup(host_base, host_size);
+    host_on = 1;
+    wait_taking_part(4'hF, 400.0);
+    for (int n = 0; n < 4; n++)
+      disturb(n, 0, 12);
+    wait_ns(60.0);
 
     // A core reset cuts a burst; the host port must see no leftover beat
+    open_long_window();
     u_host.wready_pct = 20;
     begin
       int waited = 0;
@@ -1397,3 +1432,825 @@
       check_counter(chan_reg(REG_OVERFLOWS, n), 0, $sformatf("OVERFLOWS%0d", n));
     expect_reg(REG_STATUS, 32'h1 << ST_ORDER, 32'h0, "ORDER_FAULT after the overflow");
   endtask
+
+  // ---------------------------------------------------------------------------
+  // Host buffer writes against every change of WIN_STATE: the trigger from
+  // trig_in and from SW_TRIG, CLOSE, ARM set and cleared, the last write
+  // response of a drain, and each reset alone in mid-drain
+
+  logic [11:0] host_regs [3] = '{REG_HOST_BASE_LO, REG_HOST_BASE_HI, REG_HOST_SIZE};
+  string       host_names [3] = '{"HOST_BASE_LO", "HOST_BASE_HI", "HOST_SIZE"};
+  logic [31:0] host_choices [3][5] = '{
+    '{32'h0000_4000, 32'h0006_0000, 32'h0123_4000, 32'h00A0_0000, 32'h0F00_0000},
+    '{32'h0000_00A5, 32'h0000_003C, 32'h0000_005A, 32'h0000_000F, 32'h0000_00C3},
+    '{32'h0000_4000, 32'h0000_2000, 32'h0000_3000, 32'h0000_6000, 32'h0000_5000}};
+  bit          host_restarted = 0;
+  longint      beats_mark = 0;
+
+  // Offsets, in core edges, at which each register's write was judged
+  bit          trig_cover [3][int];
+  bit          sw_cover [3][int];
+  bit          drain_cover [3][int];
+  bit          core_cover [int];
+  bit          reset_cover [int];
+  bit          state_cover [int];
+
+  function automatic logic [31:0] host_reg_model(int r);
+    case (r)
+      0:       return {host_base[31:9], 9'd0};
+      1:       return {24'd0, host_base[39:32]};
+      default: return {8'd0, host_size[23:9], 9'd0};
+    endcase
+  endfunction
+
+  // The pick-th of the register's values that differs from what it holds
+  function automatic logic [31:0] host_reg_other(int r, int pick = 0);
+    for (int i = 0; i < 5; i++)
+      if (host_choices[r][i] != host_reg_model(r)) begin
+        if (pick == 0)
+          return host_choices[r][i];
+        pick--;
+      end
+    return host_choices[r][0];
+  endfunction
+
+  // An accepted write as the host sees it; a HOST_SIZE write restarts the buffer
+  function automatic void host_reg_accept(int r, logic [31:0] value);
+    case (r)
+      0:       host_base[31:0] = {value[31:9], 9'd0};
+      1:       host_base[39:32] = value[7:0];
+      default: begin
+        host_size = {value[23:9], 9'd0};
+        host_restarted = 1;
+      end
+    endcase
+    u_host.buffer_base = host_base;
+    u_host.buffer_size = 40'(host_size);
+  endfunction
+
+  // After a restart or a core reset HOST_HEAD is 0, so the host hands back the whole buffer
+  task automatic host_settle();
+    if (host_restarted) begin
+      host_restarted = 0;
+      host_tail = '0;
+      reg_write(REG_HOST_TAIL, 32'h0);
+    end
+    guard_tail();
+  endtask
+
+  task automatic expect_host_regs(input string what);
+    for (int r = 0; r < 3; r++)
+      expect_reg(host_regs[r], 32'hFFFF_FFFF, host_reg_model(r), $sformatf("%s, %s", what, host_names[r]));
+  endtask
+
+  function automatic logic [31:0] ctrl_word(bit arm, bit sw_trig, bit close);
+    return {21'd0, close, sw_trig, arm, 4'd0, ctrl_chans};
+  endfunction
+
+  function automatic longint cfg_edge_from(longint cycle);
+    return cycle % 2 == 0 ? cycle : cycle + 1;
+  endfunction
+
+  function automatic timed_access_t timed(logic [11:0] addr, logic [31:0] data, longint present);
+    timed_access_t access;
+    access.addr = addr;
+    access.data = data;
+    access.present = present;
+    return access;
+  endfunction
+
+  function automatic void judge_write(access_trace_t entry, bit accept, string what);
+    if (entry.resp != (accept ? 2'b00 : 2'b10))
+      fail($sformatf("%s: write of %h to %h at cycle %0d answered %0d, expected %s", what, entry.data, entry.addr,
+                     entry.cycle, entry.resp, accept ? "OKAY" : "SLVERR"));
+  endfunction
+
+  function automatic int host_reg_index(logic [11:0] addr);
+    foreach (host_regs[r])
+      if (host_regs[r] == addr)
+        return r;
+    return -1;
+  endfunction
+
+  // STATUS reads around a trigger: armed up to the trigger edge, open from
+  // open_from edges after it, and never idle or armed again in between. At most
+  // one record, so one row, is merged a core cycle, so a window of POST_ROWS 8
+  // can't read draining before closed_from
+  function automatic void judge_states(int first, int count, longint origin, int open_from, int closed_from, bit record,
+                                       string what);
+    bit opened = 0;
+    for (int i = first; i < first + count; i++) begin
+      access_trace_t entry = read_trace[i];
+      int            offset = int'(entry.cycle - origin);
+      int            state = int'(entry.data[2:0]);
+      if (record)
+        state_cover[offset] = 1;
+      if (state == WIN_IDLE || state > WIN_DRAINING)
+        fail($sformatf("%s: WIN_STATE reads %0d at %0d edges from the trigger", what, state, offset));
+      else if (offset <= 0 && state != WIN_ARMED)
+        fail($sformatf("%s: WIN_STATE reads %0d at %0d edges from the trigger, before it could fire", what, state, offset));
+      else if (state == WIN_ARMED && (opened || offset >= open_from))
+        fail($sformatf("%s: WIN_STATE reads armed at %0d edges from the trigger", what, offset));
+      else if (state == WIN_DRAINING && offset < closed_from)
+        fail($sformatf("%s: WIN_STATE reads draining at %0d edges from the trigger", what, offset));
+      if (state != WIN_ARMED)
+        opened = 1;
+    end
+  endfunction
+
+  function automatic window_rules_t small_rules();
+    window_rules_t rules = default_rules();
+    rules.pre = 0;
+    rules.post = 8;
+    rules.key_interval = 8;
+    return rules;
+  endfunction
+
+  task automatic start_window();
+    win_mark = host_rows.size();
+    win_mark_offset = host_tail;
+    beats_mark = host_beats;
+  endtask
+
+  task automatic wait_quiet();
+    int waited = 0;
+    while ((u_host.bursts_open.size() != 0 || u_host.responses.size() != 0 || u_host.bvalid) && waited < 5000) begin
+      core_step();
+      waited++;
+    end
+    if (waited >= 5000)
+      fail("host port still busy after 5000 core cycles");
+    core_step(4);
+  endtask
+
+  // The window's rows, taken from where the host expects them and not from
+  // HOST_HEAD, which a write after the drain may have restarted
+  task automatic take_window();
+    logic [31:0] rows;
+    reg_read(REG_WIN_ROWS, rows);
+    for (int i = 0; i < int'(rows[16:0]); i++) begin
+      logic [39:0] addr = host_base + 40'(host_tail);
+      host_rows.push_back({u_host.read_beat(addr + 40'd32), u_host.read_beat(addr)});
+      host_offsets.push_back(host_tail);
+      host_tail = host_tail + 24'd64 >= host_size ? 24'd0 : host_tail + 24'd64;
+    end
+    reg_write(REG_HOST_TAIL, 32'(host_tail));
+    guard_tail();
+  endtask
+
+  // Old rows are cleared once checked, so that a row the drain left unwritten reads as zeros
+  task automatic end_window(input window_rules_t rules, input string what);
+    window_check(rules);
+    expect_head(what);
+    expect_host_regs(what);
+    u_host.memory.delete();
+  endtask
+
+  task automatic plain_window(input string what);
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 1, 0));
+    wait_drained(1500.0);
+    wait_quiet();
+    take_window();
+    end_window(small_rules(), what);
+  endtask
+
+  // Window open and its drain busy behind a slow host
+  task automatic busy_drain(input bit closed);
+    reg_write(REG_WINDOW, {16'hFFFF, 8'd0, 8'd0});
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 1, 0));
+    wait_status(32'h7, WIN_OPEN, 200.0, "long window did not open");
+    u_host.awready_pct = 50;
+    u_host.wready_pct = 25;
+    wait_ns(120.0);
+    if (closed) begin
+      close_window();
+      wait_status(32'h7, WIN_DRAINING, 200.0, "closed window not draining");
+    end
+    begin
+      int waited = 0;
+      while (!(u_host.bursts_open.size() != 0 && u_host.bursts_open[0].done != 0) && waited < 3000) begin
+        core_step();
+        waited++;
+      end
+      if (waited >= 3000)
+        fail("no burst in flight in the busy drain");
+    end
+  endtask
+
+  // Four writes, from 6 edges before to 9 after the edge that samples trig_in
+  task automatic trig_trial(input int t);
+    int            first_offset = t % 4 - 6;
+    int            rotate = t / 4;
+    int            read_offset = -12 + (first_offset % 2 != 0 ? 1 : 0) + 2 * rotate;
+    longint        first_present;
+    longint        trigger;
+    timed_access_t writes [$];
+    timed_access_t reads [$];
+    int            first_write;
+    int            first_read;
+    string         what = $sformatf("trig_in trial %0d", t);
+
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 0, 0));
+    wait_status(32'h7, WIN_ARMED, 100.0, "trigger not armed");
+    first_present = cfg_edge_from(core_cycle + 20);
+    trigger = first_present + 4 - first_offset;
+    for (int i = 0; i < 4; i++)
+      writes.push_back(timed(host_regs[(rotate + i) % 3], host_reg_other((rotate + i) % 3), first_present + 4 * i));
+    for (int j = 0; j < 5; j++)
+      reads.push_back(timed(REG_STATUS, 32'd0, trigger + read_offset + 6 * j - 4));
+    first_write = write_trace.size();
+    first_read = read_trace.size();
+    fork
+      drive_writes(writes);
+      drive_reads(reads);
+      begin
+        wait_edge(trigger - 1);
+        trig_in = 8'h04;
+        core_step();
+        trig_in = 8'h00;
+      end
+    join
+    wait_trace(0, first_write, 4);
+    wait_trace(1, first_read, 5);
+    for (int i = 0; i < 4; i++) begin
+      access_trace_t entry = write_trace[first_write + i];
+      judge_write(entry, 0, what);
+      trig_cover[(rotate + i) % 3][int'(entry.cycle - trig_edge)] = 1;
+    end
+    judge_states(first_read, 5, trig_edge, 5, 9, 1, what);
+    wait_drained(1500.0);
+    wait_quiet();
+    take_window();
+    end_window(small_rules(), what);
+  endtask
+
+  // Four writes around the write of SW_TRIG, 4 or 6 and 8 or 10 edges from it
+  task automatic sw_trial(input int t);
+    int            gap = t % 2 == 0 ? 4 : 6;
+    int            rotate = t / 2;
+    int            offsets [4];
+    longint        trigger_present;
+    longint        sw_edge;
+    timed_access_t writes [$];
+    timed_access_t reads [$];
+    int            first_write;
+    int            first_read;
+    string         what = $sformatf("SW_TRIG trial %0d", t);
+
+    offsets = '{-gap - 4, -gap, gap, gap + 4};
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 0, 0));
+    wait_status(32'h7, WIN_ARMED, 100.0, "trigger not armed");
+    trigger_present = cfg_edge_from(core_cycle + 24);
+    for (int i = 0; i < 4; i++) begin
+      if (i == 2)
+        writes.push_back(timed(REG_CTRL, ctrl_word(1, 1, 0), trigger_present));
+      writes.push_back(timed(host_regs[(rotate + i) % 3], host_reg_other((rotate + i) % 3), trigger_present + offsets[i]));
+    end
+    for (int j = 0; j < 4; j++)
+      reads.push_back(timed(REG_STATUS, 32'd0, trigger_present - 8 + 2 * (t % 3) + 6 * j));
+    first_write = write_trace.size();
+    first_read = read_trace.size();
+    fork
+      drive_writes(writes);
+      drive_reads(reads);
+    join
+    wait_trace(0, first_write, 5);
+    wait_trace(1, first_read, 4);
+    sw_edge = write_trace[first_write + 2].cycle;
+    judge_write(write_trace[first_write + 2], 1, what);
+    for (int i = 0; i < 5; i++) begin
+      access_trace_t entry = write_trace[first_write + i];
+      int            r = host_reg_index(entry.addr);
+      if (i == 2)
+        continue;
+      judge_write(entry, 0, what);
+      sw_cover[r][int'(entry.cycle - sw_edge)] = 1;
+    end
+    judge_states(first_read, 4, sw_edge, 6, 9, 0, what);
+    wait_drained(1500.0);
+    wait_quiet();
+    take_window();
+    end_window(small_rules(), what);
+  endtask
+
+  // Writes before and after CLOSE, 4 or 6 edges from it
+  task automatic close_trial(input int t);
+    int            gap = t % 2 == 0 ? 4 : 6;
+    longint        close_present;
+    timed_access_t writes [$];
+    int            first_write;
+    window_rules_t rules = small_rules();
+    string         what = $sformatf("CLOSE trial %0d", t);
+
+    reg_write(REG_WINDOW, {16'hFFFF, 8'd0, 8'd0});
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 1, 0));
+    wait_status(32'h7, WIN_OPEN, 200.0, "long window did not open");
+    wait_ns(60.0);
+    close_present = cfg_edge_from(core_cycle + 12);
+    writes.push_back(timed(host_regs[t % 3], host_reg_other(t % 3), close_present - gap));
+    writes.push_back(timed(REG_CTRL, ctrl_word(0, 0, 1), close_present));
+    writes.push_back(timed(host_regs[(t + 1) % 3], host_reg_other((t + 1) % 3), close_present + gap));
+    writes.push_back(timed(host_regs[(t + 2) % 3], host_reg_other((t + 2) % 3), close_present + gap + 4));
+    first_write = write_trace.size();
+    drive_writes(writes);
+    wait_trace(0, first_write, 4);
+    for (int i = 0; i < 4; i++)
+      judge_write(write_trace[first_write + i], i == 1, what);
+    wait_drained(1500.0);
+    wait_quiet();
+    take_window();
+    rules.by_post = 0;
+    end_window(rules, what);
+    reg_write(REG_WINDOW, {16'd8, 8'd0, 8'd0});
+  endtask
+
+  // ARM, a write at the next write edge, ARM cleared, and a write at the next edge again
+  task automatic arm_trial(input int r);
+    longint        present = cfg_edge_from(core_cycle + 8);
+    logic [31:0]   refused = host_reg_other(r, 0);
+    logic [31:0]   accepted = host_reg_other(r, 1);
+    timed_access_t writes [$];
+    timed_access_t reads [$];
+    int            first_write;
+    int            first_read;
+    string         what = $sformatf("ARM trial, %s", host_names[r]);
+
+    writes.push_back(timed(REG_CTRL, ctrl_word(1, 0, 0), present));
+    writes.push_back(timed(host_regs[r], refused, present + 4));
+    writes.push_back(timed(REG_CTRL, ctrl_word(0, 0, 0), present + 8));
+    writes.push_back(timed(host_regs[r], accepted, present + 12));
+    reads.push_back(timed(REG_HOST_HEAD, 32'd0, present + 14));
+    first_write = write_trace.size();
+    first_read = read_trace.size();
+    fork
+      drive_writes(writes);
+      drive_reads(reads);
+    join
+    wait_trace(0, first_write, 4);
+    wait_trace(1, first_read, 1);
+    for (int i = 0; i < 4; i++)
+      judge_write(write_trace[first_write + i], i != 1, what);
+    if (read_trace[first_read].data[23:0] != 24'(head_at(read_trace[first_read].cycle) * 64))
+      fail($sformatf("%s: HOST_HEAD reads %h two edges after the accepted write", what, read_trace[first_read].data));
+    host_reg_accept(r, accepted);
+    expect_reg(REG_STATUS, 32'h7, WIN_IDLE, what);
+    host_settle();
+    expect_host_regs(what);
+    plain_window(what);
+  endtask
+
+  // A write while idle and disarmed, then ARM with SW_TRIG at the next write edge:
+  // the window goes where the write put it
+  task automatic before_arm_trial(input int r);
+    longint        present;
+    logic [31:0]   value = host_reg_other(r, 0);
+    timed_access_t writes [$];
+    timed_access_t reads [$];
+    int            first_write;
+    int            first_read;
+    string         what = $sformatf("write before ARM, %s", host_names[r]);
+
+    if (r == 2) begin
+      host_tail = '0;
+      reg_write(REG_HOST_TAIL, 32'h0);
+      guard_tail();
+    end
+    start_window();
+    host_reg_accept(r, value);
+    host_restarted = 0;
+    present = cfg_edge_from(core_cycle + 8);
+    writes.push_back(timed(host_regs[r], value, present));
+    writes.push_back(timed(REG_CTRL, ctrl_word(1, 1, 0), present + 4));
+    reads.push_back(timed(REG_HOST_HEAD, 32'd0, present + 4));
+    first_write = write_trace.size();
+    first_read = read_trace.size();
+    fork
+      drive_writes(writes);
+      drive_reads(reads);
+    join
+    wait_trace(0, first_write, 2);
+    wait_trace(1, first_read, 1);
+    for (int i = 0; i < 2; i++)
+      judge_write(write_trace[first_write + i], 1, what);
+    if (read_trace[first_read].data[23:0] != 24'(head_at(read_trace[first_read].cycle) * 64))
+      fail($sformatf("%s: HOST_HEAD reads %h four edges after the write", what, read_trace[first_read].data));
+    wait_drained(1500.0);
+    wait_quiet();
+    take_window();
+    host_settle();
+    end_window(small_rules(), what);
+  endtask
+
+  // The window's last write response is held back so that a write presented
+  // after present has its edge offset edges after the edge that takes the response
+  task automatic place_last_response(input int offset, output longint present);
+    logic [31:0] rows;
+    longint      last_beat;
+    int          waited = 0;
+    wait_status(32'h7, WIN_DRAINING, 600.0, "window did not close");
+    reg_read(REG_WIN_ROWS, rows);
+    while (host_beats - beats_mark < 2 * longint'(rows[16:0]) && waited < 3000) begin
+      core_step();
+      waited++;
+    end
+    if (waited >= 3000)
+      fail($sformatf("the drain sent %0d beats of a window of %0d rows", host_beats - beats_mark, rows[16:0]));
+    last_beat = last_wlast_edge;
+    present = cfg_edge_from(last_beat + 57 + offset);
+    if (present < core_cycle + 2)
+      present = cfg_edge_from(core_cycle + 2);
+    if (!u_host.retime_last_response(32'(present + 3 - offset)))
+      note($sformatf("the last response of the window could not be placed for offset %0d", offset));
+  endtask
+
+  // irq rises at the first clk_cfg edge after the last response's edge + 4
+  function automatic void expect_irq(string what);
+    longint rise = last_response_edge + 5 + (last_response_edge + 5) % 2;
+    if (irq_edge != rise)
+      fail($sformatf("%s: irq rose %0d edges after the last response, expected %0d", what,
+                     irq_edge - last_response_edge, rise - last_response_edge));
+  endfunction
+
+  // One write whose edge is offset edges after the edge that samples the last m_axi_bvalid
+  task automatic drain_trial(input int r, input int offset);
+    longint        present;
+    logic [31:0]   value = host_reg_other(r, 0);
+    timed_access_t writes [$];
+    timed_access_t reads [$];
+    int            first_write;
+    int            first_read;
+    access_trace_t entry;
+    int            seen;
+    string         what = $sformatf("%s written %0d edges from the last response", host_names[r], offset);
+
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    irq_edge = -1;
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 1, 0));
+    place_last_response(offset, present);
+    writes.push_back(timed(host_regs[r], value, present));
+    if (r == 2)
+      reads.push_back(timed(REG_HOST_HEAD, 32'd0, present + (offset % 2 != 0 ? 2 : 4)));
+    first_write = write_trace.size();
+    first_read = read_trace.size();
+    fork
+      drive_writes(writes);
+      drive_reads(reads);
+    join
+    wait_trace(0, first_write, 1);
+    wait_trace(1, first_read, reads.size());
+    wait_drained(1500.0);
+    wait_quiet();
+    entry = write_trace[first_write];
+    seen = int'(entry.cycle - last_response_edge);
+    drain_cover[r][seen] = 1;
+    judge_write(entry, seen >= 5, what);
+    expect_irq(what);
+    if (r == 2 && read_trace[first_read].data[23:0] != 24'(head_at(read_trace[first_read].cycle) * 64))
+      fail($sformatf("%s: HOST_HEAD reads %h at %0d edges after the write", what, read_trace[first_read].data,
+                     read_trace[first_read].cycle - entry.cycle));
+    take_window();
+    if (seen >= 5)
+      host_reg_accept(r, value);
+    host_settle();
+    end_window(small_rules(), what);
+  endtask
+
+  // ARM written while the window drains: the state goes from draining to armed,
+  // so writes stay refused until ARM is cleared
+  task automatic armed_drain_trial(input int r, input int offset);
+    longint        present;
+    logic [31:0]   accepted = host_reg_other(r, 2);
+    timed_access_t writes [$];
+    timed_access_t reads [$];
+    int            first_write;
+    int            first_read;
+    string         what = $sformatf("%s written after a drain with ARM set", host_names[r]);
+
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 1, 0));
+    wait_status(32'h7, WIN_DRAINING, 600.0, "window did not close");
+    reg_write(REG_CTRL, ctrl_word(1, 0, 0));
+    place_last_response(offset, present);
+    writes.push_back(timed(host_regs[r], host_reg_other(r, 0), present));
+    writes.push_back(timed(host_regs[r], host_reg_other(r, 1), present + 4));
+    writes.push_back(timed(REG_CTRL, ctrl_word(0, 0, 0), present + 8));
+    writes.push_back(timed(host_regs[r], accepted, present + 12));
+    reads.push_back(timed(REG_STATUS, 32'd0, present + 2));
+    first_write = write_trace.size();
+    first_read = read_trace.size();
+    fork
+      drive_writes(writes);
+      drive_reads(reads);
+    join
+    wait_trace(0, first_write, 4);
+    wait_trace(1, first_read, 1);
+    wait_drained(1500.0);
+    wait_quiet();
+    if (write_trace[first_write].cycle - last_response_edge < 5)
+      fail($sformatf("%s: the first write came %0d edges after the last response", what,
+                     write_trace[first_write].cycle - last_response_edge));
+    for (int i = 0; i < 4; i++)
+      judge_write(write_trace[first_write + i], i >= 2, what);
+    if (read_trace[first_read].data[2:0] != WIN_ARMED)
+      fail($sformatf("%s: WIN_STATE reads %0d after the drain with ARM set", what, read_trace[first_read].data[2:0]));
+    take_window();
+    host_reg_accept(r, accepted);
+    host_settle();
+    end_window(small_rules(), what);
+  endtask
+
+  // The first write after STATUS reads idle again is accepted
+  task automatic idle_trial(input int r);
+    logic [31:0] status;
+    logic [1:0]  resp;
+    logic [31:0] value = host_reg_other(r, 0);
+    int          reads = 0;
+    string       what = $sformatf("first %s write after the drain", host_names[r]);
+
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 1, 0));
+    wait_status(32'h2, 32'h2, 200.0, "window did not open");
+    do begin
+      reg_read(REG_STATUS, status);
+      reads++;
+    end while (status[2:0] != WIN_IDLE && reads < 400);
+    if (reads >= 400)
+      fail($sformatf("%s: STATUS never read idle", what));
+    reg_write_resp(host_regs[r], value, resp);
+    if (resp != 2'b00)
+      fail($sformatf("%s answered %0d", what, resp));
+    wait_quiet();
+    take_window();
+    host_reg_accept(r, value);
+    host_settle();
+    end_window(small_rules(), what);
+  endtask
+
+  // rst_core_n alone in mid-drain, with writes of one register from shift edges
+  // from the reset's first edge, where m_axi_aresetn falls
+  task automatic core_reset_trial(input int t);
+    int            r = t % 3;
+    int            shift = t - 5;
+    longint        present;
+    longint        reset_at;
+    timed_access_t writes [$];
+    int            first_write;
+    string         what = $sformatf("%s written around rst_core_n", host_names[r]);
+
+    busy_drain(t % 2);
+    present = cfg_edge_from(core_cycle + 6);
+    reset_at = present + 4 - shift - 3;
+    for (int i = 0; i < 4; i++)
+      writes.push_back(timed(host_regs[r], host_reg_other(r, i), present + 4 * i));
+    first_write = write_trace.size();
+    fork
+      drive_writes(writes);
+      begin
+        wait_edge(reset_at);
+        forbid_history();
+        rst_core_n = 0;
+        core_step(16);
+        rst_core_n = 1;
+      end
+    join
+    wait_trace(0, first_write, 4);
+    for (int i = 0; i < 4; i++) begin
+      access_trace_t entry = write_trace[first_write + i];
+      int            seen = int'(entry.cycle - host_reset_edge);
+      core_cover[seen] = 1;
+      judge_write(entry, seen >= 1, what);
+      if (entry.resp == 2'b00)
+        host_reg_accept(r, entry.data);
+    end
+    u_host.awready_pct = 100;
+    u_host.wready_pct = 100;
+    expect_head($sformatf("%s, after the reset", what));
+    expect_host_regs(what);
+
+    // HOST_HEAD is 0 after the core reset, restart or not
+    host_restarted = 1;
+    host_settle();
+    reg_write(REG_WINDOW, {16'd8, 8'd0, 8'd0});
+    u_host.memory.delete();
+    wait_taking_part(4'hF, 400.0);
+    for (int n = 0; n < 4; n++)
+      disturb(n, 0, 12);
+    wait_ns(60.0);
+    plain_window($sformatf("first window after %s", what));
+  endtask
+
+  // rst_cfg_n alone in mid-drain, with a host buffer write that has only its
+  // address (t even) or its data (t odd) taken, and another presented during the
+  // reset. The host holds a burst address and takes it at an edge of either
+  // phase of clk_cfg, and the reset's pin falls from 10 edges before that edge
+  // to 5 after it, so that it meets the drain's next burst in every cycle
+  task automatic cfg_reset_trial(input int t);
+    int            shift = t / 2 - 10;
+    longint        release_at;
+    longint        reset_at;
+    int            first_write;
+    int            first_burst;
+    int            first_taken;
+    int unsigned   taken;
+    int unsigned   violations;
+    logic [31:0]   status;
+    logic [1:0]    resp;
+    int            waited = 0;
+    timed_access_t writes [$];
+    string         what = $sformatf("register reset %0d edges from a burst address", shift);
+
+    host_setup(host_base, host_size);
+    reg_write(REG_WINDOW, {16'hFFFF, 8'd0, 8'd0});
+    start_window();
+    reg_write(REG_CTRL, ctrl_word(1, 1, 0));
+    wait_status(32'h7, WIN_OPEN, 200.0, "long window did not open");
+    wait_ns(30.0);
+    u_host.hold_aw = 1;
+    for (int n = 0; n < 4; n++)
+      stop_delivery(n);
+
+    // The write in progress, which the reset abandons
+    while (axil_write_busy)
+      cfg_step();
+    axil_write_busy = 1;
+    first_write = write_trace.size();
+    taken = axil_aw_count + axil_w_count;
+    if (t % 2 == 0) begin
+      s_axil_awaddr = REG_HOST_SIZE;
+      s_axil_awvalid = 1;
+    end else begin
+      s_axil_wdata = host_reg_other(2);
+      s_axil_wstrb = 4'hF;
+      s_axil_wvalid = 1;
+    end
+    while (axil_aw_count + axil_w_count == taken && waited < 20) begin
+      cfg_step();
+      waited++;
+    end
+    if (waited >= 20)
+      fail($sformatf("%s: the half of the write was not taken", what));
+    s_axil_awvalid = 0;
+    s_axil_wvalid = 0;
+
+    // A burst address waits while rows gather behind it
+    wait_ns(60.0);
+    waited = 0;
+    while (!m_axi_awvalid && waited < 400) begin
+      core_step();
+      waited++;
+    end
+    if (!m_axi_awvalid)
+      fail($sformatf("%s: no burst address waits", what));
+    release_at = cfg_edge_from(core_cycle + 12) + t % 2;
+    reset_at = release_at + 2 + shift;
+    writes.push_back(timed(REG_HOST_BASE_LO, host_reg_other(0), cfg_edge_from(reset_at + 6)));
+    first_burst = burst_set.size();
+    first_taken = aw_taken.size();
+    violations = u_host.violations;
+    cfg_reset_edge = -1;
+    fork
+      begin
+        wait_edge(release_at);
+        u_host.hold_aw = 0;
+      end
+      begin
+        wait_edge(reset_at);
+        rst_cfg_n = 0;
+        axil_write_busy = 0;
+        core_step(17);
+        rst_cfg_n = 1;
+      end
+      drive_writes(writes);
+    join
+    wait_trace(0, first_write, 1);
+    cfg_step(20);
+    if (aw_taken.size() > first_taken)
+      reset_cover[int'(reset_at - aw_taken[first_taken])] = 1;
+    if (cfg_reset_edge < reset_at)
+      fail($sformatf("%s: the register port's readies never fell", what));
+    if (u_host.violations != violations)
+      fail($sformatf("%s: the drain wrote outside the host buffer after the reset", what));
+    if (write_trace.size() != first_write + 1)
+      fail($sformatf("%s: %0d responses came, not one for the write presented during the reset", what,
+                     write_trace.size() - first_write));
+    else if (write_trace[first_write].addr != REG_HOST_BASE_LO)
+      fail($sformatf("%s: the response came for a write to %h", what, write_trace[first_write].addr));
+    else
+      judge_write(write_trace[first_write], 0, $sformatf("%s, a write presented during it", what));
+    for (int r = 0; r < 3; r++)
+      expect_reg(host_regs[r], 32'hFFFF_FFFF, 32'h0, $sformatf("%s, %s", what, host_names[r]));
+    expect_reg(REG_HOST_TAIL, 32'hFFFF_FFFF, 32'h0, what);
+
+    // The window waits with HOST_SIZE 0 and the host buffer can't be written
+    reg_read(REG_STATUS, status);
+    if (status[2:0] != WIN_OPEN && status[2:0] != WIN_DRAINING)
+      fail($sformatf("%s: WIN_STATE reads %0d", what, status[2:0]));
+    for (int r = 0; r < 3; r++) begin
+      reg_write_resp(host_regs[r], host_choices[r][1], resp);
+      if (resp != 2'b10)
+        fail($sformatf("%s: %s written with the window waiting answered %0d", what, host_names[r], resp));
+    end
+    for (int r = 0; r < 3; r++)
+      expect_reg(host_regs[r], 32'hFFFF_FFFF, 32'h0, $sformatf("%s, %s after a refused write", what, host_names[r]));
+    wait_quiet();
+    wait_ns(40.0);
+    for (int i = first_burst; i < burst_set.size(); i++)
+      if (burst_set[i] >= cfg_reset_edge + 2)
+        fail($sformatf("%s: a burst address set %0d edges after the register reset began", what,
+                       burst_set[i] - cfg_reset_edge));
+    reg_read(REG_STATUS, status);
+    if (status[2:0] != WIN_OPEN && status[2:0] != WIN_DRAINING)
+      fail($sformatf("%s: WIN_STATE reads %0d once the open bursts were answered", what, status[2:0]));
+    expect_head($sformatf("%s, after the open bursts", what));
+
+    // Until a core reset
+    forbid_history();
+    rst_core_n = 0;
+    core_step(16);
+    rst_core_n = 1;
+    wait_status(32'h7, WIN_IDLE, 100.0, $sformatf("%s, then rst_core_n", what));
+    expect_head($sformatf("%s, then rst_core_n", what));
+    u_host.memory.delete();
+    host_setup(host_base, host_size);
+    configure(4'hF, 8, 0, 8);
+    ctrl_chans = 4'hF;
+    wait_taking_part(4'hF, 400.0);
+    for (int n = 0; n < 4; n++)
+      disturb(n, 0, 12);
+  endtask
+
+  function automatic void expect_cover(bit seen [int], int from, int to, int step, string what);
+    for (int offset = from; offset <= to; offset += step)
+      if (!seen.exists(offset))
+        fail($sformatf("%s: no write was judged at %0d edges", what, offset));
+  endfunction
+
+  task automatic test_host_writes();
+    int skew [4] = '{0, 5, 2, 7};
+
+    watchdog_ns = 90000.0;
+    core_step(20);
+    host_size = 24'h00_4000;
+    bring_up(4'hF, skew);
+    reg_write(REG_KEY_INTERVAL, 32'd8);
+    reg_write(REG_WINDOW, {16'd8, 8'd0, 8'd0});
+    wait_taking_part(4'hF, 400.0);
+    host_pause();
+    wait_ns(200.0);
+    plain_window("first window");
+
+    // Around the trigger: refused in every cycle, and STATUS never idle
+    reg_write(REG_TRIGGER, 32'h0000_0404);
+    for (int t = 0; t < 12; t++)
+      trig_trial(t);
+    reg_write(REG_TRIGGER, 32'h0);
+    for (int r = 0; r < 3; r++)
+      expect_cover(trig_cover[r], -6, 9, 1, $sformatf("%s around trig_in", host_names[r]));
+    expect_cover(state_cover, -3, 6, 1, "STATUS around trig_in");
+    for (int t = 0; t < 6; t++)
+      sw_trial(t);
+    for (int r = 0; r < 3; r++) begin
+      expect_cover(sw_cover[r], -10, -4, 2, $sformatf("%s around SW_TRIG", host_names[r]));
+      expect_cover(sw_cover[r], 4, 10, 2, $sformatf("%s around SW_TRIG", host_names[r]));
+    end
+
+    // CLOSE, ARM and ARM cleared
+    for (int t = 0; t < 2; t++)
+      close_trial(t);
+    for (int r = 0; r < 3; r++)
+      arm_trial(r);
+    for (int r = 0; r < 3; r++)
+      before_arm_trial(r);
+
+    // Around the last write response of a drain, answered late so that it can be placed
+    u_host.b_delay_min = 60;
+    u_host.b_delay_max = 60;
+    for (int offset = -5; offset <= 8; offset++)
+      for (int r = 0; r < 3; r++)
+        drain_trial(r, offset);
+    for (int r = 0; r < 3; r++)
+      expect_cover(drain_cover[r], -5, 8, 1, $sformatf("%s around the last response", host_names[r]));
+    armed_drain_trial(0, 5);
+    armed_drain_trial(2, 6);
+    u_host.b_delay_min = 0;
+    u_host.b_delay_max = 3;
+    for (int r = 0; r < 3; r++)
+      idle_trial(r);
+
+    // Each reset alone in mid-drain
+    for (int t = 0; t < 4; t++)
+      core_reset_trial(t);
+    expect_cover(core_cover, -5, 10, 1, "host buffer writes around rst_core_n");
+    for (int t = 0; t < 32; t++)
+      cfg_reset_trial(t);
+    expect_cover(reset_cover, -10, 5, 1, "rst_cfg_n around a burst address");
+    wait_ns(60.0);
+    plain_window("last window");
+    check_clean("host writes");
+  endtask
