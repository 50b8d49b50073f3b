// Inbound link credit return

module csa_port_credit_return
  import csa_pkg::*;
(
  input  logic core_clk,
  input  logic run,
  input  logic link_up,
  input  logic earned,
  input  logic earned_held,
  input  logic release_held,
  output logic lcrdv
);

  localparam int COUNT_W = $clog2(LINK_CREDITS + 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(LINK_CREDITS);

  logic [COUNT_W-1:0] owed;
  logic [COUNT_W-1:0] held;
  logic               give;
  logic               move;

  // Decide the return and update the count in one cycle
  assign give = link_up & (owed != '0);
  assign move = release_held & (held != '0);

  // Hold the activation credits too while the sink has no room for them
  always_ff @(posedge core_clk) begin
    if (!run) begin
      owed <= FULL;
      held <= '0;
      lcrdv <= 1'b0;
    end else if (!link_up) begin
      owed <= release_held ? FULL : '0;
      held <= release_held ? '0 : FULL;
      lcrdv <= 1'b0;
    end else begin
      owed <= owed + COUNT_W'(earned) - COUNT_W'(give) + (move ? held : '0);
      held <= (move ? '0 : held) + COUNT_W'(earned_held);
      lcrdv <= give;
    end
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

  // Never owe more than the fabric can hold
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1 || link_up !== 1'b1) owed + held <= FULL);
`endif

endmodule
