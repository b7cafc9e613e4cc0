// Grade 2 drain against a random AXI4 write slave and a model of the ring's read port and window
`timescale 1ns/1ps

module drain_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // With +polite the slave never holds wready low under wvalid, and grade
  // 1's drain runs beside the grade's and must match it in every cycle,
  // except for write data and wlast while neither shows a beat
  bit polite = 1'b0;

  logic         rst_n = 1'b0;
  logic [39:9]  host_base = '0;
  logic [17:0]  host_size_rows = 18'd64;
  logic [17:0]  host_tail_rows = '0;
  logic         host_restart = 1'b0;
  logic         drain_start = 1'b0;
  logic [8:0]   drain_first_row = '0;
  logic [16:0]  drain_rows = '0;
  logic         drain_closed = 1'b0;
  logic         window_close = 1'b0;
  logic         rd_grant;
  logic         rd_valid = 1'b0;
  logic [511:0] rd_data = 'x;
  logic         awready = 1'b0;
  logic         wready;
  logic         wready_drawn = 1'b0;
  logic [1:0]   bresp = 2'b00;
  logic         bvalid = 1'b0;
  logic         write_pending = 1'b0;
  logic         write_bank = 1'b0;

  typedef struct packed {
    logic         drain_done;
    logic         rd_req;
    logic [8:0]   rd_row;
    logic         aresetn;
    logic [39:0]  awaddr;
    logic [7:0]   awlen;
    logic         awvalid;
    logic [255:0] wdata;
    logic         wlast;
    logic         wvalid;
    logic         bready;
    logic [17:0]  host_head_rows;
    logic [17:0]  win_host_rows;
    logic         axi_error;
  } drain_out_t;

  drain_out_t ref_out;
  drain_out_t out;

  `define DRAIN_PORTS(o) \
    .clk             (clk), \
    .rst_n           (rst_n), \
    .scan_en         (1'b0), \
    .host_base       (host_base), \
    .host_size_rows  (host_size_rows), \
    .host_tail_rows  (host_tail_rows), \
    .host_restart    (host_restart), \
    .cfg_reset       (1'b0), \
    .drain_start     (drain_start), \
    .drain_first_row (drain_first_row), \
    .drain_rows      (drain_rows), \
    .drain_closed    (drain_closed), \
    .window_close    (window_close), \
    .drain_done      (o.drain_done), \
    .rd_req          (o.rd_req), \
    .rd_row          (o.rd_row), \
    .rd_grant        (rd_grant), \
    .rd_valid        (rd_valid), \
    .rd_data         (rd_data), \
    .m_axi_aresetn   (o.aresetn), \
    .m_axi_awaddr    (o.awaddr), \
    .m_axi_awlen     (o.awlen), \
    .m_axi_awvalid   (o.awvalid), \
    .m_axi_awready   (awready), \
    .m_axi_wdata     (o.wdata), \
    .m_axi_wlast     (o.wlast), \
    .m_axi_wvalid    (o.wvalid), \
    .m_axi_wready    (wready), \
    .m_axi_bresp     (bresp), \
    .m_axi_bvalid    (bvalid), \
    .m_axi_bready    (o.bready), \
    .host_head_rows  (o.host_head_rows), \
    .win_host_rows   (o.win_host_rows), \
    .axi_error       (o.axi_error)

  tag_drain     u_grade (`DRAIN_PORTS(out));
  tag_drain_ref u_ref (`DRAIN_PORTS(ref_out));

  assign wready   = polite ? (out.wvalid || wready_drawn) : wready_drawn;
  assign rd_grant = out.rd_req && !(write_pending && write_bank == out.rd_row[0]);

  // Run settings and results
  int     seed = 1;
  longint cycles = 200000;
  longint cycle = 0;
  bit     checking = 1'b0;
  longint errors = 0;
  longint mismatches = 0;
  int     shown = 0;

  task automatic fail(string text);
    errors++;
    if (shown < 20) begin
      shown++;
      $display("error cycle %0d: %s", cycle, text);
    end
  endtask

  // Points the stimulus must reach
  localparam int POINTS = 16;
  longint reached [POINTS];
  string  point_name [POINTS] = '{
    "wready_low_under_wvalid", "wready_drop_in_burst", "awready_stall_64", "wready_stall_64",
    "bvalid_delay_64", "error_response", "host_head_wrap", "host_buffer_full",
    "window_longer_than_ring", "two_bursts_open", "core_reset_address_waiting", "core_reset_burst_open",
    "core_reset_response_due", "ready_after_valid", "host_buffer_restart", "ring_read_refused"
  };

  // Row data of window w, row k: the same rule for the ring model and the checks
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [511:0] row_content(int window, int row);
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = mix(32'(window) * 32'h9E3779B1 + 32'(row) * 32'h85EBCA77 + 32'(word));
    return data;
  endfunction

  function automatic int chance(int share, int scale = 100);
    return $urandom_range(scale - 1) < share;
  endfunction

  // Slave and ring settings of the phase
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_AFTER_VALID} ready_mode_t;
  ready_mode_t aw_mode;
  ready_mode_t w_mode;
  int aw_share;
  int w_share;
  int stall_share;          // per mille of cycles starting a stall
  int stall_length;
  int response_delay;
  int long_delay_share;     // percent of responses held 64 to 400 cycles
  int error_share;          // percent of error responses
  int arrival_share;        // percent of cycles with a new window row
  int write_share;          // percent of cycles with a ring write pending
  int tail_share;           // percent of cycles in which the host catches up
  int reset_share;          // per 100,000 cycles
  longint phase_end = 0;

  task automatic new_phase();
    aw_mode          = ready_mode_t'($urandom_range(3));
    w_mode           = ready_mode_t'($urandom_range(3));
    aw_share         = $urandom_range(95, 10);
    w_share          = $urandom_range(95, 10);
    stall_share      = $urandom_range(20, 1);
    stall_length     = chance(50) ? $urandom_range(200, 64) : $urandom_range(20, 1);
    response_delay   = chance(50) ? 0 : $urandom_range(12);
    long_delay_share = chance(30) ? 10 : 0;
    error_share      = chance(40) ? 0 : $urandom_range(50, 1);
    arrival_share    = chance(30) ? 100 : $urandom_range(90, 5);
    write_share      = $urandom_range(60);
    tail_share       = chance(30) ? $urandom_range(3, 1) : $urandom_range(100, 10);
    reset_share      = chance(40) ? 0 : $urandom_range(40, 2);
    phase_end        = cycle + $urandom_range(40000, 4000);
  endtask

  // Host buffer
  function automatic logic [17:0] draw_size();
    case ($urandom_range(5))
      0:       return 18'd8;
      1:       return 18'd16;
      2:       return 18'(8 * $urandom_range(12, 3));
      3:       return 18'h3FFF8;
      default: return 18'(8 * $urandom_range(400, 1));
    endcase
  endfunction

  function automatic logic [39:9] draw_base(logic [17:0] size);
    logic [39:9] base;
    base = 31'($urandom) | (31'($urandom) << 20);
    if (chance(30))
      base[23:9] = 15'h7FFF - 15'($urandom_range(3));
    if (chance(30))
      base[39:24] = 16'hFFFF;
    // The host buffer stays below the top of the 40-bit space
    while ({base, 9'd0} + {22'd0, size} * 40'd64 < {base, 9'd0})
      base[39] = 1'b0;
    return base;
  endfunction

  // Ring window model
  typedef enum int {WINDOW_IDLE, WINDOW_OPEN, WINDOW_CLOSED} window_state_t;
  window_state_t window_state = WINDOW_IDLE;
  int     window = 0;
  int     window_length = 0;
  int     rows_granted = 0;
  int     rows_arrived = 0;
  int     rows_planned = 0;
  int     rows_answered = 0;
  longint idle_until = 0;
  bit     returning = 1'b0;
  int     returning_row = 0;

  // Host buffer and window as the checks expect them at the ports
  logic [17:0] issue_expect = '0;
  logic [17:0] head_answered = '0;
  logic [17:0] head_expect = '0;
  logic [17:0] window_host_row = '0;
  logic [17:0] win_host_expect = '0;
  logic        error_expect = 1'b0;
  typedef struct { longint at; logic [17:0] head; logic error; } response_t;
  response_t due [$];
  longint closed_at = -1;
  longint last_response_at = -1;
  longint done_expect = -1;

  // Bursts whose address waits, bursts whose beats are still to come, bursts
  // whose beats are all in while their address waits, bursts waiting for their
  // response. AXI4 lets the beats come before the address.
  typedef struct { logic [39:0] addr; int beats; int rows; int first_row; } burst_t;
  typedef struct { int rows; longint ready_at; } answer_t;
  burst_t  presented [$];
  burst_t  granted [$];
  burst_t  finished [$];
  answer_t answers [$];
  int      addresses_taken = 0;
  int      bursts_open = 0;
  int      beat_in_burst = 0;

  // Previous cycle, for the stability rules
  drain_out_t previous;
  logic   previous_awready = 1'b0;
  logic   previous_wready = 1'b0;
  logic   previous_rd_grant = 1'b0;
  logic   previous_rst_n = 1'b0;
  int     aw_wait = 0;
  int     w_wait = 0;
  int     aw_seen = 0;
  int     w_seen = 0;
  int     stall_left_aw = 0;
  int     stall_left_w = 0;
  int     reset_left = 0;
  longint progress_at = 0;
  longint windows_done = 0;
  longint beats_taken = 0;
  longint resets = 0;
  longint skipped_cycles = 0;
  longint skipped_differ = 0;
  bit     response_taken = 1'b0;
  bit     new_buffer = 1'b0;

  task automatic reset_models();
    window_state = WINDOW_IDLE;
    idle_until   = cycle + $urandom_range(40, 4);
    due.delete();
    presented.delete();
    granted.delete();
    finished.delete();
    answers.delete();
    addresses_taken  = 0;
    bursts_open      = 0;
    beat_in_burst    = 0;
    issue_expect     = '0;
    head_answered    = '0;
    head_expect      = '0;
    win_host_expect  = '0;
    error_expect     = 1'b0;
    closed_at        = -1;
    last_response_at = -1;
    done_expect      = -1;
    returning        = 1'b0;
  endtask

  function automatic string describe(drain_out_t a, drain_out_t b);
    string text = "";
    if (a.drain_done !== b.drain_done) text = {text, $sformatf(" drain_done %b/%b", a.drain_done, b.drain_done)};
    if (a.rd_req !== b.rd_req) text = {text, $sformatf(" rd_req %b/%b", a.rd_req, b.rd_req)};
    if (a.rd_row !== b.rd_row) text = {text, $sformatf(" rd_row %0d/%0d", a.rd_row, b.rd_row)};
    if (a.aresetn !== b.aresetn) text = {text, $sformatf(" aresetn %b/%b", a.aresetn, b.aresetn)};
    if (a.awaddr !== b.awaddr) text = {text, $sformatf(" awaddr %h/%h", a.awaddr, b.awaddr)};
    if (a.awlen !== b.awlen) text = {text, $sformatf(" awlen %0d/%0d", a.awlen, b.awlen)};
    if (a.awvalid !== b.awvalid) text = {text, $sformatf(" awvalid %b/%b", a.awvalid, b.awvalid)};
    if (a.wdata !== b.wdata) text = {text, $sformatf(" wdata (wvalid %b/%b)", a.wvalid, b.wvalid)};
    if (a.wlast !== b.wlast) text = {text, $sformatf(" wlast %b/%b (wvalid %b/%b)", a.wlast, b.wlast, a.wvalid, b.wvalid)};
    if (a.wvalid !== b.wvalid) text = {text, $sformatf(" wvalid %b/%b", a.wvalid, b.wvalid)};
    if (a.bready !== b.bready) text = {text, $sformatf(" bready %b/%b", a.bready, b.bready)};
    if (a.host_head_rows !== b.host_head_rows)
      text = {text, $sformatf(" host_head_rows %0d/%0d", a.host_head_rows, b.host_head_rows)};
    if (a.win_host_rows !== b.win_host_rows)
      text = {text, $sformatf(" win_host_rows %0d/%0d", a.win_host_rows, b.win_host_rows)};
    if (a.axi_error !== b.axi_error) text = {text, $sformatf(" axi_error %b/%b", a.axi_error, b.axi_error)};
    return text;
  endfunction

  // Grade 1 beside the grade, every output in every cycle. The ring read
  // row counts only with a request, and write data and wlast only while either
  // drain shows a beat. AXI4 ignores them otherwise, and the grade then shows
  // its other buffer entry where grade 1 held its last beat.
  task automatic compare();
    drain_out_t a;
    drain_out_t b;
    a = ref_out;
    b = out;
    if (!a.rd_req && !b.rd_req) begin
      a.rd_row = '0;
      b.rd_row = '0;
    end
    if (a.wvalid === 1'b0 && b.wvalid === 1'b0) begin
      skipped_cycles++;
      if (a.wdata !== b.wdata || a.wlast !== b.wlast)
        skipped_differ++;
      a.wdata = '0;
      b.wdata = '0;
      a.wlast = 1'b0;
      b.wlast = 1'b0;
    end
    if (a === b)
      return;
    mismatches++;
    if (shown < 20) begin
      shown++;
      $display("mismatch cycle %0d:%s", cycle, describe(a, b));
    end
  endtask

  task automatic check_cycle();
    int used;

    // Valid stays up, and address and data hold, until taken
    if (previous.awvalid && !previous_awready) begin
      if (!out.awvalid) fail("awvalid fell before the address was taken");
      else if (out.awaddr !== previous.awaddr || out.awlen !== previous.awlen)
        fail("address or length changed while waiting");
    end
    if (previous.wvalid && !previous_wready) begin
      if (!out.wvalid) fail("wvalid fell before the beat was taken");
      else if (out.wdata !== previous.wdata || out.wlast !== previous.wlast)
        fail("data or wlast changed while waiting");
    end
    if (out.aresetn !== 1'b1) fail("m_axi_aresetn low out of reset");
    if (out.bready !== 1'b1) fail("m_axi_bready low out of reset");
    if ($isunknown({out.awvalid, out.wvalid, out.rd_req, out.drain_done, out.axi_error}))
      fail("a control output is unknown");

    // A burst is presented
    if (out.awvalid && (!previous.awvalid || previous_awready)) begin
      burst_t burst;
      logic [39:0] address;
      burst.addr      = out.awaddr;
      burst.beats     = int'(out.awlen) + 1;
      burst.rows      = burst.beats / 2;
      burst.first_row = rows_planned;
      address = {host_base, 9'd0} + {22'd0, issue_expect} * 40'd64;
      if (out.awlen > 8'd15 || burst.beats % 2 != 0)
        fail($sformatf("awlen %0d is not a whole number of rows within 16 beats", out.awlen));
      if (out.awaddr[5:0] != 6'd0 || int'(out.awaddr[8:6]) + burst.rows > 8)
        fail($sformatf("burst at %h of %0d rows crosses 512 bytes", out.awaddr, burst.rows));
      if (out.awaddr !== address)
        fail($sformatf("burst at %h, expected host row %0d at %h", out.awaddr, issue_expect, address));
      used = int'(issue_expect) - int'(host_tail_rows);
      if (used < 0) used += int'(host_size_rows);
      if (used + burst.rows > int'(host_size_rows) - 1)
        fail($sformatf("burst of %0d rows at host row %0d with HOST_TAIL %0d leaves no row free",
                       burst.rows, issue_expect, host_tail_rows));
      if (window_state == WINDOW_IDLE || rows_planned + burst.rows > window_length)
        fail($sformatf("burst of %0d rows beyond the window (%0d of %0d planned)", burst.rows, rows_planned,
                       window_length));
      rows_planned += burst.rows;
      issue_expect = (int'(issue_expect) + burst.rows == int'(host_size_rows)) ? '0 : issue_expect + 18'(burst.rows);
      presented.push_back(burst);
      granted.push_back(burst);
      bursts_open++;
      if (bursts_open > 2)
        fail("a second burst address ahead of its data");
      if (bursts_open == 2) reached[9]++;
      progress_at = cycle;
    end

    // Beats go only for bursts presented before this cycle
    if (out.wvalid && granted.size() == 0)
      fail("write data with no burst presented");
    if (out.wvalid && !wready) begin
      reached[0]++;
      if (beat_in_burst > 0) reached[1]++;
      w_wait++;
    end
    if (out.wvalid && wready && granted.size() > 0) begin
      burst_t burst;
      logic [511:0] row;
      int beat;
      burst = granted[0];
      beat  = 2 * burst.first_row + beat_in_burst;
      row   = row_content(window, beat / 2);
      if (out.wdata !== row[256 * (beat % 2) +: 256])
        fail($sformatf("beat %0d of window %0d (row %0d, half %0d) holds the wrong data", beat, window, beat / 2,
                       beat % 2));
      if (out.wlast !== (beat_in_burst == burst.beats - 1))
        fail($sformatf("wlast %b on beat %0d of a burst of %0d", out.wlast, beat_in_burst + 1, burst.beats));
      if (w_wait >= 64) reached[3]++;
      w_wait = 0;
      beats_taken++;
      beat_in_burst++;
      if (beat_in_burst == burst.beats) begin
        void'(granted.pop_front());
        finished.push_back(burst);
        bursts_open--;
        beat_in_burst   = 0;
      end
      progress_at = cycle;
    end

    // Address taken
    if (out.awvalid && awready) begin
      if (presented.size() == 0) fail("address taken that was never presented");
      else begin
        void'(presented.pop_front());
        addresses_taken++;
      end
      if (aw_wait >= 64) reached[2]++;
      if (aw_mode == READY_AFTER_VALID) reached[13]++;
      aw_wait = 0;
      progress_at = cycle;
    end else if (out.awvalid) begin
      aw_wait++;
    end

    // A burst is answered once both its address and its last beat are taken
    while (finished.size() > 0 && addresses_taken > 0) begin
      answer_t answer;
      answer.rows     = finished[0].rows;
      answer.ready_at = cycle + response_delay;
      if (chance(long_delay_share)) begin
        answer.ready_at = cycle + $urandom_range(400, 64);
        reached[4]++;
      end
      answers.push_back(answer);
      void'(finished.pop_front());
      addresses_taken--;
    end

    // Responses. HOST_HEAD and an error's axi_error show three edges after
    // the one that samples bvalid, drain_done one edge later.
    response_taken = bvalid && out.bready;
    if (response_taken) begin
      response_t response;
      if (answers.size() == 0) begin
        fail("response with no burst waiting for it");
      end else begin
        head_answered = (int'(head_answered) + answers[0].rows == int'(host_size_rows)) ? '0
                      : head_answered + 18'(answers[0].rows);
        if (head_answered == '0) reached[6]++;
        rows_answered += answers[0].rows;
        if (window_state != WINDOW_IDLE && rows_answered == window_length)
          last_response_at = cycle;
        void'(answers.pop_front());
      end
      response.at    = cycle + 3;
      response.head  = head_answered;
      response.error = bresp[1];
      due.push_back(response);
      progress_at = cycle;
    end
    error_expect = 1'b0;
    while (due.size() > 0 && due[0].at <= cycle) begin
      head_expect  = due[0].head;
      error_expect = due[0].error;
      void'(due.pop_front());
    end
    if (out.host_head_rows !== head_expect)
      fail($sformatf("HOST_HEAD %0d, expected %0d", out.host_head_rows, head_expect));
    if (out.axi_error !== error_expect)
      fail($sformatf("axi_error %b, expected %b", out.axi_error, error_expect));

    // The window is drained at the later of four edges after its last
    // response and one edge after it closed
    if (closed_at >= 0 && last_response_at >= 0)
      done_expect = (last_response_at + 4 > closed_at + 1) ? last_response_at + 4 : closed_at + 1;
    if (out.drain_done !== (cycle == done_expect))
      fail($sformatf("drain_done %b, expected at cycle %0d", out.drain_done, done_expect));
    if (cycle == done_expect) begin
      if (rows_planned != window_length || rows_answered != window_length)
        fail($sformatf("window drained with %0d rows addressed and %0d answered of %0d", rows_planned, rows_answered,
                       window_length));
      window_state     = WINDOW_IDLE;
      idle_until       = cycle + (chance(50) ? 3 : $urandom_range(60, 4));
      done_expect      = -1;
      closed_at        = -1;
      last_response_at = -1;
      windows_done++;
      progress_at = cycle;
    end

    if (out.win_host_rows !== win_host_expect)
      fail($sformatf("WIN_HOST %0d, expected %0d", out.win_host_rows, win_host_expect));
    if (window_close)
      win_host_expect = window_host_row;

    // Ring read port: one row at a time, held until granted, in window order
    if (previous.rd_req && !previous_rd_grant && (!out.rd_req || out.rd_row !== previous.rd_row))
      fail("ring read request dropped or moved before its grant");
    if (out.rd_req && !rd_grant) reached[15]++;
    returning = 1'b0;
    if (out.rd_req && rd_grant) begin
      if (window_state == WINDOW_IDLE || rows_granted >= int'(drain_rows))
        fail($sformatf("ring read of row %0d outside the window's ready rows", out.rd_row));
      else if (out.rd_row !== 9'(int'(drain_first_row) + rows_granted))
        fail($sformatf("ring read of row %0d, expected %0d", out.rd_row, 9'(int'(drain_first_row) + rows_granted)));
      returning     = 1'b1;
      returning_row = rows_granted;
      rows_granted++;
      progress_at = cycle;
    end

    // A restart takes HOST_HEAD to 0 from the next edge
    if (host_restart) begin
      head_answered = '0;
      head_expect   = '0;
    end

    // The host buffer full while a window waits
    used = int'(head_expect) - int'(host_tail_rows);
    if (used < 0) used += int'(host_size_rows);
    if (window_state != WINDOW_IDLE && used == int'(host_size_rows) - 1) reached[7]++;

    if (window_state != WINDOW_IDLE && cycle - progress_at > 20000) begin
      fail("no progress for 20,000 cycles");
      progress_at = cycle;
    end
  endtask

  // Checks and models, on the values of the cycle that ends at this edge
  always @(posedge clk) begin
    cycle++;

    if (checking && polite)
      compare();

    // Outputs in reset from the first edge that samples it
    if (checking && !previous_rst_n &&
        (out.aresetn !== 1'b0 || out.awvalid !== 1'b0 || out.wvalid !== 1'b0 || out.bready !== 1'b0 ||
         out.rd_req !== 1'b0 || out.drain_done !== 1'b0 || out.axi_error !== 1'b0 ||
         out.host_head_rows !== '0 || out.win_host_rows !== '0))
      fail($sformatf("outputs not in reset: aresetn %b awvalid %b wvalid %b bready %b rd_req %b done %b head %0d",
                     out.aresetn, out.awvalid, out.wvalid, out.bready, out.rd_req, out.drain_done, out.host_head_rows));

    if (!rst_n) begin
      if (checking && previous_rst_n) begin
        if (out.awvalid) reached[10]++;
        if (granted.size() > 0) reached[11]++;
        if (answers.size() > 0 || bvalid) reached[12]++;
      end
      reset_models();
      response_taken = 1'b0;
    end else if (checking && previous_rst_n) begin
      check_cycle();
    end

    previous          = out;
    previous_awready  = awready;
    previous_wready   = wready;
    previous_rd_grant = rd_grant;
    previous_rst_n    = rst_n;
  end

  function automatic logic draw_ready(ready_mode_t mode, int share, logic valid, ref int seen, ref int stall_left);
    seen = valid ? seen + 1 : 0;
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(share);
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (chance(stall_share, 1000))
          stall_left = stall_length;
        return chance(90);
      end
      default: return valid && seen > $urandom_range(3) && chance(share);
    endcase
  endfunction

  // Ring model, slave and host, driven between edges
  always @(negedge clk) begin
    if (cycle >= phase_end)
      new_phase();

    drain_start  <= 1'b0;
    window_close <= 1'b0;
    host_restart <= 1'b0;

    // Read data a cycle after the grant
    rd_valid      <= returning;
    rd_data       <= returning ? row_content(window, returning_row) : 'x;
    write_pending <= chance(write_share);
    write_bank    <= 1'($urandom);

    if (window_state == WINDOW_IDLE)
      drain_closed <= 1'b0;

    if (rst_n && checking) begin
      case (window_state)
        WINDOW_IDLE: begin
          if (cycle >= idle_until && presented.size() == 0 && granted.size() == 0 && finished.size() == 0 && answers.size() == 0 &&
              due.size() == 0 && !bvalid) begin
            if (chance(15) || window == 0) begin
              // A new host buffer, written in idle, and HOST_TAIL written to 0 after it
              logic [17:0] size;
              size = draw_size();
              host_size_rows <= size;
              host_base      <= draw_base(size);
              host_tail_rows <= '0;
              host_restart   <= 1'b1;
              new_buffer      = 1'b1;
              issue_expect    = '0;
              idle_until      = cycle + 16;
              reached[14]++;
              if (window == 0) window++;
            end else begin
              int ready;
              case ($urandom_range(3))
                0:       window_length = $urandom_range(20, 1);
                1:       window_length = $urandom_range(300, 20);
                2:       window_length = $urandom_range(2000, 600);
                default: window_length = $urandom_range(600, 1);
              endcase
              ready = $urandom_range(window_length < 481 ? window_length : 481);
              window++;
              rows_arrived    = ready;
              rows_granted    = 0;
              rows_planned    = 0;
              rows_answered   = 0;
              window_state    = WINDOW_OPEN;
              window_host_row = issue_expect;
              drain_start     <= 1'b1;
              drain_first_row <= 9'($urandom);
              drain_rows      <= 17'(ready);
              if (window_length > 512) reached[8]++;
            end
          end
        end
        WINDOW_OPEN: begin
          // Rows arrive while the ring has room, and the window closes at its length
          if (rows_arrived < window_length && rows_arrived - rows_granted < 508 && chance(arrival_share)) begin
            rows_arrived++;
            drain_rows <= 17'(rows_arrived);
          end else if (rows_arrived == window_length && chance(30)) begin
            window_close <= 1'b1;
            drain_closed <= 1'b1;
            window_state  = WINDOW_CLOSED;
            closed_at     = cycle + 1;
          end
        end
        default: ;
      endcase
    end

    // The host reads up to HOST_HEAD, and writes HOST_TAIL to 0 after a core reset.
    // It leaves HOST_TAIL alone in the cycle that writes a new buffer, whose 0
    // would otherwise give way to the old head.
    if (!rst_n)
      host_tail_rows <= '0;
    else if (!host_restart && !new_buffer && chance(tail_share))
      host_tail_rows <= head_expect;
    new_buffer = 1'b0;

    // Address and write ready
    awready      <= draw_ready(aw_mode, aw_share, out.awvalid, aw_seen, stall_left_aw);
    wready_drawn <= draw_ready(w_mode, w_share, out.wvalid, w_seen, stall_left_w);

    // Write responses in order after their delay; the bridge drops them in reset
    if (!rst_n || !out.aresetn) begin
      bvalid <= 1'b0;
    end else if (!bvalid || response_taken) begin
      if (answers.size() > 0 && answers[0].ready_at <= cycle) begin
        logic error;
        error = chance(error_share);
        bvalid <= 1'b1;
        bresp  <= error ? (chance(50) ? 2'b10 : 2'b11) : (chance(80) ? 2'b00 : 2'b01);
        if (error) reached[5]++;
      end else begin
        bvalid <= 1'b0;
      end
    end

    // Core reset, often with a burst under way
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n <= 1'b1;
    end else if (checking && (chance(reset_share, 100000) ||
                              (reset_share > 0 && (out.awvalid || out.wvalid || answers.size() > 0) &&
                               chance(reset_share, 20000)))) begin
      rst_n     <= 1'b0;
      reset_left = $urandom_range(20, 1);
      resets++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    polite = $test$plusargs("polite");
    void'($urandom(seed));
    new_phase();
    $display("note drain seed %0d, %0d cycles%s", seed, cycles, polite ? ", lockstep with grade 1" : "");

    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;
    wait (cycle >= cycles);
    @(negedge clk);

    $display("figure cycles %0d", cycle);
    $display("figure errors %0d", errors);
    $display("figure mismatches %0d", mismatches);
    $display("figure data_skipped %0d", skipped_cycles);
    $display("figure data_skipped_differ %0d", skipped_differ);
    $display("figure windows %0d", windows_done);
    $display("figure beats %0d", beats_taken);
    $display("figure core_resets %0d", resets);
    for (int point = 0; point < POINTS; point++)
      $display("point %s %0d", point_name[point], reached[point]);
    $display("drain done");
    $finish;
  end

endmodule
