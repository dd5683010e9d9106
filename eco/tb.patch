diff -ruN a/tb/tas_reference_pkg.sv b/tb/tas_reference_pkg.sv
--- a/tb/tas_reference_pkg.sv
+++ b/tb/tas_reference_pkg.sv
@@ -154,4 +154,18 @@
     return result;
   endfunction
 
+  // the SNR offset register is a two's-complement byte in quarter dB
+  function automatic decision_t apply_offset(decision_t base, logic [7:0] offset);
+    decision_t result;
+    int total;
+    result = base;
+    if (base.hyp != 6'(RESERVED_HYP)) begin
+      total = int'(base.snr) + int'($signed(offset));
+      if (total < 0) result.snr = 8'd0;
+      else if (total > 255) result.snr = 8'd255;
+      else result.snr = 8'(total);
+    end
+    return result;
+  endfunction
+
 endpackage
diff -ruN a/tb/tas_tb.sv b/tb/tas_tb.sv
--- a/tb/tas_tb.sv
+++ b/tb/tas_tb.sv
@@ -11,6 +11,11 @@
   localparam int ERROR = 1;
   localparam int CUT = 2;
   localparam int LATENCY_LIMIT = 544;
+  localparam int IDLE_LATENCY = 533;
+  localparam int SUSTAINED_LATENCY = 539;
+  localparam int WORST_LATENCY = 541;
+  localparam int READ_TO_DECISION = 532;
+  localparam logic [7:0] OFFSET_ADDR = 8'hc0;
   localparam int CORE_RESET_CYCLES = 16;
   localparam int FABRIC_RESET_CYCLES = 8;
   localparam int MAX_CHOICES = 64;
@@ -120,6 +125,7 @@
   int case_limit = MAX_CASES;
   int chain_count = 4;
   bit run_over = 1'b0;
+  real watchdog_ns = 250_000.0;
 
   // core side bookkeeping
   longint core_cycle = 0;
@@ -206,6 +212,8 @@
   int held_words = 0;
   int crossing_writes = 0;
   int reserved_decisions = 0;
+  int offset_decisions = 0;
+  int open_offsets = 0;
   int max_latency = 0;
   longint first_decision = -1;
   longint last_decision = -1;
@@ -249,6 +257,8 @@
   } bus_item_t;
 
   bus_item_t bus_items[$];
+  int offset_items[$];
+  logic [7:0] offset_options[$];
   int bus_next = 0;
   int bus_open = 0;
   int address_index = -1;
@@ -290,7 +300,7 @@
   endfunction
 
   function automatic bit map_ok(logic [7:0] addr, logic [2:0] size);
-    return addr < 8'hc0 && addr[1:0] == 2'b00 && size == 3'd2;
+    return addr <= OFFSET_ADDR && addr[1:0] == 2'b00 && size == 3'd2;
   endfunction
 
   function automatic void set_definition(int h, definition_t value);
