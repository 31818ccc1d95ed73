// ============================================================================
// downlink_tx.sv — per-port framer, gearbox, output cells and credit receiver
// ============================================================================

module downlink_tx (
  input  logic        tx_sclk,
  input  logic        tx_eclk,
  input  logic        tx_rst,
  input  logic        gear_rst,
  input  logic        core_rst,
  input  logic        core_down,

  output logic        pad_clk,
  output logic        pad_data0,
  output logic        pad_data1,
  input  logic        pad_credit,

  output logic        tx_port_rst,

  // packet and record FIFOs, tx_sclk side
  output logic        data_rd_en,
  input  logic [67:0] data_rd_data,
  input  logic        data_rd_valid,
  input  logic        data_rd_empty,
  output logic        meta_rd_en,
  input  logic [40:0] meta_rd_data,
  input  logic        meta_rd_valid,
  input  logic        meta_rd_empty,

  // credit updates, held until the next message
  output logic        credit_toggle,
  output logic [1:0]  credit_beam,
  output logic [15:0] credit_value,

  output logic [4:0]  status
);

  import router_pkg::*;

  // ==========================================================================
  // Credit line and port state
  // ==========================================================================
  logic        msg_valid;
  logic [3:0]  msg_type, msg_index;
  logic [15:0] msg_value;
  logic        line_active;

  link_manchester_rx u_credit (
    .clk       (tx_sclk),
    .rst       (tx_rst),
    .line      (pad_credit),
    .msg_valid (msg_valid),
    .msg_type  (msg_type),
    .msg_index (msg_index),
    .msg_value (msg_value),
    .active    (line_active)
  );

  typedef enum logic [1:0] {DOWN, TRAINING, RUNNING, UP} port_state_t;

  localparam int RETURN_TIME = 64;
  localparam int HOLD_OFF    = 1280;

  // a core reset takes the port down, so both sent counts restart together
  logic core_hold;
  sync_reset u_core_hold (.clk (tx_sclk), .rst_in (core_rst), .rst_out (core_hold));

  // The port stays in DOWN until the core side reports it down. Only then
  // have the queue manager's reader and the rewrite stopped, so no word or
  // record of a packet decided before the down reaches the restarted FIFOs.
  logic core_down_seen;
  sync_bit #(.INIT (1'b1)) u_core_down (.clk (tx_sclk), .rst (tx_rst), .d (core_down), .q (core_down_seen));

  port_state_t state;
  logic [6:0]  active_time;
  logic [10:0] hold_time;
  logic        held_off;
  logic        far_locked, far_ready;
  logic [3:0]  credit_seen;
  logic        status_msg, credit_msg, listening, far_listening;
  logic        status_unlocked, status_trained;
  logic        return_ready;
  logic        line_live;

  // The message decode and the line activity are registered before the
  // port state uses them. The receiver holds the message fields until the
  // next message, so they are still current a clock later. The framer
  // leaves training on a registered copy of the port state, which keeps the
  // port state out of the framer's logic.
  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      status_msg      <= 1'b0;
      status_unlocked <= 1'b0;
      status_trained  <= 1'b0;
      credit_msg      <= 1'b0;
      line_live       <= 1'b0;
      far_listening   <= 1'b0;
    end else begin
      status_msg      <= msg_valid && msg_type == MSG_STATUS && msg_index == 4'd0;
      status_unlocked <= msg_valid && msg_type == MSG_STATUS && msg_index == 4'd0 && !msg_value[0];
      status_trained  <= msg_valid && msg_type == MSG_STATUS && msg_index == 4'd0 && msg_value[1:0] == 2'b01;
      credit_msg      <= msg_valid && msg_type == MSG_CREDIT && msg_index < 4'd4;
      line_live       <= line_active;
      far_listening   <= listening;
    end

  assign listening = state == RUNNING || state == UP;

  // Messages are ignored for four message times after every retrain, so a
  // STATUS or CREDIT sent before the far end saw the new training is never
  // taken as current. Training ends only on locked = 1 with ready = 0.
  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      state         <= DOWN;
      tx_port_rst   <= 1'b1;
      active_time   <= '0;
      hold_time     <= '0;
      far_locked    <= 1'b0;
      far_ready     <= 1'b0;
      credit_seen   <= '0;
      credit_toggle <= 1'b0;
      credit_beam   <= '0;
      credit_value  <= '0;
      return_ready  <= 1'b0;
      held_off      <= 1'b1;
    end else begin
      return_ready <= active_time == 7'(RETURN_TIME) && !core_hold && core_down_seen;

      if (!line_live)                          active_time <= '0;
      else if (active_time != 7'(RETURN_TIME)) active_time <= active_time + 7'd1;

      if (state == TRAINING && held_off) begin
        hold_time <= hold_time + 11'd1;
        held_off  <= hold_time != 11'(HOLD_OFF - 1);
      end

      if (listening && status_msg) begin
        far_locked <= msg_value[0];
        far_ready  <= msg_value[1];
      end

      if (listening && credit_msg) begin
        credit_seen[msg_index[1:0]] <= 1'b1;
        credit_toggle <= ~credit_toggle;
        credit_beam   <= msg_index[1:0];
        credit_value  <= msg_value;
      end

      case (state)
        DOWN: begin
          tx_port_rst <= 1'b1;
          hold_time   <= '0;
          held_off    <= 1'b1;
          far_locked  <= 1'b0;
          far_ready   <= 1'b0;
          credit_seen <= '0;
          if (return_ready && !core_hold) begin
            state       <= TRAINING;
            tx_port_rst <= 1'b0;
          end
        end
        TRAINING:
          if (!line_live) begin
            state       <= DOWN;
            tx_port_rst <= 1'b1;
          end else if (!held_off && status_trained) begin
            state      <= RUNNING;
            far_locked <= 1'b1;
          end
        default:
          if (!line_live || status_unlocked) begin
            state       <= DOWN;
            tx_port_rst <= 1'b1;
          end else if (state == RUNNING && &credit_seen) begin
            state <= UP;
          end
      endcase

      if (core_hold) begin
        state       <= DOWN;
        tx_port_rst <= 1'b1;
      end
    end

  // The prefetch and the framer each take a copy of the port reset, loaded
  // with the same next value, so that no one reset net spans the port. The
  // port reset is high exactly in DOWN, which gives that value from the
  // state's inputs.
  logic port_rst_next, prefetch_rst, framer_rst;
  assign port_rst_next = core_hold || (state == DOWN ? !return_ready
                                                     : !line_live || (state != TRAINING && status_unlocked));

  reset_copy u_prefetch_rst (.clk (tx_sclk), .rst (tx_rst), .d (port_rst_next), .q (prefetch_rst));
  reset_copy u_framer_rst   (.clk (tx_sclk), .rst (tx_rst), .d (port_rst_next), .q (framer_rst));

`ifndef SYNTHESIS
  always @(posedge tx_sclk)
    if (tx_port_rst != (state == DOWN) || prefetch_rst != tx_port_rst || framer_rst != tx_port_rst)
      $error("downlink_tx: port reset %0b, copies %0b %0b, in state %s",
             tx_port_rst, prefetch_rst, framer_rst, state.name());
`endif

  // ==========================================================================
  // FIFO prefetch
  // ==========================================================================
  logic [40:11] record;
  logic [11:0]  record_bytes;
  logic        record_ready, record_pending, record_take;
  logic [63:0] words [2];
  logic [2:0]  word_last_index [2];
  logic [1:0]  word_eop;
  logic [1:0]  word_count;
  logic        word_head, word_tail;
  logic        word_read;

  // A record is released at its K_SOF and the frame keeps the two flags it
  // needs later, so the next record is read during the frame and can start
  // right after the K_EOF.
  // The wish to read a record is registered, so the read enable is one
  // gate behind the FIFO's empty flag. It rises a clock after the record
  // is released, which keeps the start decision out of it.
  logic record_want;
  assign meta_rd_en = record_want && !meta_rd_empty;

  // A word leaves the block RAM two clocks after its read and lands in a
  // register without enable or reset a clock later, so the long route from
  // the RAM ends at a flop and no framer control reaches the RAM side. The
  // three reads in flight count. The room test is made on the next counts
  // and registered, so the read enable is one gate behind the empty flag.
  // Both read wishes reset low, because the FIFO read sides take the port
  // reset a clock late and must see no read in that clock. The FIFOs stay
  // empty for many clocks after the release, so no later read moves.
  logic        word_room;
  logic [1:0]  word_count_next;
  logic [67:0] landed;
  logic        landed_valid;
  logic [1:0]  word_load;
  assign data_rd_en = word_room && !data_rd_empty;

  always_ff @(posedge tx_sclk) landed <= data_rd_data;

  // The packet words are cut into bytes ahead of the framer, through a
  // stage register into a four-byte queue. Taking a byte then moves a
  // pointer, and no load enable reaches a whole word register from the
  // symbol choice. The staged byte counts against the queue's space.
  logic [8:0] byte_queue [4];
  logic [1:0] byte_wr, byte_rd, byte_rd_ahead;
  logic [2:0] byte_count;
  logic [2:0] byte_index;
  logic       unpack, byte_space, byte_push, byte_pop, word_end, word_take;
  logic       byte_ready, record_data;
  logic [7:0] word_byte;
  logic [8:0] byte_in, byte_stage;

  // The byte taken is marked by a one-hot pick over both words, which
  // follows word_head and byte_index, so the byte select is an AND-OR of
  // flops instead of a 16-way mux.
  logic [15:0] byte_pick;
  always_comb begin
    word_byte = '0;
    for (int k = 0; k < 16; k++)
      word_byte |= {8{byte_pick[k]}} & words[k / 8][63 - 8 * (k % 8) -: 8];
  end

  assign word_end  = byte_index == word_last_index[word_head];
  assign byte_in   = {word_eop[word_head] && word_end, word_byte};
  assign unpack    = word_count != 2'd0 && byte_space;

  assign word_take       = unpack && word_end;
  assign word_count_next = word_count + 2'(landed_valid) - 2'(word_take);

  // The room test is split four ways on the word taken by the unpack and on
  // the read enable, which both come late, and each way compares the words
  // held, arriving and in flight before them.
  logic [2:0] word_base;
  assign word_base = 3'(word_count) + 3'(landed_valid) + 3'(data_rd_valid) + 3'(word_read);

  // The byte queue's fill flag and the record's data flag are registered,
  // so the start decision reads flops only. The byte counts are chosen by
  // the pop last, because it comes from the symbol choice.
  logic [2:0] byte_base;
  assign byte_base = byte_count + 3'(byte_push);

  always_ff @(posedge tx_sclk or posedge prefetch_rst)
    if (prefetch_rst) begin
      record          <= '0;
      record_bytes    <= '0;
      record_ready    <= 1'b0;
      record_pending  <= 1'b0;
      record_want     <= 1'b0;
      record_data     <= 1'b1;
      landed_valid    <= 1'b0;
      word_count      <= '0;
      word_read       <= 1'b0;
      word_room       <= 1'b0;
      word_load       <= '0;
      word_head       <= 1'b0;
      word_tail       <= 1'b0;
      word_eop        <= '0;
      byte_wr         <= '0;
      byte_rd         <= '0;
      byte_rd_ahead   <= 2'd1;
      byte_count      <= '0;
      byte_ready      <= 1'b0;
      byte_space      <= 1'b1;
      byte_push       <= 1'b0;
      byte_stage      <= '0;
      byte_index      <= '0;
      byte_pick       <= 16'd1;
      for (int w = 0; w < 2; w++) word_last_index[w] <= '0;
    end else begin
      record_pending <= meta_rd_en;
      record_want    <= !meta_rd_en && !meta_rd_valid && !record_ready;
      if (meta_rd_valid) begin
        record       <= {meta_rd_data[40:37], meta_rd_data[34] ? PROTO_MPLS : meta_rd_data[36:35],
                         meta_rd_data[34:11]};
        record_bytes <= 12'(meta_rd_data[10:0]) + (meta_rd_data[34] ? 12'd4 : 12'd0);
        record_data  <= !meta_rd_data[40] && !meta_rd_data[39];
        record_ready <= 1'b1;
      end else if (record_take) begin
        record_ready <= 1'b0;
      end

      word_read    <= data_rd_en;
      landed_valid <= data_rd_valid;
      for (int w = 0; w < 2; w++) word_load[w] <= data_rd_valid && (word_tail ^ landed_valid) == 1'(w);
      word_room    <= word_take ? (data_rd_en ? word_base < 3'd2 : word_base < 3'd3)
                                : (data_rd_en ? word_base < 3'd1 : word_base < 3'd2);
      if (landed_valid) begin
        word_eop[word_tail]        <= landed[67];
        word_last_index[word_tail] <= (landed[67] && landed[66:64] != 3'd0) ? landed[66:64] - 3'd1 : 3'd7;
        word_tail                  <= ~word_tail;
      end

      byte_push <= unpack;
      if (unpack) begin
        byte_stage <= byte_in;
        byte_index <= word_end ? 3'd0 : byte_index + 3'd1;
        byte_pick  <= !word_end ? {byte_pick[14:0], 1'b0} : word_head ? 16'h0001 : 16'h0100;
        if (word_end) word_head <= ~word_head;
      end
      if (byte_push) byte_wr <= byte_wr + 2'd1;
      if (byte_pop) begin
        byte_rd       <= byte_rd + 2'd1;
        byte_rd_ahead <= byte_rd_ahead + 2'd1;
      end

      word_count <= word_count_next;
      byte_count <= byte_pop ? byte_base - 3'd1 : byte_base;
      byte_ready <= byte_pop ? byte_base > 3'd1 : byte_base != 3'd0;
      byte_space <= byte_pop ? byte_base + 3'(unpack) < 3'd5 : byte_base + 3'(unpack) < 3'd4;
    end

  // The head byte is a register of its own, loaded with the entry behind
  // it on a pop and with the incoming byte when it arrives in an empty queue
  // or right behind the head. The framer then never reads the queue RAM.
  // The entry behind is read at a pointer of its own, and the count stands
  // for the pointer difference (both checked in simulation).
  logic [8:0] byte_head, byte_behind;
  assign byte_behind = (byte_push && byte_count == 3'd1) ? byte_stage : byte_queue[byte_rd_ahead];

  always_ff @(posedge tx_sclk) if (byte_push) byte_queue[byte_wr] <= byte_stage;

  // A word is only ever loaded, with an enable that leaves a flop, and the
  // unpack picks its byte by index. The load wish is taken a clock early
  // from the read data flag and the tail that the landed word will see. A
  // word never arrives in the head slot while it is unpacked, because
  // unpacking needs a word held. The words take no reset, because
  // word_count marks which of them hold data.
  always_ff @(posedge tx_sclk)
    for (int w = 0; w < 2; w++)
      if (word_load[w]) words[w] <= landed[63:0];

  always_ff @(posedge tx_sclk or posedge prefetch_rst)
    if (prefetch_rst)                  byte_head <= '0;
    else if (byte_pop)                 byte_head <= byte_behind;
    else if (!byte_ready && byte_push) byte_head <= byte_stage;

  // record fields, the protocol as sent (MPLS for a push)
  logic        rec_abort, rec_nodata, rec_push;
  logic [1:0]  rec_beam, rec_proto;
  logic [19:0] rec_label;
  logic [2:0]  rec_class;
  assign {rec_abort, rec_nodata, rec_beam, rec_proto, rec_push, rec_label, rec_class} = record;

  // ==========================================================================
  // Framer, one symbol per clock into the pair queue
  // ==========================================================================
  typedef enum logic [2:0] {TRAIN, ALIGN, IDLE, FRAME, SYNC} framer_t;
  typedef enum logic [2:0] {PART_LABEL, PART_DATA, PART_GAP, PART_CRC, PART_END} part_t;

  localparam int ALIGN_PAIRS   = 16;
  localparam int ALIGN_PERIOD  = 4096;
  localparam int SYNC_FRAMES   = 16;
  localparam int SYNC_IDLE     = 256;

  framer_t     framer;
  part_t       part;
  logic [6:0]  align_left;
  logic [1:0]  part_index;
  logic [31:0] crc;
  logic        odd;
  logic        pad;
  logic [12:0] pairs_since_align;
  logic [4:0]  frames_since_sync;
  logic [8:0]  idle_since_sync;
  logic [1:0]  sync_beam;
  logic [15:0] sync_count;
  logic [7:0]  sync_crc, sync_out;
  logic [15:0] sent [4];
  logic        charge;

  // The label and the CRC tail are shift registers and the packet bytes come
  // from the byte queue, so the symbol choice never indexes a word.
  logic [31:0] label_shift;
  logic [23:0] crc_tail;

  // The far end's ready flag is copied into the framer, a clock late, so
  // the start decision does not reach back to the port state.
  logic ready_copy;

  // An aborted record's bytes are drained beside the framer's own states,
  // so K_IDLE, K_ALIGN and K_SYNC keep their spacing during a long drain.
  // The ready copy is held low from the clock after K_ABORT until the last
  // byte has gone, which keeps the drain out of the start decision.
  logic draining, draining_next;

  logic [9:0]  queue [8];
  logic [3:0]  queue_count, level;
  logic [2:0]  queue_wr;
  logic [1:0]  pair_rd;
  logic        pair_take, pair_load, pair_pop;

  logic       emit;
  logic [8:0] emit_sym;
  logic       room;

  logic       byte_eop;
  logic [7:0] byte_next;
  assign {byte_eop, byte_next} = byte_head;

  logic [7:0]  sof_byte, crc_byte;
  logic        align_due, sync_due, frame_ready, data_frame;
  logic        frame_abort, frame_nodata, frame_data;
  assign sof_byte    = {K_SOF[7:4], rec_beam, rec_proto};
  assign crc_byte    = (part_index == 2'd0) ? ~crc[7:0] : crc_tail[7:0];
  assign align_due   = pairs_since_align >= 13'(ALIGN_PERIOD);
  assign sync_due    = frames_since_sync >= 5'(SYNC_FRAMES) || idle_since_sync >= 9'(SYNC_IDLE);
  assign data_frame  = record_data;
  assign frame_data  = !frame_nodata && !frame_abort;
  assign frame_ready = ready_copy && record_ready && (!data_frame || byte_ready);

  // The sent count is charged from the record, which must still be held.
  // The K_SYNC bytes leave a register that moves one byte on per symbol.
`ifndef SYNTHESIS
  always @(posedge tx_sclk) begin
    if (byte_pick != 16'd1 << {word_head, byte_index})
      $error("downlink_tx: byte pick %h for word %0d byte %0d", byte_pick, word_head, byte_index);
    if (record_ready && meta_rd_valid)
      $error("downlink_tx: a record arrived while the last one was still held");
    if (record_want && (record_ready || record_pending))
      $error("downlink_tx: record read wished with one held %0b or pending %0b",
             record_ready, record_pending);
    if (draining && record_take)
      $error("downlink_tx: a frame started while an aborted record drained");
    if (framer == SYNC && sync_out != ((part_index == 2'd1) ? sync_count[15:8]
                                       : (part_index == 2'd2) ? sync_count[7:0] : sync_crc))
      $error("downlink_tx: K_SYNC byte %0d is %h", part_index, sync_out);
    if (frames_since_sync > 5'(SYNC_FRAMES) || idle_since_sync > 9'(SYNC_IDLE))
      $error("downlink_tx: sync counts %0d frames, %0d idle", frames_since_sync, idle_since_sync);
    if (byte_count > 3'd4 || byte_count[1:0] != byte_wr - byte_rd || byte_rd_ahead != byte_rd + 2'd1)
      $error("downlink_tx: byte queue count %0d, pointers %0d %0d %0d",
             byte_count, byte_wr, byte_rd, byte_rd_ahead);
  end
`endif

  link_crc8 u_sync_crc (.data ({K_SYNC[7:2], sync_beam, sync_count}), .crc (sync_crc));

  // The K_SYNC check byte is sent from a register. The count and beam it
  // covers hold still from the clock the framer enters SYNC, and the byte
  // leaves two symbols later (the check above compares it with the CRC).
  logic [7:0] sync_crc_held;
  always_ff @(posedge tx_sclk) sync_crc_held <= sync_crc;

  // The CRC takes each byte a clock after it is sent, from the staged
  // symbol, which keeps the byte select out of the CRC path. One idle clock
  // before the CRC bytes covers it.
  logic        staged;
  logic [8:0]  staged_sym;
  logic        crc_feed, crc_first, crc_feed_sent, crc_first_sent;
  logic [31:0] crc_next;
  link_crc32 u_crc (
    .crc_in  (crc_first_sent ? 32'hFFFF_FFFF : crc),
    .data    (staged_sym[7:0]),
    .crc_out (crc_next)
  );

  // an aborted frame drains its bytes at one per clock, with or without room
  assign byte_pop = byte_ready && (draining || (room && framer == FRAME && part == PART_DATA));

  assign draining_next = draining ? !(byte_ready && byte_eop)
                                  : room && framer == FRAME && part == PART_END && frame_abort && !frame_nodata;

  // The symbol is chosen whether or not the pair queue has room. Room gates
  // only the emit and the side effects, which keeps it off the symbol mux.
  // Each candidate symbol has a select of its own, decoded from registers,
  // and the gated candidates are ORed, so no byte passes a priority chain.
  logic       idle_open, pick_train, pick_align, pick_sync, pick_sof, pick_label;
  logic       pick_byte, pick_abort, pick_crc, pick_eof, pick_count, pick_idle;
  assign idle_open  = framer == IDLE && !pad && !align_due;
  assign pick_train = framer == TRAIN;
  assign pick_align = framer == ALIGN || (framer == IDLE && !pad && align_due && !odd);
  assign pick_sync  = idle_open && sync_due;
  assign pick_sof   = idle_open && !sync_due && frame_ready;
  assign pick_label = framer == FRAME && part == PART_LABEL;
  assign pick_byte  = framer == FRAME && part == PART_DATA && byte_ready;
  assign pick_abort = framer == FRAME && ((part == PART_DATA && !byte_ready) || (part == PART_END && !frame_data));
  assign pick_crc   = framer == FRAME && part == PART_CRC;
  assign pick_eof   = framer == FRAME && part == PART_END && frame_data;
  assign pick_count = framer == SYNC;
  // K_IDLE goes out when no other candidate is picked, decoded from the
  // state directly rather than from the other selects.
  assign pick_idle  = !(framer inside {TRAIN, ALIGN, SYNC})
                      && !(framer == FRAME && part inside {PART_LABEL, PART_DATA, PART_CRC, PART_END})
                      && !(framer == IDLE && !pad && (align_due ? !odd : sync_due || frame_ready));

  always_comb begin
    emit        = room && !(framer == FRAME && part == PART_GAP);
    crc_feed    = room && (pick_sof || pick_label || pick_byte);
    crc_first   = room && pick_sof;
    record_take = room && pick_sof;
    emit_sym    = ({9{pick_train}} & K_TRAIN)
                | ({9{pick_align}} & K_ALIGN)
                | ({9{pick_sync}}  & {K_SYNC[8:2], sync_beam})
                | ({9{pick_sof}}   & {1'b1, sof_byte})
                | ({9{pick_label}} & {1'b0, label_shift[31:24]})
                | ({9{pick_byte}}  & {1'b0, byte_next})
                | ({9{pick_abort}} & K_ABORT)
                | ({9{pick_crc}}   & {1'b0, crc_byte})
                | ({9{pick_eof}}   & K_EOF)
                | ({9{pick_count}} & {1'b0, sync_out})
                | ({9{pick_idle}}  & K_IDLE);

    // Exactly one candidate is picked, and every control symbol has bit 8
    // set, so the flag bit is decoded from the four data candidates alone.
    emit_sym[8] = !(pick_label || pick_byte || pick_crc || pick_count);
  end

  always_ff @(posedge tx_sclk or posedge framer_rst)
    if (framer_rst) begin
      framer            <= TRAIN;
      ready_copy        <= 1'b0;
      draining          <= 1'b0;
      part              <= PART_LABEL;
      align_left        <= '1;
      part_index        <= '0;
      crc               <= '1;
      crc_feed_sent     <= 1'b0;
      crc_first_sent    <= 1'b0;
      crc_tail          <= '0;
      odd               <= 1'b0;
      pad               <= 1'b0;
      pairs_since_align <= '0;
      frames_since_sync <= '0;
      idle_since_sync   <= '0;
      sync_beam         <= '0;
      sync_count        <= '0;
      sync_out          <= '0;
      label_shift       <= '0;
      frame_abort       <= 1'b0;
      frame_nodata      <= 1'b0;
      charge            <= 1'b0;
      for (int b = 0; b < 4; b++) sent[b] <= '0;
    end else begin
      if (emit) odd <= ~odd;

      ready_copy     <= far_ready && !draining_next;
      draining       <= draining_next;
      crc_feed_sent  <= emit && crc_feed;
      crc_first_sent <= emit && crc_first;
      if (crc_feed_sent) crc <= crc_next;
      if (framer == FRAME && part == PART_GAP) part <= PART_CRC;

      // Only the limits of the three counts are tested. The pair count stops
      // at its limit, and the sync counts cannot pass theirs, because K_SYNC
      // is chosen ahead of their steps (checked in simulation).
      if (pair_take && !align_due) pairs_since_align <= pairs_since_align + 13'd1;

      // The frame fields follow the record while the framer is idle, so only
      // the state change waits for the start decision. The sent count is
      // charged from the record a clock after K_SOF, and no K_SYNC can
      // follow that closely. The next record is read only after K_SOF, so
      // it cannot arrive before the clock after the charge.
      if (framer == IDLE) begin
        part         <= !data_frame ? PART_END : rec_push ? PART_LABEL : PART_DATA;
        part_index   <= '0;
        label_shift  <= {rec_label, rec_class, 1'b1, 8'hFF};
        frame_abort  <= rec_abort;
        frame_nodata <= rec_nodata;
        sync_count   <= sent[sync_beam];
        sync_out     <= sent[sync_beam][15:8];
      end
      charge <= 1'b0;
      for (int b = 0; b < 4; b++)
        if (charge && rec_beam == 2'(b)) sent[b] <= sent[b] + 16'(record_bytes);

      // The state moves on room alone, not on emit, which keeps the gap
      // test out of the state logic. No branch acts in PART_GAP.
      if (room)
        case (framer)
          TRAIN:
            // align_left runs one below the symbols left after the current
            // one, so the last symbol shows in its sign bit
            if (far_listening && odd) begin
              framer     <= ALIGN;
              align_left <= 7'(2 * ALIGN_PAIRS - 2);
            end
          ALIGN: begin
            align_left <= align_left - 7'd1;
            if (align_left[6]) begin
              framer            <= IDLE;
              pairs_since_align <= '0;
            end
          end
          IDLE:
            if (pad) begin
              pad <= 1'b0;
            end else if (align_due && !odd) begin
              framer     <= ALIGN;
              align_left <= '1;
            end else if (align_due) begin
              framer <= IDLE;
            end else if (sync_due) begin
              framer     <= SYNC;
              part_index <= 2'd1;
            end else if (frame_ready) begin
              framer <= FRAME;
              charge <= !rec_nodata;
              frames_since_sync <= frames_since_sync + 5'd1;
            end else begin
              idle_since_sync <= idle_since_sync + 9'd1;
            end
          FRAME:
            case (part)
              PART_LABEL: begin
                part_index  <= part_index + 2'd1;
                label_shift <= {label_shift[23:0], 8'd0};
                if (part_index == 2'd3) part <= PART_DATA;
              end
              PART_DATA:
                if (!byte_ready) begin
                  framer <= IDLE;
                end else if (byte_eop) begin
                  part       <= PART_GAP;
                  part_index <= '0;
                end
              PART_CRC: begin
                part_index <= part_index + 2'd1;
                if (part_index == 2'd0) crc_tail <= ~crc[31:8];
                else                    crc_tail <= {8'd0, crc_tail[23:8]};
                if (part_index == 2'd3) part <= PART_END;
              end
              PART_END: begin
                framer <= IDLE;
                pad    <= !odd;
              end
              default: ;
            endcase
          SYNC: begin
            part_index <= part_index + 2'd1;
            sync_out   <= (part_index == 2'd1) ? sync_count[7:0] : sync_crc_held;
            if (part_index == 2'd3) begin
              framer            <= IDLE;
              sync_beam         <= sync_beam + 2'd1;
              frames_since_sync <= '0;
              idle_since_sync   <= '0;
            end
          end
          default: ;
        endcase
    end

  // ==========================================================================
  // Pair queue and 9-to-4 gearbox
  // ==========================================================================
  // A symbol is staged in a register before the queue, which takes the RAM
  // write out of the symbol choice. The level counts the staged symbol, and
  // six places cover the two clocks from choice to read.

  function automatic logic open_after(input logic open, input logic [8:0] symbol);
    if (symbol[8:4] == K_SOF[8:4])                 return 1'b1;
    else if (symbol == K_EOF || symbol == K_ABORT) return 1'b0;
    else                                           return open;
  endfunction

  // Each queued symbol carries whether a frame is open after it, so the
  // gearbox reads that bit instead of decoding the pair it sends.
  logic queue_open, staged_open;
  assign staged_open = open_after(queue_open, staged_sym);

  assign pair_pop = pair_load && queue_count >= 4'd2;

  // the level and room are each chosen by emit between two values made
  // without it
  logic [3:0] level_kept;
  logic       room_kept, room_after_emit;
  assign level_kept      = level - (pair_pop ? 4'd2 : 4'd0);
  assign room_kept       = level_kept < 4'd6;
  assign room_after_emit = level_kept < 4'd5;

  // room is registered from the next level, so it leaves a flop
  always_ff @(posedge tx_sclk or posedge framer_rst)
    if (framer_rst) begin
      staged      <= 1'b0;
      staged_sym  <= K_IDLE;
      queue_count <= '0;
      level       <= '0;
      room        <= 1'b1;
      queue_wr    <= '0;
      pair_rd     <= '0;
      queue_open  <= 1'b0;
    end else begin
      staged     <= emit;
      staged_sym <= emit_sym;
      if (staged)   queue_open <= staged_open;
      if (staged)   queue_wr <= queue_wr + 3'd1;
      if (pair_pop) pair_rd  <= pair_rd + 2'd1;
      queue_count <= queue_count + 4'(staged) - (pair_pop ? 4'd2 : 4'd0);
      level       <= emit ? level_kept + 4'd1 : level_kept;
      room        <= emit ? room_after_emit : room_kept;
    end

  always_ff @(posedge tx_sclk) if (staged) queue[queue_wr] <= {staged_open, staged_sym};

  logic [8:0]  pair [2], pair_held [2];
  logic [11:0] lane_bits [2];
  logic [11:0] lane_loaded [2];
  logic [3:0]  fill;
  logic [3:0]  lane_out [2];

  // An empty queue means the port is held, so training goes out. A frame
  // still open on the wire when its port is reset is first closed with a
  // K_ABORT pair, because the queue that held its end is cleared. The queue
  // only runs short after a port reset, which also clears queue_open.
  logic       frame_open, frame_open_next;
  logic [9:0] queued [2];

  // A reset of the transmit side can move the bit phase of the lanes, and a
  // modulator still locked to the old phase may read training as data. Every
  // bit phase of 0x1FF is a code error, so 32 pairs of it come first and make
  // the modulator drop back to training.
  localparam logic [8:0] K_BREAK = 9'h1FF;
  logic [5:0] break_left;
  logic       breaking;

  always_ff @(posedge tx_sclk or posedge gear_rst)
    if (gear_rst) begin
      break_left <= 6'd32;
      breaking   <= 1'b1;
    end else if (pair_take && breaking) begin
      break_left <= break_left - 6'd1;
      breaking   <= break_left != 6'd1;
    end

  // A pair is taken when fewer than 4 bits remain, never in two clocks in a
  // row, and the clock before a take has 4 to 7 bits. The pair is chosen and
  // popped in that clock into pair_held, so the lane shift starts at flops.
  // The first take after tx_rst sends the reset value, the first K_BREAK.
  // The take and load flags are registered from the next fill.
  logic [3:0] fill_next;
  assign fill_next = (pair_take ? fill + 4'd9 : fill) - 4'd4;

  always_comb begin
    queued[0] = queue[{pair_rd, 1'b0}];
    queued[1] = queue[{pair_rd, 1'b1}];
    if (breaking) begin
      pair[0] = K_BREAK;
      pair[1] = K_BREAK;
    end else if (queue_count >= 4'd2) begin
      pair[0] = queued[0][8:0];
      pair[1] = queued[1][8:0];
    end else if (frame_open) begin
      pair[0] = K_ABORT;
      pair[1] = K_IDLE;
    end else begin
      pair[0] = (framer == TRAIN) ? K_TRAIN : K_IDLE;
      pair[1] = (framer == TRAIN) ? K_TRAIN : K_IDLE;
    end
    frame_open_next = queue_count >= 4'd2 && queued[1][9];
    for (int l = 0; l < 2; l++)
      lane_loaded[l] = pair_take ? lane_bits[l] | (12'(pair_held[l]) << (2'd3 - fill[1:0])) : lane_bits[l];
  end

  always_ff @(posedge tx_sclk or posedge gear_rst)
    if (gear_rst) begin
      fill       <= '0;
      pair_take  <= 1'b1;
      pair_load  <= 1'b0;
      frame_open <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        pair_held[l] <= K_BREAK;
        lane_bits[l] <= '0;
        lane_out[l]  <= '0;
      end
    end else begin
      fill      <= fill_next;
      pair_take <= fill_next < 4'd4;
      pair_load <= fill_next[3:2] == 2'b01;
      if (pair_load) frame_open <= frame_open_next;
      for (int l = 0; l < 2; l++) begin
        if (pair_load) pair_held[l] <= pair[l];
        lane_bits[l] <= {lane_loaded[l][7:0], 4'd0};
        lane_out[l]  <= lane_loaded[l][11:8];
      end
    end

`ifndef SYNTHESIS
  always @(posedge tx_sclk)
    if (pair_take != (fill < 4'd4) || pair_load != (fill[3:2] == 2'b01) || breaking != (break_left != 6'd0))
      $error("downlink_tx: gearbox flags %0b %0b %0b at fill %0d, break %0d",
             pair_take, pair_load, breaking, fill, break_left);
`endif

  // ==========================================================================
  // Output cells
  // ==========================================================================
  ODDRX2F u_oddr_clk (
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (gear_rst),
    .D3 (1'b0), .D2 (1'b1), .D1 (1'b0), .D0 (1'b1), .Q (pad_clk)
  );
  ODDRX2F u_oddr_data0 (
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (gear_rst),
    .D3 (lane_out[0][0]), .D2 (lane_out[0][1]), .D1 (lane_out[0][2]), .D0 (lane_out[0][3]),
    .Q (pad_data0)
  );
  ODDRX2F u_oddr_data1 (
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (gear_rst),
    .D3 (lane_out[1][0]), .D2 (lane_out[1][1]), .D1 (lane_out[1][2]), .D0 (lane_out[1][3]),
    .Q (pad_data1)
  );

  // registered, because it crosses into core_clk
  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) status <= '0;
    else        status <= {framer == TRAIN, &credit_seen, far_locked, line_live, state == UP};

endmodule
