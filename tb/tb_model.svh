// ============================================================================
// tb_model.svh — reference model hookup through DPI
// ============================================================================

  // host accesses reach the model after the events of their cycle
  function automatic void take_host_accesses(input int cycle);
    while (host_log.size() > 0) begin
      host_access_t access;
      int           at_cycle;
      access   = host_log.pop_front();
      // the slave cannot act before the last address or data bit is in
      at_cycle = cycle - int'(($realtime - access.at_ns) / CORE_NS) - 1;
      model_host(access, at_cycle);
    end
  endfunction

`ifdef TB_MODEL
  `include "router_model_dpi.svh"

  int  model_mismatches;
  bit  model_frames_may_drop;
  int  model_frames_dropped;

  initial void'(rm_init(VARIANT));

  function automatic void model_miss(input string what);
    model_mismatches++;
    tb_error($sformatf("model: %s: %s", what, rm_message()));
  endfunction

  // a core reset restarts everything in the model but the table RAMs
  function automatic void model_restart();
    void'(rm_core_reset());
  endfunction

  function automatic void model_host(host_access_t access, int cycle);
    int expected;
    if (access.write) rm_reg_write(longint'(cycle), int'(access.address), int'(access.data));
    else if (rm_reg_read(longint'(cycle), int'(access.address), expected) != 0
             && expected != int'(access.data))
      tb_error($sformatf("register 0x%08h read 0x%08h, model 0x%08h", access.address,
                         access.data, expected));
  endfunction

  function automatic void model_visible(obs_event_t e);
    byte bytes[1600];
    tb_packet p;
    if (pending_merge[e.port].size() == 0) return;
    p = pending_merge[e.port][pending_merge[e.port].size() - 1];
    if (p == null) return;
    foreach (p.bytes[i]) bytes[i] = p.bytes[i];
    rm_uplink_frame(e.port, p.proto, p.length(), bytes);
    if (rm_visible(longint'(e.cycle), e.port, e.value) == 0) model_miss("visible");
  endfunction

  function automatic void model_grant(obs_event_t e);
    int port, seq;
    if (rm_grant(longint'(e.cycle), e.port, int'(e.seq), port, seq) == 0)
      model_miss($sformatf("grant of port %0d, model port %0d", e.port, port));
  endfunction

  function automatic void model_decision(obs_event_t e);
    int seen[9], predicted[9];
    seen = '{int'(e.dec.action), int'(e.dec.reason), int'(e.dec.queue), int'(e.dec.color),
             int'(e.dec.nh), int'(e.dec.proto), int'(e.dec.push), int'(e.dec.length),
             int'(e.dec.seq)};
    if (rm_decision(longint'(e.cycle), seen, predicted) == 0) begin
      string fields;
      fields = "";
      for (int i = 0; i < 8; i++) fields = {fields, $sformatf(" %0d/%0d", seen[i], predicted[i])};
      model_miss($sformatf("decision seq %0d, action reason queue colour nh proto push length seen/model:%s",
                           e.seq, fields));
    end
  endfunction

  function automatic void model_enq(obs_event_t e);
    int queue, result;
    if (rm_enqueue(longint'(e.cycle), e.queue, e.value, int'(e.seq), queue, result) == 0)
      model_miss($sformatf("admission seq %0d: queue %0d result %0d, model %0d/%0d",
                           e.seq, e.queue, e.value, queue, result));
  endfunction

  function automatic void model_sched(obs_event_t e);
    int queue;
    if (rm_schedule(longint'(e.cycle), e.port, e.queue, queue) == 0)
      model_miss($sformatf("downlink %0d served queue %0d, model %0d", e.port, e.queue, queue));
  endfunction

  function automatic void model_elig(obs_event_t e);
    if (rm_eligible(longint'(e.cycle), e.queue) == 0) model_miss($sformatf("eligible queue %0d", e.queue));
  endfunction

  function automatic void model_credit(obs_event_t e);
    rm_credit(longint'(e.cycle), e.port, e.queue, e.value);
  endfunction

  function automatic void model_frame_start(obs_event_t e);
    rm_frame_start(longint'(e.cycle), e.port, e.value);
  endfunction

  function automatic void model_port(obs_event_t e, bit up);
    if (up) rm_port_up(longint'(e.cycle), e.port);
    else begin
      rm_port_down(longint'(e.cycle), e.port);
      model_frames_may_drop = 1;
    end
  endfunction

  function automatic void model_deq(obs_event_t e);
    int bytes;
    if (rm_dequeue_done(longint'(e.cycle), e.queue, e.value, bytes) == 0)
      model_miss($sformatf("dequeue of queue %0d: %0d bytes, model %0d", e.queue, e.value, bytes));
  endfunction

  function automatic void model_page_free(obs_event_t e);
    if (rm_page_free(longint'(e.cycle), e.value) == 0) model_miss("page free");
  endfunction

  function automatic void model_flush(obs_event_t e);
    model_frames_may_drop = 1;
    if (rm_flush(longint'(e.cycle), e.queue) == 0) model_miss($sformatf("flush of queue %0d", e.queue));
  endfunction

  // frames cut by a flush or a port going down stay in the model's list
  function automatic void compare_model_frame(tb_packet p, tb_frame f);
    int  beam, proto, length, crc;
    byte bytes[1604];
    bit  same;
    forever begin
      if (rm_output_frame(f.port, beam, proto, length, crc, bytes) == 0) begin
        tb_error($sformatf("model: downlink %0d sent a frame that the model did not schedule", f.port));
        return;
      end
      same = (beam == f.beam % 4 || beam == f.beam) && proto == f.proto && length == f.bytes.size();
      for (int i = 0; same && i < length; i++) if (bytes[i] != f.bytes[i]) same = 0;
      if (same) return;
      if (!model_frames_may_drop) begin
        tb_error($sformatf("model: downlink %0d frame of %0d bytes on beam %0d differs from the model's %0d bytes on beam %0d",
                           f.port, f.bytes.size(), f.beam, length, beam));
        return;
      end
      model_frames_dropped++;
    end
  endfunction

  function automatic void model_final();
  endfunction
`else
  function automatic void model_host(host_access_t access, int cycle);
  endfunction
  function automatic void model_visible(obs_event_t e);   endfunction
  function automatic void model_grant(obs_event_t e);     endfunction
  function automatic void model_decision(obs_event_t e);  endfunction
  function automatic void model_enq(obs_event_t e);       endfunction
  function automatic void model_sched(obs_event_t e);     endfunction
  function automatic void model_elig(obs_event_t e);      endfunction
  function automatic void model_credit(obs_event_t e);    endfunction
  function automatic void model_frame_start(obs_event_t e); endfunction
  function automatic void model_port(obs_event_t e, bit up); endfunction
  function automatic void model_deq(obs_event_t e);       endfunction
  function automatic void model_page_free(obs_event_t e); endfunction
  function automatic void model_flush(obs_event_t e);     endfunction
  function automatic void model_restart();                endfunction
  function automatic void compare_model_frame(tb_packet p, tb_frame f); endfunction

`ifdef TB_NETLIST
  // a netlist has no observation signals, so its smoke case is link level
  function automatic void model_final();
    pass_note = {pass_note, " (netlist: link-level checks only)"};
  endfunction
`else
  // the decisions cannot be compared without the model, so a case fails
  function automatic void model_final();
    tb_error("reference model not built, so decisions, admissions and schedules were not compared");
  endfunction
`endif
`endif
