// ============================================================================
// qm_engine.sv — dequeue engine shared by the four downlink ports
// ============================================================================

module qm_engine #(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lost,
  input  logic [3:0]  port_down,

  input  logic [3:0]  deq_valid,
  output logic [3:0]  deq_ready,
  input  logic [6:0]  deq_queue [4],
  output logic [3:0]  dq_valid,
  input  logic [3:0]  dq_ready,
  output router_pkg::pkt_word_t dq_word [4],
  output router_pkg::deq_meta_t dq_meta [4],

  input  logic        blocked_valid,
  input  logic [6:0]  blocked_queue,
  input  logic [3:0]  port_hold,
  output logic [3:0]  holding,
  output logic [6:0]  holding_queue [4],

  // head RAM client
  output logic        head_req,
  output logic        head_we,
  output logic [6:0]  head_addr,
  output logic [97:0] head_wdata,
  input  logic        head_gnt,
  input  logic        head_rvalid,
  input  logic [97:0] head_rdata,
  input  logic        head_rvalid_next,
  input  logic [71:0] head_rdata_next,

  // tail RAM client
  output logic        tail_req,
  output logic [6:0]  tail_addr,
  input  logic        tail_gnt,
  input  logic        tail_rvalid,
  input  logic [87:0] tail_rdata,

  // link table
  output logic        next_req,
  output logic [13:0] next_page,
  input  logic        next_gnt,
  input  logic        next_done,
  input  logic [13:0] next_value,
  input  logic        next_error,
  output logic        free_req,
  output logic [13:0] free_page,
  input  logic        free_gnt,

  // queue-state operations, client number port + 1
  output logic        op_req,
  output logic [2:0]  op_kind,
  output logic [2:0]  op_client,
  output logic [6:0]  op_queue,
  output logic [11:0] op_bytes,
  input  logic        op_gnt,
  input  logic        res_valid,
  input  logic [2:0]  res_client,
  input  logic        res_ok,

  // SRAM reads
  output logic        cmd_req,
  output logic [19:0] cmd_addr,
  output logic [5:0]  cmd_words_m1,
  output logic [1:0]  cmd_port,
  input  logic        cmd_gnt,
  input  logic        word_valid,
  input  logic [1:0]  word_port,
  input  logic [71:0] word_data,

  // flush after an uncorrectable descriptor
  output logic [3:0]  flush_req,
  output logic [6:0]  flush_queue [4],
  input  logic [3:0]  flush_ack,

  output logic        desc_corrected,
  output logic        desc_uncorrectable
);

  import router_pkg::*;

  localparam logic [2:0] OP_DEQ  = 3'd1;
  localparam logic [2:0] OP_FREE = 3'd2;
  localparam logic [11:0] DESC_BYTES = (VARIANT == ACCESS) ? 12'd4 : 12'd2;

  typedef enum logic [3:0] {
    P_IDLE, P_START, P_START_HEAD, P_START_TAIL, P_WAIT_HT, P_FETCH, P_NEXT_WAIT, P_FREE,
    P_HEAD_PAGE_WAIT, P_HEAD_WRITE, P_HEAD_WRITE_WAIT, P_ERROR, P_FLUSH, P_MARK, P_BLOCKED
  } phase_t;

  typedef enum logic [1:0] {S_DESC, S_DEQ, S_RES, S_DRAIN} step_t;

  typedef enum logic [2:0] {K_WAIT, K_DONE, K_ISSUE, K_NEXT, K_TAIL} plan_t;

  // ==========================================================================
  // Port progress
  // ==========================================================================
  phase_t      phase      [4];
  logic [6:0]  queue      [4];
  logic [3:0]  resume_valid, stale_request;

  // Fields that only the turn reads and writes are kept in distributed RAM.
  // E1 and E2 read progress, E2 alone reads closing. Each field is written
  // before it is read again after a reset, so the RAM has no reset.
  typedef struct packed {
    logic        last_local;
    logic        look_ahead;
    logic [11:0] need_end;
    logic [11:0] covered;
    logic [6:0]  fword;
    logic [13:0] fpage;
    step_t       step;
  } progress_t;

  typedef struct packed {
    logic [1:0]  linger;
    logic [13:0] old_page;
    logic [3:0]  skip;
  } closing_t;

  progress_t   progress [4];
  closing_t    closing  [4];
  progress_t   e1_read, e2_read;
  closing_t    e2_closing;

  // tail copy, head entry and link result, written by their returns
  logic [13:0] tpage [4];
  logic [5:0]  tword [4];
  logic [3:0]  tfill [4];
  logic [63:0] tdata [4];
  logic [3:0]  tail_loaded, tail_wait;
  logic [13:0] hpage [4];
  logic [3:0]  hskip [4];
  logic [3:0]  hvalid, head_ret, head_wait;

  // tail word planned and waiting behind the reads issued before it
  logic [3:0]  tail_owed, tail_go;
  logic [4:0]  tail_ahead [4];
  logic [63:0] tail_copy [4];

  // entries of the next request, read while the record drains
  logic [3:0]  pre_valid, pre_blocked;
  logic [6:0]  pre_queue [4];
  logic [71:0] hdata [4];
  logic [3:0]  head_push_1, head_push_2;
  logic [3:0]  offset_now [4];

  // first SRAM word of the next request, read ahead with its entries
  logic [3:0]  stage_in, stage_pending, staged, after_head, stage_next;
  logic [3:0]  stage_extra;
  logic        e3_stage_ready, e3_stage_pair;
  logic [4:0]  stage_ahead [4];
  logic [6:0]  stage_word [4];
  logic [13:0] link_value;
  logic        link_error;
  logic [3:0]  next_ret, next_wait;
  logic [3:0]  flush_acked;

  // words owed to each port and queue-state results due
  logic [4:0]  outstanding [4];
  logic [2:0]  results_due [4];
  logic [3:0]  result_ok;

  logic [3:0]  reset_port;
  assign reset_port = {4{lost}} | port_down;

  // ==========================================================================
  // Transmit buffers and unpacking, one per port
  // ==========================================================================
  logic [3:0]  u_push, u_accept, u_clear, u_set_offset, u_start_desc, u_start_body, u_stop;
  logic [3:0]  u_mark, u_extend_ack;
  logic [3:0]  c_accept, c_clear, c_start_desc, c_start_body, c_stop, c_mark, c_extend_ack, c_tail_push;
  logic [71:0] u_push_word [4];
  logic [4:0]  u_level [4];
  logic [3:0]  u_extend, u_done, u_bad, u_finished, u_drained, u_idle;
  logic [1:0]  u_window_words [4];
  logic [3:0]  u_offset [4];
  logic [71:0] u_oldest [4];
  logic [10:0] u_length [4];
  logic [31:0] u_view [4];
  logic [3:0]  u_desc_ready, u_desc_first_ready, u_desc_second, u_desc_apply;
  logic [3:0]  u_extend_next, u_done_next, u_bad_next, u_finished_next, u_idle_next;
  logic [10:0] u_length_next [4];

  // descriptor check results, one port per cycle
  logic        d_take, d_load_length, d_load_proto, d_load_nh, d_push, d_extend, d_done, d_bad;
  logic [2:0]  d_size;
  logic [10:0] d_length;
  logic [1:0]  d_proto;
  logic [11:0] d_nh;

  // the same, registered for the unpackers
  logic        d2_valid, d2_corrected, d2_apply;
  logic [1:0]  d2_port;
  logic        d2_take, d2_load_length, d2_load_proto, d2_load_nh, d2_push, d2_extend, d2_done, d2_bad;
  logic [2:0]  d2_size;
  logic [10:0] d2_length;
  logic [1:0]  d2_proto;
  logic [11:0] d2_nh;

  for (genvar p = 0; p < 4; p++) begin : g_port
    qm_unpack #(.VARIANT(VARIANT)) u_unpack (
      .clk          (clk),
      .rst          (rst),
      .lost         (lost),
      .port_reset   (port_down[p]),
      .queue_index  (queue[p]),
      .push         (u_push[p]),
      .push_word    (u_push_word[p]),
      .level        (u_level[p]),
      .accept       (c_accept[p]),
      .clear        (c_clear[p]),
      .set_offset   (u_set_offset[p]),
      .offset_value (offset_now[p]),
      .start_desc   (c_start_desc[p]),
      .start_body   (c_start_body[p]),
      .stop         (c_stop[p]),
      .mark         (c_mark[p]),
      .extend_ack   (c_extend_ack[p]),
      .desc_view    (u_view[p]),
      .desc_ready   (u_desc_ready[p]),
      .desc_first_ready (u_desc_first_ready[p]),
      .desc_second  (u_desc_second[p]),
      .desc_apply   (u_desc_apply[p]),
      .desc_take_in (d2_take),
      .desc_size_in (d2_size),
      .desc_load_length (d2_load_length),
      .desc_length_in   (d2_length),
      .desc_load_proto  (d2_load_proto),
      .desc_proto_in    (d2_proto),
      .desc_load_nh     (d2_load_nh),
      .desc_nh_in       (d2_nh),
      .desc_push_in     (d2_push),
      .desc_extend_in   (d2_extend),
      .desc_done_in     (d2_done),
      .desc_bad_in      (d2_bad),
      .desc_extend  (u_extend[p]),
      .desc_done    (u_done[p]),
      .desc_bad     (u_bad[p]),
      .length       (u_length[p]),
      .finished     (u_finished[p]),
      .drained      (u_drained[p]),
      .idle         (u_idle[p]),
      .desc_extend_next (u_extend_next[p]),
      .desc_done_next   (u_done_next[p]),
      .desc_bad_next    (u_bad_next[p]),
      .length_next      (u_length_next[p]),
      .finished_next    (u_finished_next[p]),
      .idle_next        (u_idle_next[p]),
      .window_words (u_window_words[p]),
      .offset       (u_offset[p]),
      .oldest_word  (u_oldest[p]),
      .dq_valid     (dq_valid[p]),
      .dq_ready     (dq_ready[p]),
      .dq_word      (dq_word[p]),
      .dq_meta      (dq_meta[p])
    );

    assign holding[p]       = !(phase[p] inside {P_IDLE, P_BLOCKED, P_MARK, P_FLUSH});
    assign holding_queue[p] = queue[p];
    assign flush_req[p]     = phase[p] == P_FLUSH && !flush_acked[p];
    assign flush_queue[p]   = queue[p];
  end

  // ==========================================================================
  // Request registers
  // ==========================================================================
  // Each shared resource takes one request at a time from a register, so a
  // port that finds it busy tries again in its next turn.
  logic        cmd_valid, spare_valid;
  logic [1:0]  cmd_owner, spare_owner;
  logic        head_valid;
  logic [1:0]  head_owner;
  logic        tail_valid;
  logic [1:0]  tail_owner;
  logic        link_valid;
  logic [1:0]  link_owner;
  logic        free_valid;
  logic        link_busy;
  logic        op_valid, op_spare_valid;
  logic [1:0]  op_owner, op_spare_owner;
  logic [2:0]  op_kind_head, op_client_head;
  logic [1:0]  op_waiting [4];

  // Operations wait in a queue of two, because their grant comes through the
  // state pipeline's interlock and must not reach the engine's decision in
  // the same cycle.
  logic cmd_free, head_free, tail_free, link_free, free_free, op_free;
  assign cmd_free  = !spare_valid;
  assign head_free = !head_valid || head_gnt;
  assign tail_free = !tail_valid || tail_gnt;
  assign link_free = !link_valid && !link_busy;
  assign free_free = !free_valid;
  assign op_free   = !op_spare_valid;

  assign cmd_req   = cmd_valid;
  assign cmd_port  = cmd_owner;
  assign head_req  = head_valid;
  assign tail_req  = tail_valid;
  assign next_req  = link_valid;
  assign free_req  = free_valid;
  assign op_req    = op_valid;
  assign op_client = op_client_head;
  assign op_kind   = op_kind_head;

  // ==========================================================================
  // Turn pipeline
  // ==========================================================================
  // Port p enters at cycles 4k + p and acts three cycles later, so every
  // port's state is written back before its next turn reads it.
  logic [1:0]  turn;
  logic        e1_valid, e2_valid;
  logic [1:0]  e1_port, e2_port, e3_port;
  logic [1:0]  p3;
  logic        act;

  // E3 port as one-hot, without and with the valid
  logic [3:0]  e3_pick, e3_live, act_port;

  assign e1_read    = progress[turn];
  assign e2_read    = progress[e2_port];
  assign e2_closing = closing[e2_port];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      turn     <= '0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e1_port  <= '0;
      e2_port  <= '0;
      e3_port  <= '0;
    end else begin
      turn     <= turn + 2'd1;
      e1_valid <= !reset_port[turn];
      e2_valid <= e1_valid && !reset_port[e1_port];
      e1_port  <= turn;
      e2_port  <= e1_port;
      e3_port  <= e2_port;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      e3_pick <= 4'b0001;
      e3_live <= '0;
    end else begin
      e3_pick <= 4'b0001 << e2_port;
      e3_live <= (e2_valid && !reset_port[e2_port]) ? 4'b0001 << e2_port : 4'b0000;
    end

  assign act_port = e3_live & ~reset_port;

  // --------------------------------------------------------------------------
  // Descriptor check
  // --------------------------------------------------------------------------
  // One set of decoders serves the ports in turn. D0 samples the port's
  // window in the cycle of its E3, counting a descriptor that E3 starts in
  // that cycle, so a chained record's descriptor reaches the fetch plan of
  // the next turn. The view is stable from D0 to D1, because a port that
  // is checking its descriptor takes no bytes from its window.
  logic        d1_valid, d1_second;
  logic [1:0]  d0_port, d1_port;
  logic [31:0] d1_view;
  logic        d0_first, d0_ready;
  logic        start_desc_now, clear_now, stop_now;

  // D0 selects the window of its port through a copy of the E3 port
  // register of its own, which keeps the wide view select off the turn.
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) d0_port <= '0;
    else     d0_port <= e2_port;

  assign d0_first = start_desc_now;
  assign d0_ready = d0_first ? u_desc_first_ready[d0_port]
                             : u_desc_ready[d0_port] && !stop_now && !clear_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      d1_valid  <= 1'b0;
      d1_second <= 1'b0;
      d1_port   <= '0;
      d1_view   <= '0;
    end else begin
      d1_valid  <= act && d0_ready;
      d1_second <= u_desc_second[d0_port] && !d0_first;
      d1_port   <= d0_port;
      d1_view   <= u_view[d0_port];
    end

  logic [25:0] access_data;
  logic        access_corr, access_uncorr;
  logic [10:0] transit_data;
  logic        transit_corr, transit_uncorr;

  secded_dec #(.K(26)) u_dec_access (
    .code (d1_view),
    .data (access_data), .corrected (access_corr), .uncorrectable (access_uncorr)
  );

  // D1 and D2 are never checked in one cycle
  secded_dec #(.K(11)) u_dec_transit (
    .code (d1_second ? d1_view[15:0] : d1_view[31:16]),
    .data (transit_data), .corrected (transit_corr), .uncorrectable (transit_uncorr)
  );

  // DESC_ECC counts every descriptor that the record cannot follow
  logic access_bad, transit_bad, transit_length_bad, transit_reserved;

  assign access_bad         = access_uncorr || access_data[10:0] == '0 || access_data[10:0] > 11'(MTU_IN);
  assign transit_length_bad = transit_uncorr || transit_data == '0 || transit_data > 11'(MTU_IN);
  assign transit_reserved   = transit_data[10:4] == 7'h7F && !d1_second;
  assign transit_bad        = transit_reserved ? transit_uncorr || transit_data[3:2] != 2'b00
                                               : transit_length_bad;

  always_comb begin
    d_take        = 1'b0;
    d_size        = 3'd4;
    d_load_length = 1'b0;
    d_load_proto  = 1'b0;
    d_load_nh     = 1'b0;
    d_length      = transit_data;
    d_proto       = transit_data[1:0];
    d_nh          = '0;
    d_push        = 1'b0;
    d_extend      = 1'b0;
    d_done        = 1'b1;
    d_bad         = transit_bad;
    if (VARIANT == ACCESS) begin
      d_take        = 1'b1;
      d_load_length = 1'b1;
      d_load_proto  = 1'b1;
      d_load_nh     = 1'b1;
      d_length      = access_data[10:0];
      d_nh          = access_data[22:11];
      d_push        = access_data[23];
      d_proto       = access_data[25:24];
      d_bad         = access_bad;
    end else if (d1_second) begin
      d_take        = 1'b1;
      d_load_length = 1'b1;
    end else begin
      d_load_nh = 1'b1;
      if (transit_uncorr) begin
        d_bad = 1'b1;
      end else if (transit_reserved) begin
        d_load_proto = 1'b1;
        d_extend     = 1'b1;
        d_done       = transit_bad;
      end else begin
        d_take        = 1'b1;
        d_size        = 3'd2;
        d_load_length = 1'b1;
        d_load_proto  = 1'b1;
        d_proto       = PROTO_MPLS;
      end
    end
  end

  // --------------------------------------------------------------------------
  // D2: check result applied
  // --------------------------------------------------------------------------
  // The result reaches the unpacker in D2, the cycle of the port's next E1,
  // so E1 takes a result in D2 as if applied.

  always_ff @(posedge clk or posedge rst)
    if (rst) d2_valid <= 1'b0;
    else     d2_valid <= d1_valid && !reset_port[d1_port];

  always_ff @(posedge clk) begin
    d2_port        <= d1_port;
    d2_corrected   <= (VARIANT == ACCESS) ? access_corr : transit_corr;
    d2_take        <= d_take;
    d2_size        <= d_size;
    d2_load_length <= d_load_length;
    d2_length      <= d_length;
    d2_load_proto  <= d_load_proto;
    d2_proto       <= d_proto;
    d2_load_nh     <= d_load_nh;
    d2_nh          <= d_nh;
    d2_push        <= d_push;
    d2_extend      <= d_extend;
    d2_done        <= d_done;
    d2_bad         <= d_bad;
  end

  assign d2_apply = d2_valid && !reset_port[d2_port];

  always_comb
    for (int p = 0; p < 4; p++) u_desc_apply[p] = d2_apply && d2_port == 2'(p);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      desc_corrected     <= 1'b0;
      desc_uncorrectable <= 1'b0;
    end else begin
      desc_corrected     <= d2_apply && d2_corrected;
      desc_uncorrectable <= d2_apply && d2_done && d2_bad;
    end

  // --------------------------------------------------------------------------
  // E1: byte gap and limits
  // --------------------------------------------------------------------------
  // missing counts the bytes still to fetch up to need_end and is negative
  // once the fetch has passed it. Once the length is known the fetch runs
  // four bytes past the record, but only from words ahead of the tail word
  // on this page.
  logic [12:0] ahead_gap;
  logic        ahead;
  logic [6:0]  reach_end;
  logic [4:0]  credit;
  logic [6:0]  room;

  // The turn copies the port state that E1 reads, as E2 does for E3
  phase_t      e1_phase;
  step_t       e1_step;
  logic [12:0] e1_deficit [4];
  logic        e1_look_ahead, e1_last_local;
  logic [13:0] e1_fpage;
  logic [6:0]  e1_fword;

  always_ff @(posedge clk) begin
    e1_phase      <= phase[turn];
    e1_step       <= e1_read.step;
    for (int k = 0; k < 4; k++)
      e1_deficit[k] <= {1'b0, e1_read.need_end} - {1'b0, e1_read.covered} + 13'(2 * k);
    e1_look_ahead <= e1_read.look_ahead;
    e1_last_local <= e1_read.last_local;
    e1_fpage      <= e1_read.fpage;
    e1_fword      <= e1_read.fword;
  end

  // A descriptor that the unpacker has checked but the engine has not yet
  // taken is planned as if taken, because the engine applies exactly this
  // change in the turn that acts on the plan. It saves a turn per record.
  //
  // The turn also forms need_end - covered + 2k for k = 0 to 3, so E1 adds
  // only the pending length to the deficit that the extension (2 bytes) and
  // the look-ahead (4 bytes) select.
  logic        desc_pending, extend_pending, d2_here;
  logic [12:0] pending_length, missing;

  always_comb begin
    d2_here        = d2_apply && d2_port == e1_port;
    desc_pending   = e1_phase == P_FETCH && e1_step == S_DESC
                  && ((d2_here && d2_done) ? !d2_bad : u_done[e1_port] && !u_bad[e1_port]);
    extend_pending = e1_phase == P_FETCH && e1_step == S_DESC && (u_extend[e1_port] || (d2_here && d2_extend));
    pending_length = !desc_pending ? 13'd0
                   : (d2_here && d2_load_length) ? 13'(d2_length) : 13'(u_length[e1_port]);
    ahead     = (e1_look_ahead || desc_pending) && !e1_last_local;
    ahead_gap = e1_deficit[{ahead, extend_pending}] + pending_length;
    missing   = e1_deficit[{1'b0, extend_pending}] + pending_length;
    reach_end = (e1_fpage == tpage[e1_port] && {1'b0, tword[e1_port]} > e1_fword)
              ? {1'b0, tword[e1_port]} : 7'd64;
    credit    = 5'd16 - u_level[e1_port] - outstanding[e1_port];
    room      = reach_end - e1_fword;
  end

  logic [11:0] gap_a;
  logic        hard_zero_a, ahead_a, at_tail_a, page_end_a, tail_ready_a;
  logic        done_a, extend_a;
  logic [4:0]  limit_a;
  logic [3:0]  tfill_a;

  always_ff @(posedge clk) begin
    gap_a       <= ahead_gap[12] ? '0 : ahead_gap[11:0];
    hard_zero_a <= missing == '0 || (missing[12] && missing[11:0] != '0);
    ahead_a     <= ahead;
    at_tail_a   <= e1_fpage == tpage[e1_port] && e1_fword == {1'b0, tword[e1_port]};
    page_end_a  <= e1_fword == 7'd64;
    tail_ready_a <= tail_loaded[e1_port];
    done_a       <= desc_pending;
    extend_a     <= extend_pending;
    limit_a     <= (7'(credit) < room) ? credit : 5'(room);
    tfill_a     <= tfill[e1_port];
  end

  // --------------------------------------------------------------------------
  // E2: burst length
  // --------------------------------------------------------------------------
  // A burst of k words or more is possible exactly when the gap exceeds
  // 9 (k - 1) bytes and the limit is at least k.
  logic [15:0] gap_above, burst_reach;
  logic [4:0]  burst_b;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      gap_above[k]   = gap_a > 12'(9 * k);
      burst_reach[k] = gap_above[k] && limit_a > 5'(k);
    end
    burst_b = '0;
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < (16 >> (b + 1)); j++)
        if (burst_reach[j * (2 << b) + (1 << b) - 1] && !burst_reach[(j + 1) * (2 << b) - 1])
          burst_b[b] = 1'b1;
    burst_b[4] = burst_reach[15];
  end

  plan_t       plan;
  logic [4:0]  plan_burst;
  logic        plan_tail_fits;
  logic        plan_done, plan_extend;

  always_ff @(posedge clk) begin
    plan_done      <= done_a;
    plan_extend    <= extend_a;
    plan_burst     <= burst_b;
    plan_tail_fits <= ahead_a ? gap_a > 12'd4 && gap_a <= 12'(tfill_a) + 12'd4
                              : gap_above[0] && !gap_above[1] && gap_a <= 12'(tfill_a);
    if (gap_a == '0)           plan <= K_DONE;
    else if (page_end_a)       plan <= hard_zero_a ? K_DONE : K_NEXT;
    else if (at_tail_a)        plan <= hard_zero_a ? K_DONE : (tail_ready_a ? K_TAIL : K_WAIT);
    else if (burst_b != '0)    plan <= K_ISSUE;
    else if (hard_zero_a)      plan <= K_DONE;
    else                       plan <= K_WAIT;
  end

  // --------------------------------------------------------------------------
  // E3: act for the port
  // --------------------------------------------------------------------------
  phase_t      n_phase;
  step_t       n_step;
  logic [6:0]  n_queue;
  logic [13:0] n_fpage;
  logic [6:0]  n_fword;
  logic [11:0] n_covered, n_need_end;
  logic [3:0]  n_skip;
  logic [13:0] n_old_page;
  logic [1:0]  n_linger;
  logic        n_look_ahead, n_last_local, n_resume_valid;
  logic        accept, chain, clear_stale, tail_post, head_post, head_post_we, link_post;
  logic        start_body_now, mark_now, extend_ack_now;
  logic        free_post, op_post, cmd_post, tail_push, go_error, end_write;
  logic        prefetch, pre_end, pre_take, head_push, stage_post, stage_more;
  logic        take_head, take_next, take_flush_ack, clear_tail_loaded;
  logic [2:0]  op_post_kind;
  logic [11:0] op_post_bytes;
  logic [97:0] head_post_data;
  logic        need_changed;
  logic        queue_blocked, request_blocked;

  // E2 copies the state of the port that E3 acts for. Only E3 writes it,
  // and a port's E3 is four cycles from its last one, so the copy is exact.
  // The end of a record is found in E2 too. It cannot turn back before E3,
  // because no word reaches a port whose reads have all returned.
  phase_t      e3_phase;
  step_t       e3_step;
  logic [6:0]  e3_queue;
  logic [13:0] e3_fpage, e3_old_page;
  logic [6:0]  e3_fword;
  logic [11:0] e3_covered, e3_need_end, e3_rebased;
  logic [3:0]  e3_skip;
  logic [1:0]  e3_linger;
  logic        e3_look_ahead, e3_last_local, e3_resume_valid, e3_drained, e3_tail_room;

  always_ff @(posedge clk) begin
    e3_phase        <= phase[e2_port];
    e3_step         <= e2_read.step;
    e3_queue        <= queue[e2_port];
    e3_fpage        <= e2_read.fpage;
    e3_fword        <= e2_read.fword;
    e3_covered      <= e2_read.covered;
    e3_need_end     <= e2_read.need_end;
    e3_rebased      <= e2_read.covered - e2_read.need_end;
    e3_skip         <= e2_closing.skip;
    e3_old_page     <= e2_closing.old_page;
    e3_linger       <= e2_closing.linger;
    e3_look_ahead   <= e2_read.look_ahead;
    e3_last_local   <= e2_read.last_local;
    e3_resume_valid <= resume_valid[e2_port];
    e3_drained      <= u_drained[e2_port] && u_level[e2_port] == '0 && !tail_owed[e2_port]
                    && outstanding[e2_port] == 5'(stage_pending[e2_port]) && tail_loaded[e2_port]
                    && (!pre_valid[e2_port] || head_ret[e2_port]);
    e3_tail_room    <= 6'(u_level[e2_port]) + 6'(outstanding[e2_port]) < 6'd16;
  end

  // E2 also takes the returns, counts and unpacker flags of that port as
  // they will be in E3, so the turn selects none of them by port. A port's
  // own E3 never falls in its E2, so the values leave out the turn's writes.
  logic        e3_stale, e3_tail_loaded, e3_tail_wait, e3_tail_owed;
  logic        e3_head_ret, e3_head_wait, e3_hvalid, e3_next_ret, e3_flush_acked;
  logic [13:0] e3_hpage;
  logic [3:0]  e3_hskip;
  logic [6:0]  e3_stage_word;
  logic        e3_stage_in, e3_stage_extra, e3_stage_pending;
  logic        e3_pre_valid, e3_pre_blocked;
  logic [6:0]  e3_pre_queue;
  logic        e3_owed_none, e3_ops_clear, e3_result_ok;
  logic        e3_done, e3_bad, e3_extend, e3_finished, e3_idle;
  logic [10:0] e3_length;

  // the same values as they are formed in E2
  logic        e2_stale, e2_tail_loaded, e2_tail_wait, e2_tail_owed, e2_head_ret, e2_head_wait;
  logic        e2_pre_valid, e2_pre_blocked, e2_owed_none, e2_ops_clear, e2_result_ok;
  logic        e2_done, e2_bad, e2_extend, e2_finished, e2_idle;

  assign p3  = e3_port;
  assign act = |act_port;

  // The head is the oldest window word at the current offset. Words past it
  // were read ahead and are read again by the next record. The wide select
  // takes a copy of the port register of its own.
  logic [1:0]  head_port;
  logic [97:0] record_head;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) head_port <= '0;
    else     head_port <= e2_port;

  assign record_head = (u_window_words[head_port] == '0) ? {e3_fpage, e3_fword, 4'd0, 1'b0, 72'd0}
                     : {e3_fpage, e3_fword - 7'(u_window_words[head_port]), u_offset[head_port],
                        !(e3_last_local && u_window_words[head_port] == 2'd1), u_oldest[head_port]};

  // The request of every port is compared with the current queue before the
  // one-hot port picks the result, which keeps the select out of the compare
  // on the chain path. The request terms below are valid ones.
  logic [6:0]  request_queue;
  logic [3:0]  same_queue;
  logic        request_valid, request_same, request_other, request_prefetched, request_held;

  always_comb begin
    request_queue = '0;
    for (int p = 0; p < 4; p++) begin
      request_queue |= deq_queue[p] & {7{e3_pick[p]}};
      same_queue[p]  = deq_queue[p] == e3_queue;
    end
  end

  assign request_valid      = |(deq_valid & e3_pick);
  assign request_held       = |(port_hold & e3_pick);
  assign request_same       = |(deq_valid & same_queue & e3_pick);
  assign request_other      = |(deq_valid & ~same_queue & e3_pick);
  assign request_prefetched = request_valid && request_queue == e3_pre_queue;

  assign queue_blocked   = blocked_valid && blocked_queue == e3_queue;
  assign request_blocked = (blocked_valid && blocked_queue == request_queue) || request_held;

  // --------------------------------------------------------------------------
  // E3 conditions
  // --------------------------------------------------------------------------
  // The turn is written as flat terms. Conditions on the port's own state
  // are formed in E2 and registered, apart from the request, the blocked
  // queue and the request registers, which arrive late, and each action
  // ANDs the two.
  logic in_idle, in_start, in_start_head, in_start_tail, in_fetch, in_next_wait, in_free;
  logic in_page_wait, in_head_write, in_write_wait, in_flush, in_mark, in_blocked;
  logic at_desc, at_deq, at_drain;
  logic desc_ok, desc_more, step_error, body_go, drain_chain_ready, idle_take, idle_fresh, resume_base;
  logic res_prefetch, drain_prefetch, fetch_late, deq_base, wait_go, error_go, other_base, prefetch_take;

  logic plan_idle, head_mine, drain_end_base, drain_end_ready, prefetch_ready, next_deq, tail_ready, free_ready;
  logic write_ready, other_ready;

  // The drained and staging tests are registered in E2 as they were, so
  // the terms that use them are completed here.
  always_comb begin
    plan_idle       = plan == K_DONE;
    head_mine       = head_valid && head_owner == p3;
    drain_end_base  = at_drain && e3_drained && !e3_stage_ready;
    drain_end_ready = drain_end_base && plan_idle;
    prefetch_ready  = (res_prefetch || drain_prefetch && !(e3_drained && !e3_stage_ready)) && plan_idle;
    next_deq        = deq_base && !op_free;
    need_changed    = desc_ok ? !plan_done || plan_extend != e3_extend : desc_more && (!plan_extend || plan_done);
    tail_ready      = plan == K_TAIL && !need_changed && e3_tail_room;
    free_ready      = in_free && free_free && op_free
                   && !(cmd_valid && cmd_owner == p3) && !(spare_valid && spare_owner == p3);
    write_ready     = in_head_write || drain_end_ready;
    other_ready     = write_ready && other_base;
  end

  // The request terms repeat the conditions that they imply, so that none
  // waits on another. A taken request is valid, which already ends a
  // lingering record, and one for another queue cannot chain.
  logic resume_live, chain_drain, chain_idle, idle_new, write_go, take_prefetch, take_other;
  logic plan_go;

  always_comb begin
    resume_live = request_same && !queue_blocked && tail_free;
    chain_drain = act && drain_chain_ready && resume_live;
    chain_idle  = act && idle_fresh && resume_base && resume_live && !request_blocked;
    chain       = chain_drain || chain_idle;
    idle_new    = act && idle_fresh && request_valid && !request_blocked && !(resume_base && resume_live);
    plan_go     = act && in_fetch && !step_error && !chain_drain;

    // The next request of the port usually arrives a few cycles after the
    // record ends, so the head write waits for up to three turns to let it
    // chain.
    end_write = act && (in_head_write || drain_end_ready && (e3_linger == 2'd3 || request_valid || queue_blocked)
                                         && !(drain_chain_ready && resume_live));

    // A request for another queue is taken with the head write, and its
    // tail read leaves with it, because the head register is busy for one
    // turn. Prefetched entries that cannot serve the request are dropped,
    // but only once their staged word is back, so that no word returns for
    // an entry that is gone. They serve the request only if no flush of its
    // queue began since they were read.
    pre_take      = prefetch_take && request_prefetched && !request_blocked;
    write_go      = end_write && head_free && !(e3_pre_valid && !pre_take && e3_stage_pending);
    take_prefetch = act && head_free && pre_take
                 && (in_head_write || drain_end_ready && !(drain_chain_ready && resume_live));
    take_other    = act && head_free && other_ready && request_other && !request_blocked && tail_free;

    // Once every byte of the record is fetched, the head and tail entries
    // of a request for another queue are read while the record drains. The
    // look-ahead stops, because from now on the tail copy is the next queue's.
    prefetch = act && prefetch_ready && request_other && !request_blocked && head_free && tail_free;

    // With the entries back, the next record's first word after the head
    // word is read too, and the record ends only after that. The word is
    // owed to the port like any read and held beside the buffer. A
    // descriptor that runs past it has its second word read with the
    // accept, which returns after the clear and the held words, so it goes
    // straight to the buffer.
    stage_post = act && fetch_late && e3_stage_ready && plan_idle && cmd_free;
    stage_more = take_prefetch && e3_stage_in && e3_stage_pair && cmd_free;

    // A page is freed only after the dequeue done of its record. The tail
    // word is copied when it is planned and pushed once every read issued
    // before it is back, so the record counts as fetched and the next
    // request's entries can be read meanwhile.
    cmd_post  = plan_go && plan == K_ISSUE && cmd_free;
    link_post = plan_go && plan == K_NEXT && link_free && !next_deq;
    tail_push = plan_go && tail_ready && plan_tail_fits;
    go_error  = act && (step_error || (in_next_wait && e3_next_ret && link_error)) || (plan_go && tail_ready && !plan_tail_fits);

    // The head write of the new page, the page free and its operation leave
    // in one step, and none of them is dropped by a port reset, so a flush
    // never finds the head on a freed page. The page is freed only once its
    // last read command has left.
    free_post = act && free_ready && head_free;

    accept            = (act && idle_take && request_valid) || chain_drain || take_prefetch || take_other;
    clear_stale       = (act && idle_take && request_valid) || take_prefetch || take_other;
    head_push         = take_prefetch;
    head_post         = idle_new && head_free && tail_free || act && (in_start || in_start_head) && head_free
                     || free_post || prefetch || write_go;
    head_post_we      = free_post || write_go;
    tail_post         = idle_new && head_free && tail_free || act && in_start_tail && tail_free || prefetch || chain
                     || take_other;
    clear_tail_loaded = tail_post || (write_go && e3_pre_valid && !pre_take);
    take_head         = act && (wait_go || error_go) || (write_go && e3_pre_valid && !pre_take);
    pre_end           = act && error_go || (write_go && e3_pre_valid);
    take_next         = act && in_next_wait && e3_next_ret;
    take_flush_ack    = act && in_flush && e3_flush_acked;
    op_post           = act && deq_base && op_free || free_post;
    op_post_kind      = free_post ? OP_FREE : OP_DEQ;

    // unpacker commands
    clear_now      = idle_new || act && error_go || take_prefetch || take_other;
    start_desc_now = act && wait_go || chain;
    start_body_now = act && body_go;
    extend_ack_now = act && at_desc && e3_extend;
    stop_now       = go_error;
    mark_now       = act && in_mark;
  end

  // --------------------------------------------------------------------------
  // E3 next state
  // --------------------------------------------------------------------------
  logic [11:0] desc_end;

  assign desc_end      = e3_need_end + (e3_extend ? 12'd2 : 12'd0) + 12'(e3_length);
  assign op_post_bytes = at_desc ? desc_end - 12'(e3_skip) : at_deq ? e3_need_end - 12'(e3_skip) : '0;
  assign head_post_data = in_free ? {e3_fpage, 84'd0} : record_head;

  always_comb begin
    n_phase = e3_phase;
    if (idle_take && request_valid) begin
      if (e3_stale)                  n_phase = P_MARK;
      else if (request_blocked)      n_phase = P_BLOCKED;
      else if (head_free && tail_free) n_phase = P_WAIT_HT;
      else                           n_phase = P_START;
    end
    else if (in_start && head_free)      n_phase = P_START_TAIL;
    else if (in_start_head && head_free) n_phase = P_WAIT_HT;
    else if (in_start_tail && tail_free) n_phase = P_WAIT_HT;
    else if (wait_go)                    n_phase = P_FETCH;
    else if (link_post)                  n_phase = P_NEXT_WAIT;
    else if (in_next_wait && e3_next_ret) n_phase = P_FREE;
    else if (free_post)                  n_phase = P_HEAD_PAGE_WAIT;
    else if (in_page_wait && !head_mine) n_phase = P_FETCH;
    else if (in_write_wait && !head_mine) n_phase = P_IDLE;
    else if (error_go)                   n_phase = P_FLUSH;
    else if (in_flush && e3_flush_acked) n_phase = P_MARK;
    else if (in_mark)                    n_phase = P_IDLE;
    else if (in_blocked && !queue_blocked && !request_held) n_phase = P_MARK;

    if (chain) n_phase = P_FETCH;
    if (end_write)
      n_phase = !write_go ? P_HEAD_WRITE : take_prefetch ? P_WAIT_HT : take_other ? P_START_HEAD : P_HEAD_WRITE_WAIT;
    if (go_error) n_phase = P_ERROR;
  end

  always_comb begin
    n_step = e3_step;
    if (desc_ok)                     n_step = op_free ? S_RES : S_DEQ;
    if (at_deq && op_free)           n_step = S_RES;
    if (body_go)                     n_step = S_DRAIN;
    if (wait_go || chain)            n_step = S_DESC;
  end

  always_comb begin
    n_queue        = clear_stale ? request_queue : e3_queue;
    n_resume_valid = e3_resume_valid;
    if (in_idle && (queue_blocked || (request_valid && e3_idle))) n_resume_valid = 1'b0;
    if (in_write_wait && !head_mine)                             n_resume_valid = 1'b1;
    if (take_prefetch || take_other)                             n_resume_valid = 1'b0;

    n_look_ahead = e3_look_ahead;
    if (desc_ok)                           n_look_ahead = 1'b1;
    if (wait_go || prefetch || chain)      n_look_ahead = 1'b0;
    n_last_local = tail_push || (e3_last_local && !wait_go);

    n_linger = (at_drain && drain_end_ready && e3_linger != 2'd3 && !request_valid && !queue_blocked)
             ? e3_linger + 2'd1 : at_drain ? e3_linger : 2'd0;

    n_fpage    = wait_go ? e3_hpage : (in_next_wait && e3_next_ret && !link_error) ? link_value : e3_fpage;
    n_old_page = (in_next_wait && e3_next_ret && !link_error) ? e3_fpage : e3_old_page;
    n_skip     = wait_go ? e3_hskip : chain ? '0 : e3_skip;

    n_need_end = e3_need_end;
    if (desc_ok)                             n_need_end = desc_end;
    if (desc_more)                           n_need_end = e3_need_end + 12'd2;
    if (wait_go)                             n_need_end = 12'(e3_hskip) + DESC_BYTES;
    if (chain)                               n_need_end = DESC_BYTES;

    n_fword = e3_fword;
    if (cmd_post)                                   n_fword = e3_fword + 7'(plan_burst);
    if (tail_push)                                  n_fword = e3_fword + 7'd1;
    if (in_next_wait && e3_next_ret && !link_error) n_fword = '0;
    if (wait_go)                                    n_fword = e3_stage_word + 7'(e3_stage_in) + 7'(e3_stage_extra);

    n_covered = e3_covered;
    if (cmd_post)  n_covered = e3_covered + {3'b000, plan_burst, 3'b000} + 12'(plan_burst);
    if (tail_push) n_covered = e3_covered + 12'd9;
    if (wait_go)   n_covered = (e3_hvalid ? 12'd9 : 12'd0) + (e3_stage_in ? 12'd9 : 12'd0)
                             + (e3_stage_extra ? 12'd9 : 12'd0);
    if (chain)     n_covered = e3_rebased;
  end

  // Every command of the turn is raised under act, so the port pick alone
  // steers it.
  assign u_accept     = {4{accept}} & e3_pick;
  assign u_clear      = {4{clear_now}} & e3_pick;
  assign u_start_desc = {4{start_desc_now}} & e3_pick;
  assign u_start_body = {4{start_body_now}} & e3_pick;
  assign u_stop       = {4{stop_now}} & e3_pick;
  assign u_mark       = {4{mark_now}} & e3_pick;
  assign u_extend_ack = {4{extend_ack_now}} & e3_pick;
  assign deq_ready    = u_accept;

  // ==========================================================================
  // Port state write-back
  // ==========================================================================
  always_ff @(posedge clk)
    if (act) begin
      progress[p3] <= '{last_local: n_last_local, look_ahead: n_look_ahead, need_end: n_need_end,
                        covered: n_covered, fword: n_fword, fpage: n_fpage, step: n_step};
      closing[p3]  <= '{linger: n_linger, old_page: n_old_page, skip: n_skip};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        phase[p]    <= P_IDLE;
        queue[p]    <= '0;
      end
      resume_valid  <= '0;
      stale_request <= '0;
    end else begin
      for (int p = 0; p < 4; p++)
        if (act_port[p]) begin
          phase[p]        <= n_phase;
          queue[p]        <= n_queue;
          resume_valid[p] <= n_resume_valid;
        end

      // A request still held when the SRAM side returns, or offered while
      // the port's down flushes run, may have been decided before the flush
      // of its queue, so it is answered with a desc_err word and never reads
      // the emptied queue. The downlink offers its next request while the
      // previous one waits, so such a request can be taken after the hold.
      for (int p = 0; p < 4; p++)
        if (port_down[p])                 stale_request[p] <= 1'b0;
        else if (lost)                    stale_request[p] <= deq_valid[p];
        else if (port_hold[p] && deq_valid[p] && !(clear_stale && e3_pick[p])) stale_request[p] <= 1'b1;
        else if (clear_stale && e3_pick[p]) stale_request[p] <= 1'b0;

      for (int p = 0; p < 4; p++)
        if (reset_port[p]) begin
          phase[p]        <= P_IDLE;
          resume_valid[p] <= 1'b0;
        end
    end

  // ==========================================================================
  // Returns, counters and flags
  // ==========================================================================
  logic [1:0] head_tag, tail_tag;
  logic       head_tag_empty, tail_tag_empty;
  logic       head_read_gnt;

  assign head_read_gnt = head_valid && head_gnt && !head_we;

  qm_fifo #(.WIDTH(2), .DEPTH(4)) u_head_tags (
    .clk (clk), .rst (rst), .flush (1'b0),
    .push (head_read_gnt), .push_data (head_owner), .full (),
    .pop (head_rvalid), .pop_data (head_tag), .empty (head_tag_empty)
  );

  // Every engine head read returns three cycles after its grant, so the
  // owner of the next return is known a cycle ahead of the tag queue.
  logic [1:0] head_owner_q1, head_owner_q2;
  always_ff @(posedge clk) begin
    head_owner_q1 <= head_owner;
    head_owner_q2 <= head_owner_q1;
  end

  qm_fifo #(.WIDTH(2), .DEPTH(4)) u_tail_tags (
    .clk (clk), .rst (rst), .flush (1'b0),
    .push (tail_valid && tail_gnt), .push_data (tail_owner), .full (),
    .pop (tail_rvalid), .pop_data (tail_tag), .empty (tail_tag_empty)
  );

  // --------------------------------------------------------------------------
  // Word return and unpacker commands
  // --------------------------------------------------------------------------
  // The SRAM word and E3's commands reach the unpackers one cycle late. A
  // command of E3 at 4k + p + 3 still lands before E1 of the next turn
  // reads the unpacker, and the word is charged to outstanding until the
  // cycle that it is pushed.
  logic        word_valid_q;
  logic [1:0]  word_port_q;
  logic [71:0] port_word [4];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid_q <= 1'b0;
      word_port_q  <= '0;
      for (int p = 0; p < 4; p++) port_word[p] <= '0;
      c_accept     <= '0;
      c_clear      <= '0;
      c_start_desc <= '0;
      c_start_body <= '0;
      c_stop       <= '0;
      c_mark       <= '0;
      c_extend_ack <= '0;
      c_tail_push  <= '0;
    end else begin
      word_valid_q <= word_valid;
      word_port_q  <= word_port;
      for (int p = 0; p < 4; p++) if (word_valid && word_port == 2'(p)) port_word[p] <= word_data;
      c_accept     <= u_accept;
      c_clear      <= u_clear;
      c_start_desc <= u_start_desc;
      c_start_body <= u_start_body;
      c_stop       <= u_stop;
      c_mark       <= u_mark;
      c_extend_ack <= u_extend_ack;
      for (int p = 0; p < 4; p++) c_tail_push[p] <= tail_push && e3_pick[p];
    end

  // The staged read is the port's last one before its record is taken, so
  // its word follows the words owed when it was posted, which stage_ahead
  // counts down. It is held in port_word until the head word of its record
  // has been pushed, and then goes to the buffer like any other word. No
  // other word returns to the port meanwhile. after_head marks a staged
  // word still to come or to push once the head word is in.
  logic [3:0] head_back, tail_back, word_back, stage_back, stage_hold, stage_push;
  always_comb
    for (int p = 0; p < 4; p++) begin
      head_back[p]  = head_rvalid && !head_tag_empty && head_tag == 2'(p) && head_wait[p];
      tail_back[p]  = tail_rvalid && !tail_tag_empty && tail_tag == 2'(p) && tail_wait[p];
      stage_back[p] = word_valid_q && word_port_q == 2'(p) && stage_next[p];
      stage_hold[p] = stage_back[p] && !after_head[p];
      word_back[p]  = word_valid_q && word_port_q == 2'(p) && !stage_hold[p];
      stage_push[p] = staged[p] && after_head[p];
    end

  // A read is staged only when the word lies before the tail word on the
  // head page and the port's credit covers it. The test is registered, and
  // one cycle late it can only be too strict, because only the port's own
  // turn adds to its words owed. The second word of a split descriptor is
  // read only when the head entry holds no word and the word after the
  // staged one also lies before the tail word on the head page. Only E3
  // reads either test, so both are taken in E2 for the port that E3 acts
  // for next, with one set of comparators.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      e3_stage_ready <= 1'b0;
      e3_stage_pair  <= 1'b0;
    end else begin
      e3_stage_pair  <= !hvalid[e2_port] && 12'(hskip[e2_port]) + DESC_BYTES > 12'd9
                     && stage_word[e2_port] < 7'd63
                     && (hpage[e2_port] != tpage[e2_port] || stage_word[e2_port] + 7'd1 < {1'b0, tword[e2_port]});
      e3_stage_ready <= pre_valid[e2_port] && head_ret[e2_port] && tail_loaded[e2_port]
                     && !stage_in[e2_port] && !stage_pending[e2_port] && !staged[e2_port] && !after_head[e2_port]
                     && !pre_blocked[e2_port] && !reset_port[e2_port] && stage_word[e2_port] != 7'd64
                     && (hpage[e2_port] != tpage[e2_port] || stage_word[e2_port] < {1'b0, tword[e2_port]})
                     && 6'(u_level[e2_port]) + 6'(outstanding[e2_port]) + 6'(tail_owed[e2_port]) < 6'd16;
    end

`ifndef SYNTHESIS
  // relations of the one-cycle-late word return and commands
  logic [3:0] reset_port_q;
  always_ff @(posedge clk or posedge rst)
    if (rst) reset_port_q <= '1;
    else     reset_port_q <= reset_port;

  // Each pushed word is checked against its source as returned: the SRAM
  // word of the cycle before, the head word and the held staged or tail word.
  logic [71:0] word_returned, head_returned [4], held_returned [4];
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_returned <= '0;
      for (int p = 0; p < 4; p++) begin
        head_returned[p] <= '0;
        held_returned[p] <= '0;
      end
    end else begin
      word_returned <= word_data;
      for (int p = 0; p < 4; p++) begin
        if (head_back[p])        head_returned[p] <= head_rdata[71:0];
        if (stage_hold[p])       held_returned[p] <= word_returned;
        else if (c_tail_push[p]) held_returned[p] <= {tdata[p], 8'h00};
      end
    end

  // page freed and head write not yet landed
  logic [3:0] switch_open;
  always_ff @(posedge clk or posedge rst)
    if (rst) switch_open <= '0;
    else
      for (int p = 0; p < 4; p++)
        if (act && free_post && p3 == 2'(p))
          switch_open[p] <= 1'b1;
        else if (lost || (head_valid && head_gnt && head_we_q && head_owner == 2'(p)))
          switch_open[p] <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (!rst) begin
      for (int p = 0; p < 4; p++)
        if (op_waiting[p] != 2'(op_valid && op_owner == 2'(p)) + 2'(op_spare_valid && op_spare_owner == 2'(p)))
          $error("qm_engine: %0d operations counted for port %0d, other than those held", op_waiting[p], p);
      if (d2_apply && !(e1_valid && e1_port == d2_port))
        $error("qm_engine: descriptor check applied outside its port's E1");
      if (view_port != e2_port || (act && (e3_pick != 4'b0001 << p3 || head_port != p3 || d0_port != p3)))
        $error("qm_engine: port copies of E3 differ from its port");
      if (act && ({e3_stale, e3_tail_loaded, e3_tail_wait, e3_tail_owed, e3_head_ret, e3_head_wait, e3_next_ret,
                   e3_flush_acked, e3_hpage, e3_hskip, e3_hvalid, e3_stage_word, e3_stage_in, e3_stage_extra,
                   e3_stage_pending, e3_pre_valid, e3_pre_blocked, e3_pre_queue, e3_owed_none, e3_ops_clear,
                   e3_result_ok}
                  != {stale_request[p3], tail_loaded[p3], tail_wait[p3], tail_owed[p3], head_ret[p3], head_wait[p3],
                      next_ret[p3], flush_acked[p3], hpage[p3], hskip[p3], hvalid[p3], stage_word[p3], stage_in[p3],
                      stage_extra[p3], stage_pending[p3], pre_valid[p3], pre_blocked[p3], pre_queue[p3],
                      outstanding[p3] == '0, op_waiting[p3] == '0 && results_due[p3] == '0, result_ok[p3]}))
        $error("qm_engine: E2 view of port %0d differs from its state in E3", p3);
      if (act && ({e3_done, e3_bad, e3_extend, e3_length, e3_finished, e3_idle}
                  != {u_done[p3], u_bad[p3], u_extend[p3], u_length[p3], u_finished[p3], u_idle[p3]}))
        $error("qm_engine: E2 view of unpacker %0d differs from its flags in E3", p3);
      if (act && drain_end_base
          && !(u_drained[p3] && u_level[p3] == '0 && !tail_owed[p3] && outstanding[p3] == 5'(stage_pending[p3])
               && tail_loaded[p3] && (!pre_valid[p3] || head_ret[p3])))
        $error("qm_engine: end of the record of port %0d found in E2 does not hold in E3", p3);
      for (int p = 0; p < 4; p++) begin
        if (!$onehot0({word_back[p], tail_go[p], head_now[p] && head_rdata[72], head_push_2[p] && hvalid[p],
                       stage_push[p]}))
          $error("qm_engine: two words pushed to port %0d in one cycle", p);
        if ((c_clear[p] || head_back[p]) && (head_push_2[p] || stage_push[p]))
          $error("qm_engine: prefetched word of port %0d pushed into its clear or a head return", p);
        if (stage_back[p] && !(outstanding[p] == 5'd1 + 5'(stage_extra[p]) || after_head[p]))
          $error("qm_engine: staged word of port %0d is not the last owed before its record", p);
        if ({c_accept[p], c_clear[p], c_start_desc[p], c_start_body[p], c_stop[p], c_mark[p],
             c_extend_ack[p]} != '0 && e1_valid && e1_port == 2'(p))
          $error("qm_engine: command to port %0d lands in the cycle of its E1", p);
        if (act && p3 == 2'(p) && (e3_phase != phase[p] || e3_fword != progress[p].fword
                                   || e3_covered != progress[p].covered || e3_need_end != progress[p].need_end
                                   || e3_fpage != progress[p].fpage))
          $error("qm_engine: E3 copy of port %0d is stale", p);
        if (e1_valid && e1_port == 2'(p) && !reset_port[p]
            && (e1_phase != phase[p] || e1_fword != progress[p].fword
                || e1_deficit[0] != {1'b0, progress[p].need_end} - {1'b0, progress[p].covered}))
          $error("qm_engine: E1 copy of port %0d is stale", p);
        if (c_tail_push[p] && (staged[p] || stage_hold[p]))
          $error("qm_engine: tail word of port %0d copied over a staged word", p);
        if (stage_hold[p] && tail_owed[p] && !tail_go[p])
          $error("qm_engine: staged word of port %0d returned over an owed tail word", p);
        if (word_back[p] && (c_clear[p] || head_push_1[p] || head_push_2[p] || staged[p]))
          $error("qm_engine: word of port %0d returned ahead of its record's head or staged word", p);
        if (c_clear[p] && head_now[p])
          $error("qm_engine: head word of port %0d returned into its clear", p);
        if (u_push[p] && u_push_word[p] != (word_back[p] ? word_returned : head_now[p] ? head_rdata[71:0]
                                            : head_push_2[p] ? head_returned[p] : held_returned[p]))
          $error("qm_engine: word pushed to port %0d differs from its source", p);
        if (switch_open[p] && !(head_valid && head_we_q && head_owner == 2'(p)))
          $error("qm_engine: page freed by port %0d with no head write held", p);
        if (word_back[p] && !reset_port[p] && (reset_port_q[p] || outstanding[p] == '0))
          $error("qm_engine: word pushed to port %0d that was not owed to it", p);
        if (stale_request[p] && !deq_valid[p] && !reset_port[p] && !reset_port_q[p])
          $error("qm_engine: stale mark of port %0d with no request waiting", p);
      end
    end
`endif

  // Buffer input: SRAM words, the tail word and the head word never meet.
  // A prefetched head word is held until the record before it has left the
  // window, and it is pushed two cycles after the turn that takes it, one
  // cycle after the registered clear. hdata takes every head word in the
  // cycle that head_rdata does, so it also serves a head word pushed on
  // its return.
  logic [3:0] head_now;
  always_comb
    for (int p = 0; p < 4; p++) begin
      head_now[p]     = head_back[p] && !pre_valid[p];
      u_set_offset[p] = head_now[p] || head_push_2[p];
      offset_now[p]   = head_push_2[p] ? hskip[p] : head_rdata[76:73];
      u_push[p]       = word_back[p] || tail_go[p] || (head_now[p] && head_rdata[72])
                     || (head_push_2[p] && hvalid[p]) || stage_push[p];
      if (word_back[p] || stage_push[p])      u_push_word[p] = port_word[p];
      else if (head_now[p] || head_push_2[p]) u_push_word[p] = hdata[p];
      else                                    u_push_word[p] = {tail_copy[p], 8'h00};
    end

  // Words owed after this cycle for each outcome of the turn, summed from
  // registers so that the turn only picks one. A burst and a staged read
  // are never posted in one turn.
  logic [4:0] owed_kept [4], owed_one [4], owed_burst [4];
  always_comb
    for (int p = 0; p < 4; p++) begin
      owed_kept[p]  = outstanding[p] - 5'(word_valid_q && word_port_q == 2'(p));
      owed_one[p]   = owed_kept[p] + 5'd1;
      owed_burst[p] = owed_kept[p] + plan_burst;
    end

  // --------------------------------------------------------------------------
  // E2 view of the port that E3 acts for next
  // --------------------------------------------------------------------------
  // Each value is the register's next value without the turn's own writes.
  // The selects take a copy of the E2 port register of their own.
  logic [1:0] view_port;
  logic       op_granted, op_result;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) view_port <= '0;
    else     view_port <= e1_port;

  logic [6:0] head_stage_word;

  assign op_granted      = op_gnt && op_valid && op_owner == view_port;
  assign op_result       = res_valid && res_client == 3'(view_port) + 3'd1;
  assign head_stage_word = head_rdata[72] ? head_rdata[83:77] + 7'd1 : head_rdata[83:77];

  always_comb begin
    e2_stale         = !port_down[view_port] && (lost ? deq_valid[view_port]
                       : stale_request[view_port] || (port_hold[view_port] && deq_valid[view_port]));
    e2_tail_loaded   = tail_loaded[view_port] || tail_back[view_port];
    e2_tail_wait     = !reset_port[view_port] && tail_wait[view_port] && !tail_back[view_port];
    e2_tail_owed     = !reset_port[view_port] && !tail_go[view_port] && (tail_owed[view_port] || c_tail_push[view_port]);
    e2_head_ret      = !reset_port[view_port] && (head_ret[view_port] || head_back[view_port]);
    e2_head_wait     = !reset_port[view_port] && head_wait[view_port] && !head_back[view_port];
    e2_pre_valid     = !reset_port[view_port] && pre_valid[view_port];
    e2_pre_blocked   = pre_blocked[view_port] || (blocked_valid && blocked_queue == pre_queue[view_port]);
    e2_owed_none     = reset_port[view_port] || owed_kept[view_port] == '0;
    e2_ops_clear     = op_waiting[view_port] == 2'(op_granted)
                    && results_due[view_port] + 3'(op_granted) == 3'(op_result);
    e2_result_ok     = (op_granted && op_kind == OP_DEQ) || (result_ok[view_port] && !(op_result && !res_ok));
    e2_done          = u_done_next[view_port];
    e2_bad           = u_bad_next[view_port];
    e2_extend        = u_extend_next[view_port];
    e2_finished      = u_finished_next[view_port];
    e2_idle          = u_idle_next[view_port];
  end

  always_ff @(posedge clk) begin
    e3_stale         <= e2_stale;
    e3_tail_loaded   <= e2_tail_loaded;
    e3_tail_wait     <= e2_tail_wait;
    e3_tail_owed     <= e2_tail_owed;
    e3_head_ret      <= e2_head_ret;
    e3_head_wait     <= e2_head_wait;
    e3_next_ret      <= !reset_port[view_port]
                     && (next_ret[view_port] || (next_done && link_owner == view_port && next_wait[view_port]));
    e3_flush_acked   <= !reset_port[view_port] && (flush_acked[view_port] || flush_ack[view_port]);

    e3_hpage         <= head_back[view_port] ? head_rdata[97:84] : hpage[view_port];
    e3_hskip         <= head_back[view_port] ? head_rdata[76:73] : hskip[view_port];
    e3_hvalid        <= head_back[view_port] ? head_rdata[72]    : hvalid[view_port];
    e3_stage_word    <= head_back[view_port] ? head_stage_word   : stage_word[view_port];
    e3_stage_in      <= !reset_port[view_port] && stage_in[view_port];
    e3_stage_extra   <= !reset_port[view_port] && stage_extra[view_port];
    e3_stage_pending <= !reset_port[view_port] && stage_pending[view_port] && !stage_back[view_port];
    e3_pre_valid     <= e2_pre_valid;
    e3_pre_blocked   <= e2_pre_blocked;
    e3_pre_queue     <= pre_queue[view_port];

    e3_owed_none     <= e2_owed_none;
    e3_ops_clear     <= e2_ops_clear;
    e3_result_ok     <= e2_result_ok;

    e3_done          <= e2_done;
    e3_bad           <= e2_bad;
    e3_extend        <= e2_extend;
    e3_length        <= u_length_next[view_port];
    e3_finished      <= e2_finished;
    e3_idle          <= e2_idle;
  end

  // E3 conditions on the port's own state
  logic e2_fetch, e2_desc, e2_deq, e2_res, e2_drain;

  always_comb begin
    e2_fetch = phase[view_port] == P_FETCH;
    e2_desc  = e2_fetch && e2_read.step == S_DESC;
    e2_deq   = e2_fetch && e2_read.step == S_DEQ;
    e2_res   = e2_fetch && e2_read.step == S_RES;
    e2_drain = e2_fetch && e2_read.step == S_DRAIN;
  end

  always_ff @(posedge clk) begin
    in_idle           <= phase[view_port] == P_IDLE;
    in_start          <= phase[view_port] == P_START;
    in_start_head     <= phase[view_port] == P_START_HEAD;
    in_start_tail     <= phase[view_port] == P_START_TAIL;
    in_fetch          <= e2_fetch;
    in_next_wait      <= phase[view_port] == P_NEXT_WAIT;
    in_free           <= phase[view_port] == P_FREE;
    in_page_wait      <= phase[view_port] == P_HEAD_PAGE_WAIT;
    in_head_write     <= phase[view_port] == P_HEAD_WRITE;
    in_write_wait     <= phase[view_port] == P_HEAD_WRITE_WAIT;
    in_flush          <= phase[view_port] == P_FLUSH;
    in_mark           <= phase[view_port] == P_MARK;
    in_blocked        <= phase[view_port] == P_BLOCKED || phase[view_port] > P_BLOCKED;
    at_desc           <= e2_desc;
    at_deq            <= e2_deq;
    at_drain          <= e2_drain;

    desc_ok           <= e2_desc && e2_done && !e2_bad;
    desc_more         <= e2_desc && !e2_done && e2_extend;
    step_error        <= (e2_desc && e2_done && e2_bad) || (e2_res && e2_ops_clear && !e2_result_ok);
    body_go           <= e2_res && e2_ops_clear && e2_result_ok;
    deq_base          <= (e2_desc && e2_done && !e2_bad) || e2_deq;
    drain_chain_ready <= e2_drain && e2_finished && e2_idle && e2_tail_loaded && !e2_read.last_local && !e2_stale;
    idle_take         <= phase[view_port] == P_IDLE && e2_idle;
    idle_fresh        <= phase[view_port] == P_IDLE && e2_idle && !e2_stale;
    resume_base       <= resume_valid[view_port] && e2_tail_loaded && !e2_read.last_local;
    res_prefetch      <= e2_res && !(e2_ops_clear && !e2_result_ok)
                      && !e2_pre_valid && !e2_stale && !e2_head_wait && !e2_tail_wait;
    drain_prefetch    <= e2_drain && !e2_pre_valid && !e2_stale && !e2_head_wait && !e2_tail_wait;
    fetch_late        <= e2_res || e2_drain;
    wait_go           <= phase[view_port] == P_WAIT_HT && e2_head_ret && e2_tail_loaded;
    // reads still in flight are discarded before the queue goes to the flush
    error_go          <= phase[view_port] == P_ERROR && e2_owed_none && !e2_tail_owed && e2_tail_loaded && !e2_head_wait;
    other_base        <= !e2_pre_valid && e2_idle && !e2_stale;
    prefetch_take     <= e2_pre_valid && !e2_pre_blocked && e2_idle && !e2_stale;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        tpage[p]       <= '0;
        tword[p]       <= '0;
        tfill[p]       <= '0;
        tdata[p]       <= '0;
        hpage[p]       <= '0;
        hskip[p]       <= '0;
        hdata[p]       <= '0;
        tail_copy[p]   <= '0;
        stage_word[p]  <= '0;
        stage_ahead[p] <= '0;
        pre_queue[p]   <= '0;
        outstanding[p] <= '0;
        results_due[p] <= '0;
        op_waiting[p]  <= '0;
      end
      tail_loaded <= '0;
      tail_wait   <= '0;
      tail_owed   <= '0;
      tail_go     <= '0;
      for (int p = 0; p < 4; p++) tail_ahead[p] <= '0;
      hvalid      <= '0;
      pre_valid   <= '0;
      pre_blocked <= '0;
      head_push_1 <= '0;
      head_push_2 <= '0;
      stage_in      <= '0;
      stage_pending <= '0;
      stage_extra   <= '0;
      stage_next    <= '0;
      staged        <= '0;
      after_head    <= '0;
      head_ret    <= '0;
      head_wait   <= '0;
      next_ret    <= '0;
      next_wait   <= '0;
      link_value  <= '0;
      link_error  <= 1'b0;
      flush_acked <= '0;
      result_ok   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic mine;
        mine = act_port[p];

        if (tail_back[p]) begin
          tpage[p] <= tail_rdata[87:74];
          tword[p] <= tail_rdata[73:68];
          tfill[p] <= tail_rdata[67:64];
          tdata[p] <= tail_rdata[63:0];
        end
        // A stale return of a port that went down loads hdata too, which
        // holds no word then.
        if (head_rvalid_next && head_owner_q2 == 2'(p)) hdata[p] <= head_rdata_next;
        if (head_back[p]) begin
          hpage[p]  <= head_rdata[97:84];
          hskip[p]  <= head_rdata[76:73];
          hvalid[p] <= head_rdata[72];
          stage_word[p] <= head_rdata[72] ? head_rdata[83:77] + 7'd1 : head_rdata[83:77];
        end

        if (reset_port[p] || (mine && pre_end)) pre_valid[p] <= 1'b0;
        else if (mine && prefetch)              pre_valid[p] <= 1'b1;
        if (mine && prefetch)                   pre_queue[p] <= deq_queue[p];
        if (mine && prefetch)                   pre_blocked[p] <= 1'b0;
        else if (blocked_valid && blocked_queue == pre_queue[p]) pre_blocked[p] <= 1'b1;
        head_push_1[p]  <= mine && head_push && !reset_port[p];
        head_push_2[p]  <= head_push_1[p] && !reset_port[p];
        if (reset_port[p] || stage_push[p] || (stage_back[p] && after_head[p])) after_head[p] <= 1'b0;
        else if (head_push_2[p] && (stage_pending[p] || staged[p]))          after_head[p] <= 1'b1;

        if (reset_port[p] || (mine && take_head)) stage_in[p] <= 1'b0;
        else if (mine && stage_post)            stage_in[p] <= 1'b1;
        if (reset_port[p] || (mine && take_head)) stage_extra[p] <= 1'b0;
        else if (mine && stage_more)            stage_extra[p] <= 1'b1;
        if (reset_port[p] || stage_back[p])     stage_pending[p] <= 1'b0;
        else if (mine && stage_post)            stage_pending[p] <= 1'b1;
        if (reset_port[p]) begin
          stage_ahead[p] <= '0;
          stage_next[p]  <= 1'b0;
        end else if (mine && stage_post) begin
          stage_ahead[p] <= outstanding[p] - 5'(word_valid_q && word_port_q == 2'(p));
          stage_next[p]  <= outstanding[p] == 5'(word_valid_q && word_port_q == 2'(p));
        end else if (word_valid_q && word_port_q == 2'(p) && stage_pending[p]) begin
          stage_ahead[p] <= stage_ahead[p] - 5'(stage_ahead[p] != '0);
          stage_next[p]  <= stage_ahead[p] == 5'd1;
        end
        if (reset_port[p] || (mine && take_head) || stage_push[p]) staged[p] <= 1'b0;
        else if (stage_hold[p])                 staged[p] <= 1'b1;
        if (c_tail_push[p])                     tail_copy[p] <= tdata[p];

        if (reset_port[p])                   tail_wait[p] <= 1'b0;
        else if (mine && tail_post)          tail_wait[p] <= 1'b1;
        else if (tail_back[p])               tail_wait[p] <= 1'b0;
        if (mine && clear_tail_loaded)       tail_loaded[p] <= 1'b0;
        else if (tail_back[p])               tail_loaded[p] <= 1'b1;

        // The planned tail word waits in tail_copy, because the tail entry
        // of the next queue can return before it is pushed. The copy and the
        // owed count are taken from the registered plan, a cycle late, to
        // keep them off the turn's long paths. No read is posted for the
        // port in that cycle, so the words still owed then are those ahead.
        if (reset_port[p] || tail_go[p])     tail_owed[p] <= 1'b0;
        else if (c_tail_push[p])             tail_owed[p] <= 1'b1;
        tail_go[p] <= !reset_port[p] && !tail_go[p] && !after_head[p]
                   && (c_tail_push[p] ? outstanding[p] == 5'(word_valid_q && word_port_q == 2'(p))
                                      : tail_owed[p] && (tail_ahead[p] == '0
                                        || (tail_ahead[p] == 5'd1 && word_valid_q && word_port_q == 2'(p))));
        if (c_tail_push[p])
          tail_ahead[p] <= outstanding[p] - 5'(word_valid_q && word_port_q == 2'(p));
        else if (word_valid_q && word_port_q == 2'(p) && tail_ahead[p] != '0)
          tail_ahead[p] <= tail_ahead[p] - 5'd1;

        if (reset_port[p])                   head_wait[p] <= 1'b0;
        else if (mine && head_post && !head_post_we) head_wait[p] <= 1'b1;
        else if (head_back[p])               head_wait[p] <= 1'b0;
        if (reset_port[p] || (mine && take_head)) head_ret[p] <= 1'b0;
        else if (head_back[p])               head_ret[p] <= 1'b1;

        if (reset_port[p])                   next_wait[p] <= 1'b0;
        else if (mine && link_post)          next_wait[p] <= 1'b1;
        else if (next_done && link_owner == 2'(p)) next_wait[p] <= 1'b0;
        if (reset_port[p] || (mine && take_next)) next_ret[p] <= 1'b0;
        else if (next_done && link_owner == 2'(p) && next_wait[p]) next_ret[p] <= 1'b1;

        if (reset_port[p] || (mine && take_flush_ack)) flush_acked[p] <= 1'b0;
        else if (flush_ack[p])               flush_acked[p] <= 1'b1;

        if (reset_port[p])               outstanding[p] <= '0;
        else if (mine && cmd_post)       outstanding[p] <= owed_burst[p];
        else if (mine && (stage_post || stage_more)) outstanding[p] <= owed_one[p];
        else                             outstanding[p] <= owed_kept[p];

        if (reset_port[p])
          op_waiting[p] <= op_waiting[p] - 2'(op_gnt && op_valid && op_owner == 2'(p));
        else
          op_waiting[p] <= op_waiting[p] + 2'(mine && op_post) - 2'(op_gnt && op_valid && op_owner == 2'(p));
        results_due[p] <= results_due[p] + 3'(op_gnt && op_valid && op_owner == 2'(p))
                        - 3'(res_valid && res_client == 3'(p + 1));
        if (op_gnt && op_valid && op_owner == 2'(p) && op_kind == OP_DEQ) result_ok[p] <= 1'b1;
        else if (res_valid && res_client == 3'(p + 1) && !res_ok)          result_ok[p] <= 1'b0;
      end

      if (next_done) begin
        link_value <= next_value;
        link_error <= next_error;
      end
    end

  // ==========================================================================
  // Request register loading
  // ==========================================================================
  logic [19:0] cmd_addr_q;
  logic [5:0]  cmd_words_q;
  logic [6:0]  head_addr_q, tail_addr_q;
  logic [97:0] head_wdata_q;
  logic        head_we_q;
  logic [13:0] link_page_q, free_page_q;

  assign cmd_addr     = cmd_addr_q;
  assign cmd_words_m1 = cmd_words_q;
  assign head_addr    = head_addr_q;
  assign head_we      = head_we_q;
  assign head_wdata   = head_wdata_q;
  assign tail_addr    = tail_addr_q;
  assign next_page    = link_page_q;
  assign free_page    = free_page_q;

  // --------------------------------------------------------------------------
  // SRAM read command and state operations
  // --------------------------------------------------------------------------
  qm_request #(.WIDTH(26)) u_cmd (
    .clk (clk), .rst (rst),
    .push (act && (cmd_post || stage_post || stage_more)), .push_owner (p3),
    .push_data (e3_pre_valid ? {e3_hpage, e3_stage_word[5:0] + 6'(e3_stage_in), 6'd0}
                              : {e3_fpage, e3_fword[5:0], 6'(plan_burst - 5'd1)}),
    .drop_head (reset_port[cmd_owner]), .drop_spare (reset_port[spare_owner]),
    .valid (cmd_valid), .owner (cmd_owner), .data ({cmd_addr_q, cmd_words_q}), .gnt (cmd_gnt),
    .spare_valid (spare_valid), .spare_owner (spare_owner)
  );

  qm_request #(.WIDTH(25)) u_ops (
    .clk (clk), .rst (rst),
    .push (act && op_post), .push_owner (p3),
    .push_data ({3'(p3) + 3'd1, op_post_kind, e3_queue, op_post_bytes}),
    .drop_head (1'b0), .drop_spare (1'b0),
    .valid (op_valid), .owner (op_owner), .data ({op_client_head, op_kind_head, op_queue, op_bytes}), .gnt (op_gnt),
    .spare_valid (op_spare_valid), .spare_owner (op_spare_owner)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      head_owner <= '0;
      tail_valid <= 1'b0;
      tail_owner <= '0;
      link_valid <= 1'b0;
      link_owner <= '0;
      free_valid <= 1'b0;
      link_busy  <= 1'b0;
      head_addr_q  <= '0;
      head_wdata_q <= '0;
      head_we_q    <= 1'b0;
      tail_addr_q  <= '0;
      link_page_q  <= '0;
      free_page_q  <= '0;
    end else begin
      if (head_gnt) head_valid <= 1'b0;
      if (tail_gnt) tail_valid <= 1'b0;
      if (next_gnt) link_valid <= 1'b0;
      if (free_gnt) free_valid <= 1'b0;
      if (next_done) link_busy <= 1'b0;

      if (act && head_post) begin
        head_valid   <= 1'b1;
        head_owner   <= p3;
        head_addr_q  <= head_post_we ? e3_queue : prefetch ? request_queue : n_queue;
        head_we_q    <= head_post_we;
      end

      // The write data is loaded in every turn that finds the register free,
      // to keep the turn's decision off its 98 enables. The RAM takes the
      // data only with a write, which is always posted from such a turn.
      if (act && head_free) head_wdata_q <= head_post_data;

      if (act && tail_post) begin
        tail_valid  <= 1'b1;
        tail_owner  <= p3;
        tail_addr_q <= prefetch ? request_queue : n_queue;
      end
      if (act && link_post) begin
        link_valid  <= 1'b1;
        link_busy   <= 1'b1;
        link_owner  <= p3;
        link_page_q <= e3_fpage;
      end
      if (act && free_post) begin
        free_valid  <= 1'b1;
        free_page_q <= e3_old_page;
      end

      // Requests of a port that goes down are dropped, except a head write,
      // which must land before the flush of its queue reads the head. An
      // SRAM loss writes every head again, so it drops the write as well.
      if (head_valid && !head_gnt && (lost || (port_down[head_owner] && !head_we_q))) head_valid <= 1'b0;
      if (tail_valid && reset_port[tail_owner] && !tail_gnt) tail_valid <= 1'b0;
      if (link_valid && reset_port[link_owner] && !next_gnt) begin
        link_valid <= 1'b0;
        link_busy  <= 1'b0;
      end
    end

endmodule
