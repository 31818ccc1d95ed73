// ============================================================================
// tb_pkg.sv — testbench packet, link code and scoreboard types
// ============================================================================

`timescale 1ns / 1ps

package tb_pkg;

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
  localparam logic [8:0] K_BAD   = 9'h1FF;

  localparam int PROTO_IPV4 = 0;
  localparam int PROTO_IPV6 = 1;
  localparam int PROTO_MPLS = 2;
  localparam int PROTO_RSVD = 3;

  // credit line
  localparam logic [7:0] MSG_SYNC   = 8'hB5;
  localparam int         MSG_CREDIT = 1;
  localparam int         MSG_STATUS = 2;

  // link timing (ns)
  localparam real LINK_BIT_NS   = 1000.0 / 560.0;
  localparam real CREDIT_BIT_NS = 8.0 * 1000.0 / 140.0;

  // --------------------------------------------------------------------------
  // Faults a demodulator can put on one frame
  // --------------------------------------------------------------------------
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_CUT,
    FAULT_ABORT,
    FAULT_CODE,
    FAULT_CLOCK_STOP
  } fault_e;

  // --------------------------------------------------------------------------
  // CRC-32 (IEEE 802.3, reflected) and CRC-8 (poly 0x07, MSB first)
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] c;
    c = crc ^ value;
    for (int i = 0; i < 8; i++) c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
    return c;
  endfunction

  function automatic logic [7:0] crc8_of3(input logic [7:0] b0, input logic [7:0] b1,
                                          input logic [7:0] b2);
    return crc8_byte(crc8_byte(crc8_byte(8'h00, b0), b1), b2);
  endfunction

  // --------------------------------------------------------------------------
  // Header checksum
  // --------------------------------------------------------------------------
  function automatic logic [15:0] ones_sum(input byte unsigned b[$], input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2) sum += {b[first+i], b[first+i+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Packet as sent by a demodulator
  // --------------------------------------------------------------------------
  class tb_packet;
    int              port;
    int              seq;
    int              proto;
    byte unsigned    bytes[$];
    fault_e          fault;
    int              cut_at;
    int              dest_beam;       // -1 when the test does not predict it
    bit              expect_forward;  // link-level check expects a frame out
    longint unsigned sent_ps;
    longint unsigned out_ps;
    int              delivered;
    int              expect_action;   // -1: not predicted here
    int              expect_reason;
    int              expect_queue;
    int              expect_label;
    bit              allow_drop;
    bit              punt_may_drop;   // a punt may meet a full FIFO or the rate limit
    longint          merge_seq;
    int              dec_action;
    int              dec_reason;
    int              dec_queue;
    int              enq_result;

    function new(int port_index, int proto_code);
      port           = port_index;
      proto          = proto_code;
      fault          = FAULT_NONE;
      cut_at         = 0;
      dest_beam      = -1;
      expect_forward = 0;
      delivered      = 0;
      expect_action  = -1;
      expect_reason  = -1;
      expect_queue   = -1;
      expect_label   = -1;
      allow_drop     = 0;
      punt_may_drop  = 1;
      merge_seq      = -1;
      dec_action     = -1;
      dec_reason     = -1;
      dec_queue      = -1;
      enq_result     = -1;
    endfunction

    function int length();
      return bytes.size();
    endfunction

    // eight tail bytes name the packet: magic, port, case tag, sequence
    function void put_tag(int case_tag);
      int n;
      n = bytes.size();
      bytes[n-8] = 8'hC3;
      bytes[n-7] = 8'h5A;
      bytes[n-6] = 8'(port);
      bytes[n-5] = 8'(case_tag);
      bytes[n-4] = seq[31:24];
      bytes[n-3] = seq[23:16];
      bytes[n-2] = seq[15:8];
      bytes[n-1] = seq[7:0];
    endfunction

    // six tail bytes for a packet whose payload cannot hold the eight above:
    // short magic, port, sequence
    function void put_short_tag();
      int n;
      n = bytes.size();
      bytes[n-6] = 8'hA6;
      bytes[n-5] = 8'(port);
      bytes[n-4] = seq[31:24];
      bytes[n-3] = seq[23:16];
      bytes[n-2] = seq[15:8];
      bytes[n-1] = seq[7:0];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Frame seen on a downlink
  // --------------------------------------------------------------------------
  class tb_frame;
    int              port;
    int              beam;
    int              proto;
    byte unsigned    bytes[$];
    longint unsigned time_ps;
  endclass

  // tag of a received frame: {port, seq} or -1
  function automatic longint tag_of(input byte unsigned b[$]);
    int n;
    n = b.size();
    if (n >= 8 && b[n-8] == 8'hC3 && b[n-7] == 8'h5A)
      return {24'h0, b[n-6], b[n-4], b[n-3], b[n-2], b[n-1]};
    if (n >= 6 && b[n-6] == 8'hA6) return {24'h0, b[n-5], b[n-4], b[n-3], b[n-2], b[n-1]};
    return -1;
  endfunction

  function automatic longint tag_key(input int port, input int seq);
    return {24'h0, 8'(port), 32'(seq)};
  endfunction

  // --------------------------------------------------------------------------
  // Packet builders
  // --------------------------------------------------------------------------
  function automatic void fill_payload(ref byte unsigned b[$], input int from, input int seed);
    for (int i = from; i < b.size(); i++) b[i] = 8'((seed * 37 + i * 11) ^ (i >> 3));
  endfunction

  // the checksum covers the options too
  function automatic void ipv4_checksum(ref byte unsigned b[$], input int at);
    logic [15:0] sum;
    b[at+10] = 0;
    b[at+11] = 0;
    sum = ~ones_sum(b, at, 4 * int'(b[at][3:0]));
    b[at+10] = sum[15:8];
    b[at+11] = sum[7:0];
  endfunction

  function automatic void build_ipv4(ref byte unsigned b[$], input int at, input int total,
                                     input logic [31:0] dst, input int dscp, input int ttl,
                                     input int ihl);
    b[at+0]  = 8'(8'h40 | ihl);
    b[at+1]  = 8'(dscp << 2);
    b[at+2]  = 8'(total >> 8);
    b[at+3]  = 8'(total);
    b[at+4]  = 8'h12;
    b[at+5]  = 8'h34;
    b[at+6]  = 8'h40;
    b[at+7]  = 8'h00;
    b[at+8]  = 8'(ttl);
    b[at+9]  = 8'd17;
    b[at+12] = 8'd192;
    b[at+13] = 8'd168;
    b[at+14] = 8'(at);
    b[at+15] = 8'(total);
    b[at+16] = dst[31:24];
    b[at+17] = dst[23:16];
    b[at+18] = dst[15:8];
    b[at+19] = dst[7:0];
    for (int i = 20; i < ihl * 4; i++) b[at+i] = 8'h01;
    ipv4_checksum(b, at);
  endfunction

  function automatic tb_packet make_ipv4(input int port, input int seq, input int length,
                                         input logic [31:0] dst, input int dscp, input int ttl,
                                         input int case_tag);
    tb_packet p;
    p = new(port, PROTO_IPV4);
    p.seq = seq;
    for (int i = 0; i < length; i++) p.bytes.push_back(8'h00);
    fill_payload(p.bytes, 20, seq + port * 7919);
    // the long tag would overlap the header, which is written last
    if (length - 20 >= 8) p.put_tag(case_tag);
    else if (length - 20 >= 6) p.put_short_tag();
    build_ipv4(p.bytes, 0, length, dst, dscp, ttl, 5);
    return p;
  endfunction

  function automatic tb_packet make_ipv6(input int port, input int seq, input int length,
                                         input logic [127:0] dst, input int tclass,
                                         input int hop, input int next_header,
                                         input int case_tag);
    tb_packet p;
    p = new(port, PROTO_IPV6);
    p.seq = seq;
    for (int i = 0; i < length; i++) p.bytes.push_back(8'h00);
    fill_payload(p.bytes, 40, seq + port * 7919);
    p.put_tag(case_tag);
    p.bytes[0] = 8'(8'h60 | (tclass >> 4));
    p.bytes[1] = 8'((tclass & 15) << 4);
    p.bytes[4] = 8'((length - 40) >> 8);
    p.bytes[5] = 8'(length - 40);
    p.bytes[6] = 8'(next_header);
    p.bytes[7] = 8'(hop);
    for (int i = 0; i < 16; i++) p.bytes[8+i] = 8'(8'h20 + i);
    for (int i = 0; i < 16; i++) p.bytes[24+i] = dst[127 - 8*i -: 8];
    return p;
  endfunction

  // one label over an IPv4 packet (S = 1)
  function automatic tb_packet make_mpls(input int port, input int seq, input int length,
                                         input int label, input int tc, input int ttl,
                                         input logic [31:0] inner_dst, input int inner_ttl,
                                         input int case_tag);
    tb_packet p;
    p = new(port, PROTO_MPLS);
    p.seq = seq;
    for (int i = 0; i < length; i++) p.bytes.push_back(8'h00);
    fill_payload(p.bytes, 24, seq + port * 7919);
    p.put_tag(case_tag);
    p.bytes[0] = 8'(label >> 12);
    p.bytes[1] = 8'(label >> 4);
    p.bytes[2] = 8'(((label & 15) << 4) | (tc << 1) | 1);
    p.bytes[3] = 8'(ttl);
    if (length >= 24) build_ipv4(p.bytes, 4, length - 4, inner_dst, 0, inner_ttl, 5);
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // Shared state between the link models and the cases
  // --------------------------------------------------------------------------
  // demodulator side, per uplink port
  tb_packet        tx_queue[4][$];
  int              tx_sync_faults[4];
  bit              tx_stop[4];
  real             tx_stop_ns[4];
  real             tx_ppm[4];
  real             tx_rate_pps[4];    // 0: as fast as credit allows
  bit              tx_far_locked[4];
  bit              tx_line_up[4];
  int              tx_frames[4];
  int              tx_bad_frames[4];
  int              tx_syncs[4];
  int              tx_credit_msgs[4];
  int              tx_status_msgs[4];
  int              tx_line_losses[4];
  int              tx_credit_stalls[4];
  longint unsigned tx_lock_ps[4];
  longint unsigned tx_clock_return_ps[4];
  int              tx_code_burst[4];   // K_BAD symbols to send between frames
  int              tx_retrains[4];
  int              tx_outstanding[4];  // (sent - freed) mod 2^16, in FIFO words
  int              tx_first_credit[4]; // outstanding words at the first CREDIT after a retrain
  bit              tx_sync_first[4];   // a sent-count message went out before that CREDIT

  // modulator side, per downlink port
  real             mod_drain_mbps[4];
  bit              mod_silent[4];
  real             mod_ppm[4];
  bit              mod_locked[4];
  bit              mod_paired[4];
  int              mod_frames[4];
  int              mod_crc_errors[4];
  int              mod_code_errors[4];
  int              mod_aborts[4];
  int              mod_cut_frames[4];
  int              mod_overflows[4];
  int              mod_sync_good[4];
  int              mod_sync_bad[4];
  int              mod_sync_repairs[4];
  int              mod_occupancy[16];
  int              mod_peak[16];
  bit              mod_drop_lock[4];   // report one loss of lock during the next frame
  longint unsigned mod_drop_ps[4];
  longint unsigned mod_relock_status_ps[4];
  longint unsigned mod_align_ps[4];
  tb_frame         rx_frames[$];

  // everything the demodulators put on the wire, by tag, and the good
  // frames per port in the order they went out
  tb_packet        sent_by_tag[longint];
  tb_packet        good_frames[4][$];

  // host register accesses as the SPI host finished them
  typedef struct {
    bit          write;
    logic [31:0] address;
    logic [31:0] data;
    real         at_ns;
  } host_access_t;

  host_access_t    host_log[$];

  // first mismatch text per check group, and the count
  int              errors;
  string           first_error;
  bit              abort_case;

  function automatic void tb_error(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("%0t ERROR %s", $time, text);
    // past this many the case has said enough
    if (errors >= 200) abort_case = 1;
  endfunction

  function automatic void note(input string text);
    $display("%0t NOTE %s", $time, text);
  endfunction

  function automatic void reset_link_state();
    for (int i = 0; i < 4; i++) begin
      tx_sync_faults[i] = 0;
      tx_stop[i]        = 0;
      tx_stop_ns[i]     = 20000.0;
      tx_rate_pps[i]    = 0.0;
      mod_drain_mbps[i] = 800.0;
      mod_silent[i]     = 0;
      tx_code_burst[i]  = 0;
      mod_drop_lock[i]  = 0;
    end
  endfunction

endpackage
