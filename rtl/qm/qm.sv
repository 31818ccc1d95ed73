// ============================================================================
// qm.sv — queue manager, packet buffer control and WRED
// ============================================================================

module qm #(
  parameter int VARIANT = 0
) (
  input  logic        clear,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [31:0] core_time,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  router_pkg::pkt_word_t enq_word,
  input  router_pkg::enq_meta_t enq_meta,

  output logic        elig_valid,
  output logic [6:0]  elig_queue,
  output logic        flush_valid,
  output logic [6:0]  flush_queue,

  input  logic [3:0]  deq_valid,
  output logic [3:0]  deq_ready,
  input  logic [6:0]  deq_queue [4],
  output logic [3:0]  dq_valid,
  input  logic [3:0]  dq_ready,
  output router_pkg::pkt_word_t dq_word [4],
  output router_pkg::deq_meta_t dq_meta [4],

  input  logic [3:0]  port_down,

  output logic        sram_cmd_valid,
  input  logic        sram_cmd_ready,
  output logic        sram_cmd_write,
  output logic [19:0] sram_cmd_addr,
  output logic [5:0]  sram_cmd_words_m1,
  output logic        sram_wr_valid,
  input  logic        sram_wr_ready,
  output logic [71:0] sram_wr_data,
  input  logic        sram_rd_valid,
  input  logic [71:0] sram_rd_data,
  input  logic        sram_up,

  input  logic        scrub_tick,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_index,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  import router_pkg::*;

  localparam int QUEUES = 128;

  localparam logic [2:0] OP_ADMIT = 3'd0;
  localparam logic [2:0] OP_FLUSH = 3'd3;
  localparam logic [2:0] OP_RESET = 3'd4;
  localparam logic [2:0] OP_LIMIT = 3'd5;
  localparam logic [2:0] OP_READ  = 3'd6;
  localparam logic [2:0] OP_SCRUB = 3'd7;

  localparam logic [2:0] CL_ADMIT = 3'd0;
  localparam logic [2:0] CL_FLUSH = 3'd5;
  localparam logic [2:0] CL_MAINT = 3'd6;
  localparam logic [2:0] CL_HOST  = 3'd7;

  localparam logic [7:0] TID_QCOUNT = 8'h61;
  localparam logic [7:0] TID_QLIMIT = 8'h62;
  localparam logic [7:0] TID_QSTATE = 8'h63;
  localparam logic [7:0] TID_LINK   = 8'h64;
  localparam logic [7:0] TID_HEAD   = 8'h65;
  localparam logic [7:0] TID_TAIL   = 8'h66;

  logic rst;
  assign rst = core_rst;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [14:0] free_reserve;
  logic [15:0] free_floor;
  logic [4:0]  idle_shift;
  logic [31:0] weights;
  logic [2:0]  profile_we;
  logic [3:0]  profile_index;
  logic [23:0] profile_wdata;
  logic        lfsr_load;
  logic [31:0] lfsr_seed;
  logic [31:0] lfsr_state;
  logic [14:0] free_acct;

  // ==========================================================================
  // Init and SRAM-loss control
  // ==========================================================================
  typedef enum logic [2:0] {I_WAIT_SRAM, I_LINK, I_QUEUES, I_FINISH, I_READY} init_state_t;

  init_state_t init_state;
  logic        powered;
  logic        ready;
  logic        cancel;
  logic [7:0]  init_queue;
  logic [1:0]  init_step;
  logic        link_init_start, link_init_busy;
  logic        free_load;

  assign ready = init_state == I_READY;
  assign cancel = !ready;

  // per-client request bundles filled in further down
  logic        maint_op_req;
  logic [2:0]  maint_op_kind;
  logic [2:0]  maint_op_client;
  logic [6:0]  maint_op_queue;
  logic [23:0] maint_op_value;
  logic        maint_op_gnt;
  logic        init_head_req, init_tail_req;
  logic        init_head_gnt, init_tail_gnt;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      init_state      <= I_WAIT_SRAM;
      powered         <= 1'b0;
      init_queue      <= '0;
      init_step       <= '0;
      link_init_start <= 1'b0;
      free_load       <= 1'b0;
    end else begin
      link_init_start <= 1'b0;
      free_load       <= 1'b0;
      case (init_state)
        I_WAIT_SRAM:
          if (sram_up) begin
            link_init_start <= 1'b1;
            free_load       <= 1'b1;
            init_queue      <= '0;
            init_step       <= '0;
            init_state      <= I_LINK;
          end
        I_LINK:
          init_state <= I_QUEUES;
        I_QUEUES: begin
          case (init_step)
            2'd0: if (maint_op_gnt)  init_step <= 2'd1;
            2'd1: if (init_head_gnt) init_step <= 2'd2;
            default:
              if (init_tail_gnt) begin
                init_step  <= 2'd0;
                init_queue <= init_queue + 8'd1;
                if (init_queue == 8'(QUEUES - 1)) init_state <= I_FINISH;
              end
          endcase
          if (!sram_up) init_state <= I_WAIT_SRAM;
        end
        I_FINISH:
          if (!link_init_busy) begin
            powered    <= 1'b1;
            init_state <= I_READY;
          end
        default:
          if (!sram_up) init_state <= I_WAIT_SRAM;
      endcase
    end

  assign init_head_req = init_state == I_QUEUES && init_step == 2'd1;
  assign init_tail_req = init_state == I_QUEUES && init_step == 2'd2;

  // ==========================================================================
  // Admission front end
  // ==========================================================================
  logic        meta_a_full, meta_a_empty, meta_b_full, meta_b_empty;
  logic        data_full, data_empty;
  // Each metadata FIFO keeps only the fields its reader takes: admission
  // on one side, the packer on the other.
  typedef struct packed {
    logic [6:0]  queue_id;
    logic [1:0]  color;
    logic [10:0] length;
    logic [1:0]  proto;
    logic        host;
    logic [31:0] seq;
  } admit_meta_t;

  typedef struct packed {
    logic [6:0]  queue_id;
    logic [10:0] length;
    logic [11:0] nh;
    logic [1:0]  proto;
    logic        push;
  } pack_meta_t;

  admit_meta_t meta_a;
  pack_meta_t  meta_b;
  pkt_word_t   data_head;
  logic        meta_a_pop, meta_b_pop, data_pop;
  logic        dec_full, dec_empty, dec_admit, dec_pop;
  logic        accept;
  logic        in_packet;
  logic        discard_input;

  // A packet cut by an SRAM loss is dropped. Its remaining words are taken
  // only once the queues are back, so enq_ready stays low during the reset.
  assign enq_ready = ready && (discard_input || (!meta_a_full && !meta_b_full && !data_full));
  assign accept    = enq_valid && enq_ready && !discard_input;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      in_packet     <= 1'b0;
      discard_input <= 1'b0;
    end else begin
      if (enq_valid && enq_ready) in_packet <= !enq_word.eop;
      if (cancel && (in_packet || (enq_valid && enq_ready && !enq_word.eop)))
        discard_input <= 1'b1;
      else if (discard_input && enq_valid && enq_word.eop)
        discard_input <= 1'b0;
    end

  qm_fifo #(.WIDTH($bits(admit_meta_t)), .DEPTH(16), .HEAD_REG(1'b0)) u_meta_a (
    .clk (core_clk), .rst (rst), .flush (cancel),
    .push (accept && enq_word.sop), .full (meta_a_full),
    .push_data ({enq_meta.queue, enq_meta.color, enq_meta.length, enq_meta.proto, enq_meta.host, enq_meta.seq}),
    .pop (meta_a_pop), .pop_data (meta_a), .empty (meta_a_empty)
  );
  qm_fifo #(.WIDTH($bits(pack_meta_t)), .DEPTH(16), .HEAD_REG(1'b0)) u_meta_b (
    .clk (core_clk), .rst (rst), .flush (cancel),
    .push (accept && enq_word.sop), .full (meta_b_full),
    .push_data ({enq_meta.queue, enq_meta.length, enq_meta.nh, enq_meta.proto, enq_meta.push}),
    .pop (meta_b_pop), .pop_data (meta_b), .empty (meta_b_empty)
  );
  qm_fifo #(.WIDTH($bits(pkt_word_t)), .DEPTH(32)) u_data (
    .clk (core_clk), .rst (rst), .flush (cancel),
    .push (accept), .push_data (enq_word), .full (data_full),
    .pop (data_pop), .pop_data (data_head), .empty (data_empty)
  );

  // --------------------------------------------------------------------------
  // Admission request register
  // --------------------------------------------------------------------------
  // The head of the metadata FIFO is copied into a register before it meets
  // the issue interlock of the state pipeline. The register is loaded only
  // when it is empty, so the FIFO pop never waits on the interlock, and one
  // admission can issue every second cycle.
  logic        admit_valid;
  logic        admit_taken;
  logic [6:0]  admit_queue;
  logic [11:0] admit_bytes;
  logic [10:0] admit_length;
  logic [1:0]  admit_color;
  logic        admit_host;
  logic [31:0] admit_seq;

  assign meta_a_pop = !admit_valid && !meta_a_empty;

  always_ff @(posedge core_clk or posedge rst)
    if (rst)                  admit_valid <= 1'b0;
    else if (cancel)          admit_valid <= 1'b0;
    else if (meta_a_pop)      admit_valid <= 1'b1;
    else if (admit_taken)     admit_valid <= 1'b0;

  // record size as stored: packet plus descriptor
  always_ff @(posedge core_clk)
    if (meta_a_pop) begin
      admit_queue  <= meta_a.queue_id;
      admit_length <= meta_a.length;
      admit_color  <= meta_a.color;
      admit_host   <= meta_a.host;
      admit_seq    <= meta_a.seq;
      if (VARIANT == ACCESS || meta_a.proto != PROTO_MPLS) admit_bytes <= 12'(meta_a.length) + 12'd4;
      else                                                 admit_bytes <= 12'(meta_a.length) + 12'd2;
    end

  // ==========================================================================
  // Queue-state pipeline and its clients
  // ==========================================================================
  logic        op_valid;
  logic [3:0]  flight_valid;
  logic [6:0]  flight_queue [4];
  logic [2:0]  op_kind, op_client;
  logic [6:0]  op_queue;
  logic [11:0] op_bytes;
  logic [10:0] op_length;
  logic [1:0]  op_color;
  logic        op_host;
  logic [31:0] op_seq;
  logic [23:0] op_value;

  logic        res_valid;
  logic [2:0]  res_client;
  logic [2:0]  res_code;
  logic        res_ok;
  logic [14:0] res_owned;
  logic [136:0] res_state;
  logic        res_corrected, res_uncorrectable;

  logic        eng_op_req, eng_op_gnt;
  logic [2:0]  eng_op_kind, eng_op_client;
  logic [6:0]  eng_op_queue;
  logic [11:0] eng_op_bytes;

  logic        flush_op_req, flush_op_gnt;
  logic [6:0]  flush_op_queue;

  logic        blocked_valid;
  logic [6:0]  blocked_queue;
  logic        admit_req;
  logic [15:0] admitted_count;

  // A port that is up again before the flushes of its queues have run must
  // not admit into a queue that is still to be flushed, so an arrival for a
  // port waits while that port's flushes run.
  logic        admit_hold;
  assign admit_req = ready && admit_valid && !dec_full && !admit_hold;

  // Each client's queue is checked against the operations in flight on its
  // own, so the grant is an AND of the request, the order and that check.
  function automatic logic in_flight(input logic [6:0] queue);
    in_flight = 1'b0;
    for (int k = 0; k < 4; k++)
      in_flight = in_flight | (flight_valid[k] && flight_queue[k] == queue);
  endfunction

  logic flush_free, eng_free, admit_free, maint_free;
  assign flush_free = !in_flight(flush_op_queue);
  assign eng_free   = !in_flight(eng_op_queue);
  assign admit_free = !in_flight(admit_queue);
  assign maint_free = !in_flight(maint_op_queue);

  // fixed order: flush, dequeue engine, admission, maintenance
  always_comb begin
    op_valid     = 1'b0;
    op_kind      = OP_ADMIT;
    op_client    = CL_ADMIT;
    op_queue     = admit_queue;
    op_bytes     = admit_bytes;
    op_length    = admit_length;
    op_color     = admit_color;
    op_host      = admit_host;
    op_seq       = admit_seq;
    op_value     = '0;
    eng_op_gnt   = 1'b0;
    flush_op_gnt = 1'b0;
    maint_op_gnt = 1'b0;
    admit_taken  = 1'b0;
    if (flush_op_req) begin
      op_valid  = flush_free;
      op_kind   = OP_FLUSH;
      op_client = CL_FLUSH;
      op_queue  = flush_op_queue;
      flush_op_gnt = flush_free;
    end else if (eng_op_req) begin
      op_valid   = eng_free;
      op_kind    = eng_op_kind;
      op_client  = eng_op_client;
      op_queue   = eng_op_queue;
      op_bytes   = eng_op_bytes;
      eng_op_gnt = eng_free;
    end else if (admit_req) begin
      op_valid   = admit_free;
      admit_taken = admit_free;
    end else if (maint_op_req) begin
      op_valid  = maint_free;
      op_kind   = maint_op_kind;
      op_client = maint_op_client;
      op_queue  = maint_op_queue;
      op_value  = maint_op_value;
      maint_op_gnt = maint_free;
    end
  end

  logic        cnt_valid;
  logic [9:0]  cnt_index;
  logic [10:0] cnt_length;
  logic        state_corr, state_uncorr;
  logic        obs_flush_int;
  logic [6:0]  obs_flush_queue_int;

  logic        obs_enq;
  logic [6:0]  obs_enq_queue;
  logic [2:0]  obs_enq_result;
  logic [31:0] obs_enq_seq;
  logic        obs_deq_done;
  logic [6:0]  obs_deq_queue;
  logic [11:0] obs_deq_bytes;
  logic        obs_page_free;
  logic [1:0]  obs_page_free_count;
  logic        obs_flush;
  logic [6:0]  obs_flush_queue;

  qm_state u_state (
    .clk             (core_clk),
    .rst             (rst),
    .core_time       (core_time),
    .op_valid        (op_valid),
    .flight_valid    (flight_valid),
    .flight_queue    (flight_queue),
    .op_kind         (op_kind),
    .op_client       (op_client),
    .op_queue        (op_queue),
    .op_bytes        (op_bytes),
    .op_length       (op_length),
    .op_color        (op_color),
    .op_host         (op_host),
    .op_seq          (op_seq),
    .op_value        (op_value),
    .port_down       (port_down),
    .blocked_valid   (blocked_valid),
    .blocked_queue   (blocked_queue),
    .weights         (weights),
    .idle_shift      (idle_shift),
    .free_floor      (free_floor),
    .profile_we      (profile_we),
    .profile_index   (profile_index),
    .profile_wdata   (profile_wdata),
    .lfsr_load       (lfsr_load),
    .lfsr_seed       (lfsr_seed),
    .lfsr_state      (lfsr_state),
    .free_load       (free_load),
    .free_load_value (15'(PAGES - QUEUES)),
    .free_acct       (free_acct),
    .res_valid       (res_valid),
    .res_client      (res_client),
    .res_code        (res_code),
    .res_ok          (res_ok),
    .res_owned       (res_owned),
    .res_state       (res_state),
    .res_corrected   (res_corrected),
    .res_uncorrectable (res_uncorrectable),
    .cnt_valid       (cnt_valid),
    .cnt_index       (cnt_index),
    .cnt_length      (cnt_length),
    .ecc_corrected   (state_corr),
    .ecc_uncorrectable (state_uncorr),
    .obs_enq         (obs_enq),
    .obs_enq_queue   (obs_enq_queue),
    .obs_enq_result  (obs_enq_result),
    .obs_enq_seq     (obs_enq_seq),
    .obs_deq_done    (obs_deq_done),
    .obs_deq_queue   (obs_deq_queue),
    .obs_deq_bytes   (obs_deq_bytes),
    .obs_page_free   (obs_page_free),
    .obs_page_free_count (obs_page_free_count),
    .obs_flush       (obs_flush_int),
    .obs_flush_queue (obs_flush_queue_int)
  );

  assign obs_flush       = obs_flush_int;
  assign obs_flush_queue = obs_flush_queue_int;
  assign flush_valid     = obs_flush_int;
  assign flush_queue     = obs_flush_queue_int;

  // decisions return in issue order
  qm_fifo #(.WIDTH(1), .DEPTH(16)) u_decision (
    .clk (core_clk), .rst (rst), .flush (cancel),
    .push (res_valid && res_client == CL_ADMIT && ready),
    .push_data (res_code == ENQ_ADMIT), .full (dec_full),
    .pop (dec_pop), .pop_data (dec_admit), .empty (dec_empty)
  );

  always_ff @(posedge core_clk or posedge rst)
    if (rst)                                                        admitted_count <= '0;
    else if (res_valid && res_client == CL_ADMIT && res_code == ENQ_ADMIT) admitted_count <= admitted_count + 16'd1;

  // ==========================================================================
  // Forwarding admitted packets to the packer
  // ==========================================================================
  logic forward_active, forward_keep;
  logic pk_in_valid, pk_in_ready;

  // the next decision is taken in the cycle that passes the previous eop
  assign dec_pop    = !dec_empty && !meta_b_empty && !cancel
                      && (forward_active ? data_pop && data_head.eop : !data_empty && data_head.sop);
  assign meta_b_pop = dec_pop;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      forward_active <= 1'b0;
      forward_keep   <= 1'b0;
    end else if (cancel) begin
      forward_active <= 1'b0;
    end else begin
      if (dec_pop) begin
        forward_active <= 1'b1;
        forward_keep   <= dec_admit;
      end else if (data_pop && data_head.eop) begin
        forward_active <= 1'b0;
      end
    end

  enq_meta_t meta_hold;
  logic      meta_hold_new;
  always_ff @(posedge core_clk)
    if (dec_pop) begin
      meta_hold        <= '0;
      meta_hold.queue  <= meta_b.queue_id;
      meta_hold.length <= meta_b.length;
      meta_hold.nh     <= meta_b.nh;
      meta_hold.proto  <= meta_b.proto;
      meta_hold.push   <= meta_b.push;
    end

  always_ff @(posedge core_clk or posedge rst)
    if (rst) meta_hold_new <= 1'b0;
    else     meta_hold_new <= dec_pop && dec_admit;

  assign pk_in_valid = forward_active && forward_keep && !data_empty;
  assign data_pop    = forward_active && !data_empty && (forward_keep ? pk_in_ready : 1'b1);

  // ==========================================================================
  // Link table
  // ==========================================================================
  logic [1:0]  alloc_req, alloc_gnt;
  logic [13:0] alloc_page;
  logic        set_req, set_gnt;
  logic [13:0] set_page, set_next;
  logic        free_req, free_gnt;
  logic [13:0] free_page;
  logic        splice_req, splice_gnt;
  logic [13:0] splice_head, splice_tail;
  logic [14:0] splice_pages;
  logic        next_req, next_gnt, next_done;
  logic [13:0] next_page;
  logic [13:0] next_value;
  logic        next_error;
  logic        link_host_req, link_host_done, link_host_error, link_host_corrected;
  logic [13:0] link_host_page, link_host_value;
  logic        link_corr, link_uncorr;
  logic [14:0] link_free_count;

  qm_link #(.QUEUES(QUEUES)) u_link (
    .clk          (core_clk),
    .rst          (rst),
    .init_start   (link_init_start),
    .init_busy    (link_init_busy),
    .alloc_req    (alloc_req),
    .alloc_gnt    (alloc_gnt),
    .alloc_page   (alloc_page),
    .set_req      (set_req),
    .set_page     (set_page),
    .set_next     (set_next),
    .set_gnt      (set_gnt),
    .free_req     (free_req),
    .free_page    (free_page),
    .free_gnt     (free_gnt),
    .splice_req   (splice_req),
    .splice_head  (splice_head),
    .splice_tail  (splice_tail),
    .splice_pages (splice_pages),
    .splice_gnt   (splice_gnt),
    .next_req     (next_req),
    .next_page    (next_page),
    .next_gnt     (next_gnt),
    .next_done    (next_done),
    .next_value   (next_value),
    .next_error   (next_error),
    .host_req     (link_host_req),
    .host_page    (link_host_page),
    .host_done    (link_host_done),
    .host_value   (link_host_value),
    .host_error   (link_host_error),
    .host_corrected (link_host_corrected),
    .scrub_tick   (scrub_tick),
    .ecc_corrected     (link_corr),
    .ecc_uncorrectable (link_uncorr),
    .free_count   (link_free_count)
  );

  // ==========================================================================
  // Head and tail RAMs
  // ==========================================================================
  // tail clients: 0 packer, 1 engine, 2 flush, 3 init, 4 host
  // head clients: 0 engine, 1 flush, 2 init, 3 host
  //
  // Both RAMs are shared in a fixed frame of 16 cycles, with the read and
  // the write port scheduled apart. Every fourth cycle is a maintenance
  // slot, taken in turn by the flush (twice), the host or the init, and the
  // scrub. The tail's read port gives every second cycle to the packer and
  // each reader one cycle in sixteen, because the packer's tail read of a
  // new packet is on its critical loop and a reader's is not. The tail's
  // write port is the packer's outside the maintenance slots, and the
  // head's ports go to the readers in turn, each every fifth cycle or so.
  localparam int TAIL_READ  [16] = '{0, 1, 0, 2, 0, 1, 0, 4, 0, 1, 0, 2, 0, 1, 0, 5};
  localparam int TAIL_WRITE [16] = '{0, 0, 0, 2, 0, 0, 0, 3, 0, 0, 0, 2, 0, 0, 0, 5};
  localparam int HEAD_READ  [16] = '{0, 0, 0, 1, 0, 0, 0, 3, 0, 0, 0, 1, 0, 0, 0, 4};
  localparam int HEAD_WRITE [16] = '{0, 0, 0, 1, 0, 0, 0, 2, 0, 0, 0, 1, 0, 0, 0, 4};

  logic [3:0] frame;
  always_ff @(posedge core_clk or posedge rst)
    if (rst) frame <= '0;
    else     frame <= frame + 4'd1;

  logic [4:0]  tail_req, tail_we, tail_gnt, tail_rvalid;
  logic [6:0]  tail_addr  [5];
  logic [87:0] tail_wdata [5];
  logic [87:0] tail_rdata;
  logic [3:0]  head_req, head_we, head_gnt, head_rvalid;
  logic [6:0]  head_addr  [4];
  logic [97:0] head_wdata [4];
  logic [97:0] head_rdata;
  logic        tail_corr, tail_uncorr, head_corr, head_uncorr;
  logic        tail_rdata_corr, tail_rdata_uncorr, head_rdata_corr, head_rdata_uncorr;
  logic [3:0]  head_rvalid_next;
  logic [97:0] head_rdata_next;
  logic [4:0]  tail_rvalid_next;
  logic [87:0] tail_rdata_next;

  qm_shared_ram #(.WIDTH(88), .CLIENTS(5), .READ_OWNER(TAIL_READ), .WRITE_OWNER(TAIL_WRITE)) u_tail (
    .clk (core_clk), .rst (rst), .frame (frame),
    .req (tail_req), .we (tail_we), .addr (tail_addr), .wdata (tail_wdata),
    .gnt (tail_gnt), .rvalid (tail_rvalid), .rdata (tail_rdata),
    .rdata_corrected (tail_rdata_corr), .rdata_uncorrectable (tail_rdata_uncorr),
    .rvalid_next (tail_rvalid_next), .rdata_next (tail_rdata_next),
    .scrub_tick (scrub_tick), .ecc_corrected (tail_corr), .ecc_uncorrectable (tail_uncorr)
  );

  qm_shared_ram #(.WIDTH(98), .CLIENTS(4), .READ_OWNER(HEAD_READ), .WRITE_OWNER(HEAD_WRITE)) u_head (
    .clk (core_clk), .rst (rst), .frame (frame),
    .req (head_req), .we (head_we), .addr (head_addr), .wdata (head_wdata),
    .gnt (head_gnt), .rvalid (head_rvalid), .rdata (head_rdata),
    .rdata_corrected (head_rdata_corr), .rdata_uncorrectable (head_rdata_uncorr),
    .rvalid_next (head_rvalid_next), .rdata_next (head_rdata_next),
    .scrub_tick (scrub_tick), .ecc_corrected (head_corr), .ecc_uncorrectable (head_uncorr)
  );

  assign tail_req[3]   = init_tail_req;
  assign tail_we[3]    = 1'b1;
  assign tail_addr[3]  = init_queue[6:0];
  assign tail_wdata[3] = {init_queue[6:0] == '0 ? 14'd0 : 14'(init_queue[6:0]), 74'd0};
  assign init_tail_gnt = tail_gnt[3];

  assign head_req[2]   = init_head_req;
  assign head_we[2]    = 1'b1;
  assign head_addr[2]  = init_queue[6:0];
  assign head_wdata[2] = {14'(init_queue[6:0]), 84'd0};
  assign init_head_gnt = head_gnt[2];

  // ==========================================================================
  // Packer
  // ==========================================================================
  logic        pk_cmd_req, pk_cmd_gnt;
  logic [19:0] pk_cmd_addr;
  logic [5:0]  pk_cmd_words_m1;
  logic        pk_active, pk_done;
  logic [6:0]  pk_active_queue;
  logic [15:0] packed_count;

  qm_packer #(.VARIANT(VARIANT)) u_packer (
    .clk          (core_clk),
    .rst          (rst),
    .cancel        (cancel),
    .in_valid     (pk_in_valid),
    .in_ready     (pk_in_ready),
    .in_word      (data_head),
    .in_meta      (meta_hold),
    .in_meta_new  (meta_hold_new),
    .tail_req     (tail_req[0]),
    .tail_we      (tail_we[0]),
    .tail_addr    (tail_addr[0]),
    .tail_wdata   (tail_wdata[0]),
    .tail_gnt     (tail_gnt[0]),
    .tail_rvalid  (tail_rvalid[0]),
    .tail_rdata   (tail_rdata),
    .tail_rvalid_next (tail_rvalid_next[0]),
    .tail_rdata_next  (tail_rdata_next),
    .tail_flushed (obs_flush_int),
    .tail_flushed_queue (obs_flush_queue_int),
    .alloc_req    (alloc_req[0]),
    .alloc_gnt    (alloc_gnt[0]),
    .alloc_page   (alloc_page),
    .set_req      (set_req),
    .set_page     (set_page),
    .set_next     (set_next),
    .set_gnt      (set_gnt),
    .cmd_req      (pk_cmd_req),
    .cmd_addr     (pk_cmd_addr),
    .cmd_words_m1 (pk_cmd_words_m1),
    .cmd_gnt      (pk_cmd_gnt),
    .wr_valid     (sram_wr_valid),
    .wr_data      (sram_wr_data),
    .wr_ready     (sram_wr_ready),
    .elig_valid   (elig_valid),
    .elig_queue   (elig_queue),
    .active       (pk_active),
    .active_queue (pk_active_queue),
    .done         (pk_done)
  );

  always_ff @(posedge core_clk or posedge rst)
    if (rst)          packed_count <= '0;
    else if (cancel)   packed_count <= admitted_count;
    else if (pk_done) packed_count <= packed_count + 16'd1;

  // ==========================================================================
  // Dequeue engine
  // ==========================================================================
  logic        eng_cmd_req, eng_cmd_gnt;
  logic [19:0] eng_cmd_addr;
  logic [5:0]  eng_cmd_words_m1;
  logic [1:0]  eng_cmd_port;
  logic        eng_word_valid;
  logic [1:0]  eng_word_port;
  logic [3:0]  rd_holding;
  logic [6:0]  rd_holding_queue [4];
  logic [3:0]  rd_flush_req, rd_flush_ack;
  logic [6:0]  rd_flush_queue [4];
  logic        desc_corr, desc_uncorr;

  logic [3:0] port_flushing;

  qm_engine #(.VARIANT(VARIANT)) u_engine (
    .clk           (core_clk),
    .rst           (rst),
    .lost          (cancel),
    .port_down     (port_down),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_queue     (deq_queue),
    .dq_valid      (dq_valid),
    .dq_ready      (dq_ready),
    .dq_word       (dq_word),
    .dq_meta       (dq_meta),
    .blocked_valid (blocked_valid),
    .blocked_queue (blocked_queue),
    .port_hold     (port_flushing),
    .holding       (rd_holding),
    .holding_queue (rd_holding_queue),
    .head_req      (head_req[0]),
    .head_we       (head_we[0]),
    .head_addr     (head_addr[0]),
    .head_wdata    (head_wdata[0]),
    .head_gnt      (head_gnt[0]),
    .head_rvalid   (head_rvalid[0]),
    .head_rdata    (head_rdata),
    .head_rvalid_next (head_rvalid_next[0]),
    .head_rdata_next  (head_rdata_next[71:0]),
    .tail_req      (tail_req[1]),
    .tail_addr     (tail_addr[1]),
    .tail_gnt      (tail_gnt[1]),
    .tail_rvalid   (tail_rvalid[1]),
    .tail_rdata    (tail_rdata),
    .next_req      (next_req),
    .next_page     (next_page),
    .next_gnt      (next_gnt),
    .next_done     (next_done),
    .next_value    (next_value),
    .next_error    (next_error),
    .free_req      (free_req),
    .free_page     (free_page),
    .free_gnt      (free_gnt),
    .op_req        (eng_op_req),
    .op_kind       (eng_op_kind),
    .op_client     (eng_op_client),
    .op_queue      (eng_op_queue),
    .op_bytes      (eng_op_bytes),
    .op_gnt        (eng_op_gnt),
    .res_valid     (res_valid),
    .res_client    (res_client),
    .res_ok        (res_ok),
    .cmd_req       (eng_cmd_req),
    .cmd_addr      (eng_cmd_addr),
    .cmd_words_m1  (eng_cmd_words_m1),
    .cmd_port      (eng_cmd_port),
    .cmd_gnt       (eng_cmd_gnt),
    .word_valid    (eng_word_valid),
    .word_port     (eng_word_port),
    .word_data     (sram_rd_data),
    .flush_req     (rd_flush_req),
    .flush_queue   (rd_flush_queue),
    .flush_ack     (rd_flush_ack),
    .desc_corrected     (desc_corr),
    .desc_uncorrectable (desc_uncorr)
  );

  assign tail_we[1]    = 1'b0;
  assign tail_wdata[1] = '0;

  // ==========================================================================
  // SRAM command stream and read return
  // ==========================================================================
  logic        tag_full, tag_empty, tag_pop;
  logic [8:0]  tag_head;
  logic [5:0]  tag_count;

  always_comb begin
    pk_cmd_gnt        = 1'b0;
    eng_cmd_gnt       = 1'b0;
    sram_cmd_valid    = 1'b0;
    sram_cmd_write    = 1'b1;
    sram_cmd_addr     = pk_cmd_addr;
    sram_cmd_words_m1 = pk_cmd_words_m1;
    if (!cancel && pk_cmd_req) begin
      sram_cmd_valid = 1'b1;
      pk_cmd_gnt     = sram_cmd_ready;
    end else if (!cancel && eng_cmd_req && !tag_full) begin
      sram_cmd_valid    = 1'b1;
      sram_cmd_write    = 1'b0;
      sram_cmd_addr     = eng_cmd_addr;
      sram_cmd_words_m1 = eng_cmd_words_m1;
      eng_cmd_gnt       = sram_cmd_ready;
    end
  end

  // Each read carries its port's epoch, which turns over when the port goes
  // down, so words that return after that are dropped even if the port is
  // up again by then.
  logic [3:0] port_epoch;
  logic [3:0] epoch_down_q;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      port_epoch   <= '0;
      epoch_down_q <= '0;
    end else begin
      epoch_down_q <= port_down;
      port_epoch   <= port_epoch ^ (port_down & ~epoch_down_q);
    end

  qm_fifo #(.WIDTH(9), .DEPTH(64)) u_tags (
    .clk (core_clk), .rst (rst), .flush (cancel),
    .push (eng_cmd_gnt), .push_data ({port_epoch[eng_cmd_port], eng_cmd_port, sram_cmd_words_m1}),
    .full (tag_full),
    .pop (tag_pop), .pop_data (tag_head), .empty (tag_empty)
  );

  // read data goes to the port at the head of the tag queue
  assign tag_pop = sram_rd_valid && !tag_empty && tag_count == tag_head[5:0];

  always_ff @(posedge core_clk or posedge rst)
    if (rst)          tag_count <= '0;
    else if (cancel)   tag_count <= '0;
    else if (tag_pop) tag_count <= '0;
    else if (sram_rd_valid && !tag_empty) tag_count <= tag_count + 6'd1;

  assign eng_word_valid = sram_rd_valid && !tag_empty && !cancel && tag_head[8] == port_epoch[tag_head[7:6]];
  assign eng_word_port  = tag_head[7:6];

  // ==========================================================================
  // Flush control
  // ==========================================================================
  typedef enum logic [3:0] {
    F_IDLE, F_SETTLE, F_WAIT, F_OP, F_RESULT, F_HEAD, F_TAIL, F_SPLICE, F_ALLOC,
    F_WRITE_HEAD, F_WRITE_TAIL
  } flush_state_t;

  flush_state_t flush_state;
  logic [127:0] flush_pending;
  logic [6:0]   flush_q;
  logic [3:0]   settle;
  logic [15:0]  flush_target;
  logic [3:0]   port_down_q;
  logic [13:0]  flush_head_page, flush_tail_page;
  logic [14:0]  flush_owned;
  logic [13:0]  flush_new_page;
  logic         flush_rd_pending;
  logic [6:0]   pending_first;
  logic         pending_any;

  // Pending flushes are found one group of 16 queues per cycle, which keeps
  // a 128-way priority chain out of the cycle.
  logic [2:0]  scan_group;
  logic [15:0] group_bits;
  assign group_bits = flush_pending[{scan_group, 4'd0} +: 16];

  always_comb begin
    pending_any   = group_bits != '0;
    pending_first = {scan_group, 4'd0};
    for (int k = 15; k >= 0; k--)
      if (group_bits[k]) pending_first = {scan_group, 4'(k)};
  end

  // one queue at a time is blocked, the one being flushed
  assign blocked_valid = flush_state != F_IDLE;
  assign blocked_queue = flush_q;

  // ports whose down flushes have not all run
  logic [3:0] port_pending;
  always_comb
    for (int p = 0; p < 4; p++)
      port_pending[p] = flush_pending[32*p +: 32] != '0;

  // The hold covers the whole port from the cycle after it goes down, so it
  // is a register selected by two bits of the queue and keeps the pending
  // vector out of the admission request.
  assign admit_hold = port_flushing[admit_queue[6:5]];

  // An engine head write still held for the queue, which a port reset does
  // not drop, lands before the flush reads the head.
  logic flush_port_busy;
  assign flush_port_busy = (rd_holding[flush_q[6:5]] && rd_holding_queue[flush_q[6:5]] == flush_q)
                        || (head_req[0] && head_we[0] && head_addr[0] == flush_q);

  assign flush_op_req   = flush_state == F_OP;
  assign flush_op_queue = flush_q;

  assign head_req[1]   = (flush_state == F_HEAD && !flush_rd_pending) || flush_state == F_WRITE_HEAD;
  assign head_we[1]    = flush_state == F_WRITE_HEAD;
  assign head_addr[1]  = flush_q;
  assign head_wdata[1] = {flush_new_page, 84'd0};
  assign tail_req[2]   = (flush_state == F_TAIL && !flush_rd_pending) || flush_state == F_WRITE_TAIL;
  assign tail_we[2]    = flush_state == F_WRITE_TAIL;
  assign tail_addr[2]  = flush_q;
  assign tail_wdata[2] = {flush_new_page, 74'd0};

  assign splice_req   = flush_state == F_SPLICE;
  assign splice_head  = flush_head_page;
  assign splice_tail  = flush_tail_page;
  assign splice_pages = flush_owned;
  assign alloc_req[1] = flush_state == F_ALLOC;

  // A reader is released once the flush it asked for has finished. The
  // finish is matched against each reader's own queue, so the pending vector
  // is never indexed by a reader, and only one new request enters per cycle
  // to keep a single decoder in front of the vector.
  logic [3:0] rd_flush_seen, rd_flush_done;
  logic       rd_flush_new;
  logic [1:0] rd_flush_pick;
  logic [6:0] rd_flush_new_queue;
  logic       flush_finish;

  always_comb begin
    rd_flush_new  = 1'b0;
    rd_flush_pick = 2'd0;
    for (int p = 3; p >= 0; p--)
      if (rd_flush_req[p] && !rd_flush_seen[p]) begin
        rd_flush_new  = 1'b1;
        rd_flush_pick = 2'(p);
      end
    rd_flush_new_queue = rd_flush_queue[rd_flush_pick];
    for (int p = 0; p < 4; p++)
      rd_flush_ack[p] = rd_flush_req[p] && rd_flush_seen[p] && rd_flush_done[p];
  end

  assign flush_finish = flush_state == F_WRITE_TAIL && tail_gnt[2];

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      flush_state      <= F_IDLE;
      flush_pending    <= '0;
      flush_q          <= '0;
      settle           <= '0;
      flush_target     <= '0;
      port_down_q      <= '0;
      flush_head_page  <= '0;
      flush_tail_page  <= '0;
      flush_owned      <= '0;
      flush_new_page   <= '0;
      flush_rd_pending <= 1'b0;
      rd_flush_seen    <= '0;
      rd_flush_done    <= '0;
      scan_group       <= '0;
      port_flushing    <= '0;
    end else if (cancel) begin
      rd_flush_seen <= '0;
      rd_flush_done <= '0;
      flush_state   <= F_IDLE;
      flush_pending <= '0;
      port_down_q   <= port_down;
      port_flushing <= '0;
    end else begin
      port_down_q <= port_down;
      for (int p = 0; p < 4; p++)
        if (port_down[p] && !port_down_q[p]) port_flushing[p] <= 1'b1;
        else if (!port_pending[p] && !(blocked_valid && flush_q[6:5] == 2'(p))) port_flushing[p] <= 1'b0;

      // requests: a port going down, or a reader that met a bad descriptor
      for (int p = 0; p < 4; p++)
        if (port_down[p] && !port_down_q[p])
          for (int b = 0; b < 4; b++)
            for (int c = 0; c < 8; c++)
              if (VARIANT != ACCESS || c < 4) flush_pending[{2'(p), 2'(b), 3'(c)}] <= 1'b1;
      if (rd_flush_new) begin
        flush_pending[rd_flush_new_queue] <= 1'b1;
        rd_flush_seen[rd_flush_pick]      <= 1'b1;
      end
      for (int p = 0; p < 4; p++)
        if (rd_flush_ack[p]) begin
          rd_flush_seen[p] <= 1'b0;
          rd_flush_done[p] <= 1'b0;
        end else if (flush_finish && rd_flush_queue[p] == flush_q
                     && (rd_flush_seen[p] || (rd_flush_new && rd_flush_pick == 2'(p)))) begin
          rd_flush_done[p] <= 1'b1;
        end

      case (flush_state)
        F_IDLE:
          if (!pending_any) begin
            scan_group <= scan_group + 3'd1;
          end else begin
            flush_q                      <= pending_first;
            settle                       <= '0;
            flush_state                  <= F_SETTLE;
          end

        // admissions already in the state pipeline land before the count is taken
        F_SETTLE: begin
          settle <= settle + 4'd1;
          if (settle == 4'd11) begin
            flush_target <= admitted_count;
            flush_state  <= F_WAIT;
          end
        end

        F_WAIT:
          if ($signed(packed_count - flush_target) >= 0
              && !(pk_active && pk_active_queue == flush_q) && !flush_port_busy)
            flush_state <= F_OP;

        F_OP:
          if (flush_op_gnt) flush_state <= F_RESULT;

        F_RESULT:
          if (res_valid && res_client == CL_FLUSH) begin
            flush_owned <= res_owned;
            flush_state <= F_HEAD;
          end

        F_HEAD: begin
          if (head_gnt[1]) flush_rd_pending <= 1'b1;
          if (head_rvalid[1]) begin
            flush_rd_pending <= 1'b0;
            flush_head_page  <= head_rdata[97:84];
            flush_state      <= F_TAIL;
          end
        end

        F_TAIL: begin
          if (tail_gnt[2]) flush_rd_pending <= 1'b1;
          if (tail_rvalid[2]) begin
            flush_rd_pending <= 1'b0;
            flush_tail_page  <= tail_rdata[87:74];
            flush_state      <= F_SPLICE;
          end
        end

        F_SPLICE:
          if (splice_gnt) flush_state <= F_ALLOC;

        F_ALLOC:
          if (alloc_gnt[1]) begin
            flush_new_page <= alloc_page;
            flush_state    <= F_WRITE_HEAD;
          end

        F_WRITE_HEAD:
          if (head_gnt[1]) flush_state <= F_WRITE_TAIL;

        F_WRITE_TAIL:
          if (tail_gnt[2]) begin
            flush_pending[flush_q] <= 1'b0;
            flush_state            <= F_IDLE;
          end

        default: flush_state <= F_IDLE;
      endcase
    end

  // ==========================================================================
  // Per-queue counters
  // ==========================================================================
  // Counter words are {bytes[31:0], packets[31:0]} indexed by {queue, result}.
  // The block RAM output is registered before the decoder and the decoded
  // word again before the adders, so an update forwards from the four write
  // stages that its read can miss.
  logic        cnt_host_req, cnt_host_we, cnt_host_done;
  logic [9:0]  cnt_host_index;
  logic [63:0] cnt_host_wdata, cnt_host_rdata;
  logic        cnt_host_err, cnt_host_corr;
  logic        cnt_scrub_pending;
  logic [9:0]  cnt_scrub_index;

  logic        c1_valid, c1_host, c1_we, c1_scrub;
  logic [9:0]  c1_index;
  logic [10:0] c1_length;
  logic [63:0] c1_wdata;
  logic        cd_valid, cd_host, cd_we, cd_scrub;
  logic [9:0]  cd_index;
  logic [10:0] cd_length;
  logic [63:0] cd_wdata;
  logic        cr_valid, cr_host, cr_we, cr_scrub, cr_corr, cr_uncorr;
  logic [9:0]  cr_index;
  logic [10:0] cr_length;
  logic [63:0] cr_wdata, cr_data;
  logic        c2_valid, c3_valid, c4_valid, c5_valid;
  logic [9:0]  c2_index, c3_index, c4_index, c5_index;
  logic [63:0] c2_data, c3_data, c4_data, c5_data;
  logic [63:0] cnt_rdata, cr_current, cr_new;
  logic        cr_forward, cr_write;
  logic        cnt_corr, cnt_uncorr;
  logic        c0_valid, c0_host, c0_scrub;
  logic [9:0]  c0_index;
  logic        count_corr, count_uncorr;

  always_comb begin
    c0_valid = 1'b0;
    c0_host  = 1'b0;
    c0_scrub = 1'b0;
    c0_index = cnt_index;
    if (cnt_valid) begin
      c0_valid = 1'b1;
    end else if (cnt_host_req) begin
      c0_valid = 1'b1;
      c0_host  = 1'b1;
      c0_index = cnt_host_index;
    end else if (cnt_scrub_pending) begin
      c0_valid = 1'b1;
      c0_scrub = 1'b1;
      c0_index = cnt_scrub_index;
    end
  end

  qm_ecc_ram #(.WIDTH(64), .DEPTH(1024), .READ_REG(1'b1)) u_counts (
    .clk              (core_clk),
    .wr_en            (c2_valid),
    .wr_addr          (c2_index),
    .wr_data          (c2_data),
    .rd_addr          (c0_index),
    .rd_data          (cnt_rdata),
    .rd_corrected     (cnt_corr),
    .rd_uncorrectable (cnt_uncorr)
  );

  // The forward selects are compared a stage early, against the stages
  // that will hold the writes when the update reaches its adders. Only the
  // newest matching stage is selected, so the sources can be ORed, and the
  // RAM word is cleared instead when any stage matches.
  logic c2_match, c3_match, c4_match, c5_match;
  logic c2_hit, c3_hit, c4_hit, c5_hit;

  assign c2_match = cr_write && cr_index == cd_index;
  assign c3_match = c2_valid && c2_index == cd_index;
  assign c4_match = c3_valid && c3_index == cd_index;
  assign c5_match = c4_valid && c4_index == cd_index;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) {c2_hit, c3_hit, c4_hit, c5_hit} <= '0;
    else begin
      c2_hit <= c2_match;
      c3_hit <= c3_match && !c2_match;
      c4_hit <= c4_match && !c3_match && !c2_match;
      c5_hit <= c5_match && !c4_match && !c3_match && !c2_match;
    end

  always_ff @(posedge core_clk)
    if (c2_match || c3_match || c4_match || c5_match) cr_data <= '0;
    else                                              cr_data <= cnt_rdata;

`ifndef SYNTHESIS
  logic c2_newest, c3_newest, c4_newest, c5_newest;
  assign c2_newest = c2_valid && c2_index == cr_index;
  assign c3_newest = c3_valid && c3_index == cr_index && !c2_newest;
  assign c4_newest = c4_valid && c4_index == cr_index && !c2_newest && !c3_newest;
  assign c5_newest = c5_valid && c5_index == cr_index && !c2_newest && !c3_newest && !c4_newest;

  always_ff @(posedge core_clk)
    if ({c2_hit, c3_hit, c4_hit, c5_hit} != {c2_newest, c3_newest, c4_newest, c5_newest}
        || (cr_forward && cr_data != '0))
      $error("qm: registered counter forward select differs from the write stages");
`endif

  // A host access or the scrub adds nothing, so the adders take a gated
  // step and no select follows them.
  logic cr_step;
  assign cr_step = !cr_host && !cr_scrub;

  always_comb begin
    cr_forward = c2_hit || c3_hit || c4_hit || c5_hit;
    cr_current = ({64{c2_hit}} & c2_data) | ({64{c3_hit}} & c3_data) | ({64{c4_hit}} & c4_data)
               | ({64{c5_hit}} & c5_data) | cr_data;
    if (cr_host && cr_we) cr_new = cr_wdata;
    else                  cr_new = {cr_current[63:32] + 32'(cr_step ? cr_length : 11'd0),
                                    cr_current[31:0] + 32'(cr_step)};

    // A host read writes nothing back, and the scrub only a word that it
    // corrected, so an uncorrectable word never gets fresh check bits.
    cr_write = cr_valid && ((!cr_host && !cr_scrub) || cr_we || (cr_scrub && cr_corr && !cr_forward));
  end

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      c1_valid <= 1'b0;
      c1_host  <= 1'b0;
      c1_we    <= 1'b0;
      c1_scrub <= 1'b0;
      c1_index <= '0;
      c1_length <= '0;
      c1_wdata <= '0;
      cd_valid  <= 1'b0;
      cd_host   <= 1'b0;
      cd_we     <= 1'b0;
      cd_scrub  <= 1'b0;
      cd_index  <= '0;
      cd_length <= '0;
      cd_wdata  <= '0;
      cr_valid  <= 1'b0;
      cr_host   <= 1'b0;
      cr_we     <= 1'b0;
      cr_scrub  <= 1'b0;
      cr_corr   <= 1'b0;
      cr_uncorr <= 1'b0;
      cr_index  <= '0;
      cr_length <= '0;
      cr_wdata  <= '0;
      c2_valid <= 1'b0;
      c2_index <= '0;
      c2_data  <= '0;
      c3_valid <= 1'b0;
      c3_index <= '0;
      c3_data  <= '0;
      c4_valid <= 1'b0;
      c4_index <= '0;
      c4_data  <= '0;
      c5_valid <= 1'b0;
      c5_index <= '0;
      c5_data  <= '0;
      cnt_host_done  <= 1'b0;
      cnt_host_err   <= 1'b0;
      cnt_host_corr  <= 1'b0;
      cnt_scrub_pending <= 1'b0;
      cnt_scrub_index   <= '0;
      count_corr   <= 1'b0;
      count_uncorr <= 1'b0;
    end else begin
      c1_valid  <= c0_valid;
      c1_host   <= c0_host;
      c1_we     <= c0_host && cnt_host_we;
      c1_scrub  <= c0_scrub;
      c1_index  <= c0_index;
      c1_length <= cnt_length;
      c1_wdata  <= cnt_host_wdata;
      cd_valid  <= c1_valid;
      cd_host   <= c1_host;
      cd_we     <= c1_we;
      cd_scrub  <= c1_scrub;
      cd_index  <= c1_index;
      cd_length <= c1_length;
      cd_wdata  <= c1_wdata;
      cr_valid  <= cd_valid;
      cr_host   <= cd_host;
      cr_we     <= cd_we;
      cr_scrub  <= cd_scrub;
      cr_corr   <= cnt_corr;
      cr_uncorr <= cnt_uncorr;
      cr_index  <= cd_index;
      cr_length <= cd_length;
      cr_wdata  <= cd_wdata;

      c2_valid  <= cr_write;
      c2_index  <= cr_index;
      c2_data   <= cr_new;
      c3_valid  <= c2_valid;
      c3_index  <= c2_index;
      c3_data   <= c2_data;
      c4_valid  <= c3_valid;
      c4_index  <= c3_index;
      c4_data   <= c3_data;
      c5_valid  <= c4_valid;
      c5_index  <= c4_index;
      c5_data   <= c4_data;

      cnt_host_done <= cr_valid && cr_host;
      if (cr_valid && cr_host) begin
        cnt_host_err   <= cr_uncorr && !cr_forward;
        cnt_host_corr  <= cr_corr && !cr_forward;
      end

      if (scrub_tick) cnt_scrub_pending <= 1'b1;
      if (c0_scrub) begin
        cnt_scrub_pending <= 1'b0;
        cnt_scrub_index   <= cnt_scrub_index + 10'd1;
      end

      // the error counters hold the scrub's findings only
      count_corr   <= cr_valid && cr_scrub && cr_corr && !cr_forward;
      count_uncorr <= cr_valid && cr_scrub && cr_uncorr && !cr_forward;
    end

  // host copy, zero between returns
  always_ff @(posedge core_clk)
    if (cr_valid && cr_host) cnt_host_rdata <= cr_current;
    else                     cnt_host_rdata <= '0;

  // ==========================================================================
  // Register bus and table window
  // ==========================================================================
  logic [7:0]  tbl_sel;
  logic [31:0] tbl_index;
  logic        tbl_busy, tbl_error, tbl_corrected, tbl_reading, tbl_limit;
  logic [31:0] tbl_data [4];
  logic [15:0] link_ecc_corr, link_ecc_uncorr, state_ecc_corr, state_ecc_uncorr;
  logic [15:0] head_ecc_corr, head_ecc_uncorr, tail_ecc_corr, tail_ecc_uncorr;
  logic [15:0] cnt_ecc_corr, cnt_ecc_uncorr, desc_ecc_corr, desc_ecc_uncorr;
  logic        maint_host_req, maint_wait_result;
  logic [2:0]  maint_host_kind;
  logic        head_host_pending, tail_host_pending;

  // An error found in the cycle of the clearing read is counted from zero,
  // so it is never lost between two reads. The counters take core_rst and
  // the clear through the flip-flops' synchronous reset, which saves a data
  // select per bit. core_rst is held for three clocks by its synchronizer,
  // so they are cleared before it is released. Saturation is read from the
  // carry out of the increment.
  logic        clear_on_read;
  logic [15:0] ecc_counts [12];
  logic [11:0] ecc_found;
  logic [5:0]  ecc_wipe;

  assign ecc_found = {desc_uncorr, desc_corr, count_uncorr, count_corr, tail_uncorr, tail_corr,
                      head_uncorr, head_corr, state_uncorr, state_corr, link_uncorr, link_corr};

  always_comb
    for (int k = 0; k < 6; k++) ecc_wipe[k] = clear_on_read && reg_addr == 16'h0218 + 16'(4 * k);

  always_ff @(posedge core_clk)
    for (int k = 0; k < 12; k++) begin
      logic [16:0] sum;
      sum = 17'(ecc_counts[k]) + 17'd1;
      if (rst || ecc_wipe[k / 2])        ecc_counts[k][15:1] <= '0;
      else if (ecc_found[k] && !sum[16]) ecc_counts[k][15:1] <= sum[15:1];
      if (rst)                           ecc_counts[k][0] <= 1'b0;
      else if (ecc_wipe[k / 2])          ecc_counts[k][0] <= ecc_found[k];
      else if (ecc_found[k] && !sum[16]) ecc_counts[k][0] <= sum[0];
    end

  assign {link_ecc_uncorr, link_ecc_corr}   = {ecc_counts[1], ecc_counts[0]};
  assign {state_ecc_uncorr, state_ecc_corr} = {ecc_counts[3], ecc_counts[2]};
  assign {head_ecc_uncorr, head_ecc_corr}   = {ecc_counts[5], ecc_counts[4]};
  assign {tail_ecc_uncorr, tail_ecc_corr}   = {ecc_counts[7], ecc_counts[6]};
  assign {cnt_ecc_uncorr, cnt_ecc_corr}     = {ecc_counts[9], ecc_counts[8]};
  assign {desc_ecc_uncorr, desc_ecc_corr}   = {ecc_counts[11], ecc_counts[10]};

  // host maintenance operations share the state pipeline with init and scrub
  logic        state_scrub_pending;
  logic [6:0]  state_scrub_queue;
  always_comb begin
    maint_op_req   = 1'b0;
    maint_op_client = CL_MAINT;
    maint_op_kind  = OP_SCRUB;
    maint_op_queue = state_scrub_queue;
    maint_op_value = tbl_data[0][23:0];
    if (init_state == I_QUEUES && init_step == 2'd0) begin
      maint_op_req   = 1'b1;
      maint_op_kind  = powered ? OP_FLUSH : OP_RESET;
      maint_op_queue = init_queue[6:0];
      maint_op_value = 24'd1;
    end else if (maint_host_req) begin
      maint_op_req   = 1'b1;
      maint_op_kind  = maint_host_kind;
      maint_op_client = CL_HOST;
      maint_op_queue = tbl_index[6:0];
    end else if (state_scrub_pending && ready) begin
      maint_op_req   = 1'b1;
    end
  end

  logic host_hit_state;
  assign host_hit_state = maint_host_req && maint_op_gnt && !(init_state == I_QUEUES && init_step == 2'd0);

  assign tail_req[4]   = tail_host_pending;
  assign tail_we[4]    = 1'b0;
  assign tail_addr[4]  = tbl_index[6:0];
  assign tail_wdata[4] = '0;
  assign head_req[3]   = head_host_pending;
  assign head_we[3]    = 1'b0;
  assign head_addr[3]  = tbl_index[6:0];
  assign head_wdata[3] = '0;

  assign link_host_page = tbl_index[13:0];

  // A command is taken only for a known table and an index inside it, and a
  // write only for QCOUNT and QLIMIT. Any other command leaves the window
  // as it was. The decoded command is registered and starts a cycle after
  // its register write, with the window held in that cycle too.
  logic tbl_write_cmd, tbl_read_cmd, tbl_take;
  logic tbl_command, tbl_command_write, tbl_hold;
  logic queue_index_ok, count_index_ok, link_index_ok;

  assign queue_index_ok = tbl_index[31:7] == '0;
  assign count_index_ok = tbl_index[31:10] == '0;
  assign link_index_ok  = tbl_index[31:14] == '0;
  assign tbl_write_cmd  = reg_wdata == 32'd1;
  assign tbl_read_cmd   = reg_wdata == 32'd2;

  always_comb
    case (tbl_sel)
      TID_QCOUNT:                     tbl_take = count_index_ok && (tbl_write_cmd || tbl_read_cmd);
      TID_QLIMIT:                     tbl_take = queue_index_ok && (tbl_write_cmd || tbl_read_cmd);
      TID_QSTATE, TID_HEAD, TID_TAIL: tbl_take = queue_index_ok && tbl_read_cmd;
      TID_LINK:                       tbl_take = link_index_ok && tbl_read_cmd;
      default:                        tbl_take = 1'b0;
    endcase

  assign tbl_hold = tbl_busy || tbl_command;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      tbl_command       <= 1'b0;
      tbl_command_write <= 1'b0;
    end else begin
      tbl_command       <= reg_req && reg_we && reg_addr == TBL_CMD && !tbl_hold && tbl_take;
      tbl_command_write <= tbl_write_cmd;
    end

  // A finished read is registered once before TBL_DATA, so the return mux
  // stays off the register write path. The sources are one-hot, because
  // one command runs at a time, and the counter and link values are zero
  // outside their return.
  logic        state_return, tbl_returned;
  logic        tbl_done, tbl_load, tbl_found_uncorr, tbl_found_corr;
  logic [31:0] tbl_return [4];

  assign state_return = maint_wait_result && res_valid && res_client == CL_HOST;
  assign tbl_returned = state_return || cnt_host_done || link_host_done || head_rvalid[3] || tail_rvalid[4];

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      tbl_done         <= 1'b0;
      tbl_load         <= 1'b0;
      tbl_found_uncorr <= 1'b0;
      tbl_found_corr   <= 1'b0;
    end else begin
      tbl_done         <= tbl_returned;
      tbl_load         <= tbl_returned && tbl_reading;
      tbl_found_uncorr <= (state_return && res_uncorrectable) || (cnt_host_done && cnt_host_err)
                          || (link_host_done && link_host_error) || (head_rvalid[3] && head_rdata_uncorr)
                          || (tail_rvalid[4] && tail_rdata_uncorr);
      tbl_found_corr   <= (state_return && res_corrected) || (cnt_host_done && cnt_host_corr)
                          || (link_host_done && link_host_corrected) || (head_rvalid[3] && head_rdata_corr)
                          || (tail_rvalid[4] && tail_rdata_corr);
    end

  // words above each table's width stay 0
  logic state_limit, state_word;
  assign state_limit = state_return && tbl_limit;
  assign state_word  = state_return && !tbl_limit;

  always_ff @(posedge core_clk) begin
    tbl_return[0] <= ({32{state_limit}} & {8'd0, res_state[136:113]})
                   | ({32{state_word}} & {8'd0, res_state[23:0]})
                   | cnt_host_rdata[31:0]
                   | {18'd0, link_host_value}
                   | ({32{head_rvalid[3]}} & head_rdata[31:0])
                   | ({32{tail_rvalid[4]}} & tail_rdata[31:0]);
    tbl_return[1] <= ({32{state_word}} & res_state[55:24])
                   | cnt_host_rdata[63:32]
                   | ({32{head_rvalid[3]}} & head_rdata[63:32])
                   | ({32{tail_rvalid[4]}} & tail_rdata[63:32]);
    tbl_return[2] <= ({32{state_word}} & res_state[87:56])
                   | ({32{head_rvalid[3]}} & head_rdata[95:64])
                   | ({32{tail_rvalid[4]}} & {8'd0, tail_rdata[87:64]});
    tbl_return[3] <= ({32{state_word}} & {1'b0, res_state[112:98], 6'd0, res_state[97:88]})
                   | ({32{head_rvalid[3]}} & {30'd0, head_rdata[97:96]});
  end

  // WRED profile writes and the read-back copy
  always_comb begin
    profile_we    = '0;
    profile_index = reg_addr[7:4];
    profile_wdata = reg_wdata[23:0];
    if (reg_req && reg_we && reg_addr[15:8] == 8'h03 && reg_addr[3:2] != 2'd3)
      profile_we[reg_addr[3:2]] = 1'b1;
  end

  logic [23:0] min_read, max_read;
  logic [15:0] slope_read;

  qm_profile_ram u_profile_copy (
    .clk          (core_clk),
    .rst          (rst),
    .write_enable (profile_we),
    .write_index  (profile_index),
    .write_data   (profile_wdata),
    .min_index    (reg_addr[7:4]),
    .max_index    (reg_addr[7:4]),
    .slope_index  (reg_addr[7:4]),
    .min_th       (min_read),
    .max_th       (max_read),
    .slope        (slope_read)
  );

  logic [31:0] reg_read_value;

  always_comb begin
    reg_read_value = REG_UNKNOWN;
    case (reg_addr)
      TBL_SEL:    reg_read_value = {24'd0, tbl_sel};
      TBL_INDEX:  reg_read_value = tbl_index;
      TBL_CMD:    reg_read_value = 32'd0;
      TBL_STATUS: reg_read_value = {29'd0, tbl_corrected, tbl_error, tbl_hold};
      16'h0200:   reg_read_value = {28'd0, link_init_busy, flush_state != F_IDLE, sram_up, ready};
      16'h0204:   reg_read_value = {17'd0, free_acct};
      16'h0208:   reg_read_value = {17'd0, free_reserve};
      16'h020C:   reg_read_value = {27'd0, idle_shift};
      16'h0210:   reg_read_value = weights;
      16'h0214:   reg_read_value = lfsr_state;
      16'h0218:   reg_read_value = {link_ecc_uncorr, link_ecc_corr};
      16'h021C:   reg_read_value = {state_ecc_uncorr, state_ecc_corr};
      16'h0220:   reg_read_value = {head_ecc_uncorr, head_ecc_corr};
      16'h0224:   reg_read_value = {tail_ecc_uncorr, tail_ecc_corr};
      16'h0228:   reg_read_value = {cnt_ecc_uncorr, cnt_ecc_corr};
      16'h022C:   reg_read_value = {desc_ecc_uncorr, desc_ecc_corr};
      16'h0230:   reg_read_value = {17'd0, link_free_count};
      default:
        if (reg_addr[15:8] == 8'h01 && reg_addr[7:4] == 4'd0)
          reg_read_value = tbl_data[reg_addr[3:2]];
        else if (reg_addr[15:8] == 8'h01 && reg_addr[7:2] < 6'd36)
          reg_read_value = 32'd0;
        else if (reg_addr[15:8] == 8'h03 && reg_addr[3:2] != 2'd3)
          case (reg_addr[3:2])
            2'd0:    reg_read_value = {8'd0, min_read};
            2'd1:    reg_read_value = {8'd0, max_read};
            default: reg_read_value = {16'd0, slope_read};
          endcase
    endcase
  end

  assign clear_on_read = reg_req && !reg_we && reg_addr >= 16'h0218 && reg_addr <= 16'h022C;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      free_reserve <= 15'd64;
      free_floor   <= 16'd69;
      idle_shift   <= 5'd10;
      weights      <= 32'h9999_9999;
      lfsr_load    <= 1'b0;
      lfsr_seed    <= 32'hACE1_2345;
      tbl_sel        <= '0;
      tbl_index      <= '0;
      tbl_busy       <= 1'b0;
      tbl_error      <= 1'b0;
      tbl_corrected  <= 1'b0;
      tbl_reading    <= 1'b0;
      tbl_limit      <= 1'b0;
      for (int k = 0; k < 4; k++) tbl_data[k] <= '0;
      maint_host_req <= 1'b0;
      maint_host_kind <= OP_READ;
      maint_wait_result <= 1'b0;
      cnt_host_req   <= 1'b0;
      cnt_host_we    <= 1'b0;
      cnt_host_index <= '0;
      cnt_host_wdata <= '0;
      link_host_req  <= 1'b0;
      head_host_pending <= 1'b0;
      tail_host_pending <= 1'b0;
      state_scrub_pending <= 1'b0;
      state_scrub_queue   <= '0;
    end else begin
      reg_ack       <= reg_req;
      reg_rdata     <= reg_read_value;
      lfsr_load     <= 1'b0;
      link_host_req <= 1'b0;
      if (cnt_host_req && !cnt_valid) cnt_host_req <= 1'b0;

      // register writes
      if (reg_req && reg_we) begin
        case (reg_addr)
          TBL_SEL:   if (!tbl_hold) tbl_sel   <= reg_wdata[7:0];
          TBL_INDEX: if (!tbl_hold) tbl_index <= reg_wdata;
          16'h0208: begin
            free_reserve <= reg_wdata[14:0];
            free_floor   <= 16'(reg_wdata[14:0]) + 16'd5;
          end
          16'h020C: idle_shift   <= reg_wdata[4:0];
          16'h0210: weights      <= reg_wdata;
          16'h0214: begin
            lfsr_seed <= reg_wdata;
            lfsr_load <= 1'b1;
          end
          default:
            if (reg_addr[15:8] == 8'h01 && reg_addr[7:4] == 4'd0 && !tbl_hold)
              tbl_data[reg_addr[3:2]] <= reg_wdata;
        endcase
      end

      // table commands
      if (tbl_command) begin
        tbl_busy      <= 1'b1;
        tbl_error     <= 1'b0;
        tbl_corrected <= 1'b0;
        tbl_reading   <= !tbl_command_write;
        tbl_limit     <= tbl_sel == TID_QLIMIT;
        case (tbl_sel)
          TID_QCOUNT: begin
            cnt_host_req   <= 1'b1;
            cnt_host_we    <= tbl_command_write;
            cnt_host_index <= tbl_index[9:0];
            cnt_host_wdata <= {tbl_data[1], tbl_data[0]};
          end
          TID_QLIMIT, TID_QSTATE: begin
            maint_host_req  <= 1'b1;
            maint_host_kind <= tbl_command_write ? OP_LIMIT : OP_READ;
          end
          TID_LINK: link_host_req     <= 1'b1;
          TID_HEAD: head_host_pending <= 1'b1;
          TID_TAIL: tail_host_pending <= 1'b1;
          default: ;
        endcase
      end

      // A read loads every TBL_DATA word and its status, and a write leaves
      // TBL_DATA as the host wrote it.
      if (host_hit_state) begin
        maint_host_req    <= 1'b0;
        maint_wait_result <= 1'b1;
      end
      if (state_return) maint_wait_result <= 1'b0;
      if (head_gnt[3]) head_host_pending <= 1'b0;
      if (tail_gnt[4]) tail_host_pending <= 1'b0;
      if (tbl_done) tbl_busy <= 1'b0;
      if (tbl_load) begin
        tbl_error     <= tbl_found_uncorr;
        tbl_corrected <= tbl_found_corr;
        for (int k = 0; k < 4; k++) tbl_data[k] <= tbl_return[k];
      end

      // state RAM scrub runs as a pipeline operation
      if (scrub_tick) state_scrub_pending <= 1'b1;
      if (maint_op_gnt && !host_hit_state && maint_op_kind == OP_SCRUB) begin
        state_scrub_pending <= 1'b0;
        state_scrub_queue   <= state_scrub_queue + 7'd1;
      end
    end

  // clear only resets clock-crossing pointers, and the unit has none
  logic unused_inputs;
  assign unused_inputs = ^{clear, reg_index, tail_rvalid[3], head_rvalid[2], head_rvalid_next[3:1],
                          head_rdata_next[97:72], tail_rvalid_next[4:1]};

endmodule
