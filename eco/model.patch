diff --git a/model/README.rst b/model/README.rst
index bee8c28..f345c01 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -18,6 +18,17 @@ The model is split into three files:
   never change its result.
 * ``gen_cases.py`` writes the testbench vectors into ``tests/cases/``.
 
+The stream model also gives the value of ERR_BLOCK after the stream
+(``err_block``), which is the first error since the core reset, and the
+ERR_BLOCK value that each core cycle with an error would capture
+(``error_cycles``), in stream order. Each beat raises its errors in a cycle of
+its own. A header-only block that arrives while a block is open raises its
+ERR_SHORT in the following cycle, and the model places that cycle before the
+next beat. The block drops ``coef_ready`` in the cycle after every header, so
+no beat can share that cycle at any input timing. The model has no register
+writes, so a capture after a write to ERR_BLOCK is the first entry of
+``error_cycles`` that comes after the write.
+
 Running
 -------
 
@@ -30,7 +41,7 @@ You run the tests and regenerate the vectors from the top of the repository:
    python3 model/gen_cases.py --check
 
 The tests print each test as it runs and end with a line such as
-``20 passed, 0 failed``. They exit nonzero on any failure, and they fail if
+``29 passed, 0 failed``. They exit nonzero on any failure, and they fail if
 ``tests/cases/`` is missing or differs from the generator. ``--check``
 regenerates into a temporary folder and fails on any difference, so you can
 run it before a change lands. The generator uses its own fixed-seed random
diff --git a/model/itx_model.py b/model/itx_model.py
index a437acb..d59b488 100644
--- a/model/itx_model.py
+++ b/model/itx_model.py
@@ -56,9 +56,22 @@ IRQ_ERR_HEADER = 2
 IRQ_ERR_SHORT = 4
 IRQ_ERR_LONG = 8
 
+# ERR_BLOCK fields, with the kinds at their IRQ_STATUS bit positions
+ERR_VALID = 1
+ERR_KINDS = IRQ_ERR_HEADER | IRQ_ERR_SHORT | IRQ_ERR_LONG
+ERR_LOG2_W = 4
+ERR_LOG2_H = 8
+ERR_NUMBER = 16
+
 MASK64 = (1 << 64) - 1
 
 
+def err_block_word(kinds, number, log2_w, log2_h):
+    """ERR_BLOCK value for an error of the given kinds in one block."""
+    return (ERR_VALID | (kinds & ERR_KINDS) | (log2_w & 7) << ERR_LOG2_W
+            | (log2_h & 7) << ERR_LOG2_H | (number & 0xFFFF) << ERR_NUMBER)
+
+
 def clip3(low, high, value):
     return low if value < low else high if value > high else value
 
@@ -212,6 +225,7 @@ class Block:
         self.beats = []
         self.err_short = False
         self.err_long = False
+        self.number = 0
 
     def output_header(self):
         word = self.tag
@@ -357,6 +371,8 @@ class StreamResult:
         self.blocks_out = 0
         self.dropped_outside = 0
         self.drain_marks = []
+        self.error_cycles = []
+        self.err_block = 0
 
 
 def run_stream(events, bit_depth=8):
@@ -364,22 +380,42 @@ def run_stream(events, bit_depth=8):
 
     Gaps and drains only change timing. A drain records how many output
     beats precede it.
