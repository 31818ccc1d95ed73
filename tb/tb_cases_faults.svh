// ============================================================================
// tb_cases_faults.svh — link restarts, page chains, table upsets, resets
// ============================================================================

`ifdef TB_NETLIST

  // a netlist has no unit hierarchy to force or read
  static task automatic netlist_only();
    tb_error("this case reaches into the unit hierarchy and does not run on a netlist");
  endtask

  static task automatic case_uplink_restart_backlog();   netlist_only(); endtask
  static task automatic case_downlink_retrain_holdoff(); netlist_only(); endtask
  static task automatic case_qm_free_alloc_last_page();  netlist_only(); endtask
  static task automatic case_modulator_loss_long_write(); netlist_only(); endtask
  static task automatic case_table_error();              netlist_only(); endtask
  static task automatic case_reset_first_access();       netlist_only(); endtask

`else

  static task automatic core_cycles(input int count);
    repeat (count) @(posedge `TB_CORE_CLK);
  endtask

  // one packet to route r (0 to 3), IPv4 in the access image, labelled in transit
  static function automatic tb_packet to_route(input int port, input int route, input int length);
    return (VARIANT == 0) ? ipv4_to(port, route, length, 0) : mpls_label(port, 100 + route, length);
  endfunction

  // routes 0, 1 and 3 reach beams 0, 5 and 15, away from downlink 2
  static int OTHER_ROUTES[3] = '{0, 1, 3};

  static function automatic bit other_ports_clean(input int skip);
    for (int i = 0; i < 4; i++)
      if (i != skip && mod_cut_frames[i] + mod_aborts[i] + mod_crc_errors[i] + mod_code_errors[i] > 0) begin
        tb_error($sformatf("downlink %0d sent %0d cut, %0d aborted, %0d bad-CRC frames and %0d code errors",
                           i, mod_cut_frames[i], mod_aborts[i], mod_crc_errors[i], mod_code_errors[i]));
        return 0;
      end
    return 1;
  endfunction

  static task automatic check_buffers_held();
    for (int b = 0; b < 16; b++)
      if (mod_peak[b] > 8192) tb_error($sformatf("beam %0d held %0d bytes", b, mod_peak[b]));
    for (int i = 0; i < 4; i++)
      if (mod_overflows[i] > 0) tb_error($sformatf("downlink %0d overran a beam buffer %0d times", i,
                                                   mod_overflows[i]));
  endtask

  // --------------------------------------------------------------------------
  // Uplink receiver out of lock with committed frames waiting
  // --------------------------------------------------------------------------
  static task automatic case_uplink_restart_backlog();
    logic [31:0] overflow_before, overflow_after;
    int          retrains, held_words;
    real         start;

    bring_up();
    write_routes(0);
    reg_r({U_UPLINK, REG_UP_OVERFLOW}, overflow_before);

    // nothing leaves the uplink FIFO while the queue manager refuses words
    force dut.u_core.enq_ready = 1'b0;
    force dut.u_core.u_qm.enq_ready = 1'b0;
    for (int n = 0; n < 40; n++) send(to_route(0, n % 4, 200));
    start = $realtime;
    while (!(tx_outstanding[0] > 400 && tx_queue[0].size() > 0) && $realtime - start < 100000.0) #1us;
    if (tx_queue[0].size() == 0) tb_error("uplink 0 never backed up behind the held queue manager");
    held_words = tx_outstanding[0];
    note($sformatf("uplink 0 holds %0d words with %0d frames waiting", held_words, tx_queue[0].size()));

    // code errors between frames take the receiver out of lock
    retrains = tx_retrains[0];
    tx_code_burst[0] = 20;
    start = $realtime;
    while (tx_retrains[0] == retrains && $realtime - start < 50000.0) #100ns;
    if (tx_retrains[0] == retrains) tb_error("uplink 0 receiver did not report the loss of lock");
    start = $realtime;
    while (tx_lock_ps[0] < longint'(start * 1000.0) && $realtime - start < 100000.0) #500ns;
    if (tx_lock_ps[0] < longint'(start * 1000.0)) tb_error("uplink 0 did not train again");
    #10us;

    // The first CREDIT after the retrain must still count the frames held
    // in the FIFO. A sent-count message ahead of it would repair the count
    // and hide a restart at zero, so the case needs the CREDIT first.
    if (tx_sync_first[0])
      tb_error("uplink 0 sent a sent-count message before the first CREDIT after the retrain");
    else if (tx_first_credit[0] == 0)
      tb_error("uplink 0 credit restarted at 512 free words with committed frames still held");
    note($sformatf("uplink 0 first CREDIT after the retrain leaves %0d words outstanding", tx_first_credit[0]));

    #10us;
    release dut.u_core.enq_ready;
    release dut.u_core.u_qm.enq_ready;
    drain(300.0);

    reg_r({U_UPLINK, REG_UP_OVERFLOW}, overflow_after);
    if (overflow_after != overflow_before)
      tb_error($sformatf("uplink 0 discarded %0d frames for overflow", overflow_after - overflow_before));
    start = $realtime;
    while (tx_outstanding[0] != 0 && $realtime - start < 50000.0) #1us;
    if (tx_outstanding[0] != 0)
      tb_error($sformatf("uplink 0 credit stays %0d words short of 512", tx_outstanding[0]));
    pass_note = $sformatf("%0d words held across the loss of lock, no overflow, credit back to 512 words",
                          held_words);
  endtask

  // --------------------------------------------------------------------------
  // Modulator loses lock while a frame is on the wire
  // --------------------------------------------------------------------------
  localparam real HOLD_OFF_NS = 1280.0 * 1000.0 / 140.0;

  static task automatic case_downlink_retrain_holdoff();
    tb_packet    p;
    real         start, hold_ns;
    int          credits_before, credits_in_hold, repairs_before;

    bring_up();
    write_routes(0);

    // long frames for beam 10 on downlink 2, traffic to the other ports beside them
    for (int n = 0; n < 6; n++) begin
      p = to_route(n % 4, 2, 1500);
      p.allow_drop = 1;
      send(p);
    end
    for (int n = 0; n < 6; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, OTHER_ROUTES[(n + port) % 3], pick(48, 300)));
    mod_drop_lock[2] = 1;

    start = $realtime;
    while (mod_drop_ps[2] == 0 && $realtime - start < 150000.0) #100ns;
    if (mod_drop_ps[2] == 0) begin
      tb_error("downlink 2 never carried a frame to drop lock in");
      return;
    end
    expect_no_downlink_errors = 0;
    repairs_before = mod_sync_repairs[2];
    credits_before = 0;
    foreach (ev_credit[i]) if (ev_credit[i].port == 2) credits_before++;
    #(HOLD_OFF_NS);
    credits_in_hold = -credits_before;
    foreach (ev_credit[i]) if (ev_credit[i].port == 2) credits_in_hold++;
    if (dn_port_up[2]) tb_error("downlink 2 stayed up after a STATUS with locked = 0");

    start = $realtime;
    while (mod_align_ps[2] == 0 && $realtime - start < 100000.0) #100ns;
    if (mod_align_ps[2] == 0) tb_error("downlink 2 never left training");
    hold_ns = real'(mod_align_ps[2] - mod_drop_ps[2]) / 1000.0;
    if (hold_ns < HOLD_OFF_NS)
      tb_error($sformatf("downlink 2 left training %0.2f us after the lost lock, inside the %0.2f us hold-off",
                         hold_ns / 1000.0, HOLD_OFF_NS / 1000.0));
    // without a STATUS of regained lock inside the hold-off the case shows nothing
    if (mod_relock_status_ps[2] == 0
        || real'(mod_relock_status_ps[2] - mod_drop_ps[2]) / 1000.0 >= HOLD_OFF_NS)
      tb_error("the modulator reported lock again only after the hold-off");
    if (credits_in_hold > 0)
      tb_error($sformatf("downlink 2 took %0d CREDIT messages during its hold-off", credits_in_hold));

    wait_links(300.0);
    for (int port = 0; port < 4; port++) send(to_route(port, 2, 200));
    drain(300.0);

    // after the retrain both ends count from zero, so a sent-count message
    // never disagrees with what the modulator received
    begin
      logic [31:0] credit;
      reg_r({U_DOWNLINK + 16'd2, REG_DN_CREDIT + 16'd8}, credit);
      note($sformatf("beam 10: router sent %0d freed %0d; modulator holds %0d, %0d aborts, %0d sent-count repairs",
                     credit[31:16], credit[15:0], mod_occupancy[10], mod_aborts[2],
                     mod_sync_repairs[2] - repairs_before));
    end
    if (mod_sync_repairs[2] > repairs_before)
      tb_error($sformatf("downlink 2 sent-count messages after the retrain disagree with the bytes received (%0d repairs)",
                         mod_sync_repairs[2] - repairs_before));
    void'(other_ports_clean(2));
    check_buffers_held();
    pass_note = $sformatf("downlink 2 held training %0.2f us after the lost lock (STATUS locked at %0.2f us), no beam overrun",
                          hold_ns / 1000.0, real'(mod_relock_status_ps[2] - mod_drop_ps[2]) / 1.0e6);
  endtask

  // --------------------------------------------------------------------------
  // Free chain down to one page, a free and an allocation back to back
  // --------------------------------------------------------------------------
  static task automatic case_qm_free_alloc_last_page();
    bit          taken[int];
    string       report;
    int          faults, queue_pages;
    logic [31:0] value;

    bring_up();
    write_routes(0);
    if (!backdoor_ready()) begin
      tb_error("page chains are not visible in this build");
      return;
    end
    // the link table is written after reset, 16,384 cycles
    for (int polls = 0; polls < 100; polls++) begin
      reg_r({U_QM, REG_QM_STATUS}, value);
      if (value[0] && !value[3]) break;
    end
    if (!value[0] || value[3]) tb_error($sformatf("queue manager not ready, status 0x%08h", value));
    #5us;
    if (free_count() != 16256) tb_error($sformatf("free chain holds %0d pages at rest, not 16,256", free_count()));
    shorten_free_chain(4, taken);
    note($sformatf("free chain cut to %0d pages, %0d set aside", free_count(), taken.size()));
    race_armed = 1;

    // four uplinks into one beam outrun its downlink, so the packer waits
    // on the short chain for the pages that the reader frees
    for (int n = 0; n < 8; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, 0, 600));
    drain(400.0);
    race_armed = 0;
    #10us;

    faults = check_page_ownership(taken, report, queue_pages);
    if (faults > 0) tb_error($sformatf("%0d page ownership faults: %s", faults, report));
    if (race_hits == 0)
      tb_error("no allocation followed a free in the next cycle with one page on the free chain");
    pass_note = $sformatf("%0d allocations right after a free of the last page (%0d missed), every page on one chain",
                          race_hits, race_misses);
  endtask

  // --------------------------------------------------------------------------
  // Modulator clock lost while a 1,500-byte packet for it is written
  // --------------------------------------------------------------------------
  static task automatic case_modulator_loss_long_write();
    tb_packet    long_packet;
    bit          taken[int];
    string       report;
    int          queue, admit_cycle, down_cycle, elig_cycle, flush_cycle, faults, queue_pages;
    real         start;

    bring_up();
    write_routes(0);

    // the other downlinks stay busy throughout
    for (int n = 0; n < 8; n++)
      for (int port = 0; port < 4; port++) send(to_route(port, OTHER_ROUTES[(n + port) % 3], pick(48, 300)));
    long_packet = to_route(1, 2, 1500);
    long_packet.allow_drop = 1;
    send(long_packet);

    start = $realtime;
    while (long_packet.enq_result < 0 && $realtime - start < 200000.0) @(posedge `TB_CORE_CLK);
    admit_cycle = int'(`TB_CORE_TIME);
    if (long_packet.enq_result != 0) begin
      tb_error($sformatf("the 1,500-byte packet was not admitted (result %0d)", long_packet.enq_result));
      return;
    end
    queue = long_packet.dec_queue;

    // the rest of the packet is held at the input for 3 us, which keeps it
    // in writing while the port goes down and the flush is requested
    force dut.u_core.enq_ready = 1'b0;
    force dut.u_core.u_qm.enq_ready = 1'b0;
    mod_silent[2] = 1;
    expect_no_downlink_errors = 0;
    fork
      begin
        #3us;
        @(posedge `TB_CORE_CLK);
        release dut.u_core.enq_ready;
        release dut.u_core.u_qm.enq_ready;
      end
    join_none

    down_cycle = -1;
    for (int waited = 0; waited < 2000 && down_cycle < 0; waited++) begin
      @(posedge `TB_CORE_CLK);
      if (!dn_port_up[2]) down_cycle = int'(`TB_CORE_TIME);
    end
    #20us;

    // the packet is written to its end before its queue is flushed
    elig_cycle  = -1;
    flush_cycle = -1;
    foreach (ev_elig[i])
      if (elig_cycle < 0 && ev_elig[i].queue == queue && ev_elig[i].cycle >= admit_cycle) elig_cycle = ev_elig[i].cycle;
    foreach (ev_flush[i])
      if (flush_cycle < 0 && ev_flush[i].queue == queue && ev_flush[i].cycle >= admit_cycle) flush_cycle = ev_flush[i].cycle;
    if (down_cycle < 0) tb_error("downlink 2 did not go down after its clock stopped");
    else if (elig_cycle >= 0 && down_cycle >= elig_cycle)
      tb_error($sformatf("downlink 2 went down at cycle %0d, after the packet was written at %0d",
                         down_cycle, elig_cycle));
    if (flush_cycle < 0) tb_error($sformatf("queue %0d was never flushed", queue));
    else if (elig_cycle < 0 || elig_cycle >= flush_cycle)
      tb_error($sformatf("queue %0d flushed at cycle %0d before its packet was written (eligible at %0d)",
                         queue, flush_cycle, elig_cycle));

    mod_silent[2] = 0;
    wait_links(300.0);
    for (int port = 0; port < 4; port++) send(to_route(port, 2, 300));
    drain(300.0);
    void'(other_ports_clean(2));
    #10us;

    // a drained queue keeps one page, or two when its last record filled
    // its page, so the account is checked against the chains
    faults = check_page_ownership(taken, report, queue_pages);
    if (faults > 0) tb_error($sformatf("%0d page ownership faults: %s", faults, report));
    reg_expect({U_QM, REG_FREE_PAGES}, 32'(16384 - queue_pages), "free-page account after the drain");
    reg_expect({U_QM, REG_LINK_FREE}, 32'(16384 - queue_pages), "pages on the free chain after the drain");
    pass_note = $sformatf("down %0d cycles after admission, written at %0d, flushed at %0d; no page lost",
                          down_cycle - admit_cycle, elig_cycle - admit_cycle, flush_cycle - admit_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Uncorrectable and corrected lookup table words
  // --------------------------------------------------------------------------
  // LABEL_A in the access image and LABEL_B in transit, ECC counter of each
  static task automatic case_table_error();
    localparam int BAD = 100, FIXED = 101;
    logic [15:0] counter_offset;
    logic [63:0] clean_bad, clean_fixed;
    logic [31:0] value, status, count_before, count_after;
    logic [31:0] words[$];
    int          table_id, dropped;
    tb_packet    p;

    bring_up();
    write_routes(0);
    if (!backdoor_ready()) begin
      tb_error("lookup tables are not visible in this build");
      return;
    end
    table_id       = (VARIANT == 0) ? TID_LABEL_A : TID_LABEL_B;
    counter_offset = (VARIANT == 0) ? REG_ECC_LABEL_A : REG_ECC_LABEL_B;

    // the scrub stands still while the words are upset
    reg_w({U_SHELL, REG_SCRUB_PERIOD}, 32'd0);
    #2us;
    reg_r({U_LOOKUP, counter_offset}, value);
    reg_r({U_INGRESS, REG_REASON_COUNT + 16'd32}, count_before);

    clean_bad   = label_word_peek(BAD);
    clean_fixed = label_word_peek(FIXED);
    label_word_poke(BAD, clean_bad ^ 64'h3);
    label_word_poke(FIXED, clean_fixed ^ 64'h4);
`ifdef TB_MODEL
    rm_mark_bad(table_id, BAD);
`endif

    // label 100 meets a double error, label 101 a single one
    for (int port = 0; port < 4; port++) begin
      p = mpls_label(port, BAD, 64);
      p.expect_forward = 0;
      p.expect_action  = 2;
      p.expect_reason  = 8;
      p.dest_beam      = -1;
      send(p);
      send(mpls_label(port, FIXED, 64));
    end
    drain(100.0);
    dropped = 0;
    foreach (sent_by_tag[key]) if (sent_by_tag[key].dec_reason == 8) dropped++;
    reg_r({U_INGRESS, REG_REASON_COUNT + 16'd32}, count_after);
    if (dropped != 4) tb_error($sformatf("%0d of 4 packets dropped as TABLE_ERROR", dropped));
    if (count_after - count_before != 32'd4)
      tb_error($sformatf("TABLE_ERROR count rose by %0d, expected 4", count_after - count_before));
    reg_r({U_INGRESS, REG_PUNT_STATUS}, value);
    if (value[15:0] != 0) tb_error($sformatf("%0d punt records after TABLE_ERROR drops", value[15:0]));

    // window reads report what they found and return corrected data
    // the data of the double error is not compared, since nothing defines it
    u_spi.table_read(U_LOOKUP, table_id, BAD, 0, words, status);
    if (!status[1]) tb_error($sformatf("window read of the double error gave status 0x%08h", status));
    u_spi.table_read(U_LOOKUP, table_id, FIXED, 1, words, status);
    if (!status[2] || status[1])
      tb_error($sformatf("window read of the single error gave status 0x%08h", status));
    if (words[0] != 32'(clean_fixed & ((64'd1 << (VARIANT == 0 ? 14 : 32)) - 1)))
      tb_error($sformatf("window read of the single error returned 0x%08h", words[0]));

    // lookups and window reads are not counted, the scrub is
    reg_r({U_LOOKUP, counter_offset}, value);
    if (value != 0) tb_error($sformatf("ECC counter 0x%08h before the scrub reached the words", value));
    reg_w({U_SHELL, REG_SCRUB_PERIOD}, 32'd8);
    for (int waited = 0; waited < 200 && label_word_peek(FIXED) != clean_fixed; waited++) #1us;
    #2us;
    reg_w({U_SHELL, REG_SCRUB_PERIOD}, 32'd0);
    if (label_word_peek(FIXED) != clean_fixed) tb_error("the scrub did not write back the corrected word");
    if (label_word_peek(BAD) != (clean_bad ^ 64'h3)) tb_error("the scrub rewrote a word with a double error");
    reg_r({U_LOOKUP, counter_offset}, value);
    if (value != 32'h0001_0001)
      tb_error($sformatf("ECC counter 0x%08h after one sweep, expected 1 corrected and 1 uncorrectable", value));
    reg_r({U_LOOKUP, counter_offset}, value);
    if (value != 0) tb_error($sformatf("ECC counter 0x%08h after a read, expected it cleared", value));

    // a host write repairs the word
    write_labels();
    u_spi.table_sync(U_LOOKUP);
    for (int port = 0; port < 4; port++) send(mpls_label(port, BAD, 64));
    drain(100.0);
    pass_note = $sformatf("4 TABLE_ERROR drops counted and not punted, one word corrected by the scrub, counters %s",
                          "1 and 1");
  endtask

  // --------------------------------------------------------------------------
  // An access in the first cycle after each domain reset ends
  // --------------------------------------------------------------------------
  // A register read is started while the reset is held. The host registers
  // the access one cycle ahead of its bus request, and the reset is let go
  // on the next edge of its own clock, which falls inside that cycle. The
  // request then lands in the first core cycle after the release.
  localparam int RELEASE_SRAM = 0, RELEASE_TX = 1, RELEASE_RX1 = 2;

  static task automatic read_at_release(input logic [31:0] address, input int which,
                                        output logic [31:0] value, output bit in_first_cycle);
    in_first_cycle = 0;
    fork
      reg_r(address, value);
      begin
        do begin
          @(posedge `TB_CORE_CLK);
          #1;
        end while (!dut.u_core.u_host.access_valid);
        case (which)
          RELEASE_SRAM: begin
            @(posedge dut.u_core.u_sram.sram_clk);
            release dut.u_core.u_sram.sram_rst;
          end
          RELEASE_TX: begin
            @(posedge dut.u_core.u_downlink.tx_sclk);
            release dut.u_core.u_downlink.tx_rst;
          end
          default: begin
            @(posedge dut.u_core.u_uplink.g_port[1].u_port.u_rx.rx_sclk);
            release dut.u_core.u_uplink.g_port[1].u_port.u_rx.rx_rst;
          end
        endcase
        @(posedge `TB_CORE_CLK);
        #1;
        in_first_cycle = dut.u_core.u_host.reg_req != '0;
      end
    join
  endtask

  static task automatic check_served(input string what, input logic [31:0] value, input bit in_first_cycle,
                                     input logic [31:0] mask, input logic [31:0] expected);
    if (!in_first_cycle) tb_error($sformatf("%s: read not in the first cycle after the release", what));
    if (value == 32'hDEAD_BEEF) tb_error($sformatf("%s: read not acknowledged", what));
    else if ((value & mask) != expected)
      tb_error($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
  endtask

  static task automatic case_reset_first_access();
    logic [31:0] value;
    bit          timed;
    int          refused, losses, taken_at_ready;
    real         start;

    bring_up();
    write_routes(0);
    check_merge_order = 0;
    allow_downlink_aborts = 1;

    // SRAM domain: nothing is taken while it is down, the status read is
    // served at the release, and the waiting packet goes in first
    background_traffic(8);
    #10us;
    force dut.u_core.u_sram.sram_rst = 1'b1;
    core_cycles(20);
    refused = 0;
    fork
      begin
        for (int i = 0; i < 150; i++) begin
          @(posedge `TB_CORE_CLK);
          if (dut.u_core.enq_ready) refused++;
        end
      end
    join
    if (refused > 0) tb_error($sformatf("enq_ready high in %0d cycles of the SRAM reset", refused));
    read_at_release({U_SRAM, REG_SRAM_STATUS}, RELEASE_SRAM, value, timed);
    check_served("SRAM status at the SRAM reset release", value, timed, 32'hFFFF_FFFC, 32'h0);
    // a packet that waited through the reset goes in at the first cycle
    // that enq_ready allows, and must then leave intact
    taken_at_ready = -1;
    for (int i = 0; i < 40000 && taken_at_ready < 0; i++) begin
      @(posedge `TB_CORE_CLK);
      if (dut.u_core.enq_ready) begin
        taken_at_ready = dut.u_core.u_qm.enq_valid ? 1 : 0;
        if (dut.u_core.u_qm.enq_valid && dut.u_core.u_qm.enq_word.sop
            && by_seq.exists(longint'(dut.u_core.u_qm.enq_meta.seq)))
          by_seq[longint'(dut.u_core.u_qm.enq_meta.seq)].allow_drop = 0;
      end
    end
    if (taken_at_ready < 0) tb_error("enq_ready never rose after the SRAM reset");
    else if (taken_at_ready == 0) tb_error("no packet waited at the queue manager through the SRAM reset");
    after_reset_traffic();
    drain(300.0);

    // transmit domain: the status read is served, every port then rejoins
    force dut.u_core.u_downlink.tx_rst = 1'b1;
    expect_no_downlink_errors = 0;
    #2us;
    read_at_release({U_DOWNLINK, REG_DN_STATUS}, RELEASE_TX, value, timed);
    check_served("downlink 0 status at the tx_sclk reset release", value, timed, 32'h0000_0001, 32'h0);
    wait_links(200.0);
    after_reset_traffic();
    drain(300.0);

    // uplink 1: its clock stops, and its reset is held past the monitor's
    // release so that the case chooses the edge
    losses = tx_line_losses[1];
    tx_stop[1] = 1;
    #5us;
    force dut.u_core.u_uplink.g_port[1].u_port.u_rx.rx_rst = 1'b1;
    tx_stop[1] = 0;
    start = $realtime;
    while (dut.u_core.u_uplink.g_port[1].u_port.u_rx.hold && $realtime - start < 100000.0) #100ns;
    if (dut.u_core.u_uplink.g_port[1].u_port.u_rx.hold) tb_error("uplink 1 hold never ended");
    #1us;
    read_at_release({U_UPLINK + 16'd1, REG_UP_STATUS}, RELEASE_RX1, value, timed);
    check_served("uplink 1 status at the rx_sclk reset release", value, timed, 32'hFFFF_FFC0, 32'h0);
    if (tx_line_losses[1] == losses) tb_error("uplink 1 credit line kept toggling in reset");
    wait_links(200.0);
    after_reset_traffic();
    drain(300.0);

    // core domain: a frame that starts in the first cycle after the release
    // is served
`ifdef TB_HAVE_INGRESS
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
    reg_w({U_SHELL, REG_SCRATCH}, 32'h5A5A_0001);
    reg_expect({U_SHELL, REG_SCRATCH}, 32'h5A5A_0001, "scratch written in the first cycle after the core reset");
    reg_expect({U_SHELL, REG_ID}, 32'h5052_0001, "shell ID after the core reset");
`else
    tb_error("ingress unit missing, core reset not applied");
`endif
    wait_links(300.0);
    after_reset_traffic();
    drain(300.0);
    check_buffers_held();
    pass_note = "SRAM, tx_sclk, uplink 1 and core resets: accesses at the release served, traffic after each forwarded";
  endtask

`endif
