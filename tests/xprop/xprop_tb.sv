// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_HALF = 0.625;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime REG_HALF = 10.0;
  localparam realtime CORE_DELAY = 0.2;
  localparam realtime REG_DELAY = 2.0;
  localparam int      RESET_LENGTH = 32;
  localparam int      CSR_RESET_LENGTH = 4;
  localparam int      ACCESS_LIMIT = 16;

`ifdef XPROP_UNITS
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
  logic            csr_ack;
  logic [31:0]     csr_rdata;
  logic            clk_core;
  logic            clk_half;
  logic            clk_quarter;
  logic            rst_core_n;
  logic            rst_half_n;
  logic            rst_quarter_n;
  logic [7:0]      cfg_port_enable;
  logic            cfg_parity_en;
  logic [6:0]      cfg_node_id;
  logic [7:0][15:0] sts_parity_errors;
  logic [7:0][15:0] sts_retries;

  // Give every status register its own value
  for (genvar port = 0; port < 8; port++) begin : g_status
    assign sts_parity_errors[port] = 16'h0E00 + 16'(port);
    assign sts_retries[port] = 16'h0B00 + 16'(port);
  end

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
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .cfg_port_enable   (cfg_port_enable),
    .cfg_parity_en     (cfg_parity_en),
    .cfg_node_id       (cfg_node_id),
    .sts_link_up       (8'hA5),
    .sts_rpl_tx_up     (1'b1),
    .sts_rpl_rx_up     (1'b0),
    .sts_parity_errors (sts_parity_errors),
    .sts_retries       (sts_retries)
  );

  task automatic quiet_links();
  endtask

  task automatic answer_links();
  endtask

  // List the control outputs
  task automatic check_outputs();
    check_known("eib_clk", eib_clk);
    check_known("csr_ack", csr_ack);
    check_known("rst_core_n", rst_core_n);
    check_known("rst_half_n", rst_half_n);
    check_known("rst_quarter_n", rst_quarter_n);
    check_known("cfg_port_enable", cfg_port_enable);
    check_known("cfg_parity_en", cfg_parity_en);
    check_known("cfg_node_id", cfg_node_id);
  endtask

  localparam int OUTPUTS = 8;
`else
  `include "csa_top_signals.svh"

  csa_top dut (.*);

  `define XPROP_CHI_CHECK(n) \
    check_known(`"chi``n``_rxlinkactiveack`", chi``n``_rxlinkactiveack); \
    check_known(`"chi``n``_txlinkactivereq`", chi``n``_txlinkactivereq); \
    check_known(`"chi``n``_rxreqlcrdv`", chi``n``_rxreqlcrdv); \
    check_known(`"chi``n``_rxrsplcrdv`", chi``n``_rxrsplcrdv); \
    check_known(`"chi``n``_rxdatlcrdv`", chi``n``_rxdatlcrdv); \
    check_known(`"chi``n``_txrspflitv`", chi``n``_txrspflitv); \
    check_known(`"chi``n``_txsnpflitv`", chi``n``_txsnpflitv); \
    check_known(`"chi``n``_txdatflitv`", chi``n``_txdatflitv);

  `define XPROP_CHI_ANSWER(n) \
    chi``n``_rxlinkactivereq <= 1'b1; \
    chi``n``_txlinkactiveack <= chi``n``_txlinkactivereq;

  // Bring every link up as the fabric and the emulator interface block would
  task automatic answer_links();
    `XPROP_CHI_ANSWER(0)
    `XPROP_CHI_ANSWER(1)
    `XPROP_CHI_ANSWER(2)
    `XPROP_CHI_ANSWER(3)
    `XPROP_CHI_ANSWER(4)
    `XPROP_CHI_ANSWER(5)
    `XPROP_CHI_ANSWER(6)
    `XPROP_CHI_ANSWER(7)
    rpl_rx_linkactivereq <= 1'b1;
    rpl_tx_linkactiveack <= rpl_tx_linkactivereq;
  endtask

  // List the control outputs
  task automatic check_outputs();
    `XPROP_CHI_CHECK(0)
    `XPROP_CHI_CHECK(1)
    `XPROP_CHI_CHECK(2)
    `XPROP_CHI_CHECK(3)
    `XPROP_CHI_CHECK(4)
    `XPROP_CHI_CHECK(5)
    `XPROP_CHI_CHECK(6)
    `XPROP_CHI_CHECK(7)
    check_known("rpl_tx_linkactivereq", rpl_tx_linkactivereq);
    check_known("rpl_tx_valid", rpl_tx_valid);
    check_known("rpl_tx_data_valid", rpl_tx_data_valid);
    check_known("rpl_rx_linkactiveack", rpl_rx_linkactiveack);
    check_known("rpl_rx_rspcrd", rpl_rx_rspcrd);
    check_known("rpl_rx_snpcrd", rpl_rx_snpcrd);
    check_known("rpl_rx_snpcrd_port", rpl_rx_snpcrd_port);
    check_known("csr_ack", csr_ack);
    check_known("eib_clk", eib_clk);
  endtask

  localparam int OUTPUTS = 73;
`endif

  bit      checking;
  bit      links_up;
  int      samples;
  int      unknown_samples;
  int      access_errors;
  int      slowest_access;
  int      names_seen;
  realtime first_unknown[string];
  bit      listed[string];

  // Drive the clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = !core_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_HALF);
      reg_clk = !reg_clk;
    end
  end

  // Note one output and whether it is known
  function automatic void check_known(string name, logic [7:0] value);
    if (!listed.exists(name)) begin
      listed[name] = 1'b1;
      names_seen++;
    end
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
        $error("xprop: %s unknown at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  // Sample the outputs on both clocks
  always @(posedge core_clk) begin
    if (checking) begin
      samples++;
      check_outputs();
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      check_known("csr_ack", csr_ack);
    end
  end

  // Answer the link handshakes
  always @(posedge core_clk) begin
    if (links_up) begin
      answer_links();
    end
  end

  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
    #(CORE_DELAY);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) begin
      @(posedge reg_clk);
    end
    #(REG_DELAY);
  endtask

  // Make one register access through the four-phase handshake
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    reg_cycles(1);
    csr_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < 4 * ACCESS_LIMIT);
    rdata = csr_rdata;
    if (cycles > slowest_access) begin
      slowest_access = cycles;
    end
    if (cycles > ACCESS_LIMIT) begin
      access_errors++;
      $error("xprop: access to 0x%02h took %0d reg_clk cycles", address, cycles);
    end
    #(REG_DELAY);
    csr_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b0 && cycles < 4 * ACCESS_LIMIT);
    if (csr_ack !== 1'b0) begin
      access_errors++;
      $error("xprop: acknowledge of 0x%02h never fell", address);
    end
    #(REG_DELAY);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, address, 32'h00000000, rdata);
    if (rdata !== expected) begin
      access_errors++;
      $error("xprop: read 0x%02h gave 0x%08h, expected 0x%08h", address, rdata, expected);
    end
  endtask

  task automatic write(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, address, wdata, rdata);
  endtask

  initial begin
    int failed;
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");

    // Start with known inputs and core_rst_n high long enough to clear the stop sequencer
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 8'h00;
    csr_wdata = 32'h00000000;
    quiet_links();
    core_cycles(8);

    // Reset both sides at their minimum lengths
    if (skip_reset) begin
      $display("xprop: %0.3f ns: core_rst_n left high", $realtime);
    end else begin
      $display("xprop: %0.3f ns: core_rst_n low for %0d cycles", $realtime, RESET_LENGTH);
      core_rst_n = 1'b0;
    end
    fork
      begin
        core_cycles(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
      begin
        reg_cycles(CSR_RESET_LENGTH);
        csr_rst_n = 1'b1;
      end
    join
    $display("xprop: %0.3f ns: both resets released, checking %0d control outputs", $realtime, OUTPUTS);
    checking = 1'b1;

    // Bring the links up and run
    links_up = 1'b1;
    core_cycles(256);

    // Exercise the register port
    $display("xprop: %0.3f ns: register accesses", $realtime);
    expect_read(8'h00, 32'hC5A00001);
    expect_read(8'h04, 32'h000001FF);
    expect_read(8'h08, 32'h00000010);
    write(8'h30, 32'h5A5A0FF0);
    expect_read(8'h30, 32'h5A5A0FF0);
    write(8'h00, 32'h00000000);
    expect_read(8'h00, 32'hC5A00001);
    expect_read(8'h34, 32'h00000000);
`ifdef XPROP_UNITS
    expect_read(8'h0C, 32'h000001A5);
    expect_read(8'h1C, 32'h0B030E03);
    write(8'h08, 32'hFFFFFF22);
    expect_read(8'h08, 32'h00000022);
    write(8'h04, 32'hFFFFFE5A);
    expect_read(8'h04, 32'h0000005A);
    if (cfg_node_id !== 7'h22 || cfg_port_enable !== 8'h5A || cfg_parity_en !== 1'b0) begin
      access_errors++;
      $error("xprop: configuration outputs do not follow the writes");
    end
`endif
    core_cycles(64);

    // Report
    failed = 0;
    $display("xprop: %0d control outputs sampled in %0d core_clk cycles, %0d unknown samples", names_seen, samples,
             unknown_samples);
    foreach (first_unknown[name]) begin
      $display("xprop: %s first unknown at %0.3f ns", name, first_unknown[name]);
      failed++;
    end
    $display("xprop: slowest register access %0d reg_clk cycles, %0d access errors", slowest_access, access_errors);
    if (names_seen != OUTPUTS) begin
      $error("xprop: %0d outputs listed, %0d expected", names_seen, OUTPUTS);
      failed++;
    end
    if (access_errors != 0) begin
      failed++;
    end
    $display("xprop: %0d passed, %0d failed", names_seen + 1 - failed, failed);
    if (failed != 0) begin
      $error("xprop: FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(50us);
    $fatal(1, "xprop: timed out");
  end

endmodule
