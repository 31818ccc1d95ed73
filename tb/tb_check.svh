// ============================================================================
// tb_check.svh — link-level and merge checks of the testbench
// ============================================================================

  string pass_note = "all checks passed";
  bit    check_merge_order = 1;
  bit    expect_no_downlink_errors = 1;
  bit    allow_downlink_aborts = 0;
  int    frames_checked;
  int    lost_at_port_loss;

  // --------------------------------------------------------------------------
  // Merge: a frame becomes visible, then is granted round robin
  // --------------------------------------------------------------------------
  int merge_visible_cycle[4][$];
  int merge_last = -1;
  longint merge_last_seq = -1;

  function automatic void observe_visible(obs_event_t e);
    tb_packet p;
    int       skipped;
    merge_visible_cycle[e.port].push_back(e.cycle);
    skipped = 0;
    while (good_frames[e.port].size() > 0 && good_frames[e.port][0].length() != e.value) begin
      p = good_frames[e.port].pop_front();
      p.allow_drop = 1;
      skipped++;
    end
    if (good_frames[e.port].size() == 0) begin
      tb_error($sformatf("uplink %0d made a %0d-byte frame visible that no demodulator sent",
                         e.port, e.value));
      pending_merge[e.port].push_back(null);
      return;
    end
    if (skipped > 0) begin
      if (merge_reset_skip[e.port])
        lost_at_port_loss += skipped;
      else if (tx_line_losses[e.port] == 0)
        tb_error($sformatf("uplink %0d never made %0d good frames visible", e.port, skipped));
      else lost_at_port_loss += skipped;
    end
    merge_reset_skip[e.port] = 0;
    pending_merge[e.port].push_back(good_frames[e.port].pop_front());
  endfunction

  function automatic void observe_grant(obs_event_t e);
    int expected;
    expected = -1;
    for (int k = 1; k <= 4; k++) begin
      int candidate;
      candidate = (merge_last + k + 4) % 4;
      if (merge_last < 0) candidate = k - 1;
      if (merge_visible_cycle[candidate].size() > 0 && merge_visible_cycle[candidate][0] < e.cycle) begin
        expected = candidate;
        break;
      end
    end
    if (check_merge_order && merge_last >= 0 && expected != e.port) begin
      string waiting;
      waiting = "";
      for (int i = 0; i < 4; i++)
        waiting = {waiting, $sformatf(" %0d:%s", i, merge_visible_cycle[i].size() > 0
                                      ? $sformatf("%0d", merge_visible_cycle[i][0]) : "-")};
      tb_error($sformatf("merge granted port %0d at cycle %0d after port %0d, round robin gives %s (visible since%s)",
                         e.port, e.cycle, merge_last,
                         expected < 0 ? "no eligible port" : $sformatf("%0d", expected), waiting));
    end
    if (merge_last_seq >= 0 && e.seq <= merge_last_seq)
      tb_error($sformatf("merge sequence went from %0d to %0d", merge_last_seq, e.seq));
    merge_last_seq = e.seq;
    merge_last     = e.port;
    if (merge_visible_cycle[e.port].size() > 0) void'(merge_visible_cycle[e.port].pop_front());
    if (pending_merge[e.port].size() > 0) begin
      tb_packet p;
      p = pending_merge[e.port].pop_front();
      if (p != null) begin
        p.merge_seq = e.seq;
        by_seq[e.seq] = p;
      end
    end else tb_error($sformatf("merge granted port %0d with no visible frame", e.port));
  endfunction

  // After a core reset the merge starts over from sequence 0 and core_time 0,
  // and the uplinks skip every frame committed before it, so the next
  // visible frame of each port may pass over any number of sent frames.
  bit merge_reset_skip[4];

  function automatic void merge_restart();
    merge_last     = -1;
    merge_last_seq = -1;
    by_seq.delete();
    for (int i = 0; i < 4; i++) begin
      merge_visible_cycle[i].delete();
      pending_merge[i].delete();
      merge_reset_skip[i] = 1;
    end
    model_restart();
  endfunction

  // --------------------------------------------------------------------------
  // Decision and admission against what the case expects
  // --------------------------------------------------------------------------
  function automatic void observe_decision(obs_event_t e);
    tb_packet p;
    if (!by_seq.exists(e.seq)) begin
      tb_error($sformatf("decision for merge sequence %0d that was never granted", e.seq));
      return;
    end
    p = by_seq[e.seq];
    p.dec_action = int'(e.dec.action);
    p.dec_reason = int'(e.dec.reason);
    p.dec_queue  = int'(e.dec.queue);

    // The punt FIFO and its rate limit decide whether a punt is kept, and the
    // model checks that choice exactly, so only the reason is checked here.
    if (p.expect_action == 1 && p.punt_may_drop && p.dec_action == 2 && p.dec_reason == 10) return;

    if (p.expect_action >= 0 && p.expect_action != p.dec_action)
      tb_error($sformatf("port %0d packet %0d: action %0d, expected %0d (reason %0d)",
                         p.port, p.seq, p.dec_action, p.expect_action, p.dec_reason));
    else if (p.expect_reason >= 0 && p.expect_reason != p.dec_reason)
      tb_error($sformatf("port %0d packet %0d: reason %0d, expected %0d",
                         p.port, p.seq, p.dec_reason, p.expect_reason));
    else if (p.expect_queue >= 0 && p.dec_action == 0 && p.expect_queue != p.dec_queue)
      tb_error($sformatf("port %0d packet %0d: queue %0d, expected %0d",
                         p.port, p.seq, p.dec_queue, p.expect_queue));
    if (p.dec_action == 0 && int'(e.dec.length) != p.length() && int'(e.dec.length) != p.length() - 4)
      tb_error($sformatf("port %0d packet %0d: decision length %0d for a %0d-byte packet",
                         p.port, p.seq, e.dec.length, p.length()));
  endfunction

  function automatic void observe_enq(obs_event_t e);
    tb_packet p;
    if (!by_seq.exists(e.seq)) begin
      tb_error($sformatf("admission for merge sequence %0d that was never granted", e.seq));
      return;
    end
    p = by_seq[e.seq];
    p.enq_result = e.value;
    if (p.dec_action != 0)
      tb_error($sformatf("packet %0d reached the queue manager after a %0d decision", p.seq, p.dec_action));
    if (p.expect_forward && !p.allow_drop && e.value != 0)
      tb_error($sformatf("port %0d packet %0d refused with result %0d on queue %0d",
                         p.port, p.seq, e.value, e.queue));
  endfunction

  // --------------------------------------------------------------------------
  // Output frames: known, once, and intact after the expected rewrite
  // --------------------------------------------------------------------------
  function automatic bit same_bytes(input byte unsigned a[$], input int a_from,
                                    input byte unsigned b[$], input int b_from, input int count);
    if (a.size() < a_from + count || b.size() < b_from + count) return 0;
    for (int i = 0; i < count; i++) if (a[a_from + i] != b[b_from + i]) return 0;
    return 1;
  endfunction

  // an IP packet forwarded with its TTL or hop limit less one
  function automatic bit ip_rewritten(input byte unsigned sent_bytes[$], input int sent_at,
                                      input byte unsigned out[$], input int out_at);
    int length;
    length = sent_bytes.size() - sent_at;
    if (out.size() - out_at != length) return 0;
    case (sent_bytes[sent_at][7:4])
      4: begin
        byte unsigned header[$];
        if (out[out_at + 8] != 8'(sent_bytes[sent_at + 8] - 1)) return 0;
        for (int i = 0; i < 4 * int'(out[out_at][3:0]); i++) header.push_back(out[out_at + i]);
        if (ones_sum(header, 0, header.size()) != 16'hFFFF) return 0;
        if (!same_bytes(sent_bytes, sent_at, out, out_at, 8)) return 0;
        if (sent_bytes[sent_at + 9] != out[out_at + 9]) return 0;
        return same_bytes(sent_bytes, sent_at + 12, out, out_at + 12, length - 12);
      end
      6: begin
        if (out[out_at + 7] != 8'(sent_bytes[sent_at + 7] - 1)) return 0;
        if (!same_bytes(sent_bytes, sent_at, out, out_at, 7)) return 0;
        return same_bytes(sent_bytes, sent_at + 8, out, out_at + 8, length - 8);
      end
      default: return 0;
    endcase
  endfunction

  function automatic string rewrite_error(tb_packet p, tb_frame f);
    byte unsigned in[$];
    byte unsigned out[$];
    in  = p.bytes;
    out = f.bytes;

    if (p.proto inside {PROTO_IPV4, PROTO_IPV6}) begin
      if (f.proto == p.proto && ip_rewritten(in, 0, out, 0)) return "";
      // access push: one label with S set and TTL 255 ahead of the rewritten packet
      if (f.proto == PROTO_MPLS && out.size() == in.size() + 4 && out[2][0] && out[3] == 8'd255
          && ip_rewritten(in, 0, out, 4)) begin
        if (p.expect_label >= 0 && int'({out[0], out[1], out[2][7:4]}) != p.expect_label)
          return $sformatf("pushed label %0d, expected %0d", {out[0], out[1], out[2][7:4]},
                           p.expect_label);
        return "";
      end
      return "IP packet damaged or not rewritten";
    end

    if (p.proto == PROTO_MPLS) begin
      // swap: TC and S kept, TTL less one, payload untouched
      if (f.proto == PROTO_MPLS && out.size() == in.size() && out[2][3:0] == in[2][3:0]
          && out[3] == 8'(in[3] - 1) && same_bytes(in, 4, out, 4, in.size() - 4)) begin
        if (p.expect_label >= 0 && int'({out[0], out[1], out[2][7:4]}) != p.expect_label)
          return $sformatf("swapped label %0d, expected %0d", {out[0], out[1], out[2][7:4]},
                           p.expect_label);
        return "";
      end
      // pop with S set: the inner IP packet, rewritten
      if (in[2][0] && f.proto != PROTO_MPLS && ip_rewritten(in, 4, out, 0)) return "";
      // pop with S clear: the next label takes the outer TTL less one
      if (!in[2][0] && f.proto == PROTO_MPLS && out.size() == in.size() - 4
          && out[3] == 8'(in[3] - 1) && same_bytes(in, 4, out, 0, 3)
          && same_bytes(in, 8, out, 4, in.size() - 8))
        return "";
      return "MPLS packet damaged or not rewritten";
    end
    return "frame for a packet of reserved protocol";
  endfunction

  function automatic void check_frame(tb_frame f);
    longint   key;
    tb_packet p;
    string    why;

    frames_checked++;
    key = tag_of(f.bytes);
    if (key < 0 || !sent_by_tag.exists(key)) begin
      tb_error($sformatf("downlink %0d beam %0d: %0d-byte frame that no demodulator sent",
                         f.port, f.beam, f.bytes.size()));
      return;
    end
    p = sent_by_tag[key];
    p.delivered++;
    p.out_ps = f.time_ps;
    if (p.delivered > 1) begin
      tb_error($sformatf("port %0d packet %0d forwarded %0d times", p.port, p.seq, p.delivered));
      return;
    end
    if (p.fault != FAULT_NONE) begin
      tb_error($sformatf("port %0d packet %0d with fault %s was forwarded", p.port, p.seq,
                         p.fault.name()));
      return;
    end
    if (p.dest_beam >= 0 && p.dest_beam != f.beam)
      tb_error($sformatf("port %0d packet %0d left on beam %0d, expected %0d", p.port, p.seq,
                         f.beam, p.dest_beam));
    if (p.enq_result > 0)
      tb_error($sformatf("port %0d packet %0d forwarded after admission result %0d", p.port,
                         p.seq, p.enq_result));
    why = rewrite_error(p, f);
    if (why != "") tb_error($sformatf("port %0d packet %0d: %s", p.port, p.seq, why));
    compare_model_frame(p, f);
  endfunction

  initial begin
    forever begin
      wait (rx_frames.size() > 0);
      check_frame(rx_frames.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // End of case
  // --------------------------------------------------------------------------
  function automatic void final_checks();
    int missing;
    int missing_shown;
    missing = 0;
    missing_shown = 0;
    foreach (sent_by_tag[key]) begin
      tb_packet p;
      p = sent_by_tag[key];
      if (p.expect_forward && !p.allow_drop && p.fault == FAULT_NONE && p.delivered == 0) begin
        missing++;
        if (missing_shown++ < 3)
          $display("  missing: port %0d packet %0d (%0d bytes, decision %0d/%0d, admission %0d)",
                   p.port, p.seq, p.length(), p.dec_action, p.dec_reason, p.enq_result);
      end
    end
    if (missing > 0) tb_error($sformatf("%0d expected packets never left a downlink", missing));
    if (expect_no_downlink_errors)
      for (int i = 0; i < 4; i++)
        if (mod_cut_frames[i] + (allow_downlink_aborts ? 0 : mod_aborts[i]) + mod_code_errors[i] > 0)
          tb_error($sformatf("downlink %0d sent %0d cut and %0d aborted frames and %0d code errors", i,
                             mod_cut_frames[i], mod_aborts[i], mod_code_errors[i]));
    if (u_spi.timing_errors > 0)
      tb_error($sformatf("%0d SPI MISO timing violations", u_spi.timing_errors));
    model_final();
  endfunction
