// Replay link in: activation, credits, return writes and notifications

module csa_top_rplrx
  import csa_pkg::*;
#(
  // Half_clk cycles by which each pair delays its drain reads
  parameter logic [7:0][2:0] DRAIN_DELAY = '0
) (
  input  logic                 clk_half,
  input  logic                 rst_half_n,
  input  logic                 clk_quarter,
  input  logic                 rst_quarter_n,
  input  logic                 late_half,

  // Replay link
  input  logic                 rpl_rx_linkactivereq,
  output logic                 rpl_rx_linkactiveack,
  input  logic                 rpl_rx_valid,
  input  logic [127:0]         rpl_rx_hdr,
  input  logic                 rpl_rx_data_valid,
  input  logic [511:0]         rpl_rx_data,
  output logic                 rpl_rx_rspcrd,
  output logic                 rpl_rx_snpcrd,
  output logic [2:0]           rpl_rx_snpcrd_port,

  // Snoop responses sent by the drain arbiter
  input  logic                 snoop_sent,
  input  logic [2:0]           snoop_sent_port,

  // Return writes into the SRAM pairs
  input  logic [7:0]           drain_busy,
  input  logic                 drain_upper,
  output logic [7:0]           return_valid,
  output logic [5:0]           return_line,
  output logic                 return_macro,
  output logic [255:0]         return_data,
  input  logic [7:0]           return_done,

  // Partition reads served by each pair, and messages taken from each
  // partition's reply queue
  input  logic [7:0]           read_done,
  input  logic [7:0][1:0]      reply_taken,

  // Notifications to the partitions
  output logic [7:0]           ntf_valid,
  output logic [127:0]         ntf,

  // Port resets: ports whose messages are discarded, ports whose snoop credits
  // are void, lines of each port at the writer, and the home's answers
  input  logic [7:0]           stopped,
  input  logic [7:0]           credits_void,
  output logic [7:0]           writer_busy,
  output logic [7:0]           reset_done
);

  // Response credits given to the EIB
  // Three cover the credit loop of three quarter cycles, so the home can send
  // a message in every quarter cycle.
  localparam int RSP_CREDITS = 3;

  // CompData lines per port whose read may wait with their credit returned
  localparam logic [2:0] READ_LINES = 3'd1;

  // Direct messages per port that may wait in its reply queue with their credit returned
  localparam logic [2:0] REPLY_LINES = 3'(REPLY_DEPTH - RSP_CREDITS);

  typedef struct packed {
    logic [2:0]  port;
    logic [28:0] fields;
  } compdata_t;

  logic          req_seen;
  logic          ack;
  logic          rsp_give;
  logic          snp_give;
  logic          rx_valid;
  ntf_t          rx_hdr;
  logic [511:0]  rx_data;
  logic          rx_compdata;
  logic          rx_direct;
  logic          rx_reply;
  logic          rx_queued;
  logic          rx_stopped;
  logic          rx_dropped;
  compdata_t     rx_info;
  logic          rx_capture;
  logic          held_valid;
  compdata_t     held_info;
  logic          rx_line_valid;
  compdata_t     rx_line_info;
  logic          rx_line_left;
  logic          spare_valid;
  compdata_t     spare_info;
  logic [511:0]  spare_data;
  logic          source_valid;
  compdata_t     source_info;
  logic [511:0]  source_data;
  logic          writer_valid;
  logic          writer_beat;
  compdata_t     writer_info;
  logic [255:0]  writer_high;
  logic          writer_take;
  logic          writer_finish;
  logic          writer_next_valid;
  logic [2:0]    writer_next_port;
  logic          writer_next_beat;
  logic          collide;
  logic [1:0][7:0] busy_before;
  logic [1:0]    upper_before;
  logic [2:0]    delay;
  logic          busy_then;
  logic          upper_then;
  logic          waited;
  logic          beat_done;
  logic          activate;
  logic [1:0]    rsp_owed;
  logic [1:0]    rsp_returned;
  logic [2:0]    rsp_pool;
  logic [2:0]    lines_held;
  logic [7:0][2:0] snp_owed;
  logic [7:0][2:0] snp_held;
  logic [7:0][2:0] snp_held_next;
  logic [2:0]    snp_rotate;
  logic          snp_pick_valid;
  logic [2:0]    snp_pick_port;
  logic [7:0]    read_first;
  logic [7:0][2:0] unread;
  logic [7:0][2:0] unread_next;
  logic [1:0]    excess;
  logic [1:0]    excess_next;
  logic [7:0][1:0] taken_now;
  logic [7:0][1:0] taken_first;
  logic [7:0][2:0] untaken;
  logic [7:0][2:0] untaken_next;
  logic [1:0]    reply_excess;
  logic [1:0]    reply_excess_next;
  logic [2:0]    rsp_back;

  // Register the link inputs
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      req_seen <= 1'b0;
      ack <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      req_seen <= rpl_rx_linkactivereq;
      ack <= req_seen;
      rx_valid <= rpl_rx_valid & ack;
    end
  end

  always_ff @(posedge clk_quarter) begin
    rx_hdr <= ntf_t'(rpl_rx_hdr);
  end

  // Keep a line until the writer has taken it. Only CompData carries a line,
  // and each keeps its response credit until it is written, so besides the
  // line at the writer at most two wait, one in the input register and one
  // in the spare register.
  assign rx_capture = rpl_rx_valid & rpl_rx_data_valid;

  always_ff @(posedge clk_quarter) begin
    if (rx_capture) begin
      rx_data <= rpl_rx_data;
    end
  end

  // Discard every message for a port in reset. A discarded CompData line
  // returns its response credit at once.
  assign rx_stopped = stopped[rx_hdr.port];
  assign rx_compdata = rx_valid & (rx_hdr.kind == NK_COMPDATA) & ~rx_stopped;
  assign rx_dropped = rx_valid & (rx_hdr.kind == NK_COMPDATA) & rx_stopped;
  assign rx_direct = rx_valid & (rx_hdr.kind != NK_COMPDATA);
  assign rx_reply = rx_direct & (rx_hdr.kind != NK_SNOOP);
  assign rx_queued = rx_direct & ~rx_stopped & (rx_hdr.kind inside {NK_COMP, NK_DBIDGRANT, NK_COMPDBIDGRANT});

  // Take the home's answer to a port reset
  always_comb begin
    reset_done = 8'd0;
    reset_done[rx_hdr.port] = rx_valid & (rx_hdr.kind == NK_RESETDONE);
  end

  // Show which ports have a line at the writer
  always_comb begin
    writer_busy = 8'd0;
    if (writer_valid) begin
      writer_busy[writer_info.port] = 1'b1;
    end
    if (held_valid) begin
      writer_busy[held_info.port] = 1'b1;
    end
    if (spare_valid) begin
      writer_busy[spare_info.port] = 1'b1;
    end
  end
  assign rx_info.port = rx_hdr.port;
  assign rx_info.fields = rx_hdr[28:0];

  // Queue CompData for the writer, the spare line first, since it is older
  // than the line in the input register
  assign rx_line_valid = held_valid | rx_compdata;
  assign rx_line_info = held_valid ? held_info : rx_info;
  assign source_valid = spare_valid | rx_line_valid;
  assign source_info = spare_valid ? spare_info : rx_line_info;
  assign source_data = spare_valid ? spare_data : rx_data;
  assign beat_done = |return_done;
  assign writer_finish = writer_valid & writer_beat & beat_done;
  assign writer_take = source_valid & (~writer_valid | writer_finish);
  assign rx_line_left = rx_line_valid & ~(writer_take & ~spare_valid);

  // Move a waiting line to the spare register when the next line arrives
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      held_valid <= rx_line_left & ~rx_capture;
      spare_valid <= (spare_valid & ~writer_take) | (rx_line_left & rx_capture);
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rx_compdata) begin
      held_info <= rx_info;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rx_line_left && rx_capture) begin
      spare_info <= rx_line_info;
      spare_data <= rx_data;
    end
  end

  // Write half 0 into macro 0, then half 1 into macro 1
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      writer_valid <= 1'b0;
      writer_beat <= 1'b0;
    end else if (writer_take) begin
      writer_valid <= 1'b1;
      writer_beat <= 1'b0;
    end else if (writer_finish) begin
      writer_valid <= 1'b0;
    end else if (writer_valid && beat_done) begin
      writer_beat <= 1'b1;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (writer_take) begin
      writer_info <= source_info;
      return_data <= source_data[255:0];
      writer_high <= source_data[511:256];
    end else if (writer_valid && !writer_beat && beat_done) begin
      return_data <= writer_high;
    end
  end

  assign return_line = writer_info.fields[23:18];
  assign return_macro = writer_beat;

  // Offer the beat in the first half of the next quarter cycle. A return
  // write beats a drain read of the same macro and costs the drain a retry,
  // so a new beat waits one quarter cycle for such a drain.
  assign writer_next_valid = writer_take | (writer_valid & ~writer_finish);
  assign writer_next_port = writer_take ? source_info.port : writer_info.port;
  assign writer_next_beat = ~writer_take & (writer_beat | (writer_valid & beat_done));

  // Find the drain read that the beat would meet at its pair
  // A pair performs a drain read DRAIN_DELAY half_clk cycles after the notch
  // launched it, so the beat meets the read launched that much earlier. Half 0 of
  // a drain slot is launched at its closing quarter_clk edge and half 1 at the
  // middle edge after it, so even delays meet half 0 and odd ones half 1.
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      busy_before <= '0;
    end else begin
      busy_before <= {busy_before[0], drain_busy};
    end
  end

  always_ff @(posedge clk_quarter) begin
    upper_before <= {upper_before[0], drain_upper};
  end

  assign delay = DRAIN_DELAY[writer_next_port];

  always_comb begin
    case (2'((delay + 3'd1) >> 1))
      2'd0: begin
        busy_then = drain_busy[writer_next_port];
        upper_then = drain_upper;
      end
      2'd1: begin
        busy_then = busy_before[0][writer_next_port];
        upper_then = upper_before[0];
      end
      default: begin
        busy_then = busy_before[1][writer_next_port];
        upper_then = upper_before[1];
      end
    endcase
  end

  // Hold the beat back for that read on its first offer only. A beat that was
  // held back or turned away takes the macro at its next offer, and the drain
  // reads its line again, so that a steady drain cannot delay the beat for long.
  assign waited = writer_valid & ~beat_done;
  assign collide = busy_then & ((upper_then == writer_next_beat) ^ ~delay[0]) & ~waited;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      return_valid <= 8'd0;
    end else begin
      return_valid <= 8'd0;
      if (late_half && writer_next_valid && !collide) begin
        return_valid[writer_next_port] <= 1'b1;
      end
    end
  end

  // Notify the partition: direct messages at the middle edge, written
  // CompData at the quarter edge
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      ntf_valid <= 8'd0;
    end else begin
      ntf_valid <= 8'd0;
      if (!late_half && rx_direct && !rx_stopped && rx_hdr.kind != NK_RESETDONE) begin
        ntf_valid[rx_hdr.port] <= 1'b1;
      end
      if (late_half && writer_finish && !stopped[writer_info.port]) begin
        ntf_valid[writer_info.port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (late_half) begin
      ntf <= {writer_info.port, 96'd0, writer_info.fields};
    end else begin
      ntf <= rx_hdr;
    end
  end

  // Keep a read served in the first half of the quarter cycle
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      read_first <= 8'd0;
    end else begin
      read_first <= read_done & {8{~late_half}};
    end
  end

  // Register the partitions' takes beside the notifications, and keep the
  // takes of the first half of the quarter cycle
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      taken_now <= '0;
      taken_first <= '0;
    end else begin
      taken_now <= reply_taken;
      for (int p = 0; p < 8; p++) begin
        taken_first[p] <= late_half ? 2'd0 : taken_now[p];
      end
    end
  end

  // Count direct messages sent to each partition that it has not taken
  // A message beyond REPLY_LINES keeps its response credit until its port
  // takes one, so that at most REPLY_DEPTH messages wait in a reply queue.
  always_comb begin
    reply_excess = 2'd0;
    reply_excess_next = 2'd0;
    for (int p = 0; p < 8; p++) begin
      untaken_next[p] = untaken[p] + 3'(rx_queued && rx_hdr.port == 3'(p))
                      - 3'(taken_first[p]) - 3'(taken_now[p]);
      if (stopped[p]) begin
        untaken_next[p] = 3'd0;
      end
      if (untaken[p] > REPLY_LINES) begin
        reply_excess = reply_excess + 2'(untaken[p] - REPLY_LINES);
      end
      if (untaken_next[p] > REPLY_LINES) begin
        reply_excess_next = reply_excess_next + 2'(untaken_next[p] - REPLY_LINES);
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      untaken <= '0;
    end else begin
      untaken <= untaken_next;
    end
  end

  // Count written CompData lines whose read the pair has not served
  // A line beyond READ_LINES keeps its response credit until a read of its
  // port is served, so that at most four lines of one port wait for reads.
  always_comb begin
    excess = 2'd0;
    excess_next = 2'd0;
    for (int p = 0; p < 8; p++) begin
      unread_next[p] = unread[p] + 3'(writer_finish && writer_info.port == 3'(p))
                     - 3'(read_first[p]) - 3'(read_done[p]);
      if (stopped[p]) begin
        unread_next[p] = 3'd0;
      end
      if (unread[p] > READ_LINES) begin
        excess = excess + 2'(unread[p] - READ_LINES);
      end
      if (unread_next[p] > READ_LINES) begin
        excess_next = excess_next + 2'(unread_next[p] - READ_LINES);
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      unread <= '0;
    end else begin
      unread <= unread_next;
    end
  end

  // Count snoops that each port holds until their responses leave
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      snp_held_next[p] = snp_held[p] + 3'(rx_direct && !rx_stopped && rx_hdr.kind == NK_SNOOP && rx_hdr.port == 3'(p))
                       - 3'(snoop_sent && snoop_sent_port == 3'(p));
      if (stopped[p]) begin
        snp_held_next[p] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      snp_held <= '0;
    end else begin
      snp_held <= snp_held_next;
    end
  end

  // Give the initial credits when the link comes up, then one back for
  // every message handled. A credit returned in a cycle is given in the same
  // cycle, so that the loop stays at three quarter cycles. A snoop that its port
  // still holds keeps its credit across a new activation, and the credit
  // returns when the response leaves.
  assign activate = req_seen & ~ack;
  assign rsp_back = 3'(rx_reply) + 3'(writer_finish) + 3'(rx_dropped) + 3'(excess) - 3'(excess_next)
                  + 3'(reply_excess) - 3'(reply_excess_next);
  assign rsp_returned = rsp_back[1:0];
  assign rsp_pool = 3'(rsp_owed) + 3'(rsp_returned);

  // Keep the credits of lines still waiting for the writer across a new
  // activation, since each returns its credit once it is written
  assign lines_held = 3'(writer_valid) + 3'(held_valid) + 3'(spare_valid) + 3'(rx_compdata) - 3'(writer_finish);

  always_comb begin
    snp_pick_valid = 1'b0;
    snp_pick_port = snp_rotate;
    for (int i = 7; i >= 0; i--) begin
      if (snp_owed[3'(snp_rotate + 3'(i))] != 3'd0) begin
        snp_pick_valid = 1'b1;
        snp_pick_port = 3'(snp_rotate + 3'(i));
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n || !req_seen) begin
      rsp_owed <= 2'd0;
      snp_owed <= '0;
      snp_rotate <= 3'd0;
      rsp_give <= 1'b0;
      snp_give <= 1'b0;
    end else if (activate) begin
      rsp_owed <= 2'(3'(RSP_CREDITS) - 3'(excess_next) - 3'(reply_excess_next) - lines_held);
      for (int p = 0; p < 8; p++) begin
        snp_owed[p] <= credits_void[p] ? 3'd0 : 3'(RPL_SNP_CREDITS) - snp_held_next[p];
      end
    end else begin
      rsp_give <= rsp_pool != 3'd0;
      rsp_owed <= 2'(rsp_pool - 3'(rsp_pool != 3'd0));
      snp_give <= snp_pick_valid;
      if (snp_pick_valid) begin
        snp_rotate <= snp_pick_port + 3'd1;
      end
      // The home voids a port's snoop credits at its port reset message and
      // gets all 4 again with the answer
      for (int p = 0; p < 8; p++) begin
        if (reset_done[p]) begin
          snp_owed[p] <= 3'(RPL_SNP_CREDITS);
        end else if (credits_void[p]) begin
          snp_owed[p] <= 3'd0;
        end else begin
          snp_owed[p] <= snp_owed[p] + 3'(snoop_sent && snoop_sent_port == 3'(p)) - 3'(snp_pick_valid && snp_pick_port == 3'(p));
        end
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    rpl_rx_snpcrd_port <= snp_pick_port;
  end

  // Drop the acknowledge and the credits in the first quarter cycle of a reset
  assign rpl_rx_linkactiveack = ack & rst_quarter_n;
  assign rpl_rx_rspcrd = rsp_give & rst_quarter_n;
  assign rpl_rx_snpcrd = snp_give & rst_quarter_n;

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

  // Check that the response credits bound the waiting lines
  compdata_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
    !(rx_compdata && held_valid));
  spare_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
    !(rx_line_left && rx_capture && spare_valid && !writer_take));

  // Check that no port has more than four unread lines, and no more
  // untaken messages than its reply queue holds
  for (genvar p = 0; p < 8; p++) begin : g_unread
    snoop_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
      snp_held[p] <= 3'(RPL_SNP_CREDITS));
    unread_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
      unread[p] <= 3'd4);
    untaken_overflow: assert property (@(posedge clk_quarter) disable iff (!reset_seen || rst_quarter_n !== 1'b1)
      untaken[p] <= 3'(REPLY_DEPTH));
  end
`endif

endmodule
