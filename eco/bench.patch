diff --git a/tb/chenab_itx_tb.sv b/tb/chenab_itx_tb.sv
index 25a1b33..3e82633 100644
--- a/tb/chenab_itx_tb.sv
+++ b/tb/chenab_itx_tb.sv
@@ -14,7 +14,14 @@ module chenab_itx_tb;
   localparam logic [11:0] BLOCKS_OUT_OFFSET = 12'h018;
   localparam logic [11:0] ARRAY_BUSY_OFFSET = 12'h01C;
   localparam logic [11:0] ARRAY_STALL_OFFSET = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4954_0108;
+  localparam logic [11:0] ERR_BLOCK_OFFSET = 12'h024;
+  localparam logic [31:0] ID_VALUE = 32'h4954_0208;
+  localparam int REGISTER_COUNT = 10;
+
+  // ERR_BLOCK kinds, {ERR_LONG, ERR_SHORT, ERR_HEADER}
+  localparam logic [2:0] KIND_HEADER = 3'b001;
+  localparam logic [2:0] KIND_SHORT = 3'b010;
+  localparam logic [2:0] KIND_LONG = 3'b100;
 
   // Stream word flags
   localparam int FLAG_FIRST = 64;
@@ -373,6 +380,8 @@ module chenab_itx_tb;
   int block_lfnst[BLOCK_DEPTH];
   int block_depth[BLOCK_DEPTH];
   int block_busy[BLOCK_DEPTH];
+  int block_data_beats[BLOCK_DEPTH];
+  logic [2:0] block_errors[BLOCK_DEPTH];
   logic [3:0] expected_irq_bits;
   longint expected_busy_total;
   int lanes;
@@ -470,6 +479,8 @@ module chenab_itx_tb;
       nonzero_height = nonzero_size(height, width, ver, header[28]);
       block_busy[expected_blocks] = pass_cycles(nonzero_width, height, nonzero_height) +
                                     pass_cycles(height, width, nonzero_width);
