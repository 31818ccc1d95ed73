// ============================================================================
// downlink.sv — four downlink ports, label read arbiter and registers
// ============================================================================

module downlink #(
  parameter int VARIANT = 0
) (
  input  logic                  clear,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic [31:0]           core_time,
  input  logic [3:0]            tx_eclk,
  input  logic                  tx_sclk,
  input  logic                  tx_rst,
  output logic [3:0]            pad_clk,
  output logic [3:0]            pad_data0,
  output logic [3:0]            pad_data1,
  input  logic [3:0]            pad_credit,
  input  logic                  elig_valid,
  input  logic [6:0]            elig_queue,
  input  logic                  flush_valid,
  input  logic [6:0]            flush_queue,
  output logic [3:0]            deq_valid,
  input  logic [3:0]            deq_ready,
  output logic [6:0]            deq_queue [4],
  input  logic [3:0]            dq_valid,
  output logic [3:0]            dq_ready,
  input  router_pkg::pkt_word_t dq_word [4],
  input  router_pkg::deq_meta_t dq_meta [4],
  output logic [3:0]            port_down,
  output logic                  nh_rd_valid,
  output logic [11:0]           nh_rd_index,
  output logic [1:0]            nh_rd_tag,
  input  logic                  nh_rd_done,
  input  logic [1:0]            nh_rd_done_tag,
  input  logic [19:0]           nh_rd_label,
  input  logic                  nh_rd_err,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [3:0]            reg_index,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  import router_pkg::*;

  localparam int K = classes(VARIANT);

  // observation points, read by the testbench through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  obs_elig;
  logic [6:0]  obs_elig_queue [0:3];
  logic [3:0]  obs_credit;
  logic [1:0]  obs_credit_beam [0:3];
  logic [15:0] obs_credit_freed [0:3];
  logic [3:0]  obs_sched;
  logic [6:0]  obs_sched_queue [0:3];
  logic [3:0]  obs_port_up;
  logic [3:0]  obs_port_down;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]  nh_req, nh_grant;

  // queue manager events, registered once with their port decoded
  logic [3:0] elig_seen, flush_seen;
  logic       elig_flushed;
  logic [6:0] elig_seen_queue;
  logic [4:0] flush_seen_queue;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      elig_seen        <= '0;
      flush_seen       <= '0;
      elig_flushed     <= 1'b0;
      elig_seen_queue  <= '0;
      flush_seen_queue <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        elig_seen[p]  <= elig_valid  && elig_queue[6:5]  == 2'(p) && (K == 8 || !elig_queue[2]);
        flush_seen[p] <= flush_valid && flush_queue[6:5] == 2'(p) && (K == 8 || !flush_queue[2]);
      end
      elig_flushed     <= elig_valid && flush_valid && elig_queue == flush_queue;
      elig_seen_queue  <= elig_queue;
      flush_seen_queue <= flush_queue[4:0];
    end
  logic [11:0] nh_index [4];
  logic [3:0]  quantum_we;
  logic [2:0]  quantum_index;
  logic [15:0] quantum_read [4];
  logic [15:0] sent [4][4];
  logic [15:0] freed [4][4];
  logic [4:0]  status [4];
  logic [31:0] packets [4], aborts [4], port_downs [4], credit_msgs [4];

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // ========================================================================
    // tx_sclk side
    // ========================================================================
    logic        tx_port_rst;
    logic        clear_copy, core_clear, core_rst_copy, tx_clear, tx_rst_copy, gear_rst_copy;
    logic        data_rd_en, data_rd_valid, data_rd_empty;
    logic [67:0] data_rd_data;
    logic        meta_rd_en, meta_rd_valid, meta_rd_empty;
    logic [40:0] meta_rd_data;
    logic        credit_toggle;
    logic [1:0]  credit_beam_tx;
    logic [15:0] credit_value_tx;
    logic [4:0]  status_tx;

    // Each port takes its own core_clk copies of clear and core_rst, and its
    // own tx_sclk copies of tx_rst, so that the copies are placed by the port
    // and no reset net reaches from the shell to every port within one
    // clock. The gearbox and output cells, which sit by the pins, take a
    // tx_rst copy apart from the port state and framer. A second clear copy,
    // core_clear, clears the core side of both FIFOs, so that clear_copy
    // stays by its synchronizer. keep stops synthesis from merging the four
    // ports' copies into one. A copy adds one clock to the release only.
    (* keep *) always_ff @(posedge core_clk or posedge clear)
      if (clear) clear_copy <= 1'b1;
      else       clear_copy <= 1'b0;

    (* keep *) always_ff @(posedge core_clk or posedge clear)
      if (clear) core_clear <= 1'b1;
      else       core_clear <= 1'b0;

    (* keep *) always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) core_rst_copy <= 1'b1;
      else          core_rst_copy <= 1'b0;

    (* keep *) always_ff @(posedge tx_sclk or posedge tx_rst)
      if (tx_rst) tx_rst_copy <= 1'b1;
      else        tx_rst_copy <= 1'b0;

    (* keep *) always_ff @(posedge tx_sclk or posedge tx_rst)
      if (tx_rst) gear_rst_copy <= 1'b1;
      else        gear_rst_copy <= 1'b0;

    sync_reset u_clear_sync (.clk (tx_sclk), .rst_in (clear_copy), .rst_out (tx_clear));

    downlink_tx u_tx (
      .tx_sclk       (tx_sclk),
      .tx_eclk       (tx_eclk[p]),
      .tx_rst        (tx_rst_copy),
      .gear_rst      (gear_rst_copy),
      .core_rst      (core_rst_copy),
      .core_down     (port_down[p]),
      .pad_clk       (pad_clk[p]),
      .pad_data0     (pad_data0[p]),
      .pad_data1     (pad_data1[p]),
      .pad_credit    (pad_credit[p]),
      .tx_port_rst   (tx_port_rst),
      .data_rd_en    (data_rd_en),
      .data_rd_data  (data_rd_data),
      .data_rd_valid (data_rd_valid),
      .data_rd_empty (data_rd_empty),
      .meta_rd_en    (meta_rd_en),
      .meta_rd_data  (meta_rd_data),
      .meta_rd_valid (meta_rd_valid),
      .meta_rd_empty (meta_rd_empty),
      .credit_toggle (credit_toggle),
      .credit_beam   (credit_beam_tx),
      .credit_value  (credit_value_tx),
      .status        (status_tx)
    );

    // ========================================================================
    // Crossings
    // ========================================================================
    logic        data_we, data_far_down;
    logic [67:0] data_word;
    logic        meta_we, meta_far_down;
    logic [40:0] meta_word;

    // A writer restart shows as an empty FIFO, which the framer handles. The
    // full flags are implied by the level tests below.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        data_writer_down, meta_writer_down;
    logic        data_full, meta_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0]  data_level;
    logic [4:0]  meta_level;

    // Space reaches the rewrite as a register per FIFO and the far-side state
    // of both FIFOs as one, and the rewrite's writes reach the FIFOs through
    // one more. The level behind a room flag misses at most the two writes
    // issued before a write and the write itself, so three places of margin
    // (509 of 512 words, 13 of 16 records) cover them. A write that meets a
    // far-side restart is dropped inside the FIFO.
    logic        data_room, meta_room, far_held;
    logic        data_write, meta_write;
    logic [67:0] data_write_word;
    logic [40:0] meta_write_word;
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        data_room  <= 1'b0;
        meta_room  <= 1'b0;
        far_held   <= 1'b1;
        data_write <= 1'b0;
        meta_write <= 1'b0;
      end else begin
        data_room  <= data_level < 10'd509;
        meta_room  <= meta_level < 5'd13;
        far_held   <= data_far_down || meta_far_down;
        data_write <= data_we;
        meta_write <= meta_we;
      end

    always_ff @(posedge core_clk) begin
      data_write_word <= data_word;
      meta_write_word <= meta_word;
    end

    // Store and forward, 512 words covers the largest frame with room to
    // spare. The block RAM output register is on, because the array's own
    // clock-to-out does not fit a tx_sclk period. The framer takes a word
    // in eight clocks at most and a record per frame, so both FIFOs read
    // every other clock at most (READ_GAP).
    // Each FIFO read side takes the port reset through a copy of its own,
    // a clock late, because the packet FIFO sits by its block RAM far from
    // the framer and the reset fans out to its pointers. The framer makes
    // no read while it is held, so the late clock only delays the release.
    // A tx_rst still reaches the read sides at once.
    logic data_read_rst, meta_read_rst;
    reset_copy u_data_read_rst (.clk (tx_sclk), .rst (tx_rst_copy), .d (tx_port_rst), .q (data_read_rst));
    reset_copy u_meta_read_rst (.clk (tx_sclk), .rst (tx_rst_copy), .d (tx_port_rst), .q (meta_read_rst));

    async_fifo #(
      .WIDTH (68), .ADDR_W (9), .LEVEL_STAGE (1'b1), .BLOCK_OUTREG (1'b1), .EMPTY_STAGE (1'b1),
      .STEP_STAGE (1'b1), .STEP_AHEAD (1'b1), .READ_GAP (1'b1), .WRITE_STAGE (1'b1)
    ) u_data_fifo (
      .wr_clk      (core_clk),
      .wr_clear    (core_clear),
      .wr_rst      (core_rst),
      .wr_en       (data_write),
      .wr_data     (data_write_word),
      .wr_full     (data_full),
      .wr_far_down (data_far_down),
      .wr_level    (data_level),
      .rd_clk      (tx_sclk),
      .rd_clear    (tx_clear),
      .rd_rst      (data_read_rst),
      .rd_en       (data_rd_en),
      .rd_data     (data_rd_data),
      .rd_valid    (data_rd_valid),
      .rd_empty    (data_rd_empty),
      .rd_far_down (data_writer_down)
    );

    async_fifo #(
      .WIDTH (41), .ADDR_W (4), .LEVEL_STAGE (1'b1), .EMPTY_STAGE (1'b1), .STEP_STAGE (1'b1),
      .STEP_AHEAD (1'b1), .READ_GAP (1'b1), .WRITE_STAGE (1'b1)
    ) u_meta_fifo (
      .wr_clk      (core_clk),
      .wr_clear    (core_clear),
      .wr_rst      (core_rst),
      .wr_en       (meta_write),
      .wr_data     (meta_write_word),
      .wr_full     (meta_full),
      .wr_far_down (meta_far_down),
      .wr_level    (meta_level),
      .rd_clk      (tx_sclk),
      .rd_clear    (tx_clear),
      .rd_rst      (meta_read_rst),
      .rd_en       (meta_rd_en),
      .rd_data     (meta_rd_data),
      .rd_valid    (meta_rd_valid),
      .rd_empty    (meta_rd_empty),
      .rd_far_down (meta_writer_down)
    );

    logic [4:0] status_core;
    logic       credit_seen_toggle, credit_prev;
    logic       credit_valid;
    logic       port_up, port_up_early, port_up_prev, port_down_held;

    sync_bit #(.WIDTH (5)) u_status_sync (.clk (core_clk), .rst (core_rst), .d (status_tx), .q (status_core));
    sync_bit u_credit_sync (.clk (core_clk), .rst (core_rst), .d (credit_toggle), .q (credit_seen_toggle));

    // The value register is held for a whole message, so it is sampled
    // directly. The port comes up a clock late to let the last CREDIT land.
    assign credit_valid = credit_seen_toggle != credit_prev;
    assign port_up      = status_core[0];

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        credit_prev         <= 1'b0;
        port_up_early       <= 1'b0;
        port_up_prev        <= 1'b0;
        port_down_held      <= 1'b1;
        obs_credit[p]       <= 1'b0;
        obs_credit_beam[p]  <= '0;
        obs_credit_freed[p] <= '0;
        obs_port_up[p]      <= 1'b0;
        obs_port_down[p]    <= 1'b0;
      end else begin
        credit_prev         <= credit_seen_toggle;
        port_up_early       <= port_up;
        port_up_prev        <= port_up && port_up_early;
        port_down_held      <= !(port_up && port_up_early);
        obs_credit[p]       <= credit_valid;
        obs_credit_beam[p]  <= credit_beam_tx;
        obs_credit_freed[p] <= credit_value_tx;
        obs_port_up[p]      <= port_up && port_up_early && !port_up_prev;
        obs_port_down[p]    <= !port_up && port_up_prev;
      end

    // a register of its own, because it crosses into tx_sclk
    assign port_down[p] = port_down_held;
    assign status[p]    = status_core;

    // ========================================================================
    // Core side
    // ========================================================================
    logic        sop_seen, sop_charge;
    logic [11:0] sop_length;
    logic        count_packet, count_abort;

    // Quantum registers in distributed RAM, one copy for the host as written
    // and one for the scheduler already raised to the 2,048-byte floor, which
    // keeps the compare out of the decision. A class not written since
    // core_rst reads zero and schedules with the floor.
    logic [15:0] quantum_ram [8];
    logic [15:0] quantum_floor_ram [8];
    logic [7:0]  quantum_set;
    logic [2:0]  quantum_class;
    logic [15:0] quantum_value;

    always_ff @(posedge core_clk) if (quantum_we[p]) quantum_ram[quantum_index] <= reg_wdata[15:0];
    always_ff @(posedge core_clk)
      if (quantum_we[p])
        quantum_floor_ram[quantum_index] <= (reg_wdata[15:0] < 16'(BEAM_MIN_AVAIL)) ? 16'(BEAM_MIN_AVAIL)
                                                                                  : reg_wdata[15:0];

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst)          quantum_set <= '0;
      else if (quantum_we[p]) quantum_set[quantum_index] <= 1'b1;

    assign quantum_value   = quantum_set[quantum_class] ? quantum_floor_ram[quantum_class]
                                                        : 16'(BEAM_MIN_AVAIL);
    assign quantum_read[p] = quantum_set[quantum_index] ? quantum_ram[quantum_index] : 16'd0;

    downlink_sched #(.VARIANT (VARIANT), .PORT (p)) u_sched (
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .port_up         (port_up_prev),
      .elig_valid      (elig_seen[p]),
      .elig_queue      (elig_seen_queue),
      .flush_valid     (flush_seen[p]),
      .flush_queue     (flush_seen_queue),
      .elig_flushed    (elig_flushed),
      .deq_valid       (deq_valid[p]),
      .deq_ready       (deq_ready[p]),
      .deq_queue       (deq_queue[p]),
      .sop_seen        (sop_seen),
      .sop_charge      (sop_charge),
      .sop_length      (sop_length),
      .credit_valid    (credit_valid),
      .credit_beam     (credit_beam_tx),
      .credit_freed    (credit_value_tx),
      .quantum_class   (quantum_class),
      .quantum_value   (quantum_value),
      .sent            (sent[p]),
      .freed           (freed[p]),
      .obs_elig        (obs_elig[p]),
      .obs_elig_queue  (obs_elig_queue[p]),
      .obs_sched       (obs_sched[p]),
      .obs_sched_queue (obs_sched_queue[p])
    );

    downlink_rewrite #(.VARIANT (VARIANT)) u_rewrite (
      .core_clk      (core_clk),
      .core_rst      (core_rst),
      .port_up       (port_up_prev),
      .dq_valid      (dq_valid[p]),
      .dq_ready      (dq_ready[p]),
      .dq_word       (dq_word[p]),
      .dq_meta       (dq_meta[p]),
      .nh_req        (nh_req[p]),
      .nh_index      (nh_index[p]),
      .nh_grant      (nh_grant[p]),
      .nh_done       (nh_rd_done && nh_rd_done_tag == 2'(p)),
      .nh_label      (nh_rd_label),
      .nh_err        (nh_rd_err),
      .sop_seen      (sop_seen),
      .sop_charge    (sop_charge),
      .sop_length    (sop_length),
      .data_we       (data_we),
      .data_word     (data_word),
      .meta_we       (meta_we),
      .meta_word     (meta_word),
      .fifo_room     (data_room && meta_room),
      .far_down      (far_held),
      .count_packet  (count_packet),
      .count_abort   (count_abort)
    );

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        packets[p]     <= '0;
        aborts[p]      <= '0;
        port_downs[p]  <= '0;
        credit_msgs[p] <= '0;
      end else begin
        if (count_packet)     packets[p]     <= packets[p] + 32'd1;
        if (count_abort)      aborts[p]      <= aborts[p] + 32'd1;
        if (obs_port_down[p]) port_downs[p]  <= port_downs[p] + 32'd1;
        if (obs_credit[p])    credit_msgs[p] <= credit_msgs[p] + 32'd1;
      end
  end

  // ==========================================================================
  // Next-hop label reads, round robin over the ports
  // ==========================================================================
  logic [1:0] nh_last;
  logic [1:0] nh_pick;
  logic       nh_any;

  always_comb begin
    nh_any  = |nh_req;
    nh_pick = nh_last;
    for (int step = 4; step >= 1; step--)
      if (nh_req[2'(nh_last + 2'(step))]) nh_pick = 2'(nh_last + 2'(step));
    nh_grant = '0;
    nh_grant[nh_pick] = nh_any;
  end

  assign nh_rd_valid = nh_any;
  assign nh_rd_index = nh_index[nh_pick];
  assign nh_rd_tag   = nh_pick;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)    nh_last <= 2'd3;
    else if (nh_any) nh_last <= nh_pick;

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [15:0] REG_STATUS      = 16'h0200;
  localparam logic [15:0] REG_PACKETS     = 16'h0204;
  localparam logic [15:0] REG_ABORTS      = 16'h0208;
  localparam logic [15:0] REG_PORT_DOWNS  = 16'h020C;
  localparam logic [15:0] REG_CREDIT_MSGS = 16'h0210;
  localparam logic [15:0] REG_QUANTUM     = 16'h0220;
  localparam logic [15:0] REG_CREDIT      = 16'h0240;

  logic [1:0] port;
  logic       port_ok, quantum_hit;
  assign port          = reg_index[1:0];
  assign port_ok       = reg_index[3:2] == 2'b00;
  assign quantum_index = reg_addr[4:2];
  assign quantum_hit   = reg_addr[15:5] == REG_QUANTUM[15:5] && reg_addr[1:0] == 2'b00
                      && int'(reg_addr[4:2]) < K;

  always_comb begin
    quantum_we = '0;
    quantum_we[port] = reg_req && reg_we && port_ok && quantum_hit;
  end

  // A read takes two clocks. The first registers one select per source,
  // decoded from the request, with the addressed quantum, and the second
  // ORs the gated sources into the read data. The sources are thus sampled
  // in the clock after the request, and the address decode has a clock to
  // itself.
  localparam int SOURCES = 9;

  logic               credit_hit, read_ack, read_unknown;
  logic [3:0]         credit_select;
  logic [SOURCES-1:0] read_select [PORTS];
  logic [SOURCES-1:0] select_now  [PORTS];
  logic [31:0]        read_value;
  logic [15:0]        quantum_held;

  always_comb begin
    for (int b = 0; b < 4; b++) credit_select[b] = reg_addr == REG_CREDIT + 16'(4 * b);
    credit_hit = |credit_select;

    for (int q = 0; q < PORTS; q++) begin
      logic here;
      here = reg_req && port_ok && port == 2'(q);
      select_now[q] = {here && credit_select[3], here && credit_select[2],
                       here && credit_select[1], here && credit_select[0],
                       here && reg_addr == REG_CREDIT_MSGS, here && reg_addr == REG_PORT_DOWNS,
                       here && reg_addr == REG_ABORTS, here && reg_addr == REG_PACKETS,
                       here && reg_addr == REG_STATUS};
    end

    read_value = read_unknown ? REG_UNKNOWN : 32'd0;
    for (int q = 0; q < PORTS; q++) begin
      read_value |= {32{read_select[q][0]}} & {27'd0, status[q]};
      read_value |= {32{read_select[q][1]}} & packets[q];
      read_value |= {32{read_select[q][2]}} & aborts[q];
      read_value |= {32{read_select[q][3]}} & port_downs[q];
      read_value |= {32{read_select[q][4]}} & credit_msgs[q];
      for (int b = 0; b < 4; b++)
        read_value |= {32{read_select[q][5 + b]}} & {sent[q][b], freed[q][b]};
    end
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      read_ack     <= 1'b0;
      read_unknown <= 1'b0;
      for (int q = 0; q < PORTS; q++) read_select[q] <= '0;
      quantum_held <= '0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      read_ack     <= reg_req;
      read_unknown <= !(reg_req && port_ok
                        && (reg_addr inside {REG_STATUS, REG_PACKETS, REG_ABORTS, REG_PORT_DOWNS, REG_CREDIT_MSGS}
                            || quantum_hit || credit_hit));
      read_select  <= select_now;
      quantum_held <= (reg_req && port_ok && quantum_hit) ? quantum_read[port] : 16'd0;
      reg_ack      <= read_ack;
      reg_rdata    <= read_value | {16'd0, quantum_held};
    end

  logic unused;
  assign unused = ^{core_time, reg_wdata[31:16]};

endmodule
