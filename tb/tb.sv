// Ballet-CSA top-level testbench
`timescale 1ns/1ps

`define TB_CHI_SIGNALS(n) \
  logic         chi``n``_rxlinkactivereq; \
  logic         chi``n``_rxlinkactiveack; \
  logic         chi``n``_txlinkactivereq; \
  logic         chi``n``_txlinkactiveack; \
  logic         chi``n``_rxreqflitv; \
  logic [127:0] chi``n``_rxreqflit; \
  logic         chi``n``_rxreqlcrdv; \
  logic         chi``n``_rxrspflitv; \
  logic [63:0]  chi``n``_rxrspflit; \
  logic         chi``n``_rxrsplcrdv; \
  logic         chi``n``_rxdatflitv; \
  logic [383:0] chi``n``_rxdatflit; \
  logic         chi``n``_rxdatlcrdv; \
  logic         chi``n``_txrspflitv; \
  logic [63:0]  chi``n``_txrspflit; \
  logic         chi``n``_txrsplcrdv; \
  logic         chi``n``_txsnpflitv; \
  logic [95:0]  chi``n``_txsnpflit; \
  logic         chi``n``_txsnplcrdv; \
  logic         chi``n``_txdatflitv; \
  logic [383:0] chi``n``_txdatflit; \
  logic         chi``n``_txdatlcrdv;

`define TB_CHI_FABRIC(n) \
  chi_fabric #(.PORT(n)) u_fabric``n ( \
    .clk             (core_clk), \
    .rxlinkactivereq (chi``n``_rxlinkactivereq), \
    .rxlinkactiveack (chi``n``_rxlinkactiveack), \
    .txlinkactivereq (chi``n``_txlinkactivereq), \
    .txlinkactiveack (chi``n``_txlinkactiveack), \
    .rxreqflitv      (chi``n``_rxreqflitv), \
    .rxreqflit       (chi``n``_rxreqflit), \
    .rxreqlcrdv      (chi``n``_rxreqlcrdv), \
    .rxrspflitv      (chi``n``_rxrspflitv), \
    .rxrspflit       (chi``n``_rxrspflit), \
    .rxrsplcrdv      (chi``n``_rxrsplcrdv), \
    .rxdatflitv      (chi``n``_rxdatflitv), \
    .rxdatflit       (chi``n``_rxdatflit), \
    .rxdatlcrdv      (chi``n``_rxdatlcrdv), \
    .txrspflitv      (chi``n``_txrspflitv), \
    .txrspflit       (chi``n``_txrspflit), \
    .txrsplcrdv      (chi``n``_txrsplcrdv), \
    .txsnpflitv      (chi``n``_txsnpflitv), \
    .txsnpflit       (chi``n``_txsnpflit), \
    .txsnplcrdv      (chi``n``_txsnplcrdv), \
    .txdatflitv      (chi``n``_txdatflitv), \
    .txdatflit       (chi``n``_txdatflit), \
    .txdatlcrdv      (chi``n``_txdatlcrdv) \
  );

`define TB_RESET_QUIET(n) \
  (chi``n``_rxlinkactiveack === 1'b0 && chi``n``_txlinkactivereq === 1'b0 && \
   chi``n``_txrspflitv === 1'b0 && chi``n``_txsnpflitv === 1'b0 && chi``n``_txdatflitv === 1'b0 && \
   chi``n``_rxreqlcrdv === 1'b0 && chi``n``_rxrsplcrdv === 1'b0 && chi``n``_rxdatlcrdv === 1'b0)

`define TB_RESET_BITS(n) \
  {chi``n``_rxlinkactiveack, chi``n``_txlinkactivereq, chi``n``_txrspflitv, chi``n``_txsnpflitv, \
   chi``n``_txdatflitv, chi``n``_rxreqlcrdv, chi``n``_rxrsplcrdv, chi``n``_rxdatlcrdv}

`define TB_LINK_UP(n) \
  (chi``n``_rxlinkactiveack === 1'b1 && chi``n``_txlinkactivereq === 1'b1)