+      block_data_beats[expected_blocks] = nonzero_width * nonzero_height / 4;
+      block_errors[expected_blocks] = header[35:33];
       expected_busy_total += block_busy[expected_blocks];
       expected_irq_bits |= {header[35:33], 1'b1};
       index += 1 + block_beats[expected_blocks];
@@ -515,7 +526,7 @@ module chenab_itx_tb;
   endtask
 
   task automatic build_zero_block(int log2_width_code, int log2_height_code, int depth,
-                                  logic [2:0] errors, int data_beats);
+                                  logic [2:0] errors, int data_beats, bit ends = 1'b1);
     int log2_width;
     int log2_height;
     int output_beats;
@@ -524,9 +535,9 @@ module chenab_itx_tb;
     log2_width = (log2_width_code > 6) ? 6 : (log2_width_code < 2) ? 2 : log2_width_code;
     log2_height = (log2_height_code > 6) ? 6 : (log2_height_code < 2) ? 2 : log2_height_code;
     header = 64'(log2_width_code) | (64'(log2_height_code) << 4) | (64'(build_tag) << 48);
-    build_word((data_beats == 0) ? 4'b0011 : 4'b0001, header);
+    build_word((data_beats == 0 && ends) ? 4'b0011 : 4'b0001, header);
     for (int beat = 0; beat < data_beats; beat++)
-      build_word((beat == data_beats - 1) ? 4'b0010 : 4'b0000, 64'd0);
+      build_word((ends && beat == data_beats - 1) ? 4'b0010 : 4'b0000, 64'd0);
 
     output_words[output_count] = {4'b0000, 28'd0, errors, |errors, 2'b00, 1'(depth), 5'd0,
                                   4'(log2_height), 1'b0, 3'(log2_width), 16'(build_tag)};
@@ -576,6 +587,7 @@ module chenab_itx_tb;
   bit random_idle_data;
   bit driver_abort;
   bit driver_done;
+  bit error_drain_checks;
   bit stall_accounting;
   int valid_density;
   int ready_density;
@@ -593,6 +605,7 @@ module chenab_itx_tb;
     random_idle_data = 1'b0;
     driver_abort = 1'b0;
     driver_done = 1'b1;
+    error_drain_checks = 1'b0;
     stall_accounting = 1'b0;
     valid_density = 100;
     ready_density = 100;
@@ -620,6 +633,7 @@ module chenab_itx_tb;
 
   // Track block framing as the interface defines it
   task automatic accept_beat(logic [67:0] word);
+    error_queue.push_back('{word, core_cycle + 1, headers_sent});
     input_beats++;
     if (word[FLAG_FIRST]) begin
       if (block_open)
@@ -640,6 +654,272 @@ module chenab_itx_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // ERR_BLOCK expectation
+
+  // The errors that one accepted beat raises in one core cycle, with the
+  // block they are captured for. A beat raises its errors in the cycle after
+  // its transfer, and a header-only block inside a block raises its own
+  // ERR_SHORT one cycle later still.
+  typedef struct {
+    longint cycle;
+    logic [2:0] kinds;
+    int number;
+    logic [2:0] width_code;
+    logic [2:0] height_code;
+  } error_group;
+
+  typedef struct {
+    logic [67:0] word;
+    longint cycle;
+    int index;
+  } accepted_beat;
+
+  accepted_beat error_queue[$];
+  bit error_valid;
+  logic [31:0] error_value;
+  bit error_lost;
+  int error_blocks_in;
+  bit error_open;
+  int error_open_index;
+  int error_open_beats;
+  logic [2:0] error_open_width;
+  logic [2:0] error_open_height;
+  bit error_pending;
+  error_group error_late;
+  longint error_last_cycle;
+  int error_cycles;
+  int error_late_ends;
+  int error_shared_cycles;
+
+  function automatic logic [31:0] error_word(int number, int width_code, int height_code, logic [2:0] kinds);
+    return {16'(number), 5'd0, 3'(height_code), 1'b0, 3'(width_code), kinds, 1'b1};
+  endfunction
+
+  function automatic void error_reset();
+    error_valid = 1'b0;
+    error_value = 32'd0;
+    error_lost = 1'b0;
+    error_blocks_in = 0;
+    error_open = 1'b0;
+    error_pending = 1'b0;
+    error_last_cycle = -100;
+  endfunction
+
+  initial begin
+    error_reset();
+    error_cycles = 0;
+    error_late_ends = 0;
+    error_shared_cycles = 0;
+  end
+
+  // Follow the accepted beats in one process. A late ERR_SHORT is released
+  // once a beat accepted now would fall in a later cycle. The core reset
+  // clears ERR_BLOCK, BLOCKS_IN and the framing.
+  always @(posedge clk_core) begin
+    accepted_beat beat;
+
+    while (error_queue.size() > 0) begin
+      beat = error_queue.pop_front();
+      error_beat(beat.word, beat.cycle, beat.index);
+    end
+    error_flush(core_cycle + 1);
+    if (rst_core_n === 1'b0)
+      error_reset();
+  end
+
+  function automatic void error_capture(error_group group);
+    if (group.kinds == 3'b000)
+      return;
+    error_cycles++;
+    if (!error_valid) begin
+      error_valid = 1'b1;
+      error_value = error_word(group.number, group.width_code, group.height_code, group.kinds);
+    end
+  endfunction
+
+  // Release the late ERR_SHORT of a header-only block once no beat can share its cycle
+  function automatic void error_flush(longint cycle);
+    if (error_pending && error_late.cycle < cycle) begin
+      error_capture(error_late);
+      error_pending = 1'b0;
+    end
+  endfunction
+
+  // End kinds of the open block, checked against its expected output header
+  function automatic logic [2:0] error_end_kinds();
+    logic [2:0] kinds;
+    int expected;
+
+    expected = block_data_beats[error_open_index];
+    kinds = {error_open_beats > expected, error_open_beats < expected, 1'b0};
+    if (kinds[2:1] != block_errors[error_open_index][2:1])
+      fail($sformatf("block %0d ends after %0d of %0d data beats, but its expected output header has ERR_SHORT=%b ERR_LONG=%b",
+                     error_open_index, error_open_beats, expected, block_errors[error_open_index][1],
+                     block_errors[error_open_index][2]));
+    return kinds;
+  endfunction
+
+  function automatic void error_beat(logic [67:0] word, longint cycle, int index);
+    error_group group;
+    error_group own;
+    error_group late;
+    bit shared;
+
+    error_flush(cycle);
+    shared = error_pending && error_late.cycle == cycle;
+    late = error_late;
+    if (shared)
+      error_pending = 1'b0;
+    error_last_cycle = cycle + 1;
+    group.cycle = cycle;
+    group.kinds = 3'b000;
+    group.number = error_blocks_in;
+    group.width_code = error_open_width;
+    group.height_code = error_open_height;
+
+    if (word[FLAG_FIRST]) begin
+      if (index >= expected_blocks || index >= BLOCK_DEPTH) begin
+        error_lost = 1'b1;
+        return;
+      end
+      own.cycle = cycle;
+      own.kinds = {2'b00, block_errors[index][0]};
+      own.number = error_blocks_in + 1;
+      own.width_code = word[2:0];
+      own.height_code = word[6:4];
+
+      // End the open block, whose end errors keep its own number and size
+      if (error_open)
+        group.kinds = error_end_kinds();
+
+      if (word[FLAG_LAST]) begin
+        if (block_errors[index][2:1] != 2'b01)
+          fail($sformatf("block %0d is header-only, but its expected output header lacks ERR_SHORT or has ERR_LONG",
+                         index));
+        if (error_open) begin
+          error_pending = 1'b1;
+          error_late = own;
+          error_late.cycle = cycle + 1;
+          error_late.kinds = KIND_SHORT;
+          error_late_ends++;
+        end else begin
+          own.kinds |= KIND_SHORT;
+        end
+      end
+
+      if (group.kinds == 3'b000) begin
+        group.number = own.number;
+        group.width_code = own.width_code;
+        group.height_code = own.height_code;
+      end
+      group.kinds |= own.kinds;
+
+      error_blocks_in++;
+      error_open = !word[FLAG_LAST];
+      error_open_index = index;
+      error_open_beats = 0;
+      error_open_width = word[2:0];
+      error_open_height = word[6:4];
+    end else if (error_open) begin
+      error_open_beats++;
+      if (word[FLAG_LAST]) begin
+        group.kinds = error_end_kinds();
+        error_open = 1'b0;
+      end
+    end
+
+    // A beat in the cycle of a late ERR_SHORT leaves the header-only block
+    // captured, because no block is open to end
+    if (shared) begin
+      error_shared_cycles++;
+      note($sformatf("a beat shares the cycle of the late ERR_SHORT of block %0d", late.number));
+      late.kinds |= group.kinds;
+      group = late;
+    end
+    error_capture(group);
+  endfunction
+
+  // Quiet writes, with every raised error already captured
+  function automatic void error_note_write(logic [11:0] address);
+    if (address != ERR_BLOCK_OFFSET && address != BLOCKS_IN_OFFSET)
+      return;
+    if (core_cycle < error_last_cycle + 2 || error_pending || error_queue.size() > 0)
+      fail($sformatf("write of offset %h less than two core cycles after a stream event, the bench cannot tell its outcome",
+                     address));
+    if (address == ERR_BLOCK_OFFSET) begin
+      error_valid = 1'b0;
+      error_value = 32'd0;
+    end else begin
+      error_blocks_in = 0;
+    end
+  endfunction
+
+  // Writes whose outcome the bench reads back afterwards
+  function automatic void error_resync(logic [31:0] value);
+    error_valid = value[0];
+    error_value = value;
+  endfunction
+
+  function automatic void error_count_resync(logic [31:0] value);
+    error_blocks_in = int'(value);
+  endfunction
+
+  function automatic logic [31:0] error_expected(string what);
+    if (error_lost || error_pending || error_queue.size() > 0)
+      fail($sformatf("%s: the bench has not followed every beat sent, so it has no ERR_BLOCK to expect", what));
+    return error_value;
+  endfunction
+
+  // One process makes the checked reads of ERR_BLOCK and the clears that
+  // follow some of them, so that the simulators build the transfers once and
+  // not at each place that uses them
+  bit check_request;
+  bit check_clear;
+  logic [11:0] check_address;
+  logic [31:0] check_value;
+  string check_what;
+
+  initial begin
+    check_request = 1'b0;
+    forever begin
+      wait (check_request === 1'b1);
+      expect_read(check_address, check_value, check_what);
+      if (check_clear)
+        ahb_write(ERR_BLOCK_OFFSET, 32'h0);
+      check_request = 1'b0;
+    end
+  end
+
+  task automatic checked_read(logic [11:0] address, logic [31:0] expected, string what, bit clear = 1'b0);
+    check_address = address;
+    check_value = expected;
+    check_what = what;
+    check_clear = clear;
+    check_request = 1'b1;
+    wait (check_request === 1'b0);
+  endtask
+
+  task automatic check_error_block(string what, bit clear = 1'b0);
+    logic [31:0] expected;
+
+    expected = error_expected(what);
+    note($sformatf("%s: ERR_BLOCK expected %h (%0d cycles with errors so far, %0d late ERR_SHORT, %0d of them sharing a cycle with a beat)",
+                   what, expected, error_cycles, error_late_ends, error_shared_cycles));
+    checked_read(ERR_BLOCK_OFFSET, expected, {what, ", ERR_BLOCK"}, clear);
+  endtask
+
+  // A directed case also checks the expectation against a worked value
+  task automatic check_error_worked(string what, logic [31:0] worked);
+    logic [31:0] expected;
+
+    expected = error_expected(what);
+    if (expected !== worked)
+      fail($sformatf("%s: the bench derived ERR_BLOCK %h from the beats it sent, the worked value is %h", what,
+                     expected, worked));
+    checked_read(ERR_BLOCK_OFFSET, worked, {what, ", ERR_BLOCK"});
+  endtask
+
   // ---------------------------------------------------------------------------
   // Coefficient driver
 
@@ -738,6 +1018,8 @@ module chenab_itx_tb;
                          input_index - 1, output_index, data[63:32]));
         if (stall_accounting)
           account_stalls();
+        if (error_drain_checks && !driver_abort)
+          check_error_block($sformatf("drain point after input word %0d", input_index - 1), 1'b1);
         gaps_since_drain = 0;
         @(posedge clk_core);
         #(DRIVE_DELAY);
@@ -1012,6 +1294,8 @@ module chenab_itx_tb;
     ahb_write_checked(address, data, error);
     if (error)
       fail($sformatf("write of %h to offset %h got ERROR", data, address));
+    else
+      error_note_write(address);
   endtask
 
   task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
@@ -1053,7 +1337,7 @@ module chenab_itx_tb;
   end
 
   function automatic bit legal_access(logic [11:0] address, logic [2:0] size);
-    return size == 3'd2 && address[1:0] == 2'b00 && address <= ARRAY_STALL_OFFSET;
+    return size == 3'd2 && address[1:0] == 2'b00 && address <= ERR_BLOCK_OFFSET;
   endfunction
 
   bit ahb_trace;
@@ -1450,8 +1734,8 @@ module chenab_itx_tb;
   endfunction
 
   // Register model of the pipeline run, with every value a register may hold
-  logic [31:0] model_values[9][$];
-  bit model_free[9];
+  logic [31:0] model_values[REGISTER_COUNT][$];
+  bit model_free[REGISTER_COUNT];
   logic [31:0] read_snapshot[$];
   bit read_snapshot_free;
 
@@ -1493,7 +1777,7 @@ module chenab_itx_tb;
 
   always @(posedge clk_core) begin
     if (rst_core_n === 1'b0)
-      for (int index = 0; index < 9; index++)
+      for (int index = 0; index < REGISTER_COUNT; index++)
         model_set(index, register_reset_value(index));
   end
 
@@ -1502,7 +1786,7 @@ module chenab_itx_tb;
       1: return {31'd0, data[0]};
       3: return {28'd0, data[3:0]};
       4: return old & ~{28'd0, data[3:0]};
-      5, 6, 7, 8: return 32'd0;
+      5, 6, 7, 8, 9: return 32'd0;
       default: return old;
     endcase
   endfunction
@@ -1585,6 +1869,12 @@ module chenab_itx_tb;
         model_apply(index, item.data, !core_near);
       else if (fabric_low)
         model_apply(index, item.data, 1'b0);
+      // No stream runs during these sequences, so a clearing write near a
+      // core reset leaves 0 whether it acts before or after the reset
+      if (!error)
+        error_note_write(item.address);
+      else if (fabric_low && (index == 5 || index == 9))
+        error_lost = 1'b1;
     end else if (!error) begin
       if ($isunknown(read_data))
         fail($sformatf("%s returned unknown bits %h", what, read_data));
@@ -1707,7 +1997,7 @@ module chenab_itx_tb;
               index = int'(presented.address[11:2]);
               read_snapshot.delete();
               read_snapshot_free = 1'b0;
-              if (index < 9) begin
+              if (index < REGISTER_COUNT) begin
                 read_snapshot = model_values[index];
                 read_snapshot_free = model_free[index];
               end
@@ -1800,6 +2090,7 @@ module chenab_itx_tb;
     expect_read(ARRAY_BUSY_OFFSET, 32'(busy), {what, ", ARRAY_BUSY_CYCLES"});
     expect_read(IRQ_STATUS_OFFSET, {28'd0, irq_bits}, {what, ", IRQ_STATUS"});
     expect_read(STATUS_OFFSET, 32'd0, {what, ", STATUS"});
+    check_error_block(what);
   endtask
 
   function automatic logic [3:0] stream_irq_bits();
@@ -1895,6 +2186,10 @@ module chenab_itx_tb;
   task automatic test_plain_set(string name, bit random_traffic, int profile);
     watchdog_cycles = random_traffic ? 300000 : 250000;
     load_set(name);
+
+    // Read and clear ERR_BLOCK at each drain point of the error set, where
+    // no beat is offered until every ended block has left
+    error_drain_checks = (name == "errors");
     power_on_reset(24, 8);
     read_lanes();
     if (random_traffic) begin
@@ -2128,12 +2423,30 @@ module chenab_itx_tb;
     model_check("after the fabric resets in mid-traffic");
     expect_read(BLOCKS_IN_OFFSET, headers_before + headers_sent, "after the fabric resets, BLOCKS_IN");
     expect_read(BLOCKS_OUT_OFFSET, blocks_before + received_blocks, "after the fabric resets, BLOCKS_OUT");
+    check_error_block("after the fabric resets");
+  endtask
+
+  // Capture a header-only block with a substitute before a reset
+  // CTRL may hold either bit depth here, so the output header's depth bit is not judged
+  task automatic capture_before_reset(string what);
+    build_begin();
+    build_zero_block(7, 1, 0, KIND_SHORT | KIND_HEADER, 0);
+    build_end();
+    start_epoch();
+    check_outputs = 1'b1;
+    progress_interval = 0;
+    depth_free = 1'b1;
+    send_beat(input_words[0]);
+    wait_outputs(what);
+    depth_free = 1'b0;
+    check_error_block(what);
   endtask
 
   task automatic minimum_resets();
     bit error;
 
     note("core reset alone at its minimum length");
+    capture_before_reset("header-only block before the minimum core reset");
     core_reset_assert();
     repeat (CORE_RESET_MINIMUM - 1) @(posedge clk_core);
     core_reset_release();
@@ -2141,15 +2454,18 @@ module chenab_itx_tb;
     settle();
     model_check("after the minimum core reset");
     expect_read(BLOCKS_IN_OFFSET, 32'd0, "after the minimum core reset, BLOCKS_IN");
+    check_error_block("after the minimum core reset");
     short_set_after_reset("short set after the minimum core reset");
 
     note("fabric reset alone at its minimum length");
+    capture_before_reset("header-only block before the minimum fabric reset");
     model_write(CTRL_OFFSET, 32'h1, error);
     model_write(IRQ_ENABLE_OFFSET, 32'h9, error);
     fabric_reset_pulse(FABRIC_RESET_MINIMUM);
     access_after_reset(1'b1, "minimum fabric reset");
     settle();
     model_check("after the minimum fabric reset");
+    check_error_block("after the minimum fabric reset");
 
     note("both resets together at their minimum lengths");
     fork
@@ -2198,6 +2514,7 @@ module chenab_itx_tb;
     expect_read(BLOCKS_IN_OFFSET, 32'd0, "BLOCKS_IN after data beats outside any block");
     expect_read(BLOCKS_OUT_OFFSET, 32'd0, "BLOCKS_OUT after data beats outside any block");
     expect_read(ARRAY_BUSY_OFFSET, 32'd0, "ARRAY_BUSY_CYCLES after data beats outside any block");
+    check_error_block("after data beats outside any block");
     ahb_write(IRQ_STATUS_OFFSET, 32'hF);
     short_set_after_reset("short set after the core reset inside a block");
   endtask
@@ -2370,6 +2687,7 @@ module chenab_itx_tb;
     expect_read(BLOCKS_OUT_OFFSET, 32'd0, "BLOCKS_OUT");
     expect_read(ARRAY_BUSY_OFFSET, 32'd0, "ARRAY_BUSY_CYCLES");
     expect_read(ARRAY_STALL_OFFSET, 32'd0, "ARRAY_STALL_CYCLES");
+    expect_read(ERR_BLOCK_OFFSET, 32'd0, "ERR_BLOCK");
     if (irq !== 1'b0)
       fail("irq is not low after reset");
   endtask
@@ -2395,6 +2713,8 @@ module chenab_itx_tb;
       ahb_write(offset, 32'hFFFF_FFFF);
       expect_read(offset, 32'd0, "counter after a write");
     end
+    ahb_write(ERR_BLOCK_OFFSET, 32'hFFFF_FFFF);
+    expect_read(ERR_BLOCK_OFFSET, 32'd0, "ERR_BLOCK after writing ones");
   endtask
 
   task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
@@ -2410,7 +2730,7 @@ module chenab_itx_tb;
   endtask
 
   task automatic check_error_responses();
-    logic [11:0] offsets[] = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+    logic [11:0] offsets[] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
 
     note("ERROR responses");
     for (int size = 0; size < 8; size++) begin
@@ -2430,6 +2750,7 @@ module chenab_itx_tb;
     end
     expect_read(CTRL_OFFSET, 32'd0, "CTRL after failed writes");
     expect_read(IRQ_ENABLE_OFFSET, 32'd0, "IRQ_ENABLE after failed writes");
+    expect_read(ERR_BLOCK_OFFSET, 32'd0, "ERR_BLOCK after failed reads and writes");
   endtask
 
   // IDLE and BUSY with the slave selected get a zero-wait OKAY
@@ -2644,6 +2965,178 @@ module chenab_itx_tb;
       fail("irq high with nothing enabled");
   endtask
 
+  // Directed ERR_BLOCK cases. A fresh case first clears BLOCKS_IN and
+  // ERR_BLOCK, each time with other write data, so that any data is seen to
+  // clear it. The worked values count blocks from that clear.
+  localparam int ERROR_CASES = 16;
+
+  task automatic build_error_case(int index, output string what, output bit fresh, output logic [31:0] worked);
+    build_begin();
+    fresh = 1'b1;
+    case (index)
+      // End errors belong to the block that ends
+      0: begin
+        what = "short block ended by coef_last";
+        build_plain_block(2, 2, 0);
+        build_zero_block(3, 3, 0, KIND_SHORT, 5);
+        worked = error_word(2, 3, 3, KIND_SHORT);
+      end
+      1: begin
+        what = "long block ended by coef_last";
+        build_zero_block(2, 3, 0, KIND_LONG, 10);
+        build_plain_block(2, 2, 0);
+        worked = error_word(1, 2, 3, KIND_LONG);
+      end
+      2: begin
+        what = "short block ended by a header";
+        build_zero_block(3, 2, 0, KIND_SHORT, 3, 1'b0);
+        build_plain_block(4, 2, 0);
+        worked = error_word(1, 3, 2, KIND_SHORT);
+      end
+
+      // A header with a substitute that ends a short or long block raises
+      // both errors in one cycle, captured for the earlier block
+      3: begin
+        what = "short block ended by a header with a substitute";
+        build_plain_block(2, 2, 0);
+        build_zero_block(3, 2, 0, KIND_SHORT, 3, 1'b0);
+        build_zero_block(0, 2, 0, KIND_HEADER, 4);
+        worked = error_word(2, 3, 2, KIND_SHORT | KIND_HEADER);
+      end
+      4: begin
+        what = "long block ended by a header with a substitute";
+        build_zero_block(2, 2, 0, KIND_LONG, 6, 1'b0);
+        build_zero_block(2, 1, 0, KIND_HEADER, 4);
+        worked = error_word(1, 2, 2, KIND_LONG | KIND_HEADER);
+      end
+
+      // ERR_HEADER alone belongs to its own header, with the size as received
+      5: begin
+        what = "header with a substitute ending a complete block";
+        build_zero_block(2, 2, 0, 3'b000, 4, 1'b0);
+        build_zero_block(7, 2, 0, KIND_HEADER, 32);
+        worked = error_word(2, 7, 2, KIND_HEADER);
+      end
+
+      // Header-only blocks with no block open end at once
+      6: begin
+        what = "header-only block";
+        build_plain_block(2, 2, 0);
+        build_zero_block(3, 2, 0, KIND_SHORT, 0);
+        worked = error_word(2, 3, 2, KIND_SHORT);
+      end
+      7: begin
+        what = "header-only block with a substitute";
+        build_zero_block(1, 6, 0, KIND_SHORT | KIND_HEADER, 0);
+        worked = error_word(1, 1, 6, KIND_SHORT | KIND_HEADER);
+      end
+
+      // Header-only blocks inside a block end the open block in their own
+      // cycle and themselves in the next
+      8: begin
+        what = "header-only block inside a complete block";
+        build_zero_block(2, 2, 0, 3'b000, 4, 1'b0);
+        build_zero_block(2, 3, 0, KIND_SHORT, 0);
+        worked = error_word(2, 2, 3, KIND_SHORT);
+      end
+      9: begin
+        what = "header-only block with a substitute inside a complete block";
+        build_zero_block(2, 2, 0, 3'b000, 4, 1'b0);
+        build_zero_block(0, 0, 0, KIND_SHORT | KIND_HEADER, 0);
+        worked = error_word(2, 0, 0, KIND_HEADER);
+      end
+      10: begin
+        what = "header-only block inside a short block";
+        build_zero_block(3, 3, 0, KIND_SHORT, 3, 1'b0);
+        build_zero_block(2, 2, 0, KIND_SHORT, 0);
+        worked = error_word(1, 3, 3, KIND_SHORT);
+      end
+      11: begin
+        what = "header-only block with a substitute inside a long block";
+        build_zero_block(2, 2, 0, KIND_LONG, 5, 1'b0);
+        build_zero_block(7, 7, 0, KIND_SHORT | KIND_HEADER, 0);
+        worked = error_word(1, 2, 2, KIND_LONG | KIND_HEADER);
+      end
+
+      // Beats outside any block set ERR_LONG in IRQ_STATUS only
+      12: begin
+        what = "beats outside any block";
+        build_word(4'b0000, 64'h0001_0001_0001_0001);
+        build_word(4'b0010, 64'h0002_0002_0002_0002);
+        worked = 32'd0;
+      end
+      13: begin
+        what = "header-only block among beats outside any block";
+        fresh = 1'b0;
+        build_word(4'b0010, 64'h0003_0003_0003_0003);
+        build_plain_block(2, 2, 0);
+        build_word(4'b0000, 64'h0004_0004_0004_0004);
+        build_zero_block(0, 0, 0, KIND_SHORT | KIND_HEADER, 0);
+        build_word(4'b0010, 64'h0005_0005_0005_0005);
+        worked = error_word(2, 0, 0, KIND_SHORT | KIND_HEADER);
+      end
+
+      // Later errors and beats outside any block leave the capture
+      14: begin
+        what = "errors while ERR_BLOCK is valid";
+        fresh = 1'b0;
+        build_zero_block(3, 3, 0, KIND_SHORT, 2);
+        build_word(4'b0010, 64'h0005_0005_0005_0005);
+        build_zero_block(7, 2, 0, KIND_HEADER | KIND_LONG, 40);
+        worked = error_word(2, 0, 0, KIND_SHORT | KIND_HEADER);
+      end
+
+      // A BLOCKS_IN write inside the block, sent beat by beat below
+      default: begin
+        what = "short block with BLOCKS_IN cleared inside it";
+        build_zero_block(3, 3, 0, KIND_SHORT, 4);
+        worked = error_word(0, 3, 3, KIND_SHORT);
+      end
+    endcase
+    build_end();
+  endtask
+
+  task automatic check_error_capture();
+    string what;
+    bit fresh;
+    logic [31:0] worked;
+    logic [31:0] clear_data[] = '{32'h0, 32'hFFFF_FFFF, 32'h0000_0001, 32'hA5A5_5A5A};
+    logic [3:0] irq_bits;
+
+    note("ERR_BLOCK capture of the first error");
+    for (int index = 0; index < ERROR_CASES; index++) begin
+      build_error_case(index, what, fresh, worked);
+      if (fresh) begin
+        ahb_write(BLOCKS_IN_OFFSET, 32'd0);
+        ahb_write(ERR_BLOCK_OFFSET, clear_data[index % clear_data.size()]);
+        checked_read(ERR_BLOCK_OFFSET, 32'd0, {what, ", ERR_BLOCK after its write"});
+      end
+      ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+      start_epoch();
+      check_outputs = 1'b1;
+      progress_interval = 0;
+      if (index == ERROR_CASES - 1) begin
+        for (int i = 0; i < 4; i++)
+          send_beat(input_words[i]);
+        repeat (8) @(posedge clk_core);
+        ahb_write(BLOCKS_IN_OFFSET, 32'd0);
+        send_beat(input_words[4]);
+      end else begin
+        drive_input();
+      end
+      wait_outputs(what);
+      check_error_worked(what, worked);
+
+      // IRQ_STATUS still takes ERR_LONG from beats outside any block
+      irq_bits = stream_irq_bits();
+      checked_read(IRQ_STATUS_OFFSET, {28'd0, irq_bits}, {what, ", IRQ_STATUS"});
+      if ((index == 12 || index == 13) && !irq_bits[3])
+        fail($sformatf("%s: the bench sent no beat outside any block", what));
+    end
+    checked_read(BLOCKS_IN_OFFSET, 32'd0, "BLOCKS_IN after it was cleared inside a block");
+    ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+  endtask
+
   task automatic check_counters();
     logic [31:0] value;
     logic [31:0] previous;
@@ -2723,6 +3216,7 @@ module chenab_itx_tb;
         high++;
     end
     ahb_read(BLOCKS_IN_OFFSET, value);
+    error_count_resync(value);
     if (value < low || value > high)
       fail($sformatf("BLOCKS_IN is %0d after a clear while counting, expected %0d to %0d", value, low, high));
     else
@@ -2741,6 +3235,7 @@ module chenab_itx_tb;
     check_status_bits();
     check_bit_depth();
     check_interrupts();
+    check_error_capture();
     check_counters();
   endtask
 
@@ -2750,10 +3245,10 @@ module chenab_itx_tb;
   // Set every IRQ_STATUS bit and known counts with a short stream, load the
   // model with the values the stream leaves and read them all back
   task automatic pipeline_setup(string what);
-    note($sformatf("%s: IRQ_STATUS bits and counts from a short stream", what));
-    for (int index = 0; index < 9; index++)
+    note($sformatf("%s: IRQ_STATUS bits, counts and ERR_BLOCK from a short stream", what));
+    for (int index = 0; index < REGISTER_COUNT; index++)
       model_free[index] = 1'b1;
-    for (logic [11:0] offset = BLOCKS_IN_OFFSET; offset <= ARRAY_STALL_OFFSET; offset += 4)
+    for (logic [11:0] offset = BLOCKS_IN_OFFSET; offset <= ERR_BLOCK_OFFSET; offset += 4)
       pipe_write(offset, 32'd0);
     pipe_write(IRQ_STATUS_OFFSET, 32'hF);
     pipe_write(CTRL_OFFSET, 32'h0);
@@ -2773,14 +3268,15 @@ module chenab_itx_tb;
     model_set(6, received_blocks);
     model_set(7, 32'(expected_busy_total));
     model_free[8] = 1'b1;
-    for (logic [11:0] offset = ID_OFFSET; offset <= ARRAY_STALL_OFFSET; offset += 4)
+    model_set(9, error_expected(what));
+    for (logic [11:0] offset = ID_OFFSET; offset <= ERR_BLOCK_OFFSET; offset += 4)
       pipe_read(offset);
     pipe_run($sformatf("%s, every register", what));
   endtask
 
   task automatic queue_back_to_back();
     logic [11:0] offsets[] = '{CTRL_OFFSET, IRQ_ENABLE_OFFSET, IRQ_STATUS_OFFSET, BLOCKS_IN_OFFSET, ID_OFFSET,
-                                STATUS_OFFSET, ARRAY_BUSY_OFFSET};
+                                STATUS_OFFSET, ARRAY_BUSY_OFFSET, ERR_BLOCK_OFFSET};
 
     // Each write followed at once by a read of the same register
     pipe_write(CTRL_OFFSET, 32'h1);
@@ -2799,6 +3295,9 @@ module chenab_itx_tb;
     pipe_read(STATUS_OFFSET);
     pipe_write(IRQ_STATUS_OFFSET, 32'h8);
     pipe_read(IRQ_STATUS_OFFSET);
+    pipe_read(ERR_BLOCK_OFFSET);
+    pipe_write(ERR_BLOCK_OFFSET, 32'hFFFF_FFFE);
+    pipe_read(ERR_BLOCK_OFFSET);
 
     // Writes in a row, then reads in a row
     pipe_write(CTRL_OFFSET, 32'h0);
@@ -2832,8 +3331,10 @@ module chenab_itx_tb;
     pipe_read(CTRL_OFFSET);
     pipe_transfer(1'b0, ID_OFFSET | 12'h2, 32'h0, 3'd2, 1'b0, CANCEL_NONE);
     pipe_write(IRQ_ENABLE_OFFSET, 32'h5);
-    pipe_transfer(1'b1, 12'h024, 32'hFFFF_FFFF, 3'd2, 1'b0, CANCEL_NONE);
+    pipe_transfer(1'b1, 12'h028, 32'hFFFF_FFFF, 3'd2, 1'b0, CANCEL_NONE);
     pipe_transfer(1'b0, 12'h800, 32'h0, 3'd2, 1'b0, CANCEL_NONE);
+    pipe_transfer(1'b1, ERR_BLOCK_OFFSET, 32'h0, 3'd0, 1'b0, CANCEL_NONE);
+    pipe_read(ERR_BLOCK_OFFSET);
     pipe_read(IRQ_ENABLE_OFFSET);
     pipe_transfer(1'b1, IRQ_STATUS_OFFSET, 32'hF, 3'd1, 1'b0, CANCEL_NONE);
     pipe_read(IRQ_STATUS_OFFSET);
@@ -2873,7 +3374,7 @@ module chenab_itx_tb;
 
     // Read burst over the whole map, with BUSY beats
     pipe_transfer(1'b0, ID_OFFSET, 32'h0, 3'd2, 1'b0, CANCEL_NONE);
-    for (logic [11:0] offset = CTRL_OFFSET; offset <= ARRAY_STALL_OFFSET; offset += 4) begin
+    for (logic [11:0] offset = CTRL_OFFSET; offset <= ERR_BLOCK_OFFSET; offset += 4) begin
       if (offset == STATUS_OFFSET)
         pipe_gap(ITEM_BUSY, 1, 1'b1);
       if (offset == BLOCKS_IN_OFFSET)
@@ -2896,8 +3397,9 @@ module chenab_itx_tb;
 
     // A burst that runs off the end of the map
     pipe_transfer(1'b0, ARRAY_STALL_OFFSET, 32'h0, 3'd2, 1'b0, CANCEL_NONE);
-    pipe_transfer(1'b0, 12'h024, 32'h0, 3'd2, 1'b1, CANCEL_SECOND);
-    pipe_transfer(1'b0, 12'h028, 32'h0, 3'd2, 1'b1, CANCEL_NONE);
+    pipe_transfer(1'b0, ERR_BLOCK_OFFSET, 32'h0, 3'd2, 1'b1, CANCEL_NONE);
+    pipe_transfer(1'b0, 12'h028, 32'h0, 3'd2, 1'b1, CANCEL_SECOND);
+    pipe_transfer(1'b0, 12'h02C, 32'h0, 3'd2, 1'b1, CANCEL_NONE);
     pipe_gap(ITEM_IDLE, 1, 1'b1);
     pipe_read(STATUS_OFFSET);
   endtask
@@ -2945,6 +3447,7 @@ module chenab_itx_tb;
     pipe_write(IRQ_ENABLE_OFFSET, 32'(round + 5));
     pipe_read(IRQ_ENABLE_OFFSET);
     pipe_read(BLOCKS_IN_OFFSET);
+    pipe_read(ERR_BLOCK_OFFSET);
   endtask
 
   // Start a reset at every third fabric cycle of a pipelined sequence
@@ -2970,6 +3473,7 @@ module chenab_itx_tb;
       pipe_read(IRQ_ENABLE_OFFSET);
       pipe_read(IRQ_STATUS_OFFSET);
       pipe_read(BLOCKS_IN_OFFSET);
+      pipe_read(ERR_BLOCK_OFFSET);
       pipe_read(CTRL_OFFSET);
       pipe_read(IRQ_ENABLE_OFFSET);
       pipe_run("");
@@ -2987,6 +3491,7 @@ module chenab_itx_tb;
   localparam int EVENT_STRAY = 1;
   localparam int EVENT_BLOCK_DONE = 2;
   localparam int EVENT_BLOCK = 3;
+  localparam int EVENT_LONG = 4;
 
   int collision_steps;
 
@@ -2996,6 +3501,7 @@ module chenab_itx_tb;
     case (kind)
       EVENT_HEADER: build_zero_block(0, 2, 0, 3'b011, 0);
       EVENT_STRAY: build_word(4'b0010, 64'h0005_0006_0007_0008);
+      EVENT_LONG: build_zero_block(2, 2, 0, KIND_LONG, 5);
       default: build_plain_block(2, 2, 0);
     endcase
     build_end();
@@ -3009,6 +3515,12 @@ module chenab_itx_tb;
       join_none
     if (kind == EVENT_BLOCK_DONE)
       repeat (80) @(posedge clk_core);
+
+    // The long block holds every beat it expects, and the trigger sends a
+    // fifth with coef_last
+    if (kind == EVENT_LONG)
+      for (int i = 0; i < 5; i++)
+        send_beat(input_words[i]);
   endtask
 
   // Set the event off and return the time of its port transfer. The 4x4
@@ -3018,6 +3530,9 @@ module chenab_itx_tb;
     if (kind == EVENT_HEADER || kind == EVENT_STRAY) begin
       send_beat(input_words[0]);
       event_time = $realtime;
+    end else if (kind == EVENT_LONG) begin
+      send_beat(input_words[5]);
+      event_time = $realtime;
     end else if (kind == EVENT_BLOCK_DONE) begin
       resid_hold = 1'b0;
       wait (received_blocks == 1);
@@ -3043,6 +3558,8 @@ module chenab_itx_tb;
     int first;
     int passes;
     bit triggered;
+    logic [31:0] captured;
+    int kept;
 
     // The busy and stall cycles of a block come well after its first beat
     steps = (kind == EVENT_BLOCK) ? collision_steps + collision_steps / 2 : collision_steps;
@@ -3051,6 +3568,7 @@ module chenab_itx_tb;
     note($sformatf("%s, stepped over %0d core cycles from %0d, %0d passes", what, steps, first, passes));
     early = 0;
     late = 0;
+    kept = 0;
     pipe_checks = 1'b0;
     for (int trial = 0; trial < steps * passes; trial++) begin
       int step;
@@ -3062,6 +3580,8 @@ module chenab_itx_tb;
       pipe_read(address);
       pipe_run("");
       value_before = pipe_last_read;
+      if (address != IRQ_STATUS_OFFSET)
+        error_note_write(address);
 
       // A 4x4 block waits behind a closed valid until the trigger
       if (kind == EVENT_BLOCK)
@@ -3100,6 +3620,8 @@ module chenab_itx_tb;
       pipe_read(address);
       pipe_run("");
       value_after = pipe_last_read;
+      if (address == BLOCKS_IN_OFFSET)
+        error_count_resync(value_after);
 
       // Bracket by the port times
       if (error) begin
@@ -3109,6 +3631,22 @@ module chenab_itx_tb;
           fail($sformatf("%s, step %0d: event after the write ended, IRQ_STATUS %h", what, step, value_after));
         if (event_time < start_time && (value_after[3:0] & bits) != 4'd0)
           fail($sformatf("%s, step %0d: event before the write started, IRQ_STATUS %h", what, step, value_after));
+      end else if (address == ERR_BLOCK_OFFSET) begin
+        // The capture that the event makes from a cleared ERR_BLOCK, or 0
+        // when the write acted after it
+        captured = error_expected(what);
+        if (value_before != 32'd0)
+          fail($sformatf("%s, step %0d: ERR_BLOCK %h after its write", what, step, value_before));
+        if (event_time > end_time && value_after != captured)
+          fail($sformatf("%s, step %0d: event after the write ended, ERR_BLOCK %h, expected %h", what, step,
+                         value_after, captured));
+        if (event_time < start_time && value_after != 32'd0)
+          fail($sformatf("%s, step %0d: event before the write started, ERR_BLOCK %h", what, step, value_after));
+        if (value_after != 32'd0 && value_after != captured)
+          fail($sformatf("%s, step %0d: ERR_BLOCK %h, expected %h or 0", what, step, value_after, captured));
+        if (value_after != 32'd0)
+          kept++;
+        error_resync(value_after);
       end else if (kind != EVENT_BLOCK && write) begin
         if (event_time > end_time && value_after != 32'd1)
           fail($sformatf("%s, step %0d: event after the write ended, counter %0d", what, step, value_after));
@@ -3139,22 +3677,29 @@ module chenab_itx_tb;
     pipe_checks = 1'b1;
     note($sformatf("%s: event before the transfer %0d times, during it %0d, after it %0d, last reading %0d", what,
                    early, steps * passes - early - late, late, value_after));
+    if (address == ERR_BLOCK_OFFSET)
+      note($sformatf("%s: the capture stayed %0d times and was cleared %0d times", what, kept, steps * passes - kept));
   endtask
 
   task automatic pipeline_collisions();
-    string names[] = '{"IRQ_STATUS write against ERR_HEADER and ERR_SHORT", "IRQ_STATUS write against ERR_LONG",
+    string names[] = '{"IRQ_STATUS write against ERR_HEADER and ERR_SHORT",
+                       "IRQ_STATUS write against a beat outside any block",
+                       "IRQ_STATUS write against ERR_LONG of a long block",
+                       "ERR_BLOCK write against ERR_HEADER and ERR_SHORT",
                        "IRQ_STATUS write against BLOCK_DONE", "BLOCKS_IN write against a header",
                        "BLOCKS_OUT write against a block end", "BLOCKS_IN read against a header",
                        "BLOCKS_OUT read against a block end", "ARRAY_BUSY_CYCLES write across a 4x4 block",
                        "ARRAY_STALL_CYCLES write across a 4x4 block", "ARRAY_BUSY_CYCLES read across a 4x4 block",
                        "ARRAY_STALL_CYCLES read across a 4x4 block"};
-    int kinds[] = '{EVENT_HEADER, EVENT_STRAY, EVENT_BLOCK_DONE, EVENT_HEADER, EVENT_BLOCK_DONE, EVENT_HEADER,
-                    EVENT_BLOCK_DONE, EVENT_BLOCK, EVENT_BLOCK, EVENT_BLOCK, EVENT_BLOCK};
-    bit writes[] = '{1, 1, 1, 1, 1, 0, 0, 1, 1, 0, 0};
-    logic [11:0] addresses[] = '{IRQ_STATUS_OFFSET, IRQ_STATUS_OFFSET, IRQ_STATUS_OFFSET, BLOCKS_IN_OFFSET,
+    int kinds[] = '{EVENT_HEADER, EVENT_STRAY, EVENT_LONG, EVENT_HEADER, EVENT_BLOCK_DONE, EVENT_HEADER,
+                    EVENT_BLOCK_DONE, EVENT_HEADER, EVENT_BLOCK_DONE, EVENT_BLOCK, EVENT_BLOCK, EVENT_BLOCK,
+                    EVENT_BLOCK};
+    bit writes[] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 0, 0};
+    logic [11:0] addresses[] = '{IRQ_STATUS_OFFSET, IRQ_STATUS_OFFSET, IRQ_STATUS_OFFSET, ERR_BLOCK_OFFSET,
+                                 IRQ_STATUS_OFFSET, BLOCKS_IN_OFFSET,
                                  BLOCKS_OUT_OFFSET, BLOCKS_IN_OFFSET, BLOCKS_OUT_OFFSET, ARRAY_BUSY_OFFSET,
                                  ARRAY_STALL_OFFSET, ARRAY_BUSY_OFFSET, ARRAY_STALL_OFFSET};
-    logic [3:0] bits[] = '{4'b0110, 4'b1000, 4'b0001, 0, 0, 0, 0, 0, 0, 0, 0};
+    logic [3:0] bits[] = '{4'b0110, 4'b1000, 4'b1000, 0, 4'b0001, 0, 0, 0, 0, 0, 0, 0, 0};
 
     note("requests meeting at the register unit");
     for (int sweep = 0; sweep < names.size(); sweep++)
