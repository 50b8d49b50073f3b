// Request acceptance and transaction table

module csa_port_request
  import csa_pkg::*;
(
  input  logic               core_clk,
  input  logic               run,
  input  logic               rx_up,

  // REQ channel
  input  logic               chi_rxreqflitv,
  /* verilator lint_off UNUSEDSIGNAL */
  input  req_flit_t          chi_rxreqflit,
  /* verilator lint_on UNUSEDSIGNAL */

  // Resources held elsewhere
  input  logic [6:0]         request_lines,
  input  logic [LINE_W-1:0]  free_line,
  input  logic [1:0]         pcrd_waiting,
  input  logic               retry_room,

  // Drained request headers
  input  logic               drain_request,
  input  logic [TXN_W-1:0]   drain_entry,

  // Acceptance results
  output logic               accept_line,
  output logic               accept_compack,
  output logic               accept_write,
  output logic [3:0]         accept_write_opcode,
  output logic               line_wanted,
  output logic               retry,
  output logic [6:0]         retry_srcid,
  output logic [7:0]         retry_txnid,
  output logic [1:0]         reserve,
  output logic               credit_earned,
  output logic               credit_held,

  // DBIDResp of full writes
  output logic               dbid_valid,
  output logic [6:0]         dbid_srcid,
  output logic [7:0]         dbid_txnid,
  output logic [LINE_W-1:0]  dbid_line,
  output logic [TXN_W-1:0]   dbid_entry,
  input  logic               dbid_take,

  // Request headers in acceptance order
  output logic               header_valid,
  output hdr_t               header,
  input  logic               header_take
);

  localparam int LINE_LIMIT = LINES - SNP_DEPTH;
  localparam int USE_W = $clog2(TXN_DEPTH + 1);
  localparam int INDEX_W = $clog2(TXN_DEPTH);

  // Fields that the table keeps
  typedef struct packed {
    logic [47:0] addr;
    logic        ns;
    logic [6:0]  opcode;
    logic [2:0]  size;
    logic [3:0]  memattr;
    logic        excl;
    logic        expcompack;
    logic [6:0]  srcid;
    logic [7:0]  txnid;
  } request_t;

  typedef struct packed {
    request_t          request;
    logic [LINE_W-1:0] line;
    logic              tag_valid;
    logic [INDEX_W-1:0] tag_entry;
    logic              tag_gen;
  } entry_t;

  logic                 arrival_valid;
  request_t             arrival;
  logic                 arrival_allowretry;

  entry_t               entries [TXN_DEPTH];
  logic [TXN_DEPTH-1:0] valid;
  logic [TXN_DEPTH-1:0] gen;
  logic [TXN_DEPTH-1:0] youngest;
  logic [TXN_DEPTH-1:0] dbid_wait;
  logic [TXN_DEPTH-1:0] held;
  logic [USE_W-1:0]     used;
  logic [USE_W-1:0]     reserved;

  logic                 is_read;
  logic                 is_full_write;
  logic                 is_split_write;
  logic                 needs_line;
  logic [2:0]           head_class;
  logic [TXN_DEPTH-1:0] same_line;
  logic                 tag_valid;
  logic [INDEX_W-1:0]   tag_entry;
  logic                 free_found;
  logic [INDEX_W-1:0]   free_entry;
  logic [INDEX_W-1:0]   drain_index;
  logic                 drain_hold;
  logic [INDEX_W-1:0]   release_index;
  logic                 release_held;
  logic [INDEX_W-1:0]   dbid_index;
  logic                 accept;
  logic [USE_W:0]       entry_sum;
  logic [7:0]           line_sum;
  logic [2:0]           entries_free;
  logic [2:0]           lines_free;
  logic                 reserve_first;
  logic                 reserve_second;
  logic                 records_left;
  logic                 entry_room;
  logic                 line_room;
  logic                 use_reserved;
  logic                 normal_ok;
  logic [INDEX_W-1:0]   order_head;
  logic                 order_empty;

  // Register the used REQ fields on arrival
  always_ff @(posedge core_clk) begin
    if (!run) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= chi_rxreqflitv & rx_up;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival.addr <= chi_rxreqflit.addr;
    arrival.ns <= chi_rxreqflit.ns;
    arrival.opcode <= chi_rxreqflit.opcode;
    arrival.size <= chi_rxreqflit.size;
    arrival.memattr <= chi_rxreqflit.memattr;
    arrival.excl <= chi_rxreqflit.excl;
    arrival.expcompack <= chi_rxreqflit.expcompack;
    arrival.srcid <= chi_rxreqflit.srcid;
    arrival.txnid <= chi_rxreqflit.txnid;
    arrival_allowretry <= chi_rxreqflit.allowretry;
  end

  // Classify the opcode: bit 2 read, bit 1 full write, bit 0 copy-back or partial write
  function automatic logic [2:0] opcode_class(input logic [6:0] opcode);
    case (opcode)
      REQ_READSHARED, REQ_READCLEAN, REQ_READONCE, REQ_READNOSNP, REQ_READUNIQUE: begin
        return 3'b100;
      end
      REQ_WRITEUNIQUEFULL, REQ_WRITENOSNPFULL: begin
        return 3'b010;
      end
      REQ_WRITEEVICTFULL, REQ_WRITECLEANFULL, REQ_WRITEBACKFULL, REQ_WRITEBACKPTL,
      REQ_WRITEUNIQUEPTL, REQ_WRITENOSNPPTL: begin
        return 3'b001;
      end
      default: begin
        return 3'b000;
      end
    endcase
  endfunction

  assign {is_read, is_full_write, is_split_write} = opcode_class(arrival.opcode);
  assign needs_line = is_read | is_full_write | is_split_write | arrival.expcompack;
  assign line_wanted = arrival_valid & needs_line;

  // Find the youngest open entry of the same line
  always_comb begin
    tag_entry = '0;
    for (int i = 0; i < TXN_DEPTH; i++) begin
      same_line[i] = youngest[i]
                   & (entries[i].request.addr[47:6] == arrival.addr[47:6])
                   & (entries[i].request.ns == arrival.ns);
      if (same_line[i]) begin
        tag_entry = tag_entry | INDEX_W'(i);
      end
    end
  end

  assign tag_valid = |same_line;

  // Pick the lowest free entry that no tag holds back
  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i] && !held[i]) begin
        free_found = 1'b1;
        free_entry = INDEX_W'(i);
      end
    end
  end

  // Find whether one, two or three more entries and lines are free
  assign entry_sum = {1'b0, used} + {1'b0, reserved};
  assign line_sum = {1'b0, request_lines} + 8'(reserved);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      entries_free[k] = entry_sum < (USE_W + 1)'(TXN_DEPTH - k);
      lines_free[k] = line_sum < 8'(LINE_LIMIT - k);
    end
  end

  // Reserve an entry and a line for each of the two oldest retried requesters
  // A departure that also releases a held-back entry frees two entries in one
  // cycle, and both go to waiting records before a new request can take one.
  assign reserve_first = (pcrd_waiting != 2'd0) & entries_free[0] & lines_free[0];
  assign reserve_second = reserve_first & pcrd_waiting[1] & entries_free[1] & lines_free[1];
  assign reserve = {1'b0, reserve_first} + {1'b0, reserve_second};

  // Retry a new request while a record is left without an entry
  // A record can miss its reservation for want of a line, and a request that
  // needs no line must not take the entry ahead of it.
  assign records_left = pcrd_waiting > reserve;

  // Accept into the table or retry
  assign entry_room = entries_free[reserve];
  assign line_room = lines_free[reserve];
  assign normal_ok = entry_room & (line_room | !needs_line) & !(arrival_allowretry & records_left);
  assign use_reserved = !arrival_allowretry & (reserved != '0);
  assign accept = arrival_valid & (use_reserved | normal_ok);
  assign retry = arrival_valid & !accept & arrival_allowretry;
  assign retry_srcid = arrival.srcid;
  assign retry_txnid = arrival.txnid;

  assign accept_line = accept & needs_line;
  assign accept_compack = arrival.expcompack & !is_full_write & !is_split_write;
  assign accept_write = is_split_write;
  assign accept_write_opcode = arrival.opcode[3:0];

  // Hold back the credit of a flit that found the RetryAck store full
  assign credit_earned = arrival_valid & retry_room;
  assign credit_held = arrival_valid & !retry_room;

  // Write the new entry
  always_ff @(posedge core_clk) begin
    if (accept) begin
      entries[free_entry].request <= arrival;
      entries[free_entry].line <= free_line;
      entries[free_entry].tag_valid <= tag_valid;
      entries[free_entry].tag_entry <= tag_entry;
      entries[free_entry].tag_gen <= |(same_line & gen);
    end
  end

  // Hold back a drained entry while an open tag names its other generation
  // Its next use would take that generation, and one bit cannot tell the two
  // apart. The entry stays counted as used, so it gives no PCrdGrant until the
  // request whose tag holds it back drains too.
  always_comb begin
    drain_hold = 1'b0;
    for (int i = 0; i < TXN_DEPTH; i++) begin
      if (valid[i] && entries[i].tag_valid && entries[i].tag_entry == drain_index
          && entries[i].tag_gen != gen[drain_index]) begin
        drain_hold = 1'b1;
      end
    end
  end

  assign release_index = entries[drain_index].tag_entry;
  assign release_held = drain_request & entries[drain_index].tag_valid & held[release_index]
                      & (entries[drain_index].tag_gen != gen[release_index]);

  // Track entry state and counts
  always_ff @(posedge core_clk) begin
    if (!run) begin
      valid <= '0;
      gen <= '0;
      youngest <= '0;
      dbid_wait <= '0;
      held <= '0;
      used <= '0;
      reserved <= '0;
    end else begin
      if (accept) begin
        valid[free_entry] <= 1'b1;
        gen[free_entry] <= ~gen[free_entry];
        youngest <= (youngest & ~same_line) | (TXN_DEPTH'(1) << free_entry);
        dbid_wait[free_entry] <= is_full_write;
      end
      if (drain_request) begin
        valid[drain_index] <= 1'b0;
        youngest[drain_index] <= 1'b0;
        held[drain_index] <= drain_hold;
      end
      if (release_held) begin
        held[release_index] <= 1'b0;
      end
      if (dbid_take) begin
        dbid_wait[dbid_index] <= 1'b0;
      end
      used <= used + USE_W'(accept) - USE_W'(drain_request & !drain_hold) - USE_W'(release_held);
      reserved <= reserved + USE_W'(reserve) - USE_W'(accept & use_reserved);
    end
  end

  // Offer the lowest full write that waits for its DBIDResp
  always_comb begin
    dbid_index = '0;
    for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
      if (dbid_wait[i]) begin
        dbid_index = INDEX_W'(i);
      end
    end
  end

  assign dbid_valid = |dbid_wait;
  assign dbid_entry = TXN_W'(dbid_index);
  assign dbid_srcid = entries[dbid_index].request.srcid;
  assign dbid_txnid = entries[dbid_index].request.txnid;
  assign dbid_line = entries[dbid_index].line;
  assign drain_index = drain_entry[INDEX_W-1:0];

  // Queue entry numbers in acceptance order
  csa_port_fifo #(
    .WIDTH(INDEX_W),
    .DEPTH(TXN_DEPTH)
  ) u_order (
    .clk      (core_clk),
    .run      (run),
    .push     (accept),
    .push_data(free_entry),
    .pop      (header_take),
    .head     (order_head),
    .empty    (order_empty),
    .full     (),
    .count    ()
  );

  // Build the request header word
  assign head_class = opcode_class(entries[order_head].request.opcode);

  always_comb begin
    header = '0;
    if (head_class[2]) begin
      header.kind = HK_READ;
    end else if (head_class[1]) begin
      header.kind = HK_WRITE;
    end else begin
      header.kind = HK_NODATA;
    end
    header.entry = TXN_W'(order_head);
    header.gen = gen[order_head];
    header.tag_valid = entries[order_head].tag_valid;
    header.tag_entry = TXN_W'(entries[order_head].tag_entry);
    header.tag_gen = entries[order_head].tag_gen;
    header.srcid = entries[order_head].request.srcid;
    header.txnid = entries[order_head].request.txnid;
    header.opcode = entries[order_head].request.opcode;
    header.addr = entries[order_head].request.addr;
    header.size = entries[order_head].request.size;
    header.ns = entries[order_head].request.ns;
    header.memattr = entries[order_head].request.memattr;
    header.excl = entries[order_head].request.excl;
    header.expcompack = entries[order_head].request.expcompack;
    header.line = entries[order_head].line;
    header.has_line = (head_class != 3'b000) | entries[order_head].request.expcompack;
  end

  assign header_valid = !order_empty;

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

  // Check the table rules
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1) accept |-> free_found);
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1) $onehot0(same_line));
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1) arrival_valid |-> (accept | arrival_allowretry));
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1) drain_request |-> drain_entry < TXN_W'(TXN_DEPTH));
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1) drain_request |-> valid[drain_index] & !dbid_wait[drain_index]);
  assert property (@(posedge core_clk) disable iff (!reset_seen || run !== 1'b1) USE_W'($countones(valid | held)) == used);

  // Never give an entry the generation that an open tag names
  always_comb begin
    if (reset_seen && run === 1'b1 && accept) begin
      for (int i = 0; i < TXN_DEPTH; i++) begin
        assert (!(valid[i] && entries[i].tag_valid && entries[i].tag_entry == free_entry
                  && entries[i].tag_gen != gen[free_entry]));
      end
    end
  end
`endif

endmodule
