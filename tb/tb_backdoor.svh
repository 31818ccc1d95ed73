// ============================================================================
// tb_backdoor.svh — simulator access to table and page-chain RAMs
// ============================================================================

  // These reach into the unit hierarchy, so a netlist build has only stubs
  // that fail the case.
`ifndef TB_NETLIST

  // --------------------------------------------------------------------------
  // Label table words as stored, check bits included
  // --------------------------------------------------------------------------
  // LABEL_A in the access image, the first bank of LABEL_B in transit. The
  // build picks the path with TB_TRANSIT rather than a generate block,
  // because Verilator 5.046 now and then stops with an internal error
  // (V3Param) on a function call into a generate block.
`ifdef TB_TRANSIT
  localparam int LABEL_CODE_BITS = 45;

  function automatic logic [63:0] label_word_peek(input int index);
    return 64'(dut.u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[0].bank_memory[index]);
  endfunction

  function automatic void label_word_poke(input int index, input logic [63:0] value);
    dut.u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[0].bank_memory[index] =
      value[LABEL_CODE_BITS-1:0];
  endfunction
`else
  localparam int LABEL_CODE_BITS = 20;

  function automatic logic [63:0] label_word_peek(input int index);
    return 64'(dut.u_core.u_lookup.g_access.u_label.u_ram.g_block.memory[index]);
  endfunction

  function automatic void label_word_poke(input int index, input logic [63:0] value);
    dut.u_core.u_lookup.g_access.u_label.u_ram.g_block.memory[index] = value[LABEL_CODE_BITS-1:0];
  endfunction
`endif

  initial
`ifdef TB_TRANSIT
    if (VARIANT != 1) $fatal(1, "testbench built with TB_TRANSIT for VARIANT %0d", VARIANT);
`else
    if (VARIANT != 0) $fatal(1, "testbench built without TB_TRANSIT for VARIANT %0d", VARIANT);
`endif

  function automatic bit backdoor_ready();
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Page chains of the queue manager
  // --------------------------------------------------------------------------
  localparam int PAGES  = 16384;
  localparam int QUEUES = 128;

  function automatic int link_of(input int page);
    return int'(dut.u_core.u_qm.u_link.u_ram.storage[page][13:0]);
  endfunction

  // head entry {page, word, offset, valid, data}, tail entry {page, word, fill, data}
  function automatic int head_page_of(input int queue);
    return int'(dut.u_core.u_qm.u_head.u_ram.storage[queue][97:84]);
  endfunction

  function automatic int tail_page_of(input int queue);
    return int'(dut.u_core.u_qm.u_tail.u_ram.storage[queue][87:74]);
  endfunction

  function automatic int free_head();
    return int'(dut.u_core.u_qm.u_link.head);
  endfunction

  function automatic int free_tail();
    return int'(dut.u_core.u_qm.u_link.tail);
  endfunction

  function automatic int free_count();
    return int'(dut.u_core.u_qm.u_link.count);
  endfunction

  // Cut an idle free chain to its first `keep` - 1 pages and its tail
  // page, by copying the link word that points at the tail (its last but one
  // page names it) into the last page kept. The head and its cached link
  // stay valid, and the pages cut out are set aside. The free-page account
  // is left alone, so admission goes on as before and the packer waits on
  // the short chain for the pages that readers return.
  //
  // The count register returns to its own value when a force is released,
  // so the force is held until the first cycle that changes the count,
  // whose update is computed from the forced value.
  bit count_forced;

  task automatic shorten_free_chain(input int keep, ref bit taken[int]);
    int page, last, before_tail;
    page = free_head();
    for (int n = 0; n < free_count() - 1; n++) begin
      if (n == keep - 2) last = page;
      if (n >= keep - 1) taken[page] = 1;
      if (n == free_count() - 2) before_tail = page;
      page = link_of(page);
    end
    @(negedge `TB_CORE_CLK);
    dut.u_core.u_qm.u_link.u_ram.storage[last] = dut.u_core.u_qm.u_link.u_ram.storage[before_tail];
    force dut.u_core.u_qm.u_link.count = 15'(keep);
    count_forced = 1;
  endtask

