// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  // Chain figures traced from the netlist
  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int PATTERN_BITS = 96;
  localparam int REPORT_EVERY = 1000;
  localparam int SHOWN_MISMATCHES = 5;

  logic              scan_clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // The root, bypass and reg_clk muxes put scan_clk on every clock net. reg_clk
  // is held low, so a chain through the register port shifts only if scan_clk
  // reaches its reg_clk registers.
  csa_top dut (
    .core_clk   (1'b0),
    .scan_clk   (scan_clk),
    .reg_clk    (1'b0),
    .core_rst_n (1'b0),
    .csr_rst_n  (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // The top bypasses the dividers in shift mode, so all three clock ports carry scan_clk
  csa_port dut (
    .core_clk      (scan_clk),
    .half_clk      (scan_clk),
    .quarter_clk   (scan_clk),
    .core_rst_n    (1'b0),
    .half_rst_n    (1'b0),
    .quarter_rst_n (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Build the pattern: 0011 0101 four times, then a one walking through eight bytes
  function automatic logic pattern_bit(int index);
    int position = index % PATTERN_BITS;
    if (position < 32) begin
      return (position % 8) inside {2, 3, 5, 7};
    end
    return ((position - 32) % 8) == ((position - 32) / 8);
  endfunction

  // Give each scan input its own phase of the pattern, so that crossed chains show
  function automatic logic stream_bit(int source, int cycle);
    return pattern_bit(cycle + 3 * source);
  endfunction

  int longest;
  int cycles;
  int compared [CHAINS];
  int unknown [CHAINS];
  int mismatches [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      compared[chain] = 0;
      unknown[chain] = 0;
      mismatches[chain] = 0;
      $display("scan: chain %0d from scan_in[%0d], %0d flops, %s", chain, CHAIN_SOURCE[chain],
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "not inverted");
    end
    cycles = longest + PATTERN_BITS;

    // Enter shift mode with the clock low
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int source = 0; source < CHAINS; source++) begin
      scan_in[source] = stream_bit(source, 0);
    end
    #(PERIOD / 2);

    // Shift: the chains take scan_in at each rising edge, and scan_out is
    // sampled and scan_in changed at the falling edge after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, cycle);
      end
      for (int source = 0; source < CHAINS; source++) begin
        scan_in[source] = stream_bit(source, cycle + 1);
      end
      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan: %0d of %0d shift cycles", cycle + 1, cycles);
      end
      #(PERIOD / 2);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= PATTERN_BITS && unknown[chain] == CHAIN_LENGTH[chain] - 1) begin
        $display("scan: chain %0d passed, %0d bits compared after %0d unknown", chain, compared[chain], unknown[chain]);
      end else begin
        $display("scan: chain %0d FAILED, %0d of %0d bits wrong, %0d unknown before the stream (%0d expected)",
                 chain, mismatches[chain], compared[chain], unknown[chain], CHAIN_LENGTH[chain] - 1);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

  // Compare one scan output with its input stream, delayed by the chain length.
  // Before the first bit arrives the output must still be unknown, which shows
  // that no flop of the chain was skipped.
  task automatic check_output(int chain, int cycle);
    int first = CHAIN_LENGTH[chain] - 1;
    logic expected;
    logic seen = scan_out[chain];
    if (cycle < first) begin
      if (seen === 1'bx) begin
        unknown[chain]++;
      end
      return;
    end
    expected = stream_bit(CHAIN_SOURCE[chain], cycle - first) ^ CHAIN_INVERTED[chain][0];
    compared[chain]++;
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= SHOWN_MISMATCHES) begin
        $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
      end
    end
  endtask

endmodule
