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

  input  logic        elig_valid,
  input  logic [6:0]  elig_queue,
  input  logic        flush_valid,
  input  logic [6:0]  flush_queue,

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

  function automatic logic [QW-1:0] index_of(input logic [1:0] b, input logic [2:0] c);
    return QW'(int'(b) * K + int'(c));
  endfunction

  // ==========================================================================
  // Eligible counts
  // ==========================================================================
  // Counts sit in distributed RAM with one write per clock, and the flags
  // E > 0 are kept exact in registers. A decrement is held in a register and
  // written in the next clock that no eligibility event takes, or merged into
  // a later event on its own queue. A flushed entry is marked in a flag
  // register and its RAM word is ignored until rewritten.
  logic [21:0]  count_ram [Q];
  logic [Q-1:0] waiting, flushed;
  logic         apply;
  logic [1:0]   apply_beam;
  logic [2:0]   apply_class;

  logic elig_mine, flush_mine;
  logic [QW-1:0] elig_index, flush_index, apply_index;
  assign elig_mine   = elig_valid  && elig_queue[6:5]  == 2'(PORT) && (K == 8 || !elig_queue[2]);
  assign flush_mine  = flush_valid && flush_queue[6:5] == 2'(PORT) && (K == 8 || !flush_queue[2]);
  assign elig_index  = index_of(elig_queue[4:3], elig_queue[2:0]);
  assign flush_index = index_of(flush_queue[4:3], flush_queue[2:0]);
  assign apply_index = index_of(apply_beam, apply_class);

  logic [21:0] count_elig, count_apply;
  assign count_elig  = count_ram[elig_index];
  assign count_apply = count_ram[apply_index];

  logic        dec_pending, apply_live, apply_dec;
  logic        elig_write, elig_merge, elig_apply, flush_apply, dec_write;
  logic [21:0] count_new, count_held;

  // a flush wins over an eligibility event in the same clock
  assign elig_write  = elig_mine && !(flush_mine && flush_index == elig_index);
  assign elig_apply  = elig_write && elig_index == apply_index;
  assign flush_apply = flush_mine && flush_index == apply_index;
  assign apply_live  = apply && !flushed[apply_index];
  assign elig_merge  = elig_apply && (apply_live || dec_pending);
  assign apply_dec   = apply_live && !flush_apply && !elig_apply;
  assign dec_write   = dec_pending && !flush_apply && !elig_apply && !elig_write;

  always_comb
    if (elig_merge)       count_new = count_elig;
    else if (elig_write)  count_new = (flushed[elig_index] ? 22'd0 : count_elig) + 22'd1;
    else                  count_new = count_held - 22'd1;

  always_ff @(posedge core_clk)
    if (elig_write || dec_write) count_ram[elig_write ? elig_index : apply_index] <= count_new;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      waiting     <= '0;
      flushed     <= '1;
      dec_pending <= 1'b0;
      count_held  <= '0;
    end else begin
      // decrement of the decided queue, flag exact in the clock after the decision
      if (apply_dec) begin
        waiting[apply_index] <= count_apply != 22'd1;
        count_held           <= count_apply;
        dec_pending          <= 1'b1;
      end else if (dec_pending && (dec_write || elig_apply || flush_apply)) begin
        dec_pending <= 1'b0;
      end

      if (elig_write) begin
        waiting[elig_index] <= 1'b1;
        flushed[elig_index] <= 1'b0;
      end
      if (flush_mine) begin
        waiting[flush_index] <= 1'b0;
        flushed[flush_index] <= 1'b1;
      end
    end

  // ==========================================================================
  // Deficits
  // ==========================================================================
  // Deficits sit in distributed RAM, touched only by this port's own refill
  // and charge, one access per clock. A zeroed entry is marked in a flag and
  // the RAM word is ignored until the next write.
  deficit_t     deficit_ram [Q];
  logic [Q-1:0] zeroed, positive;
  logic [2:0]   current [4];

  logic          deficit_we;
  logic [QW-1:0] deficit_addr;
  deficit_t      deficit_read, deficit_now, deficit_new;

  assign deficit_read = deficit_ram[deficit_addr];
  assign deficit_now  = zeroed[deficit_addr] ? '0 : deficit_read;

  always_ff @(posedge core_clk) if (deficit_we) deficit_ram[deficit_addr] <= deficit_new;

  // ==========================================================================
  // Decision, two stages
  // ==========================================================================
  // The first stage picks a beam and, for every beam, its class from the
  // registered flags. The second stage takes that choice only when no input
  // of the first stage changed in the clock between, so the result equals a
  // choice made from the flags of the second clock. Credit and charge
  // updates reach the flags a clock late and hold the second stage for two.
  logic [3:0] credit_ok;
  logic [1:0] last_beam;
  logic       busy, waiting_sop, charge_pending;
  logic [1:0] pending_beam;
  logic [2:0] pending_class;
  logic [11:0] sop_length_held;
  logic        sop_charge_held;

  logic [3:0] beam_ok;
  always_comb
    for (int b = 0; b < 4; b++)
      beam_ok[b] = port_up && |waiting[b * K +: K] && credit_ok[b];

  function automatic logic [2:0] next_class(input int from, input int step);
    return 3'(((from - 1 + step) % (K - 1)) + 1);
  endfunction

  logic [1:0] pick_beam;
  logic       pick_any;
  logic [2:0] pick_class  [4];
  logic [3:0] pick_refill, pick_zero;

  always_comb begin
    pick_any  = |beam_ok;
    pick_beam = last_beam;
    for (int step = 4; step >= 1; step--)
      if (beam_ok[2'(last_beam + 2'(step))]) pick_beam = 2'(last_beam + 2'(step));

    for (int b = 0; b < 4; b++) begin
      logic [K-1:0] flags;
      logic [2:0]   c;
      flags          = waiting[b * K +: K];
      c              = current[b];
      pick_class[b]  = 3'd0;
      pick_refill[b] = 1'b0;
      pick_zero[b]   = 1'b0;
      if (!flags[0]) begin
        pick_class[b] = c;
        if (!(flags[c[CW-1:0]] && positive[b * K + int'(c[CW-1:0])])) begin
          pick_refill[b] = 1'b1;
          pick_zero[b]   = !flags[c[CW-1:0]];
          for (int from = 1; from < K; from++)
            if (c == 3'(from))
              for (int step = K - 1; step >= 1; step--)
                if (flags[CW'(next_class(from, step))]) pick_class[b] = next_class(from, step);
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

  // events that change a first-stage input, and the two-clock hold
  logic disturb, disturb_late, disturb_held, late_held, late_held2, was_up;
  assign disturb      = (elig_mine && !waiting[elig_index]) || flush_mine || apply;
  assign disturb_late = credit_valid || (port_up != was_up) || (charge_pending && !apply);

  logic decide;
  assign decide = stage_any && !busy && !dec_pending && !late_held && !late_held2 && !disturb_held;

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
      disturb_held <= 1'b1;
      late_held    <= 1'b1;
      late_held2   <= 1'b1;
      was_up       <= 1'b0;
    end else begin
      stage_any    <= pick_any && !busy && !decide;
      stage_beam   <= pick_beam;
      stage_refill <= pick_refill;
      stage_zero   <= pick_zero;
      for (int b = 0; b < 4; b++) begin
        stage_class[b]   <= pick_class[b];
        stage_current[b] <= current[b];
      end
      disturb_held <= disturb;
      late_held    <= disturb_late;
      late_held2   <= late_held;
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

  // the quantum is read at the decision and held for the refill
  logic [15:0] quantum_now, quantum_held;
  assign quantum_class = stage_class[stage_beam];
  assign quantum_now   = (quantum_value < 16'(BEAM_MIN_AVAIL)) ? 16'(BEAM_MIN_AVAIL) : quantum_value;

  // The sign test of a written deficit is registered and applied a clock
  // later. Both writers hold the decision for at least that long.
  logic          positive_we;
  logic [QW-1:0] positive_index;
  deficit_t      positive_value;

  logic charge_now;
  assign charge_now = charge_pending && !apply;

  always_comb begin
    deficit_we   = 1'b0;
    deficit_addr = index_of(pending_beam, pending_class);
    deficit_new  = deficit_now - deficit_t'(sop_length_held);
    if (apply) begin
      deficit_addr = apply_index;
      deficit_new  = deficit_now + deficit_t'(quantum_held);
      deficit_we   = apply_refill;
    end else if (charge_now) begin
      deficit_we = sop_charge_held && pending_class != 3'd0;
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
      quantum_held    <= '0;
      positive_we     <= 1'b0;
      positive_index  <= '0;
      positive_value  <= '0;
      credit_ok       <= '0;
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
      deq_valid       <= 1'b0;
      deq_queue       <= '0;
      pending_beam    <= '0;
      pending_class   <= '0;
      obs_elig        <= 1'b0;
      obs_elig_queue  <= '0;
      obs_sched       <= 1'b0;
      obs_sched_queue <= '0;
    end else begin
      obs_elig       <= elig_mine;
      obs_elig_queue <= elig_queue;
      obs_sched      <= 1'b0;
      apply          <= 1'b0;
      positive_we    <= 1'b0;
      if (positive_we) positive[positive_index] <= positive_value > 0;

      for (int b = 0; b < 4; b++)
        credit_ok[b] <= 16'(sent[b] - freed[b]) <= 16'(BEAM_BUFFER - BEAM_MIN_AVAIL);

      if (decide) begin
        busy            <= 1'b1;
        deq_valid       <= 1'b1;
        deq_queue       <= {2'(PORT), stage_beam, stage_class[stage_beam]};
        pending_beam    <= stage_beam;
        pending_class   <= stage_class[stage_beam];
        last_beam       <= stage_beam;
        apply           <= 1'b1;
        apply_beam      <= stage_beam;
        apply_class     <= stage_class[stage_beam];
        apply_refill    <= stage_refill[stage_beam];
        apply_zero      <= stage_zero[stage_beam];
        apply_current   <= stage_current[stage_beam];
        obs_sched       <= 1'b1;
        obs_sched_queue <= {2'(PORT), stage_beam, stage_class[stage_beam]};
        quantum_held    <= quantum_now;
      end

      // refill and zero in the clock after the decision
      if (apply && apply_refill) begin
        current[apply_beam] <= apply_class;
        zeroed[apply_index] <= 1'b0;
        positive_we         <= 1'b1;
        positive_index      <= apply_index;
        positive_value      <= deficit_new;
      end
      if (apply && apply_zero) begin
        zeroed[zero_index]   <= 1'b1;
        positive[zero_index] <= 1'b0;
      end

      if (deq_valid && deq_ready) begin
        deq_valid   <= 1'b0;
        waiting_sop <= 1'b1;
      end

      // the length arrives with the sop word and is charged when the RAM is free
      if (waiting_sop && sop_seen) begin
        waiting_sop     <= 1'b0;
        charge_pending  <= 1'b1;
        sop_length_held <= sop_length;
        sop_charge_held <= sop_charge;
      end
      if (charge_now) begin
        charge_pending <= 1'b0;
        busy           <= 1'b0;
        if (sop_charge_held) begin
          sent[pending_beam] <= sent[pending_beam] + 16'(sop_length_held);
          if (pending_class != 3'd0) begin
            zeroed[index_of(pending_beam, pending_class)] <= 1'b0;
            positive_we    <= 1'b1;
            positive_index <= index_of(pending_beam, pending_class);
            positive_value <= deficit_new;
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
        for (int b = 0; b < 4; b++) sent[b] <= '0;
      end
    end

endmodule
