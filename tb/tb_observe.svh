// ============================================================================
// tb_observe.svh — capture of the core observation events
// ============================================================================

  typedef struct {
    int          cycle;
    int          port;
    int          queue;
    int          value;
    longint      seq;
    router_pkg::decision_t dec;
  } obs_event_t;

  localparam int EV_GRANT = 0, EV_DECISION = 1, EV_ENQ = 2, EV_SCHED = 3, EV_VISIBLE = 4,
                 EV_ELIG = 5, EV_CREDIT = 6, EV_PORT_UP = 7, EV_PORT_DOWN = 8, EV_DEQ = 9,
                 EV_PAGE_FREE = 10, EV_FLUSH = 11, EV_FRAME_START = 12;

  // every event as it happened
  obs_event_t ev_visible[$];
  obs_event_t ev_grant[$];
  obs_event_t ev_decision[$];
  obs_event_t ev_enq[$];
  obs_event_t ev_deq[$];
  obs_event_t ev_flush[$];
  obs_event_t ev_sched[$];
  obs_event_t ev_elig[$];
  obs_event_t ev_credit[$];
  obs_event_t ev_port[$];
  obs_event_t ev_page_free[$];
  obs_event_t ev_frame_start[$];

  // packet identity per merge sequence number
  tb_packet  by_seq[longint];
  tb_packet  pending_merge[4][$];

  int        core_cycle;
  bit        core_in_reset;

  // downlink port state as the router reports it
  bit        dn_port_up[4];

  // a unit whose signals are not in the design cannot be observed, so the
  // cases that need it fail with this text
  string     missing_observation;

  initial begin
    missing_observation = "";
`ifndef TB_OBS_UPLINK
    missing_observation = {missing_observation, " uplink"};
`endif
`ifndef TB_OBS_INGRESS
    missing_observation = {missing_observation, " ingress"};
`endif
`ifndef TB_OBS_QM
    missing_observation = {missing_observation, " qm"};
`endif
`ifndef TB_OBS_DOWNLINK
    missing_observation = {missing_observation, " downlink"};
`endif
  end

`ifdef TB_OBS_DOWNLINK
  // start words taken by the rewrite stages, and whether each is charged
  logic [3:0] frame_start, frame_charged;
  for (genvar p = 0; p < 4; p++) begin : g_frame_start
    assign frame_start[p]   = dut.u_core.u_downlink.g_port[p].sop_seen;
    assign frame_charged[p] = dut.u_core.u_downlink.g_port[p].sop_charge;
  end
`endif

`ifdef TB_CORE_CLK
  // events of one cycle go to the checks in the model's order: choices
  // first, then the events that they cannot yet see, then host accesses
  always @(posedge `TB_CORE_CLK) begin
    obs_event_t e;
    obs_event_t choices[$];
    obs_event_t others[$];
    int         kinds[$];
    int         other_kinds[$];

    choices.delete();
    others.delete();
    kinds.delete();
    other_kinds.delete();
    core_cycle++;
    core_in_reset = `TB_CORE_RST;
    e.cycle = int'(`TB_CORE_TIME);
    e.port  = 0; e.queue = 0; e.value = 0; e.seq = 0; e.dec = '0;

`ifdef TB_OBS_INGRESS
    if (dut.u_core.u_ingress.obs_grant) begin
      e.port = int'(dut.u_core.u_ingress.obs_grant_port);
      e.seq  = longint'(dut.u_core.u_ingress.obs_grant_seq);
      choices.push_back(e); kinds.push_back(EV_GRANT);
    end
    if (dut.u_core.u_ingress.obs_decision) begin
      e.dec = dut.u_core.u_ingress.obs_dec;
      e.seq = longint'(e.dec.seq);
      choices.push_back(e); kinds.push_back(EV_DECISION);
    end
`endif
`ifdef TB_OBS_QM
    if (dut.u_core.u_qm.obs_enq) begin
      e.queue = int'(dut.u_core.u_qm.obs_enq_queue);
      e.value = int'(dut.u_core.u_qm.obs_enq_result);
      e.seq   = longint'(dut.u_core.u_qm.obs_enq_seq);
      choices.push_back(e); kinds.push_back(EV_ENQ);
    end
`endif
`ifdef TB_OBS_DOWNLINK
    for (int p = 0; p < 4; p++)
      if (dut.u_core.u_downlink.obs_sched[p]) begin
        e.port  = p;
        e.queue = int'(dut.u_core.u_downlink.obs_sched_queue[p]);
        choices.push_back(e); kinds.push_back(EV_SCHED);
      end
`endif

