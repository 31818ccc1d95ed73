// ============================================================================
// tb_setup.svh — bring-up, register access and route tables
// ============================================================================

  // --------------------------------------------------------------------------
  // Register map used by the cases
  // --------------------------------------------------------------------------
  localparam logic [15:0] U_SHELL    = 16'h0000;
  localparam logic [15:0] U_UPLINK   = 16'h0010;
  localparam logic [15:0] U_DOWNLINK = 16'h0020;
  localparam logic [15:0] U_INGRESS  = 16'h0030;
  localparam logic [15:0] U_LOOKUP   = 16'h0040;
  localparam logic [15:0] U_POLICER  = 16'h0050;
  localparam logic [15:0] U_QM       = 16'h0060;
  localparam logic [15:0] U_SRAM     = 16'h0070;

  `include "tb_regs.svh"

  // --------------------------------------------------------------------------
  // Register access over SPI
  // --------------------------------------------------------------------------
  static task automatic reg_w(input logic [31:0] address, input logic [31:0] value);
    u_spi.reg_write(address, value);
  endtask

  static task automatic reg_r(input logic [31:0] address, output logic [31:0] value);
    u_spi.reg_read(address, value);
  endtask

  static task automatic reg_expect(input logic [31:0] address, input logic [31:0] value,
                            input string what);
    logic [31:0] seen;
    u_spi.reg_read(address, seen);
    if (seen !== value)
      tb_error($sformatf("%s: read 0x%08h at 0x%08h, expected 0x%08h", what, seen, address, value));
  endtask

  // --------------------------------------------------------------------------
  // Reset and link bring-up
  // --------------------------------------------------------------------------
  static task automatic power_on();
    reset_n = 1'b0;
    #2us;
    reset_n = 1'b1;
  endtask

  static task automatic wait_links(input real limit_us);
    real start;
    bit  up;
    start = $realtime;
    forever begin
      up = 1;
      for (int i = 0; i < 4; i++) begin
        if (!mod_silent[i] && !mod_paired[i]) up = 0;
        if (!tx_stop[i] && !(tx_far_locked[i] && tx_lock_ps[i] != 0)) up = 0;
`ifdef TB_OBS_DOWNLINK
        // the router drops arrivals for a port until it has a credit message
        if (!mod_silent[i] && !dn_port_up[i]) up = 0;
