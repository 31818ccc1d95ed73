// ============================================================================
// uplink_rx.sv — uplink lane alignment, deframing and CRC check
// ============================================================================

module uplink_rx (
  input  logic        clear,
  input  logic        pad_clk,
  input  logic        pad_data0,
  input  logic        pad_data1,
  output logic        pad_credit,

  // controls from the core_clk monitor
  input  logic        hold,
  input  logic        eclk_stop,
  input  logic        div_rst,

  // port clock and clear
  output logic        rx_sclk,
  output logic        rx_clear,
  output logic        clock_toggle,

  // frame buffer write side
  output logic        buf_we,
  output logic [8:0]  buf_addr,
  output logic [71:0] buf_data,
  output logic        len_we,
  output logic [1:0]  len_index,
  output logic [10:0] len_data,
  output logic [9:0]  frames_gray,
  output logic        writer_ready,
  input  logic [9:0]  reader_gray,
  input  logic [9:0]  reader_frames_gray,

  // status and counter events
  output logic [3:0]  status,
  output logic [6:0]  count_up
);

  import router_pkg::*;

  localparam int SETTLE = 15;

  function automatic logic [9:0] to_gray_rx(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit is its own reduction, so synthesis builds trees and no chain
  function automatic logic [9:0] to_binary_rx(input logic [9:0] g);
    logic [9:0] b;
    for (int i = 0; i < 10; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // ==========================================================================
  // I/O cells
  // ==========================================================================
  logic       rx_eclk;
  logic       rx_rst;
  logic       data0_delayed, data1_delayed;
  logic [3:0] lane_bits [2];

  ECLKSYNCB u_eclksync (.ECLKI (pad_clk), .STOP (eclk_stop), .ECLKO (rx_eclk));

  CLKDIVF #(.DIV ("2.0")) u_clkdiv (
    .CLKI (rx_eclk), .RST (div_rst), .ALIGNWD (1'b0), .CDIVX (rx_sclk)
  );

  // The demodulator centres its clock on the data. The centred-mode delay
  // matches each lane to the edge clock insertion, so the centring holds.
  DELAYG #(.DEL_MODE ("ECLK_CENTERED")) u_delay0 (.A (pad_data0), .Z (data0_delayed));
  DELAYG #(.DEL_MODE ("ECLK_CENTERED")) u_delay1 (.A (pad_data1), .Z (data1_delayed));

  IDDRX2F u_iddr0 (
    .D (data0_delayed), .SCLK (rx_sclk), .ECLK (rx_eclk), .RST (rx_rst), .ALIGNWD (1'b0),
    .Q3 (lane_bits[0][3]), .Q2 (lane_bits[0][2]), .Q1 (lane_bits[0][1]), .Q0 (lane_bits[0][0])
  );
  IDDRX2F u_iddr1 (
    .D (data1_delayed), .SCLK (rx_sclk), .ECLK (rx_eclk), .RST (rx_rst), .ALIGNWD (1'b0),
    .Q3 (lane_bits[1][3]), .Q2 (lane_bits[1][2]), .Q1 (lane_bits[1][1]), .Q0 (lane_bits[1][0])
  );

  // ==========================================================================
  // Clocking and reset
  // ==========================================================================
  // Pointers and counters take rx_clear, the power-on clear released on
  // rx_sclk. rx_rst adds the port hold.
  sync_reset u_clear_sync (.clk (rx_sclk), .rst_in (clear), .rst_out (rx_clear));
  sync_reset u_rst (.clk (rx_sclk), .rst_in (hold || clear), .rst_out (rx_rst));

  // kept out of rx_rst so the monitor sees the clock while the port is held
  always_ff @(posedge rx_sclk or posedge rx_clear)
    if (rx_clear) clock_toggle <= 1'b0;
    else       clock_toggle <= ~clock_toggle;

  // ==========================================================================
  // Lanes and pairing
  // ==========================================================================
  logic       retrain, retrain_held;
  logic [1:0] lane_valid, lane_locked;
  logic [8:0] lane_sym [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    link_lane_rx u_lane (
      .clk       (rx_sclk),
      .rst       (rx_rst),
      .bits      (lane_bits[l]),
      .retrain   (retrain_held),
      .sym_valid (lane_valid[l]),
      .sym       (lane_sym[l]),
      .locked    (lane_locked[l])
    );
  end

  // lane skew FIFOs, eight symbols each
  // one distributed RAM per lane, symbol and class bits side by side
  logic [15:0] skew_lane0 [8];
  logic [15:0] skew_lane1 [8];
  logic [3:0] skew_wr [2], skew_rd [2];
  logic [1:0] skew_empty, skew_full, skew_pop;
  logic [8:0] head [2];
  logic [6:0] head_kind [2];
  logic       paired, pair_valid;
  logic [8:0] pair_sym [2];

  always_comb
    for (int l = 0; l < 2; l++)
      {head_kind[l], head[l]} = (l == 0) ? skew_lane0[skew_rd[0][2:0]] : skew_lane1[skew_rd[1][2:0]];

  // Pairing decisions are registered and carried out a clock later, and no
  // decision is taken in that clock. A lane delivers 4/9 symbol per clock,
  // so one pop every other clock still keeps up while the lanes hunt for
  // K_ALIGN, and a pair never left more often than that. The pairing sees
  // the lane lock a clock late (pair_locked), which only delays a flush by
  // one pair of symbols that were received in lock.
  // The kept nets stay LUT outputs of their own. Without them synthesis
  // folds the flush terms behind the LUT RAM read, several levels deep.
  (* keep *) logic flush, busy, heads_ready;
  logic both_locked, pair_locked, align0, align1;
  logic [1:0] pop_decided;
  logic       pair_decided, retrain_decided, found_decided, lost_decided;
  assign both_locked = &lane_locked;
  assign heads_ready = !skew_empty[0] && !skew_empty[1];
  assign align0      = head_kind[0][0];
  assign align1      = head_kind[1][0];
  assign flush       = !pair_locked || retrain || |skew_full;
  assign busy        = |skew_pop;

  // empty and full are registered from the next pointers
  logic [3:0] skew_wr_next [2], skew_rd_next [2];
  always_comb
    for (int l = 0; l < 2; l++) begin
      skew_wr_next[l] = skew_wr[l] + 4'(lane_valid[l]);
      skew_rd_next[l] = flush ? skew_wr[l] : skew_rd[l] + 4'(skew_pop[l]);
    end

  always_comb begin
    pop_decided     = 2'b00;
    pair_decided    = 1'b0;
    retrain_decided = 1'b0;
    found_decided   = 1'b0;
    lost_decided    = 1'b0;
    if (flush || busy) begin
      pop_decided = 2'b00;
    end else if (!paired) begin
      pop_decided[0] = !skew_empty[0] && !align0;
      pop_decided[1] = !skew_empty[1] && !align1;
      if (heads_ready && align0 && align1) begin
        pop_decided   = 2'b11;
        found_decided = 1'b1;
      end
    end else if (heads_ready) begin
      if (head_kind[0][1] || head_kind[1][1]) retrain_decided = 1'b1;
      else if (align0 == align1) begin
        pop_decided  = 2'b11;
        pair_decided = !align0;
      end else begin
        lost_decided = 1'b1;
      end
    end
  end

  assign pair_sym[0] = head[0];
  assign pair_sym[1] = head[1];

  logic found, lost;
  always_ff @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst) begin
      paired       <= 1'b0;
      pair_locked  <= 1'b0;
      skew_pop     <= '0;
      pair_valid   <= 1'b0;
      retrain      <= 1'b0;
      found        <= 1'b0;
      lost         <= 1'b0;
      retrain_held <= 1'b0;
      skew_empty   <= 2'b11;
      skew_full    <= 2'b00;
      for (int l = 0; l < 2; l++) begin
        skew_wr[l] <= '0;
        skew_rd[l] <= '0;
      end
    end else begin
      pair_locked  <= both_locked;
      skew_pop     <= pop_decided;
      pair_valid   <= pair_decided;
      retrain      <= retrain_decided;
      found        <= found_decided;
      lost         <= lost_decided;
      retrain_held <= retrain;

      // The write side never waits for the pairing decode. A symbol written
      // in the clock of a restart stays behind and is dropped or paired as
      // if it had arrived a clock later.
      for (int l = 0; l < 2; l++) begin
        skew_wr[l]    <= skew_wr_next[l];
        skew_rd[l]    <= skew_rd_next[l];
        skew_empty[l] <= skew_wr_next[l] == skew_rd_next[l];
        skew_full[l]  <= skew_wr_next[l] == {~skew_rd_next[l][3], skew_rd_next[l][2:0]};
      end

      if (flush)      paired <= 1'b0;
      else if (found) paired <= 1'b1;
      else if (lost)  paired <= 1'b0;
    end

  // Symbols are classed on the way in, so neither the pairing nor the
  // deframer decodes a symbol value
  function automatic logic [6:0] kind_of(input logic [8:0] s);
    return {s[8:2] == K_SYNC[8:2], s == K_ABORT, s == K_EOF, s[8:4] == K_SOF[8:4], !s[8],
            s == K_TRAIN, s == K_ALIGN};
  endfunction

  always_ff @(posedge rx_sclk) if (lane_valid[0]) skew_lane0[skew_wr[0][2:0]] <= {kind_of(lane_sym[0]), lane_sym[0]};
  always_ff @(posedge rx_sclk) if (lane_valid[1]) skew_lane1[skew_wr[1][2:0]] <= {kind_of(lane_sym[1]), lane_sym[1]};

  // pairs to one symbol per clock, lane 0 first
  logic       sym_valid, second_valid;
  logic [7:0] sym, second;
  logic [4:0] sym_kind, second_kind;

  always_ff @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst) begin
      sym_valid    <= 1'b0;
      second_valid <= 1'b0;
      sym          <= '0;
      second       <= '0;
      sym_kind     <= '0;
      second_kind  <= '0;
    end else if (pair_valid) begin
      sym_valid    <= 1'b1;
      sym          <= pair_sym[0][7:0];
      sym_kind     <= head_kind[0][6:2];
      second_valid <= 1'b1;
      second       <= pair_sym[1][7:0];
      second_kind  <= head_kind[1][6:2];
    end else begin
      sym_valid    <= second_valid;
      sym          <= second;
      sym_kind     <= second_kind;
      second_valid <= 1'b0;
    end

  // ==========================================================================
  // Deframer
  // ==========================================================================
  localparam logic [2:0] BAD_NONE     = 3'd0;
  localparam logic [2:0] BAD_CRC      = 3'd1;
  localparam logic [2:0] BAD_CODE     = 3'd2;
  localparam logic [2:0] BAD_ABORT    = 3'd3;
  localparam logic [2:0] BAD_OVERSIZE = 3'd4;
  localparam logic [2:0] BAD_OVERFLOW = 3'd5;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // symbol classes
  logic is_data, is_sof, is_eof, is_abort, is_sync;
  assign {is_sync, is_abort, is_eof, is_sof, is_data} = sym_kind;

  // --------------------------------------------------------------------------
  // Symbol decode
  // --------------------------------------------------------------------------
  // The decode keeps the frame mode, the CRC delay line and the message
  // bytes, and hands the writer one registered operation per symbol. Space,
  // length and error state stay with the writer, so none of its registers
  // feeds back into the decode.
  logic        in_frame, in_sync;
  logic [1:0]  sync_step;
  logic [7:0]  sync_byte;
  logic [15:0] sync_count;
  logic [7:0]  sync_crc, sync_crc_held;
  logic [31:0] delay_line;
  logic [2:0]  delay_count;

  link_crc8 u_crc8 (.data ({sync_byte, sync_count}), .crc (sync_crc));

  // The mode is one-hot (in_frame, in_sync, or neither). A control symbol
  // ends a frame or a message, and a K_SOF or K_SYNC then opens the next.
  logic cut, take_sym, frame_byte, frame_end, frame_bad, frame_open;
  logic sync_open, sync_byte_in, sync_done;
  assign cut          = in_frame && !paired;
  assign take_sym     = sym_valid && writer_ready;
  assign frame_byte   = in_frame && paired && take_sym && is_data;
  assign frame_end    = in_frame && paired && take_sym && is_eof;
  assign frame_bad    = in_frame && paired && take_sym && !is_data && !is_eof;
  assign frame_open   = !cut && take_sym && is_sof;
  assign sync_open    = take_sym && is_sync;
  assign sync_byte_in = in_sync && take_sym && is_data;
  assign sync_done    = sync_byte_in && sync_step == 2'd3;

  // operations for the writer
  logic       op_start, op_bad, op_abort, op_byte, op_store, op_end, op_sync;
  logic [7:0] op_value, op_stored;

  always_ff @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst) begin
      in_frame      <= 1'b0;
      in_sync       <= 1'b0;
      sync_step     <= '0;
      sync_byte     <= '0;
      sync_count    <= '0;
      sync_crc_held <= '0;
      delay_count   <= '0;
      op_start      <= 1'b0;
      op_bad        <= 1'b0;
      op_abort      <= 1'b0;
      op_byte       <= 1'b0;
      op_store      <= 1'b0;
      op_end        <= 1'b0;
      op_sync       <= 1'b0;
    end else begin
      op_start  <= frame_open;
      op_bad    <= cut || frame_bad;
      op_abort  <= frame_bad && is_abort;
      op_byte   <= frame_byte;
      op_store  <= frame_byte && delay_count == 3'd4;
      op_end    <= frame_end;
      op_sync   <= sync_done;

      // the message bytes settle a clock before its check byte arrives
      sync_crc_held <= sync_crc;

      in_frame <= frame_open || (in_frame && paired && !(take_sym && !is_data));
      in_sync  <= sync_open || (in_sync && !(take_sym && (!is_data || sync_step == 2'd3)));

      // packet bytes leave the delay line once the CRC can no longer claim them
      if (frame_open)
        delay_count <= '0;
      else if (frame_byte && delay_count != 3'd4)
        delay_count <= delay_count + 3'd1;

      // sent-count message
      if (sync_open) begin
        sync_step <= 2'd1;
        sync_byte <= sym;
      end else if (sync_byte_in) begin
        sync_step <= sync_step + 2'd1;
        if (sync_step == 2'd1) sync_count[15:8] <= sym;
        if (sync_step == 2'd2) sync_count[7:0]  <= sym;
      end
    end

  // Operation values and the delay line take no reset, because they are
  // only read under an operation flag and a frame refills the line before
  // its first store.
  always_ff @(posedge rx_sclk) begin
    op_value  <= sym;
    op_stored <= delay_line[31:24];
    if (!frame_open && frame_byte) delay_line <= {delay_line[23:0], sym};
  end

  // --------------------------------------------------------------------------
  // Frame writer
  // --------------------------------------------------------------------------
  logic [10:0] packet_bytes;
  logic [31:0] crc;
  logic [63:0] word;
  logic [3:0]  word_count;
  logic [2:0]  bad;
  logic        clean, word_full;
  logic [3:0]  sof_byte;
  logic        header_pending;
  logic [10:0] header_length;
  logic [3:0]  header_sof;
  logic [8:0]  header_slot;
  logic        below_mtu, no_bytes, crc_match;
  logic        at_mtu;
  logic        store_ready, end_ready;
  logic        eof_pending, eof_ok;
  logic [2:0]  eof_reason;
  logic [9:0]  end_ptr;

  // pointers, never cleared by rx_rst
  logic [9:0]  write_ptr, commit_ptr, frames;
  logic [8:0]  header_ptr;
  logic [9:0]  reader_ptr, reader_bin, reader_used, reader_frames;
  logic        full, commit_full;
  logic [4:0]  settle;
  logic [15:0] freed;

  sync_bit #(.WIDTH (10)) u_reader_sync (
    .clk (rx_sclk), .rst (rx_clear), .d (reader_gray), .q (reader_ptr)
  );
  sync_bit #(.WIDTH (10)) u_reader_frames_sync (
    .clk (rx_sclk), .rst (rx_clear), .d (reader_frames_gray), .q (reader_frames)
  );

  logic [31:0] crc_step, crc_from_init;
  link_crc32 u_crc32    (.crc_in (crc),           .data (op_value), .crc_out (crc_step));
  link_crc32 u_crc_init (.crc_in (32'hFFFF_FFFF), .data (op_value), .crc_out (crc_from_init));

  // fill levels are kept in registers, so a space check is one bit
  logic space, space_at_commit;
  assign space           = !full;
  assign space_at_commit = !commit_full;

  // The verdict on a frame is taken a clock after its K_EOF, when the CRC
  // compare has had a register stage of its own. The next frame can start in
  // that clock, so the end pointer and header fields are held for it.
  logic       discard, start, store_byte, eof_now;
  logic [2:0] discard_reason;
  logic [7:0] store_value;
  logic       eof_fit, last_word, good_eof;

  assign start          = op_start;
  assign store_byte     = op_store;
  assign store_value    = op_stored;
  assign eof_now        = op_end;
  assign eof_fit        = end_ready && space;
  assign last_word      = eof_now && eof_fit;
  assign good_eof       = eof_pending && eof_ok && crc_match;
  assign discard        = op_bad || (eof_pending && !(eof_ok && crc_match));
  assign discard_reason = op_bad ? (op_abort ? BAD_ABORT : BAD_CODE) : eof_ok ? BAD_CRC : eof_reason;

  // clean (no discard reason yet) and word_full (eight bytes held) follow
  // bad and word_count in registers of their own. store_ready and end_ready
  // hold their products for the next operation, so a word store or a last
  // word is one gate from the operation bits.
  logic store_word;
  logic clean_next, below_mtu_next, no_bytes_next, word_full_next;
  assign store_word = store_byte && store_ready && space;

  // byte_open holds clean && below_mtu && !word_full as a one-hot of the
  // next byte position in the word, and store_ready holds the same terms
  // with word_full set. Both move with the operation alone.
  logic [7:0] byte_open, byte_open_next;
  always_comb begin
    byte_open_next = byte_open;
    if (start)
      byte_open_next = (discard ? space_at_commit : space) ? 8'd1 : 8'd0;
    else if (store_byte && store_ready)
      byte_open_next = space && !at_mtu ? 8'd2 : 8'd0;
    else if (store_byte)
      byte_open_next = at_mtu ? 8'd0 : {byte_open[6:0], 1'b0};
  end

  always_comb begin
    clean_next     = clean;
    below_mtu_next = below_mtu;
    no_bytes_next  = no_bytes;
    word_full_next = word_full;
    if (start) begin
      clean_next     = discard ? space_at_commit : space;
      below_mtu_next = 1'b1;
      no_bytes_next  = 1'b1;
      word_full_next = 1'b0;
    end else if (store_byte) begin
      // at the saturated count of 2047 below_mtu is already set again
      below_mtu_next = !at_mtu;
      no_bytes_next  = 1'b0;
    end
    if (store_byte && clean) begin
      if (!below_mtu)     clean_next     = 1'b0;
      else if (!word_full) word_full_next = word_count == 4'd7;
      else if (!space)    clean_next     = 1'b0;
      else                word_full_next = 1'b0;
    end
  end

  // Only words that the reader releases return credit. A discarded frame
  // frees nothing, and the next good sent-count message repairs its charge.
  logic        sync_good, repair, discarded;
  logic [2:0]  discarded_reason;
  logic        committed;
  logic        credit_restart;
  logic [9:0]  occupancy, reader_step;
  logic [15:0] freed_step;

  // Reader steps are registered before they are added, so freed trails the
  // reader by two clocks. The message and restart values are registered
  // against the reader position of that same clock and applied a clock
  // after the event, which keeps one adder on every path into freed.
  logic [9:0]  step_held;
  logic [15:0] sync_base, restart_base, freed_base;
  logic        sync_apply, restart_apply;
  assign sync_good   = op_sync && sync_crc_held == op_value;
  assign occupancy   = commit_ptr - reader_used;
  assign reader_step = reader_bin - reader_used;
  assign freed_base  = restart_apply ? restart_base : sync_apply ? sync_base : freed;
  assign freed_step  = freed_base + 16'(step_held);

  always_ff @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst) begin
      packet_bytes     <= '0;
      crc              <= '1;
      word_count       <= '0;
      bad              <= BAD_NONE;
      clean            <= 1'b1;
      word_full        <= 1'b0;
      sof_byte         <= '0;
      header_pending   <= 1'b0;
      header_length    <= '0;
      header_sof       <= '0;
      header_slot      <= '0;
      below_mtu        <= 1'b1;
      at_mtu           <= 1'b0;
      no_bytes         <= 1'b1;
      store_ready      <= 1'b0;
      byte_open        <= 8'd1;
      end_ready        <= 1'b0;
      crc_match        <= 1'b0;
      eof_pending      <= 1'b0;
      eof_ok           <= 1'b0;
      eof_reason       <= BAD_NONE;
      end_ptr          <= '0;
      settle           <= '0;
      writer_ready     <= 1'b0;
      freed            <= '0;
      repair           <= 1'b0;
      step_held        <= '0;
      sync_base        <= '0;
      restart_base     <= '0;
      sync_apply       <= 1'b0;
      restart_apply    <= 1'b1;
      discarded        <= 1'b0;
      discarded_reason <= BAD_NONE;
      committed        <= 1'b0;
      buf_we           <= 1'b0;
      len_we           <= 1'b0;
      len_index        <= '0;
      len_data         <= '0;
    end else begin
      len_we <= 1'b0;

      // restart: pointers come from the parked reader for SETTLE clocks
      if (!writer_ready) begin
        settle <= settle + 5'd1;
        if (settle == 5'(SETTLE)) writer_ready <= 1'b1;
      end

      // credit return
      discarded        <= discard;
      discarded_reason <= discard_reason;
      committed        <= good_eof;
      // committed frames still held count against the restarted credit
      step_held      <= reader_step;
      sync_base      <= sync_count - 16'(occupancy);
      restart_base   <= -16'(occupancy);
      sync_apply     <= sync_good && writer_ready;
      restart_apply  <= credit_restart;
      freed          <= freed_step;

      // An applied message changes freed exactly when its base differs from
      // freed, because both take the same reader step. The compare is made
      // on the registers before the step, so the repair count does not wait
      // for the adder.
      repair <= sync_apply && !restart_apply && sync_base != freed;

      // header slot written last, then the frame is committed
      buf_we <= header_pending || last_word || store_word;
      if (header_pending) begin
        len_we         <= 1'b1;
        len_index      <= frames[1:0];
        len_data       <= header_length;
      end

      crc_match      <= crc == CRC_RESIDUE;
      eof_pending    <= eof_now;
      header_pending <= good_eof;

      // at_mtu follows packet_bytes == MTU_IN - 1 in a register of its own,
      // so the store decision does not wait for an 11-bit compare
      if (start) begin
        sof_byte     <= op_value[3:0];
        crc          <= crc_from_init;
        packet_bytes <= '0;
        at_mtu       <= 1'b0;
        word_count   <= '0;
        bad          <= (discard ? space_at_commit : space) ? BAD_NONE : BAD_OVERFLOW;
      end else if (op_byte) begin
        crc <= crc_step;
        if (store_byte && packet_bytes != 11'h7FF) begin
          packet_bytes <= packet_bytes + 11'd1;
          at_mtu       <= packet_bytes == 11'(MTU_IN - 2);
        end
      end else if (eof_now) begin
        eof_ok        <= eof_fit;
        eof_reason    <= bad != BAD_NONE ? bad : no_bytes ? BAD_CODE : BAD_OVERFLOW;
        end_ptr       <= write_ptr + 10'd1;
        header_length <= packet_bytes;
        header_sof    <= sof_byte;
        header_slot   <= header_ptr;
      end

      clean       <= clean_next;
      below_mtu   <= below_mtu_next;
      no_bytes    <= no_bytes_next;
      word_full   <= word_full_next;
      store_ready <= clean_next && below_mtu_next && word_full_next;
      byte_open   <= byte_open_next;
      end_ready   <= clean_next && !no_bytes_next;

      if (store_byte && clean) begin
        if (!below_mtu) begin
          bad <= BAD_OVERSIZE;
        end else if (word_full) begin
          if (!space) bad <= BAD_OVERFLOW;
          else        word_count <= 4'd1;
        end else begin
          word_count <= word_count + 4'd1;
        end
      end
    end

  // A word byte is enabled by its bit of byte_open or by a store into a
  // full word, one gate from the operation. A store into a full word
  // starts the next word with zeros behind its first byte.
  always_ff @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst) word <= '0;
    else if (store_byte)
      for (int k = 0; k < 8; k++)
        if (byte_open[k] || (store_ready && space))
          word[63 - 8 * k -: 8] <= (k == 0 || !store_ready) ? store_value : 8'd0;

  // The write data and address are chosen from registers alone, and only
  // the enable waits for the operation. Neither takes a reset, because
  // buf_we is low until both have been loaded.
  always_ff @(posedge rx_sclk) begin
    buf_addr <= header_pending ? header_slot : write_ptr[8:0];
    buf_data <= header_pending ? {RX_FLAG_HEADER, 44'd0, header_sof, 5'd0, header_length}
                               : {1'b0, eof_now, 3'b000, eof_now ? word_count[2:0] : 3'b000, word};
  end

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
  always @(posedge rx_sclk) begin
    if (at_mtu != (packet_bytes == 11'(MTU_IN - 1)))
      $error("uplink_rx: at_mtu %0b against a count of %0d bytes", at_mtu, packet_bytes);
    if (store_ready != (clean && below_mtu && word_full))
      $error("uplink_rx: store_ready %0b against clean %0b, below_mtu %0b, word_full %0b",
             store_ready, clean, below_mtu, word_full);
    if (byte_open != ((clean && below_mtu && !word_full) ? 8'd1 << word_count[2:0] : 8'd0))
      $error("uplink_rx: byte_open %b against clean %0b, below_mtu %0b, word_full %0b, count %0d",
             byte_open, clean, below_mtu, word_full, word_count);
  end

  // repair against freed compared after the step
  logic        applied_check;
  logic [15:0] expected_check;
  always @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst) begin
      applied_check  <= 1'b0;
      expected_check <= '0;
    end else begin
      applied_check  <= sync_apply && !restart_apply;
      expected_check <= freed + 16'(step_held);
      if (repair != (applied_check && freed != expected_check))
        $error("uplink_rx: repair %0b against freed %h, expected %h", repair, freed, expected_check);
    end
`endif
`endif

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // Pointers take no rx_rst. A restarted writer reloads them from the parked
  // reader, so a runt edge on a failing clock can never expose a stale word.
  logic       commit_pending;
  logic [9:0] write_next;

  // The fill never exceeds 512 words and the reader never passes the commit
  // pointer, so a pointer is full exactly when bit 9 of its distance from the
  // reader is set, and one word on from it is full when bit 9 of its
  // distance from reader_back (one word behind the reader) is set. The
  // distances are subtractions on the carry chain against reader_used and
  // reader_back, which hold the same reader position. The credit count never
  // runs ahead of that position, so a word the far end had credit for is
  // never refused.
  logic [9:0] reader_back;
  // only bit 9 of each distance is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] write_distance, write_step_distance, commit_step_distance, end_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       full_write, full_write_step, full_commit, full_commit_step, full_end;
  assign write_distance       = write_ptr - reader_used;
  assign write_step_distance  = write_ptr - reader_back;
  assign commit_step_distance = commit_ptr - reader_back;
  assign end_distance         = end_ptr - reader_used;
  assign full_write           = write_distance[9];
  assign full_write_step      = write_step_distance[9];
  assign full_commit          = occupancy[9];
  assign full_commit_step     = commit_step_distance[9];
  assign full_end             = end_distance[9];

  // A discard takes the commit pointer, one word on when a frame starts in
  // the same clock. Otherwise a start, a word store or a last word steps the
  // write pointer when there is space. The decode issues one operation per
  // symbol, so a start never meets a store or an end.
  // The step decisions and both stepped pointers are kept nets, so that the
  // decode is not merged into the pointer multiplexer, which took seven LUT
  // levels without them.
  (* keep *) logic commit_step, write_step;
  assign commit_step = start && space_at_commit;
  assign write_step  = space && (start || (store_byte && store_ready) || (eof_now && end_ready));

  logic [1:0] pointer_pick;
  assign pointer_pick = {discard, discard ? commit_step : write_step};

  (* keep *) logic [9:0] commit_next, write_held_next;
  assign commit_next     = commit_step ? commit_ptr + 10'd1 : commit_ptr;
  assign write_held_next = write_step ? write_ptr + 10'd1 : write_ptr;
  assign write_next      = discard ? commit_next : write_held_next;

  logic full_next;
  always_comb
    case (pointer_pick)
      2'b11:   full_next = full_commit_step;
      2'b10:   full_next = full_commit;
      2'b01:   full_next = full_write_step;
      default: full_next = full_write;
    endcase

  // The Gray decode of the reader position is split over two registers, the
  // upper five bits first. The lower bits then decode from binary bit 5 and
  // their own Gray bits. The extra clock ages the fill tests and the credit
  // count alike.
  logic [9:0] reader_split;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] reader_upper, reader_lower;
  /* verilator lint_on UNUSEDSIGNAL */
  assign reader_upper = to_binary_rx(reader_ptr);
  assign reader_lower = to_binary_rx({4'd0, reader_split[5:0]});

  always_ff @(posedge rx_sclk or posedge rx_clear)
    if (rx_clear) begin
      write_ptr      <= '0;
      commit_ptr     <= '0;
      header_ptr     <= '0;
      frames         <= '0;
      frames_gray    <= '0;
      reader_split   <= '0;
      reader_bin     <= '0;
      reader_back    <= '1;
      reader_used    <= '0;
      full           <= 1'b0;
      commit_full    <= 1'b0;
      commit_pending <= 1'b0;
    end else if (!writer_ready) begin
      commit_pending <= 1'b0;
      reader_split   <= {reader_upper[9:5], reader_ptr[4:0]};
      reader_bin     <= {reader_split[9:5], reader_lower[4:0]};
      reader_back    <= reader_bin - 10'd1;
      write_ptr      <= reader_bin;
      commit_ptr     <= reader_bin;
      frames         <= to_binary_rx(reader_frames);
      frames_gray    <= reader_frames;
      reader_used    <= reader_bin;
      full           <= 1'b0;
      commit_full    <= 1'b0;
    end else begin
      reader_split <= {reader_upper[9:5], reader_ptr[4:0]};
      reader_bin   <= {reader_split[9:5], reader_lower[4:0]};
      reader_back  <= reader_bin - 10'd1;
      reader_used  <= reader_bin;
      write_ptr    <= write_next;
      full         <= full_next;
      commit_full  <= good_eof ? full_end : full_commit;

      if (start) header_ptr <= (discard ? commit_ptr[8:0] : write_ptr[8:0]);

      if (good_eof)       commit_ptr     <= end_ptr;
      if (header_pending) commit_pending <= 1'b1;

      // the count moves a clock after the header write, one step per frame
      if (commit_pending) begin
        commit_pending <= 1'b0;
        frames         <= frames + 10'd1;
        frames_gray    <= to_gray_rx(frames + 10'd1);
      end
    end

  // ==========================================================================
  // Counter events
  // ==========================================================================
  // one registered enable per counter keeps the decode off the clock enables
  always_ff @(posedge rx_sclk or posedge rx_clear)
    if (rx_clear) count_up <= '0;
    else begin
      count_up[0] <= writer_ready && committed;
      count_up[1] <= writer_ready && discarded && discarded_reason == BAD_CRC;
      count_up[2] <= writer_ready && discarded && discarded_reason == BAD_CODE;
      count_up[3] <= writer_ready && discarded && discarded_reason == BAD_ABORT;
      count_up[4] <= writer_ready && discarded && discarded_reason == BAD_OVERSIZE;
      count_up[5] <= writer_ready && discarded && discarded_reason == BAD_OVERFLOW;
      count_up[6] <= writer_ready && repair;
    end

  // ==========================================================================
  // Credit line and status
  // ==========================================================================
  logic        send_credit;
  logic        msg_take;
  logic        lanes_locked, port_ready;
  assign lanes_locked   = both_locked;
  assign port_ready     = paired && writer_ready;
  assign credit_restart = !writer_ready || !both_locked || retrain_held;

  always_ff @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst)        send_credit <= 1'b0;
    else if (msg_take) send_credit <= ~send_credit;

  // The message fields are registered, so the CRC-8 of the sender starts
  // from flops. A message taken then carries the fields of the clock before.
  logic [3:0]  msg_type;
  logic [15:0] msg_value;
  always_ff @(posedge rx_sclk or posedge rx_rst)
    if (rx_rst) begin
      msg_type  <= MSG_STATUS;
      msg_value <= '0;
    end else begin
      msg_type  <= send_credit && lanes_locked ? MSG_CREDIT : MSG_STATUS;
      msg_value <= send_credit && lanes_locked ? freed : {14'd0, port_ready, lanes_locked};
    end

  link_manchester_tx u_credit (
    .clk       (rx_sclk),
    .rst       (rx_rst),
    .msg_type  (msg_type),
    .msg_index (4'd0),
    .msg_value (msg_value),
    .msg_take  (msg_take),
    .line      (pad_credit)
  );

  assign status = {writer_ready, paired, lane_locked};

endmodule
