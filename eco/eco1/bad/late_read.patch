Broken design: the counters reach the read multiplexer through one more clk
register, so a read misses the H0 beat taken one edge before its address.
Run: +test=registers
Expect: STAT_(TILES|SPILLS) read at edge|read of (4c|50) taken at edge
--- a/rtl/menkar_zc.sv
+++ b/rtl/menkar_zc.sv
@@ -102,6 +102,13 @@
   logic         stat_clear;
   logic [31:0]  stat_tiles;
   logic [31:0]  stat_spills;
+  logic [31:0]  stat_tiles_late;
+  logic [31:0]  stat_spills_late;
+
+  always_ff @(posedge clk) begin
+    stat_tiles_late <= stat_tiles;
+    stat_spills_late <= stat_spills;
+  end
 
   register_file registers (
     .clk           (axi_clk),
@@ -129,8 +136,8 @@
     .flush_busy    (flush_busy),
     .miss_pending  (miss_pending),
     .stat_clear    (stat_clear),
-    .stat_tiles    (stat_tiles),
-    .stat_spills   (stat_spills)
+    .stat_tiles    (stat_tiles_late),
+    .stat_spills   (stat_spills_late)
   );
 
   // ==========================================================================
