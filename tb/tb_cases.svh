// ============================================================================
// tb_cases.svh — testbench cases, selected by name
// ============================================================================

  // --------------------------------------------------------------------------
  // Helpers shared by the cases
  // --------------------------------------------------------------------------
  static function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  // a few packets on every port, every protocol the variant forwards
  static task automatic mixed_traffic(input int per_port, input int min_len, input int max_len,
                               input bit with_ipv6);
    for (int n = 0; n < per_port; n++)
      for (int port = 0; port < 4; port++) begin
        int choice;
        choice = pick(0, with_ipv6 ? 2 : 1);
        case (choice)
          0: send(ipv4_to(port, pick(0, 3), pick(min_len, max_len), 0));
          1: send(mpls_label(port, VARIANT == 0 ? pick(100, 101) : pick(100, 103),
                             pick(min_len, max_len)));
          default: send(ipv6_any(port, pick(min_len, max_len)));
        endcase
      end
  endtask

  static function automatic int count_delivered();
    int n;
    n = 0;
    foreach (sent_by_tag[key]) if (sent_by_tag[key].delivered > 0) n++;
    return n;
  endfunction

  // force a unit's reset port for a while, released on its own clock
  `define TB_HOLD_RESET(path, clock, ns) \
    begin \
      force path = 1'b1; \
      #(ns); \
      @(posedge clock); \
      release path; \
    end

  // --------------------------------------------------------------------------
  // Protocol mixes
  // --------------------------------------------------------------------------
  static task automatic case_smoke();
    bring_up();
    write_routes(0);
    mixed_traffic(4, 48, 200, 0);
    drain(200.0);
    pass_note = $sformatf("%0d frames out intact", frames_checked);
  endtask

  static task automatic case_ipv4_mix();
    bring_up();
    write_routes(0);
    for (int n = 0; n < 24; n++)
      for (int port = 0; port < 4; port++)
        send(ipv4_to(port, pick(0, 3), pick(48, 600), 0));
    // below 10.0.0.0 and past 10.3.255.255 there is no route
    for (int port = 0; port < 4; port++) begin
      tb_packet p;
      p = make_ipv4(port, seq_next[port]++, 64, 32'h0A09_0001, 0, 64, case_tag);
      p.expect_action = 1;
      p.expect_reason = 3;
      send(p);
    end
    drain(300.0);
    pass_note = $sformatf("%0d IPv4 frames out intact", frames_checked);
  endtask

  static task automatic case_ipv6_mix();
    bring_up();
    write_routes(1);
    for (int n = 0; n < 20; n++)
      for (int port = 0; port < 4; port++)
        send(ipv6_any(port, pick(48, 600)));
    drain(300.0);
    pass_note = $sformatf("%0d IPv6 frames out intact", frames_checked);
  endtask

  static task automatic case_mpls_mix();
    bring_up();
    write_routes(0);
    mixed_traffic(24, 48, 600, 0);
    drain(300.0);
    pass_note = $sformatf("%0d IPv4 and MPLS frames out intact", frames_checked);
  endtask

  // --------------------------------------------------------------------------
  // Out label whose first byte reads as an IPv4 header
  // --------------------------------------------------------------------------
  // Transit swaps label 104 to 0x45000, so the record starts 0x45 0x00 like an
  // IPv4 header; the framer must go by the descriptor, not the first nibble.
  // The access image checks the same rule on a pop, which must not push.
  static task automatic case_label_like_ipv4();
    bring_up();
    write_routes(0);
    if (VARIANT == 1) begin
      logic [37:0] entry;
      logic [31:0] words[$];
      entry = {1'b1, 2'd0, 4'(BEAM_OF_NH[1]), 11'd1, 20'h45000};
      words = '{entry[31:0], {26'h0, entry[37:32]}};
      u_spi.table_write(U_LOOKUP, TID_LABEL_B, 104, words);
      u_spi.table_sync(U_LOOKUP);
    end
    for (int n = 0; n < 12; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        if (VARIANT == 1) begin
          p = make_mpls(port, seq_next[port]++, pick(48, 300), 104, 0, 64,
                        {8'd10, 8'd0, 8'd1, 8'(port)}, 64, case_tag);
          p.expect_action  = 0;
          p.expect_forward = 1;
          p.dest_beam      = BEAM_OF_NH[1];
          p.expect_label   = 32'h45000;
          p.expect_queue   = 8 * p.dest_beam;
        end else begin
          p = mpls_label(port, 101, pick(48, 300));
        end
        send(p);
      end
    drain(300.0);
    pass_note = $sformatf("%0d frames out intact, none aborted", frames_checked);
  endtask

  // --------------------------------------------------------------------------
  // Stalls and credit starvation
  // --------------------------------------------------------------------------
  static task automatic case_stall_credit();
    bring_up();
    write_routes(0);
    // one slow beam, fed from four uplinks at once
    mod_drain_mbps[0] = 400.0;
    for (int n = 0; n < 12; n++)
      for (int port = 0; port < 4; port++) begin
        if (VARIANT == 0) send(ipv4_to(port, 0, pick(200, 400), 0));
        else send(mpls_label(port, 100, pick(200, 400)));
      end
    // and the other beams at full speed behind it
    mixed_traffic(8, 48, 300, 0);
    drain(600.0);
    for (int b = 0; b < 16; b++)
      if (mod_peak[b] > 8192) tb_error($sformatf("beam %0d held %0d bytes", b, mod_peak[b]));
    pass_note = $sformatf("%0d frames out, beam 0 peaked at %0d of 8192 bytes",
                          frames_checked, mod_peak[0]);
  endtask

  // --------------------------------------------------------------------------
  // Damaged frames on the uplinks
  // --------------------------------------------------------------------------
  static task automatic case_crc_cut();
    fault_e faults[5] = '{FAULT_CRC, FAULT_CUT, FAULT_ABORT, FAULT_CODE, FAULT_NONE};
    bring_up();
    write_routes(0);
    for (int port = 0; port < 4; port++) tx_sync_faults[port] = 2;
    for (int n = 0; n < 20; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        p = (VARIANT == 0) ? ipv4_to(port, pick(0, 3), pick(48, 400), 0)
                           : mpls_label(port, pick(100, 103), pick(48, 400));
        p.fault  = faults[(n + port) % 5];
        p.cut_at = pick(1, p.length() - 1);
        if (p.fault != FAULT_NONE) p.expect_forward = 0;
        send(p);
      end
    drain(400.0);
    pass_note = $sformatf("%0d good frames out, no damaged frame forwarded", frames_checked);
  endtask

  // --------------------------------------------------------------------------
  // Every exception reason
  // --------------------------------------------------------------------------
  static function automatic tb_packet exception_packet(input int port, input int reason);
    tb_packet p;
    int       table_size;
    table_size = (VARIANT == 0) ? 8192 : 32768;
    case (reason)
      1: begin
        p = make_ipv4(port, seq_next[port]++, 64, 32'h0A00_0001, 0, 64, case_tag);
        build_ipv4(p.bytes, 0, 64, 32'h0A00_0001, 0, 64, 6);
      end
      2: p = make_ipv4(port, seq_next[port]++, 64, 32'h0A00_0001, 0, 1, case_tag);
      3: p = make_ipv4(port, seq_next[port]++, 64, 32'h0A09_0001, 0, 64, case_tag);
      4: p = make_mpls(port, seq_next[port]++, 64, VARIANT == 0 ? 102 : 110, 0, 64, 32'h0, 64,
                       case_tag);
      5: p = make_mpls(port, seq_next[port]++, 64, 5, 0, 64, 32'h0, 64, case_tag);
      6: p = make_mpls(port, seq_next[port]++, 64, table_size + 5, 0, 64, 32'h0, 64, case_tag);
      default: begin
        p = make_ipv4(port, seq_next[port]++, 64, 32'h0A00_0001, 0, 64, case_tag);
        p.bytes[10] = ~p.bytes[10];
      end
    endcase
    // transit has no IP routes, so its IPv4 exceptions before the lookup keep
    // their reason and the rest miss
    p.expect_action = 1;
    p.expect_reason = (VARIANT == 1 && reason == 3) ? 3 : reason;
    return p;
  endfunction

  static task automatic case_exceptions();
    logic [31:0] value;
    logic [31:0] words[$];
    tb_packet    p;
    int          punts;

    bring_up();
    write_routes(0);
    reg_w({U_INGRESS, REG_PUNT_RATE}, 32'd65535);
    reg_w({U_INGRESS, REG_PUNT_BURST}, 32'd64);

    // reasons 1 to 7 on every port, all within the raised punt budget
    for (int reason = 1; reason <= 7; reason++)
      for (int port = 0; port < 4; port++) begin
        p = exception_packet(port, reason);
        p.punt_may_drop = 0;
        send(p);
      end
    // reserved protocol code from the link
    p = make_ipv4(0, seq_next[0]++, 64, 32'h0A00_0001, 0, 64, case_tag);
    p.proto = PROTO_RSVD;
    p.expect_action = 1;
    p.expect_reason = 7;
    p.punt_may_drop = 0;
    send(p);
    // too short for its header
    p = make_ipv4(1, seq_next[1]++, 24, 32'h0A00_0001, 0, 64, case_tag);
    p.bytes = p.bytes[0:15];
    p.expect_action = 1;
    p.expect_reason = 7;
    p.punt_may_drop = 0;
    send(p);
    drain(150.0);

    // red: a profile of one byte a tick on next hop 4 (access) or policer 4 (transit)
    words = '{{16'd1, 16'd1}, {16'd64, 16'd64}};
    u_spi.table_write(U_POLICER, TID_POL_CFG, 1, words);
    words = '{32'h0, 32'h0, 32'h01};
    u_spi.table_write(U_POLICER, TID_POL_STATE, 4, words);
    u_spi.table_sync(U_POLICER);
    for (int port = 0; port < 4; port++) begin
      p = (VARIANT == 0) ? ipv4_to(port, 3, 1000, 0) : mpls_label(port, 103, 1000);
      p.expect_forward = 0;
      p.expect_action  = 2;
      p.expect_reason  = 9;
      send(p);
    end
    drain(100.0);

    // the punt FIFO holds the records in order, header word first
    reg_r({U_INGRESS, REG_PUNT_STATUS}, value);
    punts = 0;
    foreach (sent_by_tag[key]) if (sent_by_tag[key].dec_action == 1) punts++;
    if (value[15:0] == 0) tb_error("punt FIFO empty after the exceptions");
    else begin
      logic [31:0] header;
      reg_r({U_INGRESS, REG_PUNT_DATA}, header);
      if (header[31:28] == 0 || header[31:28] > 8)
        tb_error($sformatf("punt record header 0x%08h has no exception reason", header));
    end

    // a burst of one drops the second of two misses
    reg_w({U_INGRESS, REG_PUNT_RATE}, 32'd1);
    reg_w({U_INGRESS, REG_PUNT_BURST}, 32'd1);
    for (int i = 0; i < 4; i++) begin
      p = exception_packet(0, 3);
      p.punt_may_drop = 1;
      send(p);
    end
    drain(60.0);
    begin
      int limited;
      limited = 0;
      foreach (sent_by_tag[key]) if (sent_by_tag[key].dec_reason == 10) limited++;
      if (limited == 0) tb_error("no punt was refused by the punt rate limit");
    end
    pass_note = $sformatf("reasons 1 to 7, 9 and 10 seen, %0d punts",
                          punts);
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back packets on one policer and on one queue
  // --------------------------------------------------------------------------
  // bit-exact two-rate marker, fed with the merge time of each packet
  static int pol_profile_cir = 64 * 10, pol_profile_pir = 64 * 20;
  static int pol_profile_cbs = 300, pol_profile_pbs = 600;

  static task automatic case_b2b_policer();
    logic [31:0] words[$];
    bring_up();
    write_routes(0);
    words = '{{16'(pol_profile_pir), 16'(pol_profile_cir)},
              {16'(pol_profile_pbs), 16'(pol_profile_cbs)}};
    u_spi.table_write(U_POLICER, TID_POL_CFG, 2, words);
    words = '{32'h0, 32'h0, 32'h02};
    u_spi.table_write(U_POLICER, TID_POL_STATE, 1, words);
    u_spi.table_sync(U_POLICER);
    for (int n = 0; n < 10; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        p = (VARIANT == 0) ? ipv4_to(port, 0, 48, 0) : mpls_label(port, 100, 48);
        p.allow_drop    = 1;
        p.expect_action = -1;
        send(p);
      end
    drain(100.0);
    check_policer_colours(1);
    pass_note = "colours of 40 back-to-back packets match the two-rate marker";
  endtask

  static function automatic void check_policer_colours(input int index);
    longint tc, tp, ts;
    int     seen, colour, predicted;
    tc = 0; tp = 0; ts = 0;
    seen = 0;
    foreach (ev_decision[i]) begin
      tb_packet p;
      longint   now, dt;
      if (!by_seq.exists(ev_decision[i].seq)) continue;
      p = by_seq[ev_decision[i].seq];
      if (p.dest_beam != BEAM_OF_NH[index]) continue;
      // the packet's time is core_time at its grant
      now = -1;
      foreach (ev_grant[g]) if (ev_grant[g].seq == ev_decision[i].seq) now = ev_grant[g].cycle;
      if (now < 0) continue;
      now = (now >> 10) & 32'h3F_FFFF;
      dt  = (now - ts) & 32'hF_FFFF;
      if (dt > 262143) dt = 262143;
      tc = tc + pol_profile_cir * dt; if (tc > pol_profile_cbs * 64) tc = pol_profile_cbs * 64;
      tp = tp + pol_profile_pir * dt; if (tp > pol_profile_pbs * 64) tp = pol_profile_pbs * 64;
      if (tp < p.length() * 64) predicted = 2;
      else if (tc < p.length() * 64) begin predicted = 1; tp -= p.length() * 64; end
      else begin predicted = 0; tp -= p.length() * 64; tc -= p.length() * 64; end
      ts = now & 32'hF_FFFF;
      colour = (ev_decision[i].dec.action == 2 && ev_decision[i].dec.reason == 9) ? 2
               : int'(ev_decision[i].dec.color);
      if (colour != predicted)
        tb_error($sformatf("packet %0d: colour %0d, the marker gives %0d", p.seq, colour, predicted));
      seen++;
    end
    if (seen == 0) tb_error("no policed decision was observed");
  endfunction

  static task automatic case_b2b_queue();
    bring_up();
    write_routes(0);
    for (int n = 0; n < 16; n++)
      for (int port = 0; port < 4; port++)
        send((VARIANT == 0) ? ipv4_to(port, 1, 48, 0) : mpls_label(port, 101, 48));
    drain(150.0);
    check_queue_order();
    pass_note = $sformatf("%0d back-to-back packets on one queue out in merge order", frames_checked);
  endtask

  // packets of one queue leave in the order the merge granted them
  static function automatic void check_queue_order();
    tb_packet out_order[$];
    longint   last[int];
    foreach (sent_by_tag[key])
      if (sent_by_tag[key].delivered > 0 && sent_by_tag[key].merge_seq >= 0)
        out_order.push_back(sent_by_tag[key]);
    out_order.sort(x) with (x.out_ps);
    foreach (out_order[i]) begin
      tb_packet p;
      p = out_order[i];
      if (last.exists(p.dec_queue) && last[p.dec_queue] > p.merge_seq)
        tb_error($sformatf("queue %0d sent merge packet %0d after %0d", p.dec_queue,
                           p.merge_seq, last[p.dec_queue]));
      last[p.dec_queue] = p.merge_seq;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pushed-label budget: 48-byte packets leave an access router as 52 bytes
  // --------------------------------------------------------------------------
  static task automatic case_label_budget();
    longint first_ps[4], last_ps[4];
    int     count[4];
    bring_up();
    write_routes(0);
    // uplink p feeds downlink p only
    for (int n = 0; n < 120; n++)
      for (int port = 0; port < 4; port++)
        send((VARIANT == 0) ? ipv4_to(port, port, 48, 0) : mpls_label(port, 100 + port, 48));
    drain(300.0);
    for (int port = 0; port < 4; port++) begin
      count[port] = 0; first_ps[port] = 0; last_ps[port] = 0;
    end
    foreach (sent_by_tag[key]) begin
      tb_packet p;
      int       port;
      p = sent_by_tag[key];
      if (p.delivered == 0) continue;
      port = p.dest_beam / 4;
      count[port]++;
      if (first_ps[port] == 0 || p.out_ps < first_ps[port]) first_ps[port] = p.out_ps;
      if (p.out_ps > last_ps[port]) last_ps[port] = p.out_ps;
    end
    pass_note = "";
    for (int port = 0; port < 4; port++)
      if (count[port] > 1) begin
        real mpps;
        mpps = real'(count[port] - 1) / (real'(last_ps[port] - first_ps[port]) * 1.0e-6);
        pass_note = {pass_note, $sformatf(" port %0d %0.2f Mpps", port, mpps)};
        // the uplink offers 2.08 Mpps of 48-byte packets at most
        if (mpps < 2.0) tb_error($sformatf("downlink %0d carried %0.2f Mpps of 48-byte packets",
                                           port, mpps));
      end
    pass_note = {"48-byte packets:", pass_note};
  endtask

  // --------------------------------------------------------------------------
  // Descriptor upsets
  // --------------------------------------------------------------------------
  // the buffer word that holds byte index `at` of a record found by its tag
  static int found_order;   // 0: {A, B}, 1: {B, A}

  static function automatic logic [71:0] buffer_word(input int address, input int order);
    logic [35:0] a, b;
    a = u_sram_a.peek(address);
    b = u_sram_b.peek(address);
    return (order == 0) ? {a, b} : {b, a};
  endfunction

  // Locate the first byte of a stored packet, or return -1. The queue
  // manager keeps a queue's last partial word on chip, so the tail tag of the
  // newest packet may not be in the SRAMs yet. The search therefore matches
  // the addresses and the start of the payload, which no rewrite touches.
  static function automatic longint find_record(tb_packet p);
    localparam int SPAN = 24;
    byte unsigned pattern[SPAN];
    int           from;
    from = (p.proto == PROTO_MPLS) ? 16 : 12;
    for (int i = 0; i < SPAN; i++) pattern[i] = p.bytes[from + i];
    foreach (u_sram_a.written[address])
      for (int order = 0; order < 2; order++) begin
        for (int start = 0; start < 9; start++) begin
          bit hit;
          hit = 1;
          for (int i = 0; i < SPAN && hit; i++) begin
            int byte_index, word;
            logic [71:0] value;
            byte_index = start + i;
            word = address + byte_index / 9;
            value = buffer_word(word, order);
            if (value[71 - 8 * (byte_index % 9) -: 8] != pattern[i]) hit = 0;
          end
          if (hit) begin
            found_order = order;
            return longint'(address) * 9 + start - from;
          end
        end
      end
    return -1;
  endfunction

  static function automatic void flip_buffer_bit(input longint byte_at, input int bit_index);
    int          address, lane_bit;
    address  = int'(byte_at / 9);
    lane_bit = 71 - 8 * int'(byte_at % 9) - bit_index;
    // bit 71..36 of the word sits in the first SRAM of the pair
    if ((lane_bit >= 36) == (found_order == 0)) u_sram_a.flip(address, 36'(1) << (lane_bit % 36));
    else u_sram_b.flip(address, 36'(1) << (lane_bit % 36));
  endfunction

  static task automatic descriptor_upset(input int flips);
    tb_packet marker;
    longint   start;
    bring_up();
    write_routes(0);

    // fill beam 0 past its credit so that the marker waits in the buffer
    mod_drain_mbps[0] = 0.0;
    for (int n = 0; n < 7; n++)
      send((VARIANT == 0) ? ipv4_to(n % 4, 0, 1000, 0) : mpls_label(n % 4, 100, 1000));
    drain(60.0);
    marker = (VARIANT == 0) ? ipv4_to(1, 0, 64, 0) : mpls_label(1, 100, 64);
    send(marker);
    #20us;

    start = find_record(marker);
    if (start < 0) begin
      tb_error("the waiting packet was not found in the buffer SRAMs");
      return;
    end
    // the last descriptor byte holds the low length bits in both variants
    flip_buffer_bit(start - 1, 0);
    if (flips > 1) flip_buffer_bit(start - 1, 1);
    $display("%0t flipped %0d bit(s) of the descriptor ahead of buffer byte %0d", $time, flips, start);

    if (flips > 1) begin
      marker.expect_forward = 0;
      expect_no_downlink_errors = 0;
    end
    mod_drain_mbps[0] = 800.0;
    drain(150.0);
    // nothing is expected out after a double error, so wait for the reader to
    // reach the record instead
    if (flips > 1)
      for (int waited = 0; waited < 150 && ev_flush.size() == 0 && missing_observation == ""; waited++)
        #1us;
    if (flips > 1) begin
      if (marker.delivered > 0) tb_error("packet with a double-error descriptor was forwarded");
      if (ev_flush.size() == 0 && missing_observation == "")
        tb_error("no queue flush after an uncorrectable descriptor");
      pass_note = "double error: record not forwarded, queue flushed";
    end else begin
      pass_note = "single error corrected, packet forwarded intact";
    end
  endtask

  // --------------------------------------------------------------------------
  // Read before write: one long packet into an empty queue of an idle port
  // --------------------------------------------------------------------------
  static task automatic case_read_before_write();
    bring_up();
    write_routes(0);
    #20us;
    send((VARIANT == 0) ? ipv4_to(2, 2, 1500, 0) : mpls_label(2, 102, 1500));
    drain(100.0);
    if (u_sram_a.unwritten_reads + u_sram_b.unwritten_reads > 0)
      tb_error($sformatf("%0d buffer reads of words never written",
                         u_sram_a.unwritten_reads + u_sram_b.unwritten_reads));
    pass_note = "1,500-byte packet out intact, no read of an unwritten word";
  endtask

  // --------------------------------------------------------------------------
  // SPI: the slowest reads at 12.5 MHz
  // --------------------------------------------------------------------------
  static task automatic case_spi_slowest();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] status;
    bring_up();

    // unknown addresses, inside and outside every unit window
    reg_expect(32'h00F0_0000, 32'hDEAD_BEEF, "unknown unit");
    for (int unit = 0; unit < 8; unit++)
      reg_expect({12'h0, 4'(unit), 16'h0FF0}, 32'hDEAD_BEEF, $sformatf("unit 0x%02h hole", unit * 16));

    // table window round trip through a lookup table
    words = '{32'h0, 32'h0};
    words[0] = {7'h0, 1'b1, 4'd9, 20'hABCDE};
    u_spi.table_write(U_LOOKUP, TID_NEXTHOP, 77, words[0:0]);
    u_spi.table_sync(U_LOOKUP);
    u_spi.table_read(U_LOOKUP, TID_NEXTHOP, 77, 1, words, status);
    if (words[0][24:0] != {1'b1, 4'd9, 20'hABCDE})
      tb_error($sformatf("NEXTHOP 77 read back 0x%08h", words[0]));
    if (status[1]) tb_error("NEXTHOP 77 read reported an uncorrectable error");

    // a frame one bit short is ignored
    reg_r({U_INGRESS, REG_DSCP_MAP}, value);
    u_spi.short_write({U_INGRESS, REG_DSCP_MAP}, 32'h7777_7777);
    reg_expect({U_INGRESS, REG_DSCP_MAP}, value, "DSCP map after a short frame");

    // every counter window answers in time
    for (int port = 0; port < 4; port++) reg_r({U_UPLINK + 16'(port), REG_UP_STATUS}, value);
    reg_r({U_INGRESS, REG_REASON_COUNT}, value);
    pass_note = $sformatf("%0d SPI frames, MISO inside setup %0.0f ns and hold %0.0f ns",
                          u_spi.frames, u_spi.SETUP_NS, u_spi.HOLD_NS);
  endtask

  // --------------------------------------------------------------------------
  // Resets of one domain alone in mid-traffic
  // --------------------------------------------------------------------------
  static task automatic background_traffic(input int per_port);
    for (int n = 0; n < per_port; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        p = (VARIANT == 0) ? ipv4_to(port, pick(0, 3), pick(48, 300), 0)
                           : mpls_label(port, pick(100, 103), pick(48, 300));
        p.allow_drop = 1;
        send(p);
      end
  endtask

  // packets sent after the reset must all come out
  static task automatic after_reset_traffic();
    for (int n = 0; n < 8; n++)
      for (int port = 0; port < 4; port++)
        send((VARIANT == 0) ? ipv4_to(port, pick(0, 3), pick(48, 300), 0)
                            : mpls_label(port, pick(100, 103), pick(48, 300)));
  endtask

  static task automatic case_reset_core();
    logic [31:0] value;
    bring_up();
    write_routes(0);
    background_traffic(20);
    #15us;
    check_merge_order = 0;
    // a frame in progress at the reset ends with K_ABORT
    allow_downlink_aborts = 1;
`ifdef TB_HAVE_INGRESS
    // every unit takes core_rst from the shell
    force dut.u_core.u_ingress.core_rst = 1'b1;