`endif
      end
      if (up) return;
      if ($realtime - start > limit_us * 1000.0) begin
        for (int i = 0; i < 4; i++)
          $display("  port %0d: uplink locked %0b, downlink locked %0b paired %0b",
                   i, tx_far_locked[i], mod_locked[i], mod_paired[i]);
        tb_error($sformatf("links not up %0.0f us after reset", limit_us));
        return;
      end
      #500ns;
    end
  endtask

  static task automatic bring_up();
    fork
      power_on();
    join
    wait_links(200.0);
    note("links up");
    reg_expect({U_SHELL, REG_ID}, 32'h5052_0001, "shell ID");
    reg_expect({U_SHELL, REG_VARIANT}, 32'(VARIANT), "shell VARIANT");
  endtask

  // --------------------------------------------------------------------------
  // Route and label tables
  // --------------------------------------------------------------------------
  // next hop n (1 to 4) reaches beam BEAM_OF_NH[n] with mesh label 1000 + n
  static int BEAM_OF_NH[5] = '{0, 0, 5, 10, 15};

  static function automatic logic [31:0] words_of(input logic [1151:0] bits, input int k);
    return bits[32 * k +: 32];
  endfunction

  static task automatic write_next_hops();
    logic [31:0] words[$];
    for (int n = 1; n <= 4; n++) begin
      words.delete();
      words.push_back({7'h0, 1'b1, 4'(BEAM_OF_NH[n]), 20'(1000 + n)});
      u_spi.table_write(U_LOOKUP, TID_NEXTHOP, n, words);
    end
  endtask

  // 10.n-1.0.0/16 goes to next hop n; the rest of IPv4 misses
  static task automatic write_ipv4_routes();
    logic [1151:0] leaf;
    logic [31:0]   words[$];
    logic [31:0]   keys[8];
    logic [12:0]   results[8];
    keys    = '{32'h0, 32'h0A00_0000, 32'h0A01_0000, 32'h0A02_0000, 32'h0A03_0000,
                32'h0A04_0000, 32'h0A04_0000, 32'h0A04_0000};
    results = '{13'h0, {1'b1, 12'd1}, {1'b1, 12'd2}, {1'b1, 12'd3}, {1'b1, 12'd4},
                13'h0, 13'h0, 13'h0};
    leaf = '0;
    for (int e = 0; e < 8; e++) leaf[45 * e +: 45] = {results[e], keys[e]};
    for (int k = 0; k < 12; k++) words.push_back(words_of(leaf, k));
    // separators stay zero, so every walk ends in the last leaf word
    u_spi.table_write(U_LOOKUP, TID_V4_LEAF, 2047, words);
  endtask

  // every IPv6 destination goes to next hop 2
  static task automatic write_ipv6_routes();
    logic [1151:0] leaf;
    logic [31:0]   words[$];
    leaf = '0;
    for (int e = 0; e < 8; e++) leaf[141 * e +: 141] = {1'b1, 12'd2, 128'h0};
    for (int k = 0; k < 36; k++) words.push_back(words_of(leaf, k));
    u_spi.table_write(U_LOOKUP, TID_V6_LEAF, 511, words);
  endtask

  // access: 100 swaps to next hop 1, 101 pops to next hop 2, 102 is invalid
  // transit: 100, 101 and 103 swap to 200, 201 and 203, 102 pops; beams 0, 5, 10, 15
  static task automatic write_labels();
    logic [31:0] words[$];
    if (VARIANT == 0) begin
      words = '{{18'h0, 1'b0, 1'b1, 12'd1}};
      u_spi.table_write(U_LOOKUP, TID_LABEL_A, 100, words);
      words = '{{18'h0, 1'b1, 1'b1, 12'd2}};
      u_spi.table_write(U_LOOKUP, TID_LABEL_A, 101, words);
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [37:0] entry;
        entry = {1'b1, (i == 2) ? 2'd1 : 2'd0, 4'(BEAM_OF_NH[i + 1]), 11'(i + 1), 20'(200 + i)};
        words = '{entry[31:0], {26'h0, entry[37:32]}};
        u_spi.table_write(U_LOOKUP, TID_LABEL_B, 100 + i, words);
      end
    end
  endtask

  static task automatic write_routes(input bit with_ipv6);
    if (VARIANT == 0) begin
      write_next_hops();
      write_ipv4_routes();
      if (with_ipv6) write_ipv6_routes();
    end
    write_labels();
    u_spi.table_sync(U_LOOKUP);
    note("routes written");
  endtask

  // --------------------------------------------------------------------------
  // Packets with their link-level expectation
  // --------------------------------------------------------------------------
  static int seq_next[4] = '{0, 0, 0, 0};
  static int case_tag = 1;

  static function automatic int class_of_dscp(input int dscp);
    return 0;
  endfunction

  // IPv4 to route r (0 to 3), forwarded in both variants only when labelled
  static function automatic tb_packet ipv4_to(input int port, input int route, input int length,
                                       input int dscp);
    tb_packet p;
    p = make_ipv4(port, seq_next[port]++, length, {8'd10, 8'(route), 8'(port), 8'(length)},
                  dscp, 64, case_tag);
    if (VARIANT == 0) begin
      p.expect_forward = 1;
      p.expect_action  = 0;
      p.dest_beam      = BEAM_OF_NH[route + 1];
      p.expect_queue   = 8 * p.dest_beam + class_of_dscp(dscp);
      p.expect_label   = 1000 + route + 1;
    end else begin
      p.expect_action = 1;
      p.expect_reason = 3;
    end
    return p;
  endfunction

  static function automatic tb_packet ipv6_any(input int port, input int length);
    tb_packet p;
    p = make_ipv6(port, seq_next[port]++, length, {16'h2001, 16'hdb8, 64'h0, 16'(port), 16'(length)},
                  0, 64, 17, case_tag);
    if (VARIANT == 0) begin
      p.expect_forward = 1;
      p.expect_action  = 0;
      p.dest_beam      = BEAM_OF_NH[2];
      p.expect_queue   = 8 * p.dest_beam;
      p.expect_label   = 1002;
    end else begin
      p.expect_action = 1;
      p.expect_reason = 3;
    end
    return p;
  endfunction

  // label 100 to 103 (see write_labels)
  static function automatic tb_packet mpls_label(input int port, input int label, input int length);
    tb_packet p;
    p = make_mpls(port, seq_next[port]++, length, label, 0, 64, {8'd10, 8'd0, 8'd1, 8'(port)},
                  64, case_tag);
    p.expect_action = 0;
    p.expect_forward = 1;
    if (VARIANT == 0) begin
      case (label)
        100: begin p.dest_beam = BEAM_OF_NH[1]; p.expect_label = 1001; end
        101: p.dest_beam = BEAM_OF_NH[2];
        default: begin
          p.expect_forward = 0;
          p.expect_action  = 1;
          p.expect_reason  = 4;
        end
      endcase
    end else begin
      p.dest_beam = BEAM_OF_NH[label - 100 + 1];
      if (label != 102) p.expect_label = 200 + label - 100;
    end
    if (p.dest_beam >= 0) p.expect_queue = 8 * p.dest_beam;
    return p;
  endfunction

  static task automatic send(tb_packet p);
    tx_queue[p.port].push_back(p);
  endtask

  // wait until every packet handed to the demodulators is on the wire and
  // every expected one has left a downlink, or the time runs out
  // wait until every admitted packet has left, dropped ones aside
  static task automatic drain_admitted(input real limit_us);
    real start;
    bit  done;
    start = $realtime;
    forever begin
      done = 1;
      foreach (sent_by_tag[key])
        if (sent_by_tag[key].expect_forward && sent_by_tag[key].enq_result == 0
            && sent_by_tag[key].delivered == 0) begin
          done = 0;
          break;
        end
      if (done) break;
      if ($realtime - start > limit_us * 1000.0) begin
        tb_error($sformatf("admitted packets still queued %0.0f us after the drain began", limit_us));
        break;
      end
      #1us;
    end
  endtask

  static task automatic drain(input real limit_us);
    real start;
    bit  done;
    start = $realtime;
    forever begin
      done = 1;
      for (int i = 0; i < 4; i++) if (tx_queue[i].size() > 0) done = 0;
      if (done)
        foreach (sent_by_tag[key])
          if (sent_by_tag[key].expect_forward && !sent_by_tag[key].allow_drop
              && sent_by_tag[key].fault == FAULT_NONE && sent_by_tag[key].delivered == 0) begin
            done = 0;
            break;
          end
      if (done || $realtime - start > limit_us * 1000.0) break;
      #1us;
    end
    #2us;
  endtask
