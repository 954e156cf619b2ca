deliberate test bug: ERROR.crc_fail follows the failure event and is not held

--- a/build/eco/crc_flag/src/rtl/pdec_regs.sv
+++ b/build/eco/crc_flag/src/rtl/pdec_regs.sv
@@ -241,11 +241,7 @@
       end else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[0]) begin
         error_framing <= 1'b0;
       end
-      if (event_sent & event_fail) begin
-        error_crc_fail <= 1'b1;
-      end else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[1]) begin
-        error_crc_fail <= 1'b0;
-      end
+      error_crc_fail <= event_sent & event_fail;
       if (event_sent) begin
         cw_count <= cw_count + 32'd1;
         flip_count <= flip_count + {28'd0, flip_increment};
