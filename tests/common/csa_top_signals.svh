// Top-level signals of csa_top

`define CSA_CHI_SIGNALS(n) \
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

`define CSA_CHI_QUIET(n) \
  chi``n``_rxlinkactivereq = 1'b0; \
  chi``n``_txlinkactiveack = 1'b0; \
  chi``n``_rxreqflitv = 1'b0; \
  chi``n``_rxreqflit = '0; \
  chi``n``_rxrspflitv = 1'b0; \
  chi``n``_rxrspflit = '0; \
  chi``n``_rxdatflitv = 1'b0; \
  chi``n``_rxdatflit = '0; \
  chi``n``_txrsplcrdv = 1'b0; \
  chi``n``_txsnplcrdv = 1'b0; \
  chi``n``_txdatlcrdv = 1'b0;

// Clocks, reset and test control
logic         core_clk;
logic         reg_clk;
logic         scan_clk;
logic         core_rst_n;
logic         test_mode;
logic         scan_en;
logic [7:0]   scan_in;
logic [7:0]   scan_out;

// CHI ports
`CSA_CHI_SIGNALS(0)
`CSA_CHI_SIGNALS(1)
`CSA_CHI_SIGNALS(2)
`CSA_CHI_SIGNALS(3)
`CSA_CHI_SIGNALS(4)
`CSA_CHI_SIGNALS(5)
`CSA_CHI_SIGNALS(6)
`CSA_CHI_SIGNALS(7)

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
logic         csr_rst_n;
logic         csr_req;
logic         csr_write;
logic [7:0]   csr_addr;
logic [31:0]  csr_wdata;
logic         csr_ack;
logic [31:0]  csr_rdata;

// Hold every data input of the links idle
task automatic quiet_links();
  scan_in = '0;
  `CSA_CHI_QUIET(0)
  `CSA_CHI_QUIET(1)
  `CSA_CHI_QUIET(2)
  `CSA_CHI_QUIET(3)
  `CSA_CHI_QUIET(4)
  `CSA_CHI_QUIET(5)
  `CSA_CHI_QUIET(6)
  `CSA_CHI_QUIET(7)
  rpl_tx_linkactiveack = 1'b0;
  rpl_tx_reqcrd = 1'b0;
  rpl_tx_rspcrd = 1'b0;
  rpl_rx_linkactivereq = 1'b0;
  rpl_rx_valid = 1'b0;
  rpl_rx_hdr = '0;
  rpl_rx_data_valid = 1'b0;
  rpl_rx_data = '0;
endtask
