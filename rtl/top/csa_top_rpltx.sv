// Replay link out: activation and credits

module csa_top_rpltx (
  input  logic clk_quarter,
  input  logic rst_quarter_n,

  // Replay link
  output logic rpl_tx_linkactivereq,
  input  logic rpl_tx_linkactiveack,
  input  logic rpl_tx_reqcrd,
  input  logic rpl_tx_rspcrd,

  // Drain arbiter
  input  logic spend_req,
  input  logic spend_rsp,
  output logic req_credit,
  output logic rsp_credit,
  output logic rsp_credit_pair,
  output logic link_up
);

  logic       link_request;
  logic       ack_seen;
  logic       req_given;
  logic       rsp_given;
  logic [3:0] req_count;
  logic [3:0] rsp_count;

  // Register the link inputs
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      link_request <= 1'b0;
      ack_seen <= 1'b0;
      req_given <= 1'b0;
      rsp_given <= 1'b0;
    end else begin
      link_request <= 1'b1;
      ack_seen <= rpl_tx_linkactiveack;
      req_given <= rpl_tx_reqcrd;
      rsp_given <= rpl_tx_rspcrd;
    end
  end

  // Drop the request in the first quarter cycle of a reset
  assign rpl_tx_linkactivereq = link_request & rst_quarter_n;
  assign link_up = link_request & ack_seen;

  // Count credits while the link is up, and void them when it falls
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n || !link_up) begin
      req_count <= 4'd0;
      rsp_count <= 4'd0;
    end else begin
      req_count <= req_count + 4'(req_given) - 4'(spend_req);
      rsp_count <= rsp_count + 4'(rsp_given) - 4'(spend_rsp);
    end
  end

  // Let a credit that has just come in be spent in the same cycle, which keeps the
  // credit loop through the drain's four cycles within the EIB's 8 credits
  assign req_credit = link_up & ((req_count != 4'd0) | req_given);
  assign rsp_credit = link_up & ((rsp_count != 4'd0) | rsp_given);
  assign rsp_credit_pair = link_up & ((rsp_count > 4'd1) | ((rsp_count == 4'd1) & rsp_given));

  // Check from the first reset on, since the state before it is random
`ifndef SYNTHESIS
  bit reset_seen;

  csa_reset_seen #(
    .EDGES(3)
  ) u_reset_seen (
    .clk  (clk_quarter),
    .rst_n(rst_quarter_n),
    .seen (reset_seen)
  );

  // Check that the link gives at most 15 credits of each class
  credit_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
    !(req_given && req_count == 4'd15 && !spend_req) && !(rsp_given && rsp_count == 4'd15 && !spend_rsp));
`endif

endmodule
