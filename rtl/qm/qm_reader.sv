// ============================================================================
// qm_reader.sv — per-port record dequeue and unpacking
// ============================================================================

module qm_reader #(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lost,
  input  logic        port_reset,
  input  logic        enable,

  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [6:0]  deq_queue,

  output logic        dq_valid,
  input  logic        dq_ready,
  output router_pkg::pkt_word_t dq_word,
  output router_pkg::deq_meta_t dq_meta,

  input  logic        blocked_valid,
  input  logic [6:0]  blocked_queue,
  output logic        holding,
  output logic [6:0]  holding_queue,

  // head RAM client
  output logic        head_req,
  output logic        head_we,
  output logic [6:0]  head_addr,
  output logic [97:0] head_wdata,
  input  logic        head_gnt,
  input  logic        head_rvalid,
  input  logic [97:0] head_rdata,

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

  // queue-state operations
  output logic        op_req,
  output logic [2:0]  op_kind,
  output logic [6:0]  op_queue,
  output logic [11:0] op_bytes,
  input  logic        op_gnt,
  input  logic        res_valid,
  input  logic        res_ok,

  // SRAM reads
  output logic        cmd_req,
  output logic [19:0] cmd_addr,
  output logic [5:0]  cmd_words_m1,
  input  logic        cmd_gnt,
  input  logic        word_valid,
  input  logic [71:0] word_data,

  // flush after an uncorrectable descriptor
  output logic        flush_req,
  output logic [6:0]  flush_queue,
  input  logic        flush_ack,

  output logic        desc_corrected,
  output logic        desc_uncorrectable
);

  import router_pkg::*;

  localparam logic [2:0] OP_DEQ  = 3'd1;
  localparam logic [2:0] OP_FREE = 3'd2;
  localparam int FIFO_DEPTH = 16;

  typedef enum logic [4:0] {
    R_IDLE, R_BLOCKED, R_HEAD, R_SETUP, R_FETCH, R_NEXT, R_FREE, R_FREE_OP, R_HEAD_PAGE,
    R_TAIL_WORD, R_DESC, R_DEQ_PREP, R_DEQ_OP, R_DEQ_RES, R_DRAIN, R_PREP_HEAD, R_WRITE_HEAD,
    R_ERROR, R_ERROR_DRAIN, R_FLUSH, R_MARK
  } state_t;

  state_t state;
  state_t after_fetch;

  logic cancel;
  logic abort_pending;
  assign cancel = lost || port_reset;

  // A request still held when the SRAM side returns was decided before the
  // flush of its queue, so it is answered with a desc_err word and never
  // reads the emptied queue. Reading it would find no descriptor and flush
  // the queue a second time, dropping new arrivals as DOWN.
  logic stale_request;
  always_ff @(posedge clk or posedge rst)
    if (rst)                        stale_request <= 1'b0;
    else if (port_reset)            stale_request <= 1'b0;
    else if (lost)                  stale_request <= deq_valid;
    else if (deq_valid && deq_ready) stale_request <= 1'b0;

  logic [6:0]  queue;
  logic [13:0] fpage;
  logic [6:0]  fword;
  logic [3:0]  skip;
  logic        head_loaded, tail_loaded;
  logic        tail_refresh;
  logic        desc_in_window;
  logic        resume_valid;
  logic        resume, chain;
  logic        look_ahead;
  logic [13:0] tpage;
  logic [5:0]  tword;
  logic [3:0]  tfill;
  logic [63:0] tdata;
  logic [13:0] hpage;
  logic [6:0]  hword;
  logic        hvalid;
  logic [71:0] hdata;

  logic [11:0] covered;
  logic [11:0] need_end;
  logic [4:0]  outstanding;
  logic        last_local;
  logic [1:0]  results_due;
  logic        result_ok;

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------
  logic [71:0] fifo_mem [FIFO_DEPTH];
  logic [3:0]  fifo_wptr, fifo_rptr;
  logic [4:0]  fifo_count;
  logic        fifo_push, fifo_pop;
  logic [71:0] fifo_in;
  logic        local_push;
  logic [71:0] local_word;
  logic [4:0]  space;

  assign fifo_push = word_valid || local_push;
  assign fifo_in   = word_valid ? word_data : local_word;
  assign space     = 5'(FIFO_DEPTH) - fifo_count - outstanding;

  always_ff @(posedge clk)
    if (fifo_push) fifo_mem[fifo_wptr] <= fifo_in;

  // --------------------------------------------------------------------------
  // Unpacking window
  // --------------------------------------------------------------------------
  // Two SRAM words and a byte offset into the older one. Output bytes are
  // taken at the offset, and the older word retires once all nine of its
  // bytes are used.
  logic [71:0] window [2];
  logic [1:0]  window_words;
  logic [3:0]  offset;
  logic [4:0]  avail;
  logic [4:0]  offset_sum;
  logic        retire;
  logic [1:0]  words_kept;
  logic [3:0]  remove;
  logic [71:0] pop_word;
  logic        body;
  logic [10:0] remaining;
  logic        sop_pending;
  logic        out_take;
  logic [3:0]  out_bytes;
  logic        desc_take;
  logic [2:0]  desc_size;
  logic        desc_step;
  logic [7:0]  ubuf [8];
  logic [143:0] window_bits;
  logic [63:0] window_view;

  assign pop_word    = fifo_mem[fifo_rptr];
  assign window_bits = {window[0], window[1]};

  // The offset never exceeds 8, so the view is taken in four binary steps
  // (8, 4, 2, 1 bytes) on shrinking slices. A plain indexed part-select
  // maps as a 16-way multiplexer per bit, about half as large again.
  logic [119:0] shift_eight;
  logic [87:0]  shift_four;
  logic [71:0]  shift_two;

  assign shift_eight = offset[3] ? {window_bits[79:0], 40'd0} : window_bits[143:24];
  assign shift_four  = offset[2] ? shift_eight[87:0]  : shift_eight[119:32];
  assign shift_two   = offset[1] ? shift_four[71:0]   : shift_four[87:16];
  assign window_view = offset[0] ? shift_two[63:0]    : shift_two[71:8];
  assign avail       = (window_words == 2'd0) ? 5'd0
                     : ((window_words == 2'd2) ? 5'd18 : 5'd9) - 5'(offset);

  always_comb
    for (int n = 0; n < 8; n++) ubuf[n] = window_view[63 - 8*n -: 8];

  always_comb begin
    out_bytes  = (remaining >= 11'd8) ? 4'd8 : remaining[3:0];
    out_take   = body && !lost && remaining != '0 && 5'(out_bytes) <= avail && (!dq_valid || dq_ready);
    remove     = out_take ? out_bytes : (desc_take ? 4'(desc_size) : 4'd0);
    offset_sum = 5'(offset) + 5'(remove);
    retire     = offset_sum >= 5'd9;
    words_kept = window_words - 2'(retire);
    fifo_pop   = fifo_count != '0 && words_kept != 2'd2 && state != R_ERROR_DRAIN;
  end

  // --------------------------------------------------------------------------
  // Descriptor decode
  // --------------------------------------------------------------------------
  logic [25:0] access_data;
  logic        access_corr, access_uncorr;
  logic [10:0] transit_data;
  logic        transit_corr, transit_uncorr;

  secded_dec #(.K(26)) u_dec_access (
    .code ({ubuf[0], ubuf[1], ubuf[2], ubuf[3]}),
    .data (access_data), .corrected (access_corr), .uncorrectable (access_uncorr)
  );

  // the two transit descriptor words are never checked in one cycle
  secded_dec #(.K(11)) u_dec_transit (
    .code (desc_step ? {ubuf[2], ubuf[3]} : {ubuf[0], ubuf[1]}),
    .data (transit_data), .corrected (transit_corr), .uncorrectable (transit_uncorr)
  );

  // a descriptor error is any word the record cannot follow, and DESC_ECC
  // counts every one of them, not only the uncorrectable code words
  logic access_bad, transit_bad, transit_length_bad;

  assign access_bad         = access_uncorr || access_data[10:0] == '0 || access_data[10:0] > 11'(MTU_IN);
  assign transit_length_bad = transit_uncorr || transit_data == '0 || transit_data > 11'(MTU_IN);
  assign transit_bad        = (transit_data[10:4] == 7'h7F && !desc_step)
                              ? transit_uncorr || transit_data[3:2] != 2'b00 : transit_length_bad;

  logic [10:0] length;
  logic [1:0]  proto;
  logic        push;
  logic [11:0] nh;

  // --------------------------------------------------------------------------
  // Fetch planning
  // --------------------------------------------------------------------------
  // The plan takes two register stages. The first holds the byte gap and
  // the least of the page, tail and buffer limits, the second the burst.
  // A burst of k words or more is possible exactly when the gap exceeds
  // 9 (k - 1) bytes and the limit is at least k, and a burst never
  // exceeds 16 words because the buffer holds 16.
  logic [6:0]  reach_end;
  logic [4:0]  space_limit;
  logic        at_tail;
  logic        plan_changed, plan_changed_q;

  logic [12:0] spare, ahead_gap;
  logic [11:0] gap_a;
  logic        hard_zero_a;
  logic [4:0]  limit_a;
  logic        at_tail_a, page_end_a, space_zero_a;
  logic [15:0] gap_above, burst_reach;
  logic [4:0]  burst_b;

  // Once the length is known the fetch runs four bytes past the record, so
  // the next record's descriptor is on hand when the port asks for the same
  // queue again. These bytes are read only from words ahead of the tail
  // word on the current page, which are always in the SRAM. spare counts
  // the bytes fetched past need_end and is negative while some are missing.
  logic ahead, ahead_a;
  assign ahead     = look_ahead && !last_local;
  assign spare     = {1'b0, covered} - {1'b0, need_end};
  assign ahead_gap = {10'd0, ahead, 2'b00} - spare;

  always_comb begin
    at_tail     = fpage == tpage && fword == {1'b0, tword};
    reach_end   = (fpage == tpage && {1'b0, tword} > fword) ? {1'b0, tword} : 7'd64;
    space_limit = (7'(space) < reach_end - fword) ? space : 5'(reach_end - fword);
  end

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

  logic        plan_ok;
  logic        plan_gap_zero, plan_space_zero, plan_page_end, plan_at_tail;
  logic        plan_tail_fits;
  logic        plan_hard_zero;
  logic [6:0]  plan_burst;

  // requests leave from registers to keep the arbiters off the planning logic
  logic        cmd_pending;
  logic [6:0]  burst_q;
  logic [19:0] cmd_addr_q;
  logic [11:0] op_bytes_q;
  logic [25:0] head_wdata_q;
  logic        head_keep;

  // Every write of a plan input is listed here. A plan is used only after
  // two cycles without one, and the buffer space can only have grown since.
  assign plan_changed = cmd_pending || local_push || state == R_HEAD || state == R_SETUP
                     || state == R_DESC || state == R_NEXT || state == R_TAIL_WORD
                     || state == R_DRAIN || state == R_IDLE || tail_rvalid;

  assign cmd_req      = cmd_pending;
  assign cmd_addr     = cmd_addr_q;
  assign cmd_words_m1 = 6'(burst_q - 7'd1);

  // --------------------------------------------------------------------------
  // Client requests
  // --------------------------------------------------------------------------
  logic head_pending, tail_pending;

  assign head_req   = (state == R_HEAD && !head_loaded && !head_pending)
                   || state == R_HEAD_PAGE || state == R_WRITE_HEAD;
  assign head_we    = state == R_HEAD_PAGE || state == R_WRITE_HEAD;
  assign head_addr  = queue;
  assign tail_req   = ((state == R_HEAD && !tail_loaded) || tail_refresh) && !tail_pending;
  assign tail_addr  = queue;

  logic [11:0] leftover;
  assign leftover = spare[11:0];

  // The head word field takes the oldest window word as it stands, which
  // does not move between the drain and the head write.
  assign head_wdata = {head_wdata_q, window[0] & {72{head_keep}}};

  logic next_pending;
  assign next_req  = state == R_NEXT && !next_pending;
  assign next_page = fpage;
  logic [13:0] old_page;
  assign free_req  = state == R_FREE;
  assign free_page = old_page;

  // the operation request leaves from a register set on entry to the two
  // request states, to keep the reader's state decode off the interlock
  logic op_pending, op_free;
  assign op_req   = op_pending;
  assign op_kind  = op_free ? OP_FREE : OP_DEQ;
  assign op_queue = queue;
  assign op_bytes = op_bytes_q;

  assign flush_req   = state == R_FLUSH;
  assign flush_queue = queue;

  // A request for the queue just read continues from the window, without
  // the head and tail reads, once the last word of the record has been
  // taken, or later while idle if no flush of the queue has been seen. Only
  // the tail is read again, because the next record may end past the copy.
  assign resume = tail_loaded && !last_local && !stale_request && deq_queue == queue
               && !(blocked_valid && blocked_queue == queue);
  assign chain  = resume && ((state == R_DRAIN && remaining == '0) || (state == R_IDLE && resume_valid));

  assign deq_ready     = (state == R_IDLE || chain) && enable && !cancel && !abort_pending;
  assign holding       = state != R_IDLE && state != R_BLOCKED && state != R_MARK && state != R_FLUSH;
  assign holding_queue = queue;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic        mark_send;
  pkt_word_t   out_word;
  logic        owed;
  logic        abort_send;

  always_comb begin
    out_word        = '0;
    out_word.sop    = sop_pending;
    out_word.eop    = remaining <= 11'd8;
    out_word.nbytes = (remaining >= 11'd8) ? 3'd0 : remaining[2:0];
    for (int i = 0; i < 8; i++)
      if (4'(i) < out_bytes) out_word.data[63 - 8*i -: 8] = ubuf[i];
  end

  assign mark_send  = state == R_MARK && !lost && (!dq_valid || dq_ready);
  assign abort_send = abort_pending && (!dq_valid || dq_ready);

  // A dequeue cut by an SRAM loss still ends on the port with a desc_err
  // word, so the downlink aborts the frame instead of waiting for its end.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dq_valid      <= 1'b0;
      dq_word       <= '0;
      dq_meta       <= '0;
      owed          <= 1'b0;
      abort_pending <= 1'b0;
    end else if (port_reset) begin
      dq_valid      <= 1'b0;
      owed          <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (dq_valid && dq_ready) dq_valid <= 1'b0;
      if (deq_valid && deq_ready) owed <= 1'b1;
      if (lost && owed && !abort_pending) abort_pending <= 1'b1;

      if (abort_send) begin
        abort_pending    <= 1'b0;
        owed             <= 1'b0;
        dq_valid         <= 1'b1;
        dq_word          <= '0;
        dq_word.sop      <= 1'b1;
        dq_word.eop      <= 1'b1;
        dq_meta          <= '0;
        dq_meta.queue    <= queue;
        dq_meta.desc_err <= 1'b1;
      end else if (out_take) begin
        dq_valid <= 1'b1;
        dq_word  <= out_word;
        if (out_word.eop) owed <= 1'b0;
        if (sop_pending) begin
          dq_meta          <= '0;
          dq_meta.queue    <= queue;
          dq_meta.length   <= length;
          dq_meta.nh       <= nh;
          dq_meta.proto    <= proto;
          dq_meta.push     <= push;
        end
      end else if (mark_send) begin
        owed             <= 1'b0;
        dq_valid         <= 1'b1;
        dq_word          <= '0;
        dq_word.sop      <= 1'b1;
        dq_word.eop      <= 1'b1;
        dq_meta          <= '0;
        dq_meta.queue    <= queue;
        dq_meta.desc_err <= 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= R_IDLE;
      after_fetch  <= R_DESC;
      queue        <= '0;
      fpage        <= '0;
      fword        <= '0;
      skip         <= '0;
      head_loaded  <= 1'b0;
      tail_loaded  <= 1'b0;
      head_pending <= 1'b0;
      tail_pending <= 1'b0;
      tail_refresh <= 1'b0;
      desc_in_window <= 1'b0;
      resume_valid <= 1'b0;
      look_ahead   <= 1'b0;
      next_pending <= 1'b0;
      cmd_pending  <= 1'b0;
      op_pending   <= 1'b0;
      op_free      <= 1'b0;
      burst_q      <= '0;
      cmd_addr_q   <= '0;
      op_bytes_q   <= '0;
      head_wdata_q <= '0;
      head_keep    <= 1'b0;
      tpage        <= '0;
      tword        <= '0;
      tfill        <= '0;
      tdata        <= '0;
      hpage        <= '0;
      hword        <= '0;
      hvalid       <= 1'b0;
      hdata        <= '0;
      covered      <= '0;
      need_end     <= '0;
      outstanding  <= '0;
      last_local   <= 1'b0;
      old_page     <= '0;
      fifo_wptr    <= '0;
      fifo_rptr    <= '0;
      fifo_count   <= '0;
      local_push   <= 1'b0;
      local_word   <= '0;
      window[0]    <= '0;
      window[1]    <= '0;
      window_words <= '0;
      offset       <= '0;
      body         <= 1'b0;
      remaining    <= '0;
      sop_pending  <= 1'b0;
      desc_take    <= 1'b0;
      desc_size    <= '0;
      desc_step    <= 1'b0;
      length       <= '0;
      proto        <= '0;
      push         <= 1'b0;
      nh           <= '0;
      desc_corrected     <= 1'b0;
      desc_uncorrectable <= 1'b0;
      results_due        <= '0;
      result_ok          <= 1'b0;
      gap_a              <= '0;
      hard_zero_a        <= 1'b1;
      ahead_a            <= 1'b0;
      plan_hard_zero     <= 1'b1;
      limit_a            <= '0;
      at_tail_a          <= 1'b0;
      page_end_a         <= 1'b0;
      space_zero_a       <= 1'b0;
      plan_changed_q     <= 1'b1;
      plan_ok            <= 1'b0;
      plan_gap_zero      <= 1'b0;
      plan_space_zero    <= 1'b0;
      plan_page_end      <= 1'b0;
      plan_at_tail       <= 1'b0;
      plan_burst         <= '0;
      plan_tail_fits     <= 1'b0;
    end else if (cancel) begin
      results_due  <= results_due + 2'(op_gnt) - 2'(res_valid);
      state        <= R_IDLE;
      outstanding  <= '0;
      fifo_wptr    <= '0;
      fifo_rptr    <= '0;
      fifo_count   <= '0;
      window_words <= '0;
      offset       <= '0;
      body         <= 1'b0;
      local_push   <= 1'b0;
      desc_take    <= 1'b0;
      head_pending <= 1'b0;
      tail_pending <= 1'b0;
      tail_refresh <= 1'b0;
      resume_valid <= 1'b0;
      next_pending <= 1'b0;
      cmd_pending  <= 1'b0;
      op_pending   <= 1'b0;
      plan_changed_q <= 1'b1;
      plan_ok      <= 1'b0;
    end else begin
      local_push         <= 1'b0;
      desc_take          <= 1'b0;

      // fetch plan
      gap_a           <= ahead_gap[12] ? '0 : ahead_gap[11:0];
      hard_zero_a     <= !spare[12];
      ahead_a         <= ahead;
      limit_a         <= space_limit;
      at_tail_a       <= at_tail;
      page_end_a      <= fword == 7'd64;
      space_zero_a    <= space == '0;
      plan_changed_q  <= plan_changed;
      plan_ok         <= !plan_changed && !plan_changed_q;
      plan_gap_zero   <= gap_a == '0;
      plan_space_zero <= space_zero_a;
      plan_page_end   <= page_end_a;
      plan_at_tail    <= at_tail_a;
      plan_burst      <= 7'(burst_b);
      plan_hard_zero  <= hard_zero_a;
      plan_tail_fits  <= ahead_a ? gap_a > 12'd4 && gap_a <= 12'(tfill) + 12'd4
                                : gap_above[0] && !gap_above[1] && gap_a <= 12'(tfill);
      results_due <= results_due + 2'(op_gnt) - 2'(res_valid);
      if (res_valid && !res_ok) result_ok <= 1'b0;
      desc_in_window <= leftover >= ((VARIANT == ACCESS) ? 12'd4 : 12'd2);
      if (state == R_WRITE_HEAD && head_gnt)                            resume_valid <= 1'b1;
      else if (state != R_IDLE || (blocked_valid && blocked_queue == queue)) resume_valid <= 1'b0;

      // tail refresh of a chained record
      if (tail_refresh) begin
        if (tail_gnt) begin
          tail_refresh <= 1'b0;
          tail_pending <= 1'b1;
        end
      end
      desc_corrected     <= 1'b0;
      desc_uncorrectable <= 1'b0;

      // word FIFO and unpacking window
      if (fifo_push) fifo_wptr <= fifo_wptr + 4'd1;
      if (fifo_pop) fifo_rptr <= fifo_rptr + 4'd1;
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
      if (word_valid) outstanding <= outstanding - 5'd1 + ((cmd_gnt && cmd_req) ? 5'(burst_q) : 5'd0);
      else if (cmd_gnt && cmd_req) outstanding <= outstanding + 5'(burst_q);
      if (retire) window[0] <= window[1];
      if (fifo_pop) window[words_kept[0]] <= pop_word;
      window_words <= words_kept + 2'(fifo_pop);
      offset       <= retire ? 4'(offset_sum - 5'd9) : offset_sum[3:0];
      if (out_take) begin
        remaining   <= remaining - 11'(out_bytes);
        sop_pending <= 1'b0;
      end

      case (state)
        R_IDLE:
          if (deq_valid && deq_ready) begin
            queue       <= deq_queue;
            head_loaded <= 1'b0;
            tail_loaded <= 1'b0;
            if (stale_request)                                   state <= R_MARK;
            else if (blocked_valid && blocked_queue == deq_queue) state <= R_BLOCKED;
            else                                                 state <= R_HEAD;
          end

        R_BLOCKED:
          if (!(blocked_valid && blocked_queue == queue)) state <= R_MARK;

        R_MARK:
          if (mark_send) state <= R_IDLE;

        R_HEAD: begin
          if (head_gnt && head_req) head_pending <= 1'b1;
          if (tail_gnt && tail_req) tail_pending <= 1'b1;
          if (head_rvalid) begin
            head_pending <= 1'b0;
            head_loaded  <= 1'b1;
            hpage  <= head_rdata[97:84];
            hword  <= head_rdata[83:77];
            skip   <= head_rdata[76:73];
            hvalid <= head_rdata[72];
            hdata  <= head_rdata[71:0];
          end
          if (head_loaded && tail_loaded) state <= R_SETUP;
        end

        R_SETUP: begin
          fpage        <= hpage;
          window_words <= '0;
          offset       <= skip;
          body         <= 1'b0;
          last_local <= 1'b0;
          desc_step  <= 1'b0;
          look_ahead <= 1'b0;
          need_end   <= 12'(skip) + ((VARIANT == ACCESS) ? 12'd4 : 12'd2);
          if (hvalid) begin
            local_push <= 1'b1;
            local_word <= hdata;
            fword      <= hword + 7'd1;
            covered    <= 12'd9;
          end else begin
            fword      <= hword;
            covered    <= '0;
          end
          after_fetch <= R_DESC;
          state       <= R_FETCH;
        end

        R_FETCH:
          if (cmd_pending) begin
            if (cmd_gnt) begin
              cmd_pending <= 1'b0;
              fword       <= fword + burst_q;
              covered     <= covered + {2'b00, burst_q, 3'b000} + 12'(burst_q);
            end
          end else if (!plan_ok) begin
            state <= R_FETCH;
          end else if (plan_gap_zero) begin
            state <= after_fetch;
          end else if (after_fetch == R_DEQ_RES && plan_space_zero) begin
            state <= R_DEQ_RES;
          end else if (plan_page_end) begin
            state <= plan_hard_zero ? after_fetch : R_NEXT;
          end else if (plan_at_tail) begin
            if (plan_hard_zero)   state <= after_fetch;
            else if (tail_loaded) state <= R_TAIL_WORD;
          end else if (plan_burst != '0) begin
            cmd_pending <= 1'b1;
            burst_q     <= plan_burst;
            cmd_addr_q  <= {fpage, fword[5:0]};
          end else if (plan_hard_zero) begin
            state <= after_fetch;
          end

        R_TAIL_WORD:
          // local words go in order behind every read already issued
          if (outstanding == '0 && space != '0 && !word_valid) begin
            if (!plan_tail_fits) begin
              state <= R_ERROR;
            end else begin
              local_push <= 1'b1;
              local_word <= {tdata, 8'h00};
              last_local <= 1'b1;
              fword      <= fword + 7'd1;
              covered    <= covered + 12'd9;
              state      <= R_FETCH;
            end
          end

        R_NEXT: begin
          if (next_gnt && next_req) next_pending <= 1'b1;
          if (next_done) begin
            next_pending <= 1'b0;
            if (next_error) begin
              state <= R_ERROR;
            end else begin
              old_page <= fpage;
              fpage    <= next_value;
              fword    <= '0;
              state    <= R_FREE;
            end
          end
        end

        R_FREE:      if (free_gnt) begin
          op_pending <= 1'b1;
          op_free    <= 1'b1;
          state      <= R_FREE_OP;
        end
        R_FREE_OP:   if (op_gnt) begin
          op_pending   <= 1'b0;
          head_wdata_q <= {fpage, 7'd0, 4'd0, 1'b0};
          head_keep    <= 1'b0;
          state        <= R_HEAD_PAGE;
        end
        R_HEAD_PAGE: if (head_gnt) state <= R_FETCH;

        R_DESC:
          if (avail >= (((VARIANT == ACCESS) || desc_step) ? 5'd4 : 5'd2)) begin
            if (VARIANT == ACCESS) begin
              desc_corrected     <= access_corr;
              desc_uncorrectable <= access_bad;
              length    <= access_data[10:0];
              nh        <= access_data[22:11];
              push      <= access_data[23];
              proto     <= access_data[25:24];
              desc_take <= 1'b1;
              desc_size <= 3'd4;
              need_end  <= need_end + 12'(access_data[10:0]);
              look_ahead <= 1'b1;
              state     <= access_bad ? R_ERROR : R_DEQ_PREP;
            end else if (!desc_step) begin
              desc_corrected     <= transit_corr;
              desc_uncorrectable <= transit_bad;
              push <= 1'b0;
              nh   <= '0;
              if (transit_uncorr) begin
                state <= R_ERROR;
              end else if (transit_data[10:4] == 7'h7F) begin
                proto       <= transit_data[1:0];
                desc_step   <= 1'b1;
                need_end    <= need_end + 12'd2;
                after_fetch <= R_DESC;
                state       <= transit_bad ? R_ERROR : (avail >= 5'd4) ? R_DESC : R_FETCH;
              end else begin
                proto     <= PROTO_MPLS;
                length    <= transit_data;
                desc_take <= 1'b1;
                desc_size <= 3'd2;
                need_end  <= need_end + 12'(transit_data);
                look_ahead <= 1'b1;
                state     <= transit_bad ? R_ERROR : R_DEQ_PREP;
              end
            end else begin
              desc_corrected     <= transit_corr;
              desc_uncorrectable <= transit_bad;
              length    <= transit_data;
              desc_take <= 1'b1;
              desc_size <= 3'd4;
              need_end  <= need_end + 12'(transit_data);
              look_ahead <= 1'b1;
              state     <= transit_bad ? R_ERROR : R_DEQ_PREP;
            end
          end

        R_DEQ_PREP: begin
          op_bytes_q <= need_end - 12'(skip);
          op_pending <= 1'b1;
          op_free    <= 1'b0;
          state      <= R_DEQ_OP;
        end

        // the body is fetched while the state pipeline checks the depth
        R_DEQ_OP:
          if (op_gnt) begin
            op_pending  <= 1'b0;
            result_ok   <= 1'b1;
            after_fetch <= R_DEQ_RES;
            state       <= R_FETCH;
          end

        R_DEQ_RES:
          if (results_due == '0 && !op_gnt) begin
            if (!result_ok) begin
              state <= R_ERROR;
            end else begin
              body        <= 1'b1;
              remaining   <= length;
              sop_pending <= 1'b1;
              after_fetch <= R_DRAIN;
              state       <= R_FETCH;
            end
          end

        R_DRAIN:
          if (remaining == '0 && !(dq_valid && !dq_ready) && fifo_count == '0 && outstanding == '0
              && tail_loaded) begin
            body  <= 1'b0;
            state <= R_PREP_HEAD;
          end

        // The head is the oldest window word at the current offset. Words
        // past it were read ahead and are read again by the next record.
        R_PREP_HEAD: begin
          head_keep <= window_words != '0;
          if (window_words == '0)
            head_wdata_q <= {fpage, fword, 4'd0, 1'b0};
          else
            head_wdata_q <= {fpage, fword - 7'(window_words), offset,
                             !(last_local && window_words == 2'd1)};
          state <= R_WRITE_HEAD;
        end

        R_WRITE_HEAD:
          if (head_gnt) state <= R_IDLE;

        R_ERROR: begin
          body  <= 1'b0;
          state <= R_ERROR_DRAIN;
        end

        R_ERROR_DRAIN:
          // discard reads still in flight before handing the queue to the flush
          if (outstanding == '0 && tail_loaded) begin
            fifo_rptr  <= fifo_wptr + (fifo_push ? 4'd1 : 4'd0);
            fifo_count   <= '0;
            window_words <= '0;
            offset       <= '0;
            state        <= R_FLUSH;
          end

        R_FLUSH:
          if (flush_ack) state <= R_MARK;

        default: state <= R_IDLE;
      endcase

      // A tail entry, for R_HEAD or for the refresh of a chained record. It
      // follows the state case, as the R_HEAD copy of it once did.
      if (tail_rvalid && (tail_pending || state == R_HEAD)) begin
        tail_pending <= 1'b0;
        tail_loaded  <= 1'b1;
        tpage <= tail_rdata[87:74];
        tword <= tail_rdata[73:68];
        tfill <= tail_rdata[67:64];
        tdata <= tail_rdata[63:0];
      end

      // next record of the same queue, with the byte counts rebased on the
      // end of the record just sent
      if (deq_valid && deq_ready && chain) begin
        body         <= 1'b0;
        skip         <= '0;
        covered      <= leftover;
        need_end     <= (VARIANT == ACCESS) ? 12'd4 : 12'd2;
        desc_step    <= 1'b0;
        look_ahead   <= 1'b0;
        tail_loaded  <= 1'b0;
        tail_refresh <= 1'b1;
        after_fetch  <= R_DESC;
        state        <= desc_in_window ? R_DESC : R_FETCH;
      end
    end

endmodule