module tb;

  import csa_pkg::*;
  import csa_tb_pkg::*;
  import csa_scoreboard::*;

  // Clocks, resets and test control
  logic         core_clk;
  logic         reg_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         csr_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // CHI ports
  `TB_CHI_SIGNALS(0)
  `TB_CHI_SIGNALS(1)
  `TB_CHI_SIGNALS(2)
  `TB_CHI_SIGNALS(3)
  `TB_CHI_SIGNALS(4)
  `TB_CHI_SIGNALS(5)
  `TB_CHI_SIGNALS(6)
  `TB_CHI_SIGNALS(7)

  // Replay link
  logic         eib_clk;
  logic         rpl_tx_linkactivereq;
  logic         rpl_tx_linkactiveack;
  logic         rpl_tx_valid;
  logic [127:0] rpl_tx_hdr;
  logic         rpl_tx_data_valid;
  logic [511:0] rpl_tx_data;
  logic         rpl_tx_reqcrd;
  logic         rpl_tx_rspcrd;
  logic         rpl_rx_linkactivereq;
  logic         rpl_rx_linkactiveack;
  logic         rpl_rx_valid;
  logic [127:0] rpl_rx_hdr;
  logic         rpl_rx_data_valid;
  logic [511:0] rpl_rx_data;
  logic         rpl_rx_rspcrd;
  logic         rpl_rx_snpcrd;
  logic [2:0]   rpl_rx_snpcrd_port;

  // Register port
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  csa_top dut (.*);

  `TB_CHI_FABRIC(0)
  `TB_CHI_FABRIC(1)
  `TB_CHI_FABRIC(2)
  `TB_CHI_FABRIC(3)
  `TB_CHI_FABRIC(4)
  `TB_CHI_FABRIC(5)
  `TB_CHI_FABRIC(6)
  `TB_CHI_FABRIC(7)

  eib_home u_home (
    .eib_clk              (eib_clk),
    .rpl_tx_linkactivereq (rpl_tx_linkactivereq),
    .rpl_tx_linkactiveack (rpl_tx_linkactiveack),
    .rpl_tx_valid         (rpl_tx_valid),
    .rpl_tx_hdr           (rpl_tx_hdr),
    .rpl_tx_data_valid    (rpl_tx_data_valid),
    .rpl_tx_data          (rpl_tx_data),
    .rpl_tx_reqcrd        (rpl_tx_reqcrd),
    .rpl_tx_rspcrd        (rpl_tx_rspcrd),
    .rpl_rx_linkactivereq (rpl_rx_linkactivereq),
    .rpl_rx_linkactiveack (rpl_rx_linkactiveack),
    .rpl_rx_valid         (rpl_rx_valid),
    .rpl_rx_hdr           (rpl_rx_hdr),
    .rpl_rx_data_valid    (rpl_rx_data_valid),
    .rpl_rx_data          (rpl_rx_data),
    .rpl_rx_rspcrd        (rpl_rx_rspcrd),
    .rpl_rx_snpcrd        (rpl_rx_snpcrd),
    .rpl_rx_snpcrd_port   (rpl_rx_snpcrd_port)
  );

  reg_host u_host (
    .reg_clk    (reg_clk),
    .csr_rst_n  (csr_rst_n),
    .core_rst_n (core_rst_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  // Bound on a read's return path, in core_clk cycles from the eib_clk edge that launches its
  // CompData on the replay link to the fabric's sampling of the second DAT flit, step by step
  // as the specification's data buffer section counts it (idle + longest wait):
  //    4        the top registers the replay link input
  //    4 + 108  the replay receiver takes the line; two lines can wait ahead of it, the first
  //             finished at the latest 13 quarter_clk cycles later and the second 14 after that
  //    8 + 48   two beats, one per quarter_clk cycle, each written at most 12 half_clk cycles late
  //             (held back once at the notch, turned away once before the hold, then four partition
  //             writes on its macro), and the notification launched after the second
  //    2        the partition captures the notification
  //    4        the partition queues CompData and issues the read at the next half_clk edge
  //    4 + 128  the pair registers the read and reads; three reads of the port can be served
  //             first, 1 + 4 x 16 - 1 = 64 half_clk cycles in all
  //    2        the partition captures the words
  //    3        two DAT flits from core_clk registers, and the fabric samples the second
  // The bound is far above the idle 31 cycles; the specification gives the reasons. The
  // departure of the read's header is not bounded: no document bounds the drain's share
  // between the queues of one port.
  localparam int READ_RETURN_IDLE = 4 + 4 + 8 + 2 + 4 + 4 + 2 + 3;
  localparam int RECEIVER_WAIT = (13 + 14) * 4;
  parameter int READ_RETURN_BOUND = READ_RETURN_IDLE + RECEIVER_WAIT + 48 + 128;

  // A read that is the only line in the replay receiver and the only read of its port, and
  // whose beats are written before any other access reaches its pair, keeps only its own
  // wait at the head of the pair's queue (15 half_clk cycles) over the idle path
  localparam int LONE_READ_BOUND = READ_RETURN_IDLE + 2 * 15;

  // Such a read is read at its pair 26 cycles after the home sends it when nothing waits ahead
  // of it, and from the cycle in which it has waited 4 half_clk cycles the partition opens no
  // data transfer until the pair has served it. A DBIDResp chosen just before that cycle can
  // still reach the fabric up to 5 cycles later (the RSP register and three flits of other
  // classes), and the served read's data reaches the fabric 5 cycles after the pair's read.
  localparam int READ_AT_PAIR = 4 + 4 + 8 + 2 + 4 + 4;
  localparam int HOLD_FORCE_CYCLES = READ_AT_PAIR + 2 * 4;
  localparam int OPEN_LATE_CYCLES = 5;
  localparam int READ_TO_FABRIC = 2 + 3;

  real    core_period;
  real    reg_half;
  string  test;
  string  tests_run[$];
  longint run_start;
  longint watchdog_ns;

  // Clocks
  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ns = core_period;
    core_clk = 1'b0;
    #(core_period / 2.0 * 1ns);
    forever begin
      #(core_period / 2.0 * 1ns) core_clk = 1'b1;
      #(core_period / 2.0 * 1ns) core_clk = 1'b0;
    end
  end

  // reg_clk runs 14 ps long per cycle, so its phase walks across core_clk
  initial begin
    reg_half = 10.007;
    reg_clk = 1'b0;
    #(3.3ns);
    forever begin
      #(reg_half * 1ns) reg_clk = 1'b1;
      #(reg_half * 1ns) reg_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Reset state seen by the design
  longint core_low_edges;
  bit     core_prev_low;
  longint release_cycle;
  bit     release_pending[PORTS + 1];
  longint reset_count;
  longint quiet_worst;
  bit     quiet_seen;

  // Reset levels that the test sets for the next falling clock edge
  // A module process drives both reset pins, for the reason given in the register host.
  logic core_rst_next;
  logic csr_rst_next;

  always @(negedge core_clk) core_rst_n <= core_rst_next;
  always @(negedge reg_clk) csr_rst_n <= csr_rst_next;

  initial begin
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    core_rst_next = 1'b0;
    csr_rst_next = 1'b0;
    core_low_edges = 0;
    core_prev_low = 0;
    release_cycle = 0;
    reset_count = 0;
    quiet_worst = 0;
    quiet_seen = 0;
    foreach (release_pending[p]) release_pending[p] = 0;
  end

  function automatic bit chi_quiet(int port);
    case (port)
      0: return `TB_RESET_QUIET(0);
      1: return `TB_RESET_QUIET(1);
      2: return `TB_RESET_QUIET(2);
      3: return `TB_RESET_QUIET(3);
      4: return `TB_RESET_QUIET(4);
      5: return `TB_RESET_QUIET(5);
      6: return `TB_RESET_QUIET(6);
      default: return `TB_RESET_QUIET(7);
    endcase
  endfunction

  function automatic bit chi_up(int port);
    case (port)
      0: return `TB_LINK_UP(0);
      1: return `TB_LINK_UP(1);
      2: return `TB_LINK_UP(2);
      3: return `TB_LINK_UP(3);
      4: return `TB_LINK_UP(4);
      5: return `TB_LINK_UP(5);
      6: return `TB_LINK_UP(6);
      default: return `TB_LINK_UP(7);
    endcase
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < PORTS; p++) if (!chi_quiet(p)) return 0;
    return 1;
  endfunction

  // Check the outputs while core_rst_n is low, and the links after it.
  // The count is k at the k-th edge after the first one that sampled the reset low, and the
  // CHI outputs must be low at the fabric from count 5 on (the reset sequence's table).
  always @(posedge core_clk) begin
    if (checks_on) begin
      if (core_prev_low && !quiet_seen && all_quiet()) begin
        quiet_seen = 1;
        if (core_low_edges > quiet_worst) quiet_worst = core_low_edges;
      end
      if (core_prev_low && core_low_edges >= RESET_QUIET_CYCLES && !all_quiet())
        fail($sformatf("CHI outputs not low %0d cycles after core_rst_n was sampled low (ack, req, rsp, snp, dat, credits per port: %b %b %b %b %b %b %b %b)",
                       core_low_edges, `TB_RESET_BITS(0), `TB_RESET_BITS(1), `TB_RESET_BITS(2), `TB_RESET_BITS(3),
                       `TB_RESET_BITS(4), `TB_RESET_BITS(5), `TB_RESET_BITS(6), `TB_RESET_BITS(7)));

      // Links up within the bound, counted from the release or from the late fall of a fabric's txlinkactiveack
      for (int p = 0; p < PORTS; p++) begin
        longint start;
        start = (tx_ack_low_cycle[p] > release_cycle) ? tx_ack_low_cycle[p] : release_cycle;
        if (release_pending[p] && now_cycle() - start == LINK_UP_MAX + 1) begin
          release_pending[p] = 0;
          if (!chi_up(p)) fail($sformatf("port %0d links not up %0d cycles after core_rst_n rose", p, LINK_UP_MAX));
        end
      end
      begin
        longint start;
        start = (rpl_ack_low_cycle > release_cycle) ? rpl_ack_low_cycle : release_cycle;
        if (release_pending[PORTS] && now_cycle() - start == LINK_UP_MAX + 1) begin
          release_pending[PORTS] = 0;
          if (rpl_tx_linkactivereq !== 1'b1 || rpl_rx_linkactiveack !== 1'b1)
            fail($sformatf("replay link not up %0d cycles after core_rst_n rose", LINK_UP_MAX));
        end
      end
    end
    if (core_rst_n === 1'b0) begin
      if (!core_prev_low) begin
        quiet_seen = 0;
        reset_first_cycle = now_cycle();
        reset_first_ns = $realtime;
      end
      core_low_edges++;
      core_prev_low = 1;
      core_in_reset = 1;
      foreach (release_pending[p]) release_pending[p] = 0;
    end else begin
      if (core_prev_low && core_low_edges > 0) begin
        release_cycle = now_cycle();
        foreach (release_pending[p]) release_pending[p] = 1;
      end
      core_low_edges = 0;
      core_prev_low = 0;
      core_in_reset = 0;
    end
  end

  // Replay outputs must be low at the EIB from cycle 16 of the reset until its release
  always @(posedge eib_clk) begin
    if (checks_on && core_rst_n === 1'b0 && core_prev_low && now_cycle() - reset_first_cycle >= RPL_QUIET_CYCLES) begin
      if (rpl_tx_linkactivereq !== 1'b0 || rpl_tx_valid !== 1'b0 || rpl_rx_linkactiveack !== 1'b0 ||
          rpl_rx_rspcrd !== 1'b0 || rpl_rx_snpcrd !== 1'b0)
        fail($sformatf("a replay link output is not low %0d cycles after core_rst_n was sampled low", now_cycle() - reset_first_cycle));
    end
  end

  // Port 0 snoops and outbound link, seen at the ports
  longint snoop_sent_cycle;
  longint snoop_flits[$];
  longint tx_fall_cycle;
  logic   tx_request_last;

  initial begin
    snoop_sent_cycle = -1;
    tx_fall_cycle = -1;
    tx_request_last = 1'b0;
  end

  always @(posedge eib_clk) begin
    ntf_t header;
    header = rpl_rx_hdr;
    if (rpl_rx_valid === 1'b1 && header.kind == NK_SNOOP && header.port == 3'd0) snoop_sent_cycle = now_cycle();
  end

  always @(posedge core_clk) begin
    if (chi0_txsnpflitv === 1'b1) snoop_flits.push_back(now_cycle());
    if (chi0_txlinkactivereq === 1'b0 && tx_request_last === 1'b1) tx_fall_cycle = now_cycle();
    tx_request_last = chi0_txlinkactivereq;
  end

  // Data transfers opened by each port
  function automatic bit rsp_opens(logic valid, rsp_flit_t flit);
    return valid === 1'b1 && (flit.opcode == RSP_DBIDRESP || flit.opcode == RSP_COMPDBIDRESP);
  endfunction

  function automatic bit chi_opens(int port);
    case (port)
      0: return rsp_opens(chi0_txrspflitv, chi0_txrspflit);
      1: return rsp_opens(chi1_txrspflitv, chi1_txrspflit);
      2: return rsp_opens(chi2_txrspflitv, chi2_txrspflit);
      3: return rsp_opens(chi3_txrspflitv, chi3_txrspflit);
      4: return rsp_opens(chi4_txrspflitv, chi4_txrspflit);
      5: return rsp_opens(chi5_txrspflitv, chi5_txrspflit);
      6: return rsp_opens(chi6_txrspflitv, chi6_txrspflit);
      default: return rsp_opens(chi7_txrspflitv, chi7_txrspflit);
    endcase
  endfunction

  // Write data flits taken by each port
  function automatic bit chi_dat_in(int port);
    case (port)
      0: return chi0_rxdatflitv === 1'b1;
      1: return chi1_rxdatflitv === 1'b1;
      2: return chi2_rxdatflitv === 1'b1;
      3: return chi3_rxdatflitv === 1'b1;
      4: return chi4_rxdatflitv === 1'b1;
      5: return chi5_rxdatflitv === 1'b1;
      6: return chi6_rxdatflitv === 1'b1;
      default: return chi7_rxdatflitv === 1'b1;
    endcase
  endfunction

  // eib_clk phases
  realtime eib_last_edge;
  longint  eib_rise_cycle;
  longint  eib_edges;

  initial begin
    eib_last_edge = 0;
    eib_rise_cycle = 0;
    eib_edges = 0;
  end

  always @(eib_clk) begin
    realtime length;
    length = $realtime - eib_last_edge;
    if (checks_on && eib_edges > 4 && (eib_clk === 1'b0 || eib_clk === 1'b1)) begin
      if (length < 2.5 - 0.001) fail($sformatf("eib_clk %s phase of %0.3f ns", eib_clk ? "low" : "high", length));
    end
    if (checks_on && eib_clk === 1'b1) begin
      real position;
      position = $realtime / core_period;
      if (position - $floor(position + 0.5) > 0.01 || $floor(position + 0.5) - position > 0.01)
        fail("eib_clk rises away from a core_clk edge");
      eib_rise_cycle = now_cycle();
    end
    if (checks_on) eib_edges++;
    eib_last_edge = $realtime;
  end

  // Tests that follow in the same run, from +next=NAME or +next=NAME,NAME
  function automatic void next_tests(ref string names[$]);
    string list;
    int start;
    names.delete();
    if (!$value$plusargs("next=%s", list)) return;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k < list.len() && list[k] != ",") continue;
      if (k > start) names.push_back(list.substr(start, k - 1));
      start = k + 1;
    end
  endfunction

  // Watchdog
  initial begin
    string later[$];
    next_tests(later);
    watchdog_ns = 40000;
    if ($test$plusargs("test=reset_min")) watchdog_ns = 80000;
    if ($test$plusargs("test=registers")) watchdog_ns = 60000;
    if ($test$plusargs("test=port_disable") || $test$plusargs("next=port_disable")) watchdog_ns = 120000;
    if ($test$plusargs("next=partial_drain")) watchdog_ns = 60000;
    if ($test$plusargs("test=snoop_lines") || "snoop_lines" inside {later}) watchdog_ns = 60000;
    if ($test$plusargs("test=held_release") || "held_release" inside {later}) watchdog_ns = 80000;
    if ("pair_drain" inside {later} || "pair_drain_capped" inside {later} || $test$plusargs("test=pair_drain")) watchdog_ns = 150000;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    runner.report_and_finish();
  end

  function automatic bit ran(string name);
    foreach (tests_run[k]) if (tests_run[k] == name) return 1;
    return 0;
  endfunction

  // Test steps and runs
  class test_runner;

    // Drain figures of one, two and three ports alone, negative until measured
    real group_figure[3] = '{-1.0, -1.0, -1.0};

    // Shared steps
    task cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    function int srcid_of(int port, int index);
      return 8'h20 + port * 8 + index;
    endfunction

    function logic [47:0] port_line(int port, int index);
      return 48'h0000_1000_0000 + 48'(port) * 48'h10_0000 + 48'(index) * 64;
    endfunction

    function logic [47:0] shared_line(int index);
      return 48'h0000_2000_0000 + 48'(index) * 64;
    endfunction

    // Reset the register model with the design
    function void reset_model_registers();
      reg_ctrl = CTRL_RESET;
      reg_node = NODE_RESET;
      reg_scratch = 0;
      for (int p = 0; p < PORTS; p++) begin
        parity_count[p] = 0;
        retry_count[p] = 0;
      end
    endfunction

    // Pulse core_rst_n for a number of sampled cycles
    task core_reset(int length);
      @(posedge core_clk);
      core_rst_next = 1'b0;
      trace(9, "core_rst_n asserted");
      reset_count++;
      reset_model_registers();
      repeat (length) @(posedge core_clk);
      core_rst_next = 1'b1;
    endtask

    task csr_reset(int length);
      @(posedge reg_clk);
      csr_rst_next = 1'b0;
      repeat (length) @(posedge reg_clk);
      csr_rst_next = 1'b1;
    endtask

    function bit links_up();
      bit up;
      up = (u_fabric0.rx_state == 2) && (u_fabric0.tx_state == 2) &&
           (u_fabric1.rx_state == 2) && (u_fabric1.tx_state == 2) &&
           (u_fabric2.rx_state == 2) && (u_fabric2.tx_state == 2) &&
           (u_fabric3.rx_state == 2) && (u_fabric3.tx_state == 2) &&
           (u_fabric4.rx_state == 2) && (u_fabric4.tx_state == 2) &&
           (u_fabric5.rx_state == 2) && (u_fabric5.tx_state == 2) &&
           (u_fabric6.rx_state == 2) && (u_fabric6.tx_state == 2) &&
           (u_fabric7.rx_state == 2) && (u_fabric7.tx_state == 2) &&
           (u_home.tx_state == 2) && (u_home.rx_state == 2);
      return up;
    endfunction

    // Wait for every link, fail after a bound
    task wait_links(int limit);
      int waited;
      waited = 0;
      while (!links_up()) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("links not up after %0d cycles", limit));
          report_and_finish();
        end
      end
    endtask

    // Wait until every transaction has finished
    task quiesce(int limit);
      int waited;
      waited = 0;
      while (open_count() > 0) begin
        cycles(16);
        waited += 16;
        if (errors > 0) report_and_finish();
        if (waited > limit) begin
          fail($sformatf("%0d transactions still open %0d cycles after traffic stopped", open_count(), limit));
          report_open();
          report_and_finish();
        end
      end
      cycles(32);
      credits_back(32);
    endtask

    function bit fabric_credits_lost();
      return u_fabric0.credits_lost() || u_fabric1.credits_lost() || u_fabric2.credits_lost() || u_fabric3.credits_lost() ||
             u_fabric4.credits_lost() || u_fabric5.credits_lost() || u_fabric6.credits_lost() || u_fabric7.credits_lost();
    endfunction

    // Every CHI link that is up holds all 8 credits of each channel again once traffic has stopped
    task credits_back(int limit);
      int waited;
      waited = 0;
      while (fabric_credits_lost() && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (fabric_credits_lost()) begin
        fail($sformatf("a fabric does not hold all 8 credits of a channel %0d cycles after traffic stopped (missing per port: %0d %0d %0d %0d %0d %0d %0d %0d)",
                       32 + limit, fabric_missing(0), fabric_missing(1), fabric_missing(2), fabric_missing(3),
                       fabric_missing(4), fabric_missing(5), fabric_missing(6), fabric_missing(7)));
        report_and_finish();
      end
    endtask

    // Register accesses against the model
    task reg_write(logic [7:0] addr, logic [31:0] value);
      logic [31:0] unused;
      int status;
      u_host.access(1, addr, value, unused, status);
      if (status != 0) fail($sformatf("register write to 0x%02h did not complete", addr));
      case (addr)
        REG_CTRL: reg_ctrl = value & 32'h1FF;
        REG_NODE: reg_node = value & 32'h7F;
        REG_SCRATCH: reg_scratch = value;
        default: ;
      endcase
    endtask

    task reg_read(logic [7:0] addr, output logic [31:0] value);
      int status;
      u_host.access(0, addr, 32'h0, value, status);
      if (status != 0) fail($sformatf("register read of 0x%02h did not complete", addr));
    endtask

    task reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(addr, value);
      if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
    endtask

    function logic [31:0] port_counters(int port);
      int parity;
      int retries;
      parity = (parity_count[port] > 16'hFFFF) ? 16'hFFFF : parity_count[port];
      retries = (retry_count[port] > 16'hFFFF) ? 16'hFFFF : retry_count[port];
      return {16'(retries), 16'(parity)};
    endfunction

    task check_counters();
      for (int p = 0; p < PORTS; p++) reg_expect(REG_PORT0 + 8'(4 * p), port_counters(p), $sformatf("PORT%0d counters", p));
    endtask

    // Traffic builders
    function int push(int port, int srcid, int opcode, logic [47:0] addr);
      int id;
      logic [63:0] be;
      be = '1;
      if (opcode_class(opcode) == CLS_PARTIAL || opcode == REQ_WRITEBACKPTL) begin
        case ($urandom % 4)
          0: be = 64'h1 << ($urandom % 64);
          1: be = 64'hFF << (8 * ($urandom % 8));
          2: be = {$urandom, $urandom};
          default: be = 64'hFFFF_FFFF_0000_0000 >> (($urandom % 2) * 32);
        endcase
        if (be == 0) be = 64'h8000_0000_0000_0001;
      end
      id = new_txn(port, srcid, opcode, addr, random_line(), be, 0);
      push_txn(id);
      return id;
    endfunction

    function int random_opcode(bit with_partial);
      int choice;
      choice = $urandom % 100;
      if (choice < 28) return REQ_READNOSNP;
      if (choice < 36) return REQ_READONCE;
      if (choice < 58) return REQ_WRITENOSNPFULL;
      if (choice < 70) return REQ_WRITEUNIQUEFULL;
      if (choice < 76) return with_partial ? REQ_WRITENOSNPPTL : REQ_WRITENOSNPFULL;
      if (choice < 82) return with_partial ? REQ_WRITEUNIQUEPTL : REQ_WRITEUNIQUEFULL;
      if (choice < 88) return REQ_CLEANSHARED;
      if (choice < 92) return REQ_MAKEINVALID;
      if (choice < 96) return REQ_CLEANINVALID;
      return 7'h0E;
    endfunction

    // One random request without snoops, on a small set of lines
    function int random_request(int port, int lines, bit shared, bit with_partial);
      int id;
      int opcode;
      logic [47:0] addr;
      addr = shared ? shared_line($urandom % lines) : port_line(port, $urandom % lines);
      opcode = random_opcode(with_partial);
      id = push(port, srcid_of(port, rand_range(2, 7)), opcode, addr);
      txns[id].memattr = $urandom % 16;
      txns[id].qos = $urandom % 16;
      if (opcode_class(opcode) == CLS_READ || opcode == REQ_CLEANSHARED) txns[id].expcompack = ($urandom % 4 == 0);
      if ($urandom % 8 == 0) txns[id].bad_parity = 2'($urandom % 3);
      return id;
    endfunction

    task random_traffic(int length, int rate, int lines, logic [7:0] shared, bit with_partial,
                                  int first_port = 0, int last_port = PORTS - 1);
      for (int c = 0; c < length; c++) begin
        for (int p = first_port; p <= last_port; p++) begin
          if (cmd_queue[p].size() < 6 && $urandom % rate == 0) void'(random_request(p, lines, shared[p], with_partial));
        end
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
    endtask

    // Final checks that every run makes
    task final_checks(bit read_counters);
      u_home.compare_memory();
      check_order();
      if (fabric_credits_lost()) fail("the fabric does not hold all 8 credits of a channel once traffic has stopped");
      if (u_home.credits_lost()) fail("the replay link did not return every credit once traffic stopped");
      if (u_home.mask_for >= 0) fail($sformatf("partial write data without its byte enables at the end: %s", txn_text(u_home.mask_for)));
      if (read_counters) check_counters();
    endtask

    // Print the figures and the verdict
    task report_and_finish();
      if (finished) return;
      finished = 1;
      finish_req_credits();
      finish_pcrd();
      if ((ran("retry_storm") || ran("port_disable")) && pcrd_samples == 0) fail("no PCrdGrant could be timed");
      pair_figures::report(tests_run);
      if (reset_count > 1) $display("CHI outputs were low %0d cycles after core_rst_n was first sampled low, at worst", quiet_worst);
      $display("at most %0d retried requests waited for RetryAck on one port", retry_waiting_worst);
      $display("FIGURE cycles %0d", now_cycle() - run_start);
      $display("FIGURE credit_return_cycles %0d", credit_worst);
      $display("FIGURE pcrdgrant_cycles %0d", pcrd_worst);
      if (ran("workload") || ran("port_disable")) $display("FIGURE drain_cycles_per_line %0.2f", drain_figure);
      if (group_figure[0] >= 0.0) $display("FIGURE drain_one_port_cycles_per_line %0.2f", group_figure[0]);
      if (group_figure[1] >= 0.0) $display("FIGURE drain_two_ports_cycles_per_line %0.2f", group_figure[1]);
      if (group_figure[2] >= 0.0) $display("FIGURE drain_three_ports_cycles_per_line %0.2f", group_figure[2]);
      if (ran("reply_hold")) $display("FIGURE comp_wait_cycles %0d", comp_wait_worst);
      $display("%0d transactions, %0d credit samples, %0d grant samples, %0d errors", txn_count, credit_samples, pcrd_samples, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s", first_error);
      $finish;
    endtask

    // Start of every run
    task bring_up();
      init();
      @(posedge core_clk);
      @(posedge core_clk);
      @(posedge core_clk);
      checks_on = 1;
      home_link_on = 1;
      fork
        core_reset(64);
        csr_reset(6);
      join
      run_start = now_cycle();
      wait_links(LINK_UP_MAX + 40);
      $display("links up at cycle %0d", now_cycle());
    endtask


    // Reach one fabric model by port number
    function int fabric_request(int port, int opcode, logic [47:0] addr, int index);
      case (port)
        0: return u_fabric0.coherent_request(opcode, addr, index);
        1: return u_fabric1.coherent_request(opcode, addr, index);
        2: return u_fabric2.coherent_request(opcode, addr, index);
        3: return u_fabric3.coherent_request(opcode, addr, index);
        4: return u_fabric4.coherent_request(opcode, addr, index);
        5: return u_fabric5.coherent_request(opcode, addr, index);
        6: return u_fabric6.coherent_request(opcode, addr, index);
        default: return u_fabric7.coherent_request(opcode, addr, index);
      endcase
    endfunction

    function bit fabric_dirty(int port, logic [47:0] addr);
      case (port)
        0: return u_fabric0.make_dirty(addr);
        1: return u_fabric1.make_dirty(addr);
        2: return u_fabric2.make_dirty(addr);
        3: return u_fabric3.make_dirty(addr);
        4: return u_fabric4.make_dirty(addr);
        5: return u_fabric5.make_dirty(addr);
        6: return u_fabric6.make_dirty(addr);
        default: return u_fabric7.make_dirty(addr);
      endcase
    endfunction

    // Credits missing at one fabric, counted over its channels in both directions
    function int fabric_missing(int port);
      case (port)
        0: return u_fabric0.credits_missing();
        1: return u_fabric1.credits_missing();
        2: return u_fabric2.credits_missing();
        3: return u_fabric3.credits_missing();
        4: return u_fabric4.credits_missing();
        5: return u_fabric5.credits_missing();
        6: return u_fabric6.credits_missing();
        default: return u_fabric7.credits_missing();
      endcase
    endfunction

    function int fabric_req_credits(int port);
      case (port)
        0: return u_fabric0.credit_req;
        1: return u_fabric1.credit_req;
        2: return u_fabric2.credit_req;
        3: return u_fabric3.credit_req;
        4: return u_fabric4.credit_req;
        5: return u_fabric5.credit_req;
        6: return u_fabric6.credit_req;
        default: return u_fabric7.credit_req;
      endcase
    endfunction

    function int fabric_open(int port);
      case (port)
        0: return u_fabric0.open_transfers;
        1: return u_fabric1.open_transfers;
        2: return u_fabric2.open_transfers;
        3: return u_fabric3.open_transfers;
        4: return u_fabric4.open_transfers;
        5: return u_fabric5.open_transfers;
        6: return u_fabric6.open_transfers;
        default: return u_fabric7.open_transfers;
      endcase
    endfunction

    function int fabric_strays(int port);
      case (port)
        0: return u_fabric0.stray_sent;
        1: return u_fabric1.stray_sent;
        2: return u_fabric2.stray_sent;
        3: return u_fabric3.stray_sent;
        4: return u_fabric4.stray_sent;
        5: return u_fabric5.stray_sent;
        6: return u_fabric6.stray_sent;
        default: return u_fabric7.stray_sent;
      endcase
    endfunction

    function bit fabric_up(int port);
      case (port)
        0: return u_fabric0.link_up();
        1: return u_fabric1.link_up();
        2: return u_fabric2.link_up();
        3: return u_fabric3.link_up();
        4: return u_fabric4.link_up();
        5: return u_fabric5.link_up();
        6: return u_fabric6.link_up();
        default: return u_fabric7.link_up();
      endcase
    endfunction

    function string fabric_credit_text(int port);
      case (port)
        0: return u_fabric0.credit_text();
        1: return u_fabric1.credit_text();
        2: return u_fabric2.credit_text();
        3: return u_fabric3.credit_text();
        4: return u_fabric4.credit_text();
        5: return u_fabric5.credit_text();
        6: return u_fabric6.credit_text();
        default: return u_fabric7.credit_text();
      endcase
    endfunction

    // RSP and DAT credits that the adapter holds, as a fabric counts them
    function int fabric_rsp_credits(int port);
      case (port)
        0: return u_fabric0.held_rsp;
        1: return u_fabric1.held_rsp;
        2: return u_fabric2.held_rsp;
        3: return u_fabric3.held_rsp;
        4: return u_fabric4.held_rsp;
        5: return u_fabric5.held_rsp;
        6: return u_fabric6.held_rsp;
        default: return u_fabric7.held_rsp;
      endcase
    endfunction

    function int fabric_dat_credits(int port);
      case (port)
        0: return u_fabric0.held_dat;
        1: return u_fabric1.held_dat;
        2: return u_fabric2.held_dat;
        3: return u_fabric3.held_dat;
        4: return u_fabric4.held_dat;
        5: return u_fabric5.held_dat;
        6: return u_fabric6.held_dat;
        default: return u_fabric7.held_dat;
      endcase
    endfunction

    // Cycle in which a fabric saw the first REQ credit of its inbound link
    function longint fabric_first_credit(int port);
      case (port)
        0: return u_fabric0.initial_req_at;
        1: return u_fabric1.initial_req_at;
        2: return u_fabric2.initial_req_at;
        3: return u_fabric3.initial_req_at;
        4: return u_fabric4.initial_req_at;
        5: return u_fabric5.initial_req_at;
        6: return u_fabric6.initial_req_at;
        default: return u_fabric7.initial_req_at;
      endcase
    endfunction

    // Clear a port's enable bit. The links must fall by the end of the write, which the host sees
    // acknowledged well after the quarter_clk edge at which it completed, and the adapter must
    // then send the port reset message.
    task disable_port(int port, bit wait_answer);
      int falls_before;
      int resets_before;
      int waited;
      falls_before = disable_falls[port];
      resets_before = home_port_resets[port];
      reg_write(REG_CTRL, reg_ctrl & ~(32'h1 << port));
      waited = 0;
      while (disable_falls[port] == falls_before && waited <= DISABLE_EFFECT_MAX) begin
        @(posedge core_clk);
        waited++;
      end
      if (disable_falls[port] == falls_before) begin
        fail($sformatf("port %0d links still up %0d cycles after the write that disabled it was acknowledged", port, DISABLE_EFFECT_MAX));
        report_and_finish();
      end
      if (wait_answer) wait_port_reset(port, resets_before);
    endtask

    // Wait for the port reset message and the home's answer
    task wait_port_reset(int port, int resets_before);
      int waited;
      waited = 0;
      while (home_port_resets[port] == resets_before && waited < PORT_NOTIFY_LIMIT) begin
        @(posedge core_clk);
        waited++;
        if (errors > 0) report_and_finish();
      end
      if (home_port_resets[port] == resets_before) begin
        fail($sformatf("no port reset message for port %0d on the replay link %0d cycles after its links fell",
                       port, now_cycle() - disable_fall_cycle[port]));
        report_and_finish();
      end
      waited = 0;
      while (home_resets_done[port] != home_port_resets[port] && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (home_resets_done[port] != home_port_resets[port]) begin
        fail($sformatf("the home did not send port reset done for port %0d within 400 cycles", port));
        report_and_finish();
      end
    endtask

    // Set a port's enable bit again and wait for its links
    task enable_port(int port);
      int waited;
      reg_write(REG_CTRL, reg_ctrl | (32'h1 << port));
      waited = 0;
      while (!fabric_up(port) && waited < PORT_NOTIFY_LIMIT + 400) begin
        @(posedge core_clk);
        waited++;
        if (errors > 0) report_and_finish();
      end
      if (!fabric_up(port)) begin
        fail($sformatf("port %0d links not up %0d cycles after it was enabled again", port, waited));
        report_and_finish();
      end
    endtask

    // Lines that no requester caches, for snoops that find nothing
    function logic [47:0] snoop_only_line(int port, int index);
      return 48'h0000_3000_0000 + 48'(port) * 48'h1_0000 + 48'(index) * 64;
    endfunction

    function logic [47:0] coherent_line(int index);
      return 48'h0000_0800_0000 + 48'(index) * 64;
    endfunction

    // Give a port a dirty unique copy of a line
    task own_dirty(int port, logic [47:0] addr);
      if (fabric_request(port, REQ_READUNIQUE, addr, 0) < 0) fail("coherent request refused");
      quiesce(4000);
      if (!fabric_dirty(port, addr)) fail($sformatf("port %0d does not own 0x%012h after ReadUnique", port, addr));
    endtask

    function void directed_snoop(int port, logic [47:0] addr, int opcode);
      home_snoop_addr.push_back(addr);
      home_snoop_port.push_back(port);
      home_snoop_opcode.push_back(opcode);
    endfunction

    function int departure_of(int id);
      if (!txns[id].departed) return -1;
      return attempts[txns[id].port][txns[id].attempt].dep_seq;
    endfunction

    // Wait for a request to be sent, or to leave on the replay link
    task wait_issued(int id, int limit);
      int waited;
      waited = 0;
      while (!txns[id].issued && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (!txns[id].issued) fail($sformatf("request not sent within %0d cycles: %s", limit, txn_text(id)));
    endtask

    task wait_departed(int id, int limit);
      int waited;
      waited = 0;
      while (!txns[id].departed && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (!txns[id].departed) fail($sformatf("request did not leave within %0d cycles: %s", limit, txn_text(id)));
    endtask

    function bit was_retried(int id);
      for (int k = 0; k < attempts[txns[id].port].size(); k++)
        if (attempts[txns[id].port][k].id == id && attempts[txns[id].port][k].retried) return 1;
      return 0;
    endfunction

    // Pin every table entry but two with full writes whose data is held, on ordering IDs 2 to 7
    task pin_entries(int port, int keep_free, int first_line, ref int pins[$]);
      fab_dat_quota[port] = 0;
      pins.delete();
      for (int i = 0; i < TXN_DEPTH - keep_free; i++)
        pins.push_back(push(port, srcid_of(port, 2 + i % 6), REQ_WRITENOSNPFULL, port_line(port, first_line + i)));
      foreach (pins[k]) wait_issued(pins[k], 400);
      cycles(8);
      foreach (pins[k]) if (was_retried(pins[k])) fail($sformatf("pinning write retried: %s", txn_text(pins[k])));
    endtask

    // Tag that names a reused entry. A (a read) and B (a full write whose data is held) on line X
    // take the last two entries, B tagged with A. A leaves, C on line Y takes A's entry and leaves
    // ahead of B, and D on line X arrives while B waits. The only free entry would give D A's
    // generation, which B's tag names, so D is retried. B must still leave first, and D after it.
    task tagged_entry_reuse();
      int pins[$];
      int id_a;
      int id_b;
      int id_c;
      int id_d;
      logic [47:0] x;
      x = port_line(0, 200);
      pin_entries(0, 2, 230, pins);
      id_a = push(0, srcid_of(0, 0), REQ_READNOSNP, x);
      wait_issued(id_a, 100);
      id_b = push(0, srcid_of(0, 1), REQ_WRITENOSNPFULL, x);
      wait_departed(id_a, 400);
      cycles(16);
      id_c = push(0, srcid_of(0, 8), REQ_READNOSNP, port_line(0, 210));
      wait_departed(id_c, 400);
      cycles(16);
      id_d = push(0, srcid_of(0, 9), REQ_READNOSNP, x);
      wait_issued(id_d, 100);
      cycles(80);
      if (txns[id_d].departed) fail($sformatf("D left while B, the older write of its line, waited: %s", txn_text(id_d)));
      fab_dat_quota[0] = -1;
      quiesce(8000);
      $display("tag reuse: A entry %0d gen %0d, B entry %0d gen %0d tag %0b %0d %0d, C entry %0d gen %0d, D entry %0d gen %0d tag %0b %0d %0d",
               txns[id_a].hdr_entry, txns[id_a].hdr_gen, txns[id_b].hdr_entry, txns[id_b].hdr_gen,
               txns[id_b].hdr_tag_valid, txns[id_b].hdr_tag_entry, txns[id_b].hdr_tag_gen,
               txns[id_c].hdr_entry, txns[id_c].hdr_gen, txns[id_d].hdr_entry, txns[id_d].hdr_gen,
               txns[id_d].hdr_tag_valid, txns[id_d].hdr_tag_entry, txns[id_d].hdr_tag_gen);
      if (was_retried(id_a) || was_retried(id_b) || was_retried(id_c))
        fail("a request of the tag reuse sequence was retried");
      if (txns[id_c].hdr_entry != txns[id_a].hdr_entry)
        fail("C did not take A's entry, so the tag reuse case was not reached");
      if (!(departure_of(id_b) < departure_of(id_d)))
        fail($sformatf("D left at %0d ahead of B at %0d on line X", departure_of(id_d), departure_of(id_b)));
    endtask

    // Same-ID requests behind a full write whose data is held, mixed on each port in turn with
    // requests of another ordering ID, which leave meanwhile, at uneven spacing so that some are
    // enqueued while another leaves. Every request of the first ID must wait for the write.
    task same_id_behind_write();
      for (int p = 0; p < PORTS; p++) begin
        fab_dat_hold[p] = 160;
        void'(push(p, srcid_of(p, 2), REQ_WRITENOSNPFULL, port_line(p, 700)));
        for (int k = 0; k < 24; k++)
          void'(push(p, srcid_of(p, ((k * 5) % 7 < 3) ? 2 : 3), REQ_READNOSNP, port_line(p, 710 + k)));
        quiesce(4000);
        fab_dat_hold[p] = 0;
      end
    endtask

    // A retry burst at one request per cycle against a pinned table, with PCrdGrant and completions
    // taking RSP slots: one pinned write finishes every four cycles and its Comp comes back.
    task retry_burst_with_grants(int port, int length);
      int pins[$];
      int burst[$];
      int retried;
      pin_entries(port, 0, 300, pins);
      fab_max_outstanding[port] = 1000;
      for (int i = 0; i < length; i++)
        burst.push_back(push(port, srcid_of(port, 2 + i % 6), (i % 4 == 1) ? REQ_WRITENOSNPFULL : REQ_READNOSNP, port_line(port, 320 + i)));
      for (int c = 0; c < 4 * (TXN_DEPTH + 8); c++) begin
        if (c % 4 == 0 && fab_dat_quota[port] >= 0) fab_dat_quota[port]++;
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      fab_dat_quota[port] = -1;
      quiesce(20000);
      retried = 0;
      foreach (burst[k]) if (was_retried(burst[k])) retried++;
      $display("port %0d: %0d of a burst of %0d retried", port, retried, length);
      if (retried <= RETRY_BURST) fail($sformatf("the burst on port %0d retried only %0d requests", port, retried));
      fab_max_outstanding[port] = 48;
    endtask

    // A retry burst that ends one flit past a full RetryAck store, on every port at once. The
    // tables are full and the requesters hold back their RSP credits, so the RetryAcks wait.
    // Requests are sent one at a time until a port withholds the REQ credit of one, and that
    // credit must come back once the store drains. The longest retry burst leaves 15 records
    // waiting when its last flit arrives, and that flit's credit still returns in time, so no
    // credit may be withheld while fewer than 14 wait (one record is left to the credit
    // pipeline's margin).
    task retry_store_overflow();
      int sent[PORTS];
      int acks_before[PORTS];
      bit withheld[PORTS];
      int remaining;
      home_hold_req_credits = 1;
      for (int p = 0; p < PORTS; p++) begin
        fab_max_outstanding[p] = 1000;
        for (int i = 0; i < TXN_DEPTH + RPL_REQ_GIVE; i++) void'(push(p, srcid_of(p, 2 + i % 6), REQ_READNOSNP, port_line(p, 540 + i)));
      end
      cycles(80);
      for (int p = 0; p < PORTS; p++)
        for (int waited = 0; waited < 200 && fabric_req_credits(p) != LINK_CREDITS_IN; waited++) @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        fab_rsp_hold[p] = 1;
        sent[p] = 0;
        withheld[p] = 0;
        acks_before[p] = retry_count[p];
      end
      remaining = PORTS;
      for (int round = 0; round < RETRY_RECORDS + LINK_CREDITS_IN && remaining > 0; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (withheld[p]) continue;
          void'(push(p, srcid_of(p, 2 + sent[p] % 6), REQ_READNOSNP, port_line(p, 580 + sent[p])));
          sent[p]++;
        end
        cycles(24);
        for (int p = 0; p < PORTS; p++) begin
          int waiting;
          if (withheld[p] || fabric_req_credits(p) == LINK_CREDITS_IN) continue;
          withheld[p] = 1;
          remaining--;
          waiting = sent[p] - 1 - (retry_count[p] - acks_before[p]);
          $display("port %0d withheld a REQ credit after %0d retried requests, with %0d RetryAcks waiting",
                   p, sent[p], waiting);
          if (waiting < RETRY_CREDIT_LIMIT - 2)
            fail($sformatf("port %0d withheld a REQ credit with only %0d RetryAcks waiting", p, waiting));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (fabric_req_credits(p) != LINK_CREDITS_IN - 1)
          fail($sformatf("port %0d withheld %0d REQ credits after %0d requests, one at a time, with its RSP credits held",
                         p, LINK_CREDITS_IN - fabric_req_credits(p), sent[p]));
        fab_rsp_hold[p] = 0;
      end
      cycles(40);
      home_hold_req_credits = 0;
      quiesce(8000);
      for (int p = 0; p < PORTS; p++) fab_max_outstanding[p] = 48;
    endtask

    // Wait for the first of the held reads to free its line, and give its cycle
    // The home completes the reads in the order they reached it, which need not be the order
    // they were sent in, so any of them can be the one that the home lets go.
    task wait_first_line_back(ref int reads[$], input int limit, output longint line_back);
      line_back = 0;
      for (int waited = 0; waited < limit && line_back == 0; waited++) begin
        @(posedge core_clk);
        foreach (reads[k]) if (txns[reads[k]].line_free != 0) line_back = txns[reads[k]].line_free;
      end
    endtask

    // Fill every request line with reads whose CompData the home holds back, from line base on
    task hold_request_lines(int port, int base, ref int reads[$]);
      home_hold_compdata[port] = 1;
      fab_max_outstanding[port] = 1000;
      for (int i = 0; i < REQUEST_LINES; i++) reads.push_back(push(port, srcid_of(port, 2 + i % 6), REQ_READNOSNP, port_line(port, base + i)));
      foreach (reads[k]) wait_departed(reads[k], 2000);
      cycles(20);
    endtask

    // A retried request that needs a line while every line but the snoop reserve is held by reads
    // whose CompData the home holds back. Its PCrdGrant must wait for a line, and its resent
    // request must be accepted.
    task grant_needs_line(int port);
      int reads[$];
      int late;
      int others[$];
      longint line_back;
      int grants_before;
      hold_request_lines(port, 400, reads);
      late = push(port, srcid_of(port, 0), REQ_READNOSNP, port_line(port, 470));
      wait_issued(late, 100);
      cycles(20);
      if (!was_retried(late)) fail($sformatf("a read found a line with %0d lines held: %s", REQUEST_LINES, txn_text(late)));

      // Other requesters keep sending, and the home snoops a requester of the port
      for (int i = 0; i < 6; i++) others.push_back(push(port, srcid_of(port, 1), (i % 2 == 0) ? REQ_CLEANSHARED : REQ_READONCE, port_line(port, 480 + i)));
      directed_snoop(port, coherent_line(500 + port), SNP_SHARED);
      cycles(60);
      grants_before = grant_cycle[port].size();

      // Let one read complete, which frees one line
      home_compdata_release[port] = 1;
      wait_first_line_back(reads, 400, line_back);
      if (line_back == 0) fail("grant_needs_line not reached: no released read freed its line");
      cycles(60);
      foreach (grant_cycle[port][g])
        if (grant_cycle[port][g] > txns[late].issue_cycle && grant_cycle[port][g] < line_back)
          fail($sformatf("PCrdGrant at cycle %0d, before a line was freed at %0d", grant_cycle[port][g], line_back));
      if (grant_cycle[port].size() == grants_before) fail("no PCrdGrant after a line was freed");
      home_hold_compdata[port] = 0;
      quiesce(20000);
      if (!txns[late].fabric_done) fail($sformatf("the retried read did not complete: %s", txn_text(late)));
      fab_max_outstanding[port] = 48;
      $display("port %0d: line free at %0d, first grant after it at %0d", port, line_back,
               (grant_cycle[port].size() > grants_before) ? grant_cycle[port][grants_before] : -1);
    endtask

    // A snoop that needs one of the reserved lines while reads hold every other line: another
    // port's ReadUnique snoops the port's owner of the line before the held reads can complete.
    // The reads ask for CompAck, so that every request line of the port waits for one.
    task snoop_with_lines_held(int port, int other);
      int reads[$];
      int id;
      logic [47:0] line;
      line = coherent_line(600 + port);
      own_dirty(port, line);
      home_hold_compdata[port] = 1;
      fab_max_outstanding[port] = 1000;
      for (int i = 0; i < REQUEST_LINES; i++) begin
        reads.push_back(push(port, srcid_of(port, 2 + i % 6), REQ_READNOSNP, port_line(port, 500 + i)));
        txns[reads[i]].expcompack = 1;
      end
      foreach (reads[k]) wait_departed(reads[k], 2000);
      cycles(20);
      id = fabric_request(other, REQ_READUNIQUE, line, 0);
      if (id < 0) fail("coherent request refused");
      begin
        int waited;
        waited = 0;
        while (!txns[id].fabric_done && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
      end
      if (!txns[id].fabric_done) fail($sformatf("ReadUnique on port %0d did not complete while port %0d held %0d lines: %s",
                                                other, port, REQUEST_LINES, txn_text(id)));
      foreach (reads[k]) if (txns[reads[k]].fabric_done) fail("a held read completed before the snoop");
      home_hold_compdata[port] = 0;
      quiesce(20000);
      fab_max_outstanding[port] = 48;
    endtask

    // Every request line of every port held at once by reads whose CompData the home holds,
    // some of them with ExpCompAck. Each port must take all 60 reads and retry a 61st.
    task lines_held_everywhere();
      int reads[PORTS][$];
      int late[PORTS];
      for (int p = 0; p < PORTS; p++) begin
        home_hold_compdata[p] = 1;
        fab_max_outstanding[p] = 1000;
      end

      // Send the reads in waves that the tables take whole
      for (int i = 0; i < REQUEST_LINES; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          int id;
          id = push(p, srcid_of(p, 2 + i % 6), REQ_READNOSNP, port_line(p, 800 + i));
          txns[id].expcompack = (i % 3 == 1);
          reads[p].push_back(id);
        end
        if (i % TXN_DEPTH == TXN_DEPTH - 1 || i == REQUEST_LINES - 1)
          for (int p = 0; p < PORTS; p++) foreach (reads[p][k]) wait_departed(reads[p][k], 2000);
      end
      $display("  %0d reads left at cycle %0d", REQUEST_LINES * PORTS, now_cycle());

      // A 61st read on each port finds no line
      cycles(20);
      for (int p = 0; p < PORTS; p++) late[p] = push(p, srcid_of(p, 0), REQ_READNOSNP, port_line(p, 870));
      for (int p = 0; p < PORTS; p++) wait_issued(late[p], 200);
      cycles(40);
      for (int p = 0; p < PORTS; p++)
        if (!was_retried(late[p])) fail($sformatf("port %0d accepted a read with %0d lines held: %s", p, REQUEST_LINES, txn_text(late[p])));

      for (int p = 0; p < PORTS; p++) begin
        home_hold_compdata[p] = 0;
        fab_max_outstanding[p] = 48;
      end
      quiesce(8000);
      $display("  every line free again at cycle %0d", now_cycle());
    endtask

    // Responses on their own credits: with request credits withheld and request headers waiting,
    // a SnpResp, a CompAck and a copy-back's data must still leave.
    task responses_past_requests(int port);
      int read_id;
      int copyback_id;
      logic [47:0] dirty_line;
      dirty_line = coherent_line(410 + port);
      own_dirty(port, dirty_line);
      home_hold_answers = 1;
      read_id = fabric_request(port, REQ_READSHARED, coherent_line(420 + port), 0);
      copyback_id = fabric_request(port, REQ_WRITEBACKFULL, dirty_line, 1);
      wait_departed(read_id, 400);
      wait_departed(copyback_id, 400);
      home_hold_req_credits = 1;
      for (int i = 0; i < 24; i++) void'(push(port, srcid_of(port, 2 + i % 6), REQ_READNOSNP, port_line(port, 130 + i)));
      cycles(150);
      home_hold_while_snoop = 1;
      directed_snoop(port, coherent_line(400), SNP_UNIQUE);
      home_hold_answers = 0;
      begin
        int waited;
        waited = 0;
        while (u_home.directed_left == 0 && waited < 100) begin
          @(posedge core_clk);
          waited++;
        end
        waited = 0;
        while ((u_home.directed_left > 0 || !txns[read_id].home_done || !txns[copyback_id].home_done) && waited < 800) begin
          @(posedge core_clk);
          waited++;
        end
      end
      if (u_home.owed_req == 0) fail("the test did not keep request credits withheld");
      if (u_home.directed_left > 0) fail("snoop answer held behind blocked requests");
      if (!txns[read_id].home_done) fail($sformatf("CompAck held behind blocked requests: %s", txn_text(read_id)));
      if (!txns[copyback_id].home_done) fail($sformatf("copy-back data held behind blocked requests: %s", txn_text(copyback_id)));
      home_hold_while_snoop = 0;
      home_hold_req_credits = 0;
      quiesce(8000);
    endtask

    // Wait until the home has sent every directed snoop and seen it answered
    task wait_directed(int limit, string what);
      int waited;
      waited = 0;
      while ((u_home.directed_left > 0 || home_snoop_addr.size() > 0) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_home.directed_left > 0 || home_snoop_addr.size() > 0)
        fail($sformatf("%0d snoops not answered %0d cycles %s", u_home.directed_left + home_snoop_addr.size(), limit, what));
    endtask

    // Response header words while the EIB holds back its response credits. The replay link gives
    // 8 response credits and the port has 12 response header words, so 20 copy-backs get their
    // CompDBIDResp before the data of one of them has to wait for a word.
    task response_words_held(int port);
      int writes[$];
      int granted;
      home_hold_rsp_credits = 1;
      fab_max_outstanding[port] = 1000;
      for (int i = 0; i < RPL_RSP_GIVE + HDR_RSP_WORDS + 8; i++)
        writes.push_back(push(port, srcid_of(port, 2 + i % 6), REQ_WRITEBACKFULL, port_line(port, 720 + i)));
      cycles(800);
      granted = 0;
      foreach (writes[k]) if (txns[writes[k]].got_dbid) granted++;
      $display("port %0d granted %0d of %0d copy-backs while the EIB held its response credits", port, granted, writes.size());
      if (granted < RPL_RSP_GIVE + HDR_RSP_WORDS)
        fail($sformatf("port %0d granted only %0d copy-backs with %0d response credits and %0d response header words",
                       port, granted, RPL_RSP_GIVE, HDR_RSP_WORDS));
      home_hold_rsp_credits = 0;
      fab_max_outstanding[port] = 48;
      quiesce(8000);
    endtask

    // Every table entry taken on every port, each by a request of its own ordering ID, so that
    // each is the head of its queue: a dataless request, full writes whose data the requesters
    // hold back, and a partial write. Each port accepts all 16, opens exactly its 4 data transfers
    // and still sends the Comp of the dataless request, which needs no transfer.
    task held_transfers();
      int pins[PORTS][$];
      int dataless[PORTS];
      for (int p = 0; p < PORTS; p++) begin
        fab_dat_quota[p] = 0;
        fab_max_outstanding[p] = 1000;
        dataless[p] = push(p, srcid_of(p, 0), REQ_CLEANSHARED, port_line(p, 640));
        for (int i = 0; i < TXN_DEPTH - 2; i++)
          pins[p].push_back(push(p, srcid_of(p, 1 + i), REQ_WRITENOSNPFULL, port_line(p, 600 + i)));
        pins[p].push_back(push(p, srcid_of(p, TXN_DEPTH - 1), REQ_WRITENOSNPPTL, port_line(p, 620)));
      end
      for (int p = 0; p < PORTS; p++) begin
        foreach (pins[p][k]) wait_issued(pins[p][k], 400);
        wait_issued(dataless[p], 400);
      end
      cycles(600);
      for (int p = 0; p < PORTS; p++) begin
        foreach (pins[p][k])
          if (was_retried(pins[p][k])) fail($sformatf("port %0d retried a request with %0d of %0d entries taken: %s", p, k, TXN_DEPTH, txn_text(pins[p][k])));
        if (was_retried(dataless[p])) fail($sformatf("port %0d retried its last request with a free entry: %s", p, txn_text(dataless[p])));
        if (fabric_open(p) != OPEN_DATA)
          fail($sformatf("port %0d opened %0d data transfers while %0d full writes waited for DBIDResp", p, fabric_open(p), TXN_DEPTH - 2));
        if (!txns[dataless[p]].got_comp)
          fail($sformatf("port %0d held a Comp back behind its %0d open data transfers: %s", p, fabric_open(p), txn_text(dataless[p])));
      end
      for (int p = 0; p < PORTS; p++) begin
        fab_dat_quota[p] = -1;
        fab_max_outstanding[p] = 48;
      end
      quiesce(20000);
    endtask

    // Snoops beside open write transfers on every port. With three full writes holding their
    // transfers, each snoop takes the last one and a queued snoop reuses it as soon as the answer
    // has left. With one, three snoops wait for late answers at once. Every SnpResp is followed by
    // a data half that names the answered snoop, which the port must count as an error and drop.
    task snoops_beside_open_writes();
      for (int phase = 0; phase < 2; phase++) begin
        for (int p = 0; p < PORTS; p++) begin
          fab_dat_quota[p] = 0;
          fab_stray_dat[p] = 1;
          fab_snoop_delay[p] = (phase == 0) ? 64 : 96;
          for (int i = 0; i < ((phase == 0) ? OPEN_DATA - 1 : 1); i++)
            void'(push(p, srcid_of(p, 2 + i), REQ_WRITENOSNPFULL, port_line(p, 660 + 4 * phase + i)));
        end
        cycles(80);
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < 8; k++) directed_snoop(p, snoop_only_line(p, 16 * phase + k), (k % 2 == 0) ? SNP_SHARED : SNP_UNIQUE);
        wait_directed(1500, $sformatf("with %0d write transfers held open on each port", (phase == 0) ? OPEN_DATA - 1 : 1));
        for (int p = 0; p < PORTS; p++) begin
          fab_dat_quota[p] = -1;
          fab_stray_dat[p] = 0;
          fab_snoop_delay[p] = 0;
        end
        quiesce(8000);
      end
      $display("data halves after SnpResp: %0d %0d %0d %0d %0d %0d %0d %0d", fabric_strays(0), fabric_strays(1), fabric_strays(2),
               fabric_strays(3), fabric_strays(4), fabric_strays(5), fabric_strays(6), fabric_strays(7));
    endtask

    // SnpOnce and SnpCleanShared to requesters that hold their line clean and unique
    task clean_unique_snoops();
      for (int p = 0; p < PORTS; p++) void'(fabric_request(p, REQ_READUNIQUE, coherent_line(700 + p), 0));
      quiesce(4000);
      for (int p = 0; p < PORTS; p++) directed_snoop(p, coherent_line(700 + p), (p % 2 == 0) ? SNP_ONCE : SNP_CLEANSHARED);
      wait_directed(800, "to clean unique lines");
      quiesce(4000);
    endtask

    // Snoops while the requesters hold back their SNP credits: each port sends 6 snoops on its 8.
    // Then each port spends all 8, and two snoops of dirty lines wait for credits that the
    // requesters return one per cycle, from each quarter_clk phase in turn, so that the snoops
    // and their data lines are taken in every cycle of the period.
    task snp_credit_hold();
      logic [47:0] dirty[PORTS][2];
      for (int p = 0; p < PORTS; p++) fab_snp_hold[p] = 1;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < TX_CREDITS_OUT - 2; k++) directed_snoop(p, snoop_only_line(p, 40 + k), SNP_SHARED);
      wait_directed(800, "while each port still held SNP credits");
      for (int p = 0; p < PORTS; p++) fab_snp_hold[p] = 0;
      quiesce(4000);

      for (int phase = 0; phase < 4; phase++) begin
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < 2; k++) begin
            dirty[p][k] = coherent_line(900 + 16 * phase + 2 * p + k);
            if (fabric_request(p, REQ_READUNIQUE, dirty[p][k], k) < 0) fail("coherent request refused");
          end
        quiesce(4000);
        for (int p = 0; p < PORTS; p++) begin
          for (int k = 0; k < 2; k++)
            if (!fabric_dirty(p, dirty[p][k])) fail($sformatf("port %0d does not own 0x%012h after ReadUnique", p, dirty[p][k]));
          fab_snp_hold[p] = 1;
        end
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < TX_CREDITS_OUT; k++) directed_snoop(p, snoop_only_line(p, 48 + k), SNP_SHARED);
        wait_directed(800, "to spend every SNP credit");
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < 2; k++) directed_snoop(p, dirty[p][k], SNP_UNIQUE);
        cycles(100);
        while ((now_cycle() - eib_rise_cycle) % 4 != phase) @(posedge core_clk);
        for (int p = 0; p < PORTS; p++) fab_snp_hold[p] = 0;
        wait_directed(800, $sformatf("with SNP credits returned from quarter_clk phase %0d", phase));
        quiesce(4000);
      end
    endtask

    // Snoops around a disable of port 0
    task snoops_around_disable();
      longint latency;
      longint send_delay;
      longint request_rise;
      longint fall_delay;
      int resets_before;
      int before_steps;
      int down_steps;
      int first_steps;

      // Time a snoop from the home to the queue of port 0
      snoop_flits.delete();
      snoop_sent_cycle = -1;
      send_delay = now_cycle();
      directed_snoop(0, snoop_only_line(0, 60), SNP_SHARED);
      wait_directed(400, "on an idle port 0");
      quiesce(2000);
      if (snoop_sent_cycle < 0 || snoop_flits.size() != 1) begin
        fail("the timing snoop of port 0 was not seen once on the replay link and once on SNP");
        report_and_finish();
      end
      send_delay = snoop_sent_cycle - send_delay;
      latency = snoop_flits[0] - 1 - snoop_sent_cycle;
      $display("a snoop reaches the replay link %0d cycles after the home takes it and the queue of port 0 %0d cycles later", send_delay, latency);

      // Time the fall of the link from the rise of csr_req
      resets_before = home_port_resets[0];
      tx_fall_cycle = -1;
      fork
        reg_write(REG_CTRL, 32'h1FE);
        begin
          wait (csr_req === 1'b1);
          request_rise = now_cycle();
        end
      join
      cycles(24);
      wait_port_reset(0, resets_before);
      if (tx_fall_cycle < 0) begin
        fail("no fall of txlinkactivereq on port 0 after its port_enable was cleared");
        report_and_finish();
      end
      fall_delay = tx_fall_cycle - request_rise;
      $display("txlinkactivereq of port 0 falls %0d cycles after csr_req rises", fall_delay);
      enable_port(0);
      void'(push(0, srcid_of(0, 2), REQ_READNOSNP, port_line(0, 299)));
      cycles(64);

      // Send the snoop one cycle later in each step, against a write that clears port_enable of port 0
      // The steps are placed by the two timings above, so that the snoop reaches the queue from 14
      // cycles before the fall to 13 after it. The snoop reaches the queue and the link falls only at
      // quarter_clk steps, so the 28 steps give seven positions around the fall. The port drops a
      // snoop that it holds through a disable, so none may be sent after the fall, even once the
      // port is enabled again.
      before_steps = 0;
      down_steps = 0;
      first_steps = 0;
      for (int step = -14; step < 14; step++) begin
        longint offset;
        longint arrival;
        offset = fall_delay - send_delay - latency + step;
        if (offset < 0) offset = 0;
        resets_before = home_port_resets[0];
        snoop_flits.delete();
        snoop_sent_cycle = -1;
        tx_fall_cycle = -1;
        fork
          reg_write(REG_CTRL, 32'h1FE);
          begin
            wait (csr_req === 1'b1);
            cycles(int'(offset));
            directed_snoop(0, snoop_only_line(0, (step + 14) % 8), SNP_SHARED);
          end
        join
        cycles(24);
        wait_port_reset(0, resets_before);

        // A request of the port lets the home snoop it again
        enable_port(0);
        void'(push(0, srcid_of(0, 2), REQ_READNOSNP, port_line(0, 314 + step)));
        cycles(64);
        if (tx_fall_cycle < 0 || snoop_sent_cycle < 0) begin
          fail($sformatf("offset %0d: no fall of txlinkactivereq or no snoop on the replay link for port 0", offset));
          report_and_finish();
        end

        // No SNP flit once the fabric has seen the link fall
        arrival = snoop_sent_cycle + latency;
        foreach (snoop_flits[k])
          if (snoop_flits[k] > tx_fall_cycle)
            fail($sformatf("port 0 sent a snoop at %0d, counted from the fall of txlinkactivereq", snoop_flits[k] - tx_fall_cycle));
        if (arrival < tx_fall_cycle && arrival >= tx_fall_cycle - 4) before_steps++;
        if (arrival >= tx_fall_cycle) down_steps++;
        if (arrival >= tx_fall_cycle && arrival < tx_fall_cycle + 4) first_steps++;
        if (snoop_flits.size() > 0)
          $display("offset %0d: snoop queued at %0d and sent at %0d, counted from the fall of txlinkactivereq",
                   offset, arrival - tx_fall_cycle, snoop_flits[0] - tx_fall_cycle);
        else
          $display("offset %0d: snoop queued at %0d and not sent, counted from the fall of txlinkactivereq",
                   offset, arrival - tx_fall_cycle);
        if (errors > 0) report_and_finish();
      end
      quiesce(2000);
      for (int waited = 0; waited < 400 && u_home.credits_lost(); waited++) @(posedge core_clk);

      // Check that the sweep reached the quarter_clk cycles on both sides of the fall
      $display("%0d steps queued the snoop in the quarter_clk cycle before the fall of the outbound link, %0d once it was down, %0d of them in the quarter_clk cycle from its fall",
               before_steps, down_steps, first_steps);
      if (before_steps == 0) fail("no snoop reached the queue of port 0 in the quarter_clk cycle before its outbound link fell");
      if (first_steps == 0) fail("no snoop reached the queue of port 0 in the quarter_clk cycle from the fall of its outbound link");
    endtask

    // Keep the requesters of the first ports offering full writes, each on a line of its own
    task offer_full_writes(ref int next_line[PORTS], input int ports = PORTS);
      for (int p = 0; p < ports; p++) begin
        if (cmd_queue[p].size() < 2) begin
          void'(push(p, srcid_of(p, 2 + next_line[p] % 6), REQ_WRITENOSNPFULL, port_line(p, 3000 + next_line[p] % 4096)));
          next_line[p]++;
        end
      end
    endtask

    // Count the lines that leave on the replay link over a window of full write load. The load
    // goes on for 8 more cycles, so that the home has recorded every departure of the window.
    task full_write_window(int length, ref int next_line[PORTS], output int lines, input int ports = PORTS);
      longint from;
      from = now_cycle();
      for (int c = 0; c < length + 8; c++) begin
        offer_full_writes(next_line, ports);
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      lines = 0;
      foreach (drain_depart[k]) if (drain_depart[k] >= from && drain_depart[k] < from + length) lines++;
    endtask

    // Full writes on every port as fast as the REQ credits allow, with the data sent at once and
    // the home answering at once. The EIB returns each credit at the edge that takes its message
    // in the first window and one edge later in the second. A window is a multiple of 4 cycles,
    // so a drain without a gap gives exactly 4.00 cycles per line.
    task full_rate_drain(int warm_up, int window);
      int next_line[PORTS];
      int lines[2];
      real figure[2];
      int unused;
      foreach (next_line[p]) next_line[p] = 0;
      foreach (fab_max_outstanding[p]) fab_max_outstanding[p] = 1000;
      home_delay_min = 0;
      home_delay_max = 0;
      drain_figure = 0.0;
      for (int pass = 0; pass < 2; pass++) begin
        home_quick_credits = (pass == 0);
        full_write_window(warm_up, next_line, unused);
        full_write_window(window, next_line, lines[pass]);
        figure[pass] = (lines[pass] > 0) ? real'(window) / real'(lines[pass]) : real'(window);
        $display("full write load, EIB credits %s: %0d lines in %0d cycles, %0.3f cycles per line",
                 (pass == 0) ? "at the edge of the message" : "one edge later", lines[pass], window, figure[pass]);
        if (figure[pass] > drain_figure) begin
          drain_figure = figure[pass];
          drain_lines = lines[pass];
        end
      end
      home_quick_credits = 0;
      quiesce(20000);
      foreach (fab_max_outstanding[p]) fab_max_outstanding[p] = 48;
      home_delay_min = 1;
      home_delay_max = 3;
      if (drain_figure > DRAIN_LIMIT) fail($sformatf("drain takes %0.3f cycles per line under full write load, the limit is %0.1f", drain_figure, DRAIN_LIMIT));
    endtask

    // Full writes at full rate on port 0 alone, then on ports 0 and 1, then on ports 0 to 2, with
    // the home answering at once and the EIB returning each credit at the edge that takes its
    // message. Each warm-up starts from the backlog of the group before. The figure is what the
    // ports reach, so the window is not asked to keep the drain busy. The fewest lines that had
    // waited 48 cycles at a departure is printed beside it, and a window of fewer than 16 lines
    // fails.
    task alone_drain(int warm_up, int window);
      int next_line[PORTS];
      longint start;
      longint from;
      int lines;
      int unused;
      foreach (next_line[p]) next_line[p] = 0;
      for (int p = 0; p < 3; p++) fab_max_outstanding[p] = 1000;
      home_delay_min = 0;
      home_delay_max = 0;
      home_quick_credits = 1;
      start = now_cycle();

      for (int ports = 1; ports <= 3; ports++) begin
        int ready_index;
        int waiting_least;
        longint first;
        longint last;
        longint ready[$];
        longint departures[$];

        // Warm up, then count the window
        $display("full writes on %0d of %0d ports from cycle %0d", ports, PORTS, now_cycle());
        full_write_window(warm_up, next_line, unused, ports);
        from = now_cycle();
        full_write_window(window, next_line, lines, ports);

        // Find the fewest lines waiting behind a departure of the window
        ready = drain_ready.find(x) with (x >= start);
        ready.sort();
        departures = drain_depart.find(x) with (x >= start);
        ready_index = 0;
        waiting_least = -1;
        first = -1;
        last = -1;
        foreach (departures[k]) begin
          while (ready_index < ready.size() && ready[ready_index] + 48 <= departures[k]) ready_index++;
          if (departures[k] >= from && departures[k] < from + window) begin
            if (first < 0) first = departures[k];
            last = departures[k];
            if (waiting_least < 0 || ready_index - k - 1 < waiting_least) waiting_least = ready_index - k - 1;
          end
        end

        // Time the lines from the first departure of the window to its last
        $display("full writes on %0d of %0d ports: %0d lines in %0d cycles, %0.2f cycles per line, at least %0d more lines waiting at each departure",
                 ports, PORTS, lines, window, (lines > 1) ? real'(last - first) / real'(lines - 1) : 0.0, waiting_least);
        if (lines < 16)
          fail($sformatf("no drain window with full writes on %0d of %0d ports (%0d lines, at least %0d more waiting)", ports, PORTS, lines, waiting_least));
        else
          group_figure[ports - 1] = real'(last - first) / real'(lines - 1);
        if (errors > 0) report_and_finish();
      end

      home_quick_credits = 0;
      quiesce(20000);
      $display("full writes on ports alone finished by cycle %0d", now_cycle());
      foreach (fab_max_outstanding[p]) fab_max_outstanding[p] = 48;
      home_delay_min = 1;
      home_delay_max = 3;
    endtask

    // Sustained load, a mixed phase, then full writes at full rate
    task test_workload();
      int per_port;
      per_port = 48;
      $display("phase 1: %0d full writes on each port", per_port);
      for (int i = 0; i < per_port; i++)
        for (int p = 0; p < PORTS; p++)
          void'(push(p, srcid_of(p, 2 + i % 6), (i % 3 == 2) ? REQ_WRITEUNIQUEFULL : REQ_WRITENOSNPFULL, port_line(p, i)));
      quiesce(30000);
      finish_drain(48);
      $display("drain window of %0d lines at %0.2f cycles per line", drain_lines, drain_figure);
      if (drain_lines < 32) fail($sformatf("no steady drain window (%0d lines)", drain_lines));
      else if (drain_figure > DRAIN_LIMIT) fail($sformatf("drain takes %0.2f cycles per line, the limit is %0.1f", drain_figure, DRAIN_LIMIT));

      $display("phase 2: reads, writes and coherent traffic on every port");
      for (int p = 0; p < PORTS; p++) fab_coherent[p] = 1;
      random_traffic(1500, 5, 24, 8'h0F, 1);
      for (int p = 0; p < PORTS; p++) fab_coherent[p] = 0;
      quiesce(20000);
      check_read_returns();

      $display("phase 3: full writes at full rate on every port");
      full_rate_drain(400, 1200);

      // A port's full writes share its SRAM pair with the drain reads of its lines
      $display("phase 4: full writes at full rate on one, two and three ports alone");
      alone_drain(200, 400);
      final_checks(1);
    endtask

    // R1 and random same-line and same-ID traffic
    task test_ordering();
      for (int variant = 0; variant < 4; variant++) begin
        int write_id;
        int read_x;
        int read_z;
        logic [47:0] x;
        logic [47:0] z;
        x = port_line(0, 40 + variant);
        z = port_line(0, 50 + variant);
        fab_dat_hold[0] = 40;
        write_id = push(0, srcid_of(0, 2), (variant == 3) ? REQ_WRITENOSNPPTL : REQ_WRITENOSNPFULL, x);
        read_x = push(0, srcid_of(0, 7), REQ_READNOSNP, x);
        read_z = push(0, (variant % 2 == 0) ? srcid_of(0, 7) : 8'h07, REQ_READNOSNP, z);
        quiesce(4000);
        fab_dat_hold[0] = 0;
        $display("R1 variant %0d: departures write %0d, read X %0d, read Z %0d", variant,
                 departure_of(write_id), departure_of(read_x), departure_of(read_z));
        if (!(departure_of(write_id) < departure_of(read_x) && departure_of(read_x) < departure_of(read_z)))
          fail($sformatf("R1 variant %0d left out of order", variant));
      end

      $display("tag of a reused entry");
      tagged_entry_reuse();

      $display("same-ID requests behind a held write on each port");
      same_id_behind_write();

      $display("random same-line and same-ID traffic");
      home_random_resperr = 1;
      for (int p = 0; p < PORTS; p++) begin
        fab_dat_hold[p] = rand_range(0, 12);
        fab_dat_mode[p] = 2;
      end
      random_traffic(1500, 2, 4, 8'hF0, 1);
      quiesce(20000);
      for (int p = 0; p < PORTS; p++) begin
        fab_dat_hold[p] = 0;
        fab_dat_mode[p] = 0;
      end
      final_checks(1);
    endtask

    // R2: CompData against a snoop, and a copy-back against a snoop
    task test_snoop_race();
      $display("snoop right after CompAck");
      home_ack_snoop = 1;
      for (int k = 0; k < 16; k++) begin
        fab_ack_delay = k % 4;
        void'(fabric_request(k % 4, (k % 2 == 0) ? REQ_READSHARED : REQ_READUNIQUE, coherent_line(100 + k), 0));
        void'(fabric_request(4 + k % 4, REQ_READUNIQUE, coherent_line(120 + k), 1));
      end
      quiesce(8000);
      home_ack_snoop = 0;
      fab_ack_delay = 1;

      $display("copy-back against a snoop");
      for (int k = 0; k < 12; k++) begin
        logic [47:0] line;
        line = coherent_line(200 + k);
        own_dirty(1, line);
        void'(fabric_request(1, (k % 3 == 2) ? REQ_WRITECLEANFULL : REQ_WRITEBACKFULL, line, 1));
        cycles(k % 6);
        if (k % 2 == 0) void'(fabric_request(2, REQ_READUNIQUE, line, 0));
        else directed_snoop(1, line, SNP_UNIQUE);
        quiesce(8000);
      end

      $display("snoop with every line but the reserve held");
      snoop_with_lines_held(0, 5);

      $display("every request line of every port held");
      lines_held_everywhere();

      $display("snoops while the requesters hold SNP credits");
      snp_credit_hold();

      $display("random coherent traffic on few lines");
      fab_coherent_lines = 6;
      for (int p = 0; p < 4; p++) fab_coherent[p] = 1;
      for (int step = 0; step < 6; step++) begin
        home_ack_snoop = step % 2;
        random_traffic(400, 8, 8, 8'h0F, 0);
      end
      for (int p = 0; p < 4; p++) fab_coherent[p] = 0;
      home_ack_snoop = 0;
      quiesce(20000);
      final_checks(1);
    endtask

    // R3: a full table, a retry burst, then grants
    task test_retry_storm();
      int first_retries;
      $display("retry burst on port 0");
      for (int p = 0; p < 3; p++) fab_max_outstanding[p] = 1000;
      home_hold_req_credits = 1;
      for (int i = 0; i < 8 + TXN_DEPTH + 64; i++)
        void'(push(0, srcid_of(0, 2 + i % 6), (i % 4 == 3) ? REQ_WRITENOSNPFULL : REQ_READNOSNP, port_line(0, i)));
      cycles(400);
      first_retries = retry_count[0];
      $display("%0d requests retried on port 0", first_retries);
      if (first_retries < 32) fail($sformatf("the burst produced only %0d retries", first_retries));
      home_hold_req_credits = 0;
      quiesce(20000);

      $display("retry bursts with writes on ports 1 and 2");
      home_hold_req_credits = 1;
      for (int i = 0; i < 8 + TXN_DEPTH + 48; i++) begin
        void'(push(1, srcid_of(1, 2 + i % 6), (i % 2 == 0) ? REQ_WRITENOSNPFULL : REQ_READNOSNP, port_line(1, i)));
        void'(push(2, srcid_of(2, 2 + i % 3), (i % 3 == 0) ? REQ_READNOSNP : REQ_WRITEUNIQUEFULL, port_line(2, i)));
      end
      cycles(300);
      home_hold_req_credits = 0;
      quiesce(20000);
      for (int p = 0; p < 3; p++) fab_max_outstanding[p] = 48;

      $display("retry bursts of %0d and more with grants and completions on each port in turn", 2 * RETRY_BURST);
      for (int p = 0; p < PORTS; p++) retry_burst_with_grants(p, 2 * RETRY_BURST + p);

      $display("retry bursts one flit past a full RetryAck store on every port");
      retry_store_overflow();

      $display("retried read without a free line on port 0");
      grant_needs_line(0);

      random_traffic(800, 2, 32, 8'h00, 1);
      quiesce(20000);
      final_checks(1);
    endtask

    // R4: snoop data ahead of older write data, and partial writes
    task test_snoop_data();
      $display("snoop data ahead of write data");
      for (int k = 0; k < 6; k++) begin
        logic [47:0] line;
        int write_id;
        line = coherent_line(300 + k);
        own_dirty(0, line);
        if (k >= 3) fab_bad_snoop_parity[0] = 1;
        fab_dat_hold[0] = 48;
        write_id = push(0, srcid_of(0, 3), (k % 2 == 0) ? REQ_WRITENOSNPFULL : REQ_WRITENOSNPPTL, port_line(0, 60 + k));
        if (k % 2 == 0) void'(push(0, srcid_of(0, 4), REQ_WRITEUNIQUEFULL, port_line(0, 70 + k)));
        cycles(20);
        directed_snoop(0, line, (k % 2 == 0) ? SNP_SHARED : SNP_UNIQUE);
        quiesce(4000);
        fab_dat_hold[0] = 0;
        fab_bad_snoop_parity[0] = 0;
      end

      $display("partial writes on every port");
      for (int i = 0; i < 24; i++)
        for (int p = 0; p < PORTS; p++) begin
          int id;
          id = push(p, srcid_of(p, 2 + i % 6), (i % 3 == 0) ? REQ_WRITENOSNPPTL : ((i % 3 == 1) ? REQ_WRITEUNIQUEPTL : REQ_WRITEBACKPTL),
                    port_line(p, i % 8));
          if (i % 5 == 0) txns[id].bad_parity = 2'b10;
        end
      quiesce(20000);
      for (int i = 0; i < 8; i++)
        for (int p = 0; p < PORTS; p++) void'(push(p, srcid_of(p, 2), REQ_READNOSNP, port_line(p, i)));
      quiesce(8000);

      $display("partial writes to lines that another port owns");
      for (int k = 0; k < 4; k++) begin
        own_dirty(k, coherent_line(320 + k));
        void'(push(k + 4, srcid_of(k + 4, 3), REQ_WRITEUNIQUEPTL, coherent_line(320 + k)));
        quiesce(4000);
      end

      $display("snoops beside open write transfers");
      snoops_beside_open_writes();

      $display("snoops to clean unique lines");
      clean_unique_snoops();
      final_checks(1);
    endtask

    // R5: full-width fields, pointer wrap, responses past blocked requests
    task test_header_wrap();
      $display("full-width header fields");
      for (int p = 0; p < PORTS; p++) begin
        int id;
        id = new_txn(p, 8'h7F, REQ_READNOSNP, 48'hFFFF_FFFF_FFFF, '0, '1, 1, 8'hFF);
        txns[id].ns = 1;
        txns[id].memattr = 15;
        txns[id].excl = 1;
        txns[id].qos = 15;
        push_txn(id);
        id = new_txn(p, 8'h7F, REQ_WRITENOSNPFULL, 48'hFFFF_FFFF_FF80, random_line(), '1, 0, 8'hFE);
        txns[id].ns = 1;
        txns[id].memattr = 15;
        push_txn(id);
        id = new_txn(p, 8'h7F, REQ_WRITENOSNPPTL, 48'hFFFF_FFFF_FF40, random_line(), 64'hFFFF_FFFF_FFFF_FFFE, 0, 8'hFD);
        txns[id].ns = 1;
        push_txn(id);
        id = new_txn(p, 8'h7F, REQ_CLEANSHARED, 48'hFFFF_FFFF_FF00, '0, '1, 1, 8'hFC);
        txns[id].ns = 1;
        push_txn(id);
      end
      quiesce(8000);

      $display("header pointer wrap on port 0");
      random_traffic(1600, 1, 32, 8'h00, 1, 0, 0);
      quiesce(20000);

      $display("snoops with full-width addresses");
      for (int p = 0; p < PORTS; p++) begin
        directed_snoop(p, 48'hFFFF_FFFF_FFC0 - 48'(p) * 64, SNP_SHARED);
        directed_snoop(p, 48'hAAAA_AAAA_AA80 + 48'(p) * 64, SNP_ONCE);
        directed_snoop(p, 48'h5555_5555_5540 + 48'(p) * 64, SNP_CLEANINVALID);
      end
      wait_directed(800, "with full-width addresses");
      quiesce(4000);

      $display("responses past blocked requests");
      own_dirty(0, coherent_line(400));
      responses_past_requests(0);

      $display("response header words with the response credits held");
      response_words_held(0);
      final_checks(1);
    endtask

    // R6, R7: core_rst_n alone in mid-traffic at each quarter_clk phase. The fabric keeps
    // rxlinkactivereq high through the first two resets and lowers txlinkactiveack up to 48 cycles
    // late in the second, takes its request down in the last, and chooses at random in the third.
    // Each reset is one cycle longer than the one before, so that core_rst_n also rises in each
    // cycle of the quarter_clk period: the dividers restart a fixed count of cycles after the
    // reset is first sampled, and the top must still release its core domain on a quarter_clk edge.
    task test_reset_core();
      for (int phase = 0; phase < 4; phase++) begin
        logic [31:0] value;
        int first[PORTS];
        int lag;
        lag = (phase == 1) ? 48 : 2;
        for (int p = 0; p < PORTS; p++) begin
          fab_rx_keep[p] = (phase < 2) ? 1 : ((phase == 2) ? 0 : 2);
          fab_tx_ack_lag[p] = lag;
        end
        reg_write(REG_SCRATCH, 32'h1234_5600 + phase);
        random_traffic(300, 3, 16, 8'h0F, 1);
        while ((now_cycle() - eib_rise_cycle) % 4 != phase) @(posedge core_clk);
        $display("core_rst_n at quarter_clk phase %0d, cycle %0d, for %0d cycles", phase, now_cycle(), CORE_RESET_MIN + phase);
        core_reset(CORE_RESET_MIN + phase);

        // A read on every port waits for the first cycle with a credit
        for (int p = 0; p < PORTS; p++) first[p] = push(p, srcid_of(p, 2), REQ_READNOSNP, port_line(p, 40 + phase));
        for (int p = 0; p < PORTS; p++) void'(random_request(p, 16, p < 4, 1));
        fork
          wait_links(LINK_UP_MAX + 8 + lag);
          begin
            logic [31:0] unused;
            int status;
            u_host.access_now(0, REG_CTRL, 32'h0, 1, value, status);
            if (status != 0 || value !== CTRL_RESET) fail($sformatf("CTRL read in the first cycle after core_rst_n gave 0x%08h", value));
          end
        join
        reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after core_rst_n");
        quiesce(8000);
        for (int p = 0; p < PORTS; p++)
          if (!txns[first[p]].fabric_done) fail($sformatf("first read after the reset did not complete: %s", txn_text(first[p])));
      end
      for (int p = 0; p < PORTS; p++) begin
        fab_rx_keep[p] = 0;
        fab_tx_ack_lag[p] = 2;
      end
      random_traffic(300, 3, 16, 8'h0F, 1);
      quiesce(20000);
      final_checks(0);
    endtask

    // Read SCRATCH and accept any of the allowed values
    task scratch_one_of(logic [31:0] first, logic [31:0] second, string what);
      logic [31:0] value;
      reg_read(REG_SCRATCH, value);
      if (value !== first && value !== second)
        fail($sformatf("%s: SCRATCH reads 0x%08h, expected 0x%08h or 0x%08h", what, value, first, second));
      reg_scratch = value;
    endtask

    // csr_rst_n alone in an access, and the register port under core_rst_n
    task test_reset_csr();
      for (int offset = 0; offset < 12; offset++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] unused;
        int status;
        old_value = reg_scratch;
        new_value = $urandom;
        fork
          u_host.access(1, REG_SCRATCH, new_value, unused, status);
          begin
            repeat (offset + 1) @(posedge reg_clk);
            csr_reset(CSR_RESET_MIN);
          end
        join
        u_host.access_now(0, REG_ID, 32'h0, 0, unused, status);
        if (status != 0 || unused !== ID_VALUE) fail($sformatf("first access after csr_rst_n read 0x%08h", unused));
        scratch_one_of(old_value, new_value, $sformatf("csr_rst_n %0d cycles into a write", offset));
      end

      for (int offset = 0; offset < 10; offset++) begin
        logic [31:0] new_value;
        logic [31:0] unused;
        int status;
        new_value = $urandom;
        fork
          u_host.access(1, REG_SCRATCH, new_value, unused, status);
          begin
            repeat (offset + 1) @(posedge reg_clk);
            core_reset(CORE_RESET_MIN);
          end
        join
        if (status != 0) fail("write across core_rst_n did not complete");
        wait_links(LINK_UP_MAX + 8);
        scratch_one_of(32'h0, new_value, $sformatf("core_rst_n %0d cycles into a write", offset));
        reg_expect(REG_CTRL, CTRL_RESET, "CTRL after core_rst_n");
        void'(random_request(offset % PORTS, 8, 0, 0));
      end
      quiesce(8000);
      final_checks(0);
    endtask

    // Both resets at their minimum length, in every quarter_clk cycle of a transfer
    task test_reset_min();
      realtime started;
      int steps;
      logic [31:0] unused;
      int status;
      started = $realtime;
      u_host.access(0, REG_ID, 32'h0, unused, status);
      steps = int'(($realtime - started) / (4.0 * core_period)) + 2;
      $display("a register access takes %0.1f ns, sweeping %0d quarter_clk cycles", $realtime - started, steps);
      for (int variant = 0; variant < 3; variant++) begin
        for (int step = 0; step < steps; step++) begin
          logic [31:0] old_value;
          logic [31:0] new_value;
          old_value = reg_scratch;
          new_value = $urandom;
          fork
            u_host.access(1, REG_SCRATCH, new_value, unused, status);
            begin
              @(posedge csr_req);
              repeat (4 * step) @(posedge core_clk);
              case (variant)
                0: core_reset(CORE_RESET_MIN);
                1: csr_reset(CSR_RESET_MIN);
                default: fork
                  core_reset(CORE_RESET_MIN);
                  csr_reset(CSR_RESET_MIN);
                join
              endcase
            end
          join
          // Read SCRATCH in the first cycle after the reset
          u_host.access_now(0, REG_SCRATCH, 32'h0, variant == 0, unused, status);
          if (status != 0) fail($sformatf("first access after reset variant %0d in quarter_clk cycle %0d did not complete", variant, step));
          if (variant == 1 && unused !== old_value && unused !== new_value)
            fail($sformatf("csr_rst_n in quarter_clk cycle %0d: SCRATCH reads 0x%08h, expected 0x%08h or 0x%08h", step, unused, old_value, new_value));
          if (variant != 1 && unused !== 32'h0 && unused !== new_value)
            fail($sformatf("reset variant %0d in quarter_clk cycle %0d: SCRATCH reads 0x%08h, expected 0 or 0x%08h", variant, step, unused, new_value));
          reg_scratch = unused;
          if (variant != 1) wait_links(LINK_UP_MAX + 8);
          if (errors > 0) report_and_finish();
        end
      end
      void'(random_request(0, 8, 0, 0));
      quiesce(8000);
      final_checks(0);
    endtask

    // R8: write data interleaved by halves at full rate
    task test_interleave();
      for (int p = 0; p < PORTS; p++) fab_dat_mode[p] = 1;
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < PORTS; p++) begin
          int opcode;
          opcode = (i % 10 == 9) ? REQ_WRITENOSNPPTL : ((i % 2 == 0) ? REQ_WRITENOSNPFULL : REQ_WRITEUNIQUEFULL);
          void'(push(p, srcid_of(p, 2 + i % 6), opcode, port_line(p, i)));
        end
      quiesce(30000);
      for (int p = 0; p < PORTS; p++) fab_dat_mode[p] = 0;

      $display("groups of four writes with both second halves forced onto one macro");
      forced_second_halves();

      $display("reading the lines back");
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < PORTS; p++) void'(push(p, srcid_of(p, 2 + i % 6), REQ_READNOSNP, port_line(p, i)));
      quiesce(20000);

      $display("CompData bursts on each port in turn while its writes stream");
      read_bursts();
      check_read_returns();
      final_checks(1);
    endtask

    // Four full writes per port in each group, whose data the requesters release on the fabric's
    // fixed schedule (data mode 3). In groups that start in the right core_clk phase, every
    // partition's write queue takes a fourth half while three halves wait.
    task forced_second_halves();
      for (int p = 0; p < PORTS; p++) begin
        fab_dat_mode[p] = 3;
        queue_fill_worst[p] = 0;
        queue_full_arrivals[p] = 0;
        queue_full_free[p] = '0;
      end
      for (int group = 0; group < 4; group++) begin
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < OPEN_DATA; k++)
            void'(push(p, srcid_of(p, 2 + k), (k % 2 == 0) ? REQ_WRITENOSNPFULL : REQ_WRITEUNIQUEFULL,
                       port_line(p, 80 + 4 * group + k)));
        quiesce(4000);
      end
      for (int p = 0; p < PORTS; p++) fab_dat_mode[p] = 0;

      // Judge the fill where the queues can be seen. A flattened design or a netlist has no probe.
      if (queue_probes == 0) begin
        $display("write queue fill not measured: this build has no partition write queue to probe");
        return;
      end
      if (queue_probes != PORTS) fail($sformatf("%0d write queue probes, expected %0d", queue_probes, PORTS));
      for (int p = 0; p < PORTS; p++) begin
        $display("port %0d write queue: highest fill %0d, %0d arrivals with three halves waiting, free positions then %04b",
                 p, queue_fill_worst[p], queue_full_arrivals[p], queue_full_free[p]);
        if (queue_fill_worst[p] < 4)
          fail($sformatf("port %0d write queue reached a fill of %0d, not 4, with second halves forced onto one macro",
                         p, queue_fill_worst[p]));
      end
    endtask

    // The home holds 8 CompData of a port and then sends them two at a time, back to back,
    // while the port streams full writes, so that the port's reads wait for its writes two at
    // a time
    task read_bursts();
      int reads[PORTS][$];
      home_delay_max = home_delay_min;
      for (int p = 0; p < PORTS; p++) begin
        home_hold_compdata[p] = 1;
        for (int i = 0; i < 8; i++) reads[p].push_back(push(p, srcid_of(p, 5), REQ_READNOSNP, port_line(p, 2 * i)));
      end
      for (int p = 0; p < PORTS; p++) foreach (reads[p][k]) wait_departed(reads[p][k], 2000);
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < 240; c++) begin
          if (c % 2 == 0 && cmd_queue[p].size() < 4) void'(push(p, srcid_of(p, 2), REQ_WRITENOSNPFULL, port_line(p, 41 + c % 32)));
          if (c % 48 == 16) home_compdata_release[p] = 2;
          @(posedge core_clk);
          if (errors > 0) report_and_finish();
        end
        home_hold_compdata[p] = 0;
      end
      quiesce(20000);
      home_delay_max = 3;
    endtask

    // Check every read that the home answered with CompData against the read return bound,
    // from a first transaction on
    task check_read_returns(int first_id = 0);
      int worst;
      int count;
      worst = 0;
      count = 0;
      for (int id = first_id; id < txn_count; id++) begin
        int latency;
        if (txns[id].cls != CLS_READ || txns[id].abandoned || !txns[id].fabric_done || txns[id].answer_at == 0) continue;
        latency = int'(txns[id].done_cycle - txns[id].answer_at);
        count++;
        if (latency > worst) worst = latency;
        if (latency > READ_RETURN_BOUND)
          fail($sformatf("read data reached the requester %0d cycles after the home sent it, the bound is %0d: %s",
                         latency, READ_RETURN_BOUND, txn_text(id)));
      end
      if (count == 0) fail("no read was answered with CompData, so no read return was checked");
      $display("worst read return %0d cycles (bound %0d, idle %0d) over %0d reads", worst, READ_RETURN_BOUND,
               READ_RETURN_IDLE, count);
    endtask

    // Reads against a port that streams full writes, in each phase of an 8-cycle period. The
    // requester sends half 0 of a line in one cycle of the period and half 1 four cycles later,
    // so that a partition write takes the same macro in the same half_clk cycle of every other
    // quarter_clk cycle. In some phase these writes meet the return beats that the replay
    // receiver offers between the drain reads that it waits for.
    task test_read_starve();
      int reads[$];
      int worst_departure;
      fab_dat_period[0] = 8;
      for (int phase = 0; phase < 8; phase++) begin
        $display("write data in phase %0d, reads on ports 0 and 1", phase);
        fab_dat_phase[0] = phase;
        for (int c = 0; c < 400; c++) begin
          if (cmd_queue[0].size() < 4) void'(push(0, srcid_of(0, 2 + c % 6), REQ_WRITENOSNPFULL, port_line(0, c % 64)));
          if (c % 50 == 25) begin
            reads.push_back(push(0, srcid_of(0, 1), REQ_READNOSNP, port_line(0, 100 + 8 * phase + c / 50)));
            reads.push_back(push(1, srcid_of(1, 1), REQ_READNOSNP, port_line(1, 100 + 8 * phase + c / 50)));
          end
          @(posedge core_clk);
          if (errors > 0) report_and_finish();
        end
      end
      fab_dat_phase[0] = -1;
      fab_dat_period[0] = 4;
      quiesce(20000);
      check_read_returns();
      worst_departure = 0;
      foreach (reads[k])
        if (int'(txns[reads[k]].depart_at - txns[reads[k]].issue_cycle) > worst_departure)
          worst_departure = int'(txns[reads[k]].depart_at - txns[reads[k]].issue_cycle);
      $display("worst wait for departure %0d cycles over %0d reads", worst_departure, reads.size());

      $display("full writes holding every data transfer");
      held_transfers();

      for (int p = 0; p < PORTS; p++) begin
        $display("reads in pairs on port %0d while its write data streams", p);
        reads_in_write_stream(p);
      end

      $display("a lone read on each port while its write data streams");
      lone_reads_in_write_stream();
      final_checks(1);
    endtask

    // Half 0 and half 1 of each line arrive two cycles apart, one line every quarter_clk cycle,
    // so a partition write or a drain read takes each macro of the port's pair in most half_clk
    // cycles. The requester keeps the DAT credits that the port gives back, and once the port
    // has spent the 8 it was given, it returns 4 only after the CompData of two reads have
    // reached the port. The port then issues both reads to the busy pair in consecutive
    // half_clk cycles. These reads wait for link credits, so the read return bound does not
    // apply to them.
    task reads_in_write_stream(int port);
      longint started;
      started = now_cycle();
      fab_dat_credit_hold[port] = 1;
      fab_dat_period[port] = 4;
      fab_max_outstanding[port] = 12;
      for (int pair = 0; pair < 6; pair++) begin
        int second;
        int answered;
        fab_dat_phase[port] = pair % 2;
        void'(push(port, srcid_of(port, 1), REQ_READNOSNP, port_line(port, 200 + 2 * pair)));
        second = push(port, srcid_of(port, 1), REQ_READNOSNP, port_line(port, 201 + 2 * pair));
        answered = 0;
        for (int waited = 0; !txns[second].fabric_done; waited++) begin
          if (cmd_queue[port].size() < 4) void'(push(port, srcid_of(port, 2 + txn_count % 6), REQ_WRITENOSNPFULL, port_line(port, txn_count % 32)));
          if (txns[second].answer_at != 0) answered++;
          if (answered == 40 + pair % 4 && pair >= 2) fab_dat_credit_release[port] = 4;
          if (waited == 3000) begin
            fail($sformatf("read pair %0d on port %0d not answered within 3000 cycles: %s", pair, port, txn_text(second)));
            report_and_finish();
          end
          @(posedge core_clk);
          if (errors > 0) report_and_finish();
        end
      end
      fab_dat_phase[port] = -1;
      fab_dat_credit_hold[port] = 0;
      fab_max_outstanding[port] = 48;
      $display("port %0d: read pairs answered in %0d cycles", port, now_cycle() - started);
      quiesce(20000);
    endtask

    // One read per port, answered while the port takes write data. The port first takes as
    // many full writes as it has entries, with their data held. The home then sends the
    // read's CompData, and 16 cycles later, once both beats are in the pair, the requesters
    // send the write data at one flit every other cycle. That keeps a partition write at the
    // port's pair in every half_clk cycle until the entries run dry, and the read must still
    // meet the lone read's bound.
    task lone_reads_in_write_stream();
      int worst;
      worst = 0;
      for (int port = 0; port < PORTS; port++) begin
        int latency;
        read_under_writes(port, latency);
        if (latency > worst) worst = latency;
      end
      $display("worst lone read return in a write stream %0d cycles (bound %0d, idle %0d)", worst, LONE_READ_BOUND, READ_RETURN_IDLE);
    endtask

    // Answer a port's lone read in a stream of its write data
    task read_under_writes(int port, output int latency);
      int read;
      int halves;

      // Send the read and keep its CompData at the home
      home_hold_compdata[port] = 1;
      read = push(port, srcid_of(port, 1), REQ_READNOSNP, port_line(port, 300));
      wait_departed(read, 2000);

      // Fill the entries with full writes, release the CompData at cycle 150, and the write
      // data 16 cycles after the home sent it
      fab_dat_quota[port] = 0;
      fab_dat_period[port] = 4;
      fab_dat_phase[port] = 0;
      halves = 0;
      for (int c = 0; c < 500; c++) begin
        if (cmd_queue[port].size() < 4) void'(push(port, srcid_of(port, 2 + c % 6), REQ_WRITENOSNPFULL, port_line(port, c % 48)));
        if (c == 150) home_compdata_release[port] = 1;
        if (txns[read].answer_at != 0 && now_cycle() >= txns[read].answer_at + 16) fab_dat_quota[port] = -1;
        if (txns[read].answer_at != 0 && !txns[read].fabric_done && chi_dat_in(port)) halves++;
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      home_hold_compdata[port] = 0;
      fab_dat_quota[port] = -1;
      fab_dat_phase[port] = -1;
      quiesce(20000);

      // Judge the read
      latency = int'(txns[read].done_cycle - txns[read].answer_at);
      if (txns[read].answer_at == 0 || !txns[read].fabric_done) begin
        fail($sformatf("port %0d: the read under the write stream was not answered: %s", port, txn_text(read)));
        return;
      end
      $display("port %0d: read data %0d cycles after the home sent it, while the port took %0d write halves", port, latency, halves);
      if (latency > LONE_READ_BOUND)
        fail($sformatf("port %0d: read data reached the requester %0d cycles after the home sent it during a write stream, the bound of a lone read is %0d",
                       port, latency, LONE_READ_BOUND));
    endtask

    // A lone read kept out of its pair by held partition writes, on the ports whose pairs have
    // no spine delay (0 and 5). The home keeps the read's CompData and, once the port has spent
    // its request credits, the credits too, so that two written full writes wait to drain. The
    // port then takes as many full writes as it has entries, with their data held. The home
    // sends the CompData, 12 cycles later the requester sends the write data at the full DAT
    // rate, and 2 cycles after that the home returns the request credits. The two lines then
    // drain while the data streams in, so drain reads turn partition writes away and the held
    // writes keep the read out. Every DBIDResp or CompDBIDResp that the fabric sees between
    // the hold taking force and the read being served fails the run, as does a read that
    // never waits.
    // Release the data before the credits, because the port spaces the DBIDResps of full
    // writes 4 cycles apart. With the data released 10, 11, 14 or 15 cycles after the
    // CompData, the spaced lines miss the drain reads and the read waits too little.
    task test_read_hold();
      int ports[2] = '{0, 5};
      int waited_most;
      waited_most = 0;
      foreach (ports[k]) begin
        int waited;
        $display("a lone read on port %0d behind held partition writes", ports[k]);
        read_behind_held_writes(ports[k], waited);
        if (waited > waited_most) waited_most = waited;
      end
      if (waited_most < 2 * 4)
        fail($sformatf("no read waited 4 half_clk cycles at its pair (at most %0d core cycles over the idle path)", waited_most));
      final_checks(1);
    endtask

    task read_behind_held_writes(int port, output int waited);
      int read;
      int drained[$];
      longint opens[$];
      longint sent;
      longint served;
      int latency;

      // Send the read and keep its CompData at the home
      quiesce(8000);
      home_hold_compdata[port] = 1;
      read = push(port, srcid_of(port, 1), REQ_READNOSNP, port_line(port, 320));
      wait_departed(read, 2000);

      // Spend the port's request credits and leave two written lines waiting for more
      home_hold_req_credits = 1;
      for (int i = 0; i < RPL_REQ_GIVE + 2; i++)
        drained.push_back(push(port, srcid_of(port, 2 + i % 6), REQ_WRITENOSNPFULL, port_line(port, 330 + i)));
      foreach (drained[k]) wait_issued(drained[k], 2000);
      cycles(200);

      // Fill the entries with held writes, release the CompData, then the data and the credits
      fab_dat_quota[port] = 0;
      fab_dat_phase[port] = -1;
      for (int c = 0; c < 500; c++) begin
        if (cmd_queue[port].size() < 4) void'(push(port, srcid_of(port, 2 + c % 6), REQ_WRITENOSNPFULL, port_line(port, 350 + c % 40)));
        if (c == 150) home_compdata_release[port] = 1;
        if (txns[read].answer_at != 0 && now_cycle() == txns[read].answer_at + 12) fab_dat_quota[port] = -1;
        if (txns[read].answer_at != 0 && now_cycle() == txns[read].answer_at + 14) home_hold_req_credits = 0;
        if (txns[read].answer_at != 0 && !txns[read].fabric_done && chi_opens(port)) opens.push_back(now_cycle());
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      home_hold_compdata[port] = 0;
      home_hold_req_credits = 0;
      fab_dat_quota[port] = -1;
      quiesce(20000);

      // Judge the read and the transfers opened while it waited
      waited = 0;
      if (txns[read].answer_at == 0 || !txns[read].fabric_done) begin
        fail($sformatf("port %0d: the read behind held writes was not answered: %s", port, txn_text(read)));
        return;
      end
      sent = txns[read].answer_at;
      latency = int'(txns[read].done_cycle - sent);
      served = txns[read].done_cycle - READ_TO_FABRIC;
      waited = latency - READ_RETURN_IDLE;
      $display("port %0d: read data %0d cycles after the home sent it, %0d transfers opened before that", port, latency, opens.size());
      foreach (opens[k])
        if (opens[k] >= sent + HOLD_FORCE_CYCLES + OPEN_LATE_CYCLES && opens[k] <= served)
          fail($sformatf("port %0d opened a data transfer %0d cycles after the home sent the CompData of a read that was served %0d cycles after it, while the hold was in force",
                         port, opens[k] - sent, served - sent));
      if (latency > LONE_READ_BOUND)
        fail($sformatf("port %0d: read data reached the requester %0d cycles after the home sent it behind held writes, the bound of a lone read is %0d",
                       port, latency, LONE_READ_BOUND));
    endtask

    // Copy-back grants held behind an aged read while the home streams Comps to port 0. In each
    // round the home keeps port 0's Comps and grants until it has queued a CompDBIDGrant and then
    // the Comps of eight full writes. Port 0 then streams full writes whose data the requester
    // sends four lines at a time, and withholds that data for a while, so that the port's four
    // data transfers stay open. Meanwhile the home lets the grant and the Comps go as fast as its
    // response credits allow, and then the CompData of a read. When the requester sends the data,
    // its writes keep the read out of the pair, and the pair's hold stops the grant once a transfer
    // is free. The rounds move the grant and the read against the data by a few cycles.
    // The last three rounds withhold the data for longer, so that the grant stays at the head
    // until more messages would reach the port than its reply queue holds, and only the top's
    // kept credits stop them. The read is mostly served before the data comes in those rounds.
    task test_reply_hold();
      int replies_at[11] = '{64, 64, 63, 62, 62, 60, 60, 66, 64, 62, 60};
      int compdata_at[11] = '{66, 70, 68, 72, 76, 70, 78, 70, 66, 72, 70};
      int data_at[11] = '{100, 100, 100, 100, 100, 100, 100, 100, 200, 240, 280};
      int quota_at = 56;
      for (int round = 0; round < 11; round++) begin
        int copyback;
        int read;
        $display("round %0d: home releases the grant at cycle %0d, the read data at %0d, the requester its write data at %0d",
                 round, replies_at[round], compdata_at[round], data_at[round]);

        // Queue a copy-back grant and eight Comps behind it at the home
        home_hold_replies[0] = 1;
        home_hold_compdata[0] = 1;
        home_compdata_release[0] = 0;
        copyback = push(0, srcid_of(0, 1), REQ_WRITEBACKFULL, port_line(0, 400 + round));
        wait_replies(1, 400);
        for (int k = 0; k < 8; k++) void'(push(0, srcid_of(0, 2 + k % 6), REQ_WRITENOSNPFULL, port_line(0, 420 + k)));
        wait_replies(9, 800);
        read = push(0, srcid_of(0, 0), REQ_READNOSNP, port_line(0, 440 + round));
        wait_departed(read, 400);

        // Stream full writes and release the home's messages and the write data in turn
        @(posedge eib_clk);
        fab_dat_mode[0] = 1;
        for (int c = 0; c < data_at[round] + 140; c++) begin
          if (cmd_queue[0].size() < 4) void'(push(0, srcid_of(0, 2 + c % 6), REQ_WRITENOSNPFULL, port_line(0, c % 64)));
          if (c == quota_at) fab_dat_quota[0] = 0;
          if (c == replies_at[round]) home_hold_replies[0] = 0;
          if (c == compdata_at[round]) home_compdata_release[0] = 1;
          if (c == data_at[round]) fab_dat_quota[0] = -1;
          @(posedge core_clk);
          if (errors > 0) report_and_finish();
        end
        fab_dat_mode[0] = 0;
        home_hold_compdata[0] = 0;
        quiesce(8000);
        if (!txns[copyback].fabric_done || !txns[read].fabric_done)
          fail($sformatf("round %0d did not finish its copy-back and its read", round));
      end
      $display("worst wait in the port of a Comp %0d cycles, of a write grant %0d cycles, over %0d Comps",
               comp_wait_worst, grant_wait_worst, comp_wait_count);
      final_checks(1);
    endtask

    // Wait until the home has queued a number of Comps and grants for port 0
    task wait_replies(int count, int limit);
      int waited;
      waited = 0;
      while (u_home.out_hdr[0].size() < count && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_home.out_hdr[0].size() < count)
        fail($sformatf("the home queued %0d replies for port 0 within %0d cycles, expected %0d", u_home.out_hdr[0].size(), limit, count));
    endtask

    // Every register
    task test_registers();
      logic [31:0] patterns[4];
      logic [7:0]  unmapped[8];
      patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000};
      unmapped = '{8'h34, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h06};
      $display("reset values");
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_CTRL, CTRL_RESET, "CTRL");
      reg_expect(REG_NODE, NODE_RESET, "NODE");
      reg_expect(REG_STATUS, 32'h3FF, "STATUS with every link up");
      for (int p = 0; p < PORTS; p++) reg_expect(REG_PORT0 + 8'(4 * p), 32'h0, "PORTn");
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH");

      $display("read and write");
      foreach (patterns[k]) begin
        reg_write(REG_SCRATCH, patterns[k]);
        reg_expect(REG_SCRATCH, patterns[k], "SCRATCH");
      end
      reg_write(REG_NODE, 32'hFFFF_FFFF);
      reg_expect(REG_NODE, 32'h7F, "NODE keeps only node_id");
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 32'h1FF, "CTRL keeps only its fields");

      $display("read-only and unmapped addresses");
      reg_write(REG_ID, 32'h0);
      reg_write(REG_STATUS, 32'h0);
      reg_write(REG_PORT0 + 8'h8, 32'hFFFF_FFFF);
      reg_write(8'h34, 32'hFFFF_FFFF);
      reg_write(8'hFC, 32'hFFFF_FFFF);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_expect(REG_STATUS, 32'h3FF, "STATUS after a write");
      reg_expect(REG_PORT0 + 8'h8, 32'h0, "PORT2 after a write");
      reg_expect(REG_SCRATCH, 32'h8000_0000, "SCRATCH after unmapped writes");
      foreach (unmapped[k]) reg_expect(unmapped[k], 32'h0, "unmapped address");

      $display("node ID 0x5A on every port");
      reg_write(REG_NODE, 32'h5A);
      random_traffic(400, 4, 16, 8'h0F, 1);
      quiesce(8000);
      reg_write(REG_NODE, NODE_RESET);

      $display("port 3 disabled and enabled");
      disable_port(3, 1);
      cycles(64);
      if (chi3_txlinkactivereq !== 1'b0 || chi3_rxlinkactiveack !== 1'b0) fail("port 3 links still up after it was disabled");
      reg_expect(REG_STATUS, 32'h3F7, "STATUS with port 3 disabled");
      random_traffic(200, 4, 16, 8'h07, 0, 0, 2);
      quiesce(8000);
      enable_port(3);
      wait_links(LINK_UP_MAX + 40);
      reg_expect(REG_STATUS, 32'h3FF, "STATUS with port 3 enabled again");
      for (int i = 0; i < 8; i++) void'(random_request(3, 8, 0, 1));
      quiesce(8000);

      $display("parity errors on port 5");
      for (int i = 0; i < 6; i++) begin
        int id;
        id = push(5, srcid_of(5, 2 + i), REQ_WRITENOSNPFULL, port_line(5, i));
        txns[id].bad_parity = (i % 3 == 2) ? 2'b11 : 2'b01;
      end
      quiesce(8000);
      reg_expect(REG_PORT0 + 8'h14, port_counters(5), "PORT5 with parity checking on");
      reg_write(REG_CTRL, 32'h0FF);
      for (int i = 0; i < 4; i++) begin
        int id;
        id = push(5, srcid_of(5, 2 + i), REQ_WRITENOSNPFULL, port_line(5, 8 + i));
        txns[id].bad_parity = 2'b10;
      end
      quiesce(8000);
      reg_expect(REG_PORT0 + 8'h14, port_counters(5), "PORT5 with parity checking off");
      reg_write(REG_CTRL, 32'h1FF);

      $display("retries counted on port 6");
      home_hold_req_credits = 1;
      for (int i = 0; i < 40; i++) void'(push(6, srcid_of(6, 2 + i % 6), REQ_READNOSNP, port_line(6, i)));
      cycles(200);
      home_hold_req_credits = 0;
      quiesce(8000);
      if (retry_count[6] == 0) fail("no retries on port 6");

      $display("port 6 counters cleared by a disable");
      disable_port(6, 1);
      reg_expect(REG_PORT0 + 8'h18, 32'h0, "PORT6 with port 6 disabled");
      enable_port(6);
      reg_expect(REG_PORT0 + 8'h18, 32'h0, "PORT6 with port 6 enabled again");

      $display("snoops around a disable of port 0");
      snoops_around_disable();
      final_checks(1);
    endtask

    // Random requests on every port but one while the flag is set
    bit background_on;

    task background_traffic(int skip);
      while (background_on) begin
        for (int p = 0; p < PORTS; p++)
          if (p != skip && cmd_queue[p].size() < 4 && $urandom % 200 == 0) void'(random_request(p, 16, p < 4, 1));
        @(posedge core_clk);
      end
    endtask

    task start_background(int skip);
      background_on = 1;
      fork
        background_traffic(skip);
      join_none
    endtask

    task stop_background();
      background_on = 0;
      @(posedge core_clk);
    endtask

    // What a port has in flight: snoops that the home sent it, Comp and CompData that the home
    // sent it, writes whose data its requesters started to send and the home has not received,
    // and snoops of other ports that its requests wait for
    function void in_flight(int port, ref int counts[5]);
      foreach (counts[k]) counts[k] = 0;
      for (int t = 0; t < 256; t++)
        if (snoops[t].active && snoops[t].port == port && snoops[t].sent_cycle > 0) counts[0]++;
      for (int id = 0; id < txn_count; id++) begin
        if (txns[id].port != port || !txns[id].issued || txns[id].abandoned) continue;
        if ((txns[id].cls == CLS_DATALESS || txns[id].cls == CLS_WRITE_FULL) && txns[id].expect_valid && !txns[id].got_comp) counts[1]++;
        if (txns[id].cls == CLS_READ && txns[id].expect_valid && txns[id].got_half != 2'b11) counts[2]++;
        if (txns[id].cls >= CLS_WRITE_FULL && txns[id].data_started && txns[id].line_free == 0) counts[3]++;
      end
      counts[4] = u_home.snoops_for(port);
    endfunction

    // Keep a port busy with requests and snoops to it. Its writes are full writes, so that every
    // reply of the home without data is a Comp.
    function void port_load(int port, int step, int phase);
      if (cmd_queue[port].size() < 4 && $urandom % 48 == 0) void'(random_request(port, 16, 1, 0));
      if (step % 12 == 0) directed_snoop(port, snoop_only_line(port, (16 * phase + step / 12) % 64), (step % 24 == 0) ? SNP_SHARED : SNP_UNIQUE);
    endfunction

    // A disable of one port in mid-traffic. The port's requesters send their write data in one
    // chosen core_clk cycle of the quarter_clk period and two cycles later, and the register write
    // starts in that cycle. Two of its ReadUniques need snoops of another port, which answers late.
    // Before the write, two full writes of the port hold back their data, the home holds back the
    // port's replies and CompData, and the requesters stop returning the port's RSP credits. The
    // home then lets Comps go one at a time until the port has spent its RSP credits, so that the
    // next Comp stays in the port, and does the same with CompData and DAT credits. More would
    // make the port keep the home's response credits. The write data goes 36 cycles into the
    // write, so that it is still crossing the adapter when the links fall.
    task disable_in_traffic(int port, int phase, int first_line);
      int other;
      int falls_before;
      int resets_before;
      int counts[5];
      int kept[5];
      int fixed[24];
      int burned;
      logic [47:0] lines[2];
      longint write_start;
      other = (port + 3) % PORTS;
      for (int k = 0; k < 2; k++) begin
        lines[k] = coherent_line(first_line + k);
        own_dirty(other, lines[k]);
      end
      fab_snoop_delay[other] = 200;
      fab_snoop_delay[port] = 40;
      fab_dat_period[port] = 4;
      fab_dat_phase[port] = int'((eib_rise_cycle + phase) % 4);
      start_background(port);
      for (int step = 0; step < 160; step++) begin
        port_load(port, step, phase);
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end

      // Hold the replies, CompData and write data, and let the port spend its RSP credits
      home_hold_compdata[port] = 1;
      home_hold_replies[port] = 1;
      home_compdata_release[port] = 0;
      home_reply_release[port] = 0;
      fab_dat_quota[port] = 0;
      for (int k = 0; k < 2; k++) fixed[k] = push(port, srcid_of(port, 8 + k), REQ_WRITENOSNPFULL, port_line(port, 480 + 24 * phase + k));
      for (int k = 0; k < 2; k++)
        for (int waited = 0; waited < 400 && !txns[fixed[k]].got_dbid; waited++) @(posedge core_clk);
      for (int k = 4; k < 24; k++)
        fixed[k] = push(port, srcid_of(port, 1), (k < 12) ? REQ_READNOSNP : REQ_CLEANSHARED, port_line(port, 480 + 24 * phase + k));
      for (int k = 4; k < 24; k++) wait_departed(fixed[k], 800);
      if (errors > 0) report_and_finish();
      fab_rsp_hold[port] = 1;
      burned = 0;
      for (int waited = 0; waited < 600 && fabric_rsp_credits(port) > 0; waited++) begin
        in_flight(port, counts);
        if (home_reply_release[port] == 0 && counts[1] == 0) begin
          home_reply_release[port] = 1;
          burned++;
        end
        @(posedge core_clk);
      end
      $display("  port %0d spent its RSP credits (%0d left) with %0d Comps, %0d replies held at the home", port,
               fabric_rsp_credits(port), burned, u_home.out_hdr[2 * port].size());
      home_reply_release[port] = 1;

      // The same with CompData and DAT credits
      fab_dat_credit_hold[port] = 1;
      fab_dat_credit_release[port] = 0;
      burned = 0;
      for (int waited = 0; waited < 600 && fabric_dat_credits(port) > 0; waited++) begin
        in_flight(port, counts);
        if (home_compdata_release[port] == 0 && counts[2] == 0) begin
          home_compdata_release[port] = 1;
          burned++;
        end
        @(posedge core_clk);
      end
      $display("  port %0d spent its DAT credits (%0d left) with %0d CompData, %0d lines held at the home", port,
               fabric_dat_credits(port), burned, u_home.out_hdr[2 * port + 1].size());
      home_compdata_release[port] = 1;

      // Ask for the other port's lines
      for (int k = 2; k < 4; k++) begin
        fixed[k] = fabric_request(port, REQ_READUNIQUE, lines[k - 2], k - 2);
        if (fixed[k] < 0) fail("coherent request refused");
      end
      for (int k = 2; k < 4; k++) wait_departed(fixed[k], 800);
      if (errors > 0) report_and_finish();
      while ((now_cycle() - eib_rise_cycle) % 4 != phase) @(posedge core_clk);

      // Disable while the load goes on, and keep what was in flight in the last cycle before the fall
      falls_before = disable_falls[port];
      resets_before = home_port_resets[port];
      foreach (kept[k]) kept[k] = 0;
      write_start = now_cycle();
      fork
        disable_port(port, 0);
        for (int step = 0; step < 120 && disable_falls[port] == falls_before; step++) begin
          if (step == 36) fab_dat_quota[port] = 2;
          @(posedge core_clk);
        end
        for (int step = 0; disable_falls[port] == falls_before; step++) begin
          in_flight(port, counts);
          kept = counts;
          port_load(port, step + 1, phase);
          @(posedge core_clk);
        end
      join
      home_hold_compdata[port] = 0;
      home_hold_replies[port] = 0;
      fab_dat_quota[port] = -1;
      fab_rsp_hold[port] = 0;
      fab_dat_credit_hold[port] = 0;
      $display("disable %0d of port %0d: register write from cycle %0d (quarter_clk cycle %0d), links fell at cycle %0d (quarter_clk cycle %0d)",
               phase, port, write_start, phase, disable_fall_cycle[port], ((disable_fall_cycle[port] - eib_rise_cycle) % 4 + 4) % 4);
      $display("  in flight for port %0d: %0d snoops, %0d Comp, %0d CompData, %0d writes with data, %0d snoops of port %0d for its requests",
               port, kept[0], kept[1], kept[2], kept[3], kept[4], other);
      if (kept[0] == 0 || kept[1] == 0 || kept[2] == 0 || kept[3] == 0 || kept[4] == 0)
        fail($sformatf("disable %0d found port %0d without a snoop, a Comp, a read return, write data or another port's snoop in flight", phase, port));
      wait_port_reset(port, resets_before);
      $display("  port reset message %0d cycles after the fall, answered %0d cycles later",
               home_port_reset_cycle[port] - disable_fall_cycle[port], home_done_cycle[port] - home_port_reset_cycle[port]);
      cycles(40);
      stop_background();
      fab_dat_phase[port] = -1;
      fab_snoop_delay[port] = 0;
      fab_snoop_delay[other] = 0;
    endtask

    // Credits of both links against their full values
    task count_credits();
      int waited;
      waited = 0;
      while ((fabric_credits_lost() || u_home.credits_lost()) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      for (int p = 0; p < PORTS; p++) $display("  port %0d credits: %s", p, fabric_credit_text(p));
      $display("  replay link credits: %s", u_home.credit_text());
      if (fabric_credits_lost()) fail("a fabric does not hold its full CHI credits after the disables");
      if (u_home.credits_lost()) fail("the home does not hold its full replay link credits after the disables");
    endtask

    // First replay link slot that a stopped port can no longer use, counted from the fall of
    // its links at the fabric, and the fall counted from the first eib_clk edge after csr_req
    // rises for the disable
    int stop_slot = -1;
    int fall_delay = -1;

    // Find the stop's slot on the replay link. A port whose queues are empty sends its port
    // reset message in the quarter_clk cycle of its stop, because they were empty in the cycle
    // before. A turn or a credit could only delay the message, so the earlier of two is kept.
    task find_stop_slot(int port);
      stop_slot = -1;
      for (int trial = 0; trial < 2; trial++) begin
        int resets_before;
        int slot;
        longint request_edge;
        quiesce(8000);
        resets_before = home_port_resets[port];
        fork
          disable_port(port, 0);
          begin
            wait (csr_req === 1'b1);
            @(posedge eib_clk);
            request_edge = now_cycle();
          end
        join
        wait_port_reset(port, resets_before);
        slot = int'(home_port_reset_cycle[port] - disable_fall_cycle[port]);
        fall_delay = int'(disable_fall_cycle[port] - request_edge);
        $display("idle port %0d: links fell %0d cycles after the eib_clk edge that followed csr_req, port reset message %0d cycles later",
                 port, fall_delay, slot);
        if (stop_slot < 0 || slot < stop_slot) stop_slot = slot;
        enable_port(port);
      end
      quiesce(8000);
    endtask

    // Wait until the port's partial writes leave on the replay link
    task wait_partial_stream(int port);
      int count_before;
      int waited;
      count_before = home_partial_data_count[port];
      waited = 0;
      while (home_partial_data_count[port] < count_before + 2) begin
        @(posedge core_clk);
        if (++waited == 4000) begin
          fail($sformatf("port %0d partial writes do not reach the replay link", port));
          report_and_finish();
        end
      end
    endtask

    // Hold back the replay link's response credits until the adapter has fewer than the two
    // that a partial write's data needs, and give its next data time to wait at the head
    task hold_response_credits(int port);
      int waited;
      int count_before;
      home_hold_rsp_credits = 1;
      waited = 0;
      while (u_home.held_rsp + u_home.due_rsp.size() >= 2) begin
        @(posedge core_clk);
        if (++waited == 2000) begin
          fail("the adapter kept two response credits of the replay link for 2000 cycles");
          report_and_finish();
        end
      end
      count_before = home_partial_data_count[port];
      cycles(64);
      if (home_partial_data_count[port] != count_before)
        fail($sformatf("port %0d sent partial write data without two response credits", port));
    endtask

    // Time a partial write's data on the replay link from the eib_clk edge before the release
    // of two response credits, which comes two cycles after the edge
    int credit_to_data = -1;

    task find_credit_delay(int port);
      int next_line;
      bit measured;
      next_line = 0;
      measured = 0;
      fork
        begin
          int count_before;
          longint release_edge;
          int waited;
          wait_partial_stream(port);
          hold_response_credits(port);
          count_before = home_partial_data_count[port];
          @(posedge eib_clk);
          release_edge = now_cycle();
          cycles(2);
          home_rsp_release = 2;
          waited = 0;
          while (home_partial_data_count[port] == count_before && waited < 400) begin
            @(posedge core_clk);
            waited++;
          end
          if (home_partial_data_count[port] == count_before) begin
            fail($sformatf("port %0d sent no partial write data 400 cycles after two response credits", port));
            report_and_finish();
          end
          credit_to_data = int'(home_partial_data_cycle[port] - release_edge);
          home_hold_rsp_credits = 0;
          measured = 1;
        end
        while (!measured) begin
          if (cmd_queue[port].size() < 8) begin
            void'(push(port, srcid_of(port, 2 + next_line % 6), REQ_WRITENOSNPPTL, port_line(port, 1100 + next_line % 64)));
            next_line++;
          end
          @(posedge core_clk);
          if (errors > 0) report_and_finish();
        end
      join
      quiesce(8000);
      $display("port %0d partial write data reached the home %0d cycles after the eib_clk edge before two response credits were released", port, credit_to_data);
    endtask

    // Disable a port whose partial writes stream, with the replay link's response credits held
    // back so that a partial write's data waits for them. Two credits are released at a point
    // that moves by one quarter_clk cycle per step from the eib_clk edge after csr_req rises, so
    // that in every eight steps the stop walks from before the data to after its byte enables.
    // The point is placed by the fall of the links after that edge, the stop's slot and the
    // data's delay after the credits, as measured, and the release comes between two edges to
    // avoid a race with the home.
    task aimed_disable(int port, int step);
      int release_offset;
      release_offset = fall_delay + stop_slot - 4 - credit_to_data + 2 + 4 * (step % 8 - 3);
      while (release_offset < 2) release_offset += 4;
      wait_partial_stream(port);
      hold_response_credits(port);
      fork
        disable_port(port, 0);
        begin
          wait (csr_req === 1'b1);
          @(posedge eib_clk);
          cycles(release_offset);
          home_rsp_release = 2;
        end
      join
      home_hold_rsp_credits = 0;
      home_rsp_release = 0;
    endtask

    // Whether a port's last partial write left with its data before the stop and its byte
    // enables in the stop's slot or later, with the stop placed by the fall that the fabric saw
    function bit stopped_between(int port, string what);
      longint stop;
      longint data_at;
      longint mask_at;
      stop = disable_fall_cycle[port] + stop_slot;
      data_at = home_partial_data_cycle[port];
      mask_at = home_partial_mask_cycle[port];
      $display("%s of port %0d: last partial write data at %0d and byte enables at %0d, counted from the stop", what, port, data_at - stop, mask_at - stop);
      return data_at >= 0 && data_at < stop && mask_at >= stop;
    endfunction

    // Partial writes of one port at the full rate of the drain, each disable aimed at one point
    // of the walk. Some stops must fall between a partial write's data and its byte enables,
    // which the drain still sends.
    task partial_write_disables(int count);
      int port;
      int hits;
      int next_line;
      int falls_before;
      int resets_before;
      hits = 0;
      next_line = 0;
      for (int k = 0; k < count; k++) begin
        port = (3 * k) % PORTS;
        falls_before = disable_falls[port];
        resets_before = home_port_resets[port];

        // Keep the port full of partial writes until its links fall
        fork
          aimed_disable(port, k);
          while (disable_falls[port] == falls_before) begin
            if (cmd_queue[port].size() < 8) begin
              void'(push(port, srcid_of(port, 2 + next_line % 6), (next_line % 2 == 0) ? REQ_WRITENOSNPPTL : REQ_WRITEUNIQUEPTL,
                         port_line(port, 1200 + next_line % 2048)));
              next_line++;
            end
            @(posedge core_clk);
            if (errors > 0) report_and_finish();
          end
        join
        wait_port_reset(port, resets_before);
        if (stopped_between(port, $sformatf("partial disable %0d", k))) hits++;
        enable_port(port);
        quiesce(8000);
      end
      $display("%0d of %0d disables stopped a port between a partial write's data and its byte enables", hits, count);
      if (hits == 0) fail("no disable stopped a port between a partial write's data and its byte enables");
    endtask

    // Disables of port 2 in mid-traffic, a re-enable under full load, ten disables in a row, then
    // one disable of every other port and disables among partial writes
    task test_port_disable();
      int port;
      int first;
      int resets_before;
      longint drain_from;
      port = 2;
      for (int phase = 0; phase < 4; phase++) begin
        disable_in_traffic(port, phase, 1000 + 8 * phase);
        if (phase < 3) begin
          enable_port(port);
          quiesce(8000);
        end
      end

      $display("re-enable under full load, with a read waiting for the first credit");
      first = new_txn(port, srcid_of(port, 2), REQ_READNOSNP, port_line(port, 900), '0, '1, 0);
      cmd_queue[port].push_front(first);
      start_background(port);
      for (int i = 0; i < 6; i++)
        for (int p = 0; p < PORTS; p++) if (p != port) void'(push(p, srcid_of(p, 2 + i), REQ_WRITENOSNPFULL, port_line(p, 600 + i)));
      cycles(20);
      enable_port(port);
      cycles(40);
      if (!txns[first].issued || txns[first].issue_cycle != fabric_first_credit(port))
        fail($sformatf("port %0d first read sent at cycle %0d, its first REQ credit came at %0d", port, txns[first].issue_cycle, fabric_first_credit(port)));
      reg_expect(REG_STATUS, 32'h3FF, "STATUS with every port enabled again");
      stop_background();
      quiesce(8000);
      if (!txns[first].fabric_done || was_retried(first)) fail($sformatf("first read after the re-enable: %s", txn_text(first)));

      $display("sustained full writes on every port");
      drain_from = now_cycle();
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < PORTS; p++)
          void'(push(p, srcid_of(p, 2 + i % 6), (i % 3 == 2) ? REQ_WRITEUNIQUEFULL : REQ_WRITENOSNPFULL, port_line(p, 100 + i)));
      quiesce(20000);
      finish_drain(48, drain_from);
      $display("drain window of %0d lines at %0.2f cycles per line", drain_lines, drain_figure);
      if (drain_lines < 32) fail($sformatf("no steady drain window (%0d lines)", drain_lines));
      else if (drain_figure > DRAIN_LIMIT) fail($sformatf("drain takes %0.2f cycles per line, the limit is %0.1f", drain_figure, DRAIN_LIMIT));

      $display("retry burst on port %0d", port);
      fab_max_outstanding[port] = 1000;
      home_hold_req_credits = 1;
      for (int i = 0; i < 8 + TXN_DEPTH + 24; i++)
        void'(push(port, srcid_of(port, 2 + i % 6), (i % 4 == 3) ? REQ_WRITENOSNPFULL : REQ_READNOSNP, port_line(port, 200 + i)));
      cycles(300);
      home_hold_req_credits = 0;
      quiesce(20000);
      fab_max_outstanding[port] = 48;
      if (retry_count[port] == 0) fail($sformatf("no retries on port %0d after the re-enable", port));

      $display("ten disables in a row");
      start_background(port);
      for (int k = 0; k < 10; k++) begin
        fab_tx_ack_lag[port] = (k % 3 == 1) ? 24 : 2;
        if (k % 2 == 1) for (int i = 0; i < 4; i++) void'(random_request(port, 16, 1, 1));
        cycles(3 * (k % 4));
        resets_before = home_port_resets[port];
        disable_port(port, k % 2);
        enable_port(port);
        if (home_port_resets[port] != resets_before + 1)
          fail($sformatf("disable %0d in a row: %0d port reset messages", k, home_port_resets[port] - resets_before));
      end
      fab_tx_ack_lag[port] = 2;
      stop_background();
      quiesce(8000);
      $display("port %0d: %0d disables, %0d port reset messages, %0d answers", port, disable_falls[port],
               home_port_resets[port], home_resets_done[port]);
      if (home_port_resets[port] != disable_falls[port] || home_resets_done[port] != disable_falls[port])
        fail("port reset messages or answers differ from the disables");

      // A fabric that lowers txlinkactiveack at once and keeps rxlinkactivereq high, and an enable
      // written right after the disable, give the shortest disable that the register port allows.
      // The home must have answered before the enable is acknowledged, so that only the register
      // port and the port's own reset keep the links down.
      $display("shortest disables of port %0d", port);
      fab_tx_ack_lag[port] = 0;
      fab_rx_keep[port] = 1;
      for (int k = 0; k < 4; k++) begin
        longint ack_at;
        longint up_at;
        resets_before = home_port_resets[port];
        cycles(k);
        disable_port(port, 0);
        first = new_txn(port, srcid_of(port, 3), REQ_READNOSNP, port_line(port, 910 + k), '0, '1, 0);
        cmd_queue[port].push_front(first);
        fork
          enable_port(port);
          begin
            wait (csr_ack === 1'b1);
            ack_at = now_cycle();
          end
        join
        up_at = now_cycle();
        cycles(40);
        $display("  links of port %0d down for %0d cycles, up %0d cycles after the enable was acknowledged", port,
                 disable_low_last[port], up_at - ack_at);
        if (home_done_cycle[port] > ack_at)
          fail($sformatf("shortest disable %0d: the home answered only %0d cycles after the enable was acknowledged", k, home_done_cycle[port] - ack_at));
        if (home_port_resets[port] != resets_before + 1 || home_resets_done[port] != home_port_resets[port])
          fail($sformatf("shortest disable %0d: %0d port reset messages, %0d answers", k, home_port_resets[port] - resets_before,
                         home_resets_done[port] - resets_before));
        if (!txns[first].issued || txns[first].issue_cycle != fabric_first_credit(port))
          fail($sformatf("port %0d first read sent at cycle %0d, its first REQ credit came at %0d", port, txns[first].issue_cycle, fabric_first_credit(port)));
        quiesce(8000);
        if (!txns[first].fabric_done || was_retried(first)) fail($sformatf("first read after a shortest disable: %s", txn_text(first)));
      end
      fab_tx_ack_lag[port] = 2;
      fab_rx_keep[port] = 0;
      $display("the shortest disable kept a link down for %0d cycles, at least %0d are specified", disable_low_shortest, PORT_RESET_MIN);

      $display("a disable of every other port in mid-traffic");
      for (int p = 0; p < PORTS; p++) begin
        if (p == port) continue;
        disable_in_traffic(p, p % 4, 1100 + 8 * p);
        enable_port(p);
        quiesce(8000);
      end

      $display("disables between partial write data and byte enables");
      find_stop_slot(0);
      find_credit_delay(0);
      partial_write_disables(24);
      count_credits();
      final_checks(1);
    endtask

    // Directed cases at the ports

    // Retried requests of a port that still wait for their RetryAck, at least, while no header
    // leaves: the new requests sent since the first attempt counted, less the RetryAcks received,
    // and less what the table can have taken. The table holds 16 requests, one more for each
    // header that has left, and one fewer for each request resent after a PCrdGrant, which always
    // takes its reserved entry.
    function int records_at_least(int port, int first_attempt, int acks_before);
      int sent;
      int resent;
      int departed;
      sent = 0;
      resent = 0;
      departed = 0;
      for (int k = first_attempt; k < attempts[port].size(); k++) begin
        if (attempts[port][k].reissue) resent++;
        else sent++;
        if (attempts[port][k].departed) departed++;
      end
      return sent - (retry_count[port] - acks_before) - (TXN_DEPTH + departed - resent);
    endfunction

    // The fabric takes its inbound link down and up while the store and its overflow are full.
    // The credits given at the activation must fit in the store, and every retried requester must
    // still get its RetryAck.
    task test_retry_relink();
      int port;
      int first_attempt;
      int acks_before;
      int stopped;
      int waited;
      int relinks;
      int worst;
      port = 1;
      quiesce(4000);
      first_attempt = attempts[port].size();
      acks_before = retry_count[port];
      home_hold_req_credits = 1;
      fab_max_outstanding[port] = 1000;
      $display("port %0d: 150 CleanShared requests from 16 requesters with the request credits of the replay link held", port);
      for (int i = 0; i < 150; i++) void'(push(port, srcid_of(port, i % 16), REQ_CLEANSHARED, port_line(port, 900 + i)));

      // Wait until the port withholds every REQ credit
      stopped = 0;
      waited = 0;
      while (stopped < 64 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
        stopped = (fabric_req_credits(port) == 0 && cmd_queue[port].size() > 0) ? stopped + 1 : 0;
      end
      if (stopped < 64) begin
        fail($sformatf("port %0d still gave REQ credits %0d cycles into the retry burst", port, waited));
        report_and_finish();
        return;
      end
      $display("REQ credits stopped at cycle %0d with %0d requests sent, %0d RetryAcks received, at least %0d records waiting",
               now_cycle(), attempts[port].size() - first_attempt, retry_count[port] - acks_before,
               records_at_least(port, first_attempt, acks_before));

      // Take the inbound link down and up
      relinks = fab_relinks[port];
      fab_rx_cycle[port] = 1;
      for (waited = 0; waited < 64 && fab_relinks[port] == relinks; waited++) @(posedge core_clk);
      if (fab_relinks[port] == relinks) begin
        fail($sformatf("port %0d inbound link did not go down within 64 cycles", port));
        report_and_finish();
        return;
      end
      $display("inbound link of port %0d down and requested again at cycle %0d", port, now_cycle());

      // Records and fabric credits together must fit in the store while nothing drains
      worst = 0;
      for (int c = 0; c < 300; c++) begin
        int held;
        @(posedge core_clk);
        held = records_at_least(port, first_attempt, acks_before) + fabric_req_credits(port);
        if (held > worst) worst = held;
      end
      $display("at most %0d records and REQ credits at the fabric after the activation", worst);
      if (worst > RETRY_RECORDS)
        fail($sformatf("port %0d gave REQ credits at the activation for %0d flits beyond its RetryAck store of %0d",
                       port, worst - RETRY_RECORDS, RETRY_RECORDS));

      // Every requester must get its RetryAck and complete
      home_hold_req_credits = 0;
      quiesce(6000);
      fab_max_outstanding[port] = 48;
      final_checks(1);
    endtask

    // A fabric that keeps at most one DAT credit at the adapter, on two ports. Reads with
    // ExpCompAck use the 8 credits of the activation and then one credit at a time. The bound is
    // generous, because no document bounds a read that waits for DAT credits.
    task test_dat_credit_one();
      int ports[2];
      int reads[$];
      int waited;
      bit late;
      bit open;
      ports = '{3, 6};
      foreach (ports[k]) fab_dat_credit_one[ports[k]] = 1;
      $display("ReadClean with ExpCompAck on ports %0d and %0d, one DAT credit at a time", ports[0], ports[1]);
      for (int i = 0; i < 6; i++) begin
        foreach (ports[k]) begin
          int id;
          id = push(ports[k], srcid_of(ports[k], 2 + i), REQ_READCLEAN, port_line(ports[k], 940 + i));
          txns[id].expcompack = 1;
          reads.push_back(id);
        end
      end

      // Each read's CompData must reach the requester on the credits that the adapter holds
      late = 0;
      waited = 0;
      while (waited < 4000 && !late) begin
        @(posedge core_clk);
        waited++;
        open = 0;
        foreach (reads[k]) begin
          int id;
          id = reads[k];
          if (!txns[id].fabric_done) open = 1;
          if (txns[id].expect_valid && txns[id].got_half != 2'b11 && now_cycle() - txns[id].answer_at > 1000) begin
            fail($sformatf("CompData halves %b of 11 at the requester 1000 cycles after the home sent it, with %0d DAT credit at the adapter: %s",
                           txns[id].got_half, fabric_dat_credits(txns[id].port), txn_text(id)));
            late = 1;
          end
        end
        if (!open) break;
      end
      $display("reads with one DAT credit at a time finished at cycle %0d", now_cycle());
      if (open && !late) fail("reads with one DAT credit at a time still open after 4000 cycles");
      foreach (ports[k]) fab_dat_credit_one[ports[k]] = 0;
      if (late) begin
        report_and_finish();
        return;
      end
      quiesce(8000);
      final_checks(1);
    endtask

    // A SCRATCH write whose request stays high for 2 to 4 reg_clk cycles after its acknowledge,
    // with core_rst_n from the cycle after the acknowledge, and then a read of ID as soon as the
    // handshake allows. The write must be performed once, so its value is lost in the reset.
    task test_csr_held_reset();
      for (int extra = 2; extra <= 4; extra++) begin
        for (int offset = 0; offset < 2; offset++) begin
          logic [31:0] value;
          logic [31:0] id_value;
          logic [31:0] unused;
          int write_status;
          int read_status;
          value = 32'h5C00_0000 + 32'(extra * 16 + offset);
          $display("SCRATCH write held %0d reg_clk cycles after its acknowledge, core_rst_n %0d cycles after it", extra, offset);
          fork
            begin
              u_host.access_held(1, REG_SCRATCH, value, extra, unused, write_status);
              u_host.access_now(0, REG_ID, 32'h0, 0, id_value, read_status);
            end
            begin
              wait (csr_ack === 1'b1);
              repeat (offset) @(posedge core_clk);
              core_reset(CORE_RESET_MIN);
            end
          join
          if (write_status != 0) fail("SCRATCH write before core_rst_n did not complete");
          if (read_status != 0 || id_value !== ID_VALUE)
            fail($sformatf("ID read right after a write held across core_rst_n gave 0x%08h, expected 0x%08h", id_value, ID_VALUE));
          wait_links(LINK_UP_MAX + 40);
          reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after a write acknowledged before core_rst_n");
          if (errors > 0) begin
            report_and_finish();
            return;
          end
        end
      end
      final_checks(1);
    endtask

    // REQ credits of retried requests, one flit at a time on every port while the requesters
    // hold their RSP credits, so that no RetryAck leaves once the adapter has spent its own. The
    // credit of every flit that arrives while fewer than 16 records wait must come back within 4
    // cycles, and the next flit's credit is withheld.
    task retry_credit_steps();
      int sent[PORTS];
      int acks_before[PORTS];
      bit withheld[PORTS];
      int remaining;
      home_hold_req_credits = 1;
      for (int p = 0; p < PORTS; p++) begin
        fab_max_outstanding[p] = 1000;
        for (int i = 0; i < TXN_DEPTH + RPL_REQ_GIVE; i++) void'(push(p, srcid_of(p, 2 + i % 6), REQ_READNOSNP, port_line(p, 600 + i)));
      end
      cycles(80);
      for (int p = 0; p < PORTS; p++)
        for (int waited = 0; waited < 200 && fabric_req_credits(p) != LINK_CREDITS_IN; waited++) @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (fabric_req_credits(p) != LINK_CREDITS_IN || cmd_queue[p].size() != 0)
          fail($sformatf("port %0d: the requests that fill the table were not all answered", p));
        acks_before[p] = retry_count[p];
        fab_rsp_hold[p] = 1;
        sent[p] = 0;
        withheld[p] = 0;
      end
      remaining = PORTS;
      for (int round = 0; round < RETRY_RECORDS + LINK_CREDITS_IN && remaining > 0; round++) begin
        int waiting[PORTS];
        int index[PORTS];
        for (int p = 0; p < PORTS; p++) begin
          if (withheld[p]) continue;
          waiting[p] = sent[p] - (retry_count[p] - acks_before[p]);
          index[p] = req_arrival[p].size();
          void'(push(p, srcid_of(p, 2 + sent[p] % 6), REQ_READNOSNP, port_line(p, 640 + sent[p])));
          sent[p]++;
        end
        cycles(24);
        for (int p = 0; p < PORTS; p++) begin
          int latency;
          if (withheld[p]) continue;
          if (req_arrival[p].size() != index[p] + 1) begin
            fail($sformatf("port %0d: a request was not sent on the REQ credit that the fabric held", p));
            withheld[p] = 1;
            remaining--;
            continue;
          end
          latency = req_latency[p][index[p]];
          if (latency >= 0 && latency <= CREDIT_RETURN_LIMIT) begin
            if (waiting[p] >= RETRY_CREDIT_LIMIT)
              fail($sformatf("port %0d returned the REQ credit of a flit that arrived with %0d RetryAck records waiting", p, waiting[p]));
            continue;
          end
          withheld[p] = 1;
          remaining--;
          $display("port %0d withheld a REQ credit for %0d cycles or more, the flit arrived with %0d RetryAck records waiting",
                   p, (latency < 0) ? 24 : latency, waiting[p]);
          if (waiting[p] < RETRY_CREDIT_LIMIT)
            fail($sformatf("port %0d REQ credit of a flit that arrived with %0d RetryAck records waiting came %s",
                           p, waiting[p], (latency < 0) ? "not within 24 cycles" : $sformatf("%0d cycles after it", latency)));
        end
      end
      for (int p = 0; p < PORTS; p++) fab_rsp_hold[p] = 0;
      cycles(40);
      home_hold_req_credits = 0;
      quiesce(8000);
      for (int p = 0; p < PORTS; p++) fab_max_outstanding[p] = 48;
    endtask

    // Every REQ flit of a port that arrived while the RetryAck store had room must have its credit
    // within 4 cycles, or in the cycle after the credit before it. The store has room while fewer
    // than 16 records of flits of earlier cycles wait, from the flit's cycle until the cycle
    // before their RetryAck is sent.
    function int credits_while_room(int port, int first_attempt);
      longint retried_from[$];
      longint retried_to[$];
      longint last_credit;
      int checked;
      for (int j = first_attempt; j < attempts[port].size(); j++) begin
        if (!attempts[port][j].retried) continue;
        retried_from.push_back(attempts[port][j].cycle);
        retried_to.push_back(attempts[port][j].retry_cycle);
      end
      checked = 0;
      last_credit = -1;
      for (int k = first_attempt; k < attempts[port].size(); k++) begin
        int waiting;
        longint credit_at;
        waiting = records_waiting(retried_from, retried_to, attempts[port][k].cycle);
        credit_at = (req_latency[port][k] < 0) ? -1 : req_start[port][k] + req_latency[port][k];
        if (waiting < RETRY_CREDIT_LIMIT) begin
          checked++;
          if (credit_at < 0 || (req_latency[port][k] > CREDIT_RETURN_LIMIT && credit_at > last_credit + 1)) begin
            fail($sformatf("port %0d REQ credit of the flit of cycle %0d, which arrived with %0d RetryAck records waiting, came %0d cycles after it",
                           port, attempts[port][k].cycle, waiting, req_latency[port][k]));
            return checked;
          end
        end
        if (credit_at >= 0) last_credit = credit_at;
      end
      return checked;
    endfunction

    // A retry burst on ports 0 and 1 with the request credits of the replay link held and then
    // returned, then the stepwise check of the store's limit on every port
    task test_retry_credit();
      int first_attempt[2];
      int checked;
      quiesce(4000);
      for (int p = 0; p < 2; p++) begin
        first_attempt[p] = attempts[p].size();
        fab_max_outstanding[p] = 1000;
      end
      $display("requests at up to one per cycle on ports 0 and 1, replay request credits held");
      home_hold_req_credits = 1;
      for (int c = 0; c < 600; c++) begin
        if (c == 300) begin
          $display("replay request credits returned");
          home_hold_req_credits = 0;
        end
        for (int p = 0; p < 2; p++)
          if (cmd_queue[p].size() < 2)
            void'(push(p, srcid_of(p, $urandom % 16), ($urandom % 2) ? REQ_READNOSNP : REQ_CLEANSHARED, port_line(p, 1000 + $urandom % 256)));
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      quiesce(20000);
      checked = 0;
      for (int p = 0; p < 2; p++) begin
        checked += credits_while_room(p, first_attempt[p]);
        fab_max_outstanding[p] = 48;
      end
      $display("%0d REQ flits that arrived with fewer than %0d records waiting checked", checked, RETRY_CREDIT_LIMIT);

      $display("retried requests one at a time on every port, RSP credits held");
      retry_credit_steps();
      final_checks(1);
    endtask

    // Entry and generation against open tags on port 2. A (WriteUniqueFull to X, ID 1) and W
    // (WriteNoSnpFull, ID 2) hold their data, B (ReadShared of X, ID 2) is tagged with A, and 13
    // reads of ID 2 fill the table behind W. A's data goes and A leaves, C (ID 3) takes A's entry
    // and leaves, and L (ID 2) arrives while B still waits behind W. L must not get the entry and
    // generation that B's tag names.
    function void tags_against_entries(int port, int first_attempt);
      for (int k = first_attempt; k < attempts[port].size(); k++) begin
        int id;
        if (attempts[port][k].retried || !attempts[port][k].departed) continue;
        id = attempts[port][k].id;
        for (int j = first_attempt; j < k; j++) begin
          int older;
          if (attempts[port][j].retried || !attempts[port][j].departed) continue;
          older = attempts[port][j].id;
          if (older == id || !txns[older].hdr_tag_valid) continue;
          if (txns[older].depart_at > attempts[port][k].cycle + 8 &&
              txns[older].hdr_tag_entry == txns[id].hdr_entry && txns[older].hdr_tag_gen == txns[id].hdr_gen)
            fail($sformatf("port %0d accepted a request into entry %0d generation %0d at cycle %0d, which the tag of a request open until cycle %0d names: %s",
                           port, txns[id].hdr_entry, txns[id].hdr_gen, attempts[port][k].cycle, txns[older].depart_at, txn_text(id)));
        end
      end
    endfunction

    task test_entry_reuse();
      int port;
      int first_attempt;
      int id_a;
      int id_w;
      int id_b;
      int id_c;
      int id_l;
      int fill[$];
      logic [47:0] x;
      port = 2;
      x = port_line(port, 960);
      quiesce(4000);
      first_attempt = attempts[port].size();
      fab_dat_quota[port] = 0;
      id_a = push(port, srcid_of(port, 1), REQ_WRITEUNIQUEFULL, x);
      id_w = push(port, srcid_of(port, 2), REQ_WRITENOSNPFULL, port_line(port, 961));
      id_b = push(port, srcid_of(port, 2), REQ_READSHARED, x);
      for (int i = 0; i < TXN_DEPTH - 3; i++) fill.push_back(push(port, srcid_of(port, 2), REQ_READNOSNP, port_line(port, 962 + i)));
      wait_issued(id_b, 200);
      foreach (fill[k]) wait_issued(fill[k], 200);
      cycles(40);
      if (was_retried(id_a) || was_retried(id_w) || was_retried(id_b)) fail("A, W or B was retried, so the table did not fill as intended");

      // Let A's data go alone
      fab_dat_quota[port] = 1;
      wait_departed(id_a, 400);
      if (txns[id_w].data_started) fail("W's data went ahead of A's, so B did not wait behind W");
      cycles(16);

      // Take lines above the fill's, which ends at line 962 + TXN_DEPTH - 4
      id_c = push(port, srcid_of(port, 3), REQ_READNOSNP, port_line(port, 962 + TXN_DEPTH));
      wait_departed(id_c, 400);
      cycles(16);
      id_l = push(port, srcid_of(port, 2), REQ_READNOSNP, port_line(port, 963 + TXN_DEPTH));
      wait_issued(id_l, 200);
      cycles(100);
      if (txns[id_b].departed) fail("B left before W's data was released");
      fab_dat_quota[port] = -1;
      quiesce(8000);
      $display("entry reuse: A entry %0d gen %0d, B tag %0b %0d %0d, C entry %0d gen %0d, L entry %0d gen %0d retried %0b, B left at %0d, L at %0d",
               txns[id_a].hdr_entry, txns[id_a].hdr_gen, txns[id_b].hdr_tag_valid, txns[id_b].hdr_tag_entry, txns[id_b].hdr_tag_gen,
               txns[id_c].hdr_entry, txns[id_c].hdr_gen, txns[id_l].hdr_entry, txns[id_l].hdr_gen, was_retried(id_l),
               txns[id_b].depart_at, txns[id_l].depart_at);
      if (!txns[id_b].hdr_tag_valid || txns[id_b].hdr_tag_entry != txns[id_a].hdr_entry || txns[id_b].hdr_tag_gen != txns[id_a].hdr_gen)
        fail("B was not tagged with A's entry and generation");
      if (txns[id_c].hdr_entry != txns[id_a].hdr_entry || txns[id_c].hdr_gen == txns[id_a].hdr_gen)
        fail("C did not take A's entry with the other generation");
      tags_against_entries(port, first_attempt);
      final_checks(1);
    endtask

    // Partial writes beside full writes
    // Port 0 sends a partial write and every other port a full write in the same cycle, every
    // 8 cycles, and the home grants at once. Each byte-enable word must leave in the quarter_clk
    // cycle after its write data.
    task partial_beside_full(int count);
      home_delay_min = 0;
      home_delay_max = 0;
      for (int i = 0; i < count; i++) begin
        void'(push(0, 8'h05, REQ_WRITENOSNPPTL, port_line(0, 1500 + i)));
        for (int p = 1; p < PORTS; p++) void'(push(p, srcid_of(p, 2 + i % 6), REQ_WRITENOSNPFULL, port_line(p, 1500 + i)));
        cycles(8);
        if (errors > 0) report_and_finish();
      end
      quiesce(8000);
      home_delay_min = 1;
      home_delay_max = 3;
      $display("%0d partial writes with byte enables in the next quarter_clk cycle, %0d later (worst %0d cycles)",
               partial_next, partial_late, partial_gap_worst);
    endtask

    // Disables of one port while its partial writes stream beside full writes of the other
    // ports, each aimed at one point of the walk. The other ports pause while the response
    // credits are held, so that none of their messages takes the credits released for the data.
    task partial_disables(int port, int count);
      int hits;
      int next_line;
      int falls_before;
      int resets_before;
      hits = 0;
      next_line = 0;
      for (int k = 0; k < count; k++) begin
        falls_before = disable_falls[port];
        resets_before = home_port_resets[port];
        fork
          aimed_disable(port, k);
          for (int step = 0; disable_falls[port] == falls_before; step++) begin
            if (step % 16 == 0) begin
              void'(push(port, srcid_of(port, 2 + next_line % 6), REQ_WRITEUNIQUEPTL, port_line(port, 1600 + next_line % 1024)));
              next_line++;
            end
            for (int p = 0; p < PORTS; p++)
              if (p != port && !home_hold_rsp_credits && $urandom % 128 == 0)
                void'(push(p, srcid_of(p, 2 + next_line % 6), REQ_WRITENOSNPFULL, port_line(p, 1600 + ($urandom % 1024))));
            @(posedge core_clk);
            if (errors > 0) report_and_finish();
          end
        join
        wait_port_reset(port, resets_before);
        if (stopped_between(port, $sformatf("disable %0d", k))) hits++;
        enable_port(port);
        quiesce(8000);
      end
      $display("%0d of %0d disables stopped port %0d between a partial write's data and its byte enables", hits, count, port);
      if (hits == 0) fail($sformatf("no disable stopped port %0d between a partial write's data and its byte enables", port));
    endtask

    // Partial writes next to full writes, then disables among partial writes
    task test_partial_drain();
      home_mask_next = 1;
      $display("partial writes of port 0 beside full writes of every other port");
      partial_beside_full(40);
      $display("disables of port 7 among its partial writes");
      find_stop_slot(7);
      find_credit_delay(7);
      partial_disables(7, 16);
      count_credits();
      final_checks(1);
      home_mask_next = 0;
    endtask

    // Inbound replay link taken down and up again
    // The fabric of a port holds back its SNP credits, so that the port holds a number of
    // snoops that it cannot pass on. The EIB then lowers rpl_rx_linkactivereq and raises it
    // again. The port may get snoop credits only for its free places, and every other port
    // gets its 4.
    task snoops_over_relink(int port, int held);
      int bounces;
      int waited;
      fab_snp_hold[port] = 1;
      for (int k = 0; k < TX_CREDITS_OUT + held; k++) directed_snoop(port, snoop_only_line(port, 20 + k), SNP_SHARED);
      waited = 0;
      while ((home_snoop_addr.size() > 0 || u_home.out_snp[port].size() > 0 || u_home.snp_credits[port] != RPL_RX_SNP_MAX - held) &&
             waited < 800) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(40);
      if (home_snoop_addr.size() > 0 || u_home.out_snp[port].size() > 0 || u_home.snp_credits[port] != RPL_RX_SNP_MAX - held) begin
        fail($sformatf("port %0d: %0d snoops still to send and %0d snoop credits at the home, expected all %0d sent and %0d credits",
                       port, home_snoop_addr.size() + u_home.out_snp[port].size(), u_home.snp_credits[port],
                       TX_CREDITS_OUT + held, RPL_RX_SNP_MAX - held));
        report_and_finish();
      end

      // Take the inbound link down and up again
      bounces = home_rx_bounces;
      home_rx_bounce = 1;
      waited = 0;
      while ((home_rx_bounces == bounces || u_home.rx_state != 2) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_home.rx_state != 2) begin
        fail("the inbound replay link is not up again 400 cycles after the EIB lowered its request");
        report_and_finish();
      end
      cycles(200);
      $display("port %0d holding %0d snoops: %0d snoop credits after the reactivation, %0d response credits, other ports %0d %0d %0d %0d %0d %0d %0d %0d",
               port, held, u_home.snp_credits[port], u_home.rsp_credits, u_home.snp_credits[0], u_home.snp_credits[1], u_home.snp_credits[2],
               u_home.snp_credits[3], u_home.snp_credits[4], u_home.snp_credits[5], u_home.snp_credits[6], u_home.snp_credits[7]);
      if (u_home.snp_credits[port] > RPL_RX_SNP_MAX - held)
        fail($sformatf("port %0d got %0d snoop credits at the reactivation of the inbound replay link while it held %0d snoops",
                       port, u_home.snp_credits[port], held));
      for (int p = 0; p < PORTS; p++)
        if (p != port && u_home.snp_credits[p] != RPL_RX_SNP_MAX)
          fail($sformatf("port %0d got %0d snoop credits at the reactivation of the inbound replay link, not %0d", p, u_home.snp_credits[p], RPL_RX_SNP_MAX));
      if (u_home.rsp_credits != RPL_RX_RSP_MAX)
        fail($sformatf("%0d response credits after the reactivation of the inbound replay link, not %0d", u_home.rsp_credits, RPL_RX_RSP_MAX));

      // Snoops beyond the free places wait for credits, and every snoop is answered once
      for (int k = 0; k < RPL_RX_SNP_MAX; k++) directed_snoop(port, snoop_only_line(port, 40 + k), SNP_SHARED);
      cycles(100);
      fab_snp_hold[port] = 0;
      wait_directed(2000, "after the reactivation of the inbound replay link");
      quiesce(4000);
    endtask

    task test_snoop_relink();
      $display("inbound replay link taken down while ports hold snoops");
      snoops_over_relink(3, RPL_RX_SNP_MAX);
      snoops_over_relink(6, 2);
      snoops_over_relink(1, 0);
      final_checks(1);
    endtask

    // Three CompData lines of a port wait for DAT credits, which the requester holds back. It
    // then returns six at once, one per cycle, so that the port has the credits of all three
    // reads in consecutive half_clk cycles, and only two may be outstanding. Four reads first
    // spend the credits that the port holds, and the six come back in each core_clk phase of
    // the half_clk period in turn.
    task compdata_backlog(int port);
      int spend[$];
      int waited;
      fab_dat_credit_hold[port] = 1;
      for (int k = 0; k < TX_CREDITS_OUT / 2; k++) spend.push_back(push(port, srcid_of(port, 1), REQ_READNOSNP, port_line(port, 980 + k)));
      foreach (spend[k])
        for (waited = 0; !txns[spend[k]].fabric_done && waited < 800; waited++) @(posedge core_clk);
      for (int phase = 0; phase < 2; phase++) begin
        int waiting[$];
        for (int k = 0; k < 3; k++) waiting.push_back(push(port, srcid_of(port, 2 + k), REQ_READNOSNP, port_line(port, 984 + 3 * phase + k)));
        foreach (waiting[k])
          for (waited = 0; txns[waiting[k]].answer_at == 0 && waited < 800; waited++) @(posedge core_clk);
        cycles(40);
        foreach (waiting[k])
          if (txns[waiting[k]].answer_at == 0 || txns[waiting[k]].got_half != 0)
            fail($sformatf("port %0d: a read is not waiting for DAT credits with its CompData sent: %s", port, txn_text(waiting[k])));

        // Return the credits from a chosen core_clk phase
        while ((now_cycle() - eib_rise_cycle) % 2 != phase) @(posedge core_clk);
        fab_dat_credit_release[port] = 6;
        foreach (waiting[k])
          for (waited = 0; !txns[waiting[k]].fabric_done && waited < 400; waited++) @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      fab_dat_credit_hold[port] = 0;
      fab_dat_credit_release[port] = 0;
      quiesce(4000);
    endtask

    task test_compdata_backlog();
      for (int p = 0; p < PORTS; p++) begin
        $display("three CompData lines waiting for DAT credits on port %0d", p);
        compdata_backlog(p);
      end
      final_checks(1);
    endtask

    // Three CompData lines of one port arrive back to back while a burst of the port's write
    // data keeps its pair busy, so that the writer and the two waiting places of the replay
    // receiver hold the 3 response credits. The EIB takes the inbound link down and up after
    // 0, 1 or 2 of the lines have returned their credits. The home then sends nothing until
    // the lines have reached their requester, so that every credit in play is back at the home
    // and its check of a fourth credit is exact. Two other ports then take CompData up to the
    // credit limit while their own write data streams.
    task compdata_relink_case(int port, int others[2], int point, int lead, output int held, output int turned);
      int ports[3];
      int reads[$];
      int later[$];
      int drained[$];
      int base_beats;
      int base_turned;
      int bounces;
      int waited;
      longint first;
      longint last;
      bit fell;

      // Keep the CompData and replies of the three ports at the home
      ports = '{port, others[0], others[1]};
      foreach (ports[k]) begin
        home_hold_compdata[ports[k]] = 1;
        home_compdata_release[ports[k]] = 0;
        home_hold_replies[ports[k]] = 1;
        home_reply_release[ports[k]] = 0;
      end

      // Send three reads on each port
      foreach (ports[k])
        for (int i = 0; i < 3; i++) begin
          int id;
          id = push(ports[k], srcid_of(ports[k], i), REQ_READNOSNP, port_line(ports[k], 600 + 4 * i + point));
          if (k == 0) reads.push_back(id);
          else later.push_back(id);
        end
      foreach (reads[k]) wait_departed(reads[k], 2000);
      foreach (later[k]) wait_departed(later[k], 2000);

      // Spend the request credits and leave two written lines waiting to drain
      home_hold_req_credits = 1;
      for (int i = 0; i < RPL_REQ_GIVE + 2; i++)
        drained.push_back(push(port, srcid_of(port, 3 + i % 5), REQ_WRITENOSNPFULL, port_line(port, 620 + i)));
      foreach (drained[k]) wait_issued(drained[k], 2000);
      cycles(200);

      // Fill the entries with full writes whose data is held
      foreach (ports[k]) fab_dat_quota[ports[k]] = 0;
      for (int c = 0; c < 150; c++) begin
        foreach (ports[k])
          if (cmd_queue[ports[k]].size() < 4)
            void'(push(ports[k], srcid_of(ports[k], 3 + c % 5), REQ_WRITENOSNPFULL, port_line(ports[k], 640 + c % 40)));
        @(posedge core_clk);
      end
      if (u_home.rsp_credits != RPL_RX_RSP_MAX) begin
        fail($sformatf("the home holds %0d response credits before the CompData lines, not %0d", u_home.rsp_credits, RPL_RX_RSP_MAX));
        report_and_finish();
      end

      // Release the data, and the three lines lead cycles later. The two written lines drain
      // from the first line on.
      base_beats = pair_figures::beat_count[port];
      base_turned = pair_figures::beat_turned_away[port];
      fab_dat_quota[port] = -1;
      cycles(lead);
      home_compdata_release[port] = 3;
      for (waited = 0; waited < 400 && (txns[reads[0]].answer_at == 0 || txns[reads[1]].answer_at == 0 || txns[reads[2]].answer_at == 0); waited++) begin
        if (txns[reads[0]].answer_at != 0 || txns[reads[1]].answer_at != 0 || txns[reads[2]].answer_at != 0) home_hold_req_credits = 0;
        @(posedge core_clk);
      end
      home_hold_req_credits = 0;
      first = txns[reads[0]].answer_at;
      last = txns[reads[0]].answer_at;
      foreach (reads[k]) begin
        if (txns[reads[k]].answer_at < first) first = txns[reads[k]].answer_at;
        if (txns[reads[k]].answer_at > last) last = txns[reads[k]].answer_at;
      end
      if (first == 0 || last - first != 2 * 4) begin
        fail($sformatf("port %0d: the home did not send the three CompData lines in consecutive cycles (sent at %0d, %0d and %0d)",
                       port, txns[reads[0]].answer_at, txns[reads[1]].answer_at, txns[reads[2]].answer_at));
        report_and_finish();
      end

      // Wait until the chosen number of lines is written
      for (waited = 0; u_home.rsp_credits < point && waited < 400; waited++) @(posedge core_clk);
      if (u_home.rsp_credits < point) begin
        fail($sformatf("port %0d: only %0d of the three lines written 400 cycles after the home sent them", port, u_home.rsp_credits));
        report_and_finish();
      end

      // Take the inbound link down and up, and count the lines still at the receiver
      bounces = home_rx_bounces;
      home_rx_bounce = 1;
      fell = 0;
      for (waited = 0; !(fell && rpl_rx_linkactiveack === 1'b1) && waited < 400; waited++) begin
        if (rpl_rx_linkactiveack !== 1'b1) fell = 1;
        @(posedge core_clk);
      end
      held = pair_figures::receivers_bound == 1 ? 3 - (pair_figures::beat_count[port] - base_beats) / 2 : -1;
      for (waited = 0; (home_rx_bounces == bounces || u_home.rx_state != 2) && waited < 400; waited++) @(posedge core_clk);
      if (u_home.rx_state != 2) begin
        fail("the inbound replay link is not up again 400 cycles after the EIB lowered its request");
        report_and_finish();
      end

      // Deliver the lines with nothing sent, and count the home's credits
      foreach (reads[k])
        for (waited = 0; !txns[reads[k]].fabric_done && waited < 2000; waited++) begin
          @(posedge core_clk);
          if (errors > 0) report_and_finish();
        end
      cycles(40);
      turned = pair_figures::beat_turned_away[port] - base_turned;
      foreach (reads[k])
        if (!txns[reads[k]].fabric_done) fail($sformatf("port %0d: a line held across the reactivation did not reach its requester: %s", port, txn_text(reads[k])));
      if (u_home.rsp_credits != RPL_RX_RSP_MAX)
        fail($sformatf("port %0d: the home holds %0d response credits once the lines held across the reactivation are delivered, not %0d",
                       port, u_home.rsp_credits, RPL_RX_RSP_MAX));
      if (held >= 0)
        $display("port %0d, link lowered after %0d lines written, data %0d cycles ahead: %0d lines at the receiver at the activation, %0d offers turned away, home holds %0d credits after",
                 port, point, lead, held, turned, u_home.rsp_credits);
      else
        $display("port %0d, link lowered after %0d lines written, data %0d cycles ahead: home holds %0d credits after",
                 port, point, lead, u_home.rsp_credits);
      if (errors > 0) report_and_finish();

      // Send the other ports' lines up to the credit limit while their data streams
      fab_dat_quota[others[0]] = -1;
      fab_dat_quota[others[1]] = -1;
      cycles(lead);
      home_compdata_release[others[0]] = 3;
      home_compdata_release[others[1]] = 3;
      foreach (later[k])
        for (waited = 0; !txns[later[k]].fabric_done && waited < 2000; waited++) begin
          @(posedge core_clk);
          if (errors > 0) report_and_finish();
        end
      foreach (later[k])
        if (!txns[later[k]].fabric_done) fail($sformatf("port %0d: a line sent after the reactivation did not reach its requester: %s", txns[later[k]].port, txn_text(later[k])));

      // Let the writes finish
      foreach (ports[k]) begin
        home_hold_compdata[ports[k]] = 0;
        home_hold_replies[ports[k]] = 0;
        fab_dat_quota[ports[k]] = -1;
      end
      quiesce(20000);
    endtask

    task test_compdata_relink();
      int ports[2] = '{0, 5};
      int leads[2] = '{0, 8};
      int seen[4] = '{default: 0};
      int cases;
      cases = 0;
      for (int point = 0; point < 3; point++)
        foreach (ports[k])
          foreach (leads[j]) begin
            int held;
            int turned;
            int others[2];
            others = '{(ports[k] + 3) % PORTS, (ports[k] + 6) % PORTS};
            $display("inbound replay link taken down after %0d of three lines of port %0d are written, write data %0d cycles ahead",
                     point, ports[k], leads[j]);
            compdata_relink_case(ports[k], others, point, leads[j], held, turned);
            if (held >= 0) seen[held]++;
            cases++;
          end

      // Summarize, and judge where the receiver can be seen
      if (pair_figures::receivers_bound == 1) begin
        $display("reactivations with 0, 1, 2 and 3 lines at the replay receiver: %0d %0d %0d %0d of %0d", seen[0], seen[1], seen[2], seen[3], cases);
        for (int lines = 1; lines <= 2; lines++)
          if (seen[lines] == 0) fail($sformatf("no reactivation found %0d lines at the replay receiver", lines));
        if (seen[3] == 0) $display("not covered: no reactivation found a line in the spare register, which needs 3 lines at the receiver");
      end else begin
        $display("%0d reactivations, lines at the replay receiver not counted: this build has no return monitor", cases);
      end
      $display("replay link credits at the end: %s", u_home.credit_text());
      final_checks(1);
    endtask

    // Offer full writes on a group of ports, each on a line of its own
    task offer_group_writes(int group[$], ref int next_line[PORTS]);
      foreach (group[k]) begin
        int p;
        p = group[k];
        if (cmd_queue[p].size() < 2) begin
          void'(push(p, srcid_of(p, 2 + next_line[p] % 6), REQ_WRITENOSNPFULL, port_line(p, 3000 + next_line[p] % 4096)));
          next_line[p]++;
        end
      end
    endtask

    // Warm up a group of ports under full writes, then count the lines that leave on the replay
    // link in the window. A line counts when its departure cycle (the eib_clk edge at which the
    // home takes it, less 4) lies in the window. The window is a multiple of 4 cycles, so a drain
    // without a gap gives exactly window / 4 lines and 4.00 cycles per line.
    task group_drain(int group[$], int warm_up, int window, ref int next_line[PORTS], output int lines);
      longint from;
      for (int c = 0; c < warm_up; c++) begin
        offer_group_writes(group, next_line);
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end

      // Offer 8 cycles past the window, so that the home has recorded its last departures
      from = now_cycle();
      for (int c = 0; c < window + 8; c++) begin
        offer_group_writes(group, next_line);
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      lines = 0;
      foreach (drain_depart[k]) if (drain_depart[k] >= from && drain_depart[k] < from + window) lines++;
      quiesce(20000);
    endtask

    function string group_text(int group[$]);
      string text;
      text = "";
      foreach (group[k]) text = {text, (k == 0) ? "" : " and ", $sformatf("%0d", group[k])};
      return text;
    endfunction

    typedef int port_group_t[$];

    // Pick a pair or a triple of distinct ports from a seed
    function void random_group(inout int unsigned seed, input int size, ref port_group_t group);
      group.delete();
      while (group.size() < size) begin
        int p;
        seed = seed * 32'd1664525 + 32'd1013904223;
        p = int'(seed >> 24) % PORTS;
        if (group.find_first_index(x) with (x == p) .size() == 0) group.push_back(p);
      end
    endfunction

    // Full writes on pairs and triples of ports alone, with the data sent at once, the home
    // answering at once and the EIB returning each credit at the edge that takes its message.
    // Each group must drain one line every 4 cycles. The pairs of ports 3 and 4 see the drain
    // reads 3 half_clk cycles after the notch sends them, the longest spine delay, so the fixed
    // groups hold one or both of them.
    localparam int PORTS_ALONE[2] = '{0, 4};

    // The capped form keeps every requester at its default of 48 outstanding transactions, so
    // that each write's Comp must come back before the requester can send another. The other
    // form lifts that cap.
    task test_pair_drain(bit capped = 0);
      port_group_t groups[$];
      int group[$];
      int next_line[PORTS];
      int unsigned seed;
      int warm_up;
      int window;
      int lines;
      real figure;
      real worst;
      string slow[$];
      bit short_form;
      string form;

      // Fixed groups, then two pairs and a triple from the seed. The short form keeps the two
      // fixed pairs alone, because the scoreboard's final credit checks grow with the square of
      // the retried requests.
      groups.push_back('{4, 6});
      groups.push_back('{3, 4});
      short_form = !capped && $test$plusargs("drain_short");
      if (capped) $display("capped form: every requester keeps at most 48 writes outstanding");
      else $display("cap-lifted form: requesters keep up to 1000 writes outstanding");
      if (short_form) begin
        $display("short form: fixed pairs only, no one-port figure");
      end else begin
        groups.push_back('{1, 3, 6});
        if (!$value$plusargs("drain_seed=%d", seed)) seed = $urandom;
        $display("random groups from drain_seed %0d", seed);
        for (int k = 0; k < 3; k++) begin
          random_group(seed, (k < 2) ? 2 : 3, group);
          groups.push_back(group);
        end
      end

      form = capped ? "capped at 48" : "cap lifted";
      warm_up = 1000;
      window = 4000;
      foreach (fab_max_outstanding[p]) fab_max_outstanding[p] = capped ? 48 : 1000;
      home_delay_min = 0;
      home_delay_max = 0;
      home_quick_credits = 1;
      foreach (next_line[p]) next_line[p] = 0;
      worst = 0.0;

      // Judge every group of two or three ports
      foreach (groups[g]) begin
        $display("full writes on ports %s from cycle %0d", group_text(groups[g]), now_cycle());
        group_drain(groups[g], warm_up, window, next_line, lines);
        figure = (lines > 0) ? real'(window) / real'(lines) : real'(window);
        $display("ports %s: %0d lines in %0d cycles, %0.2f cycles per line (%s)", group_text(groups[g]), lines, window, figure, form);
        if (figure > DRAIN_LIMIT)
          slow.push_back($sformatf("ports %s drain %0d lines in %0d cycles, %0.2f cycles per line (%s)", group_text(groups[g]), lines, window, figure, form));
        if (figure > worst) worst = figure;
      end
      if (capped) $display("FIGURE drain_group_capped_cycles_per_line %0.2f", worst);
      else $display("FIGURE drain_group_cycles_per_line %0.2f", worst);

      // Print the open one-port figure without judging it
      if (!short_form && !capped) begin
        foreach (PORTS_ALONE[k]) begin
          group.delete();
          group.push_back(PORTS_ALONE[k]);
          $display("full writes on port %0d alone from cycle %0d", group[0], now_cycle());
          group_drain(group, warm_up, window, next_line, lines);
          figure = (lines > 0) ? real'(window) / real'(lines) : real'(window);
          $display("open one-port figure, port %0d alone: %0d lines in %0d cycles, %0.2f cycles per line (not judged)",
                   group[0], lines, window, figure);
        end
      end

      home_quick_credits = 0;
      foreach (fab_max_outstanding[p]) fab_max_outstanding[p] = 48;
      home_delay_min = 1;
      home_delay_max = 3;
      final_checks(1);

      // Judge the groups once every figure is printed
      foreach (slow[k]) fail($sformatf("%s, the limit is %0.1f", slow[k], DRAIN_LIMIT));
    endtask

    // Retried attempt of a request, or -1
    function int retried_attempt(int id);
      for (int k = 0; k < attempts[txns[id].port].size(); k++)
        if (attempts[txns[id].port][k].id == id && attempts[txns[id].port][k].retried) return k;
      return -1;
    endfunction

    task wait_retried(int id, int limit);
      for (int waited = 0; waited < limit && !was_retried(id); waited++) @(posedge core_clk);
      if (!was_retried(id)) fail($sformatf("request not retried within %0d cycles: %s", limit, txn_text(id)));
    endtask

    // Opcode of the RSP flit that a logged port sent in a cycle, or -1
    function int rsp_opcode_at(int port, longint at);
      foreach (rsp_log[port][k]) if ((rsp_log[port][k] >> 8) == at) return int'(rsp_log[port][k] & 255);
      return -1;
    endfunction

    // Departure that frees two entries with two records waiting. A (a read) and B (a full write
    // whose data is held) open line X, so B's tag names A's entry. C takes that entry with the
    // other generation and leaves ahead of B, which holds the entry back. Full writes fill the
    // table, two requesters are retried, and B's data is released while a third requester sends
    // a read every cycle. B's departure must reserve both entries for the two records. With
    // a second delay of 0 or more, the data of the first filling write follows B's after that
    // many cycles, which readies the DBIDResp of a waiting filling write. The RetryAcks of the
    // stream pass it over, and at some delay it is forced out ahead of a grant that would
    // otherwise go in its cycle, given the first grant's lead over B's departure in the case
    // without a second write. The task gives that lead.
    task held_release_case(int port, int second_delay, int base_lead, output int lead, output bit forced);
      int id_a;
      int id_b;
      int id_c;
      int fill[$];
      int retried[2];
      int stream[$];
      logic [47:0] x;
      longint depart;
      bit next_cycle;
      x = port_line(port, 1200);
      quiesce(4000);
      fab_max_outstanding[port] = 1000;
      rsp_log[port].delete();
      rsp_log_on[port] = 1;

      // Open A and B on line X
      fab_dat_quota[port] = 0;
      id_a = push(port, srcid_of(port, 0), REQ_READNOSNP, x);
      wait_issued(id_a, 100);
      id_b = push(port, srcid_of(port, 1), REQ_WRITENOSNPFULL, x);
      wait_departed(id_a, 400);
      cycles(16);

      // Give A's entry to C and let C leave
      id_c = push(port, srcid_of(port, 2), REQ_READNOSNP, port_line(port, 1201));
      wait_departed(id_c, 400);
      cycles(16);

      // Fill the table with full writes whose data queues behind B's
      for (int i = 0; i < TXN_DEPTH - 2; i++)
        fill.push_back(push(port, srcid_of(port, 3 + i % 4), REQ_WRITENOSNPFULL, port_line(port, 1210 + i)));
      foreach (fill[k]) wait_issued(fill[k], 400);
      cycles(40);
      foreach (fill[k]) if (was_retried(fill[k])) fail($sformatf("filling write retried: %s", txn_text(fill[k])));

      // Retry two requesters
      retried[0] = push(port, srcid_of(port, 8), REQ_READNOSNP, port_line(port, 1230));
      cycles(4);
      retried[1] = push(port, srcid_of(port, 9), REQ_READNOSNP, port_line(port, 1231));
      foreach (retried[k]) wait_retried(retried[k], 200);
      cycles(16);

      // Release B's data and send a new read every cycle until a few cycles after B leaves
      fab_dat_quota[port] = 1;
      for (int c = 0; c < 400 && (c < 12 || !txns[id_b].departed || now_cycle() < txns[id_b].depart_at + 12); c++) begin
        if (c == second_delay) fab_dat_quota[port] = 1;
        stream.push_back(push(port, srcid_of(port, 10), REQ_READNOSNP, port_line(port, 1240 + c)));
        @(posedge core_clk);
        if (errors > 0) report_and_finish();
      end
      wait_departed(id_b, 400);
      cycles(60);
      fab_dat_quota[port] = -1;
      quiesce(20000);
      fab_max_outstanding[port] = 48;
      rsp_log_on[port] = 0;

      // Find a completion forced out after three other flits, from the cycle of the first
      // grant of the case without a second write until the second grant
      depart = txns[id_b].depart_at;
      lead = int'(txns[retried[0]].grant_cycle - depart);
      forced = 0;
      if (base_lead >= 0) begin
        for (longint c = depart + base_lead; c < txns[retried[1]].grant_cycle; c++) begin
          bit passed;
          passed = rsp_opcode_at(port, c) inside {RSP_COMP, RSP_COMPDBIDRESP, RSP_DBIDRESP};
          for (int k = 1; k <= 3; k++) if (rsp_opcode_at(port, c - k) inside {-1, RSP_COMP, RSP_COMPDBIDRESP, RSP_DBIDRESP}) passed = 0;
          if (passed) forced = 1;
        end
      end

      // Check that the case was reached. The testbench sees a departure some cycles after the
      // partition frees its entries, so new reads must arrive in every cycle around it.
      next_cycle = 1;
      for (longint c = depart - 2; c <= depart + 4; c++) begin
        bit sent;
        sent = 0;
        foreach (attempts[port][k])
          foreach (stream[s])
            if (attempts[port][k].id == stream[s] && !attempts[port][k].reissue && attempts[port][k].cycle == c) sent = 1;
        if (!sent) next_cycle = 0;
      end
      $display("held release: A entry %0d gen %0d, B tag %0b %0d %0d, C entry %0d gen %0d left at %0d, B left at %0d, grants at %0d and %0d, %0d reads sent, second data after %0d cycles, forced completion %0b",
               txns[id_a].hdr_entry, txns[id_a].hdr_gen, txns[id_b].hdr_tag_valid, txns[id_b].hdr_tag_entry, txns[id_b].hdr_tag_gen,
               txns[id_c].hdr_entry, txns[id_c].hdr_gen, txns[id_c].depart_at, depart,
               txns[retried[0]].grant_cycle, txns[retried[1]].grant_cycle, stream.size(), second_delay, forced);
      if (!txns[id_b].hdr_tag_valid || txns[id_b].hdr_tag_entry != txns[id_a].hdr_entry || txns[id_b].hdr_tag_gen != txns[id_a].hdr_gen)
        fail("held release not reached: B was not tagged with A's entry and generation");
      if (txns[id_c].hdr_entry != txns[id_a].hdr_entry || txns[id_c].hdr_gen == txns[id_a].hdr_gen || txns[id_c].depart_at >= depart)
        fail("held release not reached: C did not take A's entry with the other generation and leave ahead of B");
      foreach (retried[k])
        if (attempts[port][retried_attempt(retried[k])].cycle >= depart || txns[retried[k]].grant_cycle < depart)
          fail($sformatf("held release not reached: requester 0x%02h did not wait for an entry when B left", txns[retried[k]].srcid));
      if (!next_cycle) fail($sformatf("held release not reached: new reads did not arrive in every cycle from %0d to %0d", depart - 2, depart + 4));
    endtask

    // A record that waits for a line while entries are free. Reads whose CompData the home holds
    // take all 60 request lines, a read is retried for want of a line, and a CleanShared that
    // needs no line arrives while it waits. The CleanShared must be retried.
    task line_bound_record(int port);
      int reads[$];
      int id_read;
      int id_clean;
      hold_request_lines(port, 1300, reads);

      // Retry a read for want of a line, then send a request that needs none
      id_read = push(port, srcid_of(port, 11), REQ_READNOSNP, port_line(port, 1370));
      wait_retried(id_read, 100);
      cycles(8);
      id_clean = push(port, srcid_of(port, 12), REQ_CLEANSHARED, port_line(port, 1371));
      wait_issued(id_clean, 100);
      cycles(40);
      $display("line bound: read retried at %0d, CleanShared sent at %0d retried %0b, grant to the read at %0d",
               attempts[port][retried_attempt(id_read)].cycle, attempts[port][txns[id_clean].attempt].cycle,
               was_retried(id_clean), txns[id_read].waiting_grant ? -1 : txns[id_read].grant_cycle);
      if (!txns[id_read].waiting_grant)
        fail("line bound record not reached: the retried read got its PCrdGrant before the CleanShared arrived");

      // Free the lines
      home_hold_compdata[port] = 0;
      quiesce(20000);
      fab_max_outstanding[port] = 48;
    endtask

    // Two records that wait for lines, and one line freed. Reads whose CompData the home holds
    // take all 60 request lines and two more reads are retried. The home then lets one read
    // complete. The freed line may go to the older record only, so exactly one PCrdGrant must
    // follow and the younger record must wait until another line is freed.
    task one_line_two_records(int port);
      int reads[$];
      int late[2];
      int grants_before;
      longint line_back;
      hold_request_lines(port, 1400, reads);

      // Retry two reads for want of a line
      late[0] = push(port, srcid_of(port, 11), REQ_READNOSNP, port_line(port, 1470));
      wait_retried(late[0], 100);
      cycles(8);
      late[1] = push(port, srcid_of(port, 12), REQ_READNOSNP, port_line(port, 1471));
      wait_retried(late[1], 100);
      cycles(40);
      grants_before = grant_cycle[port].size();
      if (grants_before != 0 && grant_cycle[port][$] > attempts[port][retried_attempt(late[0])].cycle)
        fail("one line, two records not reached: a PCrdGrant was sent before a line was freed");

      // Free one line
      home_compdata_release[port] = 1;
      wait_first_line_back(reads, 400, line_back);
      if (line_back == 0) fail("one line, two records not reached: no released read freed its line");
      cycles(80);
      $display("one line, two records on port %0d: line freed at %0d, %0d grants since, first read granted %0b, second read granted %0b",
               port, line_back, grant_cycle[port].size() - grants_before, !txns[late[0]].waiting_grant, !txns[late[1]].waiting_grant);
      if (txns[late[0]].waiting_grant)
        fail($sformatf("port %0d gave no PCrdGrant to the older record after a line was freed", port));
      if (!txns[late[1]].waiting_grant)
        fail($sformatf("port %0d granted two records for one freed line with %0d request lines held", port, REQUEST_LINES - 1));

      // Free the lines
      home_hold_compdata[port] = 0;
      quiesce(20000);
      foreach (late[k]) if (!txns[late[k]].fabric_done) fail($sformatf("a retried read did not complete: %s", txn_text(late[k])));
      fab_max_outstanding[port] = 48;
    endtask

    task test_held_release();
      int first_lead;
      int lead;
      bit forced;
      held_release_case(0, -1, -1, first_lead, forced);

      // Step the second write's data until its DBIDResp is forced out ahead of a grant
      for (int delay = 16; delay < 32 && !forced; delay++) held_release_case(0, delay, first_lead, lead, forced);
      if (!forced) fail("held release not reached: no completion was forced out ahead of the two grants");

      line_bound_record(0);
      one_line_two_records(0);
      one_line_two_records(2);
      final_checks(1);
    endtask

    // Give a requester of the port dirty unique copies of lines, so that snoops of them come back
    // with data
    task own_dirty_lines(int port, int base, int count, ref logic [47:0] lines[$]);
      lines.delete();
      for (int k = 0; k < count; k++) begin
        lines.push_back(coherent_line(base + k));
        if (fabric_request(port, REQ_READUNIQUE, lines[k], k % 8) < 0) fail("coherent request refused");
      end
      quiesce(8000);
      foreach (lines[k])
        if (!fabric_dirty(port, lines[k])) fail($sformatf("port %0d does not own 0x%012h after ReadUnique", port, lines[k]));
    endtask

    // Snoops of the port that the home has queued or sent and the requester has not answered
    function int snoops_unanswered(int port);
      int count;
      count = 0;
      for (int t = 0; t < 256; t++) if (snoops[t].active && snoops[t].port == port && !snoops[t].responded) count++;
      return count;
    endfunction

    // Snoop every line while the EIB holds its response credits. Once the adapter has spent the
    // credits it holds, each SnpRespData stays in its line, and the snoops beyond must wait.
    // The case is reached when the adapter holds no response credit and a snoop still waits.
    task snoops_with_data_held(int port, ref logic [47:0] lines[$]);
      int waited;
      int held;
      home_hold_rsp_credits = 1;
      foreach (lines[k]) directed_snoop(port, lines[k], SNP_UNIQUE);
      waited = 0;
      while (home_snoop_addr.size() + snoops_unanswered(port) > lines.size() - RPL_RSP_GIVE - RPL_RX_SNP_MAX && waited < 1500) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(200);
      held = snoop_lines_at(port, now_cycle());
      $display("  port %0d: %0d snoops with data, %0d waiting, %0d lines held by snoops, %0d response credits at the adapter",
               port, lines.size(), home_snoop_addr.size() + snoops_unanswered(port), held, u_home.held_rsp);
      if (u_home.held_rsp != 0 || home_snoop_addr.size() + snoops_unanswered(port) == 0)
        fail($sformatf("port %0d: case not reached, %0d response credits at the adapter and no snoop waiting", port, u_home.held_rsp));
      if (held > RPL_RX_SNP_MAX) fail($sformatf("port %0d: snoops hold %0d lines, more than the %0d kept for them", port, held, RPL_RX_SNP_MAX));
    endtask

    // Snoop lines first, then reads whose CompData the home holds take all 60 request lines, and
    // a 61st read must be retried. Every one of the 64 lines is then held, and the line checks of
    // the scoreboard fail any line given twice or given with none free.
    task snoop_lines_first(int port);
      logic [47:0] dirty[$];
      int reads[$];
      int late;
      own_dirty_lines(port, 1100 + 40 * port, RPL_RSP_GIVE + 2 * RPL_RX_SNP_MAX, dirty);
      snoops_with_data_held(port, dirty);

      // Drop a CompData release that an earlier run in the same simulation left over
      home_compdata_release[port] = 0;
      hold_request_lines(port, 1200, reads);
      late = push(port, srcid_of(port, 0), REQ_READNOSNP, port_line(port, 1270));
      wait_issued(late, 100);
      cycles(40);
      $display("  port %0d: %0d reads left, %0d request and %0d snoop lines held", port, reads.size(),
               request_lines_at(port, now_cycle(), -1), snoop_lines_at(port, now_cycle()));
      if (!was_retried(late)) fail($sformatf("port %0d accepted a read with %0d request lines held: %s", port, REQUEST_LINES, txn_text(late)));

      // Let the snoop data and then the reads finish
      home_hold_rsp_credits = 0;
      wait_directed(2000, $sformatf("on port %0d after the response credits came back", port));
      home_hold_compdata[port] = 0;
      quiesce(20000);
      foreach (reads[k]) if (!txns[reads[k]].fabric_done) fail($sformatf("a held read did not complete: %s", txn_text(reads[k])));
      if (!txns[late].fabric_done) fail($sformatf("the retried read did not complete: %s", txn_text(late)));
      fab_max_outstanding[port] = 48;
    endtask

    // Snoops with request lines free below them. Reads take lines 0 to 59 and the first 23 of
    // them complete, so a snoop would take line 22 if snoops already held lines 60 to 63.
    task snoop_lines_below(int port);
      logic [47:0] dirty[$];
      int low[$];
      int high[$];
      int lowest;
      lowest = LINES;
      own_dirty_lines(port, 1400 + 40 * port, RPL_RSP_GIVE + 2 * RPL_RX_SNP_MAX, dirty);
      home_hold_compdata[port] = 1;
      home_compdata_release[port] = 0;
      fab_max_outstanding[port] = 1000;

      // Send the reads in two groups, so that the home queues the CompData of the first group ahead
      for (int i = 0; i < 23; i++) low.push_back(push(port, srcid_of(port, 2 + i % 6), REQ_READNOSNP, port_line(port, 1500 + i)));
      foreach (low[k]) wait_departed(low[k], 2000);
      cycles(200);
      for (int i = 0; i < REQUEST_LINES - 23; i++) high.push_back(push(port, srcid_of(port, 2 + i % 6), REQ_READNOSNP, port_line(port, 1530 + i)));
      foreach (high[k]) wait_departed(high[k], 2000);
      cycles(20);

      // Let the first group complete
      home_compdata_release[port] = low.size();
      foreach (low[k])
        for (int waited = 0; !txns[low[k]].fabric_done && waited < 2000; waited++) @(posedge core_clk);
      foreach (low[k]) if (txns[low[k]].home_line < lowest) lowest = txns[low[k]].home_line;
      $display("  port %0d: %0d reads completed, the lowest on line %0d, and %0d request lines held", port, low.size(), lowest,
               request_lines_at(port, now_cycle(), -1));

      snoops_with_data_held(port, dirty);
      lowest = LINES;
      for (int l = 0; l < LINES; l++)
        foreach (snoop_from[port][l][k]) if (snoop_epoch[port][l][k] == port_epoch[port] && snoop_to[port][l][k] == 0 && l < lowest) lowest = l;
      $display("  port %0d: the lowest line that a snoop holds is %0d", port, lowest);
      home_hold_rsp_credits = 0;
      wait_directed(2000, $sformatf("on port %0d after the response credits came back", port));
      home_hold_compdata[port] = 0;
      quiesce(20000);
      foreach (high[k]) if (!txns[high[k]].fabric_done) fail($sformatf("a held read did not complete: %s", txn_text(high[k])));
      fab_max_outstanding[port] = 48;
    endtask

    // Snoop lines against request lines on ports 4 and 1. The top gives a port's snoop credit
    // back only when the snoop's response leaves on the replay link, not when the port issues the
    // snoop, so a port holds at most 4 snoops from the home's send to that departure, and snoops
    // hold at most the 4 lines kept for them. With requests on the lowest lines, snoops then stay
    // on lines 60 to 63, which the last case prints.
    task test_snoop_lines();
      $display("snoop lines ahead of the request lines on port 4");
      snoop_lines_first(4);
      $display("snoop lines ahead of the request lines on port 1");
      snoop_lines_first(1);
      $display("snoop lines below free request lines on port 4");
      snoop_lines_below(4);
      $display("most lines held by snoops at once: port 1 %0d, port 4 %0d", snoop_lines_worst[1], snoop_lines_worst[4]);
      final_checks(1);
    endtask

    // Three CompData lines that the home sends in consecutive quarter_clk cycles, so that two
    // wait in the replay receiver while it writes the first. The ports name the owner of each
    // read, so one port, two or three can share the burst.
    task compdata_three(int owners[3], int first_line);
      int reads[3];
      int per_port[PORTS];
      longint sent[$];
      int waited;
      foreach (per_port[p]) per_port[p] = 0;
      foreach (owners[k]) begin
        home_hold_compdata[owners[k]] = 1;
        home_compdata_release[owners[k]] = 0;
        per_port[owners[k]]++;
      end
      foreach (owners[k]) reads[k] = push(owners[k], srcid_of(owners[k], 2 + k), REQ_READNOSNP, port_line(owners[k], first_line + k));
      foreach (reads[k]) wait_departed(reads[k], 800);

      // Wait for all three lines queued at the home and every response credit back
      for (waited = 0; waited < 800; waited++) begin
        bit ready;
        ready = (u_home.rsp_credits == RPL_RX_RSP_MAX);
        foreach (per_port[p]) if (per_port[p] > 0 && u_home.out_hdr[2 * p + 1].size() != per_port[p]) ready = 0;
        if (ready) break;
        @(posedge core_clk);
      end
      if (waited == 800) begin
        fail($sformatf("CompData burst on ports %0d %0d %0d: lines not queued at the home or %0d of %0d response credits after 800 cycles",
                       owners[0], owners[1], owners[2], u_home.rsp_credits, RPL_RX_RSP_MAX));
        report_and_finish();
      end

      // Release the three lines together
      foreach (per_port[p]) if (per_port[p] > 0) home_compdata_release[p] = per_port[p];
      foreach (reads[k])
        for (waited = 0; !txns[reads[k]].fabric_done && waited < 1000; waited++) @(posedge core_clk);
      foreach (reads[k]) begin
        if (!txns[reads[k]].fabric_done) fail($sformatf("read of a CompData burst not complete 1000 cycles after its release: %s", txn_text(reads[k])));
        sent.push_back(txns[reads[k]].answer_at);
      end
      sent.sort();
      $display("ports %0d %0d %0d: CompData sent at cycles %0d %0d %0d, data in after %0d %0d %0d cycles",
               owners[0], owners[1], owners[2], sent[0], sent[1], sent[2],
               txns[reads[0]].done_cycle - txns[reads[0]].answer_at, txns[reads[1]].done_cycle - txns[reads[1]].answer_at,
               txns[reads[2]].done_cycle - txns[reads[2]].answer_at);
      if (sent[1] - sent[0] != 4 || sent[2] - sent[1] != 4)
        fail($sformatf("ports %0d %0d %0d: the home could not send three CompData lines in consecutive quarter_clk cycles (cycles %0d %0d %0d)",
                       owners[0], owners[1], owners[2], sent[0], sent[1], sent[2]));
      foreach (owners[k]) home_hold_compdata[owners[k]] = 0;
      if (errors > 0) report_and_finish();
      quiesce(4000);
    endtask

    // One port's reads wait for DAT credits, which the requester holds back, so that their
    // lines stay written and unread. The port may have 4 such lines. Each line past the first
    // keeps its response credit, so with 4 lines the home holds none and the fifth CompData
    // waits at the home. Then the credits return and every line must reach its requester.
    task unread_lines(int port, int first_line);
      int spend[$];
      int waiting[5];
      int sent_count;
      int waited;
      fab_dat_credit_hold[port] = 1;
      fab_dat_credit_release[port] = 0;
      for (int k = 0; k < TX_CREDITS_OUT / 2; k++) spend.push_back(push(port, srcid_of(port, 1), REQ_READNOSNP, port_line(port, first_line + k)));
      foreach (spend[k])
        for (waited = 0; !txns[spend[k]].fabric_done && waited < 800; waited++) @(posedge core_clk);
      foreach (waiting[k]) waiting[k] = push(port, srcid_of(port, 2 + k), REQ_READNOSNP, port_line(port, first_line + 4 + k));
      foreach (waiting[k]) wait_departed(waiting[k], 800);

      // Let every line that can go reach the port
      for (waited = 0; waited < 800 && txns[waiting[3]].answer_at == 0; waited++) @(posedge core_clk);
      cycles(200);
      sent_count = 0;
      foreach (waiting[k]) if (txns[waiting[k]].answer_at != 0) sent_count++;
      $display("port %0d: %0d of 5 CompData lines sent while the requester holds its DAT credits, %0d queued at the home, %0d response credits at the home",
               port, sent_count, u_home.out_hdr[2 * port + 1].size(), u_home.rsp_credits);
      if (sent_count != 4)
        fail($sformatf("port %0d: %0d CompData lines reached the port while its reads were unserved, the port may hold 4", port, sent_count));
      foreach (waiting[k])
        if (txns[waiting[k]].got_half != 0) fail($sformatf("port %0d: a read was served without DAT credits: %s", port, txn_text(waiting[k])));
      if (txns[waiting[4]].answer_at != 0 || u_home.out_hdr[2 * port + 1].size() != 1)
        fail($sformatf("port %0d: the fifth CompData line does not wait at the home", port));
      if (u_home.rsp_credits != 0)
        fail($sformatf("port %0d: the home holds %0d response credits with 4 unread lines at the port, the adapter must keep all 3", port, u_home.rsp_credits));
      if (errors > 0) report_and_finish();

      // Return the DAT credits
      fab_dat_credit_release[port] = 2 * 5;
      foreach (waiting[k])
        for (waited = 0; !txns[waiting[k]].fabric_done && waited < 1000; waited++) @(posedge core_clk);
      foreach (waiting[k])
        if (!txns[waiting[k]].fabric_done) fail($sformatf("port %0d: read not complete 1000 cycles after the DAT credits returned: %s", port, txn_text(waiting[k])));
      fab_dat_credit_hold[port] = 0;
      fab_dat_credit_release[port] = 0;
      if (errors > 0) report_and_finish();
      quiesce(4000);
    endtask

    task test_compdata_burst();
      int bursts[5][3] = '{'{0, 0, 0}, '{7, 7, 7}, '{1, 4, 6}, '{2, 5, 5}, '{3, 3, 0}};
      int first_id;
      first_id = txn_count;
      foreach (bursts[b]) begin
        $display("three CompData lines back to back to ports %0d %0d %0d", bursts[b][0], bursts[b][1], bursts[b][2]);
        compdata_three(bursts[b], 1100 + 4 * b);
      end
      check_read_returns(first_id);
      final_checks(1);
    endtask

    // These reads wait for DAT credits, which the read return bound leaves out
    task test_unread_lines();
      int unread_ports[2] = '{0, 5};
      foreach (unread_ports[k]) begin
        $display("unread CompData lines on port %0d", unread_ports[k]);
        unread_lines(unread_ports[k], 1140);
      end
      final_checks(1);
    endtask

    // Comps that the home streams to two ports in turn. Each port gets one message in every
    // two quarter_clk cycles and takes it at once, so the adapter keeps no response credit and
    // the home must send one message in every cycle. The window starts 4 cycles after the
    // first message, to leave out the start of the stream.
    localparam int RATE_COMPS = 24;
    localparam int RATE_SKIP = 4;
    localparam int RATE_WINDOW = 32;

    task comp_stream(int first, int second, output real rate);
      int ports[2];
      int comps[$];
      int start;
      int counted;
      int waited;
      ports = '{first, second};
      foreach (ports[k]) begin
        home_hold_replies[ports[k]] = 1;
        home_reply_release[ports[k]] = 0;
        for (int c = 0; c < RATE_COMPS; c++)
          comps.push_back(push(ports[k], srcid_of(ports[k], 2 + c % 6), REQ_CLEANSHARED, port_line(ports[k], 1200 + c)));
      end
      foreach (comps[k]) wait_departed(comps[k], 2000);
      for (waited = 0; waited < 800; waited++) begin
        if (u_home.out_hdr[2 * first].size() == RATE_COMPS && u_home.out_hdr[2 * second].size() == RATE_COMPS &&
            u_home.rsp_credits == RPL_RX_RSP_MAX) break;
        @(posedge core_clk);
      end
      if (waited == 800) begin
        fail($sformatf("ports %0d and %0d: %0d and %0d Comps queued at the home, %0d response credits",
                       first, second, u_home.out_hdr[2 * first].size(), u_home.out_hdr[2 * second].size(), u_home.rsp_credits));
        report_and_finish();
      end

      // Count from the middle of a quarter_clk cycle, away from the home's edge
      while ((now_cycle() - eib_rise_cycle) % 4 != 2) @(posedge core_clk);
      start = u_home.rsp_sent;
      foreach (ports[k]) home_reply_release[ports[k]] = RATE_COMPS;
      for (waited = 0; waited < 40 && u_home.rsp_sent == start; waited++) cycles(4);
      cycles(4 * RATE_SKIP);
      start = u_home.rsp_sent;
      cycles(4 * RATE_WINDOW);
      counted = u_home.rsp_sent - start;
      rate = real'(counted) / real'(RATE_WINDOW);
      $display("ports %0d and %0d: %0d messages in %0d quarter_clk cycles, %0.2f per cycle", first, second, counted, RATE_WINDOW, rate);

      foreach (comps[k])
        for (waited = 0; !txns[comps[k]].fabric_done && waited < 1000; waited++) @(posedge core_clk);
      foreach (ports[k]) home_hold_replies[ports[k]] = 0;
      quiesce(4000);
    endtask

    task test_inbound_rate();
      int pairs[2][2] = '{'{2, 6}, '{0, 4}};
      real rate;
      real worst;
      worst = 1.0e9;
      foreach (pairs[k]) begin
        $display("Comps streamed to ports %0d and %0d in turn", pairs[k][0], pairs[k][1]);
        comp_stream(pairs[k][0], pairs[k][1], rate);
        if (rate < 1.0)
          fail($sformatf("the home sent %0.2f messages per quarter_clk cycle to ports %0d and %0d, it must be able to send 1.00",
                         rate, pairs[k][0], pairs[k][1]));
        if (rate < worst) worst = rate;
      end
      $display("FIGURE inbound_messages_per_quarter_cycle %0.2f", worst);
      final_checks(1);
    endtask

  endclass

  test_runner runner;

  // Run one test by name
  task automatic run_test(string name);
    tests_run.push_back(name);
    case (name)
      "workload": runner.test_workload();
      "ordering": runner.test_ordering();
      "snoop_race": runner.test_snoop_race();
      "retry_storm": runner.test_retry_storm();
      "snoop_data": runner.test_snoop_data();
      "header_wrap": runner.test_header_wrap();
      "reset_core": runner.test_reset_core();
      "reset_csr": runner.test_reset_csr();
      "reset_min": runner.test_reset_min();
      "interleave": runner.test_interleave();
      "read_starve": runner.test_read_starve();
      "registers": runner.test_registers();
      "reply_hold": runner.test_reply_hold();
      "port_disable": runner.test_port_disable();
      "retry_relink": runner.test_retry_relink();
      "dat_credit_one": runner.test_dat_credit_one();
      "csr_held_reset": runner.test_csr_held_reset();
      "retry_credit": runner.test_retry_credit();
      "entry_reuse": runner.test_entry_reuse();
      "partial_drain": runner.test_partial_drain();
      "snoop_relink": runner.test_snoop_relink();
      "compdata_backlog": runner.test_compdata_backlog();
      "compdata_relink": runner.test_compdata_relink();
      "read_hold": runner.test_read_hold();
      "pair_drain": runner.test_pair_drain();
      "pair_drain_capped": runner.test_pair_drain(1);
      "held_release": runner.test_held_release();
      "snoop_lines": runner.test_snoop_lines();
      "compdata_burst": runner.test_compdata_burst();
      "unread_lines": runner.test_unread_lines();
      "inbound_rate": runner.test_inbound_rate();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Further tests can follow in the same run (+next=NAME,NAME), because sign-off allows twelve runs
  initial begin
    string later[$];
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("debug_port=%d", debug_port));
    $display("test %s, core_clk period %0.3f ns", test, core_period);
    runner = new;
    runner.bring_up();
    run_test(test);
    next_tests(later);
    foreach (later[k]) begin
      if (errors > 0) break;
      $display("test %s, in the same run", later[k]);
      run_test(later[k]);
    end
    runner.report_and_finish();
  end

endmodule
