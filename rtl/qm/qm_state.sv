// ============================================================================
// qm_state.sv — serialized queue-state pipeline with WRED admission
// ============================================================================

module qm_state #(
  parameter logic [23:0] LIMIT_RESET = 24'h10_0000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] core_time,

  input  logic        op_valid,
  output logic [3:0]  flight_valid,
  output logic [6:0]  flight_queue [4],
  input  logic [2:0]  op_kind,
  input  logic [2:0]  op_client,
  input  logic [6:0]  op_queue,
  input  logic [11:0] op_bytes,
  input  logic [10:0] op_length,
  input  logic [1:0]  op_color,
  input  logic        op_host,
  input  logic [31:0] op_seq,
  input  logic [23:0] op_value,

  input  logic [3:0]  port_down,
  input  logic        blocked_valid,
  input  logic [6:0]  blocked_queue,
  input  logic [31:0] weights,
  input  logic [4:0]  idle_shift,
  input  logic [15:0] free_floor,
  input  logic [2:0]  profile_we,
  input  logic [3:0]  profile_index,
  input  logic [23:0] profile_wdata,
  input  logic        lfsr_load,
  input  logic [31:0] lfsr_seed,
  output logic [31:0] lfsr_state,
  input  logic        free_load,
  input  logic [14:0] free_load_value,
  output logic [14:0] free_acct,

  output logic        res_valid,
  output logic [2:0]  res_client,
  output logic [2:0]  res_code,
  output logic        res_ok,
  output logic [14:0] res_owned,
  output logic [136:0] res_state,
  output logic        res_corrected,
  output logic        res_uncorrectable,

  output logic        cnt_valid,
  output logic [9:0]  cnt_index,
  output logic [10:0] cnt_length,

  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,

  output logic        obs_enq,
  output logic [6:0]  obs_enq_queue,
  output logic [2:0]  obs_enq_result,
  output logic [31:0] obs_enq_seq,
  output logic        obs_deq_done,
  output logic [6:0]  obs_deq_queue,
  output logic [11:0] obs_deq_bytes,
  output logic        obs_page_free,
  output logic [1:0]  obs_page_free_count,
  output logic        obs_flush,
  output logic [6:0]  obs_flush_queue
);

  import router_pkg::*;

  localparam logic [2:0] OP_ADMIT = 3'd0;
  localparam logic [2:0] OP_DEQ   = 3'd1;
  localparam logic [2:0] OP_FREE  = 3'd2;
  localparam logic [2:0] OP_FLUSH = 3'd3;
  localparam logic [2:0] OP_RESET = 3'd4;
  localparam logic [2:0] OP_LIMIT = 3'd5;
  localparam logic [2:0] OP_READ  = 3'd6;
  localparam logic [2:0] OP_SCRUB = 3'd7;

  localparam int PAGE_BYTES = 576;

  typedef struct packed {
    logic [23:0] limit;
    logic [14:0] owned;
    logic [9:0]  tail_pos;
    logic [31:0] t_empty;
    logic [31:0] avg;
    logic [23:0] depth;
  } qstate_t;

  localparam int QSTATE_W = $bits(qstate_t);

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [2:0]  client;
    logic [6:0]  queue_id;
    logic [11:0] bytes;
    logic [10:0] length;
    logic [1:0]  color;
    logic        host;
    logic [31:0] seq;
    logic [23:0] value;
  } op_t;

  op_t s1, s1d, s1a, s1b, s2a, s2c, s2b, s3, s4;

  // --------------------------------------------------------------------------
  // Issue and interlock
  // --------------------------------------------------------------------------
  // An operation may follow another on its queue five cycles behind. The
  // clients compare their own queue with the four stages in flight, each
  // in parallel, so op_valid arrives already cleared of the interlock.
  assign flight_valid    = {s1b.valid, s1a.valid, s1d.valid, s1.valid};
  assign flight_queue[0] = s1.queue_id;
  assign flight_queue[1] = s1d.queue_id;
  assign flight_queue[2] = s1a.queue_id;
  assign flight_queue[3] = s1b.queue_id;

  op_t s0;
  always_comb begin
    s0        = '0;
    s0.valid  = op_valid;
    s0.kind   = op_kind;
    s0.client = op_client;
    s0.queue_id  = op_queue;
    s0.bytes  = op_bytes;
    s0.length = op_length;
    s0.color  = op_color;
    s0.host   = op_host;
    s0.seq    = op_seq;
    s0.value  = op_value;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (op_valid && ((s1.valid && s1.queue_id == op_queue) || (s1d.valid && s1d.queue_id == op_queue)
                     || (s1a.valid && s1a.queue_id == op_queue) || (s1b.valid && s1b.queue_id == op_queue)))
      $error("qm_state: operation issued within five cycles of another on queue %0d", op_queue);
