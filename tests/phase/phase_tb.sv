// Divided-clock phase testbench

`timescale 1ns/1ps

module phase_tb;

  import phase_pkg::*;

  localparam realtime CORE_HALF = 0.625;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime REG_HALF = 10.0;
  localparam realtime INPUT_DELAY = 0.2;
  localparam realtime EIB_PHASE = 2.5;
  localparam int      RESET_LENGTH = 32;

`ifdef PHASE_UNITS
  localparam int PARTITIONS = 1;

  logic            core_clk;
  logic            reg_clk;
  logic            scan_clk;
  logic            core_rst_n;
  logic            test_mode;
  logic            scan_en;
  logic            eib_clk;
  logic            csr_rst_n;
  logic            csr_req;
  logic            csr_write;
  logic [7:0]      csr_addr;
  logic [31:0]     csr_wdata;
  logic            clk_core;
  logic            clk_half;
  logic            clk_quarter;
  logic            rst_core_n;
  logic            rst_half_n;
  logic            rst_quarter_n;

  csa_clock_units dut (
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .eib_clk           (eib_clk),
    .clk_core          (clk_core),
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .rst_core_n        (rst_core_n),
    .rst_half_n        (rst_half_n),
    .rst_quarter_n     (rst_quarter_n),
    .csr_rst_n         (csr_rst_n),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (),
    .csr_rdata         (),
    .cfg_port_enable   (),
    .cfg_parity_en     (),
    .cfg_node_id       (),
    .sts_link_up       (8'h00),
    .sts_rpl_tx_up     (1'b0),
    .sts_rpl_rx_up     (1'b0),
    .sts_parity_errors ('0),
    .sts_retries       ('0)
  );

  bind csa_clock_units phase_probe u_phase_probe (
    .core_clk      (clk_core),
    .half_clk      (clk_half),
    .quarter_clk   (clk_quarter),
    .core_rst_n    (rst_core_n),
    .half_rst_n    (rst_half_n),
    .quarter_rst_n (rst_quarter_n)
  );

  task automatic quiet_links();
  endtask
`else
  localparam int PARTITIONS = 8;

  `include "csa_top_signals.svh"

  csa_top dut (.*);

  bind csa_port phase_probe u_phase_probe (.*);
`endif

  bit      core_running;
  bit      scan_running;
  bit      watch_eib;
  realtime eib_edge = -1.0;
  realtime eib_shortest_high = 1.0e9;
  realtime eib_shortest_low = 1.0e9;
  realtime eib_stop;
  realtime eib_shortest_stop = 1.0e9;
  int      eib_resets;
  int      eib_errors;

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

  // Watch eib_clk for short phases
  always @(eib_clk) begin
    realtime now;
    realtime phase;
    now = $realtime;
    if (watch_eib) begin
      if (eib_clk !== 1'b0 && eib_clk !== 1'b1) begin
        eib_errors++;
        $error("eib_clk unknown at %0.3f ns", now);
      end else if (eib_edge >= 0.0) begin
        phase = now - eib_edge;
        if (phase < EIB_PHASE - tolerance) begin
          eib_errors++;
          $error("eib_clk %s phase of %0.3f ns ends at %0.3f ns", eib_clk ? "low" : "high", phase, now);
        end
        if (eib_clk === 1'b0 && phase < eib_shortest_high) begin
          eib_shortest_high = phase;
        end
        if (eib_clk === 1'b1 && phase < eib_shortest_low) begin
          eib_shortest_low = phase;
        end
        if (eib_clk === 1'b1 && core_rst_n === 1'b0 && phase > eib_stop) begin
          eib_stop = phase;
        end
      end
    end
    eib_edge = watch_eib ? now : -1.0;
  end

  // Step to just after a core_clk edge
  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
    #(INPUT_DELAY);
  endtask

  // Hold core_rst_n low for a number of core_clk edges
  task automatic reset_pulse(int length);
    $display("phase: %0.3f ns: core_rst_n low for %0d cycles", $realtime, length);
    eib_stop = 0.0;
    core_rst_n = 1'b0;
    core_cycles(length);
    core_rst_n = 1'b1;
    if (watch_eib) begin
      eib_resets++;
      if (eib_stop < 4.0 * core_period - tolerance) begin
        eib_errors++;
        $error("eib_clk held low for only %0.3f ns in reset", eib_stop);
      end
      if (eib_stop < eib_shortest_stop) begin
        eib_shortest_stop = eib_stop;
      end
    end
  endtask

  // Run after a release long enough for every domain to leave reset
  task automatic run_after_reset();
    core_cycles(64);
  endtask

  // Enter shift mode, load arbitrary clock unit state and leave again
  task automatic shift_and_leave(bit reset_low, int shift_cycles);
    functional = 1'b0;
    watch_eib = 1'b0;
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
      @(posedge scan_clk);
    end
    @(negedge scan_clk);
    scan_running = 1'b0;
    #(5.0);
    scramble_bits = $urandom;
    $display("phase: %0.3f ns: clock unit state 0x%05h", $realtime, scramble_bits[16:0]);
    -> scramble;
    #(5.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(5.0);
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

  // Print the table
  function automatic int report();
    int failed;
    failed = 0;
    $display("phase: %s %6s %7s %11s %10s %13s %7s %17s %7s %6s", pad("partition", 22), "resets", "ordered",
             "after shift", "half rises", "quarter rises", "skew ps", "reset edges c/h/q", "stop ns", "errors");
    foreach (rows[i]) begin
      $display("phase: %s %6d %7d %11d %10d %13d %7.1f %9d/%3d/%3d %7.3f %6d", pad(rows[i].path, 22), rows[i].resets,
               rows[i].releases_in_order, rows[i].releases_after_shift, rows[i].half_edges, rows[i].quarter_edges,
               1000.0 * rows[i].worst_skew,
               rows[i].core_reset_edges, rows[i].half_reset_edges, rows[i].quarter_reset_edges,
               rows[i].shortest_stop, rows[i].errors);
      if (rows[i].errors != 0 || rows[i].releases_after_shift == 0 || rows[i].releases_in_order != rows[i].resets) begin
        failed++;
      end
    end
    $display("phase: eib_clk shortest high %0.3f ns, shortest low %0.3f ns, held low at least %0.3f ns in %0d resets, %0d errors",
             eib_shortest_high, eib_shortest_low, eib_shortest_stop, eib_resets, eib_errors);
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
    void'($urandom(seed));
    core_cycles(8);

    // Reset from power-up
    $display("phase: %0.3f ns: power-up reset", $realtime);
    functional = 1'b1;
    after_shift = 1'b0;
    reset_pulse(RESET_LENGTH);
    run_after_reset();
    watch_eib = 1'b1;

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
    after_shift = 1'b1;
    for (int exit = 0; exit < 4; exit++) begin
      shift_and_leave(exit == 1, 13 + exit);
      if (exit != 1) begin
        core_cycles(3 * exit);
      end
      functional = 1'b1;
      reset_pulse(RESET_LENGTH);
      run_after_reset();
    end

    // Reset once more from functional mode
    after_shift = 1'b0;
    watch_eib = 1'b1;
    @(posedge eib_clk);
    core_cycles(1);
    reset_pulse(RESET_LENGTH);
    run_after_reset();

    failed = report();
    if (rows.size() != PARTITIONS) begin
      $error("phase: %0d partitions probed, %0d expected", rows.size(), PARTITIONS);
      failed++;
    end
    if (eib_errors != 0 || eib_resets == 0) begin
      failed++;
    end
    $display("phase: %0d passed, %0d failed", rows.size() + 1 - failed, failed);
    if (failed != 0) begin
      $error("phase: FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(200us);
    $fatal(1, "phase: timed out");
  end

endmodule
