// Divided-clock phase testbench on the final netlist

`timescale 1ns/1ps

// Divider nets of the netlist, found by the make target
`include "dividers.svh"

module phase_final_tb;

  import phase_final_pkg::*;

  localparam realtime CORE_HALF = 0.625;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime REG_HALF = 10.0;
  localparam realtime INPUT_DELAY = 0.2;
  localparam realtime DIVIDER_SAMPLE = 0.05;
  localparam int      RESET_LENGTH = 32;
  localparam int      PARTITIONS = 8;

  `include "csa_top_signals.svh"

  csa_top dut (.*);

  bind csa_port phase_final_probe u_phase_final_probe (.*);

  bit core_running;
  bit scan_running;
  int pulses;
  int stage_pulses[STAGES];
  int wrong_start;

  // Drive the clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = core_running ? !core_clk : 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF);
      scan_clk = scan_running ? !scan_clk : 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_HALF);
      reg_clk = !reg_clk;
    end
  end

  // Step to just after a core_clk edge
  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
    #(INPUT_DELAY);
  endtask

  // Hold the quarter_clk divider at its stopped value over its restart
  // The divider's input is forced for the one edge that would restart it, so
  // that it restarts a cycle behind half_clk as a divider started in the wrong
  // phase would. The restart is found one edge ahead, where the half_clk
  // divider has stood still and its input would now change it.
  task automatic hold_quarter_restart();
    logic half_before;
    int   steady;
    steady = 0;
    half_before = `PHASE_HALF_OUT ;
    repeat (24) begin
      @(posedge core_clk);
      #(DIVIDER_SAMPLE);
      steady = (`PHASE_HALF_OUT === half_before) ? steady + 1 : 0;
      half_before = `PHASE_HALF_OUT ;
      if (steady >= 3 && (`PHASE_HALF_D ^ `PHASE_DIVIDER_INVERTED) !== `PHASE_HALF_OUT) begin
        $display("phase: %0.3f ns: quarter_clk divider held back over its restart (+phase_wrong_start)", $realtime);
        force `PHASE_QUARTER_D = `PHASE_QUARTER_OUT ^ `PHASE_DIVIDER_INVERTED;
        @(posedge core_clk);
        #(DIVIDER_SAMPLE);
        release `PHASE_QUARTER_D ;
        return;
      end
    end
    $error("phase: no divider restart found in reset pulse %0d", pulses);
  endtask

  // Hold core_rst_n low for a number of core_clk edges
  task automatic reset_pulse(int length);
    pulses++;
    stage_pulses[stage]++;
    $display("phase: %0.3f ns: core_rst_n low for %0d cycles", $realtime, length);
    core_rst_n = 1'b0;
    unreset = 1'b0;
    if (pulses == wrong_start) begin
      fork
        hold_quarter_restart();
      join_none
    end
    core_cycles(length);
    core_rst_n = 1'b1;
  endtask

  // Run after a release long enough for every domain to leave reset
  task automatic run_after_reset();
    core_cycles(64);
  endtask

  // Enter shift mode, shift random bits into every chain and leave again
  task automatic shift_and_leave(bit reset_low, int shift_cycles);
    functional = 1'b0;
    @(negedge core_clk);
    core_running = 1'b0;
    #(5.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    if (reset_low) begin
      core_rst_n = 1'b0;
    end
    #(5.0);
    scan_running = 1'b1;
    repeat (shift_cycles) begin
      @(negedge scan_clk);
      scan_in = $urandom;
    end
    @(negedge scan_clk);
    scan_running = 1'b0;
    #(5.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(5.0);
    stage = 1;
    unreset = !reset_low;
    functional = 1'b1;
    core_running = 1'b1;
    #(INPUT_DELAY);
    $display("phase: %0.3f ns: left shift mode after %0d scan_clk cycles, core_rst_n %s", $realtime,
             shift_cycles, reset_low ? "low" : "high");
  endtask

  // Pad a name for the table
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Print the table and count the rows that fail
  function automatic int report();
    int    failed;
    string gaps;
    string stop;
    failed = 0;
    $display("phase: table");
    $display("phase: %s %s %6s %6s %7s %8s %6s %8s %5s %6s %7s %7s %5s %11s %6s", pad("partition", 9), pad("stage", 6),
             "core", "half", "quarter", "error_ps", "wrong", "restarts", "stop", "resets", "ordered", "unreset", "gaps",
             "edges_c/h/q", "errors");
    for (int part = 0; part < STAGES; part++) begin
      foreach (rows[i]) begin
        counts_t counts;
        counts = rows[i].counts[part];
        gaps = (counts.shortest_gap < 0) ? "-" : $sformatf("%0d-%0d", counts.shortest_gap, counts.longest_gap);
        stop = (counts.shortest_stop < 0) ? "-" : $sformatf("%0d", counts.shortest_stop);
        $display("phase: %s %s %6d %6d %7d %8.1f %6d %8d %5s %6d %7d %7d %5s %11s %6d", pad(rows[i].path, 9),
                 pad(part == 0 ? "reset" : "shift", 6), counts.core_edges, counts.half_edges, counts.quarter_edges,
                 1000.0 * counts.worst_error, counts.wrong_edges, counts.restarts, stop, counts.resets,
                 counts.releases_in_order, counts.unreset_releases, gaps,
                 $sformatf("%0d/%0d/%0d", counts.core_reset_edges, counts.half_reset_edges, counts.quarter_reset_edges),
                 counts.errors);
        if (counts.errors != 0 || counts.wrong_edges != 0 || counts.resets == 0 || counts.resets != stage_pulses[part]
            || counts.releases_in_order != counts.resets || counts.half_edges == 0 || counts.quarter_edges == 0
            || (part == 0 && counts.restarts == 0)) begin
          failed++;
        end
      end
    end
    return failed;
  endfunction

  initial begin
    int failed;
    int seed;

    // Start functional, with core_rst_n high long enough to clear the stop sequencer
    core_running = 1'b1;
    scan_running = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 8'h00;
    csr_wdata = 32'h00000000;
    quiet_links();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("phase_wrong_start=%d", wrong_start)) begin
      wrong_start = 0;
    end
    void'($urandom(seed));
    $display("phase: final netlist in zero delay: every clock edge at a partition's pins is judged against core_clk");
    $display("phase: at the same simulation time, so clock skew and insertion delay are left to the timing of the routed top");
    core_cycles(8);

    // Reset from power-up
    $display("phase: %0.3f ns: power-up reset", $realtime);
    stage = 0;
    functional = 1'b1;
    reset_pulse(RESET_LENGTH);
    run_after_reset();

    // Assert reset at each quarter_clk phase
    for (int length = RESET_LENGTH; length < RESET_LENGTH + 4; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(posedge eib_clk);
        core_cycles(phase);
        $display("phase: %0.3f ns: reset %0d core_clk cycles after a quarter_clk rise", $realtime, phase);
        reset_pulse(length);
        run_after_reset();
      end
    end

    // Leave shift mode, then reset
    for (int exit = 0; exit < 4; exit++) begin
      shift_and_leave(exit == 1, 13 + exit);
      if (exit != 1) begin
        core_cycles(3 * exit);
      end
      reset_pulse(RESET_LENGTH);
      run_after_reset();
    end

    // Reset once more from functional mode
    stage = 0;
    @(posedge eib_clk);
    core_cycles(1);
    reset_pulse(RESET_LENGTH);
    run_after_reset();

    failed = report();
    if (rows.size() != PARTITIONS) begin
      $error("phase: %0d partitions probed, %0d expected", rows.size(), PARTITIONS);
      failed++;
    end
    $display("phase: %0d rows passed, %0d failed", 2 * rows.size() - failed, failed);
    if (failed != 0) begin
      $error("phase: FAIL");
      $display("PHASE FAIL");
    end else begin
      $display("PHASE PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(200us);
    $fatal(1, "phase: timed out");
  end

endmodule
