// Drain arbiter and replay transmitter data path

module csa_top_drain
  import csa_pkg::*;
(
  input  logic                 clk_half,
  input  logic                 rst_half_n,
  input  logic                 clk_quarter,
  input  logic                 rst_quarter_n,
  input  logic                 late_half,

  // Enqueues of both header banks
  input  logic [1:0]           enq_valid,
  input  logic [1:0][1:0]      enq_port,
  input  logic [1:0][118:0]    enq_hdr,

  // Ready messages of full writes
  input  logic [7:0]           rdy_valid,
  input  logic [7:0][4:0]      rdy_entry,
  input  logic [7:0]           rdy_map,
  input  logic [7:0]           rdy_poison,

  // Dequeue from the header banks
  output logic [1:0]           deq_valid,
  output logic [1:0]           deq_port,
  output logic                 deq_rsp,
  output logic [3:0]           deq_id,
  input  logic [1:0][127:0]    deq_word,

  // Drain reads of the SRAM pairs, and the chained read bus
  output logic [7:0]           drain_valid,
  output logic [5:0]           drain_line,
  output logic                 drain_macro,
  input  logic                 drain_miss,
  input  logic [255:0]         drain_data,
  output logic [7:0]           drain_busy,
  output logic                 drain_upper,

  // Replay credits
  input  logic                 req_credit,
  input  logic                 rsp_credit,
  input  logic                 rsp_credit_pair,
  output logic                 spend_req,
  output logic                 spend_rsp,

  // Replay link out
  output logic                 rpl_tx_valid,
  output logic [127:0]         rpl_tx_hdr,
  output logic                 rpl_tx_data_valid,
  output logic [511:0]         rpl_tx_data,

  // Drained messages back to the partitions
  output logic [7:0]           drn_valid,
  output logic                 drn_rsp,
  output logic [4:0]           drn_entry,
  output logic                 drn_has_line,
  output logic [5:0]           drn_line,

  // Snoop responses sent
  output logic                 snoop_sent,
  output logic [2:0]           snoop_sent_port,

  // Port resets: ports stopped, their ready bits cleared, the message owed and
  // sent, and ports that hold no header
  input  logic [7:0]           stopped,
  input  logic [7:0]           clear,
  input  logic [7:0]           notify,
  output logic                 reset_sent,
  output logic [2:0]           reset_sent_port,
  output logic [7:0]           port_empty
);

  localparam int ENTRIES = TXN_DEPTH;
  localparam int EW = $clog2(ENTRIES);
  localparam int SLOTS = 1 << EW;

  // Quarter cycles from reading a line to sending it, and messages held
  localparam int READ_STAGES = 3;
  localparam int SLOTS_Q = READ_STAGES + 1;

  typedef struct packed {
    logic [2:0] port;
    logic       data;
    logic       reset;
    hdr_t       hdr;
  } message_t;

  // Ordering fields at the bottom of a request header
  typedef struct packed {
    logic [6:0] srcid;
    logic       tag_gen;
    logic [4:0] tag_entry;
    logic       tag_valid;
    logic       gen;
    logic [4:0] entry;
    logic       rsp_class;
    logic [2:0] kind;
  } control_t;

  // Per port and entry
  logic [7:0][ENTRIES-1:0]       pending;
  logic [7:0][ENTRIES-1:0]       gen;
  logic [7:0][ENTRIES-1:0]       ready;
  logic [7:0][ENTRIES-1:0]       map;
  logic [7:0][ENTRIES-1:0]       poison;
  logic [7:0][ENTRIES-1:0]       blocked;
  logic [7:0][ENTRIES-1:0][4:0] blocker;
  logic [7:0][ENTRIES-1:0]       head;
  logic [7:0][ENTRIES-1:0]       succ_valid;
  logic [7:0][ENTRIES-1:0][4:0] succ;
  logic [7:0][ENTRIES-1:0][3:0] queue_id;

  logic [7:0][ENTRIES-1:0]       tail;

  // Per port: response words queued, whether the last one waits for its byte
  // enables, and which queued words are partial write data, the head in bit 0
  logic [7:0][3:0]             rsp_count;
  logic [7:0]                  rsp_open;
  logic [7:0][HDR_RSP_WORDS-1:0] rsp_partial;

  // Ready messages, two per quarter cycle
  logic [7:0]                  rdy_late_valid;
  logic [7:0][4:0]             rdy_late_entry;
  logic [7:0]                  rdy_late_map;
  logic [7:0]                  rdy_late_poison;
  logic [7:0]                  rdy_early_valid;
  logic [7:0][4:0]             rdy_early_entry;
  logic [7:0]                  rdy_early_map;
  logic [7:0]                  rdy_early_poison;

  // Arbitration
  logic [7:0][ENTRIES-1:0]     eligible;
  logic [7:0]                  req_ready;
  logic [7:0]                  rsp_ready;
  logic [7:0]                  notify_ready;
  logic [7:0]                  notify_granted;
  logic [7:0]                  discard_ready;
  logic [7:0]                  was_empty;
  logic [7:0]                  candidate;
  logic [2:0]                  port_rotate;
  logic [EW-1:0]               entry_rotate;
  logic                        pick_valid;
  logic [2:0]                  pick_port;
  logic                        pick_rsp;
  logic                        pick_notify;
  logic                        pick_discard;
  logic [SLOTS-1:0]            pick_vector;
  logic [EW-1:0]               pick_entry;
  logic                        grant_fire;
  logic                        lock_hold;
  logic [2:0]                  lock_port;
  logic                        locked;
  logic [2:0]                  locked_port;
  hdr_t                        word;

  // Grant stage
  logic                        grant_valid;
  logic [2:0]                  grant_port;
  logic                        grant_rsp;
  logic                        grant_notify;
  logic                        grant_discard;
  logic                        grant_map;
  logic                        grant_poison;
  logic [3:0]                  grant_queue;

  // Message queue
  message_t                    incoming;
  message_t [SLOTS_Q-1:0]      queue;
  logic [2:0]                  queue_count;
  logic [2:0]                  push_slot;
  logic [2:0]                  issued;
  logic [READ_STAGES-1:0]      read_valid;
  logic [READ_STAGES-1:0]      read_data;
  message_t                    head_message;
  logic                        issue;
  logic                        issue_queued;
  logic                        tx_fire;
  logic                        rewind;
  message_t                    source;
  logic                        drain_active;
  logic [2:0]                  stored_after;
  logic                        room;

  // Drain bus
  logic [255:0]                bus_early;
  logic                        miss_early;
  logic                        miss_any;
  logic                        tx_valid;
  logic                        tx_data_valid;

  // Capture ready messages on every half edge. At a quarter edge the late
  // register holds the message of the middle edge and the early register the
  // one of the previous quarter edge, so none is lost.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      rdy_late_valid <= 8'd0;
      rdy_early_valid <= 8'd0;
    end else begin
      rdy_late_valid <= rdy_valid;
      rdy_early_valid <= rdy_late_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    rdy_late_entry <= rdy_entry;
    rdy_late_map <= rdy_map;
    rdy_late_poison <= rdy_poison;
    rdy_early_entry <= rdy_late_entry;
    rdy_early_map <= rdy_late_map;
    rdy_early_poison <= rdy_late_poison;
  end

  assign word = hdr_t'(deq_word[grant_port[2]][PACKED_W-1:0]);

  // Hold the arbiter on a partial write's data for one cycle, in which its
  // byte enables go
  assign locked = lock_hold;
  assign locked_port = lock_port;

  // Find the eligible heads
  // A partial write's data goes only once its byte enables are queued behind it
  // and the link has both response credits, so that neither can keep the
  // arbiter locked. A stopped port's heads are granted without readiness,
  // order or a credit and discarded, which empties its queues, and its port
  // reset message goes once they are empty. The emptiness that the message
  // waits for is a cycle old, which only lets a header that arrives in that
  // cycle be discarded after it.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        eligible[p][e] = head[p][e] & (stopped[p] | (~blocked[p][e] & ready[p][e]));
      end
      port_empty[p] = (pending[p] == '0) & (rsp_count[p] == 4'd0);
      req_ready[p] = (|eligible[p]) & req_credit & ~stopped[p];
      rsp_ready[p] = (rsp_count[p] > 4'(rsp_open[p])) & (rsp_partial[p][0] ? rsp_credit_pair : rsp_credit) & ~stopped[p];
      discard_ready[p] = stopped[p] & ((|eligible[p]) | (rsp_count[p] != 4'd0));
      notify_ready[p] = notify[p] & ~notify_granted[p] & rsp_credit & was_empty[p];
      candidate[p] = req_ready[p] | rsp_ready[p] | discard_ready[p] | notify_ready[p];
    end
  end

  always_ff @(posedge clk_quarter) begin
    was_empty <= port_empty;
  end

  // Pick a port round robin, responses first within a port
  // A locked port sends the byte enables that complete its partial write, even
  // when it has stopped since. They are queued, and a credit is left, so only
  // a full message queue can delay them.
  always_comb begin
    pick_valid = 1'b0;
    pick_port = port_rotate;
    pick_discard = 1'b0;
    pick_rsp = 1'b1;
    pick_notify = 1'b0;
    if (locked) begin
      pick_valid = (rsp_count[locked_port] != 4'd0) & rsp_credit;
      pick_port = locked_port;
    end else begin
      for (int i = 7; i >= 0; i--) begin
        if (candidate[3'(port_rotate + 3'(i))]) begin
          pick_valid = 1'b1;
          pick_port = 3'(port_rotate + 3'(i));
        end
      end
      pick_discard = discard_ready[pick_port];
      pick_rsp = rsp_ready[pick_port] | (pick_discard & (rsp_count[pick_port] != 4'd0));
      pick_notify = ~rsp_ready[pick_port] & ~req_ready[pick_port] & ~pick_discard & notify_ready[pick_port];
    end
  end

  // Pick a request entry with rotating priority
  assign pick_vector = SLOTS'(eligible[pick_port]);
  always_comb begin
    pick_entry = entry_rotate;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (pick_vector[EW'(entry_rotate + EW'(i))]) begin
        pick_entry = EW'(entry_rotate + EW'(i));
      end
    end
  end

  // Grant only while the queue can hold every message in flight. A discarded
  // head takes no place in it and no credit.
  assign stored_after = queue_count + 3'(grant_valid & ~grant_discard) - 3'(tx_fire);
  assign room = stored_after <= 3'(SLOTS_Q - 1);
  assign grant_fire = pick_valid & (room | pick_discard);
  assign spend_req = grant_fire & ~pick_rsp & ~pick_notify & ~pick_discard;
  assign spend_rsp = grant_fire & ~pick_discard & (pick_rsp | pick_notify);

  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      grant_valid <= 1'b0;
      port_rotate <= 3'd0;
      entry_rotate <= '0;
      lock_hold <= 1'b0;
      notify_granted <= 8'd0;
    end else begin
      grant_valid <= grant_fire;
      for (int p = 0; p < 8; p++) begin
        notify_granted[p] <= notify[p] & (notify_granted[p] | (grant_fire & pick_notify & (pick_port == 3'(p))));
      end
      lock_hold <= locked ? ~grant_fire
                          : grant_fire & pick_rsp & ~pick_discard & rsp_partial[pick_port][0];
      if (grant_fire && !locked) begin
        port_rotate <= pick_port + 3'd1;
      end
      if (spend_req) begin
        entry_rotate <= pick_entry + EW'(1);
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    grant_port <= pick_port;
    grant_rsp <= pick_rsp;
    grant_notify <= pick_notify;
    grant_discard <= pick_discard;
    grant_map <= map[pick_port][pick_entry];
    grant_poison <= poison[pick_port][pick_entry];
    grant_queue <= queue_id[pick_port][pick_entry];
    lock_port <= pick_port;
  end

  // Read the granted head in the first half of the next quarter cycle
  assign deq_valid = {grant_valid & ~grant_notify & grant_port[2], grant_valid & ~grant_notify & ~grant_port[2]};
  assign deq_port = grant_port[1:0];
  assign deq_rsp = grant_rsp;
  assign deq_id = grant_queue;

  // Update the tables of each port
  for (genvar p = 0; p < 8; p++) begin : g_port
    localparam logic BANK = 1'(p / 4);
    control_t   enq_fields;
    hdr_t       enq_word;
    logic       enq_here;
    logic       enq_req;
    logic       enq_rsp;
    logic       enq_partial;
    logic [3:0] rsp_slot;
    logic [4:0] enq_entry;
    logic [3:0] enq_queue;
    logic       tag_open;
    logic       grant_here;
    logic       grant_req;
    logic       grant_rsp_here;
    logic [EW-1:0] grant_entry;
    logic       tail_found;
    logic [EW-1:0] tail_entry;
    logic       append;

    assign enq_fields = control_t'(enq_hdr[BANK][23:0]);
    assign enq_here = enq_valid[BANK] && enq_port[BANK] == 2'(p % 4);
    assign enq_req = enq_here & ~enq_fields.rsp_class;
    assign enq_rsp = enq_here & enq_fields.rsp_class;
    assign enq_entry = enq_fields.entry;
    assign enq_queue = ordering_id(enq_fields.srcid);
    assign enq_word = hdr_t'(enq_hdr[BANK]);
    assign enq_partial = enq_rsp & (enq_word.kind == HK_WRDATA)
                       & ((enq_word.opcode == REQ_WRITEUNIQUEPTL)
                        | (enq_word.opcode == REQ_WRITEBACKPTL)
                        | (enq_word.opcode == REQ_WRITENOSNPPTL));

    assign grant_here = grant_fire && pick_port == 3'(p);
    assign grant_req = grant_here & ~pick_rsp & ~pick_notify;
    assign grant_rsp_here = grant_here & pick_rsp;
    assign grant_entry = pick_entry;

    // An older request to the same line still waits when its entry is
    // pending with the tagged generation and is not leaving in this cycle.
    assign tag_open = enq_fields.tag_valid
                    & pending[p][enq_fields.tag_entry[EW-1:0]]
                    & (gen[p][enq_fields.tag_entry[EW-1:0]] == enq_fields.tag_gen)
                    & ~(grant_req && grant_entry == enq_fields.tag_entry[EW-1:0]);

    // Find the last entry of the ordering queue. A tail that leaves in this
    // cycle without a successor empties the queue.
    always_comb begin
      tail_found = 1'b0;
      tail_entry = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (tail[p][e] && queue_id[p][e] == enq_queue) begin
          tail_found = 1'b1;
          tail_entry = EW'(e);
        end
      end
    end

    assign append = tail_found & ~(grant_req && grant_entry == tail_entry);

    always_ff @(posedge clk_quarter) begin
      if (!rst_quarter_n) begin
        pending[p] <= '0;
        head[p] <= '0;
        succ_valid[p] <= '0;
        blocked[p] <= '0;
        ready[p] <= '0;
        tail[p] <= '0;
        rsp_count[p] <= 4'd0;
        rsp_open[p] <= 1'b0;
      end else begin
        // Release the granted head
        if (grant_req) begin
          pending[p][grant_entry] <= 1'b0;
          head[p][grant_entry] <= 1'b0;
          succ_valid[p][grant_entry] <= 1'b0;
          ready[p][grant_entry] <= 1'b0;
          tail[p][grant_entry] <= 1'b0;
          if (succ_valid[p][grant_entry]) begin
            head[p][succ[p][grant_entry][EW-1:0]] <= 1'b1;
          end
          for (int e = 0; e < ENTRIES; e++) begin
            if (blocker[p][e][EW-1:0] == grant_entry) begin
              blocked[p][e] <= 1'b0;
            end
          end
        end

        // Append an enqueued request. Only a full write waits for its data,
        // and its ready message may come before its header.
        if (enq_req) begin
          pending[p][enq_entry[EW-1:0]] <= 1'b1;
          blocked[p][enq_entry[EW-1:0]] <= tag_open;
          head[p][enq_entry[EW-1:0]] <= ~append;
          tail[p][enq_entry[EW-1:0]] <= 1'b1;
          if (enq_fields.kind != HK_WRITE) begin
            ready[p][enq_entry[EW-1:0]] <= 1'b1;
          end
          if (append) begin
            succ_valid[p][tail_entry] <= 1'b1;
            tail[p][tail_entry] <= 1'b0;
          end
        end

        // Mark full writes whose data is in
        if (rdy_early_valid[p]) begin
          ready[p][rdy_early_entry[p][EW-1:0]] <= 1'b1;
        end
        if (rdy_late_valid[p]) begin
          ready[p][rdy_late_entry[p][EW-1:0]] <= 1'b1;
        end

        // Forget ready messages of a port in reset, which can come before their
        // headers and would otherwise mark a later write of the same entry
        if (clear[p]) begin
          ready[p] <= '0;
        end

        rsp_count[p] <= rsp_count[p] + 4'(enq_rsp) - 4'(grant_rsp_here);
        if (enq_rsp) begin
          rsp_open[p] <= enq_partial;
        end
      end
    end

    // Keep the kind of every queued response word in queue order
    assign rsp_slot = rsp_count[p] - 4'(grant_rsp_here);

    always_ff @(posedge clk_quarter) begin
      for (int i = 0; i < HDR_RSP_WORDS; i++) begin
        if (enq_rsp && rsp_slot == 4'(i)) begin
          rsp_partial[p][i] <= enq_partial;
        end else if (grant_rsp_here && i < HDR_RSP_WORDS - 1) begin
          rsp_partial[p][i] <= rsp_partial[p][i + 1];
        end
      end
    end

    always_ff @(posedge clk_quarter) begin
      if (enq_req) begin
        gen[p][enq_entry[EW-1:0]] <= enq_fields.gen;
        blocker[p][enq_entry[EW-1:0]] <= enq_fields.tag_entry;
        queue_id[p][enq_entry[EW-1:0]] <= enq_queue;
        if (append) begin
          succ[p][tail_entry] <= enq_entry;
        end
      end
      if (rdy_early_valid[p]) begin
        map[p][rdy_early_entry[p][EW-1:0]] <= rdy_early_map[p];
        poison[p][rdy_early_entry[p][EW-1:0]] <= rdy_early_poison[p];
      end
      if (rdy_late_valid[p]) begin
        map[p][rdy_late_entry[p][EW-1:0]] <= rdy_late_map[p];
        poison[p][rdy_late_entry[p][EW-1:0]] <= rdy_late_poison[p];
      end
    end
  end

  // Take the header word, with the ready message's map and parity for a full write
  // A port reset message reads no header word and carries only its port
  always_comb begin
    incoming.port = grant_port;
    incoming.reset = grant_notify;
    incoming.hdr = word;
    if (word.kind == HK_WRITE) begin
      incoming.hdr.map = grant_map;
      incoming.hdr.poison = grant_poison;
    end
    incoming.data = (word.kind == HK_WRITE) | (word.kind == HK_SNPRESPDATA) | (word.kind == HK_WRDATA);
    if (grant_notify) begin
      incoming.hdr = '0;
      incoming.hdr.kind = HK_COMPACK;
      incoming.hdr.rsp_class = 1'b1;
      incoming.data = 1'b0;
    end
  end

  // Keep granted messages in order until they leave, the oldest in slot 0
  assign head_message = queue[0];

  // Issue one message per quarter cycle, reading its line if it has one
  // A message granted in the previous cycle goes at once when every older one has
  // been issued, straight from the header word that is read in the first half.
  assign issue_queued = issued < queue_count;
  assign issue = issue_queued | (grant_valid & ~grant_discard);
  assign source = issue_queued ? queue[issued] : incoming;
  assign drain_active = issue & source.data;

  // Send the message issued READ_STAGES cycles ago when its line came back
  // without a miss. After a miss every message issued since is read again,
  // starting with the one that missed, so the link order never changes.
  assign miss_any = miss_early | drain_miss;
  assign tx_fire = read_valid[READ_STAGES-1] & (~read_data[READ_STAGES-1] | ~miss_any);
  assign rewind = read_valid[READ_STAGES-1] & read_data[READ_STAGES-1] & miss_any;

  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      queue_count <= 3'd0;
      issued <= 3'd0;
      read_valid <= '0;
      read_data <= '0;
    end else begin
      queue_count <= queue_count + 3'(grant_valid & ~grant_discard) - 3'(tx_fire);
      if (rewind) begin
        issued <= 3'd0;
        read_valid <= '0;
        read_data <= '0;
      end else begin
        issued <= issued + 3'(issue) - 3'(tx_fire);
        read_valid <= {read_valid[READ_STAGES-2:0], issue};
        read_data <= {read_data[READ_STAGES-2:0], drain_active};
      end
    end
  end

  assign push_slot = queue_count - 3'(tx_fire);

  always_ff @(posedge clk_quarter) begin
    for (int i = 0; i < SLOTS_Q; i++) begin
      if (grant_valid && !grant_discard && push_slot == 3'(i)) begin
        queue[i] <= incoming;
      end else if (tx_fire && i < SLOTS_Q - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  always_comb begin
    drain_busy = 8'd0;
    drain_busy[source.port] = drain_active;
  end

  assign drain_upper = ~source.hdr.map;

  // Launch the read of half 0 at the quarter_clk edge and of half 1 at the middle edge
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      drain_valid <= 8'd0;
    end else if (late_half) begin
      drain_valid <= drain_busy;
    end
  end

  always_ff @(posedge clk_half) begin
    if (late_half) begin
      drain_line <= source.hdr.line;
      drain_macro <= source.hdr.map;
    end else begin
      drain_macro <= ~drain_macro;
    end
  end

  // Keep half 0 from the chained read bus
  always_ff @(posedge clk_half) begin
    bus_early <= drain_data;
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      miss_early <= 1'b0;
    end else begin
      miss_early <= drain_miss;
    end
  end

  // Launch the message on the replay link
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      tx_valid <= 1'b0;
      tx_data_valid <= 1'b0;
      snoop_sent <= 1'b0;
      reset_sent <= 1'b0;
    end else begin
      tx_valid <= tx_fire;
      tx_data_valid <= tx_fire & head_message.data;
      snoop_sent <= tx_fire & ((head_message.hdr.kind == HK_SNPRESP) | (head_message.hdr.kind == HK_SNPRESPDATA));
      reset_sent <= tx_fire & head_message.reset;
    end
  end

  // Drop the valids in the first quarter cycle of a reset, one edge ahead of
  // the registers themselves
  assign rpl_tx_valid = tx_valid & rst_quarter_n;
  assign rpl_tx_data_valid = tx_data_valid & rst_quarter_n;

  always_ff @(posedge clk_quarter) begin
    rpl_tx_hdr <= {head_message.port, 5'd0, head_message.reset, head_message.hdr.poison, 1'b0, head_message.hdr[116:0]};
    rpl_tx_data <= {drain_data, bus_early};
    snoop_sent_port <= head_message.port;
    reset_sent_port <= head_message.port;
  end

  // Tell the partition at the same quarter edge
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      drn_valid <= 8'd0;
    end else begin
      drn_valid <= 8'd0;
      if (late_half && tx_fire && !head_message.reset) begin
        drn_valid[head_message.port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    drn_rsp <= head_message.hdr.rsp_class;
    drn_entry <= head_message.hdr.entry;
    drn_has_line <= head_message.data;
    drn_line <= head_message.hdr.line;
  end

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

  // Check that a port never queues more response words than it reserves
  for (genvar p = 0; p < 8; p++) begin : g_rsp_check
    rsp_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
      rsp_count[p] <= 4'(HDR_RSP_WORDS));
  end

  // Check that the queue never overflows
  queue_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
    !(grant_valid && !grant_discard && queue_count == 3'(SLOTS_Q) && !tx_fire));
`endif

endmodule
