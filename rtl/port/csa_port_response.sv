// RSP channel arbiter

module csa_port_response
  import csa_pkg::*;
(
  input  logic              core_clk,
  input  logic              run,
  input  logic              tx_up,
  input  logic [6:0]        node_id,
  input  logic [3:0]        rsp_credits,
  output logic              rsp_spent,

  // PCrdGrant
  input  logic              grant_valid,
  input  logic [6:0]        grant_srcid,
  output logic              grant_take,

  // RetryAck
  input  logic              retry_valid,
  input  logic [6:0]        retry_srcid,
  input  logic [7:0]        retry_txnid,
  output logic              retry_take,

  // Comp and write grants from the home
  input  logic              reply_valid,
  input  logic [1:0]        reply_kind,
  input  logic [LINE_W-1:0] reply_line,
  input  logic [6:0]        reply_srcid,
  input  logic [7:0]        reply_txnid,
  input  logic [2:0]        reply_resp,
  input  logic [1:0]        reply_resperr,
  input  logic [3:0]        reply_write_opcode,
  output logic              reply_take,

  // DBIDResp of full writes
  input  logic              dbid_valid,
  input  logic [6:0]        dbid_srcid,
  input  logic [7:0]        dbid_txnid,
  input  logic [LINE_W-1:0] dbid_line,
  input  logic [TXN_W-1:0]  dbid_entry,
  output logic              dbid_take,

  // Open data transfers
  input  logic              slot_free,
  output logic              write_open,
  output logic              write_open_full,
  output logic              write_open_partial,
  output logic [LINE_W-1:0] write_open_line,
  output logic [TXN_W-1:0]  write_open_entry,
  output logic [6:0]        write_open_srcid,
  output logic [7:0]        write_open_txnid,
  output logic [3:0]        write_open_opcode,

  // RSP channel out
  output logic              chi_txrspflitv,
  output rsp_flit_t         chi_txrspflit
);

  // Comp carries kind 1 of the home's messages; 2 and 3 are write grants
  localparam logic [1:0] REPLY_COMP = NK_COMP[1:0];
  localparam logic [1:0] REPLY_COPYBACK = NK_COMPDBIDGRANT[1:0];

  logic       can_send;
  logic       reply_grant;
  logic       reply_ready;
  logic       dbid_waiting;
  logic       dbid_ready;
  logic [1:0] dbid_gap;
  logic       completion_ready;
  logic       force_completion;
  logic       pick_grant;
  logic       pick_retry;
  logic       pick_completion;
  logic [1:0] passed_over;
  logic       prefer_dbid;
  rsp_flit_t  flit;

  assign can_send = tx_up & (rsp_credits != '0);
  assign reply_grant = reply_kind != REPLY_COMP;
  assign reply_ready = reply_valid & (!reply_grant | slot_free);
  // Space full-write DBIDResps 4 cycles apart
  // Data sent at once then reaches the SRAM pair at most one line per
  // quarter_clk cycle, so a burst of full writes never keeps a held write on
  // the macro of the port's next drain read, which would miss.
  assign dbid_waiting = dbid_valid & slot_free;
  assign dbid_ready = dbid_waiting & (dbid_gap == 2'd0);
  assign completion_ready = reply_ready | dbid_ready;

  // PCrdGrant first, then RetryAck, with every fourth flit kept for the rest
  assign force_completion = completion_ready & (passed_over == 2'd3);
  assign pick_grant = can_send & grant_valid & !force_completion;
  assign pick_retry = can_send & retry_valid & !grant_valid & !force_completion;
  assign pick_completion = can_send & completion_ready
                         & (force_completion | (!grant_valid & !retry_valid));
  assign dbid_take = pick_completion & dbid_ready & (prefer_dbid | !reply_ready);
  assign reply_take = pick_completion & !dbid_take;
  assign grant_take = pick_grant;
  assign retry_take = pick_retry;
  assign rsp_spent = pick_grant | pick_retry | pick_completion;

  always_ff @(posedge core_clk) begin
    if (!run) begin
      passed_over <= '0;
      prefer_dbid <= 1'b0;
      dbid_gap <= 2'd0;
    end else begin
      // Count a DBIDResp in its gap as waiting
      // The gap ends within 3 cycles of the last completion, so the count of
      // passed-over flits reaches 3 only once the DBIDResp can go.
      if (!(reply_ready || dbid_waiting) || pick_completion) begin
        passed_over <= '0;
      end else if (pick_grant || pick_retry) begin
        passed_over <= passed_over + 2'd1;
      end
      if (pick_completion) begin
        prefer_dbid <= !dbid_take;
      end
      if (dbid_take) begin
        dbid_gap <= 2'd3;
      end else if (dbid_gap != 2'd0) begin
        dbid_gap <= dbid_gap - 2'd1;
      end
    end
  end

  // Open a transfer with every DBIDResp and CompDBIDResp
  assign write_open = dbid_take | (reply_take & reply_grant);
  assign write_open_full = dbid_take;
  assign write_open_partial = !dbid_take & (reply_write_opcode inside {4'h8, 4'hA, 4'hC});
  assign write_open_line = dbid_take ? dbid_line : reply_line;
  assign write_open_entry = dbid_entry;
  assign write_open_srcid = dbid_take ? dbid_srcid : reply_srcid;
  assign write_open_txnid = dbid_take ? dbid_txnid : reply_txnid;
  assign write_open_opcode = reply_write_opcode;

  // Build the flit
  always_comb begin
    flit = '0;
    flit.srcid = node_id;
    if (pick_grant) begin
      flit.tgtid = grant_srcid;
      flit.opcode = RSP_PCRDGRANT;
    end else if (pick_retry) begin
      flit.tgtid = retry_srcid;
      flit.txnid = retry_txnid;
      flit.opcode = RSP_RETRYACK;
    end else if (dbid_take) begin
      flit.tgtid = dbid_srcid;
      flit.txnid = dbid_txnid;
      flit.opcode = RSP_DBIDRESP;
      flit.dbid = {2'b00, dbid_line};
    end else begin
      flit.tgtid = reply_srcid;
      flit.txnid = reply_txnid;
      flit.resp = reply_resp;
      flit.resperr = reply_resperr;
      flit.dbid = {2'b00, reply_line};
      case (reply_kind)
        REPLY_COMP: flit.opcode = RSP_COMP;
        REPLY_COPYBACK: flit.opcode = RSP_COMPDBIDRESP;
        default: flit.opcode = RSP_DBIDRESP;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!run) begin
      chi_txrspflitv <= 1'b0;
    end else begin
      chi_txrspflitv <= rsp_spent;
    end
  end

  always_ff @(posedge core_clk) begin
    chi_txrspflit <= flit;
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

  // Check that a waiting completion is never passed over a fourth time
  passed_over_limit: assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1)
    (reply_ready | dbid_waiting) & (passed_over == 2'd3) |-> !(pick_grant | pick_retry));
`endif

endmodule
