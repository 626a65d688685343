Broken design: the core takes the clear request at both clk edges that it is
high, so the beat taken at the second edge is lost.
Run: +test=registers
Expect: STAT_(TILES|SPILLS) read at edge|read of (4c|50) taken at edge
--- a/rtl/statistics.sv
+++ b/rtl/statistics.sv
@@ -29,7 +29,7 @@
     end
   end
 
-  assign clear_now = clear_request && !clear_seen;
+  assign clear_now = clear_request;
   assign tile_done = out_valid && !out_half;
   assign spill_done = tile_done && out_spill;
 
