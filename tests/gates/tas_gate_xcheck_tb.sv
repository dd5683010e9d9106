`timescale 1ns/1ps

package gate_watch;
  bit checking = 1'b0;
  int gates = 0;
  int checks = 0;
  int unknowns = 0;
endpackage

// Bound to the kit's clock gate cell, so it watches every gate of the RTL and of a netlist.
// The enable counts at each rising edge of the gate's own clock, when the latch closes on it.
module tas_gate_monitor (
    input wire clk,
    input wire enable
);
  initial gate_watch::gates++;

  always @(posedge clk) begin
    if (gate_watch::checking) begin
      gate_watch::checks++;
      if ($isunknown(enable)) begin
        gate_watch::unknowns++;
        if (gate_watch::unknowns <= 10) $display("%0.2f ns: %m sees an unknown enable", $realtime);
      end
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R tas_gate_monitor u_gate_monitor (
    .clk(CLK),
    .enable(ENA)
);

module tas_gate_xcheck_tb;
  localparam int CORE_RESET_CYCLES = 18;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int GATES = 106;
  localparam int SLOT = 2;
  localparam int DECISION_TIMEOUT = 2000;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  bit failed = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic est_valid = 1'b0;
  logic [2:0] est_slot = 3'd0;
  logic [7:0] est_tone = 8'd0;
  logic [103:0] est_data = 104'd0;
  logic req_valid = 1'b0;
  logic [2:0] req_slot = 3'd0;
  logic [7:0] req_tag = 8'd0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = 8'd0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;

  wire est_ready;
  wire req_ready;
  wire dec_valid;
  wire [5:0] dec_hyp;
  wire [7:0] dec_snr;
  wire [7:0] dec_tag;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [8:0] scan_out;

  // Every register starts unknown. The bus has one slave, so its HREADY is the slave's own.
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
      .ahb_hsize(3'd2),
      .ahb_hwdata(ahb_hwdata),
      .ahb_hready(ahb_hreadyout),
      .ahb_hrdata(ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp(ahb_hresp),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out)
  );

  always #0.4167 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  task automatic bus_write(input logic [7:0] addr, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic estimate(input int tone);
    est_valid <= 1'b1;
    est_slot <= 3'(SLOT);
    est_tone <= 8'(tone);
    est_data <= {8'd40, {8{12'(tone * 37 + 5)}}};
    do @(posedge core_clk); while (est_ready !== 1'b1);
    est_valid <= 1'b0;
  endtask

  // both resets at their minimum lengths, then a slot, a definition, the offset and a request
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    @(posedge core_clk);
    gate_watch::checking = 1'b1;

    repeat (4) @(posedge core_clk);
    for (int tone = 0; tone < 256; tone++) estimate(tone);
    bus_write(8'h00, 32'h0000_0033);
    bus_write(8'h94, 32'h0000_5707);
    bus_write(8'hC0, 32'h0000_00F8);

    @(posedge core_clk);
    req_valid <= 1'b1;
    req_slot <= 3'(SLOT);
    req_tag <= 8'd9;
    do @(posedge core_clk); while (req_ready !== 1'b1);
    req_valid <= 1'b0;

    fork
      begin
        repeat (DECISION_TIMEOUT) @(posedge core_clk);
        $display("no decision within %0d cycles", DECISION_TIMEOUT);
        failed = 1'b1;
      end
      begin
        do @(posedge core_clk); while (dec_valid !== 1'b1);
        $display("decision hyp %0d snr %0d tag %0d", dec_hyp, dec_snr, dec_tag);
      end
    join_any
    disable fork;
    repeat (100) @(posedge core_clk);

    $display("checked %0d clock gates at %0d edges, %0d with an unknown enable", gate_watch::gates,
             gate_watch::checks, gate_watch::unknowns);
    if (gate_watch::gates != GATES) begin
      $display("found %0d clock gates, expected %0d", gate_watch::gates, GATES);
      failed = 1'b1;
    end
    if (gate_watch::unknowns || failed) $error("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end
endmodule
