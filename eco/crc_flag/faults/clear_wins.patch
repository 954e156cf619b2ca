deliberate test bug: a failure in the cycle of a clearing write of ERROR is lost

--- a/build/eco/crc_flag/src/rtl/pdec_regs.sv
+++ b/build/eco/crc_flag/src/rtl/pdec_regs.sv
@@ -241,10 +241,10 @@
       end else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[0]) begin
         error_framing <= 1'b0;
       end
-      if (event_sent & event_fail) begin
-        error_crc_fail <= 1'b1;
-      end else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[1]) begin
+      if (write_ok & (access_index == INDEX_ERROR) & access_wdata[1]) begin
         error_crc_fail <= 1'b0;
+      end else if (event_sent & event_fail) begin
+        error_crc_fail <= 1'b1;
       end
       if (event_sent) begin
         cw_count <= cw_count + 32'd1;
