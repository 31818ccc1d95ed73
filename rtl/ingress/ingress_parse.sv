// ============================================================================
// ingress_parse.sv — IPv4, IPv6 and MPLS header checks and rewrite values
// ============================================================================

module ingress_parse
  import router_pkg::*;
  import ingress_pkg::*;
#(
  parameter int VARIANT = ACCESS
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [511:0] in_header,
  input  logic [10:0]  in_length,
  input  logic [1:0]   in_proto,
  input  logic [1:0]   in_port,
  input  logic [31:0]  in_time,
  input  logic [75:0]  in_lanes_outer,
  input  logic [75:0]  in_lanes_inner,

  output logic         out_valid,
  output header_t      out_header,
  output lk_req_t      out_request
);

  localparam int LABELS = label_entries(VARIANT);

  typedef struct packed {
    logic [10:0]  length;
    logic [10:0]  inner_length;
    logic [1:0]   proto;
    logic [1:0]   port;
    logic [31:0]  time_stamp;
    logic [3:0]   version;
    logic [3:0]   ihl;
    logic [5:0]   dscp4;
    logic [5:0]   dscp6;
    logic [15:0]  total;
    logic [15:0]  payload;
    logic [7:0]   next_header;
    logic [7:0]   hop_limit;
    logic [7:0]   ttl;
    logic [31:0]  dst4;
    logic [127:0] dst6;
    logic [19:0]  label;
    logic [2:0]   tc;
    logic         bottom;
    logic [7:0]   label_ttl;
    logic [3:0]   inner_version;
    logic [3:0]   inner_ihl;
    logic [15:0]  inner_total;
    logic [15:0]  inner_payload;
    logic [7:0]   inner_next_header;
    logic [7:0]   inner_hop_limit;
    logic [7:0]   inner_ttl;
  } fields_t;

  function automatic logic [7:0] byte_at(input logic [511:0] header, input int index);
    return header[511 - 8 * index -: 8];
  endfunction

  // Sum of two 19-bit lane totals
  function automatic logic [19:0] pair_sum(input logic [75:0] lanes, input int pair);
    return {1'b0, lanes[38 * pair +: 19]} + {1'b0, lanes[38 * pair + 19 +: 19]};
  endfunction

  // A ones-complement sum of 0xFFFF, or of 0x1FFFE before its last fold
  function automatic logic sum_ok(input logic [20:0] total);
    logic [16:0] once;
    once = {1'b0, total[15:0]} + {12'd0, total[20:16]};
    return once == 17'h0FFFF || once == 17'h1FFFE;
  endfunction

  // --------------------------------------------------------------------------
  // Stage A: field extraction, first adds
  // --------------------------------------------------------------------------
  // RFC 1624 eqn. 3 with m = {TTL, protocol} and m' = m - 0x0100 reduces to
  // HC' = ~(~HC + 0xFEFF) with one fold, for any TTL above zero.
  logic        a_valid;
  fields_t     a;
  logic [39:0] a_pairs_outer, a_pairs_inner;
  logic [16:0] a_hc_sum, a_inner_hc_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) a_valid <= 1'b0;
    else     a_valid <= in_valid;

  always_ff @(posedge clk) begin
    a.length       <= in_length;
    a.inner_length <= in_length - 11'd4;
    a.proto        <= in_proto;
    a.port         <= in_port;
    a.time_stamp   <= in_time;

    // outer IP
    a.version     <= byte_at(in_header, 0)[7:4];
    a.ihl         <= byte_at(in_header, 0)[3:0];
    a.dscp4       <= byte_at(in_header, 1)[7:2];
    a.dscp6       <= {byte_at(in_header, 0)[3:0], byte_at(in_header, 1)[7:6]};
    a.total       <= {byte_at(in_header, 2), byte_at(in_header, 3)};
    a.payload     <= {byte_at(in_header, 4), byte_at(in_header, 5)};
    a.next_header <= byte_at(in_header, 6);
    a.hop_limit   <= byte_at(in_header, 7);
    a.ttl         <= byte_at(in_header, 8);
    for (int i = 0; i < 4; i++)  a.dst4[31 - 8 * i -: 8]  <= byte_at(in_header, 16 + i);
    for (int i = 0; i < 16; i++) a.dst6[127 - 8 * i -: 8] <= byte_at(in_header, 24 + i);

    // label stack entry
    a.label     <= {byte_at(in_header, 0), byte_at(in_header, 1), byte_at(in_header, 2)[7:4]};
    a.tc        <= byte_at(in_header, 2)[3:1];
    a.bottom    <= byte_at(in_header, 2)[0];
    a.label_ttl <= byte_at(in_header, 3);

    // IP packet behind the label
    a.inner_version     <= byte_at(in_header, 4)[7:4];
    a.inner_ihl         <= byte_at(in_header, 4)[3:0];
    a.inner_total       <= {byte_at(in_header, 6), byte_at(in_header, 7)};
    a.inner_payload     <= {byte_at(in_header, 8), byte_at(in_header, 9)};
    a.inner_next_header <= byte_at(in_header, 10);
    a.inner_hop_limit   <= byte_at(in_header, 11);
    a.inner_ttl         <= byte_at(in_header, 12);

    a_pairs_outer  <= {pair_sum(in_lanes_outer, 1), pair_sum(in_lanes_outer, 0)};
    a_pairs_inner  <= {pair_sum(in_lanes_inner, 1), pair_sum(in_lanes_inner, 0)};
    a_hc_sum       <= {1'b0, ~byte_at(in_header, 10), ~byte_at(in_header, 11)} + 17'h0FEFF;
    a_inner_hc_sum <= {1'b0, ~byte_at(in_header, 14), ~byte_at(in_header, 15)} + 17'h0FEFF;
  end

  // --------------------------------------------------------------------------
  // Stage B: header sums and patched checksums
  // --------------------------------------------------------------------------
  logic        b_valid;
  fields_t     b;
  logic [20:0] b_total_outer, b_total_inner;
  logic [15:0] b_hc_new, b_inner_hc_new;

  always_ff @(posedge clk or posedge rst)
    if (rst) b_valid <= 1'b0;
    else     b_valid <= a_valid;

  always_ff @(posedge clk) begin
    b              <= a;
    b_total_outer  <= {1'b0, a_pairs_outer[19:0]} + {1'b0, a_pairs_outer[39:20]};
    b_total_inner  <= {1'b0, a_pairs_inner[19:0]} + {1'b0, a_pairs_inner[39:20]};
    b_hc_new       <= ~(a_hc_sum[15:0] + {15'd0, a_hc_sum[16]});
    b_inner_hc_new <= ~(a_inner_hc_sum[15:0] + {15'd0, a_inner_hc_sum[16]});
  end

  // --------------------------------------------------------------------------
  // Stage C: single checks
  // --------------------------------------------------------------------------
  logic        c_valid;
  // The last stage reads only some of the copied fields
  /* verilator lint_off UNUSEDSIGNAL */
  fields_t     c;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] c_hc_new, c_inner_hc_new;
  logic        c_sum_ok, c_inner_sum_ok;
  logic        c_v4_bad, c_v6_bad, c_inner_v4_bad, c_inner_v6_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) c_valid <= 1'b0;
    else     c_valid <= b_valid;

  always_ff @(posedge clk) begin
    c              <= b;
    c_hc_new       <= b_hc_new;
    c_inner_hc_new <= b_inner_hc_new;
    c_sum_ok       <= sum_ok(b_total_outer);
    c_inner_sum_ok <= sum_ok(b_total_inner);

    // Header checks other than the checksum, MALFORMED when any is true
    c_v4_bad <= b.length < 11'd20 || b.version != 4'd4 || b.ihl < 4'd5 ||
                b.total != {5'd0, b.length} || {5'd0, b.ihl, 2'b00} > b.length;
    c_v6_bad <= b.length < 11'd40 || b.version != 4'd6 ||
                {1'b0, b.payload} + 17'd40 != {6'd0, b.length};
    c_inner_v4_bad <= b.inner_length < 11'd20 || b.inner_version != 4'd4 || b.inner_ihl < 4'd5 ||
                      b.inner_total != {5'd0, b.inner_length} ||
                      {5'd0, b.inner_ihl, 2'b00} > b.inner_length;
    c_inner_v6_bad <= b.inner_length < 11'd40 || b.inner_version != 4'd6 ||
                      {1'b0, b.inner_payload} + 17'd40 != {6'd0, b.inner_length};
  end

  // --------------------------------------------------------------------------
  // Stage D: checks in precedence order
  // --------------------------------------------------------------------------
  logic [3:0]   d_pre_reason, d_inner_reason;
  logic [1:0]   d_inner_proto;
  logic [1:0]   d_kind;
  logic [127:0] d_key;
  logic         d_use_tc_map;
  logic [5:0]   d_map_index;
  logic [7:0]   d_ttl_new, d_inner_ttl_new;

  always_comb begin
    d_pre_reason    = RSN_NONE;
    d_inner_reason  = RSN_NONE;
    d_inner_proto   = PROTO_MPLS;
    d_kind          = KIND_IPV4;
    d_key           = '0;
    d_use_tc_map    = 1'b0;
    d_map_index     = c.dscp4;
    d_ttl_new       = c.ttl - 8'd1;
    d_inner_ttl_new = c.inner_ttl - 8'd1;

    unique case (c.proto)
      PROTO_IPV4: begin
        d_key = {96'd0, c.dst4};
        if (c_v4_bad || !c_sum_ok)  d_pre_reason = RSN_MALFORMED;
        else if (c.ihl > 4'd5)      d_pre_reason = RSN_OPTIONS;
        else if (c.ttl <= 8'd1)     d_pre_reason = RSN_EXPIRED;
      end
      PROTO_IPV6: begin
        d_kind      = KIND_IPV6;
        d_key       = c.dst6;
        d_map_index = c.dscp6;
        d_ttl_new   = c.hop_limit - 8'd1;
        if (c_v6_bad)                    d_pre_reason = RSN_MALFORMED;
        else if (c.next_header == 8'd0)  d_pre_reason = RSN_OPTIONS;
        else if (c.hop_limit <= 8'd1)    d_pre_reason = RSN_EXPIRED;
      end
      PROTO_MPLS: begin
        d_kind       = KIND_MPLS;
        d_key        = {108'd0, c.label};
        d_use_tc_map = 1'b1;
        d_map_index  = {3'd0, c.tc};
        d_ttl_new    = c.label_ttl - 8'd1;
        if (c.length < 11'd4)                 d_pre_reason = RSN_MALFORMED;
        else if (c.label < 20'd16)            d_pre_reason = RSN_LABEL_RESERVED;
        else if ({12'd0, c.label} >= LABELS)  d_pre_reason = RSN_LABEL_RANGE;
        else if (c.label_ttl <= 8'd1)         d_pre_reason = RSN_EXPIRED;

        // Checked ahead of the lookup and used only when the entry pops
        if (!c.bottom) begin
          if (c.length < 11'd8) d_inner_reason = RSN_MALFORMED;
        end else if (c.inner_version == 4'd4) begin
          d_inner_proto = PROTO_IPV4;
          if (c_inner_v4_bad || !c_inner_sum_ok)  d_inner_reason = RSN_MALFORMED;
          else if (c.inner_ihl > 4'd5)            d_inner_reason = RSN_OPTIONS;
          else if (c.inner_ttl <= 8'd1)           d_inner_reason = RSN_EXPIRED;
        end else if (c.inner_version == 4'd6) begin
          d_inner_proto   = PROTO_IPV6;
          d_inner_ttl_new = c.inner_hop_limit - 8'd1;
          if (c_inner_v6_bad)                         d_inner_reason = RSN_MALFORMED;
          else if (c.inner_next_header == 8'd0)       d_inner_reason = RSN_OPTIONS;
          else if (c.inner_hop_limit <= 8'd1)         d_inner_reason = RSN_EXPIRED;
        end else begin
          d_inner_reason = RSN_MALFORMED;
        end
      end
      default: d_pre_reason = RSN_MALFORMED;
    endcase

    // Unlabeled IP has no table in the transit router
    if (VARIANT == TRANSIT && c.proto inside {PROTO_IPV4, PROTO_IPV6} && d_pre_reason == RSN_NONE)
      d_pre_reason = RSN_ROUTE_MISS;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= c_valid;

  always_ff @(posedge clk) begin
    out_request.kind <= d_kind;
    out_request.key  <= d_key;

    out_header.time_stamp    <= c.time_stamp;
    out_header.port          <= c.port;
    out_header.proto         <= c.proto;
    out_header.length        <= c.length;
    out_header.pre_reason    <= d_pre_reason;
    out_header.use_tc_map    <= d_use_tc_map;
    out_header.map_index     <= d_map_index;
    out_header.tc            <= c.tc;
    out_header.bottom        <= c.bottom;
    out_header.inner_reason  <= d_inner_reason;
    out_header.inner_proto   <= d_inner_proto;
    out_header.ttl_new       <= d_ttl_new;
    out_header.hc_new        <= c_hc_new;
    out_header.inner_ttl_new <= d_inner_ttl_new;
    out_header.inner_hc_new  <= c_inner_hc_new;
  end

endmodule
