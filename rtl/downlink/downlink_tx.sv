// ============================================================================
// downlink_tx.sv — per-port framer, gearbox, output cells and credit receiver
// ============================================================================

module downlink_tx (
  input  logic        tx_sclk,
  input  logic        tx_eclk,
  input  logic        tx_rst,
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
  logic        status_msg, credit_msg, listening;

  assign status_msg = msg_valid && msg_type == MSG_STATUS && msg_index == 4'd0;
  assign credit_msg = msg_valid && msg_type == MSG_CREDIT && msg_index < 4'd4;
  assign held_off   = hold_time != 11'(HOLD_OFF);
  assign listening  = state == RUNNING || state == UP;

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
    end else begin
      if (!line_active)                        active_time <= '0;
      else if (active_time != 7'(RETURN_TIME)) active_time <= active_time + 7'd1;

      if (state == TRAINING && held_off) hold_time <= hold_time + 11'd1;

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
          far_locked  <= 1'b0;
          far_ready   <= 1'b0;
          credit_seen <= '0;
          if (active_time == 7'(RETURN_TIME) && !core_hold && core_down_seen) begin
            state       <= TRAINING;
            tx_port_rst <= 1'b0;
          end
        end
        TRAINING:
          if (!line_active) begin
            state       <= DOWN;
            tx_port_rst <= 1'b1;
          end else if (!held_off && status_msg && msg_value[1:0] == 2'b01) begin
            state      <= RUNNING;
            far_locked <= 1'b1;
          end
        default:
          if (!line_active || (status_msg && !msg_value[0])) begin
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

  // ==========================================================================
  // FIFO prefetch
  // ==========================================================================
  logic [40:0] record;
  logic        record_ready, record_pending, record_take;
  logic        record_data;
  logic [67:0] words [2];
  logic [67:0] head_word;
  logic [1:0]  word_count;
  logic        word_head, word_tail;
  logic        word_pending, word_take;

  // two-word ring, so taking a word moves a pointer and no data
  assign head_word = words[word_head];

  // A record is released at its K_SOF and the frame keeps the two flags it
  // needs later, so the next record is read during the frame and can start
  // right after the K_EOF.
  assign meta_rd_en = !record_ready && !record_pending && !meta_rd_empty;
  assign data_rd_en = 2'(word_count) + 2'(word_pending) < 2'd2 && !data_rd_empty;

  always_ff @(posedge tx_sclk or posedge tx_port_rst)
    if (tx_port_rst) begin
      record         <= '0;
      record_ready   <= 1'b0;
      record_data    <= 1'b0;
      record_pending <= 1'b0;
      word_count     <= '0;
      word_pending   <= 1'b0;
      word_head      <= 1'b0;
      word_tail      <= 1'b0;
      words[0]       <= '0;
      words[1]       <= '0;
    end else begin
      record_pending <= meta_rd_en;
      if (meta_rd_valid) begin
        record       <= meta_rd_data;
        record_ready <= 1'b1;
        record_data  <= !meta_rd_data[40] && !meta_rd_data[39];
      end else if (record_take) begin
        record_ready <= 1'b0;
        record_data  <= 1'b0;
      end

      word_pending <= data_rd_en;
      if (data_rd_valid) begin
        words[word_tail] <= data_rd_data;
        word_tail        <= ~word_tail;
      end
      if (word_take) word_head <= ~word_head;
      word_count <= word_count + 2'(data_rd_valid) - 2'(word_take);
    end

  // record fields
  logic        rec_abort, rec_nodata, rec_push;
  logic [1:0]  rec_beam, rec_proto;
  logic [19:0] rec_label;
  logic [2:0]  rec_class;
  logic [10:0] rec_length;
  assign {rec_abort, rec_nodata, rec_beam, rec_proto, rec_push, rec_label, rec_class, rec_length}
         = record;

  // ==========================================================================
  // Framer, one symbol per clock into the pair queue
  // ==========================================================================
  typedef enum logic [2:0] {TRAIN, ALIGN, IDLE, FRAME, SYNC, DRAIN} framer_t;
  typedef enum logic [2:0] {PART_LABEL, PART_DATA, PART_GAP, PART_CRC, PART_END} part_t;

  localparam int ALIGN_PAIRS   = 16;
  localparam int ALIGN_PERIOD  = 4096;
  localparam int SYNC_FRAMES   = 16;
  localparam int SYNC_IDLE     = 256;

  framer_t     framer;
  part_t       part;
  logic [5:0]  align_left;
  logic [1:0]  part_index;
  logic [31:0] crc;
  logic        odd;
  logic        pad;
  logic [12:0] pairs_since_align;
  logic [4:0]  frames_since_sync;
  logic [8:0]  idle_since_sync;
  logic [1:0]  sync_beam;
  logic [15:0] sync_count;
  logic [7:0]  sync_crc, sync_crc_held;
  logic [15:0] sent [4];

  // Byte sources are shift registers, so the symbol choice never indexes a
  // word. The packet word, the label and the CRC tail each shift a byte out.
  logic [63:0] current;
  logic [3:0]  current_left;
  logic        current_eop;
  logic [31:0] label_shift;
  logic [23:0] crc_tail;

  logic [8:0]  queue [8];
  logic [3:0]  queue_count, level;
  logic [2:0]  queue_wr, queue_rd;
  logic        pair_take, pair_pop;

  logic       emit;
  logic [8:0] emit_sym;
  logic       room;
  logic [3:0] level_next;

  logic       word_ready, current_ready, current_last, data_last;
  logic [3:0] word_bytes;
  assign word_ready    = word_count != 0;
  assign word_bytes    = (head_word[67] && head_word[66:64] != 3'd0) ? {1'b0, head_word[66:64]} : 4'd8;
  assign current_ready = current_left != 4'd0;
  assign current_last  = current_left == 4'd1;

  logic [7:0]  sof_byte, crc_byte;
  logic        align_due, sync_due, frame_ready, data_frame;
  logic        frame_abort, frame_nodata, frame_data;
  assign sof_byte    = {K_SOF[7:4], rec_beam, rec_push ? PROTO_MPLS : rec_proto};
  assign crc_byte    = (part_index == 2'd0) ? ~crc[7:0] : crc_tail[7:0];
  assign align_due   = pairs_since_align >= 13'(ALIGN_PERIOD);
  assign sync_due    = frames_since_sync >= 5'(SYNC_FRAMES) || idle_since_sync >= 9'(SYNC_IDLE);
  assign data_frame  = !rec_nodata && !rec_abort;
  assign frame_data  = !frame_nodata && !frame_abort;
  assign frame_ready = far_ready && record_ready && (!data_frame || word_ready);

  link_crc8 u_sync_crc (.data ({K_SYNC[7:2], sync_beam, sync_count}), .crc (sync_crc));

  // The CRC takes each byte a clock after it is sent, which keeps the byte
  // select out of the CRC path. One idle clock before the CRC bytes covers it.
  logic [7:0]  crc_data, crc_byte_sent;
  logic        crc_feed, crc_first, crc_feed_sent, crc_first_sent;
  logic [31:0] crc_next;
  link_crc32 u_crc (
    .crc_in  (crc_first_sent ? 32'hFFFF_FFFF : crc),
    .data    (crc_byte_sent),
    .crc_out (crc_next)
  );

  // The word take drives the load enable of the whole packet word, so it is
  // formed flat from flags that were decided a clock ahead (room, a record
  // with data, the last byte of a word that is not the end) and kept apart
  // from the symbol choice.
  logic take_start, take_next, take_drain, load_word;
  assign take_start = framer == IDLE && !pad && !align_due && !sync_due && far_ready && record_data && word_ready;
  assign take_next  = framer == FRAME && part == PART_DATA && data_last && word_ready;
  assign take_drain = framer == DRAIN && word_ready;
  assign load_word  = room && (take_start || take_next);
  assign word_take  = load_word || (room && take_drain);

  always_comb begin
    emit        = 1'b0;
    emit_sym    = K_IDLE;
    crc_data    = current[63:56];
    crc_feed    = 1'b0;
    crc_first   = 1'b0;
    record_take = 1'b0;
    if (room)
      case (framer)
        TRAIN: begin
          emit     = 1'b1;
          emit_sym = K_TRAIN;
        end
        ALIGN: begin
          emit     = 1'b1;
          emit_sym = K_ALIGN;
        end
        IDLE: begin
          emit = 1'b1;
          if (pad)                        emit_sym = K_IDLE;
          else if (align_due && !odd)     emit_sym = K_ALIGN;
          else if (align_due)             emit_sym = K_IDLE;
          else if (sync_due)              emit_sym = {K_SYNC[8:2], sync_beam};
          else if (frame_ready) begin
            emit_sym    = {1'b1, sof_byte};
            crc_data    = sof_byte;
            crc_feed    = 1'b1;
            crc_first   = 1'b1;
            record_take = 1'b1;
          end
        end
        FRAME: begin
          emit = 1'b1;
          case (part)
            PART_LABEL: begin
              emit_sym = {1'b0, label_shift[31:24]};
              crc_data = label_shift[31:24];
              crc_feed = 1'b1;
            end
            PART_DATA:
              if (current_ready) begin
                emit_sym  = {1'b0, current[63:56]};
                crc_feed  = 1'b1;
              end else begin
                emit_sym = K_ABORT;
              end
            PART_GAP:
              emit = 1'b0;
            PART_CRC:
              emit_sym = {1'b0, crc_byte};
            default:
              emit_sym = frame_data ? K_EOF : K_ABORT;
          endcase
        end
        SYNC: begin
          emit     = 1'b1;
          emit_sym = {1'b0, (part_index == 2'd1) ? sync_count[15:8]
                          : (part_index == 2'd2) ? sync_count[7:0] : sync_crc_held};
        end
        default: begin
          emit     = 1'b1;
          emit_sym = K_IDLE;
        end
      endcase
  end

  always_ff @(posedge tx_sclk or posedge tx_port_rst)
    if (tx_port_rst) begin
      framer            <= TRAIN;
      part              <= PART_LABEL;
      align_left        <= '0;
      part_index        <= '0;
      crc               <= '1;
      crc_feed_sent     <= 1'b0;
      crc_first_sent    <= 1'b0;
      crc_byte_sent     <= '0;
      crc_tail          <= '0;
      odd               <= 1'b0;
      pad               <= 1'b0;
      pairs_since_align <= '0;
      frames_since_sync <= '0;
      idle_since_sync   <= '0;
      sync_beam         <= '0;
      sync_count        <= '0;
      sync_crc_held     <= '0;
      current           <= '0;
      current_left      <= '0;
      current_eop       <= 1'b0;
      data_last         <= 1'b0;
      label_shift       <= '0;
      frame_abort       <= 1'b0;
      frame_nodata      <= 1'b0;
      for (int b = 0; b < 4; b++) sent[b] <= '0;
    end else begin
      if (emit) odd <= ~odd;

      crc_feed_sent  <= emit && crc_feed;
      crc_first_sent <= emit && crc_first;
      crc_byte_sent  <= crc_data;
      sync_crc_held  <= sync_crc;
      if (crc_feed_sent) crc <= crc_next;
      if (framer == FRAME && part == PART_GAP) part <= PART_CRC;
      if (pair_take && pairs_since_align != 13'h1FFF) pairs_since_align <= pairs_since_align + 13'd1;

      // packet word, loaded whole and shifted a byte per symbol
      if (load_word) begin
        current      <= head_word[63:0];
        current_left <= word_bytes;
        current_eop  <= head_word[67];
        data_last    <= word_bytes == 4'd1 && !head_word[67];
      end else if (room && framer == FRAME && part == PART_DATA && current_ready) begin
        current      <= {current[55:0], 8'd0};
        current_left <= current_left - 4'd1;
        data_last    <= current_left == 4'd2 && !current_eop;
      end

      if (emit)
        case (framer)
          TRAIN:
            if (listening && odd) begin
              framer     <= ALIGN;
              align_left <= 6'(2 * ALIGN_PAIRS - 1);
            end
          ALIGN: begin
            align_left <= align_left - 6'd1;
            if (align_left == 6'd0) begin
              framer            <= IDLE;
              pairs_since_align <= '0;
            end
          end
          IDLE:
            if (pad) begin
              pad <= 1'b0;
            end else if (align_due && !odd) begin
              framer     <= ALIGN;
              align_left <= 6'd0;
            end else if (align_due) begin
              framer <= IDLE;
            end else if (sync_due) begin
              framer     <= SYNC;
              part_index <= 2'd1;
              sync_count <= sent[sync_beam];
            end else if (frame_ready) begin
              framer      <= FRAME;
              part        <= !data_frame ? PART_END : rec_push ? PART_LABEL : PART_DATA;
              part_index  <= '0;
              label_shift <= {rec_label, rec_class, 1'b1, 8'hFF};
              frame_abort  <= rec_abort;
              frame_nodata <= rec_nodata;
              if (!rec_nodata) sent[rec_beam] <= sent[rec_beam] + 16'(rec_length) + (rec_push ? 16'd4 : 16'd0);
              if (frames_since_sync != 5'(SYNC_FRAMES)) frames_since_sync <= frames_since_sync + 5'd1;
            end else if (idle_since_sync != 9'h1FF) begin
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
                if (!current_ready) begin
                  framer <= IDLE;
                end else if (current_last && current_eop) begin
                  part       <= PART_GAP;
                  part_index <= '0;
                end
              PART_CRC: begin
                part_index <= part_index + 2'd1;
                if (part_index == 2'd0) crc_tail <= ~crc[31:8];
                else                    crc_tail <= {8'd0, crc_tail[23:8]};
                if (part_index == 2'd3) part <= PART_END;
              end
              default: begin
                framer <= (frame_abort && !frame_nodata) ? DRAIN : IDLE;
                pad    <= !odd;
              end
            endcase
          SYNC: begin
            part_index <= part_index + 2'd1;
            if (part_index == 2'd3) begin
              framer            <= IDLE;
              sync_beam         <= sync_beam + 2'd1;
              frames_since_sync <= '0;
              idle_since_sync   <= '0;
            end
          end
          default:
            if (word_take && head_word[67]) framer <= IDLE;
        endcase
    end

  // ==========================================================================
  // Pair queue and 9-to-4 gearbox
  // ==========================================================================
  // A symbol is staged in a register before the queue, which takes the RAM
  // write out of the symbol choice. The level counts the staged symbol, and
  // six places cover the two clocks from choice to read.
  logic       staged;
  logic [8:0] staged_sym;

  assign pair_pop   = pair_take && queue_count >= 4'd2;
  assign level_next = level + 4'(emit) - (pair_pop ? 4'd2 : 4'd0);

  // room is registered from the next level, so it leaves a flop
  always_ff @(posedge tx_sclk or posedge tx_port_rst)
    if (tx_port_rst) begin
      staged      <= 1'b0;
      staged_sym  <= K_IDLE;
      queue_count <= '0;
      level       <= '0;
      room        <= 1'b1;
      queue_wr    <= '0;
      queue_rd    <= '0;
    end else begin
      staged     <= emit;
      staged_sym <= emit_sym;
      if (staged)   queue_wr <= queue_wr + 3'd1;
      if (pair_pop) queue_rd <= queue_rd + 3'd2;
      queue_count <= queue_count + 4'(staged) - (pair_pop ? 4'd2 : 4'd0);
      level       <= level_next;
      room        <= level_next < 4'd6;
    end

  always_ff @(posedge tx_sclk) if (staged) queue[queue_wr] <= staged_sym;

  logic [8:0]  pair [2];
  logic [11:0] lane_bits [2];
  logic [11:0] lane_loaded [2];
  logic [3:0]  fill;
  logic [3:0]  lane_out [2];

  // An empty queue means the port is held, so training goes out. A frame
  // still open on the wire when its port is reset is first closed with a
  // K_ABORT pair, because the queue that held its end is cleared.
  logic frame_open, frame_open_next;

  function automatic logic open_after(input logic open, input logic [8:0] symbol);
    if (symbol[8:4] == K_SOF[8:4])                 return 1'b1;
    else if (symbol == K_EOF || symbol == K_ABORT) return 1'b0;
    else                                           return open;
  endfunction

  always_comb begin
    pair_take = fill < 4'd4;
    if (queue_count >= 4'd2) begin
      pair[0] = queue[queue_rd];
      pair[1] = queue[queue_rd + 3'd1];
    end else if (frame_open) begin
      pair[0] = K_ABORT;
      pair[1] = K_IDLE;
    end else begin
      pair[0] = (framer == TRAIN) ? K_TRAIN : K_IDLE;
      pair[1] = (framer == TRAIN) ? K_TRAIN : K_IDLE;
    end
    frame_open_next = open_after(open_after(frame_open, pair[0]), pair[1]);
    for (int l = 0; l < 2; l++)
      lane_loaded[l] = pair_take ? lane_bits[l] | (12'(pair[l]) << (4'd3 - fill)) : lane_bits[l];
  end

  always_ff @(posedge tx_sclk or posedge tx_rst)
    if (tx_rst) begin
      fill       <= '0;
      frame_open <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        lane_bits[l] <= '0;
        lane_out[l]  <= '0;
      end
    end else begin
      fill <= (pair_take ? fill + 4'd9 : fill) - 4'd4;
      if (pair_take) frame_open <= frame_open_next;
      for (int l = 0; l < 2; l++) begin
        lane_bits[l] <= {lane_loaded[l][7:0], 4'd0};
        lane_out[l]  <= lane_loaded[l][11:8];
      end
    end

  // ==========================================================================
  // Output cells
  // ==========================================================================
  ODDRX2F u_oddr_clk (
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (tx_rst),
    .D3 (1'b0), .D2 (1'b1), .D1 (1'b0), .D0 (1'b1), .Q (pad_clk)
  );
  ODDRX2F u_oddr_data0 (
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (tx_rst),
    .D3 (lane_out[0][0]), .D2 (lane_out[0][1]), .D1 (lane_out[0][2]), .D0 (lane_out[0][3]),
    .Q (pad_data0)
  );
  ODDRX2F u_oddr_data1 (
    .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (tx_rst),
    .D3 (lane_out[1][0]), .D2 (lane_out[1][1]), .D1 (lane_out[1][2]), .D0 (lane_out[1][3]),
    .Q (pad_data1)
  );

  assign status = {framer == TRAIN, &credit_seen, far_locked, line_active, state == UP};

endmodule
