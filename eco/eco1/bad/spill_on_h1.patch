Broken design: STAT_SPILLS counts the H1 beat of a spilled tile instead of
its H0 beat, one edge later.
Run: +test=registers
Expect: STAT_SPILLS read at edge|read of 50 taken at edge
--- a/rtl/statistics.sv
+++ b/rtl/statistics.sv
@@ -31,7 +31,7 @@
 
   assign clear_now = clear_request && !clear_seen;
   assign tile_done = out_valid && !out_half;
-  assign spill_done = tile_done && out_spill;
+  assign spill_done = out_valid && out_half && out_spill;
 
   // saturating counts
   always_ff @(posedge clk) begin
