--- a/rtl/pcl_ahb_slave.sv
+++ b/rtl/pcl_ahb_slave.sv
@@ -237,10 +237,8 @@
   // ---------------------------------------------------------------------------
   // Staging registers
   // ---------------------------------------------------------------------------
-  // The master holds hwdata through the wait states of the data phase. At an
-  // edge with srst_n low the transfer ends with the post-reset ERROR, so
-  // neither these registers nor hrdata may load there.
-  assign write_now = srst_n && !hold_active
+  // The master holds hwdata through the wait states of the data phase.
+  assign write_now = !hold_active
                   && ((state == DECODE && is_staging_write) || state == HOLD);
 
   always_ff @(posedge clk) begin
@@ -275,7 +273,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (srst_n && state == DECODE && legal && !address_write) begin
+    if (state == DECODE && legal && !address_write) begin
       hrdata <= read_value;
     end
   end
