// Ballet-CSA emulator interface block and emulated home
`timescale 1ns/1ps

module eib_home
  import csa_pkg::*;
  import csa_tb_pkg::*;
  import csa_scoreboard::*;
(
  input  logic         eib_clk,
  input  logic         rpl_tx_linkactivereq,
  output logic         rpl_tx_linkactiveack,
  input  logic         rpl_tx_valid,
  input  logic [127:0] rpl_tx_hdr,
  input  logic         rpl_tx_data_valid,
  input  logic [511:0] rpl_tx_data,
  output logic         rpl_tx_reqcrd,
  output logic         rpl_tx_rspcrd,
  output logic         rpl_rx_linkactivereq,
  input  logic         rpl_rx_linkactiveack,
  output logic         rpl_rx_valid,
  output logic [127:0] rpl_rx_hdr,
  output logic         rpl_rx_data_valid,
  output logic [511:0] rpl_rx_data,
  input  logic         rpl_rx_rspcrd,
  input  logic         rpl_rx_snpcrd,
  input  logic [2:0]   rpl_rx_snpcrd_port
);

  // Outbound replay link, adapter to home
  int  tx_state;
  int  held_req;
  int  held_rsp;
  int  owed_req;
  int  owed_rsp;
  longint due_req[$];
  longint due_rsp[$];

  // Inbound replay link, home to adapter
  int  rx_state;
  int  rx_restart;
  int  tx_lower_delay;
  longint edges;
  longint tx_ack_low_edge;
  int  rsp_credits;
  int  rsp_sent;
  int  snp_credits[PORTS];
  bit  lost;

  // Memory and directory
  logic [511:0] mem[logic [41:0]];
  bit [7:0]     sharers[logic [41:0]];
  int           owner[logic [41:0]];
  int           busy[logic [41:0]];

  // Requests in arrival order, and their progress
  int     pending[$];
  longint pending_ready[$];
  logic [511:0] write_data[int];
  bit     write_poison[int];
  int     snoops_left[int];
  int     await_data[int];
  int     await_ack[int];
  int     mask_for;
  int     directed_left;

  // Port resets: 0 running, 1 port reset taken and its answer not yet sent, 2 answered and no
  // request since
  int     reset_state_of[PORTS];
  bit     dropped[int];

  // Messages toward the adapter
  logic [127:0] out_hdr[2 * PORTS][$];
  logic [511:0] out_data[2 * PORTS][$];
  int           out_id[2 * PORTS][$];
  int           out_snp[PORTS][$];
  int           snp_turn;

  longint cycle;
  bit     enabled;

  bit           next_tx_ack;
  bit           next_req_credit;
  bit           next_rsp_credit;
  bit           next_rx_req;
  bit           next_valid;
  logic [127:0] next_hdr;
  bit           next_data_valid;
  logic [511:0] next_data;

  function automatic void error(string message);
    fail($sformatf("replay link: %s", message));
  endfunction

  function automatic logic [511:0] mem_line(logic [41:0] line_addr);
    if (!mem.exists(line_addr)) mem[line_addr] = initial_line(line_addr);
    return mem[line_addr];
  endfunction

  function automatic int line_key(int port, int line);
    return port * 64 + line;
  endfunction

  // Forget every transaction of the adapter
  function automatic void abandon_all();
    pending.delete();
    pending_ready.delete();
    write_data.delete();
    write_poison.delete();
    snoops_left.delete();
    await_data.delete();
    await_ack.delete();
    busy.delete();
    for (int q = 0; q < 2 * PORTS; q++) begin
      out_hdr[q].delete();
      out_data[q].delete();
      out_id[q].delete();
    end
    for (int p = 0; p < PORTS; p++) out_snp[p].delete();
    for (int t = 0; t < 256; t++) snoops[t].active = 0;
    mask_for = -1;
    directed_left = 0;
    owed_req = 0;
    owed_rsp = 0;
    dropped.delete();
    for (int p = 0; p < PORTS; p++) begin
      reset_state_of[p] = 0;
      port_down[p] = 0;
      release_keys(p);
    end
  endfunction

  function automatic void reset_state();
    tx_state = 0;
    held_req = 0;
    held_rsp = 0;
    due_req.delete();
    due_rsp.delete();
    rx_state = 0;
    rx_restart = 0;
    tx_lower_delay = 0;
    tx_ack_low_edge = -4;
    rsp_credits = 0;
    for (int p = 0; p < PORTS; p++) snp_credits[p] = 0;
    lost = 0;
    snp_turn = 0;
    abandon_all();
  endfunction

  initial begin
    rpl_tx_linkactiveack = 0;
    rpl_tx_reqcrd = 0;
    rpl_tx_rspcrd = 0;
    rpl_rx_linkactivereq = 0;
    rpl_rx_valid = 0;
    rpl_rx_hdr = '0;
    rpl_rx_data_valid = 0;
    rpl_rx_data = '0;
    enabled = 0;
    cycle = 0;
    edges = 0;
    rsp_sent = 0;
    mem.delete();
    sharers.delete();
    owner.delete();
    reset_state();
  end

  function automatic void link_lost();
    trace(9, $sformatf("home: replay link lost, tx %0d rx %0d", tx_state, rx_state));
    if (lost) return;
    lost = 1;
    abandon_all();
  endfunction

  // Queue a message toward the adapter
  function automatic void send_message(ntf_t message, int id, bit has_data, logic [511:0] data);
    int q;
    q = 2 * int'(message.port) + (has_data ? 1 : 0);
    out_hdr[q].push_back(message);
    out_data[q].push_back(data);
    out_id[q].push_back(id);
  endfunction

  function automatic ntf_t reply(int id, logic [2:0] kind);
    ntf_t message;
    message = '0;
    message.kind = kind;
    message.srcid = 7'(txns[id].srcid);
    message.txnid = 8'(txns[id].txnid);
    message.line = 6'(txns[id].home_line);
    message.port = 3'(txns[id].port);
    return message;
  endfunction

  // Send a snoop to one port
  function automatic void send_snoop(int port, logic [47:0] addr, int opcode, bit directed);
    int tag;
    ntf_t message;
    tag = -1;
    for (int t = 0; t < 256; t++) begin
      if (!snoops[t].active) begin
        tag = t;
        break;
      end
    end
    if (tag < 0) begin
      error("no free snoop tag");
      return;
    end
    snoops[tag] = '{default: 0};
    snoops[tag].active = 1;
    snoops[tag].port = port;
    snoops[tag].addr = addr;
    snoops[tag].opcode = opcode;
    snoops[tag].rettosrc = $urandom % 2;
    snoops[tag].epoch = port_epoch[port];
    if (directed) directed_left++;
    out_snp[port].push_back(tag);
  endfunction

  // Directory view of a line
  function automatic bit holds(logic [41:0] line_addr, int port);
    if (sharers.exists(line_addr) && sharers[line_addr][port]) return 1;
    if (owner.exists(line_addr) && owner[line_addr] == port) return 1;
    return 0;
  endfunction

  function automatic void drop_holder(logic [41:0] line_addr, int port);
    if (sharers.exists(line_addr)) sharers[line_addr][port] = 0;
    if (owner.exists(line_addr) && owner[line_addr] == port) owner[line_addr] = -1;
  endfunction

  // Snoop the other holders that a request needs
  function automatic int start_snoops(int id);
    logic [41:0] line_addr;
    int count;
    int opcode;
    bit unique_needed;
    line_addr = txns[id].addr[47:6];
    count = 0;
    case (txns[id].opcode)
      REQ_READUNIQUE, REQ_CLEANUNIQUE, REQ_MAKEUNIQUE, REQ_WRITEUNIQUEFULL, REQ_WRITEUNIQUEPTL: begin
        unique_needed = 1;
        opcode = SNP_UNIQUE;
      end
      REQ_CLEANINVALID: begin
        unique_needed = 1;
        opcode = SNP_CLEANINVALID;
      end
      REQ_MAKEINVALID: begin
        unique_needed = 1;
        opcode = SNP_MAKEINVALID;
      end
      REQ_READCLEAN: begin
        unique_needed = 0;
        opcode = SNP_CLEAN;
      end
      REQ_READONCE: begin
        unique_needed = 0;
        opcode = SNP_ONCE;
      end
      REQ_CLEANSHARED: begin
        unique_needed = 0;
        opcode = SNP_CLEANSHARED;
      end
      REQ_READSHARED, REQ_READNOSNP: begin
        unique_needed = 0;
        opcode = SNP_SHARED;
      end
      default: return 0;
    endcase
    for (int q = 0; q < PORTS; q++) begin
      if (q == txns[id].port) continue;
      if (unique_needed ? holds(line_addr, q) : (owner.exists(line_addr) && owner[line_addr] == q)) begin
        send_snoop(q, {txns[id].addr[47:6], 6'b0}, opcode, 0);
        count++;
      end
    end
    return count;
  endfunction

  // Complete a request once its snoops are answered
  function automatic void finish_request(int id);
    logic [41:0] line_addr;
    ntf_t message;
    int port;
    bit others;
    line_addr = txns[id].addr[47:6];
    port = txns[id].port;
    others = 0;
    for (int q = 0; q < PORTS; q++) if (q != port && holds(line_addr, q)) others = 1;
    case (txns[id].cls)
      CLS_READ: begin
        message = reply(id, NK_COMPDATA);
        case (txns[id].opcode)
          REQ_READUNIQUE: message.resp = ST_UC;
          REQ_READSHARED, REQ_READCLEAN: message.resp = others ? ST_SC : ST_UC;
          default: message.resp = ST_I;
        endcase
        if (home_random_resperr && txns[id].opcode == REQ_READNOSNP) message.resperr = 2'($urandom % 3);
        if (txns[id].cached) begin
          if (!sharers.exists(line_addr)) sharers[line_addr] = '0;
          sharers[line_addr][port] = 1;
          if (message.resp == ST_UC) owner[line_addr] = port;
        end
        if (mem_line(line_addr) !== ref_line(txns[id].addr))
          error($sformatf("home memory of 0x%012h differs from the reference before %s", txns[id].addr, txn_text(id)));
        txns[id].expect_data = ref_line(txns[id].addr);
        txns[id].expect_resp = message.resp;
        txns[id].expect_resperr = message.resperr;
        send_message(message, id, 1, mem_line(line_addr));
        if (txns[id].expcompack) await_ack[line_key(port, txns[id].home_line)] = id;
      end
      CLS_DATALESS: begin
        message = reply(id, NK_COMP);
        case (txns[id].opcode)
          REQ_CLEANUNIQUE, REQ_MAKEUNIQUE: begin
            message.resp = ST_UC;
            owner[line_addr] = port;
          end
          REQ_EVICT: drop_holder(line_addr, port);
          default: message.resp = ST_I;
        endcase
        txns[id].expect_resp = message.resp;
        txns[id].expect_resperr = 0;
        send_message(message, id, 0, '0);
        if (txns[id].expcompack) await_ack[line_key(port, txns[id].home_line)] = id;
      end
      CLS_WRITE_FULL: begin
        mem[line_addr] = write_data[id];
        ref_write(txns[id].addr, txns[id].data, '1);
        write_data.delete(id);
        message = reply(id, NK_COMP);
        if (home_random_resperr && txns[id].opcode == REQ_WRITENOSNPFULL) message.resperr = 2'($urandom % 3);
        txns[id].expect_resp = 0;
        txns[id].expect_resperr = message.resperr;
        send_message(message, id, 0, '0);
      end
      default: begin
        message = reply(id, (txns[id].cls == CLS_COPYBACK) ? NK_COMPDBIDGRANT : NK_DBIDGRANT);
        send_message(message, id, 0, '0);
        await_data[line_key(port, txns[id].home_line)] = id;
      end
    endcase
  endfunction

  // Whether a request holds its line after its answer
  function automatic bit keeps_line(int id);
    if (txns[id].cls == CLS_COPYBACK || txns[id].cls == CLS_PARTIAL) return 1;
    if ((txns[id].cls == CLS_READ || txns[id].cls == CLS_DATALESS) && txns[id].expcompack) return 1;
    return 0;
  endfunction

  // Start requests whose line is free, oldest first per line
  function automatic void schedule();
    bit blocked[logic [41:0]];
    int k;
    k = home_hold_answers ? pending.size() : 0;
    while (k < pending.size()) begin
      int id;
      logic [41:0] line_addr;
      id = pending[k];
      line_addr = txns[id].addr[47:6];
      if (blocked.exists(line_addr) || busy.exists(line_addr) || pending_ready[k] > cycle) begin
        blocked[line_addr] = 1;
        k++;
        continue;
      end
      pending.delete(k);
      pending_ready.delete(k);
      busy[line_addr] = id;
      snoops_left[id] = start_snoops(id);
      if (snoops_left[id] == 0) begin
        snoops_left.delete(id);
        finish_request(id);
        if (!keeps_line(id)) busy.delete(line_addr);
      end
      blocked[line_addr] = 1;
    end

    // Send directed snoops of the test on free lines
    while (home_snoop_addr.size() > 0) begin
      logic [41:0] line_addr;
      line_addr = home_snoop_addr[0][47:6];
      if (busy.exists(line_addr) || blocked.exists(line_addr) || reset_state_of[home_snoop_port[0]] != 0) break;
      busy[line_addr] = -1;
      send_snoop(home_snoop_port[0], home_snoop_addr[0], home_snoop_opcode[0], 1);
      void'(home_snoop_addr.pop_front());
      void'(home_snoop_port.pop_front());
      void'(home_snoop_opcode.pop_front());
    end
  endfunction

  // A snoop answer arrived
  function automatic void snoop_done(int tag, bit with_data, logic [511:0] data, bit poison, int resp);
    logic [41:0] line_addr;
    int id;
    line_addr = snoops[tag].addr[47:6];
    if (resp != snoops[tag].resp) error($sformatf("snoop answer Resp %0d, the requester sent %0d", resp, snoops[tag].resp));
    if (with_data) begin
      if (data !== snoops[tag].data) error($sformatf("snoop data of 0x%012h differs from what the requester sent", snoops[tag].addr));
      if (poison !== (snoops[tag].bad_parity != 0 && reg_ctrl[8])) error($sformatf("snoop data poison %0b is wrong", poison));
      mem[line_addr] = data;
      ref_write(snoops[tag].addr, snoops[tag].data, '1);
    end else if (poison !== 1'b0) begin
      error("SnpResp with poison set");
    end
    if (resp == ST_I || resp == RESP_I_PD) drop_holder(line_addr, snoops[tag].port);
    else if (resp == ST_SC || resp == RESP_SC_PD) begin
      if (owner.exists(line_addr) && owner[line_addr] == snoops[tag].port) owner[line_addr] = -1;
    end
    snoops[tag].active = 0;
    id = busy.exists(line_addr) ? busy[line_addr] : -2;
    if (id == -1) begin
      busy.delete(line_addr);
      directed_left--;
    end else if (id >= 0 && snoops_left.exists(id)) begin
      snoop_counted(id, line_addr);
    end else begin
      error($sformatf("snoop answer for 0x%012h that no request waits for", snoops[tag].addr));
    end
  endfunction

  // Count one snoop of a request as answered. A request of a port that was reset since gets
  // no answer, and only frees its line.
  function automatic void snoop_counted(int id, logic [41:0] line_addr);
    snoops_left[id]--;
    if (snoops_left[id] > 0) return;
    snoops_left.delete(id);
    if (dropped.exists(id)) begin
      dropped.delete(id);
      busy.delete(line_addr);
    end else begin
      finish_request(id);
      if (!keeps_line(id)) busy.delete(line_addr);
    end
  endfunction

  // A snoop to a port that was reset counts as answered without data, by a requester that
  // holds no line
  function automatic void snoop_void(int tag);
    logic [41:0] line_addr;
    int id;
    line_addr = snoops[tag].addr[47:6];
    snoops[tag].active = 0;
    snoop_tag_freed(tag, cycle);
    id = busy.exists(line_addr) ? busy[line_addr] : -2;
    if (id == -1) begin
      busy.delete(line_addr);
      directed_left--;
    end else if (id >= 0 && snoops_left.exists(id)) begin
      snoop_counted(id, line_addr);
    end else begin
      error($sformatf("snoop of 0x%012h to port %0d that no request waits for", snoops[tag].addr, snoops[tag].port));
    end
  endfunction

  // Abandon every transaction of one port, as the port reset message asks
  function automatic void port_reset(int port);
    int keys[$];
    logic [41:0] lines[$];
    ntf_t message;
    if (reset_state_of[port] == 1) error($sformatf("second port reset message for port %0d before the home answered the first", port));
    home_port_resets[port]++;
    home_port_reset_cycle[port] = cycle;
    trace(9, $sformatf("home: port reset of port %0d", port));

    // Requests not started yet
    for (int k = pending.size() - 1; k >= 0; k--) begin
      if (txns[pending[k]].port == port) begin
        pending.delete(k);
        pending_ready.delete(k);
      end
    end

    // Write data and CompAck that the port still owed
    foreach (await_data[key]) if (key / 64 == port) keys.push_back(key);
    foreach (keys[k]) begin
      write_data.delete(await_data[keys[k]]);
      await_data.delete(keys[k]);
    end
    keys.delete();
    foreach (await_ack[key]) if (key / 64 == port) keys.push_back(key);
    foreach (keys[k]) await_ack.delete(keys[k]);

    // Lines held for the port's requests; a request that still waits for snoops of other
    // ports keeps its line until they are answered
    foreach (busy[line_addr]) begin
      int id;
      id = busy[line_addr];
      if (id < 0 || txns[id].port != port) continue;
      if (snoops_left.exists(id)) dropped[id] = 1;
      else lines.push_back(line_addr);
    end
    foreach (lines[k]) busy.delete(lines[k]);

    // Snoops to the port, sent or not
    out_snp[port].delete();
    for (int t = 0; t < 256; t++) if (snoops[t].active && snoops[t].port == port) snoop_void(t);

    // The port's requesters hold no line
    foreach (sharers[line_addr]) sharers[line_addr][port] = 0;
    foreach (owner[line_addr]) if (owner[line_addr] == port) owner[line_addr] = -1;
    snp_credits[port] = 0;

    // Send up to two of the messages already queued for the port in some resets, then the answer
    for (int q = 2 * port; q < 2 * port + 2; q++) begin
      int keep;
      keep = ($urandom % 2 == 0) ? 0 : 2;
      while (out_hdr[q].size() > keep) begin
        void'(out_hdr[q].pop_back());
        void'(out_data[q].pop_back());
        void'(out_id[q].pop_back());
      end
    end
    message = '0;
    message.kind = HOME_RESET_DONE;
    message.port = 3'(port);
    send_message(message, -1, 0, '0);
    reset_state_of[port] = 1;
    release_keys(port);
  endfunction

  // Check a request header against what the requester sent
  task automatic take_request(hdr_t header, int port, bit data_valid, logic [511:0] data);
    int id;
    int expected_kind;
    logic [41:0] line_addr;
    if (reset_state_of[port] == 1) error($sformatf("port %0d request before the home answered its port reset", port));
    if (reset_state_of[port] == 2) reset_state_of[port] = 0;
    id = find_txn(port, header.srcid, header.txnid);
    if (id >= 0 && !txns[id].abandoned) port_down[port] = 0;
    if (id < 0) begin
      error($sformatf("port %0d request srcid 0x%02h txnid 0x%02h opcode 0x%02h that no requester has open",
                      port, header.srcid, header.txnid, header.opcode));
      return;
    end
    if (txns[id].departed) begin
      error($sformatf("request header left twice: %s", txn_text(id)));
      return;
    end
    if (txns[id].attempt < 0 || attempts[port][txns[id].attempt].retried) begin
      error($sformatf("retried request left on the replay link: %s", txn_text(id)));
      return;
    end
    case (txns[id].cls)
      CLS_READ: expected_kind = HK_READ;
      CLS_WRITE_FULL: expected_kind = HK_WRITE;
      default: expected_kind = HK_NODATA;
    endcase
    if (int'(header.kind) != expected_kind) error($sformatf("header kind %0d for %s", header.kind, txn_text(id)));
    if (int'(header.opcode) != txns[id].opcode || header.addr != txns[id].addr || int'(header.size) != txns[id].size ||
        header.ns != txns[id].ns || int'(header.memattr) != txns[id].memattr || header.excl != txns[id].excl ||
        header.expcompack != txns[id].expcompack)
      error($sformatf("header fields differ from the request: %s, header opcode 0x%02h addr 0x%012h size %0d ns %0b memattr %0d excl %0b expcompack %0b",
                      txn_text(id), header.opcode, header.addr, header.size, header.ns, header.memattr, header.excl, header.expcompack));
    if (header.resperr != 0 || header.resp != 0 || header.homtxnid != 0 || header.map != 0)
      error($sformatf("request header with nonzero response fields: %s", txn_text(id)));
    if (txns[id].cls != CLS_DATALESS || txns[id].expcompack) begin
      if (!header.has_line) error($sformatf("request header without its line: %s", txn_text(id)));
    end
    if (data_valid !== (expected_kind == HK_WRITE)) error($sformatf("rpl_tx_data_valid %0b with header kind %0d", data_valid, header.kind));
    if (expected_kind == HK_WRITE) begin
      if (int'(header.line) != txns[id].dbid) error($sformatf("full write leaves with line %0d, its DBID was %0d", header.line, txns[id].dbid));
      if (!txns[id].data_sent) error($sformatf("full write left before its data was sent: %s", txn_text(id)));
      if (data !== txns[id].data) error($sformatf("full write data differs from the requester's: %s", txn_text(id)));
      if (header.poison !== (txns[id].bad_parity != 0 && reg_ctrl[8])) error($sformatf("poison %0b is wrong for %s", header.poison, txn_text(id)));
      write_data[id] = data;
    end else if (header.poison !== 1'b0) begin
      error($sformatf("request without data has poison set: %s", txn_text(id)));
    end
    trace(port, $sformatf("home: request %s", txn_text(id)));
    txns[id].departed = 1;
    txns[id].depart_at = cycle - 4;
    if (data_valid) line_freed(id, cycle - 4);
    txns[id].home_line = header.line;
    if (header.has_line) line_taken(port, int'(header.line), id, attempts[port][txns[id].attempt].cycle);
    attempts[port][txns[id].attempt].departed = 1;
    attempts[port][txns[id].attempt].dep_seq = dep_count[port]++;
    txns[id].hdr_entry = header.entry;
    txns[id].hdr_gen = header.gen;
    txns[id].hdr_tag_valid = header.tag_valid;
    txns[id].hdr_tag_entry = header.tag_entry;
    txns[id].hdr_tag_gen = header.tag_gen;
    if (int'(header.entry) >= TXN_DEPTH || (header.tag_valid && int'(header.tag_entry) >= TXN_DEPTH))
      error($sformatf("header names entry %0d, tag entry %0d of a table of %0d: %s", header.entry, header.tag_entry, TXN_DEPTH, txn_text(id)));
    depart_cycle[port].push_back(cycle - 4);
    if (data_valid) drain_depart.push_back(cycle - 4);
    pending.push_back(id);
    pending_ready.push_back(cycle + 4 * rand_range(home_delay_min, home_delay_max));
  endtask

  // Check a response header
  task automatic take_response(hdr_t header, int port, bit data_valid, logic [511:0] data);
    int key;
    int id;
    int tag;
    case (header.kind)
      HK_COMPACK: begin
        if (data_valid) error("CompAck with data");
        key = line_key(port, header.txnid[5:0]);
        if (header.txnid > 63 || !await_ack.exists(key)) begin
          error($sformatf("port %0d CompAck with DBID %0d that no request waits for", port, header.txnid));
          return;
        end
        id = await_ack[key];
        if (int'(header.srcid) != txns[id].srcid) error($sformatf("CompAck srcid 0x%02h for %s", header.srcid, txn_text(id)));
        if (int'(header.opcode) != RSP_COMPACK) error($sformatf("CompAck with opcode %0d", header.opcode));
        if (!txns[id].ack_sent) error($sformatf("CompAck forwarded before the requester sent it: %s", txn_text(id)));
        await_ack.delete(key);
        busy.delete(txns[id].addr[47:6]);
        home_complete(id);
        if (home_ack_snoop && txns[id].cached) begin
          home_snoop_addr.push_front({txns[id].addr[47:6], 6'b0});
          home_snoop_port.push_front(port);
          home_snoop_opcode.push_front((txns[id].opcode == REQ_READUNIQUE) ? SNP_UNIQUE : SNP_SHARED);
        end
      end
      HK_SNPRESP, HK_SNPRESPDATA: begin
        tag = header.homtxnid;
        if (!snoops[tag].active || snoops[tag].port != port) begin
          error($sformatf("port %0d snoop answer for home TxnID %0d that is not open", port, tag));
          return;
        end
        if (!snoops[tag].responded) error($sformatf("snoop answer forwarded before the requester sent it (0x%012h)", snoops[tag].addr));
        if (header.kind == HK_SNPRESP && int'(header.opcode) != RSP_SNPRESP) error($sformatf("SnpResp with opcode %0d", header.opcode));
        if (header.kind == HK_SNPRESPDATA && int'(header.opcode) != DAT_SNPRESPDATA) error($sformatf("SnpRespData with opcode %0d", header.opcode));
        if (data_valid !== (header.kind == HK_SNPRESPDATA)) error($sformatf("rpl_tx_data_valid %0b with header kind %0d", data_valid, header.kind));
        if ((header.kind == HK_SNPRESPDATA) != snoops[tag].has_data) error($sformatf("snoop answer kind %0d, the requester sent data %0b", header.kind, snoops[tag].has_data));
        if (header.kind == HK_SNPRESPDATA) drain_depart.push_back(cycle - 4);
        snoop_tag_freed(tag, cycle - 4);
        snoop_done(tag, header.kind == HK_SNPRESPDATA, data, header.poison, header.resp);
      end
      HK_WRDATA: begin
        key = line_key(port, header.line);
        if (!await_data.exists(key)) begin
          error($sformatf("port %0d write data for line %0d that was not granted", port, header.line));
          return;
        end
        id = await_data[key];
        if (!data_valid) error("write data without rpl_tx_data_valid");
        if (int'(header.srcid) != txns[id].srcid || int'(header.txnid) != txns[id].txnid || int'(header.opcode) != txns[id].opcode)
          error($sformatf("write data header srcid 0x%02h txnid 0x%02h opcode 0x%02h for %s", header.srcid, header.txnid, header.opcode, txn_text(id)));
        if (!txns[id].data_sent) error($sformatf("write data left before the requester sent it: %s", txn_text(id)));
        if (merge_line('0, data, txns[id].be) !== merge_line('0, txns[id].data, txns[id].be))
          error($sformatf("write data differs from the requester's: %s", txn_text(id)));
        if (header.poison !== (txns[id].bad_parity != 0 && reg_ctrl[8])) error($sformatf("poison %0b is wrong for %s", header.poison, txn_text(id)));
        drain_depart.push_back(cycle - 4);
        write_data[id] = data;
        line_freed(id, cycle - 4);
        if (txns[id].cls == CLS_PARTIAL || txns[id].opcode == REQ_WRITEBACKPTL) begin
          mask_for = id;
          home_partial_data_cycle[port] = cycle;
          home_partial_mask_cycle[port] = -1;
          home_partial_data_count[port]++;
        end else begin
          logic [41:0] line_addr;
          line_addr = txns[id].addr[47:6];
          await_data.delete(key);
          if (holds(line_addr, port)) begin
            mem[line_addr] = data;
            ref_write(txns[id].addr, txns[id].data, '1);
            if (txns[id].opcode != REQ_WRITECLEANFULL) drop_holder(line_addr, port);
          end
          write_data.delete(id);
          busy.delete(line_addr);
          line_freed(id, cycle - 4);
          home_complete(id);
        end
      end
      default: begin
        error($sformatf("port %0d byte enables without a partial write before them", port));
      end
    endcase
  endtask

  // Check the byte-enable word of a partial write
  task automatic take_mask(hdr_mask_t mask, int port, bit data_valid);
    int id;
    logic [41:0] line_addr;
    ntf_t message;
    id = mask_for;
    mask_for = -1;
    home_partial_mask_cycle[port] = cycle;

    // Time the byte enables from their write data
    if (home_partial_data_cycle[port] >= 0) begin
      int gap;
      gap = int'(cycle - home_partial_data_cycle[port]);
      if (gap > partial_gap_worst) partial_gap_worst = gap;
      if (gap == 4) partial_next++;
      else partial_late++;
      if (home_mask_next && gap != 4)
        error($sformatf("byte enables left %0d cycles after their write data, not in the next quarter_clk cycle: %s", gap, txn_text(id)));
    end
    if (data_valid) error("byte enables with rpl_tx_data_valid");
    if (int'(mask.srcid) != txns[id].srcid || int'(mask.line) != txns[id].home_line || port != txns[id].port || !mask.rsp_class || mask.rsvd != 0)
      error($sformatf("byte-enable word srcid 0x%02h line %0d port %0d for %s", mask.srcid, mask.line, port, txn_text(id)));
    if (mask.be !== txns[id].be) error($sformatf("byte enables 0x%016h, the requester sent 0x%016h: %s", mask.be, txns[id].be, txn_text(id)));
    line_addr = txns[id].addr[47:6];
    mem[line_addr] = merge_line(mem_line(line_addr), write_data[id], mask.be);
    ref_write(txns[id].addr, txns[id].data, txns[id].be);
    write_data.delete(id);
    line_freed(id, cycle - 4);
    await_data.delete(line_key(port, txns[id].home_line));
    busy.delete(line_addr);

    // A partial copy-back is complete with its data, other partial writes get Comp
    if (txns[id].cls == CLS_COPYBACK) begin
      home_complete(id);
    end else begin
      message = reply(id, NK_COMP);
      txns[id].expect_resp = 0;
      txns[id].expect_resperr = 0;
      send_message(message, id, 0, '0);
    end
  endtask

  // One message from the adapter
  task automatic take_message();
    rpl_hdr_t raw;
    hdr_t header;
    int port;
    bit rsp_class;
    bit reset_message;
    raw = rpl_tx_hdr;
    header = raw.hdr;
    port = raw.port;
    if (tx_state != 2) error("rpl_tx_valid while the outbound replay link is down");

    // Drop what the adapter still sends after core_clk sampled its reset; the requesters have
    // abandoned it, and the home abandons the rest when the replay link falls
    if (core_in_reset) begin
      trace(9, "home: message during a reset of the adapter dropped");
      return;
    end
    if (^rpl_tx_hdr === 1'bx) begin
      error("rpl_tx_hdr has unknown bits");
      return;
    end
    rsp_class = header.kind >= HK_COMPACK;
    reset_message = raw.rsvd[PORT_RESET_BIT - PACKED_W];

    // The port reset message is a response of kind 3 with every other field 0. The rsp_class
    // bit may be either value, because the interface gives both rules.
    if (reset_message) begin
      if (header.kind != HK_COMPACK || (raw.hdr >> 4) != 0 || (raw.rsvd >> (PORT_RESET_BIT - PACKED_W + 1)) != 0 || rpl_tx_data_valid !== 1'b0)
        error($sformatf("port %0d port reset message with other fields set: 0x%032h, data valid %0b", port, rpl_tx_hdr, rpl_tx_data_valid));
    end else if (header.rsp_class != rsp_class) begin
      error($sformatf("header kind %0d with rsp_class %0b", header.kind, header.rsp_class));
    end
    if (rsp_class) begin
      if (held_rsp == 0) error("response message without a response credit");
      else held_rsp--;
      if (home_hold_rsp_credits) owed_rsp++;
      else due_rsp.push_back(home_quick_credits ? cycle : cycle + 1);
    end else begin
      if (held_req == 0) error("request message without a request credit");
      else held_req--;
      if (home_hold_req_credits || (home_hold_while_snoop && directed_left > 0)) owed_req++;
      else due_req.push_back(home_quick_credits ? cycle : cycle + 1);
    end
    if (header.kind != HK_WRMASK && !reset_message && raw.rsvd != 0) error("replay header with nonzero reserved bits");
    if (mask_for >= 0 && header.kind != HK_WRMASK) begin
      error($sformatf("partial write data not followed by its byte enables: %s", txn_text(mask_for)));
      mask_for = -1;
    end
    if (reset_message) begin
      port_reset(port);
    end else if (header.kind == HK_WRMASK) begin
      if (mask_for < 0) error($sformatf("port %0d byte enables without a partial write before them", port));
      else take_mask(hdr_mask_t'(raw.hdr), port, rpl_tx_data_valid);
    end else if (!rsp_class) begin
      take_request(header, port, rpl_tx_data_valid, rpl_tx_data);
    end else begin
      take_response(header, port, rpl_tx_data_valid, rpl_tx_data);
    end
  endtask

  // Outbound link of the adapter
  task automatic tx_link();
    case (tx_state)
      0: begin
        if (rpl_tx_linkactivereq === 1'b1) begin
          if (edges <= tx_ack_low_edge + 1) error("rpl_tx_linkactivereq rose before the adapter could see rpl_tx_linkactiveack low");
          tx_state = 1;
        end
      end
      1: begin
        tx_state = 2;
        if (rx_state == 2) lost = 0;
        for (int k = 0; k < RPL_REQ_GIVE; k++) due_req.push_back(cycle + 4 + 4 * k);
        for (int k = 0; k < RPL_RSP_GIVE; k++) due_rsp.push_back(cycle + 4 + 4 * k);
      end
      2: begin
        if (rpl_tx_linkactivereq !== 1'b1) begin
          tx_state = 3;
          tx_lower_delay = rand_range(0, 3);
          held_req = 0;
          held_rsp = 0;
          due_req.delete();
          due_rsp.delete();
          link_lost();
        end
      end
      default: begin
        // Lower the acknowledge a few edges late, and hold the adapter to waiting for it
        if (rpl_tx_linkactivereq === 1'b1) error("rpl_tx_linkactivereq rose again while rpl_tx_linkactiveack was still high");
        if (tx_lower_delay > 0) begin
          tx_lower_delay--;
        end else begin
          tx_state = 0;
          tx_ack_low_edge = edges;
          rpl_ack_low_cycle = cycle;
        end
      end
    endcase
    next_tx_ack = (tx_state != 0);
    next_req_credit = 0;
    next_rsp_credit = 0;
    if (tx_state == 2) begin
      if (owed_req > 0 && !home_hold_req_credits && !(home_hold_while_snoop && directed_left > 0)) begin
        owed_req--;
        due_req.push_back(cycle);
      end else if (owed_req > 0 && home_req_release > 0) begin
        home_req_release--;
        owed_req--;
        due_req.push_back(cycle);
      end
      if (owed_rsp > 0 && !home_hold_rsp_credits) begin
        owed_rsp--;
        due_rsp.push_back(cycle);
      end else if (owed_rsp > 0 && home_rsp_release > 0) begin
        home_rsp_release--;
        owed_rsp--;
        due_rsp.push_back(cycle);
      end
      if (due_req.size() > 0 && due_req[0] <= cycle) begin
        void'(due_req.pop_front());
        next_req_credit = 1;
        held_req++;
      end
      if (due_rsp.size() > 0 && due_rsp[0] <= cycle) begin
        void'(due_rsp.pop_front());
        next_rsp_credit = 1;
        held_rsp++;
      end
    end
  endtask

  // Return a credit at the edge that took its message, if none went out at this edge
  function automatic void quick_credits();
    if (tx_state != 2) return;
    if (!next_req_credit && due_req.size() > 0 && due_req[0] <= cycle) begin
      void'(due_req.pop_front());
      next_req_credit = 1;
      held_req++;
    end
    if (!next_rsp_credit && due_rsp.size() > 0 && due_rsp[0] <= cycle) begin
      void'(due_rsp.pop_front());
      next_rsp_credit = 1;
      held_rsp++;
    end
  endfunction

  // Inbound link and the adapter's credits
  task automatic rx_link();
    case (rx_state)
      0: begin
        if (rx_restart > 0) rx_restart--;
        else if (home_link_on) rx_state = 1;
      end
      1: begin
        if (rpl_rx_linkactiveack === 1'b1) begin
          rx_state = 2;
          rsp_credits = 0;
          for (int p = 0; p < PORTS; p++) snp_credits[p] = 0;
          if (tx_state == 2) lost = 0;
        end
      end
      5: begin
        if (rpl_rx_linkactiveack !== 1'b1) begin
          rx_state = 1;
          home_rx_bounces++;
        end
      end
      default: begin
        if (home_rx_bounce) begin
          home_rx_bounce = 0;
          rx_state = 5;
          trace(9, "home: inbound replay link lowered");
        end else if (rpl_rx_linkactiveack !== 1'b1) begin
          link_lost();

          // Keep the request high through most falls
          if ($urandom % 4 == 0) begin
            rx_state = 0;
            rx_restart = 2;
          end else begin
            rx_state = 1;
          end
        end
      end
    endcase
    next_rx_req = (rx_state != 0 && rx_state != 5);

    // Credits that come while the EIB takes the link down are discarded with the others
    if (rx_state == 5) return;
    if (rpl_rx_rspcrd === 1'b1) begin
      if (rx_state != 2) error("response credit while the inbound replay link is down");
      else if (rsp_credits >= RPL_RX_RSP_MAX) error($sformatf("more than %0d response credits", RPL_RX_RSP_MAX));
      else begin
        rsp_credits++;
        trace(9, "home: response credit back");
      end
    end
    if (rpl_rx_snpcrd === 1'b1) begin
      int port;
      port = rpl_rx_snpcrd_port;
      if (rx_state != 2) error("snoop credit while the inbound replay link is down");
      else if (reset_state_of[port] == 1) error($sformatf("snoop credit for port %0d between its port reset message and the answer", port));
      else if (snp_credits[port] >= RPL_RX_SNP_MAX) error($sformatf("more than %0d snoop credits for port %0d", RPL_RX_SNP_MAX, port));
      else snp_credits[port]++;
    end
  endtask

  // Pick the message of this cycle
  function automatic void send_next();
    next_valid = 0;
    next_hdr = '0;
    next_data_valid = 0;
    next_data = '0;
    if (rx_state != 2) return;

    // Every port's completions, read data and snoops take turns
    for (int turn = 0; turn < 3 * PORTS && !next_valid; turn++) begin
      int slot;
      slot = (snp_turn + turn) % (3 * PORTS);
      if (slot < 2 * PORTS) begin
        if (slot % 2 == 1 && home_hold_compdata[slot / 2] && home_compdata_release[slot / 2] == 0) continue;
        if (slot % 2 == 0 && home_hold_replies[slot / 2] && home_reply_release[slot / 2] == 0) continue;
        if (slot % 2 == 0 && out_id[slot].size() > 0 && out_id[slot][0] < 0 && out_hdr[slot + 1].size() > 0) continue;
        if (out_hdr[slot].size() > 0 && rsp_credits > 0) begin
          ntf_t message;
          int id;
          if (slot % 2 == 1 && home_hold_compdata[slot / 2]) home_compdata_release[slot / 2]--;
          if (slot % 2 == 0 && home_hold_replies[slot / 2]) home_reply_release[slot / 2]--;
          message = out_hdr[slot].pop_front();
          id = out_id[slot].pop_front();
          next_data = out_data[slot].pop_front();
          next_data_valid = slot % 2;
          next_hdr = message;
          next_valid = 1;
          snp_turn = (slot + 1) % (3 * PORTS);
          rsp_credits--;
          rsp_sent++;
          trace(9, $sformatf("home: message kind %0d to port %0d", message.kind, message.port));
          if (id < 0) begin
            reset_state_of[message.port] = 2;
            port_down[message.port] = 0;
            home_resets_done[message.port]++;
            home_done_cycle[message.port] = cycle;
          end else if (port_down[message.port] || txns[id].abandoned) begin
            trace(9, "home: message for an abandoned transaction");
          end else if (message.kind == NK_COMPDATA) begin
            sent_t record;
            record = '{id: id, kind: NK_COMPDATA, cycle: cycle, epoch: port_epoch[message.port]};
            txns[id].expect_valid = 1;
            txns[id].answer_at = cycle;
            home_dat[message.port].push_back(record);
            if (!txns[id].expcompack) home_complete(id);
          end else begin
            sent_t record;
            record = '{id: id, kind: message.kind, cycle: cycle, epoch: port_epoch[message.port]};
            txns[id].expect_valid = 1;
            home_rsp[message.port].push_back(record);
            if (message.kind == NK_COMP && !(txns[id].cls == CLS_DATALESS && txns[id].expcompack)) home_complete(id);
          end
        end
      end else if (out_snp[slot - 2 * PORTS].size() > 0 && snp_credits[slot - 2 * PORTS] > 0) begin
        ntf_t message;
        sent_t record;
        int port;
        int tag;
        port = slot - 2 * PORTS;
        tag = out_snp[port].pop_front();
        message = '0;
        message.kind = NK_SNOOP;
        message.homtxnid = 8'(tag);
        message.snpopcode = 5'(snoops[tag].opcode);
        message.addr = snoops[tag].addr;
        message.rettosrc = snoops[tag].rettosrc;
        message.ns = snoops[tag].ns;
        message.port = 3'(port);
        next_hdr = message;
        next_valid = 1;
        snp_turn = (slot + 1) % (3 * PORTS);
        snp_credits[port]--;
        snoops[tag].sent_cycle = cycle;
        record = '{id: tag, kind: NK_SNOOP, cycle: cycle, epoch: port_down[port] ? -1 : port_epoch[port]};
        home_snp[port].push_back(record);
      end
    end
  endfunction

  // Credits not back once traffic has stopped
  function automatic bit credits_lost();
    if (tx_state != 2 || rx_state != 2) return 0;
    if (held_req + due_req.size() + owed_req != RPL_REQ_GIVE || held_rsp + due_rsp.size() + owed_rsp != RPL_RSP_GIVE) return 1;
    if (rsp_credits != RPL_RX_RSP_MAX) return 1;
    for (int p = 0; p < PORTS; p++) if (snp_credits[p] != RPL_RX_SNP_MAX) return 1;
    return 0;
  endfunction

  function automatic string credit_text();
    string text;
    text = $sformatf("out request %0d response %0d of %0d, in response %0d of %0d, snoop",
                     held_req + due_req.size() + owed_req, held_rsp + due_rsp.size() + owed_rsp, RPL_REQ_GIVE,
                     rsp_credits, RPL_RX_RSP_MAX);
    for (int p = 0; p < PORTS; p++) text = {text, $sformatf(" %0d", snp_credits[p])};
    return {text, $sformatf(" of %0d", RPL_RX_SNP_MAX)};
  endfunction

  // Snoops to other ports that a port's requests still wait for
  function automatic int snoops_for(int port);
    int count;
    count = 0;
    for (int t = 0; t < 256; t++) begin
      logic [41:0] line_addr;
      if (!snoops[t].active || snoops[t].port == port) continue;
      line_addr = snoops[t].addr[47:6];
      if (busy.exists(line_addr) && busy[line_addr] >= 0 && txns[busy[line_addr]].port == port) count++;
    end
    return count;
  endfunction

  // Compare the memory image with the reference
  function automatic void compare_memory();
    int lines;
    lines = 0;
    foreach (mem[line_addr]) begin
      lines++;
      if (mem[line_addr] !== ref_line({line_addr, 6'b0}))
        error($sformatf("memory line 0x%012h differs from the reference", {line_addr, 6'b0}));
    end
    foreach (ref_mem[line_addr]) begin
      if (mem_line(line_addr) !== ref_mem[line_addr])
        error($sformatf("reference line 0x%012h differs from the memory", {line_addr, 6'b0}));
    end
    $display("memory image: %0d lines compared", lines);
  endfunction

  // The replay outputs may still move until cycle 16 of a reset, so the EIB reads none of them
  // before that cycle and gives no credit or message meanwhile
  function automatic bit settling();
    return core_in_reset && now_cycle() - reset_first_cycle < RPL_QUIET_CYCLES;
  endfunction

  always @(posedge eib_clk) begin
    cycle = now_cycle();
    edges++;
    if (checks_on && settling()) begin
      rpl_tx_reqcrd <= 0;
      rpl_tx_rspcrd <= 0;
      rpl_rx_valid <= 0;
      rpl_rx_data_valid <= 0;
    end else if (!checks_on) begin
      if (enabled) begin
        enabled = 0;
        reset_state();
      end
      rpl_tx_linkactiveack <= 0;
      rpl_tx_reqcrd <= 0;
      rpl_tx_rspcrd <= 0;
      rpl_rx_linkactivereq <= 0;
      rpl_rx_valid <= 0;
      rpl_rx_data_valid <= 0;
    end else begin
      enabled = 1;
      tx_link();
      rx_link();
      if (rpl_tx_valid === 1'b1) take_message();
      else if (rpl_tx_data_valid === 1'b1) error("rpl_tx_data_valid without rpl_tx_valid");
      if (home_quick_credits) quick_credits();
      schedule();
      send_next();
      rpl_tx_linkactiveack <= next_tx_ack;
      rpl_tx_reqcrd <= next_req_credit;
      rpl_tx_rspcrd <= next_rsp_credit;
      rpl_rx_linkactivereq <= next_rx_req;
      rpl_rx_valid <= next_valid;
      rpl_rx_hdr <= next_hdr;
      rpl_rx_data_valid <= next_data_valid;
      rpl_rx_data <= next_data;
    end
  end

endmodule
