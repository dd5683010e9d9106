`timescale 1ns/1ps

module tas_gating_tb;
  import tas_reference_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [7:0] OFFSET_ADDR = 8'hc0;
  localparam int READ_TO_DECISION = 532;
  localparam int READY_READ = 505;
  localparam int CORE_RESET_CYCLES = 18;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int READ_WAIT_LIMIT = 7;
  localparam int WRITE_WAIT_LIMIT = 11;
  localparam int RELEASE_WAITS = 2;
  localparam int BUS_GAP = 8;
  // idle core cycles after which every gate has closed
  localparam int STOP_CYCLES = 640;
  localparam int GATE_COUNT = 106;

  // clocks and resets
  real core_period = 0.8333;
  real bus_period = 2.5;
  real bus_phase = 1.0;
  bit clocks_running = 1'b0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // ports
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
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = 8'd0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // the bench is the only master
  assign ahb_hready = ahb_hreadyout;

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

  string test_name = "idle_first_cycle";
  int seed = 1;
  int errors = 0;
  bit verbose = 1'b0;
  real watchdog_ns = 200_000.0;
  longint core_cycle = 0;
  longint bus_edge = 0;

  // set by the gate checks that tests/tas_gate_watch.sv binds into tas
  bit gate_watch_on = 1'b0;
  bit gate_watch_done = 1'b0;
  int gates_watched = 0;
  int gates_opened = 0;
  int gates_shut = 0;

  function automatic void fail(string text);
    errors++;
    $error("core edge %0d, bus edge %0d: %s", core_cycle, bus_edge, text);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // clocks
  initial begin : core_clock
    real next_edge;
    wait (clocks_running);
    next_edge = $realtime + core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  initial begin : bus_clock
    real next_edge;
    wait (clocks_running);
    next_edge = $realtime + bus_phase;
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge = next_edge + bus_period / 2.0;
    end
  end

  // slot contents, definitions and offset as the bus and the estimate port left them
  tone_word_t words[8][256];
  bit written[8][256];
  definition_t defs[48];
  logic [7:0] offset_value = 8'd0;

  // reference model
  function automatic void model_load(int slot);
    definition_t known[$];
    int known_sums[$];
    for (int k = 0; k < 256; k++) begin
      if (!written[slot][k]) fail($sformatf("bench: slot %0d tone %0d used before it was written", slot, k));
      reference_words[k] = words[slot][k];
    end
    for (int h = 0; h < 48; h++) begin
      int found;
      reference_defs[h] = defs[h];
      reference_sums[h] = 0;
      found = -1;
      foreach (known[i])
        if (known[i] == defs[h]) found = i;
      if (defs[h][3:0] == 4'd0) continue;
      if (found >= 0) reference_sums[h] = known_sums[found];
      else begin
        reference_sums[h] = hypothesis_sum(defs[h]);
        known.push_back(defs[h]);
        known_sums.push_back(reference_sums[h]);
      end
    end
  endfunction

  function automatic decision_t model_decision(int slot);
    model_load(slot);
    return pick_winner();
  endfunction

  // the decision with one tone replaced, from the sums that model_load left
  function automatic decision_t decision_with_word(int slot, int tone, tone_word_t word);
    int kept[48];
    decision_t result;
    for (int h = 0; h < 48; h++) begin
      kept[h] = reference_sums[h];
      if (defs[h][3:0] != 4'd0)
        reference_sums[h] += tone_entry(word, defs[h], tone) - tone_entry(words[slot][tone], defs[h], tone);
    end
    result = pick_winner();
    for (int h = 0; h < 48; h++) reference_sums[h] = kept[h];
    return result;
  endfunction

  // the decision with one definition replaced, from the sums that model_load left
  function automatic decision_t decision_with_definition(int h, definition_t value);
    int kept;
    definition_t old;
    decision_t result;
    kept = reference_sums[h];
    old = reference_defs[h];
    reference_defs[h] = value;
    reference_sums[h] = value[3:0] == 4'd0 ? 0 : hypothesis_sum(value);
    result = pick_winner();
    reference_sums[h] = kept;
    reference_defs[h] = old;
    return result;
  endfunction

  // channels
  real chain_level[8][4];
  real chain_delay[8][4];
  real chain_phase[8][4];
  int slot_noise[8];

  // A channel of high SNR maps almost every tone to a zero entry, so that one tone moves the sums.
  function automatic void new_channel(int slot, bit high_snr = 1'b0);
    real level;
    level = high_snr ? 1200.0 + real'($urandom % 600) : 300.0 + real'($urandom % 600);
    for (int c = 0; c < 4; c++) begin
      chain_level[slot][c] = level * (0.4 + real'($urandom % 600) / 1000.0);
      chain_delay[slot][c] = real'($urandom % 1600) / 100.0;
      chain_phase[slot][c] = real'($urandom % 6283) / 1000.0;
    end
    slot_noise[slot] = high_snr ? random_range(10, 30) : random_range(60, 110);
  endfunction

  function automatic logic [11:0] clip12(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return 12'(rounded);
  endfunction

  function automatic tone_word_t channel_word(int slot, int tone);
    tone_word_t word;
    int noise;
    word = '0;
    for (int c = 0; c < 4; c++) begin
      real angle;
      angle = chain_phase[slot][c] - 6.283185307 * real'(tone) * chain_delay[slot][c] / 16.0;
      word[24 * c +: 12] = clip12(chain_level[slot][c] * $cos(angle) + real'(random_range(-20, 20)));
      word[24 * c + 12 +: 12] = clip12(chain_level[slot][c] * $sin(angle) + real'(random_range(-20, 20)));
    end
    noise = slot_noise[slot] + random_range(-8, 8);
    word[103:96] = 8'(noise < 0 ? 0 : noise);
    return word;
  endfunction

  function automatic tone_word_t random_word();
    tone_word_t word;
    for (int c = 0; c < 8; c++) word[12 * c +: 12] = 12'($urandom);
    word[103:96] = 8'(random_range(0, 160));
    return word;
  endfunction

  function automatic definition_t random_definition();
    definition_t value;
    value = 16'($urandom);
    if (value[3:0] == 4'd0) value[3:0] = 4'(random_range(1, 15));
    return value;
  endfunction

  // core side monitor
  real core_times[$];
  bit est_ready_log[$];
  bit req_ready_log[$];
  bit dec_valid_log[$];

  typedef struct {
    int slot;
    int tag;
    longint handshake;
    int delay;
    decision_t base;
  } request_t;

  request_t outstanding[$];
  int next_delay = -1;
  int tag_count = 0;
  int decisions = 0;
  bit est_taken = 1'b0;
  bit req_taken = 1'b0;
  longint est_edge = 0;
  longint req_edge = 0;
  longint decision_edge = 0;

  // slot words seen by the last two requests, for the read monitor
  tone_word_t seen_words[2][256];
  int seen_slot[2];
  int request_count = 0;

  function automatic void take_estimate();
    words[est_slot][est_tone] = est_data;
    written[est_slot][est_tone] = 1'b1;
    est_taken = 1'b1;
    est_edge = core_cycle;
  endfunction

  function automatic void take_request();
    request_t record;
    record.slot = int'(req_slot);
    record.tag = int'(req_tag);
    record.handshake = core_cycle;
    record.delay = next_delay;
    record.base = model_decision(record.slot);
    outstanding.push_back(record);
    for (int k = 0; k < 256; k++) seen_words[request_count % 2][k] = words[record.slot][k];
    seen_slot[request_count % 2] = record.slot;
    request_count++;
    req_taken = 1'b1;
    req_edge = core_cycle;
  endfunction

  function automatic void take_decision();
    request_t record;
    decision_t got;
    decision_t expected;
    longint decided;
    decided = core_cycle - 1;
    decision_edge = decided;
    if (outstanding.size() == 0) begin
      fail($sformatf("decision hyp %0d snr %0d tag %0d with no request outstanding", dec_hyp, dec_snr, dec_tag));
      return;
    end
    record = outstanding.pop_front();
    got.hyp = dec_hyp;
    got.snr = dec_snr;
    expected = apply_offset(record.base, offset_value);
    if (got !== expected)
      fail($sformatf("request tag %0d slot %0d: decision hyp %0d snr %0d, the model gives hyp %0d snr %0d",
                     record.tag, record.slot, got.hyp, got.snr, expected.hyp, expected.snr));
    if (dec_tag !== 8'(record.tag)) fail($sformatf("decision tag %0d, expected %0d", dec_tag, record.tag));
    if (record.delay >= 0) begin
      if (decided != record.handshake + 1 + record.delay + READ_TO_DECISION)
        fail($sformatf("request tag %0d accepted at edge %0d: decision at edge %0d, expected %0d", record.tag,
                       record.handshake, decided, record.handshake + 1 + record.delay + READ_TO_DECISION));
    end else if (decided - record.handshake < 533 || decided - record.handshake > 541) begin
      fail($sformatf("request tag %0d: latency %0d cycles, outside 533 to 541", record.tag, decided - record.handshake));
    end
    decisions++;
    if (verbose) note($sformatf("decision tag %0d slot %0d hyp %0d snr %0d at edge %0d", record.tag, record.slot, got.hyp,
                                got.snr, decided));
  endfunction

  always @(posedge core_clk) begin : core_monitor
    core_cycle++;
    core_times.push_back($realtime);
    est_ready_log.push_back(est_ready === 1'b1);
    req_ready_log.push_back(req_ready === 1'b1);
    dec_valid_log.push_back(dec_valid === 1'b1);
    if (est_valid && est_ready === 1'b1) take_estimate();
    if (req_valid && req_ready === 1'b1) take_request();
    if (dec_valid === 1'b1) take_decision();
  end

  // values sampled at a core edge
  function automatic bit est_ready_at(longint at);
    return est_ready_log[at - 1];
  endfunction

  function automatic bit req_ready_at(longint at);
    return req_ready_log[at - 1];
  endfunction

  function automatic bit dec_valid_at(longint at);
    return dec_valid_log[at - 1];
  endfunction

  function automatic longint first_core_edge_after(real when);
    int i;
    i = core_times.size() - 1;
    while (i >= 0 && core_times[i] > when) i--;
    return longint'(i + 2);
  endfunction

  // bus side monitor
  real bus_times[$];

  always @(posedge hclk) begin : bus_monitor
    bus_edge++;
    bus_times.push_back($realtime);
  end

  function automatic longint first_bus_edge_after(real when);
    int i;
    i = bus_times.size() - 1;
    while (i >= 0 && bus_times[i] > when) i--;
    return longint'(i + 2);
  endfunction

  // stimulus, each task entered at a falling edge of its clock
  task automatic core_idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic put_estimate(int slot, int tone, tone_word_t word);
    int waited;
    est_slot = 3'(slot);
    est_tone = 8'(tone);
    est_data = word;
    est_valid = 1'b1;
    est_taken = 1'b0;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!est_taken && waited < 2000);
    if (!est_taken) fail("estimate never accepted");
    est_valid = 1'b0;
  endtask

  task automatic put_request(int slot, int delay);
    int waited;
    tag_count = (tag_count + 1) % 256;
    req_slot = 3'(slot);
    req_tag = 8'(tag_count);
    req_valid = 1'b1;
    req_taken = 1'b0;
    next_delay = delay;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!req_taken && waited < 2000);
    if (!req_taken) fail("request never accepted");
    req_valid = 1'b0;
  endtask

  task automatic wait_decisions();
    int waited;
    waited = 0;
    while (outstanding.size() > 0 && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (outstanding.size() > 0) begin
      fail($sformatf("%0d requests without a decision", outstanding.size()));
      outstanding.delete();
    end
  endtask

  task automatic fill_slot(int slot);
    for (int k = 0; k < 256; k++) put_estimate(slot, k, channel_word(slot, k));
  endtask

  // bus transfers
  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    longint address_edge;
    bit taken;
    int waits;
    bit error;
    bit cut;
    logic [31:0] rdata;
  } bus_result_t;

  bit bus_sampled = 1'b0;
  real bus_sample_time = 0.0;

  // The address phase is driven at once, so the caller picks the edge that samples it.
  task automatic bus_access_now(bit write, logic [7:0] addr, logic [31:0] wdata, output bus_result_t result);
    result.write = write;
    result.addr = addr;
    result.wdata = wdata;
    result.taken = 1'b0;
    result.waits = 0;
    result.error = 1'b0;
    result.cut = 1'b0;
    result.rdata = '0;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    bus_sampled = 1'b0;
    @(posedge hclk);
    result.taken = ahb_hreadyout === 1'b1;
    bus_sample_time = $realtime;
    bus_sampled = 1'b1;
    @(negedge hclk);
    result.address_edge = bus_edge;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    if (!result.taken) begin
      fail($sformatf("address phase of 0x%02h not taken, hreadyout low", addr));
      return;
    end
    if (write) ahb_hwdata = wdata;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        result.cut = 1'b1;
        break;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown hreadyout or hresp");
      if (ahb_hreadyout === 1'b1) begin
        result.error = ahb_hresp === 1'b1;
        result.rdata = ahb_hrdata;
        break;
      end
      if (ahb_hresp !== 1'b1) result.waits++;
      if (result.waits > 100) begin
        fail($sformatf("transfer of 0x%02h stalled for 100 cycles", addr));
        break;
      end
    end
    @(negedge hclk);
  endtask

  task automatic bus_access(bit write, logic [7:0] addr, logic [31:0] wdata, output bus_result_t result);
    @(negedge hclk);
    bus_access_now(write, addr, wdata, result);
  endtask

  // Wait states of a crossing from idle in release 2.2. A read raises the request at its launch
  // edge and a write four bus cycles later. The core half acknowledges at the fifth core edge
  // after the request for a read and at the fourth for a write, and the wait states end at the
  // third bus edge after the acknowledge.
  function automatic int crossing_waits(bit write, longint address_edge, longint launch_edge);
    longint request_edge;
    longint acknowledge_edge;
    longint seen_edge;
    request_edge = write ? launch_edge + 4 : launch_edge;
    acknowledge_edge = first_core_edge_after(bus_times[request_edge - 1]) + (write ? 3 : 4);
    seen_edge = first_bus_edge_after(core_times[acknowledge_edge - 1]);
    return int'(seen_edge + 2 - address_edge);
  endfunction

  function automatic string access_name(bus_result_t result);
    string what;
    if (result.addr == OFFSET_ADDR) what = "SNR_OFFSET";
    else what = $sformatf("DEF%0d", result.addr / 4);
    return {result.write ? "write of " : "read of ", what};
  endfunction

  // an OKAY access with the wait states of release 2.2, launched at the edge after its address
  // phase unless launch_edge is given
  function automatic void check_access(bus_result_t result, longint launch_edge = 0, int extra = 0);
    string what;
    int expected;
    int limit;
    what = access_name(result);
    if (!result.taken || result.cut) return;
    if (result.error) begin
      fail({what, ": ERROR, expected OKAY"});
      return;
    end
    expected = crossing_waits(result.write, result.address_edge, launch_edge > 0 ? launch_edge : result.address_edge + 1);
    limit = (result.write ? WRITE_WAIT_LIMIT : READ_WAIT_LIMIT) + extra;
    if (result.waits != expected)
      fail($sformatf("%s: %0d wait states, release 2.2 takes %0d at this phase", what, result.waits, expected));
    if (result.waits > limit) fail($sformatf("%s: %0d wait states, above %0d", what, result.waits, limit));
    if (!result.write) begin
      logic [15:0] value;
      if (result.rdata[31:16] !== 16'd0) fail($sformatf("%s: bits 31:16 read 0x%04h", what, result.rdata[31:16]));
      if (result.addr == OFFSET_ADDR) value = {8'd0, offset_value};
      else value = defs[result.addr / 4];
      if (result.rdata[15:0] !== value)
        fail($sformatf("%s: read 0x%04h, expected 0x%04h", what, result.rdata[15:0], value));
    end
  endfunction

  // the shadow follows every write that ended with OKAY
  function automatic void note_write(bus_result_t result);
    if (!result.write || !result.taken || result.cut || result.error) return;
    if (result.addr == OFFSET_ADDR) offset_value = result.wdata[7:0];
    else defs[result.addr / 4] = result.wdata[15:0];
  endfunction

  task automatic bus_gap();
    repeat (BUS_GAP) @(negedge hclk);
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    bus_result_t result;
    bus_access(1'b1, addr, data, result);
    check_access(result);
    note_write(result);
    bus_gap();
  endtask

  task automatic read_register(logic [7:0] addr);
    bus_result_t result;
    bus_access(1'b0, addr, $urandom, result);
    check_access(result);
    bus_gap();
  endtask

  task automatic program_definitions();
    for (int h = 0; h < 48; h++) write_register(8'(4 * h), {16'($urandom), random_definition()});
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    clocks_running = 1'b1;
    repeat (12) @(negedge hclk);
    hresetn = 1'b1;
    while (core_cycle < 30) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_idle(40);
  endtask

  task automatic stop_all();
    @(negedge core_clk);
    core_idle(STOP_CYCLES);
  endtask

  // ports around a lone request, whose first read is at edge H + 1 + delay
  function automatic void check_lone_request(longint handshake, int delay);
    longint first_read;
    first_read = handshake + 1 + delay;
    for (longint e = handshake + 1; e < first_read; e++)
      if (est_ready_at(e)) fail($sformatf("est_ready high at edge %0d, before the first read at %0d", e, first_read));
    if (!est_ready_at(first_read)) fail($sformatf("est_ready low at the first read, edge %0d", first_read));
    for (longint e = handshake + 1; e < first_read + READY_READ; e++)
      if (req_ready_at(e)) begin
        fail($sformatf("req_ready high at edge %0d, before read %0d at edge %0d", e, READY_READ, first_read + READY_READ));
        break;
      end
    if (!req_ready_at(first_read + READY_READ))
      fail($sformatf("req_ready low at read %0d, edge %0d", READY_READ, first_read + READY_READ));
    for (longint e = handshake + 1; e <= first_read + READ_TO_DECISION + 1; e++)
      if (dec_valid_at(e) != (e == first_read + READ_TO_DECISION + 1))
        fail($sformatf("dec_valid %0d at edge %0d, the decision register loads at edge %0d", dec_valid_at(e), e,
                       first_read + READ_TO_DECISION));
  endfunction

  // a tone word for the slot that moves the decision of its next request
  function automatic tone_word_t moving_word(int slot, int tone);
    decision_t unchanged;
    tone_word_t word;
    model_load(slot);
    unchanged = pick_winner();
    for (int i = 0; i < 200; i++) begin
      word = random_word();
      if (decision_with_word(slot, tone, word) != unchanged) return word;
    end
    fail($sformatf("bench: no word for tone %0d moves the decision of slot %0d", tone, slot));
    return word;
  endfunction

  // idle_first_cycle
  task automatic test_idle_first_cycle();
    logic [7:0] order[4][4];
    order = '{'{0, 1, 2, 3}, '{1, 0, 3, 2}, '{2, 3, 0, 1}, '{3, 2, 1, 0}};
    new_channel(1, 1'b1);
    new_channel(3, 1'b1);
    power_up();
    for (int s = 0; s < 4; s++) fill_slot(s);
    program_definitions();
    write_register(OFFSET_ADDR, {24'($urandom), 8'(random_range(-20, 20))});
    for (int round = 0; round < 4; round++) begin
      int slot;
      int other;
      bit same;
      int tone;
      int h;
      definition_t value;
      logic [7:0] offset;
      tone_word_t word;
      longint stretch_end;
      real stretch_time;
      longint est_first;
      longint req_first;
      bus_result_t results[4];
      slot = round;
      same = round % 2;
      other = same ? slot : (slot + 1) % 4;
      tone = random_range(0, 255);
      h = random_range(0, 47);
      value = random_definition();
      offset = 8'(random_range(-30, 30));

      // traffic, then the stretch
      @(negedge core_clk);
      put_request((slot + 2) % 4, 0);
      put_estimate(other, random_range(0, 255), channel_word(other, 0));
      wait_decisions();
      bus_gap();
      word = moving_word(other, tone);
      stop_all();

      stretch_end = core_cycle;
      stretch_time = $realtime;
      fork
        begin
          put_estimate(other, tone, word);
          est_first = est_edge;
        end
        begin
          put_request(slot, same ? 1 : 0);
          req_first = req_edge;
        end
        begin
          for (int i = 0; i < 4; i++) begin
            case (order[round][i])
              0: bus_access(1'b1, 8'(4 * h), {16'($urandom), value}, results[i]);
              1: bus_access(1'b0, 8'(4 * h), $urandom, results[i]);
              2: bus_access(1'b1, OFFSET_ADDR, {24'($urandom), offset}, results[i]);
              default: bus_access(1'b0, OFFSET_ADDR, $urandom, results[i]);
            endcase
            check_access(results[i]);
            note_write(results[i]);
            bus_gap();
          end
        end
      join
      if (est_first != stretch_end + 1 || req_first != stretch_end + 1)
        fail($sformatf("estimate taken at edge %0d and request at edge %0d, both offered from edge %0d", est_first,
                       req_first, stretch_end + 1));
      if (bus_times[results[0].address_edge - 1] > stretch_time + 1.5 * bus_period)
        fail("bench: the first bus transfer missed the first bus cycle after the stretch");
      wait_decisions();
      check_lone_request(req_first, same ? 1 : 0);
      note($sformatf("round %0d: estimate and request at edge %0d, decision at edge %0d, bus waits %0d %0d %0d %0d",
                     round, req_first, decision_edge, results[0].waits, results[1].waits, results[2].waits,
                     results[3].waits));
    end
  endtask

  // probes of the registers that the resets clear
`ifndef GATING_PORTS_ONLY
  wire [16*48-1:0] definition_regs;
  wire [64*32-1:0] lane_copies;
  wire [8*32-1:0] lane_stages;
  wire [7:0] tile_flags;
  wire [7:0] sram_reads;

  for (genvar n = 0; n < 48; n++) begin : definition_probe
    assign definition_regs[16 * n +: 16] = dut.u_definitions.entry[n].value;
  end

