// Ballet-CSA reference model and scoreboard
`timescale 1ns/1ps

package csa_scoreboard;

  import csa_pkg::*;
  import csa_tb_pkg::*;

  // Run state
  real    period_ns = 1.25;
  bit     checks_on = 0;
  int     errors = 0;
  string  first_error = "";
  bit     finished = 0;
  int     debug_port = -1;

  // Reset of the adapter as the testbench applies it
  bit      core_in_reset = 0;
  longint  reset_first_cycle = 0;
  realtime reset_first_ns = 0;
  longint  tx_ack_low_cycle[PORTS];
  longint  rpl_ack_low_cycle = 0;
  longint  abandon_cycles[PORTS][$];

  // Port disables, as the fabric and the home see them
  bit      port_down[PORTS];
  int      disable_falls[PORTS];
  longint  disable_fall_cycle[PORTS];
  int      home_port_resets[PORTS];
  longint  home_port_reset_cycle[PORTS];
  int      home_resets_done[PORTS];
  longint  home_done_cycle[PORTS];
  int      disable_low_last[PORTS];
  int      disable_low_shortest = 0;

  // Last partial write of each port on the replay link
  longint  home_partial_data_cycle[PORTS];
  longint  home_partial_mask_cycle[PORTS];
  int      home_partial_data_count[PORTS];

  // Partial writes whose byte enables left in the next quarter_clk cycle, and the others
  int      partial_next = 0;
  int      partial_late = 0;
  int      partial_gap_worst = 0;

  // Transactions
  txn_t     txns[MAX_TXNS];
  int       txn_count = 0;
  int       key_to_id[int];
  attempt_t attempts[PORTS][$];
  int       port_epoch[PORTS];
  int       cmd_queue[PORTS][$];

  // Home traffic in delivery order
  snoop_t snoops[256];
  sent_t  home_dat[PORTS][$];
  sent_t  home_rsp[PORTS][$];
  sent_t  home_snp[PORTS][$];
  int     dep_count[PORTS];
  int     live_count[PORTS];

  // Reference memory, keyed by line address
  logic [511:0] ref_mem[logic [41:0]];

  // Register model
  logic [31:0] reg_ctrl = CTRL_RESET;
  logic [31:0] reg_node = NODE_RESET;
  logic [31:0] reg_scratch = 0;
  int          parity_count[PORTS];
  int          retry_count[PORTS];

  // Credit return figures
  int     credit_worst = 0;
  int     credit_samples = 0;
  int     retry_waiting_worst = 0;
  longint req_arrival[PORTS][$];
  longint req_start[PORTS][$];
  longint req_credit_cycle[PORTS][$];
  int     req_latency[PORTS][$];

  // Outbound RSP flits of a port that a test logs, as cycle and opcode
  bit     rsp_log_on[PORTS];
  longint rsp_log[PORTS][$];

  // PCrdGrant figures
  longint grant_cycle[PORTS][$];
  int     grant_srcid[PORTS][$];
  longint depart_cycle[PORTS][$];
  longint rsp_zero_from[PORTS][$];
  longint rsp_zero_to[PORTS][$];
  int     pcrd_worst = 0;
  int     pcrd_samples = 0;

  // Time from the home's launch of a Comp or write grant to its RSP flit at the fabric
  int     comp_wait_worst = 0;
  int     grant_wait_worst = 0;
  int     comp_wait_count = 0;

  // Drain figures
  longint drain_ready[$];
  longint drain_depart[$];
  real    drain_figure = 0.0;
  int     drain_lines = 0;

  // Write queue fill per partition, from the probes bound into the RTL
  int queue_probes = 0;
  int queue_fill_worst[PORTS];
  int queue_full_arrivals[PORTS];
  logic [3:0] queue_full_free[PORTS];

  // Fabric controls
  bit fab_link_on[PORTS];
  bit fab_pause[PORTS];
  int fab_dat_mode[PORTS];
  int fab_dat_hold[PORTS];
  int fab_dat_phase[PORTS];
  int fab_dat_period[PORTS];
  int fab_rsp_lag = 1;
  bit fab_coherent[PORTS];
  int fab_coherent_lines = 16;
  int fab_max_outstanding[PORTS];
  int fab_ack_delay = 1;
  bit fab_bad_snoop_parity[PORTS];
  int fab_tx_ack_lag[PORTS];
  int fab_rx_keep[PORTS];
  int fab_dat_quota[PORTS];
  bit fab_stray_dat[PORTS];
  bit fab_rsp_hold[PORTS];
  bit fab_snp_hold[PORTS];
  bit fab_dat_credit_hold[PORTS];
  int fab_dat_credit_release[PORTS];
  int fab_snoop_delay[PORTS];

  // Inbound link taken down and up by the fabric, and DAT credits given one at a time
  bit fab_rx_cycle[PORTS];
  int fab_relinks[PORTS];
  bit fab_dat_credit_one[PORTS];

  // Home controls
  bit home_link_on = 0;
  bit home_hold_req_credits = 0;
  bit home_hold_rsp_credits = 0;
  int home_rsp_release = 0;
  bit home_quick_credits = 0;
  bit home_mask_next = 0;
  bit home_rx_bounce = 0;
  int home_rx_bounces = 0;
  bit home_hold_while_snoop = 0;
  int home_delay_min = 1;
  int home_delay_max = 3;
  bit home_random_resperr = 0;
  logic [47:0] home_snoop_addr[$];
  int home_snoop_port[$];
  int home_snoop_opcode[$];
  bit home_ack_snoop = 0;
  bit home_hold_answers = 0;
  int home_req_release = 0;
  bit home_hold_compdata[PORTS];
  int home_compdata_release[PORTS];
  bit home_hold_replies[PORTS];
  int home_reply_release[PORTS];

  // Reporting
  function automatic longint now_cycle();
    return longint'($realtime / period_ns + 0.5);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 12) $display("%0t ns cycle %0d: ERROR %s", $realtime, now_cycle(), message);
  endfunction

  function automatic void trace(int port, string message);
    if (debug_port == port || (debug_port == 8 && port < 8)) $display("cycle %0d port %0d: %s", now_cycle(), port, message);
  endfunction

  function automatic void init();
    for (int p = 0; p < PORTS; p++) begin
      port_epoch[p] = 0;
      dep_count[p] = 0;
      parity_count[p] = 0;
      retry_count[p] = 0;
      fab_link_on[p] = 1;
      fab_pause[p] = 0;
      fab_dat_mode[p] = 0;
      fab_dat_hold[p] = 0;
      fab_dat_phase[p] = -1;
      fab_dat_period[p] = 4;
      fab_coherent[p] = 0;
      fab_max_outstanding[p] = 48;
      live_count[p] = 0;
      fab_bad_snoop_parity[p] = 0;
      fab_tx_ack_lag[p] = 2;
      fab_rx_keep[p] = 0;
      fab_dat_quota[p] = -1;
      fab_stray_dat[p] = 0;
      fab_rsp_hold[p] = 0;
      fab_snp_hold[p] = 0;
      fab_dat_credit_hold[p] = 0;
      fab_dat_credit_release[p] = 0;
      fab_snoop_delay[p] = 0;
      fab_rx_cycle[p] = 0;
      fab_relinks[p] = 0;
      fab_dat_credit_one[p] = 0;
      home_hold_compdata[p] = 0;
      home_compdata_release[p] = 0;
      home_hold_replies[p] = 0;
      home_reply_release[p] = 0;
      tx_ack_low_cycle[p] = 0;
      port_down[p] = 0;
      disable_falls[p] = 0;
      disable_fall_cycle[p] = -1;
      home_port_resets[p] = 0;
      home_port_reset_cycle[p] = -1;
      home_resets_done[p] = 0;
      home_done_cycle[p] = -1;
      disable_low_last[p] = 0;
      home_partial_data_cycle[p] = -1;
      home_partial_mask_cycle[p] = -1;
      home_partial_data_count[p] = 0;
    end
    for (int t = 0; t < 256; t++) snoops[t].active = 0;
    clear_line_holders();
  endfunction

  function automatic int make_key(int port, int srcid, int txnid);
    return (port << 16) | ((srcid & 127) << 8) | (txnid & 255);
  endfunction

  // Create a transaction for a requester
  function automatic int new_txn(int port, int srcid, int opcode, logic [47:0] addr,
                                 logic [511:0] data = '0, logic [63:0] be = '1,
                                 bit expcompack = 0, int txnid = -1);
    int id;
    if (txn_count >= MAX_TXNS) begin
      fail("transaction store full");
      return 0;
    end
    id = txn_count++;
    txns[id] = '{default: 0};
    txns[id].port = port;
    txns[id].srcid = srcid;
    txns[id].opcode = opcode;
    txns[id].cls = opcode_class(opcode);
    txns[id].addr = addr;
    txns[id].size = 6;
    txns[id].data = data;
    txns[id].be = be;
    txns[id].expcompack = expcompack;
    txns[id].txnid = txnid;
    txns[id].fixed_txnid = (txnid >= 0);
    txns[id].epoch = port_epoch[port];
    txns[id].dbid = -1;
    txns[id].home_line = -1;
    txns[id].attempt = -1;
    return id;
  endfunction

  function automatic void push_txn(int id);
    cmd_queue[txns[id].port].push_back(id);
  endfunction

  function automatic int find_txn(int port, int srcid, int txnid);
    int key;
    key = make_key(port, srcid, txnid);
    if (key_to_id.exists(key)) return key_to_id[key];
    return -1;
  endfunction

  function automatic void close_if_done(int id);
    int key;
    if (!(txns[id].fabric_done && txns[id].home_done) && !txns[id].abandoned) return;
    key = make_key(txns[id].port, txns[id].srcid, txns[id].txnid);
    if (key_to_id.exists(key) && key_to_id[key] == id) key_to_id.delete(key);
  endfunction

  // Abandon every transaction of a port after a reset of the adapter. A port disable keeps the
  // keys until the home has its port reset message, because the port's messages granted before
  // the disable still reach the home and must be found there.
  function automatic void abandon_port(int port, bit keep_keys = 0);
    for (int id = 0; id < txn_count; id++) begin
      if (txns[id].port == port && txns[id].issued && !txns[id].abandoned &&
          !(txns[id].fabric_done && txns[id].home_done)) begin
        if (!txns[id].fabric_done) live_count[port]--;
        txns[id].abandoned = 1;
        line_freed(id, now_cycle());
        if (!keep_keys) close_if_done(id);
      end
    end
    port_epoch[port]++;
    abandon_cycles[port].push_back(now_cycle());
    home_dat[port].delete();
    home_rsp[port].delete();
    home_snp[port].delete();
  endfunction

  // Forget the keys of a port's abandoned transactions
  function automatic void release_keys(int port);
    for (int id = 0; id < txn_count; id++)
      if (txns[id].port == port && txns[id].abandoned) close_if_done(id);
  endfunction

  // Reference memory
  function automatic logic [511:0] ref_line(logic [47:0] addr);
    logic [41:0] line_addr;
    line_addr = addr[47:6];
    if (!ref_mem.exists(line_addr)) ref_mem[line_addr] = initial_line(line_addr);
    return ref_mem[line_addr];
  endfunction

  function automatic void ref_write(logic [47:0] addr, logic [511:0] data, logic [63:0] be);
    logic [41:0] line_addr;
    line_addr = addr[47:6];
    ref_mem[line_addr] = merge_line(ref_line(addr), data, be);
  endfunction

  // Completion of a transaction at the requester
  function automatic void fabric_complete(int id);
    if (txns[id].fabric_done) begin
      fail($sformatf("port %0d srcid 0x%02h txnid 0x%02h completed twice", txns[id].port, txns[id].srcid, txns[id].txnid));
      return;
    end
    txns[id].fabric_done = 1;
    txns[id].done_cycle = now_cycle();
    if (!txns[id].abandoned) live_count[txns[id].port]--;
    close_if_done(id);
  endfunction

  function automatic void home_complete(int id);
    txns[id].home_done = 1;
    close_if_done(id);
  endfunction

  // Buffer lines held by requests, for the PCrdGrant proviso
  function automatic bit needs_line(int id);
    if (txns[id].cls == CLS_DATALESS) return txns[id].expcompack;
    return 1;
  endfunction

  function automatic void line_freed(int id, longint cycle);
    if (txns[id].line_free == 0) txns[id].line_free = cycle;
  endfunction

  // Holding intervals of one port: from acceptance, or from the grant of a resent request
  function automatic void line_intervals(int port, ref longint from_cycle[$], ref longint to_cycle[$]);
    from_cycle.delete();
    to_cycle.delete();
    for (int id = 0; id < txn_count; id++) begin
      if (txns[id].port != port || txns[id].attempt < 0 || !needs_line(id)) continue;
      if (attempts[port][txns[id].attempt].retried) continue;
      from_cycle.push_back(attempts[port][txns[id].attempt].reissue ? txns[id].grant_cycle : attempts[port][txns[id].attempt].cycle);
      to_cycle.push_back((txns[id].line_free == 0) ? 64'h7FFF_FFFF_FFFF_FFFF : txns[id].line_free);
    end
  endfunction

  function automatic int lines_held(longint at, ref longint from_cycle[$], ref longint to_cycle[$]);
    int count;
    count = 0;
    foreach (from_cycle[k]) if (from_cycle[k] <= at && to_cycle[k] > at) count++;
    return count;
  endfunction

  // Buffer lines named by request headers, for the check that no two transfers share a line
  int line_holder[PORTS][LINES];

  // Buffer lines held by snoops, from the SNP flit until the requester sends SnpResp or the
  // SnpRespData leaves on the replay link. A free cycle of 0 means still held.
  longint snoop_from[PORTS][LINES][$];
  longint snoop_to[PORTS][LINES][$];
  int     snoop_epoch[PORTS][LINES][$];
  int     snoop_place[256];
  int     snoop_lines_worst[PORTS];

  // Requests of each port that need a line, kept until long after their line is free
  int     line_users[PORTS][$];

  function automatic void clear_line_holders();
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LINES; l++) begin
        line_holder[p][l] = -1;
        snoop_from[p][l].delete();
        snoop_to[p][l].delete();
        snoop_epoch[p][l].delete();
      end
      line_users[p].delete();
      snoop_lines_worst[p] = 0;
    end
    for (int t = 0; t < 256; t++) snoop_place[t] = -1;
  endfunction

  function automatic void line_user(int port, int id);
    if (needs_line(id)) line_users[port].push_back(id);
  endfunction

  // Requests of a port that hold a line at a cycle, one of them left out
  function automatic int request_lines_at(int port, longint at, int self);
    int count;
    count = 0;
    for (int k = line_users[port].size() - 1; k >= 0; k--) begin
      int id;
      longint from_cycle;
      longint to_cycle;
      id = line_users[port][k];
      if (txns[id].line_free != 0 && txns[id].line_free + 4000 < now_cycle()) begin
        line_users[port].delete(k);
        continue;
      end
      if (id == self || txns[id].attempt < 0 || attempts[port][txns[id].attempt].retried) continue;
      from_cycle = attempts[port][txns[id].attempt].reissue ? txns[id].grant_cycle : attempts[port][txns[id].attempt].cycle;
      to_cycle = (txns[id].line_free == 0) ? 64'h7FFF_FFFF_FFFF_FFFF : txns[id].line_free;
      if (from_cycle <= at && to_cycle > at + LINE_SLACK) count++;
    end
    return count;
  endfunction

  // Snoops of a port that hold a line at a cycle
  function automatic int snoop_lines_at(int port, longint at);
    int count;
    count = 0;
    for (int l = 0; l < LINES; l++)
      foreach (snoop_from[port][l][k])
        if (snoop_epoch[port][l][k] == port_epoch[port] && snoop_from[port][l][k] <= at &&
            (snoop_to[port][l][k] == 0 || snoop_to[port][l][k] > at + LINE_SLACK)) count++;
    return count;
  endfunction

  // A line handed out must have been free: fewer than 64 others held at that cycle
  function automatic void line_count_check(int port, int line, longint at, int self, string what);
    int requests;
    int snoops_held;
    requests = request_lines_at(port, at, self);
    snoops_held = snoop_lines_at(port, at);
    if (requests + snoops_held >= LINES)
      fail($sformatf("port %0d line %0d given to %s at cycle %0d with no line free (%0d held by requests, %0d by snoops)",
                     port, line, what, at, requests, snoops_held));
  endfunction

  // A snoop names its line: no request or other snoop of the port may hold it
  function automatic void snoop_line_taken(int port, int line, int tag, longint at);
    int held;
    foreach (snoop_from[port][line][k])
      if (snoop_epoch[port][line][k] == port_epoch[port] && snoop_to[port][line][k] == 0)
        fail($sformatf("port %0d line %0d given to the snoop of 0x%012h while the snoop issued at cycle %0d still held it",
                       port, line, snoops[tag].addr, snoop_from[port][line][k]));
    line_count_check(port, line, at, -1, $sformatf("the snoop of 0x%012h", snoops[tag].addr));
    snoop_from[port][line].push_back(at);
    snoop_to[port][line].push_back(0);
    snoop_epoch[port][line].push_back(port_epoch[port]);
    snoop_place[tag] = port * LINES * 4096 + line * 4096 + snoop_from[port][line].size() - 1;
    held = snoop_lines_at(port, at);
    if (held > snoop_lines_worst[port]) snoop_lines_worst[port] = held;
  endfunction

  // A snoop's line is free again, found by its home tag or, for SnpResp, by its line
  function automatic void snoop_tag_freed(int tag, longint at);
    int port;
    int line;
    int k;
    if (snoop_place[tag] < 0) return;
    port = snoop_place[tag] / (LINES * 4096);
    line = (snoop_place[tag] / 4096) % LINES;
    k = snoop_place[tag] % 4096;
    if (snoop_to[port][line][k] == 0) snoop_to[port][line][k] = at;
    snoop_place[tag] = -1;
  endfunction

  function automatic void snoop_line_freed(int port, int line, longint at);
    foreach (snoop_from[port][line][k])
      if (snoop_to[port][line][k] == 0) begin
        snoop_to[port][line][k] = at;
        return;
      end
  endfunction

  // Whether an earlier request of the port still held a line at a given cycle. A line
  // counts as held until the cycle in which the testbench saw it freed, plus a few
  // cycles for the flit and register stages between the port and the testbench.
  function automatic int line_held_by(int port, int line, longint at, int self);
    int holder;
    holder = line_holder[port][line];
    if (holder < 0 || holder == self) return -1;
    if (txns[holder].abandoned || txns[holder].epoch != port_epoch[port]) return -1;
    if (txns[holder].line_free != 0 && txns[holder].line_free <= at + LINE_SLACK) return -1;
    return holder;
  endfunction

  // A request header names its line: no other open request of the port may hold it
  function automatic void line_taken(int port, int line, int id, longint accepted);
    int holder;
    holder = line_held_by(port, line, accepted, id);
    if (holder >= 0)
      fail($sformatf("port %0d line %0d given to %s while %s still held it", port, line, txn_text(id), txn_text(holder)));
    foreach (snoop_from[port][line][k])
      if (snoop_epoch[port][line][k] == port_epoch[port] && (snoop_to[port][line][k] == 0 || snoop_to[port][line][k] > accepted + LINE_SLACK))
        fail($sformatf("port %0d line %0d given to %s at cycle %0d while the snoop issued at cycle %0d held it until %0s",
                       port, line, txn_text(id), accepted, snoop_from[port][line][k],
                       (snoop_to[port][line][k] == 0) ? "now" : $sformatf("cycle %0d", snoop_to[port][line][k])));
    line_count_check(port, line, accepted, id, txn_text(id));
    line_holder[port][line] = id;
  endfunction

  // Quiet when every issued transaction has finished
  function automatic int open_count();
    int count;
    count = 0;
    for (int id = 0; id < txn_count; id++) begin
      if (txns[id].abandoned) continue;
      if (!(txns[id].fabric_done && txns[id].home_done)) count++;
    end
    for (int p = 0; p < PORTS; p++) count += cmd_queue[p].size();
    return count;
  endfunction

  function automatic string txn_text(int id);
    return $sformatf("port %0d srcid 0x%02h txnid 0x%02h %s addr 0x%012h (issued %0b dbid %0d data %0b comp %0b halves %0b departed %0b home %0b retry %0b)",
                     txns[id].port, txns[id].srcid, txns[id].txnid, opcode_name(txns[id].opcode), txns[id].addr,
                     txns[id].issued, txns[id].dbid, txns[id].data_sent, txns[id].got_comp, txns[id].got_half,
                     txns[id].departed, txns[id].home_done, txns[id].waiting_grant);
  endfunction

  function automatic void report_open();
    int shown;
    shown = 0;
    for (int id = 0; id < txn_count && shown < 6; id++) begin
      if (txns[id].abandoned) continue;
      if (!(txns[id].fabric_done && txns[id].home_done)) begin
        $display("  open: %s", txn_text(id));
        shown++;
      end
    end
  endfunction

  // Check the departure order of accepted requests
  function automatic void check_order();
    for (int p = 0; p < PORTS; p++) begin
      int last_line[logic [42:0]];
      int last_id[int];
      int epoch;
      epoch = -1;
      foreach (attempts[p][k]) begin
        attempt_t a;
        int id;
        logic [42:0] line_key;
        int order_key;
        a = attempts[p][k];
        id = a.id;
        if (a.epoch != epoch) begin
          last_line.delete();
          last_id.delete();
          epoch = a.epoch;
        end
        if (a.retried) continue;
        if (!a.departed) begin
          if (!txns[id].abandoned && a.epoch == port_epoch[p])
            fail($sformatf("accepted request never left on the replay link: %s", txn_text(id)));
          continue;
        end
        line_key = {txns[id].ns, txns[id].addr[47:6]};
        order_key = ordering_of(txns[id].srcid);
        if (last_line.exists(line_key) && last_line[line_key] > a.dep_seq)
          fail($sformatf("port %0d: same-line requests left out of acceptance order (%s)", p, txn_text(id)));
        if (last_id.exists(order_key) && last_id[order_key] > a.dep_seq)
          fail($sformatf("port %0d: same-ID requests left out of acceptance order (%s)", p, txn_text(id)));
        last_line[line_key] = a.dep_seq;
        last_id[order_key] = a.dep_seq;
      end
      check_entries(p);
    end
  endfunction

  // Table entries, generations and tags as the request headers show them. An entry changes its
  // generation at each reuse, holds one request from acceptance until its header leaves, and a
  // tag names the youngest older request of the same line that is still open.
  function automatic void check_entries(int port);
    int  last_user[int];
    int  open_line[logic [42:0]];
    int  epoch;
    epoch = -1;
    foreach (attempts[port][k]) begin
      attempt_t a;
      int id;
      int entry;
      logic [42:0] line_key;
      a = attempts[port][k];
      id = a.id;
      if (a.epoch != epoch) begin
        last_user.delete();
        open_line.delete();
        epoch = a.epoch;
      end
      if (a.retried || !a.departed) continue;
      entry = txns[id].hdr_entry;
      line_key = {txns[id].ns, txns[id].addr[47:6]};

      // Reuse of an entry
      if (last_user.exists(entry)) begin
        int older;
        older = last_user[entry];
        if (txns[older].hdr_gen == txns[id].hdr_gen)
          fail($sformatf("port %0d entry %0d reused with the same generation %0d: %s", port, entry, txns[id].hdr_gen, txn_text(id)));
        if (txns[older].depart_at > a.cycle)
          fail($sformatf("port %0d entry %0d taken at cycle %0d while its request left only at %0d: %s",
                         port, entry, a.cycle, txns[older].depart_at, txn_text(id)));
      end
      last_user[entry] = id;

      // Tag against the youngest older request of the same line
      if (open_line.exists(line_key)) begin
        int older;
        older = open_line[line_key];
        if (txns[older].depart_at > a.cycle + 8) begin
          if (!txns[id].hdr_tag_valid || txns[id].hdr_tag_entry != txns[older].hdr_entry || txns[id].hdr_tag_gen != txns[older].hdr_gen)
            fail($sformatf("port %0d request tagged %0b entry %0d gen %0d, the older request of its line is entry %0d gen %0d: %s",
                           port, txns[id].hdr_tag_valid, txns[id].hdr_tag_entry, txns[id].hdr_tag_gen,
                           txns[older].hdr_entry, txns[older].hdr_gen, txn_text(id)));
        end else if (txns[older].depart_at + 8 < a.cycle && txns[id].hdr_tag_valid) begin
          fail($sformatf("port %0d request tagged with entry %0d although no older request of its line was open: %s",
                         port, txns[id].hdr_tag_entry, txn_text(id)));
        end
      end else if (txns[id].hdr_tag_valid) begin
        fail($sformatf("port %0d request tagged with entry %0d without an older request of its line: %s", port, txns[id].hdr_tag_entry, txn_text(id)));
      end
      open_line[line_key] = id;
    end
  endfunction

  // Last cycle before a given one in which the fabric of a port abandoned its transactions
  function automatic longint abandon_before(int port, longint at);
    longint last;
    last = -1;
    foreach (abandon_cycles[port][k]) if (abandon_cycles[port][k] <= at) last = abandon_cycles[port][k];
    return last;
  endfunction

  // Whether the port's P-credit queue was full when a flit arrived
  function automatic bit pcredit_full(int port, longint arrival);
    int waiting;
    longint since;
    since = abandon_before(port, arrival);
    waiting = 0;
    foreach (attempts[port][k])
      if (attempts[port][k].retried && attempts[port][k].cycle < arrival && attempts[port][k].cycle > since) waiting++;
    foreach (grant_cycle[port][k]) if (grant_cycle[port][k] < arrival && grant_cycle[port][k] > since) waiting--;
    return waiting >= PCREDIT_DEPTH;
  endfunction

  // Records of flits of earlier cycles that wait in a cycle
  function automatic int records_waiting(ref longint retried_from[$], ref longint retried_to[$], input longint at);
    int count;
    count = 0;
    foreach (retried_from[j]) if (retried_from[j] < at && retried_to[j] > at) count++;
    return count;
  endfunction

  // Worst REQ credit return. The bound holds for a retry burst of up to 32 requests that starts
  // with an empty RetryAck store while the port holds an RSP credit, so flits after the 32nd
  // retried request of a burst are left out, and so are flits of a burst in which the port ran
  // out of RSP credits and flits that met a full P-credit queue.
  function automatic void finish_req_credits();
    for (int p = 0; p < PORTS; p++) begin
      longint retried_from[$];
      longint retried_to[$];
      longint burst_start[$];
      longint burst_end[$];
      int     burst_first[$];
      foreach (attempts[p][k]) begin
        if (attempts[p][k].retried) begin
          retried_from.push_back(attempts[p][k].cycle);
          retried_to.push_back(attempts[p][k].retry_cycle);
        end
      end

      // Join records that wait at the same time into bursts; attempts are in arrival order
      foreach (retried_from[j]) begin
        if (burst_end.size() > 0 && retried_from[j] < burst_end[$]) begin
          if (retried_to[j] > burst_end[$]) burst_end[$] = retried_to[j];
        end else begin
          burst_start.push_back(retried_from[j]);
          burst_end.push_back(retried_to[j]);
          burst_first.push_back(j);
        end
      end

      // Records waiting at once, against the 24 of the store
      foreach (retried_from[j]) begin
        int waiting;
        waiting = 0;
        foreach (retried_from[i]) if (retried_from[i] <= retried_from[j] && retried_to[i] > retried_from[j]) waiting++;
        if (waiting > retry_waiting_worst) retry_waiting_worst = waiting;
        if (waiting > RETRY_RECORDS)
          fail($sformatf("port %0d has %0d retried requests waiting for RetryAck at cycle %0d, the store holds %0d",
                         p, waiting, retried_from[j], RETRY_RECORDS));
      end

      // A REQ credit only after a cycle, from its flit's arrival on, in which the store had room.
      // The store has room while fewer than 16 records of flits of earlier cycles wait, and a
      // record waits from its flit's cycle until the cycle before its RetryAck is sent.
      foreach (req_arrival[p][k]) begin
        longint credit_at;
        bit room;
        if (req_latency[p][k] < 0) continue;
        credit_at = req_start[p][k] + req_latency[p][k];
        room = 0;
        for (longint c = req_arrival[p][k]; c < credit_at && !room; c++)
          if (records_waiting(retried_from, retried_to, c) < RETRY_CREDIT_LIMIT) room = 1;
        if (!room)
          fail($sformatf("port %0d returned the REQ credit of the flit of cycle %0d at cycle %0d, and the RetryAck store had no room in between",
                         p, req_arrival[p][k], credit_at));
      end

      foreach (req_arrival[p][k]) begin
        int in_burst;
        bit starved;
        in_burst = 0;
        starved = 0;
        foreach (burst_start[b]) begin
          if (burst_start[b] <= req_arrival[p][k] && burst_end[b] >= req_arrival[p][k]) begin
            foreach (retried_from[j]) if (j >= burst_first[b] && retried_from[j] <= req_arrival[p][k]) in_burst++;
            foreach (rsp_zero_from[p][z])
              if (rsp_zero_from[p][z] <= req_arrival[p][k] && rsp_zero_to[p][z] >= burst_start[b]) starved = 1;
          end
        end
        if (in_burst > RETRY_BURST || starved) continue;
        if (pcredit_full(p, req_arrival[p][k])) continue;
        credit_samples++;
        if (req_latency[p][k] > credit_worst) credit_worst = req_latency[p][k];
        if (req_latency[p][k] > CREDIT_RETURN_LIMIT)
          fail($sformatf("port %0d REQ credit returned %0d cycles after its flit (cycle %0d, %0d retried in its burst)",
                         p, req_latency[p][k], req_arrival[p][k], in_burst));
      end
    end
  endfunction

  // Whether the tag of attempt t names the use of attempt h's entry that follows h: that use
  // took the tagged generation and was accepted before t arrived, so t cannot hold h back.
  function automatic bit names_later_use(int port, int h, int t);
    int id;
    id = attempts[port][h].id;
    foreach (attempts[port][n]) begin
      int next;
      if (n == h || n == t || attempts[port][n].retried || !attempts[port][n].departed) continue;
      next = attempts[port][n].id;
      if (attempts[port][n].epoch == attempts[port][h].epoch &&
          txns[next].hdr_entry == txns[id].hdr_entry && txns[next].hdr_gen == txns[attempts[port][t].id].hdr_tag_gen &&
          attempts[port][n].cycle > attempts[port][h].cycle && attempts[port][n].cycle <= attempts[port][t].cycle)
        return 1;
    end
    return 0;
  endfunction

  // Cycles in which departures free their entries, in order, with the epoch of each. An entry
  // whose header leaves while an open request's tag names its other generation is held back
  // until that request's header leaves, and is freed by that departure. A request counts as
  // open from a little after its flit.
  function automatic void entry_frees(int port, ref longint free_at[$], ref bit timed[$], ref int epoch[$]);
    longint keys[$];
    int tag_holders[$];
    free_at.delete();
    timed.delete();
    epoch.delete();
    foreach (attempts[port][t])
      if (!attempts[port][t].retried && attempts[port][t].departed && txns[attempts[port][t].id].hdr_tag_valid) tag_holders.push_back(t);
    foreach (attempts[port][h]) begin
      int id;
      longint held_until;
      if (attempts[port][h].retried || !attempts[port][h].departed) continue;
      id = attempts[port][h].id;
      held_until = -1;
      foreach (tag_holders[k]) begin
        int t;
        int other;
        t = tag_holders[k];
        other = attempts[port][t].id;
        if (t != h && attempts[port][t].epoch == attempts[port][h].epoch &&
            txns[other].hdr_tag_entry == txns[id].hdr_entry && txns[other].hdr_tag_gen != txns[id].hdr_gen &&
            attempts[port][t].cycle < txns[id].depart_at + 8 && txns[other].depart_at > txns[id].depart_at && txns[other].depart_at > held_until &&
            !names_later_use(port, h, t))
          held_until = txns[other].depart_at;
      end
      keys.push_back(((held_until < 0) ? (txns[id].depart_at << 22) : ((held_until << 22) | (longint'(1) << 21))) | longint'(h));
    end
    keys.sort();
    foreach (keys[k]) begin
      int h;
      h = int'(keys[k] & 64'h1F_FFFF);
      free_at.push_back(keys[k] >> 22);
      timed.push_back(keys[k][21] == 1'b0);
      epoch.push_back(attempts[port][h].epoch);
    end
  endfunction

  // A reset lowers the links within 5 cycles of its first sampled edge and takes no flit from
  // that edge on, so a flit up to this many cycles before the fabric saw the fall may be lost
  localparam int RESET_DROP_CYCLES = 8;

  // Events of the PCrdGrant pairing, in the order in which they are taken within one cycle
  localparam int EV_ABANDON = 0;
  localparam int EV_GRANT = 1;
  localparam int EV_RECORD = 2;
  localparam int EV_FREE = 3;
  localparam int EV_ACCEPT = 4;

  // Pairing counts over all ports, for the report
  int pcrd_grants = 0;
  int pcrd_held = 0;
  int pcrd_after_free = 0;
  int pcrd_starved = 0;
  int pcrd_taken = 0;

  // Whether a grant later than the bound is excused: no line was free for its requester, or
  // the port held no RSP credit, at some cycle between the free and the grant
  function automatic bit pcrd_excused(int port, longint t_free, longint t_g, ref longint line_from[$], ref longint line_to[$]);
    for (longint t = t_free; t <= t_g; t++)
      if (lines_held(t, line_from, line_to) >= REQUEST_LINES) return 1;
    foreach (rsp_zero_from[port][z])
      if (rsp_zero_from[port][z] <= t_g && rsp_zero_to[port][z] >= t_free) return 1;
    return 0;
  endfunction

  // Whether every request line was held throughout a span of cycles
  function automatic bit lines_full(longint from_cycle, longint to_cycle, ref longint line_from[$], ref longint line_to[$]);
    for (longint t = to_cycle; t >= from_cycle; t--)
      if (lines_held(t, line_from, line_to) < REQUEST_LINES) return 0;
    return 1;
  endfunction

  // Pair every PCrdGrant with the entry reserved for it. The port records retried requesters in
  // arrival order and reserves each free entry for the oldest record in turn, so the k-th grant
  // after a reset of the port goes to the k-th record. The entries are replayed from the request
  // headers: a departure frees its entry, a tag can hold it back until a later departure, a new
  // request takes a free one, and a record takes one at once if one is free. A grant is timed
  // from the departure that freed its entry, also one that released a held-back entry, if its
  // requester was already waiting then.
  function automatic void finish_pcrd();
    pcrd_worst = 0;
    pcrd_samples = 0;
    pcrd_grants = 0;
    pcrd_held = 0;
    pcrd_after_free = 0;
    pcrd_starved = 0;
    pcrd_taken = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint free_at[$];
      bit     free_timed[$];
      int     free_epoch[$];
      bit     free_used[$];
      longint line_from[$];
      longint line_to[$];
      longint events[$];
      int     pool;
      int     epoch;
      int     waiting[$];
      longint waiting_at[$];
      longint owed_free[$];
      bit     owed_timed[$];
      bit     owed_held[$];
      int     owed_srcid[$];
      longint last_at;
      line_intervals(p, line_from, line_to);
      entry_frees(p, free_at, free_timed, free_epoch);

      // Collect the events as sortable keys of cycle, kind and index. A request that neither left
      // nor was retried took an entry, unless it came so shortly before a reset of the port that
      // the reset may have dropped it. A retried requester joins the P-credit queue only when its
      // RetryAck is taken for sending, so its record counts from the cycle before the RetryAck
      // and a request arriving in that cycle is decided with it. Before then a new request may
      // take a freed entry.
      foreach (abandon_cycles[p][x]) events.push_back((abandon_cycles[p][x] << 24) | (longint'(EV_ABANDON) << 20) | longint'(x));
      foreach (grant_cycle[p][g]) events.push_back((grant_cycle[p][g] << 24) | (longint'(EV_GRANT) << 20) | longint'(g));
      foreach (attempts[p][k]) begin
        bit dropped;
        dropped = 0;
        foreach (abandon_cycles[p][x])
          if (abandon_cycles[p][x] >= attempts[p][k].cycle && abandon_cycles[p][x] - attempts[p][k].cycle <= RESET_DROP_CYCLES) dropped = 1;
        if (attempts[p][k].retried) events.push_back((attempts[p][k].retry_cycle << 24) | (longint'(EV_RECORD) << 20) | longint'(k));
        else if (!attempts[p][k].reissue && (attempts[p][k].departed || !dropped))
          events.push_back((attempts[p][k].cycle << 24) | (longint'(EV_ACCEPT) << 20) | longint'(k));
      end
      foreach (free_at[f]) begin
        free_used.push_back(0);
        events.push_back((free_at[f] << 24) | (longint'(EV_FREE) << 20) | longint'(f));
      end
      events.sort();

      // Replay the port's entries
      pool = TXN_DEPTH;
      epoch = 0;
      last_at = 0;
      foreach (events[e]) begin
        longint at;
        int kind;
        int index;
        at = events[e] >> 24;
        kind = int'((events[e] >> 20) & 15);
        index = int'(events[e] & 20'hF_FFFF);
        last_at = at;
        case (kind)

          // A reset of the port voids every record and reservation
          EV_ABANDON: begin
            pool = TXN_DEPTH;
            epoch++;
            waiting.delete();
            waiting_at.delete();
            owed_free.delete();
            owed_timed.delete();
            owed_held.delete();
            owed_srcid.delete();
          end

          // A retried requester takes a free entry at once, else waits for one
          EV_RECORD: begin
            if (attempts[p][index].epoch == epoch) begin
              if (pool > 0) begin
                pool--;
                owed_free.push_back(at);
                owed_timed.push_back(0);
                owed_held.push_back(0);
                owed_srcid.push_back(txns[attempts[p][index].id].srcid);
              end else begin
                waiting.push_back(txns[attempts[p][index].id].srcid);
                waiting_at.push_back(at);
              end
            end
          end

          // A departure frees an entry for the oldest waiting record. A held-back entry
          // counts as freed by the departure that releases it, and its grant is timed from there.
          EV_FREE: begin
            if (!free_used[index] && free_epoch[index] == epoch) begin
              if (waiting.size() > 0) begin
                owed_free.push_back(at);
                owed_timed.push_back(waiting_at[0] <= at);
                owed_held.push_back(!free_timed[index]);
                owed_srcid.push_back(waiting.pop_front());
                void'(waiting_at.pop_front());
              end else begin
                pool++;
              end
            end
            free_used[index] = 1;
          end

          // A new request takes a free entry. While a record has no entry or waits for its
          // grant, a new request must be retried, even when the record waits for a line and
          // the request needs none.
          EV_ACCEPT: begin
            if (attempts[p][index].epoch == epoch) begin
              if (pool == 0 && owed_free.size() == 0 && waiting.size() == 0)
                take_held_back(p, at, epoch, free_at, free_timed, free_epoch, free_used, pool);
              if (pool > 0) begin
                foreach (owed_free[k])
                  if (lines_full(owed_free[k], at + LINE_SLACK, line_from, line_to)) begin
                    fail($sformatf("port %0d accepted a new request at cycle %0d while the retried requester 0x%02h waited for a line: %s",
                                   p, at, owed_srcid[k], txn_text(attempts[p][index].id)));
                    break;
                  end
                pool--;
              end else if (waiting.size() > 0) begin
                fail($sformatf("port %0d accepted a new request at cycle %0d while the retried requester 0x%02h had no entry: %s",
                               p, at, waiting[0], txn_text(attempts[p][index].id)));
                pcrd_taken++;
              end else if (owed_free.size() > 0) begin
                fail($sformatf("port %0d gave the entry freed at cycle %0d for requester 0x%02h to a new request at %0d: %s",
                               p, owed_free[$], owed_srcid[$], at, txn_text(attempts[p][index].id)));
                pcrd_taken++;
                waiting.push_front(owed_srcid.pop_back());
                waiting_at.push_front(owed_free.pop_back());
                void'(owed_timed.pop_back());
                void'(owed_held.pop_back());
              end else begin
                fail($sformatf("port %0d accepted a request at cycle %0d with every entry of its table in use", p, at));
              end
            end
          end

          // A grant goes to the oldest reservation
          default: begin
            longint t_free;
            int target;
            pcrd_grants++;
            if (owed_free.size() == 0 && waiting.size() > 0) begin
              take_held_back(p, at, epoch, free_at, free_timed, free_epoch, free_used, pool);
              if (pool > 0) begin
                pool--;
                owed_free.push_back(at);
                owed_timed.push_back(0);
                owed_held.push_back(1);
                owed_srcid.push_back(waiting.pop_front());
                void'(waiting_at.pop_front());
              end
            end
            if (owed_free.size() == 0) begin
              fail($sformatf("port %0d PCrdGrant at cycle %0d with no entry freed for a waiting requester", p, at));
              continue;
            end
            t_free = owed_free.pop_front();
            target = owed_srcid.pop_front();
            if (grant_srcid[p][index] != target)
              fail($sformatf("port %0d PCrdGrant at cycle %0d to SrcID 0x%02h, the oldest waiting requester is 0x%02h", p, at, grant_srcid[p][index], target));
            if (owed_held.pop_front()) pcrd_held++;
            if (!owed_timed.pop_front()) begin
              pcrd_after_free++;
            end else if (at - t_free > PCRDGRANT_LIMIT && pcrd_excused(p, t_free, at, line_from, line_to)) begin
              pcrd_starved++;
            end else begin
              pcrd_samples++;
              if (int'(at - t_free) > pcrd_worst) pcrd_worst = int'(at - t_free);
              if (at - t_free > PCRDGRANT_LIMIT)
                fail($sformatf("port %0d PCrdGrant %0d cycles after the departure that freed its entry (cycle %0d)", p, at - t_free, t_free));
            end
          end
        endcase
      end

      // Reservations whose grant never came
      foreach (owed_free[k])
        if (owed_timed[k] && last_at - owed_free[k] > PCRDGRANT_LIMIT && !pcrd_excused(p, owed_free[k], last_at, line_from, line_to))
          fail($sformatf("port %0d sent no PCrdGrant for the entry freed at cycle %0d", p, owed_free[k]));
    end
    $display("PCrdGrant pairing: %0d grants, %0d timed, %0d for held-back entries, %0d to requesters retried after the free, %0d without a free line or RSP credit, %0d entries taken back by new requests",
             pcrd_grants, pcrd_samples, pcrd_held, pcrd_after_free, pcrd_starved, pcrd_taken);
  endfunction

  // Take the next held-back entry of the epoch as free now. The tag that held it back may have
  // been resolved earlier than the headers show.
  function automatic void take_held_back(int port, longint at, int epoch, ref longint free_at[$], ref bit free_timed[$],
                                         ref int free_epoch[$], ref bit free_used[$], inout int pool);
    foreach (free_at[f])
      if (!free_used[f] && !free_timed[f] && free_epoch[f] == epoch && free_at[f] >= at) begin
        free_used[f] = 1;
        pool++;
        return;
      end
  endfunction

  // Lines per drain slot over the longest window with lines waiting, from a given cycle on
  function automatic void finish_drain(int slack, longint from_cycle = 0);
    int best_start;
    int best_len;
    int start;
    int ready_index;
    longint ready_sorted[$];
    longint departures[$];
    ready_sorted = drain_ready.find(x) with (x >= from_cycle);
    ready_sorted.sort();
    departures = drain_depart.find(x) with (x >= from_cycle);
    best_start = 0;
    best_len = 0;
    start = 0;
    ready_index = 0;
    for (int k = 1; k < departures.size(); k++) begin
      int ready_now;
      while (ready_index < ready_sorted.size() && ready_sorted[ready_index] + slack <= departures[k-1]) ready_index++;
      ready_now = ready_index - k;
      if (debug_port == 8 && departures[k] - departures[k-1] != 4)
        $display("drain gap: departure %0d at %0d, %0d cycles after the last, %0d lines waiting", k, departures[k], departures[k] - departures[k-1], ready_now);
      if (ready_now >= 1) begin
        if (k - start > best_len) begin
          best_len = k - start;
          best_start = start;
        end
      end else begin
        start = k;
      end
    end
    drain_lines = best_len;
    if (best_len > 0)
      drain_figure = real'(departures[best_start + best_len] - departures[best_start]) / real'(best_len);
  endfunction

endpackage
