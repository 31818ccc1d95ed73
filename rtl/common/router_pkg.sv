// ============================================================================
// router_pkg.sv — shared constants and bus formats of the router
// ============================================================================

package router_pkg;

  // --------------------------------------------------------------------------
  // Variants and sizes
  // --------------------------------------------------------------------------
  localparam int ACCESS  = 0;
  localparam int TRANSIT = 1;

  localparam int PORTS          = 4;
  localparam int BEAMS          = 16;
  localparam int MTU_IN         = 1600;
  localparam int LEN_W          = 11;
  localparam int QUEUE_W        = 7;
  localparam int NH_W           = 12;
  localparam int PAGES          = 16384;
  localparam int PAGE_W         = 14;
  localparam int PAGE_WORDS     = 64;
  localparam int SRAM_ADDR_W    = 20;
  localparam int SRAM_DATA_W    = 72;
  localparam int UP_FIFO_WORDS  = 512;
  localparam int BEAM_BUFFER    = 8192;
  localparam int BEAM_MIN_AVAIL = 2048;

  function automatic int classes(input int variant);
    return (variant == ACCESS) ? 4 : 8;
  endfunction

  function automatic int policers(input int variant);
    return (variant == ACCESS) ? 4096 : 2048;
  endfunction

  function automatic int label_entries(input int variant);
    return (variant == ACCESS) ? 8192 : 32768;
  endfunction

  // --------------------------------------------------------------------------
  // Link symbols
  // --------------------------------------------------------------------------
  localparam logic [8:0] K_IDLE  = 9'h100;
  localparam logic [8:0] K_SOF   = 9'h140;
  localparam logic [8:0] K_EOF   = 9'h160;
  localparam logic [8:0] K_ABORT = 9'h170;
  localparam logic [8:0] K_SYNC  = 9'h180;
  localparam logic [8:0] K_ALIGN = 9'h1C0;
  localparam logic [8:0] K_TRAIN = 9'h1F0;

  localparam logic [1:0] PROTO_IPV4 = 2'd0;
  localparam logic [1:0] PROTO_IPV6 = 2'd1;
  localparam logic [1:0] PROTO_MPLS = 2'd2;

  localparam logic [7:0] CREDIT_SYNC_BYTE = 8'hB5;
  localparam logic [3:0] MSG_CREDIT       = 4'd1;
  localparam logic [3:0] MSG_STATUS       = 4'd2;

  // --------------------------------------------------------------------------
  // Core packet stream
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [2:0]  nbytes;
    logic [63:0] data;
  } pkt_word_t;

  typedef struct packed {
    logic [7:0]  flags;
    logic [63:0] data;
  } rx_word_t;

  localparam logic [7:0] RX_FLAG_HEADER = 8'h80;

  // --------------------------------------------------------------------------
  // Lookup and policer
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_IPV4 = 2'd0;
  localparam logic [1:0] KIND_IPV6 = 2'd1;
  localparam logic [1:0] KIND_MPLS = 2'd2;

  localparam logic [1:0] ACT_FWD_IP = 2'd0;
  localparam logic [1:0] ACT_SWAP   = 2'd1;
  localparam logic [1:0] ACT_POP    = 2'd2;

  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] key;
  } lk_req_t;

  typedef struct packed {
    logic         hit;
    logic         ecc_err;
    logic [1:0]   action;
    logic [11:0]  nh;
    logic [3:0]   beam;
    logic [19:0]  label;
    logic [11:0]  policer;
  } lk_res_t;

  localparam logic [1:0] COLOR_GREEN  = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED    = 2'd2;

  typedef struct packed {
    logic [11:0] index;
    logic [10:0] length;
    logic [31:0] time_stamp;
  } pol_req_t;

  typedef struct packed {
    logic [1:0] color;
    logic       ecc_err;
  } pol_res_t;

  // --------------------------------------------------------------------------
  // Queue manager
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0]   queue;
    logic [1:0]   color;
    logic [10:0]  length;
    logic [11:0]  nh;
    logic [1:0]   proto;
    logic         push;
    logic         host;
    logic [31:0]  seq;
  } enq_meta_t;

  typedef struct packed {
    logic [6:0]   queue;
    logic [10:0]  length;
    logic [11:0]  nh;
    logic [1:0]   proto;
    logic         push;
    logic         desc_err;
  } deq_meta_t;

  localparam logic [2:0] ENQ_ADMIT = 3'd0;
  localparam logic [2:0] ENQ_DOWN  = 3'd1;
  localparam logic [2:0] ENQ_FREE  = 3'd2;
  localparam logic [2:0] ENQ_LIMIT = 3'd3;
  localparam logic [2:0] ENQ_WRED  = 3'd4;

  // --------------------------------------------------------------------------
  // Decisions and exception reasons
  // --------------------------------------------------------------------------
  localparam logic [1:0] DEC_FORWARD = 2'd0;
  localparam logic [1:0] DEC_PUNT    = 2'd1;
  localparam logic [1:0] DEC_DROP    = 2'd2;

  localparam logic [3:0] RSN_NONE           = 4'd0;
  localparam logic [3:0] RSN_OPTIONS        = 4'd1;
  localparam logic [3:0] RSN_EXPIRED        = 4'd2;
  localparam logic [3:0] RSN_ROUTE_MISS     = 4'd3;
  localparam logic [3:0] RSN_LABEL_MISS     = 4'd4;
  localparam logic [3:0] RSN_LABEL_RESERVED = 4'd5;
  localparam logic [3:0] RSN_LABEL_RANGE    = 4'd6;
  localparam logic [3:0] RSN_MALFORMED      = 4'd7;
  localparam logic [3:0] RSN_TABLE_ERROR    = 4'd8;
  localparam logic [3:0] RSN_POLICED        = 4'd9;
  localparam logic [3:0] RSN_PUNT_LIMIT     = 4'd10;

  typedef struct packed {
    logic [1:0]   action;
    logic [3:0]   reason;
    logic [6:0]   queue;
    logic [1:0]   color;
    logic [11:0]  nh;
    logic [1:0]   proto;
    logic         push;
    logic [10:0]  length;
    logic [31:0]  seq;
  } decision_t;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] UNIT_SHELL    = 16'h0000;
  localparam logic [15:0] UNIT_UPLINK   = 16'h0010;
  localparam logic [15:0] UNIT_DOWNLINK = 16'h0020;
  localparam logic [15:0] UNIT_INGRESS  = 16'h0030;
  localparam logic [15:0] UNIT_LOOKUP   = 16'h0040;
  localparam logic [15:0] UNIT_POLICER  = 16'h0050;
  localparam logic [15:0] UNIT_QM       = 16'h0060;
  localparam logic [15:0] UNIT_SRAM     = 16'h0070;

  localparam logic [31:0] REG_UNKNOWN = 32'hDEAD_BEEF;
  localparam logic [31:0] ROUTER_ID   = 32'h5052_0001;

  localparam logic [15:0] TBL_SEL    = 16'h0000;
  localparam logic [15:0] TBL_INDEX  = 16'h0004;
  localparam logic [15:0] TBL_CMD    = 16'h0008;
  localparam logic [15:0] TBL_STATUS = 16'h000C;
  localparam logic [15:0] TBL_DATA   = 16'h0100;
  localparam int          TBL_WORDS  = 36;

  localparam logic [7:0] TID_V4_LEAF    = 8'h01;
  localparam logic [7:0] TID_V4_NODE    = 8'h02;
  localparam logic [7:0] TID_V4_DEFAULT = 8'h03;
  localparam logic [7:0] TID_V6_LEAF    = 8'h11;
  localparam logic [7:0] TID_V6_NODE    = 8'h12;
  localparam logic [7:0] TID_V6_DEFAULT = 8'h13;
  localparam logic [7:0] TID_LABEL_A    = 8'h21;
  localparam logic [7:0] TID_NEXTHOP    = 8'h22;
  localparam logic [7:0] TID_LABEL_B    = 8'h31;
  localparam logic [7:0] TID_POL_CFG    = 8'h41;
  localparam logic [7:0] TID_POL_STATE  = 8'h42;

  // --------------------------------------------------------------------------
  // SECDED sizes
  // --------------------------------------------------------------------------
  function automatic int secded_checks(input int k);
    int r;
    r = 1;
    while ((1 << r) < k + r + 1) r++;
    return r + 1;
  endfunction

endpackage
