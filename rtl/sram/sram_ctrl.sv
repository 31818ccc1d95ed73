// ============================================================================
// sram_ctrl.sv — lockstep ZBT SRAM pair controller and clock crossing
// ============================================================================

module sram_ctrl #(
  parameter int CAPTURE = 3
) (
  input  logic        clear,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        sram_clk,
  input  logic        sram_rst,
  input  logic [1:0]  sram_pad_rst,

  input  logic        sram_cmd_valid,
  output logic        sram_cmd_ready,
  input  logic        sram_cmd_write,
  input  logic [19:0] sram_cmd_addr,
  input  logic [5:0]  sram_cmd_words_m1,
  input  logic        sram_wr_valid,
  output logic        sram_wr_ready,
  input  logic [71:0] sram_wr_data,
  output logic        sram_rd_valid,
  output logic [71:0] sram_rd_data,
  output logic        sram_up,

  output logic [19:0] sram_a_addr,
  output logic [19:0] sram_b_addr,
  inout  wire  [35:0] sram_a_dq,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_a_clk,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_oe_n,
  output logic        sram_b_clk,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_oe_n,
  input  logic        sram_a_fb,
  input  logic        sram_b_fb,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_index,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // Command word. The crossing also carries the word offset, count and flag
  // of the command's second word, worked out in core_clk, so that a read
  // reaching an idle controller is issued straight from the FIFO output.
  typedef struct packed {
    logic        last;
    logic        second;
    logic        write;
    logic [19:0] addr;
    logic [5:0]  left;
  } cmd_t;

  typedef struct packed {
    logic [5:0]  next_offset;
    logic [5:0]  next_left;
    logic        third;
    cmd_t        cmd;
  } cmd_word_t;

  cmd_word_t core_word;
  assign core_word = '{next_offset: sram_cmd_addr[5:0] + 6'd1,
                       next_left:   sram_cmd_words_m1 - 6'd1,
                       third:       sram_cmd_words_m1 == 6'd2,
                       cmd:         '{last:   sram_cmd_words_m1 == 6'd0,
                                      second: sram_cmd_words_m1 == 6'd1,
                                      write:  sram_cmd_write,
                                      addr:   sram_cmd_addr,
                                      left:   sram_cmd_words_m1}};

  // ==========================================================================
  // Clock crossing FIFOs
  // ==========================================================================
  logic        cmd_full, cmd_far_down;
  logic        cmd_rd_en, cmd_rd_valid, cmd_empty, cmd_rd_far_down;
  cmd_word_t   cmd_rd_data;
  logic        wd_wr_en, wd_full, wd_far_down;
  logic [71:0] wd_wr_data;
  logic        wd_rd_en, wd_rd_valid, wd_empty, wd_rd_far_down;
  logic [71:0] wd_rd_data;
  logic        rdf_wr_en, rdf_full, rdf_far_down;
  logic [7:0]  rdf_level;
  logic [71:0] rdf_wr_data;
  logic        rdf_empty, rdf_rd_far_down;
  logic [5:0]  cmd_level;
  logic [5:0]  wd_level;

  async_fifo #(.WIDTH($bits(cmd_word_t)), .ADDR_W(5)) u_cmd (
    .clear       (clear),
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_en       (sram_cmd_valid && sram_cmd_ready),
    .wr_data     (core_word),
    .wr_full     (cmd_full),
    .wr_far_down (cmd_far_down),
    .wr_level    (cmd_level),
    .rd_clk      (sram_clk),
    .rd_rst      (sram_rst),
    .rd_en       (cmd_rd_en),
    .rd_data     (cmd_rd_data),
    .rd_valid    (cmd_rd_valid),
    .rd_empty    (cmd_empty),
    .rd_far_down (cmd_rd_far_down)
  );

  // Write data is held in a block RAM on the core side and crosses through
  // a 32-word distributed-RAM FIFO. A block RAM read in sram_clk would need
  // its output register, which the inferred RAM does not use.
  async_fifo #(.WIDTH(72), .ADDR_W(5)) u_write_data (
    .clear       (clear),
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_en       (wd_wr_en),
    .wr_data     (wd_wr_data),
    .wr_full     (wd_full),
    .wr_far_down (wd_far_down),
    .wr_level    (wd_level),
    .rd_clk      (sram_clk),
    .rd_rst      (sram_rst),
    .rd_en       (wd_rd_en),
    .rd_data     (wd_rd_data),
    .rd_valid    (wd_rd_valid),
    .rd_empty    (wd_empty),
    .rd_far_down (wd_rd_far_down)
  );

  // The queue manager's readers keep at most 64 words outstanding, so a
  // 128-word read-data FIFO leaves room, and its short pointers keep the
  // FIFO's own level and full logic within the sram_clk cycle.
  async_fifo #(.WIDTH(72), .ADDR_W(7)) u_read_data (
    .clear       (clear),
    .wr_clk      (sram_clk),
    .wr_rst      (sram_rst),
    .wr_en       (rdf_wr_en),
    .wr_data     (rdf_wr_data),
    .wr_full     (rdf_full),
    .wr_far_down (rdf_far_down),
    .wr_level    (rdf_level),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_en       (!rdf_empty),
    .rd_data     (sram_rd_data),
    .rd_valid    (sram_rd_valid),
    .rd_empty    (rdf_empty),
    .rd_far_down (rdf_rd_far_down)
  );

  // The timing netlist is read without SYNTHESIS to get plain registers in
  // place of the I/O cells, and NO_SIM_CHECKS keeps this check out of it.
