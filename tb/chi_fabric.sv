// Ballet-CSA fabric model of one CHI port
`timescale 1ns/1ps

module chi_fabric
  import csa_pkg::*;
  import csa_tb_pkg::*;
  import csa_scoreboard::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  output logic         rxlinkactivereq,
  input  logic         rxlinkactiveack,
  input  logic         txlinkactivereq,
  output logic         txlinkactiveack,
  output logic         rxreqflitv,
  output logic [127:0] rxreqflit,
  input  logic         rxreqlcrdv,
  output logic         rxrspflitv,
  output logic [63:0]  rxrspflit,
  input  logic         rxrsplcrdv,
  output logic         rxdatflitv,
  output logic [383:0] rxdatflit,
  input  logic         rxdatlcrdv,
  input  logic         txrspflitv,
  input  logic [63:0]  txrspflit,
  output logic         txrsplcrdv,
  input  logic         txsnpflitv,
  input  logic [95:0]  txsnpflit,
  output logic         txsnplcrdv,
  input  logic         txdatflitv,
  input  logic [383:0] txdatflit,
  output logic         txdatlcrdv
);

  localparam logic [47:0] COHERENT_BASE = 48'h0000_0800_0000;
  localparam int STRAY = -2;

  // Inbound link, fabric to adapter
  int  rx_state;
  int  rx_restart;
  int  credit_req;
  int  credit_rsp;
  int  credit_dat;
  int  initial_req;
  int  initial_rsp;
  int  initial_dat;
  longint initial_req_at;
  int  sent_req;
  int  sent_rsp;
  int  sent_dat;
  longint initial_rsp_at;
  longint initial_dat_at;
  bit  lost;
  logic rxlinkactiveack_last;
  logic txlinkactivereq_last;
  int  req_pending[$];
  longint rsp_arrival[$];
  longint dat_arrival[$];

  // Outbound link, adapter to fabric
  int  tx_state;
  int  held_rsp;
  int  held_snp;
  int  held_dat;
  longint due_rsp[$];
  longint due_snp[$];
  longint due_dat[$];
  int  snp_owed;
  int  dat_owed;
  bit  rsp_zero;
  longint rsp_zero_start;
  int  tx_lower_delay;
  longint tx_ack_low;
  longint rx_ack_fall;
  longint rx_down_at;
  bit  rx_fall_in_reset;
  bit  lost_in_reset;
  longint tx_req_fall;
  bit  tx_fall_disable;
  bit  rx_fall_disable;
  bit  sent_since_reset[128];

  // Flits waiting to be sent
  logic [63:0]  rsp_queue[$];
  longint       rsp_due[$];
  int           rsp_owner[$];
  logic [383:0] dat_queue[$];
  longint       dat_due[$];
  int           dat_owner[$];
  int           dat_snoop[$];
  int           reissue[$];
  bit           dat_started[int];

  // Retry state per requester
  int  retry_wait[128][$];
  longint pcredits[128][$];

  // Buffer lines named by the adapter
  bit  line_busy[64];
  int  open_transfers;
  int  stray_sent;
  int  hold_writes[$];
  longint hold_since;
  int  pattern;
  int  schedule_round;

  // Cache of the port
  int           cache_state[logic [41:0]];
  logic [511:0] cache_data[logic [41:0]];
  int           line_txn[logic [41:0]];
  int           txnid_next[128];

  longint cycle;
  bit     enabled;

  // Outputs of this cycle
  bit           next_req_valid;
  logic [127:0] next_req;
  bit           next_rsp_valid;
  logic [63:0]  next_rsp;
  bit           next_dat_valid;
  logic [383:0] next_dat;
  bit           next_rx_active;
  bit           next_tx_ack;
  bit           next_rsp_credit;
  bit           next_snp_credit;
  bit           next_dat_credit;

  function automatic int node_id();
    return int'(reg_node[6:0]);
  endfunction

  function automatic void error(string message);
    fail($sformatf("port %0d: %s", PORT, message));
  endfunction

  // Clear the state of each link direction
  function automatic void clear_rx();
    credit_req = 0;
    credit_rsp = 0;
    credit_dat = 0;
    initial_req = 0;
    initial_rsp = 0;
    initial_dat = 0;
    initial_req_at = 0;
    sent_req = 0;
    sent_rsp = 0;
    sent_dat = 0;
    initial_rsp_at = 0;
    initial_dat_at = 0;
    req_pending.delete();
    rsp_arrival.delete();
    dat_arrival.delete();
  endfunction

  function automatic void clear_tx();
    held_rsp = 0;
    held_snp = 0;
    held_dat = 0;
    snp_owed = 0;
    dat_owed = 0;
    due_rsp.delete();
    due_snp.delete();
    due_dat.delete();
  endfunction

  // Abandon every transaction outstanding at the adapter
  function automatic void abandon_all(bit to_model);
    rsp_queue.delete();
    rsp_due.delete();
    rsp_owner.delete();
    dat_queue.delete();
    dat_due.delete();
    dat_owner.delete();
    dat_snoop.delete();
    reissue.delete();
    dat_started.delete();
    hold_writes.delete();
    for (int s = 0; s < 128; s++) begin
      retry_wait[s].delete();
      pcredits[s].delete();
    end
    for (int l = 0; l < 64; l++) line_busy[l] = 0;
    open_transfers = 0;
    stray_sent = 0;
    line_txn.delete();
    if (to_model) abandon_port(PORT);
  endfunction

  // React once to a link that the adapter took down. Outside core_rst_n the port was disabled,
  // which resets it alone: its requesters then hold no line, and the lines they were about to
  // write back are dropped with the requests built from them.
  function automatic void link_lost();
    trace(PORT, $sformatf("link lost, rx %0d tx %0d", rx_state, tx_state));
    if (lost) return;
    lost = 1;
    lost_in_reset = core_in_reset;
    if (core_in_reset) begin
      abandon_all(1);
      return;
    end
    port_down[PORT] = 1;
    disable_falls[PORT]++;
    disable_fall_cycle[PORT] = cycle;
    parity_count[PORT] = 0;
    retry_count[PORT] = 0;
    for (int k = cmd_queue[PORT].size() - 1; k >= 0; k--) begin
      int id;
      id = cmd_queue[PORT][k];
      if (txns[id].cached) begin
        txns[id].abandoned = 1;
        cmd_queue[PORT].delete(k);
      end
    end
    cache_state.delete();
    cache_data.delete();
    for (int s = 0; s < 128; s++) sent_since_reset[s] = 0;
    abandon_all(0);
    abandon_port(PORT, 1);
  endfunction

  // Time that a link stayed down through a port disable
  function automatic void low_through_disable(int low);
    disable_low_last[PORT] = low;
    if (disable_low_shortest == 0 || low < disable_low_shortest) disable_low_shortest = low;
  endfunction

  function automatic void reset_state();
    rx_state = 0;
    rx_restart = 0;
    tx_state = 0;
    lost = 0;
    rxlinkactiveack_last = 0;
    txlinkactivereq_last = 0;
    rsp_zero = 0;
    rsp_zero_start = 0;
    tx_lower_delay = 0;
    tx_ack_low = -8;
    rx_ack_fall = 0;
    rx_down_at = -16;
    rx_fall_in_reset = 0;
    lost_in_reset = 0;
    tx_req_fall = -1;
    tx_fall_disable = 0;
    rx_fall_disable = 0;
    for (int s = 0; s < 128; s++) sent_since_reset[s] = 0;
    hold_since = 0;
    pattern = 0;
    schedule_round = 0;
    cache_state.delete();
    cache_data.delete();
    for (int s = 0; s < 128; s++) txnid_next[s] = 0;
    clear_rx();
    clear_tx();
    abandon_all(0);
  endfunction

  initial begin
    rxlinkactivereq = 0;
    txlinkactiveack = 0;
    rxreqflitv = 0;
    rxreqflit = '0;
    rxrspflitv = 0;
    rxrspflit = '0;
    rxdatflitv = 0;
    rxdatflit = '0;
    txrsplcrdv = 0;
    txsnplcrdv = 0;
    txdatlcrdv = 0;
    enabled = 0;
    cycle = 0;
    reset_state();
  end

  // Flit builders
  function automatic logic [127:0] build_req(int id, bit allow_retry);
    req_flit_t flit;
    flit = '0;
    flit.qos = 4'(txns[id].qos);
    flit.tgtid = 7'(node_id());
    flit.srcid = 7'(txns[id].srcid);
    flit.txnid = 8'(txns[id].txnid);
    flit.opcode = 7'(txns[id].opcode);
    flit.size = 3'(txns[id].size);
    flit.addr = txns[id].addr;
    flit.ns = txns[id].ns;
    flit.allowretry = allow_retry;
    flit.order = 2'(txns[id].order);
    flit.memattr = 4'(txns[id].memattr);
    flit.snpattr = txns[id].cached;
    flit.excl = txns[id].excl;
    flit.expcompack = txns[id].expcompack;
    return flit;
  endfunction

  function automatic logic [383:0] build_dat(int srcid, int txnid, int opcode, int resp, int half,
                                              logic [255:0] data, logic [31:0] be, bit bad);
    dat_flit_t flit;
    flit = '0;
    flit.tgtid = 7'(node_id());
    flit.srcid = 7'(srcid);
    flit.txnid = 8'(txnid);
    flit.opcode = 4'(opcode);
    flit.resp = 3'(resp);
    flit.dataid = (half == 0) ? 2'd0 : 2'd2;
    flit.be = be;
    flit.data = data;
    flit.datacheck = data_check(data);
    if (bad) flit.datacheck[half * 7 % 32] = ~flit.datacheck[half * 7 % 32];
    return flit;
  endfunction

  function automatic logic [63:0] build_rsp(int srcid, int txnid, int opcode, int resp);
    rsp_flit_t flit;
    flit = '0;
    flit.tgtid = 7'(node_id());
    flit.srcid = 7'(srcid);
    flit.txnid = 8'(txnid);
    flit.opcode = 5'(opcode);
    flit.resp = 3'(resp);
    return flit;
  endfunction

  // Queue the two halves of a line
  function automatic void queue_line(int owner, int snoop_tag, int srcid, int txnid, int opcode, int resp,
                                     logic [511:0] data, logic [63:0] be, bit [1:0] bad, int first_half, longint due);
    for (int k = 0; k < 2; k++) begin
      int half;
      half = (k == 0) ? first_half : 1 - first_half;
      dat_queue.push_back(build_dat(srcid, txnid, opcode, resp, half, data[half*256 +: 256], be[half*32 +: 32], bad[half]));
      dat_due.push_back(due);
      dat_owner.push_back(owner);
      dat_snoop.push_back(snoop_tag);
    end
  endfunction

  // Release held write data, first halves of every line before second halves, in eight
  // orders taken in turn
  function automatic void release_held();
    int count;
    int order_list[$];
    count = hold_writes.size();
    if (count == 0) return;
    order_list = hold_writes;
    for (int step = 0; step < 2; step++) begin
      for (int k = 0; k < count; k++) begin
        int id;
        int half;
        int pick;
        pick = (pattern % 2 == 1 && step == 1) ? count - 1 - k : k;

        // Every other round sends the second halves of even positions before odd ones
        if (pattern % 8 >= 4 && step == 1) pick = (pick < (count + 1) / 2) ? 2 * pick : 2 * (pick - (count + 1) / 2) + 1;
        id = order_list[pick];
        case (pattern % 4)
          2: half = 1 - step;
          3: half = (pick % 2 == 0) ? step : 1 - step;
          default: half = step;
        endcase
        queue_write_half(id, half, cycle);
      end
    end
    pattern++;
    hold_writes.delete();
  endfunction

  // Release four held writes on a fixed schedule. The first halves of writes 0 and 1 go a
  // half_clk cycle apart, so each arrives alone and both take macro 0, and their second halves
  // follow together and must both wait for macro 1. Writes 2 and 3 then arrive back to back, and
  // in rounds that start in the right core_clk phase the fourth half finds three waiting. Rounds
  // start in even and odd cycles in turn, and every other pair of rounds sends half 1 first.
  function automatic void release_scheduled();
    int offsets[8] = '{0, 2, 4, 5, 6, 7, 8, 9};
    int writes[8] = '{0, 1, 0, 1, 2, 2, 3, 3};
    int steps[8] = '{0, 0, 1, 1, 0, 1, 0, 1};
    longint start;
    start = cycle + 1;
    if (start % 2 != schedule_round % 2) start++;
    for (int k = 0; k < 8; k++) begin
      int half;
      half = ((schedule_round / 2) % 2 == 0) ? steps[k] : 1 - steps[k];
      queue_write_half(hold_writes[writes[k]], half, start + offsets[k]);
    end
    schedule_round++;
    hold_writes.delete();
  endfunction

  // Queue one data half of a held write
  function automatic void queue_write_half(int id, int half, longint due);
    dat_queue.push_back(build_dat(txns[id].srcid, txns[id].dbid,
                                  (txns[id].cls == CLS_COPYBACK) ? DAT_COPYBACKWRDATA : DAT_NONCOPYBACKWRDATA,
                                  (txns[id].cls == CLS_COPYBACK) ? ST_UC : 0, half,
                                  txns[id].data[half*256 +: 256], txns[id].be[half*32 +: 32], txns[id].bad_parity[half]));
    dat_due.push_back(due);
    dat_owner.push_back(id);
    dat_snoop.push_back(-1);
  endfunction

  // Start the write data of a transaction
  function automatic void start_write_data(int id);
    if (fab_dat_mode[PORT] == 1 || fab_dat_mode[PORT] == 3) begin
      if (hold_writes.size() == 0) hold_since = cycle;
      hold_writes.push_back(id);
      if (hold_writes.size() >= OPEN_DATA && fab_dat_mode[PORT] == 3) release_scheduled();
      else if (hold_writes.size() >= OPEN_DATA) release_held();
    end else begin
      queue_line(id, -1, txns[id].srcid, txns[id].dbid,
                 (txns[id].cls == CLS_COPYBACK) ? DAT_COPYBACKWRDATA : DAT_NONCOPYBACKWRDATA,
                 (txns[id].cls == CLS_COPYBACK) ? ST_UC : 0,
                 txns[id].data, txns[id].be, txns[id].bad_parity,
                 (fab_dat_mode[PORT] == 2) ? rand_range(0, 1) : 0,
                 cycle + fab_dat_hold[PORT]);
    end
  endfunction

  function automatic void try_complete(int id);
    bit done;
    if (txns[id].fabric_done || txns[id].abandoned) return;
    case (txns[id].cls)
      CLS_READ: done = (txns[id].got_half == 2'b11) && (!txns[id].expcompack || txns[id].ack_sent);
      CLS_DATALESS: done = txns[id].got_comp && (!txns[id].expcompack || txns[id].ack_sent);
      CLS_COPYBACK: done = txns[id].got_dbid && txns[id].data_sent;
      default: done = txns[id].data_sent && txns[id].got_comp;
    endcase
    if (!done) return;
    fabric_complete(id);
    if (txns[id].cached && line_txn.exists(txns[id].addr[47:6]) && line_txn[txns[id].addr[47:6]] == id)
      line_txn.delete(txns[id].addr[47:6]);
  endfunction

  // Pick a transaction ID that no open transaction of the requester uses
  function automatic bit assign_txnid(int id);
    int srcid;
    srcid = txns[id].srcid;
    if (txns[id].fixed_txnid) return find_txn(PORT, srcid, txns[id].txnid) < 0;
    for (int tries = 0; tries < 256; tries++) begin
      int candidate;
      candidate = txnid_next[srcid];
      txnid_next[srcid] = (txnid_next[srcid] + 1) % 256;
      if (find_txn(PORT, srcid, candidate) < 0) begin
        txns[id].txnid = candidate;
        return 1;
      end
    end
    return 0;
  endfunction

  // Send one REQ flit
  function automatic void send_request(int id, bit reissue_flit);
    attempt_t a;
    next_req_valid = 1;
    next_req = build_req(id, !reissue_flit);
    credit_req--;
    a = '{default: 0};
    a.id = id;
    a.cycle = cycle;
    a.epoch = port_epoch[PORT];
    a.reissue = reissue_flit;
    attempts[PORT].push_back(a);
    txns[id].attempt = attempts[PORT].size() - 1;
    txns[id].attempts++;
    txns[id].waiting_grant = 0;
    sent_since_reset[txns[id].srcid] = 1;
    if (!reissue_flit) begin
      txns[id].issued = 1;
      txns[id].issue_cycle = cycle;
      line_user(PORT, id);
      live_count[PORT]++;
      txns[id].epoch = port_epoch[PORT];
      key_to_id[make_key(PORT, txns[id].srcid, txns[id].txnid)] = id;
    end
    trace(PORT, $sformatf("REQ %s srcid 0x%02h txnid 0x%02h addr 0x%012h retry %0b", opcode_name(txns[id].opcode), txns[id].srcid, txns[id].txnid, txns[id].addr, !reissue_flit));
    req_arrival[PORT].push_back(cycle);
    req_start[PORT].push_back(credit_start(cycle, initial_req_at, ++sent_req));
    req_latency[PORT].push_back(-1);
    req_pending.push_back(req_arrival[PORT].size() - 1);
  endfunction

  // Generate coherent traffic from the cache state
  function automatic void coherent_step();
    logic [47:0] addr;
    logic [41:0] line_addr;
    int state;
    int srcid;
    int id;
    int choice;
    if (cmd_queue[PORT].size() > 4) return;
    if ($urandom % 4 != 0) return;
    addr = COHERENT_BASE + 48'(rand_range(0, fab_coherent_lines - 1)) * 64;
    line_addr = addr[47:6];
    if (line_txn.exists(line_addr)) return;
    state = cache_state.exists(line_addr) ? cache_state[line_addr] : ST_I;
    srcid = 8'h20 + PORT * 8 + rand_range(0, 1);
    choice = rand_range(0, 9);
    id = -1;
    case (state)
      ST_I: begin
        if (choice < 4) id = new_txn(PORT, srcid, REQ_READSHARED, addr, '0, '1, 1);
        else if (choice < 8) id = new_txn(PORT, srcid, REQ_READUNIQUE, addr, '0, '1, 1);
        else id = new_txn(PORT, srcid, REQ_READCLEAN, addr, '0, '1, 1);
      end
      ST_SC: begin
        if (choice < 6) id = new_txn(PORT, srcid, REQ_READUNIQUE, addr, '0, '1, 1);
        else begin
          id = new_txn(PORT, srcid, REQ_EVICT, addr);
          cache_state[line_addr] = ST_I;
        end
      end
      ST_UC: begin
        if (choice < 5) begin
          cache_state[line_addr] = ST_UD;
          cache_data[line_addr] = merge_line(cache_data[line_addr], random_line(), {$urandom, $urandom});
        end else if (choice < 7) begin
          id = new_txn(PORT, srcid, REQ_EVICT, addr);
          cache_state[line_addr] = ST_I;
        end else begin
          id = new_txn(PORT, srcid, REQ_WRITEEVICTFULL, addr, cache_data[line_addr]);
          cache_state[line_addr] = ST_I;
        end
      end
      default: begin
        if (choice < 4) begin
          cache_data[line_addr] = merge_line(cache_data[line_addr], random_line(), {$urandom, $urandom});
        end else if (choice < 8) begin
          id = new_txn(PORT, srcid, REQ_WRITEBACKFULL, addr, cache_data[line_addr]);
          cache_state[line_addr] = ST_I;
        end else begin
          id = new_txn(PORT, srcid, REQ_WRITECLEANFULL, addr, cache_data[line_addr]);
          cache_state[line_addr] = ST_UC;
        end
      end
    endcase
    if (id < 0) return;
    txns[id].cached = 1;
    line_txn[line_addr] = id;
    cmd_queue[PORT].push_back(id);
  endfunction

  // Answer a snoop from the cache state
  function automatic void answer_snoop(int tag, int txnid, int opcode, logic [47:0] addr);
    logic [41:0] line_addr;
    int state;
    int resp;
    bit with_data;
    bit pending_copyback;
    logic [511:0] data;
    int srcid;
    line_addr = addr[47:6];
    state = cache_state.exists(line_addr) ? cache_state[line_addr] : ST_I;
    data = cache_data.exists(line_addr) ? cache_data[line_addr] : '0;
    pending_copyback = 0;
    if (line_txn.exists(line_addr)) begin
      int other;
      other = line_txn[line_addr];
      if (txns[other].opcode == REQ_WRITEBACKFULL || txns[other].opcode == REQ_WRITECLEANFULL) begin
        pending_copyback = 1;
        data = txns[other].data;
      end
    end
    with_data = (state == ST_UD) || pending_copyback;
    case (opcode)
      SNP_UNIQUE, SNP_CLEANINVALID: begin
        resp = with_data ? RESP_I_PD : ST_I;
        cache_state[line_addr] = ST_I;
      end
      SNP_MAKEINVALID: begin
        with_data = 0;
        resp = ST_I;
        cache_state[line_addr] = ST_I;
      end
      SNP_CLEANSHARED, SNP_ONCE: begin
        if (state == ST_I && !pending_copyback) resp = ST_I;
        else if (with_data) resp = (state == ST_I) ? RESP_I_PD : RESP_UC_PD;
        else resp = state;
        if (state == ST_UD) cache_state[line_addr] = ST_UC;
      end
      default: begin
        if (state == ST_I && !pending_copyback) resp = ST_I;
        else if (state == ST_I) resp = RESP_I_PD;
        else resp = with_data ? RESP_SC_PD : ST_SC;
        if (state != ST_I) cache_state[line_addr] = ST_SC;
      end
    endcase
    if (resp == ST_UD) resp = ST_UC;
    srcid = 8'h20 + PORT * 8;
    snoops[tag].responded = 1;
    snoops[tag].resp = resp;
    snoops[tag].has_data = with_data;
    snoops[tag].data = data;
    snoops[tag].bad_parity = fab_bad_snoop_parity[PORT] ? 2'b01 : 2'b00;
    if (with_data) begin
      queue_line(-1, tag, srcid, txnid, DAT_SNPRESPDATA, resp, data, '1, snoops[tag].bad_parity, rand_range(0, 1),
                 cycle + rand_range(fab_snoop_delay[PORT] / 2, fab_snoop_delay[PORT]));
    end else begin
      rsp_queue.push_back(build_rsp(srcid, txnid, RSP_SNPRESP, resp));
      rsp_due.push_back(cycle + rand_range(fab_snoop_delay[PORT] / 2, fab_snoop_delay[PORT]));
      rsp_owner.push_back(-1);
    end
  endfunction

  // The adapter sends its first 8 credits of a channel one per cycle, and a channel carries one
  // credit per cycle, so the credit of the k-th flit after activation cannot leave before cycle
  // F + 7 + k - 1, F being the cycle in which the first credit was seen. The 4-cycle bound is
  // counted from that floor where it is later than the flit.
  function automatic longint credit_start(longint arrival, longint first_seen, int index);
    longint floor_cycle;
    floor_cycle = first_seen + 2 + index;
    return (arrival > floor_cycle) ? arrival : floor_cycle;
  endfunction

  // Inbound link state and credits from the adapter
  task automatic rx_link();
    if (rxlinkactiveack !== rxlinkactiveack_last || txlinkactivereq !== txlinkactivereq_last)
      trace(PORT, $sformatf("rxlinkactiveack %b txlinkactivereq %b", rxlinkactiveack, txlinkactivereq));
    rxlinkactiveack_last = rxlinkactiveack;
    txlinkactivereq_last = txlinkactivereq;

    // Take the inbound link down when the test asks, once no flit is on its way. A credit can
    // still come in the cycle after the adapter samples the request low, and it is void.
    if (rx_state == 2 && fab_rx_cycle[PORT] && rxlinkactiveack === 1'b1 &&
        rxreqflitv !== 1'b1 && rxrspflitv !== 1'b1 && rxdatflitv !== 1'b1) begin
      trace(PORT, "inbound link taken down");
      rx_state = 3;
      rx_down_at = cycle;
      clear_rx();
    end
    case (rx_state)
      0: begin
        if (rx_restart > 0) rx_restart--;
        else if (fab_link_on[PORT]) rx_state = 1;
      end
      3: begin
        // Raise the request again once the acknowledge has fallen
        if (rxlinkactiveack !== 1'b1) begin
          rx_state = 1;
          fab_rx_cycle[PORT] = 0;
          fab_relinks[PORT]++;
        end else if (cycle - rx_down_at == 16) begin
          error("rxlinkactiveack still high 16 cycles after the fabric lowered rxlinkactivereq");
        end
      end
      1: begin
        if (rxlinkactiveack === 1'b1) begin
          if (rx_fall_in_reset && cycle - rx_ack_fall < RX_ACK_LOW_MIN)
            error($sformatf("rxlinkactiveack low for only %0d cycles through a reset", cycle - rx_ack_fall));
          if (rx_fall_disable) low_through_disable(int'(cycle - rx_ack_fall));
          if (rx_fall_disable && cycle - rx_ack_fall < PORT_RESET_MIN)
            error($sformatf("rxlinkactiveack low for only %0d cycles through a port disable", cycle - rx_ack_fall));
          rx_fall_in_reset = 0;
          rx_fall_disable = 0;
          rx_state = 2;
          clear_rx();
          if (tx_state == 2) lost = 0;
        end
      end
      default: begin
        if (rxlinkactiveack !== 1'b1) begin
          rx_ack_fall = cycle;
          rx_fall_in_reset = core_in_reset;
          rx_fall_disable = !core_in_reset;

          // A port reset lowers both link signals together
          if (!core_in_reset && txlinkactivereq !== 1'b0)
            error("rxlinkactiveack fell outside a reset while txlinkactivereq stayed high");
          clear_rx();
          link_lost();

          // Keep the request high through most falls, and take it down for a few cycles in some
          if (fab_rx_keep[PORT] == 2 || (fab_rx_keep[PORT] == 0 && $urandom % 4 == 0)) begin
            rx_state = 0;
            rx_restart = rand_range(1, 6);
          end else begin
            rx_state = 1;
          end
        end
      end
    endcase
    next_rx_active = (rx_state != 0 && rx_state != 3);

    // Count credits, and pair each returned one with its flit
    if (rxreqlcrdv === 1'b1) begin
      if (rx_state != 2) begin
        if (cycle - rx_down_at > 2) error("REQ credit while the inbound link is down");
      end else if (initial_req < LINK_CREDITS_IN) begin
        if (initial_req == 0) initial_req_at = cycle;
        initial_req++;
        credit_req++;
      end else if (req_pending.size() == 0) begin
        error("REQ credit beyond the 8 that the fabric can hold");
      end else begin
        int index;
        index = req_pending.pop_front();
        trace(PORT, $sformatf("REQ credit for flit of cycle %0d", req_arrival[PORT][index]));
        req_latency[PORT][index] = int'(cycle - 1 - req_start[PORT][index]);
        req_credit_cycle[PORT].push_back(cycle - 1);
        credit_req++;
      end
    end
    if (rxrsplcrdv === 1'b1) begin
      if (rx_state != 2) begin
        if (cycle - rx_down_at > 2) error("RSP credit while the inbound link is down");
      end else if (initial_rsp < LINK_CREDITS_IN) begin
        if (initial_rsp == 0) initial_rsp_at = cycle;
        initial_rsp++;
        credit_rsp++;
      end else if (rsp_arrival.size() == 0) begin
        error("RSP credit beyond the 8 that the fabric can hold");
      end else begin
        int latency;
        latency = int'(cycle - 1 - rsp_arrival.pop_front());
        credit_samples++;
        if (latency > credit_worst) credit_worst = latency;
        if (latency > CREDIT_RETURN_LIMIT) error($sformatf("RSP credit returned %0d cycles after its flit", latency));
        credit_rsp++;
      end
    end
    if (rxdatlcrdv === 1'b1) begin
      if (rx_state != 2) begin
        if (cycle - rx_down_at > 2) error("DAT credit while the inbound link is down");
      end else if (initial_dat < LINK_CREDITS_IN) begin
        if (initial_dat == 0) initial_dat_at = cycle;
        initial_dat++;
        credit_dat++;
      end else if (dat_arrival.size() == 0) begin
        error("DAT credit beyond the 8 that the fabric can hold");
      end else begin
        int latency;
        latency = int'(cycle - 1 - dat_arrival.pop_front());
        credit_samples++;
        if (latency > credit_worst) credit_worst = latency;
        if (latency > CREDIT_RETURN_LIMIT) error($sformatf("DAT credit returned %0d cycles after its flit", latency));
        credit_dat++;
      end
    end
  endtask

  // Outbound link state and credits to the adapter
  task automatic tx_link();
    case (tx_state)
      0: begin
        if (txlinkactivereq === 1'b1) begin
          if (cycle <= tx_ack_low + 1) error("txlinkactivereq rose before the adapter could see txlinkactiveack low");
          if (tx_fall_disable) low_through_disable(int'(cycle - tx_req_fall));
          if (tx_fall_disable && cycle - tx_req_fall < PORT_RESET_MIN)
            error($sformatf("txlinkactivereq low for only %0d cycles through a port disable", cycle - tx_req_fall));
          tx_fall_disable = 0;
          tx_state = 1;
        end
      end
      1: begin
        tx_state = 2;
        if (rx_state == 2) lost = 0;
        for (int k = 0; k < TX_CREDITS_OUT; k++) begin
          due_rsp.push_back(cycle + 1 + k);
          due_snp.push_back(cycle + 1 + k);
          due_dat.push_back(cycle + 1 + k);
        end
      end
      2: begin
        if (txlinkactivereq !== 1'b1) begin
          tx_state = 3;
          tx_req_fall = cycle;
          tx_fall_disable = !core_in_reset;
          if (!core_in_reset && rx_state == 2)
            error("txlinkactivereq fell outside a reset while rxlinkactiveack stayed high");
          tx_lower_delay = rand_range(0, fab_tx_ack_lag[PORT]);
          clear_tx();
          link_lost();
        end
      end
      default: begin
        // Lower txlinkactiveack after a delay, and hold the adapter to waiting for it
        if (txlinkactivereq === 1'b1) error("txlinkactivereq rose again while txlinkactiveack was still high");
        if (tx_lower_delay > 0) begin
          tx_lower_delay--;
        end else begin
          tx_state = 0;
          tx_ack_low = cycle;
          tx_ack_low_cycle[PORT] = cycle;
        end
      end
    endcase
    next_tx_ack = (tx_state != 0);
    next_rsp_credit = 0;
    next_snp_credit = 0;
    next_dat_credit = 0;
    if (tx_state == 2) begin
      if (fab_dat_credit_one[PORT] && dat_owed > 0 && held_dat == 0 && due_dat.size() == 0) begin
        dat_owed--;
        due_dat.push_back(cycle);
      end
      while (snp_owed > 0 && !fab_snp_hold[PORT]) begin
        snp_owed--;
        due_snp.push_back(cycle);
      end
      while (dat_owed > 0 && !fab_dat_credit_one[PORT] && (!fab_dat_credit_hold[PORT] || fab_dat_credit_release[PORT] > 0)) begin
        dat_owed--;
        if (fab_dat_credit_hold[PORT]) fab_dat_credit_release[PORT]--;
        due_dat.push_back(cycle);
      end
      if (due_rsp.size() > 0 && due_rsp[0] <= cycle && !fab_rsp_hold[PORT]) begin
        void'(due_rsp.pop_front());
        next_rsp_credit = 1;
        held_rsp++;
      end
      if (due_snp.size() > 0 && due_snp[0] <= cycle) begin
        void'(due_snp.pop_front());
        next_snp_credit = 1;
        held_snp++;
      end
      if (due_dat.size() > 0 && due_dat[0] <= cycle) begin
        void'(due_dat.pop_front());
        next_dat_credit = 1;
        held_dat++;
      end
    end

    // Record when the adapter holds no RSP credit
    if (tx_state == 2 && held_rsp == 0 && !rsp_zero) begin
      rsp_zero = 1;
      rsp_zero_start = cycle;
    end else if ((tx_state != 2 || held_rsp > 0) && rsp_zero) begin
      rsp_zero = 0;
      rsp_zero_from[PORT].push_back(rsp_zero_start);
      rsp_zero_to[PORT].push_back(cycle);
    end
  endtask

  // Drop home messages of transactions that a reset abandoned
  function automatic void drop_stale();
    while (home_rsp[PORT].size() > 0 && txns[home_rsp[PORT][0].id].abandoned) void'(home_rsp[PORT].pop_front());
    while (home_dat[PORT].size() > 0 && txns[home_dat[PORT][0].id].abandoned) void'(home_dat[PORT].pop_front());
    while (home_snp[PORT].size() > 0 && home_snp[PORT][0].epoch != port_epoch[PORT]) void'(home_snp[PORT].pop_front());
  endfunction

  // Outbound RSP flit from the adapter
  task automatic take_rsp(logic [63:0] raw);
    rsp_flit_t flit;
    int id;
    // Outputs that the adapter still drives early in its reset belong to abandoned work
    if (lost && lost_in_reset) begin
      trace(PORT, "flit after the link fell, dropped");
      return;
    end
    flit = raw;
    drop_stale();
    trace(PORT, $sformatf("RSP in opcode %0d tgtid 0x%02h txnid 0x%02h dbid %0d", flit.opcode, flit.tgtid, flit.txnid, flit.dbid));
    if (rsp_log_on[PORT]) rsp_log[PORT].push_back(((cycle - 1) << 8) | longint'(flit.opcode));
    if (int'(flit.srcid) != node_id()) error($sformatf("RSP opcode %0d with SrcID 0x%02h, node ID is 0x%02h", flit.opcode, flit.srcid, node_id()));
    if (flit.rsvd != 0 || flit.qos != 0 || flit.tracetag != 0) error("RSP flit with nonzero unused fields");
    case (flit.opcode)
      RSP_RETRYACK: begin
        id = find_txn(PORT, flit.tgtid, flit.txnid);
        if (flit.pcrdtype != 0) error("RetryAck with PCrdType not 0");
        if (id < 0 || txns[id].attempt < 0) begin
          error($sformatf("RetryAck for unknown request srcid 0x%02h txnid 0x%02h", flit.tgtid, flit.txnid));
        end else if (attempts[PORT][txns[id].attempt].retried || attempts[PORT][txns[id].attempt].departed) begin
          error($sformatf("RetryAck for a request that was not retried: %s", txn_text(id)));
        end else if (attempts[PORT][txns[id].attempt].reissue) begin
          error($sformatf("RetryAck for a request sent with AllowRetry 0: %s", txn_text(id)));
        end else begin
          attempts[PORT][txns[id].attempt].retried = 1;
          attempts[PORT][txns[id].attempt].retry_cycle = cycle - 1;
          retry_count[PORT]++;
          txns[id].waiting_grant = 1;
          if (pcredits[txns[id].srcid].size() > 0) begin
            txns[id].grant_cycle = pcredits[txns[id].srcid].pop_front();
            reissue.push_back(id);
          end else begin
            retry_wait[txns[id].srcid].push_back(id);
          end
        end
      end
      RSP_PCRDGRANT: begin
        if (flit.pcrdtype != 0) error("PCrdGrant with PCrdType not 0");
        if (!sent_since_reset[flit.tgtid]) error($sformatf("PCrdGrant for SrcID 0x%02h, which has sent no request since the port was reset", flit.tgtid));
        if (flit.txnid != 0 || flit.dbid != 0 || flit.resp != 0) error("PCrdGrant with nonzero unused fields");

        // The home drops the departures of core_rst_n's first cycles, so their grants are not paired
        if (!core_in_reset) begin
          grant_cycle[PORT].push_back(cycle - 1);
          grant_srcid[PORT].push_back(int'(flit.tgtid));
        end
        if (retry_wait[flit.tgtid].size() > 0) begin
          id = retry_wait[flit.tgtid].pop_front();
          txns[id].grant_cycle = cycle - 1;
          reissue.push_back(id);
        end else begin
          pcredits[flit.tgtid].push_back(cycle - 1);
        end
      end
      RSP_DBIDRESP, RSP_COMPDBIDRESP: begin
        id = find_txn(PORT, flit.tgtid, flit.txnid);
        if (id < 0) begin
          error($sformatf("%s for unknown request srcid 0x%02h txnid 0x%02h", (flit.opcode == RSP_DBIDRESP) ? "DBIDResp" : "CompDBIDResp", flit.tgtid, flit.txnid));
        end else begin
          bit from_home;
          from_home = (txns[id].cls == CLS_COPYBACK || txns[id].cls == CLS_PARTIAL);
          if (txns[id].cls == CLS_COPYBACK && flit.opcode != RSP_COMPDBIDRESP) error($sformatf("copy-back answered with DBIDResp: %s", txn_text(id)));
          if (txns[id].cls != CLS_COPYBACK && flit.opcode != RSP_DBIDRESP) error($sformatf("CompDBIDResp for a write that is not a copy-back: %s", txn_text(id)));
          if (txns[id].cls == CLS_READ || txns[id].cls == CLS_DATALESS) error($sformatf("write response for a request without data: %s", txn_text(id)));
          if (txns[id].got_dbid) error($sformatf("second DBID for %s", txn_text(id)));
          if (flit.dbid > 63) error($sformatf("DBID %0d is not a buffer line", flit.dbid));
          else if (line_busy[flit.dbid]) error($sformatf("DBID %0d given while the line is still in use", flit.dbid));
          if (from_home) begin
            if (home_rsp[PORT].size() == 0 || home_rsp[PORT][0].id != id) begin
              error($sformatf("write grant for %s is not the next RSP that the home sent", txn_text(id)));
            end else begin
              sent_t record;
              record = home_rsp[PORT].pop_front();
              if (int'(cycle - record.cycle) > grant_wait_worst) grant_wait_worst = int'(cycle - record.cycle);
            end
            if (txns[id].home_line != int'(flit.dbid)) error($sformatf("DBID %0d differs from the line %0d of the header", flit.dbid, txns[id].home_line));
          end
          if (!txns[id].departed && from_home) error($sformatf("write granted before its header left: %s", txn_text(id)));
          txns[id].got_dbid = 1;
          txns[id].dbid = flit.dbid;
          if (flit.dbid <= 63) line_busy[flit.dbid] = 1;
          open_transfers++;
          if (open_transfers > OPEN_DATA) error($sformatf("%0d open data transfers, the limit is %0d", open_transfers, OPEN_DATA));
          if (txns[id].abandoned == 0) start_write_data(id);
        end
      end
      RSP_COMP: begin
        id = find_txn(PORT, flit.tgtid, flit.txnid);
        if (id < 0) begin
          error($sformatf("Comp for unknown request srcid 0x%02h txnid 0x%02h", flit.tgtid, flit.txnid));
        end else begin
          if (home_rsp[PORT].size() == 0 || home_rsp[PORT][0].id != id) begin
            error($sformatf("Comp for %s is not the next RSP that the home sent", txn_text(id)));
          end else begin
            sent_t record;
            record = home_rsp[PORT].pop_front();
            comp_wait_count++;
            if (int'(cycle - record.cycle) > comp_wait_worst) comp_wait_worst = int'(cycle - record.cycle);
          end
          if (txns[id].cls == CLS_READ || txns[id].cls == CLS_COPYBACK) error($sformatf("Comp for %s", txn_text(id)));
          if (txns[id].got_comp) error($sformatf("second Comp for %s", txn_text(id)));
          if ((txns[id].cls == CLS_WRITE_FULL || txns[id].cls == CLS_PARTIAL) && !txns[id].data_sent)
            error($sformatf("Comp before the write data was sent: %s", txn_text(id)));
          if (int'(flit.resp) != txns[id].expect_resp || int'(flit.resperr) != txns[id].expect_resperr)
            error($sformatf("Comp Resp %0d RespErr %0d, the home sent %0d %0d", flit.resp, flit.resperr, txns[id].expect_resp, txns[id].expect_resperr));
          txns[id].got_comp = 1;
          if (txns[id].cls == CLS_DATALESS && txns[id].expcompack) begin
            if (int'(flit.dbid) != txns[id].home_line) error($sformatf("Comp DBID %0d differs from the line %0d of the header", flit.dbid, txns[id].home_line));
            if (flit.dbid <= 63) begin
              if (line_busy[flit.dbid]) error($sformatf("Comp DBID %0d names a line in use", flit.dbid));
              line_busy[flit.dbid] = 1;
            end
            txns[id].dbid = flit.dbid;
            rsp_queue.push_back(build_rsp(txns[id].srcid, flit.dbid, RSP_COMPACK, 0));
            rsp_due.push_back(cycle + fab_ack_delay);
            rsp_owner.push_back(id);
          end
          try_complete(id);
        end
      end
      default: error($sformatf("unexpected RSP opcode %0d", flit.opcode));
    endcase
  endtask

  // Outbound SNP flit from the adapter
  task automatic take_snp(logic [95:0] raw);
    snp_flit_t flit;
    sent_t expected;
    int tag;
    // Outputs that the adapter still drives early in its reset belong to abandoned work
    if (lost && lost_in_reset) begin
      trace(PORT, "flit after the link fell, dropped");
      return;
    end
    flit = raw;
    drop_stale();
    trace(PORT, $sformatf("SNP opcode %0d addr 0x%012h line %0d", flit.opcode, {flit.addr, 3'b000}, flit.txnid[5:0]));
    if (int'(flit.srcid) != node_id()) error($sformatf("snoop with SrcID 0x%02h", flit.srcid));
    if (flit.txnid[7:6] != 2'b01) error($sformatf("snoop TxnID 0x%02h is not 64 plus a line", flit.txnid));
    if (flit.fwdnid != 0 || flit.fwdtxnid != 0 || flit.donotgotosd != 0 || flit.rsvd != 0 || flit.qos != 0)
      error("snoop with nonzero unused fields");
    if (home_snp[PORT].size() == 0) begin
      error($sformatf("snoop of 0x%012h that the home did not send", {flit.addr, 3'b000}));
      return;
    end
    expected = home_snp[PORT].pop_front();
    tag = expected.id;
    if (snoops[tag].addr[47:3] != flit.addr || snoops[tag].opcode != int'(flit.opcode) ||
        snoops[tag].ns != flit.ns || snoops[tag].rettosrc != flit.rettosrc)
      error($sformatf("snoop opcode %0d addr 0x%012h differs from the home's next snoop, opcode %0d addr 0x%012h",
                      flit.opcode, {flit.addr, 3'b000}, snoops[tag].opcode, snoops[tag].addr));
    if (line_busy[flit.txnid[5:0]]) error($sformatf("snoop names line %0d, which is in use", flit.txnid[5:0]));
    begin
      int holder;
      holder = line_held_by(PORT, int'(flit.txnid[5:0]), cycle - 1, -1);
      if (holder >= 0) error($sformatf("snoop names line %0d, which %s holds", flit.txnid[5:0], txn_text(holder)));
    end
    snoop_line_taken(PORT, int'(flit.txnid[5:0]), tag, cycle - 1);
    line_busy[flit.txnid[5:0]] = 1;
    open_transfers++;
    if (open_transfers > OPEN_DATA) error($sformatf("%0d open data transfers, the limit is %0d", open_transfers, OPEN_DATA));
    snoops[tag].delivered = 1;

    // Check that the snoop did not pass data or a completion of the line
    if (line_txn.exists(snoops[tag].addr[47:6])) begin
      int other;
      other = line_txn[snoops[tag].addr[47:6]];
      if (txns[other].cls == CLS_READ && txns[other].expect_valid && txns[other].got_half != 2'b11)
        error($sformatf("snoop of 0x%012h arrived before the data that the home sent first", snoops[tag].addr));
      if (txns[other].expect_valid && txns[other].expcompack && !txns[other].ack_sent)
        error($sformatf("snoop of 0x%012h arrived before the requester sent CompAck", snoops[tag].addr));
    end
    answer_snoop(tag, flit.txnid, flit.opcode, snoops[tag].addr);
  endtask

  // Outbound DAT flit from the adapter
  task automatic take_dat(logic [383:0] raw);
    dat_flit_t flit;
    int id;
    int half;
    // Outputs that the adapter still drives early in its reset belong to abandoned work
    if (lost && lost_in_reset) begin
      trace(PORT, "flit after the link fell, dropped");
      return;
    end
    flit = raw;
    drop_stale();
    if (flit.opcode != DAT_COMPDATA) begin
      error($sformatf("unexpected DAT opcode %0d", flit.opcode));
      return;
    end
    if (int'(flit.srcid) != node_id() || int'(flit.homenid) != node_id())
      error($sformatf("CompData with SrcID 0x%02h HomeNID 0x%02h, node ID is 0x%02h", flit.srcid, flit.homenid, node_id()));
    if (flit.datacheck !== data_check(flit.data)) error("CompData with wrong DataCheck");
    if (flit.rsvd != 0) error("CompData with nonzero reserved bits");
    id = find_txn(PORT, flit.tgtid, flit.txnid);
    if (id < 0) begin
      error($sformatf("CompData for unknown request srcid 0x%02h txnid 0x%02h", flit.tgtid, flit.txnid));
      return;
    end
    if (txns[id].cls != CLS_READ) begin
      error($sformatf("CompData for %s", txn_text(id)));
      return;
    end
    if (flit.dataid != 2'd0 && flit.dataid != 2'd2) error($sformatf("CompData with DataID %0d", flit.dataid));
    half = flit.dataid[1];
    if (txns[id].got_half[half]) begin
      error($sformatf("CompData half %0d twice for %s", half, txn_text(id)));
      return;
    end
    if (txns[id].got_half == 2'b00) begin
      if (home_dat[PORT].size() == 0 || home_dat[PORT][0].id != id)
        error($sformatf("CompData for %s is not the next line that the home sent", txn_text(id)));
      else void'(home_dat[PORT].pop_front());
      if (int'(flit.dbid) > 63 || line_busy[flit.dbid]) error($sformatf("CompData DBID %0d names a line in use", flit.dbid));
      else line_busy[flit.dbid] = 1;
      txns[id].dbid = flit.dbid;
    end
    if (int'(flit.dbid) != txns[id].home_line) error($sformatf("CompData DBID %0d differs from the line %0d of the header", flit.dbid, txns[id].home_line));
    if (!txns[id].expect_valid) error($sformatf("CompData before the home sent it: %s", txn_text(id)));
    if (int'(flit.resp) != txns[id].expect_resp || int'(flit.resperr) != txns[id].expect_resperr)
      error($sformatf("CompData Resp %0d RespErr %0d, the home sent %0d %0d", flit.resp, flit.resperr, txns[id].expect_resp, txns[id].expect_resperr));
    if (flit.data !== txns[id].expect_data[half*256 +: 256])
      error($sformatf("CompData half %0d differs from the reference for %s", half, txn_text(id)));
    txns[id].got_half[half] = 1;
    if (txns[id].got_half == 2'b11) begin
      if (txns[id].cached) begin
        logic [41:0] line_addr;
        line_addr = txns[id].addr[47:6];
        cache_state[line_addr] = (txns[id].expect_resp == ST_SC) ? ST_SC : ST_UC;
        cache_data[line_addr] = txns[id].expect_data;
      end
      if (txns[id].expcompack) begin
        rsp_queue.push_back(build_rsp(txns[id].srcid, flit.dbid, RSP_COMPACK, 0));
        rsp_due.push_back(cycle + fab_ack_delay);
        rsp_owner.push_back(id);
      end else begin
        if (flit.dbid <= 63) line_busy[flit.dbid] = 0;
        line_freed(id, cycle - 1);
      end
      try_complete(id);
    end
  endtask

  // Choose the flits of this cycle
  task automatic send_flits();
    next_req_valid = 0;
    next_req = '0;
    next_rsp_valid = 0;
    next_rsp = '0;
    next_dat_valid = 0;
    next_dat = '0;
    if (rx_state != 2) return;

    // Send a request, retried ones first
    if (credit_req > 0 && !fab_pause[PORT]) begin
      if (reissue.size() > 0) begin
        send_request(reissue.pop_front(), 1);
      end else if (cmd_queue[PORT].size() > 0 && live_count[PORT] < fab_max_outstanding[PORT]) begin
        int id;
        id = cmd_queue[PORT][0];
        if (assign_txnid(id)) begin
          void'(cmd_queue[PORT].pop_front());
          send_request(id, 0);
        end
      end
    end

    // Send a response
    if (credit_rsp > 0 && rsp_queue.size() > 0 && rsp_due[0] <= cycle) begin
      rsp_flit_t flit;
      int owner;
      next_rsp = rsp_queue.pop_front();
      void'(rsp_due.pop_front());
      next_rsp_valid = 1;
      credit_rsp--;
      rsp_arrival.push_back(credit_start(cycle, initial_rsp_at, ++sent_rsp));
      flit = next_rsp;
      owner = rsp_owner.pop_front();
      if (flit.opcode == RSP_COMPACK) compack_sent(owner, flit);
      else if (flit.opcode == RSP_SNPRESP) begin
        open_transfers--;
        line_busy[flit.txnid[5:0]] = 0;
        snoop_line_freed(PORT, int'(flit.txnid[5:0]), cycle);

        // Follow the answer with a data half that names the answered snoop
        if (fab_stray_dat[PORT]) begin
          dat_queue.push_front(build_dat(flit.srcid, flit.txnid, DAT_SNPRESPDATA, flit.resp, $urandom % 2, {8{$urandom}}, '1, 0));
          dat_due.push_front(cycle + 1);
          dat_owner.push_front(-1);
          dat_snoop.push_front(STRAY);
        end
      end
    end

    // Drop a stray half that could not follow its answer at once
    for (int k = dat_queue.size() - 1; k >= 0; k--) begin
      if (dat_snoop[k] == STRAY && dat_due[k] < cycle) begin
        dat_queue.delete(k);
        dat_due.delete(k);
        dat_owner.delete(k);
        dat_snoop.delete(k);
      end
    end

    // Send a data flit
    if (credit_dat > 0) begin
      for (int k = 0; k < dat_queue.size(); k++) begin
        if (dat_due[k] <= cycle) begin
          dat_flit_t flit;
          int owner;
          int tag;

          // Send half 0 at the test's phase and half 1 half a period later
          if (fab_dat_phase[PORT] >= 0) begin
            flit = dat_queue[k];
            if ((cycle - fab_dat_phase[PORT]) % fab_dat_period[PORT] != flit.dataid[1] * (fab_dat_period[PORT] / 2)) continue;
          end

          // Hold write data that the test has not released yet
          if (dat_owner[k] >= 0 && fab_dat_quota[PORT] == 0 && !dat_started.exists(dat_owner[k])) continue;
          if (dat_owner[k] >= 0 && !dat_started.exists(dat_owner[k])) begin
            dat_started[dat_owner[k]] = 1;
            txns[dat_owner[k]].data_started = 1;
            if (fab_dat_quota[PORT] > 0) fab_dat_quota[PORT]--;
          end
          next_dat = dat_queue[k];
          owner = dat_owner[k];
          tag = dat_snoop[k];
          dat_queue.delete(k);
          dat_due.delete(k);
          dat_owner.delete(k);
          dat_snoop.delete(k);
          next_dat_valid = 1;
          credit_dat--;
          dat_arrival.push_back(credit_start(cycle, initial_dat_at, ++sent_dat));
          flit = next_dat;
          if (flit.datacheck !== data_check(flit.data) && reg_ctrl[8]) parity_count[PORT]++;
          if (tag == STRAY) begin
            parity_count[PORT]++;
            stray_sent++;
          end else if (!dat_line_pending(flit.txnid, owner, tag)) begin
            open_transfers--;
            line_busy[flit.txnid[5:0]] = 0;
            drain_ready.push_back(cycle);
            if (owner >= 0) begin
              txns[owner].data_sent = 1;
              try_complete(owner);
            end
          end
          break;
        end
      end
    end
  endtask

  // Whether the other half of a line is still queued
  function automatic bit dat_line_pending(logic [7:0] txnid, int owner, int tag);
    dat_flit_t other;
    foreach (dat_queue[k]) begin
      other = dat_queue[k];
      if (other.txnid == txnid && dat_owner[k] == owner && dat_snoop[k] == tag) return 1;
    end
    return 0;
  endfunction

  // Record a CompAck as sent
  function automatic void compack_sent(int id, rsp_flit_t flit);
    txns[id].ack_sent = 1;
    line_freed(id, cycle);
    line_busy[flit.txnid[5:0]] = 0;
    try_complete(id);
  endfunction

  // Credits not back once traffic has stopped
  function automatic bit credits_lost();
    if (rx_state != 2 || tx_state != 2) return 0;
    return credit_req != LINK_CREDITS_IN || credit_rsp != LINK_CREDITS_IN || credit_dat != LINK_CREDITS_IN ||
           held_rsp != TX_CREDITS_OUT || held_snp != TX_CREDITS_OUT || held_dat != TX_CREDITS_OUT;
  endfunction

  function automatic int credits_missing();
    if (rx_state != 2 || tx_state != 2) return 0;
    return 3 * LINK_CREDITS_IN + 3 * TX_CREDITS_OUT - credit_req - credit_rsp - credit_dat - held_rsp - held_snp - held_dat;
  endfunction

  function automatic bit link_up();
    return rx_state == 2 && tx_state == 2;
  endfunction

  function automatic string credit_text();
    return $sformatf("in REQ %0d RSP %0d DAT %0d of %0d, out RSP %0d SNP %0d DAT %0d of %0d",
                     credit_req, credit_rsp, credit_dat, LINK_CREDITS_IN, held_rsp, held_snp, held_dat, TX_CREDITS_OUT);
  endfunction

  // Issue a coherent request for a line of the cache
  function automatic int coherent_request(int opcode, logic [47:0] addr, int index);
    int id;
    logic [41:0] line_addr;
    line_addr = addr[47:6];
    if (line_txn.exists(line_addr)) return -1;
    id = new_txn(PORT, 8'h20 + PORT * 8 + index, opcode, addr,
                 cache_data.exists(line_addr) ? cache_data[line_addr] : '0, '1,
                 opcode_class(opcode) == CLS_READ || opcode == REQ_CLEANUNIQUE || opcode == REQ_MAKEUNIQUE);
    txns[id].cached = 1;
    line_txn[line_addr] = id;
    if (opcode == REQ_WRITEBACKFULL || opcode == REQ_WRITEEVICTFULL || opcode == REQ_EVICT) cache_state[line_addr] = ST_I;
    if (opcode == REQ_WRITECLEANFULL) cache_state[line_addr] = ST_UC;
    cmd_queue[PORT].push_back(id);
    return id;
  endfunction

  // Write a line that the cache owns
  function automatic bit make_dirty(logic [47:0] addr);
    logic [41:0] line_addr;
    line_addr = addr[47:6];
    if (!cache_state.exists(line_addr) || cache_state[line_addr] < ST_UC || line_txn.exists(line_addr)) return 0;
    cache_state[line_addr] = ST_UD;
    cache_data[line_addr] = random_line();
    return 1;
  endfunction

  // Per-cycle model
  always @(posedge clk) begin
    cycle = now_cycle();
    if (!checks_on) begin
      if (enabled) begin
        enabled = 0;
        reset_state();
      end
      rxlinkactivereq <= 0;
      txlinkactiveack <= 0;
      rxreqflitv <= 0;
      rxrspflitv <= 0;
      rxdatflitv <= 0;
      txrsplcrdv <= 0;
      txsnplcrdv <= 0;
      txdatlcrdv <= 0;
    end else begin
      enabled = 1;
      rx_link();
      tx_link();

      // Take the adapter's flits
      if (txrspflitv === 1'b1 || txsnpflitv === 1'b1 || txdatflitv === 1'b1) begin
        if (txlinkactivereq !== 1'b1 && !core_in_reset)
          error($sformatf("outbound flit (rsp %b snp %b dat %b) in a cycle in which txlinkactivereq is low", txrspflitv, txsnpflitv, txdatflitv));
        else if (tx_state != 2 && !core_in_reset) error("outbound flit while the outbound link is down");
      end
      if (txrspflitv === 1'b1) begin
        if (held_rsp > 0) held_rsp--;
        else if (!core_in_reset) error("RSP flit sent without a credit");
        if (tx_state == 2) due_rsp.push_back(cycle + fab_rsp_lag);
        take_rsp(txrspflit);
      end
      if (txsnpflitv === 1'b1) begin
        if (held_snp > 0) held_snp--;
        else if (!core_in_reset) error("SNP flit sent without a credit");
        if (tx_state == 2 && fab_snp_hold[PORT]) snp_owed++;
        else if (tx_state == 2) due_snp.push_back(cycle + fab_rsp_lag);
        take_snp(txsnpflit);
      end
      if (txdatflitv === 1'b1) begin
        if (held_dat > 0) held_dat--;
        else if (!core_in_reset) error("DAT flit sent without a credit");
        if (tx_state == 2 && (fab_dat_credit_hold[PORT] || fab_dat_credit_one[PORT])) dat_owed++;
        else if (tx_state == 2) due_dat.push_back(cycle + fab_rsp_lag);
        take_dat(txdatflit);
      end

      // Release held write data that waited too long
      if (hold_writes.size() > 0 && cycle - hold_since > 24) release_held();

      if (fab_coherent[PORT] && rx_state == 2) coherent_step();
      send_flits();

      rxlinkactivereq <= next_rx_active;
      txlinkactiveack <= next_tx_ack;
      rxreqflitv <= next_req_valid;
      rxreqflit <= next_req;
      rxrspflitv <= next_rsp_valid;
      rxrspflit <= next_rsp;
      rxdatflitv <= next_dat_valid;
      rxdatflit <= next_dat;
      txrsplcrdv <= next_rsp_credit;
      txsnplcrdv <= next_snp_credit;
      txdatlcrdv <= next_dat_credit;
    end
  end

endmodule
