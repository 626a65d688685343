Broken design: STAT_TILES keeps counting at 0xFFFF_FFFF and wraps to zero.
No run of the testbench reaches the top, so the proof of the counters
(eco/eco1/prove.sh) is the check that must fail.
Run: proof
Expect: summary: +failed assertion .* at statistics_check.sv
--- a/rtl/statistics.sv
+++ b/rtl/statistics.sv
@@ -39,7 +39,7 @@
       tiles <= 32'd0;
     end else if (clear_now) begin
       tiles <= {31'd0, tile_done};
-    end else if (tile_done && (tiles != 32'hFFFF_FFFF)) begin
+    end else if (tile_done) begin
       tiles <= tiles + 32'd1;
     end
   end
