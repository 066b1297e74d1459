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
