// ============================================================================
// tb_cases_queues.svh — queue spread, page changes and the QM table window
// ============================================================================

`ifdef TB_NETLIST

  static task automatic case_engine_rate_spread();      netlist_only(); endtask
  static task automatic case_engine_page_change_down();  netlist_only(); endtask
  static task automatic case_qm_window_tables();         netlist_only(); endtask
  static task automatic case_qm_window_counter_ecc();    netlist_only(); endtask

`else

  // --------------------------------------------------------------------------
  // Sixteen beams in turn from every uplink
  // --------------------------------------------------------------------------
  // Beam b is reached through next hop b + 1 (access, 10.b.0.0/16) or label
  // 110 + b (transit, swapped to 300 + b).
  localparam int SPREAD_LABEL = 110;

  // Each uplink takes the beams in the order 0, 4, 8, 12, 1, 5, ... so that
  // consecutive packets go to different downlinks, and uplink u starts u
  // places along, so the four uplinks never aim at one downlink together.
  static function automatic int spread_beam(input int position, input int beams_per_port);
    int step;
    step = position % (4 * beams_per_port);
    return 4 * (step % 4) + step / 4;
  endfunction

  // The IPv4 table is two leaf words below a root separator of 10.8.0.0,
  // eight ranges each, because one leaf word holds eight entries.
  static task automatic write_spread_routes();
    logic [31:0]   words[$];
    logic [1151:0] leaf;

    if (VARIANT == 1) begin
      for (int beam = 0; beam < 16; beam++) begin
        logic [37:0] entry;
        entry = {1'b1, 2'd0, 4'(beam), 11'(beam + 1), 20'(300 + beam)};
        words = '{entry[31:0], {26'h0, entry[37:32]}};
        u_spi.table_write(U_LOOKUP, TID_LABEL_B, SPREAD_LABEL + beam, words);
      end
      u_spi.table_sync(U_LOOKUP);
      return;
    end

    for (int beam = 0; beam < 16; beam++) begin
      words = '{{7'h0, 1'b1, 4'(beam), 20'(2000 + beam)}};
      u_spi.table_write(U_LOOKUP, TID_NEXTHOP, beam + 1, words);
    end
    for (int half = 0; half < 2; half++) begin
      leaf = '0;
      for (int e = 0; e < 8; e++)
        leaf[45 * e +: 45] = {1'b1, 12'(8 * half + e + 1), 8'd10, 8'(8 * half + e), 16'h0};
      words.delete();
      for (int k = 0; k < 12; k++) words.push_back(words_of(leaf, k));
      u_spi.table_write(U_LOOKUP, TID_V4_LEAF, 1024 * half + 1023, words);
    end
    words = '{32'h0A08_0000};
    u_spi.table_write(U_LOOKUP, TID_V4_NODE, 1, words);
    u_spi.table_sync(U_LOOKUP);
  endtask

  // DSCP 8 (access) and TC 1 (transit) select class 1; quanta stay at reset
  static task automatic spread_class_maps();
    for (int c = 1; c < 4; c++) reg_w({U_INGRESS, REG_DSCP_MAP + 16'(4 * c)}, 32'(c));
    reg_w({U_INGRESS, REG_TC_MAP}, 32'h3210);
  endtask

  static function automatic tb_packet spread_packet(input int port, input int beam, input int length,
                                                    input int class_index);
    tb_packet p;
    if (VARIANT == 0) begin
      p = make_ipv4(port, seq_next[port]++, length, {8'd10, 8'(beam), 8'(port), 8'(length)},
                    8 * class_index, 64, case_tag);
      p.expect_label = 2000 + beam;
    end else begin
      p = make_mpls(port, seq_next[port]++, length, SPREAD_LABEL + beam, class_index, 64,
                    {8'd10, 8'd0, 8'd1, 8'(port)}, 64, case_tag);
      p.expect_label = 300 + beam;
    end
    p.expect_action  = 0;
    p.expect_forward = 1;
    p.dest_beam      = beam;
    p.expect_queue   = 8 * beam + class_index;
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // Full rate spread over the beams of every downlink
  // --------------------------------------------------------------------------
  // Every uplink sends 48-byte packets at 800 Mb/s, a quarter of them to
  // each downlink, so each downlink is offered 2.083 Mpps over its four
  // beams (52-byte frames after the access push). The modulators free every
  // frame as it arrives. Each downlink must carry 98 % of the offered rate
  // while the load lasts and send its last packet within SPREAD_DRAIN_US of
  // the last one sent to it. The backlog of a downlink at time t is the
  // number of its packets sent by t less those delivered by t.
  localparam int  SPREAD_SIZE       = 48;
  localparam real SPREAD_DRAIN_US   = 20.0;
  localparam real SPREAD_SETTLE_US  = 20.0;
  localparam real FREE_AT_ONCE_MBPS = 1.0e6;

  static function automatic int spread_backlog(input int downlink, input longint at_ps);
    int count;
    count = 0;
    foreach (sent_by_tag[key]) begin
      tb_packet p;
      p = sent_by_tag[key];
      if (p.dest_beam / 4 != downlink || p.sent_ps > at_ps) continue;
      if (p.delivered == 0 || p.out_ps > at_ps) count++;
    end
    return count;
  endfunction

  static task automatic case_engine_rate_spread();
    int       run_us, size, beams_per_port, per_uplink, count[4], out[4];
    bit       random_classes;
    string    classes;
    longint   load_from_ps, load_to_ps, last_sent_ps[4], last_out_ps[4];
    real      latency_max[4];

    if (!$value$plusargs("run_us=%d", run_us)) run_us = 500;
    if (!$value$plusargs("beams=%d", beams_per_port)) beams_per_port = 4;
    if (!$value$plusargs("classes=%s", classes)) classes = "1";
    if (beams_per_port < 1 || beams_per_port > 4 || !(classes inside {"1", "random"})) begin
      tb_error($sformatf("beams=%0d classes=%s: beams takes 1 to 4, classes 1 or random", beams_per_port,
                         classes));
      return;
    end
    random_classes = classes == "random";
    size = SPREAD_SIZE;

    bring_up();
    write_spread_routes();
    spread_class_maps();
    per_uplink = int'(real'(run_us) * offered_mpps(size));
    for (int port = 0; port < 4; port++) begin
      tx_rate_pps[port]    = offered_mpps(size) * 1.0e6;
      mod_drain_mbps[port] = FREE_AT_ONCE_MBPS;
      count[port] = 0; out[port] = 0; last_sent_ps[port] = 0; last_out_ps[port] = 0;
      latency_max[port] = 0.0;
    end
    for (int n = 0; n < per_uplink; n++)
      for (int port = 0; port < 4; port++)
        send(spread_packet(port, spread_beam(n + port, beams_per_port), size,
                           random_classes ? pick(0, 3) : 1));

    drain(real'(run_us) + 400.0);

    // load window, from the settle time to the last uplink frame
    load_from_ps = 0;
    load_to_ps   = 0;
    foreach (sent_by_tag[key]) begin
      tb_packet p;
      int       downlink;
      p = sent_by_tag[key];
      downlink = p.dest_beam / 4;
      if (load_from_ps == 0 || p.sent_ps < load_from_ps) load_from_ps = p.sent_ps;
      if (p.sent_ps > load_to_ps) load_to_ps = p.sent_ps;
      count[downlink]++;
      if (p.sent_ps > last_sent_ps[downlink]) last_sent_ps[downlink] = p.sent_ps;
      if (p.delivered == 0) continue;
      if (p.out_ps > last_out_ps[downlink]) last_out_ps[downlink] = p.out_ps;
      if (real'(p.out_ps - p.sent_ps) / 1.0e6 > latency_max[downlink])
        latency_max[downlink] = real'(p.out_ps - p.sent_ps) / 1.0e6;
    end
    load_from_ps += longint'(SPREAD_SETTLE_US * 1.0e6);

    for (int downlink = 0; downlink < 4; downlink++) begin
      int  delivered, early, late;
      real mpps, drain_us;
      delivered = 0;
      foreach (sent_by_tag[key])
        if (sent_by_tag[key].dest_beam / 4 == downlink && sent_by_tag[key].delivered > 0) delivered++;
      out[downlink] = frames_in_window(downlink, load_from_ps, load_to_ps);
      mpps     = real'(out[downlink]) / (real'(load_to_ps - load_from_ps) * 1.0e-6);
      drain_us = real'(last_out_ps[downlink] - last_sent_ps[downlink]) / 1.0e6;
      early    = spread_backlog(downlink, load_from_ps);
      late     = spread_backlog(downlink, load_to_ps);
      $display("REPORT downlink %0d: %0d beam(s), classes %s, sent %0d, out %0d, %0.3f Mpps of %0.3f offered, backlog %0d at %0.0f us and %0d at %0.0f us, last out %0.2f us after last sent, latency max %0.2f us",
               downlink, beams_per_port, classes, count[downlink], delivered, mpps, offered_mpps(size),
               early, real'(load_from_ps) / 1.0e6, late, real'(load_to_ps) / 1.0e6, drain_us,
               latency_max[downlink]);
      if (delivered < count[downlink])
        tb_error($sformatf("downlink %0d delivered %0d of %0d packets", downlink, delivered, count[downlink]));
      if (mpps < RATE_SHARE * offered_mpps(size))
        tb_error($sformatf("downlink %0d carried %0.3f Mpps over %0d beam(s) while %0.3f were offered, below %0.3f",
                           downlink, mpps, beams_per_port, offered_mpps(size), RATE_SHARE * offered_mpps(size)));
      if (drain_us > SPREAD_DRAIN_US)
        tb_error($sformatf("downlink %0d sent its last packet %0.2f us after the last one sent to it, past %0.0f us (backlog %0d at %0.0f us, %0d at %0.0f us)",
                           downlink, drain_us, SPREAD_DRAIN_US, early, real'(load_from_ps) / 1.0e6, late,
                           real'(load_to_ps) / 1.0e6));
    end
    check_buffers_held();
    pass_note = $sformatf("%0d-byte packets at 800 Mb/s per uplink, %0d beam(s) a downlink: every downlink kept %0.0f %% of %0.3f Mpps and drained within %0.0f us",
                          size, beams_per_port, 100.0 * RATE_SHARE, offered_mpps(size), SPREAD_DRAIN_US);
  endtask

  // --------------------------------------------------------------------------
  // Downlinks reset at every cycle of a page change
  // --------------------------------------------------------------------------
  // Trial k resets tx_sclk, as CONTROL[2] does, k core cycles after the
  // reader of downlink 1 posts the link read of a page change. The port
  // state reaches the engine a fixed number of cycles after the reset, so
  // the sweep meets every cycle from the link read to the head write. A
  // forced port_up would leave the transmit side running, and a record cut
  // in the rewrite stage would then never end.
  localparam int  PAGE_DOWN_PORT    = 1;
  localparam int  PAGE_DOWN_OFFSETS = 24;
  localparam int  FREE_PAGES_IDLE   = 16256;
  localparam real TX_RESET_NS       = 64.0 * 1000.0 / 140.0;

  // a transit reset flushes 128 queues one at a time
  localparam real FLUSH_LIMIT_US    = 300.0;

  static bit page_feeding;

  static task automatic page_change_feed();
    while (page_feeding) begin
      for (int port = 0; port < 4; port++)
        if (tx_queue[port].size() < 3) begin
          tb_packet p;
          if (pick(0, 1) == 0) p = spread_packet(port, 4 * PAGE_DOWN_PORT + pick(0, 1), pick(600, 1500), 0);
          else p = spread_packet(port, 4 * (PAGE_DOWN_PORT + pick(1, 3)) % 16 + pick(0, 3), pick(48, 600), 0);
          // every downlink goes down with the reset
          p.allow_drop = 1;
          send(p);
        end
      #200ns;
    end
  endtask

  // both counts read twice, 20 us apart, until they stand still
  static task automatic settled_free_counts(output logic [31:0] free_pages, output logic [31:0] link_free);
    logic [31:0] free_before, link_before;
    reg_r({U_QM, REG_FREE_PAGES}, free_pages);
    reg_r({U_QM, REG_LINK_FREE}, link_free);
    for (int tries = 0; tries < 20; tries++) begin
      free_before = free_pages;
      link_before = link_free;
      #20us;
      reg_r({U_QM, REG_FREE_PAGES}, free_pages);
      reg_r({U_QM, REG_LINK_FREE}, link_free);
      if (free_pages == free_before && link_free == link_before) return;
    end
    tb_error($sformatf("FREE_PAGES and LINK_FREE still changing 400 us after the traffic stopped (%0d and %0d)",
                       free_pages, link_free));
  endtask

  static task automatic case_engine_page_change_down();
    int          posted_cycle, down_cycle, missing, queue_pages, faults;
    logic [31:0] free_pages, link_free;
    bit          taken[int];
    string       names, report, phases;
    int          phase_trials[string];
    real         start;
    bit          posted, was_waiting;
    int          first_offset, offsets;

    bring_up();
    write_spread_routes();
    expect_no_downlink_errors = 0;
    page_feeding = 1;
    fork
      page_change_feed();
    join_none

    if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = 0;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = PAGE_DOWN_OFFSETS;
    for (int offset = first_offset; offset < first_offset + offsets; offset++) begin
      string phase;

      // a link read of downlink 1, posted in this cycle
      start  = $realtime;
      posted = 0;
      was_waiting = dut.u_core.u_qm.u_engine.next_wait[PAGE_DOWN_PORT];
      while (!posted && $realtime - start < 100000.0) begin
        @(posedge `TB_CORE_CLK);
        posted = dut.u_core.u_qm.u_engine.next_wait[PAGE_DOWN_PORT] && !was_waiting;
        was_waiting = dut.u_core.u_qm.u_engine.next_wait[PAGE_DOWN_PORT];
      end
      if (!posted) begin
        tb_error($sformatf("offset %0d: downlink %0d posted no link read within 100 us (port up %0b, engine phase %s, %0d frames out)",
                           offset, PAGE_DOWN_PORT, dn_port_up[PAGE_DOWN_PORT],
                           dut.u_core.u_qm.u_engine.phase[PAGE_DOWN_PORT].name(),
                           frames_in_window(PAGE_DOWN_PORT, now_ps() - 100000000, now_ps())));
        break;
      end
      posted_cycle = int'(`TB_CORE_TIME);
      core_cycles(offset);

      down_cycle = int'(`TB_CORE_TIME);
      fork
        hold_tx_reset(TX_RESET_NS);
      join_none
      phase = "";
      for (int waited = 0; waited < 32 && phase == ""; waited++) begin
        @(negedge `TB_CORE_CLK);
        if (dut.u_core.u_qm.u_engine.reset_port[PAGE_DOWN_PORT])
          phase = dut.u_core.u_qm.u_engine.phase[PAGE_DOWN_PORT].name();
      end
      if (phase == "") phase = "none";
      phase_trials[phase]++;

      start = $realtime;
      do begin
        #1us;
        missing = unflushed_queues(PAGE_DOWN_PORT, down_cycle, names);
      end while (missing > 0 && $realtime - start < FLUSH_LIMIT_US * 1000.0);
      if (missing > 0) begin
        string flushed;
        flushed = "";
        for (int port = 0; port < 4; port++) begin
          int count, last;
          count = 0;
          last  = 0;
          foreach (ev_flush[i])
            if (ev_flush[i].cycle >= down_cycle && ev_flush[i].queue / 32 == port) begin
              count++;
              last = ev_flush[i].cycle;
            end
          flushed = {flushed, $sformatf(" %0d (last %0d cycles after the reset, port up %0b)", count,
                                        last > 0 ? last - down_cycle : 0, dn_port_up[port])};
        end
        tb_error($sformatf("offset %0d: %0d queues of downlink %0d not flushed in %0.0f us:%s; flushes per downlink:%s",
                           offset, missing, PAGE_DOWN_PORT, FLUSH_LIMIT_US, names, flushed));
        break;
      end
      wait_links(300.0);
      note($sformatf("offset %0d: link read posted at cycle %0d, port down in engine phase %s, flushed and up again",
                     offset, posted_cycle, phase));
    end
    page_feeding = 0;

    phases = "";
    foreach (phase_trials[name]) phases = {phases, $sformatf(" %s %0d", name, phase_trials[name])};
    drain(400.0);
    settled_free_counts(free_pages, link_free);
    faults = check_page_ownership(taken, report, queue_pages);
    $display("REPORT page change downs: FREE_PAGES %0d, LINK_FREE %0d, pages on queue chains %0d, ownership faults %0d, phases at the down:%s",
             free_pages, link_free, queue_pages, faults, phases);
    if (faults > 0) tb_error($sformatf("%0d page ownership faults: %s", faults, report));
    if (link_free != free_pages)
      tb_error($sformatf("idle after %0d downs: LINK_FREE %0d differs from FREE_PAGES %0d", offsets,
                         link_free, free_pages));
    if (free_pages > FREE_PAGES_IDLE || link_free > FREE_PAGES_IDLE)
      tb_error($sformatf("idle after %0d downs: FREE_PAGES %0d and LINK_FREE %0d, more than the %0d pages not owned by a queue",
                         offsets, free_pages, link_free, FREE_PAGES_IDLE));
    if (free_pages != 32'(16384 - queue_pages))
      tb_error($sformatf("FREE_PAGES %0d, but %0d pages are on queue chains", free_pages, queue_pages));
    pass_note = $sformatf("downlink %0d down at offsets %0d to %0d after a link read (phases:%s); idle with FREE_PAGES = LINK_FREE = %0d, every page on one chain",
                          PAGE_DOWN_PORT, first_offset, first_offset + offsets - 1, phases, free_pages);
  endtask

  // --------------------------------------------------------------------------
  // Queue-manager table window
  // --------------------------------------------------------------------------
  localparam int          TID_QCOUNT       = 8'h61;
  localparam int          TID_QLINK        = 8'h64;
  localparam int          TID_QHEAD        = 8'h65;
  localparam int          TID_QTAIL        = 8'h66;
  localparam int          WINDOW_CMD_WRITE = 1;
  localparam int          WINDOW_CMD_READ  = 2;
  localparam logic [15:0] REG_COUNT_ECC    = 16'h0228;

  static task automatic window_load(input logic [31:0] words[4]);
    for (int k = 0; k < 4; k++) reg_w({U_QM, 16'h0100 + 16'(4 * k)}, words[k]);
  endtask

  static task automatic window_command(input int table_id, input int index, input int command,
                                       output logic [31:0] status);
    reg_w({U_QM, 16'h0000}, 32'(table_id));
    reg_w({U_QM, 16'h0004}, 32'(index));
    reg_w({U_QM, 16'h0008}, 32'(command));
    u_spi.table_wait(U_QM, status);
    u_spi.forget_selects();
  endtask

  static task automatic window_unchanged(input string what, input logic [31:0] loaded[4]);
    logic [31:0] seen;
    for (int k = 0; k < 4; k++) begin
      reg_r({U_QM, 16'h0100 + 16'(4 * k)}, seen);
      if (seen != loaded[k])
        tb_error($sformatf("%s: TBL_DATA[%0d] reads 0x%08h after the command, loaded 0x%08h", what, k, seen, loaded[k]));
    end
  endtask

  // a command that must be ignored leaves every data word as loaded
  static task automatic window_ignored(input string what, input int table_id, input int index, input int command);
    logic [31:0] loaded[4], status;
    loaded = '{32'hA5C3_0F01 + 32'(index), 32'h5A3C_F0E2, 32'hC33C_A55A, 32'h0FF0_1EE1};
    if (command == WINDOW_CMD_WRITE) loaded[0] = 32'h005A_5A5A;
    window_load(loaded);
    window_command(table_id, index, command, status);
    window_unchanged(what, loaded);
  endtask

  // The expected words are loaded ahead of the read, so the model, which
  // does not follow these tables, expects what a correct window returns.
  static task automatic window_value(input string what, input int table_id, input int index,
                                     input logic [31:0] expected[4]);
    logic [31:0] status;
    window_load(expected);
    window_command(table_id, index, WINDOW_CMD_READ, status);
    window_unchanged(what, expected);
  endtask

  // The words that a read must leave in TBL_DATA are loaded first, and a
  // QSTATE read then fills all four words in the router while the model
  // keeps the loaded ones. The read of the table under test must then leave
  // exactly the loaded words, so a word above the table's width that keeps
  // its QSTATE value fails, and the model's comparison agrees with a
  // correct window. The head entry keeps 98 bits in four words and is not
  // checked here.
  static function automatic logic [31:0] above_width(input int bits, input int k, input logic [31:0] word);
    if (32 * k >= bits) return word;
    if (32 * k + 32 > bits) return word >> (bits - 32 * k);
    return '0;
  endfunction

  static task automatic window_read_expect(input string name, input int table_id, input int index,
                                           input int bits, input logic [31:0] expected[4], input int state_queue);
    logic [31:0] status, seen;
    window_load(expected);
    window_command(TID_QSTATE, state_queue, WINDOW_CMD_READ, status);
    window_command(table_id, index, WINDOW_CMD_READ, status);
    if (status[2:1] != 0)
      tb_error($sformatf("%s %0d read reported TBL_STATUS 0x%0h with no upset planted", name, index, status));
    for (int k = 0; k < 4; k++) begin
      reg_r({U_QM, 16'h0100 + 16'(4 * k)}, seen);
      if (above_width(bits, k, seen) != 0)
        tb_error($sformatf("%s %0d read after a QSTATE read: TBL_DATA[%0d] reads 0x%08h beyond the %0d-bit entry",
                           name, index, k, seen, bits));
      else if (seen != expected[k])
        tb_error($sformatf("%s %0d read: TBL_DATA[%0d] reads 0x%08h, the entry holds 0x%08h", name, index, k, seen,
                           expected[k]));
    end
  endtask

  localparam int COUNT_OWN = 8 * 100 + 5;

  static task automatic case_qm_window_tables();
    logic [31:0] words[4], status, expected[4];
    logic [87:0] tail;
    tb_packet    held[$];
    int          queue, page;

    bring_up();
    write_routes(0);
    queue = 8 * BEAM_OF_NH[2];

    // records wait in the queue of beam 5 behind a held modulator
    mod_drain_mbps[1] = 0.0;
    for (int n = 0; n < 16; n++) begin
      held.push_back(to_route(n % 4, 1, 1000));
      send(held[$]);
    end
    wait_admitted(held, 100.0);
    #5us;
    page = head_page_of(queue);

    expected = '{32'h0000_1357, 32'h0000_2468, 32'h0, 32'h0};
    window_load(expected);
    window_command(TID_QCOUNT, COUNT_OWN, WINDOW_CMD_WRITE, status);
    window_read_expect("QCOUNT", TID_QCOUNT, COUNT_OWN, 64, expected, queue);
    window_read_expect("QLIMIT", TID_QLIMIT, queue, 24, '{32'h0010_0000, 32'h0, 32'h0, 32'h0}, queue);
    window_read_expect("LINK", TID_QLINK, page, 14, '{32'(link_of(page)), 32'h0, 32'h0, 32'h0}, queue);
    tail = dut.u_core.u_qm.u_tail.u_ram.storage[queue][87:0];
    window_read_expect("TAIL", TID_QTAIL, queue, 88, '{tail[31:0], tail[63:32], {8'h0, tail[87:64]}, 32'h0}, queue);

    // out of range: QLIMIT 128 and 230 would land on queues 0 and 102 if the
    // index were cut to seven bits, QCOUNT 1,024 on entry 0
    window_ignored("QLIMIT write to index 128", TID_QLIMIT, 128, WINDOW_CMD_WRITE);
    window_ignored("QLIMIT write to index 230", TID_QLIMIT, 230, WINDOW_CMD_WRITE);
    window_ignored("QLIMIT read of index 128", TID_QLIMIT, 128, WINDOW_CMD_READ);
    window_ignored("QCOUNT write to index 1024", TID_QCOUNT, 1024, WINDOW_CMD_WRITE);
    window_ignored("QCOUNT read of index 1024", TID_QCOUNT, 1024, WINDOW_CMD_READ);
    window_ignored("QSTATE read of index 128", TID_QSTATE, 128, WINDOW_CMD_READ);
    window_ignored("HEAD read of index 128", TID_QHEAD, 128, WINDOW_CMD_READ);
    window_ignored("TAIL read of index 128", TID_QTAIL, 128, WINDOW_CMD_READ);
    window_ignored("read of unknown table 0x67", 8'h67, 0, WINDOW_CMD_READ);
    window_value("QLIMIT 0 after the writes out of range", TID_QLIMIT, 0, '{32'h0010_0000, 32'h0, 32'h0, 32'h0});
    window_value("QLIMIT 102 after the writes out of range", TID_QLIMIT, 102, '{32'h0010_0000, 32'h0, 32'h0, 32'h0});
    window_value("QCOUNT 0 after a write to index 1024", TID_QCOUNT, 0, '{32'h0, 32'h0, 32'h0, 32'h0});

    // a write leaves TBL_DATA as loaded, so a second write that changes only
    // TBL_INDEX writes the same value
    begin
      logic [31:0] loaded[4];
      loaded = '{32'h000A_BCDE, 32'h1357_9BDF, 32'h2468_ACE0, 32'h0F1E_2D3C};
      window_load(loaded);
      window_command(TID_QLIMIT, 3, WINDOW_CMD_WRITE, status);
      window_unchanged("QLIMIT 3 write", loaded);
      window_command(TID_QLIMIT, 4, WINDOW_CMD_WRITE, status);
      for (int q = 3; q <= 4; q++) begin
        window_value($sformatf("QLIMIT %0d after a write with TBL_DATA[0] 0x000abcde", q), TID_QLIMIT, q,
                     '{32'h000A_BCDE, 32'h0, 32'h0, 32'h0});
        window_load('{32'h0010_0000, 32'h0, 32'h0, 32'h0});
        window_command(TID_QLIMIT, q, WINDOW_CMD_WRITE, status);
      end

      loaded = '{32'h0000_1111, 32'h0000_2222, 32'h3333_3333, 32'h4444_4444};
      window_load(loaded);
      window_command(TID_QCOUNT, 8 * 100 + 2, WINDOW_CMD_WRITE, status);
      window_unchanged("QCOUNT 802 write", loaded);
      window_command(TID_QCOUNT, 8 * 100 + 3, WINDOW_CMD_WRITE, status);
      for (int index = 8 * 100 + 2; index <= 8 * 100 + 3; index++)
        window_value($sformatf("QCOUNT %0d after a write with TBL_DATA 00001111 00002222", index), TID_QCOUNT, index,
                     '{32'h0000_1111, 32'h0000_2222, 32'h0, 32'h0});
    end

    mod_drain_mbps[1] = FREE_AT_ONCE_MBPS;
    drain(400.0);
    pass_note = "QM window: QCOUNT, QLIMIT, LINK and TAIL read 0 above their width, out-of-range and unknown-table commands ignored, writes leave TBL_DATA as loaded";
  endtask

  // --------------------------------------------------------------------------
  // Counter words with planted upsets, read through the window
  // --------------------------------------------------------------------------
  // The scrub is stopped, so only the host reads touch the two words. Two
  // bits are flipped in one stored counter word and one bit in another. Both
  // reads of the first must report it uncorrectable with the same data, the
  // read of the second must report it corrected with the written data, and
  // COUNT_ECC counts the scrub's findings only, so it stays at zero.
  localparam int COUNT_DOUBLE = 8 * 101 + 1;
  localparam int COUNT_SINGLE = 8 * 101 + 2;

  static task automatic case_qm_window_counter_ecc();
    logic [31:0] words[4], first[4], status, count_ecc;
    logic [31:0] written[4];
    logic [63:0] raw;

    bring_up();
    reg_w({U_SHELL, REG_SCRUB_PERIOD}, 32'd0);
    #2us;

    written = '{32'h0123_4567, 32'h89AB_CDEF, 32'h0, 32'h0};
    window_load(written);
    window_command(TID_QCOUNT, COUNT_DOUBLE, WINDOW_CMD_WRITE, status);
    window_load(written);
    window_command(TID_QCOUNT, COUNT_SINGLE, WINDOW_CMD_WRITE, status);
    #1us;
    reg_r({U_QM, REG_COUNT_ECC}, count_ecc);

    @(negedge `TB_CORE_CLK);
    dut.u_core.u_qm.u_counts.storage[COUNT_DOUBLE] = dut.u_core.u_qm.u_counts.storage[COUNT_DOUBLE] ^ 72'h3;
    dut.u_core.u_qm.u_counts.storage[COUNT_SINGLE] = dut.u_core.u_qm.u_counts.storage[COUNT_SINGLE] ^ 72'h8;
    note($sformatf("two bits flipped in QCOUNT %0d, one in QCOUNT %0d", COUNT_DOUBLE, COUNT_SINGLE));

    // An uncorrectable word is returned as stored, so its stored data bits
    // are loaded for the model. The status is checked ahead of the data.
    raw = dut.u_core.u_qm.u_counts.storage[COUNT_DOUBLE][63:0];
    for (int n = 0; n < 2; n++) begin
      window_load('{raw[31:0], raw[63:32], 32'h0, 32'h0});
      window_command(TID_QCOUNT, COUNT_DOUBLE, WINDOW_CMD_READ, status);
      if (status != 32'h2)
        tb_error($sformatf("read %0d of QCOUNT %0d with a double error: TBL_STATUS 0x%0h, expected 0x2 (uncorrectable)",
                           n + 1, COUNT_DOUBLE, status));
      for (int k = 0; k < 2; k++) reg_r({U_QM, 16'h0100 + 16'(4 * k)}, words[k]);
      if (n == 0) first = words;
      else if (words[0] != first[0] || words[1] != first[1])
        tb_error($sformatf("QCOUNT %0d reads %08h %08h the second time and %08h %08h the first", COUNT_DOUBLE,
                           words[1], words[0], first[1], first[0]));
    end

    window_load(written);
    window_command(TID_QCOUNT, COUNT_SINGLE, WINDOW_CMD_READ, status);
    if (status != 32'h4)
      tb_error($sformatf("read of QCOUNT %0d with a single error: TBL_STATUS 0x%0h, expected 0x4 (corrected)",
                         COUNT_SINGLE, status));
    for (int k = 0; k < 2; k++) reg_r({U_QM, 16'h0100 + 16'(4 * k)}, words[k]);
    if (words[0] != written[0] || words[1] != written[1])
      tb_error($sformatf("QCOUNT %0d reads %08h %08h, written %08h %08h", COUNT_SINGLE, words[1], words[0],
                         written[1], written[0]));

    reg_r({U_QM, REG_COUNT_ECC}, count_ecc);
    if (count_ecc != 0)
      tb_error($sformatf("COUNT_ECC reads 0x%08h after host window reads with the scrub stopped", count_ecc));

    // repair both words, so the scrub finds nothing once it runs again
    window_load(written);
    window_command(TID_QCOUNT, COUNT_DOUBLE, WINDOW_CMD_WRITE, status);
    window_load(written);
    window_command(TID_QCOUNT, COUNT_SINGLE, WINDOW_CMD_WRITE, status);
    pass_note = $sformatf("QCOUNT double error uncorrectable on both reads, single error corrected, COUNT_ECC 0x%08h",
                          count_ecc);
  endtask

`endif

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  static task automatic run_queue_case(input string name);
    case (name)
      "engine_rate_spread":       case_engine_rate_spread();
      "engine_page_change_down":  case_engine_page_change_down();
      "qm_window_tables":         case_qm_window_tables();
      "qm_window_counter_ecc":    case_qm_window_counter_ecc();
      default:                    run_link_case(name);
    endcase
  endtask
