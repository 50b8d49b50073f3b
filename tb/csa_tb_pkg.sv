// Ballet-CSA testbench definitions
`timescale 1ns/1ps

package csa_tb_pkg;

  import csa_pkg::*;

  // Sizes
  localparam int PORTS = 8;
  localparam int MAX_TXNS = 12288;
  localparam int LINK_CREDITS_IN = 8;
  localparam int TX_CREDITS_OUT = 8;
  localparam int RPL_REQ_GIVE = 8;
  localparam int RPL_RSP_GIVE = 8;
  localparam int RPL_RX_RSP_MAX = 3;
  localparam int RPL_RX_SNP_MAX = 4;
  localparam int CORE_RESET_MIN = 32;
  localparam int CSR_RESET_MIN = 4;
  localparam int LINK_UP_MAX = 64;
  localparam int CSR_ACK_MAX = 16;
  localparam int PCREDIT_DEPTH = 64;

  // Reset and link figures of the interface
  localparam int RESET_QUIET_CYCLES = 5;
  localparam int RPL_QUIET_CYCLES = 16;
  localparam int RX_ACK_LOW_MIN = 27;
  localparam int CSR_ACK_LATE = 4;

  // Port disable figures. A disabled port stays in reset for at least 8 quarter_clk cycles.
  localparam int PORT_RESET_MIN = 32;
  localparam int DISABLE_EFFECT_MAX = 12;
  localparam int PORT_RESET_BIT = 119;
  localparam logic [2:0] HOME_RESET_DONE = 3'd5;

  // The notify step has no fixed length, so the port reset message is given a generous bound
  localparam int PORT_NOTIFY_LIMIT = 1000;

  // RetryAck store and buffer lines
  localparam int RETRY_RECORDS = 24;
  localparam int RETRY_CREDIT_LIMIT = 16;
  localparam int RETRY_BURST = 32;
  localparam int REQUEST_LINES = 60;
  localparam int LINE_SLACK = 4;

  // Figure limits of the specification
  localparam int CREDIT_RETURN_LIMIT = 4;
  localparam int PCRDGRANT_LIMIT = 6;
  localparam real DRAIN_LIMIT = 4.0;

  // Request classes
  localparam int CLS_READ = 0;
  localparam int CLS_DATALESS = 1;
  localparam int CLS_WRITE_FULL = 2;
  localparam int CLS_COPYBACK = 3;
  localparam int CLS_PARTIAL = 4;

  // Cache states of the fabric model, also the Resp codes that it uses
  localparam int ST_I = 0;
  localparam int ST_SC = 1;
  localparam int ST_UC = 2;
  localparam int ST_UD = 3;
  localparam int RESP_I_PD = 4;
  localparam int RESP_SC_PD = 5;
  localparam int RESP_UC_PD = 6;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_NODE = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_PORT0 = 8'h10;
  localparam logic [7:0] REG_SCRATCH = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'hC5A00001;
  localparam logic [31:0] CTRL_RESET = 32'h000001FF;
  localparam logic [31:0] NODE_RESET = 32'h00000010;

  // One transaction of a requester
  typedef struct {
    int          port;
    int          srcid;
    int          txnid;
    int          opcode;
    int          cls;
    logic [47:0] addr;
    int          size;
    bit          ns;
    bit          expcompack;
    bit          excl;
    int          memattr;
    int          order;
    int          qos;
    bit          fixed_txnid;
    bit          cached;
    logic [511:0] data;
    logic [63:0]  be;
    bit [1:0]    bad_parity;
    int          epoch;
    int          attempt;
    int          attempts;
    bit          issued;
    bit          abandoned;
    bit          waiting_grant;
    longint      grant_cycle;
    // requester side
    bit          got_dbid;
    int          dbid;
    bit          data_sent;
    bit          data_started;
    bit          got_comp;
    bit [1:0]    got_half;
    bit          ack_sent;
    bit          fabric_done;
    // home side
    bit          departed;
    int          home_line;
    bit          home_done;
    bit          expect_valid;
    logic [511:0] expect_data;
    int          expect_resp;
    int          expect_resperr;
    longint      issue_cycle;
    longint      depart_at;
    longint      answer_at;
    longint      done_cycle;
    longint      line_free;
    // request header as it left
    int          hdr_entry;
    bit          hdr_gen;
    bit          hdr_tag_valid;
    int          hdr_tag_entry;
    bit          hdr_tag_gen;
  } txn_t;

  // One REQ flit sent
  typedef struct {
    int     id;
    longint cycle;
    int     epoch;
    bit     retried;
    longint retry_cycle;
    bit     departed;
    int     dep_seq;
    bit     reissue;
  } attempt_t;

  // One snoop from the home
  typedef struct {
    bit          active;
    int          port;
    logic [47:0] addr;
    int          opcode;
    bit          rettosrc;
    bit          ns;
    longint      sent_cycle;
    bit          delivered;
    bit          responded;
    int          resp;
    bit          has_data;
    logic [511:0] data;
    bit [1:0]    bad_parity;
    int          epoch;
  } snoop_t;

  // Home messages in delivery order, per port and channel
  typedef struct {
    int     id;
    int     kind;
    longint cycle;
    int     epoch;
  } sent_t;

  // Random helpers
  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  // Initial memory contents, a fixed function of the line address
  function automatic logic [511:0] initial_line(logic [41:0] line_addr);
    logic [511:0] value;
    logic [31:0] seed;
    seed = line_addr[31:0] ^ {22'h0, line_addr[41:32]} ^ 32'h5EED_C5A0;
    for (int i = 0; i < 16; i++) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      value[i*32 +: 32] = seed ^ {line_addr[15:0], i[15:0]};
    end
    return value;
  endfunction

  // Merge a write into a line by byte enables
  function automatic logic [511:0] merge_line(logic [511:0] old_value, logic [511:0] new_value, logic [63:0] be);
    logic [511:0] value;
    for (int i = 0; i < 64; i++) value[i*8 +: 8] = be[i] ? new_value[i*8 +: 8] : old_value[i*8 +: 8];
    return value;
  endfunction

  // Odd byte parity of a half line
  function automatic logic [31:0] data_check(logic [255:0] data);
    logic [31:0] parity;
    for (int i = 0; i < 32; i++) parity[i] = ~^data[i*8 +: 8];
    return parity;
  endfunction

  // Request class of an opcode
  function automatic int opcode_class(int opcode);
    case (opcode)
      REQ_READSHARED, REQ_READCLEAN, REQ_READONCE, REQ_READNOSNP, REQ_READUNIQUE: return CLS_READ;
      REQ_WRITEUNIQUEFULL, REQ_WRITENOSNPFULL: return CLS_WRITE_FULL;
      REQ_WRITEBACKFULL, REQ_WRITEBACKPTL, REQ_WRITECLEANFULL, REQ_WRITEEVICTFULL: return CLS_COPYBACK;
      REQ_WRITEUNIQUEPTL, REQ_WRITENOSNPPTL: return CLS_PARTIAL;
      default: return CLS_DATALESS;
    endcase
  endfunction

  function automatic string opcode_name(int opcode);
    case (opcode)
      REQ_READSHARED: return "ReadShared";
      REQ_READCLEAN: return "ReadClean";
      REQ_READONCE: return "ReadOnce";
      REQ_READNOSNP: return "ReadNoSnp";
      REQ_READUNIQUE: return "ReadUnique";
      REQ_CLEANSHARED: return "CleanShared";
      REQ_CLEANINVALID: return "CleanInvalid";
      REQ_MAKEINVALID: return "MakeInvalid";
      REQ_CLEANUNIQUE: return "CleanUnique";
      REQ_MAKEUNIQUE: return "MakeUnique";
      REQ_EVICT: return "Evict";
      REQ_WRITEEVICTFULL: return "WriteEvictFull";
      REQ_WRITECLEANFULL: return "WriteCleanFull";
      REQ_WRITEUNIQUEPTL: return "WriteUniquePtl";
      REQ_WRITEUNIQUEFULL: return "WriteUniqueFull";
      REQ_WRITEBACKPTL: return "WriteBackPtl";
      REQ_WRITEBACKFULL: return "WriteBackFull";
      REQ_WRITENOSNPPTL: return "WriteNoSnpPtl";
      REQ_WRITENOSNPFULL: return "WriteNoSnpFull";
      default: return $sformatf("opcode 0x%02h", opcode);
    endcase
  endfunction

  // Ordering ID of a requester
  function automatic int ordering_of(int srcid);
    return srcid & 15;
  endfunction

endpackage