`endif

  // --------------------------------------------------------------------------
  // State RAM
  // --------------------------------------------------------------------------
  logic        ram_we;
  logic [6:0]  ram_waddr;
  qstate_t     ram_wdata;
  qstate_t     ram_rdata;
  logic        ram_corr, ram_uncorr;

  qm_ecc_ram #(.WIDTH(QSTATE_W), .DEPTH(128), .READ_REG(1'b1)) u_ram (
    .clk              (clk),
    .wr_en            (ram_we),
    .wr_addr          (ram_waddr),
    .wr_data          (ram_wdata),
    .rd_addr          (s0.queue_id),
    .rd_data          (ram_rdata),
    .rd_corrected     (ram_corr),
    .rd_uncorrectable (ram_uncorr)
  );

  // --------------------------------------------------------------------------
  // WRED profiles
  // --------------------------------------------------------------------------
  // The profile fields sit in distributed RAM, min_th and slope read at S2
  // and max_th at S3.
  logic [23:0] min_th_ram, max_th_ram;
  logic [15:0] slope_ram;

  // --------------------------------------------------------------------------
  // S1: RAM output register, S1d: decode, S1a: forward
  // --------------------------------------------------------------------------
  logic        last_we, prev_we, prev2_we;
  logic [6:0]  last_queue, prev_queue, prev2_queue;
  qstate_t     last_state, prev_state, prev2_state;
  qstate_t     st1_decoded, st1a;
  logic        ecc_corr1a, ecc_uncorr1a;

  logic        fwd_write1a, fwd_last1a, fwd_prev1a, fwd_prev2_1a;
  logic        write4;

  // Forward selects are compared one stage early against the stage that
  // will hold the write, so S1a and S1b only mux registered data.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fwd_write1a  <= 1'b0;
      fwd_last1a   <= 1'b0;
      fwd_prev1a   <= 1'b0;
      fwd_prev2_1a <= 1'b0;
    end else begin
      fwd_write1a  <= write4 && s4.queue_id == s1d.queue_id;
      fwd_last1a   <= ram_we && ram_waddr == s1d.queue_id;
      fwd_prev1a   <= last_we && last_queue == s1d.queue_id;
      fwd_prev2_1a <= prev_we && prev_queue == s1d.queue_id;
    end

  // One queue's operations are at least five cycles apart, so at most one
  // of the four write stages matches and the sources are simply ORed.
  assign st1a = ({QSTATE_W{fwd_write1a}} & ram_wdata) | ({QSTATE_W{fwd_last1a}} & last_state)
              | ({QSTATE_W{fwd_prev1a}} & prev_state) | ({QSTATE_W{fwd_prev2_1a}} & prev2_state)
              | ({QSTATE_W{!(fwd_write1a || fwd_last1a || fwd_prev1a || fwd_prev2_1a)}} & st1_decoded);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!$onehot0({fwd_write1a, fwd_last1a, fwd_prev1a, fwd_prev2_1a}))
      $error("qm_state: more than one write stage forwards to S1a");
    if (fwd_write1a != (ram_we && ram_waddr == s1a.queue_id) || fwd_last1a != (last_we && last_queue == s1a.queue_id)
        || fwd_prev1a != (prev_we && prev_queue == s1a.queue_id)
        || fwd_prev2_1a != (prev2_we && prev2_queue == s1a.queue_id))
      $error("qm_state: registered S1a forward select differs from the write stages");
  end
`endif

  // --------------------------------------------------------------------------
  // S1b: idle time and decay shift
  // --------------------------------------------------------------------------
  qstate_t     st1b_held, st1b;
  logic [31:0] time1b;
  logic [31:0] idle1b;
  logic [31:0] t_empty1b;
  logic [4:0]  decay_shift1b;
  logic        decay1b;
  logic [31:0] idle_high_mask;
  logic        fwd_hit1b;
  logic        fwd_write1b;
  logic        fwd_late1b;
  logic        ecc_corr1b, ecc_uncorr1b;
  logic [31:0] t_empty_next4;

  // Events are stamped with the cycle in which the observation pulse is
  // seen. core_time counts every cycle, so the stamp of S1b is taken from
  // registers loaded ahead, which keeps the adder off S1a and S1b.
  logic [31:0] time_ahead;
  logic [31:0] idle_own1b;
  logic        ram_tset, ram_tzero;
  logic        t_set4, t_zero4;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      time_ahead <= 32'd7;
      time1b     <= 32'd6;
    end else begin
      time_ahead <= core_time + 32'd8;
      time1b     <= time_ahead;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if ((s1a.valid && time_ahead != core_time + 32'd7) || (s1b.valid && time1b != core_time + 32'd6))
      $error("qm_state: core_time did not advance by one per cycle");
