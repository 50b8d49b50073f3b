// Ballet-CSA top

module csa_top
  import csa_pkg::*;
(
  // Clocks, reset and test control
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // CHI port 0
  input  logic         chi0_rxlinkactivereq,
  output logic         chi0_rxlinkactiveack,
  output logic         chi0_txlinkactivereq,
  input  logic         chi0_txlinkactiveack,
  input  logic         chi0_rxreqflitv,
  input  logic [127:0] chi0_rxreqflit,
  output logic         chi0_rxreqlcrdv,
  input  logic         chi0_rxrspflitv,
  input  logic [63:0]  chi0_rxrspflit,
  output logic         chi0_rxrsplcrdv,
  input  logic         chi0_rxdatflitv,
  input  logic [383:0] chi0_rxdatflit,
  output logic         chi0_rxdatlcrdv,
  output logic         chi0_txrspflitv,
  output logic [63:0]  chi0_txrspflit,
  input  logic         chi0_txrsplcrdv,
  output logic         chi0_txsnpflitv,
  output logic [95:0]  chi0_txsnpflit,
  input  logic         chi0_txsnplcrdv,
  output logic         chi0_txdatflitv,
  output logic [383:0] chi0_txdatflit,
  input  logic         chi0_txdatlcrdv,

  // CHI port 1
  input  logic         chi1_rxlinkactivereq,
  output logic         chi1_rxlinkactiveack,
  output logic         chi1_txlinkactivereq,
  input  logic         chi1_txlinkactiveack,
  input  logic         chi1_rxreqflitv,
  input  logic [127:0] chi1_rxreqflit,
  output logic         chi1_rxreqlcrdv,
  input  logic         chi1_rxrspflitv,
  input  logic [63:0]  chi1_rxrspflit,
  output logic         chi1_rxrsplcrdv,
  input  logic         chi1_rxdatflitv,
  input  logic [383:0] chi1_rxdatflit,
  output logic         chi1_rxdatlcrdv,
  output logic         chi1_txrspflitv,
  output logic [63:0]  chi1_txrspflit,
  input  logic         chi1_txrsplcrdv,
  output logic         chi1_txsnpflitv,
  output logic [95:0]  chi1_txsnpflit,
  input  logic         chi1_txsnplcrdv,
  output logic         chi1_txdatflitv,
  output logic [383:0] chi1_txdatflit,
  input  logic         chi1_txdatlcrdv,

  // CHI port 2
  input  logic         chi2_rxlinkactivereq,
  output logic         chi2_rxlinkactiveack,
  output logic         chi2_txlinkactivereq,
  input  logic         chi2_txlinkactiveack,
  input  logic         chi2_rxreqflitv,
  input  logic [127:0] chi2_rxreqflit,
  output logic         chi2_rxreqlcrdv,
  input  logic         chi2_rxrspflitv,
  input  logic [63:0]  chi2_rxrspflit,
  output logic         chi2_rxrsplcrdv,
  input  logic         chi2_rxdatflitv,
  input  logic [383:0] chi2_rxdatflit,
  output logic         chi2_rxdatlcrdv,
  output logic         chi2_txrspflitv,
  output logic [63:0]  chi2_txrspflit,
  input  logic         chi2_txrsplcrdv,
  output logic         chi2_txsnpflitv,
  output logic [95:0]  chi2_txsnpflit,
  input  logic         chi2_txsnplcrdv,
  output logic         chi2_txdatflitv,
  output logic [383:0] chi2_txdatflit,
  input  logic         chi2_txdatlcrdv,

  // CHI port 3
  input  logic         chi3_rxlinkactivereq,
  output logic         chi3_rxlinkactiveack,
  output logic         chi3_txlinkactivereq,
  input  logic         chi3_txlinkactiveack,
  input  logic         chi3_rxreqflitv,
  input  logic [127:0] chi3_rxreqflit,
  output logic         chi3_rxreqlcrdv,
  input  logic         chi3_rxrspflitv,
  input  logic [63:0]  chi3_rxrspflit,
  output logic         chi3_rxrsplcrdv,
  input  logic         chi3_rxdatflitv,
  input  logic [383:0] chi3_rxdatflit,
  output logic         chi3_rxdatlcrdv,
  output logic         chi3_txrspflitv,
  output logic [63:0]  chi3_txrspflit,
  input  logic         chi3_txrsplcrdv,
  output logic         chi3_txsnpflitv,
  output logic [95:0]  chi3_txsnpflit,
  input  logic         chi3_txsnplcrdv,
  output logic         chi3_txdatflitv,
  output logic [383:0] chi3_txdatflit,
  input  logic         chi3_txdatlcrdv,

  // CHI port 4
  input  logic         chi4_rxlinkactivereq,
  output logic         chi4_rxlinkactiveack,
  output logic         chi4_txlinkactivereq,
  input  logic         chi4_txlinkactiveack,
  input  logic         chi4_rxreqflitv,
  input  logic [127:0] chi4_rxreqflit,
  output logic         chi4_rxreqlcrdv,
  input  logic         chi4_rxrspflitv,
  input  logic [63:0]  chi4_rxrspflit,
  output logic         chi4_rxrsplcrdv,
  input  logic         chi4_rxdatflitv,
  input  logic [383:0] chi4_rxdatflit,
  output logic         chi4_rxdatlcrdv,
  output logic         chi4_txrspflitv,
  output logic [63:0]  chi4_txrspflit,
  input  logic         chi4_txrsplcrdv,
  output logic         chi4_txsnpflitv,
  output logic [95:0]  chi4_txsnpflit,
  input  logic         chi4_txsnplcrdv,
  output logic         chi4_txdatflitv,
  output logic [383:0] chi4_txdatflit,
  input  logic         chi4_txdatlcrdv,

  // CHI port 5
  input  logic         chi5_rxlinkactivereq,
  output logic         chi5_rxlinkactiveack,
  output logic         chi5_txlinkactivereq,
  input  logic         chi5_txlinkactiveack,
  input  logic         chi5_rxreqflitv,
  input  logic [127:0] chi5_rxreqflit,
  output logic         chi5_rxreqlcrdv,
  input  logic         chi5_rxrspflitv,
  input  logic [63:0]  chi5_rxrspflit,
  output logic         chi5_rxrsplcrdv,
  input  logic         chi5_rxdatflitv,
  input  logic [383:0] chi5_rxdatflit,
  output logic         chi5_rxdatlcrdv,
  output logic         chi5_txrspflitv,
  output logic [63:0]  chi5_txrspflit,
  input  logic         chi5_txrsplcrdv,
  output logic         chi5_txsnpflitv,
  output logic [95:0]  chi5_txsnpflit,
  input  logic         chi5_txsnplcrdv,
  output logic         chi5_txdatflitv,
  output logic [383:0] chi5_txdatflit,
  input  logic         chi5_txdatlcrdv,

  // CHI port 6
  input  logic         chi6_rxlinkactivereq,
  output logic         chi6_rxlinkactiveack,
  output logic         chi6_txlinkactivereq,
  input  logic         chi6_txlinkactiveack,
  input  logic         chi6_rxreqflitv,
  input  logic [127:0] chi6_rxreqflit,
  output logic         chi6_rxreqlcrdv,
  input  logic         chi6_rxrspflitv,
  input  logic [63:0]  chi6_rxrspflit,
  output logic         chi6_rxrsplcrdv,
  input  logic         chi6_rxdatflitv,
  input  logic [383:0] chi6_rxdatflit,
  output logic         chi6_rxdatlcrdv,
  output logic         chi6_txrspflitv,
  output logic [63:0]  chi6_txrspflit,
  input  logic         chi6_txrsplcrdv,
  output logic         chi6_txsnpflitv,
  output logic [95:0]  chi6_txsnpflit,
  input  logic         chi6_txsnplcrdv,
  output logic         chi6_txdatflitv,
  output logic [383:0] chi6_txdatflit,
  input  logic         chi6_txdatlcrdv,

  // CHI port 7
  input  logic         chi7_rxlinkactivereq,
  output logic         chi7_rxlinkactiveack,
  output logic         chi7_txlinkactivereq,
  input  logic         chi7_txlinkactiveack,
  input  logic         chi7_rxreqflitv,
  input  logic [127:0] chi7_rxreqflit,
  output logic         chi7_rxreqlcrdv,
  input  logic         chi7_rxrspflitv,
  input  logic [63:0]  chi7_rxrspflit,
  output logic         chi7_rxrsplcrdv,
  input  logic         chi7_rxdatflitv,
  input  logic [383:0] chi7_rxdatflit,
  output logic         chi7_rxdatlcrdv,
  output logic         chi7_txrspflitv,
  output logic [63:0]  chi7_txrspflit,
  input  logic         chi7_txrsplcrdv,
  output logic         chi7_txsnpflitv,
  output logic [95:0]  chi7_txsnpflit,
  input  logic         chi7_txsnplcrdv,
  output logic         chi7_txdatflitv,
  output logic [383:0] chi7_txdatflit,
  input  logic         chi7_txdatlcrdv,

  // Replay link out
  output logic         eib_clk,
  output logic         rpl_tx_linkactivereq,
  input  logic         rpl_tx_linkactiveack,
  output logic         rpl_tx_valid,
  output logic [127:0] rpl_tx_hdr,
  output logic         rpl_tx_data_valid,
  output logic [511:0] rpl_tx_data,
  input  logic         rpl_tx_reqcrd,
  input  logic         rpl_tx_rspcrd,

  // Replay link in
  input  logic         rpl_rx_linkactivereq,
  output logic         rpl_rx_linkactiveack,
  input  logic         rpl_rx_valid,
  input  logic [127:0] rpl_rx_hdr,
  input  logic         rpl_rx_data_valid,
  input  logic [511:0] rpl_rx_data,
  output logic         rpl_rx_rspcrd,
  output logic         rpl_rx_snpcrd,
  output logic [2:0]   rpl_rx_snpcrd_port,

  // Register port
  input  logic         csr_rst_n,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  // Half_clk cycles by which each port's pair and header registers wait before they
  // drive the spine buses, so that every column's data reaches the notch together
  localparam logic [7:0][2:0] SPINE_DELAY = {3'd2, 3'd1, 3'd0, 3'd3, 3'd3, 3'd2, 3'd1, 3'd0};

  // Clocks and resets
  logic                 clk_core;
  logic                 clk_half;
  logic                 clk_quarter;
  logic                 clk_reg;
  logic                 rst_half_n;
  logic                 rst_quarter_n;
  logic                 late_half;

  // Port resets
  logic [7:0]           port_live;
  logic [7:0]           port_stopped;
  logic [7:0]           port_notify;
  logic [7:0]           port_clear;
  logic [7:0]           port_credits_void;
  logic [7:0]           port_rst_core_n;
  logic [7:0]           port_rst_half_n;
  logic [7:0]           port_rst_quarter_n;
  logic [7:0]           port_clear_half;
  logic [7:0]           hdr_offered;
  logic                 reset_sent;
  logic [2:0]           reset_sent_port;
  logic [7:0]           writer_busy;
  logic [7:0]           reset_done;
  logic [7:0]           port_empty;

  // Spine, partition to top
  logic [7:0]           spn_up_wr0_valid;
  logic [7:0][5:0]      spn_up_wr0_line;
  logic [7:0][255:0]    spn_up_wr0_data;
  logic [7:0]           spn_up_wr1_valid;
  logic [7:0][5:0]      spn_up_wr1_line;
  logic [7:0][255:0]    spn_up_wr1_data;
  logic [7:0]           spn_up_rd_valid;
  logic [7:0][5:0]      spn_up_rd_line;
  logic [7:0]           spn_up_hdr_valid;
  logic [7:0][118:0]    spn_up_hdr;
  logic [7:0]           spn_up_rdy_valid;
  logic [7:0][4:0]      spn_up_rdy_entry;
  logic [7:0]           spn_up_rdy_map;
  logic [7:0]           spn_up_rdy_poison;
  logic [7:0][1:0]      spn_up_reply_taken;

  // Spine, top to partition
  logic [7:0]           spn_dn_rd_valid;
  logic [7:0][255:0]    spn_dn_rd_data0;
  logic [7:0][255:0]    spn_dn_rd_data1;
  logic [7:0]           spn_dn_ntf_valid;
  logic [127:0]         spn_dn_ntf;
  logic [7:0]           spn_dn_drn_valid;
  logic                 spn_dn_drn_rsp;
  logic [4:0]           spn_dn_drn_entry;
  logic                 spn_dn_drn_has_line;
  logic [5:0]           spn_dn_drn_line;
  logic [7:0]           spn_dn_hcrd;
  logic [7:0]           spn_dn_hold;

  // Header bus
  logic [7:0]           hdr_take;
  logic [7:0]           hdr_waiting;
  logic [1:0]           pick_valid;
  logic [1:0][1:0]      pick_port;
  logic [1:0]           select_valid;
  logic [1:0][1:0]      select_port;
  logic                 hdr_select_valid;
  logic [2:0]           hdr_select_port;
  logic [7:0][118:0]    hdr_drive;
  logic [2:0][118:0]    hdr_hop;
  logic [118:0]         hdr_bus;
  logic [1:0]           enq_valid;
  logic [1:0][1:0]      enq_port;
  logic [1:0][118:0]    enq_hdr;
  logic [1:0]           deq_valid;
  logic [1:0]           deq_port;
  logic                 deq_rsp;
  logic [3:0]           deq_id;
  logic [1:0][127:0]    deq_word;

  // Drain and return buses
  logic [7:0]           drain_valid;
  logic [5:0]           drain_line;
  logic                 drain_macro;
  logic [7:0]           drain_miss;
  logic [7:0][255:0]    drain_data;
  logic [2:0][255:0]    drain_hop;
  logic [2:0]           drain_hop_miss;
  logic [255:0]         drain_bus;
  logic                 drain_bus_miss;
  logic [7:0]           drain_busy;
  logic                 drain_upper;
  logic [7:0]           return_valid;
  logic [5:0]           return_line;
  logic                 return_macro;
  logic [255:0]         return_data;
  logic [7:0]           return_done;

  // Replay link
  logic                 req_credit;
  logic                 rsp_credit;
  logic                 rsp_credit_pair;
  logic                 spend_req;
  logic                 spend_rsp;
  logic                 tx_link_up;
  logic                 snoop_sent;
  logic [2:0]           snoop_sent_port;

  // Configuration, status and scan
  logic [7:0]           cfg_port_enable;
  logic                 cfg_parity_en;
  logic [6:0]           cfg_node_id;
  logic [7:0]           sts_link_up;
  logic [7:0][15:0]     sts_parity_errors;
  logic [7:0][15:0]     sts_retries;
  logic [7:0][3:0]      port_scan_out;

  // Generate clocks and resets
  csa_clkgen u_clkgen (
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .clk_core    (clk_core),
    .clk_half    (clk_half),
    .clk_quarter (clk_quarter),
    .eib_clk     (eib_clk)
  );

  csa_rstgen u_rstgen (
    .clk_core      (clk_core),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .core_rst_n    (core_rst_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .port_live          (port_live),
    .port_rst_core_n    (port_rst_core_n),
    .port_rst_half_n    (port_rst_half_n),
    .port_rst_quarter_n (port_rst_quarter_n)
  );

  // Run each port's reset when its enable bit is cleared
  for (genvar p = 0; p < 8; p++) begin : g_portrst
    csa_top_portrst u_portrst (
      .clk_quarter   (clk_quarter),
      .rst_quarter_n (rst_quarter_n),
      .enable        (cfg_port_enable[p]),
      .reset_sent    (reset_sent && reset_sent_port == 3'(p)),
      .writer_busy   (writer_busy[p]),
      .done          (reset_done[p]),
      .empty         (port_empty[p]),
      .live          (port_live[p]),
      .stopped       (port_stopped[p]),
      .notify        (port_notify[p]),
      .clear         (port_clear[p]),
      .credits_void  (port_credits_void[p])
    );
  end

  // Give the clear to the spine's half_clk registers from a half_clk register at
  // the notch, so that the long way to the far pairs is a half_clk path
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      port_clear_half <= 8'd0;
    end else begin
      port_clear_half <= port_clear;
    end
  end

  // Offer no header of a stopped port to the header bus
  assign hdr_offered = hdr_waiting & ~port_stopped;

  // Find the quarter_clk phase in the half_clk domain
  csa_top_phase u_phase (
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .late_half     (late_half)
  );

  // Port 0, its SRAM pair and its header registers
  csa_port u_port0 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[0]),
    .half_rst_n          (port_rst_half_n[0]),
    .quarter_rst_n       (port_rst_quarter_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[0][2:0], scan_in[0]}),
    .scan_out            (port_scan_out[0]),
    .chi_rxlinkactivereq (chi0_rxlinkactivereq),
    .chi_rxlinkactiveack (chi0_rxlinkactiveack),
    .chi_txlinkactivereq (chi0_txlinkactivereq),
    .chi_txlinkactiveack (chi0_txlinkactiveack),
    .chi_rxreqflitv      (chi0_rxreqflitv),
    .chi_rxreqflit       (chi0_rxreqflit),
    .chi_rxreqlcrdv      (chi0_rxreqlcrdv),
    .chi_rxrspflitv      (chi0_rxrspflitv),
    .chi_rxrspflit       (chi0_rxrspflit),
    .chi_rxrsplcrdv      (chi0_rxrsplcrdv),
    .chi_rxdatflitv      (chi0_rxdatflitv),
    .chi_rxdatflit       (chi0_rxdatflit),
    .chi_rxdatlcrdv      (chi0_rxdatlcrdv),
    .chi_txrspflitv      (chi0_txrspflitv),
    .chi_txrspflit       (chi0_txrspflit),
    .chi_txrsplcrdv      (chi0_txrsplcrdv),
    .chi_txsnpflitv      (chi0_txsnpflitv),
    .chi_txsnpflit       (chi0_txsnpflit),
    .chi_txsnplcrdv      (chi0_txsnplcrdv),
    .chi_txdatflitv      (chi0_txdatflitv),
    .chi_txdatflit       (chi0_txdatflit),
    .chi_txdatlcrdv      (chi0_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[0]),
    .spn_up_wr0_line     (spn_up_wr0_line[0]),
    .spn_up_wr0_data     (spn_up_wr0_data[0]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[0]),
    .spn_up_wr1_line     (spn_up_wr1_line[0]),
    .spn_up_wr1_data     (spn_up_wr1_data[0]),
    .spn_up_rd_valid     (spn_up_rd_valid[0]),
    .spn_up_rd_line      (spn_up_rd_line[0]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[0]),
    .spn_up_hdr          (spn_up_hdr[0]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[0]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[0]),
    .spn_up_rdy_map      (spn_up_rdy_map[0]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[0]),
    .spn_up_reply_taken  (spn_up_reply_taken[0]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[0]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[0]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[0]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[0]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[0]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[0]),
    .spn_dn_hold         (spn_dn_hold[0]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[0]),
    .sts_parity_errors   (sts_parity_errors[0]),
    .sts_retries         (sts_retries[0])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[0]))
  ) u_pair0 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[0]),
    .wr0_valid    (spn_up_wr0_valid[0]),
    .wr0_line     (spn_up_wr0_line[0]),
    .wr0_data     (spn_up_wr0_data[0]),
    .wr1_valid    (spn_up_wr1_valid[0]),
    .wr1_line     (spn_up_wr1_line[0]),
    .wr1_data     (spn_up_wr1_data[0]),
    .rd_valid     (spn_up_rd_valid[0]),
    .rd_line      (spn_up_rd_line[0]),
    .rd_done      (spn_dn_rd_valid[0]),
    .rd_data0     (spn_dn_rd_data0[0]),
    .rd_data1     (spn_dn_rd_data1[0]),
    .drain_valid  (drain_valid[0]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[0]),
    .drain_data   (drain_data[0]),
    .return_valid (return_valid[0]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[0]),
    .hold         (spn_dn_hold[0])
  );

  csa_top_hdrbus #(
    .PORT         (3'd0),
    .SELECT_DELAY (int'(SPINE_DELAY[0]))
  ) u_hdrbus0 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[0]),
    .clear_half    (port_clear_half[0]),
    .hdr_valid     (spn_up_hdr_valid[0]),
    .hdr           (spn_up_hdr[0]),
    .hdr_credit    (spn_dn_hcrd[0]),
    .take          (hdr_take[0]),
    .waiting       (hdr_waiting[0]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[0])
  );

  // Port 1, its SRAM pair and its header registers
  csa_port u_port1 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[1]),
    .half_rst_n          (port_rst_half_n[1]),
    .quarter_rst_n       (port_rst_quarter_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[1][2:0], scan_in[1]}),
    .scan_out            (port_scan_out[1]),
    .chi_rxlinkactivereq (chi1_rxlinkactivereq),
    .chi_rxlinkactiveack (chi1_rxlinkactiveack),
    .chi_txlinkactivereq (chi1_txlinkactivereq),
    .chi_txlinkactiveack (chi1_txlinkactiveack),
    .chi_rxreqflitv      (chi1_rxreqflitv),
    .chi_rxreqflit       (chi1_rxreqflit),
    .chi_rxreqlcrdv      (chi1_rxreqlcrdv),
    .chi_rxrspflitv      (chi1_rxrspflitv),
    .chi_rxrspflit       (chi1_rxrspflit),
    .chi_rxrsplcrdv      (chi1_rxrsplcrdv),
    .chi_rxdatflitv      (chi1_rxdatflitv),
    .chi_rxdatflit       (chi1_rxdatflit),
    .chi_rxdatlcrdv      (chi1_rxdatlcrdv),
    .chi_txrspflitv      (chi1_txrspflitv),
    .chi_txrspflit       (chi1_txrspflit),
    .chi_txrsplcrdv      (chi1_txrsplcrdv),
    .chi_txsnpflitv      (chi1_txsnpflitv),
    .chi_txsnpflit       (chi1_txsnpflit),
    .chi_txsnplcrdv      (chi1_txsnplcrdv),
    .chi_txdatflitv      (chi1_txdatflitv),
    .chi_txdatflit       (chi1_txdatflit),
    .chi_txdatlcrdv      (chi1_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[1]),
    .spn_up_wr0_line     (spn_up_wr0_line[1]),
    .spn_up_wr0_data     (spn_up_wr0_data[1]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[1]),
    .spn_up_wr1_line     (spn_up_wr1_line[1]),
    .spn_up_wr1_data     (spn_up_wr1_data[1]),
    .spn_up_rd_valid     (spn_up_rd_valid[1]),
    .spn_up_rd_line      (spn_up_rd_line[1]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[1]),
    .spn_up_hdr          (spn_up_hdr[1]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[1]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[1]),
    .spn_up_rdy_map      (spn_up_rdy_map[1]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[1]),
    .spn_up_reply_taken  (spn_up_reply_taken[1]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[1]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[1]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[1]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[1]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[1]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[1]),
    .spn_dn_hold         (spn_dn_hold[1]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[1]),
    .sts_parity_errors   (sts_parity_errors[1]),
    .sts_retries         (sts_retries[1])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[1]))
  ) u_pair1 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[1]),
    .wr0_valid    (spn_up_wr0_valid[1]),
    .wr0_line     (spn_up_wr0_line[1]),
    .wr0_data     (spn_up_wr0_data[1]),
    .wr1_valid    (spn_up_wr1_valid[1]),
    .wr1_line     (spn_up_wr1_line[1]),
    .wr1_data     (spn_up_wr1_data[1]),
    .rd_valid     (spn_up_rd_valid[1]),
    .rd_line      (spn_up_rd_line[1]),
    .rd_done      (spn_dn_rd_valid[1]),
    .rd_data0     (spn_dn_rd_data0[1]),
    .rd_data1     (spn_dn_rd_data1[1]),
    .drain_valid  (drain_valid[1]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[1]),
    .drain_data   (drain_data[1]),
    .return_valid (return_valid[1]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[1]),
    .hold         (spn_dn_hold[1])
  );

  csa_top_hdrbus #(
    .PORT         (3'd1),
    .SELECT_DELAY (int'(SPINE_DELAY[1]))
  ) u_hdrbus1 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[1]),
    .clear_half    (port_clear_half[1]),
    .hdr_valid     (spn_up_hdr_valid[1]),
    .hdr           (spn_up_hdr[1]),
    .hdr_credit    (spn_dn_hcrd[1]),
    .take          (hdr_take[1]),
    .waiting       (hdr_waiting[1]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[1])
  );

  // Port 2, its SRAM pair and its header registers
  csa_port u_port2 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[2]),
    .half_rst_n          (port_rst_half_n[2]),
    .quarter_rst_n       (port_rst_quarter_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[2][2:0], scan_in[2]}),
    .scan_out            (port_scan_out[2]),
    .chi_rxlinkactivereq (chi2_rxlinkactivereq),
    .chi_rxlinkactiveack (chi2_rxlinkactiveack),
    .chi_txlinkactivereq (chi2_txlinkactivereq),
    .chi_txlinkactiveack (chi2_txlinkactiveack),
    .chi_rxreqflitv      (chi2_rxreqflitv),
    .chi_rxreqflit       (chi2_rxreqflit),
    .chi_rxreqlcrdv      (chi2_rxreqlcrdv),
    .chi_rxrspflitv      (chi2_rxrspflitv),
    .chi_rxrspflit       (chi2_rxrspflit),
    .chi_rxrsplcrdv      (chi2_rxrsplcrdv),
    .chi_rxdatflitv      (chi2_rxdatflitv),
    .chi_rxdatflit       (chi2_rxdatflit),
    .chi_rxdatlcrdv      (chi2_rxdatlcrdv),
    .chi_txrspflitv      (chi2_txrspflitv),
    .chi_txrspflit       (chi2_txrspflit),
    .chi_txrsplcrdv      (chi2_txrsplcrdv),
    .chi_txsnpflitv      (chi2_txsnpflitv),
    .chi_txsnpflit       (chi2_txsnpflit),
    .chi_txsnplcrdv      (chi2_txsnplcrdv),
    .chi_txdatflitv      (chi2_txdatflitv),
    .chi_txdatflit       (chi2_txdatflit),
    .chi_txdatlcrdv      (chi2_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[2]),
    .spn_up_wr0_line     (spn_up_wr0_line[2]),
    .spn_up_wr0_data     (spn_up_wr0_data[2]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[2]),
    .spn_up_wr1_line     (spn_up_wr1_line[2]),
    .spn_up_wr1_data     (spn_up_wr1_data[2]),
    .spn_up_rd_valid     (spn_up_rd_valid[2]),
    .spn_up_rd_line      (spn_up_rd_line[2]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[2]),
    .spn_up_hdr          (spn_up_hdr[2]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[2]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[2]),
    .spn_up_rdy_map      (spn_up_rdy_map[2]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[2]),
    .spn_up_reply_taken  (spn_up_reply_taken[2]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[2]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[2]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[2]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[2]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[2]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[2]),
    .spn_dn_hold         (spn_dn_hold[2]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[2]),
    .sts_parity_errors   (sts_parity_errors[2]),
    .sts_retries         (sts_retries[2])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[2]))
  ) u_pair2 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[2]),
    .wr0_valid    (spn_up_wr0_valid[2]),
    .wr0_line     (spn_up_wr0_line[2]),
    .wr0_data     (spn_up_wr0_data[2]),
    .wr1_valid    (spn_up_wr1_valid[2]),
    .wr1_line     (spn_up_wr1_line[2]),
    .wr1_data     (spn_up_wr1_data[2]),
    .rd_valid     (spn_up_rd_valid[2]),
    .rd_line      (spn_up_rd_line[2]),
    .rd_done      (spn_dn_rd_valid[2]),
    .rd_data0     (spn_dn_rd_data0[2]),
    .rd_data1     (spn_dn_rd_data1[2]),
    .drain_valid  (drain_valid[2]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[2]),
    .drain_data   (drain_data[2]),
    .return_valid (return_valid[2]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[2]),
    .hold         (spn_dn_hold[2])
  );

  csa_top_hdrbus #(
    .PORT         (3'd2),
    .SELECT_DELAY (int'(SPINE_DELAY[2]))
  ) u_hdrbus2 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[2]),
    .clear_half    (port_clear_half[2]),
    .hdr_valid     (spn_up_hdr_valid[2]),
    .hdr           (spn_up_hdr[2]),
    .hdr_credit    (spn_dn_hcrd[2]),
    .take          (hdr_take[2]),
    .waiting       (hdr_waiting[2]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[2])
  );

  // Port 3, its SRAM pair and its header registers
  csa_port u_port3 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[3]),
    .half_rst_n          (port_rst_half_n[3]),
    .quarter_rst_n       (port_rst_quarter_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[3][2:0], scan_in[3]}),
    .scan_out            (port_scan_out[3]),
    .chi_rxlinkactivereq (chi3_rxlinkactivereq),
    .chi_rxlinkactiveack (chi3_rxlinkactiveack),
    .chi_txlinkactivereq (chi3_txlinkactivereq),
    .chi_txlinkactiveack (chi3_txlinkactiveack),
    .chi_rxreqflitv      (chi3_rxreqflitv),
    .chi_rxreqflit       (chi3_rxreqflit),
    .chi_rxreqlcrdv      (chi3_rxreqlcrdv),
    .chi_rxrspflitv      (chi3_rxrspflitv),
    .chi_rxrspflit       (chi3_rxrspflit),
    .chi_rxrsplcrdv      (chi3_rxrsplcrdv),
    .chi_rxdatflitv      (chi3_rxdatflitv),
    .chi_rxdatflit       (chi3_rxdatflit),
    .chi_rxdatlcrdv      (chi3_rxdatlcrdv),
    .chi_txrspflitv      (chi3_txrspflitv),
    .chi_txrspflit       (chi3_txrspflit),
    .chi_txrsplcrdv      (chi3_txrsplcrdv),
    .chi_txsnpflitv      (chi3_txsnpflitv),
    .chi_txsnpflit       (chi3_txsnpflit),
    .chi_txsnplcrdv      (chi3_txsnplcrdv),
    .chi_txdatflitv      (chi3_txdatflitv),
    .chi_txdatflit       (chi3_txdatflit),
    .chi_txdatlcrdv      (chi3_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[3]),
    .spn_up_wr0_line     (spn_up_wr0_line[3]),
    .spn_up_wr0_data     (spn_up_wr0_data[3]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[3]),
    .spn_up_wr1_line     (spn_up_wr1_line[3]),
    .spn_up_wr1_data     (spn_up_wr1_data[3]),
    .spn_up_rd_valid     (spn_up_rd_valid[3]),
    .spn_up_rd_line      (spn_up_rd_line[3]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[3]),
    .spn_up_hdr          (spn_up_hdr[3]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[3]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[3]),
    .spn_up_rdy_map      (spn_up_rdy_map[3]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[3]),
    .spn_up_reply_taken  (spn_up_reply_taken[3]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[3]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[3]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[3]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[3]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[3]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[3]),
    .spn_dn_hold         (spn_dn_hold[3]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[3]),
    .sts_parity_errors   (sts_parity_errors[3]),
    .sts_retries         (sts_retries[3])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[3]))
  ) u_pair3 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[3]),
    .wr0_valid    (spn_up_wr0_valid[3]),
    .wr0_line     (spn_up_wr0_line[3]),
    .wr0_data     (spn_up_wr0_data[3]),
    .wr1_valid    (spn_up_wr1_valid[3]),
    .wr1_line     (spn_up_wr1_line[3]),
    .wr1_data     (spn_up_wr1_data[3]),
    .rd_valid     (spn_up_rd_valid[3]),
    .rd_line      (spn_up_rd_line[3]),
    .rd_done      (spn_dn_rd_valid[3]),
    .rd_data0     (spn_dn_rd_data0[3]),
    .rd_data1     (spn_dn_rd_data1[3]),
    .drain_valid  (drain_valid[3]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[3]),
    .drain_data   (drain_data[3]),
    .return_valid (return_valid[3]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[3]),
    .hold         (spn_dn_hold[3])
  );

  csa_top_hdrbus #(
    .PORT         (3'd3),
    .SELECT_DELAY (int'(SPINE_DELAY[3]))
  ) u_hdrbus3 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[3]),
    .clear_half    (port_clear_half[3]),
    .hdr_valid     (spn_up_hdr_valid[3]),
    .hdr           (spn_up_hdr[3]),
    .hdr_credit    (spn_dn_hcrd[3]),
    .take          (hdr_take[3]),
    .waiting       (hdr_waiting[3]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[3])
  );

  // Port 4, its SRAM pair and its header registers
  csa_port u_port4 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[4]),
    .half_rst_n          (port_rst_half_n[4]),
    .quarter_rst_n       (port_rst_quarter_n[4]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[4][2:0], scan_in[4]}),
    .scan_out            (port_scan_out[4]),
    .chi_rxlinkactivereq (chi4_rxlinkactivereq),
    .chi_rxlinkactiveack (chi4_rxlinkactiveack),
    .chi_txlinkactivereq (chi4_txlinkactivereq),
    .chi_txlinkactiveack (chi4_txlinkactiveack),
    .chi_rxreqflitv      (chi4_rxreqflitv),
    .chi_rxreqflit       (chi4_rxreqflit),
    .chi_rxreqlcrdv      (chi4_rxreqlcrdv),
    .chi_rxrspflitv      (chi4_rxrspflitv),
    .chi_rxrspflit       (chi4_rxrspflit),
    .chi_rxrsplcrdv      (chi4_rxrsplcrdv),
    .chi_rxdatflitv      (chi4_rxdatflitv),
    .chi_rxdatflit       (chi4_rxdatflit),
    .chi_rxdatlcrdv      (chi4_rxdatlcrdv),
    .chi_txrspflitv      (chi4_txrspflitv),
    .chi_txrspflit       (chi4_txrspflit),
    .chi_txrsplcrdv      (chi4_txrsplcrdv),
    .chi_txsnpflitv      (chi4_txsnpflitv),
    .chi_txsnpflit       (chi4_txsnpflit),
    .chi_txsnplcrdv      (chi4_txsnplcrdv),
    .chi_txdatflitv      (chi4_txdatflitv),
    .chi_txdatflit       (chi4_txdatflit),
    .chi_txdatlcrdv      (chi4_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[4]),
    .spn_up_wr0_line     (spn_up_wr0_line[4]),
    .spn_up_wr0_data     (spn_up_wr0_data[4]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[4]),
    .spn_up_wr1_line     (spn_up_wr1_line[4]),
    .spn_up_wr1_data     (spn_up_wr1_data[4]),
    .spn_up_rd_valid     (spn_up_rd_valid[4]),
    .spn_up_rd_line      (spn_up_rd_line[4]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[4]),
    .spn_up_hdr          (spn_up_hdr[4]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[4]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[4]),
    .spn_up_rdy_map      (spn_up_rdy_map[4]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[4]),
    .spn_up_reply_taken  (spn_up_reply_taken[4]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[4]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[4]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[4]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[4]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[4]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[4]),
    .spn_dn_hold         (spn_dn_hold[4]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[4]),
    .sts_parity_errors   (sts_parity_errors[4]),
    .sts_retries         (sts_retries[4])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[4]))
  ) u_pair4 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[4]),
    .wr0_valid    (spn_up_wr0_valid[4]),
    .wr0_line     (spn_up_wr0_line[4]),
    .wr0_data     (spn_up_wr0_data[4]),
    .wr1_valid    (spn_up_wr1_valid[4]),
    .wr1_line     (spn_up_wr1_line[4]),
    .wr1_data     (spn_up_wr1_data[4]),
    .rd_valid     (spn_up_rd_valid[4]),
    .rd_line      (spn_up_rd_line[4]),
    .rd_done      (spn_dn_rd_valid[4]),
    .rd_data0     (spn_dn_rd_data0[4]),
    .rd_data1     (spn_dn_rd_data1[4]),
    .drain_valid  (drain_valid[4]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[4]),
    .drain_data   (drain_data[4]),
    .return_valid (return_valid[4]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[4]),
    .hold         (spn_dn_hold[4])
  );

  csa_top_hdrbus #(
    .PORT         (3'd4),
    .SELECT_DELAY (int'(SPINE_DELAY[4]))
  ) u_hdrbus4 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[4]),
    .clear_half    (port_clear_half[4]),
    .hdr_valid     (spn_up_hdr_valid[4]),
    .hdr           (spn_up_hdr[4]),
    .hdr_credit    (spn_dn_hcrd[4]),
    .take          (hdr_take[4]),
    .waiting       (hdr_waiting[4]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[4])
  );

  // Port 5, its SRAM pair and its header registers
  csa_port u_port5 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[5]),
    .half_rst_n          (port_rst_half_n[5]),
    .quarter_rst_n       (port_rst_quarter_n[5]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[5][2:0], scan_in[5]}),
    .scan_out            (port_scan_out[5]),
    .chi_rxlinkactivereq (chi5_rxlinkactivereq),
    .chi_rxlinkactiveack (chi5_rxlinkactiveack),
    .chi_txlinkactivereq (chi5_txlinkactivereq),
    .chi_txlinkactiveack (chi5_txlinkactiveack),
    .chi_rxreqflitv      (chi5_rxreqflitv),
    .chi_rxreqflit       (chi5_rxreqflit),
    .chi_rxreqlcrdv      (chi5_rxreqlcrdv),
    .chi_rxrspflitv      (chi5_rxrspflitv),
    .chi_rxrspflit       (chi5_rxrspflit),
    .chi_rxrsplcrdv      (chi5_rxrsplcrdv),
    .chi_rxdatflitv      (chi5_rxdatflitv),
    .chi_rxdatflit       (chi5_rxdatflit),
    .chi_rxdatlcrdv      (chi5_rxdatlcrdv),
    .chi_txrspflitv      (chi5_txrspflitv),
    .chi_txrspflit       (chi5_txrspflit),
    .chi_txrsplcrdv      (chi5_txrsplcrdv),
    .chi_txsnpflitv      (chi5_txsnpflitv),
    .chi_txsnpflit       (chi5_txsnpflit),
    .chi_txsnplcrdv      (chi5_txsnplcrdv),
    .chi_txdatflitv      (chi5_txdatflitv),
    .chi_txdatflit       (chi5_txdatflit),
    .chi_txdatlcrdv      (chi5_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[5]),
    .spn_up_wr0_line     (spn_up_wr0_line[5]),
    .spn_up_wr0_data     (spn_up_wr0_data[5]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[5]),
    .spn_up_wr1_line     (spn_up_wr1_line[5]),
    .spn_up_wr1_data     (spn_up_wr1_data[5]),
    .spn_up_rd_valid     (spn_up_rd_valid[5]),
    .spn_up_rd_line      (spn_up_rd_line[5]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[5]),
    .spn_up_hdr          (spn_up_hdr[5]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[5]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[5]),
    .spn_up_rdy_map      (spn_up_rdy_map[5]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[5]),
    .spn_up_reply_taken  (spn_up_reply_taken[5]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[5]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[5]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[5]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[5]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[5]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[5]),
    .spn_dn_hold         (spn_dn_hold[5]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[5]),
    .sts_parity_errors   (sts_parity_errors[5]),
    .sts_retries         (sts_retries[5])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[5]))
  ) u_pair5 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[5]),
    .wr0_valid    (spn_up_wr0_valid[5]),
    .wr0_line     (spn_up_wr0_line[5]),
    .wr0_data     (spn_up_wr0_data[5]),
    .wr1_valid    (spn_up_wr1_valid[5]),
    .wr1_line     (spn_up_wr1_line[5]),
    .wr1_data     (spn_up_wr1_data[5]),
    .rd_valid     (spn_up_rd_valid[5]),
    .rd_line      (spn_up_rd_line[5]),
    .rd_done      (spn_dn_rd_valid[5]),
    .rd_data0     (spn_dn_rd_data0[5]),
    .rd_data1     (spn_dn_rd_data1[5]),
    .drain_valid  (drain_valid[5]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[5]),
    .drain_data   (drain_data[5]),
    .return_valid (return_valid[5]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[5]),
    .hold         (spn_dn_hold[5])
  );

  csa_top_hdrbus #(
    .PORT         (3'd5),
    .SELECT_DELAY (int'(SPINE_DELAY[5]))
  ) u_hdrbus5 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[5]),
    .clear_half    (port_clear_half[5]),
    .hdr_valid     (spn_up_hdr_valid[5]),
    .hdr           (spn_up_hdr[5]),
    .hdr_credit    (spn_dn_hcrd[5]),
    .take          (hdr_take[5]),
    .waiting       (hdr_waiting[5]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[5])
  );

  // Port 6, its SRAM pair and its header registers
  csa_port u_port6 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[6]),
    .half_rst_n          (port_rst_half_n[6]),
    .quarter_rst_n       (port_rst_quarter_n[6]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[6][2:0], scan_in[6]}),
    .scan_out            (port_scan_out[6]),
    .chi_rxlinkactivereq (chi6_rxlinkactivereq),
    .chi_rxlinkactiveack (chi6_rxlinkactiveack),
    .chi_txlinkactivereq (chi6_txlinkactivereq),
    .chi_txlinkactiveack (chi6_txlinkactiveack),
    .chi_rxreqflitv      (chi6_rxreqflitv),
    .chi_rxreqflit       (chi6_rxreqflit),
    .chi_rxreqlcrdv      (chi6_rxreqlcrdv),
    .chi_rxrspflitv      (chi6_rxrspflitv),
    .chi_rxrspflit       (chi6_rxrspflit),
    .chi_rxrsplcrdv      (chi6_rxrsplcrdv),
    .chi_rxdatflitv      (chi6_rxdatflitv),
    .chi_rxdatflit       (chi6_rxdatflit),
    .chi_rxdatlcrdv      (chi6_rxdatlcrdv),
    .chi_txrspflitv      (chi6_txrspflitv),
    .chi_txrspflit       (chi6_txrspflit),
    .chi_txrsplcrdv      (chi6_txrsplcrdv),
    .chi_txsnpflitv      (chi6_txsnpflitv),
    .chi_txsnpflit       (chi6_txsnpflit),
    .chi_txsnplcrdv      (chi6_txsnplcrdv),
    .chi_txdatflitv      (chi6_txdatflitv),
    .chi_txdatflit       (chi6_txdatflit),
    .chi_txdatlcrdv      (chi6_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[6]),
    .spn_up_wr0_line     (spn_up_wr0_line[6]),
    .spn_up_wr0_data     (spn_up_wr0_data[6]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[6]),
    .spn_up_wr1_line     (spn_up_wr1_line[6]),
    .spn_up_wr1_data     (spn_up_wr1_data[6]),
    .spn_up_rd_valid     (spn_up_rd_valid[6]),
    .spn_up_rd_line      (spn_up_rd_line[6]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[6]),
    .spn_up_hdr          (spn_up_hdr[6]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[6]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[6]),
    .spn_up_rdy_map      (spn_up_rdy_map[6]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[6]),
    .spn_up_reply_taken  (spn_up_reply_taken[6]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[6]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[6]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[6]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[6]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[6]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[6]),
    .spn_dn_hold         (spn_dn_hold[6]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[6]),
    .sts_parity_errors   (sts_parity_errors[6]),
    .sts_retries         (sts_retries[6])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[6]))
  ) u_pair6 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[6]),
    .wr0_valid    (spn_up_wr0_valid[6]),
    .wr0_line     (spn_up_wr0_line[6]),
    .wr0_data     (spn_up_wr0_data[6]),
    .wr1_valid    (spn_up_wr1_valid[6]),
    .wr1_line     (spn_up_wr1_line[6]),
    .wr1_data     (spn_up_wr1_data[6]),
    .rd_valid     (spn_up_rd_valid[6]),
    .rd_line      (spn_up_rd_line[6]),
    .rd_done      (spn_dn_rd_valid[6]),
    .rd_data0     (spn_dn_rd_data0[6]),
    .rd_data1     (spn_dn_rd_data1[6]),
    .drain_valid  (drain_valid[6]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[6]),
    .drain_data   (drain_data[6]),
    .return_valid (return_valid[6]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[6]),
    .hold         (spn_dn_hold[6])
  );

  csa_top_hdrbus #(
    .PORT         (3'd6),
    .SELECT_DELAY (int'(SPINE_DELAY[6]))
  ) u_hdrbus6 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[6]),
    .clear_half    (port_clear_half[6]),
    .hdr_valid     (spn_up_hdr_valid[6]),
    .hdr           (spn_up_hdr[6]),
    .hdr_credit    (spn_dn_hcrd[6]),
    .take          (hdr_take[6]),
    .waiting       (hdr_waiting[6]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[6])
  );

  // Port 7, its SRAM pair and its header registers
  csa_port u_port7 (
    .core_clk            (clk_core),
    .half_clk            (clk_half),
    .quarter_clk         (clk_quarter),
    .core_rst_n          (port_rst_core_n[7]),
    .half_rst_n          (port_rst_half_n[7]),
    .quarter_rst_n       (port_rst_quarter_n[7]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             ({port_scan_out[7][2:0], scan_in[7]}),
    .scan_out            (port_scan_out[7]),
    .chi_rxlinkactivereq (chi7_rxlinkactivereq),
    .chi_rxlinkactiveack (chi7_rxlinkactiveack),
    .chi_txlinkactivereq (chi7_txlinkactivereq),
    .chi_txlinkactiveack (chi7_txlinkactiveack),
    .chi_rxreqflitv      (chi7_rxreqflitv),
    .chi_rxreqflit       (chi7_rxreqflit),
    .chi_rxreqlcrdv      (chi7_rxreqlcrdv),
    .chi_rxrspflitv      (chi7_rxrspflitv),
    .chi_rxrspflit       (chi7_rxrspflit),
    .chi_rxrsplcrdv      (chi7_rxrsplcrdv),
    .chi_rxdatflitv      (chi7_rxdatflitv),
    .chi_rxdatflit       (chi7_rxdatflit),
    .chi_rxdatlcrdv      (chi7_rxdatlcrdv),
    .chi_txrspflitv      (chi7_txrspflitv),
    .chi_txrspflit       (chi7_txrspflit),
    .chi_txrsplcrdv      (chi7_txrsplcrdv),
    .chi_txsnpflitv      (chi7_txsnpflitv),
    .chi_txsnpflit       (chi7_txsnpflit),
    .chi_txsnplcrdv      (chi7_txsnplcrdv),
    .chi_txdatflitv      (chi7_txdatflitv),
    .chi_txdatflit       (chi7_txdatflit),
    .chi_txdatlcrdv      (chi7_txdatlcrdv),
    .spn_up_wr0_valid    (spn_up_wr0_valid[7]),
    .spn_up_wr0_line     (spn_up_wr0_line[7]),
    .spn_up_wr0_data     (spn_up_wr0_data[7]),
    .spn_up_wr1_valid    (spn_up_wr1_valid[7]),
    .spn_up_wr1_line     (spn_up_wr1_line[7]),
    .spn_up_wr1_data     (spn_up_wr1_data[7]),
    .spn_up_rd_valid     (spn_up_rd_valid[7]),
    .spn_up_rd_line      (spn_up_rd_line[7]),
    .spn_up_hdr_valid    (spn_up_hdr_valid[7]),
    .spn_up_hdr          (spn_up_hdr[7]),
    .spn_up_rdy_valid    (spn_up_rdy_valid[7]),
    .spn_up_rdy_entry    (spn_up_rdy_entry[7]),
    .spn_up_rdy_map      (spn_up_rdy_map[7]),
    .spn_up_rdy_poison   (spn_up_rdy_poison[7]),
    .spn_up_reply_taken  (spn_up_reply_taken[7]),
    .spn_dn_rd_valid     (spn_dn_rd_valid[7]),
    .spn_dn_rd_data0     (spn_dn_rd_data0[7]),
    .spn_dn_rd_data1     (spn_dn_rd_data1[7]),
    .spn_dn_ntf_valid    (spn_dn_ntf_valid[7]),
    .spn_dn_ntf          (spn_dn_ntf),
    .spn_dn_drn_valid    (spn_dn_drn_valid[7]),
    .spn_dn_drn_rsp      (spn_dn_drn_rsp),
    .spn_dn_drn_entry    (spn_dn_drn_entry),
    .spn_dn_drn_has_line (spn_dn_drn_has_line),
    .spn_dn_drn_line     (spn_dn_drn_line),
    .spn_dn_hcrd         (spn_dn_hcrd[7]),
    .spn_dn_hold         (spn_dn_hold[7]),
    .cfg_parity_en       (cfg_parity_en),
    .cfg_node_id         (cfg_node_id),
    .sts_link_up         (sts_link_up[7]),
    .sts_parity_errors   (sts_parity_errors[7]),
    .sts_retries         (sts_retries[7])
  );

  csa_top_pair #(
    .DRAIN_DELAY (int'(SPINE_DELAY[7]))
  ) u_pair7 (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .clear        (port_clear_half[7]),
    .wr0_valid    (spn_up_wr0_valid[7]),
    .wr0_line     (spn_up_wr0_line[7]),
    .wr0_data     (spn_up_wr0_data[7]),
    .wr1_valid    (spn_up_wr1_valid[7]),
    .wr1_line     (spn_up_wr1_line[7]),
    .wr1_data     (spn_up_wr1_data[7]),
    .rd_valid     (spn_up_rd_valid[7]),
    .rd_line      (spn_up_rd_line[7]),
    .rd_done      (spn_dn_rd_valid[7]),
    .rd_data0     (spn_dn_rd_data0[7]),
    .rd_data1     (spn_dn_rd_data1[7]),
    .drain_valid  (drain_valid[7]),
    .drain_line   (drain_line),
    .drain_macro  (drain_macro),
    .drain_miss   (drain_miss[7]),
    .drain_data   (drain_data[7]),
    .return_valid (return_valid[7]),
    .return_line  (return_line),
    .return_macro (return_macro),
    .return_data  (return_data),
    .return_done  (return_done[7]),
    .hold         (spn_dn_hold[7])
  );

  csa_top_hdrbus #(
    .PORT         (3'd7),
    .SELECT_DELAY (int'(SPINE_DELAY[7]))
  ) u_hdrbus7 (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .clear         (port_clear[7]),
    .clear_half    (port_clear_half[7]),
    .hdr_valid     (spn_up_hdr_valid[7]),
    .hdr           (spn_up_hdr[7]),
    .hdr_credit    (spn_dn_hcrd[7]),
    .take          (hdr_take[7]),
    .waiting       (hdr_waiting[7]),
    .select_valid  (hdr_select_valid),
    .select_port   (hdr_select_port),
    .bus           (hdr_drive[7])
  );

  // Chain the drain reads along the spine
  // Each column of two pairs (ports 0 and 5, 1 and 6, 2 and 7) adds its half line
  // and registers the bus, so that only one 256-bit bus crosses any vertical cut.
  // At most one pair drives the bus in a cycle. The pairs of ports 3 and 4 sit at
  // the notch and join the bus there.
  always_ff @(posedge clk_half) begin
    drain_hop[0] <= drain_data[0] | drain_data[5];
    drain_hop[1] <= drain_hop[0] | drain_data[1] | drain_data[6];
    drain_hop[2] <= drain_hop[1] | drain_data[2] | drain_data[7];
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      drain_hop_miss <= 3'd0;
    end else begin
      drain_hop_miss[0] <= drain_miss[0] | drain_miss[5];
      drain_hop_miss[1] <= drain_hop_miss[0] | drain_miss[1] | drain_miss[6];
      drain_hop_miss[2] <= drain_hop_miss[1] | drain_miss[2] | drain_miss[7];
    end
  end

  assign drain_bus = drain_hop[2] | drain_data[3] | drain_data[4];
  assign drain_bus_miss = drain_hop_miss[2] | drain_miss[3] | drain_miss[4];

  // Select one port per header bank in each half of a quarter_clk cycle
  // Bank 0's selection goes out at the quarter_clk edge and bank 1's at the
  // middle edge, so the two banks take turns on the one header bus.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      hdr_select_valid <= 1'b0;
    end else if (late_half) begin
      hdr_select_valid <= pick_valid[0];
    end else begin
      hdr_select_valid <= select_valid[1];
    end
  end

  always_ff @(posedge clk_half) begin
    if (late_half) begin
      hdr_select_port <= {1'b0, pick_port[0]};
    end else begin
      hdr_select_port <= {1'b1, select_port[1]};
    end
  end

  // Chain the header bus along the spine in the same way
  always_ff @(posedge clk_half) begin
    hdr_hop[0] <= hdr_drive[0] | hdr_drive[5];
    hdr_hop[1] <= hdr_hop[0] | hdr_drive[1] | hdr_drive[6];
    hdr_hop[2] <= hdr_hop[1] | hdr_drive[2] | hdr_drive[7];
  end

  assign hdr_bus = hdr_hop[2] | hdr_drive[3] | hdr_drive[4];

  // Header queues of ports 0 to 3
  csa_top_hdrq #(
    .BANK (1'b0)
  ) u_hdrq0 (
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .late_half     (late_half),
    .hdr_waiting   (hdr_offered[3:0]),
    .hdr_take      (hdr_take[3:0]),
    .pick_valid    (pick_valid[0]),
    .pick_port     (pick_port[0]),
    .select_valid  (select_valid[0]),
    .select_port   (select_port[0]),
    .hdr_bus       (hdr_bus),
    .deq_valid     (deq_valid[0]),
    .deq_port      (deq_port),
    .deq_rsp       (deq_rsp),
    .deq_id        (deq_id),
    .deq_word      (deq_word[0]),
    .enq_valid     (enq_valid[0]),
    .enq_port      (enq_port[0]),
    .enq_hdr       (enq_hdr[0])
  );

  // Header queues of ports 4 to 7
  csa_top_hdrq #(
    .BANK (1'b1)
  ) u_hdrq1 (
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .late_half     (late_half),
    .hdr_waiting   (hdr_offered[7:4]),
    .hdr_take      (hdr_take[7:4]),
    .pick_valid    (pick_valid[1]),
    .pick_port     (pick_port[1]),
    .select_valid  (select_valid[1]),
    .select_port   (select_port[1]),
    .hdr_bus       (hdr_bus),
    .deq_valid     (deq_valid[1]),
    .deq_port      (deq_port),
    .deq_rsp       (deq_rsp),
    .deq_id        (deq_id),
    .deq_word      (deq_word[1]),
    .enq_valid     (enq_valid[1]),
    .enq_port      (enq_port[1]),
    .enq_hdr       (enq_hdr[1])
  );

  // Drain arbiter and replay link out
  csa_top_drain u_drain (
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .clk_quarter       (clk_quarter),
    .rst_quarter_n     (rst_quarter_n),
    .late_half         (late_half),
    .enq_valid         (enq_valid),
    .enq_port          (enq_port),
    .enq_hdr           (enq_hdr),
    .rdy_valid         (spn_up_rdy_valid),
    .rdy_entry         (spn_up_rdy_entry),
    .rdy_map           (spn_up_rdy_map),
    .rdy_poison        (spn_up_rdy_poison),
    .deq_valid         (deq_valid),
    .deq_port          (deq_port),
    .deq_rsp           (deq_rsp),
    .deq_id            (deq_id),
    .deq_word          (deq_word),
    .drain_valid       (drain_valid),
    .drain_line        (drain_line),
    .drain_macro       (drain_macro),
    .drain_miss        (drain_bus_miss),
    .drain_data        (drain_bus),
    .drain_busy        (drain_busy),
    .drain_upper       (drain_upper),
    .req_credit        (req_credit),
    .rsp_credit        (rsp_credit),
    .rsp_credit_pair   (rsp_credit_pair),
    .spend_req         (spend_req),
    .spend_rsp         (spend_rsp),
    .rpl_tx_valid      (rpl_tx_valid),
    .rpl_tx_hdr        (rpl_tx_hdr),
    .rpl_tx_data_valid (rpl_tx_data_valid),
    .rpl_tx_data       (rpl_tx_data),
    .drn_valid         (spn_dn_drn_valid),
    .drn_rsp           (spn_dn_drn_rsp),
    .drn_entry         (spn_dn_drn_entry),
    .drn_has_line      (spn_dn_drn_has_line),
    .drn_line          (spn_dn_drn_line),
    .snoop_sent        (snoop_sent),
    .snoop_sent_port   (snoop_sent_port),
    .stopped           (port_stopped),
    .clear             (port_clear),
    .notify            (port_notify),
    .reset_sent        (reset_sent),
    .reset_sent_port   (reset_sent_port),
    .port_empty        (port_empty)
  );

  csa_top_rpltx u_rpltx (
    .clk_quarter          (clk_quarter),
    .rst_quarter_n        (rst_quarter_n),
    .rpl_tx_linkactivereq (rpl_tx_linkactivereq),
    .rpl_tx_linkactiveack (rpl_tx_linkactiveack),
    .rpl_tx_reqcrd        (rpl_tx_reqcrd),
    .rpl_tx_rspcrd        (rpl_tx_rspcrd),
    .spend_req            (spend_req),
    .spend_rsp            (spend_rsp),
    .req_credit           (req_credit),
    .rsp_credit           (rsp_credit),
    .rsp_credit_pair      (rsp_credit_pair),
    .link_up              (tx_link_up)
  );

  // Replay link in
  csa_top_rplrx #(
    .DRAIN_DELAY (SPINE_DELAY)
  ) u_rplrx (
    .clk_half             (clk_half),
    .rst_half_n           (rst_half_n),
    .clk_quarter          (clk_quarter),
    .rst_quarter_n        (rst_quarter_n),
    .late_half            (late_half),
    .rpl_rx_linkactivereq (rpl_rx_linkactivereq),
    .rpl_rx_linkactiveack (rpl_rx_linkactiveack),
    .rpl_rx_valid         (rpl_rx_valid),
    .rpl_rx_hdr           (rpl_rx_hdr),
    .rpl_rx_data_valid    (rpl_rx_data_valid),
    .rpl_rx_data          (rpl_rx_data),
    .rpl_rx_rspcrd        (rpl_rx_rspcrd),
    .rpl_rx_snpcrd        (rpl_rx_snpcrd),
    .rpl_rx_snpcrd_port   (rpl_rx_snpcrd_port),
    .snoop_sent           (snoop_sent),
    .snoop_sent_port      (snoop_sent_port),
    .drain_busy           (drain_busy),
    .drain_upper          (drain_upper),
    .return_valid         (return_valid),
    .return_line          (return_line),
    .return_macro         (return_macro),
    .return_data          (return_data),
    .return_done          (return_done),
    .read_done            (spn_dn_rd_valid),
    .reply_taken          (spn_up_reply_taken),
    .ntf_valid            (spn_dn_ntf_valid),
    .ntf                  (spn_dn_ntf),
    .stopped              (port_stopped),
    .credits_void         (port_credits_void),
    .writer_busy          (writer_busy),
    .reset_done           (reset_done)
  );

  // Register port
  // In test mode scan_clk replaces reg_clk, as the root mux replaces core_clk, so that
  // the register port's reg_clk registers shift from the same root as the rest.
  csa_clk_mux u_reg_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_reg)
  );

  csa_regport u_regport (
    .reg_clk           (clk_reg),
    .csr_rst_n         (csr_rst_n),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .clk_quarter       (clk_quarter),
    .rst_quarter_n     (rst_quarter_n),
    .cfg_port_enable   (cfg_port_enable),
    .cfg_parity_en     (cfg_parity_en),
    .cfg_node_id       (cfg_node_id),
    .sts_link_up       (sts_link_up),
    .sts_rpl_tx_up     (tx_link_up),
    .sts_rpl_rx_up     (rpl_rx_linkactiveack),
    .sts_parity_errors (sts_parity_errors),
    .sts_retries       (sts_retries)
  );

  // Scan chains leave each partition at its last chain
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      scan_out[k] = port_scan_out[k][3];
    end
  end

endmodule
