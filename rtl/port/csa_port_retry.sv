// RetryAck store and P-credit queue

module csa_port_retry
  import csa_pkg::*;
(
  input  logic       core_clk,
  input  logic       run,

  // Retried requests
  input  logic       retry,
  input  logic [6:0] retry_srcid,
  input  logic [7:0] retry_txnid,
  output logic       retry_room,

  // RetryAck flits
  output logic       retry_valid,
  output logic [6:0] retry_head_srcid,
  output logic [7:0] retry_head_txnid,
  input  logic       retry_take,

  // Entries reserved for recorded requesters
  input  logic [1:0] reserve,
  output logic [1:0] pcrd_waiting,

  // PCrdGrant flits
  output logic       grant_valid,
  output logic [6:0] grant_srcid,
  input  logic       grant_take
);

  // The store keeps one record for every credit that the fabric can still
  // hold once it is full, because those flits arrive with their credits
  // already given.
  localparam int STORE_DEPTH = RETRY_DEPTH + LINK_CREDITS;
  localparam int QUEUE_DEPTH = 64;
  localparam int STORE_W = $clog2(STORE_DEPTH + 1);
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH + 1);

  logic               store_empty;
  logic [STORE_W-1:0] store_count;
  logic               queue_full;
  logic [QUEUE_W-1:0] queue_count;
  logic [QUEUE_W-1:0] owed;
  logic               retry_sent;
  logic [QUEUE_W-1:0] unreserved;

  // Keep RetryAck records in arrival order
  csa_port_fifo #(
    .WIDTH(15),
    .DEPTH(STORE_DEPTH)
  ) u_store (
    .clk      (core_clk),
    .run      (run),
    .push     (retry),
    .push_data({retry_srcid, retry_txnid}),
    .pop      (retry_take),
    .head     ({retry_head_srcid, retry_head_txnid}),
    .empty    (store_empty),
    .full     (),
    .count    (store_count)
  );

  // Count the records that waited in the arrival cycle of the request now decided
  // The store already holds the record of the request before it, and a record
  // popped in the last cycle has its RetryAck sent only in this one.
  always_ff @(posedge core_clk) begin
    if (!run) begin
      retry_sent <= 1'b0;
    end else begin
      retry_sent <= retry_take;
    end
  end

  assign retry_room = store_count + STORE_W'(retry_sent) < STORE_W'(RETRY_DEPTH);

  // Record the requester when its RetryAck leaves
  assign retry_valid = !store_empty & !queue_full;

  csa_port_fifo #(
    .WIDTH(7),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk      (core_clk),
    .run      (run),
    .push     (retry_take),
    .push_data(retry_head_srcid),
    .pop      (grant_take),
    .head     (grant_srcid),
    .empty    (),
    .full     (queue_full),
    .count    (queue_count)
  );

  // Count grants owed to reserved entries
  always_ff @(posedge core_clk) begin
    if (!run) begin
      owed <= '0;
    end else begin
      owed <= owed + QUEUE_W'(reserve) - QUEUE_W'(grant_take);
    end
  end

  // Count the records still without an entry, up to one more than a cycle can serve
  // The queue holds every record that owed counts, so the difference never wraps.
  assign unreserved = queue_count - owed;
  assign pcrd_waiting = (unreserved > QUEUE_W'(2)) ? 2'd3 : unreserved[1:0];

  // Offer a grant in the cycle of its reservation
  // A departure that frees two entries sends two grants in a row, and the
  // second must still leave within 6 cycles behind a forced completion.
  assign grant_valid = (owed != '0) | (reserve != 2'd0);

endmodule
