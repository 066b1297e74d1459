--- a/tb/chenab_itx_tb.sv
+++ b/tb/chenab_itx_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] ARRAY_BUSY_OFFSET = 12'h01C;
   localparam logic [11:0] ARRAY_STALL_OFFSET = 12'h020;
   localparam logic [11:0] ERR_BLOCK_OFFSET = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h4954_0208;
+  localparam logic [31:0] ID_VALUE = 32'h4954_0308;
   localparam int REGISTER_COUNT = 10;
 
   // ERR_BLOCK kinds, {ERR_LONG, ERR_SHORT, ERR_HEADER}
@@ -1783,7 +1783,7 @@
 
   function automatic logic [31:0] model_written(int index, logic [31:0] old, logic [31:0] data);
     case (index)
-      1: return {31'd0, data[0]};
+      1: return {30'd0, data[1:0]};
       3: return {28'd0, data[3:0]};
       4: return old & ~{28'd0, data[3:0]};
       5, 6, 7, 8, 9: return 32'd0;
@@ -2699,9 +2699,11 @@
     ahb_write(STATUS_OFFSET, 32'hFFFF_FFFF);
     expect_read(STATUS_OFFSET, 32'd0, "STATUS after a write");
     ahb_write(CTRL_OFFSET, 32'hFFFF_FFFF);
-    expect_read(CTRL_OFFSET, 32'h1, "CTRL after writing ones");
+    expect_read(CTRL_OFFSET, 32'h3, "CTRL after writing ones");
     ahb_write(CTRL_OFFSET, 32'hFFFF_FFFE);
-    expect_read(CTRL_OFFSET, 32'h0, "CTRL after writing ones but bit 0");
+    expect_read(CTRL_OFFSET, 32'h2, "CTRL after writing ones but bit 0");
+    ahb_write(CTRL_OFFSET, 32'hFFFF_FFFC);
+    expect_read(CTRL_OFFSET, 32'h0, "CTRL after writing ones but bits 1 and 0");
     ahb_write(IRQ_ENABLE_OFFSET, 32'hFFFF_FFFF);
     expect_read(IRQ_ENABLE_OFFSET, 32'hF, "IRQ_ENABLE after writing ones");
     ahb_write(IRQ_ENABLE_OFFSET, 32'h5A5A_5A5A);
@@ -3223,6 +3225,194 @@
       note($sformatf("BLOCKS_IN is %0d after a clear while counting (%0d to %0d allowed)", value, low, high));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Run: regs, BLOCK_DONE with DONE_ON_IDLE
+
+  int done_hits[string];
+  string done_cases[$];
+
+  function automatic void done_case(string name);
+    done_cases.push_back(name);
+  endfunction
+
+  function automatic void done_hit(string name);
+    if (done_hits.exists(name))
+      done_hits[name] = done_hits[name] + 1;
+    else
+      done_hits[name] = 1;
+  endfunction
+
+  function automatic int irq_rises_since(realtime since);
+    int rises;
+
+    rises = 0;
+    for (int i = 0; i < irq_times.size(); i++)
+      if (irq_times[i] >= since && irq_values[i])
+        rises++;
+    return rises;
+  endfunction
+
+  // Read BLOCK_DONE once the irq pin has had time to follow, match it
+  // against the rises of irq since a time and clear it
+  task automatic read_block_done(realtime since, string what, output bit seen);
+    logic [31:0] status;
+    int rises;
+
+    repeat (8) @(posedge clk_fabric);
+    ahb_read(IRQ_STATUS_OFFSET, status);
+    rises = irq_rises_since(since);
+    seen = status[0];
+    if (status[31:1] != 31'd0)
+      fail($sformatf("%s: IRQ_STATUS %h has bits other than BLOCK_DONE", what, status));
+    if (rises != int'(seen))
+      fail($sformatf("%s: BLOCK_DONE reads %0d, but irq rose %0d times", what, seen, rises));
+    if (seen) begin
+      ahb_write(IRQ_STATUS_OFFSET, 32'h1);
+      repeat (8) @(posedge clk_fabric);
+      if (irq !== 1'b0)
+        fail($sformatf("%s: irq still high after BLOCK_DONE was cleared", what));
+    end
+  endtask
+
+  task automatic check_ctrl_bits();
+    logic [31:0] values[] = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFC};
+
+    note("CTRL read-back of BIT_DEPTH and DONE_ON_IDLE");
+    foreach (values[i]) begin
+      ahb_write(CTRL_OFFSET, values[i]);
+      expect_read(CTRL_OFFSET, values[i] & 32'h3, $sformatf("CTRL after writing %h", values[i]));
+      done_hit($sformatf("CTRL reads %0d", values[i] & 32'h3));
+    end
+    expect_read(ID_OFFSET, ID_VALUE, "ID");
+    done_hit("ID reads version 3");
+  endtask
+
+  // Run 4x4 blocks in the mode that CTRL holds and check BLOCK_DONE at each
+  // block end. The output of a block is held until the next header is
+  // accepted, unless a drain follows the block in the stream, so every block
+  // either ends with the next one in flight or drains the core.
+  task automatic done_sequence(string what, bit on_idle, bit depth, int blocks, logic [15:0] drains);
+    bit drain_after;
+    bit alone;
+    bit seen;
+    int events;
+    int expected_events;
+    realtime since;
+    string mode;
+
+    mode = $sformatf("DONE_ON_IDLE %0d", on_idle);
+    note($sformatf("%s of %0d blocks, %s", what, blocks, mode));
+    ahb_write(BLOCKS_OUT_OFFSET, 32'd0);
+    ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+    build_begin();
+    expected_events = 0;
+    for (int block = 0; block < blocks; block++) begin
+      build_plain_block(2, 2, depth);
+      if (drains[block] && block < blocks - 1) begin
+        build_word(4'b0100, 64'(OPCODE_DRAIN));
+        build_word(4'b0100, 64'(OPCODE_GAP) | (64'd8 << 16));
+      end
+      if (!on_idle || drains[block] || block == blocks - 1)
+        expected_events++;
+    end
+    build_end();
+    start_epoch();
+    check_outputs = 1'b1;
+    progress_interval = 0;
+    resid_hold = 1'b1;
+    events = 0;
+    fork
+      drive_input();
+      begin
+        for (int block = 0; block < blocks; block++) begin
+          // Let the block go once the next header is in, or at a drain
+          drain_after = drains[block] || block == blocks - 1;
+          while (!drain_after && headers_sent < block + 2)
+            @(posedge clk_core);
+          since = $realtime;
+          resid_hold = 1'b0;
+          wait (received_blocks == block + 1);
+          resid_hold = 1'b1;
+          alone = (headers_sent == block + 1);
+          if (alone != drain_after)
+            fail($sformatf("%s: %0d headers accepted when block %0d ended", what, headers_sent, block));
+          read_block_done(since, $sformatf("%s, %s, block %0d", what, mode, block), seen);
+          if (seen != (!on_idle || alone))
+            fail($sformatf("%s, %s: block %0d ended %s, BLOCK_DONE %0d", what, mode, block,
+                           alone ? "alone" : "with the next block in flight", seen));
+          events += int'(seen);
+        end
+      end
+    join
+    resid_hold = 1'b0;
+    wait_outputs(what);
+    expect_read(BLOCKS_OUT_OFFSET, blocks, {what, ", BLOCKS_OUT"});
+    note($sformatf("%s, %s: %0d BLOCK_DONE events for %0d blocks, %0d expected", what, mode, events, blocks,
+                   expected_events));
+    if (events != expected_events)
+      fail($sformatf("%s, %s: %0d BLOCK_DONE events, expected %0d", what, mode, events, expected_events));
+    done_hit($sformatf("%s, %s", what, mode));
+    done_hit($sformatf("BLOCKS_OUT after a sequence, %s", mode));
+  endtask
+
+  task automatic check_done_reset();
+    note("DONE_ON_IDLE across a core reset");
+    ahb_write(CTRL_OFFSET, 32'h3);
+    expect_read(CTRL_OFFSET, 32'h3, "CTRL before the core reset");
+    core_reset_pulse(CORE_RESET_MINIMUM);
+    settle();
+    expect_read(CTRL_OFFSET, 32'h0, "CTRL after the core reset");
+    done_hit("DONE_ON_IDLE cleared by the core reset");
+
+    // Blocks after the reset get one event each
+    ahb_write(IRQ_ENABLE_OFFSET, 32'h1);
+    done_sequence("burst after the core reset", 1'b0, 1'b0, 3, 16'h0000);
+  endtask
+
+  task automatic check_done_on_idle();
+    string patterns[] = '{"burst", "burst with a gap", "paced blocks"};
+    int blocks[] = '{4, 4, 3};
+    logic [15:0] drains[] = '{16'h0000, 16'h0002, 16'hFFFF};
+
+    // Cases the run must hit
+    for (int value = 0; value < 4; value++)
+      done_case($sformatf("CTRL reads %0d", value));
+    done_case("ID reads version 3");
+    for (int on_idle = 0; on_idle < 2; on_idle++) begin
+      foreach (patterns[i])
+        done_case($sformatf("%s, DONE_ON_IDLE %0d", patterns[i], on_idle));
+      done_case($sformatf("BLOCKS_OUT after a sequence, DONE_ON_IDLE %0d", on_idle));
+    end
+    done_case("DONE_ON_IDLE cleared by the core reset");
+    done_case("burst after the core reset, DONE_ON_IDLE 0");
+
+    check_ctrl_bits();
+    ahb_write(IRQ_ENABLE_OFFSET, 32'h1);
+    ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+    repeat (8) @(posedge clk_fabric);
+
+    // Bursts, gaps and paced blocks in both modes, with the bit depth
+    // changed too
+    foreach (patterns[i]) begin
+      for (int on_idle = 0; on_idle < 2; on_idle++) begin
+        ahb_write(CTRL_OFFSET, {30'd0, 1'(on_idle), 1'(on_idle ^ i[0])});
+        done_sequence(patterns[i], 1'(on_idle), 1'(on_idle ^ i[0]), blocks[i], drains[i]);
+      end
+    end
+
+    ahb_write(CTRL_OFFSET, 32'h0);
+    check_done_reset();
+
+    foreach (done_cases[i]) begin
+      int hits;
+
+      hits = done_hits.exists(done_cases[i]) ? done_hits[done_cases[i]] : 0;
+      note($sformatf("case %s: %0d", done_cases[i], hits));
+      if (hits == 0)
+        fail($sformatf("case %s was never hit", done_cases[i]));
+    end
+  endtask
+
   task automatic test_regs();
     watchdog_cycles = 400000;
     power_on_reset(24, 8);
@@ -3237,6 +3427,7 @@
     check_interrupts();
     check_error_capture();
     check_counters();
+    check_done_on_idle();
   endtask
 
   // ---------------------------------------------------------------------------
