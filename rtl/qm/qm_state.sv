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
  output logic        op_ready,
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
  input  logic [14:0] free_reserve,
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

  op_t s1, s1d, s1a, s1b, s2a, s2b, s3, s4;

  // --------------------------------------------------------------------------
  // Issue and interlock
  // --------------------------------------------------------------------------
  // An operation may follow another on its queue four cycles behind. Its
  // state is then taken from S4 and S5 at S1b and S2a, and for longer
  // distances from the write register or one of the three stages after it
  // at S1a.
  assign op_ready = !((s1.valid && s1.queue_id == op_queue) || (s1d.valid && s1d.queue_id == op_queue) ||
                      (s1a.valid && s1a.queue_id == op_queue));

  op_t s0;
  always_comb begin
    s0        = '0;
    s0.valid  = op_valid && op_ready;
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
    .rd_en            (s0.valid),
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

  assign fwd_write1a  = ram_we && ram_waddr == s1a.queue_id;
  assign fwd_last1a   = last_we && last_queue == s1a.queue_id;
  assign fwd_prev1a   = prev_we && prev_queue == s1a.queue_id;
  assign fwd_prev2_1a = prev2_we && prev2_queue == s1a.queue_id;
  // One queue's operations are at least four cycles apart, so at most one
  // of the four write stages matches and the sources are simply ORed.
  assign st1a = ({QSTATE_W{fwd_write1a}} & ram_wdata) | ({QSTATE_W{fwd_last1a}} & last_state)
              | ({QSTATE_W{fwd_prev1a}} & prev_state) | ({QSTATE_W{fwd_prev2_1a}} & prev2_state)
              | ({QSTATE_W{!(fwd_write1a || fwd_last1a || fwd_prev1a || fwd_prev2_1a)}} & st1_decoded);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!$onehot0({fwd_write1a, fwd_last1a, fwd_prev1a, fwd_prev2_1a}))
      $error("qm_state: more than one write stage forwards to S1a");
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
  logic        fwd_late1b;
  logic        ecc_corr1b, ecc_uncorr1b;
  logic [31:0] t_empty_next4;

  // events are stamped with the cycle in which the observation pulse is seen
  assign time1b = core_time + 32'd5;

  // idle >> idle_shift exceeds 31 exactly when a bit at or above
  // idle_shift + 5 is set, so the clamp needs no full shift
  always_ff @(posedge clk) idle_high_mask <= ~((32'd1 << (6'(idle_shift) + 6'd5)) - 32'd1);

  // An operation four cycles behind another on its queue is at S1b while
  // the earlier one is at S4. Its t_empty is then taken from S4, and the
  // rest of its state from the write register at S2a.
  assign st1b       = (ram_we && ram_waddr == s1b.queue_id) ? ram_wdata : st1b_held;
  assign fwd_late1b = s4.valid && s4.queue_id == s1b.queue_id;
  assign t_empty1b  = fwd_late1b ? t_empty_next4 : st1b.t_empty;

  always_comb begin
    idle1b        = time1b - t_empty1b;
    decay_shift1b = ((idle1b & idle_high_mask) != '0) ? 5'd31 : 5'(idle1b >> idle_shift);
    decay1b       = st1b.depth == '0 && st1b.avg != '0;
  end

  // --------------------------------------------------------------------------
  // S2a: idle decay and distance to the depth
  // --------------------------------------------------------------------------
  qstate_t     st2a_held, st2a;
  logic [4:0]  decay_shift2a;
  logic [31:0] time2a;
  logic        fwd_hit2a, fwd_late2a;
  logic        ecc_corr2a, ecc_uncorr2a;
  logic        decay_held2a, decay2a;
  logic        ram_decay;
  logic [31:0] avg_decayed2a;
  logic signed [32:0] avg_delta2a;
  logic signed [33:0] min_base2a;
  logic [3:0]  weight2a;
  logic [3:0]  profile2a;
  logic [23:0] min_th2a;
  logic [15:0] slope2a;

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

  assign st2a    = (fwd_late2a && ram_we) ? ram_wdata : st2a_held;
  assign decay2a = (fwd_late2a && ram_we) ? ram_decay : decay_held2a;

  // The distance above min_th is carried as the decayed average less
  // min_th in the same fixed point, so S2b adds the weighted step to both
  // sums side by side. Flooring the sum by 2^8 then gives exactly
  // avg[31:8] - min_th.
  always_comb begin
    weight2a      = weights[4*s2a.queue_id[2:0] +: 4];
    avg_decayed2a = shift_right(st2a.avg, decay2a ? decay_shift2a : 5'd0);
    avg_delta2a   = $signed({1'b0, st2a.depth, 8'd0}) - $signed({1'b0, avg_decayed2a});
    profile2a     = {s2a.queue_id[2:0], s2a.color[0]};
    min_th2a      = min_th_ram;
    slope2a       = slope_ram;
    min_base2a    = $signed({2'b00, avg_decayed2a}) - $signed({2'b00, min_th2a, 8'd0});
  end

  // --------------------------------------------------------------------------
  // S2b: average update
  // --------------------------------------------------------------------------
  qstate_t     st2b;
  logic [31:0] time2b;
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

  qm_profile_ram u_profile (
    .clk          (clk),
    .rst          (rst),
    .write_enable (profile_we),
    .write_index  (profile_index),
    .write_data   (profile_wdata),
    .min_index    (profile2a),
    .max_index    (profile3),
    .slope_index  (profile2a),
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
    t_set3     = (s3.kind == OP_ADMIT && decay3) || s3.kind == OP_FLUSH
              || (s3.kind == OP_DEQ && st3.depth == 24'(s3.bytes));
    t_zero3    = s3.kind == OP_RESET;
    depth_sum3 = {1'b0, st3.depth} + 25'(s3.bytes);
    limit3     = depth_sum3 > {1'b0, st3.limit};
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
  logic [31:0] avg4;
  logic        down4, limit4, below4, above4;
  logic        decay4;
  logic        t_set4, t_zero4;
  logic [1:0]  pages4;
  logic [9:0]  pos_next4;
  logic [39:0] product4;
  logic [15:0] prob4;
  logic        free_low4;
  logic        draw4;
  logic        wred_drop4;
  logic [31:0] lfsr_next4;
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
    free_low4  = {1'b0, free_acct} < {1'b0, free_reserve} + 16'd5;
    lfsr_next4 = lfsr_steps(lfsr_state);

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
        wred_drop4 = lfsr_next4[15:0] < prob4;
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
        ok4 = st4.depth >= 24'(s4.bytes);
        if (ok4) begin
          st_new4.depth = st4.depth - 24'(s4.bytes);
          if (st4.depth == 24'(s4.bytes)) st_new4.t_empty = time4;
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
      s2b <= '0;
      s3 <= '0;
      s4 <= '0;
    end else begin
      s1 <= s0;
      s1d <= s1;
      s1a <= s1d;
      s1b <= s1a;
      s2a <= s1b;
      s2b <= s2a;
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
    fwd_late2a    <= fwd_late1b;
    fwd_hit2a     <= fwd_hit1b || (ram_we && ram_waddr == s1b.queue_id);
    ecc_corr2a    <= ecc_corr1b;
    ecc_uncorr2a  <= ecc_uncorr1b;

    st2b          <= st2a;
    time2b        <= time2a;
    decay2b       <= decay2a;
    avg_decayed2b <= avg_decayed2a;
    avg_delta2b   <= avg_delta2a;
    min_base2b    <= min_base2a;
    weight2b      <= weight2a;
    slope2b       <= slope2a;

    st3    <= st2b;
    time3  <= time2b;
    avg3   <= avg_new2b;
    decay3 <= decay2b;
    over3  <= over2b;
    slope3 <= slope2b;

    st4       <= st3;
    time4     <= time3;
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
  end

  // --------------------------------------------------------------------------
  // Write-back, results and global counters
  // --------------------------------------------------------------------------
  logic unused_bits;
  assign unused_bits = ^{product4[7:0], free_gain4[15], s4.color};

  logic write4;
  assign write4 = s4.valid && s4.kind != OP_READ && !(s4.kind == OP_DEQ && !ok4);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ram_we     <= 1'b0;
      ram_waddr  <= '0;
      ram_wdata  <= '0;
      ram_decay  <= 1'b0;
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
      free_acct  <= '0;
      res_valid  <= 1'b0;
      res_client <= '0;
      res_code   <= '0;
      res_ok     <= 1'b0;
      res_owned  <= '0;
      res_state  <= '0;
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
      ram_decay  <= st_new4.depth == '0 && st_new4.avg != '0;
      last_we    <= ram_we;
      last_queue <= ram_waddr;
      last_state <= ram_wdata;
      prev_we    <= last_we;
      prev_queue <= last_queue;
      prev_state <= last_state;
      prev2_we    <= prev_we;
      prev2_queue <= prev_queue;
      prev2_state <= prev_state;

      if (lfsr_load)                       lfsr_state <= (lfsr_seed == '0) ? 32'hACE1_2345 : lfsr_seed;
      else if (s4.valid && s4.kind == OP_ADMIT && draw4) lfsr_state <= lfsr_next4;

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

      cnt_valid  <= s4.valid && s4.kind == OP_ADMIT;
      cnt_index  <= {s4.queue_id, code4};
      cnt_length <= s4.length;

      ecc_corrected     <= s2a.valid && ecc_corr2a && !fwd_hit2a && !(fwd_late2a && ram_we);
      ecc_uncorrectable <= s2a.valid && ecc_uncorr2a && !fwd_hit2a && !(fwd_late2a && ram_we);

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
