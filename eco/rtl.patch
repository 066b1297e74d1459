diff --git a/rtl/chenab_itx.sv b/rtl/chenab_itx.sv
index f121e4d..9b3ded4 100644
--- a/rtl/chenab_itx.sv
+++ b/rtl/chenab_itx.sv
@@ -72,6 +72,9 @@ module chenab_itx #(
   logic        ev_err_header;
   logic        ev_err_short;
   logic        ev_err_long;
+  logic        ev_stray_beat;
+  logic [2:0]  header_log2_width;
+  logic [2:0]  header_log2_height;
   logic        status_busy;
   logic        status_open;
 
@@ -141,6 +144,9 @@ module chenab_itx #(
     .ev_err_header(ev_err_header),
     .ev_err_short(ev_err_short),
     .ev_err_long(ev_err_long),
+    .ev_stray_beat(ev_stray_beat),
+    .header_log2_width(header_log2_width),
+    .header_log2_height(header_log2_height),
     .status_busy(status_busy),
     .status_open(status_open),
     .ctrl_bit_depth(ctrl_bit_depth),
@@ -251,7 +257,10 @@ module chenab_itx #(
   assign ev_header = header_valid;
   assign ev_err_header = header_valid && header_error;
   assign ev_err_short = block_end && block_short;
-  assign ev_err_long = (block_end && block_long) || stray_beat;
+  assign ev_err_long = block_end && block_long;
+  assign ev_stray_beat = stray_beat;
+  assign header_log2_width = header_data[2:0];
+  assign header_log2_height = header_data[6:4];
 
   // Sequencer
   logic        issue_valid;
diff --git a/rtl/itx_regs.sv b/rtl/itx_regs.sv
index e5f116f..13497b2 100644
--- a/rtl/itx_regs.sv
+++ b/rtl/itx_regs.sv
@@ -20,6 +20,9 @@ module itx_regs #(
   input  logic        ev_err_header,
   input  logic        ev_err_short,
   input  logic        ev_err_long,
+  input  logic        ev_stray_beat,
+  input  logic [2:0]  header_log2_width,
+  input  logic [2:0]  header_log2_height,
   input  logic        status_busy,
   input  logic        status_open,
 
@@ -27,7 +30,7 @@ module itx_regs #(
   output logic        irq_core
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4954_0100 | 32'(LANES);
+  localparam logic [31:0] IDENTITY = 32'h4954_0200 | 32'(LANES);
 
   localparam logic [9:0] INDEX_ID = 10'd0;
   localparam logic [9:0] INDEX_CTRL = 10'd1;
@@ -38,6 +41,7 @@ module itx_regs #(
   localparam logic [9:0] INDEX_BLOCKS_OUT = 10'd6;
   localparam logic [9:0] INDEX_ARRAY_BUSY = 10'd7;
   localparam logic [9:0] INDEX_ARRAY_STALL = 10'd8;
+  localparam logic [9:0] INDEX_ERR_BLOCK = 10'd9;
 
   logic [3:0]  irq_enable;
   logic [3:0]  irq_status;
@@ -45,6 +49,11 @@ module itx_regs #(
   logic [31:0] blocks_out;
   logic [31:0] array_busy_cycles;
   logic [31:0] array_stall_cycles;
+  logic        err_valid;
+  logic [2:0]  err_kinds;
+  logic [2:0]  err_log2_width;
+  logic [2:0]  err_log2_height;
+  logic [15:0] err_number;
 
   // Decode the access
   logic index_valid;
@@ -52,10 +61,10 @@ module itx_regs #(
   logic [3:0] irq_events;
   logic [3:0] irq_clear;
 
-  assign index_valid = core_req_index <= INDEX_ARRAY_STALL;
+  assign index_valid = core_req_index <= INDEX_ERR_BLOCK;
   assign write = core_req_valid && core_req_write && index_valid;
 
-  assign irq_events = {ev_err_long, ev_err_short, ev_err_header, ev_block_done};
+  assign irq_events = {ev_err_long || ev_stray_beat, ev_err_short, ev_err_header, ev_block_done};
   assign irq_clear = (write && core_req_index == INDEX_IRQ_STATUS) ? core_req_wdata[3:0] : 4'd0;
 
   // Update control and interrupt registers
@@ -116,6 +125,71 @@ module itx_regs #(
     end
   end
 
