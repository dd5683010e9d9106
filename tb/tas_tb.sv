`timescale 1ns/1ps

module tas_tb;
  import tas_reference_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;
  localparam int LATENCY_LIMIT = 544;
  localparam int IDLE_LATENCY = 533;
  localparam int SUSTAINED_LATENCY = 539;
  localparam int WORST_LATENCY = 541;
  localparam int READ_TO_DECISION = 532;
  localparam logic [7:0] OFFSET_ADDR = 8'hc0;
  localparam int CORE_RESET_CYCLES = 18;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int MAX_CHOICES = 64;
  localparam int MAX_CASES = 96;
  // A definition write must not wait for the requests, which take 183 bus cycles each. The bound
  // is the bench's own choice.
  localparam int WAIT_RUN_LIMIT = 40;
  localparam int READ_WAIT_BOUND = 11;
  localparam int WRITE_WAIT_BOUND = 15;
  localparam int RELEASE_WAITS = 2;
  // Bus edges closer than this to the core edge that moves the reset are not counted as
  // after it, because the simulator may order the two either way.
  localparam real VIEW_MARGIN = 0.05;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // clocks and resets
  real core_period = 0.8928;
  real bus_period = 2.5;
  real bus_phase = 0.0;
  real core_first_edge = 0.0;
  bit clocks_running = 1'b0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // estimate, request and decision ports
  logic est_valid = 1'b0;
  wire est_ready;
  logic [2:0] est_slot = 3'd0;
  logic [7:0] est_tone = 8'd0;
  logic [103:0] est_data = '0;
  logic req_valid = 1'b0;
  wire req_ready;
  logic [2:0] req_slot = 3'd0;
  logic [7:0] req_tag = 8'd0;
  wire dec_valid;
  wire [5:0] dec_hyp;
  wire [7:0] dec_snr;
  wire [7:0] dec_tag;

  // AHB-Lite bus, HREADY from the slave that owns the data phase
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = 8'd0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic data_to_dut = 1'b0;
  logic other_ready = 1'b1;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  assign ahb_hready = data_to_dut ? ahb_hreadyout : other_ready;

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  tas dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_slot(est_slot),
    .est_tone(est_tone),
    .est_data(est_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_slot(req_slot),
    .req_tag(req_tag),
    .dec_valid(dec_valid),
    .dec_hyp(dec_hyp),
    .dec_snr(dec_snr),
    .dec_tag(dec_tag),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string case_dir = "tests/cases";

  // run state
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int tag_counter = 0;

  // loop bounds are variables so that the simulator does not unroll the large bodies
  int tone_count = 256;
  int hypothesis_count = 48;
  int word_count = 2048;
  int case_limit = MAX_CASES;
  int chain_count = 4;
  bit run_over = 1'b0;
  real watchdog_ns = 250_000.0;

  // core side bookkeeping
  longint core_cycle = 0;
  bit core_judge = 1'b0;
  longint core_reset_drive = NEVER;
  longint core_first_low = NEVER;
  longint core_release = NEVER;
  longint last_request_handshake = -10;
  bit last_request_waits = 1'b0;
  longint seq_free_min = 0;
  longint seq_free_max = 0;
  int core_reset_count = 0;
  int est_accepted = 0;
  int est_stalls = 0;
  longint last_estimate_accepted = -1;

  typedef struct {
    int slot;
    int tone;
    tone_word_t data;
    longint not_before;
  } est_item_t;

  typedef struct {
    int slot;
    int tag;
    longint not_before;
  } req_item_t;

  typedef struct {
    int slot;
    int tag;
    longint handshake;
    real handshake_time;
    longint start_min;
    longint start_max;
    longint end_min;
    longint end_max;
    bit dropped;
    bit done;
    longint decided;
    int choice_count;
    decision_t choices[MAX_CHOICES];
    decision_t seen;
  } request_t;

  typedef struct {
    int key;
    tone_word_t data;
    longint accepted;
    int held_by;
    int prior_count;
    tone_word_t prior[4];
  } est_write_t;

  typedef struct {
    real fall_time;
    real enter_time;
    real rise_time;
    real exit_time;
    real logic_fall_time;
    real logic_rise_time;
  } core_reset_t;

  est_item_t est_queue[$];
  req_item_t req_queue[$];
  request_t requests[$];
  int pending[$];
  est_write_t unsettled[$];
  core_reset_t core_resets[$];

  // shadow slots and definitions
  // an entry keeps every value it may hold until a read or a later write settles it
  tone_word_t word_values[2048][4];
  int word_known[2048];
  definition_t def_values[48][8];
  int def_known[48];

  // decision statistics
  int decisions = 0;
  int open_requests = 0;
  int lost_words = 0;
  int unsure_words = 0;
  int held_words = 0;
  int crossing_writes = 0;
  int reserved_decisions = 0;
  int offset_decisions = 0;
  int open_offsets = 0;
  int max_latency = 0;
  longint first_decision = -1;
  longint last_decision = -1;
  int timed_decisions = 0;
  longint idle_latency = -1;
  bit measure_throughput = 1'b0;

  // bus side bookkeeping
  longint bus_edge = 0;
  real last_bus_edge_time = 0.0;
  bit bus_judge = 1'b0;
  longint fabric_reset_drive = NEVER;
  longint fabric_first_low = NEVER;
  longint fabric_release = NEVER;
  longint fabric_last_release = -100;
  int fabric_reset_count = 0;

  typedef struct {
    bit sel;
    logic [1:0] trans;
    logic [7:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    real not_before;
    int other_waits;
    int reset_after;
    bit driven;
    real drive_time;
    longint drive_edge;
    bit sampled;
    real sample_time;
    longint sample_edge;
    bit done;
    real complete_time;
    int resp;
    logic [31:0] rdata;
    int waits;
    int read_count;
    definition_t read_values[8];
  } bus_item_t;

  bus_item_t bus_items[$];
  int offset_items[$];
  logic [7:0] offset_options[$];
  int bus_next = 0;
  int bus_open = 0;
  int address_index = -1;
  int data_index = -1;
  bit data_idle_check = 1'b0;
  bit data_dut = 1'b0;
  bit error_first = 1'b0;
  int other_left = 0;
  int max_wait_run = 0;
  int bus_errors_seen = 0;

  // case vectors
  tone_word_t case_words[MAX_CASES * 256];
  definition_t case_defs[MAX_CASES * 48];
  logic [27:0] case_sums[MAX_CASES * 48];
  logic [15:0] case_expect[MAX_CASES];

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR core cycle %0d, bus edge %0d, %0.3f ns: %s", core_cycle, bus_edge, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  function automatic real core_edge_time(longint cycle);
    return core_first_edge + real'(cycle - 1) * core_period;
  endfunction

  function automatic int next_tag();
    tag_counter = (tag_counter + 1) % 256;
    return tag_counter;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit map_ok(logic [7:0] addr, logic [2:0] size);
    return addr <= OFFSET_ADDR && addr[1:0] == 2'b00 && size == 3'd2;
  endfunction

  function automatic void set_definition(int h, definition_t value);
    def_values[h][0] = value;
    def_known[h] = 1;
  endfunction

  function automatic bit has_definition(int h, definition_t value);
    for (int j = 0; j < def_known[h]; j++)
      if (def_values[h][j] == value) return 1;
    return 0;
  endfunction

  function automatic void add_definition(int h, definition_t value);
    if (has_definition(h, value)) return;
    if (def_known[h] == 8) fail($sformatf("bench: too many possible values of definition %0d", h));
    else begin
      def_values[h][def_known[h]] = value;
      def_known[h]++;
    end
  endfunction

  function automatic void set_word(int key, tone_word_t value);
    word_values[key][0] = value;
    word_known[key] = 1;
  endfunction

  function automatic void add_word(int key, tone_word_t value);
    for (int j = 0; j < word_known[key]; j++)
      if (word_values[key][j] == value) return;
    if (word_known[key] == 4) fail("bench: too many possible contents for one word");
    else begin
      word_values[key][word_known[key]] = value;
      word_known[key]++;
    end
  endfunction

  // clocks
  initial begin : core_clock
    real next_edge;
    next_edge = 0.0;
    wait (clocks_running);
    next_edge = $realtime + core_period / 2.0;
    core_first_edge = next_edge;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  initial begin : bus_clock
    real next_edge;
    next_edge = 0.0;
    wait (clocks_running);
    next_edge = $realtime + bus_phase;
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge = next_edge + bus_period / 2.0;
    end
  end

  // reset scheduling
  function automatic void schedule_core_reset(longint drive_edge, int length);
    core_reset_t record;
    core_reset_drive = drive_edge;
    core_first_low = drive_edge + 1;
    core_release = drive_edge + 1 + length;
    record.fall_time = core_edge_time(drive_edge);
    record.enter_time = core_edge_time(drive_edge + 4);
    record.rise_time = core_edge_time(drive_edge + length);
    record.exit_time = core_edge_time(drive_edge + length + 4);
    record.logic_fall_time = core_edge_time(drive_edge + 3);
    record.logic_rise_time = core_edge_time(drive_edge + length + 3);
    core_resets.push_back(record);
    core_reset_count++;
  endfunction

  function automatic void schedule_fabric_reset(longint drive_edge, int length);
    fabric_reset_drive = drive_edge;
    fabric_first_low = drive_edge + 1;
    fabric_release = drive_edge + 1 + length;
    fabric_reset_count++;
  endfunction

  function automatic bit core_reset_overlaps(real from_time, real to_time);
    foreach (core_resets[r])
      if (from_time <= core_resets[r].exit_time + 5.0 * bus_period && to_time >= core_resets[r].fall_time - core_period)
        return 1;
    return 0;
  endfunction

  // the first bus edge clearly after a change of the core logic's reset still has the old view
  function automatic bit core_reset_unseen(real sample_time);
    foreach (core_resets[r])
      if (sample_time > core_resets[r].logic_fall_time + VIEW_MARGIN &&
          sample_time <= core_resets[r].logic_fall_time + VIEW_MARGIN + bus_period)
        return 1;
    return 0;
  endfunction

  // a transfer held through the fabric reset's release cycles checks the view only when it starts
  function automatic bit core_reset_certain(real sample_time, bit held);
    foreach (core_resets[r])
      if (sample_time >= core_resets[r].enter_time + 4.0 * bus_period &&
          sample_time <= (held ? core_resets[r].rise_time : core_resets[r].logic_rise_time + VIEW_MARGIN + bus_period))
        return 1;
    return 0;
  endfunction

  // writes still in the ingest or hold register
  function automatic int holding_request(int slot, longint accepted);
    for (int i = requests.size() - 1; i >= 0; i--) begin
      if (!requests[i].dropped && requests[i].slot == slot && requests[i].handshake < accepted) begin
        if (accepted <= requests[i].end_max + 1) return i;
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic longint written_by_min(est_write_t write);
    if (write.held_by < 0) return write.accepted + 1;
    return requests[write.held_by].end_min + 1;
  endfunction

  function automatic longint written_by_max(est_write_t write);
    if (write.held_by < 0) return write.accepted + 3;
    return requests[write.held_by].end_max + 3;
  endfunction

  function automatic void accept_estimate(est_item_t item);
    est_write_t write;
    int key;
    key = item.slot * 256 + item.tone;
    write.key = key;
    write.data = item.data;
    write.accepted = core_cycle;
    write.held_by = holding_request(item.slot, core_cycle);
    if (write.held_by >= 0) held_words++;
    write.prior_count = word_known[key];
    for (int i = 0; i < 4; i++) write.prior[i] = word_values[key][i];
    unsettled.push_back(write);
    set_word(key, item.data);
    est_accepted++;
    last_estimate_accepted = core_cycle;
  endfunction

  function automatic void prune_unsettled();
    est_write_t kept[$];
    foreach (unsettled[i])
      if (written_by_max(unsettled[i]) >= core_cycle) kept.push_back(unsettled[i]);
    unsettled = kept;
  endfunction

  // core logic enters reset
  function automatic void core_enter_reset();
    longint n;
    int keys[$];
    n = core_first_low;
    foreach (unsettled[i]) begin
      bit known;
      known = 0;
      foreach (keys[j])
        if (keys[j] == unsettled[i].key) known = 1;
      if (!known) keys.push_back(unsettled[i].key);
    end
    foreach (keys[j]) begin
      bit started;
      started = 0;
      foreach (unsettled[i]) begin
        if (unsettled[i].key == keys[j]) begin
          if (!started) begin
            word_known[keys[j]] = unsettled[i].prior_count;
            for (int p = 0; p < 4; p++) word_values[keys[j]][p] = unsettled[i].prior[p];
            started = 1;
          end
          if (written_by_max(unsettled[i]) <= n + 2) set_word(keys[j], unsettled[i].data);
          else if (written_by_min(unsettled[i]) < n + 4) begin
            add_word(keys[j], unsettled[i].data);
            unsure_words++;
          end else begin
            lost_words++;
          end
        end
      end
    end
    unsettled.delete();
    for (int h = 0; h < hypothesis_count; h++) set_definition(h, 16'd0);
    seq_free_min = core_release + 3;
    seq_free_max = core_release + 3;
  endfunction

  function automatic void drop_pending_requests();
    foreach (pending[i]) requests[pending[i]].dropped = 1;
    pending.delete();
  endfunction

  // expected decisions
  // every combination of unsettled words and definitions is allowed, and a definition write
  // still crossing at the handshake may or may not be seen
  function automatic void expect_request(int index);
    int slot;
    int word_tones[$];
    int def_hyps[$];
    int flight_hyp[$];
    definition_t flight_value[$];
    int word_combos;
    int def_combos;
    word_tones.delete();
    def_hyps.delete();
    flight_hyp.delete();
    flight_value.delete();
    slot = requests[index].slot;
    requests[index].choice_count = 0;
    word_combos = 1;
    def_combos = 1;
    for (int k = 0; k < tone_count; k++) begin
      int key;
      key = slot * 256 + k;
      if (word_known[key] == 0) begin
        fail($sformatf("bench: slot %0d tone %0d requested before it was written", slot, k));
        return;
      end
      if (word_known[key] > 1) begin
        word_tones.push_back(k);
        word_combos *= word_known[key];
      end
    end
    for (int h = 0; h < hypothesis_count; h++) begin
      if (def_known[h] > 1) begin
        def_hyps.push_back(h);
        def_combos *= def_known[h];
      end
    end
    for (int i = bus_open; i < bus_items.size(); i++) begin
      if (bus_items[i].driven && !bus_items[i].done && bus_items[i].sel && bus_items[i].write &&
          bus_items[i].trans[1] && map_ok(bus_items[i].addr, bus_items[i].size) && bus_items[i].addr != OFFSET_ADDR) begin
        flight_hyp.push_back(int'(bus_items[i].addr[7:2]));
        flight_value.push_back(bus_items[i].wdata[15:0]);
      end
    end
    def_combos *= flight_hyp.size() + 1;
    crossing_writes += flight_hyp.size();
    if (word_combos * def_combos > 256) begin
      fail($sformatf("bench: %0d possible outcomes for one request", word_combos * def_combos));
      return;
    end
    for (int wc = 0; wc < word_combos; wc++) begin
      int rest;
      int cached;
      definition_t cache_defs[64];
      int cache_sums[64];
      cached = 0;
      rest = wc;
      for (int k = 0; k < tone_count; k++) reference_words[k] = word_values[slot * 256 + k][0];
      foreach (word_tones[j]) begin
        int key;
        int count;
        key = slot * 256 + word_tones[j];
        count = word_known[key];
        reference_words[word_tones[j]] = word_values[key][rest % count];
        rest = rest / count;
      end
      for (int dc = 0; dc < def_combos; dc++) begin
        decision_t result;
        bit known;
        for (int h = 0; h < hypothesis_count; h++) reference_defs[h] = def_values[h][0];
        rest = dc;
        foreach (def_hyps[j]) begin
          int count;
          count = def_known[def_hyps[j]];
          reference_defs[def_hyps[j]] = def_values[def_hyps[j]][rest % count];
          rest = rest / count;
        end
        for (int p = 0; p < rest; p++) reference_defs[flight_hyp[p]] = flight_value[p];
        for (int h = 0; h < hypothesis_count; h++) begin
          int found;
          found = -1;
          for (int c = 0; c < cached; c++)
            if (cache_defs[c] == reference_defs[h]) found = c;
          if (reference_defs[h][3:0] == 4'd0) reference_sums[h] = 0;
          else if (found >= 0) reference_sums[h] = cache_sums[found];
          else begin
            reference_sums[h] = hypothesis_sum(reference_defs[h]);
            if (cached < 64) begin
              cache_defs[cached] = reference_defs[h];
              cache_sums[cached] = reference_sums[h];
              cached++;
            end
          end
        end
        result = pick_winner();
        known = 0;
        for (int c = 0; c < requests[index].choice_count; c++)
          if (requests[index].choices[c] == result) known = 1;
        if (!known && requests[index].choice_count < MAX_CHOICES) begin
          requests[index].choices[requests[index].choice_count] = result;
          requests[index].choice_count++;
        end
      end
    end
  endfunction

  function automatic void accept_request(req_item_t item);
    request_t record;
    longint bound;
    record.slot = item.slot;
    record.tag = item.tag;
    record.handshake = core_cycle;
    record.handshake_time = $realtime;
    record.start_min = (core_cycle + 1 > seq_free_min) ? core_cycle + 1 : seq_free_min;
    record.start_max = ((core_cycle + 1 > seq_free_max) ? core_cycle + 1 : seq_free_max) + 3;
    bound = core_cycle + 12;
    if (record.start_max > bound) record.start_max = bound;
    if (record.start_min > record.start_max) record.start_min = record.start_max;
    record.end_min = record.start_min + 511;
    record.end_max = record.start_max + 511;
    record.dropped = 0;
    record.done = 0;
    record.decided = -1;
    record.choice_count = 0;
    for (int c = 0; c < MAX_CHOICES; c++) record.choices[c] = '0;
    record.seen = '0;
    // est_ready must stay low while the request waits for its first read
    last_request_waits = record.start_min > core_cycle + 1;
    foreach (unsettled[i])
      if (unsettled[i].key / 256 == item.slot && (unsettled[i].accepted == core_cycle ||
          unsettled[i].held_by >= 0 && written_by_min(unsettled[i]) > core_cycle))
        last_request_waits = 1'b1;
    seq_free_min = record.end_min + 1;
    seq_free_max = record.end_max + 1;
    requests.push_back(record);
    expect_request(requests.size() - 1);
    if (requests[$].choice_count > 1) open_requests++;
    pending.push_back(requests.size() - 1);
  endfunction

  function automatic void take_decision();
    int index;
    decision_t got;
    bit matched;
    longint latency;
    longint decided;
    string options;
    got.hyp = dec_hyp;
    got.snr = dec_snr;
    if ($isunknown({dec_hyp, dec_snr, dec_tag})) fail("decision carries unknown bits");
    if (dec_snr == 8'd255) fail($sformatf("decision hyp %0d tag %0d carries snr 255, the code kept free", dec_hyp, dec_tag));
    if (pending.size() == 0) begin
      fail($sformatf("decision hyp %0d snr %0d tag %0d with no request outstanding", dec_hyp, dec_snr, dec_tag));
      return;
    end
    index = pending.pop_front();
    decided = core_cycle - 1;
    requests[index].done = 1;
    requests[index].decided = decided;
    requests[index].seen = got;
    latency = decided - requests[index].handshake;
    if (latency > max_latency) max_latency = int'(latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("request tag %0d: latency %0d cycles, above %0d", requests[index].tag, latency, LATENCY_LIMIT));
    else if (latency > WORST_LATENCY)
      fail($sformatf("request tag %0d: latency %0d cycles, above the worst case of %0d", requests[index].tag, latency,
                     WORST_LATENCY));
    if (decided < requests[index].start_min + READ_TO_DECISION || decided > requests[index].start_max + READ_TO_DECISION)
      fail($sformatf("request tag %0d accepted at cycle %0d: decision at cycle %0d, expected %0d to %0d",
                     requests[index].tag, requests[index].handshake, decided,
                     requests[index].start_min + READ_TO_DECISION, requests[index].start_max + READ_TO_DECISION));
    if (dec_tag != 8'(requests[index].tag))
      fail($sformatf("decision tag %0d, expected %0d (request accepted at cycle %0d)",
                     dec_tag, requests[index].tag, requests[index].handshake));
    // the offset is the one held in the cycle before the decision edge
    collect_offsets(core_edge_time(decided), bus_items.size());
    if (offset_options.size() > 1) open_offsets++;
    matched = 0;
    options = "";
    for (int c = 0; c < requests[index].choice_count; c++) begin
      foreach (offset_options[o])
        if (apply_offset(requests[index].choices[c], offset_options[o]) == got) matched = 1;
      options = {options, $sformatf(" %0d/%0d", requests[index].choices[c].hyp, requests[index].choices[c].snr)};
    end
    options = {options, " before an offset of"};
    foreach (offset_options[o]) options = {options, $sformatf(" %0d", $signed(offset_options[o]))};
    if (!matched)
      fail($sformatf("request tag %0d slot %0d accepted at cycle %0d: decision hyp %0d snr %0d, expected hyp/snr%s",
                     requests[index].tag, requests[index].slot, requests[index].handshake, got.hyp, got.snr, options));
    if (offset_options.size() > 1 || offset_options[0] != 8'd0) offset_decisions++;
    decisions++;
    if (got.hyp == 6'(RESERVED_HYP)) reserved_decisions++;
    if (measure_throughput) begin
      if (first_decision < 0) first_decision = core_cycle - 1;
      last_decision = core_cycle - 1;
      timed_decisions++;
    end
  endfunction

  // core clock side
  always @(posedge core_clk) begin : core_side
    bit in_ready_window;
    bit in_decision_window;
    bit est_fire;
    bit req_fire;
    core_cycle = core_cycle + 1;

    if (core_cycle == core_reset_drive) core_rst_n <= 1'b0;
    if (core_cycle == core_release - 1) core_rst_n <= 1'b1;
    if (core_cycle == core_first_low + 3) core_enter_reset();
    if (core_cycle == core_first_low + 4) drop_pending_requests();
    if (core_cycle == core_release + 3) core_judge = 1'b1;

    in_ready_window = core_cycle >= core_first_low + 3 && core_cycle <= core_release + 2;
    in_decision_window = core_cycle >= core_first_low + 4 && core_cycle <= core_release + 3;

    if (in_ready_window) begin
      if (est_ready !== 1'b0) fail("est_ready not low while the core is in reset");
      if (req_ready !== 1'b0) fail("req_ready not low while the core is in reset");
    end else if (core_judge) begin
      if ($isunknown({est_ready, req_ready, dec_valid})) fail("unknown est_ready, req_ready or dec_valid");
      if (last_request_handshake == core_cycle - 1) begin
        if (last_request_waits && est_ready !== 1'b0)
          fail("est_ready high in the cycle after the handshake of a request that could not start at once");
        if (req_ready !== 1'b0) fail("req_ready high in the cycle after a request handshake");
      end
    end

    // ready again after reset
    if (core_cycle == core_release + 6 && last_request_handshake < core_release) begin
      if (req_ready !== 1'b1) fail("req_ready still low 6 cycles after a core reset ended");
      if (est_ready !== 1'b1) fail("est_ready still low 6 cycles after a core reset ended");
    end

    est_fire = est_valid && est_ready === 1'b1;
    req_fire = req_valid && req_ready === 1'b1;
    if (core_judge && est_valid && est_ready === 1'b0 && !in_ready_window) est_stalls++;

    if (est_fire) begin
      if (est_queue.size() == 0) fail("bench: estimate handshake with an empty queue");
      else begin
        accept_estimate(est_queue[0]);
        void'(est_queue.pop_front());
      end
    end
    if (req_fire) begin
      if (req_queue.size() == 0) fail("bench: request handshake with an empty queue");
      else begin
        accept_request(req_queue[0]);
        void'(req_queue.pop_front());
      end
      last_request_handshake = core_cycle;
    end

    if (in_decision_window) begin
      if (dec_valid !== 1'b0) fail("dec_valid not low while the core is in reset");
    end else if (core_judge && dec_valid === 1'b1) begin
      take_decision();
    end

    if (pending.size() > 0 && core_cycle - requests[pending[0]].handshake > 2 * LATENCY_LIMIT) begin
      fail($sformatf("request tag %0d accepted at cycle %0d got no decision", requests[pending[0]].tag,
                     requests[pending[0]].handshake));
      requests[pending[0]].dropped = 1;
      void'(pending.pop_front());
    end

    if (core_cycle % 64 == 0) prune_unsettled();

    if (est_queue.size() > 0 && est_queue[0].not_before <= core_cycle + 1) begin
      est_valid <= 1'b1;
      est_slot <= 3'(est_queue[0].slot);
      est_tone <= 8'(est_queue[0].tone);
      est_data <= est_queue[0].data;
    end else begin
      est_valid <= 1'b0;
    end
    if (req_queue.size() > 0 && req_queue[0].not_before <= core_cycle + 1) begin
      req_valid <= 1'b1;
      req_slot <= 3'(req_queue[0].slot);
      req_tag <= 8'(req_queue[0].tag);
    end else begin
      req_valid <= 1'b0;
    end
  end

  // bus transfer results
  function automatic void bus_sampled(int i);
    int h;
    bus_items[i].sampled = 1;
    bus_items[i].sample_time = $realtime;
    bus_items[i].sample_edge = bus_edge;
    bus_items[i].read_count = 0;
    if (bus_items[i].sel && !bus_items[i].write && bus_items[i].trans[1] && map_ok(bus_items[i].addr, bus_items[i].size) &&
        bus_items[i].addr != OFFSET_ADDR) begin
      h = int'(bus_items[i].addr[7:2]);
      for (int j = 0; j < def_known[h]; j++) bus_items[i].read_values[j] = def_values[h][j];
      bus_items[i].read_count = def_known[h];
    end
  endfunction

  function automatic void bus_complete(int i, int resp, logic [31:0] rdata);
    bit overlap;
    bit certain;
    bit mapped;
    int h;
    string what;
    bus_items[i].done = 1;
    bus_items[i].complete_time = $realtime;
    bus_items[i].resp = resp;
    bus_items[i].rdata = rdata;
    if (!bus_items[i].sel || !bus_items[i].trans[1]) return;
    mapped = map_ok(bus_items[i].addr, bus_items[i].size);
    overlap = core_reset_overlaps(bus_items[i].sample_time - bus_period, $realtime);
    certain = core_reset_certain(bus_items[i].sample_time, bus_items[i].sample_edge >= fabric_last_release &&
                                 bus_items[i].sample_edge <= fabric_last_release + 2);
    what = $sformatf("%s of 0x%02h size %0d sampled at %0.3f ns", bus_items[i].write ? "write" : "read",
                     bus_items[i].addr, bus_items[i].size, bus_items[i].sample_time);
    if (resp == ERROR) bus_errors_seen++;

    if (resp != CUT) begin
      if (!mapped && resp != ERROR) fail({what, ": OKAY, expected ERROR"});
      if (mapped && certain && resp != ERROR) fail({what, ": OKAY while the core was in reset, expected ERROR"});
      if (mapped && !overlap && resp != OKAY) fail({what, ": ERROR, expected OKAY"});
      if (mapped && resp == ERROR && bus_items[i].waits == 0 && core_reset_unseen(bus_items[i].sample_time) &&
          bus_items[i].sample_edge > fabric_last_release + 3)
        fail({what, ": ERROR without a wait state, before the bus side can see the core reset"});
    end

    // wait-state bounds of a definition access
    if (resp == OKAY && mapped && !overlap) begin
      int bound;
      bound = bus_items[i].write ? WRITE_WAIT_BOUND : READ_WAIT_BOUND;
      if (bus_items[i].sample_edge >= fabric_last_release && bus_items[i].sample_edge <= fabric_last_release + 2)
        bound += RELEASE_WAITS;
      if (bus_items[i].waits > bound)
        fail($sformatf("%s: %0d wait states, above %0d", what, bus_items[i].waits, bound));
    end
    if (!mapped) return;
    if (bus_items[i].addr == OFFSET_ADDR) begin
      if (!bus_items[i].write && resp == OKAY) check_offset_read(i, overlap, what);
      return;
    end
    h = int'(bus_items[i].addr[7:2]);

    if (bus_items[i].write) begin
      definition_t value;
      value = bus_items[i].wdata[15:0];
      if (resp == OKAY && !overlap) begin
        set_definition(h, value);
      end else if (resp == OKAY || (resp == ERROR && overlap) || resp == CUT) begin
        add_definition(h, value);
        if (overlap) add_definition(h, 16'd0);
      end
    end else if (resp == OKAY) begin
      bit allowed;
      bit same;
      allowed = 0;
      if ($isunknown(rdata)) fail({what, ": read data has unknown bits"});
      if (rdata[31:16] != 16'd0) fail($sformatf("%s: bits 31:16 read 0x%04h, expected zero", what, rdata[31:16]));
      for (int j = 0; j < bus_items[i].read_count; j++)
        if (bus_items[i].read_values[j] == rdata[15:0]) allowed = 1;
      if (has_definition(h, rdata[15:0])) allowed = 1;
      if (overlap && rdata[15:0] == 16'd0) allowed = 1;
      if (!allowed) begin
        string options;
        options = "";
        for (int j = 0; j < def_known[h]; j++) options = {options, $sformatf(" 0x%04h", def_values[h][j])};
        fail($sformatf("%s: definition %0d read 0x%04h, expected one of%s", what, h, rdata[15:0], options));
      end
      same = bus_items[i].read_count == def_known[h];
      if (!overlap && same && def_known[h] > 1 && bus_edge > fabric_last_release + 6) set_definition(h, rdata[15:0]);
    end
  endfunction

  function automatic void bus_cut(int i);
    bus_complete(i, CUT, 32'd0);
  endfunction

  // SNR_OFFSET over time
  function automatic bit item_overlap(int i);
    if (!bus_items[i].done) return 1;
    return core_reset_overlaps(bus_items[i].sample_time - bus_period, bus_items[i].complete_time);
  endfunction

  // A write that ended in ERROR may have landed only before a core reset that cut it, so it
  // counts only for a moment before that reset clears the register.
  function automatic bit cut_later(int i, real when);
    foreach (core_resets[r])
      if (core_resets[r].logic_fall_time >= when &&
          bus_items[i].sample_time - bus_period <= core_resets[r].exit_time + 5.0 * bus_period &&
          bus_items[i].complete_time >= core_resets[r].fall_time - core_period)
        return 1;
    return 0;
  endfunction

  function automatic void add_offset_option(logic [7:0] value);
    foreach (offset_options[o])
      if (offset_options[o] == value) return;
    offset_options.push_back(value);
  endfunction

  // Every value that the register may hold at time when, from the bus items below last.
  // Accesses are served in bus order, so a certain write or read ends every choice before it.
  function automatic void collect_offsets(real when, int last);
    real cleared;
    cleared = -1.0;
    foreach (core_resets[r])
      if (core_resets[r].logic_fall_time < when) cleared = core_resets[r].logic_fall_time;
    offset_options.delete();
    offset_options.push_back(8'd0);
    foreach (offset_items[j]) begin
      int i;
      bit certain;
      i = offset_items[j];
      if (i >= last) break;
      if (!bus_items[i].driven || bus_items[i].drive_time >= when) continue;
      if (bus_items[i].done && bus_items[i].complete_time < cleared) continue;
      certain = bus_items[i].done && bus_items[i].resp == OKAY && !item_overlap(i) && bus_items[i].complete_time < when;
      if (certain) offset_options.delete();
      if (!bus_items[i].write) begin
        if (certain) add_offset_option(bus_items[i].rdata[7:0]);
      end else if (!bus_items[i].done || bus_items[i].resp != ERROR || cut_later(i, when)) begin
        add_offset_option(bus_items[i].wdata[7:0]);
      end
    end
  endfunction

  function automatic void check_offset_read(int i, bit overlap, string what);
    bit allowed;
    string options;
    logic [7:0] value;
    value = bus_items[i].rdata[7:0];
    if ($isunknown(bus_items[i].rdata)) fail({what, ": read data has unknown bits"});
    if (bus_items[i].rdata[31:8] != 24'd0)
      fail($sformatf("%s: bits 31:8 of SNR_OFFSET read 0x%06h, expected zero", what, bus_items[i].rdata[31:8]));
    allowed = overlap && value == 8'd0;
    options = "";
    if (overlap) begin
      collect_offsets(bus_items[i].sample_time, i);
      foreach (offset_options[o]) if (offset_options[o] == value) allowed = 1;
    end
    collect_offsets($realtime, i);
    foreach (offset_options[o]) begin
      if (offset_options[o] == value) allowed = 1;
      options = {options, $sformatf(" 0x%02h", offset_options[o])};
    end
    if (!allowed) fail($sformatf("%s: SNR_OFFSET read 0x%02h, expected one of%s", what, value, options));
  endfunction

  function automatic void drive_bus_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
  endfunction

  // bus clock side
  always @(posedge hclk) begin : bus_side
    logic ready_seen;
    logic readyout_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;
    bit hold;
    bus_edge = bus_edge + 1;
    last_bus_edge_time = $realtime;
    ready_seen = ahb_hready;
    readyout_seen = ahb_hreadyout;
    resp_seen = ahb_hresp;
    rdata_seen = ahb_hrdata;

    if (bus_edge == fabric_reset_drive) hresetn <= 1'b0;
    if (bus_edge == fabric_release - 1) begin
      hresetn <= 1'b1;
      fabric_last_release = fabric_release;
    end
    if (bus_edge == fabric_release + 3) bus_judge = 1'b1;
    hold = bus_edge >= fabric_reset_drive && bus_edge <= fabric_release - 2;

    if (bus_edge >= fabric_first_low + 4 && bus_edge <= fabric_release) begin
      if (readyout_seen !== 1'b1 || resp_seen !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b while the fabric is in reset, expected 1 and 0", readyout_seen, resp_seen));
    end else if (bus_judge && $isunknown({readyout_seen, resp_seen})) begin
      fail("unknown hreadyout or hresp");
    end

    if (ready_seen === 1'b1 || hold) begin
      // end of the data phase
      if (ready_seen !== 1'b1 && data_index >= 0) bus_cut(data_index);
      if (ready_seen === 1'b1) begin
        if (data_index >= 0) begin
          if (data_dut) begin
            if (resp_seen === 1'b1 && !error_first) fail("ERROR response without its first cycle");
            if (resp_seen === 1'b0 && error_first) fail("ERROR response ended as OKAY");
            bus_complete(data_index, resp_seen === 1'b1 ? ERROR : OKAY, rdata_seen);
          end else begin
            bus_complete(data_index, OKAY, 32'd0);
          end
        end
        if (data_idle_check && resp_seen !== 1'b0) fail("IDLE or BUSY transfer did not get OKAY");
        if (address_index >= 0) bus_sampled(address_index);
      end
      error_first = 1'b0;
      data_idle_check = 1'b0;
      data_index = -1;
      data_dut = 1'b0;

      if (hold) begin
        // The pin is low in the next cycle, so the transfer is dropped. The write data stays
        // on the bus because the slave may still be capturing it.
        if (address_index >= 0) begin
          if (ready_seen === 1'b1 && bus_items[address_index].trans[1]) begin
            if (bus_items[address_index].write) ahb_hwdata <= bus_items[address_index].wdata;
            bus_cut(address_index);
          end else begin
            bus_items[address_index].driven = 0;
            bus_items[address_index].done = 1;
            bus_items[address_index].resp = CUT;
          end
        end
        address_index = -1;
        drive_bus_idle();
        data_to_dut <= 1'b0;
        other_ready <= 1'b1;
      end else begin
        // address phase into data phase
        if (address_index >= 0) begin
          if (bus_items[address_index].trans[1]) begin
            data_index = address_index;
            data_dut = bus_items[address_index].sel;
            if (bus_items[address_index].write) ahb_hwdata <= bus_items[address_index].wdata;
            if (!data_dut) begin
              other_left = bus_items[address_index].other_waits;
              other_ready <= other_left == 0;
            end else begin
              other_ready <= 1'b1;
            end
          end else begin
            bus_complete(address_index, OKAY, 32'd0);
            data_idle_check = bus_items[address_index].sel;
            data_dut = bus_items[address_index].sel;
            other_ready <= 1'b1;
          end
        end else begin
          other_ready <= 1'b1;
        end
        data_to_dut <= data_dut;

        // next address phase
        address_index = -1;
        if (bus_next < bus_items.size() && bus_items[bus_next].not_before <= $realtime) begin
          address_index = bus_next;
          bus_next++;
          bus_items[address_index].driven = 1;
          bus_items[address_index].drive_time = $realtime;
          bus_items[address_index].drive_edge = bus_edge;
          ahb_hsel <= bus_items[address_index].sel;
          ahb_haddr <= bus_items[address_index].addr;
          ahb_htrans <= bus_items[address_index].trans;
          ahb_hwrite <= bus_items[address_index].write;
          ahb_hsize <= bus_items[address_index].size;
          if (bus_items[address_index].reset_after >= 0)
            schedule_fabric_reset(bus_edge + 1 + bus_items[address_index].reset_after, FABRIC_RESET_CYCLES);
        end else begin
          drive_bus_idle();
        end
      end
    end else begin
      // wait state
      if (data_dut) begin
        if (data_idle_check) fail("IDLE or BUSY transfer got a wait state");
        if ($isunknown(resp_seen)) fail("unknown hresp in a wait state");
        if (resp_seen === 1'b1) begin
          if (error_first) fail("ERROR first cycle repeated");
          error_first = 1'b1;
        end else begin
          if (error_first) fail("ERROR response broken by a wait state");
          if (data_index >= 0) begin
            bus_items[data_index].waits++;
            if (bus_items[data_index].waits > max_wait_run) max_wait_run = bus_items[data_index].waits;
            if (bus_items[data_index].waits == 400) fail("AHB-Lite transfer stalled for 400 cycles");
          end
        end
      end else begin
        if (other_left > 0) other_left--;
        other_ready <= other_left == 0;
      end
    end

    while (bus_open < bus_items.size() && bus_items[bus_open].done) bus_open++;
  end

  // stimulus
  function automatic int push_bus(bit sel, logic [1:0] trans, logic [7:0] addr, bit write, logic [2:0] size,
                                  logic [31:0] wdata, real not_before = 0.0, int other_waits = 0, int reset_after = -1);
    bus_item_t item;
    item.sel = sel;
    item.trans = trans;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = wdata;
    item.not_before = not_before;
    item.other_waits = other_waits;
    item.reset_after = reset_after;
    item.driven = 0;
    item.drive_time = 0.0;
    item.drive_edge = 0;
    item.sampled = 0;
    item.sample_time = 0.0;
    item.sample_edge = 0;
    item.done = 0;
    item.complete_time = 0.0;
    item.resp = OKAY;
    item.rdata = '0;
    item.waits = 0;
    item.read_count = 0;
    for (int i = 0; i < 8; i++) item.read_values[i] = '0;
    bus_items.push_back(item);
    if (sel && trans[1] && map_ok(addr, size) && addr == OFFSET_ADDR) offset_items.push_back(bus_items.size() - 1);
    return bus_items.size() - 1;
  endfunction

  function automatic int write_definition(int h, definition_t value, real not_before = 0.0);
    return push_bus(1, NONSEQ, 8'(4 * h), 1, 3'd2, {16'($urandom), value}, not_before);
  endfunction

  function automatic int read_definition(int h, real not_before = 0.0);
    return push_bus(1, NONSEQ, 8'(4 * h), 0, 3'd2, $urandom, not_before);
  endfunction

  function automatic int write_offset(int value, real not_before = 0.0);
    return push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {24'($urandom), 8'(value)}, not_before);
  endfunction

  function automatic int read_offset(real not_before = 0.0);
    return push_bus(1, NONSEQ, OFFSET_ADDR, 0, 3'd2, $urandom, not_before);
  endfunction

  function automatic void push_est(int slot, int tone, tone_word_t data, longint not_before = 0);
    est_item_t item;
    item.slot = slot;
    item.tone = tone;
    item.data = data;
    item.not_before = not_before;
    est_queue.push_back(item);
  endfunction

  function automatic void push_request(int slot, int tag, longint not_before = 0);
    req_item_t item;
    item.slot = slot;
    item.tag = tag;
    item.not_before = not_before;
    req_queue.push_back(item);
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic core_wait_until(longint cycle);
    while (core_cycle < cycle) @(negedge core_clk);
  endtask

  task automatic wait_estimates();
    while (est_queue.size() > 0) @(negedge core_clk);
  endtask

  task automatic wait_requests();
    while (req_queue.size() > 0 || pending.size() > 0) @(negedge core_clk);
  endtask

  task automatic wait_bus();
    while (bus_next < bus_items.size() || address_index >= 0 || data_index >= 0) @(negedge hclk);
  endtask

  task automatic wait_bus_item(int id);
    while (!bus_items[id].done) @(negedge hclk);
  endtask

  task automatic wait_handshake(int count);
    int target;
    target = count;
    while (requests.size() < target) @(negedge core_clk);
  endtask

  // channel estimates
  real slot_amplitude[8][4];
  real slot_delay[8][4];
  real slot_phase[8][4];
  int slot_noise[8];

  function automatic void new_channel(int slot);
    real level;
    level = 200.0 + real'($urandom % 1000);
    for (int c = 0; c < chain_count; c++) begin
      slot_amplitude[slot][c] = level * (0.4 + real'($urandom % 600) / 1000.0);
      slot_delay[slot][c] = real'($urandom % 3000) / 100.0;
      slot_phase[slot][c] = real'($urandom % 6283) / 1000.0;
    end
    slot_noise[slot] = int'(40.0 * $log10(2.0 * level * level)) - 125 + random_range(-20, 20);
    if (slot_noise[slot] < 0) slot_noise[slot] = 0;
    if (slot_noise[slot] > 255) slot_noise[slot] = 255;
  endfunction

  function automatic int clip12(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047) return 2047;
    if (rounded < -2048) return -2048;
    return rounded;
  endfunction

  function automatic tone_word_t channel_word(int slot, int tone);
    tone_word_t word;
    int noise;
    for (int c = 0; c < chain_count; c++) begin
      real angle;
      angle = slot_phase[slot][c] - 6.283185307 * real'(tone) * slot_delay[slot][c] / 256.0;
      word[24 * c +: 12] = 12'(clip12(slot_amplitude[slot][c] * $cos(angle) + real'(random_range(-30, 30))));
      word[24 * c + 12 +: 12] = 12'(clip12(slot_amplitude[slot][c] * $sin(angle) + real'(random_range(-30, 30))));
    end
    noise = slot_noise[slot] + random_range(-6, 6);
    if (noise < 0) noise = 0;
    if (noise > 255) noise = 255;
    word[103:96] = 8'(noise);
    return word;
  endfunction

  // Marker slots make one word visible in the decision. Every tone is strong on chain 0 alone,
  // so its entry is zero for any hypothesis with chain 0, and each zero word adds E[0] to the sum
  // and moves the effective SNR.
  function automatic tone_word_t strong_word();
    tone_word_t word;
    word = '0;
    word[11:0] = ($urandom % 2) ? 12'h7ff : 12'h801;
    word[23:12] = ($urandom % 2) ? 12'h7ff : 12'h801;
    return word;
  endfunction

  function automatic tone_word_t marker_word();
    return {8'd255, 96'd0};
  endfunction

  function automatic void fill_marker_slot(int slot);
    for (int k = 0; k < tone_count; k++) push_est(slot, k, strong_word());
  endfunction

  function automatic tone_word_t flip_word(int slot, int tone);
    if (word_known[slot * 256 + tone] > 0 && word_values[slot * 256 + tone][0] == marker_word()) return strong_word();
    return marker_word();
  endfunction

  function automatic tone_word_t random_word();
    tone_word_t word;
    for (int i = 0; i < 4; i++) word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic definition_t random_definition(int disabled_percent = 10);
    definition_t value;
    value = 16'($urandom);
    if (random_range(0, 99) < disabled_percent) value[3:0] = 4'd0;
    else if (value[3:0] == 4'd0) value[3:0] = 4'(random_range(1, 15));
    return value;
  endfunction

  function automatic void fill_slot(int slot, longint not_before = 0);
    new_channel(slot);
    for (int k = 0; k < tone_count; k++) push_est(slot, k, channel_word(slot, k), not_before);
  endfunction

  task automatic program_definitions(input definition_t values[48]);
    for (int h = 0; h < hypothesis_count; h++)
      if (def_known[h] != 1 || def_values[h][0] != values[h]) void'(write_definition(h, values[h]));
    wait_bus();
  endtask

  task automatic program_random_definitions(int disabled_percent = 10);
    definition_t values[48];
    for (int h = 0; h < hypothesis_count; h++) values[h] = random_definition(disabled_percent);
    program_definitions(values);
  endtask

  // settle unknown definitions and words
  task automatic settle();
    if (core_resets.size() > 0)
      while ($realtime < core_resets[$].exit_time + 6.0 * bus_period) @(negedge hclk);
    while (bus_edge < fabric_last_release + 8) @(negedge hclk);
    wait_bus();
    for (int h = 0; h < hypothesis_count; h++)
      if (def_known[h] > 1) void'(read_definition(h));
    wait_bus();
    for (int h = 0; h < hypothesis_count; h++)
      if (def_known[h] > 1) fail($sformatf("bench: definition %0d still unknown after a read", h));
    collect_offsets($realtime, bus_items.size());
    if (offset_options.size() > 1) begin
      void'(read_offset());
      wait_bus();
      collect_offsets($realtime, bus_items.size());
      if (offset_options.size() > 1) fail("bench: SNR_OFFSET still unknown after a read");
    end
    for (int key = 0; key < word_count; key++)
      if (word_known[key] != 1) push_est(key / 256, key % 256, channel_word(key / 256, key % 256));
    wait_estimates();
  endtask

  task automatic request_and_wait(int slot, int tag = -1);
    push_request(slot, tag < 0 ? next_tag() : tag);
    wait_requests();
  endtask

  task automatic measure_idle_latency(int slot);
    int index;
    wait_requests();
    core_wait(4);
    push_request(slot, next_tag());
    wait_requests();
    index = requests.size() - 1;
    if (requests[index].done) idle_latency = requests[index].decided - requests[index].handshake;
    else fail("bench: no decision for the latency measurement");
    note($sformatf("idle request latency %0d cycles", idle_latency));
    if (idle_latency != IDLE_LATENCY) fail($sformatf("idle request latency %0d cycles, expected %0d", idle_latency, IDLE_LATENCY));
  endtask

  // power-up
  // A reset not named here starts with its pin high, so its domain runs from a random state until
  // its own reset is applied later.
  task automatic power_up(bit core_first, bit fabric_first);
    core_rst_n = core_first ? 1'b0 : 1'b1;
    hresetn = fabric_first ? 1'b0 : 1'b1;
    if (core_first) schedule_core_reset(0, CORE_RESET_CYCLES);
    if (fabric_first) schedule_fabric_reset(0, FABRIC_RESET_CYCLES);
    clocks_running = 1'b1;
    if (!fabric_first) begin
      core_wait(30);
      schedule_fabric_reset(bus_edge + 2, FABRIC_RESET_CYCLES);
    end
    if (!core_first) begin
      while (bus_edge < fabric_release + 4) @(negedge hclk);
      schedule_core_reset(core_cycle + 2, CORE_RESET_CYCLES);
      core_wait_until(core_release - 2);
      first_access_after_core_reset(0);
    end
    while (!core_judge || !bus_judge) @(negedge core_clk);
    core_wait(4);
  endtask

  task automatic fill_all_slots();
    for (int s = 0; s < 8; s++) fill_slot(s);
    wait_estimates();
  endtask

  task automatic finish_run();
    longint limit;
    limit = core_cycle + 4000;
    while ((est_queue.size() > 0 || req_queue.size() > 0 || pending.size() > 0) && core_cycle < limit)
      @(negedge core_clk);
    if (est_queue.size() > 0) fail($sformatf("%0d estimate writes never accepted", est_queue.size()));
    if (req_queue.size() > 0) fail($sformatf("%0d requests never accepted", req_queue.size()));
    if (pending.size() > 0) fail($sformatf("%0d requests without a decision at the end", pending.size()));
    wait_bus();
    core_wait(20);
    $display("summary: %0d decisions (%0d reserved), %0d requests, %0d estimates, %0d bus transfers, %0d bus errors",
             decisions, reserved_decisions, requests.size(), est_accepted, bus_items.size(), bus_errors_seen);
    $display("summary: %0d core resets, %0d fabric resets, largest latency %0d, longest wait-state run %0d",
             core_reset_count, fabric_reset_count, max_latency, max_wait_run);
    $display("summary: %0d requests with more than one allowed decision, %0d definition writes crossing at a handshake",
             open_requests, crossing_writes);
    $display("summary: %0d words held, %0d lost and %0d either way at resets", held_words, lost_words, unsure_words);
    $display("summary: %0d decisions with an SNR offset, %0d of them with more than one allowed offset, %0d offset accesses",
             offset_decisions, open_offsets, offset_items.size());
    $display("summary: %0.0f ns simulated", $realtime);
    run_over = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // model cases
  function automatic int read_cases();
    int count;
    $readmemh({case_dir, "/case_words.memh"}, case_words);
    $readmemh({case_dir, "/case_defs.memh"}, case_defs);
    $readmemh({case_dir, "/case_sums.memh"}, case_sums);
    $readmemh({case_dir, "/case_expect.memh"}, case_expect);
    count = 0;
    while (count < MAX_CASES && case_expect[count] != 16'hffff) count++;
    if (count == 0) fail({"no cases in ", case_dir, "/case_expect.memh"});
    else note($sformatf("%0d model cases", count));
    return count;
  endfunction

  task automatic test_vectors();
    int count;
    int first_request;
    definition_t defs[48];
    decision_t model;
    decision_t reference;
    count = read_cases();
    if (count == 0) return;

    // the bench reference against the model
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < tone_count; k++) reference_words[k] = case_words[256 * i + k];
      for (int h = 0; h < hypothesis_count; h++) begin
        reference_defs[h] = case_defs[48 * i + h];
        reference_sums[h] = hypothesis_sum(reference_defs[h]);
        if (28'(reference_sums[h]) != case_sums[48 * i + h])
          fail($sformatf("case %0d hypothesis %0d: reference sum 0x%07h, model 0x%07h", i, h, reference_sums[h],
                         case_sums[48 * i + h]));
      end
      reference = apply_offset(pick_winner(), 8'd0);
      model.hyp = case_expect[i][13:8];
      model.snr = case_expect[i][7:0];
      if (case_expect[i][15:14] != 2'b00 || reference != model)
        fail($sformatf("case %0d: reference hyp %0d snr %0d, model word 0x%04h", i, reference.hyp, reference.snr, case_expect[i]));
    end

    // the same cases through the design
    power_up(1, 1);
    first_request = requests.size();
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < tone_count; k++) push_est(i % 8, k, case_words[256 * i + k]);
      for (int h = 0; h < hypothesis_count; h++) defs[h] = case_defs[48 * i + h];
      wait_handshake(first_request + i);
      program_definitions(defs);
      wait_estimates();
      push_request(i % 8, i % 256);
      wait_handshake(first_request + i + 1);
    end
    wait_requests();
    for (int i = 0; i < count; i++) begin
      int index;
      index = first_request + i;
      if (!requests[index].done)
        fail($sformatf("case %0d: no decision", i));
      else if (requests[index].seen != decision_t'(case_expect[i][13:0]))
        fail($sformatf("case %0d: design hyp %0d snr %0d, model hyp %0d snr %0d", i, requests[index].seen.hyp,
                       requests[index].seen.snr, case_expect[i][13:8], case_expect[i][7:0]));
    end
  endtask

  // sustained back-to-back requests with estimates and definition traffic beside them
  task automatic test_workload();
    int count;
    int planned[$];
    int first_request;
    real rate;
    count = 24;
    power_up(1, 1);
    fill_all_slots();
    program_random_definitions(10);
    void'(write_offset(nonzero_offset()));
    wait_bus();
    planned.push_back(random_range(0, 7));
    for (int i = 1; i < count; i++) begin
      int slot;
      slot = random_range(0, 6);
      if (slot >= planned[i - 1]) slot++;
      planned.push_back(slot);
    end
    first_request = requests.size();
    measure_throughput = 1'b1;
    foreach (planned[i]) push_request(planned[i], next_tag());
    fork
      begin
        // no estimate goes to a slot whose request has not started, so no write is drained
        while (requests.size() < first_request + count) begin
          int avoid_next;
          int avoid_last;
          int slot;
          avoid_next = req_queue.size() > 0 ? req_queue[0].slot : -1;
          avoid_last = (requests.size() > 0 && requests[$].handshake >= core_cycle - 14) ? requests[$].slot : -1;
          slot = random_range(0, 7);
          if (slot != avoid_next && slot != avoid_last) begin
            push_est(slot, random_range(0, 255), channel_word(slot, random_range(0, 255)));
            wait_estimates();
          end
          core_wait(random_range(0, 2));
        end
      end
      begin
        while (requests.size() < first_request + count) begin
          int h;
          int kind;
          h = random_range(0, HYPOTHESES - 1);
          kind = random_range(0, 9);
          if (kind == 0) void'(write_offset(nonzero_offset()));
          else if (kind == 1) void'(read_offset());
          else if (kind <= 3) void'(read_definition(h));
          else void'(write_definition(h, random_definition(10)));
          wait_bus();
          repeat (random_range(0, 6)) @(negedge hclk);
        end
      end
    join
    wait_requests();
    measure_throughput = 1'b0;
    if (timed_decisions < 2 || last_decision <= first_decision) begin
      fail("workload: too few decisions to measure throughput");
      rate = 0.0;
    end else begin
      rate = real'(timed_decisions - 1) * real'(HYPOTHESES * TONES) / real'(last_decision - first_decision);
    end
    if (reserved_decisions == decisions) fail("workload: every decision was the reserved index");
    if (offset_decisions == 0) fail("workload: no decision with an SNR offset");
    if (max_latency != SUSTAINED_LATENCY)
      fail($sformatf("workload: largest latency %0d cycles, expected %0d", max_latency, SUSTAINED_LATENCY));
    $display("FIGURE hypothesis_tones_per_cycle %0.2f", rate);
    $display("FIGURE request_latency_cycles %0d", max_latency);
  endtask

  // slot collisions
  task automatic test_collisions();
    longint handshake;
    longint stalls;
    int index;
    power_up(1, 1);
    fill_all_slots();
    fill_marker_slot(2);
    fill_marker_slot(3);
    fill_marker_slot(5);
    fill_marker_slot(6);
    wait_estimates();
    program_random_definitions(5);
    measure_idle_latency(0);

    // writes to the slot under evaluation
    push_request(3, next_tag());
    wait_handshake(requests.size() + 1);
    handshake = requests[$].handshake;
    push_est(3, 10, flip_word(3, 10), handshake + 100);
    wait_estimates();
    stalls = est_stalls;
    for (int i = 0; i < 40; i++) begin
      int slot;
      slot = random_range(0, 6);
      if (slot >= 3) slot++;
      push_est(slot, random_range(0, 255), channel_word(slot, random_range(0, 255)));
    end
    wait_estimates();
    if (est_stalls != stalls)
      fail($sformatf("writes to other slots stalled %0d cycles while one word was held", est_stalls - stalls));
    push_est(3, 11, flip_word(3, 11), handshake + 200);
    push_est(3, 12, flip_word(3, 12), handshake + 200);
    push_est(3, 255, flip_word(3, 255), handshake + 200);
    push_est(5, 0, flip_word(5, 0), handshake + 200);
    push_request(3, next_tag());
    for (int i = 0; i < 30; i++) push_est(5, 100 + i, flip_word(5, 100 + i), handshake + 480);

    // next request's slot written up to its handshake
    push_request(5, next_tag());
    for (int i = 0; i < 30; i++) push_est(5, 140 + i, flip_word(5, 140 + i), handshake + 1000);
    wait_requests();
    wait_estimates();

    // same-cycle write and request for one idle slot
    for (int i = 0; i < 5; i++) begin
      int tones[5];
      longint when;
      tones = '{0, 1, 127, 254, 255};
      core_wait(4);
      when = core_cycle + 4;
      push_est(6, tones[i], flip_word(6, tones[i]), when);
      push_request(6, next_tag(), when);
      wait_requests();
      index = requests.size() - 1;
      if (requests[index].handshake != when || last_estimate_accepted != when)
        fail($sformatf("same-cycle write and request did not meet at cycle %0d", when));
    end

    // writes just before and after a handshake
    core_wait(4);
    push_est(6, 3, flip_word(6, 3), core_cycle + 3);
    push_request(6, next_tag(), core_cycle + 4);
    push_est(6, 4, flip_word(6, 4), core_cycle + 5);
    wait_requests();

    // estimate stream to the requested slot
    for (int round = 0; round < 3; round++) begin
      longint start;
      core_wait(4);
      start = core_cycle + 2;
      for (int i = 0; i < 60; i++) push_est(2, (7 * i + round) % 256, flip_word(2, (7 * i + round) % 256), start);
      push_request(2, next_tag(), start + 10 + round);
      if (round == 2) for (int i = 0; i < 20; i++) push_est((i % 7) < 2 ? i % 7 : (i % 7) + 1, i, random_word(), start);
      wait_requests();
      wait_estimates();
      index = requests.size() - 1;
      if (requests[index].done && requests[index].decided - requests[index].handshake > idle_latency + 2)
        fail($sformatf("request under an estimate stream started late: latency %0d, idle latency %0d",
                       requests[index].decided - requests[index].handshake, idle_latency));
    end

    // est_ready back soon after a handshake
    core_wait(4);
    push_request(1, next_tag(), core_cycle + 3);
    for (int i = 0; i < 20; i++) push_est(0, i, random_word(), core_cycle + 3);
    wait_handshake(requests.size() + 1);
    handshake = requests[$].handshake;
    while (core_cycle < handshake + 12 && !(est_valid && est_ready === 1'b1)) @(negedge core_clk);
    if (!(est_ready === 1'b1)) fail("est_ready still low 12 cycles after a request handshake on an idle sequencer");
    wait_requests();
  endtask

  // definition traffic beside requests
  task automatic test_definitions();
    int first_request;
    longint gap;
    int write_cycles;
    real write_time;
    int id;
    int changed;
    changed = 0;
    power_up(1, 1);
    fill_all_slots();
    program_random_definitions(10);

    // back-to-back requests under bus traffic
    first_request = requests.size();
    for (int i = 0; i < 8; i++) push_request(random_range(0, 7), next_tag());
    while (requests.size() < first_request + 8) begin
      int h;
      h = random_range(0, HYPOTHESES - 1);
      if (random_range(0, 3) == 0) void'(read_definition(h));
      else void'(write_definition(h, random_definition(20)));
      wait_bus();
    end
    wait_requests();
    $display("FIGURE ahb_wait_states_max %0d", max_wait_run);
    if (max_wait_run > WAIT_RUN_LIMIT)
      fail($sformatf("longest AHB-Lite wait-state run %0d cycles, above %0d", max_wait_run, WAIT_RUN_LIMIT));

    // length of one write
    id = write_definition(0, random_definition(0));
    wait_bus_item(id);
    write_time = bus_items[id].complete_time - bus_items[id].drive_time;
    write_cycles = int'(write_time / core_period) + 1;
    note($sformatf("a definition write takes %0.2f ns", write_time));

    // changes between back-to-back requests
    for (int h = 0; h < hypothesis_count; h++)
      if (h != 7 && h != 31 && h != 47 && random_range(0, 2) != 0) void'(write_definition(h, 16'd0));
    wait_bus();
    gap = 0;
    for (int round = 0; round < 12; round++) begin
      longint start;
      longint target;
      int slot;
      definition_t value31;
      slot = round % 8;
      push_request(slot, next_tag());
      wait_handshake(requests.size() + 1);
      start = requests[$].handshake;
      push_request(slot, next_tag());
      if (gap == 0) target = start + 505;
      else target = start + gap;
      value31 = def_values[31][0][3:0] == 4'd0 ? strongest_definition(slot, 24) : 16'h0000;
      if (round < 4) begin
        // well inside the first request
        core_wait_until(start + 200);
        void'(write_definition(31, value31));
        void'(write_definition(7, random_definition(30)));
        void'(write_definition(47, random_definition(30)));
      end else begin
        // completion swept across the second handshake
        core_wait_until(target - write_cycles - 12 + 4 * (round - 4));
        void'(write_definition(31, value31));
      end
      wait_handshake(requests.size() + 1);
      if (gap == 0) gap = requests[$].handshake - start;
      wait_bus();
    end
    wait_requests();
    for (int i = requests.size() - 24; i < requests.size(); i += 2)
      if (requests[i].seen != requests[i + 1].seen) changed++;
    note($sformatf("%0d of 12 request pairs decided differently after the change", changed));
  endtask

  // request life cycle
  task automatic test_lifecycle();
    int index;
    power_up(1, 1);
    fill_all_slots();
    program_random_definitions(10);

    // a lone request with no successor
    request_and_wait(1);
    core_wait(300);

    // reset between requests
    // The last update word before the reset is still in the tile registers after it. Here it
    // goes to the east end of the south row, which passes it to no other tile.
    void'(write_definition(28 + random_range(0, 3), random_definition(0)));
    wait_bus();
    schedule_core_reset(core_cycle + 5, CORE_RESET_CYCLES);
    core_wait_until(core_release + 8);
    for (int h = 0; h < hypothesis_count; h++) void'(read_definition(h));
    wait_bus();
    request_and_wait(2);
    index = requests.size() - 1;
    if (requests[index].seen.hyp != 6'(RESERVED_HYP) || requests[index].seen.snr != 8'd0)
      fail("request after a core reset without programming did not return the reserved index");

    // partial programming
    for (int i = 0; i < 5; i++) void'(write_definition(random_range(0, 47), random_definition(0)));
    void'(write_definition(47, random_definition(0)));
    wait_bus();
    request_and_wait(2);
    program_random_definitions(10);
    request_and_wait(4);

    // reset in mid-request
    for (int round = 0; round < 3; round++) begin
      longint start;
      push_request(round + 3, next_tag());
      wait_handshake(requests.size() + 1);
      index = requests.size() - 1;
      start = requests[index].handshake;
      if (round == 0) schedule_core_reset(start + 200, CORE_RESET_CYCLES);
      else if (round == 1) schedule_core_reset(start + idle_latency_or(IDLE_LATENCY) - 12, CORE_RESET_CYCLES);
      else begin
        push_request(round + 4, next_tag());
        schedule_core_reset(start + 530, CORE_RESET_CYCLES);
      end
      core_wait_until(core_release + 8);
      if (requests[index].done && round == 0) fail("a request cut by a core reset still returned a decision");
      settle();
      for (int i = 0; i < 8; i++) void'(write_definition(random_range(0, 47), random_definition(0)));
      wait_bus();
      request_and_wait(round);
      push_request(round + 1, next_tag());
      push_request(round + 2, next_tag());
      wait_requests();
    end

    // last hypothesis alone
    for (int h = 0; h < hypothesis_count; h++) void'(write_definition(h, h == 47 ? random_definition(0) : 16'd0));
    wait_bus();
    request_and_wait(5);
    index = requests.size() - 1;
    if (requests[index].seen.hyp != 6'd47) fail("hypothesis 47 alone did not win");
  endtask

  // strongest of a few random definitions
  function automatic definition_t strongest_definition(int slot, int tries);
    definition_t best;
    int best_sum;
    for (int k = 0; k < tone_count; k++) reference_words[k] = word_values[slot * 256 + k][0];
    best = 16'h000f;
    best_sum = hypothesis_sum(best);
    for (int i = 0; i < tries; i++) begin
      definition_t value;
      int sum;
      value = random_definition(0);
      sum = hypothesis_sum(value);
      if (sum < best_sum) begin
        best = value;
        best_sum = sum;
      end
    end
    return best;
  endfunction

  function automatic longint idle_latency_or(longint fallback);
    return idle_latency > 0 ? idle_latency : fallback;
  endfunction

  // equal sums
  task automatic test_ties();
    int groups[$];
    int previous[$];
    int position;
    int first_request;
    power_up(1, 1);
    fill_all_slots();
    for (int h = 0; h < hypothesis_count; h++) void'(write_definition(h, 16'd0));
    wait_bus();

    // tie groups across lanes, tiles, passes and rows, each ended by -1, with -2 for all
    groups = '{1, 2, -1, 0, 1, 2, -1, 3, 26, -1, 2, 3, -1, 5, 29, -1, 11, 12, -1, 12, 35, -1,
               13, 27, 40, -1, 11, 12, 47, -1, 23, 24, -1, 35, 36, -1, 20, 44, -1, 9, 33, 46, -1,
               14, 15, 16, -1, -2, -1, -2, -1};
    position = 0;
    for (int round = 0; position < groups.size(); round++) begin
      definition_t value;
      int slot;
      int members[$];
      bit single_chain;
      slot = round % 8;
      single_chain = round % 2;
      while (groups[position] != -1) begin
        if (groups[position] == -2) for (int h = 0; h < hypothesis_count; h++) members.push_back(h);
        else members.push_back(groups[position]);
        position++;
      end
      position++;
      foreach (previous[i]) void'(write_definition(previous[i], 16'd0));
      value = random_definition(0);
      foreach (members[i]) begin
        if (single_chain) begin
          // one chain alone has the same power at any delay
          value = {4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'b0010};
        end
        void'(write_definition(members[i], value));
      end
      if (round % 4 == 3) begin
        for (int h = 0; h < hypothesis_count; h++) begin
          bit member;
          member = 0;
          foreach (members[i]) if (members[i] == h) member = 1;
          if (!member) begin
            void'(write_definition(h, {12'h000, 4'b1000}));
            members.push_back(h);
          end
        end
      end
      previous = members;
      wait_bus();
      push_request(slot, next_tag());
      wait_handshake(requests.size() + 1);
    end
    wait_requests();

    // each hypothesis alone
    foreach (previous[i]) void'(write_definition(previous[i], 16'd0));
    wait_bus();
    first_request = requests.size();
    for (int h = 0; h < hypothesis_count; h++) begin
      if (h > 0) void'(write_definition(h - 1, 16'd0));
      void'(write_definition(h, random_definition(0)));
      wait_bus();
      push_request(h % 8, next_tag());
      wait_handshake(requests.size() + 1);
    end
    wait_requests();
    for (int h = 0; h < hypothesis_count; h++)
      if (requests[first_request + h].seen.hyp != 6'(h))
        fail($sformatf("hypothesis %0d alone came back as %0d", h, requests[first_request + h].seen.hyp));
  endtask

  // core reset alone
  task automatic test_core_reset();
    int first_request;
    power_up(0, 1);
    for (int s = 0; s < 8; s++) fill_marker_slot(s);
    wait_estimates();
    program_random_definitions(10);
    measure_idle_latency(0);

    // resets in mid-traffic
    for (int round = 0; round < 3; round++) begin
      first_request = requests.size();
      for (int i = 0; i < 3; i++) push_request(random_range(0, 7), next_tag());
      wait_handshake(first_request + 1 + round % 2);
      schedule_core_reset(core_cycle + random_range(20, 400), CORE_RESET_CYCLES);
      for (int i = 0; i < 6; i++) begin
        push_est(random_range(0, 7), random_range(0, 255), random_word(), core_cycle + random_range(1, 30));
      end
      void'(write_definition(random_range(0, 47), random_definition(0), core_edge_time(core_reset_drive - 3)));
      core_wait_until(core_release - 2);
      first_access_after_core_reset(1);
      core_wait_until(core_release + 10);
      wait_requests();
      settle();
      program_random_definitions(10);
      request_and_wait(random_range(0, 7));
    end

    // offsets against each kind of transfer
    for (int round = 0; round < 15; round++) begin
      int offset;
      int bus_offset;
      int word_slot;
      int decision_slot;
      int request_slot;
      int decision_index;
      longint drive;
      longint n;
      offset = -3 + round % 9;
      bus_offset = -6 + round;
      word_slot = round % 8;
      decision_slot = (round + 7) % 8;
      request_slot = (round + 3) % 8;
      wait_requests();
      settle();
      for (int i = 0; i < 6; i++) void'(write_definition(random_range(0, 47), random_definition(0)));
      wait_bus();
      drive = core_cycle + idle_latency_or(IDLE_LATENCY) + 40;
      n = drive + 1;
      push_request(decision_slot, next_tag(), n + offset - 1 - idle_latency_or(IDLE_LATENCY));
      wait_handshake(requests.size() + 1);
      decision_index = requests.size() - 1;
      schedule_core_reset(drive, CORE_RESET_CYCLES);
      push_est(word_slot, round, flip_word(word_slot, round), n + offset);
      push_request(request_slot, next_tag(), n + offset);
      void'(write_definition(random_range(0, 47), random_definition(0), core_edge_time(drive) + bus_offset * bus_period));
      core_wait_until(core_release + 6);
      if (offset <= 1 && !requests[decision_index].done)
        fail($sformatf("decision due %0d cycles before a core reset was lost", 2 - offset));
      if (offset >= 5 && requests[decision_index].done)
        fail($sformatf("decision due %0d cycles into a core reset still left", offset - 1));
      wait_requests();
    end
    bus_at_reset_edges(4);
    settle();
    program_random_definitions(10);
    for (int s = 0; s < 8; s++) push_request(s, next_tag());
    wait_requests();
  endtask

  function automatic real first_bus_edge_after(real when);
    real next_edge;
    next_edge = last_bus_edge_time;
    while (next_edge <= when) next_edge += bus_period;
    return next_edge;
  endfunction

  // transfers sampled at the first bus edge after the core logic enters and after it leaves
  // reset, where the bus side still has its old view
  task automatic bus_at_reset_edges(int rounds);
    for (int round = 0; round < rounds; round++) begin
      real entering;
      real leaving;
      int first;
      int second;
      wait_requests();
      settle();
      // a write waits four cycles before the bus side refuses it, so its round has a longer reset
      schedule_core_reset(core_cycle + 20 + round, CORE_RESET_CYCLES + 8 * (round % 2));
      entering = first_bus_edge_after(core_resets[$].logic_fall_time + VIEW_MARGIN);
      leaving = first_bus_edge_after(core_resets[$].logic_rise_time + VIEW_MARGIN);
      first = push_bus(1, NONSEQ, 8'(4 * random_range(0, 47)), round % 2, 3'd2, $urandom, entering - bus_period - 0.01);
      second = push_bus(1, NONSEQ, 8'(4 * random_range(0, 47)), round % 2, 3'd2, $urandom, leaving - bus_period - 0.01);
      core_wait_until(core_release + 8);
      wait_bus();
      if (bus_items[first].sample_time < entering - 0.005 || bus_items[first].sample_time > entering + 0.005 ||
          bus_items[second].sample_time < leaving - 0.005 || bus_items[second].sample_time > leaving + 0.005)
        fail("bench: a transfer at a core reset edge was not sampled at its planned bus edge");
    end
  endtask

  task automatic first_access_after_core_reset(bit with_request);
    int slot;
    slot = random_range(0, 7);
    push_est(slot, random_range(0, 255), channel_word(slot, 1), core_release);
    if (with_request) push_request(random_range(0, 7), next_tag(), core_release);
    void'(read_definition(random_range(0, 47), core_edge_time(core_release - 1)));
  endtask

  // fabric reset alone
  task automatic test_fabric_reset();
    int write_id;
    int first;
    power_up(1, 0);
    fill_all_slots();
    program_random_definitions(10);

    for (int round = 0; round < 16; round++) begin
      int h;
      h = (5 * round + 1) % HYPOTHESES;
      if (round % 3 == 0) push_request(random_range(0, 7), next_tag());
      write_id = push_bus(1, NONSEQ, 8'(4 * h), 1, 3'd2, {16'hffff, random_definition(0)}, 0.0, 0, round);
      wait_bus_item(write_id);
      while (bus_edge < fabric_reset_drive) @(negedge hclk);
      if (round % 2 == 1) first = write_definition((h + 1) % HYPOTHESES, random_definition(0));
      else first = read_definition(h);
      if (round % 2 == 1) void'(read_definition(h));
      void'(read_definition(0));
      void'(read_definition((h + 1) % HYPOTHESES));
      wait_bus();
      if (bus_items[first].drive_edge != fabric_release - 1)
        fail("bench: the first transfer did not start in the first cycle after hresetn rose");
      repeat (4) @(negedge hclk);
    end
    for (int h = 0; h < hypothesis_count; h++) void'(read_definition(h));
    wait_bus();
    wait_requests();
    for (int s = 0; s < 4; s++) push_request(s, next_tag());
    wait_requests();
  endtask

  // both resets
  task automatic test_both_resets();
    int index;
    longint start;
    tone_word_t old7;
    tone_word_t old8;
    power_up(1, 1);
    fill_all_slots();
    fill_marker_slot(4);
    fill_marker_slot(6);
    wait_estimates();
    program_random_definitions(10);

    // held and ingested words lost
    old7 = word_values[4 * 256 + 7][0];
    old8 = word_values[4 * 256 + 8][0];
    push_request(4, next_tag());
    wait_handshake(requests.size() + 1);
    start = requests[$].handshake;
    push_est(4, 7, flip_word(4, 7), start + 100);
    push_est(4, 8, flip_word(4, 8), start + 101);
    push_est(4, 9, flip_word(4, 9), start + 102);
    schedule_core_reset(start + 200, CORE_RESET_CYCLES);
    core_wait_until(core_release + 8);
    if (word_known[4 * 256 + 7] != 1 || word_values[4 * 256 + 7][0] != old7 ||
        word_known[4 * 256 + 8] != 1 || word_values[4 * 256 + 8][0] != old8)
      fail("bench: held words not taken as lost");
    wait_estimates();
    settle();
    program_random_definitions(10);
    request_and_wait(4);

    // words accepted as the reset begins
    start = core_cycle + 10;
    for (int i = 0; i < 6; i++) push_est(6, 20 + i, flip_word(6, 20 + i), start + i);
    schedule_core_reset(start + 1, CORE_RESET_CYCLES);
    core_wait_until(core_release + 8);
    wait_estimates();
    push_request(6, next_tag());
    wait_requests();

    // both pins at several offsets
    for (int round = 0; round < 8; round++) begin
      int offsets[8];
      longint drive;
      real fall;
      offsets = '{0, 0, -3, -1, 1, 2, 4, -6};
      settle();
      program_random_definitions(10);
      push_request(random_range(0, 7), next_tag());
      push_request(random_range(0, 7), next_tag());
      wait_handshake(requests.size() + 1);
      drive = core_cycle + random_range(30, 300);
      fall = core_edge_time(drive) + offsets[round] * bus_period;
      for (int i = 0; i < 10; i++) push_est(random_range(0, 7), random_range(0, 255), random_word(), core_cycle + 5 * i);
      for (int i = 0; i < 6; i++) void'(write_definition(random_range(0, 47), random_definition(0)));
      schedule_core_reset(drive, CORE_RESET_CYCLES);
      while ($realtime < fall - bus_period) @(negedge hclk);
      schedule_fabric_reset(bus_edge + 1, FABRIC_RESET_CYCLES);
      core_wait_until(core_release - 2);
      first_access_after_core_reset(1);
      while (bus_edge < fabric_release + 4) @(negedge hclk);
      core_wait(10);
      wait_requests();
    end
    settle();
    program_random_definitions(10);
    for (int s = 0; s < 8; s++) push_request(s, next_tag());
    wait_requests();
  endtask

  // tags and register map
  task automatic test_ports();
    int first_request;
    int tags[8];
    int id;
    power_up(1, 1);
    fill_all_slots();

    // upper halves written with junk
    for (int h = 0; h < hypothesis_count; h++) void'(push_bus(1, NONSEQ, 8'(4 * h), 1, 3'd2, $urandom | 32'h0001_0000));
    for (int h = 0; h < hypothesis_count; h++) void'(read_definition(h));
    wait_bus();

    // distinct tags
    tags = '{8'h00, 8'hff, 8'h5a, 8'ha5, 8'h01, 8'h80, 8'h7f, 8'h3c};
    first_request = requests.size();
    foreach (tags[i]) push_request(i, tags[i]);
    wait_requests();

    // unmapped, size and alignment errors
    for (int a = 8'hc0; a <= 8'hfc; a += 4) begin
      void'(push_bus(1, NONSEQ, 8'(a), 1, 3'd2, $urandom));
      void'(push_bus(1, NONSEQ, 8'(a), 0, 3'd2, 32'd0));
    end
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        void'(push_bus(1, NONSEQ, 8'(4 * s), 1, 3'(s), $urandom));
        void'(push_bus(1, NONSEQ, 8'(4 * s), 0, 3'(s), 32'd0));
      end
    end
    for (int a = 1; a < 4; a++) begin
      void'(push_bus(1, NONSEQ, 8'(a + 16), 1, 3'd2, $urandom));
      void'(push_bus(1, NONSEQ, 8'(a + 16), 0, 3'd2, 32'd0));
    end
    void'(push_bus(1, NONSEQ, 8'hbf, 1, 3'd2, $urandom));
    void'(push_bus(1, SEQ, 8'hc0, 0, 3'd2, 32'd0));

    // IDLE, BUSY, another slave, SEQ
    void'(push_bus(1, IDLE, 8'h10, 1, 3'd2, $urandom));
    void'(push_bus(1, BUSY, 8'h14, 1, 3'd2, $urandom));
    void'(push_bus(1, BUSY, 8'h18, 0, 3'd2, 32'd0));
    void'(push_bus(1, IDLE, 8'hc4, 0, 3'd1, 32'd0));
    void'(push_bus(0, NONSEQ, 8'h04, 1, 3'd2, $urandom, 0.0, 3));
    void'(push_bus(1, NONSEQ, 8'h08, 1, 3'd2, $urandom));
    void'(push_bus(0, NONSEQ, 8'h0c, 1, 3'd2, $urandom, 0.0, 2));
    void'(push_bus(1, NONSEQ, 8'h08, 0, 3'd2, 32'd0));
    void'(push_bus(0, NONSEQ, 8'h0c, 0, 3'd2, 32'd0, 0.0, 0));
    void'(push_bus(1, NONSEQ, 8'h20, 0, 3'd2, 32'd0));
    void'(push_bus(1, SEQ, 8'h24, 0, 3'd2, 32'd0));
    void'(push_bus(1, SEQ, 8'h28, 1, 3'd2, $urandom));
    void'(push_bus(1, SEQ, 8'h2c, 0, 3'd2, 32'd0));
    for (int h = 0; h < hypothesis_count; h++) void'(read_definition(h));
    wait_bus();

    // accesses during a long core reset
    schedule_core_reset(core_cycle + 4, 80);
    for (int i = 0; i < 6; i++) begin
      void'(write_definition(i, random_definition(0), core_edge_time(core_reset_drive + 24)));
      void'(read_definition(i, core_edge_time(core_reset_drive + 24)));
    end
    void'(push_bus(1, NONSEQ, 8'hc0, 0, 3'd2, 32'd0));
    void'(push_bus(1, IDLE, 8'h00, 0, 3'd2, 32'd0));
    core_wait_until(core_release + 8);
    wait_bus();
    for (int h = 0; h < hypothesis_count; h++) void'(read_definition(h));
    wait_bus();
    program_random_definitions(10);
    for (int i = 0; i < 4; i++) push_request(i + 4, next_tag());
    wait_requests();
  endtask

  // limit cases
  task automatic test_extremes();
    definition_t sweep[48];
    definition_t none[48];
    power_up(1, 1);
    for (int k = 0; k < tone_count; k++) begin
      tone_word_t word;
      push_est(0, k, '0);
      push_est(1, k, {8'd0, {8{12'h800}}});
      push_est(2, k, {8'd255, {8{12'h800}}});
      for (int c = 0; c < 8; c++) word[12 * c +: 12] = ($urandom % 2) ? 12'h7ff : 12'h800;
      word[103:96] = 8'(k);
      push_est(3, k, word);
      push_est(4, k, {8'd255, 96'd0});
      push_est(5, k, {8'd0, {4{12'h7ff, 12'h800}}});
      for (int c = 0; c < 8; c++) word[12 * c +: 12] = 12'(random_range(-2, 2));
      word[103:96] = 8'd0;
      push_est(6, k, word);
      for (int c = 0; c < 8; c++) word[12 * c +: 12] = ($urandom % 2) ? 12'h7ff : 12'h800;
      word[103:96] = 8'(255 - k);
      push_est(7, k, word);
    end
    wait_estimates();
    for (int h = 0; h < hypothesis_count; h++) begin
      sweep[h] = {4'(15 - h % 16), 4'(h % 16), 4'((h * 7) % 16), 4'(h % 15 + 1)};
      none[h] = {4'(h % 16), 4'(15 - h % 16), 4'(h % 4), 4'd0};
    end
    sweep[0] = 16'hfff0 | 16'hf;
    program_definitions(sweep);
    for (int s = 0; s < 8; s++) push_request(s, next_tag());
    wait_requests();
    program_definitions(none);
    for (int s = 0; s < 8; s += 3) push_request(s, next_tag());
    wait_requests();
    foreach (requests[i])
      if (i >= requests.size() - 3 && (requests[i].seen.hyp != 6'(RESERVED_HYP) || requests[i].seen.snr != 8'd0))
        fail("every hypothesis disabled did not give the reserved index and SNR 0");
    for (int h = 0; h < hypothesis_count; h++) sweep[h] = {4'd15, 4'd15, 4'd15, 4'(h % 15 + 1)};
    program_definitions(sweep);
    for (int s = 0; s < 8; s++) push_request(s, next_tag());
    wait_requests();
  endtask

  // SNR offset
  int boundary_slot = 2;
  int boundary_weak = 20;
  int boundary_strong = 9;
  definition_t boundary_weak_def;
  definition_t boundary_strong_def;
  decision_t boundary_weak_base;
  decision_t boundary_strong_base;
  logic [7:0] boundary_old;
  logic [7:0] boundary_new;
  int boundary_rounds[2][2];
  real boundary_used_lead[2];
  int boundary_shift;
  real boundary_slip;
  real boundary_unused_lead[2];

  function automatic int random_offset();
    return random_range(-128, 127);
  endfunction

  function automatic int nonzero_offset();
    int value;
    value = random_range(-60, 59);
    return value >= 0 ? value + 1 : value;
  endfunction

  // The decision before the offset comes from the model's sums, because the expected word is
  // already limited to 254.
  function automatic decision_t case_decision(int i);
    for (int h = 0; h < hypothesis_count; h++) begin
      reference_defs[h] = case_defs[48 * i + h];
      reference_sums[h] = int'(case_sums[48 * i + h]);
    end
    return pick_winner();
  endfunction

  function automatic int last_entry();
    int index;
    index = 0;
    for (int i = 0; i < 256; i++)
      if (map_entry[i] != 0) index = i;
    return index;
  endfunction

  task automatic load_case(int i, int slot);
    definition_t defs[48];
    for (int k = 0; k < tone_count; k++) push_est(slot, k, case_words[256 * i + k]);
    for (int h = 0; h < hypothesis_count; h++) defs[h] = case_defs[48 * i + h];
    program_definitions(defs);
    wait_estimates();
  endtask

  task automatic decide_with_offset(int slot, int offset, decision_t model, string what);
    int index;
    decision_t expected;
    void'(write_offset(offset));
    void'(read_offset());
    wait_bus();
    request_and_wait(slot);
    index = requests.size() - 1;
    expected = apply_offset(model, 8'(offset));
    if (!requests[index].done) fail({what, ": no decision"});
    else if (requests[index].seen != expected)
      fail($sformatf("%s with offset %0d: design hyp %0d snr %0d, model hyp %0d snr %0d", what, offset,
                     requests[index].seen.hyp, requests[index].seen.snr, expected.hyp, expected.snr));
  endtask

  // model cases under offsets, and the limits
  task automatic offset_values();
    int count;
    int offsets[5];
    int picks[5];
    offsets = '{-128, -1, 0, 1, 127};
    count = read_cases();
    if (count == 0) return;
    for (int i = 0; i < count; i++) begin
      if (apply_offset(case_decision(i), 8'd0) != decision_t'(case_expect[i][13:0]))
        fail($sformatf("bench: case %0d sums do not give the model word 0x%04h", i, case_expect[i]));
      load_case(i, i % 8);
      decide_with_offset(i % 8, offsets[i % 5], case_decision(i), $sformatf("case %0d", i));
    end

    // Cases at SNR 255, the highest from 128 to 254, at 0, the lowest from 1 to 127, and index 63.
    // Below 255 the SNR is at most the last non-zero entry of the mapping table (166). Both upper
    // cases are offset to 253, 254, 255 and 256 before the limit of 254.
    picks = '{-1, -1, -1, -1, -1};
    for (int i = 0; i < count; i++) begin
      decision_t model;
      model = case_decision(i);
      if (model.hyp == 6'(RESERVED_HYP)) begin
        if (picks[4] < 0) picks[4] = i;
      end else if (model.snr == 8'd255) begin
        if (picks[0] < 0) picks[0] = i;
      end else if (model.snr >= 8'd128) begin
        if (picks[1] < 0 || model.snr > case_decision(picks[1]).snr) picks[1] = i;
      end else if (model.snr == 8'd0) begin
        if (picks[2] < 0) picks[2] = i;
      end else if (picks[3] < 0 || model.snr < case_decision(picks[3]).snr) begin
        picks[3] = i;
      end
    end
    for (int p = 0; p < 5; p++) begin
      int snr;
      int list[$];
      if (picks[p] < 0) begin
        fail($sformatf("bench: no model case for limit check %0d", p));
        continue;
      end
      snr = int'(case_decision(picks[p]).snr);
      if (p == 1 && snr != last_entry())
        fail($sformatf("bench: highest model case below 255 at SNR %0d, not at %0d", snr, last_entry()));
      case (p)
        0: list = '{0, -1, -2, 1, 127, -128};
        1: list = '{253 - snr, 254 - snr, 255 - snr, 256 - snr, 127};
        2: list = '{1, 0, -1, -128, 127};
        3: list = '{-snr + 1, -snr, -snr - 1, -snr - 2, -128};
        default: list = '{127, -128, 1, -1};
      endcase
      load_case(picks[p], p);
      foreach (list[j])
        if (list[j] >= -128 && list[j] <= 127)
          decide_with_offset(p, list[j], case_decision(picks[p]), $sformatf("case %0d", picks[p]));
    end
    void'(write_offset(0));
    wait_bus();
  endtask

  // register map and the lanes
  task automatic offset_map();
    int values[7];
    values = '{8'h00, 8'h7f, 8'h80, 8'hff, 8'h01, 8'h55, 8'haa};
    foreach (values[i]) begin
      void'(push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {(i % 2) ? 24'hffffff : 24'($urandom), 8'(values[i])}));
      void'(read_offset());
    end
    wait_bus();

    // 0xC4 to 0xFC stay unmapped, and 0xC0 takes aligned words alone
    for (int a = 8'hc4; a <= 8'hfc; a += 4) begin
      void'(push_bus(1, NONSEQ, 8'(a), 1, 3'd2, $urandom));
      void'(push_bus(1, NONSEQ, 8'(a), 0, 3'd2, 32'd0));
      void'(read_offset());
    end
    for (int a = 1; a < 4; a++) begin
      void'(push_bus(1, NONSEQ, OFFSET_ADDR + 8'(a), 1, 3'd2, $urandom));
      void'(push_bus(1, NONSEQ, OFFSET_ADDR + 8'(a), 0, 3'd2, 32'd0));
    end
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        void'(push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'(s), $urandom));
        void'(push_bus(1, NONSEQ, OFFSET_ADDR, 0, 3'(s), 32'd0));
      end
    end
    void'(read_offset());

    // IDLE, BUSY, another slave and SEQ
    void'(push_bus(1, IDLE, OFFSET_ADDR, 1, 3'd2, 32'h0000_0011));
    void'(push_bus(1, BUSY, OFFSET_ADDR, 1, 3'd2, 32'h0000_0022));
    void'(push_bus(0, NONSEQ, OFFSET_ADDR, 1, 3'd2, 32'h0000_0033, 0.0, 2));
    void'(read_offset());
    void'(push_bus(1, SEQ, OFFSET_ADDR, 1, 3'd2, {24'($urandom), 8'h44}));
    void'(push_bus(1, SEQ, OFFSET_ADDR, 0, 3'd2, 32'd0));
    void'(push_bus(1, SEQ, 8'hc4, 0, 3'd2, 32'd0));
    wait_bus();

    // Every hypothesis on chain 3 alone sees no power in a marker slot, so they tie at the largest
    // sum. An offset word taken into any lane as a definition would enable chain 0 there (bit 0
    // of every word below is set) and win with a sum of zero.
    fill_marker_slot(3);
    wait_estimates();
    for (int h = 0; h < hypothesis_count; h++)
      void'(write_definition(h, {4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'b1000}));
    wait_bus();
    request_and_wait(3);
    values = '{8'h01, 8'h0f, 8'hf1, 8'h81, 8'h7f, 8'h11, 8'h05};
    foreach (values[i]) begin
      int index;
      void'(write_offset(values[i]));
      wait_bus();
      for (int h = 0; h < hypothesis_count; h++) void'(read_definition(h));
      wait_bus();
      request_and_wait(3);
      index = requests.size() - 1;
      if (requests[index].done && requests[index].seen.hyp != 6'd0)
        fail($sformatf("hypothesis %0d won after SNR_OFFSET was written with 0x%02h, so a lane took the offset as a definition",
                       requests[index].seen.hyp, values[i]));
    end
    void'(write_offset(0));
    wait_bus();
  endtask

  // which offset a decision took: 1 the new one, 0 the old one, -1 neither, 2 either
  function automatic int offset_outcome(int index, logic [7:0] old_value, logic [7:0] new_value);
    decision_t base;
    if (!requests[index].done || requests[index].choice_count != 1) return -1;
    base = requests[index].choices[0];
    if (apply_offset(base, old_value) == apply_offset(base, new_value)) return 2;
    if (requests[index].seen == apply_offset(base, new_value)) return 1;
    if (requests[index].seen == apply_offset(base, old_value)) return 0;
    return -1;
  endfunction

  // an offset write in each phase of two requests in flight
  task automatic offset_phases();
    int leads[10];
    string names[10];
    int seen_new[10][2];
    int seen_old[10][2];
    logic [7:0] old_value;
    leads = '{-80, -12, 150, 400, 495, 505, 515, 700, 1022, 1100};
    names = '{"before the first handshake", "at the first handshake", "in pass 0 of the first",
              "in pass 1 of the first", "at the second handshake", "after the second's first read",
              "at the first decision", "between the decisions", "at the second decision", "after both decisions"};
    for (int p = 0; p < 10; p++) for (int r = 0; r < 2; r++) begin
      seen_new[p][r] = 0;
      seen_old[p][r] = 0;
    end
    fill_slot(1);
    fill_slot(5);
    wait_estimates();
    program_random_definitions(0);
    void'(write_offset(0));
    wait_bus();
    old_value = 8'd0;
    for (int round = 0; round < 30; round++) begin
      int phase;
      int first;
      int id;
      longint handshake;
      logic [7:0] new_value;
      phase = round % 10;
      do new_value = 8'(random_range(-40, 40)); while (new_value == old_value);
      wait_requests();
      wait_bus();
      core_wait(6);
      handshake = core_cycle + 100;
      first = requests.size();
      push_request(1, next_tag(), handshake);
      push_request(5, next_tag(), handshake + 1);
      id = write_offset(new_value, core_edge_time(handshake + leads[phase] + 6 * (round / 10) - 6));
      wait_requests();
      wait_bus();
      if (requests[first].handshake != handshake || requests[first].decided != handshake + IDLE_LATENCY ||
          requests[first + 1].decided - requests[first + 1].handshake != SUSTAINED_LATENCY)
        fail($sformatf("phase round %0d: requests at %0d and %0d decided at %0d and %0d, expected latencies %0d and %0d",
                       round, requests[first].handshake, requests[first + 1].handshake, requests[first].decided,
                       requests[first + 1].decided, IDLE_LATENCY, SUSTAINED_LATENCY));

      // the rule as the bus master sees it
      for (int r = 0; r < 2; r++) begin
        int outcome;
        real decided_time;
        outcome = offset_outcome(first + r, old_value, new_value);
        decided_time = core_edge_time(requests[first + r].decided);
        if (outcome == 1) seen_new[phase][r]++;
        if (outcome == 0) seen_old[phase][r]++;
        if (outcome == 0 && bus_items[id].complete_time < decided_time)
          fail($sformatf("offset write %s: its OKAY ended before decision %0d, which still took the old offset",
                         names[phase], r + 1));
        if (outcome == 1 && bus_items[id].drive_time > decided_time)
          fail($sformatf("offset write %s: its address phase came after decision %0d, which took it", names[phase], r + 1));
        if (outcome < 0) fail($sformatf("offset write %s: decision %0d took neither offset", names[phase], r + 1));
      end
      old_value = new_value;
    end
    for (int p = 0; p < 10; p++)
      note($sformatf("offset write %s: first decision new %0d old %0d, second new %0d old %0d", names[p],
                     seen_new[p][0], seen_old[p][0], seen_new[p][1], seen_old[p][1]));
    if (seen_old[7][0] == 0 || seen_new[7][1] == 0)
      fail("bench: no write between the decisions applied to the second alone");
  endtask

  // definitions for the boundary rounds: a weak hypothesis enabled, and a strong one that a
  // definition write enables
  task automatic boundary_setup();
    int weak_sum;
    int strong_sum;
    int candidates[4];
    fill_slot(boundary_slot);
    wait_estimates();
    for (int k = 0; k < tone_count; k++) reference_words[k] = word_values[boundary_slot * 256 + k][0];
    boundary_strong_def = strongest_definition(boundary_slot, 24);
    strong_sum = hypothesis_sum(boundary_strong_def);
    weak_sum = -1;
    for (int i = 0; i < 20 && weak_sum <= strong_sum; i++) begin
      boundary_weak_def = {4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(1 << random_range(0, 3))};
      weak_sum = hypothesis_sum(boundary_weak_def);
    end
    if (weak_sum <= strong_sum) fail("bench: no weak definition for the boundary rounds");
    boundary_weak_base.hyp = 6'(boundary_weak);
    boundary_weak_base.snr = 8'(effective_snr(weak_sum));
    boundary_strong_base.hyp = 6'(boundary_strong);
    boundary_strong_base.snr = 8'(effective_snr(strong_sum));
    boundary_old = 8'd0;
    candidates = '{37, -37, 11, -11};
    boundary_new = boundary_old;
    foreach (candidates[c])
      if (boundary_new == boundary_old &&
          apply_offset(boundary_weak_base, 8'(candidates[c])) != apply_offset(boundary_weak_base, boundary_old) &&
          apply_offset(boundary_strong_base, 8'(candidates[c])) != apply_offset(boundary_strong_base, boundary_old))
        boundary_new = 8'(candidates[c]);
    if (boundary_new == boundary_old) fail("bench: no offset that shows in both boundary decisions");
    for (int h = 0; h < hypothesis_count; h++) void'(write_definition(h, h == boundary_weak ? boundary_weak_def : 16'd0));
    wait_bus();
    for (int r = 0; r < 2; r++) begin
      boundary_rounds[r][0] = 0;
      boundary_rounds[r][1] = 0;
      boundary_used_lead[r] = 1.0e6;
      boundary_unused_lead[r] = -1.0;
    end
  endtask

  // One round of the boundary check. A definition write is sampled lead ns before edge X, the
  // last edge whose definitions the request uses (its first read is at X+1), and an offset write
  // is sampled boundary_shift bus cycles later, which is 532 core cycles and boundary_slip ns
  // later (190 cycles and 30 ps at the specified clocks). The offset write then lands as far
  // before the decision's own edge X+533 as the definition write does before X+1, and the two
  // must both be used or both be missed. With behind set, the request checked waits behind
  // another one and X is 512 edges after that one's handshake.
  task automatic boundary_round(bit behind, real lead, output int used, output real sample_lead);
    longint base;
    longint handshake;
    longint edge_x;
    real sample;
    int first;
    int index;
    int definition_id;
    int offset_id;
    int by_definition;
    int by_offset;
    decision_t seen;
    decision_t chosen;
    void'(write_definition(boundary_strong, 16'd0));
    void'(write_offset(boundary_old));
    wait_bus();
    wait_requests();
    core_wait(4);

    // Every bus edge of the writes must keep the slip and 10 ps from the core edges on both
    // sides, so that the slip moves no synchronizer sample. At the specified clocks the bus
    // edges fall on five phases of the core period, which drift by 0.8 ps every 12.5 ns, so the
    // round waits until the phases are clear.
    handshake = -1;
    for (int attempt = 0; attempt < 40 && handshake < 0; attempt++) begin
      base = core_cycle + 80;
      sample_lead = 0.0;
      for (int k = 0; k < 28; k++) begin
        real x_time;
        real bus_sample;
        bit clear;
        x_time = core_edge_time(behind ? base + k + 512 : base + k);
        bus_sample = first_bus_edge_after(x_time - lead) - bus_period;
        clear = 1;
        for (int j = 0; j < 12; j++)
          if (!gap_clear(bus_sample + j * bus_period) || !gap_clear(bus_sample + (boundary_shift + j) * bus_period))
            clear = 0;
        if (clear && (handshake < 0 || x_time - bus_sample < sample_lead)) begin
          handshake = base + k;
          sample_lead = x_time - bus_sample;
          sample = bus_sample;
        end
      end
      if (handshake < 0) core_wait(200);
    end
    used = -1;
    if (handshake < 0) begin
      fail("bench: no clear bus phase for a boundary round");
      return;
    end
    edge_x = behind ? handshake + 512 : handshake;

    first = requests.size();
    push_request(boundary_slot, next_tag(), handshake);
    if (behind) push_request(boundary_slot, next_tag(), handshake + 1);
    definition_id = push_bus(1, NONSEQ, 8'(4 * boundary_strong), 1, 3'd2, {16'($urandom), boundary_strong_def},
                             sample - bus_period - 0.01);
    offset_id = push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {24'($urandom), boundary_new},
                         sample + (boundary_shift - 1) * bus_period - 0.01);
    wait_requests();
    wait_bus();
    index = first + (behind ? 1 : 0);
    if (bus_items[definition_id].sample_time < sample - 0.005 || bus_items[definition_id].sample_time > sample + 0.005 ||
        bus_items[offset_id].sample_time < sample + boundary_shift * bus_period - 0.005 ||
        bus_items[offset_id].sample_time > sample + boundary_shift * bus_period + 0.005) begin
      fail("bench: a boundary write was not sampled at its planned bus edge");
      return;
    end
    if (requests[first].handshake != handshake || requests[index].decided != edge_x + 1 + READ_TO_DECISION) begin
      fail($sformatf("boundary round: request accepted at %0d decided at %0d, expected %0d", requests[index].handshake,
                     requests[index].decided, edge_x + 1 + READ_TO_DECISION));
      return;
    end

    seen = requests[index].seen;
    by_definition = seen.hyp == 6'(boundary_strong) ? 1 : seen.hyp == 6'(boundary_weak) ? 0 : -1;
    chosen = by_definition == 1 ? boundary_strong_base : boundary_weak_base;
    by_offset = seen == apply_offset(chosen, boundary_new) ? 1 : seen == apply_offset(chosen, boundary_old) ? 0 : -1;
    if (by_definition < 0 || by_offset < 0)
      fail($sformatf("boundary round: decision hyp %0d snr %0d fits neither write", seen.hyp, seen.snr));
    else if (by_definition != by_offset)
      fail($sformatf("%s request: the definition write sampled %0.3f ns before edge %0d was %s, but the offset write sampled as far before edge %0d, the one before the decision, was %s",
                     behind ? "second" : "lone", sample_lead, edge_x, by_definition ? "used" : "not used",
                     edge_x + READ_TO_DECISION, by_offset ? "used" : "not used"));
    else begin
      used = by_definition;
      boundary_rounds[behind][used]++;
      if (used == 1 && sample_lead < boundary_used_lead[behind]) boundary_used_lead[behind] = sample_lead;
      if (used == 0 && sample_lead > boundary_unused_lead[behind]) boundary_unused_lead[behind] = sample_lead;
    end
  endtask

  // time from a bus edge to the next core edge
  function automatic real core_edge_gap(real when);
    real position;
    position = (when - core_first_edge) / core_period;
    position = position - $floor(position);
    return position < 0.001 ? 0.0 : (1.0 - position) * core_period;
  endfunction

  function automatic bit gap_clear(real when);
    real gap;
    real margin;
    gap = core_edge_gap(when);
    margin = (boundary_slip < 0.0 ? -boundary_slip : boundary_slip) + 0.01;
    return gap >= margin && core_period - gap >= margin;
  endfunction

  // the last core edge whose offset a decision takes, against the definitions rule
  task automatic offset_boundary();
    real unused_lead;
    real used_lead;
    real leads[8];
    int used;
    real lead;
    boundary_shift = int'(real'(READ_TO_DECISION) * core_period / bus_period);
    boundary_slip = boundary_shift * bus_period - READ_TO_DECISION * core_period;
    if (boundary_slip > 0.05 || boundary_slip < -0.05) begin
      fail($sformatf("bench: the boundary check needs %0d core cycles within 50 ps of whole bus cycles, core period %0.4f ns",
                     READ_TO_DECISION, core_period));
      return;
    end
    boundary_setup();
    boundary_round(0, 1.0, used, lead);
    if (used != 0) fail($sformatf("a definition write sampled %0.3f ns before a lone handshake was used", lead));
    unused_lead = lead;
    boundary_round(0, 32.0, used, lead);
    if (used != 1) fail($sformatf("a definition write sampled %0.3f ns before a lone handshake was not used", lead));
    used_lead = lead;
    for (int step = 0; step < 7; step++) begin
      boundary_round(0, (unused_lead + used_lead) / 2.0, used, lead);
      if (used == 1 && lead < used_lead) used_lead = lead;
      if (used == 0 && lead > unused_lead) unused_lead = lead;
    end
    note($sformatf("a definition write is used when sampled more than %0.3f to %0.3f ns before the edge", unused_lead,
                   used_lead));

    // around the boundary, for a lone request and for one behind another
    leads = '{-0.7, -0.45, -0.25, -0.05, 0.05, 0.25, 0.45, 0.7};
    for (int behind = 0; behind < 2; behind++)
      foreach (leads[i]) boundary_round(behind, (unused_lead + used_lead) / 2.0 + leads[i], used, lead);
    for (int behind = 0; behind < 2; behind++) begin
      if (boundary_rounds[behind][0] == 0 || boundary_rounds[behind][1] == 0)
        fail($sformatf("bench: the boundary rounds of %s request saw one outcome only", behind ? "a second" : "a lone"));
      if (boundary_unused_lead[behind] >= boundary_used_lead[behind])
        fail($sformatf("%s request: a write sampled %0.3f ns before the edge was missed, and one sampled %0.3f ns before it was used",
                       behind ? "second" : "lone", boundary_unused_lead[behind], boundary_used_lead[behind]));
    end
    note($sformatf("boundary rounds: lone request %0d used and %0d not, second request %0d used and %0d not",
                   boundary_rounds[0][1], boundary_rounds[0][0], boundary_rounds[1][1], boundary_rounds[1][0]));
  endtask

  task automatic offset_first_access_after_core_reset(int round);
    if (round % 2) void'(write_offset(random_offset(), core_edge_time(core_release - 1)));
    else void'(read_offset(core_edge_time(core_release - 1)));
    push_request(random_range(0, 7), next_tag(), core_release);
  endtask

  // resets while an offset write is crossing
  task automatic offset_resets();
    fill_all_slots();
    program_random_definitions(10);

    // core reset alone, its edge swept across the write
    for (int round = 0; round < 14; round++) begin
      longint drive;
      settle();
      program_random_definitions(10);
      void'(write_offset(nonzero_offset()));
      wait_bus();
      push_request(random_range(0, 7), next_tag());
      wait_handshake(requests.size() + 1);
      drive = core_cycle + 40;
      schedule_core_reset(drive, CORE_RESET_CYCLES);
      void'(write_offset(nonzero_offset(), core_edge_time(drive) + (round - 10) * bus_period));
      core_wait_until(core_release - 2);
      offset_first_access_after_core_reset(round);
      core_wait_until(core_release + 10);
      wait_bus();
      wait_requests();
      void'(read_offset());
      wait_bus();
      program_random_definitions(10);
      request_and_wait(random_range(0, 7));
    end

    // fabric reset alone, at each step of the write
    for (int round = 0; round < 14; round++) begin
      logic [7:0] kept;
      int write_id;
      int first;
      settle();
      kept = 8'(nonzero_offset());
      void'(write_offset(kept));
      wait_bus();
      if (round % 3 == 0) push_request(random_range(0, 7), next_tag());
      write_id = push_bus(1, NONSEQ, OFFSET_ADDR, 1, 3'd2, {24'hffffff, ~kept}, 0.0, 0, round);
      wait_bus_item(write_id);
      while (bus_edge < fabric_reset_drive) @(negedge hclk);
      if (round % 2) first = write_offset(random_offset());
      else first = read_offset();
      void'(read_offset());
      wait_bus();
      if (bus_items[first].drive_edge != fabric_release - 1)
        fail("bench: the first transfer did not start in the first cycle after hresetn rose");
      if (round % 2 == 0 && bus_items[first].resp == OKAY && bus_items[first].rdata[7:0] != kept &&
          bus_items[first].rdata[7:0] != ~kept)
        fail($sformatf("SNR_OFFSET read 0x%02h after a fabric reset cut a write of 0x%02h over 0x%02h",
                       bus_items[first].rdata[7:0], ~kept, kept));
      repeat (4) @(negedge hclk);
      wait_requests();
      request_and_wait(random_range(0, 7));
    end

    // both resets, the pins at several offsets
    for (int round = 0; round < 8; round++) begin
      int offsets[8];
      longint drive;
      real fall;
      offsets = '{0, 0, -3, -1, 1, 2, 4, -6};
      settle();
      program_random_definitions(10);
      void'(write_offset(nonzero_offset()));
      wait_bus();
      push_request(random_range(0, 7), next_tag());
      push_request(random_range(0, 7), next_tag());
      wait_handshake(requests.size() + 1);
      drive = core_cycle + random_range(30, 300);
      fall = core_edge_time(drive) + offsets[round] * bus_period;
      void'(write_offset(nonzero_offset(), fall - (2 + round % 6) * bus_period));
      schedule_core_reset(drive, CORE_RESET_CYCLES);
      while ($realtime < fall - bus_period) @(negedge hclk);
      schedule_fabric_reset(bus_edge + 1, FABRIC_RESET_CYCLES);
      core_wait_until(core_release - 2);
      offset_first_access_after_core_reset(round);
      void'(read_offset());
      while (bus_edge < fabric_release + 4) @(negedge hclk);
      core_wait(10);
      wait_bus();
      wait_requests();
      void'(read_offset());
      wait_bus();
      program_random_definitions(10);
      request_and_wait(random_range(0, 7));
    end
    settle();
  endtask

  task automatic test_offset_values();
    power_up(1, 1);
    offset_values();
  endtask

  task automatic test_offset_map();
    power_up(1, 1);
    fill_all_slots();
    offset_map();
  endtask

  task automatic test_offset_order();
    power_up(1, 1);
    offset_phases();
    offset_boundary();
  endtask

  task automatic test_offset_resets();
    power_up(1, 1);
    offset_resets();
  endtask

  task automatic test_offset();
    power_up(1, 1);
    fill_all_slots();
    offset_map();
    offset_values();
    offset_phases();
    offset_boundary();
    offset_resets();
  endtask

  // watchdog
  initial begin : watchdog
    while ($realtime < watchdog_ns) #(1000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;
    period = 0.8928;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (test_name == "offset") watchdog_ns = 600_000.0;
    void'($urandom(seed));
    bus_phase = 0.05 + real'($urandom % 2400) / 1000.0;
    for (int key = 0; key < word_count; key++) begin
      word_known[key] = 0;
      for (int j = 0; j < 4; j++) word_values[key][j] = '0;
    end
    for (int h = 0; h < hypothesis_count; h++) begin
      for (int j = 0; j < 8; j++) def_values[h][j] = '0;
      set_definition(h, 16'd0);
    end
    for (int s = 0; s < 8; s++) new_channel(s);
    for (int i = 0; i < case_limit; i++) case_expect[i] = 16'hffff;
    for (int i = 0; i < case_limit * 256; i++) case_words[i] = '0;
    for (int i = 0; i < case_limit * 48; i++) begin
      case_defs[i] = '0;
      case_sums[i] = '0;
    end
    load_tables(case_dir);
    if (!tables_valid()) fail({"mapping or log table did not load from ", case_dir});
    $display("test %s, seed %0d, core period %0.4f ns, hclk phase %0.3f ns", test_name, seed, core_period, bus_phase);

    case (test_name)
      "vectors": test_vectors();
      "workload": test_workload();
      "collisions": test_collisions();
      "definitions": test_definitions();
      "lifecycle": test_lifecycle();
      "ties": test_ties();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "ports": test_ports();
      "extremes": test_extremes();
      "offset_values": test_offset_values();
      "offset_map": test_offset_map();
      "offset_order": test_offset_order();
      "offset_resets": test_offset_resets();
      "offset": test_offset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