`endif

  // The idle time against the operation's own t_empty is taken at S1a. An
  // earlier operation five or six cycles ahead can only have set t_empty
  // to its own stamp (5 or 6 cycles back) or to 0, so S1b chooses between
  // those and never subtracts.
  always_ff @(posedge clk) idle_own1b <= time_ahead - st1a.t_empty;

  // idle >> idle_shift exceeds 31 exactly when a bit at or above
  // idle_shift + 5 is set, so the clamp needs no full shift. The five bits
  // below are picked by a one-hot copy of idle_shift. Both copies follow a
  // write of idle_shift one cycle later.
  logic [31:0] idle_select;
  logic [4:0]  idle_window;

  always_ff @(posedge clk) begin
    idle_high_mask <= ~((32'd1 << (6'(idle_shift) + 6'd5)) - 32'd1);
    idle_select    <= 32'd1 << idle_shift;
  end

  always_comb
    for (int j = 0; j < 5; j++) begin
      idle_window[j] = 1'b0;
      for (int k = 0; k + j < 32; k++)
        idle_window[j] = idle_window[j] | (idle_select[k] & idle1b[k + j]);
    end

  // An operation five cycles behind another on its queue is at S1b while
  // the earlier one is at S4. Its t_empty is then taken from S4, and the
  // rest of its state from the write register at S2a.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fwd_write1b <= 1'b0;
      fwd_late1b  <= 1'b0;
    end else begin
      fwd_write1b <= write4 && s4.queue_id == s1a.queue_id;
      fwd_late1b  <= s3.valid && s3.queue_id == s1a.queue_id;
    end

  assign st1b = fwd_write1b ? ram_wdata : st1b_held;

  always_comb begin
    if (fwd_late1b && t_set4)                                       idle1b = 32'd5;
    else if ((fwd_late1b && t_zero4) || (fwd_write1b && ram_tzero)) idle1b = time1b;
    else if (fwd_write1b && ram_tset)                               idle1b = 32'd6;
    else                                                            idle1b = idle_own1b;
    decay_shift1b = ((idle1b & idle_high_mask) != '0) ? 5'd31 : idle_window;
    decay1b       = st1b.depth == '0 && st1b.avg != '0;
  end

`ifndef SYNTHESIS
  assign t_empty1b = fwd_late1b ? t_empty_next4 : st1b.t_empty;

  always_ff @(posedge clk) begin
    if (fwd_write1b != (ram_we && ram_waddr == s1b.queue_id) || fwd_late1b != (s4.valid && s4.queue_id == s1b.queue_id))
      $error("qm_state: registered S1b forward select differs from S4 or the write register");
    if (s1b.valid && idle1b != time1b - t_empty1b)
      $error("qm_state: idle time at S1b differs from the forwarded t_empty");
  end
