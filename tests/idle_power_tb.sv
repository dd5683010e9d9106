`timescale 1ns/1ps

module idle_power_tb;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [7:0] OFFSET_ADDR = 8'hc0;
  localparam int CORE_RESET_CYCLES = 18;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int HYPOTHESES = 48;
  localparam int SLOTS = 8;
  localparam int TONES = 256;
  localparam int WAIT_LIMIT = 40;
  localparam int LATENCY_LIMIT = 544;

  // clocks
  real core_period = 0.8333;
  real bus_period = 2.5;
  real bus_phase = 0.3;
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
  logic [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // the slave is alone on the bus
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

  // run state
  int errors = 0;
  int seed = 1;
  real window_start = 6000.0;
  real window_length = 2100.0;
  bit window_open = 1'b0;
  bit started = 1'b0;
  bit traffic_done = 1'b0;
  int requests_sent = 0;
  int decisions = 0;
  int estimates_sent = 0;
  int bus_writes = 0;
  int max_waits = 0;
  longint core_edges = 0;
  longint window_core_edges = 0;
  longint window_bus_edges = 0;
  longint output_changes = 0;
  longint enabled_sram_cycles = 0;
  logic [7:0] sent_tags[$];
  longint sent_edges[$];
  logic [7:0] offset_value;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Edges are placed from a running real time, so that the mean periods are exact although
  // each edge is rounded to the picosecond.
  initial begin : core_clock
    real next_edge;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  initial begin : bus_clock
    real next_edge;
    next_edge = bus_phase;
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge = next_edge + bus_period / 2.0;
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (window_open) window_core_edges++;
  end

  always @(posedge hclk)
    if (window_open) window_bus_edges++;

  // decisions, taken between edges
  always @(negedge core_clk) begin
    if (core_rst_n && dec_valid === 1'b1) begin
      if ($isunknown({dec_hyp, dec_snr, dec_tag})) fail("decision with unknown bits");
      if (sent_tags.size() == 0) fail($sformatf("decision tag %0d with no request outstanding", dec_tag));
      else begin
        if (dec_tag !== sent_tags[0]) fail($sformatf("decision tag %0d, expected %0d", dec_tag, sent_tags[0]));
        if (core_edges - sent_edges[0] > LATENCY_LIMIT)
          fail($sformatf("decision tag %0d after %0d cycles", dec_tag, core_edges - sent_edges[0]));
        if (dec_hyp >= HYPOTHESES) fail($sformatf("decision tag %0d names hypothesis %0d with every one enabled", dec_tag, dec_hyp));
        void'(sent_tags.pop_front());
        void'(sent_edges.pop_front());
      end
      decisions++;
    end
  end

  // AHB-Lite master, driving between the bus edges
  task automatic bus_transfer(input logic [7:0] addr, input bit write, input logic [31:0] data, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1) fail("slave not ready for an address phase");
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    if (write) ahb_hwdata = data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits <= WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (waits > max_waits) max_waits = waits;
    if (waits > WAIT_LIMIT) fail($sformatf("transfer at 0x%02h stalled for %0d cycles", addr, waits));
    if (ahb_hresp !== 1'b0) fail($sformatf("transfer at 0x%02h ended with hresp %b", addr, ahb_hresp));
    @(negedge hclk);
    rdata = ahb_hrdata;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bus_transfer(addr, 1'b1, data, unused);
    bus_writes++;
  endtask

  task automatic program_bus();
    logic [31:0] value;
    for (int h = 0; h < HYPOTHESES; h++) begin
      value = $urandom;
      if (value[3:0] == 4'd0) value[3:0] = 4'(1 + $urandom % 15);
      write_register(8'(4 * h), value);
    end
    offset_value = 8'($urandom);
    write_register(OFFSET_ADDR, {24'($urandom), offset_value});
    bus_transfer(OFFSET_ADDR, 1'b0, 32'd0, value);
    if (value[7:0] !== offset_value) fail($sformatf("SNR_OFFSET reads 0x%02h after a write of 0x%02h", value[7:0], offset_value));
  endtask

  // every tone of every slot, one offer each core cycle
  task automatic fill_slots();
    int index;
    index = 0;
    while (index < SLOTS * TONES) begin
      @(negedge core_clk);
      est_valid = 1'b1;
      est_slot = 3'(index / TONES);
      est_tone = 8'(index % TONES);
      est_data = {$urandom, $urandom, $urandom, $urandom};
      // est_ready is registered, so its value now is the one the next edge samples
      if (est_ready === 1'b1) begin
        index++;
        estimates_sent++;
      end
    end
    @(negedge core_clk);
    est_valid = 1'b0;
  endtask

  task automatic request_slots();
    int slot;
    slot = 0;
    while (slot < SLOTS) begin
      @(negedge core_clk);
      req_valid = 1'b1;
      req_slot = 3'(slot);
      req_tag = 8'(8'h40 + slot);
      if (req_ready === 1'b1) begin
        sent_tags.push_back(req_tag);
        sent_edges.push_back(core_edges + 1);
        slot++;
        requests_sent++;
      end
    end
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  // outputs and requests, held in the window
  always @(est_ready or req_ready or dec_valid or dec_hyp or dec_snr or dec_tag or ahb_hrdata or ahb_hreadyout or
           ahb_hresp or scan_out) begin
    if (window_open) begin
      output_changes++;
      if (output_changes <= 10) fail("an output moved in the idle window");
    end
  end

  always @(negedge core_clk) begin
    if (window_open) begin
      if (req_ready !== 1'b1 || est_ready !== 1'b1) fail($sformatf("est_ready %b req_ready %b in the idle window", est_ready, req_ready));
      if (sent_tags.size() != 0) fail("a request is still outstanding in the idle window");
    end
  end

  initial begin : main
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("window_start_ns=%f", window_start));
    void'($value$plusargs("window_ns=%f", window_length));
    void'($urandom(seed));
    started = 1'b1;

    // both resets at their specified lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (8) @(negedge core_clk);
    if (est_ready !== 1'b1 || req_ready !== 1'b1) fail($sformatf("est_ready %b req_ready %b after reset", est_ready, req_ready));

    fork
      program_bus();
      fill_slots();
    join
    $display("%0.1f ns: %0d register writes, longest wait %0d bus cycles, %0d estimates", $realtime, bus_writes, max_waits,
             estimates_sent);
    request_slots();
    while (decisions < SLOTS && $realtime < window_start) @(negedge core_clk);
    $display("%0.1f ns: %0d requests, %0d decisions", $realtime, requests_sent, decisions);
    if (decisions != SLOTS) fail($sformatf("%0d decisions for %0d requests", decisions, requests_sent));
    else if ($realtime < window_start) traffic_done = 1'b1;
  end

  // The window is fixed in time, as the simulator writes the activity from its start.
  initial begin : window
    wait (started);
    #(window_start);
    if (!traffic_done) fail("the traffic ran into the idle window");
    window_open = 1'b1;
    #(window_length);
    window_open = 1'b0;
    $display("idle window %0.1f ns from %0.1f ns: %0d core edges, %0d bus edges, %0d output changes, %0d SRAM enables",
             window_length, window_start, window_core_edges, window_bus_edges, output_changes, enabled_sram_cycles);
    if (enabled_sram_cycles != 0) fail("an SRAM was enabled in the idle window");
    if (errors) $error("IDLE BENCH FAIL, %0d errors", errors);
    else $display("IDLE BENCH PASS");
    $finish;
  end
endmodule

// enables of each SRAM, watched in the window
module idle_sram_watch (input clk, input ce_in);
  always @(posedge clk)
    if (idle_power_tb.window_open && ce_in !== 1'b0) idle_power_tb.enabled_sram_cycles++;
endmodule

bind fakeram_256x128 idle_sram_watch sram_watch (.clk(clk), .ce_in(ce_in));
