// ============================================================================
// tb_cases_engine.svh — dequeue engine, shared read path, descriptor errors
// ============================================================================

`ifdef TB_NETLIST

  static task automatic case_engine_one_page();              netlist_only(); endtask
  static task automatic case_engine_desc_err_streams();      netlist_only(); endtask
  static task automatic case_engine_port_down_mid_record();  netlist_only(); endtask
  static task automatic case_engine_sram_stages_max();       netlist_only(); endtask
  static task automatic case_engine_enq_deq_offsets();       netlist_only(); endtask
  static task automatic case_engine_long_slow_port();        netlist_only(); endtask
  static task automatic case_engine_long_port_lost();        netlist_only(); endtask
  static task automatic case_engine_rate_chain();            netlist_only(); endtask
  static task automatic case_engine_rate_26();               netlist_only(); endtask
  static task automatic case_engine_desc_err_repeat();       netlist_only(); endtask
  static task automatic rate_run(input int sizes[4]);         netlist_only(); endtask

`else

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  localparam real SYMBOL_MHZ  = 2.0 * 560.0 / 9.0;
  localparam real LINK_MBPS   = 8.0 * SYMBOL_MHZ;
  localparam real PORT_MBPS   = 800.0;
  localparam int  PAGE_BYTES  = 576;
  localparam int  TID_QSTATE  = 8'h63;

  static function automatic real offered_mpps(input int size);
    return PORT_MBPS / (8.0 * real'(size));
  endfunction

  // DSCP 8c (access) and TC c (transit) select class c
  static task automatic class_maps();
    for (int c = 1; c < 4; c++) begin
      reg_w({U_INGRESS, REG_DSCP_MAP + 16'(4 * c)}, 32'(c));
      reg_w({U_DOWNLINK, REG_QUANTUM + 16'(4 * c)}, 32'(2048 * c));
    end
    reg_w({U_INGRESS, REG_TC_MAP}, 32'h3210);
  endtask

  static function automatic tb_packet class_packet(input int port, input int route, input int length,
                                                   input int class_index);
    tb_packet p;
    if (VARIANT == 0) p = ipv4_to(port, route, length, 8 * class_index);
    else begin
      p = mpls_label(port, 100 + route, length);
      p.bytes[2][3:1] = 3'(class_index);
    end
    p.expect_queue = 8 * p.dest_beam + class_index;
    return p;
  endfunction

  // every packet handed to the demodulators has had its admission
  static task automatic wait_admitted(input tb_packet packets[$], input real limit_us);
    real start;
    bit  done;
    start = $realtime;
    do begin
      #1us;
      done = 1;
      foreach (packets[i]) if (packets[i].enq_result < 0) done = 0;
    end while (!done && $realtime - start < limit_us * 1000.0);
    if (!done) tb_error($sformatf("packets still not admitted %0.0f us after they were sent", limit_us));
  endtask

  static function automatic int frames_in_window(input int port, input longint from_ps, input longint to_ps);
    int count;
    count = 0;
    foreach (sent_by_tag[key])
      if (sent_by_tag[key].delivered > 0 && sent_by_tag[key].dest_beam / 4 == port
          && sent_by_tag[key].out_ps >= from_ps && sent_by_tag[key].out_ps < to_ps)
        count++;
    return count;
  endfunction

  static function automatic int flushes_after(input int queue, input int cycle);
    int count;
    count = 0;
    foreach (ev_flush[i]) if (ev_flush[i].queue == queue && ev_flush[i].cycle >= cycle) count++;
    return count;
  endfunction

  static function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // A transit label pop stores the inner packet behind a four-byte
  // descriptor, where the label was, so its record starts where the sent
  // packet does. Every other record has the packet behind its descriptor.
  static function automatic bit popped(input tb_packet p);
    return VARIANT == 1 && p.proto == PROTO_MPLS && p.expect_label < 0;
  endfunction

  static function automatic int descriptor_bytes(input tb_packet p);
    return (VARIANT == 0 || popped(p)) ? 4 : 2;
  endfunction

  static function automatic int record_bytes(input tb_packet p);
    return descriptor_bytes(p) + (popped(p) ? p.length() - 4 : p.length());
  endfunction

  // buffer byte address of the first stored packet byte of a held record,
  // or -1 when the record is not found in one page of the SRAM models
  static function automatic longint stored_packet(input tb_packet p);
    longint at;
    at = find_record(p);
    return (at < 0 || !popped(p)) ? at : at + 4;
  endfunction

  // Of the first `tries` records of one queue, the first whose last
  // descriptor byte shares a page with its packet gets two bits of that
  // byte flipped, because the backdoor finds records only within one page.
  // It becomes the marker, and the records behind it may be flushed with it.
  static function automatic tb_packet plant_double_error(input tb_packet candidates[$], input int tries);
    for (int i = 0; i < tries; i++) begin
      longint at;
      at = stored_packet(candidates[i]);
      if (at < 0 || at % PAGE_BYTES == 0) continue;
      flip_buffer_bit(at - 1, 0);
      flip_buffer_bit(at - 1, 1);
      candidates[i].expect_forward = 0;
      for (int j = i + 1; j < candidates.size(); j++) candidates[j].allow_drop = 1;
      note($sformatf("double error planted in the descriptor of queue %0d, port %0d packet %0d",
                     candidates[i].expect_queue, candidates[i].port, candidates[i].seq));
      return candidates[i];
    end
    tb_error($sformatf("none of %0d records of queue %0d could be upset in place", tries,
                       candidates[0].expect_queue));
    return null;
  endfunction

  // --------------------------------------------------------------------------
  // Dequeue port of the queue manager
  // --------------------------------------------------------------------------
  // A record is part sent on a port between the transfers of its first and
  // its last word on the dq interface, and held back while such a word is
  // offered and not taken.
  static bit record_open[4];
  static int held_back_cycles[4];

  static function automatic bit held_back(input int port);
    return record_open[port] && dut.u_core.u_qm.dq_valid[port] && !dut.u_core.u_qm.dq_ready[port];
  endfunction

  static task automatic watch_records();
    forever begin
      @(posedge `TB_CORE_CLK);
      for (int p = 0; p < 4; p++) begin
        if (held_back(p)) held_back_cycles[p]++;
        if (dut.u_core.u_qm.dq_valid[p] && dut.u_core.u_qm.dq_ready[p]) begin
          if (dut.u_core.u_qm.dq_word[p].sop && !dut.u_core.u_qm.dq_word[p].eop) record_open[p] = 1;
          if (dut.u_core.u_qm.dq_word[p].eop) record_open[p] = 0;
        end
      end
    end
  endtask

  // wait until a record of the port has been part sent, or held back, for a
  // number of cycles in a row
  static task automatic wait_mid_record(input int port, input int held_cycles, input bit need_stall,
                                        input real limit_us, output bit found);
    real start;
    int  held;
    start = $realtime;
    held  = 0;
    found = 0;
    while (!found && $realtime - start < limit_us * 1000.0) begin
      @(posedge `TB_CORE_CLK);
      if (need_stall ? held_back(port) : record_open[port]) held++;
      else held = 0;
      found = held >= held_cycles;
    end
  endtask

  // --------------------------------------------------------------------------
  // Four ports dequeuing at once from one page of each queue
  // --------------------------------------------------------------------------
  // Every queue starts on a page boundary after reset. Class 3 of each
  // beam passes six records of 1,152 bytes with their descriptors, twelve
  // pages, into the held modulator, which takes the beam to its credit
  // limit. Eleven 48-byte records then wait in each of the four classes,
  // each class within one page, and the modulators are let go together.
  // Four classes keep a port busy for longer than a CREDIT period, so the
  // ports overlap whatever the phase of their credit lines.
  localparam int PAGE_RECORDS = 11;

  static task automatic case_engine_one_page();
    tb_packet backlog[4][$];
    tb_packet all[$];
    longint   first_ps[4], last_ps[4], latest_first, earliest_last;
    int       fill_length, page, first_page[4];
    logic [31:0] desc_ecc;

    bring_up();
    write_routes(0);
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    for (int port = 0; port < 4; port++) mod_drain_mbps[port] = 0.0;

    class_maps();
    for (int n = 0; n < 6; n++)
      for (int port = 0; port < 4; port++) begin
        tb_packet p;
        p = class_packet(port, port, 1000, 3);
        fill_length = 1000 + 2 * PAGE_BYTES - record_bytes(p);
        send(class_packet(port, port, fill_length, 3));
      end
    drain(100.0);

    for (int n = 0; n < PAGE_RECORDS; n++)
      for (int c = 0; c < 4; c++)
        for (int port = 0; port < 4; port++) begin
          tb_packet p;
          p = class_packet((n + port + c) % 4, port, 48, c);
          backlog[port].push_back(p);
          all.push_back(p);
          send(p);
        end
    wait_admitted(all, 100.0);
    #5us;

    // every held record starts in the same page of its queue
    for (int port = 0; port < 4; port++)
      foreach (backlog[port][i]) begin
        longint at;
        at = stored_packet(backlog[port][i]);
        if (at < 0) begin
          tb_error($sformatf("queue %0d record %0d not found within one page of the buffer SRAMs",
                             backlog[port][i].expect_queue, i / 4));
          return;
        end
        page = int'((at - descriptor_bytes(backlog[port][i])) / PAGE_BYTES);
        if (i < 4) first_page[i] = page;
        else if (page != first_page[i % 4])
          tb_error($sformatf("queue %0d record %0d starts in page %0d, the first in page %0d",
                             backlog[port][i].expect_queue, i / 4, page, first_page[i % 4]));
      end

    for (int port = 0; port < 4; port++) mod_drain_mbps[port] = LINK_MBPS;
    drain(200.0);
    check_queue_order();

    // the four ports sent their held records over one common interval
    latest_first  = 0;
    earliest_last = -1;
    for (int port = 0; port < 4; port++) begin
      first_ps[port] = -1;
      last_ps[port]  = 0;
      foreach (backlog[port][i])
        if (backlog[port][i].delivered > 0) begin
          if (first_ps[port] < 0 || backlog[port][i].out_ps < first_ps[port]) first_ps[port] = backlog[port][i].out_ps;
          if (backlog[port][i].out_ps > last_ps[port]) last_ps[port] = backlog[port][i].out_ps;
        end
      if (first_ps[port] > latest_first) latest_first = first_ps[port];
      if (earliest_last < 0 || last_ps[port] < earliest_last) earliest_last = last_ps[port];
    end
    if (latest_first >= earliest_last)
      tb_error($sformatf("the four downlinks did not send their held records at the same time (last start %0.2f us, first end %0.2f us)",
                         real'(latest_first) / 1.0e6, real'(earliest_last) / 1.0e6));
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    if (desc_ecc != 0) tb_error($sformatf("DESC_ECC reads 0x%08h with no upset planted", desc_ecc));
    if (u_sram_a.unwritten_reads + u_sram_b.unwritten_reads > 0)
      tb_error($sformatf("%0d buffer reads of words never written", u_sram_a.unwritten_reads + u_sram_b.unwritten_reads));
    pass_note = $sformatf("%0d records in each of 16 queues, each queue within one page, four ports together for %0.2f us, all in order",
                          PAGE_RECORDS, real'(earliest_last - latest_first) / 1.0e6);
  endtask

  // --------------------------------------------------------------------------
  // Descriptor error on one port while the other three stream
  // --------------------------------------------------------------------------
  static task automatic case_engine_desc_err_streams();
    tb_packet    marker, held[$];
    logic [31:0] desc_ecc, aborts_before, aborts_after;
    int          start_cycle, flushed;

    bring_up();
    write_routes(0);
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    reg_r({U_DOWNLINK + 16'd2, REG_DN_ABORTS}, aborts_before);
    start_cycle = int'(`TB_CORE_TIME);

    // the marker waits on beam 10 behind a full beam buffer
    mod_drain_mbps[2] = 0.0;
    for (int n = 0; n < 7; n++) send(to_route(n % 4, 2, 1000));
    drain(100.0);
    for (int n = 0; n < 4; n++) begin
      held.push_back(to_route(1, 2, 200));
      send(held[n]);
    end
    #20us;
    marker = plant_double_error(held, 3);
    if (marker == null) return;
    expect_no_downlink_errors = 0;

    // the other three stream through the error and the flush
    for (int n = 0; n < 40; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, OTHER_ROUTES[(n + port) % 3], pick(48, 300)));
    #10us;
    mod_drain_mbps[2] = PORT_MBPS;
    for (int waited = 0; waited < 200 && flushes_after(marker.expect_queue, start_cycle) == 0; waited++) #1us;
    drain(300.0);

    // the bad queue takes new records once its flush is done
    for (int port = 0; port < 4; port++) send(to_route(port, 2, 200));
    drain(200.0);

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
    void'(other_ports_clean(2));
    check_buffers_held();
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    if (desc_ecc != 32'h0001_0000)
      tb_error($sformatf("DESC_ECC reads 0x%08h after one uncorrectable descriptor, expected 0x00010000", desc_ecc));
    reg_r({U_DOWNLINK + 16'd2, REG_DN_ABORTS}, aborts_after);
    if (aborts_after - aborts_before != 1)
      tb_error($sformatf("downlink 2 abort count rose by %0d for one descriptor error", aborts_after - aborts_before));
    pass_note = $sformatf("one descriptor error on downlink 2: queue %0d alone flushed, DESC_ECC 0x%08h, %0d frames intact on the other three",
                          marker.expect_queue, desc_ecc, frames_checked);
  endtask

  // --------------------------------------------------------------------------
  // Port down while one of its records is part sent
  // --------------------------------------------------------------------------
  static task automatic port_lost_mid_record(input int port, input bit need_stall, output int down_cycle,
                                             output bit mid_record_at_down);
    bit found;
    wait_mid_record(port, 20, need_stall, 200.0, found);
    if (!found) begin
      tb_error($sformatf("downlink %0d never held a record part sent", port));
      return;
    end
    note($sformatf("downlink %0d holds a record part sent, modulator clock lost", port));
    mod_silent[port] = 1;
    expect_no_downlink_errors = 0;
    down_cycle = -1;
    for (int waited = 0; waited < 5000 && down_cycle < 0; waited++) begin
      @(posedge `TB_CORE_CLK);
      if (!dn_port_up[port]) down_cycle = int'(`TB_CORE_TIME);
    end
    mid_record_at_down = record_open[port];
    if (down_cycle < 0) tb_error($sformatf("downlink %0d did not go down after its credit line fell silent", port));
  endtask

  static function automatic int unflushed_queues(input int port, input int cycle, output string names);
    int missing;
    missing = 0;
    names   = "";
    for (int beam = 4 * port; beam < 4 * port + 4; beam++)
      for (int c = 0; c < CLASSES; c++)
        if (flushes_after(8 * beam + c, cycle) == 0) begin
          missing++;
          names = {names, $sformatf(" %0d", 8 * beam + c)};
        end
    return missing;
  endfunction

  // 1,500-byte records from four uplinks fill the frame FIFO of downlink 2,
  // so its next record is held back part sent when its modulator loses its
  // clock.
  static task automatic case_engine_port_down_mid_record();
    int    down_cycle, missing;
    bit    mid_record;
    string names;

    bring_up();
    write_routes(0);
    fork
      watch_records();
    join_none
    mod_drain_mbps[2] = LINK_MBPS;
    for (int n = 0; n < 10; n++) begin
      tb_packet p;
      p = to_route(n % 4, 2, 1500);
      p.allow_drop = 1;
      send(p);
    end
    for (int n = 0; n < 30; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, OTHER_ROUTES[(n + port) % 3], pick(48, 300)));

    port_lost_mid_record(2, 1, down_cycle, mid_record);
    if (down_cycle < 0) return;
    if (!mid_record) tb_error("downlink 2 went down after its record had left the queue manager");
    #30us;
    missing = unflushed_queues(2, down_cycle, names);
    if (missing > 0) tb_error($sformatf("%0d queues of downlink 2 not flushed after it went down:%s", missing, names));
    drain(200.0);
    void'(other_ports_clean(2));

    mod_silent[2] = 0;
    wait_links(300.0);
    for (int n = 0; n < 3; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, 2, pick(48, 1500)));
    drain(300.0);
    check_buffers_held();
    pass_note = $sformatf("downlink 2 down mid-record, its %0d queues flushed, the other three undisturbed, rejoined and forwarding",
                          4 * CLASSES);
  endtask

  // --------------------------------------------------------------------------
  // Longest pad-slice latency
  // --------------------------------------------------------------------------
  // The option sram_stages=max builds the testbench with SRAM_STAGES_MAX,
  // which gives the SRAM controller the most pad-slice stages it allows.
  static task automatic case_engine_sram_stages_max();
    string       stages;
    logic [31:0] desc_ecc;
    if (!$value$plusargs("sram_stages=%s", stages) || stages != "max")
      tb_error("the case needs the option sram_stages=max");
`ifndef SRAM_STAGES_MAX
    tb_error("testbench built without SRAM_STAGES_MAX, so the read data kept its shortest latency");
`endif

    bring_up();
    write_routes(0);
    fork
      watch_records();
    join_none

    // chained short records on every port, long ones among them
    for (int n = 0; n < 24; n++)
      for (int port = 0; port < 4; port++)
        send(fitted_tag((n + port) % 4, port, (n % 6 == 5) ? 1500 : pick(26, 120)));
    mixed_traffic(12, 48, 600, 0);
    drain(400.0);
    check_queue_order();
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    if (desc_ecc != 0) tb_error($sformatf("DESC_ECC reads 0x%08h with no upset planted", desc_ecc));
    if (u_sram_a.unwritten_reads + u_sram_b.unwritten_reads > 0)
      tb_error($sformatf("%0d buffer reads of words never written", u_sram_a.unwritten_reads + u_sram_b.unwritten_reads));
    pass_note = $sformatf("%0d frames intact at the longest pad-slice latency", frames_checked);
  endtask

  // --------------------------------------------------------------------------
  // Enqueue and dequeue on one queue at every offset
  // --------------------------------------------------------------------------
  // Uplinks 0 and 2 together offer queue 0 about 6 % more than downlink 0
  // carries, so the queue stays backlogged while their frames arrive at
  // every offset from its dequeue requests. The offset is counted in core
  // cycles from a dequeue request of the queue taken by the queue manager
  // to the first word of an arrival taken by it.
  localparam int OFFSETS_NEEDED = 16;
  localparam int OFFSET_SPAN    = 64;

  static int offset_hits[OFFSET_SPAN];
  static bit offset_watch;

  static task automatic watch_offsets(input int queue);
    int last_request;
    last_request = -1;
    foreach (offset_hits[i]) offset_hits[i] = 0;
    while (offset_watch) begin
      @(posedge `TB_CORE_CLK);
      if (dut.u_core.u_qm.deq_valid[0] && dut.u_core.u_qm.deq_ready[0]
          && int'(dut.u_core.u_qm.deq_queue[0]) == queue)
        last_request = core_cycle;
      if (dut.u_core.u_qm.enq_valid && dut.u_core.u_qm.enq_ready && dut.u_core.u_qm.enq_word.sop
          && int'(dut.u_core.u_qm.enq_meta.queue) == queue && last_request >= 0
          && core_cycle - last_request < OFFSET_SPAN)
        offset_hits[core_cycle - last_request]++;
    end
  endtask

  static function automatic int offsets_missing(output string names);
    int missing;
    missing = 0;
    names   = "";
    for (int i = 0; i < OFFSETS_NEEDED; i++)
      if (offset_hits[i] == 0) begin
        missing++;
        names = {names, $sformatf(" %0d", i)};
      end
    return missing;
  endfunction

  static task automatic case_engine_enq_deq_offsets();
    localparam int ROUND = 160;
    string       names, hits;
    int          rounds, covered, queue;
    bit          taken[int];
    string       report;
    int          faults, queue_pages;
    logic [31:0] words[$], status;
    real         departure_mpps;

    bring_up();
    write_routes(0);
    queue = 0;
    mod_drain_mbps[0] = LINK_MBPS;
    departure_mpps = SYMBOL_MHZ / real'(48 + 4 * (1 - VARIANT) + 6);
    tx_rate_pps[0] = 0.53 * departure_mpps * 1.0e6;
    tx_rate_pps[2] = 0.53 * departure_mpps * 1.0e6;
    offset_watch = 1;
    fork
      watch_offsets(queue);
    join_none

    rounds = 0;
    do begin
      for (int n = 0; n < ROUND; n++) begin
        send(to_route(0, 0, 48));
        send(to_route(2, 0, 48));
      end
      drain(400.0);
      rounds++;
    end while (offsets_missing(names) > 0 && rounds < 4);
    offset_watch = 0;
    core_cycles(2);

    covered = 0;
    hits    = "";
    for (int i = 0; i < OFFSET_SPAN; i++) begin
      if (offset_hits[i] > 0) covered++;
      if (i < 24) hits = {hits, $sformatf(" %0d", offset_hits[i])};
    end
    if (offsets_missing(names) > 0)
      tb_error($sformatf("no arrival at offsets%s of %0d from a dequeue request (hits at 0 to 23:%s)",
                         names, OFFSETS_NEEDED, hits));
    check_queue_order();

    // nothing stranded: the queue is empty and every page is on one chain
    #10us;
    u_spi.table_read(U_QM, TID_QSTATE, queue, 1, words, status);
    if (words.size() == 0 || words[0] != 0)
      tb_error($sformatf("queue %0d depth reads %0d bytes after the drain", queue, words.size() ? words[0] : -1));
    faults = check_page_ownership(taken, report, queue_pages);
    if (faults > 0) tb_error($sformatf("%0d page ownership faults: %s", faults, report));
    pass_note = $sformatf("%0d rounds, %0d offsets hit, hits at 0 to 23:%s; queue empty, pages on one chain",
                          rounds, covered, hits);
  endtask

  // --------------------------------------------------------------------------
  // Long records behind a slow modulator, short packets beside them
  // --------------------------------------------------------------------------
  // Uplinks 1 to 3 send 48-byte packets at 800 Mb/s to their own downlinks,
  // 2.083 Mpps each, which the downlinks carry with 3 % (access) or 10 %
  // (transit) to spare. Each of them must keep 98 % of the offered rate,
  // 2.042 Mpps, in both phases of downlink 0. In the first its modulator
  // drains 100 Mb/s, so credit holds back a backlog of 1,500-byte records.
  // In the second it drains at twice the link rate, so its buffer stays
  // empty, credit never runs out and downlink 0 sends that backlog at
  // 995.6 Mb/s with its frame FIFO full, one record every 12.1 us. A read
  // path held by downlink 0 would give the others about one record per
  // long record.
  localparam int  LONG_RUN_US  = 300;
  localparam int  SLOW_US      = 120;
  localparam real SLOW_MBPS    = 100.0;
  localparam real RATE_SHARE   = 0.98;

  static function automatic void rates_beside(input longint from_ps, input longint to_ps, input string phase,
                                             output string rates);
    rates = "";
    for (int port = 1; port < 4; port++) begin
      real mpps;
      mpps  = real'(frames_in_window(port, from_ps, to_ps)) / (real'(to_ps - from_ps) * 1.0e-6);
      rates = {rates, $sformatf(" %0.3f", mpps)};
      if (mpps < RATE_SHARE * offered_mpps(48))
        tb_error($sformatf("downlink %0d carried %0.3f Mpps %s, below %0.3f", port, mpps, phase,
                           RATE_SHARE * offered_mpps(48)));
    end
  endfunction

  static function automatic int long_backlog();
    int count;
    count = 0;
    foreach (sent_by_tag[key])
      if (sent_by_tag[key].dest_beam == 0 && sent_by_tag[key].enq_result == 0 && sent_by_tag[key].delivered == 0)
        count++;
    return count;
  endfunction

  static task automatic long_records_beside_short(input bit lose_clock);
    longint  from_ps, mid_ps, to_ps;
    int      down_cycle, slow_backlog, fast_backlog, fast_out, held_before;
    bit      mid_record;
    string   slow_rates, fast_rates, names;

    bring_up();
    write_routes(0);
    fork
      watch_records();
    join_none
    mod_drain_mbps[0] = SLOW_MBPS;
    tx_rate_pps[0] = PORT_MBPS * 1.0e6 / (8.0 * 1500.0);
    for (int port = 1; port < 4; port++) begin
      mod_drain_mbps[port] = LINK_MBPS;
      tx_rate_pps[port]    = offered_mpps(48) * 1.0e6;
    end
    for (int n = 0; n < int'(real'(LONG_RUN_US) * offered_mpps(48)); n++)
      for (int port = 1; port < 4; port++) send(to_route(port, port, 48));
    for (int n = 0; n < int'(real'(LONG_RUN_US) * PORT_MBPS / (8.0 * 1500.0)) + 1; n++) begin
      tb_packet p;
      p = to_route(0, 0, 1500);
      p.allow_drop = lose_clock;
      send(p);
    end

    // measured from the first 40 us on, while every uplink still sends
    #40us;
    from_ps = now_ps();
    #(SLOW_US * 1us);
    mid_ps = now_ps();
    slow_backlog = long_backlog();
    mod_drain_mbps[0] = 2.0 * LINK_MBPS;
    held_before = held_back_cycles[0];
    if (lose_clock) begin
      #20us;
      port_lost_mid_record(0, 1, down_cycle, mid_record);
      if (down_cycle >= 0 && !mid_record) tb_error("downlink 0 went down after its record had left the queue manager");
    end
    while (tx_queue[1].size() + tx_queue[2].size() + tx_queue[3].size() > 0) #1us;
    to_ps = now_ps();
    fast_backlog = long_backlog();
    fast_out     = frames_in_window(0, mid_ps, to_ps);

    rates_beside(from_ps, mid_ps, "beside a backlog held by credit", slow_rates);
    rates_beside(mid_ps, to_ps, "beside long records at the link rate", fast_rates);
    if (slow_backlog < 2) tb_error($sformatf("credit held back only %0d long records", slow_backlog));
    if (!lose_clock && fast_backlog == 0)
      tb_error($sformatf("downlink 0 sent %0d long records and emptied its queue, so it did not stay backlogged",
                         fast_out));
    if (!lose_clock && held_back_cycles[0] == held_before)
      tb_error("downlink 0 never held back a part-sent record, so its frame FIFO never filled");

    if (lose_clock) begin
      #20us;
      if (unflushed_queues(0, down_cycle, names) > 0)
        tb_error($sformatf("queues of downlink 0 not flushed after it went down:%s", names));
      mod_silent[0] = 0;
      wait_links(300.0);
      for (int port = 0; port < 4; port++) send(to_route(port, 0, 1500));
    end
    drain(600.0);
    void'(other_ports_clean(0));
    check_buffers_held();
    pass_note = $sformatf("downlinks 1 to 3 carried Mpps%s with %0d long records held by credit and%s with downlink 0 %s, against %0.3f needed",
                          slow_rates, slow_backlog, fast_rates,
                          lose_clock ? "losing its clock mid-record"
                                     : $sformatf("sending %0d of them at the link rate, a record held back for %0d cycles",
                                                 fast_out, held_back_cycles[0] - held_before),
                          RATE_SHARE * offered_mpps(48));
  endtask

  static task automatic case_engine_long_slow_port();
    long_records_beside_short(0);
  endtask

  static task automatic case_engine_long_port_lost();
    long_records_beside_short(1);
  endtask

  // --------------------------------------------------------------------------
  // Full rate with a size per uplink
  // --------------------------------------------------------------------------
  // Uplink p feeds downlink p at 800 Mb/s of packets of sizes[p]. The
  // modulators drain at the link's byte rate, so only the router limits.
  static task automatic rate_run(input int sizes[4]);
    longint first_ps[4], last_ps[4];
    int     packets[4], count[4], sent_count[4], most, largest, run_us;
    real    latency_sum[4], latency_max[4];

    if (!$value$plusargs("run_us=%d", run_us)) run_us = 1000;

    bring_up();
    write_routes(0);
    most    = 0;
    largest = 0;
    for (int port = 0; port < 4; port++) begin
      if (sizes[port] > largest) largest = sizes[port];
      tx_rate_pps[port]    = offered_mpps(sizes[port]) * 1.0e6;
      mod_drain_mbps[port] = LINK_MBPS;
      packets[port] = int'(real'(run_us) * offered_mpps(sizes[port]));
      if (packets[port] > most) most = packets[port];
      count[port] = 0; sent_count[port] = 0; first_ps[port] = 0; last_ps[port] = 0;
      latency_sum[port] = 0.0; latency_max[port] = 0.0;
    end
    for (int n = 0; n < most; n++)
      for (int port = 0; port < 4; port++)
        if (n < packets[port]) begin
          tb_packet p;
          p = fitted_tag(port, port, sizes[port]);
          p.allow_drop = 1;
          send(p);
        end
    // a packet is stored and forwarded whole on the uplink, in the core and
    // on the downlink, so the tail allows three frame times of the largest
    drain(real'(run_us) + 200.0);
    drain_admitted(real'(FULL_RATE_TAIL_US) + 3.0 * real'(largest + 6) / SYMBOL_MHZ);

    foreach (sent_by_tag[key]) begin
      tb_packet p;
      real      latency;
      p = sent_by_tag[key];
      sent_count[p.port]++;
      if (p.delivered == 0) continue;
      count[p.port]++;
      if (first_ps[p.port] == 0 || p.out_ps < first_ps[p.port]) first_ps[p.port] = p.out_ps;
      if (p.out_ps > last_ps[p.port]) last_ps[p.port] = p.out_ps;
      latency = real'(p.out_ps - p.sent_ps) / 1.0e6;
      latency_sum[p.port] += latency;
      if (latency > latency_max[p.port]) latency_max[p.port] = latency;
    end
    for (int port = 0; port < 4; port++) begin
      real mpps;
      mpps = (count[port] > 1)
             ? real'(count[port] - 1) / (real'(last_ps[port] - first_ps[port]) * 1.0e-6) : 0.0;
      $display("REPORT port %0d size %0d: sent %0d, out %0d, dropped %0d, %0.3f Mpps, latency mean %0.2f us max %0.2f us",
               port, sizes[port], sent_count[port], count[port], sent_count[port] - count[port], mpps,
               count[port] > 0 ? latency_sum[port] / real'(count[port]) : 0.0, latency_max[port]);
      if (count[port] < sent_count[port])
        tb_error($sformatf("port %0d dropped %0d of %0d packets", port, sent_count[port] - count[port],
                           sent_count[port]));
      if (mpps < RATE_SHARE * offered_mpps(sizes[port]))
        tb_error($sformatf("port %0d carried %0.3f Mpps, offered %0.3f", port, mpps, offered_mpps(sizes[port])));
    end
  endtask

  // A 26-byte transit packet is a label and a 22-byte IPv4 packet, which
  // leaves no room for the eight-byte tag after the inner header. Below 32
  // bytes the short tag is written over the end of the inner destination
  // address and the payload, which neither a swap nor a pop changes, and
  // the inner checksum is made again. The tag must read back from the
  // packet as sent and as popped.
  static function automatic tb_packet fitted_tag(input int port, input int route, input int length);
    tb_packet     p;
    byte unsigned inner[$];
    p = to_route(port, route, length);
    if (VARIANT == 0 || length >= 32) return p;
    p.bytes[length - 6] = 8'hA6;
    p.bytes[length - 5] = 8'(port);
    for (int i = 0; i < 4; i++) p.bytes[length - 4 + i] = 8'(p.seq >> (24 - 8 * i));
    ipv4_checksum(p.bytes, 4);
    inner = p.bytes[4:length - 1];
    if (tag_of(p.bytes) != tag_key(port, p.seq) || tag_of(inner) != tag_key(port, p.seq))
      tb_error($sformatf("the short tag does not fit a %0d-byte packet of port %0d", length, port));
    return p;
  endfunction

  // one downlink on 48-byte records of one queue, chained behind the long
  // write bursts of three uplinks of 1,500-byte packets
  static task automatic case_engine_rate_chain();
    rate_run('{48, 1500, 1500, 1500});
    pass_note = "48-byte records of one queue at 800 Mb/s beside three ports of 1,500-byte packets, none lost";
  endtask

  static task automatic case_engine_rate_26();
    rate_run('{26, 26, 26, 26});
    pass_note = "26-byte packets at 800 Mb/s per uplink, every one tagged and delivered";
  endtask

  // --------------------------------------------------------------------------
  // Several descriptor errors on one beam
  // --------------------------------------------------------------------------
  // Each round holds beam 0 at its credit limit with records in all four
  // classes, plants double errors in the descriptors of two classes and
  // lets the beam go. A record that ends with desc_err is charged nothing,
  // so the next rounds reach the credit limit where the model does only if
  // it leaves the charge out too.
  localparam int ERROR_ROUNDS = 3;

  static task automatic case_engine_desc_err_repeat();
    tb_packet    markers[$];
    int          flushes_before[$];
    logic [31:0] desc_ecc, aborts_before, aborts_after;
    int          repairs_before;

    bring_up();
    write_routes(0);
    class_maps();
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    reg_r({U_DOWNLINK, REG_DN_ABORTS}, aborts_before);
    repairs_before = mod_sync_repairs[0];
    expect_no_downlink_errors = 0;

    for (int round = 0; round < ERROR_ROUNDS; round++) begin
      tb_packet held[$];
      int       first_marker;

      mod_drain_mbps[0] = 0.0;
      for (int n = 0; n < 7; n++) send(class_packet(n % 4, 0, 1000, 3));
      drain(60.0);

      first_marker = markers.size();
      for (int c = 0; c < 4; c++)
        for (int n = 0; n < 6; n++) begin
          held.push_back(class_packet(c, 0, pick(100, 300), c));
          send(held[$]);
        end
      wait_admitted(held, 100.0);
      #5us;
      for (int c = 0; c < 4; c++)
        if (c == round % 4 || c == (round + 1) % 4) begin
          tb_packet marker;
          marker = plant_double_error(held[6 * c + 2 : 6 * c + 5], 3);
          if (marker == null) return;
          markers.push_back(marker);
          flushes_before.push_back(flushes_of(marker.expect_queue));
        end

      mod_drain_mbps[0] = PORT_MBPS;
      for (int waited = 0; waited < 200; waited++) begin
        int flushed;
        flushed = 0;
        for (int i = first_marker; i < markers.size(); i++)
          if (flushes_of(markers[i].expect_queue) > flushes_before[i]) flushed++;
        if (flushed == markers.size() - first_marker) break;
        #1us;
      end
      drain(200.0);
    end

    foreach (markers[i]) begin
      if (markers[i].delivered > 0)
        tb_error($sformatf("record with a double-error descriptor in queue %0d was forwarded", markers[i].expect_queue));
      if (flushes_of(markers[i].expect_queue) <= flushes_before[i])
        tb_error($sformatf("queue %0d not flushed after its descriptor error", markers[i].expect_queue));
    end
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    if (desc_ecc != {16'(markers.size()), 16'd0})
      tb_error($sformatf("DESC_ECC reads 0x%08h after %0d descriptor errors, expected 0x%08h", desc_ecc,
                         markers.size(), {16'(markers.size()), 16'd0}));
    reg_r({U_DOWNLINK, REG_DN_ABORTS}, aborts_after);
    if (aborts_after - aborts_before != 32'(markers.size()))
      tb_error($sformatf("downlink 0 abort count rose by %0d for %0d descriptor errors", aborts_after - aborts_before,
                         markers.size()));
    if (mod_sync_repairs[0] != repairs_before)
      tb_error($sformatf("downlink 0 sent-count disagrees with the modulator %0d times, so a desc_err record was charged",
                         mod_sync_repairs[0] - repairs_before));
    void'(other_ports_clean(0));
    check_buffers_held();
    pass_note = $sformatf("%0d descriptor errors on beam 0 in %0d rounds: every schedule choice as the model's, DESC_ECC 0x%08h",
                          markers.size(), ERROR_ROUNDS, desc_ecc);
  endtask

`endif

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  static task automatic run_engine_case(input string name);
    case (name)
      "engine_one_page":             case_engine_one_page();
      "engine_desc_err_streams":     case_engine_desc_err_streams();
      "engine_port_down_mid_record": case_engine_port_down_mid_record();
      "engine_sram_stages_max":      case_engine_sram_stages_max();
      "engine_enq_deq_offsets":      case_engine_enq_deq_offsets();
      "engine_long_slow_port":       case_engine_long_slow_port();
      "engine_long_port_lost":       case_engine_long_port_lost();
      "engine_rate_chain":           case_engine_rate_chain();
      "engine_rate_26":              case_engine_rate_26();
      "engine_desc_err_repeat":      case_engine_desc_err_repeat();
      default:                       run_corner_case(name);
    endcase
  endtask