+  // Hold the size of the open block
+  // The header of the next block can arrive in the cycle that ends this one.
+  logic [2:0] open_log2_width;
+  logic [2:0] open_log2_height;
+  logic       header_in_block;
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      open_log2_width <= 3'd0;
+      open_log2_height <= 3'd0;
+      header_in_block <= 1'b0;
+    end else begin
+      if (ev_header) begin
+        open_log2_width <= header_log2_width;
+        open_log2_height <= header_log2_height;
+      end
+
+      header_in_block <= ev_header && status_open;
+    end
+  end
+
+  // Find the block of the first error in a cycle
+  // A header with coef_last that arrives inside a block ends its own block
+  // one cycle later. That cycle shows as a header inside a block followed by
+  // no open block, and its end error belongs to the held block. An end error
+  // in the cycle of a header belongs to the header's own block only when no
+  // earlier block ends then.
+  logic error_raised;
+  logic end_error;
+  logic end_pending;
+  logic header_block;
+  logic err_clear;
+  logic err_capture;
+
+  assign error_raised = ev_err_header || ev_err_short || ev_err_long;
+  assign end_error = ev_err_short || ev_err_long;
+  assign end_pending = header_in_block && !status_open;
+  assign header_block = ev_header && !(end_error && (status_open || end_pending));
+  assign err_clear = write && core_req_index == INDEX_ERR_BLOCK;
+  assign err_capture = error_raised && (!err_valid || err_clear);
+
+  // Capture the first error
+  // A new error wins over a clear in the same cycle.
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      err_valid <= 1'b0;
+      err_kinds <= 3'd0;
+      err_log2_width <= 3'd0;
+      err_log2_height <= 3'd0;
+      err_number <= 16'd0;
+    end else if (err_capture) begin
+      err_valid <= 1'b1;
+      err_kinds <= {ev_err_long, ev_err_short, ev_err_header};
+      err_log2_width <= header_block ? header_log2_width : open_log2_width;
+      err_log2_height <= header_block ? header_log2_height : open_log2_height;
+      err_number <= header_block ? blocks_in[15:0] + 16'd1 : blocks_in[15:0];
+    end else if (err_clear) begin
+      err_valid <= 1'b0;
+      err_kinds <= 3'd0;
+      err_log2_width <= 3'd0;
+      err_log2_height <= 3'd0;
+      err_number <= 16'd0;
+    end
+  end
+
   // Select the read value
   logic [31:0] read_value;
 
@@ -130,6 +204,7 @@ module itx_regs #(
       INDEX_BLOCKS_OUT: read_value = blocks_out;
       INDEX_ARRAY_BUSY: read_value = array_busy_cycles;
       INDEX_ARRAY_STALL: read_value = array_stall_cycles;
+      INDEX_ERR_BLOCK: read_value = {err_number, 5'd0, err_log2_height, 1'b0, err_log2_width, err_kinds, err_valid};
       default: read_value = 32'd0;
     endcase
   end
@@ -175,6 +250,27 @@ module itx_regs #(
     core_req_valid && !core_req_write && core_req_index == INDEX_ARRAY_STALL |=>
     core_rsp_rdata == $past(array_stall_cycles));
 
+  // Check the first-error capture where requests meet
+  // A write in the cycle of a new error leaves that error captured, errors
+  // of one cycle are captured together with the earlier block's number, a
+  // later error leaves the capture alone, a beat outside any block sets
+  // ERR_LONG in IRQ_STATUS only, and the core reset clears the capture.
+  assert_err_write_loses: assert property (@(posedge clk_core) disable iff (!rst_core_n)
+    err_clear && error_raised |=> err_valid && err_kinds == $past({ev_err_long, ev_err_short, ev_err_header}));
+  assert_err_two_errors: assert property (@(posedge clk_core) disable iff (!rst_core_n)
+    err_capture && ev_err_header && end_error && status_open |=>
+    err_kinds[0] && err_kinds[2:1] != 2'd0 && err_number == $past(blocks_in[15:0]));
+  assert_err_kept: assert property (@(posedge clk_core) disable iff (!rst_core_n)
+    err_valid && !err_clear |=>
+    err_valid && {err_kinds, err_log2_width, err_log2_height, err_number} ==
+    $past({err_kinds, err_log2_width, err_log2_height, err_number}));
+  assert_err_stray_beat: assert property (@(posedge clk_core) disable iff (!rst_core_n)
+    ev_stray_beat && !error_raised && !err_clear |=> irq_status[3] &&
+    {err_valid, err_kinds, err_log2_width, err_log2_height, err_number} ==
+    $past({err_valid, err_kinds, err_log2_width, err_log2_height, err_number}));
+  assert_err_reset: assert property (@(posedge clk_core)
+    !rst_core_n |=> !err_valid && {err_kinds, err_log2_width, err_log2_height, err_number} == 25'd0);
+
   // Cover each meeting
   cover_block_done_clear: cover property (@(posedge clk_core) disable iff (!rst_core_n)
     irq_clear[0] && ev_block_done);
@@ -203,4 +299,15 @@ module itx_regs #(
   cover_array_stall_read: cover property (@(posedge clk_core) disable iff (!rst_core_n)
     core_req_valid && !core_req_write && core_req_index == INDEX_ARRAY_STALL && ev_array_stall);
 
+  cover_err_write_error: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    err_clear && error_raised);
+  cover_err_two_errors: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    err_capture && ev_err_header && end_error);
+  cover_err_while_valid: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    err_valid && error_raised && !err_clear);
+  cover_err_stray_beat: cover property (@(posedge clk_core) disable iff (!rst_core_n)
+    ev_stray_beat && !err_clear);
+  cover_err_reset: cover property (@(posedge clk_core)
+    !rst_core_n && err_valid);
+
 endmodule
