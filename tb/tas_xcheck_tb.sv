`timescale 1ns/1ps

module tas_xcheck_tb;
  localparam int CORE_RESET_CYCLES = 18;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_CHECK_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit checking = 1'b0;
  int core_checks = 0;
  int bus_checks = 0;
  int unknowns = 0;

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

  // Every register starts unknown. The inputs are idle and known from the first edge.
  tas dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .hclk(hclk),
      .hresetn(hresetn),
      .est_valid(1'b0),
      .est_ready(est_ready),
      .est_slot(3'd0),
      .est_tone(8'd0),
      .est_data(104'd0),
      .req_valid(1'b0),
      .req_ready(req_ready),
      .req_slot(3'd0),
      .req_tag(8'd0),
      .dec_valid(dec_valid),
      .dec_hyp(dec_hyp),
      .dec_snr(dec_snr),
      .dec_tag(dec_tag),
      .ahb_hsel(1'b0),
      .ahb_haddr(8'd0),
      .ahb_htrans(2'b00),
      .ahb_hwrite(1'b0),
      .ahb_hsize(3'd2),
      .ahb_hwdata(32'd0),
      .ahb_hready(1'b1),
      .ahb_hrdata(ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp(ahb_hresp),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out)
  );

  always #0.4464 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // control outputs, once both resets have been released
  always @(posedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({est_ready, req_ready, dec_valid})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("%0.2f ns: core outputs unknown, est_ready %b req_ready %b dec_valid %b", $realtime, est_ready, req_ready, dec_valid);
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      bus_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("%0.2f ns: bus outputs unknown, ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // both resets at their minimum lengths, from the first edge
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
    checking = 1'b1;
    repeat (CORE_CHECK_CYCLES) @(posedge core_clk);
    $display("checked %0d core edges and %0d bus edges, %0d with an unknown control output", core_checks, bus_checks,
             unknowns);
    if (unknowns) $error("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end
endmodule
