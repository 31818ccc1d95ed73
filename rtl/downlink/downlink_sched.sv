// ============================================================================
// downlink_sched.sv — per-port beam round robin and class scheduler
// ============================================================================

module downlink_sched #(
  parameter int VARIANT = 0,
  parameter int PORT    = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        port_up,

  // events already filtered to this port, registered
  input  logic        elig_valid,
  input  logic [6:0]  elig_queue,
  input  logic        flush_valid,
  input  logic [4:0]  flush_queue,
  input  logic        elig_flushed,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [6:0]  deq_queue,

  // length of the dequeued packet, from the rewrite stage
  input  logic        sop_seen,
  input  logic        sop_charge,
  input  logic [11:0] sop_length,

  input  logic        credit_valid,
  input  logic [1:0]  credit_beam,
  input  logic [15:0] credit_freed,

  output logic [2:0]  quantum_class,
  input  logic [15:0] quantum_value,
  output logic [15:0] sent [4],
  output logic [15:0] freed [4],

  output logic        obs_elig,
  output logic [6:0]  obs_elig_queue,
  output logic        obs_sched,
  output logic [6:0]  obs_sched_queue
);

  import router_pkg::*;

  localparam int K  = classes(VARIANT);
  localparam int CW = $clog2(K);
  localparam int QW = 2 + CW;
  localparam int Q  = 4 * K;

  typedef logic signed [17:0] deficit_t;

  // longest charge: the largest stored length plus a pushed label
  localparam int LENGTH_MAX = MTU_IN + 4;

  // The queue index is {beam, class}, so the class count must be a power of
  // two, and an access class has bit 2 clear.
  if (K != 1 << CW) begin : g_class_check
    $error("downlink_sched: %0d classes is not a power of two", K);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [QW-1:0] index_of(input logic [1:0] b, input logic [2:0] c);
    return {b, c[CW-1:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A compare with a constant is written as plain logic, which takes a few
  // LUTs where the tools would build a carry chain.
  function automatic logic above(input logic [16:0] value, input logic [16:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 17; i++) result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // ==========================================================================
  // Eligible counts
  // ==========================================================================
  // Counts sit in distributed RAM and are updated over two clocks: the word
  // is read and registered, then stepped and written back. A second event on
  // the same queue takes the stepped value from the write stage. The flags
  // E > 0 are kept exact in registers. A flushed entry is marked in a flag
  // register and its RAM word is ignored until rewritten. Each word carries
  // a spare bit (E = 1) beside its count, so the decrement sets its flag
  // without a compare after the read. The bit is worked out from the word
  // before the step, which keeps the compare off the end of the carry chain.
  logic [22:0]  count_ram [Q];
  logic [Q-1:0] waiting, flushed;
  logic         apply;
  logic [1:0]   apply_beam;
  logic [2:0]   apply_class;

  logic elig_mine, flush_mine;
  logic [QW-1:0] elig_index, flush_index, apply_index, dec_index;
  assign elig_mine   = elig_valid;
  assign flush_mine  = flush_valid;
  assign elig_index  = index_of(elig_queue[4:3], elig_queue[2:0]);
  assign flush_index = index_of(flush_queue[4:3], flush_queue[2:0]);
  assign apply_index = index_of(apply_beam, apply_class);

  // the decided queue holds still until the next decision, which waits for
  // the decrement
  assign dec_index = apply_index;

  // decrement of the decided queue, waiting for a free clock
  logic        dec_pending, dec_want, apply_live, apply_flushed;
  logic        elig_write, elig_merge, dec_flush, dec_take, dec_hold;
  assign apply_live = apply && !apply_flushed;
  assign dec_want   = apply_live || dec_pending;

  // a flush wins over an eligibility event or a decrement in the same clock
  assign elig_write = elig_mine && !elig_flushed;
  assign dec_flush  = flush_mine && flush_index == dec_index;
  assign elig_merge = elig_write && dec_want && elig_index == dec_index;
  assign dec_take   = dec_want && !dec_flush && !elig_write;
  assign dec_hold   = dec_want && !dec_take && !elig_merge && !dec_flush;

  // The read stage registers the RAM word, the flushed flag and a match with
  // the word being written, and the write stage picks among them. The bypass
  // thus sits after the read register instead of in front of it.
  logic          read_valid;
  logic [QW-1:0] read_index;
  assign read_valid = (elig_write && !elig_merge) || dec_take;
  assign read_index = elig_write ? elig_index : dec_index;

  logic          step_valid, step_down, step_hit, step_flushed;
  logic [QW-1:0] step_index;
  logic [21:0]   step_ram, step_base, step_value, written;
  logic          step_ram_one, step_one, value_one, written_one;
  assign step_base  = step_hit ? written : step_flushed ? 22'd0 : step_ram;
  assign step_one   = step_hit ? written_one : !step_flushed && step_ram_one;
  assign step_value = step_base + (step_down ? '1 : 22'd1);
  assign value_one  = step_base[21:2] == '0 && step_base[1:0] == (step_down ? 2'd2 : 2'd0);

  always_ff @(posedge core_clk) if (step_valid) count_ram[step_index] <= {value_one, step_value};

  always_ff @(posedge core_clk) begin
    {step_ram_one, step_ram} <= count_ram[read_index];
    written     <= step_value;
    written_one <= value_one;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      waiting      <= '0;
      flushed      <= '1;
      dec_pending  <= 1'b0;
      step_valid   <= 1'b0;
      step_down    <= 1'b0;
      step_index   <= '0;
      step_hit     <= 1'b0;
      step_flushed <= 1'b1;
    end else begin
      step_valid   <= read_valid;
      step_down    <= !elig_write;
      step_index   <= read_index;
      // the flag and the match are looked up for both candidates, which
      // keeps the event select off the front of the flag mux
      step_hit     <= step_valid && (elig_write ? step_index == elig_index : step_index == dec_index);
      step_flushed <= elig_write ? flushed[elig_index] : flushed[dec_index];

      dec_pending <= dec_hold;

      // The decremented flag lands from the write stage, later events win.
      // Only an eligibility event clears a flushed flag. A pending decrement
      // never meets a flushed queue, because the decision takes the flag and
      // a later flush withdraws the decrement, so its clear would be idle.
      if (step_valid && step_down) waiting[step_index] <= !step_one;
      if (elig_write) flushed[elig_index] <= 1'b0;
      if (elig_write) waiting[elig_index] <= 1'b1;
      if (flush_mine) begin
        waiting[flush_index] <= 1'b0;
        flushed[flush_index] <= 1'b1;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_rst && dec_want && flushed[dec_index])
      $error("downlink_sched: decrement pending on a flushed queue");

  always_ff @(posedge core_clk)
    if (!core_rst && (waiting & flushed) != '0)
      $error("downlink_sched: flushed queue marked waiting");
`endif

  // ==========================================================================
  // Deficits
  // ==========================================================================
  // Deficits sit in distributed RAM, touched only by this port's own refill
  // and charge, one access per clock. A zeroed entry is marked in a flag and
  // the RAM word is ignored until the next write.
  deficit_t     deficit_ram [Q];
  logic [Q-1:0] zeroed, positive;
  logic [2:0]   current [4];

  // An access is read and registered in one clock and stepped and written
  // in the next. An access of the same queue in the next clock takes the
  // stepped value from the write stage. As for the counts, the RAM word, the
  // zeroed flag and the address match are registered and chosen after. A
  // charge adds the complement of the length and a carry in (step_charge),
  // which saves a carry chain for the negation.
  logic          deficit_we;
  logic [QW-1:0] deficit_addr;
  deficit_t      deficit_amount;

  logic          step_we, step_same, step_zeroed, step_charge;
  logic [QW-1:0] step_addr;
  deficit_t      step_old, step_read, step_last, step_amount, step_new;
  assign step_old = step_same ? step_last : step_zeroed ? '0 : step_read;
  assign step_new = step_old + step_amount + deficit_t'(step_charge);

  always_ff @(posedge core_clk) if (step_we) deficit_ram[step_addr] <= step_new;

  always_ff @(posedge core_clk) begin
    step_read <= deficit_ram[deficit_addr];
    step_last <= step_new;
  end

  // ==========================================================================
  // Decision, two stages
  // ==========================================================================
  // The first stage picks a beam and, for every beam, its class from the
  // registered flags. The second stage takes that choice only when no input
  // of the first stage changed in the clock between, so the result equals a
  // choice made from the flags of the second clock. Credit and charge
  // updates reach the flags a clock late and hold the second stage for two.
  logic [3:0]  credit_ok, credit_room;
  logic [15:0] credit_used [4];
  logic [1:0] last_beam;
  logic       busy, waiting_sop, charge_pending;
  logic [1:0] pending_beam;
  logic [2:0] pending_class;
  logic       next_open, next_taken;
  logic [1:0] next_beam;
  logic [2:0] next_class;
  logic [11:0] sop_length_held;
  logic        sop_charge_held;

  logic [3:0] beam_ok;
  always_comb
    for (int b = 0; b < 4; b++)
      beam_ok[b] = port_up && |waiting[b * K +: K] && credit_ok[b];

  logic [1:0] pick_beam;
  logic       pick_any;
  logic [2:0] pick_class  [4];
  logic [3:0] pick_refill, pick_zero;

  always_comb begin
    pick_any  = |beam_ok;
    pick_beam = last_beam;
    for (int step = 4; step >= 1; step--)
      if (beam_ok[2'(last_beam + 2'(step))]) pick_beam = 2'(last_beam + 2'(step));

    // The next weighted class after c is the lowest waiting class above c,
    // or else the lowest waiting class, which wraps round to c itself. Both
    // searches run side by side on the flags, without a rotation by c.
    for (int b = 0; b < 4; b++) begin
      logic [K-1:0] flags;
      logic [2:0]   c, next;
      flags = waiting[b * K +: K];
      c     = current[b];
      next  = c;
      for (int k = K - 1; k >= 1; k--) if (flags[k]) next = 3'(k);
      for (int k = K - 1; k >= 1; k--) if (flags[k] && 3'(k) > c) next = 3'(k);
      pick_class[b]  = 3'd0;
      pick_refill[b] = 1'b0;
      pick_zero[b]   = 1'b0;
      if (!flags[0]) begin
        pick_class[b] = c;
        if (!(flags[c[CW-1:0]] && positive[b * K + int'(c[CW-1:0])])) begin
          pick_refill[b] = 1'b1;
          pick_zero[b]   = !flags[c[CW-1:0]];
          pick_class[b]  = next;
        end
      end
    end
  end

  // first stage registers
  logic       stage_any;
  logic [1:0] stage_beam;
  logic [2:0] stage_class  [4];
  logic [3:0] stage_refill, stage_zero;
  logic [2:0] stage_current [4];

  // Events that change a first-stage input, and the two-clock hold. Every
  // hold of the decision is gathered a clock ahead into one register
  // (quiet), among them the pending decrement and the decrement in the
  // write stage, which are both known from the clock before.
  logic disturb, disturb_late, late_held, late_held2, was_up, quiet;
  assign disturb      = (elig_mine && !waiting[elig_index]) || flush_mine || apply
                     || (step_valid && step_down);
  assign disturb_late = credit_valid || (port_up != was_up) || (charge_pending && !apply);

  // A second decision may be taken while the length of the first is still
  // to come, once the first request is taken. The round robin reaches the
  // first beam last, so it picks another beam only when one is eligible, and
  // then it reads nothing of the first beam's state. It picks the first beam
  // again only when that decision cannot depend on the due charge, which
  // same_safe tells for the pending beam:
  //  - class 0 is waiting, or the pending decision was class 0,
  //  - the pending class has no record left, so its deficit is zeroed and
  //    the charge is dropped,
  //  - the pending class keeps a deficit that no length can use up, or has
  //    none left already,
  //  - and the beam keeps its credit after the longest charge.
  // The flags of a refill land three clocks after it, so same_safe waits
  // that long after every decision. A weighted pending class is the current
  // class of its beam by then, so its flags are read at charge_index. The
  // deficit RAM reads charge_index in every clock without a refill, and the
  // deficit test (pending_settled) is registered from its read stage, so it
  // lands three clocks after an access, as a flag of the written word would.
  logic same_safe, stage_same_safe, pending_settled, apply_held, apply_held2;
  logic [QW-1:0] charge_index;
  assign charge_index = index_of(pending_beam, pending_class);
  assign same_safe    = credit_room[pending_beam] && !apply && !apply_held && !apply_held2
                     && (waiting[index_of(pending_beam, 3'd0)] || pending_class == 3'd0
                         || !waiting[charge_index] || pending_settled);

  logic decide, early;
  assign early  = busy && waiting_sop && !deq_valid && !next_open
               && (stage_beam != pending_beam || stage_same_safe);
  assign decide = stage_any && quiet && (!busy || early);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      stage_any    <= 1'b0;
      stage_beam   <= '0;
      stage_refill <= '0;
      stage_zero   <= '0;
      for (int b = 0; b < 4; b++) begin
        stage_class[b]   <= '0;
        stage_current[b] <= 3'd1;
      end
      stage_same_safe <= 1'b0;
      apply_held   <= 1'b0;
      apply_held2  <= 1'b0;
      late_held    <= 1'b1;
      late_held2   <= 1'b1;
      quiet        <= 1'b0;
      was_up       <= 1'b0;
    end else begin
      stage_any    <= pick_any && !(busy && (deq_valid || next_open)) && !decide;
      stage_beam   <= pick_beam;
      stage_refill <= pick_refill;
      stage_zero   <= pick_zero;
      for (int b = 0; b < 4; b++) begin
        stage_class[b]   <= pick_class[b];
        stage_current[b] <= current[b];
      end
      stage_same_safe <= same_safe;
      apply_held   <= apply;
      apply_held2  <= apply_held;
      late_held    <= disturb_late;
      late_held2   <= late_held;
      quiet        <= !(disturb || disturb_late || late_held || late_held2 || dec_hold || dec_take);
      was_up       <= port_up;
    end

  // ==========================================================================
  // Decision effects and charge
  // ==========================================================================
  logic       apply_refill, apply_zero;
  logic [2:0] apply_current;

  // one deficit access per clock: refill on apply, charge otherwise
  logic [QW-1:0] zero_index;
  assign zero_index = index_of(apply_beam, apply_current);

  // The flushed flag of the decided queue is taken with the decision, as it
  // will read in the next clock, so the decrement test reads one register.
  // A decision is taken only when the flags of the first stage held still,
  // so the decided queue still has E above zero and cannot be flushed. Only
  // a flush in the decision clock itself marks it.
  logic [QW-1:0] stage_index;
  logic          stage_flushed;
  assign stage_index   = index_of(stage_beam, stage_class[stage_beam]);
  assign stage_flushed = flush_mine && flush_index == stage_index;

  // The quantum is read at the decision and held for the refill. It comes
  // already raised to the 2,048-byte floor.
  logic [15:0] quantum_now, quantum_held;
  assign quantum_class = stage_class[stage_beam];
  assign quantum_now   = quantum_value;

  // The sign test of a written deficit is registered and lands two clocks
  // after the access. A charge holds the decision for three clocks, and a
  // refill is always followed by a charge.
  logic          positive_we;
  logic [QW-1:0] positive_index;
  deficit_t      positive_value;

  // An early decision that zeroes the pending class drops the deficit part
  // of the due charge, as if the charge had come first.
  logic charge_now, charge_void;
  assign charge_now = charge_pending && !apply;

  always_comb begin
    deficit_we     = 1'b0;
    deficit_addr   = charge_index;
    deficit_amount = ~deficit_t'(sop_length_held);
    if (apply) begin
      deficit_addr   = apply_index;
      deficit_amount = deficit_t'(quantum_held);
      deficit_we     = apply_refill;
    end else if (charge_now) begin
      deficit_we = sop_charge_held && pending_class != 3'd0 && !charge_void;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int b = 0; b < 4; b++) begin
        current[b] <= 3'd1;
        sent[b]    <= '0;
        freed[b]   <= '0;
      end
      zeroed          <= '1;
      positive        <= '0;
      pending_settled <= 1'b1;
      charge_void     <= 1'b0;
      quantum_held    <= '0;
      positive_we     <= 1'b0;
      positive_index  <= '0;
      positive_value  <= '0;
      step_we         <= 1'b0;
      step_addr       <= '0;
      step_same       <= 1'b0;
      step_zeroed     <= 1'b1;
      step_amount     <= '0;
      step_charge     <= 1'b0;
      credit_ok       <= '0;
      for (int b = 0; b < 4; b++) credit_used[b] <= '0;
      credit_room     <= '0;
      last_beam       <= 2'd3;
      busy            <= 1'b0;
      waiting_sop     <= 1'b0;
      charge_pending  <= 1'b0;
      sop_length_held <= '0;
      sop_charge_held <= 1'b0;
      apply           <= 1'b0;
      apply_refill    <= 1'b0;
      apply_zero      <= 1'b0;
      apply_beam      <= '0;
      apply_class     <= '0;
      apply_current   <= '0;
      apply_flushed   <= 1'b0;
      deq_valid       <= 1'b0;
      deq_queue       <= '0;
      pending_beam    <= '0;
      pending_class   <= '0;
      next_open       <= 1'b0;
      next_taken      <= 1'b0;
      next_beam       <= '0;
      next_class      <= '0;
      obs_elig        <= 1'b0;
      obs_elig_queue  <= '0;
      obs_sched       <= 1'b0;
      obs_sched_queue <= '0;
    end else begin
      obs_elig       <= elig_mine;
      obs_elig_queue <= elig_queue;
      obs_sched      <= 1'b0;
      apply          <= 1'b0;
      if (positive_we) begin
        positive[positive_index] <= !positive_value[17] && |positive_value[16:0];
      end
      pending_settled <= step_old[17] || !(|step_old[16:0]) || above(step_old[16:0], 17'(LENGTH_MAX));

      step_we        <= deficit_we;
      step_addr      <= deficit_addr;
      step_same      <= step_we && step_addr == deficit_addr;
      step_zeroed    <= zeroed[deficit_addr];
      step_amount    <= deficit_amount;
      step_charge    <= !apply;
      positive_we    <= step_we;
      positive_index <= step_addr;
      positive_value <= step_new;

      // The bytes in flight are registered before the compare, so a credit
      // flag lags sent and freed by two clocks. The three clocks of hold
      // after a credit update or charge still cover that.
      for (int b = 0; b < 4; b++) begin
        credit_used[b] <= sent[b] - freed[b];
        credit_ok[b]   <= !above(17'(credit_used[b]), 17'(BEAM_BUFFER - BEAM_MIN_AVAIL));
        credit_room[b] <= !above(17'(credit_used[b]), 17'(BEAM_BUFFER - BEAM_MIN_AVAIL - LENGTH_MAX));
      end

      if (decide) begin
        busy            <= 1'b1;
        deq_valid       <= 1'b1;
        deq_queue       <= {2'(PORT), stage_beam, stage_class[stage_beam]};
        if (busy) begin
          next_open  <= 1'b1;
          next_beam  <= stage_beam;
          next_class <= stage_class[stage_beam];
          if (stage_beam == pending_beam && stage_zero[stage_beam]) charge_void <= 1'b1;
        end else begin
          pending_beam  <= stage_beam;
          pending_class <= stage_class[stage_beam];
        end
        last_beam       <= stage_beam;
        apply           <= 1'b1;
        apply_beam      <= stage_beam;
        apply_class     <= stage_class[stage_beam];
        apply_refill    <= stage_refill[stage_beam];
        apply_zero      <= stage_zero[stage_beam];
        apply_current   <= stage_current[stage_beam];
        apply_flushed   <= stage_flushed;
        obs_sched       <= 1'b1;
        obs_sched_queue <= {2'(PORT), stage_beam, stage_class[stage_beam]};
        quantum_held    <= quantum_now;
      end

      // refill and zero in the clock after the decision
      if (apply && apply_refill) begin
        current[apply_beam] <= apply_class;
        zeroed[apply_index] <= 1'b0;
      end
      if (apply && apply_zero) begin
        zeroed[zero_index]   <= 1'b1;
        positive[zero_index] <= 1'b0;
      end

      if (deq_valid && deq_ready) begin
        deq_valid <= 1'b0;
        if (next_open) next_taken  <= 1'b1;
        else           waiting_sop <= 1'b1;
      end

      // the length arrives with the sop word and is charged when the RAM is free
      if (waiting_sop && sop_seen) begin
        waiting_sop     <= 1'b0;
        charge_pending  <= 1'b1;
        sop_length_held <= sop_length;
        sop_charge_held <= sop_charge;
      end
      // the second decision, if any, takes the place of the first
      if (charge_now) begin
        charge_pending <= 1'b0;
        charge_void    <= 1'b0;
        busy           <= next_open;
        next_open      <= 1'b0;
        next_taken     <= 1'b0;
        pending_beam   <= next_beam;
        pending_class  <= next_class;
        if (next_taken || (next_open && deq_valid && deq_ready)) waiting_sop <= 1'b1;
        if (sop_charge_held) begin
          sent[pending_beam] <= sent[pending_beam] + 16'(sop_length_held);
          if (pending_class != 3'd0 && !charge_void) begin
            zeroed[charge_index] <= 1'b0;
          end
        end
      end

      if (was_up && !port_up)
        for (int b = 0; b < 4; b++) freed[b] <= '0;
      if (credit_valid) freed[credit_beam] <= credit_freed;

      // a port going down abandons its request and restarts credit from zero
      if (!port_up) begin
        deq_valid      <= 1'b0;
        waiting_sop    <= 1'b0;
        charge_pending <= 1'b0;
        busy           <= 1'b0;
        next_open      <= 1'b0;
        next_taken     <= 1'b0;
        charge_void    <= 1'b0;
        for (int b = 0; b < 4; b++) sent[b] <= '0;
      end
    end

`ifndef SYNTHESIS
  // The safety of an early decision on the pending beam is worked out again
  // from the deficit RAM and the credit counts, one clock ahead as same_safe.
  logic safe_check;
  always_ff @(posedge core_clk) begin
    logic [K-1:0]  flags;
    logic [QW-1:0] index;
    deficit_t      value;
    flags = waiting[pending_beam * K +: K];
    index = index_of(pending_beam, current[pending_beam]);
    value = zeroed[index] ? '0 : deficit_ram[index];
    safe_check <= 16'(sent[pending_beam] - freed[pending_beam]) <= 16'(BEAM_BUFFER - BEAM_MIN_AVAIL - LENGTH_MAX)
               && (flags[0] || pending_class == 3'd0 || !flags[current[pending_beam][CW-1:0]]
                   || value > deficit_t'(LENGTH_MAX) || value <= 0);
  end

  always_ff @(posedge core_clk)
    if (!core_rst && decide && early && stage_beam == pending_beam && !safe_check)
      $error("downlink_sched: early decision on beam %0d could depend on its due charge", pending_beam);

  // a weighted pending decision leaves its class current on its beam
  always_ff @(posedge core_clk)
    if (!core_rst && decide && early && stage_beam == pending_beam && pending_class != 3'd0
        && current[pending_beam] != pending_class)
      $error("downlink_sched: early decision on beam %0d whose current class is not the pending one", pending_beam);

  // every start word answers the oldest request taken
  always_ff @(posedge core_clk)
    if (!core_rst && port_up && sop_seen && !waiting_sop && busy)
      $error("downlink_sched: start word with no request waiting for it");
`endif

endmodule
