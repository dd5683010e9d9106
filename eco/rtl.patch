diff -ruN a/rtl/tas.v b/rtl/tas.v
--- a/rtl/tas.v
+++ b/rtl/tas.v
@@ -227,6 +227,8 @@
 wire        update_valid;
 wire [5:0]  update_addr;
 wire [15:0] update_def;
+wire        offset_write;
+wire [7:0]  offset_rdata;
 
 tas_ahb_bridge u_bridge (
     .hclk          (hclk),
@@ -248,7 +250,8 @@
     .cfg_write     (cfg_write),
     .cfg_addr      (cfg_addr),
     .cfg_wdata     (cfg_wdata),
-    .cfg_rdata     (cfg_rdata)
+    .cfg_rdata     (cfg_rdata),
+    .offset_rdata  (offset_rdata)
 );
 
 tas_definitions u_definitions (
@@ -262,7 +265,9 @@
     .start_launching (start_launching),
     .update_valid    (update_valid),
     .update_addr     (update_addr),
-    .update_def      (update_def)
+    .update_def      (update_def),
+    .offset_write    (offset_write),
+    .offset_rdata    (offset_rdata)
 );
 
 // tile rows, chained west to east
@@ -578,7 +583,7 @@
     .east_best_hyp   (east_best_hyp[7])
 );
 
-// row merge, conversion and decision
+// row merge, conversion, offset and decision
 wire        merged_valid;
 wire        merged_found;
 wire [27:0] merged_sum;
@@ -613,6 +618,11 @@
     .head_tag (head_tag)
 );
 
+wire        search_valid;
+wire [5:0]  search_hyp;
+wire [7:0]  search_snr;
+wire [7:0]  search_tag;
+
 tas_snr_convert u_snr_convert (
     .clk       (core_clk),
     .rst_n     (rst_n),
@@ -622,6 +632,22 @@
     .in_hyp    (merged_hyp),
     .in_prefix (merged_prefix),
     .in_tag    (head_tag),
+    .out_valid (search_valid),
+    .out_hyp   (search_hyp),
+    .out_snr   (search_snr),
+    .out_tag   (search_tag)
+);
+
+// the SNR offset, in a register stage of its own that loads the decision
+tas_snr_offset u_snr_offset (
+    .clk       (core_clk),
+    .rst_n     (rst_n),
+    .offset_write (offset_write),
+    .offset_data  (cfg_wdata[7:0]),
+    .in_valid  (search_valid),
+    .in_hyp    (search_hyp),
+    .in_snr    (search_snr),
+    .in_tag    (search_tag),
     .out_valid (dec_valid),
     .out_hyp   (dec_hyp),
     .out_snr   (dec_snr),
diff -ruN a/rtl/tas_ahb_bridge.v b/rtl/tas_ahb_bridge.v
--- a/rtl/tas_ahb_bridge.v
+++ b/rtl/tas_ahb_bridge.v
@@ -20,7 +20,8 @@
     output wire        cfg_write,
     output wire [5:0]  cfg_addr,
     output wire [15:0] cfg_wdata,
-    input  wire [15:0] cfg_rdata
+    input  wire [15:0] cfg_rdata,
+    input  wire [7:0]  offset_rdata
 );
 
 wire        request;
@@ -58,6 +59,7 @@
     .request     (request),
     .cfg_write   (cfg_write),
     .cfg_rdata   (cfg_rdata),
+    .offset_rdata (offset_rdata),
     .cfg_valid   (cfg_valid),
     .acknowledge (acknowledge),
     .read_data   (core_read_data)
diff -ruN a/rtl/tas_ahb_bridge_core.v b/rtl/tas_ahb_bridge_core.v
--- a/rtl/tas_ahb_bridge_core.v
+++ b/rtl/tas_ahb_bridge_core.v
@@ -6,6 +6,7 @@
     input  wire        request,
     input  wire        cfg_write,
     input  wire [15:0] cfg_rdata,
+    input  wire [7:0]  offset_rdata,
     output reg         cfg_valid,
     output reg         acknowledge,
     output reg  [15:0] read_data
@@ -52,7 +53,7 @@
 // the second cycle after cfg_valid.
 always @(posedge core_clk) begin
     if (read_wait) begin
