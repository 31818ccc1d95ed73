// ============================================================================
// sram_core.sv — SRAM clock crossings, command issue and turnaround
// ============================================================================

module sram_core #(
  parameter int CAPTURE = 3,
  parameter int STAGES  = 2
) (
  input  logic        clear,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        sram_clk,
  input  logic        sram_rst,

  input  logic        cmd_push,
  input  logic        cmd_write,
  input  logic [19:0] cmd_addr,
  input  logic [5:0]  cmd_words_m1,
  output logic        cmd_full,
  output logic        cmd_far_down,
  output logic [5:0]  cmd_level,

  input  logic        wd_push,
  input  logic [71:0] wd_data,
  output logic        wd_full,
  output logic        wd_far_down,
  output logic [5:0]  wd_level,

  output logic        rd_valid,
  output logic [71:0] rd_data,
  output logic        rd_far_down,

  output logic [19:0] pad_addr,
  output logic [2:0]  pad_control_n,
  output logic [71:0] pad_write_data,
  output logic        pad_release,
  output logic        pad_reset,
  input  logic [71:0] pad_read_data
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
  assign core_word = '{next_offset: cmd_addr[5:0] + 6'd1,
                       next_left:   cmd_words_m1 - 6'd1,
                       third:       cmd_words_m1 == 6'd2,
                       cmd:         '{last:   cmd_words_m1 == 6'd0,
                                      second: cmd_words_m1 == 6'd1,
                                      write:  cmd_write,
                                      addr:   cmd_addr,
                                      left:   cmd_words_m1}};

  // ==========================================================================
  // Clock crossing FIFOs
  // ==========================================================================
  logic        cmd_rd_en, cmd_rd_valid, cmd_empty, cmd_rd_far_down;
  cmd_word_t   cmd_rd_data;
  logic        wd_rd_en, wd_rd_valid, wd_empty, wd_rd_far_down;
  logic [71:0] wd_rd_data;
  logic        rdf_wr_en, rdf_full, rdf_far_down;
  logic [7:0]  rdf_level;
  logic [71:0] rdf_wr_data;
  logic        rdf_empty;

  // The sram_clk side leaves the power-on clear on its own clock, through a
  // sync_bit set to one. The core_clk copy of clear is placed by that
  // synchronizer, so the release crosses a short route.
  logic clear_copy, sram_clear;

  (* keep *) always_ff @(posedge core_clk or posedge clear)
    if (clear) clear_copy <= 1'b1;
    else       clear_copy <= 1'b0;

  sync_bit #(.INIT (1'b1)) u_clear_sync (.clk (sram_clk), .rst (clear_copy), .d (1'b0), .q (sram_clear));

  // The sram_clk read sides register their empty compare and usable test
  // and hold the stepped pointer (EMPTY_STAGE, STEP_STAGE), so the far-side
  // test stays out of the read enable. A word written shows a clock later.
  async_fifo #(.WIDTH($bits(cmd_word_t)), .ADDR_W(5), .EMPTY_STAGE(1'b1), .STEP_STAGE(1'b1), .READ_COPY(1'b1)) u_cmd (
    .wr_clk      (core_clk),
    .wr_clear    (clear),
    .wr_rst      (core_rst),
    .wr_en       (cmd_push),
    .wr_data     (core_word),
    .wr_full     (cmd_full),
    .wr_far_down (cmd_far_down),
    .wr_level    (cmd_level),
    .rd_clk      (sram_clk),
    .rd_clear    (sram_clear),
    .rd_rst      (sram_rst),
    .rd_en       (cmd_rd_en),
    .rd_data     (cmd_rd_data),
    .rd_valid    (cmd_rd_valid),
    .rd_empty    (cmd_empty),
    .rd_far_down (cmd_rd_far_down)
  );

  // Write data crosses through distributed RAM. A block RAM read in
  // sram_clk would need its output register, which the inferred RAM does
  // not use.
  async_fifo #(.WIDTH(72), .ADDR_W(5), .EMPTY_STAGE(1'b1), .STEP_STAGE(1'b1), .READ_COPY(1'b1)) u_write_data (
    .wr_clk      (core_clk),
    .wr_clear    (clear),
    .wr_rst      (core_rst),
    .wr_en       (wd_push),
    .wr_data     (wd_data),
    .wr_full     (wd_full),
    .wr_far_down (wd_far_down),
    .wr_level    (wd_level),
    .rd_clk      (sram_clk),
    .rd_clear    (sram_clear),
    .rd_rst      (sram_rst),
    .rd_en       (wd_rd_en),
    .rd_data     (wd_rd_data),
    .rd_valid    (wd_rd_valid),
    .rd_empty    (wd_empty),
    .rd_far_down (wd_rd_far_down)
  );

  // The read-data FIFO's write side takes sram_rst through a register of
  // its own, released a clock later, so that the reset net does not reach
  // the restart copy of its write pointer as data from far away. No read
  // word can arrive that early, because the command FIFO's read side takes
  // 16 clocks to come back. The copy loads sram_rst rather than zero,
  // because synthesis would merge pad_reset, which has the same inputs
  // then, into the kept copy.
  logic rdf_rst;

  reset_copy u_rdf_rst (.clk (sram_clk), .rst (sram_rst), .d (sram_rst), .q (rdf_rst));

  // The dequeue engine charges every read to its port's 16-word transmit
  // buffer, so at most 64 words are outstanding and a 128-word read-data
  // FIFO leaves room. Its short pointers keep the FIFO's own level and full
  // logic within the sram_clk cycle. The write side sits by the block RAM,
  // away from the command sequencing, so its settle test is registered
  // (SETTLE_STAGE) to keep the far-side test of a write one gate deep.
  async_fifo #(.WIDTH(72), .ADDR_W(7), .SETTLE_STAGE(1'b1)) u_read_data (
    .wr_clk      (sram_clk),
    .wr_clear    (sram_clear),
    .wr_rst      (rdf_rst),
    .wr_en       (rdf_wr_en),
    .wr_data     (rdf_wr_data),
    .wr_full     (rdf_full),
    .wr_far_down (rdf_far_down),
    .wr_level    (rdf_level),
    .rd_clk      (core_clk),
    .rd_clear    (clear),
    .rd_rst      (core_rst),
    .rd_en       (!rdf_empty),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_empty    (rdf_empty),
    .rd_far_down (rd_far_down)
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

  // ==========================================================================
  // Command sequencing
  // ==========================================================================
  logic        sram_usable, usable_next;
  logic        issue, issue_cur, issue_fifo, issue_read;
  logic [19:0] issue_addr;
  logic        write_ok, read_ok;

  // Write data waits in a four-word buffer, so the issue decision looks at
  // a local count rather than the FIFO's pointer compare.
  localparam int LANE_WIDTH = 12;
  localparam int LANES      = 72 / LANE_WIDTH;

  logic [1:0]  wbuf_head;
  logic [2:0]  wbuf_count, wbuf_count_next;
  logic [71:0] wbuf_out;
  logic        wbuf_out_valid;
  logic        wbuf_pop;

  // The read-data FIFO's far-side test is registered here, because the same
  // test gates that FIFO's writes beside its block RAM. Its reader restarts
  // with the core_clk sides of the other two FIFOs, so the register only
  // makes the SRAM side come back a clock later.
  logic rdf_far_held;

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) rdf_far_held <= 1'b1;
    else          rdf_far_held <= rdf_far_down;

  assign usable_next = !cmd_rd_far_down && !wd_rd_far_down && !rdf_far_held;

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
  logic [2:0]  cmdq_count, cmdq_count_next, cmdq_count_in;
  logic        cmd_room, wd_room, cmd_room_kept, cmd_room_taken;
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

    // queue room for both outcomes of head_take, so the issue decision
    // only selects one
    cmdq_count_in  = cmdq_count + 3'(cmd_rd_valid) + 3'(cmd_rd_en);
    cmd_room_kept  = cmdq_count_in < 3'd3;
    cmd_room_taken = cmdq_count_in - 3'd1 < 3'd3;
  end

  // Room for the words a read started now will bring, counting a read in
  // this cycle as if the FIFO were not empty.
  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      cmd_room <= 1'b0;
      wd_room  <= 1'b0;
    end else begin
      cmd_room <= head_take ? cmd_room_taken : cmd_room_kept;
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

  // Buffer lanes
  // Each lane of three LUT RAM cells has its own kept copy of the tail
  // pointer, so that it can be placed beside its cells. One pointer for the
  // write addresses of all 18 cells missed the clock on the full chip. The
  // copies step together and never differ.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_WIDTH-1:0] words [4];
    logic [1:0]            tail;

    (* keep *) always_ff @(posedge sram_clk or posedge sram_rst)
      if (sram_rst)                        tail <= '0;
      else if (sram_usable && wd_rd_valid) tail <= tail + 2'd1;

    always_ff @(posedge sram_clk) begin
      if (wd_rd_valid) words[tail] <= wd_rd_data[lane * LANE_WIDTH +: LANE_WIDTH];
      wbuf_out[lane * LANE_WIDTH +: LANE_WIDTH] <= words[wbuf_head];
    end
  end

  // A restart of the far side drops the command and data in hand, which
  // belong to the old run of the queue manager.

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      wbuf_head      <= '0;
      wbuf_count     <= '0;
      wbuf_out_valid <= 1'b0;
    end else begin
      wbuf_out_valid <= wbuf_pop;
      if (!sram_usable) begin
        wbuf_head  <= g_lane[0].tail;
        wbuf_count <= '0;
      end else begin
        if (wbuf_pop) wbuf_head <= wbuf_head + 2'd1;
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
  // Boundary registers toward the pad slices
  // ==========================================================================
  // Every signal to or from a slice leaves or enters a register here. The
  // write data leaves two cycles after its address, and a read word comes
  // back after the slices' stages both ways and the read delay of the pads.
  localparam int READ_DELAY = CAPTURE + 2 * STAGES + 2;

  logic [71:0]         write_stage;
  logic                write_stage_valid;
  logic [READ_DELAY:0] read_pipe;
  logic [71:0]         read_q;

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      pad_addr          <= '0;
      pad_control_n     <= '1;
      write_stage_valid <= 1'b0;
      pad_release       <= 1'b1;
      pad_reset         <= 1'b1;
      read_pipe         <= '0;
    end else begin
      pad_addr          <= cur_valid || issue_fifo ? issue_addr : '0;
      pad_control_n     <= {!issue, !(issue_cur && cur.write), !sram_usable};
      write_stage_valid <= wbuf_out_valid;
      pad_release       <= !write_stage_valid;
      pad_reset         <= 1'b0;
      read_pipe         <= {read_pipe[READ_DELAY-1:0], issue_read};
    end

  always_ff @(posedge sram_clk) begin
    write_stage    <= wbuf_out;
    pad_write_data <= write_stage;
    read_q         <= pad_read_data;
  end

  assign rdf_wr_en   = read_pipe[READ_DELAY];
  assign rdf_wr_data = read_q;

  logic unused;
  assign unused = ^{rdf_level, cmd_empty, wd_empty};

endmodule
