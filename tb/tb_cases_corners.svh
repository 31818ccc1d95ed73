// ============================================================================
// tb_cases_corners.svh — dequeue corners and lookup walks
// ============================================================================

`ifdef TB_NETLIST

  static task automatic case_engine_down_queued_op();     netlist_only(); endtask
  static task automatic case_engine_down_twice();         netlist_only(); endtask
  static task automatic case_engine_credit_stalled_port(); netlist_only(); endtask
  static task automatic case_engine_desc_err_chained();   netlist_only(); endtask
  static task automatic case_lookup_walk_ipv4();          netlist_only(); endtask
  static task automatic case_lookup_walk_ipv6();          netlist_only(); endtask
  static task automatic case_engine_sram_loss_held();     netlist_only(); endtask

`else

  // --------------------------------------------------------------------------
  // Downlink 1 taken down at a chosen core cycle
  // --------------------------------------------------------------------------
  // The link protocol cannot place a port going down to a cycle, and a port
  // takes at least 30 us to come back up through it. The synchronized
  // status bit of downlink 1 is therefore forced low in core_clk, which the
  // downlink's port state, the scheduler, the queue manager and the model
  // all follow. The transmit side and the link stay up, so a frame in
  // flight at a short down can still leave the port.
  localparam int CORNER_PORT   = 1;
  localparam int CORNER_ROUTE  = 1;
  localparam int CORNER_TRIALS = 12;
  localparam int FLUSH_WAIT_US = 60;

  static task automatic corner_port_pulse(input int low_cycles);
    force dut.u_core.u_downlink.g_port[1].port_up = 1'b0;
    core_cycles(low_cycles);
    release dut.u_core.u_downlink.g_port[1].port_up;
  endtask

  static function automatic bit corner_request();
    return dut.u_core.u_qm.deq_valid[CORNER_PORT] && dut.u_core.u_qm.deq_ready[CORNER_PORT];
  endfunction

  static bit corner_feeding;
  static int OTHER_CORNER_ROUTES[3] = '{0, 2, 3};

  // every uplink keeps a few packets queued, half of them for downlink 1
  static task automatic corner_feed();
    while (corner_feeding) begin
      for (int port = 0; port < 4; port++)
        if (tx_queue[port].size() < 3) begin
          tb_packet p;
          p = to_route(port, (pick(0, 1) == 0) ? CORNER_ROUTE : OTHER_CORNER_ROUTES[pick(0, 2)], pick(48, 400));
          if (p.dest_beam / 4 == CORNER_PORT) p.allow_drop = 1;
          send(p);
        end
      #200ns;
    end
  endtask

  static function automatic int first_flush_after(input int queue, input int cycle);
    foreach (ev_flush[i]) if (ev_flush[i].queue == queue && ev_flush[i].cycle >= cycle) return ev_flush[i].cycle;
    return -1;
  endfunction

  // Dequeue-done operations of a queue of the port that the queue manager
  // reports after the port went down, before and after that queue's flush.
  // A flushed queue is empty, so nothing of it can complete after its flush
  // until a new admission.
  static function automatic void late_dequeues(input int down_cycle, input int up_cycle,
                                               output int before_flush, output int after_flush);
    before_flush = 0;
    after_flush  = 0;
    foreach (ev_deq[i]) begin
      int flush_cycle;
      if (ev_deq[i].queue / (8 * 4) != CORNER_PORT || ev_deq[i].cycle <= down_cycle) continue;
      if (ev_deq[i].cycle > up_cycle) continue;
      flush_cycle = first_flush_after(ev_deq[i].queue, down_cycle);
      if (flush_cycle < 0 || ev_deq[i].cycle < flush_cycle) before_flush++;
      else if (!admitted_between(ev_deq[i].queue, flush_cycle, ev_deq[i].cycle)) after_flush++;
    end
  endfunction

  static function automatic bit admitted_between(input int queue, input int from_cycle, input int to_cycle);
    foreach (ev_enq[i])
      if (ev_enq[i].queue == queue && ev_enq[i].value == 0 && ev_enq[i].cycle > from_cycle
          && ev_enq[i].cycle < to_cycle)
        return 1;
    return 0;
  endfunction

  static task automatic corner_idle_checks();
    bit    taken[int];
    string report;
    int    faults, queue_pages;
    #10us;
    faults = check_page_ownership(taken, report, queue_pages);
    if (faults > 0) tb_error($sformatf("%0d page ownership faults: %s", faults, report));
    reg_expect({U_QM, REG_FREE_PAGES}, 32'(16384 - queue_pages), "free-page account after the drain");
    reg_expect({U_QM, REG_LINK_FREE}, 32'(16384 - queue_pages), "pages on the free chain after the drain");
  endtask

  // Each trial waits for a dequeue request of downlink 1, takes the port
  // down a swept number of cycles later, once or twice, and lets it up
  // again. Offsets of 4 to 48 cycles cover the request, the descriptor
  // round trip, the dequeue-done operation and the body reads.
  static task automatic corner_down_trials(input bit twice);
    int    accept_cycle, down_cycle, up_cycle, missing, offset;
    int    before_flush, after_flush, reached;
    string names, offsets, how;
    real   start;

    bring_up();
    write_routes(0);
    expect_no_downlink_errors = 0;
    corner_feeding = 1;
    fork
      corner_feed();
    join_none

    reached = 0;
    offsets = "";
    for (int trial = 0; trial < CORNER_TRIALS; trial++) begin
      offset = 4 + 4 * trial;
      start  = $realtime;
      while (!corner_request() && $realtime - start < 60000.0) @(posedge `TB_CORE_CLK);
      if (!corner_request()) begin
        tb_error($sformatf("trial %0d found no dequeue request of downlink %0d within 60 us", trial, CORNER_PORT));
        break;
      end
      accept_cycle = int'(`TB_CORE_TIME);
      core_cycles(offset);
      down_cycle = int'(`TB_CORE_TIME);

      // Two downs five cycles apart lie well inside one SRAM round trip. A
      // single down is held until every queue of the port has been flushed.
      if (twice) begin
        corner_port_pulse(2);
        core_cycles(3);
        corner_port_pulse(2);
      end else force dut.u_core.u_downlink.g_port[1].port_up = 1'b0;
      start = $realtime;
      do begin
        #1us;
        missing = unflushed_queues(CORNER_PORT, down_cycle, names);
      end while (missing > 0 && $realtime - start < FLUSH_WAIT_US * 1000.0);
      release dut.u_core.u_downlink.g_port[1].port_up;
      if (missing > 0)
        tb_error($sformatf("trial %0d (down %0d cycles after a request): %0d queues of downlink %0d not flushed in %0d us:%s",
                           trial, down_cycle - accept_cycle, missing, CORNER_PORT, FLUSH_WAIT_US, names));
      start = $realtime;
      while (!dn_port_up[CORNER_PORT] && $realtime - start < 2000.0) @(posedge `TB_CORE_CLK);
      up_cycle = int'(`TB_CORE_TIME);
      note($sformatf("trial %0d: down at %0d cycles after a request, flushed and up %0d cycles later",
                     trial, offset, up_cycle - down_cycle));
      late_dequeues(down_cycle, up_cycle, before_flush, after_flush);
      if (after_flush > 0)
        tb_error($sformatf("trial %0d (down %0d cycles after a request): %0d dequeues of a flushed queue of downlink %0d",
                           trial, down_cycle - accept_cycle, after_flush, CORNER_PORT));
      if (before_flush > 0) begin
        reached++;
        offsets = {offsets, $sformatf(" %0d", offset)};
      end
    end
    corner_feeding = 0;

    // A port that failed its trials is not driven further. The first error
    // stands as the verdict, so the packets still under way are let go.
    if (errors > 0) begin
      foreach (sent_by_tag[key]) sent_by_tag[key].allow_drop = 1;
      return;
    end

    // the port carries clean traffic again
    drain(300.0);
    for (int n = 0; n < 3; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, CORNER_ROUTE, pick(48, 1500)));
    drain(300.0);
    check_queue_order();
    void'(other_ports_clean(CORNER_PORT));
    corner_idle_checks();
    if (u_sram_a.unwritten_reads + u_sram_b.unwritten_reads > 0)
      tb_error($sformatf("%0d buffer reads of words never written", u_sram_a.unwritten_reads + u_sram_b.unwritten_reads));
    how = twice ? "twice within 7 cycles" : "once";
    pass_note = $sformatf("%0d trials of downlink %0d going down %s 4 to %0d cycles after a request; a dequeue done after the down at offsets%s; later traffic intact, pages on one chain",
                          CORNER_TRIALS, CORNER_PORT, how,
                          4 + 4 * (CORNER_TRIALS - 1), offsets == "" ? " none" : offsets);
    if (!twice && reached == 0)
      tb_error($sformatf("no trial saw a dequeue done of downlink %0d after the port went down, so the queued operation was not reached",
                         CORNER_PORT));
  endtask

  static task automatic case_engine_down_queued_op();
    corner_down_trials(0);
  endtask

  static task automatic case_engine_down_twice();
    corner_down_trials(1);
  endtask

  // --------------------------------------------------------------------------
  // Read credit with one port stopping and going again
  // --------------------------------------------------------------------------
  // Downlink 0 has a backlog of 1,500-byte records. While its modulator
  // drains at twice the link rate the frame FIFO stays full, so the port
  // holds words back on the dq interface with reads owed to it. While the
  // modulator stops, credit runs out and the port stops taking records.
  // Downlinks 1 to 3 carry 48-byte packets at 800 Mb/s throughout and must
  // keep 98 % of the offered rate in every phase.
  localparam int STALL_PHASES     = 2;
  localparam int STALL_BACKLOG    = 10;
  static int     STALL_PHASE_US[STALL_PHASES] = '{80, 30};

  static task automatic case_engine_credit_stalled_port();
    longint edges[STALL_PHASES + 1];
    int     held_before, held_in_run, run_us;
    tb_packet backlog[$];
    string  rates;

    bring_up();
    write_routes(0);
    fork
      watch_records();
    join_none
    // a backlog of long records from all four uplinks behind a stopped modulator
    mod_drain_mbps[0] = 0.0;
    for (int n = 0; n < STALL_BACKLOG; n++) begin
      backlog.push_back(to_route(n % 4, 0, 1500));
      send(backlog[n]);
    end
    wait_admitted(backlog, 100.0);

    run_us = STALL_PHASE_US.sum() + 10;
    tx_rate_pps[0] = PORT_MBPS * 1.0e6 / (8.0 * 1500.0);
    for (int port = 1; port < 4; port++) begin
      mod_drain_mbps[port] = LINK_MBPS;
      tx_rate_pps[port]    = offered_mpps(48) * 1.0e6;
    end
    for (int n = 0; n < int'(real'(run_us) * offered_mpps(48)); n++)
      for (int port = 1; port < 4; port++) send(to_route(port, port, 48));
    for (int n = 0; n < int'(real'(run_us) * PORT_MBPS / (8.0 * 1500.0)) + 1; n++) send(to_route(0, 0, 1500));
    #10us;

    held_in_run = 0;
    rates = "";
    for (int phase = 0; phase < STALL_PHASES; phase++) begin
      bit running;
      running = (phase % 2 == 0);
      mod_drain_mbps[0] = running ? 2.0 * LINK_MBPS : 0.0;
      held_before = held_back_cycles[0];
      edges[phase] = now_ps();
      note($sformatf("phase %0d: %0d long records wait", phase, long_backlog()));
      #(STALL_PHASE_US[phase] * 1us);
      if (running) held_in_run += held_back_cycles[0] - held_before;
    end
    edges[STALL_PHASES] = now_ps();
    mod_drain_mbps[0] = 2.0 * LINK_MBPS;

    for (int phase = 0; phase < STALL_PHASES; phase++) begin
      rates = {rates, " |"};
      for (int port = 1; port < 4; port++) begin
        int  frames, needed;
        real window_us;
        window_us = real'(edges[phase + 1] - edges[phase]) * 1.0e-6;
        frames    = frames_in_window(port, edges[phase], edges[phase + 1]);
        needed    = int'($floor(RATE_SHARE * offered_mpps(48) * window_us)) - 1;
        rates     = {rates, $sformatf(" %0.3f", real'(frames) / window_us)};
        if (frames < needed)
          tb_error($sformatf("downlink %0d sent %0d frames in %0.1f us with downlink 0 %s, below the %0d of %0.3f Mpps",
                             port, frames, window_us, (phase % 2 == 0) ? "running" : "stopped", needed,
                             RATE_SHARE * offered_mpps(48)));
      end
    end
    if (held_in_run == 0) tb_error("downlink 0 never held back a part-sent record while its modulator ran");
    drain(400.0);
    check_queue_order();
    void'(other_ports_clean(-1));
    check_buffers_held();
    if (u_sram_a.unwritten_reads + u_sram_b.unwritten_reads > 0)
      tb_error($sformatf("%0d buffer reads of words never written", u_sram_a.unwritten_reads + u_sram_b.unwritten_reads));
    pass_note = $sformatf("downlinks 1 to 3 carried Mpps%s over %0d phases of downlink 0 running and stopped, a record held back for %0d cycles",
                          rates, STALL_PHASES, held_in_run);
  endtask

  // --------------------------------------------------------------------------
  // Descriptor error on a record chained to the one before it
  // --------------------------------------------------------------------------
  // Six records of queue 80 wait behind a full beam buffer. The error is
  // planted in the third or a later one, so the records before it are
  // dequeued in a row from the same queue, and its request follows a
  // record of its own queue that left cleanly.
  static task automatic case_engine_desc_err_chained();
    tb_packet    marker, held[$];
    logic [31:0] desc_ecc, aborts_before, aborts_after;
    int          start_cycle, flushed, marker_index;

    bring_up();
    write_routes(0);
    reg_r({U_DOWNLINK + 16'd2, REG_DN_ABORTS}, aborts_before);
    start_cycle = int'(`TB_CORE_TIME);

    mod_drain_mbps[2] = 0.0;
    for (int n = 0; n < 7; n++) send(to_route(n % 4, 2, 1000));
    drain(100.0);
    for (int n = 0; n < 6; n++) begin
      held.push_back(to_route(1, 2, pick(100, 200)));
      send(held[n]);
    end
    wait_admitted(held, 100.0);
    #5us;
    marker = plant_double_error(held[2:4], 3);
    if (marker == null) return;
    marker_index = -1;
    foreach (held[i]) begin
      if (held[i] == marker) marker_index = i;
      if (marker_index >= 0 && i > marker_index) held[i].allow_drop = 1;
    end
    expect_no_downlink_errors = 0;

    mod_drain_mbps[2] = LINK_MBPS;
    for (int waited = 0; waited < 200 && flushes_after(marker.expect_queue, start_cycle) == 0; waited++) #1us;
    drain(200.0);
    for (int port = 0; port < 4; port++) send(to_route(port, 2, 200));
    drain(200.0);

    for (int i = 0; i < marker_index; i++)
      if (held[i].delivered == 0) tb_error($sformatf("record %0d of queue 80, ahead of the bad one, was not delivered", i));
    if (marker.delivered > 0) tb_error("the record with a double-error descriptor was forwarded");
    flushed = 0;
    foreach (ev_flush[i])
      if (ev_flush[i].cycle >= start_cycle) begin
        flushed++;
        if (ev_flush[i].queue != marker.expect_queue)
          tb_error($sformatf("queue %0d flushed, only queue %0d had a bad descriptor", ev_flush[i].queue,
                             marker.expect_queue));
      end
    if (flushed != 1) tb_error($sformatf("%0d flushes for one descriptor error", flushed));
    check_queue_order();
    void'(other_ports_clean(2));
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    if (desc_ecc != 32'h0001_0000)
      tb_error($sformatf("DESC_ECC reads 0x%08h after one uncorrectable descriptor, expected 0x00010000", desc_ecc));
    reg_r({U_DOWNLINK + 16'd2, REG_DN_ABORTS}, aborts_after);
    if (aborts_after - aborts_before != 1)
      tb_error($sformatf("downlink 2 abort count rose by %0d for one descriptor error", aborts_after - aborts_before));
    pass_note = $sformatf("descriptor error on record %0d of 6 in a row of queue 80: %0d before it delivered, queue flushed once, DESC_ECC 0x%08h",
                          marker_index, marker_index, desc_ecc);
  endtask

  // --------------------------------------------------------------------------
  // Lookup walks through every separator level
  // --------------------------------------------------------------------------
  // The table holds one routed leaf word L = words / 2 with eight keys
  // e0 < ... < e7, the first at the root's separator, and the last word of
  // the table holds eight copies of e7, as the words between would. Every
  // leaf word left of L stays zero, the unrouted interval below e0. Every
  // separator of the root's right subtree is then e7, and only those on the
  // walks of the test addresses are written: the root (e0), the path from
  // the root's right child down to L and the rightmost path. An address in
  // [e0, e7) turns right at the root and left at every level below it, and
  // an address from e7 up turns right at every level, exactly on the
  // separator at e7. A wrong turn at any level ends in a zero word, a miss.
  typedef struct {
    logic [127:0] key;
    int           next_hop;   // 0: invalid
  } walk_entry_t;

  static logic [127:0] walk_separator[int];
  static walk_entry_t  walk_leaf[8];
  static int           walk_levels, walk_word;

  static function automatic int walk_words();
    return 1 << walk_levels;
  endfunction

  // next hop that the walk of specification section 6.1 gives, or 0, and
  // the turn at each level: 0 left, 1 right, 2 exactly on the separator
  static function automatic int walk_expect(input logic [127:0] address, ref int turns[$]);
    int node, word, found;
    node = 1;
    turns.delete();
    for (int level = 0; level < walk_levels; level++) begin
      logic [127:0] separator;
      separator = walk_separator.exists(node) ? walk_separator[node] : '0;
      if (separator == 0) turns.push_back(-1);
      else turns.push_back(address == separator ? 2 : (address > separator ? 1 : 0));
      node = 2 * node + ((address >= separator) ? 1 : 0);
    end
    word = node - walk_words();
    if (word == walk_words() - 1) return walk_leaf[7].next_hop;
    if (word != walk_word) return 0;
    found = -1;
    for (int i = 0; i < 8; i++) if (walk_leaf[i].key <= address) found = i;
    return (found < 0) ? walk_leaf[0].next_hop : walk_leaf[found].next_hop;
  endfunction

  static task automatic write_leaf(input bit ipv6, input int word, input logic [1151:0] bits, input int count);
    logic [31:0] words[$];
    for (int k = 0; k < count; k++) words.push_back(words_of(bits, k));
    u_spi.table_write(U_LOOKUP, ipv6 ? TID_V6_LEAF : TID_V4_LEAF, word, words);
  endtask

  static task automatic walk_tables(input bit ipv6, input logic [127:0] keys[8], input int hops[8]);
    logic [1151:0] bits;
    logic [31:0]   words[$];
    int            key_bits, entry_bits, node_words, leaf_words;

    walk_levels = ipv6 ? 9 : 11;
    walk_word   = walk_words() / 2;
    key_bits    = ipv6 ? 128 : 32;
    entry_bits  = key_bits + 13;
    node_words  = key_bits / 32;
    leaf_words  = (8 * entry_bits + 31) / 32;
    walk_separator.delete();

    // root, the left path under its right child, the rightmost path
    walk_separator[1] = keys[0];
    for (int depth = 1; depth < walk_levels; depth++) begin
      walk_separator[3 << (depth - 1)]     = keys[7];
      walk_separator[(2 << depth) - 1]     = keys[7];
    end

    write_next_hops();
    foreach (walk_separator[node]) begin
      bits = '0;
      bits[127:0] = walk_separator[node];
      words.delete();
      for (int k = 0; k < node_words; k++) words.push_back(words_of(bits, k));
      u_spi.table_write(U_LOOKUP, ipv6 ? TID_V6_NODE : TID_V4_NODE, node, words);
    end
    bits = '0;
    for (int e = 0; e < 8; e++) begin
      logic [12:0] result;
      walk_leaf[e].key      = keys[e];
      walk_leaf[e].next_hop = hops[e];
      result = (hops[e] > 0) ? {1'b1, 12'(hops[e])} : 13'h0;
      if (ipv6) bits[141 * e +: 141] = {result, keys[e]};
      else bits[45 * e +: 45] = {result, keys[e][31:0]};
    end
    write_leaf(ipv6, walk_word, bits, leaf_words);

    bits = '0;
    for (int e = 0; e < 8; e++)
      if (ipv6) bits[141 * e +: 141] = {1'b1, 12'(hops[7]), keys[7]};
      else bits[45 * e +: 45] = {1'b1, 12'(hops[7]), keys[7][31:0]};
    write_leaf(ipv6, walk_words() - 1, bits, leaf_words);
    u_spi.table_sync(U_LOOKUP);
    note($sformatf("%0d separators and leaf words %0d and %0d written", walk_separator.num(), walk_word,
                   walk_words() - 1));
  endtask

  // each side of the root separator, of e7 and of every leaf key, and the
  // two ends of the address space
  static function automatic void walk_addresses(input logic [127:0] keys[8], input int key_bits,
                                                ref logic [127:0] addresses[$]);
    logic [127:0] top;
    top = (key_bits == 128) ? '1 : {96'h0, 32'hFFFF_FFFF};
    addresses.delete();
    addresses.push_back('0);
    addresses.push_back(top);
    for (int e = 0; e < 8; e++) begin
      addresses.push_back(keys[e] - 1);
      addresses.push_back(keys[e]);
      addresses.push_back(keys[e] + 1);
    end
  endfunction

  static task automatic lookup_walk(input bit ipv6);
    logic [127:0] keys[8], addresses[$];
    int           hops[8] = '{1, 2, 0, 3, 4, 1, 2, 3};
    int           turns[$], seen[int], hits, misses, port;
    string        levels;
    tb_packet     sent[$];

    if (VARIANT != 0) begin
      tb_error("the route tables exist in the access variant only");
      return;
    end
    if (ipv6)
      keys = '{128'h8000_0000_0000_0000_0000_0000_0000_0000, 128'h9000_0000_0000_0000_0000_0000_0000_0000,
               128'hA001_0DB8_0000_0000_0000_0000_0000_0000, 128'hA001_0DB8_0000_0001_0000_0000_0000_0000,
               128'hA001_0DB8_0000_0001_0000_0000_0000_0100, 128'hC000_0000_0000_0000_0000_0000_0000_0000,
               128'hFE80_0000_0000_0000_0000_0000_0000_0000, 128'hFF00_0000_0000_0000_0000_0000_0000_0000};
    else
      keys = '{128'h8000_0000, 128'h8040_0000, 128'h8100_0000, 128'h8100_0100,
               128'h9C00_0000, 128'hA000_0000, 128'hC0A8_0000, 128'hC0A9_0000};

    bring_up();
    walk_tables(ipv6, keys, hops);
    walk_addresses(keys, ipv6 ? 128 : 32, addresses);

    // every level must turn both ways against a written separator, and
    // meet an address exactly on one
    hits   = 0;
    misses = 0;
    port   = 0;
    foreach (addresses[i]) begin
      tb_packet p;
      int       next_hop;
      next_hop = walk_expect(addresses[i], turns);
      foreach (turns[level]) if (turns[level] >= 0) seen[4 * level + turns[level]] = 1;
      if (ipv6) p = make_ipv6(port, seq_next[port]++, 96, addresses[i], 0, 64, 17, case_tag);
      else p = make_ipv4(port, seq_next[port]++, 64, addresses[i][31:0], 0, 64, case_tag);
      if (next_hop > 0) begin
        p.expect_forward = 1;
        p.expect_action  = 0;
        p.dest_beam      = BEAM_OF_NH[next_hop];
        p.expect_queue   = 8 * p.dest_beam;
        p.expect_label   = 1000 + next_hop;
        hits++;
      end else begin
        p.expect_action = 1;
        p.expect_reason = 3;
        misses++;
      end
      send(p);
      sent.push_back(p);
      port = (port + 1) % 4;
    end
    levels = "";
    for (int level = 0; level < walk_levels; level++)
      if (!seen.exists(4 * level) || !seen.exists(4 * level + 2))
        levels = {levels, $sformatf(" %0d", level)};
    if (levels != "") tb_error($sformatf("the test addresses miss a turn at levels%s", levels));

    drain(100.0);
    foreach (sent[i])
      if (sent[i].dec_action < 0) tb_error($sformatf("no decision for the packet to address %0h", addresses[i]));
    pass_note = $sformatf("%s: %0d addresses through %0d levels, both turns and an equal key at each, %0d hits and %0d misses as the walk gives",
                          ipv6 ? "IPv6" : "IPv4", addresses.size(), walk_levels, hits, misses);
  endtask

  static task automatic case_lookup_walk_ipv4();
    lookup_walk(0);
  endtask

  static task automatic case_lookup_walk_ipv6();
    lookup_walk(1);
  endtask


  // --------------------------------------------------------------------------
  // SRAM-domain reset while downlinks hold dequeue requests
  // --------------------------------------------------------------------------
  // Long records on every port keep each port's next request waiting at
  // the queue manager. The SRAM domain is reset while at least two ports
  // hold one. A held request was decided before the re-initialization
  // flushed its queue, so it is answered with a desc_err word and no read,
  // and no queue is flushed twice or counts a descriptor error.
  localparam int HELD_PORTS_NEEDED = 2;

  static function automatic int requests_held();
    int count;
    count = 0;
    for (int port = 0; port < 4; port++)
      if (dut.u_core.u_qm.deq_valid[port] && !dut.u_core.u_qm.deq_ready[port]) count++;
    return count;
  endfunction

  static task automatic case_engine_sram_loss_held();
    int          held, reset_cycle, flushes[int];
    logic [31:0] desc_ecc;
    string       twice;
    real         start;

    bring_up();
    write_routes(0);
    for (int n = 0; n < 3; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        p = to_route(port, port, 1500);
        p.allow_drop = 1;
        send(p);
      end
    allow_downlink_aborts = 1;

    start = $realtime;
    held  = 0;
    while (held < HELD_PORTS_NEEDED && $realtime - start < 60000.0) begin
      @(posedge `TB_CORE_CLK);
      held = requests_held();
    end
    if (held < HELD_PORTS_NEEDED) begin
      tb_error($sformatf("never more than %0d downlinks held a dequeue request at once", held));
      return;
    end
    reset_cycle = int'(`TB_CORE_TIME);
`ifdef TB_HAVE_SRAM_CTRL
    `TB_HOLD_RESET(dut.u_core.u_sram.sram_rst, dut.u_core.u_sram.sram_clk, 2000.0)
`else
    tb_error("sram_ctrl unit missing, SRAM reset not applied");
`endif

    // every port serves new records of its queues after the reset
    for (int n = 0; n < 3; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, port, pick(48, 600)));
    drain(300.0);
    check_queue_order();

    foreach (ev_flush[i]) if (ev_flush[i].cycle >= reset_cycle) flushes[ev_flush[i].queue]++;
    twice = "";
    foreach (flushes[queue]) if (flushes[queue] > 1) twice = {twice, $sformatf(" %0d", queue)};
    if (twice != "") tb_error($sformatf("queues flushed more than once after the SRAM reset:%s", twice));
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    if (desc_ecc != 0) tb_error($sformatf("DESC_ECC reads 0x%08h after the SRAM reset, no descriptor was upset", desc_ecc));
    pass_note = $sformatf("SRAM reset with %0d downlinks holding a request, one flush per queue, every later record delivered",
                          held);
  endtask

`endif

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  static task automatic run_corner_case(input string name);
    case (name)
      "engine_down_queued_op":      case_engine_down_queued_op();
      "engine_down_twice":          case_engine_down_twice();
      "engine_credit_stalled_port": case_engine_credit_stalled_port();
      "engine_desc_err_chained":    case_engine_desc_err_chained();
      "lookup_walk_ipv4":           case_lookup_walk_ipv4();
      "lookup_walk_ipv6":           case_lookup_walk_ipv6();
      "engine_sram_loss_held":      case_engine_sram_loss_held();
      default:                      run_queue_case(name);
    endcase
  endtask
