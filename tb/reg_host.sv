// Ballet-CSA register host
`timescale 1ns/1ps

module reg_host
  import csa_tb_pkg::*;
  import csa_scoreboard::*;
(
  input  logic        reg_clk,
  input  logic        csr_rst_n,
  input  logic        core_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  // Access outcomes
  localparam int DONE = 0;
  localparam int ABORTED = 1;
  localparam int TIMEOUT = 2;

  bit      ack_seen;
  int      csr_low;
  realtime last_edge;
  realtime reg_period;

  // Levels that the access tasks set for the next falling edge
  logic        req_next;
  logic        write_next;
  logic [7:0]  addr_next;
  logic [31:0] wdata_next;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    req_next = 0;
    write_next = 0;
    addr_next = '0;
    wdata_next = '0;
    ack_seen = 0;
    csr_low = 0;
    last_edge = 0;
    reg_period = 20.0;
  end

  // Watch the handshake. An acknowledge already on its way may still rise up to 4 reg_clk cycles
  // after core_clk first sampled core_rst_n low, so a rise is an error only when it was launched later.
  always @(posedge reg_clk) begin
    if (last_edge > 0) reg_period = $realtime - last_edge;
    last_edge = $realtime;
    csr_low = (csr_rst_n === 1'b0) ? csr_low + 1 : 0;
    if (checks_on) begin
      if (csr_ack === 1'b1 && !ack_seen) begin
        if (csr_low >= 2) fail("register port acknowledged during csr_rst_n");
        else if (core_in_reset && $realtime - reg_period > reset_first_ns + CSR_ACK_LATE * reg_period + 0.001)
          fail($sformatf("register port acknowledged %0.1f ns into core_rst_n", $realtime - reset_first_ns));
        else if (csr_req !== 1'b1 && csr_low == 0) fail("csr_ack rose without csr_req");
      end
      if (csr_ack === 1'bx && csr_low == 0 && !core_in_reset) fail("csr_ack is unknown");
    end
    ack_seen = (csr_ack === 1'b1);
  end

  // Drive the outputs at the falling edge of reg_clk
  // The tasks below run in the test's class and only set the levels. The simulator does not
  // see a port change made from class code as an input event, so logic between that port and
  // a register of a flattened design would keep its old value. A module process drives the
  // ports instead, half a cycle before the edge that samples them, as a host with its own
  // output registers would.
  always @(negedge reg_clk) begin
    csr_req <= req_next;
    csr_write <= write_next;
    csr_addr <= addr_next;
    csr_wdata <= wdata_next;
  end

  // One four-phase access
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int status);
    @(posedge reg_clk);
    write_next = write;
    addr_next = addr;
    wdata_next = wdata;
    @(posedge reg_clk);
    handshake(write, addr, wdata, rdata, status);
  endtask

  // An access that the design samples first at the next edge, or at the one after
  task automatic access_now(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit wait_edge,
                            output logic [31:0] rdata, output int status);
    if (wait_edge) @(posedge reg_clk);
    handshake(write, addr, wdata, rdata, status);
  endtask

  // An access whose request stays high for some cycles after the acknowledge, which must stay
  // high until the request falls. The task returns once the acknowledge is low.
  task automatic access_held(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int extra,
                             output logic [31:0] rdata, output int status);
    int waited;
    @(posedge reg_clk);
    write_next = write;
    addr_next = addr;
    wdata_next = wdata;
    @(posedge reg_clk);
    status = DONE;
    rdata = '0;
    req_next = 1;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (csr_ack === 1'b1) break;
      if (waited > CSR_ACK_MAX + 1) begin
        fail($sformatf("register %s of 0x%02h not acknowledged within %0d reg_clk cycles", write ? "write" : "read", addr, CSR_ACK_MAX));
        req_next = 0;
        status = TIMEOUT;
        return;
      end
    end
    rdata = csr_rdata;

    // Keep the request high
    for (int k = 1; k <= extra; k++) begin
      @(posedge reg_clk);
      if (csr_ack !== 1'b1) begin
        fail($sformatf("csr_ack fell %0d reg_clk cycles after it rose, while csr_req was still high (address 0x%02h)", k, addr));
        break;
      end
    end
    req_next = 0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (csr_ack === 1'b0) break;
      if (waited > CSR_ACK_MAX + 6) begin
        fail($sformatf("csr_ack stayed high after csr_req fell (address 0x%02h)", addr));
        status = TIMEOUT;
        return;
      end
    end
  endtask

  task automatic handshake(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output int status);
    int waited;
    int limit;
    status = DONE;
    rdata = '0;
    write_next = write;
    addr_next = addr;
    wdata_next = wdata;
    req_next = 1;

    // Wait for the acknowledge
    waited = 0;
    limit = CSR_ACK_MAX + 1;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (csr_rst_n !== 1'b1) begin
        req_next = 0;
        status = ABORTED;
        return;
      end
      if (core_rst_n !== 1'b1) limit = waited + CSR_ACK_MAX + 6;
      if (csr_ack === 1'b1) break;
      if (waited > limit) begin
        fail($sformatf("register %s of 0x%02h not acknowledged within %0d reg_clk cycles", write ? "write" : "read", addr, CSR_ACK_MAX));
        req_next = 0;
        status = TIMEOUT;
        return;
      end
    end
    rdata = csr_rdata;
    req_next = 0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (csr_rst_n !== 1'b1) begin
        status = ABORTED;
        return;
      end
      if (csr_ack === 1'b0) break;
      if (waited > CSR_ACK_MAX + 6) begin
        fail($sformatf("csr_ack stayed high after csr_req fell (address 0x%02h)", addr));
        status = TIMEOUT;
        return;
      end
    end
  endtask

endmodule
