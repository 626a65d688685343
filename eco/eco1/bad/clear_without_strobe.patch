Broken design: a CONTROL write with bit 1 set clears the counters although
its byte strobe 0 is low.
Run: +test=registers
Expect: STAT_(TILES|SPILLS) read at edge|read of (4c|50) taken at edge
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -138,7 +138,7 @@
     if (rst) begin
       stat_clear <= 1'b0;
     end else begin
-      stat_clear <= write_now && (write_index == CONTROL_INDEX) && write_strobe[0] && write_data[1];
+      stat_clear <= write_now && (write_index == CONTROL_INDEX) && write_data[1];
     end
   end
 