`endif

  // --------------------------------------------------------------------------
  // S2a: forward from the write register, idle decay by multiples of four
  // --------------------------------------------------------------------------
  qstate_t     st2a_held, st2a;
  logic [4:0]  decay_shift2a;
  logic [31:0] time2a;
  logic        fwd_hit2a, fwd_write2a;
  logic        ecc_corr2a, ecc_uncorr2a;
  logic        found_corr2a, found_uncorr2a;
  logic        decay_held2a, decay2a;
  logic        ram_decay;
  logic [4:0]  decay_amount2a;
  logic [31:0] avg_coarse2a;

  // Both shifts are written as binary steps. A plain variable shift of the
  // average came out twice as large after mapping.
  function automatic logic [31:0] shift_right(input logic [31:0] value, input logic [4:0] amount);
    logic [31:0] v;
    v = value;
    for (int k = 0; k < 5; k++)
      if (amount[k]) v = v >> (1 << k);
    return v;
  endfunction

  function automatic logic signed [32:0] shift_signed(input logic signed [32:0] value,
                                                      input logic [3:0] amount);
    logic signed [32:0] v;
    v = value;
    for (int k = 0; k < 4; k++)
      if (amount[k]) v = v >>> (1 << k);
    return v;
  endfunction

  assign st2a    = fwd_write2a ? ram_wdata : st2a_held;
  assign decay2a = fwd_write2a ? ram_decay : decay_held2a;

  // A word taken from a write stage was not decoded, so it has no error.
  assign found_corr2a   = ecc_corr2a && !fwd_hit2a && !fwd_write2a;
  assign found_uncorr2a = ecc_uncorr2a && !fwd_hit2a && !fwd_write2a;

  // The decay shift is split over S2a and S2c, by multiples of four and
  // then by the rest.
  always_comb begin
    decay_amount2a = decay2a ? decay_shift2a : 5'd0;
    avg_coarse2a   = shift_right(st2a.avg, {decay_amount2a[4:2], 2'b00});
  end

  // --------------------------------------------------------------------------
  // S2c: rest of the decay shift, distances to the depth and to min_th
  // --------------------------------------------------------------------------
  qstate_t     st2c;
  logic [31:0] time2c;
  logic        found_corr2c, found_uncorr2c;
  logic        decay2c;
  logic [1:0]  decay_fine2c;
  logic [31:0] avg_coarse2c;
  logic [31:0] avg_decayed2c;
  logic signed [32:0] avg_delta2c;
  logic signed [33:0] min_base2c;
  logic [3:0]  weight2c;
  logic [3:0]  profile2c;
  logic [23:0] min_th2c;
  logic [15:0] slope2c;

  // The distance above min_th is carried as the decayed average less
  // min_th in the same fixed point, so S2b adds the weighted step to both
  // sums side by side. Flooring the sum by 2^8 then gives exactly
  // avg[31:8] - min_th.
  always_comb begin
    weight2c      = weights[4*s2c.queue_id[2:0] +: 4];
    avg_decayed2c = shift_right(avg_coarse2c, {3'd0, decay_fine2c});
    avg_delta2c   = $signed({1'b0, st2c.depth, 8'd0}) - $signed({1'b0, avg_decayed2c});
    profile2c     = {s2c.queue_id[2:0], s2c.color[0]};
    min_th2c      = min_th_ram;
    slope2c       = slope_ram;
    min_base2c    = $signed({2'b00, avg_decayed2c}) - $signed({2'b00, min_th2c, 8'd0});
  end

  // --------------------------------------------------------------------------
  // S2b: average update
  // --------------------------------------------------------------------------
  qstate_t     st2b;
  logic [31:0] time2b;
  logic        found_corr2b, found_uncorr2b;
  logic        decay2b;
  logic [31:0] avg_decayed2b, avg_new2b;
  logic signed [32:0] avg_delta2b, avg_step2b;
  logic signed [33:0] min_base2b;
  logic signed [34:0] over_sum2b;
  logic [3:0]  weight2b;
  logic [15:0] slope2b;
  logic signed [24:0] over2b;

  always_comb begin
    avg_step2b = shift_signed(avg_delta2b, weight2b);
    avg_new2b  = avg_decayed2b + 32'(avg_step2b);
    over_sum2b = 35'(min_base2b) + 35'(avg_step2b);
    over2b     = 25'(over_sum2b >>> 8);
  end

  // --------------------------------------------------------------------------
  // S3: thresholds, limit, page accounting
  // --------------------------------------------------------------------------
  qstate_t     st3;
  logic [31:0] time3;
  logic        found_corr3, found_uncorr3;
  logic [31:0] avg3;
  logic [23:0] level3;
  logic [3:0]  profile3;
  logic [23:0] max_th3;
  logic signed [24:0] over3;
  logic [15:0] slope3;
  logic [39:0] product3;
  logic [24:0] depth_sum3;
  logic [11:0] pos_sum3;
  logic [1:0]  pages3;
  logic [9:0]  pos_next3;
  logic        down3, limit3, below3, above3;
  logic        decay3;
  logic        t_set3, t_zero3;
  logic        deq_ok3, deq_empty3;
  logic        sum_zero3, depth_zero3, avg_zero3, new_avg_zero3;

  qm_profile_ram u_profile (
    .clk          (clk),
    .rst          (rst),
    .write_enable (profile_we),
    .write_index  (profile_index),
    .write_data   (profile_wdata),
    .min_index    (profile2c),
    .max_index    (profile3),
    .slope_index  (profile2c),
    .min_th       (min_th_ram),
    .max_th       (max_th_ram),
    .slope        (slope_ram)
  );

  always_comb begin
    level3     = avg3[31:8];
    profile3   = {s3.queue_id[2:0], s3.color[0]};
    max_th3    = max_th_ram;
    below3     = over3 < 0;
    product3   = 40'(over3[23:0]) * 40'(slope3);
    above3     = level3 >= max_th3;
    down3      = port_down[s3.queue_id[6:5]] || (blocked_valid && blocked_queue == s3.queue_id);
    deq_empty3 = st3.depth == 24'(s3.bytes);
    deq_ok3    = st3.depth >= 24'(s3.bytes);
    t_set3     = (s3.kind == OP_ADMIT && decay3) || s3.kind == OP_FLUSH
              || (s3.kind == OP_DEQ && deq_empty3);
    t_zero3    = s3.kind == OP_RESET;
    depth_sum3 = {1'b0, st3.depth} + 25'(s3.bytes);
    limit3     = depth_sum3 > {1'b0, st3.limit};
    sum_zero3     = depth_sum3[23:0] == '0;
    depth_zero3   = st3.depth == '0;
    avg_zero3     = st3.avg == '0;
    new_avg_zero3 = avg3 == '0;
    pos_sum3   = 12'(st3.tail_pos) + s3.bytes;
    if (pos_sum3 >= 12'(3 * PAGE_BYTES)) begin
      pages3    = 2'd3;
      pos_next3 = 10'(pos_sum3 - 12'(3 * PAGE_BYTES));
    end else if (pos_sum3 >= 12'(2 * PAGE_BYTES)) begin
      pages3    = 2'd2;
      pos_next3 = 10'(pos_sum3 - 12'(2 * PAGE_BYTES));
    end else if (pos_sum3 >= 12'(PAGE_BYTES)) begin
      pages3    = 2'd1;
      pos_next3 = 10'(pos_sum3 - 12'(PAGE_BYTES));
    end else begin
      pages3    = 2'd0;
      pos_next3 = pos_sum3[9:0];
    end
  end

  // --------------------------------------------------------------------------
  // S4: drop probability, draw and decision
  // --------------------------------------------------------------------------
  qstate_t     st4;
  logic [31:0] time4;
  logic        found_corr4, found_uncorr4;
  logic [31:0] avg4;
  logic        down4, limit4, below4, above4;
  logic        decay4;
  logic        deq_ok4, deq_empty4;
  logic        sum_zero4, depth_zero4, avg_zero4, new_avg_zero4;
  logic        admit4;
  logic        decay_new4;
  logic [31:0] lfsr_ahead;
  logic [1:0]  pages4;
  logic [9:0]  pos_next4;
  logic [39:0] product4;
  logic [15:0] prob4;
  logic        free_low4;
  logic        draw4;
  logic        wred_drop4;
  logic [15:0] lfsr_next4;
  logic [2:0]  code4;
  logic        ok4;
  qstate_t     st_new4;
  logic [15:0] free_gain4;

  function automatic logic [31:0] lfsr_steps(input logic [31:0] s);
    logic [31:0] v;
    v = s;
    for (int i = 0; i < 16; i++) v = {v[30:0], v[31] ^ v[21] ^ v[1] ^ v[0]};
    return v;
  endfunction

  always_comb begin
    prob4      = (product4[39:8] > 32'h0000_FFFF) ? 16'hFFFF : product4[23:8];
    free_low4  = {1'b0, free_acct} < free_floor;
    lfsr_next4 = lfsr_ahead[15:0];

    code4      = ENQ_ADMIT;
    draw4      = 1'b0;
    wred_drop4 = 1'b0;
    if (down4)                code4 = ENQ_DOWN;
    else if (free_low4)       code4 = ENQ_FREE;
    else if (limit4)          code4 = ENQ_LIMIT;
    else if (!s4.host) begin
      if (above4) wred_drop4 = 1'b1;
      else if (!below4) begin
        draw4      = 1'b1;
        wred_drop4 = lfsr_next4 < prob4;
      end
      if (wred_drop4) code4 = ENQ_WRED;
    end

    t_empty_next4 = t_zero4 ? '0 : (t_set4 ? time4 : st4.t_empty);

    st_new4    = st4;
    ok4        = 1'b1;
    free_gain4 = '0;
    case (s4.kind)
      OP_ADMIT: begin
        st_new4.avg = avg4;
        // the idle time just applied must not decay the average again
        if (decay4) st_new4.t_empty = time4;
        if (code4 == ENQ_ADMIT) begin
          st_new4.depth    = st4.depth + 24'(s4.bytes);
          st_new4.tail_pos = pos_next4;
          st_new4.owned    = st4.owned + 15'(pages4);
        end
      end
      OP_DEQ: begin
        ok4 = deq_ok4;
        if (ok4) begin
          st_new4.depth = st4.depth - 24'(s4.bytes);
          if (deq_empty4) st_new4.t_empty = time4;
        end
      end
      OP_FREE: begin
        st_new4.owned = st4.owned - 15'd1;
        free_gain4    = 16'd1;
      end
      OP_FLUSH: begin
        free_gain4       = (s4.value[0] || st4.owned == '0) ? 16'd0 : 16'(st4.owned - 15'd1);
        st_new4.depth    = '0;
        st_new4.tail_pos = '0;
        st_new4.owned    = 15'd1;
        st_new4.t_empty  = time4;
      end
      OP_RESET: begin
        st_new4       = '0;
        st_new4.owned = 15'd1;
        st_new4.limit = LIMIT_RESET;
      end
      OP_LIMIT: st_new4.limit = s4.value;
      OP_READ, OP_SCRUB: ;
      default: ;
    endcase
  end

  // A seed load and a draw share one look-ahead network
  logic [31:0] lfsr_from;
  assign lfsr_from = !lfsr_load ? lfsr_ahead : (lfsr_seed == '0) ? 32'hACE1_2345 : lfsr_seed;

  // Decay flag of the written word, from flags registered at S3 rather than
  // from the new word itself
  assign admit4 = code4 == ENQ_ADMIT;

  always_comb
    case (s4.kind)
      OP_ADMIT: decay_new4 = (admit4 ? sum_zero4 : depth_zero4) && !new_avg_zero4;
      OP_DEQ:   decay_new4 = deq_empty4 && !avg_zero4;
      OP_FLUSH: decay_new4 = !avg_zero4;
      OP_RESET: decay_new4 = 1'b0;
      default:  decay_new4 = depth_zero4 && !avg_zero4;
    endcase

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (lfsr_ahead != lfsr_steps(lfsr_state))
      $error("qm_state: LFSR look-ahead register out of step");

  always_ff @(posedge clk)
    if (s4.valid && write4 && decay_new4 != (st_new4.depth == '0 && st_new4.avg != '0))
      $error("qm_state: registered decay flags disagree with the new state word");
`endif

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1 <= '0;
      s1d <= '0;
      s1a <= '0;
      s1b <= '0;
      s2a <= '0;
      s2c <= '0;
      s2b <= '0;
      s3 <= '0;
      s4 <= '0;
    end else begin
      s1 <= s0;
      s1d <= s1;
      s1a <= s1d;
      s1b <= s1a;
      s2a <= s1b;
      s2c <= s2a;
      s2b <= s2c;
      s3 <= s2b;
      s4 <= s3;
    end

  always_ff @(posedge clk) begin
    st1_decoded  <= ram_rdata;
    ecc_corr1a   <= ram_corr;
    ecc_uncorr1a <= ram_uncorr;

    st1b_held    <= st1a;
    fwd_hit1b    <= fwd_write1a || fwd_last1a || fwd_prev1a || fwd_prev2_1a;
    ecc_corr1b   <= ecc_corr1a;
    ecc_uncorr1b <= ecc_uncorr1a;

    st2a_held     <= st1b;
    decay_held2a  <= decay1b;
    decay_shift2a <= decay_shift1b;
    time2a        <= time1b;
    fwd_write2a   <= fwd_late1b && write4;
    fwd_hit2a     <= fwd_hit1b || fwd_write1b;
    ecc_corr2a    <= ecc_corr1b;
    ecc_uncorr2a  <= ecc_uncorr1b;

    st2c          <= st2a;
    time2c        <= time2a;
    found_corr2c   <= found_corr2a;
    found_uncorr2c <= found_uncorr2a;
    decay2c       <= decay2a;
    decay_fine2c  <= decay_amount2a[1:0];
    avg_coarse2c  <= avg_coarse2a;

    st2b          <= st2c;
    time2b        <= time2c;
    found_corr2b   <= found_corr2c;
    found_uncorr2b <= found_uncorr2c;
    decay2b       <= decay2c;
    avg_decayed2b <= avg_decayed2c;
    avg_delta2b   <= avg_delta2c;
    min_base2b    <= min_base2c;
    weight2b      <= weight2c;
    slope2b       <= slope2c;

    st3    <= st2b;
    time3  <= time2b;
    found_corr3   <= found_corr2b;
    found_uncorr3 <= found_uncorr2b;
    avg3   <= avg_new2b;
    decay3 <= decay2b;
    over3  <= over2b;
    slope3 <= slope2b;

    st4       <= st3;
    time4     <= time3;
    found_corr4   <= found_corr3;
    found_uncorr4 <= found_uncorr3;
    avg4      <= avg3;
    decay4    <= decay3;
    product4  <= product3;
    down4     <= down3;
    limit4    <= limit3;
    below4    <= below3;
    above4    <= above3;
    pages4    <= pages3;
    pos_next4 <= pos_next3;
    t_set4    <= t_set3;
    t_zero4   <= t_zero3;
    deq_ok4       <= deq_ok3;
    deq_empty4    <= deq_empty3;
    sum_zero4     <= sum_zero3;
    depth_zero4   <= depth_zero3;
    avg_zero4     <= avg_zero3;
    new_avg_zero4 <= new_avg_zero3;
  end

  // --------------------------------------------------------------------------
  // Write-back, results and global counters
  // --------------------------------------------------------------------------
  logic unused_bits;
  assign unused_bits = ^{product4[7:0], free_gain4[15], s4.color};

  // The scrub writes back only a word it corrected, so an uncorrectable
  // word keeps its bad check bits.
  assign write4 = s4.valid && s4.kind != OP_READ && !(s4.kind == OP_SCRUB && !found_corr4)
               && !(s4.kind == OP_DEQ && !deq_ok4);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ram_we     <= 1'b0;
      ram_waddr  <= '0;
      ram_wdata  <= '0;
      ram_decay  <= 1'b0;
      ram_tset   <= 1'b0;
      ram_tzero  <= 1'b0;
      last_we    <= 1'b0;
      last_queue <= '0;
      last_state <= '0;
      prev_we    <= 1'b0;
      prev_queue <= '0;
      prev_state <= '0;
      prev2_we    <= 1'b0;
      prev2_queue <= '0;
      prev2_state <= '0;
      lfsr_state <= 32'hACE1_2345;
      lfsr_ahead <= lfsr_steps(32'hACE1_2345);
      free_acct  <= '0;
      res_valid  <= 1'b0;
      res_client <= '0;
      res_code   <= '0;
      res_ok     <= 1'b0;
      res_owned  <= '0;
      res_state  <= '0;
      res_corrected     <= 1'b0;
      res_uncorrectable <= 1'b0;
      cnt_valid  <= 1'b0;
      cnt_index  <= '0;
      cnt_length <= '0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      obs_enq         <= 1'b0;
      obs_enq_queue   <= '0;
      obs_enq_result  <= '0;
      obs_enq_seq     <= '0;
      obs_deq_done    <= 1'b0;
      obs_deq_queue   <= '0;
      obs_deq_bytes   <= '0;
      obs_page_free   <= 1'b0;
      obs_page_free_count <= '0;
      obs_flush       <= 1'b0;
      obs_flush_queue <= '0;
    end else begin
      ram_we     <= write4;
      ram_waddr  <= s4.queue_id;
      ram_wdata  <= st_new4;
      ram_decay  <= decay_new4;
      ram_tset   <= t_set4;
      ram_tzero  <= t_zero4;
      last_we    <= ram_we;
      last_queue <= ram_waddr;
      last_state <= ram_wdata;
      prev_we    <= last_we;
      prev_queue <= last_queue;
      prev_state <= last_state;
      prev2_we    <= prev_we;
      prev2_queue <= prev_queue;
      prev2_state <= prev_state;

      if (lfsr_load || (s4.valid && s4.kind == OP_ADMIT && draw4)) begin
        lfsr_state <= lfsr_from;
        lfsr_ahead <= lfsr_steps(lfsr_from);
      end

      if (free_load)
        free_acct <= free_load_value;
      else if (s4.valid && s4.kind == OP_ADMIT && code4 == ENQ_ADMIT)
        free_acct <= free_acct - 15'(pages4);
      else if (s4.valid)
        free_acct <= free_acct + free_gain4[14:0];

      res_valid  <= s4.valid;
      res_client <= s4.client;
      res_code   <= code4;
      res_ok     <= ok4;
      res_owned  <= st4.owned;
      res_state  <= st4;
      res_corrected     <= found_corr4;
      res_uncorrectable <= found_uncorr4;

      cnt_valid  <= s4.valid && s4.kind == OP_ADMIT;
      cnt_index  <= {s4.queue_id, code4};
      cnt_length <= s4.length;

      ecc_corrected     <= s2a.valid && s2a.kind == OP_SCRUB && found_corr2a;
      ecc_uncorrectable <= s2a.valid && s2a.kind == OP_SCRUB && found_uncorr2a;

      obs_enq        <= s4.valid && s4.kind == OP_ADMIT;
      obs_enq_queue  <= s4.queue_id;
      obs_enq_result <= code4;
      obs_enq_seq    <= s4.seq;
      obs_deq_done   <= s4.valid && s4.kind == OP_DEQ && ok4;
      obs_deq_queue  <= s4.queue_id;
      obs_deq_bytes  <= s4.bytes;
      obs_page_free  <= s4.valid && s4.kind == OP_FREE;
      obs_page_free_count <= 2'd1;
      obs_flush      <= s4.valid && s4.kind == OP_FLUSH;
      obs_flush_queue <= s4.queue_id;
    end

endmodule
