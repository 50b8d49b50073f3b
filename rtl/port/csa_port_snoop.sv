// Snoop issue

module csa_port_snoop
  import csa_pkg::*;
(
  input  logic              core_clk,
  input  logic              run,
  input  logic              tx_up,
  input  logic [6:0]        node_id,

  // Snoops from the home
  input  logic              snoop_valid,
  input  logic [4:0]        snoop_opcode,
  input  logic [44:0]       snoop_addr,
  input  logic              snoop_ns,
  input  logic              snoop_rettosrc,
  output logic              snoop_take,

  // Resources for the answer
  input  logic [3:0]        snp_credits,
  input  logic              slot_ok,
  input  logic              line_ok,
  input  logic [LINE_W-1:0] line,
  output logic              snp_spent,

  // SNP channel out
  output logic              chi_txsnpflitv,
  output snp_flit_t         chi_txsnpflit
);

  // Issue with a line and a transfer slot set aside for the answer
  assign snoop_take = snoop_valid & tx_up & slot_ok & line_ok & (snp_credits != '0);
  assign snp_spent = snoop_take;

  always_ff @(posedge core_clk) begin
    if (!run) begin
      chi_txsnpflitv <= 1'b0;
    end else begin
      chi_txsnpflitv <= snoop_take;
    end
  end

  always_ff @(posedge core_clk) begin
    chi_txsnpflit <= '0;
    chi_txsnpflit.srcid <= node_id;
    chi_txsnpflit.txnid <= {2'b01, line};
    chi_txsnpflit.opcode <= snoop_opcode;
    chi_txsnpflit.addr <= snoop_addr;
    chi_txsnpflit.ns <= snoop_ns;
    chi_txsnpflit.rettosrc <= snoop_rettosrc;
  end

endmodule
