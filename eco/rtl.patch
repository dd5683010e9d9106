diff -ru a/rtl/tas_snr_offset.v b/rtl/tas_snr_offset.v
--- a/rtl/tas_snr_offset.v
+++ b/rtl/tas_snr_offset.v
@@ -29,8 +29,9 @@
 
 // The offset is added in a register stage of its own after the search, and the
 // decision leaves from this register. The sum of the unsigned SNR and the signed
-// offset lies in -128 to 382 and is limited to 0 and 255. With the reserved
-// index (no hypothesis enabled) the SNR stays 0 and the offset is not applied.
+// offset lies in -128 to 382 and is limited to 0 and 254, because the MAC reads
+// code 255 as no estimate. With the reserved index (no hypothesis enabled) the
+// SNR stays 0 and the offset is not applied.
 wire [9:0] sum = {2'b00, in_snr} + {{2{offset[7]}}, offset};
 wire       found = in_hyp != 6'd63;
 
@@ -40,8 +41,8 @@
     if (!found || sum[9]) begin
         limited = 8'd0;
     end
-    else if (sum[8]) begin
-        limited = 8'd255;
+    else if (sum[8] || sum[7:0] == 8'd255) begin
+        limited = 8'd254;
     end
     else begin
         limited = sum[7:0];
