// ============================================================================
// tb_cases_records.svh — cases on buffer record heads and descriptors
// ============================================================================

`ifdef TB_NETLIST

  static task automatic case_head_after_read_ahead();      netlist_only(); endtask
  static task automatic case_transit_d1_reserved();        netlist_only(); endtask
  static task automatic case_transit_d1_reserved_count();  netlist_only(); endtask

`else

  // --------------------------------------------------------------------------
  // Head entries of the port 0 reader
  // --------------------------------------------------------------------------
  // A valid head entry must hold the SRAM word at its own address. It counts
  // as written after a read-ahead when the four bytes past the record were
  // fetched, which for offsets 6 to 8 means the word after the head word,
  // and as covered when the next head read of its queue returns it.
  localparam int WATCHED_READER = 0;

  static bit head_watch;
  static int head_writes;
  static int head_writes_ahead;
  static int head_word_faults;
  static int head_covered[9];
  static int head_covered_dropped;

  static task automatic watch_heads();
    logic [19:0] last_read_end;
    logic [19:0] last_end_by_page[int];
    logic [97:0] written[int];
    bit          ahead[int];
    bit          dropped[int];
    logic [97:0] entry;
    logic [13:0] page;
    logic [6:0]  word;
    int          offset, entry_queue, reading;
    logic [71:0] stored;

    head_writes          = 0;
    head_writes_ahead    = 0;
    head_word_faults     = 0;
    head_covered_dropped = 0;
    foreach (head_covered[o]) head_covered[o] = 0;
    last_read_end = '0;
    reading       = -1;

    while (head_watch) begin
      @(posedge `TB_CORE_CLK);

      // last word of the latest read burst in each page, because the
      // engine may read the next queue's first word before the head write
      if (dut.u_core.u_qm.eng_cmd_gnt && dut.u_core.u_qm.eng_cmd_port == 2'(WATCHED_READER)) begin
        last_read_end = dut.u_core.u_qm.eng_cmd_addr
                      + 20'(dut.u_core.u_qm.eng_cmd_words_m1);
        last_end_by_page[int'(last_read_end[19:6])] = last_read_end;
      end

      // head read returned
      if (reading >= 0 && dut.u_core.u_qm.u_engine.head_back[WATCHED_READER]) begin
        if (written.exists(reading) && ahead[reading] && dut.u_core.u_qm.head_rdata == written[reading]) begin
          head_covered[int'(written[reading][76:73])]++;
          if (dropped[reading]) head_covered_dropped++;
        end
        written.delete(reading);
        reading = -1;
      end

      if (!(dut.u_core.u_qm.head_req[0] && dut.u_core.u_qm.head_gnt[0]
            && dut.u_core.u_qm.u_engine.head_owner == 2'(WATCHED_READER))) continue;
      entry_queue = int'(dut.u_core.u_qm.head_addr[0]);
      if (!dut.u_core.u_qm.head_we[0]) begin
        reading = entry_queue;
        continue;
      end

      // head write
      entry = dut.u_core.u_qm.head_wdata[0];
      page   = entry[97:84];
      word   = entry[83:77];
      offset = int'(entry[76:73]);
      last_read_end = last_end_by_page.exists(int'(page)) ? last_end_by_page[int'(page)] : '0;
      written.delete(entry_queue);
      if (!entry[72]) continue;
      head_writes++;
      stored = {u_sram_a.peek({page, word[5:0]}), u_sram_b.peek({page, word[5:0]})};
      if (word > 7'd63 || offset > 8 || stored != entry[71:0]) begin
        head_word_faults++;
        if (head_word_faults <= 3)
          tb_error($sformatf("queue %0d head entry names word %0d of page %0d at offset %0d, but holds a different word",
                             entry_queue, word, page, offset));
        continue;
      end
      written[entry_queue] = entry;
      dropped[entry_queue] = offset > 5 && last_read_end == {page, word[5:0]} + 20'd1 && word < 7'd63;
      ahead[entry_queue]   = dropped[entry_queue] || (offset <= 5 && last_read_end[19:6] == page
                                          && last_read_end[5:0] >= word[5:0]);
      if (ahead[entry_queue]) head_writes_ahead++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Head entry after a read-ahead
  // --------------------------------------------------------------------------
  // Route 1 (label 101 in transit) is moved to beam 1, so port 0 turns
  // between queues 0 and 8 on every packet while both are backlogged, and
  // every record ends with a head write. Record sizes step the head offset
  // by 4 bytes in queue 0 and by 5 in queue 8 to reach every offset.
  localparam int HEAD_RECORDS = 27;

  static function automatic tb_packet sized_record(input int port, input int route, input int stride);
    int descriptor, length;
    descriptor = (VARIANT == 0) ? 4 : 2;
    length     = 9 * pick(6, 44) + (stride - descriptor + 9) % 9;
    return to_route(port, route, length);
  endfunction

  static task automatic case_head_after_read_ahead();
    string offsets;
    int    missing_offsets;

    BEAM_OF_NH[2] = 1;
    bring_up();
    write_routes(0);
    head_watch = 1;
    fork
      watch_heads();
    join_none

    // four uplinks into one downlink, so both queues back up at once
    for (int n = 0; n < HEAD_RECORDS; n++) begin
      send(sized_record((2 * n) % 4, 0, 4));
      send(sized_record((2 * n + 1) % 4, 1, 5));
    end
    drain(400.0);
    check_queue_order();
    head_watch = 0;
    core_cycles(2);

    offsets = "";
    missing_offsets = 0;
    for (int o = 0; o < 9; o++) begin
      offsets = {offsets, $sformatf(" %0d", head_covered[o])};
      if (head_covered[o] == 0) missing_offsets++;
    end
    if (missing_offsets > 0)
      tb_error($sformatf("%0d of 9 offsets had no head entry written after a read-ahead and read back (by offset:%s)",
                         missing_offsets, offsets));
    if (head_covered_dropped == 0)
      tb_error("no head entry read back after a read-ahead word was dropped");
    pass_note = $sformatf("%0d frames intact and in order; %0d valid head writes, %0d after a read-ahead, read back by offset 0 to 8:%s, %0d with the word after the head dropped",
                          frames_checked, head_writes, head_writes_ahead, offsets, head_covered_dropped);
  endtask

  // --------------------------------------------------------------------------
  // Transit D1 with reserved bits set
  // --------------------------------------------------------------------------
  // SECDED(11) as stored, {p, c[3:0], d[10:0]}
  static function automatic logic [15:0] secded11(input logic [10:0] data);
    logic [3:0] checks;
    int         position;
    position = 0;
    checks   = '0;
    for (int i = 0; i < 11; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      for (int j = 0; j < 4; j++) if ((position >> j) & 1) checks[j] ^= data[i];
    end
    return {^{checks, data}, checks, data};
  endfunction

  static function automatic logic [7:0] buffer_byte(input longint byte_at);
    logic [71:0] value;
    value = buffer_word(int'(byte_at / 9), found_order);
    return value[71 - 8 * int'(byte_at % 9) -: 8];
  endfunction

  static function automatic void write_buffer_byte(input longint byte_at, input logic [7:0] value);
    logic [7:0] change;
    change = buffer_byte(byte_at) ^ value;
    for (int b = 0; b < 8; b++) if (change[7 - b]) flip_buffer_bit(byte_at, b);
  endfunction

  // Labels 100 and 101 pop like label 102, so queues 0, 40 and 80 on
  // downlinks 0 to 2 hold IPv4 records with D1 = 0x7F0 | proto and D2 =
  // length. Each marker's D1 gets reserved bits [3:2] of 1, 2 or 3 with
  // matching check bits while its beam is held.
  //
  // one held beam on each of three downlinks
  localparam int RESERVED_PORTS = 3;

  static function automatic int flushes_of(input int queue);
    int count;
    count = 0;
    foreach (ev_flush[i]) if (ev_flush[i].queue == queue) count++;
    return count;
  endfunction

  static task automatic descriptor_reserved(input bit count_check);
    tb_packet    marker[RESERVED_PORTS];
    longint      at;
    logic [15:0] d1, d2, marked;
    logic [31:0] aborts_before[RESERVED_PORTS], value, desc_ecc;
    int          flushes_before[RESERVED_PORTS], mod_aborts_before[4], repairs_before[4];
    int          marker_queue[RESERVED_PORTS], flushed;
    logic [31:0] words[$];

    if (VARIANT != 1) begin
      tb_error("transit descriptors exist only in the transit image");
      return;
    end
    bring_up();
    write_routes(0);
    for (int i = 0; i < 2; i++) begin
      logic [37:0] entry;
      entry = {1'b1, 2'd1, 4'(BEAM_OF_NH[i + 1]), 11'(i + 1), 20'(200 + i)};
      words = '{entry[31:0], {26'h0, entry[37:32]}};
      u_spi.table_write(U_LOOKUP, TID_LABEL_B, 100 + i, words);
    end
    u_spi.table_sync(U_LOOKUP);
    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    for (int p = 0; p < RESERVED_PORTS; p++) reg_r({U_DOWNLINK + 16'(p), REG_DN_ABORTS}, aborts_before[p]);
    for (int p = 0; p < 4; p++) begin
      mod_aborts_before[p] = mod_aborts[p];
      repairs_before[p]    = mod_sync_repairs[p];
    end
    expect_no_downlink_errors = 0;

    // hold one marker per beam behind a full beam buffer
    for (int p = 0; p < RESERVED_PORTS; p++) mod_drain_mbps[p] = 0.0;
    for (int n = 0; n < 7; n++)
      for (int p = 0; p < RESERVED_PORTS; p++) send(mpls_label((n + p) % 4, 100 + p, 1000));
    drain(120.0);
    for (int p = 0; p < RESERVED_PORTS; p++) begin
      marker[p] = mpls_label(p, 100 + p, 200);
      marker[p].expect_forward = 0;
      marker_queue[p] = marker[p].expect_queue;
      send(marker[p]);
    end
    #20us;

    for (int p = 0; p < RESERVED_PORTS; p++) begin
      at = find_record(marker[p]);
      if (at < 0) begin
        tb_error($sformatf("the marker record for beam %0d was not found in the buffer SRAMs", marker[p].dest_beam));
        return;
      end
      d1 = {buffer_byte(at), buffer_byte(at + 1)};
      d2 = {buffer_byte(at + 2), buffer_byte(at + 3)};
      if (d1 != secded11(11'h7F0) || d2 != secded11(11'(marker[p].length() - 4))) begin
        tb_error($sformatf("marker descriptor reads %04h %04h, expected %04h %04h", d1, d2,
                           secded11(11'h7F0), secded11(11'(marker[p].length() - 4))));
        return;
      end
      marked = secded11(11'h7F0 | 11'((p + 1) << 2));
      write_buffer_byte(at, marked[15:8]);
      write_buffer_byte(at + 1, marked[7:0]);
      note($sformatf("queue %0d marker D1 %04h written as %04h (reserved bits %0d)", marker_queue[p], d1, marked, p + 1));
      flushes_before[p] = flushes_of(marker_queue[p]);
    end

    for (int p = 0; p < RESERVED_PORTS; p++) mod_drain_mbps[p] = 800.0;
    for (int waited = 0; waited < 150; waited++) begin
      flushed = 0;
      for (int p = 0; p < RESERVED_PORTS; p++)
        if (flushes_of(marker_queue[p]) > flushes_before[p]) flushed++;
      if (flushed == RESERVED_PORTS) break;
      #1us;
    end
    #5us;
    for (int p = 0; p < RESERVED_PORTS; p++) begin
      if (flushes_of(marker_queue[p]) == flushes_before[p])
        tb_error($sformatf("queue %0d not flushed after D1 reserved bits %0d", marker_queue[p], p + 1));
      if (marker[p].delivered > 0)
        tb_error($sformatf("record with D1 reserved bits %0d was forwarded on beam %0d", p + 1, marker[p].dest_beam));
      if (mod_aborts[p] - mod_aborts_before[p] != 1)
        tb_error($sformatf("downlink %0d sent %0d aborted frames for one record with reserved bits", p,
                           mod_aborts[p] - mod_aborts_before[p]));
    end

    // later traffic on every beam, the flushed queues included
    for (int n = 0; n < 6; n++)
      for (int port = 0; port < 4; port++) send(mpls_label(port, 100 + (n + port) % 4, pick(48, 300)));
    drain(200.0);
    check_buffers_held();
    for (int p = 0; p < 4; p++) begin
      if (mod_cut_frames[p] + mod_crc_errors[p] + mod_code_errors[p] > 0)
        tb_error($sformatf("downlink %0d sent %0d cut and %0d bad-CRC frames and %0d code errors", p,
                           mod_cut_frames[p], mod_crc_errors[p], mod_code_errors[p]));
      if (p >= RESERVED_PORTS && mod_aborts[p] != mod_aborts_before[p])
        tb_error($sformatf("downlink %0d sent %0d aborted frames", p, mod_aborts[p] - mod_aborts_before[p]));
      if (mod_sync_repairs[p] != repairs_before[p])
        tb_error($sformatf("downlink %0d sent-count disagrees with the modulator %0d times, so an aborted record was charged",
                           p, mod_sync_repairs[p] - repairs_before[p]));
    end
    for (int p = 0; p < RESERVED_PORTS; p++) begin
      reg_r({U_DOWNLINK + 16'(p), REG_DN_ABORTS}, value);
      if (value - aborts_before[p] != 32'd1)
        tb_error($sformatf("downlink %0d abort count rose by %0d, expected 1", p, value - aborts_before[p]));
    end

    reg_r({U_QM, REG_DESC_ECC}, desc_ecc);
    if (count_check && desc_ecc != {16'(RESERVED_PORTS), 16'd0})
      tb_error($sformatf("DESC_ECC reads 0x%08h after %0d descriptor errors, expected 0x%08h",
                         desc_ecc, RESERVED_PORTS, {16'(RESERVED_PORTS), 16'd0}));
    pass_note = $sformatf("%0d records with D1 reserved bits 1 to 3 flushed and aborted, one abort counted per port, DESC_ECC 0x%08h; later traffic forwarded",
                          RESERVED_PORTS, desc_ecc);
  endtask

  static task automatic case_transit_d1_reserved();
    descriptor_reserved(0);
  endtask

  static task automatic case_transit_d1_reserved_count();
    descriptor_reserved(1);
  endtask

`endif
