--- a/rtl/itx_regs.sv
+++ b/rtl/itx_regs.sv
@@ -30,7 +30,7 @@
   output logic        irq_core
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4954_0200 | 32'(LANES);
+  localparam logic [31:0] IDENTITY = 32'h4954_0300 | 32'(LANES);
 
   localparam logic [9:0] INDEX_ID = 10'd0;
   localparam logic [9:0] INDEX_CTRL = 10'd1;
@@ -43,6 +43,9 @@
   localparam logic [9:0] INDEX_ARRAY_STALL = 10'd8;
   localparam logic [9:0] INDEX_ERR_BLOCK = 10'd9;
 
+  logic        done_on_idle;
+  logic        done_on_idle_delayed;
+  logic        busy_previous;
   logic [3:0]  irq_enable;
   logic [3:0]  irq_status;
   logic [31:0] blocks_in;
@@ -60,23 +63,34 @@
   logic write;
   logic [3:0] irq_events;
   logic [3:0] irq_clear;
+  logic idle;
+  logic block_done_event;
 
   assign index_valid = core_req_index <= INDEX_ERR_BLOCK;
   assign write = core_req_valid && core_req_write && index_valid;
 
-  assign irq_events = {ev_err_long || ev_stray_beat, ev_err_short, ev_err_header, ev_block_done};
+  // Select the BLOCK_DONE event
+  // The idle term comes a cycle after ev_block_done, so it takes the mode bit
+  // of a cycle earlier. A CTRL write around a block's end then neither loses
+  // nor doubles the event.
+  assign idle = busy_previous && !status_busy;
+  assign block_done_event = (done_on_idle_delayed && idle) || (!done_on_idle && ev_block_done);
+
+  assign irq_events = {ev_err_long || ev_stray_beat, ev_err_short, ev_err_header, block_done_event};
   assign irq_clear = (write && core_req_index == INDEX_IRQ_STATUS) ? core_req_wdata[3:0] : 4'd0;
 
   // Update control and interrupt registers
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       ctrl_bit_depth <= 1'b0;
+      done_on_idle <= 1'b0;
       irq_enable <= 4'd0;
       irq_status <= 4'd0;
       irq_core <= 1'b0;
     end else begin
       if (write && core_req_index == INDEX_CTRL) begin
         ctrl_bit_depth <= core_req_wdata[0];
+        done_on_idle <= core_req_wdata[1];
       end
 
       if (write && core_req_index == INDEX_IRQ_ENABLE) begin
@@ -90,6 +104,13 @@
     end
   end
 
+  // Delay the mode bit and the busy flag
+  // Both follow their inputs during reset, which are low by then.
+  always_ff @(posedge clk_core) begin
+    done_on_idle_delayed <= done_on_idle;
+    busy_previous <= status_busy;
+  end
+
   // Count events
   // A write clears a counter and wins over a count in the same cycle.
   always_ff @(posedge clk_core) begin
@@ -196,7 +217,7 @@
   always_comb begin
     case (core_req_index)
       INDEX_ID: read_value = IDENTITY;
-      INDEX_CTRL: read_value = {31'd0, ctrl_bit_depth};
+      INDEX_CTRL: read_value = {30'd0, done_on_idle, ctrl_bit_depth};
       INDEX_STATUS: read_value = {30'd0, status_open, status_busy};
       INDEX_IRQ_ENABLE: read_value = {28'd0, irq_enable};
       INDEX_IRQ_STATUS: read_value = {28'd0, irq_status};
@@ -310,4 +331,13 @@
   cover_err_reset: cover property (@(posedge clk_core)
     !rst_core_n && err_valid);
 
+  cover_idle_event: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    done_on_idle_delayed && idle);
+  cover_mode_set_at_end: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    write && core_req_index == INDEX_CTRL && core_req_wdata[1] && !done_on_idle && ev_block_done);
+  cover_mode_clear_at_end: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    write && core_req_index == INDEX_CTRL && !core_req_wdata[1] && done_on_idle && ev_block_done);
+  cover_busy_after_end: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    done_on_idle_delayed && $past(ev_block_done) && status_busy);
+
 endmodule
