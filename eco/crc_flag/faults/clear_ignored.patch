deliberate test bug: a write of ERROR with bit 1 at 1 leaves ERROR.crc_fail set

--- a/build/eco/crc_flag/src/rtl/pdec_regs.sv
+++ b/build/eco/crc_flag/src/rtl/pdec_regs.sv
@@ -243,8 +243,6 @@
       end
       if (event_sent & event_fail) begin
         error_crc_fail <= 1'b1;
-      end else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[1]) begin
-        error_crc_fail <= 1'b0;
       end
       if (event_sent) begin
         cw_count <= cw_count + 32'd1;
