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
@@ -3223,6 +3225,568 @@
       note($sformatf("BLOCKS_IN is %0d after a clear while counting (%0d to %0d allowed)", value, low, high));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Run: regs, BLOCK_DONE with DONE_ON_IDLE
+
+  localparam logic [31:0] CTRL_DONE_ON_IDLE = 32'h2;
+
+  // The CTRL sweeps must hit every landing cycle this far on either side of
+  // the last output transfer of a block
+  localparam int LANDING_REACH = 5;
+  localparam int HELD_STEPS = 16;
+  localparam int SWEEP_TRIES = 4;
+
+  // A fabric edge this close to a core edge leaves open which core edge
+  // first samples a request launched from it
+  localparam real SWEEP_GUARD = 0.01;
+
+  int done_hits[string];
+  string done_cases[$];
+  int landing_offset;
+  longint release_delay;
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
+  // One of the simulators pads a choice between string literals of unequal
+  // length, so these texts are chosen with if and else
+  function automatic string place_text(bit held);
+    string text;
+
+    text = "block drains";
+    if (held)
+      text = "block in flight";
+    return text;
+  endfunction
+
+  function automatic string sweep_case(bit from, bit held, int landing);
+    string sign;
+
+    sign = "";
+    if (landing > 0)
+      sign = "+";
+    return $sformatf("CTRL %0d to %0d, %s, landing at %s%0d", from, !from, place_text(held), sign, landing);
+  endfunction
+
+  function automatic string unresolved_text(bit resolved);
+    string text;
+
+    text = "";
+    if (!resolved)
+      text = ", unresolved";
+    return text;
+  endfunction
+
+  function automatic string clear_case(bit on_idle, int after);
+    return $sformatf("IRQ_STATUS clear %0d cycles after the event, DONE_ON_IDLE %0d", after, on_idle);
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
+            fail($sformatf("%s, %s: block %0d ended with %0d headers accepted, BLOCK_DONE %0d", what, mode, block,
+                           headers_sent, seen));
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
+  // Start a register write one fabric cycle after a fabric edge, and let the
+  // held output go a number of core cycles after that edge. The anchor is the
+  // number of the first core edge after the fabric edge.
+  task automatic swept_write(logic [11:0] address, logic [31:0] data, int step, output longint anchor,
+                             output bit resolved);
+    realtime phase;
+    bit error;
+    logic [31:0] unused;
+    realtime start_time;
+    realtime end_time;
+
+    while (bus_busy)
+      @(posedge clk_fabric);
+    @(posedge clk_fabric);
+    phase = $realtime - last_core_edge;
+    anchor = core_cycle;
+    resolved = phase > SWEEP_GUARD && phase < core_period - SWEEP_GUARD;
+    fork
+      begin
+        @(posedge clk_fabric);
+        #(DRIVE_DELAY);
+        ahb_transfer(1'b1, address, data, 3'd2, unused, error, start_time, end_time);
+        if (error)
+          fail($sformatf("swept write of %h to offset %h got ERROR", data, address));
+      end
+      begin
+        repeat (step) @(posedge clk_core);
+        resid_hold = 1'b0;
+      end
+    join
+  endtask
+
+  // Build 4x4 blocks, send the first words and hold the output
+  task automatic held_blocks(int blocks, int words);
+    build_begin();
+    for (int block = 0; block < blocks; block++)
+      build_plain_block(2, 2, 0);
+    build_end();
+    start_epoch();
+    check_outputs = 1'b1;
+    progress_interval = 0;
+    resid_hold = 1'b1;
+    for (int i = 0; i < words; i++)
+      send_beat(input_words[i]);
+    repeat (40) @(posedge clk_core);
+  endtask
+
+  // Write CTRL from one DONE_ON_IDLE value to the other across the end of a
+  // 4x4 block. With held set, the header of a second block is accepted
+  // first, so the first block ends with a block in flight and its BLOCK_DONE
+  // shows which mode held at its end. The second block then drains the core.
+  // The offset is the core edge of the last output transfer counted from the
+  // anchor of the write.
+  task automatic ctrl_trial(bit from, bit held, int step, output longint offset, output bit resolved,
+                            output bit seen);
+    longint anchor;
+    realtime since;
+    bit second_seen;
+    string what;
+
+    what = $sformatf("CTRL %0d to %0d, %s, step %0d", from, !from, place_text(held), step);
+    ahb_write(CTRL_OFFSET, from ? CTRL_DONE_ON_IDLE : 32'd0);
+    ahb_write(BLOCKS_OUT_OFFSET, 32'd0);
+    ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+    held_blocks(held ? 2 : 1, held ? 6 : 5);
+    since = $realtime;
+    swept_write(CTRL_OFFSET, from ? 32'd0 : CTRL_DONE_ON_IDLE, step, anchor, resolved);
+    wait (received_blocks == 1);
+    offset = last_beat_cycle[0] - anchor;
+    read_block_done(since, what, seen);
+    if (held) begin
+      since = $realtime;
+      for (int i = 6; i < input_count; i++)
+        send_beat(input_words[i]);
+      wait (received_blocks == 2);
+      read_block_done(since, {what, ", second block"}, second_seen);
+      if (!second_seen)
+        fail($sformatf("%s: the second block drained the core without BLOCK_DONE", what));
+    end else if (!seen) begin
+      fail($sformatf("%s: no BLOCK_DONE for a block that drained the core", what));
+    end
+
+    // No event after the clear
+    repeat (12) @(posedge clk_fabric);
+    expect_read(IRQ_STATUS_OFFSET, 32'd0, {what, ", IRQ_STATUS after the clear"});
+    wait_outputs(what);
+    expect_read(BLOCKS_OUT_OFFSET, held ? 32'd2 : 32'd1, {what, ", BLOCKS_OUT"});
+  endtask
+
+  // Clear BLOCK_DONE across the end of a block that drains the core, and
+  // return whether the bit stayed set
+  task automatic clear_trial(bit on_idle, int step, output longint offset, output bit resolved,
+                             output bit kept);
+    longint anchor;
+    logic [31:0] status;
+    string what;
+
+    what = $sformatf("IRQ_STATUS clear, DONE_ON_IDLE %0d, step %0d", on_idle, step);
+    ahb_write(CTRL_OFFSET, on_idle ? CTRL_DONE_ON_IDLE : 32'd0);
+    ahb_write(BLOCKS_OUT_OFFSET, 32'd0);
+    ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+    held_blocks(1, 5);
+    swept_write(IRQ_STATUS_OFFSET, 32'h1, step, anchor, resolved);
+    wait (received_blocks == 1);
+    offset = last_beat_cycle[0] - anchor;
+    repeat (8) @(posedge clk_fabric);
+    ahb_read(IRQ_STATUS_OFFSET, status);
+    if (status[31:1] != 31'd0)
+      fail($sformatf("%s: IRQ_STATUS %h has bits other than BLOCK_DONE", what, status));
+    kept = status[0];
+    ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+    wait_outputs(what);
+    expect_read(BLOCKS_OUT_OFFSET, 32'd1, {what, ", BLOCKS_OUT"});
+  endtask
+
+  // Sweep CTRL across the end of a block with the next one in flight. The
+  // outcomes place the core edge at which a swept write takes effect, as an
+  // offset from its anchor.
+  task automatic sweep_held();
+    longint offsets[$];
+    bit froms[$];
+    bit resolveds[$];
+    longint offset;
+    longint delay;
+    bit resolved;
+    bit seen;
+    bit governed_new;
+    longint lower;
+    longint upper;
+    int landing;
+
+    note($sformatf("CTRL swept across a block end with the next block in flight, steps 1 to %0d", HELD_STEPS));
+    lower = -1000;
+    upper = 1000;
+    release_delay = -1;
+    for (int from = 0; from < 2; from++) begin
+      for (int step = 1; step <= HELD_STEPS; step++) begin
+        resolved = 1'b0;
+        for (int attempt = 0; attempt < SWEEP_TRIES && !resolved; attempt++) begin
+          ctrl_trial(1'(from), 1'b1, step, offset, resolved, seen);
+
+          // The first block has an event exactly when mode 0 held at its end
+          governed_new = (seen == 1'(from));
+          delay = offset - step;
+          if (release_delay < 0)
+            release_delay = delay;
+          else if (delay != release_delay)
+            fail($sformatf("the last output transfer came %0d core cycles after the release, before %0d", delay,
+                           release_delay));
+          note($sformatf("CTRL %0d to %0d, block in flight, step %0d: last transfer at anchor +%0d, %s mode%s", from,
+                         1 - from, step, offset, governed_new ? "new" : "old", unresolved_text(resolved)));
+          offsets.push_back(offset);
+          froms.push_back(1'(from));
+          resolveds.push_back(resolved);
+          if (resolved && governed_new && offset < upper)
+            upper = offset;
+          if (resolved && !governed_new && offset > lower)
+            lower = offset;
+        end
+      end
+    end
+
+    // The write took effect at the last transfer or before exactly when the
+    // new mode held at the block end
+    if (upper != lower + 1) begin
+      fail($sformatf("the CTRL outcomes place no landing for a swept write: new mode from %0d, old mode up to %0d",
+                     upper, lower));
+      landing_offset = int'(upper);
+      return;
+    end
+    landing_offset = int'(upper);
+    note($sformatf("a swept write takes effect at anchor +%0d, and the last output transfer comes %0d cycles after the step",
+                   landing_offset, release_delay));
+    foreach (offsets[i]) begin
+      if (!resolveds[i])
+        continue;
+      landing = landing_offset - int'(offsets[i]);
+      if (landing >= -LANDING_REACH && landing <= LANDING_REACH)
+        done_hit(sweep_case(froms[i], 1'b1, landing));
+    end
+  endtask
+
+  // Step for a landing offset from the last output transfer
+  function automatic int landing_step(int landing);
+    return landing_offset - landing - int'(release_delay);
+  endfunction
+
+  // Sweep CTRL across the end of a block that drains the core, one trial
+  // for each landing cycle, and clear BLOCK_DONE across the same end
+  task automatic sweep_drains();
+    longint offset;
+    bit resolved;
+    bit seen;
+    bit kept;
+    int landing;
+    int step;
+    int after;
+
+    note($sformatf("CTRL swept across the end of a block that drains the core, landing at -%0d to +%0d",
+                   LANDING_REACH, LANDING_REACH));
+    for (int from = 0; from < 2; from++) begin
+      for (int target = -LANDING_REACH; target <= LANDING_REACH; target++) begin
+        step = landing_step(target);
+        if (step < 1) begin
+          fail($sformatf("landing %0d needs a release before the write starts", target));
+          continue;
+        end
+        resolved = 1'b0;
+        for (int attempt = 0; attempt < SWEEP_TRIES && !resolved; attempt++) begin
+          ctrl_trial(1'(from), 1'b0, step, offset, resolved, seen);
+          landing = landing_offset - int'(offset);
+          note($sformatf("CTRL %0d to %0d, block drains, step %0d: landing at %0d, BLOCK_DONE %0d%s", from, 1 - from,
+                         step, landing, seen, unresolved_text(resolved)));
+          if (resolved && landing >= -LANDING_REACH && landing <= LANDING_REACH)
+            done_hit(sweep_case(1'(from), 1'b0, landing));
+        end
+      end
+    end
+
+    // The event wins over a clear in its own cycle, the per-block event one
+    // cycle after the last transfer and the drain event one cycle later
+    note("IRQ_STATUS clear swept across the end of a block that drains the core");
+    for (int on_idle = 0; on_idle < 2; on_idle++) begin
+      for (int target = 0; target <= 4; target++) begin
+        step = landing_step(target);
+        resolved = 1'b0;
+        for (int attempt = 0; attempt < SWEEP_TRIES && !resolved; attempt++) begin
+          clear_trial(1'(on_idle), step, offset, resolved, kept);
+          landing = landing_offset - int'(offset);
+          after = landing - 1 - on_idle;
+          note($sformatf("IRQ_STATUS clear, DONE_ON_IDLE %0d, step %0d: landing at %0d, BLOCK_DONE %0d after it%s",
+                         on_idle, step, landing, kept, unresolved_text(resolved)));
+          if (!resolved)
+            continue;
+          if (kept != (after <= 0))
+            fail($sformatf("IRQ_STATUS clear %0d cycles after the event, DONE_ON_IDLE %0d, left BLOCK_DONE %0d", after,
+                           on_idle, kept));
+          if (after >= 0 && after <= 1)
+            done_hit(clear_case(1'(on_idle), after));
+        end
+      end
+    end
+  endtask
+
+  // Offer the header of a second block some core cycles after the held
+  // output of the first is let go, in DONE_ON_IDLE mode. The distance is the
+  // core edge of the header transfer counted from that of the last output
+  // transfer of the first block.
+  task automatic header_trial(int delay, output longint distance, output bit seen);
+    realtime since;
+    longint header_edge;
+    bit second_seen;
+    string what;
+
+    what = $sformatf("header %0d core cycles after the release", delay);
+    ahb_write(CTRL_OFFSET, CTRL_DONE_ON_IDLE);
+    ahb_write(BLOCKS_OUT_OFFSET, 32'd0);
+    ahb_write(IRQ_STATUS_OFFSET, 32'hF);
+    held_blocks(2, 5);
+    since = $realtime;
+    fork
+      resid_hold = 1'b0;
+      begin
+        repeat (delay) @(posedge clk_core);
+        send_beat(input_words[5]);
+        header_edge = core_cycle - 1;
+      end
+    join
+    wait (received_blocks == 1);
+    distance = header_edge - last_beat_cycle[0];
+    read_block_done(since, what, seen);
+    since = $realtime;
+    for (int i = 6; i < input_count; i++)
+      send_beat(input_words[i]);
+    wait (received_blocks == 2);
+    read_block_done(since, {what, ", second block"}, second_seen);
+    if (!second_seen)
+      fail($sformatf("%s: the second block drained the core without BLOCK_DONE", what));
+    wait_outputs(what);
+    expect_read(BLOCKS_OUT_OFFSET, 32'd2, {what, ", BLOCKS_OUT"});
+  endtask
+
+  // Sweep the next header across the end of a block in DONE_ON_IDLE mode. A
+  // header taken up to the last output transfer keeps BUSY high, so the
+  // block ends with no event, and a later header leaves the drain event.
+  task automatic sweep_header();
+    longint distance;
+    bit seen;
+    longint busy_last;
+    longint drain_first;
+
+    note("next header swept across the end of a block, DONE_ON_IDLE 1");
+    busy_last = -1000;
+    drain_first = 1000;
+    for (int delay = 0; delay <= 12; delay++) begin
+      header_trial(delay, distance, seen);
+      note($sformatf("header %0d core cycles after the release: taken at last transfer %0d, BLOCK_DONE %0d", delay,
+                     distance, seen));
+      if (seen && distance < drain_first)
+        drain_first = distance;
+      if (!seen && distance > busy_last)
+        busy_last = distance;
+      if (!seen && distance == 0)
+        done_hit("header in the cycle of the last transfer, no event");
+      if (seen)
+        done_hit("header after the drain, event");
+    end
+    if (busy_last >= drain_first)
+      fail($sformatf("a header %0d core cycles after the last transfer left no event, one %0d cycles after left one",
+                     busy_last, drain_first));
+    if (busy_last < 0)
+      fail($sformatf("a header in the cycle of the last output transfer left BLOCK_DONE set, latest without %0d",
+                     busy_last));
+    note($sformatf("headers up to %0d core cycles after the last output transfer keep BUSY high", busy_last));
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
+      done_case(clear_case(1'(on_idle), 0));
+      done_case(clear_case(1'(on_idle), 1));
+    end
+    for (int from = 0; from < 2; from++)
+      for (int held = 1; held >= 0; held--)
+        for (int landing = -LANDING_REACH; landing <= LANDING_REACH; landing++)
+          done_case(sweep_case(1'(from), 1'(held), landing));
+    done_case("header in the cycle of the last transfer, no event");
+    done_case("header after the drain, event");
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
+    sweep_held();
+    sweep_drains();
+    sweep_header();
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
@@ -3237,6 +3801,7 @@
     check_interrupts();
     check_error_capture();
     check_counters();
+    check_done_on_idle();
   endtask
 
   // ---------------------------------------------------------------------------