+
+    The result also lists the errors of each core cycle that raises any
+    (error_cycles) and gives ERR_BLOCK after the stream (err_block), as the
+    first of them since the core reset. A header-only block that arrives
+    while a block is open raises its ERR_SHORT one cycle after its header.
+    The model takes that cycle on its own, before the next beat, which holds
+    at any input timing because the block drops coef_ready in the cycle after
+    every header.
     """
     result = StreamResult()
     block = None
 
     def finish(current):
+        kinds = 0
         if len(current.beats) < current.expected_beats:
             current.err_short = True
-            result.irq_status |= IRQ_ERR_SHORT
+            kinds |= IRQ_ERR_SHORT
         if current.err_long:
-            result.irq_status |= IRQ_ERR_LONG
+            kinds |= IRQ_ERR_LONG
+        result.irq_status |= kinds
         beats = [current.output_header()] + current.residual_beats()
         for i, word in enumerate(beats):
             result.beats.append((int(i == len(beats) - 1), word))
         result.blocks.append(current)
         result.blocks_out += 1
         result.irq_status |= IRQ_BLOCK_DONE
+        return kinds
+
+    def raised(kinds, owner):
+        if not kinds:
+            return
+        word = err_block_word(kinds, owner.number, owner.fields["log2_w"],
+                              owner.fields["log2_h"])
+        result.error_cycles.append(word)
+        if not result.err_block:
+            result.err_block = word
 
     for event in events:
         if isinstance(event, SetBitDepth):
@@ -393,16 +429,29 @@ def run_stream(events, bit_depth=8):
         if not isinstance(event, Beat):
             raise TypeError("unknown stream event %r" % (event,))
 
-        # open a block on a header
+        # open a block on a header, ending the open one
         if event.first:
-            if block is not None:
-                finish(block)
+            ended = block
+            end_kinds = finish(ended) if ended is not None else 0
             block = Block(event.data, bit_depth)
             result.blocks_in += 1
-            if block.err_header:
-                result.irq_status |= IRQ_ERR_HEADER
+            block.number = result.blocks_in
+            header_kinds = IRQ_ERR_HEADER if block.err_header else 0
+            result.irq_status |= header_kinds
+            late_kinds = 0
+            if event.last:
+                if ended is None:
+                    header_kinds |= finish(block)
+                else:
+                    late_kinds = finish(block)
+
+            # errors of both blocks in one cycle go to the block that ends
+            if end_kinds:
+                raised(end_kinds | header_kinds, ended)
+            else:
+                raised(header_kinds, block)
+            raised(late_kinds, block)
             if event.last:
-                finish(block)
                 block = None
             continue
 
@@ -418,7 +467,7 @@ def run_stream(events, bit_depth=8):
         else:
             block.err_long = True
         if event.last:
-            finish(block)
+            raised(finish(block), block)
             block = None
 
     result.open_block = block
diff --git a/model/test_model.py b/model/test_model.py
index 9abe031..cd90b74 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -510,6 +510,172 @@ class StreamTests(unittest.TestCase):
         self.assertEqual(plain.beats, timed.beats)
 
 
+class ErrBlockTests(unittest.TestCase):
+    """ERR_BLOCK after a stream, each case worked by hand."""
+
+    SHORT = model.IRQ_ERR_SHORT
+    LONG = model.IRQ_ERR_LONG
+    HEADER = model.IRQ_ERR_HEADER
+
+    def word(self, kinds, number, log2_w, log2_h):
+        return model.err_block_word(kinds, number, log2_w, log2_h)
+
+    def zeros(self, count):
+        return [0] * count
+
+    def test_field_layout(self):
+        self.assertEqual(model.err_block_word(0, 0, 0, 0), 0x0000_0001)
+        self.assertEqual(self.word(self.SHORT, 4, 3, 3), 0x0004_0335)
+        self.assertEqual(self.word(self.HEADER | self.SHORT | self.LONG,
+                                   0xFFFF, 7, 7), 0xFFFF_077F)
+        # BLOCK keeps the low 16 bits of the count
+        self.assertEqual(self.word(self.LONG, 0x1_0002, 2, 2), 0x0002_0229)
+
+    def test_no_error(self):
+        small = header(log2_w=2, log2_h=2)
+        result = run_stream(stream_block(small, self.zeros(4))
+                            + stream_block(small, self.zeros(4), last=False)
+                            + stream_block(small, self.zeros(4)))
+        self.assertEqual(result.err_block, 0)
+        self.assertEqual(result.error_cycles, [])
+
+    def test_end_errors_take_the_ending_block(self):
+        small = header(log2_w=2, log2_h=2)
+        large = header(log2_w=3, log2_h=3)
+
+        # early coef_last on block 2, 8x8
+        result = run_stream(stream_block(small, self.zeros(4))
+                            + stream_block(large, self.zeros(5)))
+        self.assertEqual(result.err_block, self.word(self.SHORT, 2, 3, 3))
+
+        # late coef_last on block 1, 4x8
+        tall = header(log2_w=2, log2_h=3)
+        result = run_stream(stream_block(tall, self.zeros(10))
+                            + stream_block(small, self.zeros(4)))
+        self.assertEqual(result.err_block, self.word(self.LONG, 1, 2, 3))
+
+        # short block 1 ended by the header of block 2
+        wide = header(log2_w=3, log2_h=2)
+        result = run_stream(stream_block(wide, self.zeros(3), last=False)
+                            + stream_block(small, self.zeros(4)))
+        self.assertEqual(result.err_block, self.word(self.SHORT, 1, 3, 2))
+
+    def test_two_errors_in_one_cycle(self):
+        small = header(log2_w=2, log2_h=2)
+        wide = header(log2_w=3, log2_h=2)
+        zero_width = header(log2_w=0, log2_h=2)
+
+        # a header with a substitute ends short block 2: both kinds, block 2
+        result = run_stream(stream_block(small, self.zeros(4))
+                            + stream_block(wide, self.zeros(3), last=False)
+                            + stream_block(zero_width, self.zeros(4)))
+        self.assertEqual(result.err_block,
+                         self.word(self.SHORT | self.HEADER, 2, 3, 2))
+        self.assertEqual(len(result.error_cycles), 1)
+
+        # the same with a long block 1 and a height code of 1
+        result = run_stream(stream_block(small, self.zeros(6), last=False)
+                            + stream_block(header(log2_w=2, log2_h=1),
+                                           self.zeros(4)))
+        self.assertEqual(result.err_block,
+                         self.word(self.LONG | self.HEADER, 1, 2, 2))
+
+    def test_header_error_takes_its_own_block(self):
+        small = header(log2_w=2, log2_h=2)
+
+        # the size is the code as received, 7, not the substitute 6
+        result = run_stream(stream_block(small, self.zeros(4), last=False)
+                            + stream_block(header(log2_w=7, log2_h=2),
+                                           self.zeros(32)))
+        self.assertEqual(result.err_block, self.word(self.HEADER, 2, 7, 2))
+
+        # a field substitute leaves the size codes as they are
+        result = run_stream(stream_block(header(log2_w=3, log2_h=4, cidx=3),
+                                         self.zeros(32)))
+        self.assertEqual(result.err_block, self.word(self.HEADER, 1, 3, 4))
+
+    def test_header_only_blocks(self):
+        small = header(log2_w=2, log2_h=2)
+
+        # no block open: ERR_SHORT in the header's cycle, its own block
+        result = run_stream(stream_block(small, self.zeros(4))
+                            + [Beat(1, 1, header(log2_w=3, log2_h=2))])
+        self.assertEqual(result.err_block, self.word(self.SHORT, 2, 3, 2))
+
+        result = run_stream([Beat(1, 1, header(log2_w=1, log2_h=6))])
+        self.assertEqual(result.err_block,
+                         self.word(self.SHORT | self.HEADER, 1, 1, 6))
+
+        # inside a complete block: its own ERR_SHORT one cycle later
+        result = run_stream(stream_block(small, self.zeros(4), last=False)
+                            + [Beat(1, 1, header(log2_w=2, log2_h=3))])
+        self.assertEqual(result.err_block, self.word(self.SHORT, 2, 2, 3))
+
+        # with a substitute inside a complete block, ERR_HEADER comes first
+        # and the late ERR_SHORT is a cycle of its own
+        result = run_stream(stream_block(small, self.zeros(4), last=False)
+                            + [Beat(1, 1, header(log2_w=0, log2_h=0))])
+        self.assertEqual(result.err_block, self.word(self.HEADER, 2, 0, 0))
+        self.assertEqual(result.error_cycles,
+                         [self.word(self.HEADER, 2, 0, 0),
+                          self.word(self.SHORT, 2, 0, 0)])
+
+        # inside a short block: the open block's ERR_SHORT is captured
+        result = run_stream(stream_block(header(log2_w=3, log2_h=3),
+                                         self.zeros(3), last=False)
+                            + [Beat(1, 1, small)])
+        self.assertEqual(result.err_block, self.word(self.SHORT, 1, 3, 3))
+        self.assertEqual(len(result.error_cycles), 2)
+
+        # with a substitute inside a long block
+        result = run_stream(stream_block(small, self.zeros(5), last=False)
+                            + [Beat(1, 1, header(log2_w=7, log2_h=7))])
+        self.assertEqual(result.err_block,
+                         self.word(self.LONG | self.HEADER, 1, 2, 2))
+
+    def test_beats_outside_blocks(self):
+        small = header(log2_w=2, log2_h=2)
+        outside = [Beat(0, 0, 1), Beat(0, 1, 2)]
+
+        # ERR_LONG in IRQ_STATUS only
+        result = run_stream(outside)
+        self.assertEqual(result.err_block, 0)
+        self.assertEqual(result.irq_status, model.IRQ_ERR_LONG)
+
+        # they neither capture nor disturb a later capture
+        events = outside + stream_block(small, self.zeros(4)) + outside
+        events += [Beat(1, 1, header(log2_w=0, log2_h=0))] + outside
+        result = run_stream(events)
+        self.assertEqual(result.err_block,
+                         self.word(self.SHORT | self.HEADER, 2, 0, 0))
+        self.assertEqual(len(result.error_cycles), 1)
+
+    def test_first_error_is_kept(self):
+        small = header(log2_w=2, log2_h=2)
+        events = stream_block(small, self.zeros(2))
+        events += stream_block(header(log2_w=7, log2_h=2), self.zeros(40))
+        result = run_stream(events)
+        self.assertEqual(result.err_block, self.word(self.SHORT, 1, 2, 2))
+        self.assertEqual(result.error_cycles[1:],
+                         [self.word(self.HEADER, 2, 7, 2),
+                          self.word(self.LONG, 2, 7, 2)])
+
+    def test_error_set(self):
+        # block 3 of the error set, an 8x8 block with 10 of 16 beats, is the
+        # first error, with BLOCKS_IN at 4
+        events, _ = read_input(os.path.join(gen_cases.CASES, "errors.in.hex"))
+        result = run_stream(events)
+        self.assertEqual(result.err_block, 0x0004_0335)
+
+        # after the only drain point the first error is the surplus beat of
+        # block 73, a 4x4 block
+        drain = [i for i, event in enumerate(events)
+                 if isinstance(event, Drain)][0]
+        before = run_stream(events[:drain])
+        self.assertEqual(result.error_cycles[len(before.error_cycles)],
+                         self.word(self.LONG, 73, 2, 2))
+
+
 class GeneratorTests(unittest.TestCase):
 
     def test_deterministic(self):
