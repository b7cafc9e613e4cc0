--- a/rtl/mogote_tag.sv
+++ b/rtl/mogote_tag.sv
@@ -373,6 +373,7 @@
     .host_size_rows  (host_size_rows),
     .host_tail_rows  (host_tail_rows),
     .host_restart    (cmd_host_restart),
+    .cfg_reset       (cfg_reset),
     .drain_start     (drain_start),
     .drain_first_row (drain_first_row),
     .drain_rows      (drain_rows),
@@ -456,6 +457,7 @@
     .cmd_host_restart   (cmd_host_restart),
     .cfg_reset          (cfg_reset),
     .armed              (armed),
+    .fire               (fire),
     .window_state       (window_state),
     .ring_full          (ring_full),
     .sts_locked         (sts_locked),
--- a/rtl/tag_drain.sv
+++ b/rtl/tag_drain.sv
@@ -14,6 +14,7 @@
   input  logic [17:0]  host_size_rows,
   input  logic [17:0]  host_tail_rows,
   input  logic         host_restart,
+  input  logic         cfg_reset,
 
   // Window from the ring
   input  logic         drain_start,
@@ -156,7 +157,12 @@
     plan_issue_next <= (issue_sum == host_size_rows) ? 18'd0 : issue_sum;
   end
 
-  assign plan = plan_ok && active && (plan_hold == 3'd0) && !m_axi_awvalid && (w_open < 2'd2) && (b_queue_count < 3'd4);
+  // A register reset takes HOST_BASE and HOST_SIZE to 0 under plans made with
+  // the old ones, which would address a burst outside the host buffer. The
+  // reset's own flag holds planning from before the settings change until
+  // the pipeline has seen HOST_SIZE 0.
+  assign plan = plan_ok && active && (plan_hold == 3'd0) && !m_axi_awvalid && (w_open < 2'd2) && (b_queue_count < 3'd4) &&
+                !cfg_reset;
 
   // Address channel
   always_ff @(posedge clk) begin
--- a/rtl/tag_regs.sv
+++ b/rtl/tag_regs.sv
@@ -51,6 +51,7 @@
 
   // Status and events from clk_core
   input  logic              armed,
+  input  logic              fire,
   input  logic [1:0]        window_state,
   input  logic              ring_full,
   input  logic [3:0]        sts_locked,
@@ -120,6 +121,8 @@
   logic        w_held_next;
   logic [31:0] byte_mask;
   logic        write_mapped;
+  logic        host_write;
+  logic        host_refused;
 
   // Read channel
   logic        ar_held;
@@ -196,13 +199,20 @@
       w_strb <= s_axil_wstrb;
     end
     if (write_now) begin
-      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
+      s_axil_bresp <= (write_mapped && !host_refused) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
   assign write_mapped = is_mapped(aw_addr);
   assign byte_mask    = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
 
+  // The host buffer is set only while the window state is idle, so that no
+  // burst is open and no trigger can open one before the write has acted.
+  // The state is the one that a STATUS read in the same cycle returns.
+  assign host_write   = (aw_addr == ADDR_HOST_BASE_LO) || (aw_addr == ADDR_HOST_BASE_HI) ||
+                        (aw_addr == ADDR_HOST_SIZE);
+  assign host_refused = host_write && (win_state_value != 3'd0);
+
   // Register writes
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
@@ -218,7 +228,7 @@
       host_size_cfg    <= '0;
       host_tail_cfg    <= '0;
       irq_enable_cfg   <= 2'd0;
-    end else if (write_now) begin
+    end else if (write_now && !host_refused) begin
       case (aw_addr)
         ADDR_CTRL: begin
           chan_enable_cfg <= (chan_enable_cfg & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
@@ -276,7 +286,7 @@
       command_next[7] = w_data[0];
       command_next[8] = w_data[1];
     end
-    if (write_now && aw_addr == ADDR_HOST_SIZE) begin
+    if (write_now && aw_addr == ADDR_HOST_SIZE && !host_refused) begin
       command_next[9] = 1'b1;
     end
   end
@@ -322,7 +332,9 @@
   end
 
   assign read_mapped     = is_mapped(ar_addr);
-  assign win_state_value = (window_state != 2'd0) ? {1'b0, window_state} : {2'b00, armed};
+  // The cycle after a trigger fires, before the ring leaves idle, reads as open
+  assign win_state_value = (window_state != 2'd0) ? {1'b0, window_state} :
+                           fire                   ? 3'd2                   : {2'b00, armed};
   assign status_value    = {12'd0, stalled, taking_part, locked_q, ring_full, ref_incomplete,
                             axi_error, order_fault, 1'b0, win_state_value};
 
