// Ballet-CSA shared definitions

package csa_pkg;

  // Sizes
  localparam int NUM_PORTS = 8;
  localparam int TXN_DEPTH = 16;
  localparam int TXN_W = 5;
  localparam int LINES = 64;
  localparam int LINE_W = 6;
  localparam int LINK_CREDITS = 8;
  localparam int RETRY_DEPTH = 16;
  localparam int PCRD_DEPTH = 64;
  localparam int SNP_DEPTH = 4;
  localparam int REPLY_DEPTH = 5;
  localparam int OPEN_DATA = 4;
  localparam int ORD_IDS = 16;
  localparam int HDR_WORDS = 64;
  localparam int HDR_REQ_WORDS = 35;
  localparam int HDR_RSP_WORDS = 12;
  localparam int HDR_FIFO_CREDITS = 2;
  localparam int RPL_REQ_CREDITS = 8;
  localparam int RPL_RSP_CREDITS = 8;
  localparam int RPL_SNP_CREDITS = SNP_DEPTH;

  // Flit widths
  localparam int REQ_W = 128;
  localparam int RSP_W = 64;
  localparam int SNP_W = 96;
  localparam int DAT_W = 384;
  localparam int DATA_W = 256;
  localparam int BE_W = 32;
  localparam int LINE_BITS = 512;
  localparam int HDR_W = 128;
  localparam int PACKED_W = 119;
  localparam int PTR_W = 9;
  localparam int NTF_W = 128;

  // REQ flit, 128 bits
  typedef struct packed {
    logic [6:0]  rsvdc;
    logic        tracetag;
    logic        expcompack;
    logic        excl;
    logic [4:0]  lpid;
    logic        snpattr;
    logic [3:0]  memattr;
    logic [3:0]  pcrdtype;
    logic [1:0]  order;
    logic        allowretry;
    logic        likelyshared;
    logic        ns;
    logic [47:0] addr;
    logic [2:0]  size;
    logic [6:0]  opcode;
    logic [7:0]  returntxnid;
    logic [6:0]  returnnid;
    logic [7:0]  txnid;
    logic [6:0]  srcid;
    logic [6:0]  tgtid;
    logic [3:0]  qos;
  } req_flit_t;

  // RSP flit, 64 bits
  typedef struct packed {
    logic [11:0] rsvd;
    logic        tracetag;
    logic [3:0]  pcrdtype;
    logic [7:0]  dbid;
    logic [2:0]  fwdstate;
    logic [2:0]  resp;
    logic [1:0]  resperr;
    logic [4:0]  opcode;
    logic [7:0]  txnid;
    logic [6:0]  srcid;
    logic [6:0]  tgtid;
    logic [3:0]  qos;
  } rsp_flit_t;

  // SNP flit, 96 bits
  typedef struct packed {
    logic [7:0]  rsvd;
    logic        tracetag;
    logic        rettosrc;
    logic        donotgotosd;
    logic        ns;
    logic [44:0] addr;
    logic [4:0]  opcode;
    logic [7:0]  fwdtxnid;
    logic [6:0]  fwdnid;
    logic [7:0]  txnid;
    logic [6:0]  srcid;
    logic [3:0]  qos;
  } snp_flit_t;

  // DAT flit, 384 bits: control, byte enables, data, byte parity
  typedef struct packed {
    logic [31:0]  datacheck;
    logic [255:0] data;
    logic [31:0]  be;
    logic [5:0]   rsvd;
    logic         tracetag;
    logic [1:0]   dataid;
    logic [1:0]   ccid;
    logic [7:0]   dbid;
    logic [2:0]   datasource;
    logic [2:0]   resp;
    logic [1:0]   resperr;
    logic [3:0]   opcode;
    logic [6:0]   homenid;
    logic [7:0]   txnid;
    logic [6:0]   srcid;
    logic [6:0]   tgtid;
    logic [3:0]   qos;
  } dat_flit_t;

  // REQ opcodes
  localparam logic [6:0] REQ_LCRDRETURN     = 7'h00;
  localparam logic [6:0] REQ_READSHARED     = 7'h01;
  localparam logic [6:0] REQ_READCLEAN      = 7'h02;
  localparam logic [6:0] REQ_READONCE       = 7'h03;
  localparam logic [6:0] REQ_READNOSNP      = 7'h04;
  localparam logic [6:0] REQ_PCRDRETURN     = 7'h05;
  localparam logic [6:0] REQ_READUNIQUE     = 7'h07;
  localparam logic [6:0] REQ_CLEANSHARED    = 7'h08;
  localparam logic [6:0] REQ_CLEANINVALID   = 7'h09;
  localparam logic [6:0] REQ_MAKEINVALID    = 7'h0A;
  localparam logic [6:0] REQ_CLEANUNIQUE    = 7'h0B;
  localparam logic [6:0] REQ_MAKEUNIQUE     = 7'h0C;
  localparam logic [6:0] REQ_EVICT          = 7'h0D;
  localparam logic [6:0] REQ_WRITEEVICTFULL = 7'h15;
  localparam logic [6:0] REQ_WRITECLEANFULL = 7'h17;
  localparam logic [6:0] REQ_WRITEUNIQUEPTL = 7'h18;
  localparam logic [6:0] REQ_WRITEUNIQUEFULL = 7'h19;
  localparam logic [6:0] REQ_WRITEBACKPTL   = 7'h1A;
  localparam logic [6:0] REQ_WRITEBACKFULL  = 7'h1B;
  localparam logic [6:0] REQ_WRITENOSNPPTL  = 7'h1C;
  localparam logic [6:0] REQ_WRITENOSNPFULL = 7'h1D;

  // RSP opcodes
  localparam logic [4:0] RSP_LCRDRETURN  = 5'h0;
  localparam logic [4:0] RSP_SNPRESP     = 5'h1;
  localparam logic [4:0] RSP_COMPACK     = 5'h2;
  localparam logic [4:0] RSP_RETRYACK    = 5'h3;
  localparam logic [4:0] RSP_COMP        = 5'h4;
  localparam logic [4:0] RSP_COMPDBIDRESP = 5'h5;
  localparam logic [4:0] RSP_DBIDRESP    = 5'h6;
  localparam logic [4:0] RSP_PCRDGRANT   = 5'h7;
  localparam logic [4:0] RSP_READRECEIPT = 5'h8;

  // SNP opcodes
  localparam logic [4:0] SNP_LCRDRETURN     = 5'h00;
  localparam logic [4:0] SNP_SHARED         = 5'h01;
  localparam logic [4:0] SNP_CLEAN          = 5'h02;
  localparam logic [4:0] SNP_ONCE           = 5'h03;
  localparam logic [4:0] SNP_UNIQUE         = 5'h07;
  localparam logic [4:0] SNP_CLEANSHARED    = 5'h08;
  localparam logic [4:0] SNP_CLEANINVALID   = 5'h09;
  localparam logic [4:0] SNP_MAKEINVALID    = 5'h0A;

  // DAT opcodes
  localparam logic [3:0] DAT_LCRDRETURN      = 4'h0;
  localparam logic [3:0] DAT_SNPRESPDATA     = 4'h1;
  localparam logic [3:0] DAT_COPYBACKWRDATA  = 4'h2;
  localparam logic [3:0] DAT_NONCOPYBACKWRDATA = 4'h3;
  localparam logic [3:0] DAT_COMPDATA        = 4'h4;
  localparam logic [3:0] DAT_SNPRESPDATAPTL  = 4'h5;

  // Header word kinds
  localparam logic [2:0] HK_READ        = 3'd0;
  localparam logic [2:0] HK_NODATA      = 3'd1;
  localparam logic [2:0] HK_WRITE       = 3'd2;
  localparam logic [2:0] HK_COMPACK     = 3'd3;
  localparam logic [2:0] HK_SNPRESP     = 3'd4;
  localparam logic [2:0] HK_SNPRESPDATA = 3'd5;
  localparam logic [2:0] HK_WRDATA      = 3'd6;
  localparam logic [2:0] HK_WRMASK      = 3'd7;

  // Packed header, 119 bits; kinds HK_READ to HK_WRDATA
  typedef struct packed {
    logic        poison;
    logic        map;
    logic        has_line;
    logic [5:0]  line;
    logic [7:0]  homtxnid;
    logic [2:0]  resp;
    logic [1:0]  resperr;
    logic        expcompack;
    logic        excl;
    logic [3:0]  memattr;
    logic        ns;
    logic [2:0]  size;
    logic [47:0] addr;
    logic [6:0]  opcode;
    logic [7:0]  txnid;
    logic [6:0]  srcid;
    logic        tag_gen;
    logic [4:0]  tag_entry;
    logic        tag_valid;
    logic        gen;
    logic [4:0]  entry;
    logic        rsp_class;
    logic [2:0]  kind;
  } hdr_t;

  // Second header word of a partial write, 119 bits
  typedef struct packed {
    logic [37:0] rsvd;
    logic [63:0] be;
    logic [5:0]  line;
    logic [6:0]  srcid;
    logic        rsp_class;
    logic [2:0]  kind;
  } hdr_mask_t;

  // Header SRAM word
  typedef struct packed {
    logic [PTR_W-1:0]    next;
    logic [PACKED_W-1:0] hdr;
  } hdr_word_t;

  // Replay header, 128 bits, both directions
  typedef struct packed {
    logic [2:0]          port;
    logic [5:0]          rsvd;
    logic [PACKED_W-1:0] hdr;
  } rpl_hdr_t;

  // Notification kinds, from the emulated home
  localparam logic [2:0] NK_COMPDATA    = 3'd0;
  localparam logic [2:0] NK_COMP        = 3'd1;
  localparam logic [2:0] NK_DBIDGRANT   = 3'd2;
  localparam logic [2:0] NK_COMPDBIDGRANT = 3'd3;
  localparam logic [2:0] NK_SNOOP       = 3'd4;
  localparam logic [2:0] NK_RESETDONE   = 3'd5;

  // Inbound replay header and notification, 128 bits
  typedef struct packed {
    logic [2:0]  port;
    logic [32:0] rsvd;
    logic        ns;
    logic        rettosrc;
    logic [47:0] addr;
    logic [4:0]  snpopcode;
    logic [7:0]  homtxnid;
    logic [1:0]  resperr;
    logic [2:0]  resp;
    logic [5:0]  line;
    logic [7:0]  txnid;
    logic [6:0]  srcid;
    logic [2:0]  kind;
  } ntf_t;

  // Ordering queue of a request
  function automatic logic [3:0] ordering_id(input logic [6:0] srcid);
    return srcid[3:0];
  endfunction

  // Byte parity, odd per byte as the fabric sends it
  function automatic logic [31:0] byte_parity(input logic [255:0] data);
    logic [31:0] parity;
    for (int i = 0; i < 32; i++) begin
      parity[i] = ~^data[i*8 +: 8];
    end
    return parity;
  endfunction

endpackage