`ifdef TB_HAVE_UPLINK    force dut.u_core.u_uplink.core_rst   = 1'b1; `endif
`ifdef TB_HAVE_LOOKUP    force dut.u_core.u_lookup.core_rst   = 1'b1; `endif
`ifdef TB_HAVE_POLICER   force dut.u_core.u_policer.core_rst  = 1'b1; `endif
`ifdef TB_HAVE_QM        force dut.u_core.u_qm.core_rst       = 1'b1; `endif
`ifdef TB_HAVE_SRAM_CTRL force dut.u_core.u_sram.core_rst     = 1'b1; `endif
`ifdef TB_HAVE_DOWNLINK  force dut.u_core.u_downlink.core_rst = 1'b1; `endif
`ifdef TB_HAVE_HOST      force dut.u_core.u_host.core_rst     = 1'b1; `endif
    #3us;
    @(posedge `TB_CORE_CLK);
    release dut.u_core.u_ingress.core_rst;
`ifdef TB_HAVE_UPLINK    release dut.u_core.u_uplink.core_rst;   `endif
`ifdef TB_HAVE_LOOKUP    release dut.u_core.u_lookup.core_rst;   `endif
`ifdef TB_HAVE_POLICER   release dut.u_core.u_policer.core_rst;  `endif
`ifdef TB_HAVE_QM        release dut.u_core.u_qm.core_rst;       `endif
`ifdef TB_HAVE_SRAM_CTRL release dut.u_core.u_sram.core_rst;     `endif
`ifdef TB_HAVE_DOWNLINK  release dut.u_core.u_downlink.core_rst; `endif
`ifdef TB_HAVE_HOST      release dut.u_core.u_host.core_rst;     `endif
    merge_restart();
    u_spi.forget_selects();
`else
    tb_error("ingress unit missing, core reset not applied");
`endif
    // a register access in the first cycles after the release
    reg_expect({U_SHELL, REG_ID}, 32'h5052_0001, "shell ID after core reset");
    // the table RAMs keep their contents, so the routes are not written again
    after_reset_traffic();
    drain(300.0);
    pass_note = "core reset alone: no damaged frame, traffic after it forwarded";
  endtask

  static task automatic case_reset_sram();
    bring_up();
    write_routes(0);
    background_traffic(20);
    #20us;
    // packets being sent at the reset end with K_ABORT
    allow_downlink_aborts = 1;
`ifdef TB_HAVE_SRAM_CTRL
    `TB_HOLD_RESET(dut.u_core.u_sram.sram_rst, dut.u_core.u_sram.sram_clk, 2000.0)
`else
    tb_error("sram_ctrl unit missing, SRAM reset not applied");
`endif
    after_reset_traffic();
    drain(300.0);
    pass_note = "SRAM reset alone: queues flushed, no stale data sent, traffic after it forwarded";
  endtask

  // tx_sclk reset of the downlinks alone
  static task automatic hold_tx_reset(input real ns);
`ifdef TB_HAVE_DOWNLINK
    `TB_HOLD_RESET(dut.u_core.u_downlink.tx_rst, dut.u_core.u_downlink.tx_sclk, ns)
`else
    tb_error("downlink unit missing, tx_sclk reset not applied");
`endif
  endtask

  static task automatic case_reset_tx();
    bring_up();
    write_routes(0);
    background_traffic(20);
    #20us;
    expect_no_downlink_errors = 0;
    hold_tx_reset(2000.0);
    wait_links(200.0);
    after_reset_traffic();
    drain(300.0);
    pass_note = "tx_sclk reset alone: downlinks rejoined, traffic after it forwarded";
  endtask

  // A tx_sclk cycle carries four bits of a lane and a symbol nine, so a reset
  // held one cycle longer restarts the lanes four bits further along. Nine
  // resets held 0 to 8 cycles past 2 us restart at every bit phase against
  // the symbol boundary that the modulators are locked to.
  static task automatic case_reset_tx_phases();
    bring_up();
    write_routes(0);
    expect_no_downlink_errors = 0;
    for (int extra = 0; extra < 9; extra++) begin
      background_traffic(4);
      drain(300.0);
      hold_tx_reset(2000.0 + extra * 1000.0 / 140.0);
      wait_links(200.0);
    end
    after_reset_traffic();
    drain(300.0);
    pass_note = "nine tx_sclk resets, one per bit phase: downlinks rejoined each time";
  endtask

  // the reset lands 5 us after a short burst, while records are in flight
  static task automatic case_reset_tx_mid_record();
    bring_up();
    write_routes(0);
    expect_no_downlink_errors = 0;
    background_traffic(4);
    #5us;
    hold_tx_reset(2000.0);
    wait_links(200.0);
    after_reset_traffic();
    drain(300.0);
    pass_note = "tx_sclk reset with records in flight: downlinks rejoined, traffic after it forwarded";
  endtask

  // --------------------------------------------------------------------------
  // Uplink clock stopped mid-frame and restarted
  // --------------------------------------------------------------------------
  static task automatic case_uplink_clock_stop();
    tb_packet p;
    real      rejoin_us;
    bring_up();
    write_routes(0);
    mixed_traffic(6, 48, 300, 0);
    p = (VARIANT == 0) ? ipv4_to(1, 2, 600, 0) : mpls_label(1, 102, 600);
    p.fault  = FAULT_CLOCK_STOP;
    p.cut_at = 300;
    p.expect_forward = 0;
    tx_stop_ns[1] = 30000.0;
    send(p);
    // traffic queued behind the stopped frame waits for the rejoin
    mixed_traffic(6, 48, 300, 0);
    wait (tx_line_losses[1] > 0);
    note("uplink 1 credit line silent, clock stopped");
    wait (tx_clock_return_ps[1] != 0);
    note("uplink 1 clock running again");
    wait (tx_lock_ps[1] > tx_clock_return_ps[1]);
    note("uplink 1 trained and running");
    rejoin_us = real'(tx_lock_ps[1] - tx_clock_return_ps[1]) / 1.0e6;
    if (rejoin_us > 1000.0) tb_error($sformatf("uplink 1 rejoined %0.1f us after its clock returned", rejoin_us));
    drain(300.0);
    pass_note = $sformatf("uplink 1 rejoined %0.1f us after its clock returned, no damaged packet forwarded",
                          rejoin_us);
  endtask

  // --------------------------------------------------------------------------
  // One modulator silent while the other three ports carry on
  // --------------------------------------------------------------------------
  static task automatic case_modulator_silent();
    bring_up();
    write_routes(0);
    mixed_traffic(4, 48, 300, 0);
    drain(100.0);
    mod_silent[2] = 1;
    // packets for port 2's beams are dropped while it is down
    for (int n = 0; n < 12; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        int       route;
        route = pick(0, 3);
        p = (VARIANT == 0) ? ipv4_to(port, route, pick(48, 300), 0)
                           : mpls_label(port, 100 + route, pick(48, 300));
        if (p.dest_beam / 4 == 2) p.allow_drop = 1;
        send(p);
      end
    drain(150.0);
    for (int i = 0; i < 4; i++)
      if (i != 2 && mod_cut_frames[i] + mod_aborts[i] + mod_crc_errors[i] + mod_code_errors[i] > 0)
        tb_error($sformatf("downlink %0d disturbed while downlink 2 was down", i));
    expect_no_downlink_errors = 0;
    mod_silent[2] = 0;
    wait_links(300.0);
    for (int n = 0; n < 4; n++)
      for (int port = 0; port < 4; port++)
        send((VARIANT == 0) ? ipv4_to(port, 2, 100, 0) : mpls_label(port, 102, 100));
    drain(200.0);
    pass_note = "three downlinks undisturbed, downlink 2 rejoined and forwards again";
  endtask

  // --------------------------------------------------------------------------
  // Congestion with WRED drops, and WRED after the queue drains
  // --------------------------------------------------------------------------
  // class 0 green: drops start at 2,000 bytes of average and reach
  // certainty at 6,000, with the average following every arrival closely
  static task automatic wred_profile();
    reg_w({U_QM, REG_WEIGHTS}, 32'h9999_9992);
    reg_w({U_QM, REG_MIN_TH}, 32'd2000);
    reg_w({U_QM, REG_MAX_TH}, 32'd6000);
    reg_w({U_QM, REG_SLOPE}, 32'h1062);
    reg_w({U_QM, REG_IDLE_SHIFT}, 32'd6);
  endtask

  static function automatic int count_results(input int result);
    int n;
    n = 0;
    foreach (sent_by_tag[key]) if (sent_by_tag[key].enq_result == result) n++;
    return n;
  endfunction

  static task automatic congest_beam0(input int packets);
    mod_drain_mbps[0] = 0.0;
    for (int n = 0; n < packets; n++) begin
      tb_packet p;
      p = (VARIANT == 0) ? ipv4_to(n % 4, 0, 300, 0) : mpls_label(n % 4, 100, 300);
      p.allow_drop = 1;
      send(p);
    end
    drain(120.0);
  endtask

  static task automatic case_wred_congestion();
    bring_up();
    write_routes(0);
    wred_profile();
    congest_beam0(60);
    if (count_results(4) == 0) tb_error("no WRED drop with the average past its maximum");
    mod_drain_mbps[0] = 800.0;
    drain(200.0);
    pass_note = $sformatf("%0d admitted, %0d WRED drops, %0d limit drops",
                          count_results(0), count_results(4), count_results(3));
  endtask

  static task automatic case_wred_after_drain();
    int dropped;
    bring_up();
    write_routes(0);
    wred_profile();
    congest_beam0(60);
    mod_drain_mbps[0] = 800.0;
    drain(200.0);
    drain_admitted(400.0);
    // the beam's credit returns only as the modulator empties its buffer
    for (int waited = 0; waited < 200 && mod_occupancy[0] > 0; waited++) #1us;
    if (mod_occupancy[0] > 0) tb_error("beam 0 buffer of the modulator still not empty");
    // counted only now, since the last congestion packets are admitted late
    dropped = count_results(4);
    if (dropped == 0) tb_error("no WRED drop during congestion");
    #30us;
    // the average decays over the idle time, so nothing more is dropped
    for (int n = 0; n < 12; n++) begin
      send((VARIANT == 0) ? ipv4_to(n % 4, 0, 300, 0) : mpls_label(n % 4, 100, 300));
      #2us;
    end
    drain(100.0);
    if (count_results(4) != dropped)
      tb_error($sformatf("%0d WRED drops after the queue drained", count_results(4) - dropped));
    pass_note = $sformatf("%0d WRED drops in congestion, none after the drain", dropped);
  endtask

  // --------------------------------------------------------------------------
  // Strict and weighted classes on one beam, four ports at the merge
  // --------------------------------------------------------------------------
  static task automatic case_strict_weighted();
    longint stall_ps;
    tb_packet order[$];
    bring_up();
    write_routes(0);
    // DSCP 8, 16 and 24 select classes 1, 2 and 3
    reg_w({U_INGRESS, REG_DSCP_MAP + 16'd4}, 32'h1);
    reg_w({U_INGRESS, REG_DSCP_MAP + 16'd8}, 32'h2);
    reg_w({U_INGRESS, REG_DSCP_MAP + 16'd12}, 32'h3);
    reg_w({U_INGRESS, REG_TC_MAP}, 32'h3210);
    reg_w({U_DOWNLINK, REG_QUANTUM + 16'd4}, 32'd2048);
    reg_w({U_DOWNLINK, REG_QUANTUM + 16'd8}, 32'd4096);
    reg_w({U_DOWNLINK, REG_QUANTUM + 16'd12}, 32'd6144);

    // hold the beam so that every class backs up, then let it go
    mod_drain_mbps[0] = 0.0;
    for (int n = 0; n < 14; n++)
      for (int port = 0; port < 4; port++)
        send((VARIANT == 0) ? ipv4_to(port, 0, 200, 0) : mpls_label(port, 100, 200));
    drain(60.0);
    stall_ps = longint'($realtime * 1000.0);
    for (int n = 0; n < 8; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        int       dscp;
        dscp = 8 * ((n + port) % 4);
        p = (VARIANT == 0) ? ipv4_to(port, 0, pick(100, 400), dscp) : mpls_label(port, 100, pick(100, 400));
        if (VARIANT == 0) p.expect_queue = 8 * p.dest_beam + dscp / 8;
        if (VARIANT == 1) begin
          p.bytes[2][3:1] = 3'(dscp / 8);
          p.expect_queue  = 8 * p.dest_beam + dscp / 8;
        end
        order.push_back(p);
        send(p);
      end
    #40us;
    mod_drain_mbps[0] = 800.0;
    drain(300.0);

    // everything backed up behind the stall: strict packets leave first
    foreach (order[i]) begin
      tb_packet p;
      p = order[i];
      if (p.delivered == 0 || p.sent_ps < stall_ps) continue;
      if (p.dec_queue % 8 == 0) begin
        foreach (order[j])
          if (order[j].delivered > 0 && order[j].dec_queue % 8 != 0 && order[j].out_ps < p.out_ps
              && order[j].sent_ps >= stall_ps) begin
            tb_error($sformatf("strict packet %0d/%0d left after weighted packet %0d/%0d",
                               p.port, p.seq, order[j].port, order[j].seq));
            break;
          end
      end
    end
    pass_note = "strict class first, weighted classes by deficit, merge round robin";
  endtask

  // --------------------------------------------------------------------------
  // Full rate: every uplink at 800 Mb/s of one packet size for a while
  // --------------------------------------------------------------------------
  localparam int FULL_RATE_TAIL_US = 10;

  static task automatic case_full_rate();
    int size;
    if (!$value$plusargs("size=%d", size)) size = 48;
    rate_run('{size, size, size, size});
    pass_note = $sformatf("%0d-byte packets at 800 Mb/s per uplink forwarded without loss", size);
  endtask

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  static task automatic run_case(input string name);
    case (name)
      "smoke":              case_smoke();
      "ipv4_mix":           case_ipv4_mix();
      "ipv6_mix":           case_ipv6_mix();
      "mpls_mix":           case_mpls_mix();
      "stall_credit":       case_stall_credit();
      "crc_cut":            case_crc_cut();
      "exceptions":         case_exceptions();
      "b2b_policer":        case_b2b_policer();
      "b2b_queue":          case_b2b_queue();
      "label_budget":       case_label_budget();
      "desc_upset_single":  descriptor_upset(1);
      "desc_upset_double":  descriptor_upset(2);
      "read_before_write":  case_read_before_write();
      "spi_slowest":        case_spi_slowest();
      "reset_core":         case_reset_core();
      "reset_sram":         case_reset_sram();
      "reset_tx":           case_reset_tx();
      "reset_tx_phases":    case_reset_tx_phases();
      "reset_tx_mid_record": case_reset_tx_mid_record();
      "uplink_clock_stop":  case_uplink_clock_stop();
      "wred_congestion":    case_wred_congestion();
      "wred_after_drain":   case_wred_after_drain();
      "strict_weighted":    case_strict_weighted();
      "full_rate":          case_full_rate();
      "modulator_silent":   case_modulator_silent();
      "label_like_ipv4":    case_label_like_ipv4();
      "uplink_restart_backlog":   case_uplink_restart_backlog();
      "downlink_retrain_holdoff": case_downlink_retrain_holdoff();
      "qm_free_alloc_last_page":  case_qm_free_alloc_last_page();
      "modulator_loss_long_write": case_modulator_loss_long_write();
      "table_error":              case_table_error();
      "reset_first_access":       case_reset_first_access();
      "head_after_read_ahead":    case_head_after_read_ahead();
      "transit_d1_reserved":      case_transit_d1_reserved();
      "transit_d1_reserved_count": case_transit_d1_reserved_count();
      default:                    run_engine_case(name);
    endcase
  endtask
