// Write queue fill probe
`timescale 1ns/1ps

module write_queue_probe
  import csa_tb_pkg::*;
  import csa_scoreboard::*;
  import pair_figures::*;
(
  input logic       core_clk,
  input logic       run,
  input logic       half_next,
  input logic       write_push,
  input logic [3:0] queued,
  input logic [3:0] picked
);

  int port;

  // Find the partition from the instance path
  initial begin
    port = port_of($sformatf("%m"), "u_port");
    queue_probes++;
  end

  // Count the halves that stay in the queue past each arrival
  always @(posedge core_clk) begin
    if (checks_on && run === 1'b1 && write_push === 1'b1) begin
      logic [3:0] held;
      int fill;
      held = queued & ~(half_next ? picked : 4'b0000);
      fill = $countones(held) + 1;
      if (fill > queue_fill_worst[port]) queue_fill_worst[port] = fill;
      if (fill == 4) begin
        queue_full_arrivals[port]++;
        queue_full_free[port] |= ~held;
      end
    end
  end

endmodule

// One probe in every partition's write queue
bind csa_port_write write_queue_probe u_queue_probe (
  .core_clk   (core_clk),
  .run        (run),
  .half_next  (half_next),
  .write_push (write_push),
  .queued     (queued),
  .picked     (picked)
);
