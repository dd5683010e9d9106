diff -ru a/tb/tas_reference_pkg.sv b/tb/tas_reference_pkg.sv
--- a/tb/tas_reference_pkg.sv
+++ b/tb/tas_reference_pkg.sv
@@ -5,6 +5,8 @@
   localparam int TONES = 256;
   localparam int HYPOTHESES = 48;
   localparam int RESERVED_HYP = 63;
+  // code 255 is left free, because the MAC reads it as no estimate
+  localparam int SNR_LIMIT = 254;
 
   typedef logic [103:0] tone_word_t;
   typedef logic [15:0] definition_t;
@@ -26,13 +28,13 @@
   int fine_sin[4] = '{0, 392, 724, 946};
   int subset_offset[5] = '{0, 0, -12, -19, -24};
 
-  function automatic void load_tables();
+  function automatic void load_tables(string directory);
     logic [19:0] map_file[256];
     logic [11:0] log_file[64];
     for (int i = 0; i < 256; i++) map_file[i] = 'x;
     for (int i = 0; i < 64; i++) log_file[i] = 'x;
-    $readmemh("tests/cases/map_table.memh", map_file);
-    $readmemh("tests/cases/log_table.memh", log_file);
+    $readmemh({directory, "/map_table.memh"}, map_file);
+    $readmemh({directory, "/log_table.memh"}, log_file);
     for (int i = 0; i < 256; i++) map_entry[i] = int'(map_file[i]);
     for (int i = 0; i < 64; i++) log_entry[i] = int'(log_file[i]);
     for (int k = 0; k < 256; k++) reference_words[k] = '0;
@@ -162,7 +164,7 @@
     if (base.hyp != 6'(RESERVED_HYP)) begin
       total = int'(base.snr) + int'($signed(offset));
       if (total < 0) result.snr = 8'd0;
-      else if (total > 255) result.snr = 8'd255;
+      else if (total > SNR_LIMIT) result.snr = 8'(SNR_LIMIT);
       else result.snr = 8'(total);
     end
     return result;
diff -ru a/tb/tas_tb.sv b/tb/tas_tb.sv
--- a/tb/tas_tb.sv
+++ b/tb/tas_tb.sv
@@ -112,6 +112,10 @@
     .scan_out(scan_out)
   );
 
+  // The tables and cases are read from the patched copy, where the source rule writes the
+  // cases from the patched model. The released ones expect SNR 255.
+  string case_dir = "build/tas_eco2/source/tests/cases";
+
   // run state
   string test_name = "";
   int seed = 1;
@@ -650,6 +654,7 @@
     got.hyp = dec_hyp;
     got.snr = dec_snr;
     if ($isunknown({dec_hyp, dec_snr, dec_tag})) fail("decision carries unknown bits");