-        read_data <= cfg_rdata;
+        read_data <= cfg_rdata | {8'd0, offset_rdata};
     end
 end
 
diff -ruN a/rtl/tas_ahb_bridge_fabric.v b/rtl/tas_ahb_bridge_fabric.v
--- a/rtl/tas_ahb_bridge_fabric.v
+++ b/rtl/tas_ahb_bridge_fabric.v
@@ -53,7 +53,8 @@
 
 // address phase decode
 wire capture = ahb_hsel & ahb_hready & ahb_htrans[1];
-wire unmapped = &ahb_haddr[7:6];
+// 0xC0 is SNR_OFFSET; 0xC4 to 0xFC are unmapped
+wire unmapped = (&ahb_haddr[7:6]) & (|ahb_haddr[5:2]);
 wire unaligned = |ahb_haddr[1:0];
 wire not_word = ahb_hsize != 3'b010;
 wire decode_error = unmapped | unaligned | not_word;
diff -ruN a/rtl/tas_definitions.v b/rtl/tas_definitions.v
--- a/rtl/tas_definitions.v
+++ b/rtl/tas_definitions.v
@@ -9,7 +9,9 @@
     input  wire        start_launching,
     output reg         update_valid,
     output reg  [5:0]  update_addr,
-    output reg  [15:0] update_def
+    output reg  [15:0] update_def,
+    output wire        offset_write,
+    output wire [7:0]  offset_rdata
 );
 
 wire [16*64-1:0] definitions;
@@ -35,10 +37,31 @@
 
 assign definitions[16*64-1:16*48] = {16*16{1'b0}};
 
+// Word 48 is SNR_OFFSET, a two's-complement offset on the effective SNR in quarter dB. It is
+// never sent down the tiles' definition chain. This copy serves the read-back, and the offset
+// stage keeps its own, loaded by the same write.
+wire offset_select = cfg_addr == 6'd48;
+reg [7:0] snr_offset;
+
+assign offset_write = cfg_valid & cfg_write & offset_select;
+
+always @(posedge clk) begin
+    if (!rst_n) begin
+        snr_offset <= 8'd0;
+    end
+    else if (offset_write) begin
+        snr_offset <= cfg_wdata[7:0];
+    end
+end
+
 always @(posedge clk) begin
     cfg_rdata <= definitions[{cfg_addr, 4'd0} +: 16];
 end
 
+// Word 48 reads as zero from the definitions. The offset is put on the read data beside
+// them, from the held address, which stays stable until the acknowledge returns.
+assign offset_rdata = offset_select ? snr_offset : 8'd0;
+
 // update word
 reg        written_valid;
 reg [5:0]  written_addr;
@@ -61,7 +84,7 @@
         update_valid <= 1'b0;
     end
     else begin
-        written_valid <= cfg_valid & cfg_write;
+        written_valid <= cfg_valid & cfg_write & ~offset_select;
         if (delayed_moves || !delayed_valid) begin
             delayed_valid <= written_valid;
         end
diff -ruN a/rtl/tas_snr_offset.v b/rtl/tas_snr_offset.v
--- a/rtl/tas_snr_offset.v
+++ b/rtl/tas_snr_offset.v
@@ -0,0 +1,68 @@
+module tas_snr_offset (
+    input  wire       clk,
+    input  wire       rst_n,
+    input  wire       offset_write,
+    input  wire [7:0] offset_data,
+    input  wire       in_valid,
+    input  wire [5:0] in_hyp,
+    input  wire [7:0] in_snr,
+    input  wire [7:0] in_tag,
+    output reg        out_valid,
+    output reg  [5:0] out_hyp,
+    output reg  [7:0] out_snr,
+    output reg  [7:0] out_tag
+);
+
+// SNR_OFFSET is kept here too, beside the add, so that only its write crosses the die. Every
+// write loads this copy and the one that the bus reads back at the same edge, and the core
+// reset clears both.
+reg [7:0] offset;
+
+always @(posedge clk) begin
+    if (!rst_n) begin
+        offset <= 8'd0;
+    end
+    else if (offset_write) begin
+        offset <= offset_data;
+    end
+end
+
+// The offset is added in a register stage of its own after the search, and the
+// decision leaves from this register. The sum of the unsigned SNR and the signed
+// offset lies in -128 to 382 and is limited to 0 and 255. With the reserved
+// index (no hypothesis enabled) the SNR stays 0 and the offset is not applied.
+wire [9:0] sum = {2'b00, in_snr} + {{2{offset[7]}}, offset};
+wire       found = in_hyp != 6'd63;
+
+reg [7:0] limited;
+
+always @(*) begin
+    if (!found || sum[9]) begin
+        limited = 8'd0;
+    end
+    else if (sum[8]) begin
+        limited = 8'd255;
+    end
+    else begin
+        limited = sum[7:0];
+    end
+end
+
+always @(posedge clk) begin
+    if (!rst_n) begin
+        out_valid <= 1'b0;
+        out_hyp <= 6'd0;
+        out_snr <= 8'd0;
+        out_tag <= 8'd0;
+    end
+    else begin
+        out_valid <= in_valid;
+        if (in_valid) begin
+            out_hyp <= in_hyp;
+            out_snr <= limited;
+            out_tag <= in_tag;
+        end
+    end
+end
+
+endmodule
