Broken design: a clear zeroes both counters outright, so an H0 beat taken
at the clear's own edge is lost.
Run: +test=registers
Expect: STAT_TILES read at edge|read of 4c taken at edge
--- a/rtl/statistics.sv
+++ b/rtl/statistics.sv
@@ -38,7 +38,7 @@
     if (rst) begin
       tiles <= 32'd0;
     end else if (clear_now) begin
-      tiles <= {31'd0, tile_done};
+      tiles <= 32'd0;
     end else if (tile_done && (tiles != 32'hFFFF_FFFF)) begin
       tiles <= tiles + 32'd1;
     end
@@ -48,7 +48,7 @@
     if (rst) begin
       spills <= 32'd0;
     end else if (clear_now) begin
-      spills <= {31'd0, spill_done};
+      spills <= 32'd0;
     end else if (spill_done && (spills != 32'hFFFF_FFFF)) begin
       spills <= spills + 32'd1;
     end