@@ -529,7 +539,7 @@
     end
     for (int i = bus_open; i < bus_items.size(); i++) begin
       if (bus_items[i].driven && !bus_items[i].done && bus_items[i].sel && bus_items[i].write &&
-          bus_items[i].trans[1] && map_ok(bus_items[i].addr, bus_items[i].size)) begin
+          bus_items[i].trans[1] && map_ok(bus_items[i].addr, bus_items[i].size) && bus_items[i].addr != OFFSET_ADDR) begin
         flight_hyp.push_back(int'(bus_items[i].addr[7:2]));
         flight_value.push_back(bus_items[i].wdata[15:0]);
       end
@@ -635,6 +645,7 @@
     decision_t got;
     bit matched;
     longint latency;
+    longint decided;
     string options;
     got.hyp = dec_hyp;
     got.snr = dec_snr;
@@ -644,25 +655,40 @@
       return;
     end
     index = pending.pop_front();
+    decided = core_cycle - 1;
     requests[index].done = 1;
-    requests[index].decided = core_cycle - 1;
+    requests[index].decided = decided;
     requests[index].seen = got;
-    latency = core_cycle - 1 - requests[index].handshake;
+    latency = decided - requests[index].handshake;
     if (latency > max_latency) max_latency = int'(latency);
     if (latency > LATENCY_LIMIT)
       fail($sformatf("request tag %0d: latency %0d cycles, above %0d", requests[index].tag, latency, LATENCY_LIMIT));
+    else if (latency > WORST_LATENCY)
+      fail($sformatf("request tag %0d: latency %0d cycles, above the worst case of %0d", requests[index].tag, latency,
+                     WORST_LATENCY));
+    if (decided < requests[index].start_min + READ_TO_DECISION || decided > requests[index].start_max + READ_TO_DECISION)
+      fail($sformatf("request tag %0d accepted at cycle %0d: decision at cycle %0d, expected %0d to %0d",
+                     requests[index].tag, requests[index].handshake, decided,
+                     requests[index].start_min + READ_TO_DECISION, requests[index].start_max + READ_TO_DECISION));
     if (dec_tag != 8'(requests[index].tag))
       fail($sformatf("decision tag %0d, expected %0d (request accepted at cycle %0d)",
                      dec_tag, requests[index].tag, requests[index].handshake));
+    // the offset is the one held in the cycle before the decision edge
+    collect_offsets(core_edge_time(decided), bus_items.size());
+    if (offset_options.size() > 1) open_offsets++;
     matched = 0;
     options = "";
     for (int c = 0; c < requests[index].choice_count; c++) begin
-      if (requests[index].choices[c] == got) matched = 1;
+      foreach (offset_options[o])
+        if (apply_offset(requests[index].choices[c], offset_options[o]) == got) matched = 1;
       options = {options, $sformatf(" %0d/%0d", requests[index].choices[c].hyp, requests[index].choices[c].snr)};
     end
+    options = {options, " before an offset of"};
+    foreach (offset_options[o]) options = {options, $sformatf(" %0d", $signed(offset_options[o]))};
     if (!matched)
       fail($sformatf("request tag %0d slot %0d accepted at cycle %0d: decision hyp %0d snr %0d, expected hyp/snr%s",
                      requests[index].tag, requests[index].slot, requests[index].handshake, got.hyp, got.snr, options));
+    if (offset_options.size() > 1 || offset_options[0] != 8'd0) offset_decisions++;
     decisions++;
     if (got.hyp == 6'(RESERVED_HYP)) reserved_decisions++;
     if (measure_throughput) begin
@@ -766,7 +792,8 @@
     bus_items[i].sample_time = $realtime;
     bus_items[i].sample_edge = bus_edge;
     bus_items[i].read_count = 0;
-    if (bus_items[i].sel && !bus_items[i].write && bus_items[i].trans[1] && map_ok(bus_items[i].addr, bus_items[i].size)) begin
+    if (bus_items[i].sel && !bus_items[i].write && bus_items[i].trans[1] && map_ok(bus_items[i].addr, bus_items[i].size) &&
+        bus_items[i].addr != OFFSET_ADDR) begin
       h = int'(bus_items[i].addr[7:2]);
       for (int j = 0; j < def_known[h]; j++) bus_items[i].read_values[j] = def_values[h][j];
       bus_items[i].read_count = def_known[h];
@@ -811,6 +838,10 @@
         fail($sformatf("%s: %0d wait states, above %0d", what, bus_items[i].waits, bound));
     end
     if (!mapped) return;
+    if (bus_items[i].addr == OFFSET_ADDR) begin
+      if (!bus_items[i].write && resp == OKAY) check_offset_read(i, overlap, what);
+      return;
+    end
     h = int'(bus_items[i].addr[7:2]);
 
     if (bus_items[i].write) begin
@@ -847,6 +878,77 @@
     bus_complete(i, CUT, 32'd0);
   endfunction
 
+  // SNR_OFFSET over time
+  function automatic bit item_overlap(int i);
+    if (!bus_items[i].done) return 1;
+    return core_reset_overlaps(bus_items[i].sample_time - bus_period, bus_items[i].complete_time);
+  endfunction
+
+  // A write that ended in ERROR may have landed only before a core reset that cut it, so it
+  // counts only for a moment before that reset clears the register.
+  function automatic bit cut_later(int i, real when);
+    foreach (core_resets[r])
+      if (core_resets[r].logic_fall_time >= when &&
+          bus_items[i].sample_time - bus_period <= core_resets[r].exit_time + 5.0 * bus_period &&
+          bus_items[i].complete_time >= core_resets[r].fall_time - core_period)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void add_offset_option(logic [7:0] value);
+    foreach (offset_options[o])
+      if (offset_options[o] == value) return;
+    offset_options.push_back(value);
+  endfunction
+
+  // Every value that the register may hold at time when, from the bus items below last.
+  // Accesses are served in bus order, so a certain write or read ends every choice before it.
+  function automatic void collect_offsets(real when, int last);
+    real cleared;
+    cleared = -1.0;
+    foreach (core_resets[r])
+      if (core_resets[r].logic_fall_time < when) cleared = core_resets[r].logic_fall_time;
+    offset_options.delete();
+    offset_options.push_back(8'd0);
+    foreach (offset_items[j]) begin
+      int i;
+      bit certain;
+      i = offset_items[j];
+      if (i >= last) break;
+      if (!bus_items[i].driven || bus_items[i].drive_time >= when) continue;
+      if (bus_items[i].done && bus_items[i].complete_time < cleared) continue;
+      certain = bus_items[i].done && bus_items[i].resp == OKAY && !item_overlap(i) && bus_items[i].complete_time < when;
+      if (certain) offset_options.delete();
+      if (!bus_items[i].write) begin
+        if (certain) add_offset_option(bus_items[i].rdata[7:0]);
+      end else if (!bus_items[i].done || bus_items[i].resp != ERROR || cut_later(i, when)) begin
+        add_offset_option(bus_items[i].wdata[7:0]);
+      end
+    end
+  endfunction
+
+  function automatic void check_offset_read(int i, bit overlap, string what);
+    bit allowed;
+    string options;
+    logic [7:0] value;
+    value = bus_items[i].rdata[7:0];
+    if ($isunknown(bus_items[i].rdata)) fail({what, ": read data has unknown bits"});
+    if (bus_items[i].rdata[31:8] != 24'd0)
+      fail($sformatf("%s: bits 31:8 of SNR_OFFSET read 0x%06h, expected zero", what, bus_items[i].rdata[31:8]));
+    allowed = overlap && value == 8'd0;
+    options = "";
+    if (overlap) begin
+      collect_offsets(bus_items[i].sample_time, i);
+      foreach (offset_options[o]) if (offset_options[o] == value) allowed = 1;
+    end
+    collect_offsets($realtime, i);
+    foreach (offset_options[o]) begin
+      if (offset_options[o] == value) allowed = 1;
+      options = {options, $sformatf(" 0x%02h", offset_options[o])};
+    end
+    if (!allowed) fail($sformatf("%s: SNR_OFFSET read 0x%02h, expected one of%s", what, value, options));
+  endfunction
+
   function automatic void drive_bus_idle();
     ahb_hsel <= 1'b0;
     ahb_htrans <= IDLE;
@@ -1014,6 +1116,7 @@
     item.read_count = 0;
     for (int i = 0; i < 8; i++) item.read_values[i] = '0;
     bus_items.push_back(item);
+    if (sel && trans[1] && map_ok(addr, size) && addr == OFFSET_ADDR) offset_items.push_back(bus_items.size() - 1);
     return bus_items.size() - 1;
   endfunction
 
@@ -1025,6 +1128,14 @@
     return push_bus(1, NONSEQ, 8'(4 * h), 0, 3'd2, $urandom, not_before);
   endfunction
 
+  function automatic int write_offset(int value, real not_before = 0.0);
+    return push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {24'($urandom), 8'(value)}, not_before);
+  endfunction
+
+  function automatic int read_offset(real not_before = 0.0);
+    return push_bus(1, NONSEQ, OFFSET_ADDR, 0, 3'd2, $urandom, not_before);
+  endfunction
+
   function automatic void push_est(int slot, int tone, tone_word_t data, longint not_before = 0);
     est_item_t item;
     item.slot = slot;
@@ -1181,6 +1292,13 @@
     wait_bus();
     for (int h = 0; h < hypothesis_count; h++)
       if (def_known[h] > 1) fail($sformatf("bench: definition %0d still unknown after a read", h));
+    collect_offsets($realtime, bus_items.size());
+    if (offset_options.size() > 1) begin
+      void'(read_offset());
+      wait_bus();
+      collect_offsets($realtime, bus_items.size());
+      if (offset_options.size() > 1) fail("bench: SNR_OFFSET still unknown after a read");
+    end
     for (int key = 0; key < word_count; key++)
       if (word_known[key] != 1) push_est(key / 256, key % 256, channel_word(key / 256, key % 256));
     wait_estimates();
@@ -1201,6 +1319,7 @@
     if (requests[index].done) idle_latency = requests[index].decided - requests[index].handshake;
     else fail("bench: no decision for the latency measurement");
     note($sformatf("idle request latency %0d cycles", idle_latency));
+    if (idle_latency != IDLE_LATENCY) fail($sformatf("idle request latency %0d cycles, expected %0d", idle_latency, IDLE_LATENCY));
   endtask
 
   // power-up
@@ -1248,6 +1367,9 @@
     $display("summary: %0d requests with more than one allowed decision, %0d definition writes crossing at a handshake",
              open_requests, crossing_writes);
     $display("summary: %0d words held, %0d lost and %0d either way at resets", held_words, lost_words, unsure_words);
+    $display("summary: %0d decisions with an SNR offset, %0d of them with more than one allowed offset, %0d offset accesses",
+             offset_decisions, open_offsets, offset_items.size());
+    $display("summary: %0.0f ns simulated", $realtime);
     run_over = 1'b1;
     if (errors == 0) $display("BENCH PASS");
     else begin
@@ -1258,23 +1380,27 @@
   endtask
 
   // model cases
-  task automatic test_vectors();
+  function automatic int read_cases();
     int count;
-    int first_request;
-    definition_t defs[48];
-    decision_t model;
-    decision_t reference;
     $readmemh("tests/cases/case_words.memh", case_words);
     $readmemh("tests/cases/case_defs.memh", case_defs);
     $readmemh("tests/cases/case_sums.memh", case_sums);
     $readmemh("tests/cases/case_expect.memh", case_expect);
     count = 0;
     while (count < MAX_CASES && case_expect[count] != 16'hffff) count++;
-    if (count == 0) begin
-      fail("no cases in tests/cases/case_expect.memh");
-      return;
-    end
-    note($sformatf("%0d model cases", count));
+    if (count == 0) fail("no cases in tests/cases/case_expect.memh");
+    else note($sformatf("%0d model cases", count));
+    return count;
+  endfunction
+
+  task automatic test_vectors();
+    int count;
+    int first_request;
+    definition_t defs[48];
+    decision_t model;
+    decision_t reference;
+    count = read_cases();
+    if (count == 0) return;
 
     // the bench reference against the model
     for (int i = 0; i < count; i++) begin
@@ -1327,6 +1453,8 @@
     power_up(1, 1);
     fill_all_slots();
     program_random_definitions(10);
+    void'(write_offset(nonzero_offset()));
+    wait_bus();
     planned.push_back(random_range(0, 7));
     for (int i = 1; i < count; i++) begin
       int slot;
@@ -1357,8 +1485,12 @@
       begin
         while (requests.size() < first_request + count) begin
           int h;
+          int kind;
           h = random_range(0, HYPOTHESES - 1);
-          if (random_range(0, 4) == 0) void'(read_definition(h));
+          kind = random_range(0, 9);
+          if (kind == 0) void'(write_offset(nonzero_offset()));
+          else if (kind == 1) void'(read_offset());
+          else if (kind <= 3) void'(read_definition(h));
           else void'(write_definition(h, random_definition(10)));
           wait_bus();
           repeat (random_range(0, 6)) @(negedge hclk);
@@ -1374,6 +1506,9 @@
       rate = real'(timed_decisions - 1) * real'(HYPOTHESES * TONES) / real'(last_decision - first_decision);
     end
     if (reserved_decisions == decisions) fail("workload: every decision was the reserved index");
+    if (offset_decisions == 0) fail("workload: no decision with an SNR offset");
+    if (max_latency != SUSTAINED_LATENCY)
+      fail($sformatf("workload: largest latency %0d cycles, expected %0d", max_latency, SUSTAINED_LATENCY));
     $display("FIGURE hypothesis_tones_per_cycle %0.2f", rate);
     $display("FIGURE request_latency_cycles %0d", max_latency);
   endtask
@@ -1586,7 +1721,7 @@
       index = requests.size() - 1;
       start = requests[index].handshake;
       if (round == 0) schedule_core_reset(start + 200, CORE_RESET_CYCLES);
-      else if (round == 1) schedule_core_reset(start + idle_latency_or(520) - 12, CORE_RESET_CYCLES);
+      else if (round == 1) schedule_core_reset(start + idle_latency_or(IDLE_LATENCY) - 12, CORE_RESET_CYCLES);
       else begin
         push_request(round + 4, next_tag());
         schedule_core_reset(start + 530, CORE_RESET_CYCLES);
@@ -1754,9 +1889,9 @@
       settle();
       for (int i = 0; i < 6; i++) void'(write_definition(random_range(0, 47), random_definition(0)));
       wait_bus();
-      drive = core_cycle + idle_latency_or(540) + 40;
+      drive = core_cycle + idle_latency_or(IDLE_LATENCY) + 40;
       n = drive + 1;
-      push_request(decision_slot, next_tag(), n + offset - 1 - idle_latency_or(540));
+      push_request(decision_slot, next_tag(), n + offset - 1 - idle_latency_or(IDLE_LATENCY));
       wait_handshake(requests.size() + 1);
       decision_index = requests.size() - 1;
       schedule_core_reset(drive, CORE_RESET_CYCLES);
@@ -2033,9 +2168,588 @@
     wait_requests();
   endtask
 
+  // SNR offset
+  int boundary_slot = 2;
+  int boundary_weak = 20;
+  int boundary_strong = 9;
+  definition_t boundary_weak_def;
+  definition_t boundary_strong_def;
+  decision_t boundary_weak_base;
+  decision_t boundary_strong_base;
+  logic [7:0] boundary_old;
+  logic [7:0] boundary_new;
+  int boundary_rounds[2][2];
+  real boundary_used_lead[2];
+  int boundary_shift;
+  real boundary_slip;
+  real boundary_unused_lead[2];
+
+  function automatic int random_offset();
+    return random_range(-128, 127);
+  endfunction
+
+  function automatic int nonzero_offset();
+    int value;
+    value = random_range(-60, 59);
+    return value >= 0 ? value + 1 : value;
+  endfunction
+
+  function automatic decision_t case_decision(int i);
+    return decision_t'(case_expect[i][13:0]);
+  endfunction
+
+  task automatic load_case(int i, int slot);
+    definition_t defs[48];
+    for (int k = 0; k < tone_count; k++) push_est(slot, k, case_words[256 * i + k]);
+    for (int h = 0; h < hypothesis_count; h++) defs[h] = case_defs[48 * i + h];
+    program_definitions(defs);
+    wait_estimates();
+  endtask
+
+  task automatic decide_with_offset(int slot, int offset, decision_t model, string what);
+    int index;
+    decision_t expected;
+    void'(write_offset(offset));
+    void'(read_offset());
+    wait_bus();
+    request_and_wait(slot);
+    index = requests.size() - 1;
+    expected = apply_offset(model, 8'(offset));
+    if (!requests[index].done) fail({what, ": no decision"});
+    else if (requests[index].seen != expected)
+      fail($sformatf("%s with offset %0d: design hyp %0d snr %0d, model hyp %0d snr %0d", what, offset,
+                     requests[index].seen.hyp, requests[index].seen.snr, expected.hyp, expected.snr));
+  endtask
+
+  // model cases under offsets, and the limits
+  task automatic offset_values();
+    int count;
+    int offsets[5];
+    int picks[5];
+    offsets = '{-128, -1, 0, 1, 127};
+    count = read_cases();
+    if (count == 0) return;
+    for (int i = 0; i < count; i++) begin
+      load_case(i, i % 8);
+      decide_with_offset(i % 8, offsets[i % 5], case_decision(i), $sformatf("case %0d", i));
+    end
+
+    // cases at SNR 255, the highest from 128 to 254, at 0, the lowest from 1 to 127, and index 63
+    picks = '{-1, -1, -1, -1, -1};
+    for (int i = 0; i < count; i++) begin
+      decision_t model;
+      model = case_decision(i);
+      if (model.hyp == 6'(RESERVED_HYP)) begin
+        if (picks[4] < 0) picks[4] = i;
+      end else if (model.snr == 8'd255) begin
+        if (picks[0] < 0) picks[0] = i;
+      end else if (model.snr >= 8'd128) begin
+        if (picks[1] < 0 || model.snr > case_decision(picks[1]).snr) picks[1] = i;
+      end else if (model.snr == 8'd0) begin
+        if (picks[2] < 0) picks[2] = i;
+      end else if (picks[3] < 0 || model.snr < case_decision(picks[3]).snr) begin
+        picks[3] = i;
+      end
+    end
+    for (int p = 0; p < 5; p++) begin
+      int snr;
+      int list[$];
+      if (picks[p] < 0) begin
+        fail($sformatf("bench: no model case for limit check %0d", p));
+        continue;
+      end
+      snr = int'(case_decision(picks[p]).snr);
+      case (p)
+        0: list = '{-1, 0, 1, 127, -128};
+        1: list = '{254 - snr, 255 - snr, 256 - snr, 257 - snr, 127};
+        2: list = '{1, 0, -1, -128, 127};
+        3: list = '{-snr + 1, -snr, -snr - 1, -snr - 2, -128};
+        default: list = '{127, -128, 1, -1};
+      endcase
+      load_case(picks[p], p);
+      foreach (list[j])
+        if (list[j] >= -128 && list[j] <= 127)
+          decide_with_offset(p, list[j], case_decision(picks[p]), $sformatf("case %0d", picks[p]));
+    end
+    void'(write_offset(0));
+    wait_bus();
+  endtask
+
+  // register map and the lanes
+  task automatic offset_map();
+    int values[7];
+    values = '{8'h00, 8'h7f, 8'h80, 8'hff, 8'h01, 8'h55, 8'haa};
+    foreach (values[i]) begin
+      void'(push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {(i % 2) ? 24'hffffff : 24'($urandom), 8'(values[i])}));
+      void'(read_offset());
+    end
+    wait_bus();
+
+    // 0xC4 to 0xFC stay unmapped, and 0xC0 takes aligned words alone
+    for (int a = 8'hc4; a <= 8'hfc; a += 4) begin
+      void'(push_bus(1, NONSEQ, 8'(a), 1, 3'd2, $urandom));
+      void'(push_bus(1, NONSEQ, 8'(a), 0, 3'd2, 32'd0));
+      void'(read_offset());
+    end
+    for (int a = 1; a < 4; a++) begin
+      void'(push_bus(1, NONSEQ, OFFSET_ADDR + 8'(a), 1, 3'd2, $urandom));
+      void'(push_bus(1, NONSEQ, OFFSET_ADDR + 8'(a), 0, 3'd2, 32'd0));
+    end
+    for (int s = 0; s < 8; s++) begin
+      if (s != 2) begin
+        void'(push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'(s), $urandom));
+        void'(push_bus(1, NONSEQ, OFFSET_ADDR, 0, 3'(s), 32'd0));
+      end
+    end
+    void'(read_offset());
+
+    // IDLE, BUSY, another slave and SEQ
+    void'(push_bus(1, IDLE, OFFSET_ADDR, 1, 3'd2, 32'h0000_0011));
+    void'(push_bus(1, BUSY, OFFSET_ADDR, 1, 3'd2, 32'h0000_0022));
+    void'(push_bus(0, NONSEQ, OFFSET_ADDR, 1, 3'd2, 32'h0000_0033, 0.0, 2));
+    void'(read_offset());
+    void'(push_bus(1, SEQ, OFFSET_ADDR, 1, 3'd2, {24'($urandom), 8'h44}));
+    void'(push_bus(1, SEQ, OFFSET_ADDR, 0, 3'd2, 32'd0));
+    void'(push_bus(1, SEQ, 8'hc4, 0, 3'd2, 32'd0));
+    wait_bus();
+
+    // Every hypothesis on chain 3 alone sees no power in a marker slot, so they tie at the largest
+    // sum. An offset word taken into any lane as a definition would enable chain 0 there (bit 0
+    // of every word below is set) and win with a sum of zero.
+    fill_marker_slot(3);
+    wait_estimates();
+    for (int h = 0; h < hypothesis_count; h++)
+      void'(write_definition(h, {4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'b1000}));
+    wait_bus();
+    request_and_wait(3);
+    values = '{8'h01, 8'h0f, 8'hf1, 8'h81, 8'h7f, 8'h11, 8'h05};
+    foreach (values[i]) begin
+      int index;
+      void'(write_offset(values[i]));
+      wait_bus();
+      for (int h = 0; h < hypothesis_count; h++) void'(read_definition(h));
+      wait_bus();
+      request_and_wait(3);
+      index = requests.size() - 1;
+      if (requests[index].done && requests[index].seen.hyp != 6'd0)
+        fail($sformatf("hypothesis %0d won after SNR_OFFSET was written with 0x%02h, so a lane took the offset as a definition",
+                       requests[index].seen.hyp, values[i]));
+    end
+    void'(write_offset(0));
+    wait_bus();
+  endtask
+
+  // which offset a decision took: 1 the new one, 0 the old one, -1 neither, 2 either
+  function automatic int offset_outcome(int index, logic [7:0] old_value, logic [7:0] new_value);
+    decision_t base;
+    if (!requests[index].done || requests[index].choice_count != 1) return -1;
+    base = requests[index].choices[0];
+    if (apply_offset(base, old_value) == apply_offset(base, new_value)) return 2;
+    if (requests[index].seen == apply_offset(base, new_value)) return 1;
+    if (requests[index].seen == apply_offset(base, old_value)) return 0;
+    return -1;
+  endfunction
+
+  // an offset write in each phase of two requests in flight
+  task automatic offset_phases();
+    int leads[10];
+    string names[10];
+    int seen_new[10][2];
+    int seen_old[10][2];
+    logic [7:0] old_value;
+    leads = '{-80, -12, 150, 400, 495, 505, 515, 700, 1022, 1100};
+    names = '{"before the first handshake", "at the first handshake", "in pass 0 of the first",
+              "in pass 1 of the first", "at the second handshake", "after the second's first read",
+              "at the first decision", "between the decisions", "at the second decision", "after both decisions"};
+    for (int p = 0; p < 10; p++) for (int r = 0; r < 2; r++) begin
+      seen_new[p][r] = 0;
+      seen_old[p][r] = 0;
+    end
+    fill_slot(1);
+    fill_slot(5);
+    wait_estimates();
+    program_random_definitions(0);
+    void'(write_offset(0));
+    wait_bus();
+    old_value = 8'd0;
+    for (int round = 0; round < 30; round++) begin
+      int phase;
+      int first;
+      int id;
+      longint handshake;
+      logic [7:0] new_value;
+      phase = round % 10;
+      do new_value = 8'(random_range(-40, 40)); while (new_value == old_value);
+      wait_requests();
+      wait_bus();
+      core_wait(6);
+      handshake = core_cycle + 100;
+      first = requests.size();
+      push_request(1, next_tag(), handshake);
+      push_request(5, next_tag(), handshake + 1);
+      id = write_offset(new_value, core_edge_time(handshake + leads[phase] + 6 * (round / 10) - 6));
+      wait_requests();
+      wait_bus();
+      if (requests[first].handshake != handshake || requests[first].decided != handshake + IDLE_LATENCY ||
+          requests[first + 1].decided - requests[first + 1].handshake != SUSTAINED_LATENCY)
+        fail($sformatf("phase round %0d: requests at %0d and %0d decided at %0d and %0d, expected latencies %0d and %0d",
+                       round, requests[first].handshake, requests[first + 1].handshake, requests[first].decided,
+                       requests[first + 1].decided, IDLE_LATENCY, SUSTAINED_LATENCY));
+
+      // the rule as the bus master sees it
+      for (int r = 0; r < 2; r++) begin
+        int outcome;
+        real decided_time;
+        outcome = offset_outcome(first + r, old_value, new_value);
+        decided_time = core_edge_time(requests[first + r].decided);
+        if (outcome == 1) seen_new[phase][r]++;
+        if (outcome == 0) seen_old[phase][r]++;
+        if (outcome == 0 && bus_items[id].complete_time < decided_time)
+          fail($sformatf("offset write %s: its OKAY ended before decision %0d, which still took the old offset",
+                         names[phase], r + 1));
+        if (outcome == 1 && bus_items[id].drive_time > decided_time)
+          fail($sformatf("offset write %s: its address phase came after decision %0d, which took it", names[phase], r + 1));
+        if (outcome < 0) fail($sformatf("offset write %s: decision %0d took neither offset", names[phase], r + 1));
+      end
+      old_value = new_value;
+    end
+    for (int p = 0; p < 10; p++)
+      note($sformatf("offset write %s: first decision new %0d old %0d, second new %0d old %0d", names[p],
+                     seen_new[p][0], seen_old[p][0], seen_new[p][1], seen_old[p][1]));
+    if (seen_old[7][0] == 0 || seen_new[7][1] == 0)
+      fail("bench: no write between the decisions applied to the second alone");
+  endtask
+
+  // definitions for the boundary rounds: a weak hypothesis enabled, and a strong one that a
+  // definition write enables
+  task automatic boundary_setup();
+    int weak_sum;
+    int strong_sum;
+    int candidates[4];
+    fill_slot(boundary_slot);
+    wait_estimates();
+    for (int k = 0; k < tone_count; k++) reference_words[k] = word_values[boundary_slot * 256 + k][0];
+    boundary_strong_def = strongest_definition(boundary_slot, 24);
+    strong_sum = hypothesis_sum(boundary_strong_def);
+    weak_sum = -1;
+    for (int i = 0; i < 20 && weak_sum <= strong_sum; i++) begin
+      boundary_weak_def = {4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(1 << random_range(0, 3))};
+      weak_sum = hypothesis_sum(boundary_weak_def);
+    end
+    if (weak_sum <= strong_sum) fail("bench: no weak definition for the boundary rounds");
+    boundary_weak_base.hyp = 6'(boundary_weak);
+    boundary_weak_base.snr = 8'(effective_snr(weak_sum));
+    boundary_strong_base.hyp = 6'(boundary_strong);
+    boundary_strong_base.snr = 8'(effective_snr(strong_sum));
+    boundary_old = 8'd0;
+    candidates = '{37, -37, 11, -11};
+    boundary_new = boundary_old;
+    foreach (candidates[c])
+      if (boundary_new == boundary_old &&
+          apply_offset(boundary_weak_base, 8'(candidates[c])) != apply_offset(boundary_weak_base, boundary_old) &&
+          apply_offset(boundary_strong_base, 8'(candidates[c])) != apply_offset(boundary_strong_base, boundary_old))
+        boundary_new = 8'(candidates[c]);
+    if (boundary_new == boundary_old) fail("bench: no offset that shows in both boundary decisions");
+    for (int h = 0; h < hypothesis_count; h++) void'(write_definition(h, h == boundary_weak ? boundary_weak_def : 16'd0));
+    wait_bus();
+    for (int r = 0; r < 2; r++) begin
+      boundary_rounds[r][0] = 0;
+      boundary_rounds[r][1] = 0;
+      boundary_used_lead[r] = 1.0e6;
+      boundary_unused_lead[r] = -1.0;
+    end
+  endtask
+
+  // One round of the boundary check. A definition write is sampled lead ns before edge X, the
+  // last edge whose definitions the request uses (its first read is at X+1), and an offset write
+  // is sampled boundary_shift bus cycles later, which is 532 core cycles and boundary_slip ns
+  // later (190 cycles and 30 ps at the specified clocks). The offset write then lands as far
+  // before the decision's own edge X+533 as the definition write does before X+1, and the two
+  // must both be used or both be missed. With behind set, the request checked waits behind
+  // another one and X is 512 edges after that one's handshake.
+  task automatic boundary_round(bit behind, real lead, output int used, output real sample_lead);
+    longint base;
+    longint handshake;
+    longint edge_x;
+    real sample;
+    int first;
+    int index;
+    int definition_id;
+    int offset_id;
+    int by_definition;
+    int by_offset;
+    decision_t seen;
+    decision_t chosen;
+    void'(write_definition(boundary_strong, 16'd0));
+    void'(write_offset(boundary_old));
+    wait_bus();
+    wait_requests();
+    core_wait(4);
+
+    // Every bus edge of the writes must keep the slip and 10 ps from the core edges on both
+    // sides, so that the slip moves no synchronizer sample. At the specified clocks the bus
+    // edges fall on five phases of the core period, which drift by 0.8 ps every 12.5 ns, so the
+    // round waits until the phases are clear.
+    handshake = -1;
+    for (int attempt = 0; attempt < 40 && handshake < 0; attempt++) begin
+      base = core_cycle + 80;
+      sample_lead = 0.0;
+      for (int k = 0; k < 28; k++) begin
+        real x_time;
+        real bus_sample;
+        bit clear;
+        x_time = core_edge_time(behind ? base + k + 512 : base + k);
+        bus_sample = first_bus_edge_after(x_time - lead) - bus_period;
+        clear = 1;
+        for (int j = 0; j < 12; j++)
+          if (!gap_clear(bus_sample + j * bus_period) || !gap_clear(bus_sample + (boundary_shift + j) * bus_period))
+            clear = 0;
+        if (clear && (handshake < 0 || x_time - bus_sample < sample_lead)) begin
+          handshake = base + k;
+          sample_lead = x_time - bus_sample;
+          sample = bus_sample;
+        end
+      end
+      if (handshake < 0) core_wait(200);
+    end
+    used = -1;
+    if (handshake < 0) begin
+      fail("bench: no clear bus phase for a boundary round");
+      return;
+    end
+    edge_x = behind ? handshake + 512 : handshake;
+
+    first = requests.size();
+    push_request(boundary_slot, next_tag(), handshake);
+    if (behind) push_request(boundary_slot, next_tag(), handshake + 1);
+    definition_id = push_bus(1, NONSEQ, 8'(4 * boundary_strong), 1, 3'd2, {16'($urandom), boundary_strong_def},
+                             sample - bus_period - 0.01);
+    offset_id = push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {24'($urandom), boundary_new},
+                         sample + (boundary_shift - 1) * bus_period - 0.01);
+    wait_requests();
+    wait_bus();
+    index = first + (behind ? 1 : 0);
+    if (bus_items[definition_id].sample_time < sample - 0.005 || bus_items[definition_id].sample_time > sample + 0.005 ||
+        bus_items[offset_id].sample_time < sample + boundary_shift * bus_period - 0.005 ||
+        bus_items[offset_id].sample_time > sample + boundary_shift * bus_period + 0.005) begin
+      fail("bench: a boundary write was not sampled at its planned bus edge");
+      return;
+    end
+    if (requests[first].handshake != handshake || requests[index].decided != edge_x + 1 + READ_TO_DECISION) begin
+      fail($sformatf("boundary round: request accepted at %0d decided at %0d, expected %0d", requests[index].handshake,
+                     requests[index].decided, edge_x + 1 + READ_TO_DECISION));
+      return;
+    end
+
+    seen = requests[index].seen;
+    by_definition = seen.hyp == 6'(boundary_strong) ? 1 : seen.hyp == 6'(boundary_weak) ? 0 : -1;
+    chosen = by_definition == 1 ? boundary_strong_base : boundary_weak_base;
+    by_offset = seen == apply_offset(chosen, boundary_new) ? 1 : seen == apply_offset(chosen, boundary_old) ? 0 : -1;
+    if (by_definition < 0 || by_offset < 0)
+      fail($sformatf("boundary round: decision hyp %0d snr %0d fits neither write", seen.hyp, seen.snr));
+    else if (by_definition != by_offset)
+      fail($sformatf("%s request: the definition write sampled %0.3f ns before edge %0d was %s, but the offset write sampled as far before edge %0d, the one before the decision, was %s",
+                     behind ? "second" : "lone", sample_lead, edge_x, by_definition ? "used" : "not used",
+                     edge_x + READ_TO_DECISION, by_offset ? "used" : "not used"));
+    else begin
+      used = by_definition;
+      boundary_rounds[behind][used]++;
+      if (used == 1 && sample_lead < boundary_used_lead[behind]) boundary_used_lead[behind] = sample_lead;
+      if (used == 0 && sample_lead > boundary_unused_lead[behind]) boundary_unused_lead[behind] = sample_lead;
+    end
+  endtask
+
+  // time from a bus edge to the next core edge
+  function automatic real core_edge_gap(real when);
+    real position;
+    position = (when - core_first_edge) / core_period;
+    position = position - $floor(position);
+    return position < 0.001 ? 0.0 : (1.0 - position) * core_period;
+  endfunction
+
+  function automatic bit gap_clear(real when);
+    real gap;
+    real margin;
+    gap = core_edge_gap(when);
+    margin = (boundary_slip < 0.0 ? -boundary_slip : boundary_slip) + 0.01;
+    return gap >= margin && core_period - gap >= margin;
+  endfunction
+
+  // the last core edge whose offset a decision takes, against the definitions rule
+  task automatic offset_boundary();
+    real unused_lead;
+    real used_lead;
+    real leads[8];
+    int used;
+    real lead;
+    boundary_shift = int'(real'(READ_TO_DECISION) * core_period / bus_period);
+    boundary_slip = boundary_shift * bus_period - READ_TO_DECISION * core_period;
+    if (boundary_slip > 0.05 || boundary_slip < -0.05) begin
+      fail($sformatf("bench: the boundary check needs %0d core cycles within 50 ps of whole bus cycles, core period %0.4f ns",
+                     READ_TO_DECISION, core_period));
+      return;
+    end
+    boundary_setup();
+    boundary_round(0, 1.0, used, lead);
+    if (used != 0) fail($sformatf("a definition write sampled %0.3f ns before a lone handshake was used", lead));
+    unused_lead = lead;
+    boundary_round(0, 32.0, used, lead);
+    if (used != 1) fail($sformatf("a definition write sampled %0.3f ns before a lone handshake was not used", lead));
+    used_lead = lead;
+    for (int step = 0; step < 7; step++) begin
+      boundary_round(0, (unused_lead + used_lead) / 2.0, used, lead);
+      if (used == 1 && lead < used_lead) used_lead = lead;
+      if (used == 0 && lead > unused_lead) unused_lead = lead;
+    end
+    note($sformatf("a definition write is used when sampled more than %0.3f to %0.3f ns before the edge", unused_lead,
+                   used_lead));
+
+    // around the boundary, for a lone request and for one behind another
+    leads = '{-0.7, -0.45, -0.25, -0.05, 0.05, 0.25, 0.45, 0.7};
+    for (int behind = 0; behind < 2; behind++)
+      foreach (leads[i]) boundary_round(behind, (unused_lead + used_lead) / 2.0 + leads[i], used, lead);
+    for (int behind = 0; behind < 2; behind++) begin
+      if (boundary_rounds[behind][0] == 0 || boundary_rounds[behind][1] == 0)
+        fail($sformatf("bench: the boundary rounds of %s request saw one outcome only", behind ? "a second" : "a lone"));
+      if (boundary_unused_lead[behind] >= boundary_used_lead[behind])
+        fail($sformatf("%s request: a write sampled %0.3f ns before the edge was missed, and one sampled %0.3f ns before it was used",
+                       behind ? "second" : "lone", boundary_unused_lead[behind], boundary_used_lead[behind]));
+    end
+    note($sformatf("boundary rounds: lone request %0d used and %0d not, second request %0d used and %0d not",
+                   boundary_rounds[0][1], boundary_rounds[0][0], boundary_rounds[1][1], boundary_rounds[1][0]));
+  endtask
+
+  task automatic offset_first_access_after_core_reset(int round);
+    if (round % 2) void'(write_offset(random_offset(), core_edge_time(core_release - 1)));
+    else void'(read_offset(core_edge_time(core_release - 1)));
+    push_request(random_range(0, 7), next_tag(), core_release);
+  endtask
+
+  // resets while an offset write is crossing
+  task automatic offset_resets();
+    fill_all_slots();
+    program_random_definitions(10);
+
+    // core reset alone, its edge swept across the write
+    for (int round = 0; round < 14; round++) begin
+      longint drive;
+      settle();
+      program_random_definitions(10);
+      void'(write_offset(nonzero_offset()));
+      wait_bus();
+      push_request(random_range(0, 7), next_tag());
+      wait_handshake(requests.size() + 1);
+      drive = core_cycle + 40;
+      schedule_core_reset(drive, CORE_RESET_CYCLES);
+      void'(write_offset(nonzero_offset(), core_edge_time(drive) + (round - 10) * bus_period));
+      core_wait_until(core_release - 2);
+      offset_first_access_after_core_reset(round);
+      core_wait_until(core_release + 10);
+      wait_bus();
+      wait_requests();
+      void'(read_offset());
+      wait_bus();
+      program_random_definitions(10);
+      request_and_wait(random_range(0, 7));
+    end
+
+    // fabric reset alone, at each step of the write
+    for (int round = 0; round < 14; round++) begin
+      logic [7:0] kept;
+      int write_id;
+      int first;
+      settle();
+      kept = 8'(nonzero_offset());
+      void'(write_offset(kept));
+      wait_bus();
+      if (round % 3 == 0) push_request(random_range(0, 7), next_tag());
+      write_id = push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {24'hffffff, ~kept}, 0.0, 0, round);
+      wait_bus_item(write_id);
+      while (bus_edge < fabric_reset_drive) @(negedge hclk);
+      if (round % 2) first = write_offset(random_offset());
+      else first = read_offset();
+      void'(read_offset());
+      wait_bus();
+      if (bus_items[first].drive_edge != fabric_release - 1)
+        fail("bench: the first transfer did not start in the first cycle after hresetn rose");
+      if (round % 2 == 0 && bus_items[first].resp == OKAY && bus_items[first].rdata[7:0] != kept &&
+          bus_items[first].rdata[7:0] != ~kept)
+        fail($sformatf("SNR_OFFSET read 0x%02h after a fabric reset cut a write of 0x%02h over 0x%02h",
+                       bus_items[first].rdata[7:0], ~kept, kept));
+      repeat (4) @(negedge hclk);
+      wait_requests();
+      request_and_wait(random_range(0, 7));
+    end
+
+    // both resets, the pins at several offsets
+    for (int round = 0; round < 8; round++) begin
+      int offsets[8];
+      longint drive;
+      real fall;
+      offsets = '{0, 0, -3, -1, 1, 2, 4, -6};
+      settle();
+      program_random_definitions(10);
+      void'(write_offset(nonzero_offset()));
+      wait_bus();
+      push_request(random_range(0, 7), next_tag());
+      push_request(random_range(0, 7), next_tag());
+      wait_handshake(requests.size() + 1);
+      drive = core_cycle + random_range(30, 300);
+      fall = core_edge_time(drive) + offsets[round] * bus_period;
+      void'(write_offset(nonzero_offset(), fall - (2 + round % 6) * bus_period));
+      schedule_core_reset(drive, CORE_RESET_CYCLES);
+      while ($realtime < fall - bus_period) @(negedge hclk);
+      schedule_fabric_reset(bus_edge + 1, FABRIC_RESET_CYCLES);
+      core_wait_until(core_release - 2);
+      offset_first_access_after_core_reset(round);
+      void'(read_offset());
+      while (bus_edge < fabric_release + 4) @(negedge hclk);
+      core_wait(10);
+      wait_bus();
+      wait_requests();
+      void'(read_offset());
+      wait_bus();
+      program_random_definitions(10);
+      request_and_wait(random_range(0, 7));
+    end
+    settle();
+  endtask
+
+  task automatic test_offset_values();
+    power_up(1, 1);
+    offset_values();
+  endtask
+
+  task automatic test_offset_map();
+    power_up(1, 1);
+    fill_all_slots();
+    offset_map();
+  endtask
+
+  task automatic test_offset_order();
+    power_up(1, 1);
+    offset_phases();
+    offset_boundary();
+  endtask
+
+  task automatic test_offset_resets();
+    power_up(1, 1);
+    offset_resets();
+  endtask
+
+  task automatic test_offset();
+    power_up(1, 1);
+    fill_all_slots();
+    offset_map();
+    offset_values();
+    offset_phases();
+    offset_boundary();
+    offset_resets();
+  endtask
+
   // watchdog
   initial begin : watchdog
-    #(250_000.0);
+    while ($realtime < watchdog_ns) #(1000.0);
     fail("watchdog: the run did not finish");
     $display("BENCH FAIL");
     $finish;
@@ -2047,6 +2761,7 @@
     if ($value$plusargs("period_ns=%f", period)) core_period = period;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (test_name == "offset") watchdog_ns = 600_000.0;
     void'($urandom(seed));
     bus_phase = 0.05 + real'($urandom % 2400) / 1000.0;
     for (int key = 0; key < word_count; key++) begin
@@ -2080,6 +2795,11 @@
       "both_resets": test_both_resets();
       "ports": test_ports();
       "extremes": test_extremes();
+      "offset_values": test_offset_values();
+      "offset_map": test_offset_map();
+      "offset_order": test_offset_order();
+      "offset_resets": test_offset_resets();
+      "offset": test_offset();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