`define TILE_PROBES(T) \
  assign tile_flags[T] = |{dut.u_tile``T.tone_valid, dut.u_tile``T.tone_start, dut.u_tile``T.tone_first, \
    dut.u_tile``T.tone_last, dut.u_tile``T.tone_pass, dut.u_tile``T.upd_valid, dut.u_tile``T.first_stage, \
    dut.u_tile``T.last_stage, dut.u_tile``T.pass_stage, dut.u_tile``T.best_ready, dut.u_tile``T.best_found, \
    dut.u_tile``T.east_best_valid, dut.u_tile``T.east_best_found}; \
  for (genvar l = 0; l < 4; l++) begin : tile``T``_lanes \
    assign lane_copies[64 * (4 * T + l) +: 64] = {dut.u_tile``T.lane[l].u_lane.active_pass1, \
      dut.u_tile``T.lane[l].u_lane.active_pass0, dut.u_tile``T.lane[l].u_lane.staging_pass1, \
      dut.u_tile``T.lane[l].u_lane.staging_pass0}; \
    assign lane_stages[8 * (4 * T + l) +: 8] = dut.u_tile``T.lane[l].u_lane.live_stage; \
  end

`define SRAM_PROBE(S) \
  assign sram_reads[S] = dut.u_sram``S.enable & ~dut.u_sram``S.write;

  `TILE_PROBES(0)
  `TILE_PROBES(1)
  `TILE_PROBES(2)
  `TILE_PROBES(3)
  `TILE_PROBES(4)
  `TILE_PROBES(5)
  `TILE_PROBES(6)
  `TILE_PROBES(7)
  `SRAM_PROBE(0)
  `SRAM_PROBE(1)
  `SRAM_PROBE(2)
  `SRAM_PROBE(3)
  `SRAM_PROBE(4)
  `SRAM_PROBE(5)
  `SRAM_PROBE(6)
  `SRAM_PROBE(7)

  // the staging copies that a definition reaches, 0 where no lane holds it
  function automatic definition_t staging_copy(int h);
    int tile;
    int lane;
    int pass;
    pass = h / 32;
    tile = (h % 32) / 4;
    lane = h % 4;
    return lane_copies[64 * (4 * tile + lane) + 16 * pass +: 16];
  endfunction
