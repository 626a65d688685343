Broken design: the read multiplexer drops bits 31:24 of both counters, as
the 1.0 tie cells would. No testbench run counts past 2^24 - 1, so the proof
of the read path (eco/eco1/prove.sh) is the check that must fail.
Run: proof
Expect: summary: +failed assertion .* at register_read_check.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -162,9 +162,9 @@
     end else if (read_index == STATUS_INDEX) begin
       read_value = {30'd0, miss_pending, flush_busy};
     end else if (read_index == TILES_INDEX) begin
-      read_value = stat_tiles;
+      read_value = {8'd0, stat_tiles[23:0]};
     end else if (read_index == SPILLS_INDEX) begin
-      read_value = stat_spills;
+      read_value = {8'd0, stat_spills[23:0]};
     end
   end
 
