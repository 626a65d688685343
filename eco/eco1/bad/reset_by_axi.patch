Broken design: the register-file reset zeroes both counters as well.
Run: +test=axi_reset
Run: +test=min_reset
Expect: STAT_(TILES|SPILLS) read at edge|read of (4c|50) taken at edge
--- a/rtl/menkar_zc.sv
+++ b/rtl/menkar_zc.sv
@@ -305,7 +305,7 @@
 
   statistics statistics (
     .clk           (clk),
-    .rst           (core_reset),
+    .rst           (core_reset || axi_reset),
     .out_valid     (out_valid),
     .out_half      (out_half),
     .out_spill     (out_spill),
