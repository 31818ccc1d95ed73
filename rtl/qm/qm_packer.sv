// ============================================================================
// qm_packer.sv — record packing into queue tails and write bursts
// ============================================================================

module qm_packer #(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,

  input  logic        in_valid,
  output logic        in_ready,
  input  router_pkg::pkt_word_t in_word,
  input  router_pkg::enq_meta_t in_meta,

  // tail RAM client
  output logic        tail_req,
  output logic        tail_we,
  output logic [6:0]  tail_addr,
  output logic [87:0] tail_wdata,
  input  logic        tail_gnt,
  input  logic        tail_rvalid,
  input  logic [87:0] tail_rdata,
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

  localparam int ACC = 32;

  typedef enum logic [3:0] {
    P_IDLE, P_TAIL, P_RUN, P_CMD, P_ALLOC, P_LINK, P_END_CMD, P_END_TAIL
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

  // Bytes wait in a ring, written and read at register-held pointers.
  logic [7:0]  ring [ACC];
  logic [4:0]  ring_rd, ring_wr;
  logic [5:0]  count;
  logic        in_done;
  logic [7:0]  view [9];

  always_comb
    for (int i = 0; i < 9; i++) view[i] = ring[5'(ring_rd + 5'(i))];

  // --------------------------------------------------------------------------
  // Accumulator step
  // --------------------------------------------------------------------------
  logic        emit, take;
  logic [3:0]  take_bytes;
  logic        bypass;
  logic [3:0]  append_bytes;
  logic [63:0] append_data;

  assign take_bytes = (in_word.nbytes == 3'd0) ? 4'd8 : {1'b0, in_word.nbytes};
  assign bypass     = state == P_IDLE && in_valid && in_word.sop && last_valid
                      && last_queue == in_meta.queue && !(tail_flushed && tail_flushed_queue == last_queue);

  always_comb begin
    emit = (state == P_RUN) && count >= 6'd9 && wr_ready;
    take = (state == P_RUN) && !in_done && in_valid && count <= 6'(ACC - 8);
    if (bypass) begin
      append_bytes = 4'(desc_len);
      append_data  = {desc_bytes, 32'd0};
    end else begin
      append_bytes = take ? take_bytes : 4'd0;
      append_data  = in_word.data;
    end
  end

  assign wr_valid = emit;
  always_comb
    for (int i = 0; i < 9; i++) wr_data[71 - 8*i -: 8] = view[i];

  assign in_ready = take;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic unused_meta;
  assign unused_meta = ^{in_meta.color, in_meta.host, in_meta.seq};

  logic word_last;
  assign word_last = word == 6'd63;

  assign tail_addr  = (state == P_IDLE) ? in_meta.queue : queue;
  assign tail_wdata = {page, word, 4'(count), view[0], view[1], view[2], view[3],
                       view[4], view[5], view[6], view[7]};
  logic tail_rd_pending;

  logic tail_early;
  assign tail_early = state == P_IDLE && in_valid && in_word.sop && !bypass;
  assign tail_req   = (state == P_TAIL && !tail_rd_pending) || tail_early || state == P_END_TAIL;
  assign tail_we    = state == P_END_TAIL;

  assign alloc_req    = state == P_ALLOC;
  assign set_req      = state == P_LINK;
  assign set_page     = page;
  assign set_next     = new_page;
  assign cmd_req      = state == P_CMD || (state == P_END_CMD && burst_len != '0);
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
      for (int j = 0; j < ACC; j++) ring[j] <= '0;
      ring_rd    <= '0;
      ring_wr    <= '0;
    end else if (cancel) begin
      state      <= P_IDLE;
      last_valid <= 1'b0;
      elig_valid <= 1'b0;
      done       <= 1'b0;
      tail_rd_pending <= 1'b0;
    end else begin
      elig_valid <= 1'b0;
      done       <= 1'b0;
      if (tail_flushed && tail_flushed_queue == last_queue) last_valid <= 1'b0;

      for (int j = 0; j < ACC; j++) begin
        logic [4:0] offset;
        offset = 5'(j) - ring_wr;
        if ({1'b0, offset} < {2'b00, append_bytes})
          ring[j] <= append_data[63 - 8*int'(offset[2:0]) -: 8];
      end
      ring_wr <= ring_wr + 5'(append_bytes);
      ring_rd <= ring_rd + (emit ? 5'd9 : 5'd0);
      count   <= count + 6'(append_bytes) - (emit ? 6'd9 : 6'd0);

      case (state)
        P_IDLE:
          if (in_valid && in_word.sop) begin
            queue      <= in_meta.queue[6:0];
            in_done    <= 1'b0;
            burst_page <= page;
            burst_word <= word;
            burst_len  <= '0;
            state      <= bypass ? P_RUN : P_TAIL;
            if (tail_early && tail_gnt) tail_rd_pending <= 1'b1;
          end

        P_TAIL: begin
          if (tail_gnt) tail_rd_pending <= 1'b1;
          if (tail_rvalid) begin
            tail_rd_pending <= 1'b0;
            page  <= tail_rdata[87:74];
            word  <= tail_rdata[73:68];
            burst_page <= tail_rdata[87:74];
            burst_word <= tail_rdata[73:68];
            burst_len  <= '0;
            for (int i = 0; i < 8; i++) ring[i] <= tail_rdata[63 - 8*i -: 8];
            for (int i = 0; i < 4; i++)
              if (3'(i) < desc_len) ring[5'(tail_rdata[67:64]) + 5'(i)] <= desc_bytes[31 - 8*i -: 8];
            ring_rd <= '0;
            ring_wr <= 5'(tail_rdata[67:64]) + 5'(desc_len);
            count   <= 6'(tail_rdata[67:64]) + 6'(desc_len);
            state   <= P_RUN;
          end
        end

        P_RUN: begin
          if (take && in_word.eop) in_done <= 1'b1;
          if (emit) begin
            word      <= word + 6'd1;
            burst_len <= burst_len + 7'd1;
            if (word_last) state <= P_CMD;
          end else if (in_done && count < 6'd9) begin
            state <= P_END_CMD;
          end
        end

        P_CMD:
          if (cmd_gnt) state <= P_ALLOC;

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

        P_END_CMD:
          if (burst_len == '0 || cmd_gnt) state <= P_END_TAIL;

        P_END_TAIL:
          if (tail_gnt) begin
            elig_valid <= 1'b1;
            elig_queue <= queue;
            done       <= 1'b1;
            last_valid <= 1'b1;
            last_queue <= queue;
            state      <= P_IDLE;
          end

        default: state <= P_IDLE;
      endcase
    end

endmodule
