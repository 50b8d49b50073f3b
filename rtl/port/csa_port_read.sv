// Buffer reads and CompData out

module csa_port_read
  import csa_pkg::*;
(
  input  logic              core_clk,
  input  logic              half_clk,
  input  logic              run,
  input  logic              half_run,
  input  logic              half_next,
  input  logic              half_first,
  input  logic              tx_up,
  input  logic [6:0]        node_id,

  // CompData from the home
  input  logic              compdata_valid,
  input  logic [LINE_W-1:0] compdata_line,
  input  logic [6:0]        compdata_srcid,
  input  logic [7:0]        compdata_txnid,
  input  logic [2:0]        compdata_resp,
  input  logic [1:0]        compdata_resperr,
  output logic              compdata_take,

  // DAT credits
  input  logic [3:0]        dat_credits,
  output logic [1:0]        dat_spent,

  // Spine reads
  output logic              spn_up_rd_valid,
  output logic [LINE_W-1:0] spn_up_rd_line,
  input  logic              spn_dn_rd_valid,
  input  logic [DATA_W-1:0] spn_dn_rd_data0,
  input  logic [DATA_W-1:0] spn_dn_rd_data1,

  // DAT channel out
  output logic              chi_txdatflitv,
  output dat_flit_t         chi_txdatflit,
  output logic              read_done,
  output logic [LINE_W-1:0] read_done_line
);

  localparam int READS = 2;

  logic              issue;
  logic              issue_two;
  logic              issue_one;
  logic              stage_valid;
  logic [LINE_W-1:0] stage_line;
  logic [1:0]        outstanding;
  logic [LINE_W-1:0] read_line;
  logic [6:0]        read_srcid;
  logic [7:0]        read_txnid;
  logic [2:0]        read_resp;
  logic [1:0]        read_resperr;
  logic              data_valid;
  logic [DATA_W-1:0] data0;
  logic [DATA_W-1:0] data1;
  logic              read_single;
  logic              send_first;
  logic              slot_second;
  logic              second_wait;
  logic              second_due;
  logic              send_second;
  dat_flit_t         flit;

  // Issue a read with a DAT credit set aside for each flit
  // A read issued on a single credit goes alone, so that its half 1 can wait
  // in data1 for the next credit without being overwritten.
  assign issue_two = half_next & compdata_valid & tx_up & (dat_credits >= 4'd2)
                   & (outstanding < 2'(READS)) & !((outstanding != '0) & read_single);
  assign issue_one = half_next & compdata_valid & tx_up & (dat_credits == 4'd1)
                   & (outstanding == '0);
  assign issue = issue_two | issue_one;
  assign compdata_take = issue;
  assign dat_spent = issue_two ? 2'd2 : {1'b0, issue_one | (send_second & read_single)};

  always_ff @(posedge core_clk) begin
    if (!run) begin
      stage_valid <= 1'b0;
    end else if (half_next) begin
      stage_valid <= issue;
      stage_line <= compdata_line;
    end
  end

  always_ff @(posedge half_clk) begin
    if (!half_run) begin
      spn_up_rd_valid <= 1'b0;
    end else begin
      spn_up_rd_valid <= stage_valid;
    end
  end

  always_ff @(posedge half_clk) begin
    spn_up_rd_line <= stage_line;
  end

  // Keep the reads in flight in request order
  csa_port_fifo #(
    .WIDTH(LINE_W + 21),
    .DEPTH(READS)
  ) u_reads (
    .clk      (core_clk),
    .run      (run),
    .push     (issue),
    .push_data({issue_one, compdata_line, compdata_srcid, compdata_txnid, compdata_resp, compdata_resperr}),
    .pop      (send_second),
    .head     ({read_single, read_line, read_srcid, read_txnid, read_resp, read_resperr}),
    .empty    (),
    .full     (),
    .count    (outstanding)
  );

  // Capture the returned line at half_clk
  always_ff @(posedge half_clk) begin
    if (!half_run) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= spn_dn_rd_valid;
    end
  end

  always_ff @(posedge half_clk) begin
    data0 <= spn_dn_rd_data0;
  end

  always_ff @(posedge half_clk) begin
    if (spn_dn_rd_valid) begin
      data1 <= spn_dn_rd_data1;
    end
  end

  // Send half 0 and then half 1 in the two core cycles of the period
  assign send_first = half_first & data_valid;

  always_ff @(posedge core_clk) begin
    if (!run) begin
      slot_second <= 1'b0;
    end else begin
      slot_second <= send_first;
    end
  end

  // Hold half 1 of a lone read until a DAT credit arrives
  assign second_due = slot_second | second_wait;
  assign send_second = second_due & (!read_single | (dat_credits != '0) | !tx_up);

  always_ff @(posedge core_clk) begin
    if (!run) begin
      second_wait <= 1'b0;
    end else begin
      second_wait <= second_due & !send_second;
    end
  end

  assign read_done = send_second;
  assign read_done_line = read_line;

  always_comb begin
    flit = '0;
    flit.tgtid = read_srcid;
    flit.srcid = node_id;
    flit.txnid = read_txnid;
    flit.homenid = node_id;
    flit.opcode = DAT_COMPDATA;
    flit.resperr = read_resperr;
    flit.resp = read_resp;
    flit.dbid = {2'b00, read_line};
    flit.dataid = {send_second, 1'b0};
    flit.be = '1;
    flit.data = send_second ? data1 : data0;
    flit.datacheck = byte_parity(flit.data);
  end

  always_ff @(posedge core_clk) begin
    if (!run) begin
      chi_txdatflitv <= 1'b0;
    end else begin
      chi_txdatflitv <= (send_first | send_second) & tx_up;
    end
  end

  always_ff @(posedge core_clk) begin
    chi_txdatflit <= flit;
  end

  // Check from the first reset on, since the state before it is random
`ifndef SYNTHESIS
  bit reset_seen;

  csa_reset_seen #(
    .EDGES(15)
  ) u_reset_seen (
    .clk  (core_clk),
    .rst_n(run),
    .seen (reset_seen)
  );

  // Data comes back only for reads in flight
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1) send_first |-> outstanding != '0);
`endif

endmodule