`ifdef TB_CORE_CLK
  initial begin : count_release
    bit changing;
    count_forced = 0;
    changing     = 0;
    forever begin
      @(posedge `TB_CORE_CLK);
      #1;
      if (count_forced && changing) begin
        release dut.u_core.u_qm.u_link.count;
        count_forced = 0;
        changing     = 0;
      end else if (count_forced) begin
        changing = dut.u_core.u_qm.u_link.free_gnt != '0 || dut.u_core.u_qm.u_link.alloc_gnt != '0
                   || dut.u_core.u_qm.u_link.splice_gnt;
      end
    end
  end
`endif

  // Every page must sit on exactly one chain: the free chain, one queue's
  // chain from its head page to its tail page, or the set taken above.
  // Only valid while the queue manager is idle.
  function automatic int check_page_ownership(input bit taken[int], output string report,
                                              output int queue_pages);
    byte owners[PAGES];
    int  page, steps, faults;
    report      = "";
    faults      = 0;
    queue_pages = 0;
    foreach (owners[p]) owners[p] = 0;
    foreach (taken[p]) owners[p]++;

    page = free_head();
    for (int n = 0; n < free_count(); n++) begin
      owners[page]++;
      if (n == free_count() - 1 && page != free_tail()) begin
        faults++;
        report = $sformatf("free chain of %0d pages ends at page %0d, tail register %0d",
                           free_count(), page, free_tail());
      end
      page = link_of(page);
    end

    for (int queue = 0; queue < QUEUES; queue++) begin
      page  = head_page_of(queue);
      steps = 0;
      forever begin
        owners[page]++;
        queue_pages++;
        if (page == tail_page_of(queue)) break;
        page = link_of(page);
        if (++steps >= PAGES) begin
          faults++;
          if (report == "") report = $sformatf("queue %0d chain never reaches its tail page %0d",
                                               queue, tail_page_of(queue));
          break;
        end
      end
    end

    for (int p = 0; p < PAGES; p++)
      if (owners[p] != 1) begin
        faults++;
        if (report == "") report = $sformatf("page %0d is on %0d chains", p, owners[p]);
      end
    return faults;
  endfunction

  // --------------------------------------------------------------------------
  // Free followed by an allocation with one page on the free chain
  // --------------------------------------------------------------------------
  // When the chain holds one page and the packer asks for it, the request
  // is held back until a reader frees a page, and let go in the next cycle,
  // so that the allocation meets the free of the cycle before.
  bit race_armed;
  int race_hits;
  int race_misses;

`ifdef TB_CORE_CLK
  localparam int R_IDLE = 0, R_HOLD = 1, R_LET_GO = 2;

  initial begin : race_driver
    int state;
    int held;
    race_armed  = 0;
    race_hits   = 0;
    race_misses = 0;
    state       = R_IDLE;
    held        = 0;
    forever begin
      @(posedge `TB_CORE_CLK);
      #1;
      case (state)
        R_IDLE:
          if (race_armed && dut.u_core.u_qm.u_link.count == 15'd1
              && dut.u_core.u_qm.u_link.alloc_req[0] && dut.u_core.u_qm.u_link.free_req == '0) begin
            force dut.u_core.u_qm.u_link.alloc_ok = 1'b0;
            held  = 0;
            state = R_HOLD;
          end
        R_HOLD: begin
          held++;
          if (dut.u_core.u_qm.u_link.free_req != '0 && dut.u_core.u_qm.u_link.count == 15'd1) begin
            state = R_LET_GO;
          end else if (held > 400 || !race_armed) begin
            release dut.u_core.u_qm.u_link.alloc_ok;
            state = R_IDLE;
          end
        end
        default: begin
          release dut.u_core.u_qm.u_link.alloc_ok;
          #1;
          if (dut.u_core.u_qm.u_link.alloc_gnt[0]) race_hits++;
          else race_misses++;
          state = R_IDLE;
        end
      endcase
    end
  end
`endif

`else

  function automatic logic [63:0] label_word_peek(input int index);
    return '0;
  endfunction

  function automatic void label_word_poke(input int index, input logic [63:0] value);
  endfunction

  bit race_armed;
  int race_hits;
  int race_misses;

  function automatic bit backdoor_ready();
    return 0;
  endfunction
  function automatic int free_count();
    return 0;
  endfunction
  task automatic shorten_free_chain(input int keep, ref bit taken[int]);
  endtask
  function automatic int check_page_ownership(input bit taken[int], output string report,
                                              output int queue_pages);
    report      = "no page chains in a netlist";
    queue_pages = 0;
    return 1;
  endfunction

`endif
