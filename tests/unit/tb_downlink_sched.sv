// ============================================================================
// tb_downlink_sched.sv — scheduler decisions against the reference order
// ============================================================================

`timescale 1ns / 1ps

module tb_downlink_sched;

  import router_pkg::*;

  localparam int VARIANT = 0;
  localparam int K       = classes(VARIANT);
  localparam int PHASE   = 60000;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR: %s", what);
  endtask

  // --------------------------------------------------------------------------
  // Scheduler under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0, rst = 1'b1;
  logic        elig_valid = 1'b0;
  logic [6:0]  elig_queue = '0;
  logic        deq_valid, deq_ready = 1'b0;
  logic [6:0]  deq_queue;
  logic        sop_seen = 1'b0, sop_charge = 1'b0;
  logic [11:0] sop_length = '0;
  logic        credit_valid = 1'b0;
  logic [1:0]  credit_beam = '0;
  logic [15:0] credit_freed = '0;
  logic [2:0]  quantum_class;
  logic [15:0] quantum_value;
  logic [15:0] sent [4], freed [4];
  logic        obs_elig, obs_sched;
  logic [6:0]  obs_elig_queue, obs_sched_queue;

  logic [15:0] quantum [8];
  assign quantum_value = quantum[quantum_class] < 16'd2048 ? 16'd2048 : quantum[quantum_class];

  downlink_sched #(.VARIANT (VARIANT), .PORT (0)) dut (
    .core_clk (clk), .core_rst (rst), .port_up (!rst),
    .elig_valid (elig_valid), .elig_queue (elig_queue),
    .flush_valid (1'b0), .flush_queue ('0), .elig_flushed (1'b0),
    .deq_valid (deq_valid), .deq_ready (deq_ready), .deq_queue (deq_queue),
    .sop_seen (sop_seen), .sop_charge (sop_charge), .sop_length (sop_length),
    .credit_valid (credit_valid), .credit_beam (credit_beam), .credit_freed (credit_freed),
    .quantum_class (quantum_class), .quantum_value (quantum_value),
    .sent (sent), .freed (freed),
    .obs_elig (obs_elig), .obs_elig_queue (obs_elig_queue),
    .obs_sched (obs_sched), .obs_sched_queue (obs_sched_queue)
  );

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Reference: the specification's decision with every earlier packet charged
  // --------------------------------------------------------------------------
  int          ref_count [4][8];
  int          ref_deficit [4][8];
  int          ref_current [4];
  int          ref_last;
  logic [15:0] ref_sent [4], ref_freed [4];

  function automatic int wrap18(input int value);
    value = value & 32'h3FFFF;
    return (value & 32'h20000) != 0 ? value - 32'h40000 : value;
  endfunction

  function automatic bit ref_eligible(input int b);
    bit any;
    any = 1'b0;
    for (int c = 0; c < K; c++) if (ref_count[b][c] > 0) any = 1'b1;
    return any && 16'(ref_sent[b] - ref_freed[b]) <= 16'(BEAM_BUFFER - BEAM_MIN_AVAIL);
  endfunction

  // returns {beam, class}, or -1 when no beam is eligible
  function automatic int ref_decide(input int length);
    int b, c, next;
    b = -1;
    for (int step = 1; step <= 4 && b < 0; step++)
      if (ref_eligible((ref_last + step) % 4)) b = (ref_last + step) % 4;
    if (b < 0) return -1;
    ref_last = b;
    if (ref_count[b][0] > 0) begin
      c = 0;
    end else begin
      c = ref_current[b];
      if (!(ref_count[b][c] > 0 && ref_deficit[b][c] > 0)) begin
        if (ref_count[b][c] == 0) ref_deficit[b][c] = 0;
        next = c;
        for (int step = 1; step <= K - 1; step++) begin
          next = 1 + (c - 1 + step) % (K - 1);
          if (ref_count[b][next] > 0) break;
        end
        ref_deficit[b][next] = wrap18(ref_deficit[b][next] + int'(quantum_value_of(next)));
        ref_current[b] = next;
        c = next;
      end
    end
    ref_count[b][c]--;
    ref_sent[b] += 16'(length);
    if (c != 0) ref_deficit[b][c] = wrap18(ref_deficit[b][c] - length);
    return b * 8 + c;
  endfunction

  function automatic int quantum_value_of(input int c);
    return quantum[c] < 16'd2048 ? 2048 : int'(quantum[c]);
  endfunction

  // --------------------------------------------------------------------------
  // Queue manager, rewrite stage and modulator stand-ins
  // --------------------------------------------------------------------------
  // Each decision draws its length when it is observed, and the start word
  // brings it after a random delay. One record in 20 carries desc_err and is
  // charged nothing, so the reference charges it 0.
  int          open_length[$];
  bit          open_charged[$];
  int          taken_length[$];
  bit          taken_charged[$];
  int          taken_due[$];
  int          taken_beam[$];
  longint      cycle = 0;
  int          beams = 1, elig_per_mille = 100, accept_per_mille = 500, sop_delay_max = 40;
  int          credit_per_mille = 30;
  bit          free_all = 1'b0;
  logic [15:0] modulator_sent [4], modulator_freed [4];

  int last_due = 0;

  function automatic int max_of(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // statistics
  int decisions = 0, early_same = 0, early_same_weighted = 0, credit_limited = 0;

  always @(posedge clk) if (!rst) begin
    cycle++;
    if (dut.decide && dut.early && dut.stage_beam == dut.pending_beam) begin
      early_same++;
      if (dut.pending_class != 3'd0) early_same_weighted++;
    end
    if (!dut.credit_ok[0] && |dut.waiting[K-1:0]) credit_limited++;

    // observed in the testbench's order: decisions, then the events that
    // they cannot yet see
    if (obs_sched) begin
      int length, expected;
      bit charged;
      length  = $urandom_range(40, MTU_IN + 4);
      charged = $urandom_range(0, 19) != 0;
      expected = ref_decide(charged ? length : 0);
      decisions++;
      if (expected < 0)
        fail($sformatf("cycle %0d: decision for queue %0d with no beam eligible", cycle, obs_sched_queue[4:0]));
      else if (int'(obs_sched_queue[4:0]) != expected)
        fail($sformatf("cycle %0d: decision for queue %0d, reference %0d", cycle, obs_sched_queue[4:0], expected));
      open_length.push_back(length);
      open_charged.push_back(charged);
    end
    if (obs_elig) ref_count[obs_elig_queue[4:3]][obs_elig_queue[2:0]]++;
    if (credit_seen) ref_freed[credit_seen_beam] = credit_seen_value;

    if (deq_valid && deq_ready) begin
      taken_length.push_back(open_length[0]);
      taken_charged.push_back(open_charged[0]);
      taken_beam.push_back(int'(deq_queue[4:3]));
      // start words come one packet apart, as from the rewrite stage
      last_due = max_of(int'(cycle) + $urandom_range(3, sop_delay_max), last_due + 6);
      taken_due.push_back(last_due);
      void'(open_length.pop_front());
      void'(open_charged.pop_front());
    end
  end

  logic        credit_seen;
  logic [1:0]  credit_seen_beam;
  logic [15:0] credit_seen_value;
  always @(posedge clk) begin
    credit_seen       <= credit_valid && !rst;
    credit_seen_beam  <= credit_beam;
    credit_seen_value <= credit_freed;
  end

  // inputs change after the edge
  always @(posedge clk) if (!rst) begin
    #1;
    elig_valid = $urandom_range(0, 999) < elig_per_mille;
    elig_queue = {2'b00, 2'($urandom_range(0, beams - 1)),
                  3'(($urandom_range(0, 15) == 0) ? 0 : $urandom_range(1, K - 1))};

    deq_ready = deq_valid && $urandom_range(0, 999) < accept_per_mille;

    sop_seen = 1'b0;
    if (taken_due.size() > 0 && taken_due[0] <= int'(cycle)) begin
      sop_seen   = 1'b1;
      sop_length = 12'(taken_length[0]);
      sop_charge = taken_charged[0];
      if (taken_charged[0]) modulator_sent[taken_beam[0]] += 16'(taken_length[0]);
      void'(taken_length.pop_front());
      void'(taken_charged.pop_front());
      void'(taken_due.pop_front());
      void'(taken_beam.pop_front());
    end

    // the modulator frees part of what it has been sent, now and then
    credit_valid = 1'b0;
    if ($urandom_range(0, 999) < credit_per_mille) begin
      int b;
      b = $urandom_range(0, 3);
      if (free_all) modulator_freed[b] = modulator_sent[b];
      else modulator_freed[b] += 16'($urandom_range(0, int'(16'(modulator_sent[b] - modulator_freed[b]))));
      credit_valid = 1'b1;
      credit_beam  = 2'(b);
      credit_freed = modulator_freed[b];
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  // Each phase sets the beams in use, the offered load against the service
  // rate and the credit return. A high load keeps every class backed up, so
  // deficits run down between 0 and a packet length, and a light one empties
  // classes, so deficits are zeroed.
  initial begin
    for (int b = 0; b < 4; b++) begin
      ref_current[b] = 1;
      ref_sent[b] = '0; ref_freed[b] = '0;
      modulator_sent[b] = '0; modulator_freed[b] = '0;
      for (int c = 0; c < 8; c++) begin
        ref_count[b][c] = 0;
        ref_deficit[b][c] = 0;
      end
    end
    ref_last = 3;
    for (int c = 0; c < 8; c++) quantum[c] = 16'($urandom_range(0, 6000));
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;

    for (int phase = 0; phase < 8; phase++) begin
      beams            = (phase % 4 == 3) ? 4 : (phase % 4 == 2) ? 2 : 1;
      elig_per_mille   = (phase % 2 == 0) ? 100 : 20;
      sop_delay_max    = (phase < 4) ? 40 : 12;
      credit_per_mille = (phase < 4) ? 60 : 8;
      repeat (PHASE) @(posedge clk);
    end

    // everything offered is served once the load stops
    elig_per_mille   = 0;
    credit_per_mille = 200;
    free_all         = 1'b1;
    repeat (20 * PHASE) @(posedge clk);
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < K; c++)
        if (ref_count[b][c] != 0) fail($sformatf("queue %0d left with %0d records", b * 8 + c, ref_count[b][c]));

    $display("decisions %0d, early on the pending beam %0d (%0d weighted), credit-limited cycles %0d",
             decisions, early_same, early_same_weighted, credit_limited);
    if (early_same_weighted == 0) fail("no weighted early decision on the pending beam was taken");
    if (credit_limited == 0) fail("no beam was ever held by its credit");
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED: %0d errors", errors);
    $finish;
  end

endmodule
