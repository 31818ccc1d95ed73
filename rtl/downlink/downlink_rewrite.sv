// ============================================================================
// downlink_rewrite.sv — label read, header check and packet FIFO fill
// ============================================================================

module downlink_rewrite #(
  parameter int VARIANT = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  port_up,

  input  logic                  dq_valid,
  output logic                  dq_ready,
  input  router_pkg::pkt_word_t dq_word,
  input  router_pkg::deq_meta_t dq_meta,

  // next-hop label read, one outstanding
  output logic                  nh_req,
  output logic [11:0]           nh_index,
  input  logic                  nh_grant,
  input  logic                  nh_done,
  input  logic [19:0]           nh_label,
  input  logic                  nh_err,

  // to the scheduler
  output logic                  sop_seen,
  output logic                  sop_charge,
  output logic [11:0]           sop_length,

  // packet and record FIFOs, core side
  output logic                  data_we,
  output logic [67:0]           data_word,
  output logic                  meta_we,
  output logic [40:0]           meta_word,
  input  logic                  fifo_room,
  input  logic                  far_down,

  output logic                  count_packet,
  output logic                  count_abort
);

  import router_pkg::*;

  typedef enum logic [2:0] {IDLE, STREAM, TAIL, SUM, FOLD, RECORD} state_t;

  state_t      state;
  logic        label_req, label_wait, begun;
  deq_meta_t   meta;
  logic        drop;
  logic        abort;
  logic [19:0] label;
  logic [5:0]  header_bytes;
  logic [18:0] lane_sum [4];
  logic [20:0] total;
  logic [16:0] folded;

  logic take, push_now, drop_now;
  assign take     = dq_valid && dq_ready;
  assign push_now = VARIANT == ACCESS && dq_meta.push && !dq_meta.desc_err;

  logic push;
  assign push = VARIANT == ACCESS && meta.push && !meta.desc_err;
  assign drop_now = dq_word.sop ? (!port_up || far_down) : (drop || far_down);

  // A start word is taken in the clock it is seen, so the reader can load
  // the next word at once.
  assign dq_ready = (state == STREAM || (state == IDLE && dq_word.sop)) && fifo_room;
  assign nh_req   = label_req;
  assign nh_index = meta.nh;

  // ==========================================================================
  // IPv4 header sum over the first IHL words
  // ==========================================================================
  // Each 16-bit lane of the word keeps its own sum, and the lanes are added
  // and folded in three steps after the last word to keep carry chains short.
  // The sum runs a clock behind the take on a registered copy of the word,
  // so the take enables a few registers only. The lanes of a word that lie
  // in the header are decided a word ahead, from the header bytes left at
  // its start, so the sum adds a lane behind one gate. The start word
  // decides from its own IHL, whose lanes 0 and 1 count from IHL 1 and lanes
  // 2 and 3 from IHL 2. Those two tests are registered with the word.
  logic        sum_take, sum_sop;
  logic [63:0] sum_data;
  logic [1:0]  sum_first;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) sum_take <= 1'b0;
    else          sum_take <= take;

  always_ff @(posedge core_clk) begin
    sum_sop   <= dq_word.sop;
    sum_data  <= dq_word.data;
    sum_first <= {dq_word.data[59:56] > 4'd1, dq_word.data[59:56] != 4'd0};
  end

  logic [15:0] half [4];
  logic [5:0]  ihl_bytes, header_rest, header_left;
  logic [3:0]  lane_mask, lane_mask_next;
  always_comb begin
    ihl_bytes   = sum_sop ? {sum_data[59:56], 2'b00} : header_bytes;
    header_rest = sum_sop ? ihl_bytes : header_left;
    for (int h = 0; h < 4; h++) begin
      half[h] = (sum_sop ? sum_first[h / 2] : lane_mask[h]) ? sum_data[63 - 16 * h -: 16] : 16'd0;
      lane_mask_next[h] = header_rest > 6'(2 * h + 8);
    end
  end

  // the length tests are registered with the lane sum, which keeps their
  // carry chain off the record write
  logic [15:0] checksum;
  logic        header_bad, length_bad;
  assign checksum   = folded[15:0] + 16'(folded[16]);
  assign header_bad = meta.proto == PROTO_IPV4 && (checksum != 16'hFFFF || length_bad);

  // ==========================================================================
  // Packet flow
  // ==========================================================================
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      state        <= IDLE;
      meta         <= '0;
      drop         <= 1'b0;
      abort        <= 1'b0;
      label        <= '0;
      label_req    <= 1'b0;
      label_wait   <= 1'b0;
      begun        <= 1'b0;
      header_left  <= '0;
      lane_mask    <= '0;
      header_bytes <= '0;
      total        <= '0;
      folded       <= '0;
      length_bad   <= 1'b0;
      for (int h = 0; h < 4; h++) lane_sum[h] <= '0;
      sop_seen     <= 1'b0;
      sop_charge   <= 1'b0;
      sop_length   <= '0;
      count_packet <= 1'b0;
      count_abort  <= 1'b0;
    end else begin
      sop_seen     <= 1'b0;
      count_packet <= 1'b0;
      count_abort  <= 1'b0;

      // The label read runs beside the packet words and only the record
      // waits for it. Holding the words back for it would keep the queue
      // manager's reader from its next dequeue for the whole read.
      if (label_req && nh_grant) begin
        label_req  <= 1'b0;
        label_wait <= 1'b1;
      end
      if (label_wait && nh_done) begin
        label_wait <= 1'b0;
        label      <= nh_label;
        if (nh_err) abort <= 1'b1;
      end

      // packet words
      if (take) drop <= drop_now;

      if (sum_take) begin
        for (int h = 0; h < 4; h++)
          lane_sum[h] <= (sum_sop ? 19'd0 : lane_sum[h]) + 19'(half[h]);
        header_left <= (header_rest > 6'd8) ? header_rest - 6'd8 : 6'd0;
        lane_mask   <= lane_mask_next;
        if (sum_sop) header_bytes <= ihl_bytes;
      end

      case (state)
        IDLE:
          if (dq_valid && dq_word.sop) begin
            meta       <= dq_meta;
            abort      <= dq_meta.desc_err;
            label      <= '0;
            label_req  <= push_now;
            begun      <= take;
            sop_seen   <= 1'b1;
            sop_charge <= !dq_meta.desc_err;
            sop_length <= 12'(dq_meta.length) + (push_now ? 12'd4 : 12'd0);
            state      <= (take && dq_word.eop) ? TAIL : STREAM;
          end
        // A port that goes down stops its reader in mid-packet, so the rest
        // of the packet is given up without a record. A start word inside a
        // packet is the reader's abort after an SRAM loss, and it ends the
        // cut packet as an aborted frame.
        STREAM:
          if (!port_up) begin
            drop  <= 1'b1;
            state <= RECORD;
          end else if (take) begin
            begun <= 1'b1;
            if (dq_word.sop && begun) abort <= 1'b1;
            if (dq_word.eop) state <= TAIL;
          end
        // the last word is still in the sum stage
        TAIL:
          state <= SUM;
        SUM: begin
          total      <= 21'(lane_sum[0] + lane_sum[1]) + 21'(lane_sum[2] + lane_sum[3]);
          length_bad <= header_bytes < 6'd20 || meta.length < 11'(header_bytes);
          state      <= FOLD;
        end
        FOLD: begin
          folded <= 17'(total[15:0]) + 17'(total[20:16]);
          state  <= RECORD;
        end
        default:
          if (!label_req && !label_wait) begin
            state        <= IDLE;
            count_packet <= !drop && !far_down && !abort && !header_bad;
            count_abort  <= !drop && !far_down && (abort || header_bad);
          end
      endcase
    end

  // the record goes in after the last word, so the reader finds the packet whole
  assign data_we   = take && !drop_now && !(state == IDLE ? dq_meta.desc_err : meta.desc_err);
  assign data_word = {dq_word.eop, dq_word.nbytes, dq_word.data};
  assign meta_we   = state == RECORD && !label_req && !label_wait && !drop && !far_down;
  assign meta_word = {abort || header_bad, meta.desc_err, meta.queue[4:3], meta.proto, push,
                      label, meta.queue[2:0], meta.length};

endmodule