`ifdef TB_OBS_UPLINK
    for (int i = 0; i < 4; i++)
      if (dut.u_core.u_uplink.obs_visible[i]) begin
        e.port  = i;
        e.value = int'(dut.u_core.u_uplink.obs_visible_len[i]);
        others.push_back(e); other_kinds.push_back(EV_VISIBLE);
      end
`endif
`ifdef TB_OBS_DOWNLINK
    for (int p = 0; p < 4; p++) begin
      e.port = p;
      if (dut.u_core.u_downlink.obs_elig[p]) begin
        e.queue = int'(dut.u_core.u_downlink.obs_elig_queue[p]);
        others.push_back(e); other_kinds.push_back(EV_ELIG);
      end
      if (dut.u_core.u_downlink.obs_credit[p]) begin
        e.queue = int'(dut.u_core.u_downlink.obs_credit_beam[p]);
        e.value = int'(dut.u_core.u_downlink.obs_credit_freed[p]);
        others.push_back(e); other_kinds.push_back(EV_CREDIT);
      end
      if (dut.u_core.u_downlink.obs_port_up[p]) begin
        others.push_back(e); other_kinds.push_back(EV_PORT_UP);
      end
      if (dut.u_core.u_downlink.obs_port_down[p]) begin
        others.push_back(e); other_kinds.push_back(EV_PORT_DOWN);
      end

      // A start word in the cycle that the port goes down is not charged, so
      // the port event goes first.
      if (frame_start[p]) begin
        e.value = int'(frame_charged[p]);
        others.push_back(e); other_kinds.push_back(EV_FRAME_START);
      end
    end
    e.port = 0;
`endif
`ifdef TB_OBS_QM
    if (dut.u_core.u_qm.obs_deq_done) begin
      e.queue = int'(dut.u_core.u_qm.obs_deq_queue);
      e.value = int'(dut.u_core.u_qm.obs_deq_bytes);
      others.push_back(e); other_kinds.push_back(EV_DEQ);
    end
    if (dut.u_core.u_qm.obs_page_free) begin
      e.value = int'(dut.u_core.u_qm.obs_page_free_count);
      others.push_back(e); other_kinds.push_back(EV_PAGE_FREE);
    end
    if (dut.u_core.u_qm.obs_flush) begin
      e.queue = int'(dut.u_core.u_qm.obs_flush_queue);
      others.push_back(e); other_kinds.push_back(EV_FLUSH);
    end
`endif

    foreach (choices[i]) take_event(kinds[i], choices[i]);
    foreach (others[i]) take_event(other_kinds[i], others[i]);
    take_host_accesses(e.cycle);
  end
`endif

  function automatic void take_event(input int kind, input obs_event_t e);
    case (kind)
      EV_GRANT:       begin ev_grant.push_back(e);       observe_grant(e);    model_grant(e);         end
      EV_DECISION:    begin ev_decision.push_back(e);    observe_decision(e); model_decision(e);      end
      EV_ENQ:         begin ev_enq.push_back(e);         observe_enq(e);      model_enq(e);           end
      EV_SCHED:       begin ev_sched.push_back(e);       model_sched(e);                              end
      EV_VISIBLE:     begin ev_visible.push_back(e);     observe_visible(e);  model_visible(e);       end
      EV_ELIG:        begin ev_elig.push_back(e);        model_elig(e);                               end
      EV_CREDIT:      begin ev_credit.push_back(e);      model_credit(e);                             end
      EV_PORT_UP:     begin ev_port.push_back(e);        model_port(e, 1);    dn_port_up[e.port] = 1; end
      EV_PORT_DOWN:   begin ev_port.push_back(e);        model_port(e, 0);    dn_port_up[e.port] = 0; end
      EV_DEQ:         begin ev_deq.push_back(e);         model_deq(e);                                end
      EV_PAGE_FREE:   begin ev_page_free.push_back(e);   model_page_free(e);                          end
      EV_FLUSH:       begin ev_flush.push_back(e);       model_flush(e);                              end
      EV_FRAME_START: begin ev_frame_start.push_back(e); model_frame_start(e);                        end
      default: ;
    endcase
  endfunction