`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
  // the bound on outstanding reads is the only guard of this FIFO
  always_ff @(posedge sram_clk)
    if (rdf_wr_en && rdf_full)
      $error("sram_ctrl: read data with the read-data FIFO full");
`endif
`endif

  // The queue manager drains read data every cycle, so the core side never
  // holds it back.
  assign sram_up = !cmd_far_down && !wd_far_down && !rdf_rd_far_down;

  // ==========================================================================
  // Write-data store (core_clk)
  // ==========================================================================
  logic [71:0] store [512];
  logic [9:0]  store_wr, store_rd;
  logic [71:0] store_q, xfer_data, direct_data;
  logic        store_q_valid, xfer_valid, direct_valid;
  logic        push, direct, store_pop, store_flush;
  logic        xfer_open;
  logic [5:0]  xfer_level_q;

  // A word that finds the store and its pipeline empty goes straight to the
  // crossing FIFO, so an idle store adds one cycle rather than three. The
  // store is emptied while the SRAM side restarts, because its words belong
  // to the queue manager's previous run.
  assign push      = sram_wr_valid && sram_wr_ready;
  assign direct    = push && xfer_open && !store_flush
                  && store_rd == store_wr && !store_q_valid && !xfer_valid;
  assign store_pop = store_rd != store_wr && xfer_open && !store_flush;

  always_ff @(posedge core_clk)
    if (push && !direct) store[store_wr[8:0]] <= sram_wr_data;

  always_ff @(posedge core_clk) begin
    store_q     <= store[store_rd[8:0]];
    xfer_data   <= store_q;
    direct_data <= sram_wr_data;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      store_wr      <= '0;
      store_rd      <= '0;
      store_q_valid <= 1'b0;
      xfer_valid    <= 1'b0;
      direct_valid  <= 1'b0;
      store_flush   <= 1'b1;
      xfer_open     <= 1'b0;
      xfer_level_q  <= '0;
    end else begin
      if (push && !direct) store_wr <= store_wr + 10'd1;
      if (store_flush)    store_rd <= store_wr;
      else if (store_pop) store_rd <= store_rd + 10'd1;
      store_q_valid <= store_pop;
      xfer_valid    <= store_q_valid && !store_flush;
      direct_valid  <= direct;
      store_flush   <= wd_far_down;
      xfer_level_q  <= wd_level;
      // five words can be on their way when the registered level is seen
      xfer_open     <= !wd_far_down && !wd_full && xfer_level_q < 6'd28;
    end

  // the two sources never hold a word in the same cycle
  assign wd_wr_en   = xfer_valid || direct_valid;
  assign wd_wr_data = direct_valid ? direct_data : xfer_data;

  // Ready comes from a register fed by registered levels, so it stops short
  // of full to cover the pushes that land meanwhile. A full FIFO with a zero
  // level is its own side still restarting.
  logic [5:0] cmd_level_q;
  logic [9:0] store_level_q;
  logic       wd_down_q;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      cmd_level_q    <= '0;
      store_level_q  <= '0;
      wd_down_q      <= 1'b1;
      sram_cmd_ready <= 1'b0;
      sram_wr_ready  <= 1'b0;
    end else begin
      cmd_level_q    <= cmd_level;
      store_level_q  <= store_wr - store_rd;
      wd_down_q      <= wd_far_down || (wd_full && wd_level == '0);
      sram_cmd_ready <= !cmd_full && !cmd_far_down && cmd_level_q < 6'd29;
      sram_wr_ready  <= !wd_down_q && store_level_q < 10'd509;
    end

  // ==========================================================================
  // Command sequencing (sram_clk)
  // ==========================================================================
  logic        sram_usable, usable_next;
  logic        issue, issue_cur, issue_fifo, issue_read;
  logic [19:0] issue_addr;
  logic        write_ok, read_ok;

  // Write data waits in a four-word buffer, so the issue decision looks at
  // a local count rather than the FIFO's pointer compare.
  logic [71:0] wbuf [4];
  logic [1:0]  wbuf_head, wbuf_tail;
  logic [2:0]  wbuf_count, wbuf_count_next;
  logic [71:0] wbuf_out;
  logic        wbuf_out_valid;
  logic        wbuf_pop;

  assign usable_next = !cmd_rd_far_down && !wd_rd_far_down && !rdf_far_down;

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) sram_usable <= 1'b0;
    else          sram_usable <= usable_next;

  cmd_t fifo_cmd, fifo_step;
  assign fifo_cmd  = cmd_rd_data.cmd;
  assign fifo_step = '{last:   fifo_cmd.second,
                       second: cmd_rd_data.third,
                       write:  fifo_cmd.write,
                       addr:   {fifo_cmd.addr[19:6], cmd_rd_data.next_offset},
                       left:   cmd_rd_data.next_left};

  // FIFO output, four-entry queue, next command, current command. Only the
  // current command feeds the pads. Every FIFO word enters the queue, and a
  // word taken at once leaves it in the same cycle, so the queue's write
  // side does not depend on the issue decision.
  cmd_t        cmdq [4];
  logic [1:0]  cmdq_head, cmdq_tail;
  logic [2:0]  cmdq_count, cmdq_count_next;
  logic        cmd_room, wd_room;
  cmd_t        nxt, cur, head_cmd;
  logic        nxt_valid, cur_valid;
  logic        head_valid, head_take, cur_accept;

  always_comb begin
    // The conditions of both kinds of access are registered a cycle ahead,
    // so the issue decision is one gate deep.
    issue_cur  = cur_valid && (cur.write ? write_ok : read_ok);
    cur_accept = !cur_valid || (issue_cur && cur.last);

    // A read that finds the queue, next and current registers empty is
    // issued from the FIFO output, and its second word, if any, is loaded.
    issue_fifo = !cur_valid && !nxt_valid && cmdq_count == '0 && cmd_rd_valid
              && !fifo_cmd.write && read_ok;
    issue      = issue_cur || issue_fifo;
    issue_read = issue && !(issue_cur && cur.write);
    issue_addr = issue_fifo ? fifo_cmd.addr : cur.addr;
    head_valid = cmdq_count != '0 || cmd_rd_valid;
    head_cmd   = cmdq_count != '0 ? cmdq[cmdq_head] : fifo_cmd;
    head_take  = head_valid && (!nxt_valid || cur_accept);

    wbuf_pop        = issue_cur && cur.write;
    wbuf_count_next = wbuf_count + 3'(wd_rd_valid) - 3'(wbuf_pop);
    cmdq_count_next = cmdq_count + 3'(cmd_rd_valid) - 3'(head_take);

    // The FIFOs gate their own reads when empty, so the enables need only
    // the room registered below.
    cmd_rd_en = sram_usable && cmd_room;
    wd_rd_en  = sram_usable && wd_room;
  end

  // Room for the words a read started now will bring, counting a read in
  // this cycle as if the FIFO were not empty.
  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      cmd_room <= 1'b0;
      wd_room  <= 1'b0;
    end else begin
      cmd_room <= cmdq_count_next + 3'(cmd_rd_en) < 3'd3;
      wd_room  <= wbuf_count_next + 3'(wd_rd_en) < 3'd4;
    end

  // A read right after a write waits one cycle so the pads release DQ
  // before the SRAM drives it.
  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      write_ok <= 1'b0;
      read_ok  <= 1'b0;
    end else begin
      write_ok <= usable_next && sram_usable && wbuf_count_next != '0;
      read_ok  <= usable_next && !wbuf_pop;
    end

  always_ff @(posedge sram_clk)
    if (wd_rd_valid) wbuf[wbuf_tail] <= wd_rd_data;

  // A restart of the far side drops the command and data in hand, which
  // belong to the old run of the queue manager.

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      wbuf_head      <= '0;
      wbuf_tail      <= '0;
      wbuf_count     <= '0;
      wbuf_out       <= '0;
      wbuf_out_valid <= 1'b0;
    end else begin
      wbuf_out       <= wbuf[wbuf_head];
      wbuf_out_valid <= wbuf_pop;
      if (!sram_usable) begin
        wbuf_head  <= wbuf_tail;
        wbuf_count <= '0;
      end else begin
        if (wd_rd_valid) wbuf_tail <= wbuf_tail + 2'd1;
        if (wbuf_pop)       wbuf_head <= wbuf_head + 2'd1;
        wbuf_count <= wbuf_count_next;
      end
    end

  always_ff @(posedge sram_clk)
    if (cmd_rd_valid) cmdq[cmdq_tail] <= fifo_cmd;

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      cmdq_head  <= '0;
      cmdq_tail  <= '0;
      cmdq_count <= '0;
    end else if (!sram_usable) begin
      cmdq_head  <= cmdq_tail;
      cmdq_count <= '0;
    end else begin
      if (cmd_rd_valid) cmdq_tail <= cmdq_tail + 2'd1;
      if (head_take)    cmdq_head <= cmdq_head + 2'd1;
      cmdq_count <= cmdq_count_next;
    end

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      nxt_valid  <= 1'b0;
      nxt        <= '0;
      cur_valid  <= 1'b0;
      cur        <= '0;
    end else begin
      // an empty next register lets the head go straight to the current one
      if (!sram_usable)
        nxt_valid <= 1'b0;
      else if (nxt_valid ? cur_accept : !cur_accept)
        nxt_valid <= head_valid;
      if (head_take && (nxt_valid || !cur_accept)) nxt <= head_cmd;

      if (!sram_usable) begin
        cur_valid <= 1'b0;
      end else if (issue_fifo) begin
        cur_valid <= !fifo_cmd.last;
        cur       <= fifo_step;
      end else if (cur_accept) begin
        cur_valid <= nxt_valid || head_valid;
        cur       <= nxt_valid ? nxt : head_cmd;
      end else if (issue_cur) begin
        // a burst never crosses its 64-word page, so only the word offset counts
        cur_valid       <= !cur.last;
        cur.addr[5:0]   <= cur.addr[5:0] + 6'd1;
        cur.left        <= cur.left - 6'd1;
        cur.last        <= cur.second;
        cur.second      <= cur.left == 6'd2;
      end
    end

  // ==========================================================================
  // Pad pipeline
  // ==========================================================================
  // cycle a: issue; a+1: address on the pads; a+3: write data on the pads;
  // read data is captured in the input cells at the edge that starts cycle
  // a+1+CAPTURE.
  logic        addr_ce_n, addr_we_n;
  logic [19:0] addr_next;
  logic [71:0] write_stage;
  logic        write_stage_valid;
  logic [CAPTURE:0] read_pipe;
  logic [71:0] dq_captured;
  logic        oe_n_next;

  assign addr_ce_n = !issue;
  assign addr_we_n = !(issue_cur && cur.write);
  assign addr_next = cur_valid || issue_fifo ? issue_addr : '0;
  assign oe_n_next = !sram_usable;

  sram_oreg #(.WIDTH(20)) u_a_addr (.clk(sram_clk), .rst(sram_pad_rst[0]), .d(addr_next), .q(sram_a_addr));
  sram_oreg #(.WIDTH(20)) u_b_addr (.clk(sram_clk), .rst(sram_pad_rst[1]), .d(addr_next), .q(sram_b_addr));

  // control pins come out of reset deselected
  sram_oreg #(.WIDTH(3), .USE_RESET(1'b0)) u_a_ctrl (.clk(sram_clk), .rst(sram_pad_rst[0]),
    .d({addr_ce_n, addr_we_n, oe_n_next}), .q({sram_a_ce_n, sram_a_we_n, sram_a_oe_n}));
  sram_oreg #(.WIDTH(3), .USE_RESET(1'b0)) u_b_ctrl (.clk(sram_clk), .rst(sram_pad_rst[1]),
    .d({addr_ce_n, addr_we_n, oe_n_next}), .q({sram_b_ce_n, sram_b_we_n, sram_b_oe_n}));

  sram_clkout u_a_clk (.clk(sram_clk), .rst(sram_pad_rst[0]), .q(sram_a_clk));
  sram_clkout u_b_clk (.clk(sram_clk), .rst(sram_pad_rst[1]), .q(sram_b_clk));

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      write_stage       <= '0;
      write_stage_valid <= 1'b0;
      read_pipe         <= '0;
    end else begin
      write_stage       <= wbuf_out;
      write_stage_valid <= wbuf_out_valid;
      read_pipe         <= {read_pipe[CAPTURE-1:0], issue_read};
    end

  sram_dq_pad #(.WIDTH(36)) u_a_dq (
    .clk (sram_clk), .rst (sram_pad_rst[0]), .out_data (write_stage[71:36]), .drive_next (write_stage_valid),
    .in_data (dq_captured[71:36]), .pad (sram_a_dq)
  );
  sram_dq_pad #(.WIDTH(36)) u_b_dq (
    .clk (sram_clk), .rst (sram_pad_rst[1]), .out_data (write_stage[35:0]), .drive_next (write_stage_valid),
    .in_data (dq_captured[35:0]), .pad (sram_b_dq)
  );

  assign rdf_wr_en   = read_pipe[CAPTURE];
  assign rdf_wr_data = dq_captured;

  // Read data is captured with the internal clock, so the feedback clocks
  // are not used. The budget in the unit documentation shows the margin.
  logic unused_inputs;
  assign unused_inputs = ^{sram_a_fb, sram_b_fb, reg_we, reg_index, reg_wdata, rdf_full, rdf_level,
                          cmd_empty, wd_empty};

  // ==========================================================================
  // Status and counters (core_clk)
  // ==========================================================================
  logic [31:0] write_bursts, read_bursts, write_words, read_words;
  logic [15:0] restarts;
  logic        up_q;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      write_bursts <= '0;
      read_bursts  <= '0;
      write_words  <= '0;
      read_words   <= '0;
      restarts     <= '0;
      up_q         <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      up_q <= sram_up;
      if (up_q && !sram_up) restarts <= restarts + 16'd1;
      if (sram_cmd_valid && sram_cmd_ready) begin
        if (sram_cmd_write) write_bursts <= write_bursts + 32'd1;
        else                read_bursts  <= read_bursts + 32'd1;
      end
      if (sram_wr_valid && sram_wr_ready) write_words <= write_words + 32'd1;
      if (sram_rd_valid)                  read_words  <= read_words + 32'd1;

      reg_ack <= reg_req;
      case (reg_addr)
        16'h0200: reg_rdata <= {30'd0, sram_up, up_q};
        16'h0204: reg_rdata <= write_bursts;
        16'h0208: reg_rdata <= read_bursts;
        16'h020C: reg_rdata <= write_words;
        16'h0210: reg_rdata <= read_words;
        16'h0214: reg_rdata <= {16'd0, restarts};
        default:  reg_rdata <= router_pkg::REG_UNKNOWN;
      endcase
    end

endmodule
