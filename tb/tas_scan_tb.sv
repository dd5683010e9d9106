`timescale 1ns/1ps

module tas_scan_tb;
`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay unknown. With scan_en high every scan flop takes SI, so an unknown
  // that reaches a chain shows a fault.
`ifdef SCAN_TOP
  tas dut (
      .core_clk(clock),
      .hclk(clock),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );
`else
  tas_tile dut (
      .core_clk(clock),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );
`endif

  int limit = 20000;
  int flushed[CHAINS];
  int length[CHAINS];
  int checked[CHAINS];
  int wrong[CHAINS];
  logic [PATTERN_BITS-1:0] pattern[CHAINS];
  logic [31:0] lfsr = 32'h1;

  task automatic shift_once();
    #5 clock = 1'b1;
    #5 clock = 1'b0;
  endtask

  function automatic logic next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  initial begin
    int cycle;
    int done;
    int failed;
    void'($value$plusargs("limit=%d", limit));

    // flush with zeros until every output is known
    foreach (flushed[c]) flushed[c] = -1;
    for (cycle = 0; cycle < limit; cycle++) begin
      shift_once();
      done = 0;
      foreach (flushed[c]) begin
        if (flushed[c] < 0 && !$isunknown(scan_out[c])) flushed[c] = cycle + 1;
        if (flushed[c] >= 0) done++;
      end
      if (done == CHAINS) break;
    end

    // Each chain takes its own random pattern, led by a one, behind the zeros. The first
    // change at the output gives the length, and every later bit must follow the pattern,
    // inverted when the length is odd.
    foreach (pattern[c]) begin
      pattern[c][0] = 1'b1;
      for (int k = 1; k < PATTERN_BITS; k++) pattern[c][k] = next_bit();
      length[c] = 0;
      checked[c] = 0;
      wrong[c] = 0;
    end
    for (cycle = 0; cycle < limit + PATTERN_BITS; cycle++) begin
      foreach (scan_in[c]) scan_in[c] = cycle < PATTERN_BITS ? pattern[c][cycle] : 1'b0;
      shift_once();
      done = 0;
      foreach (scan_in[c]) begin
        if (flushed[c] < 0) begin
          done++;
          continue;
        end
        if (length[c] == 0 && scan_out[c] !== (flushed[c] % 2 == 1)) length[c] = cycle + 1;
        if (length[c] > 0 && cycle + 1 - length[c] < PATTERN_BITS) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][cycle + 1 - length[c]] ^ (length[c] % 2 == 1))) wrong[c]++;
        end
        if (length[c] > 0 && checked[c] == PATTERN_BITS) done++;
      end
      if (done == CHAINS) break;
    end

    failed = 0;
    foreach (flushed[c]) begin
      $display("chain %0d: flush %0d, length %0d, %0d of %0d pattern bits right, %s", c, flushed[c],
               length[c], checked[c] - wrong[c], PATTERN_BITS, length[c] % 2 ? "inverted" : "direct");
      if (flushed[c] < 0 || length[c] != flushed[c] || checked[c] != PATTERN_BITS || wrong[c] != 0) failed++;
    end
    if (failed) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end
endmodule
