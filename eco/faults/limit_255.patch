deliberate test bug: the limit of release 2.1 (255) back in the patched offset stage, which
bench must catch. Planted in the built copy, with patch -p1 from the project root.

--- a/build/tas_eco2/source/rtl/tas_snr_offset.v
+++ b/build/tas_eco2/source/rtl/tas_snr_offset.v
@@ -41,8 +41,8 @@
     if (!found || sum[9]) begin
         limited = 8'd0;
     end
-    else if (sum[8] || sum[7:0] == 8'd255) begin
-        limited = 8'd254;
+    else if (sum[8]) begin
+        limited = 8'd255;
     end
     else begin
         limited = sum[7:0];
