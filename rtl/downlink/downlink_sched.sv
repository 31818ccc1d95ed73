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

  input  logic [15:0] quantum [8],
  output logic [15:0] sent [4],
  output logic [15:0] freed [4],

  output logic        obs_elig,
  output logic [6:0]  obs_elig_queue,
  output logic        obs_sched,
  output logic [6:0]  obs_sched_queue
);

  import router_pkg::*;

  localparam int K = classes(VARIANT);

  typedef logic signed [17:0] deficit_t;

  logic [21:0] eligible [4][8];
  deficit_t    deficit [4][8];
  logic [2:0]  current [4];
  logic [1:0]  last_beam;
  logic        busy, waiting, was_up;
  logic [1:0]  pending_beam;
  logic [2:0]  pending_class;

  // ==========================================================================
  // Beam eligibility
  // ==========================================================================
  // The decision reads one registered flag per queue and per beam. Counts
  // keep their flags exact every cycle. Credit and deficit flags follow
  // their values a cycle later, so no decision is taken in the cycle after
  // any of those values changes.
  logic [7:0]  waiting_packets [4];
  logic [7:0]  positive [4];
  logic [3:0]  credit_ok;
  logic [3:0]  beam_ok;
  logic [15:0] in_flight [4];
  logic        changed;

  always_comb
    for (int b = 0; b < 4; b++) begin
      in_flight[b] = sent[b] - freed[b];
      beam_ok[b]   = port_up && |waiting_packets[b] && credit_ok[b];
    end

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic       decide;
  logic [1:0] beam;
  logic [2:0] klass;
  logic       refill;
  logic       zero_current;
  logic [7:0] beam_waiting, beam_positive;
  logic [2:0] beam_current;

  // class step cyclic over 1..K-1, called with constants only
  function automatic logic [2:0] next_class(input int from, input int step);
    return 3'(((from - 1 + step) % (K - 1)) + 1);
  endfunction

  function automatic logic [15:0] effective_quantum(input logic [15:0] q);
    return (q < 16'(BEAM_MIN_AVAIL)) ? 16'(BEAM_MIN_AVAIL) : q;
  endfunction

  always_comb begin
    decide       = !busy && !changed && |beam_ok;
    beam         = last_beam;
    klass        = 3'd0;
    refill       = 1'b0;
    zero_current = 1'b0;

    // first eligible beam after the last one served
    for (int step = 4; step >= 1; step--)
      if (beam_ok[2'(last_beam + 2'(step))]) beam = 2'(last_beam + 2'(step));

    beam_waiting  = waiting_packets[beam];
    beam_positive = positive[beam];
    beam_current  = current[beam];

    if (beam_waiting[0]) begin
      klass = 3'd0;
    end else if (beam_waiting[beam_current] && beam_positive[beam_current]) begin
      klass = beam_current;
    end else begin
      zero_current = !beam_waiting[beam_current];
      refill       = 1'b1;
      klass        = beam_current;
      for (int from = 1; from < K; from++)
        if (beam_current == 3'(from))
          for (int step = K - 1; step >= 1; step--)
            if (beam_waiting[next_class(from, step)]) klass = next_class(from, step);
    end
  end

  // refill sums for every queue, ready before the decision picks one
  deficit_t refilled [4][8];
  always_comb
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 8; c++)
        refilled[b][c] = deficit[b][c] + deficit_t'(effective_quantum(quantum[c]));

  // decision effects, applied a clock later
  logic       apply, apply_refill, apply_zero;
  logic [1:0] apply_beam;
  logic [2:0] apply_class, apply_current;

  // charge on the one pending queue
  deficit_t charged;
  assign charged = deficit[pending_beam][pending_class] - deficit_t'(sop_length);

  // ==========================================================================
  // State
  // ==========================================================================
  logic [1:0] elig_beam, flush_beam;
  logic [2:0] elig_class, flush_class;
  logic       elig_mine, flush_mine;
  assign elig_mine   = elig_valid  && elig_queue[6:5]  == 2'(PORT);
  assign flush_mine  = flush_valid && flush_queue[6:5] == 2'(PORT);
  assign elig_beam   = elig_queue[4:3];
  assign elig_class  = elig_queue[2:0];
  assign flush_beam  = flush_queue[4:3];
  assign flush_class = flush_queue[2:0];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int b = 0; b < 4; b++) begin
        current[b] <= 3'd1;
        sent[b]    <= '0;
        freed[b]   <= '0;
        for (int c = 0; c < 8; c++) begin
          eligible[b][c] <= '0;
          deficit[b][c]  <= '0;
        end
      end
      last_beam       <= 2'd3;
      was_up          <= 1'b0;
      changed         <= 1'b1;
      apply           <= 1'b0;
      apply_refill    <= 1'b0;
      apply_zero      <= 1'b0;
      apply_beam      <= '0;
      apply_class     <= '0;
      apply_current   <= '0;
      credit_ok       <= '0;
      for (int b = 0; b < 4; b++) begin
        waiting_packets[b] <= '0;
        positive[b]        <= '0;
      end
      busy            <= 1'b0;
      waiting         <= 1'b0;
      deq_valid       <= 1'b0;
      deq_queue       <= '0;
      pending_beam    <= '0;
      pending_class   <= '0;
      obs_elig        <= 1'b0;
      obs_elig_queue  <= '0;
      obs_sched       <= 1'b0;
      obs_sched_queue <= '0;
    end else begin
      obs_elig        <= elig_mine;
      obs_elig_queue  <= elig_queue;
      obs_sched       <= 1'b0;

      // eligible counts and their flags, one adder each
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < K; c++) begin
          logic up, down;
          up   = elig_mine && elig_beam == 2'(b) && elig_class == 3'(c);
          down = apply && apply_beam == 2'(b) && apply_class == 3'(c);
          if (flush_mine && flush_beam == 2'(b) && flush_class == 3'(c)) begin
            eligible[b][c]        <= '0;
            waiting_packets[b][c] <= 1'b0;
          end else if (up != down) begin
            eligible[b][c]        <= eligible[b][c] + (up ? 22'd1 : '1);
            waiting_packets[b][c] <= up || eligible[b][c] != 22'd1;
          end
        end

      for (int b = 0; b < 4; b++) begin
        credit_ok[b] <= in_flight[b] <= 16'(BEAM_BUFFER - BEAM_MIN_AVAIL);
        for (int c = 0; c < 8; c++) positive[b][c] <= deficit[b][c] > 0;
      end

      apply         <= decide;
      apply_refill  <= refill;
      apply_zero    <= zero_current;
      apply_beam    <= beam;
      apply_class   <= klass;
      apply_current <= beam_current;
      if (apply && apply_refill) current[apply_beam] <= apply_class;

      if (decide) begin
        busy            <= 1'b1;
        deq_valid       <= 1'b1;
        deq_queue       <= {2'(PORT), beam, klass};
        pending_beam    <= beam;
        pending_class   <= klass;
        last_beam       <= beam;
        obs_sched       <= 1'b1;
        obs_sched_queue <= {2'(PORT), beam, klass};
      end

      if (deq_valid && deq_ready) begin
        deq_valid <= 1'b0;
        waiting   <= 1'b1;
      end

      // charge on the length carried by the sop word
      if (waiting && sop_seen) begin
        waiting <= 1'b0;
        busy    <= 1'b0;
        if (sop_charge) sent[pending_beam] <= sent[pending_beam] + 16'(sop_length);
      end

      // deficits, written in place
      for (int b = 0; b < 4; b++)
        for (int c = 1; c < K; c++)
          if (apply && apply_refill && apply_beam == 2'(b) && apply_class == 3'(c))
            deficit[b][c] <= refilled[b][c];
          else if (apply && apply_zero && apply_beam == 2'(b) && apply_current == 3'(c))
            deficit[b][c] <= '0;
          else if (waiting && sop_seen && sop_charge && pending_beam == 2'(b) && pending_class == 3'(c))
            deficit[b][c] <= charged;

      was_up <= port_up;
      if (was_up && !port_up)
        for (int b = 0; b < 4; b++) freed[b] <= '0;
      if (credit_valid) freed[credit_beam] <= credit_freed;

      // credit and deficit flags catch up in the next clock
      changed <= (waiting && sop_seen) || credit_valid || apply || was_up != port_up;

      // a port going down abandons its request and restarts credit from zero
      if (!port_up) begin
        deq_valid <= 1'b0;
        waiting   <= 1'b0;
        busy      <= 1'b0;
        for (int b = 0; b < 4; b++) sent[b] <= '0;
      end
    end

endmodule