+    if (dec_snr == 8'd255) fail($sformatf("decision hyp %0d tag %0d carries snr 255, the code kept free", dec_hyp, dec_tag));
     if (pending.size() == 0) begin
       fail($sformatf("decision hyp %0d snr %0d tag %0d with no request outstanding", dec_hyp, dec_snr, dec_tag));
       return;
@@ -1382,13 +1387,13 @@
   // model cases
   function automatic int read_cases();
     int count;
-    $readmemh("tests/cases/case_words.memh", case_words);
-    $readmemh("tests/cases/case_defs.memh", case_defs);
-    $readmemh("tests/cases/case_sums.memh", case_sums);
-    $readmemh("tests/cases/case_expect.memh", case_expect);
+    $readmemh({case_dir, "/case_words.memh"}, case_words);
+    $readmemh({case_dir, "/case_defs.memh"}, case_defs);
+    $readmemh({case_dir, "/case_sums.memh"}, case_sums);
+    $readmemh({case_dir, "/case_expect.memh"}, case_expect);
     count = 0;
     while (count < MAX_CASES && case_expect[count] != 16'hffff) count++;
-    if (count == 0) fail("no cases in tests/cases/case_expect.memh");
+    if (count == 0) fail({"no cases in ", case_dir, "/case_expect.memh"});
     else note($sformatf("%0d model cases", count));
     return count;
   endfunction
@@ -1412,7 +1417,7 @@
           fail($sformatf("case %0d hypothesis %0d: reference sum 0x%07h, model 0x%07h", i, h, reference_sums[h],
                          case_sums[48 * i + h]));
       end
-      reference = pick_winner();
+      reference = apply_offset(pick_winner(), 8'd0);
       model.hyp = case_expect[i][13:8];
       model.snr = case_expect[i][7:0];
       if (case_expect[i][15:14] != 2'b00 || reference != model)
@@ -2194,8 +2199,22 @@
     return value >= 0 ? value + 1 : value;
   endfunction
 
+  // The decision before the offset comes from the model's sums, because the expected word is
+  // already limited to 254.
   function automatic decision_t case_decision(int i);
-    return decision_t'(case_expect[i][13:0]);
+    for (int h = 0; h < hypothesis_count; h++) begin
+      reference_defs[h] = case_defs[48 * i + h];
+      reference_sums[h] = int'(case_sums[48 * i + h]);
+    end
+    return pick_winner();
+  endfunction
+
+  function automatic int last_entry();
+    int index;
+    index = 0;
+    for (int i = 0; i < 256; i++)
+      if (map_entry[i] != 0) index = i;
+    return index;
   endfunction
 
   task automatic load_case(int i, int slot);
@@ -2230,11 +2249,15 @@
     count = read_cases();
     if (count == 0) return;
     for (int i = 0; i < count; i++) begin
+      if (apply_offset(case_decision(i), 8'd0) != decision_t'(case_expect[i][13:0]))
+        fail($sformatf("bench: case %0d sums do not give the model word 0x%04h", i, case_expect[i]));
       load_case(i, i % 8);
       decide_with_offset(i % 8, offsets[i % 5], case_decision(i), $sformatf("case %0d", i));
     end
 
-    // cases at SNR 255, the highest from 128 to 254, at 0, the lowest from 1 to 127, and index 63
+    // Cases at SNR 255, the highest from 128 to 254, at 0, the lowest from 1 to 127, and index 63.
+    // Below 255 the SNR is at most the last non-zero entry of the mapping table (166). Both upper
+    // cases are offset to 253, 254, 255 and 256 before the limit of 254.
     picks = '{-1, -1, -1, -1, -1};
     for (int i = 0; i < count; i++) begin
       decision_t model;
@@ -2259,9 +2282,11 @@
         continue;
       end
       snr = int'(case_decision(picks[p]).snr);
+      if (p == 1 && snr != last_entry())
+        fail($sformatf("bench: highest model case below 255 at SNR %0d, not at %0d", snr, last_entry()));
       case (p)
-        0: list = '{-1, 0, 1, 127, -128};
-        1: list = '{254 - snr, 255 - snr, 256 - snr, 257 - snr, 127};
+        0: list = '{0, -1, -2, 1, 127, -128};
+        1: list = '{253 - snr, 254 - snr, 255 - snr, 256 - snr, 127};
         2: list = '{1, 0, -1, -128, 127};
         3: list = '{-snr + 1, -snr, -snr - 1, -snr - 2, -128};
         default: list = '{127, -128, 1, -1};
@@ -2779,8 +2804,8 @@
       case_defs[i] = '0;
       case_sums[i] = '0;
     end
-    load_tables();
-    if (!tables_valid()) fail("mapping or log table did not load from tests/cases");
+    load_tables(case_dir);
+    if (!tables_valid()) fail({"mapping or log table did not load from ", case_dir});
     $display("test %s, seed %0d, core period %0.4f ns, hclk phase %0.3f ns", test_name, seed, core_period, bus_phase);
 
     case (test_name)
