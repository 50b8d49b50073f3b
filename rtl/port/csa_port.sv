// CHI port partition

module csa_port
  import csa_pkg::*;
(
  // Clocks and domain resets
  input  logic         core_clk,
  input  logic         half_clk,
  input  logic         quarter_clk,
  input  logic         core_rst_n,
  input  logic         half_rst_n,
  input  logic         quarter_rst_n,

  // Test control
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // CHI link activation
  input  logic         chi_rxlinkactivereq,
  output logic         chi_rxlinkactiveack,
  output logic         chi_txlinkactivereq,
  input  logic         chi_txlinkactiveack,

  // CHI inbound channels
  input  logic         chi_rxreqflitv,
  input  logic [127:0] chi_rxreqflit,
  output logic         chi_rxreqlcrdv,
  input  logic         chi_rxrspflitv,
  input  logic [63:0]  chi_rxrspflit,
  output logic         chi_rxrsplcrdv,
  input  logic         chi_rxdatflitv,
  input  logic [383:0] chi_rxdatflit,
  output logic         chi_rxdatlcrdv,

  // CHI outbound channels
  output logic         chi_txrspflitv,
  output logic [63:0]  chi_txrspflit,
  input  logic         chi_txrsplcrdv,
  output logic         chi_txsnpflitv,
  output logic [95:0]  chi_txsnpflit,
  input  logic         chi_txsnplcrdv,
  output logic         chi_txdatflitv,
  output logic [383:0] chi_txdatflit,
  input  logic         chi_txdatlcrdv,

  // Spine to the top
  output logic         spn_up_wr0_valid,
  output logic [5:0]   spn_up_wr0_line,
  output logic [255:0] spn_up_wr0_data,
  output logic         spn_up_wr1_valid,
  output logic [5:0]   spn_up_wr1_line,
  output logic [255:0] spn_up_wr1_data,
  output logic         spn_up_rd_valid,
  output logic [5:0]   spn_up_rd_line,
  output logic         spn_up_hdr_valid,
  output logic [118:0] spn_up_hdr,
  output logic         spn_up_rdy_valid,
  output logic [4:0]   spn_up_rdy_entry,
  output logic         spn_up_rdy_map,
  output logic         spn_up_rdy_poison,
  output logic [1:0]   spn_up_reply_taken,

  // Spine from the top
  input  logic         spn_dn_rd_valid,
  input  logic [255:0] spn_dn_rd_data0,
  input  logic [255:0] spn_dn_rd_data1,
  input  logic         spn_dn_ntf_valid,
  input  logic [127:0] spn_dn_ntf,
  input  logic         spn_dn_drn_valid,
  input  logic         spn_dn_drn_rsp,
  input  logic [4:0]   spn_dn_drn_entry,
  input  logic         spn_dn_drn_has_line,
  input  logic [5:0]   spn_dn_drn_line,
  input  logic         spn_dn_hcrd,
  input  logic         spn_dn_hold,

  // Configuration and status
  input  logic         cfg_parity_en,
  input  logic [6:0]   cfg_node_id,
  output logic         sts_link_up,
  output logic [15:0]  sts_parity_errors,
  output logic [15:0]  sts_retries
);

  logic                core_run;
  logic                half_run;
  logic                quarter_run;
  logic [1:0]          phase;
  logic                half_next;
  logic                half_first;
  logic                half_edge;
  logic                quarter_next;

  logic                parity_enable;
  logic [6:0]          node_id;

  logic                rx_up;
  logic                rx_credit_up;
  logic                tx_up;
  logic [3:0]          rsp_credits;
  logic [3:0]          snp_credits;
  logic [3:0]          dat_credits;
  logic                rsp_spent;
  logic                snp_spent;
  logic [1:0]          dat_spent;

  logic                accept_line;
  logic                accept_compack;
  logic                accept_write;
  logic [3:0]          accept_write_opcode;
  logic                line_wanted;
  logic                retry;
  logic [6:0]          retry_srcid;
  logic [7:0]          retry_txnid;
  logic [1:0]          reserve;
  logic                req_credit_earned;
  logic                req_credit_held;
  logic                dbid_valid;
  logic [6:0]          dbid_srcid;
  logic [7:0]          dbid_txnid;
  logic [LINE_W-1:0]   dbid_line;
  logic [TXN_W-1:0]    dbid_entry;
  logic                dbid_take;
  logic                request_header_valid;
  hdr_t                request_header;
  logic                request_header_take;

  logic                retry_room;
  logic                retry_valid;
  logic [6:0]          retry_head_srcid;
  logic [7:0]          retry_head_txnid;
  logic                retry_take;
  logic [1:0]          pcrd_waiting;
  logic                grant_valid;
  logic [6:0]          grant_srcid;
  logic                grant_take;

  logic [LINE_W-1:0]   free_line;
  logic [LINE_W-1:0]   snoop_line;
  logic                snoop_line_ok;
  logic [6:0]          request_lines;
  logic                compack_valid;
  logic [LINE_W-1:0]   compack_line;
  logic [6:0]          compack_srcid;
  logic                compack_take;
  logic [3:0]          reply_write_opcode;

  logic                dat_credit;
  logic                rsp_credit;
  logic                dat_error;
  logic                compack_arrive;
  logic [LINE_W-1:0]   compack_arrive_line;
  logic [6:0]          compack_arrive_srcid;
  logic                write_push;
  logic [1:0]          write_slot;
  logic                write_half;
  logic [LINE_W-1:0]   write_line;
  logic [DATA_W-1:0]   write_data;
  logic [7:0]          launched;
  logic [3:0]          map;
  logic [3:0]          fresh;
  logic [2:0]          free_slots;
  logic                write_open;
  logic                write_open_full;
  logic                write_open_partial;
  logic [LINE_W-1:0]   write_open_line;
  logic [TXN_W-1:0]    write_open_entry;
  logic [6:0]          write_open_srcid;
  logic [7:0]          write_open_txnid;
  logic [3:0]          write_open_opcode;
  logic                response_valid;
  logic                response_two;
  logic [PACKED_W-1:0] response;
  logic                response_take;
  logic                snoop_free;
  logic [LINE_W-1:0]   snoop_free_line;

  logic                drain_request;
  logic                drain_response;
  logic [TXN_W-1:0]    drain_entry;
  logic                drain_line_valid;
  logic [LINE_W-1:0]   drain_line;
  logic                header_credit;
  logic                transfer_hold;
  logic                transfer_room;
  logic                compdata_valid;
  logic [LINE_W-1:0]   compdata_line;
  logic [6:0]          compdata_srcid;
  logic [7:0]          compdata_txnid;
  logic [2:0]          compdata_resp;
  logic [1:0]          compdata_resperr;
  logic                compdata_take;
  logic                reply_valid;
  logic [1:0]          reply_kind;
  logic [LINE_W-1:0]   reply_line;
  logic [6:0]          reply_srcid;
  logic [7:0]          reply_txnid;
  logic [2:0]          reply_resp;
  logic [1:0]          reply_resperr;
  logic                reply_take;
  logic                snoop_valid;
  logic [7:0]          snoop_homtxnid;
  logic [4:0]          snoop_opcode;
  logic [44:0]         snoop_addr;
  logic                snoop_ns;
  logic                snoop_rettosrc;
  logic                snoop_take;
  logic                slot_wanted;
  logic                snoop_slot_ok;
  logic                read_done;
  logic [LINE_W-1:0]   read_done_line;

  // Scan chains are stitched after layout
  assign scan_out = '0;

  // Resets and clock phase
  csa_port_reset u_reset (
    .core_clk     (core_clk),
    .half_clk     (half_clk),
    .quarter_clk  (quarter_clk),
    .core_rst_n   (core_rst_n),
    .half_rst_n   (half_rst_n),
    .quarter_rst_n(quarter_rst_n),
    .core_run     (core_run),
    .half_run     (half_run),
    .quarter_run  (quarter_run),
    .phase        (phase),
    .half_edge    (half_edge)
  );

  assign half_next = phase[0];
  assign half_first = !phase[0] & half_edge;
  assign quarter_next = phase == 2'd3;

  // Configuration and status
  csa_port_status u_status (
    .core_clk         (core_clk),
    .quarter_clk      (quarter_clk),
    .run              (core_run),
    .quarter_run      (quarter_run),
    .quarter_next     (quarter_next),
    .cfg_parity_en    (cfg_parity_en),
    .cfg_node_id      (cfg_node_id),
    .parity_enable    (parity_enable),
    .node_id          (node_id),
    .link_up          (rx_up & tx_up),
    .parity_error     (dat_error),
    .retried          (retry),
    .sts_link_up      (sts_link_up),
    .sts_parity_errors(sts_parity_errors),
    .sts_retries      (sts_retries)
  );

  // Link activation and credits
  csa_port_link u_link (
    .core_clk           (core_clk),
    .run                (core_run),
    .chi_rxlinkactivereq(chi_rxlinkactivereq),
    .chi_rxlinkactiveack(chi_rxlinkactiveack),
    .chi_txlinkactivereq(chi_txlinkactivereq),
    .chi_txlinkactiveack(chi_txlinkactiveack),
    .rx_up              (rx_up),
    .rx_credit_up       (rx_credit_up),
    .tx_up              (tx_up)
  );

  csa_port_credit_return u_req_credit (
    .core_clk    (core_clk),
    .run         (core_run),
    .link_up     (rx_credit_up),
    .earned      (req_credit_earned),
    .earned_held (req_credit_held),
    .release_held(retry_room),
    .lcrdv       (chi_rxreqlcrdv)
  );

  csa_port_credit_return u_rsp_credit (
    .core_clk    (core_clk),
    .run         (core_run),
    .link_up     (rx_credit_up),
    .earned      (rsp_credit),
    .earned_held (1'b0),
    .release_held(1'b1),
    .lcrdv       (chi_rxrsplcrdv)
  );

  csa_port_credit_return u_dat_credit (
    .core_clk    (core_clk),
    .run         (core_run),
    .link_up     (rx_credit_up),
    .earned      (dat_credit),
    .earned_held (1'b0),
    .release_held(1'b1),
    .lcrdv       (chi_rxdatlcrdv)
  );

  csa_port_credit_count u_rsp_count (
    .core_clk(core_clk),
    .run     (core_run),
    .link_up (tx_up),
    .lcrdv   (chi_txrsplcrdv),
    .spent   ({1'b0, rsp_spent}),
    .credits (rsp_credits)
  );

  csa_port_credit_count u_snp_count (
    .core_clk(core_clk),
    .run     (core_run),
    .link_up (tx_up),
    .lcrdv   (chi_txsnplcrdv),
    .spent   ({1'b0, snp_spent}),
    .credits (snp_credits)
  );

  csa_port_credit_count u_dat_count (
    .core_clk(core_clk),
    .run     (core_run),
    .link_up (tx_up),
    .lcrdv   (chi_txdatlcrdv),
    .spent   (dat_spent),
    .credits (dat_credits)
  );

  // Request acceptance
  csa_port_request u_request (
    .core_clk           (core_clk),
    .run                (core_run),
    .rx_up              (rx_up),
    .chi_rxreqflitv     (chi_rxreqflitv),
    .chi_rxreqflit      (chi_rxreqflit),
    .request_lines      (request_lines),
    .free_line          (free_line),
    .pcrd_waiting       (pcrd_waiting),
    .retry_room         (retry_room),
    .drain_request      (drain_request),
    .drain_entry        (drain_entry),
    .accept_line        (accept_line),
    .accept_compack     (accept_compack),
    .accept_write       (accept_write),
    .accept_write_opcode(accept_write_opcode),
    .line_wanted        (line_wanted),
    .retry              (retry),
    .retry_srcid        (retry_srcid),
    .retry_txnid        (retry_txnid),
    .reserve            (reserve),
    .credit_earned      (req_credit_earned),
    .credit_held        (req_credit_held),
    .dbid_valid         (dbid_valid),
    .dbid_srcid         (dbid_srcid),
    .dbid_txnid         (dbid_txnid),
    .dbid_line          (dbid_line),
    .dbid_entry         (dbid_entry),
    .dbid_take          (dbid_take),
    .header_valid       (request_header_valid),
    .header             (request_header),
    .header_take        (request_header_take)
  );

  // RetryAck store and P-credits
  csa_port_retry u_retry (
    .core_clk        (core_clk),
    .run             (core_run),
    .retry           (retry),
    .retry_srcid     (retry_srcid),
    .retry_txnid     (retry_txnid),
    .retry_room      (retry_room),
    .retry_valid     (retry_valid),
    .retry_head_srcid(retry_head_srcid),
    .retry_head_txnid(retry_head_txnid),
    .retry_take      (retry_take),
    .reserve         (reserve),
    .pcrd_waiting    (pcrd_waiting),
    .grant_valid     (grant_valid),
    .grant_srcid     (grant_srcid),
    .grant_take      (grant_take)
  );

  // Buffer lines
  csa_port_lines u_lines (
    .core_clk            (core_clk),
    .run                 (core_run),
    .accept_line         (accept_line),
    .accept_compack      (accept_compack),
    .accept_write        (accept_write),
    .accept_write_opcode (accept_write_opcode),
    .line_wanted         (line_wanted),
    .snoop_allocate      (snoop_take),
    .free_line           (free_line),
    .snoop_line          (snoop_line),
    .snoop_line_ok       (snoop_line_ok),
    .request_lines       (request_lines),
    .drain_line_valid    (drain_line_valid),
    .drain_line          (drain_line),
    .read_done           (read_done),
    .read_done_line      (read_done_line),
    .snoop_free          (snoop_free),
    .snoop_free_line     (snoop_free_line),
    .compack_arrive      (compack_arrive),
    .compack_arrive_line (compack_arrive_line),
    .compack_arrive_srcid(compack_arrive_srcid),
    .compack_valid       (compack_valid),
    .compack_line        (compack_line),
    .compack_srcid       (compack_srcid),
    .compack_take        (compack_take),
    .lookup_line         (reply_line),
    .lookup_write_opcode (reply_write_opcode)
  );

  // Open data transfers
  csa_port_transfer u_transfer (
    .core_clk            (core_clk),
    .half_clk            (half_clk),
    .run                 (core_run),
    .half_run            (half_run),
    .half_next           (half_next),
    .rx_up               (rx_up),
    .parity_enable       (parity_enable),
    .chi_rxdatflitv      (chi_rxdatflitv),
    .chi_rxdatflit       (chi_rxdatflit),
    .chi_rxrspflitv      (chi_rxrspflitv),
    .chi_rxrspflit       (chi_rxrspflit),
    .dat_credit          (dat_credit),
    .rsp_credit          (rsp_credit),
    .dat_error           (dat_error),
    .compack_arrive      (compack_arrive),
    .compack_arrive_line (compack_arrive_line),
    .compack_arrive_srcid(compack_arrive_srcid),
    .write_push          (write_push),
    .write_slot          (write_slot),
    .write_half          (write_half),
    .write_line          (write_line),
    .write_data          (write_data),
    .launched            (launched),
    .map                 (map),
    .fresh               (fresh),
    .free_slots          (free_slots),
    .write_open          (write_open),
    .write_open_full     (write_open_full),
    .write_open_partial  (write_open_partial),
    .write_open_line     (write_open_line),
    .write_open_entry    (write_open_entry),
    .write_open_srcid    (write_open_srcid),
    .write_open_txnid    (write_open_txnid),
    .write_open_opcode   (write_open_opcode),
    .snoop_open          (snoop_take),
    .snoop_open_line     (snoop_line),
    .snoop_open_homtxnid (snoop_homtxnid),
    .spn_up_rdy_valid    (spn_up_rdy_valid),
    .spn_up_rdy_entry    (spn_up_rdy_entry),
    .spn_up_rdy_map      (spn_up_rdy_map),
    .spn_up_rdy_poison   (spn_up_rdy_poison),
    .response_valid      (response_valid),
    .response_two        (response_two),
    .response            (response),
    .response_take       (response_take),
    .snoop_free          (snoop_free),
    .snoop_free_line     (snoop_free_line)
  );

  // Write queue toward the buffer pair
  csa_port_write u_write (
    .core_clk        (core_clk),
    .half_clk        (half_clk),
    .run             (core_run),
    .half_run        (half_run),
    .half_next       (half_next),
    .write_push      (write_push),
    .write_slot      (write_slot),
    .write_half      (write_half),
    .write_line      (write_line),
    .write_data      (write_data),
    .fresh           (fresh),
    .launched        (launched),
    .map             (map),
    .spn_up_wr0_valid(spn_up_wr0_valid),
    .spn_up_wr0_line (spn_up_wr0_line),
    .spn_up_wr0_data (spn_up_wr0_data),
    .spn_up_wr1_valid(spn_up_wr1_valid),
    .spn_up_wr1_line (spn_up_wr1_line),
    .spn_up_wr1_data (spn_up_wr1_data)
  );

  // Messages from the top
  csa_port_notify u_notify (
    .core_clk           (core_clk),
    .half_clk           (half_clk),
    .run                (core_run),
    .half_run           (half_run),
    .half_next          (half_next),
    .half_first         (half_first),
    .spn_dn_ntf_valid   (spn_dn_ntf_valid),
    .spn_dn_ntf         (spn_dn_ntf),
    .spn_dn_drn_valid   (spn_dn_drn_valid),
    .spn_dn_drn_rsp     (spn_dn_drn_rsp),
    .spn_dn_drn_entry   (spn_dn_drn_entry),
    .spn_dn_drn_has_line(spn_dn_drn_has_line),
    .spn_dn_drn_line    (spn_dn_drn_line),
    .spn_dn_hcrd        (spn_dn_hcrd),
    .spn_dn_hold        (spn_dn_hold),
    .drain_request      (drain_request),
    .drain_response     (drain_response),
    .drain_entry        (drain_entry),
    .drain_line_valid   (drain_line_valid),
    .drain_line         (drain_line),
    .header_credit      (header_credit),
    .transfer_hold      (transfer_hold),
    .compdata_valid     (compdata_valid),
    .compdata_line      (compdata_line),
    .compdata_srcid     (compdata_srcid),
    .compdata_txnid     (compdata_txnid),
    .compdata_resp      (compdata_resp),
    .compdata_resperr   (compdata_resperr),
    .compdata_take      (compdata_take),
    .reply_valid        (reply_valid),
    .reply_kind         (reply_kind),
    .reply_line         (reply_line),
    .reply_srcid        (reply_srcid),
    .reply_txnid        (reply_txnid),
    .reply_resp         (reply_resp),
    .reply_resperr      (reply_resperr),
    .reply_take         (reply_take),
    .spn_up_reply_taken (spn_up_reply_taken),
    .snoop_valid        (snoop_valid),
    .snoop_homtxnid     (snoop_homtxnid),
    .snoop_opcode       (snoop_opcode),
    .snoop_addr         (snoop_addr),
    .snoop_ns           (snoop_ns),
    .snoop_rettosrc     (snoop_rettosrc),
    .snoop_take         (snoop_take)
  );

  // Snoops take the highest free slot, and the last free slot only when no
  // DBIDResp or CompDBIDResp can claim it in the same cycle
  assign slot_wanted = dbid_valid | (reply_valid & (reply_kind != NK_COMP[1:0]));
  assign snoop_slot_ok = !transfer_hold & ((free_slots > 3'd1) | ((free_slots == 3'd1) & !slot_wanted));

  // Open no transfer while the top holds them
  assign transfer_room = !transfer_hold & (free_slots != '0);

  csa_port_snoop u_snoop (
    .core_clk      (core_clk),
    .run           (core_run),
    .tx_up         (tx_up),
    .node_id       (node_id),
    .snoop_valid   (snoop_valid),
    .snoop_opcode  (snoop_opcode),
    .snoop_addr    (snoop_addr),
    .snoop_ns      (snoop_ns),
    .snoop_rettosrc(snoop_rettosrc),
    .snoop_take    (snoop_take),
    .snp_credits   (snp_credits),
    .slot_ok       (snoop_slot_ok),
    .line_ok       (snoop_line_ok),
    .line          (snoop_line),
    .snp_spent     (snp_spent),
    .chi_txsnpflitv(chi_txsnpflitv),
    .chi_txsnpflit (chi_txsnpflit)
  );

  // Buffer reads and CompData
  csa_port_read u_read (
    .core_clk        (core_clk),
    .half_clk        (half_clk),
    .run             (core_run),
    .half_run        (half_run),
    .half_next       (half_next),
    .half_first      (half_first),
    .tx_up           (tx_up),
    .node_id         (node_id),
    .compdata_valid  (compdata_valid),
    .compdata_line   (compdata_line),
    .compdata_srcid  (compdata_srcid),
    .compdata_txnid  (compdata_txnid),
    .compdata_resp   (compdata_resp),
    .compdata_resperr(compdata_resperr),
    .compdata_take   (compdata_take),
    .dat_credits     (dat_credits),
    .dat_spent       (dat_spent),
    .spn_up_rd_valid (spn_up_rd_valid),
    .spn_up_rd_line  (spn_up_rd_line),
    .spn_dn_rd_valid (spn_dn_rd_valid),
    .spn_dn_rd_data0 (spn_dn_rd_data0),
    .spn_dn_rd_data1 (spn_dn_rd_data1),
    .chi_txdatflitv  (chi_txdatflitv),
    .chi_txdatflit   (chi_txdatflit),
    .read_done       (read_done),
    .read_done_line  (read_done_line)
  );

  // RSP channel out
  csa_port_response u_response (
    .core_clk          (core_clk),
    .run               (core_run),
    .tx_up             (tx_up),
    .node_id           (node_id),
    .rsp_credits       (rsp_credits),
    .rsp_spent         (rsp_spent),
    .grant_valid       (grant_valid),
    .grant_srcid       (grant_srcid),
    .grant_take        (grant_take),
    .retry_valid       (retry_valid),
    .retry_srcid       (retry_head_srcid),
    .retry_txnid       (retry_head_txnid),
    .retry_take        (retry_take),
    .reply_valid       (reply_valid),
    .reply_kind        (reply_kind),
    .reply_line        (reply_line),
    .reply_srcid       (reply_srcid),
    .reply_txnid       (reply_txnid),
    .reply_resp        (reply_resp),
    .reply_resperr     (reply_resperr),
    .reply_write_opcode(reply_write_opcode),
    .reply_take        (reply_take),
    .dbid_valid        (dbid_valid),
    .dbid_srcid        (dbid_srcid),
    .dbid_txnid        (dbid_txnid),
    .dbid_line         (dbid_line),
    .dbid_entry        (dbid_entry),
    .dbid_take         (dbid_take),
    .slot_free         (transfer_room),
    .write_open        (write_open),
    .write_open_full   (write_open_full),
    .write_open_partial(write_open_partial),
    .write_open_line   (write_open_line),
    .write_open_entry  (write_open_entry),
    .write_open_srcid  (write_open_srcid),
    .write_open_txnid  (write_open_txnid),
    .write_open_opcode (write_open_opcode),
    .chi_txrspflitv    (chi_txrspflitv),
    .chi_txrspflit     (chi_txrspflit)
  );

  // Header words toward the spine
  csa_port_header u_header (
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .run           (core_run),
    .half_run      (half_run),
    .half_next     (half_next),
    .request_valid (request_header_valid),
    .request       (request_header),
    .request_take  (request_header_take),
    .response_valid(response_valid),
    .response_two  (response_two),
    .response      (response),
    .response_take (response_take),
    .compack_valid (compack_valid),
    .compack_line  (compack_line),
    .compack_srcid (compack_srcid),
    .compack_take  (compack_take),
    .header_credit (header_credit),
    .drain_response(drain_response),
    .spn_up_hdr_valid(spn_up_hdr_valid),
    .spn_up_hdr    (spn_up_hdr)
  );

endmodule
