// AXI4-Lite register slave in clk_cfg, with the settings, commands and status
// that cross to and from clk_core. clk_cfg is clk_core divided by two and phase
// aligned, so every crossing is one register on each side and is timed as
// synchronous. A command is held for exactly one clk_cfg cycle and writes are at
// least two clk_cfg cycles apart, so an edge detector in clk_core acts on it once.
module tag_regs (
  input  logic              clk_cfg,
  input  logic              cfg_rst_n,
  input  logic              clk_core,
  input  logic              core_rst_n,

  // AXI4-Lite slave, clk_cfg
  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:0]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic              irq,

  // Settings, retimed into clk_core
  output logic [3:0]        chan_enable,
  output logic [7:0]        key_interval,
  output logic [15:0]       stall_limit,
  output logic [7:0]        trig_mask,
  output logic [7:0]        trig_match,
  output logic [7:0]        pre_rows,
  output logic [15:0]       post_rows,
  output logic [39:9]       host_base,
  output logic [17:0]       host_size_rows,
  output logic [17:0]       host_tail_rows,

  // Commands, one clk_core pulse each
  output logic              cmd_arm,
  output logic              cmd_disarm,
  output logic              cmd_sw_trig,
  output logic              cmd_close,
  output logic              cmd_host_restart,
  output logic              cfg_reset,

  // Status and events from clk_core
  input  logic              armed,
  input  logic [1:0]        window_state,
  input  logic              ring_full,
  input  logic [3:0]        sts_locked,
  input  logic [3:0]        taking_part,
  input  logic [3:0]        stalled,
  input  logic              set_order_fault,
  input  logic              set_axi_error,
  input  logic              set_ref_incomplete,
  input  logic              set_drained,
  input  logic [17:0]       host_head_rows,
  input  logic [8:0]        win_first_row,
  input  logic [3:0]        win_first_offset,
  input  logic [8:0]        win_last_row,
  input  logic [4:0]        win_last_words,
  input  logic [16:0]       win_rows,
  input  logic [17:0]       win_host_rows,
  input  logic [23:0][31:0] count
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_KEY_INTERVAL = 10'h003;
  localparam logic [9:0] ADDR_STALL_LIMIT  = 10'h004;
  localparam logic [9:0] ADDR_TRIGGER      = 10'h005;
  localparam logic [9:0] ADDR_WINDOW       = 10'h006;
  localparam logic [9:0] ADDR_HOST_BASE_LO = 10'h008;
  localparam logic [9:0] ADDR_HOST_BASE_HI = 10'h009;
  localparam logic [9:0] ADDR_HOST_SIZE    = 10'h00A;
  localparam logic [9:0] ADDR_HOST_HEAD    = 10'h00B;
  localparam logic [9:0] ADDR_HOST_TAIL    = 10'h00C;
  localparam logic [9:0] ADDR_WIN_FIRST    = 10'h010;
  localparam logic [9:0] ADDR_WIN_LAST     = 10'h011;
  localparam logic [9:0] ADDR_WIN_ROWS     = 10'h012;
  localparam logic [9:0] ADDR_WIN_HOST     = 10'h013;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h014;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h015;

  localparam int COMMANDS = 10;

  // Register file, clk_cfg
  logic [3:0]  chan_enable_cfg;
  logic [7:0]  key_interval_cfg;
  logic [15:0] stall_limit_cfg;
  logic [7:0]  trig_mask_cfg;
  logic [7:0]  trig_match_cfg;
  logic [7:0]  pre_rows_cfg;
  logic [15:0] post_rows_cfg;
  logic [31:9] host_base_lo_cfg;
  logic [7:0]  host_base_hi_cfg;
  logic [23:9] host_size_cfg;
  logic [23:6] host_tail_cfg;
  logic [1:0]  irq_enable_cfg;

  // Write channel
  logic        aw_held;
  logic [9:0]  aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic [31:0] byte_mask;
  logic        write_mapped;

  // Read channel
  logic        ar_held;
  logic [9:0]  ar_addr;
  logic [31:0] read_value;
  logic        read_mapped;

  // Commands: arm, disarm, software trigger, close, the five clears, host buffer restart
  logic [COMMANDS-1:0] command_cfg;
  logic [COMMANDS-1:0] command_next;
  logic [COMMANDS-1:0] command_core;
  logic [COMMANDS-1:0] command_seen;
  logic [COMMANDS-1:0] command_pulse;

  // Status in clk_core
  logic        order_fault;
  logic        axi_error;
  logic        ref_incomplete;
  logic [1:0]  irq_status;
  logic [3:0]  locked_q;
  logic [2:0]  win_state_value;
  logic [31:0] status_value;

  // Address decode
  function automatic logic is_mapped(input logic [9:0] addr);
    logic mapped;
    mapped = 1'b0;
    if (addr <= ADDR_WINDOW) begin
      mapped = 1'b1;
    end
    if (addr >= ADDR_HOST_BASE_LO && addr <= ADDR_HOST_TAIL) begin
      mapped = 1'b1;
    end
    if (addr >= ADDR_WIN_FIRST && addr <= ADDR_IRQ_STATUS) begin
      mapped = 1'b1;
    end
    if (addr >= 10'h020 && addr <= 10'h037) begin
      mapped = 1'b1;
    end
    return mapped;
  endfunction

  // Write address and data, in either order
  assign write_now    = aw_held && w_held && !s_axil_bvalid;
  assign aw_held_next = !write_now && (aw_held || (s_axil_awvalid && s_axil_awready));
  assign w_held_next  = !write_now && (w_held || (s_axil_wvalid && s_axil_wready));

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      s_axil_awready <= !aw_held_next;
      s_axil_wready  <= !w_held_next;
      if (write_now) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_addr <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (write_now) begin
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign write_mapped = is_mapped(aw_addr);
  assign byte_mask    = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // Register writes
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      chan_enable_cfg  <= 4'd0;
      key_interval_cfg <= 8'd32;
      stall_limit_cfg  <= 16'd4096;
      trig_mask_cfg    <= 8'd0;
      trig_match_cfg   <= 8'd0;
      pre_rows_cfg     <= 8'h40;
      post_rows_cfg    <= 16'h0040;
      host_base_lo_cfg <= '0;
      host_base_hi_cfg <= 8'd0;
      host_size_cfg    <= '0;
      host_tail_cfg    <= '0;
      irq_enable_cfg   <= 2'd0;
    end else if (write_now) begin
      case (aw_addr)
        ADDR_CTRL: begin
          chan_enable_cfg <= (chan_enable_cfg & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
        end
        ADDR_KEY_INTERVAL: begin
          key_interval_cfg <= (key_interval_cfg & ~byte_mask[7:0]) | (w_data[7:0] & byte_mask[7:0]);
        end
        ADDR_STALL_LIMIT: begin
          stall_limit_cfg <= (stall_limit_cfg & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
        end
        ADDR_TRIGGER: begin
          trig_mask_cfg  <= (trig_mask_cfg & ~byte_mask[7:0]) | (w_data[7:0] & byte_mask[7:0]);
          trig_match_cfg <= (trig_match_cfg & ~byte_mask[15:8]) | (w_data[15:8] & byte_mask[15:8]);
        end
        ADDR_WINDOW: begin
          pre_rows_cfg  <= (pre_rows_cfg & ~byte_mask[7:0]) | (w_data[7:0] & byte_mask[7:0]);
          post_rows_cfg <= (post_rows_cfg & ~byte_mask[31:16]) | (w_data[31:16] & byte_mask[31:16]);
        end
        ADDR_HOST_BASE_LO: begin
          host_base_lo_cfg <= (host_base_lo_cfg & ~byte_mask[31:9]) | (w_data[31:9] & byte_mask[31:9]);
        end
        ADDR_HOST_BASE_HI: begin
          host_base_hi_cfg <= (host_base_hi_cfg & ~byte_mask[7:0]) | (w_data[7:0] & byte_mask[7:0]);
        end
        ADDR_HOST_SIZE: begin
          host_size_cfg <= (host_size_cfg & ~byte_mask[23:9]) | (w_data[23:9] & byte_mask[23:9]);
        end
        ADDR_HOST_TAIL: begin
          host_tail_cfg <= (host_tail_cfg & ~byte_mask[23:6]) | (w_data[23:6] & byte_mask[23:6]);
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_cfg <= (irq_enable_cfg & ~byte_mask[1:0]) | (w_data[1:0] & byte_mask[1:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Commands act when written 1; a CTRL write with ARM at 0 disarms
  always_comb begin
    command_next = '0;
    if (write_now && aw_addr == ADDR_CTRL && w_strb[1]) begin
      command_next[0] = w_data[8];
      command_next[1] = !w_data[8];
      command_next[2] = w_data[9];
      command_next[3] = w_data[10];
    end
    if (write_now && aw_addr == ADDR_STATUS && w_strb[0]) begin
      command_next[4] = w_data[4];
      command_next[5] = w_data[5];
      command_next[6] = w_data[6];
    end
    if (write_now && aw_addr == ADDR_IRQ_STATUS && w_strb[0]) begin
      command_next[7] = w_data[0];
      command_next[8] = w_data[1];
    end
    if (write_now && aw_addr == ADDR_HOST_SIZE) begin
      command_next[9] = 1'b1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      command_cfg <= '0;
    end else begin
      command_cfg <= command_next;
    end
  end

  // Read channel
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ar_held        <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held        <= 1'b1;
        s_axil_arready <= 1'b0;
      end else if (ar_held) begin
        ar_held       <= 1'b0;
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid  <= 1'b0;
        s_axil_arready <= 1'b1;
      end else if (!s_axil_rvalid) begin
        s_axil_arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_addr <= s_axil_araddr[11:2];
    end
    if (ar_held) begin
      s_axil_rdata <= read_mapped ? read_value : 32'd0;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign read_mapped     = is_mapped(ar_addr);
  assign win_state_value = (window_state != 2'd0) ? {1'b0, window_state} : {2'b00, armed};
  assign status_value    = {12'd0, stalled, taking_part, locked_q, ring_full, ref_incomplete,
                            axi_error, order_fault, 1'b0, win_state_value};

  // Read mux; counters and status come straight from their clk_core registers
  always_comb begin
    read_value = 32'd0;
    case (ar_addr)
      ADDR_ID:           read_value = 32'h4D544147;
      ADDR_CTRL:         read_value = {23'd0, armed, 4'd0, chan_enable_cfg};
      ADDR_STATUS:       read_value = status_value;
      ADDR_KEY_INTERVAL: read_value = {24'd0, key_interval_cfg};
      ADDR_STALL_LIMIT:  read_value = {16'd0, stall_limit_cfg};
      ADDR_TRIGGER:      read_value = {16'd0, trig_match_cfg, trig_mask_cfg};
      ADDR_WINDOW:       read_value = {post_rows_cfg, 8'd0, pre_rows_cfg};
      ADDR_HOST_BASE_LO: read_value = {host_base_lo_cfg, 9'd0};
      ADDR_HOST_BASE_HI: read_value = {24'd0, host_base_hi_cfg};
      ADDR_HOST_SIZE:    read_value = {8'd0, host_size_cfg, 9'd0};
      ADDR_HOST_HEAD:    read_value = {8'd0, host_head_rows, 6'd0};
      ADDR_HOST_TAIL:    read_value = {8'd0, host_tail_cfg, 6'd0};
      ADDR_WIN_FIRST:    read_value = {12'd0, win_first_offset, 7'd0, win_first_row};
      ADDR_WIN_LAST:     read_value = {11'd0, win_last_words, 7'd0, win_last_row};
      ADDR_WIN_ROWS:     read_value = {15'd0, win_rows};
      ADDR_WIN_HOST:     read_value = {8'd0, win_host_rows, 6'd0};
      ADDR_IRQ_ENABLE:   read_value = {30'd0, irq_enable_cfg};
      ADDR_IRQ_STATUS:   read_value = {30'd0, irq_status};
      default: begin
        if (ar_addr[9:4] == 6'h02) begin
          read_value = count[ar_addr[3:0]];
        end else if (ar_addr[9:3] == 7'h06) begin
          read_value = count[5'd16 + {2'd0, ar_addr[2:0]}];
        end
      end
    endcase
  end

  // Interrupt
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable_cfg);
    end
  end

  // Settings into clk_core; a record in flight keeps the settings it was made with
  always_ff @(posedge clk_core) begin
    chan_enable    <= chan_enable_cfg;
    key_interval   <= key_interval_cfg;
    stall_limit    <= stall_limit_cfg;
    trig_mask      <= trig_mask_cfg;
    trig_match     <= trig_match_cfg;
    pre_rows       <= pre_rows_cfg;
    post_rows      <= post_rows_cfg;
    host_base      <= {host_base_hi_cfg, host_base_lo_cfg};
    host_size_rows <= {host_size_cfg, 3'd0};
    host_tail_rows <= host_tail_cfg;
    cfg_reset      <= !cfg_rst_n;
  end

  // Command edges in clk_core
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      command_core <= '0;
      command_seen <= '0;
    end else begin
      command_core <= command_cfg;
      command_seen <= command_core;
    end
  end

  assign command_pulse = command_core & ~command_seen;
  assign cmd_arm          = command_pulse[0];
  assign cmd_disarm       = command_pulse[1];
  assign cmd_sw_trig      = command_pulse[2];
  assign cmd_close        = command_pulse[3];
  assign cmd_host_restart = command_pulse[9];

  // Sticky status and interrupt status; a set wins over a clear in one cycle
  always_ff @(posedge clk_core) begin
    locked_q <= sts_locked;
    if (cfg_reset) begin
      order_fault    <= 1'b0;
      axi_error      <= 1'b0;
      ref_incomplete <= 1'b0;
      irq_status     <= 2'd0;
    end else begin
      order_fault    <= set_order_fault || (order_fault && !command_pulse[4]);
      axi_error      <= set_axi_error || (axi_error && !command_pulse[5]);
      ref_incomplete <= set_ref_incomplete || (ref_incomplete && !command_pulse[6]);
      irq_status[0]  <= set_drained || (irq_status[0] && !command_pulse[7]);
      irq_status[1]  <= set_axi_error || (irq_status[1] && !command_pulse[8]);
    end
  end

endmodule
