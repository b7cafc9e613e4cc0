// Host memory behind an AXI4 write slave, with protocol checks on the master
module mogote_tb_host (
  input  logic         clk,
  input  logic         aresetn,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  // Settings, written by the bench
  int          awready_pct = 100;
  int          wready_pct  = 100;
  bit          hold_aw     = 0;
  bit          hold_w      = 0;
  int          b_delay_min = 0;
  int          b_delay_max = 3;
  logic [1:0]  resp_plan [$];
  logic [39:0] buffer_base = '0;
  logic [39:0] buffer_size = '0;
  bit          checking    = 0;
  int          guard_row   = -1;   // byte offset of the row before HOST_TAIL, which the drain must leave free

  // Results
  logic [255:0] memory [longint unsigned];
  int unsigned  bursts      = 0;
  int unsigned  beats       = 0;
  int unsigned  error_resps = 0;
  int unsigned  resets_seen = 0;
  bit           reset_applied = 0;
  int unsigned  violations  = 0;
  int unsigned  cut_bursts  = 0;
  int unsigned  most_unanswered = 0;   // bursts complete and waiting for their response at once
  longint       beat_cycle  = 0;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  len;
    logic [7:0]  done;
  } burst_t;

  typedef struct packed {
    logic [1:0]  resp;
    logic [31:0] due;
  } response_t;

  burst_t       bursts_open [$];
  response_t    responses [$];
  logic [31:0]  cycle = '0;
  logic         aw_waiting = 0;
  logic         w_waiting = 0;
  logic [39:0]  aw_held_addr = '0;
  logic [7:0]   aw_held_len = '0;
  logic [255:0] w_held_data = '0;
  logic         w_held_last = 0;
  logic         was_in_reset = 1;
  int           low_edges    = 0;

  initial begin
    awready = 0;
    wready  = 0;
    bvalid  = 0;
    bresp   = 2'b00;
  end

  function automatic void violation(string text);
    violations++;
    $display("ERROR %0.1f ns host port: %s", $realtime, text);
  endfunction

  function automatic logic [255:0] read_beat(logic [39:0] addr);
    longint unsigned index = longint'(addr >> 5);
    return memory.exists(index) ? memory[index] : '0;
  endfunction

  function automatic int unstarted();
    int count = 0;
    foreach (bursts_open[i])
      if (bursts_open[i].done == 8'd0)
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (aresetn)
      low_edges <= 0;

    if (!aresetn) begin
      // Host bridge reset: drop every open burst and pending response
      if (checking && (awvalid || wvalid))
        violation($sformatf("valid during m_axi_aresetn low (awvalid %0b wvalid %0b)", awvalid, wvalid));
      if (!was_in_reset) begin
        resets_seen++;
        cut_bursts += bursts_open.size();
      end
      bursts_open.delete();
      responses.delete();
      awready      <= 0;
      wready       <= 0;
      bvalid       <= 0;
      aw_waiting   <= 0;
      w_waiting    <= 0;
      was_in_reset  <= 1;
      // Four low edges in a row make a reset; at power-up the port's
      // synchronous reset shows random levels for the first edges
      low_edges <= (low_edges < 4) ? low_edges + 1 : low_edges;
      if (low_edges >= 3)
        reset_applied <= 1;
    end else if (reset_applied) begin
      // The bridge port acts and judges only once its reset has been applied
      logic   aw_take;
      logic   w_take;
      burst_t head;
      was_in_reset <= 0;

      // Valid held until ready, payload unchanged
      if (checking && aw_waiting && (!awvalid || awaddr != aw_held_addr || awlen != aw_held_len))
        violation("awvalid or its payload changed before awready");
      if (checking && w_waiting && (!wvalid || wdata != w_held_data || wlast != w_held_last))
        violation("wvalid or its payload changed before wready");
      if (checking && !bready)
        violation("m_axi_bready is low");
      if (checking && wvalid && bursts_open.size() == 0 && !awvalid)
        violation("write data without a burst address (a beat left over from a cut burst?)");

      aw_take = awvalid && awready;
      w_take  = wvalid && wready;
      aw_waiting   <= awvalid && !awready;
      w_waiting    <= wvalid && !wready;
      aw_held_addr <= awaddr;
      aw_held_len  <= awlen;
      w_held_data  <= wdata;
      w_held_last  <= wlast;

      // Write data goes to the oldest open burst
      if (w_take) begin
        if (bursts_open.size() == 0) begin
          violation("write beat accepted with no open burst");
        end else begin
          head = bursts_open[0];
          memory[longint'((head.addr >> 5) + head.done)] = wdata;
          if (checking && guard_row >= 0 && int'(((head.addr + 40'(32 * int'(head.done))) - buffer_base) & ~40'd63) == guard_row)
            violation($sformatf("drain wrote the row at offset %h, the one before HOST_TAIL", guard_row));
          beats++;
          beat_cycle = longint'(cycle);
          if (wlast != (head.done == head.len))
            violation($sformatf("wlast %0b on beat %0d of a burst of %0d", wlast, head.done, head.len + 1));
          if (head.done == head.len) begin
            response_t answer;
            answer.resp = resp_plan.size() != 0 ? resp_plan.pop_front() : 2'b00;
            answer.due  = cycle + 32'($urandom_range(b_delay_min, b_delay_max));
            responses.push_back(answer);
            if (responses.size() > most_unanswered)
              most_unanswered = responses.size();
            void'(bursts_open.pop_front());
          end else begin
            head.done = head.done + 1;
            bursts_open[0] = head;
          end
        end
      end

      // Burst addresses
      if (aw_take) begin
        burst_t opened;
        if (awlen > 8'd15)
          violation($sformatf("awlen %0d over 15", awlen));
        if (awaddr[4:0] != 5'd0)
          violation($sformatf("awaddr %h not on a 32-byte beat", awaddr));
        if (int'(awaddr[8:0]) + 32 * (int'(awlen) + 1) > 512)
          violation($sformatf("burst at %h of %0d beats crosses a 512-byte boundary", awaddr, awlen + 1));
        if (buffer_size != 0 && (awaddr < buffer_base || awaddr + 40'(32 * (int'(awlen) + 1)) > buffer_base + buffer_size))
          violation($sformatf("burst at %h of %0d beats outside the host buffer", awaddr, awlen + 1));
        opened.addr = awaddr;
        opened.len  = awlen;
        opened.done = 0;
        bursts_open.push_back(opened);
        bursts++;
        // A second address may follow once the first burst's data is on the bus
        if (unstarted() > 2 || unstarted() == 2 && !wvalid)
          violation($sformatf("burst address %h issued with %0d bursts open and none of their data presented", awaddr, unstarted() - 1));
      end

      // Responses, in order, each held until bready
      if (bvalid && bready) begin
        if (bresp[1])
          error_resps++;
        void'(responses.pop_front());
      end
      if (bvalid && !bready) begin
        bvalid <= 1;
      end else if (responses.size() != 0 && responses[0].due <= cycle) begin
        bvalid <= 1;
        bresp  <= responses[0].resp;
      end else begin
        bvalid <= 0;
      end

      awready <= !hold_aw && ($urandom_range(1, 100) <= awready_pct);
      wready  <= !hold_w && bursts_open.size() != 0 && ($urandom_range(1, 100) <= wready_pct);
    end
  end

endmodule
