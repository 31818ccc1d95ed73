// ============================================================================
// qm_packer.sv — record packing into queue tails and write bursts
// ============================================================================

module qm_packer #(
  parameter int VARIANT   = 0,
  // longest write burst, which bounds the wait of a read queued behind it
  parameter int BURST_MAX = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,

  input  logic        in_valid,
  output logic        in_ready,
  input  router_pkg::pkt_word_t in_word,
  input  router_pkg::enq_meta_t in_meta,
  input  logic        in_meta_new,

  // tail RAM client
  output logic        tail_req,
  output logic        tail_we,
  output logic [6:0]  tail_addr,
  output logic [87:0] tail_wdata,
  input  logic        tail_gnt,
  input  logic        tail_rvalid,
  input  logic [87:0] tail_rdata,
  input  logic        tail_rvalid_next,
  input  logic [87:0] tail_rdata_next,
  input  logic        tail_flushed,
  input  logic [6:0]  tail_flushed_queue,

  // link table
  output logic        alloc_req,
  input  logic        alloc_gnt,
  input  logic [13:0] alloc_page,
  output logic        set_req,
  output logic [13:0] set_page,
  output logic [13:0] set_next,
  input  logic        set_gnt,

  // SRAM write path
  output logic        cmd_req,
  output logic [19:0] cmd_addr,
  output logic [5:0]  cmd_words_m1,
  input  logic        cmd_gnt,
  output logic        wr_valid,
  output logic [71:0] wr_data,
  input  logic        wr_ready,

  output logic        elig_valid,
  output logic [6:0]  elig_queue,
  output logic        active,
  output logic [6:0]  active_queue,
  output logic        done
);

  import router_pkg::*;

  localparam int ACC = 17;

  typedef enum logic [3:0] {
    P_IDLE, P_TAIL, P_RUN, P_CMD, P_ALLOC, P_LINK, P_END, P_BURST
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------
  logic [31:0] access_code;
  logic [15:0] transit_first, transit_second;
  logic [10:0] transit_field;
  logic [31:0] desc_bytes;
  logic [2:0]  desc_len;

  assign transit_field = (in_meta.proto == PROTO_MPLS) ? in_meta.length
                                                      : {7'h7F, 2'b00, in_meta.proto};

  secded_enc #(.K(26)) u_enc_access (
    .data ({in_meta.proto, in_meta.push, in_meta.nh, in_meta.length}),
    .code (access_code)
  );
  secded_enc #(.K(11)) u_enc_first  (.data(transit_field),  .code(transit_first));
  secded_enc #(.K(11)) u_enc_second (.data(in_meta.length), .code(transit_second));

  always_comb begin
    if (VARIANT == ACCESS) begin
      desc_bytes = access_code;
      desc_len   = 3'd4;
    end else if (in_meta.proto == PROTO_MPLS) begin
      desc_bytes = {transit_first, 16'h0};
      desc_len   = 3'd2;
    end else begin
      desc_bytes = {transit_first, transit_second};
      desc_len   = 3'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Tail registers
  // --------------------------------------------------------------------------
  logic [6:0]  queue;
  logic [13:0] page;
  logic [5:0]  word;
  logic [13:0] burst_page;
  logic [5:0]  burst_word;
  logic [6:0]  burst_len;
  logic [13:0] new_page;
  logic        last_valid;
  logic [6:0]  last_queue;

  // Bytes wait front-aligned in an accumulator. A word leaves from bytes 0
  // to 8, and new bytes land right behind the ones that stay.
  logic [7:0]  acc [ACC];
  logic [4:0]  count;
  logic        in_done;
  logic [7:0]  view [9];

  always_comb
    for (int i = 0; i < 9; i++) view[i] = acc[i];

  // --------------------------------------------------------------------------
  // Accumulator step
  // --------------------------------------------------------------------------
  logic        emit, take;
  logic [3:0]  take_bytes;
  logic        bypass;

  assign take_bytes = (in_word.nbytes == 3'd0) ? 4'd8 : {1'b0, in_word.nbytes};
  // In P_IDLE the word offered is always a first word, so the tail read
  // does not wait for the data FIFO's output.
  assign bypass     = state == P_IDLE && in_valid && last_valid
                      && last_queue == in_meta.queue && !(tail_flushed && tail_flushed_queue == last_queue);

  // count never exceeds ACC, so a word leaving always makes room for the
  // next input word, and take needs no subtraction
  logic count_nine, count_room;
  assign count_nine = count[4] || (count[3] && count[2:0] != 3'd0);
  assign count_room = !count[4] && (!count[3] || count[2:1] == 2'd0);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (count > 5'(ACC) || count_nine != (count >= 5'd9) || count_room != (count <= 5'(ACC - 8)))
      $error("qm_packer: accumulator count out of range");
`endif

  assign emit = (state == P_RUN) && count_nine && wr_ready;
  assign take = (state == P_RUN) && !in_done && in_valid && (emit || count_room);

  // --------------------------------------------------------------------------
  // Byte placement
  // --------------------------------------------------------------------------
  // The slots that new bytes fill, and the byte each slot takes, are worked
  // out from the count register for both outcomes of emit. The late terms
  // (emit, take, bypass) only pick among the results, so no carry chain
  // sits behind them. Each table is a decode of the count, which the tools
  // map to plain logic.
  function automatic logic [ACC-1:0] place_table(input logic [4:0] base_count, input int shift);
    logic [ACC-1:0] slots;
    slots = '0;
    for (int value = 0; value < 32; value++)
      if (base_count == 5'(value))
        for (int j = 0; j < ACC; j++) slots[j] = j >= value - shift && j < value - shift + 8;
    return slots;
  endfunction

  logic [7:0]     take_mask, desc_mask;
  logic [ACC-1:0] place_hold, place_emit;
  logic [ACC-1:0] fill_take, fill_desc, fill_emit;
  logic [7:0]     byte_take [ACC];
  logic [7:0]     byte_desc [ACC];
  logic [7:0]     byte_emit [ACC];

  // Slot j takes input byte (j - count) mod 8, so one rotation of the word
  // by the count serves every slot, and another the descriptor.
  logic [7:0] word_rot [3][8];
  logic [7:0] desc_rot [2][4];

  always_comb begin
    for (int k = 0; k < 8; k++)
      word_rot[0][k] = count[0] ? in_word.data[63 - 8*((k + 7) % 8) -: 8] : in_word.data[63 - 8*k -: 8];
    for (int k = 0; k < 8; k++)
      word_rot[1][k] = count[1] ? word_rot[0][(k + 6) % 8] : word_rot[0][k];
    for (int k = 0; k < 8; k++)
      word_rot[2][k] = count[2] ? word_rot[1][(k + 4) % 8] : word_rot[1][k];

    for (int k = 0; k < 4; k++)
      desc_rot[0][k] = count[0] ? desc_bytes[31 - 8*((k + 3) % 4) -: 8] : desc_bytes[31 - 8*k -: 8];
    for (int k = 0; k < 4; k++)
      desc_rot[1][k] = count[1] ? desc_rot[0][(k + 2) % 4] : desc_rot[0][k];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      take_mask[k] = in_word.nbytes == 3'd0 || 3'(k) < in_word.nbytes;
      desc_mask[k] = k < 4 && 3'(k) < desc_len;
    end
    place_hold = place_table(count, 0);
    place_emit = place_table(count, 9);
    for (int j = 0; j < ACC; j++) begin
      logic [2:0] hold_index, emit_index;
      hold_index   = 3'((j - int'(count[2:0])) & 7);
      emit_index   = 3'((j + 1 - int'(count[2:0])) & 7);
      fill_take[j] = place_hold[j] && take_mask[hold_index];
      fill_desc[j] = place_hold[j] && desc_mask[hold_index];
      fill_emit[j] = place_emit[j] && take_mask[emit_index];
      byte_take[j] = word_rot[2][j % 8];
      byte_desc[j] = desc_rot[1][j % 4];
      byte_emit[j] = word_rot[2][(j + 1) % 8];
    end
  end

  // count after the step, one sum per case
  logic [4:0] count_take, count_desc, count_emit, count_emit_take;
  assign count_take      = count + 5'(take_bytes);
  assign count_desc      = count + 5'(desc_len);
  assign count_emit      = count - 5'd9;
  assign count_emit_take = count - 5'd9 + 5'(take_bytes);

  assign wr_valid = emit;
  always_comb
    for (int i = 0; i < 9; i++) wr_data[71 - 8*i -: 8] = view[i];

  assign in_ready = take;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic unused_meta;
  assign unused_meta = ^{in_meta.color, in_meta.host, in_meta.seq, in_word.sop};

  logic word_last;
  assign word_last = word == 6'd63;

  // Tail prefetch: the next packet's tail is read while the current one is
  // packed. The next packet is always for another queue here, and a flush
  // of its queue waits for it, so the copy stays current.
  typedef enum logic [1:0] {PF_NONE, PF_WAIT, PF_HAVE} prefetch_t;

  prefetch_t   prefetch;
  logic        meta_fresh;
  logic        prefetch_req;
  logic        tail_load;
  logic [87:0] tail_word;

  assign prefetch_req = (meta_fresh || in_meta_new) && prefetch == PF_NONE && in_meta.queue != queue
                        && (state == P_RUN || state == P_CMD || state == P_ALLOC || state == P_LINK
                            || state == P_BURST);

  assign tail_addr  = (state == P_IDLE || prefetch_req) ? in_meta.queue : queue;
  assign tail_wdata = {page, word, 4'(count), view[0], view[1], view[2], view[3],
                       view[4], view[5], view[6], view[7]};
  logic tail_rd_pending;

  logic tail_early;
  assign tail_early = state == P_IDLE && in_valid && !bypass && prefetch == PF_NONE;
  assign tail_load  = (state == P_TAIL && tail_rvalid)
                   || (state == P_IDLE && in_valid && !bypass
                       && (prefetch == PF_HAVE || (prefetch == PF_WAIT && tail_rvalid)));

  // Every tail word that the packer reads is taken a cycle early, from the
  // RAM's decoded word, so a fresh return and a prefetched word come from
  // one register. No packer read is in flight while a prefetched word waits.
  always_ff @(posedge clk)
    if (tail_rvalid_next) tail_word <= tail_rdata_next;

`ifndef SYNTHESIS
  logic [87:0] prefetch_check;

  always_ff @(posedge clk) begin
    if (prefetch == PF_WAIT && tail_rvalid) prefetch_check <= tail_rdata;
    if (tail_load && tail_word != ((state == P_IDLE && prefetch == PF_HAVE) ? prefetch_check : tail_rdata))
      $error("qm_packer: loaded tail word differs from the word read");
  end
`endif

  // the last burst and the tail write go out together
  logic end_cmd_done, end_tail_done;
  logic end_cmd_ok, end_tail_ok;
  assign end_cmd_ok  = end_cmd_done || burst_len == '0 || cmd_gnt;
  assign end_tail_ok = end_tail_done || tail_gnt;

  assign tail_req   = (state == P_TAIL && !tail_rd_pending) || tail_early || prefetch_req
                   || (state == P_END && !end_tail_done);
  assign tail_we    = state == P_END;

  assign alloc_req    = state == P_ALLOC;
  assign set_req      = state == P_LINK;
  assign set_page     = page;
  assign set_next     = new_page;
  assign cmd_req      = state == P_CMD || state == P_BURST
                     || (state == P_END && burst_len != '0 && !end_cmd_done);
  assign cmd_addr     = {burst_page, burst_word};
  assign cmd_words_m1 = 6'(burst_len - 7'd1);

  assign active       = state != P_IDLE;
  assign active_queue = queue;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= P_IDLE;
      queue      <= '0;
      page       <= '0;
      word       <= '0;
      burst_page <= '0;
      burst_word <= '0;
      burst_len  <= '0;
      new_page   <= '0;
      count      <= '0;
      in_done    <= 1'b0;
      last_valid <= 1'b0;
      last_queue <= '0;
      elig_valid <= 1'b0;
      elig_queue <= '0;
      done       <= 1'b0;
      tail_rd_pending <= 1'b0;
      end_cmd_done    <= 1'b0;
      end_tail_done   <= 1'b0;
      prefetch        <= PF_NONE;
      meta_fresh      <= 1'b0;
      for (int j = 0; j < ACC; j++) acc[j] <= '0;
    end else if (cancel) begin
      state      <= P_IDLE;
      last_valid <= 1'b0;
      elig_valid <= 1'b0;
      done       <= 1'b0;
      tail_rd_pending <= 1'b0;
      prefetch   <= PF_NONE;
      meta_fresh <= 1'b0;
    end else begin
      if (in_meta_new) meta_fresh <= 1'b1;
      if (prefetch_req && tail_gnt) prefetch <= PF_WAIT;
      if (prefetch == PF_WAIT && tail_rvalid) prefetch <= PF_HAVE;

      elig_valid <= 1'b0;
      done       <= 1'b0;
      if (tail_flushed && tail_flushed_queue == last_queue) last_valid <= 1'b0;

      // A loaded tail never meets emit, take or bypass, so its bytes are
      // chosen ahead of theirs rather than over them.
      for (int j = 0; j < ACC; j++)
        if (tail_load && j < 12) begin
          logic [3:0] slot;
          slot = 4'(j) - tail_word[67:64];
          if (4'(j) < tail_word[67:64])  acc[j] <= (j < 8) ? tail_word[63 - 8*(j % 8) -: 8] : 8'h00;
          else if (slot < 4'(desc_len))  acc[j] <= desc_bytes[31 - 8*int'(slot[1:0]) -: 8];
        end else if (emit ? take && fill_emit[j] : bypass ? fill_desc[j] : take && fill_take[j])
          acc[j] <= emit ? byte_emit[j] : bypass ? byte_desc[j] : byte_take[j];
        else if (emit)
          acc[j] <= (j + 9 < ACC) ? acc[(j + 9) % ACC] : 8'h00;
      count <= emit ? (take ? count_emit_take : count_emit)
                    : bypass ? count_desc : take ? count_take : count;

      case (state)
        P_IDLE:
          if (in_valid && (prefetch != PF_WAIT || tail_rvalid)) begin
            queue      <= in_meta.queue[6:0];
            in_done    <= 1'b0;
            burst_page <= page;
            burst_word <= word;
            burst_len  <= '0;
            meta_fresh <= 1'b0;
            prefetch   <= PF_NONE;
            state      <= (bypass || tail_load) ? P_RUN : P_TAIL;
            if (tail_early && tail_gnt) tail_rd_pending <= 1'b1;
          end

        P_TAIL: begin
          if (tail_gnt) tail_rd_pending <= 1'b1;
          if (tail_rvalid) begin
            tail_rd_pending <= 1'b0;
            state           <= P_RUN;
          end
        end

        P_RUN: begin
          if (take && in_word.eop) in_done <= 1'b1;
          if (emit) begin
            word      <= word + 6'd1;
            burst_len <= burst_len + 7'd1;
            if (word_last)                               state <= P_CMD;
            else if (burst_len == 7'(BURST_MAX - 1))     state <= P_BURST;
          end else if (in_done && count < 5'd9) begin
            end_cmd_done  <= 1'b0;
            end_tail_done <= 1'b0;
            state         <= P_END;
          end
        end

        P_CMD:
          if (cmd_gnt) state <= P_ALLOC;

        // a full burst inside the page goes out before packing resumes
        P_BURST:
          if (cmd_gnt) begin
            burst_page <= page;
            burst_word <= word;
            burst_len  <= '0;
            state      <= P_RUN;
          end

        P_ALLOC:
          if (alloc_gnt) begin
            new_page <= alloc_page;
            state    <= P_LINK;
          end

        P_LINK:
          if (set_gnt) begin
            page       <= new_page;
            word       <= '0;
            burst_page <= new_page;
            burst_word <= '0;
            burst_len  <= '0;
            state      <= P_RUN;
          end

        P_END: begin
          if (cmd_gnt && cmd_req) end_cmd_done <= 1'b1;
          if (tail_gnt)           end_tail_done <= 1'b1;
          if (end_cmd_ok && end_tail_ok) begin
            elig_valid <= 1'b1;
            elig_queue <= queue;
            done       <= 1'b1;
            last_valid <= 1'b1;
            last_queue <= queue;
            state      <= P_IDLE;
          end
        end

        default: state <= P_IDLE;
      endcase

      // a loaded tail overrides the register moves of P_IDLE
      if (tail_load) begin
        page       <= tail_word[87:74];
        word       <= tail_word[73:68];
        burst_page <= tail_word[87:74];
        burst_word <= tail_word[73:68];
        count <= 5'(tail_word[67:64]) + 5'(desc_len);
      end
    end

endmodule
