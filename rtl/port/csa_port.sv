// CHI port partition

module csa_port
  import csa_pkg::*;
(
  // Clocks and domain resets
  input  logic         core_clk,
  input  logic         half_clk,
  input  logic         quarter_clk,
  input  logic         core_rst_n,
  input  logic         half_rst_n,
  input  logic         quarter_rst_n,

  // Test control
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // CHI link activation
  input  logic         chi_rxlinkactivereq,
  output logic         chi_rxlinkactiveack,
  output logic         chi_txlinkactivereq,
  input  logic         chi_txlinkactiveack,

  // CHI inbound channels
  input  logic         chi_rxreqflitv,
  input  logic [127:0] chi_rxreqflit,
  output logic         chi_rxreqlcrdv,
  input  logic         chi_rxrspflitv,
  input  logic [63:0]  chi_rxrspflit,
  output logic         chi_rxrsplcrdv,
  input  logic         chi_rxdatflitv,
  input  logic [383:0] chi_rxdatflit,
  output logic         chi_rxdatlcrdv,

  // CHI outbound channels
  output logic         chi_txrspflitv,
  output logic [63:0]  chi_txrspflit,
  input  logic         chi_txrsplcrdv,
  output logic         chi_txsnpflitv,
  output logic [95:0]  chi_txsnpflit,
  input  logic         chi_txsnplcrdv,
  output logic         chi_txdatflitv,
  output logic [383:0] chi_txdatflit,
  input  logic         chi_txdatlcrdv,

  // Spine to the top
  output logic         spn_up_wr0_valid,
  output logic [5:0]   spn_up_wr0_line,
  output logic [255:0] spn_up_wr0_data,
  output logic         spn_up_wr1_valid,
  output logic [5:0]   spn_up_wr1_line,
  output logic [255:0] spn_up_wr1_data,
  output logic         spn_up_rd_valid,
  output logic [5:0]   spn_up_rd_line,
  output logic         spn_up_hdr_valid,
  output logic [118:0] spn_up_hdr,
  output logic         spn_up_rdy_valid,
  output logic [4:0]   spn_up_rdy_entry,
  output logic         spn_up_rdy_map,
  output logic         spn_up_rdy_poison,

  // Spine from the top
  input  logic         spn_dn_rd_valid,
  input  logic [255:0] spn_dn_rd_data0,
  input  logic [255:0] spn_dn_rd_data1,
  input  logic         spn_dn_ntf_valid,
  input  logic [127:0] spn_dn_ntf,
  input  logic         spn_dn_drn_valid,
  input  logic         spn_dn_drn_rsp,
  input  logic [4:0]   spn_dn_drn_entry,
  input  logic         spn_dn_drn_has_line,
  input  logic [5:0]   spn_dn_drn_line,
  input  logic         spn_dn_hcrd,

  // Configuration and status
  input  logic         cfg_enable,
  input  logic         cfg_parity_en,
  input  logic [6:0]   cfg_node_id,
  output logic         sts_link_up,
  output logic [15:0]  sts_parity_errors,
  output logic [15:0]  sts_retries
);

endmodule
