--- a/rtl/pdec_regs.sv
+++ b/rtl/pdec_regs.sv
@@ -64,6 +64,7 @@
   logic          profile_crc [8];
   logic [31:0]   mask_lo;
   logic          error_framing;
+  logic          error_crc_fail;
   logic [31:0]   cw_count;
   logic [31:0]   fail_count;
   logic [31:0]   flip_count;
@@ -130,7 +131,7 @@
     case (access_index)
       INDEX_ID: read_value = ID_VALUE;
       INDEX_STATUS: read_value = {28'd0, busy, held_count};
-      INDEX_ERROR: read_value = {31'd0, error_framing};
+      INDEX_ERROR: read_value = {30'd0, error_crc_fail, error_framing};
       INDEX_CW_COUNT: read_value = cw_count;
       INDEX_FAIL_COUNT: read_value = fail_count;
       INDEX_FLIP_COUNT: read_value = flip_count;
@@ -224,12 +225,13 @@
     assign profile_cfg[5 * p +: 5] = {profile_crc[p], 2'd0, profile_size[p]};
   end
 
-  // Count events and flag framing errors
+  // Count events and flag errors
   assign flip_increment = (event_attempts == 4'd0) ? 4'd0 : event_attempts - 4'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       error_framing <= 1'b0;
+      error_crc_fail <= 1'b0;
       cw_count <= '0;
       fail_count <= '0;
       flip_count <= '0;
@@ -239,6 +241,11 @@
       end else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[0]) begin
         error_framing <= 1'b0;
       end
+      if (event_sent & event_fail) begin
+        error_crc_fail <= 1'b1;
+      end else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[1]) begin
+        error_crc_fail <= 1'b0;
+      end
       if (event_sent) begin
         cw_count <= cw_count + 32'd1;
         flip_count <= flip_count + {28'd0, flip_increment};
