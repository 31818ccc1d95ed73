// ============================================================================
// tb_cases_link.svh — downlink framing rules seen at the modulator
// ============================================================================

`ifdef TB_NETLIST

  static task automatic case_downlink_abort_sync();  netlist_only(); endtask

`else

  // --------------------------------------------------------------------------
  // Sent-count messages while an aborted frame drains
  // --------------------------------------------------------------------------
  // The host injects an IPv4 packet with a bad header checksum into queue 0
  // of an idle router, so downlink 0 sends K_SOF and K_ABORT and then drops
  // the rest of the record. The modulator model checks the K_SYNC spacing on
  // every case, so this case only has to make the abort and wait for the
  // messages after it.
  localparam int          ABORT_LENGTH = 800;
  localparam int          SYNCS_AFTER  = 3;
  localparam logic [31:0] HOST_SEQ     = 32'hFFFF_FFFF;

  static task automatic case_downlink_abort_sync();
    tb_packet     p;
    logic [31:0]  status;
    int           aborts_before, syncs_at_abort;
    real          start;

    bring_up();
    #10us;
    allow_downlink_aborts = 1;
    aborts_before = mod_aborts[0];

    p = make_ipv4(0, seq_next[0]++, ABORT_LENGTH, 32'h0A00_0001, 0, 64, case_tag);
    p.bytes[10] = ~p.bytes[10];

    // an injected packet is admitted under the host sequence number and no merge grant
    p.dec_action = 0;
    p.allow_drop = 1;
    by_seq[longint'(HOST_SEQ)] = p;
    reg_w({U_INGRESS, REG_INJ_META0}, {1'b0, 7'd0, 6'd0, 2'(PROTO_IPV4), 3'd0, 1'b0, 1'b0, 11'(ABORT_LENGTH)});
    reg_w({U_INGRESS, REG_INJ_META1}, 32'd0);
    for (int i = 0; i < ABORT_LENGTH; i += 4)
      reg_w({U_INGRESS, REG_INJ_DATA}, {p.bytes[i], p.bytes[i + 1], p.bytes[i + 2], p.bytes[i + 3]});
    reg_w({U_INGRESS, REG_INJ_GO}, 32'd1);
    reg_r({U_INGRESS, REG_INJ_STATUS}, status);
    if (status[1]) begin
      tb_error($sformatf("injection of %0d bytes refused, INJ_STATUS 0x%08h", ABORT_LENGTH, status));
      return;
    end

    start = $realtime;
    while (mod_aborts[0] == aborts_before && $realtime - start < 100000.0) #100ns;
    if (mod_aborts[0] == aborts_before) begin
      tb_error("downlink 0 sent no aborted frame within 100 us of the injection");
      return;
    end
    syncs_at_abort = mod_sync_good[0];
    note("downlink 0 aborted the injected frame");

    start = $realtime;
    while (mod_sync_good[0] - syncs_at_abort < SYNCS_AFTER && $realtime - start < 50000.0) #100ns;
    if (mod_sync_good[0] - syncs_at_abort < SYNCS_AFTER)
      tb_error($sformatf("downlink 0 sent %0d sent-count messages in 50 us after the abort",
                         mod_sync_good[0] - syncs_at_abort));
    if (mod_frames[0] != 0) tb_error($sformatf("downlink 0 delivered %0d frames, the injected one was due to abort",
                                               mod_frames[0]));
    pass_note = $sformatf("%0d-byte frame with a bad header checksum aborted on downlink 0, %0d sent-count messages after it, none more than 256 idle pairs apart",
                          ABORT_LENGTH, mod_sync_good[0] - syncs_at_abort);
  endtask

`endif

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  static task automatic run_link_case(input string name);
    case (name)
      "downlink_abort_sync": case_downlink_abort_sync();
      default:               tb_error($sformatf("no case named %s", name));
    endcase
  endtask
