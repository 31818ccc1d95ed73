// ============================================================================
// ingress_pkg.sv — internal records of the ingress pipeline
// ============================================================================

package ingress_pkg;

  // --------------------------------------------------------------------------
  // Stream rewrite kinds
  // --------------------------------------------------------------------------
  localparam logic [2:0] RW_NONE      = 3'd0;
  localparam logic [2:0] RW_IPV4      = 3'd1;
  localparam logic [2:0] RW_IPV6      = 3'd2;
  localparam logic [2:0] RW_SWAP      = 3'd3;
  localparam logic [2:0] RW_POP_LABEL = 3'd4;
  localparam logic [2:0] RW_POP_IPV4  = 3'd5;
  localparam logic [2:0] RW_POP_IPV6  = 3'd6;

  // --------------------------------------------------------------------------
  // Parsed header, one per packet
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] time_stamp;
    logic [1:0]  port;
    logic [1:0]  proto;
    logic [10:0] length;
    logic [3:0]  pre_reason;
    logic        use_tc_map;
    logic [5:0]  map_index;
    logic [2:0]  tc;
    logic        bottom;
    logic [3:0]  inner_reason;
    logic [1:0]  inner_proto;
    logic [7:0]  ttl_new;
    logic [15:0] hc_new;
    logic [7:0]  inner_ttl_new;
    logic [15:0] inner_hc_new;
  } header_t;

  // --------------------------------------------------------------------------
  // Verdict fields shared by the candidate and the outcome
  // --------------------------------------------------------------------------
  // The sequence number is not stored, because decisions and packet starts
  // both follow merge order and each stage counts its own packets.
  typedef struct packed {
    logic [1:0]  action;
    logic [3:0]  reason;
    logic [11:0] nh;
    logic [1:0]  proto;
    logic        push;
    logic [10:0] length;
    logic [1:0]  port;
    logic [1:0]  proto_in;
    logic [10:0] length_in;
    logic [2:0]  rw_kind;
    logic [7:0]  rw_ttl;
    logic [15:0] rw_hc;
    logic [31:0] rw_label;
  } verdict_t;

  // After the lookup, waiting for the policer
  typedef struct packed {
    verdict_t    verdict;
    logic        police;
    logic        use_tc_map;
    logic [5:0]  map_index;
    logic [3:0]  beam;
    logic [10:0] punt_words;
    logic [10:0] punt_data_words;
  } candidate_t;

  // From the decision stage to the output stage
  typedef struct packed {
    verdict_t    verdict;
    logic [6:0]  queue_id;
    logic [1:0]  color;
  } outcome_t;

endpackage