`endif

  function automatic void check_core_cleared();
    string left;
    left = "";
    if ({dec_valid, dec_hyp, dec_snr, dec_tag} !== 23'd0) left = {left, " decision_register"};
`ifndef GATING_PORTS_ONLY
    if (definition_regs !== '0) left = {left, " definitions"};
    if (dut.u_definitions.snr_offset !== 8'd0) left = {left, " SNR_OFFSET"};
    if (dut.u_snr_offset.offset !== 8'd0) left = {left, " offset_stage_copy"};
    if ({dut.u_definitions.written_valid, dut.u_definitions.delayed_valid, dut.u_definitions.update_valid} !== 3'd0)
      left = {left, " update_word"};
    if ({dut.u_ingest.ingest_valid, dut.u_ingest.hold_valid} !== 2'd0) left = {left, " ingest_and_hold"};
    if ({dut.u_sequencer.waiting, dut.u_sequencer.read_select, dut.u_sequencer.pair_valid,
         dut.u_sequencer.group_valid} !== 11'd0) left = {left, " sequencer"};
    if ({dut.u_sequencer.launch_valid, dut.u_sequencer.launch_start, dut.u_sequencer.launch_first,
         dut.u_sequencer.launch_last} !== 4'd0) left = {left, " launch_register"};
    if ({dut.u_tag_queue.push_stage, dut.u_tag_queue.count} !== 5'd0) left = {left, " tag_queue"};
    if (dut.u_row_merge.merged_valid !== 1'b0) left = {left, " row_merge"};
    if ({dut.u_snr_convert.valid_b, dut.u_snr_convert.valid_c, dut.u_snr_convert.out_valid,
         dut.u_snr_convert.out_hyp, dut.u_snr_convert.out_snr, dut.u_snr_convert.out_tag} !== 25'd0)
      left = {left, " search_result"};
    if ({dut.u_bridge.u_core.cfg_valid, dut.u_bridge.u_core.read_wait, dut.u_bridge.u_core.acknowledge} !== 3'd0)
      left = {left, " bridge_core_half"};
    for (int t = 0; t < 8; t++) begin
      if (tile_flags[t] !== 1'b0) left = {left, $sformatf(" tile%0d_valid_bits", t)};
      if (lane_copies[256 * t +: 256] !== '0) left = {left, $sformatf(" tile%0d_lane_copies", t)};
      if (lane_stages[32 * t +: 32] !== '0) left = {left, $sformatf(" tile%0d_lane_stages", t)};
    end
`endif
    if (left != "") fail({"after the core reset, not cleared:", left});
  endfunction

  function automatic void check_fabric_cleared();
    string left;
    left = "";
    if ({ahb_hreadyout, ahb_hresp} !== 2'b10) left = {left, " response"};
`ifndef GATING_PORTS_ONLY
    if ({dut.u_bridge.u_fabric.request, dut.u_bridge.u_fabric.address_valid, dut.u_bridge.u_fabric.write_settle} !== 6'd0)
      left = {left, " fabric_half"};
    if ({dut.u_bridge.u_core.cfg_valid, dut.u_bridge.u_core.read_wait, dut.u_bridge.u_core.acknowledge} !== 3'd0)
      left = {left, " bridge_core_half"};
`endif
    if (left != "") fail({"in the fabric reset, not cleared:", left});
  endfunction

`ifndef GATING_PORTS_ONLY
  // what a fabric reset leaves alone, with h_open allowed either of two values
  function automatic void check_kept(int h_open, definition_t other);
    string changed;
    changed = "";
    for (int h = 0; h < 48; h++) begin
      definition_t value;
      value = definition_regs[16 * h +: 16];
      if (value !== defs[h] && !(h == h_open && value === other)) changed = {changed, $sformatf(" DEF%0d", h)};
      if (staging_copy(h) !== value) changed = {changed, $sformatf(" lane_copy_of_DEF%0d", h)};
    end
    if (dut.u_definitions.snr_offset !== offset_value) changed = {changed, " SNR_OFFSET"};
    if (dut.u_snr_offset.offset !== offset_value) changed = {changed, " offset_stage_copy"};
    if (changed != "") fail({"changed by the fabric reset:", changed});
  endfunction
`endif

  // bus responses, for the reset windows
  bit hreadyout_log[$];
  bit hresp_log[$];

  always @(posedge hclk) begin : response_log
    hreadyout_log.push_back(ahb_hreadyout === 1'b1);
    hresp_log.push_back(ahb_hresp === 1'b1);
  end

  task automatic core_reset_pulse(output longint first_low, output longint first_high);
    core_rst_n = 1'b0;
    first_low = core_cycle + 1;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    first_high = core_cycle + 1;
  endtask

  task automatic fabric_reset_pulse(output longint first_low, output longint first_high);
    hresetn = 1'b0;
    first_low = bus_edge + 1;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    first_high = bus_edge + 1;
  endtask

  // traffic that leaves the definitions, the offset and a decision known
  task automatic restore(int slot);
    program_definitions();
    write_register(OFFSET_ADDR, {24'($urandom), 8'(random_range(-20, 20))});
    @(negedge core_clk);
    put_request(slot, 0);
    wait_decisions();
  endtask

  // reset_alone
  task automatic core_reset_round(bit busy);
    longint first_low;
    longint first_high;
    bus_result_t crossing;
    bus_result_t first;
    bus_result_t second;
    bit running;
    int h;
    h = random_range(0, 47);
    running = 1'b0;
    crossing.taken = 1'b0;
    @(negedge core_clk);
    if (busy) begin
      put_request(1, 0);
      core_idle(200);
    end
    bus_sampled = 1'b0;
    fork
      begin
        if (busy) begin
          bus_access(1'b1, 8'(4 * h), {16'($urandom), random_definition()}, crossing);
          note($sformatf("core reset from edge %0d cut a write of DEF%0d, which ended in %s", first_low, h,
                         crossing.error ? "an error" : "OKAY"));
        end
        wait (running);
        // within three bus cycles of the core leaving reset either response is allowed
        bus_access(1'b0, OFFSET_ADDR, $urandom, first);
        if (!first.error) check_access(first);
        bus_gap();
        bus_access(1'b0, 8'(4 * h), $urandom, second);
        check_access(second);
        bus_gap();
      end
      begin
        if (busy) begin
          // the write raises its request five bus edges after its address phase, and the core
          // logic enters reset three core edges after the pin is first sampled low
          wait (bus_sampled);
          while ($realtime < bus_sample_time + 4.5 * bus_period) @(negedge core_clk);
        end
        core_reset_pulse(first_low, first_high);

        // decisions whose register would load after edge n+2 never leave
        while (outstanding.size() > 0 &&
               outstanding[$].handshake + 1 + outstanding[$].delay + READ_TO_DECISION > first_low + 2)
          void'(outstanding.pop_back());
        for (int i = 0; i < 48; i++) defs[i] = '0;
        offset_value = 8'd0;

        core_idle(3);
        check_core_cleared();
        running = 1'b1;
        fork
          put_estimate(2, random_range(0, 255), channel_word(2, 0));
          put_request(3, 0);
        join
      end
    join
    if (est_edge != first_high + 3 || req_edge != first_high + 3)
      fail($sformatf("after the core reset released at edge %0d: estimate taken at %0d, request at %0d, expected %0d",
                     first_high, est_edge, req_edge, first_high + 3));
    for (longint e = first_low + 3; e <= first_high + 2; e++)
      if (est_ready_at(e) || req_ready_at(e)) fail($sformatf("est_ready or req_ready high at edge %0d in the core reset", e));
    if (!est_ready_at(first_high + 3) || !req_ready_at(first_high + 3))
      fail($sformatf("est_ready or req_ready low at edge %0d, the first after the core reset", first_high + 3));
    for (longint e = first_low + 4; e <= first_high + 3; e++)
      if (dec_valid_at(e)) fail($sformatf("dec_valid high at edge %0d in the core reset", e));
    wait_decisions();
    check_lone_request(req_edge, 0);
    for (int i = 0; i < 4; i++) read_register(8'(4 * random_range(0, 47)));
  endtask

  task automatic fabric_reset_round(bit busy);
    longint first_low;
    longint first_high;
    bus_result_t crossing;
    bus_result_t first;
    int h;
    definition_t old_value;
    definition_t new_value;
    int lead;
    h = random_range(0, 47);
    old_value = defs[h];
    new_value = random_definition();
    lead = random_range(1, 4);
    if (busy) begin
      @(negedge core_clk);
      put_request(2, 0);
      core_idle(150);
      bus_sampled = 1'b0;
      fork
        bus_access(1'b1, 8'(4 * h), {16'($urandom), new_value}, crossing);
        begin
          wait (bus_sampled);
          repeat (lead) @(negedge hclk);
          fabric_reset_pulse(first_low, first_high);
        end
      join
      if (!crossing.cut) fail($sformatf("bench: the write of DEF%0d ended before the fabric reset", h));
    end else begin
      @(negedge hclk);
      fabric_reset_pulse(first_low, first_high);
    end
    check_fabric_cleared();
    for (longint e = first_low + 4; e < first_high; e++)
      if (!hreadyout_log[e - 1] || hresp_log[e - 1])
        fail($sformatf("hreadyout %0d hresp %0d at bus edge %0d in the fabric reset", hreadyout_log[e - 1], hresp_log[e - 1], e));

    // a read in the first cycle after the reset, a request and an estimate beside it
    fork
      begin
        bus_access_now(1'b0, 8'(4 * h), $urandom, first);
        if (first.address_edge != first_high) fail("bench: the first transfer missed the first edge after the reset");
        if (busy) begin
          if (first.rdata[15:0] === new_value) defs[h] = new_value;
          note($sformatf("fabric reset %0d bus cycles into a write of DEF%0d: the write was %s", lead, h,
                         defs[h] == new_value && new_value != old_value ? "applied" : "dropped"));
        end
        check_access(first, first_high + 3, RELEASE_WAITS);
        bus_gap();
      end
      begin
        @(negedge core_clk);
        put_estimate(3, random_range(0, 255), channel_word(3, 1));
      end
    join
    wait_decisions();
    core_idle(20);
`ifdef GATING_PORTS_ONLY
    // what the fabric reset kept, read over the bus
    read_register(OFFSET_ADDR);
    for (int i = 0; i < 48; i++) read_register(8'(4 * i));
`else
    check_kept(h, old_value);
`endif
    write_register(OFFSET_ADDR, {24'($urandom), 8'(random_range(-20, 20))});
    read_register(OFFSET_ADDR);
    @(negedge core_clk);
    put_request(3, 0);
    wait_decisions();
  endtask

  task automatic test_reset_alone();
    power_up();
    for (int s = 0; s < 4; s++) fill_slot(s);
    restore(0);
    stop_all();
    core_reset_round(1'b0);
    restore(0);
    core_reset_round(1'b1);
    restore(1);
    stop_all();
    fabric_reset_round(1'b0);
    fabric_reset_round(1'b1);
  endtask

  // definition_while_stopped
  // Two weak definitions stay enabled, and each round enables one more hypothesis, in another
  // tile each time, with a value that moves the decision.
  task automatic test_definition_while_stopped();
    int hyps[6];
    int previous;
    hyps = '{1, 14, 19, 30, 33, 46};
    previous = -1;
    power_up();
    fill_slot(0);
    fill_slot(1);
    for (int h = 0; h < 48; h++) defs[h] = '0;

    // the weakest single chain over both slots for the two that stay enabled
    begin
      int weakest;
      int weakest_sum;
      weakest = 0;
      weakest_sum = 0;
      for (int c = 0; c < 4; c++) begin
        int sum;
        sum = 1 << 30;
        for (int slot = 0; slot < 2; slot++) begin
          model_load(slot);
          if (hypothesis_sum(16'(1 << c)) < sum) sum = hypothesis_sum(16'(1 << c));
        end
        if (sum > weakest_sum) begin
          weakest = c;
          weakest_sum = sum;
        end
      end
      for (int h = 0; h < 48; h++)
        write_register(8'(4 * h), h == 0 || h == 47 ? {28'd0, 4'(1 << weakest)} : 32'd0);
    end
    foreach (hyps[round]) begin
      int slot;
      int h;
      decision_t unchanged;
      definition_t value;
      bit found;
      slot = round % 2;
      h = hyps[round];
      if (previous >= 0) write_register(8'(4 * previous), 32'd0);
      previous = h;
      @(negedge core_clk);
      put_request(1 - slot, 0);
      wait_decisions();
      bus_gap();
      stop_all();

      model_load(slot);
      unchanged = pick_winner();
      found = 1'b0;
      for (int i = 0; i < 400 && !found; i++) begin
        value = random_definition();
        found = decision_with_definition(h, value) != unchanged;
      end
      if (!found) fail($sformatf("bench: no definition of hypothesis %0d moves the decision of slot %0d", h, slot));
      write_register(8'(4 * h), {16'($urandom), value});
      if (round % 2 == 0) stop_all();
      else @(negedge core_clk);
`ifndef GATING_PORTS_ONLY
      if (staging_copy(h) !== value)
        fail($sformatf("DEF%0d written while the tiles were stopped: lane copy 0x%04h, expected 0x%04h", h, staging_copy(h),
                       value));
`endif
      put_request(slot, 0);
      wait_decisions();
    end
  endtask

  // estimate_into_stopped_slot
  task automatic test_estimate_into_stopped_slot();
    for (int s = 0; s < 8; s++) new_channel(s, 1'b1);
    power_up();
    for (int s = 0; s < 8; s++) fill_slot(s);
    program_definitions();
    for (int round = 0; round < 8; round++) begin
      int slot;
      int other;
      int count;
      slot = round;
      other = (slot + 3) % 8;
      @(negedge core_clk);
      put_request(other, 0);
      wait_decisions();
      stop_all();
      count = round % 4 == 2 ? 2 : 1;
      if (round % 4 == 3) begin
        // another slot is being read while this one is written
        put_request(other, 0);
        core_idle(100);
      end
      for (int i = 0; i < count; i++) begin
        int tone;
        tone = random_range(0, 255);
        put_estimate(slot, tone, moving_word(slot, tone));
      end
      wait_decisions();
      if (round % 4 == 1) core_idle(3);
      else stop_all();
      put_request(slot, 0);
      wait_decisions();
    end
  endtask

`ifndef GATING_PORTS_ONLY
  // sram_read_use
  // The tone that tiles 0 and 4 take at edge X must be the read mux input of edge X-2, from a
  // read of the request's SRAM at edge X-3. Stale data held by a gated SRAM fails this.
  bit read_monitor = 1'b0;
  bit [7:0] reads_seen[4];
  tone_word_t sram_data_seen[4][8];
  int launch_request = -1;
  int launch_count = 0;
  int launches_checked = 0;
  longint read_edge = 0;

  always @(posedge core_clk) begin : read_check
    longint at;
    read_edge++;
    at = read_edge;
    if (read_monitor && dut.launch_valid === 1'b1) begin
      int slot;
      int tone;
      int ring;
      if (dut.launch_start === 1'b1) begin
        launch_request++;
        launch_count = 0;
      end
      ring = launch_request % 2;
      slot = seen_slot[ring];
      tone = launch_count % 256;
      if (!reads_seen[(at - 3) % 4][slot])
        fail($sformatf("tone %0d of pass %0d reached the tiles at edge %0d without a read of SRAM %0d at edge %0d", tone,
                       launch_count / 256, at, slot, at - 3));
      else if (dut.launch_data !== sram_data_seen[(at - 2) % 4][slot])
        fail($sformatf("tone %0d of pass %0d at the tiles at edge %0d is not the read data of SRAM %0d at edge %0d", tone,
                       launch_count / 256, at, slot, at - 2));
      if (dut.launch_data !== seen_words[ring][tone])
        fail($sformatf("tone %0d of pass %0d from slot %0d launched as %h, the slot holds %h", tone, launch_count / 256,
                       slot, dut.launch_data, seen_words[ring][tone]));
      launch_count++;
      launches_checked++;
    end
    reads_seen[at % 4] = sram_reads;
    for (int i = 0; i < 8; i++) sram_data_seen[at % 4][i] = dut.sram_data[104 * i +: 104];
  end

  task automatic test_sram_read_use();
    int slots[6];
    power_up();
    for (int s = 0; s < 8; s++) fill_slot(s);
    program_definitions();
    write_register(OFFSET_ADDR, {24'($urandom), 8'(random_range(-20, 20))});
    read_monitor = 1'b1;

    // lone requests, each after every gate has closed
    for (int i = 0; i < 3; i++) begin
      stop_all();
      put_request((3 * i + 1) % 8, 0);
      wait_decisions();
    end

    // requests back to back, with estimates to every slot beside them
    slots = '{5, 5, 2, 7, 0, 2};
    fork
      foreach (slots[i]) put_request(slots[i], -1);
      begin
        core_idle(300);
        for (int i = 0; i < 400; i++) begin
          int slot;
          slot = random_range(0, 7);
          put_estimate(slot, random_range(0, 255), channel_word(slot, i % 256));
          if (i % 7 == 0) core_idle(random_range(1, 40));
        end
      end
    join
    wait_decisions();

    // estimates for a stopped slot just ahead of its request
    stop_all();
    fork
      begin
        put_estimate(6, random_range(0, 255), random_word());
        put_estimate(6, random_range(0, 255), random_word());
      end
      begin
        core_idle(1);
        put_request(6, 1);
      end
    join
    wait_decisions();
    read_monitor = 1'b0;
    note($sformatf("%0d launched tones traced to their SRAM reads", launches_checked));
    if (launches_checked != 512 * request_count)
      fail($sformatf("bench: %0d launched tones traced, %0d requests", launches_checked, request_count));
  endtask

  // gates_hold
  task automatic test_gates_hold();
    int slots[5];
    power_up();
    gate_watch_on = 1'b1;
    for (int s = 0; s < 8; s++) begin
      fill_slot(s);
      core_idle(30);
    end
    program_definitions();
    write_register(OFFSET_ADDR, {24'($urandom), 8'(random_range(-20, 20))});
    read_register(OFFSET_ADDR);
    read_register(8'(4 * random_range(0, 47)));

    // lone requests with idle cycles between them
    for (int s = 0; s < 8; s++) begin
      @(negedge core_clk);
      put_request(s, 0);
      wait_decisions();
      core_idle(random_range(5, 60));
    end

    // requests back to back, with estimates beside them
    slots = '{3, 3, 6, 1, 6};
    fork
      foreach (slots[i]) put_request(slots[i], -1);
      for (int i = 0; i < 300; i++) begin
        int slot;
        slot = random_range(0, 7);
        put_estimate(slot, random_range(0, 255), channel_word(slot, i % 256));
        if (i % 5 == 0) core_idle(random_range(1, 60));
      end
    join
    wait_decisions();

    // each reset in traffic
    restore(4);
    core_reset_round(1'b1);
    restore(5);
    fabric_reset_round(1'b1);
    stop_all();

    gate_watch_on = 1'b0;
    gate_watch_done = 1'b1;
    @(negedge core_clk);
    if (gates_watched != GATE_COUNT)
      fail($sformatf("%0d clock gates watched, expected %0d", gates_watched, GATE_COUNT));
    note($sformatf("%0d clock gates watched, %0d seen open and %0d seen shut", gates_watched, gates_opened, gates_shut));
  endtask
`endif

  // watchdog
  initial begin : watchdog
    while ($realtime < watchdog_ns) #(1000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle_first_cycle";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    bus_phase = 0.05 + real'($urandom % 2400) / 1000.0;
    for (int s = 0; s < 8; s++) begin
      new_channel(s);
      for (int k = 0; k < 256; k++) begin
        written[s][k] = 1'b0;
        words[s][k] = '0;
      end
    end
    for (int h = 0; h < 48; h++) defs[h] = '0;
    load_tables("tests/cases");
    if (!tables_valid()) fail("mapping or log table did not load from tests/cases");
    $display("test %s, seed %0d, core period %0.4f ns, hclk phase %0.3f ns", test_name, seed, core_period, bus_phase);

    case (test_name)
      "idle_first_cycle": test_idle_first_cycle();
      "reset_alone": test_reset_alone();
      "definition_while_stopped": test_definition_while_stopped();
      "estimate_into_stopped_slot": test_estimate_into_stopped_slot();
`ifdef GATING_PORTS_ONLY
      "sram_read_use", "gates_hold": fail({test_name, " reads registers inside the design, so it can't run on the ports alone"});
`else
      "sram_read_use": test_sram_read_use();
      "gates_hold": test_gates_hold();
`endif
      default: fail({"unknown test ", test_name});
    endcase

    if (clocks_running) core_idle(20);
    if (outstanding.size() > 0) fail($sformatf("%0d requests without a decision at the end", outstanding.size()));
    $display("summary: %0d decisions, %0.0f ns simulated", decisions, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
